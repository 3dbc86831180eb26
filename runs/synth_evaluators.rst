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

Not checked
-----------

The runs were not placed, so the counts hold no repair buffers, clock tree or
scan cells, and the slack is no layout figure. The RTL of 4493a8a was the
newest committed RTL. Units whose edits were still in progress in the
working tree at the time (``kpse_eval``, ``kpse_prune``, ``kpse_cost``,
``kpse_decide``, ``kpse_satd``) were taken as committed.
