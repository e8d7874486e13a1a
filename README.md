# Homespun-CAL

Homespun-CAL is the closed-loop broad-beam calibration corrector of a 64-branch massive-MIMO radio unit. It measures every transmit branch through two coupler-path receivers, correlates 8 calibration subbands against each branch's 128-chip code, fits a phase offset and a delay per branch, smooths them into a correction, and sends 512 corrected and renormalized beam weights to the beamformer. It is implemented flat, as one level `homespun_cal`, in IHP SG13G2 with three correlator lanes and 15 single-port SRAMs, in two speed grades of one layout: 120 MHz and 150 MHz. It is delivered in three revisions: the base, which carries spare cells; a clip-handling revision made by a layout change script on the routed base; and a clip-status revision made in metal alone on the routed clip-handling revision, by rewiring spare cells.

<img src="doc/layout_final.png" alt="routed layout" width="420">

The picture shows the routed base of layout run 42f3, whose layout sign-off run 43 rebuilt byte for byte (macros and the wiring on Metal2 to Metal4; the keep-out is the empty northeast corner), drawn by `make picture`.

## Release

Release 2.0 adds the 150 MHz grade: one RTL, one netlist and one layout for each revision, each signed off at 120 MHz (8.333 ns) and at 150 MHz (6.666 ns). Its figures come from sign-off run 43: `make signoff SIGNOFF_ARGS=--record` on a clean clone of 24d8b49 with an empty HOME, which synthesized the base at 6.666 ns, laid out all three revisions and signed off the six configurations. Its base and clip-handling layouts equal those of layout run 42f3 byte for byte, from which the committed hand-off views and the pictures come.

**Release 2.0 is not signed off.** Every sign-off run of run 43 ends SIGNOFF FAIL. The timing, power, IR, clock, electrical, LVS and function checks passed on all six; the failures are:

- `rtl`, all six: the skid buffer's two entries, written as an array with a gated clock each, read as a memory with two write clocks that the check could not map. Written as two registers (b3862ff), the RTL passed the sign-off's rtl check on a layout of it (run 44), but the new placement failed the spare report by 0.2 um of reach, so the change was taken out again (2554904) and the RTL is that of run 43.
- `routing` and `drc`, all six: two Metal2 patches under the minimum area on spare tie nets (one on the clip-status revision). Routing them again, alone and with their neighbours, gave the same patches.
- `antenna`, both revisions: nets of the clip-handling change over the Metal4 antenna ratio (272 and 247 against 200, and two more in the clip-handling revision).
- `mutants`, base: 25 of 30, on its `tool:` pending row, as in release 1.6.

The commits after 24d8b49 change the 150 MHz configurations (7689a8c: scan shift keeps the 8.333 ns crossing bounds, since it runs at 25 MHz in both grades), documents, run records, `runs/signoff.csv` and `tb/pending`; the RTL and flow changes made after it (b3862ff, 77e2d9d) were taken out again, so the RTL, flow and layout are those of run 43.

Changes from release 1.6:

- Constraints take the core period from the mode's variable `CORE_PERIOD` (8.333 ns by default), and `signoff/*_150.toml` with `designs/*_150.json`, written by `scripts/speed_grade.py`, sign off every revision at 6.666 ns on the same files. The locked testbench brings its pending list, so the open rows stand in `tb/pending`.
- Run 41 timed the layouts of release 1.6 at 6.666 ns (-0.599 ns, 583 ends) and grouped the ends by unit and cause. The RTL changes answer its groups: the renormalizer's weight output register and skid entries sit behind clock gates with registered selects, so `wgt_ready` reaches only gate enables and the handshake flip-flops (review W3); each lane half has its own accumulate controls, and the result registers load from the totals a cycle after the last accumulate; the CORDIC does one micro-rotation per stage (latency 16 cycles). The update takes 1,396 cycles outside correlation (1,386 before).
- Synthesis runs at 6.666 ns and aims at 0.90 of the period, so that paths are designed to 5.1 ns of logic and wire (review W2).
- SRAM clock leads of 0.95 to 1.15 ns at slow, one window for both grades, read by the clock check from the flow settings, with a slew of at most 0.2 ns at every SRAM clock pin; a repeater at the clock pin of a macro far from its strong cell; the read-data registers of the estimate memory and of capture banks 0 and 1 clocked one buffer later; a clock trunk of `buf_16` alone (review W1, W4; run 42).
- The setup repair on extracted routes runs only where they miss 0.2 ns, with a report of the worst ends before it; in run 42f3 and run 43 it was not needed (1,953 cells changed in release 1.6).
- Spare insertion counts the hot spots' and the register file's clusters towards the reach and drops needless flip-flops, which keeps the plan's 1,000 cells and 48 flip-flops on the new placement.
- The clip-status mapping estimates a net that crosses a row of SRAMs by the start's detour through that row's channel, cuts long nets with spare `buf_4` on the way, and its routed comparison fails beyond 1.5 times.
- The clip-handling change repairs base nets that take new loads with a tenth of the capacitance limit in hand, and the mutant stand-in proofs search a reached case by bounded model checking.
- `make signoff` signs off both grades of a revision side by side and lays out the revisions while the base's runs go on; the hand-off gives the SDC of both grades; CI adds the 150 MHz configurations' check, bench and early run.

## Targets and results

Setup at slow with 5% OCV and 250 ps, hold at fast with 50 ps; figures of sign-off run 43 unless named otherwise.

| target | release 2.0 | base | clip-handling revision | clip-status revision | source |
|---|---|---|---|---|---|
| verdict, 120 / 150 MHz | PASS; base PASS or OPEN on mutants alone | FAIL / FAIL (rtl, routing, drc) | FAIL / FAIL (rtl, routing, antenna, drc) | FAIL / FAIL (rtl, routing, antenna, drc) | sign-off |
| functional setup, 150 MHz | at least +0.10 ns, TNS 0 | +0.163 ns | +0.166 ns | +0.09999 ns (missed by 8 fs) | sign-off, slack |
| functional setup, 120 MHz | at least +1.0 ns | +1.830 ns | +1.833 ns | +1.767 ns | sign-off, slack |
| SRAM reads and `wgt_ready`, 150 MHz | at least +0.1 ns | at least +0.163 ns (worst path of the block) | at least +0.166 ns | at least +0.09999 ns | sign-off, slack |
| shift setup, slow | clip status at least +2.5 ns | +2.989 ns | +2.989 ns | +2.355 ns (missed) | sign-off, slack (120 MHz configuration) |
| hold, fast | at least +0.080 ns, both grades | +0.101 ns | +0.101 ns | +0.085 ns | sign-off, slack |
| workload power, typical, 150 MHz | at most 19.6 / 19.8 / 19.9 mW | 18.35 mW | 18.51 mW | 18.57 mW | sign-off, power |
| workload power, typical, 120 MHz | at most 15.9 / 16.0 / 16.1 mW | 15.74 mW | 15.86 mW | 15.91 mW | sign-off, power |
| spares' power against release 1.3 | within 0.4 mW | +1.14 mW (15.74 against 14.60; open) | | | sign-off, power |
| clock insertion / skew, slow | at most 2.0 / 0.3 ns | 1.964 / 0.312 ns (skew missed) | 0.334 ns skew (missed) | skew missed | clock check |
| SRAM clock leads / pin slew, slow | 0.95 to 1.15 ns / at most 0.2 ns | 0.958 to 1.141 ns / 0.149 ns | inside | inside | clock check |
| IR drop | within 3% | 1.05 / 1.31 mV (0.09 / 0.11%) | 1.05 / 1.31 mV | 1.06 / 1.32 mV | sign-off, ir |
| DRC, LVS | DRC 0, LVS clean | DRC 2 (Metal2 minimum area, open), LVS clean | DRC 2, LVS clean | DRC 1, LVS clean | sign-off, drc, lvs |
| antenna | no violation | none | 4 nets (open) | 2 nets (open) | sign-off, antenna |
| electrical | no violator | none | none | none | sign-off, electrical |
| hold repair on extracted routes | at most 100 cells | 17 cells (run 42f3) | | | layout report |
| logic cells | stated, ceiling 64,000 | 33,845 (42,658 placed) | 34,062 (42,899 placed) | 34,015 in its synthesis; the layout adds none | sign-off, size |
| added registers | by unit | CORDIC 192 flip-flops (two stages of 88 bits with valid, fold, rotate and tag), lanes 12 net (13 copies and a result load, `first_pipe[7]` gone), renormalizer none | | | RTL |
| spares | 1,000 cells, 48 flip-flops, 50 groups; reports passing | 1,000 cells, 48 flip-flops, 50 groups; placed and routed reports pass | untouched | 143 used | spare report |
| clip handling | at most 300 instances added or moved | | 241 added, 0 moved | | sign-off, goals |
| clip status | 0 added, moved or resized; frozen 7/7; equivalent; load check and bad case | | | 0, 0, 0; frozen 7 of 7; EQUIVALENT; bad case passes; routed comparison fails on 3 of 70 nets (2.03 times at worst) | sign-off, layout checks |
| mutants | at least 26 of 30 on both revisions | 25 of 30 (tool row) | 26 of 30 | 26 of 30 | sign-off, mutants |
| update cycles | at most 24,644 at three lanes | 23,924 (1,396 outside correlation) | 23,924 | 23,924 | testbench |
| CI | at most 20 minutes | 6.0 minutes, 23 of 23 steps (clean clone of a718049, empty HOME) | | | `.ci/run` |

The shift setup of the 150 MHz configurations in run 43 (+1.322, +1.322 and +0.688 ns) was timed with crossing bounds of 6.666 ns in shift too; 7689a8c keeps them at 8.333 ns, where the shift mode equals the 120 MHz grade's.

Against release 1.6 (sign-off runs 40 and 43, 120 MHz, same corners):

| figure | 1.6 base | 2.0 base | 1.6 clip handling | 2.0 clip handling | 1.6 clip status | 2.0 clip status |
|---|---|---|---|---|---|---|
| setup, func slow at 8.333 ns | +1.068 ns | +1.830 ns | +1.068 ns | +1.833 ns | +1.062 ns | +1.767 ns |
| setup, func slow at 6.666 ns | -0.599 ns (run 41) | +0.163 ns | -0.599 ns (run 41) | +0.166 ns | -0.605 ns (run 41) | +0.09999 ns |
| setup, shift slow | +2.662 ns | +2.989 ns | +2.619 ns | +2.989 ns | +2.549 ns | +2.355 ns |
| hold, fast | +0.097 ns | +0.101 ns | +0.096 ns | +0.101 ns | +0.094 ns | +0.085 ns |
| power: total / clock / sequential | 15.25 / 4.30 / 7.78 mW | 15.74 / 4.89 / 7.70 mW | 15.38 / 4.33 / 7.87 mW | 15.86 / 4.92 / 7.79 mW | 15.41 / 4.35 / 7.88 mW | 15.91 / 4.96 / 7.80 mW |
| power: logic / macro | 2.44 / 0.73 mW | 2.42 / 0.73 mW | 2.45 / 0.73 mW | 2.42 / 0.73 mW | 2.46 / 0.73 mW | 2.43 / 0.73 mW |
| logic / placed cells | 33,340 / 42,987 | 33,845 / 42,658 | 33,458 / 43,191 | 34,062 / 42,899 | 33,743 / 43,191 | 34,015 / 42,899 |
| cells of the setup repair on extracted routes | 1,953 | 0 | | | | |
| clock insertion / skew, slow (clock check) | 1.870 / 0.249 ns | 1.964 / 0.312 ns | 1.870 / 0.249 ns | / 0.334 ns | 1.901 / 0.278 ns | |
| SRAM leads, slow | 0.635 to 0.775 ns | 0.958 to 1.141 ns | | | | |
| IR drop | 1.33 mV | 1.05 mV | 1.34 mV | 1.05 mV | 1.34 mV | 1.06 mV |
| mutants caught | 25 of 30 | 25 of 30 | 26 of 30 | 26 of 30 | 26 of 30 | 26 of 30 |
| late change: added / moved | | | 204 / 0 | 241 / 0 | | |
| clip-status change: spares used / nets rerouted | | | | | 142 / 316 | 143 / 325 |
| update cycles outside correlation | 1,386 | 1,396 | 1,386 | 1,396 | 1,386 | 1,396 |
| verdict | OPEN (mutants) | FAIL | PASS | FAIL | PASS | FAIL |

## Status

Closed in run 43, on all six configurations: timing at both grades but the items below, power within both grades' bars, IR drop, clock and electrical checks, LVS, the function checks, equivalence and the frozen comparison of the clip-status revision, 0 cells added, moved or resized by the metal-only change; the spare budget and both spare reports; every SRAM lead inside the one window, with the clock check's bad case; the clip-handling change within its budget; the update time.

Open, with its figure in `tb/pending` where it is a sign-off item:

- The sign-off's rtl check on the skid array (two registers pass it, run 44, but moved the placement off the spare report's reach; taken out again).
- Two Metal2 minimum-area patches on spare tie nets (routing and drc, all six); two attempts to route them again failed.
- Antenna ratios of nets of the clip-handling change on Metal4 (both revisions); not yet repaired.
- Register skew 0.312 ns (base) and 0.334 ns (clip handling) against 0.3 ns, from the read-data registers clocked late on purpose (project clock check; the sign-off's clock check passes).
- Functional setup of the clip-status revision at 150 MHz, +0.09999 ns against +0.1 ns, and its shift setup, +2.355 ns against +2.5 ns.
- The clip-status mapping's routed comparison: 3 of 70 nets over 0.3 ns came out more than 1.5 times their estimate (2.03 times at worst, against 2.8 times in release 1.6).
- The spares' power against release 1.3 (+1.14 mW), base mutants (`tool:` row) and the whole-block gating proof (undecided), as in release 1.6.
- The release runs (`signoff run --release`) were not made, because no configuration passed; the power report by phase of run 43 was not read.

Not run: the kit's density rules. `doc/integration.rst` gives the figures of release 1.6 (runs 39 and 40) where it states layout and sign-off figures, and was not brought up to run 43.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model's tests and the check that the 150 MHz configurations match their 120 MHz sources, the unit testbenches, the sign-off's function checks (lock, design, bench, coverage, mutants) of the base and of both revisions and the lock, design and bench checks of the 150 MHz base, the SRAM wrapper proofs and their bad case, the bad case of the whole-block gating proof, the flow through placement with its floorplan checks, the spare report and its two bad cases, the equivalence check, the early sign-off runs of both grades, the four-state reset check, the scan shift simulation, the SRAM pin register check and the SRAM hold assertion's bad case, and ends with a line `N passed, N failed`. It took 6.0 minutes (23 of 23 steps) on a clean clone of a718049 with an empty HOME, and 4.9 minutes on a clean clone of 24d8b49 beside the first attempt of sign-off run 43.

`make signoff` builds the base to GDS and its hand-off views (with the SDC of both grades), runs the project's own layout checks (clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers, mutant stand-in proofs, SRAM wrapper proofs, the full proof of the final netlist), the spare report on the routed base and the whole sign-off at 120 and 150 MHz side by side, while it does the same for the clip-handling revision and then for the clip-status revision (whose own checks add the frozen comparison, the cluster check and the load check's bad case, and whose sign-off is followed by the table of load estimates against routed slews), then the revisions' equivalence checks and the power report by phase on all three final layouts (`make release-checks`), and fails if any fails; `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. Run 43's second attempt on a clean clone took about two hours to its last sign-off run; its first attempt filled the disk, and a clean build with every sign-off folder needs some 25 GB. Other targets: `make synth`, `place`, `cts`, `route`, `gds` (each stage is redone when the content of its inputs changes), `make spare-report` (on the placed base, or `SPARE_DEF=` another DEF), `make spare-report-routed`, `make release-checks`, `make handoff` (the chip's views of a revision, `REVISION=homespun_cal_eco` or `homespun_cal_eco2`), `make handoff-signoff-compare`, `make equivalence`, `make final-equivalence`, `make mutant-proof`, `make wrapper-proof`, `make gating-proof`, `make power-report POWER_STAGE=6_final`, `make sim` and `make sim-four-state` (the testbench), `make unit`, `make picture`, the clip-handling revision's `make eco-rtl`, `eco-function`, `eco-layout`, `eco-equivalence`, `eco-signoff-checks` and `eco-signoff`, and the clip-status revision's `make eco2-rtl`, `eco2-sim`, `eco2-function`, `eco2-layout` (the metal-only change on the routed clip-handling revision), `eco2-equivalence`, `eco2-signoff-checks`, `eco2-checks-bad`, `eco2-map-bad` (the load check's bad case), `eco2-map-routed` (the load estimates beside the routed slews) and `eco2-signoff`.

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
