Fifteenth pass: restarts, named path slots and lookup order at the ports, and a new layout
==========================================================================================

This pass mended three faults at the ports and cut the stalls of short segments at ten engines. Restarts of
a connection no longer block the other connections of its group, a path slot that no pending entry names is
taken again without a generation step, and a lookup takes effect in the order in which its element arrived
also when its header write trails a resume. Every RTL change went in with a test that failed first. The
three-engine block changed, so the flow laid it out again from synthesis on the merged revision, and the
sign-off command ran whole on a clean clone of f34f1d2.

Tests and mends
---------------

The figures before come from the RTL of 97dc685, which at three engines synthesizes to the same netlist as
2823a5b and differs at ten engines only in the close CREATE requests. The ten-engine figures come from one-off
builds of the bench with ``ENGINES`` set to 10 at -O0.

.. list-table::
   :header-rows: 1

   * - Fault, test
     - Before, 3 and 10 engines
     - After
   * - A step into a half of the generation on a connection that was listed already, or on a ninth
       connection, blocked every connection of its group by ``flow[6:1]`` for two scrub passes. A 2-bit epoch
       and four flags for each connection replace the list and the groups (70ad76d, 1565166).
       ``+test=corners +case=restart_groups``: a READ open on connection 24 while connection 88 restarts 64
       times, READ exchanges on connections 88 and 152, and 45,000 idle cycles later a READ open on
       connection 16 while connections 200 to 208 each restart 32 times, then an exchange on 208
     - ``UNPAIRED_RESPONSES`` reads 5: none of the five responses gives a record
     - all five pair, no ``s_axis_tready`` drop
   * - The bar of a connection that steps into a half three times close together, ``+case=bar_round`` (a READ
       open while its flow ID starts 128 more connections, so that the epoch comes round)
     - new case. With the bar taken out of the RTL it fails: the 129th connection's response pairs with the
       first one's request
     - the response does not pair, and an exchange after two idle passes pairs
   * - The count of the entries that name a path slot saturated at more than one and never came down, so a
       slot once parked or named twice stepped its generation at every take and was held at 7 or 15. Each
       slot now counts its entries exactly up to four, counts each off at its final response, replacement,
       close or loss, and falls back to the scrub pass above four (f89e726).
       ``+case=named_slot_return``: 40 new FileIds in set 77 one after the other, each named by two READs
       pending together and then closed
     - 28 errors: from the 33rd FileId (MessageId 0xC0) the READ records carry FileId 0, Path valid 0 and
       Path lost 0
     - every record carries its FileId
   * - A response took its place in pairing's order only at its header write, which trails a resume or a
       busy copy channel, so a final response could be looked up before its interim. Every element now takes
       its turn at its start, and again at its resume (7d13285). ``+case=interim_rest_order``: a READ whose
       interim response is cut after 32 bytes, the rest 100 cycles later behind 0 to 6 READ responses of
       another flow and the final response 0 to 4 idle cycles after the rest (36 cases)
     - 31 of 36 final records with Interim seen 0 at three engines, 26 of 36 at ten; ``INTERIM_COUNT`` 5
       and 10 of 36
     - 0 of 36 at three and ten engines
   * - At ten engines a resumed copy waited for the one pending register while another slot's copy held it,
       although most channels had room. Ten engines have a second pending register (c8cc217,
       runs/read_spacing.rst). ``+test=bursts +case=read_spacing`` at ten engines, 128-byte READ responses at
       the header spacing in segments of 190, 191, 255, 383 and 1,460 bytes, and 200 requests each followed
       at once by its response
     - 44, 25, 8, 41, 117 and 521 stall cycles
     - 27, 15, 11, 27, 117 and 523: still fails (6 errors). ``+test=bursts`` at ten engines: 2 errors, then 1

The sign-off bench's corners run now ends at about 202 us of simulated time, so its watchdog is 260,000 ns.
The test command at three engines passed 16 of 16 runs on the merged RTL. The RTL simulates about 2.4 times
slower than before the pass (the BIST run took 6.7 s before the named count and 16.1 s after it, on one
core), which lengthens the sign-off command's coverage and mutant runs.

One-off build of the merged RTL at ten engines (76b4ea1, the same RTL as f34f1d2): ``+test=corners`` whole,
its cases ``restart_groups``, ``bar_round``, ``named_slot_return``, ``interim_rest_order`` and
``flow_generation_round``, ``+test=paths`` with and without ``+case=held_requests``, ``+test=compound``,
``+test=workload`` and ``+test=bursts +case=header_spacing`` pass.
