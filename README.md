# Lewis-PCR

Lewis-PCR is the point-cloud registration engine of a lidar mapping SoC. It takes a downsampled frame with
normals and keypoint flags, and a loop-closure candidate's keypoints and FPFH descriptors, on a 128-bit
AXI4-Stream input. It computes a 33-bin FPFH for each keypoint of the frame, matches the descriptors against
the candidate's, runs RANSAC over the accepted matches, and streams the frame's keypoints, its descriptors
and the best rigid pose out on a 128-bit AXI4-Stream output. It is one flat ASAP7 hard macro with a
1.125 GHz core clock, a 250 MHz register port and nine SRAM macros, built with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Routed layout](runs/closure_route.png)

The design is routed to GDS but not signed off. The RTL and the outline are frozen (`runs/rtl_freeze.rst`).
The whole sign-off run on the ECO's final database of run `closure_route` (flow of commit 8fd31b7, ECO of
commit f34ff1c) ends in SIGNOFF OPEN: 27 checks pass, setup and hold are met in both modes at every corner,
and the one open item is the clock slew at the egress flops (`runs/closure_route.rst`). The figures below
come from that run unless a row names another.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| registration time | at most 900,000 cycles | 770,972 cycles | sign-off bench, `closure_route` |
| scoring time | at most 530,000 cycles | 468,798 cycles | same |
| matching time | 65,536/L cycles plus the pipeline | L = 2: 32,792 (65,536/2 + 24) | `make check-matching`, `closure_route` |
| bit-exact results | every output equals the model | every bench run on RTL and both netlists | `closure_route` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | same |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 20 of 20 | same, verification guide |
| core clock, SS 0.63 V 100 C | 888.889 ps, setup slack at least 0 | +10.0 ps (func, SS; TT +173.1, FF +228.4) | same |
| hold, every corner | at least 0 | +5.8 ps (FF), +14.5 ps (TT), +24.1 ps (SS), both modes | same |
| register clock | 4 ns, 120 ps setup uncertainty | inside the figures above | same |
| clock slew at registers, TT | at most 60 ps | 131.0 ps on 42 egress flops (open); under 60 ps at SS on every flop in trial `cts_leaf_rounds` | same |
| scan | 16 balanced chains | 16 chains of 818 to 819 flops, flushed in simulation | `make scan-sim` on the final netlist, `closure_route` |
| clock gating | one gate a unit | 7 gates, one a unit | RTL |
| SLVT share | at most 35% of cells | 8.5% of 107,425 cells | `make check-vt`, `closure_route` |
| outline | 1.2:1 at 46% utilization, frozen | core 263.088 x 219.240 um, die 265.680 x 221.400 um (1.2000:1), 46.2% | `closure_route`, `make check-utilization` |
| M7 reservation | one track in three free of block metal | 0 of 226 signal and 6,708 power M7 shapes on 1,384 reserved tracks | `make check-reservation`, `closure_route` |
| global route with the reservation | zero overflow | 0 | `closure_route` |
| routing and DRC | no violation | router 0; DRC passes | same |
| LVS, equivalence, crossings | pass | pass | same |
| static IR drop | at most 3% per rail (block goal 2%) | 0.54% VDD, 0.57% VSS at 59.0 mW | same |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass | same |
| clock tree | own bars (plan, clocking section) | global skew 116.3 ps, five branches and the SRAM pins over their bars; every branch within its bar at SS in trial `cts_leaf_rounds` | `make check-clocks`, `closure_route` |
| size | about 100,000 cells (corrected plan) | 98,516 cells | `closure_tree_route` |

Figures that rest on the SRAM macros' typical-only timing view, and the power and IR drop that include their
stated powers, are estimates.

## Status

Closed: the specification, review table, reference model, the RTL at full size with L = 2 (frozen), the
testbench, constraints for both modes, and the flow to GDS with the data-flow floorplan, the designed clock
tree (SRAMs on chains of their own, gated branches and leaves balanced by buffer chains), the M7
reservation, scan, power grid and the post-route ECO. Sign-off passes lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, slack, electrical, sdc, constrained, exceptions and goals on the ECO's database.

Open (each in `signoff/pending` with its figure, or listed here):

- Clock slew at TT on the egress flops, 131.0 ps against 60 ps: the egress branch's leaf buffers stand 64 to
  135 um from their registers. The hook of commit d7ca96c buffers such nets (trial `cts_leaf_rounds`: every
  flop under 60 ps at SS), but no routed database has that tree yet.
- The own clock check on the routed tree: the closure run's final tree misses the global skew bar, five
  branch bars and the SRAM pin bar. The present hook passes every branch bar at the slow corner in trial,
  but not the insertion bar (466.5 against 440 ps) nor the fast corner's branch bar of 16.9 ps.
- The ECO's shift round, which `make eco-only` runs after the functional one, was not run on this database;
  the shift mode passes sign-off without it.
- Detailed routing takes about 1.5 to 2 hours and 39 to 40 GB on 8 threads, and `make eco` routes the whole
  database a second time, because a route that kept the unchanged wires reported 1.9 million markers.
- Four mutants survive (26 of 30 caught, at the bar); none changes a port (`doc/verification.rst`).
- The hypothesis unit's own gate is open in 98.9% of scoring cycles, so it saves little power.
- Size: 98,516 cells against the corrected plan of 100,000. The grid gather, feature unit and scoring path
  are each two to four times their first estimate (`make unit-sizes`, plan, budgets section).
- `make -j2 check` took 34 minutes on a clean clone of 1bdd3a4 with an empty home folder while the flow
  ran beside it (38 minutes for `make check` on 8fd31b7), over the 20 minutes that CI aims at.
- Hand-off views have not been written from this database, and release 1.0 is not made.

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
| `make signoff` | the flow and its ECO to GDS from a clean checkout, the whole sign-off run on the ECO's database and every own check (about 6 hours on 8 threads, two full detailed routes among them) |
| `make handoff` | GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS and FF, netlist, SPEF and SDC in `build/flow/handoff` |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make scan-sim`, `xreset-sim` | the scan flush through every chain, and the four-state reset simulation |
| `make own-checks` | M7 reservation and overflow, SLVT share, utilization, clock tree, matching cycles |
| `make signoff-early` | the early check of constraints and taps |
| `tests/unit/*/` | unit tests of each block against the model |

Each own check has a `-selftest` target that damages a copy of its input and expects it to fail.
`build/` is a scratch folder and is never committed.
