#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-run
mkdir -p "$out"
threads=${NUM_THREADS:-8}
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
  fi
  tail -n 4 "$out/$name.log"
}

# Sign off the partition, then the top, which needs the partition's verdict
step signoff-regen signoff run signoff/ic_regen.toml -j "$threads"
step signoff-top signoff run signoff/ic_top.toml -j "$threads"

# Shift through every scan chain at both levels
step scan-shift bash scripts/scan_shift.sh build/ic_regen/final.v build/ic_top/final.v

# Time the hierarchy flat at both corners in both modes
step flat-timing bash scripts/flat_timing.sh

# Check control outputs for unknowns after reset
step xcheck bash scripts/xcheck.sh

# Time the two fixed-latency paths on the RTL
step latency bash scripts/latency.sh

# Find repeaters placed far from the nets they serve
step repeaters-regen openroad -python -exit scripts/repeater_distance.py build/ic_regen/final.odb
step repeaters-top openroad -python -exit scripts/repeater_distance.py build/ic_top/final.odb

# Read each level's GDS with the stricter antenna deck, partitions and SRAMs
# included, which sign-off's check does not see into
step antenna-strict-regen make antenna-strict-ic_regen
step antenna-strict-top make antenna-strict-ic_top

# Hold the placed designs to the floorplan targets
step floorplan-regen make check-floorplan-ic_regen
step floorplan-top make check-floorplan-ic_top

# Correlate the stage estimates and margins with the extracted layouts
step rc_correlation python3 scripts/rc_correlation.py build/ic_regen/reports build/ic_top/reports
step stage_margins python3 scripts/stage_margins.py --margins build/ic_regen/reports build/ic_top/reports

# Name the failed steps that stand in signoff/pending
echo "signoff: failed steps: ${failures[*]:-none}"
for name in "${failures[@]}"; do
  if grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    echo "signoff: $name is listed in signoff/pending: $(grep "^$name[[:space:]]" signoff/pending | cut -c1-120)"
  fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
