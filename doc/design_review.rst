Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through
it, and a second set of cases was taken from a later reading of the plan. Each row gives the failing case, its
severity, the fix that is now part of the specification, and the bench run or flow check that fails if the
fault comes back. Bench runs are named by their ``+test`` argument (the verification plan lists them).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Triple reads collide with scoring on the correspondence memory
     - Scoring reads the correspondence macro every cycle and each draw needs three more reads of it, so
       2,048 x (256 + 3) cycles exceed the 530,000-cycle scoring bound when every triple is accepted.
     - high
     - After matching, the correspondences are copied into the target descriptor macro, and the hypothesis
       unit reads its triples only there.
     - ``workload`` (clean self-registration, early abort off, scoring figure within 530,000). Random draws
       repeat indices or fall near collinear now and then, so the workload scores 1,849 of its 2,048 draws.
       The unit test of the RANSAC units gives the bound with every draw scored (524,534 cycles).
   * - Match results are overwritten before the correspondence build
     - Each batch's results live only in the lane registers until the next batch, so a build after matching
       would find 255 of 256 gone.
     - medium
     - The correspondence build runs batch by batch inside matching, on macros that matching does not use.
     - ``workload`` (every correspondence checked through the pose and result registers against the model)
   * - Back-to-back directory inserts lose a point
     - Point p+1 reads its bucket head before the write of point p lands, so p drops out of its chain when
       both fall in one bucket.
     - medium
     - Directory read and write slots alternate. The read is issued with the first beat of a point record
       and the write, which needs no read data, in the slot after the second beat, so the next insert's read
       always sees it and the planned one-entry bypass is not needed.
     - ``clustered`` (consecutive points in one cell, all points in one bucket)
   * - Matching reads rows that were never loaded
     - A candidate with 200 keypoints leaves rows 200 to 255 stale, and they can become best or second best.
     - medium
     - Ingress counts each section, and matching, the build and the index draw use the loaded counts.
     - ``few_targets`` (fewer targets than the previous registration, fewer than three correspondences)
   * - A lane count that does not divide 256 misses 65,536/L
     - L = 5 needs 52 batches of 256 cycles, 13,312 cycles against 13,107.
     - low
     - L is one of 2, 4 or 8.
     - unit test of the match array (matching cycles against 65,536/L plus the pipeline depth)
   * - A reset of one domain alone fires the start or done crossing
     - After a finished run both toggles are 1, and a core reset alone clears the core's done toggle, which
       the register side takes as a new done.
     - high
     - Each reset is synchronized into the other domain and both ends of every toggle crossing are held in
       reset while either reset is asserted. A core reset alone aborts with no done and no interrupt.
     - ``reset_core``, ``reset_register``, ``reset_minimum`` (each reset alone and both after a
       finished run), ``reset_overlap`` (both resets at any offset, after a finished run and after a
       start)
   * - Synchronous reset cannot pass a closed clock gate
     - With a unit's gate enable at 0, asserting the core reset gives the unit no clock edge, so its flops
       keep their power-up state.
     - high
     - Every clock gate is forced on while its domain's reset is asserted, and the minimum reset length
       includes the gate latch.
     - ``reset_random`` (reset from a random state, every output checked after release), ``reset_start``
       (the same from random initial values, both resets together and, with ``+first``, each alone),
       gate-level runs of the sign-off tool
   * - Oversized sections corrupt the memories
     - A 1,025th point wraps to index 0 and can close a chain into a loop, so gather never ends.
     - high
     - Ingress drops records beyond each memory's size up to tlast and sets an overflow bit, the feature
       unit stops at 256 keypoints, and a chain walk stops after 1,024 steps.
     - ``errors`` (1,025 points, 257 keypoint flags, 257 target records), and the gather unit test's
       clustered and far-chain frames for the walk limit
   * - The installed flow cannot insert the planned scan
     - The installed scan replacement finds no scan equivalent in the ASAP7 libraries and cannot balance
       16 chains across two clocks.
     - medium
     - The project's own database script swaps flops to SDFH cells and stitches 16 chains within one flop of
       each other, with lockup latches between the clocks.
     - the floorplan and scan check in CI (chain count and balance), the scan shift simulation
   * - A beat is accepted at the reset edge and framing is lost
     - The core reset falls while tvalid and tready are high, and the tready flop completes a beat that
       ingress discards.
     - medium
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``csr_ack`` are forced low straight from the asserted reset,
       and after a reset ingress drops beats until a section start.
     - ``reset_transfer`` (each reset asserted in every cycle of a transfer), ``reset_core`` (a beat
       offered in the first cycle after the core reset)
   * - Channel E is narrower than the 14 um minimum
     - The south group from x 100 to 225 leaves channel E 13.78 um wide.
     - low
     - The south group ends at x 225.3.
     - the floorplan check in CI (channel widths, tap rows)
   * - Directory read data faces the die edge, and flipped macros' pins miss the M4 tracks
     - The directory in MY puts its read data at the south edge, and flipped macros have their pins half a
       track off the M4 grid.
     - low
     - The directory is placed R180, and the floorplan script sets the core origin and row count from the
       macros' pin offsets.
     - the floorplan check in CI (every macro pin on an M4 track)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Gather time depends on point density
     - Chains run in descending index, so keeping the first 16 in index order walks every chain to its end,
       and a dense cluster takes up to 2,048 cycles a gather and 8.9 M cycles a registration.
     - high
     - The gather keeps the 16 highest in-radius indices among the points it reads, and reads in a fixed
       schedule with a fixed cut-off that the reference model shares, so a gather never exceeds 64 cycles.
     - ``clustered`` (dense cluster within its cycle bound), unit test of the gather
   * - After a register reset alone, the old run's result is reported as the new run's
     - The register file shows idle while the engine still runs, software starts a second run, and the first
       run's done is then reported for it.
     - high
     - Busy in the register domain follows a synchronized engine-busy level that resets to busy, starts are
       refused while busy, and a done from before a register reset is discarded.
     - ``reset_register``
   * - Asserting one domain's reset can fire a false start or done in the other domain
     - The reset's copy in the surviving domain clears the receiving flops at an edge where the synchronizer
       output still holds the old toggle, which gives a one-cycle event.
     - high
     - Assertion is synchronized into the surviving domain too and masks the event pulses, and the sending
       toggle is cleared only once the mask is active. The minimum reset length covers this.
     - ``reset_minimum`` at two phases of ``reg_clk`` (each reset alone and both together in every
       ``clk`` cycle of the start and done crossings, and a start in the first cycle after each),
       ``reset_overlap``
   * - With few target descriptors, the next match batch overwrites results not yet saved
     - With two target descriptors a batch streams for two cycles, while loading the next batch and saving
       four results take four cycles each.
     - medium
     - A batch starts only when all of its source descriptors are loaded and the correspondence build has
       taken every result of the previous batch.
     - ``few_targets`` (1 to 8 target descriptors), unit test of the match array at T = 1 to 16, and the
       ``results_free`` assertion in the match array

Closure review
--------------

The first routed pass (run ``route_first_pass``) ended in a sign-off failure, and its reports were read
against the frozen outline, the tree and the grid. These findings changed the flow, and one changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - The die is not 1.2:1
     - The die was 265.248 x 221.400 um (1.198:1), while the chip's slot is the die outline.
     - medium
     - The die is 265.680 x 221.400 um around the unchanged core, with all the extra width on the east
       side, so macro pins, the M7 reservation and the grid's M7 landings keep their phase.
     - floorplan check ``die aspect``, and the sign-off goals on die width and height
   * - The power grid's via stacks break the deck
     - 118 M6.W.2 and 28 V7.M7.EN.1 markers on the one-cut M5 to M8 stacks, whose M6 landings were
       1.536 um tall and whose end V7 cuts overhung their M7.
     - high
     - Stacks of at most 8 cuts (M6 landing 0.600 um), in the core and the macro grids.
     - grid-only DRC (run ``pdn_stacks_and_drop``); sign-off drc on the routed database of run
       ``closure_route``: no judged marker. In run ``signoff_route`` drc failed on signal-wire markers from
       dropped router patches, none on the grid
   * - The block's static drop leaves the chip nothing
     - 2.87% of the 3% budget at 60.3 mW, mostly along the M1 and M2 rails between M5 straps 10.75 um apart
       and at the top edge, which had no VDD strap on M8.
     - high
     - M5 straps at 5.376 um and M8 straps at 10.64 um reaching both edges, macro straps four times as dense;
       the block's share is held to 2% per rail as a sign-off goal.
     - estimate 0.56% VDD and 0.59% VSS (run ``pdn_stacks_and_drop``); sign-off ir on the routed database
       of runs ``closure_route`` and ``signoff_route``: 0.54% VDD, 0.57% VSS at 59.0 mW
   * - Shift mode misses hold between the two clocks
     - The ``reg_clk`` tree (189 ps) ended 160 ps before ``clk`` (351 ps), which the shift mode times in
       phase: -123 ps hold on 115 endpoints. Removal missed by 54 ps at the register reset synchronizer.
     - high
     - ``reg_clk`` is delayed to the mean of ``clk`` in the tree hook, the flow times hold between the two
       clocks as the shift mode does, and the shift mode holds both resets released, as the tester does.
     - own clock check ``reg_clk to clk offset`` (-1.5 ps) and sign-off slack in the shift mode (removal
       met) in run ``closure_route``. With the scan inputs bounded by the shift mode's 7 ns in the flow SDC,
       the ECO's shift round in run ``signoff_route`` found nothing to repair (+9.5 ps at FF on its own
       extraction), sign-off hold in the shift mode is +4.3 ps (FF), and the own check's offset is -3.9 ps
       at SS.
   * - The clock tree misses its bars
     - The egress branch had 43 registers on each leaf net (175 ps slew at TT); three branches were 51 to
       68 ps wide; SRAM pins were up to 67 ps after the register mean.
     - high
     - Leaf clusters of at most 16 within 30 um, leaves balanced inside each branch, each SRAM on a chain of
       its own set 20 ps ahead of the register mean, and bars derived from the setup and hold budgets.
     - own clock check (``make check-clocks``), sign-off clocks. Run ``signoff_route`` passes sign-off
       clocks (slew 47.9 ps at TT, port skew 40.5 ps) once the ECO bypasses a far stage ahead of seven egress
       registers, and the own check's insertion and global skew at SS. Five branches (47.2 to 51.4 ps) and
       the SRAM pins (22.9 ps late) still missed at SS on the routed tree, and six branches at FF; the tree
       passed every slow-corner branch bar on its own estimate. The routed skew lies between leaves, whose
       nets route on M2 and M3 while the tree is estimated on M5 (``runs/signoff_route.rst``, clock tree
       after routing). The ECO now balances the routed tree at both corners in three rounds, from each
       leaf's routed latencies (plan, clocking section, clock balance after routing). Run
       ``eco_clock_balance``: every bar of the own check passes on the final database, branches 10.5 to
       30.5 ps at SS and 6.3 to 10.5 ps at FF, SRAM pins within 8.1 ps, with SIGNOFF PASS on the same
       database. The tree stage's figures, on the tree builder's estimate, are reported and not judged
       (``make report-clocks-cts``: insertion 466.5 ps at SS and six FF branches over their bars there),
       because the bars are set for the routed clock that sign-off times. ``make signoff`` on a clean clone
       rebuilt the same final database and passed every bar again (run ``signoff_rebuild``). Closed on the
       routed tree.
   * - Scan ports unbuffered and long scan links too slow
     - 28 scan ports met logic directly, because the chains were stitched after the ports were buffered, and
       10 links exceeded 320 ps. 4,123 of 8,990 hold buffers sat on shift paths.
     - medium
     - Scan ports get buffers after stitching, chains are ordered by clock branch inside each band, and
       slew and capacitance are repaired to 80% of their limits.
     - sign-off electrical in runs ``closure_route`` and ``signoff_route``: no scan port without a buffer,
       no slew miss at any corner
   * - Setup missed on the gather's address paths
     - -8.9 ps on 13 endpoints to the point banks' address pins, through six hold buffers that the late macro
       clock had called for.
     - medium
     - Macros clocked 20 ps early, every violating endpoint repaired with a 10 ps margin, and the floorplan
       redrawn from the data flow.
     - sign-off slack in run ``closure_route``: +5.0 ps at SS on the flow's database, +10.0 ps after the
       ECO; run ``signoff_route``: +14.2 ps after the ECO and its SLVT swap, met in every mode and corner
   * - No repair after routing
     - The remaining misses of the routed database could only be fixed by rerunning the flow.
     - medium
     - A scripted ECO stage (``make eco``) repairs against extracted parasitics and routes incrementally.
     - run ``closure_route``: the detailed route of a database that kept its other wires reported 1.9
       million markers and was stopped, so the ECO routes the repaired database afresh. Sign-off on its
       database: setup +10.0 ps, hold +5.8 ps, electrical passes. Run ``signoff_route``: setup +14.2 ps,
       hold +4.3 ps; routing, drc and lvs failed because the ECO's swap step wrote its database after
       extracting it, which drops the router's patches (fixed), the likely cause of the exploding incremental
       routes too. Run ``eco_clock_balance``: every ECO round reads the parasitics of an extraction session
       and routes only its changed nets (four routes of 35 to 39 minutes, 0 markers at the end); sign-off on
       its database passes, setup +2.6 ps, hold +8.1 ps. Run ``signoff_rebuild``: ``make signoff`` on a clean
       clone repeats it exactly at 8 threads, each round's plan and markers and the final database equal.
   * - Detailed routing takes 2 h 10 min and 36 GB
     - The first pass of the router left 32,796 markers, 11,079 of them M2 end-of-line keep-outs and 7,024
       M2 rechecks in packed rows.
     - medium
     - Placement density 0.50 instead of 0.60 and one free site beside every cell, and a violation report
       after every pass.
     - run ``closure_route``: 28,627 markers after the first pass, 0 after the seventh, in 1 h 56 min at
       39.8 GB. The M2 line-end keep-outs remain the main class. Run ``signoff_route``: 29,590 markers
       after the first pass, 0 after the fifth, in 51 min at 39.8 GB.
   * - The macros stand where a 234 um core had them
     - On the 263 um core the north row ended at x 147 um, the directory sat 100 um from the gather, and the
       north-east held nothing.
     - medium
     - Floorplan drawn from the data flow (directory beside the banks, keypoints beside the match array,
       correspondences at the scoring pipeline).
     - run ``floorplan_dataflow``: WNS -56.6 against -92.6 ps and TNS -1,280 against -13,726 ps at
       placement, for 1.7% more wire
   * - The hypothesis unit and the scoring pipeline share a clock gate
     - The requirements name them as separate units, each with its own gate.
     - low
     - The hypothesis unit has its own gate, open while it draws or solves, at a start and at a take.
     - the workload run with its cycle figures unchanged. A probe of the enable in that run (not part of the
       bench) found the gate open in 98.9% of scoring cycles, because the unit solves the next pose for
       most of each hypothesis's scoring.

Start and register reset race
-----------------------------

After sign-off, the register reset cases of the interface specification were worked through the RTL cycle by
cycle. One changed the start crossing, which was then worked through again with the minimum reset length and
the crossing's delays (plan, clocking section). The change is the start commit ECO.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A register reset that cuts a start write's acknowledge leaves the engine loading for ever
     - The start toggle flipped at the accepting edge. With a ``clk`` edge between that edge and a fall of
       ``reg_rst_n`` in the acknowledge cycle, the toggle reached the core two ``clk`` edges ahead of the
       reset's copy, so the load began although the CPU never saw the acknowledge and sent no input.
       ``BUSY`` then read 1 until a core reset.
     - high
     - The start is committed at the edge that ends the acknowledge cycle unless the register reset is
       asserted by then, and the reset's copy into the core asserts one ``reg_clk`` edge late and falls with
       the reset, so a committed start is taken at most 4.4 ns after the commit and the mask rises no earlier
       than 4.9 ns after it. The minimum reset length's longest need grows from 16.0 to 18.7 ns, under the
       24 ns given.
     - ``reset_register`` (a register reset at 17 offsets across the acknowledge cycle with no input, and at
       22 after it with the run fed), ``reset_minimum`` (a run is left exactly when the acknowledge was
       seen). On the frozen RTL the first fails: ``BUSY`` reads 1 at the ninth ``reg_clk`` edge after the
       release.
