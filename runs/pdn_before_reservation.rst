Power grid and the M7 reservation
=================================

The plan asks for the reserved M7 tracks to be blocked before the power grid's
via stacks are built. With the obstructions created first, pdngen on the
floorplan of the first full synthesis (``2_3_floorplan_tapcell.odb``, core
278.640 x 232.200 um) stops in its channel repair::

    M7 reservation: 1463 of 4388 tracks blocked
    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (109.9640, 233.2890) on M5 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (131.1560, 1.0710) - (163.7240, 233.2890) on M5 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The same grid without the obstructions builds cleanly. pdngen drops an M5
strap whose via stack to M8 meets an obstruction on M7, and with one M7 track
in three blocked it drops them all, so every channel between macros looks
empty to it. The default stack is also two cuts wide, so its 0.098 um M7
landing cannot fit between two reserved tracks with the spacing that a wide
shape needs.

Fix: the M5 to M8 stacks are made one cut wide (``-max_columns 1``), so each M7
landing is 0.032 um wide, and the M5 straps are offset so that every landing
is centred on an unreserved track (0.080 um plus a multiple of 0.192 um from
the die origin, at a pitch of 56 reservation periods). The obstructions are
created right after pdngen, still before any routing, and
``flow/check_floorplan.tcl`` checks that no M7 power shape comes within
0.048 um of a reserved track's centre.

=======================================  ==================  =====================
                                         obstructions first  grid first, on phase
=======================================  ==================  =====================
pdngen                                   PDN-0179            clean
M7 power landings                        none built          1,336
landings on or beside a reserved track   none built          0
=======================================  ==================  =====================

The command was ``openroad`` on ``experiments/pdn_after_reservation.tcl``
in ``build/flow`` (read the tapcell database, source ``flow/reserve_m7.tcl``,
then ``flow/pdn.tcl`` and ``pdngen``). DRC of the via stacks was not run here;
it belongs to the routed design.
