#!/usr/bin/env python3
"""Tabulate the single-bit loads of every SRAM word from the REACH lines of testbench logs."""

import argparse
import pathlib
import re
import sys

GROUPS = [
    ("capture banks", r"u_capture\.u_bank\d"),
    ("reference banks", r"u_correlator\.g_bank\[\d\]\.u_ref"),
    ("nominal weights", r"u_renorm\.u_nominal_mem"),
    ("estimate", r"u_estimate\.u_mem"),
    ("correction", r"u_solver\.u_corr_mem"),
]
LINE = re.compile(r"^REACH (\S+)\.u_word_monitor\S* read([\d ]*) data([\d ]*) address([\d ]*)$")


def read_log(path):
    wrappers = {}
    text = path.read_text(errors="replace")
    if "BENCH PASS" not in text:
        raise ValueError(f"{path} holds no BENCH PASS")
    for line in text.splitlines():
        match = LINE.match(line.strip())
        if match:
            wrappers[match.group(1)] = [[int(count) for count in match.group(index).split()] for index in (2, 3, 4)]
    if not wrappers:
        raise ValueError(f"{path} holds no REACH line")
    return wrappers


def merge(logs):
    total = {}
    for wrappers in logs:
        for name, fields in wrappers.items():
            if name not in total:
                total[name] = [[0] * len(field) for field in fields]
            for kept, field in zip(total[name], fields):
                for index, count in enumerate(field):
                    kept[index] += count
    return total


def group_of(name):
    for group, pattern in GROUPS:
        if re.search(pattern, name):
            return group
    raise ValueError(f"no group for wrapper {name}")


def table(title, counts):
    rows = []
    for group, _ in GROUPS:
        names = sorted(name for name in counts if group_of(name) == group)
        reached = [0, 0, 0]
        possible = [0, 0, 0]
        for name in names:
            for field in range(3):
                reached[field] += sum(1 for count in counts[name][field] if count)
                possible[field] += len(counts[name][field])
        rows.append((group, len(names), *(f"{reached[field]} of {possible[field]}" for field in range(3))))
    print(title)
    print(f"{'memory':18} {'wrappers':>8} {'read data':>14} {'write data':>14} {'address':>12}")
    for row in rows:
        print(f"{row[0]:18} {row[1]:>8} {row[2]:>14} {row[3]:>14} {row[4]:>12}")
    print()


def misses(counts):
    for name in sorted(counts):
        labels = ("read", "data", "address")
        parts = []
        for label, field in zip(labels, counts[name]):
            missed = [index for index, count in enumerate(field) if count == 0]
            if missed:
                parts.append(f"{label} {','.join(str(index) for index in missed)}")
        if parts:
            print(f"{name}: {'; '.join(parts)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=pathlib.Path, help="folder of <run>.log files")
    parser.add_argument("--new", nargs="*", default=["words"], help="runs shown apart from the others")
    arguments = parser.parse_args()

    paths = sorted(arguments.logs.glob("*.log"))
    logs = {path.stem: read_log(path) for path in paths if path.stem != "verilator_build"}
    if not logs:
        print(f"FAIL no run logs in {arguments.logs}")
        return 1
    before = [wrappers for run, wrappers in logs.items() if run not in arguments.new]
    table(f"runs without {', '.join(arguments.new)} ({len(before)})", merge(before))
    for run in arguments.new:
        table(f"run {run}", merge([logs[run]]))
    everything = merge(logs.values())
    table(f"all {len(logs)} runs", everything)
    print("bits not reached by any run (read-data and write-data bits from bit 0, address bits from bit 0):")
    misses(everything)
    return 0


if __name__ == "__main__":
    sys.exit(main())
