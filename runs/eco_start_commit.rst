Run eco_start_commit: a start cut by a register reset, mended by an ECO on the signed-off database
====================================================================================================

The register file flipped ``start_toggle`` at a START write's accepting edge. When ``reg_rst_n`` fell in the
acknowledge cycle with a ``clk`` edge between the two, the toggle reached the core two ``clk`` edges ahead of
the core's copy of the register reset, so the engine entered its load although the CPU had not seen the
acknowledge and sent no input. ``BUSY`` then read 1 until a core reset. On the frozen RTL the new bench test
fails this way::

   BENCH FAIL: register reset 0.500 ns after the start's accepting edge: STATUS.BUSY reads 1 at reg_clk edge 9 after the release (at 1095.0 ns)

Fix
---

The patch (``eco/start_commit.patch``) holds an accepted start for one ``reg_clk`` cycle and commits it at
the edge that ends the acknowledge cycle unless the register reset is asserted by then. The register reset's
copy into the core is the AND of the reset and its own value one edge earlier, so it asserts one ``reg_clk``
edge late and falls with the reset. A committed start is taken in the core at most 4.4 ns after the commit,
before the mask can rise 4.9 ns after it (plan, clocking section). The bench counts a run from the commit
edge, and ``reset_register`` now cuts a start at 17 offsets in its acknowledge cycle and resets after it at
22 more.

The ECO (``eco/start_commit.tcl``) adds the two registers under the names that the patched synthesis gives
them, builds their next-state logic and the new next-state logic of ``start_toggle`` and ``owned`` from
nine cells on the old next-state nets, and stitches each new register into one of the two shortest scan
chains ahead of a ``reg_clk`` register whose clock leaf it takes. The chains then hold 818 or 819 flops.

How the run was made
--------------------

The flow and the timing ECO were rebuilt with ``make eco`` from a clean clone of commit cc70a27 on 8 threads.
Each of the timing ECO's rounds read the same timing and routed with the same markers as run
``eco_clock_balance``, and its final report gave the same slack (setup +2.6 ps at SS, hold +8.1 ps at FF,
shift hold +10.1 ps at FF). That build was moved into the project's checkout, and ``make eco-start-only``
of commit 1ccdc1c patched the timing ECO's routed database there. Sign-off ran with
``eco/lewis_pcr.toml`` and ``--record``, without the release bars, because the tool refuses to record in a
release run and there was no time left for a second run. The own checks (``make eco-checks``) and the
hand-off views (``make eco-handoff``) ran beside it, not through ``make eco-signoff``.

===================================  ================  ===================================================
step                                 time              result
===================================  ================  ===================================================
flow, synthesis to detailed route    about 1 h 51 min  98,507 cells synthesized, route markers 18,707,
                                                       2,579, 1,453, 37, 0
timing ECO, three clock rounds,      about 3 h 47 min  routes 39:36, 44:25, 38:13 and 45:03, markers of the
functional and shift rounds, swap                      functional route 3,146, 199, 152, 4, 0
synthesis of the patched RTL         4 min             99,171 cells, 13,099 flops
start commit ECO, edits              about 6 min       11 cells added, none moved or removed, 22 nets to
                                                       route again
start commit ECO, detailed route     41 min 34 s,      markers 153, 50, 46, 3, 3, 0
                                     40.6 GB peak
fill, final report, GDS, reports     about 10 min
===================================  ================  ===================================================

The ECO's report before routing, with the new nets unextracted, read setup +2.6 ps at SS and hold +5.2 ps at
FF. Every other figure stayed that of the timing ECO.

Before and after
----------------

======================================  =========================  =========================
figure                                  run ``eco_clock_balance``  run ``eco_start_commit``
======================================  =========================  =========================
setup slack, func, SS                   +2.6 ps                    +2.6 ps
hold slack, FF (both modes)             +8.1 ps                    +8.2 ps
cell area                               14,593.9 um2               14,595.6 um2
placed cells                            107,966                    107,977
wire length                             681,597 um                 681,651 um
workload power                          59.1 mW                    59.1 mW
static drop, VDD / VSS                  0.55% / 0.68%              0.55% / 0.68%
scan flops                              13,097                     13,099
registration cycles, sign-off bench     770,972                    770,972
======================================  =========================  =========================

The hold figure of run ``eco_start_commit`` is the ECO's own report (+8.2 ps); sign-off read +8.16 ps.

Verdicts
--------

Sign-off of ``eco/lewis_pcr.toml`` on the final database ended in SIGNOFF PASS, 29 passed, with antenna,
rebuilt, levels, faults and record not applicable (the record was written, 15 figures in
``runs/signoff.csv``). frozen passed 5 of 5 (ports, pins, pin order, outline, and no start cell moved or
removed; 11 cells added, 47 nets rerouted). equiv proved 13,103 of 13,103 registers against the patched
synthesis, and gatesim passed its 24 runs on both netlists. Mutants: 93.3% of all (28 of 30, with the extra
bench) and 100% of control.

A first sign-off run listed ``FILLER*`` under the frozen exceptions and failed frozen on it, because the check
does not count the fill inserted again around the new cells; the exception was removed (commit 5c77869) and
the run above is the one with that configuration.

``make eco-checks`` passed every own check and self-test on the final database: reservation and overflow (0
of 208 signal and 6,708 power M7 shapes on a reserved track), SLVT 9.1% of 107,977 cells, utilization 46.2%,
the clock bars at SS and FF (branches 10.5 to 30.5 ps and 6.3 to 10.5 ps, insertion 438.0 ps at SS, SRAM pins
within 8.0 ps), matching cycles, the scan flush of 16 chains of 818 to 819 flops on the final netlist, and
the four-state reset of the patched RTL. ``make eco-handoff`` wrote the views and passed the abstract,
Liberty and repeat checks with their self-tests.

Not checked
-----------

- The release bars: the tool refuses ``--record`` in a release run, and no second run fitted.
- ``make signoff`` in one command from a clean clone: the start commit ECO ran on a build of the flow and the
  timing ECO made in a clean clone of cc70a27.
- A ``reg_rst_n`` fall within the setup window of the edge that ends the acknowledge cycle, where
  ``csr_ack`` and the commit can disagree (interface specification, When requests meet). The bench keeps its
  falls 5 ps or more from that edge.
