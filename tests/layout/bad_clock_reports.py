#!/usr/bin/env python3
"""Shows the clock check failing on doctored copies of a clock report."""
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_clock.py")


def clean(lines, window):
    """The report with every slow-corner figure moved inside its target and no
    tree cell without load."""
    result = []
    slow = False
    for line in lines:
        if line.startswith("scene "):
            slow = line.split()[2] == "slow"
        fields = line.split()
        if fields[0] == "unloaded_cell":
            continue
        if fields[0] == "unloaded":
            fields[1] = "0"
        if slow and fields[0] == "insertion":
            fields[3] = f"{min(float(fields[3]), 1.9):.3f}"
        elif slow and fields[0] == "skew":
            fields[2] = f"{min(float(fields[2]), 0.25):.3f}"
        elif slow and fields[0] == "lead":
            fields[5] = f"{sum(window) / 2:.3f}"
        elif slow and fields[0] == "sram_slew":
            fields[2] = f"{min(float(fields[2]), 0.15):.3f}"
        result.append(" ".join(fields))
    return result


def replace(lines, pattern, new, scene="func slow"):
    """Lines with the first match of pattern in the given scene replaced by new."""
    result = []
    current = None
    done = False
    for line in lines:
        if line.startswith("scene "):
            current = line[6:]
        if not done and current == scene and re.match(pattern, line):
            done = True
            result.extend(new(line))
        else:
            result.append(line)
    if not done:
        sys.exit(f"no line {pattern} in scene {scene}")
    return result


def without_scene(lines, scene):
    result = []
    inside = False
    for line in lines:
        if line == f"scene {scene}":
            inside = True
        if not inside:
            result.append(line)
        if line == f"end {scene}":
            inside = False
    return result


def doctored(lines):
    def field(index, value):
        return lambda line: [" ".join(line.split()[:index] + [value] + line.split()[index + 1:])]

    return {
        "insertion": (replace(lines, r"insertion clk_core registers", field(3, "2.150")),
                      "clk_core insertion 2.150 ns"),
        "skew": (replace(lines, r"skew clk_reg", field(2, "0.420")), "clk_reg register skew 0.420 ns"),
        "lead": (replace(lines, r"lead ", field(5, "0.700")), "ahead of its"),
        "lead late": (replace(lines, r"lead ", field(5, "1.200")), "ahead of its"),
        "sram slew": (replace(lines, r"sram_slew ", field(2, "0.250")), "clock slew 0.250 ns at"),
        "fanout": (replace(lines, r"fanout ", field(2, "9"), "shift fast"), "has 9 loads"),
        "slew": (replace(lines, r"slew ", lambda line: [line, "slew_over u_sram/A_CLK 0.701 0.595"], "func typical"),
                 "clock slew 0.701 ns at u_sram/A_CLK"),
        "unloaded": (replace(lines, r"unloaded 0", lambda line: ["unloaded_cell clkbuf_leaf_9_clk_core sg13g2_buf_2",
                                                                 "unloaded 1"], "shift slow"),
                     "1 clock tree cells drive no sink: clkbuf_leaf_9_clk_core"),
        "unloaded count": (replace(lines, r"unloaded 0", field(1, "2"), "func typical"),
                           "2 tree cells without load counted, 0 listed"),
        "spares": (replace(lines, r"spares ", lambda line: [f"spares {line.split()[1]} {int(line.split()[1]) - 1}"],
                           "func fast"), "1 of"),
        "corner": (without_scene(lines, "shift typical"), "shift/typical: no section"),
        "section": ([line for line in lines if not (line.startswith("hold ") and " enable " in line)],
                    "report section missing"),
        "unparsed": (replace(lines, r"fanout ", lambda line: [line, "fanout of clk_core unknown"], "func fast"),
                     "unparsed line"),
    }


def run(path, lines, sdc, settings):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, CHECK, path, "--sdc", *sdc, "--settings", settings],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock report of the routed design")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, which hold the lead window")
    parser.add_argument("--out", required=True, help="folder for the doctored copies")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sys.path.insert(0, os.path.dirname(CHECK))
    from check_clock import lead_window
    lines = clean(open(args.report).read().splitlines(), lead_window(args.settings))
    failed = 0

    # the cleaned copy must pass, so that each fault below is the only one
    status, output = run(os.path.join(args.out, "clean.rpt"), lines, args.sdc, args.settings)
    if status != 0:
        print(f"FAIL the cleaned report does not pass:\n{output}")
        return 1
    print("pass  the cleaned report passes")

    for name, (bad, expected) in doctored(lines).items():
        status, output = run(os.path.join(args.out, f"{name}.rpt"), bad, args.sdc, args.settings)
        message = next((line for line in output.splitlines() if expected in line), None)
        if status == 1 and message:
            print(f"pass  {name}: {message}")
        else:
            print(f"FAIL  {name}: exit {status} without '{expected}'")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
