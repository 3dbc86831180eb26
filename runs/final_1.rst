First full pass
===============

Run ``final_1`` took commit 6b33efd from a clean checkout to GDS with
``make synth``, ``make place pnr-report`` and ``make gds`` at 8 threads, and
then ran the whole sign-off, ``signoff run signoff/kpse.toml --record``, and
the project's own checks, ``make signoff-own``. The RTL is that of commit
74d502e, the scheduler with its shorter block-count paths.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 54,851 cells (54,797 without buffers and ties), 15,246 registers,
       8,724 um2 of cells, no SLVT
   * - Floorplan
     - core 195.70 x 122.31 um, 1.600:1, 52.75% of the core in cells, taps
       and macros; keep-out 24.3 um square
   * - Placement (slow corner, ideal clocks)
     - WNS -94.1 ps, TNS -0.94 ns, in ``u_sched.u_accum`` (35 endpoints,
       the upper bits of the squares' sums) and ``u_sched.u_prune`` (3, the
       direction check)
   * - Clock tree
     - ``clk`` 15,033 sinks, mean insertion 278.5 ps slow and 164.1 ps fast,
       skew 30.1 and 20.7 ps; port registers within 10.7 ps of the mean;
       SRAM clock pins 14.2 to 21.0 ps after it; ``reg_clk`` 218 sinks,
       skew 2.1 ps
   * - After repair behind the tree
     - setup -16.1 ps slow, hold +5.0 ps fast
   * - Global route
     - 5 M2 edges over the cut capacity by the residual pins, each with free
       tracks (the first version of the stage stopped here twice)
   * - Detailed route
     - 0 violations, 0 wiring faults
   * - Final, extracted
     - setup +63.2 ps slow, +237.7 fast; hold +17.5 ps slow, +4.3 ps fast;
       70,552 cells, 11,287 um2

What failed and why
-------------------

The first attempt on this commit stopped before detailed routing, because
global routing left an overflow of 5: five gcell edges over the adjusted
capacity by one track each, all with free tracks.

The same five M2 edges at (120.8, 10.3) by the residual pins stayed over
the cut capacity with the cut at 0.15 and at 0.10, and M2 was 18% used. The
edges still had real tracks, so the detailed route now starts when at most
ten edges lie over the cut capacity and all have free tracks; the router
then closed with no violation.

Placement on this commit is 94 ps short of the clock, against the 50 ps that
the placement stage is held to. Repair behind the clock tree and on the
routes closes it, but the margin at placement is thinner than the earlier
placements of the same units (``main_8`` and the trial runs in
``runs.csv``), which had different accumulator and prune RTL.

The sign-off's figures and items are in ``signoff_1.rst``.
