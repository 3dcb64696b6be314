..
   ==========================================================================
   route_edges.rst
   First routed database of the edge-placed floorplan
   ==========================================================================

=========================================
Run route-edges: First Routed Database
=========================================

This run took commit 547df6a (commit 4dcafe6 up to the clock trees) from
synthesis through the ECO stage with the committed scripts at 8 threads.
The chains are split into a west and an east stage (R22), and their port
registers start at their pins.

Placement and clock trees
=========================

Every chain port path kept at least 1.8 ns of slack at placement, against
-0.003 ns before the chains were split. The clock trees after repair, with
placement parasitics::

    clk        slow  mean 2.111  min 1.839  max 2.278  spread 0.439 ns  (7743 registers)
    slow  setup WNS   0.003 TNS     0.000   hold WNS   0.098 TNS     0.000 ns
    fast  setup WNS   3.413 TNS     0.000   hold WNS  -0.248 TNS    -0.348 ns

The fast hold misses left at this stage are AXI input paths, whose setup
has no room for delay (R23).

Global route
============

The first attempt repaired after global routing with an incremental route
after each round, and ran for over 30 minutes without ending. It was
stopped. The stage now repairs once, and with 30 congestion iterations and
smaller reserves on Metal2, Metal4, Metal5 and TopMetal1 it routes with no
overflow::

    Total          2064879        678197           32.84%             0 /  0 /  0
    After global routing
    slow  setup WNS  -2.666 TNS  -169.538   hold WNS  -0.203 TNS    -2.115 ns
    After repair
    slow  setup WNS  -0.264 TNS    -4.049   hold WNS  -0.141 TNS    -0.966 ns

Antenna repair then cost 0.42 ns of setup (-0.686 ns). The stage's setup
threshold was raised from -0.1 to -0.75 ns on the expectation that extraction
reads better than global-route parasitics. That expectation did not hold
here (see below).

Detailed routing and ECO
========================

Detailed routing took 24 minutes and three antenna rounds, and ended with
no router violation and one antenna violation, which the ECO's reroute
cleared. Wire length is 4.86 m, 95 mm of it on TopMetal1. The ECO read the
routing stage's own extraction::

    Before the ECO
    slow  setup WNS  -1.113 TNS    -8.459   hold WNS  -0.170 TNS    -1.444 ns
    fast  setup WNS   3.426 TNS     0.000   hold WNS  -0.330 TNS   -18.466 ns
    385 slew, capacitance and fanout violations
    After the ECO
    slow  setup WNS  -0.993 TNS   -11.243   hold WNS   0.116 TNS     0.000 ns
    fast  setup WNS   3.479 TNS     0.000   hold WNS  -0.065 TNS    -0.210 ns
    214 slew, capacitance and fanout violations

The table gives the figures at each stage, at the slow corner unless noted.

==============================  ==========  ============  ==========  ==========
Figure                          Clock tree  Global route  Routed      After ECO
==============================  ==========  ============  ==========  ==========
Setup WNS                       +0.003 ns   -0.686 ns     -1.113 ns   -0.993 ns
Hold WNS, fast                  -0.248 ns   -0.120 ns     -0.330 ns   -0.065 ns
clk latest register arrival     2.278 ns    2.585 ns      2.512 ns    2.509 ns
E1 clock advance                0.99 ns     not read      0.693 ns    0.689 ns
Overflow or router violations   -           0             0           0
==============================  ==========  ============  ==========  ==========

Diagnosis
=========

The worst setup path runs from the channel store's buffer select register
through 1.26 ns of weak repair buffers to the channel buffers' address
registers, which sit in their channel under the notch. The select register
fans out to the read-word multiplexers and to both address registers, and
no placement serves all of them. The fix is in the RTL: a copy of the
select register at the channel, or an address register stage that does not
need it. The slew and capacitance misses are long nets from weak drivers,
which repair_design on the routed database leaves partly unrepaired.

E1's clock branch runs straight up the clock port's column through the
core and came out 0.5 ns later once routed than its placement estimate,
which leaves its advance at 0.69 ns, outside the 0.8 to 1.2 ns of R11. The
branch has to be tuned on routed parasitics, in the ECO stage.

Sign-off
========

The full run of the command (``signoff run signoff/hccc_decoder.toml``) on
the final database and GDS of this run, in both modes, gave::

    PASS  equiv        6 of 6 items passed, 74 s
    PASS  bench        14 of 14 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  grid         7 of 7 items passed, 128 s
    FAIL  electrical   5 of 19 items passed, 142 s
    FAIL  slack        27 of 30 items passed, 145 s
            fail setup/func/slow_1p08V_125C: -1.6653 ns (at least 0), u_channel_store.buffer$_SDFFE_PP0P_/Q to u_channel_store.pin_addr0[0]$_DFF_P_/D; 169 of 16316 endpoints miss, by 59.6 ns in all
            fail hold/func/fast_1p32V_m40C: -0.045144 ns (at least 0), bank_read_data[104]$_DFF_P_/Q to u_hard_out.storage[11][8]$_DFF_P_/SCD; 4 of 16312 endpoints miss, by 0.1361 ns in all
    PASS  gatesim      20 of 20 items passed, 278 s
    PASS  power        4 of 4 items passed, 298 s
    PASS  routing      6 of 6 items passed, 370 s
    PASS  ir           2 of 2 items passed, 401 s
    PASS  lvs          11 of 11 items passed, 712 s

Lock, design, size, antenna, placement, parasitics, corners, macros,
exceptions, constrained, clocks, sdc and rtl passed as well, and mutants
stayed open at 25 of 30. Structure failed on the always-zero bit 0 of the
AXI responses and on twelve ignored AXI input bits, and crossings on a
shift-mode entry for s_axi_aresetn that matched nothing. Both pass in a
later run of those two checks alone with the entries now in the
configuration. Sign-off's setup figure is 0.67 ns worse than the ECO's,
which read the flow's own extraction. Sign-off's slow corner takes the
extracted capacitance times 1.12, which probably accounts for most of the
difference. The two causes were not separated.

DRC passed with no marker in the main and the extra rules, after 89
minutes, and the density rules were not run::

    PASS  drc          3 of 3 items passed, 5351 s

The run ended in SIGNOFF FAIL, with structure, crossings, slack, electrical
and record failed. Record failed because ``runs/signoff.csv`` did not exist
yet. A run of size, placement, bench, parasitics, slack, power and routing
with ``--record`` then wrote it from the same database.

The project's own checks on the same database: utilization, four-state
reset, pass-through, scan shift through all eight chains, the Liberty
models against extraction (no arc beyond 50 ps at slow, typical or fast),
two abutted instances (setup and hold met at slow and fast) and the layout
checks (nothing on TopMetal2 or in the notch) pass. The clock check fails
at slow on the E1 and E3 branches, as above, and its core insertion delay
with the views' parasitics is 2.603 ns latest and 2.317 ns mean.
