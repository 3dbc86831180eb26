Kolkwitzia-PSE release 1.0
==========================

Release 1.0 is the signed-off layout of ``kpse`` and the files that rebuild
it: the RTL, the testbench and reference model, the constraints by mode, and
the synthesis, scan, floorplan, grid, placement, clock tree, routing, ECO
and view scripts. ``make signoff`` from a clean checkout of commit 4b1d6b0
rebuilds the layout and gives SIGNOFF PASS (run ``final_5``, run record
*Sign-off of the closure pass*). The release run on the same checkout, which
adds the release bars and the planted fault of the design review's finding
S3, failed on that fault alone (run record *Release run 1.0*), so 1.0 stands
as a release candidate until that finding is closed. Commits after 4b1d6b0
change the testbench, the documents and the run records, not the design or
its flow.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module per file, ``EVALUATORS`` = 5
     - ``rtl/``, frozen at commit 4b1d6b0
   * - Specification, interface, review, verification, layout, routing,
       integration notes
     - ``doc/``
   * - Testbench (twelve runs) and reference model
     - ``tb/``, ``model/``, ``tests/``
   * - Constraints: functional, shift, layout and views
     - ``constraints/``
   * - Layout flow from floorplan to the routed ECO, slice placement script
       and pin order
     - ``flow/`` (``5_slices.tcl``, ``kpse.pins``)
   * - Sign-off configuration, locked limits and planted faults
     - ``signoff/``, ``tests/faults/``
   * - Runs and their records
     - ``runs/``

The views (GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC) are built by
``make gds views`` and are not committed. The integration notes give what
they contain and how the chip reads them.

Figures
-------

The figures of run ``final_5`` are in the README's table and in
``runs/signoff.csv``. The throughput is 6,960 cycles a CTU with every CTU of
the workload spending at least 99% of its sample budget, against 8,000.

Estimates
---------

- The SRAMs have typical-only timing views, to which the constraints add a
  10% derate; every path through them, and the power and drop that count
  their 2 mW each, are estimates.
- The register file's model is the project's own, since the kit's has the
  wrong ports.
- LVS treats the SRAMs as black boxes with their LEF pins; the kit has no LVS
  deck of its own and no antenna rules.
- Power is from a zero-delay simulation of the workload, without glitches,
  at the typical corner.

Not run
-------

- No chip-level grid: the block's static drop (2.00%) leaves 1% of the 3%
  to the chip, which must be shown at the chip level.
- The parent-level read-back of the views places the block and times its
  ports, but routes no parent wire to its pins.
- At-speed capture and ATPG: scan shift is simulated through every chain,
  and the functional mode times capture, but no pattern set was generated.
- The timing of a cut on the release candidate: its RTL held the pops at
  every abandonment. The later RTL cuts without holding them, and the sched
  run times the requests after a cut (design review, row S3), but the
  layout was not rebuilt from it.
