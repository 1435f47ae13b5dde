# Lewis-PCR

Lewis-PCR is the point-cloud registration engine of a lidar mapping SoC. It takes a downsampled frame with
normals and keypoint flags, and a loop-closure candidate's keypoints and FPFH descriptors, on a 128-bit
AXI4-Stream input. It computes a 33-bin FPFH for each keypoint of the frame, matches the descriptors against
the candidate's, runs RANSAC over the accepted matches, and streams the frame's keypoints, its descriptors
and the best rigid pose out on a 128-bit AXI4-Stream output. It is one flat ASAP7 hard macro with a
1.125 GHz core clock, a 250 MHz register port and nine SRAM macros, built with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Routed layout](runs/eco_start_commit.png)

The design is signed off. Run `signoff_start_rebuild` (`runs/signoff_start_rebuild.rst`) rebuilt it from a
clean clone of commit 05c7223 with one command, `make signoff FLOW_THREADS=14`: the flow, the timing ECO and
the start commit ECO to GDS, then the whole sign-off run of the patched design, which ended in SIGNOFF PASS,
and every own check, which passed. Its final database is the same file, byte for byte, as that of run
`eco_start_commit` (`runs/eco_start_commit.rst`), on which the hand-off views were written and checked.

The ECO mends a race between a START write and a register reset: the start is now committed at the edge that
ends its acknowledge cycle, and a reset that cuts the acknowledge cuts the start (interface specification, When
requests meet). The frozen RTL, its bench and its flow stay as they are, so that `make` rebuilds the database
that the ECO patches. The RTL and bench changes are one patch in `eco/`, which make applies to copies in
`build/eco`, and the patched design has its own sign-off configuration, `eco/lewis_pcr.toml`, with the same
limits and a table of what the ECO must leave unchanged.

**Release 1.0** is tag `v1.0`, commit d4198c1, the frozen RTL before both ECOs (`runs/release_1_0.rst`). The
start commit ECO has no release.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| registration time | at most 900,000 cycles | 770,972 cycles | sign-off bench, `signoff_start_rebuild` |
| scoring time | at most 530,000 cycles | 468,798 cycles | same |
| matching time | 65,536/L cycles plus the pipeline | L = 2: 32,792 (65,536/2 + 24) | `make check-matching`, `signoff_start_rebuild` |
| bit-exact results | every output equals the model | every bench run on RTL and both netlists | `signoff_start_rebuild` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | same |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 (28 of 30 with the extra bench's internal checks) | same; verification guide, mutants |
| core clock, SS 0.63 V 100 C | 888.889 ps, setup slack at least 0 | +2.6 ps (func, SS) | same |
| hold, every corner | at least 0 | +8.2 ps (FF), +13.5 ps (TT), +19.0 ps (SS), both modes | same |
| register clock | 4 ns, 120 ps setup uncertainty | inside the figures above | same |
| clock slew at registers, TT | at most 60 ps | 51.3 ps worst | same |
| port registers' clock | within 44.4 ps of the mean | 27.4 ps worst | same |
| scan | 16 balanced chains | 16 chains of 818 to 819 flops (13,099), flushed in simulation | `make scan-sim` on the final netlist, `signoff_start_rebuild` |
| clock gating | one gate a unit | 7 gates, one a unit | RTL |
| SLVT share | at most 35% of cells | 9.1% of 107,977 cells | `make check-vt`, `signoff_start_rebuild` |
| outline | 1.2:1 at 46% utilization, frozen | core 263.088 x 219.240 um, die 265.680 x 221.400 um (1.2000:1), 46.2% | `signoff_start_rebuild`, `make check-utilization` |
| M7 reservation | one track in three free of block metal | 0 of 208 signal and 6,708 power M7 shapes on 1,384 reserved tracks | `make check-reservation`, `signoff_start_rebuild` |
| global route with the reservation | zero overflow | 0 | the flow's route of run `signoff_start_rebuild`, which both ECOs keep |
| routing and DRC | no violation | router 0 after its last pass; the sign-off checker and the deck pass | `signoff_start_rebuild` |
| LVS, equivalence, crossings | pass | pass | same |
| static IR drop | at most 3% per rail (block goal 2%) | 0.55% VDD, 0.68% VSS at 59.1 mW | same |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass | same |
| clock tree | own bars (plan, clocking section) | every bar passes on the routed tree: branches 10.5 to 30.5 ps (SS, bar 44.4) and 6.3 to 10.5 ps (FF, bar 16.9), insertion 438.0 ps (SS, bar 440), SRAM pins within 8.0 ps of target, `reg_clk` offset -16.9 / -7.2 ps; the tree stage's figures on the estimate (insertion 466.5 ps SS, six FF branches over) are reported, not judged | `make check-clocks`, `make report-clocks-cts`, `signoff_start_rebuild` |
| size | about 100,000 cells (corrected plan) | 98,507 cells synthesized from the frozen RTL, 99,171 from the patched RTL (the netlist that sign-off proves the layout equal to) | `signoff_start_rebuild` |

Figures that rest on the SRAM macros' typical-only timing view, and the power and IR drop that include their
stated powers, are estimates.

## Status

Closed: the specification, review table, reference model, the RTL at full size with L = 2 (frozen), the
testbench, constraints for both modes, and the flow to GDS with the data-flow floorplan, the designed clock
tree (SRAMs on chains of their own, gated branches and leaves balanced by buffer chains, wide leaf nets
buffered), the M7 reservation, scan, power grid and the post-route ECO (three rounds that balance the routed
clock tree at both corners, timing repair, a bypass of far clock stages ahead of late leaves, and a swap to
SLVT on paths that the last route left under the margin; every round routes only the nets that it changed),
and the start commit ECO on that database (two registers and nine gates, both registers stitched into the
two shortest scan chains). Sign-off of the patched design, run `signoff_start_rebuild`: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals and record pass, and `make lock` passes in the project's checkout.

Open (each in `signoff/pending` with its figure, or listed here):

- A fall of `reg_rst_n` close to the edge that ends a start write's acknowledge cycle reaches `csr_ack` and
  the start logic through different paths, so the CPU can see the acknowledge of a start that is cut, or miss
  that of one that is committed. The interface specification says so and how to tell from `BUSY`; the bench
  keeps its resets 5 ps or more from that edge and does not test the window. Found by reasoning.
- The patched design has not been judged with the sign-off tool's release bars (`signoff run --release`).
- The own clock bars are judged on the final database only. On the tree stage's database (`4_cts.odb`, on
  the tree builder's estimate, which puts every clock wire on M5) insertion is 466.5 ps at SS and six branches
  are over their bar at FF; `make report-clocks-cts` reports these figures without judging them, and the
  routed tree passes every bar once the ECO has balanced it (plan, clocking section).
- Setup slack at SS fell from +14.2 to +2.6 ps. Leaves that the balance moved later launch their paths later
  (-19.4 ps on 69 endpoints before repair); the functional round repaired to +10.4 ps on its estimate before
  its route, and the route left +2.6 ps, which the SLVT swap (31 cells) did not raise. On the worst path
  (`u_hypothesis.step[2]` to `candidate_translation[2]`) the launching leaf sits behind a BUFx2 balance stage
  and the capturing leaf is an early one of the same branch, so the derated clock paths cost 59.5 ps, of which
  the reconvergence credit returns 38.7 ps. Not changed.
- Detailed routing takes about 45 minutes and 40 GB on 8 threads in the flow, and each of the ECO's four
  routes (three clock rounds and the functional round) 35 to 39 minutes, most of it in the router's first
  passes over the whole die, however few nets changed. On 14 threads (run `signoff_start_rebuild`) they took
  41 and 17 to 21 minutes with the same result, and `make signoff` took 4 h 54 min in all.
- Three mutants survive in the sign-off runs of the design's own bench (27 of 30 caught); none changes a port.
  The internal checks that the extra bench binds into the clock gates and SRAM wrappers catch the hypothesis
  gate mutant, so the mutant check catches 28 of 30 with them, a figure that does not count at a release; the
  correspondence read hold is caught on the RTL only, and the translation step is equivalent
  (`doc/verification.rst`, Mutants).
- The hypothesis unit's own gate is open in 98.9% of scoring cycles, so it saves little power.
- Size: 98,507 cells against the corrected plan of 100,000. The grid gather, feature unit and scoring path
  are each two to four times their first estimate (`make unit-sizes`, plan, budgets section).
- `make -j2 check` took 34 minutes on a clean clone of 1bdd3a4 with an empty home folder while the flow
  ran beside it, over the 20 minutes that CI aims at; CI of commit 32a88ac took 18 minutes (1,082 s) on an
  idle machine.

## Use

The test command is `make -j2 check`. It runs the sign-off tool on the lock, the design description, the bench,
coverage and the mutants of the patched RTL, the four-state reset simulation of the patched RTL and the
matching-cycle check with their self-tests,
the flow through placement, the floorplan check and its self-test on a damaged copy, and the sign-off tool's
early check of the placed database, with the bench beside the flow. It needs these installed tools: `signoff` (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

| command | result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make eco-bench` | lock, design, bench, coverage and mutants of the patched RTL in `build/signoff/eco_bench` |
| `make bench` | the same for the frozen RTL and its bench in `build/signoff/bench` |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | the flow stages under `build/flow/results` |
| `make eco` | the timing ECO of the routed database (clock balance, timing repair, SLVT swap), to GDS under `build/flow/eco/results` (`eco-only` starts from an existing routed database) |
| `make eco-start` | the start commit ECO: the patched RTL and bench in `build/eco`, their synthesis, and the patch of the timing ECO's routed database, to GDS under `build/flow/eco_start/results` (`eco-start-only` starts from the timing ECO's results) |
| `make signoff` | the flow and both ECOs to GDS from a clean checkout, the whole sign-off run of the patched design (`eco/lewis_pcr.toml`) and every own check on its database |
| `make eco-handoff` | from the start commit ECO's final database, which `make signoff` and `make eco-start` build: GDS, abstract LEF with the reserved M7 tracks open, Liberty at SS and FF, netlist, SPEF and SDC in `build/flow/handoff_start`, then the checks of the abstract and both Liberty views, the repeat check, and each one's self-test (`make handoff` does the same for the timing ECO's database) |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the sign-off tool's release bars |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make scan-sim`, `xreset-sim` | the scan flush through every chain, and the four-state reset simulation |
| `make own-checks` | M7 reservation and overflow, SLVT share, utilization, clock tree, matching cycles |
| `make signoff-early` | the early check of constraints and taps |
| `tests/unit/*/` | unit tests of each block against the model |

Each own check has a `-selftest` target that damages a copy of its input and expects it to fail.
`build/` is a scratch folder and is never committed.
