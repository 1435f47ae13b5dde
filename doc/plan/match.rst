Matching and correspondences
----------------------------

The match array compares every loaded source descriptor with every loaded
target descriptor. It holds ``L`` source descriptors at a time, one in each
lane, while the target descriptors stream past all lanes at one row per cycle.
Such a group of ``L`` source rows is a batch. Each lane keeps the best and
second-best distance of its source descriptor, and a ratio test on the two
decides whether the match is accepted. The correspondence build turns every
accepted match into a correspondence as soon as its batch has finished, and
after the last batch the unit copies the correspondences into the target
descriptor memory, where the hypothesis unit reads its triples.

Matching, the build and the copy form one unit, ``match_array``, with one
``start`` and one ``done``. The lane count is its parameter ``LANES`` (``L``),
which must be 2, 4 or 8 so that it divides 256. The default is 4. The lanes
are ``match_lane`` instances, and the build and copy are in
``correspondence_build``.

Distance
~~~~~~~~

The distance between a source descriptor ``s`` and a target descriptor ``t``
is the sum of the 33 absolute bin differences, saturated to 10 bits::

    d(s, t) = min(|s[0] - t[0]| + ... + |s[32] - t[32]|, 1023)

Bins are the unsigned 7-bit fields of the descriptor word, so the sum is
formed exactly in 13 bits before it is saturated. Two normalized descriptors
are never more than 600 apart, so the saturation only acts on target
descriptors that the input stream delivered without normalization. Ingress
does not check them.

Best match and ratio test
~~~~~~~~~~~~~~~~~~~~~~~~~

For source row ``k`` the targets are taken in row order, 0 to ``T-1``. Best
and second best start at 1023, and each target ``j`` updates them as follows:

1. If ``d < best``, then ``second = best``, ``best = d`` and the best index
   becomes ``j``.
2. Otherwise, if ``d < second``, then ``second = d``.

Both comparisons are strict, so of two targets at the same distance the
earlier one stays best. The match is accepted if and only if::

    best * 256 <= cfg_ratio * second

where both sides are unsigned 18-bit products (``cfg_ratio`` is Q0.8). The RTL
evaluates the equivalent ``best <= (cfg_ratio * second) >> 8``. Note that a
source whose best distance stays at 1023 is never accepted, because
``cfg_ratio`` is at most 255. With a single target, second stays at 1023.

Correspondences
~~~~~~~~~~~~~~~

Each accepted source row ``k`` gives one correspondence, in increasing order
of ``k``. The point index ``p`` is field [240:231] of source descriptor row
``k``, and ``t`` is its best index. The correspondence is the position of
point ``p`` (bank ``p[1:0]``, row ``p[9:2]``, fields x, y, z) followed by the
position of target keypoint ``t``, written as correspondence row ``C`` in the
format of the specification, section Memory words. ``C`` then counts up by
one. Because there is at most one correspondence per source row, ``C`` never
exceeds ``K`` and therefore 256.

Correspondence order is batch order, then lane order, which is source row
order. The result is therefore the same for every lane count, and the
reference model (``model/match.py``) has no lane parameter.

When the last correspondence has been written, the unit copies correspondence
rows 0 to ``C-1`` into target descriptor rows 0 to ``C-1``. A copied row holds
the correspondence word in bits [77:0] and zeros above it. Target descriptor
rows from ``C`` on are not written. ``correspondence_count`` gives ``C`` from
``done`` until the next ``start``.

Only the loaded counts take part. Source rows from ``K`` on and target rows
from ``T`` on are never read, whatever a previous registration left in them.
If ``K`` or ``T`` is 0, no memory is read or written, ``C`` is 0 and ``done``
follows three cycles after ``start``.

Batches
~~~~~~~

Batch ``j`` holds source rows ``jL`` to ``jL+L-1``, and there are
``ceil(K/L)`` batches. In the last batch the lanes beyond row ``K-1`` are not
loaded and take no part. Each lane has two descriptor registers. The active
one is compared with the stream, and the next one is loaded by the unit while
the current batch streams, one source row per cycle. A batch starts when its
source descriptors are loaded and the previous batch has issued its last
target read. The lanes swap the next descriptor in when the batch's first
target arrives, so consecutive batches stream without a gap as long as ``T``
is at least ``L+4``. Below that, loading sets the pace and batches start
``L+4`` cycles apart.

The lane pipeline, counted from the cycle in which a target read is issued,
is shown below. Every lane works on the same target in the same cycle.

=====  ===================================================================
cycle  work
=====  ===================================================================
0      target descriptor read issued
2      read data on the bus, captured into the shared target register
3      33 absolute differences, 7 bits each
4      eight sums of four differences, 9 bits, bin 32 passed on alone
5      three sums of three, 11 bits
6      total of 13 bits, saturated to the 10-bit distance
7      best and second-best update, in one cycle
=====  ===================================================================

The update compares the registered distance with best and second best and
selects the new pair in the same cycle. For the first target of a batch both
are taken as 1023, so the previous batch's values need no clearing cycle.

When a batch's last target has been through the update, every lane copies
its best, second best, best index, point index and a valid bit into its
result registers in the following cycle. The next batch overwrites best and
second best from its first target on, which can be as early as that same
cycle when ``T`` is small. A lane keeps the point indexes of the two most
recent batches, because the next batch's descriptor replaces the active one
before the previous batch leaves the pipeline.

The result registers are always free when a batch finishes, because the build
takes ``L+1`` cycles to empty them and no batch finishes sooner than ``L+4``
cycles after the one before it. The RTL asserts this (``results_free``).

Correspondence build
~~~~~~~~~~~~~~~~~~~~

The build scans the result registers in lane order, one lane per cycle, and
passes each valid lane through a pipeline that takes one lane per cycle. The
ratio product is formed over three cycles as a tree of two-input sums. The
first cycle multiplies second best by each pair of ``cfg_ratio`` bits, the
second adds the pairs into two halves, and the third adds the halves and
keeps bits [17:8]. The next cycle compares best with that limit, and an
accepted lane issues its reads of the point bank and of the target keypoint.
The data arrives two cycles later and is written to the correspondence memory
in the cycle after that. The point banks and the target keypoint memory are
not used by matching, so the build runs while the next batch streams.

After the last batch the copy reads one correspondence row per cycle and
writes each one to the target descriptor memory three cycles after its read.

Cycle count
~~~~~~~~~~~

With ``start`` in cycle 0 and every row loaded (``K = T = 256``), the last
correspondence is written by cycle ``65,536/L + 2L + 20`` and ``done`` is
asserted at most ``C + 4`` cycles later. The term ``2L + 20`` is the loading
of the first batch (``L + 4``), the lane pipeline, the scan of the last batch
(``L``) and the build pipeline. If the last lane of the last batch is
rejected, ``done`` comes 3 cycles earlier.

===  ==================  ========================  =======================
L    matching, cycles    ``done``, ``C = 256``     plan budget
===  ==================  ========================  =======================
2    32,792              33,052
4    16,412              16,672                    16,500 and 300 (copy)
8    8,228               8,488
===  ==================  ========================  =======================

These figures come from the unit testbench (case 0 of
``tests/unit/match/run.sh``) and match the formula.

Control and reset
~~~~~~~~~~~~~~~~~

``start`` is taken only while the unit is idle. ``busy`` is high from the
cycle after ``start`` to the ``done`` cycle inclusive, and ``done`` is a
single cycle. ``keypoint_count``, ``target_count`` and ``cfg_ratio`` must not
change between ``start`` and ``done``.

A reset in mid-run aborts the registration. The unit returns to idle with no
``done``, and no memory request is issued from the cycle after ``rst`` is
asserted until the next ``start``. Memory contents written before the reset
stay as they are. One cycle of ``rst`` is enough for this unit.

Ports
~~~~~

The memory ports follow the common convention (request from flops, data two
cycles later). Every write enable and write data output of a memory that the
unit only reads is tied to 0.

==============================  =====  =====================================
port                            dir    use
==============================  =====  =====================================
``clk``, ``rst``                in     gated unit clock, synchronous reset
``start``                       in     unit control
``done``, ``busy``              out    unit control
``keypoint_count[8:0]``         in     ``K``
``target_count[8:0]``           in     ``T``
``cfg_ratio[7:0]``              in     ratio test, Q0.8
``correspondence_count[8:0]``   out    ``C``
``source_descriptor_*``         both   read rows 0 to ``K-1``
``target_descriptor_*``         both   read rows 0 to ``T-1``, then write
                                       rows 0 to ``C-1`` in the copy
``point_*``                     both   read, one bank per accepted match
``target_keypoint_*``           both   read, one row per accepted match
``correspondence_*``            both   write rows 0 to ``C-1``, then read
                                       them for the copy
==============================  =====  =====================================

Verification
~~~~~~~~~~~~

The unit testbench runs the RTL at 2, 4 and 8 lanes against the same
expected results from the reference model, and you run it with
``tests/unit/match/run.sh``. It checks every correspondence row, every copied
row, that target descriptor rows from ``C`` on are unchanged, ``C``, the
``done`` and ``busy`` protocol, that no request goes beyond row ``K-1`` or
``T-1``, and the cycle count above.

========================================  ===================================
cases                                     purpose
========================================  ===================================
``K = T = 256``, all or some accepted     full size, cycle count,
                                          ``C = 256``
``T`` from 1 to 16, ``K`` from 3 to 21    batches shorter than loading,
                                          lanes left out of the last batch
fewer targets than the run before         stale and planted rows past ``T``
                                          and ``K`` are never used
bins up to 127                            saturation of the distance
duplicate targets, ``cfg_ratio = 0``      ties keep the earlier target
``K = 57``, ``cfg_ratio = 255``           ``K`` not a multiple of any ``L``
``K = 0``, ``T = 0``                      nothing to match
reset in mid-run, then the same run       abort and restart
========================================  ===================================
