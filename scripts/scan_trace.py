#!/usr/bin/env python3
"""Scan chains of a stitched tile netlist, traced from each scan_out back to its scan_in."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import BUFFER, INVERTER  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")


class Tracer:
    def __init__(self, netlist, connectivity):
        self.netlist = netlist
        self.connectivity = connectivity

    def source(self, bit):
        """Cell or port behind a net through buffers and inverters, with the inversions on the way."""
        inversions = 0
        for _ in range(1000):
            bit = self.connectivity.resolve(bit)
            if bit.startswith("1'b"):
                return "constant", bit, inversions
            base = bit.split("[")[0] if not bit.startswith("\\") else bit
            if self.netlist.ports.get(base) == "input":
                return "port", bit, inversions
            driver = self.connectivity.driver.get(bit)
            if driver is None:
                return "undriven", bit, inversions
            instance, pin, _ = driver
            if INVERTER.match(instance.cell):
                inversions ^= 1
                bit = instance.pins["A"][0]
            elif BUFFER.match(instance.cell):
                bit = instance.pins["A"][0]
            elif SCAN_FLOP.match(instance.cell) and pin == "QN":
                return "flop", instance, inversions
            elif LATCH.match(instance.cell) and pin == "Q":
                return "latch", instance, inversions
            else:
                return "logic", f"{instance.name} ({instance.cell}.{pin})", inversions
        return "loop", bit, inversions

    def chain(self, index):
        """Stages from scan_in to scan_out, the inversion parity and any errors."""
        stages = []
        parity = 0
        seen = set()
        kind, what, inversions = self.source(f"scan_out[{index}]")
        while True:
            parity ^= inversions
            if kind == "flop":
                if what.name in seen:
                    return stages, parity, f"loop at {what.name}"
                seen.add(what.name)
                stages.append(("flop", what))
                parity ^= 1
                scan_input = what.pins.get("SI") or []
                if len(scan_input) != 1:
                    return stages, parity, f"SI of {what.name} is open"
                kind, what, inversions = self.source(scan_input[0])
            elif kind == "latch":
                if what.name in seen:
                    return stages, parity, f"loop at {what.name}"
                seen.add(what.name)
                stages.append(("latch", what))
                kind, what, inversions = self.source(what.pins["D"][0])
            elif kind == "port":
                stages.reverse()
                if what != f"scan_in[{index}]":
                    return stages, parity, f"starts at {what} instead of scan_in[{index}]"
                return stages, parity, None
            else:
                return stages, parity, f"reaches {kind} {what}"


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)", line)
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
    return chains


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="the flow's stitching report, checked when it exists")
    parser.add_argument("--out", required=True, help="chain description for the scan testbench")
    args = parser.parse_args()

    netlist = gate_netlist.Netlist(args.netlist)
    connectivity = gate_netlist.Connectivity(netlist, gate_netlist.cell_outputs())
    tracer = Tracer(netlist, connectivity)
    errors = []
    chains = []
    on_chain = {}
    for index in range(args.chains):
        stages, parity, error = tracer.chain(index)
        flops = [instance for kind, instance in stages if kind == "flop"]
        latches = [instance for kind, instance in stages if kind == "latch"]
        if error:
            errors.append(f"chain {index}: {error}")
        for instance in flops:
            if instance.name in on_chain:
                errors.append(f"chain {index}: {instance.name} is also on chain {on_chain[instance.name]}")
            on_chain[instance.name] = index
        chains.append({
            "chain": index,
            "length": len(flops),
            "latches": [plain(instance.name) for instance in latches],
            "invert": parity,
            "first": plain(flops[0].name) if flops else None,
            "last": plain(flops[-1].name) if flops else None,
            "flops": [plain(instance.name) for instance in flops],
        })
        print(f"scan_trace: chain {index}: {len(flops)} flops, {len(latches)} lockup latches, "
              f"{'inverting' if parity else 'non-inverting'}"
              + (f", BROKEN: {error}" if error else ""))

    # every scan flop on exactly one chain, shifting on scan_en
    scan_flops = [instance for instance in netlist.instances.values() if SCAN_FLOP.match(instance.cell)]
    missing = [instance.name for instance in scan_flops if instance.name not in on_chain]
    if missing:
        errors.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain "
                      f"(first {plain(missing[0])})")
    wrong_enable = []
    for instance in scan_flops:
        kind, what, inversions = tracer.source((instance.pins.get("SE") or ["1'bz"])[0])
        if kind != "port" or what != "scan_en" or inversions:
            wrong_enable.append(instance.name)
    if wrong_enable:
        errors.append(f"{len(wrong_enable)} scan flops do not take SE from scan_en "
                      f"(first {plain(wrong_enable[0])})")

    if args.report and os.path.isfile(args.report):
        report = read_report(args.report)
        for chain in chains:
            expected = report.get(chain["chain"])
            if expected is None:
                errors.append(f"chain {chain['chain']} is not in {args.report}")
            elif (chain["length"], chain["first"], chain["last"]) != (expected[0], plain(expected[1]),
                                                                       plain(expected[2])):
                errors.append(f"chain {chain['chain']}: {chain['length']} flops from {chain['first']} "
                              f"to {chain['last']}, the stitching report has {expected[0]} from "
                              f"{expected[1]} to {expected[2]}")
        print(f"scan_trace: compared with {args.report}")

    total = sum(chain["length"] for chain in chains)
    print(f"scan_trace: {total} flops on {args.chains} chains, {len(scan_flops)} scan flops in the netlist")
    with open(args.out, "w") as handle:
        json.dump({"netlist": args.netlist, "chains": chains, "errors": errors}, handle, indent=1)
    for error in errors:
        print(f"scan_trace: ERROR {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
