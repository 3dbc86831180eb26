Verification
============

The top-level bench ``kpse_tb`` checks ``kpse`` through its ports alone. It
holds a reference model of the specification in SystemVerilog, bit for bit:
the statistics of each 8x8 block, the candidates with their legal and forced
splits, the evaluation of the 15 node sets, the ranking, the budgets (funding
in rank order, shares to the children, the carry, removed allowances, the
256-pop limit), the depth-first pop order, the pricing from the residuals
and rate that the bench itself sends, the best tree and the tree stream.

Files, in compile order after ``rtl/kpse_pkg.sv``, ``rtl/*.sv`` and
``sim/*.v``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/kpse_tb_pkg.sv``
     - Package ``kpse_tb_pkg``: SATD and cost, candidates, the CTU model
       (class ``ctu_model``) with its pop order and the abandonment follower
   * - ``tb/kpse_tb_src.sv``
     - Package ``kpse_tb_src_pkg``: source CTUs and their images, jobs of the
       prediction engine
   * - ``tb/kpse_tb.sv``
     - Module ``kpse_tb``: clocks, resets, the source, prediction-engine and
       host models, the checks and the runs

What every run checks
---------------------

1. Requests. Each accepted request must be the candidate that the model pops
   next (forced candidates are popped without a request). The only departure
   allowed is an abandonment, which depends on timing, so the model follows
   the block: when a request is not the next priced candidate, the bench
   looks on the path of the candidate on top of the model's queue, innermost
   first, for a split ``s`` of a priced parent ``P`` whose children before
   the last are complete (every candidate popped under them was requested
   and its last residual beat was accepted before the request was first
   seen, and nothing is queued below them) with a running sum of best costs
   that reaches ``P``'s cost. It applies that split's removal (its queued
   children, everything pushed after them and the children of the candidate
   in expansion below it; their allowances go to the carry) and compares
   again, applying further removals until the request matches or none is
   left; then it fails with the expected and observed CU and the model's
   queue. The same rule explains a CTU whose requests end early. The budget
   rules are checked with the order: a candidate funded differently is popped
   in a different place or with different children.
2. Trees. Each tree must equal the model's best tree over the candidates
   popped in the model, priced with the costs that the bench computed from
   the residuals and rates that it sent and the CTU's snapshot of LAMBDA,
   node by node and field by field, CTU number included, with
   ``tree_tlast`` on the last node only, in CTU order. An error CTU must
   give its error node. Every CTU sent must give one tree.
3. Protocol. ``req_valid`` and ``tree_tvalid`` stay high with their data
   unchanged until taken; reserved bits are 0; ``src_tready``,
   ``res_ready``, ``req_valid`` and ``tree_tvalid`` are 0 from the fourth
   cycle of ``rst_n`` on, ``reg_ack`` from the fourth ``reg_clk`` cycle of
   ``reg_rst_n`` on; ``src_tready`` (unless HOLD is set) and ``res_ready``
   are 1 once the block is idle; ``reg_rdata`` is 0 while ``reg_ack`` is low;
   ``reg_ack`` rises two to five ``reg_clk`` edges after ``reg_req`` and
   falls within four after it; at most 20 requests are outstanding;
   ``src_tready`` stays 0 after ``rst_n`` while ``reg_rst_n`` is asserted
   and for two ``reg_clk`` edges after it ends. Nothing is judged before a
   reset has held for four cycles.

The bench drives every input at the falling edge of its clock and samples at
the rising edge, so it does not depend on the order of events inside the
design. A CTU takes the register values written before it; no CTU starts
within 160 ns after a write of a snapshot register is acknowledged, nor
within 300 ns after ``reg_rst_n`` ends, and no such write starts while a
first beat is offered, so the snapshot is never ambiguous. The HOLD sweep
of run ``regs`` is the one exception: it writes CONTROL.HOLD close to CTU
boundaries on purpose.

The prediction engine answers in request order after a latency (64 cycles
unless the run says otherwise), with random 11-bit residuals whose amplitude
is drawn per CU, or zeros, and the CU's rate on the last beat (random bits in
bits 191:176 of the other beats). A run may make it take a request only while
it has few outstanding, so that few candidates of an abandoned split are
popped before the abandonment takes effect.

Runs
----

``tests/run_bench.sh`` builds the bench with Verilator 5 in
``build/tb/obj`` and runs every run with ``+period_ns=1.0`` appended; it
prints each run's name, last line and time, and exits non-zero if one fails.
``tests/run_bench.sh +test=abandon +seed=2`` runs one. ``+trace`` prints
every request, tree beat and last residual beat; ``+verbose`` prints every
tree and the model's candidates. Runs end with ``BENCH PASS`` or
``BENCH FAIL`` (Verilator's own closing lines start with ``- ``).

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 10

   * - Run
     - Drives
     - Checks, besides 1 to 3
     - Findings
   * - ``+test=workload +seed=1``
     - Eight CTUs back to back at the reset registers: flat 32x32 tiles
       with a level drawn per tile (16x16 tiles in the last quadrant, the
       quadrants' levels in a checker) and zero-sum noise of 1 in every
       block. Each image is drawn again until the bench's model prices at
       least 1,733 blocks for it. Rates ``min(65535, (w*h)^2)`` and one
       residual block pattern with a random sign per block, so that no
       split is abandoned. 64-cycle latency, every ready high.
     - ``FIGURE ctu_blocks_N`` for each CTU and ``FIGURE
       min_steady_blocks``; fails when a CTU from the third on prices
       fewer than 1,733 blocks (99% of EVAL_BUDGET). ``FIGURE ctu_cycles``:
       mean cycles between the third and the eighth tree; fails above
       8,000. ``FIGURE steady_from_ns`` and ``steady_to_ns`` give that
       window for power analysis. ``res_ready`` may hold a residual beat
       in at most 1% of the beats.
     - R4, R9, S1
   * - ``+test=abandon +seed=2``
     - Costs that grow with a CU's longer side, so that a QT reaches its
       parent's cost with two children and a binary or ternary split with
       one: an isotropic CTU where only QT passes (DIR 31), and a CTU built
       so that TT_H leads each 64x64, BT_H its top band and BT_V that band's
       lower half. The engine takes a request only with none or one
       outstanding, then freely with costs jittered; CTU 4 on multi-scale
       detail with two or more funded splits at many nodes; CTU 5 the same
       with a latency of 300 cycles, so that abandonments arrive after the
       search has left the split; CTU 6 at EVAL_BUDGET 0x0380, where the
       allowances that a removal passes on decide what is funded next;
       CTU 7 with a bright top half, whose quadrant means lie half a level
       above and below its own, over a dark bottom half of two levels. The
       truncated quadrant means make the CTU rank BT_H above QT and fund it
       alone, and make the top half a leaf whose cost reaches the CTU's.
       That cost returns after the bottom half has pushed its children.
     - At least one QT removal that took queued children, one BT_H removal
       that took descendants of the popped lower half, one QT abandoned
       inside an abandoned QT within two requests (nested), one removal
       that left another funded split of the same parent queued (CTU 4,
       whose engine prices the first child of a parent's first split as
       the parent), and one BT_H or TT_H removal of the CTU or a node at
       depth 1 that took queued entries, so that the split code of an
       abandonment at the two upper levels is checked, and one BT_H removal
       of the CTU itself that took queued entries (CTU 7), which checks the
       code that the CTU's own abandonment carries.
     - R1, R5, S2, S3
   * - ``+test=lambda +seed=3``
     - Six CTUs back to back; LAMBDA, the thresholds and EVAL_BUDGET
       written in the middle of CTUs 1, 2 and 3, while two CTUs are in
       flight; CTUs 1, 2 and 3 are built so that every direction check is
       decided by equality at the DIR_THRESHOLD they take (ramps with
       16 GV = T GH at T 8 and 20, detail symmetric about the diagonal at
       T 16); CTU 4 with GAIN_THRESHOLD 0x8800 and LAMBDA 0xFFFF; CTU 5
       with LAMBDA 0xFFFF and the largest residuals (1023 and -1024 in a
       bent pattern, every Hadamard coefficient at its largest) and rate
       65535 on the CTU, its halves and 40% of the other CUs.
     - Each CTU against the values in force at its first beat; the gain
       threshold compared as an unsigned value; SATD, costs and sums
       saturated at 2^24 - 1. Costs are led by the rate and near additive,
       so that a CU of CTU n priced with CTU n+1's LAMBDA (requests of
       CTU n+1 go out while CTU n's last CUs are priced) changes the tree.
     - R2
   * - ``+test=reset_main +seed=4``
     - Non-reset register values, then ``rst_n`` for 12 cycles while CTU 1
       has requests outstanding and CTU 2 is arriving; the engine is reset
       with it; a source beat offered in the first cycle after the reset.
       The run starts from the power-up sequence below. It ends with 32
       resets of both domains in mid-operation: non-reset values of LAMBDA,
       the thresholds and EVAL_BUDGET in force, ``rst_n`` asserted at a
       random beat and phase of an arriving CTU and held for exactly four
       ``clk`` edges, ``reg_rst_n`` asserted 0 to 3 ns after it and released
       30 to 60 ns after ``rst_n``, with a CTU waiting at the source.
     - Outputs low during the reset; two CTUs after it numbered from 0 with
       the registers written before it; registers, STATUS and CTU_COUNT
       read back. After each of the 32 resets, the waiting CTU is searched
       with the reset values.
     - R3, R8, H2
   * - ``+test=reset_reg +seed=5``
     - Non-reset values, then ``reg_rst_n`` for 6 cycles while CTU 1
       arrives and CTU 0 is searched; a read raised in the first
       ``reg_clk`` cycle after it.
     - ``reg_ack`` low during it; reset values read back; CTUs 0 and 1 keep
       their snapshot, CTUs 2 and 3 take the reset values.
     - R3
   * - ``+test=budget +seed=6``
     - FLAT 0, GAIN 0, DIR 0 on exact-mean images (block means multiples
       of 256, zero-sum detail), on which every legal split has a gain of
       at least 0 and survives; rates ``min(65535, (w*h)^2)``, which never
       abandon. Then, at GAIN 16 with an engine that takes a request only
       with none outstanding, a flat CTU whose last 32x32 has a top half
       (32x16) that funds TT_V alone. The first child of that TT_V is 8x16
       and can split by BT_H only. The 32x16's evaluation ends while its
       own request is held, so that its first child is written to the
       queue top after the evaluation instead of being popped at once.
     - Every 64x64 quadrant has a request below 64x64 (first four CTUs);
       the allowances by check 1, including the requests of the 8x16's
       two 8x8 children.
     - R4, S1, N2
   * - ``+test=partial +seed=7``
     - Valid sizes 128x96, 80x128, 40x96, 8x8 and 120x56, then a whole
       CTU; padding is random. Then an 8x8 CTU whose one cost is held for
       4,000 cycles, followed by an 8x128 CTU whose 15 forced and 16
       priced candidates are popped meanwhile, so that the decision unit's
       32-entry event queue fills and the search waits for it. The run
       starts from the power-up sequence: ``rst_n`` released after exactly
       four ``clk`` edges and ``reg_rst_n`` 30 to 60 ns later, with a CTU
       waiting.
     - Forced splits, no request for a CU across the edge, trees; the
       waiting CTU searched with the reset values.
     - R7, N4, H2
   * - ``+test=regs +seed=8``
     - Every register read after reset; four patterns written to every
       read-write register and read back; EVAL_BUDGET 0x00FF, 0x0100,
       0x0000, 0x0101, 0x0080; writes to STATUS, CTU_COUNT and all unused
       addresses; three CTUs at the least budget (two whole, one 64x32), and
       two above the reset value;
       reads during traffic; CONTROL.HOLD. Then a HOLD sweep over 48 CTU
       boundaries: flat CTUs with one 8x8 block valid, back to back, at
       EVAL_BUDGET 0x0100; CONTROL.HOLD written so that ``reg_ack`` rises
       4.5 to 14.5 ns before the last beat of a CTU, with a pause early in
       each CTU, one cycle longer at each boundary, that steps the boundary
       through a whole transfer round; LAMBDA changed while HOLD holds,
       then HOLD cleared.
     - Read values (DIR_THRESHOLD reads back all 16 bits, CONTROL bit 0
       only); no CTU taken while HOLD is 1, one taken after; STATUS and
       CTU_COUNT within the lag of one round. In the sweep, no CTU starts
       more than 100 ns after HOLD's ``reg_ack``, a CTU whose first beat
       was taken has no beat refused for more than 100 cycles, the CTU
       taken before HOLD acted is searched with its first beat's values,
       and both outcomes (held at the boundary, taken whole) are seen.
     - R11, H1
   * - ``+test=stalls +seed=9``
     - Random gaps on ``src_tvalid`` and ``res_valid``, ``req_ready`` and
       ``tree_tready`` low at random, latency 1 to 300 cycles, seven CTUs
       (one 120x112, one 128x64) each with a random LAMBDA and rates over
       the whole 16-bit range; ``tree_tready`` held low for 20,000 cycles
       while three CTUs arrive.
     - Checks 1 to 3 under back-pressure.
     -
   * - ``+test=tlast +seed=10``
     - ``src_tlast`` early (beat 700), missing on beat 2,047, and on the
       first beat, between good CTUs.
     - One error node per such CTU, the next CTU correct, STATUS.ERROR 0
       before and 1 after, CTU_COUNT.
     -
   * - ``+test=model +seed=11``
     - The cases of ``tests/cases`` (``ctu_textured``, ``ctu_partial``,
       ``ctu_flat``; ``+cases=a,b`` replaces the list) as CTUs 0, 1 and 2,
       with zero residuals and the rate ``min(65535, (w*h)^2)``.
     - Requests and trees against the Python model's vectors (CTU field
       masked) as well as against the bench's model; fails when a case's
       files are missing.
     -
   * - ``+test=sched +seed=12``
     - Six CTUs of flat 16x16 tiles with a little noise, whose searches
       expand most of their pops (one CTU pops 238 nodes, all expanded),
       reset registers, rates ``min(65535, (w*h)^2)`` with zero residuals,
       a latency of one cycle and ``req_ready`` always high.
     - Each request comes exactly the scheduler cycles of the pop before
       it after that pop's request (its statistics words plus 21 for an
       expanded node, 1 for a leaf), when at most 18 requests were
       outstanding in between. Otherwise the 20-request limit may hold it,
       and it may be later by the cycles with 20 outstanding plus 4.
       ``FIGURE sched_cycles``: the largest scheduler cycles of a CTU from
       the model's pops; fails above 8,000, as does the mean cycles
       between trees (``FIGURE sched_ctu_cycles``).
     -
   * - ``+test=sched +seed=12 +cuts``
     - The sched run, then four CTUs under the same engine with costs that
       abandon most splits after their first child (a QT after its second):
       16x16 tiles, isotropic detail with only QT passing, the TT_H bands
       of the abandon run, and multi-scale detail whose first split of a
       parent is abandoned while its other splits stay queued. The twelve
       runs give the sched run with this phase.
     - In these four CTUs only the request that follows a removal is timed,
       against the scheduler cycles of the pop before it, when at most 18
       requests were outstanding. It must come exactly then, because the
       removed entries are never popped. ``FIGURE cut_timed`` counts the
       requests timed and ``FIGURE cut_late`` those that came later; the
       run fails when none is timed or one is late.
     - S3

The findings are those of ``doc/design_review.rst``. The figures below come
from commit 95f4667, each from the run named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
   * - ``ctu_cycles``
     - ``workload``, seed 1
     - 6,960 (limit 8,000)
   * - Blocks priced a CTU, CTUs 2 to 7
     - ``workload``, seed 1
     - 1,736 to 1,744 of 1,750 (``min_steady_blocks`` 1,736)
   * - Steady-state window
     - ``workload``, seed 1
     - 23,591 ns to 58,391 ns
   * - ``sched_cycles``
     - ``sched``, seed 12
     - 6,638 (238 pops, all expanded, 1,640 words: 1,640 + 21 x 238)
   * - ``sched_ctu_cycles``
     - ``sched``, seed 12
     - 7,030
   * - Twelve runs in Verilator
     - all
     - 7.6 s to 8.8 s together

The workload is bound by the residual link, since 1,740 blocks take 6,960
beats at 16 samples a beat. The sched run cannot keep the link out of the
way: an expanded node of ``a`` blocks takes ``a + 21`` scheduler cycles but
``4a`` link beats, so only nodes of up to 6 blocks gain on the link. Its
heaviest CTU needs 6,638 scheduler cycles against 6,560 beats, and the
others are bound by the link. The 20-request limit therefore holds some
requests: in seed 12, 703 request pairs are timed exactly and 526 within
the bound of a held pair. Every run passes with seeds 100 to 103 too
(workload ``ctu_cycles`` 6,967 to 7,010 with at least 1,736 blocks a CTU,
``sched_cycles`` 5,710 to 6,638), and 2 of the 40 workload images of those
seeds were drawn a second time.

With the twelve runs of commit ad78486 the sign-off's bench stage took 5.8 s
on the RTL, and the runs reach 99.8% of the RTL's lines and 99.7% of its
branches and catch 28 of 30 mutants and 19 of 20 control mutants of the
sign-off's draw (run ``mutants_new`` of that commit). The survivors are the
three argued equivalent below. The sign-off of run ``final_5``, on the
testbench of commit 4b1d6b0, caught 26 and 19.

Cuts and the scheduler's timing
-------------------------------

The specification does not say whether an abandonment may cost the
scheduler a cycle. Its throughput table gives an expanded node its words
plus 21 cycles and a leaf 1, with no term for a cut, and its prune loop takes
the next node from the mask or from the top of the queue held in flip-flops.
The design review's fix of S3 says that the cut is made in one cycle and
that the next candidate stays in flip-flops. The ``+cuts`` phase therefore
holds the request after a removal to the exact scheduler cycles, the
tightest bound that these give.

The scheduler no longer holds its pops while a message waits. A message is
matched in the first cycle in which the popped nodes have reached the path
and the allowances, no job moves the queue, no pop is made and no mask is
due in the next cycle, and the cut is applied in the cycle after. Only that
apply cycle, and only when the message matches, takes the pop stage, and it
is kept off the cycle of a mask. The loop monitor
measures across a waiting message and aborts only in the apply cycle of a
cut that matches. While four messages wait the pops stop, so that the
message queue cannot fill during a long run of leaf pops.

With seeds 12 to 19, 100 and 101, 15 requests were timed after a cut and
none came late (seed 12: 1 timed). Fewer are timed than before, because a
message that waits through the pops of its split's remaining children
finds nothing to remove. ``loop_within_limit`` holds in all of these runs;
in seed 12 the monitor checked 1,169 loops, 20 of them with a message
waiting, and the longest took 4 cycles.

The planted fault ``cut_refills_window`` leaves these requests on time,
since a cut comes well ahead of the next pop and the refill from the queue
memory ends before it. The assertion ``cut_keeps_next`` in ``kpse_sched``
checks instead that the entry below a matched cut, when the window held it,
is the valid queue top in the next cycle; with the fault it fails in runs
abandon, lambda, reset_reg, partial and sched.

Lockstep comparison with release 1.5
------------------------------------

Clock gating must leave every register with the value that it has without
the gate. ``make lockstep`` proves this for one bench run: the current RTL
and the RTL of release 1.5 (commit e3c000c, taken from git) are simulated
side by side on the same inputs, and every register of the release is
compared at every falling edge of ``clk``. The release copy first takes the
RTL changes of commits 47eb31e and cac6287 (the start of an admitted first
beat and the image wait after reset), which are not gating, so that the two
sides differ by the gating alone. The release copy has its modules
renamed from ``kpse_`` to ``kpse15_``, and the current top is renamed
``kpse_gated``. A wrapper named ``kpse`` holds both, so the top-level
testbench runs unchanged and sees the current design.

The registers are found by reading the RTL. Every variable on the left of a
nonblocking assignment in an ``always_ff`` block, and in a clocked block of
the memory models, is a register, named by its hierarchical path with the
generate blocks unrolled. Unpacked arrays are compared word by word. The
top's outputs are compared as well. A register of the release that the
current RTL does not have under the same name fails the check before the
simulation starts. Registers and instances that only the current RTL has,
such as new clock gates, are listed in ``registers.txt`` and not compared.

Values are compared in four states (``!==``), so X against a value is a
mismatch. The comparison starts at the first falling edge with both
``rst_n`` and ``reg_rst_n`` high. Before that, a register without a reset
may hold X in one design and a value in the other, because a gated clock
whose enable is still unknown gives an edge in simulation. Later resets are
compared like any other cycle.

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - Run
     - ``+test=workload +seed=1`` (``LOCKSTEP_RUN`` selects another)
   * - Registers compared
     - 604, with 10 outputs, 106,564 bits (the memory models' arrays
       included)
   * - Cycles compared
     - 58,609 of 58,658
   * - Result on the release RTL itself
     - all equal
   * - Run time
     - about 6 s with 4 threads

The log names the first mismatch with its cycle and both values, and counts
the mismatches, the registers that differ and those with X on one side.
``make lockstep-fault`` plants a fault in the copy of the current RTL (the
reset value of ``ctu_count`` in ``kpse_drain`` becomes 1) and fails unless
the first mismatch names ``u_drain.ctu_count``. It is reported in cycle 50,
the first compared cycle.

The check covers one run of the bench, so a register that the gating spoils
only under another stimulus passes. The reader takes the RTL's own coding
style: named generate blocks with ``for (genvar ...)`` and ``if`` headers,
and parameters from the package and the module. A construct that it cannot
read stops the check.

On the gated RTL of release 1.6 the check passes on the runs
``workload`` (seed 1), ``reset_main`` (seed 4, a reset in mid-traffic),
``reset_reg`` (seed 5) and ``stalls`` (seed 9), and on the eight other runs
of the bench. On release 1.7's RTL, with the release copy mended as above,
it passes on ``workload``, ``reset_main`` (now with 32 resets of both
domains), ``reset_reg``, ``stalls``, ``regs`` (with the HOLD sweep) and
``partial``, and the planted fault is reported. Copies with one enable narrowed were seen to fail it: the
analysis unit without its flush term fails ``reset_main`` at
``e2_base_q``, without the settle term the workload run at the same
register, and the scheduler's child and feature gates without their flush
terms fail in cycle 50. A copy without the reset term of the decision
unit's stack gate passes all four runs, because at the first reset the
unknown enable still clocks the gate in simulation. The reset simulation's
check of the gate enables covers that case.

A gated register keeps its load condition, so a mutant that holds a gate's
enable high leaves every register's value as it was and changes only power.
The bench cannot catch such a mutant, and none is given a test.

The sign-off of run ``final_11`` caught 28 of 30 mutants and 17 of 20
control mutants of its draw. Besides the fold and refill-window mutants and
the SATD read select's reset value argued under What is not checked, two
survivors come from the gating:

- Inverting the analysis unit's ``flush`` holds the partial-sum gates open
  in every cycle but the seven after a reset, when they follow the valid
  bits alone. Outside those cycles it changes only power. Inside them the
  partial-sum stages keep values that the design would reload (design
  review, row C1); these stages are not qualified until a valid word
  passes, so no output changes, and the lockstep comparison of the
  ``reset_main`` run is the test that sees it.
- Holding ``job_pending`` at 1 in the logic of the scheduler's
  ``push_first_expands_q`` makes that register load the expanding node's
  flags whenever its gate is open and no bypass starts. The register is
  read only while a job that is not forced pushes its children, every such
  job loads it at its start, and the expanding node does not change until
  the next job, so the loads that the mutant adds write the value that the
  register already holds. This is an argument from the structure, not a
  proof or a comparison.

Reset from an unknown state
---------------------------

The reset simulation starts every register and memory at X with both resets
asserted. ``rst_n`` is released after exactly four ``clk`` cycles and
``reg_rst_n`` 30 to 60 ns later (43.4 ns with the fixed seed), so the main
domain runs while the register side is still in reset. Once the reset
synchronizers have filled, it samples the six control outputs
(``src_tready``, ``req_valid``, ``res_ready``, ``tree_tvalid``,
``tree_tlast`` and ``reg_ack``) at every falling edge of ``clk`` through the
reset and for 400 cycles after it. Each output is judged once the reset of
its own domain has held for four cycles. Every output must then be known,
all but ``tree_tlast`` must be low during its domain's reset, and
``src_tready`` must be low while either reset is asserted. You run it on
the RTL with ``make reset-xcheck`` and on the synthesized netlist with
``make reset-xcheck-netlist``. On the synthesized netlist of release 1.6
this sequence fails with ``src_tready`` unknown from 8 ns on. The RTL of
release 1.6 passes it, because in the simulator an unknown condition takes
no branch, so the netlist run is the one that sees that fault.

The enable of every clock gate is sampled at the same edges and must be
known as well. This is needed because the simulation model of the gate cell
passes ``CLK & X`` as a clock edge, so a gate whose enable stays unknown
after reset clocks its registers like an open gate, and no output shows it.
A monitor is bound into every clock gate cell model that the run compiles,
so gates added to the RTL are sampled without a list to keep. On the netlist
the number of monitors must equal the number of clock gate instances, and
either run fails when it finds no gate. A failure names the first gate with
an unknown enable and the time of that sample.

.. list-table::
   :header-rows: 1

   * - Result
     - RTL
     - Synthesized netlist
   * - Clock gates sampled
     - 148
     - 148 (148 instances in the netlist)
   * - Checks passed
     - 7 of 7
     - 7 of 7
   * - Run time with 4 threads
     - about 1 s
     - about 1.5 s

Two runs must fail. ``make reset-xcheck-unreset`` uses a stand-in top whose
``reg_ack`` has no reset, and must report ``reg_ack`` alone.
``make reset-xcheck-gate`` uses a copy of ``kpse_satd`` in which the enable of
``u_sum16_gate`` is also driven by a register without reset. It must name
``u_satd.u_sum16_gate`` and pass the six outputs, and it did so with 398
unknown samples after the reset and none during it, on the RTL of 85 gates.

What is not checked
-------------------

- Internal timing: the abandonment follower accepts any timing that the
  returned costs allow, so a block that never abandons passes every run but
  ``abandon``, which requires removals; a late abandonment is not told from
  an early one.
- The bound of 47 requests after the cost that shows an abandonment
  (specification, Abandonment). It was derived from the RTL, not measured,
  and rests on the scheduler's queue of eight abandonment messages never
  overflowing. An assertion checks that queue in every run, but no proof
  covers it, and near the picture's edges forced nodes can hold cuts for
  about 13 cycles.
- The exact time at which a register write comes into force (within 100 ns
  of ``reg_ack``), the transfer round itself, and STATUS and CTU_COUNT beyond
  their bounds (a round of lag); the bench keeps CTU starts away from writes
  and resets.
- The 256-pop limit and a forced candidate with an incomplete split: the
  record allowances keep every CTU below 256 pops, so no input reaches them;
  the model implements both.
- ``res_ready`` staying high in steady state, and ``src_tready`` apart from
  resets and HOLD: only their effect on throughput is measured.
- Scan (``scan_en`` is 0 throughout; the scan benches are in ``tests/dft``)
  and the prune-loop assertion inside ``kpse_sched``, which the bench only
  exercises. The spare flip-flops lie on no scan chain, so the scan benches
  do not shift through them.
- CTU numbers wrapping at 65,536.
- Three kinds of internal change that no port shows. The SATD unit's
  column read select only steers column data that no flag qualifies until
  the first block after a reset is read, so its reset value is not visible.
  The mutant that keeps the lowest slot
  of the scheduler's queue window from being chosen for a refill while
  another refill is in its first stage is equivalent at the ports. It
  delays that refill by a cycle, but the lowest slot lies four entries
  below the top and every pop takes at least one cycle, so its entry is
  refilled before three pops can bring it to the top. With the mutation
  applied, the sched, workload and stalls runs give the same requests, tree
  beats and last residual beats in the same cycles as the RTL. This is an
  argument and a comparison, not a proof. The mutant that inverts the fold
  condition where the decision unit sets the best-valid flag of depth 4 is
  equivalent at the ports too. A node is unpriced only when it is forced.
  A forced node straddles the edge of the valid area, which an 8x8 node
  cannot, and it is a square reached by QT splits, so it lies no deeper
  than depth 3. Every node at depth 4 is therefore priced, its flag is set
  when it opens, and a fold can only set it again. With the mutation applied, all
  twelve runs give the same requests, tree beats and last residual beats in
  the same cycles as the RTL (``+trace``).
- The reset of the scheduler's queue of abandonment messages. The draw of
  run ``final_6`` removes the reset of the message entries
  (``abandon_fifo_q``). An entry is read only at the head, and only while
  the count, whose reset stays, says that it was written since the last
  reset or CTU start, so the entries' reset values reach no output. This is
  an argument from the structure, not a proof or a comparison.
- An earlier survivor, in the drain's chosen flag for nodes at depth 5, showed
  storage that no input could use: the flag was read only for a node at
  depth 6, and no node is deeper than 5 (two QT levels and three
  multi-type splits, or three QT levels and two). The drain's stack now
  holds the five parent levels that depth 5 needs, and the decision unit
  six open levels, in place of seven each. A later survivor, at the
  decision unit's best-valid flag of depth 5, showed the same of that
  level's group fields (the running sum, group code, abandonment mark and
  best split, and the own cost and priced flag that only the abandonment
  check reads). A pass goes to the parent of the closing node, and a node
  at depth 5 has no children, so no pass or group reached them. The
  decision unit now holds group fields for its five parent levels only, and
  a node at depth 5 keeps its own cost as its best cost.
- The scheduler's cycles of a whole CTU: the sched run times each request
  against the pop before it, but the residual link binds at the
  specification's worst case (7,000 beats against 7,126 cycles), so the
  first-to-last request span includes holds of the 20-request limit. The
  specification gives neither the cycles between a last residual beat and
  the held request, which the bench bounds at 4, nor the cycles of a forced
  candidate or of a CTU's start, so the run uses whole CTUs and times
  requests only.
