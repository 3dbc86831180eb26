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

Each corner was timed in a session of its own. Through the model, the
parent's clocks are propagated with ideal clock wires, so the model's own
tree delays count. The flat figures come from the routed database with its
extraction at that corner and the views' constraints, with every input
delay set to 0 at the clock port. Figures count from the clock edge at the
block's clock pin. Each is the worst of the group (ps).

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
     - 25.2 / 206.2
     - 1.6 / 168.5
     - -14.2 / 149.2
     - -30.2 / 123.2
   * - ``src_tready``
     - late / early out
     - 482.4 / 406.7
     - 474.9 / 354.3
     - 270.1 / 229.8
     - 267.7 / 201.1
   * - ``req_``
     - setup / hold
     - 223.1 / 194.7
     - 173.6 / 157.5
     - 113.5 / 132.9
     - 84.0 / 106.8
   * - ``req_``
     - late / early out
     - 670.0 / 385.6
     - 684.1 / 334.8
     - 356.5 / 214.1
     - 362.0 / 187.5
   * - ``res_``
     - setup / hold
     - 213.2 / 214.5
     - 169.3 / 177.7
     - 84.4 / 148.6
     - 62.1 / 122.2
   * - ``res_ready``
     - late / early out
     - 608.4 / 423.5
     - 610.6 / 370.5
     - 319.5 / 232.3
     - 321.4 / 204.1
   * - ``tree_``
     - setup / hold
     - 198.4 / 211.4
     - 188.9 / 173.3
     - 95.6 / 144.7
     - 69.8 / 117.9
   * - ``tree_``
     - late / early out
     - 546.1 / 373.0
     - 547.1 / 323.6
     - 295.6 / 211.6
     - 296.4 / 184.6
   * - ``reg_``
     - setup / hold
     - 274.6 / 104.3
     - 262.5 / 114.8
     - 117.9 / 78.2
     - 110.1 / 84.0
   * - ``reg_``
     - late / early out
     - 604.1 / 308.1
     - 632.9 / 276.3
     - 314.2 / 167.2
     - 327.6 / 149.2
   * - ``scan_in``
     - setup / hold
     - 143.7 / 220.8
     - 147.2 / 182.1
     - 61.1 / 154.3
     - 61.5 / 127.1
   * - ``scan_out``
     - late / early out
     - 533.9 / 339.5
     - 531.1 / 292.1
     - 297.3 / 183.5
     - 300.0 / 160.3
   * - ``rst_n``
     - setup
     - -183.6
     - 9.7
     - -112.4
     - -7.4

Differences above 5 ps
----------------------

Every group differs by more than 5 ps, so the check fails. These are the
causes as far as they were found:

* Ideal against propagated clocks. With ideal parent clocks the model's
  tree delays are not counted, and every figure moves by about the clock
  insertion delay (SS ``tree_tdata[0]`` out 136 ps against 425 ps flat, and
  a hold need of -125 ps against +154 ps). The check therefore propagates
  the parent's clocks.
* The clock slew at the block's clock pin. The parent's clock net has no
  tree, so ``clk`` reaches the block with a slew of 218 ps at SS (53 ps on
  ``reg_clk``) where the flat timing has 0. The model indexes its clock
  arcs by that slew, which moves every figure by tens of ps. The check's
  third column (flat timing with the parent's slews and loads) applies that
  slew at the clock port, but then the flat tree sees it at its root, so
  neither column is a like-for-like match yet.
* The early side is later in the model than in the flat layout by 18 to
  53 ps (early outputs), and the hold needs of the ``clk`` inputs are
  larger by 26 to 39 ps, at both corners. The ``reg_`` inputs go the other
  way, with hold needs 6 to 11 ps smaller in the model. The late side agrees within about 30 ps. A model whose
  early outputs come later than the layout's is optimistic for hold at the
  parent. This is the largest difference left and its cause was not found
  within this run.
* ``rst_n`` setup. The constraints bound ``rst_n`` by a maximum delay that
  ignores clock latency. The model gives the port a setup arc that takes
  the tree's delay as credit (-184 ps at SS against +10 ps flat), and the
  writer warned that it leaves out exceptions (``write_timing_model leaves
  out path exceptions with -through or -to``).
* Driving cell and boundary load. The parent's ``DFFHQx4`` brings 35 to
  45 ps of slew to the inputs and each output sees about 6 fF where the
  views' constraints give 4 fF and no slew. This moves the flat figures by
  up to 40 ps between the second and third columns of the check's output.

Not checked
-----------

The parent was not routed, so pin access to the abstract's pins and routing
over the block were not tried. The SPEF views, ``kpse.v`` and ``kpse.sdc``
were not read. Scan-shift timing, with ``scan_en`` at 1, was not timed, and
``scan_en`` itself has no figure in functional mode. The abstract's M8 and
M9 obstructions cover the whole block, including its own M9 supply pins,
which the parent grid reached with V9 cuts regardless.
