..
   ==========================================================================
   release_1_3.rst
   Trials of release 1.3, the spare cells and the metal-only ECO
   ==========================================================================

==============================================================================
Runs spare-1 to spare-3, spare-trial, rehearsals 1 to 5 and release-1.3
==============================================================================

Release 1.3 is release 1.2's macro with 957 spare cells in 27 clusters and
a metal-only ECO stage (specification, sections 10 and 11). The RTL, bench,
footprint and constraints are release 1.2's. This record covers the trial
builds, the rehearsals of the ECO and the release run.

Run spare-1 is ``make signoff THREADS=8 SIGNOFF_ARGS="-j 8"`` in the
working checkout at commit 21e7fe9, from synthesis to sign-off, with the own
checks run on a copy of its final database and views. Run rehearsal-1
is ``make eco-metal`` with the trial patch of ``eco/`` on that database. Its
routing did not finish, and runs spare-2 and spare-3 rebuilt the base
with two forms of a fix from global routing onwards, neither of which
converged in detailed routing. Run spare-trial is the trial build whose
views are kept in ``views/`` (section 6), and runs rehearsal-2 to
rehearsal-5 the ECO on its database (sections 7 and 8). Run release-1.3
(section 9) repeated run spare-trial from a fresh clone, and its final DEF,
GDS and every view equal the trial's byte for byte.

1 Spares as built
=================

The clusters, their cells and the reach were measured on the final
database of run spare-1 by ``scripts/spare_map.tcl``.

=====================================  ==================  =====================
Figure                                 Estimate            Run spare-1
=====================================  ==================  =====================
Spare cells                            957                 957 in 27 clusters
Spare flip-flops, core and AXI         81 and 9            81 and 9
Spare area                             14,849 um2          14,849 um2
Utilization at start, without spares   52.07%              52.07%
Utilization at start, with spares      52.55%              52.55%
Reach of core registers                300 um, 200 um      294 um, 194 um along
                                       along one axis      one axis
Reach of AXI registers                 300 um, 200 um      224 um, 141 um
Longest scan chain                     1,120               1,119 (release 1.2:
                                                           1,108)
Power of the spares                    about 0.5 mW        0.464 mW
=====================================  ==================  =====================

The spare flip-flops draw 5.2 uW each on their clock pins, and the spare
gates, with tied inputs, draw nothing that the table shows. The rest of the
power that the spares cost came from the clock tree, as the next section
shows.

2 Run spare-1
===================

The first build (commit f925ef6) stopped in global routing:

::

   [WARNING DPL-0005] Overlap check failed (3).
    spare_inverter_17_1 (sg13g2_inv_1) overlaps spare_flop_17_1 (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

Setup repair had sized three spare flip-flops up, which are not
``dont_touch`` so that their chain inputs take hold buffers, and, fixed in
their clusters, they overlapped their neighbours. Every stage now gives the
spares their planned cells back after each repair (``restore_spares``),
and the final stage fixes them again, since the sizing had left three of
them PLACED.

The spare flip-flops joined the ungated core tree, and the tree builder's
result changed with them. After the trim, the latest register stood at
2.305 ns at the clock-tree stage against 2.211 ns in release 1.2, because a
trunk net behind an ``sg13g2_buf_8`` spanned 350 um to a leaf of 0.28 ns.
The clock-tree stage now sizes up the buffer ahead of the slowest stage on
the latest register's path while that register ends past 2.2 ns and no
register arrives before the earliest, which sized up 21 buffers and gave
2.185 ns. Routing then added 0.5 ns to that figure (0.23 ns in release
1.2), where leaves drive long wires, so the flow's ECO stage does the same
on the extracted wires down to 2.55 ns. It sized 15 buffers and took the
latest register from 2.774 to 2.528 ns.

The table gives the stages of run spare-1. Setup is at slow and hold
at fast, in ns, from each stage's own report. Insertion is the latest
``clk`` register at slow.

==============  =========  =========  ============
Stage           Setup      Hold       Insertion
==============  =========  =========  ============
Clock trees     +0.034     +0.045     2.275
Global route    +0.457     -0.012     2.656
Routed          +0.249     -0.160     2.774
ECO round 1     -0.343     -0.034     2.528
ECO round 2     +0.123     +0.050     2.529
Sign-off        +0.123     +0.050     2.529
==============  =========  =========  ============

Sign-off gave ``SIGNOFF FAIL hccc_decoder (not signed off): 28 passed;
failed: rebuilt, record; open: mutants``. The rebuilt views fail because
``views/`` still holds release 1.2's Liberty models and SDC files, and the
record because the figures moved from release 1.2's. Every other check
passed, DRC with the full deck in 4,382 s among them, and so did every own
check. Equivalence, structure, crossings, LVS and the bench on the final
netlist passed with the spares in place.

=====================================  ===========  ================
Figure                                 Release 1.2  spare-1
=====================================  ===========  ================
Setup at slow, 8.0 ns                  +0.315 ns    +0.123 ns
Hold at fast                           +0.050 ns    +0.050 ns
Insertion, clk at slow                 2.539 ns     2.529 ns
SRAM clock advance at slow             0.912-1.090  0.937-0.973 ns
Clock slew at typical                  132.6 ps     86.9 ps
Power on the workload                  53.524 mW    55.180 mW
IR drop                                0.136%       0.123%
Placed cells                           38,541       39,897
Cell area                              830,658 um2  852,245 um2
Wire length                            4.591 m      4.725 m
=====================================  ===========  ================

Power rose 1.656 mW, more than the plan's estimate of 0.5 mW. The table
gives it by kind from ``scripts/power_split.py``, whose rows add up to
sign-off's figure.

===========================  ===========  =============  ========
Kind                         Release 1.2  spare-1        Change
===========================  ===========  =============  ========
Flip-flops                   29.811       29.973         +0.162
Clock tree                   11.043       11.836         +0.793
Spare cells                  0            0.464          +0.464
Timing and hold repair       1.822        1.990          +0.168
Logic and planned trees      5.697        5.767          +0.070
SRAM macros and clock gates  5.150        5.151          +0.001
Total                        53.524       55.180         +1.656
===========================  ===========  =============  ========

The clock tree drew 0.8 mW more: 45 more buffers for the 90 new sinks, and
the 48 ``sg13g2_buf_16`` of the ungated trunk that the late-branch sizing
left. The goal of at most 56.0 mW held, with 0.82 mW to spare.

3 Run rehearsal-1
=====================

The trial patch (``eco/trial.patch``) leaves the function equal. It copies
``status_decoding`` (core) and ``read_index[0]`` (AXI) into new registers
that take one load each, and samples the core copy into a new AXI register.
The cones of seven registers were mapped on the spare kinds named in
``eco/trial.registers``, so that every kind is used, and proved equal to
the synthesized cones.

The stage wired 151 spares: 60 gates of the cones, three flip-flops (the
core copy on the farthest spare flip-flop within 300 um), five delay cells,
43 diodes and 40 buffers on 43 new connections beyond the reach, since the
cones' sources lie up to 1 mm apart. Hold on the new ``clk`` to
``s_axi_aclk`` path was closed with one spare delay cell (+0.056 ns at
fast on placement estimates). 208 nets were to be routed.

With every other net held as a special net, detailed routing stalled at 21
violations, all on Metal2, from the 5th iteration on, and each late
iteration took 9 minutes, so the run was stopped at the 49th. A rerun of
the routing alone, ended after 6 iterations, reported 28 markers on
Metal2: 25 at the output of a spare in use, and three at the rerouted Q
nets of ``stage_pi1_f1[1]`` and ``errors[1]`` beside held nets. The report
names the cause:

::

   violation type: Short
           srcs: net:net_tree_1_net695 net:spare_and2_02_1_X
   violation type: Short
           srcs: net:spare_strong_buffer_07_1_X net:u_siso_inner.u_core.u_history.select\[1\]

A spare gate's output is open in the base, so its router ran other nets'
Metal2 over the output pins, and with those nets held the ECO cannot reach
them.

The fix belongs in the base (E5): global routing keeps Metal2 clear over
each spare gate's output, and the ECO removes the obstruction of each
output that it uses. Run spare-2 repeated the flow from the clock-tree
database with obstructions over the whole of each of the 621 output pins
and 0.2 um beyond. Global routing passed its gate at +0.414 ns, but
detailed routing slowed: its third iteration took 10 minutes against 1.5
in run spare-1 and left 1,777 violations against 297, so the run was
stopped. Run spare-3 kept a square of one Metal2 track pitch (0.48 um) at
the middle of each output pin's bounding box instead. Its iterations took
about as long as spare-1's, but the violations stayed at 420 from the 7th
iteration to the 10th, where the run was stopped. Its marker report was not
written, so the cause was not read. A likely one is that the middle of an
output pin's bounding box lies over or next to the cell's own inputs,
whose tie nets need Metal2 there. Neither form is kept, and the flow stays
as in run spare-1.

A trial of the second way round, on rehearsal-1's patched database, routed
the changed nets for 6 iterations, released the 14 held signal nets that
the router's markers named (no clock net among them), and routed again in
the same session. The second pass stopped with DRT-0218 (guide not
connected to the design) on the released nets, since the second global
route gave them no usable guides, so the outcome is not known. The next
attempt should either place the landing on the output pin's own shape
away from the inputs, or release such nets through the global router's
incremental mode, as the flow's ECO stage does. Section 7 gives the fix
that was taken instead.

4 Determinism
=============

Three runs of the clock-tree stage on the same placed database gave the
same database, and one gave another: one flip-flop
(``u_llr_chain.west_skid_data[22]``) was mirrored (FS against S), and
global and detailed routing then differed. Run spare-1 came from that
odd run. The trial build of commit 90565be then gave a placement that
differed from run spare-1's in the same flip-flop, from a database ahead of
detailed placement (``3_2_place_repair.odb``) that was byte-equal in both.

From that database, 16 sessions that read it afresh and ran
``detailed_placement`` and ``optimize_mirroring`` (1 and 8 threads, with
and without the flow's libraries and constraints, and with address-space
randomization off) all mirrored the flip-flop to S. So the tie between
both orientations falls to the order in which the session keeps its cells,
which in the stage's own session follows its threads' work in global
placement or the tree builder. Both steps now run in a child session on
the written database, and the stage takes the places and orientations that
it writes (``detail_place_fresh`` in ``flow/common.tcl``). Two builds from
synthesis, run spare-trial and a second one to the clock-tree stage, then
gave byte-equal placement and clock-tree DEFs.

5 Release 1.2's VSS drop and flip-flop power
============================================

Two figures of release 1.2 were left unexplained (G2). Both were read from
the sign-off outputs of runs release-1.1 and release-1.2, with small copies
of sign-off's own IR and power scripts run on their databases. The IR
analysis runs at the typical corner, 1.2 V.

The drop on VSS rose from 1.26 to 1.63 mV while power fell from 64.4 to
53.5 mW. The grid and the current model are the same in both releases. The
special nets of both final DEFs are identical, both analyses feed the same
28 TopMetal1 shapes of each net, and each instance's current is its power
from sign-off's table on both rails. The worst point lies in both releases
at about (1,300, 669) um. There the Metal1 rails stop 40 um short of channel
buffer C1, so the nearby VSS strap at x = 1,308.9 um does not reach them,
and the current of the last 71 um of the rail leaves through one via stack
at x = 1,233.28 um, about 18 ohms. Release 1.1 had placed trunk buffer
``clkbuf_2_3_0_clk`` on the row above. Release 1.2 put it on that VSS rail
segment beside two other trunk buffers, whose power is mostly the
switching of their output nets and stayed at 41 to 54 uW each.

=========================================================  ===========  ===========
Figure                                                     Release 1.1  Release 1.2
=========================================================  ===========  ===========
Worst drop on VSS                                          1.26 mV      1.63 mV
Worst drop on VDD                                          1.32 mV      1.24 mV
Power on the VSS rail from x = 1,233 to 1,304 um           104.9 uW     145.2 uW
Current in the VSS via stack at (1,233.28, 669.06) um      64.7 uA      81.4 uA
Current in the VDD via stack at (1,271.08, 672.84) um      67.8 uA      64.0 uA
=========================================================  ===========  ===========

The stack's current times its resistance gives 1.17 and 1.47 mV, and the
rail out to the buffers 0.10 and 0.17 mV more. With ``clkbuf_2_3_0_clk``
moved back to its release 1.1 row in a copy of the solver's script alone,
which is not a legal placement, the drop fell to 1.30 mV. About 0.04 mV
moves to the next rail and was not traced.

Flip-flop power fell 0.33 mW on the same activity, since every Q pin toggles
at the same rate in both runs. Release 1.2's smaller leaf buffers slowed the
clock at the flip-flops, from a mean of 25 to 54 ps rising, and the
Liberty's clock-pin energy of ``sg13g2_sdfrbpq_1`` falls with input slew
(0.01107 pJ at 18.6 ps, 0.01071 pJ at 96.6 ps). Imposing each release's
clock-pin slews on the other's layout moved internal power by 0.184 mW
both ways. The rest is switching power on shorter Q wires, which the repair
of release 1.2 buffered anew, and 259 flip-flops that repair sized the other
way (149 to ``sg13g2_sdfrbpq_1``, 110 to ``sg13g2_sdfrbpq_2``). Why the Q
wires got shorter was not traced.

==============================================  ===========  ===========  ========
Flip-flop power                                 Release 1.1  Release 1.2  Change
==============================================  ===========  ===========  ========
Internal                                        24.970 mW    24.781 mW    -0.189
of which clock-pin slew                                                   -0.184
Switching, 7,706 flip-flops of the same size    3.957 mW     3.895 mW     -0.062
Switching, 259 resized flip-flops               0.378 mW     0.301 mW     -0.077
Leakage                                         0.834 mW     0.834 mW     0.000
Total                                           30.139 mW    29.811 mW    -0.328
==============================================  ===========  ===========  ========

The scripts of this analysis were one-off copies of sign-off's and are not
kept in the project.

6 Run spare-trial
=================

Run spare-trial is the trial build of release 1.3 at 8 threads, in a fresh
clone of commit 90565be with the change of ``detail_place_fresh`` (section
4) applied. It ran ``make views picture gds`` from synthesis. Its second
ECO round left setup at -0.151 ns: that round's fanout repair had put a
buffer (``fanout5810``) behind ``fanout5656`` on a path from
``u_siso_inner.u_core.u_valid_acs.metric[0]`` with +0.373 ns, sized on
wire load models since its nets had no parasitics yet, and once routed the
path read -0.151 ns. The ECO stage now runs three rounds (commit d10ca17),
each on the round before's extraction. The third round was run by hand
with the Makefile's own command on the second round's database, and the
flow went on from there. Its files then equalled those of commit fe0ebac,
whose flow is the trial's byte for byte (the later commits change only the
metal-only ECO stage, the views and the records). Its views went into
``views/`` (commit 830ca02), and the trial's sign-off ran
``make signoff THREADS=8 SIGNOFF_ARGS="-j 8"`` on the build, without
``--record``.

==============  =========  =========  ============
Stage           Setup      Hold       Insertion
==============  =========  =========  ============
Clock trees     +0.034     +0.045     2.257
Global route    +0.402     -0.088     2.656
Routed          +0.364     -0.104     2.660
ECO round 1     -0.091     +0.042     2.571
ECO round 2     -0.151     +0.047     2.562
ECO round 3     +0.081     +0.051     2.560
Sign-off        +0.081     +0.051     2.560
==============  =========  =========  ============

Sign-off gave ``SIGNOFF FAIL hccc_decoder (not signed off): 29 passed;
failed: record; open: mutants``. The record fails because
``runs/signoff.csv`` still holds release 1.2's figures, which only the
release run's ``--record`` replaces. Every other check passed, the rebuilt
views (the LEF equal to release 1.0's) and DRC with the full deck in
5,345 s among them, and so did every own check.

=====================================  ===========  ================  ================
Figure                                 Release 1.2  spare-1           spare-trial
=====================================  ===========  ================  ================
Setup at slow, 8.0 ns                  +0.315 ns    +0.123 ns         +0.081 ns
Hold at fast                           +0.050 ns    +0.050 ns         +0.051 ns
Insertion, clk at slow                 2.539 ns     2.529 ns          2.560 ns
SRAM clock advance at slow             0.912-1.090  0.937-0.973 ns    0.968-1.070 ns
Clock slew at typical                  132.6 ps     86.9 ps           85.4 ps
Power on the workload                  53.524 mW    55.180 mW         55.250 mW
IR drop                                0.136%       0.123%            0.111%
Placed cells                           38,541       39,897            39,822
Cell area                              830,658 um2  852,245 um2       851,353 um2
Wire length                            4.591 m      4.725 m           4.756 m
Longest scan chain                     1,108        1,119             1,119
Utilization at start, with spares      52.07%       52.55%            52.55%
=====================================  ===========  ================  ================

The utilization at the start of placement is 52.07% without the spares and
52.55% with them, as in run spare-1, by ``make check-utilization``. Setup
keeps 0.081 ns, less than run spare-1's 0.123 ns, and the worst path was
not classified. Power is 55.250 mW, 0.75 mW under the goal.


7 Runs rehearsal-2 and rehearsal-3
==================================

Both ran ``make eco-metal`` with the trial patch on run spare-trial's
final database, in a copy of its build. The stage changed between them as
the findings below came in; each fix is a commit of its own.

Rehearsal-1's markers at spare outputs had two causes. The base's router
runs other nets over the open outputs of spare gates, and the detailed
router of the change takes its pin access points without regard to the
held wires, so it put a Via1 under a held wire. Its access points at pins
of the base also differ from the base's where the held nets, made
special, no longer count in the choice: at the inverter ``_38741_``, input
A, the base's via stood at y = 160.915 um and the change's at 160.860 um,
0.175 um from a held Metal2 end. The stage (commits 6015e49 to 1492543)
therefore:

* takes a spare gate only where the base's wires leave a Via1 place on its
  output (``scripts/spare_access.py``; 46 of the 621 gate outputs of run
  spare-trial have none), and not again once the router left a marker at
  its output;
* gives every pin at least 8 access points, against the router's 3, which
  on run spare-1's database took the markers at spare outputs from two to
  none with the same spares in use;
* routes again, with the change, a held signal net that a marker names at a
  pin of the base, never a clock net;
* routes the change on Metal2 to Metal4, so that each changed net is whole,
  with its driver's diffusion, once Metal4 is made, and gates are exposed
  to the antenna rule up to Metal3 alone;
* gives a gate that the antenna check names the nearest free spare diode
  within 50 um, and reroutes only the nets that the diodes join
  (``scripts/eco_diodes.py``);
* holds the router's patches of the held nets too (below).

Rehearsal-2 (commit 36ef77e) wired 147 spares and routed 189 nets in its
second pass with no router marker, after the first pass had named three
spares under held wires and two held nets, ``scan_spare_flop_02_1`` and
``u_e3.u_sram.write_addr[8]``, which it released; no clock net was among
them. The antenna check named six gates. Its first antenna pass reached for
diodes 238 to 1,660 um away, since the diodes at the far loads of 41 long
connections had used up those of the change's clusters, so it was stopped,
and the change was finished from the second pass. A partial sign-off of that
database (``--only`` every group but the rebuilt views, DRC, the bench,
coverage, mutants and the record) gave:

=============  ======  ==========================================================
Check          Result  Cause
=============  ======  ==========================================================
frozen         PASS    base layers, clock trees, pins and outline of the start
clocks         PASS
crossings      PASS    the new ``clk`` to ``s_axi_aclk`` path included
structure      FAIL    ``RESET_B`` of the three copies undriven: the stage had
                       untied every input of a spare flip-flop
gatesim        FAIL    STATUS read 0x208 for 0x20a, the copy of
                       ``status_decoding`` held in reset by the same fault
equiv          FAIL    ``s_axi_rdata[1]`` and ``s_axi_rresp[1]`` unmatched; the
                       copies keep their spare names, which the check did not
                       pair with the patched RTL's registers
antenna        FAIL    6 gates at Metal3, ratios 207 to 401 against 200
electrical     FAIL    21 pins over the slew limit at slow, up to 4.337 ns
                       against 2.507 ns, and 2 over the capacitance limit, on
                       long connections that no spare buffer near the driver
                       was left to drive
slack          FAIL    setup -2.189 ns from ``u_axi_regs.errors[1]`` to
                       ``s_axi_rdata[1]``, through those connections
rtl            FAIL    3 outputs and 5,825 registers differ from the RTL in the
                       random runs, from the same held copies
routing        FAIL    59 violations between changed nets and the patches of
                       held nets (54 Metal2 spacing, 1 Metal3 spacing, 4
                       Metal3 shorts)
lvs            FAIL    the same 4 shorts
power, ir      ERROR   the workload failed on the final netlist (gatesim)
=============  ======  ==========================================================

Hold at fast was +0.052 ns, the new ``clk`` to ``s_axi_aclk`` path
included, which two spare delay cells closed on placement estimates
(+0.252 ns there). Setup was -2.189 ns.

The copies' resets (commit 87bfaba), the diodes (8bf00ee) and the held
patches (1492543) were then fixed in the stage.

Rehearsal-3 (commit 1492543) wired 114 spares and routed 163 nets. Its
first pass named two spares under held wires and the same two held nets,
and its second pass routed with no router marker and left nine gates over
the antenna ratio. The antenna pass gave two of them a spare diode 14 and
22 um away. The other seven had no free diode within 50 um (the nearest
275 to 860 um away), since the change's clusters had given theirs to
earlier passes and to long connections with several far loads, so they
kept their nets. The splice routed 165 nets again, 95 of them new, and
released the same two held signal nets; no clock net was among them, and
the routed nets' wiring is on Metal1 to Metal4.
The same partial sign-off gave ``SIGNOFF FAIL hccc_decoder_eco (not signed
off): 16 passed; failed: antenna``:

=====================================  ===============  ===============
Figure                                 spare-trial      rehearsal-3
=====================================  ===============  ===============
Setup at slow                          +0.081 ns        +0.054 ns
Hold at fast                           +0.051 ns        +0.052 ns
Power on the workload                  55.250 mW        55.273 mW
IR drop                                0.111%           0.112%
Wire length                            4.756 m          4.790 m
Gates over the antenna ratio           0                7, at Metal3
=====================================  ===============  ===============

Frozen, structure, crossings, equivalence, the comparison with the RTL,
the bench on the final netlist, electrical rules, slack, clocks, macros,
power, IR drop, routing and LVS passed. The seven antenna misses are at
six spare gates of clusters 01, 06, 07 and 08 and at ``frames[1]``, whose
clusters' two diodes each were gone. DRC, the rebuilt views, the own checks and the rest of the whole
sign-off were not run on this database.

A trial on a copy of rehearsal-3's database routed those seven nets again
on Metal2 and Metal3 alone, with every other wire held, so that each net
is whole once Metal3 is made. The antenna check then passed, but the
router left three violations on two of them: a Metal2 spacing between
``spare_and2_02_1_X`` and the change's own ``spare_buffer_14_4_X``, and a
short of ``spare_nor2_07_1_Y`` with the held ``valid_branch[8]`` at the
spare's output, whose access point moved. Sign-off's routing check
failed on them, so that step was not kept then. The rehearsal's antenna
misses, and the whole sign-off, were left to rehearsals 4 and 5
(section 8), which keep that step with the causes of both violations fixed.

A further rehearsal, with the near buffer of a long connection taken
within 300 um instead of 150 um (commit 986a176), was stopped after its
second pass once rehearsal-3 had passed the slew, capacitance and setup
checks with 150 um, and the change was undone (commit 8989fb7).

The own checks on rehearsal-3's database and its rebuilt views
(``make views signoff-scripts`` with the ECO's variables) passed but one:
utilization, four-state reset, scan shift (8 chains of 228 to 1,119
flip-flops), clock (insertion 2.566 ns at slow, SRAM advance 0.969 to
1.070 ns), Liberty, abutment, layout and the spare check.
``check-passthrough`` failed, since the partial sign-off had not run the
bench whose log it reads; it also read its log from ``build/signoff``, the
base's folder, and now takes the judged build's folder (``SIGNOFF_DIR``,
the ECO's ``build/signoff-eco`` under ``make eco-signoff``).

The whole sign-off of rehearsal-3 (``signoff run
signoff/hccc_decoder_eco.toml``, started by ``make eco-signoff``) was stopped
in DRC, so its verdict is not known. Of its other checks, lock, design, size, structure, crossings, placement, bench,
grid, equivalence, parasitics, electrical rules, slack, corners, coverage,
macros, frozen, gatesim, clocks, exceptions, constraints, SDC, power, IR
drop, routing, the RTL comparison and LVS passed. Three failed:

* antenna, at the seven gates above;
* mutants, 25 of 30 caught as in every release, which the pending list
  covers for ``hccc_decoder`` but not for ``hccc_decoder_eco``;
* rebuilt: the ECO's LEF listed the VDD and VSS pins first, since its
  database was read from a DEF, where release 1.0's LEF lists them last.
  ``scripts/abstract_lef.py`` now writes supply pins after the signals,
  and both the trial's and the rehearsal's abstracts then give release
  1.0's LEF byte for byte (commit ef17a19).

A first attempt at the own checks on rehearsal-3's database, with the
Makefile's ECO variables, ran the change again on the ECO's own database:
the stage's start was ``HANDOFF_ODB``, which those variables set to the
ECO's result, so ``make eco-signoff`` would have done the same. It was
stopped in its first pass, before it wrote a database, and the stage now
names its start apart (commit 0137bab).


8 Runs rehearsal-4 and rehearsal-5
==================================

Both ran ``make eco-signoff THREADS=6 SIGNOFF_ARGS="-j 6"`` with the trial
patch, each in its own copy of run spare-trial's build, so that the change,
its views, its whole sign-off and the own checks ran in one command.

A first try kept the antenna passes of rehearsal-3 and placed the global
router's jumpers against the ratio less 50% (``repair_antennas
-jumper_only -ratio_margin 50``, a local change that is not kept). Its
global routes took 19 jumpers on 16 nets, against 13 on 10, and met the
ratio, but the detailed routes left 8 and then 9 gates over it, as before,
and the same seven without a diode nearby. The detailed router does not
keep a jumper where the global route put it. At ``spare_delay_03_2/A`` the
net ``spare_delay_02_1_X`` ran 213 um on Metal3 from its last jumper to the
gate, whose input of 0.109 um2 allows about 109 um.

Rehearsal-4 (commit 02bc924) routes the net of each gate over the ratio
again on Metal2 and Metal3 alone, with a spare diode where one is free
within 50 um. A net on Metal1 to Metal3 is whole, with its driver's
diffusion, once Metal3 is made. Every output of the kit's cells has more
than 0.16 um2 of diffusion, at which the kit's cumulative ratio rises from
200 to 3,200, so such a net meets the ratio with or without a diode. Held
nets that a pass's router finds in the way are routed again in the next
pass. The stage log gave:

==================  =======  ==============  ============  ===============
Pass                Markers  Spare outputs   Held nets     Gates over the
                                             in the way    antenna ratio
==================  =======  ==============  ============  ===============
Change, 1           8        2               2             8
Change, 2           0        0               0             9
Antenna, 1          4        1               1             0
Antenna, 2          1        0               1             0
Antenna, 3          0        0               0             0
==================  =======  ==============  ============  ===============

The first antenna pass gave two gates a diode 14 and 22 um away and routed
the nets of all nine again. Its whole sign-off gave ``SIGNOFF FAIL
hccc_decoder_eco (not signed off): 28 passed; failed: mutants, routing,
lvs, record``. The antenna check passed, and so did DRC with the full deck
in 5,981 s, the first DRC of a rehearsal. Routing and LVS failed at one
short:

.. code-block:: text

   fail shorts: 1 shorts: spare_nor2_07_1_Y to
     u_siso_inner.u_core.u_history.valid_branch[8] on Metal2 at 1058.880 418.950 um

The first antenna pass had marked it at the output of ``spare_nor2_07_1``,
whose new access point lay under the held wire. The pass took the marker
for a spare under a held wire, which only the change's passes can leave
out, so the later passes held both nets. The record failed because
``runs/signoff.csv`` had no row for ``hccc_decoder_eco``, which only a run
with ``--record`` writes. Setup was +0.044 ns, hold +0.052 ns and power
55.273 mW.

Rehearsal-5 (commit e8f4f1c) routes again, in the next antenna pass, every
signal net that a marker of an antenna pass names, held nets included,
and never a clock net.

==================  =======  ==============  ============  ===============
Pass                Markers  Spare outputs   Held nets     Gates over the
                                             in the way    antenna ratio
==================  =======  ==============  ============  ===============
Change, 1           8        2               2             8
Change, 2           0        0               0             9
Antenna, 1          4        1               1             0
Antenna, 2          2        0               2             0
Antenna, 3          0        0               0             0
==================  =======  ==============  ============  ===============

The second antenna pass routed ``spare_and2_02_1_X``,
``spare_buffer_14_4_X``, ``spare_nor2_07_1_Y`` and the held
``valid_branch[8]`` again, and the third ``spare_and2_02_1_X``, the tie
net ``spare_tie_low_02_4_net`` and the held ``_06175_`` and
``valid_branch[8]``, after which no marker was left. The change took 42
minutes: two passes of the change, three antenna passes, the finish and
the GDS.

=====================================  ===================================
Figure                                 Run rehearsal-5
=====================================  ===================================
Spares used                            114: 24 buffers, 8 strong
                                       buffers, 16 diodes, 6 delay cells,
                                       3 flip-flops and 57 gates
Nets routed again                      165, 95 of them new
Held nets routed again                 4 signal nets, no clock net
Spares left out                        2, under held wires
Layers that changed                    Metal1 to Metal4 and Via1 to Via3
Gates over the antenna ratio           0 (9 after the change's passes)
=====================================  ===================================

Its whole sign-off (``signoff/hccc_decoder_eco.toml``) gave ``SIGNOFF FAIL
hccc_decoder_eco (not signed off): 30 passed; failed: mutants, record; not
applicable: levels, faults``. The frozen check found no change to the base
layers, clock trees, pins or outline. Antenna, routing, LVS and DRC with
the full deck (6,038 s) passed, and so did equivalence, the bench on the
final netlist, the comparison with the RTL, slack, clocks, electrical
rules, power and IR drop. The mutants fail at 25 of 30 as in every
release, since the ECO's configuration has no pending row and the locked
list allows none. The record failed as in rehearsal-4.

A second run of the same configuration on the same database, with
``--record`` and ``-j 12``, wrote the ECO's rows of ``runs/signoff.csv``
beside release 1.3's. Its verdict was the first run's but for the record,
and its DRC with the full deck took 6,261 s::

   PASS  drc          3 of 3 items passed, 6261 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hccc_decoder_eco (not signed off): 30 passed; failed: mutants; not applicable: levels, faults, record

A partial run of the record and the checks that give its figures then
compared the ECO's rows with the database and passed::

   PASS  record       16 of 16 items passed, 0 s

Its figures equal the first run's, so the rehearsal's whole sign-off fails
only the mutants.

=====================================  ===============  ===============
Figure                                 release-1.3      rehearsal-5
=====================================  ===============  ===============
Setup at slow                          +0.081 ns        +0.044 ns
Hold at fast                           +0.051 ns        +0.052 ns
Insertion, clk at slow                 2.560 ns         2.566 ns
SRAM clock advance at slow             0.968-1.070 ns   0.969-1.070 ns
Clock slew at typical                  85.4 ps          85.4 ps
Power on the workload                  55.250 mW        55.274 mW
IR drop                                0.111%           0.112%
Wire length                            4.756 m          4.791 m
=====================================  ===============  ===============

The worst setup path is the release's, from ``cfg_tag[1]`` to the enable
of clock gate ``_56921_``, 37 ps slower after the change, and every path
of the change has at least that slack. The new ``clk`` to ``s_axi_aclk``
path into ``status_decoding_sample`` took two spare delay cells, and the
AXI copy of ``read_index[0]`` four, which gave +0.252 ns and +0.184 ns of
hold at fast on placement estimates. Sign-off's worst hold, +0.052 ns, is
on a path of the base.
Every own check on the ECO's database and views passed: utilization,
four-state reset, scan shift (8 chains of 228 to 1,119 flip-flops),
pass-through, clock (insertion 2.566 ns, SRAM advance 0.969 to 1.070 ns),
Liberty, abutment, layout and the spare check. The run took 8,893 s, the
whole sign-off about 6,100 s of it, most of that DRC.


9 Run release-1.3
=================

Run release-1.3 is one uninterrupted ``make signoff THREADS=8
SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 9bda13c beside
the specification's locked limits, with an empty home folder. Nothing was
pulled into the clone during the run. Its flow is spare-trial's (commit
fe0ebac's) but for ``scripts/abstract_lef.py``, whose LEF is byte-equal.
It took 12,867 s: detailed routing 2,401 s, the three ECO rounds 2,466 s
and DRC with the full deck 5,789 s.

Sign-off gave ``SIGNOFF OPEN hccc_decoder (not signed off): 29 passed;
open: mutants; not applicable: frozen, levels, faults, record``, and every
own check passed. ``signoff run signoff/hccc_decoder.toml --release``
then judged the same build into a folder of its own and gave ``SIGNOFF
FAIL hccc_decoder (not signed off): 30 passed; failed: mutants; not
applicable: frozen, levels, faults``, with the record, the rebuilt views,
the power goal and DRC with the kit's main deck (755 s) passed. ``make
signoff-120`` then timed the 120 MHz
grade on the same build and gave ``SIGNOFF PARTIAL hccc_decoder-120`` with
slack, clocks, electrical rules, power and IR drop passed.

The final DEF and GDS and all twelve views equal run spare-trial's byte for
byte, the SPEF files and the spare map included, so that the rehearsals
stand for the released layout. The stage reports of placement, the clock
trees, routing and the three ECO rounds are equal too, but for the peak
memory line.

The following table compares release 1.3 with release 1.2.

=====================================  ================  ================
Figure                                 Release 1.2       Release 1.3
=====================================  ================  ================
Setup at slow, 8.0 ns                  +0.315 ns         +0.081 ns
Hold at fast                           +0.050 ns         +0.051 ns
Setup at slow, 8.333 ns                +0.715 ns         +0.414 ns
Insertion, clk at slow                 2.539 ns          2.560 ns
SRAM clock advance at slow             0.912-1.090 ns    0.968-1.070 ns
Clock slew at typical                  132.6 ps          85.4 ps
Power on the workload, 125 MHz         53.524 mW         55.250 mW
Power on the workload, 120 MHz         51.385 mW         53.042 mW
IR drop, worst rail                    0.136%            0.111%
Instances, routed                      38,541            39,828
Cell area                              830,658 um2       851,353 um2
Wire length                            4.591 m           4.756 m
Longest scan chain                     1,108             1,119
Utilization at start, without spares   52.07%            52.07%
Utilization at start, with spares      -                 52.55%
=====================================  ================  ================

The worst setup path runs from ``cfg_tag[1]`` to the enable of clock gate
``_56921_``, a gate-enable path. The power rose 1.726 mW, of which the
spare flip-flops draw 0.464 mW and the clock tree, with 44 more buffers
for their 90 sinks, 0.835 mW (``scripts/power_split.py``, whose rows add
up to sign-off's figure).

=====================================  ================  ================
Kind                                   Release 1.2       Release 1.3
=====================================  ================  ================
Flip-flops and latches                 29.811 mW         30.018 mW
Clock tree                             11.043 mW         11.878 mW
SRAM macros                            5.004 mW          5.004 mW
Logic from synthesis                   3.444 mW          3.448 mW
Planned trees of wide nets             2.253 mW          2.296 mW
Timing and hold repair                 1.822 mW          1.996 mW
Clock gates                            0.146 mW          0.147 mW
Spare cells                            0                 0.464 mW
Total                                  53.524 mW         55.250 mW
=====================================  ================  ================
