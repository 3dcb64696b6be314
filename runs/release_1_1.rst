..
   ==========================================================================
   release_1_1.rst
   Sign-off run of release 1.1 at 8.0 ns
   ==========================================================================

==============================================
Run release-1.1: Sign-off of the 125 MHz Grade
==============================================

Run release-1.1 is one uninterrupted ``make signoff`` in a fresh clone of
main beside the shared folder, so that the lock check is judged, with an
empty home folder, ``THREADS=8`` and ``SIGNOFF_ARGS="--record -j 8"``. It
cloned commit fae83b3. During its ECO stage the clone was brought to commit
cf4cf76 by a fast-forward pull, which added the views kept in ``views/``
with their ``[[rebuilt]]`` entries, the 120 MHz variables of the sign-off
configuration, the periods of the abutment check and records. No file that
a flow stage reads changed, so every stage ran once, and sign-off and the
own checks judged commit cf4cf76. The flow took 59 minutes to the GDS
(detailed routing 26, the two ECO rounds 19) and the sign-off command
68, most of it DRC. Run tree-trial, which made the views in ``views/``, built
the same layout to the last digit of every stage report.

1 Stages
========

Each stage's own figures at slow (setup) and fast (hold), in ns. Placement
uses ideal clocks. The clock tree and global route use the fitted wire
estimates, the later stages the corner extraction, which equals
sign-off's.

===========================================  ==========  ==========  ==========
Stage                                        Setup WNS   Setup TNS   Hold WNS
===========================================  ==========  ==========  ==========
Placement (ideal clocks)                     -0.061      -0.061      \-
Clock trees, after repair                    +0.029      0.000       +0.049
Global route, before repair                  -1.837      -97.070     -0.099
Global route, repair round 1                 -0.262      -0.727      -0.066
Global route, repair round 2                 +0.427      0.000       -0.066
Global route, antennas (gate +0.17)          +0.427      0.000       -0.066
Detailed route                               +0.330      0.000       -0.108
ECO round 1                                  -0.052      -0.115      +0.045
ECO round 2                                  +0.093      0.000       +0.050
Sign-off                                     +0.093      0.000       +0.050
===========================================  ==========  ==========  ==========

The drift from global route to the routed database was -0.097 ns, against
the 0.07 ns in the gate. The first ECO round inserted 45 hold buffers on
94 endpoints and repaired 24 slew and capacitance pins, and the rerouting
of its 255 nets cost 0.38 ns of setup on one clock-gate enable. The second
round repaired that on the first round's extraction. Release 1.0 had
entered its ECO at -1.409 ns at this period.

The worst setup path is now a clock-gate enable, from ``cfg_enable`` to
the gate of SISO A's branch-metric registers, whose clock pin sits near the
top of its branch::

    setup/func/slow_1p08V_125C  0.093034 ns (at least 0),
        cfg_enable$_SDFFE_PP0P_/Q to _56921_/GATE

The core reset distribution, release 1.0's worst class, has +0.749 ns on
the routed database and +1.434 ns on the final one. The worst slack of each path class at the stages is
given below, in ns (``scripts/path_classes.tcl``).

============ ============ ============ ============ ============ ============
Class               place          cts          grt        route        final
============ ============ ============ ============ ============ ============
acs                +1.205       +1.182       +0.465       +0.681       +0.681
axi                     -       +0.313       +0.433       +0.570       +0.376
chain              +1.364       +1.297       +1.228       +1.238       +1.242
ext_access         -0.061       +0.029       +0.536       +0.426       +0.422
gate               +0.562       +0.030       +0.445       +0.343       +0.093
other              +0.042       +0.091       +0.443       +0.426       +0.147
reset              +1.935       +1.672       +1.033       +0.749       +1.434
siso               +0.281       +0.361       +0.498       +0.330       +0.334
sram_in                 -       +1.672       +1.287       +1.376       +1.464
sram_out           +0.493       +1.284       +1.320       +1.321       +1.341
Every class        -0.061       +0.029       +0.433       +0.330       +0.093
============ ============ ============ ============ ============ ============

2 Repair instances
==================

The table counts the routed database's timing and hold repair by kind
(``scripts/instance_classes.tcl``), against release 1.0.

==============================================  ============  ============
Kind, cause                                     Release 1.0   Release 1.1
==============================================  ============  ============
Fanout, the scan enable and (1.0) chains on     3,600         1,457
the reset and enable nets
Hold delay cells                                1,032         651
Wire repeaters on long nets                     540           699
Slew and capacitance                            193           215
Port buffers                                    190           190
Setup repair and slow stages                    31            37
Total                                           5,586         3,249
==============================================  ============  ============

The planned trees of the core reset and the 540 other nets of over 8 loads
add 2,305 buffers, counted as their own class. The fanout buffers of
release 1.1 all serve the scan enable, which reaches 8,027 pins and which
the trees leave to port buffering. Of the 651 hold delay cells, 286 stand
ahead of buffers, 186 ahead of D pins, 48 ahead of scan inputs and 39 ahead
of output ports. ``scripts/hold_cells.tcl`` found 39 whose path keeps the
0.05 ns margin without them, each judged alone, and none was removed in
this release.

3 Sign-off
==========

Sign-off's verdict, with every check in both modes at slow, typical and
fast::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 41 s
    PASS  bench        14 of 14 items passed, 220 s
    PASS  electrical   19 of 19 items passed, 266 s
    PASS  slack        30 of 30 items passed, 267 s
    PASS  clocks       16 of 16 items passed, 335 s
    PASS  gatesim      20 of 20 items passed, 352 s
    PASS  ir           2 of 2 items passed, 379 s
    OPEN  mutants      1 of 2 items passed, 548 s
    PASS  lvs          11 of 11 items passed, 564 s
    PASS  drc          3 of 3 items passed, 4067 s
    SIGNOFF OPEN hccc_decoder (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Every check passed but the mutants, which is the one row of the pending
list. The mutant draw equals release 1.0's, and the same five survive
(4, 5, 13, 22 and 23). The rebuilt check found the LEF equal to release
1.0's and the Liberty models and both SDC files equal to those kept in
``views/``. The bench ran at 8.0 and 16.0 ns from ``design.json``.
``runs/signoff.csv`` is this run's ``--record``.

The table gives sign-off's slack by mode and corner, in ns.

=====  =======  ========  =======
Mode   Corner   Setup     Hold
=====  =======  ========  =======
func   slow     +0.093    +0.193
func   typ      +2.428    +0.110
func   fast     +3.297    +0.050
shift  slow     +23.370   +0.193
shift  typ      +25.428   +0.110
shift  fast     +26.563   +0.050
=====  =======  ========  =======

The other sign-off figures of the run are given in the following table.

==============================  ==================================
Figure                          Value
==============================  ==================================
Cell area                       874,898 um2 (release 1.0: 846,138)
Placed cells                    38,710
Wire length                     4.650 m, 329,579 vias
Router violations, DRC          0, no marker in 4,067 s
Static IR drop                  0.110% (1.32 mV)
Power, workload at typical      64.4 mW
Coverage                        99.8% of lines, 98.5% of branches
Mutants                         25 of 30, 19 of 20 in control
==============================  ==================================

4 Own checks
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

The clock check read 2.289 ns of ``clk`` insertion at slow (mean 1.986 ns,
skew 0.551 ns) and an SRAM clock advance of 0.936 to 1.093 ns there. The
abutment check, at 8.0 ns, read 3.966 ns of setup at slow and 0.411 ns of
hold at fast.

5 Release run and the 120 MHz grade
===================================

The release run judged the same build in the same clone with
``signoff run signoff/hccc_decoder.toml --release`` and an output folder of
its own, so that the first report was kept::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 604 s
    PASS  drc          3 of 3 items passed, 579 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL hccc_decoder (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

A release takes no pending row, so the mutants fail it, as in release 1.0.
It checks DRC with the kit's main deck only, and the record against this
run's ``signoff.csv``.

The same layout was then timed at 8.333 ns and 16.666 ns under the name
``hccc_decoder-120``, with ``--only slack,clocks,electrical``,
``-D variant=-120 -D func_sdc=constraints/func_120.sdc`` and an output
folder of its own, after both reports above were kept::

    PASS  electrical   19 of 19 items passed, 71 s
    PASS  slack        30 of 30 items passed, 71 s
    PASS  clocks       16 of 16 items passed, 127 s
    figures: period_ns=8.333 setup_slack_ns=0.42603 hold_slack_ns=0.05018
    SIGNOFF PARTIAL hccc_decoder-120 (not signed off): 3 passed; not run: lock, design, ...

At 120 MHz the layout has +0.426 ns of setup at slow, against +0.166 ns for
release 1.0, and the same hold, which does not depend on the period. The
other checks of that grade were not run.

6 Not checked
=============

The 120 MHz power and IR drop in the integration notes are estimates
scaled from the 125 MHz run, since the power check compares the bench's
period with the mode's. The SRAM clock advance is judged at slow only, as
in release 1.0. The 39 hold delay cells that ``scripts/hold_cells.tcl``
finds spare were not taken out.
