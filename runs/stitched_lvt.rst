Stitched placement on LVT flip-flops
====================================

The netlist of 49,650 cells (13,105 flip-flops and 71 clock gates) went
through every stage to detailed placement with the scan chains stitched.
The stitching stage had not run before: make called a script named after
the stage, ``flow/6_stitch.tcl``, which does not exist. Each stage now runs
the first script of its inputs. The chains came out as planned::

   scan: chain 0 on clk, 1611 flops, inverting, about 2597 um of wire
   scan: chain 8 on reg_clk, 218 flops, non-inverting, about 787 um of wire
   scan: 5 synchronizer pairs kept together off the chain ends, 13105 tie cells removed

The floorplan check traced no chain on this layout, because it followed the
first buffer on each flop's output, usually functional logic. It now follows
the scan inputs and reports 9 of 9 chains and 13,105 of 13,105 flops.

Threshold voltage
-----------------

Synthesis maps every flip-flop to LVT, and the scan swap keeps the flavour,
but timing-driven global placement turned most of them into their RVT
twins. With the RVT flip-flops, latches and clock gates on the don't-use
list of global placement and repair, all of them stay LVT::

   FAIL lvt_sequential: 8241 of 13176 not LVT (8241 R)          before
   PASS lvt_sequential: all 13176 flip-flops and clock gates LVT  after

The placement checks now fail the flow on any sequential cell that is not
LVT (item ``sequential_vt``), so the fault can no longer pass unseen.

Setup repair
------------

Held on LVT, the design had fewer failing endpoints and less total
negative slack, but its worst path grew, from a slice register that drives
a long net and cannot be sized for it (261 ps from clock to output). Setup repair
after the slew and capacitance repair buffers such nets and sizes the logic
around them. The figures are at the slow corner with ideal clocks, under
the functional constraints with 5% variation on every arc and 10% on the
SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - RVT sequential cells
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cell area (um2)
   * - ``stitch_rvt``, RVT flip-flops allowed
     - 8,241
     - -361.8
     - -76.8
     - 971
     - 9,081.0
   * - ``main_3``, LVT held
     - 0
     - -447.1
     - -45.1
     - 585
     - 9,056.9
   * - ``main_4``, LVT held, setup repaired
     - 0
     - -249.3
     - -27.8
     - 452
     - 9,156.5

In ``main_4`` the placed design has 54,624 cells, 0 global routing overflow,
a worst hold slack of +2.5 ps and a drop estimate of 2.20% on VDD and 2.95%
on VSS. The floorplan, slice, scan, threshold voltage and placement checks
pass, and an early sign-off run on its DEF passed its lock, tap, SDC,
constraint and exception checks (5 of 5 groups).

Timing by unit
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
     - TNS (ns)
   * - ``u_satd``
     - 196
     - -249.3
     - -16.4
   * - ``u_sched.u_prune``
     - 126
     - -143.0
     - -4.5
   * - ``u_analysis``
     - 53
     - -153.6
     - -2.7
   * - ``u_cost``
     - 21
     - -189.3
     - -1.9
   * - ``u_sched`` (the rest)
     - 25
     - -136.7
     - -1.4
   * - ``u_sched.u_accum``
     - 18
     - -91.6
     - -0.4
   * - ``u_drain``
     - 7
     - -52.6
     - -0.3
   * - ``u_decide``
     - 6
     - -22.5
     - -0.1

Repair goes by the worst endpoint, so ``u_cost``, ``u_analysis`` and
``u_sched.u_accum`` came out worse at their worst than in ``main_3`` while
the totals fell. The ten worst paths all lie in the SATD unit. Cells count
every cell between the two registers, and buffers and inverters among them
are mostly repair's:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Buffers and inverters
   * - -249.3
     - ``u_satd.col_partial_q[1][7][0]``
     - ``u_satd.col_coef_q[1][4][15]``
     - 22
     - 5
   * - -245.7
     - ``u_satd.col_partial_q[1][7][0]``
     - ``u_satd.col_coef_q[1][5][15]``
     - 21
     - 4
   * - -234.5
     - ``u_satd.col_partial_q[1][7][0]``
     - ``u_satd.col_coef_q[1][7][15]``
     - 22
     - 5
   * - -220.8
     - ``u_satd.col_partial_q[1][3][0]``
     - ``u_satd.col_coef_q[1][3][15]``
     - 22
     - 5
   * - -211.7
     - ``u_satd.col_partial_q[0][4][0]``
     - ``u_satd.col_coef_q[0][4][15]``
     - 20
     - 2
   * - -210.5
     - ``u_satd.abs_q[8][1]``
     - ``u_satd.sum4_q[2][17]``
     - 21
     - 2
   * - -209.2
     - ``u_satd.col_partial_q[1][2][0]``
     - ``u_satd.col_coef_q[1][1][15]``
     - 21
     - 3
   * - -205.5
     - ``u_satd.abs_q[1][2]``
     - ``u_satd.sum4_q[0][17]``
     - 22
     - 4
   * - -205.5
     - ``u_satd.col_partial_q[0][0][0]``
     - ``u_satd.col_coef_q[0][2][15]``
     - 21
     - 4
   * - -203.8
     - ``u_satd.col_partial_q[1][7][0]``
     - ``u_satd.col_coef_q[1][5][16]``
     - 20
     - 3

The worst path is a carry chain of twelve full adders and four majority
cells through the second and third column butterflies, which one cycle
holds together::

   u_satd.col_partial_q[1][7][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     57.0
   _069370_/CON (FAx1_ASAP7_75t_R) ... _069382_/CON (FAx1_ASAP7_75t_R)   841.4
   u_satd.col_coef_q[1][4][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)       1190.2
                                                                 -249.3   slack (VIOLATED)

The worst path of each of the other units:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
   * - -189.3
     - ``u_cost.operand_lambda_q[9]``
     - ``u_cost.product_high_low_q[15]``
     - 19
   * - -153.6
     - ``u_analysis.b1_sample_q[7][3]``
     - ``u_analysis.e1_square_q[7][17]``
     - 16
   * - -143.0
     - ``u_sched.u_prune.var_q[3][5]``
     - ``u_sched.u_prune.child_var_q[0][18]``
     - 18
   * - -136.7
     - ``u_sched.queued_blocks_q[0]``
     - ``u_sched.queued_blocks_q[15]``
     - 23
   * - -91.6
     - ``u_sched.u_accum.word_copy_q[0][16]``
     - ``u_sched.u_accum.u_set[4].sq_q[33]``
     - 20
   * - -52.6
     - ``u_drain.place_depth_q[2]``
     - ``u_drain.level_right_in_q[2]``
     - 19
   * - -22.5
     - ``u_decide.open_count_q[1]``
     - ``u_decide.pass_best_margin_q[22]``
     - 18

Each of these is arithmetic that one register stage holds whole: two
butterfly levels, a sum of four absolute values, an 8 by 8 product, a
square, a sum of four variances and a three-term update of the queued block
count. Placement now loses little against synthesis (-245 ps), so these
paths need another register stage in the RTL, not a placement change.

What was not checked
--------------------

The ``supply_pins`` item was not shown failing on a copy, because a DEF
connects every supply pin of its wildcard nets when it is read. Hold means
little before the clock tree. The VSS drop estimate of 2.95% lies close to
the 3% limit, and it is rough (see *Keep-out rail and strap pitch*), so
sign-off's drop check on the routed block decides. Nothing was routed, so no
DRC count exists.
