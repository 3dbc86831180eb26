First routed layouts
====================

The stages after placement were brought up on a trial netlist and then run
on the synthesized netlist. Both layouts were routed with no global routing
overflow and no router violations, and both meet setup at the slow corner and
hold at the fast corner on extracted wires. All figures are the flow's own:
the functional constraints, 5% variation on every arc and 10% on the SRAMs,
with the timing aimed at sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Cells
     - Router violations
   * - ``route_trial``
     - 50,014 cells, chains not stitched
     - +12.1
     - +6.7
     - 74,529
     - 0
   * - ``route_main_1``
     - 49,465 cells, the netlist of ``main_6``
     - +10.5
     - +4.8
     - 66,429
     - 0
   * - ``route_main_2``
     - the same, a clock buffer for each SRAM pin
     - +22.3
     - +5.2
     - 65,925
     - 0
   * - ``route_main_3``
     - the same, a buffer on every data port
     - +27.3
     - +3.6
     - 66,015
     - 0
   * - ``route_main_4``
     - 55,178 cells, 15,427 registers, synthesized afresh
     - +42.6
     - +4.7
     - 70,458
     - 0

Repair behind the tree
----------------------

The port delays are fixed budgets in nanoseconds, but the hooks timed them
as shares of the period, so repair let them grow with the missed clock: its
log counted late port delays up to 30% longer, as with the longer period of
a missed clock.

With the repair hooks set to take the port delays as fixed and to close the
reachable ends at a set price in area (``tools/pnr_hooks``), the same tree
of the trial came out as follows (placement estimates, slow corner).

.. list-table::
   :header-rows: 1

   * - Hooks
     - WNS (ps)
     - TNS (ps)
     - Hold, fast (ps)
   * - stock aim
     - -47.3
     - -1,286.3
     - +4.6
   * - fixed port budgets, area for speed
     - -3.2
     - -7.5
     - +2.2

Layer adjustments
-----------------

The first routes of the trial with no adjustment used at most 24% of any
layer (M4) and under 9% of M5 and M7. The one crowded spot was at the residual pins
on the south edge, short of horizontal tracks. Cuts on the horizontal layers
moved overflow into that spot, so the flow cuts M2 for pin access and the
vertical layers, which have room to spare.

.. list-table::
   :header-rows: 1

   * - Cuts on M2, M3, M4, M5, M6, M7
     - Overflow
     - Die above 100% of detailed routing
   * - none
     - 0
     - 1.1%
   * - 0.30, 0.20, 0.15, 0.15, 0.10, 0.10
     - 14
     - 0.5%
   * - 0.15 on every layer
     - 10
     - 0.5%
   * - 0.30, 0.10, 0.05, 0.05, 0.05, 0.05
     - 1
     - 0.8%
   * - 0.15, 0.10, 0, 0.10, 0, 0.10 (kept)
     - 0
     - 1.0%

After repair the incremental routes of the trial left one track of overflow.
The stage then routes every net again and repairs once more, since a full
route alone lost the repaired nets' routes and took setup from -3.0 to
-36.3 ps.

Register file pins
------------------

The first detailed route of the trial ended with 329 violations, all at the
west pin edge of the register file, after 5 rounds: 176 metal spacing, 76
shorts and 51 end-of-line keep-out violations on M4, among others. The
largest cluster, 24 of them, lay at (110.59, 66.24) to (110.69, 67.56) um,
where pins and wires were hemmed in by obstructions and supply wires.

Its M4 pins stand 0.144 um apart, against 0.288 um on the statistics banks,
and 0.024 um from the macro's own M4 supply rails. The router dropped vias
onto neighbouring pins. An M5 blockage 0.4 um wide along that edge, set in
the global route stage, makes the wires leave on M4 and climb further out.
The same route then closed with no violation, in 13 s.

Detailed routing starts only after global routing without overflow and with
setup within 20 ps of the target. Read back from the saved guides in a later
session, setup reads 15 to 25 ps worse than on the routes (-22.3 against
+1.9 ps in ``route_main_1``), so the stage reads the global route stage's own
summary.

SRAM clock pins
---------------

In ``route_main_1`` the register file's two clock pins shared one buffer and
came 31 ps after the register mean at the slow corner. With a buffer for each
pin they come at most 14.4 ps after it (``clock_14_final.txt``), and 14.2 ps
in ``route_main_3``, whose port registers lie within 9.9 ps of the mean.

.. list-table::
   :header-rows: 1

   * - Run, corner
     - Mean insertion (ps)
     - Register spread (ps)
     - SRAM pins after the mean (ps)
     - Port registers from the mean (ps)
   * - ``route_main_1``, slow
     - 290.1
     - 36.4
     - 4.8 to 31.5
     - +10.7
   * - ``route_main_2``, slow
     - 290.9
     - 19.9
     - 4.8 to 14.4
     - +9.8
   * - ``route_main_2``, fast
     - 169.2
     - 14.9
     - 2.7 to 9.0
     - +3.2

``reg_clk`` has 218 registers at 98.7 ps (slow) and 52.7 ps (fast), spread
1.6 ps. The tree of ``clk`` has 962 LVT buffers, and hold repair added 8,452
buffers, most of them on the scan chains: of the 5,037 ends under the hold
margin after the tree, 4,373 were scan inputs, whose hold check the functional
mode keeps.

The keep-out check found no cell, signal or supply shape on M1 to M7 and no
pin inside the keep-out, with its placement blockage and M1 to M7 routing
blockages in place.

Sign-off timing
---------------

Sign-off's timing group on ``route_main_2`` passed every check of slack,
clocks, constraints and corners, in both modes, and failed one electrical
item::

   FAIL  electrical   12 of 13 items passed, 414 s
           fail port_buffers: 92 ports meet logic with no buffer or pad between: reg_addr[0], ...
   PASS  slack        36 of 36 items passed, 417 s
   PASS  clocks       16 of 16 items passed, 1072 s
   figures: period_ns=1 setup_slack_ns=0.088548 hold_slack_ns=0.009071

Sign-off read 88.5 ps of setup slack where the flow read 22.3, and 9.1 ps of
hold where the flow read 5.2. The tree stage now puts a buffer on every data
port before the tree (317 inputs and 127 outputs). On ``route_main_3`` every
check that was run passed::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  routing      6 of 6 items passed, 725 s
   PASS  macros       15 of 15 items passed, 737 s
   PASS  electrical   13 of 13 items passed, 885 s
   PASS  slack        36 of 36 items passed, 886 s
   PASS  clocks       16 of 16 items passed, 2094 s
   figures: ... setup_slack_ns=0.072025 hold_slack_ns=0.010591

The GDS merged from its DEF passed both decks, with the SRAMs as black boxes
taken by their LEF pins::

   PASS  lvs          7 of 7 items passed, 128 s
   PASS  drc          3 of 3 items passed, 631 s
           note: the deck ran on 52 of the die's 260 windows; --seed draws others

The netlist synthesized afresh (``route_main_4``, -215.5 ps at synthesis and
-89.6 ps after placement) went through every stage from the floorplan at the
same settings and passed the same checks and both decks::

   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed, 1125 s
   figures: die_area_um2=25545 core_area_um2=24041 cell_area_um2=11309 wire_length_um=4.5471e+05
            period_ns=1 setup_slack_ns=0.1041 hold_slack_ns=0.009278

Its ``clk`` tree reaches the registers at 257.3 ps (slow) and 151.3 ps (fast)
on average, spread over 27.1 and 17.8 ps, and its port registers lie within
8.6 ps of the mean. This layout is the hand-off in ``build/pnr``.

Not checked
-----------

On ``route_main_3`` and ``route_main_4`` sign-off's constraint checks (sdc,
constrained, exceptions) were not run again, nor the drop on the routed grid
and power. DRC covered about a fifth of the die's windows. The fast SIMPLE RVT library skips the A-to-Y arcs of four
XOR and XNOR cells. The timing views leave out the exceptions with
``-to``, so they may be tighter than the block, and neither view
was read back at a parent level. Both SPEF files come from the one set of
extraction rules.
