Chip integration
================

Lewis-PCR is one flat ASAP7 hard macro, ``lewis_pcr``, and the SoC carries one
instance of it. It takes its inputs, register port, clocks, resets and test
pins on the west edge and drives its output stream and scan outputs on the
east edge. Its signals use M1 to M7, its power grid M8 and M9, and one M7 track
in three is left free over the whole block for the chip's buses.

The block is signed off on the final database of the start commit ECO, which
patches the signed-off database of the frozen RTL. Run
``signoff_start_rebuild`` rebuilt that database from a clean checkout with
``make signoff`` and signed it off, and it came out the same file, byte for
byte, as the database of run ``eco_start_commit``, from which the hand-off
views were written. Every figure below names the run that gave it.

Outline and orientation
-----------------------

=========================  ==============================================
item                       value
=========================  ==============================================
die (block outline)        265.680 x 221.400 um, 1.2:1, 58,821.6 um2
core                       263.088 x 219.240 um at (1.08, 1.08) um
margin, die to core        1.08 um on the west, south and north, 1.512 um
                           on the east
orientation                R0 only
origin on the chip         a multiple of 0.192 um in x and in y
=========================  ==============================================

Place the block in R0. Its M4 pins lie on M4 tracks at 0.012 um plus a
multiple of 0.048 um from the block's origin, its M6 pins on M6 tracks at
0.016 um plus a multiple of 0.064 um, and its reserved M7 tracks at 0.016 um
plus a multiple of 0.192 um. With the origin on a multiple of 0.192 um in both
directions, all three fall on the chip's own grids, counted from the chip's
origin in the same way. The other orientations break this. MY and R180 would
put the reserved M7 tracks 0.016 um off the chip's M7 grid and move the inputs
to the east edge, and MX would put the M6 pins 0.008 um off the chip's M6
grid.

Pins
----

``flow/pins.tcl`` gives every port a region, and the pin placer chooses each
position inside it after the first global placement. The regions are fixed,
so plan the chip's channels against them. The positions can move within their
region from one build to the next, and the abstract of a hand-off gives them
exactly. Coordinates below are from the block's origin.

=========  ======  ====================  ===============================
edge       layers  region, y             ports
=========  ======  ====================  ===============================
west       M4, M6  1.080 to 136.320 um   236: ``s_axis_*``, ``csr_*``,
                                         clocks, resets, ``test_mode``,
                                         ``scan_en``, ``scan_in``
east       M4, M6  85.080 to 220.320 um  150: ``m_axis_*``, ``scan_out``
=========  ======  ====================  ===============================

West pins stay below the north row of macros and east pins above the south
row. The pins were placed with the flow's placement and no ECO moved them. In
the final database of the run ``eco_start_commit`` they lie as follows.
Each M4 pin is 0.084 x 0.024 um and each M6 pin 0.069 x 0.032 um, at the die
edge.

===================  =====  ======  ==============  ===================
interface            pins   edge    layers          y, placed
===================  =====  ======  ==============  ===================
``s_axis_*``         134    west    78 M4, 56 M6    5.776 to 129.708 um
``csr_*``            80     west    75 M4, 5 M6     123.408 to 136.236 um
``clk``              1      west    M4              129.324 um
``reg_clk``          1      west    M4              128.748 um
``rst_n``            1      west    M6              123.920 um
``reg_rst_n``        1      west    M6              125.456 um
``test_mode``        1      west    M6              124.432 um
``scan_en``          1      west    M6              120.080 um
``scan_in[15:0]``    16     west    M4              127.980 to 133.932 um
``m_axis_*``         134    east    59 M4, 75 M6    92.844 to 132.108 um
``scan_out[15:0]``   16     east    M4              85.164 to 86.604 um
===================  =====  ======  ==============  ===================

Reserved M7 tracks
------------------

M7 runs vertically, with 4,151 tracks at a pitch of 0.064 um from 0.016 um
over the die. Every third track from the first belongs to the chip, which
gives 1,384 reserved tracks at 0.016 um plus a multiple of 0.192 um, each over
the full die height. ``flow/reserve_m7.tcl`` blocks them before routing, and
the final database of the run ``eco_start_commit`` holds the 1,384
obstructions.

The block puts no wire, via, pin or power landing on a reserved track and keeps
every M7 shape of its own 0.048 um from a reserved track's centre.
``make check-reservation`` proves this on the routed database, and on the run
``eco_start_commit`` none of 208 signal and 6,708 power M7 shapes came near a
reserved track. The abstract leaves these tracks open and covers the rest of
M1 to M7.

Route your buses north to south across the block on these tracks, one wire a
track, centred on it and at the M7 minimum width of 0.032 um. A bus must not
change layer over the block, because M6 below and M8 above belong to the block
there, so change layers outside the outline. The tracks carry no signal of the
block, but the block's own M7 wires run beside them at the minimum spacing, so
time a bus with that coupling.

Power
-----

The supply pins are the M9 straps of ``flow/pdn.tcl``, 1.6 um wide, over the
core height (y 1.071 to 220.329 um). M8 straps, 1.6 um wide at a pitch of
21.6 um, join them to the M5 straps and the cell rails inside the block.

=====  ======  =====  ===================================  ========
net    layer   count  x of the centres                     pitch
=====  ======  =====  ===================================  ========
VDD    M9      13     5.080 um plus a multiple of 21.504   21.504 um
VSS    M9      13     3.080 um plus a multiple of 21.504   21.504 um
=====  ======  =====  ===================================  ========

Connect the chip's grid to every strap, for example by running the chip's M9
straps over the block in line with them.

Static drop
~~~~~~~~~~~

The static drop limit of the specification is 3% of the supply on each rail,
for the block and the chip's grid together, because their drops add. The
sign-off tool measures the block's share with the grid fed at its M9 pins, at
the workload's power.

========================================  =======  =======
figure, run ``eco_start_commit``          VDD      VSS
========================================  =======  =======
block's drop, from the M9 pins            0.55%    0.68%
left to the chip's grid of the 3%         2.45%    2.32%
========================================  =======  =======

These figures are that run's, at 59.1 mW. The sign-off configuration holds
the block to 2% on each rail, which leaves the chip's grid at least 1%.

Workload power
~~~~~~~~~~~~~~

Plan the chip's supply for the workload's power. In the run
``eco_start_commit`` sign-off gave 59.1 mW at 888.889 ps. The figure comes from the testbench's full-size registration on
the final netlist, at the typical corner, with the stated SRAM powers added.
Each unit's clock gate is open only in its own phases, and the activity shows
it. It is an estimate, because the SRAM macros have only a typical view.

The flow's own final report of the same database read 236 mW and a worst drop
of 47.3 mV on VDD (38.2 mV on VSS). That report reads no activity. It gives every
net OpenSTA's default activity, as if every unit ran at once, at the slow
corner, so it says nothing about the chip's supply and should not be used for
it.

Clocks
------

=============  ==========  ======================  ========  ==============
clock          period      uncertainty setup/hold  mode      relation
=============  ==========  ======================  ========  ==============
``clk``        888.889 ps  27 / 8 ps               func      
``reg_clk``    4.0 ns      120 / 8 ps              func      asynchronous to
                                                             ``clk``
both           10 ns       120 / 8 ps              shift     in phase, from
                                                             one tester clock
=============  ==========  ======================  ========  ==============

Insertion delay
~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's registers
of the built tree, not from the clock pin. ``constraints/func.sdc`` sets the
delays with the sign-off tool's ``at_mean_arrival``, which on the routed
database names a reference register for each corner, and the SDC of a
hand-off names that register's clock pin. Build the chip's tree so that the
block's registers see the latency that the views assume: balance the block's
``clk`` and ``reg_clk`` pins as sinks whose own insertion delay is the block's
mean register latency, which the Liberty models of the hand-off hold in their
arcs. The chip's registers that talk to the block then stand at the same clock
arrival as the block's mean.

=========================================  ============  ==============
mean register latency, from the clock pin  slow corner   fast corner
=========================================  ============  ==============
``clk``                                    409.2 ps      244.8 ps
``reg_clk``                                392.3 ps      237.7 ps
=========================================  ============  ==============

The figures are those of the final database of the run ``eco_start_commit``
(``make check-clocks``, without derates). Use the latency in
the Liberty models of the hand-off, which are written from the database that
you receive.

Hold margin
~~~~~~~~~~~

Keep at least 5 ps of hold slack on every path through the block's ports when
you time the chip flat. The block's port paths were repaired against its own
extraction, with nothing routed over it, and against a reference register
near the mean arrival. In the chip, bus wires on the reserved M7 tracks couple
to the block's wires beside them, and the chip's tree drives the block's clock
pins, and both move hold by a few ps that the block's own runs cannot see. The
5 ps is a margin for that, not a measured figure.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register domain, both active
low. Each is asserted asynchronously, as soon as its pin falls, and released
through a two-flop synchronizer in its own domain, so its domain stays in
reset for two more edges of its clock after the pin rises. You can reset
either domain alone. The interface specification, section Resets, gives what
each reset alone does.

* Hold each reset pin low for at least 24 ns (six ``reg_clk`` periods), with
  both clocks running. The same minimum holds when both resets are asserted,
  at any offset between them.
* After the later reset ends, ``STATUS.BUSY`` reads 1 for up to seven
  ``reg_clk`` cycles. Poll it before the first start.
* While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are 0
  straight from the pin, and while ``reg_rst_n`` is low, so is ``csr_ack``.
  The block's constraints bound each reset pin's path by one period of the
  fastest clock it reaches (888.889 ps for ``rst_n``, 4 ns for
  ``reg_rst_n``).
* With ``test_mode`` at 1 both pins drive their domains' resets directly.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean register
clock arrival. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and every output
drives 5 fF. Every minimum delay is 0, so the block meets hold on its own with
an outside delay of 0, and the chip must keep its own side's delay at or above
0 from the same clock arrival.

Functional mode
~~~~~~~~~~~~~~~

==================  ===========  =============  =========================
ports               clock        outside, max   inside
==================  ===========  =============  =========================
``s_axis_*``        ``clk``      355 ps         506.9 ps
``m_axis_*``        ``clk``      445 ps         416.9 ps
``csr_*``           ``reg_clk``  1,800 ps       2,080 ps
``rst_n``           none         not given      888.889 ps from the pin
``reg_rst_n``       none         not given      4,000 ps from the pin
``scan_in``,        none         not given      888.889 ps from or to the
``scan_out``                                    pin
==================  ===========  =============  =========================

For the clocked ports the inside figure is the margin left to the block, the
period less the outside delay and the setup uncertainty. The reset and scan
pins have no budget in this mode and are bounded inside the block only. The budgets of a stream hold for every signal of that stream in
both directions (``s_axis_tready`` is an output and ``m_axis_tready`` an
input). ``test_mode`` and ``scan_en`` are held at 0 in this mode, so tie them
low in functional use.

Shift mode
~~~~~~~~~~

Every port has an outside delay of at most 3 ns in a 10 ns period, which leaves
6.88 ns inside. The ports on ``clk`` are ``s_axis_*``, ``m_axis_*``,
``rst_n``, ``scan_en``, ``test_mode`` and ``scan_out``, and those on
``reg_clk`` are ``csr_*``, ``reg_rst_n`` and ``scan_in``, because the chains
start on ``reg_clk`` flops. ``test_mode`` and ``scan_en`` are held at 1 and
both resets at 1 (released).

Scan
----

The block holds 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of 818 or
819 flops (13,099 scan flops in all, run ``eco_start_commit``). The flops are SDFH cells with only a
``QN`` output, and each chain as a whole does not invert. Each chain shifts
its ``reg_clk`` flops first, and a ``DLLx1`` lockup latch clocked by
``reg_clk`` stands where it passes to the ``clk`` flops. The four reset
synchronizer flops are on no chain.

To shift, set ``test_mode`` and ``scan_en`` to 1, hold both resets released
and drive ``clk`` and ``reg_clk`` from one tester clock at 100 MHz, in phase.
``scan_out[i]`` returns the bit shifted into ``scan_in[i]`` as many clock
cycles later as its chain has flops. Capture runs in the functional mode, at speed, with ``scan_en`` at 0.
``make scan-sim`` flushed all 16 chains of the final netlist of the run
``eco_start_commit``, where sign-off met hold in the shift mode with 10.1 ps at
FF.

SRAM timing views
-----------------

The kit gives the nine SRAM macros a typical timing view only. The block times
them with a 10% derate both ways at every corner, so every figure that rests
on them is an estimate, including the slack of paths through the macros in the
Liberty models, and the macros' share of the power and the drop. No port path
of the block passes through a macro, because every read is registered beside
it.

Hand-off views
--------------

``make eco-handoff`` writes the views from the start commit ECO's final
database, which ``make signoff`` and ``make eco-start`` build, into
``build/flow/handoff_start``, and then runs the checks of the views. The commit that made a set of views is given in the
README's release line.

=========================  ==============================================  ======================
file                       view                                            corner or mode
=========================  ==============================================  ======================
``lewis_pcr.gds``          layout, with fill and the macros' layouts       none
``lewis_pcr.lef``          abstract, with the reserved M7 tracks open      none
``lewis_pcr_slow.lib``     timing model                                    SS, 0.63 V, 100 C
``lewis_pcr_fast.lib``     timing model                                    FF, 0.77 V, 0 C
``lewis_pcr.v``            final netlist, without physical-only cells      none
``lewis_pcr_slow.spef``    parasitics                                      SS
``lewis_pcr_fast.spef``    parasitics                                      FF
``lewis_pcr_func.sdc``     constraints, port budgets against a register    func
``lewis_pcr_shift.sdc``    constraints, port budgets against a register    shift
=========================  ==============================================  ======================

Each timing model is written in a session that loads only its own corner,
because with both corners loaded a model takes the slow corner's delays at
the fast corner too. Use the models and the abstract to place and time the
block at the top. For flat timing, read the netlist with the SPEF and SDC of
the same corner and mode instead.
