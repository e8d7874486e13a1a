#!/usr/bin/env python3
"""Shows the spare report failing on two copies of a DEF: one without a channel group, and one
without the buffer cluster of a hot spot."""
import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
import spare_report  # noqa: E402


def run_report(path, settings):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "spare_report.py"), path, "--settings", settings],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def group_of_role(groups, role):
    found = []
    for line in open(groups):
        words = line.split()
        if len(words) == 4 and words[1] == role:
            found.append(words[0])
    if len(found) != 1:
        sys.exit(f"FAIL  {groups} lists {len(found)} groups of role {role}")
    return found[0]


def without_group(text, group):
    """The DEF without every cell of the group, its ties and its tie nets, and without the group's
    pins on other nets."""
    prefix = f"spare_{group}_"
    removed = 0
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if not match:
            sys.exit(f"FAIL  no {name} section")
        kept = []
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.split()[1].startswith(prefix):
                removed += name == "COMPONENTS"
                continue
            if name == "NETS" and prefix in statement:
                statement = re.sub(rf"\( {prefix}\S+ \S+ \)\s*", "", statement)
                if not re.search(r"\( \S+ \S+ \)", statement.partition("+")[0]):
                    continue
            kept.append(statement)
        body = "".join(f"    {statement} ;\n" for statement in kept)
        text = text[:match.start()] + f"{name} {len(kept)} ;\n{body}END {name}\n" + text[match.end():]
    if not removed:
        sys.exit(f"FAIL  no cell of group {group} in the DEF")
    return text, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF with spares")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--groups", required=True, help="spare report of the layout flow, with each group's role")
    parser.add_argument("--channel", default="capture_port0_west", help="role of the channel group to remove")
    parser.add_argument("--unit", default="u_capture", help="unit whose cells the channel group serves")
    parser.add_argument("--hot-spot", default="capture_port1", help="hot spot whose buffer cluster is removed")
    parser.add_argument("--out", required=True, help="folder for the doctored DEFs and their reports")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        settings = spare_report.read_settings(args.settings)
    except spare_report.Unreadable as error:
        sys.exit(f"FAIL  {error}")
    hot_spots = [name for name, _ in settings.hot_spots]
    if args.hot_spot not in hot_spots:
        sys.exit(f"FAIL  {args.hot_spot} is not a hot spot of the settings")
    cases = [
        ("channel", group_of_role(args.groups, args.channel),
         rf"FAIL {args.unit}: group [\d.]+ um from .* reach {settings.group_reach:g} um"),
        ("hot_spot", f"h{hot_spots.index(args.hot_spot):02d}",
         rf"FAIL hot spot {re.escape(args.hot_spot)}: \d+ free {settings.buffer} within {settings.hot_inner:g} um"),
    ]

    status, output = run_report(args.def_file, args.settings)
    open(os.path.join(args.out, "undoctored.txt"), "w").write(output)
    lines = output.strip().splitlines()
    if not lines or not lines[-1].startswith("spare report "):
        print("FAIL  the report of the undoctored DEF has no verdict")
        return 1
    for _, _, expected in cases:
        line = re.search(rf"^{expected}.*$", output, re.M)
        if line:
            print(f"FAIL  the report of the undoctored DEF already says: {line.group(0)}")
            return 1

    text = open(args.def_file).read()
    failed = 0
    for case, group, expected in cases:
        doctored, removed = without_group(text, group)
        path = os.path.join(args.out, f"{case}.def")
        open(path, "w").write(doctored)
        status, output = run_report(path, args.settings)
        open(os.path.join(args.out, f"{case}.txt"), "w").write(output)
        line = re.search(rf"^{expected}.*$", output, re.M)
        print(f"{case}: removed group {group}, {removed} cells with its ties")
        if status == 1 and line:
            print(f"pass  {line.group(0)}")
        else:
            print(f"FAIL  the report exited {status} without a line matching '{expected}'")
            print(output[-2000:])
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
