#!/usr/bin/env python3
"""Holds the workload power of a signed-off layout to its revision's bar."""
import argparse
import json
import sys


def judge(path, name, bar):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        return f"{path}: no sign-off report ({error})"
    if report.get("name") != name:
        return f"{path}: report of {report.get('name')!r}, not of {name!r}"
    power = report.get("checks", {}).get("power")
    if not power:
        return f"{path}: the report has no power check"
    if power.get("status") != "pass":
        return f"{path}: the power check did not pass ({power.get('status')})"
    figure = power.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(figure, (int, float)):
        return f"{path}: the power check gives no power_mw"
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if len(total) != 1:
        return f"{path}: the power check has no total line"
    clock = power.get("figures", {}).get("clock_power_mw", {}).get("value")
    clock_text = f", clock group {clock:.3f} mW" if isinstance(clock, (int, float)) else ""
    verdict = "within" if figure <= bar else "over"
    print(f"{name}: {figure:.3f} mW{clock_text}, {verdict} the bar of {bar} mW ({total[0]})")
    if figure > bar:
        return f"{name}: workload power {figure:.3f} mW is {figure - bar:.3f} mW over the bar of {bar} mW"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", nargs=3, metavar=("REPORT", "NAME", "BAR_MW"), required=True,
                        help="sign-off report.json, its configuration's name and the bar in mW")
    args = parser.parse_args()

    problems = []
    for path, name, bar in args.report:
        problem = judge(path, name, float(bar))
        if problem:
            problems.append(problem)
    for problem in problems:
        print(f"FAIL {problem}")
    print("power bars: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
