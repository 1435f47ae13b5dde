Run signoff_start_rebuild: the patched design rebuilt and signed off from a clean checkout
==========================================================================================

Run ``eco_start_commit`` made the start commit ECO's database in two steps, ``make eco`` in a clean clone of
cc70a27 and then ``make eco-start-only`` of a later commit in a working checkout, so no single ``make
signoff`` had rebuilt and signed off the patched design. This run rebuilt commit 05c7223 from a fresh clone
in a folder of its own on this machine, with an empty ``build/``, by one command on 14 threads:

.. code-block:: sh

   make signoff FLOW_THREADS=14

A CI run of the same commit ran beside synthesis and placement, and nothing else ran after that. The
thread count changed only the run times: the databases of placement, the clock tree and detailed route, and
both ECOs' final databases, came out the same files, byte for byte, as those of the 8-thread builds, and the
router gave the same markers pass for pass. The global route database is 8 bytes smaller than the 8-thread
one, while its log is the same apart from paths and run times; the cause was not looked into.

Times
-----

==================================  ==================  ====================================================
step                                time                result
==================================  ==================  ====================================================
synthesis to placement              16 min 54 s         98,507 cells synthesized
clock tree                          18 min 20 s
global route                        18 min 7 s          overflow 0
detailed route                      41 min 19 s,        markers 29,590, 3,219, 1,748, 37, 0
                                    41.9 GB peak
ECO, clock round 1                  about 30 min        route 20 min 57 s, markers 2,634, 158, 148, 0
ECO, clock round 2                  about 31 min        route 21 min 1 s, markers 1,593, 95, 85, 5, 5, 0
ECO, clock round 3                  about 26 min        route 17 min 51 s, markers 659, 41, 41, 1, 1, 0
ECO, functional round               about 24 min        route 17 min 16 s, markers 3,146, 199, 152, 4, 0
ECO, shift round, swap, GDS         about 16 min        shift round: nothing to repair; 31 cells to SLVT
synthesis of the patched RTL        about 4 min         99,171 cells
start commit ECO, edits             about 4 min         11 cells added, none moved or removed
start commit ECO, detailed route    19 min 23 s,        markers 153, 50, 46, 3, 3, 0
                                    41.1 GB peak
fill, final report, GDS, reports    about 10 min
sign-off run                        about 24 min        SIGNOFF PASS, 29 passed
own checks and self-tests           about 9 min         every check passes and every self-test rejects its
                                                        damaged input
``make signoff`` in all             4 h 54 min 11 s     exit status 0
==================================  ==================  ====================================================

The ECO rounds' times run from the end of one route to the end of the next. Against the 8-thread builds
(runs ``signoff_rebuild`` and ``eco_start_commit``), the ECO's routes took 49 to 56% of the time and the
flow's detailed route 81%, and the other steps about the same time.

Comparison with run ``eco_start_commit``
----------------------------------------

The timing ECO's final database and netlist, and the start commit ECO's routed database, final database,
netlist and DEF, are the same files, byte for byte, as those of run ``eco_start_commit``. The final SPEF
differs only in its date line, and ``strmcmp`` found the two GDS files equal. The patched synthesis differs
only in the source paths of its attributes. The sign-off run therefore read the same design, and each of its
99 figures came out equal except the RTL simulation's run time: setup +2.6 ps at SS, hold +8.16 ps at FF,
cell area 14,595.6 um2, 107,977 cells, wire 681,651 um, power 59.1 mW, 99,171 cells synthesized, 770,972
registration cycles.

Verdicts
--------

The last lines of the sign-off run and of the start commit ECO's route::

   [INFO DRT-0267] cpu time = 03:43:57, elapsed time = 00:19:23, memory = 37558.38 (MB), peak = 41117.89 (MB)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lewis_pcr-start_commit: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The sign-off run ended in SIGNOFF PASS, 29 passed, with lock, antenna, rebuilt, levels and faults not
applicable (a clone outside the project's own folder has no shared lock beside it, so the lock is compared
in the project's checkout with ``make lock``). record passed 17 of 17 against ``runs/signoff.csv``, and frozen
5 of 5 against the timing ECO's database of the same build. The mutant check caught 28 of 30 and 20 of 20.

Every own check passed on the final database with the figures of run ``eco_start_commit``, and every
self-test rejected its damaged input: reservation and overflow, SLVT share, utilization, the clock bars at
both corners, matching cycles, the scan flush of all 16 chains on the final netlist, the four-state reset of
the patched RTL, and the tree stage's report.

Not run in this rebuild: ``make eco-handoff`` (its views and their checks come from the same database in run
``eco_start_commit``), and the release bars.
