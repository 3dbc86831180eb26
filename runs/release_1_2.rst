Spare cells and hold after routing (release 1.2)
================================================

Release 1.1 (run ``final_7``, commit aefc604) had no spare cells, and its
only ECO stage adds, sizes and moves cells, so a late fix meant new base
masks. Its hold passed by the sign-off's reading alone. Release 1.2 adds
spare cells (stage ``7_spares``), a hold repair on the routed wires (stage
``16_hold``) and a metal-only ECO stage on the spares. This record follows
the runs from the first spare placement to ``final_8``. The hold repair has
its own record (*Hold after routing*), and the ECO stage's dry runs theirs
(*Metal-only ECO dry runs*).

Runs
----

Every run below is a full layout from the synthesized netlist of release
1.1, which no run changed. Power is the sign-off's, at TT over the steady
window of the workload (23,591 to 58,391 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk`` tree buffers
     - Power, of it the clock
     - Setup SS, hold FF (sign-off)
   * - ``final_7`` (aefc604)
     - release 1.1, rebuilt for the power split
     - 706
     - 56.62 mW, 7.27 mW
     - +80.1 ps, +7.1 ps
   * - ``spares_1`` (eaa1a5a)
     - 66 clusters, a clock gate in every fourth, spare clock pins on the
       nearest ungated net
     - 812
     - not run
     - +75.5 ps, +6.6 ps
   * - ``spares_2`` (4504bed)
     - a clock gate in every second cluster and beside the slices (68
       clusters, 43 gates), spare flip-flops on register leaves, hold
       stage on the routed wires
     - 1,312
     - 58.88 mW, 9.45 mW
     - +75.3 ps, +9.1 ps
   * - ``spares_3`` (4504bed, trial)
     - as ``spares_2`` with a gate in every fourth cluster again
     - 812
     - 57.49 mW, 8.02 mW
     - +72.7 ps, +8.3 ps
   * - ``final_8`` (c070497)
     - as ``spares_2`` with the tree's leaf cluster size and span given
     - 692
     - see Run final_8
     - see Run final_8

``spares_1`` came before this session's work and is described in the
specification's spare plan. Its review against the layout found five
points (design review, rows P1 to P5). Two changed the layout: eleven
spare flip-flops in the SATD band and the accumulator array hung on nets
that feed only clock gates, and were clocked 23 to 56 ps early at FF, and
a point of the core lay 46.2 um from the nearest spare clock gate.

``spares_2`` fixed both, and sign-off passed every check but the record,
whose power and cell area had moved (58.9 mW and 10,877 um2 against
56.6 mW and 10,523 um2). The clock tree explained most of it: 500 more
buffers and 2.2 mW more clock power than ``final_7``. The 82 extra spare
cells had changed the placement only slightly, and the spare clock pins are
off the clock while the tree is built, yet the tree builder hung the
design's 85 clock gates one or two levels higher in the tree and then
padded the gated branches behind them. A probe of the two trees counted the
leaf nets behind the gates:

.. list-table::
   :header-rows: 1

   * - Leaf nets behind clock gates
     - ``spares_3`` (812 buffers)
     - ``spares_2`` (1,312 buffers)
   * - Under 8 registers
     - 0
     - 149
   * - 8 to 15 registers
     - 42
     - 266
   * - 16 or more
     - 247
     - 113
   * - Gates whose clock net feeds only gates, at tree level 5 / 6 / 7
     - 0 / 10 / 30
     - 28 / 28 / 1

``spares_3`` put the gates back in every fourth cluster to test the
cause: the tree came back to 812 buffers and the power to 57.49 mW, still
0.9 mW over ``final_7``. The tree builder's leaf clustering follows the
placement unless it is given: with 30 registers alone, ``spares_2``'s
placement took 951 buffers, and with 30 registers and 25 um 1,136. With 40
registers and 40 um it took 692, and ``spares_3``'s placement 690, so the
tree no longer swings with a small change in the placement. The largest
clock slew at a register stays at 43 ps (60 ps allowed at TT), and the
skew that the builder reports at 13.6 ps. ``final_8`` keeps the gate in
every second cluster.

Setup after global routing and repair read -6.5 ps at SS in ``spares_2``
and +0.2 ps in ``final_8``, and the final stage +55.1 ps and +29.5 ps.

Run final_8
-----------

A clean checkout of commit c070497, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS="--record -j 8"`` at the Makefile's 8 threads, in 46
minutes, to SIGNOFF PASS and the project's own checks. Every stage's DEF
is the one of the main build folder. The lock had nothing to compare in
that checkout's folder, so the run reports 28 checks passed against the 29
of ``final_7``; the release run below compared it. The sign-off's lines::

   PASS  equiv        6 of 6 items passed, 343 s
   PASS  slack        36 of 36 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 363 s
   PASS  routing      6 of 6 items passed, 1317 s
   PASS  power        4 of 4 items passed, 1324 s
   PASS  ir           2 of 2 items passed, 1516 s
   PASS  gatesim      24 of 24 items passed, 1668 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  mutants      2 of 2 items passed, 1881 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 438 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kpse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The project's spare check on the final DEF (``make check-spares``)::

   PASS spare_cells: 1301 spares in 68 clusters and 340 ties
   PASS spare_flop_leaf: all 68 spare flip-flops on nets that clock registers
   PASS spare_flop_clock: all 68 spare flip-flops clocked from clk, none on a chain
   PASS spare_unchanged: the 1301 spares and 340 ties of build/pnr/main/7_spares.def stand as placed, same masters
   68472 placeable points, sampled at most 1.0 um apart along every row
   PASS spare_reach fa: worst point (180.74, 48.20) lies 17.17 um from the nearest of 85 free spares (limit 20)
   PASS spare_reach ao32: worst point (180.74, 48.20) lies 17.77 um from the nearest of 85 free spares (limit 20)
   PASS spare_reach dff: worst point (180.74, 49.01) lies 17.58 um from the nearest of 68 free spares (limit 40)
   PASS spare_reach icg: worst point (24.43, 76.81) lies 32.26 um from the nearest of 43 free spares (limit 40)

Every other combinational function of the mix has its worst point between
16.56 and 17.24 um from a free spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_7`` (release 1.1, commit aefc604)
     - ``final_8`` (release 1.2, commit c070497)
   * - Spare cells, their ties, area
     - none
     - 1,301 in 68 clusters, 340 ties, 173.6 um2
   * - Starting utilization (own floorplan check)
     - 52.51%
     - 53.23%
   * - Placed cells
     - 60,117
     - 61,979
   * - Standard-cell area
     - 10,523.1 um2
     - 10,713.8 um2
   * - Setup at SS, sign-off (func)
     - +80.1 ps
     - +88.5 ps
   * - Hold at SS / TT / FF, sign-off (func and shift alike)
     - +27.2 / +14.0 / +7.1 ps
     - +29.8 / +16.3 / +8.7 ps
   * - Flow's final setup at SS, hold at SS / FF
     - +43.1 ps, -0.6 / -11.5 ps (``14_final``)
     - +29.5 ps, +16.4 / +3.3 ps (``16_hold``)
   * - Hold at FF, timing-model session (no driving cells)
     - -1.92 ps
     - +8.02 ps
   * - Hold buffers (own hold report, final netlist): all, port, scan,
       functional
     - 806, 288, 35, 483
     - 1,058, 227, 78, 753
   * - Hold ends after the tree, FF (margin 0): all, port, scan, functional
     - 756, 310, 28, 418
     - 812, 321, 41, 450
   * - ``clk`` tree buffers
     - 706
     - 692
   * - Clock skew at the registers, SS / FF (own clock report)
     - 20.3 / 12.4 ps
     - 24.4 / 14.9 ps
   * - Power at TT, steady state (23,591 to 58,391 ns), of it the clock
     - 56.62 mW, 7.27 mW
     - 56.44 mW, 6.97 mW
   * - Static drop VSS / VDD
     - 1.45% / 1.29%
     - 1.41% / 1.29%
   * - Global routing overflow, first routes / after repair
     - 0 / 0
     - 0 / 0
   * - Wire length
     - 437,074 um
     - 437,452 um
   * - ``bench_ctu_cycles``
     - 6,960
     - 6,960

.. image:: ../doc/layout.png
   :alt: Placement of run final_8, spare cells in cyan

The picture is the placement of ``final_8`` with each spare cell marked in
cyan: the checkerboard of clusters over the core, the second sets beside
the SATD and accumulator slices, and, as far as the picture shows, none in
the keep-out or the macro halos (the keep-out check finds no cell there).

Sign-off's setup at SS rose by 8.4 ps and its hold at FF by 1.6 ps. The
flow's own final setup fell from +43.1 to +29.5 ps, and its setup after
global routing and repair stands at +0.2 ps, so the flow keeps less in
hand than in 1.1 while sign-off reads more; the paths behind both figures
were not compared. Power is 0.18 mW under ``final_7``: the clock power fell
by 0.30 mW with 14 fewer tree buffers, and the spares, whose inputs are
tied, add leakage only. The figures are recorded in ``runs/signoff.csv``.

Hold buffers
~~~~~~~~~~~~

Hold takes 252 buffers more than in ``final_7``. ``make hold-report`` on
both layouts, stage by stage (``final_7`` rebuilt from commit aefc604 in a
folder of its own, every stage's DEF as its clean checkout's):

.. list-table::
   :header-rows: 1

   * - Hold buffers after the stage: all, port, scan, functional
     - ``final_7``
     - ``final_8``
   * - ``10_timing`` (repair behind the tree)
     - 645, 287, 29, 329
     - 885, 226, 42, 617
   * - ``11_groute`` (repair after global routing)
     - 806, 288, 35, 483
     - 1,007, 227, 47, 733
   * - ``16_hold`` (repair on the routed wires)
     - no such stage
     - 1,058, 227, 78, 753

The growth is in the repair behind the tree, on functional ends. Their
number at FF hardly changed (418 and 450 after the tree, ``HOLD_STAGE=9_scan``),
but they miss by more: 212 by over 5 ps against 35, and the worst by
26.4 ps against 10.3 ps. Grouped by the unit of the capturing register:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``final_7``: ends, mean slack, mean capture less launch clock
     - ``final_8``: ends, mean slack, mean capture less launch clock
   * - ``u_analysis``
     - 221, -1.8 ps, +3.9 ps
     - 126, -8.8 ps, +12.0 ps
   * - ``u_sched``
     - 17, -2.0 ps, +1.6 ps
     - 104, -7.5 ps, +9.7 ps
   * - ``u_satd``
     - 73, -1.6 ps, +0.4 ps
     - 95, -1.7 ps, +1.3 ps
   * - ``u_queue_mem`` (register file inputs)
     - 13, -3.7 ps
     - 56, -11.9 ps

The pipeline stages of the analysis unit and the scheduler are clocked 10
to 17 ps apart at FF in ``final_8`` (for example ``e2_sum_q`` at 154 to
156 ps and ``e3_sum_q`` at 168 to 170 ps), against 3 to 7 ps in
``final_7``. The leaf clusters of 40 registers and 40 um, which brought
the tree from 1,312 to 692 buffers, put a stage's launch and capture
registers on leaves whose insertion delays part by that much. The repair
pads these ends with delay cells, the smallest of 0.06 um2; at release
1.0's rate (11,199 hold buffers took 1.1 mW) the 252 more would take about
25 uW, an estimate. A tree
that keeps a pipeline stage's registers on leaves of matched delay would
take those buffers back; it was not tried in this release, since it
changes the clock tree of the database on which the ECO dry runs were
made. The trade stands on the probe above: smaller leaf clusters took 951
to 1,136 buffers on ``spares_2``'s placement, and that run's 1,312 buffers
cost 2.2 mW more clock power than ``final_7``, against about 25 uW for the
delay cells.

Release run
-----------

A clean checkout of commit 497a2fb, which adds the ECO stage's merge to
the records above, ran ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from
an empty build folder at 8 threads, in 47 minutes. It rebuilt the layout of
``final_8``, the final DEF identical byte for byte, and passed the release
bars with nothing open; the project's own checks passed after it::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 935 s
   PASS  power        4 of 4 items passed, 1634 s
   PASS  gatesim      24 of 24 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 1739 s
   PASS  mutants      2 of 2 items passed, 2020 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 342 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS kpse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures are those of ``final_8``: setup +88.5 ps at SS, hold +8.7 ps
at FF, 56.44 mW, 61,979 cells and 10,713.8 um2.

``.ci/run`` passed on a fresh clone of commit 3a0ca4e with an empty home
folder in 14 minutes, the tests of the base-layer check and of the DEF net
comparison among its placement checks.

What was not run
----------------

- No tree that keeps a pipeline stage's registers on leaves of matched
  delay was tried, so the 252 more hold buffers stand (section Hold
  buffers).
- The paths behind the flow's lower setup reading (+29.5 ps at SS against
  +43.1 ps in ``final_7``, and +0.2 ps after global routing and repair)
  were not compared with those of ``final_7``.
- ``spares_1`` and ``spares_3`` were not run through the full sign-off;
  ``spares_3`` was a trial whose change was not committed.
- No dry-run ECO change went through the full sign-off, the testbench on
  its netlist or the scan check (run record *Metal-only ECO dry runs*).
- As in release 1.1: no chip-level grid, no parent-level routing to the
  block's pins, no pattern generation.
