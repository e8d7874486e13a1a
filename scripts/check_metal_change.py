#!/usr/bin/env python3
"""Holds a metal-only revision to its start: the same cells, fill included, in the same
places and sizes, the same power grid, and the same wires on every net that the change
did not reroute."""
import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            sys.exit(f"FAIL  {path} has no {name} section")
        found[name] = match.group(1)
    return found


def statements(block):
    result = {}
    for statement in block.split(";\n"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        result[name] = statement
    return result


def component(statement):
    words = statement.split()
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    return words[2], place.groups() if place else None


def pins_and_wires(statement):
    head, plus, rest = statement.partition(" + ")
    pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
    return pins, re.sub(r"\s+", " ", rest)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--revised", required=True, help="DEF of the revision")
    parser.add_argument("--rerouted", required=True, help="the nets whose pins the change changed, one a line")
    parser.add_argument("--gave-way", help="the nets rerouted to open the way to new pins, one a line")
    parser.add_argument("--report", help="gets the summary of the change")
    args = parser.parse_args()

    start = sections(args.start)
    revised = sections(args.revised)
    changed = {line.strip().replace("\\", "") for line in open(args.rerouted) if line.strip()}
    gave_way = set()
    if args.gave_way:
        gave_way = {line.strip().replace("\\", "") for line in open(args.gave_way) if line.strip()}
    rerouted = changed | gave_way
    failures = []
    summary = []

    before = statements(start["COMPONENTS"])
    after = statements(revised["COMPONENTS"])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    moved = []
    resized = []
    for name in set(before) & set(after):
        master_before, place_before = component(before[name])
        master_after, place_after = component(after[name])
        if master_before != master_after:
            resized.append(name)
        if place_before != place_after:
            moved.append(name)
    fill = sum(1 for name in before if "sg13g2_fill" in before[name])
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"cells {label} {len(names)}")
        summary.append(f"cells {label} {len(names)}")
        if names:
            failures.append(f"{len(names)} cells {label}, first {names[0]}")
    print(f"cells {len(before)} in the start, {fill} of them fill")
    fill_after = sum(1 for name in after if "sg13g2_fill" in after[name])
    summary.append(f"fill cells {fill} in the start, {fill_after} in the revision")

    if start["SPECIALNETS"] != revised["SPECIALNETS"]:
        failures.append("the power grid differs")
    if start["PINS"] != revised["PINS"]:
        failures.append("the pins differ")

    before = statements(start["NETS"])
    after = statements(revised["NETS"])
    changed_pins = []
    changed_wires = []
    for name, statement in after.items():
        plain = name.replace("\\", "")
        if name not in before:
            if plain not in rerouted:
                changed_pins.append(name)
            continue
        pins_before, wires_before = pins_and_wires(before[name])
        pins_after, wires_after = pins_and_wires(statement)
        if pins_before != pins_after and plain not in rerouted:
            changed_pins.append(name)
        elif wires_before != wires_after and plain not in rerouted:
            changed_wires.append(name)
    gone = sorted(set(before) - set(after))
    print(f"nets {len(after)}, rerouted by the change {len(rerouted)}")
    print(f"nets outside the change with other pins {len(changed_pins)}, with other wires {len(changed_wires)}, "
          f"removed {len(gone)}")
    summary.append(f"nets rerouted {len(rerouted)}: {len(changed)} with changed pins, {len(gave_way)} giving way at new pins")
    summary.append(f"nets outside the change with other wires {len(changed_wires)}, with other pins {len(changed_pins)}")
    for name in changed_wires[:20]:
        print(f"  wires changed: {name}")
    if changed_pins:
        failures.append(f"{len(changed_pins)} nets changed pins without being rerouted, first {changed_pins[0]}")
    if changed_wires:
        failures.append(f"{len(changed_wires)} nets outside the change have other wires, first {changed_wires[0]}")
    if gone:
        failures.append(f"{len(gone)} nets removed, first {gone[0]}")

    if args.report:
        # a spare is used where one of its pins is on another net than in the start
        def spare_pins(nets):
            found = {}
            for name, statement in nets.items():
                for inst, pin in pins_and_wires(statement)[0]:
                    if inst.startswith("spare_"):
                        found[(inst, pin)] = name
            return found
        pins_before = spare_pins(before)
        pins_after = spare_pins(after)
        used = {}
        for inst, pin in set(pins_before) | set(pins_after):
            if pins_before.get((inst, pin)) != pins_after.get((inst, pin)) and "tie" not in inst:
                used[inst] = re.match(r"spare_(?:g\d+|h\d+|b\d+|regs)_([a-z0-9]+)_\d+$", inst).group(1)
        kinds = {}
        for kind in used.values():
            kinds[kind] = kinds.get(kind, 0) + 1
        with open(args.report, "w") as out:
            for kind in sorted(kinds):
                out.write(f"spares used {kind} {kinds[kind]}\n")
            out.write(f"spares used {len(used)}\n")
            out.write("\n".join(summary) + "\n")
            out.write("comparison " + ("FAIL: " + "; ".join(failures) if failures else "PASS") + "\n")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(1)
    print("PASS  no cell added, moved, resized or removed; grid, pins and the wires of "
          f"{len(after) - len(rerouted)} nets unchanged")


if __name__ == "__main__":
    main()
