Slice registers freed before detailed placement
===============================================

The slice script fixes the registers of the accumulator array and of the SATD
pipeline in their slots before global placement. In this run, on a stand-in
netlist of 44,000 cells with 3,506 slice registers, the repair stage set them
back to placed, so that repair could size them and detailed placement could
legalize them. The slice check then failed::

   3506 slice registers, largest shift 18 sites across and 2 rows up or down
     u_sched\/u_accum\/word_q\[0\]\[5\]$_DFF_P_: 7 sites, 0 rows from its slot
   FAIL slices: 1625 registers off their slots

Repair had grown some registers (the statistics word copies drive every node
set) and added buffers beside the columns, and detailed placement made room
by pushing whole runs of registers sideways.

The registers now stay fixed from the slice stage through detailed
placement. Repair buffers their heavy nets in place of sizing them. With the
same netlist the check passed:

.. list-table::
   :header-rows: 1

   * - Slice registers
     - Off their slots
     - Largest shift
   * - freed after global placement
     - 1,625 of 3,506
     - 18 sites, 2 rows
   * - fixed through detailed placement
     - 0 of 3,506
     - 0

Timing of the stand-in netlist was not compared, because its logic is not
the design's.
