Runs
====

Each row is one run of the flow at full size, with ``ENGINES`` as the RTL sets it. Slack and hold are the
worst of the functional and BIST modes at the slow corner, hold at both corners on extracted wires. Area is
the placed design with its macros, and cells are the synthesized count. A run that decided something has a
record of its own. The testbench rounds are in `bench_first_pass <bench_first_pass.rst>`_.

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

The RTL changed between these runs while its units were being finished, so the cell counts differ. Overflow
is the global router's count of tracks over capacity at the end of its own repair, and the detailed router
closed every layout without a violation but the first two bus-layer attempts. The picture shows the routed layout of R16 after the ECO and is made by ``make picture``. The RTL was frozen at 0944253, and runs/rtl_freeze.rst lists each change since with its reason (`rtl_freeze <rtl_freeze.rst>`_).

.. image:: layout.png
   :width: 100%
