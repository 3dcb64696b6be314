# HCCC decoder macro

`hccc_decoder` decodes the rate-1/4 hybrid concatenated convolutional code
with three sliding-window max-log-MAP SISOs, 1 to 16 iterations and frames of
256 to 1,024 bits. It is hardened as one arrayable hard macro on IHP SG13G2
at 120 MHz, with six SRAM macros, a north-east notch for the top's frame
buffer, LLR and decoded-bit chains that run west to east through four
abutted instances, and AXI4-Lite for configuration. The specification,
interface, review results and integration notes are in `doc/`.

![Floorplan of run clean: SRAM macros in orange, placed cells in blue, the notch hatched in red, pins as black bars on the west, east and south edges](runs/floorplan.png)

The macro is not signed off, because 25 of 30 drawn mutants are caught
where the sign-off command needs 26. Three attempts found no input that
makes any of the five survivors differ at the ports (`signoff/pending`).
Everything else passes in run clean, one uninterrupted `make signoff` from a
clean checkout (commit c6913c6): setup and hold at every corner in both
modes, slew and capacitance, clocks, DRC, LVS, antennas, the grid, IR drop
and every own check. Sign-off's verdict is `SIGNOFF OPEN`, with the mutants
as the only open item. The flow extracts each corner as sign-off does, and
its slack equals sign-off's.

## Targets

The table gives every target of the requirements with the figures of run
clean (commit c6913c6). Runs are listed in `runs/runs.rst`, and the record
of this one is `runs/clean.rst`.

| Target | Required | Run clean | State |
|---|---|---|---|
| Function | Bit-exact against the model | 10 of 10 bench runs bit-exact on RTL, synthesized and final netlists | Met |
| Throughput, K = 1,024 at 8 iterations | At most 30,000 cycles | 24,549 cycles | Met |
| Chain pass-through | At most 3 cycles, same in every instance | 2 cycles for every transfer | Met |
| Core clock, setup at slow corner | 8.333 ns, 0.25 ns uncertainty, 5% OCV | WNS +0.166 ns | Met |
| Hold at slow and fast | 0.05 ns uncertainty | WNS +0.047 ns at fast | Met |
| Slew, capacitance, fanout | Liberty limits at every corner | No pin over | Met |
| Chain ports | 3.3 ns outside | Setup 1.021 ns, hold 0.082 ns | Met |
| AXI4-Lite ports | 9.0 ns of 16.666 ns outside | Setup 0.919 ns, hold 0.058 ns | Met |
| Core clock insertion delay | At most 2.7 ns | 2.520 ns latest, 2.031 ns mean, at slow | Met |
| SRAM clock advance | 0.8 to 1.2 ns ahead of the registers at slow | 0.955 to 0.985 ns at slow, 0.413 to 0.464 ns at fast, where sign-off's hold judges the SRAM inputs | Met at slow |
| Routing | No overflow, no DRC | 0 overflow, 0 router violations, no DRC marker in 3,972 s (density not checked at block level), LVS clean | Met |
| Static IR drop | 3% per rail | 0.103% on VDD, 0.111% on VSS | Met |
| Liberty models | Within 50 ps of extracted timing | 372 boundary figures at each of slow, typ and fast, largest difference 0.6 ps | Met |
| Two abutted instances | Setup and hold at slow and fast | Setup 3.731 ns slow, hold 0.403 ns fast; pins meet, nothing overlaps, both notches free | Met |
| Size | About 32,000 placed cells | 29,663 logic and scan cells at placement; routed, 38,859: logic 21,636, scan flip-flops 7,965, clock gates 62, clock tree 1,733, timing and hold repair 5,586, tie 1,277, antenna 594, SRAM 6 (fill and decap left out) | Met |
| Utilization | 52% at the start of placement | 52.07% | Met |
| Outline | About 1.3:1, notch 30% by 35%, fixed at RTL freeze | 2,138.88 by 1,644.30 um, notch 642.72 by 578.34 um, nothing drawn in it | Met, frozen |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.5% of branches | Met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 | Open (pending) |

The size row counts the routed database's instances by class with
`scripts/instance_classes.tcl`. The planned 32,000 cells are the logic and
scan flip-flops at placement, and the clock tree and repairs add to them.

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
| `make cts`, `make global-route` | Clock trees, then global routing, which stops on overflow |
| `make route`, `make eco`, `make final`, `make gds` | Detailed routing, the ECO stage in two rounds, fill and the GDS |
| `make views` | LEF, Liberty, netlist, SPEF and an SDC for each mode from the final database |
| `make picture` | The floorplan picture of the final database, without routing |
| `make signoff-scripts` | The project's own checks (scan shift, four-state reset, clock, pass-through, Liberty, abutment, layout, utilization) |
| `make signoff` | Everything from a clean checkout, then the sign-off command and the own checks |
| `python3 model/gen_cases.py` | Bench cases in `tests/cases/` from the model |
| `python3 model/check_bounds.py` | Metric bounds of the three SISOs |

The test command is `.ci/run`, which runs
`signoff run signoff/hccc_decoder.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks (`make ci-flow`), the early
sign-off on the placed database, and `make check-floorplan`.

## Release 1.0

Release 1.0 is the layout of run clean (commit c6913c6), with its views
built by `make views`. Its layout equals that of run closure (commit
eefaebe). The release run judged run clean's build in the same checkout,
with `signoff run signoff/hccc_decoder.toml --release`. It gave
`SIGNOFF FAIL hccc_decoder (not signed off): 29 passed; failed: mutants`,
so release 1.0 is not signed off.

The tools were signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8,
Verilator 5.046 and Icarus Verilog 13.0, with the IHP SG13G2 kit in
`$PDK_ROOT`. Everything that the sign-off command checks is signed off but
the mutants, and every own check passes.

The release has one open item, with its figure and cause:

| Item | Figure | Cause |
|---|---|---|
| Mutants | 25 of 30 caught, 26 needed, after three attempts | No input found makes a survivor differ at the ports, over 2,500 more seeded runs each, and the command's proofs of four stay undecided at their bound while the fifth changes only unused SRAM reads (`signoff/pending`, `runs/clean.rst`) |

The release run checked DRC with the kit's main deck only, as the command
does for a release of over 10,000 cells. Run clean ran the full deck with
no marker. Density is not checked at block level, since the top fills.
