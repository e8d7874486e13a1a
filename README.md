# Homespun-CAL

Homespun-CAL is the closed-loop broad-beam calibration corrector of a 64-branch massive-MIMO radio unit. It measures every transmit branch through two coupler-path receivers, correlates 8 calibration subbands against each branch's 128-chip code, fits a phase offset and a delay per branch, smooths them into a correction, and sends 512 corrected and renormalized beam weights to the beamformer. It is implemented flat, as one level `homespun_cal`, in IHP SG13G2 at 120 MHz with three correlator lanes and 15 single-port SRAMs. It is delivered in three revisions: the base, which carries spare cells; a clip-handling revision made by a layout change script on the routed base; and a clip-status revision made in metal alone on the routed clip-handling revision, by rewiring spare cells.

<img src="doc/layout_final.png" alt="routed layout" width="420">

The picture shows the routed base of layout run 36m (macros and the wiring on Metal2 to Metal4; the keep-out is the empty northeast corner), drawn by `make picture`.

## Release

Release 1.5 is the commit that carries this README. Its figures come from sign-off run 37: `make signoff SIGNOFF_ARGS=--record` on a clean clone of fc96f20 with an empty HOME, into which nothing was pulled during the run. It rebuilt the base from synthesis, laid out the clip-handling revision on it with the change script, built the clip-status revision on that in metal alone, signed off all three, and ran the revisions' equivalence checks and the power report by phase on all three final layouts. Its three final layouts equal those of layout run 36m byte for byte (final DEF). `make signoff` ended with exit status 2 after 152 minutes, because one of the project's own checks in it, the routed spare report, fails on one figure (see Status); every other step passed or ended as its open row in `signoff/pending` states.

The clip-handling revision is signed off: its whole sign-off ends SIGNOFF PASS with 31 checks passing, and its release run (`signoff run --release`, 32 checks) passes. The clip-status revision ends SIGNOFF OPEN with 30 checks passing and its electrical check open on two slew limits of one net (see Status); every timing target and the metal-only change are met. The base ends SIGNOFF OPEN with the mutants check as its only open check, on a pending row that starts with `tool:` (29 checks passing), and the project's routed spare report fails on one figure. None of the three is signed off but the clip-handling revision.

Changes from release 1.4:

- The spares stand on a grid (implementation plan, Spare cells): 50 groups from a 9 x 6 grid of 250 um centred in the core, fixed groups at both ends of the capture pairs' channels and the estimate memory's channel, and groups added wherever a logic cell lies more than 250 um from a gate, each group with 4 `buf_4`; buffer clusters of 10 to 12 `buf_4` at the capture writers, the estimate write enable and the renormalizer's output, and 6 beside the register file's cluster, whose own 4 count with them; and the register file's cluster as before. 1,000 spare cells with 232 ties, 48 of them flip-flops (run 36).
- Spares go in after the second global placement and before its design repair, on legal sites as FIRM cells, and each spare flip-flop takes its reset from the core reset's tree, so that the reset buffering is built with them as loads (review U4). The clip-status change keeps all 18 of its flip-flops on their base reset nets and adds no reset load. Each group's flip-flop stands beside a free-clock register, which kept the tree's insertion at its target, and the capture writers' clusters hold two flip-flops each, whose leaves take the clip flags of the clip-handling revision (run 36).
- While the base is routed, Metal2 is closed over the shapes of every open spare output, so that no clock wire lies on one (15 did in run 36b).
- `make spare-report` measures from every logic cell and checks the hot spots, the register file's cluster and the budgets; `make spare-report-routed` does so on the routed base with spares under clock wires taken out, and `make spare-report-bad` fails on copies without a channel group and without a hot spot's buffers.
- SRAM clock leads: a macro may share an earlier macro's strong cell through a trim cell of its own, the slowest delay cell is among the trim cells, and the routed clock stage prefers a lead inside the window and gives a lead that stays over it a second trim cell at the pin (run 36).
- Control mutant survivors 90 and 105 are proved on their own units by `make mutant-proof`, each with a failing case in `make mutant-proof-bad` (run 35).
- `make signoff` also runs the revisions' equivalence checks and the power report by phase on all three final layouts (`make release-checks`).

## Targets and results

| target | specification | base | clip-handling revision | clip-status revision | source |
|---|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | 8.333 ns; release target +0.8 ns (func), shift >= 0 | +1.064 ns (func), +2.811 ns (shift) | +1.057 ns (func), +2.785 ns (shift) | +1.050 ns (func), +2.664 ns (shift) | sign-off, slack |
| register read path, shift, slow | base: at least +2.5 ns | at least +2.811 ns (the worst shift path is the reset input's bound) | at least +2.785 ns | +2.664 ns | sign-off, slack |
| recovery into the reset pins, slow | base: at least +0.80 ns | +2.056 ns (flow's final report, run 36m) | | | flow timing |
| hold, fast corner, 50 ps | release target +0.080 ns | +0.100 ns in both modes | +0.096 ns in both modes | +0.099 ns in both modes | sign-off, slack |
| register clock | 33.333 ns, asynchronous | crossings bounded by one core period | the same | the same | sign-off, constrained and crossings |
| modes | functional and scan shift (25 MHz) | both timed at slow, typical and fast, TNS 0 | the same | the same | sign-off, slack |
| workload power, typical corner | at most 15.8 mW (base), 15.9 mW (revisions); spares within 0.4 mW of release 1.3's base | 15.23 mW; +0.63 mW against release 1.3 and -0.09 mW against release 1.4, of which 0.27 mW in the spares (open, see Status) | 15.36 mW | 15.39 mW | sign-off, power |
| update time | 2,048 x 11 + 2,116 cycles at three lanes (18,500 at four) | 23,914 cycles | 23,914 cycles | 23,914 cycles | testbench, workload run |
| cycles outside correlation | at most 2,116 | 1,386 | 1,386 | 1,386 | testbench |
| cells | about 32,000 | 33,340 logic cells at LANES = 3, without the spares | 33,458 | 33,743 in the synthesis of its RTL; the layout adds none | sign-off, size |
| spares | 700 to 1,000 in 40 to 50 groups, at most 52 flip-flops; the plan's reach from every logic cell; 20 and 10 `buf_4` at each hot spot; the cluster as the plan sizes it | 1,000 (232 ties) in 50 groups, 48 flip-flops; every reach met on the placed and the routed base; hot spots 20 to 26 within 350 um and 10 to 16 within 100 um; the cluster holds its minimum on the placed base, and 17 of its 18 flip-flops on the routed one (open) | untouched | 119 used | spare report, change report |
| outline | about 1.4 : 1, 53% starting utilization, fixed at RTL freeze | 2100.96 x 1500.66 um (3,152,827 um2), 52.0% | the same outline | the same outline | sign-off, goals |
| keep-out, northeast | about a tenth of the outline | 664.32 x 476.28 um, empty on every layer | the same | the same | GDS check |
| pins | capture west, weights east, register port south | as specified | unchanged | unchanged, frozen | floorplan check, sign-off frozen |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | the same | the same | floorplan and GDS checks |
| scan | full scan and clock gating | 16 chains, shifted end to end, with the spare flip-flops | 16 chains, the 17 new flops in existing chains | 16 chains, unchanged | scan shift simulation |
| clock tree | insertion 2.0 ns, skew 0.3 ns, SRAM lead 0.6 to 0.8 ns, spare flip-flops as sinks | 1.925 ns, 0.263 ns, leads 0.632 to 0.789 ns, all 48 spare flip-flops on the free clock | 1.924 ns, 0.263 ns, leads 0.635 to 0.789 ns | 1.953 ns, 0.289 ns, leads 0.637 to 0.790 ns, no new sink | clock check |
| static IR drop | 3% per rail | 1.32 mV (0.11%) at 15.2 mW | 1.33 mV (0.11%) at 15.4 mW | 1.34 mV (0.11%) at 15.4 mW | sign-off, ir |
| DRC and LVS | no violation | DRC 0 (density rules not run, see below), LVS clean, router 0 | the same | the same | sign-off, drc and lvs |
| electrical | no slew, load or fanout violator | none | none | 2 slew limits over on one net, 2.60 and 2.61 ns against 2.507 ns (open) | sign-off, electrical |
| late change | at most 300 instances added or moved, spares untouched | | 198 added, 0 moved, proved equal to the patched RTL | | sign-off, frozen and equiv |
| metal-only change | 0 cells added, moved or resized, base layers unchanged | | | 0, 0 and 0; base layers, placement and clock tree unchanged by the frozen check; 273 nets rerouted | sign-off, frozen and goals |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | sign-off, mutants |

Against release 1.4 (sign-off runs 34 and 37):

| figure | 1.4 base | 1.5 base | 1.4 clip handling | 1.5 clip handling | 1.4 clip status | 1.5 clip status |
|---|---|---|---|---|---|---|
| setup, func slow / typical / fast | +0.850 / +2.088 / +2.725 ns | +1.064 / +2.241 / +2.837 ns | +0.855 / +2.086 / +2.724 ns | +1.057 / +2.239 / +2.836 ns | +0.801 / +2.079 / +2.724 ns | +1.050 / +2.237 / +2.835 ns |
| setup, shift slow / typical / fast | +3.184 / +5.259 / +6.383 ns | +2.811 / +4.949 / +6.167 ns | +3.104 / +5.138 / +6.269 ns | +2.785 / +4.935 / +6.159 ns | +1.599 / +4.409 / +5.969 ns | +2.664 / +4.922 / +6.152 ns |
| hold, slow / typical / fast (both modes) | +0.240 / +0.160 / +0.101 ns | +0.296 / +0.177 / +0.100 ns | +0.241 / +0.161 / +0.101 ns | +0.295 / +0.177 / +0.096 ns | +0.244 / +0.163 / +0.101 ns | +0.283 / +0.176 / +0.099 ns |
| power: total / clock / sequential | 15.32 / 4.42 / 7.80 mW | 15.23 / 4.36 / 7.80 mW | 15.44 / 4.44 / 7.89 mW | 15.36 / 4.39 / 7.89 mW | 15.49 / 4.48 / 7.90 mW | 15.39 / 4.41 / 7.89 mW |
| power: combinational / macro | 2.38 / 0.73 mW | 2.35 / 0.73 mW | 2.38 / 0.73 mW | 2.35 / 0.73 mW | 2.38 / 0.73 mW | 2.36 / 0.73 mW |
| spares' own power: cells / clock pins | 0.269 / 0.009 mW | 0.249 / 0.024 mW | | | | |
| logic / placed cells | 33,340 / 41,946 | 33,340 / 42,508 | 33,458 / 42,144 | 33,458 / 42,706 | 33,743 / 42,144 | 33,743 / 42,706 |
| spare cells / ties / flip-flops | 334 / 109 / 52 | 1,000 / 232 / 48 | untouched | untouched | 110 used | 119 used |
| spare groups / buf_4 | 17 / 21 | 50 / 262 | | | | |
| spare report: worst reach to a gate / flip-flop; fewest buf_4 within 350 um | by unit only | 249.8 um / 320.1 um; 8 (placed base) | | | | |
| spare report: hot spots' buf_4 within 350 / 100 um | not measured | 20 to 26 / 10 to 16 | | | | |
| cells changed by the hold repair on extracted routes | 21 | 21 | | | | |
| clock insertion / skew, slow (clock check) | 1.849 / 0.166 ns | 1.925 / 0.263 ns | 1.863 / 0.179 ns | 1.924 / 0.263 ns | 1.869 / 0.178 ns | 1.953 / 0.289 ns |
| SRAM leads, slow | 0.619 to 0.784 ns | 0.632 to 0.789 ns | 0.619 to 0.788 ns | 0.635 to 0.789 ns | 0.620 to 0.790 ns | 0.637 to 0.790 ns |
| IR drop | 0.80 mV | 1.32 mV | 0.80 mV | 1.33 mV | 0.80 mV | 1.34 mV |
| mutants caught | 25 of 30 | 25 of 30 | 26 of 30 | 26 of 30 | 26 of 30 | 26 of 30 |
| late change: added / moved | | | 198 / 0 | 198 / 0 | | |
| clip-status change: spares used / nets rerouted | | | | | 110 / 348 | 119 / 273 |
| clip-status change: reset pins moved to other nets | | | | | 18 | 0 |
| clip-status change: cells added, moved, resized / frozen | | | | | 0, 0, 0 / 7 of 7 | 0, 0, 0 / 7 of 7 |
| clip-status change: electrical limits over | | | | | 15 slew, 6 load | 2 slew |

The power is that of the workload run at the typical corner. The spares' own power is that of their cells in the sign-off's power check (0.249 mW, all in the 48 flip-flops) and the power of their clock pins on the leaves that drive them (0.024 mW, 2.94 fF each at 1.2 V and 120 MHz). The rest of the base's rise over release 1.3 lies in the clock tree (4.36 against 3.96 mW), whose tighter balance keeps insertion within its target with the spare flip-flops as sinks (run 36 record). The clip-status change took 18 flip-flops, 33 mux2, 18 a22oi, 36 buf_4, 3 each of inv, nand2 and nor2, 2 each of a21oi and and2, and an or2 from the spares, every read-data term from the register file's cluster, kept every used flip-flop on its base reset net, passed over the one spare under a clock wire, and routed 237 nets whose pins changed and 39 whose wires lay over a newly used spare output (the change script's count, run 36m). The power report by phase (`make release-checks`, the layout tool's report with the SRAM clock pins counted by access) gives the base 5.36 mW while codes and weights load, 30.7 to 30.8 mW in each pass and 5.26 mW in the tail, 16.81 mW over the whole run; the clip-handling revision 16.89 mW and the clip-status revision 16.93 mW over the whole run (run 37 record).

## Status

Closed: every check of the clip-handling revision (SIGNOFF PASS and its release run); every timing, electrical, clock, power, layout and function check of the base but the mutants; every check of the clip-status revision but two slew limits on one net, with its metal-only change (0 cells added, moved or resized, 7 of 7 frozen items unchanged); the release's timing, hold, register read path, recovery, hold-repair, cell, clock and per-revision power targets on all three revisions; the spares' budgets, reach and hot spots on the placed and the routed base; the late change within its budget; the project's own layout checks of all three (9 on the base, 7 on the clip-handling revision, 9 on the clip-status revision); and the hand-off views of all three revisions, rebuilt and held to the committed ones by the sign-off, with the timing models agreeing with the block's own timing on 2,340 of 2,340 port checks of each revision (`make handoff`, model check) and with the sign-off's port slacks on 2,346 of 2,346 (`make handoff-signoff-compare`, run in the clone after run 37).

Open, listed with its figure in `signoff/pending`:

- Electrical limits of the clip-status revision: 2 slew limits are over on one net, the read-data select of the register file's new registers (2.60 and 2.61 ns against 2.507 ns at the slow corner). Its spare nor2 stands by the register port's decode in the south strip and drives about 400 um to the cluster's load multiplexers. The 16 flag nets that failed in release 1.4 now meet every limit. Three mappings of the grid's spares were tried, with a drive-1 cell's unrepeated reach of 800, 400 and 600 um; the first is kept. Closing it needs the select's nor2 from the cluster, or a buffer by the decode's taps, in the mapping.
- The routed spare report: the register file's cluster holds 17 free flip-flops within 50 um of `access_rdata`, 18 needed, because a Metal2 clock wire crosses the output of one of them. The spare outputs that are open are closed to wires while the base is routed; a spare flip-flop's output drives its scan chain and is not. Every other figure passes on the routed base, and all pass on the placed base.
- The spares' power against release 1.3: the base rose by 0.63 mW (15.23 against 14.60 mW), over the 0.4 mW bar. The spare cells and their clock pins take 0.27 mW of it, and the rest lies in the clock tree's tighter balance, which insertion needs with the spare flip-flops as sinks. The base is 0.09 mW under release 1.4.
- Mutants of the base: 25 of 30 caught, 26 needed, tried again in run 37 with the same survivors. The row starts with `tool:` because two survivors are left by the check's own analysis: a test-enable mutant that its set-aside rule covers (the configuration holds `scan_en` at 0), and a mutant on a kit cell whose second input is tied low, which its proof cuts out. Without them the base meets the bar (25 of 28). `make mutant-proof` stands in for the check on these two, and proves the control survivors 90 and 105 on their own units (run 35). The other three reach no port, and each was run alone through every testbench run and survived (run 24).
- The proof of the whole block against the RTL of release 1.2 (`make gating-proof`) ends undecided at its 600 s budget. The wrappers, the only changed files, are proved alone (`make wrapper-proof`), and what only the whole-block proof would show, that no output other than `reg_rdata` uses read data before a macro's first read, rests on the testbench.

Known weaknesses: the proof of control survivor 90 argues from the RTL, without a proof, that the mutant's own power-up value reaches no register, and the equivalence check of the whole block decided neither survivor (run 35). The clock tree's insertion and SRAM leads vary by about 0.2 ns from one placement to the next, and runs 36a to 36l each needed a change for a tree or lead that a placement of the spares had moved (run 36 record). The clip flags of the clip-handling revision take leaves 59 to 159 um from their logic, farther than the plan's 50 um, and the revision meets its timing with them. The words run reaches every read-data bit of every SRAM but four sign bits of the estimate memory, and not every address and write-data bit of the capture, estimate and correction memories (run 24). The sign-off's power check charges each SRAM access from the separate duties of its enables, which reads the SRAM clock pins low (run 21 record); the targets are the sign-off's figures.

Not run: the kit's density rules. The block is delivered without metal fill, and the chip's fill and density check are done at chip integration (implementation plan, Metal fill and density). The release run of the base was not made, because its mutants check is open, and that of the clip-status revision was not made, because its electrical check is open.

The RTL is at three lanes, with the outline given above.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (lock, design, bench, coverage, mutants) of the base and of both revisions, the SRAM wrapper proofs and their bad case, the bad case of the whole-block gating proof, the flow through placement with its floorplan checks, the spare report and its two bad cases, the equivalence check, the early sign-off run, the four-state reset check, the scan shift simulation, the SRAM pin register check and the SRAM hold assertion's bad case, and ends with a line `N passed, N failed`. It took 19.7 minutes (20 of 20 steps) on a clean clone of fc96f20 with an empty HOME, beside the running sign-off of run 37, and 19.4 minutes on a clean clone of 0ed4943, the first README commit of the release.

`make signoff` builds the base to GDS and its hand-off views, runs the project's own layout checks (clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers, mutant stand-in proofs, SRAM wrapper proofs, the full proof of the final netlist), the spare report on the routed base and the whole sign-off, then does the same for the clip-handling revision and for the clip-status revision (whose own checks add the frozen comparison and the cluster check), then the revisions' equivalence checks and the power report by phase on all three final layouts (`make release-checks`), and fails if any fails; `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. On a clean clone it took 152 minutes (run 37). Other targets: `make synth`, `place`, `cts`, `route`, `gds` (each stage is redone when the content of its inputs changes), `make spare-report` (on the placed base, or `SPARE_DEF=` another DEF), `make spare-report-routed`, `make release-checks`, `make handoff` (the chip's views of a revision, `REVISION=homespun_cal_eco` or `homespun_cal_eco2`), `make handoff-signoff-compare`, `make equivalence`, `make final-equivalence`, `make mutant-proof`, `make wrapper-proof`, `make gating-proof`, `make power-report POWER_STAGE=6_final`, `make sim` and `make sim-four-state` (the testbench), `make unit`, `make picture`, the clip-handling revision's `make eco-rtl`, `eco-function`, `eco-layout`, `eco-equivalence`, `eco-signoff-checks` and `eco-signoff`, and the clip-status revision's `make eco2-rtl`, `eco2-sim`, `eco2-function`, `eco2-layout` (the metal-only change on the routed clip-handling revision), `eco2-equivalence`, `eco2-signoff-checks`, `eco2-checks-bad` and `eco2-signoff`.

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
