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

Held on LVT, the design had fewer failing endpoints and less total negative
slack, but its worst path grew, from a slice register that drives a long
net and cannot be sized for it (261 ps from clock to output). Setup repair
after the slew and capacitance repair buffers such nets and sizes the logic
around them. The figures are at the slow corner with ideal clocks, under the
functional constraints with 5% variation on every arc and 10% on the SRAMs.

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
   * - ``main_5``, as ``main_4`` on the new netlist
     - 0
     - -274.7
     - -62.0
     - 934
     - 9,098.9

These four runs placed the netlist of 49,650 cells. ``main_5`` placed the
netlist of 49,767 cells that synthesis made after the decision and drain
units changed, and that netlist was already worse at synthesis (-313 ps and
-80.0 ns against -245 ps and -67.6 ns). On it, global placement put a
clock inverter into the ``scan_en`` tree, where the stitching stage took it
for a load of the enable and stopped; the stage now walks clock inverters
like the others. Global placement also built that tree of 3,087 cells in 15
levels, against 597 cells in 11 levels on the first netlist, because the
layout constraints time ``scan_en`` at the functional clock.

In ``main_5`` the placed design has 54,556 cells, 0 global routing overflow,
a worst hold slack of -2.3 ps and a drop estimate of 2.26% on VDD and 2.13%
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
     - ``main_4`` failing, worst (ps)
   * - ``u_satd``
     - 376
     - -261.2
     - -30.3
     - 196, -249.3
   * - ``u_sched.u_prune``
     - 228
     - -173.0
     - -13.9
     - 126, -143.0
   * - ``u_sched.u_accum``
     - 150
     - -119.7
     - -5.3
     - 18, -91.6
   * - ``u_analysis``
     - 56
     - -165.3
     - -3.7
     - 53, -153.6
   * - ``u_sched`` (the rest)
     - 59
     - -194.4
     - -3.7
     - 25, -136.7
   * - ``u_cost``
     - 24
     - -274.7
     - -3.3
     - 21, -189.3
   * - ``u_decide``
     - 32
     - -113.6
     - -1.4
     - 6, -22.5
   * - ``u_drain``
     - 9
     - -60.7
     - -0.5
     - 7, -52.6

The ten worst paths of ``main_5`` lie in the SATD and cost units. Cells
count every cell between the two registers, and the buffers and inverters
among them are mostly repair's:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Buffers and inverters
   * - -274.7
     - ``u_cost.operand_lambda_q[2]``
     - ``u_cost.product_low_high_q[14]``
     - 17
     - 1
   * - -261.2
     - ``u_satd.abs_q[12][1]``
     - ``u_satd.sum4_q[3][17]``
     - 23
     - 5
   * - -260.9
     - ``u_satd.col_partial_q[1][1][0]``
     - ``u_satd.col_coef_q[1][3][15]``
     - 20
     - 3
   * - -260.7
     - ``u_satd.col_partial_q[1][1][0]``
     - ``u_satd.col_coef_q[1][1][14]``
     - 21
     - 5
   * - -260.5
     - ``u_satd.col_partial_q[1][1][0]``
     - ``u_satd.col_coef_q[1][1][16]``
     - 21
     - 4
   * - -258.7
     - ``u_cost.operand_lambda_q[3]``
     - ``u_cost.product_low_high_q[15]``
     - 17
     - 3
   * - -258.6
     - ``u_satd.col_partial_q[1][1][0]``
     - ``u_satd.col_coef_q[1][1][15]``
     - 21
     - 4
   * - -256.5
     - ``u_satd.col_partial_q[0][7][0]``
     - ``u_satd.col_coef_q[0][5][15]``
     - 20
     - 3
   * - -251.0
     - ``u_cost.operand_lambda_q[2]``
     - ``u_cost.product_low_low_q[15]``
     - 18
     - 4
   * - -250.9
     - ``u_satd.col_partial_q[0][1][0]``
     - ``u_satd.col_coef_q[0][3][15]``
     - 20
     - 3

The worst path of each of the other units:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
   * - -194.4
     - ``u_sched.cut_removed_blocks_q[1]``
     - ``u_sched.carry_blocks_q[15]``
     - 19
   * - -173.0
     - ``u_sched.u_prune.var_q[10][2]``
     - ``u_sched.u_prune.child_var_q[3][19]``
     - 25
   * - -165.3
     - ``u_analysis.e3_sq_q[1][0]``
     - ``u_analysis.e4_sq_q[21]``
     - 21
   * - -119.7
     - ``u_sched.u_accum.word_copy_q[0][1]``
     - ``u_sched.u_accum.u_set[4].sum_q[23]``
     - 28
   * - -113.6
     - ``u_decide.open_count_q[0]``
     - ``u_decide.pass_best_margin_q[20]``
     - 17
   * - -60.7
     - ``u_drain.place_depth_q[2]``
     - ``u_drain.level_right_in_q[0]``
     - 18

Each of these is arithmetic that one register stage holds whole: an 8 by 8
product, a sum of four absolute values, two butterfly levels, a three-term
update of the carried block count, a sum of four variances, an accumulation
behind its restart and select multiplexers, and a difference of two values
read from the stack level that the same cycle selects. Synthesis maps the adders as ripple chains of
full adders, so that even the single 22-bit addition into ``e4_sq_q`` takes
21 cells. Placement now costs little against synthesis, so these paths need
another register stage in the RTL, or faster adders from synthesis, and not
a placement change.

What was not checked
--------------------

The ``supply_pins`` item was not shown failing on a copy, because a DEF
connects every supply pin of its wildcard nets when it is read. Hold means
little before the clock tree. The drop estimate is rough (see *Keep-out rail
and strap pitch*), and it read 2.95% on VSS in ``main_4``, close to the 3%
limit, so sign-off's drop check on the routed block decides. Nothing was
routed, so no DRC count exists.
