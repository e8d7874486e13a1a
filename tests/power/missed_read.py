#!/usr/bin/env python3
"""Copy the RTL with the reference banks' read-data gate missing the reads of odd addresses."""
import argparse
import pathlib
import shutil
import sys

FILE = "cal_sram_512x16.sv"
ENABLE = "      .enable(read_done),\n"
MISSED = "      .enable(read_done & ~address_q[0]),\n"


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
        print(f"FAIL  the enable of the read-data gates is not in {FILE} as expected")
        return 1
    path.write_text(text.replace(ENABLE, MISSED))
    (out / "change.txt").write_text(
        f"{FILE}: the read-data gate of the reference banks misses the reads of odd addresses\n")
    print(f"copy in {out}, with the read-data gate of {FILE} missing the reads of odd addresses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
