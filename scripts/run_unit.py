#!/usr/bin/env python3
"""Run every unit testbench in tests/unit/ in the simulator and report each one."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
UNIT = ROOT / "tests" / "unit"
CELLS = ROOT / "tests" / "xcheck" / "kit_cells.v"
SWEPT = ("cal_correlator_tb", "cal_estimate_tb", "cal_sequencer_tb")
SWEEP = (2, 3, 4, 5, 6)
RUN_TIMEOUT = 60


def kit_models():
    sram = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    sizes = set()
    for path in (ROOT / "rtl").glob("*.sv"):
        sizes.update(re.findall(r"RM_IHPSG13_1P_(\w+?)_c2_bm_bist\b", path.read_text()))
    models = [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in sorted(sizes)]
    return models + [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", CELLS]


class Run:
    def __init__(self, bench, lanes):
        self.bench = bench
        self.module = bench.stem
        self.lanes = lanes
        self.name = self.module if lanes is None else f"{self.module} LANES={lanes}"
        self.folder_name = self.module if lanes is None else f"{self.module}_lanes{lanes}"
        self.status = "FAIL"
        self.detail = ""
        self.seconds = 0.0


def plan(benches):
    runs = []
    for bench in benches:
        text = bench.read_text()
        takes_lanes = re.search(r"^\s*parameter\s+(int\s+)?LANES\b", text, re.MULTILINE) is not None
        if bench.stem in SWEPT:
            if not takes_lanes:
                raise SystemExit(f"{bench.name} has no LANES parameter to sweep")
            runs += [Run(bench, lanes) for lanes in SWEEP]
        else:
            runs.append(Run(bench, None))
    return runs


def failure(run, detail):
    run.status = "FAIL"
    run.detail = detail
    return run


def vector_inputs(run, folder, vectors_root):
    """Plusargs and run-folder links for the vectors that the bench reads."""
    plusargs = []
    text = run.bench.read_text()

    # a generator beside the bench writes a folder given as +vectors=DIR
    generator = UNIT / f"{run.module.removesuffix('_tb')}_vectors.py"
    if "vectors=" in text:
        if not generator.is_file():
            raise RuntimeError(f"bench wants +vectors= but {generator.relative_to(ROOT)} is missing")
        plusargs.append(f"+vectors={vectors_root / run.module}")

    # files read by a fixed name are committed beside the bench
    for name in re.findall(r'\$readmem[hb]\s*\(\s*"([^"]+)"', text):
        source = UNIT / name
        if not source.is_file():
            raise RuntimeError(f"missing vector file tests/unit/{name} (tests/unit/make_vectors.py writes it)")
        link = folder / name
        link.parent.mkdir(parents=True, exist_ok=True)
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(source)
    return plusargs


def generate_vectors(benches, vectors_root, log):
    for bench in benches:
        generator = UNIT / f"{bench.stem.removesuffix('_tb')}_vectors.py"
        if "vectors=" not in bench.read_text() or not generator.is_file():
            continue
        out = vectors_root / bench.stem
        command = [sys.executable, str(generator), "--out", str(out)]
        with log.open("a") as output:
            output.write("$ " + shlex.join(command) + "\n")
            output.flush()
            status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=300).returncode
        if status != 0:
            raise RuntimeError(f"{generator.relative_to(ROOT)} exited {status}, see {log}")


def judge(log_text, status):
    failures = [line.strip() for line in log_text.splitlines()
                if re.search(r"FAIL|FATAL|ERROR|%Error|Assertion failed", line)]
    if status != 0:
        return f"exit {status}" + (f": {failures[0]}" if failures else "")
    if failures:
        return failures[0]
    return ""


def run_one(run, build_root, vectors_root, simulator, rtl, models):
    started = time.monotonic()
    folder = build_root / run.folder_name
    folder.mkdir(parents=True, exist_ok=True)
    run_log = folder / "run.log"
    try:
        plusargs = vector_inputs(run, folder, vectors_root)
        for model in models:
            if not model.is_file():
                return failure(run, f"missing model {model}")

        command = simulator + ["--top", run.module]
        if run.lanes is not None:
            command += ["-G", f"LANES={run.lanes}"]
        command += [str(run.bench)] + [str(path) for path in rtl + models] + plusargs
        with run_log.open("w") as output:
            output.write("$ " + shlex.join(command) + "\n")
            output.flush()
            status = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT).returncode
        problem = judge(run_log.read_text(errors="replace"), status)
        if problem:
            return failure(run, problem)
        run.status = "pass"
    except subprocess.TimeoutExpired as timeout:
        failure(run, f"time-out after {timeout.timeout} s")
    except (OSError, RuntimeError) as error:
        failure(run, str(error))
    finally:
        run.seconds = time.monotonic() - started
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "checks" / "unit")
    parser.add_argument("--jobs", type=int, default=3, help="parallel builds, one thread each")
    parser.add_argument("--simulator", required=True, help="the simulator command, which compiles and runs at once")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("benches", nargs="*", help="bench module names, all when none is given")
    arguments = parser.parse_args()

    benches = sorted(UNIT.glob("*_tb.sv"))
    if arguments.benches:
        chosen = set(arguments.benches)
        benches = [bench for bench in benches if bench.stem in chosen]
        missing = chosen - {bench.stem for bench in benches}
        if missing:
            print(f"FAIL no bench {' '.join(sorted(missing))} in tests/unit/")
            return 1
    if not benches:
        print("FAIL no unit testbench in tests/unit/")
        return 1

    rtl = sorted(arguments.rtl.absolute().glob("*.sv"))
    if not rtl:
        print(f"FAIL no RTL in {arguments.rtl}")
        return 1

    build_root = arguments.build.absolute()
    vectors_root = build_root / "vectors"
    build_root.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    vectors_log = build_root / "vectors.log"
    vectors_log.write_text("")
    try:
        generate_vectors(benches, vectors_root, vectors_log)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL vectors: {error}")
        return 1

    runs = plan(benches)
    models = kit_models()
    simulator = shlex.split(arguments.simulator)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, run, build_root, vectors_root, simulator, rtl, models) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            run = future.result()
            line = f"{run.status:4s}  {run.name:34s} {run.seconds:6.1f} s"
            print(line + (f"  {run.detail}" if run.detail else ""), flush=True)

    failed = [run for run in runs if run.status != "pass"]
    print(f"{len(runs) - len(failed)} of {len(runs)} unit runs passed in {time.monotonic() - started:.0f} s, "
          f"logs in {build_root.relative_to(ROOT) if build_root.is_relative_to(ROOT) else build_root}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
