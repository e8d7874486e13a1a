#!/usr/bin/env python3
"""Compare port slacks of the hand-off model check with those of the sign-off, functional mode."""

import argparse
import sys
from pathlib import Path

from compare_model import GROUPS, OPTIMISM_NS, SHOWN_ONLY, group_of

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SIDES = ("model", "block")
CHECKS = ("setup", "hold")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: not a number: {text!r}") from None


def read_check(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    slacks = {}
    for index, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{index}"
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise Unreadable(f"{where}: not a port line: {line!r}")
        port, way, setup, hold = fields
        slacks[port] = (way, *(None if value == "none" else number(value, where) for value in (setup, hold)))
    if not slacks:
        raise Unreadable(f"{path}: no ports")
    return slacks


def read_signoff(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    ports, references, derates, origins = {}, {}, {}, {}
    paths = []
    ended = False
    for index, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{index}"
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise Unreadable(f"{where}: not a slack row: {line!r}")
            paths.append((fields[1], fields[3] == "1", number(fields[4], where), fields[5], fields[6]))
        elif kind == "port":
            if len(fields) < 6 or fields[2] not in ("input", "output", "tristate", "bidirect") or fields[5] not in ("0", "1"):
                raise Unreadable(f"{where}: not a port row: {line!r}")
            ports[fields[1]] = (fields[2], fields[5] == "1")
        elif kind == "reference":
            if len(fields) != 4:
                raise Unreadable(f"{where}: not a reference row: {line!r}")
            references[fields[1]] = (fields[2], number(fields[3], where))
        elif kind == "sdc" and len(fields) > 1 and fields[1] == "set_timing_derate":
            # a derate split by cell and net would make the moved budgets wrong, so only the plain form is read
            if len(fields) != 4 or fields[2] not in ("-early", "-late"):
                raise Unreadable(f"{where}: derate not understood: {line!r}")
            derates[fields[2][1:]] = number(fields[3], where)
        elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
            words = fields[2:]
            if "-clock" not in words or not words[-1].startswith("ports:") or " " in words[-1]:
                raise Unreadable(f"{where}: port delay not understood: {line!r}")
            clock = words[words.index("-clock") + 1].removeprefix("clocks:")
            pin = words[words.index("-reference_pin") + 1].removeprefix("pins:") if "-reference_pin" in words else None
            origins.setdefault(words[-1].removeprefix("ports:"), set()).add((clock, pin))
        elif kind == "end":
            ended = True
    if not ended:
        raise Unreadable(f"{path}: no end row, the run did not finish")
    if not ports or not paths:
        raise Unreadable(f"{path}: no port or slack rows")
    return ports, references, derates, origins, paths


def reference_latency(port, origins, references, where):
    found = origins.get(port, set())
    if len(found) > 1:
        raise Unreadable(f"{where}: {port} has budgets from more than one origin: {sorted(found, key=str)}")
    if not found:
        return 0.0
    clock, pin = next(iter(found))
    if pin is None:
        return 0.0
    if references.get(clock, (None,))[0] != pin:
        raise Unreadable(f"{where}: {port} counts from {pin}, which is not the reference row of {clock}")
    return references[clock][1]


def signoff_slacks(path):
    ports, references, derates, origins, paths = read_signoff(path)
    slacks = {}
    for side, at_port, slack, end, start in paths:
        if at_port:
            if ports.get(end, ("",))[0] != "output":
                raise Unreadable(f"{path}: port endpoint {end} is not an output")
            port = end
        elif start in ports and ports[start][0] == "input" and not ports[start][1]:
            port = start
        else:
            continue
        check = "setup" if side == "max" else "hold"
        slacks[(port, check)] = min(slack, slacks.get((port, check), slack))

    # The sign-off counts port budgets from the clock arrival at its reference
    # pin and the check from the clock port, so each sign-off slack is moved by
    # that arrival, late in setup and early in hold, as the timer derates it.
    moved = {}
    for (port, check), slack in slacks.items():
        latency = reference_latency(port, origins, references, path)
        if latency and set(derates) != {"early", "late"}:
            raise Unreadable(f"{path}: reference pins without both derates")
        arrival = latency * derates.get("late" if check == "setup" else "early", 1.0)
        sign = 1 if (ports[port][0] == "input") == (check == "setup") else -1
        moved[(port, check)] = slack + sign * arrival
    directions = {port: way for port, (way, is_clock) in ports.items() if not is_clock}
    return directions, moved, references, derates


def span(values):
    if not values:
        return "-"
    return f"{min(values):+.3f} {max(values):+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", type=Path, required=True, help="folder of the model check results")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off timing folder")
    parser.add_argument("--corners", nargs="+", default=list(SIGNOFF_CORNERS), choices=list(SIGNOFF_CORNERS))
    parser.add_argument("--revision", required=True)
    # The sign-off drives every input, so the model may read as optimistic as
    # the model check allows behind a driver.
    parser.add_argument("--optimism", type=float, default=OPTIMISM_NS["driven"],
                        help="ns the check may read above sign-off")
    parser.add_argument("--pessimism", type=float, default=0.050, help="ns the check may read below sign-off")
    args = parser.parse_args()

    print(f"hand-off model check against sign-off, {args.revision}, functional mode, driven inputs")
    print(f"sign-off from {args.signoff}")
    print("port slacks in ns; differences are check less sign-off, with the sign-off's port budgets")
    print("moved from its reference pins to the clock ports, where the check counts them")
    failures = []
    judged = 0
    misses = 0
    for corner in args.corners:
        signoff_corner = SIGNOFF_CORNERS[corner]
        try:
            checks = {side: read_check(args.check / f"{side}.driven.{corner}.txt") for side in SIDES}
            directions, signoff, references, derates = signoff_slacks(
                args.signoff / "func" / signoff_corner / "sta.tsv")
        except Unreadable as error:
            failures.append(str(error))
            continue

        print()
        shifts = ", ".join(f"{clock} {latency:.3f}" for clock, (pin, latency) in sorted(references.items()))
        derate_text = "/".join(f"{derates[key]:.3f}" for key in ("early", "late") if key in derates)
        print(f"{corner} corner against {signoff_corner}; reference arrivals {shifts or '-'} ns, "
              f"derates {derate_text or '-'}")

        block = checks["block"]
        if set(block) != set(checks["model"]) or set(block) != set(directions):
            failures.append(f"{corner}: port lists differ: "
                            f"{sorted((set(block) ^ set(checks['model'])) | (set(block) ^ set(directions)))}")
            continue
        turned = [port for port in block if block[port][0] != directions[port]
                  or checks["model"][port][0] != directions[port]]
        if turned:
            failures.append(f"{corner}: port directions differ: {', '.join(sorted(turned))}")
            continue

        rows = {}
        for port in sorted(block):
            rows.setdefault(group_of(port, block[port][0]), []).append(port)
        timed_inputs = {check: 0 for check in CHECKS}
        shown_inputs = {check: 0 for check in CHECKS}
        table = []
        for name, _ in GROUPS:
            ports = rows.get(name, [])
            if not ports:
                continue
            cells = []
            for index, check in enumerate(CHECKS, 1):
                compared = 0
                differences = {side: [] for side in SIDES}
                for port in ports:
                    reference = signoff.get((port, check))
                    values = {side: checks[side][port][index] for side in SIDES}
                    timed = [side for side in SIDES if values[side] is not None]
                    if len(timed) == 1:
                        failures.append(f"{corner} {check} {port}: timed by the {timed[0]} only")
                        continue
                    if block[port][0] == "input" and timed:
                        timed_inputs[check] += 1
                        shown_inputs[check] += reference is not None
                        # an input's path can hide behind a worse one at its endpoint, which lists only its worst
                        if reference is None:
                            continue
                    if reference is None and not timed:
                        continue
                    if reference is None or not timed:
                        failures.append(f"{corner} {check} {port}: timed by the "
                                        f"{'check' if timed else 'sign-off'} only")
                        continue
                    compared += 1
                    for side in SIDES:
                        difference = values[side] - reference
                        differences[side].append(difference)
                        if name in SHOWN_ONLY and side == "model":
                            continue
                        judged += 1
                        if not -args.pessimism <= difference <= args.optimism:
                            misses += 1
                            failures.append(f"{corner} {check} {port}: {side} {values[side]:.4f}, "
                                            f"sign-off {reference:.4f} at the clock port")
                cells += [str(compared), span(differences["model"]), span(differences["block"])]
            table.append([name] + cells)

        print(f"inputs: the sign-off gives a setup slack for {shown_inputs['setup']} of the {timed_inputs['setup']} "
              f"inputs the check times, and a hold slack for {shown_inputs['hold']} of {timed_inputs['hold']}; "
              f"only those are compared")
        print(f"{'ports':18} {'setup':>5}  {'model - sign-off':>16}  {'block - sign-off':>16}  "
              f"{'hold':>5}  {'model - sign-off':>16}  {'block - sign-off':>16}")
        for name, *cells in table:
            print(f"{name:18} {cells[0]:>5}  {cells[1]:>16}  {cells[2]:>16}  {cells[3]:>5}  {cells[4]:>16}  {cells[5]:>16}")

    print()
    print(f"accepted: check at most {args.optimism:.3f} ns above sign-off and {args.pessimism:.3f} ns below it, "
          f"for model and block")
    print("resets are judged for the block and shown for the model, which keeps their bound as a setup arc")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{judged - misses} passed, {len(failures)} failed")
    return 1 if failures or not judged else 0


if __name__ == "__main__":
    sys.exit(main())
