Release 1.7: start under HOLD and the reset of both domains
===========================================================

Two faults of release 1.6's RTL decided a CTU's tree with register values
other than the specified ones, on legal input. Both sit in the source and
register crossing logic. Each is now covered by a testbench run that fails
on release 1.6's RTL, and the three builds were laid out again from the
mended RTL and signed off.

HOLD landing as a first beat is taken
-------------------------------------

``src_tready`` is registered from the start condition of the cycle before,
while a first beat in the port registers started only if the start
condition of its own cycle held. A CONTROL.HOLD that reached the main domain
between the two held a beat that ``src_tready`` had let in. ``src_tready``
then stayed low in mid-CTU for as long as HOLD stayed 1, and the CTU took
its snapshot when HOLD cleared, with any LAMBDA written meanwhile.

The HOLD sweep of run ``regs`` (48 boundaries, the HOLD write's
``reg_ack`` 4.5 to 14.5 ns before a CTU's last beat) on release 1.6's RTL::

   HOLD boundary 6: reg_ack 7.464 ns before the last beat of CTU 16; CTU 17 stopped at beat 1, src_tready low for 101 cycles
   ERROR at 62509.501 ns (cycle 62510): CTU 17 tree beat 0: got 00011001e6122400: x=0 y=0 128x128 depth=0 split=QT cost=7777 ctu=17 err=0, expected 00011001e9922400: x=0 y=0 128x128 depth=0 split=QT cost=7833 ctu=17 err=0

Fix (commit 47eb31e): the start allowed for a first beat that is taken
while it is allowed is kept through that cycle, so the beat starts in the
next one. HOLD then acts at the boundary after that CTU. The beat after a
misplaced ``src_tlast`` still waits in the port registers until its CTU can
start. With the fix the sweep saw 30 CTUs held at the boundary and 18 taken
whole, each with its first beat's values.

Both resets with ``rst_n`` released at its minimum
--------------------------------------------------

The main domain took the image of any round once ``rst`` was low. With both
resets asserted together and ``rst_n`` held for its four cycles, the main
domain left reset before the register side's reset had reached ``clk``
(two ``reg_clk`` and two or three ``clk`` edges), copied a round that
carried the old image or power-up contents, and set ``image_valid``;
nothing cleared it when the register reset arrived. The 32 resets of both
domains at the end of run ``reset_main`` on release 1.6's RTL::

   both resets 3: rst_n at 32902.670 ns with CTU 1 at beat 1235, reg_rst_n 2.726 ns later and released 36.098 ns after rst_n
   ERROR at 32911.501 ns (cycle 32912): src_tready high 4.479 ns after rst_n was released, with reg_rst_n still asserted: no register image can have arrived since the reset

With that port check made non-fatal, the waiting CTU was also searched with
the old values (``request 00000902 (x=2 y=0 16x16) does not follow: model
expects (0,0 16x8 d4)``).

Fix (commit cac6287): the main domain takes no image for 24 ``clk`` cycles
after ``rst``, which is at least three ``reg_clk`` periods in either grade,
and clears ``image_valid`` while the register reset is seen on ``clk``. The
crossing still copies the held words only when the synchronized toggle
shows a new round. With the fix all 32 resets gave the waiting CTU the reset
values.

The power-up case (runs ``reset_main`` and ``partial`` now start with
``rst_n`` released after four ``clk`` edges and ``reg_rst_n`` 30 to 60 ns
later) passes on release 1.6's RTL in the testbench, because Verilator
starts every register at 0. It was not confirmed on release 1.6 from random
starts. The reset simulation with the same sequence fails on release 1.6's
synthesized netlist (``FAIL src_tready: X or Z in 40 samples in reset and 19
after it (first at 8.0 ns)``), and passes on its RTL, since an unknown
condition takes no branch in the simulator. ``make reset-xcheck-netlist`` is
therefore now among the own checks of ``make signoff``.

Both faults have planted faults of their own, ``hold_admitted_beat_held``
(fails run ``regs``) and ``image_before_register_reset`` (fails run
``reset_main``), and design review rows H1 and H2. The lockstep comparison
against release 1.5, with the two fixes applied to the release copy,
passed on six runs.

Layout and sign-off
-------------------

The three builds were laid out again from the mended RTL with the flow of
release 1.6 unchanged (layouts built from the files of commit cac6287),
and signed off with ``--record`` at commit 3c6a77d, whose RTL, constraints
and flow are those of cac6287. The bench's 12 runs
take 16.7 s (10.9 s before); ``ctu_cycles`` stays 6,960.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_11``
     - ``final_12``
     - ``grade_5``
     - ``grade_6``
     - ``tall_3``
     - ``tall_4``
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup at SS (ps)
     - +64.5
     - +60.1
     - +5.2
     - +1.8
     - +62.2
     - +61.8
   * - Hold at FF (ps)
     - +5.1
     - +5.0
     - +5.1
     - +5.0
     - +5.0
     - +4.4
   * - Synthesized, placed cells
     - 54,117, 61,217
     - 54,006, 62,026
     - 54,674, 62,676
     - 54,428, 62,380
     - 54,117, 62,287
     - 54,006, 62,432
   * - Power at TT (mW)
     - 44.87
     - 44.80
     - 53.41
     - 53.48
     - 44.83
     - 45.08
   * - Clock tree (mW)
     - 3.80
     - 3.76
     - 4.58
     - 4.72
     - 3.65
     - 3.84
   * - Wire length (mm)
     - 439.1
     - 438.6
     - 448.5
     - 443.2
     - 444.2
     - 463.4

The 1.2 GHz grade keeps 1.8 ps of setup at SS, against 5.2 ps in
``grade_5``, on a path from the ``tree_tready`` input into the drain's beat
count. No setting was changed for it. The tall derivative's wire length
grew by 4.3% and its hold at FF came to +4.4 ps (+5.0 ps in ``tall_3``);
neither was traced further. On the 1.0 GHz layout ``make correlate`` put
all 100 setup ends at SS and 101 hold ends at FF within 10 ps of sign-off
(flow minus sign-off -0.2 to +0.1 ps), and the views, their SPEF comparison
(+0.00%) and the views check passed. Continuous integration passed on a
fresh clone of c471dcb with an empty home folder in 17 minutes.

Not run or open
---------------

Release runs from clean checkouts of 1c111fe passed for ``kpse`` and
``kpse_1200`` (SIGNOFF PASS, 30 checks, record 32 of 32, own checks passed,
final DEFs identical to ``final_12`` and ``grade_6``). The tall
derivative's release run was not made. The
metal-only ECO change files still hold for release 1.5's layout
``final_10`` (see the README).
