#!/usr/bin/env python3
"""Copy the RTL once for each survivor of the mutant draw, with that one change applied."""

import argparse
import pathlib
import shutil
import sys

# The OR of scan_en and test_mode drives every clock gate, so capture port 0 gets
# its own copy of the OR, with scan_en at 0, through an extra port. The other
# gates keep the original net.
SURVIVORS = {
    "18": {
        "change": "rtl/homespun_cal.sv:62: scan_en stuck at 0 in 'scan_en | test_mode', "
                  "in the logic of u_capture.g_port[0].u_gate.test_enable",
        "edits": [
            ("homespun_cal.sv",
             "    .test_enable(test_enable),\n    .cap0_tdata(cap0_tdata),\n",
             "    .test_enable(test_enable),\n    .test_enable_first(1'b0 | test_mode),\n"
             "    .cap0_tdata(cap0_tdata),\n"),
            ("cal_capture.sv",
             "  input  logic        test_enable,\n",
             "  input  logic        test_enable,\n  input  logic        test_enable_first,\n"),
            ("cal_capture.sv",
             "      .test_enable(test_enable),\n",
             "      .test_enable(port == 0 ? test_enable_first : test_enable),\n"),
        ],
    },
    "20": {
        "change": "rtl/cal_scan_out.sv:10: u_core_reset.test_mode stuck at 1 "
                  "at pin A of u_scan_out.g_chain[7].u_gate",
        "edits": [
            ("cal_scan_out.sv",
             "      .A(test_mode),\n",
             "      .A(chain == 7 ? 1'b1 : test_mode),\n"),
        ],
    },
}


def apply(rtl, out, survivor):
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(rtl, out)
    for name, old, new in survivor["edits"]:
        path = out / name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            print(f"FAIL {path}: the text to change occurs {count} times, expected once: {old.strip()}")
            return False
        path.write_text(text.replace(old, new))
    (out / "change.txt").write_text(survivor["change"] + "\n")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("numbers", nargs="*", default=sorted(SURVIVORS))
    arguments = parser.parse_args()

    for number in arguments.numbers:
        if number not in SURVIVORS:
            print(f"FAIL no change is known for survivor {number}")
            return 1
        if not apply(arguments.rtl, arguments.out / number, SURVIVORS[number]):
            return 1
        print(f"survivor {number}: {arguments.out / number}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
