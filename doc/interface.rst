smb_extractor interface
=======================

smb_extractor takes the reassembled TCP payload of one 400GbE monitor port, finds the SMB2 and SMB3 messages in it, and sends one file-operation record for every CREATE, CLOSE, READ or WRITE response that pairs with its request. This document gives what you see at the ports and registers, in enough detail to verify the block from it. Sizes are for ``ENGINES = 8``.

Ports
-----

All ports of the ingress and record interfaces are sampled and driven on the rising edge of ``core_clk``. The AHB-Lite port is on ``fabric_clk``. South-edge pin order is given by the pin file of the layout (flow/pins.tcl) and nowhere else.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.41 GHz (709 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, taken on both edges through a two-flop synchronizer on ``core_clk``
   * - ``s_axis_tdata``
     - in
     - 512
     - core
     - Payload, byte *i* of the beat in bits ``8i+7:8i``
   * - ``s_axis_tkeep``
     - in
     - 64
     - core
     - Byte *i* present
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - Last beat of a segment
   * - ``s_axis_tuser``
     - in
     - 16
     - core
     - Flow ID and flags, see below
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - Beat accepted when high with ``s_axis_tvalid``
   * - ``rec_data``
     - out
     - 256
     - core
     - Record beat
   * - ``rec_valid``
     - out
     - 1
     - core
     - Record beat valid
   * - ``rec_ready``
     - in
     - 1
     - core
     - Record writer accepts the beat
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 800 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - Fabric reset, active low, asserted and released synchronously to ``fabric_clk``
   * - ``ahb_*``
     - 
     - 
     - fabric
     - AHB-Lite slave: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready`` in; ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift
     - Scan chain ends
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable, 0 in functional and BIST mode
   * - ``test_mode``
     - in
     - 1
     - shift
     - Test mode, 0 in functional and BIST mode

Ingress stream
--------------

A *flow* is one direction of one TCP connection. The reassembly block numbers the two directions of a connection with flow IDs that differ only in bit 0, so ``flow[9:1]`` is the connection number. Which direction carries requests does not matter, because the SMB2 header tells requests from responses.

A *segment* is the beats up to and including one with ``s_axis_tlast``. All beats of a segment carry the same ``s_axis_tuser``. Every beat but a segment's last has ``s_axis_tkeep`` all ones. The last beat has ``s_axis_tkeep`` ones from bit 0 up (1 to 64 bytes). A *marker segment* is one beat with ``s_axis_tlast`` high and ``s_axis_tkeep`` all zeros; it carries only flags.

.. list-table::
   :header-rows: 1

   * - ``s_axis_tuser`` bits
     - Name
     - Meaning
   * - 9:0
     - flow
     - Flow ID
   * - 10
     - flow_start
     - First segment of a new connection on this flow ID. The reassembly block gives it on both flow IDs of the connection, with a marker segment where a direction has no payload yet.
   * - 11
     - flow_end
     - Last segment of the connection on this flow ID
   * - 15:12
     - reserved
     - Ignored

Bytes of one flow arrive in order. Segments of different flows may interleave at segment boundaries only.

Framing
-------

Each flow's byte stream is a sequence of NetBIOS session messages, each a 4-byte header (type byte, then a 24-bit big-endian length) and that many bytes. A message of type 0x00 holds one SMB2 message or a compound of them; other types are skipped. The block keeps each flow's framing state across segments, so any header may be cut at a segment end.

The first four bytes of a type 0x00 message decide what it is:

.. list-table::
   :header-rows: 1

   * - ProtocolId
     - Action
   * - ``FE 'S' 'M' 'B'``
     - SMB2 message, split at each NextCommand
   * - ``FD 'S' 'M' 'B'``
     - Encrypted transform, counted in ``TRANSFORM_COUNT`` and skipped
   * - ``FC 'S' 'M' 'B'``
     - Compressed transform, counted in ``TRANSFORM_COUNT`` and skipped
   * - anything else
     - Counted in ``FRAMING_ERRORS`` and the whole NetBIOS message skipped

A type 0x00 message of fewer than 64 bytes, including one of length 0, cannot hold an SMB2 header and is counted in ``FRAMING_ERRORS`` whatever its first bytes are. Note that a flow that resumes in the middle of a message after a core reset or BIST (section Resets) often meets zero bytes, which read as a run of such length-0 messages, each counted.

An SMB2 message whose NextCommand (header bytes 20 to 23) is not zero is followed by the next element of its compound at that offset from its own start. A NextCommand that is below 64, not a multiple of 8, or points at or past the end of the NetBIOS message is a framing error and is counted in ``FRAMING_ERRORS``. The element that carries it is skipped with the rest of the NetBIOS message, is not counted in ``MESSAGE_COUNT`` and is not decoded, so a response is not paired. The last element ends with its NetBIOS message. A later element of a compound is checked like the first. One of fewer than 64 bytes is counted in ``FRAMING_ERRORS`` whatever its first bytes are, one that begins with ``FD 'S' 'M' 'B'`` or ``FC 'S' 'M' 'B'`` in ``TRANSFORM_COUNT``, and one that begins with anything else but ``FE 'S' 'M' 'B'`` in ``FRAMING_ERRORS``. In each case the rest of the NetBIOS message is skipped, that element is not counted in ``MESSAGE_COUNT``, and the elements before it are counted and decoded as usual.

Every other SMB2 element is counted in ``MESSAGE_COUNT``. The elements whose Command is CREATE (5), CLOSE (6), READ (8) or WRITE (9) are decoded. Others are counted only.

Slots and copies
----------------

A decoded element takes one of the ``4 x ENGINES`` message slots, each 256 bytes of an engine buffer, and the block copies its first ``min(256, element length)`` bytes there. When a segment ends inside those bytes, the flow's framing state keeps the slot and the count copied, and the copy resumes with the flow's next segment. A slot that waits so is released at the flow's ``flow_end`` segment, or once it has waited at least ``SLOT_AGE`` x 1,024 core cycles and at most twice that. The slot is then counted in ``SLOT_TIMEOUTS`` and its element is dropped, with the outcome given below. When no slot is free at an element's start, the dispatcher waits for one as long as any slot is held by an element that is still being copied or decoded, including one whose decode waits for pairing or the record port. The ingress buffer then fills and ``s_axis_tready`` falls, so a long pause of ``rec_ready`` loses no message. The element is skipped and counted in ``SLOT_SKIPS`` only when every slot is held by a cut element that waits for its flow's next segment.

A segment may also end before byte 24 of an element, where NextCommand ends. The element then takes its slot only when those 24 bytes are in, and the bytes seen so far wait in one of two header stores. When both stores are taken by other flows, the element is skipped and counted in ``SLOT_SKIPS`` as well, so that count can rise while slots are free. A header store is freed at the flow's ``flow_end`` segment or by age like a slot, but is not counted. A ``flow_start`` segment releases what the flow's previous connection left waiting, as a ``flow_end`` segment does. After a release by age the block skips the element, because its header bytes are gone, also when the rest of those 24 bytes comes in more than one segment, unless the release falls in the few cycles between the load of the flow's next segment and its event, where the element may be decoded whole and is not counted in ``SLOT_SKIPS``. It frames what follows from the element's NextCommand or the NetBIOS length, and counts the element in ``MESSAGE_COUNT`` and, where its Command is one that is decoded, in ``SLOT_SKIPS``. An element that found both stores taken is skipped as well, even when a store is free again at its next cut.

Each part of the decode waits only for the bytes that it reads. A response is looked up in the pending table as soon as its first 32 bytes are in its slot, because every field of the lookup (Status, Command, Flags and MessageId) lies there, and the pairing latency of 19 cycles could not be met if the lookup waited for the rest of the copy. Requests, and the FileId of a CREATE response, are decoded only when the whole copy is in, even where their fields end earlier (at byte 95 of a READ or WRITE request, at byte 143 of a CREATE response). When a waiting element is dropped, what you see therefore depends on how many of its bytes arrived:

.. list-table::
   :header-rows: 1

   * - Bytes of the element that arrived
     - Counted in
     - A response
     - A request
   * - 1 to 23
     - nothing
     - No lookup and no record
     - Not entered
   * - 24 to 31
     - ``MESSAGE_COUNT``, ``SLOT_TIMEOUTS``
     - No lookup and no record
     - Not entered
   * - 32 up to the end of its copy
     - ``MESSAGE_COUNT``, ``SLOT_TIMEOUTS``
     - Paired as if it were complete, so its record is sent (or it counts in ``INTERIM_COUNT`` or ``UNPAIRED_RESPONSES``). The FileId of a CREATE response is not taken.
     - Not entered

The record of a response that is cut after its first 32 bytes stands, because it carries only fields that arrived before the cut and fields kept from the request. You get the operation with the server's answer, and its request does not stay in the table as if it had gone unanswered. A response that is dropped before its lookup leaves its request in the table until a later response pairs with it or the entry is replaced. A request that is not entered makes its response count in ``UNPAIRED_RESPONSES``. A CREATE response whose FileId is not taken leaves that file out of the path table, so the file's later requests carry its FileId but no path. The slot that its CREATE request parked is freed when the response is dropped. As after a successful CREATE, the freed slot keeps its path and generation until it is taken again, so a related response later in the same compound still reads the path.

A drop reads nothing from the ingress buffer and is queued behind the copies that its engine already holds. A flow end that drops a waiting element therefore does not delay the records of the elements that are being copied on that engine.

Decoding
--------

Offsets are from the start of the SMB2 header, little-endian. Flags bit 0 (SERVER_TO_REDIR) marks a response, bit 1 an async header, bit 2 a related operation.

.. list-table::
   :header-rows: 1

   * - Element
     - Fields used
   * - every header
     - Status 8:11, Command 12:13, Flags 16:19, NextCommand 20:23, MessageId 24:31
   * - CREATE request
     - NameOffset 108:109, NameLength 110:111, path bytes from NameOffset
   * - CREATE response
     - FileId 128:143
   * - READ request
     - Length 68:71, Offset 72:79, FileId 80:95
   * - WRITE request
     - Length 68:71, Offset 72:79, FileId 80:95
   * - CLOSE request
     - FileId 72:87

The path is the first ``min(NameLength, 48)`` bytes of the UTF-16LE name, less any part that lies beyond the element's end or its byte 255. The path table keeps no length, so the record's path length counts the bytes up to and including the last UTF-16 code unit that is not zero. It is always even, and a name that ends in zero code units is reported shorter than its NameLength. A FileId of all ones in a related request stands for the FileId of the compound's CREATE.

Pairing
-------

A request is entered into the pending table under the key (connection, generation, epoch, MessageId). The generation is a 6-bit count of the flow's ``flow_start`` segments, kept in the framing state, and the epoch counts the connection's steps into a half of the generation's range (below), so a flow ID that is reused by a new connection never pairs with a request of the old one. The table has 256 sets of 8 ways. The set is ``MessageId[7:0] xor flow[8:1]``. A request whose set is full replaces the way that was entered first, and the replacement is counted in ``PENDING_EVICTIONS``. The order of entry is kept for each set, so it holds however many requests enter the table between two entries of a set.

Every FileId that a request names gets a slot in the path table, which has 256 sets of 2 ways and is indexed by the XOR of the FileId's 16 bytes. A FileId that is not in the table gets a slot with no path. A new FileId takes a free way of its set, and when neither way is free it replaces a way that no CREATE holds, whose entries then report the path as lost. A CREATE request parks its path in a free slot, and the related requests that follow it in the same compound name that slot. When the CREATE response succeeds (Status 0) its FileId is written into the slot, the slot is copied into the FileId's set, and the parked slot is freed. A related response later in the same compound still reads the parked slot, which keeps its path and generation until the slot is taken again. Two free slots are always held parked ahead of the next CREATE requests, so a set in which one of them lies holds one FileId fewer. After a core reset the parked slots are way 0 of sets 0 and 1 until a CREATE request takes one. A CREATE request that finds no parked slot waits in the dispatcher until pairing parks one, and the segment walker waits with it. Pairing parks the next slot at most 56 cycles after the previous CREATE request took one, and the wait lasts that long, so a CREATE request finds a parked slot whenever the table has a free one. The bound allows pairing's own operations to take the slot being parked once in that time (*smb_extractor microarchitecture*, Pairing pipeline). A CREATE request that finds no parked slot by then, and at least 7 cycles after it reached the dispatcher, goes on without a slot, so that its records have Path valid 0. At 3 to 7 engines every CREATE request waits in this way. At 8 to 10 engines, where headers can start every two cycles, only a CREATE request that starts 8 or more cycles after the previous CREATE request at the port waits, on whatever flow the two arrive, counted between the cycles of the beats in which their SMB2 headers start. A closer CREATE request takes a parked slot when one is there. When none is, it waits only while the block keeps up with the port, and otherwise goes on without a slot. From the eighth CREATE request in a row that starts less than 8 cycles after the one before, the requests take no slot at all. The records of a request without a slot, and those of its related requests, have Path valid 0. A run of CREATE requests at the header spacing therefore never holds ``s_axis_tready`` low. A failed CREATE frees the slot. A CLOSE response frees the slot that its request named and any slot in its FileId's set that holds the same FileId. A slot that is taken again while a pending entry may still name it changes its generation, so that entry's record reports the path as lost instead of another file's path. A slot that no pending entry names keeps its generation when it is taken again, so FileIds that are opened, used and closed one after the other never step it.

The flow generation is 6 bits and the slot generation 4 bits, so the block keeps each from coming back round to a value that a pending entry still holds. Pairing scrubs the pending table one entry at a time. A scrub falls due 8 cycles after the previous one issued, and it issues from the next cycle on, in a cycle in which no decoded element waits for pairing, and gives way to any element that arrives while it is in flight, so it never delays a record. Once a scrub has waited 256 cycles it goes ahead of the elements. A scrub pass visits all 2,048 entries, so it takes 18,432 cycles (9 a scrub) while pairing has free cycles and at most 2,048 x 300 cycles in any traffic. The scrub does two things to an entry:

* It closes the entry when its epoch is neither the live epoch of its half nor the one before it, or when its connection is barred (below). A closed entry never pairs, and it stays in its way until it is replaced, which counts in ``PENDING_EVICTIONS`` like any replacement.
* It marks the path of the entry as lost when the slot that it names has changed its generation. The record then reports the path as lost even if the slot's generation comes round again.

A ``flow_start`` always steps its flow's generation and never waits. Pairing keeps a 4-bit epoch for each connection. When a ``flow_start`` steps the generation of either flow of a connection into the half of the range (0 to 31 or 32 to 63) that the connection has not yet entered, the epoch counts up, and the step of the other flow into the same half leaves it. The live epoch of a half is the connection's epoch for the half that it stepped into last, and the one before it for the other half, so requests and responses of the old connection that arrive after the first flow's step still pair. Each request and response carries the epoch of its half that was live when its element arrived at the port, however long ``rec_ready`` holds it back in its engine. A request's entry holds that epoch, and a response pairs only with an entry that holds its own. An element whose connection has stepped into its half twice since the element arrived, which takes at least 96 ``flow_start`` segments on one of its flow IDs, never pairs: a request is entered closed, and a response counts in ``UNPAIRED_RESPONSES``. A flow ID meets the generation and epoch of an earlier connection again only after 512 more connections, and the scrub closes an entry once its epoch is two steps behind the live one of its half, within the pass after the one in which that happened.

Pairing counts each connection's steps into a half since the end of the last scrub pass in which it made none. The 13th step in that time could bring back an epoch whose entries are still open, so it bars the connection instead. While a connection is barred, no response of it pairs, and each counts in ``UNPAIRED_RESPONSES``, its requests are entered closed and the scrub closes its open entries. A request that was entered during the bar never pairs, also after the bar has ended. The bar ends with the first whole scrub pass in which the connection makes no step into a half, so the connection then holds no open entry. Only the connection that stepped is barred, never another one. A bar therefore takes at least 385 ``flow_start`` segments on one flow ID with no whole scrub pass (18,432 to 614,400 cycles) free of steps into a half among them. Below that, and apart from elements held back across two steps into their half, restarts cost no connection a record. A step never lowers ``s_axis_tready``. The rule relies on the reassembly block giving ``flow_start`` on both flow IDs of a connection, as section Ingress stream requires.

A slot whose generation would step from 7 to 8 or from 15 to 0 before then is held at generation 7 or 15 while a pending entry may still name it. A held slot is neither free nor replaced, so a request that names a new FileId in a set whose ways are both held, or held and parked, gets no slot. Its records have Path valid 0, Path lost 0 and a FileId of all zeros, because the pending entry keeps no FileId of its own. A pending entry names a slot in this sense while it was entered with the slot at the slot's current generation and has not yet been paired by its final response, replaced, closed or marked lost. The entries of a CREATE request and of its related requests name its parked slot in the same way, also after the slot is freed. Pairing counts these entries exactly for every slot that has up to five of them, and for up to four slots at a time that have more. A further slot with more than five counts as named until a whole scrub pass has found none of its entries and no request has taken it since. A way is therefore held only after it has stepped 8 times within two scrub passes, each time taken while an entry named it. A free slot at generation 6, 7, 14 or 15 that stepped into its half in the current or the previous scrub pass is not parked for a CREATE request, because the release of a dropped CREATE request steps its slot once more. A related request takes its compound's CREATE slot and generation from the framing state. When the CREATE response reaches the port before a related request of the same compound, the response frees the slot first. If no entry names the slot then, it keeps its generation, and a later CREATE request can be given it, so the related request's record carries that later CREATE's path.

A response pairs when an entry with its key exists. A response with Status STATUS_PENDING (0x00000103) and the async flag is an interim response: the entry stays, its interim flag is set, no record is sent, and ``INTERIM_COUNT`` counts it. Any other response removes the entry and sends one record. A response without an entry is counted in ``UNPAIRED_RESPONSES``. An interim response without an entry counts in ``UNPAIRED_RESPONSES`` only.

A request is in the table 64 core cycles after the last of its first 256 bytes is accepted at the port, while ``rec_ready`` takes every record beat as it is offered. While ``rec_ready`` holds records back, lookups wait for room in the record buffer and the commands behind them wait as well, so that time then has no bound.

The order of the table operations is kept in both cases. Request entries, CREATE paths, FileIds of successful CREATE responses and lookups take effect in the order in which their elements arrived at the port, however long records are held back, however far an element's copy into its engine trails its arrival and whatever traffic comes in between. This gives these bounds:

* A request is in the table before the lookup of any response that arrives after it, so that response pairs with it.
* The path of a CREATE request is in its parked slot before the lookup of any related response, so the related records carry that path.
* The FileId of a successful CREATE response is in the path table before any request that arrives after the response's whole copy is in its slot, so that request's record carries the path.

An element that is cut by a segment end and waits for a later segment counts as arriving with its last copied bytes, so a response that arrives after the rest of its request pairs with it, however soon it follows. Whether a response that arrives between the parts of its request pairs is not specified.

While records are held back, the port goes on taking elements that need no command, such as cut elements that their flow's end drops, and the commands behind the held records keep waiting. To keep their order, the dispatcher stops once a waiting command lies far enough behind the elements that arrived after it (*smb_extractor microarchitecture*, Command order). ``s_axis_tready`` then falls once the ingress buffer fills, and the port opens again when ``rec_ready`` lets the waiting commands go.

Records
-------

A record is two 256-bit beats on ``rec_data``, sent in order. Bit 255 is 1 in the first beat and 0 in the second. ``rec_valid`` stays high until ``rec_ready`` takes the beat, and ``rec_data`` does not change while it waits.

First beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255
     - 1, first beat
   * - 254:253
     - Command: 0 CREATE, 1 CLOSE, 2 READ, 3 WRITE
   * - 252
     - Path valid: the path bytes hold the request's path. A path of length 0 (NameLength 0, or a name of zero code units) gives Path valid 0.
   * - 251
     - Path lost: the request had a slot, but it was taken again before the response
   * - 250
     - Interim seen: an interim response came first
   * - 249:248
     - 0
   * - 247:216
     - Status of the response
   * - 215:206
     - Flow ID of the response
   * - 205:142
     - MessageId of the response
   * - 141:136
     - Path length in bytes (0 to 48)
   * - 135:0
     - Path bytes 0 to 16, byte *i* in bits ``8i+7:8i``

Second beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field when path valid
     - Field when not
   * - 255
     - 0
     - 0
   * - 254:248
     - 0
     - 0
   * - 247:0
     - Path bytes 17 to 47, byte *17+i* in bits ``8i+7:8i``
     - FileId in 247:120, request Length in 119:96 (0xFFFFFF for 16 MiB or more), request Offset[45:0] in 95:50, 0 in 49:0

Path bytes beyond the path length are 0. For CREATE and CLOSE the Length and Offset fields are 0. The FileId field is the one that the request named, or all zeros where none is known. With Path lost set, it is 0.

The record writer drops a second beat that has no first beat before it, because a core reset can cut a record between its beats.

Pending entry and flow context
------------------------------

The pending entry is 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - Valid
   * - 126:118
     - Connection (``flow[9:1]``)
   * - 117:114
     - Generation[3:0]
   * - 113:95
     - MessageId[18:0]
   * - 94:93
     - Command
   * - 92
     - Interim seen
   * - 91
     - Path lost (set by the scrub)
   * - 90
     - Closed (set by the scrub, or at entry while the connection is barred or after two steps into the request's half since it arrived, never pairs)
   * - 89:88
     - Generation[5:4]
   * - 87:85
     - Epoch[3:1], with Generation[5] standing for Epoch[0]
   * - 84
     - Counted in the named count of its path slot
   * - 83:60
     - Request Length, 0xFFFFFF for 16 MiB or more
   * - 59:14
     - Offset[45:0]
   * - 13
     - Has a path slot
   * - 12:4
     - Path slot
   * - 3:0
     - Path slot generation

MessageId bits 18:0 are unique within any credit window that a client grants, which is at most 8,192 requests.

The flow context is 128 bits for each of the 1,024 flows, in four banks by ``flow[1:0]``: generation (6), framing state (2), bytes left in the NetBIOS message (25), bytes left in the element (25), a cut header's saved fields (36, with a 5-bit count of its bytes already seen), the copy in progress (valid, slot 6, bytes copied 8) and the open compound's CREATE path slot (valid, slot 9, generation 4). All 128 bits are used.

Ingress flow control
--------------------

``s_axis_tready`` is low while the core is in reset, during the 256-cycle table sweep after the core reset is released, while BIST holds the port, and while the ingress buffer (128 beats) is nearly full, which a command that waits long behind held records (section Pairing) can cause. It does not fall for traffic that keeps the specification's rate: 64 bytes a cycle, with SMB2 headers no closer than one every two cycles. Every NetBIOS header counts against this spacing like an SMB2 header, whatever its type. Each header start takes the dispatcher two cycles, so a beat that holds more than one header start can stall the port.

Latency
-------

Counted in core cycles without contention, as the number of the cycle in which the result is first seen, where cycle 0 is the cycle in which the beat is accepted:

* A segment's first beat to the first copy write of the first element that starts in it: at most 6, also for back-to-back segments of one flow.
* A response's first beat to the first beat of its record at ``rec_data`` with ``rec_valid``: at most 19, with ``rec_ready`` high.

Resets
------

``core_rst_n`` is taken on both edges by a two-flop synchronizer on ``core_clk`` and a register after it. The core enters reset at the third rising edge of ``core_clk`` after ``core_rst_n`` falls, and leaves it at the third rising edge after ``core_rst_n`` rises. ``s_axis_tready`` and ``rec_valid`` are register outputs, so they change only at rising edges of ``core_clk``. Both are low from the edge at which the core enters reset. ``s_axis_tready`` stays low through the release and the table sweep, and ``rec_valid`` stays low until a record is ready again. A beat accepted before that edge is discarded by the reset, and so is a record beat that was offered and not taken. In test mode (``test_mode`` high) ``core_rst_n`` drives the core's reset directly, and the port gates keep their synchronized copies. From power-up until the first core reset has taken effect, both outputs come from registers that hold no defined value, so the neighbours must ignore them until the third rising edge of ``core_clk`` after ``core_rst_n`` first falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``core_rst_n``
     - 7 ``core_clk`` cycles, and 4 ``fabric_clk`` cycles when a register access is in flight
     - Clears every core register, the path table's flags and all counters. Every flow's framing state is cleared, so a flow that goes on in the middle of a message is framed from the next byte that arrives, which usually gives framing errors until its next ``flow_start``. After release the block sweeps the flow-context and pending tables for 256 cycles with ``s_axis_tready`` low. An AHB access to a core register ends with an ERROR response while ``STATUS`` bit 0 reads 1. That bit falls through a two-flop synchronizer at most 3 ``fabric_clk`` cycles after the sweep ends, so wait for it to read 0 before the first core register access. Fabric registers keep working.
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - Clears the AHB slave and the fabric registers. A core register access in flight is abandoned and its result discarded. The core keeps running. The slave takes a transfer in the first cycle after the reset ends.

Both resets may be asserted together, in any order and at any time. Neither reset starts BIST, and the fabric reset leaves the counters unchanged. The effect of a core register write that a reset cuts is given in section AHB registers.

AHB registers
-------------

Word accesses only (``hsize`` 2), 32-bit aligned. A byte or halfword access, or an address that is not listed, ends with an ERROR response. ``hburst`` and ``hprot`` are ignored. Registers marked *core* sit in the core domain and are reached through a request/acknowledge handshake, so an access to them takes wait states (at most 16 ``fabric_clk`` cycles). Fabric registers answer with no wait state. A write to a read-only register is ignored, and a read of ``COUNTER_CLEAR`` or ``BIST_CONTROL`` returns 0, both with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - fabric
     - RO
     - 0x534D4201
     - Block identifier
   * - 0x0004
     - ``STATUS``
     - fabric
     - RO
     - 0
     - Bit 0 core in reset or sweeping, bit 1 BIST busy, bit 2 BIST done, bit 3 BIST fail (any macro failed). Bits 3:1 are read as one state, so a read that shows done shows the run's final fail bit, and once a read has shown busy, every read up to the next core reset shows busy or done
   * - 0x0008
     - ``SCRATCH``
     - fabric
     - RW
     - 0
     - Free for software
   * - 0x000C
     - ``HW_CONFIG``
     - fabric
     - RO
     - fixed
     - Bits 3:0 ``ENGINES``, bits 15:8 the number of macros (28 + 2 x ``ENGINES``)
   * - 0x0010
     - ``CONTROL``
     - core
     - RW
     - 0x0000_0001
     - Bit 0 port enable (0 holds ``s_axis_tready`` low), bits 15:8 ``SLOT_AGE`` (0 means never). Other bits read as 0.
   * - 0x0014
     - ``COUNTER_CLEAR``
     - core
     - WO
     -
     - Writing 1 in bit 0 clears every counter
   * - 0x0020
     - ``MESSAGE_COUNT``
     - core
     - RO
     - 0
     - SMB2 elements seen
   * - 0x0024
     - ``RECORD_COUNT``
     - core
     - RO
     - 0
     - Records sent, counted as ``rec_ready`` takes the first beat
   * - 0x0028
     - ``TRANSFORM_COUNT``
     - core
     - RO
     - 0
     - Encrypted and compressed messages skipped
   * - 0x002C
     - ``FRAMING_ERRORS``
     - core
     - RO
     - 0
     - NetBIOS messages skipped for a bad ProtocolId or NextCommand
   * - 0x0030
     - ``SLOT_SKIPS``
     - core
     - RO
     - 0
     - Decoded elements skipped because cut elements held every slot, or both header stores were taken, or whose header store was released by age
   * - 0x0034
     - ``SLOT_TIMEOUTS``
     - core
     - RO
     - 0
     - Slots released at flow start or flow end, by age or by BIST before their copy was complete, whether or not a record was sent
   * - 0x0038
     - ``PENDING_EVICTIONS``
     - core
     - RO
     - 0
     - Requests that replaced an entry of a full set
   * - 0x003C
     - ``INTERIM_COUNT``
     - core
     - RO
     - 0
     - Interim responses
   * - 0x0040
     - ``UNPAIRED_RESPONSES``
     - core
     - RO
     - 0
     - Responses with no entry
   * - 0x0044
     - ``DISPATCH_LATENCY``
     - core
     - RO
     - 0
     - Worst cycles from a segment's first beat to its first element leaving the dispatcher, cleared by ``COUNTER_CLEAR``. A segment is measured only when the first SMB2 header that the dispatcher completes in it starts in its first beat and takes a message slot, so a segment that only continues a cut element is not measured.
   * - 0x0100
     - ``BIST_CONTROL``
     - core
     - WO
     -
     - Writing 1 in bit 0 starts BIST
   * - 0x0104
     - ``BIST_STATUS``
     - core
     - RO
     - 0
     - Bit 0 busy, bit 1 done, bits 6:4 state (0 idle, 1 draining, 2 march A, 3 march B, 4 march C, 5 sweep)
   * - 0x0108
     - ``BIST_PASS_LOW``
     - core
     - RO
     - 0
     - Pass bits of macros 0 to 31 (bit *n* is macro *n*)
   * - 0x010C
     - ``BIST_PASS_HIGH``
     - core
     - RO
     - 0
     - Pass bits of macros 32 to 27 + 2 x ``ENGINES``
   * - 0x0110
     - ``BIST_FAIL_ADDRESS``
     - core
     - RO
     - 0
     - First failing address of group A (7:0), B (15:8) and C (23:16)

Counters are 32 bits and wrap. A read of a counter returns one consistent value.

A write to a core register (``CONTROL``, ``COUNTER_CLEAR`` or ``BIST_CONTROL``) that a fabric reset cuts takes effect in the core once or not at all, and never after the reset has ended. The first core register access after a fabric reset can take up to six more wait states, within the bound of 16. A write that a core reset cuts can leave no trace, because the reset clears the core registers and the BIST controller.

Memory BIST
-----------

A write of 1 to ``BIST_CONTROL`` lowers ``s_axis_tready`` once the segment in progress has ended, lets every unit finish what it holds, and then runs a March C- (10 operations an address) on all macros in three groups one after the other: group A holds the path table and pending ways 0 to 3, group B pending ways 4 to 7 and the flow-context banks, group C every two-port macro. It then sweeps the flow-context and pending tables, clears the path table's flags and opens the port again. The segment in progress when the ``BIST_CONTROL`` write completes is taken whole and framed with the state from before BIST, and no segment starts after it until the done bit is set. The march waits for that segment's last beat however long the sender pauses within it. BIST discards all table state, so no pending request pairs afterwards, and a flow that goes on in the middle of a message after BIST is framed from its next byte, as after a core reset. No record starts on ``rec_data`` between the start and the done bit. A record whose first beat was offered before the start is completed first, with its second beat offered once the first is taken. Records whose first beat has not been offered when BIST starts are dropped. The whole run takes under 20,000 core cycles to the done bit, counted from the start write or, if later, from the last beat of the segment in progress or the taking of the second beat of a record started before it.

.. list-table:: BIST macro map
   :header-rows: 1

   * - Macro
     - Instance
   * - 0 to 7
     - Ingress lanes 0 to 7
   * - 8 to 11
     - Flow-context banks 0 to 3
   * - 12 to 19
     - Pending ways 0 to 7
   * - 20 to 23
     - Path table way 0 low, way 0 high, way 1 low, way 1 high
   * - 24 to 27
     - Egress banks 0 to 3
   * - 28 + 2e, 29 + 2e
     - Engine *e* buffer low and high

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back segments of one flow
     - The second sees the framing state that the first left. No stall.
   * - Segments of flows in one context bank
     - No stall at the specification's rate. Write-backs are posted and forwarded.
   * - Two requests with one key
     - The second is entered as a separate entry. The first response pairs with the earlier one.
   * - A full pending set
     - The oldest entry is replaced and counted
   * - A slot taken again while named
     - The record reports the path as lost, also after the slot's generation comes round
   * - A flow ID that starts connections faster than its generation may come round
     - No stall and no record lost, until the 13th step of a connection into a half with no whole scrub pass free of steps between them, which bars that connection alone until such a pass has ended (section Pairing)
   * - Responses of different flows
     - The order of their records is free
   * - Responses of one flow
     - The order of their records is free as well, because engines decode in parallel. Their lookups still take effect in arrival order, also while ``rec_ready`` holds records back, so a later response never pairs first. An interim response is counted before its final response pairs, and the final record has Interim seen 1, also when the interim response is cut by a segment end and the final response directly follows its rest. Each record carries its flow and MessageId.
   * - No free message slot
     - The element waits, with the port stalled once the ingress buffer fills, while any slot is held by an element being copied or decoded. It is skipped and counted only when every slot holds a cut element that waits for a later segment.
   * - BIST start during traffic
     - Port closed, units drained, tables cleared as above
   * - AHB access to a core register during a core reset
     - ERROR response
   * - ``COUNTER_CLEAR`` in the same cycle as a count
     - The counter reads 0 afterwards
