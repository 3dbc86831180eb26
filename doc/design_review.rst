Design review
=============

The plan of Kolkwitzia-PSE was reviewed before design work by reviewers who
had only the requirements and the plan, and again when a later change moved
the architecture. Each row gives a case that fails under the plan as first
written, the fix now in the specification, and the test or run that must
show it. Rows R1 to R12 come from the first review, S1 to S3 from a second
reading of the plan, and N1 to N6 were found while the specification and the
model were written. Rows P1 to P5 come from a review of the spare-cell
plan of release 1.2 against the layout of run ``spares_1``, made apart
from the plan's writing; their fixes are covered by run ``final_8``. Rows
G1 to G10 come from a review of the 1.2 GHz grade's plan (specification,
Speed grades) against the grade's routed layout of run ``grade_2``, made
apart from the plan's writing; their fixes are covered by runs ``grade_3``
and ``final_9``. Rows T1 to T8 come from a review of the tall derivative's
plan (specification, Tall derivative) against its first layouts, made apart
from the plan's writing; run ``tall_1`` covers them. Rows E1 to E7 come from
a reading of release 1.4's layouts and views as a chip team receives them,
and from the runs of release 1.5; runs ``final_10``, ``grade_4`` and
``tall_2`` cover them. Rows C1 to C5 come from a review of release 1.6's
clock gating plan against the specification and the RTL, made apart from
the plan's writing and before the RTL was changed, and from the RTL's
writing. Rows F1 to F6 come from a reading of release 1.5's sign-off power
report and release runs. Runs ``final_11``, ``grade_5`` and ``tall_3``
cover both. Rows H1 and H2 are faults of release 1.6's RTL on legal input,
found after its release at the ports; runs ``final_12``, ``grade_6`` and
``tall_4`` cover them. Every test and run
named in the last column passed in
the first full pass (run records First full pass and Sign-off of the first
full pass), the model tests and the unit testbenches included. Each
planted fault in the last column undoes the fix of its serious row. The
sign-off's fault check requires each of them to fail the run or check given
in Planted faults, section Faults.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Abandon flags kept per depth: a QT is abandoned after all its children
       were popped, and the flag later drops the children of an unrelated
       node at the same depth, in this CTU or the next.
     - serious
     - No per-depth flag. An abandonment names the parent by its pop index
       and the split by its code, and is applied only while the current path
       runs through exactly that parent and split (specification,
       Abandonment). This replaces the per-record drop vector of the first
       plan (N1).
     - Testbench run abandon; unit test of the scheduler with stale
       abandonments. Planted fault ``abandon_flags_per_depth``.
   * - R2
     - LAMBDA changes while CTU n is priced and CTU n+1 has started: the
       parent and its children are priced with different lambdas.
     - serious
     - Snapshot of LAMBDA, thresholds and budget at each CTU's first beat,
       indexed by CTU parity; every request and event carries the parity.
     - Testbench run lambda. Planted fault ``lambda_shared_by_parities``,
       which the lambda run misses and the stalls run catches.
   * - R3
     - A reset of one domain alone leaves the toggle crossing without an edge,
       so the main domain keeps stale or reset values.
     - serious
     - The register side sends its whole image over and over with a
       two-phase handshake that recovers from either reset; the main domain
       takes no CTU until it holds an image.
     - Testbench runs reset_main and reset_reg; unit test of the register
       port. Planted fault ``image_sent_only_after_write``.
   * - R4
     - First-come budgets: with QT kept everywhere the records run out in the
       first quadrants and the last becomes a forced leaf; with every split
       kept the top-left 64x64 takes everything.
     - serious
     - Sample and record allowances shared down the tree and settled when
       the children are pushed, with unspent allowance passed on (S1 refines
       the sharing).
     - Testbench run budget; model tests of the budget rules. Planted
       fault ``budget_first_come``.
   * - R5
     - Dropped candidates popped one a cycle lengthen the prune loop beyond
       5 cycles.
     - serious
     - Abandonment cuts the queue back to the split's first entry in one
       cycle, with the removed allowances taken from running sums; nothing is
       dropped at a pop (S3).
     - Assertion in ``kpse_sched`` during every testbench run; run abandon.
       Planted fault ``drop_at_pop``.
   * - R6
     - The statistics banks' read pins lie from 0.05 to 36.6 um up the pin
       edge, and the area under the banks cannot hold the accumulator array.
     - serious
     - The banks face each other across a 20 um channel that holds their read
       and write registers; the accumulator array runs east under the banks
       and the centre.
     - First placement: macro placement, congestion map and the placed
       timing of the statistics-to-accumulator paths. Planted fault
       ``stats_banks_not_facing``, caught by the floorplan check.
   * - R7
     - The bottom CTU row of an 8K frame is 96 rows high, so either the CTU
       is an error or the tree holds CUs across the picture edge.
     - moderate
     - CTUs are always 2,048 beats with the valid size on ``src_tuser``; a
       CU across the edge is forced to the implicit split and never priced.
     - Testbench run partial; model tests of forced splits.
   * - R8
     - A clock gate enabled by ``res_valid & res_ready`` hides the
       synchronous reset from its registers while ``res_ready`` is low.
     - moderate
     - The synchronized reset is ORed into every clock gate's enable.
     - Reset runs of the testbench; the four-state reset simulation.
   * - R9
     - A run of 8x8 CUs at 64 cycles of latency holds each request slot for
       about 70 cycles, so 16 slots keep the residual link 91% busy.
     - moderate
     - 20 outstanding requests.
     - Testbench run workload with an 8x8-heavy CTU, ``FIGURE ctu_cycles``.
   * - R10
     - 5 and 6 evaluators both take 3 cycles a node, so a sixth adds cells
       that save nothing.
     - moderate
     - ``EVALUATORS`` is chosen from 2 to 5.
     - First synthesis, cell count per setting.
   * - R11
     - ``EVAL_BUDGET`` below 16,384 samples cannot price the root.
     - moderate
     - Writes below 0x0100 are ignored.
     - Testbench run regs.
   * - R12
     - The planned 53% counted only the area outside the keep-out, so
       sign-off would read 51.7%.
     - moderate
     - 53% is cells, taps and macros over the whole core.
     - The floorplan check on the first placement.
   * - S1
     - With equal shares among five surviving splits, a detailed CTU with
       112,000 samples leaves each 64x64 quadrant about 4,780 samples after
       the root, so no quadrant is split below 64x64, although a full quadtree
       needs only 81,920.
     - serious
     - Splits are funded in the order of their variance gain: each funded
       split gets what its children need to be searched down to 8x8, or all
       that is left, before the next split gets more than its minimum
       (specification, Budgets). With QT ranked first at the CTU, each 64x64
       quadrant now starts with 16,384 samples, a full quadtree's need, and
       the 256 records become the bound (N2).
     - Model test of the worked case; testbench run budget (every quadrant
       searched below 64x64). Planted fault ``funding_equal_shares``.
   * - S2
     - Abandonment is seen only when the next sibling's cost arrives, after
       that sibling was popped; for a binary split nothing is left to drop,
       and the popped sibling's queued descendants are still searched with
       up to 15,712 samples that cannot win.
     - serious
     - The cut removes the split's remaining children and everything pushed
       after them, which are the descendants of its popped children, and
       stops the candidate in expansion if it lies below; the allowances go
       on to the next candidate.
     - Testbench run abandon (BT_H whose upper half reaches the parent's
       cost); model test. Planted fault ``cut_spares_expansion``.
   * - S3
     - Nested abandoned splits leave two marked groups on the stack, skipped
       one a cycle, so the next first statistics word arrives 6 or more
       cycles after the mask.
     - serious
     - Groups are not skipped at the top of the stack: the cut is made in
       one cycle at any nesting. Pops go on while the message waits for
       the popped nodes to reach the path; only the apply cycle of a cut
       that matches takes the pop stage, and it is kept off the cycle of a
       mask. The entries below the cut stay in the window.
     - Testbench run abandon (nested QT) shows the cut's function; run
       sched with ``+cuts`` times the request after each removal (15 timed
       over ten seeds, none late), and the loop assertion measures across
       waiting messages. Planted fault ``cut_refills_window``: assertion
       ``cut_keeps_next`` in ``kpse_sched``.
   * - N1
     - Records allocated at push for every child, with a drop vector, cannot
       tell the drain which records were never popped once abandonment
       removes queued children, and make the record budget depend on when
       the abandonment arrives.
     - serious
     - A record is allocated when a candidate is popped, at its pop index;
       the record holds the node's depth and the split through which it was
       pushed, so the drain rebuilds the popped tree from the records in
       order.
     - Testbench trees in every run; unit test of the decision unit and
       drain. Planted fault ``record_without_group``.
   * - N2
     - A full quadtree down to 8x8 has 341 nodes, and a record bank holds
       256, so no CTU is searched as a full quadtree even when the sample
       budget would allow it.
     - moderate
     - None in this design: the record banks are 256 words by plan. The
       funding order searches the best split deepest first, and unspent
       records pass on.
     - Model test of the record budget.
   * - N3
     - VVC allows no ternary split above 64 and no BT_H of a 128x64 CU, so
       the CTU can take only QT, BT_H and BT_V; cases that assume five
       splits at the CTU do not arise.
     - moderate
     - The legality rules of the specification state the limits.
     - Model tests of legality.
   * - N4
     - Forced splits along the picture edge share the record allowance
       equally; in a pathological edge case a deep forced child could get no
       record of its own.
     - moderate
     - A CTU pops at most 256 candidates and then ends its search.
     - Model test of the limit; testbench run partial.
   * - N5
     - The kit's behavioural model of its single-port SRAMs ORs a write into
       the old word, so a bench on it passes designs that rely on a cleared
       word and fails correct ones.
     - moderate
     - The project's own models of the three macros, which replace the word.
     - Every testbench run.
   * - N6
     - The kit's model of ``fakeregfile_128x64`` has the ports of a
       single-port SRAM, not those of its LEF and Liberty.
     - moderate
     - The project's own model, with a read of the old word when one address
       is read and written in one cycle.
     - Macro pin check of the sign-off; every testbench run.
   * - P1
     - Eleven spare flip-flops in the SATD band and the accumulator array
       hung on the nearest ungated clock net, which there feeds only clock
       gates, so they were clocked 23 to 56 ps before their neighbouring
       registers at FF (48 to 96 ps at SS). A change that used one would
       meet an unplanned skew.
     - serious
     - A spare flip-flop hangs on the nearest net that clocks registers
       (at most 38.0 um away in run ``final_8``), and a spare clock gate on
       the nearest net that feeds clock gates (specification, Spare
       cells).
     - Item ``spare_flop_leaf`` of ``make check-spares``, seen to fail on a
       copy whose spare flip-flop drives a net of clock gates only
       (``tests/pnr/test_spare_checks.py``); run ``final_8``.
   * - P2
     - With a clock gate in every fourth cluster, a point of the core lay
       46.2 um from the nearest spare clock gate, and no reach was stated or
       checked for them.
     - moderate
     - A clock gate in every second cluster and in every cluster beside the
       slice regions; reach of 40 um, as for the flip-flops, checked.
     - Item ``spare_reach icg`` of ``make check-spares``; run ``final_8``.
   * - P3
     - The plan argued the reach from a cluster standing within 2 um of its
       centre, but beside macros clusters stood up to 14.7 um off.
     - minor
     - The argument is gone. The spare stage adds clusters until every
       sampled point lies within 19 um of a whole cluster, and the spare
       check measures each function's reach on the final layout.
     - ``make check-spares``; run ``final_8``.
   * - P4
     - The repairs warn that 323 spare tie outputs hold too many pins or
       too much wire, and leave them.
     - minor
     - None: the ties and their nets are ``dont_touch`` on purpose, each
       holds at most 12 inputs within a 3 um run, and the sign-off's
       electrical check finds no fanout, capacitance or slew fault.
     - Sign-off electrical check, run ``final_8``.
   * - P5
     - The plan's ranking of the netlist's functions left out ``OA332``
       (2,687 cells), kept ``AOI21`` (99) while ``OA211``, ``AO221``,
       ``OA331``, ``OAI21`` and ``AND3`` are used more, and called
       ``ICGx1`` the netlist's gate where the netlist uses ``ICGx2``.
     - minor
     - The ranking is corrected; ``AOI21`` stays as the AOI function that
       the mix must offer, and ``ICGx1`` is named as the kit's smallest
       gate.
     - Specification, Spare cells.
   * - G1
     - Leaves of 64 registers across 60 um, meant to flatten the grade's
       tree, came out smaller: the tree builder split them by its slew aim
       into 1,024 buffers with a median of 11 registers a leaf (774 and 24
       with 40 registers across 40 um), launch and capture of the 500
       worst hold ends at FF shared a leaf 54 to 56% of the time against
       78 to 79% in release 1.2, and 145 ends at FF held under 10 ps.
     - serious
     - Both grades use the same leaves, 40 registers across 40 um. Drawing
       the clusters by pipeline stage was not tried; it is listed as open.
     - Own clock and hold reports; run ``grade_3``.
   * - G2
     - The plan put SLVT cells only on ends that miss setup, but of the
       grade's 2,437 SLVT cells 244 were port buffers, the register port's
       among them with 2.3 ns of slack, and the repairs swapped about
       1,200 more by threshold on paths that met.
     - moderate
     - Port buffers are LVT in both grades. The plan now says that the
       repairs choose SLVT where they judge it cheapest; the share is held
       by the threshold check. Recovering leakage on paths with slack was
       not tried and is listed.
     - Own threshold check; run ``grade_3``.
   * - G3
     - The grade's timing model asked 52.4 ps of hold at the register
       port's inputs at SS and 38.6 ps at FF, against 17.9 and 24.2 ps in
       the 1.0 GHz grade, because its port buffers were SLVT, so a chip
       closed on one grade's model would not take the other unchanged.
     - serious
     - LVT port buffers in both grades; the integration notes give each
       grade's port figures side by side, from its own views check.
     - Views check of both grades; runs ``grade_3`` and ``final_9``.
   * - G4
     - The table of port paths gave the period less the budget as what the
       block has, leaving out the 30 ps uncertainty, the setup time and the
       clock's spread, about 70 ps, and put the register clock's scan
       ports in the 550 ps row of ``clk``.
     - moderate
     - The column is named for what it is, the costs on the block's side
       are stated, and the scan ports of chain 8 stand with ``reg_clk``.
     - Sign-off slack of the port paths; run ``grade_3``.
   * - G5
     - The plan and the interface said every input is registered at the
       edge, but ``tree_tready`` enables 75 drain registers through about
       250 ps of logic and ``req_ready`` 103 registers of the scheduler and
       the cost unit.
     - moderate
     - Both documents now say that the ready inputs reach their registers
       through the logic that they enable; that logic fits the period at
       1.2 GHz, so no skid buffer is added.
     - Sign-off slack from ``tree_tready`` and ``req_ready``; run
       ``grade_3``.
   * - G6
     - The fixed 1 ns bound on ``rst_n`` departs from the specification's
       one-period rule for crossings at 833 ps.
     - minor
     - The specification states that the one-period rule covers the
       crossings between the clocks and that the reset pins keep the
       interface's fixed bounds in the functional mode, and one shift
       period in the shift mode.
     - Sign-off crossings and slack in both modes; run ``grade_3``.
   * - G7
     - The grade's testbench measured 6,968 cycles a CTU, not 6,960, and
       a prediction engine whose latency is 64 ns rather than 64 cycles
       would leave the residual link 96% busy at 1.2 GHz.
     - minor
     - The specification gives the reason (the testbench's own waits in
       nanoseconds) and the condition on the prediction engine.
     - Sign-off bench figure ``bench_ctu_cycles``; run ``grade_3``.
   * - G8
     - FF hold ended at +3.1 ps with 145 ends under 10 ps, and the plan
       gave no hold figure.
     - moderate
     - The routed hold repair pads the functional ends to 5 ps in both
       grades, now that the flow reads hold as sign-off does.
     - Sign-off hold at FF; runs ``grade_3`` and ``final_9``.
   * - G9
     - The grade's placement check report came from an earlier placement.
     - minor
     - The placement checks run on the final placement of each grade.
     - ``make check-place GRADE=kpse_1200``; run ``grade_3``.
   * - G10
     - The specification's Clocks and Power grid sections and the interface
       still described the 1.0 GHz grade alone, and the Power grid section
       allowed SLVT cells to both grades.
     - minor
     - Both sections and the interface name the 1.2 GHz grade where it
       differs.
     - Specification, Clocks and resets and Power grid; interface, Ports.
   * - T1
     - An accumulator region of given height took its top from the banks'
       bottom edge, 0.24 um off the row grid on the tall outline (the 84 um
       banks are 311.1 rows), and the slice stage stopped on a slot between
       rows. The wide outline's region runs up from the core's second row
       and never met the case.
     - serious
     - The region's top is snapped down to the row grid.
     - Run ``tall_1``; own slice check, every register on its slot.
   * - T2
     - The plan ran the drain's output about 80 um west from the record
       banks, but the placer put the drain beside the tree pins, so the read
       data runs 106 to 125 um, ``tree_tready`` drives 27 loads (21.4 fF)
       against 18 (13.7 fF), and its path is the worst at SS, +53.8 ps
       against +66.7 ps in the 1.0 GHz grade.
     - moderate
     - None: the path meets with room. The plan now says where the drain
       stands and what the path keeps. Moving the record banks or the tree
       group closer was not tried.
     - Sign-off setup at SS of run ``tall_1``.
   * - T3
     - The residual bus funnels into the band's south-east corner: the
       ``beat_q`` registers lie in the band's first tier, 2.7 um tall, while
       the pins climb 26.6 um up the east edge. The longest run is 58.6 um and
       the bus takes 6.4 mm against 39.7 um and 1.8 mm in the 1.0 GHz grade,
       the tightest gcell after repair lies there at 107% (104%), and the
       first routes overflowed on 1,588 edges before the router's own
       iterations cleared them (1,108).
     - moderate
     - None: no overflow is left after the first global route, and the
       longest run costs about 27 ps (estimate) of about 500 ps left. Laying
       the input registers in pin order at the east edge would need a new
       slice rule; it was not tried and is listed.
     - First global route and sign-off of run ``tall_1``.
   * - T4
     - The straps keep their offsets from the west edge, so the last VSS
       strap stands 16.4 um from the east edge and no VDD strap crosses the
       queue. Sign-off reads 1.51% on each rail (10.57 mV at the band's
       south-east corner, 10.55 mV at the queue) against 1.38% and 1.29%.
     - moderate
     - None: the limit is 3%. An offset for the derivative's M9 straps was
       not tried; the drop is stated beside the 1.0 GHz grade's.
     - Sign-off drop of run ``tall_1``.
   * - T5
     - The plan said the scan pins stay clear of the channel and bank 1, but
       15 of the 19 stand over them, and chains 3 to 6 end 111 to 197 um from
       their pins against at most 140 um.
     - minor
     - The plan is corrected. The pins lie on the die's edge outside the
       banks, and the chains shift at 10 ns with room.
     - Own scan shift and shift-mode sign-off of run ``tall_1``.
   * - T6
     - The plan said the tree keeps its depth, but with the same settings
       the tree builder made 1,159 ``clk`` buffers in 8 to 10 levels
       against 774 in 8 to 9, and 8.21 mW of clock power at TT against
       7.55 mW.
     - moderate
     - The plan states the tree that was built and its cost. Why the tall
       outline splits the leaves was not traced; it is listed.
     - Own clock report on ``16_hold`` and sign-off power of run ``tall_1``.
   * - T7
     - Several figures of the plan were wrong: the register port's pitch
       (1.52 um), the lattice rows (15.06 um), the 1.0 GHz grade's die
       (127.44 um tall, 25,545 um2), the farthest register from ``clk``
       (223 and 251 um), the scan strips (1.6 times as tall), and the cost
       and decision units, which cannot stand in the 2.4 um between the band
       and the record banks. The locked limits' comment calls the areas the
       same as the 1.0 GHz grade's; they are 23,932 and 25,427 um2 against
       24,041 and 25,545 um2.
     - minor
     - The plan is corrected. The limits file is locked and its bound of
       26,100 um2 holds, so its comment stays.
     - Specification, Tall derivative.
   * - T8
     - The plan's targets left out the sign-off's record row, without which
       the sign-off fails its record check, and the first sign-off ran before
       the final reading and the own checks.
     - moderate
     - The derivative's figures are recorded like the grades', and the
       final reading and own checks run after its sign-off.
     - Sign-off of run ``tall_1`` with ``--record``; own checks.
   * - E1
     - The routed repairs read the router's own extraction, which gives the
       wires 9.2% more capacitance than OpenROAD's extraction that sign-off
       runs (71.858 pF against 65.818 pF on the 1.0 GHz layout). The hold
       repair padded the 1.2 GHz grade's functional ends to +5.1 ps on its
       reading, and sign-off read +3.9 ps.
     - serious
     - One extraction: every step after detailed routing reads OpenROAD's
       extraction of its DEF through one procedure (``extract_routed``), and
       each repair is followed by an extraction and a reading of its result.
     - Hold repair against sign-off and ``make correlate`` in runs
       ``final_10``, ``grade_4`` and ``tall_2``; sign-off hold at FF +5.1,
       +5.1 and +5.3 ps.
   * - E2
     - The timing-model sessions read -2.86 ps (1.0 GHz) and -7.64 ps
       (1.2 GHz) of hold at FF, and neither the logs nor the notes said
       where. An integrator times the block through these models.
     - moderate
     - Each session names its worst setup and hold end between registers,
       into each output group and from each input group, with the path. Ends
       between registers read at least 0 ps at FF. Ends from an input port are
       the block's hold requirement at that pin, which the integration notes
       give by port group with the arrival that meets it.
     - Views of runs ``final_10``, ``grade_4`` and ``tall_2``, the port
       requirement table and the views check.
   * - E3
     - The SPEF files handed to the chip were the router's extraction, not
       the parasitics that the block was signed off with.
     - moderate
     - The views' SPEF files are OpenROAD's extraction of the final DEF, and
       ``make check-views-spef`` holds them to sign-off's own extraction
       (nets equal, capacitance within 0.5%).
     - ``make check-views-spef`` on the three layouts: 0.00% apart.
   * - E4
     - The integration notes said that the final reading was not run on run
       ``grade_3``, while the README gave its figure; it ran in release
       1.4's release run on an identical layout.
     - minor
     - The notes are corrected.
     - Integration notes.
   * - E5
     - The ECO change files name buffer nets of the layout's repairs
       (``net200``, ``net999``), which are other signals on a new layout.
       On the layout of run ``final_10`` the old file of ``satd_truncate``
       tied the gates to the wrong signals; the equivalence checker gave no
       answer (exit 2, not a pass), and a second file with one complemented
       enable was named by sign-off's equivalence check, with the two
       registers of bank 1.
     - moderate
     - A change file states the layout that it holds for. The files of
       ``satd_truncate`` and ``select_split`` were derived again from the
       registers' fan-in on the new layout; ``drain_number`` was not.
     - ``make eco-equivalence`` and sign-off of the ECO on run
       ``final_10``.
   * - E6
     - ``satd_truncate`` changes the block's function (the SATD rounding),
       so its patched RTL fails the locked testbench, which checks the
       specification's rounding: 7 of 16 bench runs fail on it. A full
       sign-off of that ECO cannot pass.
     - moderate
     - None in the block: the testbench is locked. The functional ECO is
       signed off to its frozen, equivalence, routing, DRC, LVS and timing
       checks, and the timing ECO ``select_split``, which keeps the
       function, is signed off in full.
     - Sign-off runs ``eco15_satd_truncate`` (25 checks passed; bench,
       coverage, mutants and gate-level simulation failed) and
       ``eco15_select_split`` (SIGNOFF PASS).
   * - E7
     - The ECO's sign-off configuration listed none of the design's
       crossings and had no row in the run table, so no full sign-off of an
       ECO could pass; release 1.2's dry runs had run five checks only.
     - moderate
     - The configuration lists the crossings and the power window of the
       frozen design's, and a case's first full sign-off runs with
       ``--record``.
     - Sign-off run ``eco15_select_split``.
   * - C1
     - The analysis unit's column partial sums loop through ``e2_base_q``
       to ``e6`` and back while a reset opens their gates. After a CTU's
       last beat the row is 7, so at the first cycle after any later reset
       the release RTL reloads ``e2_base_q`` while the planned gate, opened
       only by the valid bits, stays shut. The difference reaches
       ``word_q`` six cycles later. The pipeline is 8 deep, so a 4-cycle
       reset does not settle it either.
     - minor
     - A 7-bit flush register on ``clk``, set by the reset and shifting in
       zero, keeps the e1 to e6 and word gates open for seven cycles after
       every reset (specification, Clock gating).
     - Lockstep runs ``reset_main`` (fails without the flush term) and
       ``workload``.
   * - C2
     - The plan gated the analysis unit's beat counter, whose decodes make
       ``advance``, which drives 19 gate enables and ``src_tready``. Each
       of these paths would launch a gate and a leaf buffer late, with 8.7
       ps of setup slack in the 1.2 GHz grade.
     - moderate
     - ``beat_q`` and ``number_q`` stay on ``clk``.
     - Sign-off slack in runs ``final_11`` and ``grade_5``.
   * - C3
     - The plan gated ``head_q``, ``head_valid_q``, ``open_count_q`` and
       ``pass_level_q``, which feed every enable of the decision unit;
       ``do_open`` alone reaches 13 gates and also carries the cost unit's
       ``cost_valid``.
     - moderate
     - These registers and the event queue's pointers stay on ``clk``.
     - Sign-off slack in runs ``final_11`` and ``grade_5``.
   * - C4
     - The reset simulation sampled only six control outputs, and the clock
       gate's model passes ``CLK & X``, which the simulator counts as a
       rising edge. An enable left unknown after reset clocks like an open
       gate and hides the fault.
     - moderate
     - The reset simulation requires every gate's enable to be known from
       reset on, on the RTL and on the netlist, and names the first gate
       that is not (verification notes, Reset from an unknown state).
     - ``make reset-xcheck-gate``, which must fail on a copy with an
       enable fed from an unreset register.
   * - C5
     - Three of the scheduler plan's enables (the allowance, read and
       abandonment gates) read registers that the plan itself gates.
     - moderate
     - Each enable was widened to a term on ``clk`` (``cut_apply``,
       ``p1_valid_q``, ``abandon_valid_q & searching_q``); the registers
       keep their load conditions.
     - Lockstep runs of the scheduler's gating, sign-off slack.
   * - F1
     - Three sign-offs started at once on a machine with 47 GB: the routing
       check of the third was killed for memory, and the run failed.
     - minor
     - The README says to start at most two sign-offs at once.
     - Release runs of release 1.6, two at a time.
   * - F2
     - The five SRAMs take 26.79 mW of 56.88 mW, almost all of it the clock
       pin's energy, which the models charge on every edge whatever
       ``ce_in`` is, and 10 mW that the limits add.
     - minor
     - None in the block: the SRAM clocks stay free, because their wrappers
       would have to close a gate's timing ahead of the registers' mean
       clock. The documents give the SRAMs' part apart and say that it
       rests on models that charge every edge.
     - Power breakdowns in the run record of release 1.6.
   * - F3
     - 8,160 flip-flops whose clock runs while their data holds cost about
       10.1 mW, and gates stood only in three units.
     - moderate
     - 63 clock gates more (specification, Clock gating).
     - Runs ``final_11``, ``grade_5``, ``tall_3``; lockstep comparison.
   * - F4
     - The tree builder drove 678 of 787 leaf nets with BUFx12f, the
       largest buffer in its list.
     - minor
     - Leaf clusters are driven by BUFx8, sized to a cluster's load, and
       the trunk by BUFx12f under the BUFx16f root (routing guide, Clock
       trees).
     - Runs ``final_11``, ``grade_5``, ``tall_3``.
   * - F5
     - The tall derivative's tree had 1,159 buffers and 8.21 mW against 787
       and 7.55 mW in the 1.0 GHz grade, never traced (T6).
     - minor
     - The builder had padded the branches below the clock gates, which
       the tall outline reaches early, with extra levels and small
       clusters. With the leaf and trunk buffers given, the tall tree has
       no more buffers than the 1.0 GHz grade's.
     - Run ``tall_3``.
   * - F6
     - The 1.2 GHz grade kept 2,196 SLVT cells, many on paths with slack
       to spare.
     - minor
     - Stage 15_vt swaps them back to LVT wherever setup keeps 5 ps
       (routing guide, Threshold recovery).
     - Run ``grade_5`` and ``make leakage``.
   * - H1
     - CONTROL.HOLD reaches the main domain in the cycle that takes the
       first beat of CTU n+1, which ``src_tready`` had let in. The beat
       stays in the port registers while HOLD is 1, so ``src_tready`` is
       low in mid-CTU for as long, and the CTU takes its snapshot when HOLD
       clears, with a LAMBDA written meanwhile (root cost 5,997 where its
       first beat's values give 6,318).
     - serious
     - A first beat taken while its CTU could start starts in the next
       cycle, whatever lands in between (specification, Clocks and resets);
       HOLD acts at the boundary after that CTU.
     - Testbench run regs (HOLD sweep over 48 boundaries). Planted fault
       ``hold_admitted_beat_held``.
   * - H2
     - Both resets asserted together, ``rst_n`` released after four cycles
       while ``reg_rst_n`` is held 30 to 60 ns longer. Rounds sent before
       the register reset reached ``clk`` carry the old image (or power-up
       contents), the main domain takes one and sets ``image_valid``, and
       a waiting CTU is searched with values from before the reset, or
       never written.
     - serious
     - The main domain takes no image for 24 ``clk`` cycles after ``rst``,
       at least three ``reg_clk`` periods, and clears ``image_valid`` while
       the register reset is seen on ``clk`` (specification, Clocks and
       resets).
     - Testbench runs reset_main (32 resets of both domains in
       mid-operation, power-up sequence) and partial (power-up sequence);
       ``make reset-xcheck-netlist``. Planted fault
       ``image_before_register_reset``.
