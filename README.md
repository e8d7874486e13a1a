# Homespun-CAL

Homespun-CAL is the closed-loop broad-beam calibration corrector of a 64-branch massive-MIMO radio unit. It measures every transmit branch through two coupler-path receivers, correlates 8 calibration subbands against each branch's 128-chip code, fits a phase offset and a delay per branch, smooths them into a correction, and sends 512 corrected and renormalized beam weights to the beamformer. It is implemented flat, as one level `homespun_cal`, in IHP SG13G2 at 120 MHz with three correlator lanes and 15 single-port SRAMs. It is delivered in two revisions: the base, and a clip-handling revision made by a layout change script on the routed base.

<img src="doc/layout_final.png" alt="routed layout" width="420">

The picture shows the routed base of run 19 (macros and the wiring on Metal2 to Metal4; the keep-out is the empty northeast corner), drawn by `make picture`.

## Release

Release 1.1 is the commit that carries this README. Its figures come from commit 026da89: the base laid out in run 19 (layout scripts as of aed6908), the clip-handling revision laid out on it by the same change script, and the whole sign-off of both (run 20 in `runs/`).

The clip-handling revision is signed off: its whole sign-off ends SIGNOFF PASS (31 checks), and its release run (`signoff run --release`) passes too. The base is not signed off. Its whole sign-off ends SIGNOFF OPEN with 29 checks passing and the mutants check open on its pending row, as in release 1.0. Both revisions were built, checked and handed off from these final routed databases.

Changes from release 1.0:

- The clock tree has no cell without load. The clock tree stage removes the leaf buffers that its SRAM lead step empties, and every buffer above that this empties (25 cells in run 19). Both lead steps raise the tree buffer that drives a lead tap to the strong cell, and the routed clock stage resizes a lone lead cell and never empties a leaf. The clock check counts tree cells without load and fails on any. It fails on the base of release 1.0 with its 13 idle buffers.
- Every step reads the sign-off's cell Liberty (the platform's revision 0.1.3): synthesis, the equivalence check, layout, the late-change report, the hand-off timing models and their check, and the gate models of the simulation checks (`tools/README.rst`, section Cell library).
- `make mutant-proof` stands in for the two mutant survivors that the sign-off's own analysis misjudges. It proves each change equal to the frozen RTL in the functional configuration, and `make signoff-checks` runs it.
- The hand-off models were measured against the sign-off on both final layouts (`make handoff-signoff-compare`), and the revision's bad-input checks (`make eco-checks-bad`) were run again on the final revision.
- Pin positions along each edge moved with the new netlist (`doc/integration_pins.rst`). The edges, layers and outline are unchanged.

## Targets and results

| target | specification | base | clip-handling revision | source |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | 8.333 ns, setup slack >= 0 | +0.952 ns (func), +2.006 ns (shift) | +0.952 ns (func), +1.649 ns (shift) | sign-off, slack |
| hold, fast corner, 50 ps | >= 0 | +0.080 ns in both modes | +0.075 ns in both modes | sign-off, slack |
| register clock | 33.333 ns, asynchronous | crossings bounded by one core period | the same | sign-off, constrained and crossings |
| modes | functional and scan shift (25 MHz) | both timed at slow, typical and fast, TNS 0 | the same | sign-off, slack |
| update time | 2,048 x 11 + 2,116 cycles at three lanes (18,500 at four) | 23,914 cycles | 23,914 cycles | testbench, workload run |
| cycles outside correlation | at most 2,116 | 1,386 (1,378 to 1,822 at 2 to 6 lanes) | 1,386 | testbench |
| cells | about 32,000 | 33,837 logic cells at LANES = 3 | 33,919 | sign-off, size |
| outline | about 1.4 : 1, 53% starting utilization, fixed at RTL freeze | 2100.96 x 1500.66 um (3,152,827 um2), 51.7% | the same outline, 51.8% | sign-off, goals |
| keep-out, northeast | about a tenth of the outline | 664.32 x 476.28 um, empty on every layer | the same | GDS check |
| pins | capture west, weights east, register port south | as specified | unchanged | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | the same | floorplan and GDS checks |
| scan | full scan and clock gating | 16 chains, shifted end to end | 16 chains, the 17 new flops in chains 0 to 2 | scan shift simulation |
| clock tree | insertion 2.0 ns, skew 0.3 ns, SRAM lead 0.6 to 0.8 ns | 1.909 ns, 0.184 ns, leads 0.654 to 0.783 ns, no cell without load | every target met, no new tree cell | clock check |
| static IR drop | 3% per rail | 1.19 mV (0.10%) at 22.0 mW | 1.22 mV (0.10%) at 22.2 mW | sign-off, ir |
| DRC and LVS | no violation | DRC 0 (density rules not run, see below), LVS clean, router 0 | the same | sign-off, drc and lvs |
| late change | at most 300 instances added or moved | | 250 added, 0 moved, proved equal to the patched RTL | sign-off, frozen and equiv |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 19 of 20 | 26 of 30, 19 of 20 | sign-off, mutants |

Against release 1.0 (sign-off runs 18 and 20):

| figure | 1.0 base | 1.1 base | 1.0 revision | 1.1 revision |
|---|---|---|---|---|
| setup, func slow / shift slow | +0.890 / +2.172 ns | +0.952 / +2.006 ns | +0.872 / +1.714 ns | +0.952 / +1.649 ns |
| hold, fast | +0.076 ns | +0.080 ns | +0.078 ns | +0.075 ns |
| clock tree cells without load | 13 | 0 | 13 | 0 |
| clock insertion / skew, slow (clock check) | 1.990 / 0.191 ns | 1.909 / 0.184 ns | 1.995 / 0.195 ns | 1.909 / 0.184 ns |
| power: total / clock / sequential | 22.42 / 6.43 / 12.70 mW | 22.03 / 6.15 / 12.74 mW | 22.56 / 6.47 / 12.79 mW | 22.16 / 6.19 / 12.83 mW |
| power: combinational / macro | 2.53 / 0.76 mW | 2.39 / 0.76 mW | 2.53 / 0.76 mW | 2.39 / 0.76 mW |
| logic / placed cells | 33,404 / 41,660 | 33,837 / 41,953 | 33,564 / 41,907 | 33,919 / 42,203 |
| IR drop | 1.09 mV | 1.19 mV | 1.10 mV | 1.22 mV |
| late change, added / moved | | | 247 / 0 | 250 / 0 |

The power is that of the workload run at the typical corner. The synthesized netlist on the sign-off's Liberty has 519 more logic cells than on the kit's (run 19 record).

## Status

Closed: every timing, electrical, clock, power, layout and function check of both revisions, the project's own layout checks of both (7 on each: clock tree, GDS layers, floorplan, scan shift, four-state reset, SRAM pin registers, and the mutant stand-in proofs on the base or the clock tree change on the revision), the late change within its budget, and the hand-off views of both revisions (`make handoff`, integration notes in `doc/integration.rst`). The timing models agree with the sign-off within 7 ps on every synchronous port (`make handoff-signoff-compare`, run 20 record).

Open, listed with its figure in `signoff/pending`:

- Mutants of the base: 25 of 30 caught, 26 needed. The row starts with `tool:` because two of the five survivors are left by the check's own analysis. One is a test-enable mutant that its set-aside rule covers (the configuration holds `scan_en` at 0), which it reports as spreading. The other sits on a kit cell whose second input is tied low, which its proof cuts out. `make mutant-proof` stands in for the check on these two: it applies each change to a copy of the RTL and proves it equal to the frozen RTL at every output and macro pin, with `scan_en` and `test_mode` held at 0, and `make mutant-proof-bad` shows the proof finding the first one's difference once `scan_en` is free. The other three survivors change no output in functional operation and are left as the row gives them. The clip-handling revision reaches one of the three and passes.

Known weaknesses: the clock steps are sensitive to placement, so a change ahead of the clock tree must be judged again on the clock check. Run 19 met it only at its third pass (run 19 record). The worst hold slack of both revisions (+0.080 and +0.075 ns at fast) lies under the flow's 0.1 ns repair margin.

Not run: the kit's density rules. The block is delivered without metal fill, and the chip's fill and density check are done at chip integration (implementation plan, Metal fill and density). The base's release run (`signoff run --release`) was not made, because its mutants check is open. The revision's release run passes (32 checks).

The RTL is frozen at three lanes, with the outline given above.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement with its floorplan checks, the equivalence check, the early sign-off run, the four-state reset check, the scan shift simulation and the SRAM pin register check, and the clip-handling revision's function checks, and ends with a line `N passed, N failed`. It took 8 minutes on a clean clone with an empty HOME (release 1.1).

`make signoff` builds the base to GDS and its hand-off views, runs the project's own layout checks (clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers, mutant stand-in proofs) and the whole sign-off, then does the same for the clip-handling revision, and fails if either fails. On a clean clone of 026da89 it took 79 minutes and rebuilt both final layouts byte for byte, with the verdicts above (the base's with 30 checks passing and the revision's with 32, the record of run 20 among them). Other targets: `make synth`, `place`, `cts`, `route`, `gds` (each stage is redone when the content of its inputs changes), `make handoff` (the chip's views of a revision, about two minutes on the routed layout), `make handoff-signoff-compare` (the models against the sign-off's port slacks), `make equivalence`, `make mutant-proof`, `make sim` and `make sim-four-state` (the testbench), `make unit`, `make picture`, and the revision's `make eco-rtl`, `make eco-function`, `make eco-layout` (the revision's layout, changed from the base's routed database), `make eco-equivalence`, `make eco-signoff-checks` and `make eco-signoff`.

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
