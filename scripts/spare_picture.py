#!/usr/bin/env python3
"""Picture of a placed or routed level with its spare cell groups marked, as SVG.

usage: spare_picture.py DEF OUTPUT_SVG WIDTH_PX LEF [LEF ...]
"""
import re
import sys
from collections import defaultdict


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = [v / units for v in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name, master, float(x) / units, float(y) / units, orient))
                    statement = ""
    if die is None:
        sys.exit(f"spare_picture: no DIEAREA in {path}")
    return die, components


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, svg_path, width_px = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = macro_sizes(sys.argv[4:])
    die, components = read_def(def_path)
    x0, y0, x1, y1 = die
    scale = width_px / (x1 - x0)
    height_px = int(round((y1 - y0) * scale))

    def box(x, y, w, h):
        return (x - x0) * scale, height_px - (y + h - y0) * scale, w * scale, h * scale

    macros = []
    spares = defaultdict(list)
    bins = defaultdict(int)
    cell = 2.0
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spare_picture: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        spare = re.match(r"(spare_g\d+)_", name)
        if spare:
            spares[spare.group(1)].append((x, y, x + w, y + h))
        elif w > 5 and h > 5:
            macros.append((name, x, y, w, h))
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            bins[(int((x - x0) / cell), int((y - y0) / cell))] += 1

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width_px}" height="{height_px}">',
           f'<rect x="0" y="0" width="{width_px}" height="{height_px}" fill="#101010"/>']
    for (i, j), count in bins.items():
        shade = min(255, 60 + count * 12)
        bx, by, bw, bh = box(x0 + i * cell, y0 + j * cell, cell, cell)
        out.append(f'<rect x="{bx:.1f}" y="{by:.1f}" width="{bw:.1f}" height="{bh:.1f}" '
                   f'fill="rgb({shade // 2},{shade // 2},{shade})"/>')
    for name, x, y, w, h in macros:
        bx, by, bw, bh = box(x, y, w, h)
        out.append(f'<rect x="{bx:.1f}" y="{by:.1f}" width="{bw:.1f}" height="{bh:.1f}" '
                   f'fill="#3a4a3a" stroke="#90a090" stroke-width="1"/>')
    mark = max(6.0, 4.0 * scale)
    for group, boxes in sorted(spares.items()):
        gx = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        gy = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        cx, cy = (gx - x0) * scale, height_px - (gy - y0) * scale
        out.append(f'<rect x="{cx - mark / 2:.1f}" y="{cy - mark / 2:.1f}" width="{mark:.1f}" height="{mark:.1f}" '
                   f'fill="#ff3030" stroke="#ffffff" stroke-width="1"/>')
    out.append("</svg>")
    with open(svg_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"spare_picture: {len(spares)} groups marked, {len(macros)} macros, {sum(bins.values())} cells")


if __name__ == "__main__":
    main()
