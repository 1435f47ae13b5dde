Lewis-PCR interface
===================

Lewis-PCR is driven through three ports. A DMA engine sends the frame and the
loop-closure candidate on the input stream ``s_axis``, the engine returns the
frame's keypoints, its descriptors and the best pose on the output stream
``m_axis``, and a CPU configures and starts the engine and reads its results
through the register port ``csr``. The streams run on the core clock ``clk``
(1.125 GHz) and the register port on ``reg_clk`` (250 MHz), which is
asynchronous to ``clk``. Each clock has its own active-low reset.

A registration is one pass of the phases of the specification (section
Phases). You set the configuration registers, write ``START``, send the three
input sections, take the output records, and wait for ``DONE`` or the
interrupt before you read the results.

Ports
-----

=====================  =====  =====  ===========  =============================================
port                   dir    width  clock        meaning
=====================  =====  =====  ===========  =============================================
``clk``                in     1      none         core clock, 888.889 ps
``rst_n``              in     1      async        core reset, active low
``reg_clk``            in     1      none         register clock, 4 ns
``reg_rst_n``          in     1      async        register reset, active low
``s_axis_tdata``       in     128    ``clk``      input beat
``s_axis_tvalid``      in     1      ``clk``      input beat valid
``s_axis_tready``      out    1      ``clk``      input beat accepted when high with tvalid
``s_axis_tlast``       in     1      ``clk``      last beat of a section
``s_axis_tuser``       in     3      ``clk``      [1:0] record kind, [2] first beat of a section
``m_axis_tdata``       out    128    ``clk``      output beat
``m_axis_tvalid``      out    1      ``clk``      output beat valid
``m_axis_tready``      in     1      ``clk``      output beat accepted when high with tvalid
``m_axis_tlast``       out    1      ``clk``      last beat of a section
``m_axis_tuser``       out    3      ``clk``      as ``s_axis_tuser``
``csr_req``            in     1      ``reg_clk``  register access request
``csr_we``             in     1      ``reg_clk``  1 for a write, 0 for a read
``csr_addr``           in     12     ``reg_clk``  byte address, [1:0] ignored
``csr_wdata``          in     32     ``reg_clk``  write data
``csr_ack``            out    1      ``reg_clk``  access done, one cycle
``csr_rdata``          out    32     ``reg_clk``  read data, valid with ``csr_ack``
``csr_irq``            out    1      ``reg_clk``  interrupt, active high level
``test_mode``          in     1      static       0 in functional use
``scan_en``            in     1      static       0 in functional use
``scan_in``            in     16     none         scan chain inputs
``scan_out``           out    16     none         scan chain outputs
=====================  =====  =====  ===========  =============================================

Both streams follow AXI4-Stream: a beat is transferred at a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both high. Tie ``test_mode``
and ``scan_en`` to 0 in functional use. With ``test_mode`` at 1 the reset
pins drive the internal resets directly, and with ``scan_en`` at 1 every clock
gate is open. The scan chains are stitched after synthesis, so ``scan_out``
is 0 in the RTL.

Stream records
--------------

Every record is two beats. ``tuser[1:0]`` gives the record kind and
``tuser[2]`` marks the first beat of a section. ``tlast`` marks the last beat
of a section, which is beat 1 of its last record. A section holds records of
one kind. Bits that the table does not list are ignored on input and are 0
on output.

====  =================  ==========================================  =========================
kind  record             beat 0                                      beat 1
====  =================  ==========================================  =========================
0     point              [75:0] as the point word: x, y, z, nx, ny,  reserved
                         nz, keypoint flag
1     target keypoint    [38:0] x, y, z                              reserved
2     target descriptor  [125:0] bins 0 to 17                        [104:0] bins 18 to 32
3     pose               R00 to R21, see below                       R22, t, inliers, see below
====  =================  ==========================================  =========================

The point fields lie as in the point word of the specification (section
Memory words): x in [12:0], y in [25:13], z in [38:26], nx in [50:39], ny in
[62:51], nz in [74:63] and the keypoint flag in [75]. Bin ``b`` of a
descriptor lies at ``[7b+6:7b]`` of the 231-bit word ``{beat 1 [104:0],
beat 0 [125:0]}``.

The pose record is sent on ``m_axis`` only. Its rotation entries are signed
Q1.14 and its translation is signed 16-bit in cm.

======  ==========  =================================================
beat    bits        field
======  ==========  =================================================
0       [15:0]      R00
0       [31:16]     R01
0       [47:32]     R02
0       [63:48]     R10
0       [79:64]     R11
0       [95:80]     R12
0       [111:96]    R20
0       [127:112]   R21
1       [15:0]      R22
1       [31:16]     tx
1       [47:32]     ty
1       [63:48]     tz
1       [72:64]     inlier count of the best hypothesis
1       [84:73]     index of the best hypothesis
1       [85]        pose valid
======  ==========  =================================================

Input stream
~~~~~~~~~~~~

``s_axis_tready`` is high only during the load phase, once the cell directory
has been cleared. The load ends when a section of each of kinds 0, 1 and 2
has ended with ``tlast``, and ``s_axis_tready`` falls in the cycle after that
``tlast`` beat. You may send the three sections in any order. A load that
never receives a section of each kind never ends, and ``BUSY`` reads 1 as long
as it waits. Only a core reset ends it, because a start is refused while
``BUSY`` is 1. The handling of
capacity overflow, of sections of kind 3 and of broken framing is given in
the ingress section of the specification.

Output stream
~~~~~~~~~~~~~

The engine sends three sections in this order: the frame's K keypoints as
kind 1 records, their K descriptors as kind 2 records, and the pose as one
kind 3 record. The first two are sent while scoring runs, and the pose
follows when scoring ends. With ``m_axis_tready`` held high, the first beat is
transferred 7 cycles after scoring starts, and the pose record's first beat 2
cycles after scoring ends or 2 cycles after the descriptor section's last
beat, whichever is later. Scoring starts and ends with the first and last
cycle that ``SCORING_CYCLES`` counts. With K = 0 the stream holds the pose
record alone. Each section starts with ``tuser[2]`` set on its first beat and
ends with ``tlast``, and ``tuser[1:0]`` carries the kind on every beat. The
output sections can be loaded as the candidate of a later registration. With
K = 0, add empty sections of kinds 1 and 2. The record contents are given in
the egress section of the specification. ``m_axis_tvalid`` stays high until
its beat is accepted, and the beat does not change meanwhile. The engine waits
as long as you hold ``m_axis_tready`` low, and ``REGISTRATION_CYCLES`` counts
that wait.

Register port
-------------

Access protocol
~~~~~~~~~~~~~~~

Every access is a request and a one-cycle acknowledge on ``reg_clk``.

#. You raise ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` and
   hold all four until you see ``csr_ack`` high at a rising edge.
#. The register file accepts the request at the first rising edge of
   ``reg_clk`` at which ``csr_req`` is high, ``csr_ack`` is low and the
   register domain is out of reset. A write takes effect at that edge, and
   the read data are taken at that edge.
#. ``csr_ack`` is high for the one cycle after the accepting edge. For a read,
   ``csr_rdata`` holds the data in that cycle. For a write it is 0.
#. The register file ignores ``csr_req`` in the acknowledge cycle. You may
   drop ``csr_req`` after the edge that ends it, or keep it high with the next
   access. An access therefore takes two ``reg_clk`` cycles at best.

Unmapped addresses read as 0 and ignore writes, and they are acknowledged
like any other. Address bits [1:0] are ignored, and every register is 32 bits
wide. Fields that the map does not list read as 0.

Register map
~~~~~~~~~~~~

Access codes: RO read only, RW read and write, W1 write 1 to act (reads
return 0). A configuration register marked RW*
ignores writes while ``STATUS.BUSY`` is 1, and the write is acknowledged all
the same.

=======  ===========================  ======  ============  ==================================================
address  name                         access  reset         fields
=======  ===========================  ======  ============  ==================================================
0x000    ``ID``                       RO      0x4C504352    [31:0] identification, "LPCR" in ASCII
0x004    ``CAPABILITY``               RO      0x00000002    [3:0] match lanes L
0x008    ``CONTROL``                  RW*     0             [0] ``START`` (W1, reads 0), [1] ``EARLY_ABORT``
0x00C    ``STATUS``                   RO      0x00000001    [0] ``BUSY``, [1] ``DONE``, [2] ``POSE_VALID``,
                                                            [3] ``POINT_OVERFLOW``,
                                                            [4] ``TARGET_KEYPOINT_OVERFLOW``,
                                                            [5] ``TARGET_DESCRIPTOR_OVERFLOW``,
                                                            [6] ``KEYPOINT_OVERFLOW``
0x010    ``INTERRUPT_STATUS``         RO      0             [0] ``DONE``
0x014    ``INTERRUPT_ENABLE``         RW      0             [0] ``DONE``
0x018    ``INTERRUPT_CLEAR``          W1      0             [0] ``DONE``
0x020    ``RADIUS``                   RW*     120           [7:0] ``cfg_radius``
0x024    ``CELL_SHIFT``               RW*     7             [3:0] ``cfg_cell_shift``
0x028    ``RATIO``                    RW*     230           [7:0] ``cfg_ratio``
0x02C    ``INLIER_THRESHOLD``         RW*     400           [15:0] ``cfg_inlier_threshold``
0x030    ``HYPOTHESIS_COUNT``         RW*     2048          [11:0] ``cfg_hypothesis_count``
0x034    ``SEED``                     RW*     0x1ACE5EED    [31:0] ``cfg_seed``
0x038    ``EDGE_TOLERANCE``           RW*     26            [7:0] ``cfg_edge_tolerance``
0x03C    ``MIN_EDGE``                 RW*     400           [15:0] ``cfg_min_edge``
0x040    ``R00``                      RO      0             [15:0] R00, sign-extended to [31:0]
0x044    ``R01``                      RO      0             as ``R00``
0x048    ``R02``                      RO      0             as ``R00``
0x04C    ``R10``                      RO      0             as ``R00``
0x050    ``R11``                      RO      0             as ``R00``
0x054    ``R12``                      RO      0             as ``R00``
0x058    ``R20``                      RO      0             as ``R00``
0x05C    ``R21``                      RO      0             as ``R00``
0x060    ``R22``                      RO      0             as ``R00``
0x064    ``TX``                       RO      0             [15:0] tx, sign-extended to [31:0]
0x068    ``TY``                       RO      0             as ``TX``
0x06C    ``TZ``                       RO      0             as ``TX``
0x070    ``INLIERS``                  RO      0             [8:0] inliers of the best hypothesis
0x074    ``BEST_HYPOTHESIS``          RO      0             [11:0] index of the best hypothesis
0x078    ``REJECTED``                 RO      0             [11:0] hypotheses whose triple was rejected
0x080    ``POINT_COUNT``              RO      0             [10:0] points stored (N)
0x084    ``KEYPOINT_COUNT``           RO      0             [8:0] keypoints with a descriptor row (K)
0x088    ``KEYPOINT_FLAGS``           RO      0             [10:0] keypoint flags among the stored points
0x08C    ``TARGET_KEYPOINT_COUNT``    RO      0             [8:0] target keypoints stored
0x090    ``TARGET_DESCRIPTOR_COUNT``  RO      0             [8:0] target descriptors stored
0x094    ``CORRESPONDENCE_COUNT``     RO      0             [8:0] correspondences built (C)
0x098    ``DROPPED_BEATS``            RO      0             [15:0] input beats accepted and not stored
0x0A0    ``REGISTRATION_CYCLES``      RO      0             [31:0] ``clk`` cycles of the registration
0x0A4    ``SCORING_CYCLES``           RO      0             [31:0] ``clk`` cycles of the scoring phase
=======  ===========================  ======  ============  ==================================================

``CONTROL.EARLY_ABORT`` drives ``cfg_early_abort``, and each configuration
register drives the ``cfg_*`` input of the same name. Their meaning is given
in the unit sections of the specification. The reset values are those of the
reference model's ``Config``. ``CAPABILITY`` reads the value of the match
array's ``LANES`` parameter.

Results
~~~~~~~

The registers from ``R00`` to ``SCORING_CYCLES``, and ``STATUS`` bits 2 to 6,
are the results. They all change together at one ``reg_clk`` edge, the edge
at which ``STATUS.DONE`` and ``INTERRUPT_STATUS.DONE`` are set, and they hold
their values until the next run ends. ``KEYPOINT_OVERFLOW`` is set when more
than 256 keypoint flags were seen. The other overflow bits are those of
ingress. The pose registers hold the fields of the pose record that the run
sent.

``REGISTRATION_CYCLES`` is the number of ``clk`` cycles in which the core is
busy. The count begins with the cycle after the one in which the core first
sees the synchronized start, and ends with the second cycle after the edge
that transfers the pose record's last beat. ``SCORING_CYCLES`` is the number
of ``clk`` cycles that the core spends in the scoring phase. That phase
begins with the cycle after the match array reports done, which is also the
cycle of the scoring unit's start pulse, and ends with the cycle in which the
scoring unit reports done. It is therefore one more than the cycle count
from that start pulse to that done pulse in the scoring section of the
specification. Both counters are 32 bits wide and are cleared by every start.
A full-size registration must give at most 900,000 and 530,000.

Operation
---------

Starting a registration
~~~~~~~~~~~~~~~~~~~~~~~

A write with ``CONTROL.START`` at 1 is accepted as a start only while
``STATUS.BUSY`` is 0. The same write sets ``EARLY_ABORT``, and the run uses
the new value. At the accepting edge ``DONE`` becomes 0. The start is
committed at the edge that ends the write's acknowledge cycle, 4 ns later, and
``BUSY`` becomes 1 at that edge. No access is accepted in between, so every
read after the acknowledge returns ``BUSY`` at 1. The core takes a copy of
every configuration register when the start arrives, and the configuration registers ignore writes until ``BUSY`` falls,
so the run always uses the values that you read back.

As seen at the ports, a run goes through these steps in order.

#. The start write is acknowledged on ``csr``.
#. ``s_axis_tready`` rises once the directory is cleared. The first beat can
   be transferred at the 261st ``clk`` edge after the edge that ends the start
   write's acknowledge cycle (the 262nd when the start synchronizer resolves
   late). At the rated periods that is the 265th or 266th ``clk`` edge after
   the accepting edge, by the phase of the two clocks, and one more when the
   synchronizer resolves late.
#. You send the three input sections. ``s_axis_tready`` falls after the
   ``tlast`` beat that completes the set.
#. Nothing moves on the ports while the engine computes descriptors,
   matches them and builds the correspondences.
#. The keypoint and descriptor sections leave on ``m_axis`` while scoring
   runs, and the pose section follows when scoring ends.
#. Within five ``reg_clk`` cycles of the edge that transfers the pose
   record's last beat, ``STATUS.DONE`` and ``INTERRUPT_STATUS.DONE`` are set,
   the results change and ``BUSY`` falls, all at the same edge.

When requests meet
~~~~~~~~~~~~~~~~~~

==================================================  ===============================================
case                                                outcome
==================================================  ===============================================
start while ``BUSY`` is 1                           ignored, and ``EARLY_ABORT`` keeps its value
configuration write while ``BUSY`` is 1             ignored, acknowledged as usual
``INTERRUPT_ENABLE`` or ``INTERRUPT_CLEAR`` write   takes effect at once, busy or not
while busy
done and ``INTERRUPT_CLEAR`` at the same edge       the done sets ``INTERRUPT_STATUS.DONE``
read of a result register at the edge that          returns the old value, and a read of ``STATUS``
updates it                                          at that edge returns ``DONE`` at 0
reads of results during a run                       return the previous run's results
beats on both streams                               never in one run, because ``s_axis_tready`` is
                                                    low from the end of the load and ``m_axis``
                                                    carries records only from the scoring phase on
input beats offered outside the load                wait, because ``s_axis_tready`` is low
start during a register reset                       no access is accepted during that reset
start during a core reset                           From the third ``reg_clk`` edge after ``rst_n``
                                                    falls (the fourth if the synchronizer resolves
                                                    late) ``BUSY`` reads 1 and the start is ignored.
                                                    A start accepted before then sets ``BUSY`` and
                                                    ``EARLY_ABORT``, and no run and no ``DONE``
                                                    follow.
``reg_rst_n`` falls after a start write's           The write is not acknowledged and no run starts.
accepting edge and up to the edge that ends its     ``BUSY`` reads 0 within seven ``reg_clk`` cycles
acknowledge cycle, 4 ns later                       of the end of the reset.
``reg_rst_n`` falls after the edge that ends a      The run starts, and once it has had its input it
start write's acknowledge cycle                     ends with no ``DONE``. ``BUSY`` reads 1 until
                                                    then.
``rst_n`` falls after the edge that transfers the   the run ends either with ``DONE`` and its own
pose record's last beat and before ``DONE`` is set  results or with no ``DONE``
==================================================  ===============================================

A fall of ``reg_rst_n`` close to the edge that ends a start write's
acknowledge cycle reaches ``csr_ack`` and the start logic through different
paths, so the acknowledge that you see may disagree with the outcome. Seven
``reg_clk`` cycles after the end of the reset, ``BUSY`` at 1 tells you that
the run has started and waits for its input, and ``BUSY`` at 0 that it has
not.

``DONE`` is set only for a run that was started through the register port
since the last reset of either domain. Read ``STATUS.DONE`` or take the
interrupt before you read the results.

Interrupt
~~~~~~~~~

``INTERRUPT_STATUS.DONE`` is set at the same edge as ``STATUS.DONE`` and stays
set until you write 1 to ``INTERRUPT_CLEAR.DONE``. ``csr_irq`` is a flop that
follows ``INTERRUPT_STATUS & INTERRUPT_ENABLE`` one ``reg_clk`` cycle later,
so it rises one cycle after ``DONE`` is set and falls one cycle after the
clear or the disable. Setting ``INTERRUPT_ENABLE.DONE`` while the status bit
is set raises ``csr_irq`` one cycle later.

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in its own domain, and a synchronized copy of each reset is also
sent into the other domain. Both clocks must run while either reset is
asserted. Outside the resets either clock may stop, and the block goes on
when it runs again.

While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are 0 straight
from the pin, and while ``reg_rst_n`` is low, so is ``csr_ack``. No beat and
no access is therefore transferred while the logic behind its port is in
reset, not even at the edge at which the reset is asserted. After a pin is
released, its domain stays in reset for two more edges of its clock, and its
port accepts nothing during them. A register access that you present in the
first cycle after ``reg_rst_n`` rises waits until then and is acknowledged
normally.

=====================  =======================================================================
reset                  effect
=====================  =======================================================================
``reg_rst_n`` alone    Every register returns to its reset value and ``csr_irq`` falls. A run
                       in the core continues and its output stream completes, but its end sets
                       no ``DONE`` and no interrupt and leaves the results at 0. ``BUSY`` reads
                       1 while that run lasts, so a new start is refused until it ends.
``rst_n`` alone        The run in progress is abandoned with no ``DONE``, no interrupt and no
                       pose record. Both streams stop at once, and a section that was being
                       sent is lost. The registers keep their values, including the results
                       of the last completed run. ``BUSY`` reads 1 while the core is in reset
                       and falls a few ``reg_clk`` cycles after it.
both together          The core is idle and every register holds its reset value.
=====================  =======================================================================

After a core reset, ingress drops input beats until a beat with ``tuser[2]``
set, so the input finds its place again at the next section start. After
either reset ``BUSY`` reads 1 for up to seven ``reg_clk`` cycles from the end
of the reset, while the two domains agree on the engine's state. Poll
``STATUS`` until ``BUSY`` reads 0 before you write the first start.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset pin must stay low for at least 24 ns, that is six ``reg_clk``
periods, with both clocks running. The same minimum applies when both resets
are asserted, at any offset between them. The length is set by the clearing
of the start and done toggles, which waits until the other domain has seen
the reset and masked its end of each crossing. It also covers the clock
gates, which are forced open by the reset, and the four cycles of reset that
every core unit needs. The clocking section of the specification derives it.
