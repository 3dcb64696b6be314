# HCCC decoder macro

`hccc_decoder` decodes the rate-1/4 hybrid concatenated convolutional code
with three sliding-window max-log-MAP SISOs, 1 to 16 iterations and frames of
256 to 1,024 bits. It is hardened as one arrayable hard macro on IHP SG13G2
at 120 MHz, with six SRAM macros, a north-east notch for the top's frame
buffer, LLR and decoded-bit chains that run west to east through four
abutted instances, and AXI4-Lite for configuration. The specification,
interface, review results and integration notes are in `doc/`.

The macro is not signed off. It is routed at full size with no router
violation, DRC and LVS clean, with a GDS and every hand-off view, and the
full sign-off run in both modes has been made (run route-edges). Setup misses by 1.67 ns at
the slow corner in sign-off's timing, and slew, capacitance and fanout
limits are broken on a few hundred pins. The RTL is not frozen.

![Routed macro](runs/route_edges.png)

## Targets

The table gives every target of the requirements with its measured figure
and the run that gave it. Runs are listed in `runs/runs.rst`. Figures marked
"sign-off" come from `signoff run signoff/hccc_decoder.toml` on the final
database of run route-edges (commit 547df6a).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Function | Bit-exact against the model | 10 of 10 bench runs bit-exact, RTL and final netlist | sign-off bench, gatesim | Met |
| Throughput, K = 1,024 at 8 iterations | At most 30,000 cycles | 24,549 cycles | bench `workload` | Met |
| Chain pass-through | At most 3 cycles, same in every instance | 2 cycles for every transfer | bench `passthrough` | Met |
| Core clock, setup at slow corner | 8.333 ns, 0.25 ns uncertainty, 5% OCV | WNS -1.665 ns, 169 endpoints | sign-off slack | Open |
| Hold at slow and fast | 0.05 ns uncertainty | WNS -0.045 ns at fast, 4 endpoints | sign-off slack | Open |
| Slew, capacitance, fanout | Liberty limits | 249 slew, 302 capacitance and 7 fanout misses at slow | sign-off electrical | Open |
| Chain ports | 3.3 ns outside | Worst 1.442 ns setup at slow and 0.047 ns hold at fast, with the views' parasitics | route-edges | Met |
| AXI4-Lite ports | 9.0 ns of 16.666 ns outside | s_axi_wdata[2] to stage_pi1_f2[6] misses by 0.392 ns | sign-off slack | Open |
| Core clock insertion delay | At most 2.7 ns | 2.603 ns latest, 2.317 ns mean, extracted at slow | check-clock | Met |
| SRAM clock advance | 0.8 to 1.2 ns ahead of the registers | 0.691 ns for E1, 1.244 ns for E3, 0.906 to 1.125 ns for the others | check-clock | Open |
| Routing | No overflow, no DRC | 0 overflow, 0 router violations, no DRC marker (main and extra rules; density not checked), LVS clean | route-edges, sign-off routing, drc, lvs | Met |
| Static IR drop | 3% per rail | Within the limit | sign-off ir | Met |
| Liberty models | Within 50 ps of extracted timing | 372 boundary figures at each of slow, typ and fast, none beyond 50 ps | check-liberty | Met |
| Two abutted instances | Setup and hold at slow and fast | Met, worst fast hold 0.252 ns | check-abutment | Met |
| Size | About 32,000 placed cells | 29,498 logic cells in the final netlist | sign-off size | Met |
| Utilization | 52% at the start of placement | 52.03% | check-utilization | Met |
| Outline | About 1.3:1, notch 30% by 35% | 2,136.96 by 1,644.30 um, notch 642 by 578 um | route-edges floorplan | Met, not frozen |
| Coverage | 90% of lines and branches | 99.8% and 98.5% | sign-off coverage | Met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 | sign-off mutants | Open (pending) |

What is still open, with its cause, stands in `signoff/pending` and in the
run records.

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
| `make route`, `make eco`, `make final`, `make gds` | Detailed routing, the ECO stage, fill and the GDS |
| `make views` | LEF, Liberty, netlist, SPEF and SDC from the final database |
| `make signoff-scripts` | The project's own checks (scan shift, four-state reset, clock, pass-through, Liberty, abutment, layout, utilization) |
| `make signoff` | Everything from a clean checkout, then the sign-off command and the own checks |
| `python3 model/gen_cases.py` | Bench cases in `tests/cases/` from the model |
| `python3 model/check_bounds.py` | Metric bounds of the three SISOs |

The test command is `.ci/run`, which runs
`signoff run signoff/hccc_decoder.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks (`make ci-flow`), the early
sign-off on the placed database, and `make check-floorplan`.
