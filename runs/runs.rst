..
   ==========================================================================
   runs.rst
   Table of implementation runs of the decoder macro
   ==========================================================================

=============
Decoder Runs
=============

Every run of the flow that decided something is listed below, failed ones
too. Timing is at the slow corner with 5% derates and 0.25 ns setup
uncertainty. Cell area is the standard-cell area without the SRAM macros.
A dash means that the stage was not reached. Runs up to clean are timed
at 8.333 ns, the period of release 1.0, and the later ones at 8.0 ns.

============  =======  ==============  ========  ========  =========  ========  =====  ===========
Run           Commit   Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)
============  =======  ==============  ========  ========  =========  ========  =====  ===========
place-w16     c33edee  Placement       -0.088    -0.226    -          -         -      811,894
place-w12     d38617a  Placement       -0.044    -0.165    -          -         -      716,627
cts-w16       f95a4c6  Global route    +0.029    0.000     -0.018     26,665    -      not taken
grt-density   2028f54  Global route    -0.035    -0.101    -0.132     24,035    -      not taken
grt-edges     05b8562  Global route    -0.060    -0.165    -          66        -      693,957
cts-edges     4dcafe6  Clock tree      +0.003    0.000     -0.248     -         -      not taken
route-edges   547df6a  ECO, GDS        -0.993    -11.243   -0.065     0         0      836,373
eco-trial-a   dc6089a  ECO             -2.084    -118.932  -0.117     -         0      not taken
eco-trial-b   0a330a2  ECO             -1.418    -57.391   -0.105     -         0      not taken
eco-trial-c   c024be8  ECO, 2 rounds   -0.049    -0.051    +0.022     -         0      not taken
freeze        c024be8  Sign-off        -0.190    -0.190    -0.061     0         0      851,649
capture-pins  78216c1  Sign-off        +0.030    0.000     +0.050     0         0      841,140
eco-margin    5f67454  Sign-off        +0.426    0.000     +0.051     0         0      841,290
closure-a     ec4020c  Sign-off        -0.036    -0.075    +0.027     0         0      845,501
closure       eefaebe  Sign-off        +0.166    0.000     +0.047     0         0      846,138
clean         c6913c6  Sign-off        +0.166    0.000     +0.047     0         0      846,138
rebuild-1.0   185ac42  ECO, views      -0.167    -2.046    +0.047     0         0      846,138
gain-trial    7475f39  Global route    -3.129    -174.276  -0.272     0         -      not taken
tree-trial    fae83b3  ECO, views      +0.093    0.000     +0.050     0         0      874,898
release-1.1   cf4cf76  Sign-off        +0.093    0.000     +0.050     0         0      874,898
tree-a        03b0097  Clock tree      -         -         -          -         -      not taken
tree-b        03b0097  Clock tree      +0.019    0.000     -0.258     -         -      not taken
tree-c        03b0097  Clock tree      -         -         -          -         -      not taken
tree-d        03b0097  Clock tree      +0.050    0.000     +0.043     -         -      not taken
tree-e        03b0097  Clock tree      +0.105    0.000     +0.043     -         -      not taken
tree-f        03b0097  Clock tree      +0.050    0.000     +0.044     -         -      not taken
tree-g        03b0097  Clock tree      +0.074    0.000     +0.036     -         -      not taken
tree-h        aa63373  Clock tree      +0.042    0.000     -0.262     -         -      not taken
tree-i        7d29686  Clock tree      +0.046    0.000     +0.044     -         -      not taken
power-trial   005a59e  ECO, views      +0.315    0.000     +0.050     0         0      830,658
release-1.2   54120da  Sign-off        +0.315    0.000     +0.050     0         0      830,658
spare-a       f925ef6  Global route    -         -         -          -         -      not taken
spare-1       21e7fe9  Sign-off        +0.123    0.000     +0.050     0         0      852,245
rehearsal-1   21e7fe9  ECO routing     -         -         -          -         21     not taken
spare-2       aaf57a2  Detailed route  +0.414    0.000     -          0         1,777  not taken
spare-3       1850cef  Detailed route  +0.431    0.000     -          0         420    not taken
spare-trial   fe0ebac  Sign-off        +0.081    0.000     +0.051     0         0      851,353
rehearsal-2   36ef77e  ECO, partial    -2.189    -2.243    +0.052     -         59     not taken
rehearsal-3   1492543  ECO, partial    +0.054    0.000     +0.052     -         0      not taken
rehearsal-4   02bc924  ECO, sign-off   +0.044    0.000     +0.052     -         2      not taken
rehearsal-5   e8f4f1c  ECO, sign-off   +0.044    0.000     +0.052     -         0      not taken
release-1.3   9bda13c  Sign-off        +0.081    0.000     +0.051     0         0      851,353
base-1.3      c820bfe  ECO, views      +0.081    0.000     +0.051     0         0      851,353
rehearsal-6   local    ECO             -         -         -          -         0      not taken
dropped-1     local    ECO             -14.617   -         +0.052     -         0      not taken
dropped-2     local    ECO             -1.480    -         +0.052     -         0      not taken
dropped-3     local    ECO             -1.695    -         +0.052     -         0      not taken
dropped-4     e51f50b  ECO, sign-off   +0.072    0.000     +0.051     -         0      851,353
release-1.4   10b8723  Sign-off        +0.072    0.000     +0.051     0         0      851,353
compact-pr-a  e28ccf4  Global route    -4.479    -320.971  -0.349     13,500    -      not taken
compact-pr-b  e28ccf4  Global route    -5.308    -832.986  -0.479     20        -      not taken
compact-pr-c  6a30ddc  Global route    -7.016    -888.971  -1.524     148       -      not taken
compact-pr-d  02f4677  Global route    -4.967    -468.731  -0.610     0         -      not taken
compact-pr-e  6a30ddc  Global route    -7.016    -888.971  -1.524     148       -      not taken
compact-1     02f4677  Global route    +0.045    0.000     -0.197     0         -      not taken
compact-2     b9fdaff  ECO, GDS        +0.134    0.000     +0.050     0         0      883,390
compact-3     b9fdaff  Global route    +0.652    0.000     -0.428     0         -      not taken
gate-1.5      local    Global route    -0.360    -6.328    -0.130     0         -      not taken
route-1.5     local    ECO, views      +0.291    0.000     +0.043     0         0      not taken
trial-1.5     fd7e62a  Sign-off        +0.305    0.000     +0.051     0         0      855,517
release-1.5   fd7e62a  Sign-off        +0.305    0.000     +0.051     0         0      855,517
============  =======  ==============  ========  ========  =========  ========  =====  ===========

Records
=======

``signoff.csv`` holds the main figures of the last recorded sign-off run
of each configuration, both from run release-1.4. Its ``hccc_decoder``
rows equal release-1.3's, since the base is the same layout. It is written by ``signoff run ...
--record`` and is not edited by hand.

* place-w16: first placement of the full design (``place_w16.rst``)
* place-w12: WINDOW chosen for size, placement again (``place_w12.rst``)
* cts-w16: clock trees and a failed global route (``cts_w16.rst``)
* grt-density: a lower placement density, which did not relieve the overflow
  (``grt_density.rst``)
* grt-edges: macros on the core edges, judged by global-route probes of the
  placed design (``grt_edges.rst``). WNS and area are from placement.
* cts-edges: clock trees without nested gates (``cts_edges.rst``)
* route-edges: the first routed database, its ECO and the full sign-off run
  (``route_edges.rst``). DRC is the router's count, and the sign-off figures
  are in the record.
* eco-trial-a to eco-trial-c: the ECO stage tried on routed databases, a
  and b on route-edges and c on a first routing of the frozen RTL
  (``freeze.rst``)
* freeze: ``make signoff`` from a clean checkout on the frozen RTL, with the
  sign-off command and the own checks (``freeze.rst``). Figures are the
  flow's after the ECO, DRC is the router's count, and the area is
  sign-off's.
* capture-pins: only the SRAM capture registers start at the macro pins
  (``capture_pins.rst``). Figures as for freeze.
* eco-margin: the ECO's setup repair keeps 0.5 ns of margin, on the routed
  database of capture-pins (``eco_margin.rst``). Figures as for freeze.
  Sign-off reads +0.106 ns of setup and +0.018 ns of hold.
* closure-a and closure: every extracting stage describes the corners as
  sign-off does, and the ECO repairs slew, capacitance, slow stages and clock
  pin slew on extracted loads (``closure.rst``). Both are ``make signoff``
  in fresh clones, and closure was restarted twice from its ECO stage.
  Figures as for freeze, and they equal sign-off's to the last digit.
* clean: one uninterrupted ``make signoff`` in a fresh clone, with no stage
  restarted (``clean.rst``). Its layout equals run closure's, and sign-off
  gives SIGNOFF OPEN with only the mutants open. ``signoff.csv`` held its
  ``--record`` until release 1.1.
* rebuild-1.0: release 1.0 rebuilt from main and timed at 8.0 ns stage by
  stage (``diagnosis_8ns.rst``). Its layout equals run clean's. Figures are
  the final database's at 8.0 ns.
* gain-trial: wide nets buffered by gain, stopped after global routing,
  whose figures before repair are given (``diagnosis_8ns.rst``).
* tree-trial: planned trees for wide nets and fitted wire values, run to the
  gate of global routing in four steps (``diagnosis_8ns.rst``) and then to
  the views kept in ``views/``. Its layout equals run release-1.1's, whose
  area it shows.
* release-1.1: one uninterrupted ``make signoff`` in a fresh clone at 8.0 ns
  (``release_1_1.rst``). Sign-off gives SIGNOFF OPEN with only the mutants
  open, and ``signoff.csv`` held its ``--record`` until release 1.2.
* tree-a to tree-i: the clock-tree stage alone on release 1.1's placement,
  each with another tree (``power_diagnosis.rst``). A and C resized a built
  tree and were judged on the stage's own report, and I is release 1.2's
  tree. Figures are from ``scripts/path_classes.tcl`` on the stage's
  database.
* power-trial: release 1.2's flow from release 1.1's placement to the views
  kept in ``views/``, with the ECO run twice from the same routed database
  (``release_1_2.rst``). Its layout equals run release-1.2's.
* release-1.2: one uninterrupted ``make signoff`` in a fresh clone at 8.0 ns
  (``release_1_2.rst``). ``signoff.csv`` held its ``--record`` until release
  1.3.
* spare-a: the first build with spare cells, which stopped in global
  routing where setup repair had sized three fixed spare flip-flops over
  their neighbours (``release_1_3.rst``).
* spare-1: release 1.3's flow from synthesis to sign-off in the
  working checkout, with the spares restored after each repair and the late
  clock branches sized (``release_1_3.rst``). Sign-off failed only the
  rebuilt views and the record, which still held release 1.2's.
* rehearsal-1: the metal-only ECO of the trial patch on spare-1's
  database, whose routing stalled at 21 violations at spare outputs under
  held nets; the DRC column counts them (``release_1_3.rst``).
* spare-2: spare-1's flow from the clock-tree database that three of four
  runs of that stage gave, with Metal2 obstructions over the spare gates'
  outputs. Stopped in detailed routing at 1,777 violations after the third
  iteration; slack is global routing's (``release_1_3.rst``).
* spare-3: as spare-2 with a 0.48 um Metal2 square at the middle of each
  spare gate output. Stopped after the 10th iteration of detailed routing
  at 420 violations, which had not moved since the 7th; neither form of the
  obstruction is kept (``release_1_3.rst``).
* spare-trial: release 1.3's trial build at 8 threads, from synthesis in a
  fresh clone, with detailed placement and mirroring in a session of their
  own and the ECO in three rounds, the third run by hand with the
  Makefile's command; its flow equals commit fe0ebac's. Sign-off failed
  only the record, which still holds release 1.2's, with the mutants open;
  its views are kept in ``views/`` (``release_1_3.rst``).
* rehearsal-2: the metal-only ECO of the trial patch on spare-trial's
  database, routed with no router marker in its second pass; the row gives
  its partial sign-off, whose routing check found 59 violations at held
  patches, and slack and hold are sign-off's (``release_1_3.rst``).
* rehearsal-3: the same ECO after the fixes that rehearsal-2 called for.
  Its partial sign-off failed only the antenna check, at seven gates with
  no free spare diode nearby; DRC and the own checks were not run
  (``release_1_3.rst``).
* rehearsal-4: the ECO with the antenna passes on Metal2 and Metal3, on a
  copy of spare-trial's database. Its whole sign-off passed the antenna
  check and DRC, and failed routing and LVS at one Metal2 short between a
  rerouted spare output and a held net, which the DRC column counts as
  sign-off's two markers, and the mutants and record (``release_1_3.rst``).
* rehearsal-5: the same ECO with every net at an antenna pass's markers
  routed again. Its whole sign-off and every own check passed but the
  mutants, which the ECO's configuration has no pending row for, and the
  record, which held no row for the ECO. A second whole run with
  ``--record`` wrote the ECO's rows of ``signoff.csv`` and failed only the
  mutants (``release_1_3.rst``).
* release-1.3: release 1.3, one uninterrupted ``make signoff THREADS=8
  SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 9bda13c, whose
  final DEF, GDS and every view equal spare-trial's byte for byte. Sign-off
  gave ``SIGNOFF OPEN`` with the mutants open, and every own check passed.
  The ``hccc_decoder`` rows of ``signoff.csv`` are its ``--record``
  (``release_1_3.rst``).
* base-1.3: ``make gds views THREADS=8`` in a fresh clone of commit
  c820bfe, the trial's base. Its GDS and every view equal release 1.3's
  byte for byte, so its figures are release-1.3's (``release_1_4_trial.rst``).
* rehearsal-6: the extended ECO stage on the trial patch at 4 threads on
  base-1.3's database, in the working tree that commit e51f50b holds, with
  no router marker and no gate over the antenna ratio left; its timing was
  not read (``release_1_4_trial.rst``).
* dropped-1 to dropped-3: release 1.4's change on base-1.3's database, in
  working trees ahead of commit e51f50b: ABC's mapping spread over nine
  clusters, then the netlist pinned by cluster, then its drop event driven
  harder. WNS and hold are the flow's own timing with the SPEF of each
  run's views, and TNS was not read. Each missed setup on the drop event's
  path into the count (``release_1_4_trial.rst``).
* dropped-4: the change with its drop event registered, the trial of
  release 1.4. Its whole sign-off passed every check but four function
  checks, which ran the bench of the first RTL patch. They passed in a
  second run with the bench of the registered count, but for the mutants,
  which are pending. Every own check and the 120 MHz grade passed
  (``release_1_4_trial.rst``).
* release-1.4: release 1.4, one uninterrupted ``make signoff THREADS=8
  SIGNOFF_ARGS="--record -j 8"`` in a fresh clone of commit 10b8723. It
  rebuilt release 1.3's base byte for byte and made the ECO on it, whose
  final DEF, GDS and every view equal dropped-4's. Both configurations gave
  ``SIGNOFF OPEN`` with the mutants open, every own check passed on both
  databases, and the release runs of both failed on the mutants alone.
  WNS, hold and area are the ECO's (``release_1_4.rst``).
* compact-pr-a to compact-pr-e: the global-route probes of the compact
  derivative's floorplan, the first routing of the global-route stage
  before its repair rounds, at 6 threads (probe e at 4). Probes a and b
  ran in working trees ahead of commit e28ccf4 with E1 on the west edge and
  facing E2, probe c with the notched macro's arrangement, probe d with
  smaller track shares on Metal2 and Metal3, and probe e with
  routability-driven placement in a scratch copy. WNS, TNS and hold are
  before repair (``compact_probes.rst``).
* compact-1: the derivative's first build, with probe d's floorplan, in
  the working tree that commit 02f4677 holds but for the antenna
  allowance. Global routing's repair reached +0.450 ns, and its 363
  antenna diodes took the worst slack to +0.045 ns, below the gate of
  0.17 ns for detailed routing, so the stage stopped. The allowance for
  the diodes became 0.45 ns (``compact_build.rst``).
* compact-2: the derivative's first routed build, with the antenna
  allowance of 0.45 ns, in the working tree that commit b9fdaff holds but
  for the clock-tree move of compact-3. WNS, TNS and hold are the ECO
  stage's own extraction after its third round, and DRC is the router's
  count. The clock trees came out late (latest register 3.227 ns at slow),
  the views stopped at the spare check, and sign-off was not run, so the
  build is not taken (``compact_build.rst``).
* compact-3: compact-2 with the tree buffers in the channel between the
  channel buffers moved out of it, at 4 threads in a scratch copy, through
  global routing. Its trees came out later still (3.494 ns at global
  routing), and the move was taken out again (``compact_build.rst``).
* gate-1.5: the corrected sources of release 1.5 in the working tree that
  commit 139fd06 holds, with the shift mode's ``scan_en`` free. Global
  routing's repair stopped at -0.360 ns, below the gate of +0.17 ns then,
  and the stage stopped (``release_1_5.rst``).
* route-1.5: gate-1.5's refused database routed by hand in a scratch copy,
  then the ECO stage, fill, GDS and views. WNS and hold are the ECO stage's
  own extraction after its third round. A sign-off of its uncommitted views
  failed the shift mode's crossings and a spare flip-flop's capacitance,
  so the build is not taken.
* trial-1.5: release 1.5's build from an empty build folder, in the
  working tree whose flow files commit fd7e62a holds, with the gate at
  -0.5 ns and the ECO stage's spare restore,
  and its sign-off once its views were committed (63cf5c9), which failed
  only the record against release 1.3's row and left the mutants open.
* release-1.5: release 1.5, a fresh clone of commit fd7e62a built to its
  views, equal to trial-1.5's byte for byte, then fast-forwarded to 63cf5c9
  for its recorded sign-off, and its release run, which failed only the
  mutants (``release_1_5.rst``).
