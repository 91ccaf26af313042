RTL freeze
==========

The RTL was frozen at commit 0944253. Until the fifth pass ``rtl/`` and ``models/`` did not change, and every
fix that the runs called for went into the layout scripts or the testbench:

* the placement repair that stopped early, and the setup miss at the dispatcher's job registers, into the
  flow (7bfec8f, a0294e9), see `fourth_pass <fourth_pass.rst>`_;
* the missing port buffer on ``fabric_rst_n`` into the ECO stage (a231780);
* the power-up record beats of the gate-level runs into the record writer (f12ccf0);
* the mutant survivors into new tests (``+test=corners`` and stricter BIST checks, runs/mutants.rst).

From here on an RTL change needs a reason from a report, a review or a failing test, and its commit message
gives that reason.

Basis
-----

The whole sign-off run on the layout of 0944253 (`signoff_fourth <signoff_fourth.rst>`_, run A) judged the
RTL's function checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the RTL of 0944253
   * - bench
     - 15 of 15 items, every run passes
   * - coverage
     - lines 99.1% (2,889 of 2,915), branches 98.2% (1,126 of 1,147), bar 90% each
   * - rtl, equiv
     - pass (the synthesized and final netlists against the RTL)
   * - mutants
     - 17 of 30 then; 27 of 30 with the tests added after the freeze (bar 26)

Outline at freeze
-----------------

The first placement of the frozen RTL with the final flow (layout of 7bfec8f) reports 54,628 um2 of cells,
macros and taps. At the specification's 63% utilization the core needs 54,628 / 0.63 = 86,711 um2, which as a
2:1 rectangle is 416.4 x 208.2 um. With the 1.08 um core margin on each side the die is 418.6 x 210.4 um, and
the floorplan keeps the 420 x 210 um outline (88,200 um2) set in the third pass. Its core of 86,747 um2 holds
the placement at 63.0% (``make targets``: "utilization 63.0% of 86747 um2"). Routing, the ECO and hold repair
take the final utilization to 66.9%.

Changes after the freeze
------------------------

Each change below had a reason from a failing test or a report, given in its commit message. After 1791786
every bench run passed, and equivalence of the routed netlist with the RTL passed in sign-off's equiv and rtl
checks. The bursts case added in c70e762 still fails after the last change (below).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 7c16e58
     - The front slot table chooses its engine by comparing each engine's index with the round-robin pointer,
       instead of reading ``engine_queue`` and ``engine_window`` at an index built from it.
     - Synthesis warned that both reads could pass the end of the three engines, so a netlist could take any
       value there. The warnings are gone, with 118,587 cells instead of 119,631.
   * - c0bda86 (632e8ad)
     - The dispatcher's job select takes its event branch only when the event issues a job.
     - The front-end unit bench at three engines lost a resumed copy that waited behind a full channel: one
       element never completed in each of its 233, 261, 331 and 566-byte segment runs, and none does after.
   * - 9b794ea
     - A one-beat segment's cut goes into the pending register with its parked resume, and a channel takes a
       copy's last write from the job.
     - The front-end unit bench copied past the end of a one-beat segment whose resume was parked behind a full
       channel.
   * - 60afa50
     - A queued copy job's carry lane is read beside the step before it, a job whose carry lane holds none of
       its bytes starts at its second step, and an element on a busy channel takes a deferred window.
     - The bursts run stalled ``s_axis_tready`` for 26, 77, 48 and 47 cycles at 512, 1,000, 1,448 and 1,460-byte
       segments, and the front-end unit bench for 148, 81, 63 and 50. Both give 0 after, at every size the runs
       send from 384 to 9,000 bytes.
   * - f638505
     - A deferred window is copied into its engine's held registers a cycle after the take.
     - The first placement of 60afa50 missed the clock by 12.2 ps from the beat ring's read positions into the
       header registers. It places at -2.1 ps after this change in its own build, and the layout of the
       merged RTL at +0.8 ps.
   * - 1791786 (test cd6e8ed)
     - An engine sends a kind 5 command for a dropped CREATE response, and pairing frees the path slot that
       the response's lookup noted for its tag, if the slot is still parked at the noted generation.
     - The slots run's new sequence of 520 successful CREATE responses ended after 96 bytes failed with 88
       record mismatches. From the 439th drop on, CREATE records came without their path, because every
       drop left its request's slot parked (design review, finding 19). Every run passes after.
   * - 8057722 (test c70e762)
     - A resumed cut header whose engine's held window registers are taken writes its window from one set of
       resume window registers, and other elements take deferred windows while a header store is held.
     - The bursts run's case of element offsets 33 to 319 in 384-byte segments beside a quiet flow's held
       header store stalled ``s_axis_tready`` for 180 cycles (design review, finding 21). It stalls 28
       after, the same without the held store.
   * - 240f267 (test c70e762)
     - Both words of a deferred window ask for the job's carry lane, and the lane arbiter grants an extra read
       beside a granted step that reads the same macro at the same beat.
     - The same case stalled for 28 cycles where the offset steps by one byte every four elements, the
       walker waiting at segment loads for channels that had fallen behind. It stalls 20 after and still
       fails (design review, findings 21 and 22).
   * - 5430f25 (test 68d8fb2)
     - An event finishes its segment whenever its next boundary lies at or past the segment's end, cutting a
       copy that runs past it in the same cycle, and a load looks into the second beat of its segment.
     - The bursts run's cases at the port's segment bound stalled ``s_axis_tready`` at 1, 191, 255 and
       256-byte segments, 34 cycles at the worst (design review, finding 20). After it those cases and the
       workload run, whose segments now start at 1 byte, pass (``--only design,bench`` on the merge of both
       lines of work: 15 of 16 runs, only the offset sweep of findings 21 and 22 failing).

The dropped-response rule (d791f1f) changed the interface document, the reference model and the test, not the
RTL. The failure that led to 1791786, on the RTL before it:

.. code-block:: text

   [32399] slots: round 3: 104 CREATE responses dropped after byte 96
   ERROR: record differs
       expected CREATE flow 645 msgid 0xf00454 status 0x00000000 path len 36 "dropped\r4\c22.txt"
       received CREATE flow 645 msgid 0xf00454 status 0x00000000 fid 00000000000000000000000000000000 length 0 offset 0
   BENCH FAIL 88 errors, first: record mismatch

.. list-table::
   :header-rows: 1

   * - Check
     - Before 1791786
     - After
   * - bench runs
     - slots fails, the other runs were not repeated
     - 12 of 12 pass, 18.2 s of simulation together
   * - unit benches
     - pairing and engine benches fail
     - 11 of 11 pass
   * - coverage, lines
     - 99.2%
     - 99.2% (3,004 of 3,028)
   * - coverage, branches
     - 97.95%
     - 97.95% (1,149 of 1,173)
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20, with the same survivors (7, 9, 23, 26 and 105)

1791786 was not synthesized or laid out, and the gate-level runs were not made on it.

The changes from 9b794ea on came after release 1.0 and were judged by the bench, coverage and mutant checks
and by the sign-off checks of their layout that the README lists, not by a whole sign-off run. They raise the
synthesized design from 118,766 to 129,905 cells, and the placed design from 63% to 65% of the core.

Release 1.1
-----------

Release 1.1 (70bf8c4, ``v1.1``) holds the RTL of f638505 and none of the later rows of the table above. It does not
contain the path-slot release of finding 19 in *smb_extractor design review*. That fix (1791786), its test
(cd6e8ed) and its freeze record (a175ded) appear in ``git log`` of main, because e29488c merged them with the
tree of the time kept unchanged, but the RTL, the testbench and this record of release 1.1 have none of them.
The fix was kept out because its layout left 1 track of global-route overflow (runs/eighth_pass.rst). In
release 1.1 a dropped successful CREATE response therefore leaves its path-table slot taken, as the errata of
the README state.
After the release the test and the fix were applied to main again, as 9002789 and 0065380, which the row of
1791786 above stands for.

Copy channel at unaligned offsets
---------------------------------

The bursts run's two cases from design review findings 21 and 22 were added in c70e762. On the RTL before
8057722 the first failed and the second passed:

.. code-block:: text

   [34576] bursts: a quiet flow holds a cut header, 124 element offsets from 33 to 319
   ERROR: [37672] s_axis_tready fell in 102 cycles of READ requests beside a held header store
   ERROR: [40861] s_axis_tready fell in 78 cycles of READ responses beside a held header store
   [40955] bursts: 180 stall cycles beside the held header store
   [41161] bursts: 300 requests and 300 responses at element offset 344
   [44988] bursts: 0 stall cycles at offset 344

The cause was the rule that kept deferred windows free while a header store was held, so that a quiet flow
turned them off for every busy channel. Sent one offset at a time (48 READ responses each, offsets 5 to 388),
the held store stalled the port for 2 to 16 cycles at offsets 129 to 319 that are not multiples of 8, and not
at all without it. 8057722 gives resumed cut headers their own window registers and drops the rule. The
offset sweep then stalled the same with and without the held store, so 240f267 went after the carry reads.

.. list-table::
   :header-rows: 1

   * - Check
     - Before 8057722
     - After 8057722
     - After 240f267
   * - bursts, offsets beside a held store
     - 102 and 78 stall cycles
     - 20 and 8
     - 14 and 6, fails
   * - bursts, offset 344
     - 0 stall cycles
     - 0
     - 0
   * - other bench runs
     - pass
     - not repeated
     - 11 of 11 pass, 17.8 s of simulation for all 12

Still open: the offset sweep stalls where two channels need one macro at different beats, which the count in
*smb_extractor specification*, section Copy cycles per element, leaves out. 8057722 and 240f267 were not
synthesized or laid out, so their timing against the 709 ps clock is unchecked. The resume window registers
add about 300 flops and one more input to each engine's copy multiplexer, and the arbiter's beat compare runs
beside the grants.

Faults at the ports after the sixteenth pass
--------------------------------------------

Each change below answers a case of the corners run or of the bursts run that failed on 9ae71d6 (runs/seventeenth_pass.rst).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 7b87e40, 0a19b59, 0bcdf75
     - CREATE and related requests count on their path slot, a park steps the slot only while an entry names it, four spill entries count beyond five
     - ``unnamed_parks``, ``five_read_files`` and ``twelve_read_files`` failed: free slots stepped at every park and slots with more than four entries at every take, until they were held and FileIds and paths were lost
   * - b5af010, eb3f836
     - 4-bit connection epochs, a step count that bars only at the 13th step into a half, and the epoch of each element's arrival carried to its entry
     - ``restarted_read`` failed (100 restarts with nothing open barred the connection) and ``held_request_key`` failed (a held READ paired with the 65th connection's response)
   * - f1c6c2e
     - A third queued job in each copy channel at 8 to 10 engines
     - ``+test=bursts +case=read_spacing`` stalled in short segments at ten engines; it still fails (runs/read_spacing.rst)

Synthesis at three engines gives 192,238 cells and 44,393 registers (179,189 and 42,688 on 6a91f23), and the
placement fills 76.7% of the core (75.3%).
