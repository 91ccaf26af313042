smb_extractor specification
===========================

smb_extractor is the SMB2 and SMB3 stage of the storage-traffic analyzer. It takes the in-order TCP payload of one 400GbE monitor port from the reassembly block, finds the SMB2 messages in it, splits compounds, decodes CREATE, READ, WRITE and CLOSE, pairs each response with its request and sends one file-operation record for every pair to the record writer. The analyzer chip has four monitor ports and four copies of this block, one per port, and every copy is the same GDS. All figures in this document are for one copy.

The block is one flat level in ASAP7, clocked at 1.41 GHz (709 ps), with 28 + 2 x ``ENGINES`` SRAM macros (34 at the three engines built), memory BIST and 16 scan chains. The level is named ``smb_extractor`` in the RTL, the constraints, the layout and the sign-off configuration. What you see at the ports and registers is specified in *smb_extractor interface*, and the units with the signals between them in *smb_extractor microarchitecture*. This document gives the plan that both follow: sizes, floorplan, clocking, budgets and the figures that verification measures.

Function and data flow
----------------------

Data enters at the south edge, moves north through the buffers and engines to the tables, and returns to the south-east as records.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memories
     - Job
   * - Ingress
     - ``ingress``
     - 8 x ``fakeregfile_128x64``
     - Port registers and the 128-beat ingress buffer, one 64-bit lane per macro
   * - Framer
     - ``framer``
     - 4 x ``fakeram_256x128``
     - NetBIOS length state of 1,024 flows, read at a segment's start and written back at its end
   * - Dispatcher
     - ``dispatcher``
     -
     - Split at NetBIOS lengths and NextCommand offsets, transform headers counted and skipped, slot choice, copy of up to 256 bytes
   * - Engines (``ENGINES``)
     - ``extract_engine``
     - 2 x ``fakeregfile_64x64`` each
     - Header and body decode at 16 bytes a cycle, FileId and path prefix, compound FileId inheritance
   * - Pairing
     - ``pairing``
     - 8 x ``fakeram_256x128``, 4 x ``fakeram7_256x256``
     - Pending-request table, FileId-to-path table, record build
   * - Egress
     - ``egress``
     - 4 x ``fakeregfile_64x64``
     - 64-deep record buffer and the record port
   * - Registers
     - ``ahb_regs``
     -
     - AHB-Lite slave on ``fabric_clk``, configuration, counters, BIST control and results
   * - Memory BIST
     - ``mbist``
     -
     - March controller, group sequencing and per-macro results

``ENGINES`` is the sizing parameter. The plan uses 8, and any value from 3 to 10 is accepted. It is set once, from the first synthesis, to the value whose placed cell count comes nearest 80,000, and the macro count is then 28 + 2 x ``ENGINES``.

Throughput
~~~~~~~~~~

The ingress port takes 64 bytes a cycle, which is 90.2 GB/s (722 Gb/s) at 1.41 GHz, so a 400GbE port loads it to 55%. The shortest Ethernet frame takes 84 byte times on the line (64 bytes, preamble and gap), so a port carries at most 595 million segments a second, which is one segment every 2.37 core cycles.

An engine buffer holds four message slots of 256 bytes, and an engine decodes a slot at 16 bytes a cycle, so it needs at most 16 cycles a message. Messages may start every two cycles, which 16 / 2 = 8 engines sustain. With fewer engines the sustained header spacing is 16 / ``ENGINES`` cycles, rounded up (6 cycles at 3 engines). When no slot is free the dispatcher waits for one while any slot is still being copied or decoded, so back-pressure from the record port reaches ``s_axis_tready``. A message is skipped and counted only when cut messages that wait for later segments hold every slot.

A segment carries 1 to 9,000 bytes of TCP payload, 9,000 being a jumbo frame's. Segments of every length are framed and copied correctly. The port must take every segment size from 1 to 9,000 bytes without a stall while segments arrive no faster than one every 2.37 cycles and headers no closer than the header spacing. The segment walker takes two cycles for each header, the step that finds it and the event, and a step without a header moves it on by one or two beats. It spends at most two cycles on a segment: its load shares the first beat's step, and the step that finds a beat's last event also ends the segment when the next boundary lies at or past the segment's end, so even a one-beat segment that holds a header takes two cycles, inside the 2.37 of the bound. A header that the segment's end cuts takes a cut event there and its own event in the next segment. At a header spacing of three cycles or more (3 to 7 engines) the walker has a cycle to spare for every header, which pays for that second event.

At a header spacing of two cycles (8 to 10 engines) a header's 128 bytes take two cycles at the port, exactly the walker's two cycles, so the walker completes a cut header from the flow's next segment and it takes one event (*smb_extractor microarchitecture*, Dispatcher). A segment of ``s`` bytes then holds ``s`` / 128 headers on average, which take ``s`` / 64 walker cycles against ceil(``s`` / 64) cycles at the port, so the walker gains the unused part of each segment's last beat. A header that starts in the last three bytes of a segment has no byte of its element there. The event that finds it in the segment's last beat saves those bytes and ends the segment, so it costs no cycle either. The walker loses one cycle for such a header only when a walk step finds it, which happens for the first boundary of a loaded context and for a last beat of fewer than 3 bytes. It loses two for a cut header that cannot be completed, because the next segment belongs to another flow or comes more than four cycles late. The window of 5 beats between the walker and the port absorbs such losses while they are rare. A segment of a multiple of 64 bytes gains nothing, so at these sizes every cycle that the walker waits for a copy channel or a slot must be absorbed by the window.

At every ``ENGINES`` value the bound for longer segments then comes from the copy channel of each engine (section Copy cycles per element). How long a burst above the segment rate the 8-beat ingress ring absorbs is not derived yet.

Copy cycles per element
~~~~~~~~~~~~~~~~~~~~~~~

At the header spacing an engine gets every ``ENGINES``-th element, so its copy channel has ``ENGINES`` times the header spacing for each element, which is 18 cycles at 3 engines (3 x 6). A channel spends one cycle on every step that it issues and one on every cycle in which the lane arbiter refuses its step. For an element whose first 256 bytes contain ``c`` segment ends, the steps are at most:

.. list-table::
   :header-rows: 1

   * - Steps
     - At most
     - Case that sets it
   * - Word writes
     - 16
     - A copy of 256 bytes. A deferred window's two words are steps of the channel that read no lane. A window written at once takes no channel cycle, but only an idle channel gets one.
   * - Carry step of the first job
     - 1
     - Neither window word got the job's carry lane as an extra read, or the job has no deferred window and the job ahead did not get it.
   * - Cuts
     - ``c``
     - A cut in mid-word writes that word twice. A cut at a word boundary starts the next job on a carry step unless the step before got that lane. A job resumed in mid-word needs no carry step, because its carry lane holds none of its bytes.
   * - Total
     - 17 + ``c``
     -

A segment of ``s`` bytes ends at most ceil(255 / ``s``) times inside a copy, so ``c`` is at most 1 for segments of 256 bytes or more, and the worst case there is 18 steps for every element offset. It is reached by an element whose cut falls in mid-word and whose first job's carry read is refused. In 384-byte segments these are the elements at offsets of 129 to 351 bytes where 384 minus the offset is not a multiple of 16. At offset 344, for example, the channel writes the two window words, takes the carry step, writes the one word of bytes 32 to 39 and then the 14 words of bytes 40 to 255 from lane 0 of the next segment.

The 18 steps equal the 18-cycle budget at 3 engines, so at these offsets the rate holds only while no step of the element is refused. Both window words ask for the carry lane, and an extra read is granted beside a step that reads the same macro at the same beat, but two channels can still need one macro at different beats. This happens most often when a channel loads a job whose first lanes are the ones that the other two channels are reading. One of the two steps is then refused, and such refusals are not bounded by the count above.

The lane arbiter therefore decides which channel loses the cycle. It ranks the channels by the number of jobs in their queues, and channels with equal queues by the age of their jobs. A channel that falls behind its elements holds their jobs in its queue, so it ranks above the channels that have room, and these take the refusals. The walker waits only for a channel without room for the next job, and a channel with a full queue is refused only by another channel with a full queue and an older job.

A channel that needed a 19th cycle for each element would still fill its queue and then the ring within a few dozen elements. ``+test=bursts`` checks the count with 600 elements at offset 344, and the ranking with a sweep of offsets beside a held header store, where the offset steps by one byte every four elements. Neither may drop ``s_axis_tready``.

Shorter segments can stall the port, because each cut adds a write and a job to a copy and each segment adds two walker steps. In the front-end unit bench, 600 READ responses at the header spacing in back-to-back segments stalled the port at every size up to 128 bytes and at some sizes from 158 to 383 bytes (most of 181 to 191 and 244 to 255), and ran without a stall at every size from 384 to 1,300 bytes and at every eleventh size from there to 9,000 bytes. The range is checked at the built size of 3 engines only.

The unit bench's ``+only=spacing`` run checks every ``ENGINES`` value at its own header spacing. It sends READ responses of 64 bytes for each cycle of the spacing in back-to-back segments at the segment bound: 200 responses in segments one byte longer than a response, 64 in each size from 117 bytes to 400 (from 384 where the spacing is over two cycles), and 410 in each of 385, 500, 1,000 and 1,500 bytes. The runs that stall are:

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Spacing (cycles)
     - Runs with a stall
     - Stall cycles
     - Sizes that stall (bytes)
   * - 3
     - 6
     - 0 of 22
     - 0
     - none
   * - 4
     - 4
     - 18 of 22
     - 1,368
     - 257, 385 (410 responses), 387 to 399, 500, 1,000, 1,500
   * - 5
     - 4
     - 10 of 22
     - 616
     - 388 to 390, 393 to 396, 500, 1,000, 1,500
   * - 6
     - 3
     - 2 of 22
     - 292
     - 500, 1,000
   * - 7
     - 3
     - 2 of 22
     - 143
     - 500, 1,000
   * - 8
     - 2
     - 10 of 289
     - 36
     - 188 to 190, 249 to 251, 253, 254, 316, 500
   * - 9
     - 2
     - 2 of 289
     - 11
     - 189, 190
   * - 10
     - 2
     - 1 of 289
     - 2
     - 254

In the stall cycles the ingress buffer is far from full, and the port closes because the walker's window of beats has passed 5. The walker waits for the copy channels. Up to 256 bytes, a response of 64 bytes for each cycle of the spacing is copied whole, so at 4 to 10 engines the copies read almost every byte that the port writes a second time. Two limits of the copy path then fall below the port's rate, and neither depends on how the lane arbiter ranks the channels:

* Each engine buffer takes one word a cycle. At 4 engines an engine gets an element every 16 cycles, and a 252-byte element has 16 words, one more for each cut in mid-word. The carry steps and refused steps of the channel come on top of that.
* The ingress buffer gives one lane read per macro a cycle, 8 lanes in all. An element copied through lanes reads as many lanes as the port wrote for it, and a window saves 4 of them, so the copies need 87.5% of the lanes at a spacing of four cycles, 83% at three and 75% at two when every element has a window, and all of them when none has. A step reads two neighbouring lanes, and steps of different channels meet on one macro at different beats. In the cycles in which a step is refused, even the best choice among the same requests grants only 5.4 to 6.2 lanes.

The figures of the 500-byte runs, with 410 responses each, show both limits:

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Cycles per element at one engine
     - Words written per element
     - Lanes read per element, of those written
     - Elements with a window
     - Lanes a cycle in cycles with a refused step, granted and best possible
   * - 4
     - 16
     - 16.3
     - 30.0 of 32
     - 231 of 410
     - 5.3 and 5.4
   * - 5
     - 20
     - 16.3
     - 29.4 of 32
     - 293 of 410
     - 5.9 and 6.0
   * - 6
     - 18
     - 12.2
     - 21.4 of 24
     - 286 of 410
     - 5.9 and 6.2
   * - 8
     - 16
     - 8.2
     - 12.3 of 16
     - 396 of 410
     - 5.7 and 6.2

A stall-free copy at these spacings therefore needs another word a cycle at 4 engines, and at 5 to 10 engines either more lane reads a cycle or fewer bytes read through lanes. At 8 to 10 engines the stalls are short. In the traced 8-engine runs the walker then waits mostly for an engine with a free slot, because slots whose copies lag are held longer. How far the copy path falls short of the spacing at each ``ENGINES`` value is measured only in these runs, and no bound is derived.

Memories
--------

Every macro sits behind a wrapper that holds the only BIST logic on its functional inputs (one 2:1 multiplexer on each input) and registers the read data once. The kit's behavioural models of these macros are unusable, so the project's own models in ``models/`` stand in for them in simulation. Sizes are from the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Function
     - Macro
     - Size (um)
     - Count
     - Organization
     - Ports
   * - Ingress buffer
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 8
     - 128 beats, one 64-bit lane each
     - 1R 1W
   * - Flow context
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 1,024 flows x 128 bits, banked by ``flow[1:0]``
     - 1RW
   * - Engine buffer
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2 per engine
     - 64 x 128 bits, four 256-byte slots
     - 1R 1W
   * - Pending table
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 256 sets x 8 ways, one way per macro, 2,048 entries of 128 bits
     - 1RW
   * - Path table
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 4
     - 256 sets x 2 ways, two macros per way (128 bits of FileId, 384 of path)
     - 1RW
   * - Egress buffer
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 4
     - 64 records x 256 bits
     - 1R 1W

The layouts of the pending entry and the flow context are in *smb_extractor interface*, section Pending entry and flow context.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - bist
     - shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 709 ps
     - 709 ps
     - 5.0 ns
     - 21 ps
     - 8 ps
   * - ``fabric_clk``
     - 1.25 ns
     - 1.25 ns
     - 5.0 ns
     - 30 ps
     - 8 ps

The SDC clock names equal the port names in every mode. ``core_clk`` and ``fabric_clk`` are asynchronous in func and bist mode. In shift mode the tester drives both ports from one 200 MHz source in phase, so paths between them are timed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - BIST selects
     - Timed paths
   * - func
     - 0
     - 0
     - 0
     - Functional inputs of every SRAM multiplexer
   * - bist
     - 0
     - 0
     - 1
     - March paths into the SRAM inputs, at 1.41 GHz
   * - shift
     - 1
     - 1
     - free
     - Scan chains at 200 MHz

Each BIST select is one register output per memory group, driven through a named buffer cell (``u_mbist/u_sel_buffer_a`` to ``_c``) that the constraints of each mode hold at a constant value.

Each clock domain has its own active-low reset. ``core_rst_n`` is taken on both edges by a two-flop synchronizer, so the core enters and leaves reset at rising edges of ``core_clk`` and every flop, the port registers included, sees the reset as a synchronous input. Each stage of the synchronizer is one flop, so that its first stage drives only the second. A third stage of three copies follows: one drives the core's reset, and one stands beside each of the ``s_axis_tready`` and ``rec_valid`` registers and gates that output. The reset takes effect at the third rising edge, and both ports fall at that edge together with the core. Their paths are ordinary ``core_clk`` paths within the port budgets below. Synthesis keeps the copies apart, and the layout keeps all five flops out of the scan chains. In test mode the pin bypasses the synchronizer for the core's reset only. The bypass leaves through a kept buffer (``u_core_reset_buffer``), so that synthesis cannot merge it into the logic that the reset drives, and ``test_mode``, held at 0 outside shift mode, blocks the path from the pin there. ``fabric_rst_n`` is released synchronously to ``fabric_clk`` and is timed as an AHB input. All flops use synchronous reset, because the kit has no scan flop with an asynchronous reset. The minimum lengths of the resets and what a reset of one domain alone does are given in *smb_extractor interface*, section Resets.

Clock domains are crossed in three ways only: a two-flop synchronizer for single bits, a four-phase request and acknowledge handshake with held data for register accesses, counter reads and BIST results, and the reset synchronizer. No pulse crosses on its own. The BIST busy, done and fail bits that ``STATUS`` shows cross as a three-bit code in which every change of state moves one bit, so each bit has its own synchronizer and a read never mixes two states. A register write that starts BIST or clears the counters is a level request that rests at 0. The fabric reset clears the request and the core reset clears the acknowledge. A request that is in flight across a core reset ends with an ERROR response during the table sweep, before the core can serve it, so neither reset can make a request out of a changed level. The held data of a request load only as the request rises and are not cleared by the fabric reset, because the core can still take a request that the fabric reset has cut. For the same reason the slave raises no request for six ``fabric_clk`` cycles after the fabric reset, which covers four ``core_clk`` cycles for a cut request to reach the core and three ``fabric_clk`` cycles for its acknowledge to return. Every crossing and the path from ``core_rst_n`` to the synchronizer are bounded by a ``set_max_delay`` of 709 ps, which is the specification's longest allowed ``set_max_delay``, with no hold check. In shift mode the clocks are timed together and the crossings do get a hold check, so the layout keeps the data path of every crossing at 70 ps or more, which covers the 45 ps of skew that the clock trees leave between neighbouring core and fabric registers.

Latency
-------

Latencies are counted in core cycles. Cycle 0 is the cycle in which a beat is accepted at the port, and a path's latency is the number of the cycle in which its result is first seen, which equals the number of rising edges from the acceptance to the result. For the dispatch path the result is ``start_valid`` with the first copy write at the engine, and for the pairing path it is the first record beat on ``rec_data`` with ``rec_valid``. The latency run prints both figures by this count. The specification's limits, without contention, are 6 cycles for the dispatch path and 19 for the pairing path.

.. list-table:: Dispatch path, a segment's first beat to its first copy write
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Beat at the port, loaded into the port register
   * - 1
     - Ingress-buffer write, flow-context read issued
   * - 2 to 3
     - Context read and read register, forwarding from the post buffer, next-header hint, context head register
   * - 4
     - Walker load, header bytes extracted
   * - 5
     - Event: split, header check, slot choice
   * - 6
     - ``start_valid`` and the first copy write at the engine

.. list-table:: Pairing path, a response's first beat to the first beat of its record
   :header-rows: 1

   * - Cycle
     - Step
   * - 0 to 5
     - As for the dispatch path
   * - 6 to 7
     - Window words 0 and 1 written into the engine buffer, ``copy_header`` with word 1
   * - 8
     - Engine decodes header words 0 and 1 (MessageId, status, command, flags) and offers the lookup
   * - 9
     - Lookup register under the pending row, issue
   * - 10 to 11
     - Pairing stage A, pending-table read and path-flag snapshot
   * - 12 to 13
     - Pairing stage B, 8-way compare, then selection of the matching entry
   * - 14 to 15
     - Pairing stage C, path-table read by the entry's slot, pending-table write and slot-flag read
   * - 16 to 17
     - Pairing stage D, slot generation check, record decision, first beat through the egress-buffer bypass into the output register
   * - 18
     - First record beat on ``rec_data`` with ``rec_valid``

The tables agree with the stages of *smb_extractor microarchitecture*. On an idle engine the window is written at once, so the ``copy_header`` write of a response falls in cycle 7. The engine offers the lookup in the next cycle, and pairing issues it in cycle 9. Pairing spends two cycles in each of its stages A to D, cycles 10 to 17. The dispatch path therefore takes exactly its limit of 6 cycles and leaves no margin, and the pairing path takes 18 cycles, one cycle under its limit of 19. A scrub of the pending table (*smb_extractor interface*, section Pairing) issues only in a cycle in which no command waits and gives way to a lookup that arrives while it is in flight, so it adds no cycle to the pairing path. The FileId of a CREATE response (bytes 128 to 143) is needed only when its path-table slot moves, so it is not on the record's latency path. Back-to-back segments of one flow keep the dispatch latency because the flow context is forwarded from the post buffer and never waits for its write-back.

An element that starts later in a segment needs no context read, so its record comes earlier (16 cycles from the beat that holds its first byte). Contention lengthens both paths. The engine choice in *smb_extractor microarchitecture*, section Engine choice, can give an element an engine that is still copying, and its window then waits behind that copy. In the compound run, a compound response behind two READ responses of 384 bytes has its first element on an idle engine (16 cycles), and its second and third elements on busy engines, whose records come 22 and 24 cycles after their first beats.

Floorplan
---------

Outline
~~~~~~~

The macro area at the LEF sizes is:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Area (um2)
   * - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 8
     - 2,247
   * - ``fakeram_256x128``, 16.72 x 84.0 um
     - 12
     - 16,854
   * - ``fakeregfile_64x64``, 8.36 x 28.0 um
     - 20
     - 4,682
   * - ``fakeram7_256x256``, 33.25 x 84.0 um
     - 4
     - 11,172
   * - Total
     - 44
     - 34,955

The standard-cell estimate is about 80,000 cells, of which about 24,000 are scan flops. A ``SDFHx1`` flop takes 1.35 x 0.27 um (0.36 um2), so the flops come to 8,750 um2, and the other 56,000 cells at about 0.1 um2 each (a ``NAND2x1`` takes 0.087 um2 and an ``AO22x1`` 0.131 um2) to 5,600 um2. With clock buffers and taps that is about 14,500 um2.

Macros and cells together take 49,455 um2. At the specification's utilization of 63% the outline needs 78,500 um2, which as a 2:1 rectangle is 396 x 198 um. The first floorplan used 400 x 200 um (80,000 um2, 61.8% utilization), with the long edge south. The synthesized design came out larger than the estimate, and its placement took 54,173 um2 with taps and macros, 68.9% of that core. The outline is therefore 420 x 210 um, whose core of 86,800 um2 gives 62.4%. At RTL freeze (commit 0944253) the first placement of the frozen RTL took 54,628 um2. At 63% that needs a core of 86,711 um2, or 416.4 x 208.2 um at 2:1, and a die of 418.6 x 210.4 um with the core margin. The outline therefore stays at 420 x 210 um (88,200 um2 of die, 86,747 um2 of core), where the placement fills 63.0%.

Macro rows
~~~~~~~~~~

Every macro has its pins on one long side, on M4. Macros therefore stand in facing pairs, one of each pair mirrored, so that both pin sides open onto one channel. Neighbouring pairs stand back to back, 3 um apart. The layout scripts find every macro by master and instance name and place it at the coordinates below.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros
     - Channel
     - x (um)
     - y (um)
   * - North
     - 8 pending ways (west), 4 path-table macros (east) in the order 0, 2, 1, 3
     - 14 um, 20 um between path-table macros
     - 12 to 390.2
     - 122 to 206
   * - Flow context
     - 4 context banks, two pairs
     - 14 um
     - 10 to 107.9
     - 16 to 100
   * - Ingress buffer
     - 8 lanes, four pairs
     - 14 um
     - 112.9 to 244.8
     - 16 to 49.6
   * - Engines
     - 2 x ``ENGINES``, one pair per engine at a pitch of 65.9 um
     - 14 um
     - 214.4 to 376.9
     - 66 to 94
   * - Egress buffer
     - 4 banks, two pairs
     - 14 um
     - 340 to 404.6
     - 16 to 44

The north row holds 8 x 16.72 um of pending ways with four 14 um channels and 4 x 33.25 um of path table with two 20 um channels, which is 362.8 um. With five 3 um gaps between pairs it is 377.8 um, and from x = 12 um it ends 29.8 um short of the east edge. The path-table channels are wider because each of those channels carries about 1,040 signal pins (256 bits of read data, 256 of write data and the address and controls of two macros). Wires leave a pin edge on M5 and M7 over the macro as well as along the channel, so the channel is not their only exit.

The pending ways lie west in the north row and the path table east, nearer the egress pins. The path-table macros that hold the same half of an entry face each other (0 with 2, 1 with 3), because they share the write data of that half and feed one read multiplexer, so those 512 wires stay in one channel and never cross a macro. The flow context stands 10 um from the west edge, beside the ingress buffer, so that the 10-bit flow ID and the 128-bit context stay short. The ingress buffer lies just north of the ingress port registers. The engine row starts over the ingress buffer's last pair and fills the east of the middle, because each engine's logic sits between the copy channels and the pairing unit, east of the dispatcher's beat ring, and each engine's pair faces that logic. A row that began beside the flow context left engine 0's logic 150 um from its buffers. The egress buffer lies behind the record pins. The AHB slave, the BIST controller and the scan ports use the 10 um strip along the west edge. The gaps between rows (16.4 um between the ingress buffer and the engines, 28 um between the engines and the north row) and the area east of the ingress buffer hold the dispatcher and the pairing logic.

Pins
~~~~

All pins are placed by the project's pin file, which alone holds the south-edge order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Span (um)
     - Pitch (um)
     - Layer
   * - South
     - Ingress, in the reassembly block's output order, under the ingress buffer
     - 595
     - 113.0 to 245.2
     - 0.223 (4.6 tracks)
     - M5
   * - South
     - ``core_clk``, ``core_rst_n``
     - 2
     - 248.2 to 250.2
     -
     - M5
   * - South
     - Records, in the record writer's input order
     - 258
     - 253.2 to 408
     - 0.602 (12.5 tracks)
     - M5
   * - West
     - Test, fabric clock and reset, AHB-Lite
     - 133
     - 14 to 196
     - 1.38, alternating
     - M4 and M6

The south edge carries 855 pins. At the M5 pitch of 48 nm they would need 41 um of edge, so the 420 um edge has room for them in the orders that the neighbours give. The ingress pins span the ingress buffer, so that each lane's 64 data bits run north to its own channel. Spread over the west half of the edge, the data pins reached their lanes 40 to 80 um further east, and those wires along the pin row overflowed the gcells under the buffer. The 133 west pins alternate between M4 (48 nm pitch) and M6 (64 nm pitch), so each layer has a pin every 2.76 um, which is 57 M4 tracks or 43 M6 tracks.

Cross-die wiring
~~~~~~~~~~~~~~~~

Each bus that crosses the die is given a length estimate, a number of register stages and a layer pair before placement.

The length of a bus is the distance between its two ends in the floorplan above, plus the mean length of a net inside the unit that it reaches. The second term comes from netlist connectivity. By Rent's rule and the stochastic wire-length distribution (*Interconnect Limits on Gigascale Integration (GSI) in the 21st Century*, section VI, and *Three-dimensional global interconnect based on a design window*, section 2), 80,000 cells in the 45,045 um2 that the macros leave free have a gate pitch of 0.75 um, and the longest wire of the distribution is 2(sqrt(80,000) - 1) = 564 pitches, or 423 um, which matches the outline's span. For a Rent exponent of 0.6 the mean net inside a unit of 5,000 to 20,000 cells is 6 to 8 pitches, which adds only 5 to 6 um. The lengths are therefore set by the floorplan, and the estimate is refined at RTL freeze with the Rent exponent measured on the synthesized netlist.

A layer is chosen by a delay budget per period, following *Three-dimensional global interconnect based on a design window*, section 3. Each register stage gives a quarter of the period, 177 ps, to its wire, and the rest to the launching flop, logic, setup and uncertainty. Wire delay is computed as in *3D ICs Interconnect Performance Modeling and Analysis*, chapter 2, section 2.1 (Interconnect Limited IC Performance). An unrepeated segment uses the segment model of that section with a 1 kOhm driver, and a repeated wire takes 2L sqrt(rc t_FO4). The kit's extraction values give rc products of 3.85 (M4), 3.31 (M5), 2.09 (M6) and 1.84 (M7) fs/um2. The fanout-of-4 delay is 18.5 ps at the slow corner (``INVx2`` with 4.6 fF of load). Every delay below includes the 5% late derate.

A bus stays on the lower pair (M4 horizontal, M5 vertical) when its longest stage meets 177 ps unrepeated on M4. Otherwise, or where it must cross a macro row on which M4 is blocked and no repeater can stand, it goes on the upper pair (M6 horizontal, M7 vertical). On M4 an unrepeated stage reaches the budget at 280 um.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Length estimate (um)
     - Stages
     - Longest stage (um)
     - Stage delay (ps)
     - Layers
   * - Ingress port registers to ingress-buffer lanes
     - 576
     - 105
     - 1
     - 105
     - 39
     - M4, M5
   * - Flow ID to the flow-context banks, context back to the framer
     - 10 + 2 x 128
     - 125
     - 1 each way
     - 125
     - 49
     - M4, M5
   * - Ingress-buffer lanes to the engine buffers (copy)
     - 8 x 156
     - 280
     - 2
     - 150
     - 65
     - M4, M5
   * - Engine command links to the lookup register
     - 8 x 267
     - 290
     - 1
     - 290
     - 120
     - M6, M7
   * - Lookup register to the pending ways, read data back
     - 8 + 8 x 128
     - 120
     - 1 each way
     - 120
     - 46
     - M4, M5
   * - Pending compare to the path table (slot, FileId and path)
     - 9 + 512
     - 280
     - 1
     - 280
     - 112
     - M6, M7
   * - Record build to the egress buffer
     - 258
     - 180
     - 2
     - 90
     - 23
     - M6, M7
   * - Egress output registers to the record pins
     - 258
     - 120
     - 1
     - 120
     - 46
     - M4, M5
   * - BIST controller to the farthest group (path table)
     - 14 per group
     - 400
     - 1
     - 400
     - 165 (repeated)
     - M6, M7

The copy bus has its register stage at the centre of the engine row (x = 296 um), so no stage is longer than 150 um. The command link of the eastmost engine is the longest data stage, at 290 um. On M4 it would take 188 ps, and on M6 and M7 it takes 120 ps, which leaves 57 ps of the stage budget. The eight links would cross 2,136 wires at the lookup register if all ran there. The held command registers of pairing therefore stand beside their engines, and the select among them is built as a chain along the engine row, so that no cut carries more than two links. The record bus crosses the engine row, where M4 is blocked, so it runs on the upper pair although it is short. The BIST bus is the only one that needs repeaters, which are placed in the standard-cell area between the rows.

These lengths are estimates from the floorplan. The first placement reports the real net lengths and the slow-corner slack of each bus, and that run's record in ``runs/`` compares them with the table.

Layers in the flow
^^^^^^^^^^^^^^^^^^

Before the first global route, the flow finds the nets of the four buses on the upper pair from the registers that drive them and the cells that they reach, and holds every such net whose pins span 50 um or more to M6 and M7, except the nets into SRAM pins, which drop onto M4 at the densest edges of the die and stay with the router like the buses of the lower pair. The repairs of the global-route stage hold every stage of those buses whose pins span 50 um or more to the 177 ps budget, as a path delay from the stage's driver to its end pins. ``make bus-report`` gives the routed length of each of the four buses by layer and the wire delay of its longest stage at the slow corner against the 177 ps budget.

Timing budgets
--------------

SRAM figures in this section rest on the kit's macro models, which have only a typical view. They are estimates, and the constraints derate every macro's own delays by 10% each way.

SRAM read
~~~~~~~~~

A macro read takes 218 ps from the clock, 240 ps with the 10% derate. The wrapper registers the read data next to the macro, and bank selection and compare happen in the next cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 709
   * - Macro clock to read data, derated
     - 240
   * - Wire to the wrapper register
     - 20
   * - Register setup
     - 30
   * - Setup uncertainty
     - 21
   * - Margin before the early macro clock
     - 398
   * - Margin with the macro clocked 60 to 100 ps early
     - 458 to 498

SRAM input
~~~~~~~~~~

An SRAM input path holds the launching flop, the wire, the one BIST multiplexer and the macro's setup, which is 50 ps and 55 ps with the derate. The early macro clock is paid for on this path.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 709
   * - Early macro clock, upper end
     - 100
   * - Macro setup, derated
     - 55
   * - Setup uncertainty
     - 21
   * - Launch flop clock to output, slow corner
     - 55
   * - BIST multiplexer
     - 25
   * - Left for logic and wire
     - about 450

Early macro clock
~~~~~~~~~~~~~~~~~

The SRAM clock pins are taken off the register tree at an earlier tap, so that every macro is clocked 60 to 100 ps before the flops around it. This meets the macros' 50 ps input hold by skew instead of delay cells, and it gives the same amount to the read path.

At the fast corner a macro input must see its data no earlier than the hold time plus the hold uncertainty after the macro clock (50 + 8 = 58 ps). The macro clock is early by the offset, less the 5% OCV on each side of the clock branches that the two taps do not share (about 25 ps on roughly 250 ps of branch). The shortest data path is the launching flop's clock to output at the fast corner (about 28 ps, 26.6 ps with the early derate), and the multiplexer adds little to it. At a 60 ps offset the hold margin is therefore about 3 ps, so you must aim the tree at the upper end of the window. At 100 ps the margin is about 43 ps, and the read and input budgets above already assume it.

The record buffer is the exception. Its read data goes to the wrapper's read-data register, which has several hundred ps to spare, while its inputs (the record beat from the path table and the write enable) are among the longest paths of the block. The read enable is decided from registers alone: the output stage holds four beats, one more than the two reads in flight and the beat on the port need, so ``rec_ready`` never reaches a macro pin. Its four macros are therefore clocked only about 30 to 45 ps ahead of the registers (28 to 29 ps in the second layout), by delay buffers of about 16 ps each on their clock pins, and their input hold is met by the logic in front of them and by hold repair rather than by skew.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. Every input and output of the stream and record interfaces meets a port register. ``s_axis_tready`` and ``rec_valid`` each leave through one AND gate of two registers, the port register and its copy of the synchronized core reset.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block
     - Inside, before uncertainty
   * - Ingress stream, in and out
     - ``core_clk``
     - 280 ps
     - 429 ps
   * - Records, in and out
     - ``core_clk``
     - 320 ps
     - 389 ps
   * - AHB-Lite and ``fabric_rst_n``
     - ``fabric_clk``
     - 600 ps
     - 650 ps
   * - Scan ports (shift mode)
     - ``core_clk``
     - 1.5 ns
     - 3.5 ns

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output carries 5 fF. Placed timing at the slow corner is judged from the first placement with scan flops, clock gates, 5% OCV and the uncertainties above.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails under the standard cells, M5, M6 and M7 straps over the core, and M8 and M9 straps over the whole block. The M8 and M9 straps are the block's supply pins, and no signal uses M8 or M9. Over each macro a grid of its own reaches the M4 supply pins with M5 straps and carries them up on M6 straps at the core's pitch and M7 straps at twice the core's density. M6 is the only layer on which wires cross a macro from east to west, so its straps keep the core's pitch there.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch over the logic (um)
     - Pitch over the macros (um)
   * - M5
     - 0.12
     - 2.7
     - 2.7
   * - M6
     - 0.288
     - 5.4
     - 5.4
   * - M7
     - 0.544
     - 10.8
     - 5.4
   * - M8, M9
     - 1.6
     - 10.0
     - 10.0

The kit's macro models draw far more than the estimates below: the sign-off power of the sustained workload gave each SRAM 5.1 to 8.4 mW, about 12 mA for the smallest two-port macro, whose footprint is 8.4 x 28 um. With M5 straps at 5.4 um, M7 at 10.8 um over the macros and M8 and M9 at 20 um, the sign-off drop was 5.4% on VDD and 6.7% on VSS at such a macro. The M1 rails carry a cell's current to the nearest M5 strap at about 70 Ohm/um, which sets the drop under dense clock buffers, so the M5 straps stand at 2.7 um everywhere.

Static IR drop must stay within the specification's limit of 3% on each rail, which is 18.9 mV at the 0.63 V of the slow corner. The chip's own grid adds its drop to the block's, so this block is held to its share, and the 3% is that share. The macro load, by the specification's per-macro estimates, is 2.0 mW for a ``fakeram7_256x256``, 1.2 mW for a ``fakeram_256x128`` and 0.6 mW for a two-port macro. With every macro accessed that is 39.2 mW (8.0 + 14.4 + 16.8 mW), or 62 mA at 0.63 V. The standard-cell load comes from the activity of the sustained workload run, and the IR-drop figure is the one that the sign-off run of the routed block reports.

Memory BIST
-----------

BIST runs a March C- on every macro, with 10 operations an address. The groups run one after the other, so that no group draws more than the functional worst case.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Power (mW)
     - Addresses
     - Cycles
   * - A
     - Path table (4) and pending ways 0 to 3
     - 4 x 2.0 + 4 x 1.2 = 12.8
     - 256
     - 2,560
   * - B
     - Pending ways 4 to 7 and the flow context (4)
     - 8 x 1.2 = 9.6
     - 256
     - 2,560
   * - C
     - Every two-port macro (8 ingress, 4 egress, 2 x ``ENGINES``)
     - 28 x 0.6 = 16.8
     - 128 (64 for the 64x64 macros)
     - 1,280
   * - Total
     -
     -
     -
     - 6,400

Every group draws less than half of the 39.2 mW that the functional worst case draws, so the IR-drop check of functional mode covers BIST. The march takes 6,400 cycles. The drain before it, the table sweep of 256 cycles after it and the register crossings add the overhead, and the whole run to the done bit must stay within the specification's limit of 20,000 cycles, counted from the start write or, if later, from the last beat of the segment in progress or the taking of the second beat of a record started before it. The BIST run measures it. The BIST macro map, the registers and what BIST does to traffic are given in *smb_extractor interface*, section Memory BIST.

Scan
----

After the floorplan every flop is replaced by the kit's ``SDFH`` scan flop, except those that stay out of the chains (below). The scan flops are stitched by location after global placement into 16 chains, which the specification requires to be within 5% of each other in length. The stitch orders the ``core_clk`` flops first and the ``fabric_clk`` flops after them, so that every chain begins on a ``core_clk`` flop and each scan input is timed against that clock in the layout and in shift mode alike. Each domain is ordered along a serpentine of 10 um bands, and the order is cut into 16 equal parts, so chain lengths differ by at most one flop. Only the chain that holds the boundary between the domains changes clock, and a lockup latch (``DLLx1``) is placed at that point.

A chain holds the scan flop count divided by 16. At the plan's estimate of 24,000 flops that is 1,500 flops, or 7.5 us a load at 200 MHz, and the stitch report of the frozen design gives the final length. The following stay out of the chains: both stages of the reset synchronizers, the first stage of every two-flop synchronizer, the lockup latch and the latches inside the clock gates. No chain ends on a synchronizer's first stage. Clock gates are ``ICGx`` cells behind the ``clock_gate`` wrapper, with their test enable driven by ``scan_en``, and ``scan_en`` gets its own buffer tree.

Cells and layers
----------------

Synthesis and optimization use the LVT and SLVT cells. SLVT must stay within the specification's limit of 35% of cells, and the share is reported from the synthesized and the routed netlists. RVT cells appear only where the RTL instantiates them (the BIST select buffers, the core reset buffer and the clock gates). Cells smaller than x1, ``DFFHQx4`` and the falling-edge flops, which have no scan equivalent, are not used.

Signals are routed on M1 to M7, as the specification requires. M4 is the macro pin layer, M5 and M6 carry block-level wiring, and M6 and M7 carry the buses that cross the die. Pins are on M5 (south) and on M4 and M6 (west). M8 and M9 carry power only.

Verification figures
--------------------

The testbench prints these lines, and the sign-off goals read them.

.. list-table::
   :header-rows: 1

   * - Line
     - Run
     - Meaning
     - Limit
   * - ``FIGURE ingress_bytes_per_cycle V``
     - ``+test=workload``
     - 64 x beats accepted / cycles with ``s_axis_tvalid`` high
     - at least 64
   * - ``FIGURE dispatch_latency_cycles N``
     - ``+test=latency``
     - Worst first-beat-to-first-copy latency without contention
     - at most 6
   * - ``FIGURE pairing_latency_cycles N``
     - ``+test=latency``
     - Worst response-first-beat-to-record latency without contention
     - at most 19
   * - ``FIGURE bist_cycles N``
     - ``+test=bist``
     - Cycles from the BIST start write to the done bit, read over AHB
     - at most 20,000

The workload run sends sustained traffic of eight connections at a time, with headers no closer than the specification's one every two cycles. Each client opens 7 to 13 files, at most 12 at once and within 32 outstanding requests, and sends each file one to five READ (20%), WRITE (8%) or QUERY_INFO (72%) requests between its CREATE and its CLOSE. A QUERY_INFO follows every plain CREATE, which keeps a client's CREATE requests far enough apart for the path table's parked slots. The message streams of both directions are written first and then cut into segments, so the message mix does not depend on the segment sizes. Each segment size is drawn from 1 to 9,000 bytes in this mix:

.. list-table::
   :header-rows: 1

   * - Share of drawn sizes
     - Size in bytes
     - Stands for
   * - 30%
     - 1 to 127, evenly
     - Small requests and answers, and the tails of messages
   * - 30%
     - 1,448 to 1,460, evenly
     - Full segments at the Ethernet MSS, with and without TCP timestamps
   * - 10%
     - 9,000
     - Jumbo frames
   * - 30%
     - 128 to 8,999, evenly
     - Everything in between

A stream sends less than its drawn size only when it has held its bytes for 500 cycles, when no stream holds a whole segment and the port would otherwise idle, or while the run winds down. Segments start no faster than the port's bound in section Throughput. The testbench gives each segment an arrival time at least that bound after the one before, kept in hundredths of a cycle, and holds the segment back with idle cycles until that time has passed. The run prints its segment-size histogram in the bins of the mix and the idle cycles that the segment rate took. It also gives the switching activity for the power and IR-drop checks. The latency run is directed and has no contention, so its figures are not taken from the workload. Each of these runs is made on the RTL and on the routed netlist.

Testbench runs
~~~~~~~~~~~~~~

The top-level testbench drives the ingress stream, a record writer and an AHB-Lite master, and checks every record, counter and register read against the reference model. The model counts ``SLOT_SKIPS`` itself, from the slots that cut elements hold, so a test never adds a skip by hand. Throughout every run the testbench samples ``s_axis_tready`` and ``rec_valid`` 1 ps after each rising ``core_clk`` edge and 1 ps before the next, and fails when they differ. It also tracks ``core_rst_n`` through three rising edges as the synchronizer does, resets the model at the third, and from then on fails on any handshake, on either output high while the core is in reset, and on ``s_axis_tready`` high within 256 cycles of the release.

Each run is one line of the bench's plusargs in ``design.json``, and ``signoff run signoff/smb_extractor.toml --only bench`` builds the testbench in Verilator and runs them all.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload +seed=1``
     - Sustained traffic of many connections at the header spacing and the port's segment rate, in segments of 1 to 9,000 bytes of the stated mix, with ``rec_ready`` high 97% of the time, no ``s_axis_tready`` drop, the segment-size histogram and the ingress figure
   * - ``+test=latency``
     - Directed CREATE, READ, WRITE, CLOSE and compound cases without contention, and both latency figures
   * - ``+test=bist``
     - BIST on an idle block and in mid-traffic with ``rec_ready`` low for part of it, pass bits, no beat taken and no record offered while BIST is busy, and the BIST figure
   * - ``+test=resets +seed=2``
     - Each reset alone in mid-traffic, AHB writes in the first three cycles after the fabric reset, ``core_rst_n`` falling at a random point in each eighth of the core period with traffic present, and in each cycle of a record with ``rec_ready`` low
   * - ``+test=reset_lengths +seed=3``
     - Both resets at their minimum lengths (7 core cycles for ``core_rst_n``), alone and together, and in each fabric cycle of a core register access, from a random start state
   * - ``+test=slots``
     - Cut elements, ``rec_ready`` low for 4,000 cycles under responses every two cycles, one free slot with all others held by cut elements, a slot released by ``SLOT_AGE`` and taken by other flows before its flow's rest arrives, eight more cut elements than slots, responses whose flows end inside their copies, and flow ends that drop a waiting element behind two copies on its engine, with the second copy starting in each of the eight lanes, whose records must keep their cycles
   * - ``+test=compound``
     - Compounds in one segment and split across segments, a compound whose elements tie between a busy engine and idle ones and must each meet the pairing limit, a compound whose second and third elements land on busy engines with their latencies reported, both flows of one connection with a cut WRITE on one and the other's segment between, and 24 rounds of three CREATE requests in one segment, the third 8 cycles after the second, each behind a burst of CREATE responses, READ requests and CLOSE responses of other connections with about half the path table in use, whose records must all carry their paths
   * - ``+test=paths``
     - Unknown FileIds, long paths, responses in reverse order and more open FileIds than the path table holds. First, with ``rec_ready`` low: 80 held READ responses with 20 requests of another connection among them, each answered 80 cycles later, which must all pair; 80 held READ responses with 20 requests that each get an interim and a final response, whose final records must carry Interim seen; and a compound CREATE, WRITE and CLOSE, and a READ on the FileId of a successful CREATE response, each behind 34 to 39 held READ responses, whose records must carry the CREATE's path
   * - ``+test=bursts``
     - CLOSE and READ response bursts at the header spacing, line-rate segments of flows in one context bank, and READ responses and CREATE, READ, WRITE and CLOSE exchanges at the header spacing in back-to-back segments of 1,000, 1,460, 512, 1,448, 4,000 and 9,000 bytes and of random sizes from 384 to 9,000 bytes, READ requests and responses in 384-byte segments at element offsets of 33 to 63, 97 to 151, 161 to 191 and 313 to 319 bytes while a quiet flow holds a cut header in a header store, and 300 requests and 300 responses at element offset 344, which reaches the count of section Copy cycles per element, and READ responses 64 bytes long for each cycle of the header spacing in segments one byte longer, of every size from 384 to 400 bytes (from 117 bytes at a spacing of two cycles) and of 385, 500, 1,000 and 1,500 bytes, and in segments of two messages (one where a message is 384 bytes or more) that each end 1, 2 or 3 bytes into a header (``+case=header_spacing``), with no ``s_axis_tready`` drop
   * - ``+test=errors``
     - Framing errors, transforms, reused flow IDs, a full pending set, duplicate keys, interim and unpaired responses, and register access errors
   * - ``+test=corners``
     - Two FileIds in every path-table set with some named again, FileIds all ones in one half only, CREATE paths of every length from 1 to 48 bytes on every engine with exact path checks, ``SLOT_AGE`` of 2 with a cut element resumed just under the limit and one left past twice the limit, flows that end while a cut header holds a header store, segments cut 1 to 3 bytes into a NetBIOS header, a READ request left open while its flow ID starts 16 more connections, a READ whose path slot is taken 16 more times before its response, 34 READs of new FileIds in each of eight path-table sets spread over the table (20, 57, 99, 111, 140, 177, 205 and 240), whose last READ in each set must find no slot, and after two scrub passes 24 more, of which the first 18 in each set must get one and the rest none, 40 READ exchanges of new FileIds in set 77 one after the other, each of whose records must carry its own FileId, followed by a CLOSE of each and a CREATE and a READ of a FileId in that set, whose record must carry the CREATE's path, 40 new FileIds in set 77 one after the other, each named by two READs pending together and then closed, whose READ and CLOSE records must all carry their own FileId with Path valid 0 and Path lost 0, 200 CREATE requests one header spacing long in 1,460-byte segments at the segment bound, with no ``s_axis_tready`` drop, and 17 pending sets (every 16th set from set 3, and set 200), each filled with a first entry 150 requests older than the next seven and then given four more requests, which must replace the first four entries in the order of entry, READ requests of 117 bytes whose last 1 to 8 bytes come as a segment of their own after 0 to 50 idle cycles, each answered 30 cycles later, READ and CREATE requests cut after 80 bytes whose rest comes 40, 50 or 60 idle cycles later, alone and with six READ responses of another flow between the parts, each answered 0 to 8 idle cycles after the rest, the same READ and CREATE requests sent whole in a segment that pauses 40, 50 or 60 cycles after its first beat, and with ``rec_ready`` low a READ request behind 36 held records, followed by 150 or 250 requests cut after 70 bytes on other flows and dropped by a ``flow_end``, whose response must pair once ``rec_ready`` rises, and READ responses at the header spacing in 1,460-byte segments at the segment bound with ``flow_end`` and ``flow_start`` segments of another connection after each of the first 70, during which ``s_axis_tready`` must stay high, and READ responses cut 4, 10 or 16 bytes into their SMB2 header, continued by a segment that still ends before byte 24 after ``SLOT_AGE`` 1 has released their header store or after both stores were taken at the first cut, each of which must be skipped and counted while its request pairs with a later response, and a compound of four READs of one new FileId in path-table set 166, of which the first is answered alone before three READ exchanges of new FileIds take that set's ways again, so that the records of the other three must report the path as lost, READ requests cut 48 bytes into their element, two for each engine, each with an empty segment of its flow before the rest, whose records must carry their own FileId, Length and Offset, after a core reset a READ left open on a ninth connection whose flows step into half 1 while eight other connections do and then on round to the READ's generation, whose epoch has then moved on, so that the response of its 65th connection does not pair and counts in ``UNPAIRED_RESPONSES``, after a further core reset eight connections whose flows all step into half 1 of the generation within one scrub pass, after which a READ exchange of the new generation on each connection pairs, and after another core reset a READ left open on connection 24 while connection 88 restarts 64 times, a READ exchange on each of connections 88 and 152, and 45,000 idle cycles later a READ left open on connection 16 while connections 200 to 208 each restart 32 times, and a READ exchange on connection 208, whose five responses must all pair with no ``s_axis_tready`` drop, and a READ request whose interim response is cut after 32 bytes, with the rest 100 cycles later behind 0 to 6 READ responses of another flow and the final response 0 to 4 idle cycles after the rest (36 cases), each of whose final records must have Interim seen 1 while every interim counts in ``INTERIM_COUNT``, a READ left open while its flow ID starts 512 more connections, whose response on the last one must not pair because the 13th step into a half without a step-free scrub pass bars the connection, with a READ exchange that must pair 40,000 idle cycles later, after the bar, after a core reset a READ exchange after 100 restarts of its connection with nothing open, which must pair with no ``s_axis_tready`` drop, after a further core reset and with ``rec_ready`` low a READ request behind 36 held exchanges while its connection restarts 64 times, whose MessageId the response of the 65th connection repeats, which must not pair and must count in ``UNPAIRED_RESPONSES``, and the same with the READ's own response sent before the restarts, which must pair, after another core reset 510 READ exchanges that fill every path slot but the two parked ones, a CLOSE that frees a third and 30 CREATE exchanges one after the other, each of whose records must carry its path, and a READ of a new FileId in set 0 whose record must carry that FileId, and new FileIds in path-table sets 77 and 78 one after the other, 40 named by five READs and 36 by twelve READs pending together before a CLOSE of each, whose records must all carry their own FileId, and after a core reset a READ of a file that another file's CREATE has pushed to way 1 of path-table set 89, whose record must report the path as lost after 32 CREATE exchanges of other FileIds in that set, after a further core reset a READ left open on a file in way 0 of path-table set 89 while 24 new FileIds in that set are each read and closed one after the other, whose takes of the free way 1 must never step it, so that it is never held, none replaces way 0, every READ and CLOSE record carries its own FileId and the open READ's record carries the file's path, and after another core reset READs of new FileIds sent together, four in one compound, four as messages of one segment and six in one compound, first in path-table set 1, whose way 0 then holds one of the two parked slots, so that each READ after the first replaces the way that the READ before it took, then in set 150, each of whose records must carry its own FileId with Path lost 0 or a FileId of all zeros with Path lost 1, never another file's FileId, the last of each burst its own (``+case=flow_generation``, ``path_generation``, ``path_slot_hold``, ``held_slot_fileids``, ``named_slot_return``, ``create_run_stall``, ``entry_order``, ``cut_turn_stale``, ``cut_rest_response``, ``paused_request``, ``order_wrap``, ``restart_stall``, ``aged_header_store``, ``refused_header_store``, ``compound_shared_slot``, ``empty_segment_resume``, ``ninth_blocked``, ``eight_listed``, ``restart_groups``, ``interim_rest_order``, ``path_generation_way1``, ``unnamed_slot_takes``, ``new_fileid_burst``, ``restarted_read``, ``held_request_key``, ``held_exchange_key``, ``unnamed_parks``, ``five_read_files`` or ``twelve_read_files`` runs one of these twenty-nine alone)
   * - ``+test=bist_resets +seed=4``
     - After a finished BIST, the fabric reset alone in mid-traffic, the core reset alone, a ``BIST_CONTROL`` write met by each reset, and ``CONTROL`` writes cut by the fabric reset in each of their first twelve cycles: no BIST starts, the port keeps flowing, requests made before the fabric reset still pair, and ``CONTROL`` reads back as written or unchanged

The slots run contains the sequence of ``+test=dropped_responses``, which also runs alone as a mode outside this list. READ responses are cut inside their copies and their flows then end after 20 to 128 of their bytes. Each must give a record when at least 32 bytes arrived and a count in ``SLOT_TIMEOUTS`` when at least 24 did, as the interface document (section Slots and copies) states. A CREATE response ended 4 bytes short must give its record, and a later READ on its FileId must have no path. Then 520 successful CREATE responses, 104 at a time on connections of their own, end 96 bytes in, between their lookup and their FileId. Each must free the slot that its request parked, so the model checks the path of every CREATE record exactly, and two CREATE, READ and CLOSE exchanges follow.

The slots run then ends with 15 flow ends that drop a waiting element behind two copies on its engine. Cut READ requests hold every slot of the other engines, a cut header holds a header store so that the second copy takes no deferred window, and the rest of a cut request on another engine follows 0 to 4 cycles after the flow end to compete for the lanes. Each case is sent once with the drop and once with an empty segment in its place, and both records must take the same cycles in the two. In these cases the first response is 428 bytes long. Seven more cases follow on connections of their own, with the rest sent right after the flow end and the first response 404 to 460 bytes long in steps of 8, so that the second copy starts in each of the other seven lanes of the ingress buffer.

In the slots run, no element may be skipped while ``rec_ready`` is low, ``SLOT_SKIPS`` is read four times during the pause, and ``s_axis_tready`` must be low at its end. When the aged slot is taken again, the rest of its element is dropped and the other flows' READ records must carry their own FileId, Length and Offset. Those READs are cut so that a copy resumed into the wrong slot would overwrite these fields.

The corners run also holds the cases ``+case=flow_generation_round`` and ``+case=bar_round``, which run alone and in the ten-engine unit run. The whole corners run also runs the second, on connection 230 without the exchange after the bar and then on connection 299. In the first a READ request stays open while its flow ID starts 64 more connections, which brings the 6-bit generation back to the value of the request. The response of the last connection must not pair and must be counted in ``UNPAIRED_RESPONSES``, and ``s_axis_tready`` must stay high while the connections start, because the connection's epoch has moved on instead of the ``flow_start`` waiting for the scrub (*smb_extractor interface*, Pairing). In the second the flow ID starts 512 more connections, which brings the 4-bit epoch round as well. The 13th step into a half without a step-free scrub pass bars the connection, so the response must not pair, and a READ exchange 40,000 idle cycles later, after the bar, must pair.
