Sign-off of the second full pass
================================

``signoff run signoff/kpse.toml --record`` on the layout of run ``final_3``
(commit 4cdabcd: the layout of ``final_2`` after the slew ECO, rebuilt with
``make gds`` from a clean checkout of that commit) ended in SIGNOFF PASS: 28
checks passed in both modes at SS, TT and FF, and six had nothing to judge.
It took 20 minutes at 8 cores. The figures it recorded are in
``signoff.csv``; run ``final_2`` and the ECO are in ``final_2.rst``.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  crossings    7 of 7 items passed, 137 s
   PASS  lvs          7 of 7 items passed, 288 s
   PASS  parasitics   3 of 3 items passed, 299 s
   PASS  electrical   13 of 13 items passed, 299 s
   PASS  corners      11 of 11 items passed, 302 s
   PASS  slack        36 of 36 items passed, 303 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  bench        15 of 15 items passed, 606 s
   PASS  macros       15 of 15 items passed, 608 s
   PASS  coverage     3 of 3 items passed, 780 s
   PASS  routing      6 of 6 items passed, 848 s
   PASS  power        4 of 4 items passed, 859 s
   PASS  rtl          7 of 7 items passed, 866 s
   PASS  ir           2 of 2 items passed, 1010 s
   PASS  gatesim      22 of 22 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1053 s
   PASS  exceptions   3 of 3 items passed, 1087 s
   PASS  clocks       16 of 16 items passed, 1088 s
   PASS  constrained  19 of 19 items passed, 1088 s
   PASS  sdc          21 of 21 items passed, 1089 s
   PASS  mutants      2 of 2 items passed, 1227 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kpse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (func)
     - +65.5 / +178.3 / +234.7 ps
   * - Hold slack, SS / TT / FF (func)
     - +28.9 / +16.2 / +9.1 ps
   * - Setup slack, SS (shift)
     - +6.52 ns
   * - Clock latency and skew of ``clk`` at SS
     - 287.5 ps, 30.0 ps
   * - Port registers from the mean arrival
     - 8.2 ps
   * - Clock-pin slew (TT)
     - 34.9 ps
   * - Power, workload at 1.0 GHz (TT)
     - 60.1 mW, of which the SRAMs 26.8 mW
   * - Static IR drop
     - 2.87% (20.1 mV), against 3%
   * - Cells (synthesis, placed)
     - 54,888 (54,835 without buffers and ties), 72,283
   * - Registers
     - 15,871
   * - Core, die
     - 196.56 x 122.85 um, 200.88 x 127.44 um
   * - Router violations, DRC markers
     - 0, 0
   * - Coverage, lines and branches
     - 99.8%, 99.7%
   * - Mutants caught, all and control
     - 96.7%, 90.0%
   * - ``bench_ctu_cycles``
     - 5,878

Three mutants survived in this draw, and no test at the ports can catch
them (doc/verification.rst gives the reasons): a reset constant of
``read_select_q`` in ``kpse_satd``, whose stray value no valid flag accepts;
the chosen flag of depth 5 in ``kpse_drain``, read only for depth 6, which no
candidate reaches; and a refill compare in ``kpse_sched``, which only delays
a refill of the queue's flip-flop window by a cycle. The ``rtl`` check
proved all but 15 of 48,972 compare points; those 15 (``u_satd.sign_count_q``
and others) rest on 20,000 random cycles.

The SRAMs' figures rest on typical-only views with a 10% derate and are
estimates. LVS traced the GDS's metal and vias to the cells' pins, since
ASAP7 has no LVS deck, and the SRAMs are black boxes with their LEF pins.

The project's own checks passed on this layout (``make signoff-own``): the
scan shift through all nine chains (eight of 1,956 or 1,957 flip-flops on
``clk``, one of 218 on ``reg_clk``), the four-state reset check, the Vt
check (0% SLVT, every flip-flop, clock gate and clock buffer LVT), the
keep-out, the floorplan targets (52.81% starting utilization, 1.600:1), the
slice placement and the clock report (port registers within 8.6 ps of the
mean at SS, 4.7 ps at FF).

``make views`` then built the hand-off views of this layout in one session
a corner: the LEF abstract with the keep-out open, SS and FF Liberty from
the constraints without driving cells, the netlist, the SDC and a SPEF for
each corner. They were not read back at a parent level.
