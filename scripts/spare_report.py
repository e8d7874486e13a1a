#!/usr/bin/env python3
"""Reach of the free spare cells from every logic cell, the free buffers at each hot spot, the
register file's cluster and the spare budgets, on a placed or routed DEF."""
import argparse
import contextlib
import io
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import held_route  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef")
UNITS = ["u_capture", "u_correlator", "u_estimate", "u_solver", "u_renorm", "u_sequencer", "u_regs", "u_bridge"]
TOP = "top"
SETTINGS = ["macro_masters", "spare_mix", "spare_flop_mix", "spare_hot_mix", "spare_buffer_mix", "spare_cluster_mix",
            "spare_group_reach", "spare_flop_reach", "spare_buffer_reach", "spare_buffer_minimum",
            "spare_hot_spots", "spare_hot_minimum", "spare_cluster_anchor", "spare_cluster_radius",
            "spare_cluster_minimum", "spare_total", "spare_group_count", "spare_flop_maximum"]
TIES = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
SPARE_NAME = re.compile(r"spare_(g\d{2,}|h\d{2,}|b\d{2,}|regs)_([a-z0-9]+)_(\d+)$")
PHYSICAL_CLASSES = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP")
CHUNK = 2048


class Unreadable(Exception):
    pass


def read_settings(path):
    # list settings come out one element a field, with Tcl's own backslash handling
    script = f"if {{[catch {{source {{{path}}}}} message]}} {{puts stderr $message; exit 1}}\n"
    for name in SETTINGS:
        script += f"if {{[info exists {name}]}} {{puts \"{name}\\t[join ${name} \\t]\"}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"settings {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, *words = line.split("\t")
        values[name] = [word for word in words if word]
    missing = [name for name in SETTINGS if not values.get(name)]
    if missing:
        raise Unreadable(f"settings {path} lack {', '.join(missing)}")
    return Settings(values)


class Settings:
    def __init__(self, values):
        def number(name, count=1, kind=float):
            words = values[name]
            if len(words) != count:
                raise Unreadable(f"{name} holds {len(words)} values, not {count}")
            try:
                found = [kind(word) for word in words]
            except ValueError:
                raise Unreadable(f"{name} is not {'a number' if count == 1 else f'{count} numbers'}: "
                                 f"{' '.join(words)}") from None
            return found[0] if count == 1 else found

        def mix(name):
            words = values[name]
            if len(words) % 3:
                raise Unreadable(f"{name} is not a list of kind, master and count")
            found = {}
            for kind, master, count in zip(words[::3], words[1::3], words[2::3]):
                if not count.isdigit():
                    raise Unreadable(f"{name}: {kind} has count {count}")
                found[kind] = (master, int(count))
            return found

        self.macro_masters = set(values["macro_masters"])
        self.gate_mix = mix("spare_mix")
        self.flop_mix = mix("spare_flop_mix")
        self.hot_mix = mix("spare_hot_mix")
        self.buffer_mix = mix("spare_buffer_mix")
        self.cluster_mix = mix("spare_cluster_mix")
        self.masters = {}
        for found in (self.gate_mix, self.flop_mix, self.hot_mix, self.buffer_mix, self.cluster_mix):
            for kind, (master, _) in found.items():
                if self.masters.setdefault(kind, master) != master:
                    raise Unreadable(f"spare kind {kind} is both {self.masters[kind]} and {master}")
        if len(self.hot_mix) != 1:
            raise Unreadable("spare_hot_mix names more than one kind")
        self.buffer = next(iter(self.hot_mix))
        if self.buffer not in self.gate_mix:
            raise Unreadable(f"the hot spots' {self.buffer} is not in the group mix")

        self.group_reach = number("spare_group_reach")
        self.flop_reach = number("spare_flop_reach")
        self.buffer_reach = number("spare_buffer_reach")
        self.buffer_minimum = number("spare_buffer_minimum", kind=int)
        words = values["spare_hot_spots"]
        if len(words) % 2:
            raise Unreadable("spare_hot_spots is not a list of name and instance pattern")
        self.hot_spots = list(zip(words[::2], words[1::2]))
        self.hot_outer, self.hot_outer_minimum, self.hot_inner, self.hot_inner_minimum = \
            number("spare_hot_minimum", 4)
        self.cluster_anchor = values["spare_cluster_anchor"][0]
        if len(values["spare_cluster_anchor"]) != 1:
            raise Unreadable("spare_cluster_anchor is more than one pattern")
        self.cluster_radius = number("spare_cluster_radius")
        words = values["spare_cluster_minimum"]
        if len(words) % 2:
            raise Unreadable("spare_cluster_minimum is not a list of kind and count")
        self.cluster_minimum = {}
        for kind, count in zip(words[::2], words[1::2]):
            if kind not in self.masters or not count.isdigit():
                raise Unreadable(f"spare_cluster_minimum names {kind} {count}, not a spare kind and a count")
            self.cluster_minimum[kind] = int(count)
        self.total = number("spare_total", 2, int)
        self.group_count = number("spare_group_count", 2, int)
        self.flop_maximum = number("spare_flop_maximum", kind=int)


def read_library(lef):
    """Each cell's size, class and signal pins with their direction."""
    cells = {}
    macro = pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            cells[macro] = {"size": None, "class": "", "pins": {}}
        elif macro is None:
            continue
        elif words[0] == "END" and words[1:] == [macro]:
            macro = None
        elif pin is None and words[0] == "CLASS":
            cells[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
        elif pin is None and words[0] == "SIZE":
            cells[macro]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            cells[macro]["pins"][pin] = ["INPUT", "SIGNAL"]
        elif pin and words[0] == "DIRECTION":
            cells[macro]["pins"][pin][0] = words[1]
        elif pin and words[0] == "USE":
            cells[macro]["pins"][pin][1] = words[1]
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
    if not cells:
        raise Unreadable(f"no cell in {lef}")
    for name, cell in cells.items():
        if cell["size"] is None:
            raise Unreadable(f"{lef}: {name} has no size")
        cell["signals"] = {pin: direction for pin, (direction, use) in cell["pins"].items()
                           if use in ("SIGNAL", "CLOCK")}
    return cells


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.find(f"\nEND {name}\n", start.end() - 1) if start else -1
    if not start or end < 0:
        raise Unreadable(f"no {name} section")
    found = [s.strip() for s in text[start.end():end].split(";") if s.strip()]
    if any(not s.startswith("-") for s in found):
        raise Unreadable(f"{name}: a statement does not start with '-'")
    if len(found) != int(start.group(1)):
        raise Unreadable(f"{name} announces {start.group(1)} statements and holds {len(found)}")
    return found


class Layout:
    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise Unreadable(f"{path}: no UNITS line")
        units = float(units.group(1))

        self.components = {}
        for statement in section(text, "COMPONENTS"):
            words = statement.split()
            if len(words) < 3:
                raise Unreadable(f"COMPONENTS: cannot read '{statement[:80]}'")
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            at = place and (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
            self.components[words[1]] = (words[2], at)

        # only the nets that touch a spare are kept; routed clock wires are only counted
        self.pins = {}
        self.nets = {}
        self.routed = False
        self.routed_clocks = 0
        for statement in section(text, "NETS"):
            head, _, wiring = statement.partition("+ ROUTED")
            if wiring:
                self.routed = True
                if "+ USE CLOCK" in head:
                    self.routed_clocks += 1
            if "spare_" not in head:
                continue
            name = head.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0])
            self.nets[name] = connections
            for inst, pin in connections:
                if inst.startswith("spare_"):
                    self.pins[(inst, pin)] = name


def centre(cell, at):
    width, height = cell["size"]
    if at[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return at[0] + width / 2, at[1] + height / 2


class Spare:
    def __init__(self, name, group, kind, point, free):
        self.name, self.group, self.kind, self.point, self.free = name, group, kind, point, free


def find_spares(layout, library, settings):
    allowed = {"g": set(settings.gate_mix) | set(settings.flop_mix), "h": set(settings.hot_mix) | set(settings.flop_mix),
               "b": set(settings.buffer_mix), "r": set(settings.cluster_mix)}
    spares = []
    ties = 0
    for name, (master, at) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise Unreadable(f"spare {name} does not follow the naming convention")
        group, kind = match.group(1), match.group(2)
        if group[0] == "h" and int(group[1:]) >= len(settings.hot_spots):
            raise Unreadable(f"spare {name} belongs to no hot spot ({len(settings.hot_spots)} are set)")
        if kind in TIES:
            if master != TIES[kind]:
                raise Unreadable(f"spare {name} is a {master}, not a {TIES[kind]}")
            ties += 1
            continue
        if kind not in allowed[group[0]]:
            raise Unreadable(f"spare {name} is of kind {kind}, which its group does not hold")
        if master != settings.masters[kind]:
            raise Unreadable(f"spare {name} is a {master}, not a {settings.masters[kind]}")
        if at is None:
            raise Unreadable(f"spare {name} is not placed")
        if master not in library:
            raise Unreadable(f"spare {name}: {master} is not in the cell library")
        signals = library[master]["signals"]
        if kind in settings.flop_mix:
            # a flop is free while its D is still on a spare tie
            if "D" not in signals:
                raise Unreadable(f"spare {name}: {master} has no D pin")
            net = layout.pins.get((name, "D"))
            free = any(inst != name and SPARE_NAME.match(inst) and SPARE_NAME.match(inst).group(2) in TIES
                       for inst, _ in layout.nets.get(net, []))
        else:
            watched = [pin for pin, direction in signals.items() if direction == "OUTPUT"] or list(signals)
            if len(watched) != 1:
                raise Unreadable(f"spare {name}: {master} has no single pin to watch ({' '.join(watched)})")
            net = layout.pins.get((name, watched[0]))
            free = not [c for c in layout.nets.get(net, []) if c != (name, watched[0])]
        spares.append(Spare(name, group, kind, centre(library[master], at), free))
    if not spares:
        raise Unreadable("no spare cells in the DEF")
    return spares, ties


def under_clock_wires(def_file, cell_lef, tech_lef, pin_reach):
    with tempfile.TemporaryDirectory() as folder:
        found = os.path.join(folder, "blocked.txt")
        args = argparse.Namespace(def_file=def_file, lef=tech_lef, cells=cell_lef, pin_reach=pin_reach,
                                  open_cells="spare_", access_layers=["Metal1", "Metal2"],
                                  macro_prefix="RM_IHPSG13_", out=found)
        try:
            with contextlib.redirect_stdout(io.StringIO()):
                held_route.blocked(args)
        except SystemExit as error:
            raise Unreadable(f"spares under clock wires: {error}") from None
        return {line.strip() for line in open(found) if line.strip()}


def glob_pattern(pattern):
    """A Tcl string match pattern as a regular expression."""
    out = ""
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            index += 1
            out += re.escape(pattern[index])
        elif char == "*":
            out += ".*"
        elif char == "?":
            out += "."
        elif char == "[":
            end = pattern.find("]", index + 1)
            if end < 0:
                raise Unreadable(f"pattern {pattern} has an open bracket")
            out += "[" + re.sub(r"([\\^\]])", r"\\\1", pattern[index + 1:end]) + "]"
            index = end
        else:
            out += re.escape(char)
        index += 1
    return re.compile(out + r"\Z")


def logic_cells(layout, library, settings):
    names, units, points = [], [], []
    for name, (master, at) in layout.components.items():
        if name.startswith("spare_") or master in settings.macro_masters:
            continue
        if master not in library:
            raise Unreadable(f"cell {name} is a {master}, which is neither a standard cell nor a listed macro")
        cell = library[master]
        if any(word in cell["class"] for word in PHYSICAL_CLASSES) or not cell["signals"]:
            continue
        if at is None:
            raise Unreadable(f"cell {name} is not placed")
        unit = name.split(".", 1)[0]
        names.append(name.replace("\\", ""))
        units.append(unit if unit in UNITS else TOP)
        points.append(centre(cell, at))
    if not names:
        raise Unreadable("no logic cells in the DEF")
    return names, np.array(units), np.array(points)


def nearest(points, targets):
    """Distance from every point to its nearest target, in chunks to bound the memory."""
    if not len(targets):
        return np.full(len(points), np.inf)
    found = np.empty(len(points))
    for start in range(0, len(points), CHUNK):
        chunk = points[start:start + CHUNK]
        distance = np.abs(chunk[:, None, 0] - targets[None, :, 0]) + np.abs(chunk[:, None, 1] - targets[None, :, 1])
        found[start:start + CHUNK] = distance.min(axis=1)
    return found


def within(points, targets, radius):
    """Number of targets within the radius of every point."""
    found = np.zeros(len(points), dtype=int)
    if not len(targets):
        return found
    for start in range(0, len(points), CHUNK):
        chunk = points[start:start + CHUNK]
        distance = np.abs(chunk[:, None, 0] - targets[None, :, 0]) + np.abs(chunk[:, None, 1] - targets[None, :, 1])
        found[start:start + CHUNK] = (distance <= radius).sum(axis=1)
    return found


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def place(point):
    return f"({point[0]:.1f}, {point[1]:.1f})"


def report(args):
    settings = read_settings(args.settings)
    library = read_library(args.lef)
    layout = Layout(args.def_file)
    spares, ties = find_spares(layout, library, settings)
    names, units, points = logic_cells(layout, library, settings)

    routed = args.routed or layout.routed
    blocked = set()
    if routed:
        if not layout.routed:
            raise Unreadable("--routed, but the DEF holds no routed wires")
        if not layout.routed_clocks:
            raise Unreadable("no routed clock net, so the spares under clock wires cannot be found")
        blocked = under_clock_wires(args.def_file, args.lef, args.tech_lef, args.pin_reach)
        for spare in spares:
            if spare.name in blocked:
                spare.free = False

    def free_points(kind):
        return np.array([spare.point for spare in spares if spare.kind == kind and spare.free]).reshape(-1, 2)

    faults = []

    # reach from every logic cell
    members = {}
    for spare in spares:
        if spare.group.startswith("g"):
            members.setdefault(spare.group, []).append(spare.point)
    groups = np.array([np.mean(found, axis=0) for _, found in sorted(members.items())]).reshape(-1, 2)
    figures = [("group", nearest(points, groups), settings.group_reach)]
    for kind in settings.gate_mix:
        figures.append((kind, nearest(points, free_points(kind)), settings.group_reach))
    for kind in settings.flop_mix:
        figures.append((kind, nearest(points, free_points(kind)), settings.flop_reach))
    buffers = within(points, free_points(settings.buffer), settings.buffer_reach)
    counted = f"{settings.buffer}s"

    rows = []
    for unit in UNITS + [TOP]:
        mine = np.flatnonzero(units == unit)
        if not len(mine):
            if unit == TOP:
                continue
            raise Unreadable(f"no logic cell of {unit}")
        row = []
        for figure, distance, reach in figures:
            worst = mine[np.argmax(distance[mine])]
            beyond = int((distance[mine] > reach).sum())
            row.append((figure, distance[worst], worst, reach, beyond))
            if beyond and np.isinf(distance[worst]):
                faults.append(f"{unit}: no free {figure} at all")
            elif beyond:
                faults.append(f"{unit}: {figure} {distance[worst]:.1f} um from {names[worst]} at "
                              f"{place(points[worst])}, reach {reach:g} um ({plural(beyond, 'cell')} beyond)")
        worst = mine[np.argmin(buffers[mine])]
        short = int((buffers[mine] < settings.buffer_minimum).sum())
        row.append((counted, buffers[worst], worst, settings.buffer_minimum, short))
        if short:
            faults.append(f"{unit}: {buffers[worst]} free {settings.buffer} within {settings.buffer_reach:g} um of "
                          f"{names[worst]} at {place(points[worst])}, {settings.buffer_minimum} needed "
                          f"({plural(short, 'cell')} short)")
        rows.append((unit, len(mine), row))

    # hot spots
    buffer_points = free_points(settings.buffer)
    hot_rows = []
    for index, (hot_spot, pattern) in enumerate(settings.hot_spots):
        matcher = glob_pattern(pattern)
        matched = [i for i, name in enumerate(names) if matcher.match(name)]
        if not matched:
            raise Unreadable(f"hot spot {hot_spot}: no logic cell matches {pattern}")
        middle = np.median(points[matched], axis=0)
        outer = int(within(middle[None, :], buffer_points, settings.hot_outer)[0])
        inner = int(within(middle[None, :], buffer_points, settings.hot_inner)[0])
        own = [spare for spare in spares if spare.group == f"h{index:02d}"]
        own_free = sum(spare.free for spare in own)
        hot_rows.append((hot_spot, len(matched), middle, outer, inner, f"h{index:02d}", len(own), own_free))
        if outer < settings.hot_outer_minimum:
            faults.append(f"hot spot {hot_spot}: {outer} free {settings.buffer} within {settings.hot_outer:g} um "
                          f"of {place(middle)}, {settings.hot_outer_minimum:g} needed")
        if inner < settings.hot_inner_minimum:
            faults.append(f"hot spot {hot_spot}: {inner} free {settings.buffer} within {settings.hot_inner:g} um "
                          f"of {place(middle)}, {settings.hot_inner_minimum:g} needed")

    # the register file's cluster
    matcher = glob_pattern(settings.cluster_anchor)
    anchors = points[[i for i, name in enumerate(names) if matcher.match(name)]].reshape(-1, 2)
    if not len(anchors):
        raise Unreadable(f"no logic cell matches the cluster anchor {settings.cluster_anchor}")
    cluster = {}
    for kind in settings.masters:
        found = free_points(kind)
        cluster[kind] = int((nearest(found, anchors) <= settings.cluster_radius).sum()) if len(found) else 0
        if cluster[kind] < settings.cluster_minimum.get(kind, 0):
            faults.append(f"cluster: {cluster[kind]} free {kind} within {settings.cluster_radius:g} um of "
                          f"{settings.cluster_anchor}, {settings.cluster_minimum[kind]} needed")

    # budgets
    group_count = len(members)
    flops = sum(spare.kind in settings.flop_mix for spare in spares)
    low, high = settings.total
    if not low <= len(spares) <= high:
        faults.append(f"budget: {len(spares)} spare cells, {low} to {high} allowed")
    low, high = settings.group_count
    if not low <= group_count <= high:
        faults.append(f"budget: {group_count} groups, {low} to {high} allowed")
    if flops > settings.flop_maximum:
        faults.append(f"budget: {flops} spare flip-flops, at most {settings.flop_maximum} allowed")

    print(f"spare cells of {args.def_file}")
    print(f"distances are Manhattan between cell centres, in um; a group stands at the mean of its members' "
          f"centres; {len(names)} logic cells")
    if routed:
        taken = sorted(blocked & {spare.name for spare in spares})
        print(f"routed: {plural(len(taken), 'spare')} with the output under a clock wire taken out"
              + (f" ({', '.join(taken)})" if taken else ""))

    print()
    print(f"{len(spares)} spares in {group_count} groups, {sum(1 for g in {s.group for s in spares} if g[0] == 'h')} "
          f"hot-spot clusters and {'the' if any(s.group == 'regs' for s in spares) else 'no'} register file's "
          f"cluster, with {ties} ties")
    print(f"{'type':<7} {'placed':>6} {'free':>6}")
    for kind in settings.masters:
        placed = [spare.free for spare in spares if spare.kind == kind]
        print(f"{kind:<7} {len(placed):>6d} {sum(placed):>6d}")

    print()
    print(f"worst cell of each unit: distance to the nearest group and free spare of each type, "
          f"and the fewest free {settings.buffer} within {settings.buffer_reach:g} um")
    header = [figure for figure, _, _ in figures] + [counted]
    width = max(7, max(len(figure) for figure in header) + 1)
    print(f"{'unit':<13}{'cells':>6}" + "".join(f"{figure:>{width}}" for figure in header))
    for unit, count, row in rows:
        print(f"{unit:<13}{count:>6d}" + "".join(
            f"{value:>{width}d}" if figure == counted else f"{'-' if np.isinf(value) else f'{value:.1f}':>{width}}"
            for figure, value, _, _, _ in row))
    print(f"{'limit':<13}{'':>6}" + "".join(f"{reach:>{width}g}" for _, _, reach in figures)
          + f"{'>= ' + str(settings.buffer_minimum):>{width}}")

    print()
    print(f"{'unit':<13}{'figure':<8}{'worst':>8}  {'x':>7} {'y':>7}  cell")
    for unit, _, row in rows:
        for figure, value, worst, _, _ in row:
            shown = f"{value:d}" if figure == counted else ("-" if np.isinf(value) else f"{value:.1f}")
            print(f"{unit:<13}{figure:<8}{shown:>8}  {points[worst][0]:>7.1f} {points[worst][1]:>7.1f}  {names[worst]}")

    print()
    print(f"hot spots: free {settings.buffer} within {settings.hot_outer:g} and {settings.hot_inner:g} um of the "
          f"median place of their cells")
    print(f"{'hot spot':<16}{'cells':>6}{'x':>9}{'y':>9}{'outer':>7}{'inner':>7}  own cluster")
    for hot_spot, count, middle, outer, inner, group, own, own_free in hot_rows:
        print(f"{hot_spot:<16}{count:>6d}{middle[0]:>9.1f}{middle[1]:>9.1f}{outer:>7d}{inner:>7d}  "
              f"{group} {own_free} free of {own}")
    print(f"{'needed':<16}{'':>24}{settings.hot_outer_minimum:>7g}{settings.hot_inner_minimum:>7g}")

    print()
    print(f"register file's cluster: free spares within {settings.cluster_radius:g} um of "
          f"{settings.cluster_anchor} ({len(anchors)} cells)")
    print(f"{'type':<7} {'free':>6} {'needed':>6}")
    for kind, count in cluster.items():
        print(f"{kind:<7} {count:>6d} {settings.cluster_minimum.get(kind, 0):>6d}")

    print()
    print(f"spare cells {len(spares)} ({settings.total[0]} to {settings.total[1]}), groups {group_count} "
          f"({settings.group_count[0]} to {settings.group_count[1]}), flip-flops {flops} "
          f"(at most {settings.flop_maximum})")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"spare report FAIL: {plural(len(faults), 'failure')}")
        return 1
    print("spare report PASS: 0 failures")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="block settings of the flow")
    parser.add_argument("--lef", default=f"{KIT}/sg13g2_stdcell.lef", help="standard-cell LEF")
    parser.add_argument("--tech-lef", default=f"{KIT}/sg13g2_tech.lef", help="technology LEF, for wire widths")
    parser.add_argument("--routed", action="store_true",
                        help="take out spares under clock wires (also done when the DEF holds routed nets)")
    # the mapping of a metal-only change passes over spares by the same rule and reach
    parser.add_argument("--pin-reach", type=float, default=0.0, help="um around an output pin that a clock wire blocks")
    args = parser.parse_args()
    try:
        return report(args)
    except (Unreadable, OSError) as error:
        print(f"FAIL cannot read: {error}")
        print("spare report FAIL: 1 failure (unreadable input)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
