# Kolkwitzia-PSE

Kolkwitzia-PSE (`kpse`) is the coding-tree partition search engine of a
low-latency VVC encoder, built as one ASAP7 hard macro at 1.0 GHz. It takes
128x128 luma CTUs as an AXI4-Stream, analyses them into 8x8 statistics in two
ping-pong SRAMs, searches the five VVC split types depth first under shared
sample and record budgets, prices every surviving CU from the prediction
engine's residuals with an 8x8 Hadamard SATD and a rate term, and sends the
best coding tree as a 64-bit stream. It sustains one CTU per 8,000 cycles,
which an 8K60 stream needs, with about 54,000 cells and five SRAMs.

![Placed layout](doc/layout.png)

The picture is the placement of run `final_6`: the two statistics banks on
the north edge facing each other, the queue register file in the centre, the
record banks in the east, the accumulator slices under the banks and the
SATD slices along the south edge, and the keep-out at the north-east corner.

## Status

**Release 1.0: released** from commit 536e531. In a clean checkout of that
commit with an empty build folder, `make signoff` gave **SIGNOFF PASS** (run
`final_6`: 29 checks in the `func` and `shift` modes at SS, TT and FF, with
the lock, the outline goal of the locked limits and ten planted faults, one
for each serious finding of the design review), the project's own checks
passed, and `signoff run signoff/kpse.toml --release` then passed with
nothing open (runs/signoff_4.rst, runs/release_1_0.rst). No item is
pending: the project has no `signoff/pending` file. The first release run,
on commit 4b1d6b0, had failed on the planted fault of finding S3, which the
scheduler's cut has since closed.

| Target | Specification | Measured (`final_6`, commit 536e531) |
|---|---|---|
| CTU throughput | at most 8,000 cycles, with 112,000 samples a CTU | 6,960 (`bench_ctu_cycles`), every steady CTU pricing 1,736 to 1,744 of 1,750 blocks |
| Scheduler-bound CTU | under 8,000 | 6,638 scheduler cycles (238 expanded pops), CTUs every 7,030 |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +71.9 ps at SS |
| Hold | at SS and FF | +32.1 ps at SS, +10.1 ps at FF |
| Uncertainty, OCV | 30 ps setup, 10 ps hold, 5% | as constrained, held to the limits by the sign-off |
| Placed timing | within 5% of the period at placement | WNS +65.2 ps after detailed placement |
| Port registers | within 30 ps of the mean clock arrival | 16.2 ps (own clock report, SS) |
| `scan_en` | 30% of the 10 ns shift period | timed in the shift mode, setup +5.53 ns at SS |
| Cells | about 50,000 | 54,444 synthesized, 72,969 placed with the clock trees, hold buffers and taps |
| Starting utilization | 53% | 52.74% |
| Outline | about 1.6:1, die at most 26,100 um2 | core 196.13 x 122.58 um, 1.600:1; die 25,545 um2 |
| Keep-out | a fifth of the short side, north-east, no cells, no M1-M7 | 24.3 um square, empty (own check) |
| Pins | by edge, in the committed pin order | as ordered (own check and the abstract's check) |
| Layers | signals M1-M7, power M8-M9 | as required (sign-off and own check) |
| SLVT share | at most 35% of cells | 0% |
| Static IR drop | 3% per rail | 1.82% on VSS (12.8 mV), 1.31% on VDD, SRAMs at 2 mW each |
| Power, workload at 1 GHz | none given | 60.9 mW at TT over the steady state (SRAMs by their typical views: an estimate) |
| Scan | full scan, 9 chains | 8 chains of 1,937 to 1,939 on `clk`, 218 on `reg_clk`, shifted through (own check) |
| Slices | registers within 1 row and 2 sites of their slots | largest shift 0 (own check) |
| Coverage | 90% lines and branches | 99.8%, 99.7% |
| Mutants | 85% of all, 70% of control | 93.3%, 90.0% |
| DRC, LVS | kit deck clean | 0 markers, LVS passed (SRAMs as black boxes) |

Figures for the SRAMs rest on typical-only views with a 10% derate and are
estimates. ASAP7 has no antenna rules and no LVS deck of its own; the
sign-off traced the GDS's metal to the cells' pins. Earlier sign-offs:
`final_5` (commit 4b1d6b0, runs/signoff_3.rst), `final_3` (commit 4cdabcd,
runs/signoff_2.rst) and `final_1` (commit 6b33efd, runs/signoff_1.rst).

## RTL freeze

The RTL of release 1.0 is that of commit 536e531. Since the first freeze
(commit 4cdabcd) two changes came, each with its reason in its commit: the
decision and drain stacks were sized to the deepest node, for a surviving
mutant that showed storage no input used, and the scheduler makes an
abandonment's cut without holding its pops, for the design review's finding
S3, whose planted fault no test could catch before. An RTL change needs a
reason from a report, a review or a failing test, written in its commit
message, and comes after 1.0 as a job of its own.

## Using the repository

The project needs the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools described in
`tools/README.rst`, with Verilator, KLayout, OpenROAD and Python 3.11 with
pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: model tests, the testbench, mutants and coverage under the sign-off rules, synthesis, placement with its checks, equivalence of the placed netlist and the early sign-off on the placed design |
| `make signoff` | The whole flow to GDS, `signoff run signoff/kpse.toml` (`SIGNOFF_FLAGS` passes `--record` or a job count), then the project's own checks (`make signoff-own`) |
| `make views`, `make views-check` | Hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC), and their reading at a parent level |
| `make test-model`, `make test-units` | Tests of the reference model, unit testbenches |
| `tests/run_bench.sh` | The top-level testbench, every run |
| `make synth`, `make place`, `make gds` | Synthesis, placement, routing to GDS |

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
- `doc/release.rst`: what release 1.0 holds, what is estimated and what was
  not run.
- `runs/`: the table of runs and a record of each run that decided something.

## Known weaknesses

- The views check fails on one figure: the early output of `scan_out[8]` at
  SS is 5.1 ps earlier in the timing model than flat, just over its 5 ps
  tolerance, with the cause not found (runs/views_check.rst). The timing
  models leave out one full-adder path from `tree_tready` (28 ps of setup at
  SS), which the check accepts with its cause.
- Four mutants of the sign-off's draw survive on `final_6`, each argued
  equivalent at the ports in doc/verification.rst. One shows that the
  decision unit keeps group fields (sum, best and their flags) at depth 5,
  where no node has children, so that storage serves no input, as the
  drain's depth-5 flag did before it was removed.
- A cut waits for the scheduler's pipeline to drain before it is matched,
  so during a run of leaf pops candidates of an abandoned split can still
  be popped and priced first, which the specification allows but which
  spends the prediction engine's work.
- Hold repair adds many buffers: 11,199 in `final_6` (10,324 in `final_3`),
  most of them on scan inputs, because the chains are stitched by location
  before the clock tree. In the first routed layouts 4,373 of the 5,037 hold
  ends were scan inputs (runs/route_first.rst). Recovering them is area and
  power work for after the release.
- The scan chains hold about 1,940 flip-flops each, not the 1,250 of the
  first plan, because timing closure added about 2,900 pipeline registers.
- The scheduler's worst case is 7,126 cycles a CTU, above the residual
  link's 7,000 though under the 8,000 target (specification, Throughput).
- Global routing leaves up to 25 edges by the residual pins over its cut
  capacity, with real tracks free; the detailed route takes them with no
  violation.
- The block's static drop, 1.82%, leaves 1.18% of the 3% to the chip's own
  grid.
