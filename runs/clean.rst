..
   ==========================================================================
   clean.rst
   One uninterrupted make signoff from a clean checkout
   ==========================================================================

======================================
Run clean: Sign-off From a Clean Clone
======================================

Run clean is one uninterrupted ``make signoff`` in a fresh clone of main at
commit c6913c6, placed so that the lock check is judged, with an empty home
folder, ``THREADS=8`` and ``SIGNOFF_ARGS="--record -j 8"``. It built every
stage from synthesis to the GDS and the hand-off views, ran the sign-off
command in both modes at every corner, and then every own check. No stage
was restarted. The flow took 51 minutes to the GDS (detailed routing 21,
the two ECO rounds 19) and the sign-off command 66, most of it DRC.

No file that builds the layout changed since run closure (commit eefaebe).
The bench gained a K = 448 frame in its sizes run (K mod 5 = 3), and the
shift-mode SDC view was added. The final DEF and the slow-corner SPEF equal
run closure's apart from their date lines, so the flow repeats exactly at 8
threads, and every layout figure below equals run closure's.

1 Flow
======

The ECO's figures of its two rounds, on the flow's own corner extraction::

    Before the ECO
    slow  setup WNS  -1.076 TNS   -26.146   hold WNS  -0.133 TNS    -0.766 ns
    fast  setup WNS   3.440 TNS     0.000   hold WNS  -0.147 TNS    -3.580 ns
    95 slew, capacitance and fanout violations
    ECO: 486 instances and 1150 nets changed, 0 delay cells
    slow  setup WNS  -0.397 TNS    -0.792   hold WNS   0.111 TNS     0.000 ns
    fast  setup WNS   3.444 TNS     0.000   hold WNS  -0.139 TNS    -0.139 ns
    8 slew, capacitance and fanout violations
    slow  setup WNS   0.166 TNS     0.000   hold WNS   0.145 TNS     0.000 ns
    fast  setup WNS   3.445 TNS     0.000   hold WNS   0.047 TNS     0.000 ns
    0 slew, capacitance and fanout violations

The worst setup path runs from the core reset synchronizer through the
reset distribution to the extrinsic access unit's coefficient registers, as
in run closure.

2 Sign-off
==========

Sign-off's verdict, with every check in both modes at slow, typical and
fast::

    PASS  bench        14 of 14 items passed, 170 s
    PASS  electrical   19 of 19 items passed, 211 s
    PASS  slack        30 of 30 items passed, 216 s
    PASS  clocks       16 of 16 items passed, 314 s
    PASS  gatesim      20 of 20 items passed, 338 s
    OPEN  mutants      1 of 2 items passed, 527 s
    PASS  lvs          11 of 11 items passed, 535 s
    PASS  drc          3 of 3 items passed, 3972 s
    SIGNOFF OPEN hccc_decoder (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the mutants, which is the one row of the pending
list. The table gives sign-off's slack by mode and corner, in ns.

=====  =======  =======  =======
Mode   Corner   Setup    Hold
=====  =======  =======  =======
func   slow     +0.166   +0.145
func   typ      +2.607   +0.101
func   fast     +3.444   +0.047
shift  slow     +23.253  +0.145
shift  typ      +25.364  +0.101
shift  fast     +26.529  +0.047
=====  =======  =======  =======

The other sign-off figures of the run are given in the following table.

==============================  ==================================
Figure                          Value
==============================  ==================================
Cell area                       846,138 um2
Placed cells                    38,853
Wire length                     4.455 m, 325,671 vias
Router violations, DRC          0, no marker in 3,972 s
Static IR drop                  0.111% (1.33 mV)
Power, workload at typical      60.6 mW
Clock latency (s_axi_aclk)      2.134 ns mean at slow
Coverage                        99.8% of lines, 98.5% of branches
Mutants                         25 of 30, 19 of 20 in control
==============================  ==================================

The kit's full DRC deck ran to its end at patience 4. Density is not checked
at block level, since the top fills. ``runs/signoff.csv`` is this run's
``--record``, and it equals run closure's.

3 Own checks
============

Every own check passed on this run's database and views::

    PASS  check-utilization: 52.07% at the start of placement (52% +- 0.5)
    PASS  check-xprop: every valid, ready, response and scan output is known after reset
    PASS  check-scan: 8 chains of 219 to 1108 flip-flops shift through
    PASS  check-passthrough: 2 cycles, as specified, at most 3
    PASS  check-clock: build/final/hccc_decoder.odb at slow typ fast
    PASS  check-liberty: every boundary arc within 50 ps at slow, typ, fast
    PASS  check-abutment: pins meet, nothing overlaps, both notches free, setup and hold met across the shared edge at slow, fast
    PASS  check-layout

The clock check read these figures for ``clk``.

=======  ==========  ==========  ============  ==========================
Corner   Insertion   Mean        Skew          SRAM clock advance
=======  ==========  ==========  ============  ==========================
slow     2.520 ns    2.031 ns    0.780 ns      0.955 to 0.985 ns
typ      1.597 ns    1.306 ns    0.460 ns      0.616 to 0.655 ns
fast     1.089 ns    0.893 ns    0.308 ns      0.413 to 0.464 ns
=======  ==========  ==========  ============  ==========================

The SRAM window of 0.8 to 1.2 ns is judged at slow, where the SRAMs' input
hold is longest. At typical and fast the advance shrinks with every buffer
delay, and sign-off's hold at fast (+0.047 ns) covers the SRAM inputs there.

4 Mutants
=========

The mutants stay at 25 of 30 after three attempts, each listed in the
pending row. The third ran seeds 10 to 509 of the stall, resets,
passthrough, malformed and sizes runs on each survivor and on the unmutated
design, with the bench of this commit and the sign-off command's models.
Every one of the 2,500 port traces of each survivor (44.6 million cycles)
equals the original's in every cycle. Mutants-only runs at patience 4 and
20 gave each proof the same limits (20 s of CPU, 15 s for the set-aside
analysis), so a larger patience does not decide survivors 4, 5, 22 and 23,
and survivor 13 stays not set aside.

5 Not run or not checked
========================

A release run (``--release``) on this build in the same clone gave
``SIGNOFF FAIL hccc_decoder (not signed off): 29 passed; failed: mutants``.
It ran the kit's main DRC deck only, as the command does for a release over
10,000 cells. Density is not checked at block level. The SRAM advance is outside its
window at typical and fast, as section 3 says. The mutant campaign of
section 4 ran outside ``make signoff`` and is not part of any check.
