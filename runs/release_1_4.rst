Release 1.4: the tall derivative
================================

Release 1.4 adds ``kpse_tall``, the 1.0 GHz grade's netlist, clocks, port
budgets, SRAMs and spare plan laid out for a slot about 1:1.6 taller than
wide, with the request and residual pins on the east edge and the tree pins
on the south edge (*Kolkwitzia-PSE specification*, section Tall
derivative). The stage scripts are those of the grades. The derivative
differs in its settings (``flow/grade_kpse_tall.tcl``), its pin order
(``flow/kpse_tall.pins``) and three named rules of the common scripts: the
queue placed by a share of the width, an accumulator region of given height
under the banks, and an SATD band whose first column stands at its east
end. Its layout, run ``tall_1``, was built with the files of commit 603633a.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
   * - ``tall_1``, first start
     - The slice stage stopped on ``no row for
       u_sched.u_accum.word_copy_q[0][0] at 5.4 76.65``. The region under
       the banks took its top from the banks' bottom edge, which the 84 um
       banks put 0.24 um off the row grid. The top is now snapped to a row
       (commit 603633a, design review T1).
   * - ``tall_1``
     - Placed at +51.6 ps (the 1.0 GHz grade +64.9 ps), no overflow on the
       first global route, routed with no DRC marker, 27 hold cells after
       routing. SIGNOFF PASS ``kpse_tall`` with ``--record``, the own checks
       passed, the flow's final reading at SS +53.4 ps setup and at FF
       +4.4 ps hold.
   * - ``rebuild_13``
     - The 1.0 GHz and 1.2 GHz grades rebuilt from empty build folders with
       the scripts of commit 603633a: both final DEFs are identical byte for
       byte to those of ``final_9`` (988e66b8) and ``grade_3`` (258209e8),
       so neither needed a new layout.

The first start and ``tall_1`` had the same settings; the review of the
plan (design review, rows T1 to T8) read the layout of ``tall_1`` and found
nothing that missed a target, so no second layout was made. Its findings
on the residual bus (T3), the straps at the east edge (T4) and the clock
tree (T6) are listed as open.

Floorplan
---------

The core was sized from the netlist at 53% and 1:1.6 (height over width
1.601), and the macros, slices and spares fell where the plan put them::

  core: 122.256 x 195.750 um (725 rows of 2264 sites), aspect 0.625, taps about 160.3 um2
  macro u_stats_mem.u_bank0 (fakeram_256x128) MY at 32.400 114.720 to 49.120 198.720
  macro u_stats_mem.u_bank1 (fakeram_256x128) R0 at 69.552 114.720 to 86.272 198.720
  macro u_record_mem.u_bank0 (fakeram7_256x32) R0 at 94.176 37.488 to 102.536 79.488
  macro u_record_mem.u_bank1 (fakeram7_256x32) R0 at 113.616 37.488 to 121.976 79.488
  macro u_queue_mem.u_regfile (fakeregfile_128x64) R0 at 105.840 100.800 to 114.200 134.400
  slices: accumulators, 40 columns in 1 tiers, 2.160 um apart, a bit every 3 rows
  slices: SATD, 177 columns in 4 tiers, 1.728 um apart, a bit every 1 rows
  spares: 1580 cells in 63 clusters, 166.4 um2, 1.63% of the 10204.8 um2 of standard cells,
          19 with a second set, 328 ties, 63 flip-flops, 41 clock gates, lattice 8 by 13 at 15.28 x 15.06 um

The floorplan check passed with 53.44% starting utilization, height over
width 1.601, a 24.30 um keep-out with nothing inside, every pin on its edge
in file order, and the macros in their orientations. The picture is
``doc/layout_tall.png``.

Routing
-------

Global routing had no overflow after the router's own iterations on the
first routes and none after repair, so the congestion map decided nothing.
The first routes overflowed on 1,588 gcell edges before those iterations
(1,108 in ``final_9``). The tightest gcell after repair lies where the
residual bus enters the band's first tier::

  Tightest area (111.7, 14.8) (114.0, 17.1) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.

``final_9`` reads 104% in its band. The bus runs 58.6 um at most and
6.4 mm in all against 39.7 um and 1.8 mm (design review T3).

Worst paths
-----------

The worst setup end at SS is the drain's output register behind
``tree_tready``, whose OR3 fans out to the 27 registers of the drain unit
beside the tree pins::

  0.7502 ^ input external delay
  0.8058 ^ input6599/Y (BUFx3_ASAP7_75t_L)
  0.9944 v _068094_/Y (OR3x4_ASAP7_75t_L)      fanout 27, 21.1 fF
  1.1439 ^ u_drain.tree_tdata[31]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
  slack +53.8 ps

In ``final_9`` the same path keeps +66.7 ps. The worst hold ends at FF,
+4.4 ps, are shift registers of the analysis unit
(``u_analysis.gen_partial[13].entry_q[8]`` to
``u_analysis.gen_partial[11].entry_q[49]``), as in the grades.

Figures beside the 1.0 GHz grade
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_9`` (1.0 GHz)
     - ``tall_1``
   * - Setup at SS, sign-off; final reading
     - +63.8 ps; +64.4 ps
     - +53.8 ps; +53.4 ps
   * - Hold at SS and FF, sign-off
     - +21.2, +5.0 ps
     - +12.0, +4.4 ps
   * - Power at TT, steady window; clock
     - 56.88 mW; 7.55 mW
     - 57.76 mW; 8.21 mW
   * - Static drop
     - 1.38% VSS, 1.29% VDD
     - 1.51% VSS, 1.51% VDD
   * - Leakage, TT and SS
     - 0.697, 1.161 mW
     - 0.697, 1.163 mW
   * - Clock at the registers, SS (skew, mean); FF skew
     - 21.0 ps, 297 ps; 13.3 ps
     - 21.0 ps, 278 ps; 16.5 ps
   * - Port registers from the mean
     - 10.1 ps
     - 8.7 ps
   * - Hold buffers (port, scan hop, functional)
     - 201 (187, 8, 6)
     - 182 (152, 16, 14)
   * - Cells, standard-cell area
     - 61,151, 10,629 um2
     - 62,066, 10,692 um2
   * - Scan chain wire, nine chains
     - about 32,900 um
     - about 33,400 um
   * - Die
     - 200.448 x 127.440 um, 25,545 um2
     - 126.576 x 200.880 um, 25,427 um2
   * - Tightest gcell after repair
     - 104%
     - 107%
   * - ``bench_ctu_cycles``
     - 6,960
     - 6,960

Release runs
------------

Three clean checkouts of commit 60c251e, each with an empty build folder
and its own, were built beside the lock on one machine at the same time
(run ``release_1_4``), with ``make signoff SIGNOFF_FLAGS="--release -j 7"``,
``make GRADE=kpse_1200 signoff SIGNOFF_FLAGS="--release -j 6"`` and ``make
GRADE=kpse_tall signoff SIGNOFF_FLAGS="--release -j 7"``, each layout at the
default 8 threads. Each gave SIGNOFF PASS with the release bars, and the
flow's final reading and the project's own checks passed after it, the clock
report on ``16_hold`` included::

  SIGNOFF PASS kpse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kpse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kpse_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  faults       10 of 10 items passed        (each of the three)
  PASS  record       32 of 32 items passed        (each of the three)
  own checks passed                               (each of the three)

Each took 28 to 31 minutes from the empty folder. The final DEFs' SHA-256
sums begin 988e66b8 (1.0 GHz, as ``final_9``), 258209e8 (1.2 GHz, as
``grade_3``) and 6dc6954b (``kpse_tall``; ``tall_1``'s sum was not kept,
and the record check holds its 32 figures within 2%). The derivative's
figures came out as in ``tall_1``: setup +53.8 ps at SS (``tree_tready``
to ``u_drain.tree_tdata[31]``), hold +12.0 ps at SS (``scan_in[4]`` into
an accumulator register's scan input) and +4.4 ps at FF, 57.76 mW, drop
1.51% on each rail, ``scan_en`` +5.20 ns in the shift mode at SS, 6,960
cycles a CTU; the final reading gave setup +53.4 ps at SS and hold +11.5 ps
at SS and +4.4 ps at FF. The derivative's clock report::

  clock    corner   sinks   min_ps  mean_ps   max_ps skew_ps  ports  port_off
  clk      slow    15449    266.7    277.8    287.8    21.0    485      +7.9
  clk      fast    15449    156.6    164.4    173.1    16.5    485      +8.7
  reg_clk  slow      218    113.0    114.0    114.7     1.7     44      -0.9

``make GRADE=kpse_tall correlate`` on the same build compared the flow's
final reading with sign-off's over the 100 worst ends::

  correlation: 100 max ends, sign-off worst 53.8 ps, flow worst 54.0 ps
    flow minus sign-off: mean 0.0 min -0.1 max 0.3 ps
  correlation: 101 min ends, sign-off worst 4.4 ps, flow worst 4.4 ps
    flow minus sign-off: mean -0.0 min -0.2 max 0.1 ps
  correlation passed at SS and FF

``make GRADE=kpse_tall views views-check`` on the same build wrote the
derivative's views, each timing model in a session of its own corner, and
passed the views check::

  pins: 136 west, 19 north, 229 east, 67 south, table in build/kpse_tall/pnr/views/kpse_pins.tsv
  lef: 451 pins checked against flow/kpse_tall.pins
  parent: die 187.056 by 260.820, block 126.576 by 200.880
  parent: layout in build/kpse_tall/views_check, 0 failed
  views check passed

Continuous integration (``.ci/run``) passed on a fresh clone of 60c251e
with an empty home folder in 7 minutes 8 seconds on the same machine, the
lock checked for all three configurations and the derivative placed with
its checks (45 passed, 1 skipped in the layout check tests of each
configuration; the skipped test reads the 1.0 GHz grade's abstract, which CI
does not build).

Not run
-------

The metal-only ECO dry runs were not made on the derivative. The
derivative's abstract is not compared with the grades' (its outline is
another), and no parent floorplan of the chip's tall slot exists beyond the
views check's own.
