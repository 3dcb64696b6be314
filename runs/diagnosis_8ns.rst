..
   ==========================================================================
   diagnosis_8ns.rst
   Release 1.0 timed at 8.0 ns, and its routing drift
   ==========================================================================

====================================================
Run rebuild-1.0: Release 1.0 Timed at 8.0 ns
====================================================

Run rebuild-1.0 is ``make views`` in a fresh clone of commit 185ac42 at 8
threads. Its stage reports equal run clean's to the last digit (routed
setup -1.076 ns at 8.333 ns, 486 instances changed by the first ECO round),
so it is release 1.0's layout. Each stage database was then timed at 8.0 ns
and 16.0 ns with the constraints of the 125 MHz grade by
``scripts/path_classes.tcl``. Placement is timed with ideal clocks, and the
clock-tree and global-route stages with the estimates that the flow used
then. The routed and final databases read the flow's corner extraction,
which equals sign-off's. The two tables below decided what changed in the
flow for release 1.1.

1 Deficit by path class
=======================

The table gives the worst setup slack at slow of each path class, in ns.
The classes are the core reset distribution (paths from either reset
synchronizer or reset pin), clock-gate enables, the add-compare-select
recursion, the extrinsic access unit with its SRAM pin registers, the SISO
control and history, SRAM inputs and outputs, the chains and AXI4-Lite.
The final column is the database after both ECO rounds, which sign-off
judged in run clean, where it read +0.166 ns at 8.333 ns.

============ ============ ============ ============ ============ ============ ============
Class               place          cts          grt        route        eco_1        final
============ ============ ============ ============ ============ ============ ============
acs                +0.728       +0.707       +0.318       +0.082       +0.228       +0.228
axi                     -       +0.334       +0.184       +0.263       +0.263       +0.261
chain              +1.165       +1.098       +0.992       +0.793       +0.802       +0.805
ext_access         -0.168       -0.268       -0.292       -1.409       -0.079       -0.080
gate               -0.059       -0.313       -0.511       -0.491       -0.275       -0.162
other              -0.361       +0.184       -0.285       -0.546       -0.350       -0.139
reset              -0.260       -0.320       -0.246       -0.623       -0.165       -0.167
siso               -0.218       -0.019       -0.332       -1.166       -0.730       -0.106
sram_in                 -            -       +1.384       +0.669       +1.019       +1.018
sram_out           +0.495       +1.259       +1.303       +1.333       +1.387       +1.387
Every class        -0.361       -0.320       -0.511       -1.409       -0.730       -0.167
============ ============ ============ ============ ============ ============ ============

The reset distribution was the worst class of release 1.0 at 8.333 ns. At
placement it already missed 8.0 ns by 0.26 ns with ideal clocks. Its
synchronizer drives 294 gates through the test-mode multiplexer, and each
of those gates merges the reset with a register enable and drives up to a
few hundred more. ``repair_design`` had strung every such net into chains
of ``sg13g2_buf_1`` and ``sg13g2_buf_2``, each driving seven loads and the
next buffer, so that one path crossed 13 buffers and 6.2 ns::

    2  0.102  0.344  0.576  0.576 ^ u_core_reset_sync.stage2$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    8  0.153  0.482  0.484  1.468 ^ fanout1059/X (sg13g2_buf_2)
    ...
    8  0.096  0.258  0.425  5.168 v fanout754/X (sg13g2_buf_2)
    2  0.054  0.279  0.294  5.463 ^ _41854_/Y (sg13g2_nand2_2)
    4  0.059  0.381  0.454  5.917 ^ fanout715/X (sg13g2_buf_1)
    ...
    8  0.056  0.358  0.501  7.432 ^ fanout712/X (sg13g2_buf_1)
       0.110  0.000  7.630 v u_ext_access.coefficient2[10]$_SDFFE_PP0P_/D

The other classes lose their slack between global routing and the routed
database, which section 2 explains.

2 Drift from global route to routed timing
==========================================

The flow's last view before detailed routing read -0.511 ns at 8.0 ns,
and the routed database -1.409 ns, a drift of 0.9 ns. Timing the same global
routes with different wire values separates its causes.

================================================  ==========  ===========
Wire values on release 1.0's global routes        Setup WNS   Setup TNS
================================================  ==========  ===========
Platform's values (the flow until now)            -0.511      -13.5
Capacitance scaled by corner (1.12 at slow)       -1.055      -84.4
and vias at the LEF's 20 ohm (platform: 2 ohm)    -1.126      -88.4
Fitted per-layer values, scaled, LEF vias         -1.343      -65.7
Routed database, extracted                        -1.409      -67.0
================================================  ==========  ===========

Hold at fast with the fitted values reads -0.153 ns against -0.147 ns
routed.

The routes themselves did not move. The nets with the largest drift were
routed within 5% of their global-route length, on the same layers, with no
detour. One of them, a write address of the extrinsic banks driven by an
``sg13g2_xor2_1``::

    global route   784.8 um   Metal2 57.6, Metal4 14.4, Metal5 712.8   wire 0.080 pF
    routed         760.8 um   Metal2 50.8, Metal3 2.6, Metal4 8.8,
                              Metal5 698.7                             wire 0.195 pF

The drift comes from the wire values. The platform's table is a
correlation on small designs that barely use Metal5. A least-squares fit of
this database's slow extraction over 18,452 nets of 20 um or more
(``scripts/wire_rc_fit.py``, median error 9.5%) gives the values below.

==========  ====================  ===================  ====================  ===================
Layer       Platform R (ohm/um)   Fitted R (ohm/um)    Platform C (fF/um)    Fitted C (fF/um)
==========  ====================  ===================  ====================  ===================
Metal2      2.535                 0.438                0.169                 0.150
Metal3      1.543                 0.439                0.183                 0.161
Metal4      0.631                 0.428                0.166                 0.187
Metal5      0.684                 0.435                0.086                 0.166
Via         2                     20.1                 \-                    \-
==========  ====================  ===================  ====================  ===================

Fitted capacitance is divided by the slow corner's scale of 1.12 and
includes the coupling of dense routing. The platform gave Metal5 half its
capacitance, and the scale of the slow corner was missing, so every long
net on the upper layers was estimated light, and its weak driver fast. The
platform's resistance on Metal2 and Metal3 is three to six times the
extracted one, which hid part of that error behind a false wire delay.
Layer assignment and detours are not causes, and via resistance adds
0.07 ns.

With the fitted values, the drift left is 0.07 ns of WNS (-1.343 against
-1.409) and 1.3 ns of TNS. The stages of the 400 worst routed paths that
still drift most are small gates (``sg13g2_xor2_1``, ``sg13g2_a21oi_1``)
that drive a net of 400 to 1,300 um, with routed slews of 1.5 to 3.2 ns.
Such a gate is now seen at its real load by the repair of placement and
global routing.

3 Changes that followed
=======================

=========================================  ====================================================
Cause                                      Change
=========================================  ====================================================
Wide nets as buffer chains                 Every signal net of over 8 loads gets a planned tree
                                           at placement, buffers at the centres of position
                                           groups, and the core reset a strong buffer at its
                                           root
Wire values of the estimates               Fitted per-layer R and C, scaled per corner as
                                           extraction is, with the LEF's via resistances
Gate ahead of detailed routing             The ECO's setup margin of 0.1 ns plus the 0.07 ns
                                           of drift that remains
Repair at global route                     Up to three rounds, each with an incremental route,
                                           until setup is 0.2 ns past the gate, then antenna
                                           repair
=========================================  ====================================================

Two trials showed the last two rows. Run gain-trial buffered the wide nets
by gain (``repair_design -buffer_gain 4``) in place of the planned trees. Its
placement read +0.096 ns at 8.0 ns, but the buffers stood near their
drivers, so the placement wire grew from 3.68 m to 4.51 m and the global
routes from 5.43 m to 7.15 m, and global routing read -3.129 ns before
repair. It was stopped there. With the planned trees the placement wire is
3.73 m and the global routes 5.63 m. The first full trial of the planned
trees read +0.029 ns after the clock tree and -1.837 ns after global
routing, and one round of repair left -0.643 ns, short of the gate. Repair
had read +0.198 ns on its own estimates of the nets that it created, which
the incremental route undid. A second round on that database reached
+0.206 ns, so the stage now repeats the round. Antenna repair after the
rounds then took the slack to +0.034 ns, and a repair round after antenna
repair stopped with EST-0104 (inconsistent parasitics state). The rounds
therefore aim 0.2 ns past the gate, and antenna repair follows them once.
The planned-tree trial then read:

====================================  ==========  ==========  ==========
Step at global route                  Setup WNS   Setup TNS   Hold fast
====================================  ==========  ==========  ==========
After global routing                  -1.837      -97.070     -0.099
After repair round 1                  -0.262      -0.727      -0.066
After repair round 2                  +0.427      0.000       -0.066
After antenna repair (gate +0.17)     +0.427      0.000       -0.066
====================================  ==========  ==========  ==========

Hold is repaired after the clock tree and in the ECO, not here.
