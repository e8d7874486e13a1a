#!/usr/bin/env python3
"""Copies the RTL with one clock gate's enable missing one of its loads."""
import argparse
import pathlib
import shutil
import sys

FILE = "cal_regs.sv"
ENABLE = "assign config_load = register_write & (select_target | select_min_mag | select_smooth);"
MISSED = "assign config_load = register_write & (select_target | select_min_mag);"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(options.rtl, out)
    path = out / FILE
    text = path.read_text()
    if text.count(ENABLE) != 1:
        print(f"FAIL  the enable of the configuration gate is not in {FILE} as expected")
        return 1
    path.write_text(text.replace(ENABLE, MISSED))
    (out / "change.txt").write_text(f"{FILE}: the configuration gate's enable misses the SMOOTH write\n")
    print(f"copy in {out}, with {FILE}'s configuration gate missing the SMOOTH write")
    return 0


if __name__ == "__main__":
    sys.exit(main())
