..
   ==========================================================================
   compact_probes.rst
   Global-route probes of the compact derivative's floorplan
   ==========================================================================

=====================================================
Runs compact-probe-a to compact-probe-d: Floorplan
=====================================================

The compact derivative is release 1.4's function as a plain rectangle of
1,915.20 by 1,481.76 um at 57.99% starting utilization (specification,
section 12). Its floorplan was judged at global routing before the outline
and the macro places were fixed. Each probe ran ``make
compact-global-route`` at 6 threads through placement and the clock
trees, and the global-route stage's first routing (30 congestion
iterations, congestion allowed) was read before its repair rounds. The
overflow was summed by ``scripts/congestion_tiles.py`` over 100 um tiles
and over the passages between the macros.

1 Probe a: E1 on the west edge
==============================

The plan put C0 in the north-east corner against the north and east
edges, C1 below it across the 160 um channel, and the bank that C0
displaced from the north edge, E1, on the middle of the west edge between
E2 and E0, with its pins facing south and the chain pins below it.

.. code-block:: text

   Metal2          279478        180739           64.67%             1 /  4 / 768
   Metal4          451241        206601           45.79%             2 /  8 / 8896
   Total          1789329        847605           47.37%            15 / 19 / 13500
   [INFO GRT-0018] Total wirelength: 7700047 um
   slow  setup WNS  -4.479 TNS  -320.971   hold WNS  -0.241 TNS    -1.041 ns

=====================================  ========================  ========
Passage                                Box (um)                  Overflow
=====================================  ========================  ========
E1 and its halo                        10-736, 670-971           5,534
C1 and its halo                        1,080-1,905, 888-1,159    5,610
Between E1 and C1                      736-1,080, 670-1,159      2,181
Elsewhere                                                        175
=====================================  ========================  ========

Of the overflow, 11,998 edges were vertical. E1 (y 711 to 930 um) and C1
(y 928 to 1,119 um) stood at one height on the two side edges and left
345 um between their halos for every route between the south half of the
block, with the register file, the extrinsic access unit and the chain
pins, and the north half, with E0, the channel buffers and SISO A. The
router took the rest across both macros.

2 Probe b: E1 facing E2
=======================

E1 moved to the south-west corner, where it faces E2 across a 160 um
channel with the same soft blockage as the channel buffers', so that the
two side edges no longer hold macros at one height.

.. code-block:: text

   Metal2          280262        159369           56.86%             0 /  0 /  0
   Metal3          364173        217226           59.65%             1 /  0 /  5
   Total          1791639        789591           44.07%             2 /  3 / 20
   [INFO GRT-0018] Total wirelength: 6811819 um
   slow  setup WNS  -5.308 TNS  -832.986   hold WNS  -0.479 TNS   -10.687 ns

The overflow fell to 20, 12 of them at the corner of C1 by the channel's
mouth. The worst paths, though, ran through the extrinsic access unit's
natural read, whose logic the placer had drawn into one column at
x = 720 to 770 um beside the pair's mouth, from y = 290 to 750 um. Nets
of 440 um took guides of about 3 mm, out to x = 1,560 um and back, and
read 0.4 pF behind single-size gates, and a scan link from that column
to SISO A ran out to the west edge. The first repair round's incremental
route then ran for over 35 minutes without a line of output, inside the
maze router, and the run was stopped.

3 Probe c: the notched macro's arrangement
==========================================

The notched macro's arrangement without the notch: E0 and E1 on the north
edge, E2 and E3 in the south corners, and the channel buffers face to face
on the east edge, midway between the bank rows, which leaves the
north-east corner above C0 as open core.

.. code-block:: text

   Metal2          281198        168448           59.90%             0 /  1 /  7
   Metal3          364157        236402           64.92%             1 /  0 /  2
   Metal4          453777        205698           45.33%             1 /  3 / 63
   Metal5          632232        216520           34.25%             2 /  1 / 59
   Total          1794206        844920           47.09%             5 /  6 / 148
   [INFO GRT-0018] Total wirelength: 7380576 um
   slow  setup WNS  -7.016 TNS  -888.971   hold WNS  -1.524 TNS  -100.549 ns

The overflow stood at the mouth of the channel (124 of the 148 edges at
x = 1,000 to 1,200 um, y = 500 to 900 um) and at the west chain pins (13).
Every bank's pin edge faced open core, and the spare and floorplan checks
passed on the placed trial. The global routes, though, ran 1.86 times the
placed wire length (7.38 m against 3.97 m), where release 1.3's ran 1.48
times (5.84 m against 3.95 m). Metal2 and Metal3 carried 60% and 65% of
the tracks that the layer adjustments leave, against 51% and 44% in
release 1.3, and the router took the remainder round. The first repair
round brought the placement estimate to -0.109 ns, and its incremental
route ran for over 9 minutes without output, as in probe b, and was
stopped.

4 Probe d: smaller track shares on Metal2 and Metal3
====================================================

Probe c's database after the clock trees was routed again with Metal2 and
Metal3 keeping 30% and 25% of their tracks for the detailed router, in
place of 45% and 40%.

.. code-block:: text

   Metal2          349931        193268           55.23%             0 /  0 /  0
   Metal3          447628        243695           54.44%             0 /  0 /  0
   Total          1946410        804482           41.33%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6934341 um
   slow  setup WNS  -4.967 TNS  -468.731   hold WNS  -0.610 TNS   -14.322 ns

The overflow was gone, the routes shortened by 6%, and the worst slack
before repair rose by 2 ns. The worst paths were long nets behind
single-size gates (0.27 to 0.35 pF), which the repair rounds buffer.

5 Probe e: routability-driven placement
=======================================

Probe c's placement stage was run again in a scratch copy with
``global_placement -routability_driven`` added. The placer printed no
routability step, and the probe gave probe c's figures to the last digit
(148 overflowing edges, 7,380,576 um, -7.016 ns), so the mode was not
taken up.

Results
=======

The table gives each probe's global-route figures before repair.

=====  ====================================  ===========  ========  ==========  ========
Probe  Banks E1, C0                          Adjustments  Overflow  Wire (m)    WNS (ns)
=====  ====================================  ===========  ========  ==========  ========
a      E1 west edge middle, C0 NE corner     0.45, 0.40   13,500    7.70        -4.479
b      E1 facing E2, C0 NE corner            0.45, 0.40   20        6.81        -5.308
c      E1 north edge, C0 east middle         0.45, 0.40   148       7.38        -7.016
d      Probe c                               0.30, 0.25   0         6.93        -4.967
=====  ====================================  ===========  ========  ==========  ========

Probe c's arrangement with probe d's track shares is the committed
floorplan. It keeps every bank's pins facing open core, as in the notched
macro, and it is the only arrangement with no overflow before repair.
