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

The 3.2 ps that remain at SS on average lie in the extraction: timed on
sign-off's own SPEF, the router's timer read the same ends within 0.2 ps of
sign-off on average (all 31,677 setup ends within 0.3 ps but for the adder
arcs below), so the flow's extraction gives the cells a little more load
than sign-off's, which sets each via's resistance from the kit's rules.
A few far ends of the analysis unit's and the SATD's adder trees still read
up to 40 ps lower at SS and 20 ps lower at FF in the flow, at slacks above
300 ps and 55 ps; they are not among the worst ends, and the flow errs on
the safe side there.

Figures after the fix
---------------------

Both grades were rebuilt with the fixed hooks; the correlation of their
final layouts is given in the release record of 1.3.
