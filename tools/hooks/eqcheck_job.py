#!/usr/bin/env python3
"""Lays out an eqcheck job: the RTL reference and a copy of the placed netlist,
both without the scan outputs, with scan_en held at 0."""
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
CELL_VIEWS = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")


def settings(flow_dir, block, names):
    script = f"source {flow_dir}/{block}/settings.tcl\n" + "".join(
        f"puts [join ${name}]\n" for name in names)
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return [line.split() for line in out.splitlines()]


def without_port(netlist, port):
    text = open(netlist).read()
    text = re.sub(rf",\s*{port}\b", "", text, count=1)
    text = re.sub(rf"^\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;\n", "", text, flags=re.M)
    text = re.sub(rf"\.(\w+)\(\s*{port}(\[\d+\])?\s*\)", r".\1()", text)
    return text


def main():
    block = os.environ["FLOW_BLOCK"]
    flow_dir = os.environ["FLOW_DIR"]
    job_dir = os.environ["EQ_DIR"]
    inputs = os.path.join(job_dir, "in")
    rtl = sys.argv[1:]
    params, masters = settings(flow_dir, block, ["synth_params", "macro_masters"])

    libs = [f"{CELL_VIEWS}/sg13g2_stdcell_slow_1p08V_125C.lib"]
    libs += [f"{KIT}/sg13g2_sram/lib/{master}_slow_1p08V_125C.lib" for master in masters]

    command = [os.environ["GATESYN"], "ref", "--top", block, "-o", f"{inputs}/ref.v",
               "--remove-port", "scan_out", "--findings", f"{inputs}/findings.txt",
               "--threads", os.environ["THREADS"]]
    for lib in libs:
        command += ["--lib", lib]
    for param in params:
        command += ["-G", param]
    subprocess.run(command + rtl, check=True)

    with open(f"{inputs}/net.v", "w") as out:
        out.write(without_port(os.environ["NETLIST"], "scan_out"))
    shutil.copytree(os.environ["STAGES"], f"{inputs}/stages")

    quoted = ", ".join(f"'{lib}'" for lib in libs)
    with open(f"{job_dir}/job.yaml", "w") as job:
        job.write(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: {block}
verilog_design2_top: {block}
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_reg]
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {os.environ["THREADS"]}
budget_wall_s: {os.environ.get("BUDGET", "1800")}
report_json: report.json
""")


if __name__ == "__main__":
    main()
