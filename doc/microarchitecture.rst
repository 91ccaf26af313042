smb_extractor microarchitecture
===============================

This document gives the units of ``smb_extractor``, the signals between them and the rules that each unit keeps, so that you can read, change or test one unit without the others. The ports and registers of the block are in the interface document.

Every unit runs on ``core_clk`` (``clk`` below) with the synchronous active-high reset ``rst``, except the fabric half of ``ahb_regs``. ``ENGINES`` is the number of extractor engines (3 to 10, 8 by default). A message slot is named by its engine ``e`` and its slot ``k`` (0 to 3) inside that engine's buffer. Widths in the tables are for the signal of one engine where a signal is repeated per engine (``[ENGINES]`` arrays, unpacked).

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_core_reset``
     - ``reset_sync``
     - Synchronizes both edges of ``core_rst_n`` into ``rst`` and the two port gates
   * - ``u_ingress``, ``u_framer``, ``u_dispatcher``
     - ``ingress``, ``framer``, ``dispatcher``
     - Port registers, ingress buffer, framing state, element split, slot choice and copy into the engine buffers. These three form the front end.
   * - ``g_engine[e].u_engine``
     - ``extract_engine``
     - Header and body decode of its four slots, commands to pairing
   * - ``u_pairing``
     - ``pairing``
     - Pending table, path table, record build
   * - ``u_egress``
     - ``egress``
     - Record buffer and the record port
   * - ``u_ahb_regs``
     - ``ahb_regs``
     - AHB-Lite slave, register crossing, counters, BIST control
   * - ``u_mbist``
     - ``mbist``
     - March controller and results

Framer
------

The framer keeps the framing state of the 1,024 flows in four context banks, selected by ``flow[1:0]``. The first beat of a segment issues a read of its flow's context, and the context joins a queue in segment order. The head of that queue stands in its own register, which the dispatcher takes with ``context_take`` when it starts the segment. The framer also gives the head a hint, the offset of the next header in the segment's first beat and whether it began in the beat before, so that the dispatcher can extract the header without decoding the context first.

A write-back at a segment's end goes into a post buffer of four entries, one per flow, which drains into a bank in any cycle without a read of that bank. A read, a queued context and the head each take a newer write-back of their flow as it arrives, so back-to-back segments of one flow never wait for the bank. A drained entry stays one more cycle to serve the read that is already in flight.

Dispatcher
----------

The dispatcher walks the ring of the eight newest beats with one pointer, the walker. In a walk cycle it advances one or two beats, loads a segment's context at its first beat, or ends the segment and writes the state back. When a boundary falls in the beat, it extracts 36 header bytes into registers and spends the next cycle on the event: the header checks, the next boundary, the slot and the copy job. Every boundary that the event can reach is settled in parallel, so the header checks only select one of them. An event whose next boundary lies at or past the segment's end also ends the segment when the segment's last beat is at most one beat on (two where cut headers are completed). An event that skips a NetBIOS message of another type (a keepalive, for example) reaching past the segment's last beat also ends the segment, so a two-beat segment that opens with one takes two cycles instead of three. A segment that ends its flow still takes an ordinary end step. The ring and the header shifter read by copies of the walker's pointer and of the extract position, and the unit bench checks that every copy equals its original.

At 8 to 10 engines, where the header spacing is two cycles, the walker completes cut headers (``COMPLETE_CUTS``). A header that the segment's end cuts after 4 to 27 of its bytes is completed from the first beat of the flow's next segment, so that it takes one event. The walk step reads that beat from the ring, up to three beats after the walker's, and puts its first bytes in place of the header bytes past the segment's end. The event then checks the whole header, while the window and the copy still count only the segment's own bytes, so the element is cut and parked at the segment's end like any other. When the beat has not arrived yet, the event waits for it for up to four cycles and then fills the header registers from it. The header is cut as before when the segment ends its flow, when that beat belongs to another flow or starts the flow again, when it is a last beat of fewer than 32 bytes, or when the wait runs out. A header with fewer than 4 bytes before the segment's end has none of its element there. The step that finds it saves those bytes, as a cut event would, and ends the segment, so the header takes its one event in the next segment. When the event of the header before finds it in the segment's last beat, that event ends the segment instead and saves the bytes, which it takes from a register of the last three bytes of each ring beat, written with the beat. Such a header then costs no walk step.

Completion takes a fifth read port of the beat ring, a third beat of reach for the walker, the wait registers and the 8 x 24 flops of the beats' last bytes. At 3 to 7 engines the walker is built without them, because its spare cycle at a header spacing of three cycles or more pays for the second event of a cut header. There a cut header takes a cut event at the segment's end and its own event in the next segment, and the ring has four read ports.

A load goes ahead unless the context names a copy that might need a full channel or a pending register while it is busy. A ``flow_start`` load that steps the generation from 31 to 32 or from 63 to 0 sends its connection and bit 5 of the new generation to pairing (``step_valid``), which decides how the old entries are closed (section Generation steps). The owner check of the slot table and the drop decision are therefore not on the path that advances the framer's head.

A decoded element takes the slot that the slot table offers. When no slot is offered, the walker holds the event while any slot is busy without a cut, and skips the element only when every slot waits for its flow's next segment. The flag that says so is a register that can rise a cycle late but never falls late, because any release, expiry or load in the cycle clears it. A park of a cut element is registered before it reaches the slot table, and a resume of the same slot in the next cycle wins over it.

A resumed copy whose channel is full waits in one pending register, so the walker goes on. At ten engines a second pending register takes such a copy while the first is taken, and a load waits only when both are taken or one of them holds its own slot. The first register drains ahead of the second. A segment end that cuts a pending copy changes its register instead of the channel, which may still hold the slot's earlier job. This also holds for a one-beat segment, which parks its resumed copy and cuts it in the same cycle. When an event issues no job, the walker's other jobs (a pending copy or an expired slot's drop) use that cycle.

Copy channels
-------------

Each engine has a copy channel (``front_copy_channel``) beside it, which copies element bytes from the ingress buffer into the engine's buffer. The walker gives it jobs: the first bytes of an element in the segment where it starts, the rest of a cut element in each later segment, and drops of waiting slots. A job names its slot, the buffer address of its first byte, the element bytes it covers, whether it writes the header byte (``copy_header``), whether it ends the copy (``copy_done``), and whether two window words go first. Jobs, cuts and the frontier pass one register on the way to the channels, so a channel works one cycle behind the walker and sees them in the walker's order.

Queue and cuts
~~~~~~~~~~~~~~

A channel holds two queued jobs and the active one, and three queued jobs at 8 to 10 engines. There a cut element in a short segment brings a second job to its channel within a few cycles, and the third place lets the resumed copy join the queue instead of waiting in a pending register, so that the load waits less often. The space that the walker sees for a channel counts the job in the register, and the held-beat count includes its source beat (section Held beats and the port's limit). Each queued job carries its shape (first and last lane it needs, its steps, whether it is empty) and its first lane, computed as it enters, so that a load only selects them. A segment end sends a cut, which stops the newest job of its slot at the end of the segment's bytes. A job cut before its start is empty and reads no lane. A cut job does not end its element's copy.

A channel reads only beats before the frontier, which is normally the walker's own beat, because a segment end there may still cut its job. While the walker holds an event, the frontier moves one beat on, because every job already issued ends at or before the event. Without this, the element before the held one could wait for the beat in which the held one starts, and neither would move.

Held beats and the port's limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress buffer holds 128 beats, and every unit addresses them by a 7-bit beat number, so the port must close before the oldest beat that a copy still reads comes round again. Each channel reports its hold, the first beat that it still reads. For the active job this is the beat of its first word, and for a queued job the beat of its first lane, which can lie one beat before the job's source. The dispatcher registers the age of every hold (the next beat number to be written minus the hold) and the ages of the walker, the pending registers and the job register, and sends the largest of them plus two beats as ``held_beats``. The ingress opens the port only while ``held_beats`` is at most its limit.

Three constants must agree:

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Unit
   * - Port limit (``BUFFER_LIMIT``), the largest ``held_beats`` that opens the port
     - 121 beats
     - ``ingress``
   * - Age cutoff, the largest age that counts as held
     - 125 beats
     - ``dispatcher``
   * - Readiness window, the largest distance behind the frontier at which a lane is read
     - 125 beats
     - ``front_copy_channel``

A hold can lag the newest beat by at most 125 beats. Its age passes six registers before it can stop a beat from being written: the age register, the register of the four partial maxima, ``held_beats``, the port's ready register, the accepted beat and the write pointer. After the last count that opens the port, six more beats can therefore arrive, and since the count runs two beats over the age, the oldest hold can reach 121 - 2 + 6 = 125 beats. Every lane that a channel reads lies at or after its hold, and the frontier never passes the newest beat, so no lane is read more than 125 beats behind the frontier either.

A hold or a lane can lie at most two beats ahead. A job's source lies at most 159 bytes after the start of the walker's beat (127 bytes of signed element offset, and 32 more for a job after a window), which is less than two beats past a beat that has already arrived. A channel plans its next lane at most three lanes after one that it was granted, and that lane lay before the frontier. In the 7-bit distance, a hold ahead of the newest beat gives an age of 126 or 127, and a lane at or ahead of the frontier a distance of 0, 126 or 127.

The cutoff and the window are therefore both set to 125, and the port limit to the largest value that keeps every lag within them. Ages of 126 and 127 count as 0, and a channel never takes such a lane as ready. As a result the held count never drops while a channel still lags, the ingress never writes over a beat that a channel has still to read, and a channel that keeps the port closed always goes on asking for lanes. If you raise the port limit above 121, a hold can age into the range that is taken as ahead of the newest beat.

Steps
~~~~~

A 16-byte word of a job covers parts of up to three 64-bit lanes of the ingress buffer. A step reads two lanes and writes one word, made of the carry (the last lane that the step before read) and the two new lanes, rotated to the word. Lane data return in the third cycle after the step issues, and the word is written in the fourth. The first step of a job, the carry step, reads only the lane of the first word's first bytes and writes nothing. At 3 engines each engine gets an element every 18 cycles at the header spacing, against 16 writes for a 256-byte copy, one more where a cut falls in mid-word and one carry step, so a carry step and a lost lane grant cannot both be afforded (specification, section Copy cycles per element). Three rules keep the carry steps off the channel:

* A job whose carry lane holds none of its bytes starts at its second step. A job resumed in mid-word has its first bytes in the segment's first beat, one or two lanes after the carry lane.
* A channel may ask for one extra request a cycle, for one or two lanes that no granted step of any channel reads at another beat. A granted step that reads the same macro at the same beat shares its read. The last step of a job asks for the carry lane of the job at the head of the queue, on a lane that the step does not read itself. With the grant, that job loads at its second step, and the carry step costs no cycle.
* The first step of a job that did not get its carry that way asks for its next two lanes as the extra, and with the grant it writes the first word at once. A job of one word never asks.

Only the ordinary grant, or a step that needs no lane, ends a job, so no extra grant decides a load.

The lane arbiter (``front_lane_arbiter``) ranks the channels first by the jobs in their queues (a full queue, some jobs or none), and then by the age of their current jobs, the job that began first ranking higher. It grants the lanes of a step to the channel of the highest rank first. Lanes left over go to channels that a refused channel of higher rank blocked, and the extra requests are granted after all steps, in the same order. The queue counts come from the channels' ``job_space`` and ``job_vacant`` flags, so the rank adds no register. A channel that has fallen behind is refused only by another channel with as many queued jobs and an older job, and the lost cycles go to channels that have room (specification, section Copy cycles per element).

Windows
~~~~~~~

The first two words of an element (bytes 0 to 31) can come from the header registers that the walker extracted, which saves two lane steps. This is the window, and a cut header that resumes from a header store must use it, because its first bytes are no longer in the ingress buffer. The dispatcher captures the window words at the event in one set of registers and writes them in one of two ways:

* At once, on an idle channel (no step in its first two stages when the slot table registered its offer). The words go to the engine in the two cycles after the event, and the element's job starts at byte 32.
* Deferred, on a busy channel whose engine's held registers are free. A cycle after the event the words are copied into that engine's held registers, and the job carries the window flag. The channel issues the window words as the first steps of the job. They read no lane, so no grant can delay them, and each of them asks for the job's own carry lane as its extra until one is granted. The held registers stay busy until the last window word is written.

An element that could use neither way copies all its bytes through lanes. A resumed cut header must have a window, so when its engine's held registers are taken it uses the dispatcher's one set of resume window registers instead. Its job then carries the resume flag, the channel marks the window writes with ``write_resume``, and the dispatcher takes their words from the resume registers. These stay busy until the last of those words is written, and only a resumed cut header that finds the channel busy, its engine's held registers taken and the resume registers taken waits for a window. A cut header held in a store therefore never keeps other elements from a deferred window. The rate that these rules give, and the segment sizes at which it holds, are derived in the specification, section Copy cycles per element.

Engine choice
~~~~~~~~~~~~~

The slot table (``front_slot_table``) chooses the engine and slot of each element. An engine can take an element when one of its four slots is free and its copy channel has room for another job, counting a job in the register before the channel. Among these engines, those whose window registers are free are preferred. Within the preferred engines, or among all that can take an element when none is preferred, the table takes the first engine at or after a rotating pointer and otherwise wraps to the lowest-numbered one. At each allocation the pointer moves to the engine after the one that took the element. The engine's lowest-numbered free slot is offered. The offer comes from a register, so it follows the state of the cycle before, and no offer stands in the cycle after an allocation. Note that the slot table's input ``channel_idle`` carries the free flags of the window registers, not the state of the channel.

Whether a channel is copying plays no part in the choice. Engines of one group tie, and the rotation breaks the tie, so consecutive elements go to consecutive engines while all have room. The dispatcher does not wait for an idle engine. An element that the rotation gives to an engine that is still copying has its window deferred behind that copy, which adds to its latency (specification, section Latency). At 3 engines and the header spacing, an engine gets every third element, 18 cycles after its last one, while a 256-byte copy on an idle channel writes its last word about 20 cycles after its event. The next element on that engine therefore often finds the channel busy. An engine without a free slot or channel room is passed over, so elements gather on the other engines while slots are held.

Front end to engines
--------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``start_valid``
     - 1
     - An element starts in slot ``start_slot``; no later than its first copy write
   * - ``start_slot``
     - 2
     - Slot in this engine
   * - ``start_flow``
     - 10
     - Flow ID
   * - ``start_generation``
     - 6
     - Flow generation
   * - ``start_command``
     - 2
     - 0 CREATE, 1 CLOSE, 2 READ, 3 WRITE
   * - ``start_response``
     - 1
     - Flags bit 0
   * - ``start_related``
     - 1
     - Flags bit 2
   * - ``start_last``
     - 1
     - NextCommand is 0, so the element ends its compound
   * - ``start_length``
     - 9
     - Bytes that the copy will write (1 to 256)
   * - ``start_path_valid``, ``start_path_slot``, ``start_path_generation``
     - 1, 9, 4
     - Path slot of the compound's CREATE request: the one taken for a CREATE request, the flow's open one for a related request
   * - ``copy_valid``
     - 1
     - One write into the buffer
   * - ``copy_slot``
     - 2
     - Slot
   * - ``copy_word``
     - 4
     - 16-byte word of the slot; byte ``j`` of word ``w`` is element byte ``16w + j``
   * - ``copy_data``, ``copy_mask``
     - 128, 16
     - Data and byte enables
   * - ``copy_header``
     - 1
     - With this write, element bytes 0 to 31 are all written
   * - ``copy_done``
     - 1
     - With this write, all ``start_length`` bytes are written
   * - ``cut_park_valid``, ``cut_park_slot``
     - 1, 2
     - A segment end cuts the element in this slot, which now waits for its flow's next segment
   * - ``cut_resume_valid``, ``cut_resume_slot``
     - 1, 2
     - A later segment resumes the cut element in this slot
   * - ``drop_valid``, ``drop_slot``
     - 1, 2
     - A waiting cut element is dropped; the engine sends no further command for it and releases the slot
   * - ``release_valid``, ``release_slot``
     - 1, 2
     - From the engine: the slot is free again

Copy writes to a slot cover each of its ``start_length`` bytes exactly once, in ascending order, at most one write a cycle to an engine. ``copy_header`` comes before or with ``copy_done``. ``start_valid``, ``cut_park_valid`` and ``cut_resume_valid`` are registered from the walker's event, segment end and load, so they reach the engines in the order of the walker, one cycle after it, while copy writes trail them by the channel's lag. A start and a resume never share a cycle. A park and a resume of one slot can, when a one-beat segment resumes a copy and cuts it again, and the park then holds.

The front end takes path slots for CREATE requests from a queue that pairing fills:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``free_path_valid``, ``free_path_slot``, ``free_path_generation``
     - 1, 9, 4
     - From pairing: a free path slot, held until taken
   * - ``free_path_take``
     - 1
     - From the front end: the slot is taken

Engines to pairing
------------------

Each engine has one command link to pairing, with ``command_valid``, ``command_ready``, ``command_kind[2:0]``, ``command_tag[5:0]`` (``4e + k``), ``command_data[255:0]`` and ``command_stamp[9:0]``. A command is one beat, except CREATE requests, which take three. Pairing takes commands from the engines in the order of their stamps, as described in section Command order.

.. list-table::
   :header-rows: 1

   * - Kind
     - Command
     - ``command_data``
   * - 0
     - Lookup (a response header)
     - MessageId 63:0, Status 95:64, flow 105:96, generation[3:0] 109:106, command 111:110, async 112, last 113, related 114, generation[5:4] 116:115
   * - 1
     - FileId of a CREATE response with Status 0
     - FileId 127:0
   * - 2
     - Request (READ, WRITE, CLOSE)
     - The request beat layout below
   * - 3
     - CREATE request, beat 0
     - The request beat layout below, with the path length
   * - 4
     - CREATE request, beats 1 and 2
     - Path bytes 0 to 31, then 32 to 47 in bits 127:0
   * - 5
     - Release of a dropped CREATE request or response
     - Bits 255:242 of the request beat layout for a request, the rest 0 (bit 242 is 0 for a response)

Request beat layout, exactly: ``[18:0]`` MessageId[18:0], ``[20:19]`` generation[5:4], ``[26:21]`` 0, ``[36:27]`` flow, ``[40:37]`` generation[3:0], ``[42:41]`` command, ``[66:43]`` Length[23:0] (saturated at 0xFFFFFF), ``[112:67]`` Offset[45:0], ``[240:113]`` FileId, ``[241]`` FileId is the compound's (all ones, related), ``[242]`` path slot valid, ``[251:243]`` path slot, ``[255:252]`` path slot generation. A CREATE request's beat 0 uses the same bits 42:0 and 255:242, with the path length in 48:43 and the rest 0. Pairing takes beats 1 and 2 from the same engine before any other engine's command (the CREATE lock), so that the path reaches the table in order.

A lookup leaves the engine at most three cycles after the ``copy_header`` write of its element when its engine has no older turn left. Requests and FileIds leave after ``copy_done``. When the front end drops a CREATE request that holds a path slot (``drop_valid`` before ``copy_done``), the engine sends kind 5 with that slot and its generation, because no other command would free it. Pairing frees the slot if it is still parked at that generation, and steps its generation so that any entry naming it reports the path as lost. A dropped CREATE response also sends kind 5, with bit 242 at 0, after its lookup if it had one. Pairing then takes the slot and generation from the tag memory, which the lookup wrote in stage C when it paired with a successful CREATE, and clears the entry as a move does. An unpaired or failed response, or one dropped before its lookup, leaves no valid entry, so its kind 5 frees nothing. That slot is freed at the same generation, as after a move, because it holds the request's path and a related response later in the compound still reads it. An engine releases a slot when its last command for it has been taken, the kind 5 command included.

Inside an engine, each slot prepares its own skip flag (a CREATE response with a Status other than 0) and its first buffer word, so that the decode queue head only selects finished values.

Command order
-------------

A command must not take effect ahead of a command of an element that arrived earlier and whose effect it reads: a request entry, a CREATE path, a FileId move or a lookup. Lookups wait for ``record_space``, and while the oldest held command waits nothing else issues, so with ``rec_ready`` low the commands queue up in the engines for as long as records are held back. Their order therefore follows the arrival of their elements, not the time at which they reach pairing's input register:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``copy_event``
     - ``ENGINES``
     - To pairing: the engine takes ``start_valid`` or ``cut_resume_valid``, or a copy write with ``copy_header`` or ``copy_done``, in this cycle
   * - ``order_stamp``
     - 10
     - From pairing: the number of cycles with a ``copy_event`` so far, wrapping at 1,024
   * - ``command_stamp``
     - 10
     - From an engine: the stamp of the command's element, or ``order_stamp`` for a release
   * - ``order_wait``, ``order_wait_stamp``
     - 1, 10
     - From an engine: it has a turn left, and the stamp of its next turn
   * - ``order_hold``
     - 1
     - From pairing to the dispatcher: a waiting command lies 192 or more counts behind ``order_stamp``

An element's stamp is ``order_stamp`` at its ``start_valid``, and again at each ``cut_resume_valid`` of its slot, because a cut element arrives with the segment that brings its last bytes. Both come from the walker, so an element that the walker reaches later never gets an earlier stamp, however far its copy writes trail. A turn that an element takes 64 or more counts after that stamp takes the count of that moment instead, so that no stamp in a queue falls far behind the count. A slot that still has a turn in the queue keeps its stamp for its next turn, because the turns behind it may carry earlier stamps.

Each engine sends its lookups and decodes in turns, from a queue of eight. Every element takes its turn at its start, a request for its decode and a response for its lookup, so that its place is kept while its bytes are still being copied and decoded. The ``copy_header`` write of a response can trail its start or resume by several cycles, for example while the copy channel finishes an earlier copy, and the turn keeps its place meanwhile. A CREATE response takes a second turn for its FileId at its ``copy_done`` write. The turns of copy writes go ahead of that of a start or resume in the same cycle, except for a write to the slot that starts, which belongs to the new element. The decoder reads only the slot whose turn is next, and a lookup leaves only from the head of the queue, at the earliest in the cycle of its ``copy_header`` write. An element that is dropped gives up its turn, and so does a response whose copy ends without a whole header. An element whose slot is parked gives up its turn when the turn reaches the head of the queue, instead of holding back every later element until a later segment comes. It takes a new turn, with a new stamp, at its ``cut_resume_valid``, or at its ``copy_header`` or ``copy_done`` write if that write comes first. A slot that has a copy write or a resume in the cycle keeps its turn, because that write may be its last and the resume must find the turn given up. An element that waits for later beats of its own segment keeps its turn, because no later element can arrive before those beats. A slot is released only when it has no turn left.

Pairing keeps the stamp of every held command beside its input register. In the cycle in which a command enters, it compares the stamp with those of the other engines and registers the result in its order matrix. The oldest stamp wins. A tie goes to the command held first, and a tie of two that enter together goes to the one that had to wait and then in turn from the round-robin pointer. An engine whose input register is empty while it has a turn left holds a place in the matrix with the stamp of that turn. The place never issues, but commands with younger stamps wait behind it while the element is copied and decoded, and in the two cycles that any command takes from the turn queue to the input register. The place is taken a cycle after the input register empties, which is early enough, because no command issues in the cycle after a take.

Stamps wrap at 1,024, and a stamp is taken as the earlier one when the other lies less than 512 ahead. While records are held back a command can wait for ever, and elements that are dropped while they wait for a later segment free their slots for more, so the count could run round a waiting stamp. Pairing therefore registers, for every engine that holds a command or a place, whether its stamp lies 192 or more counts behind ``order_stamp``, and sends the OR of these flags as ``order_hold``. The dispatcher registers it once more and then holds every walker step (load, walk and event) while it is high. The ingress buffer fills and ``s_axis_tready`` falls. The hold reaches the walker three cycles after the flag is set, and the jobs that the walker has already issued then add at most two counts a slot (a header write and a last copy write), 80 at ten engines. A command that waits behind another in its own engine took its stamp at most a copy's lag before the stamp in the matrix. Every waiting stamp therefore stays well within 512 counts of the count, so no compare can reverse. The hold cannot stall the block for good. Until an element's copy has its last bytes, no other element starts or resumes, so only the jobs already issued for other slots step the count, and a turn whose element waits for the walker is never 192 counts old. A parked element has no turn. Once ``rec_ready`` lets the older commands issue, every flag falls and the walker goes on.

Pairing pipeline
----------------

Pairing issues one operation at a time from the held commands, from the queue of CLOSE frees, as the second half of a move or as a scrub of one pending way. A FileId command becomes a move, which reads the parked slot and then writes its copy into the FileId's set. A held lookup goes ahead of the second half, which then waits with its own copy of the stage A fields, so that a lookup behind a FileId command waits two cycles less. While another FileId command is held, the second half goes first, because the waiting move would hold that command back. Every operation spends two cycles in each of four stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - First cycle
     - Second cycle
   * - A
     - Pending-table read, path-table read of the FileId's set (or of a parked slot for a move), first step of the flag snapshot
     - Second step of the flag snapshot
   * - B
     - 8-way compare of the pending ways against a copy of the key beside each way, ordered by the set's ranks, and FileId compare of the path ways, registered as the chosen way and as the destination slot
     - Selection of the chosen entry from the pending read registers, which hold their data through this cycle, flag read of the entry's slot issued
   * - C
     - First step of the flag read, tag memory of CREATE responses written
     - Pending-table write, path-table read of the entry's slot for a record, path-table writes, slot taken in the flags
   * - D
     - Flag result, generation check, slot freed or its entry counted off in the flags, record decision
     - First record beat to egress, CLOSE free queued

The macros are read in the first cycle of stage A and written in the last cycle of stage C, so an issue never follows another one, three or five cycles later. Operations therefore issue at most every two cycles, which is the header rate. A held command also waits for these reasons:

.. list-table::
   :header-rows: 1

   * - Command
     - Waits while
   * - Lookup, request, CREATE request
     - An operation in stage A or B uses the same pending set, because its write lands after the new read
   * - Request that names a FileId
     - An operation in stage A or B uses the same path-table set
   * - CREATE request
     - A move waits or is in stages A to C, because they share the path buffer. The first path beats of consecutive CREATE requests alternate between that buffer and a spare, and a request also waits while the second beat of the previous request that used its buffer is in stage A or B
   * - FileId
     - A move waits or is in stage A, or a lookup with the same tag or the second path beat of a CREATE request is in stage A or B
   * - Release
     - A lookup with the same tag is in stage A or B, because a dropped response's release reads the tag memory that the lookup writes in stage C
   * - Any command but a lookup
     - The second half of a move is ready (lookups too, while a FileId command is held)
   * - Lookup
     - ``record_space`` is low
   * - Any command
     - A CLOSE free is queued or about to be queued, or a scrub that has waited 256 cycles is due or in the first cycle of a stage
   * - Any command
     - The path-flag scanner holds issue (``scan_hold``, below)
   * - Scrub
     - Any command is held (until the scrub has waited 256 cycles), an operation is in the first cycle of a stage, or an operation in stage A or B uses its pending set

The order of entry in each pending set is kept as a rank of its eight ways, from 0 for the way entered first to 7 for the way entered last, in 256 x 24 flops beside the pipeline (``pairing_order``). The ranks of a set are read in the two cycles of stage A, from within each group of 32 sets and then across the groups, and stage B orders the ways by them. The write of an entered request gives its way rank 7 and moves every way above its old rank one down, in the last cycle of stage C together with the pending-table write, so the next operation on the set reads the new ranks without a bypass. A removed entry keeps its rank until its way is entered again. The ranks are always a permutation of 0 to 7, so the order cannot wrap, and the table sweep sets every set to ranks 0 to 7 in way order.

A scrub falls due 8 cycles after the previous one issued and visits the pending ways in order, way 0 to 7 of set 0 first. Stage A reads its set, and the first cycle of stage B sends the slot of the scrubbed entry to the look port. The first cycle of stage C compares the early look result, before its output register, with the entry's slot generation, and reads the epoch and barred flag of the entry's connection (section Generation steps). The last cycle of stage C writes the entry back with its lost bit set when the slot generations differ, or its closed bit set when its epoch is two steps behind the live one of its half or its connection is barred, and a closed entry never matches a key. Any other operation may issue while the scrub is in the first cycle of stage A, B or C. The scrub is then dropped from the pipeline and visits the same way again, so it never delays a command. An operation that issues on the scrubbed set while the scrub is in the second cycle of stage A or B makes the scrub write nothing, for the same reason. A scrub that issued after waiting 256 cycles is neither dropped nor overtaken. The scrub of set 255 way 7 ends a pass, which ``scrub_pass_end`` tells the slot flags and the connection flags.

The flags of the 512 path slots are read in two steps, first within each group of 32 slots from the stored flags, then across groups with the writes of the last two cycles forwarded. The look port takes its slot index from a register that the pipeline loads a cycle ahead, and the scanner uses the port in every other cycle. The scanner reads a group of 32 slots, probes the first free one through the look port and parks it if it is still free and its set is in no stage. The park steps the slot's generation only when the look port reports its count above 0. Each slot also notes whether its generation entered a half (0 to 7 or 8 to 15) in the current or the previous scrub pass. Such a slot cannot step into the other half yet: at generation 7 or 15 the snapshot reports it blocked, and a request or move neither takes it as a free way nor replaces it. At 6, 7, 14 or 15 the scanner skips it, because a release adds one more step to a parked slot. Two parked slots are held for the front end, so the next offer is ready when one is taken.

Each slot also keeps a 3-bit count of the pending entries that name it at its current generation. Values 0 to 5 are exact, and 6 (CHECK) and 7 (MANY) stand for more than five. Four spill entries, each a slot number and an 11-bit count, hold the entries beyond five of up to four slots, so a slot at 5 with a spill entry has 5 plus that count. Bit 84 of a pending entry marks an entry that was counted. Requests that take a slot of their FileId's set are counted, and so are CREATE requests on their parked slot and related requests on their compound's CREATE slot. The pipeline sends a change of the count with every flag write:

.. list-table::
   :header-rows: 1

   * - Event
     - Change
   * - Request takes a slot without a step, or finds its FileId there
     - Add one (5 takes or adds to a spill entry, or becomes MANY when all four are taken, and CHECK becomes MANY)
   * - CREATE request or related request entered with a slot
     - Add one, as above, only when the slot is still at the entry's generation
   * - Request takes a slot with a step
     - Set to 1, because the entries of the old generation no longer count
   * - Request that is entered closed, a move into a new way or the release of a dropped CREATE request, with a step
     - Set to 0
   * - Scanner parks a slot
     - Set to 0, after a step if the count was above 0
   * - Final response, replacement or scrub close of a counted entry whose generation matches the slot
     - Subtract one (from 1 to 5, or from the spill entry, which is freed when its count reaches 0)
   * - Scrub visits a counted entry that it leaves open
     - CHECK becomes MANY
   * - Any other write, such as a free
     - None

A CREATE slot's count therefore stays through the free by the move or the failed response while related requests are still open, and falls to 0 when the last of them is answered. A related request that is entered after its slot was taken again finds another generation, and its count is not added, because no subtraction would match it. A set to 0 or 1 also frees the slot's spill entry. A pass end turns MANY into CHECK and CHECK into 0, so a saturated count falls to 0 once a whole pass has found no open counted entry on the slot and no request has taken it since. The final response counts off in the first cycle of stage D, together with the free of a CLOSE response or as a write of the count alone. The request that replaces a counted entry counts it off in the same cycle, except when its own take in stage C stepped the same slot, which the look result does not yet show. The scrub counts off an entry that it closes in the last cycle of stage C, as a write of the count alone.

The slot's group applies the change to the stored count of the written slot in the cycle before the slot's register loads, so a change never starts from a count that an earlier write has left out of date. In the same cycle the spill entries compare their slot numbers with the written slot, and they load with the slot's register. A CREATE or related request's addition compares the slot's stored generation there as well. A write of the count alone leaves the valid, parked, generation and set order flags as they are, so that a count-off cannot undo a park that its look result missed. The snapshot and the look port forward only whether the count is above 0, and they take a subtraction or an addition of the last two cycles as above 0. This can step a slot that has just been cleared, but never leaves a named slot unstepped. Only a slot whose count is above 0 steps its generation when it is taken for a new FileId or parked, and only such a slot is reported blocked, so a way whose entries have all been answered is taken again at the same generation.

The pipeline and the scanner share one flag write. The pipeline claims it (``update_claim``) in the last cycle of stage C and the first cycle of stage D of every operation that may write the flags, and the scanner takes its slot in a cycle without a claim. A blocked take keeps its probe and tries again in the next cycle. Only a claimed write that names the probed slot makes the scanner drop that slot and probe another, because the flags that it checked may then be out of date. From the third blocked cycle the scanner raises ``scan_hold``, which stops pipeline issue, scrubs included, until the scanner parks a slot or reads a group again. A scrub that finds a counted entry claims the write in the last cycle of stage C. The last operation issued then leaves stage D eight cycles later, so a take waits at most 10 cycles.

This bounds the refill, the time from the walker's take of a slot (cycle 0) to the next offer that it can take, while both parked slots are gone:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - ``free_path_take`` registered, then the offer registers
     - 2
   * - Look port used by the pipeline (at most two cycles in a row)
     - 2
   * - Probe issued to its first take cycle (look read, check)
     - 4
   * - Take blocked by claims or busy sets, then held, up to the take
     - 10
   * - Offer registered
     - 1
   * - Total when no operation takes the probed slot
     - 19
   * - Probe started again once, after an operation took the probed slot
     - 7
   * - Groups of 32 slots without a free slot, 2 cycles each, at most 15
     - 30
   * - Bound
     - 56

The walker holds a CREATE request without an offer for 7 cycles, and for as long as the last take is younger than the bound (``PATH_REFILL``, 54 cycles after ``free_path_take``), so it gets the refill whenever the table has a free slot. The bound allows one probe started again per refill. Two in one refill, each needing an operation that takes the very slot being probed, can exceed it when the scanner also passes most groups.

At 8 to 10 engines (``CLOSE_CREATES``) a run of CREATE requests one header spacing apart would outpace both the refill and pairing, which spends three command beats and two operations on a request with a slot. The walker therefore holds only a CREATE request that starts 8 or more cycles after the previous one at the port. A closer request takes an offer that stands, but it is held for one only while the walker lags the port by fewer than 3 beats (``window_beats`` below ``CREATE_LAG``), because the port closes at a lag of 6. After 7 close requests in a row (``CREATE_RUN``) the rest of the run takes no offers, because a request with a slot costs pairing two more issue turns than one without. The gap is taken from the port stamps of the beats (``beat_stamp``), not from the walker, whose lag behind the port varies with load. The event keeps the stamp of the beat in which its walk step found the element. A CREATE request that goes keeps that stamp as the previous start only when its SMB2 header starts in that beat and none of its bytes came from a header store, and a request whose header starts in a later beat is never taken as close. A kept start is therefore never later than the real one, and a gap can only come out too long. Stamps wrap at 256, so a kept start is dropped 128 cycles after its stamp.

A CREATE request without a slot needs no path in the table, so at 8 to 10 engines pairing drops its beats 1 and 2 as they reach the input register and takes no CREATE lock for it. Such a request costs one command turn and one operation, which is the header rate.

A related CLOSE response whose slot was moved queues a free of the copy in the FileId's set. The queue holds four frees. Lookups stop issuing while a free is queued and in the cycle before one may be queued, so the CLOSE itself and the lookups behind it in stages A to C can queue at most four.

Generation steps
----------------

A pending entry holds the 6-bit flow generation of its request and bits 3:1 of its connection's epoch, and the scrub closes the entries whose epoch has fallen two steps behind. A scrub falls due 8 cycles after the previous one issued and issues one cycle later, so a pass takes 2,048 x 9 = 18,432 cycles while pairing has free cycles and up to 2,048 x 300 = 614,400 cycles under full traffic. ``flow_start`` segments can reach the port once every 2.37 cycles, so one flow can step into a half every 32 x 2.37, about 76 cycles. To keep the generation from coming round within the two passes that the scrub needs, a half would have to hold 36,864 / 2.37, about 15,600 steps, with the scrub idle and 1,228,800 / 2.37, about 518,500 steps, under full traffic, which takes a 15- to 20-bit generation. The flow context has no spare bits for that, and no scrub rate that pairing can afford comes close, so no rule that holds a ``flow_start`` can be kept out of reach of the port's rates. The epoch and the bar of a connection replace that hold, so a step into a half is never delayed.

Pairing keeps, for each of the 512 connections, a 4-bit epoch, a flag for a step into a half in the current scrub pass and a 4-bit step count in flops (4,608 in all). On ``step_valid`` the step's connection changes as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - Half equal to epoch bit 0
     - The second flow of the connection has stepped, and nothing changes
   * - Other half, count 0 to 11
     - The epoch and the count step, and the current-pass flag sets
   * - Other half, count 12 or 15
     - The epoch steps, the current-pass flag sets and the count becomes 15, which bars the connection

A pass end clears each current-pass flag. Where it was already clear, the count clears as well, which ends a bar.

Epoch bit 0 always equals the half that the connection stepped into last, so an entry stores bits 3:1, in bits 87:85. The live epoch of a half is the epoch itself when bit 5 of the generation equals epoch bit 0, and the epoch less one otherwise, and the scrub keeps an entry open while it holds the live epoch of its half or the one before. At a step into a half at count *n*, every open entry of the connection holds one of the *n* + 4 epochs up to the current one, because a pass with no step left only the four of the two halves open, and each step since added one. The new epoch is distinct from all of them while *n* is at most 11. While barred, no lookup of the connection matches, its requests are entered closed and the scrub closes all its entries, so the whole pass that ends the bar leaves none open and the count can start again from 0.

Each step that changes an epoch is also sent, one cycle later, to the engines and the command links as ``cross_valid`` with the connection and the half. Every engine slot counts the steps into the half of its element's generation, from 0 at the element's start up to 2. The walker loads a ``flow_start`` segment two cycles before its step reaches the engines, and the elements of that segment start two or more cycles after the load, so the start's clear wins over its own segment's step, while every element of an earlier segment has started by the load. A command that waits in its engine's output register reads the count of its slot, which is not freed while it waits. The arbiter's input register keeps the count of its command and adds the step of each cycle, and stage A takes the count with the command and adds the step of its first cycle, in which it reads the epoch. The count and the epoch read therefore hold the same steps. The second cycle of stage A forms the element's epoch, the live one of its half at count 0 and the one before at count 1, and treats the element as barred at count 2. Each way's key copy in stage B carries bits 3:1 of that epoch and the barred flag, and a way matches only when its entry holds the same bits and the flag is clear. An entered request is written with those bits, carried through stages B and C, and with its closed bit set when the flag is set. The first cycle of stage C reads the scrubbed entry's connection and compares the entry's epoch bits and their sums with 1 and 2 against the connection's, so no subtraction follows the wide read, and the scrub closes the entry when its epoch is two steps behind the live one of its half or the connection is barred.

Pairing to egress and the front end
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``record_valid``, ``record_data``, ``record_first``
     - 1, 256, 1
     - One record beat to egress; the two beats of a record go in consecutive cycles
   * - ``record_space``
     - 1
     - From egress: at least two beats are free, so a record can start
   * - ``step_valid``, ``step_connection``, ``step_half``
     - 1, 9, 1
     - From the front end: a ``flow_start`` stepped its generation into a half, with its connection and bit 5 of the new generation
   * - ``pending_idle``, ``egress_idle``, ``front_idle``, ``engine_idle``
     - 1 each
     - The unit holds nothing; used by BIST before the march
   * - ``segment_open``
     - 1
     - From ingress: a segment has started at the port and its last beat has not been taken; BIST counts it as work in hand

Counters
--------

Each counted event is a one-cycle pulse into ``ahb_regs``: ``count_message``, ``count_transform``, ``count_framing_error``, ``count_slot_skip``, ``count_slot_timeout`` from the front end, ``count_eviction``, ``count_interim``, ``count_unpaired`` from pairing, and ``count_record`` from egress when ``rec_ready`` takes a first beat. The configuration reaches the units as ``port_enable`` and ``slot_age[7:0]``.

Table sweep
-----------

``sweep`` is high from the release of ``rst`` (or from the BIST's sweep request) until the framer and pairing have written every entry of the flow-context and pending tables to zero, 256 cycles, and ``sweep_done`` rises. ``s_axis_tready`` stays low until then.
