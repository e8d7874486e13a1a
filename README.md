# Homespun-CAL

Homespun-CAL is the closed-loop broad-beam calibration corrector of a 64-branch massive-MIMO radio unit. It measures every transmit branch through two coupler-path receivers, correlates 8 calibration subbands against each branch's 128-chip code, fits a phase offset and a delay per branch, smooths them into a correction, and sends 512 corrected and renormalized beam weights to the beamformer. It is implemented flat, as one level `homespun_cal`, in IHP SG13G2 with three correlator lanes and 15 single-port SRAMs, in two speed grades of one layout: 120 MHz and 150 MHz. It is delivered in three revisions: the base, which carries spare cells; a clip-handling revision made by a layout change script on the routed base; and a clip-status revision made in metal alone on the routed clip-handling revision, by rewiring spare cells.

<img src="doc/layout_final.png" alt="routed layout" width="420">

The picture shows the routed base of layout run 47l, which sign-off run 48 rebuilt byte for byte (macros and the wiring on Metal2 to Metal4; the keep-out is the empty northeast corner), drawn by `make picture`.

## Release

Release 2.2 builds the clock tree anew, which brings the workload power at 120 MHz under release 2.0's bars on all three revisions, and keeps every SRAM clock lead of every revision inside its window. Each revision is laid out again and signed off at 120 MHz (8.333 ns) and 150 MHz (6.666 ns). Its figures come from sign-off run 48: `make signoff SIGNOFF_ARGS=--record` on a clean clone of dc81570 with an empty HOME, which synthesized the base, laid out all three revisions, ran the project's layout checks and signed off the six configurations. Its final layouts equal those of layout run 47l byte for byte, from which the committed hand-off views and the pictures come. The commits after dc81570 change documents, run records, `runs/signoff.csv`, `tb/pending` and the power table script (antenna diodes on clock wires, run 48 record).

Verdicts of run 48:

- base, 120 and 150 MHz: SIGNOFF OPEN, 29 passed, open on its mutants `tool:` row alone (25 of 30, one more proved equivalent).
- clip-handling revision, 120 and 150 MHz: SIGNOFF PASS, 31 passed.
- clip-status revision, 120 and 150 MHz: SIGNOFF PASS, 31 passed.
- `signoff run --release` in the clone of run 48 after its record run: SIGNOFF PASS (32 passed, the record included) on both revisions at both grades.

The base's verdict is the one that its targets allow, and both revisions are signed off at both grades by the sign-off command. The project's own checks and targets leave the items under Status open, so **release 2.2 is not signed off as a whole**.

Changes from release 2.1:

- Clock tree: the trunk takes `sg13g2_buf_8` where its load is light and `sg13g2_buf_16` elsewhere, leaves hold up to seven sinks, and the tree of `clk_core`'s registers hangs one `sg13g2_buf_8` below the clock's root, so that the lead taps of the farthest SRAMs take the root's own net (run 47 record). The clock group at 120 MHz falls from 5.09 to 4.19 mW on the base.
- The routed clock stage holds every SRAM lead 0.02 ns inside the window, and the clip-status routing holds each clock leaf with the trunk's spacing, so that the metal-only change no longer loads the leaves (423 fF on 208 clock nets in run 46).
- `doc/integration.rst` states once that the hand-off views come from layout run 47l and gives that layout's figures and those of sign-off run 48. The interface now says that a start written after a core reset is accepted once the core performs it, also during the fill, and that a code or nominal-weight write that the core performed before a core reset keeps its effect under both resets.
- `make power-bars`, run by `make release-checks`, fails where a revision's 120 MHz workload power in its sign-off report is over its bar. It failed all three revisions on the reports of run 46 and passes all three in run 48.

## Targets and results

Setup at slow with 5% OCV and 250 ps, hold at fast with 50 ps; figures of sign-off run 48 unless named otherwise.

| target | bar | base | clip-handling revision | clip-status revision | source |
|---|---|---|---|---|---|
| verdict, 120 / 150 MHz | revisions PASS; base PASS or OPEN on mutants alone | OPEN / OPEN (mutants, `tool:` row) | PASS / PASS | PASS / PASS | sign-off |
| functional setup, 150 MHz | at least +0.10 ns, TNS 0 | +0.206 ns | +0.206 ns | +0.115 ns | sign-off, slack |
| functional setup, 120 MHz | at least +1.0 ns | +1.873 ns | +1.873 ns | +1.782 ns | sign-off, slack |
| SRAM reads and `wgt_ready`, 150 MHz | at least +0.1 ns | at least +0.206 ns (worst path of the block) | at least +0.206 ns | at least +0.115 ns | sign-off, slack |
| shift setup, slow | clip status at least +2.5 ns | +3.100 ns | +3.100 ns | +2.609 ns | sign-off, slack (120 MHz configuration) |
| hold, fast | at least +0.080 ns, both grades | +0.100 ns | +0.100 ns | +0.099 ns | sign-off, slack |
| workload power, typical, 150 MHz | at most 19.6 / 19.8 / 19.9 mW | 17.50 mW | 17.64 mW | 17.67 mW | sign-off, power |
| workload power, typical, 120 MHz | at most 15.9 / 16.0 / 16.1 mW | 15.02 mW | 15.13 mW | 15.15 mW | sign-off, power; `make power-bars` |
| spares' power against release 1.3 | within 0.4 mW | +0.42 mW (15.02 against 14.60; open) | | | sign-off, power |
| clock insertion / skew, slow | at most 2.0 / 0.3 ns | 1.931 / 0.210 ns | 1.943 / 0.217 ns | 1.944 / 0.216 ns | clock check |
| SRAM clock leads / pin slew, slow | 0.95 to 1.15 ns / at most 0.2 ns | 1.033 to 1.118 ns / 0.085 ns | 1.033 to 1.118 ns / 0.085 ns | 1.042 to 1.121 ns / 0.085 ns | clock check |
| IR drop, 120 / 150 MHz | within 3% | 0.92 / 1.15 mV | 0.92 / 1.15 mV | 0.92 / 1.15 mV | sign-off, ir |
| DRC, LVS | DRC 0, LVS clean | DRC 0, LVS clean | DRC 0, LVS clean | DRC 0, LVS clean | sign-off, drc, lvs |
| antenna, electrical | no violation, no violator | none | none | none | sign-off |
| hold repair on extracted routes | at most 100 cells | 10 cells | | | layout report |
| logic cells | stated, ceiling 64,000 | 33,816 (42,558 placed) | 33,769 (42,791 placed) | 34,176 in its synthesis; the layout adds none | sign-off, size |
| spares | plan's budgets (at most 1,000 cells, 40 to 50 groups, at most 52 flip-flops); reports passing | 996 cells, 50 groups, 48 flip-flops; placed and routed reports pass | untouched | 148 used | spare report |
| clip handling | at most 300 instances added or moved | | 233 added, 0 moved | | sign-off, goals |
| clip status | 0 added, moved or resized; frozen 7/7; equivalent; load check and bad case | | | 0, 0, 0; frozen 7 of 7; EQUIVALENT; bad case passes; routed comparison fails on 3 of 64 nets | sign-off, layout checks |
| mutants | at least 26 of 30 on both revisions | 25 of 30 and one equivalent (`tool:` row) | 26 of 30 and one equivalent | 26 of 30 and one equivalent | sign-off, mutants |
| register port under a core reset | one of the interface's outcomes at every phase | unit testbench with the acknowledge edge split: 0 errors (15 on release 2.0's bridge) | same RTL | same RTL | `make unit` |
| update cycles | at most 24,644 at three lanes | 23,924 (1,396 outside correlation) | 23,924 | 23,924 | testbench |
| CI | at most 20 minutes | 8.9 minutes, 23 of 23 steps (clean clone of dc81570, empty HOME, beside run 48) | | | `.ci/run` |

Against release 2.1 (sign-off runs 46 and 48):

| figure | 2.1 base | 2.2 base | 2.1 clip handling | 2.2 clip handling | 2.1 clip status | 2.2 clip status |
|---|---|---|---|---|---|---|
| power at 120 MHz: total / clock | 15.98 / 5.09 mW | 15.02 / 4.19 mW | 16.10 / 5.11 mW | 15.13 / 4.21 mW | 16.15 / 5.15 mW | 15.15 / 4.22 mW |
| power at 150 MHz | 18.66 mW | 17.50 mW | 18.80 mW | 17.64 mW | 18.86 mW | 17.67 mW |
| setup, func slow at 6.666 ns | +0.248 ns | +0.206 ns | +0.245 ns | +0.206 ns | +0.245 ns | +0.115 ns |
| setup, func slow at 8.333 ns | +1.915 ns | +1.873 ns | +1.912 ns | +1.873 ns | +1.912 ns | +1.782 ns |
| setup, shift slow | +3.647 ns | +3.100 ns | +3.585 ns | +3.100 ns | +2.755 ns | +2.609 ns |
| hold, fast | +0.100 ns | +0.100 ns | +0.100 ns | +0.100 ns | +0.099 ns | +0.099 ns |
| clock insertion / skew (check) | 1.990 / 0.230 ns | 1.931 / 0.210 ns | 1.995 / 0.235 ns | 1.943 / 0.217 ns | 1.999 / 0.229 ns | 1.944 / 0.216 ns |
| SRAM leads (check) | 1.004 to 1.143 ns | 1.033 to 1.118 ns | 1.004 to 1.143 ns | 1.033 to 1.118 ns | 1.004 to 1.152 ns | 1.042 to 1.121 ns |
| IR drop at 120 MHz | 0.78 mV | 0.92 mV | 0.81 mV | 0.92 mV | 0.81 mV | 0.92 mV |
| logic / placed cells | 33,816 / 42,665 | 33,816 / 42,558 | 33,769 / 42,903 | 33,769 / 42,791 | 34,176 / 42,903 | 34,176 / 42,791 |
| late change: added / moved | | | 238 / 0 | 233 / 0 | | |
| verdict, 120 and 150 MHz | OPEN (mutants) | OPEN (mutants) | PASS | PASS | PASS | PASS |

Setup at 150 MHz fell by 0.04 ns on the base and the clip-handling revision and by 0.13 ns on the clip-status revision, whose worst path starts at `u_sequencer.pass_start`: a weak flip-flop drives a 1.3 mm net there, the metal-only change's tap adds 0.136 ns, and the new tree clocks that register 0.21 ns after the capturing one (run 47 record). Shift setup of the clip-status revision is +2.609 ns against its +2.5 ns bar. The IR drop rose by 0.14 mV at lower power, still under 0.1% of the supply.

## Status

Closed in run 48: every sign-off check of all six configurations but the base's mutants row; timing at both grades with every bar met; workload power at 120 and 150 MHz within every bar, and `make power-bars`; IR drop; DRC, LVS and antennas; the clock check of all three revisions, leads, insertion and skew included; both spare reports; the clip-handling change within its budget and the clip-status change with no cell added, moved or resized and its shift setup; the register port's outcomes under a core reset, at every phase the testbench reaches.

Open, with its figure in `tb/pending`:

- The spares' cost against release 1.3: +0.417 mW against 0.4 mW (`spare-power`), from +1.38 mW in release 2.1.
- The clip-status mapping's routed comparison: 3 of 64 nets over 0.3 ns came out more than 1.5 times their estimate (`clip-status-estimates`).
- Base mutants (`tool:` row) and the whole-block gating proof (undecided, and its reference bridge differs by design), as in release 2.1.

`make signoff` in run 48 exited 2: on the clip-status revision's routed estimate comparison (the open row above), and on the power report by phase, whose table script stopped at an antenna diode on a clock net on all three layouts. The script was mended after the run, and its tables were then written from run 48's reports. Not run: the kit's density rules. No script or patch of the changes became unneeded by the new layouts.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model's tests and the check that the 150 MHz configurations match their 120 MHz sources, the unit testbenches, the sign-off's function checks (lock, design, bench, coverage, mutants) of the base and of both revisions and the lock, design and bench checks of the 150 MHz base, the SRAM wrapper proofs and their bad case, the bad case of the whole-block gating proof, the flow through placement with its floorplan checks, the spare report and its two bad cases, the equivalence check, the early sign-off runs of both grades, the four-state reset check, the scan shift simulation, the SRAM pin register check and the SRAM hold assertion's bad case, and ends with a line `N passed, N failed`. It took 8.1 minutes (23 of 23 steps) on a clean clone of 1de3849 with an empty HOME, beside sign-off run 46.

`make signoff` builds the base to GDS and its hand-off views (with the SDC of both grades), runs the project's own layout checks (clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers, mutant stand-in proofs, SRAM wrapper proofs, the full proof of the final netlist), the spare report on the routed base and the whole sign-off at 120 and 150 MHz side by side, while it does the same for the clip-handling revision and then for the clip-status revision (whose own checks add the frozen comparison, the cluster check and the load check's bad case, and whose sign-off is followed by the table of load estimates against routed slews), then the revisions' equivalence checks, the power report by phase on all three final layouts and the power bars (`make release-checks`), and fails if any fails; `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. Run 48 on a clean clone took about two hours to its last sign-off run, and a clean build with every sign-off folder needs some 25 GB. Other targets: `make synth`, `place`, `cts`, `route`, `gds` (each stage is redone when the content of its inputs changes), `make spare-report` (on the placed base, or `SPARE_DEF=` another DEF), `make spare-report-routed`, `make release-checks`, `make power-bars` (the 120 MHz power of each revision's sign-off report against its bar), `make handoff` (the chip's views of a revision, `REVISION=homespun_cal_eco` or `homespun_cal_eco2`), `make handoff-signoff-compare`, `make equivalence`, `make final-equivalence`, `make mutant-proof`, `make wrapper-proof`, `make gating-proof`, `make power-report POWER_STAGE=6_final`, `make sim` and `make sim-four-state` (the testbench), `make unit`, `make picture`, the clip-handling revision's `make eco-rtl`, `eco-function`, `eco-layout`, `eco-equivalence`, `eco-signoff-checks` and `eco-signoff`, and the clip-status revision's `make eco2-rtl`, `eco2-sim`, `eco2-function`, `eco2-layout` (the metal-only change on the routed clip-handling revision), `eco2-equivalence`, `eco2-signoff-checks`, `eco2-checks-bad`, `eco2-map-bad` (the load check's bad case), `eco2-map-routed` (the load estimates beside the routed slews) and `eco2-signoff`.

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
