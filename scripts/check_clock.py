#!/usr/bin/env python3
"""Judges the clock tree report of the routed design against the plan's targets."""
import argparse
import glob
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
CLOCKS = ["clk_core", "clk_reg"]
GROUPS = ["address", "data", "enable"]
NUMBER = r"-?\d+(?:\.\d+)?"
LINES = {
    "scene": rf"scene (\S+) (\S+)",
    "macros": r"macros (\d+)",
    "sinks": r"sinks (\S+) (\d+) (\d+)",
    "insertion": rf"insertion (\S+) (registers|srams) ({NUMBER}) (\S+)",
    "skew": rf"skew (\S+) ({NUMBER}) (\S+) (\S+)",
    "lead": rf"lead (\S+) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER})",
    "sram_slew": rf"sram_slew (\S+) ({NUMBER})",
    "hold": rf"hold (\S+) (address|data|enable) (\d+) ({NUMBER}) (\d+) (\d+) (\S+)",
    "fanout": r"fanout (\d+) (\d+) (\S+)",
    "unloaded_cell": r"unloaded_cell (\S+) (\S+)",
    "unloaded": r"unloaded (\d+)",
    "spares": r"spares (\d+) (\d+)",
    "slew": rf"slew (\d+) ({NUMBER}) ({NUMBER}) (\S+)",
    "slew_over": rf"slew_over (\S+) ({NUMBER}) ({NUMBER})",
    "end": r"end (\S+) (\S+)",
}


def read_report(path, problems):
    scenes = {}
    scene = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        key = line.split(" ", 1)[0]
        match = re.fullmatch(LINES[key], line) if key in LINES else None
        if not match:
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        fields = match.groups()
        if key == "scene":
            scene = {"insertion": {}, "skew": {}, "sinks": {}, "lead": {}, "sram_slew": {}, "hold": {}, "slew_over": [],
                     "unloaded_cells": []}
            scenes[fields] = scene
            continue
        if scene is None:
            problems.append(f"{path}:{number}: line before any scene: {line}")
            continue
        if key == "macros":
            scene["macros"] = int(fields[0])
        elif key == "sinks":
            scene["sinks"][fields[0]] = (int(fields[1]), int(fields[2]))
        elif key == "insertion":
            scene["insertion"][(fields[0], fields[1])] = (float(fields[2]), fields[3])
        elif key == "skew":
            scene["skew"][fields[0]] = (float(fields[1]), fields[2], fields[3])
        elif key == "lead":
            scene["lead"][fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]), float(fields[4]))
        elif key == "sram_slew":
            scene["sram_slew"][fields[0]] = float(fields[1])
        elif key == "hold":
            scene["hold"][(fields[0], fields[1])] = (int(fields[2]), float(fields[3]), int(fields[4]),
                                                     int(fields[5]), fields[6])
        elif key == "fanout":
            scene["fanout"] = (int(fields[0]), int(fields[1]), fields[2])
        elif key == "unloaded_cell":
            scene["unloaded_cells"].append(fields)
        elif key == "unloaded":
            scene["unloaded"] = int(fields[0])
        elif key == "spares":
            scene["spares"] = (int(fields[0]), int(fields[1]))
        elif key == "slew":
            scene["slew"] = (int(fields[0]), float(fields[1]), float(fields[2]), fields[3])
        elif key == "slew_over":
            scene["slew_over"].append((fields[0], float(fields[1]), float(fields[2])))
        elif key == "end":
            if scenes.get(fields) is not scene:
                problems.append(f"{path}:{number}: end of a scene that was not open: {line}")
            scene["ended"] = True
            scene = None
    return scenes


def lead_window(settings):
    """The SRAM clock lead window of the flow's settings, the one window of every grade."""
    windows = re.findall(r"^set sram_clock_window \{(\S+) (\S+)\}", open(settings).read(), re.MULTILINE)
    if len(windows) != 1:
        raise ValueError(f"{settings} sets sram_clock_window {len(windows)} times")
    low, high = (float(value) for value in windows[0])
    if not 0 < low < high:
        raise ValueError(f"{settings}: sram_clock_window {low} {high} is not a window")
    return low, high


def sdc_clock_transition(sdc_files):
    limits = []
    for path in sdc_files:
        for line in open(path):
            line = line.split("#", 1)[0]
            if "set_max_transition" in line and "-clock_path" in line:
                limits.append(f"{path}: {line.strip()}")
    return limits


def check_scene(name, scene, args, failures):
    missing = [part for part in ("macros", "fanout", "unloaded", "spares", "slew", "ended") if part not in scene]
    missing += [f"insertion {clock}" for clock in CLOCKS if (clock, "registers") not in scene["insertion"]]
    missing += [f"skew {clock}" for clock in CLOCKS if clock not in scene["skew"]]
    if ("clk_core", "srams") not in scene["insertion"]:
        missing.append("insertion clk_core srams")
    if scene.get("macros") is not None:
        if len(scene["lead"]) != scene["macros"]:
            missing.append(f"lead of {scene['macros']} macros ({len(scene['lead'])} listed)")
        if len(scene["sram_slew"]) != scene["macros"]:
            missing.append(f"clock-pin slew of {scene['macros']} macros ({len(scene['sram_slew'])} listed)")
        holds = len(scene["hold"])
        if holds != scene["macros"] * len(GROUPS):
            missing.append(f"hold of {scene['macros']} macros by pin group ({holds} rows)")
    if missing:
        failures.append(f"{name}: report section missing: {', '.join(missing)}")
        return

    # every corner: fanout, cells without load and slew
    nets, largest, net = scene["fanout"]
    if largest > args.max_fanout:
        failures.append(f"{name}: clock net {net} has {largest} loads (at most {args.max_fanout})")
    if scene["unloaded"] != len(scene["unloaded_cells"]):
        failures.append(f"{name}: {scene['unloaded']} tree cells without load counted, "
                        f"{len(scene['unloaded_cells'])} listed")
    if scene["unloaded_cells"]:
        cells = ", ".join(f"{cell} ({master})" for cell, master in scene["unloaded_cells"])
        failures.append(f"{name}: {len(scene['unloaded_cells'])} clock tree cells drive no sink: {cells}")
    spares, spares_free = scene["spares"]
    if spares_free != spares:
        failures.append(f"{name}: {spares - spares_free} of {spares} spare flip-flops are not sinks of the free core clock")
    for pin, slew, limit in scene["slew_over"]:
        failures.append(f"{name}: clock slew {slew:.3f} ns at {pin} (at most {limit:.3f})")
    pins, slew, limit, pin = scene["slew"]
    if slew > limit and not scene["slew_over"]:
        failures.append(f"{name}: clock slew {slew:.3f} ns at {pin} (at most {limit:.3f})")

    if name.split("/")[1] != args.target_corner:
        return

    # slow corner: insertion, skew and SRAM lead
    for (clock, kind), (delay, where) in scene["insertion"].items():
        if delay > args.max_insertion:
            failures.append(f"{name}: {clock} insertion {delay:.3f} ns at {where} (at most {args.max_insertion})")
    for clock, (skew, early, late) in scene["skew"].items():
        if skew > args.max_skew:
            failures.append(f"{name}: {clock} register skew {skew:.3f} ns, {early} to {late} "
                            f"(at most {args.max_skew})")
    low, high = args.lead_window
    for macro, (flops, mean, arrival, lead) in scene["lead"].items():
        if flops == 0:
            failures.append(f"{name}: no registers traced at {macro}")
        elif not low <= lead <= high:
            failures.append(f"{name}: {macro} clock pin {lead:.3f} ns ahead of its {flops} registers "
                            f"({low} to {high})")
    for macro, slew in scene["sram_slew"].items():
        if slew > args.max_sram_slew:
            failures.append(f"{name}: clock slew {slew:.3f} ns at {macro}/A_CLK (at most {args.max_sram_slew})")


def print_figures(scenes):
    print("scene          clock     insertion  sram ins.  skew    leads           fanout  no load  slew (limit)")
    for mode in MODES:
        for corner in CORNERS:
            scene = scenes.get((mode, corner), {})
            if any(part not in scene for part in ("ended", "fanout", "unloaded", "slew")):
                continue
            leads = [lead for _, _, _, lead in scene["lead"].values()]
            lead_range = f"{min(leads):.3f}-{max(leads):.3f}" if leads else "none"
            for clock in CLOCKS:
                insertion = scene["insertion"].get((clock, "registers"), (float("nan"), ""))[0]
                sram = scene["insertion"].get((clock, "srams"))
                skew = scene["skew"].get(clock, (float("nan"),))[0]
                print(f"{mode + '/' + corner:14s} {clock:9s} {insertion:9.3f}  {(f'{sram[0]:.3f}' if sram else '-'):>9s}  "
                      f"{skew:6.3f}  {(lead_range if clock == 'clk_core' else '-'):14s}  {scene['fanout'][1]:6d}  {scene['unloaded']:7d}  "
                      f"{scene['slew'][1]:.3f} ({scene['slew'][2]:.3f})")
    print()
    print("hold slack (ns) and padding cells (buffers/delay cells) by SRAM pin group")
    corners = [key for key in sorted(scenes) if key[1] in ("slow", "fast") and "ended" in scenes[key]]
    print(f"{'macro':40s} {'group':8s} " + " ".join(f"{mode + '/' + corner:>12s}" for mode, corner in corners)
          + "  cells")
    if not corners:
        return
    first = scenes[corners[0]]
    for macro, group in sorted(first["hold"]):
        slacks = " ".join(f"{scenes[key]['hold'].get((macro, group), (0, float('nan')))[1]:12.3f}" for key in corners)
        pins, slack, buffers, delays, pin = first["hold"][(macro, group)]
        print(f"{macro:40s} {group:8s} {slacks}  {buffers}/{delays}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock report, all scenes")
    parser.add_argument("--sdc", nargs="+", required=True, help="the constraints of every mode")
    parser.add_argument("--target-corner", default="slow")
    parser.add_argument("--max-insertion", type=float, default=2.0)
    parser.add_argument("--max-skew", type=float, default=0.3)
    parser.add_argument("--settings", required=True, help="the flow's settings, whose sram_clock_window is the lead window")
    parser.add_argument("--max-sram-slew", type=float, default=0.2)
    parser.add_argument("--max-fanout", type=int, default=8)
    args = parser.parse_args()

    try:
        args.lead_window = lead_window(args.settings)
    except (OSError, ValueError) as error:
        print(f"FAIL lead window: {error}")
        return 1
    problems = []
    try:
        scenes = read_report(args.report, problems)
    except OSError as error:
        print(f"FAIL clock report: {error}")
        return 1
    failures = list(problems)
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in scenes:
                failures.append(f"{mode}/{corner}: no section in the report")
    for (mode, corner), scene in scenes.items():
        check_scene(f"{mode}/{corner}", scene, args, failures)

    sdc_files = [path for pattern in args.sdc for path in sorted(glob.glob(pattern))]
    if not sdc_files:
        failures.append(f"no SDC file in {' '.join(args.sdc)}")
    limits = sdc_clock_transition(sdc_files)
    print_figures(scenes)
    print()
    if limits:
        print("clock-path max_transition of the SDC, within the limits above:")
        for limit in limits:
            print(f"  {limit}")
    else:
        print("the SDC sets no clock-path max_transition: clock slew is judged against the Liberty max_transition")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"clock tree: {len(failures)} failures")
        return 1
    print(f"clock tree: {len(scenes)} scenes, every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
