#!/usr/bin/env python3
"""Holds the read data of a metal-only revision to the register file's spare cluster: every
cell between a register's old data net and its data pin is a spare of the cluster."""
import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q"}


def nets_of(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL  {path} has no NETS section")
    pins = {}
    members = {}
    for statement in match.group(1).split(";\n"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1].replace("\\", "")
        head = statement.partition(" + ")[0]
        found = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        members[name] = found
        for inst, pin in found:
            pins[(inst, pin)] = name
    return pins, members


def bits(text):
    low, _, high = text.partition("-")
    return range(int(low), int(high or low) + 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--registers", required=True, help="register name with [*] for the bit")
    parser.add_argument("--bits", required=True, help="range of bits, as 0-15")
    parser.add_argument("--cluster", required=True, help="name prefix of the cluster's spares")
    args = parser.parse_args()

    start_pins, start_members = nets_of(args.start)
    pins, members = nets_of(args.revised)
    instances = {inst for inst, pin in pins}
    inputs_of = {}
    for (inst, pin), net in pins.items():
        if pin not in OUTPUTS:
            inputs_of.setdefault(inst, []).append(net)
    failures = []
    used = set()
    for bit in bits(args.bits):
        register = args.registers.replace("[*]", f"[{bit}]")
        # the register's own tie cell shares its name up to the suffix
        matches = [inst for inst in instances if inst.split("$")[0] == register and (inst, "D") in pins]
        if len(matches) != 1:
            failures.append(f"{register}: {len(matches)} instances")
            continue
        flop = matches[0]
        old = start_pins.get((flop, "D"))
        new = pins.get((flop, "D"))
        if old is None or new is None:
            failures.append(f"{register}: no net on D")
            continue
        if old == new:
            failures.append(f"{register}: D still on its old net {old}, no read term")
            continue

        # back from D through the spares that lie between D and the old net
        def path_cells(net, seen):
            if net == old:
                return set(), True
            drivers = [(inst, pin) for inst, pin in members.get(net, []) if pin in OUTPUTS]
            if len(drivers) != 1 or drivers[0][0] in seen or not drivers[0][0].startswith("spare_"):
                return set(), False
            inst = drivers[0][0]
            found = set()
            reached = False
            for other in inputs_of.get(inst, []):
                cells, hit = path_cells(other, seen | {inst})
                if hit:
                    found |= cells | {inst}
                    reached = True
            return found, reached

        cells, reached = path_cells(new, set())
        if not reached:
            failures.append(f"{register}: the old data net {old} does not reach D")
            continue
        outside = sorted(cell for cell in cells if not cell.startswith(args.cluster))
        used |= cells
        print(f"{register}: {' '.join(sorted(cells))}")
        if outside:
            failures.append(f"{register}: read data through {', '.join(outside)}, outside the cluster")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(1)
    print(f"PASS  the read data of {len(bits(args.bits))} bits passes {len(used)} cells, all of {args.cluster}*")


if __name__ == "__main__":
    main()
