#!/usr/bin/env python3
"""Standard-cell power of the idle and one-lane runs as a share of full load, at TT on the final tile."""
import argparse
import json
import os
import re
import subprocess
import sys

from vcd_window import cut

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")


def bench_window(log):
    """Power window in ns from the FIGURE lines that a bench run prints."""
    with open(log) as handle:
        text = handle.read()
    start = re.findall(r"^FIGURE power_from_ns (\d+)\s*$", text, re.M)
    stop = re.findall(r"^FIGURE power_to_ns (\d+)\s*$", text, re.M)
    if len(start) != 1 or len(stop) != 1:
        raise ValueError(f"{log} gives {len(start)} power_from_ns and {len(stop)} power_to_ns figures, not one each")
    return float(start[0]), float(stop[0])


def annotated_share(path):
    """Share of pins with activity from any source but none, from report_activity_annotation."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"\s*([a-z_ ]+?)\s+(\d+)\s*", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if not total:
        raise ValueError(f"{path} has no pin counts")
    return 100.0 * (total - counts.get("unannotated", 0)) / total, counts


def unannotated_drivers(path):
    """Drivers that the SPEF left without parasitics, from report_parasitic_annotation."""
    with open(path) as handle:
        match = re.search(r"Found (\d+) unannotated drivers", handle.read())
    if not match:
        raise ValueError(f"{path} has no count of unannotated drivers")
    return int(match.group(1))


def read_power(path):
    """Power groups in W, and the standard-cell sum."""
    with open(path) as handle:
        groups = json.load(handle)
    missing = [name for name in CELL_GROUPS + OTHER_GROUPS + ("Total",) if name not in groups]
    if missing:
        raise ValueError(f"{path} lacks the groups {', '.join(missing)}")
    totals = {name: float(groups[name]["total"]) for name in groups}
    cells = sum(totals[name] for name in CELL_GROUPS)
    rest = sum(totals[name] for name in OTHER_GROUPS)
    if abs(cells + rest - totals["Total"]) > 1e-4 * max(totals["Total"], 1e-9):
        raise ValueError(f"{path}: the groups add up to {cells + rest:g} W, the total is {totals['Total']:g} W")
    return totals, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", default="douse_tb/dut", help="instance of the tile in the VCD")
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "VCD"), required=True,
                        help="a bench run and its VCD; full_load, one_lane and idle are needed")
    parser.add_argument("--window", nargs=3, action="append", default=[], metavar=("NAME", "FROM_NS", "TO_NS"),
                        help="power window of a run")
    parser.add_argument("--window-log", nargs=2, action="append", default=[], metavar=("NAME", "LOG"),
                        help="bench log whose FIGURE power_from_ns and power_to_ns give the window of a run")
    parser.add_argument("--period-ns", type=float, default=1.25, help="core clock period, for the window in cycles")
    parser.add_argument("--idle-max-pct", type=float, default=15.0)
    parser.add_argument("--one-lane-max-pct", type=float, default=40.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--out", required=True, help="folder for the cut VCDs and the reports")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each OpenROAD run")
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
    for name in ("full_load", "one_lane", "idle"):
        if name not in runs:
            result(f"{name} run", False, "no VCD given")
    for name, path in runs.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            result(f"{name} VCD", False, f"{path} is missing or empty")
        if name not in windows:
            result(f"{name} window", False, "no power window given")
    for path in (args.database, args.spef, args.sdc):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            result("input", False, f"{path} is missing or empty")
    os.makedirs(args.out, exist_ok=True)

    # Power windows
    window_vcds = {}
    for name, path in runs.items():
        if name not in windows or not os.path.isfile(path):
            continue
        start, stop = windows[name]
        window_vcds[name] = os.path.join(args.out, f"{name}.window.vcd")
        try:
            signals, changes = cut(path, window_vcds[name], start, stop)
        except (OSError, ValueError) as error:
            result(f"{name} window", False, str(error))
            continue
        print(f"{name}: {signals} signals and {changes} changes from {start:g} to {stop:g} ns")
    if failed:
        return finish()

    # Power of each run
    power = {}
    for name, window_vcd in window_vcds.items():
        start, stop = windows[name]
        prefix = os.path.join(args.out, name)
        environment = dict(os.environ, CHECK_DATABASE=args.database, CHECK_SPEF=args.spef, CHECK_SDC=args.sdc,
                           CHECK_VCD=window_vcd, CHECK_SCOPE=args.scope, CHECK_REPORT_PREFIX=prefix)
        for stale in (".power.json", ".annotation.txt"):
            if os.path.exists(prefix + stale):
                os.remove(prefix + stale)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_report.tcl")
        try:
            with open(prefix + ".log", "w") as log:
                run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                                     env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = run.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            code = str(error)
        if code != 0:
            result(f"{name} power", False, f"OpenROAD ended with {code}, see {prefix}.log")
            continue

        try:
            share, counts = annotated_share(prefix + ".annotation.txt")
            totals, cells = read_power(prefix + ".power.json")
            drivers = unannotated_drivers(prefix + ".parasitics.txt")
        except (OSError, ValueError, KeyError, TypeError) as error:
            result(f"{name} power", False, f"report not read: {error}")
            continue
        print(f"{name}: {drivers} drivers without parasitics")
        result(f"{name} activity", share >= args.min_annotated_pct,
               f"{share:.1f}% of pins annotated ({', '.join(f'{key} {value}' for key, value in counts.items())}), "
               f"limit {args.min_annotated_pct:g}%")
        power[name] = (totals, cells, stop - start)

    # Ratios
    # Standard-cell power is the sum of report_power's sequential, combinational and clock groups,
    # so the macro group (the fakeram instances) and the pad group are left out.
    if power:
        print(f"{'run':10} {'window_ns':>10} {'cycles':>7} {'sequential':>11} {'combin.':>9} {'clock':>9} {'cells_mW':>9} "
              f"{'macro_mW':>9} {'total_mW':>9}")
        for name, (totals, cells, length) in power.items():
            print(f"{name:10} {length:10.1f} {length / args.period_ns:7.1f} {1e3 * totals['Sequential']:11.3f} "
                  f"{1e3 * totals['Combinational']:9.3f} "
                  f"{1e3 * totals['Clock']:9.3f} {1e3 * cells:9.3f} {1e3 * totals['Macro']:9.3f} "
                  f"{1e3 * totals['Total']:9.3f}")
    if "full_load" in power and power["full_load"][1] > 0:
        reference = power["full_load"][1]
        for name, limit in (("idle", args.idle_max_pct), ("one_lane", args.one_lane_max_pct)):
            if name in power:
                share = 100.0 * power[name][1] / reference
                result(f"{name} ratio", share <= limit,
                       f"{share:.1f}% of full-load standard-cell power ({1e3 * power[name][1]:.3f} of "
                       f"{1e3 * reference:.3f} mW), limit {limit:g}%")
            elif f"{name} power" not in failed and f"{name} window" not in failed:
                result(f"{name} ratio", False, "no power figure")
    elif "full_load power" not in failed and "full_load window" not in failed:
        result("full_load power", False, "no standard-cell power at full load")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
