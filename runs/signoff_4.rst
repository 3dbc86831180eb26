Sign-off of the scheduler's cut
===============================

The release run of commit 4b1d6b0 failed on the planted fault of finding S3
(``release_1_0.rst``): every abandonment held the scheduler's pops while the
cut waited for the pipeline to drain, so requests after a cut came 1 to 8
cycles late and no test could tell the fault from that delay. The scheduler
now lets pops go on while a message waits, and only the apply cycle of a
cut that matches takes the pop stage (commit 78b365b). The ``sched`` run
times the request after each removal exactly (``+cuts``), the loop
assertion measures across waiting messages, and a new assertion,
``cut_keeps_next``, catches the fault in run abandon.

Run ``final_6``
---------------

A first clean checkout of the change stopped before detailed routing: the
first repair of global routing left 10 edges over the cut capacity, and the
second round, which routes every net again, left 282. That round now runs
only when the first passes the limit of 25 (commit 536e531). A second clean
checkout of commit 536e531, with an empty build folder, then ran ``make
signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` to SIGNOFF PASS: 29
checks, with the lock, the outline goal and all ten planted faults, and the
project's own checks.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  slack        36 of 36 items passed, 645 s
   PASS  bench        16 of 16 items passed, 652 s
   PASS  gatesim      24 of 24 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1087 s
   PASS  ir           2 of 2 items passed, 1232 s
   PASS  mutants      2 of 2 items passed, 1274 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 224 s
   SIGNOFF PASS kpse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_5`` (4b1d6b0)
     - ``final_6`` (536e531)
   * - Synthesis, cells
     - 54,273
     - 54,444
   * - Placement WNS, slow corner
     - +59.8 ps
     - +65.2 ps
   * - Global route after repair
     - 35, then 20 after a second round
     - 10, kept
   * - Setup slack, SS / FF (func)
     - +96.4 / +250.2 ps
     - +71.9 / +243.5 ps
   * - Hold slack, SS / FF (func)
     - +31.7 / +10.3 ps
     - +32.1 / +10.1 ps
   * - Setup slack, SS (shift)
     - +5.49 ns
     - +5.53 ns
   * - ``clk`` mean insertion SS, skew, port registers (own report)
     - 265.7 ps, 31.6 ps, +10.9 ps
     - 268.8 ps, 36.9 ps, +16.2 ps
   * - Static drop, VSS / VDD
     - 2.00% / 1.30%
     - 1.82% / 1.31%
   * - Power, steady state
     - 60.5 mW
     - 60.9 mW
   * - Die, utilization at start
     - 25,490 um2, 52.91%
     - 25,545 um2, 52.74%
   * - Placed cells, hold buffers
     - 73,550, 11,623
     - 72,969, 11,199
   * - Mutants, all / control
     - 86.7% / 95.0%
     - 93.3% / 90.0%
   * - Coverage, lines / branches
     - 99.8% / 99.7%
     - 99.8% / 99.7%
   * - Workload, scheduler-bound run
     - 6,960 and 6,638 cycles
     - 6,960 and 6,638 cycles

The mutant draw moved again with the scheduler's edits; the survivors are
listed in the verification guide. The release run on the same checkout is
in ``release_1_0.rst``.
