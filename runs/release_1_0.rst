Release run 1.0
===============

First attempt
-------------

In the clean checkout of commit 4b1d6b0 in which ``make signoff`` had just
given SIGNOFF PASS (``signoff_3.rst``), ``signoff run signoff/kpse.toml
--release -j 8`` ran every check again with the release bars, in which
nothing may be open and the fault of finding S3 is planted with the other
nine. It took about 28 minutes and ended in SIGNOFF FAIL on that fault
alone::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 518 s
   PASS  gatesim      24 of 24 items passed, 1007 s
   PASS  drc          3 of 3 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 1233 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  faults       9 of 10 items passed, 222 s
           fail cut_refills_window: no item of bench went from pass to fail
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF FAIL kpse (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in the sign-off of the closure pass, and the
record check found the run's 30 main figures within 2% of ``signoff.csv``.

The fault makes a cut empty the scheduler's window of queue entries held in
flip-flops, so the next candidate after an abandonment is read again from
the queue memory. Every run of the bench passes with it. A timing check of
the requests after a cut (the ``sched`` run with ``+cuts``, kept out of the
twelve runs) fails on the RTL itself: each abandonment holds the scheduler's
pops while the cut is evaluated and applied, and 13 of 29 timed requests
over ten seeds came 1 to 8 cycles later than the pop before them allows. The
fault's extra refill adds at most 3 cycles to some of those and fits within
that delay. Finding S3 is therefore open in part (design review, row S3),
and release 1.0 was not made. It needs a scheduler that cuts without
holding its pops, or a specified bound on the cut's delay that a test can
hold the fault to.

Second attempt
--------------

After the scheduler's cut was changed (run record *Sign-off of the
scheduler's cut*), the clean checkout of commit 536e531 in which ``make
signoff`` had given SIGNOFF PASS on run ``final_6`` ran the release run
again, with the fault of S3 now among the ten of every sign-off.

It passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 566 s
   PASS  gatesim      24 of 24 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 1113 s
   PASS  mutants      2 of 2 items passed, 1358 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 269 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS kpse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed, the fault of S3 failed run abandon on the assertion
``cut_keeps_next``, and the record check found the run's 32 main figures
within 2% of ``signoff.csv``. Release 1.0 is made from commit 536e531.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
   * - ``make signoff`` (``final_5``)
     - 4b1d6b0
     - SIGNOFF PASS, 29 checks, nine faults
   * - ``signoff run --release``
     - 4b1d6b0
     - SIGNOFF FAIL, faults 9 of 10
   * - ``make signoff`` (``final_6``)
     - 536e531
     - SIGNOFF PASS, 29 checks, ten faults
   * - ``signoff run --release``
     - 536e531
     - SIGNOFF PASS, 30 checks, ten faults
