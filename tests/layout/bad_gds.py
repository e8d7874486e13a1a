#!/usr/bin/env python3
"""Shows the GDS check failing on copies with one TopMetal2 rectangle and one shape in the keep-out."""
import argparse
import os
import subprocess
import sys

import klayout.db as db

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_gds.py")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="homespun_cal")
    parser.add_argument("--out", required=True, help="folder for the doctored copies")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # a 10 um TopMetal2 square over the capture column, and a Metal3 wire
    # piece 20 um inside the keep-out's southwest corner
    keepout_corner = (1458.72, 1043.28)
    cases = {
        "topmetal2": ((134, 0), db.DBox(200, 600, 210, 610), "shapes on TopMetal2 (134/0)"),
        "keepout": ((30, 0), db.DBox(keepout_corner[0] + 20, keepout_corner[1] + 20,
                                     keepout_corner[0] + 22, keepout_corner[1] + 20.2),
                    "30/0: 1 shapes inside the keep-out"),
    }
    failed = 0
    for name, ((layer, datatype), box, expected) in cases.items():
        layout = db.Layout()
        layout.read(args.gds)
        layout.cell(args.top).shapes(layout.layer(layer, datatype)).insert(box)
        path = os.path.join(args.out, f"{name}.gds")
        layout.write(path)
        result = subprocess.run([sys.executable, CHECK, path, "--def", args.def_file, "--top", args.top],
                                capture_output=True, text=True)
        message = next((line for line in result.stdout.splitlines() if expected in line), None)
        if result.returncode == 1 and message:
            print(f"pass  {name}: {message}")
        else:
            print(f"FAIL  {name}: exit {result.returncode} without '{expected}'")
            print(result.stdout + result.stderr)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
