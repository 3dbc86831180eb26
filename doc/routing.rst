Kolkwitzia-PSE clock tree and routing
=====================================

The placed design of ``kpse`` is finished in ten more stages: the clock
trees, the scan chains in tree order, timing repair behind them, global
routing with its repair, filler, detailed routing, the final database, a
slew repair on the extracted wires, a threshold recovery and a hold repair
on them, each routed step on OpenROAD's extraction of its DEF.
Each stage is a Tcl script in ``flow/`` (``9_cts.tcl`` to ``16_hold.tcl``) that reads the database of the
stage before and saves its own, with a DEF beside it. Their settings stand in
``flow/route_settings.tcl``, after those of the placement stages. Every stage
loads the slow (SS) and the fast (FF) Liberty as two corners and times the
design under the layout constraints, so setup is repaired at the slow corner
and hold at both. The final stage reports under the functional constraints,
as sign-off reads them.

The layout constraints are the functional ones with ``scan_en`` left free,
so that every repair sizes its buffer tree and times it. The functional mode
holds it at 0, where the timer would see a constant and leave its slew alone.
Its paths carry a multicycle of ten functional periods with the shift mode's
3 ns budget, and hold at the launch edge, so the repairs see the shift mode's
timing of ``scan_en`` at the functional clock. The multicycle stands because
``scan_en`` switches only in the shift mode: the functional mode holds it at
0, which the functional constraints state by case analysis and the
integration notes require, and in the shift mode both clocks run at 10 ns.
Every transition of ``scan_en`` therefore launches at a shift clock edge, and
the next edge that can capture it comes 10 ns later. At the functional clock,
with ``scan_en`` timed as a plain 550 ps input, the tree of about 4,000
buffers missed setup at 15,072 endpoints by up to 133 ps after the clock
tree was built (run final_4, first attempt). The make targets, and the router that runs them, are
described under ``tools/``.

Running the flow
----------------

``GRADE=kpse_1200`` on any make command below builds the 1.2 GHz grade in
``build/kpse_1200`` instead (specification, Speed grades), and
``GRADE=kpse_tall`` the tall derivative in ``build/kpse_tall``
(specification, Tall derivative).

``make route`` runs every stage that is out of date, from the floorplan on,
and copies the final DEF and database to ``build/pnr``, where sign-off reads
them. ``make gds`` merges the GDS and ``make views`` writes the views for a
parent level. ``make clock-report CLOCK_STAGE=16_hold`` measures the clock
trees of the final layout, and ``make check-keepout`` checks its keep-out.
You can route another netlist in another folder:

.. code-block:: sh

   make route gds views PNR_RUN=build/pnr/trial PNR_NETLIST=build/pnr/trial/kpse.v

Detailed routing starts only when global routing has left no overflow and
setup at the slow corner is within 20 ps of met. Otherwise the stage stops
with the reason. ``PNR_ROUTE_TRIAL=1`` routes such a layout anyway, for a look
at its wires.

Clock trees
-----------

Both clocks get a tree of LVT buffers with a skew limit of 20 ps. Each
leaf cluster holds up to 40 clock pins within 40 um and is driven by a
``BUFx8``, which drives the largest cluster (40 pins and 48.7 fF with its
wire in run ``final_11``) within the slew limit. Most clusters below the
clock gates are smaller (a median of 14 pins and 11.4 fF) and idle in most
cycles. The trunk takes ``BUFx12f`` under a ``BUFx16f`` root.
Left to choose from ``BUFx4``, ``BUFx8`` and ``BUFx12f``, the tree builder
drove 678 of the 787 leaf nets of release 1.5 with a ``BUFx12f``. In the
tall outline it also padded the branches below the clock gates, which the
trunk reaches earlier there, with an extra level and clusters of about six
registers, and built 1,159 buffers. With the leaf and trunk buffers given,
it built 742 there on release 1.5's netlist. Since release 1.6 most
registers sit behind 174 clock gates, and the tree of ``clk`` in run
``final_11`` has 991 buffers from the tree builder, 939 of them leaf
drivers, for 15,471 sinks, 7 to 8 levels deep. The branches below the gates are idle in most
cycles.

Clock wires are estimated on M5, whose resistance is a third of the
platform's default clock wire. Before the tree, every data port gets a
buffer between it and its logic, as sign-off asks.

The six SRAM clock pins are taken off ``clk`` before the tree is built and
hung on it afterwards. For each pin the stage finds the nearest register on
an ungated leaf of ``clk`` and adds a buffer beside the SRAM pin, fed from
the net three levels above that register's leaf buffer. The SRAMs are
therefore clocked ahead of their registers. Their inputs need about 53 ps
of hold against 190 ps of clock to output, and when they were clocked at
the depth of the leaves, their 332 inputs missed hold by 58 to 65 ps at the
fast corner (run ``final_6``). Setup into them keeps over 200 ps.

The spare flip-flops and clock gates (specification, section Spare cells)
are taken off ``clk`` with the SRAMs. Once the tree is built, each one's
clock pin joins the ungated leaf net of the nearest register or clock gate,
without a buffer of its own, and the spares are then marked ``dont_touch``.

The tree builder moves each clock gate to the middle of its registers, in
the SATD columns up to 64 um from the logic that makes its enable. Every
enable whose driver is then 15 um or more from its gate gets a ``BUFx4f``
beside the driver, so that the driver's other loads keep a short net.
Without it, x1 gates drove 9 to 12 fF of enable wire and missed setup by up
to 484 ps. Moving the enable logic after the gates was tried and made the
logic ahead of it miss instead.

Scan chains
-----------

The chains stitched at placement follow the placed rows, so a shift hop
often joins flops whose clocks part high in the tree. On-chip variation is
then charged on every clock cell below the common point, and 3,224 hops
missed hold at the fast corner after the tree of run ``final_6``, most of
them with less than 5 ps of real skew. Stage ``9_scan`` stitches the chains
again once the tree stands. It walks each tree depth first, keeps each
leaf's flops together (nearest first), and takes the later branch of each
fork first, so that a hop between leaves goes from a later to an earlier
clock. Branches within 3 ps of each other go in order of distance. The walk
of ``clk`` is cut into eight chains of equal length, and each chain is
turned about the flop where it passes nearest its ports, with a flop of few
loads preferred for its end, because the output port is timed in the
functional mode from that flop. The synchronizer pairs stay together. A hop
of 15 um or more gets a ``BUFx2`` beside the flop that drives it, so that
the functional net does not carry the hop's wire, and buffers every 40 um
lead from each chain's last flop to its output port. The order is written to
``scan_chains_tree.tsv``, which the scan checks read with the final layout.

Timing repair
-------------

Behind the tree the layout constraints are read again, so that the port
budgets count from the mean clock arrival of the built tree. Setup misses
there at a few ends by tens of picoseconds at most (3 ends and 21.5 ps on
run ``final_7``, against 6 ends and 475 ps on ``final_6``), and setup repair
only changes the cells of the paths that miss (17 cells on ``final_7``,
where sizing the whole design had changed 3,711). Every stage times by the
tables on its wires, as sign-off does, without the router's own terms for
switching neighbours (run record *Flow and sign-off timing*). Hold is
repaired at both corners to no margin behind the tree and at global route,
where the wires are estimates, and to 5 ps on the routed wires. Only the
ends that miss are padded, and the padding uses the kit's delay cells
(``HB1xp67`` to ``HB4xp67``, RVT), which give about twice a buffer's delay
for the same area. The other repairs keep them out, for their slow edges.
``make hold-report HOLD_STAGE=9_scan`` lists the hold ends that the repair
meets, by class, and ``HOLD_STAGE=16_hold`` those left on the extracted
wires of the final layout, with the hold buffers of that stage.

Routing
-------

Signals are routed on M2 to M7, with M1 for the cell pins. M8 and M9 carry
the supplies alone. The global router's capacity is cut by these shares,
chosen from the congestion map of the first routes. The busiest place is the
SATD band along the south edge, whose register columns block most M2 tracks,
so its horizontal routes run on M4 and M6, and these keep their whole
capacity.

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Cut
     - 0.10
     - 0.10
     - 0
     - 0.10
     - 0
     - 0.10

The register file's M4 pins stand three tracks apart, next to the macro's own
M4 supply rails. M5 is blocked for 0.4 um outside its pin edge, so that the
wires leave the pins on M4 and their vias stagger further out. Setup and hold
are repaired once on the global routes, on the paths that miss only, with a
site kept free beside each hold cell, and the nets that the repair changed
are routed again around the others. Without the free sites, the hold cells
packed into the SATD adder columns closed one to three M2 edges there. Overflow left after that stops the flow
before detailed routing. No second full route follows, because it loses the
repaired nets' routes, and on the netlist of run ``final_6`` it once ended
with 282 edges over capacity where the repair had left 10. Decaps and fillers
go into the rows before detailed routing, because the decaps carry M1 shapes
of their own. The kit's LEFs hold no antenna rules and no diode cell, so the
antenna checks count nothing and nothing is repaired.

Extraction of the routed wires
------------------------------

Every step after detailed routing times the wires as sign-off extracts
them. The procedure ``extract_routed`` (``flow/route_common.tcl``) writes
nothing itself: it starts OpenROAD in a session of its own on the stage's
DEF with ``flow/extract.tcl``, which reads the kit's LEFs, sets each cut's
resistance (``cut_resistances`` in ``flow/route_settings.tcl``) and extracts
with the kit's rules file, and it then reads the SPEF at both corners. The
router's own extractor is not used, because with the same rules file it gave
the 1.0 GHz layout of release 1.4 9.2% more wire capacitance (71.858 pF
against 65.818 pF over 64,647 nets), and the repairs that read it kept hold
margins that sign-off did not see.

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Extracts afterwards
   * - ``14_final``
     - its own DEF
     - ``14_final.spef``
   * - ``15_eco``, slew and load repair
     - ``14_final.spef``, new nets estimated
     - ``15_eco.spef``, after the changed nets are routed again
   * - ``15_vt``, threshold recovery
     - ``15_eco.spef``
     - ``15_vt.spef``, which differs from ``15_eco.spef`` only in the
       masters that it names
   * - ``16_hold``, hold repair
     - ``15_vt.spef``, new nets estimated
     - ``16_hold.spef``, after the changed nets are routed again, then times
       the repaired database on it
   * - ``17_reading``, the final reading
     - ``16_hold.spef``
     -
   * - Clock and hold reports of ``14_final`` to ``16_hold``
     - that stage's SPEF
     -
   * - ``flow/eco_metal.tcl``
     - the base's DEF, extracted
     - ``eco.spef`` of the changed layout
   * - Views: abstract session and views check's flat timing
     - ``final.spef`` (``16_hold.spef`` copied with the final DEF)
     -
   * - Views: timing models
     - ``final.def``, extracted again in each corner's session
     - ``kpse_slow.spef``, ``kpse_fast.spef``

A repair estimates the nets that it adds or moves, on the layer values of
the settings, until the extraction that follows its routing. ``make
check-views-spef`` compares the views' SPEF files with the sign-off's own
extraction of the same layout: they must agree in nets and within 0.5% in
total wire capacitance. On the three layouts of release 1.5 they agreed
exactly.

Threshold recovery
------------------

Stage ``15_vt`` (``make vt-swap``) swaps cells back to a slower threshold
voltage on the routed database wherever setup allows. The 1.2 GHz grade lets
synthesis and every repair use SLVT cells, and the repairs leave many of
them on paths with slack to spare. The grade's settings name the swap in
``vt_swap_pairs``, as a master suffix and that of its twin (``_ASAP7_75t_SL``
and ``_ASAP7_75t_L``). The 1.0 GHz grade and the tall derivative name none,
and the stage passes their database on as it is.

The stage reads the database and the SPEF of ``15_eco`` and times them under
the layout constraints, as the repairs do. It tries each cell that has a
twin, most slack first, and the timer updates incrementally after every
swap. A swap is undone if a path through the cell falls under the repairs'
setup margin (``setup_margin``, 0 ps), if the design's worst setup slack
falls under it, or if any pin comes nearer its slew or load limit than the
share that the ECO stage keeps in hand (``eco_slew_margin``, 10%). Fixed
and dont_touch cells are left alone. The stage then reads the functional
constraints, undoes the swaps on any path still under the margin, saves the
database, extracts its DEF and times it again. It stops with an error if
setup on that extraction is under the margin. In ASAP7 the twins differ
only in their implant layers, so no wire changes.

The stage runs after the slew repair of ``15_eco``, because that repair may
still size cells into SLVT, and before the hold repair, which inserts only
RVT delay cells and left the worst setup slack of the 1.2 GHz grade as it
found it. A swap before the setup repair
at global route would be judged on estimated wires and could be undone by
that repair.

The stage writes ``reports/vt_summary.txt``, with the cells of each suffix
before and after, the cells kept or swapped back by reason, and the worst
setup and hold slack before and after, and ``reports/vt_swapped.tsv``, with
each swapped cell and its slack before and after. On the 1.2 GHz grade it
takes about 80 s, half of it in the extraction.

.. list-table::
   :header-rows: 1

   * - 1.2 GHz grade
     - Without ``15_vt``
     - With ``15_vt``
   * - SLVT cells
     - 2,196
     - 34
   * - Leakage at SS, 100 C (all cells and macros)
     - 1.294 mW
     - 1.194 mW
   * - Leakage at SS of the combinational cells
     - 0.241 mW
     - 0.141 mW
   * - Final reading, setup at SS
     - +8.8 ps
     - +0.2 ps
   * - Final reading, hold at FF
     - +5.1 ps
     - +5.1 ps
   * - Sign-off slack check, setup at SS and hold at FF
     - +8.7 ps, +5.1 ps (release 1.5)
     - +0.2 ps, +5.1 ps

At a margin of 0 ps the stage spends the grade's setup slack. With 5 ps
kept, 42 SLVT cells stay, the worst setup slack stays at +5.3 ps and the
leakage at SS rises by 0.2 uW.

Hold on the routed wires
------------------------

Stage ``16_hold`` (``make hold-repair``) repairs hold once more on the
routed database, at both corners, because the readings on the extracted
wires differ from those that the earlier repairs met. It reads the database
and the SPEF of ``15_vt``, takes the fillers out and locks every placed
cell, so that only the new cells are placed. Fixed cells, the spare cells
among them, stay where they are, and the stage stops with an error if any
instance named ``spare_*`` has changed. It pads hold first under the layout
constraints, which show the shift paths through the free ``scan_en``, to no
margin, and then under the functional ones to a margin of 5 ps. It then
routes the nets of every added or
changed cell again around the others, puts the fillers back, extracts the
wires afresh in OpenROAD and writes the timing under the functional
constraints to ``reports/hold_timing.rpt`` and ``reports/hold_summary.txt``.

The stage is needed because the wires of the routed layout differ from
the estimates that the earlier repairs met. The functional ends are padded
to 5 ps rather than to 0. Since release 1.5 the repair reads the extraction
that sign-off runs, so the margin is what sign-off keeps in hand at FF, less
what the new cells' own routes take. Until release 1.4 it read the router's
extraction, and the 1.2 GHz grade, padded to 5.1 ps on that reading, kept
+3.9 ps at sign-off. The layout constraints get no margin,
because sign-off times the same scan and functional ends in its functional
mode, where the margin already holds them.

.. list-table::
   :header-rows: 1

   * - Run
     - Margin
     - Cells added
     - Flow's hold at FF after the stage
   * - ``hooks_1`` (1.0 GHz)
     - 3.2 ps
     - 3
     - +3.4 ps
   * - ``final_9`` (1.0 GHz)
     - 5 ps
     - 8
     - +5.1 ps
   * - ``grade_2`` (1.2 GHz)
     - 3.2 ps
     - 7
     - +3.7 ps
   * - ``grade_3`` (1.2 GHz)
     - 5 ps
     - 16
     - +5.1 ps (router's extraction; sign-off +3.9 ps)
   * - ``final_10`` (1.0 GHz, release 1.5)
     - 5 ps
     - 10
     - +5.0 ps (sign-off +5.1 ps)
   * - ``grade_4`` (1.2 GHz, release 1.5)
     - 5 ps
     - 27
     - +5.1 ps (sign-off +5.1 ps)
   * - ``tall_2`` (tall derivative, release 1.5)
     - 5 ps
     - 34
     - +5.2 ps (sign-off +5.3 ps)

Before release 1.3 the stages timed with the router's projection of
sign-off, which hastens early edges by the switching of neighbours and took
the inputs of a gate that one clock edge launches as switching together.
The first made the flow read hold 4 to 6 ps under sign-off at FF, and the
second made some full adders of the analysis unit and the SATD sums read
50 to 60 ps under it (run record *Hold after routing*). Release 1.2 padded
1,058 hold cells on those readings; release 1.3 pads about 200 (own hold
report).

Outputs
-------

The final stage writes the database and DEF first, and the extraction
reads that DEF.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/pnr/final.def``, ``final.odb``
     - Routed layout, as sign-off reads it
   * - ``build/pnr/final.gds``
     - GDS merged by ``scripts/merge_gds.py`` in KLayout
   * - ``build/pnr/views/kpse.lef``
     - Abstract, with M1 to M7 and the implants open over the keep-out
   * - ``build/pnr/views/kpse.v``
     - Netlist without taps, decaps and fillers
   * - ``build/pnr/views/kpse.sdc``
     - Functional constraints as timed behind the tree
   * - ``build/pnr/views/kpse_slow.lib``, ``kpse_fast.lib``
     - Timing models, each written in a session of its own corner
   * - ``build/pnr/views/kpse_slow.spef``, ``kpse_fast.spef``
     - Parasitics, OpenROAD's extraction of the final DEF with the kit's one
       set of extraction rules, as sign-off extracts it
   * - ``build/pnr/views/kpse_port_requirements.tsv``
     - Setup and hold requirements, output times and clock tree paths that
       the models carry, by port group (``make port-requirements``)
   * - ``build/pnr/views/timing_slow.rpt``, ``timing_fast.rpt``
     - The worst setup and hold paths of each model's session: between
       registers, into each output group and from each input group
   * - ``PNR_RUN/reports/final_summary.txt``
     - Cells, area, slacks at each corner, overflow and router violations of
       the final stage, before the repairs on the extracted wires
   * - ``PNR_RUN/reports/hold_summary.txt``
     - The same figures of the final layout, after the hold repair, with
       the number of hold cells it added
   * - ``PNR_RUN/reports/reading_summary.txt``
     - The flow's final reading: setup and hold at each corner of the final
       layout, timed on OpenROAD's extraction of its DEF

The GDS merge reads the DEF with the platform's technology file, naming each
LEF by its full path, since the technology file's own LEF paths count from
the DEF's folder. The kit ships no layout for its SRAMs, so their cells stay
empty, and sign-off takes them for black boxes by their LEF pins. The timing
models come from the timing-view constraints (``constraints/kpse_views.sdc``),
which have no driving cell, because a view counts the driving cell into every
arc from the ports.

``make final-reading`` times the routed database on the SPEF that the hold
repair extracted from the final DEF (stage ``17_reading``), in a session
that reads the functional constraints alone. After a sign-off run,
``make correlate`` compares that reading with sign-off's own end slacks over
the 100 worst setup ends at SS and hold ends at FF, splits each path into
clock, cell, wire and check parts, and fails on an end more than 10 ps off.
On both grades of release 1.3 every end lay within 0.3 ps (run record *Flow
and sign-off timing*); the figures of release 1.5 are in its run record.

Checks
------

``scripts/clock_report.tcl`` times a stage at both corners and prints one
line per clock and corner: the registers' clock arrivals (midway between
early and late), their spread, the SRAM clock pins' arrivals against the
register mean, and the register on a port path that lies farthest from it.
It fails on a port register more than 30 ps from the mean at any corner, and
on a clock that reaches its registers straight from the port.

``scripts/check_keepout.tcl`` fails unless the hard placement blockage and
the M1 to M7 routing blockages still cover the keep-out, and no cell, signal
wire or via, supply shape or pin on M1 to M7 lies inside it.

``make test-route-checks`` shows both checks passing on the layout and
failing on copies of it that are wrong on purpose, made by
``scripts/route_check_copies.tcl``: one with a cell, an M4 signal wire and an
M2 supply shape in the keep-out and its M3 blockage removed, and one with six
buffers ahead of the clock pin of a port register. The clock report must also
fail on the placement before the tree.

Results
-------

The netlist of 55,178 cells (15,427 registers) was routed from the
floorplan, with these figures on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (SS)
     - Fast (FF)
   * - Worst setup slack
     - +42.6 ps
     - +249.9 ps
   * - Worst hold slack
     - +26.2 ps
     - +4.7 ps
   * - ``clk`` insertion, mean of the registers
     - 257.3 ps
     - 151.3 ps
   * - ``clk`` spread of the registers
     - 27.1 ps
     - 17.8 ps
   * - SRAM clock pins after the register mean
     - 15.5 to 21.4 ps
     - 8.3 to 12.7 ps
   * - Port registers from the mean, at most
     - 8.6 ps
     - 3.8 ps
   * - ``reg_clk`` insertion and spread
     - 154.8 ps, 1.6 ps
     - 89.2 ps, 3.0 ps

Global routing ended without overflow, and the router left no violation.
Sign-off's placement, grid, routing, macro, electrical, slack, clock, DRC and
LVS checks passed on this layout, reading 104 ps of setup slack and 9 ps of
hold slack. The run record *First routed layouts* gives the earlier runs, the choices
above with their figures, and what sign-off passed on them.
