Parent-level reading of the views
=================================

The views of run final_3 (commit 4cdabcd) were read back at a parent level
with ``make views-check``. The parent holds ``kpse`` as a hard macro from
its abstract and Liberty models, with a parent flip-flop (``DFFHQx4``, LVT)
driving each input pin and capturing each output pin on the port's own
clock. The die leaves about 30 um round the block.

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
17 ps at FF (``reg_clk`` 14 ps and 10 ps). The flat figures come from the
routed database with its extraction at that corner and the views'
constraints, with every input delay set to 0 at the clock port and with the
slews and loads that the parent gives at the boundary, the clock ports
included. Figures count from the clock edge at the block's clock pin, the
early edge for setup and early outputs and the late edge for hold and late
outputs. Each is the worst of the group (ps).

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
     - 32.0 / 165.8
     - 6.7 / 164.9
     - -17.1 / 121.8
     - -28.5 / 121.5
   * - ``src_``
     - late out / early out
     - 480.9 / 364.9
     - 490.3 / 365.3
     - 270.6 / 206.9
     - 275.0 / 207.1
   * - ``req_``
     - setup / hold
     - 229.7 / 154.4
     - 178.1 / 153.9
     - 110.4 / 105.6
     - 87.0 / 106.2
   * - ``req_``
     - late out / early out
     - 677.6 / 344.8
     - 692.5 / 344.8
     - 361.3 / 191.9
     - 370.0 / 191.7
   * - ``res_``
     - setup / hold
     - 220.1 / 174.3
     - 174.6 / 174.0
     - 81.6 / 121.2
     - 63.8 / 120.7
   * - ``res_``
     - late out / early out
     - 613.2 / 380.9
     - 623.5 / 381.3
     - 322.5 / 209.3
     - 328.1 / 209.6
   * - ``tree_``
     - setup / hold
     - 205.1 / 171.2
     - 192.3 / 171.3
     - 92.6 / 117.3
     - 71.6 / 117.7
   * - ``tree_``
     - late out / early out
     - 547.8 / 332.7
     - 559.8 / 333.3
     - 297.4 / 189.6
     - 303.4 / 190.0
   * - ``reg_``
     - setup / hold
     - 278.6 / 91.5
     - 278.8 / 110.9
     - 119.6 / 68.6
     - 118.2 / 81.9
   * - ``reg_``
     - late out / early out
     - 624.6 / 284.9
     - 644.2 / 285.3
     - 323.4 / 153.4
     - 333.3 / 153.6
   * - ``scan_``
     - setup / hold
     - 148.1 / 180.5
     - 153.8 / 178.7
     - 63.1 / 126.9
     - 66.0 / 126.6
   * - ``scan_``
     - late out / early out
     - 534.7 / 314.8
     - 541.0 / 317.5
     - 299.1 / 169.0
     - 304.7 / 171.2
   * - ``rst_n``
     - setup
     - -176.9
     - 18.5
     - -115.3
     - -3.4

Differences above 5 ps
----------------------

The check fails: 561 port figures differ by more than 5 ps with no
accepted cause. These are the differences and what was found of each:

* Derates. The model's clock-to-output arcs carry no derate. Writing the
  model again with every derate at 1.0 left those arcs unchanged, while its
  setup arcs moved by 28 ps (``res_data[96]``). The parent now applies its
  own derates (0.95 and 1.05) to the block as to any cell. Before, it set
  them to 1.0 on the block, so the derates were applied nowhere, which put
  the early outputs 15 to 20 ps late and the late outputs up to 49 ps early
  at SS.
* Late outputs, up to 19.5 ps early at SS and 9.9 ps at FF. The flat
  timing applies the sign-off aim that the database carries (a late-data
  share of 1.04). The model's clock-to-output arcs leave the share out.
  With the share set to 1 in the flat session, the late outputs agree
  within 2 ps except ``req_data[25]`` (+16 ps) and ``scan_out[0]``
  (+10 ps). These figures are accepted up to 20 ps at SS and 10 ps at FF.
* ``rst_n`` and ``reg_rst_n`` setup (-195 ps and -105 ps at SS). The
  constraints bound each reset by a maximum delay that ignores clock
  latency, and the model writer leaves out exceptions with ``-to`` or
  ``-through`` and turns the path into a setup arc. The asynchronous reset
  has no setup relation at the parent, and the block bounds it internally,
  so these are accepted.
* Setup of the ``clk`` inputs. The model asks for 3 to 67 ps more than the
  flat layout at SS and up to 36 ps more at FF (``res_data[96]`` 126 ps
  against 60 ps at SS). Part of it comes from the derates and the share,
  which the writer applies to setup arcs (118 ps with them at zero slew,
  90 ps without derates, 78 ps without the share either), but the flat
  layout gives 38 ps with neither, so about 40 ps are left. The worst
  endpoint of ``res_data[96]`` is a register behind a clock gate, and the
  remainder is close to the gate's delay on the capture clock, but this was
  not proven. These figures are pessimistic and fail the check.
* Hold of the ``reg_clk`` inputs, 18 to 22 ps smaller in the model at SS
  and 12 to 15 ps at FF. The cause was not found. The model is optimistic
  here, so these fail the check.

The ``clk`` input hold needs and the early outputs agree within 3 ps at
both corners.

What the check accepts
----------------------

``flow/parent/known_differences.tsv`` lists the accepted differences, each
with a port pattern, corner, figure, bound and cause. A difference is
accepted only up to its bound. Any other difference over 5 ps, or one past
its bound, fails the check. ``make test-views-check`` moves the early
output of ``tree_tdata[49]`` in the slow model's figures by 20 ps and sees
the comparison fail.

Not checked
-----------

The parent's registers hang on their clock port with no tree, which only
moves the slews they bring to the block's inputs, and those are applied to
the flat timing too. The parent was not routed, so pin access to the abstract's pins and routing
over the block were not tried. The SPEF views, ``kpse.v`` and ``kpse.sdc``
were not read. Scan-shift timing, with ``scan_en`` at 1, was not timed, and
``scan_en`` itself has no figure in functional mode. The abstract's M8 and
M9 obstructions cover the whole block, including its own M9 supply pins,
which the parent grid reached with V9 cuts regardless.
