Kolkwitzia-PSE release 1.0
==========================

Release 1.0 is the signed-off layout of ``kpse`` and the files that rebuild
it: the RTL, the testbench and reference model, the constraints by mode, and
the synthesis, scan, floorplan, grid, placement, clock tree, routing, ECO
and view scripts. It was made from commit 536e531. In a clean checkout of
that commit with an empty build folder, ``make signoff`` rebuilt the layout
(run ``final_6``) and gave SIGNOFF PASS with the project's own checks, and
``signoff run signoff/kpse.toml --release`` then passed with nothing open
and all ten planted faults caught (run records *Sign-off of the scheduler's
cut* and *Release run 1.0*). Later commits change documents and run records
only, and later design changes come as jobs of their own.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module per file, ``EVALUATORS`` = 5
     - ``rtl/``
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

The figures of run ``final_6`` are in the README's table and in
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

- No chip-level grid: the block's static drop (1.82%) leaves 1.18% of the 3%
  to the chip, which must be shown at the chip level.
- The parent-level read-back of the views places the block and times its
  ports, but routes no parent wire to its pins, and one port figure misses
  its tolerance with its cause not found (run record *Parent-level reading
  of the views*).
- At-speed capture and ATPG: scan shift is simulated through every chain,
  and the functional mode times capture, but no pattern set was generated.
