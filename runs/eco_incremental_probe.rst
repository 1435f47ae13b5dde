Probe: an ECO route that keeps the unchanged wires, with parasitics extracted in another session
================================================================================================

The ECO routes its whole database afresh (``ECO_ROUTE = full``), because every route that kept the
unchanged wires exploded (1.9 million markers in run ``closure_route``, 1.2 million in run ``signoff_route``).
Run ``signoff_route`` found that ``flow/eco.tcl`` writes its database in the session that extracted the
parasitics, and that extraction drops the router's patches from every wire in memory. This probe tested that
cause.

A scratch copy of ``flow/eco.tcl`` read the parasitics that ``flow/eco_extract.tcl`` had written from the
signed-off routed database of run ``signoff_route`` in a session of its own, instead of extracting them itself.
Everything else was the functional round as committed, with ``ECO_ROUTE = incremental`` and a hold margin of
15 ps in place of 10, so that the round had work to do on the signed-off database. ORFS's detailed route then
ran on its database on 8 threads. The scratch script and its database are not part of the project.

=====================================  ============================  ============================
figure                                 ECO of run ``signoff_route``  this probe
                                       (all wires removed)
=====================================  ============================  ============================
cells added by repair                  769                           2,454 hold buffers
nets without wires at the route        every signal net              4,835
first pass                             29,232 markers, 20 min 5 s    2,586 markers, 16 min 0 s
second pass                            3,164, 22 min 58 s            382, 16 min 12 s
third pass                             1,968, 9 min 25 s             325, 3 min 0 s
last pass                              0 after 8 passes              0 after 5 passes (5, then 0)
detailed route in all                  59 min 25 s                   37 min 27 s
peak memory                            40.1 GB                       40.2 GB
=====================================  ============================  ============================

The route that keeps the wires did not explode: its first pass left a tenth of the markers of a fresh
route, so the dropped patches were the cause. The first two passes still cost 16 minutes each, against 20 and 23
minutes for the fresh route of the release's ECO (``runs/release_1_0.rst``), because the router works over
the whole die in each. The route ended with no violation in 5 passes and 37 min 27 s, against 59
min 25 s, with three times the ECO's cells to place. Its timing and its sign-off were not read.

Not yet done: the ECO reading its parasitics from a session of its own as committed code, and the incremental
route as the ECO's default, each judged on a full ``make eco`` against sign-off.

Since then, run ``eco_clock_balance`` made both the ECO's default: every round reads the parasitics of an
extraction session and routes only the nets that it changed, four such routes in that run (35 to 39 minutes
each, 0 markers at the end), judged by sign-off (SIGNOFF PASS, ``runs/eco_clock_balance.rst``).

