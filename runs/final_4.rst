Closure after the first sign-off: scan_en, shared constraints and the grid
==========================================================================

Run ``final_3`` was signed off, and a reading of it found that the workload
ran on a light load, that the ``scan_en`` tree was repaired only by the slew
ECO and timed in no mode, that the constraints were written four times, and
that a drain survivor pointed at storage no input used. This record covers
the layout runs that followed: ``final_4`` in the working tree (commits
9f3fb0e to 31c6a65), a trial of the M5 pitch, and ``final_5``, the clean
checkout of commit 4b1d6b0 that the sign-off judged (``signoff_3.rst``).

Netlist
-------

The drain's stack was sized to the deepest node, depth 5, and the decision
unit's to six open levels (commit 0294269). Synthesis gave 54,273 cells and
15,725 registers, 146 registers fewer than ``final_3``; its estimate of the
worst slack was -176.8 ps against -160.7 ps.

Constraints
-----------

The functional, layout and view constraints now source one file of clocks
and variation, one of functional port budgets and one of asynchronous
paths, and differ only in ``scan_en`` and the driving cells. Each was read
on the routed database of ``final_3`` before and after the change and
written back: the functional, layout and view constraints came out the same
line for line (1,724, 1,723 and 1,400 lines). The shift constraints lost
one line, the case analysis on ``scan_en``, which is now free in that mode
under its 3 ns budget.

scan_en in the layout
---------------------

The repairs behind the clock tree and after global routing read the
functional constraints, which hold ``scan_en`` at 0, so none of them saw a
slew on its tree, and the ECO mended it on ``final_2`` (7 pins at 405 ps).
They now read the layout constraints. A first attempt timed ``scan_en`` there
as a plain input with the 550 ps budget of the other scan inputs. Behind the
clock tree that failed::

   slack slow setup -133.3 hold -47.0 tns -397541.5
   violations max 15072
   u_satd.u_beat_gate.u_icg/SE  -161.7 (VIOLATED)   scan_en through 9 buffers

The tree of 4,087 cells in 14 levels could not reach every scan enable
within 390 ps of a 1 GHz edge, and it has no need to: ``scan_en`` switches
only in the shift mode. The layout constraints now give it the shift mode's
3 ns budget and a multicycle of ten periods, with hold at the launch edge
(the clock tree and routing document gives the reasoning at its start).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``scan_en`` at 550 ps
     - ``scan_en`` as in shift
   * - Placement, WNS / TNS
     - -60.3 / -245.1 ps
     - +34.4 / 0 ps
   * - ``scan_en`` tree
     - 4,087 cells, 14 levels
     - 806 cells, 16 levels, at most 64 loads
   * - Behind the tree, setup / TNS
     - -133.3 / -397,541 ps
     - -74.7 / -242 ps
   * - Slew ECO on the routed database
     - (not reached)
     - 0 pins over, nothing to route again

Grid
----

The first VSS M6 strap stood 4.86 um above the bottom rail, and run
``final_3`` gave its worst drop there (2.87% on VSS, 20.1 mV, at the south
edge under the SATD unit). The lowest M6 pair now starts 0.54 um above the
core's edge. Over the steady-state window of the full-budget workload,
``final_4`` then read 2.75% on VSS and 1.93% on VDD: the south rows lost
about half of their extra drop, but the region's own drop, about 12 mV at
8 um up, stayed. The via currents of the sign-off's drop analysis showed
where it came from: each M2 rail reaches an M5 strap through a stack of
single cuts about every 10.8 um, and near the worst point each stack
carried about 80 uA and each M5 to M6 via about 0.5 mA. A trial with the M5
pitch halved, on the same netlist and with the same settings otherwise,
gave 2.00% on VSS and 1.30% on VDD, so it was taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Power, steady state
     - VSS drop
     - VDD drop
   * - ``final_3``
     - M6 pair 2.16 um up, M5 every 10.8 um
     - 60.1 mW (whole run, light load)
     - 2.87%
     - 1.83%
   * - ``final_4``
     - M6 pair 0.54 um up, M5 every 10.8 um
     - 60.5 mW
     - 2.75%
     - 1.93%
   * - trial
     - M6 pair 0.54 um up, M5 every 5.4 um
     - 60.5 mW
     - 2.00%
     - 1.30%

Routing
-------

Global routing of ``final_4`` left 22 edges over the cut capacity after its
last repair, all with free tracks, against the limit of 10 that the detailed
route stage then had. The same netlist with the former M6 offset gave 133,
so the count follows the repairs' own edits, not the offset. The limit is now
25; detailed routing ended with no violation on ``final_4`` and on the M5
trial (20 edges). The router's wiring check lists three loops on clock
leaf nets of ``final_4`` on M1, which are no violation.

``final_4`` passed the sign-off's layout and timing checks (placement,
macros, grid, routing, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, size, structure) with setup
+72.4 ps at SS and hold +10.5 ps at FF, port registers 19.7 ps from the
mean. Its crossings check failed in the shift mode, where ``scan_en`` is
now free and the reset synchronizers' functional paths are live: the three
reset crossings were listed for that mode too, and the check passed.
