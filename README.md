# HCCC decoder macro

`hccc_decoder` decodes the rate-1/4 hybrid concatenated convolutional code
with three sliding-window max-log-MAP SISOs, 1 to 16 iterations and frames of
256 to 1,024 bits. It is hardened as one arrayable hard macro on IHP SG13G2
at 125 MHz, and the same layout serves the 120 MHz grade. It holds six SRAM
macros, a north-east notch for the top's frame buffer, LLR and decoded-bit
chains that run west to east through four abutted instances, and AXI4-Lite
for configuration. The specification, interface, review results and
integration notes are in `doc/`.

![Floorplan of release 1.5 (run release-1.5): the six SRAM macros (E0 to E3, C0, C1) in orange, placed cells in blue, the notch hatched in red, pin groups as black bars on the west, east and south edges](runs/release_1_5_floorplan.png)

Release 1.5 is a new layout of release 1.4's function with three
corrections: STATUS.DECODING and STATUS.FULL_BUFFERS follow the decoder and
its two channel buffers, no longer the last decoded byte, an own decoded
byte no longer overtakes a passing byte accepted while the east port held a
byte, and the shift mode's constraints time `scan_en` (section Release
1.5). It is built from the corrected RTL and the bench with the patches of
`eco/` applied to copies (`make sources`), which carry release 1.4's
STATUS.DROPPED and ID.VERSION, with release 1.3's
floorplan, outline, notch, pins, supply straps and 957 spares, all free,
and its LEF equals release 1.0's. Its masks all change, since every cell is
placed again. ID.VERSION stays 0x02.

Release 1.5 draws 55.0 mW on the sign-off workload at 125 MHz, against the
goal of 56.0 mW. It is not signed off, because 25 of 30 drawn mutants are
caught where the sign-off command needs 26, as in every release
(`signoff/pending`). Everything else passes in run release-1.5, a fresh
clone that built the layout byte for byte as the trial build did: setup
and hold at every corner in both modes, `scan_en` and the capture paths
included, slew and capacitance, clocks, the power goal, DRC with the full
deck, LVS, antennas, the grid, IR drop, the rebuilt views and every own
check.

A compact derivative, not yet released, has the notched macro's function
as a plain rectangle of 1,915.20 by 1,481.76 um (2,837,868 um2 against
3,516,960 um2) at 58% starting utilization, for a receiver that keeps its
frame buffers outside the macro row. It is built by the same scripts from
`flow/compact_settings.tcl` and is not yet signed off (section Compact
derivative).

![Clock trees of release 1.5 (run release-1.5): buffers coloured by size, sg13g2_buf_4 leaves in blue, sg13g2_buf_8 trunk and delay buffers in orange, sg13g2_buf_16 in red and the 62 clock gates in purple](runs/release_1_5_clock_tree.png)

## Targets

The table gives every target of release 1.5 with the figures of its
sign-off under `signoff/hccc_decoder.toml`, in run release-1.5 and in the
trial build before it, which gave the same layout byte for byte and the
same figures. The 120 MHz rows come from the partial run of the same
database at 8.333 ns and 16.666 ns, with its workload at 8.333 ns (`make
signoff-120`). Runs are listed in `runs/runs.rst`, and the record of this
one is `runs/release_1_5.rst`. Release 1.4's figures are in
`runs/release_1_4.rst`.

| Target | Required | Run release-1.5 | State |
|---|---|---|---|
| Function | Bit-exact against the model | 12 of 12 bench runs bit-exact on the patched RTL, synthesized and final netlists, at 8.0 ns, STATUS against a model of the two buffers and the east port's byte order among them | Met |
| Throughput, K = 1,024 at 8 iterations | At most 30,000 cycles | 24,549 cycles (5.2 Mb/s at 125 MHz) | Met |
| Chain pass-through | Exactly 2 cycles, the same in every instance | 2 cycles for every LLR and decoded passing transfer timed under the conditions of the interface specification, section 1.3, in the bench's passthrough run; a transfer behind a first that waits in the west register leaves later, as that section allows | Met |
| Power at 125 MHz | At most 56.0 mW on the workload at typical, routed parasitics, spares included | 55.019 mW (release 1.4: 55.263 mW) | Met |
| Core clock, setup at slow corner | 8.0 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.305 ns (release 1.4: +0.072 ns) | Met |
| 120 MHz grade, setup at slow corner | 8.333 ns on the same layout | WNS +0.638 ns (partial run) | Met |
| 120 MHz grade, power | Measured on the workload at 8.333 ns | 52.821 mW, static IR drop 0.138% (partial run) | Measured |
| Hold at slow and fast | 0.05 ns uncertainty | WNS +0.051 ns at fast | Met |
| Slew, capacitance, fanout | Liberty limits at every corner | No pin over | Met |
| Chain ports | 3.3 ns outside | Inputs setup +0.873 ns (`dec_out_ready` to the hard-output FIFO), hold +0.119 ns; outputs +3.370 ns, +0.189 ns | Met |
| AXI4-Lite ports | 9.0 ns of 16.0 ns outside | Inputs setup +0.354 ns, hold +0.051 ns; outputs +2.026 ns, +0.059 ns | Met |
| Shift mode | 50 ns on both clocks, `scan_en` and capture timed | Setup +22.465 ns, hold +0.051 ns | Met |
| Core clock insertion delay | At most 2.7 ns at slow, routed | 2.670 ns latest, 2.480 ns mean | Met |
| SRAM clock advance | 0.8 to 1.2 ns ahead of the registers at slow, routed | 0.959 to 1.022 ns | Met |
| Clock slew | Sign-off's 150 ps at register clock pins at typical | 81.4 ps | Met |
| Routing | No overflow, no DRC | 0 router violations, no DRC marker in 4,570 s with the full deck (density not checked at block level), LVS clean | Met |
| Static IR drop | 3% per rail | 0.144% (1.727 mV) on the worst rail at 55.0 mW | Met |
| Liberty models | Within 50 ps of extracted timing | 372 boundary figures at each of slow, typ and fast, none beyond 50 ps | Met |
| Two abutted instances | Setup and hold at slow and fast at 8.0 ns | Setup 3.710 ns slow, hold 0.460 ns fast; pins meet, nothing overlaps, both notches free | Met |
| Footprint | Outline, notch, pins, halos and straps of release 1.0 | Rebuilt LEF equals release 1.0's (`views/hccc_decoder.lef`) | Met |
| Size | Instances by class; at most 64,000 cells | 40,101 routed: logic 21,715, scan flip-flops 7,971, clock gates 62, clock tree 1,605, trees of wide nets 2,300, timing and hold repair 3,644, tie 1,277, antenna 564, spares 957 (all free), SRAM 6 (fill and decap left out); 29,748 logic and scan cells in synthesis | Met |
| Utilization | 52% at the start of placement, without the spares | 52.10% | Met |
| Spare reach | Every register within 300 um of each spare kind of its domain, 200 um along one axis | 294 um (191 um) for `clk`, 236 um (141 um) for `s_axi_aclk` | Met |
| Outline | About 1.3:1, notch 30% by 35%, fixed at RTL freeze | 2,138.88 by 1,644.30 um, notch 642.72 by 578.34 um, nothing drawn in it | Met, frozen |
| Coverage | 90% of lines and branches | 100% of lines, 98.7% of branches of the patched RTL | Met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20, the same draw and survivors as release 1.0's | Open (pending) |

The size row counts the routed database's instances by class with
`scripts/instance_classes.tcl`. The trees of wide nets are the planned
buffer trees of the core reset and of every other signal net of over 8
loads. Of the timing and hold repair, 1,468 buffers serve the scan enable,
833 are hold delay cells, 776 repeat long wires, 211 mend slew,
capacitance and slow stages, 166 come from setup repair's rebuffering,
and 190 buffer ports. The spares are 90 scan flip-flops and 867 gates,
delay cells, diodes and tie cells, all free
(`views/hccc_decoder_spares.csv`).

## Building

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), Yosys, Verilator,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make sources` | Copies of the RTL and the bench with the patches of `eco/` applied, and the design file that names them, in `build/sources/`, from which every target below builds |
| `make bench-seeds` | The bench's passthrough run with seeds 1, 5 and 7, beyond the sign-off's 12 entries, on the patched sources, in `build/bench_seeds/` |
| `make synth` | Netlist and cell count in `build/synth/` |
| `make floorplan` | Floorplan with scan replacement and the power grid |
| `make place` | Placed database, timing report and picture in `build/place/` |
| `make check-floorplan` | Floorplan, pin and scan rules on the placed design |
| `make cts`, `make global-route` | Clock trees, then global routing, which stops on overflow or on setup below -0.5 ns, the gate for detailed routing |
| `make route`, `make eco`, `make final`, `make gds` | Detailed routing, the ECO stage in three rounds, fill and the GDS |
| `make views` | LEF, Liberty, netlist, SPEF and an SDC for each mode from the final database |
| `make picture` | The floorplan, clock-tree and spare-cell pictures of the final database, without routing |
| `make signoff-scripts` | The project's own checks (scan shift, four-state reset, clock, pass-through, Liberty, abutment, layout, utilization, spare cells) |
| `make signoff` | Everything from a clean checkout: the build to the final database and views, the sign-off (`signoff/hccc_decoder.toml`, in `build/signoff/`) and the own checks |
| `make compact-TARGET` | Any target above on the compact derivative, with `flow/compact_settings.tcl`, in `build/compact/` at 6 threads |
| `make compact-signoff` | The derivative's build, views, sign-off (`signoff/hccc_decoder_compact.toml`, in `build/compact/signoff/`) and own checks |
| `make compact-eco-trial` | The trial patch on the derivative's final database, in `build/compact/eco_trial/`, judged by `signoff/hccc_decoder_compact_trial.toml --only frozen` |
| `make eco-metal`, `make eco-signoff`, `make eco-signoff-120`, `make eco-picture`, `make eco-trial` | The metal-only ECO stage, its sign-off (`signoff/hccc_decoder_eco.toml`) and pictures. They made release 1.4 on release 1.3's database and rebuild both at commit 10b8723, where `rtl/` is release 1.3's. Release 1.5 is a new layout and does not use them |
| `make signoff-120` | The 120 MHz grade on the same layout: slack, clocks, electrical rules, and power and IR drop on the workload at 8.333 ns, in `build/signoff-120/` |
| `python3 model/gen_cases.py` | Bench cases in `tests/cases/` from the model |
| `python3 model/check_bounds.py` | Metric bounds of the three SISOs |

The test command is `.ci/run`, which writes the patched sources
(`make sources`) and runs
`signoff run signoff/hccc_decoder.toml --only lock,design,bench,coverage,mutants`,
`make bench-seeds`, the flow through placement with its checks (`make ci-flow`), the early
sign-off on the placed database, and `make check-floorplan`, and then the
same three steps on the compact derivative.

## Compact derivative

The compact derivative is built from the same patched sources as the
notched macro (`make sources`), hardened again as a plain rectangle, with the
module name `hccc_decoder`, the notched macro's ports and pin order, and a
floorplan, grid, clock trees, scan chains and spares of its own
(specification, section 12). A top takes either footprint. Its sign-off
configuration is `signoff/hccc_decoder_compact.toml`, with the
specification's limits for it and a die-area ceiling of 2,870,000 um2, and
its views will stand in `views/compact/`.

The floorplan is the notched macro's arrangement without the notch, which
four global-route probes chose over the plan's first arrangement
(`runs/compact_probes.rst`). The first routed build, run compact-2, routed
with no router or antenna violation, but its clock trees ran late: after
routing 1,778 registers arrived after 2.7 ns, the latest at 3.182 ns,
where the placement estimate had put the latest at 2.290 ns
(`runs/compact_build.rst`). Moving the trunk buffers that the builder had
put in the channel between the channel buffers out of it made the trees
later still at global routing (run compact-3), so
the cause is still being measured, and the derivative's sign-off and the
release run are still to come. Until then the derivative's targets stand
open in this README, and no figure of it is a sign-off figure.

| Target | Specification | Run compact-2 | Status |
|---|---|---|---|
| Die area | At most 2,870,000 um2 | 2,837,868 um2 (1,915.20 x 1,481.76 um) | Met |
| Utilization at start | 58% | 57.99% | Met |
| Utilization after placement | At most 63.5% (derived bound) | 61.47% | Met |
| Global routing | No overflow | 0 overflowing edges | Met |
| Utilization after routing | Below about 68% to route | 64.60% (883,390 um2 of cells, 41,602 instances) | Met |
| Detailed routing | No violation | 0 router and antenna violations | Met |
| `clk` insertion at slow | At most 2.7 ns | 3.182 ns at the latest register after routing, before the ECO stage | Missed, cause open |
| SRAM clock advance | 0.8 to 1.2 ns at slow | 1.206 to 1.327 ns after routing | Missed, follows the insertion |
| Setup and hold | Met at slow and fast in sign-off | +0.134 ns setup, +0.050 ns hold on the flow's own extraction after the ECO stage; sign-off not run | Open |

## Release 1.5

Release 1.5 corrects two faults at the ports of release 1.4's sources and
one of its sign-off constraints, with one new layout.

- STATUS.DECODING is 1 while either channel buffer is in its decoding
  state, and STATUS.FULL_BUFFERS counts the buffers that are full or
  decoding (specification, section 4.5). Release 1.4 counted a frame from
  its decoding start until its last byte had left the east edge, so both
  fields read 0 while the inner SISO still ran the last phase 1, and
  FULL_BUFFERS could read 3 with the east side stalled.
- The decoded chain takes an own byte from the hard-output FIFO only into
  a free east register, never into the east skid register (specification,
  section 4.4). In release 1.4 an own byte in the skid register left ahead
  of a passing byte accepted while the east port held a byte, 3 cycles
  after that byte's acceptance with the east side ready. `dec_out_ready`
  now reaches the FIFO's read side in the same cycle, the worst chain
  input at +0.873 ns of setup slack at slow.
- The shift mode's constraints no longer hold `scan_en` at 1, so its paths
  to every scan multiplexer and clock-gate test enable, with 20 ns of the
  50 ns period outside the macro, and the capture paths are timed for
  setup and hold at every corner (specification, section 6.3).

The bench is the specification's locked testbench, whose pass-through
check times every passing decoded byte with no exception. Its runs status
and order (`eco/status_order_tb.patch`) and the passthrough run with seeds
1, 5 and 7 (`make bench-seeds`) fail on release 1.4's sources and pass on
release 1.5's (`tb/README.rst`). The function, registers, interface, outline, notch,
pins, supply straps and spares are otherwise release 1.4's, and software
reads VERSION 0x02 as before.

Release 1.5 is the layout of run release-1.5. A trial build in the working
folder made it first, with `make gds views THREADS=8` at commit fd7e62a
and its sign-off and own checks with `make signoff` once the views were
committed (63cf5c9): `SIGNOFF FAIL hccc_decoder (not signed off): 29
passed; failed: record; open: mutants; not applicable: frozen, levels,
faults`, with every own check passed. The record failed against release
1.3's row in `runs/signoff.csv`, which a release run replaces. Run
release-1.5 is `make gds views THREADS=8` in a fresh clone of commit fd7e62a
beside the specification's locked limits, with an empty home folder,
whose final DEF, GDS and twelve views equal the trial's byte for byte. The
clone was then fast-forwarded to commit 63cf5c9, which adds the views and
no file that a flow stage reads, and ran `make signoff THREADS=8
SIGNOFF_ARGS="--record -j 6"`, which found every stage up to date and ran
the sign-off and own checks in 96 min, 92 min of it DRC with the kit's
full deck. It gave `SIGNOFF OPEN hccc_decoder (not signed off): 29 passed;
open: mutants; not applicable: frozen, levels, faults, record`, with the
same figures as the trial's sign-off, and every own check passed. It
wrote release 1.5's row into `runs/signoff.csv`. The release run judged
the same build with `signoff run signoff/hccc_decoder.toml --release -j 8`
into a folder of its own in 14 min and gave `SIGNOFF FAIL hccc_decoder
(not signed off): 30 passed; failed: mutants; not applicable: frozen,
levels, faults`, so release 1.5 is not signed off, as releases 1.3 and 1.4
were not. Everything else passed, including the rebuilt views, DRC with
the kit's main deck and the record against release 1.5's row.

`make signoff-120` then timed the 120 MHz grade on the trial's database,
which equals the release's: `SIGNOFF PARTIAL hccc_decoder-120` with slack,
clocks, electrical rules, power and IR drop passed: setup +0.638 ns at
slow, hold +0.051 ns at fast, 52.821 mW and a worst drop of 0.138%
(release 1.4: +0.405 ns and 53.055 mW).

The ECO scripts and patches of release 1.4 (`make eco-metal` and the
targets after it) stay in the tree, outside `make signoff` and CI. They
rebuild release 1.3's base and release 1.4's change at commit 10b8723,
where `rtl/` is release 1.3's; release 1.5 does not use them.

| View | SHA-256 |
|---|---|
| `hccc_decoder.gds` | `6251580729a5c4d1b69cbd3f723b78cedad3343a7b3cbf0521beb5468f4b3485` |
| `hccc_decoder.lef` | `a7b1e54db4c9c6f49d2e3b67e0bfee2997ea4f66c6ce10c14ad3acd2480380a5` |
| `hccc_decoder.v` | `6e31e299f5f90ef1fad67e5926fca0d3a7693c3f38a6e10536158b4801924830` |
| `hccc_decoder_slow.lib` | `b57904449070a3fde350dd0508e2cfc0e0f80e032a709dbd52fc2b39ba4c5d34` |
| `hccc_decoder_typ.lib` | `a9d6b2dd82a46eabd2ae8da1aa06cc7171b35150f1c1e00d6988433369a5cd25` |
| `hccc_decoder_fast.lib` | `e566174d1fcd399cc9eb613e842492d968bb822598d1babf711be1ac05b06181` |
| `hccc_decoder_slow.spef` | `fb7e5e6c6daff7d6e3300a74a03f3e809a0451991ddc94233930e4515b527ebd` |
| `hccc_decoder_typ.spef` | `ed20133d78fcf98d1059cfe2f8e3e3433dbb64551b16e6918aaed669929dbc69` |
| `hccc_decoder_fast.spef` | `74a1148edd18c3c39baa1b276a2fda4684cd163fbf2687428fbb295f88686c56` |
| `hccc_decoder.sdc` | `a23986808a2063511b0726bf4d027b836993fbcc09d65cd978e4a1b215200856` |
| `hccc_decoder_shift.sdc` | `e8f2130d48a2d3d4b079154447b606fb4607dd1262f1a34d9f7ff034f35d1721` |
| `hccc_decoder_spares.csv` | `1be95f78e56ee5202972644f155932641ffe696ac25a1a8c3b3fa4fecccdd4b7` |

The LEF, the three Liberty models, the SDC of both modes and the spare map
are also kept in `views/`, and sign-off checks that each rebuilt view
equals them. The LEF is release 1.0's, unchanged. The GDS, netlist and
SPEF stay build products. The integration notes (section 9.2) say what
the top takes again.

The release has one open item, with its figure and cause:

| Item | Figure | Cause |
|---|---|---|
| Mutants | 25 of 30 caught, 26 needed, after three attempts | Release 1.5's sources draw the same 30 mutants as release 1.0's RTL and leave the same five survivors, none in the corrected logic. No input found makes a survivor differ at the ports, and the command's proofs of four stay undecided at their bound while the fifth changes only unused SRAM reads (`signoff/pending`) |

## Release 1.4

Release 1.4 adds a count of dropped frames (STATUS.DROPPED) and reads
ID.VERSION as 0x02, as a metal-only ECO on release 1.3's final database
(specification, section 11.1, and interface document, section 3). The change
is a patch to copies of the RTL and the bench in `eco/`, and a netlist of
spare kinds written against release 1.3's nets and pinned by cluster,
which the ECO stage proves equal to the patched synthesis before it wires
it. DROPPED changes one cycle after the drop, since the drop event is
registered first.

Release 1.4 is the layout of run release-1.4, one uninterrupted `make
signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"` in a fresh clone of commit
10b8723 beside the specification's locked limits, with an empty home folder
and nothing pulled into the clone during the run, which took 2 h 28 min.
It built release 1.3's base, whose GDS and twelve views equal release
1.3's sums below, and ran the base's sign-off beside the ECO, the ECO's
views and its sign-off. The base gave `SIGNOFF OPEN hccc_decoder (not
signed off): 29 passed; open: mutants; not applicable: frozen, levels,
faults, record`, and the ECO `SIGNOFF OPEN hccc_decoder_eco (not signed
off): 30 passed; open: mutants; not applicable: levels, faults, record`,
the frozen check, the patched bench, DRC with the full deck and LVS among
its passes. Every own check passed on both databases.

The release runs then judged the same build with `signoff run ...
--release`, each configuration into a folder of its own and side by side.
They gave `SIGNOFF FAIL hccc_decoder (not signed off): 30 passed; failed:
mutants; not applicable: frozen, levels, faults` and `SIGNOFF FAIL
hccc_decoder_eco (not signed off): 31 passed; failed: mutants; not
applicable: levels, faults`, so release 1.4 is not signed off, as release
1.3 was not. Everything else passed, including the power goal, the
rebuilt views, the frozen check, DRC with the kit's main deck and the
record. `make eco-signoff-120` then timed the 120 MHz grade on the ECO's
database: `SIGNOFF PARTIAL hccc_decoder_eco-120` with slack, clocks,
electrical rules, power and IR drop passed: setup +0.405 ns at slow, hold
+0.051 ns at fast, 53.055 mW and a worst drop of 0.107% (release 1.3:
+0.414 ns and 53.042 mW).

The ECO's final DEF, GDS and every view equal those of run dropped-4, the
trial on release 1.3's rebuilt base (`runs/release_1_4_trial.rst`), byte
for byte. The trial ran the change four times: runs dropped-1 to dropped-3
missed setup on the drop event's path, by 14.6 ns with ABC's mapping
spread over nine clusters and by 1.5 ns with the gates pinned, and run
dropped-4 registered the drop event. The change took 102 spares in seven
clusters and routed 159 nets again on Metal1 to Metal4, no clock net among them.
Two of those nets lose wires on Metal5 and TopMetal1, so the masks from
Metal1 to TopMetal1 change with their vias. Setup fell from +0.081 ns to
+0.072 ns on the base's worst path, a clock-gate enable path that the
change passes beside, and every new path has at least +0.98 ns by the
flow's timing. The change adds 0.013 mW.

![Release 1.4's change on release 1.3's layout (run release-1.4): the 102 spares in use in yellow, the free spares of the 27 clusters in grey, and the wires of the 159 nets routed again on Metal2 (green), Metal3 (red) and Metal4 (purple), drawn wider than they are](runs/release_1_4_change.png)

| View | SHA-256 |
|---|---|
| `hccc_decoder.gds` | `f86f40902712c352d954995c9ba233d0466bdec262388cfcc217f2b13c6c7e9c` |
| `hccc_decoder.lef` | `a7b1e54db4c9c6f49d2e3b67e0bfee2997ea4f66c6ce10c14ad3acd2480380a5` |
| `hccc_decoder.v` | `5a1c8ba7fcf62186527e1012f4a89a7f1d4fe43dc0dc3bd252e5bf250b5569f6` |
| `hccc_decoder_slow.lib` | `063ec33e0ec3f475817ae2af99cdc4ced4149691b1d30c97155180e690215b38` |
| `hccc_decoder_typ.lib` | `faeae9626857ff45ad9e45bd259d36728c1014199388104d91e9ad46206e5d76` |
| `hccc_decoder_fast.lib` | `7da5c5bc2ee207cc8eaad950d836a324d52d60096aeca04c91fc6809550ed4f3` |
| `hccc_decoder_slow.spef` | `24746de681875855faed3238d422070db5b28a44deb61b8c29f40363b0484679` |
| `hccc_decoder_typ.spef` | `2f9e60da489b14a13a044c214df8b84a2345569dc09037d1b6649485d06c38a0` |
| `hccc_decoder_fast.spef` | `c43ca00894eb9e21ea35268ddbdd932caeafcc6017543945c4e4b3808873ac96` |
| `hccc_decoder.sdc` | `7ac9bb4f1a9dbb8a2dbf065a4a8be26aada3c0eb971790a696ae96c1f1a0c11a` |
| `hccc_decoder_shift.sdc` | `18359c62edb210c063b216c199a763a97d256bb69546e0a4965a8f4c745eb20f` |
| `hccc_decoder_spares.csv` | `da8b3d7fc9889e20fb415f0c3fbd79a550bcc4e44881ed4213eef9f445f954a8` |

The three Liberty models, the SDC of both modes and the spare map are
also kept in `views/release_1_4/`, and the ECO configuration's sign-off
checks that each rebuilt view equals them, with the LEF in `views/`.
The LEF is release 1.0's, unchanged.
The GDS, netlist and SPEF stay build products. The integration notes
(section 9.1) say what the top takes again.

The release has one open item, with its figure and cause:

| Item | Figure | Cause |
|---|---|---|
| Mutants | 25 of 30 caught, 26 needed, in both configurations | The ECO's sign-off draws from the patched RTL, and its draw is the base's, with the same five survivors in logic that the change leaves as it is. None falls in the new logic. The base's row gives the three attempts on them (`signoff/pending`) |

## Release 1.3

Release 1.3 is the layout of run release-1.3, one uninterrupted `make
signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"` in a fresh clone of commit
9bda13c beside the specification's locked limits, with an empty home folder
and nothing pulled into the clone during the run, which took 3 h 34 min. It
gave `SIGNOFF OPEN hccc_decoder (not signed off): 29 passed; open: mutants;
not applicable: frozen, levels, faults, record`, and every own check
passed. The release run judged the same build with `signoff run
signoff/hccc_decoder.toml --release` into a folder of its own and gave
`SIGNOFF FAIL hccc_decoder (not signed off): 30 passed; failed: mutants;
not applicable: frozen, levels, faults`, so release 1.3 is not signed off,
as release 1.2 was not. Everything else passed, including the power goal,
the rebuilt views, DRC with the kit's main deck and the record.

Release 1.3 stays buildable at commit 10b8723, where `make signoff` builds
it as release 1.4's base: run release-1.4 rebuilt its GDS and every view
byte for byte from that commit, where the base configuration
(`signoff/hccc_decoder.toml`) judges them against `views/release_1_3/`.

`make signoff-120` then timed the 120 MHz grade on the same build, with
power and IR drop measured on the workload at 8.333 ns. It gave `SIGNOFF
PARTIAL hccc_decoder-120` with slack, clocks, electrical rules, power and
IR drop passed: setup +0.414 ns at slow, hold +0.051 ns at fast, 53.042 mW
and a worst drop of 0.107%.

The release's final DEF, GDS and every view equal those of run
spare-trial, the trial build whose Liberty models, constraints and spare
map are kept in `views/release_1_3/` and on whose database the ECO was
rehearsed. The
spares add 1.73 mW, of which 0.46 mW is the spare flip-flops' and 0.84 mW
the clock tree's for their 90 sinks. Setup keeps 0.081 ns, on a clock-gate
enable path.

| View | SHA-256 |
|---|---|
| `hccc_decoder.gds` | `ae851373f003467321541d6ee22c94a5b720777874561ce655c5553bcc4df1c3` |
| `hccc_decoder.lef` | `a7b1e54db4c9c6f49d2e3b67e0bfee2997ea4f66c6ce10c14ad3acd2480380a5` |
| `hccc_decoder.v` | `110b7bdeb26ab9b1873bb3869450897ad3e7627443c02d286836009ea7ae9892` |
| `hccc_decoder_slow.lib` | `c25fab1f812e72eb7ac9c9c42b8db44545427fda53e05f2b938d621091f20822` |
| `hccc_decoder_typ.lib` | `b3b6355adb46f8a04d83d644af63a20fe972876c58428f59c2f66a5039a9fc11` |
| `hccc_decoder_fast.lib` | `5c9c62ad8c5cc0ee389d8eae295e81cb7daea3e3b81353294beb9b80a77d6e6f` |
| `hccc_decoder_slow.spef` | `41e4114814733040acbc05ac4c19f6839723f29ab92b498ceee09af8961211b0` |
| `hccc_decoder_typ.spef` | `34f183967fd4c94df1abd671fc6488e3e1218b27f0c799377dd3bcf15f4c7b36` |
| `hccc_decoder_fast.spef` | `61668fd10df18ac737695bb2e0f0f014563bfe0451a1fe9d505820098451baa5` |
| `hccc_decoder.sdc` | `26be7953bb6f07cb2406fca289cab654fd0a0111b35266e50a277869b4d1b6e0` |
| `hccc_decoder_shift.sdc` | `6a6a220f560ce3c201ef3eb5ba28821d62c6483fda935a1335a4b945c1596196` |
| `hccc_decoder_spares.csv` | `1be95f78e56ee5202972644f155932641ffe696ac25a1a8c3b3fa4fecccdd4b7` |

The LEF, the three Liberty models, the SDC of both modes and the spare map
are also kept in `views/release_1_3/`, and sign-off checks that each rebuilt view
equals them. The GDS, netlist and SPEF stay build products.

The release has one open item, with its figure and cause:

| Item | Figure | Cause |
|---|---|---|
| Mutants | 25 of 30 caught, 26 needed, after three attempts | No input found makes a survivor differ at the ports, over 2,500 more seeded runs each, and the command's proofs of four stay undecided at their bound while the fifth changes only unused SRAM reads (`signoff/pending`). The RTL and the draw are those of release 1.0 |


The metal-only ECO stage (`make eco-metal`, `make eco-signoff`) takes a
patch in `eco/` and its changed registers, maps their cones on the spare
kinds, wires them with metal and vias alone on the release's database and
routes them with every other net held. Run rehearsal-5 rehearsed it on the
database of run spare-trial, which equals the release's byte for byte, with a
trial change that leaves the function equal: three new registers on spare
flip-flops of both domains, four registers whose cones were rebuilt on
spare gates, and a new `clk` to `s_axi_aclk` path closed with spare delay
cells. It wired 114 spares and routed 165 nets on Metal1 to Metal4 with
every other net held but four signal nets, no clock net among them. Gates
left over the antenna ratio, where no spare diode was near, had their nets
routed again on Metal2 and Metal3 alone. Its whole sign-off
(`signoff/hccc_decoder_eco.toml`) gave `SIGNOFF FAIL hccc_decoder_eco (not
signed off): 30 passed; failed: mutants, record`, the frozen check, DRC,
LVS and antennas among the passes, with setup +0.044 ns, hold +0.052 ns
and 55.274 mW, and every own check passed. The mutants fail since the
ECO's configuration has no pending row. The record failed since
`runs/signoff.csv` held no row for the ECO. A second whole run with
`--record` wrote that row and failed only the mutants, and a partial run
then passed the record against it. `runs/spares.png`
shows the clusters, and `runs/release_1_3.rst`, section 8, gives the
record.

## Release 1.2

Release 1.2 is the layout of run release-1.2, one uninterrupted `make
signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"` in a fresh clone of commit
54120da, with an empty home folder and nothing pulled into the clone during
the run. It gave `SIGNOFF OPEN hccc_decoder (not signed off): 29 passed;
open: mutants; not applicable: frozen, levels, faults, record`, and every
own check passed. To rebuild it, clone the repository beside the folder of
the specification's locked limits, check out commit 54120da and run `make
signoff`. The release run judged the same build with `signoff run
signoff/hccc_decoder.toml --release` into a folder of its own and gave
`SIGNOFF FAIL hccc_decoder (not signed off): 30 passed; failed: mutants;
not applicable: frozen, levels, faults`, so release 1.2 is not signed off.
Everything else passed, including the power goal, the rebuilt views, DRC
with the kit's main deck and the record.

`make signoff-120` then timed the 120 MHz grade on the same build, with
power and IR drop measured on the workload at 8.333 ns. It gave `SIGNOFF
PARTIAL hccc_decoder-120` with slack, clocks, electrical rules, power and
IR drop passed: setup +0.715 ns at slow, hold +0.050 ns at fast, 51.385 mW
and a worst drop of 0.131%.

Every view rebuilds byte-equal from the same commit: run power-trial and
run release-1.2 built them separately and gave the same sums, the GDS and
the SPEF files included, which carry fixed dates (`views/README.rst`).

| View | SHA-256 |
|---|---|
| `hccc_decoder.gds` | `79fe7a7c67bdba72f14f517e424a65bd0c6c895398d38dafc532a479ecf3586a` |
| `hccc_decoder.lef` | `a7b1e54db4c9c6f49d2e3b67e0bfee2997ea4f66c6ce10c14ad3acd2480380a5` |
| `hccc_decoder.v` | `4b20f64aa27bdd79005378997e7de3905ea4dd0895c740129b06df978caa2b8c` |
| `hccc_decoder_slow.lib` | `7b0d79bc2c8f206adc1ab1a7716ddebb02e079587229752b04dd7af4e924d0be` |
| `hccc_decoder_typ.lib` | `9daf0570c3d9a32da8bb9cd4680dba2578d217c95ee768cb0fe48281d8d1ea91` |
| `hccc_decoder_fast.lib` | `3a9a9b8174c238e51f952cd0996943905b177a56a014fcdb79563063296bc45f` |
| `hccc_decoder_slow.spef` | `35062f2efb3b6d5eb6127eed9f3d7a83f9a9d09b2f9fc30377f6efc776468970` |
| `hccc_decoder_typ.spef` | `4946cbf38ee59beb31554aa6c314061809d5568d17cd82bbd0ef68197ec069aa` |
| `hccc_decoder_fast.spef` | `c9809f6020ac231f1af1dcc9302e69161ac1fd25b320b081cbe205a4cdefb9c8` |
| `hccc_decoder.sdc` | `312e6a7aa19c68998183d15c126a70d9ed39114b4e7fd469e7f24df8e8be49f5` |
| `hccc_decoder_shift.sdc` | `59f5f2a5f80f3b91b6fe64ae4038b7df3814e5c3780df6453c3354a322385839` |

Its Liberty models and SDC files are kept in `views/` of commit 54120da.

The release run checked DRC with the kit's main deck only, as the command
does for a release of over 10,000 cells. Run release-1.2 ran the full deck.
Density is not checked at block level, since the top fills.

## Release 1.1

Release 1.1 is the 125 MHz grade at 64.4 mW, the layout of run release-1.1
(`runs/release_1_1.rst`). Run release-1.1 cloned commit fae83b3 and was
fast-forwarded to commit cf4cf76 during its run, which added the kept views
and no file that a flow stage reads. To rebuild it, clone the repository
beside the folder of the specification's locked limits, check out commit
cf4cf76 and run `make views`, at 8 threads. Its release run gave `SIGNOFF
FAIL hccc_decoder (not signed off): 30 passed; failed: mutants`.

Release 1.1's GDS and SPEF files carried their write times, so their sums
cannot be rebuilt. The LEF (`a7b1e54d...`), netlist (`b0bcd244...`), Liberty
models and SDC files rebuild with the sums given in commit 03b0097. Written
with the fixed dates of the current flow, its GDS gives
`c14b2320465ad69c020e88aab678ef134b71bb1ce6ebfdd32901d2d2671945a6` and its
slow, typical and fast SPEF files
`db5ff844df197bffb54bf2207beaa413c79f9541ceec7c00be32c0b50a23ca32`,
`889b1d5cb30990adce5e172dbab2165114cd123b0c3ed8668af3a71959389890` and
`dd110090f290dc40dad4cc25cff4c1a129c1b574a0b8248a4d58931ead6b97cd`, from two
separate writes of its final database.

## Release 1.0

Release 1.0 is the 120 MHz grade, the layout of run clean (commit c6913c6),
signed off with `clk` at 8.333 ns. Commit 185ac42 holds it with its records.
To rebuild it, clone the repository beside the folder of the
specification's locked limits, check out commit 185ac42 and run `make signoff`.
Its release run gave `SIGNOFF FAIL hccc_decoder (not signed off): 29 passed;
failed: mutants`, so release 1.0 is not signed off. Releases 1.1 and 1.2
serve the 120 MHz grade too, with more setup slack at 8.333 ns than
release 1.0.

The tools of every release were signoff 1.6d, OpenROAD 26Q2, Yosys 0.69,
KLayout 0.30.8, Verilator 5.046 and Icarus Verilog 13.0, with the IHP
SG13G2 kit in `$PDK_ROOT`.
