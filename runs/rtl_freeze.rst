RTL freeze
==========

The RTL is frozen as it stands in ``rtl/`` since commit 4adf68f, with the
match array at two lanes. The runs of the first full pass asked for no
further change to it: placement, the clock tree and global routing came
within 15 ps of the period (``cts_global_route``), the crossings and
structure checks found only entries missing from the sign-off configuration,
and the bench reaches 99.8% of lines and 99.7% of branches with 28 of 30 and
20 of 20 mutants caught. Later RTL changes need a reason from a report, a
review or a failing test.

Frozen netlist
--------------

==============================================  =====================
item                                            figure
==============================================  =====================
cells after synthesis                           99,589
cell area after synthesis                       12,343 um2
cell area, flops counted as scan flops          12,962 um2
macro area (nine SRAMs)                         13,662 um2
==============================================  =====================

The cell count is twice the planned 50,000. The grid gather, the feature unit
and the scoring unit are each about twice their planned size, and no run
called for a change that would halve them without a new architecture.

Outline
-------

At 46% utilization, counting cells with their scan flops and the macros over
the core, and 1.2:1, the core is 263.088 x 219.240 um (812 rows of 0.27 um,
4 modulo 8, and 4,872 sites of 0.054 um). The die adds 1.08 um on each side,
265.248 x 221.400 um. ``flow/floorplan.tcl`` now sets this outline instead of
computing it, and the sign-off configuration holds the core's width and height
as goals.
