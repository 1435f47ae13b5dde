# Lewis-PCR

Lewis-PCR is the point-cloud registration engine of a lidar mapping SoC. It takes a downsampled frame with
normals and keypoint flags, and a loop-closure candidate's keypoints and FPFH descriptors, on a 128-bit
AXI4-Stream input. It computes a 33-bin FPFH for each keypoint of the frame, matches the descriptors against
the candidate's, runs RANSAC over the accepted matches, and streams the frame's keypoints, its descriptors
and the best rigid pose out on a 128-bit AXI4-Stream output. It is one flat ASAP7 hard macro with a
1.125 GHz core clock, a 250 MHz register port and nine SRAM macros, built with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Routed layout](runs/signoff_route.png)

The whole sign-off run on the ECO's final database of run `signoff_route` (flow of commit c1a7610, ECO of
commit c9beef0, the swapped database routed again in full) ends in SIGNOFF PASS, both modes, every corner.
The RTL and the outline are frozen (`runs/rtl_freeze.rst`).

**Release 1.0** is tag `v1.0`, commit d4198c1. A clean clone of it, with an empty home folder, rebuilt the
whole level with `make signoff SIGNOFF_FLAGS=--release` (3 h 24 min on 8 threads) and then `make handoff`:
the sign-off run with the release bars ended in SIGNOFF PASS, every figure of the table below came out equal,
and the hand-off views and their checks passed (`runs/release_1_0.rst`). The own clock check still misses
its branch and SRAM pin bars on the routed tree (`signoff/pending`), so `make signoff` ends with an error
from that check alone.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| registration time | at most 900,000 cycles | 770,972 cycles | sign-off bench, `signoff_route` |
| scoring time | at most 530,000 cycles | 468,798 cycles | same |
| matching time | 65,536/L cycles plus the pipeline | L = 2: 32,792 (65,536/2 + 24) | `make check-matching`, `signoff_route` |
| bit-exact results | every output equals the model | every bench run on RTL and both netlists | `signoff_route` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | same |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 | same, verification guide |
| core clock, SS 0.63 V 100 C | 888.889 ps, setup slack at least 0 | +14.2 ps (func, SS) | same |
| hold, every corner | at least 0 | +4.3 ps (FF), +14.3 ps (TT), +21.6 ps (SS), both modes | same |
| register clock | 4 ns, 120 ps setup uncertainty | inside the figures above | same |
| clock slew at registers, TT | at most 60 ps | 47.9 ps worst of 13,117 clock pins | same |
| port registers' clock | within 44.4 ps of the mean | 40.5 ps (SS), 0 of 276 over | same |
| scan | 16 balanced chains | 16 chains of 818 to 819 flops, flushed in simulation | `make scan-sim` on the final netlist, `signoff_route` |
| clock gating | one gate a unit | 7 gates, one a unit | RTL |
| SLVT share | at most 35% of cells | 9.0% of 107,116 cells | `make check-vt`, `signoff_route` |
| outline | 1.2:1 at 46% utilization, frozen | core 263.088 x 219.240 um, die 265.680 x 221.400 um (1.2000:1), 46.2% | `signoff_route`, `make check-utilization` |
| M7 reservation | one track in three free of block metal | 0 of 173 signal and 6,708 power M7 shapes on 1,384 reserved tracks | `make check-reservation`, `signoff_route` |
| global route with the reservation | zero overflow | 0 | `signoff_route` |
| routing and DRC | no violation | router 0 after its last pass; the sign-off checker and the deck pass | same |
| LVS, equivalence, crossings | pass | pass | same |
| static IR drop | at most 3% per rail (block goal 2%) | 0.54% VDD, 0.57% VSS at 59.0 mW | same |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass | same |
| clock tree | own bars (plan, clocking section) | insertion 436.2 ps and global skew 65.8 ps pass at SS; five branches (47.2 to 51.4 ps) and the SRAM pins (22.9 ps late) miss, and six branches at FF | `make check-clocks`, `signoff_route` |
| size | about 100,000 cells (corrected plan) | 98,507 cells synthesized | `signoff_route` |

Figures that rest on the SRAM macros' typical-only timing view, and the power and IR drop that include their
stated powers, are estimates.

## Status

Closed: the specification, review table, reference model, the RTL at full size with L = 2 (frozen), the
testbench, constraints for both modes, and the flow to GDS with the data-flow floorplan, the designed clock
tree (SRAMs on chains of their own, gated branches and leaves balanced by buffer chains, wide leaf nets
buffered), the M7 reservation, scan, power grid and the post-route ECO (timing repair, a bypass of far clock
stages ahead of late leaves, and a swap to SLVT on paths that the last route left under the margin). Sign-off
passes lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
goals on the ECO's database.

Open (each in `signoff/pending` with its figure, or listed here):

- The own clock check on the routed tree: five branch bars and the SRAM pin bar at the slow corner, six
  branch bars and the SRAM pins at the fast corner. The skew lies between leaves, and the tree's estimate
  compresses it (`runs/signoff_route.rst`, clock tree after routing).
- Detailed routing takes about an hour and 40 GB on 8 threads, and `make eco` routes the whole database a
  second time. The routes that kept the unchanged wires exploded (1.9 and 1.2 million markers) because the ECO
  writes its database in the session that extracted it: a probe that read parasitics from a session of its
  own routed 2,454 new buffers with 2,586 markers after the first pass (`runs/eco_incremental_probe.rst`).
  The ECO does not do so yet.
- Three mutants survive in the sign-off runs (27 of 30 caught); none changes a port (`doc/verification.rst`).
- The hypothesis unit's own gate is open in 98.9% of scoring cycles, so it saves little power.
- Size: 98,507 cells against the corrected plan of 100,000. The grid gather, feature unit and scoring path
  are each two to four times their first estimate (`make unit-sizes`, plan, budgets section).
- `make -j2 check` took 34 minutes on a clean clone of 1bdd3a4 with an empty home folder while the flow
  ran beside it, over the 20 minutes that CI aims at; CI of commit 32a88ac took 18 minutes (1,082 s) on an
  idle machine.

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
| `make signoff` | the flow and its ECO to GDS from a clean checkout, the whole sign-off run on the ECO's database and every own check (about 4 hours on 8 threads, from the stage times of run `signoff_route`, two full detailed routes among them) |
| `make handoff` | from the database that `make signoff` built: GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS and FF, netlist, SPEF and SDC in `build/flow/handoff`, then the checks of the abstract and both Liberty views, the repeat check, and each one's self-test |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the sign-off tool's release bars |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make scan-sim`, `xreset-sim` | the scan flush through every chain, and the four-state reset simulation |
| `make own-checks` | M7 reservation and overflow, SLVT share, utilization, clock tree, matching cycles |
| `make signoff-early` | the early check of constraints and taps |
| `tests/unit/*/` | unit tests of each block against the model |

Each own check has a `-selftest` target that damages a copy of its input and expects it to fail.
`build/` is a scratch folder and is never committed.
