#!/usr/bin/env python3
"""Fails on laypnr log lines that show an unmatched constraint, an unconstrained
end, an unclocked register or a broken supply."""
import re
import sys

FINDINGS = [
    (r"\[WARNING STA-\d+\] .* not found", "constraint that matches nothing"),
    (r"\[WARNING STA-\d+\] .* does nothing", "constraint that matches nothing"),
    (r"Warning: There (is|are) \d+ unconstrained endpoints?", "unconstrained endpoint"),
    (r"Warning: There (is|are) \d+ unclocked register", "unclocked register"),
    (r"\[(ERROR|WARNING) PSM-\d+\]", "power grid"),
    (r"^supply:", "supply pin"),
]


def main():
    log = open(sys.argv[1]).read().splitlines()
    found = []
    for line in log:
        for pattern, kind in FINDINGS:
            if re.search(pattern, line):
                found.append((kind, line.strip()))
    for kind, line in found:
        print(f"{kind}: {line}")
    if not any(line.startswith("checks done") for line in log):
        print("checks did not finish")
        return 1
    print(f"{len(found)} findings")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
