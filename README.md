# Homespun-CAL

Homespun-CAL is the closed-loop broad-beam calibration corrector of a 64-branch massive-MIMO radio unit. It measures every transmit branch through two coupler-path receivers, correlates 8 calibration subbands against each branch's 128-chip code, fits a phase offset and a delay per branch, smooths them into a correction, and sends 512 corrected and renormalized beam weights to the beamformer. It is implemented flat, as one level `homespun_cal`, in IHP SG13G2 at 120 MHz with four correlator lanes and 15 single-port SRAMs.

<img src="doc/layout_final.png" alt="routed layout" width="420">

The picture shows the routed design of layout run 04 (macros and the wiring on Metal2 to Metal4; the keep-out is the empty northeast corner), drawn by `make picture`.

## Targets and results

Figures are from commit 5353947 and the runs named in the last column. Nothing is signed off yet: the whole sign-off run has not been made on the layout.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | 8.333 ns, setup slack >= 0 | +0.192 ns (sign-off timing check only) | layout run 04 |
| hold, fast corner, 50 ps | >= 0 | +0.016 ns (sign-off timing check only) | layout run 04 |
| register clock | 33.333 ns, asynchronous | timed with the crossing bounds | layout run 04 |
| modes | functional and scan shift (25 MHz) | both timed and repaired | layout run 04 |
| update time at four lanes | 18,500 cycles after a complete capture | 17,948 cycles | testbench, workload run |
| cycles outside correlation | at most 2,116 | 1,564 (1,378 to 1,822 at 2 to 6 lanes) | testbench, LANES regression |
| cells | about 32,000 | 32,632 logic cells, 6,113 buffers, at LANES = 4 | trial synthesis |
| outline | about 1.4 : 1, 53% starting utilization | 2133.12 x 1523.34 um, 52.4% | layout run 02 |
| keep-out, northeast | about a tenth of the outline | 674.40 x 480.06 um, empty | floorplan check |
| pins | capture west, weights east, register port south | as specified | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | floorplan check |
| scan | full scan, 16 chains | 4,882 flip-flops, 15 chains of 316 or 317 in `clk_core`, 134 in `clk_reg` | scan shift simulation |
| static IR drop | 3% per rail | not measured yet | |
| DRC and LVS | no violation | router: 0 violations; kit decks not run yet | layout run 04 |

## Status

Closed: the specification, the reference model, the RTL at full size, the self-checking testbench (7 runs, every weight checked against the model, coverage 99.7% of lines and 99.1% of branches), the constraints of both modes, and the flow from synthesis to GDS, whose placed design passes the floorplan checks, the equivalence check against the RTL and the early sign-off run.

Open:

- The whole `signoff run` on the routed layout has not been made, so DRC, LVS, power, IR drop and the final timing are unjudged.
- Mutants: 25 of 30 drawn mutants are caught, one short of the bar (`tb/pending` gives the five survivors, none of which changes a reachable output).
- The clip-handling revision (the functional ECO) is not started.

## Using it

The test command, which CI runs, is:

    make ci

It runs the model's tests, the unit testbenches, the sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement with its floorplan checks, the equivalence check, the early sign-off run, the four-state reset check and the scan shift simulation, and ends with a line `N passed, N failed`. It takes about 10 minutes.

Other targets: `make equivalence`, `make synth`, `place`, `cts`, `route`, `gds` (each stage is redone when the content of its inputs changes), `make sim` and `make sim-four-state` (the testbench), `make signoff` (the whole sign-off on the routed layout), `make picture`.

The project needs the installed `signoff` command, which is its sign-off, the four tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout, Yosys, and Python 3 with NumPy and pytest. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | plan (specification, floorplan and clocking), interface, constraints, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | top-level testbench, its cases and generator, unit testbenches, reset and scan checks |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | the layout scripts, with the block's settings in `flow/homespun_cal/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of layout runs and a record of each run that decided something |
