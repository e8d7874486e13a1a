Trial synthesis and the lane count
==================================

The RTL at commit 0e27b4a was synthesized whole at the slow corner (1.08 V, 125 C) with the project's synthesis script and the functional constraints, once for each lane count from 2 to 6. Registers are kept as written and the hierarchy is kept in place, so that the counts can be read by unit. Cells are counted without buffers and inverters, as the size figure of the sign-off is, and the buffers are listed apart.

=====  ===========  ==========  =======  ==============
LANES  logic cells  correlator  buffers  area (um2)
=====  ===========  ==========  =======  ==============
2      26,658       6,414       5,058    1,424,674
3      29,510       9,171       5,687    1,472,058
4      32,632       11,945      6,113    1,521,632
5      35,574       14,824      6,667    1,568,798
6      38,321       17,546      7,041    1,614,303
=====  ===========  ==========  =======  ==============

Each lane adds about 2,900 logic cells. Four lanes give 32,632 logic cells, the value nearest the planned 32,000, so ``LANES`` stays at 4, as planned. The area includes the 961,660 um2 of the 15 macros.

By unit at four lanes:

=============  ===========  =======  ======  ==========
unit           logic cells  buffers  macros  plan
=============  ===========  =======  ======  ==========
correlator     11,945       2,149    8       15,800
renormalizer   9,407        1,398    1       5,000
solver         8,667        1,693    1       6,000
capture        1,111        459      4       1,200
registers      660          212      0       2,000
estimate       460          105      1       with SRAM-side
bridge         219          68       0       with registers
sequencer      138          16       0       600
other          25           13       0
total          32,632       6,113    15      about 32,000
=============  ===========  =======  ======  ==========

The lanes came in under the plan's figure (about 2,900 logic cells a lane against 3,500), and the solver and the renormalizer came in over it. The kit has no full-adder cell, so every partial-product bit costs about five cells. The renormalizer sends one weight a cycle and needs the equivalent of four 16 x 16 and two 19 x 24 products for it. The solver's folded CORDIC has 34-bit x and y paths, split into two register stages to meet the clock. The plan's per-unit figures were estimates and are replaced by this table. Nothing was added or removed to reach a size.

The synthesis estimate of the worst setup slack at 8.333 ns is +0.046 ns, in the renormalizer's product (``u_renorm`` weight to ``low_q``), followed by a lane product in the correlator (+0.097 ns). Placement timing is recorded with the flow runs.
