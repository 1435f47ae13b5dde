First full pass: routing, GDS and sign-off
==========================================

This run continues ``cts_global_route`` through detailed routing, fill, the
final report and the GDS, on 8 threads, and then runs the whole sign-off
(``signoff run signoff/lewis_pcr.toml --record -j 8``) and the own checks on
the result. The RTL and outline are those of ``rtl_freeze``.

Detailed routing took 2 hours 10 minutes and 36 GB. The router's counts fell
from 32,796 violations after the first pass to 3,722, 9 and none::

    [INFO DRT-0199]   Number of violations = 32796.
    [INFO DRT-0199]   Number of violations = 3722.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off verdict
----------------

``SIGNOFF FAIL``: 24 checks passed, and drc, slack, clocks and electrical
failed. Every miss is listed in ``signoff/pending``::

    FAIL  drc          3 of 5 items passed, 2578 s
            fail rule/M6.W.2: 118 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/V7.M7.EN.1: 28 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    FAIL  slack        37 of 45 items passed, 536 s
            fail setup/func/SS: -0.008887 ns ... 13 of 27222 endpoints miss, by 0.02864 ns in all
            fail hold/func/FF: -0.003561 ns ... 1 of 27184 endpoints miss, by 0.003561 ns in all
            fail removal/shift/SS: -0.053796 ns (at least 0), reg_rst_n to u_register_reset_sync.first_stage$_DFF_PN1_/SETN
            fail hold/shift/SS: -0.12305 ns ... 115 of 27220 endpoints miss, by 8.443 ns in all
    FAIL  clocks       14 of 16 items passed, 1145 s
            fail slew/func/TT: 174.69 ps (at most 60), u_egress.bank[0]$_DFFE_PP_/CLK; 43 of 13108 pins over
    FAIL  electrical   10 of 13 items passed, 530 s
            fail slew/func/SS: 10 pins over; worst u_register_file.rotation[99]$_SDFFE_PP0P_/SI 0.3732 ns (at most 0.32)
            fail port_buffers: 28 ports meet logic with no buffer or pad between: scan_in[0], ...

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24 runs on the
synthesized and final netlists), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, lvs, corners, parasitics, sdc,
constrained, exceptions and goals.

Diagnosis
---------

* DRC. Both rules fall on the power grid's M5 to M8 via stacks, which
  ``flow/pdn.tcl`` builds one cut wide so that they land on unreserved M7
  tracks. The M6 landings come out wider than 640 nm and some V7 cuts lack
  enclosure. The fix is a cut pitch and row limit on those stacks, rerun from
  the floorplan.
* Functional timing is 8.9 ps short on 13 endpoints and 3.6 ps short of hold
  on one scan input, within reach of an ECO on the routed database.
* The shift mode was never repaired. The flow repairs hold against the
  functional constraints only, where the two clocks are asynchronous. In shift
  mode they are timed together, and the ``reg_clk`` tree (189 ps at the slow
  corner) is 160 ps earlier than ``clk`` (351 ps), so 118 paths from the
  register file into the core miss hold. The same mode sees ``reg_rst_n``
  reach the bypassed synchronizer's set pins too early (removal, 4 pins).
* The tree builder gave the egress branch (177 sinks) no leaf buffers, so its
  flops see a 175 ps clock slew at the typical corner.
* The scan ports were stitched after the flow buffered its ports, so 28 scan
  ports meet logic directly, and 10 long scan links exceed the 320 ps slew
  limit.

Figures
-------

=========================================  ==================================
item                                       result
=========================================  ==================================
setup slack, func SS / TT / FF             -8.9 / +138.2 / +197.6 ps
hold slack, func SS / TT / FF              +13.4 / +8.1 / -3.6 ps
setup slack, shift, worst corner           +3,605.6 ps
hold slack, shift SS / TT / FF             -123.1 / -100.3 / -89.9 ps
clock latency, skew, port skew             351 ps, 82.5 ps, 45.4 ps
worst clock slew at registers, TT          174.7 ps
cells placed, cell area                    109,660, 14,656 um2
utilization, cells, taps and macros        49.5%
wire length, vias                          629,180 um, 1,090,644
power, workload at 888.889 ps              60.3 mW (37.7 mW in the macros)
static IR drop                             2.87% VDD, 1.82% VSS (limit 3%)
DRC markers judged                         146 in 2 rules
=========================================  ==================================

Own checks on ``6_final.odb``
-----------------------------

=====================================  ==========================================  ======
check                                  figure                                      result
=====================================  ==========================================  ======
``make check-reservation``             0 of 149 signal and 1,238 power M7 shapes   pass
                                       on a reserved track, overflow 0
``make check-vt``                      SLVT 10.8% of 109,660 cells                 pass
``make check-utilization``             46.4% as the plan counts, 49.5% in all      pass
``make scan-sim``                      16 chains of 818 flops return the pattern   pass
``make check-clocks-final-slow``       skew 84.0 ps, insertion 402.9 ps pass; but  fail
                                       feature 67.9, ingress 63.1, egress 50.9 ps
                                       branch skew, SRAM pins up to 67.2 ps late
``make check-clocks-final-fast``       feature 53.4, egress 52.0, ingress 46.7 ps  fail
                                       branch skew, SRAM pins up to 55.1 ps late
=====================================  ==========================================  ======

The picture ``route_first_pass.png`` shows the routed cells and macros
(fill left out), with scan flops in orange.

Not run: an ECO on the routed database, shift-mode repair, and the hand-off
views' own comparison against the routed design (``make handoff`` was run
once and wrote the abstract and both timing models).
