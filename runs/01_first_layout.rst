Run 01: first layout of the complete RTL
========================================

The first run on the complete RTL (commit 0f74362, four lanes) went from
synthesis to GDS on an outline of 2127.84 x 1519.56 um, derived from a
synthesis of the renormalizer before its last change (38,635 cells). This run's
synthesis gave 38,745 cells, of which 6,113 are buffers and inverters that
placement removes and rebuilds.

Placement met the clock with margin, and the worst path of every unit had
positive slack. Global routing cost the correlator most, because its lanes
sit between the two reference rows and their partial products cross the
channel::

  u_correlator      0.594    0.000      0  u_correlator.g_bank[1].u_ref.read_data[10]$_DFF_P_/D
  u_solver          0.788    0.000      0  u_solver.u_cordic.back_value[87]$_DFF_P_/D
  [INFO GRT-9011] Tightest area (590.4, 878.4) (619.2, 907.2) um: 116% of what detailed routing can fill

The tightest area is the broadcast channel between the capture column and
reference bank 0, where the capture sample enters the lanes.

SRAM clock lead
---------------

The tree builder balances the macro clock pins with the registers, so after
the tree every macro ran only 0.14 to 0.23 ns ahead of the registers at its
pins. Moving each macro clock pin straight to an earlier net of its tree gave
leads from 0.36 to 1.02 ns, because the tree's levels are 0.2 to 0.4 ns apart.
The clock stage therefore also tries each earlier net through one buffer of
three sizes at the macro pin, and keeps the way nearest 0.7 ns. All 15 macros
then lay between 0.66 and 0.76 ns.

Extraction rules
----------------

The kit ships pattern rules and three corner files for the extractor. The
corner files gave twice the net capacitance of the pattern rules and gate
delays of over a nanosecond on short nets, so that the routed design missed
the clock by 6 ns, against a margin of 0.2 ns with the pattern rules:

=============================  ==========  ==========  ==========
Rules                          WNS (ns)    TNS (ns)    Hold (ns)
=============================  ==========  ==========  ==========
``ihp-sg13g2.max.magic.rules``  -6.128     -2161.271   -0.001
``IHP_rcx_patterns.rules``      +0.202        0.000    +0.057
=============================  ==========  ==========  ==========

The final stage extracts with the pattern rules for every corner. These
figures are estimates, because sign-off extracts the layout itself.

Not checked
-----------

Sign-off was not run, because its design description did not exist yet.
