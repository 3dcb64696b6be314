..
   ==========================================================================
   design_review.rst
   Review findings on the decoder plan and their cover
   ==========================================================================

=========================================
HCCC Decoder Macro: Design Review Results
=========================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases, read from the plan and the requirements, was entered
later as R14 to R17. R18 was found by the model, and R19 by a review of the
change that R18 made. R20 was found by global routing, and R21 to R24 by a
review of the floorplan that R20 brought. R25 to R27, R29 and R30 came from
the routed runs and their sign-off, R28 from the unit tests and R31 from the
bench. S1 to S5 came from a review of the plan for the 125 MHz grade
against the requirements, the limits, the specification and the records of
release 1.0, and P1 to P5 from a review of the plan for release 1.2, the
power recovery, against the same documents, the records of release 1.1 and
the command's power rules. E1 to E5 came from a review of the plan for
release 1.3, the spare cells and the metal-only ECO, against the same
documents, the records of release 1.2 and the command's rules for spares,
ECOs and the frozen check, and G1 to G3 from the review of release 1.2
itself. M1 to M5 came from a review of the plan for release 1.4, the
dropped-frame count made as a metal-only ECO, against the requirements, the
specification's spare and ECO sections, the records of release 1.3, the ECO
stage's scripts, the sign-off configurations and the spare map, and H1 to
H5 from the review of release 1.3 itself. K1 to K4 came from the review
of release 1.4, and D1 to D5 from a review of the plan for the compact
derivative against the requirements, the specification's floorplan, spare
and ECO sections, the run records, the flow and check scripts, the sign-off
configurations and the kit's SRAM and cell views. F1 to F4 came from cases
run at the ports of release 1.4's sources, from the restored pass-through
check of the bench and from a reading of the sign-off constraints, and
release 1.5 carries their fixes. Every finding below held for the
plan, and the specification carries its fix unless the fix is given as
open. The bench runs are named as in the
testbench's run list.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - K moves from 1,024 to 960 with FRAME written first, and a frame starts
       before PI1 is written. It takes (31, 64) at N = 960, which is no
       permutation, so 320 BA entries are never written.
     - High
     - CTRL, FRAME, PI1 and PI2 are staged and committed together by APPLY,
       which checks both permutations or answers SLVERR and commits nothing.
     - Bench runs ``registers`` and ``sizes``
   * - R2
     - An AXI reset, an ENABLE clear or a TAG write at transfer 500 of an own
       frame sends the rest of the frame east.
     - High
     - A frame takes its tag at opening, and the filter matches its transfers
       against that tag whatever ENABLE and TAG do later.
     - Bench run ``midframe``
   * - R3
     - A reset that falls between clock edges clears registers of one domain
       mid-cycle, so units and the neighbour disagree about one transfer.
     - High
     - Two-stage synchronizers assert and release each reset on its own
       clock, with a minimum length of 8 core cycles.
     - Bench run ``resets``
   * - R4
     - During a core reset, an AXI read of FRAMES or a clear of ERRORS
       completes with OKAY against registers held in reset, and the clear is
       lost.
     - High
     - Accesses to STATUS, FRAMES and ERRORS wait with ready low while the
       core domain is in reset.
     - Bench run ``resets``
   * - R5
     - The top's divider adds 0.13 to 0.29 ns to ``s_axi_aclk``, and a
       core-to-AXI path of 0.15 ns fails hold.
     - Medium
     - The constraints give ``s_axi_aclk`` a source-latency window of 0.5 ns
       each way, and the integration notes require the top to keep its edges
       inside it.
     - Sign-off timing in ``func`` at slow and fast
   * - R6
     - Generator, arbiter and pin registers put the interleaved read at 6
       edges, against at most 4.
     - High
     - The interleaved read address goes unregistered from the generator
       through the bank multiplexer to the SRAM pins.
     - Latency assertion in ``hccc_ext_access``, and the path's slack
   * - R7
     - A write address that repeats the read sequence L cycles later moves
       about L writes one address off after a one-cycle freeze.
     - High
     - The write-side generator advances once for each extrinsic emitted.
     - Bench run ``stall``
   * - R8
     - A registered ``llr_out_ready`` makes the east register learn of a
       stall one cycle late, so a transfer is lost or repeated.
     - High
     - The ready inputs drive the east register's load enable directly.
     - Bench run ``passthrough``
   * - R9
     - With pi1 = (33, 64) the interleaved reads walk the banks in step with
       the natural reads, which then get 0.25 words a cycle against 0.5.
     - Medium
     - The regions sit in two bank pairs, so the interleaved and natural
       streams of a phase never share a port.
     - Bench run ``r9`` (frame_cycles under 30,000)
   * - R10
     - A one-cycle frame-done pulse is sampled by the AXI clock only half
       the time, and a one-cycle AXI clear lasts two core cycles.
     - Medium
     - STATUS, FRAMES and ERRORS live in the core domain, and a clear arrives
       as a toggle that acts once.
     - Bench runs ``workload`` and ``malformed``
   * - R11
     - The SRAM inputs need 0.85 to 1.09 ns of hold at the slow corner, and
       a pin register leaves about -0.7 ns on some 460 pins.
     - Medium
     - Every SRAM clock pin is clocked 0.8 to 1.2 ns ahead of the register
       tree's mean arrival.
     - Hold at slow and fast after the clock tree, and a report of each
       SRAM's clock advance
   * - R12
     - Scan adds 14.5 um2 a flip-flop, so a core sized from the first
       synthesis reads about 55% once placed.
     - Medium
     - Utilization counts the scan-replaced netlist at placement, and the
       outline is fixed at RTL freeze.
     - Floorplan check in CI
   * - R13
     - B's compares can take a difference of 511 with branch metrics built
       from bits of 0 and 1, one below the 10-bit limit.
     - Medium
     - The bound is stated on the compared difference and checked by the
       model.
     - Model bound check over corner inputs for all three SISOs
   * - R14
     - The usual extrinsic formula, a posteriori less a priori less channel,
       hides the channel's systematic value from B, which reads no channel
       LLRs. A model and RTL that share it still match bit for bit.
     - High
     - Each output is its a posteriori value less only what its reader
       already holds, as the specification's output table gives.
     - Model and every decoding bench run
   * - R15
     - At power-up SISO B's gate is closed, and a reset acting on clock edges
       never reaches B's registers, so the first phase 2 emits stale
       extrinsics.
     - High
     - Register resets are synchronous, and every clock gate of a domain is
       forced open while that domain's reset is active.
     - Bench run ``resets`` from a random start state
   * - R16
     - A frame waiting for a buffer in the west register is decoded with a
       set committed after its ``first`` was accepted.
     - Medium
     - A frame takes its set when the loader opens it, and STATUS.OPENED
       counts openings, so software can wait for it before committing.
     - Bench run ``sizes``
   * - R17
     - After a TAG change, an unfinished frame of the old tag keeps the
       instance from taking frames of the new tag.
     - Medium
     - A first of the committed TAG drops the unfinished frame and sets
       ERRORS.RETAG.
     - Bench run ``malformed``

   * - R18
     - Every QPP of even length keeps the parity of its index. With c[2j] =
       u[pi1(j)] and c[2j+1] = pB[j], the inner code sees B's systematic bits
       only at even steps, and the model fails about a third of K = 1,024
       frames at 4 dB with (31, 64) for both interleavers.
     - High
     - B's output is stored in block order, c[j] = u[pi1(j)] and c[K + j] =
       pB[j], and every frame of the model's cases then converges.
     - Model cases and every decoding bench run

   * - R19
     - With B's output in block order, entries j and K + j are K/4 words
       apart and K/4 is even, so B's two natural IB reads and two BI writes
       of phase 2 always meet on one bank. At K = 256, BI[0..3] and
       BI[256..259] complete in the same cycle for bank 0.
     - Medium
     - The two streams take turns in a fixed order, and the prefetch and post
       FIFOs are deep enough that B never waits.
     - Unit test of the extrinsic access unit at full rate, and the
       ``workload`` frame_cycles

   * - R20
     - With the macros in three face-to-face pairs, the pairs' channels and
       the logic south of them could leave only through two north-south
       passages about 700 um wide. Global routing overflowed at 24,035 to
       26,665 gcell edges, nearly all vertical, over the upper macros and
       in the passages.
     - High
     - Every macro stands on a core edge with its pin edge facing the core,
       the channel buffers face each other under the notch, and signals
       route up to TopMetal1 (section 9).
     - Runs grt-edges and route-edges

   * - R21
     - E0's clock pins are 2,111 um from the clock pin. With sg13g2_buf_8
       repeaters every 400 um its branch arrived 0.40 ns after the planned
       1.0 ns advance, and the clock-tree stage stopped.
     - High
     - Repeaters of sg13g2_buf_16 every 600 um, and a branch is accepted
       from 0.82 ns of advance up, inside the 0.8 to 1.2 ns of R11. Once
       routed, E1 led by 0.691 ns and E3 by 1.244 ns, so the ECO stage now
       removes or adds delay buffers at each pin edge on routed parasitics
       until the predicted advance lies within 0.1 ns of 1.0 ns.
     - Runs cts-edges and route-edges, and the clock check at every corner

   * - R22
     - ``llr_out_ready`` decides the west register's load in the same cycle,
       so the west, skid and east registers of the LLR chain form one loop of
       control and are placed mid-block, 1.5 to 1.65 mm from the chain pins.
       The decoded chain sits 2.3 mm from its east pins. ``llr_out_ready`` to
       ``llr_out_data`` takes 4.42 ns inside the block, 0.003 ns short at
       placement.
     - High
     - Each chain has a west stage and an east stage with a skid register
       each. A transfer enters the east stage only while its skid register
       is empty, so the ready inputs reach only east-stage registers and the
       pass-through stays at 2 cycles. The placement stage starts each
       port's register at its pin.
     - Bench run ``passthrough`` and the chain port paths of the routed run

   * - R23
     - The AXI registers are placed about 1.17 mm north of the south pins.
       s_axi_wdata[4] to stage_pi2_f1[2] keeps 0.004 ns of slack at
       placement, and its input buffer drives 0.275 pF.
     - Medium
     - Every address, data and strobe input of the AXI4-Lite slave goes
       straight to a register, and decode, checks and staging work from
       those registers. Only the ready registers take logic from the ports
       (the valids and a core-register decode of the address), and the ready
       inputs are the load enables of the response registers, so B and R
       follow in the cycle after acceptance. At placement the worst AXI
       input path keeps 4.96 ns of setup slack at the slow corner, against
       1.45 ns on the same floorplan before, which leaves room for the hold
       repair of the port registers.
     - Bench runs ``registers`` and ``resets``, and the AXI port paths of
       the routed run

   * - R24
     - C0's top Metal5 strap of the SRAM grid ends 0.16 um above the macro,
       inside the drawn notch, though clear of the notch in the abstract.
       The layout check, once it read every layer, also found the cells of
       the rows beside the notch reaching 0.24 um into it on their well and
       implant layers.
     - Low
     - The SRAM grid starts 1 um lower, so its last strap ends 0.84 um
       inside C0, and the rows beside the notch end one site short of it.
     - Layout check on every layer of the GDS, run closure

   * - R25
     - The channel store's buffer register selects the returned word of
       60 bits and also steers the read arbitration. In run route-edges it
       reached both address registers under the notch through 1.26 ns of
       repair buffers, and setup missed by 1.665 ns at the slow corner.
     - High
     - Each read carries its buffer with its tag to the capture
       multiplexer, so the arbiter's register drives only the arbitration
       and the return select is a register of its own at the capture
       registers.
     - All bench runs, and the channel store's paths in the full run

   * - R26
     - The flow extracted once at nominal and read that one file at both
       corners, with the estimated via resistance of the platform's RC
       settings (2 ohm a cut against the LEF's 20) left in the database.
       Sign-off scales capacitance by 1.12 at slow and 0.88 at fast, so the
       ECO repaired to slack that sign-off read 0.5 ns lower.
     - High
     - Routing, ECO and views extract each corner as section 8 of the
       specification gives, and the ECO's margins cover only its own
       changes. The ECO no longer reads sign-off's parasitics.
     - Record closure (flow against sign-off slack on one database)

   * - R27
     - On a routed database the ECO's repair_design sizes nets by wire
       load models (EST-0027), so it left 48 pins over their slew or
       capacitance limits, most of them scan flip-flops of drive 1 at
       300 fF.
     - Medium
     - The ECO sizes up the driver of each pin over a limit at any of the
       three corners, or buffers it when no larger size exists.
     - Sign-off electrical check, run closure

   * - R28
     - The whole-top unit test instantiated the decoder with WINDOW = 16,
       while the cases were written for the frozen WINDOW = 12, and did not
       build under Verilator 5.046 without the kit's primitive models.
     - Low
     - The test takes the design's own WINDOW and reads the primitives.
     - ``tb/unit/ctrl/run.sh``

   * - R29
     - Setup repair on a routed database cannot rebuffer either, so a gate
       at its largest size behind a long wire stays slow. Run closure-a
       missed setup by 0.035 ns at sign-off through an sg13g2_nor4_2 that
       took 1.33 ns.
     - Medium
     - Ahead of setup repair, the ECO sizes up or buffers each output on a
       path within the setup margin whose stage takes more than 0.5 ns.
     - Sign-off slack, run closure

   * - R30
     - Sign-off holds register clock pins to 150 ps of slew at the typical
       corner, which no Liberty limit states. In run closure-a one register
       reached by a branch's buf_16 over a long wire saw 192 ps.
     - Low
     - The ECO buffers each register clock pin over 140 ps at the typical
       corner, or sizes up its driver.
     - Sign-off clock check, run closure

   * - R31
     - The bench required a passing decoded byte to leave 2 cycles after
       acceptance whenever the east side was ready in both cycles, even when
       an own byte had been queued ahead of it while the east port stalled
       in the acceptance cycle. Seeds 1, 5 and 7 of run ``passthrough``
       failed on that rule with the chain in order.
     - Low
     - The rule lets such a queued own byte leave first. A chain that delays
       a passing byte by one cycle still fails on every seed.
     - Bench run ``passthrough``, seeds 1 to 60

   * - R32
     - The loader packs each group of five transfers into one A word and
       one inner word, so the last group of a frame holds K mod 5 transfers
       when that is not 0. No bench case had K mod 5 = 3.
     - Low
     - Case k448 (K = 448, 4 iterations) is decoded in the sizes run, beside
       k256_i1, k960 and k1024_i1 (K mod 5 = 1, 0 and 4) and the noisy case
       (2).
     - Bench run ``sizes``

   * - R33
     - The SRAM clock advance is a difference of buffer delays, so it
       shrinks with every delay at the faster corners. In run clean it is
       0.955 to 0.985 ns at slow, 0.616 to 0.655 ns at typical and 0.41 to
       0.46 ns at fast, below the 0.8 ns of R11 there.
     - Low
     - None. The window answers the SRAMs' input hold at the slow corner,
       where it is longest, and the SRAMs need less hold at fast.
     - Sign-off hold at fast (+0.047 ns) and the clock check's report at
       every corner, run clean

   * - S1
     - The limits give the longest periods allowed, so constraints at 8.2 ns
       with ``design.json`` left at 8.333 ns pass the lock and timing while
       the 125 MHz grade is missed.
     - High
     - The specification states the grade (section 6.4), and ``design.json``
       and every SDC give 8.0 and 16.0 ns, so a miss shows as a slack
       failure with its figure.
     - Sign-off slack of run release-1.1

   * - S2
     - With the bench locked, an RTL change that moves the mutant draw has no
       answer, since a new survivor needs a better test.
     - High
     - The grade closes by physical means only. An RTL change or a bench
       fault would stop the work, with the report that shows it.
     - ``signoff lock`` and the mutants check of run release-1.1

   * - S3
     - Pin places follow the macro places, halos and the channel, so closing
       timing by floorplan moves them unseen.
     - High
     - The footprint is not changed. Release 1.0's LEF is kept as
       ``views/hccc_decoder.lef``, and sign-off compares the rebuilt LEF
       with it.
     - The rebuilt check of run release-1.1

   * - S4
     - Release 1.0 read about -0.24 ns at global route and -1.46 ns routed,
       so a gate at 5% of the period lets a deficit through to the ECO.
     - Medium
     - The drift from global route to the routed database is measured and
       its causes removed first (``runs/diagnosis_8ns.rst``). Detailed
       routing then starts only at the ECO's setup margin plus the drift
       that remains.
     - The stage table of ``runs/release_1_1.rst``

   * - S5
     - A full sign-off run at 8.333 ns reads the 8.0 ns bench period and the
       record, and empties the report folder of the release run.
     - Medium
     - The 120 MHz grade is timed with ``--only slack,clocks,electrical``
       under a variant name and its own output folder, after both reports
       of release 1.1 are kept.
     - The partial run named in the README

   * - P1
     - A slower branch under a clock gate delays its registers while the
       gate's clock pin stays, so resizing takes slack from the gate
       enables, the worst setup path of release 1.1 (+0.030 ns after the
       clock tree, +0.093 ns at sign-off).
     - High
     - The tree builder sizes the leaves and the trunk and balances with
       those sizes, so it places the gates' pins against the slower
       branches. Resizing a built tree was tried and dropped, since it took
       the gate enables to -0.81 ns (``runs/power_diagnosis.rst``). The
       path-class table keeps the gate class at every stage.
     - The path-class table of ``runs/release_1_2.rst``, gate class at
       every stage

   * - P2
     - The bench runs at the design file's 8.0 ns, and the power check
       fails a workload faster than the mode's period, so the 120 MHz grade
       had no measured power or IR drop.
     - Medium
     - The workload is a variable of the sign-off configuration. The
       120 MHz run gives ``test=workload +period_ns=8.333``, and the bench
       takes the first period it is given.
     - The 120 MHz partial run of release 1.2, with ``power_mw`` and
       ``ir_drop_pct``

   * - P3
     - The locked limits hold no power goal, so a run over the target still
       ends SIGNOFF OPEN, and a pending row for power would cover no failed
       item.
     - Medium
     - ``signoff/hccc_decoder.toml`` holds a goal of ``power_mw`` at most
       56.0, which sign-off judges in its goals check.
     - The goals check of the release 1.2 sign-off run

   * - P4
     - Stage power read with every clock at the SDC's rate counts the SISO
       branches, open in 29% to 65% of cycles, at up to three times their
       share and the other gated branches at six.
     - Medium
     - ``scripts/stage_power.tcl`` reads the workload's activity from
       sign-off's activity file by name and gives every tree pin the rate
       of the gate or port above it. It reads 64.283 mW on release 1.1's
       final database against sign-off's 64.382 mW.
     - The stage table's power column of ``runs/release_1_2.rst`` against
       sign-off's figure of the same database

   * - P5
     - The plan's first breakdown summed to 65.0 mW against 64.4 mW, so the
       target rested on a table that did not add up.
     - Medium
     - ``scripts/power_split.py`` splits sign-off's power table by kind
       and fails unless its rows add up to ``power_mw``. The target of
       56.0 mW needs 8.4 mW, and the estimate of the levers came first.
     - ``runs/power_diagnosis.rst``, whose rows add up to 64.382 mW

   * - E1
     - Counted from the synthesized netlist, the spare mix held no hold delay
       and few buffers. A core status bit read over AXI4-Lite is a ``clk`` to
       ``s_axi_aclk`` path that needs about 0.5 ns of data delay at fast, and
       a new load on a reset-tree leaf at the fanout limit breaks the limit.
     - High
     - The mix is counted from release 1.2's routed netlist. Every cluster
       holds three delay cells, four buffers and a strong buffer, and the
       rehearsal closes one such path with spare delay cells alone.
     - The rehearsal's sign-off, hold at fast: run rehearsal-5 closed the
       path with two spare delay cells, and its whole sign-off met hold at
       +0.052 ns and setup at +0.044 ns

   * - E2
     - Release 1.2 needed 461 antenna diodes, which a metal-only change
       cannot insert, so long nets to the farthest spares fail the antenna
       check.
     - High
     - Two spare diodes in every cluster, no cell-inserting repair in the
       stage, and a spare reach bounded by the antenna ratio as well (300 um,
       and 200 um along one axis). The change routes on Metal2 to Metal4 with
       antenna jumpers. Each gate still over the ratio takes the nearest free
       diode within 50 um, and its net is routed again on Metal2 and Metal3
       alone, whole with its driver's diffusion once Metal3 is made.
     - The reach measured by the own spare check of runs spare-trial and
       release-1.3 (294 um, 194 um along one axis), and the antenna check of
       run rehearsal-5's whole sign-off, which passed. The third rehearsal
       had left seven gates over the ratio with no free diode within 50 um.

   * - E3
     - ``share_ties`` and ``regroup_ties`` rewire every tie load, and
       OpenROAD refuses to connect a ``dont_touch`` cell, so placement or the
       clock-tree stage stops, or the spares end up on the design's ties.
     - Medium
     - Every cluster has its own tie cells, both passes skip them, and the
       spare map is written from the final database.
     - The placement and clock-tree stages of the trial build, and the own
       spare check

   * - E4
     - The ECO router also moves neighbouring nets and clock trunks, and
       insertion keeps 0.16 ns and the SRAM advance 0.11 ns to their limits,
       which a rehearsal judged on equivalence, timing and the decks alone
       would not see.
     - Medium
     - Every net outside the change is held as a special net while the
       changed nets route, the splice fails if any other net differs from
       the start, and the rehearsal runs the whole sign-off and the own
       checks.
     - The record of run rehearsal-5: its splice routed 165 nets and four
       held signal nets again, no clock net among them; its frozen, clock
       and routing checks passed, and so did the own clock check (insertion
       2.566 ns, SRAM advance 0.969 to 1.070 ns) and every other own check

   * - E5
     - The rehearsal needs the release's database, so a base fault that it
       finds would cost a second release run.
     - Medium
     - A trial build at the pinned thread count comes first, its views are
       kept, and the rehearsal runs on its database. The release run must
       reproduce the trial byte for byte.
     - The release record's comparison of the trial's and the release's
       sums: run release-1.3's final DEF, GDS and all twelve views equal run
       spare-trial's byte for byte

   * - G1
     - Insertion is 2.539 ns at slow in release 1.2, 0.16 ns from the limit,
       with the ungated branch last, and spare flip-flops add sinks to it.
     - Medium
     - After the trim, the buffer ahead of the slowest stage on the latest
       register's path is sized up while that register ends past 2.2 ns and
       no register arrives before the tree's earliest. The stage table keeps
       insertion at the clock-tree stage, routed and at sign-off.
     - The clock-tree stage and the own clock check of runs spare-trial and
       release-1.3:
       2.560 ns at slow

   * - G2
     - The drop on VSS rose from 1.26 to 1.63 mV at lower power, and
       flip-flop power fell 0.33 mW on the same activity, unexplained.
     - Low
     - Analysed from the sign-off outputs of releases 1.1 and 1.2 (see the
       run record of release 1.3).
     - The run record of release 1.3

   * - G3
     - ``scripts/clock_tree_image.py`` repeated about 40 lines of
       ``scripts/floorplan_image.py``.
     - Low
     - Both, and the new spare picture, share ``scripts/layout_picture.py``.
       Their pictures are byte-equal before and after.
     - The pictures of run spare-trial

   * - M1
     - The stage mapped each changed register's whole cone in its own run,
       so the ten read-data bits and eight DROPPED bits each carried their
       own decode and reset terms, about 230 gates against 45 in the south
       clusters.
     - High
     - The change is written against the base's nets as one change netlist,
       whose ports name nets by their driver pins, and each register's new
       D is proved equal to the patched synthesis with the base's cones
       included. ABC's mapping of it (50 gates) spread over nine clusters,
       since each cluster holds one gate of each complex kind, so the
       release's netlist instantiates the spare kinds by cluster (54 gates
       in clusters 01, 02, 03, 07 and 08).
     - The cone step's proofs of all 19 registers, and the trial runs
       dropped-1 to dropped-4 (record of release 1.4's trial), the last
       with 102 spares and equivalence passed in its sign-off.
       Rehearsal-6 ran the extended stage on the trial patch: 125 spares
       and 180 nets, against rehearsal-5's 114 and 165

   * - M2
     - Counting a RETAG drop from first principles loads ``cfg_tag``, which
       starts the worst setup path.
     - High
     - The drop event is the loader's first take with a frame open. The
       first take's driver lies on the worst path, so the change reads it
       at ``hold5065/X``, a hold delay cell on its way to the loader, and no
       configuration register gains a load.
     - The sign-off of run dropped-4: setup +0.072 ns on H1's path
       (+0.081 ns before), +1.37 ns on the drop event's new path and at
       least +0.98 ns on the read paths

   * - M3
     - The delay cells within 300 um of the read-data registers cover about
       half of the new ``clk`` to ``s_axi_aclk`` paths.
     - Medium
     - Delay cells are counted as a kind in the plan (specification, section
       11.1). The eight paths took one or two each on placement estimates.
     - Hold at fast in the sign-off of run dropped-4: +0.051 ns worst, and
       at least +0.25 ns on the eight new paths, with 10 delay cells

   * - M4
     - The ECO's sign-off judged the patched layout against release 1.3's
       RTL and bench.
     - High
     - Each configuration names its own design file. The ECO's names the
       patched copies that ``make eco-sources`` writes, the four-state
       check takes the patch, and the ECO's configuration carries the
       variant for the 120 MHz grade.
     - The ECO's bench, coverage (100% of lines, 98.7% of branches) and
       mutants on the patched sources, and the cross-checks: the patched
       bench fails on release 1.3's RTL at ID and DROPPED, and release
       1.3's bench fails on the patched RTL only at its ID and STATUS reads

   * - M5
     - The release run does not fit a session.
     - Medium
     - The trial runs in a session of its own and keeps its build, and the
       release run follows in the next.
     - The record of release 1.4's trial, and run release-1.4 in the next
       session: ``make signoff`` in 8,900 s from a fresh clone, then the
       release runs of both configurations and the 120 MHz grade on its
       build, all within the session

   * - H1
     - The worst setup path, from ``cfg_tag[1]`` to the enable of clock gate
       ``_56921_``, has +0.081 ns and was not classified.
     - Medium
     - Classified in the record of release 1.4's trial: a configuration
       register of ``s_axi_aclk``, launched 1.012 ns after the gate's clock
       pin, through the tag compare, the first take and the loader's store
       to the gate's enable, with three hold delay cells (2.096 ns) that
       hold repair put on it against the AXI clock's source latency at fast.
     - Run base-1.3's timing, and run dropped-4's sign-off with the new
       paths apart

   * - H2
     - The spare plan estimated 0.5 mW and measured 1.726 mW.
     - Low
     - The specification's cost table takes the measured split (section
       10.3), and an estimate is made the same way.
     - Run release-1.3's power split

   * - H3
     - The rehearsal's verdict failed on its mutants for want of a pending
       row.
     - Low
     - The locked list allows ``hccc_decoder_eco:*``, and the ECO's
       configuration lists its mutants row with its figure.
     - ``signoff lock`` and the ECO's verdict

   * - H4
     - The stage stamps hashed each stage's inputs but not its recipe.
     - Medium
     - Each stamp also hashes its stage's command: the recipe as written and
       the macros and settings that it names.
     - In a scratch build through placement, an edit of the synthesis
       recipe and a change of ``THREADS`` each reran synthesis, and an
       unchanged Makefile reran nothing. Run base-1.3 rebuilt release 1.3's
       GDS and views byte for byte with the stamps before the change, and
       run release-1.4 rebuilt them byte for byte from a fresh clone with
       the new ones. The views' rules took stamps after it, and rebuilt
       all 24 views of both folders byte-equal in a scratch copy of its
       build

   * - H5
     - The pass-through rule of R31 can be read two ways: exactly 2 cycles
       whenever the east side is ready, or only when nothing accepted
       earlier is still queued.
     - Low
     - The interface document (section 1.3) gives the bench's reading:
       exactly 2 cycles when the east side was ready in both cycles after
       acceptance and everything accepted earlier had left, never earlier,
       and a held own byte leaves ahead of a passing byte accepted in the
       cycle in which it was held.
     - Bench run ``passthrough`` and the own pass-through check

   * - K1
     - Release 1.4's change touched every metal mask up to TopMetal1,
       because the ECO stage removes every wire of a net whose pins change
       and routes it anew, and two nets lost wires on Metal5 and TopMetal1.
     - Medium
     - Open. The stage would need to keep a changed net's unchanged wires
       and route only its new connections. It stands for the next
       metal-only change, which is costed by the masks that it changes.
     - Release 1.4's record (masks Metal1 to TopMetal1)

   * - K2
     - The stage's list of changed nets (157) left out two of the held nets
       that it released, where the frozen check and a DEF comparison
       count 159.
     - Low
     - The stage also writes ``rerouted_nets.txt``, every net whose
       routing changes, and the README and records give 159.
     - The union of run release-1.4's lists, 159 nets, equal to the frozen
       check's count

   * - K3
     - Release 1.4's worst setup path (+0.072 ns) runs from ``cfg_tag[1]``
       on the AXI tree, launched at 2.753 ns, to a loader clock gate whose
       clock pin sits at 1.741 ns, with 2.096 ns of hold delay cells and
       1.3 ns of wire and buffers on it.
     - Medium
     - Open. The derivative keeps the trees, since a gate must lead its
       registers, and its register file and loader stand about 550 um
       apart as before, so no fix for the path is in place yet
       (specification, section 12.6).
     - The derivative's sign-off record, with the worst path from an AXI
       register into a core clock gate, its slack and class

   * - K4
     - Of release 1.3's 1.726 mW of spare power, 0.835 mW is the clock
       tree for the 90 spare flip-flops and 0.464 mW the spare cells,
       whose only switching input is the flip-flops' clock.
     - Medium
     - The derivative's spare flip-flops of each cluster and domain take
       their clock through a gate of their own that stays closed in the
       functional mode (specification, section 12.7). The notched macro
       keeps its ungated spares.
     - The derivative's power split in its record, the early run and the
       spare check

   * - D1
     - A spare clock gate with its enable tied low leaves the spare
       flip-flops unclocked in every mode, since the timer takes the gate's
       output as constant whatever its test enable.
     - High
     - The gate's GATE and SCE pins both take ``scan_en``, and an ECO moves
       GATE to the cluster's tie-high. The early run on a placed trial
       found every register clock pin clocked and no endpoint
       unconstrained in either mode, so the gates stand.
     - The early run of section 12.7, the flow check, shift's sign-off,
       the scan shift check and the spare check, which fails a gate whose
       enable is on neither ``scan_en`` nor its tie-high

   * - D2
     - At 62% starting utilization the cells fill 53% of the open core,
       above the placement density of 0.50, and the routed block reaches
       about 68% against the floorplan check's 60% after placement.
     - High
     - 58% at the start with a die ceiling of 2,870,000 um2, sized from
       the scan-replaced area, the placement bound derived from the
       derivative's own core (63.5%), and a global-route probe before the
       outline was fixed.
     - The floorplan and utilization checks and ``runs/compact_probes.rst``

   * - D3
     - The flow and check scripts assume the notch, and a second settings
       file alone can't build or judge a plain rectangle.
     - High
     - The scripts read the outline kind, macro places and bounds from the
       settings file that ``SETTINGS`` names, the own checks gain a
       plain-rectangle branch, and the notched branch stays as it is.
     - A scratch rebuild of releases 1.3 and 1.4 with the new scripts,
       byte for byte, the release run, and the locked check cases, which
       the notched checks still reject

   * - D4
     - The 120 south pins at 3.36 um span 399.84 um centred on ``clk``,
       which does not fit between the two south banks' halos in a core of
       about 1,835 um.
     - Medium
     - The derivative's core is 1,895.04 um wide, whose bank gap leaves
       222.0 um each side of its middle for the 209.8 um west and
       190.1 um east of ``clk``. The floorplan stage stops where the row
       does not fit.
     - The floorplan stage and the floorplan check's pin rules

   * - D5
     - Channel buffers beside the loader on the west edge repeat an
       arrangement that overflowed in run grt-edges.
     - Medium
     - The derivative starts from the notched macro's arrangement, with
       the channel buffers face to face on the east edge and the channel's
       blockage. The plan's C0 in the north-east corner was given up
       after probes a and b, and probe c, the notched macro's arrangement
       without the notch, was taken.
     - ``runs/compact_probes.rst`` and the derivative's routing

   * - F1
     - STATUS.DECODING and FULL_BUFFERS count a frame from its decoding
       start until its last byte has left the east edge. With the east
       ready, both read 0 while the inner SISO still runs the frame's
       last phase 1, and with the east stalled FULL_BUFFERS reads 3 with
       two buffers.
     - Medium
     - Both fields count the channel buffers in their full and decoding
       states, so they follow the decoder and the buffers
       (specification, section 4.5).
     - Bench run ``status``

   * - F2
     - An own byte enters the east skid register while the east port holds
       a byte, and a passing byte accepted then leaves after it, 3 cycles
       after its acceptance with the east side ready in both following
       cycles.
     - High
     - An own byte enters only a free east register and never the skid
       register (specification, section 4.4). ``dec_out_ready`` then
       reaches the hard-output FIFO in the same cycle, with +0.873 ns of
       setup slack at slow under its 3.3 ns outside budget in release 1.5.
     - Bench runs ``order`` and ``passthrough``, whose 2-cycle check of a
       passing byte has no exception

   * - F3
     - Shift's constraints hold ``scan_en`` at 1, so no path from it to
       the 8,027 scan multiplexers and clock-gate test enables is timed in
       any sign-off mode, and its port budget constrains nothing.
     - High
     - Shift's constraints leave ``scan_en`` free, so its paths are timed
       at 50 ns with 20 ns outside the macro, for setup and hold at slow
       and fast, together with the capture paths.
     - Sign-off's shift mode

   * - F4
     - The bench excused a passing byte that followed an own byte leaving
       in its place, and the pass-through figure timed LLR transfers only.
     - Medium
     - The excuse is gone, and every passing decoded byte of the measured
       phases is timed into ``FIGURE passthrough_cycles``.
     - Bench run ``passthrough``, and seeds 1, 5 and 7 of it, which failed
       on release 1.4's sources and are run outside the sign-off's twelve

2 Not adopted
=============

The claim that the sign-off command reads only a figure named ``cycles`` does
not hold, since every figure printed by the bench is read under its own name,
so the workload figure ``frame_cycles`` stands.
