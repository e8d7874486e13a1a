#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from each scan_in port to its scan_out gate."""

import argparse
import pathlib
import re
import sys

CHAINS = 16
CHAIN_CLOCKS = ["clk_core"] * 15 + ["clk_reg"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
FOLLOWED = {
    re.compile(r"sg13g2_buf_\d+"): ("A", False),
    re.compile(r"sg13g2_dlygate\w+"): ("A", False),
    re.compile(r"sg13g2_inv_\d+"): ("A", True),
}
CLOCK_FOLLOWED = {
    re.compile(r"sg13g2_buf_\d+"): "A",
    re.compile(r"sg13g2_inv_\d+"): "A",
    re.compile(r"sg13g2_slgcp_\d+"): "CLK",
}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.MULTILINE)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, text):
        module = text.find("module ")
        if module < 0:
            raise ValueError("no module in the netlist")
        body = text[text.find(";", module) + 1:]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                continue
            name = clean(name)
            connections = {pin: clean(net) for pin, net in PIN.findall(pins) if net}
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or pin == "A_DOUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in ASSIGN.findall(body):
            self.alias[clean(target)] = clean(source)

    def source(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def follow(self, net, table):
        """Walk back from a net through the listed cells; give the net reached and the inversion."""
        inverted = False
        for _ in range(64):
            net = self.source(net)
            if net not in self.driver:
                return net, inverted, None
            name, pin = self.driver[net]
            cell, connections = self.cells[name]
            step = next((entry for pattern, entry in table.items() if pattern.fullmatch(cell)), None)
            if step is None:
                return net, inverted, (name, pin)
            input_pin, inverts = step
            if input_pin not in connections:
                raise ValueError(f"{cell} {name} has no {input_pin} connection")
            inverted ^= inverts
            net = connections[input_pin]
        raise ValueError(f"more than 64 buffers behind net {net}")

    def clock_root(self, net):
        for _ in range(64):
            net = self.source(net)
            if net not in self.driver:
                return net
            name, _pin = self.driver[net]
            cell, connections = self.cells[name]
            pin = next((entry for pattern, entry in CLOCK_FOLLOWED.items() if pattern.fullmatch(cell)), None)
            if pin is None or pin not in connections:
                return f"{cell} {name}"
            net = connections[pin]
        raise ValueError(f"clock of net {net} runs through more than 64 cells")


def trace(netlist, chain):
    port_out = f"scan_out[{chain}]"

    # the port buffer stands between the output gate and the pin
    _, port_inverted, gate = netlist.follow(port_out, FOLLOWED)
    if gate is None:
        raise ValueError(f"{port_out} has no driver")
    if port_inverted:
        raise ValueError(f"{port_out} is inverted behind its output gate")
    cell, connections = netlist.cells[gate[0]]
    if not cell.startswith("sg13g2_and2") or "B" not in connections:
        raise ValueError(f"{port_out} is driven by {cell} {gate[0]}, not by an AND gate")
    enable, _, _ = netlist.follow(connections["A"], FOLLOWED)
    if enable != "test_mode":
        raise ValueError(f"the gate of {port_out} is enabled by {enable}, not test_mode")

    flops = []
    inverted = False
    members = set()
    net = connections["B"]
    for _ in range(100000):
        net, flipped, driver = netlist.follow(net, FOLLOWED)
        inverted ^= flipped
        if driver is None:
            if net != f"scan_in[{chain}]":
                raise ValueError(f"chain {chain} starts at {net}, not at scan_in[{chain}], after {len(flops)} flops")
            break
        name, pin = driver
        cell, connections = netlist.cells[name]
        if not SCAN_FLOP.fullmatch(cell):
            raise ValueError(f"chain {chain} runs into {cell} {name} pin {pin} after {len(flops)} flops")
        if pin == "Q_N":
            inverted ^= True
        if name in members:
            raise ValueError(f"chain {chain} loops at {name}")
        members.add(name)
        flops.append(name)
        if "SCD" not in connections:
            raise ValueError(f"{name} has no SCD connection")
        net = connections["SCD"]
    flops.reverse()
    return flops, inverted


def read_report(path):
    """Lengths and last flops from the flow's chain report."""
    report = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 4 and fields[0].isdigit():
            report[int(fields[0])] = (fields[1], int(fields[2]), fields[3].replace("\\", ""))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path, help="the flow's scan chain report")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="chain file for the testbench")
    parser.add_argument("--list", type=pathlib.Path, help="every chain's flops in shift order")
    arguments = parser.parse_args()

    # each chain is walked backwards from its output gate, so a broken link shows as a wrong start
    netlist = Netlist(arguments.netlist.read_text())
    problems = []
    chains = []
    for chain in range(CHAINS):
        try:
            flops, inverted = trace(netlist, chain)
        except ValueError as error:
            problems.append(str(error))
            chains.append(([], False))
            continue
        chains.append((flops, inverted))

        clocks = {netlist.clock_root(netlist.cells[name][1].get("CLK", "")) for name in flops}
        if clocks != {CHAIN_CLOCKS[chain]}:
            problems.append(f"chain {chain} is clocked by {', '.join(sorted(clocks))}, not {CHAIN_CLOCKS[chain]} alone")
        enables = {netlist.follow(netlist.cells[name][1].get("SCE", ""), FOLLOWED)[0] for name in flops}
        if enables != {"scan_en"}:
            problems.append(f"chain {chain} has SCE on {', '.join(sorted(enables))}, not scan_en alone")

    scan_flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.fullmatch(cell)}
    chained = [name for flops, _ in chains for name in flops]
    if len(chained) != len(set(chained)):
        problems.append("a flop is in more than one chain")
    left_out = scan_flops - set(chained)
    if left_out:
        problems.append(f"{len(left_out)} scan flops are in no chain, e.g. {sorted(left_out)[0]}")
    others = [name for name, (cell, _) in netlist.cells.items() if re.fullmatch(r"sg13g2_df\w+|sg13g2_dl[hl]\w*", cell)]
    if others:
        problems.append(f"{len(others)} flip-flops or latches without scan, e.g. {others[0]}")

    if arguments.report:
        if not arguments.report.is_file():
            problems.append(f"no chain report {arguments.report}")
        else:
            report = read_report(arguments.report)
            for chain, (flops, _) in enumerate(chains):
                if chain not in report:
                    problems.append(f"chain {chain} is missing from {arguments.report.name}")
                    continue
                clock, length, last = report[chain]
                if flops and (length != len(flops) or last != flops[-1] or clock != CHAIN_CLOCKS[chain]):
                    problems.append(f"chain {chain}: traced {len(flops)} flops ending at {flops[-1]}, "
                                    f"the flow reports {length} on {clock} ending at {last}")

    print(f"{'chain':6s} {'clock':9s} {'length':>6s}  last")
    for chain, (flops, inverted) in enumerate(chains):
        last = flops[-1] if flops else "-"
        print(f"{chain:<6d} {CHAIN_CLOCKS[chain]:9s} {len(flops):6d}  {last}{'  inverted' if inverted else ''}")
    print(f"{len(chained)} of {len(scan_flops)} scan flops in {CHAINS} chains")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.out.open("w") as out:
        out.write(f"// made by tests/scan/trace_chains.py from {arguments.netlist.name}\n")
        for flops, inverted in chains:
            out.write(f"{int(inverted):01x}{len(flops):04x}\n")
    if arguments.list:
        with arguments.list.open("w") as out:
            for chain, (flops, _) in enumerate(chains):
                out.write(f"chain {chain}: {' '.join(flops)}\n")

    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
