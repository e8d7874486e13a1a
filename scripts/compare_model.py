#!/usr/bin/env python3
"""Compare port slacks of the timing model in a top with those of the flat block."""

import argparse
import sys
from pathlib import Path

# A model may read at most this much better than the block on any port, and
# at most this much worse. Behind a driver it may read up to 15 ps better,
# because the driver sees the clock pin's whole wire as one capacitance (79 fF
# on clk_core) and is slower there than on the block's distributed wire.
OPTIMISM_NS = {"bare": 0.005, "driven": 0.015}
PESSIMISM_NS = 0.050

GROUPS = [
    ("capture inputs", lambda port, way: port.startswith("cap") and way == "input"),
    ("capture ready", lambda port, way: port.startswith("cap") and way == "output"),
    ("weight ready", lambda port, way: port == "wgt_ready"),
    ("weight outputs", lambda port, way: port.startswith("wgt_") and way == "output"),
    ("register inputs", lambda port, way: port.startswith("reg_") and way == "input"),
    ("register outputs", lambda port, way: port.startswith("reg_") and way == "output"),
    ("resets", lambda port, way: port.startswith("rst_")),
    ("scan and test", lambda port, way: port.startswith(("scan_", "test_"))),
]
# The reset ports carry only a set_max_delay that ignores clock latency, which
# a model keeps as a setup arc against the clock pin, so they are shown and
# not judged.
SHOWN_ONLY = {"resets"}


def read(path):
    slacks = {}
    for line in path.read_text().splitlines():
        port, way, setup, hold = line.split()
        slacks[port] = (way, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    return slacks


def group_of(port, way):
    return next(name for name, test in GROUPS if test(port, way))


def fmt(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--variants", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--revision", required=True)
    args = parser.parse_args()

    print(f"timing model against the flat block, {args.revision}, functional mode")
    print("port slacks in ns; difference is model less block")
    failures = []
    judged = 0
    misses = 0
    for variant in args.variants:
        for corner in args.corners:
            block = read(args.folder / f"block.{variant}.{corner}.txt")
            model = read(args.folder / f"model.{variant}.{corner}.txt")
            print()
            optimism = OPTIMISM_NS[variant]
            print(f"{variant} inputs, {corner} corner, bounds {-PESSIMISM_NS:+.3f} to {optimism:+.3f} ns")
            print(f"{'ports':18} {'count':>5} {'setup block':>11} {'model':>7} {'worst diff':>10} "
                  f"{'hold block':>10} {'model':>7} {'worst diff':>10}")
            if set(block) != set(model):
                failures.append(f"{variant} {corner}: ports differ: {sorted(set(block) ^ set(model))}")
                continue
            rows = {}
            for port in sorted(block):
                way = block[port][0]
                rows.setdefault(group_of(port, way), []).append(port)
            for name, _ in GROUPS:
                ports = rows.get(name, [])
                if not ports:
                    continue
                cells = []
                for index, check in ((1, "setup"), (2, "hold")):
                    pairs = [(port, block[port][index], model[port][index]) for port in ports]
                    timed = [(port, b, m) for port, b, m in pairs if b is not None and m is not None]
                    odd = [port for port, b, m in pairs if (b is None) != (m is None)]
                    if odd:
                        failures.append(f"{variant} {corner} {check}: timed on one side only: {', '.join(odd)}")
                    if not timed:
                        cells += ["-", "-", "-"]
                        continue
                    worst_block = min(b for _, b, _ in timed)
                    worst_model = min(m for _, _, m in timed)
                    port, b, m = max(timed, key=lambda item: abs(item[2] - item[1]))
                    cells += [fmt(worst_block), fmt(worst_model), f"{m - b:+.3f}"]
                    if name in SHOWN_ONLY:
                        continue
                    for port, b, m in timed:
                        judged += 1
                        if not -PESSIMISM_NS <= m - b <= optimism:
                            misses += 1
                            failures.append(f"{variant} {corner} {check} {port}: block {b:.4f}, model {m:.4f}")
                print(f"{name:18} {len(ports):>5} {cells[0]:>11} {cells[1]:>7} {cells[2]:>10} "
                      f"{cells[3]:>10} {cells[4]:>7} {cells[5]:>10}")
    print()
    print("resets are shown and not judged; scan and test ports are held by case analysis in this mode")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{judged - misses} passed, {len(failures)} failed")
    return 1 if failures or not judged else 0


if __name__ == "__main__":
    sys.exit(main())
