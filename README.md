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

*Placement of run `final_12` (release 1.7): the statistics banks on the north edge, the queue register file in the centre, the record banks in the east, the SATD slices along the south edge, the keep-out at the north-east corner and the 1,301 spare cells in cyan.*

## Targets and results

| Target | Specification | `kpse`, 1.0 GHz: run `final_12`, built at cac6287, recorded at c471dcb | `kpse_1200`, 1.2 GHz: run `grade_6`, built at cac6287, recorded at c471dcb | `kpse_tall`, tall derivative: run `tall_4`, built at cac6287, recorded at 48ade25 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, faults 12 of 12 | SIGNOFF PASS, 29 checks, faults 12 of 12 | SIGNOFF PASS with its locked limits, 29 checks, faults 12 of 12 |
| Clock | 1.0 GHz, or 1.2 GHz in the second grade, at SS, 0.63 V, 100 C | 1.0 GHz | 1.2 GHz | 1.0 GHz |
| Setup slack at SS | met | +60.1 ps (accumulator sums) | +1.8 ps (`tree_tready` into the drain's beat count) | +61.8 ps (`rst_n` into its synchronizer) |
| Hold slack at SS, FF | met | +17.1 ps, +5.0 ps | +23.1 ps, +5.0 ps | +22.1 ps, +4.4 ps |
| Flow's final reading against sign-off, worst end | within 10 ps | setup -0.2 ps, hold at FF 0.0 ps | setup +1.3 ps, hold at FF +0.1 ps | setup +2.3 ps, hold at FF +0.6 ps |
| Placed timing | within 5% of the period | not taken again | not taken again | not taken again |
| CTU throughput (`bench_ctu_cycles`) | at most 8,000 cycles | 6,960 | 6,968 (the testbench keeps some waits in ns), 5.8 us a CTU | 6,960 |
| Port registers from the mean clock arrival (sign-off's port skew at SS) | within 30 ps | 14.0 ps | 20.9 ps | 14.8 ps |
| `scan_en` in the shift mode | 30% of the 10 ns period | setup +5.56 ns | +5.75 ns | +5.40 ns |
| Cells | about 50,000 | 54,006 synthesized, 62,026 placed | 54,428 synthesized, 62,380 placed | 54,006 synthesized (the same netlist), 62,432 placed |
| Starting utilization | 53% | 53.32% | 53.55% | 53.53% |
| Standard-cell area | none given | 10,726 um2 | 10,796 um2 | 10,747 um2 |
| Outline | about 1.6:1 (the derivative 1:1.6), die at most 26,100 um2 | die 200.448 x 127.440 um, 25,545 um2 | same as 1.0 GHz | die 126.576 x 200.880 um, 25,427 um2, core height over width 1.601 |
| Keep-out | north-east square, a fifth of the short side | 24.30 um | 24.30 um | 24.30 um |
| Spare cells | reach 20 um logic, 40 um flip-flops and clock gates | 1,301 in 68 clusters, all within reach (own check) | 1,301 in 68 clusters, all within reach | 1,252 in 63 clusters, all within reach |
| SLVT share | at most 35% of cells | 0% | 0.1% (75 cells) | 0% |
| Static IR drop (worse rail) | 3% per rail | 1.37% (9.6 mV) | 1.63% (11.4 mV) | 1.49% (10.4 mV) |
| Power at TT, steady window | none given | 44.80 mW, standard cells 18.02 mW, clock 3.76 mW | 53.48 mW, standard cells 21.48 mW, clock 4.72 mW | 45.08 mW, standard cells 18.29 mW, clock 3.84 mW |
| Global routing | none given | no overflow | no overflow | no overflow |
| Scan, slices | 9 chains; slices within 1 row, 2 sites | 9 of 9 shifted through 148 clock gates; slices passed | same | same |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.8%, 98.2%; 93.3%, 85.0% | 99.8%, 98.0%; 93.3%, 85.0% | 99.8%, 98.2%; 93.3%, 85.0% |
| DRC, LVS | kit deck clean | 0 markers, LVS passed | same | same |

The standard-cell power is `power_mw` less `macro_power_mw` of sign-off's
report. The SRAMs add 26.79 mW (32.00 mW at 1.2 GHz), from models that charge
every clock edge and the 2 mW (2.4 mW) that the specification adds to each.
The SRAM figures rest on typical-only views with a 10% derate and are
estimates. ASAP7 has no antenna rules and no LVS deck of its own, so the
sign-off traced the GDS's metal to the cells' pins.

## Status

Release 1.7 mends two faults of release 1.6's source and register crossing
logic: a CONTROL.HOLD that landed as a CTU's first beat was taken held that
beat and gave the CTU later register values, and with both resets asserted
together and `rst_n` released at its minimum a waiting CTU was searched
with the image from before the reset (*Kolkwitzia-PSE releases*, section
Release 1.7). The testbench now has a test of each that fails on release
1.6's RTL. The three builds were laid out again from the mended RTL, built
from the files of cac6287, and each gave **SIGNOFF PASS** (29 checks,
faults 12 of 12) with the flow's final reading and the project's own
checks; the figures above are those recorded at c471dcb and 48ade25.
Release 1.7 is signed off but not released: from clean checkouts of
1c111fe with empty build folders, `make signoff SIGNOFF_FLAGS="--release -j 7"`
gave SIGNOFF PASS with the release bars (30 checks, record 32 of 32) and the
own checks for the 1.0 GHz and 1.2 GHz grades, with final DEFs identical to
`final_12` and `grade_6`, but the tall derivative's release run was not
made. Release 1.6 stays released from 88a245b. No
item of the block is pending, and there is no `signoff/pending` file.

Still open are the metal-only ECO cases. Their scripts and change files
stay in the tree, outside the build and continuous integration, and run at
commit e3c000c (release 1.5), whose `make gds` rebuilds the layout
`final_10` that they name; they were not tried on the layouts of releases
1.6 and 1.7. `satd_truncate` changes the SATD rounding that the testbench
checks, so its sign-off stays a listed miss.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration (`.ci/run`): model tests, the testbench, mutants and coverage, the lock of all three configurations, synthesis, placement and its checks, equivalence of the placed netlist, the early sign-off, and the derivative's placement with its checks |
| `make` | Synthesis and placement of the 1.0 GHz grade |
| `make signoff` | The 1.0 GHz grade from RTL to GDS, then `signoff run signoff/kpse.toml` (`SIGNOFF_FLAGS`, default `-j 8`), the flow's final reading and the project's own checks |
| `make signoff GRADE=kpse_1200` | The same for the 1.2 GHz grade, in `build/kpse_1200` |
| `make signoff GRADE=kpse_tall` | The same for the tall derivative, in `build/kpse_tall` |
| `make lockstep`, `make lockstep-fault` | The current RTL against the RTL of release 1.5 with release 1.7's two mends, every register at every clock of the workload run, and the same with a planted fault that it must report |
| `make power-breakdown` | Power by unit and class, and the flip-flops by band, from the grade's sign-off folder (`POWER_SIGNOFF` names another) |
| `make views`, `make views-check` | Hand-off views, and their reading at a parent level |
| `make eco ECO_CASE=NAME ECO_BASE=ODB` | A metal-only ECO on a copy of a routed database |

Every result is rebuilt from the committed files, and `build/` may be a link
to a folder elsewhere. On a machine with 47 GB of memory, start at most two
sign-offs at once. A third at 8 threads, beside a views run and an
equivalence check, was killed for memory (run `grade_4`).
Continuous integration builds no routed layout, so it skips the one
abstract comparison test that reads the routed views (55 passed, 1 skipped,
in each placed configuration). It passed on a fresh clone of c471dcb with an
empty home folder in 17 minutes while a sign-off and a views run shared the
machine (8.5 minutes on a quiet machine at 54a678a). *Kolkwitzia-PSE releases* says how to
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

- The 1.2 GHz grade keeps +1.8 ps of setup at SS after its SLVT cells were
  swapped back to LVT down to a 5 ps margin (75 SLVT cells stay); its worst
  path runs from the `tree_tready` input into the drain's beat count.
- Hold at FF is padded to 5 ps, and sign-off keeps 4.4 to 5.0 ps. A repair
  estimates the wires of the cells that it adds until the extraction after
  its routing, and it does not repair a second time.
- The clock spread at the registers grew to 33 ps at SS (38 ps in the
  derivative), because most leaves now lie below clock gates; the port
  registers stay within 19 ps of the mean against the 30 ps limit.
- Every leaf cluster takes the same driver, a `BUFx8` sized to the largest
  cluster (48.7 fF); the smaller clusters below the clock gates (median
  11.4 fF) are not sized one by one, because resizing single leaves after
  the tree was built spread the registers' arrival (tried on release 1.5's
  netlist).
- The SRAMs' clocks are not gated, and their power (26.79 mW) rests on
  models that charge every clock edge. The SRAMs have typical-only views,
  so their timing, power and drop are estimates. No chip-level grid, parent
  routing, pattern generation or dynamic drop analysis was run.
- The integration notes' port and timing tables name release 1.5's runs;
  they were not taken again on release 1.6's or 1.7's layouts, and the
  placed timing was not taken again on release 1.7's layouts.
- The power-up case of the reset test does not fail on release 1.6's RTL in
  Verilator, which starts every register at 0; only the netlist reset
  simulation sees that case fail. The bound of 47 requests on an
  abandonment's latency is derived from the RTL and rests on the
  scheduler's message queue never overflowing, which an assertion checks
  but no proof covers.
- Metal-only ECO change files name nets of one layout and must be derived
  again for another. A spare flip-flop taken by an ECO is on no scan chain.
- The scheduler's worst case is 7,126 cycles a CTU, above the residual
  link's 7,000 but under the 8,000 target. Five mutants of the sign-off's
  draw survive, each argued in *Verification*; the lockstep comparison
  covers six bench runs.

*Kolkwitzia-PSE releases* lists each release's changes and weaknesses.
