#!/usr/bin/env python3
"""Free spare cells by type around each unit and the register file's read data, from a placed or routed DEF."""
import argparse
import fnmatch
import os
import re
import subprocess
import sys

import numpy as np

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
UNITS = ["u_capture", "u_correlator", "u_estimate", "u_solver", "u_renorm", "u_sequencer", "u_regs", "u_bridge"]
CLUSTER = "regs_cluster"
SETTINGS = ["spare_unit_radius", "spare_cluster_radius", "spare_cluster_anchor", "spare_cluster_minimum",
            "macro_masters"]

# kind: master, and the pin that stays open (or on a tie, for the flip-flop) while the spare is free
KINDS = {
    "dff": ("sg13g2_sdfrbpq_1", "D"),
    "nand2": ("sg13g2_nand2_1", "Y"),
    "nor2": ("sg13g2_nor2_1", "Y"),
    "and2": ("sg13g2_and2_1", "X"),
    "or2": ("sg13g2_or2_1", "X"),
    "inv": ("sg13g2_inv_1", "Y"),
    "mux2": ("sg13g2_mux2_1", "X"),
    "xor2": ("sg13g2_xor2_1", "X"),
    "a21oi": ("sg13g2_a21oi_1", "Y"),
    "a22oi": ("sg13g2_a22oi_1", "Y"),
    "o21ai": ("sg13g2_o21ai_1", "Y"),
    "buf4": ("sg13g2_buf_4", "X"),
    "delay": ("sg13g2_dlygate4sd3_1", "X"),
    "diode": ("sg13g2_antennanp", "A"),
}
TIES = {"tielo": ("sg13g2_tielo", "L_LO"), "tiehi": ("sg13g2_tiehi", "L_HI")}
SPARE_NAME = re.compile(r"spare_(g\d{2,}|regs)_([a-z0-9]+)_(\d+)$")


class Unreadable(Exception):
    pass


def read_settings(path):
    script = f"source {{{path}}}\n"
    for name in SETTINGS:
        script += f"if {{[info exists {name}]}} {{puts \"{name}=[join ${name}]\"}} else {{puts \"{name}\"}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"settings {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in SETTINGS and _:
            values[name] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Unreadable(f"settings {path} lack {', '.join(missing)}")
    try:
        radius = float(values["spare_unit_radius"])
        cluster_radius = float(values["spare_cluster_radius"])
    except ValueError:
        raise Unreadable("spare radii are not numbers") from None
    words = values["spare_cluster_minimum"].split()
    if not words or len(words) % 2:
        raise Unreadable(f"spare_cluster_minimum is not a dict: {values['spare_cluster_minimum']!r}")
    minimum = {}
    for kind, count in zip(words[::2], words[1::2]):
        if kind not in KINDS or not count.isdigit():
            raise Unreadable(f"spare_cluster_minimum names {kind} {count}, not a spare kind and a count")
        minimum[kind] = int(count)
    anchor = values["spare_cluster_anchor"].strip()
    if not anchor:
        raise Unreadable("spare_cluster_anchor is empty")
    return radius, cluster_radius, anchor, minimum, set(values["macro_masters"].split())


def read_sizes(lef):
    text = open(lef).read()
    return {name: (float(width), float(height))
            for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M)}


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {name} section")
    found = [s.strip() for s in match.group(2).split(";") if s.strip()]
    if any(not s.startswith("-") for s in found):
        raise Unreadable(f"{name}: a statement does not start with '-'")
    if len(found) != int(match.group(1)):
        raise Unreadable(f"{name} announces {match.group(1)} statements and holds {len(found)}")
    return found


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")
    units = float(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = (words[2], place and (int(place.group(2)) / units, int(place.group(3)) / units),
                                place and place.group(4))

    # only the nets that touch a spare are kept
    pins = {}
    nets = {}
    for statement in section(text, "NETS"):
        head = statement.split("+", 1)[0]
        if "spare_" not in head:
            continue
        name = head.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[name] = connections
        for inst, pin in connections:
            if inst.startswith("spare_"):
                pins[(inst, pin)] = name
    return components, pins, nets


def centre(master, at, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return at[0] + width / 2, at[1] + height / 2


def spares_of(components, pins, nets, sizes):
    spares = []
    for name, (master, at, orient) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise Unreadable(f"spare {name} does not follow the naming convention")
        group, kind = match.group(1), match.group(2)
        if kind in TIES:
            if master != TIES[kind][0]:
                raise Unreadable(f"spare {name} is a {master}, not a {TIES[kind][0]}")
            continue
        if kind not in KINDS:
            raise Unreadable(f"spare {name} is of unknown kind {kind}")
        if master != KINDS[kind][0]:
            raise Unreadable(f"spare {name} is a {master}, not a {KINDS[kind][0]}")
        if at is None:
            raise Unreadable(f"spare {name} is not placed")
        pin = KINDS[kind][1]
        net = pins.get((name, pin))
        others = [c for c in nets.get(net, []) if c != (name, pin)]
        if kind == "dff":
            ties = {TIES[tie] for tie in TIES}
            free = any(inst != "PIN" and (components.get(inst, ("",))[0], tie_pin) in ties for inst, tie_pin in others)
        else:
            free = not others
        spares.append((name, group, kind, centre(master, at, orient, sizes), free))
    if not spares:
        raise Unreadable("no spare cells in the DEF")
    return spares


def manhattan(points, targets):
    """Distance from every point to its nearest target, in chunks to bound the memory."""
    if not len(targets):
        return np.full(len(points), np.inf)
    nearest = np.empty(len(points))
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance = np.abs(chunk[:, None, 0] - targets[None, :, 0]) + np.abs(chunk[:, None, 1] - targets[None, :, 1])
        nearest[start:start + 4096] = distance.min(axis=1)
    return nearest


def report(args):
    radius, cluster_radius, anchor, minimum, macro_masters = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    components, pins, nets = read_def(args.def_file)
    spares = spares_of(components, pins, nets, sizes)

    sites = {unit: [] for unit in UNITS}
    sites[CLUSTER] = []
    for name, (master, at, orient) in components.items():
        unit = name.split(".", 1)[0]
        if unit not in sites or master in macro_masters:
            continue
        if master not in sizes:
            raise Unreadable(f"cell {name} is a {master}, which is neither a standard cell nor a listed macro")
        if at is None:
            raise Unreadable(f"cell {name} is not placed")
        point = centre(master, at, orient, sizes)
        sites[unit].append(point)
        if fnmatch.fnmatchcase(name.replace("\\", ""), anchor):
            sites[CLUSTER].append(point)
    for site, points in sites.items():
        if not points:
            raise Unreadable(f"no cell of {site}" + (f" ({anchor})" if site == CLUSTER else ""))

    faults = []
    rows = []
    for site, points in sites.items():
        points = np.array(points)
        reach = cluster_radius if site == CLUSTER else radius
        for kind in KINDS:
            free = np.array([at for _, _, spare_kind, at, is_free in spares if spare_kind == kind and is_free])
            within = int((manhattan(free, points) <= reach).sum()) if len(free) else 0
            nearest = manhattan(points, free)
            rows.append((site, kind, within, nearest.max(), np.median(nearest)))
            if site == CLUSTER:
                if kind in minimum and within < minimum[kind]:
                    faults.append(f"{site}: {within} free {kind} within {reach:g} um of {anchor}, {minimum[kind]} needed")
            elif within == 0:
                faults.append(f"{site}: no free {kind} within {reach:g} um")

    print(f"spare cells of {args.def_file}")
    print(f"free spares within {radius:g} um of a unit's cells, and within {cluster_radius:g} um of {anchor} "
          f"for {CLUSTER}; distances are Manhattan, between cell centres, in um")
    print()
    print(f"{'unit':<14} {'type':<7} {'free within':>11} {'nearest, largest':>17} {'median':>8}")
    for site, kind, within, largest, median in rows:
        far = "-" if np.isinf(largest) else f"{largest:.1f}"
        middle = "-" if np.isinf(median) else f"{median:.1f}"
        print(f"{site:<14} {kind:<7} {within:>11d} {far:>17} {middle:>8}")

    print()
    groups = sorted({group for _, group, _, _, _ in spares})
    print(f"{len(spares)} spares in {len(groups)} groups ({sum(1 for g in groups if g != 'regs')} groups and "
          f"{'the' if 'regs' in groups else 'no'} register file's cluster), ties apart")
    print(f"{'type':<7} {'placed':>6} {'free':>6}")
    for kind in KINDS:
        placed = [is_free for _, _, spare_kind, _, is_free in spares if spare_kind == kind]
        print(f"{kind:<7} {len(placed):>6d} {sum(placed):>6d}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"spare report FAIL: {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print(f"spare report PASS: every unit has every type within {radius:g} um, "
          f"and the cluster its minimum within {cluster_radius:g} um")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="block settings of the flow")
    parser.add_argument("--lef", default=f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef", help="standard-cell LEF")
    args = parser.parse_args()
    try:
        return report(args)
    except (Unreadable, OSError) as error:
        print(f"FAIL cannot read: {error}")
        print("spare report FAIL: unreadable input")
        return 1


if __name__ == "__main__":
    sys.exit(main())
