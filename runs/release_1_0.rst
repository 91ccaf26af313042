Release 1.0
===========

Release 1.0 is commit cb430ee, tagged ``v1.0``. Its release run was ``make signoff`` from a clean clone of that
commit with an empty ``build/``: the flow at 4 threads from synthesis to the GDS, the sign-off command at 8 jobs
and then the project's own checks (``make -k checks``). It took 94 minutes: 11 for the flow and 83 for the sign-off command.

Verdict
-------

The block is **not signed off** at 1.0. The sign-off command ended with::

    SIGNOFF FAIL smb_extractor (not signed off): 23 passed; failed: crossings, record; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The checks in the order they ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 50 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  design       14 of 14 items passed, 119 s
    OPEN  bench        15 of 16 items passed, 258 s
    OPEN  coverage     1 of 2 items passed, 273 s
    PASS  grid         7 of 7 items passed, 278 s
    FAIL  crossings    8 of 10 items passed, 405 s
    PASS  equiv        6 of 6 items passed, 1003 s
    OPEN  mutants      0 of 1 items passed, 1036 s
    OPEN  gatesim      22 of 24 items passed, 1302 s
    PASS  lvs          7 of 7 items passed, 1336 s
    PASS  rtl          6 of 6 items passed, 1392 s
    PASS  macros       19 of 19 items passed, 1398 s
    PASS  power        4 of 4 items passed, 1483 s
    PASS  parasitics   3 of 3 items passed, 1579 s
    PASS  electrical   19 of 19 items passed, 1580 s
    PASS  slack        54 of 54 items passed, 1589 s
    PASS  corners      14 of 14 items passed, 1589 s
    PASS  ir           2 of 2 items passed, 1811 s
    PASS  routing      6 of 6 items passed, 2419 s
    PASS  drc          3 of 3 items passed, 2459 s
    PASS  exceptions   3 of 3 items passed, 4939 s
    PASS  constrained  26 of 26 items passed, 4940 s
    PASS  clocks       24 of 24 items passed, 4941 s
    PASS  sdc          33 of 33 items passed, 4942 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       18 of 20 items passed, 0 s


Three things keep it from a pass:

* The bursts run fails on the RTL and on both netlists: ``s_axis_tready`` stalls at segments of 512 to 1,460
  bytes under sustained traffic (pending). Coverage and mutants cannot run while a run fails (pending), so
  their figures at 1.0 are those of CI at 23d6e9b, before the segment checks: lines 99.2%, branches 98.3%,
  27 of 30 and 19 of 20 mutants.
* Crossings failed in func and bist on one path that no entry listed: since every chain starts on a
  ``core_clk`` flop, the last chain ends on the ``fabric_clk`` flop ``u_ahb_regs.scratch_q[25]``, which drives
  ``scan_out[15]``, a port timed against ``core_clk``. The tester reads that port only in shift mode, where the
  path is timed. Commit 2759e7b lists it with that reason, and ``--only crossings`` on this layout then
  passes. The release commit does not hold the entry, so its verdict stands.
* Record failed on two figures against runs/signoff.csv, which holds those of run B of the fourth pass: cell
  area 23,509 um2 against 24,995 (tolerance 500) and wire length 1.808 m against 1.866 m (tolerance 37 mm). Both
  fell because the hold repair now adds about 23,000 fewer buffers. The figures are refreshed only by a whole
  run with ``--record``, which was not made after this one.
* The items of signoff/pending that are the project's own stay open: global-route overflow (15 tracks on this
  layout) and the two bus stages over their budget.

Figures
-------

Sign-off figures, from ``build/signoff/smb_extractor/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Setup slack, func and bist, slow / typical / fast corner
     - +11.7 / +110.5 / +151.6 ps
   * - Hold slack, every mode, slow / typical / fast corner
     - +26.8 / +15.3 / +6.8 ps
   * - Setup slack, shift mode, slow corner
     - +2,063 ps
   * - Power (sustained workload, slow corner)
     - 303.48 mW, of which 235.17 mW in the macros
   * - Static IR drop
     - 2.18% (15.27 mV)
   * - Die, core, utilization
     - 88,200 um2 (420 x 210 um), 86,747 um2, 65.1%
   * - Cells: synthesized, placed with fill excluded
     - 118,766, 154,342
   * - Wire length
     - 1.808 m, M6 the longest layer at 0.443 m
   * - Timed endpoints
     - 186,177, of which 1,571 under exceptions

Flow figures of the same layout (stage logs, 4 threads): placed setup +14.5 ps with TNS 0, +10.9 ps after the
tree, +10.4 ps after the ECO, flow hold +10.3 ps in every mode, 15 tracks of global-route overflow, no router
violation after detailed routing or the ECO, and 15,061 hold buffers (6,581, 4,522, 3,152 and 806 in the four
repairs).

Project checks
--------------

``make signoff`` stops after the sign-off command when that fails, because the recipe's shell runs with
``-e``, so the project's checks did not run in the release run (mended after the release in c707a31).
``make -k checks`` was therefore run by hand in the same clone right after it, on the same build (406 s):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the release layout
     - Bad input
   * - ``scan-sim``
     - 16 chains flushed
     - broken chain caught
   * - ``reset-sim-rtl``, ``reset-sim``
     - no control output unknown after reset
     - missing reset term caught
   * - ``slvt-share``
     - 22.88% of 154,342 cells, utilization 65.1%
     - all-SLVT layout caught
   * - ``equivalence-case``
     - EQUIVALENT, exit 0
     - inverted port caught
   * - ``ir-groups``
     - **FAIL**: every group 3.03% on VDD and 3.47% on VSS, at the standard cells at (109, 13) um between the flow
       context and the ingress buffer, 1.2 mV at the macros
     - hot macros caught
   * - ``timing-model``
     - pass at the slow, typical and fast corners
     - fast model against the slow layout caught (1,849 figures)
   * - ``bist-map``
     - 34 macros with the interface document's number, group and pass bit
     - swapped macros caught
   * - ``bus-report``
     - **FAIL** on two buses: record 222.9 ps and BIST 290.2 ps against the 177 ps stage budget
     - 1 ps budget and the record bus off its layers caught

The ``ir-groups`` drop is the same in every group and lies in the standard cells, so it is no BIST load. Its
figure moves with the placement: 3.04% on R0 and 2.86% on R1 of the fifth pass, and 2.45% on the layout after
the copy-channel change. Sign-off's own IR check reads 2.18% on the release layout.

Hand-off list
-------------

``make views`` wrote, under ``build/smb_extractor/views/``: the merged GDS, the LEF abstract (obstructions on M1
to M7, VDD and VSS pins on M8 and M9), the netlist and the netlist with supplies, SPEF at the slow, typical and
fast corners, the SDC of each mode, the Liberty timing model at the slow, typical and fast corners, the pin file
and the BIST macro map. doc/integration.rst names each view and its generator.

Open at release
---------------

Every open item with its figure is in the README and in signoff/pending at cb430ee. Work after the release is
listed in the README with the commits that carry it.
