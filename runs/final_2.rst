Second full pass and the slew ECO
=================================

The RTL changes for timing at placement (the commits after 6b33efd, each
with its placed figures) and the assertion change for the four-state
simulator came after the first full pass, so the whole flow and the whole
sign-off were run again.

Run ``final_2``
---------------

Commit 0cda886, from a clean checkout, with the sign-off on commit 51eb6e6
(the same netlist; only assertions differ).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 54,893 cells, 15,871 registers
   * - Placement (slow corner, ideal clocks)
     - WNS -20.1 ps, TNS -94 ps: within 5% of the period, where
       ``final_1`` had -94.1 ps
   * - Global route
     - 96 edges over the cut capacity at first, 8 after repair, all with
       free tracks, left to the router
   * - Detailed route
     - 0 violations
   * - Final, extracted (flow)
     - setup +29.8 ps slow, hold +3.3 ps fast

The sign-off passed 27 checks and failed one::

   FAIL  electrical   11 of 13 items passed, 357 s
           fail slew/func/SS: 7 pins over; worst rebuffer9411/A 0.4054 ns (at most 0.32), rebuffer6490/A 0.405 ns (at most 0.32)
           fail slew/shift/SS: 7 pins over; worst rebuffer9411/A 0.4054 ns (at most 0.32), rebuffer6490/A 0.405 ns (at most 0.32)
   SIGNOFF FAIL kpse (not signed off): 27 passed; failed: electrical

The seven pins are the loads and the driver of one net of the ``scan_en``
tree: an INVx1 driving six inverters (27 fF). The flow's repairs time the
functional constraints, which hold ``scan_en`` at 0, so they never saw a
slew on that tree; the sign-off judges slew with every input switching.

The ECO
-------

The new stage ``15_eco`` works on the routed database. It times the
extracted wires with the layout constraints (``scan_en`` free), repairs
slew and load with a 10% margin while every placed cell is locked, destroys
the wires of the nets of cells it added, resized or moved, and routes them
again. On ``final_2``::

   eco: 7 pins over their slew limit on the extracted wires
   eco: 6 nets to route again
   eco: slew violations 7 before, 0 after
   slack slow setup 29.8 hold 21.9 tns 0.0
   slack fast setup 233.8 hold 3.3 tns 0.0

The functional timing did not move. The stage now runs in ``make gds``, and
the final database, netlist and scan-shift netlist come from it. The result
of the sign-off on the ECO's layout is in ``signoff_2.rst``.
