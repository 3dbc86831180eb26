# Kolkwitzia-PSE

Kolkwitzia-PSE (`kpse`) is the coding-tree partition search engine of a
low-latency VVC encoder, built as one ASAP7 hard macro at 1.0 GHz. It takes
128x128 luma CTUs as an AXI4-Stream, analyses them into 8x8 statistics in two
ping-pong SRAMs, searches the five VVC split types depth first under shared
sample and record budgets, prices every surviving CU from the prediction
engine's residuals with an 8x8 Hadamard SATD and a rate term, and sends the
best coding tree as a 64-bit stream. It sustains one CTU per 8,000 cycles,
which an 8K60 stream needs, with about 55,000 cells and five SRAMs.

![Placed layout](doc/layout.png)

The picture is the placement of run `final_3`: the two statistics banks on
the north edge facing each other, the queue register file in the centre, the
record banks in the east, the accumulator slices under the banks and the
SATD slices along the south edge, and the keep-out at the north-east corner.

## Status

The design is **signed off**. Run `final_3` (commit 4cdabcd) took it from a
clean checkout to GDS, through a slew ECO on the routed database, and
`signoff run signoff/kpse.toml` gave **SIGNOFF PASS**: 28 checks passed in
the `func` and `shift` modes at SS, TT and FF, and six had nothing to judge
(runs/signoff_2.rst). The project's own checks passed on the same layout.
`signoff/pending` holds one row of the project's own, on a locked limit.

| Target | Specification | Measured (`final_3`, commit 4cdabcd) |
|---|---|---|
| CTU throughput | at most 8,000 cycles | 5,878 (`bench_ctu_cycles`, workload run) |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +65.5 ps at SS |
| Hold | at SS and FF | +28.9 ps at SS, +9.1 ps at FF |
| Uncertainty, OCV | 30 ps setup, 10 ps hold, 5% | as constrained, held to the limits by the sign-off |
| Placed timing | within 5% of the period at placement | WNS -20.1 ps (`final_2`, same netlist) |
| Port registers | within 30 ps of the mean clock arrival | 8.2 ps |
| Cells | about 50,000 | 54,888 synthesized, 72,283 placed with the clock tree, hold buffers and taps |
| Starting utilization | 53% | 52.81% |
| Outline | about 1.6:1 | core 196.56 x 122.85 um, 1.600:1 |
| Keep-out | a fifth of the short side, north-east, no cells, no M1-M7 | 24.6 um square, empty (own check) |
| Pins | by edge, in the committed pin order | as ordered (own check) |
| Layers | signals M1-M7, power M8-M9 | as required (sign-off and own check) |
| SLVT share | at most 35% of cells | 0% |
| Static IR drop | 3% per rail | 2.87% (20.1 mV), SRAMs at 2 mW each |
| Power, workload at 1 GHz | none given | 60.1 mW at TT (SRAMs by their typical views: an estimate) |
| Scan | full scan, 9 chains | 9 chains (8 of 1,957 on `clk`, 218 on `reg_clk`), shifted through (own check) |
| Slices | registers within 1 row and 2 sites of their slots | largest shift 0 (own check) |
| Coverage | 90% lines and branches | 99.8%, 99.7% |
| Mutants | 85% of all, 70% of control | 96.7%, 90.0% |
| DRC, LVS | kit deck clean | 0 markers, LVS passed (SRAMs as black boxes) |

Figures for the SRAMs rest on typical-only views with a 10% derate and are
estimates. ASAP7 has no antenna rules and no LVS deck of its own; the
sign-off traced the GDS's metal to the cells' pins. An earlier pass,
`final_1` (commit 6b33efd), also gave SIGNOFF PASS (runs/signoff_1.rst).

## RTL freeze

The RTL is frozen at commit 4cdabcd, the commit of the signed-off run. From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

## Using the repository

The project needs the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools described in
`tools/README.rst`, with Verilator, KLayout, OpenROAD and Python 3.11 with
pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: model tests, the testbench, mutants and coverage under the sign-off rules, synthesis, placement with its checks, equivalence of the placed netlist and the early sign-off on the placed design |
| `make signoff` | The whole flow to GDS, `signoff run signoff/kpse.toml`, then the project's own checks (`make signoff-own`) |
| `make test-model`, `make test-units` | Tests of the reference model, unit testbenches |
| `tests/run_bench.sh` | The top-level testbench, every run |
| `make synth`, `make place`, `make gds`, `make views` | Synthesis, placement, routing to GDS, hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.

## Documents

- `doc/spec.rst`: the specification, with the search rules, units, clocks,
  memories, floorplan and derived figures.
- `doc/interface.rst`: ports, formats, registers and resets.
- `doc/design_review.rst`: the review findings and their fixes.
- `doc/verification.rst`: the test plan.
- `doc/layout.rst`, `doc/routing.rst`: the layout flow.
- `runs/`: the table of runs and a record of each run that decided something.

## Known weaknesses

- Three mutants of the sign-off's draw survive, and no test at the ports can
  catch them (doc/verification.rst and runs/signoff_2.rst give the reasons).
- The scan chains hold about 1,960 flip-flops each, not the 1,250 of the
  first plan, because timing closure added about 2,900 pipeline registers.
- The scheduler's worst case is 7,126 cycles a CTU, above the residual
  link's 7,000 though under the 8,000 target (specification, Throughput).
- Global routing leaves a few M2 edges by the residual pins over its cut
  capacity, with real tracks free; the detailed route takes them with no
  violation.
- The static drop, 2.87%, is close to its 3% limit.
- The locked planned size (cells = 100000) is twice the specification's
  estimate; `signoff/pending` lists it.
