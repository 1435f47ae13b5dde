Run eco_clock_balance: the routed clock tree balanced at both corners in the ECO
==================================================================================

The own clock check failed on the signed-off database of run ``signoff_route``: five gated branches were
47.2 to 51.4 ps wide at the slow corner against 44.4 ps, six were 22.6 to 46.0 ps wide at the fast corner
against 16.9 ps, and the SRAM pins were up to 22.9 ps (slow) and 15.9 ps (fast) off their target. The tree
hook had balanced the leaves on the tree builder's estimate, at the slow corner only, and the routed leaves
part again (``runs/signoff_route.rst``, clock tree after routing).

What changed
------------

The ECO now begins with three clock balance rounds on the routed database (plan, clocking section, clock
balance after routing): each round extracts the routed database, reads every leaf's latency at each corner in a
session of its own with each leaf driver size tried in turn (``flow/eco_clock_measure.tcl``), plans sizes,
BUFx2 delay stages and, for a few far leaves, a new buffer one level up (``flow/eco_clock_plan.py``), applies
the plan and routes only the nets whose pins changed (``flow/eco_clock.tcl``). The functional and shift rounds
that follow now read their parasitics from an extraction session of their own, and every ECO route keeps the
unchanged wires (``ECO_ROUTE = incremental``), which the probe of ``runs/eco_incremental_probe.rst`` had shown
to route.

How the run was made
--------------------

The flow's routed database of run ``signoff_route`` (byte-identical to the release 1.0 rebuild's) was copied
into a scratch ECO work folder, and the ECO's steps were run there one at a time with the scripts of this
commit, on 8 threads for the routes and the extractions. ``make eco-only`` was not run from end to end on
a clean checkout. Three departures from the committed recipe, none of which changes what a step reads:

- The edit sessions of the clock rounds ran on 4 threads, where the recipe gives 8.
- Round 2's plan was written twice from the same tables (an extra make call with a wrong target name ran
  the round's extraction, measurement and plan again); both plans were the same file, and it was applied once.
- Round 3's extraction and measurement were those of a functional round that was started on round 2's routed
  database and stopped, when round 2's result showed the scoring branch at 17.1 ps; the third round was then
  added to ``ECO_CLOCK_ROUNDS``. Its measurement sessions ran on 4 threads.

Rounds
------

Branch width (latest less earliest register, ps) at the fast / slow corner, as measured at the start of each
round from the routed database, without derates:

=======================  ===============  ===============  ===============  ===============
branch                   before round 1   before round 2   before round 3   after round 3
=======================  ===============  ===============  ===============  ===============
``u_egress_gate``        49.8 / 60.3      12.4 / 26.2      10.2 / 21.6      10.2 / 21.8
``u_feature_gate``       29.6 / 47.1      15.7 / 25.2      14.6 / 30.8      10.2 / 22.3
``u_gather_gate``        28.3 / 48.0      14.9 / 20.8      14.4 / 35.3      10.5 / 30.1
``u_hypothesis_gate``    12.6 / 18.1       8.7 / 14.5       6.6 / 10.8       6.3 / 10.7
``u_ingress_gate``       29.1 / 50.6      16.7 / 42.6      13.1 / 29.6       9.3 / 25.4
``u_match_gate``         22.6 / 28.2      13.0 / 24.9      11.7 / 27.0       9.2 / 20.4
``u_scoring_gate``       46.5 / 51.8      31.8 / 48.1      17.1 / 36.4      10.1 / 25.6
latest ``clk`` register  282.6 / 448.6    271.1 / 437.2    271.5 / 437.7    271.6 / 437.9
SRAM pins from target    -0.3..+15.4 /    -0.7..+9.7 /     -2.7..+7.8 /     -2.5..+8.0 /
                         -7.6..+22.2      -4.4..+11.6      -5.8..+7.6       -5.4..+8.0
``reg_clk`` offset       -0.5 / -3.3      -5.5 / -13.5     -7.4 / -17.4     -7.3 / -17.1
=======================  ===============  ===============  ===============  ===============

The first column is the flow's routed database before any ECO step (the egress branch's far stage, which
the functional round bypasses, is still in it). "After round 3" was read from the functional round's
extraction of round 3's routed database.

=========================  ===================  ===================  ===================
                           round 1              round 2              round 3
=========================  ===================  ===================  ===================
a BUFx2 stage taken as     9.5 / 19.0 ps        8.6 / 16.0 ps        9.7 / 17.6 ps
                           (default)            (median of 361)      (median of 140)
a pull taken as            not predicted        -34.4 / -39.5 ps     -30.0 / -36.7 ps
drivers sized (with SRAM)  335                  201                  89
delay stages added         390                  149                  13
leaves pulled              3                    1                    0
nets routed again          871                  592                  (not read)
router markers by pass     2,634, 158, 148, 0   1,593, 95, 85, 5,    659, ..., 0
                                                5, 0                 (6 passes)
detailed route             36 min 58 s,         38 min 53 s,         35 min 6 s,
                           39.9 GB              42.8 GB              40.7 GB
=========================  ===================  ===================  ===================

The pulls of round 1 moved their leaves 34 to 40 ps earlier at the fast corner (``clknet_leaf_90_scoring_clk``
270.1 to 236.3 ps, ``clknet_leaf_0_scoring_clk`` 269.2 to 229.4 ps, ``clkbuf_split_10_net`` 282.5 to 248.1
ps), which round 2 then delayed into their branches. Round 2's plan for the scoring branch predicted 9.8 ps at
the fast corner and gave 17.1 ps, from the one leaf that it pulled with the first round's median change and
the stage estimate; round 3, with stages measured on round 2's, predicted 9.8 ps and gave 10.1 ps.

Functional round on the balanced tree
-------------------------------------

Before repair, from its own extraction of round 3's route: setup WNS -19.4 ps at SS on 69 endpoints and hold
-7.2 ps at FF on 86 endpoints, against +14.2 ps and +4.3 ps at sign-off of run ``signoff_route``; leaves that
moved later launch their paths later. The round bypassed no clock stage, added 1,062 cells and resized 176
(769 and 1 in run ``signoff_route``), and left setup +10.4 ps at SS and hold +10.0 ps at FF on its estimate
before routing 2,579 nets. Its route kept every other wire: 3,146, 199, 152, 4 and 0 markers after its five
passes, 35 min 30 s and 39.2 GB on 8 threads (59 min 25 s and 40.1 GB for the full route of run
``signoff_route``).

The shift round found nothing to repair (hold +28.7 ps at SS and +10.1 ps at FF on its own extraction, with
its 6 ps margin), so the functional round's route stands. The swap round put 31 cells of the paths under
10 ps of setup slack on SLVT in its first pass and none in its second. The ECO's own report on the final
database, from its own extraction: functional setup +2.6 ps at SS and hold +8.1 ps at FF, no failing
endpoint; shift hold +28.7 ps at SS and +10.1 ps at FF.

ECO time, from the stage times above: three clock rounds of about 9 minutes of sessions and 35 to 39 minutes
of routing each, the functional round's 8 minutes and 35 min 30 s, the shift and swap rounds' 9 minutes and
11 minutes of fill, report and GDS, about 3 h 20 min in all, against about 1 h 25 min for the ECO of run
``signoff_route``.

Result
------

Sign-off (``signoff run signoff/lewis_pcr.toml -D results=build/flow/eco/results --record``, 24 min):
SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record.

===============================  ==========================  ==========================
figure                           run ``signoff_route``       this run
===============================  ==========================  ==========================
setup, func, SS                  +14.2 ps                    +2.6 ps
hold, FF / TT / SS, both modes   +4.3 / +14.3 / +21.6 ps     +8.1 / +13.4 / +19.0 ps
clock slew at registers, TT      47.9 ps                     51.3 ps (bar 60)
port registers' clock, SS        40.5 ps                     23.9 ps (bar 44.4)
static IR drop VDD / VSS         0.54% / 0.57%, 59.0 mW      0.55% / 0.68%, 59.1 mW
wire length                      680,939 um                  681,597 um
cell area                        14,554.6 um2                14,593.9 um2
===============================  ==========================  ==========================

The setup path at SS runs from ``u_scoring_unit.u_hypothesis.step[2]`` to
``u_scoring_unit.u_hypothesis.candidate_translation[2]``; the hold path at FF from
``u_feature_unit.source_descriptor_wdata[147]`` to ``u_source_descriptors.u_macro/wd_in[147]``.

Own checks on the final database (``make -k own-checks own-checks-selftest scan-sim scan-sim-selftest
xreset-sim`` with ``CHECK_ODB``, ``CHECK_SPEF`` and ``SCAN_NETLIST`` on ``build/flow/eco/results``): M7
reservation (0 of 208 signal and 6,708 power M7 shapes on reserved tracks), overflow 0, SLVT 9.1% of 107,966
cells, utilization 46.2%, matching cycles, scan flush of 16 chains, four-state reset, and every self-test
pass. The clock check's final sessions first failed to start (ORD-0007), because the database was named by a
path relative to the checkout and ORFS runs from its own folder; run again with absolute paths:

==========================  ============================  ============================
own clock check, final      slow (bar)                    fast (bar)
==========================  ============================  ============================
insertion, latest register  437.8 ps (440)                271.5 ps (440)
global skew                 46.2 ps (89)                  38.3 ps (89)
``u_egress_gate``           21.8 ps (44.4)                10.2 ps (16.9)
``u_feature_gate``          22.3                          10.3
``u_gather_gate``           30.5                          10.5
``u_hypothesis_gate``       10.5                          6.3
``u_ingress_gate``          25.2                          9.2
``u_match_gate``            20.7                          9.2
``u_scoring_gate``          25.9                          10.5
SRAM pins, worst            8.1 ps (11.25)                8.1 ps (11.25)
``reg_clk`` offset          -17.0 ps (44.4)               -7.2 ps (16.9)
==========================  ============================  ============================

Every rule passes at both corners. The insertion delay at SS is 2.2 ps inside its bar, set by the ungated
part of ``clk`` (1,476 registers, 393.7 to 437.8 ps), which the balance does not change. The check's sessions
on ``4_cts.odb`` still fail (insertion 466.5 ps at SS, six branches at FF), as before: that database is the
tree stage's, on the tree builder's estimate, before the balance.

``make handoff`` on the final database: every view check and self-test passes (abstract, both Liberty views
with 0 arcs beyond 0.1 ps, the repeat check of two writes).

Left open: ``make eco-only`` and ``make signoff`` were not run from end to end on a clean checkout with this
ECO; the rebuild takes about 5 h 30 min. Setup slack at SS fell to +2.6 ps and was not investigated. Each
incremental route still spends most of its 35 to 39 minutes in the router's first passes over the whole die.
The layout picture is ``runs/eco_clock_balance.png``.
