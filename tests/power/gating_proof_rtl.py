#!/usr/bin/env python3
"""Copy an RTL folder and rewrite it for the gating proof.

The same rewrite is made on both sides of the proof, so that each side sees
the same macro behaviour and the same masks:

- In every SRAM wrapper the box's A_ADDR is ANDed with A_MEN and its A_DIN
  with A_WEN, so that a box pin is compared only while the macro reads it.
- The design no longer sees the box's A_DOUT directly. From the core reset
  until the wrapper's first read edge it sees the box output itself, which
  both sides share. After that it sees the box output in the cycle after
  each read edge (A_MEN and A_REN high at the edge before) and a copy of
  that value, held in the shim, in every other cycle. The macro output can
  therefore change only in the cycle after a read, and its starting value
  is the shared, unconstrained box output rather than a register of either
  side. The shim's flags are reset with the core, and its held copy is read
  only after it has been loaded from the box, so neither side can choose a
  macro output of its own.
- reg_rdata is ANDed with reg_ack and the bridge's held direction, so it is
  compared only while reg_ack answers a read.
"""
import argparse
import pathlib
import re
import shutil
import sys

WRAPPER = re.compile(r"cal_sram_\d+x\d+\.sv")
MACRO = re.compile(r"^  (RM_IHPSG13_1P_\w+) u_sram \(\n", re.M)
INSTANCE = re.compile(r"^(\s*)(cal_sram_\d+x\d+) (u_\w+) \(\n(\s*)\.clk\(clk\),\n", re.M)

SHIM = """\
  // proof shim
  logic [{data}:0] box_out;
  logic proof_read_edge;
  logic proof_started;
  logic [{data}:0] proof_held;

  always_ff @(posedge clk) begin
    if (proof_read_edge) begin
      proof_held <= box_out;
    end
  end

  always_ff @(posedge clk or negedge proof_rst_n) begin
    if (!proof_rst_n) begin
      proof_read_edge <= 1'b0;
      proof_started <= 1'b0;
    end else begin
      proof_read_edge <= select_q & read_q;
      proof_started <= proof_started | proof_read_edge;
    end
  end

  assign macro_out = (proof_read_edge | ~proof_started) ? box_out : proof_held;

"""


class Mismatch(Exception):
    pass


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise Mismatch(f"{where}: '{old.strip()}' occurs {count} times, expected once")
    return text.replace(old, new)


def width(text, name, where):
    match = re.search(rf"^\s*logic \[(\d+):0\] {name};", text, re.M)
    if not match:
        raise Mismatch(f"{where}: no declaration of {name}")
    return int(match.group(1))


def rewrite_wrapper(text, where):
    address = width(text, "address_q", where)
    data = width(text, "macro_out", where)
    if len(MACRO.findall(text)) != 1:
        raise Mismatch(f"{where}: expected one macro instance u_sram")

    text = replace_once(text, "  input  logic clk,\n",
                        "  input  logic clk,\n  input  logic proof_rst_n,\n", where)
    text = replace_once(text, ".A_ADDR(address_q),", f".A_ADDR(address_q & {{{address + 1}{{select_q}}}}),", where)
    text = replace_once(text, ".A_DIN(write_data_q),", f".A_DIN(write_data_q & {{{data + 1}{{write_q}}}}),", where)
    text = replace_once(text, ".A_DOUT(macro_out),", ".A_DOUT(box_out),", where)
    return MACRO.sub(lambda match: SHIM.format(data=data) + match.group(0), text)


def connect_resets(text, where):
    instances = INSTANCE.findall(text)
    if not instances:
        return text, 0
    if not re.search(r"^\s*input\s+logic\s+rst_n,", text, re.M):
        raise Mismatch(f"{where}: SRAM wrappers in a module without rst_n")
    text = INSTANCE.sub(lambda m: m.group(0) + f"{m.group(4)}.proof_rst_n(rst_n),\n", text)
    return text, len(instances)


def mask_read_data(text, where):
    text = replace_once(text, "      reg_rdata <= held_rdata;\n", "      answer_rdata <= held_rdata;\n", where)
    # the load is written as in release 1.2, or on the bridge's answer as now
    for condition in ("request && ack_sync", "answer"):
        head = f"  always_ff @(posedge clk_reg) begin\n    if ({condition}) begin\n"
        if text.count(head) == 1:
            return replace_once(
                text, head,
                "  logic [31:0] answer_rdata;\n\n"
                "  assign reg_rdata = answer_rdata & {32{reg_ack & ~held_write}};\n\n" + head, where)
    raise Mismatch(f"{where}: no single load of reg_rdata on 'request && ack_sync' or 'answer'")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    options = parser.parse_args()

    if options.out.exists():
        shutil.rmtree(options.out)
    shutil.copytree(options.rtl, options.out)

    wrappers = instances = 0
    try:
        for path in sorted(options.out.glob("*.sv")):
            text = path.read_text()
            if WRAPPER.fullmatch(path.name):
                text = rewrite_wrapper(text, path.name)
                wrappers += 1
            text, count = connect_resets(text, path.name)
            instances += count
            if path.name == "cal_reg_bridge.sv":
                text = mask_read_data(text, path.name)
            path.write_text(text)
    except Mismatch as error:
        print(f"FAIL  {error}")
        return 1

    # eight instance statements, one of them in the generate loop of the eight reference banks
    if wrappers != 4 or instances != 8:
        print(f"FAIL  {wrappers} wrappers and {instances} SRAM instance statements rewritten, expected 4 and 8")
        return 1
    print(f"proof copy in {options.out}: {wrappers} wrappers, {instances} SRAM instance statements, reg_rdata masked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
