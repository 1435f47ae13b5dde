First placement of the full RTL
===============================

This run took the full RTL through synthesis, the floorplan and placement with
the scan enable fix of the previous record. Its database is
``build/flow/results/3_place.odb``.

==============================================  ==========================
item                                            figure
==============================================  ==========================
cells after synthesis (``synth_stat.txt``)      125,244, of them 15,332 flops
standard cell area after synthesis              15,492 um2
core (``floorplan.tcl``)                        278.640 x 232.200 um, 860 rows
cells after placement, taps included            132,157 (8,905 taps, 7,897 buffers)
SLVT share after placement                      12,569 cells, 10.2% of the logic
design area after placement                     30,772 um2, 48% of the core
scan chains                                     16 of 958 or 959 flops, 16 lockup latches
``make check-floorplan``                        0 of 27 rules failed
setup at the slow corner                        WNS -121.7 ps, TNS -9,760 ps
hold at the slow corner                         +11.3 ps, ideal clocks
==============================================  ==========================

The synthesized cell count is two and a half times the plan's 51,000, so the
core came out at 64,700 um2 instead of 45,570 um2. The outline is not frozen,
and the macro positions and channels of the plan are kept inside the larger
core.

Timing was read by ``flow/place_timing.tcl`` on the placed database at the
slow corner only, with ``constraints/func.sdc`` (scan flops, clock gates, 5%
OCV, 10% on the macros, 27 ps setup uncertainty), placement parasitics and
ideal clocks. The worst endpoints are in three units::

    u_feature_unit.u_pair.theta_bin[0]$_SDFF_PP1_/D     -121.67 (VIOLATED)
    u_scoring_unit.u_hypothesis.operand_b[7]$_DFF_P_/D   -60.85 (VIOLATED)
    u_grid_gather.u_keep.kept_index[139]$_DFF_P_/D       -55.61 (VIOLATED)

The worst path starts at ``u_feature_unit.u_pair.sum_13[3]`` and passes 22
gates (an XNOR chain, then an AND-OR compare tree) before ``theta_bin``. The
gather unit's ``kept_index`` and the hypothesis unit's ``operand_b`` paths miss
by 43 to 61 ps. These are RTL pipelining issues, and the flow cannot close
them by repair alone. One scan net (``u_ingress.beat_data[42]/SI``) also misses
the slew limit by 25 ps, which repair after the clock tree will fix.

``signoff run --early`` on this database (with a temporary design description,
because the project has none yet) first failed on the scan ports, which the
stitch had just connected::

    fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns

The functional constraints now bound ``scan_in`` and ``scan_out`` by
``set_max_delay`` instead of a port budget, and the rerun gave SIGNOFF PARTIAL
with lock, placement, exceptions, constrained and sdc passed.

What was not run: the clock tree, global and detailed routing, congestion and
DRC, and the fast corner and the shift mode at placement.

The picture (``place_full_rtl.png``, from ``flow/layout_picture.py``) shows the
macros in blue, the scan flops and lockup latches in orange and the other cells
in grey.
