# Homespun-CAL

Homespun-CAL is the closed-loop broad-beam calibration corrector of a 64-branch massive-MIMO radio unit. It measures every transmit branch through two coupler-path receivers, correlates 8 calibration subbands against each branch's 128-chip code, fits a phase offset and a delay per branch, smooths them into a correction, and sends 512 corrected and renormalized beam weights to the beamformer. It is implemented flat, as one level `homespun_cal`, in IHP SG13G2 at 120 MHz with three correlator lanes and 15 single-port SRAMs. It is delivered in two revisions: the base, and a clip-handling revision made by a layout change script on the routed base.

<img src="doc/layout_final.png" alt="routed layout" width="420">

The picture shows the routed base of run 26b (macros and the wiring on Metal2 to Metal4; the keep-out is the empty northeast corner), drawn by `make picture`.

## Release

Release 1.3 is the commit that carries this README. Its figures come from commit b9634f2: the base laid out in run 26b, the clip-handling revision laid out on it by the change script in run 27c, and `make signoff` on a clean clone of that commit, which rebuilt both from synthesis and signed them off with `--record` (run 28 in `runs/`).

The clip-handling revision is signed off: its whole sign-off ends SIGNOFF PASS with 31 checks passing, and its release run (`signoff run --release`) passes. The base ends SIGNOFF OPEN with the mutants check as its only open check, on a pending row that starts with `tool:` (29 checks passing).

Changes from release 1.2:

- The SRAM wrappers' clock gates are enabled by the access instead of by compares (implementation plan, SRAM pin gates). Address and write data load with each access, and each 16-bit read word in the cycle after a read, so A_DOUT goes straight into its flip-flop and every gate enable comes from a flip-flop or the wrapper's request. The macro holds A_DOUT from one read to the next, as the kit's model shows, and each wrapper asserts it in simulation. This is an RTL change after freeze, made for two findings of release 1.2: the read-word compares set the worst setup paths at the slow corner, and an inverted compare bit lost only loads that no test reached (design review, Pin gates by access).
- A new testbench run (`words`) loads every SRAM word that the ports can reach with values one bit from the one before, for every bit, and checks every result against the model. On the RTL of release 1.2 it kills mutant 11 alone of the eight runs (run 24). The bits that no port can reach are listed in the run 24 record.
- `make wrapper-proof` proves each changed wrapper against its release 1.2 form in SBY, and `make wrapper-proof-bad` shows it failing on a read gate that misses the reads of odd addresses. Both run in CI. The proof of the whole block against release 1.2 (`make gating-proof`) ends undecided and is listed as open.
- Hold repair keeps 0.85 ns of setup slack on the paths that it pads, and the clock tree stage reads the port budgets again on the built tree before its repair, so the renormalizer's `wgt_ready` path is no longer padded for a clock latency it does not have (run 25). The routed clock stage repairs hold once more on the extracted routes, which read the SRAM leads up to 0.1 ns shorter than the global routes (run 26).
- The change script hangs each new flip-flop within 50 um of its clock leaf's driver, in free fill of that leaf, and the base's spare-leaf report counts only the free-clock leaves that drive registers alone (run 27).

## Targets and results

| target | specification | base | clip-handling revision | source |
|---|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | 8.333 ns, setup slack >= 0 | +0.971 ns (func), +1.382 ns (shift) | +0.954 ns (func), +1.380 ns (shift) | sign-off, slack |
| hold, fast corner, 50 ps | >= 0 | +0.120 ns in both modes | +0.120 ns in both modes | sign-off, slack |
| register clock | 33.333 ns, asynchronous | crossings bounded by one core period | the same | sign-off, constrained and crossings |
| modes | functional and scan shift (25 MHz) | both timed at slow, typical and fast, TNS 0 | the same | sign-off, slack |
| workload power, typical corner | release 1.3 target: at most 15.8 mW (base), 15.9 mW (revision) | 14.60 mW | 14.71 mW | sign-off, power |
| update time | 2,048 x 11 + 2,116 cycles at three lanes (18,500 at four) | 23,914 cycles | 23,914 cycles | testbench, workload run |
| cycles outside correlation | at most 2,116 | 1,386 | 1,386 | testbench |
| cells | about 32,000 | 33,340 logic cells at LANES = 3 | 33,458 | sign-off, size |
| outline | about 1.4 : 1, 53% starting utilization, fixed at RTL freeze | 2100.96 x 1500.66 um (3,152,827 um2), 51.6% | the same outline, 51.7% | sign-off, goals |
| keep-out, northeast | about a tenth of the outline | 664.32 x 476.28 um, empty on every layer | the same | GDS check |
| pins | capture west, weights east, register port south | as specified | unchanged | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | the same | floorplan and GDS checks |
| scan | full scan and clock gating | 16 chains, shifted end to end | 16 chains, the 17 new flops in existing chains | scan shift simulation |
| clock tree | insertion 2.0 ns, skew 0.3 ns, SRAM lead 0.6 to 0.8 ns | 1.907 ns, 0.223 ns, leads 0.652 to 0.778 ns, no cell without load | 1.907 ns, 0.224 ns, leads 0.653 to 0.776 ns, no new tree cell | clock check |
| static IR drop | 3% per rail | 0.74 mV (0.06%) at 14.6 mW | 0.74 mV (0.06%) at 14.7 mW | sign-off, ir |
| DRC and LVS | no violation | DRC 0 (density rules not run, see below), LVS clean, router 0 | the same | sign-off, drc and lvs |
| late change | at most 300 instances added or moved | | 208 added, 0 moved, proved equal to the patched RTL | sign-off, frozen and equiv |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 18 of 20 | 26 of 30, 18 of 20 | sign-off, mutants |

Against release 1.2 (sign-off runs 23 and 28, and the power reports of runs 22 and 26b):

| figure | 1.2 base | 1.3 base | 1.2 revision | 1.3 revision |
|---|---|---|---|---|
| setup, func slow / typical / fast | +0.366 / +1.710 / +2.439 ns | +0.971 / +2.232 / +2.820 ns | +0.363 / +1.708 / +2.438 ns | +0.954 / +2.231 / +2.819 ns |
| setup, shift slow / typical / fast | +3.104 / +5.260 / +6.437 ns | +1.382 / +4.291 / +5.874 ns | +3.084 / +5.250 / +6.436 ns | +1.380 / +4.290 / +5.825 ns |
| hold, slow / typical / fast (both modes) | +0.101 / +0.064 / +0.045 ns | +0.304 / +0.202 / +0.120 ns | +0.106 / +0.068 / +0.047 ns | +0.304 / +0.203 / +0.120 ns |
| power, sign-off: total / clock / sequential | 15.50 / 4.30 / 8.01 mW | 14.60 / 3.96 / 7.55 mW | 15.63 / 4.34 / 8.10 mW | 14.71 / 3.98 / 7.64 mW |
| power, sign-off: combinational / macro | 2.42 / 0.77 mW | 2.37 / 0.73 mW | 2.42 / 0.77 mW | 2.37 / 0.73 mW |
| power by phase: register loading / each pass / tail (layout tool's report) | 4.82 / 23.7 / 4.69 mW | 4.65 / 22.2 / 4.63 mW | | |
| clock gates / flip-flops behind them / on the free clock | 60 / 3,811 / 710 | 60 / 3,811 / 725 | 60 / 3,811 / 727 | 60 / 3,811 / 742 |
| enabled share of gated flip-flops, whole run / passes | 15.8% / 34.4% | 13.0% / 28.6% | | |
| clock tree cells: free tree / behind gates / gates | 241 / 914 / 60 | 222 / 930 / 60 | | |
| clock insertion / skew, slow (clock check) | 1.858 / 0.255 ns | 1.907 / 0.223 ns | 1.860 / 0.250 ns | 1.907 / 0.224 ns |
| SRAM leads, slow | 0.619 to 0.777 ns | 0.652 to 0.778 ns | 0.619 to 0.777 ns | 0.653 to 0.776 ns |
| logic / placed cells | 34,486 / 42,994 | 33,340 / 41,968 | 34,589 / 43,240 | 33,458 / 42,176 |
| IR drop | 1.31 mV | 0.74 mV | 1.31 mV | 0.74 mV |
| mutants caught | 24 of 30 | 25 of 30 | 25 of 30 | 26 of 30 |
| late change: added / moved | | | 246 / 0 | 208 / 0 |
| late change: new flip-flop to its leaf's driver | | | 39 to 205 um | 2.4 to 43.6 um |
| late change: clock slew at a new flip-flop, slow | | | not measured | 0.064 to 0.135 ns |
| free sinks on spare leaves: capture writer / estimate write enable | | 61 on 20 leaves / 12 on 2 leaves | | |

The power is that of the workload run at the typical corner. The power by phase and of the tree's parts comes from the project's power report of the base (`make power-report`), which reads the flip-flops' clock pins as the Liberty's conditions give them and so lies under the sign-off's whole figure (run 21 record, Against the sign-off). The 15 new free-clock flip-flops are the wrappers' `read_done`. Shift setup fell by 1.7 ns, to the one-period bound from the held register address to the register file's read data, and stays positive.

## Status

Closed: every check of the clip-handling revision (SIGNOFF PASS and its release run), every timing, electrical, clock, power, layout and function check of the base but the mutants, the release's power, timing, hold, cell and clock targets on both revisions, the project's own layout checks of both (9 on the base: clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers, the mutant stand-in proofs, the wrapper proofs and the full proof of the final netlist; 7 on the revision, with the clock tree change), the late change within its budget, and the hand-off views of both revisions (`make handoff`, integration notes in `doc/integration.rst`), rebuilt and held to the committed ones by the sign-off.

Open, listed with its figure in `signoff/pending`:

- Mutants of the base: 25 of 30 caught, 26 needed. The row starts with `tool:` because two survivors are left by the check's own analysis: a test-enable mutant that its set-aside rule covers (the configuration holds `scan_en` at 0), and a mutant on a kit cell whose second input is tied low, which its proof cuts out. Without them the base meets the bar (25 of 28). `make mutant-proof` stands in for the check on these two. The other three reach no port, and each was run alone through every testbench run and survived (run 24): the inverted clock of the held read-data gate of the register crossing, the solver's no-estimate flag, which only the revision reaches, and the renormalizer's first-branch tag without reset.
- The proof of the whole block against the RTL of release 1.2 (`make gating-proof`) ends undecided at its 600 s budget. The wrappers, the only changed files, are proved alone (`make wrapper-proof`), and what only the whole-block proof would show, that no output other than `reg_rdata` uses read data before a macro's first read, rests on the testbench.

Known weaknesses: the words run reaches every read-data bit of every SRAM but four sign bits of the estimate memory, and not every address and write-data bit of the capture, estimate and correction memories, whose write timing no port sets (run 24). With the gates enabled by the access these pin registers load on every access, so a lost bit there is no longer a compare fault, but the gap is listed. The clip flags hang beside their clock leaves, and the data wire from the capture port's stored sample to each flag runs up to 206 um, with about 4 ns of setup slack. The route stage's hold repair on the extraction pads more than it needs (555 buffers for 11 ends under the margin, run 26). Shift setup at slow fell from +3.10 to +1.38 ns. The sign-off's power check, like OpenROAD's report, charges each SRAM access from the separate duties of its enables, which reads the SRAM clock pins at 0.70 mW where the counted accesses give 5.16 mW (run 21 record); the target is the sign-off's figure, which is met either way.

Not run: the kit's density rules. The block is delivered without metal fill, and the chip's fill and density check are done at chip integration (implementation plan, Metal fill and density). The release run of the base was not made, because its mutants check is open.

The RTL is at three lanes, with the outline given above.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (lock, design, bench, coverage, mutants), the clip-handling revision's function checks, the SRAM wrapper proofs and their bad case, the bad case of the whole-block gating proof, the flow through placement with its floorplan checks, the equivalence check, the early sign-off run, the four-state reset check, the scan shift simulation, the SRAM pin register check and the SRAM hold assertion's bad case, and ends with a line `N passed, N failed`. It took 11.4 minutes (17 of 17 steps) on a clean clone of 31ac651 with an empty HOME.

`make signoff` builds the base to GDS and its hand-off views, runs the project's own layout checks (clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers, mutant stand-in proofs, SRAM wrapper proofs, the full proof of the final netlist) and the whole sign-off, then does the same for the clip-handling revision, and fails if either fails; `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. On a clean clone of b9634f2 it took 87 minutes, exited 0 and rebuilt both final layouts byte for byte as runs 26b and 27c, with the verdicts above (run 28). Other targets: `make synth`, `place`, `cts`, `route`, `gds` (each stage is redone when the content of its inputs changes), `make handoff` (the chip's views of a revision, about two minutes on the routed layout), `make handoff-signoff-compare` (the models against the sign-off's port slacks), `make equivalence`, `make final-equivalence`, `make mutant-proof`, `make wrapper-proof`, `make gating-proof`, `make power-report POWER_STAGE=6_final` (the workload's power by unit, gate, phase and tree level, about six minutes), `make sim` and `make sim-four-state` (the testbench), `make unit`, `make picture`, and the revision's `make eco-rtl`, `make eco-function`, `make eco-layout` (the revision's layout, changed from the base's routed database), `make eco-equivalence`, `make eco-signoff-checks` and `make eco-signoff`.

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
