#!/usr/bin/env python3
"""Run the workload and single-branch runs of the testbench at every LANES value.

The bench overrides no parameter, so each LANES value is built from a copy of
the RTL top under build/tb/lanes/ with only the default changed. The cases do
not depend on LANES, so every weight is checked against the same model output.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb" / "lanes"
UPDATE_MARGIN = 2116
PERIOD = "+period_ns=8.333"


def kit_models():
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    cells = kit / "sg13g2_stdcell" / "verilog"
    models = [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("512x32", "512x16", "512x64", "64x64")]
    models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for model in models:
        if not model.is_file():
            raise SystemExit(f"missing kit model {model}")
    return models


def top_with_lanes(rtl, lanes, folder):
    source = (rtl / "homespun_cal.sv").read_text()
    pattern = re.compile(r"(parameter\s+(?:int\s+)?LANES\s*=\s*)\d+")
    changed, count = pattern.subn(lambda match: f"{match.group(1)}{lanes}", source, count=1)
    if count != 1:
        raise SystemExit(f"{rtl / 'homespun_cal.sv'} has no LANES default to change")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "homespun_cal.sv"
    copy.write_text(changed)
    return copy


def build(rtl, lanes, threads):
    folder = BUILD / f"lanes_{lanes}"
    units = [path for path in sorted(rtl.glob("*.sv")) if path.name != "homespun_cal.sv"]
    bench = sorted((ROOT / "tb").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-DFUNCTIONAL", "--top-module", "tb_homespun_cal",
               "-Mdir", str(folder / "obj"), "-o", "tb_homespun_cal", "-j", str(threads)]
    command += [str(path) for path in bench + units + [top_with_lanes(rtl, lanes, folder)] + kit_models()]
    log = folder / "build.log"
    with log.open("w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        errors = [line for line in log.read_text().splitlines() if "%Error" in line]
        print("\n".join(errors[:10]))
        return None
    return folder / "obj" / "tb_homespun_cal"


def run(binary, lanes, test):
    log = binary.parent.parent / f"{test}.log"
    begin = time.monotonic()
    try:
        result = subprocess.run([str(binary), f"+test={test}", PERIOD], cwd=ROOT, capture_output=True, text=True,
                                timeout=600)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "time-out\n"
    seconds = time.monotonic() - begin
    log.write_text(text)

    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not any(
        word in text for word in ("%Error", "BENCH FAIL", "Assertion failed"))
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    notes = []
    if test == "workload":
        if figures.get("lanes") != lanes:
            passed = False
            notes.append(f"INFO gives LANES {figures.get('lanes')}")
        groups = figures.get("code_groups")
        update = figures.get("update_cycles")
        if groups != -(-32 // lanes) or update is None:
            passed = False
            notes.append(f"code groups {groups}, update {update}")
        else:
            overhead = update - 2048 * groups
            notes.append(f"update {update} cycles, {overhead} over correlation")
            if overhead > UPDATE_MARGIN:
                passed = False
                notes.append(f"more than {UPDATE_MARGIN}")
    if not passed:
        errors = [line for line in lines if "Error" in line or "FAIL" in line]
        notes += errors[:3]
    return passed, seconds, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 3, 4, 5, 6])
    parser.add_argument("--tests", nargs="+", default=["workload", "skips"])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    arguments = parser.parse_args()

    failures = 0
    for lanes in arguments.lanes:
        binary = build(arguments.rtl.resolve(), lanes, arguments.threads)
        if binary is None:
            print(f"LANES {lanes}: build FAILED")
            failures += 1
            continue
        for test in arguments.tests:
            passed, seconds, notes = run(binary, lanes, test)
            failures += not passed
            status = "pass" if passed else "FAIL"
            print(f"LANES {lanes} {test}: {status} in {seconds:.1f} s; " + "; ".join(notes))
    count = len(arguments.lanes) * len(arguments.tests)
    print(f"{count - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
