Sign-off run: the present flow from synthesis to GDS, its ECO and the whole sign-off
====================================================================================

This run rebuilt the block from the RTL on a fresh machine with the flow of commit c1a7610 on 8 threads
(``make cts``, ``make route``), then ran the post-route ECO (``make eco-only``) and the whole sign-off on the
ECO's final database. It is the first routed database of the tree hook that buffers wide clock nets (commit
d7ca96c). The ECO grew two steps in this run, each from a miss that the run showed (commits 2e74df2 and
038656a), and was run again from the flow's routed database with both.

Flow to detailed route
----------------------

=====================================  ==============================  ==============================
figure                                 ``closure_route``               this run
=====================================  ==============================  ==============================
cells after placement                  98,516                          101,344
hold buffers, tree + global route      2,822 + 289                     1,742 + 286
setup after the tree (estimate)        not recorded                    -11.2 ps
setup after global route (estimate)    +4.5 ps                         +2.3 ps, 18 endpoints inside
                                                                       the 10 ps margin
global route overflow, wire            0, 858,581 um                   0, 857,782 um
detailed route passes                  7                               5 (29,590, 3,219, 1,748, 37, 0)
detailed route time, peak              1 h 56 min, 39.8 GB             50 min 48 s, 39.8 GB
routed wire                            680,087 um                      682,862 um
=====================================  ==============================  ==============================

The tree hook put 14 buffers on wide clock nets, among them the egress leaves whose registers stood 64 to
135 um from their leaf buffer, and 169 delay buffers ahead of early leaves. The own clock check on
``4_cts.odb`` passes every slow-corner branch bar (20.0 to 42.3 ps against 44.4 ps), the global skew (61.1
ps) and the SRAM pins (worst 10.9 ps), and fails the insertion bar (466.5 ps against 440 ps) and six
fast-corner branch bars (25.4 to 35.6 ps against 16.9 ps). The router took half the time of the closure run,
with close marker counts after each pass. The cause of the difference was not looked into.

ECO
---

The first ECO (commit c1a7610) repaired the flow's routed database in the functional mode, routed it afresh
and found nothing to repair in the shift mode:

==================================  ==========================  ==========================
figure                              flow's routed database      after the ECO
==================================  ==========================  ==========================
setup, slow                         +9.4 ps                     +6.4 ps
hold, fast                          -12.8 ps, 123 endpoints     +5.3 ps
hold, shift mode, fast              not read                    +9.7 ps
cells added by repair                                           738
==================================  ==========================  ==========================

``signoff run --only clocks,electrical`` on its database passed electrical and the clock slew (the TT slew
at the egress flops that ``closure_route`` left at 131.0 ps), and failed the port skew: seven egress output
registers were clocked 54.4 ps after the mean at SS against 44.4 ps. Their path shows the cause::

    clkbuf_3_3_0_egress_clk/Y  (BUFx12)  at (159.2, 71.8) um
    clkbuf_4_7__f_egress_clk/Y (BUFx12)  at (160.2, 44.6) um, drives only clkbuf_split_10
    clkbuf_split_10/Y          (BUFx8)   at (260.8, 79.4) um, 135.4 um away, 81.2 ps for its stage
    u_egress.m_axis_tdata[97]$_SDFFCE_PN0P_/CLK   471.0 ps, mean of clk 415.2 ps (own extraction, SS)

The tree builder placed the leaf 135 um from its seven registers, and the hook's buffer at the run's
centre then drove them over a long wire. The ECO's functional round now drives such a far buffer from the
stage's own input net and removes the stage, where the registers behind it are over 30 ps late
(``eco_bypass_late_stages`` in ``flow/eco_timing.tcl``). That clocks the seven registers about 50 ps earlier
at SS, and their scan links to the neighbouring egress flops had 25.4 to 37.8 ps of hold at FF, so the stage
is taken out ahead of hold repair, which then pads those links.

Before that, the bypass was tried as a round of its own on the ECO's routed database with only the changed
clock net to route. The router's first pass reported 0 markers at 20% and 1,232,754 at 30% at 42 GB, as the
timing round's incremental route did in ``closure_route``, and was stopped. The same steps on the small ORFS
design ``gcd`` routed incrementally in a fresh session without trouble (71 markers after the first pass
against 63 for a full route), so the cause lies in this block and is still not found.

The second ECO (commit 2e74df2) ran from the flow's routed database again:

==================================  ==========================  ==========================
figure                              flow's routed database      after the ECO
==================================  ==========================  ==========================
setup, slow                         +9.4 ps                     -0.8 ps, 1 endpoint
hold, fast                          -12.8 ps, 123 endpoints     +4.3 ps
hold, shift mode, fast              not read                    +9.5 ps
cells added by repair                                           769, and 1 removed
detailed route                                                  8 passes (29,232 to 0),
                                                                58 min 30 s, 40.5 GB
==================================  ==========================  ==========================

Repair had left setup at +10.0 ps on the global route estimate, and the full reroute took 10.8 ps from one
path. Any further repair that adds or moves a cell needs another full route (about an hour), which moves
other paths by a few ps again. The three ASAP7 flavours share their footprints and pins, so a swap to SLVT
keeps every wire. The ECO now ends with such a swap on the logic of every path under the 10 ps setup margin
(``flow/eco_vt.tcl``, commit 038656a): 28 of 40 cells on those paths were swapped in one round, and setup
rose to +14.2 ps at SS with hold unchanged (+4.3 ps at FF).

Sign-off of the ECO's database
------------------------------

``signoff run signoff/lewis_pcr.toml -D results=build/flow/eco/results --record`` on the final database of the
second ECO, with the swap, ended in SIGNOFF FAIL: 25 checks passed, and routing, drc and lvs failed. Every
timing, clock and electrical item passed:

=====================  ==========================================  ==========================================
item                   ``closure_route`` (ECO)                     this run
=====================  ==========================================  ==========================================
setup, func SS         +10.0 ps                                    +14.2 ps
hold, func and shift   +5.8 ps (FF), +14.5 (TT), +24.1 (SS)        +4.3 ps (FF), +14.3 (TT), +21.6 (SS)
clock slew, TT         131.0 ps on 42 egress flops (open)          47.9 ps worst of 13,117 pins
port skew, SS          44.7 ps                                     40.5 ps, 0 of 276 port registers over
ir                     0.54% VDD, 0.57% VSS at 59.0 mW             0.54% VDD, 0.57% VSS at 59.0 mW
wire                   681,184 um                                  680,939 um
=====================  ==========================================  ==========================================

The three failures have one cause. ``flow/eco_vt.tcl`` extracted parasitics and then wrote the database in the
same session, and extraction drops the router's patches from the wires in memory (the sign-off guide's
routing section says so). The router's checker then found 890 M2, 6,712 M3, 559 M4 and 23 M5 corner
spacing markers and a few end-of-line ones; the deck found 33,175 V1 enclosures by M2 (V1.M2.EN.2) and 2,628
corner spacings on M2 and M3; and lvs missed 11 M2 shapes of the database in the GDS. The opens and shorts
traces passed. The swap now reads the parasitics that a session of its own extracted
(``flow/eco_extract.tcl``), and writes the database from a session that extracted nothing.

The same cause very likely explains the incremental ECO routes that exploded (1.9 million markers in
``closure_route``, 1.2 million here): ``flow/eco.tcl`` writes the database for routing after extracting it, so
every wire that it keeps has lost its patches. A route that keeps the unchanged wires has not been tried
since.

Own checks on the same database (``make -k own-checks own-checks-selftest scan-sim scan-sim-selftest
xreset-sim`` with ``CHECK_ODB``, ``CHECK_SPEF`` and ``SCAN_NETLIST`` on it): reservation (0 of 173 signal and
0 of 6,708 power M7 shapes on a reserved track), overflow, SLVT share (9.0% of 107,116 cells), utilization
(46.2%), matching cycles, the scan flush of 16 chains of 818 to 819 flops and the four-state reset simulation
pass, and every self-test rejects its damaged input. The clock check fails:

=======================  ==============================  ==============================  ==========
figure                   final, slow                     final, fast                     bar
=======================  ==============================  ==============================  ==========
clk insertion, max       436.2 ps (pass)                 270.9 ps                        440 ps
clk global skew          65.8 ps (pass)                  47.4 ps                         89 ps
branches over their bar  5, 47.2 to 51.4 ps              6, 22.6 to 46.0 ps              44.4, 16.9
SRAM pins, worst         22.9 ps late                    15.9 ps late                    11.2 ps
=======================  ==============================  ==============================  ==========

The routed tree reads about 10 ps more branch skew at the slow corner than the tree's own estimate (37.6 to
42.3 ps on ``4_cts.odb``). The bypass took the insertion under its bar. The views of the hand-off were written
from this database and their checks passed (abstract, both Liberty models, each self-test rejected its damaged
copy), but the database is not the one to hand off.

Recovery
--------

The routed database before the swap was overwritten, so the swapped database had every signal wire removed,
kept its guides and was routed again in full (``make eco-route``), then swapped, filled and reported with the
corrected scripts. The route repeated the second ECO's markers pass for pass (29,232 to 0 in 8 passes), the
swap step found no path under the margin (setup +14.2 ps, hold +4.3 ps at FF on its own extraction), and
the whole sign-off of the recovered database ended in SIGNOFF PASS: every check passed or was not
applicable, routing, drc and lvs included.

The own checks and the views were run again on the recovered database (``make -k own-checks
own-checks-selftest scan-sim scan-sim-selftest xreset-sim`` and the view targets with ``HANDOFF_RESULTS`` on
it). Every own check gave the figures above, the clock check included, and every self-test rejected its
damaged input. The abstract check (size, 388 pins, 386 signal pins on M4 and M6 in place, M8 and M9 supply
pins, obstructions on M1 to M7 only, 1,384 reserved M7 gaps over the whole height at 0.192 um pitch from
0.016 um) and both Liberty checks (386 setup, 384 hold, 368 clock-to-output and 6 input-to-output arcs at each
corner, none more than 0.1 ps from the block's own timing) passed.

Clock tree after routing
------------------------

A scratch reading of the routed tree (latency of every register at each corner without derates, grouped by
the leaf net that clocks it, on the final database and ``6_final.spef``) shows where the branch skew comes
from:

====================  ======  =============================  ===========================  ===================
branch                leaves  leaf means, SS                 leaf means, FF               worst inside a leaf
====================  ======  =============================  ===========================  ===================
``u_scoring_gate``    92      380.7 to 431.3 ps (50.6)       225.8 to 270.5 ps (44.7)     3.6 ps
``u_ingress_gate``    44      370.5 to 419.9 ps (49.4)       228.1 to 256.1 ps (28.0)     5.9 ps
``u_egress_gate``     18      389.2 to 435.3 ps (46.1)       233.3 to 267.2 ps (33.9)     7.5 ps
``u_feature_gate``    211     376.1 to 421.1 ps (45.0)       224.3 to 252.4 ps (28.1)     5.1 ps
``u_gather_gate``     73      372.2 to 415.3 ps (43.1)       224.7 to 249.8 ps (25.1)     9.1 ps
``u_match_gate``      170     391.8 to 418.6 ps (26.8)       233.4 to 255.5 ps (22.1)     3.1 ps
``u_hypothesis_gate`` 124     387.6 to 405.6 ps (18.0)       229.9 to 241.9 ps (12.0)     5.3 ps
====================  ======  =============================  ===========================  ===================

The skew lies between leaves, not inside them. In the feature and gather branches the latest leaves are
those behind the delay stages that the tree hook added to leaves that were early on its estimate, so the
estimate that the hook balanced against is off by about the size of a stage. The routed clock wires show
why: the 457 upper clock nets run 97% on M4 to M6, as the platform's clock layer range asks of the global
router, but the 877 leaf nets (20.0 mm of 33.9 mm) run 96% on M2 and M3, which the range does not bind,
while the tree and the hook estimate every clock wire on M5. M2 has 2.4 times and M3 1.9 times the
resistance of M5 in the platform's figures.

The same reading on ``4_cts.odb``, once with the tree's own estimate (clock wires on M5, from the placement)
and once with parasitics from a fresh global route of it, follows the routed leaf means closely inside each
branch (correlation 0.92 to 0.97, except egress at 0.67 and 0.75 and ingress at 0.89 and 0.81), but
compresses them: the feature branch reads 36.0 ps on the tree's estimate and 37.7 ps on the global route's,
against 45.0 ps routed, and the scoring branch 38.1 and 43.6 ps against 50.6 ps. Parasitics from the global
route therefore do not cure the estimate, and balancing the leaves after global route is not the fix.

A balance from the routed latencies themselves would be an ECO step. A scratch model that adds whole delay
stages to early leaves, chosen on the slow corner's routed figures, brings every slow-corner branch to 16 to
26 ps, and leaves the fast corner at 15 to 28 ps, with the scoring and ingress branches still over 16.9 ps
whatever the stage size (10, 15 or 20 ps at SS). The leaves' order differs between the corners, so the fast
bar would also need stages chosen on both corners and a faster path to the scoring branch's three latest
leaves (419.5 to 431.3 ps at SS, at x 70 to 75 um, where its earliest leaves stand at 186 to 223 um).
Neither has been built.

The branch bar was derived for a scan link, a flop's ``QN`` to its neighbour's ``SI``. The same reading of
the 12,560 scan links between ``clk`` registers found the capture flop clocked up to 48.2 ps (SS) and 43.4 ps
(FF) before the launch flop. The worst link lies inside the scoring branch
(``u_scoring_unit.u_scoring.pose_hypothesis[7]`` to ``pose_rotation[18]``), and others cross from one branch
to another (``u_egress.m_axis_tdata[87]`` to ``u_match_array.load_row[1]``, 39.5 ps at SS), where the
check applies only the global bar (89 ps). So the branch bar, as measured over a whole branch, neither
bounds every scan link nor is the figure that its derivation is about. Hold on those links is met at sign-off by the repair's buffers. The scratch script is not part of
the project.
