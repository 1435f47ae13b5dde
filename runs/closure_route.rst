Closure run: tree, route and sign-off of the present flow
=========================================================

This run took the closure placement (run ``closure_tree_route``, 98,516 cells) through the clock tree with
leaf balancing limited to true leaves (commit 8fd31b7), global route, detailed route, fill and the final
report on 8 threads, then tried the post-route ECO and ran the whole sign-off on the flow's own final
database. It is the first routed database of the data-flow floorplan and the new power grid.

Clock tree and global route
---------------------------

=====================================  ==============================  ==============================
figure                                 ``closure_tree_route``          this run
=====================================  ==============================  ==============================
insertion at the slow corner, mean     547.5 ps (max)                  414.8 ps (max 450.7)
global skew, slow / fast               155.3 / 94.3 ps                 102.3 / 74.9 ps
branches over the own bar (slow)       5                               5 (50.8 to 85.1 ps)
``reg_clk`` to ``clk`` offset          +0.2 ps                         -1.5 ps
hold buffers, tree + global route      754 + 293                       2,822 + 289
worst hold after global route          -90.5 ps                        -57.7 ps, scan inputs' first
                                                                       flops (TNS -492 ps)
setup after global route (estimate)    +1.1 ps                         +4.5 ps, 27 endpoints inside
                                                                       the 10 ps margin
global route overflow                  0                               0
global route wire                      860,245 um                      858,581 um
=====================================  ==============================  ==============================

Two causes remained in the tree, both read from its paths and fixed afterwards in the hook (run
``cts_leaf_rounds``): a delay stage ahead of a leaf adds about twice the 14 ps the hook assumed, and the
earliest registers hang on tree nets that also drive buffers, which the hook skipped. The hold left on the
scan inputs has a constraint cause. The functional SDC bounds ``scan_in`` by one ``clk`` period, and the
flow SDC counts the input delay from the ``reg_clk`` register mean, so the scan heads kept only 12.6 ps of
setup and hold repair would not add delay there::

    Startpoint: scan_in[10] (input port clocked by reg_clk)
    Endpoint: u_register_file.csr_rdata[26]$_SDFFE_PP0P_ (SI)
      474.7 ^ clkbuf_leaf_34_reg_clk/Y       reference pin of the input delay
      830.2 ^ input external delay (355)
      856.9   data arrival              869.6 required (max_delay 888.889)    12.6 slack (setup)
                                                                            -44.2 slack (hold, slow)

The flow SDC now gives the scan inputs the shift mode's 7 ns bound (commit 08be5c4); with it the first
tree trial repaired every hold endpoint.

Detailed route
--------------

Detailed routing converged to 0 violations in 7 passes, in 1 h 56 min at a peak of 39.8 GB. The first pass
left 28,627 markers (29,319 in ``closure_tree_route``, 32,796 in the first routed pass), of which 9,681 M2
end-of-line keep-outs and 6,391 M2 rechecks:

==========  ======  =====  =====  =====  ===  ===  ===
pass        0       1      2      3      4    5    6
==========  ======  =====  =====  =====  ===  ===  ===
markers     28,627  3,214  1,919  28     1    1    0
==========  ======  =====  =====  =====  ===  ===  ===

Routed wire 680,087 um, 1,099,319 vias; design area 28,427 um2 at 49% (``report_design_area``).

ECO
---

``make eco-only`` extracted the routed database and read it at both corners in the functional mode with
the flow SDC:

==================================  =========================  =========================
figure                              routed, before repair      repaired, before routing
==================================  =========================  =========================
setup WNS, slow                     +5.0 ps                    +11.6 ps
hold worst, slow / fast             -59.1 / -33.7 ps           +24.0 / +10.0 ps
hold TNS, slow / fast               -469.7 / -561.2 ps         0 / 0
endpoints failing hold              89                         0
==================================  =========================  =========================

Repair added 769 cells and resized 5; the port hold padding found nothing left to pad. The incremental
detailed route of the 1,510 changed nets failed. Its first pass reported 1,216,835 markers at 30% and
1,948,850 at 60%, against 28,627 for the whole first pass of the full route, and reached 44 GB, so it was
stopped before the machine ran out of memory. The cause is not found: guides exist for every net of the
ECO database (108,114 nets guided, 106,604 with wires, none wired without a guide), and the shape and guide
counts that the router reads match those of the full route. A second attempt removed every signal wire and
kept the guides (``ECO_ROUTE = full``, now the default of ``make eco``). It routed the repaired database to 0
violations in 5 passes (28,904, 3,221, 1,976, 42, 0) in 1 h 30 min at a peak of 39.1 GB, for 681,183 um of
wire. It was run by hand as the functional round, ``make eco-route``, ``make eco-finish eco-report``; the
shift round that ``make eco-only`` runs next was left out for time. The ECO's own report after the route:

======================  ===========================  ===========================
mode                    slow                         fast
======================  ===========================  ===========================
func, setup / hold      +10.0 / +23.9 ps             +228.5 / +5.8 ps
shift, setup / hold     +4,697.4 / +24.9 ps          +4,770.4 / +7.8 ps
======================  ===========================  ===========================

Sign-off of the flow's database
-------------------------------

``signoff run signoff/lewis_pcr.toml`` on the flow's final database (``build/flow/results``, no ECO),
started 19:03 and finished after 2,046 s: SIGNOFF FAIL, with 24 checks passed, drc, slack, electrical and
record failed and clocks open.

=============  ==============================================  ==============================================
check          first routed pass (``route_first_pass``)        this run
=============  ==============================================  ==============================================
drc            146 markers in M6.W.2 and V7.M7.EN.1            none judged (43,399 in 18 classes that stock
                                                               blocks break too, deck on 125 of 621
                                                               windows); fails only on two stale pending
                                                               rows
setup          -8.9 ps (func, SS), 13 endpoints                +5.0 ps (func, SS), met in every mode and
                                                               corner
hold, func     -3.6 ps (FF), 1 endpoint                        -16.0 ps (FF), 75 endpoints; -1.0 ps (TT), 1
hold, shift    -123.1 ps, 118 endpoints                        -59.0 ps (SS), 14 to 90 endpoints, all scan
                                                               inputs to the chains' first flops
removal        -54 ps (shift)                                  met
clock slew     174.7 ps at TT on 43 egress flops               129.4 ps at TT on 42 egress flops
electrical     10 pins over 320 ps at SS, 28 bare scan ports   13 pins at up to 324.3 ps at FF
ir             2.87% VDD, 1.82% VSS                            0.54% VDD, 0.57% VSS (goal 2% per rail)
power          60.3 mW                                         59.0 mW
routing wire   629,180 um                                      680,087 um
=============  ==============================================  ==============================================

The hold misses at FF in the functional mode end on the source descriptor SRAM's write data, which leaves
the feature unit's flops and is captured by a macro clocked 20 ps early. The record check fails because
the figures moved from ``runs/signoff.csv`` (hold slack, power, wire length and one more exception, the
flow SDC's scan input bound); the file is renewed by the next run with ``--record``.

Own checks on the same database (``make -k own-checks own-checks-selftest scan-sim scan-sim-selftest
xreset-sim``): reservation, overflow, SLVT share (8.5%), utilization (46.2%), matching cycles, the scan
flush of all 16 chains and the four-state reset simulation pass, and every self-test rejects its damaged
input. The clock check fails on the final database at the slow corner (global skew 117.2 ps, five branches
59.4 to 87.7 ps against 44.4 ps, SRAM pins up to 19.3 ps late against 11.2 ps).

Sign-off of the ECO's database
------------------------------

``signoff run signoff/lewis_pcr.toml -D results=build/flow/eco/results --record`` on the ECO's final
database, started 21:27 and finished after 2,980 s: SIGNOFF OPEN, with 27 checks passed and clocks open on
its pending row. The record was renewed in ``runs/signoff.csv`` by this run.

=====================  =====================================  =====================================
item                   flow's database                        ECO's database
=====================  =====================================  =====================================
setup, func SS         +5.0 ps                                +10.0 ps (TT +173.1, FF +228.4)
hold, func             -16.0 ps (FF), -1.0 ps (TT)            +5.8 ps (FF), +14.5 (TT), +24.1 (SS)
hold, shift            -59.0 ps (SS)                          +5.8 ps (FF), +14.5 (TT), +24.1 (SS)
electrical             13 pins at up to 324.3 ps (FF)         passes
clock slew, TT         129.4 ps on 42 egress flops            131.0 ps on 42 egress flops (open)
port skew              44.4 ps                                44.7 ps
drc, lvs               pass apart from stale rows             pass
ir                     0.54% VDD, 0.57% VSS                   0.54% VDD, 0.57% VSS at 59.0 mW
wire                   680,087 um                             681,184 um
=====================  =====================================  =====================================

The one open item is the clock slew at the egress flops, whose leaf buffers stand 64 to 135 um from their
registers. The ECO does not touch the clock tree, so it remains; the hook of commit d7ca96c buffers such
nets and brings every flop's clock pin under 60 ps at the slow corner in trial ``cts_split2`` (run
``cts_leaf_rounds``), which needs a new tree, route and ECO.

Own checks on the ECO's database (``make -k own-checks scan-sim xreset-sim`` with ``CHECK_ODB``,
``CHECK_SPEF`` and ``SCAN_NETLIST`` pointing at it; the final clock checks again with absolute paths, since
the first call gave relative ones that the check could not open): reservation (0 of 226 signal M7 shapes on
a reserved track), overflow, SLVT share (8.5% of 107,425 cells), utilization (46.2%), matching cycles, the
scan flush of all 16 chains and the four-state reset simulation pass. The clock check fails at the slow
corner (global skew 116.3 ps, five branches 58.5 to 87.5 ps, SRAM pins up to 19.6 ps late) and on eight
items at the fast corner. The self-tests were not run again on this database.
