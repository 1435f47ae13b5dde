Placement at two lanes, after the area changes
==============================================

The first placement of the full RTL (``place_full_rtl``) came out at 125,244
cells and WNS -121.7 ps. Three changes followed, each checked by the bench
before the run:

* the match array was set to two lanes, the count nearest the planned
  50,000 cells;
* the hypothesis unit shares one triad solver between the two frames and
  holds the pose in three places instead of four;
* the feature unit takes one pair every second cycle, sharing its
  multipliers between stages of opposite phase.

This run is ``make check`` on a clean clone of commit cf10e70, with an empty
home folder, as CI runs it. It took 44 minutes 44 seconds in all (synthesis
6 minutes 20 seconds, global placement 12 minutes 23 seconds, on 8 threads).
Timing was then read by ``flow/place_timing.tcl`` on the placed database at
the slow corner, with ``constraints/func.sdc`` (scan flops, clock gates, 5%
OCV, 10% on the macros, 27 ps setup uncertainty), placement parasitics and
ideal clocks.

==============================================  ==================  ==================
item                                            ``place_full_rtl``  this run
==============================================  ==================  ==================
match lanes                                     4                   2
cells after synthesis (``synth_stat.txt``)      125,244             99,589
cell and macro area after synthesis             29,104 um2          26,005 um2
core                                            278.640 x 232.200   263.088 x 219.240
cells after placement, taps aside               123,252             97,971
SLVT share of logic cells                       10.2%               10.6%
design area after placement                     30,772 um2, 48%     27,441 um2, 48%
scan chains                                     958 or 959 flops    818 flops each
setup WNS at the slow corner                    -121.7 ps           -33.2 ps
setup TNS at the slow corner                    -9,760 ps           -323 ps
hold at the slow corner, ideal clocks           +11.3 ps            +11.3 ps
``make check-floorplan``                        0 failed            0 failed
``signoff run --early``                         PARTIAL             PARTIAL
==============================================  ==================  ==================

The worst endpoints are now all within 34 ps::

    u_feature_unit.u_pair.product_2_low[63]$_DFF_P_/D          -33.18 (VIOLATED)
    u_scoring_unit.u_scoring.inlier$_DFF_P_/D                  -17.94 (VIOLATED)
    u_feature_unit.u_pair.last_edge_15$_DFF_P_/D               -11.17 (VIOLATED)
    u_scoring_unit.u_hypothesis.u_triad.e2[2][12]$_DFFE_PP_/D  -10.52 (VIOLATED)
    u_scoring_unit.u_hypothesis.candidate_translation[28]/D     -9.10 (VIOLATED)

The worst path is a shared multiplier of the feature unit's pair pipeline
(``normal_right`` to ``product_2_low``). The scoring unit's path starts at the
inlier threshold in the configuration copy and ends at the inlier decision.
The theta bin test, the gather's kept list and the hypothesis unit's operand
select, which led the first run, no longer appear among the worst.

The scan enable net still breaks the slew limit at placement (320 ps limit,
332 ps on ``u_ingress.insert_point`` SE pins), which repair after the clock
tree is expected to fix. The early check passed lock, placement, exceptions,
constrained and sdc. The clock tree, routing, the fast corner and the shift
mode were not run. The picture is ``place_two_lanes.png``.
