#!/usr/bin/env python3
"""Maps the synthesized change of a metal-only revision onto the free spare cells of a
routed DEF, and writes the edits that the layout change applies."""
import argparse
import fnmatch
import glob
import os
import re
import sys

import net_load

KINDS = {
    "sg13g2_dfrbpq_1": "dff", "sg13g2_sdfrbpq_1": "dff", "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2",
    "sg13g2_and2_1": "and2", "sg13g2_or2_1": "or2", "sg13g2_inv_1": "inv", "sg13g2_mux2_1": "mux2",
    "sg13g2_xor2_1": "xor2", "sg13g2_a21oi_1": "a21oi", "sg13g2_a22oi_1": "a22oi", "sg13g2_o21ai_1": "o21ai",
    "sg13g2_buf_4": "buf4", "sg13g2_dlygate4sd3_1": "delay", "sg13g2_antennanp": "diode",
}
OUTPUTS = {"X", "Y", "Q", "L_HI", "L_LO"}
MASTERS = {"buf4": "sg13g2_buf_4", "and2": "sg13g2_and2_1", "or2": "sg13g2_or2_1", "delay": "sg13g2_dlygate4sd3_1"}
SPARE = re.compile(r"^spare_(g\d+|h\d+|b\d+|regs)_([a-z0-9]+)_(\d+)$")


def plain(name):
    return name.replace("\\", "")


def register_name(name):
    return plain(name).split("$")[0]


def read_def(path):
    text = open(path).read()
    components = {}
    block = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)",
                                         block, re.M):
        components[plain(name)] = (master, int(x), int(y))
    nets = {}
    pins = {}
    block = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for entry in block.split(";\n"):
        match = re.match(r"\s*- (\S+)((?:\s*\( [^)]*\))*)", entry)
        if not match:
            continue
        name = plain(match.group(1))
        connections = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            connections.append((plain(inst), pin))
            if inst != "PIN":
                pins[(plain(inst), pin)] = name
        nets[name] = connections
    return components, nets, pins


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);", text, re.M):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()\s]+(?:\s*\[\d+\])?)\s*\)", body):
            connections[pin] = plain(net).replace(" ", "")
        cells[plain(name)] = (master, connections)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    return ports, cells, assigns


def read_functions(path):
    """The function of each output pin of each cell, from a Liberty file."""
    text = open(path).read()
    functions = {}
    for cell, body in re.findall(r"cell \((\w+)\) \{(.*?)\n  \}", text, re.S):
        for pin, function in re.findall(r"pin \((\w+)\) \{[^{}]*?function : \"([^\"]+)\"", body, re.S):
            functions[(cell, pin)] = function
    return functions


def find_function(literals, variables, components, nets, pins, functions):
    """Nets whose value, over every state of the variable nets, is the AND of the literals
    ("!3" for variable 3 low, "3" for it high). Values are truth tables held in integers."""
    width = 1 << len(variables)
    full = (1 << width) - 1
    values = {}
    for index, net in enumerate(variables):
        value = 0
        for state in range(width):
            if state >> index & 1:
                value |= 1 << state
        values[net] = value
    target = full
    for literal in literals:
        index = int(literal.lstrip("!"))
        target &= (full ^ values[variables[index]]) if literal.startswith("!") else values[variables[index]]
    drivers = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst != "PIN" and (components[inst][0], pin) in functions:
                drivers[net] = (inst, pin)
    known = {}

    def value_of(net, depth):
        if net in values:
            return values[net]
        if net in known:
            return known[net]
        known[net] = None
        if depth > 12 or net not in drivers:
            return None
        inst, pin = drivers[net]
        function = functions[(components[inst][0], pin)]
        inputs = {}
        for name in set(re.findall(r"[A-Z][A-Z0-9_]*", function)):
            source = pins.get((inst, name))
            inputs[name] = value_of(source, depth + 1) if source else None
            if inputs[name] is None:
                return None
        # Python's ~ binds tighter than & and |, as Liberty's ! does, and a constant is a
        # whole truth table
        expression = function.replace("*", "&").replace("+", "|").replace("!", "~")
        expression = re.sub(r"\b1\b", "full", re.sub(r"\b0\b", "0", expression))
        known[net] = eval(expression, {"full": full}, inputs) & full
        return known[net]

    return sorted(net for net in nets if value_of(net, 0) == target)


def read_taps(path, ports):
    taps = {}
    for line in open(path):
        line = line.split("#")[0].split()
        if not line:
            continue
        port, kind, target = line[:3]
        if kind == "function":
            taps[port] = (kind, target, line[3:])
            continue
        reach = float(line[3]) if len(line) > 3 else None
        if "[*]" in port:
            base = port[:-3]
            indexes = [name[len(base) + 1:-1] for name in ports if name.startswith(base + "[")]
            for index in indexes:
                taps[f"{base}[{index}]"] = (kind, target.replace("[*]", f"[{index}]"), reach)
        else:
            taps[port] = (kind, target, reach)
    missing = [port for port in ports if port not in taps]
    if missing:
        sys.exit(f"FAIL  no tap for change ports {', '.join(missing)}")
    return taps


def read_data_cells(cells, change_nets, ports, inputs, outputs):
    """Cells on a path from the old read data to the new, without the registers."""
    def reach(starts, forward):
        seen = set()
        nets = list(starts)
        while nets:
            net = nets.pop()
            for cell, pin in change_nets.get(net, []):
                master, connections = cells[cell]
                if (pin in OUTPUTS) == forward or cell in seen or KINDS[master] == "dff":
                    continue
                seen.add(cell)
                nets += [other for other_pin, other in connections.items() if (other_pin in OUTPUTS) == forward]
        return seen
    found = reach([port for port in ports if port.startswith(outputs + "[")], False) & \
        reach([port for port in ports if port.startswith(inputs + "[")], True)
    if not found:
        sys.exit(f"FAIL  no cell of the change lies between {inputs} and {outputs}")
    return sorted(found)


def macro_lefs(given):
    if not given:
        if "PDK_ROOT" not in os.environ:
            sys.exit("FAIL  no --macro-lef and no PDK_ROOT for the kit's SRAM LEFs")
        given = [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")]
    paths = []
    for path in given:
        paths += sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing or not paths:
        sys.exit(f"FAIL  no macro LEF {', '.join(missing or given)}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cluster", default="regs", help="group name of the register file's cluster")
    parser.add_argument("--cluster-inputs", default="rdata_before", help="old read data, into the cluster's cells")
    parser.add_argument("--cluster-outputs", default="rdata_after", help="new read data, out of the cluster's cells")
    parser.add_argument("--cluster-cells", default="u_select_term*", help="further cells of the change for the cluster")
    parser.add_argument("--prefix", default="clip_status")
    parser.add_argument("--reach", type=float, default=800.0, help="longest span in um that a cell drives unrepeated")
    parser.add_argument("--fanout", type=int, default=8, help="the library's fanout limit")
    parser.add_argument("--span", type=float, default=1500.0,
                        help="summed um from a driver to its loads above which the loads are split behind repeaters")
    parser.add_argument("--function-reach", type=float, default=60.0, help="reach of a function tap, in um")
    parser.add_argument("--liberty", required=True, help="cell Liberty, for the functions of the tapped gates")
    parser.add_argument("--blocked", help="spares to pass over, one a line")
    parser.add_argument("--spef", help="slow-corner SPEF of the start, for the wire's capacitance and resistance per um "
                        "(default: 6_final_slow.spef beside the DEF)")
    parser.add_argument("--input-slew", type=float, default=0.5,
                        help="transition in ns taken at every driver's input for the load check")
    # A rerouted net runs around the held wires, so it can come out at twice its estimated
    # length or more, and only a net that fits with that much to spare is left unbuffered.
    parser.add_argument("--margin", type=float, default=0.65,
                        help="fraction of the slew and capacitance limits that an estimated net leaves free")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF file or folder of the macros, whose rows set the detour of a box that "
                        "crosses them (default: the kit's SRAMs)")
    parser.add_argument("--no-load-repair", action="store_true",
                        help="repeat by length alone and fail on every net over its load limits")
    args = parser.parse_args()

    components, nets, pins = read_def(args.def_file)
    ports, cells, assigns = read_netlist(args.change)
    if assigns:
        sys.exit(f"FAIL  the change netlist joins nets by assign ({assigns[0][0]}), which no spare can carry")
    taps = read_taps(args.taps, ports)
    functions = read_functions(args.liberty)

    registers = {}
    for name, (master, x, y) in components.items():
        if "dfrbp" in master and not SPARE.match(name):
            registers[register_name(name)] = name

    def driver(net):
        for inst, pin in nets.get(net, []):
            if pin in OUTPUTS and inst != "PIN":
                return inst, pin
        return None

    # free spares by kind, less those that no route can reach
    shut = set()
    if args.blocked:
        shut = {line.strip() for line in open(args.blocked) if line.strip()}
    spares = {}
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if not match or name in shut:
            continue
        group, kind = match.group(1), match.group(2)
        if kind == "dff":
            found = driver(pins.get((name, "D"), ""))
            free = found is not None and components[found[0]][0] == "sg13g2_tielo"
        elif kind == "diode":
            free = not any((name, pin) in pins for pin in ("DIODE", "A"))
        elif kind in ("tielo", "tiehi"):
            continue
        else:
            free = not any((name, pin) in pins and len(nets[pins[(name, pin)]]) > 1 for pin in OUTPUTS)
        if free:
            spares.setdefault(kind, []).append((name, group, x / 1000.0, y / 1000.0))

    # nets of the change, the layout net of each input port and the pins of each output port
    def location(inst):
        master, x, y = components[inst]
        return x / 1000.0, y / 1000.0

    tap_notes = []
    port_net = {}
    port_points = {}
    port_pins = {}
    reset_port = None
    for port, direction in ports.items():
        kind, target, reach = taps[port]
        if kind == "clock":
            continue
        if kind == "reset":
            reset_port = (port, target)
            continue
        if kind == "function":
            variables = []
            for index in range(64):
                name = target.replace("[*]", f"[{index}]")
                if name not in registers:
                    break
                variables.append(pins[(registers[name], "Q")])
            found = find_function(reach, variables, components, nets, pins, functions)
            found = [net for net in found if len(nets[net]) - 1 < args.fanout]
            if not found:
                sys.exit(f"FAIL  {port}: no net with room under the fanout limit is the AND of {' '.join(reach)} "
                         f"over {target}")
            net = min(found, key=lambda item: (len(nets[item]), item))
            tap_notes.append(f"tap {port}: net {net} of {driver(net)[0]}, one of {len(found)} with that function and room")
            port_net[port] = net
            port_points[port] = [location(driver(net)[0])]
            # the register file's decode lies on its read path, so the function net is held short too
            taps[port] = ("register", net, args.function_reach)
            continue
        if kind in ("register", "loads"):
            if target not in registers:
                sys.exit(f"FAIL  {port}: no register {target} in {args.def_file}")
            inst = registers[target]
            net = pins[(inst, "Q")]
            if kind == "register":
                port_net[port] = net
                port_points[port] = [location(inst)]
                if len(nets[net]) - 1 >= args.fanout:
                    copies = [(load, pins.get((load, "X"))) for load, pin in nets[net]
                              if load != "PIN" and components[load][0].startswith("sg13g2_buf_")]
                    copies = [(load, copy) for load, copy in copies if copy and len(nets[copy]) - 1 < args.fanout]
                    if copies:
                        load, copy = min(copies, key=lambda item: len(nets[item[1]]))
                        port_net[port] = copy
                        port_points[port] = [location(load)]
            else:
                moved = [(load, pin) for load, pin in nets[net] if load != inst and pin != "SCD" and load != "PIN"]
                if not moved:
                    sys.exit(f"FAIL  {port}: {target} drives nothing but the scan chain")
                port_pins[port] = moved
                port_points[port] = [location(load) for load, pin in moved]
        elif kind in ("data", "drive"):
            if target not in registers:
                sys.exit(f"FAIL  {port}: no register {target} in {args.def_file}")
            inst = registers[target]
            if kind == "data":
                port_net[port] = pins[(inst, "D")]
                found = driver(port_net[port])
                port_points[port] = [location(found[0]) if found else location(inst)]
            else:
                port_pins[port] = [(inst, "D")]
                port_points[port] = [location(inst)]
        else:
            sys.exit(f"FAIL  {port}: unknown tap kind {kind}")

    # constants stay on the spares' own tie nets, so tie cells are no cells of the change
    low = {connections["L_LO"] for name, (master, connections) in cells.items() if master == "sg13g2_tielo"}
    cells = {name: cell for name, cell in cells.items() if cell[0] != "sg13g2_tielo"}

    # cells of the change, and where each wants to be
    change_nets = {}
    for name, (master, connections) in cells.items():
        if master not in KINDS:
            sys.exit(f"FAIL  {name}: {master} is no spare kind")
        for pin, net in connections.items():
            if net not in low:
                change_nets.setdefault(net, []).append((name, pin))

    fixed = {}
    for net, members in change_nets.items():
        if net in port_points:
            fixed[net] = port_points[net]
    all_points = [point for points in fixed.values() for point in points]
    middle = (sum(p[0] for p in all_points) / len(all_points), sum(p[1] for p in all_points) / len(all_points))
    place = {name: middle for name in cells}
    assigned = {}

    # A gate whose inputs are all tapped registers stays by them and drives its loads from
    # there: placed among spread loads it drags its inputs across the die instead.
    # A gate fed only by tapped registers or by such gates is one too, so that a weak source
    # and the gates after it stay together and a buffer there drives the far loads.
    net_driver = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                net_driver[net] = name
    sources = set()
    grown = True
    while grown:
        grown = False
        for name, (master, connections) in cells.items():
            inputs = [net for pin, net in connections.items() if pin not in OUTPUTS and net not in low]
            if name in sources or KINDS[master] == "dff" or not inputs:
                continue
            if all(net in fixed or net_driver.get(net) in sources for net in inputs):
                sources.add(name)
                grown = True

    def source_gate(name):
        return name in sources

    def source_points(net):
        return fixed[net] if net in fixed else [place[net_driver[net]]]

    def settle(rounds=60):
        for _ in range(rounds):
            for name, (master, connections) in cells.items():
                if name in assigned:
                    continue
                if source_gate(name):
                    points = [point for pin, net in connections.items() if pin not in OUTPUTS and net not in low
                              for point in source_points(net)]
                    place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                    continue
                xs, ys = [], []
                for pin, net in connections.items():
                    if (KINDS[master] == "dff" and pin in ("CLK", "RESET_B")) or net in low:
                        continue
                    for point in fixed.get(net, []):
                        xs.append(point[0])
                        ys.append(point[1])
                    for other, other_pin in change_nets[net]:
                        if other != name:
                            xs.append(place[other][0])
                            ys.append(place[other][1])
                if xs:
                    place[name] = (sum(xs) / len(xs), sum(ys) / len(ys))

    def neighbours(name):
        points = []
        master, connections = cells[name]
        for pin, net in connections.items():
            if (KINDS[master] == "dff" and pin in ("CLK", "RESET_B")) or net in low:
                continue
            if source_gate(name):
                if pin not in OUTPUTS:
                    points += source_points(net)
                continue
            points += fixed.get(net, [])
            points += [place[other] for other, other_pin in change_nets[net] if other != name]
        return points

    def take(name, only_group=None):
        kind = KINDS[cells[name][0]]
        x, y = place[name]
        choices = [spare for spare in spares.get(kind, []) if only_group is None or spare[1] == only_group]
        if not choices:
            where = f" in group {only_group}" if only_group else ""
            sys.exit(f"FAIL  no free {kind} spare{where} for {name}")
        points = neighbours(name)
        best = min(choices, key=lambda spare: (sum(abs(spare[2] - px) + abs(spare[3] - py) for px, py in points),
                                               spare[0]))
        spares[kind].remove(best)
        assigned[name] = (best, abs(best[2] - x) + abs(best[3] - y))
        place[name] = (best[2], best[3])

    # A tap on a path without slack keeps the nearest repeater for itself before any cell is
    # placed, because the decode's gates otherwise take every spare around the register.
    reserved = {}
    for port in sorted(ports):
        if ports[port] == "input" and port in port_points and taps[port][2] is not None:
            source = port_points[port][0]
            options = [(abs(spare[2] - source[0]) + abs(spare[3] - source[1]) + (0 if kind == "buf4" else 10), kind, spare)
                       for kind in ("buf4", "and2", "or2") for spare in spares.get(kind, []) if spare[1] != args.cluster]
            if options:
                out, kind, spare = min(options)
                spares[kind].remove(spare)
                reserved[port] = (kind, spare)

    # the read data's terms and the flip-flops from the cluster first, then the rest, each where
    # the cells already taken pull it
    settle()
    named = sorted(name for name in cells if fnmatch.fnmatchcase(name, args.cluster_cells))
    for name in sorted(set(read_data_cells(cells, change_nets, ports, args.cluster_inputs, args.cluster_outputs)) | set(named)):
        take(name, args.cluster)

    # Registers read through the cluster's terms, with the multiplexers that load them, go to
    # the free spares nearest the cluster. Spread over the die instead, they put the load select
    # on a net that reaches every group.
    cluster_spares = [(spare[2], spare[3]) for items in spares.values() for spare in items if spare[1] == args.cluster]
    cluster_spares += [place[name] for name in assigned if assigned[name][0][1] == args.cluster]
    centre = (sum(p[0] for p in cluster_spares) / len(cluster_spares), sum(p[1] for p in cluster_spares) / len(cluster_spares))
    read_cells = {name for name in assigned if assigned[name][0][1] == args.cluster}
    status = []
    for name, (master, connections) in sorted(cells.items()):
        if KINDS[master] != "dff" or name in assigned:
            continue
        if not any(other in read_cells for other, pin in change_nets.get(connections.get("Q"), [])):
            continue
        loader = net_driver.get(connections.get("D"))
        if loader and KINDS[cells[loader][0]] == "mux2" and loader not in assigned:
            status.append((name, loader))

    def nearest(kind, point):
        choices = spares.get(kind, [])
        if not choices:
            sys.exit(f"FAIL  no free {kind} spare near {point}")
        best = min(choices, key=lambda spare: (abs(spare[2] - point[0]) + abs(spare[3] - point[1]), spare[0]))
        spares[kind].remove(best)
        return best

    # the two control bits' multiplexers first, because the cluster's neighbours hold the
    # only mux2 near their registers
    settle()
    loaders = {loader for register, loader in status}
    for name in sorted(cells):
        if KINDS[cells[name][0]] == "mux2" and name not in assigned and name not in loaders:
            take(name)

    for register, loader in status:
        spare = nearest("mux2", centre)
        assigned[loader] = (spare, abs(spare[2] - centre[0]) + abs(spare[3] - centre[1]))
        place[loader] = (spare[2], spare[3])
        spare = nearest("dff", place[loader])
        assigned[register] = (spare, 0.0)
        place[register] = (spare[2], spare[3])

    # then the cells that follow a tap without slack, in the order in which they follow it, so
    # that the spares around that register serve its path before any other cell takes them
    settle()
    order = []
    nets_ahead = [port for port in sorted(ports) if ports[port] == "input" and taps[port][2] is not None]
    while nets_ahead:
        net = nets_ahead.pop(0)
        for cell, pin in change_nets.get(net, []):
            if pin in OUTPUTS or cell in order or cell in assigned or KINDS[cells[cell][0]] == "dff":
                continue
            order.append(cell)
            nets_ahead += [other for other_pin, other in cells[cell][1].items() if other_pin in OUTPUTS]
    for name in order:
        settle(10)
        take(name)
    settle()
    # then the cell with the most neighbours already in place, where each spare that it could
    # take is judged by its wire to all of them
    def settled(name):
        master, connections = cells[name]
        count = 0
        for pin, net in connections.items():
            if net in low:
                continue
            count += len(fixed.get(net, [])) + sum(1 for other, _ in change_nets[net] if other in assigned)
        return count

    # The flip-flops come last, each beside the gates that it serves. The register file's
    # cluster holds too few mux2 for every load multiplexer, and a flip-flop of the cluster
    # behind a multiplexer in a far group put two long wires on the path into its data pin.
    gates = [name for name in cells if KINDS[cells[name][0]] != "dff"]
    while any(name not in assigned for name in gates):
        settle(20)
        left = [name for name in gates if name not in assigned]
        take(max(left, key=lambda name: (settled(name), name)))
    while len(assigned) < len(cells):
        settle(20)
        left = [name for name in cells if name not in assigned]
        take(max(left, key=lambda name: (settled(name), name)))

    # Long nets get spare repeaters, because a spare of drive 1 at the end of a millimetre of
    # wire breaks the slew limit. The cluster's spares are kept for the read data. A buf4 is
    # taken where one is free and an and2 or or2 with its inputs joined where none is. A delay
    # cell is kept for hold: as a repeater it put 1.8 ns on the load select.
    repeaters = 0
    def point_of(cell):
        return assigned[cell][0][2], assigned[cell][0][3]

    def repeat(net, source, depth, existing=0, reach=None):
        nonlocal repeaters
        loads = [(cell, pin) for cell, pin in change_nets.get(net, []) if pin not in OUTPUTS]
        far = [(cell, pin) for cell, pin in loads
               if abs(point_of(cell)[0] - source[0]) + abs(point_of(cell)[1] - source[1]) > (reach or args.reach)]
        if existing + len(loads) > args.fanout:
            far = loads
        # a spread net loads its driver with its whole wire, however near each load lies
        spread = sum(abs(point_of(cell)[0] - source[0]) + abs(point_of(cell)[1] - source[1]) for cell, pin in loads)
        if spread > args.span and len(loads) >= 4:
            far = loads
        if not far or depth > 6:
            return
        if reach is not None and depth == 0:
            if net in reserved:
                kind, spare = reserved.pop(net)
                spares[kind].append(spare)
                branch = split(net, far, kind, spare)
                repeat(branch, (spare[2], spare[3]), depth + 1)
            return
        repeat_group(net, source, depth, far)

    # one repeater toward a group of far loads; a group around the driver is split in two by x,
    # each half with a repeater of its own
    def repeat_group(net, source, depth, far):
        centre = (sum(point_of(c)[0] for c, p in far) / len(far), sum(point_of(c)[1] for c, p in far) / len(far))
        best = None
        penalty = {"buf4": 0, "and2": 200, "or2": 200}
        for kind in penalty:
            for spare in spares.get(kind, []):
                if spare[1] == args.cluster:
                    continue
                out = abs(spare[2] - source[0]) + abs(spare[3] - source[1])
                cost = out + abs(spare[2] - centre[0]) + abs(spare[3] - centre[1]) + penalty[kind]
                cost += max(0.0, out - args.reach) * 4
                if best is None or cost < best[0]:
                    best = (cost, kind, spare)
        if best is None:
            return
        cost, kind, spare = best
        before = abs(source[0] - centre[0]) + abs(source[1] - centre[1])
        near_source = kind == "buf4" and depth == 0 and \
            abs(spare[2] - source[0]) + abs(spare[3] - source[1]) <= args.reach / 4
        if not near_source and abs(spare[2] - centre[0]) + abs(spare[3] - centre[1]) > before - args.reach / 4:
            if len(far) >= 4 and depth < 4:
                ordered = sorted(far, key=lambda item: (point_of(item[0])[0], item[0]))
                repeat_group(net, source, depth + 1, ordered[:len(ordered) // 2])
                repeat_group(net, source, depth + 1, ordered[len(ordered) // 2:])
            return
        branch = split(net, far, kind, spare)
        repeat(branch, (spare[2], spare[3]), depth + 1)

    def split(net, far, kind, spare):
        nonlocal repeaters
        spares[kind].remove(spare)
        name = f"repeater_{repeaters}"
        repeaters += 1
        branch = f"{net}_repeated_{repeaters}"
        inputs = {"A": net} if kind in ("buf4", "delay") else {"A": net, "B": net}
        cells[name] = (MASTERS[kind], dict(inputs, X=branch))
        assigned[name] = (spare, 0.0)
        change_nets[branch] = [(name, "X")]
        for cell, pin in far:
            cells[cell][1][pin] = branch
            change_nets[net].remove((cell, pin))
            change_nets[branch].append((cell, pin))
        change_nets[net] += [(name, pin) for pin in inputs]
        return branch

    # A tapped net already at the fanout limit gets a repeater beside its driver, which takes
    # the change's loads and the net's scan load, so the net keeps its count.
    moved_existing = []
    for net in list(change_nets):
        existing = 0
        reach = None
        if net in port_points and ports.get(net) == "input":
            source = port_points[net][0]
            existing = len(nets[port_net[net]]) - 1
            reach = taps[net][2]
            if existing >= args.fanout:
                # a buffer or delay cell, which the chain trace follows
                options = [(abs(spare[2] - source[0]) + abs(spare[3] - source[1]) + (0 if kind == "buf4" else 20), kind, spare)
                           for kind in ("buf4", "delay") for spare in spares.get(kind, []) if spare[1] != args.cluster]
                if not options:
                    sys.exit(f"FAIL  {net}: {port_net[net]} is at the fanout limit and no spare repeater is left")
                out, kind, spare = min(options)
                loads = [(cell, pin) for cell, pin in change_nets[net] if pin not in OUTPUTS]
                branch = split(net, loads, kind, spare)
                others = [(inst, pin) for inst, pin in nets[port_net[net]] if inst != "PIN" and pin not in OUTPUTS]
                scan = [(inst, pin) for inst, pin in others if pin == "SCD"]
                chosen = scan[0] if scan else max(others, key=lambda item: abs(location(item[0])[0] - source[0])
                                                  + abs(location(item[0])[1] - source[1]))
                moved_existing.append((chosen, branch))
                repeat(branch, (spare[2], spare[3]), 1)
                continue
        else:
            drivers = [cell for cell, pin in change_nets[net] if pin in OUTPUTS]
            if not drivers:
                continue
            source = point_of(drivers[0])
        repeat(net, source, 0, existing, reach)

    for kind, spare in reserved.values():
        spares[kind].append(spare)

    # Load check. Every net that the change creates or extends is estimated with the slow
    # Liberty and the start's own wire figures, and a net over its limits gets a spare buf4.
    liberty = net_load.Liberty(args.liberty)
    spef = args.spef or os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "6_final_slow.spef")
    if not os.path.isfile(spef):
        sys.exit(f"FAIL  no {spef}: the load check takes its wire figures from the start's extraction")
    lengths = net_load.routed_lengths(args.def_file)
    wire_c, wire_r, wire_count, wire_um = net_load.spef_wire(spef, lengths, 100.0)
    wires = net_load.WireModel(components, nets, lengths, liberty.cells,
                               net_load.macro_outlines(args.def_file, macro_lefs(args.macro_lef)))
    distance = net_load.distance

    def layout_name(net):
        if net in port_net:
            return port_net[net]
        for name, (master, connections) in cells.items():
            if KINDS[master] == "dff" and connections.get("Q") == net:
                return pins.get((assigned[name][0][0], "Q"))
        return f"{args.prefix}_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")

    def gather(net):
        # the driver, and the layout net that the change extends, if any
        extended = None
        if net in port_net:
            extended = port_net[net]
            found = driver(extended)
            if found is None:
                return None
            inst, out_pin = found
            master, source, label = components[inst][0], location(inst), f"{inst}/{out_pin}"
        else:
            found = [(cell, pin) for cell, pin in change_nets[net] if pin in OUTPUTS]
            if not found:
                return None
            cell, out_pin = found[0]
            spare = assigned[cell][0][0]
            master, source, label = components[spare][0], point_of(cell), f"{cell} {spare}/{out_pin}"
            if KINDS[cells[cell][0]] == "dff":
                extended = pins.get((spare, "Q"))
        # each load of the change's own wiring is keyed, so that the repair can hand any of them on
        added = [(("cell", cell, pin), (components[assigned[cell][0][0]][0], pin, point_of(cell)))
                 for cell, pin in change_nets[net] if pin not in OUTPUTS]
        added += [(("port", inst, pin), (components[inst][0], pin, location(inst))) for inst, pin in port_pins.get(net, [])]
        added += [(("moved", inst, pin), (components[inst][0], pin, location(inst)))
                  for (inst, pin), branch in moved_existing if branch == net]
        kept = []
        if extended:
            gone = {item for item, branch in moved_existing}
            kept = [(components[inst][0], pin, location(inst)) for inst, pin in nets[extended]
                    if inst != "PIN" and pin not in OUTPUTS and (inst, pin) not in gone
                    and not (inst, pin) in port_pins.get(net, [])]
        return {"net": net, "driver": label, "master": master, "out_pin": out_pin, "source": source,
                "extended": extended, "added": added, "kept": kept}

    def estimate(net):
        found = gather(net)
        if found is None:
            return None
        return judge_net(found, [load for key, load in found["added"]], found["kept"])

    def judge_net(found, added, kept):
        net, label, master, out_pin = found["net"], found["driver"], found["master"], found["out_pin"]
        source, extended = found["source"], found["extended"]
        # new wire: a bounding box for a new net, and for an extended one each new pin's way
        # to the nearest pin already on it, on top of the routed wire
        if extended:
            wire = wires.extension(lengths.get(extended, 0.0), [source] + [point for _, _, point in kept],
                                   [point for _, _, point in added])
        else:
            wire = wires.new_net([source] + [point for _, _, point in added])

        def judge(loads, wire):
            pins_ff = sum(liberty.pin_cap(cell, pin) for cell, pin, _ in loads)
            return net_load.judge(liberty, master, out_pin, args.input_slew, pins_ff, wire, wire_c, wire_r)

        load, slew = judge(added + kept, wire)
        # an extended net is judged on the room that the start leaves it, its own pins
        # estimated as the extension is
        start_load = start_slew = 0.0
        if extended:
            before = [(components[inst][0], pin, location(inst)) for inst, pin in nets[extended]
                      if inst != "PIN" and pin not in OUTPUTS]
            start_load, start_slew = judge(before, wires.extension(lengths.get(extended, 0.0),
                                                                   [source] + [point for _, _, point in before], []))
        limit = min([liberty.slew_limit(master, out_pin)] + [liberty.slew_limit(cell, pin) for cell, pin, _ in added + kept])
        cap_limit = liberty.max_capacitance(master, out_pin)
        fanout = len(added) + len(kept)
        over = []
        if slew - start_slew > (limit - start_slew) * (1 - args.margin):
            over.append("slew")
        if load - start_load > (cap_limit - start_load) * (1 - args.margin):
            over.append("capacitance")
        if fanout > args.fanout:
            over.append("fanout")
        return {"net": net, "driver": label, "master": master, "source": source, "extended": extended,
                "loads": fanout, "new": len(added), "wire": wire, "load": load, "slew": slew, "limit": limit,
                "cap_limit": cap_limit, "start_slew": start_slew if extended else None, "over": over}

    load_repeaters = {}
    load_notes = []

    def move_to_branch(net, spare, moved):
        keys = {key for key, load in moved}
        branch = split(net, [(key[1], key[2]) for key, load in moved if key[0] == "cell"], "buf4", spare)
        for item in list(port_pins.get(net, [])):
            if ("port",) + item in keys:
                port_pins[net].remove(item)
                moved_existing.append((item, branch))
        for index, (item, target) in enumerate(moved_existing):
            if target == net and ("moved",) + item in keys:
                moved_existing[index] = (item, branch)
        return branch

    def cut(found, first):
        source = found["source"]
        loads = found["added"]
        if first:
            moved = loads
        else:
            moved = sorted(loads, key=lambda item: (distance(item[1][2], source), item[0]))[len(loads) // 2:]
        target = (sum(load[2][0] for key, load in moved) / len(moved), sum(load[2][1] for key, load in moved) / len(moved))
        way = distance(source, target)
        middle = ((source[0] + target[0]) / 2, (source[1] + target[1]) / 2)
        moved_keys = {key for key, load in moved}
        stay = [load for key, load in loads if key not in moved_keys]
        fitting = []
        shorter = []
        for spare in spares.get("buf4", []):
            if spare[1] == args.cluster:
                continue
            point = (spare[2], spare[3])
            near, far = distance(source, point), distance(point, target)
            if not first and (near >= way or far >= way or near + far - way > max(way / 4, args.reach / 8)):
                continue
            if near < way and far < way:
                shorter.append(spare)
            if not judge_net(found, stay + [("sg13g2_buf_4", "A", point)], found["kept"])["over"]:
                fitting.append((near if first else far + near + far - way, spare[0], spare))
        if fitting:
            spare = min(fitting)[2]
            near = distance(source, (spare[2], spare[3]))
            if first:
                where = "beside the driver" if near <= args.reach / 8 else f"{near:.0f} um from the driver"
            else:
                where = f"{near:.0f} um along the way to its far loads"
        elif first:
            options = [spare for spare in spares.get("buf4", []) if spare[1] != args.cluster]
            if not options:
                return None
            spare = min(options, key=lambda spare: (distance((spare[2], spare[3]), source), spare[0]))
            where = "beside the driver, whose segment to no spare fits"
        elif shorter:
            spare = min(shorter, key=lambda spare: (distance((spare[2], spare[3]), middle), spare[0]))
            where = "by the middle of the way to its far loads, where no segment fits"
        else:
            return None
        return spare, moved, where

    # A net over its limits is cut by a spare buf4 on the way from its driver to its loads, and
    # each segment is checked and cut again until it fits. The first cut of a weak driver hands
    # every load to the buf4 nearest the driver whose segment fits, and any other cut hands the
    # farther half to the buf4 farthest along that fits. Where none fits, a buf4 beside a weak
    # driver or by the middle of the way still shortens the segment that is over.
    waiting = sorted(net for net in change_nets if net not in low)
    checked = {}
    while waiting:
        net = waiting.pop(0)
        found = estimate(net)
        if found is None:
            continue
        checked[net] = found
        if not found["over"] or args.no_load_repair:
            continue
        own = []
        for _ in range(8):
            gathered = gather(net)
            if not gathered["added"]:
                break
            buffered = found["master"] == "sg13g2_buf_4" and net not in port_net
            only_own = [key for key, load in gathered["added"]] == [("cell", cell, "A") for cell in own[-1:]]
            chosen = cut(gathered, not buffered and not only_own)
            if chosen is None:
                break
            spare, moved, where = chosen
            branch = move_to_branch(net, spare, moved)
            repeater = f"repeater_{repeaters - 1}"
            own.append(repeater)
            load_repeaters.setdefault(net, []).append(f"{repeater} {spare[0]}")
            before = found
            found = estimate(net)
            checked[net] = found
            load_notes.append(f"{layout_name(net) or net}: {before['slew']:.2f} ns, {before['load']:.1f} fF from {before['driver']}; "
                              f"{spare[0]} {where} ({repeater}), now {found['slew']:.2f} ns, {found['load']:.1f} fF")
            waiting.append(branch)
            if not found["over"]:
                break
    failed = sorted(net for net, found in checked.items() if found["over"])

    def write_load_table(out):
        out.write(f"\nload check at the slow corner: wire {wire_c:.4f} fF/um and {wire_r:.3f} ohm/um from "
                  f"{os.path.basename(spef)} over {wire_count} nets of at least 100 um ({wire_um / 1000:.1f} mm routed); "
                  f"{wires.describe()}; input slew {args.input_slew:.2f} ns; margin {args.margin:.2f} of each limit"
                  f"{'; load repair off' if args.no_load_repair else ''}\n")
        out.write(f"{'net':<44} {'driver':<52} {'loads':>5} {'wire_um':>8} {'load_fF':>8} {'slew_ns':>7} "
                  f"{'start_ns':>8} {'limit_ns':>8} {'cap_fF':>7}  {'verdict':<8} repeaters\n")
        for net in sorted(checked, key=lambda item: layout_name(item) or item):
            found = checked[net]
            verdict = "OVER " + "+".join(found["over"]) if found["over"] else "fits"
            start = "-" if found["start_slew"] is None else f"{found['start_slew']:.3f}"
            out.write(f"{layout_name(net) or net:<44} {found['driver']:<52} {found['loads']:>5} {found['wire']:8.1f} "
                      f"{found['load']:8.1f} {found['slew']:7.3f} {start:>8} {found['limit']:8.3f} {found['cap_limit']:7.1f}  "
                      f"{verdict:<8} {', '.join(load_repeaters.get(net, [])) or '-'}\n")
        out.write(f"A new net fits within {1 - args.margin:.2f} of its slew limit and of its driver's max_capacitance, "
                  f"and an extended net within {1 - args.margin:.2f} of the room that its start figure (start_ns) "
                  f"leaves under them.\n")
        out.write("".join(note + "\n" for note in load_notes))

    if failed:
        with open(args.report, "w") as out:
            write_load_table(out)
        for net in failed:
            found = checked[net]
            print(f"{layout_name(net) or net:<44} {found['driver']:<52} {found['slew']:6.2f} ns {found['load']:7.1f} fF  "
                  f"over {'+'.join(found['over'])}")
        reason = "with the load repair off" if args.no_load_repair else "after every spare buf4 that the repair could take"
        sys.exit(f"FAIL  load check: {len(failed)} nets over their limits {reason}: "
                 + ", ".join(layout_name(net) or net for net in failed))

    # reset nets of registers of the named unit that have room under the fanout limit
    resets = []
    if reset_port:
        pattern = re.compile("|".join(re.escape(item).replace(r"\*", ".*") for item in reset_port[1].split(",")) + "$")
        # the reset nets of those registers and, where these are full, the nets of the
        # buffers that feed them, which carry the same reset
        # The tree runs through buffers and inverters, and a net counts where it
        # carries the reset in the registers' own sense, after an even count of
        # inverters.
        seen = set()
        waiting = []
        for register, inst in registers.items():
            if pattern.match(register) and (inst, "RESET_B") in pins:
                waiting.append((pins[(inst, "RESET_B")], 0))
        while waiting:
            net, inverted = waiting.pop()
            found = driver(net)
            if (net, inverted) in seen or not found or components[found[0]][0] in ("sg13g2_tiehi", "sg13g2_tielo"):
                continue
            seen.add((net, inverted))
            if not inverted:
                resets.append([net, len(nets[net]) - 1, location(found[0])])
            master = components[found[0]][0]
            if master.startswith(("sg13g2_buf_", "sg13g2_inv_")) and (found[0], "A") in pins:
                waiting.append((pins[(found[0], "A")], inverted ^ master.startswith("sg13g2_inv_")))
            # and the other branches of the tree, down through its buffers and inverters,
            # so that a spare far from those registers takes a reset net near it
            for load, pin in nets[net]:
                if pin != "A" or load == "PIN":
                    continue
                if components[load][0].startswith("sg13g2_buf_") and (load, "X") in pins:
                    waiting.append((pins[(load, "X")], inverted))
                elif components[load][0].startswith("sg13g2_inv_") and (load, "Y") in pins:
                    waiting.append((pins[(load, "Y")], not inverted))

    # the edits, in layout names
    edits = []
    new_nets = {}

    def layout_net(net):
        if net in port_net:
            return port_net[net]
        if net not in new_nets:
            for name, (master, connections) in cells.items():
                if KINDS[master] == "dff" and connections.get("Q") == net:
                    new_nets[net] = pins.get((assigned[name][0][0], "Q"))
                    if new_nets[net] is None:
                        sys.exit(f"FAIL  spare {assigned[name][0][0]} has no net on Q")
                    return new_nets[net]
            new_nets[net] = f"{args.prefix}_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
            edits.append(f"net {new_nets[net]}")
        return new_nets[net]

    kept_resets = 0
    for name in sorted(cells):
        master, connections = cells[name]
        spare = assigned[name][0][0]
        for pin, net in sorted(connections.items()):
            if pin == "CLK":
                if taps.get(net, ("",))[0] != "clock":
                    sys.exit(f"FAIL  {name}: clock pin on {net}, which is no clock tap")
                continue
            if pin == "RESET_B":
                if reset_port is None or net != reset_port[0]:
                    sys.exit(f"FAIL  {name}: reset pin on {net}, which is no reset tap")
                # a spare flip-flop that the base already resets from this tree keeps its net
                if pins.get((spare, "RESET_B")) in {entry[0] for entry in resets}:
                    kept_resets += 1
                    continue
                x, y = assigned[name][0][2], assigned[name][0][3]
                open_nets = [entry for entry in resets if entry[1] < 8]
                if not open_nets:
                    sys.exit("FAIL  no reset net with room under the fanout limit")
                best = min(open_nets, key=lambda entry: abs(entry[2][0] - x) + abs(entry[2][1] - y))
                best[1] += 1
                edits.append(f"connect {spare} RESET_B {best[0]}")
                continue
            if KINDS[master] == "dff" and pin == "Q":
                layout_net(net)
                continue
            if net in low:
                current = pins.get((spare, pin))
                found = driver(current) if current else None
                if found is None or components[found[0]][0] != "sg13g2_tielo":
                    sys.exit(f"FAIL  {spare}/{pin} is to be low and is on no low tie")
                continue
            edits.append(f"connect {spare} {pin} {layout_net(net)}")
    for port, moved in port_pins.items():
        for inst, pin in moved:
            edits.append(f"connect {inst} {pin} {layout_net(port)}")
    for (inst, pin), branch in moved_existing:
        edits.append(f"connect {inst} {pin} {layout_net(branch)}")

    with open(args.edits, "w") as out:
        out.write("\n".join(edits) + "\n")
    with open(args.report, "w") as out:
        # off_um: from the point that the cell's neighbours pulled it to; reach_um: to the farthest
        # pin on its nets, by Manhattan distance
        out.write(f"{'change cell':<34} {'kind':<6} {'spare':<24} {'x_um':>9} {'y_um':>9} {'off_um':>8} {'reach_um':>8}\n")
        for name in sorted(assigned, key=lambda cell: (KINDS[cells[cell][0]], cell)):
            spare, distance = assigned[name]
            others = []
            for pin, net in cells[name][1].items():
                if net in low or (KINDS[cells[name][0]] == "dff" and pin in ("CLK", "RESET_B")):
                    continue
                others += fixed.get(net, []) + port_points.get(net, [])
                others += [point_of(other) for other, _ in change_nets.get(net, []) if other != name]
            reach_um = max((abs(x - spare[2]) + abs(y - spare[3]) for x, y in others), default=0.0)
            out.write(f"{name:<34} {KINDS[cells[name][0]]:<6} {spare[0]:<24} {spare[2]:9.2f} {spare[3]:9.2f} "
                      f"{distance:8.1f} {reach_um:8.1f}\n")
        counts = {}
        for name in assigned:
            counts[KINDS[cells[name][0]]] = counts.get(KINDS[cells[name][0]], 0) + 1
        out.write("\nspares used " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
                  + f", total {len(assigned)}\n")
        out.write("".join(note + "\n" for note in tap_notes))
        out.write(f"reset pins kept on their base reset nets {kept_resets}\n")
        left = {kind: len(items) for kind, items in spares.items()}
        out.write("spares left " + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())) + "\n")
        write_load_table(out)
    print(f"mapped {len(assigned)} cells, {len(edits)} edits")


if __name__ == "__main__":
    main()
