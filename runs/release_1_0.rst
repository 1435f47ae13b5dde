Release 1.0: the whole level rebuilt from a clean checkout
==========================================================

The release rebuilt commit d4198c1 from a fresh clone in a folder of its own on this machine, with an empty
home folder and an empty ``build/``, by two commands:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` ran the flow from the RTL to the routed database, the post-route ECO to GDS, the whole
sign-off run with the release bars, and every own check with its self-test. ``make handoff`` wrote the views
from the ECO's final database and ran the checks of the views with their self-tests. Both ran on 8 threads.

Times and verdicts
------------------

==================================  ==================  ====================================================
step                                time                result
==================================  ==================  ====================================================
synthesis to placement              about 13 min        98,507 cells synthesized, 101,344 after placement
clock tree                          14 min 0 s          1,742 hold buffers
global route                        13 min 39 s         overflow 0
detailed route                      47 min 12 s,        5 passes (29,590, 3,219, 1,748, 37, 0), 0 violations
                                    39.3 GB peak
ECO, functional round               about 4 min         1 clock stage bypassed, 769 cells added, 1 resized
ECO, detailed route                 59 min 25 s,        8 passes (29,232 to 0), 0 violations
                                    40.1 GB peak
ECO, shift round and swap           about 6 min         shift round: nothing to repair (+9.5 ps at FF);
                                                        28 of 40 cells swapped to SLVT in one round
ECO, fill, report and GDS           about 11 min
sign-off run, ``--release``         about 28 min        SIGNOFF PASS, 28 passed; not applicable: lock,
                                                        frozen, antenna, rebuilt, levels, faults
own checks and self-tests           about 8 min         every check passes but the clock check, which fails
                                                        as before; every self-test rejects its damaged input
``make signoff`` in all             3 h 24 min 20 s     exit status 2, from the own clock check alone
``make handoff``                    26 min 9 s          exit status 0; every check of the views passes
==================================  ==================  ====================================================

``make handoff`` wrote the nine views into ``build/flow/handoff`` and ran, on them: the abstract check (size
265.680 x 221.400 um, 388 pins, 386 signal pins in place on M4 and M6, supply pins on M8 and M9,
obstructions on M1 to M7 only, 1,384 reserved M7 gaps over the whole height at 0.192 um pitch from 0.016 um),
the Liberty check at each corner (386 setup, 384 hold, 368 clock-to-output and 6 input-to-output arcs, none
more than 0.1 ps from the block's own timing with its SPEF), the repeat check (two further writes equal
apart from the SPEF date lines, the GDS byte for byte), and each one's self-test, which rejected its damaged
copy. The abstract, both Liberty views, the netlist and both SDC files are the same files, byte for byte, as
the views written from the signed-off database of run ``signoff_route``.

The repeat check's count of views passed the self-test's damaged copy (nine files against eight), which was
caught on other rules only. Commit 02ed806, after this release, makes that rule fail as well; run on this
rebuild's two writes it passes, and on its damaged copy it fails the count, the changed abstract and the
missing SDC.

The sign-off run's lock item is not applicable in this run, because a clone outside the project's own
folder has no shared lock beside it. The lock is compared in the project's own checkout (``make lock``).

The routed database of the flow is the same file, byte for byte, as that of run ``signoff_route`` (the
placed, tree and routed databases all compare equal), and the ECO's final netlist is the same file too. The
ECO's final database, GDS and parasitics differ in their bytes from those of run ``signoff_route``; every
figure that the sign-off run read from them is equal. The ECO needed one full detailed route, where run
``signoff_route`` took two (the second to recover the database that an extraction had damaged), and
repeated that route's markers pass for pass.

Figures against the README
--------------------------

Each figure of the README's table beside the figure of this rebuild:

=================================  ==========================================  ==========================================
target                             README (run ``signoff_route``)              this rebuild
=================================  ==========================================  ==========================================
registration time                  770,972 cycles                              770,972 cycles
scoring time                       468,798 cycles                              468,798 cycles
matching time, L = 2               32,792 cycles                               32,792 cycles
coverage, own bench                99.8% lines, 99.7% branches                 99.8% lines, 99.7% branches
mutants                            26 of 30, 20 of 20                          27 of 30, 20 of 20
setup, func SS                     +14.2 ps                                    +14.2 ps
hold                               +4.3 ps FF, +14.3 TT, +21.6 SS, both modes  +4.3 ps FF, +14.3 TT, +21.6 SS, both modes
clock slew, TT                     47.9 ps                                     47.9 ps
port registers' clock, SS          40.5 ps                                     40.5 ps
scan                               16 chains of 818 to 819 flops, flushed      16 chains of 818 to 819 flops, flushed
SLVT share                         9.0% of 107,116 cells                       9.0% of 107,116 cells
utilization                        46.2%                                       46.2%
M7 reservation                     0 of 173 signal, 0 of 6,708 power shapes    0 of 173 signal, 0 of 6,708 power shapes
global route overflow              0                                           0
routing, drc, lvs                  pass                                        pass
static IR drop                     0.54% VDD, 0.57% VSS at 59.0 mW             0.54% VDD, 0.57% VSS at 59.0 mW
clock tree, own check, SS          insertion 436.2 ps, global 65.8 ps pass;    the same figures
                                   five branches 47.2 to 51.4 ps and the
                                   SRAM pins 22.9 ps late fail
clock tree, own check, FF          six branches 22.6 to 46.0 ps fail           the same figures
size                               98,507 cells synthesized                    98,507 cells synthesized
wire                               680,939 um                                  680,939 um
=================================  ==========================================  ==========================================

The one difference is the mutant count. The README gave the figure of an earlier bench run (26 of 30, with
four survivors), and the sign-off runs of ``signoff_route`` and of this rebuild both catch 27 of 30, with
three survivors, two proved equivalent and three set aside by the tool's rule. The README now gives 27 of 30.

Open at this release
--------------------

- The own clock check fails on the routed tree: at the slow corner five branches and the SRAM pins, at the
  fast corner six branches and the SRAM pins (``signoff/pending``; ``runs/signoff_route.rst``, clock tree
  after routing). Sign-off's own clock items (slew 47.9 ps at TT, port skew 40.5 ps at SS) and hold at every
  corner pass.
- The SRAM macros have a typical timing view only, so every figure through them is an estimate.
