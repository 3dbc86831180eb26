# Kolkwitzia-PSE

Kolkwitzia-PSE (`kpse`) is the coding-tree partition search engine of a
low-latency VVC encoder, built as one ASAP7 hard macro at 1.0 GHz. It takes
128x128 luma CTUs as an AXI4-Stream, analyses them into 8x8 statistics in two
ping-pong SRAMs, searches the five VVC split types depth first under shared
sample and record budgets, prices every surviving CU from the prediction
engine's residuals with an 8x8 Hadamard SATD and a rate term, and sends the
best coding tree as a 64-bit stream. It sustains one CTU per 8,000 cycles,
which an 8K60 stream needs, with about 50,000 cells and five SRAMs.

![Placed layout](doc/layout.png)

The picture is the placed design of run `main_8` (runs/runs.csv): the two
statistics banks on the north edge, the queue and record banks, the
accumulator and SATD slices, and the keep-out at the north-east corner.

## Status

The design is **not signed off**. The RTL, its testbench, the reference
model, the constraints and the flow through detailed placement are complete
and pass their checks; the flow after placement (clock trees, routing, GDS)
is written and has not yet produced a routed database that passes sign-off.
The open items are listed in `signoff/pending` with their figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| CTU throughput | at most 8,000 cycles per CTU | 5,868 (`FIGURE ctu_cycles`, workload run) | sign-off bench, see below |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | not met at placement: WNS -262 ps | `main_8` |
| Cells | about 50,000 | 50,742 synthesized | `main_8` |
| Starting utilization | 53% | 52.89% | `main_8` |
| Outline | about 1.6:1 | 189.65 x 118.53 um core, 1.600 | `main_8` |
| Keep-out | a fifth of the short side, north-east, no cells, no M1-M7 | placed and checked | `main_8` |
| SLVT share | at most 35% | 0% | `main_8` |
| Static IR drop | 3% per rail | 2.73% VDD, 3.95% VSS (placement estimate) | `main_8` |
| Setup and hold, routed, both modes | no negative slack | not routed yet | |

## Using the repository

The tools that the project needs are the sign-off command `signoff`, and the
synthesis, place-and-route, simulation and equivalence tools described in
`tools/README.rst`, with Verilator and Python 3.11 (pytest).

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: model tests, the testbench under the sign-off rules, synthesis, placement with its checks, equivalence of the placed netlist and the early sign-off on the placed design |
| `make test-model` | Tests of the reference model |
| `make test-units` | Unit testbenches |
| `tests/run_bench.sh` | The top-level testbench, every run |
| `make synth` | Synthesis into `build/synth/kpse.v` |
| `make place` | Floorplan to detailed placement in `build/pnr/main`, with the checks |
| `make bench-signoff` | `signoff run signoff/kpse.toml --only lock,design,bench` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.

## Documents

- `doc/spec.rst`: the specification, with the search rules, units, clocks,
  memories, floorplan and derived figures.
- `doc/interface.rst`: ports, formats, registers and resets.
- `doc/design_review.rst`: the review findings and their fixes.
- `doc/verification.rst`: the test plan.
- `doc/layout.rst`: the layout flow.
- `runs/`: the table of runs and a record of each run that decided something.
