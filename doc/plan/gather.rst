Grid gather
-----------

The grid gather unit (``grid_gather``) serves the feature unit with neighbor
lists. For a query point ``q`` it reads the 27 directory buckets around the
cell of ``q``, walks their chains across the four point banks, and tests each
point that it reads against the radius. The result is the 16 highest indices
among the points ``p != q`` that were read and whose squared distance from
``q`` is at most ``cfg_radius * cfg_radius``. The unit then emits the query
point and those neighbors in descending index order.

A gather never takes more than 64 cycles from taking a query to being ready
for the next, whatever the frame holds. A fixed walk schedule with a cut-off
gives this bound, and the same schedule defines which points are read, so the
reference model (``model/gather.py``) repeats it cycle by cycle. On a typical
frame (about 4 points per bucket) the walk reads about 95% of the points in
the 27 buckets before the cut-off.

Ports
~~~~~

=========================  =====  ===========================================
port                       dir    function
=========================  =====  ===========================================
``clk``, ``rst``           in     unit clock, synchronous reset
``cfg_radius[7:0]``        in     neighbor radius in cm
``cfg_cell_shift[3:0]``    in     cell side ``2**cfg_cell_shift`` cm
``query_valid``            in     a query is offered
``query_index[9:0]``       in     point index of the query
``query_ready``            out    the query is taken when valid and ready
``item_valid``             out    an item is on the item outputs
``item_first``             out    the item is the query point
``item_last``              out    the item is the last of its query
``item_index[9:0]``        out    point index of the item
``item_point[74:0]``       out    bits [74:0] of the item's point word
``item_count[4:0]``        out    neighbors of the query, valid with ``item_last``
``point_*``                both   the four point banks, read only
``directory_*``            both   the cell directory, read only
=========================  =====  ===========================================

Every item output comes from a flop. The feature unit must take an item in
every cycle in which ``item_valid`` is high, because there is no backpressure.
Each query gives one query item (``item_first``) followed by up to 16 neighbor
items. ``item_last`` is set on the last neighbor, or on the query item when
there is no neighbor. ``point_we`` and ``directory_we`` are tied low and the
write data is 0. The query index must be a loaded point (below ``N``).

The radius is registered and then squared, so ``cfg_radius`` must be stable
from two cycles before a query is taken until the query's last item. The
configuration is quasi-static during a run, which meets this.

Schedule of a query
~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the query is taken. The walk runs in walk
cycles ``w``, where walk cycle ``w`` is cycle ``4 + w``, and ends at walk
cycle ``e`` (at most 60).

=======================  =================================================
cycle                    work
=======================  =================================================
0                        query taken, ``query_ready`` falls
1                        query point read from bank ``q[1:0]``
3                        query word returns, coordinates and cell kept
4 to 3 + e               walk (directory reads from ``w = 0``, point reads
                         granted from ``w = 20``)
4 + e                    walk ends, ``query_ready`` rises
4 + e + 7                query point read again for its item
4 + e + 8 + k            neighbor ``k`` read again for its item
read + 3                 item on the outputs
=======================  =================================================

A gather therefore takes ``4 + e`` cycles, at most 64. The query item is on
the outputs at cycle ``e + 14`` and neighbor ``k`` at ``e + 15 + k``. The
emission issues no read in a cycle in which the next query's point is read
(its cycle 1), so one pause of a cycle can fall between two items.

The walk
~~~~~~~~

The 27 buckets are taken in a fixed order. With ``(cx, cy, cz)`` the cell of
``q`` as given in Cell hashing, bucket ``n`` (0 to 26) is the bucket of cell
``(cx + dx, cy + dy, cz + dz)`` with ``dx = n mod 3 - 1``,
``dy = (n / 3) mod 3 - 1`` and ``dz = n / 9 - 1``.

Twelve walk slots, numbered 0 to 11, carry the walks. A slot is free,
waiting or ready. A ready slot holds the index of the next point of its
chain. A slot that is granted a read waits for its word. A directory read
goes out in the cycle of its grant and its word returns two cycles later. A
point read goes out from a flop in the cycle after its grant, and its word
returns three cycles after the grant, so a chain step takes three cycles.
In each walk cycle the following rules apply in order:

#. The walk ends if ``w = 60``, or if all 27 directory reads have been granted
   and every slot was free at the start of the cycle. No read is granted from
   the end cycle on. Reads granted before it still go out and return, and
   their points are tested.
#. Each slot whose directory read was granted at ``w - 2``, or whose point
   read was granted at ``w - 3``, takes its word. A directory word with the
   head valid, or a point word with the next point valid, makes the slot ready
   with that index. Any other word frees the slot.
#. While buckets remain, the lowest-numbered free slot is granted the
   directory read of the next bucket.
#. From ``w = 20`` on, for each bank ``b``, the lowest-numbered ready slot
   whose index has ``[1:0] = b`` is granted a read of that point. That point
   is then counted as read.

A slot freed or made ready in step 2 takes part in steps 3 and 4 of the same
cycle. At the end of the walk every slot is freed.

Point reads start at walk cycle 20 to leave the banks to the emission of the
previous query, which overlaps the start of this one (see Overlap between
queries). The directory reads of the first twelve buckets fill the slots
before then.

The cut-off limits a walk to 14 point reads (one every three cycles from
walk cycle 20 to 59), far below the 1,024-step cap that the specification
sets for chain walks. The cut-off therefore serves as that cap, and no step
counter is built.

Radius test
~~~~~~~~~~~

For a point ``p`` that was read and is not ``q``, the differences
``d = p - q`` of the three coordinates are formed in 14 bits. The point is a
neighbor when ``dx*dx + dy*dy + dz*dz <= cfg_radius * cfg_radius``. The
hardware rejects a point early when any ``|d|`` exceeds 255, which changes no
result because that term alone exceeds any ``cfg_radius`` squared. The
squares are then 8-bit by 8-bit and their sum fits in 18 bits.

Each bank has its own test lane of three stages after the word returns:
magnitudes, squares, and the comparison. A sorting stage then orders the up
to four results of one cycle, and a merge stage adds them to a list of the 16
highest indices. The last word returns two cycles after the end cycle, so the
list is complete six cycles after it. Ties cannot occur, because every point
lies in exactly one chain and the 27 buckets are different.

A walk read of ``q`` itself is marked at issue, which is at the latest the
walk's end cycle, because the next query can replace the query index at the
end of that cycle.

Overlap between queries
~~~~~~~~~~~~~~~~~~~~~~~

``query_ready`` is high while the walk is idle, from the walk's end cycle on,
and low while ``rst`` is asserted. You can therefore hand over the next query
while the current one is still being emitted. The next query's point read and
directory reads then run beside the emission.

With ``E`` the end cycle of the current query, its emission reads end by cycle
``E + 24`` (one cycle is allowed for the pause). The next query is taken at
cycle ``E`` or later, and its first walk read goes out at its own cycle 25,
so the two never meet on a bank. The schedule of a query does not depend on
the query before it, and the result and cycle count of every query are those
of the model.

Size and timing
~~~~~~~~~~~~~~~

Most of the unit is the four test lanes and the merge, which must take four
neighbors in one cycle to keep up with four banks. The counts below come
from yosys (``read_slang``, ``synth -flatten``, then ``abc -D 889`` against the
ASAP7 RVT slow libraries with the flow's don't-use list). Generic
``synth -flatten; stat`` on the same sources gives 14,925 cells, 1,129 of them
flops. These are estimates from synthesis alone, ahead of the flow.

=======================  ============  ===========
block                    ASAP7 cells   share
=======================  ============  ===========
four test lanes          3,692         38%
neighbor list merge      2,793         29%
walk slots               2,369         24%
sort, emission, front    868           9%
``grid_gather``          9,722         1,364 um2
=======================  ============  ===========

A quick OpenROAD run on that netlist (global placement, ``repair_design``,
``repair_timing``, ideal clocks) met 888.889 ps with 27 ps of uncertainty and no
derate. It assumed 100 ps of input delay on read data and kept 150 ps after
the memory address and enable outputs for the top's phase multiplexer and the
macro setup. The point read of a walk goes out from a flop for this reason.
The run is no substitute for the flow's timing.

Reset
~~~~~

A reset frees every slot, empties the list of neighbors and drops the items
and reads that are in flight. ``item_valid`` falls at the first clock edge of
the reset, and the feature unit, which shares the reset, ignores an item in
the first reset cycle. The first query can be taken in the cycle after ``rst``
falls.

Reference model
~~~~~~~~~~~~~~~

=====================================================  ====================================
function                                               result
=====================================================  ====================================
``gather(memories, query_index, config)``              neighbor indices, descending
``gather_cycles(memories, query_index, config)``       ``4 + e``, cycles to the next query
``item_cycles(memories, query_index, config)``         cycles of the first and last item
``walk(memories, query_index, config)``                point reads in grant order, and ``e``
=====================================================  ====================================

Verification
~~~~~~~~~~~~

The unit test builds the memories of six frames with the model, drives the
queries into the RTL under Verilator, and compares every item (index, flags,
count, point word and cycle) with the model. It checks that the cycles between
two queries taken back to back equal ``gather_cycles`` and never exceed 64.
Two queries in every seven are offered late, one of them so that it is taken
during the previous emission, and the ``random`` frame has a reset of four
cycles in mid-traffic.
You run it from the top of the repository with
``python3 tests/unit/gather/run.py``.

=================  ==========================================================
frame              what it stresses
=================  ==========================================================
``random``         typical density, about 4 points in a bucket
``clustered``      all 1,024 points in one cell, one chain of 1,024
``one_bank``       every point in the 27 buckets of a query lies in bank 0
``far_chains``     queries at the end of long chains outside the radius
``dense``          every pair in radius, up to four neighbors in one cycle
``boundary``       points exactly on the radius and one step beyond it
=================  ==========================================================

The test prints these figures from the model. Points read is the mean per
query, against the points stored in its 27 buckets. A result is exact when it
equals the 16 highest in-radius indices of the whole frame.

==============  =======  ============  ================  =============
frame           queries  worst cycles  points read       exact results
==============  =======  ============  ================  =============
``random``      300      64            103.9 of 109.4    251
``clustered``   100      64            14 of 1,024       0
``one_bank``    100      64            40.0 of 96.7      11
``far_chains``  100      64            93.6 of 1,024     2
``dense``       100      64            94.6 of 1,024     100
``boundary``    100      64            110.6 of 144.4    56
==============  =======  ============  ================  =============

In the clustered frame a single chain is read at one point every three
cycles, so each query finds at most 14 neighbors. In the one-bank frame a
single bank serves every read, one a cycle.
