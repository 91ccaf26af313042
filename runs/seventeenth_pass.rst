Seventeenth pass: path slots, restarts, held requests, the ten-engine copy path and a new layout
================================================================================================

Four faults of 9ae71d6 were open at the ports: path slots held though no pending entry named them, a
connection barred after 64 restarts, a request held back across 64 restarts that paired with the newest
connection's response, and stalls at ten engines with a header every two cycles. This pass mends the first
three, narrows the fourth, lays the block out again from synthesis and runs the whole sign-off on the result.

Path slots
----------

Every park stepped the parked slot and wrote a park count that counted as named, so a slot that a CREATE
response had freed still counted as named and stepped again at its next park. A slot that more than four
entries named counted as named until a whole scrub pass had found none of its entries, so each take in between
stepped it. After eight steps within two passes a way is held and no FileId takes it.

The entries of a CREATE request and of its related requests now count on the CREATE's slot like any other
entry, so a park needs no count of its own and steps the slot only while an entry names it. Counts are exact up
to five for every slot, and four spill entries of 11 bits count the entries beyond five of four slots at a time
(*smb_extractor interface*, Pairing). The path flags gain 102 flops.

Restarts and held requests
--------------------------

A connection whose generation stepped into a half three times in a row, each step within two scrub passes of
the one before, was barred, which 64 restarts on one flow ID within four passes bring about even with nothing
open. A request's entry took the epoch that was live at entry, so a request that ``rec_ready`` held back while
its flow IDs started 64 more connections was entered under the newest connection's epoch and generation.

The epoch is now 4 bits, held in entry bits 87:85 with Generation[5] standing for bit 0. Each connection counts
its steps into a half since the last scrub pass in which it made none, and only the 13th such step bars it.
Pairing sends each epoch step to the engines and the command links, every engine slot counts the steps into
its element's half from the element's start, and stage A adds the step of its own cycle, so an element is
matched under the epoch of its arrival however long it waits. An element whose connection stepped twice into
its half since its arrival never pairs. The connections' epochs and counts take 4,608 flops (3,072 before).
Stage A and the scrub read a barred mark of one bit through the connection mux rather than the count (eb3f836).

Copy path at ten engines
------------------------

At 8 to 10 engines each copy channel holds a third queued job. The stalls of ``+test=bursts
+case=read_spacing`` fall in the short segments but not in 1,460-byte segments or in the exchanges, so the case
still fails (run record *READ responses at the header spacing of ten engines*). Three engines keep the
two-job channel, and synthesis at three engines gives the same netlist with and without this change.

Tests
-----

Each case was run on one-off builds of the whole-block bench (-O0) of the RTL of 9ae71d6 with the new
testbench, and of the merged RTL. The cases run in the whole corners run and alone with ``+case=``.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of 9ae71d6
     - Merged RTL
   * - ``unnamed_parks``: after a core reset, 510 READ exchanges fill every slot but the two parked ones, a
       CLOSE frees a third, then 30 CREATE exchanges one after the other and a READ of a new FileId in set 0
     - fails at three and at ten engines, 14 errors: from CREATE 21 on, 9 of 30 CREATE records lack their
       path, and the last READ's record has FileId 0
     - passes at three and at ten engines
   * - ``five_read_files``: 40 new FileIds in set 77 one after the other, each named by five READs pending
       together, then closed
     - fails, 52 errors: from file 32 (MessageId 0x240) on, 48 of 240 records lack their FileId
     - passes at three and at ten engines
   * - ``twelve_read_files``: the same with twelve READs of each of 36 FileIds in set 78
     - fails, 56 errors
     - passes; a copy of the merged RTL without the spill entries fails it with 56 errors
   * - ``restarted_read``: after a core reset, 100 restarts of connection 88 with nothing open, then a READ
       exchange
     - fails, 8 errors: no record, and ``UNPAIRED_RESPONSES`` rises by 1
     - passes at three and at ten engines
   * - ``held_request_key``: with ``rec_ready`` low, a READ behind 36 held exchanges, 64 restarts of its
       connection, and a response with its MessageId on the 65th connection
     - fails, 9 errors: the response pairs and its record carries the first READ's Length 1111 and Offset
       0x5000
     - passes at three and at ten engines: no record, ``UNPAIRED_RESPONSES`` rises by 1
   * - ``held_exchange_key``: the same with the READ's own response sent before the restarts
     - passes
     - passes
   * - ``bar_round``: a READ left open while its flow ID starts 512 more connections
     - passes
     - passes; a copy of the merged RTL with the bar forced off fails it alone (7 errors) and the whole
       corners run (8 errors, in the rounds on connections 230 and 299)

On one-off builds of the merged RTL at three engines the bench's twelve sign-off runs pass (the whole
corners run ends at 279 us, against its watchdog of 320 us), and ``restart_stall`` passes once its restarts
go through the shared ``pace_restart`` (1b6e398). At ten engines ``unnamed_parks``, ``held_request_key``,
``restarted_read`` and ``five_read_files`` pass alone.

Bus repair
----------

On the layout of 6a91f23 the bus report failed on the bist_path stage from ``u_mbist.a_expect`` (195.2 ps
against 177 ps). The ECO's bus repair had stopped at another stage of that bus (``u_mbist.a_cmp``), whose
repeaters were already at their largest drive, and never reached ``a_expect``. 5e68a13 sizes up the scan flop
that drives such a stage and then passes over a stage with nothing left to size. The ECO stage of the same
layout, run again with it, sized the ``a_expect`` stage's inverters and the bus report passed (bist_path
171.3 ps), with the ECO's timing unchanged (+1.4 ps setup, +1.5 ps hold).

Layout
------

``make gds views picture THREADS=4`` on a clean clone of daed6ba with an empty build folder, 28 minutes from
synthesis to the picture. The RTL of 9b7ad80 and later synthesizes to the same netlist byte for byte at three
engines, so the flow found every stage done on 1b6e398, the revision of the whole run below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixteenth pass (6a91f23)
     - Seventeenth pass (daed6ba, 1b6e398)
   * - Synthesis
     - 179,189 cells, 42,688 registers, area 59,005 um2
     - 192,238 cells, 44,393 registers, area 60,687 um2
   * - Placement (``make targets``)
     - 75.3% of the core
     - 76.7% of the core
   * - Setup and hold slack after the clock tree's repair (the flow's own timing)
     - -4.6 ps, +8.0 ps
     - +4.3 ps, +7.3 ps
   * - Global route
     - 26 tracks of overflow (15 on M4, 6 on M2, 3 on M6, 2 on M7); slack -46.2 ps setup, -12.3 ps hold
     - 21 tracks of overflow (17 on M4, 3 on M6, 1 on M2, 16 of them at x 171 um between y 60 and 111 um);
       slack -22.6 ps setup, -23.8 ps hold
   * - Detailed route
     - 0 violations; -17.9 ps, +8.1 ps
     - 0 violations; -8.0 ps, +5.5 ps
   * - Timing ECO on the routed database
     - +1.4 ps, +1.5 ps
     - +6.3 ps, +7.6 ps

The ECO's bus repair sized 39 repeaters and the scan flop ``u_mbist.a_cmp``, and left the bist_path bus's
longest stage at 162.0 ps. runs/layout.png is the picture of this layout.

Project checks
--------------

``make -k checks`` on the clone of 1b6e398 with this layout, all passed, each also catching its bad input:

* scan: 16 chains of 2,773 to 2,774 flops, each flushed on the netlist;
* reset: no control output unknown in 400 core cycles after reset, on the RTL and the netlist;
* SLVT: 17.19% of 230,656 cells, utilization 79.1% of the 86,747 um2 core;
* equivalence of the RTL and the routed netlist: EQUIVALENT;
* IR drop per BIST group: at most 2.297% on VDD and 2.482% on VSS, at 362.0 mW of logic power;
* timing model: every port within the bounds at each corner;
* BIST map: 34 macros with the document's number, group and pass bit;
* bus report: the four buses within 177 ps a stage and on their layers, the longest stages 131.9 ps
  (command_links), 151.2 ps (path_write), 153.3 ps (record) and 162.0 ps (bist_path).

Mutants before the whole run
----------------------------

``signoff run signoff/smb_extractor.toml --only mutants`` on a clean clone of daed6ba, in its own out folder
beside the flow, 2,230 s: 27 of 30 caught in the draw over all modules (survivors 7, 9 and 23, the same
places as before) and 16 of 20 in control logic (survivors 90, 102, 104 and 108). Survivor 90 holds the path
flags' ``rst || clear`` at 0 in the logic of ``take_step``, and 104 inverts bit 2 of the value that the
epoch register's reset mux passes, where the sixteenth pass's survivor 104 inverted bit 1 of the 2-bit epoch.
102 and 108 are the sixteenth pass's. The draw no longer holds that pass's survivors 2 and 95, since the
close flag is gone.

With survivor 90 the scanner keeps its window over a core reset, so the parked slots lie elsewhere than way 0
of sets 0 and 1. e1bca88, after the whole run's revision, makes ``new_fileid_burst`` require that exactly one
READ of each burst in set 1 keeps its FileId. A copy of the RTL with that fault fails ``+case=new_fileid_burst``
with ``+verilator+rand+reset+1``, as the mutants check runs it (3 errors: 2 of 4, 2 of 4 and 2 of 6 READs kept
their FileId), and the RTL passes with and without that start state. No mutants check has run with it.

Whole run of 1b6e398
--------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of 1b6e398 with the layout above, 8 jobs,
the machine to itself but for one-off bench builds, with a watcher outside the project that raises the OOM
score of the mutants check's proof reads. No stage of the flow ran again.

The run took 11,938 s (3 hours 19 minutes) and ended with SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 1333 s
   PASS  lvs          7 of 7 items passed, 1371 s
   PASS  coverage     3 of 3 items passed, 2480 s
   PASS  bench        16 of 16 items passed, 2828 s
           note: the runs took 202 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 5642 s
   PASS  rtl          6 of 6 items passed, 5904 s
   PASS  power        4 of 4 items passed, 5977 s
   PASS  slack        54 of 54 items passed, 6018 s
   PASS  drc          3 of 3 items passed, 6418 s
   PASS  mutants      2 of 2 items passed, 7649 s
           note: survivor 7 (all): rtl/front_copy_channel.sv:370: bit 0 of a constant inverted in 'queue[0]', in the logic of u_dispatcher.g_channel[0].u_channel.next_carry_ok
           note: survivor 9 (all): rtl/front_lane_arbiter.sv:154: u_dispatcher.u_arbiter.lane_rd_en[3] stuck at 1
           note: survivor 23 (all): rtl/front_beat_ring.sv:32: u_dispatcher.u_extract.entries[5] stuck at 0 (Yosys's $memrd_v2, pin DATA, bit 5 of 512)
           note: survivor 90 (control): rtl/pairing_path_flags.sv:340: 'rst || clear' stuck at 0 as the condition of 'if (rst || clear) begin', in the logic of u_pairing.u_path_flags.take_step
           note: survivor 103 (control): rtl/front_copy_channel.sv:173: 'job.stop > limit' stuck at 1, in the logic of u_dispatcher.g_channel[1].u_channel.active
           note: survivor 105 (control): rtl/pairing.sv:698: bit 2 of the value after 'end else if (crossing) begin' inverted in 'if (rst || sweep) begin', in the logic of u_pairing.epoch_q (Yosys's $mux, pin A, bit 2 of 4)
           note: survivor 109 (control): rtl/pairing_path_flags.sv:664: 'group_pass_end_q && slot_count_q[2]' stuck at 1, in the logic of u_pairing.u_path_flags.g_group[1].g_slot[11].count_age
   PASS  ir           2 of 2 items passed, 10394 s
   PASS  exceptions   3 of 3 items passed, 10928 s
   PASS  routing      6 of 6 items passed, 11938 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS smb_extractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Grid, structure, design, crossings, macros, electrical, parasitics, corners, clocks, constrained and sdc
passed as well (the excerpt leaves their lines out). Figures of the run (its report.json and runs/signoff.csv,
which the command's ``--record`` wrote): setup slack +6.5 ps and hold slack +6.6 ps (func and bist, slow and
fast corner), 342.6 mW on the workload run, IR drop 2.20% (15.4 mV), coverage 98.76% of lines and 98.00% of
branches, 192,204 synthesized cells as the command counts them, 2,073,849 um of wire. The mutants check drew
the same places as the run alone on daed6ba, whose control survivors 102, 104 and 108 are this run's 103, 105
and 109.

``make -k checks`` ran again in the same make after the verdict, with the same results as in section Project
checks, and the make took 206 minutes in all.

Not run or not met
------------------

* ``+test=bursts +case=read_spacing`` still fails at ten engines (6 errors), and the 4 stall cycles that the
  fault report gives for answered responses in segments of 1,024 to 9,000 bytes were not reproduced.
* A related request that reaches the port after its CREATE's response can now land on the slot after it was
  parked again at the same generation, so its record shows the later CREATE's path (*smb_extractor interface*,
  Pairing). No test sends that order.
* A bar still takes a connection that steps into a half 13 times with no step-free scrub pass, and an element
  held back across two steps into its half never pairs; no test holds an element across the tightest
  spacing of a step and its own arrival.
* The bench's runs take 202 s together, against the 40 s that the sign-off command asks for.
* The survivors 7, 9, 23, 103, 105 and 109 have no test, and no mutants check has run with e1bca88's
  stricter ``new_fileid_burst``.
* No local CI run was made on this revision.
