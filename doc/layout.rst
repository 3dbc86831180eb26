Kolkwitzia-PSE floorplan and placement
======================================

The layout of ``kpse`` is built in ten stages, from the synthesized netlist
to a legal placement with its scan chains stitched, and a check stage closes
the placement. Each stage is a Tcl script in ``flow/`` that reads the
database of the stage before it and saves its own, with a DEF beside it. The
settings of every stage stand in ``flow/settings.tcl``. The make targets, and
the router that runs them, are described under ``tools/``. The placement
stages time on estimated wires. From the final stage on, every step times
the routed wires as OpenROAD extracts them, in a session of its own, as
sign-off does; the router's own extractor runs nowhere in the flow
(*Kolkwitzia-PSE clock tree and routing*, section Extraction of the routed
wires).

A configuration other than the 1.0 GHz grade reads a settings file of its
own after ``flow/settings.tcl`` (``flow/grade_kpse_1200.tcl``,
``flow/grade_kpse_tall.tcl``), which ``GRADE`` names, and the project's
checks read it too. The tall derivative (*Kolkwitzia-PSE specification*,
section Tall derivative) has its own outline, pin order
(``flow/kpse_tall.pins``) and macro and slice places in that file. Where
its floorplan needs another rule, the rule is a setting of the common
stage, left off in the grades:

.. list-table::
   :header-rows: 1

   * - Setting
     - Grades
     - Tall derivative
   * - ``core_aspect``, ``core_size``
     - 1.6, the outline of release 1.0
     - 0.625, sized from the netlist; the floorplan check holds height over
       width to 1.6
   * - ``queue_x_fraction``
     - empty: halfway between the statistics and record banks
     - 0.85 of the core width
   * - ``accum_region``
     - two numbers: from the core's second row up to the banks' halo
     - three: 35.64 um of rows under the banks' halo, the top on the row
       grid
   * - ``satd_first_column``
     - ``west``
     - ``east``, beside the residual pins

The floorplan stage stops when settings put a macro past the core, into
the keep-out or within a halo of another macro (``make GRADE=kpse_tall
test-floorplan-stop`` shows it stop).

.. image:: layout.png

Running the flow
----------------

``make place`` runs every stage that is out of date and then the placement
checks, and stops if one of them fails. ``make pnr-report`` times the placed
design, writes the failing endpoints by unit (``reports/place_units.txt``)
and the worst paths with their cells (``reports/place_worst_paths.txt``),
and routes a copy of it for congestion. ``make pnr-ir`` estimates the static
drop. A stage reruns only when the content of one of its inputs has changed:
its script, the settings, the previous stage's database, the netlist or the
constraints. Outputs go to ``build/pnr/main``. You can place another netlist
in another folder:

.. code-block:: sh

   make place pnr-report PNR_RUN=build/pnr/trial PNR_NETLIST=build/pnr/trial/kpse.v

Note that the default netlist, ``build/synth/kpse.v``, is synthesized again
whenever the RTL changes. To hold a run to one netlist, copy it elsewhere
and name the copy in ``PNR_NETLIST``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - 1
     - ``1_floorplan.tcl``
     - Core sized from the netlist, macros, keep-out, pins
   * - 2
     - ``2_grid.tcl``
     - Power grid from the M1 and M2 rails to the M9 supply pins
   * - 3
     - ``3_taps.tcl``
     - Well taps and end caps
   * - 4
     - ``4_scan.tcl``
     - Plain flip-flops swapped for scan flip-flops
   * - 5
     - ``5_slices.tcl``
     - Accumulator and SATD registers fixed in bit-ordered slices
   * - 6
     - ``6_global.tcl``
     - Timing-driven global placement, with its routability pass aimed at
       80% of the routing capacity, so that the SATD adder columns leave
       room for the repairs' later cells
   * - 6 (stitch)
     - ``scan_stitch.tcl``
     - Scan chains stitched by location, scan enable buffered
   * - 7
     - ``7_repair.tcl``
     - Slew, capacitance and fanout repair, then setup repair
   * - 7 (spares)
     - ``7_spares.tcl``
     - Spare cell clusters fixed in free row sites, inputs tied low
   * - 8
     - ``8_detail.tcl``
     - Detailed placement, placement and grid checks
   * - check
     - ``check_place.tcl``
     - Constraints, legality, macros, supplies and threshold voltages

Core and macros
---------------

The core was sized so that the netlist's cells, the taps and the macros fill
53% of it, the starting utilization that the floorplan check measures. The
sign-off's own utilization figure is taken on the final layout, with the
clock trees and repairs, and reads higher (60.0% on run ``final_7``). The floorplan stage adds the cell and
macro areas of the netlist, estimates the taps, and makes the core 1.6 times
as wide as it is tall. Since release 1.0 the outline stays as that release
drew it, 196.128 by 122.58 um (``core_size`` in ``flow/settings.tcl``), so
that a change of the netlist moves the utilization rather than the outline,
which the integration notes give to the chip. Emptied, the setting sizes the
core from the netlist again. The height is a whole number of rows. The width is a
multiple of 0.432 um, which is eight sites and nine M5 tracks. The bottom
margin takes up to seven extra rows so that the top edge of the core lies on
a multiple of 2.16 um, because the statistics banks stand against that edge
and their pins must fall on M4 tracks.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Position
   * - Statistics bank 0
     - mirrored, pins east
     - against the north edge, 30.24 um from the west edge
   * - Statistics bank 1
     - unrotated, pins west
     - against the north edge, across a channel of about 20.4 um
   * - Queue
     - unrotated, pins west
     - halfway between bank 1 and the record banks, 40% up the core
   * - Record banks 0 and 1
     - unrotated, pins west
     - side by side, 34.56 um above the south edge, bank 1 19.44 um from the
       east edge

Rows are removed under each macro and 2.16 um around it, and any piece of a
row shorter than 14 um goes too, since it would get no tap. The keep-out is a
square of a fifth of the core's short side, rounded down to whole rows, at
the north-east corner. It has a hard placement blockage and routing
blockages on M1 to M7, which the grid respects. The rows that run into it
are cut at its edge, and the row just below it is cut too, because that
row's top rail lies on the keep-out's edge where no via can reach it.

Pins
----

``flow/kpse.pins`` gives the order of the pins. An ``edge`` line opens a
group, with the edge and the share of its free length (outside the keep-out)
that the group spreads over. The ports below it follow in order, west and
east edges from south to north, south and north edges from west to east,
and a bus range such as ``res_data[0:191]`` in the order written. Pins on
the west and east edges are on M4, those on the south and north edges on M5,
each centred on a track. The residual group takes only the share over the
first SATD columns, which hold the link's input registers, so that the bus
climbs straight from the south edge to them. The floorplan stage stops if a
port of the netlist is missing from the file or a port of the file is
missing from the netlist.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - straps; over each SRAM every 2.16 um, tied to its M4 stripes
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps
   * - M8
     - 1.6
     - 21.6
     - mesh
   * - M9
     - 1.6
     - 21.6
     - mesh, the block's VDD and VSS pins

The pitch is that of one VDD and one VSS strap. The lowest M6 pair starts
0.54 um above the core's south edge (VDD 0.54 um and VSS 3.24 um up), so the
rows along the south edge, under the SATD unit and the residual registers,
reach an M6 strap within 3.3 um of thin M5 on either net. With the pair 2.16 um up, the first VSS strap stood 4.86 um above the
bottom rail, and those rows gave the worst static drop of the block (2.87%
on VSS at the south edge, run final_3).

The M5 straps stand 5.4 um apart for each net. Every M2 rail reaches M5
through a stack of single cuts (V2, V3 and V4, about 46 ohm), and at a
10.8 um pitch those stacks and the M5 to M6 vias above them carried the
current of the SATD rows along the south edge, where the drop over the
steady-state workload was 2.75% on VSS with the lower M6 pair alone (run
final_4). Halving the pitch halves the current of each stack and brought
the drop to 2.00% on VSS and 1.30% on VDD on the same netlist, so the block
leaves a third of the 3% to the chip's own grid. The denser straps take
4.4% of the M5 tracks, and global routing still met its overflow limit.

Vias between M6 and M7 stand
0.08 um apart, and those between M8 and M9 0.114 um apart, because the
grid's default spacing breaks the kit's cut rules. A drop estimate after
placement, at the typical corner with an activity of 0.2, has read from
1.8% to 4.0% on a rail against the specification's 3%. The worst drop lies
next to a clock gate, which drives its registers alone before the clock
tree, so the figure follows where the gates land. The estimate is rough, and
sign-off's drop check on the routed block decides.

Scan and slices
---------------

After the taps, every ``DFFHQNx*`` flip-flop becomes the ``SDFHx*`` of the
same size and threshold, under the same name. Its SE pin is on ``scan_en``
and its SI pin on a tie-low cell of its own until the chains are stitched.
Other sequential cells (clock gates and the SRAMs) are listed in the log.
Since release 1.6 the netlist holds 148 clock gates, and 14,896 of the
15,379 flip-flops on ``clk`` sit behind one (*Kolkwitzia-PSE
specification*, section Clock gating). The slice stage places registers
only, and none of the new gates has a name that its patterns take, so the
slices hold the same registers as before. The gated netlist is slightly
larger than release 1.5's (8,749 um2 of cells at synthesis against
8,723 um2), and the starting utilization of run ``final_11`` is 53.35%.

The chains are stitched after global placement, from the placed positions.
Eight chains on ``clk`` take vertical strips of equal flop count from west
to east, and the ninth takes the ``reg_clk`` flops. Each strip is walked
down its west half and up its east half, so that both ends lie near the scan
pins on the north edge. The two stages of each synchronizer stay together
and away from the chain ends. The tie cells go, and the chain order is
written to ``scan_chains.tsv`` in the run folder. Global placement has
usually built a buffer tree for ``scan_en`` already. Where the port, or a
lone buffer behind it, still drives more than 16 loads, the stage adds
buffers at the centres of the load clusters. Once the clock tree is built,
the chains are stitched again in the tree's order (``9_scan``, described in
the clock tree and routing guide), and this first order serves placement
and its checks. Both stitching stages, the scan check and the clock report
leave out every instance named ``spare_*``, so the spare flip-flops lie on
no chain and count in no register figure of the tree.

The slice stage finds the registers by regular expressions on their names,
written at the top of ``5_slices.tcl``, and stops if none match. The
accumulators are ordered by node set, each set's fields in the order SUM,
SQ, GH and GV, with each copy of the statistics word split into the same
fields ahead of the node sets that it feeds. The SATD registers follow the
pipeline, one column for each lane of a register, with registers of fewer
than 8 bits and the transpose buffer left to the placer. Bits rise in order
from the foot of a column. When the columns do not fit the width of their
region, the region is split into tiers and tall columns are cut. The first
tier runs from west to east and each tier above it turns back, so that the
pipeline climbs from one tier to the next at the band's ends. A register
that a tap pushes out of its column moves on in the tier's own direction.
The slots are written to ``slots.tsv`` in the run folder, and the registers
stay fixed until detailed placement is done.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed
DEF, with the DEF of stage 3 for the utilization. It prints one line for
each item, PASS or FAIL, and exits with 1 if any item fails. An item that is
known to fail can be named with ``--expect-fail`` (for example
``PNR_CHECK_FLAGS="--expect-fail scan_chains"`` on a layout that is not yet
stitched).

.. list-table::
   :header-rows: 1

   * - Item
     - Holds when
   * - ``utilization``
     - cells, taps, macros and the spare cells of the placed DEF fill
       53% +/- 1 of the core at the floorplan
   * - ``aspect_ratio``
     - the core is 1.6 +/- 0.05 times as wide as tall
   * - ``keepout_*``
     - the keep-out has its size, its blockages, no cell and no M1 to M7
       shape
   * - ``pins_listed``, ``pin_sides``, ``pin_order``
     - every signal pin is in the pin file, on its edge, in file order, and
       none lies beside the keep-out
   * - ``macro_orientation``, ``macro_statistics_banks``, ``macro_grid``
     - the orientations of the settings, the banks flush with the north edge
       and facing across the channel, every macro on the site grid with its
       pins on track
   * - ``scan_chains``
     - nine chains run from ``scan_in`` to ``scan_out`` through the scan
       inputs, and every scan flip-flop but the spares lies on one
   * - ``routing_layer_setting``, ``routing_layers_signals``, ``supply_pins``
     - signals on M1 to M7 and the supply pins on M9

The chain tracer follows the scan input of each flip-flop, as the scan
check does, and not the first buffer on its output, which is usually
functional logic.

``make check-slices`` runs ``scripts/check_slices.py``, which fails if a
slice register lies more than one row or two sites from its slot.

``make check-spares`` runs ``scripts/check_spares.py`` on the final DEF, with
the spare map of the views and the DEF of the spare stage. It fails if a
spare is in use or miswired, no longer fixed, moved or resized since the
spare stage, or missing from the map, if a spare flip-flop is off ``clk``,
or if a placeable point lies more than 20 um from a free spare of some
logic function or more than 40 um from a free spare flip-flop. It also
fails on a DEF that it cannot read. ``make spare-map`` writes the map,
``kpse_spares.tsv`` in the views folder, as ``make views`` does.

``make check-place`` runs ``flow/check_place.tcl`` on the placed database
under the functional constraints. It prints one item per line like the
floorplan check, writes ``reports/check_place.txt`` only when every item
passes, and is part of ``make place``. ``make check-place-def
PNR_CHECK_DEF=FILE`` runs it on a DEF instead.

.. list-table::
   :header-rows: 1

   * - Item
     - Holds when
   * - ``sdc_objects``
     - every port, pin, cell, net and clock that the SDC names exists
   * - ``unconstrained_endpoints``
     - the timer finds no unconstrained endpoint
   * - ``timing_setup``
     - no register is unclocked, no port lacks a delay, and there is no
       combinational loop or clash of clocks
   * - ``placement``
     - ``check_placement`` is clean
   * - ``macros``
     - every macro is fixed inside the core, on the manufacturing grid, and
       overlaps no other macro, the keep-out or a standard cell
   * - ``supply_pins``
     - every supply pin is on a net of its kind
   * - ``power_grid``
     - ``check_power_grid`` connects VDD and VSS to every supply pin
   * - ``sequential_vt``
     - every flip-flop, latch and clock gate is LVT

Note that every stage that reads an SDC stops on a name that matches
nothing, or on a constraint whose list came out empty, because the timer
itself only warns and would drop the constraint.

``make test-pnr-checks`` shows these checks passing on the placed design and
failing on copies of it that are wrong on purpose: a bank turned, a cell in
the keep-out, a pin on the wrong edge, a wrong aspect ratio in the settings,
one slice register moved by three sites, the layout before stitching, a cut
chain, an SDC with a wrong port name, an output left without its delay, one
statistics bank moved onto the other, the VDD rail of one row removed, and
one flip-flop turned RVT. The spare check passes on the placed design and
fails on a copy without the ``nand2`` spares of the west half, and on a DEF
that is cut short or missing.

Results
-------

Placement of the netlist of 50,742 cells from the RTL as it stood gave
these figures, with the chains stitched, every flip-flop on LVT and setup
repaired before detailed placement. The runs and their records are in
``runs/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Placed
   * - Utilization at the floorplan
     - 53% +/- 1
     - 52.89%
   * - Core
     - 1.6:1
     - 189.65 x 118.53 um
   * - Worst setup slack, slow corner, ideal clocks
     - 0
     - -262 ps
   * - Total negative slack
     - 0
     - -49.3 ns
   * - Failing endpoints
     - 0
     - 800
   * - Global routing overflow
     - 0
     - 0
   * - Drop estimate, VDD and VSS
     - 3%
     - 2.73% and 3.95%

The worst paths at placement are the cost unit's 8 by 8 products, and the
SATD, prune, scheduler and analysis units miss in every run on arithmetic
that one cycle holds whole. The run record *Stitched placement on LVT
flip-flops* lists these paths, and the clock gate where the drop estimate
reads above 3%.
