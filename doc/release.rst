Kolkwitzia-PSE releases
=======================

Release 1.7
-----------

Release 1.7 mends two faults of release 1.6's source and register crossing
logic, which decided a CTU's tree with register values other than the
specified ones on legal input (design review, rows H1 and H2; run record
*Release 1.7: start under HOLD and the reset of both domains*). The flow,
constraints and outline are those of release 1.6.

What changed
~~~~~~~~~~~~

- A first beat that ``src_tready`` let in while its CTU could start now
  starts in the next cycle. A CONTROL.HOLD landing in that cycle used to
  hold the beat in the port registers, stop ``src_tready`` in mid-CTU and
  give the CTU the values in force when HOLD cleared.
- The main domain takes no register image for 24 ``clk`` cycles after
  ``rst``, and clears ``image_valid`` while the register reset is seen on
  ``clk``. With both resets asserted together and ``rst_n`` released at
  its minimum, a waiting CTU used to be searched with the image from
  before the reset, or with power-up contents. Under ``reg_rst_n`` alone no
  CTU now starts until the reset values arrive.
- The testbench sweeps HOLD writes over 48 CTU boundaries (run ``regs``),
  resets both domains 32 times in mid-operation (run ``reset_main``) and
  starts runs ``reset_main`` and ``partial`` from the minimum power-up
  sequence. The reset simulation takes that sequence, and its netlist run
  is an own check of ``make signoff``. Two planted faults were added.
- The interface, specification and integration notes say when a CTU's
  beats are taken and its search starts, bound an abandonment's latency at
  47 requests, and define subtree completion, ``reg_rdata`` during a
  write's acknowledge, STATUS under ``rst_n`` and the snapshot of a held
  first beat.

What was measured
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Build
     - Run
     - Setup at SS, hold at FF (ps)
     - Power at TT (mW)
     - Clock tree (mW)
   * - ``kpse``
     - ``final_12``
     - +60.1, +5.0
     - 44.80
     - 3.76
   * - ``kpse_1200``
     - ``grade_6``
     - +1.8, +5.0
     - 53.48
     - 4.72
   * - ``kpse_tall``
     - ``tall_4``
     - +61.8, +4.4
     - 45.08
     - 3.84

Each layout was built from the files of commit cac6287 and signed off with
``--record`` at 3c6a77d (SIGNOFF PASS, 29 checks, faults 12 of 12, and the
project's own checks). The bench keeps 6,960 cycles a CTU (6,968 at
1.2 GHz), and its twelve runs take 16.7 s. Continuous integration passed
on a fresh clone of commit c471dcb with an empty home folder in 17
minutes. The 1.2 GHz grade's worst setup
path now runs from the ``tree_tready`` input into the drain's beat count,
with 1.8 ps to spare.

What was not run
~~~~~~~~~~~~~~~~

In clean checkouts of commit 1c111fe with empty build folders, ``make
signoff SIGNOFF_FLAGS="--release -j 7"`` and the same with
``GRADE=kpse_1200`` gave SIGNOFF PASS with the release bars (30 checks,
record 32 of 32) and the own checks, and each final DEF was identical byte
for byte to that of ``final_12`` (SHA-256 632f737b...) and ``grade_6``
(116313e4...). The tall derivative's release run was not made, so release
1.7 is signed off but not released. ``make correlate``, the views, their SPEF comparison
and the views check were run on the 1.0 GHz layout alone, where they passed
(all 100 setup and 101 hold ends within 10 ps, SPEF +0.00%); they were not
run on the other two builds. The power-up case of the testbench
was not seen to fail on release 1.6 in Verilator, which starts from zeros;
its netlist reset simulation fails there. The metal-only ECO change files
hold for release 1.5's layout ``final_10``.

Release 1.6
-----------

Release 1.6 recovers power in all three builds and changes nothing that the
block does. The breakdown of release 1.5's sign-off power (``make
power-breakdown``) found 7,218 of the 1.0 GHz grade's 15,667 flip-flops
clocked while their data held, 8.65 mW in all, and a clock tree whose leaves
were driven by the largest buffer in the list. Standard-cell power at TT in
the steady window fell by about 40% in each build (run record *Release 1.6:
power recovery*).

What changed
~~~~~~~~~~~~

- Clock gating. 63 clock gates more, 148 in all, put 14,896 of the 15,379
  flip-flops on ``clk`` behind gates (specification, section Clock gating).
  Each gated register keeps its load condition and reset, and ``make
  lockstep`` compares every register with release 1.5's RTL in every
  cycle. The plan was reviewed before the RTL changed (design review, rows
  C1 to C5). The reset simulation now requires every gate's enable to be
  known from reset on.
- The clock tree's leaf clusters are driven by ``BUFx8`` and the trunk by
  ``BUFx12f``, in place of the tree builder's choice, which drove most
  leaves with ``BUFx12f`` and padded the tall derivative's gated branches.
- Stage ``15_vt`` swaps the 1.2 GHz grade's SLVT cells back to LVT wherever
  every path through the cell keeps 5 ps of setup.
- ``make power-breakdown`` gives power by unit and class and the
  flip-flops by band from a sign-off's output folder.
- The README gives the targets against the results of the three builds,
  and the history of releases moved here.

What was measured
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Build
     - Run
     - Standard cells at TT (mW), 1.5 and 1.6
     - Clock tree (mW)
     - Setup at SS, hold at FF (ps)
   * - ``kpse``
     - ``final_11``
     - 30.09, 18.08
     - 3.80
     - +64.5, +5.1
   * - ``kpse_1200``
     - ``grade_5``
     - 35.33, 21.41
     - 4.58
     - +5.2, +5.1
   * - ``kpse_tall``
     - ``tall_3``
     - 30.97, 18.04
     - 3.65
     - +62.2, +5.0

Each layout was built at commit bba48ff and signed off there with
``--record`` (SIGNOFF PASS, 29 checks, and the project's own checks). The
bench keeps 6,960 cycles a CTU (6,968 at 1.2 GHz). In the 1.2 GHz grade 60
of 1,799 SLVT cells stay, and the cells' leakage at SS and 100 C fell from
0.649 mW (release 1.5) to 0.562 mW. The flow's final reading lies within
1.1 ps of sign-off in every build, and the views' SPEF files equal sign-off's
extraction. Release 1.6 is released from commit 88a245b. In clean checkouts with empty
build folders, ``make signoff SIGNOFF_FLAGS="--release -j 7"`` and the same
with ``GRADE=kpse_1200`` and ``GRADE=kpse_tall``, two at a time, each gave
SIGNOFF PASS with the release bars (30 checks with the lock, record 32 of
32 within 2%, faults 10 of 10) and the project's own checks, and each final
DEF was identical byte for byte to that of ``final_11`` (SHA-256
c92086c7...), ``grade_5`` (8e751808...) and ``tall_3`` (cbf07fef...). The
1.0 GHz grade's release run was made at 7e39206, whose files differ from
88a245b only in the tall derivative's rows of ``runs/signoff.csv``.

Continuous integration passed on a fresh clone of commit b0f51d3 with an
empty home folder in 23 minutes, while two release sign-offs shared the
machine (55 layout-check tests passed and 1 skipped in each placed
configuration). ``make correlate``, the views, their SPEF comparison and
the views check passed on the recorded layouts of all three builds.

What was not run
~~~~~~~~~~~~~~~~

The metal-only ECO change files hold for release 1.5's layout ``final_10``
and were not tried on release 1.6's layouts. The SRAMs' clocks were not
gated, and their power is an estimate from models that charge every clock
edge.

The integration notes' port and timing tables were not taken again on
release 1.6's layouts. The lockstep comparison ran on four bench runs
with the final RTL. The tall derivative's clock spread at SS grew from 22 to 38 ps, while
its port registers stay within 19 ps of the mean (the limit is 30 ps).

Release 1.5
-----------

Release 1.5 changes how the routed block is timed, and nothing that it
does. Until release 1.4 the routed design repair, the hold repair, the
metal-only ECO stage, the clock and hold reports of routed stages and the
hand-off views read the router's own extraction, which gives the wires
about 9% more capacitance than OpenROAD's extraction with the same rules
file, while the final reading and sign-off read OpenROAD's. Now every step
after detailed routing reads OpenROAD's extraction of its DEF, through one
procedure, and each repair is followed by an extraction and a reading of
its result. The three builds were routed again from their release 1.3 and
1.4 placements with the files of commit 7f60098 (runs ``final_10``,
``grade_4``, ``tall_2``); ``make signoff SIGNOFF_FLAGS="--record -j 8"`` gave
SIGNOFF PASS with the locked limits and the project's own checks for each,
and the figures are recorded at commit a4c67ba. No RTL, testbench,
constraint or locked limit changed.

Release 1.5 is released from commit e3c000c: in three clean checkouts of
it with empty build folders, ``make signoff SIGNOFF_FLAGS="--release -j
7"``, the same with ``GRADE=kpse_1200`` (at ``-j 6``) and with
``GRADE=kpse_tall`` each gave SIGNOFF PASS with the release bars (30 checks
with the lock, record 32 of 32 within 2%, faults 10 of 10), the flow's final
reading and the project's own checks, and each final DEF was identical byte
for byte to that of ``final_10``, ``grade_4`` and ``tall_2`` (run record
*Release 1.5: one extraction after routing*, section Release runs). The
commits after e3c000c change documents, run records and the ECO's own
sign-off configuration, which ``make signoff`` does not read. Releases 1.4
to 1.0 stay buildable from their own commits (section Rebuilding a
release).

Continuous integration passed on a fresh clone of commit 574983a with an
empty home folder in 9 minutes while two sign-off runs shared the machine,
and on commit 54a678a in 8.5 minutes (7 minutes for release 1.4). It builds
no routed layout, so the one test of the abstract comparison that reads the
1.0 GHz grade's own abstract is skipped there (55 passed, 1 skipped, for the
1.0 GHz grade and for the derivative), and the early sign-off and the lock
checks of the other two configurations end PARTIAL by design. The skipped
test runs wherever ``make views`` has written the abstract.

What changed
~~~~~~~~~~~~

- ``extract_routed`` (``flow/route_common.tcl``) runs ``flow/extract.tcl``
  in OpenROAD on a routed DEF, with the kit's rules file and the cut
  resistances of the settings, and reads the SPEF at every corner. The
  final stage, the routed design repair, the hold repair, the ECO stage, the
  final reading, the views and the views check's flat timing use it; the
  separate final extraction step is gone, since the hold repair's own
  extraction is that of the final DEF.
- The timing-model sessions name their worst setup and hold end between
  registers, into each output group and from each input group, with the
  paths in ``timing_slow.rpt`` and ``timing_fast.rpt``, and they time a
  gate's inputs one by one, as sign-off does.
- ``make port-requirements`` (part of ``make views``) writes the setup and
  hold requirements, output times and clock tree paths that the models
  carry, by port group; ``make check-views-spef`` holds the views' SPEF
  files to sign-off's extraction of the same layout.
- The ECO cases ``satd_truncate`` and ``select_split`` were derived again
  for the 1.0 GHz layout of run ``final_10``, since their change files named
  buffer nets of release 1.2's layout. ``select_split`` gave SIGNOFF PASS in
  a full sign-off of the ECO's configuration. ``satd_truncate`` passed 25
  checks (frozen, equivalence, routing, DRC, LVS and slack among them) and
  failed the testbench runs, as it must, since it changes the SATD rounding
  that the locked testbench checks, so its sign-off stays a listed miss.
- The grade settings files begin with a short title.

What was measured
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.4 (``final_9``) and 1.5 (``final_10``)
     - 1.2 GHz, 1.4 (``grade_3``) and 1.5 (``grade_4``)
     - ``kpse_tall``, 1.4 (``tall_1``) and 1.5 (``tall_2``)
   * - Setup at SS, sign-off
     - +63.8, +63.8 ps
     - +8.7, +8.7 ps
     - +53.8, +53.8 ps
   * - Hold at FF, sign-off
     - +5.0, +5.1 ps
     - +3.9, +5.1 ps
     - +4.4, +5.3 ps
   * - Hold at FF, the hold repair's own reading
     - +5.1, +5.0 ps
     - +5.1, +5.1 ps
     - +5.0, +5.2 ps
   * - Hold cells added after routing
     - 8, 10
     - 16, 27
     - 27, 34
   * - Cells placed
     - 61,151, 61,153
     - 61,837, 61,848
     - 62,066, 62,073
   * - Power at TT
     - 56.88, 56.88 mW
     - 67.33, 67.33 mW
     - 57.76, 57.76 mW
   * - Wire capacitance after the hold repair, as the repair read it
     - 71.858, 65.818 pF
     - 73.757, 67.496 pF
     - 78.976, 72.558 pF
   * - Wire capacitance, sign-off's extraction (1.5)
     - 65.818 pF
     - 67.496 pF
     - 72.558 pF

Not run: ``make correlate`` on the 1.4 layouts other than those of the
1.0 GHz grade and the derivative; the metal-only ECO dry runs on the
1.2 GHz grade and the derivative, and the case ``drain_number`` on any new
layout. The run record *Release 1.5: one extraction after routing* gives
the rest.

Known weaknesses
~~~~~~~~~~~~~~~~

- The tall derivative keeps less setup than the 1.0 GHz grade (+53.8 ps
  against +63.8 ps at SS). The placer put the drain unit beside the tree
  pins on the south edge, so ``tree_tready`` fans out to 27 registers and
  the read data of the record banks runs 106 to 125 um (*Design review*,
  row T2). Moving the record banks or the tree pins closer was not tried.
- The derivative's residual bus funnels from 26.6 um of east edge into the
  SATD band's first tier. It takes 6.4 mm of wire against 1.8 mm, had 1,588
  overflowing edges on the first routes before the router's own iterations
  cleared them, and leaves the tightest gcell after repair at 107%
  (*Design review*, row T3). A slice rule that lays the input registers in
  pin order at the east edge was not tried.
- The derivative's clock tree has 1,159 ``clk`` buffers against 774 in the
  1.0 GHz grade, with 8.21 mW of clock power at TT against 7.55 mW, from
  the same tree settings. Why the tall outline splits the leaves was not
  traced (*Design review*, row T6). Its static drop, 1.51% on each rail, is
  above the 1.0 GHz grade's, because the straps keep their offsets from the
  west edge and the last one stands 16.4 um from the east edge (row T4).
- Only one placement of the derivative was made, since it met every target
  at its first full run. Release 1.5 routed it again (``tall_2``). The
  metal-only ECO dry runs were not made on it, nor on the 1.2 GHz grade.
- The floorplan's macro overlap stop is seen to fail only on a halo
  overlap, because the macro placement command refuses to put macros over
  one another before the check reads them. The floorplan check does not
  check the places of the queue and the record banks, only those of the
  statistics banks, the orientations and the grid, and the abstract
  comparison test reads the 1.0 GHz grade's views only.
- The 1.2 GHz grade closes with little setup in hand, +8.7 ps at SS at the
  ``src_tdata`` inputs, whose paths carry a hold delay cell behind the LVT
  port buffer. Placing the interface registers by their pins was not tried,
  since every port path met. The hold cells that release 1.5's repair added
  (27 against 16) left that margin unchanged.
- Hold at FF is padded to 5 ps and sign-off keeps 5.07 to 5.28 ps. A repair
  estimates the wires of the cells that it adds until the extraction after
  its routing, so a larger repair could land under the margin. The stage
  reads the result after that extraction, but it does not repair a second
  time.
- The 1.0 GHz grade keeps less setup than release 1.2 (+63.8 ps against
  +88.5 ps) and less hold at FF (+5.0 ps against +8.7 ps), because the flow
  no longer over-repairs on a pessimistic reading. Its power is 0.8% over
  release 1.2's, with 0.58 mW more in the clock tree.
- The tree's leaves are drawn by place, not by pipeline stage. Leaves of 64
  registers, tried on the 1.2 GHz grade, came out smaller and worse. The
  1.2 GHz grade's skew at the registers is 32.6 ps at SS against 21.0 ps in
  the 1.0 GHz grade.
- SLVT cells also stand on paths with slack to spare (2,196 in the 1.2 GHz
  grade). A pass that swaps them back where slack allows was not tried.
- Each grade has its own timing models, which differ at the ports. Their
  sessions read hold at FF below 0 only from input ports (down to -2.94 ps
  at 1.0 GHz, -3.26 ps at 1.2 GHz and, in the derivative, -4.02 ps at SS on
  ``scan_in[4]``), which is the block's hold requirement at those pins. A
  parent register clocked at the block's port reference meets it with its
  clock-to-output (*Kolkwitzia-PSE integration notes*, section Port
  budgets).
- The metal-only ECO change files name buffer nets of one layout's repairs,
  so each must be derived again for a new layout. ``drain_number`` still
  names nets of release 1.2's layout and was not run. The equivalence check
  shows a wrong change as no answer (exit 2) after up to 15 minutes, not as
  a named difference, while sign-off's own equivalence check named the
  registers. ``satd_truncate`` changes the function that the locked
  testbench checks, so its sign-off cannot pass. The router still rewires a
  few nets outside each change, and sign-off's DRC samples windows of the
  die (run record *Metal-only ECO dry runs*).
- The spare flip-flops are on no scan chain, so logic that an ECO builds on
  them is not reached by scan. The spare clock gates' test enables are tied
  low until an ECO takes one.
- Global routing closes with no overflow, but its tightest gcells, in the
  SATD adder columns, still read about 107% of what detailed routing can
  fill (measured on release 1.1).
- Four mutants of the sign-off's draw survive, each argued equivalent at the
  ports in *Verification*.
- A cut waits for the scheduler's pipeline to drain before it is matched,
  so during a run of leaf pops candidates of an abandoned split can still
  be popped and priced first. The specification allows this, but it spends
  the prediction engine's work.
- The scheduler's worst case is 7,126 cycles a CTU, above the residual
  link's 7,000 though under the 8,000 target (*Kolkwitzia-PSE
  specification*, section Throughput).
- The block's static drop, 1.67% in the 1.2 GHz grade, leaves 1.33% of the
  3% to the chip's own grid.

Release 1.4
-----------

Release 1.4 adds a derivative of the 1.0 GHz grade, ``kpse_tall``, for a
slot that is taller than it is wide: the same RTL, netlist, clocks, port
budgets, SRAMs and spare plan, laid out in an outline of height over width
1.6, with the request and residual pins on the east edge below the
keep-out, the source stream, register port, ``clk`` and ``rst_n`` on the
west edge, the tree output on the south edge and the scan pins on the north
edge (*Kolkwitzia-PSE specification*, section Tall derivative). Its layout
is run ``tall_1``, built with the files of commit 603633a; ``make signoff
GRADE=kpse_tall SIGNOFF_FLAGS="--record -j 8"`` gave SIGNOFF PASS with its
locked limits and the project's own checks, and the figures are recorded at
commit 7b2574e. The two grades of release 1.3 stay the product: their
layouts, rebuilt with the changed common scripts, came out byte for byte as
in ``final_9`` and ``grade_3``, so they were not signed off again beyond the
release runs. No RTL and no locked limit changed; the derivative's limits
were added to the lock.

Release 1.4 is released from commit 60c251e: in three clean checkouts of
it with empty build folders, ``make signoff SIGNOFF_FLAGS="--release -j
7"``, the same with ``GRADE=kpse_1200`` (at ``-j 6``) and with ``GRADE=kpse_tall`` each
gave SIGNOFF PASS with the release bars (30 checks with the lock, record 32
of 32 within 2%, faults 10 of 10) and the project's own checks, the two
grades' final DEFs again identical byte for byte to ``final_9`` and
``grade_3``; ``make correlate`` on the derivative put the flow's final
reading within 0.3 ps of sign-off's over the 100 worst ends, and ``make
views views-check`` passed on its views (run record *Release 1.4: the tall
derivative*, section Release runs). Releases 1.3 to 1.0 stay buildable from
their own commits (section Rebuilding a release).

What changed
~~~~~~~~~~~~

- ``GRADE=kpse_tall`` selects the derivative, with its own build folder
  (``build/kpse_tall``), its sign-off configuration
  (``signoff/kpse_tall.toml``, which differs from ``signoff/kpse.toml`` only
  in its limits file), its layout settings (``flow/grade_kpse_tall.tcl``)
  and its pin order (``flow/kpse_tall.pins``). The netlist and constraints
  are the 1.0 GHz grade's.
- The stage scripts stay common to every build. Three floorplan rules are
  new, each a named branch that the derivative's settings switch on: the
  queue register file placed by a share of the core width, an accumulator
  region of given height under the statistics banks (its top snapped to
  the row grid), and an SATD band whose first column stands at its east
  end, under the residual pins. The floorplan stage now stops on
  overlapping macros or halos, and the layout checks read the
  configuration's settings and pin order, holding a tall outline's aspect
  as height over width.
- The hand-off views add the pin order and a pin table (port, direction,
  edge, layer, place) for each configuration, and the views check reads the
  configuration's pin order.
- Continuous integration checks the lock of all three configurations and
  places the derivative with its floorplan, slice and layout-check tests
  (``make ci-tall``).
- The layout pictures keep their long side at 1,000 pixels;
  ``doc/layout_tall.png`` is the derivative's.

What was measured
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, 1.0 GHz (``final_9``)
     - 1.4, ``kpse_tall`` (``tall_1``)
   * - Die; core, long side over short
     - 200.448 x 127.440 um, 25,545 um2; 196.13 x 122.58 um, 1.600
     - 126.576 x 200.880 um, 25,427 um2; 122.256 x 195.750 um, 1.601
   * - Starting utilization
     - 53.23%
     - 53.44%
   * - Setup at SS, sign-off and the flow's final reading
     - +63.8 ps, +64.4 ps
     - +53.8 ps, +53.4 ps
   * - Hold at SS and FF, sign-off
     - +21.2 ps, +5.0 ps
     - +12.0 ps, +4.4 ps
   * - Hold buffers (port, scan hop, functional)
     - 201 (187, 8, 6)
     - 182 (152, 16, 14)
   * - Power at TT, steady window; clock tree
     - 56.88 mW; 7.55 mW
     - 57.76 mW; 8.21 mW
   * - Static drop, worst rail
     - 1.38%
     - 1.51%
   * - Clock at the registers, SS: skew, mean arrival
     - 21.0 ps, 297 ps
     - 21.0 ps, 278 ps
   * - Port registers from the mean arrival
     - 10.1 ps
     - 8.7 ps
   * - Cells, standard-cell area
     - 61,151, 10,629 um2
     - 62,066, 10,692 um2
   * - Tightest gcell after repair
     - 104%
     - 107%
   * - Spare reach, logic and flip-flops
     - 17.8 um, 32.3 um
     - 18.5 um, 32.3 um
   * - ``bench_ctu_cycles``
     - 6,960
     - 6,960

The run record *Release 1.4: the tall derivative* gives the runs, the worst
paths and the tightest gcells.

What is estimated or not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs' figures rest on typical-only views, as before. Only one layout
of the derivative was made, since it met every target at the first full
run; no alternative placement of the drain unit or the residual bus was
tried. The metal-only ECO dry runs were not made on the derivative, and the
abstract comparison of the grades does not apply to it, since its outline
is another. The chip's tall slot has no parent floorplan beyond the views
check's own. Section Release 1.5, Known weaknesses, lists what stays open.

Release 1.3
-----------

Release 1.3 adds a 1.2 GHz speed grade of the block, ``kpse_1200``, for a
faster product that drops the macro into the same slot, and makes the
flow read timing as sign-off does. The 1.0 GHz grade, ``kpse``, stays the
product of release 1.2 in function, outline, pins and limits, but its
layout was rebuilt with the corrected flow (run ``final_9``). The 1.2 GHz
grade is run ``grade_3``. Both layouts were built with the files of commit
fb36630; ``make signoff`` and ``make signoff GRADE=kpse_1200``, each with
``--record``, gave SIGNOFF PASS with the project's own checks, and the
figures are recorded at commit cbad80f. Release 1.3 is released from
cbad80f: in a clean checkout of it, ``make signoff SIGNOFF_FLAGS="--release
-j 8"`` and the same with ``GRADE=kpse_1200`` rebuilt both layouts and
passed the release bars with nothing open (30 checks each with the lock,
record 32 of 32, faults 10 of 10; run record *Release 1.3: the 1.2 GHz
grade and the flow's timing against sign-off*, section Release run). No RTL and no locked
limit of the 1.0 GHz grade changed; the 1.2 GHz grade's limits were added to
the lock.

What changed
~~~~~~~~~~~~

- A make variable, ``GRADE``, selects the grade. ``GRADE=kpse_1200`` takes
  the grade's constraints (the shared bodies at 833 ps), its design file
  and sign-off configuration (``signoff/kpse_1200.toml``, with the same
  modes, checks and planted faults as ``signoff/kpse.toml``), SLVT cells for
  logic in synthesis and every repair, and its own build folder.
  ``make signoff`` with no arguments still builds the 1.0 GHz grade.
- Every layout stage times by the tables, as sign-off does: the router's
  projection of sign-off keeps its layout parts but no longer adds its
  terms for switching neighbours and its fitted factors, and the inputs of
  a gate are timed one by one. The final reading times the routed layout on
  OpenROAD's extraction, which sign-off runs (run record *Flow and sign-off
  timing*).
- The reset pins keep the interface's fixed bounds of 1 ns and 5 ns in the
  functional mode of both grades, and one shift period in the shift mode.
- Port buffers are LVT in both grades, and the routed hold repair pads the
  functional ends to 5 ps.
- The clock report among the own checks reads the handed-over layout
  (``16_hold``) on its own extraction.
- The abstract obstructs every threshold implant, so both grades'
  abstracts are the same, and ``make compare-grade-lef`` compares them.
- ``make correlate``, ``make final-reading`` and ``make leakage`` are new.

What was measured
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``final_8``)
     - 1.3, 1.0 GHz (``final_9``)
     - 1.3, 1.2 GHz (``grade_3``)
   * - Setup at SS, sign-off and the flow's final reading
     - +88.5 ps, +29.5 ps
     - +63.8 ps, +64.4 ps
     - +8.7 ps, +8.8 ps
   * - Hold at FF, sign-off and the flow's final reading
     - +8.7 ps, +3.3 ps
     - +5.0 ps, +5.0 ps
     - +3.9 ps, +3.9 ps
   * - Hold buffers
     - 1,058
     - 201
     - 348
   * - Power at TT, steady window
     - 56.44 mW
     - 56.88 mW
     - 67.33 mW
   * - Static drop, worst rail
     - 1.41%
     - 1.38%
     - 1.67%
   * - SLVT cells
     - 0
     - 0
     - 2,196 (3.6%)

What is estimated or not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs' figures rest on typical-only views, as before. The repairs
still read the router's own extraction, about 9% heavier than sign-off's.
The metal-only ECO dry runs of release 1.2 were not repeated on the new
layouts. No tree drawn by pipeline stage and no leakage recovery of SLVT
cells were tried. Section Release 1.5, Known weaknesses, lists what stays
open.

Release 1.2
-----------

Release 1.2 makes the block ready for a late fix without new base masks, and
makes it meet hold by the flow's own reading as well as by sign-off's. It
changes no target of the specification, no locked limit, no outline, pin or
port budget, and no RTL. Its layout is run ``final_8``, built from commit
c070497: in a clean checkout of that commit with an empty build folder,
``make signoff`` gave SIGNOFF PASS with the project's own checks (run record
*Spare cells and hold after routing*, section Run final_8). In a clean
checkout of commit 497a2fb, which adds the ECO stage and changes no layout
stage's result, ``make signoff SIGNOFF_FLAGS="--release -j 8"`` rebuilt the
same layout and passed the release bars with nothing open (30 checks with
the lock, record 32 of 32 within 2%, faults 10 of 10; same record, section
Release run). Releases 1.1 and 1.0 stay buildable from their own commits
(section Rebuilding a release).

What changed
~~~~~~~~~~~~

- Spare cells: 1,301 in 68 clusters, with 340 shared ties, 173.6 um2 or
  1.6% of the standard-cell area, placed by query and fixed before detailed
  placement (stage ``7_spares``; specification, section Spare cells). The
  mix follows the functions that the netlist uses most, with the kit's hold
  delay cells, 68 scan flip-flops and 43 clock gates. Each cluster holds a
  set of the mix, and the clusters beside the SATD and accumulator slices a
  second set. Spare flip-flops hang on register leaves of ``clk``, spare
  clock gates beside the design's gates; none is on a scan chain. A spare
  map (instance, function, cell, location) is a hand-off file of ``make
  views``.
- The clock tree builder gets its leaf cluster size and span (40 registers,
  40 um), so that the tree does not swing with a small change in the
  placement: without them the spares' placement took 1,312 ``clk`` buffers,
  with them 692.
- Hold is repaired again on the routed wires (stage ``16_hold``), under the
  layout constraints to no margin and under the functional ones to 3.2 ps,
  and only the changed nets are routed again (run record *Hold after
  routing*).
- A metal-only ECO stage maps a change file of gates and connections onto
  free spares and reroutes only the touched nets; a project check compares
  the base layers of the ECO's GDS with the base's, and the instances of its
  DEF (integration notes, section Metal-only ECO; run record *Metal-only ECO
  dry runs*).
- The layout picture marks the spare cells.

What was measured
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``final_7``)
     - Release 1.2 (``final_8``)
   * - Spare cells, area
     - none
     - 1,301 and 340 ties, 173.6 um2
   * - Farthest point from a free spare, combinational / flip-flop / clock
       gate (own spare check)
     - no spares
     - 17.77 / 17.58 / 32.26 um (limits 20, 40, 40)
   * - Setup at SS, sign-off
     - +80.1 ps
     - +88.5 ps
   * - Hold at SS, FF, sign-off
     - +27.2 ps, +7.1 ps
     - +29.8 ps, +8.7 ps
   * - Flow's final hold at SS, FF
     - -0.6 ps, -11.5 ps
     - +16.4 ps, +3.3 ps
   * - Flow's final setup at SS
     - +43.1 ps
     - +29.5 ps
   * - Hold buffers: all, port, scan, functional
     - 806, 288, 35, 483
     - 1,058, 227, 78, 753
   * - Placed cells
     - 60,117
     - 61,979
   * - Standard-cell area
     - 10,523 um2
     - 10,714 um2
   * - Starting utilization
     - 52.51%
     - 53.23%
   * - Power at TT, steady state of the workload
     - 56.6 mW
     - 56.4 mW
   * - Static drop, VSS
     - 1.45%
     - 1.41%
   * - Global routing overflow, first routes and after repair
     - 0
     - 0
   * - ``bench_ctu_cycles``
     - 6,960
     - 6,960

The recorded figures are in ``runs/signoff.csv``. The testbench and the
synthesized netlist (54,052 cells) are those of release 1.1.

What was not run
~~~~~~~~~~~~~~~~

- No dry-run change ships: the ECO dry runs ran on copies of the release
  database outside continuous integration, and their layouts are not kept.
  They took logic spares only, no spare flip-flop or clock gate, and ran
  sign-off's frozen, routing, DRC, LVS and slack checks, not the full
  sign-off or the testbench on their netlists.
- The spare flip-flops are on no scan chain, so logic that an ECO builds
  on them is not reached by scan, and no test of such logic was generated.
- The paths behind the flow's lower setup reading (+29.5 ps against
  +43.1 ps) were not traced. The 252 more hold buffers were traced to the
  tree's given leaf clusters, which clock the analysis unit's and the
  scheduler's pipeline stages 10 to 17 ps apart at FF; a tree that matches
  them was not tried (run record *Spare cells and hold after routing*,
  section Hold buffers).
- As in 1.1: no chip-level grid (the block's static drop, 1.41%, leaves
  1.59% of the 3% to the chip), no parent-level routing to the block's
  pins, and no at-speed capture or pattern generation.

Release 1.1
-----------

Release 1.1 is the block's first area and power recovery. It changes no
target of the specification, no locked limit, no outline and no port budget,
and it was made from commit aefc604. In a clean checkout of that commit
with an empty build folder, ``make signoff`` rebuilt the layout (run
``final_7``) and gave SIGNOFF PASS with the project's own checks, and
``signoff run signoff/kpse.toml --release`` then passed with nothing open
(run record *Hold buffers and repair area*, section Run final_7). Release
1.0 stays buildable from its own commit (section Rebuilding a release).

What changed
~~~~~~~~~~~~

- The scan chains are stitched again once the clock tree stands, in the
  tree's order, so that a shift hop seldom crosses clock branches that part
  high in the tree (stage ``9_scan``, routing guide, section Scan chains).
- The SRAMs are clocked ahead of their registers, far clock gate enables get
  a buffer beside their drivers, and the repairs behind the tree and on the
  global routes change only the cells of the paths that miss.
- Hold is repaired with no margin, with the kit's delay cells, on the ends
  that miss only.
- The residual pins stand over their SATD input registers, every other SATD
  tier runs east to west, and the placer aims the routing demand lower, so
  global routing ends with no overflow and the second full route is gone
  (run record *Residual pins and the SATD band*).
- The decision unit keeps group fields for its five parent levels only; a
  node at depth 5 has no children (verification guide).
- The outline of release 1.0 is kept while the netlist changes, and the
  build runs at 8 threads by default, the count at which the figures are
  recorded.

What was measured
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``final_6``)
     - Release 1.1 (``final_7``)
   * - Hold buffers
     - 11,199
     - 806
   * - Placed cells
     - 72,969
     - 60,117
   * - Standard-cell area
     - 11,602 um2
     - 10,523 um2
   * - Power at TT, steady state of the workload
     - 60.9 mW
     - 56.6 mW
   * - Setup at SS
     - +71.9 ps
     - +80.1 ps
   * - Hold at SS, FF
     - +32.1 ps, +10.1 ps
     - +27.2 ps, +7.1 ps
   * - Static drop, VSS
     - 1.82%
     - 1.45%
   * - Global routing overflow after repair
     - 10
     - 0
   * - Synthesized cells
     - 54,444
     - 54,052
   * - Die
     - 25,545 um2
     - 25,545 um2

Hold ends and buffers by class are in the run record; the recorded figures
are in ``runs/signoff.csv``. The throughput
(``bench_ctu_cycles`` 6,960) and the testbench are unchanged; the testbench
files are those of release 1.0.

What was not run
~~~~~~~~~~~~~~~~

- No chip-level grid: the block's static drop (1.45%) leaves 1.55% of the 3%
  to the chip, which must be shown at the chip level.
- The parent-level read-back of the views passes on every port figure, but
  routes no parent wire to the block's pins (run record *Parent-level
  reading of the views*, section Run final_7).
- At-speed capture and ATPG: scan shift is simulated through every chain in
  its new order, and the functional mode times capture, but no pattern set
  was generated.
- No hold repair runs after routing. The flow's own final reading of hold at
  FF is -11.5 ps where sign-off reads +7.1 ps (run record *Hold buffers and
  repair area*).

Release 1.0
-----------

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
~~~~~~~~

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
~~~~~~~

The figures of run ``final_6`` were recorded in ``runs/signoff.csv`` until
release 1.1 recorded its own, and the file at commit 536e531 holds them. The throughput is 6,960 cycles a CTU,
with every CTU of the workload spending at least 99% of its sample budget,
against 8,000.

Estimates
~~~~~~~~~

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
~~~~~~~

- No chip-level grid: the block's static drop (1.82%) leaves 1.18% of the 3%
  to the chip, which must be shown at the chip level.
- The parent-level read-back of the views places the block and times its
  ports, but routes no parent wire to its pins, and one port figure misses
  its tolerance with its cause not found (run record *Parent-level reading
  of the views*).
- At-speed capture and ATPG: scan shift is simulated through every chain,
  and the functional mode times capture, but no pattern set was generated.

Rebuilding a release
--------------------

Every release builds from its own commit. Check the commit out into a clean
tree with an empty build folder, then run the commands of the table. Each
``make signoff`` builds the layout, signs it off and runs the project's own
checks, and the final DEF comes out as in the release's runs.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Runs
     - Commands
   * - 1.6
     - 88a245b (the 1.0 GHz grade's release run at 7e39206)
     - ``final_11``, ``grade_5`` and ``tall_3``, built at bba48ff
     - ``make signoff``, ``make signoff GRADE=kpse_1200``, ``make signoff
       GRADE=kpse_tall``
   * - 1.5
     - e3c000c
     - ``final_10``, ``grade_4`` and ``tall_2``, built from 7f60098 and
       recorded at a4c67ba
     - ``make signoff``, ``make signoff GRADE=kpse_1200``, ``make signoff
       GRADE=kpse_tall``
   * - 1.4
     - 60c251e, records at 95da4bc
     - ``final_9`` and ``grade_3`` built from fb36630, ``tall_1`` built from
       603633a
     - ``make signoff``, ``make signoff GRADE=kpse_1200``, ``make signoff
       GRADE=kpse_tall``
   * - 1.3
     - cbad80f
     - ``final_9`` and ``grade_3``
     - ``make signoff``, ``make signoff GRADE=kpse_1200``
   * - 1.2
     - 497a2fb
     - ``final_8``, built from c070497
     - ``make signoff``
   * - 1.1
     - aefc604
     - ``final_7``
     - ``make signoff``
   * - 1.0
     - 536e531
     - ``final_6``
     - ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"``

Note that the Makefile of release 1.0 defaults to 4 threads, so its command
names the 8 threads at which its figures were recorded.

Each release's sign-off is described in its run record: ``final_11``,
``grade_5`` and ``tall_3`` in *Release 1.6: power recovery*, ``final_10``,
``grade_4`` and ``tall_2`` in *Release 1.5: one extraction after routing*,
``tall_1`` in *Release 1.4: the tall derivative*, ``final_9`` and
``grade_3`` in *Release 1.3: the 1.2 GHz grade and the flow's timing against
sign-off*, ``final_8`` in *Spare cells and hold after routing (release
1.2)*, ``final_7`` in *Hold buffers and repair area (release 1.1)* and
``final_6`` in *Sign-off of the scheduler's cut*. The sign-offs before
release 1.0 are ``final_5`` (commit 4b1d6b0, *Sign-off of the closure
pass*), ``final_3`` (commit 4cdabcd, *Sign-off of the second full pass*) and
``final_1`` (commit 6b33efd, *Sign-off of the first full pass*).

RTL freeze
----------

The RTL of releases 1.1 to 1.5, in every build, is that of commit aefc604.
Releases 1.2 to 1.5 changed no RTL, since every path of the 1.2 GHz grade
closed by cell choice and placement and the tall derivative takes the
1.0 GHz grade's netlist. Since the first freeze (commit 4cdabcd) three
changes came, each with its reason in its commit:

- The decision and drain stacks were sized to the deepest node, for a
  surviving mutant that showed storage no input used.
- The scheduler makes an abandonment's cut without holding its pops, for
  the design review's finding S3.
- In release 1.1, the decision unit keeps group fields for its five parent
  levels only, since a node at depth 5 has no children.

An RTL change needs a reason from a report, a review or a failing test,
written in its commit message, and comes as a job of its own. The
testbench of releases 1.1 to 1.5 is that of release 1.0, unchanged.
