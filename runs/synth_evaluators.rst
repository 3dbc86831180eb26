Evaluator count from synthesis
==============================

``EVALUATORS`` sets how many copies of ``kpse_eval`` the prune unit holds,
and the count is chosen from 2 to 5 as the one whose synthesized cell count
comes nearest 50,000. The RTL of commit 4493a8a was synthesized once for each
count, with a copy of the package that differs only in ``EVALUATORS``, and
each count was run with three seeds because the seed alone moves the count by
up to 1,400 cells. You repeat a row with::

   make synth-evaluators SWEEP_COMMIT=4493a8a SYNTH_SEED=0 SWEEP_OUT=build/sweep

The constraints are the functional ones, the Liberty is the slow corner with
LVT flip-flops and clock gates and LVT or RVT logic, no SLVT, and every RTL
register keeps its name. Cells are all cell instances of the netlist, the five
SRAMs included, and the area is that of the standard cells alone (the SRAMs
add 3,715 um2). Buffers and tie cells are 55 to 93 of the cells in every run,
so the logic cells differ from the cells by under 0.2%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Evaluators
     - Cells, seeds 0, 1, 2
     - Cells, mean
     - Registers
     - Area, mean (um2)
     - Worst slack, seed 0 (ps)
   * - 2
     - 49,220, 48,898, 49,214
     - 49,111
     - 12,854
     - 7,672
     - -278.0
   * - 3
     - 49,631, 49,270, 49,639
     - 49,513
     - 12,885
     - 7,727
     - -302.2
   * - 4
     - 50,217, 48,861, 49,952
     - 49,677
     - 12,916
     - 7,786
     - -319.7
   * - 5
     - 49,880, 49,824, 49,895
     - 49,866
     - 12,947
     - 7,793
     - -278.4

An evaluator adds 31 registers and about 57 um2 from 2 to 4. From 4 to 5 the
area grows by only 7 um2, although one evaluator alone takes 46 um2 (below),
so the prune unit's logic around the evaluators must shrink when it issues the
node sets in 3 cycles instead of 4. That was not measured unit by unit. The
worst slack is the synthesis timer's, with ideal clocks and wires by fan-out
alone and before any repair. Its own estimate of the layout calls the
1,000 ps clock met in every run, with 0 to 11 ps to spare::

   Note: [FLOW-040] 49880 cells, 12947 of them registers, area 11508.4; the clock
   of 1000 ps is met with 1 ps to spare, by an estimate of the layout

A run with the units kept apart (``SYNTH_BY_UNIT=1``, 4 evaluators, seed 0)
puts each evaluator at 339 to 344 cells and 46 um2, and the prune unit around
them at 4,547 cells. The units cost 1,576 cells more there than in the flat
netlist.

Recommendation
--------------

Five evaluators come nearest 50,000 cells: 134 below on the mean, and the
nearest of the four counts with seeds 0 and 1 (seed 2 puts 4 evaluators
nearer, 48 below against 105). Five also evaluate the 15 node sets in 3 cycles
instead of 4, so an expanded node takes one scheduler cycle less, for 0.1% of
area more than 4. The recommended setting is ``EVALUATORS = 5``.

Note that the spread between seeds (up to 1,356 cells at 4 evaluators) is
larger than the spread between the counts (755 cells on the means), so the
cell count alone separates the counts only weakly. The area moves little with
the seed and rises with the count at every step.

After the timing changes
------------------------

The changes that followed for timing (carry-save sums in the analysis, cost
and SATD units, accumulator fields split over two cycles, the prune unit and
the decision unit pipelined further) added about 2,300 registers. The same
sweep on commit 4e6acf9 gave:

.. list-table::
   :header-rows: 1

   * - Evaluators
     - Cells, seeds 0, 1, 2
     - Cells, mean
     - Registers
     - Area, mean (um2)
     - Worst slack, seed 0 (ps)
   * - 2
     - 53,174, 52,781, 52,815
     - 52,923
     - 15,029
     - 8,476
     - -208.1
   * - 3
     - 53,543, 53,252, 53,359
     - 53,385
     - 15,101
     - 8,547
     - -216.8
   * - 4
     - 54,039, 53,874, 54,385
     - 54,099
     - 15,173
     - 8,639
     - -208.4
   * - 5
     - 54,498, 54,554, 54,369
     - 54,474
     - 15,245
     - 8,685
     - -208.6

Every count now lies 2,900 to 4,500 cells above 50,000, and 2 evaluators come
nearest. The count still moves the size by only 1,550 cells (2.9%) from 2 to
5, so no setting brings the block back to 50,000, while 2 evaluators take 5
more cycles for each expanded node than 5 (6,870 against 5,590 cycles a CTU by
the specification's Throughput table, 130 below the residual link). The
recommendation therefore stays at ``EVALUATORS = 5``. If the count is to
follow the nearest-50,000 rule as written, it becomes 2, and the bench's
``bench_ctu_cycles`` must then be checked against 8,000 with the prune unit's
new stages included.

Not checked
-----------

The runs were not placed, so the counts hold no repair buffers, clock tree or
scan cells, and the slack is no layout figure. Both sweeps timed the ports
with the synthesis tool's own estimate of the clock tree. Synthesis now times
them from the register edge, which added 389 cells (0.7%) at 5 evaluators on
the RTL of 4e6acf9 with the prune edit below, and should move every count
alike. Each sweep took the RTL as
committed. At 4e6acf9 a further edit of ``kpse_prune`` was still in the
working tree and is not in the second table.
