..
   ==========================================================================
   compact_build.rst
   First builds of the compact derivative
   ==========================================================================

=====================================================
Runs compact-1 to compact-3: First Builds
=====================================================

The first builds of the compact derivative took the floorplan of the
global-route probes (``compact_probes.rst``, probes c and d) through the
whole flow with ``make compact-views`` at 6 threads, in the working trees
that commits 02f4677 and its successor hold.

1 Run compact-1: the gate for detailed routing
==============================================

Global routing left no overflowing edge, and its two repair rounds took
the worst setup slack from -4.967 ns to +0.298 and +0.450 ns. Antenna
repair then inserted 363 diodes, against 2 in release 1.3's global
routing, and the stage stopped at its gate for detailed routing:

.. code-block:: text

   [INFO GRT-0015] Inserted 356 diodes.
   [INFO GRT-0015] Inserted 7 diodes.
   Error: global_route.tcl, 132 global routing leaves 0 overflowing edges and 0.045 ns of setup slack

The worst path ran from the core reset synchronizer through the reset tree
into the enable of SISO A's clock gate, whose clock pin stood at 0.926 ns,
with 2.0 ns in one ``sg13g2_nand2_1`` on a long net. The repair rounds aim
past the gate by an allowance for the diodes, 0.2 ns from release 1.3's
trial, and these diodes took 0.405 ns. More of the derivative's routes
stay on Metal2 and Metal3, whose smaller track shares the probes chose, so
more long runs reach a gate without a higher layer. The allowance became a
setting, 0.45 ns for the derivative.

2 Run compact-2: detailed routing
=================================

With the allowance, the repair rounds reached +0.404 and +0.650 ns, and
antenna repair (382 and 18 diodes) left +0.357 ns with no overflow at the
gate. Detailed routing took 2,975 s, with three rounds of antenna repair
(226, 15 and 4 nets), and ended with no router or antenna violation. The
extracted timing after it read:

.. code-block:: text

   Router violations 0
   Antenna violations 0 after 3 repair rounds
   clk        slow  mean 2.432  min 2.137  max 3.182  spread 1.045 ns  (7854 registers)
   slow  u_e3.u_sram.u_macro/A_CLK                    arrival 1.105  advance 1.327 ns
   slow  setup WNS  -0.226 TNS    -0.286   hold WNS  -0.320 TNS    -5.561 ns
   fast  setup WNS   3.590 TNS     0.000   hold WNS  -0.340 TNS   -20.428 ns

The clock trees came out of routing well past their estimates. With
placement estimates the database's latest register stood at 2.290 ns and
the spread was 0.309 ns; routed, 1,778 of the 7,854 registers arrive after
2.7 ns, the latest at 3.182 ns, and the SRAM pins lead the later mean by
up to 1.33 ns, above the 1.2 ns bound. Tracing the latest register back
to the port found long stages round the channel buffers. The builder had
put trunk and delay buffers
(``clkbuf_2_2_0_clk``, ``delaybuf_34_clk`` and ``delaybuf_35_clk``) in the
channel between the channel buffers, whose only way out is its mouth to
the west, and three spare clusters stood in it too. A leaf at 423 um
drove spare cluster 17's clock gate at 714 um in the channel over a route
round C1, 0.75 ns for one stage:

.. code-block:: text

   spare_clock_gate_17_1    sg13g2_slgcp_1  at 1772.2  714.4  arrival 2.925
   clkbuf_leaf_17_clk       sg13g2_buf_4    at 1585.9  423.4  arrival 2.179
   delaybuf_36_clk          sg13g2_buf_16   at 1299.4  423.4  arrival 1.684
   delaybuf_35_clk          sg13g2_buf_8    at 1284.5  710.6  arrival 1.327
   clkbuf_2_2_0_clk         sg13g2_buf_8    at 1253.8  710.6  arrival 0.949

In release 1.3 the channel lay under the notch at the east edge, out of
the trees' way. In the derivative it stands in the middle of the east
edge, across the paths from the clock pin to the east half of the block,
which made it the first suspect.

The ECO stage's three rounds (1,450, 710 and 414 s) then closed setup and
hold on the flow's extraction, and the final database and GDS were
written. The final database holds 41,602 instances, fill and decap left
out, and 883,390 um2 of cells, 64.60% of the core with the macros, against
the plan's estimate of 63.6% and the 68% that routes:

.. code-block:: text

   After the ECO
   slow  setup WNS   0.134 TNS     0.000   hold WNS   0.165 TNS     0.000 ns
   fast  setup WNS   3.355 TNS     0.000   hold WNS   0.050 TNS     0.000 ns
   5 slew, capacitance and fanout violations
   clk        slow  mean 2.435  min 2.083  max 3.227  spread 1.143 ns  (7854 registers)

The views then stopped at the spare map, whose check failed on all 43
spare clock gates:

.. code-block:: text

   FAIL  every free spare is tied, open and placed as planned, 0 in use
     {spare_clock_gate_33_1: clocks clkbuf_0_spare_clock_gate_33_1_net, not the cluster's flop cells} ...

The tree builder had built a tree of two buffers below each spare gate
for its three flip-flops a few microns away, which adds 86 buffers and
about 0.26 ns to each spare flip-flop's clock, and the spare flip-flops
were the latest registers of the block. The plan has each gate drive its
flip-flops directly. The installed tree builder has no ``-skip_nets``
(STA-0562 in a trial of the clock-tree stage), so the stage must give it
the list of nets to build (``-clk_nets``): the clock ports' nets and every
gated net but the spare gates'. That is the next build's change, with the
clock nets' layers.

3 Run compact-3: trunk buffers out of the channel
=================================================

Run compact-3 tried a fix in a scratch copy at 4 threads, through global
routing: the clock-tree stage moved every tree buffer in the channel that
drove a load outside it to just west of the mouth, before the trees were
trimmed and balanced. It moved nine (``clkbuf_2_2_0_clk``,
``clkbuf_2_3_0_clk``, four ``clkbuf_5_*_0_clk_regs`` and three delay
buffers). The trees met their estimate after the stage as before (latest
register 2.280 ns at slow), but global routing's extraction put them
later than compact-2's:

.. code-block:: text

   compact-2  clk  slow  mean 2.295  min 2.033  max 2.952  spread 0.919 ns
   compact-3  clk  slow  mean 2.565  min 2.177  max 3.494  spread 1.317 ns

The buffers in the channel are therefore not the cause, or not the only
one, and the move was taken out again. The lateness grows between the
trees' placement estimate and the routed extraction in both runs. A count
of the clock nets' wires in compact-2's routed DEF against the boxes of
their pins, beside release 1.3's, reads:

=====================================  ==================  ==================
Figure                                 Release 1.3         Run compact-2
=====================================  ==================  ==================
Clock nets                             1,551               1,744
Routed length over pin boxes           1.21                1.23
Routed on Metal2 and Metal3            90%                 88%
Worst net, routed over box             2.34                3.58
=====================================  ==================  ==================

The trees route as long in sum as release 1.3's, but a few of their nets
run three to four times their box (``clknet_5_29_0_clk_regs``, 1,388 um
for 388 um, and ``clknet_6_42__leaf_u_siso_b.gated_clk``, 1,827 um for
515 um), nearly all on the resistive Metal2 and Metal3. Those nets and the
layers that the trees may take are the next build's subject.

4 Spare clusters in the channel
===============================

The spare clusters stay in the channel. A placed trial that kept them out
of the channel's soft blockage, as out of a macro's halo, placed 27
clusters in place of 33 and left the channel's pin-side registers 465 um
from the nearest cluster (``u_channel_store.capture1[19]``), against the
plan's 300 um, so the spare check failed and the keep-out was dropped. The
clock of the three clusters in the channel is left to the next build's
trees.
