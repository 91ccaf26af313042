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
