#!/usr/bin/env bash
# Makes the bad inputs of the checks from the build's lane and top layouts and the lane abstract:
#   LANE_DEF=... LANE_ROUTED_DEF=... LANE_LEF=... TOP_DEF=... TOP_CTS_DEF=... OUT=folder \
#   bash tests/cases/make_cases.sh [CASE...]
set -euo pipefail
cd "$(dirname "$0")/../.."
: "${LANE_DEF:?the placed lane}" "${LANE_ROUTED_DEF:?the routed lane}" "${LANE_LEF:?the lane abstract}" \
    "${TOP_DEF:?the placed top}" "${TOP_CTS_DEF:?the top with its clock tree}"
out=${OUT:?the folder for the bad inputs}
mkdir -p "$out"
export OUT=$out LANE_DEF LANE_ROUTED_DEF LANE_LEF TOP_DEF TOP_CTS_DEF
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(floorplan_lane_list_sram_turned scan_lane_ends_on_synchronizer slvt_lane_mostly_slvt
        floorplan_top_wide_channel scan_top_no_lockup_latch slvt_top_mostly_slvt routing_lane_wire_on_m7 clocks_late_lane7)
fi
missing=0
for name in "${cases[@]}"; do
    CASE=$name openroad -no_init -no_splash -exit tests/cases/make_cases.tcl > "$out/make_case_$name.log" 2>&1 || true
    if ! grep '^case ' "$out/make_case_$name.log"; then
        echo "case $name: not made, see $out/make_case_$name.log"
        grep -E '^(\[ERROR|Error)' "$out/make_case_$name.log" | head -3
        missing=$((missing + 1))
    fi
done
[ "$missing" -eq 0 ]
