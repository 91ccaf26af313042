smb_extractor integration guide
===============================

smb_extractor is one flat ASAP7 block of 420 x 210 um, clocked at 1.41 GHz on ``core_clk`` and 800 MHz on ``fabric_clk``, with 34 SRAM macros, memory BIST and 16 scan chains. The analyzer chip places four copies of the same GDS, one per monitor port. This guide tells you how to place, supply, clock, reset, test and time a copy. What the block does at its ports and registers is specified in *smb_extractor interface*, and its plan, floorplan and budgets in *smb_extractor specification*.

You build every view with ``make views`` from the final database of the flow (after the timing ECO and fill), and check the timing model and the BIST macro map with ``make timing-model bist-map``. The views are build products under ``build/smb_extractor/views/`` and are not kept in the repository.

Outline and abutment
--------------------

The die is 420 um wide and 210 um high, with the long edge south. The origin is the south-west corner, and the pin orders below hold for the block as drawn (orientation ``N``). A mirrored copy reverses the south-edge order, which the neighbours would then have to follow, so place every copy unmirrored.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Neighbour
   * - South
     - Ingress stream in the reassembly block's output order, ``core_clk`` and ``core_rst_n``, then the record port in the record writer's input order
     - M5
     - The chip's packet channel. The reassembly block abuts, and the record writer lies farther along the channel.
   * - West
     - Scan and test control, ``fabric_clk``, ``fabric_rst_n`` and AHB-Lite
     - M4 and M6, alternating
     - Fabric and test wiring
   * - North, east
     - None
     -
     -

The pin file (``smb_extractor_pins.csv``) gives every signal port with its side, layer, centre and size, west to east along the south edge and south to north along the west edge. It is written from the final DEF, and its generator fails if the DEF breaks the order of ``flow/pins.tcl``, which alone holds the south-edge order. Every pin reaches 0.384 um into the die from its edge. The groups and pitches are planned in *smb_extractor specification*, section Pins, and the pin file gives where they landed.

Keep-outs and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LEF abstract obstructs M1 to M7 over the whole die, so none of your wiring may cross the block below M8. M8 and M9 carry only the block's supply straps, which are its supply pins and run the whole width (M8) and height (M9) of the block. The abstract leaves the gaps between those straps open, because your grid must land on them, so put a routing blockage for signals on M8 and M9 over the block, or route your signals around it. Your own VDD and VSS straps may cross the block on M8 and M9 where they meet the block's straps of the same net.

Supplies and IR drop
--------------------

The block has one supply, VDD at 0.63 V at the slow corner, and its ground VSS. Both are pins on the M8 (horizontal) and M9 (vertical) straps of the block's grid, 1.6 um wide at a pitch of 10 um for each net, with VDD and VSS straps 2.8 um apart. The grid below them is described in *smb_extractor specification*, section Power grid and IR drop.

The block's static IR drop is analysed with each rail fed at its M9 pins, and must stay within 3% of the supply on each rail (18.9 mV at 0.63 V). That 3% is the block's share of the chip's limit. The drop of your grid down to the block's M9 pins adds to it, so your grid must meet its own share at every M9 strap of every copy. The BIST groups run one after the other, and each draws less than the functional worst case, so functional mode sets the block's current.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - func and bist
     - shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - south, centre
     - 709 ps
     - 5.0 ns
     - 21 ps
     - 8 ps
   * - ``fabric_clk``
     - west
     - 1.25 ns
     - 5.0 ns
     - 30 ps
     - 8 ps

The SDC clock names equal the port names. ``core_clk`` and ``fabric_clk`` are asynchronous in functional and BIST mode, and every crossing inside the block is synchronized, so you need no relation between them there. In shift mode you must drive both pins from one 200 MHz source in phase, because the chains cross from one domain to the other and those paths are timed together.

Each clock pin drives only the root buffers of the block's own tree. The tree's insertion delay is given in the timing model as the clock pin's minimum and maximum clock tree path, and your tree builder should balance against it.

Resets
------

Each domain has its own active-low reset. ``core_rst_n`` is asynchronous and is synchronized inside the block. ``fabric_rst_n`` must be asserted and released synchronously to ``fabric_clk``, and it is timed as an AHB input.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it
   * - ``core_rst_n``
     - 7 ``core_clk`` cycles, and 4 ``fabric_clk`` cycles when a register access may be in flight
     - clears the core and its tables, lowers ``s_axis_tready`` and ``rec_valid`` at the third ``core_clk`` edge, and keeps the port closed for a 256-cycle table sweep after release. An AHB access to a core register ends with an ERROR response meanwhile, and the fabric registers keep working.
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - clears the AHB slave and the fabric registers and abandons a core register access in flight. The core keeps running, and the slave takes a transfer in the first cycle after the reset ends.

The resets may be asserted together, in any order. From power-up until the first core reset has taken effect, ``s_axis_tready`` and ``rec_valid`` hold no defined value, so the reassembly block and the record writer must ignore them until the third rising ``core_clk`` edge after ``core_rst_n`` first falls. The full rules, including a write cut by either reset, are in *smb_extractor interface*, sections Resets and AHB registers.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - How you enter it
   * - func
     - 0
     - 0
     - Hold both test pins low and release the resets.
   * - bist
     - 0
     - 0
     - From functional mode, write 1 to ``BIST_CONTROL`` over AHB (section BIST procedure).
   * - shift
     - 1
     - 1
     - Drive both clock pins from one 200 MHz source, then raise both test pins.

``test_mode`` is held at 0 in functional and BIST mode. In test mode ``core_rst_n`` drives the core's reset directly, around its synchronizer, and the tester drives it like a scan input. ``s_axis_tready`` and ``rec_valid`` keep their synchronized reset copies in test mode.

Scan interface
--------------

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]`` on the west edge. They are stitched by location after placement, so their lengths differ by at most one flop. The stitch report (``build/smb_extractor/reports/scan_chains.txt``) gives every chain's length, clocks and flop order.

* The ``fabric_clk`` flops come first in the stitch order, so only the chain that holds the boundary between the domains changes clock. A lockup latch (``DLLx1``) stands at that point.
* Every scan flop passes its inverted state to the next, since the kit's scan flop has only an inverted output. A chain of odd length therefore delivers its pattern inverted at ``scan_out``.
* The first stage of every two-flop synchronizer, both stages of the reset synchronizer, the lockup latch and the clock-gate latches are on no chain.
* Shift at 200 MHz with both clocks in phase. The budget outside the block is 1.5 ns on ``scan_in``, ``scan_out`` and ``core_rst_n``, counted as in section Budgets.

BIST procedure
--------------

BIST runs a March C- on every macro in three groups, one after the other, and completes within 20,000 ``core_clk`` cycles, counted from the start write or, if later, from the last beat of the segment in progress or the taking of the second beat of a record started before it. It closes the ingress port once that segment has ended, drains the block, discards the records that it holds (a record already started on ``rec_data`` is finished first) and clears the flow and pending tables, so start it only when you can lose the block's state. The BIST registers are core registers, and an access to them takes wait states (at most 16 ``fabric_clk`` cycles).

1. Write 1 to ``BIST_CONTROL`` (0x0100).
2. Poll ``BIST_STATUS`` (0x0104) until bit 1 (done) is set. Bits 6:4 give the state. You can poll ``STATUS`` (0x0004) instead, which answers without wait states and shows busy, done and fail as one state, so a read that shows done also shows the final fail bit.
3. Read ``BIST_PASS_LOW`` (0x0108) and ``BIST_PASS_HIGH`` (0x010C). A 1 in bit *n* means that macro *n* passed.
4. If any macro failed, read ``BIST_FAIL_ADDRESS`` (0x0110) for the first failing address of each group.

The BIST macro map (``smb_extractor_bist_map.csv``) lists every macro instance with its master, group, pass register, bit and placed outline. Its generator traces each group from the select buffer that drives the macro's input multiplexers and each result bit from the wrapper's compare register to the controller's fail register, and ``make bist-map`` holds the map to the table in *smb_extractor interface*, section Memory BIST.

Budgets
-------

The block was closed with the budgets below. Each counts from the mean clock arrival at the block's port registers, not from the clock pin, and assumes a ``BUFx2_ASAP7_75t_L`` driving every input and 5 fF on every output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block, in and out
   * - Ingress stream
     - ``core_clk``
     - 280 ps
   * - Record port
     - ``core_clk``
     - 320 ps
   * - AHB-Lite and ``fabric_rst_n``
     - ``fabric_clk``
     - 600 ps
   * - Scan ports, shift mode
     - ``core_clk``
     - 1.5 ns

``core_rst_n`` is bounded by a ``set_max_delay`` of 709 ps with no hold check, like the crossings inside the block. The derivation of these budgets is in *smb_extractor specification*, section Ports.

Boundary timing model
---------------------

The model (``smb_extractor_CORNER.lib``) is one Liberty cell of the functional mode at each corner. It holds a setup and a hold arc from the related clock pin for every input, a clock-to-output arc for every output, the capacitance of every pin and the clock pins' insertion delay and pulse-width limits. Each corner is written in a session of its own, from the functional constraints without port drivers, so your drivers and wires time into the pin capacitances.

Use the model as follows:

* Time it with propagated clocks. Its arcs count from the block's clock pins and already hold the block's own tree. With ideal clocks, your timer may apply the clock tree path arcs once more as the block's latency.
* Derate the model like any cell by the 5% OCV (``set_timing_derate -early 0.95 -late 1.05``). Its setup and hold arcs already hold the block's derates, so do not derate cell checks on it.
* Do not use its arcs of ``core_rst_n``, or of a scan input whose first flop is on ``fabric_clk``. Those paths are bounded inside the block by a ``set_max_delay -ignore_clock_latency``, which no Liberty arc can express, so the model gives them an arc that counts the block's clock latency. Bound your path to ``core_rst_n`` with your own ``set_max_delay``, less the block's internal delay from the port timing report (``port_timing_slow.csv``, group ``reset``).
* Time scan shift with the ``shift`` SDC, the netlist and the SPEF, not with the model.

Your timer then checks each input against the model's setup and hold arcs at the clock edge on the block's pin, and each output leaves the model's clock-to-output delay after that edge. The block's own budgets of section Budgets count from the mean register arrival instead, which the SDC views give as a ``-reference_pin``, so use them to time the block alone and the model to time the chip.

Model check
~~~~~~~~~~~

``make timing-model`` times every port of the flat routed design at each corner, as the model sees it: no port drivers, port delays of 0 against the clock pins, no uncertainty, and 5 fF on each output. It compares each port's setup and hold requirement and its latest and earliest output with the model, read at zero transition on the pins and at 5 fF plus the pin's own capacitance, with the model's delay arcs derated as above. It fails where the model is more than 1 ps optimistic or 8 ps pessimistic on any port, or where a clock pin's capacitance differs by more than 2%. It then checks the fast model against the slow layout, which must fail.

The 1 ps limit on optimism covers what reading the model loses. The constraint tables start at zero transition, so they are read without interpolation, and Liberty rounds to 0.01 ps. The output tables are interpolated in load between indexes about 4 fF apart, over which the port buffer's delay is nearly linear. An optimistic model hides misses at the chip level, so nothing larger may pass. A pessimistic model only costs you margin, and the 8 ps limit keeps that within one hold uncertainty. The other corner's model differs by tens of percent, far beyond both limits.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Generator
     - Corner
   * - GDS, with the kit's cell layouts merged
     - ``smb_extractor.gds``
     - ``flow/gds_merge.py`` (``make gds``), copied by ``make views``
     - all
   * - LEF abstract
     - ``smb_extractor.lef``
     - ``flow/views.tcl``
     - all
   * - Netlist, without fill, decap and tap cells
     - ``smb_extractor.v``
     - ``flow/views.tcl``
     - all
   * - Netlist with supply pins and every cell, for chip LVS
     - ``smb_extractor_lvs.v``
     - ``flow/views.tcl``
     - all
   * - Parasitics
     - ``smb_extractor_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``flow/views.tcl``
     - each
   * - Timing model, functional mode
     - ``smb_extractor_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``flow/views.tcl``
     - each
   * - Constraints per mode
     - ``smb_extractor_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - ``flow/view_sdc.tcl``
     - all
   * - Pin file
     - ``smb_extractor_pins.csv``
     - ``flow/pin_table.py``
     - all
   * - BIST macro map
     - ``smb_extractor_bist_map.csv``
     - ``flow/bist_map.tcl``
     - all

The GDS is the one that sign-off reads. The kit has no layout for its SRAM macros, so they stay as empty cells named after their masters, and your stream-out must not expect their geometry from this file. The kit has one set of extraction rules, so the three SPEF files come from the same rules, and they differ only in the last digits between runs of the extraction. The constraints are written as plain commands on the flat netlist, with the drivers named by cell alone. The writer drops the comments, and each exception's reason stands in ``constraints/smb_extractor.sdc``.

Release 1.1 and its errata
--------------------------

This guide describes release 1.1, commit 70bf8c4 with the tag ``v1.1``, whose whole sign-off run and release run passed on a clean clone (runs/release_1_1.rst). Build its views from that commit. Release 1.0 failed its release run and must not be used. The RTL after ``v1.1`` removes some of the errata below but is not signed off, so take no views from it.

Release 1.1 does not do the following, and the README lists the same errata with their figures:

* A successful CREATE response dropped after its first 32 bytes keeps its path-table slot until the next core reset or BIST, and after about 510 such drops CREATE requests get no path (*smb_extractor design review*, finding 19). Reset the core from time to time where segments are often lost. The fix is in the history of the repository but not in release 1.1.
* Sustained traffic at the full rate can stall ``s_axis_tready`` in segments shorter than 384 bytes, at the header spacing of three engines (*smb_extractor specification*, section Throughput, and finding 20). From 384 to 9,000 bytes the port takes 64 bytes a cycle in the bench.
* A cut header held long in a header store, with other flows at the header spacing, can take a copy channel over its 18-cycle budget at unaligned element offsets, and a queued job's carry-lane read has no worst-case bound (findings 21 and 22). Either can stall ``s_axis_tready`` at segments of 384 bytes or more. The bench has no case of either.

These items bear on integration too:

* The models of all three corners agree with the flat timing within the limits of section Boundary timing model on every compared port (``make timing-model`` on the release build). The slow model also holds a setup arc from ``core_clk`` on ``core_rst_n``, against the synchronizer's first stage, which the check leaves out because that path lies under the reset's ``set_max_delay``. Time ``core_rst_n`` from the mode SDCs.
* The paths of ``core_rst_n`` and ``scan_out[15]`` (the last chain ends on a ``fabric_clk`` flop) lie under the reset and crossing ``set_max_delay`` exceptions. Time them from the mode SDCs on the flat netlist, not from the model.
* Static IR drop of the block is 2.20% of the supply with the grid fed at its M9 pins at sign-off, inside the block's 3% share, and each BIST group alone drops 2.38% at most on the release layout. The group figure depends on the placement (3.47% on the layout of release 1.0), at the standard cells between the flow context and the ingress buffer.
* The ingress pins span the ingress buffer (x = 113.0 to 245.2 um) and ``core_clk`` stands at x = 248.2 um (*smb_extractor specification*, section Pins). Take the places from the pin file of the release build.
