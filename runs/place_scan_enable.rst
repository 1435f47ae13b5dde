Placement stalled on the scan enable net
========================================

The first placement of the full RTL (125,244 cells after synthesis, 15,332
scan flops) stopped making progress in timing-driven global placement. The
first non-virtual repair inside ``3_3_place_gp`` printed its header and its
first line, and nothing more in 22 minutes::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 248, overflow: 0.634, keep resizer changes at: 1, HPWL: 525852709
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    117152

At that point ``scan_swap.tcl`` had tied the SE pin of every scan flop straight
to ``scan_en``, a net of more than 15,000 pins. To confirm the cause,
``repair_design`` was run alone on ``3_2_place_iop.odb`` at the slow corner
with 2 threads, once as placed and once with the SE pins disconnected.

===============================  ==========================================
SE pins                          ``repair_design``
===============================  ==========================================
on ``scan_en`` (15,332 pins)     no progress line after 10 minutes, stopped
disconnected                     75 s, 1,375 buffers in 565 nets
===============================  ==========================================

Fix: the swap leaves SE open, and the stitch after global placement connects
it through a two-level tree. Each chain gets one ``BUFx12f`` on ``scan_en``,
which drives one ``BUFx4f`` for every 64 or so of the chain's flops, placed at
the centre of its group. No net of the tree then has more than about 64 pins,
and detailed placement legalizes the buffers. The figures after the fix are in
the record of the first complete placement.
