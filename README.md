# Kolkwitzia-PSE

Kolkwitzia-PSE (`kpse`) is the coding-tree partition search engine of a
low-latency VVC encoder, built as one ASAP7 hard macro. It takes 128x128
luma CTUs as an AXI4-Stream, analyses them into 8x8 statistics in two
ping-pong SRAMs, searches the five VVC split types depth first under shared
sample and record budgets, prices every surviving CU from the prediction
engine's residuals with an 8x8 Hadamard SATD and a rate term, and sends the
best coding tree as a 64-bit stream. It sustains one CTU per 8,000 cycles,
which an 8K60 stream needs. The block is built at 1.0 GHz (`kpse`), in a
1.2 GHz speed grade for the same slot (`kpse_1200`), and as a derivative of
the 1.0 GHz grade for a tall slot (`kpse_tall`).

<img src="doc/layout.png" alt="Placed layout of the 1.0 GHz grade" width="480">

*Placement of run `final_9`, which run `final_10` keeps cell for cell up to routing.*

## Targets and results

| Target | Specification | `kpse`, 1.0 GHz: run `final_10`, built from 7f60098, recorded at a4c67ba | `kpse_1200`, 1.2 GHz: run `grade_4`, built from 7f60098, recorded at a4c67ba | `kpse_tall`, tall derivative: run `tall_2`, built from 7f60098, recorded at a4c67ba |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, faults 10 of 10 | SIGNOFF PASS, 29 checks, faults 10 of 10 | SIGNOFF PASS with its locked limits, 29 checks, faults 10 of 10 |
| Clock | 1.0 GHz, or 1.2 GHz in the second grade, at SS, 0.63 V, 100 C | 1.0 GHz | 1.2 GHz | 1.0 GHz |
| Setup slack at SS | met | +63.8 ps | +8.7 ps (`src_tdata` inputs) | +53.8 ps (`tree_tready` into the drain, OR3 of fanout 27) |
| Hold slack at SS, FF | met | +23.7 ps, +5.1 ps | +19.3 ps, +5.1 ps | +12.0 ps, +5.3 ps |
| Flow's final reading against sign-off, 100 worst ends | within 10 ps | setup -0.2 to 0.0 ps, hold at FF -0.3 to +0.1 ps | setup -0.1 to +0.1 ps, hold at FF -0.1 to +0.1 ps | setup -0.1 to +0.3 ps, hold at FF -0.2 to +0.1 ps |
| Placed timing | within 5% of the period | WNS +64.9 ps after detailed placement | +25.8 ps | +51.6 ps |
| CTU throughput (`bench_ctu_cycles`) | at most 8,000 cycles | 6,960 | 6,968 (the testbench keeps some waits in ns), 5.8 us a CTU | 6,960 |
| Port registers from the mean clock arrival | within 30 ps | 10.2 ps SS, 6.6 ps FF | 17.5 ps SS, 7.3 ps FF | 8.6 ps SS, 9.3 ps FF |
| `scan_en` in the shift mode | 30% of the 10 ns period | setup +5.78 ns | +5.60 ns | +5.20 ns |
| Cells | about 50,000 | 54,052 synthesized, 61,153 placed | 54,318 synthesized, 61,848 placed | 54,052 synthesized (the same netlist), 62,073 placed |
| Starting utilization | 53% | 53.23% | 53.36% | 53.44% |
| Standard-cell area | none given | 10,629 um2 | 10,680 um2 | 10,692 um2 |
| Outline | about 1.6:1 (the derivative 1:1.6), die at most 26,100 um2 | die 200.448 x 127.440 um, 25,545 um2 | same as 1.0 GHz | die 126.576 x 200.880 um, 25,427 um2, core height over width 1.601 |
| Keep-out | north-east square, a fifth of the short side | 24.30 um | 24.30 um | 24.30 um |
| Spare cells | reach 20 um logic, 40 um flip-flops and clock gates | 1,301 in 68 clusters, reach 17.8, 17.6 and 32.3 um | same as 1.0 GHz | 1,252 in 63 clusters, reach 18.5, 17.5 and 32.3 um |
| SLVT share | at most 35% of cells | 0% | 3.6% | 0% |
| Static IR drop | 3% per rail | 1.38% VSS (9.7 mV), 1.29% VDD | 1.67% VSS (11.7 mV), 1.55% VDD | 1.51% VSS (10.6 mV), 1.51% VDD |
| Power at TT, steady window | none given | 56.88 mW, clock 7.55 mW | 67.33 mW, clock 8.57 mW | 57.76 mW, clock 8.21 mW |
| Global routing | none given | no overflow, tightest gcell 104% | no overflow | no overflow, tightest gcell 107% |
| Scan, slices | 9 chains; slices within 1 row, 2 sites | shifted through; largest shift 0 | same | same |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.8%, 99.7%; 93.3%, 90.0% | same | same RTL and testbench; passed in each sign-off |
| DRC, LVS | kit deck clean | 0 markers, LVS passed | same | same |

The SRAM figures rest on typical-only views with a 10% derate and are
estimates. ASAP7 has no antenna rules and no LVS deck of its own, so the
sign-off traced the GDS's metal to the cells' pins.

## Status

Release 1.5 is released from commit e3c000c. The figures above are those
that the sign-offs of runs `final_10`, `grade_4` and `tall_2` recorded at
commit a4c67ba. From three clean checkouts of e3c000c with empty build
folders, each build gave **SIGNOFF PASS** with the release bars (30 checks
with the lock, record 32 of 32 within 2%, faults 10 of 10), the flow's final
reading and the project's own checks, and each final DEF was identical byte
for byte to that of its run (run `release_1_5`). No item of the block is
pending, and there is no `signoff/pending` file.

Still open are the metal-only ECO cases. `select_split` gave SIGNOFF PASS on
`final_10`, but `satd_truncate` changes the SATD rounding that the locked
testbench checks, so its sign-off stays a listed miss. `drain_number` holds
for release 1.2's layout only and was not run again. No ECO was run on the
1.2 GHz grade or on the tall derivative.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration (`.ci/run`): model tests, the testbench, mutants and coverage, the lock of all three configurations, synthesis, placement and its checks, equivalence of the placed netlist, the early sign-off, and the derivative's placement with its checks |
| `make` | Synthesis and placement of the 1.0 GHz grade |
| `make signoff` | The 1.0 GHz grade from RTL to GDS, then `signoff run signoff/kpse.toml` (`SIGNOFF_FLAGS`, default `-j 8`), the flow's final reading and the project's own checks |
| `make signoff GRADE=kpse_1200` | The same for the 1.2 GHz grade, in `build/kpse_1200` |
| `make signoff GRADE=kpse_tall` | The same for the tall derivative, in `build/kpse_tall` |
| `make lockstep`, `make lockstep-fault` | The current RTL against the RTL of release 1.5, every register at every clock of the workload run, and the same with a planted fault that it must report |
| `make views`, `make views-check` | Hand-off views, and their reading at a parent level |
| `make eco ECO_CASE=NAME ECO_BASE=ODB` | A metal-only ECO on a copy of a routed database |

Every result is rebuilt from the committed files, and `build/` may be a link
to a folder elsewhere. On a machine with 47 GB of memory, start at most two
sign-offs at once. A third at 8 threads, beside a views run and an
equivalence check, was killed for memory (run `grade_4`).
Continuous integration builds no routed layout, so it skips the one
abstract comparison test that reads the routed views (55 passed, 1 skipped,
in each placed configuration). It passed on a fresh clone of 54a678a with an
empty home folder in 8.5 minutes. *Kolkwitzia-PSE releases* says how to
rebuild releases 1.0 to 1.5 from their own commits.

## Documents

- [*Kolkwitzia-PSE specification*](doc/spec.rst) gives the search rules, units, clocks, memories, floorplan and derived figures.
- [*Kolkwitzia-PSE interface*](doc/interface.rst) gives the ports, formats, registers, resets and port budgets.
- [*Kolkwitzia-PSE integration notes*](doc/integration.rst) give the hand-off of each build to the chip.
- [*Verification*](doc/verification.rst) is the test plan.
- [*Kolkwitzia-PSE floorplan and placement*](doc/layout.rst) and [*Kolkwitzia-PSE clock tree and routing*](doc/routing.rst) describe the layout flow.
- [*Design review*](doc/design_review.rst) lists the review findings, their fixes and the planted faults.
- [*Kolkwitzia-PSE releases*](doc/release.rst) gives each release's contents, changes, estimates and rebuild commands.
- The run records in `runs/` hold the table of runs and a record of each run that decided something.

## Tools

The project needs the `signoff` command, which judges every build. Only a
run that ends in **SIGNOFF PASS** is signed off. Synthesis, place and route,
simulation and the equivalence check run on the tools that
[*Tools*](tools/README.rst) lists with their versions and steps. The flow
also needs Verilator, KLayout, OpenROAD and Python 3.11 with pytest.

## Known weaknesses

- The 1.2 GHz grade keeps +8.7 ps of setup at SS, at the `src_tdata` inputs,
  whose paths carry a hold delay cell behind the LVT port buffer.
- Hold at FF is padded to 5 ps, and sign-off keeps 5.07 to 5.28 ps. A repair
  estimates the wires of the cells that it adds until the extraction after
  its routing, and it does not repair a second time.
- The timing models read hold below 0 at FF only from input ports (down to
  -2.94 ps at 1.0 GHz, -3.26 ps at 1.2 GHz, and -4.02 ps at SS on
  `scan_in[4]` in the derivative). A parent register clocked at the block's
  port reference meets this with its clock-to-output.
- The derivative keeps less setup than the 1.0 GHz grade (+53.8 ps against
  +63.8 ps), because `tree_tready` fans out to 27 registers of the drain
  unit. Its residual bus funnels from 26.6 um of east edge into the SATD
  band (tightest gcell 107%), and its clock tree has 1,159 buffers against
  774. Only one placement of it was made.
- Metal-only ECO change files name nets of one layout and must be derived
  again for another. The equivalence check shows a wrong change as no
  answer after up to 15 minutes, and a spare flip-flop taken by an ECO is on
  no scan chain.
- The SRAMs have typical-only views, so their timing, power and drop are
  estimates. No chip-level grid, parent routing, pattern generation or
  dynamic drop analysis was run.
- The scheduler's worst case is 7,126 cycles a CTU, above the residual
  link's 7,000 but under the 8,000 target. Four mutants of the sign-off's
  draw survive, each argued equivalent at the ports in *Verification*.

*Kolkwitzia-PSE releases*, section Release 1.5, lists every weakness of the
release in full.
