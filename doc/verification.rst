Verification
============

The top-level testbench, ``tb/lewis_pcr_tb.sv``, drives ``lewis_pcr`` only
through its ports, as a chip integrator would. It was written from the
specification and the interface specification, not from the RTL. Every
expected output beat and result register comes from the reference model
through test cases that ``tests/gen_cases.py`` writes into ``tests/cases/``.
The bench instantiates the design once as ``dut``, overrides no parameter and
reads no internal signal. The few checks inside the design stand in a file of
their own that only the extra bench compiles (section Internal checks).

The design carries the start commit ECO (``eco/start_commit.patch``),
which changes the RTL and the bench together. make applies the patch to
copies of ``rtl/`` and ``tb/`` in ``build/eco``, and this guide describes the
patched bench. ``tb/`` itself stays the bench of the frozen RTL.

Testbench
---------

The bench makes ``clk`` at the period given by ``+period_ns`` and ``reg_clk``
at 4 ns. The phase of ``reg_clk`` against ``clk`` is taken from the seed, which
defaults to a hash of the test name, so each run sees the two clocks in a
different alignment. ``+seed=N`` overrides it.

Every bench process samples the ports 2 ps before a rising edge and drives new
values 50 ps after it, so a transfer is exactly what the design sees at the
edge. Resets are asserted and released outside the 10 ps before any edge.

The input stream source sends the beats of a case in order, with a chosen
percentage of idle cycles, and holds a beat until it is taken. It follows the
framing as ingress is specified to, stops after the beat that completes the
load, and counts the beats that ingress must drop. Ahead of a case it can
also send a given number of random beats with ``tuser[2]`` clear, which
ingress must drop. The output stream sink drives ``m_axis_tready`` with a
chosen duty cycle and compares every beat with the case. The register master
holds a request until the acknowledge, as the access protocol describes.

The checks in the table below run in every cycle of every run. Any failure
ends the run with ``BENCH FAIL`` and a reason, and a watchdog ends a run that
hangs (1.5 ms of simulated time for the two full-size runs, 0.6 ms for the
others).

======================================  ===============================================
check                                   rule
======================================  ===============================================
stream handshakes in core reset         ``s_axis_tready`` and ``m_axis_tvalid`` low
                                        while ``rst_n`` is low, 1 ps after it falls
``csr_ack`` in register reset           low while ``reg_rst_n`` is low, 1 ps after
                                        it falls
first access after a register reset     accepted no earlier than the third
                                        ``reg_clk`` edge after release, or the
                                        first with ``test_mode`` at 1
acknowledge                             one cycle, only after a request, read data 0
                                        on a write
``s_axis_tready``                       high only between a start and the beat that
                                        completes the load, low in the cycle after it
output beats                            equal to the case, in order, none extra, held
                                        unchanged while ``m_axis_tready`` is low
interrupt                               only when the test expects a done, low after
                                        a register reset edge
end of a run                            ``csr_irq`` within six ``reg_clk`` periods of
                                        the pose record's last beat, never before it
======================================  ===============================================

After each registration the bench reads ``STATUS``, ``INTERRUPT_STATUS`` and
every result register that the model gives, and compares them exactly. This
includes ``SCORING_CYCLES``, which the model computes. The counters are also
checked against what the bench sees at the ports, within windows that the
bench sets itself:

- ``REGISTRATION_CYCLES`` lies between the bench's count less five and the
  bench's count, where the bench counts the ``clk`` edges after the
  ``reg_clk`` edge that ends the start write's acknowledge cycle, at which the
  start is committed, up to the edge that transferred the pose record's last
  beat. The five cycles cover the start's two-flop crossing and its edge
  detection.
- ``SCORING_CYCLES`` is within 16 cycles of the span from the first output
  beat to the first pose beat. When the pose waited for the descriptor section
  rather than for scoring, only the upper bound applies.

The workload run prints ``FIGURE registration_cycles N`` and
``FIGURE scoring_cycles N`` from the two registers and fails above 900,000 and
530,000 cycles. The clustered run holds each registration to 900,000 cycles
scaled by its keypoint count over 256.

Test cases
----------

``tests/gen_cases.py`` builds every frame from a fixed seed and runs the
reference model (``model/lewis_pcr.py``) on it. You regenerate the cases with
``make cases`` or ``python3 tests/gen_cases.py [group ...]``, which takes
about 40 s. Every file begins with a comment line that says that it is
generated.

Frames are synthetic scenes of a ground plane and boxes, sampled uniformly by
area with 2 cm of position noise and some noise on the normals, quantized to
cm and Q1.11, and ordered by azimuth as a spinning lidar delivers them. The
candidate of a frame is the model's own output of its rigidly moved copy: the
copy is loaded as a frame, and its keypoint and descriptor sections are used
as the target sections.

========================  =========================================================
file                      contents, after the comment line
========================  =========================================================
``NAME_input.hex``        the beat count, then one beat a line as
                          ``{tlast, tuser[2:0], tdata[127:0]}`` (33 hex digits)
``NAME_output.hex``       the expected output beats, in the same format
``NAME_registers.hex``    the operation count, then ``{operation[3:0],
                          address[11:0], value[31:0]}``: 1 write before the start,
                          3 the start write to ``CONTROL``, 2 a register value
                          expected after ``DONE``
========================  =========================================================

=================  =====  ========  ========  =====  =====  ========================================
case               N      K         T         C      H      purpose
=================  =====  ========  ========  =====  =====  ========================================
workload           1,024  256       256       247    2,048  full size, copy in the frame's point
                                                            order, edge tolerance 255, minimum edge 0
early_abort        1,024  256       256       247    2,048  the workload's inputs with early abort on
stream             128    32        32        27     64     backpressure
threshold_a        128    32        32        27     64     the stream frame with an inlier threshold
                                                            of 0, early abort on and seed 2
threshold_b        128    32        32        27     64     the same with seed 5
errors             1,024  256       256       0      16     1,025 points, 257 flags, 257 target
                                                            keypoints and descriptors, five beats
                                                            before the first section start
dense              256    64        64        15     256    every point in one cell, so consecutive
                                                            points share a bucket
bucket             192    32        32        3      256    32 cells that alias to one bucket
few_0              96     24        24        24     32     the candidate of the runs that follow
few_1 to few_8     96     8         1 to 8    7, 8   32     fewer targets than before (few_5 and
                                                            few_6 with unequal target counts)
few_9, few_10      96     2, 0      8         2, 0   32     fewer than three correspondences
tiny_a, tiny_b     16     3         3         3      4      short runs for the reset tests, with
                                                            results that differ
seed_zero          16     3         3         3      4      the tiny_a frame with a seed of 0
long_normals       48     8         8         7      32     normals longer than unit length, on a
                                                            diagonal line and in a cloud 1 m across
empty_a, empty_b   4, 6   0         1         0      2,048  runs of a few hundred cycles
=================  =====  ========  ========  =====  =====  ========================================

The workload's copy keeps the frame's point order, because the gather keeps
the 16 highest neighbor indices and another order would give the copy other
neighbor sets. Its edge tolerance of 255 lets a draw through even when a
correspondence is wrong, so that nearly every draw is scored. The model scores
1,849 of the 2,048 draws. It rejects 140 as degenerate triples, 36 for repeated
indices and 23 whose edge lengths still disagree.

The threshold cases reuse the stream case's input beats and have output and
register files of their own. With the threshold at 0, a correspondence is an
inlier only when all three residuals round to 0, and the poses solved from
three rounded points leave many residuals within a fraction of a centimetre of
the rounding point. A residual rounded the wrong way then changes an inlier
decision, and with early abort on it also moves the point where a hypothesis
is dropped, which shows in ``SCORING_CYCLES``.

In the errors case, the 1,025th point falls in the bucket of point 0, which
also holds point 1,023, so a design that wrapped it to index 0 would close
that chain into a loop.

The pair features limit ``A``, ``B`` and ``y`` to fixed ranges, which normals
of unit length never reach. The long_normals case gives its points normals at
the corners and edges of the Q1.11 range, up to 1.7 times unit length. Along
its diagonal line of 16 points these drive ``A`` and ``B`` past their limits,
and in its cloud of 32 points with mixed normals they do the same to ``y``,
in both directions each. The seed_zero case reuses the tiny_a input beats
and is the only case in which the draw must replace a seed of 0.

Runs
----

The bench runs once for each ``+test`` name. Each run starts with both resets
held for 40 ns (24 ns in ``reset_start``) and then waits until ``STATUS.BUSY``
reads 0. With ``+first=core`` or ``+first=register``, ``reset_start`` instead
holds only the named reset for 24 ns from time 0, while the other domain runs
from its random values, and then resets the other domain alone for 24 ns. The
bench judges a port only from the first assertion of the reset behind it. The
bench turns the assertions of the RTL off at time 0 and on again
just before it releases this first reset. From random flop values Verilator can
see a gated clock rise at time 0, before the reset synchronizers have set, and
an assertion would then judge flops that no reset has reached yet. After that
every assertion is held off by ``disable iff`` while the core reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Run
     - What it does
     - Design review finding
   * - ``workload``
     - The full-size case with early abort off. Prints the figures.
     - Triple reads collide with scoring. Match results are overwritten before the build.
   * - ``early_abort``
     - The same frame with early abort on, which must give the same outputs.
     - Triple reads collide with scoring.
   * - ``backpressure``
     - The stream case, then threshold_a and threshold_b, with 45, 85 and 5 % idle input cycles
       against 35, 90 and 10 % of cycles with ``m_axis_tready`` high.
     -
   * - ``registers``
     - Reset values, read and write of every register, byte offsets and unmapped addresses,
       writes and a start while busy, interrupt enable, disable and clear, and results read
       while a run ends. Then a run with ``SEED`` at 0.
     - After a register reset alone, the old run's result is reported as the new run's (the
       refused start).
   * - ``errors``
     - The errors case, polled through ``STATUS``. Then tiny_a behind 65,600 beats outside any
       section, after which ``DROPPED_BEATS`` must read 65,535.
     - Oversized sections corrupt the memories.
   * - ``clustered``
     - The dense, bucket and long_normals cases within their scaled limits.
     - Back-to-back directory inserts lose a point. Gather time depends on point density.
   * - ``few_targets``
     - few_0 to few_10 back to back, with the interrupt and polling in turn.
     - Matching reads rows that were never loaded. With few target descriptors, the next
       batch overwrites results not yet saved.
   * - ``reset_core``
     - Core reset in the load, the features and the output, and after a finished run, with a
       beat and an access offered in the first cycle after it.
     - A reset of one domain alone fires the start or done crossing.
   * - ``reset_register``
     - Register reset in the features and the output, and after a finished run, with an access
       in the first cycle after it. Then, with ``test_mode`` at 1, a register reset whose first
       access must be accepted at the first ``reg_clk`` edge, a core reset and a run. Then a
       register reset for 24 ns falling 0 to 4 ns after a start write's accepting edge, in
       steps of 0.25 ns (kept 5 ps inside the acknowledge cycle): the acknowledge must not be
       seen, no input is sent, ``BUSY`` must read 0 from the eighth ``reg_clk`` edge after
       the reset, ``DONE`` must stay 0 and no load may begin, and a registration follows.
       Then the same reset falling at 22 offsets after the edge that ends the acknowledge
       cycle: the run must take its input and send its output and set no ``DONE``.
     - A reset of one domain alone fires the start or done crossing. After a register reset
       alone, the old run's result is reported as the new run's. A start whose acknowledge
       the register reset cut leaves the engine waiting for input for ever.
   * - ``reset_minimum``
     - Each reset alone and both together for 24 ns, at each ``clk`` cycle from 0 to 12 after
       the start is accepted and from 0 to 28 after the last beat, which also covers resets
       after a finished run. Then each reset, and both, followed by a start written in the
       first ``reg_clk`` cycle after the reset ends, which must either be refused or give a
       whole run with its results. A register reset alone must leave a run exactly when the
       start's acknowledge was seen.
     - Asserting one domain's reset can fire a false start or done in the other domain.
   * - ``reset_random``
     - Random register writes, starts and beats, then a reset of each kind for 24 ns, a check
       of every output and a short run.
     - Synchronous reset cannot pass a closed clock gate.
   * - ``reset_start``
     - Both resets for 24 ns from Verilator's random initial values, then a check of every
       output and of the register reset values, and tiny_a and tiny_b. With ``+first``, each
       reset alone from random values: the stream handshakes stay low for 400 cycles after the
       core reset, and the first access after the register reset returns ``ID`` and the reset
       values.
     - Synchronous reset cannot pass a closed clock gate.
   * - ``reset_overlap``
     - Both resets for 24 ns with the register reset from 52 ns before to 52 ns after the core
       reset in steps of 2.6 ns, so that each falls anywhere in the other's assertion and
       recovery. Alternately after a finished run and 0 to 12 cycles after a start. Every
       result, ``DONE`` and the interrupt must read 0 and the streams stay quiet.
     - A reset of one domain alone fires the start or done crossing. Asserting one domain's
       reset can fire a false start or done in the other domain.
   * - ``reset_transfer``
     - A core reset in the cycle of each section boundary beat and of the first records of the
       input, and in each of four cycles of four output beats. A register reset while input
       beats are taken. Each reset at four points of a read and of a write.
     - A beat is accepted at the reset edge and framing is lost.

The design description lists twelve runs, its maximum, so the sign-off
configuration adds ten more as an extra bench, which counts for coverage and
mutants but not for the bench check, and for neither at a release. They are
``reset_start`` three times with both resets and once with each ``+first``,
``reset_overlap``, ``reset_minimum`` with ``+seed=58``, and ``registers``,
``few_targets`` and ``backpressure`` again, which give the internal checks
registrations back to back, with early abort off and on. The ``reset_start``
runs take ``+verilator+rand+reset+2`` and a seed (5, 8 and 14, then 5 and 8), so that
every flop, memory word and uninitialized bench variable starts from random
values. Because ``reg_clk`` is 4.5 ``clk`` periods, each run sees its edges at
only two phases against ``clk``, and the second ``reset_minimum`` puts them half
way between the two of the first.

Internal checks
---------------

The extra bench also compiles ``tb/internal_checks.sv``, which binds two
checkers into the design. They cannot stand in ``tb/lewis_pcr_tb.sv``, because
the sign-off design check rejects a ``bind`` or a reference through ``dut`` in
the design's bench, and the gate-level runs take that bench on netlists in
which the RTL hierarchy is gone. Both are immediate assertions, so the bench's
``$assertoff`` holds them off until the power-on reset, as it does the RTL's
own.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Check
     - Bound into
     - Rule
   * - hypothesis clock gate
     - every ``ICGx1_ASAP7_75t_R``, judged in ``u_hypothesis_gate``
     - At each falling edge of ``clk``, ``ENA`` of ``u_hypothesis_gate`` is 1
       only if ``ENA`` of ``u_scoring_gate`` is 1.
   * - SRAM read data
     - every instance of ``sram_256x32``, ``sram_256x64``, ``sram_256x128``
       and ``sram_256x256``
     - ``rdata`` changes only at the second ``clk`` edge after an edge with
       ``ce`` at 1 and ``we`` at 0.

The first rule comes from the specification, section Clock gating. The
hypothesis unit's gate is a gate inside the scoring phase, the unit has
nothing to do in the other phases, and reset forces both enables to 1
together. The second comes from section Memory words, where a read takes two
cycles from request to data and the flop beside the macro registers the data,
so a write leaves the last read data in place.

The mutant check simulates the design flattened into one module with its nets
renamed, in which only the macro and cell instances keep their names. The
checkers are therefore bound by module. The clock gate checker is bound into
every gate cell and finds its two gates by a part of the instance name. The
SRAM wrappers do not exist in that netlist, so the read data check runs on the
RTL only.

Each check was seen to fail on its mutant (see Mutants). The clock gate check
fails the extra bench in the mutant check itself. The read data check fails
on a copy of the RTL with the mutant written into ``u_correspondences`` alone.

Reset tests
-----------

The requirements ask for the tests below. Each is run as the table says, and
the design review table names the same runs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Test
     - Runs
   * - Each reset alone in mid-traffic
     - ``reset_core`` (core reset with beats in and out), ``reset_register`` (register reset
       with beats out), ``reset_transfer`` (register reset while beats are taken, each reset
       during a read and a write), ``reset_random`` (each reset amid random beats and accesses)
   * - An access in the first cycle after each reset ends
     - ``reset_core`` (a beat and a read after the core reset), ``reset_register`` and
       ``reset_random`` (a read after the register reset and after both), ``reset_minimum``
       (a start after each reset and after both)
   * - Each reset at its minimum length, alone and together, from a random start state
     - ``reset_start`` (both resets from random values, and each alone with ``+first``),
       ``reset_random`` (each kind from a state left by random traffic)
   * - Each reset at its minimum length, alone and together, in each cycle of a transfer
       between the clocks
     - ``reset_minimum`` at two seeds (start and done crossings, every ``clk`` cycle, four
       phases of ``reg_clk``), ``reset_overlap`` (both resets at any offset),
       ``reset_transfer`` (beats and accesses)

These are not run, for the reasons given:

- Resets shorter than 24 ns have no outcome in the interface specification.
  The top-level smoke test shows what 4 to 16 ns do, for information.
- Resets with either clock stopped are outside the interface specification,
  which requires both clocks to run during a reset.
- In test mode only one register reset and one core reset are run, because
  the resets then bypass the synchronizers and no crossing depends on them.
- The sign-off gate-level runs take the design description's twelve runs
  only, so ``reset_overlap`` and the ``+first`` runs of ``reset_start`` are
  not run on netlists.
- Phases of ``reg_clk`` other than the four of ``reset_minimum`` are tried by
  the smoke test after a finished run only.

After a core reset that cuts a load, the bench's source goes on from the beat
that was cut and then repeats the case from its first beat, as a DMA engine
that did not see the reset would. The next run must then produce the case's
outputs, with ``DROPPED_BEATS`` equal to the beats that the bench expects
ingress to drop.

Running the bench
-----------------

The sign-off tool builds and runs the bench with

.. code-block:: sh

   signoff run signoff/lewis_pcr.toml --only design,bench --out build/bench/signoff

To run it yourself, you need the kit's SRAM models corrected to write the
whole word (the kit's models OR each write into the old word) and a
behavioural model of the clock gate cell. Make them in ``build/bench/models/``,
then build the bench and run each test from the project root:

.. code-block:: sh

   mkdir -p build/bench/models
   for ram in fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_256x32; do
       sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e 's/corrupt_mem_on_X_p = 1/corrupt_mem_on_X_p = 0/' \
           $FLOW_HOME/platforms/asap7/verilog/$ram.v > build/bench/models/$ram.v
   done
   cat > build/bench/models/ICGx1_ASAP7_75t_R.v <<'EOF'
   module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
     reg enable_latch;
     always_latch if (!CLK) enable_latch = ENA | SE;
     assign GCLK = CLK & enable_latch;
   endmodule
   EOF
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lewis_pcr_tb \
       build/bench/models/*.v rtl/*.sv tb/lewis_pcr_tb.sv --Mdir build/bench/obj -o tb -j 2
   build/bench/obj/tb +test=workload +period_ns=0.88889

The build takes about a minute and all twelve runs about 30 s, depending on
the load of the machine. To build the extra bench, add
``tb/internal_checks.sv`` after ``tb/lewis_pcr_tb.sv``.

Results
-------

All twelve runs pass on the RTL as it stands, built and run by the sign-off
tool with

.. code-block:: sh

   signoff run signoff/lewis_pcr.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

once each with the default seed. The runs take 16.3 s together
(``rtl_simulation_s`` in its report), against the tool's limit of 40 s. The
times below are the simulator's own and vary by about a quarter with the load
of the machine. The ``backpressure`` run also passes with ``+seed=1`` to
``+seed=5``.

==================  =========  ==================================================
run                 time       result
==================  =========  ==================================================
``workload``        5.2 s      pass, 770,972 registration and 468,798 scoring
                               cycles
``early_abort``     4.5 s      pass, 764,950 registration and 462,776 scoring
                               cycles
``backpressure``    0.8 s      pass
``registers``       0.1 s      pass
``errors``          0.8 s      pass
``clustered``       1.1 s      pass
``few_targets``     1.0 s      pass
``reset_core``      0.2 s      pass
``reset_register``  0.2 s      pass
``reset_minimum``   1.4 s      pass
``reset_random``    0.3 s      pass
``reset_transfer``  0.7 s      pass
==================  =========  ==================================================

The ten extra runs, with the internal checks, pass in the coverage check and
in the mutant check's runs without a mutant. In the coverage check's build they
take 4.5 s together: 0.1 s or less for each ``reset_start``, 0.5 s for
``reset_overlap``, 1.1 s for the second ``reset_minimum``, 0.2 s for
``registers``, 0.8 s for ``few_targets`` and 1.5 s for ``backpressure``. All 22
runs therefore take about 21 s on the RTL.

The whole command takes 8 min 50 s on 4 cores, of which the mutants take
528 s, coverage 82 s and the bench, with its build, 54 s. An earlier run of
the same command, before the internal checks, took 16 min 40 s with 997 s of
mutants. The gate-level runs of this bench (sign-off gatesim, on the synthesized
and the final netlist from three random starts and from all ones) pass 24 of
24 in run ``route_first_pass``. They take the design's bench alone, without
the internal checks, and pass 24 of 24 again on the ECO's netlists with

.. code-block:: sh

   signoff run signoff/lewis_pcr.toml --only gatesim -D results=build/flow/eco/results -j 4 --out build/signoff/gatesim

which takes 928 s.

The reset tests were each seen to fail on a copy of the RTL damaged under
``build/damaged/``. Without the reset term in the egress gate's enable
(``sequencer.sv``), both ``+first`` runs fail at the release of the core reset
(``unexpected output beat``). With the register file's receive mask left
without the copy of the core reset, ``reset_overlap`` fails (``unexpected
interrupt``). A ``reset_minimum`` and ``reset_overlap`` sweep over the seeds 1
to 16, and the two ``+first`` runs over 40 random starts each, pass on the RTL
as it stands.

Coverage
--------

The sign-off tool measures line and branch coverage of the RTL over the twelve
runs and the extra runs, and the specification's bar is 90 % of each. You run
it with

.. code-block:: sh

   signoff run signoff/lewis_pcr.toml --only coverage -j 4 --out build/signoff/coverage

which takes about 50 s on a quiet machine, and
``build/signoff/coverage/coverage/uncovered.txt`` then lists every point that
no run reached. The figures are those of the run given under Mutants.

========  =========================  ======================  ========
measure   all runs                   the twelve runs alone   bar
========  =========================  ======================  ========
lines     2,380 of 2,380, 100 %      99.8 %                  90 %
branches  1,010 of 1,010, 100 %      99.7 %                  90 %
========  =========================  ======================  ========

Before the seed_zero and long_normals cases, the flood of dropped beats and
the test mode part were added, the figures were 99.2 % and 98.8 %. The
points that they now reach are the limits of ``A``, ``B`` and ``y`` in
``feature_pair``, the seed replacement in ``hypothesis_unit``, the saturation
of ``DROPPED_BEATS`` in ``ingress`` and the test mode path of
``reset_sync``.

No input can reach the three points below after a reset, and the twelve runs
leave them. The extra runs reach them only because they start flops from
random values, and the ``+first`` runs also let the core run unreset before
its first reset, so the full figure says nothing about these points:

====================================  ==============================================
point                                 reason
====================================  ==============================================
``feature_unit.sv`` line 134, the     ingress stops its keypoint count at 256, so the
clamp of ``keypoint_count`` to 256    count never exceeds it
``feature_unit.sv`` line 232, the     ``issue_state`` is reset to ``ISSUE_IDLE`` and
default arm of the issue state case   is only assigned its five named codes
``hypothesis_triad.sv`` line 296,     ``state`` is reset to ``IDLE`` and is only
the default arm of the state case     assigned its nine named codes
====================================  ==============================================

They have no ``[[coverage.exclude]]`` entry, because an exclusion matches
every point on a line of the same text in its module. For line 134 it would
also drop the arm that every run takes, and for line 296 it would drop four
other default arms of ``hypothesis_triad`` that the runs reach.

Each of the added checks fails on a damaged copy of the RTL. You make the
copy as follows, build the bench on ``build/damaged/rtl/*.sv`` as in Running
the bench, and run ``registers``, ``errors``, ``clustered`` and
``reset_register``:

.. code-block:: sh

   rm -rf build/damaged && mkdir -p build/damaged && cp -r rtl build/damaged/
   cd build/damaged/rtl
   sed -i 's/test_mode ? ~reset_n : second_stage/second_stage/' reset_sync.sv
   sed -i "s/cfg_seed == 32'd0 ? LFSR_SEED_FOR_ZERO : cfg_seed/cfg_seed/" hypothesis_unit.sv
   sed -i "s/if (dropped_sum\[16\])/if (1'b0)/" ingress.sv
   sed -i "s/if (\(along\|other\|y\)_shift > 1[34]'sd[0-9]*)/if (1'b0)/" feature_pair.sv
   cd ../../..

Each of the four runs then fails at its own check:

.. code-block:: text

   registers:      BENCH FAIL: case seed_zero: output beat 12 is 700000000000040000000000000004000,
                   expected 7ffe5003700133f58092dffc6f6d33f58 (at 12634.0 ns)
   errors:         BENCH FAIL: case tiny_a: register 0x098 reads 0x00000040, expected 0x0000ffff
                   (mask 0xffffffff) (at 118003.6 ns)
   clustered:      BENCH FAIL: case long_normals: output beat 16 is 60001000000c700000000032000000000,
                   expected 600000000000320000000032000000000 (at 95605.2 ns)
   reset_register: BENCH FAIL: test mode: access after the register reset accepted at reg_clk edge 3,
                   not the first (at 15480.7 ns)

Mutants
-------

The sign-off tool's mutant check inverts or sticks one bit of the RTL as Yosys
reads it, flattens the design into one module, and runs the twelve runs and
the ten extra runs on each mutant. The figures below come from one run of

.. code-block:: sh

   signoff run signoff/lewis_pcr.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

on the bench of this guide, with the internal checks, on an otherwise quiet
machine. The check catches 28 of the 30 mutants drawn over all modules
(93.3 %, against a bar of 85 %) and all 20 drawn in control logic. Two more
were proved equivalent, and three were set aside by the tool's rule and drawn
again (the memory owner select, an address bit of ``u_point_bank3`` and a
clock gate's test enable). The design's own bench alone catches 27 of the 30
(90.0 %), and that is the figure that binds at a release, where the extra
bench does not count. No port shows the three mutants that the design's own
bench leaves, so no test through the ports can catch them.

The whole sign-off runs of run ``signoff_route`` and of release 1.0 drew the
same 30 mutants, before the internal checks, and caught 27 of them, with 20 of
20 in control logic. Mutant 25 (``core_crossing.sv`` line 108, ``idle``
inverted) failed a run in the first and hung the bench in the second, and the
tool counts both as caught. Their three survivors were the translation step,
the correspondence read hold and the hypothesis clock gate of the table
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant
     - Effect
     - Status
   * - ``scoring_pipeline.sv`` line 167, bit 8 of ``a ^ b`` inverted in ``g_coordinate[0]``
     - The x residual is off by 1/64 cm before rounding.
     - Caught by threshold_b in ``backpressure``.
   * - ``sequencer.sv`` line 76, ``next_phase == SCORING`` stuck at 1 in the memory owner flops
     - The scoring unit drives the pins of the target descriptor and correspondence macros
       outside the load, match and scoring phases.
     - Set aside by the tool's rule and drawn again.
   * - ``hypothesis_unit.sv`` line 189, ``step <= 5'd8`` read as ``step <= 5'd9``
     - The translation operand select changes in step 9, whose product is never used.
     - Equivalent, and left a survivor because the tool's proof does not finish.
   * - ``sram_256x128.sv`` line 26, ``we`` stuck at 0 in ``~we`` in ``u_correspondences``
     - The correspondence read data changes after a write.
     - Caught on the RTL by the SRAM read data check. A survivor in the mutant check, which
       has no wrapper to bind to.
   * - ``scoring_unit.sv`` line 46, the take flop stuck at 1 in ``hypothesis_wake``
     - The hypothesis unit's clock gate is always open.
     - Caught by the hypothesis clock gate check in the extra bench.

Residual rounding
~~~~~~~~~~~~~~~~~

The scoring pipeline holds each residual with 14 fraction bits until it rounds
it to cm. The mutant inverts bit 8 of a carry-save sum in the x row, so the x
residual before rounding is off by 1/64 cm. This changes an inlier decision
only when that value lies within 1/64 cm of a rounding point and the sum of
squares then sits on the threshold, which no case reached at the default
threshold of 400. The threshold cases set it to 0.

The sign of the error depends on the compressor level that holds the inverted
bit. The seeds of the two cases were chosen by modelling the fault bit for bit
at each of the five levels of the x row, so that between them the cases change
``INLIERS`` for every level. Copies of the RTL with the fault at the first,
second and last level were built under ``build/survivors/``, and each fails the
``backpressure`` run. With the fault at the first level:

.. code-block:: text

   BENCH FAIL: case threshold_a: output beat 129 is b0000000000207a1100000041ffd83fec,
   expected b0000000000207a1200000041ffd83fec (at 70464.1 ns)

With the fault at the second or last level, threshold_a passes and:

.. code-block:: text

   BENCH FAIL: case threshold_b: output beat 129 is b0000000000206a1100000041ffd83feb,
   expected b0000000000206a1200000041ffd83feb (at 105268.4 ns)

Both report 17 inliers in the pose record, where the model gives 18.

Translation step
~~~~~~~~~~~~~~~~

The hypothesis unit forms the translation from nine products. It selects their
operands in steps 0 to 8 of the translation and adds each product three cycles
later, in steps 3 to 11. The mutant changes the selected operands only in
step 9, where the product would arrive in step 12, after the last addition.
The other solver states that share this select never use a product, and every
state that does use one adds only products whose operands it selected itself.
The result is therefore the same for any input. A copy of the RTL with the
mutant passes all twelve runs.

The multiplier is a plain pipeline (operand flops, a carry-save flop and the
final sum), so the unused product leaves no state behind. Apart from that
product, the mutant changes only the operand flops in step 9, where
``candidate_rotation`` is indexed one past its ninth term. A check on those
flops would only restate the select's limit of 8, so the mutant has no check
and stays in the table as a survivor. ABC's sequential equivalence check of
the hypothesis unit alone against the mutant (``dprove``, as the tool runs it)
was also left undecided after four minutes, at a search depth of six cycles.

Memory owner select
~~~~~~~~~~~~~~~~~~~

The mutant holds ``scoring_select`` at 1 whenever the core is out of reset.
In the top's memory multiplexers it has the lowest priority, so it changes
only the target descriptor and correspondence macros, and only in the idle,
features, output wait and finish phases, where the scoring unit then drives
their pins in place of the defaults. The scoring unit ties ``we`` to 0 on
both. Its ``ce`` is 0 there too, because the scoring pipeline reports done
only when its own ``correspondence_ce`` is 0, the hypothesis unit has then
finished and reads only in its read state, and both are cleared by the core
reset. What changes is therefore the address and write data of macros that
are not enabled. The tool sets such a mutant aside by rule when its analysis
finishes, which it did in this run.

Hypothesis clock gate
~~~~~~~~~~~~~~~~~~~~~

With the take flop stuck at 1 in ``hypothesis_wake``, the enable of
``u_hypothesis_gate`` is always 1, so the hypothesis unit sees every edge of
``clk``. The gate closes only when ``busy``, the start and the take are all
low, which leaves the unit idle, finished, or waiting with a candidate ready.
In those states an edge changes neither its state, its step, its counts, its
candidate nor its memory request. It only moves the multiplier's operand and
product flops and lets a triad solve left running by a rejected last draw
finish. Every state that uses a product adds only products whose operands it
selected itself, and the next draw restarts the triad in any case. The
unit's outputs are therefore the same at every edge, and no port shows the
mutant.

The gate is then open outside the scoring phase, though, which the
specification rules out, and the hypothesis clock gate check fails about 3 ns
after the power-on reset is released. In the mutant check it fails the
shortest extra run, ``reset_start`` with ``+verilator+seed+5``:

.. code-block:: text

   [27000] %Error: internal_checks.sv:39: Assertion failed in lewis_pcr_tb.dut.u_hypothesis_gate.u_icg.u_gate_check:
   hypothesis clock gate open outside the scoring phase

Correspondence read hold
~~~~~~~~~~~~~~~~~~~~~~~~

With ``we`` stuck at 0 in the read flag, the SRAM wrapper also updates its read
data after a write, to the old word of the written row, rather than holding the
last read. The correspondence memory is written only by the correspondence
build, which finishes its writes before its first copy read. The copy and the
scoring pipeline both take read data only in the second cycle after their own
read, as the memory ports are specified, and no unit reads the held value after
a write. No port can show the change. A copy of the RTL with the mutant passes
all twelve runs.

The wrapper's own port does show it, and the SRAM read data check catches it
on the RTL. You make a copy with the mutant in ``u_correspondences`` alone,
build the extra bench on ``build/damaged/rtl/*.sv`` as in Running the bench,
and run ``registers``:

.. code-block:: sh

   rm -rf build/damaged && mkdir -p build/damaged && cp -r rtl build/damaged/
   cd build/damaged/rtl
   sed -i "s/^module sram_256x128 (/module sram_256x128 #(parameter bit READ_ON_WRITE = 1'b0) (/" sram_256x128.sv
   sed -i 's/read_issued <= ce \& ~we;/read_issued <= ce \& ~(we \&\& !READ_ON_WRITE);/' sram_256x128.sv
   sed -i "s/sram_256x128 u_correspondences (/sram_256x128 #(.READ_ON_WRITE(1'b1)) u_correspondences (/" lewis_pcr.sv
   cd ../../..

The first registration passes, because its build writes over words that still
hold their start value of 0, as the read data does. The run fails in the
second registration, whose build writes over the first one's correspondences:

.. code-block:: text

   [5362000] %Error: internal_checks.sv:62: Assertion failed in lewis_pcr_tb.dut.u_correspondences.u_read_check:
   read data changed with no read two edges before

``registers``, ``few_targets``, ``backpressure`` and ``reset_core`` all fail
this way on the copy. The mutant check still counts the mutant as a survivor.
In its flat netlist the wrapper's read data flop has no name and nothing binds
to it, and no port or macro pin shows the change.

Own checks
----------

Some targets of the specification are not measured by the sign-off tool, so
the project checks them with short scripts of its own. Each prints one
``PASS`` or ``FAIL`` line per rule and exits with an error if any rule fails
or if its input is missing or cannot be parsed. Each has a self-test target
(the name with ``-selftest``) that damages a copy of its input and requires
the named rules to fail. ``make signoff`` runs all of them and their
self-tests after the flow (``make own-checks own-checks-selftest``), and
``make check`` runs the matching check and its self-test in CI.

========================  ============================  ==============================
target                    command                       rules
========================  ============================  ==============================
M7 reservation, overflow  ``make check-reservation``    Floorplan, Routing checks
utilization, outline      ``make check-utilization``    Floorplan, Routing checks
clock tree                ``make check-clocks``         Clocks, resets and sequencing,
                                                        Clock tree
SLVT share                ``make check-vt``             below
matching cycles           ``make check-matching``       below
========================  ============================  ==============================

SLVT share
~~~~~~~~~~

``flow/check_vt.tcl`` counts the standard cells of the routed database by the
flavour in their names (``_L``, ``_R`` and ``_SL``) and fails if more than 35%
are SLVT, or if a cell has none of the three. Taps, fill, decaps and other
physical-only cells (by their LEF class) and the macros are not counted. Tie
cells are. The self-test swaps LVT and RVT cells of a copy to their SLVT twins
until 40% are SLVT.

On ``4_cts.odb`` of the build through the clock tree
(``make check-vt CHECK_ODB=build/flow/results/4_cts.odb``), 11,333 of
108,997 cells are SLVT, 10.4%.

=======  ========  =========  ===========  ================
flavour  cells     share      area         share of area
=======  ========  =========  ===========  ================
LVT      22,069    20.2%      5,764 um2    39.5%
RVT      75,595    69.4%      7,491 um2    51.3%
SLVT     11,333    10.4%      1,347 um2    9.2%
=======  ========  =========  ===========  ================

Matching cycles
~~~~~~~~~~~~~~~

The match unit testbench prints ``FIGURE last_correspondence_cycle N`` for
each full-size case (``K = T = 256``), where ``N`` counts from the cycle in
which ``start`` is sampled to the cycle in which the last correspondence is
written. ``tests/unit/match/check_cycles.py`` reads the logs of the 2, 4 and 8
lane runs and fails if a figure lies above ``65,536/L + 2L + 20``, the bound
that the specification derives in its matching section, or below
``65,536/L``, or if a log has no figure. ``make check-matching`` runs the unit
test and then the check, in about a minute. The self-test raises the figure of
case 0 at two lanes to 99,999 and removes every figure from the four-lane log.

=====  ==========  ==========  ==========
L      case 0      case 1      bound
=====  ==========  ==========  ==========
2      32,792      32,792      32,792
4      16,412      16,412      16,412
8      8,228       8,228       8,228
=====  ==========  ==========  ==========

Every figure equals its bound, so the matching phase has no cycle beyond the
pipeline that the specification counts. The design is built at L = 2.

Open points
-----------

The specification leaves these points open, and the bench takes the position
given.

- No tolerance is given for checking ``REGISTRATION_CYCLES`` and
  ``SCORING_CYCLES`` against the ports. The bench uses the windows given above.
- A ``STATUS`` read at the edge where a run ends returns ``DONE`` at 0. The
  bench also expects ``BUSY`` at 1 in that read, because both change at one
  edge, and fails on a read of ``BUSY`` and ``DONE`` both at 0 for a run that
  then reports ``DONE``.
- A core reset after the pose record's last beat but before ``DONE`` is set
  may or may not lose the done. The bench accepts both, but requires that
  ``DONE``, ``INTERRUPT_STATUS`` and the result registers agree: either all
  from the run or none.
- ``s_axis_tready`` falls in the cycle after the beat that completes the load.
  The bench reads this as low throughout the cycle that follows the transfer
  edge.
- A done at the same edge as an ``INTERRUPT_CLEAR`` write cannot be aimed at
  from the ports, so that case is not tested.
- The workload cannot have every draw scored, because the hypothesis unit
  rejects repeated indices and degenerate triples whatever the configuration,
  and nine of its 256 keypoints fail the ratio test even at a ratio of 255.

Not checked by this bench: ``scan_in``, ``scan_out`` and ``scan_en`` (held at
0), ``test_mode`` beyond its effect on the resets, and the time from the pose
record to ``DONE`` beyond the six-period bound.

Scan shift simulation
---------------------

The flow replaces every flop that has no asynchronous control with an SDFH
scan flop and stitches 16 chains, with a ``DLLx1`` lockup latch on
``reg_clk`` where a chain passes to ``clk`` flops (see the specification,
section Scan insertion). The sign-off tool does not trace chains, so
``tests/scan/run.sh`` flushes every chain of a gate-level netlist in Icarus.
You run it on the final netlist, or on any netlist or flow database, with

.. code-block:: sh

   make scan-sim
   make scan-sim SCAN_NETLIST=build/flow/results/4_cts.odb

A database is first written out as a netlist without its physical-only cells,
as the flow writes the final netlist. The script then takes these steps:

#. It writes a Verilog model of every standard cell from the PDK's Liberty
   files with Yosys ``read_liberty`` into ``build/scan/``. The Liberty clock
   gate has no function, so the clock gate model of the top-level smoke test
   (``tests/unit/top/icg_model.sv``) stands in for it. The SRAM macros are
   empty modules (``tests/scan/sram_stubs.v``), because they take no part in
   shift.
#. ``tests/scan/trace_chains.py`` follows each ``scan_in`` pin through
   buffers, inverters, ``SI`` pins and lockup latches to its ``scan_out``, and
   so finds each chain's length, its lockup latches and whether it inverts
   (SDFH has only ``QN``, so every flop inverts). The trace fails when a chain
   forks, breaks, loops or reaches another ``scan_out``, when a scan flop is on
   no chain, and when two chain lengths differ by more than one flop.
#. The testbench holds ``test_mode`` and ``scan_en`` at 1 and both resets
   released, and runs both clocks at 10 ns in phase. It shifts a pseudo-random
   pattern, 64 bits longer than the longest chain, into each ``scan_in``. Each
   ``scan_out`` must return its pattern after exactly that chain's length in
   clock cycles, inverted if the chain inverts. An unknown bit after the flush
   counts as a wrong bit.

By default only the fan-in of the scan flops' ``SI``, ``SE`` and ``CLK``
pins, of the latches and of ``scan_out`` is simulated, which takes a quarter
to a third of the time. The cells that are left out feed only ``D`` pins,
which ``scan_en`` deselects, so they cannot change what the chains shift. A flop whose ``SE`` is not at 1 captures an unknown value in
that case and fails. ``tests/scan/run.sh --full`` simulates every cell.

The table gives the results on the databases that the flow has reached, with
the time of the whole script on a shared machine. Every chain holds 818 flops
and one lockup latch and does not invert.

=============================  ==========  ==========  ======  ======
database                       cells       simulated   result  time
=============================  ==========  ==========  ======  ======
``3_place.odb``                97,980      13,399      pass    113 s
``3_place.odb``, ``--full``    97,980      97,980      pass    404 s
``4_cts.odb``                  109,006     18,598      pass    132 s
=============================  ==========  ==========  ======  ======

The four reset synchronizer flops (``DFFASRHQNx1``) have no scan input and
stay off the chains, and the trace lists them.

``make scan-sim-selftest`` damages three copies of the same netlist in the
middle of chain 5 with ``tests/scan/damage_netlist.py``, and passes only if
the check rejects each one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Damage
     - Rejected by
   * - ``SI`` of two flops five places apart swapped
     - the trace, with 5 scan flops on no chain and chain lengths from 813 to 818
   * - ``SI`` of one flop tied low
     - the trace, because the chain ends at the flop before it
   * - ``SE`` of one flop tied low
     - the simulation, in which chain 5 returns 882 unknown bits

The simulation has no delays, so clock skew, hold at the lockup latches and
the shift frequency are left to sign-off timing in the shift mode. Capture
(``scan_en`` at 0 between shifts), the SRAM macros and the reset synchronizer
flops are not covered.

Four-state reset simulation
---------------------------

``tests/xreset/run.sh`` shows in Icarus that the RTL leaves reset with known
control outputs, although every flop starts unknown (Icarus starts every
variable at X, and no RTL flop has an initial value). Both clocks run at their
functional periods, 888.889 ps and 4 ns, with their first rising edges at
100 ps and 1.3 ns. Both resets are held low from time 0 for 24 ns, the minimum
length of the interface specification (section Minimum reset length), and
released together. The other inputs are idle, with ``test_mode`` and
``scan_en`` at 0. You run it with

.. code-block:: sh

   make xreset-sim

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - When
     - Signals
     - Rule
   * - from 1 ps to the release
     - ``s_axis_tready``, ``m_axis_tvalid``, ``csr_ack``
     - 0, sampled every 25 ps
   * - from the release to 251 ns
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``csr_ack``,
       ``csr_irq``
     - known, sampled every 25 ps
   * - first ``reg_clk`` cycle after the release
     - a read of ``ID``
     - acknowledged within 16 cycles, with known data equal to 0x4C504352
   * - then
     - reads of ``STATUS`` until ``BUSY`` reads 0
     - acknowledged, with known data, in at most 16 reads

Icarus 13 cannot read some modules of the RTL, because of variable selects
into packed arrays and of concurrent assertions. The script leaves ``rtl/``
as it is and has Yosys (``read_slang``, the frontend that synthesis uses)
write each of the modules below, flattened with the modules inside it, as one
plain Verilog module of the same name into ``build/xreset/converted.v``.
The other 23 modules are read as written.

==========================  ===================================================================
converted module            modules inside it
==========================  ===================================================================
``grid_gather``             ``gather_walk``, ``gather_distance``, ``gather_square``,
                            ``gather_sort``, ``gather_keep``
``feature_unit``            ``feature_pair``, ``feature_divider``
``egress``                  none
``correspondence_build``    none, converted at ``LANES`` = 2 (the top's value) and given the
                            parameter back so that ``match_array`` can still set it
==========================  ===================================================================

The script fails if the converted modules hold an initial value (Yosys
writes constant case tables as ROMs with an initial block, and those are
allowed). The SRAM macros are the kit's behavioural models with their
``specify`` blocks removed, because Icarus cannot parse them, and the clock
gate is the model of the top-level smoke test.

The run takes 3 s and passes. The read of ``ID`` returns 0x4C504352 and
completes at 39.35 ns, and the first ``STATUS`` read returns 0x00000000 and
completes at 51.35 ns.

``make xreset-selftest`` runs three copies of the RTL that ``sed`` has damaged
in ``build/xreset/selftest/``, and passes only if the check rejects each one.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Damage
     - First report
   * - ``csr_irq`` keeps its value in the register reset (``register_file``, read as written)
     - ``csr_irq`` unknown at 24.001 ns
   * - ``out_last`` loses its reset (``egress``, converted)
     - ``m_axis_tlast`` unknown at 24.001 ns
   * - ``s_axis_tready`` no longer gated by ``rst_n`` (``lewis_pcr``)
     - ``s_axis_tready`` at x in reset at 0.001 ns

Four-state simulation is optimistic, and some faults cannot show in it. An
``if`` or ``case`` takes its else or default branch on an unknown condition,
and a 0 to X clock edge counts as a rising edge, so a unit behind a gate with
an unknown enable is still clocked. A closed clock gate that holds back a
reset (the design review finding Synchronous reset cannot pass a closed clock
gate) therefore passes here. The bench's
``reset_random`` and ``reset_start`` runs cover that case. The run tries one phase of the clocks,
both resets together and no traffic. Each reset alone and resets during
transfers are left to the bench. Data outputs and SRAM contents may stay
unknown and are not checked. The converted modules are simulated as Yosys
reads them, not as written.
