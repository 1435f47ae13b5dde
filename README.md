# Lewis-PCR

Lewis-PCR is the point-cloud registration engine of a lidar mapping SoC. It takes a downsampled frame with
normals and keypoint flags, and a loop-closure candidate's keypoints and FPFH descriptors, on a 128-bit
AXI4-Stream input. It computes a 33-bin FPFH for each keypoint of the frame, matches the descriptors against
the candidate's, runs RANSAC over the accepted matches, and streams the frame's keypoints, its descriptors
and the best rigid pose out on a 128-bit AXI4-Stream output. It is one flat ASAP7 hard macro with a
1.125 GHz core clock, a 250 MHz register port and nine SRAM macros, built with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Routed layout](runs/route_first_pass.png)

The design is routed to GDS but not signed off. The RTL and the outline are frozen (`runs/rtl_freeze.rst`),
and the whole sign-off run on the first routed database ends in SIGNOFF FAIL on four checks (drc, slack,
clocks, electrical), each miss listed in `signoff/pending` (`runs/route_first_pass.rst`). The layout
figures below come from that run unless a row names another; the bench figures come from the same sign-off
run. Closure work since then (data-flow floorplan, new power grid, clock tree, scan order, ECO stage,
hand-off views) has been run through global route only (`runs/closure_tree_route.rst`).

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| registration time | at most 900,000 cycles | 770,972 cycles | sign-off bench, `route_first_pass` |
| scoring time | at most 530,000 cycles | 468,798 cycles | same |
| matching time | 65,536/L cycles plus the pipeline | L = 2: 32,792 (65,536/2 + 24) | `make check-matching` |
| bit-exact results | every output equals the model | 12 of 12 runs on RTL, 24 of 24 on both netlists | `route_first_pass` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | same |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 20 of 20 | `make bench`, verification guide |
| core clock, SS 0.63 V 100 C | 888.889 ps, setup slack at least 0 | -8.9 ps on 13 endpoints (TT +138.2, FF +197.6) | same |
| hold, every corner | at least 0 | func -3.6 ps (1 endpoint, FF); shift -123.1 ps (118 endpoints) | same |
| register clock | 4 ns, 120 ps setup uncertainty | inside the figures above | same |
| clock slew at registers, TT | at most 60 ps | 174.7 ps on 43 egress flops | same |
| scan | 16 balanced chains | 16 chains of 818 flops, flushed in simulation | `make scan-sim` on the final netlist |
| clock gating | one gate a unit | 7 gates, one a unit | RTL |
| SLVT share | at most 35% of cells | 10.8% of 109,660 cells | `make check-vt` |
| outline | 1.2:1 at 46% utilization, frozen | core 263.088 x 219.240 um, die 265.680 x 221.400 um (1.2000:1), 46.1% | `closure_tree_route`, `make check-floorplan` |
| M7 reservation | one track in three free of block metal | 0 of 149 signal and 1,238 power M7 shapes on 1,382 reserved tracks | `make check-reservation` |
| global route with the reservation | zero overflow | 0 | `cts_global_route` |
| routing and DRC | no violation | router 0; DRC 146 markers in 2 power-grid via rules | `route_first_pass` |
| LVS, equivalence, crossings | pass | pass | same |
| static IR drop | at most 3% per rail (block goal 2%) | 2.87% VDD, 1.82% VSS at 60.3 mW; new grid estimated 0.56% / 0.59% | same; `pdn_stacks_and_drop` |
| clock tree | own bars (plan, clocking section) | skew 84.0 ps, insertion 402.9 ps; three branches and the SRAM pins over their bars | `make check-clocks` |
| size | about 100,000 cells (corrected plan) | 98,516 cells | `closure_tree_route` |

Figures that rest on the SRAM macros' typical-only timing view, and the power and IR drop that include their
stated powers, are estimates.

## Status

Closed: the specification, review table, reference model, the RTL at full size with L = 2 (frozen), the
testbench, constraints for both modes, and the flow to GDS with the designed clock tree (SRAMs on leaf
buffers of their own, gated branches balanced by buffer chains), the M7 reservation, scan and power grid.
Sign-off passes lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions and goals.

Open (each in `signoff/pending` with its figure):

- A routed database of the present flow. The closure run reached global route with zero overflow, setup
  +1.1 ps on the estimate and 1,047 hold buffers (8,990 in the first pass), but leaves the scan inputs' first
  flops 90 ps short of hold and the tree over its own bars, because the first leaf balancing delayed tree
  buffers above the leaves (`runs/closure_tree_route.rst`). The hook is fixed and not yet rerun.
- DRC: the grid's stacks were rebuilt (no M6.W.2 or V7.M7.EN.1 on a grid-only layout,
  `runs/pdn_stacks_and_drop.rst`); the rows stay until sign-off reads a routed database of the new grid.
- Static IR drop: estimated 0.56% VDD and 0.59% VSS on the new grid against the 2% goal, not yet from
  sign-off's ir check.
- Timing, clock tree and electrical rows of the first pass, until the next routed sign-off.
- Detailed routing still starts from about 29,000 markers (32,796 before), mostly M2 line-end keep-outs.
- Four mutants survive (26 of 30 caught, at the bar); none changes a port (`doc/verification.rst`).
- The hypothesis unit's own gate is open in 98.9% of scoring cycles, so it saves little power.
- Size: 98,516 cells against the corrected plan of 100,000. The grid gather, feature unit and scoring path
  are each two to four times their first estimate (`make unit-sizes`, plan, budgets section).
- `make check` took 28 minutes on a clean clone of 39c1f23, over the 20 minutes that CI aims at.

## Use

The test command is `make -j2 check`. It runs the sign-off tool on the lock, the design description, the bench,
coverage and the mutants, the four-state reset simulation and the matching-cycle check with their self-tests,
the flow through placement, the floorplan check and its self-test on a damaged copy, and the sign-off tool's
early check of the placed database, with the bench beside the flow. It needs these installed tools: `signoff` (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

| command | result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | lock, design, bench, coverage and mutants in `build/signoff/bench` |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | the flow stages under `build/flow/results` |
| `make eco` | the post-route timing ECO of the routed database, to GDS under `build/flow/eco/results` (`eco-only` starts from an existing routed database) |
| `make signoff` | the flow and its ECO to GDS from a clean checkout, the whole sign-off run on the ECO's database and every own check (about 4 hours on 8 threads) |
| `make handoff` | GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS and FF, netlist, SPEF and SDC in `build/flow/handoff` |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make scan-sim`, `xreset-sim` | the scan flush through every chain, and the four-state reset simulation |
| `make own-checks` | M7 reservation and overflow, SLVT share, utilization, clock tree, matching cycles |
| `make signoff-early` | the early check of constraints and taps |
| `tests/unit/*/` | unit tests of each block against the model |

Each own check has a `-selftest` target that damages a copy of its input and expects it to fail.
`build/` is a scratch folder and is never committed.
