#!/usr/bin/env python3
"""Holds the wires of a metal-only change. 'hold' writes a DEF in which every net that the
change leaves alone is a special net with its wires as fixed special wires, so that the router
completes the changed nets around them and moves nothing else. 'splice' puts the wires of the
changed nets from that routed DEF into the DEF of the change."""
import argparse
import re
import sys


def read_widths(lef, spacings=None):
    """Each layer's default width, and its least spacing from the first row of its table."""
    widths = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and spacings is not None and words[:2] == ["WIDTH", "0.00"] and layer not in spacings:
            spacings[layer] = float(words[2])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def read_rules(text, dbu):
    """The spacing of each layer in each non-default rule of a DEF, in database units."""
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    for rule in (match.group(1).split(";") if match else []):
        name = re.search(r"- (\S+)", rule)
        if name:
            rules[name.group(1)] = {layer: int(spacing)
                                    for layer, spacing in re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", rule)}
    return rules


def read_cells(lef, dbu):
    """Each cell's size, and the shapes of each output pin."""
    sizes = {}
    outputs = {}
    macro = pin = None
    output = False
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif macro and words[:1] == ["PIN"]:
            pin, output = words[1], False
        elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
            output = True
        elif pin and output and words[:1] == ["RECT"]:
            outputs.setdefault((macro, pin), []).append(tuple(round(float(value) * dbu) for value in words[1:5]))
        elif pin and words[:2] == ["END", pin]:
            pin = None
    return sizes, outputs


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL  no {name} section")
    return match


def split_statements(body):
    return [statement.strip() for statement in body.split(";\n") if statement.strip().startswith("-")]


def net_name(statement):
    return statement.split()[1]


def special_wiring(wiring, widths, dbu, shapes=None, wider=None):
    """Regular wiring as special wires: each segment a path of the layer's width extended by half
    of it at both ends, as regular wires are, each patch a path over its rectangle, each via a via.
    The rectangles on each layer, vias as their point, go to shapes where it is given."""
    out = []
    if shapes is None:
        shapes = []
    for element in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"\(|\)|[^\s()]+", element)
        if not tokens:
            continue
        layer = tokens.pop(0)
        if layer not in widths:
            sys.exit(f"FAIL  no width for layer {layer}")
        width = round(widths[layer] * dbu) + (wider or {}).get(layer, 0)
        half = width // 2
        points = []
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                index = end + 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
            elif token == "RECT":
                end = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = map(int, tokens[index + 2:end])
                index = end + 1
                x1, y1, x2, y2 = last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2
                shapes.append((layer, x1, y1, x2, y2))
                # a special wire's width is even, so an odd patch is held one unit wider
                if x2 - x1 >= y2 - y1:
                    middle = (y1 + y2) // 2
                    out.append(f"NEW {layer} {y2 - y1 + (y2 - y1) % 2} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )")
                else:
                    middle = (x1 + x2) // 2
                    out.append(f"NEW {layer} {x2 - x1 + (x2 - x1) % 2} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )")
                points = []
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                out.append(f"NEW {layer} 0 ( {last[0]} {last[1]} ) {token}")
                shapes.append((layer, last[0], last[1], last[0], last[1]))
                index += 1
        for start, end in zip(points, points[1:]):
            shapes.append((layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                           max(start[0], end[0]) + half, max(start[1], end[1]) + half))
            out.append(f"NEW {layer} {width} ( {start[0]} {start[1]} {half} ) ( {end[0]} {end[1]} {half} )")
    if not out:
        return ""
    out[0] = "+ ROUTED " + out[0][4:]
    return "\n      ".join(out)


def placed_shape(shape, orient, size, inst):
    """A pin shape of the cell's own frame in the frame of its placement."""
    x1, y1, x2, y2 = shape
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        sys.exit(f"FAIL  {inst} is placed {orient}, which is not a row orientation")
    return x1, y1, x2, y2


def hold(args):
    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    spacings = {}
    widths = read_widths(args.lef, spacings)
    rules = read_rules(text, dbu)
    changed = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    nets = section(text, "NETS")
    specials = section(text, "SPECIALNETS")
    sizes, outputs = read_cells(args.cells, dbu)

    # the output pins of spares, which no route has reached before
    places = {}
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                                                section(text, "COMPONENTS").group(2), re.M):
        places[name] = (master, int(x), int(y), orient)
    reach = round(args.pin_reach * dbu)
    boxes = []
    for statement in split_statements(nets.group(2)):
        if net_name(statement).replace("\\", "") in changed:
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.partition(" + ")[0]):
                if inst in places and inst.startswith(args.open_cells) and (places[inst][0], pin) in outputs:
                    master, x, y, orient = places[inst]
                    for shape in outputs[(master, pin)]:
                        x1, y1, x2, y2 = placed_shape(shape, orient, sizes[master], inst)
                        boxes.append((x + x1 - reach, y + y1 - reach, x + x2 + reach, y + y2 + reach))
    boxes = sorted(set(boxes))

    def blocks(shapes):
        for layer, x1, y1, x2, y2 in shapes:
            if layer not in args.access_layers:
                continue
            for bx1, by1, bx2, by2 in boxes:
                if x1 <= bx2 and x2 >= bx1 and y1 <= by2 and y2 >= by1:
                    return True
        return False

    # the rule of the clock trunk, which the leaves lack
    trunk_rule = {}
    for statement in split_statements(nets.group(2)):
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        if "+ USE CLOCK" in statement and rule and rule.group(1) in rules:
            trunk_rule = rules[rule.group(1)]
            break

    kept = []
    held = []
    released = []
    for statement in split_statements(nets.group(2)):
        name = net_name(statement)
        if name.replace("\\", "") in changed:
            kept.append(statement)
            continue
        head, _, rest = statement.partition("+ ROUTED")
        shapes = []
        # A held wire of a non-default rule is written wider by its rule's extra spacing on both
        # sides, because the router keeps only the least spacing to a special wire. Routed
        # beside the clock trunks at that spacing, the change added a third to the root net's
        # capacitance and 0.09 ns to the insertion at the slow corner.
        # Clock nets without a rule are held as wide as the trunk's rule above the access
        # layers: the change of run 46 ran wires beside the leaves at the least spacing, which
        # added up to 24 fF to a leaf and moved an SRAM clock lead by 9 ps.
        wider = {}
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        spacing_rule = rules[rule.group(1)] if rule and rule.group(1) in rules else {}
        if not spacing_rule and "+ USE CLOCK" in head:
            spacing_rule = {layer: spacing for layer, spacing in trunk_rule.items() if layer not in args.access_layers}
        for layer, spacing in spacing_rule.items():
            extra = 2 * max(0, spacing - round(spacings.get(layer, 0) * dbu))
            wider[layer] = extra + extra % 2
        wiring = special_wiring(rest, widths, dbu, shapes, wider) if rest else ""
        # clock nets stay held whatever they cover, because the tree is frozen with its wires, and
        # so do nets on SRAM pins: routed again, a macro's enable net of run 45 ran into the
        # macro's obstruction beside its pin
        on_macro = any(places.get(inst, ("",))[0].startswith(args.macro_prefix)
                       for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head))
        if "+ USE CLOCK" not in head and not on_macro and blocks(shapes):
            kept.append(head.rstrip())
            released.append(name.replace("\\", ""))
            continue
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        held.append(f"{head}\n      {wiring}" if wiring else head)
    with open(args.released, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(released)))
    missing = changed - {net_name(statement).replace("\\", "") for statement in kept}
    if missing:
        sys.exit(f"FAIL  {len(missing)} changed nets are not in {args.def_file}, first {sorted(missing)[0]}")
    special_body = specials.group(2) + "".join(f"    {statement} ;\n" for statement in held)
    nets_body = "".join(f"    {statement} ;\n" for statement in kept)
    out = text[:nets.start()] + f"NETS {len(kept)} ;\n{nets_body}END NETS\n" + text[nets.end():]
    out = out[:out.index("SPECIALNETS ")] + f"SPECIALNETS {int(specials.group(1)) + len(held)} ;\n{special_body}END SPECIALNETS\n" + \
        out[out.index("SPECIALNETS ") + len(specials.group(0)):]
    open(args.out, "w").write(out)
    print(f"{len(held)} nets held as special wires, {len(kept)} to route, {len(released)} of them giving way "
          f"at the pins of the changed cells")


def blocked(args):
    """Spares whose output pin's shapes lie under the wire of a clock net or of a net on an SRAM pin
    on the access layers. Such nets are held whole, so no route can reach such a pin, and the
    mapping passes them over."""
    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = read_widths(args.lef)
    sizes, outputs = read_cells(args.cells, dbu)
    reach = round(args.pin_reach * dbu)
    pins = {}
    macros = set()
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                                                section(text, "COMPONENTS").group(2), re.M):
        if master.startswith(args.macro_prefix):
            macros.add(name)
        if not name.startswith(args.open_cells):
            continue
        for (cell, pin), shapes in outputs.items():
            if cell != master:
                continue
            for shape in shapes:
                x1, y1, x2, y2 = placed_shape(shape, orient, sizes[master], name)
                pins.setdefault(name, []).append((int(x) + x1 - reach, int(y) + y1 - reach,
                                                  int(x) + x2 + reach, int(y) + y2 + reach))
    found = set()
    for statement in split_statements(section(text, "NETS").group(2)):
        head, _, rest = statement.partition("+ ROUTED")
        on_macro = any(inst in macros for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head))
        if ("+ USE CLOCK" not in head and not on_macro) or not rest:
            continue
        shapes = []
        special_wiring(rest, widths, dbu, shapes)
        for layer, x1, y1, x2, y2 in shapes:
            if layer not in args.access_layers:
                continue
            for name, rects in pins.items():
                if any(x1 <= bx2 and x2 >= bx1 and y1 <= by2 and y2 >= by1 for bx1, by1, bx2, by2 in rects):
                    found.add(name)
    with open(args.out, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(found)))
    print(f"{len(found)} of {len(pins)} spares have their output under a clock wire or a wire on an SRAM pin")


def splice(args):
    routed = open(args.routed).read()
    target = open(args.def_file).read()
    changed = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    wires = {}
    for statement in split_statements(section(routed, "NETS").group(2)):
        name = net_name(statement).replace("\\", "")
        if name in changed:
            wires[name] = statement
    nets = section(target, "NETS")
    statements = []
    count = 0
    diodes = 0
    for statement in split_statements(nets.group(2)):
        name = net_name(statement).replace("\\", "")
        if name in changed:
            if name not in wires:
                sys.exit(f"FAIL  the routed DEF lacks the changed net {name}")
            head = statement.partition("+ ROUTED")[0]
            routed_head, _, routed_wires = wires[name].partition("+ ROUTED")
            # the routed net may have gained spare diodes against antenna violations
            before = set(re.findall(r"\( \S+ \S+ \)", head))
            after = set(re.findall(r"\( \S+ \S+ \)", routed_head))
            added = after - before
            if before - after or any(not re.match(r"\( spare_\w+_diode_\d+ A \)$", pin) for pin in added):
                sys.exit(f"FAIL  {name} has other pins in the routed DEF")
            diodes += len(added)
            statement = routed_head.rstrip() + ("\n      + ROUTED" + routed_wires if routed_wires else "")
            count += 1
        statements.append(statement)
    out = target[:nets.start()] + f"NETS {len(statements)} ;\n" + "".join(f"    {s} ;\n" for s in statements) + \
        "END NETS\n" + target[nets.end():]
    open(args.out, "w").write(out)
    unrouted = [name for name in changed if "+ ROUTED" not in wires.get(name, "")]
    print(f"wires of {count} changed nets spliced, {len(unrouted)} without wires, {diodes} spare diodes joined")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--def", dest="def_file", required=True)
    held.add_argument("--lef", required=True, help="technology LEF, for the layer widths")
    held.add_argument("--nets", required=True, help="the changed nets, one a line")
    held.add_argument("--cells", required=True, help="cell LEF, for the cells' sizes")
    held.add_argument("--released", required=True, help="gets the nets that give way, one a line")
    held.add_argument("--macro-prefix", default="RM_IHPSG13_", help="masters whose pins keep their nets held")
    held.add_argument("--pin-reach", type=float, default=0.3, help="um around a new output pin where no wire is held")
    held.add_argument("--open-cells", default="spare_", help="name prefix of the cells whose pins are reached anew")
    held.add_argument("--access-layers", nargs="+", default=["Metal1", "Metal2"])
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice")
    spliced.add_argument("--def", dest="def_file", required=True, help="DEF of the change, without the new wires")
    spliced.add_argument("--routed", required=True, help="DEF routed with the other nets held")
    spliced.add_argument("--nets", required=True)
    spliced.add_argument("--out", required=True)
    shut = commands.add_parser("blocked")
    shut.add_argument("--def", dest="def_file", required=True)
    shut.add_argument("--lef", required=True)
    shut.add_argument("--cells", required=True)
    shut.add_argument("--pin-reach", type=float, default=0.0)
    shut.add_argument("--macro-prefix", default="RM_IHPSG13_", help="masters whose pins keep their nets held")
    shut.add_argument("--open-cells", default="spare_")
    shut.add_argument("--access-layers", nargs="+", default=["Metal1", "Metal2"])
    shut.add_argument("--out", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "blocked": blocked}[args.command](args)


if __name__ == "__main__":
    main()
