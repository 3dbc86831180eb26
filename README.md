# Kolkwitzia-PSE

**Release 1.2 is released** from commit 497a2fb: the release run passed
from a clean checkout. Its layout is run `final_8` (commit c070497, SIGNOFF
PASS from a clean checkout, the same layout). Releases 1.1 (commit aefc604)
and 1.0 (commit 536e531) stay buildable. The Status section gives 1.1 and
1.2 side by side.

Kolkwitzia-PSE (`kpse`) is the coding-tree partition search engine of a
low-latency VVC encoder, built as one ASAP7 hard macro at 1.0 GHz. It takes
128x128 luma CTUs as an AXI4-Stream, analyses them into 8x8 statistics in two
ping-pong SRAMs, searches the five VVC split types depth first under shared
sample and record budgets, prices every surviving CU from the prediction
engine's residuals with an 8x8 Hadamard SATD and a rate term, and sends the
best coding tree as a 64-bit stream. It sustains one CTU per 8,000 cycles,
which an 8K60 stream needs, with about 54,000 cells and five SRAMs.

![Placed layout](doc/layout.png)

The picture is the placement of run `final_8`: the two statistics banks on
the north edge facing each other, the queue register file in the centre, the
record banks in the east, the accumulator slices under the banks and the
SATD slices in four tiers along the south edge, under the residual pins, the
keep-out at the north-east corner, and the 1,301 spare cells of release 1.2
in cyan, in 68 clusters.

## Status

**Release 1.2: released** from commit 497a2fb. In a clean checkout of
commit c070497 with an empty build folder, `make signoff` gave **SIGNOFF
PASS** (run `final_8`: 28 checks in the `func` and `shift` modes at SS, TT
and FF, with the outline goal of the locked limits and all ten planted
faults; the lock had nothing to compare in that checkout's folder), the
project's own checks passed, and the figures were recorded in
`runs/signoff.csv`. In a clean checkout of commit 497a2fb, which adds the
ECO stage and changes no layout stage's result, `make signoff
SIGNOFF_FLAGS="--release -j 8"` rebuilt the same layout (the final DEF
identical byte for byte) and passed the release bars with nothing open:
**SIGNOFF PASS**, 30 checks with the lock, record 32 of 32 within 2%,
faults 10 of 10 (run `release_1_2`), and the project's own checks passed.
No item is pending: the project has no `signoff/pending` file. Release 1.2
adds 1,301 spare cells in 68 clusters, a hold repair on the routed wires
and a metal-only ECO stage on the spares, tried in three dry runs
(doc/release.rst, runs/release_1_2.rst, runs/hold_after_route.rst,
runs/eco_dry_runs.rst).

**Release 1.1** (commit aefc604, run `final_7`) stays signed off and
buildable: `git checkout aefc604`, then `make signoff` from an empty build
folder (8 threads by default, the count of its figures).

**Release 1.0** (commit 536e531, run `final_6`) stays signed off and
buildable: `git checkout 536e531`, then `make signoff THREADS=8
SIGNOFF_FLAGS="-j 8"` from an empty build folder, since that commit's
Makefile defaults to 4 threads and its figures were made at 8. Its figures
stand in the README and `runs/signoff.csv` of that commit.

| Target | Specification | Release 1.1 (`final_7`, commit aefc604) | Release 1.2 (`final_8`, commit c070497) |
|---|---|---|---|
| CTU throughput | at most 8,000 cycles, with 112,000 samples a CTU | 6,960 (`bench_ctu_cycles`), every steady CTU pricing 1,736 to 1,744 of 1,750 blocks | 6,960, unchanged, every steady CTU pricing 1,736 to 1,744 of 1,750 blocks |
| Scheduler-bound CTU | under 8,000 | 6,638 scheduler cycles, CTUs every 7,030 | 6,638 scheduler cycles, CTUs every 7,030 |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +80.1 ps at SS | setup slack +88.5 ps at SS; the flow's own final reading +29.5 ps (+43.1 ps in 1.1) |
| Hold | at SS and FF | +27.2 ps at SS, +7.1 ps at FF; the flow's own final reading -0.6 and -11.5 ps | +29.8 ps at SS, +8.7 ps at FF; the flow's own final reading +16.4 and +3.3 ps |
| Uncertainty, OCV | 30 ps setup, 10 ps hold, 5% | as constrained, held to the limits by the sign-off | as constrained, held to the limits by the sign-off |
| Placed timing | within 5% of the period at placement | WNS +61.8 ps after detailed placement | WNS +50.7 ps after detailed placement |
| Port registers | within 30 ps of the mean clock arrival | 9.9 ps (own clock report, SS) | 10.1 ps (own clock report, SS) |
| `scan_en` | 30% of the 10 ns shift period | timed in the shift mode, setup +5.13 ns at SS | timed in the shift mode, setup +5.17 ns at SS |
| Cells | about 50,000 | 54,052 synthesized, 60,117 placed | 54,052 synthesized, 61,979 placed, with the spares and their ties |
| Spare cells | none given | none | 1,301 in 68 clusters with 340 ties, 173.6 um2 (1.6% of the cell area); every point within 17.8 um of each combinational spare function, 17.6 um of a spare flip-flop and 32.3 um of a spare clock gate (own spare check) |
| Hold buffers | none given | 806 (288 on ports, 35 on shift hops, 483 functional), own hold report | 1,058 (227 on ports, 78 on shift hops, 753 functional), own hold report |
| Standard-cell area | none given | 10,523 um2 | 10,714 um2 |
| Starting utilization | 53% | 52.51%, the outline of 1.0 kept for a smaller netlist | 53.23% with the spares |
| Outline | about 1.6:1, die at most 26,100 um2 | core 196.13 x 122.58 um, 1.600:1; die 25,545 um2 | same |
| Keep-out | a fifth of the short side, north-east, no cells, no M1-M7 | 24.3 um square, empty (own check) | same, empty (own check) |
| Pins | by edge, in the committed pin order | as ordered, the residual group over its registers (own checks) | same (own checks) |
| Layers | signals M1-M7, power M8-M9 | as required (sign-off and own check) | as required (sign-off and own check) |
| Global routing | none given | no overflow, first routes and after repair | no overflow, first routes and after repair |
| SLVT share | at most 35% of cells | 0% | 0% |
| Static IR drop | 3% per rail | 1.45% on VSS (10.1 mV), 1.29% on VDD, SRAMs at 2 mW each | 1.41% on VSS (9.9 mV), 1.29% on VDD, SRAMs at 2 mW each |
| Power, workload at 1 GHz | none given | 56.6 mW at TT over the steady state (SRAMs by their typical views: an estimate) | 56.4 mW at TT over the same steady state, of it the clock 7.0 mW against 7.3 mW (an estimate, as in 1.1) |
| Scan | full scan, 9 chains | 8 chains of 1,930 to 1,932 on `clk` in clock tree order, 218 on `reg_clk`, shifted through (own check) | the same chains, shifted through (own check); the spare flip-flops on no chain |
| Slices | registers within 1 row and 2 sites of their slots | within 1 row and 2 sites (own check) | largest shift 0 (own check) |
| Coverage | 90% lines and branches | 99.8%, 99.7% | 99.8%, 99.7% |
| Mutants | 85% of all, 70% of control | 93.3%, 90.0% | 93.3%, 90.0% |
| DRC, LVS | kit deck clean | 0 markers, LVS passed (SRAMs as black boxes) | 0 markers, LVS passed (SRAMs as black boxes) |
| Metal-only ECO | none given | no spares, no metal-only stage | three dry runs on copies of the `final_8` layout (commit 890a7e9; runs `eco_drain_number`, `eco_satd_truncate`, `eco_select_split`, 1 to 10 spares each): no cell added, moved or resized, every layer below M1 unchanged, equivalent to the patched RTL, sign-off's frozen, routing, DRC, LVS and slack passed, setup +88.5 to +89.1 ps at SS and hold +8.7 ps at FF; the base-layer check failed on a cell moved by one site and on a resized cell (run `base_layers_fail`) |

Figures for the SRAMs rest on typical-only views with a 10% derate and are
estimates. ASAP7 has no antenna rules and no LVS deck of its own; the
sign-off traced the GDS's metal to the cells' pins. Earlier sign-offs:
`final_6` (release 1.0, commit 536e531, runs/signoff_4.rst), `final_5`
(commit 4b1d6b0, runs/signoff_3.rst), `final_3` (commit 4cdabcd,
runs/signoff_2.rst) and `final_1` (commit 6b33efd, runs/signoff_1.rst).

## RTL freeze

The RTL of releases 1.1 and 1.2 is that of commit aefc604; release 1.2
changed no RTL. Since the first freeze
(commit 4cdabcd) three changes came, each with its reason in its commit: the
decision and drain stacks were sized to the deepest node, for a surviving
mutant that showed storage no input used; the scheduler makes an
abandonment's cut without holding its pops, for the design review's finding
S3; and, in release 1.1, the decision unit keeps group fields for its five
parent levels only, since a node at depth 5 has no children. An RTL change
needs a reason from a report, a review or a failing test, written in its
commit message, and comes as a job of its own. The testbench of releases 1.1 and
1.2 is that of release 1.0, unchanged.

## Using the repository

The project needs the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools described in
`tools/README.rst`, with Verilator, KLayout, OpenROAD and Python 3.11 with
pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: model tests, the testbench, mutants and coverage under the sign-off rules, synthesis, placement with its checks, equivalence of the placed netlist and the early sign-off on the placed design |
| `make signoff` | The whole flow to GDS, `signoff run signoff/kpse.toml` (`SIGNOFF_FLAGS`, default `-j 8`, passes `--record` too), then the project's own checks (`make signoff-own`); with no arguments it rebuilds the recorded figures, which were made at the default 8 threads |
| `make views`, `make views-check` | Hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC, spare map), and their reading at a parent level |
| `make test-model`, `make test-units` | Tests of the reference model, unit testbenches |
| `tests/run_bench.sh` | The top-level testbench, every run |
| `make synth`, `make place`, `make gds` | Synthesis, placement, routing to GDS |
| `make hold-report HOLD_STAGE=...` | Hold ends and hold buffers of a layout stage by class (scan hop, port, crossing, functional) |
| `make check-spares`, `make spare-map` | The spare cells of the final layout: count, fixed, free, off the chains, clocked from register leaves, reach of each function; the spare map of the views |
| `make eco ECO_CASE=NAME ECO_BASE=ODB` | A metal-only ECO on a copy of a routed database, from `tests/cases/eco_NAME/change.eco`, with the nets and base-layer comparisons; `make eco-rtl` and `make eco-equivalence` prove it against the case's RTL patch, and `signoff run signoff/kpse_eco.toml -D case=NAME` signs it off (integration notes, section Metal-only ECO) |
| `make test-base-layers` | The base-layer check on copies of the final GDS with one cell moved by a site and one resized, on which it must fail |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.

## Documents

- `doc/spec.rst`: the specification, with the search rules, units, clocks,
  memories, floorplan and derived figures.
- `doc/interface.rst`: ports, formats, registers, resets and port budgets.
- `doc/integration.rst`: the integration notes for the chip.
- `doc/design_review.rst`: the review findings, their fixes and planted
  faults.
- `doc/verification.rst`: the test plan.
- `doc/layout.rst`, `doc/routing.rst`: the layout flow.
- `doc/release.rst`: what releases 1.2, 1.1 and 1.0 hold, what changed,
  what is estimated and what was not run.
- `runs/`: the table of runs and a record of each run that decided something.

## Known weaknesses

- The flow keeps less setup in hand than in release 1.1: its final reading
  at SS is +29.5 ps against +43.1 ps, and +0.2 ps after global routing and
  repair, while sign-off reads +88.5 ps against +80.1 ps. The paths behind
  the change were not traced.
- Hold takes 1,058 buffers against 806 in release 1.1: 885 after the repair
  behind the tree, 122 more in the repair after global routing and 51 in
  the hold repair on the routed wires (own hold report, stage by stage).
  The growth is in functional ends of the analysis unit and the scheduler,
  whose pipeline stages sit on leaves clocked 10 to 17 ps apart at FF with
  the tree's given leaf clusters (40 registers, 40 um), against 3 to 7 ps
  in 1.1. A tree that matches a stage's leaves was not tried
  (runs/release_1_2.rst, section Hold buffers).
- Hold at FF stays close: +8.7 ps at sign-off and +3.3 ps by the flow's
  own reading, since the repairs pad only the ends that miss, with 3.2 ps
  of margin under the functional constraints. The gap between the two
  readings was measured on release 1.1's layout alone (3.9 ps at its worst
  ends) and taken for the margin.
- The ECO dry runs leave three things open (runs/eco_dry_runs.rst): the
  detailed router rewired one or two nets outside each change, with their
  connections kept, for a reason not looked into; sign-off's DRC sampled 55
  of the die's 273 windows, not chosen to hold the new wires, so the
  router's own check (0 violations) is the one that surely covers them; and
  a wrong change file shows in the equivalence check as a search that runs
  out of time, not as a named difference. No spare flip-flop or clock gate
  was taken in a dry run.
- The spare flip-flops are on no scan chain, so logic that an ECO builds on
  them is not reached by scan. The spare clock gates' test enables are tied
  low until an ECO takes one.
- The chains in tree order take more wire than the chains by rows: about
  32.4 mm of hops against 22.1 mm, with 226 hops of 15 um or more buffered
  beside their first flop, and a few buffers from each chain's last flop to
  its output port (runs/release_1_1.rst).
- Global routing closes with no overflow, but its tightest gcells, in the
  SATD adder columns, still read about 107% of what detailed routing can
  fill (measured on release 1.1). Without the placer's lower routing
  target, the repairs after the first route tipped one to three edges over,
  at a different place in each trial.
- Four mutants of the sign-off's draw survive, each argued equivalent at the
  ports in doc/verification.rst. One shows that the decision unit's
  best-valid and priced flags at depths 4 and 5 are always set for any input
  the scheduler can send; they were left, since a survivor gets a better
  argument or test, not a design change.
- A cut waits for the scheduler's pipeline to drain before it is matched,
  so during a run of leaf pops candidates of an abandoned split can still
  be popped and priced first, which the specification allows but which
  spends the prediction engine's work.
- The scan chains hold about 1,930 flip-flops each, not the 1,250 of the
  first plan, because timing closure added about 2,900 pipeline registers.
- The scheduler's worst case is 7,126 cycles a CTU, above the residual
  link's 7,000 though under the 8,000 target (specification, Throughput).
- The block's static drop, 1.41%, leaves 1.59% of the 3% to the chip's
  own grid.
- The views check passes on `final_8`; the fast timing model's session
  reads +8.02 ps of hold inside the block, against -1.92 ps on `final_7`.
