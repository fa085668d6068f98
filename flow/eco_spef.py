"""The extracted SPEF without the nets that the ECO's repairs changed.

Those nets' parasitics no longer fit them, so they are left out and take the placement estimate.
Coupling to other nets is kept as grounded capacitance, as OpenSTA takes it anyway.
Usage: eco_spef.py IN.spef CHANGED_NETS.txt OUT.spef
"""
import sys


def ground_coupling(block, index):
    own = {index}
    result = []
    part = None
    for line in block:
        fields = line.split()
        if line.startswith("*CONN"):
            part = "conn"
        elif line.startswith("*CAP"):
            part = "cap"
        elif line.startswith("*RES") or line.startswith("*END"):
            part = None
        elif part == "conn" and fields and fields[0] in ("*I", "*P"):
            own.add(fields[1])
        elif part == "cap" and len(fields) == 4:
            first, second = fields[1], fields[2]
            node = first if first in own or first.split(":")[0] == index else second
            line = f"{fields[0]} {node} {fields[3]}\n"
        result.append(line)
    return result


def main():
    spef_in, nets, spef_out = sys.argv[1:4]
    changed = set()
    for name in open(nets).read().split():
        changed.add(name)
        changed.add(name.replace("\\", ""))
    dropped = set()
    with open(spef_in) as source, open(spef_out, "w") as target:
        section = None
        block = []
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                block = [line]
                continue
            elif section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                if line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                    section = None
                else:
                    index, name = line.split(None, 1)
                    if name.strip() in changed or name.strip().replace("\\", "") in changed:
                        dropped.add(index)
            if section != "net":
                target.write(line)
                continue
            block.append(line)
            if line.startswith("*END"):
                section = None
                index = block[0].split()[1]
                if index not in dropped:
                    target.writelines(ground_coupling(block, index))
    print(f"eco_spef: {len(dropped)} changed nets left out of the SPEF")


main()
