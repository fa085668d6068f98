"""Reader for the flat structural netlists that Yosys and OpenROAD write."""
import os
import re

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.S | re.X)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at offset {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "skip":
            value = match.group(kind)
            yield kind, value, match.start(), match.end()
        position = match.end()


def constant_bits(text):
    """A sized constant as a list of '1'b0' / '1'b1' style bits, most significant first."""
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + bit.lower() for bit in bits]


class Instance:
    __slots__ = ("cell", "name", "pins", "spans")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    """One module of a netlist, with connections kept bit by bit."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.module = None
        self._parse()

    def _parse(self):
        stream = list(tokens(self.text))
        self.tokens = stream
        index = 0
        count = len(stream)

        def expect(value):
            nonlocal index
            if stream[index][1] != value:
                raise NetlistError(f"expected {value!r} at offset {stream[index][2]}, found {stream[index][1]!r}")
            index += 1

        while index < count and stream[index][1] != "module":
            index += 1
        if index == count:
            raise NetlistError(f"{self.path}: no module")
        index += 1
        self.module = stream[index][1]
        while stream[index][1] != ";":
            index += 1
        index += 1

        while index < count:
            kind, value, start, _ = stream[index]
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                index += 1
                bounds = None
                if stream[index][1] == "[":
                    msb = int(stream[index + 1][1])
                    lsb = int(stream[index + 3][1])
                    bounds = (msb, lsb)
                    index += 5
                while stream[index][1] != ";":
                    if stream[index][1] != ",":
                        name = stream[index][1]
                        if bounds:
                            self.ranges[name] = bounds
                        if value != "wire":
                            self.ports[name] = value
                    index += 1
                index += 1
            elif value == "assign":
                index += 1
                left, index = self._expression(stream, index, "=")
                index += 1
                right, index = self._expression(stream, index, ";")
                index += 1
                left_bits = self.bits(left)
                right_bits = self.bits(right)
                if len(left_bits) != len(right_bits):
                    raise NetlistError(f"assign width mismatch at offset {start}")
                self.assigns.extend(zip(left_bits, right_bits))
            elif kind in ("name", "escaped"):
                cell = value
                instance = Instance(cell, stream[index + 1][1])
                index += 2
                expect("(")
                while stream[index][1] != ")":
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = stream[index][1]
                    index += 1
                    expect("(")
                    first = index
                    depth = 1
                    while depth:
                        if stream[index][1] == "(":
                            depth += 1
                        elif stream[index][1] == ")":
                            depth -= 1
                        index += 1
                    expression = stream[first:index - 1]
                    instance.pins[pin] = self.bits(expression) if expression else []
                    instance.spans[pin] = (stream[first - 1][3], stream[index - 1][2])
                index += 1
                expect(";")
                self.instances[instance.name] = instance
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} at offset {start}")

    @staticmethod
    def _expression(stream, index, stop):
        first = index
        while stream[index][1] != stop:
            index += 1
        return stream[first:index], index

    def bits(self, expression):
        """Bits of an expression, most significant first."""
        result = []
        parts = [token for token in expression if token[1] not in ("{", "}")]
        position = 0
        while position < len(parts):
            kind, value = parts[position][0], parts[position][1]
            if value == ",":
                position += 1
                continue
            if kind == "constant":
                result.extend(constant_bits(value))
                position += 1
                continue
            if kind == "number":
                result.extend(constant_bits("32'd" + value))
                position += 1
                continue
            if position + 1 < len(parts) and parts[position + 1][1] == "[":
                msb = int(parts[position + 2][1])
                if parts[position + 3][1] == ":":
                    lsb = int(parts[position + 4][1])
                    position += 6
                else:
                    lsb = msb
                    position += 4
                step = -1 if msb >= lsb else 1
                result.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                continue
            if value in self.ranges:
                msb, lsb = self.ranges[value]
                step = -1 if msb >= lsb else 1
                result.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                result.append(value)
            position += 1
        return result


def cell_outputs(kit_dir=None):
    """Output pins by cell name from the kit's Verilog, for every threshold suffix."""
    kit_dir = kit_dir or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                      "platforms/asap7/verilog/stdcell")
    outputs = {}
    for file_name in sorted(os.listdir(kit_dir)):
        if not file_name.startswith("asap7sc7p5t_"):
            continue
        with open(os.path.join(kit_dir, file_name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_R\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(2), re.M):
                pins.update(name.strip() for name in declaration.group(1).split(","))
            for threshold in ("R", "L", "SL"):
                outputs[f"{match.group(1)}_{threshold}"] = pins
    outputs["fakeram_256x128"] = {"rd_out"}
    outputs["fakeram_256x64"] = {"rd_out"}
    return outputs


class Connectivity:
    """Driver and loads of every net bit, with assigns folded in."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for instance in netlist.instances.values():
            if instance.cell not in outputs:
                if instance.pins:
                    raise NetlistError(f"unknown cell {instance.cell} ({instance.name})")
                continue
            driving = outputs[instance.cell]
            for pin, bits in instance.pins.items():
                for offset, bit in enumerate(bits):
                    bit = self.resolve(bit)
                    if pin in driving:
                        self.driver[bit] = (instance, pin, offset)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin, offset))

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"assign loop at {bit}")
        return bit

    def port_bits(self, name):
        if name in self.netlist.ranges:
            msb, lsb = self.netlist.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]
