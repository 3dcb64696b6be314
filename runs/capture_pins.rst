..
   ==========================================================================
   capture_pins.rst
   Input-side SRAM registers left to the placer
   ==========================================================================

=========================================
Run capture-pins: Capture Registers Only
=========================================

This run took commit 78216c1 from placement through the ECO stage, the GDS
and the views with ``make`` at 6 threads, on the synthesis and floorplan of
the frozen RTL. It differs from run freeze only in the placement stage.

Cause and change
================

In run freeze the worst setup path ran from the loader's buffer register
through the channel store's read arbitration to the address registers of
the channel buffers, which the placement stage had started in front of the
macro pins. The last gate of the arbitration then drove 1 mm of wire::

    0.884    7.947 v _31785_/Y (sg13g2_o21ai_1)
    2.670   10.617 ^ _31789_/Y (sg13g2_a21oi_1)
    0.200   10.816 ^ u_channel_store.pin_addr0[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)
           -1.462   slack (VIOLATED)

Only the registers that capture a macro output need to sit at its pins,
since the SRAM read path binds. A register that drives a macro input has
most of a cycle to reach it, while the logic in front of it has little.
The placement stage now starts only the capture registers at the pins
(246 registers, against 544 before) and leaves the input-side registers to
the placer.

Figures
=======

The table compares the two runs in the flow's own extraction, at the slow
corner unless noted.

==============================  ==============  ==============
Figure                          freeze          capture-pins
==============================  ==============  ==============
Setup WNS, global route         -0.243 ns       -0.032 ns
Setup WNS, routed               -1.462 ns       -0.342 ns
Setup WNS, after ECO 2          -0.190 ns       +0.030 ns
Hold WNS at fast, routed        -0.636 ns       -0.094 ns
Hold WNS at fast, after ECO 2   -0.061 ns       +0.050 ns
Slew, capacitance, fanout       24              19
clk latest arrival, routed      2.689 ns        2.554 ns
Wire length                     4.76 m          4.50 m
Overflow, router violations     0, 0            0, 0
==============================  ==============  ==============

Sign-off
========

The sign-off command ran on this run's final database and GDS in both
modes, as two runs side by side: every check but DRC, and DRC alone. Its own
lines for the checks that did not pass::

    OPEN  electrical   9 of 19 items passed, 113 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst fanout452/A 2.829 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 43 pins over; worst u_channel_store.pin_addr0[5]$_DFF_P_/Q 354.7 fF (at most 300)
            fail slew/func/typ_1p20V_25C: 2 pins over; worst u_channel_store.u_c1.u_macro/A_ADDR[6] 0.5524 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_channel_store.u_c1.u_macro/A_ADDR[6] 0.4177 ns (at most 0.38)
    FAIL  slack        29 of 31 items passed, 115 s
            fail pending/hold/*: nothing fails under the pending row hccc_decoder:slack:hold/*: remove the row
            fail setup/func/slow_1p08V_125C: -0.47173 ns (at least 0), u_ext_access.u_interleaved_read.zero_mode$_SDFFE_PP0P_/Q to u_ext_access.u_interleaved_write.push_more$_SDFFE_PP0P_/D; 51 of 16402 endpoints miss, by 10.42 ns in all
    OPEN  mutants      1 of 2 items passed, 307 s

Lock, design, size, structure, crossings, placement, equiv, bench,
coverage, antenna, parasitics, corners, grid, exceptions, clocks,
constrained, sdc, macros, gatesim, routing, power, ir, rtl and lvs passed.
Hold now passes at every corner, so the pending row for hold was removed,
and the record was written from this database with ``--record``, and later
from run eco-margin's. DRC ran 862 rules
with no marker in 71 minutes, and the density rules were not run.

The worst setup paths are deep control logic of the extrinsic access unit
and the SISOs. They pass through chains of sg13g2_buf_1 fanout buffers of
about 0.4 ns each, where the flow's extraction reads +0.030 ns after the
ECO. Sign-off's slow corner takes the extracted capacitance times 1.12, so
the ECO's setup repair needs a margin of its own. The channel buffers'
address registers now drive 1 mm of wire to the macro pins, which breaks
the capacitance limit on their outputs and the slew limit at two of C1's
address pins.

The own checks all pass on this database::

    PASS  check-utilization: 52.07% at the start of placement (52% +- 0.5)
    PASS  check-xprop: every valid, ready, response and scan output is known after reset
    PASS  check-scan: 8 chains of 219 to 1108 flip-flops shift through
    PASS  check-passthrough: 2 cycles, as specified, at most 3
    PASS  check-clock: build/final/hccc_decoder.odb at slow typ fast
    PASS  check-liberty: every boundary arc within 50 ps at slow, typ, fast
    PASS  check-abutment: setup and hold met across the shared edge at slow, fast
    PASS  check-layout

The core insertion delay is 2.630 ns latest and 2.186 ns mean at slow, and
the SRAM clock pins lead the register mean by 0.932 to 1.086 ns.
