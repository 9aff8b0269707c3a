#!/usr/bin/env bash
# Equivalence of one level's netlist (.odb, .v or .v.gz) with its RTL
set -euo pipefail
shopt -s nullglob
level=$1
netlist=$2
vars=$3
stages=$4
work=$5
root=$(cd "$(dirname "$0")/../.." && pwd -P)
threads=${EQCHECK_THREADS:-4}
boxes=${EQCHECK_BOXES:-}
removed_ports=${EQCHECK_REMOVED_PORTS:-}
constants=${EQCHECK_CONSTANTS:-}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

[ -f "$netlist" ] || { echo "eqcheck: no netlist $netlist"; exit 1; }
[ -f "$vars" ] || { echo "eqcheck: no flow variables $vars"; exit 1; }

# A variant, such as an ECO, names its own sources and clocks in a design description of its own
design=${EQCHECK_DESIGN:-$root/designs/$level.json}
[ -f "$design" ] || { echo "eqcheck: no design description $design"; exit 1; }

# eqcheck refuses paths through links and inputs beside its job, so it runs in the real folder with inputs in in/
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"
in=$work/in

# Copies first, since the flow may rebuild the level meanwhile
case $netlist in
    *.odb) cp "$netlist" "$in/placed.odb" ;;
    *.v.gz) gunzip -c "$netlist" > "$in/placed.v" ;;
    *.v) cp "$netlist" "$in/placed.v" ;;
    *) echo "eqcheck: $netlist is no .odb, .v or .v.gz"; exit 1 ;;
esac
cp "$vars" "$in/vars.sh"
if [ -d "$stages" ]; then cp -r "$stages" "$in/stages"; fi
echo "eqcheck: $level, $netlist" | tee "$work/run.log"

# Netlist of the layout
if [ -f "$in/placed.odb" ]; then
    DB=$in/placed.odb NETLIST=$in/placed.v laypnr -exit -no_init -threads "$threads" \
        "$root/tools/eqcheck/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || { tail -20 "$work/write_netlist.log"; exit 1; }
fi

# Libraries of the flow, less the views of hardened blocks, which both sides hold as black boxes
libraries=()
for library in $(. "$in/vars.sh" && echo "$LIB_FILES"); do
    keep=1
    for box in $boxes; do
        case $(basename "$library") in "$box".* | "$box"_*) keep=0 ;; esac
    done
    if [ $keep = 1 ]; then libraries+=("$library"); fi
done

# Reference
sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
reference_options=()
for library in "${libraries[@]}"; do reference_options+=(--lib "$library"); done
for box in $boxes; do reference_options+=(--blackbox "$box"); done
for port in $removed_ports; do reference_options+=(--remove-port "$port"); done
(cd "$root" && gatesyn ref --top "$level" "${reference_options[@]}" --threads "$threads" \
    --findings "$in/ref.findings" -o "$in/ref.v" $sources) > "$work/ref.log" 2>&1 \
    || { grep -v SV-003 "$work/ref.log" | tail -20; exit 1; }

# Synthesis read hardened blocks as library cells, so its stages need the boxes declared to be read
hints=()
if [ -d "$in/stages" ]; then
    if [ -n "$boxes" ]; then
        for stage in "$in"/stages/*.v; do cat "$in/ref.v.boxes" >> "$stage"; done
    fi
    hints=(--hints in/stages)
fi

# Candidate without the scan outputs, and the job
strip_options=()
for port in $removed_ports; do strip_options+=(--port "$port"); done
python3 "$root/tools/eqcheck/job.py" strip "$in/placed.v" "$in/net.v" --top "$level" "${strip_options[@]}"
job_options=()
for library in "${libraries[@]}"; do job_options+=(--library "$library"); done
for constant in $constants; do job_options+=(--constant "$constant"); done
python3 "$root/tools/eqcheck/job.py" job --design "$design" \
    --reference in/ref.v --candidate in/net.v "${job_options[@]}" "${hints[@]}" \
    --threads "$threads" --wall "${EQCHECK_WALL:-3600}" --memory "${EQCHECK_MEMORY:-14}" -o "$work/job.yaml"

# Only exit 0 is a proof: 2 is no answer, 3 to 5 a refused or broken run
cd "$work"
status=0
/usr/bin/time -f "eqcheck: wall %e s, peak memory %M KB" -o time.log \
    eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict:" eqcheck.out | tail -1 | tee -a run.log || tail -5 eqcheck.out
tee -a run.log < time.log
echo "eqcheck: exit $status" | tee -a run.log
exit $status
