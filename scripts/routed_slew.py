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


def one(pattern, what):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        sys.exit(f"FAIL  {'no' if not found else 'more than one'} {what} ({pattern})")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="the mapping report with its load table")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off's electrical check")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_*")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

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
            if flag:
                over.append(f"{row['net']} {slew:.3f} ns at {pin}")
            out.write(f"{row['net']:<44} {row['wire']:8.1f} {routed:8.1f} {row['load']:8.1f} {loads[row['net']]:8.1f} "
                      f"{row['slew']:7.3f} {slew:7.3f} {ratio:6.2f} {row['limit']:8.3f}  {pin}{flag}\n")
        out.write("\nthe sign-off's own slew report of that corner:\n")
        out.write(open(violators).read().rstrip("\n") + "\n")
    print(f"{len(rows)} nets timed, {len(over)} over the slew limit; table in {args.out}")
    if over:
        sys.exit("FAIL  routed slew over the limit: " + "; ".join(over))


if __name__ == "__main__":
    main()
