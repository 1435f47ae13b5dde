Run signoff_rebuild: the whole level rebuilt from a clean checkout with the clock balance
=========================================================================================

Run ``eco_clock_balance`` made the ECO's steps one at a time in a scratch folder, so it did not show that the
committed recipe rebuilds its result. This run rebuilt commit 4372bc7 from a fresh clone in a folder of its
own on this machine, with an empty home folder and an empty ``build/``, by one command on 8 threads:

.. code-block:: sh

   make signoff

Commit 4372bc7 differs from the commit of run ``eco_clock_balance`` only in how the own clock check treats the
tree stage's database: its figures are reported and no longer judged (plan, clocking section). Runs of the
mutant check and of the gate-level simulation with the internal checks of the verification guide, on 4
threads, and a CI run of the next commit ran beside the flow's placement, tree, global and detailed route and
the ECO's first clock round, so those stages took longer than in release 1.0.

Times
-----

==================================  ==================  ====================================================
step                                time                result
==================================  ==================  ====================================================
synthesis to placement              15 min 35 s         98,507 cells synthesized
clock tree                          18 min 21 s
global route                        17 min 4 s          overflow 0
detailed route                      58 min 0 s,         0 violations
                                    39.7 GB peak
ECO, clock round 1                  about 46 min        route 37 min 43 s, 39.9 GB peak, markers 2,634,
                                                        158, 148, 0
ECO, clock round 2                  about 46 min        route 37 min 15 s, 42.2 GB peak, markers 1,593, 95,
                                                        85, 5, 5, 0
ECO, clock round 3                  about 42 min        route 33 min 57 s, 40.3 GB peak, markers 659, 41,
                                                        41, 1, 1, 0
ECO, functional round               about 44 min        route 35 min 26 s, 39.9 GB peak, markers 3,146,
                                                        199, 152, 4, 0
ECO, shift round, swap, GDS         about 17 min        shift round: nothing to repair; 31 cells to SLVT
sign-off run                        about 22 min        SIGNOFF PASS, 28 passed
own checks and self-tests           about 6 min         every check passes and every self-test rejects its
                                                        damaged input; the tree stage's figures reported
``make signoff`` in all             5 h 31 min 22 s     exit status 0
==================================  ==================  ====================================================

Comparison with run ``eco_clock_balance``
-----------------------------------------

The placed, tree and routed databases of the flow are the same files, byte for byte, as those that run
``eco_clock_balance`` started from (run ``signoff_route``'s). Each clock round's measurement tables and plan
are the same files as that run's, and each ECO route gave the same markers pass for pass. The functional
round read the same timing before repair (setup -19.4 ps on 69 endpoints at SS, hold -7.2 ps at FF) and
repaired to the same +10.4 ps on its estimate.

The ECO's final database, netlist and DEF are the same files as those of run ``eco_clock_balance``, byte for
byte. The final SPEF differs only in its date line, and the GDS, read record by record, only in the library
and structure dates. The sign-off run therefore read the same design, and every figure of the README's table
came out equal: setup +2.6 ps at SS, hold +8.1 ps at FF, cell area 14,593.9 um2, wire 681,597 um, power
59.1 mW, 98,507 cells synthesized.

Verdicts
--------

The sign-off run ended in SIGNOFF PASS, 28 passed, with lock, frozen, antenna, rebuilt, levels and faults not
applicable (a clone outside the project's own folder has no shared lock beside it, so the lock item reads
not applicable there; the lock is compared in the project's checkout with ``make lock``). Its mutant check
caught 27 of 30 and 20 of 20, the bench of commit 4372bc7, without the internal checks.

Every own check passed on the ECO's final database: the reservation and overflow, SLVT share (9.1% of 107,966
cells), utilization (46.2%), the clock check at both corners with the same figures as run
``eco_clock_balance``, matching cycles, the scan flush of all 16 chains on the final netlist and the
four-state reset. Every self-test rejected its damaged input. The tree stage's report gave the figures of the
plan's clocking section (insertion 466.5 ps at SS, six FF branches over their bar).

Not run in this rebuild: ``make handoff`` (its views come from the same database as those checked in run
``eco_clock_balance``), and the release bars.
