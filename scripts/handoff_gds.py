#!/usr/bin/env python3
"""Holds the streamed GDS of the tile to the platform's layer map and to the abstract's outline and pins."""
import argparse
import re
import sys

import klayout.db as kdb

failures = 0


def result(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures += 1


def layer_map(path):
    """{(layer, datatype): name} from the layer_map(...) entry of a KLayout technology file."""
    with open(path) as handle:
        text = handle.read()
    mapped = {}
    for entry in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", entry):
            mapped[(int(layer), int(datatype))] = name
    return mapped


def lef_outline(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = [name for name, use in re.findall(r"^  PIN (\S+)\n(?:.*\n)*?\s*USE (\S+) ;", text, re.M)
            if use not in ("POWER", "GROUND")]
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def placement_blockages(path):
    """Rectangles of the DEF's placement blockages in its database units, and units per micron."""
    boxes = set()
    scale = None
    inside = False
    with open(path) as handle:
        for line in handle:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = int(units.group(1))
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    boxes.add(tuple(map(int, match.groups())))
    return boxes, scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", required=True, help="hand-off abstract, for the outline and pin names")
    parser.add_argument("--top", default="douse_tile")
    parser.add_argument("--empty", default="fakeram.*", help="cells that may stream without shapes")
    parser.add_argument("--def", dest="def_file", help="final DEF, whose placement blockages the GDS may carry")
    args = parser.parse_args()

    mapped = layer_map(args.tech)
    result("layer map", bool(mapped), f"{len(mapped)} layers in {args.tech}")
    outline, pins = lef_outline(args.lef)
    result("abstract", outline is not None and bool(pins), f"{outline} um, {len(pins)} pins in {args.lef}")
    if failures:
        sys.exit(1)

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    tops = [cell.name for cell in layout.top_cells()]
    result("top cell", top is not None and tops == [args.top], f"top cells {tops}")
    if top is None:
        sys.exit(1)

    # Shapes of the top cell itself: routing, pins, labels and the outline from the DEF.
    # The platform's technology file also streams the DEF's placement blockages, to a layer that the
    # map does not name, so KLayout picks a free number. Such a layer passes only if it holds exactly
    # those blockages, which no mask is made from.
    blockages, def_scale = placement_blockages(args.def_file) if args.def_file else (set(), None)
    unmapped = []
    blockage_layers = []
    labels = set()
    used = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        key = (info.layer, info.datatype)
        if key not in mapped:
            boxes = {
                tuple(round(value * (def_scale or 1)) for value in (box.left, box.bottom, box.right, box.top))
                for box in (shape.dbox for shape in shapes.each() if shape.is_box())
            }
            if def_scale and boxes == blockages and shapes.size() == len(blockages):
                blockage_layers.append(f"{info.layer}/{info.datatype}")
            else:
                unmapped.append(f"{info.layer}/{info.datatype} ({shapes.size()} shapes)")
            continue
        used.append(mapped[key])
        if mapped[key].endswith(".LABEL"):
            for shape in shapes.each():
                if shape.is_text():
                    labels.add(shape.text_string)
    result("layers", not unmapped and bool(used),
           f"top-cell shapes on {len(used)} mapped layers, unmapped: {', '.join(unmapped) or 'none'}")
    if blockage_layers:
        print(f"  {len(blockages)} placement blockages of the DEF on {' '.join(blockage_layers)}, not a mask layer")
    missing_metal = [f"M{number}" for number in range(1, 10) if f"M{number}" not in used]
    result("metals", not missing_metal, f"missing: {' '.join(missing_metal) or 'none'}")
    unlabelled = sorted(set(pins) - labels)
    result("pin labels", not unlabelled,
           f"{len(pins) - len(unlabelled)} of {len(pins)} signal pins labelled, missing {unlabelled[:4]}")

    # Outline
    box = top.dbbox()
    if outline:
        width, height = outline
        matches = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and \
            abs(box.right - width) < 1e-3 and abs(box.top - height) < 1e-3
        result("outline", matches, f"GDS box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, "
                                   f"abstract {width} x {height} um")

    # Child cells
    empty = sorted(
        layout.cell(index).name for index in top.each_child_cell()
        if layout.cell(index).bbox().empty()
    )
    allowed = [name for name in empty if re.fullmatch(args.empty, name)]
    others = [name for name in empty if name not in allowed]
    children = len(list(top.each_child_cell()))
    result("cells", not others,
           f"{children} child cells, empty by design: {' '.join(allowed) or 'none'}, "
           f"empty otherwise: {' '.join(others[:6]) or 'none'}")

    if failures:
        print(f"{failures} failed")
        sys.exit(1)
    print("all passed")


if __name__ == "__main__":
    main()
