#!/usr/bin/env python3
"""Writes the hand-off abstract of the tile and holds it to the specification's pin plan."""
import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
POWER_LAYERS = ["M8", "M9"]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}

# Specification, section Floorplan: pins per edge
SIDES = [
    (r"noc_.*", "west"),
    (r"link_.*", "east"),
    (r"s_axi_.*|axi_clk|axi_rst_n|scan_.*", "north"),
    (r"clk|rst_n", "south"),
]

failures = 0


def result(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures += 1


def parse_macro(text):
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        }
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(map(float, words[1:5])))
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": obstructions,
    }


def cut_obstructions(text):
    """Keeps the OBS entries on M1 to M7 and drops the rest, implant layers included."""
    match = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    if not match:
        return text
    kept = []
    keep = False
    for line in match.group(1).splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["LAYER"]:
            keep = words[1] in SIGNAL_LAYERS
        if keep:
            kept.append(line)
    return text[:match.start(1)] + "".join(kept) + text[match.end(1):]


def pin_side(shape, width, height, tolerance=0.001):
    _, x0, y0, x1, y1 = shape
    if x0 <= tolerance:
        return "west"
    if x1 >= width - tolerance:
        return "east"
    if y0 <= tolerance:
        return "south"
    if y1 >= height - tolerance:
        return "north"
    return "inside"


def expected_side(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, side in SIDES:
        if re.fullmatch(pattern, base):
            return side
    return None


def check(macro, ports):
    width, height = macro["size"] or (0, 0)
    result("outline", macro["size"] is not None, f"{macro['name']} {width} x {height} um")

    # Obstructions
    layers = sorted(macro["obstructions"], key=lambda name: (len(name), name))
    covered = [
        layer for layer in SIGNAL_LAYERS
        if any(abs(x0) < 1e-6 and abs(y0) < 1e-6 and abs(x1 - width) < 1e-6 and abs(y1 - height) < 1e-6
               for x0, y0, x1, y1 in macro["obstructions"].get(layer, []))
    ]
    result("obstructions", layers == SIGNAL_LAYERS and covered == SIGNAL_LAYERS,
           f"on {' '.join(layers) or 'no layer'}, whole outline on {' '.join(covered) or 'no layer'} "
           f"(M1 to M7 wanted)")

    # Power
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        on_top = sorted({shape[0] for shape in pin["shapes"] if shape[0] in POWER_LAYERS}) if pin else []
        result(f"power {net}", pin is not None and pin["use"] == use and on_top == POWER_LAYERS,
               f"{'USE ' + pin['use'] if pin else 'missing'}, straps on {' '.join(on_top) or 'neither'} of M8 and M9")

    # Signals
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if ports is not None:
        missing = sorted(set(ports) - set(signals))
        extra = sorted(set(signals) - set(ports))
        result("pins", not missing and not extra,
               f"{len(signals)} signal pins, {len(missing)} ports without a pin {missing[:4]}, "
               f"{len(extra)} pins without a port {extra[:4]}")
    misplaced = []
    for name, pin in sorted(signals.items()):
        side = expected_side(name)
        if len(pin["shapes"]) != 1:
            misplaced.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        shape = pin["shapes"][0]
        actual = pin_side(shape, width, height)
        if side is None:
            misplaced.append(f"{name} belongs to no edge")
        elif actual != side:
            misplaced.append(f"{name} on the {actual} edge, not {side}")
        elif shape[0] not in EDGE_LAYERS[side]:
            misplaced.append(f"{name} on {shape[0]}, not {'/'.join(sorted(EDGE_LAYERS[side]))}")
    for line in misplaced[:10]:
        print(f"  {line}")
    result("sides", not misplaced and signals,
           f"{len(signals) - len(misplaced)} of {len(signals)} signal pins on their edge and layer")

    # Overlaps along each edge
    overlaps = 0
    for side in EDGE_LAYERS:
        for layer in EDGE_LAYERS[side]:
            spans = sorted(
                (shape[2], shape[4]) if side in ("west", "east") else (shape[1], shape[3])
                for pin in signals.values() for shape in pin["shapes"][:1]
                if shape[0] == layer and pin_side(shape, width, height) == side
            )
            overlaps += sum(1 for first, second in zip(spans, spans[1:]) if second[0] < first[1])
    result("spacing", overlaps == 0, f"{overlaps} pins overlap a neighbour on the same edge and layer")


def netlist_ports(path):
    """Port bits of the top module of a flat Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+douse_tile\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None
    ports = []
    for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                ports += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract from the final stage")
    parser.add_argument("--netlist", help="final netlist, for the port list")
    parser.add_argument("--out", help="hand-off abstract; without it the LEF is only checked")
    args = parser.parse_args()

    try:
        with open(args.lef) as handle:
            text = handle.read()
    except OSError as error:
        result("input", False, str(error))
        sys.exit(1)
    if args.out:
        text = cut_obstructions(text)
    macro = parse_macro(text)
    if macro is None:
        result("input", False, f"no MACRO in {args.lef}")
        sys.exit(1)

    ports = None
    if args.netlist:
        try:
            ports = netlist_ports(args.netlist)
        except OSError as error:
            result("netlist", False, str(error))
        if ports is None:
            result("netlist", False, f"no module douse_tile in {args.netlist}")
    check(macro, ports)

    if failures:
        print(f"{failures} failed")
        sys.exit(1)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("all passed")


if __name__ == "__main__":
    main()
