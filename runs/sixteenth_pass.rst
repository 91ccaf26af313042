Sixteenth pass: tests for the path-slot mutants, the rtl check's memory, and a new layout
=========================================================================================

The whole sign-off run of the fifteenth pass's layout gave no verdict, and the mutants check counted 24 and
then 25 of 30 caught in the draw over all modules, against 26 needed (85%). This pass adds two corners cases
that catch the surviving mutants of the path flags, finds why the ``rtl`` check's tool ran out of memory,
mends that in the RTL and lays the block out again.

Cases for the surviving mutants
-------------------------------

Two survivors of the draw lie in the path flags (*smb_extractor microarchitecture*, Pairing pipeline):

* 20: the enable of the count gate of path slot 345 (set 89, way 1) stuck at 0, so the slot's entry count
  keeps the value that it starts with and is never written, not even by a reset.
* 25: ``held_named_q`` inverted, which inverts the named flag that a snapshot forwards from a count write of
  the last two cycles.

Each new case was run on one-off builds of the bench (-O0, three engines) of the RTL and of hand-made copies
of the RTL with the fault. The copies are not committed.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL
     - Copy with the fault
   * - ``+case=unnamed_slot_takes`` (33c9026): after a core reset, a CREATE puts file-b in way 0 of set 89
       and a READ of it stays open, then 24 new FileIds in set 89 are each read and closed one after the
       other. Way 1 is free at each take and no entry names it, so it keeps its generation
       (*smb_extractor interface*, Pairing) and is never held. No take may replace way 0 while way 1 is
       free, so the open READ's record must carry file-b's path (Path valid 1, path length 28).
     - passes
     - slot 345 counted as named (count 5): fails, 2 errors, the open READ's record has Path valid 0 and
       Path lost 1, because every take stepped way 1 until it was held at 15 and the next FileId replaced
       way 0. Slot 345's count held at 0: passes this case, and ``+case=path_generation_way1`` fails it
       (2 errors: the READ's record has Path valid 1 and Path lost 0 after its slot was taken 16 times)
   * - ``+case=new_fileid_burst`` (33c9026): after a core reset, READs of new FileIds sent together, four in
       one compound, four as messages of one segment and six in one compound, first in set 1, whose way 0
       holds one of the two parked slots, then in set 150. Each record must carry its own FileId with Path
       lost 0, or zeros with Path lost 1, and never another file's FileId; the last of each burst keeps its
       own
     - passes; in set 1, 1 of 4, 1 of 4 and 1 of 6 READs keep their FileId, in set 150 2 of each
     - ``held_named_q`` inverted: fails with 22 errors, for example the first READ of the first burst in
       set 1 has the second READ's FileId with Path lost 0. The same bursts in set 150 alone, the first
       form of the case, pass on the copy

Both cases run in the whole corners run, alone with ``+case=``, and in the ten-engine unit run
(``tests/unit/run.sh``). The whole corners run on the RTL of 33c9026 passes and ends at 343,030 cycles.

Two whole runs that ran out of memory
-------------------------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran on clean clones of c096bd4 and then 33c9026, with the
build folder of the fifteenth pass, on the machine alone. Neither gave a verdict.

* c096bd4, 8 jobs: lock, size, placement, design, grid, structure, equiv, crossings, bench (16 of 16, 177 s
  of runs) and coverage passed. The kernel's out-of-memory killer ended the mutants check's two proof reads
  (16 and 18 GB) and then the ``rtl`` check's read of the RTL (21 GB), so ``rtl`` gave ERROR after 2,579 s,
  and the run was stopped.
* 33c9026, 6 jobs, with the OOM score of the mutants check's proof reads raised to 1,000 by a watcher
  script outside the project, so that the kernel would end them first: lock, size, placement, design, grid,
  structure and equiv passed. The ``rtl`` check's read finished and wrote a gate-level netlist of
  7,140,062,856 bytes (JSON), the sign-off process that loads it grew to 42.6 GB, and after ending the two
  proof reads the killer ended the sign-off process itself, after 2,640 s.

Cause. The word-level netlist that the mutants check reads (rtl.json, 68 MB) names 8,892 memory write ports
and 5,628 read ports. Five of the memories are the connections' epoch and flags in pairing, which the RTL
declared as unpacked arrays of 512 and writes in a loop over every connection: ``epoch_q`` (2 bits, 1,024
write and 1,026 read ports), ``crossed_current_q`` (1,536 and 2,048), ``barred_q``, ``crossed_previous_q`` and
``crossed_close_q`` (1,536 write ports each). A gate-level mapping gives every word a select per port, about
7.1 million word-bits of muxes for these five against 0.13 million for the next memory (``lru_q`` of the path
flags). 6a91f23 declares them as packed vectors, so the same 3,072 flops are written by bit selects and no
memory is inferred. Synthesis then gives 179,189 cells (181,427 before) and the same 42,688 registers.

The bench passes on the RTL of 6a91f23 in one-off builds at three engines: ``+test=corners`` whole (244 us,
478 s), ``+test=paths``, and alone ``restart_groups``, ``bar_round``, ``ninth_blocked``, ``eight_listed``,
``flow_generation_round`` and ``flow_generation``, the cases of the epochs and the bar.

Layout of 6a91f23
-----------------

``make gds views picture THREADS=4`` on a clean clone of 6a91f23 with an empty build folder, 36 minutes from
synthesis to the picture:

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifteenth pass (f34f1d2)
     - Sixteenth pass (6a91f23)
   * - Synthesis
     - 181,427 cells, 42,688 registers, area 59,031 um2
     - 179,189 cells, 42,688 registers, area 59,005 um2
   * - Placement
     - 75.1% of the core
     - 75.3% of the core
   * - Setup and hold slack after the clock tree's repair (the flow's own timing)
     - +11.0 ps, +7.7 ps
     - -4.6 ps, +8.0 ps
   * - Global route, after its repair
     - 40 tracks of overflow; slack -36.3 ps setup, -51.2 ps hold
     - 26 tracks of overflow (15 on M4, 6 on M2, 3 on M6, 2 on M7, most between x 268 and 287 um and y 95
       and 110 um); slack -46.2 ps setup, -12.3 ps hold
   * - Detailed route
     - 0 violations; +8.3 ps, +7.9 ps
     - 0 violations; -17.9 ps, +8.1 ps
   * - Timing ECO on the routed database
     - +7.6 ps, +8.0 ps
     - +1.4 ps, +1.5 ps
   * - Sign-off command, ``--only slack,electrical,parasitics,corners`` (its own out folder)
     - slack 54 of 54, setup +9.3 ps, hold +6.0 ps
     - slack 54 of 54, setup +2.4 ps, hold +1.5 ps; electrical 19 of 19, parasitics 3 of 3, corners 14
       of 14

The slack is thinner than on the fifteenth pass's layout. The worst path after the clock tree's repair ran from
``u_pairing.a_data_q[32]`` to ``u_pairing.a_epoch[0]``, the read of the connection's epoch in the first cycle
of stage A, which is now a select from a 1,024-bit vector where it was a read of a memory. runs/layout.png is
the picture of this layout.

Whole run of 6a91f23
--------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of 6a91f23 with the layout above, 8 jobs,
the machine to itself, with the same watcher on the mutants check's proof reads. No stage of the flow ran
again and no process was ended by the out-of-memory killer. The run took 8,262 s (2 hours 18 minutes):

.. code-block:: text

   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 1135 s
   PASS  bench        16 of 16 items passed, 1359 s
           note: the runs took 156 s in all; over 40 s makes gatesim and mutants slow
   PASS  lvs          7 of 7 items passed, 1365 s
   PASS  coverage     3 of 3 items passed, 2459 s
   PASS  power        4 of 4 items passed, 3244 s
   PASS  rtl          6 of 6 items passed, 3726 s
   PASS  ir           2 of 2 items passed, 3766 s
   PASS  slack        54 of 54 items passed, 3811 s
   PASS  gatesim      24 of 24 items passed, 3883 s
   PASS  drc          3 of 3 items passed, 4268 s
   PASS  mutants      2 of 2 items passed, 5288 s
           note: survivor 2 (all): rtl/pairing.sv:683: 'crossed_current_q[connection] || crossed_previous_q[connection]' stuck at 0, in the logic of u_pairing.crossed_close_q
           note: survivor 7 (all): rtl/front_copy_channel.sv:363: bit 0 of a constant inverted in 'queue[0]', in the logic of u_dispatcher.g_channel[0].u_channel.next_carry_ok
           note: survivor 9 (all): rtl/front_lane_arbiter.sv:154: u_dispatcher.u_arbiter.lane_rd_en[3] stuck at 1
           note: survivor 23 (all): rtl/front_beat_ring.sv:32: u_dispatcher.u_extract.entries[5] stuck at 0 (Yosys's $memrd_v2, pin DATA, bit 5 of 512)
           note: survivor 95 (control): rtl/pairing.sv:696: u_pairing.scrub_pass_end stuck at 1 as the condition of 'end else if (scrub_pass_end) begin', in the logic of u_pairing.crossed_close_q
           note: survivor 102 (control): rtl/front_copy_channel.sv:170: 'job.stop > limit' stuck at 1, in the logic of u_dispatcher.g_channel[1].u_channel.active
           note: survivor 104 (control): rtl/pairing.sv:684: bit 1 of the value after 'end else if (crossing) begin' inverted in 'if (rst || sweep) begin', in the logic of u_pairing.epoch_q (Yosys's $mux, pin A, bit 1 of 2)
           note: survivor 108 (control): rtl/pairing_path_flags.sv:622: 'group_pass_end_q && slot_count_q[2]' stuck at 1, in the logic of u_pairing.u_path_flags.g_group[1].g_slot[11].count_age
   PASS  exceptions   3 of 3 items passed, 7455 s
   PASS  constrained  26 of 26 items passed, 7458 s
   PASS  clocks       24 of 24 items passed, 7458 s
   PASS  sdc          33 of 33 items passed, 7459 s
   PASS  routing      6 of 6 items passed, 8262 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS smb_extractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, grid, structure, design, crossings, parasitics, electrical, corners and macros passed as well (the
excerpt leaves their lines out). Figures of the run (its report.json and runs/signoff.csv, which the
command's ``--record`` wrote): setup slack +2.4 ps and hold slack +1.5 ps, 339.1 mW on the workload run, IR
drop 2.20% (15.4 mV) on VDD and 1.83% (12.8 mV) on VSS, coverage 98.87% of lines and 98.09% of branches,
179,155 synthesized cells as the command counts them, 2,050,870 um of wire, 0 of 227,444 signal nets open.

The mutants check caught 26 of 30 in the draw over all modules (86.7%, 85% needed) and 16 of 20 in control
logic (80%, 70% needed). The RTL change of 6a91f23 moved the draw: slot 345's count gate and
``held_named_q`` are no longer in it, so this run does not count the two new cases against them. The new
survivor 2 keeps a connection's close flag at 0, so no step is ever taken as close and no connection is
barred. 7e8a1cd, after this run, adds a ``bar_round`` on connection 230 to the whole corners run: on a
hand-made copy of the RTL with the close flag always 0, the whole corners run with seed 1 fails both rounds
(on connections 230 and 299, 8 errors), and so does ``+case=bar_round`` alone (7 errors); the RTL passes.
Why the mutants check's run of the whole corners run on this mutant passed was not traced, and the
mutants check of the local CI run below, which runs the new round, still counts 2 as a survivor.

The project's checks ran in the same make (``make -k checks``):

* scan: 16 chains of 2,667 to 2,668 flops, each flushed on the netlist, and the broken chain is caught;
* reset: no control output unknown in 400 core cycles after reset, on the RTL and the netlist, and the bad
  case is caught;
* SLVT: 18.52% of 222,521 cells, utilization 77.5% of the 86,747 um2 core;
* equivalence of the RTL and the routed netlist: EQUIVALENT, and the inverted port is caught;
* IR drop per BIST group: at most 2.283% on VDD and 2.328% on VSS (14.4 and 14.7 mV), and the hot macros
  are caught;
* timing model: every port within the bounds at each corner, and the fast model against the slow layout is
  caught;
* BIST map: 34 macros with the document's number, group and pass bit, and the swapped macros are caught;
* bus report: **fails**. The bist_path bus's longest stage, from ``u_mbist.a_expect`` to
  ``u_pairing.g_path[1].u_path.expect_q`` through 3 repeaters over 346.6 um, takes 195.2 ps against the
  177 ps budget of *smb_extractor specification*, Cross-die wiring; command_links (137.3 ps), path_write
  (108.3 ps) and record (163.2 ps) are within it. The fifteenth pass's layout passed this check. The case
  with a budget of 1 ps is caught. No ECO of the stage was run.

Not run or not met
------------------

* The bus report fails on the bist_path bus (195.2 ps against 177 ps), and no ECO of that stage was run.
* No run of the mutants check has counted the two new cases: the draw of 6a91f23 no longer holds the two
  mutants, and the cases were seen to fail only on the hand-made copies above.
* The control survivors 95, 102, 104 and 108 have no test.
* The bench's runs take 156 s together, against the 40 s that the sign-off command asks for.
* ``+test=bursts +case=read_spacing`` still fails at ten engines, as in runs/read_spacing.rst.
* CI: a local run of ``.ci/run`` on 33c9026 was stopped after 3 minutes to free the machine for the layout.
  A local run on a clean clone of dd1ce57 with an empty HOME, after the whole run, took about 50 minutes and
  printed no failure but those of the bad inputs that its checks must catch: bench 16 of 16, coverage,
  mutants (26 of 30 and 16 of 20, the same survivors as the whole run, 2 among them), the flow from
  synthesis through the ECO with the same figures as above (222,521 cells, 77.5%, 26 tracks of overflow,
  0 router violations, setup +1.4 ps and hold +1.5 ps in the flow's timing) and the routed checks. Its exit
  status was not captured.
* The whole corners run's new ``bar_round`` on connection 230 does not make the mutants check catch survivor
  2 (the CI run above), although it fails on the hand-made copy; the difference was not traced.
