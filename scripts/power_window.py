#!/usr/bin/env python3
"""Check a window run of the power bench and write its SAIF with the window's own duration."""

import argparse
import re
import sys
from pathlib import Path

WINDOW_LINE = re.compile(r"^POWER WINDOW (\S+) (\S+) (\S+) passes (\d+) (\d+)$", re.M)
TIMES = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")


def expected_passes(window):
    if window in ("whole", "tail"):
        return 4, 4
    if window == "load":
        return 1, 0
    found = re.fullmatch(r"pass([1-4])", window)
    if not found:
        sys.exit(f"FAIL unknown window {window}")
    return int(found[1]), int(found[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    log = Path(args.log).read_text()
    found = WINDOW_LINE.findall(log)
    if len(found) != 1 or found[0][0] != args.window:
        sys.exit(f"FAIL {args.log}: no single POWER WINDOW line for {args.window}")
    _, start, end, starts, dones = found[0]
    start_ps = round(float(start) * 1000)
    end_ps = round(float(end) * 1000)
    if end_ps <= start_ps:
        sys.exit(f"FAIL {args.window}: the window closes at {end} ns, not after it opens at {start} ns")
    if (int(starts), int(dones)) != expected_passes(args.window):
        sys.exit(f"FAIL {args.window}: {starts} pass starts and {dones} pass ends seen at its close")
    if args.window in ("whole", "tail") and "BENCH PASS" not in log:
        sys.exit(f"FAIL {args.log}: the run did not end on BENCH PASS")

    # Verilator writes the time from 0 as DURATION and counts T0 from 0 as well,
    # while T1, TZ, TX and the toggles start at the dump. Both are moved to the
    # window's opening.
    duration = end_ps - start_ps
    lines = []
    nets = 0
    for number, line in enumerate(Path(args.saif).read_text().splitlines(), 1):
        header = re.match(r"^\(DURATION (\d+)\)$", line)
        if header:
            if int(header[1]) != end_ps:
                sys.exit(f"FAIL {args.saif}: DURATION {header[1]} ps against a close at {end_ps} ps")
            line = f"(DURATION {duration})"
        times = TIMES.search(line)
        if times:
            low, high, floating, unknown = (int(value) for value in times.groups())
            if low + high + floating + unknown != end_ps or low < start_ps:
                sys.exit(f"FAIL {args.saif} line {number}: times do not add up to the run")
            line = line.replace(f"(T0 {low})", f"(T0 {low - start_ps})", 1)
            nets += 1
        lines.append(line)
    if not nets:
        sys.exit(f"FAIL {args.saif}: no net activity")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.window}: {float(start):.3f} to {float(end):.3f} ns, {nets} nets")


if __name__ == "__main__":
    main()
