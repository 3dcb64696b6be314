..
   ==========================================================================
   integration.rst
   Notes for placing the decoder macro in the receiver
   ==========================================================================

=====================================
HCCC Decoder Macro: Integration Notes
=====================================

1 Placement
===========

The receiver places four instances of ``hccc_decoder`` in a row, abutted west
to east, all in orientation R0. The chain inputs of an instance are on its
west edge and its chain outputs on its east edge, on Metal3 at identical
offsets, so each output pin meets the matching input pin of the east
neighbour at the shared edge with no routing at the top. The north-east notch
of each instance holds the top's frame-buffer SRAM for that instance, and the
macro must draw nothing there. The LEF states the notch as the macro's outline
less the notch. The outline is frozen, and its size and the notch's position
are given in the specification, section 9.

The layout figures below come from run release-1.3, from which release 1.3
is built. Its LEF equals release 1.0's, so the outline, notch, pins and
supply straps are those of release 1.0 (runs closure and clean). Release
1.5 is a new layout with the same LEF. Section 9.2 gives its figures where
they differ from release 1.3's: clock insertion, abutment, port slack,
power, IR drop and scan chains. A top that takes release 1.5 reads those
in place of the release-1.3 figures of sections 3, 6 and 7.

The west inputs of the first instance and the east outputs of the last are
driven and loaded by the top. An unused chain input must be tied inactive
(``llr_in_valid`` and ``dec_in_valid`` at 0), and an unused chain output's
ready must be tied to 1.

1.1 Notch and keep-out
----------------------

The notch is the floorplan's placement blockage at the north-east corner. Its
corners are given below in the macro's own coordinates.

=================================  =========================
Figure                             Value
=================================  =========================
Outline (LEF SIZE)                 2,138.88 x 1,644.30 um
Notch, south-west corner           1,496.16 um, 1,065.96 um
Notch, north-east corner           2,138.88 um, 1,644.30 um
Notch size                         642.72 x 578.34 um
=================================  =========================

In the row, the notch of instance i (i = 0 to 3 from the west) starts at
x = 2,138.88 i + 1,496.16 um. The macro's own routing obstructions start
0.82 um inside the notch on every layer, which left the macro's router a
0.82 um strip along the notch edges. The layout check searches that strip
as part of the notch.

The top treats the notch edges as the edges of a hard macro. Its shapes in
the notch, the frame-buffer SRAM included, stay inside the notch rectangle
and keep the kit's spacing for each layer from the west and south edges. The
LEF obstructs Metal1 to TopMetal1, the vias between them included, over the
whole outline outside the notch, so the top places and routes nothing there
on those layers. TopVia2 and TopMetal2 belong to the top over the whole
macro, notch included. The layout check of run release-1.3 found no shape drawn
in the notch.

2 Pins
======

Every signal pin is a rectangle on the macro's edge, 0.20 um wide and 1.00 um
deep. The table gives each pin's centre along its edge from the macro's
south-west corner, as x on the south edge and as y on the west and east
edges. Bit n of a bus lies at the first offset plus n pitches. The offsets
are those of release 1.0's LEF, which the frozen floorplan fixes and release
1.1 keeps.

The budget is the time that the top may use outside the macro in the
functional mode, measured from the clock at the macro's registers
(section 3.1). The minimum delay outside is 0 ns at every port but the
resets, and in shift mode every chain, AXI4-Lite and scan port has 20 ns at
50 ns. The budgets assume that an ``sg13g2_buf_4`` drives each input and an
``sg13g2_buf_8`` each clock, with 10 fF on each chain output and 20 fF on
each AXI4-Lite and scan output. Between abutted instances the chain ports
meet directly, so the chain budgets apply only at the ends of the row.

====================  ====  =====  ======  ====================  ==========  ========================
Port                  Dir   Edge   Layer   Offset, pitch (um)    Clock       Budget (ns)
====================  ====  =====  ======  ====================  ==========  ========================
clk                   in    South  Metal2  1,068.00              (clock)     Clock
s_axi_aclk            in    South  Metal2  1,071.36              (clock)     Clock
rst_n                 in    South  Metal2  1,064.64              clk         8.0 at most, no hold  
s_axi_aresetn         in    South  Metal2  1,074.72              s_axi_aclk  16.0 at most, no hold 
test_mode             in    South  Metal2  1,061.28              clk         3.3
scan_en               in    South  Metal2  1,078.08              clk         3.3
scan_in[7:0]          in    South  Metal2  1,034.40, 3.36        clk         3.3
scan_out[7:0]         out   South  Metal2  1,081.44, 3.36        clk         3.3
s_axi_awvalid         in    South  Metal2  859.68                s_axi_aclk  9.0
s_axi_awready         out   South  Metal2  863.04                s_axi_aclk  9.0
s_axi_awaddr[7:0]     in    South  Metal2  866.40, 3.36          s_axi_aclk  9.0
s_axi_wvalid          in    South  Metal2  893.28                s_axi_aclk  9.0
s_axi_wready          out   South  Metal2  896.64                s_axi_aclk  9.0
s_axi_wdata[31:0]     in    South  Metal2  900.00, 3.36          s_axi_aclk  9.0
s_axi_wstrb[3:0]      in    South  Metal2  1,007.52, 3.36        s_axi_aclk  9.0
s_axi_bvalid          out   South  Metal2  1,020.96              s_axi_aclk  9.0
s_axi_bready          in    South  Metal2  1,024.32              s_axi_aclk  9.0
s_axi_bresp[1:0]      out   South  Metal2  1,027.68, 3.36        s_axi_aclk  9.0
s_axi_arvalid         in    South  Metal2  1,108.32              s_axi_aclk  9.0
s_axi_arready         out   South  Metal2  1,111.68              s_axi_aclk  9.0
s_axi_araddr[7:0]     in    South  Metal2  1,115.04, 3.36        s_axi_aclk  9.0
s_axi_rvalid          out   South  Metal2  1,141.92              s_axi_aclk  9.0
s_axi_rready          in    South  Metal2  1,145.28              s_axi_aclk  9.0
s_axi_rdata[31:0]     out   South  Metal2  1,148.64, 3.36        s_axi_aclk  9.0
s_axi_rresp[1:0]      out   South  Metal2  1,256.16, 3.36        s_axi_aclk  9.0
llr_in_valid          in    West   Metal3  315.42                clk         3.3
llr_in_ready          out   West   Metal3  318.36                clk         3.3
llr_in_data[23:0]     in    West   Metal3  321.30, 2.94          clk         3.3
llr_in_first          in    West   Metal3  391.86                clk         3.3
llr_in_tag[1:0]       in    West   Metal3  394.80, 2.94          clk         3.3
dec_in_valid          in    West   Metal3  400.68                clk         3.3
dec_in_ready          out   West   Metal3  403.62                clk         3.3
dec_in_data[7:0]      in    West   Metal3  406.56, 2.94          clk         3.3
dec_in_first          in    West   Metal3  430.08                clk         3.3
dec_in_last           in    West   Metal3  433.02                clk         3.3
dec_in_tag[1:0]       in    West   Metal3  435.96, 2.94          clk         3.3
llr_out_valid         out   East   Metal3  315.42                clk         3.3
llr_out_ready         in    East   Metal3  318.36                clk         3.3
llr_out_data[23:0]    out   East   Metal3  321.30, 2.94          clk         3.3
llr_out_first         out   East   Metal3  391.86                clk         3.3
llr_out_tag[1:0]      out   East   Metal3  394.80, 2.94          clk         3.3
dec_out_valid         out   East   Metal3  400.68                clk         3.3
dec_out_ready         in    East   Metal3  403.62                clk         3.3
dec_out_data[7:0]     out   East   Metal3  406.56, 2.94          clk         3.3
dec_out_first         out   East   Metal3  430.08                clk         3.3
dec_out_last          out   East   Metal3  433.02                clk         3.3
dec_out_tag[1:0]      out   East   Metal3  435.96, 2.94          clk         3.3
====================  ====  =====  ======  ====================  ==========  ========================

``scan_in[7]`` and ``scan_out[7]`` are on ``s_axi_aclk``, the other scan
ports on ``clk``. ``test_mode`` and ``scan_en`` are held at 0 in the
functional mode. VDD and VSS are described in section 6.

3 Clocks
========

``clk`` and ``s_axi_aclk`` enter on the south edge. ``s_axi_aclk`` must be
``clk`` divided by two, with each rising edge within 0.5 ns of the coincident
rising edge of ``clk`` at the macro's pins, at every corner. The macro's
timing closes only inside that window, which its constraints state as source
latency. In shift mode both clocks are driven from the tester at 50 ns and the
divider is bypassed.

The macro's own clock trees have an insertion delay of at most 2.7 ns, and
the Liberty models carry it, so the top balances its tree to the macro's clock
pins from the models.

3.1 Insertion delay
-------------------

Each model gives the earliest and the latest path of each clock tree from
its pin (``min_clock_tree_path`` and ``max_clock_tree_path``). The earliest
``clk`` paths end at the SRAM clock pins, which are clocked about 1 ns ahead
of the registers on purpose. The rising-edge figures of the models of run
release-1.3 are given in the following table. They do not depend on the
grade.

=======  ================  ================  ===================  ===================
Corner   clk earliest      clk latest        s_axi_aclk earliest  s_axi_aclk latest
=======  ================  ================  ===================  ===================
slow     1.064 ns          2.302 ns          2.109 ns             2.157 ns
typ      0.677 ns          1.511 ns          1.321 ns             1.351 ns
fast     0.472 ns          1.065 ns          0.899 ns             0.919 ns
=======  ================  ================  ===================  ===================

The port budgets of section 2 are measured from the clock pin of one macro
register, chosen for an arrival at the mean of the tree. On the routed
database of run release-1.3, with its extracted parasitics and without
derates, that mean was 2.425 ns, 1.558 ns and 1.056 ns for ``clk`` and
2.154 ns, 1.348 ns and 0.916 ns for ``s_axi_aclk`` at slow, typical and
fast. The latest ``clk`` register was reached at 2.560 ns at slow, with a
skew of 0.366 ns, 0.272 ns and 0.215 ns over the ``clk`` registers at the
three corners. The SRAM clock pins lead the ``clk`` mean by 0.968 to 1.070
ns at slow, 0.621 to 0.729 ns at typical and 0.407 to 0.507 ns at fast.
Release 1.3's ``clk`` tree is later than release 1.2's (mean 2.312 ns at
slow), since it also clocks the 81 core spare flip-flops, so a top that
balanced to release 1.2's models must take release 1.3's.

The top balances its tree so that its own registers at the chain ends and at
the AXI4-Lite and scan ports see the clock when the macro's registers do,
which is the arrival at the macro's clock pin plus the macro's insertion.
The top's clock tree synthesis must therefore take the insertion from the
models (or be given it as a latency on each macro clock pin), and must not
balance the macro's clock pins with its own registers.

3.2 Abutted instances
---------------------

The ``clk`` pins of neighbouring instances must be balanced to each other,
because every chain signal crosses the shared edge from a register in the
west instance to a register in the east one. The two-instance check times
these crossings with the Liberty models, one clock net at both pins,
0.25 ns setup and 0.05 ns hold uncertainty for the top's skew, and the 5%
derates, at the 125 MHz periods. Its worst setup slack was 3.940 ns at slow
and its worst hold slack 0.369 ns at fast (run release-1.3), so the ``clk``
of an east instance may trail that of its west neighbour by less than
0.369 ns beyond the 0.05 ns uncertainty.

3.3 AXI clock window
--------------------

The window is set at the pins, not at the registers. Inside the macro the
two trees differ (the table of section 3.1), and the models carry that
difference, so the top aligns the rising edge of ``s_axi_aclk`` at each
instance's pin to the coincident rising edge of ``clk`` at the same
instance's pin, within 0.5 ns early or late. The constraints give
``s_axi_aclk`` a source latency of -0.5 ns early and +0.5 ns late, and the
paths between the two domains are timed across that window in one core
period (specification, section 8).

3.4 Speed grades
----------------

A row runs at one grade, 125 MHz (``clk`` at 8.0 ns, ``s_axi_aclk`` at
16.0 ns) or 120 MHz (8.333 ns and 16.666 ns), and the same macro and views
serve both. The port budgets, the AXI clock window of 0.5 ns each way and
the clock insertion of section 3.1 are the same in both grades. The
following table gives the figures that differ. The 125 MHz column comes
from the sign-off of run release-1.3, and the 120 MHz column from the
partial run of the same layout at its periods, with the workload at 8.333
ns. Port slack is the worst of each port group with the budgets of section
2 (``scripts/port_slack.tcl``), setup at slow and hold at fast. Power is
sign-off's, on the workload at the typical corner with the routed
parasitics.

==========================================  ====================  ====================
Figure                                      125 MHz               120 MHz
==========================================  ====================  ====================
Setup slack, worst path at slow             +0.081 ns             +0.414 ns
Hold slack, worst path at fast              +0.051 ns             +0.051 ns
Chain inputs, setup and hold                +1.079, +0.133 ns     +1.412, +0.133 ns
Chain outputs, setup and hold               +3.518, +0.106 ns     +3.851, +0.106 ns
AXI4-Lite inputs, setup and hold            +0.410, +0.051 ns     +1.076, +0.051 ns
AXI4-Lite outputs, setup and hold           +1.853, +0.056 ns     +2.519, +0.056 ns
Power, workload at typical                  55.3 mW               53.0 mW
Static IR drop, worst rail                  1.34 mV (0.111%)      1.28 mV (0.107%)
==========================================  ====================  ====================

Power splits by kind as follows (``scripts/power_split.py`` on sign-off's
power table of each run). Every kind falls with the clock, by 4%, since
the workload runs the same cycles at the longer period.

==========================================  ====================  ====================
Kind                                        125 MHz               120 MHz
==========================================  ====================  ====================
Flip-flops                                  30.02 mW              28.82 mW
Clock tree                                  11.88 mW              11.40 mW
SRAM macros                                 5.00 mW               4.80 mW
Logic from synthesis                        3.45 mW               3.31 mW
Planned buffer trees of wide nets           2.30 mW               2.20 mW
Timing and hold repair                      2.00 mW               1.92 mW
Spare flip-flops                            0.46 mW               0.45 mW
Clock gates                                 0.15 mW               0.14 mW
Total                                       55.25 mW              53.04 mW
==========================================  ====================  ====================

The AXI4-Lite inputs leave the least margin at 125 MHz, since their 9.0 ns
outside budget is fixed while the AXI period shrinks to 16.0 ns.

4 Resets and start-up
=====================

``rst_n`` and ``s_axi_aresetn`` are asynchronous at the pins and are
synchronized inside. Each must be held low for at least 8 core cycles with its
clock running. After both have ended, software writes the frame set and
APPLY, then sets ENABLE by a second APPLY, or in the same one.

Each reset reaches its domain only through a two-stage synchronizer on its
own clock (specification, section 6.2). Its pin is therefore timed only as
a maximum delay of one period of that clock (8.0 ns for ``rst_n`` and
16.0 ns for ``s_axi_aresetn`` at 125 MHz) to the synchronizer, with no hold check, so
the top may assert it at any time. ``test_mode`` bypasses both
synchronizers, so during test the resets act on the registers directly.

5 Tags
======

Each instance must be given its own TAG before frames arrive. Frames for an
instance whose ENABLE is 0 pass east and leave the row, so the top must drop
or count them there. Software changes TAG only between frames (Interface
Specification, section 2.1).

6 Supplies
==========

VDD and VSS are TopMetal1 vertical straps, which the top joins from
TopMetal2. TopMetal2 belongs to the top over the whole macro. The static IR
drop limit of 3% per rail applies to the macro and the top together, so the
top's share is what the macro's own drop leaves.

6.1 Straps
----------

Release 1.0's LEF, which releases 1.1 and 1.2 keep, gives 28 straps of each net as
its supply pins.
They are given in the following table.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Layer and direction              TopMetal1, vertical
Width                            2.2 um
Pitch of one net                 75.6 um
First VSS strap                  x = 22.58 to 24.78 um
First VDD strap                  x = 60.38 to 62.58 um
Extent west of the notch         y = 11.12 to 1,633.18 um (nine VSS straps
                                 from 10.71 um)
Extent east of x = 1,496.16 um   y = 11.12 to 1,065.14 um, below the notch
                                 (9 VDD and 8 VSS straps)
===============================  ==========================================

6.2 Joining from TopMetal2
--------------------------

The top runs horizontal TopMetal2 straps across the macro and joins each
TopMetal1 strap of the same net through TopVia2 where they cross. In the kit
TopMetal2 is at least 2.0 um wide with 2.0 um spacing, and TopVia2 is a
0.9 um cut with 1.06 um spacing and 0.5 um enclosure in both metals. A
2.2 um strap leaves 1.2 um of TopMetal1 inside the enclosure, so each
crossing holds one column of cuts, one cut for every 1.96 um of TopMetal2
width. East of x = 1,496.16 um the straps end at y = 1,065.14 um, so
TopMetal2 straps over the notch do not reach them.

The kit's TM2.bR rule applies to every pair of TopMetal2 lines that run side
by side for more than 50 um where one of them is wider than 5 um. Such lines
must be at least 5 um apart. Horizontal VDD and VSS straps wider than 5 um
therefore need 5 um between them, and so does any other TopMetal2 wire that
runs beside them over the macro. The macro itself draws nothing on TopMetal2,
so the rule concerns only the top's own lines.

6.3 IR-drop share
-----------------

Sign-off's static analysis of run release-1.3, with ideal supplies on the
28 TopMetal1 pin shapes of each net and 55.3 mW of power at 125 MHz, gave a
worst drop of 0.95 mV (0.08%) on VDD and 1.34 mV (0.11%) on VSS. The
requirement is 3% static drop per rail in total, 36 mV at 1.2 V, for the
macro and the top together. The specification gives the macro no share of
its own, so the share left to the top, from its supply to the macro's
straps and through TopMetal2 and TopVia2, is 35.0 mV on VDD and 34.6 mV on
VSS for each instance at that power. Release 1.1 gave 1.32 mV on VDD and
1.26 mV on VSS at 64.4 mW, and release 1.2 1.24 mV and 1.63 mV at 53.5 mW.
Release 1.2's drop on VSS was higher at less power because of where three
trunk buffers of the clock tree sat. The worst point lies in every release
at about (1,300, 669) um, where the Metal1 rails
stop 40 um short of channel buffer C1, so that the current of the last 71 um
of the VSS rail leaves through one via stack at x = 1,233.28 um. Release 1.2
placed three trunk buffers on that rail segment (145 uW, against 105 uW in
release 1.1), and the stack's current rose from 64.7 to 81.4 uA. Moved back
to release 1.1's row in the solver alone, one of them took the drop to
1.30 mV.

7 Scan
======

Every flip-flop is in one of 8 scan chains, each from ``scan_in[n]`` to
``scan_out[n]``. Shift runs at 50 ns (20 MHz) on both clocks with
``test_mode`` and ``scan_en`` at 1 and the clock divider bypassed. Capture
runs at the same period with ``scan_en`` at 0. The top may take up to 20 ns
of the test period outside the macro to switch ``scan_en``, with a minimum
of 0 ns. A full
load takes as many cycles as the longest chain, 1,119 cycles or 56.0 us.
The chain lengths of the final netlist of run release-1.3, spare flip-flops
included, are given below.

=======  ==========  ==========
Chain    Clock       Flip-flops
=======  ==========  ==========
0        clk         1,117
1        clk         1,119
2        clk         1,118
3        clk         1,119
4        clk         1,118
5        clk         1,119
6        clk         1,117
7        s_axi_aclk  228
=======  ==========  ==========

The chains are stitched in the layout (``scan_out`` is 0 in the RTL), so the
order of the flip-flops is that of the netlist view. The project's scan check
shifted a pattern through every chain of that netlist. Only the functional
and the shift modes are constrained. The shift mode also times ``scan_en``
and the capture paths at 50 ns. The tester holds ``rst_n`` and
``s_axi_aresetn`` steady through shift and capture.

8 Hand-off views
================

The views below are built by ``make views`` from the routed database.

===========================  ====================================================
View                         Content
===========================  ====================================================
GDS                          Full layout with the SRAM macros
LEF                          Rectangular SIZE, outline less the notch on
                             OVERLAP, obstructions on Metal1 to TopMetal1 and
                             the vias between them outside the notch, signal
                             pins on Metal2 and Metal3, supply pins on the
                             TopMetal1 straps
Liberty (slow, typ, fast)    Boundary timing and clock insertion, each corner
                             written alone
Netlist                      Final Verilog netlist
SPEF                         Extracted parasitics at each corner
SDC                          The constraints of each mode, functional in
                             ``hccc_decoder.sdc`` and shift in
                             ``hccc_decoder_shift.sdc``
===========================  ====================================================

The Liberty models list VDD and VSS as plain input pins without a supply
role, so a top that reads them must not treat the two as signals.

8.1 TopMetal2
-------------

The LEF states no obstruction and no pin on TopVia2 or TopMetal2. Nothing is
drawn on either layer. The GDS of run release-1.3 holds no shape on them, and
the database holds no wire, via or pin on them. The database does hold one
routing obstruction on every layer over the notch, TopVia2 and TopMetal2
included, from (1,496.98, 1,066.78) um to the die corner. It kept the
macro's own router out of the notch and is not carried into the LEF.

9 Metal-only ECOs
=================

The macro holds 957 spare cells in 27 clusters (specification, section
10), listed with their cell, place, clock and tie cells in
``views/hccc_decoder_spares.csv`` (release 1.5). A change to the macro after the chip's
base layers are fixed is made on them with metal and via masks alone, by
the project's ECO stage on the released database (``make eco-metal`` and
``make eco-signoff``, with the patch, its changed registers and its
settings in ``eco/``). The stage inserts, moves and resizes no cell.
Every net outside the change keeps its wiring, the clock trees included,
but for the few held signal nets that the change's router finds in its
way at pins of the base, which it routes again and names in its splice
report. The ECO is signed off like a release, with the same limits, and
its frozen check holds the base layers, clock trees, pins and outline of
the release.

A change's reach is bounded by the spares of the clusters that it runs
through: each holds four buffers, one strong buffer, three delay cells and
two diodes. The trial change of the rehearsals, seven registers with 60
gates whose sources lie up to 1 mm apart, used up the diodes of the
clusters that it runs through. The stage therefore routes the net of a gate
that is left over the antenna ratio again on Metal2 and Metal3 alone, where
the net is whole with its driver's diffusion. A change of wider spread can
also use up the buffers near its drivers, and its long connections then
miss the slew limit, as in the second rehearsal. It needs its cones placed
over more clusters.

After such an ECO, the top takes the new GDS, netlist, SPEF and Liberty
models, and checks again the following.

* Timing with the new Liberty models and the abutment of two instances.
* LVS and DRC of the top with the new GDS, on the metal and via layers.
* The top's equivalence or simulation against the changed function.

The LEF stays release 1.0's, since the outline, pins, notch and supply
straps do not change, so the top's floorplan, power grid and routing to
the macro stand as they are.

9.1 Release 1.4
---------------

Release 1.4 is release 1.3's layout with a count of dropped frames in
STATUS.DROPPED and ID.VERSION at 0x02 (interface document, section 3),
made as a metal-only change on 64 spares and the spares' buffers, delay
cells and diodes. Software that reads VERSION 0x02 can read DROPPED, which
counts each open frame that an own first drops and changes one cycle after
the drop. Releases 1.0 to 1.3 read VERSION 0x01 and STATUS bits 23:16 as 0.

The top takes the new GDS, netlist, SPEF and Liberty models, and the LEF
stays release 1.0's. In the trial of the change (run dropped-4), the
masks that changed are Metal1 to Metal5 and TopMetal1 with their vias,
since two nets that the change routed again, a spare flip-flop's scan link
and a held net at a pin of the base, had wires on Metal5 and TopMetal1,
which their new routes on Metal1 to Metal4 replace. Every mask below
Metal1 stays release 1.3's. Run release-1.4 made the same change byte
for byte from a fresh clone, so the masks that change are those.

The clock trees are release 1.3's, untouched by the change, so the top's
balance of section 3.1 stands: ``clk`` insertion at slow is 2.564 ns at
the latest register and 2.426 ns on average (release 1.3: 2.560 and
2.425 ns), and the Liberty models give the boundary timing within 0.6 ps
of the extracted layout. The following table gives the figures of both
grades on release 1.4's database, from run release-1.4's sign-off at
125 MHz and its partial run at the 120 MHz grade's periods, with the port
slack of ``scripts/port_slack.tcl`` as above.

==========================================  ====================  ====================
Figure                                      125 MHz               120 MHz
==========================================  ====================  ====================
Setup slack, worst path at slow             +0.072 ns             +0.405 ns
Hold slack, worst path at fast              +0.051 ns             +0.051 ns
Chain inputs, setup and hold                +1.081, +0.133 ns     +1.414, +0.133 ns
Chain outputs, setup and hold               +3.515, +0.107 ns     +3.848, +0.107 ns
AXI4-Lite inputs, setup and hold            +0.406, +0.052 ns     +1.072, +0.052 ns
AXI4-Lite outputs, setup and hold           +1.853, +0.060 ns     +2.519, +0.060 ns
Power, workload at typical                  55.3 mW               53.1 mW
Static IR drop, worst rail                  1.34 mV (0.112%)      1.29 mV (0.107%)
==========================================  ====================  ====================

9.2 Release 1.5
---------------

Release 1.5 is a new layout, not a metal-only change: every cell is placed
again, so every mask changes, and the top takes the new GDS, netlist, SPEF,
Liberty models and SDC files. The LEF stays release 1.0's, so the top's
floorplan, power grid and routing to the macro stand as they are. Its 957
spares are all free, at release 1.3's places, and its spare map equals
release 1.3's. At the ports it differs from release 1.4 as follows
(interface document, sections 1.3 and 3.3).

* STATUS.DECODING and STATUS.FULL_BUFFERS follow the decoder and its two
  buffers: DECODING stays 1 and FULL_BUFFERS counts a frame until its last
  phase 1 ends, whether or not its last byte has left the east edge, and
  FRAME_OPEN plus FULL_BUFFERS never exceeds 2.
* A passing decoded byte accepted while the east port holds a byte leaves
  right after that byte, and no own byte overtakes it.
* ``dec_out_ready`` drives the hard-output FIFO's read side in the same
  cycle. Its budget of section 2 stands, with +0.873 ns of setup slack at
  slow, the least of the chain inputs.
* The shift mode's constraints time ``scan_en`` and the capture paths
  (section 7).

The rising-edge insertion figures of release 1.5's models are given below,
in place of the table of section 3.1.

=======  ================  ================  ===================  ===================
Corner   clk earliest      clk latest        s_axi_aclk earliest  s_axi_aclk latest
=======  ================  ================  ===================  ===================
slow     1.155 ns          2.396 ns          2.323 ns             2.389 ns
typ      0.736 ns          1.551 ns          1.453 ns             1.494 ns
fast     0.515 ns          1.092 ns          0.990 ns             1.016 ns
=======  ================  ================  ===================  ===================

On the routed database, with its extracted parasitics and without derates,
the ``clk`` register mean is 2.480 ns, 1.554 ns and 1.025 ns at slow,
typical and fast, and the latest register is reached at 2.670 ns at slow,
with a skew of 0.417 ns, 0.314 ns and 0.271 ns over the ``clk`` registers.
``s_axi_aclk`` reaches its registers at a mean of 2.388 ns, 1.492 ns and
1.013 ns. The SRAM clock pins lead the ``clk`` mean by 0.959 to 1.022 ns at
slow. Both trees are later than release 1.3's (``clk`` mean 2.425 ns), so a
top that balanced to release 1.3's or 1.4's models must take release 1.5's.
The two-instance check gave a worst setup slack of 3.710 ns at slow and a
worst hold slack of 0.460 ns at fast, so the ``clk`` of an east instance
may trail that of its west neighbour by less than 0.460 ns beyond the
0.05 ns uncertainty.

The following table gives the figures of both grades, from the trial
build's sign-off at 125 MHz and its partial run at the 120 MHz grade's
periods (run release-1.5's layout is the same byte for byte), with the port
slack of ``scripts/port_slack.tcl`` as in section 3.4.

==========================================  ====================  ====================
Figure                                      125 MHz               120 MHz
==========================================  ====================  ====================
Setup slack, worst path at slow             +0.305 ns             +0.638 ns
Hold slack, worst path at fast              +0.051 ns             +0.051 ns
Chain inputs, setup and hold                +0.873, +0.119 ns     +1.206, +0.119 ns
Chain outputs, setup and hold               +3.370, +0.189 ns     +3.703, +0.189 ns
AXI4-Lite inputs, setup and hold            +0.354, +0.051 ns     +1.020, +0.051 ns
AXI4-Lite outputs, setup and hold           +2.026, +0.059 ns     +2.692, +0.059 ns
Shift mode, setup and hold                  +22.465, +0.051 ns    +22.465, +0.051 ns
Power, workload at typical                  55.0 mW               52.8 mW
Static IR drop, worst rail                  1.73 mV (0.144%)      1.66 mV (0.138%)
==========================================  ====================  ====================

Of the 55.0 mW at 125 MHz, sign-off gives 30.27 mW to sequential cells,
12.20 mW to the clock network, 7.56 mW to combinational cells and 4.99 mW
to the SRAM macros. The split by kind of section 3.4 was not made again
for release 1.5.

The scan chains hold 1,119 flip-flops each in chains 0 to 6 and 228 in
chain 7, so a full load takes 1,119 cycles, as in release 1.3, and the
project's scan check shifted a pattern through every chain of release
1.5's netlist.

10 Compact derivative
=====================

The compact derivative has the notched macro's function, ports and
registers in a plain rectangle with no notch (specification, section 12).
Its module and LEF macro keep the name ``hccc_decoder``, since its ports
and function are the notched macro's, so the two footprints share the cell name and a top
takes one of them. A receiver that takes the derivative places its frame
buffers outside the macro row and keeps the notched macro's views out of
its libraries.

The layout figures below come from run compact-2, the derivative's first
routed build, whose clock trees are being reworked (``runs/compact_build.rst``).
The outline, pins and straps follow from the settings and stay with the
rework; the timing, power and IR-drop figures of the derivative will come
from its sign-off run.

=============================================  =====================================
Figure                                         Value
=============================================  =====================================
Outline (LEF SIZE)                             1,915.20 x 1,481.76 um, no notch
Chain pins, west and east edges                Metal3, y = 288.96 to 412.44 um
South pins (AXI4-Lite, clocks, reset, test)    Metal2, x = 747.84 to 1,147.68 um
``clk`` and ``s_axi_aclk``                     x = 956.16 and 959.52 um
VDD and VSS straps (TopMetal1, 2.2 um)         25 each at a 75.6 um pitch, the first
                                               at x = 60.38 and 22.58 um
=============================================  =====================================

The chain pins keep the notched macro's order, layer and 2.94 um pitch,
and the south pins its order, layer and 3.36 um pitch, at other offsets.
Four abutted derivatives meet at their shared edges as the notched
instances do. To take the derivative in place of the notched macro, a top
changes the instance's LEF, GDS, Liberty models, netlist and SPEF, moves
its straps' connections to the derivative's strap positions, places its
frame buffers elsewhere, and balances its tree to the derivative's
insertion delay once it is signed off.

11 Not signed off
=================

The macro is not signed off, because of the one open item below. The
survivors are analysed in the pending list of the sign-off configuration.

====================================  ==========================================================  ============
Item                                  State                                                       Run
====================================  ==========================================================  ============
Mutants                               25 of 30 caught, 26 needed                                  closure
====================================  ==========================================================  ============
