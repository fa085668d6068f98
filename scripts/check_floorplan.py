#!/usr/bin/env python3
"""Holds the placed database and the flow settings to the floorplan and scan targets."""
import argparse
import json
import os
import re
import subprocess
import sys

UTILIZATION_PCT = (53.0, 2.0)
ASPECT = (1.3, 0.02)
KEEPOUT_X_UM = 2.16
KEEPOUT_Y_UM = 1.08
CHANNEL_UM = (12.0, 16.0)
TOP_SIGNAL_LAYER = 7
SCAN_CHAINS = 8
FLOW_SCRIPTS = ["flow/place.tcl", "flow/groute.tcl"]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def routing_settings(root):
    settings = []
    for path in FLOW_SCRIPTS:
        full = os.path.join(root, path)
        if not os.path.exists(full):
            continue
        with open(full) as handle:
            for number, line in enumerate(handle, 1):
                if line.strip().startswith("set_routing_layers"):
                    settings.append({"file": path, "line": number, "text": line.strip()})
    return settings


def scan_chains(block):
    """Follows each scan_in port through SI pins and flop outputs, buffers and inverters allowed."""
    stitched = 0
    for inst in block.getInsts():
        term = inst.findITerm("SI")
        if term is not None and term.getNet() is not None:
            stitched += 1
    chains = []
    if stitched == 0:
        return stitched, chains
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if not re.fullmatch(r"scan_in\[\d+\]", bterm.getName()):
            continue
        length = 0
        end = None
        net = bterm.getNet()
        seen = set()
        while net is not None and end is None:
            # Breadth first through buffers and inverters, since repair may buffer a QN that also drives logic
            next_net = None
            queue = [net]
            while queue and next_net is None and end is None:
                current = queue.pop(0)
                if current is None or current.getId() in seen:
                    continue
                seen.add(current.getId())
                for bterm_out in current.getBTerms():
                    if bterm_out.getName().startswith("scan_out"):
                        end = bterm_out.getName()
                for iterm in current.getITerms():
                    name = iterm.getMTerm().getName()
                    master = iterm.getInst().getMaster().getName()
                    if name == "SI":
                        length += 1
                        next_net = iterm.getInst().findITerm("QN").getNet()
                        break
                    if master.startswith("DLL") and name == "D":
                        next_net = iterm.getInst().findITerm("Q").getNet()
                        break
                    if re.match(r"(BUF|INV|HB)", master) and iterm.isInputSignal():
                        for output in iterm.getInst().getITerms():
                            if output.isOutputSignal():
                                queue.append(output.getNet())
            net = next_net
        chains.append({"start": bterm.getName(), "end": end, "length": length})
    return stitched, chains


def extract(odb_path, root):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    facts = {"database": odb_path, "die": box_um(block.getDieArea(), dbu), "core": box_um(block.getCoreArea(), dbu)}

    cell_area = 0.0
    macro_area = 0.0
    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            macros.append({"name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                           "box": box_um(inst.getBBox(), dbu)})
        elif not master.isFiller():
            cell_area += area
            if inst.isPlaced():
                cells.append(box_um(inst.getBBox(), dbu))
    facts["cell_area_um2"] = cell_area
    facts["macro_area_um2"] = macro_area
    facts["macros"] = macros

    intrusions = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        x0, y0, x1, y1 = x0 - KEEPOUT_X_UM + 0.001, y0 - KEEPOUT_Y_UM + 0.001, x1 + KEEPOUT_X_UM - 0.001, y1 + KEEPOUT_Y_UM - 0.001
        count = sum(1 for cell in cells if cell[0] < x1 and cell[2] > x0 and cell[1] < y1 and cell[3] > y0)
        if count:
            intrusions.append({"macro": macro["name"], "cells": count})
    facts["keepout_intrusions"] = intrusions

    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                sides = []
                if box.xMin() <= die.xMin():
                    sides.append("west")
                if box.xMax() >= die.xMax():
                    sides.append("east")
                if box.yMin() <= die.yMin():
                    sides.append("south")
                if box.yMax() >= die.yMax():
                    sides.append("north")
                pins.append({"name": bterm.getName(), "side": sides[0] if sides else "inside",
                             "x": (box.xMin() + box.xMax()) / 2 / dbu, "y": (box.yMin() + box.yMax()) / 2 / dbu,
                             "layer": box.getTechLayer().getName()})
    facts["pins"] = pins

    high_wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_number(layer.getName()) > TOP_SIGNAL_LAYER:
                high_wires.append(net.getName())
                break
    facts["signal_nets_above_top_layer"] = high_wires
    facts["routing_settings"] = routing_settings(root)

    stitched, chains = scan_chains(block)
    facts["scan_inputs_connected"] = stitched
    facts["scan_chains"] = chains
    return facts


def check(facts):
    results = []

    def record(item, passed, detail):
        results.append((item, passed, detail))

    die_x0, die_y0, die_x1, die_y1 = facts["die"]
    core_x0, core_y0, core_x1, core_y1 = facts["core"]
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = 100.0 * (facts["cell_area_um2"] + facts["macro_area_um2"]) / core_area
    target, tolerance = UTILIZATION_PCT
    record("utilization", abs(utilization - target) <= tolerance,
           f"{utilization:.2f} % (cells {facts['cell_area_um2']:.0f} um2, macros {facts['macro_area_um2']:.0f} um2, "
           f"core {core_area:.0f} um2; target {target} +/- {tolerance})")

    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    target, tolerance = ASPECT
    record("aspect", abs(aspect - target) <= tolerance,
           f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, {aspect:.4f} (target {target} +/- {tolerance})")

    intrusions = facts["keepout_intrusions"]
    record("keepouts", not intrusions,
           f"{sum(entry['cells'] for entry in intrusions)} cells inside the {KEEPOUT_X_UM} x {KEEPOUT_Y_UM} um keep-outs"
           + "".join(f"; {entry['macro']}: {entry['cells']}" for entry in intrusions[:4]))

    # Macro rows and orientation
    edge = sorted((m for m in facts["macros"] if m["master"] == "fakeram_256x128"), key=lambda m: m["box"][0])
    vertex = sorted((m for m in facts["macros"] if m["master"] == "fakeram_256x64"), key=lambda m: m["box"][0])
    problems = []
    if not edge or len(edge) % 2:
        problems.append(f"{len(edge)} edge banks, not whole pairs")
    if len(vertex) != 4:
        problems.append(f"{len(vertex)} vertex banks, not 4")
    for row, side in ((edge, "north"), (vertex, "south")):
        for index, macro in enumerate(row):
            expected = "MY" if index % 2 == 0 else "R0"
            if macro["orient"] != expected:
                problems.append(f"{macro['name']} is {macro['orient']}, not {expected}")
            if side == "north" and abs(macro["box"][3] - core_y1) > 0.5:
                problems.append(f"{macro['name']} is not on the north core edge")
            if side == "south" and abs(macro["box"][1] - core_y0) > 0.5:
                problems.append(f"{macro['name']} is not on the south core edge")
        for left, right in zip(row[0::2], row[1::2]):
            channel = right["box"][0] - left["box"][2]
            if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
                problems.append(f"channel of {channel:.2f} um between {left['name']} and {right['name']}")
    clock_x = [pin["x"] for pin in facts["pins"] if pin["name"] == "clk"]
    if clock_x and len(vertex) == 4:
        if not (vertex[1]["box"][2] < clock_x[0] < vertex[2]["box"][0]):
            problems.append("vertex bank pairs do not flank the clock entry")
    record("macros", not problems,
           f"{len(edge)} edge banks in {len(edge) // 2} mirrored pairs, {len(vertex)} vertex banks"
           + "".join(f"; {problem}" for problem in problems[:6]))

    # Pin sides
    width = die_x1 - die_x0
    row_bottom = min((m["box"][1] for m in edge), default=die_y1)
    problems = []
    for pin in facts["pins"]:
        name = pin["name"]
        if name.startswith("noc_"):
            if pin["side"] != "west" or pin["y"] > row_bottom:
                problems.append(f"{name} {pin['side']} at y {pin['y']:.1f}")
        elif name.startswith("link_"):
            if pin["side"] != "east":
                problems.append(f"{name} {pin['side']}")
        elif name.startswith(("s_axi_", "axi_", "scan_")):
            if pin["side"] != "north" or pin["x"] < die_x0 + width / 2:
                problems.append(f"{name} {pin['side']} at x {pin['x']:.1f}")
        elif name in ("clk", "rst_n"):
            if pin["side"] != "south" or abs(pin["x"] - (die_x0 + die_x1) / 2) > 0.1 * width:
                problems.append(f"{name} {pin['side']} at x {pin['x']:.1f}")
        else:
            problems.append(f"{name} belongs to no interface")
    request_low = min((p["y"] for p in facts["pins"] if p["name"].startswith("noc_in")), default=0.0)
    result_high = max((p["y"] for p in facts["pins"] if p["name"].startswith("noc_out")), default=0.0)
    if request_low < result_high:
        problems.append("noc_in pins are not above the noc_out pins")
    record("pin sides", not problems,
           f"{len(facts['pins'])} pins" + "".join(f"; {problem}" for problem in problems[:6]))

    # Routing layers
    problems = [f"pin {p['name']} on {p['layer']}" for p in facts["pins"] if layer_number(p["layer"]) > TOP_SIGNAL_LAYER]
    problems += [f"net {name} routed above M{TOP_SIGNAL_LAYER}" for name in facts["signal_nets_above_top_layer"]]
    if not facts["routing_settings"]:
        problems.append("no set_routing_layers in the flow")
    for setting in facts["routing_settings"]:
        for top in re.findall(r"M\d+-M(\d+)", setting["text"]):
            if int(top) > TOP_SIGNAL_LAYER:
                problems.append(f"{setting['file']}:{setting['line']} allows M{top}")
    record("routing layers", not problems,
           f"signals and clocks up to M{TOP_SIGNAL_LAYER}" + "".join(f"; {problem}" for problem in problems[:6]))

    # Scan chains
    chains = facts["scan_chains"]
    if facts["scan_inputs_connected"] == 0:
        record("scan chains", False, "not stitched yet: no SI pin is connected")
    else:
        complete = [chain for chain in chains if chain["end"] and chain["length"]]
        lengths = [chain["length"] for chain in complete]
        detail = f"{len(complete)} complete chains of {SCAN_CHAINS}, {facts['scan_inputs_connected']} SI pins connected"
        if lengths:
            detail += f", lengths {min(lengths)} to {max(lengths)}"
        record("scan chains", len(complete) == SCAN_CHAINS and sum(lengths) == facts["scan_inputs_connected"], detail)
        if lengths:
            spread = max(lengths) - min(lengths)
            record("scan balance", spread <= 0.01 * max(lengths), f"longest and shortest chain differ by {spread} flops")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build/flow", help="flow build folder")
    parser.add_argument("--database", help="placed database, by default BUILD/3_place.odb")
    parser.add_argument("--facts", help="read the facts from this JSON file instead of a database")
    parser.add_argument("--dump", help="write the facts to this JSON file and stop")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    database = args.database or os.path.join(args.build, "3_place.odb")

    if args.facts:
        with open(args.facts) as handle:
            facts = json.load(handle)
    elif args.dump:
        with open(args.dump, "w") as handle:
            json.dump(extract(database, root), handle, indent=1)
        return 0
    else:
        facts_file = os.path.join(args.build, "floorplan_facts.json")
        if not os.path.exists(database):
            print(f"FAIL database: {database} does not exist")
            return 1
        dump = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__),
                               "--database", database, "--dump", facts_file], capture_output=True, text=True)
        if dump.returncode != 0:
            print(dump.stdout[-2000:] + dump.stderr[-2000:])
            print(f"FAIL database: facts could not be read from {database}")
            return 1
        with open(facts_file) as handle:
            facts = json.load(handle)

    # Open items
    # A miss listed in signoff/pending under floorplan.ITEM is printed as open, and a listed
    # item that passes fails, so that the list stays true.
    pending = {}
    pending_file = os.path.join(root, "signoff", "pending")
    if os.path.exists(pending_file):
        with open(pending_file) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields and fields[0].startswith("floorplan."):
                    pending[fields[0][len("floorplan."):]] = fields[1].strip() if len(fields) > 1 else ""

    results = check(facts)
    failed = []
    opened = []
    for item, passed, detail in results:
        key = item.replace(" ", "_")
        if key in pending and not passed:
            print(f"OPEN {item}: {detail} (pending: {pending.pop(key)})")
            opened.append(item)
        elif key in pending:
            print(f"FAIL {item}: {detail}, but it is listed as pending")
            pending.pop(key)
            failed.append(item)
        else:
            print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
            if not passed:
                failed.append(item)
    for key in pending:
        print(f"FAIL floorplan.{key}: listed as pending, but there is no such item")
        failed.append(key)
    print(f"floorplan check: {len(results) - len(failed) - len(opened)} passed, {len(failed)} failed, {len(opened)} open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
