#!/usr/bin/env python3
"""Copy the RTL with the reset taken off the capture ready flop, for a run of the check that has to fail."""

import argparse
import pathlib
import re
import shutil
import sys

RESET_LINE = re.compile(r"^\s*ready\[port\]\s*<=\s*1'b0;\n", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    shutil.copytree(arguments.rtl, arguments.out)
    capture = arguments.out / "cal_capture.sv"
    text, count = RESET_LINE.subn("", capture.read_text())
    if count != 1:
        print(f"FAIL found {count} reset assignments of ready[port] in {capture}, expected 1")
        return 1
    capture.write_text(text)
    print(f"{capture}: reset of ready[port] removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
