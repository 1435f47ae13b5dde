# Lewis-PCR

Lewis-PCR is the point-cloud registration engine of a lidar mapping SoC. It takes a downsampled frame with
normals and keypoint flags, and a loop-closure candidate's keypoints and FPFH descriptors, on a 128-bit
AXI4-Stream input. It computes a 33-bin FPFH for each keypoint of the frame, matches the descriptors against
the candidate's, runs RANSAC over the accepted matches, and streams the frame's keypoints, its descriptors
and the best rigid pose out on a 128-bit AXI4-Stream output. It is one flat ASAP7 hard macro with a
1.125 GHz core clock, a 250 MHz register port and nine SRAM macros, built with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Placed layout](runs/place_two_lanes.png)

The design is not signed off. The figures below come from commit cf10e70 for the flow and 7603975 for the
bench, whose RTL is the same. The RTL, its reference model and the testbench are complete at full size, and
the flow runs through placement. Clock tree, routing and sign-off in both modes have not been run yet.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| registration time | at most 900,000 cycles | 770,972 cycles | bench `workload` |
| scoring time | at most 530,000 cycles | 468,798 cycles | bench `workload` |
| matching time | 65,536/L cycles plus the pipeline | L = 2: last correspondence by cycle 32,792 | `tests/unit/match/run.sh` |
| bit-exact results | every output equals the model | 12 of 12 bench runs pass | `signoff --only lock,design,bench,mutants`, commit cf10e70 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 caught | `make bench` |
| core clock, SS 0.63 V 100 C | 888.889 ps, 27 ps setup uncertainty | placed WNS -33.2 ps, TNS -0.32 ns, ideal clocks | `runs/place_two_lanes.rst` |
| register clock | 4 ns, 120 ps setup uncertainty | inside the placed figure above | same run |
| scan | 16 balanced chains | 16 chains of 818 flops, 16 lockup latches | same run |
| clock gating | one gate a unit | 6 gates (the hypothesis unit and scoring pipeline share one) | RTL |
| SLVT share | at most 35% of cells | 10.6% of logic cells | same run |
| outline | 1.2:1 at 46% utilization | core 263.088 x 219.240 um, 46.2% (not frozen) | same run |
| pins, macro placement, channels | plan's sides, edges and widths | floorplan check: 0 of 27 rules failed | same run |
| M7 reservation | one track in three free of block metal | 1,382 of 4,145 tracks blocked; 0 of 1,238 M7 power shapes on them | same run |
| size | about 50,000 cells | 99,589 cells (125,244 at L = 4 in the first synthesis) | same run, `runs/place_full_rtl.rst` |
| global route with the reservation | zero overflow | not run | |
| static IR drop | at most 3% per rail | not run | |
| port budgets, hold, shift mode, FF corner | as the limits state | not run after placement | |

Figures that rest on the SRAM macros' typical-only timing view are estimates.

## Status

Closed: the specification (`doc/plan.rst` with its unit sections, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the bit-exact reference model (`model/`), the whole RTL at full size with the match
array at L = 2, the self-checking testbench with twelve runs (`tb/`, `doc/verification.rst`), the constraints
for both modes, and the flow through placement with the floorplan, power grid, M7 reservation, scan swap and
stitch and the floorplan check.

Open:

- Size. The first synthesis of the full RTL (L = 4) gave 125,244 cells against the planned 50,000. The match
  array was then set to L = 2, the lane count nearest the plan, and the scoring and feature units were made
  smaller with bit-exact results. The synthesized netlist now holds 99,589 cells, still twice the plan, and
  the grid gather, feature unit and scoring unit each remain about twice their planned sizes.
- Placed timing. WNS -33.2 ps at placement with ideal clocks, within the aim of about -44 ps. The worst paths
  are a shared multiplier of the feature unit and the scoring unit's inlier decision
  (`runs/place_two_lanes.rst`). Hold, the fast corner and the shift mode are not yet timed.
- Two mutants survive (the translation step in `rtl/hypothesis_unit.sv` and the read-data hold of the
  correspondence memory's wrapper). Neither changes anything that a port can show, for the reasons given in
  `doc/verification.rst`.
- The crossings are listed as `[[crossing]]` entries in `signoff/lewis_pcr.toml`, but the crossings check
  needs the final netlist and has not run yet. Coverage, gate-level simulation, the scan shift simulation and
  the four-state reset simulation have not been run either.
- `make check` takes about 45 minutes on a clean clone (synthesis 6 and global placement 12 of them, on 8
  threads), over the 20 minutes that CI aims at.

## Use

The test command is `make check`. It runs the sign-off tool on the lock, the design description, the bench
and the mutants, the flow through placement, the floorplan check and its self-test on a damaged copy, and the
sign-off tool's early check of the placed database. It needs these installed tools: `signoff` (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and Python 3.

| command | result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | lock, design, bench and mutants in `build/signoff/bench` |
| `make synth`, `make floorplan`, `make place` | the flow stages under `build/flow/results` |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make signoff-early` | the early check of constraints and taps |
| `tests/unit/*/` | unit tests of each block against the model |

`build/` is a scratch folder and is never committed.
