Run 03: delay cells for the SRAM clock lead
===========================================

Run 02 left the estimate memory at 0.544 ns and the correction memory at
0.553 ns of clock lead, against 0.6 to 0.8 ns. Along the estimate memory's
tree the nets were::

  clknet_3_2_0_clk_core   loads 7  arrival 5.445
  clknet_leaf_1_clk_core  loads 8  arrival 5.048
  clknet_1_0__f_clk_core  loads 4  arrival 4.682

The net in between was full, and the one above it is 0.76 ns earlier than the
net taken, so even the weakest buffer at the macro pin put the lead above
1 ns. The lead step now also tries the kit's two shorter delay cells at the
pin. Only the macros whose buffers could not reach the window take them.

=================================  ==============  ==============
Macro                              Run 02 lead     Run 03 lead
=================================  ==============  ==============
``u_estimate.u_mem.u_sram``        0.544 ns        0.738 ns
``u_solver.u_corr_mem.u_sram``     0.553 ns        0.744 ns
``u_renorm.u_nominal_mem.u_sram``  0.621 ns        0.714 ns
Macros outside 0.6 to 0.8 ns       2               0
Final setup WNS, slow              +0.593 ns       +0.425 ns
Final hold WNS, fast               +0.068 ns       +0.013 ns
=================================  ==============  ==============

The three memories on delay cells share one upper net, so its four loads became
seven. The worst setup path is still a lane's partial product
(``u_correlator.g_lane[2].u_lane.product_qq[22]``, +0.425 ns), and hold keeps
only 13 ps after routing, because the router's hold repair works to a 0.1 ns
margin on estimated parasitics and the extracted ones are a little faster.

Failed or not checked
---------------------

A delay cell in a clock path varies more over the corners than a buffer. The
lead was measured at the slow corner only, as the plan asks; the fast corner's
lead was not measured. Sign-off was not run.
