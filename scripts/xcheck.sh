#!/usr/bin/env bash
# Four-state control output check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=${1:-$root}
out=$root/build/tb/xcheck
mkdir -p "$out"

# List the top's sources from the design description
design=$source_root/designs/ic_top.json
if [ ! -f "$design" ]; then
  echo "xcheck: $design is missing"
  echo "XCHECK FAIL"
  exit 1
fi
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
' "$design")

# Add the kit's SRAM and clock-gate models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)

# Build with Icarus
echo "xcheck: building ${#sources[@]} sources from $source_root"
cd "$source_root"
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "${models[@]}" "${sources[@]}" \
    "$root/tb/xcheck_tb.sv" >"$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "XCHECK FAIL (build)"
  exit 1
fi

# Run and judge by the last line
echo "xcheck: running"
timeout 600 vvp -n "$out/xcheck.vvp" | tee "$out/run.log" || true
if ! grep -qx "XCHECK PASS" "$out/run.log"; then
  echo "xcheck: failed, see $out/run.log"
  exit 1
fi
