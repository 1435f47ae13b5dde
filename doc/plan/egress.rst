Egress
------

Egress writes the frame's results to the output stream in the record formats
that ingress accepts, so that a later registration can load them as its
candidate. It starts when scoring starts and sends the frame's keypoints and
their descriptors while scoring runs. It then waits for the pose and sends it
as the last record. The module is ``egress``.

Output order
~~~~~~~~~~~~

Every record is two beats, and every section starts with ``m_axis_tuser[2]``
set on its first beat and ends with ``m_axis_tlast`` set on its last beat.
``m_axis_tuser[1:0]`` carries the kind on every beat.

=======  ====  =========  =================================================
section  kind  records    contents of record ``k``
=======  ====  =========  =================================================
1        1     K          beat 0 [38:0] x, y, z of keypoint ``k``
2        2     K          beat 0 [125:0] bins 0 to 17, beat 1 [104:0] bins
                          18 to 32, of source descriptor row ``k``
3        3     1          the pose
=======  ====  =========  =================================================

Keypoint ``k`` is the point whose index is held in bits [240:231] of source
descriptor row ``k``. Its coordinates are bits [38:0] of that point's word in
the point banks. With ``K = 0`` sections 1 and 2 are left out, and the stream
holds the pose record alone.

The pose record carries the rotation entries row-major as ``R00`` to ``R22``
(Q1.14) and the translation as ``tx``, ``ty`` and ``tz``. The rotation,
translation, inlier and hypothesis fields are copied unchanged from the pose
inputs.

====  ========  ========================================================
beat  bits      field
====  ========  ========================================================
0     [127:0]   ``R00``, ``R01``, ``R02``, ``R10``, ``R11``, ``R12``,
                ``R20``, ``R21``, 16 bits each from bit 0
1     [15:0]    ``R22``
1     [63:16]   ``tx``, ``ty``, ``tz``, 16 bits each
1     [72:64]   inlier count
1     [84:73]   hypothesis index
1     [85]      pose valid
====  ========  ========================================================

Every bit that is not listed is driven as 0, on all three kinds.

Flow control
~~~~~~~~~~~~

``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast`` and ``m_axis_tvalid``
come from one output register. A beat is held unchanged while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low. A new beat is loaded
only into an empty register, in the cycle after the previous beat was
transferred, so any pattern of ``m_axis_tready`` passes every beat exactly
once. ``m_axis_tready`` then drives only the valid flop, which keeps its 445 ps
input budget clear of the state machine, which sees it only in the wait for
the last beat. The price is one idle cycle after every beat.

Egress reads one memory word at a time and keeps no copy of it. It relies on
the wrapper's read register, which holds the data until the next read of the
same memory returns, and issues the next read only once the beats that need
the data are in the output register. With ``m_axis_tready`` held high, a
keypoint record takes 8 cycles (a source descriptor read, then a point bank
read) and a descriptor record takes 5. The full output for ``K = 256`` takes
3,334 cycles from ``start`` to ``done`` when the pose is already there, far
less than scoring, so only the pose record (6 cycles) adds to the registration
time.

``pose_ready`` is a one-cycle pulse that may come at any time after
``start``, before or after sections 1 and 2 are sent. Egress remembers it, and
loads the pose record once sections 1 and 2 are in the stream. The pose inputs
must be stable from ``pose_ready`` until ``done``. ``done`` is a one-cycle
pulse in the cycle after the pose record's last beat is transferred.

Reset
~~~~~

``rst`` returns egress to idle with ``m_axis_tvalid`` low, and the top also
forces ``m_axis_tvalid`` low straight from the asserted reset. A beat that is
held at the reset is not sent again. A ``start`` while busy begins the output
again from section 1, and a beat that is then waiting in the output register
is still sent first.

Ports
~~~~~

================  ===================================================  ======  ======
case              contents                                             gaps    stalls
================  ===================================================  ======  ======
``overflow``      1,025 points with 304 keypoint flags, 257 target     40%     40%
                  keypoints and 257 target descriptors, beats before
                  the first section, a section after the load end
``same_cell``     40 consecutive points in one cell, then 300 more     0       0
                  in the same cell
``one_bucket``    1,024 points in cells that all hash to one bucket    0       20%
``framing``       a restart inside a section, a kind 3 section, a      30%     60%
                  ``tlast`` on beat 0, a repeated kind, an empty
                  section
``no_keypoints``  K = 0, so the output holds the pose record alone     10%     50%
``reset``         a reset in mid-traffic with ``s_axis_tvalid`` high,  20%     30%
                  then a new load from the middle of a section
``random_7``,     random counts, kind order, gaps, stalls, pose time   random  random
``random_8``      and cell shift
================  ===================================================  ======  ======

All eight cases pass. With the gaps and stalls set to zero, the ``overflow``
case loads in 3,344 cycles (3,083 beats accepted) and sends its 1,026 output
beats in 3,334 cycles. The testbench checks that no beat is accepted in the
reset cycle, that ``s_axis_tready`` is low outside a load, and that no beat is
accepted after ``done``, and that egress gives ``done`` exactly in the cycle
after the last output beat. It does not cover a reset during the output or a
``start`` while a unit is busy.
