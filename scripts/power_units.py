#!/usr/bin/env python3
"""Standard-cell power of each unit and of each level of the clock tree, at TT on the final tile."""
import argparse
import collections
import csv
import os
import re
import subprocess
import sys

RUNS = ("idle", "one_lane", "full_load")

# Clock tree levels by instance name, checked in this order
CLOCK_LEVELS = (
    ("trees below gates", re.compile(r"clkbuf_.*gate_tree_")),
    ("root buffers", re.compile(r"(clkbuf_|clk_port_buffer|clkload)")),
    ("delay chains", re.compile(r"clkdelay_")),
    ("balance buffers", re.compile(r"clkbalance_")),
    ("coarse gates", re.compile(r"(lanes\[\d+\]\.gate|bank_pairs\[\d+\]\.gate|[a-z]+_gate)\.icg")),
    ("macro gates", re.compile(r"\.u_(edge|vertex)_bank\d*\.gate\.icg")),
)

# Units by instance name prefix, checked in this order
UNITS = (
    ("vertex wrappers", re.compile(r"atomic\.u_vertex_bank\d")),
    ("atomic unit", re.compile(r"atomic\.")),
    ("dispatch", re.compile(r"dispatcher\.")),
    ("crossbar", re.compile(r"crossbar\.")),
    ("lane {0}", re.compile(r"lanes\[(\d+)\]\.")),
    ("bank pair {0}", re.compile(r"bank_pairs\[(\d+)\]\.")),
    ("ingress", re.compile(r"ingress\.")),
    ("egress", re.compile(r"egress\.")),
    ("descriptor scheduler", re.compile(r"scheduler\.")),
    ("link", re.compile(r"(receive|transmit)\.")),
    ("AXI side", re.compile(r"(registers|axi_reset|axi_clock_select)\.")),
    ("BIST", re.compile(r"memory_test\.")),
    ("core reset", re.compile(r"core_reset\.")),
)

SEQUENTIAL = re.compile(r"(DFF|SDF|DLL|DHL|ASYNC)")


def named_unit(name):
    for label, pattern in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


def clock_level(name, master):
    for label, pattern in CLOCK_LEVELS:
        if pattern.search(name):
            return label
    if master.startswith("ICG"):
        return "fine gates"
    return "other clock cells"


def read_instances(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{path} has no instances")
    return rows


def read_nets(path):
    """Driver and loads of each net."""
    nets = []
    with open(path) as handle:
        for line in handle:
            # odb escapes the brackets of bus names, the timer's names do not
            names = line.replace("\\", "").split()
            if len(names) >= 2:
                nets.append((names[0], names[1:]))
    if not nets:
        raise ValueError(f"{path} has no nets")
    return nets


def propagate(labels, instances, nets):
    """Labels for unnamed cells: the commonest unit among the cells they drive, then among their drivers."""
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for driver, sinks in nets:
        loads[driver].extend(sinks)
        for sink in sinks:
            drivers[sink].append(driver)
    for neighbours in (loads, drivers):
        changed = True
        while changed:
            changed = False
            for name in instances:
                if name in labels:
                    continue
                votes = collections.Counter(labels[other] for other in neighbours.get(name, ()) if other in labels)
                if votes:
                    labels[name] = votes.most_common(1)[0][0]
                    changed = True
    return labels


def table(rows, labels):
    """Clock, sequential, combinational and macro power in mW by row."""
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for row in rows:
        power = float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
        name, master = row["instance"], row["master"]
        if master.startswith("fakeram"):
            sums[labels.get(name, "unassigned")][3] += 1e3 * power
        elif row["clock"] == "1":
            sums["clock tree: " + clock_level(name, master)][0] += 1e3 * power
        elif SEQUENTIAL.match(master):
            sums[labels.get(name, "unassigned")][1] += 1e3 * power
        else:
            sums[labels.get(name, "unassigned")][2] += 1e3 * power
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", default="douse_tb/dut")
    parser.add_argument("--windows", required=True, help="folder of the cut VCDs that the power ratios wrote")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reuse", action="store_true", help="read the instance reports already in --out")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failed = []

    # Instance power of each run
    processes = {}
    nets_path = os.path.join(args.out, "nets.txt")
    for name in RUNS:
        prefix = os.path.join(args.out, name)
        vcd = os.path.join(args.windows, f"{name}.window.vcd")
        if args.reuse:
            continue
        if not os.path.isfile(vcd):
            failed.append(f"{name}: no window VCD at {vcd}")
            continue
        if os.path.exists(prefix + ".instances.csv"):
            os.remove(prefix + ".instances.csv")
        environment = dict(os.environ, CHECK_DATABASE=args.database, CHECK_SPEF=args.spef, CHECK_SDC=args.sdc,
                           CHECK_VCD=vcd, CHECK_SCOPE=args.scope, CHECK_REPORT_PREFIX=prefix,
                           CHECK_NETS=nets_path if name == "full_load" else "")
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_units.tcl")
        log = open(prefix + ".log", "w")
        processes[name] = (subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                                            env=environment, stdout=log, stderr=subprocess.STDOUT), log)
    for name, (process, log) in processes.items():
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            code = "time-out"
        log.close()
        if code != 0:
            failed.append(f"{name}: OpenROAD ended with {code}")

    # Labels
    try:
        runs = {name: read_instances(os.path.join(args.out, f"{name}.instances.csv")) for name in RUNS}
        nets = read_nets(nets_path)
    except (OSError, ValueError) as error:
        failed.append(str(error))
        runs = {}
    if failed:
        for line in failed:
            print(f"FAIL {line}")
        return 1
    instances = [row["instance"] for row in runs["full_load"]]
    labels = {name: named_unit(name) for name in instances}
    labels = {name: label for name, label in labels.items() if label}
    named = len(labels)
    labels = propagate(labels, instances, nets)
    print(f"{len(instances)} instances: {named} named by their unit, {len(labels) - named} by their neighbours, "
          f"{len(instances) - len(labels)} unassigned")

    # Table
    sums = {name: table(rows, labels) for name, rows in runs.items()}
    keys = sorted(set().union(*[set(s) for s in sums.values()]),
                  key=lambda key: (key.startswith("clock tree"), -sums["full_load"][key][1] - sums["full_load"][key][2]
                                   - sums["full_load"][key][0]))
    header = "row," + ",".join(f"{run}_{part}" for run in RUNS for part in ("clock", "seq", "comb", "cells", "macro"))
    lines = [header]
    for key in keys:
        values = []
        for run in RUNS:
            clock, sequential, combinational, macro = sums[run].get(key, [0.0] * 4)
            values += [clock, sequential, combinational, clock + sequential + combinational, macro]
        lines.append(key + "," + ",".join(f"{value:.4f}" for value in values))
    totals = []
    for run in RUNS:
        parts = [sum(row[index] for row in sums[run].values()) for index in range(4)]
        totals += parts[:3] + [sum(parts[:3]), parts[3]]
    lines.append("total," + ",".join(f"{value:.4f}" for value in totals))
    with open(os.path.join(args.out, "power_units.csv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{'row':32} " + " ".join(f"{run:>29}" for run in RUNS))
    print(f"{'':32} " + " ".join(f"{'clock':>7}{'seq':>7}{'comb':>7}{'cells':>8}" for run in RUNS))
    for line in lines[1:]:
        fields = line.split(",")
        values = [float(value) for value in fields[1:]]
        print(f"{fields[0]:32} " + " ".join(f"{values[5 * i]:7.3f}{values[5 * i + 1]:7.3f}{values[5 * i + 2]:7.3f}"
                                            f"{values[5 * i + 3]:8.3f}" for i in range(len(RUNS))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
