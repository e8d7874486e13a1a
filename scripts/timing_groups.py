#!/usr/bin/env python3
"""Groups the failing setup ends of a timing report by unit and by cause.

Cell delays of logic count as logic, net delays and buffers as wire. The cause
is taken in this order: recovery check, a port at either end, an SRAM output at
the start, a clock gate enable at the end, a path whose wire share is over a
fifth or that has one net over 0.25 ns, and else the depth of its logic.
"""
import argparse
import collections
import re
import sys

ROW = re.compile(r"^\s*(\d+\s+)?(?:-?[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")


def parse(path):
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint"):
            continue
        start = re.search(r"Startpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block)
        end = re.search(r"Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not (start and end and slack):
            sys.exit(f"timing_groups: unparsed path in {path}: {block[:200]}")
        launch = block.split("data arrival time")[0]
        rows = [ROW.match(line) for line in launch.splitlines()]
        rows = [(row.group(5), row.group(6), float(row.group(3)), row.group(1) is not None) for row in rows if row]
        first = next((index for index, row in enumerate(rows) if row[0].startswith(start.group(1) + "/")), None)
        data = rows[first + 1:] if first is not None else rows
        repeater = lambda row: re.match(r"sg13g2_(buf|dlygate)", row[1]) is not None
        logic = sum(row[2] for row in data if row[3] and not repeater(row))
        wire = sum(row[2] for row in data if not row[3] or repeater(row))
        longest = max([row[2] for row in data if not row[3]] or [0.0])
        paths.append({
            "start": start.group(1), "start_kind": start.group(2), "end": end.group(1), "end_kind": end.group(2),
            "slack": float(slack.group(1)), "logic": logic, "wire": wire, "longest": longest,
            "cells": sum(1 for row in data if row[3]), "first_cell": data[0][1] if data else "",
            "recovery": "recovery" in block,
        })
    return paths


def unit(name):
    parts = name.split("/")[0].split(".")
    if parts[0] == "u_correlator" and len(parts) > 2 and parts[1].startswith("g_lane"):
        return "u_correlator lanes"
    if parts[0] == "u_correlator" and len(parts) > 2 and parts[1].startswith("g_bank"):
        return "u_correlator banks"
    return parts[0] if len(parts) > 1 else "top"


def cause(path):
    if path["recovery"]:
        return "reset recovery"
    if "input port" in path["start_kind"] or "output port" in path["end_kind"]:
        return "port budget"
    if path["first_cell"].startswith("RM_IHPSG13"):
        return "SRAM read"
    if path["end"].endswith("/GATE"):
        return "clock gate enable"
    if path["wire"] > 0.2 * (path["logic"] + path["wire"]) or path["longest"] > 0.25:
        return "wire or placement"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report_checks -format full_clock_expanded with input pins")
    parser.add_argument("--buses", action="store_true", help="list the failing registers of each group")
    args = parser.parse_args()
    paths = parse(args.report)
    if not paths:
        print("0 failing ends")
        return
    groups = collections.defaultdict(list)
    for path in paths:
        groups[(unit(path["end"]), cause(path))].append(path)
    order = sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1]))
    print(f"{len(paths)} failing ends, WNS {min(p['slack'] for p in paths):.3f} ns, "
          f"TNS {sum(p['slack'] for p in paths):.3f} ns")
    print(f"{'unit':20s} {'cause':18s} {'ends':>5s} {'WNS':>7s} {'TNS':>8s}  worst path (logic/wire ns, cells)")
    for (name, kind), members in order:
        worst = min(members, key=lambda path: path["slack"])
        print(f"{name:20s} {kind:18s} {len(members):5d} {worst['slack']:7.3f} "
              f"{sum(path['slack'] for path in members):8.3f}  {worst['start']} -> {worst['end']}; "
              f"{worst['logic']:.2f}/{worst['wire']:.2f}, {worst['cells']}")
    if args.buses:
        print()
        for (name, kind), members in order:
            worst = {}
            for path in members:
                bus = re.sub(r"\[\d+\]", "[]", path["end"].split("/")[0])
                bus = re.sub(r"\$_\w+$", "", bus)
                if bus not in worst or path["slack"] < worst[bus]["slack"]:
                    worst[bus] = path
            counts = collections.Counter(re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "[]", p["end"].split("/")[0]))
                                         for p in members)
            print(f"{name} / {kind}:")
            for bus, path in sorted(worst.items(), key=lambda item: item[1]["slack"]):
                print(f"  {bus:50s} {counts[bus]:4d} {path['slack']:7.3f}  from {path['start']}")


if __name__ == "__main__":
    main()
