Clocks, resets and sequencing
-----------------------------

The core runs on ``clk`` and the register file on ``reg_clk``, which is
asynchronous to it. Every flop outside the register file is in the ``clk``
domain, either on ``clk`` itself or on one of the unit clocks gated from it.
The two domains exchange one start, one done, the configuration and the
results, and each sees a synchronized copy of the other's reset.

============  ==========  ======================  ========
clock         period      uncertainty setup/hold  mode
============  ==========  ======================  ========
``clk``       888.889 ps  27 / 8 ps               func
``reg_clk``   4.0 ns      120 / 8 ps              func
both          10 ns       120 / 8 ps              shift
============  ==========  ======================  ========

Sequencer
~~~~~~~~~

The module ``sequencer`` runs on the ungated ``clk`` and steps through these
phases. It leaves a phase at the edge that samples the done pulse of the
phase's unit, and at that same edge it raises the start pulse of the next
phase's units, opens their clock gates and hands them their memories, so each
phase boundary costs one cycle.

==============  =================================  ================================
phase           units started on entry             phase ends on
==============  =================================  ================================
idle            none                               start from the register side
load            ``ingress``                        ingress ``done``
features        ``feature_unit``                   feature unit ``done``
match           ``match_array``                    match array ``done``
scoring         ``scoring_unit``, ``egress``       scoring unit ``done``
output wait     none                               egress ``done``
finish          none                               always, after one cycle
==============  =================================  ================================

The scoring unit's ``done`` is also egress's ``pose_ready``, since the pose
outputs hold from then until the next start. ``grid_gather`` has no start or
done. It serves the feature unit's queries during the features phase.

The top gives each memory to one unit per phase through a mux selected by
flops of the sequencer, so no two units ever address one macro. Outside its
owner's phases a memory sees ``ce`` low.

======================  ==========  ==========  ==========  ==========  ===========
memory                  load        features    match       scoring     output wait
======================  ==========  ==========  ==========  ==========  ===========
point banks             ingress     gather      match       egress      egress
cell directory          ingress     gather      none        none        none
target keypoints        ingress     none        match       none        none
source descriptors      ingress     feature     match       egress      egress
target descriptors      ingress     none        match       scoring     none
correspondences         none        none        match       scoring     none
======================  ==========  ==========  ==========  ==========  ===========

``registration_cycles`` is cleared when the start is taken and counts every
cycle in which the phase is not idle, from the cycle after the start through
the finish cycle. Each counter adds the carry into its upper 16 bits one
cycle late, to keep the adder short, so its value is read two cycles after
the finish cycle. ``scoring_cycles`` is cleared at the same time and counts the
cycles in the scoring phase, from the cycle after the match array's ``done``
through the cycle of the scoring unit's ``done``. Both hold from the finish
cycle until the next start.

Clock gating
~~~~~~~~~~~~

Each unit has its own ``clock_gate`` (an ``ICGx1_ASAP7_75t_R``), whose enable
is a flop in the sequencer and whose test enable is ``scan_en``. The register
domain, the sequencer, the crossing logic and the memory wrappers run on the
ungated ``clk``.

=======================  ===================  ===============================================
gate                     clocks               enable flop input, with ``rst``
=======================  ===================  ===============================================
``u_ingress_gate``       ``ingress``          next phase is load
``u_gather_gate``        ``grid_gather``      next phase is features
``u_feature_gate``       ``feature_unit``     next phase is features
``u_match_gate``         ``match_array``      next phase is match
``u_scoring_gate``       scoring pipeline     next phase is scoring
``u_hypothesis_gate``    hypothesis unit      scoring start or candidate take in the next
                                              cycle, start, take, or the unit busy
``u_egress_gate``        ``egress``           next phase is scoring or output wait
=======================  ===================  ===============================================

A phase gate's enable flop rises at the edge that enters the phase, so the
unit's first gated edge is the next one, which is the edge that samples its
start pulse. The enable falls at the edge that samples the unit's done pulse,
and that edge still reaches the unit because the gate latch is transparent
only while ``clk`` is low. The unit therefore clears its done pulse before its
clock stops.

The hypothesis unit has a gate of its own inside the scoring phase. Once it
has solved the next pose it waits until the scoring pipeline takes the pose
before it, and in idle and after its last draw it has nothing to do. Its
``busy`` output is low in exactly those three cases (idle, finished, and
waiting with ``candidate_valid`` high). The enable flop also takes the
sequencer's input to the ``scoring_start`` flop and the scoring pipeline's
input to its take flop (``candidate_taken_next``), so the gate is open at
the edge that samples a start or a take, and the two pulses themselves keep
it open for the next edge, in which the unit leaves its wait. Every other
input of the unit (the configuration, ``correspondence_count`` and the read
data of its own triple reads) is stable while it waits, so no edge that
would change its state is ever held back. A triad left running by a rejected
last draw stops with the clock, and the next draw restarts it as it would in
any case.

Every enable flop is forced to 1 while ``rst`` is asserted, so that the
synchronous resets of the units reach their flops from any start state. The
gates are open from the second ``clk`` edge of a reset.

Resets
~~~~~~

Each reset pin enters a ``reset_sync`` in its own domain, which asserts its
output as soon as the pin falls and releases it at the second clock edge
after the pin rises. With ``test_mode`` at 1 the output follows the pin, so
that the tester controls the reset directly. The two synchronizer flops have
an asynchronous set, the only asynchronous control in the design, and they
are kept out of the scan chains. Every other flop has a synchronous reset or
none.

The core reset ``rst`` also enters a plain ``sync_bit`` on ``reg_clk``, and
the register reset enters one on ``clk``. These copies are synchronized on
assertion as well as on release, because they act on logic whose own clock
keeps running. The register reset leaves the register domain as the AND of
the reset and its own value one ``reg_clk`` edge earlier (``reset_late``), so
its copy asserts from the first ``reg_clk`` edge after the reset and falls
with it. The start crossing below needs that delay.

Start and done crossing
~~~~~~~~~~~~~~~~~~~~~~~

A start is a toggle of ``start_toggle`` in the register domain, and the end of
a run is a change of ``done_toggle`` in the core. Each toggle enters a
``sync_bit`` in the receiving domain and is compared there with its last
value. Levels and data cross as follows.

====================  ===========  ===========  ===================================
signal                from         to           scheme
====================  ===========  ===========  ===================================
``start_toggle``      ``reg_clk``  ``clk``      synchronizer, edge detected
``done_toggle``       ``clk``      ``reg_clk``  synchronizer, compared with the
                                                start toggle
``idle``              ``clk``      ``reg_clk``  synchronizer, reset to busy
``start_mask``        ``clk``      ``reg_clk``  synchronizer, clears the start toggle
``done_mask``         ``reg_clk``  ``clk``      synchronizer, clears the done toggle
reset copies          both         both         synchronizer
configuration         ``reg_clk``  ``clk``      held, taken with the start pulse
results               ``clk``      ``reg_clk``  held, taken with the done event
====================  ===========  ===========  ===================================

Two cycles after the finish cycle, when the upper halves of the cycle
counters have taken their last carry, the core loads the results into a
holding register, copies the start toggle value that started the run into
``done_toggle`` and raises ``idle``, all at one edge. The register side
counts the run as ended when its own ``start_toggle`` equals the synchronized
``done_toggle`` and the synchronized ``idle`` is high. Because both must have
arrived, the order in which the two synchronizers resolve does not matter.
``BUSY`` stays high while the register side's ``owned`` flag is set, so it
falls at the edge that sets ``DONE`` and no read can see both at 0.

The register file holds an accepted start in ``start_pending`` and commits it
at the edge that ends the write's acknowledge cycle, where the CPU samples
``csr_ack``. The commit flips ``start_toggle`` and sets ``owned``, and a
register reset asserted by then cancels it, so a start whose acknowledge the
reset cuts never reaches the core. No access is accepted in the acknowledge
cycle, so ``BUSY`` need not cover the pending start. A committed start must
reach the core even when the register reset follows at once. Its toggle
arrives within one ``Tc`` (the crossing's maximum delay), and the core takes
the start within four more ``clk`` edges, at most ``5Tc`` = 4.4 ns after the
commit. The copy of a reset that falls after the commit asserts in the core
no earlier than the next ``reg_clk`` edge plus two ``clk`` edges, more than
``Tr + Tc`` = 4.9 ns after the commit, so the start is always taken first.

The configuration registers are locked while ``BUSY`` is high. The holding
register changes only at the end of a run and has no reset, because a core
reset can arrive after the done toggle has left and before the register side
has taken the results. The units clear their own outputs in that reset, so
without the holding register the register side would take zeros. Both data
crossings are therefore stable for at least two cycles of the receiving clock
before they are taken.

Each receiving end has a mask, which is its own reset or the copy of the
other domain's reset. While the mask is high the end's synchronizer and
last-value flop are held at 0 and no event is reported. A sending toggle must
not change before the receiving mask is certainly on, or the receiver could
see the change as an event. Each sender therefore clears its toggle only when
a synchronized copy of the receiver's registered mask comes back
(``start_mask`` for the start toggle, ``done_mask`` for the done toggle), and
holds it at 0 as long as that copy is high. When the masks fall, both ends
of each toggle are at 0.

A register reset alone does not stop the core, except that a start write in
its acknowledge cycle is not committed. The core's start receiver is
masked, so ``start_toggle`` is cleared without an event, and the core's
``done_toggle`` and last start value are both cleared, so the run in progress
ends by writing 0 into ``done_toggle``, which is no change. The register side
sees ``BUSY`` from the synchronized ``idle`` alone until that run ends, and
its ``owned`` flag, cleared by the reset, keeps that run's end from setting
``DONE``. A core reset alone returns the sequencer to idle at once, and the
register side, masked by its copy of the core reset, drops its ``owned`` flag
and reports no done.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The toggle clearing above must finish while the masks that it relies on are
still on, and every unit must see four edges of reset. With ``Tc`` = 0.889 ns
and ``Tr`` = 4 ns, a flop takes up to one period of its clock to react and a
synchronizer up to three (two edges, plus one when the first edge resolves
metastably to the old value). A mask stays on for at least the time that the
reset pin is low plus the shortest release through the synchronizers.

=============================  ============================  ========  =========  ========
path                           steps                         takes     mask ends  needs
=============================  ============================  ========  =========  ========
start toggle, register reset   copy Tr + 3Tc, flop Tc, back  23.6 ns   L + Tr +   18.7 ns
                               3Tr, toggle Tr                          Tc
start toggle, core reset       flop Tc, back 3Tr, toggle Tr  16.9 ns   L + Tc     16.0 ns
done toggle, core reset        copy 3Tr, flop Tr, back 3Tc,  19.6 ns   L + Tc +   14.7 ns
                               toggle Tc                               Tr
done toggle, register reset    flop Tr, back 3Tc, toggle Tc  7.6 ns    L + Tr     3.6 ns
unit reset through a gate      enable Tc, latch Tc, 4 edges  5.3 ns    L + Tc     4.4 ns
=============================  ============================  ========  =========  ========

The longest need is 18.7 ns, for the register reset, whose copy into the core
asserts up to one ``reg_clk`` period late. The minimum length given in the
interface specification, 24 ns (six ``reg_clk`` periods), leaves 5.3 ns of
margin for the phase of the clocks against the pin, and it also
exceeds the three ``reg_clk`` cycles that the register domain's own
synchronizer needs. Both clocks must run during the reset, since every path
above counts edges of both.

After the later reset ends, ``BUSY`` reads 1 until the masks have fallen and
the ``idle`` synchronizer has refilled, which takes at most
``6Tr + 4Tc`` = 27.6 ns, under seven ``reg_clk`` cycles.

The top-level smoke test (``tests/unit/top/run.sh``) applies each reset alone
and both together at 24 ns, at nine phases against ``reg_clk``, after a
finished run with both toggles at 1. It passes. With the length cut to 4 ns
or 8 ns the same test reports spurious starts and lost done events, and at
12 ns and 16 ns it passes for the phases that it tries, which do not include
the worst case of the table.

Clock tree construction
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder makes the tree of BUFx12 cells, with leaf clusters of at most
16 registers within 30 um and clock wires estimated on M5. Two hooks of the
project's own complete it (``flow/clock_tree_prepare.tcl`` and
``flow/clock_tree_finish.tcl``), in this order.

#. The SRAM clock pins are taken off ``clk`` before the tree is built, because
   the builder would give the macros a tree of their own.
#. Leaves are balanced inside each branch. A leaf buffer whose registers are
   early against the latest leaf of the same branch, by more than half a stage,
   gets BUFx4 delay stages ahead of it, in two rounds. Without this the
   builder left the registers of one branch up to 95 ps apart where they spread
   over much of the core (ingress, egress, feature unit; run
   ``cts_tree_trial``).
#. The seven gated branches and the free branch of ``clk`` are balanced. A
   branch whose mean latency at the slow corner is early by more than half a
   stage (about 22 ps) gets BUFx12 stages ahead of its clock gate, or ahead of
   the free branch's first buffer.
#. ``reg_clk`` is delayed to the mean latency of ``clk``. The shift mode times
   both clocks together, in phase at the ports, so the whole difference
   between the trees is skew on the paths from ``reg_clk`` to ``clk`` flops.
   The first routed pass had 189 ps on ``reg_clk`` against 351 ps on ``clk``,
   and missed shift-mode hold by 123 ps on 115 such paths (run
   ``route_first_pass``).
#. Each SRAM gets a chain of BUFx12 stages of its own from a root buffer at the
   ``clk`` port, ending beside its clock pin. The chain's length is set, in up to
   four rounds of building and measuring, so that the pin is clocked 20 ps
   ahead of the mean register latency, within half a stage. A chain adds no load
   to the register tree, where a leaf buffer hung on the tree's upper nets
   slowed the free branch by about 45 ps and still clocked the macros 26 to
   65 ps late (run ``cts_tree_trial``).
#. The constraints are read again against the built tree, and slew, setup and
   hold are repaired.

The SRAM lead comes from the hold budget. A macro needs 50 ps of hold on its
address, control and write-data pins, 58 ps with the hold uncertainty. At the
fast corner a flop's clock-to-output (29 ps for ``SDFHx1``, derated to 27.6
ps) and one gate cover about 38 ps of it, so a macro clocked with its
registers needs a hold buffer on every input. In the first routed pass 962
hold buffers sat on write data and 49 on address pins, and on the gather's
address paths they took the 9 ps that setup then missed by. Clocked 20 ps
early, such a path meets hold without a buffer. The address paths give up 20
ps of setup, and the read paths, registered beside the macro with several
hundred ps of slack, gain the same.

Clock tree
~~~~~~~~~~

The tree is judged by the latency of the rising clock edge at every register
clock pin, in the functional mode. ``flow/check_clocks.tcl`` reads it from
OpenSTA with one corner loaded per session, because with several corners
loaded the latency behind a clock gate can mix them. It removes the 5% derates
first, so the figures describe the tree alone. Each register is assigned to
the clock gate or port found by walking back through the tree's buffers, and
the SRAM clock pins are reported apart from the registers.

The specification sets no bar on the tree. The bars below are derived from
the setup and hold budgets of ``clk``, with library figures for ``SDFHx1``
at a 20 ps clock slew and 1 fF.

==============================  ===========  ===================================
figure                          bar          reason
==============================  ===========  ===================================
insertion delay, latest         440 ps       The derates take up to 10% of the
register                                     clock path that launch and capture
                                             do not share, so 440 ps costs at
                                             most 44 ps, 5% of the period.
global skew, latest less        89 ps        The share of the setup budget given
earliest register of a clock                 to skew, 10% of the period.
skew within a gated branch      44.4 ps      The shortest path between two
                                slow,        registers is a scan flop's ``QN``
                                16.9 ps      to its neighbour's ``SI``. Its
                                fast         clock-to-output derated by 0.95
                                             (56.7 and 29.0 ps), less the ``SI``
                                             hold time (1.5 and 2.7 ps) and the
                                             8 ps hold uncertainty, is the skew
                                             it takes without a hold buffer.
offset between the mean         as a         The shift mode times the two
latencies of ``reg_clk`` and    branch       clocks together, and the paths
``clk``                                      between them are as short.
SRAM clock pin against its      11.25 ps     Half a buffer stage, the step of
target, 20 ps ahead of the                   the chain that sets the arrival.
mean register latency
==============================  ===========  ===================================

The ungated part of ``clk`` (sequencer, crossings and memory wrappers) spans
the whole die and is held to the global bar only. The check also fails if a
register's clock cannot be traced to a gate or a port, or if any macro has no
clock at its clock pin.

``make check-clocks`` judges the bars in two sessions through ORFS, so that
each corner's Liberty files are the flow's own: the slow and the fast corner
of ``6_final.odb`` with ``6_final.spef``, the clock that sign-off times. A
missing SPEF fails both. ``make signoff`` runs them on the ECO's final database.
``make check-clocks-selftest`` moves one match array flop and
``u_point_bank0``'s clock pin from their leaves to the ``clk`` port in a copy
of ``4_cts.odb``, and the global skew and SRAM rules must fail.

``make report-clocks-cts`` runs the same sessions on ``4_cts.odb``, with
parasitics estimated from the placement (clock wires on M5, as the flow
estimates them), and reports the tree stage's figures without judging them:
the router puts most leaf nets on M2 and M3, so the estimate does not give the
routed branch widths, and the ECO balances the routed tree (below). The report
fails only if a session ends without its figures; ``make signoff`` runs it
too, so that each build records the tree stage.

Figures in ps, min to max latency and skew of each clock and branch, at the
tree stage (``make report-clocks-cts`` on ``4_cts.odb`` of run
``signoff_route``, which the flow rebuilds unchanged) and on the ECO's final
database (``make check-clocks``, run ``eco_clock_balance``); bars 44.4 ps
(slow) and 16.9 ps (fast) for a branch, 440 ps insertion, 89 ps global:

==============================  ==============  ==============  ==============  ==============
figure                          tree, slow      tree, fast      final, slow     final, fast
==============================  ==============  ==============  ==============  ==============
``clk`` latest register         466.5 (over)    287.8           437.8           271.5
``clk`` global skew             61.1            49.6            46.2            38.3
``u_ingress_gate``, 615         28.3            26.6 (over)     25.2            9.2
``u_gather_gate``, 1,105        40.5            30.7 (over)     30.5            10.5
``u_feature_gate``, 3,269       37.6            25.4 (over)     22.3            10.3
``u_match_gate``, 2,578         31.5            28.4 (over)     20.7            9.2
``u_hypothesis_gate``, 1,948    20.0            12.9            10.5            6.3
``u_scoring_gate``, 1,418       38.5            34.3 (over)     25.9            10.5
``u_egress_gate``, 169          42.3            35.6 (over)     21.8            10.2
worst SRAM against its target   -10.9           +8.1            +8.1            +8.1
``reg_clk`` to ``clk`` offset   -11.8           -4.3            -17.0           -7.2
==============================  ==============  ==============  ==============  ==============

The tree hook balances the leaves at the slow corner, so at the tree stage
every slow branch is within its bar and six fast ones are not; the latest
register at the slow corner is 26.5 ps over the insertion bar on the estimate
and 2.2 ps inside it once routed and balanced.

At the first full pass (run ``route_first_pass``), before the tree was
designed, the routed database failed the feature, ingress and egress branches
(67.9, 63.1 and 50.9 ps at the slow corner) and the SRAM clock pins, up to
67.2 ps after the register mean: the SRAMs' leaf buffers hung on level-4 nets
of the register tree, and the four point banks and the cell directory shared
one of them, a net that spanned both the north and the south edge of the west
half.

Clock balance after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree hook balances the leaves on the tree builder's estimate, with every
clock wire on M5, but the router puts 96% of the leaf nets on M2 and M3, so
the routed leaves part again by up to 51 ps at the slow corner and 46 ps at the
fast one (run ``signoff_route``, clock tree after routing). Balancing at the
slow corner alone does not serve the fast one either: a buffer stage is about
twice as slow at SS as at FF, a wire is not, so a branch that is wide from its
wires keeps most of its width at FF where the bar is 16.9 ps. The ECO therefore
balances the routed tree at both corners before it repairs timing, in rounds
(``make eco``, ``ECO_CLOCK_ROUNDS``):

#. The routed database is extracted in a session of its own, and the mean,
   earliest and latest register latency of every leaf is read at each corner in
   a session of its own (``flow/eco_clock_measure.tcl``), without derates, as
   the own check reads them. The same sessions swap each leaf driver and each
   SRAM chain's last buffer through BUFx4, BUFx6f, BUFx8, BUFx10 and BUFx12 and
   read the latencies that each size gives; a swap keeps the net's extracted
   parasitics, so these figures are exact.
#. ``flow/eco_clock_plan.py`` chooses, for each leaf of each gated branch, a
   driver size and up to four BUFx2 stages ahead of the driver, so that the
   leaf means of the branch fall in an 8 ps window at the fast corner, with the
   latest register at the slow corner held to 430 ps, 10 ps inside the
   insertion bar. The window's place is chosen per branch for the smallest
   share of the two branch bars. It then sets each SRAM chain's last buffer and
   stages against the register mean that the plan gives, 20 ps ahead.
#. A stage's delay is an estimate: the first round takes 9.5 ps at FF and
   19 ps at SS, and each later round the median of what the previous round's
   stages measured. In the first round, a leaf that no size brings within 6 ps
   of its branch's 90th percentile is driven from a new BUFx12 on the net that
   feeds its parent, halfway between the two ("pull"), and is left out of that
   round's plan; a later round may pull up to four of a branch's latest leaves,
   with the change that the previous pulls measured, only where its plan would
   otherwise take more than 80% of a bar.
#. ``flow/eco_clock.tcl`` applies the plan, legalizes the new and resized
   cells with every other cell locked, and routes only the nets whose pins
   changed; every other wire, the rest of the tree's included, stays as routed.

The ungated part of ``clk`` and ``reg_clk`` are not changed; their offset and
the insertion delay are read by the own check as before.

Scan
~~~~

``scan_in`` and ``scan_en`` are inputs of the RTL and ``scan_out`` is tied
to 0. The flow replaces the flops with scan flops and stitches the chains
after the floorplan, with the ``reg_clk`` flops at the chain heads. In shift
mode ``scan_en`` opens every clock gate, and ``test_mode`` puts both resets
under the control of their pins.
