..
   ==========================================================================
   release_1_5.rst
   Builds and release run of release 1.5, a new layout of the corrected sources
   ==========================================================================

======================
Run release-1.5
======================

Release 1.5 corrects STATUS.DECODING and STATUS.FULL_BUFFERS, the order of
an own decoded byte behind a passing byte, and the shift mode's timing of
``scan_en``, on release 1.4's sources (specification, sections 4.4, 4.5
and 6.3). The corrections change the RTL and the sign-off constraints, so
the macro is laid out again from the patched sources with release 1.3's
floorplan and spares. This record covers the two trial builds, the trial
build whose views the release keeps, and the release run in a fresh clone.
Timing is at slow with 5% derates and 0.25 ns setup uncertainty unless a
corner is named.

1 Trials gate-1.5 and route-1.5
===============================

Run gate-1.5 built the corrected sources in the working folder at 8
threads. Its clock-tree stage ended at -0.009 ns of setup, as the trial
build's did (section 2), whose stage put the ``clk`` registers at a mean of
2.274 ns and the latest at 2.446 ns on placement estimates, with hold
+0.042 ns at fast. Global routing's three repair rounds took setup from -0.587 to
-0.360 ns (TNS -6.328 ns) with no overflow, and the stage stopped at its
gate, which then asked for +0.17 ns, the ECO's margin and the drift to
routing.

The clock-tree stage of gate-1.5 reached release 1.3's figures of that
stage only within about 0.14 ns: the builder put an extra trunk level
(``clkbuf_1_*``) below the root, where release 1.3's root drove three
branches, so the whole ``clk`` tree arrives later. A scratch build of
commit 10b8723 on the same tools reproduced release 1.3's clock-tree stage
exactly (setup +0.034 ns, latest register 2.257 ns), so the extra level
comes with the corrected netlist, not with the tools. It was
left as it is: the routed latest register stays under the 2.7 ns limit
(section 3).

Run route-1.5 took gate-1.5's refused database (``5_1_grt_failed.odb``)
through detailed routing by hand in a scratch copy: the router read
-0.888 ns (TNS -32.459 ns) with no router violation, and the ECO stage's
rounds on the routed extraction went to -0.042, +0.288 and +0.291 ns, hold
+0.043 ns at fast. The ECO stage's rounds thus recover more than global
routing's repair, whose nets are sized on estimates, and the gate for
detailed routing became -0.5 ns, apart from the repair target of +0.17 ns
(commit ef19ef0).

A sign-off of route-1.5's views, before they were committed, failed two
checks besides the views:

- crossings, in shift mode: with ``scan_en`` free, the capture path of each
  reset synchronizer's first stage samples ``s_axi_aresetn`` as well as
  ``rst_n``, and the shift mode's crossing entry listed only ``rst_n``. The
  entry now lists both (commit a6840ac).
- electrical, at slow and typical in both modes: ``spare_flop_10_1/Q``
  drove 356.7 fF on its scan link, over the cell's 300 fF. Repair sized the
  spare flip-flop up, and the flow's restore of the spares' planned cells
  took the size back, so the long link stayed. The ECO stage now restores
  the spares before its electrical repair and again after hold repair,
  each time followed by that repair, which buffers such a link (commit
  fd7e62a).

2 Trial build
=============

The trial build ran ``make cts`` and then ``make gds views THREADS=8``
from an empty build folder, in the working tree whose sources and flow
files commit fd7e62a holds. Its stage times were synthesis 40 s, placement
252 s, clock trees 715 s, global routing 926 s, detailed routing 1,588 s, the three ECO rounds 953, 389 and
421 s, fill 11 s and the GDS 12 s.

========================  ========  ========  =========  ===========================
Stage                     WNS (ns)  TNS (ns)  Hold (ns)  Note
========================  ========  ========  =========  ===========================
Clock trees               -0.009    -0.009    +0.042     fast hold
Global routing            -0.360    -6.328    -0.130     0 overflow, gate -0.5 ns
Detailed routing          -0.888    -32.459   -0.230     0 router violations
ECO round 1               -0.046    -0.129    +0.023     17 electrical misses before
ECO round 2               +0.305    0.000     +0.042
ECO round 3               +0.305    0.000     +0.051     delay cells at hold ends
========================  ========  ========  =========  ===========================

The first ECO round gave ``spare_flop_10_1`` its planned cell back after
design repair, and the electrical repair then sized 3 drivers and
buffered 2 outputs; after hold repair it buffered 2 more. It sized 22
clock buffers on late branches and retuned the SRAM branches to an advance
of 0.914 to 1.070 ns, and the second round sized one more trunk buffer
(``clkbuf_1_0_0_clk``).

The views were copied into ``views/`` (commit 63cf5c9), and ``make signoff
THREADS=8 SIGNOFF_ARGS="-j 6"`` ran the sign-off and own checks on the
build. The sign-off gave:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 45 s
   PASS  electrical   19 of 19 items passed, 267 s
   PASS  slack        30 of 30 items passed, 268 s
   PASS  bench        16 of 16 items passed, 368 s
   PASS  lvs          11 of 11 items passed, 618 s
   OPEN  mutants      1 of 2 items passed, 1134 s
   PASS  drc          3 of 3 items passed, 4570 s
   FAIL  record       13 of 17 items passed, 0 s
           fail excepted_endpoints: 1900, recorded as 1888 (within 0.02)
           fail exceptions: 7, recorded as 8 (within 0.02)
           fail setup_slack_ns: 0.30545, recorded as 0.080841 (within 0.16)
           fail timed_endpoints: 41312, recorded as 33165 (within 663)
   SIGNOFF FAIL hccc_decoder (not signed off): 29 passed; failed: record;
     open: mutants; not applicable: frozen, levels, faults

The record compares with release 1.3's row in ``runs/signoff.csv``. The
new layout has more slack, and the shift mode now times ``scan_en`` and
the capture paths, hence the timed endpoints, and one case analysis fewer.
A release run with ``--record`` writes the new row (section 4). Every own
check passed: utilization 52.10%, four-state reset, scan shift through 8
chains of 228 to 1,119 flip-flops, pass-through 2 cycles, the clock check
(``clk`` latest 2.670 ns at slow, mean 2.480 ns, SRAM advance 0.959 to
1.022 ns), every Liberty arc within 50 ps, abutment (3.710 ns setup at
slow, 0.460 ns hold at fast), the layout check and the spare check (957
spares in 27 clusters, all free).

3 Figures
=========

Sign-off figures of the trial build, which run release-1.5 rebuilt byte
for byte:

==========================  =====================  =====================
Figure                      Release 1.5            Release 1.4
==========================  =====================  =====================
Setup at slow, func         +0.305 ns              +0.072 ns
Hold at fast                +0.051 ns              +0.051 ns
Setup at slow, shift        +22.465 ns             +23.406 ns
Power, workload             55.019 mW              55.263 mW
Static IR drop              0.144%                 0.112%
``clk`` latest, mean        2.670, 2.480 ns        2.564, 2.426 ns
Clock slew at typ           81.4 ps                85.4 ps
Cell area                   855,517 um2            851,353 um2
Placed instances            40,095                 39,822
Wire length                 4,703,290 um           not taken
Timed endpoints             41,312                 33,165 (release 1.3)
==========================  =====================  =====================

``make signoff-120`` on the same database gave ``SIGNOFF PARTIAL
hccc_decoder-120`` with slack, clocks, electrical rules, power and IR drop
passed: setup +0.638 ns at slow, hold +0.051 ns at fast, 52.821 mW and a
worst drop of 0.138%.

4 The release run
=================

Run release-1.5 cloned commit fd7e62a into a fresh folder beside the
specification's locked limits and ran ``make gds views THREADS=8`` with an
empty home folder. Stage times: synthesis 33 s, placement 153 s, clock
trees 595 s, global routing 776 s, detailed routing 1,615 s, the three ECO
rounds 821, 337 and 351 s, fill 8 s and the GDS 7 s. Its final DEF, GDS
and all twelve views equal the trial build's byte for byte.

The clone was then fast-forwarded to commit 63cf5c9, which adds the
views to ``views/`` and changes no file that a flow stage reads, and ran
``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 6"``, which found every
stage up to date and ran the sign-off and own checks.

It took 96 min, 92 min of it DRC with the kit's full deck (5,498 s), gave
the trial's figures apart from the bench's run time, and ended
``SIGNOFF OPEN hccc_decoder (not signed off): 29 passed; open: mutants;
not applicable: frozen, levels, faults, record``.
Every own check passed, and the run wrote release 1.5's row into
``runs/signoff.csv``.

``signoff run signoff/hccc_decoder.toml --release -j 8`` then judged the
same build into a folder of its own in 820 s, with DRC on the kit's main
deck, without the extra rules that a release of over 10,000 cells leaves
out, and without the density check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 714 s
   FAIL  mutants      1 of 2 items passed, 816 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL hccc_decoder (not signed off): 30 passed; failed: mutants;
     not applicable: frozen, levels, faults

Release 1.5 is therefore not signed off: the mutation score stays at 25 of
30 with the same five survivors, as ``signoff/pending`` gives.
