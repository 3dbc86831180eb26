Metal-only ECO dry runs
=======================

Release 1.2 is the first layout of the block with spare cells. This record
runs the metal-only ECO stage (``flow/eco_metal.tcl``) on copies of it
(commit c070497, whose layout is that of b9437da) with three changes: one
of control logic, one of the SATD datapath and one that mends timing. Every
run started from the same copy of the released database, DEF, GDS and
netlist, and each kept its own folder under ``build/eco``. The base itself
was never written.

Each case was run with:

.. code-block:: text

   make eco ECO_CASE=NAME ECO_BASE=BASE/final.odb
   make eco-rtl ECO_CASE=NAME
   make eco-equivalence ECO_CASE=NAME
   signoff run signoff/kpse_eco.toml -D case=NAME --only frozen,routing,drc,lvs,slack -j 4 --out build/signoff/eco_NAME

All tools ran on 4 threads, with at most two layout, synthesis or
equivalence runs at a time.

The base
--------

On its extracted wires the stage read the base at +29.5 ps setup at SS and
+3.3 ps hold at FF (+16.4 ps at SS). The worst setup path starts at the
port ``scan_in[5]``, and the worst register-to-register path runs from
``u_sched.u_accum.select_q[10]`` to ``u_set[10].sq_q[33]`` at +52.9 ps.

The spare check on the base (run ``eco_base``) found 1,301 spares in 68
clusters with 340 tie cells, every spare free, fixed and listed in the
spare map as the DEF holds it::

   PASS spare_reach ao32: worst point (180.74, 48.20) lies 17.77 um from the nearest of 85 free spares (limit 20)
   PASS spare_reach dff: worst point (180.74, 49.01) lies 17.58 um from the nearest of 68 free spares (limit 40)
   PASS spare_reach icg: worst point (24.43, 76.81) lies 32.26 um from the nearest of 43 free spares (limit 40)
   spare check passed

The cases
---------

Run ``eco_drain_number``
  The drain unit loads ``ctu_number_q`` only for a CTU without error, so
  that an error CTU, whose beat carries the decision unit's number, leaves
  the last good number in place. The 16 multiplexers ahead of the register
  take their selects from ``take_done`` (``_026092_``) through the
  inverters ``rebuffer1145`` and ``rebuffer1146``, and serve nothing else.
  One ``and2`` of ``take_done`` and the ``QN`` of ``u_decide.done_error``
  goes in ahead of ``rebuffer1145``.

Run ``eco_satd_truncate``
  The SATD band truncates each block sum in place of rounding it. The
  rounding constant 2 enters bit 1 of the first pair's carry-save sum.
  Without it the sum bit ``a1 ^ b1 ^ 1`` becomes ``a1 ^ b1`` and the carry
  into bit 2 becomes ``a1 & b1`` in place of ``a1 | b1``. An ``xor2`` and a
  ``nor2`` on the ``QN`` of ``sum16_q[0][1]`` and ``sum16_q[1][1]`` make the
  two new bits, and for each accumulator bank an ``and2``, a ``nand2`` and
  two ``ao22`` put them on the bank's registers in the cycle that loads the
  first pair. The netlist numbers ``block_acc_q[bank]`` with the carry word
  in bits 0 to 22 and the sum word in bits 23 to 45, so the gates drive
  ``D`` of ``block_acc_q[bank][24]`` and ``block_acc_q[bank][2]``. This was
  read from the fan-in of the registers: bit 0 depends on itself alone, as
  the carry word's bit 0 is always 0, and bit 24 on ``sum16_q[0][0]``,
  ``sum16_q[0][1]``, ``sum16_q[1][1]`` and bits 0, 1, 23 and 24.

Run ``eco_select_split``
  A timing fix with spares only, and with an empty RTL patch.
  ``rebuffer702`` (``BUFx3``) on the worst register-to-register path drives
  ``net702`` with 24 loads. The 20 loads with 131 ps of slack or more move
  onto a spare buffer on ``net702``, and ``rebuffer702`` keeps the critical
  load ``_059212_/A``, the three loads at +89.3, +117.6 and +121.2 ps and
  the new buffer. The net carried 17.8 fF on the base.

Gates and spares
~~~~~~~~~~~~~~~~

Each distance is Manhattan, from the spare's centre to the mean of the nets
that the gate joins.

.. list-table::
   :header-rows: 1

   * - Run
     - Gate
     - Spare
     - Cell
     - Place (um)
     - Distance (um)
   * - ``eco_drain_number``
     - ``number_take``
     - ``spare_c40_and2_0``
     - ``AND2x2_ASAP7_75t_R``
     - (168.480, 81.540)
     - 10.6
   * - ``eco_satd_truncate``
     - ``pair_sum1``
     - ``spare_c19_xor2_0``
     - ``XOR2x2_ASAP7_75t_R``
     - (153.306, 32.940)
     - 11.6
   * -
     - ``pair_carry2``
     - ``spare_c19_nor2_0``
     - ``NOR2x1_ASAP7_75t_R``
     - (153.090, 33.210)
     - 11.2
   * -
     - ``first_bank0``
     - ``spare_c25_and2_0``
     - ``AND2x2_ASAP7_75t_R``
     - (138.294, 48.600)
     - 10.4
   * -
     - ``other_bank0``
     - ``spare_c25_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - (137.646, 48.600)
     - 11.0
   * -
     - ``sum_bank0``
     - ``spare_c19_ao22_1``
     - ``AO22x1_ASAP7_75t_R``
     - (152.118, 34.020)
     - 14.0
   * -
     - ``carry_bank0``
     - ``spare_c19_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - (152.118, 33.480)
     - 8.4
   * -
     - ``first_bank1``
     - ``spare_c19_and2_0``
     - ``AND2x2_ASAP7_75t_R``
     - (153.414, 33.210)
     - 20.5
   * -
     - ``other_bank1``
     - ``spare_c19_nand2_0``
     - ``NAND2x1_ASAP7_75t_R``
     - (152.766, 33.210)
     - 19.8
   * -
     - ``sum_bank1``
     - ``spare_c11_ao22_0``
     - ``AO22x1_ASAP7_75t_R``
     - (136.998, 16.740)
     - 23.9
   * -
     - ``carry_bank1``
     - ``spare_c11_ao22_1``
     - ``AO22x1_ASAP7_75t_R``
     - (136.998, 15.660)
     - 19.0
   * - ``eco_select_split``
     - ``select_split``
     - ``spare_c09_buf_1``
     - ``BUFx2_ASAP7_75t_L``
     - (76.896, 17.010)
     - 11.0

The second bank's gates of ``eco_satd_truncate`` landed 19.0 to 23.9 um
from their nets, against 8.4 to 14.0 um for the first bank's, because the
first bank had taken the ``and2`` and ``nand2`` of cluster ``c25`` and both
``ao22`` of ``c19``. The second bank went on to the next free spares, in
``c19`` and ``c11``.

Stage
~~~~~

The nets that sign-off's ``frozen`` check found rewired are counted with
the stage's own figures:

.. list-table::
   :header-rows: 1

   * - Run
     - Nets touched
     - Of them new
     - Had wires
     - Rewired by sign-off
     - Route rounds
     - Router violations, wiring faults
     - Stage time
   * - ``eco_drain_number``
     - 4
     - 1
     - 3
     - 5
     - 1
     - 0, 0
     - 35 s
   * - ``eco_satd_truncate``
     - 26
     - 10
     - 16
     - 28
     - 1
     - 0, 0
     - 33 s
   * - ``eco_select_split``
     - 3
     - 1
     - 2
     - 3
     - 1
     - 0, 0
     - 35 s

The touched nets are those that the change file names and the tie nets of
the spares taken. Only their wires were taken off before routing. A
comparison of the nets of ``eco.def`` with ``base.def`` found that the
detailed router had also rewired ``_056480_`` in ``eco_drain_number``, and
``_030030_`` and ``_031191_`` in ``eco_satd_truncate``, each with its
connections as before. The stage had left their wires in place, so the
router changed them on its own, and why was not looked into. This is why
sign-off counts more nets.

That comparison became a step of ``make eco``
(``scripts/compare_def_nets.py``), which fails on a net added, removed or
reconnected outside the change. All three cases were run through
``make eco`` again with it, and their DEF files and netlists came out
byte for byte as in the signed-off runs::

   nets: _030030_ has other wires, not touched by the change
   nets: _031191_ has other wires, not touched by the change
   nets: 28 with other wires than the base, 10 of them new, 2 rewired by the router without being touched
   nets: PASS every net outside the change keeps its connections

In every run all 140,930 cells, fillers included, kept their masters,
places and orientations::

   eco: 26 nets touched, 16 of them had wires
   eco: all 140930 cells keep their masters, places and orientations
   eco: route check, 0 violations, 0 wiring faults

The base layers of every run's GDS matched the base's, in all 31 layer and
data type pairs below M1 of the kit's layer map::

   base layers: PASS 31 layers equal

The comparison took 240 s for ``eco_drain_number``, 304 s for
``eco_satd_truncate`` and 239 s for ``eco_select_split``, and the whole
``make eco`` 5 to 6 minutes. The comparison of the nets adds about 7 s.

Timing
~~~~~~

Setup at SS and hold at FF as the stage read them on its own extraction of
the wires, before and after the change, at the pins that each change file
names:

.. list-table::
   :header-rows: 1

   * - Run
     - Pin
     - Setup SS before, after (ps)
     - Hold FF before, after (ps)
   * - ``eco_drain_number``
     - ``rebuffer1145/A``
     - +287.2, +239.7
     - +65.7, +40.7
   * - ``eco_satd_truncate``
     - ``block_acc_q[0][24]/D``
     - +387.0, +225.0
     - +24.0, +37.1
   * -
     - ``block_acc_q[0][2]/D``
     - +398.5, +247.3
     - +37.2, +32.2
   * -
     - ``block_acc_q[1][24]/D``
     - +359.2, +223.4
     - +24.4, +39.5
   * -
     - ``block_acc_q[1][2]/D``
     - +382.2, +218.6
     - +38.5, +33.6
   * - ``eco_select_split``
     - ``rebuffer702/Y``
     - +52.9, +64.8
     - +40.8, +33.0
   * -
     - the 20 loads moved
     - +131.0 to +593.5, +78.4 to +528.6
     - +43.2 to +56.3, +57.6 to +70.7

In ``eco_select_split`` the path from ``select_q[10]`` gained 11.9 ps. The
worst register-to-register path is now another one, from
``u_sched.u_prune.need_records_q[0][0]`` to ``records_q[0]`` at +54.4 ps,
which the change does not touch. The loads that moved lost 47 to 65 ps each
and kept at least 78.4 ps. The worst figures of the whole layout stayed at
+29.5 ps setup at SS and +3.3 ps hold at FF in all three runs, because the
worst paths lie elsewhere.

Equivalence
-----------

``make eco-equivalence`` proved each ECO's netlist equivalent to its
patched RTL, with ``scan_en`` held at 0 and the five SRAMs compared at
their pins. Each proof ended with exit 0, with 883 points compared, and
took 39.7 s (``eco_drain_number``), 39.5 s (``eco_satd_truncate``) and
37.8 s (``eco_select_split``).

The first attempt at each case was guided by the stages of the synthesis
that the layout was placed from, as the target then did. It proved
``eco_drain_number`` and ``eco_select_split`` in 32.6 s and 29.6 s, but
on ``eco_satd_truncate`` the equivalence checker was still searching after
780 s and was stopped. Guided by the stages of the patched RTL's own
synthesis it gave the proofs above, and the target now takes those stages.

To see that the check can fail, the base netlist, without the change, was
run against the patched RTL of ``eco_drain_number`` with a budget of
900 s. The checker found no relation between the registers within the
budget, named 376 registers without a partner and exited 2, so the check
fails, as it must. Note that it gave no counterexample, so a wrong change
file shows as a search that runs out of time, not as a named difference.
The checker's own lines of these runs are quoted in *Tools*, section
*Metal-only ECO*.

Sign-off
--------

Each run of ``signoff run signoff/kpse_eco.toml --only
frozen,routing,drc,lvs,slack`` passed all five checks and ended
``SIGNOFF PARTIAL``, as a run with ``--only`` must. From
``build/signoff/eco_satd_truncate``::

   PASS  frozen       5 of 5 items passed, 373 s
   PASS  lvs          7 of 7 items passed, 503 s
   PASS  slack        36 of 36 items passed, 905 s
   PASS  routing      6 of 6 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 1817 s
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
   figures: wire_length_um=4.378e+05 period_ns=1 setup_slack_ns=0.089053 hold_slack_ns=0.008694
   SIGNOFF PARTIAL kpse-eco-satd_truncate (not signed off): 5 passed; not run: lock, design, ...

and from its ``report.json``::

   "frozen": {"status": "pass", "items": [{"name": "base_layers", "status": "pass", "text": "0 changes"}, ...
   "cells_added": 0, "cells_removed": 0, "cells_resized": 0, "cells_moved": 0, "nets_rerouted": 28,

The base was timed by sign-off's slack check alone (run ``eco_base``, the
same configuration with the base's DEF and netlist), for the figures
before the change:

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off setup SS
     - Sign-off hold FF
     - Nets rewired
     - Checks passed
     - Time
   * - ``eco_base``
     - +88.5 ps
     - +8.7 ps
     - (base)
     - slack
     - 10 min
   * - ``eco_drain_number``
     - +88.5 ps
     - +8.7 ps
     - 5
     - 5 of 5
     - 38 min
   * - ``eco_satd_truncate``
     - +89.1 ps
     - +8.7 ps
     - 28
     - 5 of 5
     - 30 min
   * - ``eco_select_split``
     - +88.5 ps
     - +8.7 ps
     - 3
     - 5 of 5
     - 27 min

The worst setup path at SS runs from ``rst_n`` into its synchronizer in
every run, and the worst hold path at FF from ``u_decide.level_priced_q[4]``
to the ``SI`` of ``level_own_q[4][23]``, a scan hop. Sign-off read the
path that ``eco_select_split`` mends at +120.9 ps on the base and in
``eco_drain_number`` and ``eco_satd_truncate``, and after the change it was
no longer among the five worst of its group, the fifth of which reads
+126.9 ps. On the base the stage read that path 68 ps lower than
sign-off did.

The DRC deck ran on 55 of the die's 273 windows of 10 um, which sign-off
draws. Whether they hold the new wires was not checked, so the router's own
check of the whole layout (0 violations in every run) is the only DRC
reading that surely covers them. The three runs ran side by side for part
of the time, and the times above include that.

The base-layer check on spoiled copies
--------------------------------------

``make test-base-layers BASE_LAYERS_GDS=BASE/final.gds`` (run
``base_layers_fail``) wrote two copies of the released GDS, with the
lowest, then leftmost ``INVx1_ASAP7_75t_R`` moved by one site in the first
and made an ``INVx2_ASAP7_75t_R`` in place in the second, and ran the
check on each. It failed on both, as it must::

   base layer copies: INVx1_ASAP7_75t_R at (18.144, 2.700) um moved by one site (0.054 um) in build/eco/base_layers_fail/moved.gds
   base layers: FAIL 11 layers differ: well 1/0, fin 2/0, Gate 7/0, GCut 10/0, Active 11/0, Nselect 12/0, Pselect 13/0, LIG 16/0, LISD 17/0, V0 18/0, SDT 88/0
   base layer copies: INVx1_ASAP7_75t_R at (18.144, 2.700) um made a INVx2_ASAP7_75t_R in build/eco/base_layers_fail/resized.gds
   base layers: FAIL 6 layers differ: GCut 10/0, Active 11/0, LIG 16/0, LISD 17/0, V0 18/0, SDT 88/0
   base layers: the check failed on both spoiled copies, as it must

The moved copy took 511 s and the resized one 298 s, while sign-off runs
shared the machine.

What was not run
----------------

- The full sign-off of release 1.2 on any of the results, which a change
  must pass before it is taped out. Only frozen, routing, DRC, LVS and
  slack ran.
- A simulation of the changed netlists. The equivalence proof stands in
  for it.
- A change with a spare flip-flop or a spare clock gate.
- Scan on the changed netlists. No spare of these runs is a flip-flop, and
  the chains were not touched.
- DRC of the whole die by the kit's deck. Sign-off ran it on 55 of 273
  windows.
