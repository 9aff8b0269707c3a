"""Check of the hand-off abstract against the layout, and bad copies of the views"""

import argparse
import collections
import os
import re
import sys


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def parse_lef(path, design):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(design), re.escape(design)), text,
                      re.M | re.S)
    if not macro:
        raise Failure(f"no MACRO {design} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Failure(f"no SIZE in the MACRO of {path}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise Failure(f"ORIGIN {origin.group(1)} {origin.group(2)} in {path}: the check takes the origin at 0 0")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        pin = {"use": "SIGNAL", "direction": "", "rects": []}
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        if use:
            pin["use"] = use.group(1)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        if direction:
            pin["direction"] = direction.group(1)
        pin["rects"] = shapes(pin_body, f"pin {name} of {path}")
        pins[name] = pin
    declared = len(re.findall(r"^\s*PIN\s", body, re.M))
    if declared != len(pins):
        raise Failure(f"{declared} PIN statements in {path}, but only {len(pins)} read to their END")
    obstructions = collections.defaultdict(list)
    sections = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if len(sections) > 1:
        raise Failure(f"{len(sections)} OBS sections in {path}, the check reads one")
    for section in sections:
        for layer, *rect in shapes(section, f"OBS of {path}"):
            obstructions[layer].append(tuple(rect))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(text, where):
    found = []
    layer = None
    for line in text.splitlines():
        line = line.strip()
        if not line or line in ("PORT", "END") or line.startswith(("DIRECTION", "USE", "SHAPE", "ANTENNA", "CLASS")):
            continue
        words = line.rstrip(";").split()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            numbers = words[1:]
            if numbers and numbers[0] == "MASK":
                numbers = numbers[2:]
            if len(numbers) != 4:
                raise Failure(f"cannot read '{line}' in {where}")
            x0, y0, x1, y1 = map(float, numbers)
            found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] in ("POLYGON", "VIA", "PATH", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
            raise Failure(f"'{words[0]}' in {where}: the check reads rectangles only")
        else:
            raise Failure(f"cannot read '{line}' in {where}")
    return found


def layer_map(tech):
    text = read_text(tech)
    found = {}
    for entries in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", entries):
            found[name] = (int(layer), int(datatype))
    for needed in ("DIEAREA", "M1", "M1.PIN", "M1.LABEL"):
        if needed not in found:
            raise Failure(f"no layer {needed} in the layer map of {tech}")
    return found


def side(rect, width, height):
    layer, x0, y0, x1, y1 = rect
    sides = [name for name, touches in (("south", y0 <= 0), ("north", y1 >= height), ("west", x0 <= 0),
                                        ("east", x1 >= width)) if touches]
    return "+".join(sides) or "inside"


def check_layout(args):
    try:
        import klayout.db as klayout_db
    except ImportError as error:
        raise Failure(f"no KLayout Python module in {sys.executable}: {error}")
    (width, height), pins, obstructions = parse_lef(args.lef, args.design)
    layers = layer_map(args.tech)
    if not os.path.isfile(args.gds):
        raise Failure(f"cannot read {args.gds}: no such file")
    layout = klayout_db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise Failure(f"cannot read {args.gds}: {error}")
    dbu = layout.dbu
    cell = layout.cell(args.design)
    if cell is None:
        raise Failure(f"no cell {args.design} in {args.gds}")
    tops = [top.name for top in layout.top_cells()]
    if args.design not in tops:
        raise Failure(f"{args.design} is not a top cell of {args.gds} (top cells: {', '.join(tops)})")

    def index(name):
        if name not in layers:
            return None
        number, datatype = layers[name]
        return layout.find_layer(number, datatype)

    def units(value):
        return round(value / dbu)

    def um(value):
        return f"{value * dbu:.4f}".rstrip("0").rstrip(".")

    problems = []

    # Outline
    die = index("DIEAREA")
    boxes = [shape.bbox() for shape in cell.shapes(die).each()] if die is not None else []
    if len(boxes) != 1:
        raise Failure(f"{len(boxes)} outline shapes on DIEAREA {layers['DIEAREA']} in {args.gds}, not one")
    outline = boxes[0]
    print(f"layout: {args.design}, LEF outline {width} x {height} um, GDS outline "
          f"({um(outline.left)}, {um(outline.bottom)}) to ({um(outline.right)}, {um(outline.top)}) um")
    if (outline.left, outline.bottom, outline.right, outline.top) != (0, 0, units(width), units(height)):
        problems.append(f"the LEF outline {width} x {height} um is not the GDS outline "
                        f"({um(outline.left)}, {um(outline.bottom)}) to ({um(outline.right)}, {um(outline.top)})")
    extent = cell.bbox()
    overhang = max(outline.left - extent.left, outline.bottom - extent.bottom, extent.right - outline.right,
                   extent.top - outline.top, 0)
    if overhang > units(args.overhang):
        problems.append(f"the GDS reaches {um(overhang)} um past its outline, to ({um(extent.left)}, "
                        f"{um(extent.bottom)}) ({um(extent.right)}, {um(extent.top)}), {args.overhang:g} um allowed")
    elif overhang:
        print(f"layout: the GDS reaches {um(overhang)} um past its outline, within the {args.overhang:g} um "
              f"allowed for {args.design}")

    # GDS pin shapes and labels
    metals = sorted((name for name in layers if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
    gds_pins = collections.defaultdict(set)
    labels = collections.defaultdict(list)
    for metal in metals:
        pin_layer = index(f"{metal}.PIN")
        if pin_layer is not None:
            for shape in cell.shapes(pin_layer).each():
                if shape.is_text():
                    continue
                box = shape.bbox()
                if not shape.is_box() and klayout_db.Region(shape.polygon).area() != box.area():
                    problems.append(f"a pin shape on {metal} at ({um(box.left)}, {um(box.bottom)}) is not a "
                                    f"rectangle")
                gds_pins[metal].add((box.left, box.bottom, box.right, box.top))
        label_layer = index(f"{metal}.LABEL")
        if label_layer is not None:
            for shape in cell.shapes(label_layer).each():
                if shape.is_text():
                    text = shape.text
                    labels[text.string].append((metal, text.x, text.y))

    # LEF pins against the GDS
    matched = collections.defaultdict(set)
    sides = collections.Counter()
    supplies = {}
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            problems.append(f"pin {name} has no shape in the LEF")
            continue
        for rect in pin["rects"]:
            layer, x0, y0, x1, y1 = rect
            box = (units(x0), units(y0), units(x1), units(y1))
            if box in gds_pins.get(layer, ()):
                matched[layer].add(box)
            else:
                problems.append(f"pin {name}: its LEF shape on {layer} ({x0:g}, {y0:g}) ({x1:g}, {y1:g}) is no pin "
                                f"shape of the GDS")
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin
        else:
            sides[(side(pin["rects"][0], width, height), pin["rects"][0][0])] += 1
        found = labels.get(name, [])
        if not found:
            problems.append(f"pin {name} has no label in the GDS")
        for metal, x, y in found:
            inside = [rect for rect in pin["rects"] if rect[0] == metal and units(rect[1]) <= x <= units(rect[3])
                      and units(rect[2]) <= y <= units(rect[4])]
            if not inside:
                problems.append(f"pin {name}: its GDS label on {metal} at ({um(x)}, {um(y)}) is in none of its LEF "
                                f"shapes")
    for name in sorted(set(labels) - set(pins)):
        metal, x, y = labels[name][0]
        problems.append(f"GDS pin label {name} on {metal} at ({um(x)}, {um(y)}) has no pin in the LEF")
    for metal in metals:
        for box in sorted(gds_pins.get(metal, set()) - matched[metal]):
            problems.append(f"GDS pin shape on {metal} at ({um(box[0])}, {um(box[1])}) ({um(box[2])}, {um(box[3])}) "
                            f"is in no LEF pin")
    signal_count = sum(sides.values())
    print(f"layout: {signal_count} signal pins, each a GDS pin shape with its label; by edge and layer: "
          + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(sides.items())))
    for name, pin in sorted(supplies.items()):
        by_layer = collections.Counter(rect[0] for rect in pin["rects"])
        print(f"layout: supply pin {name} ({pin['use']}): "
              + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(by_layer.items())))
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            problems.append(f"no {use} pin in the LEF")

    # Obstructions
    used = [metal for metal in metals if index(metal) is not None and not cell.bbox(index(metal)).empty()]
    whole = (0, 0, units(width), units(height))
    print(f"layout: metal layers in the GDS: {' '.join(used)}; obstructions in the LEF on: "
          f"{' '.join(sorted(obstructions, key=lambda name: (not re.fullmatch(r'M[0-9]+', name), len(name), name)))}")
    for metal in used:
        covering = [rect for rect in obstructions.get(metal, []) if tuple(map(units, rect)) == whole]
        if not covering:
            problems.append(f"no obstruction over the whole outline on {metal}, which the layout uses")
    for layer, rects in sorted(obstructions.items()):
        for rect in rects:
            x0, y0, x1, y1 = map(units, rect)
            if x0 < 0 or y0 < 0 or x1 > whole[2] or y1 > whole[3]:
                problems.append(f"an obstruction on {layer} reaches past the outline: ({rect[0]:g}, {rect[1]:g}) "
                                f"({rect[2]:g}, {rect[3]:g})")
    if problems:
        for problem in problems[:20]:
            print(f"layout: {problem}")
        if len(problems) > 20:
            print(f"layout: and {len(problems) - 20} more")
        raise Failure(f"{len(problems)} differences between {os.path.basename(args.lef)} and "
                      f"{os.path.basename(args.gds)}, first: {problems[0]}")


def make_broken(args):
    design = args.design
    if os.path.isdir(args.out):
        for name in os.listdir(args.out):
            os.remove(os.path.join(args.out, name))
    os.makedirs(args.out, exist_ok=True)
    views = [name for name in os.listdir(args.views) if os.path.isfile(os.path.join(args.views, name))]
    for name in views:
        os.symlink(os.path.join(os.path.abspath(args.views), name), os.path.join(args.out, name))

    def replace(name, text):
        path = os.path.join(args.out, name)
        os.remove(path)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"bad input {args.case}: {path}")

    lef = f"{design}.lef"
    if args.case == "lef_pin":
        text = read_text(os.path.join(args.views, lef))
        height = float(re.search(r"SIZE \S+ BY (\S+)", text).group(1))
        pin = re.search(r"^\s*PIN %s\s*$.*?(RECT\s+(\S+) (\S+) (\S+) (\S+) ;)" % re.escape(args.pin), text,
                        re.M | re.S)
        if not pin:
            raise Failure(f"no pin {args.pin} in {lef}")
        x0, y0, x1, y1 = map(float, pin.groups()[1:])
        # One pin pitch along its edge
        dx, dy = (0.576, 0) if y0 <= 0 or y1 >= height else (0, 1.008)
        moved = f"RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"
        replace(lef, text[:pin.start(1)] + moved + text[pin.end(1):])
    elif args.case == "lef_outline":
        text = read_text(os.path.join(args.views, lef))
        size = re.search(r"SIZE (\S+) BY", text)
        replace(lef, text[:size.start(1)] + f"{float(size.group(1)) + 1:g}" + text[size.end(1):])
    elif args.case == "lib_port":
        name = f"{design}_{args.corner}.lib"
        text = read_text(os.path.join(args.views, name))
        start = text.find(f'\n    pin("{args.pin}") {{')
        end = text.find("\n    }", start + 1)
        if start < 0 or end < 0:
            raise Failure(f"no pin {args.pin} in {name}")
        replace(name, text[:start] + text[end + len("\n    }"):])
    elif args.case == "sdc_port":
        name = f"{design}_{args.mode}.sdc"
        text = read_text(os.path.join(args.views, name))
        replace(name, text.rstrip("\n") + f"\nset_false_path -to [get_ports {{{args.pin}_typo}}]\n")
    elif args.case == "gds_missing":
        os.remove(os.path.join(args.out, f"{design}.gds"))
        print(f"bad input {args.case}: no {design}.gds in {args.out}")
    else:
        raise Failure(f"no case {args.case}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parts = parser.add_subparsers(dest="part", required=True)
    layout = parts.add_parser("layout")
    layout.add_argument("--name", required=True)
    layout.add_argument("--design", required=True)
    layout.add_argument("--lef", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--tech", required=True)
    layout.add_argument("--overhang", type=float, default=0.0,
                        help="how far, in um, the layout's shapes may reach past its outline")
    broken = parts.add_parser("break")
    broken.add_argument("--case", required=True)
    broken.add_argument("--design", required=True)
    broken.add_argument("--views", required=True)
    broken.add_argument("--out", required=True)
    broken.add_argument("--pin", default="")
    broken.add_argument("--corner", default="slow")
    broken.add_argument("--mode", default="func")
    args = parser.parse_args()
    if args.part == "break":
        try:
            make_broken(args)
        except Failure as error:
            print(f"bad input {args.case}: {error}")
            return 1
        return 0
    try:
        check_layout(args)
    except Failure as error:
        print(f"CHECK {args.name} FAIL: {error}")
        return 1
    except Exception as error:  # a crash fails the check
        print(f"CHECK {args.name} FAIL: stopped: {type(error).__name__}: {error}")
        return 1
    print(f"CHECK {args.name} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
