#!/usr/bin/env bash
# Flat timing sessions and their summary; "bad" runs the bad-input cases instead
set -u
cd "$(dirname "$0")/.."
self=$(pwd)/scripts/flat_timing.sh

work=${FLAT_WORK:-build/flat}
sessions=${FLAT_SESSIONS:-"SS:func SS:shift FF:func FF:shift"}
: "${FLAT_TIMER:?FLAT_TIMER is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
for name in FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_TOP_VARS FLAT_LANE_VARS; do
    [ -n "${!name:-}" ] || { echo "FLAT TIMING FAIL: $name is not set"; exit 1; }
    export "${name?}"
done
export FLOW_HOME

# Libraries of a corner (SLOW or FAST) from both levels' flow variables, less the lane's own timing views
libraries() {
    local corner=$1 vars
    for vars in "$FLAT_TOP_VARS" "$FLAT_LANE_VARS"; do
        [ -r "$vars" ] || { echo "missing:$vars"; return; }
    done
    local views
    views=$(. "$FLAT_TOP_VARS" && echo "$LANE_LIB_SLOW $LANE_LIB_FAST")
    for vars in "$FLAT_TOP_VARS" "$FLAT_LANE_VARS"; do
        (. "$vars" && eval "echo \$${corner}_LIB_FILES")
    done | tr ' ' '\n' | awk -v views="$views" '
        BEGIN { n = split(views, list, " "); for (i = 1; i <= n; i++) drop[list[i]] = 1 }
        NF && !($0 in drop) && !seen[$0]++' | tr '\n' ' '
}

# One session: the timer's whole log, and the report without the tool's own messages
run_session() {
    local corner=$1 mode=$2 name
    name=$(echo "${corner}_${mode}" | tr 'A-Z' 'a-z')
    local list
    list=$(libraries "$([ "$corner" = SS ] && echo SLOW || echo FAST)")
    case $list in
        missing:*)
            echo "FLAT $corner $mode FAIL: no file ${list#missing:}" | tee "$work/$name.rpt"
            echo "$corner $mode 1 0" >> "$work/sessions.txt"
            return 1 ;;
    esac
    local start=$SECONDS status=0
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBERTY="$list" \
        FLAT_TOP_SDC=${FLAT_TOP_CONSTRAINTS:-constraints/tpf_top}/$mode.sdc \
        FLAT_LANE_SDC=${FLAT_LANE_CONSTRAINTS:-constraints/tpf_lane}/$mode.sdc \
        $FLAT_TIMER scripts/flat_timing.tcl > "$work/$name.log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))
    awk '/^== inputs/ { shown = 1 } /^FLAT / { shown = 1 }
        shown && !/^(\[(INFO|WARNING)|Warning|read [^ ]+ generated-by)/' "$work/$name.log" > "$work/$name.rpt"
    echo "$corner $mode $status $seconds" >> "$work/sessions.txt"
    grep -m1 '^FLAT ' "$work/$name.rpt" ||
        echo "FLAT $corner $mode FAIL: no verdict (exit $status), see $work/$name.log" | tee -a "$work/$name.rpt"
    echo "  $seconds s"
}

# Sections that every report must hold, by mode
sections() {
    printf '%s\n' inputs setup hold
    [ "$1" = func ] && printf '%s\n' "core_clk insertion" "link capture"
    echo results
}

summary() {
    local out=$work/summary.txt problems=() failed=() corner mode status seconds name verdict section
    {
        echo "Flat timing of tpf_top with its eight tpf_lane copies"
        echo "timer: the layout tool's static timer (FLAT_TIMER), $(date -u '+%Y-%m-%d %H:%M UTC')"
        if [ -f "$work/inputs.txt" ]; then cat "$work/inputs.txt"; else inputs; fi
        echo "timed from copies in $work/inputs"
        echo
        echo "Sessions"
        printf '%-7s %-6s %-8s %8s\n' corner mode verdict "run time"
    } > "$out"
    for entry in $sessions; do
        corner=${entry%%:*}
        mode=${entry##*:}
        name=$(echo "${corner}_${mode}" | tr 'A-Z' 'a-z')
        read -r status seconds < <(awk -v c="$corner" -v m="$mode" '$1 == c && $2 == m { print $3, $4 }' \
            "$work/sessions.txt" 2>/dev/null | tail -1)
        verdict=FAIL
        if [ -n "${status:-}" ] && [ "$status" = 0 ] && grep -q "^FLAT $corner $mode PASS" "$work/$name.rpt"; then
            verdict=PASS
        else
            grep -q '^FLAT ' "$work/$name.rpt" 2>/dev/null || problems+=("$corner $mode: no verdict")
            failed+=("$corner $mode")
        fi
        while read -r section; do
            grep -qx "== $section" "$work/$name.rpt" 2>/dev/null || problems+=("$corner $mode: no $section section")
        done < <(sections "$mode")
        printf '%-7s %-6s %-8s %6s s\n' "$corner" "$mode" "$verdict" "${seconds:--}" >> "$out"
    done

    {
        echo
        echo "Setup and hold (ps)"
        for entry in $sessions; do
            corner=${entry%%:*}
            mode=${entry##*:}
            name=$(echo "${corner}_${mode}" | tr 'A-Z' 'a-z')
            [ -f "$work/$name.rpt" ] || continue
            echo
            echo "$corner $mode"
            awk '/^== (setup|hold)$/ { shown = 1; next } shown && /^$/ { shown = 0 } shown' "$work/$name.rpt"
        done
        for entry in $sessions; do
            corner=${entry%%:*}
            mode=${entry##*:}
            name=$(echo "${corner}_${mode}" | tr 'A-Z' 'a-z')
            grep -q '^== core_clk insertion$' "$work/$name.rpt" 2>/dev/null || continue
            echo
            echo "core_clk insertion at $corner (ps)"
            awk '/^== core_clk insertion$/ { shown = 1; next } shown && /^$/ { exit } shown' "$work/$name.rpt"
        done
        echo
        echo "Link capture (ps): rx_clk insertion, capture slack and data-to-clock skew"
        printf '%-8s %9s %9s %9s %9s %9s %9s %9s %9s\n' lane "ins SS" "ins FF" "setup SS" "setup FF" \
            "hold SS" "hold FF" "skew SS" "skew FF"
        awk '
            FNR == 1 { corner = (FILENAME ~ /ss_func/) ? "SS" : "FF" }
            /^== link capture$/ { shown = 1; next }
            shown && /^$/ { shown = 0 }
            shown && /^u_lane[0-9]+ / {
                lane[$1] = 1; ins[$1, corner] = $3; setup[$1, corner] = $4; hold[$1, corner] = $5; skew[$1, corner] = $8
            }
            END {
                for (n = 0; n < 64; n++) {
                    l = "u_lane" n
                    if (!(l in lane)) continue
                    printf "%-8s %9s %9s %9s %9s %9s %9s %9s %9s\n", l, v(ins, l, "SS"), v(ins, l, "FF"),
                        v(setup, l, "SS"), v(setup, l, "FF"), v(hold, l, "SS"), v(hold, l, "FF"), v(skew, l, "SS"),
                        v(skew, l, "FF")
                }
            }
            function v(table, l, c) { return ((l, c) in table) ? table[l, c] : "-" }' \
            $(ls "$work/ss_func.rpt" "$work/ff_func.rpt" 2>/dev/null)
        echo
        echo "Figures against limits"
        for entry in $sessions; do
            corner=${entry%%:*}
            mode=${entry##*:}
            name=$(echo "${corner}_${mode}" | tr 'A-Z' 'a-z')
            awk -v s="$corner $mode" '/^== results$/ { shown = 1; next } /^FLAT / { shown = 0 }
                shown && !/^figure / { printf "%-9s %s\n", s, $0 }' "$work/$name.rpt" 2>/dev/null
        done
        echo
    } >> "$out"

    if [ ${#failed[@]} -eq 0 ] && [ ${#problems[@]} -eq 0 ]; then
        echo "FLAT TIMING PASS" >> "$out"
    else
        {
            for problem in "${problems[@]}"; do echo "problem: $problem"; done
            printf 'FLAT TIMING FAIL: %s of %s sessions fail (%s)\n' "${#failed[@]}" "$(echo $sessions | wc -w)" \
                "$(printf '%s, ' "${failed[@]}" | sed 's/, $//')"
        } >> "$out"
    fi
    cat "$out"
    [ ${#failed[@]} -eq 0 ] && [ ${#problems[@]} -eq 0 ]
}

# Names and write times of the netlists and parasitics
inputs() {
    local file
    for file in "$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_LANE_NETLIST" "$FLAT_LANE_SPEF"; do
        echo "input: $file, $(date -u -r "$file" '+written %Y-%m-%d %H:%M:%S UTC' 2>/dev/null || echo missing)"
    done
}

# The sessions time copies of the netlists and parasitics, because a flow that rewrites a level while they run
# would leave them timing different layouts. The flow writes a level's netlist before its parasitics, so
# parasitics older than their netlist, or a file that changes while it is copied, stop the run.
snapshot() {
    local name file level netlist spef
    mkdir -p "$work/inputs"
    inputs > "$work/inputs.txt"
    for level in TOP LANE; do
        netlist=FLAT_${level}_NETLIST
        spef=FLAT_${level}_SPEF
        if [ -r "${!netlist}" ] && [ -r "${!spef}" ] && [ "${!spef}" -ot "${!netlist}" ]; then
            echo "FLAT TIMING FAIL: ${!spef} is older than ${!netlist}, so a flow is rewriting them"
            exit 1
        fi
    done
    local copies=()
    for name in FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF; do
        file=${!name}
        [ -r "$file" ] || continue
        copies+=("$name=$work/inputs/$(echo "${name#FLAT_}" | tr 'A-Z' 'a-z').${file##*.}")
        cp -p "$file" "${copies[-1]#*=}"
    done
    if ! inputs | cmp -s - "$work/inputs.txt"; then
        echo "FLAT TIMING FAIL: an input was rewritten while it was copied"
        exit 1
    fi
    for name in "${copies[@]}"; do export "${name?}"; done
}

full_run() {
    mkdir -p "$work"
    rm -f "$work/sessions.txt"
    snapshot
    for entry in $sessions; do
        run_session "${entry%%:*}" "${entry##*:}"
    done
    echo
    summary
}

# Bad inputs: a lane netlist whose first capture flop has lost its clock, a missing lane SPEF, shift
# constraints that leave scan_en at 0, under which no D pin may go unchecked, and a shift hold exception moved
# onto scan inputs. Each must end the session with a FAIL line for that reason and a non-zero exit.
bad_run() {
    local bad=$work/bad flop='u_capture.high_data[0]$_DFF_P_' ok=1
    rm -rf "$bad"
    mkdir -p "$bad/cut" "$bad/missing"
    FLOP=$flop awk 'index($0, ENVIRON["FLOP"]) { count += sub(/\.CLK\([^)]*\)/, ".CLK()") } { print }
        END { exit count == 1 ? 0 : 1 }' "$FLAT_LANE_NETLIST" > "$bad/tpf_lane_cut.v" || {
        echo "FLAT TIMING FAIL: cannot cut the clock of $flop in $FLAT_LANE_NETLIST"; return 1; }
    touch -r "$FLAT_LANE_NETLIST" "$bad/tpf_lane_cut.v"

    echo "case: capture flop clock cut in $bad/tpf_lane_cut.v"
    if FLAT_WORK=$bad/cut FLAT_SESSIONS=SS:func FLAT_LANE_NETLIST=$bad/tpf_lane_cut.v bash "$self" > "$bad/cut.txt" 2>&1; then
        echo "  the run passed"; ok=0
    elif ! grep -qF "FLAT SS func FAIL: no timed max path from the link pins of u_lane0 to u_lane0/$flop" \
            "$bad/cut/ss_func.rpt"; then
        echo "  the run failed for another reason"; ok=0
    fi
    grep -m1 '^FLAT SS func' "$bad/cut/ss_func.rpt"
    grep -m1 '^FLAT TIMING' "$bad/cut/summary.txt"

    echo "case: no lane parasitics"
    if FLAT_WORK=$bad/missing FLAT_SESSIONS=SS:func FLAT_LANE_SPEF=$bad/missing/tpf_lane.spef bash "$self" \
            > "$bad/missing.txt" 2>&1; then
        echo "  the run passed"; ok=0
    elif ! grep -qF "FLAT SS func FAIL: no file $bad/missing/tpf_lane.spef" "$bad/missing/ss_func.rpt"; then
        echo "  the run failed for another reason"; ok=0
    fi
    grep -m1 '^FLAT SS func' "$bad/missing/ss_func.rpt"

    echo "case: shift constraints with scan_en at 0"
    mkdir -p "$bad/enable/constraints"
    sed 's/^set_case_analysis 1 \[get_ports scan_en\]$/set_case_analysis 0 [get_ports scan_en]/' \
        constraints/tpf_top/shift.sdc > "$bad/enable/constraints/shift.sdc"
    if cmp -s constraints/tpf_top/shift.sdc "$bad/enable/constraints/shift.sdc"; then
        echo "  cannot release scan_en in constraints/tpf_top/shift.sdc"; ok=0
    elif FLAT_WORK=$bad/enable FLAT_SESSIONS=FF:shift FLAT_TOP_CONSTRAINTS=$bad/enable/constraints bash "$self" \
            > "$bad/enable.txt" 2>&1; then
        echo "  the run passed"; ok=0
    elif ! grep -qF "FLAT FF shift FAIL: no scan flop has SE held at 1 in shift" "$bad/enable/ff_shift.rpt"; then
        echo "  the run failed for another reason"; ok=0
    fi
    grep -m1 '^FLAT FF shift' "$bad/enable/ff_shift.rpt"

    echo "case: a shift hold exception that ends on scan inputs"
    mkdir -p "$bad/serial/constraints"
    sed 's|u_ring_bridge.commit_data\*/D|u_ring_bridge.commit_data*/SI|' constraints/tpf_top/shift.sdc \
        > "$bad/serial/constraints/shift.sdc"
    if cmp -s constraints/tpf_top/shift.sdc "$bad/serial/constraints/shift.sdc"; then
        echo "  cannot move the exception in constraints/tpf_top/shift.sdc"; ok=0
    elif FLAT_WORK=$bad/serial FLAT_SESSIONS=FF:shift FLAT_TOP_CONSTRAINTS=$bad/serial/constraints bash "$self" \
            > "$bad/serial.txt" 2>&1; then
        echo "  the run passed"; ok=0
    elif ! grep -q "^FLAT FF shift FAIL: shift hold exception ends on u_ring_bridge.commit_data.*/SI .*sampled in shift" \
            "$bad/serial/ff_shift.rpt"; then
        echo "  the run failed for another reason"; ok=0
    fi
    grep -m1 '^FLAT FF shift' "$bad/serial/ff_shift.rpt"

    if [ $ok = 1 ]; then
        echo "FLAT TIMING BAD INPUTS PASS: each run failed for its reason"
    else
        echo "FLAT TIMING BAD INPUTS FAIL"
    fi
    [ $ok = 1 ]
}

case ${1:-run} in
    run) full_run ;;
    summary) summary ;;
    bad) bad_run ;;
    *) echo "usage: $0 [run|summary|bad]"; exit 2 ;;
esac
