#!/usr/bin/env python3
"""Write a top that holds the block as one instance, with its ports passed through."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="gate-level Verilog of the block")
parser.add_argument("--block", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
module = re.search(rf"^module {re.escape(args.block)}\b.*?;(.*?)^endmodule", text, re.M | re.S)[1]
ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module, re.M)
ports = [(way, width or "", name) for way, width, name in ports if name not in ("VDD", "VSS")]

lines = [f"module {args.top} ({', '.join(name for _, _, name in ports)});"]
lines += [f"  {way} {width}{name};" for way, width, name in ports]
lines.append(f"  {args.block} u_block (")
lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
lines += ["  );", "endmodule", ""]
open(args.out, "w").write("\n".join(lines))
