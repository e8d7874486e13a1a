#!/usr/bin/env python3
"""Shows the floorplan check of a revision failing against a copy of its scan chain report in
which chain 0 is one flop longer."""
import argparse
import os
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_floorplan.py")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report of the revision")
    parser.add_argument("--out", required=True, help="folder for the doctored report")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lines = open(args.chains).read().splitlines()
    words = lines[1].split()
    expected = f"chain 0 holds {words[2]} flops"
    words[2] = str(int(words[2]) + 1)
    lines[1] = " ".join(words)
    path = os.path.join(args.out, "scan_chains.rpt")
    open(path, "w").write("\n".join(lines) + "\n")

    result = subprocess.run([sys.executable, CHECK, "--placed", args.placed, "--synthesized", args.synthesized,
                             "--settings", args.settings, "--chains", path], capture_output=True, text=True)
    message = next((line for line in result.stdout.splitlines() if expected in line), None)
    if result.returncode == 1 and message:
        print(f"pass  longer chain 0: {message}")
        return 0
    print(f"FAIL  longer chain 0: exit {result.returncode} without '{expected}'")
    print(result.stdout[-2000:] + result.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
