Parent-level reading of the views
=================================

The views of run final_3 (commit 4cdabcd) were read back at a parent level
with ``make views-check``, first as they were handed off and then as written
again from the same database by the corrected write step. The parent holds
``kpse`` as a hard macro from its abstract and Liberty models, with a parent
flip-flop (``DFFHQx4``, LVT) driving each input pin and capturing each
output pin on the port's own clock. The die leaves about 30 um round the
block.

Layout
------

The abstract was read without error or warning, and the block was placed at
30.24 um, 29.97 um on the row and site grid, fixed. Rows are cut under it.
The keep-out (174.15 um, 100.71 um to the block's corner) has a placement
blockage and M1 to M7 blockages in the parent, so neither parent cells nor
the parent grid enter it. The parent grid runs from the M1 and M2 rails to
Pad straps. V9 cuts from those straps land on all 9 VDD and all 9 VSS M9
pins of the block, and the grid's connection check finds every shape of
both nets connected. The parent is placed, not routed.

.. code-block:: text

   parent: PASS block_placed, u_kpse at 30.240 29.970, FIRM, on the site grid 1, inside the core 1
   parent: PASS keepout_cells, 0 parent cells inside the keep-out
   parent: PASS supply_VDD, 9 of 9 M9 pins of the block reached by V9 cuts from the parent's Pad straps
   parent: PASS grid_VDD, connection check of VDD: connected
   parent: PASS keepout_supply, 0 parent supply shapes on M1 to M7 inside the keep-out

The abstract check found all 451 signal pins on their edges, on M4 or M5,
within their shares and in the order of the pin file, and no M1 to M7
obstruction in the keep-out. Its test passes on the views and fails on two
copies made wrong on purpose (``clk`` moved to the east edge, and an M3
obstruction over the whole block).

Port timing
-----------

Each corner was timed in a session of its own. The parent drives each clock
pin of the block from a ``BUFx24`` of its own, with the parent registers on
the port's net, so the block's ``clk`` pin sees a slew of 23 ps at SS and
17 ps at FF (``reg_clk`` 14 ps and 10 ps). The parent applies its own 5%
derates to the block's delay arcs and none to its check arcs. The flat
figures come from the routed database with its extraction at that corner
and the views' constraints, with every input delay set to 0 at the clock
port and with the slews and loads that the parent gives at the boundary,
the clock ports included. Both the models and the flat figures are timed by
the tables and the 5% derates alone, as sign-off times the block. Figures
count from the clock edge at the block's clock pin, the early edge for
setup and early outputs and the late edge for hold and late outputs. Each
is the worst of the group (ps), for the models written again.

.. list-table::
   :header-rows: 1

   * - Group
     - Figure
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - ``src_``
     - setup / hold
     - -24.0 / 144.1
     - -24.3 / 143.9
     - -45.9 / 110.3
     - -46.1 / 110.2
   * - ``src_``
     - late out / early out
     - 461.1 / 389.3
     - 461.8 / 391.0
     - 260.2 / 223.1
     - 261.2 / 224.4
   * - ``req_``
     - setup / hold
     - 125.9 / 103.6
     - 125.8 / 103.3
     - 56.1 / 69.0
     - 56.0 / 69.0
   * - ``req_``
     - late out / early out
     - 567.8 / 384.1
     - 568.8 / 385.6
     - 316.0 / 219.8
     - 316.8 / 221.1
   * - ``res_``
     - setup / hold
     - 96.1 / 147.1
     - 95.8 / 146.7
     - 32.2 / 104.4
     - 32.0 / 104.3
   * - ``res_``
     - late out / early out
     - 523.0 / 439.4
     - 523.8 / 441.1
     - 283.6 / 245.8
     - 284.5 / 247.2
   * - ``tree_``
     - setup / hold
     - 125.1 / 135.2
     - 152.6 / 135.1
     - 48.7 / 98.7
     - 49.4 / 98.7
   * - ``tree_``
     - late out / early out
     - 489.0 / 342.6
     - 489.9 / 344.1
     - 271.8 / 198.4
     - 272.6 / 199.8
   * - ``reg_``
     - setup / hold
     - 112.2 / 81.1
     - 112.3 / 81.0
     - 35.2 / 62.7
     - 35.5 / 62.6
   * - ``reg_``
     - late out / early out
     - 476.7 / 335.3
     - 477.7 / 336.6
     - 248.7 / 184.9
     - 249.6 / 186.1
   * - ``scan_``
     - setup / hold
     - 77.5 / 168.6
     - 77.3 / 168.4
     - 21.7 / 119.2
     - 21.6 / 119.3
   * - ``scan_``
     - late out / early out
     - 498.2 / 354.2
     - 498.7 / 358.4
     - 277.6 / 191.2
     - 278.1 / 195.1

Every figure agrees within 4.4 ps except the setup of ``tree_tready`` at
SS (below). The resets and ``scan_en`` have no figure in either timing.

.. code-block:: text

   ports: slow tree setup 125.1 149.7 152.6
   ports: slow scan early out 354.2 329.3 358.4
   ports: accepted slow 1 figures up to 27.5 ps, bound 30 ps, the model leaves out paths through the carry-to-sum arc of the full adders (FAx1 CON to SN), which the worst path from tree_tready takes, so the model is optimistic here
   ports: passed
   views check passed

Causes and fixes
----------------

The routed database carries the sign-off projection that the layout stages
aimed at: a late-data share of 1.04 and an estimate of crosstalk from the
timing windows. The flat timing applied all of it, and the model writer
applied it to some arcs and not to others. This one cause explains the late
outputs (``req_data[25]`` and ``scan_out[0]`` included), the pessimistic
setup of the ``clk`` inputs and the optimistic hold of the ``reg_clk``
inputs. Sign-off times with plain tables and 5% derates, so the write step
and the flat timing now end the projection through the ``plain_timing``
hook before they time anything. The check fails if the log of either lacks
that hook.

.. list-table::
   :header-rows: 1

   * - Port and figure at SS (ps)
     - Model before
     - Flat before
     - Model now
     - Flat now
   * - ``res_data[96]`` setup
     - 126.4
     - 59.8
     - 15.2
     - 14.9
   * - ``reg_wdata[14]`` hold
     - 65.1
     - 86.9
     - 42.3
     - 42.2
   * - ``reg_rdata[2]`` late out
     - 624.7
     - 644.2
     - 469.5
     - 470.5

The plain flat figures were compared with OpenSTA on the same netlist,
SPEF and constraints for three ports at SS. It gave 15.3 ps for the setup of
``res_data[96]``, 153.0 ps for ``tree_tready`` and 40.5 ps for the hold of
``reg_wdata[14]``, within 2 ps of the flat figures.

The model's clock-to-output arcs carry no derate, whether the model is
written with the derates at 1.0 or at 0.95 and 1.05, while its setup and
hold arcs carry the block's own derates. A model written with the derates at
1.0 asked 11 to 56 ps less setup and 12 to 25 ps less hold than the flat
layout, and the parent cannot restore that by derating a check arc. The
models are therefore written with the derates, and the parent derates the
block's delay arcs as any cell's.
With that, the outputs agree within 4.4 ps, the worst being
``scan_out[8]``.

Both resets are now false paths in the views' constraints. Each feeds only
the first stage of its synchronizer inside the block, so it has no clock
relation at the parent. Before, the model writer turned the block's
maximum-delay bound on each reset into a setup arc against the clock
(``rst_n`` -176.9 ps at SS against 18.5 ps flat), which no parent check
needs. The comparison now also fails a port that the model times and the
flat layout does not. This failed as it should on the handed-off views,
whose models still hold those arcs.

The setup of ``tree_tready`` at SS is 27.5 ps smaller in the model than flat
(125.1 ps against 152.6 ps). The worst flat path from ``tree_tready`` runs
through a full adder's ``CON`` output into its ``SN`` output, an arc between
two outputs of one cell, and the model writer leaves such paths out. With
those arcs disabled in the flat timing, ``tree_tready`` needs 124.8 ps, the
model's figure within 0.3 ps, and no other figure moves. At FF the worst
path avoids that arc and the figures agree. The model is optimistic here.
No constraint or setting of the write step was found that keeps these
paths, so the difference is accepted up to 30 ps at SS in the table of known
differences and must be stated in the integration notes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Views
     - Unexplained figures
     - Accepted figures
     - Check
   * - handed off, read by the check before this change
     - 561
     - 193
     - FAIL
   * - handed off, read by the corrected check
     - 1769
     - 0
     - FAIL
   * - written again by the corrected write step
     - 0
     - 1
     - PASS

The handed-off views of run final_3 fail the corrected check, because their
models were written with the projection. You must write the views again
(``make views``) before you hand them on. The abstract, the netlist and the
block's SDC written again are identical to the handed-off ones.

Run final_5
-----------

``make views`` and ``make views-check`` on the layout of run ``final_5``
(the clean checkout of commit 4b1d6b0 that the sign-off passed). The abstract
check first failed here on every keep-out obstruction and on one pin share,
because it took the core as centred in the die, and the rows of this run
start the core 2.97 um up and end it 2.16 um below the top. The views now
carry ``outline.txt`` with the database's core and keep-out, and both the
abstract check and the parent's keep-out read it (the parent's keep-out had
been 0.27 um larger on each side for the same reason). Then:

.. code-block:: text

   lef: 200.016 by 127.44, keep-out 173.556 100.980 to 200.016 127.440
   lef: passed
   parent: PASS supply_VSS, 9 of 9 M9 pins of the block reached by V9 cuts from the parent's Pad straps
   parent: layout in build/views_check, 0 failed
   ports: 1 figures differ by more than 5 ps or are missing
   ports: FAIL slow scan_out[8] early: model 416.4, layout 421.4, difference -5.0

Every port agrees within 5 ps at SS and FF but one, and ``tree_tready``'s
setup lies within its accepted bound. The miss is the early output of
``scan_out[8]`` at SS, 5.0 ps earlier in the model than in the flat timing,
with its late output 4.8 ps earlier, and 4.3 ps on both at FF. The port is
the end of chain 8, whose output buffer stands beside the pin on the north
edge, so the difference lies in the path from the chain's last flip-flop to
that buffer or in the clock to it. That path is long: the register image
flip-flop ``u_regs.send_image_q[64]`` in the west band drives four slew
buffers across the block to the output buffer, with 24 ps of wire delay on
the way at SS. The flat figure is the same with the extraction of the
timing session and with the SPEF that the model was written from (395.8 ps
early and 464.3 ps late at the clock port, without the parent's boundary),
so the extraction is not the cause. Nor is the model's load axis, which
jumps from 2.88 to 23.04 fF on rise and from 5.76 to 46.08 fF on fall: the
flat arrival timed at each of those loads and at the parent's 12.8 fF, with
the derates at 1, departs from a straight line between them by under 1 ps.
Its cause was not found, and the check fails on it. An early output that the model gives too early makes the
parent's hold check pessimistic, not optimistic, so the miss hides no hold
violation at the parent. ``make test-views-check`` passed its five cases on
these views.

Run final_6
-----------

The views of run ``final_6`` (commit 536e531, the layout of release 1.0)
gave the same result: the abstract and the parent's layout pass, and every
port figure agrees within 5 ps or its accepted bound but the early output
of ``scan_out[8]`` at SS, 5.1 ps earlier in the model (416.2 against
421.2 ps).

Run final_7
-----------

The views of run ``final_7`` (commit a1261cc, the layout of release 1.1)
pass the check. The abstract and the parent's layout pass as before, and
every port figure agrees with the flat layout within 5 ps or its accepted
bound. The largest difference is 1.8 ps, the early output of the ``src``
group at SS (399.8 against 401.6 ps). The scan outputs agree within 1.5 ps:
since the scan order stage, each is driven from its chain's last flop
through a chain of buffers (run record *Hold buffers and repair area*), so
the path that gave the 5.1 ps of ``scan_out[8]`` on ``final_6`` is gone. Its
cause on that path was not found. ``make test-views-check`` passed its five
cases on these views::

   ports: slow scan early out 355.0 359.5 356.5
   ports: fast scan early out 205.3 206.5 206.1
   ports: passed
   views check passed

What the check accepts
----------------------

``flow/parent/known_differences.tsv`` lists the accepted differences, each
with a port pattern, corner, figure, bound and cause. It holds one row,
the setup of ``tree_tready`` at SS up to 30 ps. Any other difference over
5 ps, one past its bound, a figure that only one side gives and a model or
flat timing run without the ``plain_timing`` hook fail the check. A new run
whose worst path from another port passes through a full adder's
output-to-output arc fails until its cause is confirmed and a row is added.
``make test-views-check`` moves the early output of ``tree_tdata[49]`` in the
slow model's figures by 20 ps and sees the comparison fail by that amount,
and removes the flat figures of ``tree_tready`` and sees the comparison fail
on the figure that only the model gives.

Not checked
-----------

The parent's registers hang on their clock port with no tree, which only
moves the slews they bring to the block's inputs, and those are applied to
the flat timing too. The parent was not routed, so pin access to the
abstract's pins and routing over the block were not tried. The SPEF views,
``kpse.v`` and ``kpse.sdc`` were not read at the parent. Scan-shift timing,
with ``scan_en`` at 1, was not timed, and ``scan_en`` itself has no figure in
functional mode. The model writer also leaves out the clock-crossing bounds,
which name their clocks with ``-to``. No port figure showed an effect of
that, but no crossing path from a port was looked for. The full-adder arc
was confirmed only for ``tree_tready``. OpenSTA was run on three ports, not
on every port. The abstract's M8 and M9 obstructions cover the whole block,
including its own M9 supply pins, which the parent grid reached with V9 cuts
regardless.
