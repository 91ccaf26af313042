Bus layers
==========

The specification puts four cross-die buses on M6 and M7: the engine command links, the pending compare to
the path table, the record build to the egress buffer and the BIST bus of the path table. Until this run the
router chose their layers. ``flow/bus_layers.tcl`` now finds their nets from the registers that drive them and
holds them to M6 and M7 before the first global route. These runs took the placed and clock-tree database of the
rebuild R0 of the fourth pass (`fifth_pass <fifth_pass.rst>`_, RTL of 0944253, 119,631 cells) and ran global route, detailed route and the ECO again. The last
took 6.5 minutes on 4 threads from the global route to the report.

Attempts
--------

The first attempt held every bus net whose pins span 20 um or more, 2,382 nets. The global route overflowed by
69 tracks with -35.9 ps of setup slack, and the detailed route stopped at 701 violations, most of them over
``u_pairing.g_path[2].u_path.u_macro``, where the write-data and address nets drop onto the M4 pins of the path
table. The worst path ended in such a net (45 fF, 256 ps of slew at ``wd_in[198]``). Extraction refused the
shorts, so the run ended there.

The second attempt left every net that reaches an SRAM pin to the router (1,845 nets). The global route matched
R0 (35 tracks, +16.7 ps), but the detailed route still left 326 violations between the engine row and the path
table (x = 320 to 360 um, y = 100 to 140 um), where the pairing logic sits, and 233 of their 514 markers were on
held nets.

The third attempt, now in the table, holds only the nets of 50 um or more: 8 command-link, 151 path-table write,
451 record and 165 BIST nets, 625 in all. It routed with no violation.

Results
-------

``make bus-report`` on the ECO database of each layout, from ``reports/bus_layers.txt``:

.. list-table::
   :header-rows: 1

   * - Bus
     - On M6 and M7, R0
     - On M6 and M7, held
     - Longest stage, R0 (ps)
     - Longest stage, held (ps)
   * - Engine command links
     - 56.1%
     - 98.8%
     - 135.1
     - 163.8
   * - Pending compare to the path table
     - 41.8%
     - 97.8%
     - 149.5
     - 166.2
   * - Record build to the egress buffer
     - 55.0%
     - 98.8%
     - 234.5
     - 233.9
   * - BIST controller to the path table
     - 44.3%
     - 95.3%
     - 331.9
     - 326.3

The shares are over the same held nets in both layouts. The routed results, from ``make routed-check`` with this
constraints of commit 6c506d7 on both databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - R0
     - Held
   * - Setup, func and bist (ps)
     - 10.2 and 10.4
     - 10.0 and 10.0
   * - Hold, func and bist (ps)
     - 21.6
     - 20.5
   * - Hold, shift (ps)
     - -19.6
     - 3.9
   * - Overflow after global route (tracks)
     - 35
     - 34
   * - Router violations after the ECO
     - 0
     - 0

The R0 layout was repaired against a later scan-input hold bound, so its shift-mode hold is no measure of the
layers. The held layout spends the same setup slack, within 0.4 ps.

Stage delays
------------

The held buses now run almost wholly on M6 and M7, but no longest stage became faster, because none of them is
limited by the layer. The report fails on two of them::

    FAIL  bus_layers  record: longest stage 233.9 ps, over the budget of 177 ps
    FAIL  bus_layers  bist_path: longest stage 326.3 ps, over the budget of 177 ps

The record stage is the select ``u_pairing.record_build``, which reaches the 256 beat multiplexers through five
repeaters over 198 um. The BIST stage is ``u_mbist.a_cmp`` on its way to the compare register of the farthest
path-table macro, through an ``INVx1``, an ``INVx2`` and an ``INVx1`` that take 103, 76 and 118 ps over 49, 60
and 53 um, on a path with 169 ps of slack. The command-link stage holds two hold buffers and an ``INVx1`` over
58 um, with 413 ps of slack. The repairs size these stages for slack alone, since the stage budget is no
constraint of the flow, so they stay weak whatever their layer.

Stage budget
------------

The run R7 makes the budget a constraint of the flow. It took the placed and clock-tree database of R6, rebuilt at
commit 30c55da, and ran global route, detailed route and the ECO again at 4 threads. Before its repairs, the
global-route stage sources ``flow/bus_budget.tcl``, which splits each bus into stages as the bus report does
(``bus_stages`` in ``flow/bus_layers.tcl``) and sets a path delay of 177 ps from every stage driver to its end
pins. The option ``-probe`` keeps the clocked paths running on through those pins. The limit measures exactly what
the report measures, at the same corner and derate. On R6 at global route, with the router's estimates, both gave
195.7 ps for the record stage. The repairs now size and repeat the stages for the limit. A repeated wire takes
0.41 ps/um on M6 and 0.39 ps/um on M7 with the derate (specification, section Cross-die wiring), so 177 ps carry
about 430 um, more than the longest stage of 400 um, and the budget needs no register stage.

The report times only the worst path into each end pin. Over all the stages of R6, the record bus has a longest
stage of 283.9 ps, which the report does not show. It is the select ``u_pairing.record_build`` on its way to the
beat multiplexers through an ``INVx3``, a ``BUFx3``, an ``INVx1``, an ``INVx6`` and a ``BUFx4``, the last two with
36 loads each. On R7 the same tree is built from an ``INVx13``, a ``BUFx12f``, two ``INVx4`` and a ``BUFx12f`` and
takes 135.4 ps.

The first attempt limited all 6,898 stages. Every stage met the budget at global route, but after detailed routing
the dispatcher missed setup by 14.2 ps on a net of 88 um that the repairs had left on an ``INVx6`` and the router
laid on M2 and M4. The ECO brought it only to -9.5 ps. That net is on no bus. The run in the table limits only the
1,591 stages whose pins span 50 um or more (``bus_min_span``, the rule of the layers), since a shorter stage has
little wire. The shorter stages keep their clocked timing alone, and their longest takes 165.9 ps on R7.

``make bus-report`` on R7 after the ECO::

    bus record: 258 paths, longest stage _165793_/Y to _185917_/A2 through 4 repeaters, 173.0 ps over 77.3 um
    PASS  bus_layers  4 buses within 177 ps a stage and on their layers

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - Longest stage, engine command links (ps)
     - 137.5
     - 145.2
   * - Longest stage, pending compare to the path table (ps)
     - 147.0
     - 150.9
   * - Longest stage, record build to the egress buffer (ps)
     - 200.9 (fail)
     - 173.0
   * - Longest stage, BIST bus of the path table (ps)
     - 160.0
     - 151.1
   * - Longest of all record stages, both edges (ps)
     - 283.9
     - 174.2
   * - Setup after the ECO, func and bist (ps)
     - 10.1
     - 10.2
   * - Hold after the ECO, every mode (ps)
     - 10.3
     - 10.1
   * - Overflow after global route (tracks)
     - 24
     - 19
   * - Router violations after routing and after the ECO
     - 0 and 0
     - 0 and 0
   * - Cells after the ECO
     - 168,605
     - 168,206
   * - SLVT share of the cells
     - 24.97%
     - 22.78%
   * - Global-route stage (s)
     - 71
     - 83

The stage figures are those of the bus report, and the longest of all record stages comes from the same path delay
set on every stage of the routed database. Setup, hold and violations are from ``make routed-check``, cells and the
SLVT share from ``make slvt-share``, ``make equivalence`` gives EQUIVALENT on the netlist of R7, and
``make scan-sim`` flushes its 16 chains.

The tightest stage on R7 is the record stage in the report, 174.2 ps over both edges and 2.8 ps under the budget.
It holds three hold buffers and a ``BUFx2`` that drives nearly all of its 77 um of wire. Detailed routing added
13.7 ps to its global-route estimate of 160.5 ps, more than the 10 ps setup margin that the repairs keep on the
limits too. Note that the detailed-route repair and the ECO do not see the limits, so their hold buffers can
lengthen a stage. On R7 they did not take any stage over the budget.

Not checked
-----------

The five buses of the lower pair are not in the table and keep the router's layers. The bus delays were measured
at the slow corner alone, the layouts were not finished to GDS, and the sign-off command was not run on them. The
run used one placement, that of R0.

R7 was judged at the slow corner on one placement, that of R6. It was not finished to GDS, and the sign-off command
was not run on it. The limits were not tried on a new placement, and each one draws a warning in the global-route
log for its start and end pins, which lie inside the logic. ``make bus-report`` reads only a routed stage, because
its extraction needs the routed wires, so the global-route figures above were taken with the router's estimates in
a copy of the report.
