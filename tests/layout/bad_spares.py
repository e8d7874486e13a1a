#!/usr/bin/env python3
"""Shows the spare report failing on a copy of a DEF in which the free spares of one type near one
unit are taken: every other one removed, the rest wired to a load of the unit."""
import argparse
import os
import re
import subprocess
import sys

import numpy as np

SCRIPTS = os.path.join(os.path.dirname(__file__), "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
import spare_report  # noqa: E402

LOADS = re.compile(r"sg13g2_(inv|buf)_\d+$")


def run_report(path, settings):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "spare_report.py"), path, "--settings", settings],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def drop_pin(text, inst, pin=None):
    pin = re.escape(pin) if pin else r"\S+"
    return re.subn(rf"\( {re.escape(inst)} {pin} \) ?", "", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF with spares")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--unit", default="u_estimate")
    parser.add_argument("--kind", default="mux2", choices=list(spare_report.KINDS))
    parser.add_argument("--out", required=True, help="folder for the doctored DEF and its report")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    radius = spare_report.read_settings(args.settings)[0]
    expected = f"FAIL {args.unit}: no free {args.kind} within {radius:g} um"
    status, output = run_report(args.def_file, args.settings)
    if expected in output:
        print(f"FAIL  the report of the undoctored DEF already says: {expected}")
        return 1

    # free spares of the type within reach of the unit
    sizes = spare_report.read_sizes(os.path.join(spare_report.KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    components, pins, nets = spare_report.read_def(args.def_file)
    spares = spare_report.spares_of(components, pins, nets, sizes)
    unit = [(name, spare_report.centre(master, at, orient, sizes)) for name, (master, at, orient) in components.items()
            if name.startswith(args.unit + ".") and master in sizes and at is not None]
    points = np.array([at for _, at in unit])
    taken = [(name, at) for name, _, kind, at, free in spares
             if kind == args.kind and free and spare_report.manhattan(np.array([at]), points)[0] <= radius]
    if not taken:
        print(f"FAIL  no free {args.kind} within {radius:g} um of {args.unit} to take")
        return 1

    text = open(args.def_file).read()
    removed, wired = [], []
    loads = [(name, at) for name, at in unit if LOADS.match(components[name][0])]
    for index, (name, at) in enumerate(taken):
        if index % 2 == 0 or not loads:
            text = re.sub(rf"^\s*- {re.escape(name)} \S+ .*;\n", "", text, count=1, flags=re.M)
            text, _ = drop_pin(text, name)
            removed.append(name)
            continue
        # the watched pin (output, diode pin or flop D) joins the input of the nearest unit buffer
        load = min(loads, key=lambda item: abs(item[1][0] - at[0]) + abs(item[1][1] - at[1]))
        loads.remove(load)
        pin = spare_report.KINDS[args.kind][1]
        text, _ = drop_pin(text, name, pin)
        text, _ = drop_pin(text, load[0], "A")
        text = text.replace("\nEND NETS", f"\n    - spare_taken_{index} ( {name} {pin} ) ( {load[0]} A ) + USE SIGNAL ;"
                            "\nEND NETS", 1)
        wired.append(f"{name} to {load[0].replace(chr(92), '')}")
    for name in ("COMPONENTS", "NETS"):
        body = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M).group(1)
        statements = len([s for s in body.split(";") if s.strip()])
        text = re.sub(rf"^{name} \d+ ;", f"{name} {statements} ;", text, count=1, flags=re.M)
    doctored = os.path.join(args.out, "doctored.def")
    open(doctored, "w").write(text)

    status, output = run_report(doctored, args.settings)
    open(os.path.join(args.out, "spare_report.txt"), "w").write(output)
    print(f"took {len(taken)} free {args.kind} within {radius:g} um of {args.unit}: removed {', '.join(removed)}"
          + (f"; wired {', '.join(wired)}" if wired else ""))
    if status == 1 and expected in output:
        print(f"pass  {expected}")
        return 0
    print(f"FAIL  the report exited {status} without '{expected}'")
    print(output[-2000:])
    return 1


if __name__ == "__main__":
    sys.exit(main())
