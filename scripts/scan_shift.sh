#!/usr/bin/env bash
# Scan shift through every chain
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the netlists from the arguments, or the final ones of both levels
cut=()
if [ "${1:-}" = "--cut" ]; then
  cut=(--cut "$2")
  shift 2
fi
regen=${1:-build/ic_regen/final.v}
top=${2:-build/ic_top/final.v}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
levels=${SCAN_SHIFT_LEVELS:-ic_regen,ic_top}

# Simulate the levels
echo "scan: partition netlist $regen"
echo "scan: top netlist $top"
export TMPDIR=/tmp
exec python3 scripts/scan_shift.py "$regen" "$top" --out "$out" --levels "$levels" "${cut[@]}"
