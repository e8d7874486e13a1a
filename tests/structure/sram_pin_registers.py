#!/usr/bin/env python3
"""Every SRAM address, data and enable pin is driven by a flip-flop whose reset is tied off."""

import argparse
import pathlib
import re
import sys

CHECKED_PINS = ("A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN")
MACRO = re.compile(r"RM_IHPSG13_\w+")
FLOP = re.compile(r"sg13g2_s?dfrbp\w*")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)")
INVERTER = re.compile(r"sg13g2_inv_\d+")
TIE_HIGH = re.compile(r"sg13g2_tiehi")
TIE_LOW = re.compile(r"sg13g2_tielo")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
NET = re.compile(r"\\\S+\s|[^\s,{}]+")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.MULTILINE)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def nets_of(expression):
    if expression.startswith("{"):
        return [clean(net) for net in NET.findall(expression[1:-1])]
    return [clean(expression)]


def read(path):
    text = path.read_text()
    body = text[text.find(";", text.find("module ")) + 1:]
    cells = {}
    driver = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        connections = {pin: nets_of(net) for pin, net in PIN.findall(pins) if net}
        cells[clean(name)] = (cell, connections)
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = (clean(name), pin)
    alias = {clean(target): clean(source) for target, source in ASSIGN.findall(body)}
    return cells, driver, alias


def source_cell(net, cells, driver, alias):
    """Walk back through buffers and inverters; give the cell reached, its net and the inversion."""
    inverted = False
    for _ in range(32):
        while net in alias:
            net = alias[net]
        if net not in driver:
            return None, net, inverted
        name, _pin = driver[net]
        cell, connections = cells[name]
        if INVERTER.fullmatch(cell):
            inverted = not inverted
        elif not BUFFER.fullmatch(cell):
            return name, net, inverted
        net = connections["A"][0]
    return None, net, inverted


def tied_high(net, cells, driver, alias):
    if net in ("1'b1", "1'h1"):
        return True
    name, _, inverted = source_cell(net, cells, driver, alias)
    if name is None:
        return False
    tie = TIE_LOW if inverted else TIE_HIGH
    return tie.fullmatch(cells[name][0]) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--break-one", action="store_true",
                        help="first tie one pin register's reset to rst_core_n; the check must then fail")
    arguments = parser.parse_args()
    if not arguments.netlist.is_file():
        print(f"FAIL no netlist {arguments.netlist}")
        return 1

    cells, driver, alias = read(arguments.netlist)
    macros = [name for name, (cell, _) in cells.items() if MACRO.fullmatch(cell)]
    if not macros:
        print(f"FAIL no SRAM macro in {arguments.netlist}")
        return 1

    # a live reset on one pin register
    if arguments.break_one:
        name, _, _ = source_cell(cells[sorted(macros)[0]][1]["A_WEN"][0], cells, driver, alias)
        cells[name][1]["RESET_B"] = ["rst_core_n"]

    faults = []
    checked = 0
    for macro in sorted(macros):
        connections = cells[macro][1]
        for pin in CHECKED_PINS:
            if pin not in connections:
                faults.append(f"{macro} has no {pin} connection")
                continue
            for bit, net in enumerate(connections[pin]):
                checked += 1
                name, reached, inverted = source_cell(net, cells, driver, alias)
                if name is None:
                    faults.append(f"{macro}/{pin} bit {bit}: net {reached} has no driving cell")
                    continue
                cell, flop_pins = cells[name]
                if not FLOP.fullmatch(cell) or inverted:
                    faults.append(f"{macro}/{pin} bit {bit}: driven by {cell} {name}, not by a flip-flop")
                elif not tied_high(flop_pins.get("RESET_B", [""])[0], cells, driver, alias):
                    faults.append(f"{macro}/{pin} bit {bit}: flip-flop {name} has a live reset")

    if arguments.break_one:
        if faults:
            print(f"pass the check fails with one live reset: {faults[0]}")
            return 0
        print("FAIL the check passes with a live reset on a pin register")
        return 1

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {len(faults)} of {checked} SRAM input pins are not driven by a flip-flop without reset")
        return 1
    print(f"pass {checked} address, data and enable pins of {len(macros)} SRAMs come from flip-flops without reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
