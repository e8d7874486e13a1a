#!/usr/bin/env python3
"""Copy a stitched netlist with the scan inputs of two flops in different chains swapped."""

import argparse
import pathlib
import re
import sys


def scan_input(text, flop):
    """Span of the net on the SCD pin of one instance."""
    start = text.find(f"\\{flop} ")
    if start < 0:
        start = re.search(rf"\s{re.escape(flop)}\s*\(", text).start()
    end = text.index(";", start)
    match = re.search(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[start:end])
    if match is None:
        raise SystemExit(f"no SCD pin on {flop}")
    return start + match.start(1), start + match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="chain list of the traced netlist")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--first", default="3:40", help="chain:position of one flop")
    parser.add_argument("--second", default="4:100", help="chain:position of the other")
    arguments = parser.parse_args()

    chains = {}
    for line in arguments.chains.read_text().splitlines():
        label, _, flops = line.partition(":")
        chains[int(label.split()[1])] = flops.split()

    picked = []
    for choice in (arguments.first, arguments.second):
        chain, position = (int(field) for field in choice.split(":"))
        picked.append(chains[chain][position])

    text = arguments.netlist.read_text()
    first = scan_input(text, picked[0])
    second = scan_input(text, picked[1])
    if first > second:
        first, second = second, first
    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:]

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"{arguments.out}: SCD of {picked[0]} and {picked[1]} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
