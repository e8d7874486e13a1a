#!/usr/bin/env python3
"""Proves changed copies of the RTL against the frozen RTL in eqcheck."""
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

from eqcheck_job import settings

VERDICT_LINE = re.compile(r"Verdict: (\S+) \(exit (\d+)\)")
BOXES = re.compile(r"^boxes, compared at their pins alone: (\d+)$")
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?\S+\s*;", re.M)

EXPECTED = {
    "equivalent": ("EQUIVALENT", 0, "pass"),
    "difference": ("NOT-EQUIVALENT", 1, "fail"),
}


class Refused(Exception):
    pass


def run(command, log, timeout, folder=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=folder).returncode
        except subprocess.TimeoutExpired:
            raise Refused(f"no answer within {timeout} s, log {log}")


def sources(folder):
    files = sorted(str(path) for path in pathlib.Path(folder).resolve().glob("*.sv"))
    if not files:
        raise Refused(f"no RTL in {folder}")
    return files


def output_bits(netlist):
    return sum(int(high) - int(low) + 1 if high else 1 for high, low in OUTPUT.findall(netlist))


def golden_reference(options, block, libs, params, folder):
    folder.mkdir(parents=True)
    command = [options.gatesyn, "ref", "--top", block, "-o", str(folder / "ref.v"),
               "--findings", str(folder / "findings.txt"), "--threads", str(options.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for param in params:
        command += ["-G", param]
    if run(command + sources(options.golden), folder / "ref.log", options.budget) != 0:
        raise Refused(f"the reference of the frozen RTL was not written, log {folder / 'ref.log'}")
    stops = [line for line in open(folder / "findings.txt") if line.startswith("stop")]
    if stops:
        raise Refused(f"the reference stopped: {stops[0].strip()}")


# the changed RTL as Yosys gates, before any optimisation, because eqcheck takes
# word-level cells only on the golden side
def changed_gates(options, block, libs, params, source, target, log):
    command = [options.gatesyn, "--top", block, "--threads", str(options.threads),
               "--dump", f"blast={target}", "--stop-after", "blast"]
    for lib in libs:
        command += ["--lib", lib]
    for param in params:
        command += ["-G", param]
    if run(command + sources(source), log, options.budget) != 0 or not target.exists():
        raise Refused(f"the gates of {source} were not written, log {log}")


# The reset is named because without it the search for a difference ends
# undecided, for want of a relation between the registers of the two sides.
def write_job(folder, block, libs, hold, threads, budget):
    quoted = ", ".join(f"'{lib}'" for lib in libs)
    constants = ", ".join(f"{name}: {value}" for name, value in hold.items())
    (folder / "job.yaml").write_text(f"""input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/changed.gates.v', 'in/golden.v.boxes']
verilog_design1_top: {block}
verilog_design2_top: {block}
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
fine_cells: both
clock: [clk_core, clk_reg]
control_rule: off
reset: {{rst_core_n: 0, rst_reg_n: 0}}
reset_cycles: 2
constants: {{{constants}}}
threads: {threads}
budget_wall_s: {budget}
report_json: report.json
""")


# exit code, log and report have to tell the same verdict, and a pass has to
# have compared every output and boxed nothing but the macros
def judge(folder, status, expect, outputs, macros, hold):
    log = (folder / "eqcheck.log").read_text()
    lines = VERDICT_LINE.findall(log)
    if len(lines) != 1:
        raise Refused(f"{len(lines)} verdict lines in the log")
    verdict, exit_code = lines[0][0], int(lines[0][1])
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise Refused(f"no readable report: {error}")
    if (report.get("verdict"), report.get("exit_code")) != (verdict, exit_code) or exit_code != status:
        raise Refused(f"exit {status}, log {verdict} (exit {exit_code}), "
                      f"report {report.get('verdict')} (exit {report.get('exit_code')})")

    want_verdict, want_exit, want_end = EXPECTED[expect]
    if (verdict, status, report.get("end")) != (want_verdict, want_exit, want_end):
        why = report.get("why") or "; ".join(r.get("detail", "") for r in report.get("reasons", []))
        return verdict, False, why or report.get("claim", "")

    counted = report["counted"]
    comparison = report["comparison"]
    if counted["outputs_compared"] != outputs:
        raise Refused(f"{counted['outputs_compared']} output bits compared of {outputs}")
    if counted["instances_dropped"] != [0, 0]:
        raise Refused(f"instances dropped: {counted['instances_dropped']}")
    assumes = report["assumes"]
    held = "inputs held at constants: " + ", ".join(f"{name}={value}" for name, value in hold.items())
    if held not in assumes:
        raise Refused(f"the claim holds other constants than {held}")
    boxes = [int(match.group(1)) for match in map(BOXES.match, assumes) if match]
    if boxes != [macros]:
        raise Refused(f"boxes {boxes}, expected the {macros} macros alone")

    if expect == "equivalent":
        for design in report["designs"]:
            points = design["compare_points"]
            if points["one_sided"] or points["open"] or points["broken"]:
                raise Refused(f"{design['role']}: compare points one-sided, open or broken")
        if comparison["differences_found"] != 0:
            raise Refused("a pass that lists differences")
        return verdict, True, report["claim"]

    differences = comparison["differences"]
    if not differences:
        raise Refused("a difference without a named point")
    first = differences[0]
    return verdict, True, f"differs at {first['golden']} in frame {first['frames']}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--srams", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", choices=sorted(EXPECTED), required=True)
    parser.add_argument("--label", default="survivor")
    parser.add_argument("--case", nargs=3, action="append", required=True,
                        metavar=("NAME", "RTL", "HOLD"))
    options = parser.parse_args()

    block = os.environ["FLOW_BLOCK"]
    params, masters = settings(os.environ["FLOW_DIR"], block, ["synth_params", "macro_masters"])
    libs = [options.cells] + [f"{options.srams}/{master}_slow_1p08V_125C.lib" for master in masters]
    missing = [lib for lib in libs if not os.path.isfile(lib)]
    if missing:
        print(f"FAIL  missing Liberty: {' '.join(missing)}")
        return 1

    # eqcheck refuses paths through a link and inputs in its own folder
    work = pathlib.Path(options.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    golden = work / "golden"
    try:
        golden_reference(options, block, libs, params, golden)
    except Refused as error:
        print(f"FAIL  golden RTL: {error}")
        return 1
    golden_text = (golden / "ref.v").read_text()
    outputs = output_bits(golden_text)
    macros = sum(len(re.findall(rf"^\s*{master}\s", golden_text, re.M)) for master in masters)

    lines = []
    failed = False
    for name, source, hold_text in options.case:
        hold = dict(item.split("=") for item in hold_text.split(","))
        folder = work / f"case_{name}"
        (folder / "in").mkdir(parents=True)
        change_file = pathlib.Path(source) / "change.txt"
        change = change_file.read_text().strip() if change_file.exists() else source
        begin = time.monotonic()
        try:
            changed_gates(options, block, libs, params, source, folder / "in" / "changed.gates.v",
                          folder / "gates.log")
            shutil.copy(golden / "ref.v", folder / "in" / "golden.v")
            shutil.copy(golden / "ref.v.boxes", folder / "in" / "golden.v.boxes")
            write_job(folder, block, libs, hold, options.threads, options.budget)
            proof_begin = time.monotonic()
            status = run([options.eqcheck, "--config", "job.yaml"], folder / "eqcheck.log",
                         options.budget + 60, folder)
            proof_seconds = time.monotonic() - proof_begin
            verdict, passed, detail = judge(folder, status, options.expect, outputs, macros, hold)
        except Refused as error:
            verdict, passed, detail, proof_seconds = "REFUSED", False, str(error), time.monotonic() - begin
        except (KeyError, TypeError, ValueError, OSError) as error:
            verdict, passed, detail = "UNREAD", False, f"report or log not as expected: {error!r}"
            proof_seconds = time.monotonic() - begin
        failed |= not passed
        summary = f"{'PASS' if passed else 'FAIL'}  {options.label} {name}  {verdict}  {proof_seconds:.1f} s  held {hold_text}"
        print(summary)
        lines += [summary, f"  change: {change}", f"  {detail}", f"  job: {folder / 'job.yaml'}", ""]

    report = pathlib.Path(options.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
