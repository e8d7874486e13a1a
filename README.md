# Homespun-CAL

Homespun-CAL is the closed-loop broad-beam calibration corrector of a 64-branch massive-MIMO radio unit. It measures every transmit branch through two coupler-path receivers, correlates 8 calibration subbands against each branch's 128-chip code, fits a phase offset and a delay per branch, smooths them into a correction, and sends 512 corrected and renormalized beam weights to the beamformer. It is implemented flat, as one level `homespun_cal`, in IHP SG13G2 with three correlator lanes and 15 single-port SRAMs, in two speed grades of one layout: 120 MHz and 150 MHz. It is delivered in three revisions: the base, which carries spare cells; a clip-handling revision made by a layout change script on the routed base; and a clip-status revision made in metal alone on the routed clip-handling revision, by rewiring spare cells.

<img src="doc/layout_final.png" alt="routed layout" width="420">

The picture shows the routed base of layout run 45m, which sign-off run 46 rebuilt byte for byte (macros and the wiring on Metal2 to Metal4; the keep-out is the empty northeast corner), drawn by `make picture`.

## Release

Release 2.1 mends the register port's handling of a core reset and lays out all three revisions again, each signed off at 120 MHz (8.333 ns) and 150 MHz (6.666 ns). Its figures come from sign-off run 46: `make signoff SIGNOFF_ARGS=--record` on a clean clone of 1de3849 with an empty HOME, which synthesized the base, laid out all three revisions, ran the project's layout checks and signed off the six configurations. Its final layouts equal those of layout run 45m byte for byte, from which the committed hand-off views and the pictures come. The commits after 1de3849 change documents, run records, `runs/signoff.csv` and `tb/pending` only.

Verdicts of run 46:

- base, 120 and 150 MHz: SIGNOFF OPEN, 29 passed, open on its mutants `tool:` row alone (25 of 30, one more proved equivalent).
- clip-handling revision, 120 and 150 MHz: SIGNOFF PASS, 31 passed.
- clip-status revision, 120 and 150 MHz: SIGNOFF PASS, 31 passed.
- `signoff run --release` in the clone of run 46 after its record run: SIGNOFF PASS (32 passed, the record included) on both revisions at both grades.

The base's verdict is the one that its targets allow, and both revisions are signed off at both grades by the sign-off command. The project's own checks and targets leave the items under Status open, so **release 2.1 is not signed off as a whole**.

Changes from release 2.0:

- Register port (Homespun-CAL design review, Y1 to Y7): the acknowledge synchronizer is reset by the register reset alone, and the core reset reaches the register clock through a reset synchronizer and a two-flop synchronizer, so every register-clock flip-flop sees it change at one edge. A write acknowledged at the two edges after the reset is asserted is performed again after it, and the core starts no access after its reset until the register clock has seen the reset come and go. The interface states the outcomes, the edge case and the latencies, and closes fourteen further rules that it had left open. The bridge's unit testbench asserts the core reset 0.2 ns before the acknowledge edge with the three loads split in all eight ways: 15 errors on the bridge of release 2.0, none now.
- The renormalizer's skid entries are two registers, so the sign-off's rtl check reads the RTL and passes, and its mutants check can prove survivors equivalent.
- Spare planning merges pairs of added groups that one group can replace, and the detailed placement and route stages move a repair buffer that falls beyond a spare kind's reach into it (50 groups, 996 cells, 48 flip-flops).
- The routed clock stage runs up to four passes, raises no gate onto a clock gate's output, lets a gate that is its buffer's only load take the buffer's place, and puts in antenna diodes after its reroutes. A wire on the net closes each of the router's minimum-area violations after the last routing of all three layouts (`flow/min_area.tcl`).
- The clip-handling change script names copies of top-level nets, passes over a locked spare in the scan chain and puts in antenna diodes; the clip-status routing holds every net on an SRAM pin, and `pass_start` is tapped with a reach of 60 um.

## Targets and results

Setup at slow with 5% OCV and 250 ps, hold at fast with 50 ps; figures of sign-off run 46 unless named otherwise.

| target | bar | base | clip-handling revision | clip-status revision | source |
|---|---|---|---|---|---|
| verdict, 120 / 150 MHz | revisions PASS; base PASS or OPEN on mutants alone | OPEN / OPEN (mutants, `tool:` row) | PASS / PASS | PASS / PASS | sign-off |
| functional setup, 150 MHz | at least +0.10 ns, TNS 0 | +0.248 ns | +0.245 ns | +0.245 ns | sign-off, slack |
| functional setup, 120 MHz | at least +1.0 ns | +1.915 ns | +1.912 ns | +1.912 ns | sign-off, slack |
| SRAM reads and `wgt_ready`, 150 MHz | at least +0.1 ns | at least +0.248 ns (worst path of the block) | at least +0.245 ns | at least +0.245 ns | sign-off, slack |
| shift setup, slow | clip status at least +2.5 ns | +3.647 ns | +3.585 ns | +2.755 ns | sign-off, slack (120 MHz configuration) |
| hold, fast | at least +0.080 ns, both grades | +0.100 ns | +0.100 ns | +0.099 ns | sign-off, slack |
| workload power, typical, 150 MHz | at most 19.6 / 19.8 / 19.9 mW | 18.66 mW | 18.80 mW | 18.86 mW | sign-off, power |
| workload power, typical, 120 MHz | at most 15.9 / 16.0 / 16.1 mW | 15.98 mW (missed) | 16.10 mW (missed) | 16.15 mW (missed) | sign-off, power |
| spares' power against release 1.3 | within 0.4 mW | +1.38 mW (15.98 against 14.60; open) | | | sign-off, power |
| clock insertion / skew, slow | at most 2.0 / 0.3 ns | 1.990 / 0.230 ns | 1.995 / 0.235 ns | 1.999 / 0.229 ns | clock check |
| SRAM clock leads / pin slew, slow | 0.95 to 1.15 ns / at most 0.2 ns | 1.004 to 1.143 ns / 0.077 ns | 1.004 to 1.143 ns | 1.004 to 1.152 ns (nominal memory 2 ps over) | clock check |
| IR drop, 120 / 150 MHz | within 3% | 0.78 / 0.98 mV | 0.81 / 1.01 mV | 0.81 / 1.01 mV | sign-off, ir |
| DRC, LVS | DRC 0, LVS clean | DRC 0, LVS clean | DRC 0, LVS clean | DRC 0, LVS clean | sign-off, drc, lvs |
| antenna, electrical | no violation, no violator | none | none | none | sign-off |
| hold repair on extracted routes | at most 100 cells | 28 cells | | | layout report |
| logic cells | stated, ceiling 64,000 | 33,816 (42,665 placed) | 33,769 (42,903 placed) | 34,176 in its synthesis; the layout adds none | sign-off, size |
| spares | plan's budgets (at most 1,000 cells, 40 to 50 groups, at most 52 flip-flops); reports passing | 996 cells, 50 groups, 48 flip-flops; placed and routed reports pass | untouched | 149 used | spare report |
| clip handling | at most 300 instances added or moved | | 238 added, 0 moved | | sign-off, goals |
| clip status | 0 added, moved or resized; frozen 7/7; equivalent; load check and bad case | | | 0, 0, 0; frozen 7 of 7; EQUIVALENT; bad case passes; routed comparison fails on 2 of 63 nets | sign-off, layout checks |
| mutants | at least 26 of 30 on both revisions | 25 of 30 and one equivalent (`tool:` row) | 26 of 30 and one equivalent | 26 of 30 and one equivalent | sign-off, mutants |
| register port under a core reset | one of the interface's outcomes at every phase | unit testbench with the acknowledge edge split: 0 errors (15 on release 2.0's bridge) | same RTL | same RTL | `make unit` |
| update cycles | at most 24,644 at three lanes | 23,924 (1,396 outside correlation) | 23,924 | 23,924 | testbench |
| CI | at most 20 minutes | 8.1 minutes, 23 of 23 steps (clean clone of 1de3849, empty HOME, beside run 46) | | | `.ci/run` |

Against release 2.0 (sign-off runs 43 and 46):

| figure | 2.0 base | 2.1 base | 2.0 clip handling | 2.1 clip handling | 2.0 clip status | 2.1 clip status |
|---|---|---|---|---|---|---|
| setup, func slow at 6.666 ns | +0.163 ns | +0.248 ns | +0.166 ns | +0.245 ns | +0.09999 ns | +0.245 ns |
| setup, func slow at 8.333 ns | +1.830 ns | +1.915 ns | +1.833 ns | +1.912 ns | +1.767 ns | +1.912 ns |
| setup, shift slow | +2.989 ns | +3.647 ns | +2.989 ns | +3.585 ns | +2.355 ns | +2.755 ns |
| hold, fast | +0.101 ns | +0.100 ns | +0.101 ns | +0.100 ns | +0.085 ns | +0.099 ns |
| power at 120 MHz: total / clock | 15.74 / 4.89 mW | 15.98 / 5.09 mW | 15.86 / 4.92 mW | 16.10 / 5.11 mW | 15.91 / 4.96 mW | 16.15 / 5.15 mW |
| power at 150 MHz | 18.35 mW | 18.66 mW | 18.51 mW | 18.80 mW | 18.57 mW | 18.86 mW |
| clock skew (check) | 0.312 ns | 0.230 ns | 0.334 ns | 0.235 ns | | 0.229 ns |
| DRC / antenna nets | 2 / 0 | 0 / 0 | 2 / 4 | 0 / 0 | 1 / 2 | 0 / 0 |
| logic / placed cells | 33,845 / 42,658 | 33,816 / 42,665 | 34,062 / 42,899 | 33,769 / 42,903 | 34,015 / 42,899 | 34,176 / 42,903 |
| spares | 1,000 cells, 50 groups | 996 cells, 50 groups | | | 143 used | 149 used |
| late change: added / moved | | | 241 / 0 | 238 / 0 | | |
| verdict, 120 and 150 MHz | FAIL | OPEN (mutants) | FAIL | PASS | FAIL | PASS |

## Status

Closed in run 46: every sign-off check of all six configurations but the base's mutants row; timing at both grades with every bar met; IR drop; DRC, LVS and antennas; the rtl check; the clock check of the base and the clip-handling revision, skew included; both spare reports; the clip-handling change within its budget and the clip-status change with no cell added, moved or resized and its shift setup; the register port's outcomes under a core reset, at every phase the testbench reaches.

Open, with its figure in `tb/pending`:

- Workload power at 120 MHz: 15.98, 16.10 and 16.15 mW against 15.9, 16.0 and 16.1 mW, with the clock group about 0.2 mW above run 43 on the new placement (`power-120`), and the spares' cost against release 1.3 (`spare-power`).
- The clip-status revision's clock check: the nominal memory's lead is 1.152 ns against 1.15 ns after the metal-only change rerouted nets beside it (`clip-status-lead`).
- The clip-status mapping's routed comparison: 2 of 63 nets over 0.3 ns came out more than 1.5 times their estimate (`clip-status-estimates`).
- Base mutants (`tool:` row) and the whole-block gating proof (undecided, and its reference bridge now differs by design), as in release 2.0.

Not run: the kit's density rules. `doc/integration.rst` gives the figures of release 1.6 (runs 39 and 40) where it states layout and sign-off figures, and was not brought up to run 46. The pin order within each edge group follows the new placement (`doc/integration_pins.rst`).

## Using it

The test command, which CI runs, is:

    make ci

It runs the model's tests and the check that the 150 MHz configurations match their 120 MHz sources, the unit testbenches, the sign-off's function checks (lock, design, bench, coverage, mutants) of the base and of both revisions and the lock, design and bench checks of the 150 MHz base, the SRAM wrapper proofs and their bad case, the bad case of the whole-block gating proof, the flow through placement with its floorplan checks, the spare report and its two bad cases, the equivalence check, the early sign-off runs of both grades, the four-state reset check, the scan shift simulation, the SRAM pin register check and the SRAM hold assertion's bad case, and ends with a line `N passed, N failed`. It took 8.1 minutes (23 of 23 steps) on a clean clone of 1de3849 with an empty HOME, beside sign-off run 46.

`make signoff` builds the base to GDS and its hand-off views (with the SDC of both grades), runs the project's own layout checks (clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers, mutant stand-in proofs, SRAM wrapper proofs, the full proof of the final netlist), the spare report on the routed base and the whole sign-off at 120 and 150 MHz side by side, while it does the same for the clip-handling revision and then for the clip-status revision (whose own checks add the frozen comparison, the cluster check and the load check's bad case, and whose sign-off is followed by the table of load estimates against routed slews), then the revisions' equivalence checks and the power report by phase on all three final layouts (`make release-checks`), and fails if any fails; `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. Run 46 on a clean clone took about two hours to its last sign-off run, and a clean build with every sign-off folder needs some 25 GB. Other targets: `make synth`, `place`, `cts`, `route`, `gds` (each stage is redone when the content of its inputs changes), `make spare-report` (on the placed base, or `SPARE_DEF=` another DEF), `make spare-report-routed`, `make release-checks`, `make handoff` (the chip's views of a revision, `REVISION=homespun_cal_eco` or `homespun_cal_eco2`), `make handoff-signoff-compare`, `make equivalence`, `make final-equivalence`, `make mutant-proof`, `make wrapper-proof`, `make gating-proof`, `make power-report POWER_STAGE=6_final`, `make sim` and `make sim-four-state` (the testbench), `make unit`, `make picture`, the clip-handling revision's `make eco-rtl`, `eco-function`, `eco-layout`, `eco-equivalence`, `eco-signoff-checks` and `eco-signoff`, and the clip-status revision's `make eco2-rtl`, `eco2-sim`, `eco2-function`, `eco2-layout` (the metal-only change on the routed clip-handling revision), `eco2-equivalence`, `eco2-signoff-checks`, `eco2-checks-bad`, `eco2-map-bad` (the load check's bad case), `eco2-map-routed` (the load estimates beside the routed slews) and `eco2-signoff`.

The project needs the installed `signoff` command, which is its sign-off, the four tools listed in `tools/`, Verilator, OpenROAD, KLayout, Yosys, and Python 3 with NumPy and pytest. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the platform's cell Liberty from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | plan (specification, floorplan, clocking and spare cells), interface, constraints, design review, clip-handling and clip-status revisions, integration (what the chip needs) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | top-level testbench (locked), its pending list of open items, its cases and generator, unit testbenches, reset, scan, structure and mutant-copy scripts |
| `constraints/` | SDC of the functional and scan-shift modes, the core period taken from `CORE_PERIOD` |
| `flow/` | the layout scripts, with the block's settings, change scripts and the clip-status change module in `flow/homespun_cal/` |
| `scripts/` | the project's own checks and reports, and the metal-only change's mapping and routing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | the clip-handling and clip-status revisions as patches on the RTL and testbench |
| `handoff/` | the committed abstract and timing models of each revision, generated by `make handoff` |
| `signoff/` | sign-off configurations of both grades and the specification's limits of both |
| `designs/` | design descriptions of the revisions and of the 150 MHz grade |
| `runs/` | table of layout runs and a record of each run that decided something |
