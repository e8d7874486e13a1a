#!/usr/bin/env python3
"""Runs an eqcheck job laid out by eqcheck_job.py on a final netlist and judges its verdict."""
import argparse
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

VERDICT_LINE = re.compile(r"Verdict: (\S+) \(exit (\d+)\)")
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?\S+\s*;", re.M)
MACRO = re.compile(r"^\s*RM_IHPSG13_\w+\s", re.M)
FILL = re.compile(r"^\s*sg13g2_(?:fill|decap)_\d+\s", re.M)
DIODE = re.compile(r"^\s*sg13g2_antennanp\s", re.M)

EXPECTED = {
    "equivalent": ("EQUIVALENT", 0, "pass"),
    "difference": ("NOT-EQUIVALENT", 1, "fail"),
}


class Refused(Exception):
    pass


def output_bits(netlist):
    return sum(int(high) - int(low) + 1 if high else 1 for high, low in OUTPUT.findall(netlist))


# The checker runs in a process group of its own, so that a time-out also
# ends the helpers that it starts.
def run(command, folder, budget):
    with open(folder / "eqcheck.log", "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                                       start_new_session=True)
        except OSError as error:
            raise Refused(f"not started: {error}")
        try:
            return process.wait(timeout=budget + 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Refused(f"no answer within {budget + 60} s")


# Fill cells have no pins and the antenna diode only loads its net, so the
# candidate may drop or let off exactly those and nothing else.
def allowed_assumes(golden, candidate, hold):
    held = ", ".join(f"{name}={value}" for name, value in hold.items())
    allowed = {
        f"inputs held at constants: {held}",
        "the golden powers up in whatever state serves",
        "control_rule: off (glitches on clocks and resets are not looked for)",
        f"boxes, compared at their pins alone: {len(MACRO.findall(golden))}",
    }
    fills = len(FILL.findall(candidate))
    diodes = len(DIODE.findall(candidate))
    if fills:
        allowed.add(f"instances dropped: 0 in the golden, {fills} in the candidate")
    if diodes:
        allowed.add(f"cells of the candidate that only load a net let off: {diodes}")
    return allowed, [0, fills], diodes


def judge(folder, status, expect, hold, suspect):
    golden = (folder / "in" / "ref.v").read_text()
    candidate = (folder / "in" / "net.v").read_text()
    lines = VERDICT_LINE.findall((folder / "eqcheck.log").read_text())
    if len(lines) != 1:
        raise Refused(f"{len(lines)} verdict lines in the log, exit {status}")
    verdict, exit_code = lines[0][0], int(lines[0][1])
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise Refused(f"{verdict}, exit {status}, no readable report: {error}")
    if (report.get("verdict"), report.get("exit_code")) != (verdict, exit_code) or exit_code != status:
        raise Refused(f"exit {status}, log {verdict} (exit {exit_code}), "
                      f"report {report.get('verdict')} (exit {report.get('exit_code')})")

    want_verdict, want_exit, want_end = EXPECTED[expect]
    if (verdict, status, report.get("end")) != (want_verdict, want_exit, want_end):
        why = report.get("why") or "; ".join(r.get("detail", "") for r in report.get("reasons", []))
        return verdict, False, why or report.get("claim", "")

    allowed, dropped, diodes = allowed_assumes(golden, candidate, hold)
    extra = [line for line in report["assumes"] if line not in allowed]
    if extra:
        raise Refused(f"the claim rests on more: {'; '.join(extra)}")
    if not any(line.startswith("inputs held at constants") for line in report["assumes"]):
        raise Refused("the claim names no constants")
    counted = report["counted"]
    outputs = output_bits(golden)
    if counted["outputs_compared"] != outputs:
        raise Refused(f"{counted['outputs_compared']} output bits compared of {outputs}")
    if counted["instances_dropped"] != dropped or counted["sinks_let_off"] != diodes:
        raise Refused(f"instances dropped {counted['instances_dropped']}, let off {counted['sinks_let_off']}, "
                      f"against {dropped} fill cells and {diodes} diodes")

    comparison = report["comparison"]
    if expect == "difference":
        differences = comparison["differences"]
        if not differences:
            raise Refused("a difference without a named point")
        if suspect and f"suspect cell {suspect} (" not in report.get("why", ""):
            raise Refused(f"a difference that does not name {suspect}: {report.get('why')}")
        first = differences[0]
        return verdict, True, f"differs at {first['golden']} in frame {first['frames']}, suspect {suspect}"

    reference = next(design for design in report["designs"] if design["role"] == "golden")
    points = reference["compare_points"]
    for design in report["designs"]:
        counts = design["compare_points"]
        if counts["one_sided"] or counts["open"] or counts["broken"] or any(counts["skipped"].values()):
            raise Refused(f"{design['role']}: compare points one-sided, open, broken or skipped")
    if not (comparison["compare_points_compared"] == comparison["compare_points_comparable"]
            == points["collected"] == points["common"]):
        raise Refused(f"{comparison['compare_points_compared']} of {points['collected']} compare points compared")
    if counted["box_pins_compared"] != points["other"]:
        raise Refused(f"{counted['box_pins_compared']} macro pins compared of {points['other']}")
    if comparison["differences_found"] != 0 or comparison["sat_result"] != "UNSAT":
        raise Refused("a pass that lists differences")
    return verdict, True, (f"{points['collected']} compare points ({outputs} output bits, "
                           f"{points['other']} macro pins, {points['sequential_inputs']} register inputs)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--job", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--expect", choices=sorted(EXPECTED), required=True)
    parser.add_argument("--hold", required=True, help="inputs held, as NAME=VALUE,...")
    parser.add_argument("--name", required=True)
    parser.add_argument("--change", help="file that names the change made to the netlist")
    parser.add_argument("--suspect", help="the changed instance, which the difference has to name")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    if options.expect == "difference" and not options.suspect:
        parser.error("a difference has to name its --suspect")

    folder = pathlib.Path(options.job).resolve()
    hold = dict(item.split("=") for item in options.hold.split(","))
    job = (folder / "job.yaml").read_text() if (folder / "job.yaml").exists() else ""
    threads = re.search(r"^threads: (\d+)$", job, re.M)
    begin = time.monotonic()
    try:
        if not threads or not (folder / "in" / "ref.v").exists() or not (folder / "in" / "net.v").exists():
            raise Refused(f"no complete job in {folder}")
        (folder / "report.json").unlink(missing_ok=True)
        status = run([options.eqcheck, "--config", "job.yaml"], folder, options.budget)
        seconds = time.monotonic() - begin
        verdict, passed, detail = judge(folder, status, options.expect, hold, options.suspect)
    except Refused as error:
        verdict, passed, detail, seconds = "REFUSED", False, str(error), time.monotonic() - begin
    except (KeyError, TypeError, ValueError, StopIteration, OSError) as error:
        verdict, passed, detail = "UNREAD", False, f"report or log not as expected: {error!r}"
        seconds = time.monotonic() - begin

    summary = (f"{'PASS' if passed else 'FAIL'}  {options.name}  {verdict}  {seconds:.1f} s  "
               f"{threads.group(1) if threads else '?'} threads  held {options.hold}")
    lines = [summary, f"  {detail}"]
    if options.change:
        lines.append(f"  change: {pathlib.Path(options.change).read_text().strip()}")
    lines.append(f"  job: {folder / 'job.yaml'}")
    print("\n".join(lines[1:]))
    print(summary)

    log = folder / "eqcheck.log"
    report = pathlib.Path(options.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines + ["", log.read_text() if log.exists() else "no log"]))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
