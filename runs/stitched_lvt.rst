Stitched placement on LVT flip-flops
====================================

The netlist of 49,650 cells (13,105 flip-flops and 71 clock gates) went
through every stage to detailed placement with the scan chains stitched. The
stitching stage had not run before, because make called a script named after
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
     - Netlist cells
     - RVT sequential cells
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cell area (um2)
   * - ``stitch_rvt``, RVT flip-flops allowed
     - 49,650
     - 8,241
     - -361.8
     - -76.8
     - 971
     - 9,081.0
   * - ``main_3``, LVT held
     - 49,650
     - 0
     - -447.1
     - -45.1
     - 585
     - 9,056.9
   * - ``main_4``, LVT held, setup repaired
     - 49,650
     - 0
     - -249.3
     - -27.8
     - 452
     - 9,156.5
   * - ``main_5``, decision and drain changed
     - 49,767
     - 0
     - -274.7
     - -62.0
     - 934
     - 9,098.9
   * - ``main_6``, analysis changed
     - 49,465
     - 0
     - -289.7
     - -28.2
     - 370
     - 9,031.1
   * - ``main_7``, scheduler changed
     - 49,587
     - 0
     - -142.7
     - -10.6
     - 290
     - 9,125.1
   * - ``main_8``, SATD and scheduler changed
     - 50,742
     - 0
     - -261.5
     - -49.3
     - 800
     - 9,366.9

The RTL moved four times while the flow was mended, and synthesis was run
again each time, so the last four runs place new netlists with the same
flow. For ``main_8`` the netlist was copied out of the synthesis folder
first, so that no later synthesis could change it under the run. On the
netlist of ``main_5``, global placement put a clock inverter into the
``scan_en`` tree, where the stitching stage took it for a load of the enable
and stopped. The stage now walks clock inverters like the others. Global
placement builds that tree of 2,700 to 3,600 cells on the later netlists,
against 597 cells on the first, because the layout constraints time
``scan_en`` at the functional clock.

In ``main_8`` the netlist has 13,445 flip-flops and 70 clock gates, and the
placed design has 55,950 cells, a utilization of 52.89% at the floorplan on
a core of 189.65 x 118.53 um, 0 global routing overflow and a worst hold
slack of -8.6 ps. The floorplan, slice, scan, threshold voltage and
placement checks pass, and an early sign-off run on its DEF passed its
lock, tap, SDC, constraint and exception checks (5 of 5 groups).

Timing by unit
--------------

The worst slack of each unit in the earlier runs shows which paths stay
short whatever the netlist and the placement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
     - TNS (ns)
     - Worst in ``main_4`` to ``main_7`` (ps)
   * - ``u_satd``
     - 315
     - -226.1
     - -25.3
     - -249, -261, -290, -143
   * - ``u_sched.u_prune``
     - 209
     - -146.4
     - -10.6
     - -143, -173, -84, -100
   * - ``u_cost``
     - 29
     - -261.5
     - -4.5
     - -189, -275, -279, -59
   * - ``u_sched`` (the rest)
     - 144
     - -151.4
     - -4.3
     - -137, -194, -191, -93
   * - ``u_analysis``
     - 37
     - -164.8
     - -2.6
     - -154, -165, -109, -74
   * - ``u_decide``
     - 23
     - -127.4
     - -1.2
     - -23, -114, -103, -10
   * - ``u_sched.u_accum``
     - 43
     - -51.6
     - -0.8
     - -92, -120, -29, -10
   * - ``u_drain``
     - 0
     - met
     - 0.0
     - -53, -61, -38, -9

The ten worst paths of ``main_8``. Cells count every cell between the two
registers, and the buffers and inverters among them are mostly repair's:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Buffers and inverters
   * - -261.5
     - ``u_cost.operand_lambda_q[3]``
     - ``u_cost.product_low_high_q[14]``
     - 16
     - 1
   * - -258.8
     - ``u_cost.operand_lambda_q[3]``
     - ``u_cost.product_low_low_q[14]``
     - 16
     - 1
   * - -258.6
     - ``u_cost.operand_lambda_q[11]``
     - ``u_cost.product_high_high_q[14]``
     - 15
     - 0
   * - -256.4
     - ``u_cost.operand_lambda_q[3]``
     - ``u_cost.product_low_low_q[15]``
     - 17
     - 2
   * - -249.3
     - ``u_cost.operand_lambda_q[3]``
     - ``u_cost.product_low_high_q[15]``
     - 17
     - 2
   * - -234.3
     - ``u_cost.operand_lambda_q[11]``
     - ``u_cost.product_high_high_q[13]``
     - 14
     - 0
   * - -231.5
     - ``u_cost.operand_lambda_q[11]``
     - ``u_cost.product_high_high_q[15]``
     - 16
     - 1
   * - -226.1
     - ``u_satd.read_select_q[2]``
     - ``u_satd.col_partial_q[0][0][2][6]``
     - 16
     - 6
   * - -225.2
     - ``u_cost.operand_lambda_q[3]``
     - ``u_cost.product_low_high_q[12]``
     - 14
     - 1
   * - -214.8
     - ``u_cost.product_high_low_q[0]``
     - ``u_cost.partial_middle_q[15]``
     - 19
     - 2

The worst path of each of the other units:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
   * - -164.8
     - ``u_analysis.b1_sample_q[7][1]``
     - ``u_analysis.e1_square_q[7][19]``
     - 18
   * - -151.4
     - ``u_sched.u_prune.mask_valid_q``
     - ``u_sched.queued_blocks_q[15]``
     - 20
   * - -146.4
     - ``u_sched.u_prune.var_q[14][3]``
     - ``u_sched.u_prune.child_var_q[4][18]``
     - 25
   * - -127.4
     - ``u_decide.open_count_q[1]``
     - ``u_decide.pass_own_margin_q[22]``
     - 17
   * - -51.6
     - ``u_sched.u_accum.select_q[9]``
     - ``u_sched.u_accum.u_set[9].sq_q[33]``
     - 19

Every path here is arithmetic that one register stage holds whole, and the
SATD, cost, prune, analysis and scheduler units miss in every run. The cost
unit's 8 by 8 products (``operand_lambda_q`` to ``product_*_q``) missed by
189 to 279 ps in four runs out of five. In ``main_7`` they missed by only 59
ps with the same cost RTL, so the placement moves them, but no run met them.
The prune unit's sum of four variances (``var_q`` to ``child_var_q``) misses
by 84 to 173 ps, the scheduler's three-term updates of its block counts
(``queued_blocks_q``, ``carry_blocks_q``) by 93 to 194 ps, and the analysis
unit's squares and sums of squares (``b1_sample_q`` to ``e1_square_q``,
``e3_sq_q`` to ``e4_sq_q``) by 74 to 165 ps. These need another register
stage in the RTL. The SATD unit missed by 143 to 290 ps on its sums of four
(``abs_q`` to ``sum4_q``) and its column butterflies (``col_partial_q`` to
``col_coef_q``). In ``main_8``, on the reworked unit, it misses on the
transpose read and first butterfly (``read_select_q`` to ``col_partial_q``).
The decision unit missed by 103 to 127 ps in three runs, on its margins (a
difference of two values read from the stack level that the same cycle
selects) and on the abandonment test that follows them. Synthesis maps the
adders as ripple chains of full adders, so that even the single 22-bit
addition into ``e4_sq_q`` took 21 cells in ``main_6``, and faster adders
from synthesis would shorten every one of these paths.

What was not checked
--------------------

The ``supply_pins`` item was not shown failing on a copy, because a DEF
connects every supply pin of its wildcard nets when it is read. Hold means
little before the clock tree. The drop estimate is rough (see *Keep-out rail
and strap pitch*), and it read 2.73% on VDD and 3.95% on VSS in ``main_8``.
The worst VSS drop lies at the SATD column clock gate
``u_satd.u_column_gate.u_icg`` (175.4 um, 25.7 um), and the worst VDD drop
of ``main_6`` (3.83%) lay next to the clock gate
``u_analysis.gen_partial[1].u_gate.u_icg`` west of statistics bank 1. Before
the clock tree each gate drives its registers alone, so the estimate follows
where the gates land, and it stayed between 1.8% and 3.0% in the other runs.
Sign-off's drop check on the routed block decides whether the grid needs
more straps. Nothing was routed, so no DRC count exists.
