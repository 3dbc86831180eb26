Residual pins and the SATD band
===============================

Global routing of release 1.0 left edges over capacity after its repair (10
on run ``final_6``), and a second full route had once turned them into 282.
This record finds where that overflow came from and removes it. Every run
below placed and routed the netlist of release 1.0, synthesized again on
commit 86ce075 and identical to the one of ``final_6``, from the floorplan
to global routing, each in its own folder under ``build/pnr``. Run ``base``
rebuilt the release as it was and gave the same figures as ``final_6``.

Where the overflow was
----------------------

The first routes of ``base`` ended with 114 edges over the cut capacity, 107
of them on M2, and 111 lay between x = 143.6 and 150.5 um, from the south
edge up to y = 37.6 um::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              531004        102417           19.29%             1 /  0 / 107
   M3              840323        244105           29.05%             0 /  1 /  7
   Total          3865463        901763           23.33%             1 /  1 / 114

After repair ten edges were left, nine of them vertical, in the upper half
of the SATD band (x = 135.7 to 150.5 um, y = 21.1 to 32.5 um). The densest
place was by the residual pins, where the bus lands on its registers: the
router found 7% of the die asking for more than detailed routing can fill,
up to 135% near (123.1, 6.8) um::

   Total          3865401        906172           23.44%             1 /  3 / 10

The overflowing M2 edges lie inside the SATD register columns at x = 143.9
to 149.0 um. A column holds a scan flip-flop in every row of its height,
and the flip-flop's own M2 pins and obstructions take five of the M2 tracks
of its row, three of them across most of its 1.35 um width. Horizontal
routes cross the band mostly on M4 and M6, which is why the band's middle
filled first. The guides of these routes, and a picture of the demand per
gcell drawn from them, showed two causes.

The residual bus
  176 of the 192 ``res_data`` bits feed the 16 input columns (``beat_q``)
  at the west end of the band, x = 97 to 124 um, but the pins of the group
  were spread from x = 100.5 to 196 um. About 120 wires ran west along the
  bottom rows of the band. In the bottom 6 um they were 69 of the 254
  horizontal wires crossing x = 145 um, and they ended at the east end of
  the input columns, the densest spot of the die.

The tiers of the band
  The 177 SATD columns stand in four tiers, and every tier ran from west to
  east. Each tier's last stage therefore sent its whole bus back across the
  band to the start of the next tier, and these wires, with the butterflies
  between lanes, gave the most horizontal demand in the band's middle. The
  vertical overflow above them came from the top tier's outputs leaving the
  band northwards at the same place.

Hold buffers were not a cause. With the 1,069 hold buffers in the bottom
10 um east of x = 80 um taken out of ``base`` before routing, the first
routes ended with 105 edges over capacity instead of 114, in the same place.
With all 9,431 taken out they ended with 120. On runs ``pins2`` and
``pins4`` below, taking them out changed the count by one edge.

Changes
-------

* The residual group takes the share 0.50 to 0.64 of the south edge, over
  its input registers. Its pins stand 0.096 or 0.144 um apart (two or three
  M5 tracks), from x = 100.284 to 127.068 um, and the bus climbs straight to
  its registers. The order of the pin file is kept, and the group still
  lies in the east half of the edge.
* Every other tier of the SATD band runs from east to west, so the stage
  that ends one tier has the next one above it. A register that a tap
  pushes out of its column moves on in the tier's own direction. In the
  first version it moved east and skipped past the tier's placed columns,
  and 46 registers landed more than 5 um from their columns (up to 49.7 um).
* Global routing repairs once and routes only the changed nets again. The
  full second route after repair is gone, and ``route_overflow_allowed`` is
  0, so detailed routing does not start on any overflow.

Runs
----

Each run went from the floorplan to global routing. Overflow is counted in
gcell edges over the cut capacity. Slack is that of the global routing
summary, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from ``base``
     - First routes
     - After repair
     - Setup (ps)
     - Hold (ps)
   * - ``base``
     - none, release 1.0
     - 114
     - 10
     - -2.2
     - +5.2
   * - ``pins1``
     - residual pins
     - 88
     - 2
     - +26.8
     - +5.7
   * - ``pins2``
     - residual pins, result queue left to the placer
     - 48
     - 2
     - +10.3
     - +5.0
   * - ``pins3``
     - as ``pins2``, routability-driven placement
     - 48
     - 2
     - +10.3
     - +5.0
   * - ``pins4``
     - as ``pins2``, turned tiers
     - 3
     - 3
     - +8.3
     - +4.9
   * - ``slices_only``
     - turned tiers
     - 1
     - 7
     - +12.5
     - +5.0
   * - ``pins5``
     - residual pins, turned tiers, registers moved east
     - 0
     - 0
     - +10.0
     - +5.0
   * - ``main``
     - residual pins, turned tiers
     - 1
     - 0
     - +42.9
     - +5.1

Both changes are needed. With the pins alone two edges stayed in the
band's middle. With the turned tiers alone seven were left, six of them at
x = 121 to 125 um, where the residual bus meets the input columns.

In ``pins2`` the SATD result queue (192 registers, all read through one
multiplexer north of the band) was left to the placer. It took 40 edges off
the first routes but still left two after repair, and with the turned tiers
it left three where keeping the queue in the band left none, so it was
dropped. The option ``-routability_driven`` of global placement (``pins3``)
gave a layout identical to ``pins2`` and was not kept.

The first routes of ``main`` against ``base``::

   base  Total   3865463   901763   23.33%   1 / 1 / 114   wirelength 664113 um
   main  Total   3864213   730393   18.90%   1 / 0 / 1     wirelength 555289 um

and after repair::

   main  Total          3864180        736639           19.06%             0 /  0 /  0

The tightest gcells after repair read 135% of what detailed routing can fill
on ``base``, at (123.1, 6.8) to (125.4, 9.1) um with 6.9% of the die above
100%, and 129% on ``main``, at (122.0, 5.7) to (124.3, 8.0) um with 2.3%.

The tightest area is still at the east end of the input columns, where the
input buffers and the hold buffers of the residual ports sit beside their
registers, but at 2.3% of the die over 100% the router gives no warning.

The hold buffers of ``main`` after global routing number 9,659 (11,199 in
``base``), 1,412 of them in the bottom 10 um east of x = 80 um (1,690), and
713 on the residual ports (914).

Detailed routing and timing
---------------------------

``make gds`` on ``main`` routed with no violation and no wiring fault.
The final stage's timing on extracted wires, and sign-off's slack and
electrical checks (``--only slack,electrical``, both passed), read:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_6``
     - ``main``
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Setup, slow, extracted (ps)
     - +18.4
     - +61.8
   * - Hold, slow and fast, extracted (ps)
     - +21.3, -2.1
     - -1.5, -15.4
   * - Sign-off setup and hold slack (ps)
     - +71.92, +10.10
     - +79.04, +10.05
   * - Cells, cell area
     - 72,969, 11,602 um2
     - 69,879, 11,335 um2

The worst hold paths of the final stage are the ones that led in
``final_6``, from ``u_analysis.e1_square_q`` through three full adders to
``u_analysis.e2_sq_q`` in the analysis unit at the west end, with the
capturing register 26 ps later on the clock tree at the fast corner. They
lie away from the pins and the band and move with the clock tree. The
flow repairs hold only on estimated wires, and nothing repairs it after
routing.

What failed or was not checked
------------------------------

* The first version of the turned tiers (run ``pins5``, then routed in
  detail as ``turned_first``, also with no violation) displaced 46 SATD
  registers from their columns. It was corrected before run ``main``.
* The flow's final hold slack at the fast corner is -15.4 ps, against
  -2.1 ps on ``final_6``. Sign-off's slack check passed at +10.05 ps.
* Of sign-off, only the slack and electrical checks and the early checks of
  the placement (``make early-place``, passed) ran. The threshold, scan and
  placement checks and their tests passed, and the equivalence check proved
  the routed netlist of ``main`` equal to the RTL. The full sign-off, the
  views and the parent-level views check were not run on ``main``. The views
  check needs a new run because the residual pins moved.
* The layout picture of the documents was not renewed.
