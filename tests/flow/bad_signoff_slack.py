#!/usr/bin/env python3
"""Passes only if the sign-off comparison fails on doctored copies of the sign-off's slack tables."""
import argparse
import os
import re
import shutil
import subprocess
import sys

COMPARE = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "compare_signoff.py")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def run(check, signoff):
    result = subprocess.run([sys.executable, COMPARE, "--check", check, "--signoff", signoff,
                             "--revision", "doctored"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def shift_output(text):
    match = re.search(r"^slack\tmax\toutput setup\t1\t(\S+)\t(\S+)\t", text, re.M)
    slack = float(match.group(1)) - 0.1
    row = match.group(0).replace(match.group(1), f"{slack:.6f}", 1)
    return text.replace(match.group(0), row, 1), f"slow setup {match.group(2)}: model"


def cut_row(text):
    match = re.search(r"^slack\tmin\thold\t0\t\S+\t", text, re.M)
    return text.replace(match.group(0), match.group(0)[:-1], 1), "not a slack row"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, help="folder of the model check results")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder")
    parser.add_argument("--out", required=True, help="folder for the doctored copies")
    args = parser.parse_args()

    status, original = run(args.check, args.signoff)
    if status not in (0, 1) or not re.search(r"^\d+ passed, \d+ failed$", original, re.M):
        print(f"FAIL  the comparison of the undoctored tables exited {status}")
        print(original[-2000:])
        return 1

    failed = 0
    for name, doctor in (("shifted_output", shift_output), ("cut_row", cut_row)):
        folder = os.path.join(args.out, name)
        shutil.rmtree(folder, ignore_errors=True)
        for corner in CORNERS:
            os.makedirs(os.path.join(folder, "func", corner))
            shutil.copy(os.path.join(args.signoff, "func", corner, "sta.tsv"), os.path.join(folder, "func", corner))
        table = os.path.join(folder, "func", CORNERS[0], "sta.tsv")
        with open(table) as file:
            text, expected = doctor(file.read())
        with open(table, "w") as file:
            file.write(text)

        status, output = run(args.check, folder)
        message = next((line for line in output.splitlines()
                        if line.startswith("FAIL") and expected in line and line not in original), None)
        if status == 1 and message:
            print(f"pass  {name}: {message}")
        else:
            print(f"FAIL  {name}: exit {status} without a new failure naming '{expected}'")
            print(output[-2000:])
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
