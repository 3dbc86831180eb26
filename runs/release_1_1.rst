Hold buffers and repair area (release 1.1)
==========================================

Release 1.0 (run ``final_6``, commit 536e531) signed off with 11,199 hold
buffers among its 72,969 placed cells. This record finds where they came
from, and follows the runs that brought them to 806 in run
``final_7`` (commit aefc604), with the SATD band's routing, the clock
gates' enables and the decision unit's storage on the way. Unless a run
says otherwise, it started from the placement of ``final_6`` and ran the
stages after it in a folder of its own.

Where the hold ends came from
-----------------------------

``make hold-report`` (``flow/report_hold.tcl``, new in this job) lists the
ends that the repair after the tree meets, at a margin of 0 ps, and puts
each hold buffer of a stage in the class of the ends that it pads. On
``final_6``:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold ends after the tree, FF / SS
     - Hold buffers in the final netlist
   * - Scan hop
     - 3,224 / 377
     - 6,715
   * - Functional
     - 641 / 314
     - 3,539
   * - Port
     - 318 / 286
     - 945
   * - Crossing
     - 0 / 0
     - 0

Most shift hops missed hold with under 5 ps of real skew between their
flops. The chains had been stitched by placed position before the tree,
so a hop often joined flops behind two clock gates whose branches part
near the root, and on-chip variation is charged on every clock cell below
that point, on both sides::

   151.59 ^ u_analysis.gen_partial[3].entry_q[72]$_DFF_P_/CLK (launch, early)
   177.13 v u_analysis.gen_partial[5].entry_q[64]$_DFF_P_/SI  (data)
   182.13 ^ u_analysis.gen_partial[5].entry_q[64]$_DFF_P_/CLK (capture, late)
    10.00     clock uncertainty
   -10.44     clock reconvergence pessimism
     7.57     library hold time
   -12.13     slack (VIOLATED)

The SRAM inputs (332 ends) need about 53 ps of hold and their clock came
6 to 12 ps after the register mean at FF, so each missed by 58 to 65 ps.
The port ends are the inputs with 0 ps of hold-side delay, about 30 ps
short at FF. The repair also padded with a 5 ps margin that the sign-off
aim already holds (2,281 of the 6,437 ends met hold and missed only the
margin), and with buffers where delay cells give twice the delay for the
same area.

Right after the tree, setup missed by up to 475 ps at six SATD clock gate
enables. The tree builder moves each gate to its registers, up to 64 um
from the logic that makes its enable, and that logic's x1 gates then drove
9 to 12 fF of wire. The repair behind the tree then sized the whole design
(3,711 cells).

Runs on the placement of final_6
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``tree_cells``
     - no margin, delay cells for hold, chains as before
     - 6,651 hold buffers behind the tree, against 9,095 with buffers and
       9,420 in ``final_6``: the chains still cost most of them
   * - ``tree_order_1``
     - chains stitched again after the tree, depth first through it, each
       leaf's flops together, the later branch first
     - shift hops missing hold at FF from 3,224 to 79; but 284 hops over
       20 um (40.7 mm of chain wire against 22.1), and 312 ends missed
       setup by up to 660 ps, because a hop's wire loads its flop's
       functional net and the chain ends lay far from their ports
   * - ``tree_order_2``
     - branches within 3 ps taken nearest first
     - 141 hops over 20 um, 32.4 mm of chain wire; the setup misses were
       the tree's own again
   * - ``enable_move``
     - the logic that feeds only clock gate enables moved after its gates
     - worst enable -117 ps, but 32 ends of ``read_select_q`` now missed
       by up to 162 ps, because the logic before the moved cells drove the
       long wires instead; dropped
   * - ``enable_buffer``
     - a ``BUFx4f`` beside the driver of each enable 15 um or more from
       its gate (59 gates), long hops buffered beside their first flop
     - 3 ends missed setup after the tree, all of them scan outputs
   * - ``scan_ports``
     - buffers every 40 um from each chain's last flop to its port, and
       each chain turned about the flop nearest its ports, preferring few
       loads
     - no end missed setup after the tree (+9.8 ps at SS)
   * - ``sram_levels``
     - SRAM clocks hung three or four levels above the nearest leaf
     - three levels: SRAM hold ends down to 187 at -11.5 ps, setup into
       the SRAMs over 200 ps; four levels cleared most of them but hung the
       SRAMs on the tree's first trunks and took 10 ps of setup behind the
       tree; three kept
   * - ``repair_options``
     - setup repair behind the tree on the cells of near-missing paths
       only, hold padding on missing ends only
     - 10 cells resized behind the tree (12,863 with the whole design
       sized), hold buffers behind the tree from 1,045 to 571
   * - ``t1``
     - all of the above, routed and signed off (no record)
     - SIGNOFF FAIL on the record alone (cell area 10,793 um2 against the
       recorded 11,602); every other check passed, with 1,201 hold buffers
       (port 441, scan 57, functional 703), 63,154 placed cells and 60.0 mW

Run ``t1``'s sign-off read setup +87.3 ps at SS and hold +25.8 ps at SS and
+6.0 ps at FF (release 1.0: +71.9, +32.1 and +10.1). The flow's own final
reading of hold at FF was -2.7 ps, as it was -2.1 ps on ``final_6``: the
repairs time hold with the sign-off aim's early edges, which are harder
than the sign-off's own.

Global routing with the residual pin fix
----------------------------------------

The residual pins and SATD tiers of run record *Residual pins and the SATD
band* closed global routing of release 1.0's netlist with no overflow. With
the scan order stage and the new repairs, the first routes also closed with
none, but the tightest gcells, in the SATD adder columns, ran at 115% of
what detailed routing can fill, and the repairs after them tipped a few M2
edges over:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after repair
   * - ``route_1``
     - the two fixes merged
     - 3, at (112.9, 8.0) um, among full adders and 135 hold cells
   * - ``route_few``
     - setup repair on the routes on failing paths only (6 cells resized,
       3,425 before)
     - 2
   * - ``route_pad``
     - a site free on each side of the hold cells, at global route only
     - 0, but 1 once the same padding ran behind the tree too
   * - ``route_fa``
     - a site of padding right of every full adder in global placement
     - 2, at another place in the band (115%)
   * - ``route_target``
     - the placer's routability pass aimed at 80% of capacity (0.9 is the
       default under the sign-off aim)
     - 0, tightest gcell 107%, 0.2% of the die above 100%

The overflow moved between places in the band from run to run, so the
last run gained room for the whole band rather than for one spot, and it
was kept with the padding and the narrower setup repair.

Run final_7
-----------

A clean checkout of commit aefc604, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS="--record -j 8"`` (8 threads, the Makefile's default)
to SIGNOFF PASS: 29 checks with the lock, the outline goal and all ten
planted faults, and the project's own checks. The layout is the one of the
main build folder, every stage's DEF the same. A first clean checkout, of
commit a1261cc, was stopped during its sign-off: the decision unit's change
had shrunk the core with the netlist, and commit 1706302 keeps the outline
of release 1.0 instead.

::

   PASS  equiv        6 of 6 items passed, 339 s
   PASS  slack        36 of 36 items passed, 731 s
   PASS  power        4 of 4 items passed, 767 s
   PASS  ir           2 of 2 items passed, 1037 s
   PASS  gatesim      24 of 24 items passed, 1067 s
   PASS  drc          3 of 3 items passed, 1073 s
   PASS  mutants      2 of 2 items passed, 1260 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 215 s
   SIGNOFF PASS kpse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_6`` (commit 536e531)
     - ``final_7`` (commit aefc604)
   * - Hold buffers (own hold report, final netlist)
     - 11,199: 945 port, 6,715 scan, 3,539 functional
     - 806: 288 port, 35 scan, 483 functional
   * - Hold ends after the tree, FF (margin 0)
     - 4,183: 318 port, 3,224 scan, 641 functional
     - 756: 310 port, 28 scan, 418 functional
   * - Setup behind the tree (after the scan order stage in ``final_7``)
     - -475 ps at 6 ends, 3,711 cells resized
     - -21.5 ps at 3 ends, 17 cells resized
   * - Placed cells
     - 72,969
     - 60,117
   * - Standard-cell area
     - 11,602 um2
     - 10,523 um2
   * - Power at TT, steady state of the workload
     - 60.9 mW
     - 56.6 mW
   * - Setup at SS, hold at SS / FF
     - +71.9 ps, +32.1 / +10.1 ps
     - +80.1 ps, +27.2 / +7.1 ps
   * - Global routing overflow, first routes / after repair
     - 114 / 10 (rebuild of 1.0 in run ``base``)
     - 0 / 0
   * - Static drop VSS / VDD
     - 1.82% / 1.31%
     - 1.45% / 1.29%
   * - Clock skew at the registers, SS / FF (own clock report)
     - 36.9 / 24.7 ps
     - 20.3 / 12.4 ps
   * - ``bench_ctu_cycles``
     - 6,960
     - 6,960

The hold figures come from ``make hold-report`` on the main build folder,
whose layout is the clean checkout's, stage by stage (``HOLD_STAGE=9_scan``
for the ends, ``HOLD_STAGE=15_eco`` for the buffers)::

   hold buffers 806
   hold buffers port 288
   hold buffers scan 35
   hold buffers functional 483

.. image:: ../doc/layout.png
   :alt: Placement of run final_7

The 11,199 hold buffers fell to 806, and the placed cells by 12,852, more
than the 10,393 buffers removed; the standard-cell area fell by 1,079 um2,
against about 850 um2 of hold buffers removed. Power fell by 4.3 mW: the
hold buffers took 1.1 mW in ``final_6`` and the rest comes from the smaller
clock load and repair. The figures were recorded in ``runs/signoff.csv``.


Release run
-----------

In the same checkout, with the figures just recorded, ``signoff run
signoff/kpse.toml --release`` passed with nothing open::

   PASS  faults       10 of 10 items passed, 227 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS kpse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What was not run
----------------

- The flow's own final reading of hold at FF is -11.5 ps, on analysis-unit
  adder paths whose full-adder arcs the layout stages read with negative
  delays; sign-off reads +7.1 ps. No hold repair runs after routing, so
  sign-off is the only judge of hold there.
- The attempts on the placement of ``final_6`` were judged behind the tree
  and at global route; only ``t1`` and ``final_7`` were signed off.
- No formal proof that the decision unit's change keeps the ports' behaviour:
  the equivalence check of the netlist against the new RTL passed, the
  twelve runs traced the same, and a bounded check of old against new found
  no difference through 12 cycles before it was stopped (verification
  guide).

