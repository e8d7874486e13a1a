Trial synthesis and the lane count
==================================

The RTL at commit 0e27b4a was synthesized whole at the slow corner (1.08 V, 125 C) with the project's synthesis script and the functional constraints, once for each lane count from 2 to 6. Registers are kept as written and the hierarchy is kept in place, so that the counts can be read by unit.

Two counts are given. The sign-off's size figure (``logic_cells``) counts every standard cell except buffers and tie cells. The synthesis report also sets inverters apart, so its figure is lower.

=====  ============================  ====================  =========  =======  ==========
LANES  logic cells (sign-off count)  report, no inverters  all cells  buffers  correlator
=====  ============================  ====================  =========  =======  ==========
2      30,098                        26,658                31,716     1,604    6,414
3      33,404                        29,510                35,197     1,779    9,171
4      36,814                        32,632                38,745     1,917    11,945
5      40,159                        35,574                42,241     2,068    14,824
6      43,041                        38,321                45,362     2,307    17,546
=====  ============================  ====================  =========  =======  ==========

Each lane adds about 3,300 logic cells. By the sign-off's count, three lanes (33,404) come nearest the planned 32,000, so ``LANES`` is 3. The first reading of this table used the report's count, which gave four lanes. It was replaced once the first whole sign-off run showed that the project's size figure keeps the inverters (36,814 logic cells at four lanes).

By unit at three lanes (report counts, buffers and inverters apart, from the flow's synthesis of the committed RTL):

============  ===========  =====================  ======  ==============
unit          logic cells  buffers and inverters  macros  plan
============  ===========  =====================  ======  ==============
correlator    9,171        1,730                  8       15,800
renormalizer  9,421        1,407                  1       5,000
solver        8,387        1,591                  1       6,000
capture       1,110        458                    4       1,200
registers     630          236                    0       2,000
estimate      406          160                    1       with SRAM-side
bridge        219          65                     0       with registers
sequencer     141          24                     0       600
other         25           16                     0
total         29,510       5,687                  15      about 32,000
============  ===========  =====================  ======  ==============

The lanes came in under the plan's figure (about 3,300 logic cells a lane against 3,500), and the solver and the renormalizer came in over it. The kit has no full-adder cell, so every partial-product bit costs about five cells. The renormalizer sends one weight a cycle and needs the equivalent of four 16 x 16 and two 19 x 24 products for it. The solver's folded CORDIC has 34-bit x and y paths, split into two register stages to meet the clock. The plan's per-unit figures were estimates and are replaced by this table. Nothing was added or removed to reach a size.

Three lanes correlate in 11 code groups, 22,528 cycles. The testbench's workload at three lanes measures an update time of 23,914 cycles, 1,386 of them outside correlation, against the bound of 2,116.
