Release 1.6: power recovery
===========================

Release 1.5 spent 30.09 mW in standard cells at TT over the workload's
steady window in the 1.0 GHz grade, beside 26.79 mW in the five SRAMs. The
power breakdown (``make power-breakdown``, which reads sign-off's own
``power/instances.tsv`` and ``report.json``) traced where it went, in each of
the three builds of release 1.5 (runs ``final_10``, ``grade_4`` and
``tall_2``, rebuilt from c2ad59f with final DEFs identical to the recorded
ones and judged by sign-off's power check alone):

.. list-table::
   :header-rows: 1

   * - Build
     - Standard cells (mW)
     - Sequential
     - Clock tree
     - Combinational
     - SRAMs
     - Total
   * - ``kpse`` (``final_10``)
     - 30.09
     - 18.27
     - 7.55
     - 4.28
     - 26.79
     - 56.88
   * - ``kpse_1200`` (``grade_4``)
     - 35.33
     - 21.64
     - 8.57
     - 5.12
     - 32.00
     - 67.33
   * - ``kpse_tall`` (``tall_2``)
     - 30.97
     - 18.41
     - 8.21
     - 4.35
     - 26.79
     - 57.76

Of the 15,667 flip-flops of the 1.0 GHz grade, 7,218 had a running clock and
idle data and cost 8.65 mW, 3,033 were gated and idle (0.23 mW) and 5,416
toggled (9.30 mW). A running idle flip-flop cost a median 1.25 uW, a gated
idle one 0.05 uW. Gates stood only in the analysis unit, the accumulators
and the SATD unit (85 in the netlist), so the scheduler kept 3,258
flip-flops clocked while idle, the decision unit 1,144, the drain 553 and
the cost unit 491. The ``clk`` tree had 793 buffers, 678 of them BUFx12f,
and took 7.38 mW. The SRAMs' part is almost all their clock pins' energy,
which the models charge on every edge whatever ``ce_in`` is, and the 2 mW
that the limits add to each.

Clock gating
------------

The plan of the gates was written unit by unit and reviewed, before the RTL
changed, against the specification and the RTL (design review rows C1 to
C5). Each unit's change is a commit of its own whose message gives the line
of the breakdown that is its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason in the breakdown
   * - f1c1da6
     - Analysis unit: 9 gates, 1,828 flip-flops, 7-bit flush register
     - 1,576 of the analysis unit's 4,426 flip-flops clocked while idle
   * - 4be54a0
     - Accumulators: 1 gate, 30 late selection flip-flops
     - 3,521 of the scheduler's 4,826 clocked while idle
   * - 23064f2
     - SATD unit: 6 gates, 495 flip-flops
     - 657 of the SATD unit's 3,856
   * - 98dfc80, 1474450, 0ef072a
     - Prune and evaluators (7 gates), scheduler (16), its five pipelines
       loading every cycle (5)
     - 3,521 of the scheduler's 4,826
   * - f9e8d4e, d1c6390, 77e812e
     - Cost unit (10 gates), drain (10), decision unit (25)
     - 512 of 513, 563 of 563 and 1,166 of 1,167
   * - 38aaa39
     - One gate for each register array (see below)
     - the RTL check of run ``final_11a``

Every gated register keeps its load condition and reset branch, so its value
is the same in every cycle. ``make lockstep`` compared every register with
release 1.5's RTL in every cycle of four bench runs and passed; the reset
simulation found all 148 gate enables known from reset on, on the RTL and
the synthesized netlist. The bench kept 6,960 cycles a CTU.

Run ``final_11a`` was the first sign-off of the gated RTL. It failed two
checks::

   ERROR rtl          0 of 1 items passed, 198 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  faults ... cut_spares_expansion: patch exited with 1: 1 out of 5 hunks FAILED

The decision, drain and cost units and the scheduler wrote five register
arrays from one gate per entry or level. The RTL reading at sign-off keeps
an unpacked array as a memory and maps it to flip-flops only when all its
writes share a clock, so 15 arrays stayed memories. Each array now takes one
gate whose enable is the union of the entries' (``event_take``, ``do_open |
pass_q | abandon_check_q``, ``piece_valid_q``, the drain's push terms and the
slots' refill, push and job terms), and the entries keep their own load
conditions. That took the design from 174 to 148 gates, with the same
14,896 flip-flops gated. The fault patch ``cut_spares_expansion`` was cut
again for the scheduler's moved lines, and still fails the abandon run.

The clock tree
--------------

The tree builder chose its leaf drivers from ``BUFx4``, ``BUFx8`` and
``BUFx12f`` and took the largest for most leaves. In the tall outline it
reached the clock gates earlier than the registers, and padded the branches
below the gates with an extra level and clusters of about six registers:
1,159 buffers against 774 at the tree stage of the 1.0 GHz grade. With the
leaf driver (``BUFx8``) and trunk buffer (``BUFx12f``) given, the builder
built 742 buffers for the tall outline on release 1.5's netlist (SS clock
power at the tree stage 6.1 mW against 8.1 mW). A leaf cluster loads its
driver with at most 48.7 fF in run ``final_11`` (median 11.4 fF). Sizing each
buffer after the tree was built, to the smallest that kept its slew at SS
within 40 ps, was tried on release 1.5's netlist at the tree stage: it
changed 513 of 785 buffers but took the builder's skew from 11 to 71 ps, and
49 ps after the tree repair, so it was not kept. Holding each buffer's delay
within 2 to 4 ps changed only 22 to 27 buffers.

.. list-table:: The ``clk`` tree on the final layout (buffers from the DEF,
   depth from the tree stage, insertion and spread from the project's clock
   report of stage 16_hold, clock power from sign-off at TT)
   :header-rows: 1

   * - Run
     - Buffers
     - BUFx16f / x12f / x8 / x4
     - Depth
     - Mean at SS, FF (ps)
     - Spread at SS, FF (ps)
     - Clock power (mW)
   * - ``final_10``
     - 793
     - 33 / 678 / 63 / 19
     - 8 to 9
     - 296.9, 175.9
     - 20.7, 12.6
     - 7.55
   * - ``final_11``
     - 1,011
     - 38 / 86 / 887 / 0
     - 7 to 8
     - 281.9, 165.7
     - 33.2, 20.7
     - 3.80
   * - ``grade_4``
     - 1,177
     - 73 / 328 / 572 / 204
     - 8 to 9
     - 314.6, 187.2
     - 32.5, 22.9
     - 8.57
   * - ``grade_5``
     - 1,480
     - 132 / 45 / 1,303 / 0
     - 6 to 9
     - 303.0, 182.4
     - 33.4, 21.1
     - 4.58
   * - ``tall_2``
     - 1,176
     - 67 / 540 / 279 / 290
     - 8 to 10
     - 278.7, 165.4
     - 22.2, 17.7
     - 8.21
   * - ``tall_3``
     - 1,477
     - 132 / 37 / 1,308 / 0
     - 6 to 7
     - 285.1, 167.8
     - 38.4, 23.8
     - 3.65

Most leaves now lie below gates that are closed in most cycles, so the
buffer count rose while the clock power halved. The spread at SS grew from
21 to 33 ps in the 1.0 GHz grade and from 22 to 38 ps in the derivative,
and every port register stays within 19 ps of the mean
(the limit is 30 ps). The tall derivative's tree takes 3.65 mW, 3.8% less than the
1.0 GHz grade's 3.80 mW.

Threshold recovery
------------------

Stage ``15_vt`` swaps SLVT cells of the 1.2 GHz grade back to LVT, cell by
cell with the most slack first, wherever every path through the cell keeps
5 ps of setup, and undoes a swap that breaks that or a slew or load margin.
In run ``grade_5`` it found 1,799 SLVT cells, swapped 1,739 and undid 59 on
their slack and 1 on slew. Setup at SS went from +13.3 to +5.2 ps. At SS and
100 C (``make leakage``) the cells' leakage fell as follows:

.. list-table::
   :header-rows: 1

   * - Layout
     - SLVT cells
     - Sequential (mW)
     - Combinational (mW)
     - Cells (mW)
   * - ``grade_4`` (release 1.5)
     - 2,196
     - 0.4084
     - 0.2407
     - 0.6491
   * - ``grade_5``
     - 60
     - 0.4155
     - 0.1463
     - 0.5618

Results
-------

.. list-table:: Standard-cell power at TT in the steady window (``power_mw``
   less ``macro_power_mw``), with its parts
   :header-rows: 1

   * - Build
     - 1.5 (mW)
     - 1.6 (mW)
     - Change
     - Bound of this release
     - Sequential
     - Clock tree
     - Combinational
     - SRAMs, apart
   * - ``kpse``, ``final_11``
     - 30.09
     - 18.08
     - -39.9%
     - 24.07
     - 10.12
     - 3.80
     - 4.16
     - 26.79
   * - ``kpse_1200``, ``grade_5``
     - 35.33
     - 21.41
     - -39.4%
     - 28.26
     - 11.76
     - 4.58
     - 5.07
     - 32.00
   * - ``kpse_tall``, ``tall_3``
     - 30.97
     - 18.04
     - -41.7%
     - 24.78
     - 10.06
     - 3.65
     - 4.33
     - 26.79

The SRAMs' part rests on models that charge every clock edge and on the 2 mW
(2.4 mW at 1.2 GHz) that the limits add to each SRAM, and is an estimate.
In the 1.0 GHz grade the flip-flops now fall into 1,001 with a running clock
and idle data (0.93 mW), 9,260 gated and idle (0.87 mW) and 5,428 toggling
(8.23 mW). The SATD unit's flip-flops toggle in most cycles and keep 7.65 mW.

.. list-table:: Every target, release 1.5 against release 1.6
   :header-rows: 1

   * - Target
     - ``final_10``
     - ``final_11``
     - ``grade_4``
     - ``grade_5``
     - ``tall_2``
     - ``tall_3``
   * - Sign-off
     - PASS
     - PASS, 29 checks
     - PASS
     - PASS, 29 checks
     - PASS
     - PASS, 29 checks
   * - Setup at SS (ps)
     - +63.8
     - +64.5
     - +8.7
     - +5.2
     - +53.8
     - +62.2
   * - Hold at FF, sign-off (ps)
     - +5.1
     - +5.1
     - +5.1
     - +5.1
     - +5.3
     - +5.0
   * - Flow's final reading against sign-off, 100 ends
     - within 0.3 ps
     - setup -0.8 to +0.1, hold -0.1 to +0.1 ps
     - within 0.1 ps
     - setup -0.1 to +0.4, hold -1.1 to +0.1 ps
     - within 0.3 ps
     - setup -0.3 to +0.2, hold -1.0 to 0.0 ps
   * - Bench cycles a CTU
     - 6,960
     - 6,960
     - 6,968
     - 6,968
     - 6,960
     - 6,960
   * - Port registers from the mean, SS (ps)
     - 10.2
     - 16.7
     - 17.5
     - 16.2
     - 8.6
     - 18.7
   * - ``scan_en`` setup in shift (ns)
     - +5.78
     - +5.57
     - +5.60
     - +5.80
     - +5.20
     - +5.52
   * - Starting utilization
     - 53.23%
     - 53.35%
     - 53.36%
     - 53.57%
     - 53.44%
     - 53.55%
   * - Static IR drop, worst rail
     - 1.38%
     - 1.37%
     - 1.67%
     - 1.85%
     - 1.51%
     - 1.46%
   * - Cells placed, standard-cell area (um2)
     - 61,153, 10,629
     - 61,217, 10,668
     - 61,848, 10,680
     - 62,676, 10,811
     - 62,073, 10,692
     - 62,287, 10,761
   * - Scan chains shifted, own checks
     - passed
     - 9 of 9, passed
     - passed
     - 9 of 9, passed
     - passed
     - 9 of 9, passed
   * - Global-route overflow
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

In each build the hold repair's own reading on its new wires (+5.1 ps at
FF) equals the flow's final reading, and the final reading lies within
1.1 ps of sign-off at its 100 worst ends.

The worst setup ends at SS are in the accumulators in both grades: in
``final_11``, ``u_sched.u_accum.select_q[13]`` to ``u_set[13].sq_q[33]``
(+64.5 ps), and in ``grade_5``, ``word_copy_q[0][16]`` to
``u_set[4].sq_q[33]`` (+5.2 ps). The worst hold ends at FF are scan hops
and the analysis unit's sums: ``e3_sq_q[1][21]`` to ``e4_sq_q[1][12]``
(+5.1 ps) in ``final_11``, ``gen_partial[9].entry_q[57]`` to
``gen_partial[11].entry_q[56]/SI`` (+5.1 ps) in ``grade_5``. In ``tall_3``
the worst setup end is ``u_sched.u_prune.funded_q[3]`` to
``u_sched.slot_entry_q[3][35]`` (+62.2 ps) and the worst hold end the input
``reg_wdata[7]`` into ``u_regs.wdata_q[7]`` (+5.0 ps). Excerpt of
sign-off's report of ``final_11``::

   PASS  slack        36 of 36 items passed, 555 s
   PASS  power        4 of 4 items passed, 1287 s
   PASS  rtl          7 of 7 items passed, 1617 s
   PASS  mutants      2 of 2 items passed, 1976 s
   PASS  faults       10 of 10 items passed, 342 s
   SIGNOFF PASS kpse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release runs
------------

The records were committed at 7e39206 (``final_11``, ``grade_5``) and
88a245b (``tall_3``). Clean clones with empty build folders then ran ``make
signoff SIGNOFF_FLAGS="--release -j 7"``: the 1.0 GHz grade at 7e39206, the
1.2 GHz grade and the derivative at 88a245b, two at a time. Each gave
SIGNOFF PASS with 30 checks (record 32 of 32, faults 10 of 10) and the
project's own checks, and each final DEF was identical byte for byte to its
run's (SHA-256 c92086c7..., 8e751808... and cbf07fef...)::

   SIGNOFF PASS kpse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kpse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kpse_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not run or open
---------------

The metal-only ECO change files hold for release 1.5's layout ``final_10`` and were not
tried on these layouts. The clock gates of the SRAMs were not tried.
