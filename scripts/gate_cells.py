#!/usr/bin/env python3
"""Simulation models of the ASAP7 standard cells for our gate-level runs."""
import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")

MODULE = re.compile(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*\n", re.S | re.M)
DELAYED = re.compile(r"\bdelayed_(\w+)")


def convert(name, ports, body, clock_to_q):
    """Kit module without its specify block, with the delayed_* copies driven by assigns."""
    body = SPECIFY.sub("", body)
    body = re.sub(r"^\s*// Timing\s*\n", "", body, flags=re.M)
    body = re.sub(r"^\s*// Additional timing wires.*", "\n", body, flags=re.S | re.M)
    port_names = [port.strip() for port in ports.split(",")] if ports else []
    copies = []
    for signal in dict.fromkeys(DELAYED.findall(body)):
        if signal in port_names:
            copies.append(f"\tassign delayed_{signal} = {signal};\n")

    # Flop and latch outputs change one step after the clock, so a zero-delay clock tree
    # of any depth still settles before data moves and no hold race can appear.
    if SEQUENTIAL.match(name) and clock_to_q:
        body, count = re.subn(r"^(\s*)buf \((Q|QN), ", rf"\1buf #({clock_to_q}) (\2, ", body,
                              flags=re.M)
        if count != 1:
            raise SystemExit(f"gate_cells: no single output buffer in {name}")
    header = f"module {name} ({ports});" if ports is not None else f"module {name};"
    return header + body.rstrip() + "\n" + "".join(copies) + "endmodule\n"


def behavioral(name, ports):
    """Verilator cannot read the kit's UDP tables, so flops, latches and clock gates are rewritten."""
    family = re.match(r"^(DFFHQN|DFFLQN|DFFHQ|DFFLQ|SDFH|SDFL|DHL|DLL|ICG)x", name)
    if not family:
        return None
    family = family.group(1)
    edge = "negedge" if family in ("DFFLQN", "DFFLQ", "SDFL") else "posedge"
    if family in ("DFFHQN", "DFFLQN"):
        body = (f"\toutput reg QN;\n\tinput D, CLK;\n"
                f"\talways @({edge} CLK) QN <= ~D;\n")
    elif family in ("DFFHQ", "DFFLQ"):
        body = f"\toutput reg Q;\n\tinput D, CLK;\n\talways @({edge} CLK) Q <= D;\n"
    elif family in ("SDFH", "SDFL"):
        body = (f"\toutput reg QN;\n\tinput D, SE, SI, CLK;\n"
                f"\talways @({edge} CLK) QN <= ~(SE ? SI : D);\n")
    elif family in ("DHL", "DLL"):
        level = "CLK" if family == "DHL" else "!CLK"
        body = f"\toutput reg Q;\n\tinput D, CLK;\n\talways @(*) if ({level}) Q = D;\n"
    else:
        body = ("\toutput GCLK;\n\tinput ENA, SE, CLK;\n\treg enable;\n"
                "\talways @(*) if (!CLK) enable = ENA | SE;\n"
                "\tassign GCLK = CLK & enable;\n")
    return f"module {name} ({ports});\n{body}endmodule\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--clock-to-q", default="0.010",
                        help="flop and latch output delay in ns")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = []
    for file_name in KIT_FILES:
        path = os.path.join(args.kit, file_name)
        with open(path) as handle:
            text = handle.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.append((match.group(1), match.group(3), match.group(4)))
    if not modules:
        sys.exit(f"gate_cells: no cells found under {args.kit}")

    lines = ["// ASAP7 cell models for gate-level simulation, generated from the kit by gate_cells.py\n",
             "`timescale 1ns/1ps\n", "`celldefine\n"]
    for name, ports, body in modules:
        if not name.endswith("_ASAP7_75t_R"):
            continue
        for threshold in THRESHOLDS:
            renamed = name[:-1] + threshold
            if args.simulator == "icarus":
                lines.append(convert(renamed, ports, body, args.clock_to_q))
            elif SEQUENTIAL.match(renamed) or renamed.startswith("ICG"):
                model = behavioral(renamed, ports)
                if model:
                    lines.append(model)
            else:
                lines.append(convert(renamed, ports, body, None))
    lines.append("`endcelldefine\n")
    if args.simulator == "icarus":
        lines.extend(text + "\n" for text in primitives.values())

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    detail = (f"{len(primitives)} primitives, clock to Q {args.clock_to_q} ns" if args.simulator == "icarus"
              else "behavioral flops, latches and clock gates")
    print(f"gate_cells: {len(modules)} kit cells x {len(THRESHOLDS)} thresholds for {args.simulator}, "
          f"{detail} -> {args.out}")


if __name__ == "__main__":
    main()
