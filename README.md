# Homespun-CAL

Homespun-CAL is the closed-loop broad-beam calibration corrector of a 64-branch massive-MIMO radio unit. It measures every transmit branch through two coupler-path receivers, correlates 8 calibration subbands against each branch's 128-chip code, fits a phase offset and a delay per branch, smooths them into a correction, and sends 512 corrected and renormalized beam weights to the beamformer. It is implemented flat, as one level `homespun_cal`, in IHP SG13G2 at 120 MHz with three correlator lanes and 15 single-port SRAMs.

<img src="doc/layout_final.png" alt="routed layout" width="420">

The picture shows the routed design of run 08 (macros and the wiring on Metal2 to Metal4; the keep-out is the empty northeast corner), drawn by `make picture`.

## Targets and results

Figures are from commit d14c319: the layout of run 08 and the whole sign-off of run 09 (`runs/`), the testbench's workload run and the trial synthesis.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | 8.333 ns, setup slack >= 0 | +0.383 ns (func); +2.171 ns (shift) | sign-off, slack |
| hold, fast corner, 50 ps | >= 0 | +0.062 ns in both modes | sign-off, slack |
| register clock | 33.333 ns, asynchronous | crossings bounded by one core period | sign-off, constrained and crossings |
| modes | functional and scan shift (25 MHz) | both timed at the slow, typical and fast corners | sign-off, slack |
| update time | 2,048 x 11 + 2,116 cycles at three lanes (18,500 at four) | 23,914 cycles | testbench, workload run |
| cycles outside correlation | at most 2,116 | 1,386 (1,378 to 1,822 at 2 to 6 lanes) | testbench, LANES regression |
| cells | about 32,000 | 33,404 logic cells (buffers and ties apart) at LANES = 3 | trial synthesis |
| outline | about 1.4 : 1, 53% starting utilization | 2100.96 x 1500.66 um, 52.9% | plan, Floorplan |
| keep-out, northeast | about a tenth of the outline | 664.32 x 476.28 um, empty on every layer | GDS check |
| pins | capture west, weights east, register port south | as specified | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, nothing on TopMetal2 | floorplan and GDS checks |
| scan | full scan and clock gating | 16 chains, shifted end to end | scan shift simulation |
| clock tree | insertion 2.0 ns, skew 0.3 ns, SRAM lead 0.6 to 0.8 ns | 1.721 ns, 0.203 ns, 12 of 15 leads inside | clock check, run 08 |
| static IR drop | 3% per rail | 0.78 mV (0.06%) at 21.8 mW | sign-off, ir |
| DRC and LVS | no violation | DRC 0 (density rules not run, see below), LVS clean, router 0 | sign-off, drc and lvs |

## Status

The design is not signed off. The whole sign-off of run 09 ends SIGNOFF OPEN: 28 checks pass, and mutants is open on its pending row. The project's own layout checks pass except the SRAM clock lead.

Open items, each listed with its figure in `tb/pending` or `signoff/pending`:

- Mutants: 25 of 30 drawn mutants are caught, one short of the bar. None of the five survivors changes an output that any input sequence reaches.
- The SRAM clock lead of three macros lies outside 0.6 to 0.8 ns at the slow corner (0.587 to 0.826 ns).
- The clip-handling revision exists as an RTL and testbench patch that passes its function checks (`eco/`), and as a layout change of 224 added cells on the routed base (run 12), whose final netlist is proved equal to the patched RTL. Its own layout checks pass except the SRAM clock lead of the base.
- The hand-off views of the base are built by `make handoff`. Those of the clip-handling revision wait for its layout change.

Not run: the kit's density rules. The block is delivered without metal fill, and the chip's fill and density check are done at chip integration (implementation plan, Metal fill and density).

The RTL is frozen at three lanes, with the outline given above.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement with its floorplan checks, the equivalence check, the early sign-off run, the four-state reset check, the scan shift simulation and the SRAM pin register check, and ends with a line `N passed, N failed`. It takes about 10 minutes.

`make signoff` builds the layout to GDS and the hand-off views, runs the project's own layout checks (clock tree, GDS layers, floorplan, scan shift, reset states, SRAM pin registers) and then the whole sign-off, which takes about 45 minutes. Other targets: `make synth`, `place`, `cts`, `route`, `gds` (each stage is redone when the content of its inputs changes), `make handoff` (the chip's views of a revision, about two minutes on the routed layout), `make equivalence`, `make sim` and `make sim-four-state` (the testbench), `make unit`, `make picture`, and the revision's `make eco-rtl`, `make eco-function`, `make eco-layout` (the revision's layout, changed from the base's routed database), `make eco-equivalence`, `make eco-signoff-checks` and `make eco-signoff`.

The project needs the installed `signoff` command, which is its sign-off, the four tools listed in `tools/`, Verilator, OpenROAD, KLayout, Yosys, and Python 3 with NumPy and pytest. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | plan (specification, floorplan and clocking), interface, constraints, design review, clip-handling revision, integration (what the chip needs) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | top-level testbench, its cases and generator, unit testbenches, reset, scan and structure checks |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | the layout scripts, with the block's settings in `flow/homespun_cal/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | the clip-handling revision as a patch on the RTL and testbench |
| `handoff/` | the committed abstract and timing models of each revision, generated by `make handoff` |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | table of layout runs and a record of each run that decided something |
