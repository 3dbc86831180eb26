First placement of the synthesized netlist
==========================================

The synthesized netlist of 49,650 cells (13,105 flip-flops, 7,794 um2 of
cells) went through every stage to detailed placement. The floorplan stage
made a core of 188.35 x 117.72 um, and the taps brought it to 52.73%
utilization. The floorplan check and the slice check passed, with the scan
chains listed as not yet stitched.

In the first run the SATD slices held every register of the unit, the
transpose buffer included: 64 cells of 14 bits, each a column of its own.
The worst path ran from a buffer cell to the column butterfly::

   Startpoint: u_satd.g_coef_row[0].g_coef_col[1].row_coef_q[0][1][3]$_DFF_P_
   Endpoint: u_satd.col_partial_q[1][4][13]$_DFF_P_
        1    9.9  132.7  226.1  226.1 ^ ...row_coef_q[0][1][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                              -428.0   slack (VIOLATED)

The buffer is read by rows and by columns, so no order of columns keeps
both reads short, and a fixed register cannot be sized up for the long net.
The transpose buffer is now left to the placer; the rest of the pipeline
stays in slices (105 columns in two tiers, 2,745 registers in all).

.. list-table::
   :header-rows: 1

   * - Run
     - Slice registers
     - WNS (ps)
     - TNS (ns)
     - Die above 100% of routing
     - Drop VDD, VSS
   * - ``main_1``, transpose in slices
     - 3,641
     - -428.0
     - -93.7
     - 6.4%
     - 2.19%, 1.84%
   * - ``main_2``, transpose placed freely
     - 2,745
     - -349.3
     - -64.7
     - 0.5%
     - 1.83%, 2.43%

Both runs have no global routing overflow. The worst paths of ``main_2``
are logic in the SATD column adders (``col_partial_q`` to ``col_coef_q``),
a chain of some twenty adder and majority cells. Synthesis estimated the
clock at -245 ps, so placement costs about 100 ps on them:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - ``u_satd``
     - 353
     - -349
   * - ``u_sched``
     - 383
     - -223
   * - ``u_drain``
     - 17
     - -146
   * - ``u_decide``
     - 27
     - -119
   * - ``u_analysis``
     - 55
     - -114
   * - ``u_cost``
     - 19
     - -112

Timing is at the slow corner with ideal clocks, 5% variation on every arc
and 10% on the SRAMs, from the functional constraints. Hold reads +4 ps but
means little before the clock tree. Each of the 13,105 flops carries its own
tie cell on SI until the chains are stitched, because repair split shared
ties of 16 loads into one a load anyway; the ties count among the 66,543
cells. The netlist came from RTL that was still being written, so these
figures will move with it. The drop estimate is the rough one of
``keepout_rail.rst``. Nothing was routed, so no DRC count exists. An early
sign-off run on the placed DEF of ``main_2`` passed its lock, tap, SDC,
constraint and exception checks (5 of 5 groups).
