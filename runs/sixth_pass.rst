Sixth pass: floorplan, pins and routing to the last tracks
==========================================================

Every layout here was made outside the checkout with 4 threads, as CI runs, on the synthesized netlist of R6
(129,905 cells), and each was judged at global route before it was routed. Overflow is given as the first
route and the route handed to detailed routing, in tracks over the derated capacity. Setup and hold are the
flow's after the ECO, the worst of func and bist at the slow corner.

* R8 moves the engine row from beside the flow context to start over the middle of the ingress buffer.
* R9 adds the path-table order 0, 2, 1, 3, and R10 the ingress pins under the ingress buffer.
* R11 starts the engine row over the ingress buffer's last pair.
* R12 adds the bus stage limits (`bus_layers <bus_layers.rst>`_, R7) and a full global route after the repair.
* R13 puts the framing pins west of the buffer as first planned, and R14 spreads the VDD and VSS straps of M6
  evenly (neither kept).
* R15 is R12 with the stage limits held in the detailed-route and ECO repairs too.

Where the overflow sat
----------------------

R6 ended global routing with 24 tracks over, each one track on one gcell edge. Seven sat in one gcell column at
x = 171 um, y = 58 to 72 um. The nets there were the read data of engine 0's buffers: the row began at the flow
context, so engine 0's macros stood at x = 113 to 144 um while the placer put its logic at x = 244 to 300 um,
east of the dispatcher's beat ring, next to the pairing unit and the egress buffer that take its records. Their
128 read-data wires and the copy channel's write data crossed the middle of the die. Eight more sat at the foot
and inside the pin edges of the path table, where write-data nets that ``g_path[0]`` shares with ``g_path[2]``
crossed ``g_path[1]`` on M6, the only layer over a macro that runs east to west::

    NET _102027_:  u_pairing.g_path[3].u_path.u_macro/wd_in[59]@356,122 u_pairing.g_path[1].u_path.u_macro/wd_in[59]@267,122 _202005_/Y@323,118
    NET _031414_:  u_pairing.g_path[1].u_path.u_macro/rd_out[218]@267,122 u_pairing.g_path[1].u_path.rd_data[218]$_DFF_P_/D@343,161

Macros 0 and 2 hold the low half of an entry and share its write data and one read multiplexer, and 1 and 3 the
high half, but the row faced 0 with 1 and 2 with 3. The rest sat at the ingress pin row and at pin edges.

Fixes
-----

The engine row now starts over the ingress buffer's last pair, so each engine's pair stands by its logic
(R8, R11). The path macros face by entry half (R9), and no path-table edge overflowed after that. With the
row moved, 13 edges appeared under ingress lane 2 at the pin row: the 595 ingress pins were spread from 14 to
206 um, 40 to 80 um west of the lanes their data bits feed, and those wires ran east along the pin row. The
ingress pins now span the ingress buffer (R10). The first global route of R11 left 1 edge over, but the
incremental update after the repair routes only the touched nets around the others, and the repair's new cells
at the path-table channel mouths raised it to 18. The stage now routes every net again once the repair is
done (R12), which left 3.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow, first and final
     - Placed WNS (ps)
     - Setup, hold after the ECO (ps)
     - Router violations
   * - R6
     - 29, 24
     - +0.8
     - +10.1, +10.3
     - 0
   * - R8, engine row over the middle of the ingress buffer
     - 10, 9
     - +11.9
     - +10.6, +10.2
     - 0
   * - R9, with the path halves facing
     - 19, 19
     - +1.9
     - +9.7, +10.1
     - 0
   * - R10, with the ingress pins under the buffer
     - 9, 8
     - -4.6
     - +10.2, +10.1
     - 0
   * - R11, engine row over the last ingress pair
     - 1, 18
     - +5.2
     - +18.4, +10.2
     - 0
   * - R12, full route after the repair, bus stage limits
     - 1, 3 (15 before the full route)
     - +5.2
     - +10.2, +10.4
     - 0
   * - R13, framing pins west of the buffer (not kept)
     - 8, 8
     - +10.0
     - +10.7, +10.4
     - 0
   * - R14, M6 VDD and VSS spread evenly (not kept)
     - 3, 10
     - +3.8
     -
     -

Sign-off's slack and electrical checks on R8 (``--only slack,electrical``) gave setup +14.1 ps and hold
+9.9 ps in every mode, and no slew, capacitance or fanout miss. The slew miss of R6 (``rebuffer26017/A``, 0.349
ns) was on a 140 um net that the routed repairs had strung with inverters. The flow's own timing saw it at
0.368 ns, and the ECO now runs ``repair_design`` before its timing repair.

Tried and not kept
------------------

All on the repaired database of the run named, global route only:

* 100 rounds instead of 50 on R6: the router ended at round 26 either way, at 29 and 24.
* M2 at 0.40, M3 at 0.30, and M4, M5 and M7 at 0.20 instead of 0.25 on R6: 64 and 53. Cutting M2 moved its
  wires to M4, where the overflow rose from 9 to 27.
* M4 at 0.20 on R8: 6 and 4. M4, M5 and M7 at 0.20 on R9: 14 and 14, all at the pin row, which only the pins
  cured.
* M6 left underated over the macros, with the 0.10 kept over the logic by region adjustments, on R8: 1,510
  edges. The gcells at each macro edge, inside a region and a macro at once, kept 1 track.
* The framing pins (valid, ready, last, user and keep) west of the buffer, R13: 8. The flow context that reads
  the flow ID stands west, but the run gave no gain over R12, and all 595 ingress pins stay under the buffer.
* VDD and VSS straps of M6 spread at half the pitch instead of in pairs, R14: 10. The engine pin edges stayed
  over.

What is left
------------

R12 hands 3 edges to detailed routing, one track over each, and the router closes them with no violation:

.. code-block:: text

    Horizontal capacity:23 usage:24 (171.0000, 57.0000)
    Horizontal capacity:1 usage:2 (237.1200, 77.5200)
    Horizontal capacity:16 usage:17 (303.2400, 112.8600)

The first lies where a pair of core M5 straps (x = 171.42 to 171.73 um) and the M2-M5 via stacks at every rail
straddle a gcell edge in the band west of the engine row. The second is the pin edge of engine 0's upper-half
buffer (an N-oriented macro, pins on the west), under an SRAM-grid M6 strap pair. The third lies below the path
table at x = 303 um. Across runs these sites move with the placement, and the count ranged from 1 to 19 over
this pass. The overflow row stays in signoff/pending with its figure.

Bus stages
----------

With the stage limits in the global-route repair (`bus_layers <bus_layers.rst>`_), ``make bus-report`` on R12
passes three buses and fails the BIST bus::

    bus bist_path: 1072 paths, longest stage u_mbist.a_expect$_SDFF_PP0_/QN to u_pairing.g_path[3].u_path.expect_q$_DFF_P_/D through 6 repeaters, 254.8 ps over 197.0 um
    FAIL  bus_layers  bist_path: longest stage 254.8 ps, over the budget of 177 ps

R15 held the same limits in the detailed-route and ECO repairs too. It changed two hold buffers and left the
stage at 254.8 ps, so that change was taken out again, and the item stays in signoff/pending. The path meets
setup.
