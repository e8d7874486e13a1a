#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SETTINGS = ["die_width", "die_height", "margin_x", "margin_y", "keepout_width", "keepout_height",
            "utilization", "macro_masters", "signal_layers", "clock_layers", "chain_count",
            "chain_clock", "register_chain_clock", "pin_layer_horizontal", "pin_layer_vertical"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_TOP = "Metal5"
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
PIN_SIDES = [("cap", "west"), ("wgt", "east"), ("", "south")]
CLOCK_OUTPUTS = {"GCLK": "CLK", "X": "A", "Y": "A"}
BUFFERS = {"sg13g2_buf_": "X", "sg13g2_dlygate": "X", "sg13g2_inv_": "Y"}


def read_settings(path):
    script = f"source {path}\n" + "".join(f"puts [join ${name}]\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"settings: {result.stderr.strip()}")
    values = dict(zip(SETTINGS, result.stdout.splitlines()))
    for name, value in values.items():
        try:
            values[name] = float(value)
        except ValueError:
            pass
    return values


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units, "components": {}, "pins": {}, "nets": {}, "wires": [], "rows": []}
    for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row)
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = {
            "net": re.search(r"\+ NET (\S+)", statement).group(1),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "special": "+ SPECIAL" in statement,
        }
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(text, section):
            name = statement.split()[1]
            if section == "NETS":
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            for layer, width, points, via in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+)?[^()]*((?:\( [^)]*\) ?)+)(\w*)", statement):
                coords = [tuple(p.split()) for p in re.findall(r"\( ([^)]*) \)", points)]
                if via:
                    layer = "via"
                # special wires end flush with their points, others half a width beyond
                half = int(width or 0) / 2
                xs = [int(c[0]) for c in coords if c[0] != "*"] or [0]
                ys = [int(c[1]) for c in coords if len(c) > 1 and c[1] != "*"] or [0]
                along_x = half if section == "NETS" or min(xs) == max(xs) else 0
                along_y = half if section == "NETS" or min(ys) == max(ys) else 0
                box = ((min(xs) - along_x) / units, (min(ys) - along_y) / units,
                       (max(xs) + along_x) / units, (max(ys) + along_y) / units)
                design["wires"].append((section, name, layer, box))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def check(args):
    faults = []
    settings = read_settings(args.settings)
    masters = settings["macro_masters"].split()
    sizes = read_sizes([f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] +
                       [f"{KIT}/sg13g2_sram/lef/{master}.lef" for master in masters])
    design = read_def(args.placed)
    units = design["units"]
    width, height = settings["die_width"], settings["die_height"]
    core = (settings["margin_x"], settings["margin_y"], width - settings["margin_x"], height - settings["margin_y"])
    keepout = (width - settings["keepout_width"], height - settings["keepout_height"], width, height)
    components = design["components"]
    macros = {name: c for name, c in components.items() if c["master"] in masters}

    # outline and starting utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    core_area -= (min(core[2], keepout[2]) - max(core[0], keepout[0])) * \
        (min(core[3], keepout[3]) - max(core[1], keepout[1]))
    if args.synthesized:
        masters_used = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(args.synthesized).read(), re.M)
    else:
        masters_used = [c["master"] for c in components.values()]
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in masters_used if master in sizes)
    start_utilization = cell_area / core_area
    target = settings["utilization"]
    print(f"outline {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, "
          f"keep-out {settings['keepout_width']:.2f} x {settings['keepout_height']:.2f} um "
          f"({settings['keepout_width'] * settings['keepout_height'] / (width * height):.1%} of the outline)")
    print(f"starting utilization outside the keep-out {start_utilization:.1%} (target {target:.0%})")
    if abs(start_utilization - target) > 0.02:
        faults.append(f"starting utilization {start_utilization:.1%} is not within 2 points of {target:.0%}")
    if abs(width / height - 1.4) > 0.02:
        faults.append(f"aspect {width / height:.3f} is not 1.4")

    # macros: orientation, grid, core, keep-out, overlap
    if len(macros) != 15:
        faults.append(f"{len(macros)} macros, not 15")
    boxes = {}
    for name, macro in macros.items():
        if macro["status"] not in ("FIXED", "FIRM"):
            faults.append(f"macro {name} is {macro['status']}")
            continue
        if macro["orient"] not in ("N", "FS"):
            faults.append(f"macro {name} in orientation {macro['orient']}, not R0 or MX")
        if macro["x"] % 5 or macro["y"] % 5:
            faults.append(f"macro {name} off the manufacturing grid")
        box = box_of(macro, sizes, units)
        boxes[name] = box
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"macro {name} outside the core")
        if overlaps(box, keepout):
            faults.append(f"macro {name} in the keep-out")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                faults.append(f"macros {first} and {second} overlap")

    # keep-out: no cell, row, wire, strap or pin
    for name, component in components.items():
        if component["x"] is not None and component["master"] in sizes \
                and overlaps(box_of(component, sizes, units), keepout):
            faults.append(f"cell {name} in the keep-out")
    for x, y, right in design["rows"]:
        if overlaps((x, y, right, y + 3.78), keepout):
            faults.append(f"row at y {y:.2f} in the keep-out")
    for section, net, layer, box in design["wires"]:
        if overlaps(box, keepout):
            faults.append(f"{net} on {layer} in the keep-out at {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}")
    for name, pin in design["pins"].items():
        if pin["x"] is not None and keepout[0] <= pin["x"] <= keepout[2] and keepout[1] <= pin["y"] <= keepout[3]:
            faults.append(f"pin {name} in the keep-out")

    # pin sides and layers
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = next(side for prefix, side in PIN_SIDES if name.startswith(prefix))
        where = {"west": pin["x"] < 1, "east": pin["x"] > width - 1,
                 "south": pin["y"] < 1}[side] if pin["x"] is not None else False
        if not where:
            faults.append(f"pin {name} not on the {side} edge")
        if pin["layer"] not in (settings["pin_layer_horizontal"], settings["pin_layer_vertical"]):
            faults.append(f"pin {name} on {pin['layer']}")

    # routing layers
    for name in ("signal_layers", "clock_layers"):
        top = settings[name].split("-")[1]
        if LAYERS.index(top) > LAYERS.index(SIGNAL_TOP):
            faults.append(f"{name} reach {top}")
    for section, net, layer, box in design["wires"]:
        if section == "NETS" and LAYERS.index(layer) > LAYERS.index(SIGNAL_TOP) if layer in LAYERS else False:
            faults.append(f"signal {net} on {layer}")
        if section == "SPECIALNETS" and layer in LAYERS and layer not in SUPPLY_LAYERS:
            faults.append(f"supply {net} on {layer}")

    # scan chains traced through the nets
    faults += check_chains(design, settings, args.chains)

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(faults)} faults")
    return 1 if faults else 0


MAX_CHAIN = 500


def check_chains(design, settings, report=None):
    faults = []
    reported = {}
    if report:
        for line in open(report).read().splitlines()[1:]:
            chain, _, length = line.split()[:3]
            reported[int(chain)] = int(length)
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[(inst, pin)] = net

    def clock_of(inst):
        for _ in range(16):
            net = pins_of.get((inst, "CLK")) or pins_of.get((inst, "A"))
            if net is None:
                return None
            connections = design["nets"][net]
            ports = [pin for owner, pin in connections if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [(owner, pin) for owner, pin in connections if pin in CLOCK_OUTPUTS and owner != "PIN"]
            if not drivers:
                return None
            inst = drivers[0][0]
        return None

    lengths = {}
    spares = {}
    count = int(settings["chain_count"]) + 1
    for chain in range(count):
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        length, clocks, end = 0, set(), None
        while net is not None and length < 100000:
            loads = scan_loads(design, pins_of, net)
            gates = [inst for inst, pin in loads if pin == "B" and "u_scan_out" in inst]
            flops = [inst for inst, pin in loads if pin == "SCD"]
            if gates:
                end = gates[0]
                break
            if len(flops) != 1:
                break
            length += 1
            if flops[0].startswith("spare_"):
                spares[chain] = spares.get(chain, 0) + 1
            clocks.add(clock_of(flops[0]))
            net = pins_of.get((flops[0], "Q"))
        lengths[chain] = length
        wanted = settings["register_chain_clock"] if chain == count - 1 else settings["chain_clock"]
        print(f"chain {chain:2d}: {length:5d} flops, clock {' '.join(sorted(str(c) for c in clocks))}")
        if end is None:
            faults.append(f"chain {chain} does not reach its scan output gate")
        if length == 0 or clocks != {wanted}:
            faults.append(f"chain {chain} is not all in {wanted}")
    # A revision adds its flops to the nearest chains, which are then held to
    # the lengths of the flow's report instead of the stitcher's balance. The
    # spare flip-flops join the nearest chains after stitching, so the balance
    # is that of the chains without them, and no chain may pass the plan's 500.
    core_lengths = [lengths[chain] - spares.get(chain, 0) for chain in range(count - 1)]
    if report:
        for chain, length in lengths.items():
            if reported.get(chain) != length:
                faults.append(f"chain {chain} holds {length} flops, the report {report} gives {reported.get(chain)}")
    elif max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"core chains unbalanced without their spare flip-flops, {min(core_lengths)} to "
                      f"{max(core_lengths)} flops")
    for chain, length in lengths.items():
        if length > MAX_CHAIN:
            faults.append(f"chain {chain} holds {length} flops, over {MAX_CHAIN}")
    if spares:
        print(f"spare flip-flops in chains: {sum(spares.values())}")
    flops = sum(1 for c in design["components"].values() if re.match(r"sg13g2_s?dfrbp", c["master"]))
    if sum(lengths.values()) != flops:
        faults.append(f"chains hold {sum(lengths.values())} of {flops} flip-flops")
    return faults


def scan_loads(design, pins_of, net):
    """Scan data and scan output gate pins behind a net, through buffers and inverters."""
    loads, nets = [], [net]
    while nets:
        for inst, pin in design["nets"].get(nets.pop(), []):
            master = design["components"].get(inst, {}).get("master", "")
            kind = next((prefix for prefix in BUFFERS if master.startswith(prefix)), None)
            if pin == "A" and kind:
                nets.append(pins_of.get((inst, BUFFERS[kind])))
            elif pin in ("SCD", "B"):
                loads.append((inst, pin))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--synthesized", help="synthesized netlist, whose cells give the starting utilization")
    parser.add_argument("--settings", required=True, help="block settings of the flow")
    parser.add_argument("--chains", help="scan chain report of a revision, whose lengths replace the balance rule")
    args = parser.parse_args()
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
