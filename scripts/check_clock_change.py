#!/usr/bin/env python3
"""Compares the clock trees of a revised layout with those of its base: no tree cell added,
removed, resized or moved, and every new sink a listed register on a leaf of the base."""
import argparse
import fnmatch
import re
import sys

PORTS = ["clk_core", "clk_reg"]
FOLLOWED = [(re.compile(r"sg13g2_(buf|inv)_\d+|sg13g2_dlygate\w+"), "A"), (re.compile(r"sg13g2_s?lgcp_\d+"), "CLK")]
OUTPUTS = {"X", "Y", "GCLK"}


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        components[words[1]] = (words[2], place.groups() if place else None)
    nets = {}
    for statement in statements(text, "NETS"):
        nets[statement.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    return components, nets


def clock_trees(components, nets):
    """Tree cells with their input net, and every tree net with its loads, from the clock ports."""
    net_of = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net
    queue = [net for net, pins in nets.items() if ("PIN", PORTS[0]) in pins or ("PIN", PORTS[1]) in pins]
    cells, tree = {}, {}
    while queue:
        net = queue.pop()
        if net in tree:
            continue
        tree[net] = []
        for owner, pin in nets[net]:
            if owner == "PIN":
                continue
            master = components.get(owner, ("", None))[0]
            if any(pattern.fullmatch(master) and pin == input_pin for pattern, input_pin in FOLLOWED):
                cells[owner] = net
                outputs = [net_of[(owner, out)] for out in OUTPUTS if (owner, out) in net_of]
                queue += outputs
                tree[net].append((owner, pin, "cell"))
            elif pin not in OUTPUTS:
                tree[net].append((owner, pin, "sink"))
    return cells, tree


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--revised", required=True, help="routed DEF of the revision")
    sinks_given = parser.add_mutually_exclusive_group(required=True)
    sinks_given.add_argument("--new-sinks", nargs="+", help="patterns of the registers that may join the tree")
    sinks_given.add_argument("--no-new-sink", action="store_true", help="the revision adds no sink, as a metal-only change")
    parser.add_argument("--max-fanout", type=int, default=8)
    args = parser.parse_args()

    base_components, base_nets = read_def(args.base)
    components, nets = read_def(args.revised)
    base_cells, base_tree = clock_trees(base_components, base_nets)
    cells, tree = clock_trees(components, nets)
    failures = []

    # the tree cells of the base, unchanged
    for cell in sorted(set(base_cells) | set(cells)):
        if cell not in cells:
            failures.append(f"tree cell {plain(cell)} is gone")
        elif cell not in base_cells:
            failures.append(f"tree cell {plain(cell)} ({components[cell][0]}) is new")
        elif base_components[cell] != components[cell]:
            failures.append(f"tree cell {plain(cell)} changed from {base_components[cell]} to {components[cell]}")

    # sinks: those of the base on the same nets, the new ones listed and on leaves of the base
    base_sinks = {(owner, pin): net for net, loads in base_tree.items() for owner, pin, kind in loads if kind == "sink"}
    sinks = {(owner, pin): net for net, loads in tree.items() for owner, pin, kind in loads if kind == "sink"}
    for sink, net in base_sinks.items():
        if sinks.get(sink) != net:
            failures.append(f"sink {plain(sink[0])}/{sink[1]} moved from {net} to {sinks.get(sink)}")
    new = sorted(sink for sink in sinks if sink not in base_sinks)
    listed = [name for name in components
              if any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in args.new_sinks or [])]
    for name in listed:
        if (name, "CLK") not in sinks:
            failures.append(f"listed register {plain(name)} is not on a clock tree")
    for owner, pin in new:
        net = sinks[(owner, pin)]
        if owner not in listed:
            failures.append(f"new sink {plain(owner)}/{pin} is not listed")
            continue
        if net not in base_tree:
            failures.append(f"new sink {plain(owner)}/{pin} is on {net}, which is no net of the base tree")
        elif any(kind == "cell" for _, _, kind in base_tree[net]):
            failures.append(f"new sink {plain(owner)}/{pin} is on {net}, which drove tree cells in the base")
        print(f"new sink {plain(owner)}/{pin} on {net}, {len(tree[net])} loads")

    for net, loads in tree.items():
        if len(loads) > args.max_fanout:
            failures.append(f"clock net {net} has {len(loads)} loads (at most {args.max_fanout})")

    print(f"tree cells: {len(base_cells)} in the base, {len(cells)} in the revision; "
          f"sinks: {len(base_sinks)} in the base, {len(new)} new")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"clock tree change: {len(failures)} failures")
        return 1
    if args.no_new_sink:
        print("clock tree change: the base tree unchanged, with its sinks and no new one")
        return 0
    if not new:
        print("FAIL no new sink on the tree")
        return 1
    print("clock tree change: the base tree unchanged, every new sink on a leaf")
    return 0


if __name__ == "__main__":
    sys.exit(main())
