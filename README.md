# Kolkwitzia-PSE

**Release 1.3 is released** from commit cbad80f: a 1.2 GHz speed grade
beside the 1.0 GHz product, from the same RTL, outline, pins and spare
plan, with the flow's timing brought into line with sign-off. From a clean
checkout of cbad80f, `make signoff SIGNOFF_FLAGS="--release -j 8"` and the
same with `GRADE=kpse_1200` rebuilt both layouts (runs `final_9` and
`grade_3`, the final DEFs identical byte for byte to those of the recorded
runs) and gave **SIGNOFF PASS** for each, with nothing open. Releases 1.2
(commit 497a2fb), 1.1 (aefc604) and 1.0 (536e531) stay buildable.

Kolkwitzia-PSE (`kpse`) is the coding-tree partition search engine of a
low-latency VVC encoder, built as one ASAP7 hard macro at 1.0 GHz, or at 1.2 GHz in its second speed
grade. It takes
128x128 luma CTUs as an AXI4-Stream, analyses them into 8x8 statistics in two
ping-pong SRAMs, searches the five VVC split types depth first under shared
sample and record budgets, prices every surviving CU from the prediction
engine's residuals with an 8x8 Hadamard SATD and a rate term, and sends the
best coding tree as a 64-bit stream. It sustains one CTU per 8,000 cycles,
which an 8K60 stream needs, with about 54,000 cells and five SRAMs.

![Placed layout](doc/layout.png)

The picture is the placement of run `final_9`, the 1.0 GHz grade of release
1.3: the two statistics banks on the north edge facing each other, the queue
register file in the centre, the record banks in the east, the accumulator
slices under the banks and the SATD slices in four tiers along the south
edge, under the residual pins, the keep-out at the north-east corner, and
the 1,301 spare cells in cyan, in 68 clusters. The 1.2 GHz grade's
placement (run `grade_3`, `doc/layout_1200.png`) has the same floorplan.

## Status

**Release 1.3: released** from commit cbad80f. The layouts of both grades were
built with the files of commit fb36630 (later commits add only reports,
records and documents). `make signoff SIGNOFF_FLAGS="--record -j 8"` gave
**SIGNOFF PASS** for the 1.0 GHz grade (run `final_9`, `signoff/kpse.toml`,
29 checks with the lock, faults 10 of 10) and `make signoff GRADE=kpse_1200
SIGNOFF_FLAGS="--record -j 8"` gave **SIGNOFF PASS** for the 1.2 GHz grade
with its locked limits (run `grade_3`, `signoff/kpse_1200.toml`, period
0.833 ns, SRAMs at 2.4 mW, 29 checks, faults 10 of 10), each in the `func`
and `shift` modes at SS, TT and FF with the outline goal; the project's own
checks passed on each handed-over layout, the clock report on `16_hold`
included. The figures are recorded in `runs/signoff.csv` (commit cbad80f). In a
clean checkout of cbad80f beside the lock, the release runs of both grades
passed the release bars: **SIGNOFF PASS kpse**, 30 checks with the lock,
record 32 of 32 within 2%, faults 10 of 10, and **SIGNOFF PASS
kpse_1200**, 30 checks, record 32 of 32, faults 10 of 10; the project's own
checks passed on both, and the flow's final readings were the same as in
the recorded runs (run `release_1_3`).
The flow's final reading now matches sign-off's within 0.3 ps over the 100
worst setup ends at SS and hold ends at FF of both grades (run record *Flow
and sign-off timing*). No item is pending: there is no `signoff/pending`
file. doc/release.rst and runs/release_1_3.rst give what changed and what
was measured.

**Release 1.2** (commit 497a2fb, run `final_8`, built from c070497) stays
buildable: `git checkout 497a2fb`, then `make signoff` from an empty build
folder. **Release 1.1** (commit aefc604, run `final_7`) likewise, with
`git checkout aefc604` and `make signoff`. **Release 1.0** (commit 536e531,
run `final_6`) with `git checkout 536e531` and `make signoff THREADS=8
SIGNOFF_FLAGS="-j 8"`, since that commit's Makefile defaults to 4 threads.

| Target | Specification | Release 1.2 (`final_8`, 1.0 GHz) | Release 1.3, 1.0 GHz (`final_9`) | Release 1.3, 1.2 GHz (`grade_3`) |
|---|---|---|---|---|
| Clock | 1.0 GHz, or 1.2 GHz in the second grade, at SS, 0.63 V, 100 C | setup +88.5 ps at SS; flow's final reading +29.5 ps | setup +63.8 ps at SS; flow's final reading +64.4 ps | setup +8.7 ps at SS; flow's final reading +8.8 ps |
| Hold | at SS and FF | +29.8 ps SS, +8.7 ps FF; flow +16.4, +3.3 ps | +21.2 ps SS, +5.0 ps FF; flow +21.1, +5.0 ps | +20.4 ps SS, +3.9 ps FF; flow +20.4, +3.9 ps |
| Flow against sign-off, 100 worst ends | within 10 ps (release 1.3) | setup at SS -165 to -7 ps, 1 of 143 within 10 ps | setup -0.2 to 0.0 ps, hold at FF -0.3 to +0.1 ps | setup -0.1 to +0.1 ps, hold at FF -0.1 to +0.1 ps |
| CTU throughput | at most 8,000 cycles | 6,960 (`bench_ctu_cycles`) | 6,960 | 6,968 (the testbench keeps some waits in ns), 5.8 us a CTU |
| Placed timing | within 5% of the period | WNS +50.7 ps after detailed placement | +64.9 ps | +25.8 ps |
| Port registers | within 30 ps of the mean clock arrival | 10.1 ps (own clock report, SS) | 10.1 ps | 18.6 ps |
| Clock at the registers | none given | skew 24.4 ps SS, 14.9 ps FF | skew 21.0 ps SS, 13.3 ps FF, mean 297 ps | skew 32.6 ps SS, 21.4 ps FF, mean 313 ps |
| `scan_en` | 30% of the 10 ns shift period | setup +5.17 ns at SS | +5.78 ns | +5.60 ns |
| Cells | about 50,000 | 54,052 synthesized, 61,979 placed | 54,052 synthesized, 61,151 placed | 54,318 synthesized, 61,837 placed |
| Hold buffers | none given | 1,058 (227 port, 78 scan hop, 753 functional) | 201 (187 port, 8 scan hop, 6 functional) | 348 (207 port, 12 scan hop, 129 functional) |
| Standard-cell area | none given | 10,714 um2 | 10,629 um2 | 10,679 um2 |
| Starting utilization | 53% | 53.23% with the spares | 53.23% | 53.36% |
| Outline, keep-out, pins | about 1.6:1, die at most 26,100 um2 | core 196.13 x 122.58 um, die 25,545 um2 | same | same; abstract equal to the 1.0 GHz grade's (own comparison) |
| Spare cells | none given | 1,301 in 68 clusters; reach 17.8, 17.6 and 32.3 um | same, same reach | same, same reach |
| Global routing | none given | no overflow, first routes and after repair | same | same |
| SLVT share | at most 35% of cells | 0% | 0% | 3.6% (2,196 of 61,821) |
| Static IR drop | 3% per rail | 1.41% VSS, 1.29% VDD | 1.38% VSS (9.7 mV), 1.29% VDD | 1.67% VSS (11.7 mV), 1.55% VDD, SRAMs at 2.4 mW |
| Power at TT, steady window | none given | 56.44 mW, clock 6.97 mW | 56.88 mW (+0.8%), clock 7.55 mW | 67.33 mW, clock 8.57 mW |
| Leakage (own report) | none given | 0.70 mW at TT | 0.697 mW TT, 1.161 mW SS | 0.718 mW TT, 1.294 mW SS |
| Scan, slices | 9 chains; slices within 1 row, 2 sites | shifted through; largest shift 0 | same | same |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.8%, 99.7%; 93.3%, 90.0% | same | same |
| DRC, LVS | kit deck clean | 0 markers, LVS passed | same | same |

Figures for the SRAMs rest on typical-only views with a 10% derate and are
estimates. ASAP7 has no antenna rules and no LVS deck of its own; the
sign-off traced the GDS's metal to the cells' pins. Earlier sign-offs:
`final_6` (release 1.0, commit 536e531, runs/signoff_4.rst), `final_5`
(commit 4b1d6b0, runs/signoff_3.rst), `final_3` (commit 4cdabcd,
runs/signoff_2.rst) and `final_1` (commit 6b33efd, runs/signoff_1.rst).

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
| `make ci` | The test command of continuous integration: model tests, the testbench, mutants and coverage under the sign-off rules, synthesis, placement with its checks, equivalence of the placed netlist and the early sign-off on the placed design |
| `make signoff` | The 1.0 GHz grade: the whole flow to GDS, `signoff run signoff/kpse.toml` (`SIGNOFF_FLAGS`, default `-j 8`, passes `--record` too), the flow's final reading, then the project's own checks (`make signoff-own`); with no arguments it rebuilds the recorded figures, which were made at the default 8 threads |
| `make signoff GRADE=kpse_1200` | The same for the 1.2 GHz grade, in `build/kpse_1200`, with `signoff/kpse_1200.toml`; `GRADE=kpse_1200` works on every target below |
| `make correlate`, `make final-reading` | The flow's final reading of the routed layout on sign-off's extraction, and its 100 worst setup ends at SS and hold ends at FF against sign-off's, after a sign-off run |
| `make compare-grade-lef`, `make leakage` | The two grades' abstracts compared (outline, pins, keep-out); leakage at TT and SS |
| `make views`, `make views-check` | Hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC, spare map), and their reading at a parent level |
| `make test-model`, `make test-units` | Tests of the reference model, unit testbenches |
| `tests/run_bench.sh` | The top-level testbench, every run |
| `make synth`, `make place`, `make gds` | Synthesis, placement, routing to GDS |
| `make hold-report HOLD_STAGE=...` | Hold ends and hold buffers of a layout stage by class (scan hop, port, crossing, functional) |
| `make check-spares`, `make spare-map` | The spare cells of the final layout: count, fixed, free, off the chains, clocked from register leaves, reach of each function; the spare map of the views |
| `make eco ECO_CASE=NAME ECO_BASE=ODB` | A metal-only ECO on a copy of a routed database, from `tests/cases/eco_NAME/change.eco`, with the nets and base-layer comparisons; `make eco-rtl` and `make eco-equivalence` prove it against the case's RTL patch, and `signoff run signoff/kpse_eco.toml -D case=NAME` signs it off (integration notes, section Metal-only ECO) |
| `make test-base-layers` | The base-layer check on copies of the final GDS with one cell moved by a site and one resized, on which it must fail |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files. Continuous integration (`.ci/run`, which calls `make
ci`) passed on a fresh clone of commit 8212809 with an empty home folder in
14 minutes. It builds no routed layout, so the one test of the abstract
comparison that reads the 1.0 GHz grade's own abstract is skipped there
(40 passed, 1 skipped), and the early sign-off ends PARTIAL by design; the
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
- `doc/release.rst`: what releases 1.3, 1.2, 1.1 and 1.0 hold, what
  changed, what is estimated and what was not run.
- `runs/`: the table of runs and a record of each run that decided something.

## Known weaknesses

- The 1.2 GHz grade closes with little in hand: +8.7 ps of setup at SS, at
  the `src_tdata` inputs, whose paths carry a hold delay cell behind the
  LVT port buffer, and +3.9 ps of hold at FF, 1.1 ps under the 5 ps that the
  flow padded to on its own extraction. Placing the interface registers by
  their pins was not tried, since every port path met.
- The repairs still read the router's own extraction, which gives the wires
  about 9% more capacitance than OpenROAD's extraction that sign-off runs;
  only the final reading (stage `17_reading`) uses sign-off's extraction.
  The repairs therefore keep a few picoseconds of setup in hand and may
  fall short at hold by about as much, as the 1.2 GHz grade's FF hold
  shows.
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
  (integration notes, section Speed grades), and the sessions that write
  the models read hold inside the block at FF -2.9 ps (1.0 GHz) and -7.6 ps
  (1.2 GHz) without driving cells on the inputs; sign-off, with them, reads
  +5.0 and +3.9 ps. These ends were not traced.
- The metal-only ECO dry runs were made on release 1.2's layout (`final_8`)
  and not repeated on either grade of release 1.3. They also left open a
  router that rewired one or two nets outside each change, sign-off's DRC
  sampling 55 of 273 windows, and an equivalence check that shows a wrong
  change as a time-out, not a named difference (runs/eco_dry_runs.rst).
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
