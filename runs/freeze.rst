..
   ==========================================================================
   freeze.rst
   Full run of the frozen RTL from a clean checkout
   ==========================================================================

=========================================
Run freeze: Frozen RTL, Full Sign-off Run
=========================================

This run is ``make signoff`` at 8 threads in a fresh clone of commit
4a0b00a, with an empty home folder. It takes the frozen RTL and outline
through every stage, the views, the sign-off command in both modes and the
project's own checks. While detailed routing ran, commit c024be8 split the
ECO stage into two rounds. The first ``make`` then stopped at the ECO stage,
whose new script it called with the old recipe, and a second ``make
signoff`` in the same clone went on from the ECO stage. The two commits
differ only in the Makefile and ``flow/eco.tcl``, so every stage ahead of
the ECO had the same inputs.

Changes since route-edges
=========================

The following changes each answer a miss of run route-edges.

* RTL (R25). Each channel read carries its buffer with its tag to the
  capture multiplexer, so the arbiter's buffer register drives four loads
  in place of sixty-four.
* RTL (R23). Every AXI4-Lite address, data and strobe input goes straight
  to a register.
* Clock trees. Loads over the fanout limit of 8 are split by position
  behind added buffers (12 in this run), and the latency trim keeps every
  merged net within the limit.
* Repair. Slew and capacitance are repaired with 20% margins at placement,
  global route and the ECO.
* ECO. The SRAM clock branches are retuned on routed parasitics, hold keeps
  0.05 ns of margin, and the stage runs twice.
* Outline. Frozen at 2,138.88 by 1,644.30 um, 52.07% at the start of
  placement.

Three trials of the ECO stage on routed databases decided its form::

    Trial on route-edges, design and setup repair free to use any buffer
    slow  setup WNS  -1.113 -> -2.084 ns (sg13g2_buf_1 on the reset tree: 1.956 ns)
    Trial on route-edges, buf_1 and buf_2 barred
    slow  setup WNS  -1.113 -> -1.418 ns (sg13g2_dlygate4sd3_1 as a fanout buffer: 3.034 ns)
    Trial on this RTL's first routed database, delay cells barred too
    round 1  slow setup -1.115 -> -0.565 ns, fast hold -0.494 -> -0.150 ns
    round 2  slow setup -0.565 -> -0.049 ns, fast hold -0.150 -> +0.022 ns

The third trial used the routed database of a first clone of the frozen
RTL (commit 997a1ac), which was stopped at its ECO stage. In that database
the split clock buffers and their nets shared names, so a SPEF reader
dropped those nets' parasitics, and commit 4a0b00a named them apart.

Nets that the ECO creates have no parasitics until they are routed, so the
repair sized their drivers for pin loads alone. The weakest buffers and the
delay cells are now barred from design and setup repair, and the hold
buffers of the first round, which miss again once routed, are repaired in
the second.

Flow
====

The table gives the flow's own figures at each stage, at the slow corner
unless noted.

==============================  ==========  ============  ==========  ==========  ==========
Figure                          Clock tree  Global route  Routed      ECO 1       ECO 2
==============================  ==========  ============  ==========  ==========  ==========
Setup WNS                       +0.027 ns   -0.243 ns     -1.462 ns   -1.095 ns   -0.190 ns
Hold WNS, fast                  -0.488 ns   -0.754 ns     -0.636 ns   -0.039 ns   -0.061 ns
Slew, capacitance, fanout       -           -             192         40          24
clk mean register arrival       2.072 ns    2.421 ns      2.252 ns    -           2.249 ns
clk latest register arrival     2.259 ns    2.793 ns      2.689 ns    -           2.681 ns
SRAM clock advance              0.94-1.01   1.28-1.48     1.05-1.25   1.02-1.10   1.02-1.10
Overflow or router violations   -           0             0           0           0
==============================  ==========  ============  ==========  ==========  ==========

Detailed routing took 28 minutes and ended with no router or antenna
violation. Wire length is 4.76 m, 89 mm of it on TopMetal1. The ECO rounds
took 18 and 8 minutes.

The worst setup path after routing runs from the loader's buffer register
through the channel store's read arbitration to the address registers of
the channel buffers::

    load_buffer$_DFFE_PP_/Q ... _31789_/Y (sg13g2_a21oi_1) 2.670 ns
    u_channel_store.pin_addr0[6]$_DFF_P_/D  slack -1.462 ns

The address registers are placed in front of the macro pins, 1 mm from the
arbitration logic, so the last gate of the arbitration drives the whole
distance. The SRAM inputs need only a small part of the cycle, so placing
only the capture registers at the pins moves that distance behind the
register. The run capture-pins tries this.

Sign-off
========

The sign-off command ran on the final database and GDS in both modes, from
``make signoff``. Its own lines for the checks that did not pass::

    OPEN  electrical   7 of 19 items passed, 126 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst _49799_/A1 3.576 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 97 pins over; worst u_ext_access.u_interleaved_read.take_left[5]$_SDFFE_PP0P_/Q 354.2 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst _31705_/Y 9 (at most 8)
    OPEN  slack        27 of 30 items passed, 129 s
            fail setup/func/slow_1p08V_125C: -0.81576 ns (at least 0), load_buffer$_DFFE_PP_/Q to u_channel_store.pin_addr0[7]$_DFF_P_/D; 40 of 16402 endpoints miss, by 9.218 ns in all
            fail hold/func/fast_1p32V_m40C: -0.041729 ns (at least 0), u_channel_store.capture0[29]$_DFF_P_/Q to u_hard_out.storage[0][4]$_DFF_P_/SCD; 2 of 16398 endpoints miss, by 0.06561 ns in all
    OPEN  mutants      1 of 2 items passed, 316 s
    PASS  drc          3 of 3 items passed, 4520 s
    FAIL  record       11 of 13 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
            fail setup_slack_ns: -0.81576, recorded as -1.6653 (within 0.167)
    SIGNOFF FAIL hccc_decoder (not signed off): 25 passed; failed: record; open: mutants, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Design, size, structure, crossings, equiv, placement, bench, antenna, grid,
parasitics, corners, coverage, clocks, constrained, exceptions, sdc, macros,
gatesim, power, routing, ir, rtl and lvs passed. DRC ran 862 rules with no
marker in 75 minutes, and the density rules were not run. Lock was not
applicable in the clone, which has no locked copy of the limits beside it,
so the limits were not compared there. Lock passed in run capture-pins.
Record failed
because the figures had moved since route-edges. Sign-off's setup figure is
0.63 ns worse than the flow's after the ECO, as in route-edges.

The port paths in sign-off's timing keep at least 1.292 ns of setup and
0.070 ns of hold at the chain ports, and 0.933 ns and 0.008 ns at the AXI
ports.

Own checks
==========

The own checks ran from the same ``make signoff``::

    PASS  check-utilization: 52.07% at the start of placement (52% +- 0.5)
    PASS  check-xprop: every valid, ready, response and scan output is known after reset
    PASS  check-scan: 8 chains of 219 to 1109 flip-flops shift through
    PASS  check-passthrough: 2 cycles, as specified, at most 3
    FAIL  check-clock: build/final/hccc_decoder.odb misses at slow
    PASS  check-liberty: every boundary arc within 50 ps at slow, typ, fast
    PASS  check-abutment: setup and hold met across the shared edge at slow, fast
    PASS  check-layout

The clock check fails on the core insertion delay alone::

    FAIL  clk insertion 2.784 ns at slow (at most 2.7), latest at u_channel_store.u_inner_words.storage[0][32]$_DFF_P_/CLK, skew 0.818 ns, mean 2.337 ns over 7746 flip-flops, parasitics extracted

Every SRAM clock pin leads the register mean by 1.062 to 1.148 ns at slow.
The latest registers sit behind a clock gate whose root drives one of the
added fanout buffers. The latency trim judges the tree at the clock-tree
stage, where its latest arrival was 2.259 ns, and extraction after routing
adds 0.53 ns. In run capture-pins the latest arrival is 2.630 ns.
