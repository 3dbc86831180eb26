Release 1.3: the 1.2 GHz grade and the flow's timing against sign-off
=====================================================================

Release 1.3 builds a second speed grade of the block, ``kpse_1200``, with
the main clock at 833 ps, from the RTL, outline, keep-out, pins, pin order
and spare plan of release 1.2, and brings the flow's timing into line with
sign-off's. The 1.0 GHz grade, ``kpse``, was rebuilt with the corrected
flow. Both layouts were built with the files of commit fb36630 and signed
off with ``--record``; the figures are in ``runs/signoff.csv`` (commit
cbad80f).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Grade
     - What it showed
   * - ``grade_1``
     - 1.2 GHz
     - First layout. Global routing met setup but for one end, ``rst_n``
       into its synchronizer at -97.6 ps, under a bound of one 833 ps
       period: the 550 ps budget counts from the registers' mean clock
       arrival (345 ps at SS), which the bound does not ignore. Stopped
       before detailed routing.
   * - ``grade_2``
     - 1.2 GHz
     - The interface's fixed 1 ns bound on ``rst_n``. Routed with +24.4 ps
       of setup at SS and +3.7 ps of hold at FF in the flow's reading.
       Sign-off passed everything but the shift mode, where the 1 ns bound
       left the reset path 2.36 ns short behind the 3 ns shift budget. The
       plan was reviewed on this layout (design review, rows G1 to G10).
   * - ``hooks_1``
     - 1.0 GHz
     - The first rebuild with the corrected timing: 61,146 cells, the
       flow's setup +58.4 ps at SS and hold +3.4 ps at FF, 196 hold
       buffers. Not signed off.
   * - ``final_9``
     - 1.0 GHz
     - Final layout: LVT port buffers named, the routed hold repair padding
       to 5 ps. SIGNOFF PASS.
   * - ``grade_3``
     - 1.2 GHz
     - Final layout: the reset bound by mode, the 1.0 GHz grade's tree
       leaves, LVT port buffers, hold padded to 5 ps on the routed wires.
       SIGNOFF PASS with the grade's locked limits.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` and the same with
``GRADE=kpse_1200``, on the layouts of commit fb36630::

   SIGNOFF PASS kpse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS kpse_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       10 of 10 items passed, 420 s        (kpse)
   PASS  faults       10 of 10 items passed, 413 s        (kpse_1200)
   PASS slvt_share: 2196 of 61821 cells SLVT, 3.6% (limit 35%; 22448 LVT, 37177 RVT)
   own checks passed                                       (each grade)

The record check has nothing to compare in a run that writes the record.
The planted fault of the statistics banks, which rebuilds the placement of
a patched copy, ran with the grade's own make variable and failed the
floorplan check as it must in both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``final_8``)
     - 1.0 GHz (``final_9``)
     - 1.2 GHz (``grade_3``)
   * - Setup at SS, sign-off and flow's final reading
     - +88.5 ps, +29.5 ps
     - +63.8 ps, +64.4 ps
     - +8.7 ps, +8.8 ps
   * - Hold at SS and FF, sign-off
     - +29.8 ps, +8.7 ps
     - +21.2 ps, +5.0 ps
     - +20.4 ps, +3.9 ps
   * - Setup in the shift mode at SS
     - +5.17 ns
     - +5.78 ns
     - +5.60 ns
   * - Cells placed, standard-cell area
     - 61,979, 10,713.8 um2
     - 61,151, 10,629.2 um2
     - 61,837, 10,679.1 um2
   * - Starting utilization (own floorplan check)
     - 53.23%
     - 53.23%
     - 53.36%
   * - Hold buffers: port, scan hop, functional
     - 1,058: 227, 78, 753
     - 201: 187, 8, 6
     - 348: 207, 12, 129
   * - Clock at SS: registers' mean arrival (sign-off), skew at the registers (own clock report)
     - 274 ps, 24.4 ps
     - 297 ps, 21.0 ps
     - 313 ps, 32.6 ps
   * - Port registers from the mean, at most (SS)
     - 10.1 ps
     - 10.1 ps
     - 18.6 ps
   * - Power at TT over the steady window, of it the clock
     - 56.44 mW, 6.97 mW
     - 56.88 mW, 7.55 mW
     - 67.33 mW, 8.57 mW
   * - Leakage at TT and SS (own report), of it the standard cells
     - 0.70 mW at TT
     - 0.697 and 1.161 mW; 0.052 and 0.516 mW
     - 0.718 and 1.294 mW; 0.073 and 0.649 mW
   * - Static drop, VSS and VDD
     - 1.41%, 1.29%
     - 1.38%, 1.29%
     - 1.67%, 1.55%
   * - SLVT cells
     - 0
     - 0
     - 2,196 (3.6%)
   * - ``bench_ctu_cycles``
     - 6,960
     - 6,960
     - 6,968

The macros' 0.645 mW of leakage is the same at TT and SS, since they have
a typical view only. The steady window of the 1.2 GHz grade's workload runs
from 19,761 to 48,818 ns, against 23,591 to 58,391 ns at 1.0 GHz.

The 1.2 GHz grade's worst setup ends are the ``src_tdata`` inputs into the
analysis unit's input register, whose path holds a hold delay cell behind
the LVT port buffer::

    550.0   888.4 v input external delay
     26.0   929.6 v input6917/Y (BUFx3_ASAP7_75t_L)
     43.8   973.4 v _086293_/Y (AO32x1_ASAP7_75t_R)
    106.0  1079.4 v hold7383/Y (HB4xp67_ASAP7_75t_R)
           1088.2   data required time
              8.7   slack (MET)

With SLVT port buffers (run ``grade_2``) the same inputs met by about 30 ps,
but the timing model then asked 52.4 ps of hold at the register port's
inputs at SS, against 17.9 ps in the 1.0 GHz grade (design review, row G3).

The testbench at 833 ps counts 6,968 cycles a CTU, because it keeps some of
its waits in nanoseconds and ``reg_clk`` at 5 ns; the RTL is unchanged.

Release run
-----------

A clean checkout of commit cbad80f beside the lock, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS="--release -j 8"`` and then the
same with ``GRADE=kpse_1200`` (run ``release_1_3``). Both rebuilt the
layouts of the recorded runs, the final DEFs equal byte for byte, and
passed with nothing open::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 360 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS kpse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   reading: setup_slack_slow_ps 64.4 hold_slack_slow_ps 21.1 setup_slack_fast_ps 228.8 hold_slack_fast_ps 5.0
   own checks passed

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 508 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS kpse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   reading: setup_slack_slow_ps 8.8 hold_slack_slow_ps 20.4 setup_slack_fast_ps 133.2 hold_slack_fast_ps 3.9
   own checks passed

Views
-----

``make views`` and ``make views-check`` passed for both grades, the port
comparison of model against flat timing within 5 ps on every figure at SS
and FF. ``make compare-grade-lef`` passed on the two abstracts (453 pins
with 469 port shapes and 28 obstructions each) and failed on a copy with
one pin moved by 0.144 um::

   FAIL pin tree_tvalid M4: 200.364 5.376 200.448 5.4 in kpse, 200.364 5.52 200.448 5.544 in kpse_1200_moved
   lef compare: FAIL, 1 difference

What was not run
----------------

- The metal-only ECO dry runs were not repeated on either new layout.
- No RTL change was tried: every path of the 1.2 GHz grade closed by cell
  choice and placement, the worst by 8.7 ps.
- Placing the reset synchronizer and the interface registers by their pins
  was not tried, since no port path missed; the reset path has +46.4 ps
  under its 1 ns bound in the 1.2 GHz grade.
- A tree whose leaves follow the pipeline stages, and a pass that swaps
  SLVT cells back where slack allows, were not tried.
