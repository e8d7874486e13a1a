#!/usr/bin/env python3
"""Sets the routed slew and load of each net in the clip-status mapping's load table beside
its estimate, timed on the sign-off's own layout and parasitics of the revision."""
import argparse
import glob
import os
import re
import subprocess
import sys

import net_load
import spare_map

ROW = re.compile(r"^(\S+)\s+(.+?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)\s+"
                 r"(fits|OVER \S+)\s+(.*)$")


def read_table(path):
    rows = []
    inside = False
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("net ") and "slew_ns" in line:
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("A new net fits"):
            return rows
        match = ROW.match(line)
        if not match:
            sys.exit(f"FAIL  {path}: unread line in the load table: {line}")
        net, driver, loads, wire, load, slew, start, limit, cap, verdict, repeaters = match.groups()
        rows.append({"net": net, "driver": driver, "wire": float(wire), "load": float(load), "slew": float(slew),
                     "limit": float(limit)})
    sys.exit(f"FAIL  {path}: no load table" if not inside else f"FAIL  {path}: the load table has no closing line")


ROUTED_ROW = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+"
                        r"([\d.]+)\s+(\S+)(  OVER)?$")


def read_routed(path):
    """Rows of a routed table that this script wrote before."""
    rows = []
    inside = False
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("net ") and "limit_ns" in line:
            inside = True
            continue
        if not inside:
            continue
        if not line:
            break
        match = ROUTED_ROW.match(line)
        if not match:
            sys.exit(f"FAIL  {path}: unread line in the routed table: {line}")
        net, wire, routed, load, routed_load, slew, routed_slew, ratio, limit, pin, over = match.groups()
        rows.append({"net": net, "wire": float(wire), "routed_wire": float(routed), "load": float(load),
                     "routed_load": float(routed_load), "slew": float(slew), "routed_slew": float(routed_slew),
                     "limit": float(limit), "pin": pin})
    if not rows:
        sys.exit(f"FAIL  {path}: no routed table")
    return rows


def low_estimates(rows, floor, most):
    """Nets over the floor in routed slew whose routed slew or length exceeds the estimate by more than most."""
    found = []
    for row in rows:
        if row["routed_slew"] <= floor:
            continue
        slew_ratio = row["routed_slew"] / row["slew"] if row["slew"] else float("inf")
        wire_ratio = row["routed_wire"] / row["wire"] if row["wire"] else float("inf")
        if slew_ratio > most or wire_ratio > most:
            found.append(f"{row['net']} slew {row['slew']:.3f}/{row['routed_slew']:.3f} ns (x{slew_ratio:.2f}), "
                         f"wire {row['wire']:.0f}/{row['routed_wire']:.0f} um (x{wire_ratio:.2f})")
    return found


def judge_estimates(rows, args, what):
    checked = sum(1 for row in rows if row["routed_slew"] > args.floor)
    found = low_estimates(rows, args.floor, args.most)
    if found:
        print(f"FAIL  {what}: {len(found)} of {checked} nets over {args.floor:.2f} ns routed are more than "
              f"{args.most:.2f} times their estimate in slew or length:")
        for line in found:
            print(f"  {line}")
        return False
    print(f"PASS  {what}: every one of {checked} nets over {args.floor:.2f} ns routed is within {args.most:.2f} times "
          f"its estimate in slew and length")
    return True


def reestimate(rows, args):
    """The routed table's nets, estimated again on the start with the present wire model, from their
    pins on the revised layout. The estimate by pin count alone has to give back the table's own."""
    for name in ("start", "revised", "liberty", "out"):
        if not getattr(args, name):
            sys.exit(f"FAIL  --estimate-again needs --{name}")
    spef = args.spef or os.path.join(os.path.dirname(os.path.abspath(args.start)), "6_final_slow.spef")
    start_components, start_nets, _ = spare_map.read_def(args.start)
    components, nets, pins = spare_map.read_def(args.revised)
    liberty = net_load.Liberty(args.liberty)
    lengths = net_load.routed_lengths(args.start)
    wire_c, wire_r, _, _ = net_load.spef_wire(spef, lengths, 100.0)
    wires = net_load.WireModel(start_components, start_nets, lengths, liberty.cells,
                               net_load.macro_outlines(args.start, spare_map.macro_lefs(args.macro_lef)))
    plain = wires.by_pins_alone()

    def location(inst):
        return components[inst][1] / 1000.0, components[inst][2] / 1000.0

    again = []
    unmatched = []
    for row in rows:
        members = [(inst, pin) for inst, pin in nets.get(row["net"], []) if inst != "PIN"]
        drivers = [(inst, pin) for inst, pin in members if pin in spare_map.OUTPUTS]
        if len(drivers) != 1:
            sys.exit(f"FAIL  {row['net']}: {len(drivers)} drivers on the revised layout")
        inst, out_pin = drivers[0]
        source = location(inst)
        loads = [(load, pin) for load, pin in members if pin not in spare_map.OUTPUTS]
        if row["net"] in start_nets:
            # The mapping takes a pin off the net it extends only where a repeater's branch
            # takes it, and a pin that another tap drives anew still counts where it was.
            kept = [(load, pin) for load, pin in start_nets[row["net"]] if load != "PIN" and pin not in spare_map.OUTPUTS
                    and "_repeated_" not in pins.get((load, pin), "")]
            added = [location(load) for load, pin in loads if (load, pin) not in kept]
            anchors = [source] + [location(load) for load, pin in kept]
            loads = kept + [(load, pin) for load, pin in loads if (load, pin) not in kept]
            routed = lengths.get(row["net"], 0.0)
            old, new = (model.extension(routed, anchors, added) for model in (plain, wires))
        else:
            points = [source] + [location(load) for load, pin in loads]
            old, new = (model.new_net(points) for model in (plain, wires))
        pins_ff = sum(liberty.pin_cap(components[load][0], pin) for load, pin in loads)
        old_slew = net_load.judge(liberty, components[inst][0], out_pin, args.input_slew, pins_ff, old, wire_c, wire_r)[1]
        load, slew = net_load.judge(liberty, components[inst][0], out_pin, args.input_slew, pins_ff, new, wire_c, wire_r)
        if abs(old - row["wire"]) > 0.15 or abs(old_slew - row["slew"]) > 0.0015:
            unmatched.append(f"{row['net']} {old:.1f} um {old_slew:.3f} ns against {row['wire']:.1f} um {row['slew']:.3f} ns")
        again.append(dict(row, wire=new, load=load, slew=slew, old_wire=row["wire"], old_slew=row["slew"]))
    if unmatched:
        sys.exit("FAIL  the estimate by pin count alone does not give back the table's: " + "; ".join(unmatched))

    with open(args.out, "w") as out:
        out.write(f"{args.table} estimated again on {args.start}: {wires.describe()}\n")
        out.write(f"{'net':<44} {'wire_um':>8} {'now_um':>8} {'routed':>8} {'ratio':>6} {'slew_ns':>7} {'now_ns':>7} "
                  f"{'routed':>7} {'ratio':>6}\n")
        for row in sorted(again, key=lambda item: -item["routed_slew"]):
            out.write(f"{row['net']:<44} {row['old_wire']:8.1f} {row['wire']:8.1f} {row['routed_wire']:8.1f} "
                      f"{row['routed_wire'] / row['wire']:6.2f} {row['old_slew']:7.3f} {row['slew']:7.3f} "
                      f"{row['routed_slew']:7.3f} {row['routed_slew'] / row['slew']:6.2f}\n")
    print(f"{len(again)} nets estimated again, by pin count alone as in the table; table in {args.out}")
    return again


def one(pattern, what):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        sys.exit(f"FAIL  {'no' if not found else 'more than one'} {what} ({pattern})")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", help="the mapping report with its load table")
    parser.add_argument("--signoff", help="output folder of the sign-off's electrical check")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_*")
    parser.add_argument("--out", help="the routed table, or with --estimate-again the table of both estimates")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--floor", type=float, default=0.3,
                        help="routed slew in ns above which a net's estimate is held to the ratio below")
    parser.add_argument("--most", type=float, default=1.5,
                        help="most that a routed slew or length may exceed its estimate, as a ratio")
    parser.add_argument("--table", help="a routed table written before: judge its estimates without timing again")
    parser.add_argument("--estimate-again", action="store_true",
                        help="estimate the table's nets again with the present wire model and judge those")
    parser.add_argument("--start", help="routed DEF of the start, with --estimate-again")
    parser.add_argument("--revised", help="routed DEF of the revision, with --estimate-again")
    parser.add_argument("--liberty", help="slow cell Liberty, with --estimate-again")
    parser.add_argument("--spef", help="slow SPEF of the start (default: 6_final_slow.spef beside it)")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--input-slew", type=float, default=0.5)
    args = parser.parse_args()

    if args.table:
        rows = read_routed(args.table)
        if args.estimate_again:
            rows = reestimate(rows, args)
            what = "estimates of the present wire model"
        else:
            what = f"estimates of {args.table}"
        sys.exit(0 if judge_estimates(rows, args, what) else 1)
    if not args.map or not args.signoff or not args.out:
        sys.exit("FAIL  --map, --signoff and --out are needed unless --table is given")

    rows = read_table(args.map)
    timing = one(os.path.join(args.signoff, "timing", args.mode, args.corner), "timing folder of the slow corner")
    corner = os.path.basename(timing)
    odb = one(os.path.join(args.signoff, "layout", "final.odb"), "sign-off layout")
    routed_def = one(os.path.join(args.signoff, "layout", "final.def"), "sign-off DEF")
    spef = one(os.path.join(args.signoff, "parasitics", f"{corner}.spef"), "sign-off parasitics")
    sdc = one(os.path.join(timing, "effective.sdc"), "constraints as the sign-off read them")
    violators = one(os.path.join(timing, "max_slew.rpt"), "sign-off slew report")
    found = re.search(r"set ::so::libs \[list (.*)\]", open(one(os.path.join(timing, "sta.tcl"), "sign-off timing script")).read())
    if not found:
        sys.exit(f"FAIL  {timing}/sta.tcl: no Liberty list")
    libraries = re.findall(r'"([^"]+)"', found.group(1))

    # the session reads what the sign-off's own timing read, in the same order
    work = os.path.splitext(args.out)[0] + "_sta"
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "routed_slew.tcl")
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty {{{library}}}\n")
        out.write(f"read_db {{{odb}}}\n")
        out.write(f"sta::set_path_divider [lindex [exec grep -m1 DIVIDER {{{spef}}}] 1]\n")
        out.write(f"read_spef {{{spef}}}\n")
        out.write("sta::set_path_divider /\n")
        out.write(f"read_sdc {{{sdc}}}\n")
        for row in rows:
            name = row["net"].replace("[", "\\[").replace("]", "\\]")
            out.write(f"set net [get_nets -quiet {{{name}}}]\n")
            out.write(f"if {{[llength $net] != 1}} {{ puts \"missing\\t{row['net']}\" }} else {{\n")
            out.write("  foreach pin [get_pins -of_objects $net] {\n")
            out.write(f"    puts \"pin\\t{row['net']}\\t[get_full_name $pin]\\t[get_property $pin direction]"
                      f"\\t[get_property $pin slew_max]\"\n  }}\n")
            out.write(f"  with_output_to_variable text {{ report_net -digits 5 {{{name}}} }}\n")
            out.write(f"  regexp {{Total capacitance: \\S+-(\\S+)}} $text -> total\n")
            out.write(f"  puts \"load\\t{row['net']}\\t$total\"\n}}\n")
    log = os.path.join(work, "routed_slew.log")
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", script],
                                stdout=out, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0:
        sys.exit(f"FAIL  the timing session ended with {status}, see {log}")

    slews = {}
    loads = {}
    missing = []
    for line in open(log):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "pin" and len(fields) == 5:
            slews.setdefault(fields[1], []).append((float(fields[4]), fields[2], fields[3]))
        elif fields[0] == "load" and len(fields) == 3:
            loads[fields[1]] = float(fields[2]) * 1e3
        elif fields[0] == "missing":
            missing.append(fields[1])
    missing += [row["net"] for row in rows if row["net"] not in missing and (row["net"] not in slews or row["net"] not in loads)]
    if missing:
        sys.exit(f"FAIL  not timed on the routed revision: {', '.join(missing)}")
    lengths = net_load.routed_lengths(routed_def)

    over = []
    timed = []
    with open(args.out, "w") as out:
        out.write(f"estimate against the routed revision at {corner}, from {args.signoff}: its layout, parasitics and "
                  f"constraints, timed in OpenROAD; slew is the worst over the net's pins\n")
        out.write(f"{'net':<44} {'wire_um':>8} {'routed':>8} {'load_fF':>8} {'routed':>8} {'slew_ns':>7} {'routed':>7} "
                  f"{'ratio':>6} {'limit_ns':>8}  worst pin\n")
        for row in rows:
            slew, pin, direction = max(slews[row["net"]])
            ratio = slew / row["slew"] if row["slew"] else 0.0
            routed = lengths.get(row["net"].replace("\\", ""), 0.0)
            flag = "  OVER" if slew > row["limit"] else ""
            timed.append(dict(row, routed_wire=routed, routed_slew=slew))
            if flag:
                over.append(f"{row['net']} {slew:.3f} ns at {pin}")
            out.write(f"{row['net']:<44} {row['wire']:8.1f} {routed:8.1f} {row['load']:8.1f} {loads[row['net']]:8.1f} "
                      f"{row['slew']:7.3f} {slew:7.3f} {ratio:6.2f} {row['limit']:8.3f}  {pin}{flag}\n")
        out.write("\nthe sign-off's own slew report of that corner:\n")
        out.write(open(violators).read().rstrip("\n") + "\n")
    print(f"{len(rows)} nets timed, {len(over)} over the slew limit; table in {args.out}")
    close = judge_estimates(timed, args, f"estimates of {args.map}")
    if over:
        sys.exit("FAIL  routed slew over the limit: " + "; ".join(over))
    if not close:
        sys.exit(1)


if __name__ == "__main__":
    main()
