#!/usr/bin/env python3
"""Gate-level simulations of the tile netlists: four-state reset check, scan shift and power VCDs."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
MACRO_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"]


class RunError(Exception):
    pass


def log(text):
    print(f"gate: {text}", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        raise RunError(f"{what} {path} does not exist")


def command(arguments, log_path, timeout, cwd=ROOT):
    """Run a tool with its output in a log; a timeout or a nonzero exit is an error."""
    start = time.monotonic()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(arguments, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RunError(f"{arguments[0]} timed out after {timeout} s (log {log_path})")
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        with open(log_path) as handle:
            tail = handle.read()[-2000:]
        raise RunError(f"{arguments[0]} exited with {result.returncode} (log {log_path})\n{tail}")
    return elapsed


def cell_models(build, simulator="icarus"):
    os.makedirs(os.path.join(build, "cells"), exist_ok=True)
    path = os.path.join(build, "cells", "asap7_cells.v" if simulator == "icarus" else "verilator_cells.v")
    command([sys.executable, os.path.join(SCRIPTS, "gate_cells.py"), "--simulator", simulator, "--out", path],
            os.path.join(build, "cells", f"gate_cells_{simulator}.log"), 120)
    need_file(path, "cell models")
    return path


def icarus(build, work, netlist, sources, tops, timeout):
    """Compile a testbench around a netlist; returns the simulation binary."""
    need_file(netlist, "netlist")
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, "sim.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    arguments = ["iverilog", "-g2012", "-o", binary]
    for top in tops:
        arguments += ["-s", top]
    # The testbench sets the time scale first, so the netlist, which has none, takes it.
    arguments += sources + [netlist, cell_models(build)] + MACRO_MODELS
    elapsed = command(arguments, os.path.join(work, "compile.log"), timeout)
    log(f"compiled {os.path.relpath(netlist, ROOT)} in {elapsed:.0f} s")
    return binary


def simulate(binary, work, plusargs, timeout, name="run"):
    log_path = os.path.join(work, f"{name}.log")
    elapsed = command(["vvp", "-n", binary] + plusargs, log_path, timeout)
    with open(log_path) as handle:
        return handle.read(), elapsed


def lines_with(text, prefix):
    return [line for line in text.splitlines() if line.startswith(prefix)]


# four-state check

def xcheck(args):
    netlist = args.netlist
    if args.bad:
        netlist = os.path.join(args.build, "xcheck_bad", "netlist.v")
        need_file(args.netlist, "netlist")
        command([sys.executable, os.path.join(SCRIPTS, "gate_variant.py"), "drop-reset",
                 "--netlist", args.netlist, "--output", args.bad, "--out", netlist],
                os.path.join(args.build, "xcheck_bad.variant.log"), 300)
        with open(os.path.join(args.build, "xcheck_bad.variant.log")) as handle:
            sys.stdout.write(handle.read())
    work = os.path.join(args.build, "xcheck_bad" if args.bad else "xcheck")
    binary = icarus(args.build, work, netlist, ["tb/gate/xcheck_tb.sv"], ["xcheck_tb"], 900)
    output, elapsed = simulate(binary, work, [], 900)
    for line in lines_with(output, "xcheck:") + lines_with(output, "XCHECK"):
        print(line)
    log(f"simulated in {elapsed:.0f} s")
    passed = len(lines_with(output, "XCHECK PASS")) == 1
    failed = len(lines_with(output, "XCHECK FAIL")) == 1
    if passed == failed:
        raise RunError("the simulation gave no verdict")
    if args.bad:
        named = any(args.bad in line for line in lines_with(output, "xcheck:"))
        if failed and named:
            return True, f"the check rejects the netlist whose {args.bad} flop lost its reset"
        return False, f"the check did not reject the netlist whose {args.bad} flop lost its reset"
    return passed, "control outputs known after reset" if passed else "control outputs unknown after reset"


# scan shift

def trace(netlist, description, log_path, report=None):
    """Chains of a netlist; returns the description and whether the trace found no fault."""
    arguments = [sys.executable, os.path.join(SCRIPTS, "scan_trace.py"), "--netlist", netlist,
                 "--out", description]
    if report:
        arguments += ["--report", report]
    if os.path.exists(description):
        os.remove(description)
    try:
        command(arguments, log_path, 600)
        clean = True
    except RunError:
        clean = False
    with open(log_path) as handle:
        sys.stdout.write(handle.read())
    if not os.path.isfile(description):
        raise RunError(f"the scan trace of {netlist} did not finish (log {log_path})")
    with open(description) as handle:
        return json.load(handle), clean


def shift(args, work, netlist, chains):
    plusargs = [f"+compare={args.compare}", f"+seed={args.seed}"]
    for chain in chains["chains"]:
        plusargs += [f"+length{chain['chain']}={chain['length']}",
                     f"+invert{chain['chain']}={chain['invert']}"]
    binary = icarus(args.build, work, netlist, ["tb/gate/scan_shift_tb.sv"], ["scan_shift_tb"], 900)
    output, elapsed = simulate(binary, work, plusargs, args.timeout)
    for line in lines_with(output, "scan:") + lines_with(output, "SCAN"):
        print(line)
    log(f"simulated in {elapsed:.0f} s")
    passed = len(lines_with(output, "SCAN PASS")) == 1
    failed = len(lines_with(output, "SCAN FAIL")) == 1
    if passed == failed:
        raise RunError("the scan simulation gave no verdict")
    bad_chains = [int(match.group(1)) for match in
                  (re.match(r"scan: chain (\d+) .* mismatches ([1-9]\d*)", line)
                   for line in lines_with(output, "scan: chain")) if match]
    return passed, bad_chains


def scan(args):
    need_file(args.netlist, "netlist")
    work = os.path.join(args.build, "scan_bad" if args.bad else "scan")
    os.makedirs(work, exist_ok=True)
    reference = os.path.join(work, "reference.json" if args.bad else "chains.json")
    chains, clean = trace(args.netlist, reference, os.path.join(work, "trace.log"), args.report)
    lengths = ", ".join(str(chain["length"]) for chain in chains["chains"])
    if not args.bad:
        if not clean:
            return False, f"the netlist trace found broken chains ({lengths} flops)"
        passed, bad_chains = shift(args, work, args.netlist, chains)
        if passed:
            return True, f"8 chains of {lengths} flops shift"
        return False, f"chains {bad_chains} do not shift ({lengths} flops)"

    # The faulty copy is traced on its own and also shifted against the chains of the good netlist,
    # so that both the trace and the simulation have to catch it.
    if not clean:
        raise RunError("the reference netlist itself does not trace")
    bad_work = work
    variant = os.path.join(bad_work, "netlist.v")
    command([sys.executable, os.path.join(SCRIPTS, "gate_variant.py"), "swap-si", "--netlist", args.netlist,
             "--chains", reference, "--out", variant],
            os.path.join(bad_work, "variant.log"), 300)
    with open(os.path.join(bad_work, "variant.log")) as handle:
        sys.stdout.write(handle.read())
    _, variant_clean = trace(variant, os.path.join(bad_work, "chains.json"),
                             os.path.join(bad_work, "variant_trace.log"))
    passed, bad_chains = shift(args, bad_work, variant, chains)
    caught = []
    if not variant_clean:
        caught.append("the trace")
    if not passed and {2, 5} <= set(bad_chains):
        caught.append(f"the shift (chains {bad_chains})")
    if len(caught) == 2:
        return True, "the swapped SI nets are caught by " + " and ".join(caught)
    return False, "the swapped SI nets were caught by " + (" and ".join(caught) or "nothing")


# activity for power

def vcd(args):
    # Icarus cannot read the bench (unpacked structs, inside), and Verilator 5.046 fails with an
    # internal error (V3Localize) when it traces the tile under the bench's clock process. So the bench
    # runs in Verilator with the tile's ports captured, and Icarus replays them on the netlist with the
    # kit's four-state models and writes the VCD.
    need_file(args.netlist, "netlist")
    work = os.path.join(args.build, "vcd_build")
    out = os.path.join(args.build, "vcd")
    os.makedirs(work, exist_ok=True)
    os.makedirs(out, exist_ok=True)
    bench = os.path.join(work, "obj", "simv")
    if os.path.exists(bench):
        os.remove(bench)
    arguments = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-j", str(args.jobs), "-Itb/gate", "--top-module", "douse_tb",
                 "-Mdir", os.path.join(work, "obj"), "-o", "simv", "tb/link_neighbor.sv", "tb/douse_tb.sv",
                 "tb/gate/port_capture.sv", args.netlist, cell_models(args.build, "verilator")] + MACRO_MODELS
    elapsed = command(arguments, os.path.join(work, "build.log"), args.timeout)
    need_file(bench, "bench")
    log(f"built the bench around {os.path.relpath(args.netlist, ROOT)} with Verilator in {elapsed:.0f} s")
    replay = icarus(args.build, os.path.join(work, "replay"), args.netlist, ["-Itb/gate", "tb/gate/replay_tb.sv"],
                    ["douse_tb"], 900)

    failures = []
    for test in args.tests.split():
        dump = os.path.join(out, f"{test}.vcd")
        stimulus = os.path.join(out, f"{test}.ports")
        for path in (dump, stimulus):
            if os.path.exists(path):
                os.remove(path)
        bench_log = os.path.join(out, f"{test}.log")
        try:
            bench_time = command([bench, f"+test={test}", f"+period_ns={args.period}", f"+capture={stimulus}"],
                                 bench_log, args.timeout)
            output, replay_time = simulate(replay, out, [f"+stimulus={stimulus}", f"+vcd={dump}"], args.timeout,
                                           name=f"{test}.replay")
        except RunError as error:
            failures.append(f"{test} did not finish: {error}")
            continue
        with open(bench_log) as handle:
            bench_output = handle.read()
        cycles = re.findall(r"^note: (\d+) cycles", bench_output, re.M)
        figures = " ".join(line.split(None, 1)[1] for line in lines_with(bench_output, "FIGURE power_"))
        verdict = "BENCH PASS" if lines_with(bench_output, "BENCH PASS") else "BENCH FAIL"
        replayed = "REPLAY PASS" if lines_with(output, "REPLAY PASS") else "REPLAY FAIL"
        size = os.path.getsize(dump) / 1e6 if os.path.isfile(dump) else 0
        log(f"{test}: {verdict} in Verilator, {cycles[-1] if cycles else '?'} cycles in {bench_time:.0f} s, "
            f"{figures}")
        for line in lines_with(bench_output, "BENCH FAIL")[:5] + lines_with(output, "replay:"):
            print(f"  {line}")
        log(f"{test}: {replayed} in Icarus in {replay_time:.0f} s, {os.path.relpath(dump, ROOT)} {size:.0f} MB")
        if verdict != "BENCH PASS":
            failures.append(f"{test} failed in the bench")
        if replayed != "REPLAY PASS":
            failures.append(f"{test} replay differs from the bench run")
        if size == 0:
            failures.append(f"{test} wrote no VCD")
    if failures:
        return False, "; ".join(failures)
    return True, f"VCDs of {args.tests} in {os.path.relpath(out, ROOT)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/gate")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("xcheck", help="control outputs known after both resets")
    check.add_argument("--netlist", default="build/flow/1_synth.v")
    check.add_argument("--bad", metavar="OUTPUT",
                       help="check a copy whose flop behind OUTPUT lost its reset, which must fail")
    check.set_defaults(handler=xcheck, name="xcheck")

    shift_check = commands.add_parser("scan", help="shift through every scan chain")
    shift_check.add_argument("--netlist", default="build/flow/6_final.v")
    shift_check.add_argument("--report", default="build/flow/reports/scan_chains.txt",
                             help="stitching report that the traced chains must match, if it exists")
    shift_check.add_argument("--compare", type=int, default=256, help="bits compared on each chain")
    shift_check.add_argument("--seed", type=int, default=1)
    shift_check.add_argument("--timeout", type=int, default=3600)
    shift_check.add_argument("--bad", action="store_true",
                             help="check a copy with two SI nets swapped across chains, which must fail")
    shift_check.set_defaults(handler=scan, name="scan-shift")

    activity = commands.add_parser("vcd", help="bench runs on a netlist with a VCD each")
    activity.add_argument("--netlist", default="build/flow/6_final.v")
    activity.add_argument("--tests", default="full_load one_lane idle")
    activity.add_argument("--period", default="1.25", help="core clock period in ns")
    activity.add_argument("--jobs", type=int, default=3, help="compile jobs of the Verilator build")
    activity.add_argument("--timeout", type=int, default=5400)
    activity.set_defaults(handler=vcd, name="gate-vcd")

    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    args.netlist = os.path.abspath(args.netlist)
    name = args.name + ("-bad" if getattr(args, "bad", None) else "")
    if getattr(args, "report", None):
        args.report = os.path.abspath(args.report)
    os.makedirs(args.build, exist_ok=True)
    os.chdir(ROOT)
    try:
        passed, summary = args.handler(args)
    except RunError as error:
        passed, summary = False, f"could not run: {error}"
    print(f"GATE {name} {'PASS' if passed else 'FAIL'}: {summary}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
