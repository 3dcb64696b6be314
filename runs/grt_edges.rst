..
   ==========================================================================
   grt_edges.rst
   Macros on the core edges and the global-route probes that chose them
   ==========================================================================

==================================================
Run grt-edges: Macros on the Core Edges
==================================================

Runs cts-w16 and grt-density left 24,000 to 27,000 overflowing gcell edges
with the macros in three face-to-face pairs. A heat map of the congestion
report, summed over 100 um tiles, showed that most vertical overflow lay over
the upper macro of each pair and across the passages between the pairs. The
nets of each pair's channel and of the logic south of the pairs could only
leave northwards through those passages, and the router ran the rest straight
across the macros, where Metal2 and Metal4 have no tracks.

The probes below each took the placed database and ran global routing alone
(the committed layer adjustments, 15 congestion iterations, congestion
allowed), so that one idea could be judged in about ten minutes. They were
run from copies of the stage scripts in the build folder.

Probes
======

1. Banks on the south and north edges, pin edges facing the core, channel
   buffers back to back in the middle of the west edge. The vertical
   overflow moved onto the channel buffers, which the loader's write nets
   and the read-data mux crossed to reach both macros.
2. The same at a placement density of 0.42 in place of 0.60. Overflow fell
   to 10,914, nearly all of it still vertical.
3. Probe 2 with TopMetal1 open to signals. Overflow fell to 1,118. TopMetal1
   tracks were then set to its width plus spacing (3.28 um), since two wires
   on its LEF pitch of 2.28 um would break the spacing rule. This takes a
   third of that layer's capacity away again.
4. Channel buffers face to face across a 160 um channel, still on the west
   edge: 2,187. The loader and the logic below them still crossed C1.
5. Channel buffers face to face on the east edge under the notch, where
   nothing lies beyond C0, at densities of 0.42 and 0.50: 1,124 and 1,121.
   What remained lay over C1, and a count of the nets with pins both below
   C1 and in the channel found 362. The placer had filled the channel with
   logic of E3 and of the SISOs, whose nets then crossed C1.
6. Probe 5 at 0.50 with a soft blockage over the channel during global
   placement, the registers that serve both channel buffers started in the
   middle of the channel, and the netlist without nested clock gates (see
   run cts-edges): 66, all at the corner of C1 by the channel's mouth.

The tool's own lines for probe 6::

    Metal2          285591        164238           57.51%             0 /  1 /  6
    Metal4          492753        215030           43.64%             0 /  5 / 30
    TopMetal1        70038         15109           21.57%             1 /  1 /  6
    Total          1939479        719473           37.10%             5 /  9 / 66

The soft blockage made the global placer leave two loader registers deep
inside the notch, out of the detailed placer's reach (DPL-0036). The
placement stage now moves any such cell to the nearest notch edge first.

Results
=======

The table gives each probe's global-route figures.

=====  ==================================  =======  ============  ==========  ========
Probe  Channel buffers                     Density  Layers        HPWL (m)    Overflow
=====  ==================================  =======  ============  ==========  ========
old    Face-to-face pairs in corners       0.45     M2-M5         4.02        24,035
1      Back to back, west edge             0.60     M2-M5         3.75        26,773
2      Back to back, west edge             0.42     M2-M5         4.10        10,914
3      Back to back, west edge             0.42     M2-TM1        4.10        1,118
4      Face to face, west edge             0.42     M2-TM1        4.14        2,187
5      Face to face, east, under notch     0.50     M2-TM1        3.72        1,121
6      Probe 5 with channel blockage       0.50     M2-TM1        3.95        66
=====  ==================================  =======  ============  ==========  ========

Probe 6 is the committed floorplan. Its outline was 2,135.04 by 1,644.30 um,
a little larger than before, because the registers behind the SISOs' gates
now keep their enables as multiplexers (+17,600 um2 of cells). The split
chains of run route-edges added 42 flip-flops and made it 2,136.96 um wide. Only the
probes were run here. The flow's own global-route stage, with its repair
rounds, is recorded separately.
