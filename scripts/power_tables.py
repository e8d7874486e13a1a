#!/usr/bin/env python3
"""Tables of the workload's power by unit, clock gate, window and clock tree level."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

GROUPS = ["Clock", "Sequential", "Combinational", "Macro"]
CLOCK_PORTS = ["clk_core", "clk_reg"]
UNITS = ["u_capture", "u_correlator", "u_estimate", "u_solver", "u_renorm", "u_sequencer", "u_regs", "u_bridge",
         "u_core_reset", "u_reg_reset", "u_scan_out"]
TOP_KINDS = [
    ("top: clock tree", r"clkbuf_|clkload|lead_"),
    ("top: repair buffers", r"rebuffer|fanout|load_slew|max_cap|max_length|split"),
    ("top: hold buffers", r"hold"),
    ("top: port buffers", r"input|output"),
    ("top: remapped logic", r"remap"),
    ("top: other", r""),
]
HELD_CHANGE_SHARE = 0.01
HELD_MIN_FLOPS = 8


def fail(message):
    sys.exit(f"FAIL {message}")


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.M | re.S):
        pins = {pin: net.strip().lstrip("\\")
                for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)", connections)}
        cells[name.strip().lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path}: no cell instances")
    return cells


def is_register(master):
    return re.match(r"sg13g2_(s?df|dl[hl])", master) is not None


def is_tree_cell(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def is_gate(master):
    return master.startswith("sg13g2_slgcp")


def trace_clocks(cells):
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    tree = {}
    registers = {}
    others = []
    queue = collections.deque((port, port, 0, None) for port in CLOCK_PORTS)
    while queue:
        net, clock, level, gate = queue.popleft()
        for name, pin in loads[net]:
            master, pins = cells[name]
            if is_gate(master) and pin == "CLK":
                tree[name] = {"level": level + 1, "gate": gate, "clock": clock, "kind": "gate"}
                queue.append((pins["GCLK"], clock, level + 1, name))
            elif is_tree_cell(master) and pin == "A":
                tree[name] = {"level": level + 1, "gate": gate, "clock": clock,
                              "kind": "gated" if gate else "ungated"}
                queue.append((pins.get("X") or pins.get("Y"), clock, level + 1, gate))
            elif is_register(master) and pin in ("CLK", "GATE", "GATE_N"):
                registers[name] = {"gate": gate, "clock": clock}
            elif master.startswith("RM_") and pin == "A_CLK":
                registers[name] = {"gate": gate, "clock": clock}
            # the router's antenna diodes on clock wires, with no clock pin
            elif master.startswith("sg13g2_antenna") and pin == "A":
                continue
            elif pin in ("X", "Y", "GCLK"):
                continue
            else:
                others.append(f"{name}/{pin}")
    if others:
        fail(f"clock nets reach pins that are neither tree, gate nor register clock pins: {' '.join(others[:5])}")
    return tree, registers


def read_saif(path, scope, pins_wanted):
    """Pin times and toggles of the scope's nets and of the cells directly below it."""
    scope = scope.split("/")
    stack = []
    in_net = False
    duration = None
    activity = collections.defaultdict(dict)
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            if line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1].replace("\\", ""))
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net and stack[:len(scope)] == scope and len(stack) <= len(scope) + 1:
                found = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$", line)
                if not found:
                    fail(f"{path}: unread net line {line}")
                pin = found[1].replace("\\", "")
                if len(stack) == len(scope) or pin in pins_wanted:
                    cell = ".".join(stack[len(scope):])
                    activity[cell][pin] = (int(found[3]), int(found[4]))
    if duration is None or "" not in activity:
        fail(f"{path}: no DURATION or no nets in scope {'/'.join(scope)}")
    return duration, activity


def unit_of(name):
    if "." in name:
        head = name.split(".")[0]
        if head == "u_correlator":
            part = re.match(r"u_correlator\.(g_lane\[\d+\]|g_bank\[\d+\]|u_xbar)\.", name)
            return f"u_correlator.{part[1]}" if part else "u_correlator, rest"
        return head if head in UNITS else f"{head} (other unit)"
    for kind, pattern in TOP_KINDS:
        if re.match(pattern, name):
            return kind
    return "top: other"


def table(headers, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def liberty_group(text, header):
    start = text.index(header)
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position + 1]
    fail(f"unclosed Liberty group {header}")


def read_sram_clock_energy(paths):
    """Energy (pJ) of a rise and a fall of each SRAM's clock pin, by the state of its enables."""
    energy = {}
    for path in paths:
        text = Path(path).read_text()
        master = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)[1]
        clock = liberty_group(text, "pin(A_CLK)")
        tables = re.findall(r'internal_power\(\)\s*\{\s*when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*'
                            r'values \(([\d.]+)\);\s*\}\s*fall_power\("scalar"\)\{\s*values \(([\d.]+)\);', clock)
        if not tables or len(tables) != clock.count("internal_power"):
            fail(f"{path}: unread internal power of A_CLK")
        energy[master] = {tuple(term.strip() for term in when.split("&")): float(rise) + float(fall)
                          for when, rise, fall in tables}
    return energy


def sram_clock_power(energy, pins, duration):
    """Clock pin power of one SRAM in one window, read two ways.

    A power report takes the chance of a state as the product of each enable's
    share of time high. The wrappers of the RTL drive A_MEN exactly when A_WEN
    or A_REN is high and never both, so the accesses can also be counted from
    the time A_WEN and A_REN are high, one for each clock cycle.
    """
    high = {pin: pins[pin][0] / duration for pin in ("A_MEN", "A_WEN", "A_REN")}
    cycles = pins["A_CLK"][1] / 2
    period = duration / cycles if cycles else float("inf")
    if abs(pins["A_MEN"][0] - pins["A_WEN"][0] - pins["A_REN"][0]) > 4 * period:
        fail(f"A_MEN is high for {pins['A_MEN'][0]} ps, A_WEN and A_REN for "
             f"{pins['A_WEN'][0]} and {pins['A_REN'][0]} ps")
    independent = 0.0
    for state, picojoules in energy.items():
        chance = 1.0
        for term in state:
            chance *= 1.0 - high[term[1:]] if term.startswith("!") else high[term]
        independent += chance * picojoules * cycles
    writes = pins["A_WEN"][0] / period
    reads = pins["A_REN"][0] / period
    counted = writes * energy[("A_MEN", "A_WEN", "!A_REN")] + reads * energy[("A_MEN", "!A_WEN", "A_REN")]
    return reads, writes, independent / duration, counted / duration


def register_name(name):
    return re.sub(r"(\[\d+\])?\$_[A-Z0-9_]+$", "", name)


def read_reports(reports, window, cells):
    groups = json.loads((reports / f"{window}.json").read_text())
    for group in GROUPS + ["Total", "Pad"]:
        if group not in groups:
            fail(f"{window}.json has no group {group}")
    if groups["Pad"]["total"] != 0.0:
        fail(f"{window}.json gives pad power")
    annotation = (reports / f"{window}.annotation").read_text()
    unannotated = re.search(r"^unannotated\s+(\d+)$", annotation, re.M)
    if not unannotated or int(unannotated[1]) != 0:
        fail(f"{window}: pins without activity of their own, or no count:\n{annotation}")
    # OpenROAD escapes a bracket in a name with a lone backslash, which JSON does not allow
    text = (reports / f"{window}.cells.json").read_text()
    entries = json.loads(re.sub(r'(\\\\)|\\(?=[^\\"/bfnrtu])', lambda found: found[1] or "", text))
    power = {entry["name"].replace("\\", ""): entry for entry in entries}
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{window}: {len(missing)} cells of the netlist have no power, {missing[0]} among them")
    return groups, power


def window_times(activity_dir, window, saif_duration):
    log = (activity_dir / f"{window}.log").read_text()
    found = re.search(r"^POWER WINDOW \S+ (\S+) (\S+)", log, re.M)
    if not found:
        fail(f"{window}.log has no POWER WINDOW line")
    opened, closed = float(found[1]) / 1e3, float(found[2]) / 1e3
    if abs((closed - opened) * 1e6 - saif_duration) > 1.0:
        fail(f"{window}: the activity lasts {saif_duration} ps against a window of {closed - opened:.6f} us")
    return opened, closed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--windows", nargs="+", required=True)
    parser.add_argument("--reference", type=float, help="total in mW to compare the whole run with")
    parser.add_argument("--crosscheck", help="reports of the whole run from another power tool")
    parser.add_argument("--sram-liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    reports = Path(args.reports)
    activity_dir = Path(args.activity)
    if args.windows[0] != "whole":
        fail("the first window must be the whole run")
    parts = args.windows[1:]
    passes = [window for window in parts if window.startswith("pass")]

    cells = read_netlist(args.netlist)
    tree, registers = trace_clocks(cells)
    gates = sorted(name for name, cell in tree.items() if cell["kind"] == "gate")
    flops = {name: cell for name, cell in registers.items() if is_register(cells[name][0])}

    def group_of(name):
        master = cells[name][0]
        if master.startswith("RM_"):
            return "Macro"
        if name in tree:
            return "Clock"
        if is_register(master):
            return "Sequential"
        return "Combinational"

    # reports and activity of every window
    window_groups = {}
    cell_power = {}
    saifs = {}
    times = {}
    for window in args.windows:
        window_groups[window], cell_power[window] = read_reports(reports, window, cells)
        saifs[window] = read_saif(activity_dir / f"{window}.saif", args.scope,
                                  {"GATE", "CLK", "Q", "A_CLK", "A_MEN", "A_WEN", "A_REN"})
        times[window] = window_times(activity_dir, window, saifs[window][0])
    whole = window_groups["whole"]
    power = cell_power["whole"]
    total = whole["Total"]["total"]
    duration, whole_activity = saifs["whole"]
    clock_cycles = {port: whole_activity[""][port][1] / 2 for port in CLOCK_PORTS}
    lengths = {window: closed - opened for window, (opened, closed) in times.items()}
    covered = sum(lengths[window] for window in parts)

    # SRAM clock pins counted by access, against the report's reading
    sram_energy = read_sram_clock_energy(args.sram_liberty)
    srams = sorted(name for name in cells if cells[name][0].startswith("RM_"))
    sram_reading = {}
    correction = collections.defaultdict(dict)
    for window in args.windows:
        for name in srams:
            reading = sram_clock_power(sram_energy[cells[name][0]], saifs[window][1][name], saifs[window][0])
            if reading[2] > cell_power[window][name]["internal"] * 1.001 + 1e-9:
                fail(f"{window}: the clock pin of {name} alone comes to {mw(reading[2])} mW, more than the "
                     f"report gives the whole macro")
            correction[window][name] = reading[3] - reading[2]
            if window == "whole":
                sram_reading[name] = reading

    sums = collections.Counter()
    for name in cells:
        sums[group_of(name)] += power[name]["total"]
    for group in GROUPS:
        if abs(sums[group] - whole[group]["total"]) > 1e-4 * total:
            fail(f"cells classed as {group} add up to {mw(sums[group])} mW, the report gives "
                 f"{mw(whole[group]['total'])} mW")

    def from_parts(name):
        return sum(cell_power[window][name]["total"] * lengths[window] for window in parts) / covered

    def gate_share(gate, windows):
        high = sum(saifs[window][1][gate]["GATE"][0] for window in windows)
        return high / sum(saifs[window][0] for window in windows)

    out = []

    def emit(title, lines):
        out.extend([title, "", *lines, ""])

    # groups of the whole run
    rows = []
    for group in GROUPS + ["Total"]:
        values = whole[group]
        rows.append([group.lower(), mw(values["internal"]), mw(values["switching"]), mw(values["leakage"]),
                     mw(values["total"]), share(values["total"], total)])
    emit("Power by group, whole run (mW)",
         table(["group", "internal", "switching", "leakage", "total", "share %"], rows))
    counted_total = total + sum(correction["whole"].values())
    out += [f"With the SRAM clock pins counted by access: macro "
            f"{mw(whole['Macro']['total'] + sum(correction['whole'].values()))} mW, total {mw(counted_total)} mW.", ""]
    if args.reference:
        for label, value in (("the report", total), ("the counted SRAM accesses", counted_total)):
            gap = value * 1e3 - args.reference
            out += [f"Against the reference {args.reference:.2f} mW, with {label}: {gap:+.2f} mW "
                    f"({100.0 * gap / args.reference:+.1f}%).", ""]

    # SRAM accesses
    rows = []
    for number, name in enumerate(srams, 1):
        reads, writes, independent, counted = sram_reading[name]
        energy = sram_energy[cells[name][0]]
        rows.append([number, name.removesuffix(".u_sram"), cells[name][0].split("_")[3], round(reads), round(writes),
                     f"{energy[('A_MEN', '!A_WEN', 'A_REN')]:.1f}", f"{energy[('A_MEN', 'A_WEN', '!A_REN')]:.1f}",
                     mw(power[name]["total"]), mw(independent), mw(counted)])
    rows.append(["-", "total", "", "", "", "", "", mw(sum(power[name]["total"] for name in srams)),
                 mw(sum(sram_reading[name][2] for name in srams)), mw(sum(sram_reading[name][3] for name in srams))])
    emit("SRAMs in the whole run: accesses, energy of a read and a write (pJ), the report's power of the macro "
         "and of its clock pin alone (mW), and the clock pin's power from the counted accesses (mW)",
         table(["#", "SRAM", "size", "reads", "writes", "read", "write", "macro", "clock pin", "counted"], rows))

    # the same run in another tool, by group and by kind of register
    if args.crosscheck:
        other_groups, other_power = read_reports(Path(args.crosscheck), "whole", cells)
        kinds = collections.defaultdict(lambda: [0.0, 0.0])
        for name in cells:
            kind = group_of(name).lower()
            if name in flops:
                kind = "sequential, gated" if flops[name]["gate"] else "sequential, ungated"
            kinds[kind][0] += power[name]["total"]
            kinds[kind][1] += other_power[name]["total"]
        rows = []
        for kind in ["clock", "sequential, ungated", "sequential, gated", "sequential", "combinational", "macro"]:
            if kind in kinds:
                ours, theirs = kinds[kind]
                rows.append([kind, mw(ours), mw(theirs), mw(theirs - ours)])
        other_total = other_groups["Total"]["total"]
        rows.append(["total", mw(total), mw(other_total), mw(other_total - total)])
        emit("The whole run in the other tool, on the same activity and parasitics (mW)",
             table(["cells", "this report", "other tool", "difference"], rows))

    # units
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, (master, _) in cells.items():
        if master.startswith("sg13g2_fill"):
            continue
        unit = unit_of(name)
        by_unit[unit]["cells"] += 1
        by_unit[unit]["flops"] += name in flops
        by_unit[unit][group_of(name)] += power[name]["total"]
        by_unit[unit]["windows"] += from_parts(name)
        by_unit[unit]["counted"] += power[name]["total"] + correction["whole"].get(name, 0.0)
    order = ["u_capture", "u_correlator"]
    order += sorted(unit for unit in by_unit if unit.startswith("u_correlator.g_lane"))
    order += sorted(unit for unit in by_unit if unit.startswith("u_correlator.g_bank"))
    order += [unit for unit in ("u_correlator.u_xbar", "u_correlator, rest") if unit in by_unit]
    order += [unit for unit in UNITS[2:] if unit in by_unit]
    order += sorted(unit for unit in by_unit if unit.endswith("(other unit)"))
    order += [kind for kind, _ in TOP_KINDS if kind in by_unit]
    correlator = collections.Counter()
    for unit, counts in by_unit.items():
        if unit.startswith("u_correlator"):
            correlator.update(counts)
    by_unit["u_correlator"] = correlator
    rows = []
    grand = collections.Counter()
    for number, unit in enumerate(order, 1):
        counts = by_unit[unit]
        unit_total = sum(counts[group] for group in GROUPS)
        if unit == "u_correlator" or not unit.startswith("u_correlator"):
            grand.update(counts)
        rows.append([number, unit, counts["cells"], counts["flops"], *(mw(counts[group]) for group in GROUPS),
                     mw(unit_total), share(unit_total, total), mw(counts["windows"]), mw(counts["counted"])])
    grand_total = sum(grand[group] for group in GROUPS)
    rows.append(["-", "total", grand["cells"], grand["flops"], *(mw(grand[group]) for group in GROUPS),
                 mw(grand_total), share(grand_total, total), mw(grand["windows"]), mw(grand["counted"])])
    if abs(grand_total - total) > 1e-4 * total:
        fail(f"the units add up to {mw(grand_total)} mW against {mw(total)} mW")
    emit("Power by unit, whole run (mW), the mean of the windows weighted by their length, and the total with "
         "the SRAM clock pins counted by access; the u_correlator row is the sum of the rows below it",
         table(["#", "unit", "cells", "flops", "clock", "sequential", "combinational", "macro", "total", "share %",
                "windows", "counted"], rows))

    # clock gates and the flops behind them
    rows = []
    for number, gate in enumerate(gates, 1):
        behind = [name for name, cell in flops.items() if cell["gate"] == gate]
        rows.append([number, gate.removesuffix(".u_cell"), tree[gate]["clock"],
                     (tree[gate]["gate"] or "-").removesuffix(".u_cell"), len(behind),
                     mw(sum(power[name]["total"] for name in behind)),
                     f"{100.0 * gate_share(gate, ['whole']):.1f}",
                     *(f"{100.0 * gate_share(gate, [window]):.1f}" for window in parts if window not in passes),
                     f"{100.0 * gate_share(gate, passes):.1f}" if passes else "-"])
    ungated = [name for name, cell in flops.items() if cell["gate"] is None]
    rows.append(["-", "ungated", "both", "-", len(ungated), mw(sum(power[name]["total"] for name in ungated)),
                 *(["100.0"] * (len(parts) - len(passes) + 2))])
    emit("Clock gates: flip-flops behind each, their power (mW), and the share of time the gate is enabled in the "
         "whole run and in the windows (%), the four passes together",
         table(["#", "gate", "clock", "above", "flops", "flop power", "whole",
                *(window for window in parts if window not in passes), "passes"], rows))

    # ungated flops by unit
    per_unit = collections.defaultdict(lambda: collections.Counter())
    for name in ungated:
        key = (unit_of(name), flops[name]["clock"])
        per_unit[key]["flops"] += 1
        per_unit[key]["power"] += power[name]["total"]
        clocked = whole_activity[name]["CLK"][1] / 2
        per_unit[key]["changes"] += whole_activity[name]["Q"][1] / clocked if clocked else 0.0
    rows = []
    for number, (key, counts) in enumerate(sorted(per_unit.items(), key=lambda item: -item[1]["power"]), 1):
        rows.append([number, key[0], key[1], counts["flops"], mw(counts["power"]),
                     f"{100.0 * counts['changes'] / counts['flops']:.2f}"])
    rows.append(["-", "total", "", len(ungated), mw(sum(counts["power"] for counts in per_unit.values())), ""])
    emit("Ungated flip-flops by unit: power (mW) and mean changes of Q per clock cycle (%)",
         table(["#", "unit", "clock", "flops", "power", "changes %"], rows))

    # windows
    rows = []
    energy = collections.Counter()
    for number, window in enumerate(args.windows, 1):
        groups = window_groups[window]
        opened, closed = times[window]
        counted = groups["Total"]["total"] + sum(correction[window].values())
        if window != "whole":
            for group in GROUPS + ["Total"]:
                energy[group] += groups[group]["total"] * lengths[window]
            energy["counted"] += counted * lengths[window]
        rows.append([number, window, f"{opened:.3f}", f"{closed:.3f}", f"{lengths[window]:.3f}",
                     *(mw(groups[group]["total"]) for group in GROUPS), mw(groups["Total"]["total"]),
                     f"{groups['Total']['total'] * lengths[window]:.3f}", mw(counted), f"{counted * lengths[window]:.3f}"])
    if parts:
        rows.append(["-", "windows", "", "", f"{covered:.3f}", *(mw(energy[group] / covered) for group in GROUPS),
                     mw(energy["Total"] / covered), f"{energy['Total']:.3f}", mw(energy["counted"] / covered),
                     f"{energy['counted']:.3f}"])
    emit(f"Windows: times (us), mean power (mW) and energy (uJ), as reported and with the SRAM clock pins counted "
         f"by access; the windows row adds them up, and they leave {lengths['whole'] - covered:.3f} us of the whole "
         "run uncovered",
         table(["#", "window", "opens", "closes", "length", "clock", "sequential", "combinational", "macro",
                "total", "energy", "total, counted", "energy, counted"], rows))

    # clock tree by level
    clock_total = whole["Clock"]["total"]
    levels = collections.defaultdict(lambda: collections.Counter())
    for name, cell in tree.items():
        levels[cell["level"]][cell["kind"]] += 1
        levels[cell["level"]][cell["kind"] + " power"] += power[name]["total"]
    rows = []
    sums = collections.Counter()
    for level in sorted(levels):
        counts = levels[level]
        sums.update(counts)
        level_power = sum(counts[kind + " power"] for kind in ("ungated", "gated", "gate"))
        rows.append([level, counts["ungated"], mw(counts["ungated power"]), counts["gated"],
                     mw(counts["gated power"]), counts["gate"], mw(counts["gate power"]), mw(level_power),
                     share(level_power, clock_total)])
    tree_power = sum(sums[kind + " power"] for kind in ("ungated", "gated", "gate"))
    rows.append(["total", sums["ungated"], mw(sums["ungated power"]), sums["gated"], mw(sums["gated power"]),
                 sums["gate"], mw(sums["gate power"]), mw(tree_power), share(tree_power, clock_total)])
    rows.append(["share %", "", share(sums["ungated power"], clock_total), "", share(sums["gated power"], clock_total),
                 "", share(sums["gate power"], clock_total), "", ""])
    emit("Clock tree by level from the clock port: cells and power (mW) of the ungated and gated subtrees and of "
         "the gates, and each level's share of the clock group (%)",
         table(["level", "ungated", "power", "gated", "power", "gates", "power", "level", "share %"], rows))

    # registers that are clocked but rarely change
    held = collections.defaultdict(lambda: collections.Counter())
    for name, cell in flops.items():
        key = register_name(name)
        clocked = whole_activity[name]["CLK"][1] / 2
        held[key]["flops"] += 1
        held[key]["power"] += power[name]["total"]
        held[key]["clocked"] += clocked / clock_cycles[cell["clock"]]
        held[key]["changes"] += whole_activity[name]["Q"][1] / clocked if clocked else 0.0
    candidates = [(key, counts) for key, counts in held.items()
                  if counts["flops"] >= HELD_MIN_FLOPS and counts["changes"] / counts["flops"] < HELD_CHANGE_SHARE]
    candidates.sort(key=lambda item: -item[1]["power"])
    rows = []
    for number, (key, counts) in enumerate(candidates, 1):
        rows.append([number, key, counts["flops"], mw(counts["power"]),
                     f"{100.0 * counts['clocked'] / counts['flops']:.1f}",
                     f"{100.0 * counts['changes'] / counts['flops']:.3f}"])
    emit(f"Registers of at least {HELD_MIN_FLOPS} flip-flops whose outputs change in under "
         f"{100 * HELD_CHANGE_SHARE:g}% of their clocked cycles: power (mW), share of the clock's cycles in which "
         "they are clocked (%) and changes per clocked cycle (%)",
         table(["#", "register", "flops", "power", "clocked %", "changes %"], rows))

    Path(args.out).write_text("\n".join(out))
    print("\n".join(out))


if __name__ == "__main__":
    main()
