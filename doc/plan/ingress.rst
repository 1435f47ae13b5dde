Ingress
-------

Ingress owns the input stream during the load phase. After a start it clears
the cell directory, then takes one 128-bit beat per cycle and writes what the
beats carry into the point banks, the cell directory, the target keypoint and
target descriptor memories, and the index field of the source descriptor rows.
It never stalls once the clear is over, so the load runs at the rate at which
the stream source delivers beats. The module is ``ingress`` and its only
configuration input is ``cfg_cell_shift``.

Records and sections
~~~~~~~~~~~~~~~~~~~~

Every record is two beats. The field layouts are those of the memory words, so
a record's beat 0 can be written to its memory without rearrangement.

====  ==================  ===========================  ======================  ==========
kind  record              beat 0                       beat 1                  capacity
====  ==================  ===========================  ======================  ==========
0     point               [75:0] x, y, z, nx, ny, nz,  reserved                1,024
                          keypoint flag (as the point
                          word)
1     target keypoint     [38:0] x, y, z               reserved                256
2     target descriptor   [125:0] bins 0 to 17         [104:0] bins 18 to 32   256
3     pose                output only                  output only             none
====  ==================  ===========================  ======================  ==========

Ingress ignores every bit that the table does not list. A section is the run
of beats from a beat with ``s_axis_tuser[2]`` set up to and including the next
beat with ``s_axis_tlast`` set. The section's kind is ``s_axis_tuser[1:0]`` of
its first beat, and the kind bits of its later beats are ignored. Inside a
section the beats pair into records in arrival order, starting with the
section's first beat as beat 0 of its first record.

The load ends when a section of each of kinds 0, 1 and 2 has ended with
``tlast``. The section that completes this set is the last one that ingress
accepts. ``s_axis_tready`` falls in the cycle after its ``tlast`` beat, and
ingress accepts nothing more until the next start. A load whose stream never
completes the set never ends, and only a core reset leaves it, because the
register file refuses a new start while the engine is busy.

Points and the cell directory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Point records are numbered ``p`` in arrival order from 0, counting only the
records that are stored. Point ``p`` is written to bank ``p[1:0]``, row
``p[9:2]``, with fields [75:0] copied from beat 0. Its bucket ``b`` is found by
the cell hashing rule from x, y and z and ``cfg_cell_shift``. The point's next
field is the old directory entry of ``b`` (bit 86 is the old entry's valid bit
and bits [85:76] its head), and directory entry ``b`` is rewritten as
``{1'b1, p}``. Each bucket's chain therefore lists its points from the newest
to the oldest, and the last point of a chain has its next-valid bit clear.

The directory read of an insert is issued in the cycle after beat 0 reaches
the input register, and the directory write in the cycle after beat 1 reaches
it. The written word does not depend on the read, so the write always lands
before the next insert's read, even when consecutive points fall in one
bucket. No bypass is needed for this reason. The read data is taken two cycles
after the read and goes into the point word, which is written three cycles
after beat 1 reaches the input register.

The directory is cleared at the start of every load by 256 writes of zero, one
a cycle, to rows 0 to 255 in order. ``s_axis_tready`` stays low during the
clear.

Keypoints and target records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stored point with its keypoint flag set is the frame's ``k``-th keypoint,
with ``k`` counted from 0 in point order. For ``k`` below 256, source
descriptor row ``k`` is written with ``p`` in bits [240:231] and zero in every
other bit. Flags beyond the 256th are counted in ``keypoint_flags_seen`` and
otherwise ignored. The feature unit later fills in the bins of the same rows.

Target keypoint records are written to target keypoint rows 0, 1, 2 and so on
in arrival order, as beat 0 bits [38:0] with the upper bits zero. Target
descriptor records are written to target descriptor rows in the same way, as
the word ``{beat 1 [104:0], beat 0 [125:0]}`` with bits [255:231] zero.

Capacity and dropped beats
~~~~~~~~~~~~~~~~~~~~~~~~~~

A record whose memory already holds its capacity is not stored, and the
overflow bit of its kind is set. Ingress stores nothing more of that kind in
the load, because the count of a kind is kept across sections.

The stream may break the framing above, and ingress then behaves as follows.

- A beat that arrives while no section is open and has ``tuser[2]`` clear is
  dropped. This is how ingress finds its place after a reset, and at the start
  of every load, since no section is open then.
- A beat with ``tuser[2]`` set always opens a new section, even inside an open
  one. A record that is only half received at that point is dropped. A
  section closed this way does not count as ended.
- A section of kind 3 is dropped whole and never counts toward the end of the
  load.
- A section of a kind that has already ended is taken like the first one of
  that kind, and its records continue that kind's numbering.
- A ``tlast`` on beat 0 of a record ends the section and drops that beat.

``dropped_beats`` counts every accepted beat that is not part of a stored
record, and stops at 65,535. With ``A`` beats accepted and ``R`` records
stored in a load, it equals ``min(A - 2R, 65535)``.

Cycle budget
~~~~~~~~~~~~

``busy`` rises in the cycle after ``start``. The clear takes the next 256
cycles, and ``s_axis_tready`` is high from the 257th cycle after ``start``.
``done`` is a one-cycle pulse 5 cycles after the beat that ends the load was
accepted, one cycle after the last memory write. With no gaps in the stream,
a load of ``B`` beats takes ``B + 261`` cycles from ``start`` to ``done``. The
full-size load of 1,024 points, 256 target keypoints and 256 target
descriptors (3,072 beats) thus takes 3,333 cycles against its budget of
4,000.

Reset
~~~~~

``rst`` returns ingress to idle with every count, overflow bit and
``dropped_beats`` at zero and ``s_axis_tready`` low. The top forces
``s_axis_tready`` low straight from the asserted reset, so no beat is accepted
in the cycle in which the reset is asserted. A load that a reset interrupts is
lost, and the next load finds its place at the next section start. A
``start`` while busy begins the load again in the same way.

Ports
~~~~~

The memory ports follow the common convention (``_ce``, ``_we``, ``_addr``,
``_wdata``, ``_rdata``) and are listed here by memory only.

==========================  =========  =================================================
port                        direction  use
==========================  =========  =================================================
``clk``, ``rst``            in         gated core clock, synchronous reset
``start``                   in         one-cycle pulse that begins a load
``done``, ``busy``          out        end of the load, load in progress
``s_axis_tdata[127:0]``     in         beat data
``s_axis_tvalid``           in         beat valid
``s_axis_tready``           out        from a flop, low in reset, idle and clear
``s_axis_tlast``            in         last beat of a section
``s_axis_tuser[2:0]``       in         [1:0] record kind, [2] first beat of a section
``cfg_cell_shift[3:0]``     in         cell side ``2**cfg_cell_shift`` cm
point (4 banks, 128 bits)   out        writes only
directory (32 bits)         out, in    clear, then a read and a write per point
source_descriptor (256)     out        keypoint index rows, writes only
target_keypoint (64)        out        writes only
target_descriptor (256)     out        writes only
==========================  =========  =================================================

The status outputs come from flops. They are zero from ``start`` until the
records arrive, and hold their values from ``done`` until the next ``start``.

================================  ===============================================
output                            value
================================  ===============================================
``point_count[10:0]``             points stored (N, at most 1,024)
``keypoint_count[8:0]``           keypoints with an index row (K, at most 256)
``keypoint_flags_seen[10:0]``     keypoint flags among the stored points
``target_keypoint_count[8:0]``    target keypoints stored (at most 256)
``target_descriptor_count[8:0]``  target descriptors stored (at most 256)
``target_count[8:0]``             T, the smaller of the two target counts
``overflow[2:0]``                 [0] points, [1] target keypoints, [2] target
                                  descriptors
``dropped_beats[15:0]``           beats accepted and not stored, saturating
================================  ===============================================
