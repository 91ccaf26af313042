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

Not checked
-----------

The five buses of the lower pair are not in the table and keep the router's layers. The bus delays were measured
at the slow corner alone, the layouts were not finished to GDS, and the sign-off command was not run on them. The
run used one placement, that of R0.
