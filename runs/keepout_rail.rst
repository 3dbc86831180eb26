Keep-out rail and strap pitch
=============================

The first placement of the RTL in progress (50,009 cells) passed detailed
placement and the floorplan check. A drop estimate at the typical corner then
stopped on the connectivity check of VSS. It found the tap
``TAP_TAPCELL_ROW_349_3_3518`` at (188.298, 97.470) um unconnected, and 18
parts of VSS with 24 cell pins cut off from the main part of the net.

The row just below the keep-out has its top rail on the keep-out's edge. The
routing blockages start there, so the grid left that rail without a single
via under the keep-out, and the 24 cells of that row segment hung off VSS.
The floorplan stage now trims that row as well as those inside the keep-out,
and detailed placement runs ``check_power_grid`` on both nets, so that such a
fault stops the flow.

With the rail mended, the estimate read a drop above the 3% limit:

.. list-table::
   :header-rows: 1

   * - M6 and M7 strap pitch
     - VDD drop
     - VSS drop
   * - 10.8 and 21.6 um
     - 3.61%
     - 4.52%
   * - 5.4 and 21.6 um
     - 2.91%
     - 2.93%
   * - 10.8 and 10.8 um
     - 3.06%
     - 2.95%
   * - 5.4 and 10.8 um
     - 2.57%
     - 2.38%
   * - 5.4 and 10.8 um, M8 at 10.8 um
     - 2.42%
     - 1.92%
   * - M5 at 5.4 um alone
     - 3.37%
     - 4.49%

The grid now has M6 straps every 5.4 um and M7 straps every 10.8 um, and M5
stays at 10.8 um. The M8 step gained little for its cost in tracks.

The estimate is rough. It takes an activity of 0.2 on every net before the
clock tree, so each clock gate drives its registers alone and the worst
drops sit next to the gates in the statistics channel. It uses the layer
values of the router's estimates, not the kit's, and the SRAM powers of
their Liberty files. Sign-off's own drop check, on the routed block with the
workload's activity, is what counts.
