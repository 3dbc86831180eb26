# Kolkwitzia-PSE

**Release 1.1 is released** from commit aefc604 (run `final_7`, SIGNOFF
PASS and the release run passed); release 1.0 (commit 536e531) stays
buildable. The Status section gives both side by side.

Kolkwitzia-PSE (`kpse`) is the coding-tree partition search engine of a
low-latency VVC encoder, built as one ASAP7 hard macro at 1.0 GHz. It takes
128x128 luma CTUs as an AXI4-Stream, analyses them into 8x8 statistics in two
ping-pong SRAMs, searches the five VVC split types depth first under shared
sample and record budgets, prices every surviving CU from the prediction
engine's residuals with an 8x8 Hadamard SATD and a rate term, and sends the
best coding tree as a 64-bit stream. It sustains one CTU per 8,000 cycles,
which an 8K60 stream needs, with about 54,000 cells and five SRAMs.

![Placed layout](doc/layout.png)

The picture is the placement of run `final_7`: the two statistics banks on
the north edge facing each other, the queue register file in the centre, the
record banks in the east, the accumulator slices under the banks and the
SATD slices in four tiers along the south edge, under the residual pins, and
the keep-out at the north-east corner.

## Status

**Release 1.1: released** from commit aefc604. In a clean checkout of
that commit with an empty build folder, `make signoff` gave **SIGNOFF PASS**
(run `final_7`: 29 checks in the `func` and `shift` modes at SS, TT and
FF, with the lock, the outline goal of the locked limits and all ten planted
faults) and the project's own checks passed. `signoff run
signoff/kpse.toml --release` then passed with nothing open (30 checks,
record 32 of 32 within 2%). No item is pending: the project has no
`signoff/pending` file. Release 1.1 recovers
hold buffers and repair area: the scan chains follow the clock tree, hold is
padded with delay cells on the ends that miss, the SRAMs are clocked ahead
of their registers, global routing closes with no overflow, and the decision
unit drops storage that no input used (doc/release.rst, runs/release_1_1.rst).

**Release 1.0** (commit 536e531, run `final_6`) stays signed off and
buildable: `git checkout 536e531`, then `make signoff THREADS=8
SIGNOFF_FLAGS="-j 8"` from an empty build folder, since that commit's
Makefile defaults to 4 threads and its figures were made at 8.

| Target | Specification | Release 1.0 (`final_6`, commit 536e531) | Release 1.1 (`final_7`, commit aefc604) |
|---|---|---|---|
| CTU throughput | at most 8,000 cycles, with 112,000 samples a CTU | 6,960 (`bench_ctu_cycles`), every steady CTU pricing 1,736 to 1,744 of 1,750 blocks | 6,960 (`bench_ctu_cycles`), unchanged, every steady CTU pricing 1,736 to 1,744 of 1,750 blocks |
| Scheduler-bound CTU | under 8,000 | 6,638 scheduler cycles (238 expanded pops), CTUs every 7,030 | 6,638 scheduler cycles, CTUs every 7,030 |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +71.9 ps at SS | setup slack +80.1 ps at SS |
| Hold | at SS and FF | +32.1 ps at SS, +10.1 ps at FF | +27.2 ps at SS, +7.1 ps at FF |
| Uncertainty, OCV | 30 ps setup, 10 ps hold, 5% | as constrained, held to the limits by the sign-off | as constrained, held to the limits by the sign-off |
| Placed timing | within 5% of the period at placement | WNS +65.2 ps after detailed placement | WNS +61.8 ps after detailed placement |
| Port registers | within 30 ps of the mean clock arrival | 16.2 ps (own clock report, SS) | 9.9 ps (own clock report, SS) |
| `scan_en` | 30% of the 10 ns shift period | timed in the shift mode, setup +5.53 ns at SS | timed in the shift mode, setup +5.13 ns at SS |
| Cells | about 50,000 | 54,444 synthesized, 72,969 placed with the clock trees, hold buffers and taps | 54,052 synthesized, 60,117 placed |
| Hold buffers | none given | 11,199 (945 on ports, 6,715 on shift hops, 3,539 functional) | 806 (288 on ports, 35 on shift hops, 483 functional), own hold report |
| Standard-cell area | none given | 11,602 um2 | 10,523 um2 |
| Starting utilization | 53% | 52.74% | 52.51%, the outline of 1.0 kept for a smaller netlist |
| Outline | about 1.6:1, die at most 26,100 um2 | core 196.13 x 122.58 um, 1.600:1; die 25,545 um2 | same |
| Keep-out | a fifth of the short side, north-east, no cells, no M1-M7 | 24.3 um square, empty (own check) | same, empty (own check) |
| Pins | by edge, in the committed pin order | as ordered (own check and the abstract's check) | as ordered, the residual group over its registers (own checks) |
| Layers | signals M1-M7, power M8-M9 | as required (sign-off and own check) | as required (sign-off and own check) |
| Global routing | none given | 10 edges over capacity after repair, left to the router | no overflow, first routes and after repair |
| SLVT share | at most 35% of cells | 0% | 0% |
| Static IR drop | 3% per rail | 1.82% on VSS (12.8 mV), 1.31% on VDD, SRAMs at 2 mW each | 1.45% on VSS (10.1 mV), 1.29% on VDD, SRAMs at 2 mW each |
| Power, workload at 1 GHz | none given | 60.9 mW at TT over the steady state (SRAMs by their typical views: an estimate) | 56.6 mW at TT over the same steady state (an estimate, as in 1.0) |
| Scan | full scan, 9 chains | 8 chains of 1,937 to 1,939 on `clk`, 218 on `reg_clk`, shifted through (own check) | 8 chains of 1,930 to 1,932 on `clk` in clock tree order, 218 on `reg_clk`, shifted through (own check) |
| Slices | registers within 1 row and 2 sites of their slots | largest shift 0 (own check) | within 1 row and 2 sites (own check) |
| Coverage | 90% lines and branches | 99.8%, 99.7% | 99.8%, 99.7% |
| Mutants | 85% of all, 70% of control | 93.3%, 90.0% | 93.3%, 90.0% |
| DRC, LVS | kit deck clean | 0 markers, LVS passed (SRAMs as black boxes) | 0 markers, LVS passed (SRAMs as black boxes) |

Figures for the SRAMs rest on typical-only views with a 10% derate and are
estimates. ASAP7 has no antenna rules and no LVS deck of its own; the
sign-off traced the GDS's metal to the cells' pins. Earlier sign-offs:
`final_5` (commit 4b1d6b0, runs/signoff_3.rst), `final_3` (commit 4cdabcd,
runs/signoff_2.rst) and `final_1` (commit 6b33efd, runs/signoff_1.rst).

## RTL freeze

The RTL of release 1.1 is that of commit aefc604. Since the first freeze
(commit 4cdabcd) three changes came, each with its reason in its commit: the
decision and drain stacks were sized to the deepest node, for a surviving
mutant that showed storage no input used; the scheduler makes an
abandonment's cut without holding its pops, for the design review's finding
S3; and, in release 1.1, the decision unit keeps group fields for its five
parent levels only, since a node at depth 5 has no children. An RTL change
needs a reason from a report, a review or a failing test, written in its
commit message, and comes as a job of its own. The testbench of release 1.1
is that of release 1.0, unchanged.

## Using the repository

The project needs the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools described in
`tools/README.rst`, with Verilator, KLayout, OpenROAD and Python 3.11 with
pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: model tests, the testbench, mutants and coverage under the sign-off rules, synthesis, placement with its checks, equivalence of the placed netlist and the early sign-off on the placed design |
| `make signoff` | The whole flow to GDS, `signoff run signoff/kpse.toml` (`SIGNOFF_FLAGS`, default `-j 8`, passes `--record` too), then the project's own checks (`make signoff-own`); with no arguments it rebuilds the recorded figures, which were made at the default 8 threads |
| `make views`, `make views-check` | Hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC), and their reading at a parent level |
| `make test-model`, `make test-units` | Tests of the reference model, unit testbenches |
| `tests/run_bench.sh` | The top-level testbench, every run |
| `make synth`, `make place`, `make gds` | Synthesis, placement, routing to GDS |
| `make hold-report HOLD_STAGE=...` | Hold ends and hold buffers of a layout stage by class (scan hop, port, crossing, functional) |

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
- `doc/release.rst`: what releases 1.1 and 1.0 hold, what changed, what is
  estimated and what was not run.
- `runs/`: the table of runs and a record of each run that decided something.

## Known weaknesses

- Hold at FF has less in hand than in release 1.0: +7.1 ps at sign-off
  against +10.1 ps, since the repairs pad only the ends that miss and keep no
  margin. The flow's own final reading at FF is lower (-11.5 ps, on
  analysis-unit adder paths whose full-adder arcs the layout stages read
  with negative delays), as it was on `final_6` (-2.1 ps against +10.1 ps);
  sign-off is the judge, and the flow does no hold repair after routing.
- The chains in tree order take more wire than the chains by rows: about
  32.4 mm of hops against 22.1 mm, with 226 hops of 15 um or more buffered
  beside their first flop, and a few buffers from each chain's last flop to
  its output port (runs/release_1_1.rst).
- Global routing closes with no overflow, but its tightest gcells, in the
  SATD adder columns, still read about 107% of what detailed routing can
  fill. Without the placer's lower routing target, the repairs after the
  first route tipped one to three edges over, at a different place in each
  trial.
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
- The block's static drop, 1.45%, leaves 1.55% of the 3% to the chip's
  own grid.
- The views check passes on `final_7`. The 5.1 ps early-output difference
  of `scan_out[8]` on `final_6` went away with its path, since each scan
  output is now driven through buffers; its cause was not found.
