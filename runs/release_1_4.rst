..
   ==========================================================================
   release_1_4.rst
   Release run of release 1.4, the dropped-frame count as a metal-only ECO
   ==========================================================================

======================
Run release-1.4
======================

Release 1.4 adds STATUS.DROPPED and reads ID.VERSION as 0x02, by a
metal-only ECO on release 1.3's final database (specification, section
11.1). Its trial, run dropped-4 on run base-1.3's database, is recorded in
``release_1_4_trial.rst``. This record covers the release run from a fresh
clone, its release sign-off of both configurations, and the 120 MHz grade
on the ECO's database.

1 The run
=========

Run release-1.4 is one uninterrupted ``make signoff THREADS=8
SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 10b8723 beside
the specification's locked limits, with an empty home folder. Nothing was
pulled into the clone during the run. The target builds release 1.3's
base, then runs the base's sign-off and own checks (``make signoff-base``)
beside the ECO, its views, its sign-off and its own checks (``make
eco-signoff``), each at 8 threads.

The run took 8,900 s. The base took 3,821 s to its views: synthesis
18 s, placement 119 s, clock trees 378 s, global routing 398 s, detailed
routing 1,352 s and the three ECO rounds 1,455 s. The ECO stage then took
about 1,140 s to its GDS, its views about 70 s, and its sign-off 3,690 s,
3,668 s of it DRC with the kit's full deck, with its own checks 180 s
after. The base's sign-off ran beside the ECO from its start and took
3,630 s, DRC 3,609 s, and its own checks 180 s after. The base's stage
times are shorter than run base-1.3's (4,534 s to the GDS, against 3,751
s), and its results are the same byte for byte.

2 The base
==========

The base's final DEF equals run base-1.3's, and its GDS and all twelve
views equal the sums of release 1.3 in the README byte for byte, so the
release's base is release 1.3's database, built again with the stage
stamps that hash each stage's command (design review, H4).

The base's sign-off under ``signoff/hccc_decoder.toml`` gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3609 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN hccc_decoder (not signed off): 29 passed; open: mutants;
     not applicable: frozen, levels, faults, record

Its figures are release 1.3's: setup +0.081 ns at slow, hold +0.051 ns at
fast, 55.250 mW on the workload, a worst IR drop of 0.111%, and 25 of 30
mutants caught, the draw and survivors of release 1.0. Every own check
passed on its database and views (``make signoff-base``): utilization
52.07%, four-state reset, scan shift through 8 chains of 228 to 1,119
flip-flops, pass-through of 2 cycles, ``clk`` insertion 2.560 ns at slow,
Liberty within 0.7 ps of the extracted timing, two abutted instances with
3.940 ns of setup at slow and 0.369 ns of hold at fast, the layout check
and the spare check. The port slack of ``scripts/port_slack.tcl`` with the
functional constraints equals release 1.3's to the picosecond.

3 The ECO
=========

``make eco-metal`` wired the change of ``eco/`` on the base's final
database in about 1,140 s. Its final DEF and GDS and all twelve views equal
run dropped-4's byte for byte, the SPEF files and the spare map included,
and the Liberty models, constraints and spare map equal those kept in
``views/``. The change is therefore run dropped-4's, whose record gives
its spares, nets, passes and masks (``release_1_4_trial.rst``, section 5):
102 spares in seven clusters, 159 nets routed again on Metal1 to Metal4,
no clock net among them, three held signal nets released, and no gate
over the antenna ratio after the antenna pass. The pass log of the run
repeats the trial's:

.. code-block:: text

   pass 1: 8 routing markers, 3 at outputs of spares in use, 3 held signal
     nets in the way, 2 gates over the antenna ratio on the routed nets
   pass 2: 0 routing markers, 0 at outputs of spares in use, 0 held signal
     nets in the way, 5 gates over the antenna ratio on the routed nets
   antenna pass 1: 0 routing markers, 0 at outputs of spares in use, 0 held
     signal nets in the way, 0 gates over the antenna ratio on the routed nets

``make eco-picture`` draws the change (``release_1_4_change.png``): the
spares in use, and the wires of every net whose routing in the final DEF
differs from the base's, 159 nets in 2,829 segments on Metal2 to Metal4.
Most lie between clusters 01 to 03 in the south and clusters 07 and 08
above them. The long vertical run is the scan link from
``spare_flop_07_1``, now in use, to the next flip-flop of its chain, and
the run east of C1 is the held net ``u_e3.u_sram.write_addr[8]``, routed
again with the spare diode ``spare_diode_16_1`` joined to it. These are the
two nets that lost wires on Metal5 and TopMetal1.

.. image:: release_1_4_change.png
   :width: 100%

4 The ECO's sign-off
====================

The ECO's sign-off under ``signoff/hccc_decoder_eco.toml`` judged the
ECO's database against the patched RTL and bench in one run, and gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 125 s
   PASS  bench        14 of 14 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  gatesim      20 of 20 items passed, 360 s
   PASS  rtl          6 of 6 items passed, 450 s
   OPEN  mutants      1 of 2 items passed, 535 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  lvs          11 of 11 items passed, 552 s
   PASS  drc          3 of 3 items passed, 3668 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN hccc_decoder_eco (not signed off): 30 passed; open: mutants;
     not applicable: levels, faults, record

So the verdict that the trial reached across two runs stands in one. The
frozen check found no cell added, removed, resized or moved against
release 1.3's base, with its base layers, clock trees, pins and outline
equal. It counted 159 nets routed again, where the stage's list of
changed nets holds 157: a comparison of the two DEF files' net sections
shows that the list leaves out two of the three held nets that the stage
released, ``free_buffer`` and ``net_tree_1_net1327``. The union of the
list and the released nets in this run's work folder holds the 159, and
the stage now writes it as ``rerouted_nets.txt`` (design review, K2).
Coverage is 100% of the patched RTL's lines and 98.7% of its branches. The draw is the base's, with the same five survivors (4, 5, 13,
22 and 23), and none of the 30 falls in the new logic. Every figure of
the report equals that of the trial's sign-off of run dropped-4.

=====================================  ===============  ===============
Figure                                 Release 1.3      Release 1.4
=====================================  ===============  ===============
Setup at slow, 8.0 ns                  +0.081 ns        +0.072 ns
Hold at fast                           +0.051 ns        +0.051 ns
Shift mode, setup and hold             +23.410 ns,      +23.406 ns,
                                       +0.051 ns        +0.051 ns
Chain inputs, setup and hold           +1.079 ns,       +1.081 ns,
                                       +0.133 ns        +0.133 ns
Chain outputs, setup and hold          +3.518 ns,       +3.515 ns,
                                       +0.106 ns        +0.107 ns
AXI4-Lite inputs, setup and hold       +0.410 ns,       +0.406 ns,
                                       +0.051 ns        +0.052 ns
AXI4-Lite outputs, setup and hold      +1.853 ns,       +1.853 ns,
                                       +0.056 ns        +0.060 ns
``clk`` insertion at slow, latest      2.560 ns         2.564 ns
``clk`` insertion at slow, mean        2.425 ns         2.426 ns
SRAM clock advance at slow             0.968-1.070 ns   0.969-1.069 ns
Clock slew at typical                  85.4 ps          85.4 ps
Power on the workload, 125 MHz         55.250 mW        55.263 mW
IR drop, VDD and VSS                   0.079%, 0.111%   0.079%, 0.112%
Vias                                   337,954          339,253
Cell area                              851,353 um2      851,353 um2
Timed endpoints                        33,165           33,187
DRC markers, full deck                 0                0
=====================================  ===============  ===============

The port figures are from ``scripts/port_slack.tcl`` with the functional
constraints and the slow and fast SPEF of each database's views, and the
clock figures from the own clock check. The change adds 22 timed
endpoints and 0.013 mW.

Every own check passed on the ECO's database and views (``make
signoff-scripts`` with the ECO's database, views and bench logs):
utilization 52.07%, four-state reset on the patched RTL, scan shift
through 8 chains of 228 to 1,119 flip-flops, pass-through of 2 cycles,
``clk`` insertion 2.564 ns at slow, SRAM clock advance 0.969 to 1.069 ns,
Liberty within 0.6 ps of the extracted timing at slow, typical and fast,
two abutted instances with 3.940 ns of setup at slow and 0.370 ns of hold
at fast, the layout check, and the spare check with 102 spares in use.

5 The release runs
==================

After the run, ``signoff run signoff/hccc_decoder.toml --release -j 7``
and ``signoff run signoff/hccc_decoder_eco.toml --release -j 7`` judged
the same build side by side, each into a folder of its own, in 633 s and
660 s. Both ran DRC with the kit's main deck, without the extra rules
that a release of over 10,000 cells leaves out:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 554 s
   FAIL  mutants      1 of 2 items passed, 627 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL hccc_decoder (not signed off): 30 passed; failed: mutants;
     not applicable: frozen, levels, faults

   PASS  frozen       4 of 4 items passed, 140 s
   PASS  drc          3 of 3 items passed, 558 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL hccc_decoder_eco (not signed off): 31 passed; failed:
     mutants; not applicable: levels, faults

A release run takes no pending row, so the mutants, open in the recorded
run, fail here, as in release 1.3's release run. Every other check passed
in both, the record against the rows that the recorded run wrote into
``runs/signoff.csv``, the rebuilt views and the power goal among them.

6 The 120 MHz grade
===================

``make eco-signoff-120`` then timed the 120 MHz grade on the ECO's
database in 267 s. It found the views up to date and built nothing:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 66 s
   PASS  slack        30 of 30 items passed, 66 s
   PASS  clocks       16 of 16 items passed, 118 s
   PASS  power        4 of 4 items passed, 153 s
   PASS  ir           2 of 2 items passed, 262 s
   SIGNOFF PARTIAL hccc_decoder_eco-120 (not signed off): 5 passed; ...

Setup is +0.405 ns at slow, hold +0.051 ns at fast, power 53.055 mW on
the workload at 8.333 ns, and the worst drop 1.29 mV (0.107%) on VSS,
against release 1.3's +0.414 ns and 53.042 mW. Port slack at the grade's
periods (``scripts/port_slack.tcl`` with ``constraints/func_120.sdc``):
chain inputs +1.414 and +0.133 ns, chain outputs +3.848 and +0.107 ns,
AXI4-Lite inputs +1.072 and +0.052 ns, AXI4-Lite outputs +2.519 and
+0.060 ns, setup at slow and hold at fast.

7 Stamps of the views
=====================

The stage stamps cover synthesis to the GDS and the ECO stage, but the
views' rules compared dates. In a scratch copy of this run's build under a
fresh checkout, where every source is newer than the build, ``make
eco-picture`` rebuilt the ECO's spare map, byte-equal, although nothing
had changed. The views now take stamps like the stages, one for the main
views, one for each corner's Liberty model, one for the shift SDC and one
for the spare map, in a ``stamps`` folder beside them. In another scratch
copy of the build, ``make views`` for the base and for the ECO rebuilt all
24 views once, byte-equal to this run's, a second call did nothing, a
touch of the view scripts did nothing, and an edit of
``flow/views_sdc.tcl`` redid the shift SDC alone.

8 What stands
=============

Release 1.4 is the ECO's database of this run. Every target of release
1.3 is met on it but the mutants, which stand open at 25 of 30 in both
configurations with the three attempts of the base's pending row. Its
views are the twelve whose sums the README gives, and its Liberty models,
SDC of both modes and spare map are kept in ``views/``. Release 1.3's
base is rebuilt by the same command from the same commit, byte for byte.


