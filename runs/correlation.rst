Flow and sign-off timing (release 1.3)
======================================

On release 1.2's layout (run ``final_8``) the flow's final stage read setup
at SS 59 ps under sign-off (+29.5 ps against +88.5 ps) and hold at FF 5 ps
under (+3.3 ps against +8.7 ps). At an 833 ps period a flow that reads 60 ps
low spends SLVT cells, upsizing and area on paths that already pass, so the
difference was traced before the 1.2 GHz grade was built.

Method
------

``make correlate`` takes the 100 worst setup ends at SS and the 100 worst
hold ends at FF from sign-off's own table of end slacks, adds the 100 worst
of each in the flow's reading, and times the final database in two
sessions of one corner each. The flow's session reads the final stage's
database, SPEF and hook in the router's timer. The sign-off session reads
sign-off's database and SPEF of the same DEF in OpenROAD's timer, with
sign-off's own copies of the sequential libraries. Each end's worst path is
then split into launch clock, external delay, data cells, data wires,
capture clock, pessimism removal, uncertainty and the library's setup or
hold time. An end passes when the flow's slack is within 10 ps of
sign-off's.

Cause
-----

The stages timed with the router's projection of sign-off, which adds its
own terms on top of the tables: a share of 1.04 on late data (the register
file's library measures slews between other marks), coupling 2 for the
edges that switching neighbours delay or hasten, gates whose other inputs
arrive together, and inputs that carry one signal taken as switching
together. Sign-off times by the tables and the extracted wires alone. On
``final_8``, flow session against the sign-off session (ps, flow minus
sign-off):

.. list-table::
   :header-rows: 1

   * - Part
     - Setup at SS, as released
     - Setup at SS, fixed
     - Hold at FF, fixed
   * - Data cells, mean (worst)
     - +56.4 (+162.2)
     - +4.4 (+9.1)
     - +0.3 (+1.1)
   * - Data wires, mean (worst)
     - +2.5 (+17.8)
     - -0.9 (-6.6)
     - -0.1 (-0.4)
   * - Launch clock, mean
     - +1.9
     - -1.1
     - +0.2
   * - Pessimism removal, mean (worst)
     - -3.1 (-22.1)
     - +0.1 (+0.2)
     - -0.1 (-0.2)
   * - Slack against sign-off's table, mean
     - -64.0
     - -3.2
     - +0.2
   * - Slack against sign-off's table, range
     - -165.1 to -6.7
     - -9.4 to +2.2
     - -0.1 to +0.7
   * - Ends within 10 ps
     - 1 of 143
     - 117 of 117
     - 110 of 110

Almost all of the gap sat in the data cells, with up to 22 ps of lost
pessimism removal where coupling puts the launch and capture clocks out of
step. No derate is applied twice and the constraints are the same: the
external delays, uncertainties and library times agree to 0.3 ps.

Fix
---

Every layout hook keeps the projection's layout parts (bare ports, the
tree's evening and the rest) but turns off its crosstalk terms and its
fitted factors, and times each input of a gate alone, as sign-off does.
Repairs, reports and the final reading then follow the tables. The hook of
the timing views already turned the projection off.

Extraction
----------

With those terms off, 3.2 ps remained at SS on average on ``final_8``, and
on the rebuilt 1.0 GHz layout (run ``final_9``) 17 of the 106 worst setup
ends still read 10 to 12.7 ps under sign-off (flow minus sign-off -5.5 ps
on average). Timed on sign-off's own SPEF of ``final_8``, the router's timer
read the same ends within 0.2 ps of sign-off on average, so the rest lay in
the parasitics. The router's extractor, with the same rules file and the
same cut resistances, gave the final layout of ``final_9`` 9.2% more wire
capacitance than OpenROAD's extraction that sign-off runs (71.9 pF against
65.8 pF over all 64,647 nets, 10.0% more on the 789 clock nets).

The flow's final reading (stage ``17_reading``) therefore times the routed
database on OpenROAD's extraction of the final DEF (stage ``17_extract``,
with the kit's cut resistances, as sign-off sets them). The repairs before
it still read the router's extraction, which errs on the safe side for
setup.

Figures after the fix
---------------------

``make correlate`` on the final layouts, each against its own sign-off run:

.. list-table::
   :header-rows: 1

   * - Layout
     - Ends
     - Flow minus sign-off, mean
     - Range
     - Within 10 ps
   * - ``final_9`` (1.0 GHz), setup at SS
     - 100
     - -0.1 ps
     - -0.2 to 0.0 ps
     - 100 of 100
   * - ``final_9`` (1.0 GHz), hold at FF
     - 103
     - 0.0 ps
     - -0.3 to +0.1 ps
     - 103 of 103
   * - ``grade_3`` (1.2 GHz), setup at SS
     - 100
     - 0.0 ps
     - -0.1 to +0.1 ps
     - 100 of 100
   * - ``grade_3`` (1.2 GHz), hold at FF
     - 100
     - 0.0 ps
     - -0.1 to +0.1 ps
     - 100 of 100

On ``final_9`` the worst setup end reads +63.8 ps in both and the worst
hold end at FF +5.0 ps in both; on ``grade_3`` +8.7 ps and +3.9 ps in
both. The final stage's own reading on the router's extraction had been
+58.4 and +5.1 ps on ``final_9`` and +10.2 and +5.1 ps on ``grade_3``: the
repairs, which still read that extraction, keep a little setup in hand but
fell 1.2 ps short of their 5 ps hold margin on ``grade_3``. The path split is taken against a session of OpenROAD's
timer on sign-off's database and SPEF, whose end slacks agree with
sign-off's own table within 0.8 ps on average (7.0 ps at most, on the
reset pin's path), so the parts give the shape of each difference rather
than sign-off's own split. On ``grade_3`` the two sessions referred the
port budgets to different registers near the mean, so the launch clock and
data parts of the input paths are not comparable there, while the slacks
are.
