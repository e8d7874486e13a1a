#!/usr/bin/env python3
"""Open the keep-out and TopMetal2 in the block's abstract, and hold it to the routed DEF."""

import argparse
import re
import sys

# the keep-out and TopMetal2 are the chip's
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]

    routing = {}
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    for layer, *box in re.findall(r"- LAYER (\S+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages[1] if blockages else ""):
        routing.setdefault(layer, []).append(tuple(int(v) / units for v in box))

    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)[1]
    for entry in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = entry.split()[0]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not placed:
            sys.exit(f"FAIL pin {name} of the DEF is not placed")
        x, y, orient = int(placed[1]), int(placed[2]), placed[3]
        if orient != "N":
            sys.exit(f"FAIL pin {name} of the DEF has orientation {orient}, which this script does not turn")
        shapes = [(layer, tuple(v / units for v in (x + int(a), y + int(b), x + int(c), y + int(d))))
                  for layer, a, b, c, d in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        use = re.search(r"\+ USE (\S+)", entry)
        pins.setdefault(name, {"use": use[1] if use else "SIGNAL", "shapes": []})["shapes"] += shapes
    return die, routing, pins


def keepout_of(routing):
    boxes = {box for layer in BLOCKED_LAYERS for box in routing.get(layer, [])}
    missing = [layer for layer in BLOCKED_LAYERS if not routing.get(layer)]
    if missing or len(boxes) != 1:
        sys.exit(f"FAIL the DEF must block one keep-out on each of {', '.join(BLOCKED_LAYERS)}; "
                 f"found {len(boxes)} boxes, none on {', '.join(missing) or 'no layer missing'}")
    return boxes.pop()


def subtract(die, hole):
    x0, y0, x1, y1 = die
    hx0, hy0, hx1, hy1 = hole
    pieces = [(x0, y0, hx0, y1), (hx1, y0, x1, y1), (hx0, y0, hx1, hy0), (hx0, hy1, hx1, y1)]
    return [p for p in pieces if p[2] - p[0] > 0 and p[3] - p[1] > 0]


def read_lef_pins(text):
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found[1]
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(float(v) for v in found.groups())))
        pins[name] = {"use": use[1] if use else "SIGNAL", "shapes": shapes}
    return pins


def same_shapes(one, other):
    def key(shapes):
        return sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in shapes)
    return key(one) == key(other)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw", help="abstract written by the layout tool")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", action="append", default=[], help="comment line for the head of the file")
    args = parser.parse_args()

    die, routing, def_pins = read_def(args.def_path)
    keepout = keepout_of(routing)
    text = open(args.raw).read()

    # the tool's own head gives way to ours
    body = re.sub(r"\A(#[^\n]*\n)+", "", text)
    head = "".join(f"# {note}\n" for note in args.note)

    obstructions = ["  OBS"]
    for layer in BLOCKED_LAYERS:
        obstructions.append(f"    LAYER {layer} ;")
        for box in subtract((0.0, 0.0, die[2], die[3]), keepout):
            obstructions.append("      RECT  " + " ".join(f"{v:g}" for v in box) + " ;")
    obstructions.append("  END")
    body, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(obstructions) + "\n", body, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"FAIL the abstract holds {count} OBS sections, one expected")
    lef = head + body

    failures = []
    size = re.search(r"SIZE (\S+) BY (\S+) ;", lef)
    if not size or (float(size[1]), float(size[2])) != (die[2], die[3]) or die[:2] != [0.0, 0.0]:
        failures.append(f"outline {size and size.groups()} is not the DEF's die {die}")
    if FREE_LAYER in lef:
        failures.append(f"{FREE_LAYER} is still named in the abstract")

    lef_pins = read_lef_pins(lef)
    for name, pin in sorted(def_pins.items()):
        if name not in lef_pins:
            failures.append(f"pin {name} of the DEF is missing")
        elif not same_shapes(pin["shapes"], lef_pins[name]["shapes"]):
            failures.append(f"pin {name} differs from the DEF in layer or shape")
        elif pin["use"] != lef_pins[name]["use"]:
            failures.append(f"pin {name} is USE {lef_pins[name]['use']}, the DEF has {pin['use']}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} is not in the DEF")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if not pin or pin["use"] != use or not pin["shapes"] or {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
            failures.append(f"{name} must be a {use} pin made of {SUPPLY_LAYER} straps alone")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    with open(args.out, "w") as out:
        out.write(lef)
    signals = sum(1 for pin in lef_pins.values() if pin["use"] == "SIGNAL")
    straps = {name: len(lef_pins[name]["shapes"]) for name in ("VDD", "VSS")}
    print(f"pass  abstract {args.out}: outline {die[2]:g} x {die[3]:g} um, {signals} signal pins as in the DEF, "
          f"VDD {straps['VDD']} and VSS {straps['VSS']} {SUPPLY_LAYER} shapes, obstructions on "
          f"{', '.join(BLOCKED_LAYERS)} outside the keep-out {keepout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
