Kolkwitzia-PSE interface
========================

This document gives what you see at the ports and registers of ``kpse``. The
search rules that decide which CUs are requested and which tree is sent are in
the specification (sections Search, Pricing and Tree). Every figure a testbench
needs is here or there, once.

Ports
-----

All ports except ``rst_n``, ``reg_rst_n`` and ``scan_*`` are synchronous to
the clock named in the table. Every input is taken into registers at the
next edge, the ready inputs ``tree_tready`` and ``req_ready`` through the
logic that they enable, and every output, each ready included, is a
register output. The 1.2 GHz grade runs ``clk`` at 833 ps with the same
budgets and bounds.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low
   * - ``src_tvalid``, ``src_tready``
     - in, out
     - 1, 1
     - ``clk``
     - Source stream handshake
   * - ``src_tdata``
     - in
     - 80
     - ``clk``
     - Eight 10-bit luma samples
   * - ``src_tuser``
     - in
     - 8
     - ``clk``
     - Valid CTU size, read on the first beat of a CTU
   * - ``src_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a CTU
   * - ``req_valid``, ``req_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Prediction request handshake
   * - ``req_data``
     - out
     - 32
     - ``clk``
     - Prediction request
   * - ``res_valid``, ``res_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Residual handshake
   * - ``res_data``
     - in
     - 192
     - ``clk``
     - Sixteen 11-bit residuals, and the rate on the last beat
   * - ``res_last``
     - in
     - 1
     - ``clk``
     - Last beat of a CU
   * - ``tree_tvalid``, ``tree_tready``
     - out, in
     - 1, 1
     - ``clk``
     - Tree stream handshake
   * - ``tree_tdata``
     - out
     - 64
     - ``clk``
     - One node of the chosen tree
   * - ``tree_tlast``
     - out
     - 1
     - ``clk``
     - Last node of a CTU
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - Register access handshake
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - Register address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 16, 16
     - ``reg_clk``
     - Write and read data
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - ``clk`` (chains 0 to 7), ``reg_clk`` (chain 8)
     - Scan chain data; ``scan_out`` is 0 until the chains are stitched

The streams follow AXI4-Stream: a beat moves in a cycle in which valid and
ready are both high, and valid, once raised, stays high with its data
unchanged until the beat moves. The outputs ``req_valid``, ``tree_tvalid``
and their data keep this rule. The block never waits for a valid before it
raises a ready, and never for a ready before it raises a valid.

Source stream
-------------

A CTU is 128 x 128 luma samples sent in raster order, 16 beats a row and
2,048 beats a CTU. Beat ``b`` carries row ``b / 16`` and samples
``8 * (b % 16)`` to ``8 * (b % 16) + 7`` of it, sample ``i`` of the beat at
``src_tdata[10*i+9:10*i]`` (unsigned). ``src_tlast`` is high on beat 2,047
alone.

On beat 0, ``src_tuser[3:0]`` is the valid width and ``src_tuser[7:4]`` the
valid height of the CTU, each in units of 8 samples less one (``8'hFF`` is a
whole CTU). A CTU at the right or bottom edge of the picture is still sent
as 2,048 beats, padded with any values. ``src_tuser`` is ignored on the
other beats.

The block counts beats. A CTU ends at the beat with ``src_tlast`` or at beat
2,047, whichever comes first. If ``src_tlast`` is high on an earlier beat, or
low on beat 2,047, the CTU is in error: it is not searched, and the block
sends a single error node for it (see Tree stream). The next beat starts a
new CTU in either case, so a misplaced ``src_tlast`` costs one CTU. Note that
the beat after a misplaced ``src_tlast`` is accepted before the block has
seen the error, so it may be taken while ``CONTROL.HOLD`` is 1 or the next
bank is still busy; it is held in the port registers until the CTU can
start, and the CTU takes its snapshot when it starts.

``src_tready`` is low while ``rst_n`` is asserted, while the main domain has
not yet received the register image after a reset, while ``CONTROL.HOLD`` is 1
at a CTU boundary, and while both statistics banks hold CTUs that are not yet
searched, so the beats of a CTU are taken once the search of the CTU two
before it has ended. ``src_tready`` can also drop for one cycle between beats
2,046 and 2,047 while the next CTU cannot start, and between beats 0 and 1
when ``CONTROL.HOLD`` reaches the main domain in the cycle that takes beat 0.

Prediction requests
-------------------

The block sends one request for every CU that it prices, in the order in
which it pops them. The CU's position and size are in units of 8 samples.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - X
     - Left edge of the CU in the CTU, 0 to 15
   * - ``[7:4]``
     - Y
     - Top edge, 0 to 15
   * - ``[10:8]``
     - LOG_W
     - log2 of the width in units of 8 (0 is 8 samples, 4 is 128)
   * - ``[13:11]``
     - LOG_H
     - log2 of the height in units of 8
   * - ``[29:14]``
     - CTU
     - CTU number, counted from 0 after ``rst_n`` and wrapping at 65,536
   * - ``[31:30]``
     - reserved
     - 0

At most 20 requests are outstanding: accepted, with the last residual beat of
the CU not yet accepted. The block raises ``req_valid`` for a 21st only after
a last beat.

Residual link
-------------

Residuals return in request order. A CU of ``W x H`` samples arrives as its
8x8 blocks in raster order, and each block as four beats of two rows:
beat ``k`` of a block holds rows ``2k`` and ``2k+1``. Residual ``i`` of a beat
is at ``res_data[11*i+10:11*i]``, two's complement, with ``i`` 0 to 7 the
first row left to right and 8 to 15 the second. A CU therefore takes
``W * H / 16`` beats. On its last beat ``res_last`` is high and
``res_data[191:176]`` holds the CU's rate (unsigned, in bits). Bits
``[191:176]`` of the other beats are ignored.

The prediction engine must send exactly ``W * H / 16`` beats for each request
and may hold ``res_valid`` low at any time. ``res_ready`` is low only during
reset and when the pricing pipeline is full; a prediction engine that keeps
``res_valid`` high sees it high in steady state.

Tree stream
-----------

For each CTU the block sends the nodes of the chosen coding tree in pre-order
(a node, then the subtrees of its children in the order of the specification,
section Tree), one beat each. The CU's position and size are in units of 8
samples.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - X
     - Left edge of the node, 0 to 15
   * - ``[7:4]``
     - Y
     - Top edge, 0 to 15
   * - ``[10:8]``
     - LOG_W
     - log2 of the width in units of 8
   * - ``[13:11]``
     - LOG_H
     - log2 of the height in units of 8
   * - ``[16:14]``
     - DEPTH
     - Depth in the tree, 0 for the CTU
   * - ``[19:17]``
     - SPLIT
     - 0 none (a coded CU), 1 QT, 2 BT_H, 3 BT_V, 4 TT_H, 5 TT_V
   * - ``[43:20]``
     - COST
     - Best cost of the node's subtree
   * - ``[59:44]``
     - CTU
     - CTU number, as in the requests
   * - ``[60]``
     - ERROR
     - 1 for the error node of a CTU with a misplaced ``src_tlast``
   * - ``[63:61]``
     - reserved
     - 0

``tree_tlast`` is high on the last node of each CTU. The error node of a CTU
has X and Y 0, LOG_W and LOG_H 4, DEPTH 0, SPLIT 0, COST ``24'hFFFFFF``,
ERROR 1 and ``tree_tlast`` 1. Trees leave in CTU order.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``; they
must stay unchanged while ``reg_req`` is high. The block raises ``reg_ack``
once the write is done or ``reg_rdata`` is valid, two to three ``reg_clk``
cycles after it samples ``reg_req`` high. The host then drops ``reg_req``,
and the block drops ``reg_ack`` the cycle after it samples ``reg_req`` low.
``reg_rdata`` is valid while ``reg_ack`` is high and 0 otherwise. During a
write's acknowledge, ``reg_rdata`` holds the addressed register as read after
the write. A new access may start once ``reg_ack`` is low.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - CONTROL
     - RW
     - 0x0000
     - Bit 0 HOLD: while 1, no new CTU is taken at the source. Bits 15:1 read 0.
   * - 0x01
     - STATUS
     - RO
     - 0x0000
     - Bit 0 SYNCED: the main domain holds the register image. Bit 1 ERROR: a
       CTU with a misplaced ``src_tlast`` was seen since ``rst_n``. Bits 15:2
       read 0.
   * - 0x02
     - CTU_COUNT
     - RO
     - 0x0000
     - Trees completed on the tree stream since ``rst_n``, wrapping
   * - 0x03
     - LAMBDA
     - RW
     - 0x0800
     - Lambda in 8.8 fixed point
   * - 0x04
     - FLAT_THRESHOLD
     - RW
     - 0x0010
     - Variance below which a CU is not split
   * - 0x05
     - GAIN_THRESHOLD
     - RW
     - 0x0004
     - Least variance gain for which a split is tried
   * - 0x06
     - DIR_THRESHOLD
     - RW
     - 0x0008
     - Gradient ratio, in sixteenths, below which splits across the weaker
       direction are skipped
   * - 0x07
     - EVAL_BUDGET
     - RW
     - 0x06D6
     - Samples that a CTU may price, in units of 64 (1,750 is 112,000)

A write to EVAL_BUDGET below 0x0100 (16,384 samples) is acknowledged and
leaves the register unchanged, so that the CTU root is always priced. Writes
to read-only and unused addresses are acknowledged and ignored, and reads of
unused addresses return 0. STATUS and CTU_COUNT are copies taken from the
main domain and lag it by up to one transfer round (below).

Register crossing and CTU snapshot
----------------------------------

The register side sends its whole image (CONTROL, LAMBDA, the three
thresholds and EVAL_BUDGET) to the main domain over and over, each transfer
as held data qualified by a synchronized two-phase handshake, and takes
STATUS and CTU_COUNT back in the same round. A round takes at most 8
``reg_clk`` cycles and 6 ``clk`` cycles, and a write may just miss one round,
so a write is in force in the main domain at most 100 ns after ``reg_ack``
rises.

At the first beat of each CTU the main domain copies LAMBDA, the thresholds
and EVAL_BUDGET into a snapshot for that CTU. Every request, price and
decision of the CTU uses its snapshot, so a write in mid-CTU takes effect from
the next CTU, and two CTUs in flight each keep their own values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A register write, and the first beat of a CTU in the same period
     - The CTU takes the values in force in the main domain at its first beat.
       A write whose ``reg_ack`` rose at least 100 ns before that beat is in
       force; a later one may or may not be.
   * - Writes to one register while a transfer is in flight
     - The last value written is sent by the next round; no value is lost.
   * - A read of STATUS or CTU_COUNT while a tree completes
     - The read returns the value before or after the completion.
   * - CONTROL.HOLD set while a CTU is arriving
     - The CTU in progress, whose first beat has been taken, is taken whole
       with the values in force at that beat; HOLD acts at the next CTU
       boundary.
   * - A cost returning for a split that is being abandoned
     - The order is free: candidates of the split that are popped before
       the abandonment takes effect are priced and recorded but cannot
       change the tree (specification, section Abandonment).
   * - Queue read and write of one entry in one cycle
     - The read returns the entry before the write (the queue memory model),
       and the scheduler never relies on a read of an entry written in the
       same cycle.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins. Each passes a
two-flop synchronizer in its own domain, and every register then resets
synchronously. While the synchronized reset of a domain is asserted, that
domain's ports accept nothing: ``src_tready``, ``res_ready``, ``req_valid``
and ``tree_tvalid`` are low under ``rst_n``, and ``reg_ack`` is low under
``reg_rst_n``. Each reset must be held for at least 4 cycles of its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - Drops every CTU in flight in the main domain, with its statistics,
       queue, requests, costs and records, and restarts the CTU count at 0.
       The register file keeps its values. While it is asserted, STATUS and
       CTU_COUNT read 0, one transfer round after the assertion. When the
       reset ends, the main domain takes no register image for 24 ``clk``
       cycles, then waits for a complete image and takes no CTU before it
       has one.
       The prediction engine must be reset with ``rst_n``, because residuals
       for requests issued before the reset would otherwise be taken as
       residuals for new ones.
   * - ``reg_rst_n`` alone
     - Restores every register to its reset value and holds ``reg_ack`` low.
       CTUs already started keep their snapshots. From two to three
       ``reg_clk`` cycles and two to three ``clk`` cycles after the
       assertion, no CTU starts until the first complete round after the
       reset ends, which sends the reset values. Every CTU that starts after
       that round takes them.
   * - Both
     - As both rows above, with ``reg_rst_n`` asserted before ``rst_n`` is
       released. The first CTU waits for the first image after the register
       side's reset, and takes the reset values or values written after the
       reset.

The first cycle after a reset ends may carry an access: a source beat or a
residual beat is accepted as soon as its ready is high, and a register access
whose ``reg_req`` is high in the first ``reg_clk`` cycle after ``reg_rst_n``
is synchronized high is served normally.

Port timing
-----------

Each budget is the delay outside the block, on the input and on the output
side, counted from the mean arrival of the port's clock at the block's
registers. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and every port sees
a 4 fF load. The minimum delay outside is 0 in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode (10 ns)
   * - ``src_*``
     - ``clk``
     - 550 ps
     - 3 ns
   * - ``req_*``, ``res_*``
     - ``clk``
     - 400 ps
     - 3 ns
   * - ``tree_*``
     - ``clk``
     - 450 ps
     - 3 ns
   * - ``reg_*``
     - ``reg_clk``
     - 2.5 ns
     - 3 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 550 ps
     - 3 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 550 ps
     - 3 ns
   * - ``scan_en``
     - ``clk``
     - held at 0, not timed
     - 3 ns
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - 550 ps and 2.5 ns, path bounded to 1 ns and 5 ns
     - 3 ns, path bounded to 10 ns

The reset pins feed only the first stage of their synchronizers, so they have
no hold requirement. The two clocks are asynchronous, and every path between
them is bounded to one period of the capturing clock in place of a setup
check.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Chains 0 to 7
hold the flip-flops of the main domain, chain 8 those of the register domain.
``scan_en`` must be 0 in functional mode. The clock gates pass the clock
while ``scan_en`` is 1.

``scan_en`` drives the scan enable of every flip-flop and the test enable of
every clock gate. It is timed in shift mode against ``clk``, setup and hold,
with 3 ns (30% of the shift period) outside the block, so it must settle
within that budget of the shift clock edge at which it changes. The layout's
repairs time it with the same budget and period.
