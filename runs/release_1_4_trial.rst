..
   ==========================================================================
   release_1_4_trial.rst
   Trial of release 1.4, the dropped-frame count as a metal-only ECO
   ==========================================================================

==========================================================
Runs base-1.3, rehearsal-6 and dropped-1 to dropped-4
==========================================================

Release 1.4 adds STATUS.DROPPED and reads ID.VERSION as 0x02, by a
metal-only ECO on release 1.3's final database (specification, section
11.1). This record covers the trial: the rebuild of the base, the
rehearsal of the extended ECO stage on the trial patch, and four runs of
the change. The release run from a fresh clone followed it in a session
of its own and reproduced its DEF, GDS and views byte for byte
(``release_1_4.rst``).

1 Run base-1.3
==============

Run base-1.3 is ``make gds views THREADS=8`` in a fresh clone of commit
c820bfe, whose base flow is release 1.3's. It took 4,534 s to the GDS:
synthesis 26 s, placement 163 s, clock trees 441 s, global routing 480 s,
detailed routing 1,634 s and the three ECO rounds 1,770 s. Its GDS and all
twelve views equal release 1.3's sums in the README byte for byte, so the
trial's base is release 1.3's database.

The stage stamps then took the hash of each stage's command as well
(design review, H4). The stamps of this build were written again with the
new Makefile, one stage at a time with every stage's output held
(``make -o``), and each output touched after its stamp. Nothing was built
again. A fresh clone rebuilds them from scratch.

2 The base's worst setup path
=============================

The worst setup path of release 1.3 (design review, H1) runs from
``cfg_tag[1]``, a configuration register of ``s_axi_aclk``, to the enable
of clock gate ``_56921_`` in the loader, with +0.081 ns at slow. It is a
gate-enable path. The following lines are from its report on run
base-1.3's database with the slow SPEF of its views.

.. code-block:: text

    2.753    2.753   clock network delay (propagated)
    0.475    3.228 v cfg_tag[1]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    0.730    3.960 v hold5666/X (sg13g2_dlygate4sd3_1)
    0.698    5.139 v hold5667/X (sg13g2_dlygate4sd3_1)
    0.092    5.486 ^ _50541_/Y (sg13g2_nand2_1)
    0.668    6.154 ^ hold4798/X (sg13g2_dlygate4sd3_1)
    0.440    9.116 v _36887_/Y (sg13g2_nand2_2)
             9.122   data arrival time
    1.741    9.741   clock network delay (propagated)
   -0.288    9.203   library setup time
             0.081   slack (MET)

Two things make it late. The register is launched by the AXI tree at
2.753 ns, while the gate's clock pin sits near the root of the core tree
at 1.741 ns, so the path starts 1.012 ns behind. And hold repair put three
delay cells (2.096 ns) on it, because the same path at the fast corner
has the AXI clock's source latency of up to 0.5 ns against it. Between
them lie the tag compare (``_50536_``, ``_50537_``, ``_50541_``), the
loader's first take (``_50563_``) and the store and slot decode that
enable the group registers' clock gate.

The first take's driver ``_50563_`` (``sg13g2_nor2_1``, five loads) lies on
this path, so the change reads the first take at the output of
``hold5065``, one of the two hold delay cells that carry it on to the
loader, with 2.630 ns of setup slack there.

3 Run rehearsal-6
=================

Run rehearsal-6 is the extended stage on the trial patch (``make
eco-metal`` with the trial's settings, which ``make eco-trial`` gives),
at 4 threads on run base-1.3's database. The trial patch names its
registers, so their whole cones are mapped as before, and the cells are
placed by the extended stage: each at the median of its neighbours'
places, and the spares assigned over all cells at once, closest pair
first. The following table sets it against run rehearsal-5, whose stage
placed each cell at the middle of its sources' span, in input order.

=====================================  ==================  ==================
Figure                                 Run rehearsal-5     Run rehearsal-6
=====================================  ==================  ==================
Gates of the cones                     57                  57
Spares used                            114                 125
Buffers and strong buffers             24 and 8            25 and 12
Diodes                                 16                  22
Delay cells                            6                   6
Nets routed again                      165                 180
Held nets routed again                 4                   1
Spares left out, under held wires      2                   4
Passes of the change, of the antennas  2 and 3             2 and 3
Gates over the antenna ratio at the    0                   0
end
=====================================  ==================  ==================

The extended stage took 11 more spares and routed 15 more nets than the
stage of rehearsal-5, because the median place draws a trial cone's cells
towards the registers that it reads, which the trial patch put far apart
on purpose, and the long connections then took 4 more strong buffers and
6 more diodes. The four spares left out (``spare_nand2_02_1``,
``spare_nand2_07_1``, ``spare_o21ai_02_1`` and ``spare_o21ai_07_1``) are
the four that the router could not reach in the runs of the change too,
although each keeps a free Via1 place by ``scripts/spare_access.py``.

4 Runs dropped-1 to dropped-3
=============================

Each run is ``make eco-metal THREADS=8`` on run base-1.3's database, and
each was judged by its setup slack at slow with the extracted SPEF of its
views, before any sign-off.

Run dropped-1 let ABC map the change netlist, written as behavioural
Verilog, in one piece: 50 gates, of which 6 were multiplexers, 6 AOI and
6 three-input NAND gates. Each cluster holds one gate of each such kind,
so the gates came from nine clusters, up to 705 um from their places, and
the count's carry chain ran through seven of them. The stage took 122
spares and routed 171 nets, and the path from the drop event into bit 6
missed by 14.6 ns:

.. code-block:: text

    1.348    7.541 ^ hold5065/X (sg13g2_dlygate4sd3_1)
    4.065   12.094 v spare_nand3_01_1/Y (sg13g2_nand3_1)
    3.115   17.966 v spare_nand3_07_1/Y (sg13g2_nand3_1)
    1.253   23.909 ^ spare_nor2_08_1/Y (sg13g2_nor2_1)
           -14.617   slack (VIOLATED)

Neither mapper could be held to the clusters within reach: with each kind
left out in turn, up to three at a time (598 mappings), the count still
needed more AOI gates than four clusters hold and the STATUS read more
multiplexers. The change netlist was therefore written with the spare
kinds instantiated and pinned by cluster (54 gates in clusters 01, 02,
03, 07 and 08, every kind within the cluster's count), and the stage
takes it as written and proves it as before.

Run dropped-2 wired that netlist, with the count's carry into each bit
formed from the drop event and the bits below. Two of the pinned gates
had to leave their cluster, since the router could not reach the output
of the cluster's other gate of that kind. Setup missed by 1.480 ns into
bit 7: the drop event leaves its hold delay cell at 7.157 ns, and the
inverter that drove it to four clusters took 1.457 ns on 0.220 pF. One
gate input, ``spare_nand2_03_1/B``, stayed over the antenna ratio after
four antenna passes, with no free diode within 50 um.

Run dropped-3 drove the drop event with a strong inverter and kept its
inverse inside cluster 07. The router then could not reach four pinned
gates' outputs, the same four that rehearsal-6 left out, and their
substitutes came from other clusters: the drop event's first gate from
cluster 08 and bit 5's reset term from cluster 01, each about 300 um from
its neighbours. Four bits of the count missed setup, by 1.695 ns at
worst, where the reset term in cluster 01 stretched bit 5's path by
2.1 ns. The drop event arrives too late for a
count that spans four clusters: its first take comes from the base's worst
path, and only 2.5 ns are left after it.

Run dropped-4 registers the drop event first, in ``status_drop``, as the
other STATUS fields are registered copies of the core's state, so that
DROPPED changes one cycle later and every path of the count starts at a
register. The RTL patch, the bench patch and the interface document take
the extra cycle.

5 Run dropped-4
===============

Run dropped-4 (1,072 s) wired the registered change: 55 gates and 9
flip-flops, proved equal to the patched synthesis register by register
(19 registers). The router could not reach three spare outputs in the
first pass, so three pinned gates took spares elsewhere in the second, an
OAI gate from cluster 07 and a NAND and a NOR gate from cluster 01.

==================  =======  ==============  ============  ===============
Pass                Markers  Spare outputs   Held nets     Gates over the
                                             in the way    antenna ratio
==================  =======  ==============  ============  ===============
Change, 1           8        3               3             2
Change, 2           0        0               0             5
Antenna, 1          0        0               0             0
==================  =======  ==============  ============  ===============

The following table gives the figures of the plan (specification, section
11.1) against the run. The slack figures are from a timing session on the
ECO's database with the slow and fast SPEF of its views, the flow's own
reading, and sign-off's figures follow in section 6.

=====================================  ====================  =======================
Figure                                 Plan, estimate        Run dropped-4
=====================================  ====================  =======================
Gates                                  55 as written         55
Flip-flops                             9, with status_drop   9
Delay cells                            8 to 16               10, on the 8 STATUS bits
Buffers for long nets and fanout       not estimated         16 and 5 strong
Diodes                                 not estimated         7, 2 of them in the antenna pass
Spares used                            90 to 110             102
Clusters                               01 to 03, 07, 08      01 to 03, 06 to 08, 16
Longest new connection                 about 450 um          859 um, buffered
Nets routed again                      not estimated         159
Held nets routed again                 not estimated         3 signal nets, no clock
Setup, drop event into status_drop     about +1.5 ns         +1.37 ns
Setup, count                           not estimated         +3.48 ns or more
Setup, DROPPED into s_axi_rdata        several ns            +0.98 ns or more
Hold, DROPPED into s_axi_rdata, fast   +0.05 ns or more      +0.25 ns or more
Worst setup of the base (H1)           +0.081 ns             +0.07 ns
Worst hold                             +0.051 ns             +0.05 ns
=====================================  ====================  =======================

The longest connections, 859 um from ``below_4`` in cluster 08 and 830 um
from a flip-flop of the count in cluster 08, run to cluster 01, where
gates went when the router could not reach their cluster's spare or where
the STATUS bits lie, and each took a spare buffer near its driver. The spares in use by the spare map are, by cluster, 01: 15, 02: 22, 03:
20, 06: 4, 07: 21, 08: 19 and 16: 1, the last a diode at a gate of a held
net that the change's router routed again. The core reset leaf ``reset_tree_139`` kept its four loads and
drives its nine new ones through two spare buffers. The held nets routed
again are ``free_buffer``, ``net_tree_1_net1327`` and
``u_e3.u_sram.write_addr[8]``, and the spares left out are
``spare_nand2_02_1``, ``spare_nor2_02_2`` and ``spare_o21ai_07_1``.

The splice report gives the layers of the nets routed again: Metal1 to
Metal5 and TopMetal1 before, Metal1 to Metal4 after. Two of those nets
had wires on Metal5 and TopMetal1 in release 1.3, the scan link from
``spare_flop_07_1`` and the held net ``u_e3.u_sram.write_addr[8]``, so the
masks that change are Metal1 to Metal5 and TopMetal1 with their vias,
where a change that kept those wires would have changed Metal1 to Metal4
alone. The stage removes every wire of a net whose pins change and routes
it anew, which is a finding about the stage, not a miss of a target.

6 Sign-off of run dropped-4
===========================

``make eco-signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` judged run
dropped-4's database under ``signoff/hccc_decoder_eco.toml``. Its first
checks ran the bench of the first RTL patch, whose count followed the drop
in the same cycle, so the bench, coverage, mutants and the gate-level runs
failed at the first STATUS read that the registered count moves:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 215 s
           fail run/test=malformed: BENCH FAIL STATUS read -2 cycles from a drop
           returned 00070b01/0, expected 00080b01 (cycle 4169)

Every other check of the layout ran on the final database as it stands.
A second run of the function checks with the bench patch of the registered
count, ``signoff run signoff/hccc_decoder_eco.toml --only
lock,design,bench,coverage,mutants,gatesim -j 4``, then gave:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  gatesim      20 of 20 items passed, 301 s
   OPEN  mutants      1 of 2 items passed, 438 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF PARTIAL hccc_decoder_eco (not signed off): 5 passed; open: mutants

Coverage is 100% of 1,061 lines and 98.7% of 477 branches. The draw is the
base's, with the same five survivors, and none of the 30 mutants falls in
the new logic.

The first run took 3,750 s with the own checks, 3,478 s of it DRC with
the kit's full deck, and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3478 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL hccc_decoder_eco (not signed off): 27 passed; failed: bench,
     coverage, mutants, gatesim; not applicable: levels, faults, record

It passed the frozen check (base layers, clock trees, pins and outline of
release 1.3: no cell added, removed, resized or moved), equivalence with
the patched synthesis, the comparison with the patched RTL, placement,
antennas, routing, the grid, LVS, DRC, slack in both modes at every
corner, clocks, electrical rules, power, IR drop, the goal and the rebuilt
LEF, which equals release 1.0's. With the second run's function checks,
every check of the ECO's configuration has passed on run dropped-4's
database but the mutants, which stand in the pending list, so the trial's
sign-off is open on the mutants alone, from two runs. Run release-1.4
gave that verdict in one (``release_1_4.rst``).

=====================================  ===============  ===============
Figure                                 Release 1.3      Run dropped-4
=====================================  ===============  ===============
Setup at slow, 8.0 ns                  +0.081 ns        +0.072 ns
Hold at fast                           +0.051 ns        +0.051 ns
Mean ``clk`` insertion at slow         2.425 ns         2.426 ns
Clock slew at typical                  85.4 ps          85.4 ps
Power on the workload, 125 MHz         55.250 mW        55.263 mW
Power on the workload, 120 MHz         53.042 mW        53.055 mW
IR drop, worst rail                    0.111%           0.112%
Cell area                              851,353 um2      851,353 um2
DRC markers, full deck                 0                0
=====================================  ===============  ===============

The change adds 0.013 mW on the workload, within the plan's estimate of
under 0.05 mW. Setup on the base's worst path fell 9 ps, from the wires of
the change beside it, and every new path has at least 0.98 ns.

The own checks on the ECO's database and views (``make signoff-scripts``
with the ECO's database, views and the second run's bench logs) all
passed: utilization 52.07%, four-state reset on the patched RTL, scan
shift through 8 chains of 228 to 1,119 flip-flops, pass-through of 2
cycles, ``clk`` insertion 2.564 ns at slow, SRAM clock advance 0.969 to
1.069 ns, Liberty within 0.6 ps of the extracted timing, two abutted
instances with 3.940 ns of setup at slow and 0.370 ns of hold at fast, the
layout check and the spare
check.

``make eco-signoff-120`` timed the 120 MHz grade on the ECO's database:
``SIGNOFF PARTIAL hccc_decoder_eco-120`` with slack, clocks, electrical
rules, power and IR drop passed, setup +0.405 ns at slow, hold +0.051 ns at
fast, 53.055 mW on the workload at 8.333 ns and a worst drop of 0.107%
(release 1.3: +0.414 ns, 53.042 mW).
