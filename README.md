# Homespun-CAL

Homespun-CAL is the closed-loop broad-beam calibration corrector of a 64-branch massive-MIMO radio unit. It measures every transmit branch through two coupler-path receivers, correlates 8 calibration subbands against each branch's 128-chip code, fits a phase offset and a delay per branch, smooths them into a correction, and sends 512 corrected and renormalized beam weights to the beamformer. It is implemented flat, as one level `homespun_cal`, in IHP SG13G2 at 120 MHz with three correlator lanes and 15 single-port SRAMs. It is delivered in three revisions: the base, which carries spare cells; a clip-handling revision made by a layout change script on the routed base; and a clip-status revision made in metal alone on the routed clip-handling revision, by rewiring spare cells.

<img src="doc/layout_final.png" alt="routed layout" width="420">

The picture shows the routed base of run 32g (macros and the wiring on Metal2 to Metal4; the keep-out is the empty northeast corner), drawn by `make picture`.

## Release

Release 1.4 is the commit that carries this README. Its figures come from sign-off run 34: `make signoff SIGNOFF_ARGS=--record` on a clean clone of af1cd5b, which rebuilt the base from synthesis (layout run 32g), laid out the clip-handling revision on it with the change script, built the clip-status revision on that in metal alone (run 33b), and signed off all three. The commits up to 45cc518, which changed only the clip-status revision's mapping script, its committed views, the open rows and records, were pulled into the clone before its clip-status step. Its base and clip-handling layouts equal those of layout run 32g byte for byte, and its clip-status layout that of run 33b.

The clip-handling revision is signed off: its whole sign-off ends SIGNOFF PASS with 31 checks passing, and its release run (`signoff run --release`, 32 checks) passes. The clip-status revision ends SIGNOFF OPEN with 30 checks passing and its electrical check open: every timing target and the metal-only change are met, and 21 slew and capacitance limits on the clip flags' nets are over (see Status). The base ends SIGNOFF OPEN with the mutants check as its only open check, on a pending row that starts with `tool:` (29 checks passing). None of the three is signed off but the clip-handling revision. `make signoff` exited 0 in 133 minutes.

Changes from release 1.3:

- The base carries 334 spare cells in 17 groups of the plan's mix and a cluster for the register file, with 109 tie cells (implementation plan, Spare cells). They go in once placement has settled, their gates are `dont_touch`, and their 52 flip-flops are sinks of free-clock leaves, stitched into the nearest scan chain, with D tied low and reset held inactive. `make spare-report` gives the free spares of each type around every unit and the register file's `access_rdata`, and fails when one is missing (run 32).
- The clip-status revision (Homespun-CAL clip-status revision): `CTRL[3]` `CLIP_WRITE` switches the clip-handling revision's suppression off from the next pass start, and `CLIP` at `0x009` holds the 16 clip flags of the last pass that ended. Its RTL, model and testbench change is `eco/clip_status.patch`, applied after `eco/clip.patch`, with a new run `+test=clip_status` that fails on the clip-handling revision's RTL. Its layout rewires 110 spares of the routed clip-handling revision, with no cell added, moved or resized, and routes only the nets that it touches and those whose wires lay over a newly used spare output (run 33).
- The hold repair on extracted routes pads only the ends under its margin: it changed 21 cells on the base, against 633 in release 1.3 (run 30).
- The register file's read-data registers are held beside their read mux, so the one-period bound from the held register address no longer crosses the lower reference row twice: shift setup at slow is +3.184 ns, against +1.382 ns (run 31).
- `wgt_ready` drives its 76 loads through two levels of `sg13g2_buf_4` in place of a chain of single buffers (Homespun-CAL constraints, Port budgets).
- The clock tree is balanced to a bound of 0.12 ns, and the routed clock stage resizes only the trim cell at a macro, because resizing a strong cell routed its tree net again and delayed every register below it (run 32).
- The timing models were found to be written one corner a session already (run 29). On the layouts of release 1.4 the models agree with the sign-off's port slacks on every port of all three revisions, `wgt_ready` included, so the comparison's open row is gone (integration notes, Timing models).

## Targets and results

| target | specification | base | clip-handling revision | clip-status revision | source |
|---|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | 8.333 ns; release target +0.8 ns (func), shift >= 0 | +0.850 ns (func), +3.184 ns (shift) | +0.855 ns (func), +3.104 ns (shift) | +0.801 ns (func), +1.599 ns (shift) | sign-off, slack |
| register read path, shift, slow | base: at least +2.5 ns | +3.184 ns | +3.184 ns | +2.512 ns | sign-off, slack |
| hold, fast corner, 50 ps | release target +0.080 ns | +0.101 ns in both modes | +0.101 ns in both modes | +0.101 ns in both modes | sign-off, slack |
| register clock | 33.333 ns, asynchronous | crossings bounded by one core period | the same | the same | sign-off, constrained and crossings |
| modes | functional and scan shift (25 MHz) | both timed at slow, typical and fast, TNS 0 | the same | the same | sign-off, slack |
| workload power, typical corner | at most 15.8 mW (base), 15.9 mW (revisions); spares at most 0.4 mW | 15.32 mW; +0.72 mW against release 1.3, of which 0.28 mW in the spares (open, see Status) | 15.44 mW | 15.49 mW | sign-off, power |
| update time | 2,048 x 11 + 2,116 cycles at three lanes (18,500 at four) | 23,914 cycles | 23,914 cycles | 23,914 cycles | testbench, workload run |
| cycles outside correlation | at most 2,116 | 1,386 | 1,386 | 1,386 | testbench |
| cells | about 32,000 | 33,340 logic cells at LANES = 3, without the spares | 33,458 | 33,743 in the synthesis of its RTL; the layout adds none | sign-off, size |
| spares | 300 to 400, every unit served, the cluster as the plan sizes it | 334 (109 ties), every unit has every type within 100 um, the cluster 18 flip-flops, 20 mux2, 20 a22oi and 4 buf_4 within 50 um | untouched | 110 used | spare report, change report |
| outline | about 1.4 : 1, 53% starting utilization, fixed at RTL freeze | 2100.96 x 1500.66 um (3,152,827 um2), 51.8% | the same outline | the same outline | sign-off, goals |
| keep-out, northeast | about a tenth of the outline | 664.32 x 476.28 um, empty on every layer | the same | the same | GDS check |
| pins | capture west, weights east, register port south | as specified | unchanged | unchanged, frozen | floorplan check, sign-off frozen |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | the same | the same | floorplan and GDS checks |
| scan | full scan and clock gating | 16 chains, shifted end to end, with the spare flip-flops | 16 chains, the 17 new flops in existing chains | 16 chains, unchanged | scan shift simulation |
| clock tree | insertion 2.0 ns, skew 0.3 ns, SRAM lead 0.6 to 0.8 ns, spare flip-flops as sinks | 1.849 ns, 0.166 ns, leads 0.619 to 0.784 ns, all 52 spare flip-flops on the free clock | 1.863 ns, 0.179 ns, leads 0.619 to 0.788 ns | 1.869 ns, 0.178 ns, leads 0.620 to 0.790 ns, no new sink | clock check |
| static IR drop | 3% per rail | 0.80 mV (0.07%) at 15.3 mW | 0.80 mV (0.07%) at 15.4 mW | 0.80 mV (0.07%) at 15.5 mW | sign-off, ir |
| DRC and LVS | no violation | DRC 0 (density rules not run, see below), LVS clean, router 0 | the same | the same | sign-off, drc and lvs |
| late change | at most 300 instances added or moved, spares untouched | | 198 added, 0 moved, proved equal to the patched RTL | | sign-off, frozen and equiv |
| metal-only change | 0 cells added, moved or resized, base layers unchanged | | | 0, 0 and 0; base layers, placement and clock tree unchanged by the frozen check; 348 nets rerouted | sign-off, frozen and goals |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | sign-off, mutants |

Against release 1.3 (sign-off runs 28 and 34):

| figure | 1.3 base | 1.4 base | 1.3 clip handling | 1.4 clip handling | 1.4 clip status |
|---|---|---|---|---|---|
| setup, func slow / typical / fast | +0.971 / +2.232 / +2.820 ns | +0.850 / +2.088 / +2.725 ns | +0.954 / +2.231 / +2.819 ns | +0.855 / +2.086 / +2.724 ns | +0.801 / +2.079 / +2.724 ns |
| setup, shift slow / typical / fast | +1.382 / +4.291 / +5.874 ns | +3.184 / +5.259 / +6.383 ns | +1.380 / +4.290 / +5.825 ns | +3.104 / +5.138 / +6.269 ns | +1.599 / +4.409 / +5.969 ns |
| hold, slow / typical / fast (both modes) | +0.304 / +0.202 / +0.120 ns | +0.240 / +0.160 / +0.101 ns | +0.304 / +0.203 / +0.120 ns | +0.241 / +0.161 / +0.101 ns | +0.244 / +0.163 / +0.101 ns |
| power: total / clock / sequential | 14.60 / 3.96 / 7.55 mW | 15.32 / 4.42 / 7.80 mW | 14.71 / 3.98 / 7.64 mW | 15.44 / 4.44 / 7.89 mW | 15.49 / 4.48 / 7.90 mW |
| power: combinational / macro | 2.37 / 0.73 mW | 2.38 / 0.73 mW | 2.37 / 0.73 mW | 2.38 / 0.73 mW | 2.38 / 0.73 mW |
| logic / placed cells | 33,340 / 41,968 | 33,340 / 41,946 | 33,458 / 42,176 | 33,458 / 42,144 | 33,743 / 42,144 |
| spare cells / ties | none | 334 / 109 | none | 334 / 109, untouched | 334 / 109, 110 used |
| cells changed by the hold repair on extracted routes | 633 | 21 | | | |
| clock insertion / skew, slow (clock check) | 1.907 / 0.223 ns | 1.849 / 0.166 ns | 1.907 / 0.224 ns | 1.863 / 0.179 ns | 1.869 / 0.178 ns |
| SRAM leads, slow | 0.652 to 0.778 ns | 0.619 to 0.784 ns | 0.653 to 0.776 ns | 0.619 to 0.788 ns | 0.620 to 0.790 ns |
| IR drop | 0.74 mV | 0.80 mV | 0.74 mV | 0.80 mV | 0.80 mV |
| mutants caught | 25 of 30 | 25 of 30 | 26 of 30 | 26 of 30 | 26 of 30 |
| late change: added / moved | | | 208 / 0 | 198 / 0 | 0 / 0 |
| clip-status change: spares used / nets rerouted | | | | | 110 / 348 |
| clip-status change: cells added, moved, resized / base layers | | | | | 0, 0, 0 / unchanged |

The power is that of the workload run at the typical corner. The spares' own power is that of their cells in the sign-off's power check (0.269 mW, all in the 52 flip-flops) and their share of the clock leaves that drive them (0.009 mW). The rest of the base's rise over release 1.3 lies in the clock tree, whose tighter balance kept insertion within its target once the spare flip-flops were sinks (run 32 record). The clip-status change took 18 flip-flops, 33 mux2, 18 a22oi, 14 buf_4, 9 and2, 7 or2, 3 each of inv, nand2 and nor2, and 2 a21oi from the spares, every read-data term from the register file's cluster, and routed 254 nets whose pins changed and 111 whose wires lay over a newly used spare output (the change script's count, run 33 record). The power report by phase and by tree level (`make power-report`) was not run for release 1.4.

## Status

Closed: every check of the clip-handling revision (SIGNOFF PASS and its release run); every timing, electrical, clock, power, layout and function check of the base but the mutants; every check of the clip-status revision but its electrical limits, with its metal-only change (0 cells added, moved or resized, base layers, placement and clock tree unchanged by the sign-off's frozen check); the release's timing, hold, register read path, cell, clock and per-revision power targets on all three revisions; the spares' placement (spare report); the project's own layout checks of all three (9 on the base, 7 on the clip-handling revision, 9 on the clip-status revision with the frozen comparison and the cluster check); the late change within its budget; and the hand-off views of all three revisions (`make handoff`, integration notes in `doc/integration.rst`), rebuilt and held to the committed ones by the sign-off, with the timing models agreeing with the sign-off's port slacks on every port (`make handoff-signoff-compare`, 2,346 of 2,346 on each revision).

Open, listed with its figure in `signoff/pending`:

- Electrical limits of the clip-status revision: 15 slew and 6 capacitance limits are over on the clip flags' nets (worst 2.744 ns against 2.507 ns, and 434.8 fF against 300 fF, at the slow corner). The 16 flag flip-flops of the capture writer drive 1.3 to 1.8 mm to the copy registers by the register file's cluster, and each would need a `buf_4` within about 350 um of it, while the capture writer's two spare groups hold two. Four mappings were tried, each with no cell added, moved or resized (run 33 record). Closing it needs more buffers by the capture writer in the base's spare mix, which changes the base layers. Every other limit of the revision, its timing and its metal-only change are met.
- The spares' power against release 1.3: the base rose by 0.72 mW (15.32 against 14.60 mW). The spare cells and their clock leaves take 0.28 mW of it, within the release's 0.4 mW, and the rest lies in the clock tree's tighter balance, which insertion needed once the spare flip-flops were sinks. The same flow without spares puts the spares at 0.44 mW, with a tree whose power varies by about 0.15 mW from one placement to the next (run 32 record). The row stays open because the bar is not met as a difference of the whole block.
- Mutants of the base: 25 of 30 caught, 26 needed, tried again in run 34 with the same survivors. The row starts with `tool:` because two survivors are left by the check's own analysis: a test-enable mutant that its set-aside rule covers (the configuration holds `scan_en` at 0), and a mutant on a kit cell whose second input is tied low, which its proof cuts out. Without them the base meets the bar (25 of 28). `make mutant-proof` stands in for the check on these two. The other three reach no port, and each was run alone through every testbench run and survived (run 24).
- The proof of the whole block against the RTL of release 1.2 (`make gating-proof`) ends undecided at its 600 s budget. The wrappers, the only changed files, are proved alone (`make wrapper-proof`), and what only the whole-block proof would show, that no output other than `reg_rdata` uses read data before a macro's first read, rests on the testbench.

Known weaknesses: the clip-status revision's functional setup at slow is +0.801 ns, at its release target with no margin, on the core reset's recovery path, which the 18 new reset pins load. Its register read path in shift keeps +2.512 ns, against +3.184 ns on the base, and its worst shift path, +1.599 ns, runs from the held register address into a new register of the change (`spare_g15_dff_0`). The clip-status revision moved 111 nets that it did not change off newly used spare outputs, and these are counted among its rerouted nets. The control mutant survivors 90 and 105, which all three revisions keep, were not traced to a test. The words run reaches every read-data bit of every SRAM but four sign bits of the estimate memory, and not every address and write-data bit of the capture, estimate and correction memories (run 24). The sign-off's power check charges each SRAM access from the separate duties of its enables, which reads the SRAM clock pins low (run 21 record); the targets are the sign-off's figures.

Not run: the kit's density rules. The block is delivered without metal fill, and the chip's fill and density check are done at chip integration (implementation plan, Metal fill and density). The release run of the base was not made, because its mutants check is open, and that of the clip-status revision was not made, because its electrical check is open.

The RTL is at three lanes, with the outline given above.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (lock, design, bench, coverage, mutants) of the base and of both revisions, the SRAM wrapper proofs and their bad case, the bad case of the whole-block gating proof, the flow through placement with its floorplan checks, the spare report and its bad case, the equivalence check, the early sign-off run, the four-state reset check, the scan shift simulation, the SRAM pin register check and the SRAM hold assertion's bad case, and ends with a line `N passed, N failed`. It took 17.4 minutes (20 of 20 steps) on clean clones of af1cd5b and of ee10078 with an empty HOME.

`make signoff` builds the base to GDS and its hand-off views, runs the project's own layout checks (clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers, mutant stand-in proofs, SRAM wrapper proofs, the full proof of the final netlist), the spare report and the whole sign-off, then does the same for the clip-handling revision and for the clip-status revision (whose own checks add the frozen comparison and the cluster check), and fails if any fails; `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. On a clean clone it took 133 minutes (run 34). Other targets: `make synth`, `place`, `cts`, `route`, `gds` (each stage is redone when the content of its inputs changes), `make spare-report` (on the placed base, or `SPARE_DEF=` another DEF), `make handoff` (the chip's views of a revision, `REVISION=homespun_cal_eco` or `homespun_cal_eco2`), `make handoff-signoff-compare`, `make equivalence`, `make final-equivalence`, `make mutant-proof`, `make wrapper-proof`, `make gating-proof`, `make power-report POWER_STAGE=6_final`, `make sim` and `make sim-four-state` (the testbench), `make unit`, `make picture`, the clip-handling revision's `make eco-rtl`, `eco-function`, `eco-layout`, `eco-equivalence`, `eco-signoff-checks` and `eco-signoff`, and the clip-status revision's `make eco2-rtl`, `eco2-sim`, `eco2-function`, `eco2-layout` (the metal-only change on the routed clip-handling revision), `eco2-equivalence`, `eco2-signoff-checks`, `eco2-checks-bad` and `eco2-signoff`.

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
