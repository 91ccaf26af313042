smb_extractor design review
===========================

The plan of smb_extractor was reviewed against concrete cases before design work began. Each case was worked through the plan step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards), and only faults that a case could show were kept. The plan was then changed as the table says, and *smb_extractor specification*, *smb_extractor interface* and *smb_extractor microarchitecture* describe the changed design.

Testbench runs are named by their ``+test=`` argument. A run marked *netlist* is made on the routed netlist as well as on the RTL. Flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Flows 1 to 9 each end a segment 100 bytes into a CREATE and continue only after all nine. A cut message held a whole engine, so the ninth found none and ``s_axis_tready`` stayed low for good.
     - serious
     - A message takes one of the four 256-byte slots of an engine buffer. The flow context keeps the slot and the bytes copied, and the copy resumes with the flow's next segment. Slots are released at flow end or by age. With no free slot the message is skipped and counted, and the port does not stall.
     - ``+test=review_cut_slots`` (nine flows), ``+test=review_slot_exhaust`` (40 flows, skip count checked), ``+test=workload`` (no ``s_axis_tready`` drop)
   * - 2
     - A request compound CREATE, READ, CLOSE carries no FileId, and in the response the CREATE's FileId sits in another engine's buffer after the READ has paired. The READ and CLOSE records carried all ones.
     - serious
     - The flow context keeps the path-table slot of the open compound's CREATE, and related requests name it. The CREATE response writes its FileId into the slot, which moves to the FileId's set when the response compound ends. A related CLOSE cancels the move. The latency table takes only header words 0 and 1.
     - ``+test=review_compound`` (in one segment, and split across two with another flow between), ``+test=latency``
   * - 3
     - A READ response needs the request's FileId, length and offset (at least 250 bits), which did not fit the 128-bit pending entry.
     - serious
     - The FileId is kept only in the path table, where every FileId that a request names gets a slot. The pending entry holds the tag, command, interim flag, age, length, offset and the slot's index and generation, bit by bit as the interface gives.
     - ``+test=review_unknown_file`` (READ of 65,536 bytes at 1 MiB on an unknown FileId, reverse-order responses, more than 512 open FileIds)
   * - 4
     - A 48-byte path (384 bits) did not fit the record's second beat. A third beat would need 1.5 beats a cycle, and 100 back-to-back CLOSE responses would fill the egress buffer and stall the ingress.
     - serious
     - A record stays two beats, and the path spans both, as the interface lays out.
     - ``+test=review_long_path`` (24-character path), ``+test=review_close_burst`` (100 CLOSE responses, sustained READ responses, no ``s_axis_tready`` drop)
   * - 5
     - A core reset between the two beats of a record, with ``rec_ready`` low, left the record writer one beat out of step for every later record.
     - serious
     - Bit 255 of every record beat marks a first beat, and the record writer drops a second beat that has no first beat.
     - ``+test=resets`` (core reset in each cycle of a record, with the testbench's record writer checking every later record)
   * - 6
     - A reused flow ID paired with the old connection's dead request, a ninth request to a full set had to wait (and deadlock) or evict, and the path table started from all ones in gate-level simulation.
     - serious
     - A generation per flow, stepped by ``flow_start``, is part of every pending tag and slot owner. A full set replaces its oldest way and counts it. The path table's valid and owner state is in flops that the reset clears.
     - ``+test=review_flow_reuse``, ``+test=review_full_set`` (nine colliding requests give 8 records and one eviction), ``+test=review_ones_start`` *netlist*
   * - 7
     - An AHB write in the first or second cycle after ``fabric_rst_n`` rose completed OKAY and was lost. A beat was accepted and a record beat sent on the edge at which the core reset took effect.
     - serious
     - ``fabric_rst_n`` is released synchronously to ``fabric_clk`` and timed as an AHB input. The asynchronously asserted core reset is ANDed into ``s_axis_tready`` and ``rec_valid`` after their registers, under a ``set_max_delay``.
     - ``+test=resets`` (AHB writes in the first three cycles after the fabric reset, core reset at eight offsets within a cycle with traffic present)
   * - 8
     - A BIST start during traffic dropped requests, accepted about 1,280 beats that were never stored, wrote march data into flow contexts and offered march words as records.
     - serious
     - A BIST start closes the ingress port, drains every unit, runs the march, sweeps the tables and opens the port again. No record is offered between start and done.
     - ``+test=review_bist_traffic`` (start mid-workload with ``rec_ready`` low for part of it)
   * - 9
     - The locked ``cells = 160000`` lets a 240,000-cell synthesis pass the size check.
     - serious
     - Not adopted. The locked value is a ceiling on synthesis, set at twice the estimate because synthesis settings alone move the count by half. The size is met by choosing ``ENGINES`` at the first synthesis to come nearest 80,000 placed cells, and the synthesized count is held against the machine's fit of about 110,000.
     - The first synthesis record in ``runs/`` (cell count and ``ENGINES``), the placed cell count in the README's targets table
   * - 10
     - The 20,000-cycle BIST limit had no goal, so a 25,000-cycle BIST would pass sign-off.
     - serious
     - The testbench prints ``FIGURE bist_cycles N``, and the locked limits hold ``bench_bist_cycles`` to at most 20,000.
     - ``+test=bist`` *netlist*, judged by the sign-off bench goal
   * - 11
     - Segments of eight flows of one context bank, one a cycle, need a read and a write every cycle of a single-port macro, so the ingress buffer filled after about 256 cycles.
     - serious (budgets), minor (limits)
     - The context is read once per segment start, and the write-back is posted, forwarded and drained in free bank cycles. A port carries at most one segment every 2.37 cycles, so the sustained case cannot occur.
     - ``+test=workload`` (eight flows of one bank at line rate), ``+test=review_bank_burst`` (one segment a cycle, no loss)
   * - 12
     - A lookup from the eastmost engine to the westmost pending way is about 400 um, over the 177 ps stage budget.
     - minor
     - Lookups are registered once under the centre of the pending row. The longest stage is then the eastmost engine's link, about 290 um, which takes 120 ps on M6 and M7.
     - The first placement's record in ``runs/`` (lookup net lengths and slow-corner slack)

The review also recomputed these and found them sound: the macro area (34,955 um2) and the 400 x 200 um outline (61.8% utilization), the north row's width (362.8 um) and height, the 855 south and 133 west pins, the SRAM read and input budgets, fast-corner hold at the SRAM inputs with the early macro clock (about 3 ps of margin at a 60 ps offset, so the tree aims at the upper end), port-register skew, the BIST cycles (6,400) and group power, scan balance and the bound on the crossings.
