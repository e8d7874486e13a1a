#!/usr/bin/env python3
"""Writes a copy of a netlist in which one 2-input cell fed by the named flip-flops computes another function."""
import argparse
import pathlib
import re
import sys

# each pair has the same pin names
SWAPS = {
    "sg13g2_xnor2_1": "sg13g2_nand2_1",
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_xor2_1": "sg13g2_and2_1",
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
FLOP = re.compile(r"sg13g2_s?dfr\w*")
PASSING = re.compile(r"sg13g2_(?:buf|inv|dlygate)\w*")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# the flip-flop behind a net, through buffers and inverters
def source(net, drivers):
    while net in drivers:
        cell, name, pins = drivers[net]
        if FLOP.fullmatch(cell):
            return name
        if not PASSING.fullmatch(cell):
            return None
        net = pins.get("A")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cone", nargs="+", required=True,
                        help="flip-flops that both inputs of the cell must come from")
    args = parser.parse_args()
    text = pathlib.Path(args.netlist).read_text()

    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: clean(net) for pin, net in PIN.findall(body) if net}
        instances.append((clean(name), match.start(1), cell, pins))
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (cell, clean(name), pins)

    # both inputs from flip-flops of the cone, first by instance name
    candidates = []
    for name, start, cell, pins in instances:
        if cell not in SWAPS:
            continue
        inputs = [pins.get("A", ""), pins.get("B", "")]
        flops = [source(net, drivers) or "" for net in inputs]
        if all(any(flop.startswith(prefix) and flop[len(prefix):][:1] in ("[", "$") for prefix in args.cone)
               for flop in flops):
            sources = [net if net == flop.split("$")[0] else f"{net} from {flop.split('$')[0]}"
                       for net, flop in zip(inputs, flops)]
            candidates.append((name, start, cell, sources, pins.get("X", pins.get("Y", ""))))
    if not candidates:
        print(f"FAIL  no 2-input cell of {', '.join(SWAPS)} fed by {' and '.join(args.cone)}")
        return 1

    name, start, cell, inputs, output = min(candidates)
    changed = text[:start] + SWAPS[cell] + text[start + len(cell):]
    pathlib.Path(args.out).write_text(changed)

    before, after = text.splitlines(), changed.splitlines()
    lines = [number for number, (old, new) in enumerate(zip(before, after)) if old != new]
    if len(before) != len(after) or len(lines) != 1:
        print(f"FAIL  the copy differs on {len(lines)} lines, not one")
        return 1
    print(f"{name}: {cell} -> {SWAPS[cell]}, inputs {inputs[0]} and {inputs[1]}, output {output}, "
          f"line {lines[0] + 1}, {len(candidates)} candidates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
