#!/usr/bin/env python3
"""Holds the routed GDS to the layer and keep-out rules of the plan."""
import argparse
import re
import sys

import klayout.db as db

# TopMetal2, its via and the layers above it, by GDS layer number
FORBIDDEN = {133: "TopVia2", 134: "TopMetal2", 9: "Passiv", 41: "dfpad"}
BOUNDARY = (189, 4)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blockages = re.search(r"BLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
    boxes = {}
    if blockages:
        for layer, *corners in re.findall(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                          blockages.group(1)):
            boxes[layer] = tuple(int(value) / units for value in corners)
    return die, boxes


def shapes_in(layout, top, layer, box, skip=None):
    """Shapes of the layer that overlap the box with some area, as a region."""
    found = db.Region()
    iterator = top.begin_shapes_rec_overlapping(layer, box)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            polygon = shape.polygon.transformed(iterator.trans())
            if skip is None or polygon.bbox() != skip:
                found.insert(polygon)
        iterator.next()
    return found & db.Region(box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and the keep-out")
    parser.add_argument("--top", default="homespun_cal")
    args = parser.parse_args()

    failures = []
    die, blockages = read_def(args.def_file)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu
    die_box = db.DBox(*die).to_itype(dbu)
    print(f"die {die[2]:.2f} x {die[3]:.2f} um from the DEF")

    # keep-out: the blockage that covers every routing layer
    keepouts = set(blockages.values())
    if len(keepouts) != 1 or "TopMetal2" not in blockages:
        print(f"FAIL the DEF has no single keep-out box on every layer: {blockages}")
        return 1
    keepout = db.DBox(*keepouts.pop())
    keepout_box = keepout.to_itype(dbu)
    print(f"keep-out {keepout.left:.2f} {keepout.bottom:.2f} {keepout.right:.2f} {keepout.top:.2f} um "
          f"on {len(blockages)} layers of the DEF")

    # die boundary
    boundary = layout.find_layer(*BOUNDARY)
    outline = [] if boundary is None else [shape.bbox() for shape in top.shapes(boundary).each()]
    if die_box not in outline:
        failures.append(f"no boundary shape ({BOUNDARY[0]}/{BOUNDARY[1]}) equal to the die in {args.top}")
    else:
        print(f"boundary {BOUNDARY[0]}/{BOUNDARY[1]} of {args.top} equals the die")
    extent = top.bbox()
    if not die_box.contains(extent.p1) or not die_box.contains(extent.p2):
        failures.append(f"shapes reach outside the die: {extent.to_dtype(dbu)}")

    used = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                  for index in layout.layer_indexes())
    print(f"{len(used)} layers in the GDS")

    # TopMetal2 and above
    for number, datatype, index in used:
        if number in FORBIDDEN:
            shapes = 0
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
            if shapes:
                failures.append(f"{shapes} shapes on {FORBIDDEN[number]} ({number}/{datatype}), "
                                f"within {top.bbox_per_layer(index).to_dtype(dbu)}")
    forbidden_found = any(number in FORBIDDEN and not top.bbox_per_layer(index).empty()
                          for number, datatype, index in used)
    if not forbidden_found:
        print("no shape on TopMetal2, TopVia2, Passiv or dfpad")
        print("TM2.bR (TopMetal2 spacing of wide parallel lines) is moot: TopMetal2 is empty")

    # keep-out, every layer of the block apart from the die boundary itself
    clear = 0
    for number, datatype, index in used:
        skip = die_box if (number, datatype) == BOUNDARY else None
        inside = shapes_in(layout, top, index, keepout_box, skip)
        if inside.is_empty():
            clear += 1
            continue
        area = inside.area() * dbu * dbu
        failures.append(f"{number}/{datatype}: {inside.count()} shapes inside the keep-out, {area:.3f} um2, "
                        f"within {inside.bbox().to_dtype(dbu)}")
    print(f"keep-out clear on {clear} of {len(used)} layers")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"GDS: {len(failures)} failures")
        return 1
    print("GDS: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
