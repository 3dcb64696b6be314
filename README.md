# HCCC decoder macro

`hccc_decoder` decodes the rate-1/4 hybrid concatenated convolutional code
with three sliding-window max-log-MAP SISOs, 1 to 16 iterations and frames of
256 to 1,024 bits. It is hardened as one arrayable hard macro on IHP SG13G2
at 125 MHz, and the same layout serves the 120 MHz grade. It holds six SRAM
macros, a north-east notch for the top's frame buffer, LLR and decoded-bit
chains that run west to east through four abutted instances, and AXI4-Lite
for configuration. The specification, interface, review results and
integration notes are in `doc/`.

![Floorplan of run release-1.3: the six SRAM macros (E0 to E3, C0, C1) in orange, placed cells in blue, the notch hatched in red, pin groups as black bars on the west, east and south edges](runs/floorplan.png)

Release 1.3 is release 1.2's macro with 957 spare cells in 27 clusters and
a metal-only ECO stage, so that a fix or a small feature after the chip's
base layers are made changes metal and via masks alone (specification,
sections 10 and 11). It keeps release 1.2's RTL, function, registers,
interface, outline, notch, pins, supply straps and timing constraints, and
its LEF equals release 1.0's. It draws 55.3 mW on the sign-off workload at
125 MHz, against the goal of 56.0 mW. The macro is not signed off, because
25 of 30 drawn mutants are caught where the sign-off command needs 26, as
in every release (`signoff/pending`). Everything else passes in run
release-1.3, one uninterrupted `make signoff` from a fresh clone of commit
9bda13c: setup and hold at every corner in both modes, slew and
capacitance, clocks, the power goal, DRC, LVS, antennas, the grid, IR
drop, the rebuilt views and every own check. Sign-off's verdict is
`SIGNOFF OPEN`, with the mutants as the only open item. The ECO stage was
rehearsed on the same layout with a change of seven registers wired on
114 spares (run rehearsal-5).

![Clock trees of run release-1.3: buffers coloured by size, sg13g2_buf_4 leaves in blue, sg13g2_buf_8 trunk and delay buffers in orange, sg13g2_buf_16 in red and the 62 clock gates in purple](runs/clock_tree.png)

## Targets

The table gives every target of release 1.3 with the figures of run
release-1.3. The 120 MHz rows come from the partial run of the same layout
at 8.333 ns and 16.666 ns, with its workload at 8.333 ns. Runs are listed
in `runs/runs.rst`, and the record of this one is `runs/release_1_3.rst`.

| Target | Required | Run release-1.3 | State |
|---|---|---|---|
| Function | Bit-exact against the model | 10 of 10 bench runs bit-exact on RTL, synthesized and final netlists, at 8.0 ns | Met |
| Throughput, K = 1,024 at 8 iterations | At most 30,000 cycles | 24,549 cycles (5.2 Mb/s at 125 MHz) | Met |
| Chain pass-through | Exactly 2 cycles, the same in every instance | 2 cycles for every transfer | Met |
| Power at 125 MHz | At most 56.0 mW on the workload at typical, routed parasitics, spares included | 55.250 mW (release 1.2: 53.524 mW) | Met |
| Core clock, setup at slow corner | 8.0 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.081 ns | Met |
| 120 MHz grade, setup at slow corner | 8.333 ns on the same layout | WNS +0.414 ns (partial run) | Met |
| 120 MHz grade, power | Measured on the workload at 8.333 ns | 53.042 mW, static IR drop 0.107% (partial run) | Measured |
| Hold at slow and fast | 0.05 ns uncertainty | WNS +0.051 ns at fast | Met |
| Slew, capacitance, fanout | Liberty limits at every corner | No pin over | Met |
| Chain ports | 3.3 ns outside | Inputs setup +1.079 ns, hold +0.133 ns; outputs +3.518 ns, +0.106 ns | Met |
| AXI4-Lite ports | 9.0 ns of 16.0 ns outside | Inputs setup +0.410 ns, hold +0.051 ns; outputs +1.853 ns, +0.056 ns | Met |
| Shift mode | 50 ns on both clocks | Setup +23.410 ns, hold +0.051 ns | Met |
| Core clock insertion delay | At most 2.7 ns at slow, routed | 2.560 ns latest, 2.425 ns mean | Met |
| SRAM clock advance | 0.8 to 1.2 ns ahead of the registers at slow, routed | 0.968 to 1.070 ns | Met |
| Clock slew | Sign-off's 150 ps at register clock pins at typical | 85.4 ps | Met |
| Routing | No overflow, no DRC | 0 overflow, 0 router violations, no DRC marker in 5,789 s with the full deck (density not checked at block level), LVS clean | Met |
| Static IR drop | 3% per rail | 0.079% on VDD, 0.111% on VSS at 55.3 mW | Met |
| Liberty models | Within 50 ps of extracted timing | 372 boundary figures at each of slow, typ and fast, largest difference 0.7 ps | Met |
| Two abutted instances | Setup and hold at slow and fast at 8.0 ns | Setup 3.940 ns slow, hold 0.369 ns fast; pins meet, nothing overlaps, both notches free | Met |
| Footprint | Outline, notch, pins, halos and straps of release 1.0 | Rebuilt LEF equals release 1.0's (`views/hccc_decoder.lef`) | Met |
| Size | Instances by class; at most 64,000 cells | 29,663 logic and scan cells at placement; routed, 39,828: logic 21,636, scan flip-flops 7,965, clock gates 62, clock tree 1,609, trees of wide nets 2,305, timing and hold repair 3,450, tie 1,283, antenna 555, spares 957, SRAM 6 (fill and decap left out) | Met |
| Utilization | 52% at the start of placement, without the spares | 52.07% without the spares, 52.55% with them | Met |
| Spare reach | Every register within 300 um of each spare kind of its domain, 200 um along one axis | 294 um (194 um) for `clk`, 224 um (141 um) for `s_axi_aclk` | Met |
| Metal-only ECO | Rehearsed on the release layout, whole sign-off with the same limits | Run rehearsal-5: 114 spares wired, 165 nets routed on Metal1 to Metal4, no clock net; every check passed but the mutants, which its configuration has no pending row for, and every own check passed | Met |
| Outline | About 1.3:1, notch 30% by 35%, fixed at RTL freeze | 2,138.88 by 1,644.30 um, notch 642.72 by 578.34 um, nothing drawn in it | Met, frozen |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.5% of branches | Met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20, the draw and survivors of release 1.0 | Open (pending) |

The size row counts the routed database's instances by class with
`scripts/instance_classes.tcl`. The trees of wide nets are the planned
buffer trees of the core reset and of every other signal net of over 8
loads. Of the timing and hold repair, 1,452 buffers serve the scan enable,
751 are hold delay cells, 796 repeat long wires, 261 mend slew,
capacitance and setup, and 190 buffer ports. The spares are 90 scan
flip-flops and 867 gates, delay cells, diodes and tie cells
(`views/release_1_3/hccc_decoder_spares.csv`).

## Building

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), Yosys, Verilator,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make synth` | Netlist and cell count in `build/synth/` |
| `make floorplan` | Floorplan with scan replacement and the power grid |
| `make place` | Placed database, timing report and picture in `build/place/` |
| `make check-floorplan` | Floorplan, pin and scan rules on the placed design |
| `make cts`, `make global-route` | Clock trees, then global routing, which stops on overflow or on setup below the gate for detailed routing |
| `make route`, `make eco`, `make final`, `make gds` | Detailed routing, the ECO stage in three rounds, fill and the GDS |
| `make views` | LEF, Liberty, netlist, SPEF and an SDC for each mode from the final database |
| `make picture` | The floorplan, clock-tree and spare-cell pictures of the final database, without routing |
| `make signoff-scripts` | The project's own checks (scan shift, four-state reset, clock, pass-through, Liberty, abutment, layout, utilization, spare cells) |
| `make signoff` | Everything from a clean checkout: release 1.3's base with its sign-off and own checks (`make signoff-base`) beside release 1.4's ECO with its own (`make eco-signoff`) |
| `make eco-sources` | Copies of the RTL and the bench with the patches of `eco/` applied, and the design file that names them, in `build/eco_metal/` |
| `make eco-metal` | The metal-only ECO of `eco/` (release 1.4's STATUS.DROPPED and ID.VERSION) on the final database, in `build/eco_metal/` |
| `make eco-signoff` | The ECO's views, its sign-off (`signoff/hccc_decoder_eco.toml`, in `build/signoff-eco/`) and the own checks on its database |
| `make eco-signoff-120` | The 120 MHz grade on the ECO's database, in `build/signoff-eco-120/` |
| `make eco-trial` | The rehearsals' trial patch, which leaves the function equal, in `build/eco_trial/` |
| `make signoff-120` | The 120 MHz grade on the same layout: slack, clocks, electrical rules, and power and IR drop on the workload at 8.333 ns, in `build/signoff-120/` |
| `python3 model/gen_cases.py` | Bench cases in `tests/cases/` from the model |
| `python3 model/check_bounds.py` | Metric bounds of the three SISOs |

The test command is `.ci/run`, which runs
`signoff run signoff/hccc_decoder.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks (`make ci-flow`), the early
sign-off on the placed database, and `make check-floorplan`.

## Release 1.4, trial

Release 1.4 adds a count of dropped frames (STATUS.DROPPED) and reads
ID.VERSION as 0x02, as a metal-only ECO on release 1.3's final database:
every mask below Metal1 and every cell's place and master stay release
1.3's (specification, section 11.1). The change is a patch to copies of
the RTL and the bench in `eco/`, and a netlist of spare kinds written
against release 1.3's nets and pinned by cluster, which the ECO stage
proves equal to the patched synthesis before it wires it. DROPPED changes
one cycle after the drop, since the drop event is registered first.

The trial (`runs/release_1_4_trial.rst`) rebuilt release 1.3's base from
commit c820bfe byte for byte (run base-1.3) and ran the change on it four
times. Runs dropped-1 to dropped-3 missed setup on the drop event's path,
by 14.6 ns with ABC's mapping spread over nine clusters and by 1.5 ns
with the gates pinned, and run dropped-4 (commit e51f50b), with the drop
event registered, took 102 spares in seven clusters and routed 157 nets on
Metal1 to Metal4, no clock net among them. Two of those nets lose wires on
Metal5 and TopMetal1, so the masks from Metal1 to TopMetal1 change. Its whole sign-off passed
every check but the function checks, which had run the bench of the first
RTL patch, and a second run of those with the bench of the registered count
passed them all but the mutants, which stay pending at 25 of 30 as in
every release. DRC with the full deck, LVS, antennas and the frozen check
passed. Setup is +0.072 ns at slow on the base's worst path and at least
+0.98 ns on the new paths, hold +0.051 ns at fast, and power 55.263 mW at
125 MHz and 53.055 mW at 120 MHz. Every own check passed.
Release 1.4 is not released: the release run from a fresh clone must
reproduce the trial's DEF, GDS and views, and its figures will fill the
target table.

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

`make signoff-120` then timed the 120 MHz grade on the same build, with
power and IR drop measured on the workload at 8.333 ns. It gave `SIGNOFF
PARTIAL hccc_decoder-120` with slack, clocks, electrical rules, power and
IR drop passed: setup +0.414 ns at slow, hold +0.051 ns at fast, 53.042 mW
and a worst drop of 0.107%.

The release's final DEF, GDS and every view equal those of run
spare-trial, the trial build whose Liberty models, constraints and spare
map are kept in `views/` and on whose database the ECO was rehearsed. The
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
are also kept in `views/`, and sign-off checks that each rebuilt view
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
