Sign-off of the first full pass
===============================

``signoff run signoff/kpse.toml --record`` on the layout of run ``final_1``
(commit 6b33efd, from a clean checkout) ended in SIGNOFF PASS: 28 checks
passed in both modes at SS, TT and FF, and six had nothing to judge. It took
22 minutes at 8 cores. The figures it recorded are in ``signoff.csv``.

::

   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 15 of 46927 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS kpse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (func)
     - +80.8 / +182.4 / +238.5 ps
   * - Hold slack, SS / TT / FF (func)
     - +29.8 / +17.3 / +10.1 ps
   * - Clock latency and skew of ``clk`` at SS
     - 280.5 ps, 20.7 ps
   * - Port registers from the mean arrival
     - 10.8 ps
   * - Clock-pin slew (TT)
     - 36.4 ps
   * - Power, workload at 1.0 GHz (TT)
     - 57.2 mW, of which the SRAMs 26.8 mW
   * - Static IR drop
     - 2.57% (18.0 mV)
   * - Cells (synthesis, placed)
     - 54,846, 70,552
   * - Core, die
     - 195.70 x 122.31 um, 200.02 x 127.44 um
   * - Router violations, DRC markers
     - 0, 0
   * - Coverage, lines and branches
     - 99.8%, 99.7%
   * - Mutants caught, all and control
     - 93.3%, 85.0%
   * - ``bench_ctu_cycles``
     - 5,867

Mutants that survived in this draw, each to be answered by a better test:
the inverted bit 0 of a vertical gradient pair in ``kpse_analysis``, a
reset constant of ``read_select_q`` in ``kpse_satd``, a stuck group bit of
the pass in ``kpse_decide``, ``event_ready`` stuck at 1 in ``kpse_decide``,
a stuck chosen flag in ``kpse_drain`` and a stuck refill compare in
``kpse_sched``. The bars were met without them.

The SRAMs' figures rest on typical-only views with a 10% derate and are
estimates. DRC ran the flow's ASAP7 deck on the windows that the sign-off
drew; LVS traced metal and vias to the cells' pins, since ASAP7 has no LVS
deck. The project's own checks on this layout (``make signoff-own``) passed:
the scan shift through all nine chains, the four-state reset check, the Vt
check (no SLVT cell; every flip-flop, clock gate and clock buffer LVT), the
keep-out, the floorplan targets (52.75% starting utilization, 1.600:1), the
slice placement and the clock report (port registers within 10.7 ps of the
mean at SS).
