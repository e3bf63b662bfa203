#!/usr/bin/env bash
# Flat timing of the top in every mode and corner
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the inputs from the sign-off folders unless they are given
out=${FLAT_OUT:-build/flat_timing}
export FLAT_OUT=$out
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/signoff/ic_top/layout/final.v}
export FLAT_REGEN_NETLIST=${FLAT_REGEN_NETLIST:-build/signoff/ic_regen/layout/final.v}
export FLAT_TOP_PARASITICS=${FLAT_TOP_PARASITICS:-build/signoff/ic_top/parasitics}
export FLAT_REGEN_PARASITICS=${FLAT_REGEN_PARASITICS:-build/signoff/ic_regen/parasitics}
export FLAT_ESTIMATED=${FLAT_ESTIMATED:-0}
modes=(func shift)
corners=(slow fast)

# Name the Liberty of each corner
#
# The kit has no SRAM view at -40 C, so the fast corner pairs the cells' -40 C
# view with the SRAMs' -55 C view.
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty() {
  local cells=$1 srams=$2
  echo -n "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib"
  for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    echo -n " $kit/sg13g2_sram/lib/${macro}_$srams.lib"
  done
}
declare -A corner_liberty=(
  [slow]="$(liberty slow_1p08V_125C slow_1p08V_125C)"
  [fast]="$(liberty fast_1p32V_m40C fast_1p32V_m55C)"
)

echo "flat: top netlist $FLAT_TOP_NETLIST"
echo "flat: partition netlist $FLAT_REGEN_NETLIST"
echo "flat: parasitics from $FLAT_TOP_PARASITICS and $FLAT_REGEN_PARASITICS"
if [ "$FLAT_ESTIMATED" = 1 ]; then
  echo "flat: ESTIMATE, estimated parasitics are accepted and clocks stay ideal"
fi
if ! command -v sta > /dev/null; then
  echo "flat: FAIL sta is not installed"
  exit 1
fi

# Start one session for each mode and corner
declare -A sessions
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    folder=$out/$mode/$corner
    rm -rf "$folder"
    mkdir -p "$folder"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBERTY="${corner_liberty[$corner]}" \
      timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$folder/session.log" 2>&1 < /dev/null &
    sessions[$mode/$corner]=$!
    echo "flat: started $mode $corner"
  done
done

# Judge each session as it ends
failed=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    folder=$out/$mode/$corner
    wait "${sessions[$mode/$corner]}"
    status=$?
    grep "^flat: " "$folder/session.log"
    if grep -q "not found" "$folder/session.log"; then
      echo "flat: $mode $corner: FAIL the constraints name objects that are not found:"
      grep "not found" "$folder/session.log" | head -n 5
      failed=1
    fi
    if [ ! -f "$folder/result.txt" ] || [ "$status" -ne 0 ]; then
      echo "flat: $mode $corner: FAIL with status $status, see $folder/session.log"
      failed=1
    fi
  done
done

# Tabulate the figures
echo "flat: slack in ns       whole block      into a partition   out of a partition"
echo "flat: mode  corner     setup    hold      setup    hold      setup    hold"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    result=$out/$mode/$corner/result.txt
    if [ -f "$result" ]; then
      awk -v mode="$mode" -v corner="$corner" '
        function figure(name) { return name in value ? value[name] : "-" }
        { value[$1] = $2 }
        END { printf "flat: %-5s %-6s %8s %7s %10s %7s %10s %7s\n", mode, corner, figure("setup_ns"), figure("hold_ns"),
              figure("into_setup_ns"), figure("into_hold_ns"), figure("out_of_setup_ns"), figure("out_of_hold_ns") }' "$result"
    else
      echo "flat: $mode $corner skipped"
      failed=1
    fi
  done
done

label=""
if [ "$FLAT_ESTIMATED" = 1 ]; then
  label=" (ESTIMATE: placement parasitics, ideal clocks)"
fi
if [ "$failed" -ne 0 ]; then
  echo "flat: FAIL$label, reports in $out"
  exit 1
fi
echo "flat: PASS$label, reports in $out"
