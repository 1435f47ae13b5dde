Clock tree trial: leaves balanced in measured rounds
====================================================

The closure run's tree (run ``closure_route``, hook of commit 8fd31b7) still failed five branch bars and the
global skew bar of the own clock check at the slow corner. Two causes showed in its paths. First, a BUFx4
delay stage ahead of a leaf added 25 to 57 ps, not the 14 ps that the hook assumed, because the stage also
takes the slow edge of the net above it, so early leaves were pushed past the branch's target. Second, the
earliest registers of the gather and feature branches hang directly on level-2 tree nets that also drive
further buffers. Those nets were skipped, since a delay ahead of their buffer would move a whole subtree, and
their registers stayed 40 ps ahead of the rest of the branch::

    clkbuf_3_1__f_gather_clk/Y   399.7 ^
    clkbuf_delay_115/Y (BUFx4)   456.8 ^   57.1 ps for one stage planned at 14 ps
    clkbuf_leaf_3_gather_clk/Y   489.7 ^

Both trials start from the closure run's ``3_place.odb`` on 4 threads. The first adds one stage per round and
measures the stage from the leaves that moved; the second also puts a delay ahead of the registers of each
mixed tree net (not ahead of its buffer) and sizes the SRAM chains in up to six rounds instead of four. Both
use the flow SDC in which the scan inputs have the shift mode's 7 ns bound, so hold repair reaches the chains'
first flops.

Own clock check on ``4_cts.odb`` at the slow corner (``make check-clocks-cts-slow CHECK_CTS_ODB=...``):

=============================  ====================  ====================  ====================
figure                         ``closure_route``     ``cts_leafround``     ``cts_leafround2``
=============================  ====================  ====================  ====================
delay stages on leaves         271 + 12              137 + 11              155 + 19
insertion, mean / max          414.8 / 450.7 ps      407.7 / 444.5 ps      419.6 / 455.8 ps
global skew (bar 89.0)         102.3 ps              96.1 ps               61.4 ps
egress branch (bar 44.4)       50.8 ps               53.2 ps               44.0 ps
feature branch                 75.9 ps               69.3 ps               39.5 ps
gather branch                  85.1 ps               72.9 ps               40.5 ps
ingress branch                 84.4 ps               58.5 ps               28.3 ps
match branch                   61.1 ps               60.1 ps               30.8 ps
scoring branch                 43.1 ps               43.1 ps               38.5 ps
SRAM pins, worst (bar 11.2)    -11.3 ps              -12.5 ps              -10.4 ps
hold buffers in the tree step  2,822                 1,814                 604
worst setup / hold, estimate   +7.9 / -46.5 ps       -12.3 / +7.4 ps       +8.0 / +7.4 ps
=============================  ====================  ====================  ====================

The second trial passes every slow-corner item except the insertion bar (455.8 ps against 440 ps, on the
feature branch, which the branch balancing lifted to the latest branch). At the fast corner its global skew is
48.2 ps (bar 89.0), and six branches are 25.5 to 45.7 ps wide against the fast bar of 16.9 ps, because the
leaves are balanced at the slow corner only. The second trial's hook is that of commit 08be5c4; the first
trial's was an intermediate version of it. Its global route was started and stopped to free memory for the
closure run's ECO, so no routed database has this tree yet.

Wide leaf nets
--------------

The sign-off of run ``closure_route`` reads 129.4 ps of clock slew at TT on 42 egress flops. The egress
tree's leaf buffers stand 64 to 135 um from the registers that they drive (``clknet_4_7__leaf_egress_clk``:
7 flops at x 259 to 263 um, driver at x 160.8 um), so the slew comes from the wire ahead of the registers.
The hook now cuts the registers of each clock net into runs of at most 40 um in x, and gives each run a BUFx8
at its centre where there are several runs or where the run lies more than 40 um from the driver, ahead of
the leaf balancing. Trial ``cts_split2`` (same placement, 6 threads) put 14 such buffers on 11 nets:

===============================================  ====================  ====================
figure                                           ``cts_leafround2``    ``cts_split2``
===============================================  ====================  ====================
worst register clock pin slew, slow (probe)      168.0 ps (65 > 60)    59.8 ps (0 > 60)
insertion, mean / max                            419.6 / 455.8 ps      428.1 / 466.5 ps
global skew (bar 89.0)                           61.4 ps               61.1 ps
widest branch (bar 44.4)                         44.0 ps (egress)      42.3 ps (egress)
worst setup / hold, estimate                     +8.0 / +7.4 ps        -11.2 / +6.8 ps
===============================================  ====================  ====================

The slew figure is from a probe script (not part of the flow) that reads every flop's clock pin slew at the
slow corner on ``4_cts.odb`` with placement parasitics. In the first column it was read on the closure run's
own ``4_cts.odb`` (168.0 ps, 65 pins over 60 ps, same worst pin), and was not read on
``cts_leafround2``. The insertion bar still
fails, and setup after the tree is 11.2 ps short on the estimate, which the global route's repair and the
ECO have to recover. No routed database has this tree yet.
