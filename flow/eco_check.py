"""Wire check of the repair ECO, run with openroad -python.

Every net that the ECO did not reroute is compared with the routed database, path by path (the wire
type aside). Every rerouted net must connect all of its pins: the shapes of its wire and of its pins
are joined where they touch on a layer, and a via joins its layers. A held net whose wire the router
changed all the same is listed and must connect its pins too.
"""
import argparse
import os
import sys

import odb

END = odb.dbWireDecoder.END_DECODE


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def wire_steps(wire):
    """The wire's opcodes with their operands, names for objects and without the wire type."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    op = decoder.next()
    while op != END:
        if op in (0, 2, 3):
            step = (op, decoder.getJunctionId(), decoder.getLayer().getName())
        elif op == 1:
            step = (op, decoder.getJunctionValue())
        elif op == 4:
            step = (op, decoder.getJunctionId(), *decoder.getPoint())
        elif op == 5:
            step = (op, decoder.getJunctionId(), *decoder.getPoint_ext())
        elif op == 6:
            step = (op, decoder.getJunctionId(), decoder.getVia().getName())
        elif op == 7:
            step = (op, decoder.getJunctionId(), decoder.getTechVia().getName())
        elif op == 8:
            index = decoder.getJunctionId()
            step = (op, *(wire.getData(index + offset) for offset in range(4)))
        elif op == 9:
            step = (op, decoder.getITerm().getName())
        elif op == 10:
            step = (op, decoder.getBTerm().getName())
        elif op == 11:
            step = (op, decoder.getRule().getName())
        else:
            sys.exit(f"eco_check: opcode {op} in the wire of {wire.getNet().getName()}")
        steps.append(step)
        op = decoder.next()
    return steps


class Shapes:
    """Rectangles by layer, each with the part of the net it belongs to, joined by union-find."""

    def __init__(self):
        self.parent = []
        self.rects = []

    def part(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, part):
        while self.parent[part] != part:
            self.parent[part] = self.parent[self.parent[part]]
            part = self.parent[part]
        return part

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def add(self, layer, box, part):
        self.rects.append((layer, *box, part))

    def join_touching(self):
        by_layer = {}
        for rect in self.rects:
            by_layer.setdefault(rect[0], []).append(rect[1:])
        for rects in by_layer.values():
            rects.sort()
            active = []
            for x1, y1, x2, y2, part in rects:
                active = [other for other in active if other[2] >= x1]
                for _, oy1, _, oy2, other in active:
                    if oy1 <= y2 and y1 <= oy2:
                        self.join(part, other)
                active.append((x1, y1, x2, y2, part))


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def wire_shapes(wire, shapes, widths):
    """The wire's segments, vias and patches, one part for each path tree."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    part = None
    layer = None
    last = None
    extension = None
    op = decoder.next()
    while op != END:
        if op == 0:
            part = shapes.part()
            layer = decoder.getLayer().getName()
            last = None
        elif op in (1, 2, 3):
            value = decoder.getJunctionValue()
            x, y, part = points[value]
            layer = decoder.getLayer().getName()
            last = (x, y)
            extension = None
        elif op in (4, 5):
            if op == 4:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            half = widths[layer] // 2
            if last is None:
                shapes.add(layer, (x - half, y - half, x + half, y + half), part)
            else:
                start = half if extension is None else extension
                end = half if ext is None else ext
                (x1, y1), (x2, y2) = sorted([last, (x, y)])
                if (x1, y1) == last:
                    low, high = start, end
                else:
                    low, high = end, start
                if y1 == y2:
                    shapes.add(layer, (x1 - low, y1 - half, x2 + high, y2 + half), part)
                else:
                    shapes.add(layer, (x1 - half, y1 - low, x2 + half, y2 + high), part)
            points[decoder.getJunctionId()] = (x, y, part)
            last = (x, y)
            extension = ext
        elif op in (6, 7):
            via = decoder.getVia() if op == 6 else decoder.getTechVia()
            for via_layer, box in via_boxes(via, *last):
                shapes.add(via_layer, box, part)
            layer = decoder.getLayer().getName()
            points[decoder.getJunctionId()] = (*last, part)
            extension = None
        elif op == 8:
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            shapes.add(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), part)
        op = decoder.next()


def open_pins(net, widths):
    """Names of the pins that the net's wire does not join to its first pin, or all when it has none."""
    pins = []
    shapes = Shapes()
    for iterm in net.getITerms():
        part = shapes.part()
        pins.append((iterm.getName(), part))
        for layer, rect in iterm.getGeometries():
            shapes.add(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), part)
    for bterm in net.getBTerms():
        part = shapes.part()
        pins.append((bterm.getName(), part))
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), part)
    if len(pins) < 2:
        return []
    if net.getWire() is None:
        return [name for name, _ in pins]
    wire_shapes(net.getWire(), shapes, widths)
    shapes.join_touching()
    root = shapes.find(pins[0][1])
    return [name for name, part in pins if shapes.find(part) != root]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("rerouted")
    parser.add_argument("report")
    parser.add_argument("--changed", help="file for the shapes of held nets whose wire changed")
    arguments = parser.parse_args()

    rerouted = set(open(arguments.rerouted).read().split())
    before = read(arguments.before)
    after = read(arguments.after)
    widths = {layer.getName(): layer.getWidth() for layer in after.getTech().getLayers()}

    # The bad input of the check's own test: the first routed net loses its wire, and the second is
    # taken as rerouted while one of its cells moves by a micron
    if os.environ.get("ECO_BAD_INPUT"):
        routed = sorted(
            net.getName() for net in after.getNets()
            if not net.isSpecial() and net.getWire() is not None and net.getITermCount() > 1)
        odb.dbWire.destroy(after.findNet(routed[0]).getWire())
        rerouted.add(routed[1])
        inst = after.findNet(routed[1]).getITerms()[0].getInst()
        x, y = inst.getLocation()
        inst.setLocation(x + after.getDbUnitsPerMicron(), y)
        print(f"bad input: {routed[0]} without wire, {inst.getName()} of {routed[1]} moved")

    kept = changed = checked = 0
    changed_nets = []
    open_nets = []
    for net in after.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        if name in rerouted:
            checked += 1
            pins = open_pins(net, widths)
            if pins:
                open_nets.append(f"{name} ({len(pins)} pins apart: {' '.join(pins[:3])})")
            continue
        old = before.findNet(name)
        old_steps = wire_steps(old.getWire()) if old is not None and old.getWire() is not None else None
        new_steps = wire_steps(net.getWire()) if net.getWire() is not None else None
        if old_steps != new_steps:
            changed += 1
            changed_nets.append(name)
            pins = open_pins(net, widths) if new_steps is not None else []
            if pins:
                open_nets.append(f"{name} (held, {len(pins)} pins apart: {' '.join(pins[:3])})")
        elif new_steps is not None:
            kept += 1
        if new_steps is None and net.getITermCount() + net.getBTermCount() > 1:
            open_nets.append(f"{name} (no wire)")

    lines = [
        f"nets rerouted and checked for connection {checked}",
        f"nets kept with the wire of the routed database {kept}",
        f"nets not rerouted whose wire differs {changed}",
        f"open nets {len(open_nets)}",
    ]
    lines += [f"changed: {name}" for name in changed_nets[:20]]
    lines += [f"open: {name}" for name in open_nets[:20]]
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if arguments.changed:
        with open(arguments.changed, "w") as file:
            for name in changed_nets:
                net = after.findNet(name)
                if net.getWire() is None:
                    continue
                shapes = Shapes()
                wire_shapes(net.getWire(), shapes, widths)
                for _, *box, _ in shapes.rects:
                    file.write(f"{name} {' '.join(str(value) for value in box)}\n")
    if open_nets:
        sys.exit(1)


main()
