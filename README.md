# Kolkwitzia-PSE

**Release 1.5 is released** from commit e3c000c. It changes no RTL, no
testbench and no limit: every step after detailed routing now times the
block on OpenROAD's extraction of its DEF, the extraction that sign-off
runs, and the hand-off views carry those parasitics. From three clean
checkouts of e3c000c with empty build folders, `make signoff
SIGNOFF_FLAGS="--release -j 7"`, the same with `GRADE=kpse_1200` (at `-j 6`)
and with `GRADE=kpse_tall` each gave **SIGNOFF PASS** with the release bars
(30 checks with the lock, record 32 of 32 within 2%, faults 10 of 10), the flow's final reading and the project's own checks, with nothing open (run
`release_1_5`, runs/release_1_5.rst).

| Build | Command | Layout | Status |
|---|---|---|---|
| 1.0 GHz grade `kpse` | `make signoff` | `final_10`, built from 7f60098, recorded at a4c67ba | **SIGNOFF PASS**; release run at e3c000c, final DEF identical byte for byte (SHA-256 87dcd6d7...) |
| 1.2 GHz grade `kpse_1200` | `make signoff GRADE=kpse_1200` | `grade_4`, built from 7f60098, recorded at a4c67ba | **SIGNOFF PASS**; release run at e3c000c, final DEF identical byte for byte (25925615...) |
| Tall derivative `kpse_tall` | `make signoff GRADE=kpse_tall` | `tall_2`, built from 7f60098, recorded at a4c67ba | **SIGNOFF PASS** with its locked limits; release run at e3c000c, final DEF identical byte for byte (85889540...) |

Kolkwitzia-PSE (`kpse`) is the coding-tree partition search engine of a
low-latency VVC encoder, built as one ASAP7 hard macro at 1.0 GHz, or at
1.2 GHz in its second speed grade. It takes
128x128 luma CTUs as an AXI4-Stream, analyses them into 8x8 statistics in two
ping-pong SRAMs, searches the five VVC split types depth first under shared
sample and record budgets, prices every surviving CU from the prediction
engine's residuals with an 8x8 Hadamard SATD and a rate term, and sends the
best coding tree as a 64-bit stream. It sustains one CTU per 8,000 cycles,
which an 8K60 stream needs, with about 54,000 cells and five SRAMs.

![Placed layout](doc/layout.png)

The picture is the placement of run `final_9`, the 1.0 GHz grade of release
1.3, which release 1.5's `final_10` keeps cell for cell up to routing: the two statistics banks on the north edge facing each other, the queue
register file in the centre, the record banks in the east, the accumulator
slices under the banks and the SATD slices in four tiers along the south
edge, under the residual pins, the keep-out at the north-east corner, and
the 1,301 spare cells in cyan, in 68 clusters. The 1.2 GHz grade's
placement (run `grade_3`, `doc/layout_1200.png`) has the same floorplan.

<img src="doc/layout_tall.png" alt="Placed layout of the tall derivative" width="320">

The tall derivative (run `tall_1`, `doc/layout_tall.png`, kept by `tall_2`) is the same
netlist in an outline 1.6 times as tall as it is wide: the statistics banks
on the north edge, the queue between them and the record banks in the
east, the SATD band in the south-east under the residual pins, which stand
on the east edge below the keep-out with the request pins, the source and
register pins on the west edge, the tree pins on the south edge, and 1,252
spare cells in 63 clusters.

## Status

**Release 1.5: released** from commit e3c000c. Until release 1.4 the
routed design repair, the hold repair, the metal-only ECO stage, the routed
clock and hold reports and the hand-off views read the router's own
extraction, which gave the wires 9.2% more capacitance than OpenROAD's
extraction with the same rules file, while the final reading and sign-off
read OpenROAD's. The hold repair therefore padded the 1.2 GHz grade to
+5.1 ps on its reading, and sign-off kept +3.9 ps. Now one procedure
(`extract_routed`, section Extraction of the routed wires of
doc/routing.rst) extracts every routed DEF in OpenROAD, and each repair is
followed by an extraction and a reading of its result. With the files of
commit 7f60098 the three builds were routed again from their placements
(runs `final_10`, `grade_4`, `tall_2`) and each gave **SIGNOFF PASS** with
its locked limits and `--record` (29 checks, faults 10 of 10), the final
reading and the project's own checks; the figures are recorded in
`runs/signoff.csv` (commit a4c67ba). The hold repair's reading after its own
extraction equals the final reading in every build, sign-off keeps +5.07,
+5.08 and +5.28 ps of hold at FF, and setup is unchanged (+63.8, +8.7,
+53.8 ps at SS). The views' SPEF files agree with sign-off's extraction
(64,649 nets and 65.818 pF in the 1.0 GHz grade, 0.00% apart), the models'
sessions name their worst ends, and the integration notes give the hold
each input group needs. The metal-only ECO stage was repeated on the new
1.0 GHz layout: `select_split` gave SIGNOFF PASS in a full sign-off of the
ECO's configuration, and `satd_truncate`, which changes the SATD rounding
that the locked testbench checks, passed 25 checks (frozen, equivalence,
routing, DRC, LVS and slack among them) and failed the testbench runs, as
it must; that case's sign-off stays a listed miss. No item of the block is
pending: there is no `signoff/pending` file. doc/release.rst and
runs/release_1_5.rst (commit b455814) give what changed and what was
measured.

**Release 1.4** (commit 60c251e, records 95da4bc; layouts `final_9` and
`grade_3` from fb36630, `tall_1` from 603633a) added the tall derivative;
its release runs passed in three clean checkouts of 60c251e (run
`release_1_4`). It builds from its commit with `git checkout 60c251e`, then
`make signoff`, `make signoff GRADE=kpse_1200` and `make signoff
GRADE=kpse_tall` from empty build folders. **Release 1.3** (commit cbad80f,
runs `final_9` and `grade_3`) builds with `git checkout cbad80f`, then
`make signoff` and `make signoff GRADE=kpse_1200`. **Release 1.2** (commit
497a2fb, run `final_8`, built from c070497): `git checkout 497a2fb`, then
`make signoff`. **Release 1.1** (commit aefc604, run `final_7`) likewise,
with `git checkout aefc604` and `make signoff`. **Release 1.0** (commit
536e531, run `final_6`) with `git checkout 536e531` and `make signoff
THREADS=8 SIGNOFF_FLAGS="-j 8"`, since that commit's Makefile defaults to 4
threads. Each starts from an empty build folder.

The table gives the three builds of release 1.5, the 1.0 GHz grade first
and the 1.2 GHz grade last. Where a figure changed from release 1.3 or 1.4,
the earlier one follows in parentheses; release 1.2's figures are in
doc/release.rst.

| Target | Specification | 1.0 GHz (`final_10`, built from 7f60098, recorded at a4c67ba) | `kpse_tall` (`tall_2`, built from 7f60098, recorded at a4c67ba) | 1.2 GHz (`grade_4`, built from 7f60098, recorded at a4c67ba) |
|---|---|---|---|---|
| Clock | 1.0 GHz, or 1.2 GHz in the second grade, at SS, 0.63 V, 100 C | setup +63.8 ps at SS; flow's final reading +64.4 ps | setup +53.8 ps at SS (`tree_tready` into the drain, OR3 of fanout 27); final reading +53.4 ps | setup +8.7 ps at SS (`src_tdata` inputs); final reading +8.8 ps |
| Hold | at SS and FF | +23.7 ps SS, +5.1 ps FF (+21.2, +5.0); flow +23.7, +5.0 ps | +12.0 ps SS, +5.3 ps FF (+12.0, +4.4); flow +11.5, +5.2 ps | +19.3 ps SS, +5.1 ps FF (+20.4, +3.9); flow +19.4, +5.1 ps |
| Hold repair against sign-off at FF | none given | repair +5.0 ps after its own extraction, sign-off +5.1 ps | +5.2, +5.3 ps | +5.1, +5.1 ps (+5.1 on the router's extraction, +3.9) |
| Flow against sign-off, 100 worst ends | within 10 ps | setup -0.2 to 0.0 ps, hold at FF -0.3 to +0.1 ps | setup -0.1 to +0.3 ps, hold at FF -0.2 to +0.1 ps | setup -0.1 to +0.1 ps, hold at FF -0.1 to +0.1 ps |
| CTU throughput | at most 8,000 cycles | 6,960 (`bench_ctu_cycles`) | 6,960 | 6,968 (the testbench keeps some waits in ns), 5.8 us a CTU |
| Placed timing | within 5% of the period | WNS +64.9 ps after detailed placement | +51.6 ps | +25.8 ps |
| Port registers | within 30 ps of the mean clock arrival | 10.2 ps SS, 6.6 ps FF (own clock report) | 8.6 ps SS, 9.3 ps FF | 17.5 ps SS, 7.3 ps FF |
| Clock at the registers | none given | skew 20.7 ps SS, 12.6 ps FF, mean 297 ps | skew 22.2 ps SS, 17.7 ps FF, mean 279 ps; 1,159 `clk` buffers against 774 | skew 32.5 ps SS, 22.9 ps FF, mean 315 ps |
| `scan_en` | 30% of the 10 ns shift period | setup +5.78 ns | +5.20 ns | +5.60 ns |
| Cells | about 50,000 | 54,052 synthesized, 61,153 placed | 54,052 synthesized (the same netlist), 62,073 placed | 54,318 synthesized, 61,848 placed |
| Hold buffers | none given | 203 (187 port, 10 scan hop, 6 functional) | 189 (152 port, 20 scan hop, 17 functional) | 359 (207 port, 13 scan hop, 139 functional) |
| Standard-cell area | none given | 10,629 um2 | 10,692 um2 | 10,680 um2 |
| Starting utilization | 53% | 53.23% | 53.44% | 53.36% |
| Outline | about 1.6:1 (the derivative 1:1.6), die at most 26,100 um2 | core 196.13 x 122.58 um, die 200.448 x 127.440 um, 25,545 um2 | core 122.256 x 195.750 um (height over width 1.601), die 126.576 x 200.880 um, 25,427 um2 | same as 1.0 GHz; abstract equal to the 1.0 GHz grade's (own comparison, release 1.3) |
| Keep-out, pins | north-east square, a fifth of the short side; pins by edge | 24.30 um; request and residual pins south, tree pins east, source, register, `clk`, `rst_n` west, scan north | 24.30 um; request and residual pins east below the keep-out, source, register, `clk`, `rst_n` west, tree south, scan north | same as 1.0 GHz |
| Spare cells | reach 20 um logic, 40 um flip-flops and gates | 1,301 in 68 clusters; reach 17.8, 17.6 and 32.3 um | 1,252 in 63 clusters; reach 18.5, 17.5 and 32.3 um | same as 1.0 GHz |
| Global routing | none given | no overflow, first routes and after repair; tightest gcell 104% | no overflow, first routes and after repair; tightest gcell 107% | no overflow |
| SLVT share | at most 35% of cells | 0% | 0% | 3.6% |
| Static IR drop | 3% per rail | 1.38% VSS (9.7 mV), 1.29% VDD | 1.51% VSS (10.6 mV), 1.51% VDD | 1.67% VSS (11.7 mV), 1.55% VDD, SRAMs at 2.4 mW |
| Power at TT, steady window | none given | 56.88 mW, clock 7.55 mW | 57.76 mW (+1.5%), clock 8.21 mW | 67.33 mW, clock 8.57 mW |
| Leakage at TT (sign-off) | none given | 0.699 mW | 0.699 mW | 0.724 mW |
| Wire capacitance, sign-off's extraction; views' SPEF | none given | 65.818 pF; 65.818 pF (0.00%) | 72.558 pF; 72.558 pF (0.00%) | 67.496 pF; 67.496 pF (0.00%) |
| Scan, slices | 9 chains; slices within 1 row, 2 sites | shifted through; largest shift 0 | same | same |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.8%, 99.7%; 93.3%, 90.0% | same RTL and testbench; passed in each sign-off | same |
| DRC, LVS | kit deck clean | 0 markers, LVS passed | same | same |

Figures for the SRAMs rest on typical-only views with a 10% derate and are
estimates. ASAP7 has no antenna rules and no LVS deck of its own; the
sign-off traced the GDS's metal to the cells' pins. Earlier sign-offs:
`final_9` and `grade_3` (release 1.3, commit cbad80f, runs/release_1_3.rst),
`tall_1` (release 1.4, commit 60c251e, runs/release_1_4.rst),
`final_8` (release 1.2, commit 497a2fb, runs/release_1_2.rst), `final_7`
(release 1.1, commit aefc604, runs/release_1_1.rst), `final_6` (release
1.0, commit 536e531, runs/signoff_4.rst), `final_5` (commit 4b1d6b0,
runs/signoff_3.rst), `final_3` (commit 4cdabcd, runs/signoff_2.rst) and
`final_1` (commit 6b33efd, runs/signoff_1.rst).

## RTL freeze

The RTL of releases 1.1, 1.2 and 1.3, both grades, is that of commit
aefc604; releases 1.2 and 1.3 changed no RTL, since every path of the
1.2 GHz grade closed by cell choice and placement. Since the first freeze
(commit 4cdabcd) three changes came, each with its reason in its commit: the
decision and drain stacks were sized to the deepest node, for a surviving
mutant that showed storage no input used; the scheduler makes an
abandonment's cut without holding its pops, for the design review's finding
S3; and, in release 1.1, the decision unit keeps group fields for its five
parent levels only, since a node at depth 5 has no children. An RTL change
needs a reason from a report, a review or a failing test, written in its
commit message, and comes as a job of its own. The testbench of releases 1.1 to
1.3 is that of release 1.0, unchanged.

## Using the repository

The project needs the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools described in
`tools/README.rst`, with Verilator, KLayout, OpenROAD and Python 3.11 with
pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: model tests, the testbench, mutants and coverage under the sign-off rules, the lock of all three configurations, synthesis, placement with its checks, equivalence of the placed netlist, the early sign-off on the placed design, and the derivative's placement with its floorplan, slice and layout-check tests (`make ci-tall`) |
| `make signoff` | The 1.0 GHz grade: the whole flow to GDS, `signoff run signoff/kpse.toml` (`SIGNOFF_FLAGS`, default `-j 8`, passes `--record` too), the flow's final reading, then the project's own checks (`make signoff-own`); with no arguments it rebuilds the recorded figures, which were made at the default 8 threads |
| `make signoff GRADE=kpse_1200` | The same for the 1.2 GHz grade, in `build/kpse_1200`, with `signoff/kpse_1200.toml`; `GRADE=kpse_1200` works on every target below |
| `make signoff GRADE=kpse_tall` | The same for the tall derivative, in `build/kpse_tall`, with `signoff/kpse_tall.toml`, its settings `flow/grade_kpse_tall.tcl` and its pin order `flow/kpse_tall.pins`; `GRADE=kpse_tall` works on the layout, view, correlation, leakage, hold and spare targets below; the ECO stage and the grades' abstract comparison were not run on it |
| `make correlate`, `make final-reading` | The flow's final reading of the routed layout on OpenROAD's extraction, as sign-off extracts it, and its 100 worst setup ends at SS and hold ends at FF against sign-off's, after a sign-off run |
| `make compare-grade-lef`, `make leakage` | The two grades' abstracts compared (outline, pins, keep-out); leakage at TT and SS |
| `make views`, `make views-check` | Hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC, spare map, pin order, pin table and port requirements), and their reading at a parent level |
| `make port-requirements`, `make check-views-spef` | The setup and hold requirements, output times and clock tree paths that the models carry, by port group; the views' SPEF files against sign-off's own extraction, after a sign-off run |
| `make test-model`, `make test-units` | Tests of the reference model, unit testbenches |
| `tests/run_bench.sh` | The top-level testbench, every run |
| `make lockstep`, `make lockstep-fault` | The current RTL against the RTL of release 1.5, every register at every clock in the workload run, and the same with a planted fault that it must report (verification notes, section Lockstep comparison with release 1.5) |
| `make synth`, `make place`, `make gds` | Synthesis, placement, routing to GDS |
| `make hold-report HOLD_STAGE=...` | Hold ends and hold buffers of a layout stage by class (scan hop, port, crossing, functional) |
| `make check-spares`, `make spare-map` | The spare cells of the final layout: count, fixed, free, off the chains, clocked from register leaves, reach of each function; the spare map of the views |
| `make eco ECO_CASE=NAME ECO_BASE=ODB` | A metal-only ECO on a copy of a routed database, from `tests/cases/eco_NAME/change.eco`, with the nets and base-layer comparisons; `make eco-rtl` and `make eco-equivalence` prove it against the case's RTL patch, and `signoff run signoff/kpse_eco.toml -D case=NAME` signs it off, with `--record` on a case's first full run (integration notes, section Metal-only ECO) |
| `make test-base-layers` | The base-layer check on copies of the final GDS with one cell moved by a site and one resized, on which it must fail |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files. Continuous integration (`.ci/run`, which calls `make
ci`) passed on a fresh clone of commit 574983a with an empty home folder in
9 minutes while two sign-off runs shared the machine, and on commit 54a678a,
the last of the release notes, in 8.5 minutes (run `release_1_5`; 7
minutes for release 1.4). It builds no routed
layout, so the one test of the abstract comparison that reads the 1.0 GHz
grade's own abstract is skipped there (55 passed, 1 skipped, for the 1.0
GHz grade and for the derivative), and the early sign-off and the lock
checks of the other two configurations end PARTIAL by design; the skipped
test runs wherever `make views` has written the abstract.

## Documents

- `doc/spec.rst`: the specification, with the search rules, units, clocks,
  memories, floorplan and derived figures.
- `doc/interface.rst`: ports, formats, registers, resets and port budgets.
- `doc/integration.rst`: the integration notes for the chip.
- `doc/design_review.rst`: the review findings, their fixes and planted
  faults.
- `doc/verification.rst`: the test plan.
- `doc/layout.rst`, `doc/routing.rst`: the layout flow.
- `doc/release.rst`: what releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 hold, what
  changed, what is estimated and what was not run.
- `runs/`: the table of runs and a record of each run that decided something.

## Known weaknesses

- The tall derivative keeps less setup than the 1.0 GHz grade (+53.8 ps
  against +63.8 ps at SS): the placer put the drain unit beside the tree
  pins on the south edge, so `tree_tready` fans out to 27 registers and
  the read data of the record banks runs 106 to 125 um (design review T2).
  Moving the record banks or the tree pins closer was not tried.
- The derivative's residual bus funnels from 26.6 um of east edge into the
  SATD band's first tier: 6.4 mm of wire against 1.8 mm, 1,588 overflowing
  edges on the first routes before the router's own iterations cleared
  them, and the tightest gcell after repair at 107% (design review T3). A
  slice rule that lays the input registers in pin order at the east edge
  was not tried.
- The derivative's clock tree has 1,159 `clk` buffers against 774 in the
  1.0 GHz grade, with 8.21 mW of clock power at TT against 7.55 mW, from
  the same tree settings; why the tall outline splits the leaves was not
  traced (design review T6). Its static drop, 1.51% on each rail, is above
  the 1.0 GHz grade's, since the straps keep their offsets from the west
  edge and the last one stands 16.4 um from the east edge (T4).
- Only one placement of the derivative was made, since it met every target
  at its first full run; release 1.5 routed it again (`tall_2`). The
  metal-only ECO dry runs were not made on it, nor on the 1.2 GHz grade.
- The floorplan's macro overlap stop is seen to fail only on a halo
  overlap, since the macro placement command refuses to put macros over one another
  before the check reads them; the floorplan check does not check the queue's
  and the record banks' places, only the statistics banks', the
  orientations and the grid; and the abstract comparison test reads the
  1.0 GHz grade's views only.
- The 1.2 GHz grade closes with little setup in hand: +8.7 ps at SS, at
  the `src_tdata` inputs, whose paths carry a hold delay cell behind the
  LVT port buffer. Placing the interface registers by their pins was not
  tried, since every port path met; the hold cells that release 1.5's
  repair added (27 against 16) left that margin unchanged.
- Hold at FF is padded to 5 ps and sign-off keeps 5.07 to 5.28 ps. A repair
  estimates the wires of the cells that it adds until the extraction after
  its routing, so a larger repair could land under the margin; the stage
  reads the result after that extraction, but it does not repair a second
  time.
- The 1.0 GHz grade keeps less setup than release 1.2 (+63.8 ps against
  +88.5 ps) and less hold at FF (+5.0 ps against +8.7 ps), because the flow
  no longer over-repairs on a pessimistic reading; its power is 0.8% over
  release 1.2's, with 0.58 mW more in the clock tree.
- The tree's leaves are drawn by place, not by pipeline stage. Leaves of 64
  registers, tried on the 1.2 GHz grade, came out smaller and worse; the
  1.2 GHz grade's skew at the registers is 32.6 ps at SS against 21.0 ps in
  the 1.0 GHz grade.
- SLVT cells also stand on paths with slack to spare (2,196 in the 1.2 GHz
  grade); a pass that swaps them back where slack allows was not tried.
- Each grade has its own timing models, which differ at the ports
  (integration notes, section Speed grades). Their sessions read hold at FF
  below 0 only from input ports (down to -2.94 ps at 1.0 GHz, -3.26 ps at 1.2 GHz and, in the derivative, -4.02 ps at SS on `scan_in[4]`), which is the
  block's hold requirement at those pins: a parent register clocked at the
  block's port reference meets it with its clock-to-output (integration
  notes, section Port budgets).
- The metal-only ECO change files name buffer nets of one layout's repairs,
  so each must be derived again for a new layout; `drain_number` still
  names nets of release 1.2's layout and was not run. The equivalence
  checker shows a wrong change as no answer (exit 2) after up to 15
  minutes, not as a named difference; sign-off's own equivalence check
  named the registers. `satd_truncate` changes the function that the
  locked testbench checks, so its sign-off cannot pass (runs/release_1_5.rst).
  The router still rewires a few nets outside each change, and sign-off's
  DRC samples windows of the die (runs/eco_dry_runs.rst).
- The spare flip-flops are on no scan chain, so logic that an ECO builds on
  them is not reached by scan. The spare clock gates' test enables are tied
  low until an ECO takes one.
- Global routing closes with no overflow, but its tightest gcells, in the
  SATD adder columns, still read about 107% of what detailed routing can
  fill (measured on release 1.1).
- Four mutants of the sign-off's draw survive, each argued equivalent at the
  ports in doc/verification.rst.
- A cut waits for the scheduler's pipeline to drain before it is matched,
  so during a run of leaf pops candidates of an abandoned split can still
  be popped and priced first, which the specification allows but which
  spends the prediction engine's work.
- The scheduler's worst case is 7,126 cycles a CTU, above the residual
  link's 7,000 though under the 8,000 target (specification, Throughput).
- The block's static drop, 1.67% in the 1.2 GHz grade, leaves 1.33% of the
  3% to the chip's own grid.
