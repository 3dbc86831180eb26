Kolkwitzia-PSE specification
============================

Kolkwitzia-PSE (``kpse``) decides the coding tree of every 128x128 luma CTU of
an 8K60 VVC stream. It is one hard macro in ASAP7, clocked at 1.0 GHz, with
about 50,000 cells and five SRAMs. A CTU is analysed into 8x8 statistics,
searched depth first over the five VVC split types, and each surviving CU is
priced by the prediction engine's residuals and rate. The best tree over the
priced CUs leaves on a 64-bit AXI4-Stream. The block takes one CTU per 8,000
cycles, since 8K60 needs 122,400 CTUs a second.

The ports, registers and their protocols are given in the interface document
(Kolkwitzia-PSE interface). This document gives the rules that decide what
the block computes. They are exact to the bit: the reference model in
``model/`` follows them, and so must the RTL and the testbench. Only the
moment at which an abandonment takes effect depends on timing (section
Abandonment).

Statistics
----------

For each 8x8 block of a CTU, with samples ``p[r][c]`` (row ``r``, column
``c``, both 0 to 7), the analysis unit forms:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of the word
     - Value
   * - SUM
     - ``[15:0]``
     - sum of ``p[r][c]``
   * - SQ
     - ``[41:16]``
     - sum of ``p[r][c]^2``
   * - GH
     - ``[57:42]``
     - sum over ``r`` and ``c`` < 7 of ``|p[r][c+1] - p[r][c]|``
   * - GV
     - ``[73:58]``
     - sum over ``r`` < 7 and ``c`` of ``|p[r+1][c] - p[r][c]|``

Bits ``[127:74]`` are 0. The word of block column ``bx`` and block row ``by``
is written at address ``16 * by + bx`` of the CTU's statistics bank.
Gradients stay inside the block, so the gradient of a CU is the sum of its
blocks'. Blocks outside the valid area are analysed like the others and are
never read.

Candidates
----------

A candidate is a CU given by its position ``(x, y)`` and size ``(w, h)`` in
units of 8 samples, with ``w`` and ``h`` powers of two from 1 to 16. It also
carries its depth (0 for the CTU), its multi-type depth (the number of binary
and ternary splits among its ancestors) and whether it is the middle child of
a ternary split, and in which direction.

The five split types and their children, in child order:

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Children
   * - QT
     - 1
     - four ``w/2 x h/2``: top left, top right, bottom left, bottom right
   * - BT_H
     - 2
     - two ``w x h/2``: top, bottom
   * - BT_V
     - 3
     - two ``w/2 x h``: left, right
   * - TT_H
     - 4
     - ``w x h/4``, ``w x h/2``, ``w x h/4``: top, middle, bottom
   * - TT_V
     - 5
     - ``w/4 x h``, ``w/2 x h``, ``w/4 x h``: left, middle, right

Code 0 means no split. A QT child has multi-type depth 0; a BT or TT child
has its parent's plus one. In samples (``W = 8w``, ``H = 8h``), a split is
legal when:

- QT: ``W = H >= 16`` and multi-type depth 0.
- BT_H: ``H >= 16``, multi-type depth below 3, not ``W = 128`` with
  ``H <= 64``, and the CU is not the middle child of a TT_H.
- BT_V: ``W >= 16``, multi-type depth below 3, not ``H = 128`` with
  ``W <= 64``, and the CU is not the middle child of a TT_V.
- TT_H: ``H >= 32``, ``W <= 64``, ``H <= 64``, multi-type depth below 3.
- TT_V: ``W >= 32``, ``W <= 64``, ``H <= 64``, multi-type depth below 3.

These are VVC's rules with 8x8 as the smallest CU, a maximum multi-type depth
of 3 and the 64x64 pipeline limits. The CTU itself may therefore take QT,
BT_H or BT_V.

Picture edge
~~~~~~~~~~~~

The valid area of a CTU is ``vw x vh`` blocks from ``src_tuser``. A candidate
that extends past it (``x + w > vw`` or ``y + h > vh``) is forced: it is not
priced and takes the implicit split, which is QT if QT is legal for it, else
BT_H if it crosses the bottom edge, else BT_V. Children of a forced split
that lie wholly outside (``x >= vw`` or ``y >= vh``) are not candidates. A
forced candidate's statistics are not read. Since valid sizes are whole
blocks and the CTU is square, every forced candidate is a square reached by
QT splits, so the forced split is always QT in practice.

Search
------

The CTU is the first candidate. The scheduler pops candidates depth first.
Popping a candidate:

1. adds the carry to its allowances and clears the carry (section Budgets);
2. gives it the next record (pop index 0 for the CTU, then 1, 2 and so on);
3. if it is not forced, sends its prediction request and charges its
   allowance ``w * h`` blocks and one record (a forced candidate is charged
   only the record);
4. expands it: a forced candidate pushes its forced split's children; a
   candidate with at least one legal split has its statistics read and
   evaluated, and pushes the children of every funded split; any other
   candidate is a leaf.

What an expansion leaves of the allowances goes to the carry. The funded
splits of a candidate are explored in code order (QT first), and the children
of each in child order, each child's subtree wholly before its next sibling.
A CTU pops at most 256 candidates; should a pathological picture edge reach
that, the candidates still queued are discarded.

Evaluation
~~~~~~~~~~

One pass over the candidate's ``w * h`` statistics words, in raster order,
fills 15 node sets: the candidate itself and the children of all five split
types (4 + 2 + 2 + 3 + 3). Each set holds the sums of SUM, SQ, GH and GV over
its blocks. For a set of ``2^n`` samples:

- ``mean = SUM >> n``
- ``var = (SQ >> n) - mean * mean``, which is never negative

Let ``V`` be the candidate's own ``var`` and ``GHP``, ``GVP`` its GH and GV
sums. A legal split survives when all of these hold:

- flatness: ``V >= FLAT_THRESHOLD``;
- direction, for BT_H and TT_H: not ``16 * GVP < T * GHP``; for BT_V and
  TT_V: not ``16 * GHP < T * GVP``, where ``T`` is ``DIR_THRESHOLD[4:0]``;
- gain: ``G >= GAIN_THRESHOLD``, where ``G = V - sum(var_c >> r_c)`` over the
  split's children ``c``, ``r_c`` is 1 for a half and 2 for a quarter of the
  candidate, and ``G`` is signed.

The surviving splits are then ranked by ``G``, highest first, with ties going
to the lower code. The result does not depend on the number of evaluators.

Budgets
~~~~~~~

Allowances count samples in blocks of 64 and records in ones. The CTU starts
with ``EVAL_BUDGET`` blocks and 256 records. The carry starts at 0 for each
CTU.

For a child ``c`` of ``a_c = w * h`` blocks whose shorter side is ``2^L``
blocks, the need to search it down to 8x8 is ``a_c * (1 + L)`` blocks and
``(a_c >> 2L) * (4^(L+1) - 1) / 3`` records. A split's minimum is the sum of
its children's areas and one record a child; its need is the sum of its
children's needs.

After its own charge a candidate has ``S`` blocks and ``R`` records. Going
through the surviving splits in rank order, a split whose minimum fits in
both ``S`` and ``R`` is funded with ``min(need, S)`` blocks and
``min(need, R)`` records, which are taken from ``S`` and ``R``; any other is
skipped. What is left after the last goes to the carry. The best split is
therefore funded to search down to 8x8 before the next gets anything beyond
its minimum.

A funded split's grant is shared among its children: each child gets its own
area and one record, and the rest ``E`` (blocks, and records alike) is shared
by area, ``E >> 2`` to a quarter child and ``E >> 1`` to a half child, with
what rounding leaves to the first child. A forced split shares the
candidate's whole ``S`` and ``R`` equally among its ``p`` present children
(``p`` is 1, 2 or 4), ``S >> log2(p)`` each, with what rounding leaves to the
first child.

Since every pushed child can pay for its own request, no candidate is dropped
at a pop for a budget.

Abandonment
~~~~~~~~~~~

When the subtree of a child of a funded split is complete (section Best
tree), the running sum of the best costs of that child and its earlier
siblings is compared with the parent's own cost. If it reaches the parent's
cost and the child is not the last, the split is abandoned. The scheduler
then removes from the queue every candidate that descends from the parent
through that split: the split's remaining children and every candidate pushed
after the split's children. If the candidate in expansion descends from the
parent through that split, its children are not pushed. The allowances
removed go to the carry. A forced parent, having no cost, never abandons.

The block learns of the completion some cycles after the cost that shows it,
so candidates of the split may be popped and priced before the abandonment
takes effect. At most 47 requests for candidates of the split are raised
after the last residual beat of that cost. They are recorded as usual. An
abandoned split cannot be the parent's best, because its sum already reaches
the parent's own cost.

Pricing
-------

Each 8x8 block of residuals ``r`` is transformed by the 8x8 Hadamard
transform along rows and columns (entries +1 and -1, not normalized), and its
SATD is ``(sum of |coefficient| + 2) >> 2``. A CU's SATD is the sum over its
blocks. Its cost is ``SATD + ((LAMBDA * rate + 128) >> 8)``, saturated at
``2^24 - 1``, with LAMBDA from the CTU's snapshot and the rate from the CU's
last residual beat.

Best tree
---------

A candidate's subtree is complete when it has been expanded, nothing under it
is still queued, and every candidate popped in it that is not forced has been
priced, or when the search of the CTU ends. Its best cost is the least of:

- its own cost, if it was priced (split 0);
- for each split whose children were all popped, and which was not
  abandoned, the sum of the children's best costs, saturated at
  ``2^24 - 1`` (that split's code).

Ties go to the lower code. A forced candidate whose split is incomplete
(only after the 256-candidate limit) has cost ``2^24 - 1`` and split 0. The
chosen tree is the CTU's best split, applied recursively to the children of
each chosen split.

Records
-------

A record is written for every popped candidate when its subtree closes, at
address pop index in the bank of the CTU's parity. The decision unit writes
it and the drain reads it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[23:0]``
     - Best cost of the node's subtree
   * - ``[28:24]``
     - ``6 * (GROUP - 1) + SPLIT`` for a pushed node, SPLIT for the CTU, where
       GROUP is the split code through which the node was pushed and SPLIT
       its best split
   * - ``[31:29]``
     - Depth

The records of a CTU, read in pop-index order, are the popped tree in
pre-order. The drain rebuilds each node's position from its parent (the last
record one level up), its group and its place among that group's children,
skipping the children of a forced parent that lie outside the valid area. A
node is in the chosen tree when its parent is and the parent's best split is
the node's group.

Tree
----

The tree is sent in pre-order: a node, then the subtrees of its chosen
split's children in child order. A CTU in error sends its error node alone
(interface document, Tree stream).

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``kpse``
     - Top: ports, reset synchronizers, units and memory wrappers
   * - ``kpse_pkg``
     - ``EVALUATORS``, sizes, split codes and the structures passed between
       units
   * - ``kpse_regs``
     - Register port, register file, image crossing to ``clk``
   * - ``kpse_analysis``
     - Source stream to one statistics word per 8x8 block, CTU descriptors
   * - ``kpse_sched``
     - Work queue, budgets, pop order, prediction requests, events
   * - ``kpse_accum``
     - 15 node sets of four accumulators, filled in one pass
   * - ``kpse_prune``
     - Feature checks, ranking and the split-skip mask, using
       ``EVALUATORS`` copies of ``kpse_eval``
   * - ``kpse_eval``
     - Variance of one node set a cycle
   * - ``kpse_satd``
     - Residual link, 8x8 Hadamard SATD, 16 residuals a cycle
   * - ``kpse_cost``
     - SATD plus rate cost, saturated to 24 bits
   * - ``kpse_decide``
     - Best costs, abandonment, record writes
   * - ``kpse_drain``
     - Record bank to the tree stream
   * - ``kpse_stats_mem``, ``kpse_queue_mem``, ``kpse_record_mem``
     - SRAM wrappers
   * - ``kpse_clock_gate``, ``kpse_sync``, ``kpse_reset_sync``
     - Clock gate, two-flop synchronizer, reset synchronizer

Every CTU has a number, counted from 0 after ``rst_n``; its bit 0, the
parity, selects its statistics bank, its record bank and its snapshot. A
CTU's search does not start while the tree of the previous CTU of that parity
is still draining.

Unit interfaces
~~~~~~~~~~~~~~~

The signals between units are named in ``kpse``. All are on ``clk`` except
the register port. Where a pair is named valid and ready, a transfer takes
place in a cycle in which both are high. Memory read data is the SRAM
output, the cycle after the read enable.

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Meaning
   * - ``image``, ``image_valid``
     - regs, analysis
     - The register image in the main domain. ``image_valid`` is 0 after
       ``rst`` until the first complete transfer that ends at least 24
       cycles after ``rst``, and 0 while the register side's reset is seen
       on ``clk``.
   * - ``ctu_count``, ``error_seen``
     - drain and analysis, regs
     - Values for CTU_COUNT and STATUS.ERROR.
   * - ``stats_wr_*``
     - analysis, stats memory
     - One word a block, written to bank ``number[0]``.
   * - ``ctu``, ``ctu_valid``, ``ctu_ready``
     - analysis, scheduler
     - Descriptors of analysed CTUs in order, with the snapshot taken at the
       first beat. An error CTU has a descriptor too.
   * - ``stats_release``, ``stats_release_bank``
     - scheduler, analysis
     - One-cycle pulse once the scheduler reads a bank no more; the analysis
       may then fill it.
   * - ``stats_rd_*``
     - scheduler, stats memory
     - Statistics reads.
   * - ``queue_*``
     - scheduler, queue memory
     - The work queue, one read and one write port. A read and a write of one
       entry in one cycle read the old entry.
   * - ``lambda_wr``, ``lambda_parity``, ``lambda_value``
     - scheduler, cost
     - LAMBDA of a CTU's snapshot, written when the scheduler starts it.
   * - ``res_last_taken``
     - SATD, scheduler
     - One-cycle pulse for each accepted last residual beat, which ends an
       outstanding request.
   * - ``event_data``, ``event_valid``, ``event_ready``
     - scheduler, decision
     - One ``event_t`` for each popped candidate in pop order, and one with
       ``end_ctu`` after the last of a CTU (with the CTU's number, error
       flag and valid size). An error CTU has its end event alone.
   * - ``abandon``, ``abandon_valid``
     - decision, scheduler
     - An abandoned split, named by the parent's depth, pop index and the
       split's code, and the CTU parity. Always accepted.
   * - ``satd_*``
     - SATD, cost
     - A CU's SATD and rate, in request order.
   * - ``cost_*``
     - cost, decision
     - A CU's cost, in request order.
   * - ``record_wr_*``, ``record_rd_*``
     - decision and drain, record memory
     - Records at address pop index in bank parity. Their format belongs to
       the decision unit and the drain.
   * - ``done_*``
     - decision, drain
     - A CTU whose records are all written: parity, pop count, error flag,
       valid size, number.
   * - ``tree_done``, ``tree_done_parity``
     - drain, scheduler
     - One-cycle pulse when a CTU's last tree beat is accepted, freeing its
       parity.

Throughput
----------

An 8K frame of 7,680 x 4,320 samples holds 60 x 34 CTUs, so 60 frames a
second need 122,400 CTUs a second, or one CTU per 8,170 cycles at 1.0 GHz.
The block is specified at 8,000.

.. list-table::
   :header-rows: 1

   * - Resource
     - Cycles a CTU, at most
     - Derivation
   * - Source stream
     - 2,048
     - 16 beats a row, 128 rows
   * - Residual link
     - 7,000
     - 112,000 samples at 16 a beat
   * - Scheduler, 5 evaluators (as built)
     - 7,126
     - 1,750 statistics words plus 21 cycles for each of at most 256 pops
       (an expanded node takes its words plus 21 cycles, a leaf 1)
   * - Drain
     - about 600
     - one record read and at most one beat per pop

``EVALUATORS`` is 5. Synthesis of the RTL with 2, 3, 4 and 5 evaluators gave
49,111, 49,513, 49,677 and 49,866 cells (means over three seeds), and 5 comes
nearest 50,000 (run record Evaluator count from synthesis). A sixth would
take 3 cycles a node like the fifth and add cells that save nothing.

The pipelining that timing closure added to the accumulators and the prune
unit raised an expanded node's cost from its words plus 15 cycles to its
words plus 21. The scheduler's worst case, in which all 256 pops are
expanded nodes, then passes the residual link's 7,000 cycles, but stays
under 8,000. An expanded node of ``a`` blocks costs the scheduler ``a + 21``
cycles and the link ``4a`` beats, so the link binds on every CTU but those
of many small expanded nodes: the testbench's scheduler-bound run reaches
6,638 scheduler cycles on a CTU of 238 expanded pops and 1,640 words, and
its CTUs follow each other at 7,030 cycles. The workload run, in which every
CTU from the third on spends at least 99% of its sample budget, measures
6,960 cycles a CTU. The residual link binds in practice, so the prediction
engine must keep ``res_valid`` high for all but 1,000 cycles of a CTU when
the budget is spent. It may hold
20 requests outstanding. A run of 8x8 CUs at a latency of 64 cycles holds a
slot for about 70 cycles (latency, four beats and the request register), so
20 slots carry 80 beats in 70 cycles and keep the link full, where 16 would
keep it 91% busy.

The prune loop runs from the registered skip mask of one node to the
registered first statistics word of the next: the next node is registered in
the first cycle (from the mask, or from the top of the queue held in
flip-flops), its first address is at the SRAM in the third and the word is
registered in the fourth. The limit is 5 cycles, which leaves one in hand,
and an assertion in ``kpse_sched`` holds the scheduler to it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Domain
   * - ``clk``
     - 1.0 ns (833 ps in the 1.2 GHz grade)
     - 10 ns
     - Everything but the register file, and all five SRAMs
   * - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - Register port and register file

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps of
setup and 10 ps of hold uncertainty and 5% on-chip variation; the SRAMs have
only a typical timing view and take a 10% derate, so their figures are
estimates. Port delays count from the mean clock arrival at the registers, and
the port registers are placed and clocked within 30 ps of it.

Each reset pin passes a two-flop synchronizer in its own domain, and every
register resets synchronously, because ASAP7's scan flip-flops have no reset.
The only signals that cross between the domains are the register image and
the status words, held while the other side copies them, the request and
acknowledge toggles, each through a two-flop synchronizer, and the register
port's reset. The main domain's acknowledge toggle is reset by ``reg_rst_n``
through a reset synchronizer of its own on ``clk``, not by ``rst_n``: if a
reset of the main domain alone cleared it, it could fake an acknowledge, and
the register side would load a new image while the main side copies the old
one. So ``reg_rst_n`` must be asserted at power-on. The main domain takes no
image for 24 ``clk`` cycles after ``rst`` ends, at least three ``reg_clk``
periods at either grade. A register reset asserted before ``rst_n`` is
released reaches ``clk`` within that time and clears ``image_valid``, so
rounds sent before it, which carry the old image, are never taken. A first
beat that ``src_tready`` let in while the CTU could start starts in the next
cycle, even if ``CONTROL.HOLD`` or the loss of the image lands in between.
Every crossing path is bounded by a maximum delay of one destination period.

Clock gates are the kit's integrated clock gate cells behind
``kpse_clock_gate``. Their test enable is ``scan_en``, and the synchronized
reset is ORed into every functional enable, so gated registers see the reset
as well.

Clock gating
~~~~~~~~~~~~

Every register group of about eight bits or more that holds its value in
most cycles is clocked through a gate. Release 1.6 added 63 gates to the 85
of the analysis unit, the accumulators and the SATD unit, so that 14,896 of
the 15,379 flip-flops on ``clk`` are gated.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Flip-flops gated
     - Flip-flops on ``clk``
   * - ``u_analysis``
     - 41
     - 4,292
     - 4,439
   * - ``u_sched`` without the accumulators
     - 25
     - 3,375
     - 3,558
   * - ``u_sched/u_accum``
     - 32
     - 1,272
     - 1,277
   * - ``u_satd``
     - 28
     - 3,782
     - 3,856
   * - ``u_decide``
     - 8
     - 1,132
     - 1,167
   * - ``u_drain``
     - 7
     - 545
     - 563
   * - ``u_cost``
     - 7
     - 498
     - 513
   * - Synchronizers, SRAM wrappers
     - 0
     - 0
     - 6

A gated register keeps its load condition and its reset branch, so it
takes the same value in every cycle as on a free clock, and a gate whose
enable is wider than a register's load condition costs only power. The
following rules keep the gates safe:

- An enable is made from registers on the free clock and short logic. A
  register on a gated clock launches one gate and a leaf buffer late, so
  the registers that feed the decision unit's enables (``head_q``,
  ``head_valid_q``, ``open_count_q``, ``pass_level_q``, the event queue's
  pointers) and the analysis unit's beat counter stay on ``clk``.
- A pipeline whose stages load in every cycle, gated on its valid bits,
  holds values that still change for as many cycles as it is deep after a
  reset. A flush register on ``clk``, set by the reset and shifting in
  zero, keeps such gates open for that many cycles (7 in the analysis unit,
  5 in the prune, 2 in the scheduler).
- The input port registers of ``src_tdata`` stay on ``clk``, because the
  data may change while ``src_tvalid`` is low. The enable of the
  ``tree_tdata`` port register does not read ``tree_tready``.
- The register port's domain and the spare flip-flops stay on free clocks.
- Every write of a register array takes the same gated clock (one gate for
  the decision unit's event queue, one for its stack levels, one each for
  the drain's beat queue, the cost queue and the scheduler's queue slots),
  because the RTL reading at sign-off leaves an array written on several
  clocks as a memory that it cannot map.

Scan shift opens every gate through ``scan_en``. The lockstep comparison
with release 1.5 (verification notes) shows every register equal in every
cycle of four bench runs, and the reset simulation requires every gate's
enable to be known from reset on.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_stats_mem/u_bank0``, ``u_bank1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Statistics, one word per 8x8 block, one bank a CTU parity
   * - ``u_queue_mem/u_regfile``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - Work queue, one read and one write port, both on ``clk``
   * - ``u_record_mem/u_bank0``, ``u_bank1``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - Records, one bank a CTU parity

Each single-port bank serves either its writer or its reader in a cycle; the
parity rules keep the two apart. The queue's register file returns the old
entry when one entry is read and written in one cycle. The project simulates
the three macros with its own models, because the kit's models either OR a
write into the old word or carry the wrong ports.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells at 50,000 cells
     - about 7,500 um2
   * - Macros
     - 3,792 um2
   * - Core at 53% utilization (cells, taps and macros over the whole core)
     - about 21,300 um2
   * - Core outline at 1.6:1
     - about 185 x 115 um
   * - Keep-out at the north-east corner
     - a square of a fifth of the short side, about 23 x 23 um

The data flows from west to east. The analysis unit, the register port and
the synchronizers take the west band. The two statistics banks stand against
the north edge facing each other across a channel of about 20 um (bank 0
mirrored with its pins east, bank 1 unrotated with its pins west), and the
channel holds both banks' read and write registers beside the read pins,
which lie in the lower 37 um of each bank. The accumulator array runs east
under the banks and the centre. The evaluators, the prune unit and the
scheduler take the centre, with the queue macro beside the scheduler. The
SATD pipeline lies along the south edge under the residual pins, and the
cost, decision and drain units lie in the east, with the record banks between
them and the tree pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``clk``, ``rst_n``, 91 source, 43 register port
   * - South
     - 34 request in the west half, 195 residual in the east half
   * - East, below the keep-out
     - 67 tree
   * - North, west of the keep-out
     - 19 scan

The keep-out holds the chip's process and thermal monitor. It carries a hard
placement blockage and routing blockages on M1 to M7, and the power grid's M1
to M7 shapes stop at its edge.

The registers of ``kpse_accum`` and ``kpse_satd`` are placed by a script
before global placement, in bit-ordered slices: one column per field with the
bits in order upwards, grouped by node set, with copies of the statistics
word register between the groups. The script finds the registers by name, so
it reruns on a new netlist, and after detailed placement no scripted register
may lie more than one row or two sites from its slot.

Spare cells
~~~~~~~~~~~

Spare cells let a metal-only change add or mend logic once the layout is
frozen. The layout stage ``7_spares`` places them in clusters after repair
and before detailed placement, and they stay fixed from then on. A cluster
holds a set of logic, one scan flip-flop (``SDFHx1``, LVT like every
flip-flop) and its tie cells. Every second cluster, and every cluster beside
the slice regions, whose registers are gated, also holds a clock gate
(``ICGx1``, LVT, the kit's smallest clock gate; the netlist uses
``ICGx2``). A set of
logic holds the functions below, at drive strengths that the netlist uses.
The inverters and the buffer are LVT, so that a timing fix can use them,
and the other cells RVT.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - In a set
     - Cells in the netlist
   * - ``inv``
     - ``INVx1``, LVT
     - 2
     - 10,008
   * - ``buf``
     - ``BUFx2``, LVT
     - 1
     - 13 (1,080 after the repairs)
   * - ``nand2``
     - ``NAND2x1``
     - 1
     - 1,232
   * - ``nor2``
     - ``NOR2x1``
     - 1
     - 1,860
   * - ``and2``
     - ``AND2x2``
     - 1
     - 2,206
   * - ``or2``
     - ``OR2x2``
     - 1
     - 2,550
   * - ``aoi21``
     - ``AOI21x1``
     - 1
     - 106
   * - ``oai22``
     - ``OAI22x1``
     - 1
     - 1,396
   * - ``xor2``
     - ``XOR2x2``
     - 1
     - 608
   * - ``ao22``
     - ``AO22x1``
     - 1
     - 12
   * - ``fa``
     - ``FAx1``
     - 1
     - 4,479
   * - ``ao32``
     - ``AO32x1``
     - 1
     - 4,347
   * - ``hb``
     - ``HB1xp67``
     - 1
     - none (231 after the hold repair)

The counts are those of the synthesized netlist of release 1.1 (54,057
cells), both thresholds together, and for the buffer and the hold cell
those of its layout (run ``final_7``). After the flip-flops, the inverter,
the full adder, ``AO32``, ``OA332``, ``OR2``, ``AND2``, ``NOR2``, ``OAI22``
and ``NAND2`` are the netlist's most used functions, and most changes need
an inversion, so a set has two inverters. ``AOI21`` is little used (106
cells), but it is the mix's AOI function. ``OA211``, ``AO221``, ``OA331``,
``OAI21`` and ``AND3``, each used 460 to 620 times, are built from it and
the other cells with an inverter or a second gate. The buffer and the hold cell serve
timing fixes, and ``AO22`` with an inverter makes the 2:1 multiplexer that
the kit lacks. The netlist's ``OA332`` (2,687 cells), ``AO21`` (801) and
``AO332`` (721) are left out, because a change builds them from ``AND2``,
``OR2`` and ``AO32``.

The cluster centres lie on a checkerboard. Its columns and rows divide the
core evenly at a pitch of at most 16 um (15.09 by 15.32 um on this
outline), and a centre stands where the column and row numbers are both
even or both odd. A centre on a macro, its halo or the keep-out moves to
the nearest free sites, which beside a macro can be well off the centre
(14.7 um in run ``spares_1``), so the lattice alone bounds no reach.
The stage therefore samples the placeable points and adds a cluster at the
farthest one until every point lies within 19 um of a whole cluster. The
spare check then measures the reach of each function on the final layout:
every placeable point must lie within 20 um of a free spare of each logic
function and within 40 um of a spare flip-flop and of a spare clock gate.

A cluster gets a second set of logic when it lies inside or within 4 um of
a slice region (the accumulator array and the SATD band), or when the cells
of the repaired placement fill 60% or more of the rows in the window of one
pitch around its centre, which is the placer's density target. Spares take
only free row sites, never a macro with its 2.16 um halo, the keep-out, a
tap, a slice register or its slot, or a placement blockage. Movable cells
may stand there after repair, and detailed placement moves them off.

Every input of a spare logic cell is tied low by a ``TIELOx1`` (RVT) of its
cluster, and its outputs are left open. The cells of a cluster are laid in
runs of at most 3 um along a row, each run with its own tie in its middle
and at most 12 inputs on it. A tie's net therefore stays within its row,
and a change that takes inputs off one tie leaves the other runs as they
are. The hold cell keeps a free site on each side, as the hold repair pads
its own hold cells. The spare logic, its ties and their nets are marked
``dont_touch``, so that no repair sizes, buffers or removes them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Spare flip-flop, as left
     - When used
   * - ``CLK``
     - a leaf of the ``clk`` tree
     - unchanged
   * - ``D``
     - tie low
     - the new logic
   * - ``SI``, ``SE``
     - tie low
     - unchanged, off the chains
   * - ``QN``
     - open
     - the new loads

The clock tree stage takes the spare clock pins off ``clk`` while the tree
is built, because the lone sinks made the tree builder cluster its leaves
smaller. It then hangs each spare flip-flop on the nearest ungated net that
clocks registers, and each spare clock gate on the nearest ungated net that
feeds the design's clock gates. A spare flip-flop on a net of clock gates
only would be clocked a gate and a leaf buffer early (23 to 56 ps at FF in
run ``spares_1``). The flip-flops and gates are marked ``dont_touch`` only
then, because the tree builder stops on a ``dont_touch`` sink. A used spare flip-flop stays off the chains, so that
the chains and their shift test stay as they are, and its register is not
reached by scan. A spare clock gate has its ``CLK`` on a leaf in the same
way, ``ENA`` and ``SE`` tied low and ``GCLK`` open. Used, it takes the new
enable on ``ENA`` and ``scan_en`` on ``SE``, as every clock gate does.

In run ``final_8`` the stage placed 68 clusters, five of them added
beside the macros, with 17 second sets, all beside the slice regions. They
hold 1,301 spare cells (68 flip-flops and 43 clock gates among them) and
340 ties, 173.6 um2 in all, which is 1.6% of the 10,714 um2 of standard
cells of the final layout, and the starting utilization rises from 52.51%
to 53.23%. The checkerboard alone takes 63 clusters of about 1.9 um2, 1.1%
of the cells, so the reach sets the lower bound. Above 2% the spares would take the starting utilization
toward the top of its range and crowd the dense rows further. ``make
check-spares`` measures the reach on the final layout, from every row site
outside the macros, their halos, the keep-out and the blockages, sampled at
most 1 um apart, to the centre of the nearest free spare of each function.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 and M2
rails, sparse M5, M6 and M7 straps that also tie the SRAMs' M4 supply
stripes, and an M8 and M9 mesh whose M9 straps are the block's supply pins.
The static drop must stay within 3% of the supply on each rail (21 mV at the
typical corner's 0.7 V), with 2 mW for each SRAM at full access on top of the
cells' power (2.4 mW in the 1.2 GHz grade). Flip-flops and clock buffers
are LVT and other logic RVT or LVT; the 1.2 GHz grade may also use SLVT
cells for logic, at most 35% of the cells (section Speed grades).

Scan
----

Every flip-flop is a scan flip-flop. The spare flip-flops (section Spare
cells) lie on no chain. There are nine chains: eight on ``clk``
of equal length and one on ``reg_clk``. With the pipelining that timing
closure added, the design holds about 15,900 flip-flops, so a ``clk`` chain
holds about 1,960 of them, against 1,250 in the first plan. No chain mixes clocks,
and no chain ends on a synchronizer's first stage. The chains are stitched by
placement, after a first global placement. In ``shift`` both clocks run at
10 ns and ``scan_en`` is 1, so a chain of 1,960 flip-flops loads in 19.6 us.

Speed grades
------------

The block is built in two speed grades from one RTL, outline, keep-out, pin
list, pin order, spare plan and clock-tree setting, so that either drops
into the same slot of the chip. Only the main clock and the threshold
voltages open to the logic differ.

.. list-table::
   :header-rows: 1

   * - Item
     - ``kpse`` (1.0 GHz)
     - ``kpse_1200`` (1.2 GHz)
   * - ``clk`` period, ``func``
     - 1.0 ns
     - 833 ps
   * - ``reg_clk`` period, ``func``; both clocks in ``shift``
     - 5.0 ns; 10 ns
     - 5.0 ns; 10 ns
   * - SRAM power at full access, each
     - 2.0 mW
     - 2.4 mW
   * - Thresholds for logic
     - LVT and RVT
     - LVT, RVT and SLVT, SLVT at most 35% of the cells
   * - Build
     - ``make signoff``
     - ``make signoff GRADE=kpse_1200``

Port paths
~~~~~~~~~~

The port budgets are times, not shares of the period, so the faster clock
takes its whole 167 ps from the block's side of each port path. The table
gives the period less the budget, counted from the mean clock arrival at the
registers as the budgets are. Out of it the block must also pay the 30 ps
of setup uncertainty, the capturing register's setup time (about 20 ps at
SS), the spread of the clock around the mean and 5% of variation on its own
delays, so about 70 ps less is left for logic and wires.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Period less budget, 1.0 GHz
     - Period less budget, 1.2 GHz
   * - ``src_*``, ``scan_*`` of chains 0 to 7, others on ``clk``
     - 550 ps
     - 450 ps
     - 283 ps
   * - ``tree_*``
     - 450 ps
     - 550 ps
     - 383 ps
   * - ``req_*``, ``res_*``
     - 400 ps
     - 600 ps
     - 433 ps
   * - ``reg_*`` and the scan ports of chain 8, on ``reg_clk``
     - 2.5 ns and 550 ps
     - 2.5 ns and 4.45 ns
     - 2.5 ns and 4.45 ns

The ready inputs ``tree_tready`` and ``req_ready`` are not registered at the
pin: a stream's ready must act in the cycle it is seen, so each enables the
registers it holds through one cycle's logic (about 250 ps behind the
input buffer for ``tree_tready``, which drives 75 registers of the drain
unit, and less for ``req_ready``). Both fit what is left at 1.2 GHz, so
neither needs a skid buffer, which would be an RTL change.

The reset pins keep the interface's fixed bounds of 1 ns and 5 ns in both
grades, in the functional mode, and one 10 ns period in the shift mode. The
bound ignores clock latency while the budget counts from the registers' mean
arrival, so the path from ``rst_n`` gets 450 ps less the tree's mean latency
(about 275 ps at SS) and the synchronizer's setup time. A bound of one
833 ps period would leave nothing after the budget and the tree. The
specification's rule of one destination period applies to the crossings
between the clocks, not to the reset pins.

Cycles and throughput
~~~~~~~~~~~~~~~~~~~~~

The RTL is the same, so every cycle count of the design stands: the prune
loop takes at most 5 cycles, and the workload stays under the limit of 8,000
cycles a CTU. The testbench keeps some of its own timing in nanoseconds (the
register port's waits, and ``reg_clk`` at 5 ns), so its count at 833 ps can
differ by a few cycles from the 6,960 measured at 1.0 ns. At 1.2 GHz a CTU
takes about 5.8 us in place of 6.96 us, provided that the prediction engine
keeps its latency in cycles: at 64 ns rather than 64 cycles, a run of 8x8
CUs holds a request slot for about 83 cycles, and 20 slots then keep the
residual link about 96% busy.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and every repair of the layout may use SLVT cells for logic.
Flip-flops, clock gates, latches, clock buffers and the port buffers stay
LVT in both grades, so that both grades' timing models ask about the same
of the chip at the ports. At TT an SLVT cell leaks about ten times as much
as its LVT twin and a hundred times as much as its RVT one. Synthesis maps
to SLVT where a path misses the period, and the repairs swap or insert SLVT
cells where they judge it cheapest, not only on the ends that miss, so
SLVT cells also stand on paths with slack to spare. Since release 1.6 a
stage after the routed design repair swaps each SLVT cell back to its LVT
twin, which has the same footprint, wherever every path through it keeps
5 ps of setup at SS (run ``grade_5``: 1,739 of 1,799 swapped). The project's threshold
check counts SLVT cells over all standard cells, physical cells aside, and
fails above 35%. The filler and decap cells come in all three thresholds,
so that each gap takes its neighbours' implant. The grade's abstract
obstructs the SLVT implants like the others, and so does the 1.0 GHz
grade's, which has none, so that both abstracts are the same.

Clock tree
~~~~~~~~~~

Both grades use the same tree settings, with leaves of 40 registers at most
across 40 um. Leaves of 64 registers across 60 um were tried on the grade's
first layout: the tree builder split them further by its slew aim, into
1,024 buffers with a median of 11 registers a leaf, against 774 buffers and
24 registers with the smaller setting, and fewer launch and capture pairs
of a stage shared a leaf. The tree builder draws its clusters by place, not
by pipeline stage.

Power and drop
~~~~~~~~~~~~~~

Switching power scales with the clock, so the logic and the clock tree take
about 1.2 times the 1.0 GHz grade's at TT, and the five SRAMs 2.4 mW each at
full access. Leakage rises with the SLVT share. The static drop scales with
the current, about 1.2 times the 1.0 GHz grade's 1.41% on VSS, within the
limit of 3% per rail. Power and drop are measured by the sign-off of each
grade over the workload's steady window, and the leakage at TT and SS by
``make leakage``.

Tall derivative
---------------

The derivative ``kpse_tall`` is the 1.0 GHz grade laid out for a slot that
is taller than it is wide, with the prediction engine on the east edge and
the tree's consumer on the south edge. The RTL, the netlist, the clocks,
the port budgets, the SRAMs, the spare plan, the grid pitches and the clock
tree settings are the 1.0 GHz grade's; the outline, the pin order and the
places of the macros and slices differ. The stage scripts are the same:
the derivative has its own settings (outline, macro places, slice regions,
pin file) and its own pin order, and where it needs another placement rule
that rule is a named setting of the common script. It is built with
``make signoff GRADE=kpse_tall`` in its own build folder.

Outline
~~~~~~~

The floorplan sizes the core from the netlist, as the 1.0 GHz grade's did
before its outline was frozen: cells, estimated taps and macros at 53%
give about 23,930 um2 (the taps' estimate grows with the rows), at a width
over height of 1:1.6, snapped to whole rows and to eight sites.

.. list-table::
   :header-rows: 1

   * - Item
     - ``kpse`` (1.0 GHz)
     - ``kpse_tall``
   * - Core
     - 196.128 x 122.580 um (kept from release 1.0)
     - 122.256 x 195.750 um (2,264 sites, 725 rows)
   * - Aspect, long side over short side
     - 1.600
     - 1.601
   * - Die (2.16 um margins, the bottom one rounded so that the core's top
       falls on the 2.16 um grid)
     - 200.448 x 127.440 um, 25,545 um2
     - 126.576 x 200.880 um, 25,427 um2 (limit 26,100)
   * - Keep-out, a fifth of the short side
     - 24.30 um square
     - 24.30 um square (the short side is now the width)

Pins
~~~~

Each group is spread over its share of the edge's free length, less 2 um at
each end; the keep-out takes the north end of the east edge and the east end
of the north edge, and no pin stands beside it.

.. list-table::
   :header-rows: 1

   * - Edge (free length)
     - Share
     - Pins
     - Pitch
   * - West (195.8 um)
     - 0.00 to 0.34, 0.36 to 0.40, 0.42 to 1.00
     - 43 register port, ``clk`` and ``rst_n``, 91 source
     - 1.52, 3.84 and 1.22 um, on M4
   * - East, below the keep-out (171.5 um)
     - 0.00 to 0.16
     - 195 residual
     - 0.137 um, on M4 (the 1.0 GHz grade's were 0.138 um on M5)
   * - East, below the keep-out
     - 0.52 to 0.80
     - 34 request
     - 1.38 um, on M4
   * - South (122.3 um)
     - 0.00 to 0.30
     - 67 tree
     - 0.53 um, on M5
   * - North, west of the keep-out (98.0 um)
     - 0.56 to 0.96
     - 19 scan
     - 1.98 um, on M5

Macros and the data flow
~~~~~~~~~~~~~~~~~~~~~~~~

The data enters at the west, runs north through the statistics banks and
down through the search to the east edge, and comes back from the east edge
along the south to the records and the south edge.

- The source pins take the upper west edge, beside the analysis unit, which
  lies west of the statistics banks.
- The two statistics banks stand against the north edge as in the 1.0 GHz
  grade, at the same offset from the west edge (30.24 um) and across the
  same 20.3 um channel, bank 0 mirrored with its pins east and bank 1 with
  its pins west; the channel holds their read and write registers. Bank 1
  ends 13.8 um west of the keep-out. The scan pins stand above the
  channel and bank 1, at the die's edge.
- The accumulator array keeps its 1.0 GHz size, 86.4 um by 35.64 um, in
  the rows just under the banks' halo; it starts 3.24 um from the west edge
  rather than 6.48 um, to clear the record banks' halo.
- The queue macro stands on the east side under the keep-out, at 0.85 of
  the width and half the height, with its pins west towards the scheduler,
  and the request pins stand beside it on the east edge.
- The SATD band keeps its 1.0 GHz size, 77.76 um by 29.7 um, along the
  south edge at the east end, 3.9 um from the east edge, with its first
  tier starting at the east end, beside the residual pins, and its
  pipeline order mirrored: each column stands where the 1.0 GHz band has
  it, turned end for end. With four tiers the band's last stage ends at
  its east end, as the 1.0 GHz band's ends at its west end.
- The record banks stand side by side against the east edge, above the
  band's east end (34.56 um from the south edge, as in the 1.0 GHz grade,
  and 2.16 um from the east edge), east of the accumulator array, with
  their pins west towards the decision and drain units. The 2.4 um
  between the band and the banks' halo holds no unit: the cost and
  decision units stand west of the banks (in run ``tall_1`` their cells'
  medians lie at 58, 54 um and 70, 62 um).
- The tree pins take the south edge west of the band. The placer puts the
  drain unit beside them (median 12, 22 um), so the record banks' read data
  runs 106 to 125 um west, and ``tree_tready`` fans out over the drain's
  registers there. Its path is the derivative's worst setup path at SS
  (+53.8 ps at sign-off against +66.7 ps in the 1.0 GHz grade, run
  ``tall_1``).

A macro that reaches past the core, into the keep-out or within a halo of
another macro stops the floorplan stage.

Slices, spares, grid and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice script finds the same registers by name and lays the same columns
in the derivative's regions; a third number of the accumulator region gives
its height under the banks, with its top snapped down to the row grid (the
banks' 84 um is not a whole number of rows), and the SATD band's first
column is a setting
(west in both grades, east in the derivative). After detailed placement no
scripted register may lie more than one row or two sites from its slot.
The spare stage draws its checkerboard over the new core (eight columns of
15.28 um and thirteen rows of 15.06 um) and adds clusters until every
placeable point lies within 19 um of a whole cluster, with the 1.0 GHz
grade's reach limits (20 um for logic, 40 um for the flip-flop and the clock
gate). The grid keeps its pitches and offsets, counted from the new die;
its M1 to M7 shapes stop at the keep-out's edge. The main clock enters on
the west edge at 0.36 to 0.40 of its length, about 75 um from the south
edge, and the farthest register lies about 223 um away along x and y
against about 251 um in the 1.0 GHz grade. With the same settings the tree
builder still draws a larger tree on the tall outline (run ``tall_1``):
1,159 buffers of ``clk`` in 8 to 10 levels against 774 in 8 to 9, about
410 nets with only 6 to 15 loads against about 130, and 8.21 mW of clock
power at TT against 7.55 mW, at a lower mean arrival. Release 1.6 gives
the builder its leaf and trunk buffers, and with the clock gates of that
release the tall tree takes 3.65 mW against 3.80 mW (runs ``tall_3`` and
``final_11``). The scan chains take
vertical strips of about 15 um from west to east and return to the north
edge, each 1.6 times the 1.0 GHz strip's height; chains 3 to 6 end 111 to
197 um from their pins, where the 1.0 GHz grade's end at most 140 um away.

Targets
~~~~~~~

The derivative must meet the 1.0 GHz grade's sign-off limits, in the
``func`` and ``shift`` modes at SS, TT and FF, with the outline goal of
26,100 um2 and the planted faults, the floorplan fault built with the
derivative's settings; the flow's final reading of setup at SS and hold at
SS and FF at least 0 ps and within 10 ps of sign-off over the 100 worst
ends; no overflow on the first global route; a static drop of at most 3%
on each rail with the SRAMs at 2 mW; the scan chains shifted through; the
slices within one row and two sites of their slots; the spares within their
reach; the port registers within 30 ps of the mean clock arrival; and
6,960 cycles for the workload's CTUs. Its figures are recorded in the
sign-off's run table like the grades'. Its power at TT, hold buffers by
class, clock skew and mean arrival, scan wire length, cells and area, the
tightest gcells and the worst paths are stated beside the 1.0 GHz grade's
in the integration notes.
