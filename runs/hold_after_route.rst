Hold after routing (release 1.2, draft)
=======================================

Release 1.1 (run ``final_7``, commit aefc604) passed hold by sign-off's
reading alone: sign-off read +7.1 ps at FF and +27.2 ps at SS, while the
flow's own final stage read -11.5 ps and -0.6 ps. No hold repair ran after
routing. This record finds where the two readings part, and adds a hold
repair on the routed database (stage ``16_hold``). Both runs below started
from a copy of the ``final_7`` build and redid only the new stage.

Where the readings part
-----------------------

The 20 worst hold ends of each corner in the final stage's reading were
timed again with the router's projection of sign-off turned off, then also
with its reading of inputs that switch together turned off, and compared
with sign-off's reports of the same layout. They fall into three groups.

.. list-table::
   :header-rows: 1

   * - Ends among the 20 worst
     - Final stage
     - Sign-off
     - Cause of the gap
   * - Analysis unit squares and SATD sums: 8 at FF, 8 at SS
     - FF -11.5 to -0.8 ps, SS -0.6 to +21.1 ps
     - FF +57.0 to +73.4 ps, SS +125 to +161 ps
     - inputs taken as switching together (51 to 62 ps at FF), early
       edges hastened by neighbours (9 to 36 ps)
   * - SRAM data and address inputs: 6 at FF
     - +0.1 to +1.6 ps
     - +24.4 to +36.0 ps
     - early edges hastened by neighbours on the long nets to the macro
       pins, 24 to 39 ps, with a wire delay of -9.6 ps at ``wd_in[70]``
   * - Scan hops and port inputs: 6 at FF, 12 at SS
     - FF +1.1 to +1.7 ps, SS +19.2 to +21.8 ps
     - FF +7.2 to +12.7 ps, SS +27.2 to +36.4 ps
     - early edges hastened by neighbours, 6 to 15 ps

The adder ends set the final stage's figure. The first full adders of the
squares take all three inputs straight from registers of one clock edge,
within 4.5 ps of each other, and the router then times the inputs as
switching together. This shortens the arc from ``A`` to ``CON`` of
``_085213_`` from the table's 18.0 ps by 10.7 ps and its output slew by
16.7 ps, and the sharper edge carries into the next adders, whose arcs then
read below zero. The table values on the path are all positive. Sign-off
times each input alone::

   flow, final stage (FF):
     6.55  190.95 v _085213_/CON (FAx1_ASAP7_75t_R)
    -6.17  184.92 ^ _085228_/SN (FAx1_ASAP7_75t_R)
    -6.71  178.30 v _085229_/SN (FAx1_ASAP7_75t_R)
   sign-off (FF), the same path:
    16.53  202.26 v _085213_/CON (FAx1_ASAP7_75t_R)
    18.52  220.92 ^ _085228_/SN (FAx1_ASAP7_75t_R)
    11.06  232.07 v _085229_/SN (FAx1_ASAP7_75t_R)

With both effects turned off, the router read +57.9 ps at the worst end
against sign-off's +57.0 ps, and the scan hops and ports within 1 ps of
sign-off. On that end the clock arrivals differ by under 2 ps, in the same
direction at launch and capture, and CRPR (9.8 ps), uncertainty and library
hold time by under 0.3 ps. The wires are extracted apart (the router's own
extraction and sign-off's), and the router read the SRAM pins 0.7 to 3.0 ps
better than sign-off. The adder ends read +23.8 ps under the layout
constraints, where ``scan_en`` is free, so none of the repairs before the
final stage, which all run under those constraints, saw them. Why the
router's reading of these adders changes with the case analysis of
``scan_en`` was not found.

No wire or slew model of the flow is wrong here: the router charges two
effects that sign-off does not, and both only make hold harder. They were
kept, and the repair after routing pads the ends that they put under the
margin. Over all 31,541 hold ends under 60 ps at FF, sign-off read at least
3.9 ps more than the final stage (3.3 ps at SS), so the flow's reading is
the stricter one at every end.

The project's hold report on ``15_eco`` (layout constraints) lists the ends
under 8 ps at FF, and under the 3.2 ps margin that the new stage uses:

.. list-table::
   :header-rows: 1

   * - Class
     - Under 0 ps
     - Under 3.2 ps
     - Under 8 ps
   * - Port
     - 0
     - 9
     - 11
   * - Scan
     - 0
     - 26
     - 1,545
   * - Functional (SRAM inputs among them)
     - 1 (1)
     - 88 (25)
     - 833 (76)
   * - Crossing
     - 0
     - 0
     - 0

At SS no end is under 8 ps under the layout constraints. Under the
functional constraints 8 ends are under 0 ps at FF and 64 under 3.2 ps, and
1 end is under 0 ps at SS.

The repair
----------

Stage ``16_hold`` reads ``15_eco`` with its SPEF, locks the placed cells,
takes out the fillers and pads hold with the kit's delay cells, first under
the layout constraints to no margin, then under the functional ones to
3.2 ps. The margin is the sign-off target at FF less the smallest gap
between the readings: 7.1 - 3.9 = 3.2 ps. The changed nets are routed again
incrementally, the fillers put back, and the layout extracted afresh.

Run ``hold_1`` (commit 54afaa6) padded to 3.2 ps under both constraint
sets and added 132 cells. Run ``hold_2`` (commit 5aad80e) keeps the margin
for the functional pass alone, because sign-off times the same ends in its
functional mode, and added 67: 60 ``HB1xp67``, 5 ``HB2xp67``, 1 ``HB3xp67`` and 1 ``BUFx2``.
The stage log of ``hold_2``::

   hold: layout constraints before, fast setup 234.1 hold -1.0 ps, 1 ends under the margin
   hold: functional constraints before, fast setup 237.6 hold -11.5 ps, 63 ends under the margin
   hold: 67 cells added (HB1xp67_ASAP7_75t_R 60, HB3xp67_ASAP7_75t_R 1, HB2xp67_ASAP7_75t_R 5, BUFx2_ASAP7_75t_R 1)
   route: overflow 0 after the hold repair
   route: 0 violations left, 0 wiring faults
   slack slow setup 43.1 hold 21.7 tns 0.0
   slack fast setup 237.6 hold 3.3 tns 0.0

Results
-------

Sign-off ran ``--only slack,electrical,routing -j 4`` on each layout, and
all three groups passed on both (``build/signoff/hold`` for ``hold_2``).
Both runs used the run folder ``build/pnr/main``, so only the layout of
``hold_2`` is kept there. Sign-off's worst hold end at FF is the same scan
hop on both, and the ends that bound release 1.1 moved up: ``wdata_q[7]``
from +7.2 to +19.6 ps, and the worst adder end from +57.0 to +88.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_7`` (release 1.1)
     - ``hold_1``
     - ``hold_2``
   * - Flow's final hold, FF / SS
     - -11.5 / -0.6 ps
     - +3.6 / +22.0 ps
     - +3.3 / +21.7 ps
   * - Flow's final setup, SS
     - +43.1 ps
     - +43.1 ps
     - +43.1 ps
   * - Hold report on the layout constraints, worst at FF
     - -1.0 ps
     - 0 ends under 0 ps
     - 0 ends under 0 ps
   * - Sign-off hold, FF / TT / SS (func and shift alike)
     - +7.1 / +14.0 / +27.2 ps
     - +8.6 / +15.8 / +28.6 ps
     - +8.6 / +15.8 / +28.6 ps
   * - Sign-off setup, SS (func)
     - +80.1 ps
     - +79.8 ps
     - +79.8 ps
   * - Hold buffers (hold report): all, port, scan, functional
     - 806, 288, 35, 483
     - 938, 288, 62, 588
     - 873, 288, 54, 531
   * - Cells, standard-cell area
     - 60,117, 10,523.1 um2
     - 60,249, 10,530.9 um2
     - 60,184, 10,527.2 um2
   * - Overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The hold report classes a buffer by the cells around it, not by the end
that it pads. It counts no new port buffer in either run, although port
ends of ``u_regs`` (``wdata_q``, ``addr_q``, ``req_q``) were padded. Setup at SS is unchanged in the flow's reading, and sign-off's
lost 0.3 ps. ``make check-keepout`` passed on the layout of ``hold_2``.

What was not run
----------------

- Only sign-off's slack, electrical and routing groups ran. DRC, LVS,
  power, drop, the gate-level simulation, the equivalence check and the
  record were not run on either layout. TT power was not measured: at the
  1.1 rate (11,199 hold buffers took 1.1 mW) the 67 cells would add about
  7 uW, 0.01% of 56.6 mW, but that is an estimate.
- The timing views were not written again, so the fast view's reading
  inside the block (-1.92 ps on ``final_7``) is not checked on the new
  layout. The views' sessions turn the sign-off aim off but still take
  inputs as switching together.
- No spare cells were in the database. A copy of ``15_eco`` with two
  inverters named ``spare_c00_inv_0`` (fixed) and ``spare_c00_inv_1``
  (placed) in place of two decaps ran through the stage
  (``build/pnr/spare_try``): both stayed where they were, and the same 67
  cells were added. The stage's error for a spare that changes was not
  exercised.
- The 3.9 ps gap between the readings was measured on ``final_7`` alone. A
  layout whose gap is smaller at its worst ends would need the margin
  measured again.
