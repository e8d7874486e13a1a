"""Load and slew estimates of nets that a metal-only change creates or extends, from the
cell Liberty and the wire figures of the routed start."""
import bisect
import copy
import math
import re
import sys

UNITS = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
TIMES = {"ps": 1e-3, "ns": 1.0, "us": 1e3}


class Table:
    def __init__(self, variables, rows, columns, values):
        self.variables, self.rows, self.columns, self.values = variables, rows, columns, values

    def at(self, slew, load_pf):
        by = {"input_net_transition": slew, "input_transition_time": slew,
              "total_output_net_capacitance": load_pf}
        first = by[self.variables[0]]
        if len(self.variables) == 1:
            return interpolate(self.rows, [row[0] for row in self.values], first)
        second = by[self.variables[1]]
        column = [interpolate(self.columns, row, second) for row in self.values]
        return interpolate(self.rows, column, first)


def interpolate(points, values, x):
    # straight on past the table's edges, as the timer does
    if len(points) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(item) for item in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


class Liberty:
    """Pin capacitances, output limits and transition tables of every cell, in fF and ns."""

    def __init__(self, path):
        self.cells = {}
        self.default_max_transition = None
        self.default_max_capacitance = None
        templates = {}
        cap_scale = time_scale = None
        stack = []
        statement = ""
        source = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        for line in source.splitlines():
            line = line.strip()
            if not line:
                continue
            statement += " " + line
            if statement.endswith("\\"):
                statement = statement[:-1]
                continue
            text = statement.strip()
            statement = ""
            opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{$", text)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append([kind, name, {}])
                continue
            if text == "}":
                kind, name, body = stack.pop()
                self.close(kind, name, body, stack, templates)
                continue
            attribute = re.match(r"(\w+)\s*:\s*(.*?);?$", text)
            complex_attribute = re.match(r"(\w+)\s*\((.*)\)\s*;?$", text)
            if not stack:
                continue
            body = stack[-1][2]
            if attribute:
                body[attribute.group(1)] = attribute.group(2).strip().strip('"')
            elif complex_attribute:
                body[complex_attribute.group(1)] = complex_attribute.group(2)
            if len(stack) == 1 and complex_attribute and complex_attribute.group(1) == "capacitive_load_unit":
                value, unit = complex_attribute.group(2).split(",")
                cap_scale = float(value) * UNITS[unit.strip().lower()]
            if len(stack) == 1 and attribute and attribute.group(1) == "time_unit":
                found = re.match(r'"?([\d.]+)\s*(\w+)', attribute.group(2))
                time_scale = float(found.group(1)) * TIMES[found.group(2).lower()]
        if cap_scale is None or time_scale is None:
            sys.exit(f"FAIL  {path}: no capacitive_load_unit or time_unit")
        if self.default_max_transition is None:
            sys.exit(f"FAIL  {path}: no default_max_transition")
        self.cap_scale, self.time_scale = cap_scale, time_scale
        self.default_max_transition *= time_scale
        if self.default_max_capacitance is not None:
            self.default_max_capacitance *= cap_scale
        for cell in self.cells.values():
            for pin in cell.values():
                pin["capacitance"] = pin.get("capacitance", 0.0) * cap_scale
                if "max_capacitance" in pin:
                    pin["max_capacitance"] *= cap_scale
                if "max_transition" in pin:
                    pin["max_transition"] *= time_scale

    def close(self, kind, name, body, stack, templates):
        parent = stack[-1] if stack else None
        if kind == "library":
            self.default_max_transition = float(body["default_max_transition"]) \
                if "default_max_transition" in body else None
            if "default_max_capacitance" in body:
                self.default_max_capacitance = float(body["default_max_capacitance"])
        elif kind == "lu_table_template":
            variables = [body[key] for key in ("variable_1", "variable_2") if key in body]
            templates[name] = (variables, numbers(body.get("index_1", "")), numbers(body.get("index_2", "")))
        elif kind in ("rise_transition", "fall_transition") and parent and parent[0] == "timing":
            variables, rows, columns = templates.get(name, ([], [], []))
            if "index_1" in body:
                rows = numbers(body["index_1"])
            if "index_2" in body:
                columns = numbers(body["index_2"])
            values = numbers(body.get("values", ""))
            width = len(columns) if len(variables) > 1 else 1
            grid = [values[index:index + width] for index in range(0, len(values), width)]
            parent[2].setdefault("tables", []).append(Table(variables, rows, columns, grid))
        elif kind == "timing" and parent and parent[0] == "pin":
            if body.get("timing_type", "combinational") in ("combinational", "rising_edge", "falling_edge",
                                                             "combinational_rise", "combinational_fall"):
                parent[2].setdefault("arcs", []).extend(body.get("tables", []))
        elif kind == "pin" and parent and parent[0] == "cell":
            pin = {"direction": body.get("direction", "")}
            for key in ("capacitance", "max_capacitance", "max_transition"):
                if key in body:
                    pin[key] = float(body[key])
            pin["arcs"] = body.get("arcs", [])
            parent[2].setdefault("pins", {})[name] = pin
        elif kind == "cell":
            self.cells[name] = body.get("pins", {})

    def pin_cap(self, cell, pin):
        try:
            return self.cells[cell][pin]["capacitance"]
        except KeyError:
            sys.exit(f"FAIL  no pin {cell}/{pin} in the Liberty")

    def output(self, cell, pin):
        try:
            found = self.cells[cell][pin]
        except KeyError:
            sys.exit(f"FAIL  no pin {cell}/{pin} in the Liberty")
        if not found["arcs"]:
            sys.exit(f"FAIL  {cell}/{pin} has no transition table in the Liberty")
        return found

    def slew(self, cell, pin, input_slew, load_ff):
        """Worst output transition over every arc, rising and falling, in ns."""
        found = self.output(cell, pin)
        scaled = (input_slew / self.time_scale, load_ff / self.cap_scale)
        return max(table.at(*scaled) for table in found["arcs"]) * self.time_scale

    def max_capacitance(self, cell, pin):
        found = self.output(cell, pin)
        return found.get("max_capacitance", self.default_max_capacitance)

    def slew_limit(self, cell, pin):
        return self.cells.get(cell, {}).get(pin, {}).get("max_transition", self.default_max_transition)


def routed_lengths(path):
    """Routed wire of every net of a DEF, in um."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = text[text.index("\nNETS"):text.index("\nEND NETS")]
    lengths = {}
    for entry in block.split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        total = 0
        for segment in re.findall(r"(?:ROUTED|NEW) \w+ ((?:\( [^)]*\) ?)+)", entry):
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        lengths[match.group(1).replace("\\", "")] = total / scale
    return lengths


def spef_wire(path, lengths, shortest=50.0):
    """Capacitance in fF and resistance in ohm per um of routed wire, summed over the SPEF's
    nets of at least the shortest length."""
    scale_c = scale_r = None
    names = {}
    capacitance = resistance = length = 0.0
    count = 0
    net = None
    section = None
    net_r = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * UNITS[unit.lower()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"ohm": 1.0, "kohm": 1e3}[unit.lower()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET") and \
                    re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                section = None
                key, total = line.split()[1:3]
                name = names.get(key, key.replace("\\", ""))
                net = (name, float(total)) if lengths.get(name, 0.0) >= shortest else None
                net_r = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if net is not None:
                    capacitance += net[1]
                    resistance += net_r
                    length += lengths[net[0]]
                    count += 1
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    net_r += float(fields[3])
    if scale_c is None or scale_r is None:
        sys.exit(f"FAIL  {path}: no *C_UNIT or *R_UNIT")
    if count == 0:
        sys.exit(f"FAIL  {path}: no net of at least {shortest} um matches a routed net of the DEF")
    return capacitance * scale_c / length, resistance * scale_r / length, count, length


def detours(components, nets, lengths, cells, shortest=20.0):
    """Routed length over the pins' bounding box, by pin count, on nets of library cells alone,
    whose origins stand close enough to their pins."""
    sums = {}
    for box, count, routed, points in routed_boxes(components, nets, lengths, cells, shortest):
        bucket = pin_bucket(count)
        total, boxes = sums.get(bucket, (0.0, 0.0))
        sums[bucket] = (total + routed, boxes + span(box))
    return {bucket: routed / boxes for bucket, (routed, boxes) in sums.items()}


def routed_boxes(components, nets, lengths, cells, shortest=20.0):
    """Pin box in um, pin count and routed length of every routed net of library cells alone."""
    for net, members in nets.items():
        points = [components[inst][1:] for inst, pin in members
                  if inst != "PIN" and inst in components and components[inst][0] in cells]
        if len(points) < 2 or len(points) != len(members) or net not in lengths:
            continue
        box = bounds([(x / 1000.0, y / 1000.0) for x, y in points])
        if span(box) < shortest:
            continue
        yield box, len(points), lengths[net], points


def bounds(points):
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def span(box):
    return box[2] - box[0] + box[3] - box[1]


def pin_bucket(count):
    return min(count, 2) if count <= 2 else 3 if count == 3 else 5 if count <= 5 else 9 if count <= 9 else 10


def macro_outlines(def_path, lef_paths):
    """Placed outline in um of every block of the LEFs that the DEF places."""
    sizes = {}
    for path in lef_paths:
        for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if found and re.search(r"CLASS BLOCK", body):
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    if not sizes:
        sys.exit(f"FAIL  no block with a SIZE in {', '.join(lef_paths) or 'no LEF'}")
    text = open(def_path).read()
    block = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    outlines = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((name.replace("\\", ""), int(x) / 1000.0, int(y) / 1000.0, int(x) / 1000.0 + width,
                         int(y) / 1000.0 + height))
    if not outlines:
        sys.exit(f"FAIL  {def_path}: places no block of the macro LEFs")
    return outlines


class WireModel:
    """Length of a new wire from its pins, as the start's own routes ran.

    A box that spans a whole row of macros runs far longer than its pin
    count says, and longest where it crosses by a narrow channel between two macros
    that the start's own nets fill, so such a box takes the figure of its channel
    where that exceeds the figure by pin count. A changed net is routed last, round
    every wire of the start held in place, so a channel's figure is the detour that
    three in four of the start's nets through it kept within, not their mean."""

    def __init__(self, components, nets, lengths, cells, outlines, fewest=10):
        self.by_pins = detours(components, nets, lengths, cells)
        if 2 not in self.by_pins:
            sys.exit("FAIL  no routed two-pin net to measure the detour on")

        # Macros that share their vertical extent form a row. Columns are left out: on the start of
        # run 40 a box across one ran 1.06 to 1.33 times over by column, and a wide box that crosses
        # several runs along the street between two rows, which its pin count covers.
        self.rows = {}
        for name, left, bottom, right, top in outlines:
            self.rows.setdefault((round(bottom, 2), round(top, 2)), []).append((left, right))

        # channels of a row: the gaps between its macros and the ways round either end
        self.channels = {}
        for row, members in self.rows.items():
            ends = [-math.inf] + [edge for pair in sorted(members) for edge in pair] + [math.inf]
            self.channels[row] = [(ends[index], ends[index + 1]) for index in range(0, len(ends), 2)
                                  if ends[index] < ends[index + 1]]

        detour = {}
        for box, count, routed, points in routed_boxes(components, nets, lengths, cells):
            crossed = self.crossed(box)
            for key in crossed + [key[:2] for key in crossed] + (["any"] if crossed else []):
                detour.setdefault(key, []).append(routed / span(box))
        if len(detour.get("any", [])) < fewest:
            sys.exit(f"FAIL  only {len(detour.get('any', []))} routed nets of the start cross a row of macros")
        self.crossing = (upper_quartile(detour["any"]), len(detour["any"]))

        # a channel that too few routed nets cross takes its row's figure, and a row with too
        # few the figure of every crossing net
        self.by_row = {}
        self.by_channel = {}
        for row in self.rows:
            found = detour.get(row, [])
            self.by_row[row] = (upper_quartile(found) if len(found) >= fewest else self.crossing[0], len(found))
            for channel in self.channels[row]:
                found = detour.get(row + channel, [])
                self.by_channel[row + channel] = (upper_quartile(found) if len(found) >= fewest else self.by_row[row][0],
                                                  len(found))

    def by_pins_alone(self):
        plain = copy.copy(self)
        plain.rows = {}
        return plain

    def crossed(self, box):
        """Every row that the box spans, with the channel nearest the box's middle."""
        left, bottom, right, top = box
        middle = (left + right) / 2
        found = []
        for (low, high), members in self.rows.items():
            # a box that lies wholly in a gap between two macros still passes through the row
            if bottom <= low and high <= top and min(right, max(r for l, r in members)) > max(left, min(l for l, r in members)):
                channel = min(self.channels[(low, high)], key=lambda gap: max(gap[0] - middle, middle - gap[1], 0.0))
                found.append((low, high) + channel)
        return found

    def ratio(self, points):
        by_pins = self.by_pins.get(pin_bucket(len(points)), max(self.by_pins.values()))
        return max([by_pins] + [self.by_channel[key][0] for key in self.crossed(bounds(points))])

    def new_net(self, points):
        """Wire of a net whose driver is the first point. A row's detour is paid on the driver's
        way to the pins beyond that row, and the rest of the box takes the figure by pin count."""
        box = bounds(points)
        by_pins = self.by_pins.get(pin_bucket(len(points)), max(self.by_pins.values()))
        wire = span(box) * by_pins
        source = points[0]
        for key in self.crossed(box):
            low, high = key[:2]
            if source[1] <= low:
                beyond = [point for point in points[1:] if point[1] >= high]
            elif source[1] >= high:
                beyond = [point for point in points[1:] if point[1] <= low]
            else:
                beyond = points[1:]
            reach = bounds([source] + beyond)
            channel = [found for found in self.crossed(reach) if found[:2] == key[:2]] or [key]
            wire = max(wire, span(reach) * self.by_channel[channel[0]][0] + (span(box) - span(reach)) * by_pins)
        return wire

    def extension(self, routed, anchors, added):
        """An extended net's routed wire, and each new pin's way to the nearest pin already on it."""
        wire = routed + sum(min(distance(point, anchor) * self.ratio([point, anchor]) for anchor in anchors)
                            for point in added)
        # The router takes up the whole of an extended net. Between two macros of a row its old
        # route is no guide (_0198_ went from 727 to 1,261 um in run 40), while round the end
        # of a row the net kept close to it.
        if any(not math.isinf(key[2]) and not math.isinf(key[3]) for key in self.crossed(bounds(anchors + added))):
            wire = max(wire, self.new_net(anchors + added))
        return wire

    def describe(self):
        def edge(value):
            return "end" if math.isinf(value) else f"{value:.1f}"

        pins = ", ".join(f"{count}{'+' if count == 10 else ''} pins {value:.2f}" for count, value in sorted(self.by_pins.items()))
        rows = []
        for row, (value, count) in sorted(self.by_row.items()):
            channels = ", ".join(f"x {edge(low)}-{edge(high)} {self.by_channel[row + (low, high)][0]:.2f} "
                                 f"({self.by_channel[row + (low, high)][1]})" for low, high in self.channels[row])
            rows.append(f"row y {row[0]:.1f}-{row[1]:.1f} um {value:.2f} ({count} nets; by channel {channels})")
        return (f"detour over the pins' box {pins}; upper quartile where the box crosses a row of macros, "
                f"{'; '.join(rows)}; every crossing net {self.crossing[0]:.2f} ({self.crossing[1]} nets)")


def upper_quartile(values):
    ordered = sorted(values)
    return ordered[int(len(ordered) * 0.75)]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def judge(liberty, master, out_pin, input_slew, pins_ff, wire, wire_c, wire_r):
    """Load in fF and slew in ns at the far end of a wire of the given length."""
    wire_ff = wire * wire_c
    at_driver = liberty.slew(master, out_pin, input_slew, pins_ff + wire_ff)
    return pins_ff + wire_ff, math.hypot(at_driver, wire_slew(wire * wire_r, wire_ff, pins_ff))


def wire_slew(resistance_ohm, wire_ff, pins_ff):
    """20-80 % slew that the wire's own RC adds at its far end, taking every pin there."""
    elmore = resistance_ohm * (wire_ff / 2 + pins_ff) * 1e-6
    return math.log(4) * elmore
