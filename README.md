# Homespun-CAL

Homespun-CAL is the closed-loop broad-beam calibration corrector of a 64-branch massive-MIMO radio unit. It measures every transmit branch through two coupler-path receivers, correlates 8 calibration subbands against each branch's 128-chip code, fits a phase offset and a delay per branch, smooths them into a correction, and sends 512 corrected and renormalized beam weights to the beamformer. It is implemented flat, as one level `homespun_cal`, in IHP SG13G2 at 120 MHz with three correlator lanes and 15 single-port SRAMs. It is delivered in three revisions: the base, which carries spare cells; a clip-handling revision made by a layout change script on the routed base; and a clip-status revision made in metal alone on the routed clip-handling revision, by rewiring spare cells.

<img src="doc/layout_final.png" alt="routed layout" width="420">

The picture shows the routed base of layout run 39 (macros and the wiring on Metal2 to Metal4; the keep-out is the empty northeast corner), drawn by `make picture`.

## Release

Release 1.6 is the commit that carries this README. Its figures come from sign-off run 40: `make signoff SIGNOFF_ARGS=--record` on a clean clone of 9e13136 with an empty HOME, into which nothing was pulled during the run. It rebuilt the base from synthesis, laid out the clip-handling revision on it with the change script, built the clip-status revision on that in metal alone, signed off all three, and ran the revisions' equivalence checks and the power report by phase on all three final layouts. Its three final layouts equal those of layout run 39 byte for byte (final DEF), the clean-clone build of 0dface4 from which the committed hand-off views and the picture come. `make signoff` ended with exit status 0 after 151 minutes: every step passed or ended as its open row in `signoff/pending` states. The commits after 9e13136 change only documents, run records, `runs/signoff.csv` and the spare-power row's text.

The clip-handling and clip-status revisions are signed off: the whole sign-off of each ends SIGNOFF PASS (31 checks each), and each release run (`signoff run --release`) passes. The base ends SIGNOFF OPEN with the mutants check as its only open check, on a pending row that starts with `tool:` (29 checks passing), and it is not signed off.

Changes from release 1.5:

- While the base is routed, Metal2 is also closed over every spare flip-flop's output, outside a band around one access that the flip-flop's scan chain's own via fills, so that no clock wire can cross it (review V2). In release 1.5 a clock wire crossed the output of one of the register file's cluster flip-flops. The routed base now holds all 18 free flip-flops of the cluster (run 38).
- The routed clock stage repairs setup once more on the extracted routes, to 0.1 ns over the target, with the built clock tree left as it is. The new closures changed the global routes, and a lane's register net took a 775 um detour round the reference row, which left functional setup at +0.941 ns (run 38a). The repair adds 784 buffers and resizes 1,169 cells, and brings the worst path back to +1.068 ns (run 38).
- The clip-status mapping judges every net that the change creates or extends by its load, from the slow Liberty and the start's extracted wire, within 0.65 of the slew and capacitance limits, and adds a spare `buf_4` where a net is over (review V1). The read-data select now has a `buf_4` beside its `nor2`. `make eco2-map-bad` maps the change by span alone and has to stop on that select, and `make eco2-map-routed` sets each estimate beside the routed slew (run 38).
- CI runs the three revisions' function checks and the gating proof's bad case side by side.

## Targets and results

| target | specification | base | clip-handling revision | clip-status revision | source |
|---|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | 8.333 ns; release target +1.0 ns (func), shift >= 0 | +1.068 ns (func), +2.662 ns (shift) | +1.068 ns (func), +2.619 ns (shift) | +1.062 ns (func), +2.549 ns (shift) | sign-off, slack |
| register read path, shift, slow | clip-status revision: at least +2.5 ns | at least +2.662 ns (the worst shift path is the reset input's bound) | at least +2.619 ns | +2.549 ns | sign-off, slack |
| hold, fast corner, 50 ps | release target +0.080 ns | +0.097 ns in both modes | +0.096 ns in both modes | +0.094 ns in both modes | sign-off, slack |
| register clock | 33.333 ns, asynchronous | crossings bounded by one core period | the same | the same | sign-off, constrained and crossings |
| modes | functional and scan shift (25 MHz) | both timed at slow, typical and fast, TNS 0 | the same | the same | sign-off, slack |
| workload power, typical corner | release: at most 15.30, 15.45 and 15.50 mW; spares within 0.4 mW of release 1.3's base | 15.25 mW; +0.65 mW against release 1.3, of which 0.27 mW in the spares (open, see Status) | 15.38 mW | 15.41 mW | sign-off, power |
| update time | 2,048 x 11 + 2,116 cycles at three lanes (18,500 at four) | 23,914 cycles | 23,914 cycles | 23,914 cycles | testbench, workload run |
| cycles outside correlation | at most 2,116 | 1,386 | 1,386 | 1,386 | testbench |
| cells | about 32,000 | 33,340 logic cells at LANES = 3, without the spares | 33,458 | 33,743 in the synthesis of its RTL; the layout adds none | sign-off, size |
| spares | 700 to 1,000 in 40 to 50 groups, at most 52 flip-flops; the plan's reach from every logic cell; 20 and 10 `buf_4` at each hot spot; the cluster as the plan sizes it | 1,000 (232 ties) in 50 groups, 48 flip-flops; every figure of the spare report met on the placed and the routed base, the cluster's 18 flip-flops included | untouched | 142 used | spare report, change report |
| outline | about 1.4 : 1, 53% starting utilization, fixed at RTL freeze | 2100.96 x 1500.66 um (3,152,827 um2), 52.1% | the same outline | the same outline | sign-off, goals |
| keep-out, northeast | about a tenth of the outline | 664.32 x 476.28 um, empty on every layer | the same | the same | GDS check |
| pins | capture west, weights east, register port south | as specified | unchanged | unchanged, frozen | floorplan check, sign-off frozen |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | the same | the same | floorplan and GDS checks |
| scan | full scan and clock gating | 16 chains, shifted end to end, with the spare flip-flops | 16 chains, the 17 new flops in existing chains | 16 chains, unchanged | scan shift simulation |
| clock tree | insertion 2.0 ns, skew 0.3 ns, SRAM lead 0.6 to 0.8 ns, spare flip-flops as sinks | 1.870 ns, 0.249 ns, leads 0.635 to 0.775 ns, all 48 spare flip-flops on the free clock | 1.870 ns, 0.249 ns, leads 0.632 to 0.775 ns | 1.901 ns, 0.278 ns, leads 0.633 to 0.781 ns, no new sink | clock check |
| static IR drop | 3% per rail | 1.33 mV (0.11%) at 15.3 mW | 1.34 mV (0.11%) at 15.4 mW | 1.34 mV (0.11%) at 15.4 mW | sign-off, ir |
| DRC and LVS | no violation | DRC 0 (density rules not run, see below), LVS clean, router 0 | the same | the same | sign-off, drc and lvs |
| electrical | no slew, load or fanout violator | none | none | none | sign-off, electrical |
| late change | at most 300 instances added or moved, spares untouched | | 204 added, 0 moved, proved equal to the patched RTL | | sign-off, frozen and equiv |
| metal-only change | 0 cells added, moved or resized, base layers unchanged | | | 0, 0 and 0; base layers, placement and clock tree unchanged by the frozen check; 316 nets rerouted; proved equal to the patched RTL | sign-off, frozen and goals |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | sign-off, mutants |

Against release 1.5 (sign-off runs 37 and 40):

| figure | 1.5 base | 1.6 base | 1.5 clip handling | 1.6 clip handling | 1.5 clip status | 1.6 clip status |
|---|---|---|---|---|---|---|
| setup, func slow / typical / fast | +1.064 / +2.241 / +2.837 ns | +1.068 / +2.320 / +2.871 ns | +1.057 / +2.239 / +2.836 ns | +1.068 / +2.319 / +2.871 ns | +1.050 / +2.237 / +2.835 ns | +1.062 / +2.317 / +2.870 ns |
| setup, shift slow / typical / fast | +2.811 / +4.949 / +6.167 ns | +2.662 / +4.854 / +6.095 ns | +2.785 / +4.935 / +6.159 ns | +2.619 / +4.842 / +6.088 ns | +2.664 / +4.922 / +6.152 ns | +2.549 / +4.832 / +6.087 ns |
| hold, slow / typical / fast (both modes) | +0.296 / +0.177 / +0.100 ns | +0.293 / +0.177 / +0.097 ns | +0.295 / +0.177 / +0.096 ns | +0.287 / +0.173 / +0.096 ns | +0.283 / +0.176 / +0.099 ns | +0.280 / +0.166 / +0.094 ns |
| power: total / clock / sequential | 15.23 / 4.36 / 7.80 mW | 15.25 / 4.30 / 7.78 mW | 15.36 / 4.39 / 7.89 mW | 15.38 / 4.33 / 7.87 mW | 15.39 / 4.41 / 7.89 mW | 15.41 / 4.35 / 7.88 mW |
| power: combinational / macro | 2.35 / 0.73 mW | 2.44 / 0.73 mW | 2.35 / 0.73 mW | 2.45 / 0.73 mW | 2.36 / 0.73 mW | 2.46 / 0.73 mW |
| spares' own power: cells / clock pins | 0.249 / 0.024 mW | 0.249 / 0.024 mW | | | | |
| logic / placed cells | 33,340 / 42,508 | 33,340 / 42,987 | 33,458 / 42,706 | 33,458 / 43,191 | 33,743 / 42,706 | 33,743 / 43,191 |
| cells changed by the setup repair on extracted routes | none | 1,925 | | | | |
| cells changed by the hold repair on extracted routes | 21 | 44 | | | | |
| spare cells / ties / flip-flops / groups | 1,000 / 232 / 48 / 50 | 1,000 / 232 / 48 / 50 | untouched | untouched | 119 used | 142 used |
| spare report, placed base: worst reach to a gate / flip-flop; fewest buf_4 within 350 um | 249.8 / 320.1 um; 8 | 249.8 / 320.1 um; 8 | | | | |
| spare report, routed base: spares under clock wires; cluster flip-flops | 1; 17 of 18 (fail) | 0; 18 of 18 | | | | |
| spare report: hot spots' buf_4 within 350 / 100 um | 20 to 26 / 10 to 16 | 20 to 26 / 10 to 16 | | | | |
| clock insertion / skew, slow (clock check) | 1.925 / 0.263 ns | 1.870 / 0.249 ns | 1.924 / 0.263 ns | 1.870 / 0.249 ns | 1.953 / 0.289 ns | 1.901 / 0.278 ns |
| SRAM leads, slow | 0.632 to 0.789 ns | 0.635 to 0.775 ns | 0.635 to 0.789 ns | 0.632 to 0.775 ns | 0.637 to 0.790 ns | 0.633 to 0.781 ns |
| IR drop | 1.32 mV | 1.33 mV | 1.33 mV | 1.34 mV | 1.34 mV | 1.34 mV |
| mutants caught | 25 of 30 | 25 of 30 | 26 of 30 | 26 of 30 | 26 of 30 | 26 of 30 |
| late change: added / moved | | | 198 / 0 | 204 / 0 | | |
| clip-status change: spares used / buf_4 among them / added by the load check | | | | | 119 / 36 / none | 142 / 59 / 23 |
| clip-status change: nets rerouted (changed pins / giving way) | | | | | 273 (237 / 39, script count) | 316 (266 / 50) |
| clip-status change: cells added, moved, resized / frozen | | | | | 0, 0, 0 / 7 of 7 | 0, 0, 0 / 7 of 7 |
| clip-status change: electrical limits over | | | | | 2 slew | none |

The power is that of the workload run at the typical corner. The spares' own power is that of their cells in the sign-off's power check (0.249 mW, all in the 48 flip-flops) and the power of their clock pins on the leaves that drive them (0.024 mW, 2.94 fF each at 1.2 V and 120 MHz). Against release 1.5 the clock and sequential groups of the base fell by 0.06 and 0.02 mW and the logic rose by 0.09 mW, which holds the buffers of the setup repair on the extracted routes. The clip-status change took 18 flip-flops, 33 mux2, 18 a22oi, 59 buf_4, 3 each of inv, nand2 and nor2, 2 each of a21oi and and2, and an or2 from the spares, every read-data term from the register file's cluster, and kept every used flip-flop on its base reset net. The load check added 23 of the `buf_4`, one beside the read-data select's `nor2` (0.99 ns and 75.7 fF estimated without it, 0.18 ns with it). Timed on the sign-off's own layout and parasitics, the routed slew of the 194 changed nets was 0.91 times the estimate at the median and at most 2.8 times it, and the worst of them is 1.40 ns against the limit of 2.507 ns. The power report by phase (`make release-checks`, the layout tool's report with the SRAM clock pins counted by access) gives the base 5.30 mW while codes and weights load, 30.8 to 30.9 mW in each pass and 5.20 mW in the tail, 16.83 mW over the whole run; the clip-handling revision 16.91 mW and the clip-status revision 16.95 mW over the whole run (run 40 record).

## Status

Closed: every check of the clip-handling and clip-status revisions (SIGNOFF PASS and their release runs), with the metal-only change of the clip-status revision (0 cells added, moved or resized, 7 of 7 frozen items unchanged, proved equal to its patched RTL) and no electrical limit over; every timing, electrical, clock, power, layout and function check of the base but the mutants; the release's timing, hold, register read path, hold-repair, cell, clock and per-revision power targets on all three revisions; the spares' budgets, reach, hot spots and cluster on the placed and the routed base; the late change within its budget; the mapping's load check and its bad case; the project's own layout checks of all three (9 on the base, 7 on the clip-handling revision, 10 on the clip-status revision); and the hand-off views of all three revisions, rebuilt and held to the committed ones by the sign-off, with the timing models agreeing with the block's own timing on 2,340 of 2,340 port checks of each revision (`make handoff`, model check) and with the sign-off's port slacks on 2,346 of 2,346 (`make handoff-signoff-compare`, run in the clone after run 40).

Open, listed with its figure in `signoff/pending`:

- The spares' power against release 1.3: the base rose by 0.65 mW (15.25 against 14.60 mW), over the 0.4 mW bar. The spare cells and their clock pins take 0.27 mW of it, and the rest lies in the clock tree's tighter balance, which insertion needs with the spare flip-flops as sinks, and in the buffers of the setup repair on the extracted routes.
- Mutants of the base: 25 of 30 caught, 26 needed, tried again in runs 39 and 40 with the same survivors. The row starts with `tool:` because two survivors are left by the check's own analysis: a test-enable mutant that its set-aside rule covers (the configuration holds `scan_en` at 0), and a mutant on a kit cell whose second input is tied low, which its proof cuts out. Without them the base meets the bar (25 of 28). `make mutant-proof` stands in for the check on these two, and proves the control survivors 90 and 105 on their own units (run 35). The other three reach no port, and each was run alone through every testbench run and survived (run 24).
- The proof of the whole block against the RTL of release 1.2 (`make gating-proof`) ends undecided at its 600 s budget. The wrappers, the only changed files, are proved alone (`make wrapper-proof`), and what only the whole-block proof would show, that no output other than `reg_rdata` uses read data before a macro's first read, rests on the testbench.

Known weaknesses: the mapping's load estimate puts every pin at the far end of the wire and assumes one input slew, and nets between the decode in the south strip and the register file's cluster route at up to 2.8 times their estimate, which only the margin of 0.65 covers; the margin also buffers the 16 clip-flag nets, which met every limit in release 1.5 without one (run 38). The setup repair on the extracted routes takes several hundred buffers for a few ends, because the layout tool's buffering step rebuffers whole cones; held to steps of a few cells it stopped short of the target (run 38). The proof of control survivor 90 argues from the RTL, without a proof, that the mutant's own power-up value reaches no register, and the equivalence check of the whole block decided neither survivor (run 35). The clock tree's insertion and SRAM leads vary by about 0.2 ns from one placement to the next (run 36 record). The clip flags of the clip-handling revision take leaves farther than the plan's 50 um from their logic, and the revision meets its timing with them. The words run reaches every read-data bit of every SRAM but four sign bits of the estimate memory, and not every address and write-data bit of the capture, estimate and correction memories (run 24). The sign-off's power check charges each SRAM access from the separate duties of its enables, which reads the SRAM clock pins low (run 21 record); the targets are the sign-off's figures.

Not run: the kit's density rules. The block is delivered without metal fill, and the chip's fill and density check are done at chip integration (implementation plan, Metal fill and density). The release run of the base was not made, because its mutants check is open.

The RTL is at three lanes, with the outline given above.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (lock, design, bench, coverage, mutants) of the base and of both revisions, the SRAM wrapper proofs and their bad case, the bad case of the whole-block gating proof, the flow through placement with its floorplan checks, the spare report and its two bad cases, the equivalence check, the early sign-off run, the four-state reset check, the scan shift simulation, the SRAM pin register check and the SRAM hold assertion's bad case, and ends with a line `N passed, N failed`. It took 6.6 minutes (20 of 20 steps) on a clean clone of 0dface4 with an empty HOME, beside the running sign-off of run 39, and 6.9 minutes on a clean clone of fa5698e, the first README commit of the release, beside the release runs of run 40.

`make signoff` builds the base to GDS and its hand-off views, runs the project's own layout checks (clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers, mutant stand-in proofs, SRAM wrapper proofs, the full proof of the final netlist), the spare report on the routed base and the whole sign-off, then does the same for the clip-handling revision and for the clip-status revision (whose own checks add the frozen comparison, the cluster check and the load check's bad case, and whose sign-off is followed by the table of load estimates against routed slews), then the revisions' equivalence checks and the power report by phase on all three final layouts (`make release-checks`), and fails if any fails; `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. On a clean clone it took 151 minutes (run 40). Other targets: `make synth`, `place`, `cts`, `route`, `gds` (each stage is redone when the content of its inputs changes), `make spare-report` (on the placed base, or `SPARE_DEF=` another DEF), `make spare-report-routed`, `make release-checks`, `make handoff` (the chip's views of a revision, `REVISION=homespun_cal_eco` or `homespun_cal_eco2`), `make handoff-signoff-compare`, `make equivalence`, `make final-equivalence`, `make mutant-proof`, `make wrapper-proof`, `make gating-proof`, `make power-report POWER_STAGE=6_final`, `make sim` and `make sim-four-state` (the testbench), `make unit`, `make picture`, the clip-handling revision's `make eco-rtl`, `eco-function`, `eco-layout`, `eco-equivalence`, `eco-signoff-checks` and `eco-signoff`, and the clip-status revision's `make eco2-rtl`, `eco2-sim`, `eco2-function`, `eco2-layout` (the metal-only change on the routed clip-handling revision), `eco2-equivalence`, `eco2-signoff-checks`, `eco2-checks-bad`, `eco2-map-bad` (the load check's bad case), `eco2-map-routed` (the load estimates beside the routed slews) and `eco2-signoff`.

The project needs the installed `signoff` command, which is its sign-off, the four tools listed in `tools/`, Verilator, OpenROAD, KLayout, Yosys, and Python 3 with NumPy and pytest. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the platform's cell Liberty from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | plan (specification, floorplan, clocking and spare cells), interface, constraints, design review, clip-handling and clip-status revisions, integration (what the chip needs) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | top-level testbench, its cases and generator, unit testbenches, reset, scan, structure and mutant-copy scripts |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | the layout scripts, with the block's settings, change scripts and the clip-status change module in `flow/homespun_cal/` |
| `scripts/` | the project's own checks and reports, and the metal-only change's mapping and routing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | the clip-handling and clip-status revisions as patches on the RTL and testbench |
| `handoff/` | the committed abstract and timing models of each revision, generated by `make handoff` |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | table of layout runs and a record of each run that decided something |
