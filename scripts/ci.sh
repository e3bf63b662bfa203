#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name: PASS in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# Require the tools
for tool in signoff yosys openroad verilator iverilog klayout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "ci: $tool is not installed"
    failed=$((failed + 1))
    failures+=("tool-$tool")
  fi
done

# Model and cases
step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check

# Bench at both levels, the partition where it stands, with its mutants
step bench-regen signoff run signoff/ic_regen.toml --only lock,design,bench,mutants --out build/signoff/ci-regen
step bench-top signoff run signoff/ic_top.toml --only lock,design,bench,mutants --out build/signoff/ci-top
step xcheck bash scripts/xcheck.sh

# Partition through placement, then its checks
step place-regen make NUM_THREADS="${NUM_THREADS:-8}" place-ic_regen
step placed-regen make check-placed-ic_regen
step floorplan-regen make check-floorplan-ic_regen

# Early sign-off: the placed partition and the synthesized top
step early-regen signoff run signoff/ic_regen.toml --early build/ic_regen/3_place.odb --out build/signoff/ci-early-regen
step synth-top make synth-top
step early-top signoff run signoff/ic_top.toml --early build/ic_top/synth.v --out build/signoff/ci-early-top

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
