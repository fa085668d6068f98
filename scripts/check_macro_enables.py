#!/usr/bin/env python3
"""Macro clock edges against chip enables at the macro pins, in the power window of each gate-level run."""
import argparse
import os
import re
import sys

from power_ratio import bench_window
from vcd_window import timescale_ns

MACRO_CELLS = {"fakeram_256x128": "edge", "fakeram_256x64": "vertex"}
VERTEX_BANKS = 4
RUNS = ("full_load", "one_lane", "idle")
PINS = ("clk", "ce_in", "we_in")

# bench program
OP_NOC = 0x01
OP_MARK = 0x0E
FLIT_DESC = 0x1
FLIT_EDGE = 0x2
FLIT_SET = 0x4


def read_macros(netlist):
    """Macro instances as {instance: bank name}, and the number of edge banks."""
    with open(netlist) as handle:
        text = handle.read()
    found = re.findall(r"^\s*(fakeram_256x(?:128|64))\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)
    macros = {}
    for cell, instance in found:
        instance = instance.lstrip("\\")
        if MACRO_CELLS[cell] == "edge":
            # edge bank 2p+s sits in bank_pairs[p].banks[s]
            match = re.search(r"bank_pairs\[(\d+)\]\.banks\[(\d+)\]", instance)
            bank = 2 * int(match.group(1)) + int(match.group(2)) if match else None
        else:
            match = re.search(r"vertex_bank(\d+)", instance)
            bank = int(match.group(1)) if match else None
        if bank is None:
            raise ValueError(f"{netlist}: no bank number in the name of {cell} {instance}")
        macros[instance] = f"{MACRO_CELLS[cell]}_bank{bank}"
    edges = sorted(name for name in macros.values() if name.startswith("edge"))
    vertices = sorted(name for name in macros.values() if name.startswith("vertex"))
    expected_edges = [f"edge_bank{bank}" for bank in range(len(edges))]
    expected_vertices = [f"vertex_bank{bank}" for bank in range(VERTEX_BANKS)]
    if not edges or len(edges) % 2 or sorted(edges) != sorted(expected_edges) or vertices != expected_vertices:
        raise ValueError(f"{netlist} holds {', '.join(sorted(macros.values())) or 'no macros'}, "
                         f"not 2 x LANES edge banks and {VERTEX_BANKS} vertex banks")
    return macros, len(edges)


def read_one_lane_program(path):
    """Words that the descriptors between marks 0 and 1 read from each edge bank, and the banks written there."""
    pointers = {}
    reads = {}
    written = set()
    marks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{82}", line):
                raise ValueError(f"{path}:{number}: cannot read '{line[:40]}'")
            op, a, flit = int(line[0:2], 16), int(line[2:10], 16), int(line[18:], 16)
            if op == OP_MARK:
                marks.append(a)
                continue
            if op != OP_NOC:
                continue
            kind = flit >> 252
            in_window = marks and marks[-1] == 0
            if kind == FLIT_SET:
                pointers[(flit >> 64) & 0x3FF] = (flit >> 32) & 0xFFFFFFFF
            elif kind == FLIT_EDGE and in_window:
                written.add((flit >> 136) & 7)
            elif kind == FLIT_DESC and in_window:
                for vertex in ((flit >> 32) & 0x3FF, (flit >> 42) & 0x3FF):
                    pointer = pointers.get(vertex, 0)
                    bank, count = (pointer >> 19) & 7, pointer & 0x7FF
                    if count:
                        reads[bank] = reads.get(bank, 0) + (count + 3) // 4
    if marks[:2] != [0, 1]:
        raise ValueError(f"{path} has the marks {marks}, not 0 then 1")
    return reads, written


class Run:
    """Counts of one run's window, per bank."""

    def __init__(self, banks):
        self.cycles = 0
        self.count = {bank: dict(edges=0, enables=0, writes=0, reads=0, unenabled=0, missed=0, off_cycle=0,
                                 unknown_enable=0, unknown_clock=0) for bank in banks}


def scan_vcd(path, scope, macros, start_ns, stop_ns):
    """Rising edges at each macro clock pin and the chip enable sampled at every core clock edge in the window."""
    top = scope.split("/")
    pin_codes = {}
    core_code = None
    declared = set()
    tick_ns = None
    with open(path) as handle:
        # Declarations
        stack = []
        timescale = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if timescale is not None:
                timescale.extend(words)
                if "$end" in timescale:
                    tick_ns = timescale_ns("".join(timescale[:timescale.index("$end")]))
                    timescale = None
                continue
            head = words[0]
            if head == "$var":
                if len(words) < 6:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                code, name = words[3], words[4]
                declared.add(code)
                if stack == top and name == "clk":
                    core_code = code
                elif len(stack) == len(top) + 1 and stack[:-1] == top and stack[-1] in macros and name in PINS:
                    if words[2] != "1":
                        raise ValueError(f"{path}: {stack[-1]} {name} is {words[2]} bits wide")
                    pin_codes[(macros[stack[-1]], name)] = code
            elif head == "$scope":
                stack.append(words[2])
            elif head == "$upscope":
                stack.pop()
            elif head == "$timescale":
                timescale = words[1:]
                if "$end" in timescale:
                    tick_ns = timescale_ns("".join(timescale[:timescale.index("$end")]))
                    timescale = None
            elif head == "$enddefinitions":
                break
        else:
            raise ValueError(f"{path} has no $enddefinitions")
        if tick_ns is None:
            raise ValueError(f"{path} has no $timescale")
        if core_code is None:
            raise ValueError(f"{path} has no clk in {scope}")
        banks = sorted(set(macros.values()))
        missing = [f"{bank} {pin}" for bank in banks for pin in PINS if (bank, pin) not in pin_codes]
        if missing:
            raise ValueError(f"{path} does not dump {', '.join(missing)}")

        # Value changes
        watched = {core_code} | set(pin_codes.values())
        state = dict.fromkeys(watched, "x")
        before = {}
        start = round(start_ns / tick_ns)
        stop = round(stop_ns / tick_ns)
        run = Run(banks)
        pins = [(run.count[bank], pin_codes[(bank, "clk")], pin_codes[(bank, "ce_in")],
                 pin_codes[(bank, "we_in")]) for bank in banks]
        now = None
        in_comment = False

        def settle():
            # Every pin is taken as it stood before this time step, which is what a flop samples.
            if now is None or now <= start or now > stop:
                return
            core = before.get(core_code, state[core_code]) == "0" and state[core_code] == "1"
            if core:
                run.cycles += 1
            for count, clock, enable, write in pins:
                last, value = before.get(clock, state[clock]), state[clock]
                if value not in "01":
                    count["unknown_clock"] += 1
                edge = last == "0" and value == "1"
                ce = before.get(enable, state[enable])
                we = before.get(write, state[write])
                if edge:
                    count["edges"] += 1
                    if not core:
                        count["off_cycle"] += 1
                    elif ce != "1":
                        count["unenabled"] += 1
                if not core:
                    continue
                if ce == "1" and we in "01":
                    count["enables"] += 1
                    count["writes" if we == "1" else "reads"] += 1
                    if not edge:
                        count["missed"] += 1
                elif ce != "0":
                    count["unknown_enable"] += 1

        for number, line in enumerate(handle, 1):
            head = line[:1]
            if in_comment:
                in_comment = "$end" not in line
                continue
            if head in "01xXzZ":
                code = line[1:].rstrip()
                if code in watched:
                    before.setdefault(code, state[code])
                    state[code] = head.lower()
                elif code not in declared:
                    raise ValueError(f"{path}: value for undeclared '{code}' after line {number} of the changes")
            elif head in "bBrR":
                parts = line.split()
                if len(parts) != 2 or parts[1] not in declared:
                    raise ValueError(f"{path}: cannot read '{line.strip()[:60]}'")
                if parts[1] in watched:
                    before.setdefault(parts[1], state[parts[1]])
                    state[parts[1]] = parts[0][-1].lower()
            elif head == "#":
                settle()
                before.clear()
                try:
                    now = int(line[1:])
                except ValueError:
                    raise ValueError(f"{path}: cannot read the time '{line.strip()}'") from None
                if now > stop:
                    break
            elif head == "$":
                in_comment = line.startswith("$comment") and "$end" not in line
            elif line.strip():
                raise ValueError(f"{path}: cannot read '{line.strip()[:60]}'")
        else:
            settle()
            if now is None or now < stop:
                end = "no time" if now is None else f"{now * tick_ns:g} ns"
                raise ValueError(f"{path} ends at {end}, before the window ends at {stop_ns:g} ns")
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist, for the macro instances")
    parser.add_argument("--scope", default="douse_tb/dut", help="instance of the tile in the VCD")
    parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("NAME", "VCD"),
                        help="a bench run and its VCD; full_load, one_lane and idle are needed")
    parser.add_argument("--window", nargs=3, action="append", default=[], metavar=("NAME", "FROM_NS", "TO_NS"),
                        help="power window of a run")
    parser.add_argument("--window-log", nargs=2, action="append", default=[], metavar=("NAME", "LOG"),
                        help="bench log whose FIGURE power_from_ns and power_to_ns give the window of a run")
    parser.add_argument("--one-lane-cases", required=True,
                        help="folder of the one_lane programs, one lanesN/program.hex per lane count")
    parser.add_argument("--min-duty-pct", type=float, default=95.0, help="full-load duty of each bank class")
    args = parser.parse_args()

    failed = []

    def result(item, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            failed.append(item)

    def finish():
        print(f"{len(failed)} failed" if failed else "all passed")
        return 1 if failed else 0

    # Inputs
    runs = dict(args.run)
    windows = {name: (float(start), float(stop)) for name, start, stop in args.window}
    for name, log in args.window_log:
        try:
            windows[name] = bench_window(log)
        except (OSError, ValueError) as error:
            result(f"{name} window", False, str(error))
    for name in RUNS:
        if name not in runs:
            result(f"{name} run", False, "no VCD given")
    for name, path in runs.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            result(f"{name} VCD", False, f"{path} is missing or empty")
        elif name not in windows and f"{name} window" not in failed:
            result(f"{name} window", False, "no power window given")
    try:
        macros, edge_banks = read_macros(args.netlist)
    except (OSError, ValueError) as error:
        result("macros", False, str(error))
        return finish()
    lanes = edge_banks // 2
    print(f"{len(macros)} macros in {args.netlist}, {edge_banks} edge banks and {VERTEX_BANKS} vertex banks")
    for instance, bank in sorted(macros.items(), key=lambda item: item[1]):
        print(f"  {bank:12} {instance}")

    # Counts in each window
    counts = {}
    for name, path in runs.items():
        if name not in windows or not os.path.isfile(path) or os.path.getsize(path) == 0:
            continue
        start, stop = windows[name]
        try:
            counts[name] = scan_vcd(path, args.scope, macros, start, stop)
        except (OSError, ValueError) as error:
            result(f"{name} VCD", False, str(error))
            continue
        run = counts[name]
        print(f"{name}: {run.cycles} core clock cycles from {start:g} to {stop:g} ns")
        print(f"  {'bank':12} {'edges':>6} {'enables':>8} {'writes':>7} {'reads':>6} {'duty_pct':>9}")
        for bank, count in run.count.items():
            duty = 100.0 * count["enables"] / run.cycles if run.cycles else 0.0
            print(f"  {bank:12} {count['edges']:6} {count['enables']:8} {count['writes']:7} {count['reads']:6} "
                  f"{duty:9.1f}")
        if not run.cycles:
            result(f"{name} window", False, f"no core clock edge from {start:g} to {stop:g} ns")

    # Edges only on an access, and an edge on every access
    for name, run in counts.items():
        for bank, count in run.count.items():
            faults = [f"{count[key]} {text}" for key, text in (
                ("unenabled", "edges with ce_in low"), ("off_cycle", "edges off the core clock edge"),
                ("missed", "accesses without an edge"), ("unknown_enable", "cycles with ce_in or we_in unknown"),
                ("unknown_clock", "steps with the clock pin unknown")) if count[key]]
            result(f"{name} {bank} enables", not faults,
                   ", ".join(faults) if faults else f"{count['edges']} edges on {count['enables']} chip enables in "
                   f"{run.cycles} cycles ({count['writes']} writes, {count['reads']} reads)")

    # Idle
    if "idle" in counts:
        run = counts["idle"]
        busy = [f"{bank} {count['edges']} edges and {count['enables']} enables" for bank, count in run.count.items()
                if count["edges"] or count["enables"]]
        result("idle clocks", not busy,
               "; ".join(busy) if busy else f"no macro clock edge and no chip enable in {run.cycles} cycles")

    # One lane
    if "one_lane" in counts:
        run = counts["one_lane"]
        program = os.path.join(args.one_lane_cases, f"lanes{lanes}", "program.hex")
        try:
            words, written = read_one_lane_program(program)
        except (OSError, ValueError, IndexError) as error:
            result("one_lane case", False, str(error))
        else:
            used = sorted(set(words) | written)
            unused = [bank for bank in range(edge_banks) if bank // 2 not in {used_bank // 2 for used_bank in used}]
            busy = [f"edge_bank{bank} {run.count[f'edge_bank{bank}']['edges']} edges and "
                    f"{run.count[f'edge_bank{bank}']['enables']} enables" for bank in unused
                    if run.count[f"edge_bank{bank}"]["edges"] or run.count[f"edge_bank{bank}"]["enables"]]
            pairs = sorted({bank // 2 for bank in unused})
            result("one_lane unused banks", bool(unused) and not busy,
                   "; ".join(busy) if busy else
                   f"edge banks {', '.join(map(str, unused))} (pairs {', '.join(map(str, pairs))}) see no edge and "
                   f"no chip enable in {run.cycles} cycles" if unused else "the case leaves no bank pair unused")

            # The window holds whole descriptors, so each list word is read exactly once in it.
            wrong = []
            for bank in used:
                count = run.count[f"edge_bank{bank}"]
                if bank not in written and (count["reads"] != words.get(bank, 0) or count["writes"]):
                    wrong.append(f"edge_bank{bank} {count['reads']} reads and {count['writes']} writes")
            expected = ", ".join(f"edge_bank{bank} {words[bank]}" for bank in sorted(words))
            result("one_lane reads", bool(words) and not wrong,
                   f"{'; '.join(wrong)}, against list words {expected}" if wrong else
                   f"exactly the list words of the descriptors in the window ({expected}), no writes" if words else
                   f"{program} has no descriptor in the window")

    # Full-load duty
    if "full_load" in counts:
        run = counts["full_load"]
        for kind in ("edge", "vertex"):
            duties = [100.0 * count["enables"] / run.cycles if run.cycles else 0.0
                      for bank, count in run.count.items() if bank.startswith(kind)]
            mean = sum(duties) / len(duties)
            result(f"full_load {kind} duty", mean >= args.min_duty_pct,
                   f"{mean:.1f}% over {len(duties)} banks ({min(duties):.1f} to {max(duties):.1f}% per bank) "
                   f"in {run.cycles} cycles, limit {args.min_duty_pct:g}%")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
