Runs
====

Each row is one run of the flow at full size, with ``ENGINES`` as the RTL sets it. Slack and hold are the
worst of the functional and BIST modes at the slow corner, hold at both corners on extracted wires. Area is
the placed design with its macros, and cells are the synthesized count. A run that decided something has a
record of its own. The testbench rounds are in `bench_first_pass <bench_first_pass.rst>`_. The stalls of the copy
channels at 4 to 10 engines are traced in `spacing_trace <spacing_trace.rst>`_, the READ records without a
FileId at ten engines in `ten_engine_fileid <ten_engine_fileid.rst>`_, the walker's segment ends at a header spacing of two cycles in
`walker_segment_ends <walker_segment_ends.rst>`_, the stalls of the ten-engine bursts run in
`ten_engine_bursts <ten_engine_bursts.rst>`_, and the READ responses at the header spacing of ten engines in
`read_spacing <read_spacing.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `first_synthesis <first_synthesis.rst>`_, ``ENGINES = 8``
     - synthesis
     - -267 (estimate)
     -
     -
     -
     -
     - 57,657
     - 155,817
   * - `first_synthesis <first_synthesis.rst>`_, ``ENGINES = 3``
     - synthesis
     - -211 (estimate)
     -
     -
     -
     -
     - 47,649
     - 103,007
   * - `first_layout <first_layout.rst>`_
     - detailed route
     - -172.5 placed, -179.5 routed
     - -104,319 placed
     - 1.5, shift -59.5
     - 1,914
     - 0
     - 52,038
     - 106,153
   * - `shift_hold <shift_hold.rst>`_, layout constraints
     - detailed route
     - -193.4 placed, -207.0 routed
     - -182,093 placed, -278,320 routed
     - 4.9, shift -15.1
     - 2,266
     - 0
     - 53,439
     - 118,094
   * - `shift_hold <shift_hold.rst>`_, synchronizer exception
     - detailed route, fill, GDS, views, ECO
     - -170.8 placed, -171.0 routed
     - -212,146 routed
     - 6.8, shift 6.8
     - 1,096
     - 0
     - 53,011
     - 113,551
   * - CI trial of commit 73ab6e9
     - detailed route
     - -161.3 placed, -216.5 routed
     - -109,384 placed, -237,499 routed
     - 3.5, shift 3.5
     - 4,444
     - 0
     - 53,475
     - 118,219
   * - `signoff_subset <signoff_subset.rst>`_, commit 2f5045a
     - sign-off timing and layout checks
     - -204.8 routed (sign-off)
     -
     - -3.0 shift, FF
     -
     - 0
     -
     - about 106,000

   * - `signoff_full <signoff_full.rst>`_, whole sign-off run on the layout of bfc8fba
     - every sign-off check
     - -210.4 routed (sign-off)
     - -219,100 (sign-off)
     - 3.2
     -
     - deck: 3,692 markers in 3 rules
     - 23,531 cells
     - 118,180
   * - grid trial, RTL of 73ab6e9 with the new grid, pin-row blockage and M6 derating
     - detailed route
     - -191.7 placed, -199.7 routed
     - -176,330 placed
     -
     - 169
     - 0
     - 53,414
     - 118,219
   * - `second_pass <second_pass.rst>`_, commit ecb74d1
     - detailed route, fill, GDS, ECO
     - -124.9 placed, -55.3 routed
     - -34,483 placed, -10,411 routed
     - 1.8
     - 57
     - 0
     - 54,172
     - 121,759
   * - `signoff_second <signoff_second.rst>`_, layout of ecb74d1
     - sign-off layout and timing checks
     - -45.9 routed (sign-off)
     - -6,140 (sign-off)
     - 4.3
     -
     - deck: pass (160 of 800 windows)
     -
     - 121,759
   * - `second_pass <second_pass.rst>`_, commit cfc96d7, record buffer clocked 30 ps ahead
     - detailed route, fill, GDS
     - -124.9 placed, -8.5 routed
     - -34,483 placed, -599 routed
     - 20.1, shift 9.7
     - 62
     - 0
     - 54,172
     - 121,759
   * - `signoff_second <signoff_second.rst>`_, layout of cfc96d7
     - sign-off timing, structure, crossings, power
     - -9.8 routed (sign-off)
     - -122 (sign-off)
     - 18.2
     -
     -
     -
     - 121,759

   * - `third_pass <third_pass.rst>`_, commit 151b41b, 420 x 210 um, new grid
     - detailed route, fill, GDS
     - -18.9 placed, -22.4 routed
     - -493 placed, -150 routed
     - 20.2, shift -3.5
     - 80
     - 0
     - 54,333
     - 120,795
   * - `third_pass <third_pass.rst>`_, layout of 151b41b
     - sign-off layout, timing, IR and power checks
     - -10.8 routed (sign-off)
     - -54 (sign-off)
     - 5.7
     -
     -
     -
     - 120,795
   * - `third_pass <third_pass.rst>`_, commit 347f65d, crossings held to 70 ps
     - detailed route, fill, GDS
     - -19.3 placed, -8.6 routed
     - -161 placed, -9 routed
     - 20.9, shift 13.7
     - 72
     - 0
     - 54,333
     - 120,795
   * - `third_pass <third_pass.rst>`_, commit 29edb97, copy-channel extra lanes
     - detailed route, fill, GDS
     - -16.0 placed, -29.3 routed
     - -181 placed, -4,653 routed
     - 19.4, shift 15.6
     - 41
     - 0
     -
     - 123,178
   * - `third_pass <third_pass.rst>`_, commit 0944253, 4 threads
     - detailed route, fill, GDS
     - -156.3 placed, +1.6 after the tree, -8.8 routed
     - -41,624 placed, -144 routed
     - 20.5, shift 16.5
     - 45
     - 0
     - 54,310
     - 119,631
   * - `signoff_fourth <signoff_fourth.rst>`_ run A, layout of 0944253
     - whole sign-off run, every mode
     - -8.0 routed (sign-off)
     - -69 (sign-off)
     - 14.7
     -
     - deck: pass (177 of 882 windows)
     -
     - 119,597
   * - `fourth_pass <fourth_pass.rst>`_, commits 7bfec8f and a231780, placement repair to the end, ECO
     - detailed route, ECO, fill, GDS
     - +6.4 placed, +7.4 after the tree, +0.9 routed, +8.7 after the ECO
     - 0 placed, 0 routed
     - 20.1, shift 2.4
     - 57
     - 0
     - 54,628
     - 119,631
   * - `fourth_pass <fourth_pass.rst>`_, layout of 7bfec8f
     - sign-off timing checks
     - +11.0 routed (sign-off)
     - 0 (sign-off)
     - 1.7
     -
     -
     -
     - 119,631
   * - `bus_layers <bus_layers.rst>`_, bus nets of 20 um or more on M6 and M7, R0 placement
     - detailed route, stopped at extraction
     - -35.9 global route
     - -3,053 global route
     - 5.8 global route
     - 69
     - 701
     - 54,628
     - 119,631
   * - `bus_layers <bus_layers.rst>`_, as before without the nets into SRAMs
     - detailed route, stopped at extraction
     - +16.7 global route
     - 0 global route
     - -9.8 global route
     - 35
     - 326
     - 54,628
     - 119,631
   * - `bus_layers <bus_layers.rst>`_, bus nets of 50 um or more on M6 and M7, R0 placement
     - detailed route, ECO
     - +16.8 global route, +8.0 routed, +10.0 after the ECO
     - 0 routed
     - 20.5, shift 3.9
     - 34
     - 0
     - 54,628
     - 119,631
   * - `fifth_pass <fifth_pass.rst>`_ R0, rebuild of 7148ab3
     - detailed route, ECO, fill, GDS
     - +6.4 placed, +10.2 after the ECO
     - 0
     - 21.6 (flow); sign-off -20.4 shift
     - 35
     - 0
     - 54,628
     - 119,631
   * - `fifth_pass <fifth_pass.rst>`_ R1, chains from core_clk, SRAM M6 at 5.4 um
     - detailed route, ECO, fill, GDS
     - +22.1 placed, +5.1 after the ECO
     - 0
     - 20.1 (flow); sign-off +18.0
     - 7
     - 0
     - 54,607
     - 119,631
   * - `fifth_pass <fifth_pass.rst>`_ R2, R1 with an 8 ps hold margin
     - detailed route, ECO, fill, GDS
     - +10.4 after the ECO; sign-off +13.8
     - 0
     - 10.2 (flow); sign-off +9.9
     - 6
     - 0
     - 54,607
     - 119,631
   * - `fifth_pass <fifth_pass.rst>`_ R3, west pin spacing
     - detailed route, ECO, fill, GDS
     - +10.2 placed, +10.8 after the ECO
     - 0
     - 10.2 (flow)
     - 15
     - 0
     - 54,675
     - 119,631
   * - `fifth_pass <fifth_pass.rst>`_ R4, placer with the routing derating (not kept)
     - detailed route, ECO, fill, GDS
     - +6.0 placed, +10.8 after the ECO
     - 0
     - 10.2 (flow)
     - 20
     - 0
     - 54,514
     - 119,631
   * - `fifth_pass <fifth_pass.rst>`_ R5, commit 23d6e9b
     - detailed route, ECO, fill, GDS
     - +15.3 placed, +10.0 after the ECO
     - 0
     - 10.3 (flow)
     - 38
     - 0
     - 54,753
     - 118,587
   * - `release_1_0 <release_1_0.rst>`_, v1.0 (cb430ee), ``make signoff``
     - whole sign-off, then the project's checks
     - +14.5 placed, +10.4 after the ECO; sign-off +11.7
     - 0
     - 10.3 (flow); sign-off +6.8
     - 15
     - 0
     - 54,784
     - 118,766
   * - R6, the copy-channel change (92d42fb)
     - detailed route, ECO, fill, GDS; sign-off checks with ``--only``
     - +0.8 placed, +10.1 after the ECO; sign-off +18.4 ps
     - 0
     - 10.3 (flow); sign-off +9.9 ps
     - 24
     - 0
     - 55,989
     - 129,905
   * - `bus_layers <bus_layers.rst>`_ R7, bus stages of 50 um or more limited to 177 ps, R6 placement
     - detailed route, ECO
     - +13.5 global route, +9.0 routed, +10.2 after the ECO
     - 0
     - 10.1 (flow)
     - 19
     - 0
     - 55,989
     - 129,905
   * - `sixth_pass <sixth_pass.rst>`_ R8, engine row over the middle of the ingress buffer
     - detailed route, ECO; sign-off slack and electrical with ``--only``
     - +11.9 placed, +10.6 after the ECO; sign-off +14.1
     - 0
     - 10.2 (flow); sign-off +9.9
     - 9
     - 0
     - 55,876
     - 129,905
   * - `sixth_pass <sixth_pass.rst>`_ R9 to R11, path halves facing, ingress pins under the buffer, engine row over the last ingress pair
     - detailed route, ECO
     - -4.6 to +5.2 placed, +9.7 to +18.4 after the ECO
     - 0
     - 10.1 to 10.2 (flow)
     - 19, 8, 18
     - 0
     -
     - 129,905
   * - `sixth_pass <sixth_pass.rst>`_ R12, full global route after the repair, bus stage limits
     - detailed route, ECO, fill, GDS; sign-off checks with ``--only``
     - +5.2 placed, +10.2 after the ECO
     - 0
     - 10.4 (flow)
     - 3
     - 0
     - 55,697
     - 129,905
   * - `signoff_sixth <signoff_sixth.rst>`_, a02789b, ``make signoff SIGNOFF_FLAGS=--record``
     - whole sign-off (SIGNOFF PASS, record written), then the project's checks
     - +5.2 placed, +10.2 after the ECO; sign-off +11.9
     - 0
     - 10.4 (flow); sign-off +10.0
     - 3
     - 0
     - 55,697
     - 129,871
   * - `seventh_pass <seventh_pass.rst>`_ R16, bus stage repair in the ECO, untimed full global route in a stage of its own
     - detailed route, ECO, fill, GDS, views, the project's checks
     - +5.2 placed, +12.1 after the ECO
     - 0
     - 10.3 (flow)
     - 0
     - 0
     - 55,697
     - 129,871
   * - `seventh_pass <seventh_pass.rst>`_, ca548d6, ``make signoff SIGNOFF_FLAGS=--record``
     - whole sign-off (SIGNOFF PASS, record written), with the project's checks
     - +5.2 placed, +12.1 after the ECO; sign-off +14.0
     - 0
     - 10.3 (flow); sign-off +9.9
     - 0
     - 0
     - 55,697
     - 129,871
   * - `seventh_pass <seventh_pass.rst>`_, 0a732ed, ``make signoff``
     - whole sign-off (SIGNOFF PASS, record compared, 20 of 20), with the project's checks
     - +5.2 placed, +12.1 after the ECO; sign-off +14.0
     - 0
     - 10.3 (flow); sign-off +9.9
     - 0
     - 0
     - 55,697
     - 129,871
   * - `eighth_pass <eighth_pass.rst>`_, global placement seeds 2 and 3 on the RTL of R16
     - global route
     -
     -
     -
     - 0 and 3
     -
     -
     - 129,871
   * - `eighth_pass <eighth_pass.rst>`_, 536af6e, ``make signoff``
     - whole sign-off (SIGNOFF PASS, record compared, 20 of 20), with the project's checks
     - +5.2 placed, +12.1 after the ECO; sign-off +14.0
     - 0
     - 10.3 (flow); sign-off +9.9
     - 0
     - 0
     - 55,697
     - 129,871
   * - `release_1_1 <release_1_1.rst>`_, 70bf8c4 (``v1.1``), ``make signoff`` and ``signoff run --release``
     - whole sign-off (SIGNOFF PASS, record compared, 20 of 20) with the project's checks, and the release run
     - +5.2 placed, +12.1 after the ECO; sign-off +14.0
     - 0
     - 10.3 (flow); sign-off +9.9
     - 0
     - 0
     - 55,697
     - 129,871
   * - `ninth_pass <ninth_pass.rst>`_, engine row 10 um lower, seeds 1, 2 and 3 (RTL with the path-slot release)
     - global route; seed 1 detailed route
     - -19.3, -17.9, -10.6 (global route)
     -
     -
     - 0, 3 and 0
     - 29 (seed 1)
     -
     -
   * - `ninth_pass <ninth_pass.rst>`_, 11bcb1c, the merged RTL after release 1.1
     - detailed route and the ECO
     - +1.7 placed, +10.4 after the ECO
     - 0
     - 10.2 (flow)
     - 1
     - 0
     -
     - 131,554
   * - `tenth_pass <tenth_pass.rst>`_, a11ab21, the mends at the ports with the walker mend
     - global route, stopped
     - -17.4 placed, -177.1 global route
     - -17,404 global route
     - -16.3 global route
     - 122
     -
     -
     - 166,661
   * - `tenth_pass <tenth_pass.rst>`_, 75598b2 with ad8801a, without the walker mend, ``make signoff``
     - detailed route with one reroute round, ECO, GDS
     - +7.9 placed, -27.3 global route, +10.3 after the ECO
     - 0 after the ECO
     - 9.6 (flow)
     - 38
     - 35, then 0
     -
     - 164,177
   * - `eleventh_pass <eleventh_pass.rst>`_, c3a892f, before the hold limits, ``make signoff``
     - detailed route, ECO, GDS
     - +11.0 after the ECO
     - 0 after the ECO
     - 8.1 (flow)
     - 7
     - 0
     -
     - 157,571
   * - `eleventh_pass <eleventh_pass.rst>`_, 0401edd, ``make signoff --record`` with the clock-pin ECO of 5d4c9a5
     - detailed route with one reroute round, ECO, GDS
     - +2.3 placed, -44.7 global route, +0.2 after the ECO
     - 0 after the ECO
     - 9.4 (flow)
     - 2
     - 42, then 0
     -
     - 156,469
   * - `twelfth_pass <twelfth_pass.rst>`_, c9da2ee, ``make signoff --record`` with the 80-round bus repair of 4121b8b
     - detailed route, ECO, GDS
     - +2.0 placed, -8.9 global route, +10.3 after the ECO
     - 0 after the ECO
     - 8.8 (flow), 6.6 (sign-off)
     - 3
     - 0
     -
     - 160,355
   * - `thirteenth_pass <thirteenth_pass.rst>`_, whole sign-off runs of 0e348ec and f96a87b on the twelfth pass's layout
     - sign-off, no stage ran again
     - +17.9 (sign-off)
     - 0
     - 6.6 (sign-off)
     - 3
     - 0
     -
     - 160,355
   * - `fourteenth_pass <fourteenth_pass.rst>`_, the flow again from the floorplan (routed database byte-identical), whole sign-off run of 288a1a5
     - sign-off
     - +17.9 (sign-off)
     - 0
     - 6.6 (sign-off)
     - 3
     - 0
     -
     - 160,355
   * - `fifteenth_pass <fifteenth_pass.rst>`_, epochs, named counts and turns at the ports, the flow again from synthesis, whole sign-off run of f34f1d2 ended without a verdict
     - sign-off (partial)
     - +9.3 (sign-off slack check)
     - 0
     - 6.0 (sign-off slack check)
     - 40
     - 0
     -
     - 181,427
   * - `sixteenth_pass <sixteenth_pass.rst>`_, cases for the path-flag mutants, the connections' epochs and flags as packed vectors, the flow again from synthesis, whole sign-off run of 6a91f23 with SIGNOFF PASS
     - sign-off (SIGNOFF PASS)
     - +2.4 (sign-off)
     - 0
     - 1.5 (sign-off)
     - 26
     - 0
     -
     - 179,189
   * - `seventeenth_pass <seventeenth_pass.rst>`_, path slots, epochs and held requests mended at the ports, a third copy job at ten engines, the bus repair's flop sizing, the flow again from synthesis, whole sign-off run of 1b6e398 with SIGNOFF PASS
     - sign-off (SIGNOFF PASS)
     - +6.5 (sign-off)
     - 0
     - 6.6 (sign-off)
     - 21
     - 0
     -
     - 192,238

The RTL changed between these runs while its units were being finished, so the cell counts differ. Overflow
is the global router's count of tracks over capacity at the end of its own repair, and the detailed router
closed every layout without a violation but the first two bus-layer attempts. The picture shows the finished layout of the seventeenth pass (1b6e398), drawn by ``make picture`` with the macros labelled and the wires left out. The RTL was frozen at 0944253, and runs/rtl_freeze.rst lists each change since with its reason (`rtl_freeze <rtl_freeze.rst>`_).

.. image:: layout.png
   :width: 100%

Closed items
------------

These items were closed in the passes before release 1.1, in this order, with the commit or record that closed each.

* Specification, interface, microarchitecture, integration and design review documents, and the findings of the reviews with their tests (doc/design_review.rst).
* Full-size RTL of every unit with the wrappers of all macros, at ``ENGINES = 3`` (runs/first_synthesis.rst), frozen at 0944253 and changed since only for the reasons in runs/rtl_freeze.rst.
* 64 bytes a cycle with no stall at segments of 384 to 9,000 bytes: a queued copy job's carry lane is read beside the step before it, and an element on a busy channel takes a deferred window (60afa50, f638505). The bursts run checks it at six fixed sizes and at random ones, and passes on the RTL and in gate-level simulation (R6). Two lost-copy faults that the front-end unit bench found were mended on the way (632e8ad, 9b794ea).
* The workload run writes its message streams first and then cuts them into segments drawn evenly from 384 to 9,000 bytes, so its message mix no longer follows the segment size (59e8b56). Sign-off's power and IR checks on its activity pass on R12 (304.99 mW, 2.20%). Its segments are longer and fewer than before, so the flow context is read and written back less often. Before, each segment was filled with whatever the client could send at that moment, and QUERY_INFO filled the rest. On bench 59e8b56 the run gives 64.00 bytes a cycle and pairs 216 records (210 before) in 5,559 cycles (5,789 before). It sends 87 data segments instead of 388, from 8 connections of 7 to 13 files instead of 37 shorter ones, and 36 of those segments go out short of their drawn size (18 while the run winds down, 13 after the 500-cycle hold and 5 when no stream held a whole segment).
* Reference model and self-checking testbench from the interface document, twelve runs, all passing (``--only bench`` on R6: 16 of 16 items), and the eleven unit benches.
* A READ response cut after its first 32 bytes keeps its record, as the interface document (section Slots and copies) states with its reason, and the slots run checks both sides of the cut (d791f1f, findings 18 and 19).
* The slot table chooses its engine by comparison, so no netlist reads past the three engines (7c16e58).
* Every scan chain starts on a ``core_clk`` flop, so the flow and sign-off time each scan input alike: the shift-mode hold miss on ``scan_in[0]`` (+0.09 ps in the fourth pass, -20.4 ps on R0) is gone (49c1611). The last chain's ``fabric_clk`` flop into ``scan_out[15]`` is listed as a crossing of func and bist, which failed the release run (2759e7b, a88068d).
* The SRAM grid's M6 straps at the core's pitch free the only east-west layer over the macros: global-route overflow fell from 35 to 7 tracks on the same RTL (d86929f, runs/fifth_pass.rst).
* The hold margin is derived from the measured gap to sign-off, 8 ps instead of 20, which took about 23,000 hold buffers out (155,807 cells instead of 179,118 on the same placement, 302.90 mW instead of 303.44 mW) with sign-off hold still positive (d254cb4, ``make hold-offset``).
* The cross-die buses that the specification puts on M6 and M7 are held there by the router (about 99% of their length), and ``make bus-report`` gives their layers and stage delays (runs/bus_layers.rst).
* The repairs before detailed routing hold every stage of the cross-die buses whose pins span 50 um or more to the 177 ps stage budget (runs/bus_layers.rst). On R7, the R6 placement routed again, ``make bus-report`` passes, with the record bus's longest stage at 173.0 ps instead of 200.9 ps.
* The engine row starts over the ingress buffer's last pair, so each engine's buffers stand by its logic, the path-table macros face by entry half, the ingress pins span the ingress buffer, and the global-route stage routes every net again after its repair. Global-route overflow fell from 24 tracks (R6) to 3 (R12), with 0 router violations, setup +11.9 ps and hold +10.0 ps at sign-off (runs/sixth_pass.rst).
* The ECO repairs slew and capacitance on the extracted wires before its timing repair. R6's slew miss on ``rebuffer26017/A`` (0.349 ns) is gone, and sign-off's electrical check passes on R8 and R12.
* The west pins sit at the planned 1.38 um pitch (e377218).
* Hand-off views from ``make views`` (GDS, LEF, netlists, SPEF, SDC per mode, Liberty per corner, pin file, BIST macro map), with the timing model and the BIST map held to the flat layout and the interface document; both checks pass on the release layout and fail on their bad inputs (runs/release_1_0.rst).
* CI runs the flow through the ECO, equivalence, the scan, reset and SLVT checks, the early check, the targets, coverage and mutants in 16.5 to 20.4 minutes (clean checkouts of 23d6e9b and 0ed11a4, the second beside other runs), down from 41.
* Release 1.0 tagged at cb430ee with its release run recorded.
* ``make signoff`` on a clean checkout of a02789b ends with SIGNOFF PASS (runs/signoff_sixth.rst), and CI on the same commit passed in 19.7 minutes.
* The global-route stage saves the repaired placement, and a stage of its own routes every net from it in a fresh session without timing weights: overflow handed to detailed routing fell from 3 tracks (R12) to 0 (R16), with 0 router violations (c338baa, runs/seventh_pass.rst).
* The ECO sizes up the repeaters of any cross-die bus stage over the budget on the extracted wires, and takes out hold buffers only where the hold slack allows. The BIST stage that took 254.8 ps on R12 is gone, and ``make bus-report`` passes on R16 with the longest stages at 143.1, 134.0, 160.6 and 169.4 ps of 177 (ad90aaf).
* ``make timing-model`` passes at every corner on R16 and on the layout of a02789b: the port timing no longer reads ``core_rst_n`` on a path that case analysis cuts at the test-mode reset bypass (1688368).
* ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ca548d6 ends with SIGNOFF PASS, 28 checks passed, setup +14.0 ps and hold +9.9 ps, and every project check passes on the same layout (runs/seventh_pass.rst). CI on a clean checkout of ca548d6 passed in 19.1 minutes.
* ``make signoff`` on a clean checkout of 0a732ed, which compares the figures with the record, ends with SIGNOFF PASS, 29 checks passed and record 20 of 20, and builds R16 again to the byte (runs/seventh_pass.rst, section Whole run of 0a732ed).
* The engine choice is stated, and the compound run checks a compound whose elements tie between engines and one whose later elements wait behind a copy (16, 22 and 24 cycles, reported, since the limits hold without contention). Both latency tables of the specification use one cycle count, under which dispatch takes exactly its 6 cycles and pairing 18 (findings 23 and 24, 7c75bba, runs/eighth_pass.rst).
* ``make signoff`` on a clean checkout of 536af6e ends with SIGNOFF PASS, 29 checks passed with the record compared (20 of 20), setup +14.0 ps and hold +9.9 ps, and every project check passes in the same run (runs/eighth_pass.rst). CI on a clean checkout of 536af6e passed in 22.1 minutes.
