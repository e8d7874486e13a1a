#!/usr/bin/env python3
"""Shows the checks of a metal-only revision failing on doctored copies of its DEF: one with
a cell moved by a site and a wire of an untouched net shifted, one whose read data passes a
spare from outside the register file's cluster."""
import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parents[2] / "scripts"


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--gave-way", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--bits", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = open(args.revised).read()
    rerouted = {line.strip().replace("\\", "") for name in (args.rerouted, args.gave_way)
                for line in open(name) if line.strip()}
    failed = 0

    # a base cell one site to the east, and the first segment of an untouched net moved
    components = text.index("\nCOMPONENTS")
    match = re.compile(r"^(\s*- (u_\S+) \S+ .*?\+ PLACED \( )(\d+)( \d+ \))", re.M).search(text, components)
    cell = match.group(2)
    doctored = text[:match.start(3)] + str(int(match.group(3)) + 480) + text[match.end(3):]
    nets = doctored.index("\nNETS")
    for found in re.compile(r"^\s*- (\S+) .*?\+ ROUTED (\S+) \( (\d+) (\d+) \)", re.M | re.S).finditer(doctored, nets):
        if found.group(1).replace("\\", "") not in rerouted and ";" not in doctored[found.start():found.start(3)]:
            net = found.group(1)
            doctored = doctored[:found.start(3)] + str(int(found.group(3)) + 420) + doctored[found.end(3):]
            break
    else:
        sys.exit("FAIL  no routed net outside the change to doctor")
    copy = out / "moved.def"
    copy.write_text(doctored)
    status, log = run([sys.executable, str(HERE / "check_metal_change.py"), "--start", args.start,
                       "--revised", str(copy), "--rerouted", args.rerouted, "--gave-way", args.gave_way])
    (out / "moved.log").write_text(log)
    wanted = ["cells moved 1", f"other wires, first {net}"]
    if status == 1 and all(word in log for word in wanted):
        print(f"pass  frozen check fails on {cell} moved by a site and a wire of {net} shifted")
    else:
        print(f"FAIL  frozen check on the doctored copy: exit {status}, log {out / 'moved.log'}")
        failed += 1

    # the cluster's spare on one read data bit renamed as a spare of a group
    status, log = run([sys.executable, str(HERE / "check_spare_cluster.py"), "--start", args.start,
                       "--revised", args.revised, "--registers", args.registers, "--bits", args.bits,
                       "--cluster", args.cluster])
    lines = [line for line in log.splitlines() if ": " in line and args.cluster in line]
    if status != 0 or not lines:
        sys.exit(f"FAIL  the cluster check does not pass on {args.revised}, so it cannot be doctored")
    register, cells = lines[0].split(": ", 1)
    spare = cells.split()[0]
    outsider = "spare_g99_" + spare[len(args.cluster):]
    copy = out / "outside.def"
    copy.write_text(re.sub(rf"(?<![\w.]){re.escape(spare)}(?![\w])", outsider, text))
    status, log = run([sys.executable, str(HERE / "check_spare_cluster.py"), "--start", args.start,
                       "--revised", str(copy), "--registers", args.registers, "--bits", args.bits,
                       "--cluster", args.cluster])
    (out / "outside.log").write_text(log)
    if status == 1 and f"{register}: read data through {outsider}" in log:
        print(f"pass  cluster check fails on {register} read through {outsider}")
    else:
        print(f"FAIL  cluster check on the doctored copy: exit {status}, log {out / 'outside.log'}")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
