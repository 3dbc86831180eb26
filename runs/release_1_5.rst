Release 1.5: one extraction after routing
=========================================

Release 1.4's routed steps timed the block on two extractions. The routed
design repair (``15_eco``), the hold repair (``16_hold``), the metal-only ECO
stage, the clock and hold reports of routed stages and the hand-off views
read the router's own extraction, while the final reading and sign-off read
OpenROAD's, with the same rules file. On the 1.0 GHz layout of release 1.4
the two gave 71.858 pF and 65.818 pF of wire capacitance over 64,647 nets
(+9.2%), as ``scripts/spef_total.py`` reads them in release 1.4's release
build::

   spef: build/signoff/kpse/parasitics/SS.spef 64647 nets, 65.818 pF (reference)
   spef: build/pnr/main/16_hold.spef 64647 nets, 71.858 pF

So the hold repair padded the functional ends to 5 ps on one reading and
sign-off kept less on the other: +3.9 ps at FF in the 1.2 GHz grade
(``grade_3``), +4.4 ps in the tall derivative (``tall_1``). The SPEF files
handed to the chip were the router's, and the timing-model sessions read
-2.86 ps and -7.64 ps of hold at FF with no path named.

The change
----------

One procedure, ``extract_routed`` in ``flow/route_common.tcl``, now does
every extraction after detailed routing. It runs ``flow/extract.tcl`` in
OpenROAD, in a session of its own, on the stage's DEF, with the kit's rules
file and the cut resistances of the settings (the values that the final
extraction of release 1.4 set), and reads the SPEF at every corner. Which
extraction each routed step read:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.4
     - Release 1.5
   * - ``14_final``
     - router's extraction of its database
     - OpenROAD's extraction of ``14_final.def``
   * - ``15_eco``, before and after its repair
     - router's (``14_final.spef``, then its own)
     - OpenROAD's (``14_final.spef``, then ``15_eco.def`` extracted)
   * - ``16_hold``, before and after its repair
     - router's (``15_eco.spef``, then its own)
     - OpenROAD's (``15_eco.spef``, then ``16_hold.def`` extracted)
   * - Final reading ``17_reading``
     - OpenROAD's (``17_final.spef``, a separate step)
     - OpenROAD's (``16_hold.spef``; the separate step is gone)
   * - Clock and hold reports of ``14_final`` to ``16_hold``
     - router's
     - OpenROAD's, the stage's SPEF
   * - ECO stage ``flow/eco_metal.tcl``, base and result
     - router's
     - OpenROAD's, of ``base.def`` and ``eco.def``
   * - Views: abstract's constraints, models, SPEF; views check's flat timing
     - router's
     - OpenROAD's, of ``final.def``

The router's extractor now runs nowhere. Nets that a repair adds or moves
are estimated until the extraction after its routing. The model sessions
name their worst setup and hold end between registers, into each output
group and from each input group, with the paths in ``timing_CORNER.rpt``.
``make port-requirements`` writes the requirements that the models carry by
port group, and ``make check-views-spef`` holds the views' SPEF files to
sign-off's own extraction (nets equal, capacitance within 0.5%). Both
scripts were seen to fail on bad inputs (``tests/pnr``).

Nothing else changed: the stages up to ``14_final`` wrote the same DEFs as
in release 1.4 (``14_final.def`` of the 1.0 GHz grade begins 4a8954db in
both), no RTL, testbench, constraint or limit changed, and the hold margin
stays 5 ps.

Runs ``final_10``, ``grade_4`` and ``tall_2``
---------------------------------------------

The three builds were routed again from their release 1.4 placements with
the files of commit 7f60098 (the flow as it stands in release 1.5) and
signed off with ``make signoff SIGNOFF_FLAGS="--record -j 8"``, with
``GRADE=kpse_1200`` and ``GRADE=kpse_tall``; figures recorded at a4c67ba.
The 1.2 GHz run was killed once by the kernel's out-of-memory handler while
three sign-offs, a views run and an equivalence probe shared the machine,
and was run again after the other two sign-offs had finished. Each gave SIGNOFF PASS with its locked limits, the
final reading and the project's own checks::

   SIGNOFF PASS kpse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS kpse_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS kpse_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks passed                               (each of the three)

The hold repair against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``16_hold`` now reads before its repair what sign-off would read, and after
its routing and extraction what the final reading and sign-off read::

   final_10  hold: functional constraints before, fast setup 228.8 hold 1.4 ps, 8 ends under the margin
             hold: 10 cells added (HB1xp67_ASAP7_75t_R 10)
             hold: functional constraints on the new wires, fast setup 228.8 hold 5.0 ps, 0 ends under the margin
   grade_4   hold: functional constraints before, fast setup 133.2 hold 1.3 ps, 25 ends under the margin
             hold: 27 cells added (HB1xp67_ASAP7_75t_R 27)
             hold: functional constraints on the new wires, fast setup 133.2 hold 5.1 ps, 0 ends under the margin
   tall_2    hold: functional constraints before, fast setup 236.5 hold 2.2 ps, 34 ends under the margin
             hold: 34 cells added (HB1xp67_ASAP7_75t_R 34)
             hold: functional constraints on the new wires, fast setup 236.5 hold 5.2 ps, 0 ends under the margin

.. list-table::
   :header-rows: 1

   * - Build
     - Repair's extraction
     - Cells added
     - Repair's reading, SS setup / FF hold
     - Final reading
     - Sign-off
   * - 1.0 GHz, ``final_9`` (1.4)
     - router's
     - 8
     - +58.4 / +5.1 ps
     - +64.4 / +5.0 ps
     - +63.8 / +5.0 ps
   * - 1.0 GHz, ``final_10``
     - OpenROAD's
     - 10
     - +64.4 / +5.0 ps
     - +64.4 / +5.0 ps
     - +63.8 / +5.1 ps
   * - 1.2 GHz, ``grade_3`` (1.4)
     - router's
     - 16
     - +10.2 / +5.1 ps
     - +8.8 / +3.9 ps
     - +8.7 / +3.9 ps
   * - 1.2 GHz, ``grade_4``
     - OpenROAD's
     - 27
     - +8.8 / +5.1 ps
     - +8.8 / +5.1 ps
     - +8.7 / +5.1 ps
   * - Tall, ``tall_1`` (1.4)
     - router's
     - 27
     - +45.7 / +5.0 ps
     - +53.4 / +4.4 ps
     - +53.8 / +4.4 ps
   * - Tall, ``tall_2``
     - OpenROAD's
     - 34
     - +53.4 / +5.2 ps
     - +53.4 / +5.2 ps
     - +53.8 / +5.3 ps

The repair's reading after its own extraction equals the final reading in
every build, and sign-off keeps at least +5.07 ps at FF (5.066, 5.083 and
5.281 ps in ``runs/signoff.csv``). On the router's extraction the repair had
found as many or fewer ends under the margin (8, 16 and 27 against 8, 25
and 34). The added cells cost nothing measurable elsewhere: setup at SS is
unchanged in every build, the 1.2 GHz grade's worst end included (``src_``
inputs, +8.7 ps), so the hold cells on its ``src_tdata`` paths did not reach
that margin. Power moved by under 0.001 mW.

Correlation
~~~~~~~~~~~

``make correlate`` compared the final reading with sign-off's over the 100
worst ends of each kind:

Each run wrote the same verdict::

   final_10   correlation: 100 max ends, sign-off worst 63.8 ps, flow worst 63.8 ps
                flow minus sign-off: mean -0.1 min -0.2 max 0.0 ps
              correlation: 104 min ends, sign-off worst 5.1 ps, flow worst 5.0 ps
                flow minus sign-off: mean -0.0 min -0.3 max 0.1 ps
   grade_4    correlation: 100 max ends, sign-off worst 8.7 ps, flow worst 8.7 ps
                flow minus sign-off: mean -0.0 min -0.1 max 0.1 ps
              correlation: 101 min ends, sign-off worst 5.1 ps, flow worst 5.1 ps
                flow minus sign-off: mean -0.0 min -0.1 max 0.1 ps
   tall_2     correlation: 100 max ends, sign-off worst 53.8 ps, flow worst 54.0 ps
                flow minus sign-off: mean 0.0 min -0.1 max 0.3 ps
              correlation: 102 min ends, sign-off worst 5.3 ps, flow worst 5.2 ps
                flow minus sign-off: mean -0.0 min -0.2 max 0.1 ps
              correlation passed at SS and FF   (each of the three)

So the final reading lies within 0.3 ps of sign-off on every one of these
ends, and the hold repair's own reading, equal to the final reading's worst
figures, within 0.1 ps of sign-off's worst hold at FF. Releases 1.3 and 1.4
gave the same spread for the final reading (within 0.3 ps), but the repair
then read other wires than the final reading.

Views and port requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` wrote each build's views on the new layouts, each timing
model in a session of its own corner, and ``make check-views-spef`` compared
the SPEF files with sign-off's extraction::

   spef: PASS build/pnr/views/kpse_slow.spef 64649 nets, 65.818 pF, +0.00% from the reference (limit 0.50%)
   spef: PASS build/kpse_1200/pnr/views/kpse_slow.spef 65354 nets, 67.496 pF, +0.00% from the reference (limit 0.50%)
   spef: PASS build/kpse_tall/pnr/views/kpse_slow.spef 65670 nets, 72.558 pF, +0.00% from the reference (limit 0.50%)

and the same for the FF files. The first models of the 1.2 GHz grade read
-7.39 ps of hold at FF between two registers of the analysis unit::

   view: fast hold worst between registers, u_analysis.e1_square_q[0][0][22]$_DFF_P_/QN
         to u_analysis.e2_sq_q[0][22]$_DFF_P_/D, slack -7.39 ps

The views' timing hook turned the layout tool's projection of sign-off off,
and with it the setting that times a gate's inputs one by one, so the
session took the two inputs of a full adder that carry one signal as
switching together, which sign-off does not. The same end read +47.1 ps
with ``set_joint_inputs 0`` in the same session, which the hook now sets
(commit e3c000c). This was likely the cause of release 1.3's -7.64 ps too;
that layout was not read again. The models were then written again for all
three builds. Worst hold ends of the fast sessions:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz (``final_10``)
     - 1.2 GHz (``grade_4``)
     - Tall (``tall_2``)
   * - Between registers
     - +5.27 ps, scan hop in ``u_analysis.gen_line``
     - +5.14 ps, scan hop in ``u_analysis.gen_line``
     - +5.38 ps, scan hop in ``u_analysis.gen_partial``
   * - From ``src_``
     - -0.11 ps (``src_tdata[57]``)
     - +5.53 ps
     - +2.15 ps
   * - From ``req_``
     - +15.54 ps
     - +31.64 ps
     - +7.85 ps
   * - From ``res_``
     - -0.82 ps (``res_last``)
     - -3.26 ps (``res_last``)
     - -1.19 ps (``res_data[143]``)
   * - From ``tree_``
     - +24.37 ps
     - +8.54 ps
     - +3.55 ps
   * - From ``reg_``
     - -2.94 ps (``reg_wdata[11]``)
     - -2.86 ps (``reg_wdata[14]``)
     - -2.69 ps (``reg_wdata[1]``)
   * - From ``scan_``
     - +7.14 ps
     - +1.09 ps
     - -1.42 ps (``scan_in[4]``; -4.02 ps at SS)

Every end between registers reads at least +5.1 ps, as sign-off reads them.
Each negative end starts at an input pin, a port buffer and a gate or two
ahead of its register, timed from the port reference with no
driver: it is the block's hold requirement at that pin, which a parent
register clocked at the reference meets with its clock-to-output (at least
26.6 ps at FF for the kit's smallest flip-flop with the early derate). The
integration notes give these by port group (section Port budgets, Hold at
the inputs). ``make port-requirements`` wrote the models' own figures, for
example at FF in the 1.0 GHz grade::

   port requirements: fast src  clk     hold         138.35 ps at src_tdata[57]
   port requirements: fast res  clk     hold         139.14 ps at res_last
   port requirements: fast reg  reg_clk hold          38.53 ps at reg_wdata[11]
   port requirements: fast clk clock tree 119.95 to 178.34 ps

``make views-check`` passed on all three builds. The largest difference
between the model at the parent and the flat layout at the parent's
boundary was 1.6 ps (1.0 GHz, earliest ``scan_`` output at SS), 1.9 ps
(1.2 GHz, earliest ``req_`` output at SS) and 4.0 ps (tall, earliest
``scan_`` output at SS), against the check's 5 ps::

   ports: passed
   views check passed

Figures beside releases 1.3 and 1.4
-----------------------------------

Each cell gives release 1.3 or 1.4's figure, then release 1.5's. Sign-off
figures unless stated; hold buffers from the own hold report, clock figures
from the own clock report on ``16_hold``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, ``final_9`` / ``final_10``
     - 1.2 GHz, ``grade_3`` / ``grade_4``
     - Tall, ``tall_1`` / ``tall_2``
   * - Setup at SS
     - +63.8 / +63.8 ps
     - +8.7 / +8.7 ps
     - +53.8 / +53.8 ps
   * - Hold at SS
     - +21.2 / +23.7 ps
     - +20.4 / +19.3 ps
     - +12.0 / +12.0 ps
   * - Hold at FF
     - +5.0 / +5.1 ps
     - +3.9 / +5.1 ps
     - +4.4 / +5.3 ps
   * - Setup in the shift mode at SS
     - +5.78 / +5.78 ns
     - +5.60 / +5.60 ns
     - +5.20 / +5.20 ns
   * - Hold buffers (port, scan hop, functional)
     - 201 (187, 8, 6) / 203 (187, 10, 6)
     - 348 (207, 12, 129) / 359 (207, 13, 139)
     - 182 (152, 16, 14) / 189 (152, 20, 17)
   * - Cells placed
     - 61,151 / 61,153
     - 61,837 / 61,848
     - 62,066 / 62,073
   * - Standard-cell area
     - 10,629.2 / 10,629.3 um2
     - 10,679.1 / 10,679.7 um2
     - 10,691.8 / 10,692.2 um2
   * - Power at TT (clock)
     - 56.88 / 56.88 mW (7.55)
     - 67.33 / 67.33 mW (8.57)
     - 57.76 / 57.76 mW (8.21)
   * - Static drop, worst rail
     - 1.38% / 1.38%
     - 1.67% / 1.67%
     - 1.51% / 1.51%
   * - ``clk`` skew SS, FF; mean at SS
     - 21.0, 13.3; 297 ps / 20.7, 12.6; 297 ps
     - 32.6, 21.4; 313 ps / 32.5, 22.9; 315 ps
     - 21.0, 16.5; 278 ps / 22.2, 17.7; 279 ps
   * - Farthest port register from the mean, ``clk`` SS, FF
     - 10.1, 7.3 / 10.2, 6.6 ps
     - 18.6 / 17.5, 7.3 ps
     - 7.9, 8.7 / 8.6, 9.3 ps
   * - Tightest gcell after global route repair
     - 104% / 104%
     - unchanged
     - 107% / 107%
   * - Wire capacitance, sign-off's extraction
     - 65.818 / 65.818 pF
     - 67.495 / 67.496 pF
     - 72.557 / 72.558 pF
   * - ``bench_ctu_cycles``
     - 6,960 / 6,960
     - 6,968 / 6,968
     - 6,960 / 6,960

The global routes, the clock trees, the spare cells and everything up to
``14_final`` are those of the earlier runs, so the outline, keep-out, pins,
slices, spare reach, scan chains and global-route figures stand as in
releases 1.3 and 1.4; the own checks passed on each new layout. Only the
hold cells and their routes differ.

Metal-only ECO on the new extraction
------------------------------------

The metal-only ECO stage now extracts the base and the changed layout in
OpenROAD. It was repeated on the 1.0 GHz layout of run ``final_10``
(``build/pnr/final.odb``) with ``make eco ECO_CASE=NAME``, ``make eco-rtl``,
``make eco-equivalence`` and ``signoff run signoff/kpse_eco.toml -D
case=NAME``, for ``satd_truncate``, the case with the most new gates (10),
and for ``select_split``, the timing case, whose RTL patch is empty.

On the base the stage read +64.4 ps of setup at SS and +5.0 ps of hold at
FF, the final reading's figures, where release 1.2's dry runs had read their
base on the router's extraction.

``satd_truncate`` in three attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change files of release 1.2 named buffer nets of that layout's repairs
(``net200`` for ``sum16_flags_q.first``, ``net999`` and ``net883`` for the
two banks' load enables, ``net702`` for ``select_split``). The register
and logic names (``_004097_``, ``_031166_``) are synthesis names and held,
but on the new layout ``net999`` is an inner node of an inverter pair and
``net200`` another signal.

1. The old file as it stood. The stage placed the 10 gates and routed them
   clean, and the base-layer and net checks passed, but ``make
   eco-equivalence`` ended with no answer after 14 minutes::

      Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
      diagnosis: 376 registers have no partner

   The signals were then traced again from the registers' fan-in.
2. ``first`` from ``net125`` (the inverter after ``sum16_flags_q[2]``), bank
   0's enable from ``net5254`` and bank 1's from ``net4368``. The checker
   again gave no answer, after 11.6 minutes, and so did four probes by hand
   on the same netlist: guided by the stages of the base synthesis (8.5
   minutes), by both syntheses' stages (10.3 minutes), with the resets
   named (11 minutes), and against the patched RTL's netlist in place of the
   RTL, which stopped at ``u_satd.block_acc_q[1][24]`` under a guessed
   pairing. The patched RTL's own netlist proved equal to it in 19 s, so the
   checker worked on that reference. Sign-off's own equivalence check
   (``--only equiv,frozen``) named the fault::

      fail registers: 2 of 15667 registers' next states differ from the synthesised netlist:
           u_satd.block_acc_q[1][24], u_satd.block_acc_q[1][2]

   ``net4368`` is a buffer behind the inverter ``rebuffer490``, so it
   carries the complement of bank 1's enable.
3. Bank 1's enable from ``net489`` (``valid & acc_bank_q``, the inverter
   ahead of ``rebuffer490``)::

      Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ... (27 s)

The stage took 78 s on 4 threads and changed 10 spare gates, 27 nets
touched and 17 routed again, with no router violation::

   eco: gates 10 nets_touched 27 nets_rerouted 17 route_rounds 1 drc 0 wiring_faults 0
        base_setup_slack_slow_ps 64.4 base_hold_slack_fast_ps 5.0 setup_slack_slow_ps 64.4 hold_slack_fast_ps 5.0
   nets: PASS every net outside the change keeps its connections
   base layers: PASS 31 layers equal

The four register inputs that the change drives kept +356 to +399 ps of
setup at SS and +76 to +83 ps of hold at FF.

The patched RTL fails the locked testbench, because the change truncates the
SATD that the specification rounds: ``signoff run ... --only
lock,design,bench`` passed 9 of 16 bench items, and each failing run stops
at the first tree beat whose cost differs (for example ``cost=105266``
against ``cost=105329`` in ``test=lambda``). A full sign-off of this case
therefore cannot pass. It was run in full once (``signoff run
signoff/kpse_eco.toml -D case=satd_truncate -j 5``, run
``eco15_satd_truncate``) to show what else it meets::

   PASS  frozen       5 of 5 items passed        cells added, removed, resized, moved: 0; nets rerouted: 30
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed      setup +64.3 ps at SS, hold +5.1 ps at FF
   PASS  drc, lvs, routing, crossings, power, ir, electrical, clocks
   FAIL  bench        9 of 16 items passed
   FAIL  gatesim      10 of 24 items passed
   SIGNOFF FAIL kpse-eco-satd_truncate (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

Coverage, mutants and the gate-level runs fail on the same bench runs
(``test=lambda`` first), and record because an ECO's configuration has no
row in ``runs/signoff.csv`` until a run with ``--record`` writes one. The
first attempt at this run failed its crossing check on 93 crossings that
the ECO configuration did not list, all of them listed in
``signoff/kpse.toml``; release 1.2's dry runs had signed off five checks
only, so this had not shown. The ECO configuration now lists them (commit
574983a).

``select_split``
~~~~~~~~~~~~~~~~

The worst path between registers on the new layout runs from
``u_decide.parent_select_q[0][3]`` through ``rebuffer5247`` (``BUFx3``, 20
loads) to ``pass_own_margin_q[17]`` at +65.9 ps. The eight loads with
126 ps of setup or more moved behind a spare buffer (``spare_c48_buf_0``,
9.0 um from its pins); the stage read the path 13.7 ps better (+66.4 to
+80.1 ps at ``rebuffer5247/Y``) and the moved loads at +90.4 ps or more.
``make eco-equivalence`` proved it in 16 s. Its full sign-off passed
every check but record (``SIGNOFF FAIL kpse-eco-select_split: 29 passed;
failed: record``), since the case had no row in ``runs/signoff.csv``; run
again with ``--record`` (run ``eco15_select_split``) it gave::

   SIGNOFF PASS kpse-eco-select_split: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with 0 cells added, removed, resized or moved and 3 nets rerouted in the
frozen check, setup +63.8 ps at SS (the ``rst_n`` path, which the change
does not touch) and hold +5.1 ps at FF.

Release runs
------------

Three clean checkouts of commit e3c000c, each with an empty build folder of
its own, were built beside the lock on one machine at the same time (run
``release_1_5``), with ``make signoff SIGNOFF_FLAGS="--release -j 7"``,
``make GRADE=kpse_1200 signoff SIGNOFF_FLAGS="--release -j 6"`` and ``make
GRADE=kpse_tall signoff SIGNOFF_FLAGS="--release -j 7"``, each layout at
the default 8 threads. A first attempt from commit 773957e was stopped
after 17 minutes to take the views hook's fix, since the release commit
should carry it; ``make signoff`` does not read that hook, so the layouts
were the same. Each gave SIGNOFF PASS with the release bars, and the flow's
final reading and the project's own checks passed after it, the clock report
on ``16_hold`` included::

  SIGNOFF PASS kpse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kpse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kpse_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  faults       10 of 10 items passed        (each of the three)
  PASS  record       32 of 32 items passed        (each of the three)
  own checks passed                               (each of the three)
  reading: setup_slack_slow_ps 64.4 hold_slack_slow_ps 23.7 setup_slack_fast_ps 228.8 hold_slack_fast_ps 5.0
  reading: setup_slack_slow_ps 8.8 hold_slack_slow_ps 19.4 setup_slack_fast_ps 133.2 hold_slack_fast_ps 5.1
  reading: setup_slack_slow_ps 53.4 hold_slack_slow_ps 11.5 setup_slack_fast_ps 236.5 hold_slack_fast_ps 5.2

Each took 30 to 33 minutes from the empty folder. The final DEFs' SHA-256
sums begin 87dcd6d7 (1.0 GHz), 25925615 (1.2 GHz) and 85889540
(``kpse_tall``), the sums of ``final_10``, ``grade_4`` and ``tall_2``.

Continuous integration (``.ci/run`` with an empty home folder) on a fresh
clone of commit 574983a passed in 9 minutes 18 seconds, while the two ECO
sign-offs below ran beside it: the model tests, the grades' tests, the lock
of the three configurations, the testbench with mutants and coverage,
placement and its checks, equivalence of the placed netlist (exit 0), the
early sign-off and the derivative's placement, with 55 layout-check tests
passed and 1 skipped in each of the two configurations that CI places.
A fresh clone of commit 54a678a, the last of the release notes, passed the
same way in 8 minutes 26 seconds.

What failed or was not run
--------------------------

- The 1.2 GHz grade's first sign-off run was killed by the kernel's
  out-of-memory handler (three sign-offs at 8 threads, a views run and an
  equivalence probe on 48 GB); it was run again with two sign-offs
  finished. A later release attempt was stopped by hand to take the views
  hook's fix (commit e3c000c) and started again.
- The first ``satd_truncate`` change files, as listed above; the
  equivalence checker gave no answer on both wrong netlists, so a wrong
  change costs 11 to 15 minutes before another check names it.
- A full sign-off of ``satd_truncate`` cannot pass, since its patched RTL
  fails the locked testbench; its one full run passed 25 checks.
- ``drain_number`` was not run on the new layout; its change file still
  names nets of release 1.2's layout. No ECO was run on the 1.2 GHz grade or
  on the tall derivative.
- ``make correlate`` was not run on the layouts of release 1.4 other than
  those whose records give it, so the before side of the correlation is
  that of releases 1.3 and 1.4.
- ``make leakage`` was not run on the new layouts; the sign-off's leakage
  at TT is given instead.
- The timing-model sessions of release 1.3's layouts were not read again
  with the fixed hook, so the cause of their -2.86 ps and -7.64 ps rests on
  the reading of the new layouts.
- Release 1.4's layouts were not routed again with the old flow on this
  machine; their figures are those of their records.
