Clock tree and global routing
=============================

This run takes the placed database of ``place_two_lanes`` through the clock
tree (``flow/clock_tree_prepare.tcl``, ``flow/clock_tree_finish.tcl``) and
global routing, on 8 threads. Timing is the flow's own, at both corners with
estimated parasitics, against ``flow/flow.sdc``.

First tree: SRAM clocks on plain leaf nets
------------------------------------------

The SRAM clock pins were taken off the clock net before the tree was built
and then joined to the leaf net of each macro's read-data register. Hold
repair stopped on the macros' inputs::

    Found 15657 endpoints with hold violations.
        0 |  0 | 0 | +0.0% | -358.454 | -1095541.000 | u_point_bank3.u_macro/wd_in[21]
    Unable to repair all hold checks within margin.
    worst slack min -275.67

The full clock path showed the cause. The leaf buffer sat beside the
read-data register, and the macro's clock pin was reached over a long wire::

    113.22   17.09   33.79  254.11 ^ clkbuf_leaf_47_clk_regs/Y (BUFx12_ASAP7_75t_L)
            738.25  326.62  580.73 ^ u_point_bank3.u_macro/clk (fakeram_256x128)

The other 15,000 hold endpoints were the scan enable pins. ``flow/flow.sdc``
frees ``scan_en`` so that hold repair sees the shift paths, but its input
delay was set against the ideal clock, 250 ps ahead of the built tree.

Fixes
-----

* Each SRAM gets a BUFx12 leaf buffer of its own beside its clock pin, driven
  from the net that drives its read-data register's leaf buffer, so the macro
  is clocked at the leaf level of the register tree.
* The branches under the six clock gates are balanced against the free
  branch. The tree builder left them 27 ps apart at the slow corner (gather
  347 ps, free branch 378 ps). A chain of BUFx12 stages (about 22 ps each)
  goes ahead of each gate that is early by more than half a stage.
* ``scan_en`` and ``scan_in`` are timed against the mean clock arrival, as
  the other ports are.

Branch latencies at the slow corner after balancing (``clock tree:`` lines of
the clock tree log):

==================  ============  ============
branch              before (ps)   after (ps)
==================  ============  ============
free (``clk``)      377.7         377.7
feature gate        377.2         376.9
match gate          362.3         385.4
scoring gate        369.8         369.2
gather gate         347.3         370.0
ingress gate        359.1         383.0
egress gate         365.8         386.6
``reg_clk``         214.2         214.2
==================  ============  ============

Results
-------

==========================================  ================  ================  ==============
item                                        first tree        clock tree        global route
==========================================  ================  ================  ==============
setup WNS, worst corner                     -54.4 ps          -14.5 ps          -10.8 ps
setup TNS                                   -566 ps           -470 ps           -558 ps
hold WNS                                    -275.7 ps         +5.6 ps           +9.3 ps
hold buffers added                          1,590 (stopped)   5,993             16
cells (taps and fill aside)                 ..                108,997           109,660
cell area, macros aside                     ..                14,601 um2        14,656 um2
utilization, cells and macros               ..                49.0%             49.1%
global route overflow                       ..                ..                0
==========================================  ================  ================  ==============

Global routing with the M7 reservation in place found no overflow on any
layer. M2 and M3 are a quarter used, M7 0.14%::

    M2             1163418        307659           26.44%             0 /  0 /  0
    M3             1590352        406429           25.56%             0 /  0 /  0
    M7              686165           966            0.14%             0 /  0 /  0
    Total          7050615       1079184           15.31%             0 /  0 /  0

The worst setup endpoints after global routing are the hypothesis unit's
multiplier (``u_multiplier.sum``) and the scoring unit's offset and inlier
registers, at -10.8 ps. The hold buffers mostly sit on scan paths between
neighbouring flops of different branches and on the SRAM inputs, which need
50 ps of hold.

Not run here: sign-off timing with extracted parasitics, the shift mode's own
constraints, and the clock skew within each branch.
