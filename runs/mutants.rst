Mutant check: the RTL as Yosys reads it
=========================================

The sign-off mutant check reads the RTL through Yosys, writes it out and runs the bench on that. With no
mutant on, every run failed on the RTL of bfc8fba and later: CREATE records lost their paths, and the
workload run reported 214 errors. The same bench passed on the RTL under Verilator directly.

Cause
-----

Signals of the two builds were compared cycle by cycle in the latency run. The engine commands, the engine
buffer's read data and the engine copy port differed, and the first difference was at cycle 423 in
``u_dispatcher.g_channel[1].u_channel.request_beat``: ``060c183060c183`` from the RTL against
``0600183060c183`` from the Yosys-read RTL. The line was in the copy channel's lane request::

    request_beat[7*lane_b[2:0] +: 7] = lane_b[9:3];

Yosys turns this left-hand part-select with a variable base into a select with a negative base over the 7-bit
value (``_37_[$signed(_01_) +: 56]`` with ``_01_ = -(7*lane)``), and the simulator returns 0 for a select
that is partly out of range. Lane b of every two-lane copy step therefore read ingress beat 0, and bytes 0 to
3 or 12 to 15 of the 128-bit copy words came out wrong. A module with only that block, taken through the same
Yosys steps, gave the same value. The whole design had exactly three such selects, one in each copy channel.

Fix
---

Commit 0944253 chooses each 7-bit field with a constant base, lane by lane. A Yosys equivalence proof
(``miter -equiv``, ``sat -prove-asserts``) showed the new block equal to the old one for every input, on the
channel before the first-step extra lanes were added. The current channel also writes lane c, and its rewrite
was checked by the bench and the front-end unit bench, not by a proof.

Result before the bursts run passed
-----------------------------------

With the fix on the RTL of aaa7faa, ten of eleven runs passed on the Yosys-read RTL, each twice; the eleventh
(bursts) failed there as on the RTL, so the check stopped without a score. To get a first figure, the check
was run once more on a copy whose bench list left out the bursts run (1,125 s). This is a lower bound, not
the project's result:

* all modules: 17 of 30 mutants caught, against the bar of 26 (fails);
* control logic: 16 of 20 caught, against the bar of 14 (passes).

The 17 survivors and the test that would most likely catch each are below. The tests are proposals from
each mutant's text and have not been written or run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Likely test
   * - ``pairing_path_flags.sv:398``, one slot's flag write enable inverted
     - Fill all 512 path slots and check every record's path
   * - ``clock_gate.sv:10``, clock stuck at 1 on the slot-flag gate of group 3, slot 9
     - The same 512-slot fill
   * - ``pairing.sv:797``, ``b_fileid_q[24]`` stuck at 1 in the FileId compare
     - Two FileIds of one pending set that differ only in bit 24
   * - ``extract_engine.sv:593``, ``file_id_ones[0]`` stuck at 1
     - A related request whose FileId is all ones in one half only
   * - ``extract_engine.sv:582``, path-length compare constant on engine 2
     - CREATE paths of every length from 1 to 48 bytes on every engine
   * - ``extract_engine.sv:712``, bit 248 of the lookup beat
     - Probably not observable, pairing reads no lookup bit above 114
   * - ``front_lane_arbiter.sv:101``, ``lane_rd_en[3]`` stuck at 1
     - Probably not observable, only extra reads while idle
   * - ``dispatcher.sv:807``, ``cut_nb``
     - A segment that ends inside the 4-byte NetBIOS header
   * - ``dispatcher.sv:767``, ``protocol_match``
     - A protocol ID split across a segment boundary
   * - ``dispatcher.sv:534``, ``free_store_walk``
     - A flow end while a cut element's copy is stored, then reuse of that slot
   * - ``front_slot_table.sv:75``, age tick stuck at 1
     - A cut message resumed just under the age limit
   * - ``front_copy_channel.sv:146``, ``job.stop > limit`` stuck at 1
     - A segment that ends exactly at a message's end
   * - ``smb_extractor.sv:320``, ``beat_last`` stuck at 0 in ``read_short_end``
     - A short last beat carrying the flow-end flag
   * - ``framer.sv:248``, ``post_valid``
     - Back-to-back segments of one flow that overrun the post buffer's forwarding
   * - ``ingress.sv:76``, ``segment_open_q`` stuck at 0
     - Not known yet
   * - ``front_beat_ring.sv:31``, ``entries[5]`` stuck at 0
     - A header byte with bit 5 set at that ring position
   * - ``mbist.sv:153``, ``two_ops`` stuck at 0
     - Exact checks of the BIST operation or cycle count

The line numbers are those of the RTL of aaa7faa.

Result on the current RTL
-------------------------

``signoff run --only lock,design,bench,mutants`` at commit 0944253, where every bench run passes (1,585 s)::

    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 56.667 % (at least 85), 17 of 30 caught (0 others proved equivalent)

Every run now passes on the RTL as Yosys reads it, and the control-logic draw meets its bar. The draw over all
modules catches 17 of 30, against the bar of 26, so the mutant item stays open. The survivors are largely
those of the table above; none of the proposed tests has been written yet.

Tests for the survivors
-----------------------

The testbench gained checks in the BIST run and a twelfth run, ``+test=corners``, each written from the
interface document for a behaviour that a survivor breaks. The RTL is unchanged. Each new check was first
tried against its mutant planted by hand in a scratch copy of the RTL, and then the sign-off check was run on
the branch.

* ``+test=bist`` now fails when BIST takes fewer than the 6,400 cycles of the march alone, and the BIST start in
  mid-traffic meets segments with idle cycles between their beats. The segment in progress at the start must
  end before the done bit is set.
* ``+test=corners`` covers a FileId with bit 24 clear through CREATE, READ and CLOSE, two FileIds in every
  path-table set with both FileIds of every fourth set named again, a core reset, related READ and CLOSE whose
  FileId is all ones in one half, ``SLOT_AGE`` 2 with one cut element resumed after about 1,500 cycles and one
  left past 4,096, 392 CREATE requests 8 cycles apart with path lengths 1 to 48 on every engine and failed
  responses, segments that end 1 to 3 bytes into a NetBIOS header, flows that end while a cut header holds a
  header store, and type 0x20 messages cut at random points.

The tests need four behaviours that the interface document left open, and section Slots and copies and
section Pairing now settle them: the path-table set is the XOR of the FileId's 16 bytes, two free slots are
held parked ahead of CREATE requests, a CREATE request 8 or more cycles after the previous one always finds a
parked slot, and a waiting copy is released after between one and two times ``SLOT_AGE`` x 1,024 cycles. The
reference model checks parked CREATE paths exactly while the corners run asks it to, and the set fill accepts
a lost FileId in at most the two sets that can hold a parked slot.

Result
------

``signoff run signoff/smb_extractor.toml -j 3 --only design,bench,mutants`` at commit 7766566 (1,326 s for the
mutants)::

    PASS  bench        16 of 16 items passed, 190 s
    FAIL  mutants      2 of 3 items passed, 1326 s
            fail pending/*: nothing fails under the pending row smb_extractor:mutants: remove the row

    all      pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Both draws met their bars. The survivor ``pairing.sv:797`` (``b_fileid_q[24]``) turned out to sit in the
compare of one way only, so the exchange on a FileId with bit 24 clear, which puts the FileId in the other
way, did not catch it. Commit adf01f4 names both FileIds of every fourth set a second time in the set fill, so
that a miss in either way replaces a FileId of a set of two. The same check at commit adf01f4 (1,376 s for
the mutants, 21.1 s for the twelve bench runs)::

    PASS  bench        16 of 16 items passed, 278 s
    FAIL  mutants      2 of 3 items passed, 1376 s
            fail pending/*: nothing fails under the pending row smb_extractor:mutants: remove the row

    all      pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

    corners: 2 of 640 READ records lost their FileId, in 2 sets of two and 0 fuller sets
    mutant 27: BENCH FAIL 1 errors, first: FileIds lost in 38 path-table sets that held only two, at most 2 expected

The one failing item asks for the pending row of the mutant check to be removed, which is a change to
signoff/ and is left to its owner.

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit 0944253
     - Commit 7766566
     - Commit adf01f4
   * - All modules (bar 26 of 30)
     - 17
     - 26
     - 27
   * - Control logic (bar 14 of 20)
     - 15
     - 15
     - 15

The mutants caught since commit 0944253, and the run that first failed on each at commit adf01f4:
``pairing_path_flags.sv:398`` and ``clock_gate.sv:10`` (set fill, 3 sets lost a FileId),
``dispatcher.sv:537`` (header stores after a flow end), ``extract_engine.sv:582`` (path lengths),
``extract_engine.sv:593`` (half-ones FileIds), ``front_slot_table.sv:75`` (``SLOT_TIMEOUTS`` reads 0 after
twice the age limit), ``pairing.sv:797`` (set fill) in ``+test=corners``, and ``mbist.sv:153`` (4,143 cycles),
``ingress.sv:76`` (segment held until done) and ``dispatcher.sv:810`` (``FRAMING_ERRORS`` off by one) in
``+test=bist``.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test tried and why it does not catch it
   * - ``front_lane_arbiter.sv:130``, ``lane_rd_en[3]`` stuck at 1
     - No test can: the copy channel takes lane data only in the fixed third cycle after its own read, so the
       extra reads of lane 3 only refresh a register that nothing reads at that time.
   * - ``front_beat_ring.sv:31``, ring entry 0 byte 0 bit 5 stuck at 0
     - Type 0x20 NetBIOS messages cut at random points in six flows. Byte 0 of the previous-beat entry is used
       only for a header that starts at offset 0 of the beat before the walker's, and the walker selects the
       previous beat only for a start 1 to 31 bytes back (offset 33 to 63), so the bit is never selected.
   * - ``extract_engine.sv:712``, bit 248 of a lookup command
     - None written: pairing reads bits 241 to 255 of a command only to build the entry of a request, never
       for a lookup.

The five survivors of the control-logic draw were not targeted in that pass, because that draw met its bar.

Tests for the control-logic survivors
-------------------------------------

The corners run gained five more groups of checks for the five survivors of the control-logic draw at
commit adf01f4. Each mutant was planted by hand in a scratch copy of the RTL, in the form that the mutant
check's netlist gives it, and the corners run was taken with and without it. The RTL and the draw are
unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it breaks
     - Check that catches it
     - Corners run with the mutant
   * - ``dispatcher.sv:770``, ``protocol_match``
     - Byte 5 of the ProtocolId is not checked while only 6 or 7 bytes of the message are in. The verdict
       is kept in the flow's framing state when no header store is free, and the resumed header is rebuilt
       from it.
     - READ requests with one bad ProtocolId byte (bytes 5 to 7), their first segment ending 5 to 8 bytes
       into the message while two cut CREATE headers hold both header stores, then their responses
     - ``FRAMING_ERRORS reads 8, expected 12``, with 4 more in ``SLOT_SKIPS``
   * - ``pairing.sv:1252``, ``tag_valid_q``
     - The valid bit of tag 7 (engine 1, message slot 3) is cleared in every cycle, so a successful CREATE
       response decoded in that slot never moves its path to the FileId.
     - After a core reset, CREATE, READ and CLOSE exchanges with 0 to ``slots - 3`` slots held by cut READ
       requests, so that the CREATE response visits every message slot, each record checked exactly
     - READ and CLOSE records of ``exchange\c428.txt`` and later come out without their path
   * - ``dispatcher.sv:1109``, ``pending_space``
     - A resumed copy for engine 0 that waits in the pending register goes by the space of channel 1, so it
       is pushed into a full channel 0.
     - Every slot holds a cut READ request, and the resumed segments arrive grouped by engine, so that a
       resumed copy meets a full channel while the others are idle (three rounds)
     - READ records carry the FileId, length and offset of an earlier request's copy
   * - ``smb_extractor.sv:320``, ``read_short_end``
     - A flow that ends in a one-beat segment resumes its waiting copy instead of dropping it at the load.
     - The same exchanges, each holder's flow ended by a marker or by one beat that leaves its element cut
     - The ingress stops taking segments, and the watchdog ends the run
   * - ``front_copy_channel.sv:154``, ``job.stop > limit``
     - Nothing that a test can reach, see below.
     - READ requests on 16 flows, their segments ending at, one byte before, one byte after and inside
       their copies, and at the copy's end, all flows interleaved
     - Passes

``front_copy_channel.sv:154`` cannot be seen at the ports. The mutant sets the condition of the clamp of
channel 1's active job to true. A cut reaches the newest job of its slot only, and that is always the job of
the segment that is ending, from its element start or its resumed copy. The dispatcher sends the cut only
when that copy runs past the segment's last byte (``end_copy_cut``, ``load_cut``), so the job's stop is
always above the cut's limit and the condition is already true. A probe in the scratch copy, over the whole
corners run, found no cut of an active job with its stop at or below the limit. A segment that ends exactly
at an element's end or at its copy's end sends no cut at all.

The corners run now takes about 29,800 cycles, against 18,700 before.

``signoff run signoff/smb_extractor.toml -j 3 --only design,bench,mutants`` at commit 7a5124f (1,194 s for
the mutants, 24.2 s for the twelve bench runs, 5.0 s of it the corners run)::

    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        16 of 16 items passed, 432 s
    PASS  mutants      2 of 2 items passed, 1194 s

    all      pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The figures of the workload, latency and BIST runs are those of commit adf01f4: 64.00 bytes per cycle and
5,789 cycles, dispatch latency 6 and pairing latency 18 cycles, and 6,696 BIST cycles. Every run printed
``BENCH PASS``. The corners run caught all four mutants that it can reach (``dispatcher.sv:770``,
``pairing.sv:1252``, ``dispatcher.sv:1109`` and ``smb_extractor.sv:320``), and ``front_copy_channel.sv:154``
survived as expected.

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit adf01f4
     - Commit 7a5124f
   * - All modules (bar 26 of 30)
     - 27
     - 27
   * - Control logic (bar 14 of 20)
     - 15
     - 19

Open: cut responses give a record
---------------------------------

While these checks were written, cut READ responses were first used to hold the slots, and the RTL disagreed
with the model. A response whose segment ends inside its copy is paired at once, from its first bytes, and
sends its record (or, without an entry, counts in ``UNPAIRED_RESPONSES``). When its flow then ends, the same
element is also dropped and counted in ``SLOT_TIMEOUTS``. Section Slots and copies of the interface document
says that such an element is dropped, so no record should come out of it. The testbench keeps the check as
``+test=dropped_responses``, which is not among the sign-off runs because it fails on the current RTL::

    ERROR: [521] RECORD_COUNT with a response cut 60 bytes in reads 1, expected 0
    ERROR: record without a request: READ flow 941 msgid 0xe000 status 0x00000000 ... length 4096 offset 0
    [2231] dropped_responses: counters: messages 8, records 0, transforms 0, framing 0, skips 0, timeouts 4, ...
    BENCH FAIL 13 errors, first: RECORD_COUNT with a response cut 60 bytes in reads 1, expected 0

Either the RTL or the interface document must change, and the RTL is frozen, so this is left to the
design's owner. The checks of the corners run hold their slots with cut requests instead, which both agree
on.

Survivors of R6
---------------

The mutant check on R6 caught 26 of 30 mutants over all modules and 18 of 20 in control logic. Three
survivors were new in the changed copy channel and slot table (7, 96 and 105), and three were those of the
table above at new line numbers (9, 23 and 26). Each new one was planted by hand in a scratch copy of the
RTL, in the form that the mutant check's netlist gives it, beside a probe that reports every cycle in which
the mutant would change its signal. The twelve runs were then taken with each. The RTL is unchanged.

Survivor 96 (``front_slot_table.sv:222``, ``engine_window[2]`` inverted in ``pick_window``) offers the
window, the first 32 bytes written at once from the header registers, only while engine 0 or 1 could take
it or engine 2 could not. When engine 2 holds the only free slot, an element there goes through a deferred
window, and its first 32 bytes reach the slot three cycles later. The latency run now holds every slot but
one with cut READ requests and sends a response into the last one, with the free slot on each engine in
turn, and fails when ``DISPATCH_LATENCY`` or any record passes the bound of section Latency. The response
beside held slots pairs in 16 to 18 cycles on the RTL::

    ERROR: [3213] a record came 22 cycles after its response, over the bound of 19
    BENCH FAIL 1 errors, first: a record came 22 cycles after its response, over the bound of 19

The dispatch bound was seen to fail once, on a scratch copy of the testbench with the bound set to 5.

The other five cannot change what the ports show, or change only the cycle of a copy under load, where the
interface set no bound. Survivor 7 was answered later, in section Survivor 7 and short segments below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test sees it
   * - 105, ``front_copy_channel.sv:166``, ``job.stop > limit`` stuck at 1 in the cut of channel 1's
       active job
     - The mutant would also clamp an active job that already stops at or before the cut's limit, which
       stretches it to the limit and clears its final flag. A cut reaches only the newest job of its slot,
       and the dispatcher sends one only when the copy of the segment that is ending runs past its last
       byte, so that job stops above the limit. An earlier job of the slot is still in the channel only
       while the new segment's copy waits in the pending register, and the cut of a pending job stays out
       of the channel. The probe saw no cut at or past a job's stop on any channel in the twelve runs, in
       the corners run with seeds 2 to 7, in the workload run with seeds 2 and 3, or in the slots and bursts
       runs with other seeds.
   * - 7, ``front_copy_channel.sv:356``, channel 0's ``next_carry_ok`` reads the drop flag of the second
       queue entry instead of the first
     - With a drop job first and a copy behind it, the channel asks for the drop job's carry lane as an
       extra read. That only loads the carry register, which the next copy reloads or does not use, because
       a drop job writes nothing. With a copy first and a drop job in the second entry, the copy misses the
       early read of its carry lane and starts one cycle later from its own carry step. No byte changes in
       either case. The first case came once in the slots run and the second in none, and every run took
       the same number of cycles with the mutant as without it. A one-cycle delay behind a busy channel is
       absorbed by the ingress buffer, and a stall test would need the copy budget without slack, which
       findings 21 and 22 leave open and which would stall the RTL as well.
   * - 9, ``front_lane_arbiter.sv:130``, ``lane_rd_en[3]`` stuck at 1
     - Lane 3 is read at address 0 in every idle cycle. A channel takes lane data only in the third cycle
       after its own granted read. A lane that a step did not ask for lies before the job's first byte or
       past its last, so its bytes are masked out of the write and its carry is never read by that job. BIST drives the read
       enable through its own mux.
   * - 23, ``front_beat_ring.sv:31``, ring entry 0 byte 0 bit 5 stuck at 0
     - Byte 0 of the beat before the walker's reaches the header only through the first candidate at
       offset 0. That candidate is chosen only for a header that began in the segment before, and its
       offset is then the distance less the bytes seen, modulo 64. With at most 31 bytes seen, the offset
       is 33 to 63.
   * - 26, ``extract_engine.sv:712``, bit 248 of a lookup command
     - Pairing keeps bits 241 to 255 of every command as the slot field, but reads it only for a CREATE
       request or when bit 241 is set, and a lookup carries 0 there. The FileId fold reads bits 113 to 240
       only.

``signoff run signoff/smb_extractor.toml -j 4`` at commit 5635f1c, with ``--only lock,design,bench``, then
``--only mutants`` and ``--only coverage``::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  mutants      2 of 2 items passed, 738 s
    PASS  coverage     3 of 3 items passed, 157 s

    all      pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control  pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - Commit 5635f1c
   * - All modules (bar 26 of 30)
     - 26
     - 26
   * - Control logic (bar 14 of 20)
     - 18
     - 19
   * - Lines and branches covered
     - 99.2%, 98.0%
     - 99.2%, 98.0%
   * - Latency run
     - 2,275 cycles
     - 3,432 cycles
   * - Twelve bench runs, simulated time
     - 12.1 s
     - 16.9 s

The bench figures are unchanged: 64.00 bytes per cycle, dispatch latency 6, pairing latency 18 and 6,696
BIST cycles. The two simulated times were taken on a loaded machine and differ by more than the latency
run's 1,157 extra cycles account for (0.17 s and 0.30 s for that run). The survivors are now 7, 9, 23 and
26 over all modules and 105 in control logic. Survivors 7 and 105 were probed and argued, not proved.

Survivor 7 and short segments
-----------------------------

Survivor 7 (``front_copy_channel.sv:356``, bit 0 of the queue index in ``next_carry_ok`` of channel 0) makes
the channel read the drop flag of its second queue entry where it decides the early carry read of the first.
With a copy first in the queue and a drop job behind it, the copy misses the read of its carry lane beside
the last step of the job ahead, so it loads at its first step instead of its second. The triple read of a
first step wins that cycle back when both extra lanes are free. The cycle is lost only when an older channel
reads the copy's carry lane in the cycle after the load, and the record of a response copied so then comes a
cycle later. A drop that makes a record later is seen at the record port, so the mutant is not equivalent.

The slots run now ends with 15 such cases. Cut READ requests hold every slot of two engines, a cut header
holds a header store so that the second response takes no deferred window, and two READ responses go to the
third engine in one segment. The flow end of the last cut request on that engine follows at once, so its
drop job queues behind both copies, and the rest of a cut request on the next engine follows 0 to 4 cycles
later to compete for the lanes. Each case runs once with the drop and once with an empty segment of an idle
flow in its place, and both records must take the same cycles, as *smb_extractor interface*, section Slots
and copies, now states. On the RTL the two passes agree in every case (18 and 32 to 34 cycles). The mutant,
planted by hand in a scratch copy of the RTL and then drawn by the sign-off check, fails one case on
engine 0::

    ERROR: [48705] a drop behind two copies moved their records from 18 and 32 to 18 and 33 cycles (rest 4 cycles later, case 13)

The workload run moved to segments of 1 to 9,000 bytes in the same work (*smb_extractor specification*,
section Verification figures). It stalls this RTL near short segments, which is finding 20 of
*smb_extractor design review*, and the RTL is not changed here. Every check that needs all runs to pass on
the RTL stops on that run. ``signoff run -j 2`` at commit 4a21d8a, with ``--only design,bench``, then
``--only design,coverage`` and ``--only design,mutants``::

    FAIL  bench        15 of 16 items passed, 190 s
            fail run/test=workload,seed=1: BENCH FAIL 1 errors, first: s_axis_tready fell in 1 cycles of the workload
    ERROR coverage     1 of 2 items passed, 220 s
            error run: run test=workload,seed=1 of smb_extractor_tb does not pass
    ERROR mutants      0 of 1 items passed, 270 s
            error run: with no mutant on, run test=workload,seed=1 of smb_extractor_tb does not pass on the RTL as Yosys reads it

The workload run of that commit prints::

    segment bytes: 1-127:51 128-383:3 384-1447:21 1448-1460:54 1461-8999:40 9000-9000:6, 37 sent short of their drawn size, 78 idle cycles for the segment rate
    traffic took 5534 cycles, 5453 beats in 5454 valid cycles, 1 stall cycles
    ERROR: [5927] s_axis_tready fell in 1 cycles of the workload
    221 records matched, 1 without their path, worst pairing latency 27
    FIGURE ingress_bytes_per_cycle 63.99

The other eleven runs pass, and the twelve take 22.4 s together, of which the slots run takes 4.2 s. To get
the coverage and mutant figures, both checks were run once more on a copy of the same commit whose workload
draws no size under 128 bytes (the short share set to 0, all else unchanged). That copy is not the branch,
and its figures stand for the branch only once finding 20 is fixed::

    PASS  coverage     3 of 3 items passed, 233 s
    PASS  mutants      2 of 2 items passed, 1288 s

    all      pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutant 7 was caught by ``+test=slots`` with the line above. The survivors are now 9, 23 and 26 over all
modules and 105 in control logic, whose reasons in section Survivors of R6 still hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 2df5f6a
     - Commit 4a21d8a
   * - All modules (bar 26 of 30)
     - 26
     - 27 (copy without short segments)
   * - Control logic (bar 14 of 20)
     - 19
     - 19 (copy without short segments)
   * - Lines and branches covered
     - 99.2%, 98.0% (at commit 5635f1c, not run again)
     - 99.2%, 98.0% (copy without short segments)
   * - Workload run
     - 5,559 cycles, 64.00 bytes a cycle, 216 records, no stall
     - 5,927 cycles, 63.99 bytes a cycle, 221 records, 1 stall cycle
   * - Slots run
     - 35,544 cycles, 985 records
     - 50,010 cycles, 1,045 records
   * - Twelve bench runs, wall time
     - 20.8 s
     - 22.4 s

The times were taken on a loaded machine. The unit benches were not run, because they use no file of the
testbench that changed.
