#!/usr/bin/env python3
"""Faulty copies of a tile netlist, the bad inputs that the gate-level checks must reject."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import BUFFER, INVERTER, SEQUENTIAL  # noqa: E402

RESET_FLOPS = {
    "core": "core_reset.sync",
    "axi": "axi_reset.sync",
}


def through_buffers(connectivity, bit):
    """The cell behind a net, skipping buffers and inverters."""
    for _ in range(64):
        driver = connectivity.driver.get(connectivity.resolve(bit))
        if driver is None:
            return None
        instance = driver[0]
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            bit = instance.pins["A"][0]
            continue
        return instance
    return None


def reset_family(connectivity, netlist, domain):
    """Every net carrying the synchronized reset of a domain, with its polarity against it."""
    prefix = RESET_FLOPS[domain]
    last_stage = None
    for instance in netlist.instances.values():
        name = instance.name.lstrip("\\")
        if name.startswith(prefix) and SEQUENTIAL.match(instance.cell) and "stage1" not in name:
            last_stage = instance
    if last_stage is None:
        raise SystemExit(f"gate_variant: no {domain} reset synchronizer found")

    # QN is the inverse of the reset, so inverted nets carry 1 while the reset is inactive.
    start = connectivity.resolve(last_stage.pins["QN"][0])
    family = {start: 1}
    pending = [start]
    while pending:
        bit = pending.pop()
        for instance, _, _ in connectivity.loads.get(bit, []):
            inverting = INVERTER.match(instance.cell)
            if not (inverting or BUFFER.match(instance.cell)):
                continue
            output = connectivity.resolve(instance.pins["Y"][0])
            if output not in family:
                family[output] = family[bit] ^ (1 if inverting else 0)
                pending.append(output)
    return family


def drop_reset(args):
    netlist = gate_netlist.Netlist(args.netlist)
    connectivity = gate_netlist.Connectivity(netlist, gate_netlist.cell_outputs())
    flop = through_buffers(connectivity, args.output)
    if flop is None or not SEQUENTIAL.match(flop.cell):
        raise SystemExit(f"gate_variant: {args.output} is not driven by a flop")

    # Only the flop's own fanout-free input cone is edited, so no other flop changes.
    edits = []
    for domain in RESET_FLOPS:
        family = reset_family(connectivity, netlist, domain)
        pending = [connectivity.resolve(flop.pins["D"][0])]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen or bit in family:
                continue
            seen.add(bit)
            driver = connectivity.driver.get(bit)
            if driver is None or len(connectivity.loads.get(bit, [])) != 1:
                continue
            gate = driver[0]
            if SEQUENTIAL.match(gate.cell) or gate.cell.startswith("fakeram"):
                continue
            for pin, bits in gate.pins.items():
                if pin == driver[1]:
                    continue
                source = connectivity.resolve(bits[0])
                if source in family:
                    edits.append((gate, pin, f"1'b{family[source]}"))
                else:
                    pending.append(source)
    if not edits:
        raise SystemExit(f"gate_variant: no reset term found in front of {flop.name}")

    replacements = [(gate.spans[pin], value) for gate, pin, value in edits]
    write_variant(netlist, replacements, args.out)
    for gate, pin, value in edits:
        print(f"gate_variant: {flop.name} ({args.output}) loses its reset: "
              f"{gate.name}.{pin} tied to {value}")


def swap_scan_inputs(args):
    """SI pins of two flops on different chains trade their nets, which crosses the chains."""
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    netlist = gate_netlist.Netlist(args.netlist)
    by_name = {instance.name.replace("\\", ""): instance for instance in netlist.instances.values()}
    picked = []
    for chain, position in ((args.first, args.first_position), (args.second, args.second_position)):
        flops = chains[chain]["flops"]
        name = flops[min(position, len(flops) - 1)]
        picked.append((chain, by_name[name]))
    (chain_a, flop_a), (chain_b, flop_b) = picked
    span_a = flop_a.spans["SI"]
    span_b = flop_b.spans["SI"]
    text_a = netlist.text[span_a[0]:span_a[1]]
    text_b = netlist.text[span_b[0]:span_b[1]]
    write_variant(netlist, [(span_a, text_b), (span_b, text_a)], args.out)
    print(f"gate_variant: SI of {flop_a.name} (chain {chain_a}) and {flop_b.name} (chain {chain_b}) "
          f"swapped: {text_a.strip()} <-> {text_b.strip()}")


def write_variant(netlist, replacements, path):
    text = netlist.text
    pieces = []
    position = 0
    for (start, end), value in sorted(replacements):
        pieces.append(text[position:start])
        pieces.append(value)
        position = end
    pieces.append(text[position:])
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("".join(pieces))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    reset = commands.add_parser("drop-reset", help="the flop behind an output loses its reset")
    reset.add_argument("--netlist", required=True)
    reset.add_argument("--output", default="noc_out_valid")
    reset.add_argument("--out", required=True)
    reset.set_defaults(handler=drop_reset)

    swap = commands.add_parser("swap-si", help="two flops on different chains swap their SI nets")
    swap.add_argument("--netlist", required=True)
    swap.add_argument("--chains", required=True, help="chain description from scan_trace.py")
    swap.add_argument("--first", type=int, default=2)
    swap.add_argument("--first-position", type=int, default=1000)
    swap.add_argument("--second", type=int, default=5)
    swap.add_argument("--second-position", type=int, default=1200)
    swap.add_argument("--out", required=True)
    swap.set_defaults(handler=swap_scan_inputs)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
