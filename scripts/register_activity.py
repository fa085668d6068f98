#!/usr/bin/env python3
"""Clock edges and data changes of each register of chosen units over a cut VCD of a bench run."""
import argparse
import collections
import re
import sys


def read_flops(netlist, prefixes):
    """Clock and output net of every scan flop whose name starts with one of the prefixes."""
    with open(netlist) as handle:
        text = handle.read()
    flops = {}
    for match in re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        name = match.group(1).lstrip("\\")
        if not name.startswith(tuple(prefixes)):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", match.group(2))}
        if "CLK" not in pins or "QN" not in pins:
            raise ValueError(f"{name} lacks CLK or QN")
        flops[name] = (pins["CLK"], pins["QN"])
    if not flops:
        raise ValueError(f"no flop of {', '.join(prefixes)} in {netlist}")
    return flops


def count_changes(vcd, nets):
    """Rising edges and changes of the named one-bit nets in the VCD's top scope below the tile."""
    codes = collections.defaultdict(list)
    rises = collections.Counter()
    changes = collections.Counter()
    with open(vcd) as handle:
        for line in handle:
            if line.startswith("$var"):
                parts = line.split()
                name = parts[4].lstrip("\\")
                if name in nets:
                    codes[parts[3]].append(name)
            elif line.startswith("$enddefinitions"):
                break
        values = {}
        for line in handle:
            if len(line) > 1 and line[0] in "01xz":
                code = line[1:].strip()
                if code not in codes:
                    continue
                old = values.get(code)
                if old is not None and old != line[0]:
                    for name in codes[code]:
                        changes[name] += 1
                        if old == "0" and line[0] == "1":
                            rises[name] += 1
                values[code] = line[0]
    missing = nets - {name for names in codes.values() for name in names}
    return rises, changes, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True, help="a power window cut by power_ratio.py")
    parser.add_argument("--prefix", action="append", required=True, help="instance-path prefix, e.g. atomic.")
    args = parser.parse_args()
    try:
        flops = read_flops(args.netlist, args.prefix)
        nets = {net for pair in flops.values() for net in pair}
        rises, changes, missing = count_changes(args.vcd, nets)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL register activity: {error}")
        return 1
    if missing:
        print(f"FAIL register activity: {len(missing)} nets not in {args.vcd}, e.g. {sorted(missing)[0]}")
        return 1

    groups = collections.defaultdict(lambda: [0, 0, 0])
    for name, (clock, output) in flops.items():
        base = re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[]", name))
        groups[base][0] += 1
        groups[base][1] += rises[clock]
        groups[base][2] += changes[output]
    print(f"{'register':50} {'flops':>6} {'edges a flop':>13} {'changes a flop':>15}")
    for base, (count, edges, toggles) in sorted(groups.items(), key=lambda item: -item[1][0] * item[1][1]):
        print(f"{base:50} {count:6d} {edges / count:13.1f} {toggles / count:15.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
