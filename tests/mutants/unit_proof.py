#!/usr/bin/env python3
"""Prove in SBY that a condition never holds in one unit of the RTL.

A mutant that changes a register's next value only in states where some
condition holds is equal to the frozen RTL if no reachable state of the
frozen unit meets that condition. With --mutant, the mutant's copy may
differ from the RTL under proof only in the unit's file and, elsewhere, by
added port connections. The unit is proved alone, from a reset at the first edge, with
test_enable at 0 and every other input free in every cycle, so whatever the
rest of the block sends is covered.

The proof copy changes the unit as follows:

- Every cal_clock_gate is read as its enable: a register behind the gate
  loads on the clock edge whenever the gate's enable or test enable is high,
  which is the latch gate's function. A submodule clocked through a gate gets
  that enable as a port and holds every register while it is low.
- The SRAM wrappers below the unit are cut out, and their read data is free
  in every cycle. A unit that is itself a wrapper takes its macro from
  --model.
- --start is assumed at the first edge, for registers without reset whose
  power-up values the claim relates.

A case that must never hold is proved by property-directed reachability,
which needs no depth; one that must be reached is searched for by bounded
model checking to --depth steps, and a search that ends without a trace fails.
"""
import argparse
import difflib
import pathlib
import re
import shutil
import subprocess
import sys

GATE = re.compile(r"^\s*cal_clock_gate (\w+) \(\s*\.clk\(clk\),\s*\.enable\(([^()]+)\),\s*"
                  r"\.test_enable\(test_enable\),\s*\.gated_clk\((\w+)\)\s*\);\n", re.M)
INSTANCE = re.compile(r"^\s*(cal_\w+)\s*(?:#\([^;]*?\))?\s*(u_\w+) \(\s*\n", re.M)
SRAM = re.compile(r"cal_sram_\d+x\d+")
HEADER = re.compile(r"^module (cal_sram_\d+x\d+) \((.*?)\);", re.M | re.S)

CHECK = """
  // proof
  logic proof_started = 1'b0;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
  end

  always_comb begin
    assume (!test_enable);
    if (!proof_started) begin
      assume ({start});
    end
    if (proof_started) begin
      assert (!({condition}));
    end
  end

endmodule
"""

SBY = """\
[options]
mode {mode}
{depth}
[engines]
{engine}

[script]
read_slang --top {unit} {files}
prep -top {unit}
setundef -undriven -anyseq

[files]
{lines}
"""


class Mismatch(Exception):
    pass


def modules_below(folder, unit):
    order = []
    waiting = [unit]
    while waiting:
        name = waiting.pop()
        if name in order or name == "cal_clock_gate":
            continue
        path = folder / f"{name}.sv"
        if not path.exists():
            raise Mismatch(f"no file {path}")
        order.append(name)
        waiting += [kind for kind, _ in INSTANCE.findall(path.read_text())]
    return order


def ungate(text, where):
    gates = GATE.findall(text)
    text = GATE.sub("", text)
    gated_instances = []
    for _, enable, gated in gates:
        condition = f"({enable} | test_enable)"
        text, blocks = re.subn(rf"@\(posedge {gated}\)", f"@(posedge clk) if {condition}", text)
        text, instances = re.subn(rf"\.clk\({gated}\),", f".clk(clk),\n    .proof_enable{condition},", text)
        if blocks + instances == 0:
            raise Mismatch(f"{where}: gated clock {gated} clocks nothing")
        gated_instances += re.findall(r"^\s*(cal_\w+)\s*(?:#\([^;]*?\))?\s*u_\w+ \(\s*\n\s*\.clk\(clk\),\n"
                                      r"\s*\.proof_enable", text, re.M)
    return text, set(gated_instances)


def enable_everywhere(text, module, where):
    text, count = re.subn(r"(\(\n\s*input\s+logic\s+clk,\n)", r"\1  input  logic proof_enable,\n", text, count=1)
    if count != 1:
        raise Mismatch(f"{where}: clk is not the first port of {module}")
    resets = re.findall(r"always_ff @\(posedge clk or negedge rst_n\) begin\n(\s*)if \(!rst_n\) begin\n", text)
    for indent in set(resets):
        text = re.sub(rf"(always_ff @\(posedge clk or negedge rst_n\) begin\n{indent}if \(!rst_n\) begin\n"
                      rf"(?:.*\n)*?){indent}end else ",
                      rf"\1{indent}end else if (!proof_enable) begin\n{indent}end else ", text)
    text, plain = re.subn(r"always_ff @\(posedge clk\) begin", "always_ff @(posedge clk) if (proof_enable) begin", text)
    if not resets and not plain:
        raise Mismatch(f"{where}: no register of {module} was found")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--never", required=True, help="the condition, an expression in the unit")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--expect", choices=["never", "reached"], required=True)
    parser.add_argument("--mutant", type=pathlib.Path, help="the mutant's copy of the RTL")
    parser.add_argument("--start", help="an expression assumed at the first edge")
    parser.add_argument("--model", type=pathlib.Path, help="a model of the unit's macro")
    parser.add_argument("--timeout", type=int, default=1500)
    parser.add_argument("--depth", type=int, default=100, help="steps of the bounded search for a reached case")
    options = parser.parse_args()

    if options.work.exists():
        shutil.rmtree(options.work)
    options.work.mkdir(parents=True)
    source = options.mutant or options.rtl
    change_file = source / "change.txt"
    label = change_file.read_text().strip() if change_file.exists() else str(source)
    try:
        if options.mutant:
            places = []
            for path in sorted(options.rtl.glob("*.sv")):
                old = path.read_text().splitlines()
                new = (options.mutant / path.name).read_text().splitlines()
                for kind, first, last, start, end in difflib.SequenceMatcher(None, old, new).get_opcodes():
                    if kind == "equal":
                        continue
                    tied = kind == "insert" and all(re.fullmatch(r"\s*\.\w+\(.*\),", line) for line in new[start:end])
                    if path.name != f"{options.unit}.sv" and not tied:
                        raise Mismatch(f"the mutant's copy changes {path.name} at line {first + 1}, outside {options.unit}")
                    places.append(f"{path.name}:{start + 1}")
            if not places:
                raise Mismatch("the mutant's copy equals the RTL")
            label += f"; the copy differs at {', '.join(places)}"
        names = modules_below(options.rtl, options.unit)
        texts = {name: (options.rtl / f"{name}.sv").read_text() for name in names}
        gated = set()
        for name in names:
            texts[name], found = ungate(texts[name], f"{options.rtl}/{name}.sv")
            gated |= found
        for name in gated:
            texts[name] = enable_everywhere(texts[name], name, f"{options.rtl}/{name}.sv")

        # SRAM wrappers keep their ports and lose their body
        for name in [name for name in names if SRAM.fullmatch(name) and name != options.unit]:
            header = HEADER.search(texts[name])
            if not header:
                raise Mismatch(f"{options.rtl}/{name}.sv: no header")
            texts[name] = header.group(0) + "\nendmodule\n"

        unit = texts[options.unit]
        if unit.count("\nendmodule") != 1:
            raise Mismatch(f"{options.unit}: expected one module in its file")
        resets = "!rst_n" if re.search(r"^\s*input\s+logic\s+rst_n,", unit, re.M) else "1'b1"
        start = f"{resets} && ({options.start})" if options.start else resets
        texts[options.unit] = unit.replace("\nendmodule", CHECK.format(condition=options.never, start=start))
    except (Mismatch, OSError) as error:
        print(f"FAIL  {options.unit}: {error}")
        return 1

    files = []
    if options.model:
        shutil.copy(options.model, options.work / options.model.name)
        files.append(options.model.name)
    for name in names:
        (options.work / f"{name}.sv").write_text(re.sub(r"^\s*assert property .*\n", "", texts[name], flags=re.M))
        files.append(f"{name}.sv")
    # A case that has to be reached needs only a trace, which a bounded search
    # finds far sooner than the full proof: with the four-stage CORDIC the
    # solver's bad case took over 1,400 s by PDR and about a minute by BMC.
    if options.expect == "never":
        mode, depth, engine = "prove", "", "abc pdr"
    else:
        mode, depth, engine = "bmc", f"depth {options.depth}\n", "abc bmc3"
    (options.work / "proof.sby").write_text(SBY.format(unit=options.unit, files=" ".join(files),
                                                       lines="\n".join(files), mode=mode, depth=depth,
                                                       engine=engine))

    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=options.work, capture_output=True, text=True,
                                timeout=options.timeout)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        log = f"no answer within {options.timeout} s"
    (options.work / "sby.log").write_text(log)
    status = re.findall(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)", log)
    verdict = status[-1] if status else "NONE"
    steps = re.findall(r"failed assertion .* step (\d+)", log)
    meaning = {"PASS": "never holds", "FAIL": f"holds at step {steps[-1]}" if steps else "holds"}
    wanted = "PASS" if options.expect == "never" else "FAIL"
    print(f"{'PASS' if verdict == wanted else 'FAIL'}  {options.unit}: '{options.never}' "
          f"{meaning.get(verdict, verdict)} ({label}), log {options.work / 'sby.log'}")
    return 0 if verdict == wanted else 1


if __name__ == "__main__":
    sys.exit(main())
