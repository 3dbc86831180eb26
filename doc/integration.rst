Kolkwitzia-PSE integration notes
================================

``kpse`` is delivered as one hard macro in ASAP7, 200.448 x 127.44 um, with
two clocks (``clk`` at 1.0 GHz and ``reg_clk`` at 200 MHz), one supply pair
on M9 and 451 signal pins on its four edges. It takes CTUs from the source,
sends prediction requests, takes the residuals back and sends the chosen
coding tree, and a host programs it through a slow register port. The
protocols are given in *Kolkwitzia-PSE interface* and the rules of the
search in *Kolkwitzia-PSE specification*. This guide gives what you need to
place, supply, clock, time and test the macro in the chip.

The sections below hand off the 1.0 GHz grade, ``kpse``, in the order in
which you take it into the chip. Two more builds come from the same RTL. The
1.2 GHz grade, ``kpse_1200``, fits the same slot (section 1.2 GHz grade),
and the tall derivative, ``kpse_tall``, is the 1.0 GHz grade laid out for a
tall slot (section Tall derivative). Each of those sections gives only what
differs from the 1.0 GHz grade.

Release 1.6 (runs ``final_11``, ``grade_5`` and ``tall_3``, built at
commit bba48ff) puts most registers behind clock gates, drives the clock
tree's leaves with smaller buffers and, in the 1.2 GHz grade, swaps SLVT
cells back to LVT. The ports, pins, outline, keep-out, constraints and
budgets stay as they were. What changes for the chip is the power (18.08 mW
in the standard cells at TT in the 1.0 GHz grade against 30.09 mW), the
clock insertion (section Clocks gives run ``final_11``'s) and the timing
models, which were written again from the new layouts. The tables below
that name a run of release 1.5 were not taken again on release 1.6's
layouts, and the run record *Release 1.6: power recovery* gives the new
layouts' figures.

Release 1.7 (runs ``final_12``, ``grade_6`` and ``tall_4``, built from the
files of commit cac6287) changes when a CTU starts under CONTROL.HOLD and
how the main domain takes the register image after a reset (section
Resets). Ports, pins, outline, keep-out, constraints and budgets stay as
they were. The layouts were built again, so take the timing models and the
views from release 1.7's build. The tables below that name runs of releases
1.5 and 1.6 were not taken again on its layouts.

The figures of release 1.5 come from runs ``final_10`` (1.0 GHz),
``grade_4`` (1.2 GHz) and ``tall_2`` (the tall derivative), built from
commit 7f60098. Their placements are those of release 1.3's runs
``final_9`` and ``grade_3`` and release 1.4's ``tall_1``, so figures of the
placement, the outline, the pins and the clock tree that did not change
name those runs. Every step after detailed routing reads OpenROAD's
extraction of its DEF, the extraction that the sign-off runs. The sign-off
passed on each build with 29 checks and all 10 of its injected faults
caught, and the project's own checks passed too. Each figure table names
its run.

Hand-off views
--------------

``make gds views`` builds the 1.0 GHz grade's layout and the views of the
routed block from the committed files. The views described here were
written on the layout of run ``final_10``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/pnr/final.gds``
     - Layout, merged with the kit's cell layouts (``make gds``)
   * - ``build/pnr/views/kpse.lef``
     - Abstract with the outline, the pins and the obstructions, open over
       the keep-out
   * - ``build/pnr/views/kpse_slow.lib``
     - Timing model at SS (0.63 V, 100 C)
   * - ``build/pnr/views/kpse_fast.lib``
     - Timing model at FF (0.77 V, 0 C)
   * - ``build/pnr/views/kpse.v``
     - Netlist with the scan chains stitched, without taps, decaps and
       fillers
   * - ``build/pnr/views/kpse_slow.spef``, ``kpse_fast.spef``
     - Parasitics of the routed wires, for timing the block flat: OpenROAD's
       extraction of the final DEF, as the sign-off extracts it
   * - ``build/pnr/views/kpse_port_requirements.tsv``
     - The largest setup and hold requirement of each input group, the
       earliest and latest output time of each output group and the clock
       tree paths, as the models carry them (``make port-requirements``,
       part of ``make views``)
   * - ``build/pnr/views/timing_slow.rpt``, ``timing_fast.rpt``
     - The worst setup and hold path of each model's session: between
       registers, into each output group and from each input group
   * - ``build/pnr/views/kpse.sdc``
     - Functional constraints as timed behind the clock tree, each port delay
       referred to a register at the mean clock arrival
   * - ``build/pnr/views/outline.txt``
     - Core and keep-out of the routed database, in um
   * - ``build/pnr/views/kpse_spares.tsv``
     - Spare map with the instance, function, cell, location in um,
       orientation, cluster and free flag of each spare cell (``make
       spare-map``, part of ``make views``), for the changes that section
       Metal-only ECO describes
   * - ``build/pnr/views/kpse.pins``, ``kpse_pins.tsv``
     - Pin order of the build, and the pin table of the final layout with
       the direction, edge, layer and place of each signal pin (``make
       pin-table``, part of ``make views``)

The pin order is ``flow/kpse.pins``, and section Pins gives the pins'
places.

Every build's files carry the same names. Every abstract names the macro
``kpse``, and every build's models name the cell ``kpse`` in the libraries
``kpse_slow`` and ``kpse_fast``, so the chip must read the views of one
build only.

Each timing model was written in a session that loaded its corner alone,
because with both corners loaded the fast model took the slow clock-to-output
delays and would hide hold problems at the parent. The layout tool's sign-off
projection is turned off before a model is written, so the models are timed
by the plain tables and the constraints, as the sign-off times the block. The
models come from the timing-view constraints, which have no driving cells,
since a model counts a driving cell into each arc from the ports. You add the
drivers at the parent. The models cover the functional mode only, with
``scan_en`` held at 0, and they leave out the path exceptions that name an end
point (the bounds on the clock crossings), so they may be slightly tighter
than the block.

The setup and hold arcs of the models already contain the block's 5% OCV
derate, while their clock-to-output arcs are nominal. At the parent, apply
your own cell-delay derate (0.95 early, 1.05 late) to the macro's delay arcs
and no derate to its check arcs.

``rst_n`` and ``reg_rst_n`` have no timing arcs in the models, because the
views' constraints make both false paths. Each is synchronized inside the
block, and the parent only has to drive it cleanly as an asynchronous input.

The model writer leaves out arcs between two outputs of one cell, such as
the carry-to-sum arc of a full adder, so a model is optimistic on a pin whose
worst path takes such an arc. In an early layout this made ``tree_tready``
need more setup at the pin than the slow model stated (run record
*Parent-level reading of the views*). In run ``final_9`` the slow model and
the flat timing give that setup within 0.4 ps of each other (142.3 ps and
141.9 ps), and the views check below finds every other port within its
tolerance, so these models need no added margin.

The models and the SPEF files are timed on OpenROAD's extraction of the
final DEF, the extraction that the sign-off runs. ``make check-views-spef``
compares the SPEF files with the sign-off's own, and in run ``final_10``
both read 64,649 nets and 65.818 pF, 0.00% apart.

Each model's session names its worst setup and hold end between registers,
into each output group and from each input group, in its log and with the
full path in ``timing_slow.rpt`` and ``timing_fast.rpt``. Between registers
the fast session reads +5.27 ps of hold (a scan hop inside
``u_analysis.gen_line``), as the sign-off reads +5.1 ps. The ends below 0
start at input ports, and they are the block's hold requirement at those
pins (section Port budgets, Hold at the inputs).

The netlist and the parasitics let you time the block flat. In that case read
the block's SDC with them, because it holds the crossing and reset bounds and
the 10% derate of the SRAMs.

``make views-check`` reads the views back at a parent level that holds the
block as a hard macro, with a parent flip-flop on each signal pin. It is
kept outside continuous integration, because it needs the routed layout.
On the views of run ``final_10`` the abstract check, the parent layout
checks and the port comparison pass. The figures below are of run
``final_9``, whose check also passed. The block is placed on the parent's
site grid, no parent cell or supply shape enters the keep-out, and V9 cuts
from the parent grid reach all nine M9 pins of each supply net. The port
comparison of model against flat timing agrees within its 5 ps tolerance at
SS and FF on every figure. The largest difference is 1.9 ps, on the
earliest output time of ``req_valid`` at SS (model 481.2 ps and flat
483.0 ps). The check still accepts the setup of ``tree_tready`` at SS up to
30 ps for the reason given above, which the run did not need. The run record
*Parent-level reading of the views* describes the check.

Outline and keep-out
--------------------

The core is 1.6 times as wide as it is tall. The keep-out for the chip's
process and thermal monitor is a square at the north-east corner of the core,
a fifth of the core's short side, with a hard placement blockage and routing
blockages on M1 to M7. The block's power grid stops its M1 to M7 shapes at
its edge.

The LEF obstructs M1 to M9 and the implant layers over the whole block except
over the keep-out. There M1 to M7 and the implants are left open out to the
north and east edges of the die. You place the monitor there and route to
it on M1 to M7 from the north or the east. M8 and M9 stay obstructed over the
keep-out too, because the block's supply mesh passes over it.

Figures of run ``final_9``, whose placement run ``final_10`` keeps, in um,
with the origin at the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (LEF size)
     - 200.448 x 127.44, 25,545 um2
   * - Core
     - 196.128 x 122.58, 1.600:1, from (2.16, 2.70)
   * - Keep-out, blockages
     - 24.3 square, (173.988, 100.98) to (198.288, 125.28)
   * - Keep-out, open in the LEF
     - (173.988, 100.98) to (200.448, 127.44)
   * - Utilization
     - 53.23% of the core's 24,041 um2 at the floorplan (cells, taps, SRAMs
       and the 1,641 spare cells), 60.4% on the final layout as the
       sign-off counts it
   * - Cells, placed
     - 61,151 (54,052 from synthesis, then the spare cells, clock trees,
       buffers, delay cells and taps), 15,667 flip-flops and 68 spare
       flip-flops
   * - Keep-out contents
     - no cell, no pin and no M1 to M7 shape

Pins
----

The order of the signal pins is fixed by ``flow/kpse.pins``. Each group is
spread evenly over its share of the edge's free length, the part outside the
keep-out. West and east edges count from south to north, south and north
edges from west to east, and buses run from bit 0 upwards. Pins on the west
and east edges are on M4, those on the south and north edges on M5, each on
a track. No pin lies beside the keep-out.

.. list-table::
   :header-rows: 1

   * - Edge
     - Share
     - Interface
     - Pins
   * - West
     - 0.00 to 0.34
     - Register port, ``reg_clk`` and ``reg_rst_n``
     - 43
   * - West
     - 0.36 to 0.40
     - ``clk``, ``rst_n``
     - 2
   * - West
     - 0.42 to 1.00
     - Source stream
     - 91
   * - South
     - 0.00 to 0.46
     - Prediction requests
     - 34
   * - South
     - 0.50 to 0.64
     - Residual link
     - 195
   * - East, below the keep-out
     - 0.00 to 1.00
     - Tree stream
     - 67
   * - North, west of the keep-out
     - 0.56 to 0.96
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 19
   * - Top
     - whole block
     - ``VDD``, ``VSS`` on M9
     - 2

The residual pins stand over the block's input registers of the residual
link, two or three M5 tracks apart (0.096 or 0.144 um), from x = 100.284 to
127.068 um in run ``final_9``.

Place the source and the register host to the west, the prediction engine to
the south and the consumer of the tree to the east, and the wires to them
stay short (section Port budgets).

Supplies
--------

The block has one supply, ``VDD``, and ground, ``VSS``, with no power
switches. Its grid runs from M1 and M2 rails through M5, M6 and M7 straps to
an M8 and M9 mesh, and the M9 straps of the mesh are the pins.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shapes
     - Position (um)
   * - ``VDD``
     - 9 vertical M9 straps, 1.6 um wide, 21.6 um apart
     - x from 10.0 to 184.4, y from 2.691 to 125.289
   * - ``VSS``
     - 9 vertical M9 straps, 1.6 um wide, 21.6 um apart
     - x from 20.8 to 195.2, y from 2.691 to 125.289

Connect the chip's grid to all nine straps of each net, at several points
along each strap, from the layer above through V9 vias. The LEF obstructs M9
over the whole block, and your grid cannot cross the block on M9. The block's
drop was computed with each strap held at the ideal supply over its whole
length. The drop of your grid up to the straps adds to the figures below.
The limit of 3% is shared between the levels, and the sum must stay within
it.

Inside the block the M5 straps of each net stand every 5.4 um, and the lowest
M6 pair starts 0.54 um above the core's south edge (*Kolkwitzia-PSE floorplan
and placement*, section Power grid).

Static drop, sign-off at TT (0.7 V), functional mode. The power is given
in section Results.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, run ``final_9``
   * - Static drop, ``VSS``
     - 1.38% (9.67 mV), at a clock buffer on the core's south edge, at
       (126.5, 4.9) um
   * - Static drop, ``VDD``
     - 1.29% (9.06 mV), at the register file (``u_queue_mem.u_regfile``),
       at (118.2, 68.6) um
   * - Left for the chip's grid, ``VSS`` and ``VDD``
     - 1.62% (11.3 mV) and 1.71% (11.9 mV)

Power and drop are averaged over the steady state of the testbench's
workload run, from the third CTU's tree to the last (23,591 to 58,391 ns in
run ``final_9``). In that window every CTU spends at least 99% of its sample
budget, at least 1,736 of its 1,750 units of 64 samples. The worst ``VSS``
drop lies on the south edge, so give the straps a good connection near that
edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Domain
     - Pin capacitance, SS and FF view
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Everything but the register port, and all five SRAMs
     - 3.42 fF, 3.87 fF
   * - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - Register port and register file
     - 2.48 fF, 2.93 fF

The pin capacitances are those of the timing models of run ``final_9``.

Each clock has a tree of LVT buffers inside the block. The port budgets
count from the mean clock arrival at the block's registers, and the port
registers must lie within 30 ps of it. Balance the chip's clock so that the
neighbours' registers see the edge when the block's registers do. That means
treating each clock pin as a sink with the insertion delay below. The timing
models carry this delay in their arcs.

Insertion from the pin to the registers. The project's clock report gives
the earliest, mean and latest register, spare flip-flops aside, on the final
layout stage, the hold repair after routing. It times that stage on
OpenROAD's extraction of the stage's DEF, the extraction that the sign-off
runs (*Kolkwitzia-PSE clock tree and routing*, section Extraction of the
routed wires). The table gives the report of run ``final_11``, and its last
column the mean that the sign-off read on the same layout.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
     - Mean at sign-off (ps)
   * - ``clk``
     - SS
     - 268.7
     - 281.9
     - 301.9
     - 33.2
     - 282.0
   * - ``clk``
     - TT
     -
     -
     -
     -
     - 207.2
   * - ``clk``
     - FF
     - 156.4
     - 165.7
     - 177.1
     - 20.7
     - 165.7
   * - ``reg_clk``
     - SS
     - 142.0
     - 143.8
     - 144.9
     - 2.9
     - 143.9
   * - ``reg_clk``
     - TT
     -
     -
     -
     -
     - 107.1
   * - ``reg_clk``
     - FF
     - 84.4
     - 86.6
     - 87.6
     - 3.2
     - 86.5

The clock report puts the ``clk`` port registers within 16.8 ps of the mean
at SS and 8.3 ps at FF, and the ``reg_clk`` port registers within 1.7 ps at
SS and 2.0 ps at FF. Each SRAM clock pin is fed from the tree three levels
above the leaf of its nearest register, so the SRAMs are clocked ahead of
the register mean, by 64.6 to 103.6 ps at SS and 38.9 to 62.7 ps at FF. The
sign-off read functional port registers at most 16.7 ps from the mean at SS
and a clock slew of at most 46.0 ps at TT, at the clock pin of a spare
flip-flop.

Since release 1.6, 14,896 of the 15,379 flip-flops on ``clk`` are clocked
through 148 clock gates (*Kolkwitzia-PSE specification*, section Clock
gating), and most branches of the tree below them are idle in most cycles.
The block draws 18.08 mW in its standard cells at TT over the workload's
steady window, of which 3.80 mW is the clock tree (run ``final_11``). The
SRAMs add 26.79 mW, an estimate from models that charge every clock edge
and the 2 mW that the specification adds to each SRAM.

The two clocks have no phase relation. Declare them asynchronous at the
parent. Inside the block the only signals that cross are the register image
and the status words, held while the other side copies them, and the request
and acknowledge toggles, each through a two-flop synchronizer. Each crossing
path is bounded to one period of the capturing clock (1 ns into ``clk`` and
5 ns into ``reg_clk``) and has no hold check. A register write is in force
in the main domain at most 100 ns after ``reg_ack`` rises.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins. Each passes a
two-flop synchronizer in its domain, and the registers reset synchronously.
A reset therefore acts only while its clock runs. While a domain's
synchronized reset is asserted its ports accept nothing. ``src_tready``,
``res_ready``, ``req_valid`` and ``tree_tvalid`` are low under ``rst_n``, and
``reg_ack`` is low under ``reg_rst_n``. The testbench checks them low from
the fourth cycle of a reset on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Drops the CTUs in flight with their requests, costs and records, and
       restarts the CTU count at 0. The registers keep their values, and no
       CTU is taken until the main domain holds a complete register image.
   * - ``reg_rst_n`` alone
     - Restores the registers to their reset values and holds ``reg_ack``
       low. CTUs already started keep their snapshots, and no other CTU
       starts until the main domain holds the reset values.
   * - Both
     - Both of the above, with ``reg_rst_n`` asserted before ``rst_n`` is
       released. The first CTU waits for the first image after the register
       side's reset.

Bring the block up in this order:

1. Start both clocks.
2. Assert ``rst_n`` and ``reg_rst_n`` together, ``reg_rst_n`` at the
   latest when ``rst_n`` is released. ``reg_rst_n`` must be asserted at
   power-on, because it alone resets the main domain's acknowledge toggle,
   through a separate synchronizer on ``clk``.
3. Reset the prediction engine with ``rst_n``, now and at each later
   ``rst_n``, because residuals of requests sent before the reset would
   otherwise be taken for new ones.
4. Hold each reset for at least four cycles of its clock, then release
   them in either order.
5. Write LAMBDA, the thresholds and EVAL_BUDGET, and wait until STATUS.SYNCED
   reads 1.
6. Send the first beat of the first CTU at least 100 ns after the last write's
   ``reg_ack`` rose. The CTU then takes the new values. ``src_tready``
   stays low until the main domain holds a register image.

Later, you can assert ``rst_n`` alone to abandon the CTUs in flight, with the
prediction engine, or ``reg_rst_n`` alone to restore the register values.
The interface document gives the details (*Kolkwitzia-PSE interface*,
section Resets).

Port budgets
------------

Each input is registered at the edge, and each output, the readies included, is
a register output. The ready inputs ``tree_tready`` and ``req_ready`` reach
their registers through the logic that they enable. The budget of a port is
the part of the period that belongs to the neighbour, counted from the mean
clock arrival at the block's registers. On an input, the neighbour's
clock-to-output and the wire to the pin must fit in it. On an output, the
block delivers the value by the period less the budget, and the wire and the
neighbour's setup must fit in the budget. Minimum delays are 0 on both
sides. The sign-off drove each input with a ``BUFx2_ASAP7_75t_R`` and loaded
each port with 4 fF. A weaker driver or a heavier load takes from the
budget.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget, functional
   * - Source stream
     - ``src_*``
     - ``clk``
     - 550 ps
   * - Prediction requests and residual link
     - ``req_*``, ``res_*``
     - ``clk``
     - 400 ps
   * - Tree stream
     - ``tree_*``
     - ``clk``
     - 450 ps
   * - Register port
     - ``reg_*``
     - ``reg_clk``
     - 2.5 ns
   * - Scan chains 0 to 7
     - ``scan_in[0:7]``, ``scan_out[0:7]``
     - ``clk``
     - 550 ps
   * - Scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 550 ps
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - ``clk``, ``reg_clk``
     - 550 ps and 2.5 ns, bounded to 1 ns and 5 ns into the synchronizer

In the shift mode each port has 30% of the 10 ns period, 3 ns, and the reset
paths are bounded to 10 ns.

Port figures
~~~~~~~~~~~~

The table gives the worst figure of each port group through the models, as
the views check read them at its parent (ps), on the views of run
``final_10``. Figures count from the clock edge at the block's clock pin,
the early edge for setup and the earliest output, the late edge for hold and
the latest output. Setup and hold are the times for which an input must be
stable before and after that edge. The latest output time is when the last
output of the group has settled, and the earliest when the first can change.
The ``reg_`` group and the scan ports of chain 8 are on ``reg_clk``, the
others on ``clk``.

.. list-table::
   :header-rows: 1

   * - Group
     - Figure
     - SS, 1.0 GHz
     - FF, 1.0 GHz
   * - ``src_``
     - setup / hold
     - -85.5 / 200.9
     - -77.2 / 138.4
   * - ``src_``
     - latest / earliest output
     - 456.0 / 389.1
     - 259.6 / 223.6
   * - ``req_``
     - setup / hold
     - 74.4 / 187.9
     - 20.9 / 122.6
   * - ``req_``
     - latest / earliest output
     - 633.4 / 382.0
     - 346.8 / 222.7
   * - ``res_``
     - setup / hold
     - 18.9 / 214.6
     - -15.6 / 139.7
   * - ``res_``
     - latest / earliest output
     - 470.7 / 401.7
     - 266.1 / 230.1
   * - ``tree_``
     - setup / hold
     - 140.1 / 166.9
     - 51.9 / 114.8
   * - ``tree_``
     - latest / earliest output
     - 500.1 / 345.5
     - 278.4 / 204.8
   * - ``reg_``
     - setup / hold
     - 26.4 / 48.5
     - 5.2 / 37.4
   * - ``reg_``
     - latest / earliest output
     - 231.6 / 178.4
     - 125.3 / 99.7
   * - ``scan_``
     - setup / hold
     - 91.5 / 199.2
     - 35.2 / 133.0
   * - ``scan_``
     - latest / earliest output
     - 507.5 / 328.5
     - 291.5 / 184.9

The hold figures include the block's clock insertion (section Clocks),
which a chip clock balanced as that section says gives back. Section Hold at
the inputs gives what is left of each at FF.

Hold at the inputs
~~~~~~~~~~~~~~~~~~

The minimum input delay of 0 means that an input may change as early as the
clock edge at the port reference, the block's register clock at the mean
arrival. The table gives, for each input group, the hold slack that each
model's session reads from that reference with no driving cell, after the
block's 10 ps hold uncertainty. A negative figure is the time after the
reference before which the group's inputs must not change. The models carry
the same requirement as a hold arc at the pin, counted from the clock pin
(section Port figures). Run ``final_10``, ps:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz, FF
     - 1.0 GHz, SS
   * - ``src_``
     - -0.11
     - +28.76
   * - ``req_``
     - +15.54
     - +37.62
   * - ``res_``
     - -0.82
     - +13.68
   * - ``tree_``
     - +24.37
     - +63.43
   * - ``reg_``
     - -2.94
     - +12.63
   * - ``scan_``
     - +7.14
     - +32.24

The worst ends at FF are ``src_tdata[57]`` into
``u_analysis.in_data_q[57]``, ``req_ready`` into
``u_sched.req_head_valid_q`` and ``reg_wdata[11]`` into
``u_regs.wdata_q[11]``. Each of these ends is the input register behind its
pin, reached through the port buffer and one or two gates. On the ``src_``
pins the port buffer is a delay cell (``HB2xp67``) that the hold repair put
there. The parent meets every requirement with any register clocked at the
port reference, because the kit's smallest flip-flop
(``DFFHQNx1_ASAP7_75t_L``) takes at least 28 ps from clock to output at FF,
26.6 ps with the early derate, against the largest requirement of 3.26 ps in
any grade. The sign-off, which drives each input with a
``BUFx2_ASAP7_75t_R`` launched at the reference, reads no hold below
+5.1 ps. A parent that launches an input from a clock earlier than the
reference, or through a path shorter than a flip-flop's clock-to-output,
must keep the time in the table after its own launch edge.

Results
-------

Timing figures of run ``final_10``, functional mode unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, sign-off
     - +63.8 ps
     - +170.8 ps
     - +228.5 ps
   * - Hold slack, sign-off
     - +23.7 ps
     - +11.1 ps
     - +5.1 ps
   * - Setup and hold slack, hold repair after its own extraction
     - +64.4 ps, +23.7 ps
     -
     - +228.8 ps, +5.0 ps
   * - Setup and hold slack, flow's final reading
     - +64.4 ps, +23.7 ps
     -
     - +228.8 ps, +5.0 ps
   * - Setup and hold slack between registers, timing-model sessions
     - +66.41 ps, +23.69 ps
     -
     - +486.89 ps, +5.27 ps
   * - Setup slack, shift mode, sign-off
     - +5.78 ns
     - +6.17 ns
     - +6.38 ns

In run ``final_10`` the worst setup end at every corner is the path from
``rst_n`` into the first stage of its synchronizer, under its 1 ns bound
(+63.8 ps at SS). The worst path between registers at SS reads +66.4 ps in
the model's session, inside ``u_decide`` (``parent_select_q[0][3]`` to
``pass_own_margin_q[17]``).

The layout stages time as the sign-off does. They keep the layout parts of
the layout tool's projection of sign-off but not its crosstalk terms and
fitted factors, and they time the inputs of a gate one by one. Every step
after detailed routing reads OpenROAD's extraction of its DEF. In run
``final_10`` the hold repair after routing found 8 ends under its margin of
5 ps at FF, with the worst at +1.4 ps. It added 10 delay cells, routed their
nets again, extracted the result and read +5.0 ps at FF and +23.7 ps at SS,
with setup unchanged at +64.4 ps at SS. The final reading gives the same
figures, and ``make correlate`` finds each of the 100 worst setup ends at SS
within -0.2 to 0.0 ps of the sign-off's and each of the 104 worst hold ends
at FF within -0.3 to +0.1 ps.

The sign-off reads no hold slack below +5.1 ps, at FF on a scan hop inside
``u_analysis``. Hold at FF has little margin left in the block, so time it
at the parent with your drivers and clock arrival.

Sign-off figures unless stated. Power and drop are those of the workload's
steady state at TT (section Supplies). The leakage is that of ``make
leakage`` on the layout of release 1.3, whose cells differ from release
1.5's only by 2 hold cells (the sign-off's leakage at TT is 0.699 mW on
``final_10``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``final_10``
   * - Sign-off
     - SIGNOFF PASS, 29 checks, faults 10 of 10
   * - Hold buffers, all (port, scan, functional), own hold report
     - 203 (187, 10, 6)
   * - Power at TT
     - 56.88 mW, of which the SRAMs 26.79 mW, the clock 7.55 mW and leakage
       0.70 mW
   * - Leakage at TT, all and standard cells (``make leakage``)
     - 0.697 mW, 0.052 mW
   * - Leakage at SS, all and standard cells (``make leakage``)
     - 1.161 mW, 0.516 mW
   * - Static drop, worst rail
     - 1.38% (9.67 mV), ``VSS``
   * - ``clk`` insertion, mean at SS and FF
     - 296.9 ps, 175.9 ps
   * - ``clk`` skew at SS
     - 20.7 ps
   * - Cells placed, standard-cell area
     - 61,153, 10,629.3 um2
   * - SLVT cells
     - none

The SRAMs take 0.645 mW of the leakage at both corners, because their only
view is a typical one (section Estimates and open items).

Prediction engine
-----------------

The prediction engine decides the throughput. The block sends one request
for each CU that it prices, in search order, and holds at most 20
outstanding, counting a request from its acceptance to the acceptance of its
last residual beat. The engine must answer in request order with
``W * H / 16`` beats a CU, ``res_last`` and the rate on the last beat. It
may stall at any time.

A CTU that spends the reset budget (EVAL_BUDGET 0x06D6) prices 112,000 samples,
which is 7,000 residual beats. To sustain one CTU per 8,000 cycles, the engine
must keep ``res_valid`` high in all but 1,000 cycles of each CTU, and must
accept requests as they come. At a latency of 64 cycles, a run of 8x8 CUs holds
a slot for about 70 cycles. The 20 slots then carry 80 beats in that time and
keep the link full. A longer latency leaves gaps in such runs. These counts
are in cycles and hold in every build.

Take the tree beats as they come too. A CTU's search does not start while the
tree of the previous CTU of that parity is still draining, and a stalled tree
stream soon stalls the source.

.. list-table::
   :header-rows: 1

   * - Resource
     - Cycles a CTU
     - Source
   * - Target
     - 8,000 at most
     - specification
   * - Source stream
     - 2,048
     - specification
   * - Residual link, full budget
     - 7,000
     - specification
   * - Scheduler, worst case
     - 7,126
     - specification
   * - Workload run (``bench_ctu_cycles``)
     - 6,960
     - ``final_9`` (1.0 GHz)

In the workload run of ``final_9`` every CTU from the third on spends at
least 99% of its budget. The scheduler's worst case, with all 256 pops
expanded, lies above the link's 7,000 but under the target
(*Kolkwitzia-PSE specification*, section Throughput).

Test
----

The design's flip-flops are all scan flip-flops, on nine chains. Chains 0
to 7 hold the ``clk`` flip-flops, and chain 8 those of ``reg_clk``. No chain
mixes clocks, and no chain ends on the first stage of a synchronizer. The
chains are stitched in the order of the clock tree, and that order is written
to ``scan_chains_tree.tsv`` in the run folder. Each ``scan_out`` is driven
from its chain's last flip-flop through a few buffers. Only the layout
netlist holds the chains. Use the netlist of the views for test,
not the synthesized one.

The 68 spare flip-flops (``SDFHx1_ASAP7_75t_L``, named ``spare_*_dff_*``)
hang on register leaves of ``clk`` but are on no chain. Their data, scan data
and scan enable inputs are tied low and their outputs are left open. A spare
flip-flop that an ECO puts to use is therefore not reached by scan.

Chains of run ``final_9``, as the project's scan-shift check shifted them
through the final netlist:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - From ``scan_in`` to ``scan_out``
   * - 0 to 4, 6, 7
     - ``clk``
     - 1,931 each
     - inverting
   * - 5
     - ``clk``
     - 1,932
     - non-inverting
   * - 8
     - ``reg_clk``
     - 218
     - non-inverting

In the shift mode both clocks run at 100 MHz (10 ns) and ``scan_en`` is 1,
so loading the longest chain takes 19.32 us. ``scan_en`` is left free in the
shift mode and timed there under its port budget of 3 ns, 30% of the shift
period (setup slack +5.78 ns at SS in run ``final_9``). The layout's repairs
time its buffer tree at the same budget and the shift period
(*Kolkwitzia-PSE clock tree and routing*, opening section). In the
functional mode ``scan_en`` must be held at 0.

The clock gates are the kit's integrated clock gates. The test enable of
the design's gates is ``scan_en``. While ``scan_en`` is 1 these gates pass
their clocks and the whole design shifts. With ``scan_en`` at 0 a gate
follows its functional enable, into which the synchronized reset of its
domain is ORed. The scan check ran with both resets released. The 43 spare
clock gates have both enables tied low and their outputs open.

Metal-only ECO
--------------

The layout holds spare cells, so that a fault found after tape-out can be
mended by changing the metal and via masks alone. The change is made on a
copy of the released layout, and the result is a new GDS, netlist and
parasitics whose cells, cell places and layers below M1 are those of the
release.

Asking for a change
~~~~~~~~~~~~~~~~~~~

You ask for a change with two files. The first is a change file, one
statement a line, with ``#`` starting a comment:

.. list-table::
   :header-rows: 1

   * - Statement
     - Effect
   * - ``gate NAME FUNCTION PIN=NET ...``
     - takes a free spare of ``FUNCTION`` into use and connects the pins
       named to the nets named. A net that does not exist yet is made.
   * - ``cut INST/PIN``
     - takes a pin off its net
   * - ``connect INST/PIN NET``
     - puts a cut or open pin on a net

Name instances and nets as the netlist of the views (``kpse.v``) of the
layout that you change writes them. Every input of a logic gate must be
named, each net must keep exactly one driver, and a new net must have a
load. This change, written on the netlist of release 1.2 (run ``final_8``),
makes the drain unit load the CTU number only for a CTU without error:

.. code-block:: text

   # take_done AND NOT done_error ahead of the number register's selects
   gate number_take and2 A=_026092_ B=_015438_ Y=eco_number_take
   cut rebuffer1145/A
   connect rebuffer1145/A eco_number_take

Here ``_026092_`` is ``take_done`` and ``_015438_`` the ``QN`` of
``u_decide.done_error``, and ``rebuffer1145`` is the first of the two
inverters that drive the selects of the 16 multiplexers ahead of
``u_drain.ctu_number_q``. This is the case ``drain_number``, which holds
for the layout of run ``final_8`` only. Later layouts name their cells and
nets otherwise (``rebuffer1145`` is not in the netlist of run ``final_9``),
so a change for them must be written on their own netlist.

The second file is a patch of the RTL in unified diff form (``patch -p1``
from the top of the repository), which says what the change means. The
netlist after the change must be equivalent to the patched RTL. A change
that only mends timing, such as a buffer that takes loads off a slow net,
comes with an empty patch.

Spare cells
~~~~~~~~~~~

The spares stand in 68 clusters. The cluster centres lie on a checkerboard
whose pitch is at most 16 um, so that the rows of clusters lie about 15 um
apart and the clusters of a row about 30 um apart. Beside a macro or the
keep-out a cluster can stand off its centre, and the spare stage adds
clusters where a point would otherwise lie out of reach. Each cluster
holds one set of the logic functions below, a scan flip-flop and its tie
cells. The 17 clusters in the dense rows and beside the accumulator and
SATD slices hold a second set of logic, and 43 clusters also hold a clock
gate. Every input of a free spare is tied low and its outputs are open. The
file ``kpse_spares.tsv`` of the views lists each spare with its function,
cell, place and whether it is still free.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Spares
   * - ``inv``
     - ``INVx1`` (LVT)
     - 170
   * - ``buf``
     - ``BUFx2`` (LVT)
     - 85
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 85 each
   * - ``aoi21``, ``oai22``, ``ao22``, ``ao32``
     - ``AOI21x1``, ``OAI22x1``, ``AO22x1``, ``AO32x1``
     - 85 each
   * - ``xor2``, ``fa``
     - ``XOR2x2``, ``FAx1``
     - 85 each
   * - ``hb``
     - ``HB1xp67`` (hold delay cell)
     - 85
   * - ``dff``
     - ``SDFHx1`` (LVT), clocked by ``clk``
     - 68
   * - ``icg``
     - ``ICGx1`` (LVT), clocked by ``clk``
     - 43

Distances below are Manhattan, from a point to the centre of a spare. The
spare check requires every placeable point of the core to lie within 20 um
of a free spare of each logic function, and within 40 um of a free spare
flip-flop and of a free clock gate. On the layout of run ``final_9``, whose
spares run ``final_10`` keeps, the worst points lie as follows:

.. list-table::
   :header-rows: 1

   * - Spares
     - Worst point
     - Distance
     - Limit
   * - ``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``,
       ``aoi21``, ``oai22``, ``ao22``
     - (109.9, 61.4) um to (111.9, 66.8) um and (2.2, 18.8) um
     - 16.6 to 16.7 um
     - 20 um
   * - ``fa``, ``hb``
     - (180.7, 48.2) um, (109.0, 63.1) um
     - 17.2 um
     - 20 um
   * - ``ao32``
     - (180.7, 48.2) um
     - 17.8 um
     - 20 um
   * - ``dff``
     - (180.7, 49.0) um
     - 17.6 um
     - 40 um
   * - ``icg``
     - (24.4, 76.8) um
     - 32.3 um
     - 40 um

A gate is mapped onto the free spare of its function nearest to the mean of
the nets that it joins, each net counted at the mean of its own pins, and
it must land within 50 um of that point. The gates of a change file are
mapped in their order, and a new net counts the spares mapped before it. A
buffer that takes loads off a net therefore lands between the driver and
the loads that you move.

Each used spare flip-flop keeps the ``clk`` leaf it hangs on and takes the
new logic on ``D``. Its ``SI`` and ``SE`` stay tied low, because it is on
no scan chain. A used clock gate takes the new enable on ``ENA`` and the
``scan_en`` net on ``SE``, as every clock gate of the block does, and its
``GCLK`` drives the registers that you move onto it.

What the change is checked for
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The stage fails, and leaves no database, if any cell, filler included,
  was added, removed, moved, flipped or resized, or if the router left a
  violation or an open.
- The nets of the new DEF are compared with the released DEF. A net that
  the change did not touch may take other wires, but one that was added,
  removed or given other pins fails.
- Every layer below M1 of the new GDS is compared with the released GDS by
  XOR, and any difference fails.
- The new netlist is proved equivalent to the patched RTL.
- The sign-off's ``frozen`` check compares the new layout with the
  released one for the same cells in the same places, ports, pins, pin
  order and outline. Every other check runs as at release, the testbench
  included, so a change that alters what the testbench checks cannot pass
  until the testbench is changed with it. A case's first full sign-off runs
  with ``--record``, which writes its row of the run table.

The stage takes the wires off the nets that the change touches and routes
them again. The detailed router may also rewire a few other nets
without changing their connections. The comparison of the nets lists them,
and sign-off's ``frozen`` check counts every net whose wires differ. The stage
times the layout on OpenROAD's extraction, as the sign-off extracts it,
before and after the change and
reports setup at SS and hold at FF, with the slack of every pin that the
change file names.

The comparison of the base layers fails on a change of a single cell. On
copies of a released GDS with one inverter moved by one site and with the
same inverter resized in place, it found layers different in both (run
record *Metal-only ECO dry runs*).

Change files and dry runs
~~~~~~~~~~~~~~~~~~~~~~~~~

A change file names buffer nets of one layout's repairs (``net489``,
``rebuffer5247``), and on another layout those names carry other signals or
none. Each case in ``tests/cases`` therefore holds for the one layout that
the table names, and its dry run was not repeated on the layouts of the
releases after it. Derive a change file from the layout that you change, and
prove it before you sign it off.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Holds for
     - Last dry run
   * - ``drain_number``
     - CTU number kept on an error CTU
     - 1.0 GHz layout of release 1.2, run ``final_8``
     - release 1.2, proved equivalent, the five sign-off checks run passed
   * - ``satd_truncate``
     - SATD block sums truncated, not rounded
     - 1.0 GHz layout of release 1.5, run ``final_10``
     - release 1.5, proved equivalent in 27 s, 25 sign-off checks passed,
       testbench runs failed
   * - ``select_split``
     - eight loads of the worst path's buffer moved behind a spare buffer
     - 1.0 GHz layout of release 1.5, run ``final_10``
     - release 1.5, proved equivalent in 16 s, SIGNOFF PASS

The three cases were first run on copies of the release 1.2 layout (run
``final_8``, commit c070497). Release 1.5 derived ``satd_truncate`` and
``select_split`` again for run ``final_10``. With the old file,
``satd_truncate`` placed and routed clean but was not proved equal to its
RTL. With a second, in which one bank's enable was the complement, the
sign-off's equivalence check named the two registers of that bank, and the
third proved equal. ``select_split`` moves eight loads off the buffer of the
new layout's worst path between registers. It then gave SIGNOFF PASS in a
full sign-off of the ECO's configuration. ``satd_truncate`` passed 25 checks
and failed those that run the testbench, because it changes the SATD
rounding that the locked testbench checks (run record *Release 1.5: one
extraction after routing*). ``drain_number`` was not run on the layouts of
releases 1.3 to 1.5, and no change was run on the 1.2 GHz grade or on the
tall derivative. The run record *Metal-only ECO dry runs* gives the runs on
release 1.2's layout, with their timing, rewired nets and run times.

The full sign-off of the grade must pass on the result before it is taped
out.

What it cannot do
~~~~~~~~~~~~~~~~~

- Add a cell kind that the spares lack. A function without a spare must
  be built from the ones listed (a 2:1 multiplexer from ``ao22`` and
  ``inv``, for instance), and a gate keeps the spare's drive strength.
- Make more changes in one place than the clusters near it hold. A second
  gate of one function nearby takes the next cluster's spare, farther from
  its pins.
- Add scan to new registers. A used spare flip-flop is not reached by the
  chains, so its state can be neither loaded nor read by scan test.
- Clock new registers from ``reg_clk``, or change a clock without a spare
  clock gate. Every spare flip-flop and clock gate hangs on a ``clk`` leaf.
- Add or change a macro. No spare SRAM is placed.
- Reach a spare farther than 50 um from the pins of its gate.
- Mend timing beyond what a spare can give. The stage reports setup at SS
  and hold at FF on the extracted wires but repairs nothing, so you judge
  a miss from that report.

1.2 GHz grade
-------------

The 1.2 GHz grade, ``kpse_1200``, is built from the 1.0 GHz grade's RTL,
outline, keep-out, pin list and pin order, spare plan and clock-tree
setting. Only the main clock, the power allowance of the SRAMs and the
threshold voltages open to the logic differ (*Kolkwitzia-PSE
specification*, section Speed grades). Its figures come from run
``grade_4``, which routed the placement of release 1.3's run ``grade_3``
again, and figures of the placement and the clock tree name ``grade_3``.
Everything that this section does not name is as in the 1.0 GHz grade.

.. list-table::
   :header-rows: 1

   * - Item
     - ``kpse`` (1.0 GHz)
     - ``kpse_1200`` (1.2 GHz)
   * - ``clk`` period, functional mode
     - 1.0 ns
     - 833 ps
   * - ``reg_clk`` period, functional mode
     - 5.0 ns
     - 5.0 ns
   * - Both clocks, shift mode
     - 10 ns
     - 10 ns
   * - SRAM power at full access, each
     - 2.0 mW
     - 2.4 mW
   * - Threshold voltages for logic
     - LVT and RVT
     - LVT, RVT and SLVT, SLVT at most 35% of the cells
   * - Layout and sign-off
     - ``make signoff``, in ``build``
     - ``make signoff GRADE=kpse_1200``, in ``build/kpse_1200``
   * - Views
     - ``make views``, in ``build/pnr/views``
     - ``make views GRADE=kpse_1200``, in ``build/kpse_1200/pnr/views``
   * - Layout run
     - ``final_10``
     - ``grade_4``

Flip-flops, clock gates, clock buffers and port buffers are LVT in both
grades. ``make leakage`` prints a grade's leakage at TT and SS, and
``make views-check`` checks its views, each with ``GRADE=kpse_1200`` for the
1.2 GHz grade.

Same slot
~~~~~~~~~

Either grade drops into the same slot of the chip. The outline (200.448 x
127.44 um), the pins, the pin order, the keep-out, the abstract, the supply
pins and the spare map are the same in both. ``make compare-grade-lef``
compares the two grades' abstracts by outline, by each pin's name, layer,
shape and place, and by keep-out. It passed on the views of runs ``final_9``
and ``grade_3``, with 453 pins of 469 port shapes and 28 obstructions in
each, and it failed with one difference on a copy whose pin ``tree_tvalid``
was moved by 0.144 um. The abstract obstructs every threshold implant, used
or not, so the 1.0 GHz grade's abstract is the same as the 1.2 GHz grade's
although its layout holds no SLVT cell. The spare maps of the two layouts
list the same spares in the same places.

Views
~~~~~

``make gds views GRADE=kpse_1200`` builds the grade's layout and writes the
files of section Hand-off views, with the same names, under
``build/kpse_1200/pnr``. Time the grade that the chip takes with that
grade's models, and with its netlist, parasitics and SDC if you time the
block flat. In run ``grade_4`` the SPEF files and the sign-off's extraction
both read 65,354 nets and 67.496 pF, 0.00% apart. Between registers the
fast session reads +5.14 ps of hold, on a scan hop inside ``u_analysis``,
as the sign-off reads +5.1 ps.

The views check passed on the views of run ``grade_4``. On those of run
``grade_3`` the largest difference between model and flat timing was
1.9 ps, on the earliest output time of ``req_data[31]`` at SS (model
423.6 ps and flat 425.5 ps), and the setup of ``tree_tready`` at SS was
-8.0 ps in the slow model and -8.3 ps flat.

Clocks and supplies
~~~~~~~~~~~~~~~~~~~

``clk`` runs at 833 ps in the functional mode. The pin capacitances in the
timing models of run ``grade_3`` are 3.58 fF at SS and 4.04 fF at FF on ``clk``,
and 2.76 fF and 3.22 fF on ``reg_clk``.

Insertion from the pin to the registers, from the clock report of run
``grade_3`` on the router's own extraction, with the sign-off's mean in the
last column, as for the 1.0 GHz grade in section Clocks. On run ``grade_4``
the report reads a ``clk`` spread of 32.5 ps at SS and 22.9 ps at FF, with
a mean of 315 ps at SS, and puts the ``clk`` port registers within 17.5 ps
of the mean at SS and 7.3 ps at FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
     - Mean at sign-off (ps)
   * - ``clk``
     - SS
     - 300.4
     - 313.3
     - 333.0
     - 32.6
     - 314.6
   * - ``clk``
     - TT
     -
     -
     -
     -
     - 233.2
   * - ``clk``
     - FF
     - 176.8
     - 185.8
     - 198.2
     - 21.4
     - 187.2
   * - ``reg_clk``
     - SS
     - 114.1
     - 115.1
     - 115.8
     - 1.7
     - 114.8
   * - ``reg_clk``
     - TT
     -
     -
     -
     -
     - 82.5
   * - ``reg_clk``
     - FF
     - 63.6
     - 64.5
     - 65.3
     - 1.7
     - 64.5

In run ``grade_3`` the ``clk`` port registers lie within 18.6 ps of the mean
at SS and 7.8 ps at FF, the ``reg_clk`` port registers within 1.0 ps and
0.8 ps, and the SRAMs are clocked ahead of the register mean by 56.1 to
75.8 ps at SS and 35.0 to 43.8 ps at FF. The sign-off read a ``clk`` skew of
32.6 ps, functional port registers at most 17.6 ps from the mean at SS, and
a clock slew of at most 46.9 ps at TT, again at a spare flip-flop's clock
pin.

Static drop, sign-off at TT (0.7 V), functional mode. The power is given
in section Results of this grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz, run ``grade_3``
   * - Static drop, ``VSS``
     - 1.67% (11.71 mV), at a clock buffer on the core's south edge, at
       (133.1, 2.7) um
   * - Static drop, ``VDD``
     - 1.55% (10.84 mV), at the register file, at (118.2, 68.6) um
   * - Left for the chip's grid, ``VSS`` and ``VDD``
     - 1.33% (9.3 mV) and 1.45% (10.2 mV)

Power and drop are averaged from 19,761 to 48,818 ns in run ``grade_3``,
whose testbench runs ``clk`` at 834 ps. In that window every CTU spends at
least 99% of its sample budget.

Port figures
~~~~~~~~~~~~

The port budgets are the same times as in the 1.0 GHz grade (section Port
budgets), so the 1.2 GHz grade leaves the block 167 ps less on every
``clk`` port path. The table gives the worst figure of each port group
through the grade's models, counted as in section Port budgets, Port
figures, on the views of run ``grade_4`` (ps).

.. list-table::
   :header-rows: 1

   * - Group
     - Figure
     - SS, 1.2 GHz
     - FF, 1.2 GHz
   * - ``src_``
     - setup / hold
     - -82.8 / 203.6
     - -77.4 / 143.5
   * - ``src_``
     - latest / earliest output
     - 447.5 / 382.2
     - 260.5 / 225.4
   * - ``req_``
     - setup / hold
     - 6.5 / 183.4
     - -1.5 / 117.0
   * - ``req_``
     - latest / earliest output
     - 559.4 / 422.2
     - 320.2 / 241.2
   * - ``res_``
     - setup / hold
     - 16.1 / 238.7
     - -6.1 / 152.2
   * - ``res_``
     - latest / earliest output
     - 486.7 / 418.0
     - 275.4 / 238.7
   * - ``tree_``
     - setup / hold
     - -11.2 / 223.1
     - -11.5 / 142.1
   * - ``tree_``
     - latest / earliest output
     - 533.8 / 367.8
     - 302.0 / 217.9
   * - ``reg_``
     - setup / hold
     - 26.1 / 48.5
     - 5.2 / 37.4
   * - ``reg_``
     - latest / earliest output
     - 229.7 / 178.4
     - 125.2 / 99.9
   * - ``scan_``
     - setup / hold
     - 13.2 / 225.5
     - 9.8 / 148.6
   * - ``scan_``
     - latest / earliest output
     - 477.0 / 325.1
     - 284.4 / 182.9

At 1.2 GHz most inputs need less setup and more hold than at 1.0 GHz. The
setup of ``tree_tready`` at SS falls from 140.1 ps to -11.2 ps, and the hold
of the ``tree_`` group rises from 166.9 ps to 223.1 ps at SS and from
114.8 ps to 142.1 ps at FF, so check hold at the parent with the models of
the grade that you take. The ``reg_`` figures of the two grades differ by
1.9 ps at most.

Hold slack from the port reference with no driving cell, as section Port
budgets, Hold at the inputs describes, run ``grade_4`` (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2 GHz, FF
     - 1.2 GHz, SS
   * - ``src_``
     - +5.53
     - +40.29
   * - ``req_``
     - +31.64
     - +61.74
   * - ``res_``
     - -3.26
     - +6.94
   * - ``tree_``
     - +8.54
     - +24.08
   * - ``reg_``
     - -2.86
     - +12.59
   * - ``scan_``
     - +1.09
     - +16.07

The worst ends at FF are ``res_last`` into ``u_satd.beat_last_q``,
``tree_tready`` into ``u_drain.tree_tvalid`` and ``scan_in[1]`` into the
scan input of ``u_cost.product_sum_q[22]``. A parent register clocked at the
reference meets each of these with its clock-to-output, as in the 1.0 GHz
grade.

Results
~~~~~~~

Timing figures of run ``grade_4``, functional mode unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, sign-off
     - +8.7 ps
     - +90.5 ps
     - +133.3 ps
   * - Hold slack, sign-off
     - +19.3 ps
     - +10.2 ps
     - +5.1 ps
   * - Setup and hold slack, hold repair after its own extraction
     - +8.8 ps, +19.4 ps
     -
     - +133.2 ps, +5.1 ps
   * - Setup and hold slack, flow's final reading
     - +8.8 ps, +19.4 ps
     -
     - +133.2 ps, +5.1 ps
   * - Setup and hold slack between registers, timing-model sessions
     - +39.81 ps, +19.39 ps
     -
     - +383.55 ps, +5.14 ps
   * - Setup slack, shift mode, sign-off
     - +5.60 ns
     - +6.03 ns
     - +6.28 ns

The worst setup end at every corner is an input of the source stream, at
SS ``src_tdata[72]`` into ``u_analysis.in_data_q[72]`` (+8.7 ps). A driver
weaker than the ``BUFx2`` or a load above 4 fF on the ``src_`` pins
therefore takes from a margin of a few picoseconds. The hold repair after
routing found 25 ends under its margin, with the worst at +1.3 ps, added 27
delay cells and read +5.1 ps at FF, as the final reading and the sign-off
do.

Sign-off figures unless stated, with the leakage of ``make leakage`` on
the layout of release 1.3, whose cells differ from release 1.5's only by
11 hold cells (the sign-off's leakage at TT is 0.724 mW on ``grade_4``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``grade_4``
   * - Sign-off
     - SIGNOFF PASS, 29 checks, faults 10 of 10
   * - Hold buffers, all (port, scan, functional), own hold report
     - 359 (207, 13, 139)
   * - Power at TT
     - 67.33 mW, of which the SRAMs 32.00 mW, the clock 8.57 mW and
       leakage 0.72 mW
   * - Leakage at TT, all and standard cells (``make leakage``)
     - 0.718 mW, 0.073 mW
   * - Leakage at SS, all and standard cells (``make leakage``)
     - 1.294 mW, 0.649 mW
   * - Static drop, worst rail
     - 1.67% (11.71 mV), ``VSS``
   * - ``clk`` insertion, mean at SS and FF
     - 314.6 ps, 187.2 ps
   * - ``clk`` skew at SS
     - 32.5 ps
   * - Cells placed, standard-cell area
     - 61,848, 10,679.7 um2
   * - SLVT cells
     - 2,196, 3.6% of the cells

The 1.2 GHz grade's standard cells leak 41% more than the 1.0 GHz grade's
at TT and 26% more at SS, because of its SLVT cells and its larger number
of LVT cells (22,448 against 20,905). Its power at TT is 1.18 times the
1.0 GHz grade's.

Throughput
~~~~~~~~~~

The RTL is the same, so a CTU takes the same number of cycles in both
grades, and at 1.2 GHz its time is 1.2 times shorter (about 5.8 us in place
of 6.96 us at the 6,960 cycles a CTU of the workload run). This holds if the
prediction engine keeps its latency in cycles. An engine whose latency stays
at 64 ns, 77 cycles at 833 ps, holds a request slot for about 83 cycles in a
run of 8x8 CUs, and the 20 slots then keep the residual link about 96% busy
(*Kolkwitzia-PSE specification*, section Speed grades). The workload run of
``grade_3`` took 6,968 cycles a CTU (``bench_ctu_cycles``), 8 more than at
1.0 GHz. The specification expects a few cycles of difference, because the
testbench keeps some of its own timing in nanoseconds.

Register port and resets
~~~~~~~~~~~~~~~~~~~~~~~~

The register port behaves as in the 1.0 GHz grade. ``reg_clk`` and the
port's budget of 2.5 ns are the same, and a register write is in force in
the main domain at most 100 ns after ``reg_ack`` rises in either grade. The
reset pins keep their fixed bounds of 1 ns (``rst_n``) and 5 ns
(``reg_rst_n``) in the functional mode and 10 ns in the shift mode, and the
bring-up order of section Resets applies as it stands. The four cycles for which ``rst_n`` must
be held take 3.3 ns at 833 ps. The crossings into ``clk`` are bounded to one
period of ``clk``, which is 833 ps in the 1.2 GHz grade.

Test and ECO
~~~~~~~~~~~~

The project's scan-shift check passed on run ``grade_3``. Its ``clk`` chains hold 1,930 to
1,932 flip-flops each (chains 2, 4 and 7 non-inverting, the others
inverting), and chain 8 holds 218, non-inverting. Take the chains of the
grade that you test from that grade's netlist.

``scan_en`` keeps a setup slack of +5.60 ns at SS in the shift mode (run
``grade_3``). The spares stand where they do in the 1.0 GHz grade, and on
run ``grade_3`` their worst points lie as on run ``final_9``. No metal-only
ECO was run on this grade. Its netlist is its own (54,318 synthesized
cells), so a change file must be derived from it (section Metal-only ECO,
Change files and dry runs).

Tall derivative
---------------

``kpse_tall`` is the 1.0 GHz grade laid out for a slot that is taller than
it is wide. Its netlist, clocks, port budgets, SRAMs and spare plan are the
1.0 GHz grade's, and its outline, pin order, macro places and supply straps
are its own (*Kolkwitzia-PSE specification*, section Tall derivative). The
derivative does not fit the grades' slot. Its die is 126.576 um wide and
200.88 um tall, for a slot about 1:1.6 tall, and it is 0.432 um taller than
the grades' slot turned on its side. Its request, residual and tree pins
also lie on other edges.

The figures of the derivative come from run ``tall_2`` of release 1.5,
which routed the placement of release 1.4's run ``tall_1`` again with every
routed step on OpenROAD's extraction (files of commit 7f60098), and those of
the 1.0 GHz grade from run ``final_10``. Figures of the placement, the
outline, the pins and the clock tree are those of ``tall_1`` (run record
*Release 1.4: the tall derivative*); the port figures below are from the
views of ``tall_1`` unless stated. Everything that this section does not name is as
in the 1.0 GHz grade.

Outline and pins
~~~~~~~~~~~~~~~~

Figures in um, with the origin at the south-west corner of the die. The
keep-out is again a square at the north-east corner of the core, a fifth of
the core's short side, which is now its width. The LEF opens it out to the
north and east edges of the die, as in the grades (section Outline and
keep-out).

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz, run ``final_9``
     - ``kpse_tall``, run ``tall_1``
   * - Die (LEF size)
     - 200.448 x 127.44, 25,545 um2
     - 126.576 x 200.88, 25,427 um2
   * - Core
     - 196.128 x 122.58, from (2.16, 2.70)
     - 122.256 x 195.75, from (2.16, 2.97), 1.601 times as tall as wide
   * - Keep-out, blockages
     - (173.988, 100.98) to (198.288, 125.28)
     - (100.116, 174.42) to (124.416, 198.72)
   * - Keep-out, open in the LEF
     - (173.988, 100.98) to (200.448, 127.44)
     - (100.116, 174.42) to (126.576, 200.88)
   * - Utilization at the floorplan, on the final layout
     - 53.23% of 24,041 um2, 60.4%
     - 53.44% of 23,932 um2, 61.0%
   * - Supply pins, M9 straps 1.6 um wide and 21.6 um apart
     - 9 ``VDD`` and 9 ``VSS``, y from 2.691 to 125.289
     - 6 ``VDD`` (x from 10.0 to 119.6) and 5 ``VSS`` (x from 20.8 to
       108.8), y from 2.961 to 198.729

The pin order is ``flow/kpse_tall.pins`` and follows the rules of section
Pins. The table gives the pins of run ``tall_1`` as its pin table
(``kpse_pins.tsv``) lists them. The span runs from the first pin's centre to
the last one's along the edge, counted from the south on the west and east
edges and from the west on the south and north edges, and the pitch is the
mean over the group.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge, share
     - Span (um)
     - Pins
     - Layer
     - Pitch (um)
     - Edge in the grades
   * - Register port, ``reg_clk`` and ``reg_rst_n``
     - West, 0.00 to 0.34
     - 5.724 to 69.420
     - 43
     - M4
     - 1.52
     - West
   * - ``clk``, ``rst_n``
     - West, 0.36 to 0.40
     - 75.900 to 79.740
     - 2
     - M4
     - 3.84
     - West
   * - Source stream
     - West, 0.42 to 1.00
     - 86.124 to 196.092
     - 91
     - M4
     - 1.22
     - West
   * - Residual link
     - East below the keep-out, 0.00 to 0.16
     - 5.052 to 31.692
     - 195
     - M4
     - 0.137
     - South
   * - Prediction requests
     - East below the keep-out, 0.52 to 0.80
     - 92.748 to 138.252
     - 34
     - M4
     - 1.38
     - South
   * - Tree stream
     - South, 0.00 to 0.30
     - 4.428 to 39.372
     - 67
     - M5
     - 0.53
     - East
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - North west of the keep-out, 0.56 to 0.96
     - 57.756 to 93.372
     - 19
     - M5
     - 1.98
     - North

Place the source and the register host to the west, the prediction engine
to the east, beside the request and residual pins, and the consumer of the
tree to the south.

Building and views
~~~~~~~~~~~~~~~~~~

``make signoff GRADE=kpse_tall`` builds the layout and its GDS in
``build/kpse_tall``, signs it off and runs the flow's final reading and the
project's own checks. ``make views GRADE=kpse_tall`` writes the views of
section Hand-off views under ``build/kpse_tall/pnr/views``, with the same
file names, and ``make views-check GRADE=kpse_tall`` and ``make leakage
GRADE=kpse_tall`` work as they do for the grades. The abstract, the models
and the netlist name the block ``kpse`` as the grades' do. The views hold the
derivative's pin order (``kpse.pins``) and pin table (``kpse_pins.tsv``).

The spare stage draws its lattice over the derivative's core, so the spare
map of run ``tall_1`` lists 1,252 spares in 63 clusters, of which 19 hold a
second set of logic and 41 a clock gate, against 1,301 spares in 68
clusters in the grades. The spare check passed on it. The functions and
cells are those of section Metal-only ECO, with 164 inverters, 82 spares of
each other logic function, 63 flip-flops and 41 clock gates. The grades'
comparison of abstracts (``make compare-grade-lef``) does not apply, since
the outline differs.

The views check passed on the views of run ``tall_1``. The abstract's 451
pins match the pin order. The block lies on the parent's site grid, no
parent cell or supply shape enters the keep-out, and V9 cuts reach all six
``VDD`` and all five ``VSS`` pins. The models agree with the flat timing
within the 5 ps tolerance at SS and FF. The largest difference, 4.0 ps, is
on the earliest output time of ``scan_out[8]`` at SS (model 338.5 ps, flat
342.6 ps), and ``scan_in[8]`` follows with 3.9 ps on setup at SS. The
setup of ``tree_tready`` at SS is 174.0 ps in the model and 173.7 ps flat,
so the 30 ps that the check allows there was not needed.

Port figures
~~~~~~~~~~~~

Worst figure of each port group through the derivative's models, as the
views check of run ``tall_1`` read them at its parent, beside the 1.0 GHz
grade's of run ``final_9`` (ps). The figures count as in section Port
budgets, Port figures.

.. list-table::
   :header-rows: 1

   * - Group
     - Figure
     - SS, 1.0 GHz
     - SS, ``kpse_tall``
     - FF, 1.0 GHz
     - FF, ``kpse_tall``
   * - ``src_``
     - setup / hold
     - -83.1 / 198.5
     - -73.3 / 185.5
     - -75.3 / 136.5
     - -67.2 / 126.0
   * - ``src_``
     - latest / earliest output
     - 456.9 / 389.5
     - 444.1 / 377.7
     - 259.2 / 223.1
     - 251.4 / 217.3
   * - ``req_``
     - setup / hold
     - 80.0 / 185.9
     - 133.3 / 181.6
     - 24.5 / 120.7
     - 36.9 / 122.5
   * - ``req_``
     - latest / earliest output
     - 640.9 / 379.2
     - 489.4 / 334.8
     - 348.9 / 220.2
     - 271.7 / 196.1
   * - ``res_``
     - setup / hold
     - 21.7 / 213.1
     - 76.0 / 185.1
     - -13.8 / 137.8
     - 9.7 / 126.4
   * - ``res_``
     - latest / earliest output
     - 471.9 / 402.2
     - 414.3 / 349.2
     - 265.4 / 229.4
     - 240.1 / 206.4
   * - ``tree_``
     - setup / hold
     - 142.3 / 175.9
     - 174.0 / 186.2
     - 53.2 / 118.6
     - 64.2 / 125.9
   * - ``tree_``
     - latest / earliest output
     - 489.9 / 345.0
     - 455.9 / 335.4
     - 275.9 / 203.7
     - 259.4 / 197.8
   * - ``reg_``
     - setup / hold
     - 26.1 / 48.5
     - 33.9 / 45.2
     - 5.1 / 37.4
     - 7.0 / 36.8
   * - ``reg_``
     - latest / earliest output
     - 236.2 / 179.5
     - 236.1 / 175.3
     - 127.0 / 100.2
     - 128.4 / 99.0
   * - ``scan_``
     - setup / hold
     - 89.7 / 200.2
     - 23.9 / 219.8
     - 34.1 / 134.3
     - 15.7 / 131.3
   * - ``scan_``
     - latest / earliest output
     - 509.5 / 330.4
     - 537.6 / 338.5
     - 291.6 / 185.3
     - 309.5 / 190.5

Time the derivative with its own models. At SS its request and residual
inputs need about 54 ps more setup than the 1.0 GHz grade's and its tree
inputs 31.7 ps more, and its request outputs settle 151.5 ps earlier. The
hold figures contain the clock insertion, which is 18.2 ps lower at SS in
the derivative, and the source and residual groups need 10.5 to 28.0 ps
less hold. The tree group needs 10.3 ps more at SS and 7.3 ps more at FF,
and the scan group 19.6 ps more at SS, so check hold at the parent with the
derivative's models.

The views of run ``tall_2`` were written on OpenROAD's extraction (65,670
nets and 72.558 pF, equal to the sign-off's) and passed the views check.
Their sessions read hold between registers at +5.38 ps at FF and +23.06 ps
at SS, scan hops in ``u_analysis``. From the port reference with no driving
cell, as section Port budgets, Hold at the inputs describes, the input
groups read at FF: ``src_`` +2.15, ``req_`` +7.85, ``res_`` -1.19
(``res_data[143]``), ``tree_`` +3.55, ``reg_`` -2.69 and ``scan_`` -1.42 ps.
At SS every group reads +13.66 ps or more except ``scan_in[4]``, whose path
into the scan input of ``u_sched.u_accum.u_set[3].sum_late_q[6]`` reads
-4.02 ps. The sign-off, with its ``BUFx2`` drivers, reads +12.0 ps at SS on
that pin. A parent register clocked at the reference meets each of these
with its clock-to-output, as in the grades.

Results
~~~~~~~

Sign-off figures unless stated, from the sign-offs that wrote the rows of
the run table (``--record``). Power and drop are those of the workload's
steady state at TT, from 23,591 to 58,391 ns in both runs. The leakage is
that of ``make leakage`` on the layouts of release 1.4 (``final_9`` and
``tall_1``; the sign-off's leakage at TT is 0.699 mW in both new runs), the
hold buffers those of the own hold report, and the clock figures those of
the own clock report on the final layout stage, except where the sign-off
is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, run ``final_10``
     - ``kpse_tall``, run ``tall_2``
   * - Sign-off
     - SIGNOFF PASS, 29 checks, faults 10 of 10
     - SIGNOFF PASS, 29 checks, faults 10 of 10
   * - Setup slack at SS
     - +63.8 ps
     - +53.8 ps, from ``tree_tready``
   * - Hold slack at SS, FF
     - +23.7 ps, +5.1 ps
     - +12.0 ps, +5.3 ps
   * - Flow's final reading, setup at SS, hold at SS and FF
     - +64.4 ps, +23.7 ps, +5.0 ps
     - +53.4 ps, +11.5 ps, +5.2 ps
   * - Power at TT
     - 56.88 mW, of which the SRAMs 26.79 mW, the clock 7.55 mW and leakage
       0.70 mW
     - 57.76 mW, of which the SRAMs 26.79 mW, the clock 8.21 mW and leakage
       0.70 mW
   * - Static drop, ``VSS`` and ``VDD``
     - 1.38% (9.67 mV), 1.29% (9.06 mV)
     - 1.51% (10.57 mV), 1.51% (10.55 mV)
   * - Leakage at TT, all and standard cells
     - 0.697 mW, 0.052 mW
     - 0.697 mW, 0.052 mW
   * - Leakage at SS, all and standard cells
     - 1.161 mW, 0.516 mW
     - 1.163 mW, 0.519 mW
   * - Hold buffers, all (port, scan, functional)
     - 203 (187, 10, 6)
     - 189 (152, 20, 17)
   * - ``clk`` buffers from the tree builder
     - 774
     - 1,159
   * - ``clk`` skew and mean arrival at the registers, SS
     - 20.7 ps, 296.9 ps
     - 22.2 ps, 278.7 ps
   * - ``clk`` skew and mean arrival at the registers, FF
     - 12.6 ps, 175.9 ps
     - 17.7 ps, 165.4 ps
   * - Farthest port register from the mean, ``clk`` at SS and FF
     - 10.2 ps, 6.6 ps
     - 8.6 ps, 9.3 ps
   * - Farthest port register from the mean, ``reg_clk`` at SS and FF
     - 0.8 ps, 0.7 ps
     - 0.9 ps, 0.8 ps
   * - Cells placed, standard-cell area
     - 61,153, 10,629.3 um2
     - 62,073, 10,692.2 um2
   * - Spare reach, worst point for logic, flip-flop and clock gate
     - 17.8 um, 17.6 um, 32.3 um
     - 18.5 um, 17.5 um, 32.3 um
   * - Scan chain wire, all nine chains (longest chain)
     - about 32,900 um (5,493 um)
     - about 33,400 um (5,747 um)

The sign-off read the workload at 6,960 cycles a CTU in both runs. The nine
scan chains of the derivative hold 1,930 to 1,932 flip-flops on ``clk``
(chains 0, 4 and 7 non-inverting, the others inverting) and 218 on
``reg_clk``, and all of them shifted through in the own scan check. Take the
chains from the derivative's own netlist. The derivative's SRAM clock pins
lie 45.3 to 61.4 ps ahead of the register mean at SS and 28.7 to 38.2 ps at
FF.

What differs for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

The review of the derivative's plan against the layout of run ``tall_1``
found nothing that misses a target (*Design review*, rows T1 to T8). Four of
its findings change what the chip sees.

With the grades' settings the tree builder made a larger ``clk`` tree on
the tall outline, 1,159 buffers in up to 10 levels against 774 in up to 9.
It costs 0.66 mW more clock power at TT (8.21 mW against 7.55 mW), but the
mean arrival at the registers is lower, 278.8 ps at SS and 165.4 ps at FF
against 297.0 ps and 175.9 ps. Balance the chip's ``clk`` on the
derivative's own insertion (*Design review*, row T6). Since release 1.6 the tree builder is given its leaf and trunk buffers,
and the tall tree of run ``tall_3`` takes 3.65 mW against 3.80 mW in the
1.0 GHz grade's ``final_11``.

The M9 straps keep the grades' offsets from the west edge, so the derivative
has six ``VDD`` and five ``VSS`` straps, and the last ``VSS`` strap ends
17.8 um short of the east edge. The static drop is 1.51% on each rail,
against 1.38% and 1.29%. The worst ``VSS`` point lies at the SATD band's
south-east corner, at (123.7, 5.1) um, and the worst ``VDD`` point at the
register file, at (110.0, 117.7) um. This leaves 1.49% (10.4 mV) of the 3%
for the chip's grid on each rail, against 1.62% and 1.71% in the 1.0 GHz
grade. Connect all eleven straps and give ``VSS`` a good connection near the
south-east corner (*Design review*, row T4).

The worst setup path starts at ``tree_tready``, which fans out to 27
registers of the drain unit, placed beside the tree pins. It has +53.8 ps
at SS, against +66.7 ps for the same path in the 1.0 GHz grade, and at the
pin the tree group needs 174.0 ps of setup at SS against 142.3 ps (*Design
review*, row T2). Drive ``tree_tready`` from a register close to the south edge.

The 195 residual pins stand on M4 along 26.6 um of the east edge, 0.137 um
apart on average (two or three M4 tracks, 0.096 or 0.144 um), where the
grades put them on M5 at 0.138 um. Inside the block the bus funnels into the
first tier of the SATD band, takes 6.4 mm of wire against 1.8 mm, and
raises the tightest gcell after repair to 107% against 104% (*Design
review*, row T3). The chip's wires must reach these pins on M4 from the
east at that density.

Metal-only ECO
~~~~~~~~~~~~~~

No change file was derived for the derivative and no dry run was made on
it. Its spare map, not the grades', gives the spares that a change can take
(section Building and views).

Estimates and open items
------------------------

These figures rest on estimates:

- The SRAMs (``fakeram_256x128``, ``fakeregfile_128x64`` and
  ``fakeram7_256x32``) are the kit's abstract memories. They have only a
  typical timing view, which is derated by 10% either way at SS and FF in
  place of the 5% of the cells. Their power comes from that view and from
  the specification's allowance at full access, 2 mW each at 1.0 GHz and
  2.4 mW each at 1.2 GHz, and their leakage is that of the typical view at
  every corner. Their timing, the power and the drop are therefore
  estimates.
- The kit ships no layout for these memories. Their cells in the GDS are
  empty, and real memories will need views of their own and a new sign-off.
- ASAP7 has no LVS deck. The sign-off traced the metal and vias of the GDS
  to the cells' pins and took the SRAMs as black boxes by their LEF pins.
- The project simulates the SRAMs with its own models in ``sim/``, because
  the kit's models either OR a write into the old word or carry the wrong
  ports. Use these models in any simulation of the chip that holds the
  block.
- The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
- The parasitics come from the kit's one set of extraction rules, the same
  at all corners.

These were not run on the layouts of runs ``final_10``, ``grade_4`` and
``tall_2`` or their views:

- Routing at a parent level. The read-back places the block and connects a
  parent grid to its straps, but routes no parent wire to its pins or over
  it, and does not read the netlist, the parasitics or the block's SDC.
- A typical-corner timing model, and any timing model of the shift mode.
- Test pattern generation and fault coverage. Scan shift is simulated
  through every chain of each layout, but no pattern set was generated.
- Antenna checks, since the kit's LEFs have no antenna rules.
- A dynamic drop analysis. Only the static drop was computed.
- A metal-only ECO on the 1.2 GHz grade or the tall derivative. On the
  1.0 GHz layout two of the three cases were run again (section Metal-only
  ECO, Change files and dry runs). Every spare of the released layouts is
  free, and the spare flip-flops are on no chain.

The changes of the flow in release 1.3 are described in the run record *Flow
and sign-off timing (release 1.3)*, those of release 1.5 in *Release 1.5:
one extraction after routing*, and the grades in *Kolkwitzia-PSE
specification*, section Speed grades. *Kolkwitzia-PSE releases* gives what
each release changed and the figures of earlier releases.
