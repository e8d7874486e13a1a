#!/usr/bin/env python3
"""Copy the RTL once for each survivor of the mutant draw, with that one change applied."""

import argparse
import pathlib
import shutil
import sys

# The OR of scan_en and test_mode drives every clock gate, so the gate of the
# first read word of reference bank 0 gets its own copy of the OR, with
# scan_en at 0, through an extra port on the correlator and on that bank's
# wrapper. The other gates keep the original net.
SURVIVORS = {
    "20": {
        "change": "rtl/homespun_cal.sv:62: scan_en stuck at 0 in 'scan_en | test_mode', "
                  "in the logic of u_correlator.g_bank[0].u_ref.g_read[0].u_gate.test_enable",
        "edits": [
            ("homespun_cal.sv",
             "  ) u_correlator (\n    .clk(clk_core),\n    .rst_n(core_rst_n),\n    .test_enable(test_enable),\n",
             "  ) u_correlator (\n    .clk(clk_core),\n    .rst_n(core_rst_n),\n    .test_enable(test_enable),\n"
             "    .test_enable_first(1'b0 | test_mode),\n"),
            ("cal_correlator.sv",
             "  input  logic               test_enable,\n",
             "  input  logic               test_enable,\n  input  logic               test_enable_first,\n"),
            ("cal_correlator.sv",
             "    cal_sram_512x16 u_ref (\n      .clk(clk),\n      .test_enable(test_enable),\n",
             "    cal_sram_512x16 u_ref (\n      .clk(clk),\n      .test_enable(test_enable),\n"
             "      .test_enable_first(bank == 0 ? test_enable_first : test_enable),\n"),
            ("cal_sram_512x16.sv",
             "  input  logic test_enable,\n",
             "  input  logic test_enable,\n  input  logic test_enable_first,\n"),
            ("cal_sram_512x16.sv",
             "      .enable(read_done),\n      .test_enable(test_enable),\n",
             "      .enable(read_done),\n      .test_enable(word == 0 ? test_enable_first : test_enable),\n"),
        ],
    },
    "19": {
        "change": "rtl/cal_scan_out.sv:10: u_core_reset.test_mode stuck at 1 "
                  "at pin A of u_scan_out.g_chain[7].u_gate",
        "edits": [
            ("cal_scan_out.sv",
             "      .A(test_mode),\n",
             "      .A(chain == 7 ? 1'b1 : test_mode),\n"),
        ],
    },
    "11": {
        "change": "rtl/cal_sram_512x64.sv:51: bit 5 of 'macro_out[16*word +: 16] ^ read_data[16*word +: 16]' "
                  "inverted, in the logic of u_estimate.u_mem.g_read[2].change",
        "edits": [
            ("cal_sram_512x64.sv",
             "    assign change = |(macro_out[16*word +: 16] ^ read_data[16*word +: 16]);\n",
             "    assign change = |(macro_out[16*word +: 16] ^ read_data[16*word +: 16] ^ (word == 2 ? 16'h0020 : 16'h0000));\n"),
        ],
    },
    # The bridge's read-data gate is the only instance whose clock is inverted, so the
    # inversion goes on its clock connection rather than into the shared gate module.
    "14": {
        "change": "rtl/cal_clock_gate.sv:8: clk inverted at pin CLK of u_bridge.u_rdata_gate.u_cell",
        "edits": [
            ("cal_reg_bridge.sv",
             "  cal_clock_gate u_rdata_gate (\n    .clk(clk_core),\n",
             "  cal_clock_gate u_rdata_gate (\n    .clk(~clk_core),\n"),
        ],
    },
    "24": {
        "change": "rtl/cal_solver.sv:298: u_solver.missing_seen stuck at 0",
        "edits": [
            ("cal_solver.sv",
             "        missing_seen <= (first ? 1'b0 : missing_seen) | stage_missing;\n",
             "        missing_seen <= 1'b0;\n"),
        ],
    },
    "29": {
        "change": "rtl/cal_renorm.sv:111: u_renorm.tag_first is never reset",
        "edits": [
            ("cal_renorm.sv",
             "      tag_send <= '0;\n      tag_first <= '0;\n",
             "      tag_send <= '0;\n"),
        ],
    },
    # The wrapper serves all eight reference banks, so bank 5 alone gets the change
    # through an extra port that its instance ties high.
    "90": {
        "change": "rtl/cal_sram_512x16.sv:20: u_correlator.g_bank[5].u_ref.read_done stuck at 1",
        "edits": [
            ("cal_correlator.sv",
             "    cal_sram_512x16 u_ref (\n      .clk(clk),\n      .test_enable(test_enable),\n",
             "    cal_sram_512x16 u_ref (\n      .clk(clk),\n      .test_enable(test_enable),\n"
             "      .read_stuck(bank == 5),\n"),
            ("cal_sram_512x16.sv",
             "  input  logic test_enable,\n",
             "  input  logic test_enable,\n  input  logic read_stuck,\n"),
            ("cal_sram_512x16.sv",
             "      .enable(read_done),\n",
             "      .enable(read_done | read_stuck),\n"),
        ],
    },
    "105": {
        "change": "rtl/cal_solver.sv:310: 'fit_state == FIT_IDLE' stuck at 1, in the logic of u_solver.accumulated",
        "edits": [
            ("cal_solver.sv",
             "      end else if (fit_state == FIT_IDLE) begin\n        accumulated <= 1'b0;\n",
             "      end else if (1'b1) begin\n        accumulated <= 1'b0;\n"),
        ],
    },
    # Near variants of survivors 90 and 105 that reach the ports. Bank 5's read-data gate opens
    # with read_q, a cycle before the macro output carries the word, and the solver's
    # accumulated flag is never cleared once a branch is in.
    "90_early": {
        "change": "rtl/cal_sram_512x16.sv:51: u_correlator.g_bank[5].u_ref read-data gate enabled by read_q "
                  "in place of read_done",
        "edits": [
            ("cal_correlator.sv",
             "    cal_sram_512x16 u_ref (\n      .clk(clk),\n      .test_enable(test_enable),\n",
             "    cal_sram_512x16 u_ref (\n      .clk(clk),\n      .test_enable(test_enable),\n"
             "      .read_early(bank == 5),\n"),
            ("cal_sram_512x16.sv",
             "  input  logic test_enable,\n",
             "  input  logic test_enable,\n  input  logic read_early,\n"),
            ("cal_sram_512x16.sv",
             "      .enable(read_done),\n",
             "      .enable(read_early ? read_q : read_done),\n"),
        ],
    },
    "105_kept": {
        "change": "rtl/cal_solver.sv:310: 'fit_state == FIT_IDLE' stuck at 0, in the logic of u_solver.accumulated",
        "edits": [
            ("cal_solver.sv",
             "      end else if (fit_state == FIT_IDLE) begin\n        accumulated <= 1'b0;\n",
             "      end else if (1'b0) begin\n        accumulated <= 1'b0;\n"),
        ],
    },
    # The same change on the gate of the correlator's code window registers,
    # which load in every cycle in which the gate is open, so that scan_en,
    # once free, changes them in the frozen RTL alone.
    "window": {
        "change": "rtl/homespun_cal.sv:62: scan_en stuck at 0 in 'scan_en | test_mode', "
                  "in the logic of u_correlator.u_window_gate.test_enable",
        "edits": [
            ("homespun_cal.sv",
             "  ) u_correlator (\n    .clk(clk_core),\n    .rst_n(core_rst_n),\n    .test_enable(test_enable),\n",
             "  ) u_correlator (\n    .clk(clk_core),\n    .rst_n(core_rst_n),\n    .test_enable(test_enable),\n"
             "    .test_enable_first(1'b0 | test_mode),\n"),
            ("cal_correlator.sv",
             "  input  logic               test_enable,\n",
             "  input  logic               test_enable,\n  input  logic               test_enable_first,\n"),
            ("cal_correlator.sv",
             "    .enable(code_req),\n    .test_enable(test_enable),\n",
             "    .enable(code_req),\n    .test_enable(test_enable_first),\n"),
        ],
    },
}


def apply(rtl, out, survivor):
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(rtl, out)
    for name, old, new in survivor["edits"]:
        path = out / name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            print(f"FAIL {path}: the text to change occurs {count} times, expected once: {old.strip()}")
            return False
        path.write_text(text.replace(old, new))
    (out / "change.txt").write_text(survivor["change"] + "\n")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("numbers", nargs="*", default=sorted(SURVIVORS))
    arguments = parser.parse_args()

    for number in arguments.numbers:
        if number not in SURVIVORS:
            print(f"FAIL no change is known for survivor {number}")
            return 1
        if not apply(arguments.rtl, arguments.out / number, SURVIVORS[number]):
            return 1
        print(f"survivor {number}: {arguments.out / number}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
