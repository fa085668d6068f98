#!/usr/bin/env python3
"""Times the tile's SS view at its ports with the signed-off budgets and compares each port group with flat sign-off."""
import argparse
import json
import math
import os
import re
import statistics
import subprocess
import sys

# Port groups of the specification's floorplan; clocks, resets and static test controls are not compared
GROUPS = [
    ("NoC inputs", r"noc_in_valid|noc_in_data\[\d+\]|noc_out_ready"),
    ("NoC outputs", r"noc_out_valid|noc_out_data\[\d+\]|noc_in_ready"),
    ("link inputs", r"link_in_valid|link_in_data\[\d+\]|link_out_credit|link_out_up"),
    ("link outputs", r"link_out_valid|link_out_data\[\d+\]|link_in_credit|link_in_up"),
    ("AXI inputs", r"s_axi_(awvalid|awaddr|wvalid|wdata|wstrb|bready|arvalid|araddr|rready).*"),
    ("AXI outputs", r"s_axi_(awready|wready|bvalid|bresp|arready|rvalid|rdata|rresp).*"),
    ("scan inputs", r"scan_in\[\d+\]"),
    ("scan outputs", r"scan_out\[\d+\]"),
]
# Constraints of the sign-off session that a view at its ports does not take, and why
LEFT_OUT = {
    "set_max_delay": "crossings and resets, inside the view",
    "set_false_path": "crossings and resets, inside the view",
    "set_disable_timing": "the test clock mux, inside the view",
    "set_timing_derate": "the flat derates, not put on the view's arcs again",
}

failures = 0


def result(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures += 1


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def read_view(path):
    """Ports of the view's cell: [(name, direction, (from, to) or None)]."""
    with open(path) as handle:
        text = handle.read()
    types = {
        name: (int(high), int(low))
        for name, high, low in re.findall(
            r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;', text)
    }
    cell = re.search(r'cell\s*\(\s*"?douse_tile"?\s*\)\s*\{', text)
    if not cell:
        return None
    ports = []
    depth = 0
    for match in re.finditer(r'(\{)|(\})|\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text[cell.end():]):
        if match.group(1):
            depth += 1
        elif match.group(2):
            if depth == 0:
                break
            depth -= 1
        else:
            if depth == 0:
                kind, name = match.group(3), match.group(4)
                body = text[cell.end() + match.end():cell.end() + match.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
                width = None
                if kind == "bus":
                    bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body).group(1)
                    width = types[bus_type]
                ports.append((name, direction, width))
            depth += 1
    return ports


def write_top(ports, path):
    names = [name for name, _, _ in ports]
    lines = [f"module douse_top ({', '.join(names)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    lines.append(f"  douse_tile tile ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_signoff(path):
    """Constraints as read and slack rows of one sign-off timing session."""
    sdc, slacks, references = [], [], {}
    unparsed = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "sdc":
                    sdc.append(fields[1:])
                elif kind == "reference":
                    references[fields[1]] = (fields[2], float(fields[3]))
                elif kind == "slack":
                    side, role, is_port, slack, end, start = fields[1:7]
                    slacks.append((side, role, is_port == "1", float(slack), end, start))
            except (IndexError, ValueError):
                unparsed += 1
    return sdc, slacks, references, unparsed


def ports_of(words):
    return [word[len("ports:"):] for word in words if word.startswith("ports:")]


def top_sdc(sdc, references, path):
    """The sign-off constraints at the ports, with the budgets moved from the reference register to the clock pin."""
    lines, left_out, problems = [], {}, []
    budgets = {}
    for row in sdc:
        command, words = row[0], row[1:]
        if command == "create_clock":
            lines.append(f"create_clock -name {words[1]} -period {float(words[3]) * 1000:g} "
                         f"[get_ports {{{' '.join(ports_of(words))}}}]")
        elif command == "set_clock_uncertainty":
            lines.append(f"set_clock_uncertainty {words[0]} {float(words[1]) * 1000:g} [get_clocks {words[2]}]")
        elif command == "set_propagated_clock":
            lines.append(f"set_propagated_clock [get_clocks {words[0][len('clocks:'):]}]")
        elif command == "set_case_analysis":
            lines.append(f"set_case_analysis {words[0]} [get_ports {{{' '.join(ports_of(words))}}}]")
        elif command == "set_driving_cell":
            options = " ".join(word for word in words if not word.startswith("ports:"))
            lines.append(f"set_driving_cell {options} [get_ports {{{' '.join(ports_of(words))}}}]")
        elif command == "set_load":
            lines.append(f"set_load {words[0]} {words[1]} [get_ports {{{' '.join(ports_of(words))}}}]")
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(words[0])
            clock = words[words.index("-clock") + 1][len("clocks:"):]
            sides = [word for word in words if word in ("-min", "-max")]
            if "-reference_pin" in words:
                pin = words[words.index("-reference_pin") + 1][len("pins:"):]
                if clock not in references or references[clock][0] != pin:
                    problems.append(f"{command} refers to {pin}, whose latency the session did not record")
                    continue
                latency = references[clock][1]
                value += latency if command == "set_input_delay" else -latency
            for port in ports_of(words):
                for side in sides or ["-max"]:
                    budgets.setdefault((command, side), {})[port] = float(words[0])
            lines.append(f"{command} {value * 1000:.3f} -clock {clock} {' '.join(sides)} -add_delay "
                         f"[get_ports {{{' '.join(ports_of(words))}}}]")
        elif command in LEFT_OUT:
            left_out[command] = left_out.get(command, 0) + 1
        else:
            problems.append(f"no translation for {command}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return budgets, left_out, problems


def flat_slacks(slacks):
    """Worst flat slack of each port: paths that start at an input, and output ends."""
    flat = {"max": {}, "min": {}}
    for side, role, is_port, slack, end, start in slacks:
        if is_port and role.startswith("output"):
            port = end
        elif not is_port and role in ("setup", "hold") and "/" not in start:
            port = start
        else:
            continue
        flat[side][port] = min(slack * 1000, flat[side].get(port, float("inf")))
    return flat


def read_slacks(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            port, _, setup, hold = line.rstrip("\n").split("\t")
            for side, value in (("max", setup), ("min", hold)):
                try:
                    number = float(value)
                except ValueError:
                    continue
                # INF is a port with no timed path, such as a tied output or an unused input bit.
                if math.isfinite(number):
                    slacks[side][port] = number
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="timing view at SS")
    parser.add_argument("--timing", required=True, help="sign-off timing folder of func at SS (OUT/timing/func/SS)")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--flat", required=True, help="slack of every port from a flat session of our own")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Flat sign-off figures
    facts = os.path.join(args.timing, "sta.tsv")
    try:
        sdc, slacks, references, unparsed = read_signoff(facts)
    except OSError as error:
        result("flat figures", False, str(error))
        sys.exit(1)
    result("flat figures", bool(sdc) and bool(slacks) and not unparsed,
           f"{len(sdc)} constraints and {len(slacks)} slacks from {facts}, {unparsed} lines unparsed")
    flat = flat_slacks(slacks)
    try:
        with open(args.report) as handle:
            items = {item["name"]: item["text"] for item in json.load(handle)["checks"]["slack"]["items"]}
    except (OSError, ValueError, KeyError) as error:
        result("report", False, f"{args.report}: {error}")
        items = {}
    for item, side in (("output_setup/func/SS", "max"), ("output_hold/func/SS", "min")):
        reported = re.match(r"(-?[\d.]+) ns", items.get(item, ""))
        outputs = [flat[side][port] for port in flat[side] if group_of(port) and group_of(port).endswith("outputs")]
        ours = min(outputs) if outputs else None
        result(f"report {item}", reported is not None and ours is not None
               and abs(float(reported.group(1)) * 1000 - ours) < 0.01,
               f"worst output {'none' if ours is None else f'{ours:.1f}'} ps here, "
               f"{items.get(item, 'no item')} in the report")
    if failures:
        print(f"{failures} failed")
        sys.exit(1)

    # The view in a top of its own
    ports = read_view(args.lib)
    result("view", bool(ports), f"{len(ports or [])} ports of douse_tile in {args.lib}")
    if not ports:
        sys.exit(1)
    write_top(ports, os.path.join(args.work, "top.v"))
    budgets, left_out, problems = top_sdc(sdc, references, os.path.join(args.work, "top.sdc"))
    result("constraints", not problems, f"{'; '.join(problems) or 'every port constraint translated'}, left out: "
           + ", ".join(f"{count} {command} ({LEFT_OUT[command]})" for command, count in left_out.items()))
    environment = dict(os.environ, PORTS_WORK=args.work, PORTS_LIB=os.path.abspath(args.lib))
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(os.path.dirname(__file__),
                          "handoff_ports.tcl")], env=environment, capture_output=True, text=True)
    with open(os.path.join(args.work, "sta.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    result("sta", run.returncode == 0 and "slacks of" in run.stdout,
           f"exit {run.returncode}, log {os.path.join(args.work, 'sta.log')}")
    if failures:
        print(f"{failures} failed")
        sys.exit(1)

    view = read_slacks(os.path.join(args.work, "slacks.tsv"))

    # Our flat session must give the sign-off figures again: the same slack at every output, and at each
    # input no more than the sign-off slack of the end points where that input starts the worst path.
    try:
        own = read_slacks(args.flat)
    except (OSError, ValueError) as error:
        result("own flat", False, str(error))
        sys.exit(1)
    for side in ("max", "min"):
        outputs = [port for port in flat[side] if group_of(port) and group_of(port).endswith("outputs")]
        inputs = [port for port in flat[side] if group_of(port) and group_of(port).endswith("inputs")]
        off = [port for port in outputs if abs(own[side].get(port, float("inf")) - flat[side][port]) > 0.5]
        over = [port for port in inputs if own[side].get(port, float("inf")) > flat[side][port] + 0.5]
        result(f"own flat {side}", not off and not over and outputs and inputs,
               f"{len(outputs) - len(off)} of {len(outputs)} outputs within 0.5 ps of sign-off, "
               f"{len(inputs) - len(over)} of {len(inputs)} inputs at or below it")
    if failures:
        print(f"{failures} failed")
        sys.exit(1)

    # Port groups
    print()
    print("Port slack at SS in func (ps): the SS view with the signed-off budgets against flat timing.")
    print("flat: the group's worst slack in the sign-off session's figures; own: the same from our flat session,")
    print("which has every port; worst: view minus flat of the group's worst; least, mean, most: view minus own,")
    print("port by port, over the ports timed in both (ports).")
    for side, title in (("max", "setup"), ("min", "hold")):
        print()
        print(f"{title:6s} {'group':12s} {'budget':>6s} {'ports':>5s} {'view':>8s} {'flat':>8s} {'own':>8s} "
              f"{'worst':>7s} {'least':>7s} {'mean':>7s} {'most':>7s}")
        for name, _ in GROUPS:
            members = [port for port in expand(ports) if group_of(port) == name]
            both = [port for port in members if port in view[side] and port in own[side]]
            command = "set_input_delay" if name.endswith("inputs") else "set_output_delay"
            values = sorted({budgets.get((command, "-max"), {}).get(port) for port in members} - {None})
            budget = "/".join(f"{value * 1000:g}" for value in values) or "-"
            worst_view = min((view[side][port] for port in both), default=None)
            worst_flat = min((flat[side][port] for port in members if port in flat[side]), default=None)
            worst_own = min((own[side][port] for port in both), default=None)
            differences = [view[side][port] - own[side][port] for port in both]
            if worst_view is None or worst_flat is None or not differences:
                print(f"{'':6s} {name:12s} {budget:>6s} {len(both):5d}  not timed in both")
                continue
            print(f"{'':6s} {name:12s} {budget:>6s} {len(both):5d} {worst_view:8.1f} {worst_flat:8.1f} "
                  f"{worst_own:8.1f} {worst_view - worst_flat:7.1f} {min(differences):7.1f} {statistics.mean(differences):7.1f} "
                  f"{max(differences):7.1f}")
    print()

    if failures:
        print(f"{failures} failed")
        sys.exit(1)
    print("all passed")


def expand(ports):
    for name, _, width in ports:
        if width:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                yield f"{name}[{bit}]"
        else:
            yield name


if __name__ == "__main__":
    main()
