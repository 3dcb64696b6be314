# HCCC decoder macro

`hccc_decoder` decodes the rate-1/4 hybrid concatenated convolutional code
with three sliding-window max-log-MAP SISOs, 1 to 16 iterations and frames of
256 to 1,024 bits. It is hardened as one arrayable hard macro on IHP SG13G2
at 120 MHz, with six SRAM macros, a north-east notch for the top's frame
buffer, LLR and decoded-bit chains that run west to east through four
abutted instances, and AXI4-Lite for configuration. The specification,
interface, review results and integration notes are in `doc/`.

The macro is not signed off. The RTL is frozen, and the outline with it at
2,138.88 by 1,644.30 um. `make signoff` has run whole from a clean checkout
(run freeze): the macro routes with no router violation, passes DRC and LVS,
and every hand-off view is built. Setup missed there by 0.82 ns at the slow
corner. The current flow starts only the SRAM capture registers at the macro
pins and repairs setup in the ECO with a margin (run eco-margin). In
sign-off's timing it meets setup and hold at every corner in both modes, and
48 pins still break slew or capacitance limits. Its DRC run was stopped
unfinished, and that of run capture-pins, which differs from it only in the
ECO, found no marker.

![Routed macro, run eco-margin](runs/eco_margin.png)

## Targets

The table gives every target of the requirements with its measured figures.
Run freeze is `make signoff` from a clean checkout (commit c024be8). Run
eco-margin is the current flow (commit 5f67454), built with `make` and
judged by every sign-off check and own check, DRC in a run of its own. Runs
are listed in `runs/runs.rst`.

| Target | Required | freeze | eco-margin | State |
|---|---|---|---|---|
| Function | Bit-exact against the model | 10 of 10 bench runs bit-exact, RTL and final netlist | Same | Met |
| Throughput, K = 1,024 at 8 iterations | At most 30,000 cycles | 24,549 cycles | Same RTL | Met |
| Chain pass-through | At most 3 cycles, same in every instance | 2 cycles for every transfer | Same | Met |
| Core clock, setup at slow corner | 8.333 ns, 0.25 ns uncertainty, 5% OCV | WNS -0.816 ns, 40 endpoints | WNS +0.106 ns | Met in eco-margin |
| Hold at slow and fast | 0.05 ns uncertainty | WNS -0.042 ns at fast, 2 endpoints | WNS +0.018 ns at fast | Met in eco-margin |
| Slew, capacitance, fanout | Liberty limits | 3 slew, 97 capacitance and 1 fanout misses at slow | 5 slew and 43 capacitance misses at slow, 2 slew misses at typ and fast | Open |
| Chain ports | 3.3 ns outside | Setup 1.292 ns, hold 0.070 ns | Setup 1.324 ns, hold 0.050 ns | Met |
| AXI4-Lite ports | 9.0 ns of 16.666 ns outside | Setup 0.933 ns, hold 0.008 ns | Setup 1.046 ns, hold 0.018 ns | Met |
| Core clock insertion delay | At most 2.7 ns | 2.784 ns latest, 2.337 ns mean, at slow | 2.630 ns latest, 2.188 ns mean | Met in eco-margin |
| SRAM clock advance | 0.8 to 1.2 ns ahead of the registers | 1.062 to 1.148 ns | 0.938 to 1.111 ns | Met |
| Routing | No overflow, no DRC | 0 overflow, 0 router violations, no DRC marker (density not checked), LVS clean | 0 overflow, 0 router violations, LVS clean, DRC stopped unfinished (no marker in capture-pins) | Met in freeze |
| Static IR drop | 3% per rail | 0.10% | 0.15% | Met |
| Liberty models | Within 50 ps of extracted timing | 372 boundary figures at slow, typ and fast, none beyond 50 ps | Same, largest difference 0.6 ps | Met |
| Two abutted instances | Setup and hold at slow and fast | Met, worst fast hold 0.394 ns | Met, worst fast hold 0.303 ns | Met |
| Size | About 32,000 placed cells | 29,663 logic cells, 39,148 placed cells | 29,663 logic cells, 38,537 placed cells | Met |
| Utilization | 52% at the start of placement | 52.07% | 52.07% | Met |
| Outline | About 1.3:1, notch 30% by 35%, fixed at RTL freeze | 2,138.88 by 1,644.30 um, notch 642.72 by 578.34 um | Same | Met, frozen |
| Coverage | 90% of lines and branches | 99.8% and 98.5% | Same RTL | Met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 | Same RTL | Open (pending) |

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
| `make route`, `make eco`, `make final`, `make gds` | Detailed routing, the ECO stage in two rounds, fill and the GDS |
| `make views` | LEF, Liberty, netlist, SPEF and SDC from the final database |
| `make signoff-scripts` | The project's own checks (scan shift, four-state reset, clock, pass-through, Liberty, abutment, layout, utilization) |
| `make signoff` | Everything from a clean checkout, then the sign-off command and the own checks |
| `python3 model/gen_cases.py` | Bench cases in `tests/cases/` from the model |
| `python3 model/check_bounds.py` | Metric bounds of the three SISOs |

The test command is `.ci/run`, which runs
`signoff run signoff/hccc_decoder.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks (`make ci-flow`), the early
sign-off on the placed database, and `make check-floorplan`.
