#!/bin/sh
# Four-state run of the top testbench: fails when a control output of tpf_top is unknown after reset
set -u

root=${1:-$(cd "$(dirname "$0")/.." && pwd)}
test_name=${FOURSTATE_TEST:-core_reset}
cd "$root" || exit 2

work=build/fourstate
mkdir -p "$work"
log=$work/poppy_$test_name.log

rtl=$(find rtl -name '*.v' | sort)
if [ -z "$rtl" ]; then
    echo "fourstate: no RTL under $root/rtl" >&2
    exit 2
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
if [ ! -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
    echo "fourstate: kit cell models not found in $cells" >&2
    exit 2
fi

# The kit ships Verilog models for its RVT cells only. A cell of another threshold that the RTL instantiates
# gets a wrapper around its RVT twin, written into the build folder for this run.
python3 - "$cells" "$work/kit_cells.v" $rtl <<'PY' || exit 2
import glob, re, sys
cells, output, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
models = {}
for path in glob.glob(cells + "/*_RVT_*.v"):
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", open(path).read(), re.M | re.S):
        directions = re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M)
        models[match.group(1)] = [(kind, name.strip()) for kind, names in directions for name in names.split(",")]
used = set()
for path in sources:
    used |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL))\b", open(path).read()))
with open(output, "w") as out:
    for name in sorted(used):
        twin = re.sub(r"_(L|SL)$", "_R", name)
        if twin not in models:
            sys.exit("fourstate: no RVT model for " + name)
        pins = models[twin]
        out.write("module %s (%s);\n" % (name, ", ".join(pin for _, pin in pins)))
        for kind, pin in pins:
            out.write("    %s %s;\n" % (kind, pin))
        out.write("    %s u_twin (%s);\nendmodule\n" % (twin, ", ".join(".%s(%s)" % (pin, pin) for _, pin in pins)))
PY

# Every register and memory starts unknown, which is the simulator's default
poppy sim --threads 2 --seed 1 tb/tpf_model_pkg.sv tb/tpf_top_tb.sv $rtl model/sram/*.v \
    "$cells"/asap7sc7p5t_*_RVT_*.v "$work/kit_cells.v" \
    --top tpf_top_tb +test="$test_name" +period_ns=0.680 > "$log" 2>&1
status=$?

grep "BENCH FAIL\|FIGURE" "$log"
last=$(grep -v 'warning' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "fourstate: FAIL (exit $status, see $log)"
    exit 1
fi
echo "fourstate: PASS, no unknown control output in test $test_name"
