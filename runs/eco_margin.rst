..
   ==========================================================================
   eco_margin.rst
   ECO setup repair with a margin for sign-off's extraction
   ==========================================================================

=========================================
Run eco-margin: Setup Margin in the ECO
=========================================

This run took the routed database of run capture-pins through the ECO
stage, the GDS and the views with ``make`` at 6 threads, in a separate
checkout of commit 5f67454. Its ECO script gave setup repair a margin of
0.5 ns and equals that commit's but for the comment on the margin. Every
stage ahead of the ECO is run capture-pins' own.

Cause and change
================

After the two ECO rounds of run capture-pins the flow's extraction read
+0.030 ns of setup slack, and sign-off read -0.472 ns on the same database.
Sign-off's slow corner takes the extracted capacitance times 1.12, and the
paths that missed pass through chains of weak fanout buffers, whose delay
grows fastest with load. The ECO's setup repair now keeps 0.5 ns of margin,
the gap seen there. Hold and slew repair are as before.

Figures
=======

The flow's figures at the slow corner unless noted::

    Before the ECO
    slow  setup WNS  -0.342 TNS    -3.122   hold WNS  -0.099 TNS    -0.210 ns
    fast  setup WNS   3.406 TNS     0.000   hold WNS  -0.094 TNS    -1.499 ns
    After round 1, 261 instances and 658 nets changed
    slow  setup WNS   0.274 TNS     0.000   hold WNS   0.130 TNS     0.000 ns
    fast  setup WNS   3.427 TNS     0.000   hold WNS  -0.173 TNS    -0.336 ns
    After round 2, 25 instances and 73 nets changed
    slow  setup WNS   0.426 TNS     0.000   hold WNS   0.130 TNS     0.000 ns
    fast  setup WNS   3.427 TNS     0.000   hold WNS   0.051 TNS     0.000 ns

The table compares sign-off's figures on the two databases.

==============================  ==============  ==============
Figure                          capture-pins    eco-margin
==============================  ==============  ==============
Setup WNS, slow                 -0.472 ns       +0.106 ns
Hold WNS, fast                  +0.022 ns       +0.018 ns
Slew misses, slow               5               5
Capacitance misses, slow        43              43
Slew misses, typical and fast   2               2
Cell area                       841,140 um2     841,290 um2
==============================  ==============  ==============

Sign-off
========

The sign-off command ran on this run's final database and GDS in both
modes, with ``--record``, as two runs side by side: every check but DRC,
and DRC alone::

    PASS  slack        30 of 30 items passed, 155 s
    OPEN  electrical   9 of 19 items passed, 152 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst fanout452/A 2.8 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 43 pins over; worst u_channel_store.pin_addr0[5]$_DFF_P_/Q 354 fF (at most 300)
            fail slew/func/typ_1p20V_25C: 2 pins over; worst u_channel_store.u_c1.u_macro/A_ADDR[6] 0.5365 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_channel_store.u_c1.u_macro/A_ADDR[5] 0.4044 ns (at most 0.38)
    OPEN  mutants      1 of 2 items passed
    SIGNOFF PARTIAL hccc_decoder (not signed off): 26 passed; open: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

Lock, design, size, structure, crossings, antenna, placement, equiv, bench,
coverage, grid, parasitics, corners, macros, gatesim, clocks, exceptions,
constrained, sdc, power, routing, ir, rtl, lvs and goals passed. Setup
slack is +0.106 ns at slow and hold slack +0.018 ns at fast, so the
pending row for setup was removed. DRC ran for 75 minutes on this
database without ending and was stopped, so it was not judged. On run
capture-pins, whose
database differs from this one only in the ECO's two rounds (261 and 25
changed instances, and their rerouted nets), it found no marker.

The own checks, run by ``make signoff-scripts``, all pass::

    PASS  check-utilization: 52.07% at the start of placement (52% +- 0.5)
    PASS  check-xprop: every valid, ready, response and scan output is known after reset
    PASS  check-scan: 8 chains of 219 to 1108 flip-flops shift through
    PASS  check-passthrough: 2 cycles, as specified, at most 3
    PASS  check-clock: build/final/hccc_decoder.odb at slow typ fast
    PASS  check-liberty: every boundary arc within 50 ps at slow, typ, fast
    PASS  check-abutment: setup and hold met across the shared edge at slow, fast
    PASS  check-layout

The pass-through check first failed with "no bench log of the passthrough
run under build/signoff", because it ran while the sign-off run had emptied
that folder. Run again once the sign-off run had ended, it passed as above.

The electrical misses are those of run capture-pins. The slew and
capacitance repair keeps its 20% margin, and sign-off still reads 43
outputs over 300 fF. The address registers of the channel buffers drive
1 mm to the macro pins. The slew misses at slow sit at the inputs of
fanout452 and fanout451, whose driving net was not traced further. These
are the next work.
