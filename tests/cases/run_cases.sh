#!/usr/bin/env bash
# Makes each check's bad input from the build's layouts, runs the check on it and requires it to fail for the
# reason that the input was made to show. CASES names the cases; by default every one but the clock case,
# whose flat timing takes about a quarter of an hour. The clock case is made from the layouts with their clock
# trees, because the placed ones have none.
set -u
cd "$(dirname "$0")/../.."
: "${LANE_DEF:?the placed lane}" "${LANE_ROUTED_DEF:?the routed lane}" "${LANE_LEF:?the lane abstract}" \
    "${TOP_DEF:?the placed top}" "${LANE_CTS_DEF:?the lane with its clock tree}" "${TOP_CTS_DEF:?the top with its clock tree}"
work=${CASES_WORK:-build/checks/cases}
cases=$work/inputs
rm -rf "$work"
mkdir -p "$work"
selected=${CASES:-floorplan_lane_list_sram_turned scan_lane_ends_on_synchronizer slvt_lane_mostly_slvt floorplan_top_wide_channel scan_top_no_lockup_latch slvt_top_mostly_slvt routing_lane_wire_on_m7 flow_end_negative_slack flow_end_no_flop_setup}

# Cases made from the layouts; the flow-end cases read the hand-written reports under tests/cases
made=$(echo "$selected" | tr ' ' '\n' | grep -v '^flow_end_' | tr '\n' ' ')
if [ -n "${made// /}" ]; then
    LANE_DEF=$LANE_DEF LANE_ROUTED_DEF=$LANE_ROUTED_DEF LANE_LEF=$LANE_LEF TOP_DEF=$TOP_DEF TOP_CTS_DEF=$TOP_CTS_DEF \
        OUT=$cases bash tests/cases/make_cases.sh $made
fi

failures=0
passes=0

# expect NAME INPUT TARGET REASON VARIABLES...
expect() {
    local name=$1 input=$2 target=$3 reason=$4
    shift 4
    case " $selected " in *" $name "*) ;; *) return ;; esac
    if [ ! -e "$input" ]; then
        echo "case $name: no bad input $input"
        failures=$((failures + 1))
        return
    fi
    local log=$work/$name.out
    if make --no-print-directory -f scripts/checks.mk "$target" CHECK_WORK=$work/$name "$@" > "$log" 2>&1; then
        echo "case $name: the check passed, it must fail"
        failures=$((failures + 1))
    elif grep -E "^CHECK [a-z_]+ FAIL:.*$reason" "$log" > /dev/null; then
        echo "case $name: $(grep -E '^CHECK [a-z_]+ FAIL' "$log" | head -1 | cut -c1-200)"
        passes=$((passes + 1))
    else
        echo "case $name: failed without '$reason'"
        grep -E '^CHECK' "$log" | head -3
        failures=$((failures + 1))
    fi
}

expect floorplan_lane_list_sram_turned $cases/floorplan_lane_list_sram_turned.def check-floorplan-lane \
    "list SRAM .* must stand R0 flush with the east edge" LANE_DEF=$cases/floorplan_lane_list_sram_turned.def
expect floorplan_top_wide_channel $cases/floorplan_top_wide_channel.def check-floorplan-top \
    "channel [^;]* to u_lane7 \(um\) (1[3-9]|[2-9][0-9])\.[0-9]+ outside" \
    TOP_DEF=$cases/floorplan_top_wide_channel.def LANE_LEF=$LANE_LEF
expect routing_lane_wire_on_m7 $cases/routing_lane_wire_on_m7.def check-routing-lane "1 signal nets routed above M6" \
    LANE_ROUTED_DEF=$cases/routing_lane_wire_on_m7.def
expect scan_lane_ends_on_synchronizer $cases/scan_lane_ends_on_synchronizer.def check-scan-lane \
    "chain 2 ends on the synchronizer first stage [^;]*_sync" LANE_DEF=$cases/scan_lane_ends_on_synchronizer.def
expect scan_top_no_lockup_latch $cases/scan_top_no_lockup_latch.def check-scan-top \
    "chain 3[2-5] crosses from [^;]* without a lockup latch" TOP_DEF=$cases/scan_top_no_lockup_latch.def LANE_LEF=$LANE_LEF
expect slvt_lane_mostly_slvt $cases/slvt_lane_mostly_slvt.def check-slvt-lane "SLVT share \(%\) (9[0-9]|100)\.[0-9] outside" \
    LANE_SLVT_DESIGN=$cases/slvt_lane_mostly_slvt.def
expect slvt_top_mostly_slvt $cases/slvt_top_mostly_slvt.def check-slvt-top "SLVT share \(%\) (9[0-9]|100)\.[0-9] outside" \
    TOP_SLVT_DESIGN=$cases/slvt_top_mostly_slvt.def LANE_LEF=$LANE_LEF
expect flow_end_negative_slack tests/cases/flow_end check-flow-end-lane \
    "negative slack at the slow corner \(-12.5 setup" LANE_WORK=tests/cases/flow_end \
    LANE_DRC_REPORT=tests/cases/flow_end/drc.rpt PENDING=tests/cases/flow_end/pending
expect flow_end_no_flop_setup tests/cases/flow_end_no_flop_setup check-flow-end-lane \
    "no setup slack at flops and SRAMs in tests/cases/flow_end_no_flop_setup/6_final_slow.rpt" \
    LANE_WORK=tests/cases/flow_end_no_flop_setup LANE_DRC_REPORT=tests/cases/flow_end_no_flop_setup/drc.rpt \
    PENDING=tests/cases/flow_end_no_flop_setup/pending
expect clocks_late_lane7 $cases/clocks_late_lane7.def check-clocks-ss \
    "spread between lane pins, u_lane[0-6] to u_lane7 [0-9.]+ outside" \
    CLOCK_TOP_DEF=$cases/clocks_late_lane7.def CLOCK_LANE_DEF=$LANE_CTS_DEF LANE_LEF=$LANE_LEF

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
