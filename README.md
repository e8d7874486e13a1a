# Homespun-CAL

Homespun-CAL is the closed-loop broad-beam calibration corrector of a 64-branch massive-MIMO radio unit. It measures every transmit branch through two coupler-path receivers, correlates 8 calibration subbands against each branch's 128-chip code, fits a phase offset and a delay per branch, smooths them into a correction, and sends 512 corrected and renormalized beam weights to the beamformer. It is implemented flat, as one level `homespun_cal`, in IHP SG13G2 at 120 MHz with three correlator lanes and 15 single-port SRAMs. It is delivered in two revisions: the base, and a clip-handling revision made by a layout change script on the routed base.

<img src="doc/layout_final.png" alt="routed layout" width="420">

The picture shows the routed base of run 22c (macros and the wiring on Metal2 to Metal4; the keep-out is the empty northeast corner), drawn by `make picture`.

## Release

Release 1.2 is the commit that carries this README. Its figures come from commit a12168c: the base laid out in run 22c, the clip-handling revision laid out on it by the same change script, and the whole sign-off of both (run 23 in `runs/`). Release 1.2 takes the workload's power from 22.03 to 15.50 mW on the base and from 22.16 to 15.63 mW on the revision, at the same function, outline, targets and workload.

Neither revision is signed off. The whole sign-off of each ends SIGNOFF OPEN with the mutants check as its only open check, on a pending row that starts with `tool:` (the base with 29 checks passing, the revision with 30). In release 1.1 the revision passed. Both revisions were built, checked and handed off from these final routed databases.

Changes from release 1.1:

- Clock gating by the loads of each register group (implementation plan, Clocks, resets and test). The analysis of release 1.1 (run 21) found 1,915 of 4,521 flip-flops on the free clock, most holding their value in over 99% of their cycles, and 80.7% of the clock power in the part of the tree that never stopped. Each such group now has a gate (`cal_clock_gate`, test enable `scan_en | test_mode`) whose enable is true exactly when it loads: the SRAM wrappers' address and write data when either changes, their read data in 16-bit words when the macro output differs, the register file's configuration, counts, window fields and read data on their writes and accesses, the correlator's code window, and the lane results once a code group. The block holds 60 gates, with 3,811 flip-flops behind them and 710 on the free clock. The update still takes 23,914 cycles.
- The clock tree is built for a leaf slew of 0.15 ns (half the skew target, against the library's 0.084 ns), with `sg13g2_buf_2` and `sg13g2_buf_4` at the leaves, `sg13g2_buf_8` and `sg13g2_buf_16` in the trunk and a `sg13g2_buf_8` at every root, chosen at the clock tree stage among eight trees on one placement (run 22).
- `make gating-proof` proves the RTL equal to that of release 1.1 at every output and macro pin with `scan_en` and `test_mode` held at 0, and `make gating-proof-bad` shows it failing on a gate whose enable misses a load. Both run in CI.
- `make final-equivalence` proves the base's final routed netlist equal to the RTL in full, in `make signoff-checks`, and `make final-equivalence-bad` shows it failing on a netlist with one gate changed.
- `make power-report` gives the workload's power of a stage's database by unit, gate, phase and tree level (run 21 record).
- Pin positions along each edge moved with the new netlist (`doc/integration_pins.rst`). The edges, layers and outline are unchanged.

## Targets and results

| target | specification | base | clip-handling revision | source |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | 8.333 ns, setup slack >= 0 | +0.366 ns (func), +3.104 ns (shift) | +0.363 ns (func), +3.084 ns (shift) | sign-off, slack |
| hold, fast corner, 50 ps | >= 0 | +0.045 ns in both modes | +0.047 ns in both modes | sign-off, slack |
| register clock | 33.333 ns, asynchronous | crossings bounded by one core period | the same | sign-off, constrained and crossings |
| modes | functional and scan shift (25 MHz) | both timed at slow, typical and fast, TNS 0 | the same | sign-off, slack |
| workload power, typical corner | at most 17.6 mW (base), 17.7 mW (revision) | 15.50 mW | 15.63 mW | sign-off, power |
| update time | 2,048 x 11 + 2,116 cycles at three lanes (18,500 at four) | 23,914 cycles | 23,914 cycles | testbench, workload run |
| cycles outside correlation | at most 2,116 | 1,386 | 1,386 | testbench |
| cells | about 32,000 | 34,486 logic cells at LANES = 3 | 34,589 | sign-off, size |
| outline | about 1.4 : 1, 53% starting utilization, fixed at RTL freeze | 2100.96 x 1500.66 um (3,152,827 um2), 52.3% | the same outline, 52.4% | sign-off, goals |
| keep-out, northeast | about a tenth of the outline | 664.32 x 476.28 um, empty on every layer | the same | GDS check |
| pins | capture west, weights east, register port south | as specified | unchanged | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | the same | floorplan and GDS checks |
| scan | full scan and clock gating | 16 chains, shifted end to end | 16 chains, the 17 new flops in chains 0 to 2 | scan shift simulation |
| clock tree | insertion 2.0 ns, skew 0.3 ns, SRAM lead 0.6 to 0.8 ns | 1.858 ns, 0.255 ns, leads 0.619 to 0.777 ns, no cell without load | 1.860 ns, 0.250 ns, the same leads, no new tree cell | clock check |
| static IR drop | 3% per rail | 1.31 mV (0.11%) at 15.5 mW | 1.31 mV (0.11%) at 15.6 mW | sign-off, ir |
| DRC and LVS | no violation | DRC 0 (density rules not run, see below), LVS clean, router 0 | the same | sign-off, drc and lvs |
| late change | at most 300 instances added or moved | | 246 added, 0 moved, proved equal to the patched RTL | sign-off, frozen and equiv |
| mutants | 26 of 30, 14 of 20 in control logic | 24 of 30 (open), 19 of 20 | 25 of 30 (open), 19 of 20 | sign-off, mutants |

Against release 1.1 (sign-off runs 20 and 23, and the power reports of runs 21 and 22):

| figure | 1.1 base | 1.2 base | 1.1 revision | 1.2 revision |
|---|---|---|---|---|
| power, sign-off: total / clock / sequential | 22.03 / 6.15 / 12.74 mW | 15.50 / 4.30 / 8.01 mW | 22.16 / 6.19 / 12.83 mW | 15.63 / 4.34 / 8.10 mW |
| power, sign-off: combinational / macro | 2.39 / 0.76 mW | 2.42 / 0.77 mW | 2.39 / 0.76 mW | 2.42 / 0.77 mW |
| power by phase: register loading / each pass / tail (layout tool's report) | 9.92 / 27.6 / 9.85 mW | 4.82 / 23.7 / 4.69 mW | | |
| clock gates / flip-flops behind them / on the free clock | 10 / 2,606 / 1,915 | 60 / 3,811 / 710 | 10 / 2,606 / 1,932 | 60 / 3,811 / 727 |
| enabled share of gated flip-flops, whole run / passes | 18.6% / 41.1% | 15.8% / 34.4% | | |
| clock tree cells: free tree / behind gates / gates | 462 / 692 / 10 | 241 / 914 / 60 | | |
| clock tree power: free tree / behind gates (layout tool's report) | 4.97 / 1.16 mW | 2.82 / 1.34 mW | | |
| setup, func slow / typical / fast | +0.952 / +2.307 / +2.885 ns | +0.366 / +1.710 / +2.439 ns | +0.952 / +2.305 / +2.883 ns | +0.363 / +1.708 / +2.438 ns |
| setup, shift slow / typical / fast | +2.006 / +4.452 / +5.823 ns | +3.104 / +5.260 / +6.437 ns | +1.649 / +4.226 / +5.673 ns | +3.084 / +5.250 / +6.436 ns |
| hold, slow / typical / fast (both modes) | +0.295 / +0.163 / +0.080 ns | +0.101 / +0.064 / +0.045 ns | +0.273 / +0.153 / +0.075 ns | +0.106 / +0.068 / +0.047 ns |
| clock insertion / skew, slow (clock check) | 1.909 / 0.184 ns | 1.858 / 0.255 ns | 1.909 / 0.184 ns | 1.860 / 0.250 ns |
| SRAM leads, slow | 0.654 to 0.783 ns | 0.619 to 0.777 ns | 0.654 to 0.783 ns | 0.619 to 0.777 ns |
| logic / placed cells | 33,837 / 41,953 | 34,486 / 42,994 | 33,919 / 42,203 | 34,589 / 43,240 |
| IR drop | 1.19 mV | 1.31 mV | 1.22 mV | 1.31 mV |
| mutants caught | 25 of 30 | 24 of 30 | 26 of 30 | 25 of 30 |
| late change, added / moved | | | 250 / 0 | 246 / 0 |

The power is that of the workload run at the typical corner. The power by phase and of the tree's parts comes from the project's power report of the base (`make power-report`), which reads the flip-flops' clock pins as the Liberty's conditions give them and so lies under the sign-off's whole figure (run 21 record, Against the sign-off).

## Status

Closed: every timing, electrical, clock, power, layout and function check of both revisions but the mutants, the power targets of both, the project's own layout checks of both (8 on the base: clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers, the mutant stand-in proofs and the full proof of the final netlist; 7 on the revision, with the clock tree change), the late change within its budget, and the hand-off views of both revisions (`make handoff`, integration notes in `doc/integration.rst`). The timing models agree with the sign-off within 4 ps on every synchronous port (`make handoff-signoff-compare`, run 23 record).

Open, listed with its figure in `signoff/pending`:

- Mutants of the base: 24 of 30 caught, 26 needed; of the revision: 25 of 30, where release 1.1 caught 26. Both rows start with `tool:` because two survivors are left by the check's own analysis: a test-enable mutant that its set-aside rule covers (the configuration holds `scan_en` at 0, and the gate loads the same word even with `scan_en` free), and a mutant on a kit cell whose second input is tied low, which its proof cuts out. Without them both meet the bar. `make mutant-proof` stands in for the check on these two, and `make mutant-proof-bad` shows the proof finding a difference once `scan_en` is free on a gate that loads in every open cycle. The other survivors of the base are three of release 1.1, which change no output in functional operation, and one new one (11): bit 5 of the compare of the estimate memory's third read word inverted, so that a read word that differs from the last in that bit alone is not loaded. That is a real fault that the workload does not reach, and the testbench is locked for this release, so it stands as a listed miss.

Known weaknesses: the compare that gates each read word lets a fault in one of its bits lose a load that only a read of two words differing in that bit alone shows (survivor 11 above). Worst hold (+0.045 ns at fast) lies under the flow's 0.1 ns repair margin, and lower than in release 1.1 (+0.080 ns). Setup at slow in the functional mode fell from +0.952 to +0.366 ns, on the read-word compares of the capture banks and on the renormalizer's path from `wgt_ready`. The clip flags hang on free-clock leaves 106 to 205 um away (20 to 134 um in 1.1), because most logic beside the capture writer is now gated, and their clock slew at the typical corner (124 ps) is the nearest to the sign-off's 150 ps limit. The sign-off's power check, like OpenROAD's report, charges each SRAM access from the separate duties of its enables, which reads the SRAM clock pins at 0.70 mW where the counted accesses give 5.16 mW (run 21 record); the target is the sign-off's figure, which is met either way.

Not run: the kit's density rules. The block is delivered without metal fill, and the chip's fill and density check are done at chip integration (implementation plan, Metal fill and density). The release run (`signoff run --release`) was not made on either revision, because their mutants checks are open.

The RTL is at three lanes, with the outline given above.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (lock, design, bench, coverage, mutants), the clip-handling revision's function checks, the gating proof against release 1.1 and its bad case, the flow through placement with its floorplan checks, the equivalence check, the early sign-off run, the four-state reset check, the scan shift simulation and the SRAM pin register check, and ends with a line `N passed, N failed`. It took 12 minutes on a clean clone with an empty HOME, beside a whole `make signoff` (release 1.2).

`make signoff` builds the base to GDS and its hand-off views, runs the project's own layout checks (clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers, mutant stand-in proofs, the full proof of the final netlist) and the whole sign-off, then does the same for the clip-handling revision, and fails if either fails. On a clean clone of a12168c it took 80 minutes, exited 0 and rebuilt both final layouts byte for byte, with the verdicts above (the base's with 30 checks passing and the revision's with 31, the record of run 23 among them). Other targets: `make synth`, `place`, `cts`, `route`, `gds` (each stage is redone when the content of its inputs changes), `make handoff` (the chip's views of a revision, about two minutes on the routed layout), `make handoff-signoff-compare` (the models against the sign-off's port slacks), `make equivalence`, `make final-equivalence`, `make mutant-proof`, `make gating-proof`, `make power-report POWER_STAGE=6_final` (the workload's power by unit, gate, phase and tree level, about six minutes), `make sim` and `make sim-four-state` (the testbench), `make unit`, `make picture`, and the revision's `make eco-rtl`, `make eco-function`, `make eco-layout` (the revision's layout, changed from the base's routed database), `make eco-equivalence`, `make eco-signoff-checks` and `make eco-signoff`.

The project needs the installed `signoff` command, which is its sign-off, the four tools listed in `tools/`, Verilator, OpenROAD, KLayout, Yosys, and Python 3 with NumPy and pytest. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the platform's cell Liberty from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | plan (specification, floorplan and clocking), interface, constraints, design review, clip-handling revision, integration (what the chip needs) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | top-level testbench, its cases and generator, unit testbenches, reset, scan, structure and mutant-copy scripts |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | the layout scripts, with the block's settings in `flow/homespun_cal/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | the clip-handling revision as a patch on the RTL and testbench |
| `handoff/` | the committed abstract and timing models of each revision, generated by `make handoff` |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | table of layout runs and a record of each run that decided something |
