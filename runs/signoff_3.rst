Sign-off of the closure pass
============================

``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` in a clean checkout
of commit 4b1d6b0, with an empty build folder, built run ``final_5`` from the
RTL to the GDS through the slew ECO, and the sign-off ended in SIGNOFF PASS:
29 checks passed in both modes at SS, TT and FF, the new outline goal and
nine planted faults included, and five had nothing to judge. The project's
own checks passed on the same layout. The flow took about 5 minutes from the
RTL to the GDS and the sign-off 23 minutes at 8 cores. The recorded figures are in
``signoff.csv``; the layout changes that led here are in ``final_4.rst``. A
second clean checkout of the same commit, outside the project's usual
place, gave the same figures with the lock check not applicable.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  crossings    9 of 9 items passed, 167 s
   PASS  lvs          7 of 7 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  electrical   13 of 13 items passed, 247 s
   PASS  parasitics   3 of 3 items passed, 250 s
   PASS  slack        36 of 36 items passed, 252 s
   PASS  corners      11 of 11 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  macros       15 of 15 items passed, 516 s
   PASS  bench        16 of 16 items passed, 542 s
   PASS  rtl          7 of 7 items passed, 700 s
   PASS  power        4 of 4 items passed, 870 s
   PASS  gatesim      24 of 24 items passed, 899 s
   PASS  exceptions   3 of 3 items passed, 967 s
   PASS  clocks       16 of 16 items passed, 969 s
   PASS  constrained  19 of 19 items passed, 969 s
   PASS  sdc          21 of 21 items passed, 970 s
   PASS  routing      6 of 6 items passed, 981 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  mutants      2 of 2 items passed, 1191 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 190 s
   SIGNOFF PASS kpse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_3``
     - ``final_5``
   * - Setup slack, SS / FF (func)
     - +65.5 / +234.7 ps
     - +96.4 / +250.2 ps
   * - Hold slack, SS / FF (func)
     - +28.9 / +9.1 ps
     - +31.7 / +10.3 ps
   * - Setup slack, SS (shift)
     - +6.52 ns, ``scan_en`` held at 1
     - +5.49 ns, ``scan_en`` timed at 3 ns
   * - ``clk`` mean insertion, SS / FF
     - 287.5 / 170.3 ps
     - 265.3 / 155.6 ps
   * - ``clk`` skew, port registers from the mean
     - 30.0 ps, 8.2 ps
     - 31.3 ps, 10.9 ps (own clock report, SS)
   * - Workload
     - 5,878 cycles a CTU, 1,200 to 1,716 blocks priced
     - 6,960 cycles a CTU, 1,736 to 1,744 blocks priced
   * - Scheduler-bound run
     - (none)
     - 6,638 scheduler cycles on a CTU of 238 expanded pops
   * - Power (window)
     - 60.1 mW (whole run)
     - 60.5 mW (steady state, 23,591 to 58,391 ns)
   * - Static drop, VSS / VDD
     - 2.87% / 1.83%
     - 2.00% / 1.30%
   * - Die
     - 25,600.1 um2
     - 25,490.0 um2 (goal at most 26,100)
   * - Cells, synthesized / placed
     - 54,888 / 72,283
     - 54,273 / 73,550
   * - Coverage, lines / branches
     - 99.8% / 99.7%
     - 99.8% / 99.7%
   * - Mutants, all / control
     - 96.7% / 90.0%
     - 86.7% / 95.0%
   * - DRC, router violations
     - 0 / 0
     - 0 / 0

The mutant draw moved with the edits of the decision unit. Five mutants
survive: the two known ones (the SATD read select's reset value, and the
scheduler's window refill compare, argued equivalent in the verification
guide) and three new ones in the decision unit's group fold and pass and in
the scheduler's BT_H legality for the first pending child, which the
verification guide lists with what was done about them.

The slew ECO found nothing on the routed database (``eco: slew violations 0
before, 0 after``): the ``scan_en`` tree is now sized by the repairs behind
the clock tree and after global routing. The flow's router left 20 global
route edges over the cut capacity with free tracks and ended with no
violation; its wiring check lists one loop on a clock leaf net on M1.

The planted fault of finding S3 is judged with the release bars alone and is
not in this run; the release run is in ``release_1_0.rst``.

The same checkout, advanced to commit 6210a73 (testbench, documents and run
records only), rebuilt nothing with ``make signoff`` and gave SIGNOFF PASS
again, with 30 checks: the record check found every main figure within 2%
of ``signoff.csv``, and the testbench of commit ad78486 caught 28 of 30
mutants and 19 of 20 control mutants.
