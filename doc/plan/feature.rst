Feature unit
------------

The feature unit (``feature_unit``) computes the 33-bin FPFH of every keypoint
of the frame and writes it into the keypoint's source descriptor row. For
keypoint ``k`` it reads row ``k`` for the point index ``p``, gathers the
neighbors of ``p``, and then gathers the neighbors of each of those
neighbors in turn. Every gather yields one SPFH, the pair counts of one query
point against its own neighbors. The SPFH of a neighbor is recomputed each
time it is needed and never stored. The unit weights the SPFHs into 33 sums,
normalizes each feature to 100 and writes row ``k`` back as
``{p, bins}``.

The pair features follow PCL's ``computePairFeatures`` with one change that
sets the hardware: a bin is chosen by comparing integer products against
fixed edges, so no angle, square root or division is formed for a pair. The
pair pipeline (``feature_pair``) takes one pair every second cycle, which lets
each of its multipliers serve two stages. A queue of nine items in front of it
takes the items that the gather delivers at up to one a cycle. The
normalization (``feature_divider``) gives one bin a cycle.

Ports
~~~~~

=================================  =====  ====================================================
port                               dir    function
=================================  =====  ====================================================
``clk``, ``rst``                   in     unit clock, synchronous reset
``start``, ``done``, ``busy``      both   phase control
``keypoint_count[8:0]``            in     ``K``, values above 256 are taken as 256
``query_valid``, ``query_ready``   both   query handshake to the grid gather
``query_index[9:0]``               out    point index of the query
``item_*``                         in     items from the grid gather (Grid gather, Ports)
``source_descriptor_*``            both   source descriptor memory, row reads and writes
=================================  =====  ====================================================

``query_valid``, ``query_index`` and the memory's ``ce``, ``we`` and
``addr`` come from flops. The write data comes straight from the sums, which
hold still from the write request until the write has been taken. The item
inputs go into the queue without an input register, because the gather drives
them from flops.

Operation
~~~~~~~~~

After ``start`` the unit reads row 0 and offers ``p`` as the keypoint query.
The items of that gather give the neighbor list of ``p`` (up to 16 indices)
and ``k_p``, the neighbor count. When the counts of the keypoint's own gather
have been copied to the snapshot, the unit offers one query per neighbor, back
to back as the gather takes them. The index of keypoint ``k + 1`` is read while
keypoint ``k`` is in progress, and its query is offered as soon as the last
neighbor query of ``k`` has been taken. The weighting and normalization of
keypoint ``k`` therefore overlap the first gather of keypoint ``k + 1``.

Every item enters the queue in the cycle after it arrives. On the way in, the
unit subtracts the coordinates of the gather's query point, keeps the low 9
bits of each offset, and rounds the normal as in step 1 of the pair features.
The query item of a gather (``item_first``) loads the query normal of the
pairs that follow when it leaves the queue. Every other item forms one pair
and enters the 18-stage pair pipeline. At the pipeline output the three bins
of a pair increment three of 33 five-bit counters, and a further counter
counts the pairs of the gather. One cycle after the last pair of a gather the
counts are copied to a snapshot register and the counters are cleared. The
snapshot is multiplied by a weight and added to the sums over the next 12
cycles, one bin of each feature a cycle after the first products. The weight
is chosen as follows:

* A neighbor's counts are weighted by ``R(k_j)``.
* The keypoint's own counts wait in the counters until the sums are free.
  They are then copied with a weight of 4096 and replace the sums.

When every neighbor of the keypoint has been added, the 33 sums run through
the divider in bin order, one a cycle, and the sums shift as one chain. Each
quotient enters the tail of the chain 8 cycles after its sum left the head,
so after 41 shifts every sum holds its own bin in its low 7 bits. The write of
row ``k`` is on the port 2 cycles after the last shift, and the sums are free
once it has been taken. A finished row is written ahead of a pending index
read.

The neighbor queries of a keypoint are not offered before its own counts have
been copied. This interlock keeps the neighbor items out of the counters while
the own counts wait for the previous keypoint's row to be written.

Item queue
~~~~~~~~~~

An entry of the queue holds 54 bits:

========  ======================================================
bits      field
========  ======================================================
[26:0]    offset from the query point, 9 bits each of x, y, z
[50:27]   rounded normal, 8 bits each of x, y, z
[51]      ``item_first``
[52]      ``item_last``
[53]      the item belongs to the keypoint's own gather
========  ======================================================

At most one item leaves the head of the queue in a cycle, by these rules:

* A query item leaves at once, unless it is also the last item of its gather.
* Any other item leaves only in phase 0 of a free-running two-cycle phase,
  because the shared units of the pair pipeline need every pair on one phase.
  A query item without neighbors takes this path as an empty pair, so that its
  end reaches the counters.
* A last item leaves only 13 cycles or more after the previous last item, so
  that the snapshot of a gather has been added before the next one is copied.

The queue never holds more than nine items. The gather emits at most 17 items
a query, at up to one a cycle, and takes at least 33 cycles a query. Pairs
leave every second cycle from the second or third cycle after the query item,
so at most nine items wait when the last one arrives, and the last pair of a
query has left by the cycle in which the next query item arrives. The
gather's one pause between the items of a query comes only when the next
query has already been taken, and that query's items then arrive later still.
The end spacing holds back only a gather of six or fewer neighbors that follows a long
one, and its items fit in the queue. Assertions in ``feature_unit`` check that
the queue never overflows and that no snapshot is copied while the previous
one is being added.

Pair pipeline
~~~~~~~~~~~~~

The pipeline computes the steps in the table of Pair features below in 18
stages. Pairs enter two or more cycles apart and always on one phase, so two
stages that are an odd number apart never hold a pair at the same time. Each
shared unit in the table serves two such stages. The first bank and the 12-bit
multiplier take operands that were chosen a stage early into registers in
front of them, and the other units select by a copy of the later stage's
valid bit. The registers behind the multipliers are shared in the same way.
The stage given is the one whose register takes the result.

=======================================  ===============================  =============================
shared unit                              first use (stage)                second use (stage)
=======================================  ===============================  =============================
nine multipliers, 8 or 9 bits            ``ns_i nt_j`` for ``X`` and      terms of ``As``, ``At``
                                         ``ns x nt`` (2)                  and ``L`` (3)
three multipliers, 10 bits               terms of ``D`` (5)               ``A*A``, ``U*U``, ``Q*Q`` (8)
one multiplier, 12 bits                  ``r(Q*Q, 6) * v`` for ``W``      ``y*y`` for ``Y`` (12)
                                         (11)
the five tests of ``bin``                phi (10)                         alpha (11)
one multiplier, 17 by 8 bits             ``C_1`` or ``C_2`` times         ``C_3`` or ``C_4`` times
                                         ``Y + W`` (15)                   ``Y + W`` (16)
=======================================  ===============================  =============================

``A*Q`` has a multiplier of its own (stage 8), and ``G_5`` a test of its own
(stage 15). A pair needs only three theta tests, ``G_1``, ``G_3`` and ``G_5``
when ``Q >= 0`` and ``G_2`` and ``G_4`` otherwise, so the shared multiplier
takes its constant by the sign of ``Q``. Each of its products is compared with
``256 W`` in the following stage. The bins leave the pipeline from stage 18.

Pair features
~~~~~~~~~~~~~

For a pair, ``s`` is the query point and ``t`` the neighbor. In the table,
``r(v, n)`` is ``v`` shifted right by ``n`` with the specification's half-up
rounding, ``lim(v, m)`` limits ``v`` to the range ``-m`` to ``m``, and products
of vectors are dot products unless marked as cross products. All values are
integers, and the steps are carried out in order.

====  ================================================================  ==========================
step  computation                                                       range
====  ================================================================  ==========================
1     ``ns = r(normal of s, 5)``, ``nt = r(normal of t, 5)``            -64 to 64 a component
2     ``d = pt - ps``, and if ``d = 0`` the bins are 5, 5, 5            -255 to 255 a component
3     ``m = |dx| | |dy| | |dz|`` (bitwise OR),                          largest ``|e|`` component
      ``e = d * 2**(8 - bits(m))``                                      128 to 255
4     ``L = e.e``, ``As = ns.e``, ``At = nt.e``, ``X = ns.nt``          ``L`` below 2**18
5     ``c = r(ns x nt, 5)`` (cross product), ``D = e.c``                ``c`` -256 to 256
6     if ``|At| > |As|``: ``a = -At``, ``b = -As``,
      else ``a = As``, ``b = At``
7     ``A = lim(r(a, 6), 511)``, ``B = lim(r(b, 6), 511)``,             10-bit signed
      ``Q = lim(r(X, 4), 511)``, ``U = lim(r(D, 7), 511)``
8     ``l = r(L, 8)``, ``V = max(0, 256 l - A*A)``, ``v = r(V, 6)``     ``l`` up to 762,
                                                                        ``v`` up to 3,048
9     phi bin ``= bin(A, r(A*A, 6), 4 l)``
10    if ``v = 0``: alpha bin and theta bin are 5, stop
11    alpha bin ``= bin(U, r(U*U, 6), v)``
12    ``y = lim(r(256 B - A Q, 6), 2047)``, ``Y = r(y*y, 8)``,          ``Y`` up to 16,369,
      ``W = r(r(Q*Q, 6) * v, 8)``                                       ``W`` up to 48,577
13    ``G_j = C_j (Y + W) >= 256 W`` for ``j`` = 1 to 5
14    ``n = G_1 + G_3 + G_5`` if ``Q >= 0``,
      else ``n = 3 + (1 - G_4) + (1 - G_2)``,
      theta bin ``= 5 + n`` if ``y >= 0``, else ``5 - n``
====  ================================================================  ==========================

``bits(m)`` is the bit length of ``m`` (8 for 128 to 255). The function
``bin(w, q, E)`` counts ``n``, the number of odd ``k`` from 1 to 9 with
``121 q >= k*k E``, and gives ``5 + n`` for ``w >= 0`` and ``5 - n`` for
``w < 0``. The theta constants are ``C_j = round(256 cos^2(j pi / 11))``:

=====  =====  =====  =====  =====
C_1    C_2    C_3    C_4    C_5
=====  =====  =====  =====  =====
236    181    110    44     5
=====  =====  =====  =====  =====

The terms map onto PCL's features as follows. Step 6 is PCL's choice of
``u``, the normal that makes the smaller angle with the offset. With
normals of length 64, ``A / (16 sqrt(l))`` is phi (the cosine between ``u``
and ``d``), ``v`` is ``|d x u|^2`` on the scale of ``A*A``, and ``U / sqrt(v)``
is alpha. For theta, ``y`` is ``w.n2`` and ``Q sqrt(v)`` is ``u.n2``, both
times the same positive factor. Step 13 tests the angle of ``(Q sqrt(v), |y|)``
against ``j pi / 11``, and step 14 unfolds it into the 11 sectors of
``[-pi, pi]``. The edges of all three features are the odd multiples of
1/11 (or of ``pi/11``), which is why only the five odd ``k`` appear.

The offset is scaled in step 3 because every feature depends only on the
direction of ``d``. With the largest component always 128 to 255, the fixed
shifts of steps 7, 8 and 12 lose the same relative precision for a
neighbor 5 cm away as for one 2 m away. Normals are rounded to 64 per unit
in step 1 to keep every multiplier at 12 by 12 bits or less. The limits of
step 7 are never reached by normals of unit length, and they only bound the
widths when a normal is not.

As in PCL, ``v = 0`` means that ``d`` is parallel to ``u``, in which
case alpha and theta are undefined. PCL drops such a pair, but here it is
counted in the middle bin of alpha and theta so that every SPFH holds
``k_q`` pairs in each feature. The same holds for ``d = 0``, which happens only
for two points at one position.

SPFH and FPFH
~~~~~~~~~~~~~

``S_q[f][b]`` is the number of pairs of query ``q`` whose feature ``f``
lies in bin ``b``, where ``f`` = 0, 1, 2 is alpha, phi, theta. Each feature of
``S_q`` sums to ``k_q``, the number of neighbors of ``q``. With ``N(p)`` the
neighbors of keypoint ``p``, the unit forms

* ``R(k) = floor((8192 + k) / (2 k))`` for ``k`` = 1 to 16, and ``R(0) = 0``,
* ``F[f][b] = 4096 S_p[f][b] + sum over j in N(p) of R(k_j) S_j[f][b]``,
* ``T = 4096 k_p + sum over j in N(p) of k_j R(k_j)``,
* ``H[f][b] = floor((200 F[f][b] + T) / (2 T))`` for ``T > 0``, and 0 when ``T = 0``.

Bin ``11 f + b`` of the descriptor is ``H[f][b]``. ``F`` is PCL's
``SPFH(p) + (1/k_p) sum SPFH(j)`` times ``4096 k_p``, with each SPFH taken
as counts over ``k_q``. The own term ``4096 S_p`` is exact. PCL's 1/distance weights are left out. ``T`` is the same for all
three features, because each pair falls in exactly one bin of each. A keypoint
without neighbors gets 33 zero bins. ``F`` and ``T`` stay below 2**18, and the
quotient is at most 100.

The values of ``R``, and of ``k R(k)`` that ``T`` adds, are:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
k      1      2      3      4      5      6      7      8      9      10     11     12     13     14     15     16
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
R      4096   2048   1365   1024   819    683    585    512    455    410    372    341    315    293    273    256
k R    4096   4096   4095   4096   4095   4098   4095   4096   4095   4100   4092   4092   4095   4102   4095   4096
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Cycle budget
~~~~~~~~~~~~

A keypoint costs the latency of its own gather and one gather period per
neighbor. The own gather's pairs leave the queue at one every second cycle,
and its last pair reaches the sums and lets the first neighbor query be
offered about ``2 k_p + 23`` cycles after its query item. With a gather of
``4 + e`` cycles whose query item appears at cycle ``e + 14``, the unit takes
about ``e + 2 k_p + 37 + k_p (4 + e)`` cycles a keypoint. The worst case,
``e = 60`` and ``k_p = 16`` throughout, gives 1,153 cycles, within the 1,170
of the feature phase budget.

The weighting of the last neighbor, the normalization and the write of a
keypoint take about 57 cycles after that neighbor's last pair has left the
pipeline, and run during the next keypoint's own gather. At ``e = 60`` they
end about 8 cycles before that gather's counts are ready. They can delay the
next keypoint only when its gather is shorter.

Size and timing
~~~~~~~~~~~~~~~

The counts below come from yosys (``read_slang``, ``synth -booth -flatten``
with the Han-Carlson adder map, then ``dfflibmap`` and ``abc -D 860``
against the ASAP7 LVT slow-corner libraries). ``feature_pair`` was
synthesized alone in the same way, and the rest is the difference. Generic
``synth -flatten; stat`` on the same sources gives 20,423 cells. These are
estimates from synthesis alone, ahead of the flow.

====================================  ============  =======
block                                 ASAP7 cells   flops
====================================  ============  =======
pair pipeline (``feature_pair``)      9,684         1,209
queue, counters, sums and control     9,604         2,060
``feature_unit``                      19,288        3,269
====================================  ============  =======

A short OpenROAD run on the mapped netlist (global placement at 40%
utilization, ``repair_design``, then ``repair_timing``, with ideal clocks,
100 ps of input and output delay and no clock uncertainty) met 888.889 ps
with 0.21 ps of slack. It inserted 580 buffers and upsized 246 cells. The
tightest paths are the multipliers of the shared units, which is why their
operands are chosen a stage early. The run is no substitute for the flow's
timing.

Start, done and reset
~~~~~~~~~~~~~~~~~~~~~

``busy`` rises in the cycle after ``start`` and falls after the cycle in which
``done`` is high. ``done`` follows the write of the last row, and comes two
cycles after ``start`` when ``K`` is 0. A ``start`` while ``busy`` is high is
ignored. The unit reads only bits [240:231] of a row, so a second run over
rows that it has already written gives the same result.

A reset clears every control flop, the queue and the pair counters, and one
cycle of ``rst`` is enough for this unit. It drops the items and pairs in
flight and any pending query, read or write, and leaves ``busy``, ``done``,
``query_valid`` and ``source_descriptor_ce`` low from the first cycle after
the reset. Rows written before the reset keep their new value. The grid
gather must be reset at the same time, because items of a query issued before
the reset would otherwise be taken as the items of a new one.

Reference model
~~~~~~~~~~~~~~~

=======================================================  =======================================
function (``model/feature.py``)                          result
=======================================================  =======================================
``pair_bins(source, target)``                            alpha, phi and theta bin of one pair
``spfh(memories, query_index, config)``                  33 counts and the neighbor list
``descriptor(memories, point_index, config)``            33 bins of one keypoint
``features(memories, config)``                           descriptors of rows 0 to ``K - 1``
=======================================================  =======================================

The model takes its neighbor lists from ``gather.gather``, so a neighbor cut
by the walk's cut-off is missing from both.

Verification
~~~~~~~~~~~~

The unit test in ``tests/unit/feature`` builds five frames and their
expected rows with the model, and runs the RTL under Verilator against a
behavioural gather. That gather serves the model's neighbor lists, inserts a
pause of one cycle before about one item in eleven (at most one between the
items of a query, as the grid gather does), and takes the model's
``gather_cycles`` and ``item_cycles`` timing unless the table says otherwise.
Each frame runs once from reset and once more on the rows that were written,
and three of them also run after a reset in mid-run. Every row of the memory
is compared after each run, and the assertions are checked throughout. You run
it with ``python3 tests/unit/feature/run.py``, and you can give a build folder
as its argument.

==========  ==================================================================
frame       what it stresses
==========  ==================================================================
``random``  the default radius and about 13 neighbors a point, with a
            duplicate point, an isolated keypoint, normals along the offset
            and normals at the limits of their range
``wide``    radius 255 and cell shift 8, so offsets reach 255 cm
``dense``   more points in the radius than the 16 that a gather keeps
``short``   every gather at the shortest period of 33 cycles, so the queue
            fills and the end spacing holds gathers back
``slow``    every gather at the longest period of 64 cycles with nearly 16
            neighbors a point, close to the worst case of the cycle budget
==========  ==================================================================

The figures below come from that command. A cycle count runs from ``start``
to ``done`` of the first run of a frame.

==========  =========  =====================  ==================
frame       keypoints  neighbors of a point   cycles a keypoint
==========  =========  =====================  ==================
``random``  69         13.2                   919
``wide``    51         5.1                    413
``dense``   32         14.4                   1,080
``short``   64         13.0                   550
``slow``    32         15.3                   1,088
==========  =========  =====================  ==================
