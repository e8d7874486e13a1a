#!/usr/bin/env python3
"""Doctors a placed DEF and passes only if the floorplan check fails on each fault."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_floorplan.py")


def doctor(text, die_width, die_height):
    faults = []

    # an estimate memory turned a quarter
    text, count = re.subn(r"(- u_estimate\S*u_sram \S+ \+ FIXED \( -?\d+ -?\d+ \)) N ;", r"\1 E ;", text, count=1)
    faults.append(("in orientation E", count))

    # a reference bank moved into the keep-out
    x, y = int((die_width - 300) * 1000), int((die_height - 200) * 1000)
    text, count = re.subn(r"(- u_correlator\S*g_bank\\\[0\\\]\S*u_sram \S+ \+ FIXED) \( -?\d+ -?\d+ \)",
                          rf"\1 ( {x} {y} )", text, count=1)
    faults.append(("in the keep-out", count))

    # a capture pin on the south edge
    text, count = re.subn(r"(- cap0_tvalid .*?\+ PLACED) \( -?\d+ (-?\d+) \)", r"\1 ( 300000 360 )",
                          text, count=1, flags=re.S)
    faults.append(("pin cap0_tvalid not on the west edge", count))

    # a strap on TopMetal2
    text, count = re.subn(r"(^SPECIALNETS .*?\+ ROUTED )", r"\1TopMetal2 2000 + SHAPE STRIPE ( 10000 20000 ) ( 500000 20000 )\n      NEW ",
                          text, count=1, flags=re.S | re.M)
    faults.append(("on TopMetal2", count))

    # the spare flip-flops renamed as ordinary ones, so that the chains that
    # took them are longer than the stitcher's balance allows
    text, count = re.subn(r"\bspare_(g\d\d|regs)_dff_", r"extra_\1_dff_", text)
    faults.append(("core chains unbalanced", min(count, 1)))
    return text, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    text = open(args.placed).read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    doctored, faults = doctor(text, int(die.group(1)) / 1000, int(die.group(2)) / 1000)
    missing = [message for message, count in faults if count != 1]
    if missing:
        print(f"could not doctor the DEF for: {', '.join(missing)}")
        return 1

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "doctored.def")
        with open(path, "w") as out:
            out.write(doctored)
        result = subprocess.run([sys.executable, CHECK, "--placed", path, "--settings", args.settings],
                                capture_output=True, text=True)
    print(result.stdout[-3000:])
    found = [message for message, _ in faults if message in result.stdout]
    for message, _ in faults:
        print(f"{'caught' if message in found else 'MISSED'}: {message}")
    if result.returncode != 1 or len(found) != len(faults):
        print("the floorplan check did not fail as it should")
        return 1
    print("the floorplan check failed on every doctored fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
