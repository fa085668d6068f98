#!/usr/bin/env python3
"""Lists the hand-off views with size, checksum and origin, and ties them to the signed-off build."""
import argparse
import csv
import hashlib
import json
import os
import sys

# File in the hand-off folder: the stage that made it
VIEWS = {
    "douse_tile.gds": "GDS stage (make gds), streamed from 6_final.def with the platform's layer map",
    "douse_tile.lef": "final stage abstract (write_abstract_lef), obstructions cut to M1-M7 by scripts/handoff_lef.py",
    "douse_tile.v": "final stage netlist (6_final.v)",
    "douse_tile_SS.lib": "timing view, SS, own session (flow/views.tcl)",
    "douse_tile_TT.lib": "timing view, TT, own session (flow/views.tcl)",
    "douse_tile_FF.lib": "timing view, FF, own session (flow/views.tcl)",
    "douse_tile_SS.spef": "final stage extraction (6_final.spef)",
    "douse_tile_TT.spef": "extraction of 6_final.odb, TT, own session (flow/handoff_spef.tcl)",
    "douse_tile_FF.spef": "extraction of 6_final.odb, FF, own session (flow/handoff_spef.tcl)",
    "func.sdc": "constraints, func mode as signed off",
    "scan_shift.sdc": "constraints, scan_shift mode as signed off",
    "mbist.sdc": "constraints, mbist mode as signed off",
    "interfaces.sdc": "constraints shared by the three modes, sourced by each",
    "douse_tile_pins.csv": "pin map from the hand-off abstract (scripts/handoff_pinmap.py)",
}

# Hand-off file or final output: the name under which the sign-off report lists its checksum
SIGNED = {
    "func.sdc": "constraints/func.sdc",
    "scan_shift.sdc": "constraints/scan_shift.sdc",
    "mbist.sdc": "constraints/mbist.sdc",
    "douse_tile.gds": "build/flow/6_final.gds",
    "6_final.odb": "build/flow/6_final.odb",
}

failures = 0


def result(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    if not passed:
        failures += 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--final", required=True, help="folder of the final database")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Views
    rows = []
    sums = {}
    for name, stage in VIEWS.items():
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            result(name, False, "missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            result(name, False, "empty")
            continue
        sums[name] = sha256(path)
        rows.append([name, size, sums[name], stage])
    others = sorted(set(os.listdir(args.folder)) - set(VIEWS) - {os.path.basename(args.out)})
    result("views", len(rows) == len(VIEWS) and not others,
           f"{len(rows)} of {len(VIEWS)} present and not empty, unlisted: {' '.join(others) or 'none'}")

    # Sign-off report
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        result("report", False, f"{args.report}: {error}")
        report = None
    if report is not None:
        result("report", verdict == "PASS", f"verdict {verdict} (signoff {report.get('version')}, {args.report})")
        final = os.path.join(args.final, "6_final.odb")
        if os.path.isfile(final):
            sums["6_final.odb"] = sha256(final)
        for name, key in SIGNED.items():
            if name not in sums or key not in inputs:
                result(f"signed {name}", False, f"{'no checksum' if name not in sums else 'not in the report'}")
                continue
            result(f"signed {name}", sums[name] == inputs[key], f"same as {key} at sign-off"
                   if sums[name] == inputs[key] else f"differs from {key} at sign-off")

    if failures:
        print(f"{failures} failed")
        if os.path.exists(args.out):
            os.remove(args.out)
        sys.exit(1)

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "made by"])
        writer.writerows(rows)
    print(f"{len(rows)} files listed in {args.out}")
    print("all passed")


if __name__ == "__main__":
    main()
