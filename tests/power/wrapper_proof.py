#!/usr/bin/env python3
"""Prove each access-gated SRAM wrapper against its release 1.2 form in SBY.

Both wrappers of one size run side by side in a miter, from free starting
states, on the same inputs and the same macro. The macro is a model that
holds its output from one read to the next and returns a free value on each
read, so its starting output is free too and both sides see it. The miter
asserts, from the first clock edge on, that A_MEN, A_WEN and A_REN are equal,
A_ADDR while A_MEN is high and A_DIN while A_WEN is high, and, from the
cycle after the first read has reached the read-data registers, that read
data is equal.

For the solver each copy is rewritten: the macro instance becomes ports of
the wrapper, the assertion on the macro output is dropped (the miter's macro
holds its output by construction), and every cal_clock_gate is read as its
enable, that is, the gated register loads on the clock edge whenever the
gate's enable or test enable is high, which is the latch gate's function.
"""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

SIZES = {"512x16": (9, 16), "512x32": (9, 32), "512x64": (9, 64), "64x64": (6, 64)}
MACRO = re.compile(r"^  RM_IHPSG13_1P_\w+ u_sram \((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(A_\w+)\(([^()]*(?:\([^()]*\))?[^()]*)\)")
GATE = re.compile(r"^\s*cal_clock_gate (\w+) \(\s*\.clk\(clk\),\s*\.enable\(([^()]+)\),\s*"
                  r"\.test_enable\(test_enable\),\s*\.gated_clk\((\w+)\)\s*\);\n", re.M)
ASSERTION = re.compile(r"^\s*assert property .*\n", re.M)

MITER = """\
module miter_{size} (
  input logic clk,
  input logic select,
  input logic write,
  input logic [{address}:0] address,
  input logic [{data}:0] write_data,
  input logic [{data}:0] fresh
);

  logic men_new, wen_new, ren_new, men_old, wen_old, ren_old;
  logic [{address}:0] addr_new, addr_old;
  logic [{data}:0] din_new, din_old, read_new, read_old;
  logic [{data}:0] macro_out;

  cal_sram_{size} u_new (
    .clk(clk), .test_enable(1'b0), .select(select), .write(write), .address(address),
    .write_data(write_data), .read_data(read_new),
    .proof_men(men_new), .proof_wen(wen_new), .proof_ren(ren_new),
    .proof_addr(addr_new), .proof_din(din_new), .proof_dout(macro_out)
  );

  cal_sram_{size}_previous u_old (
    .clk(clk), .test_enable(1'b0), .select(select), .write(write), .address(address),
    .write_data(write_data), .read_data(read_old),
    .proof_men(men_old), .proof_wen(wen_old), .proof_ren(ren_old),
    .proof_addr(addr_old), .proof_din(din_old), .proof_dout(macro_out)
  );

  // macro: a free word on each read, held until the next one
  always_ff @(posedge clk) begin
    if (men_new && ren_new) begin
      macro_out <= fresh;
    end
  end

  logic started = 1'b0;
  logic read_edge = 1'b0;
  logic read_seen = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_edge <= men_new & ren_new;
    if (read_edge) begin
      read_seen <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (men_new == men_old);
      assert (wen_new == wen_old);
      assert (ren_new == ren_old);
      if (men_new) begin
        assert (addr_new == addr_old);
      end
      if (wen_new) begin
        assert (din_new == din_old);
      end
    end
    if (read_seen) begin
      assert (read_new == read_old);
    end
  end

endmodule
"""

SBY = """\
[options]
mode prove
depth {depth}

[engines]
smtbmc z3

[script]
read_slang --top miter_{size} cal_sram_{size}.sv cal_sram_{size}_previous.sv miter_{size}.sv
prep -top miter_{size}

[files]
cal_sram_{size}.sv
cal_sram_{size}_previous.sv
miter_{size}.sv
"""


class Mismatch(Exception):
    pass


def for_proof(text, size, suffix, where):
    address, data = SIZES[size]
    macro = MACRO.search(text)
    if not macro:
        raise Mismatch(f"{where}: no macro instance u_sram")
    pins = dict(PIN.findall(macro.group(1)))
    wanted = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DOUT"]
    if any(name not in pins for name in wanted):
        raise Mismatch(f"{where}: macro pins {sorted(pins)}")
    body = (f"  assign proof_men = {pins['A_MEN']};\n  assign proof_wen = {pins['A_WEN']};\n"
            f"  assign proof_ren = {pins['A_REN']};\n  assign proof_addr = {pins['A_ADDR']};\n"
            f"  assign proof_din = {pins['A_DIN']};\n  assign {pins['A_DOUT']} = proof_dout;\n")
    text = text[:macro.start()] + body + text[macro.end():]

    ports = (f"  output logic proof_men,\n  output logic proof_wen,\n  output logic proof_ren,\n"
             f"  output logic [{address - 1}:0] proof_addr,\n  output logic [{data - 1}:0] proof_din,\n"
             f"  input  logic [{data - 1}:0] proof_dout,\n")
    header = f"module cal_sram_{size} (\n"
    if text.count(header) != 1:
        raise Mismatch(f"{where}: no module header {header.strip()}")
    text = text.replace(header, f"module cal_sram_{size}{suffix} (\n{ports}")

    gates = GATE.findall(text)
    if not gates:
        raise Mismatch(f"{where}: no clock gate")
    text = GATE.sub("", text)
    for _, enable, gated in gates:
        pattern = rf"@\(posedge {gated}\) begin"
        if len(re.findall(pattern, text)) != 1:
            raise Mismatch(f"{where}: gated clock {gated} clocks {len(re.findall(pattern, text))} blocks")
        text = re.sub(pattern, f"@(posedge clk) if ({enable} | test_enable) begin", text)
    return ASSERTION.sub("", text), len(gates)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="the RTL under proof")
    parser.add_argument("--previous", type=pathlib.Path, required=True, help="the RTL of release 1.2")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--size", action="append", choices=sorted(SIZES), help="default: every size")
    options = parser.parse_args()

    if options.work.exists():
        shutil.rmtree(options.work)
    failed = False
    for size in options.size or SIZES:
        folder = options.work / size
        folder.mkdir(parents=True)
        name = f"cal_sram_{size}.sv"
        address, data = SIZES[size]
        try:
            new, new_gates = for_proof((options.rtl / name).read_text(), size, "", f"{options.rtl}/{name}")
            old, old_gates = for_proof((options.previous / name).read_text(), size, "_previous",
                                       f"{options.previous}/{name}")
        except (Mismatch, OSError) as error:
            print(f"FAIL  {size}: {error}")
            failed = True
            continue
        (folder / name).write_text(new)
        (folder / f"cal_sram_{size}_previous.sv").write_text(old)
        (folder / f"miter_{size}.sv").write_text(MITER.format(size=size, address=address - 1, data=data - 1))
        (folder / "proof.sby").write_text(SBY.format(size=size, depth=options.depth))
        try:
            result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                                    timeout=options.timeout)
            log = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            log = f"no answer within {options.timeout} s"
        (folder / "sby.log").write_text(log)
        status = re.findall(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)", log)
        verdict = status[-1] if status else "NONE"
        wanted = "PASS" if options.expect == "pass" else "FAIL"
        passed = verdict == wanted
        failed |= not passed
        detail = ""
        if verdict == "FAIL":
            lines = [line.strip() for line in log.splitlines() if "Assert failed" in line or "failed assertion" in line]
            detail = f"  {lines[0]}" if lines else ""
        print(f"{'PASS' if passed else 'FAIL'}  {size}: sby {verdict} (gates {new_gates} and {old_gates}), "
              f"log {folder / 'sby.log'}{detail}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
