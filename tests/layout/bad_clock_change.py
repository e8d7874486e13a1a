#!/usr/bin/env python3
"""Shows the clock tree change check failing on copies of the revised DEF with a new sink moved
to the root net of clk_core and with one tree buffer resized."""
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_clock_change.py")


def move_sink(text, patterns):
    """The clock pin of write_clipped leaves its leaf for the net at the clk_core port."""
    register = re.search(r"\( (u_estimate\.write_clipped\S*) CLK \)", text).group(1)
    text = text.replace(f" ( {register} CLK )", "", 1)
    root = re.search(r"^\s*- (\S+) \( PIN clk_core \)", text, re.M).group(1)
    return text.replace(f"- {root} ( PIN clk_core )", f"- {root} ( PIN clk_core ) ( {register} CLK )", 1), \
        f"is on {root}, which drove tree cells in the base"


def resize_buffer(text, patterns):
    match = re.search(r"^(\s*- (clkbuf_leaf_\S+) )sg13g2_buf_(\d+)", text, re.M)
    return text.replace(match.group(0), f"{match.group(1)}sg13g2_buf_16", 1), f"tree cell {match.group(2)} changed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--new-sinks", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the doctored copies")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.revised).read()

    failed = 0
    for name, doctor in (("moved_sink", move_sink), ("resized_buffer", resize_buffer)):
        doctored, expected = doctor(text, args.new_sinks)
        path = os.path.join(args.out, f"{name}.def")
        open(path, "w").write(doctored)
        result = subprocess.run([sys.executable, CHECK, "--base", args.base, "--revised", path,
                                 "--new-sinks", *args.new_sinks], capture_output=True, text=True)
        message = next((line for line in result.stdout.splitlines() if expected in line), None)
        if result.returncode == 1 and message:
            print(f"pass  {name}: {message}")
        else:
            print(f"FAIL  {name}: exit {result.returncode} without '{expected}'")
            print(result.stdout[-2000:] + result.stderr)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
