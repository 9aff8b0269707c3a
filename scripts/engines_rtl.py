#!/usr/bin/env python3
"""Copy of a level's RTL with another default for ENGINES, and the file list of its testbench.

usage: engines_rtl.py DESIGN_JSON RTL_DIR ENGINES WORK_DIR
"""
import difflib
import glob
import json
import os
import re
import sys

KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
PARAMETER = re.compile(r"^(\s*parameter\s+ENGINES\s*=\s*)\d+")


def copy_sources(design, rtl_dir, engines, work):
    copies = []
    changed = 0
    for name in design["files"]:
        source = os.path.join(rtl_dir, os.path.relpath(name, "rtl"))
        target = os.path.join(work, name)
        original = open(source).read().splitlines(keepends=True)
        lines = original
        if os.path.basename(name) == design["top"] + ".v":
            lines = [PARAMETER.sub(r"\g<1>%d" % engines, line) for line in original]
        for line in difflib.unified_diff(original, lines, n=0):
            if line[0] in "-+" and line[:3] not in ("---", "+++"):
                changed += line[0] == "-"
                print("%s %s: %s" % (line[0], name, line[1:].strip()))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.writelines(lines)
        copies.append(target)
    return copies, changed


# The kit has Verilog models for its RVT cells only, so a cell of another flavour becomes a wrapper of its twin
def kit_wrappers(sources, output):
    models = {}
    for path in glob.glob(os.path.join(KIT_CELLS, "*_RVT_*.v")):
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", open(path).read(), re.M | re.S):
            pins = re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M)
            models[match.group(1)] = [(kind, pin.strip()) for kind, names in pins for pin in names.split(",")]
    used = set()
    for path in sources:
        used |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL))\b", open(path).read()))
    with open(output, "w") as out:
        for name in sorted(used):
            twin = re.sub(r"_(L|SL)$", "_R", name)
            if twin not in models:
                sys.exit("no RVT model for %s in %s" % (name, KIT_CELLS))
            pins = models[twin]
            out.write("module %s (%s);\n" % (name, ", ".join(pin for _, pin in pins)))
            for kind, pin in pins:
                out.write("    %s %s;\n" % (kind, pin))
            out.write("    %s u_twin (%s);\nendmodule\n" % (twin, ", ".join(".%s(%s)" % (pin, pin) for _, pin in pins)))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    design_path, rtl_dir, engines, work = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    design = json.load(open(design_path))

    copies, changed = copy_sources(design, rtl_dir, engines, work)
    if changed != 1:
        sys.exit("the copy of %s differs in %d lines, it must differ in exactly one (the ENGINES default)"
                 % (rtl_dir, changed))

    wrappers = os.path.join(work, "kit_cells.v")
    kit_wrappers(copies, wrappers)
    bench = design["bench"]["files"]
    memories = sorted(glob.glob("model/sram/*.v"))
    kit = sorted(glob.glob(os.path.join(KIT_CELLS, "asap7sc7p5t_*_RVT_*.v")))
    if not memories or not kit:
        sys.exit("SRAM models or kit cell models not found")
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(bench + copies + memories + [wrappers] + kit) + "\n")


if __name__ == "__main__":
    main()
