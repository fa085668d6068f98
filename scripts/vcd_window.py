#!/usr/bin/env python3
"""Cuts a VCD down to a time window, starting the copy with every signal's value at the window's start."""
import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def timescale_ns(text):
    """Length of one VCD tick in ns, from the body of a $timescale section such as '1ps' or '10 ns'."""
    text = text.replace(" ", "")
    for unit in sorted(UNITS, key=len, reverse=True):
        if text.endswith(unit) and text[:-len(unit)].isdigit():
            return int(text[:-len(unit)]) * UNITS[unit]
    raise ValueError(f"cannot read the timescale '{text}'")


def cut(source, target, from_ns, to_ns):
    """Writes the window [from_ns, to_ns] of source to target with times counted from its start.

    Returns the number of signals and of value changes copied. Raises ValueError when the file
    cannot be read or does not cover the window.
    """
    if to_ns <= from_ns:
        raise ValueError(f"empty window {from_ns} to {to_ns} ns")
    header = []
    with open(source) as handle:
        # Declarations
        for line in handle:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise ValueError(f"{source} has no $enddefinitions")
        text = "".join(header)
        match = re.search(r"\$timescale\s+(.*?)\s*\$end", text, re.S)
        if not match:
            raise ValueError(f"{source} has no $timescale")
        tick_ns = timescale_ns(match.group(1))
        declared = set(re.findall(r"\$var\s+\S+\s+\d+\s+(\S+)", text))
        start = round(from_ns / tick_ns)
        stop = round(to_ns / tick_ns)

        # Value changes
        state = {}
        changes = []
        now = 0
        in_window = False
        reached = False
        tokens = (token for line in handle for token in line.split())
        for token in tokens:
            head = token[0]
            if head == "#":
                now = int(token[1:])
                if now > stop:
                    reached = True
                    break
                if now > start and not in_window:
                    in_window = True
                if in_window:
                    changes.append(f"#{now - start}\n")
                continue
            if head == "$":
                if token == "$comment":
                    for token in tokens:
                        if token == "$end":
                            break
                continue
            if head in "bBrR":
                value = token
                code = next(tokens, None)
                if code is None:
                    raise ValueError(f"{source} ends inside a value change at time {now}")
                text = f"{value} {code}\n"
            elif head in "01xXzZ":
                code = token[1:]
                value = head
                text = f"{token}\n"
            else:
                raise ValueError(f"{source}: cannot read '{token}' at time {now}")
            if code not in declared:
                raise ValueError(f"{source}: value for undeclared '{code}' at time {now}")
            if in_window:
                changes.append(text)
            state[code] = value
        if not state:
            raise ValueError(f"{source} holds no signal values")
        if not reached and now < stop:
            raise ValueError(f"{source} ends at {now * tick_ns:g} ns, before the window ends at {to_ns:g} ns")

    with open(target, "w") as output:
        output.writelines(header)
        output.write("#0\n$dumpvars\n")
        for code, value in state.items():
            output.write(f"{value} {code}\n" if value[0] in "bBrR" else f"{value}{code}\n")
        output.write("$end\n")
        output.writelines(changes)
        output.write(f"#{stop - start}\n")
    return len(state), sum(1 for line in changes if line[0] != "#")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("from_ns", type=float)
    parser.add_argument("to_ns", type=float)
    args = parser.parse_args()
    try:
        signals, changes = cut(args.source, args.target, args.from_ns, args.to_ns)
    except (OSError, ValueError) as error:
        print(f"FAIL window: {error}")
        return 1
    print(f"PASS window: {signals} signals, {changes} changes from {args.from_ns:g} to {args.to_ns:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
