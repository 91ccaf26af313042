READ responses at the header spacing of ten engines
===================================================

Up to 9ae71d6 the bursts run's ``+case=read_spacing`` sent, at ten engines, one flow of 128-byte READ
responses, one header every two cycles, in back-to-back segments at the port's segment bound: 200 each in
segments of 190, 191 and 255 bytes, 400 in 383-byte segments and 1,200 in 1,460-byte segments, with their
requests sent earlier. It then sent 200 READ requests, each followed at once by its response on the other
flow of the connection, one 128-byte message a segment. Every run must keep ``s_axis_tready`` high. On the
RTL of d51939d all six runs stall. The case as it is now is in section Unpaired responses, restarts and
long segments.

The runs below are simulator builds of the whole block at -O0, with ``ENGINES`` set in a copy of the
testbench. A monitor added to a build copy of the testbench printed, in every measured cycle, the walker's
phase and the reason why it did not move on, the window, both pending registers and the copy channels with
room for a job.

Cause
-----

At a header spacing of two cycles the walker spends two cycles on each header, and a 128-byte message takes
two cycles at the port. The walker only gains the unused bytes of a segment's last beat (*smb_extractor
specification*, Throughput). A 190-byte segment takes 3 cycles at the port and 2.97 walker cycles, so a run
of 135 such segments leaves the walker 4 cycles in all, and the 383-byte and 255-byte runs leave about as
little. Every cycle in which the walker waits must therefore be absorbed by the window of 5 beats, which
these runs keep at 3 to 5 beats throughout.

The monitor counted the cycles in which the walker waited:

.. list-table::
   :header-rows: 1

   * - Run
     - Stall cycles
     - Load held for the pending register
     - Event held by a full channel
     - Event held for a slot
     - Copy channels full, mean of 10
   * - 190-byte segments
     - 44
     - 47
     - 0
     - 0
     - 2.2
   * - 191-byte segments
     - 25
     - 25
     - 0
     - 0
     - 1.8
   * - 255-byte segments
     - 8
     - 10
     - 0
     - 0
     - 1.1
   * - 383-byte segments
     - 41
     - 42
     - 3
     - 0
     - 2.8
   * - 1,460-byte segments
     - 117
     - 0
     - 34
     - 91
     - 6.4
   * - Requests each followed by its response
     - 521
     - 0
     - 0
     - 577
     - 0

In the four short runs every held load was a resumed copy whose channel had no room while the one pending
register held the copy of another slot. Most channels had room in those cycles. A stretch of the 190-byte run
(``room`` has one digit a channel, engine 0 first, and 1 where the channel has room for a job):

.. code-block:: text

   cycle  tready  window  walker       pending  room        load's channel
   936    1       5       event        1        1111110100  no room
   937    1       4       load held    1        0111111100  no room
   938    1       5       walk         0        0111111000  no room
   939    1       6       event        1        0111111000  no room
   940    0       5       walk         1        0011111010  no room

The 1,460-byte run has few cut elements, and its stalls come from the copy path itself. On average 6.4 of
the 10 channels were full, and an element waited for a slot when no engine with a free slot had room in its
channel. These are the lane reads of *smb_extractor specification*, Copy cycles per element: 128-byte
responses are copied whole, and the copies need 75% of the lane reads where every element has a window.
The bursts run's sized traffic, 160 READ responses in 1,460-byte segments, does not stall.

In the run of requests and responses every channel had room, and the walker waited 577 cycles because all
40 slots were taken. Why the slots are held that long was not traced.

Change
------

At ten engines the dispatcher has a second pending register (``SECOND_PENDING``). A resumed copy whose
channel is full goes into it while the first register is taken, so that the load goes on. A load still
waits when both registers are taken or when either holds its own slot. The second register drains only in
a cycle in which the first does not, and a segment end that cuts its copy changes it as it does the first.
Its age joins the held-beat count, so the port still closes before its source beat can be overwritten. It
adds 52 flops (valid, slot, source, start, end, cut, header byte and flag, age), a ten-way select of the
channel's room and two slot compares, and adds one term to the load's hold and to the walker's drop
condition. At 3 to 9 engines the logic is not built.

The register was first built at 8 to 10 engines. At eight engines it cut the stalls of
``+case=header_spacing`` from 27 to 15 cycles, but two runs that pass without it then stalled 2 cycles each
(section Results), so it is built only at ten engines. Nine engines were not run.

Results
-------

Cycles with ``s_axis_tready`` low in ``+case=read_spacing`` at ten engines:

.. list-table::
   :header-rows: 1

   * - Run
     - d51939d
     - Second pending register
   * - 190-byte segments
     - 44
     - 27
   * - 191-byte segments
     - 25
     - 15
   * - 255-byte segments
     - 8
     - 11
   * - 383-byte segments
     - 41
     - 27
   * - 1,460-byte segments
     - 117
     - 117
   * - Requests each followed by its response
     - 521
     - 523

The other runs, before and after:

.. list-table::
   :header-rows: 1

   * - Run
     - d51939d
     - Second pending register
   * - ``+test=bursts`` (whole), 10 engines
     - 2 errors: 2 stall cycles in one context bank, 3 in the sweep of 330 to 400 bytes
     - 1 error: 2 stall cycles in one context bank
   * - ``+test=bursts +case=header_spacing``, 10 engines
     - pass
     - pass
   * - ``+test=workload``, 10 engines
     - pass
     - pass
   * - ``+test=corners``, 10 engines
     - pass
     - pass
   * - ``+test=compound``, 10 engines
     - pass
     - pass
   * - ``+test=paths``, 10 engines
     - pass
     - pass
   * - Front-end unit bench, ``+only=spacing``, 10 engines
     - 1 error: 2 stall cycles in 254-byte segments
     - pass
   * - ``+test=bursts +case=header_spacing``, 8 engines
     - 2 errors: 12 stall cycles in 259 to 329 bytes, 15 in 330 to 400 bytes
     - 2 errors: 12 and 15 stall cycles, as before

The stall of the whole bursts run in the sweep of 330 to 400 bytes was a load that waited for the pending
register (*Bursts at ten engines: stalls of the segment-rate runs*), and the second register mends it.

With the register built at eight engines, ``+case=header_spacing`` gave 4 errors there: 5 stall cycles in
259 to 329 bytes, 6 in 330 to 400 bytes, and 2 each in the 500 and 1,000-byte runs. The front-end unit
bench's default run (eight engines) passed with it. At eight engines ``+case=read_spacing`` stalls 60, 32,
13, 44 and 134 cycles and 568 in the exchanges, on d51939d and after the change alike.

The three-engine block was synthesized from this tree and gives the netlist of 97dc685 byte for byte
(SHA-256 aa87b341). Lint of the design at 3, 8 and 10 engines gives the warnings of d51939d and no new
one.

After the second pending register, the case still failed at ten engines with 6 errors. The monitor
counted, in the 190-byte run, 25 loads held with both pending registers taken and 4 events held by a full
channel, and 3.2 of the 10 channels were full on average. The pending registers move the wait from the load
to the channels. The layout was not run, and no timing run covers the ten-engine build.

Unpaired responses, restarts and long segments
----------------------------------------------

The case now sends the inputs below at ten engines, each 128-byte READ response one header spacing long,
in back-to-back segments at the segment bound:

* unpaired responses (no request sent for them), 200 each in 190, 191 and 255-byte segments, 400 in
  383-byte segments and 1,200 in 1,460-byte segments,
* the 1,460-byte run again, with a ``flow_end`` and a ``flow_start`` segment on both flows of connection
  450 after each of its first 71 segments,
* 1,200 READ requests, then their responses in segments of 1,024 bytes and every 499 bytes more up to
  8,509, then 9,000 bytes to the end,
* the 200 requests each followed at once by its response, as before.

Each run counts the cycles in which ``s_axis_tready`` is low, and any such cycle fails the case. The runs
are simulator builds of the whole block at -O0, with ``ENGINES`` set in a copy of the RTL top. A monitor
like the one above counted the walker's waits by reason, the elements by the way they got their window, the
full channels, the lanes granted and the refused step requests. The figures of the RTL of 9ae71d6:

.. list-table::
   :header-rows: 1

   * - Run
     - Stall cycles
     - Load held, both pending registers taken
     - Event held by a full channel
     - Event held for a slot
     - Elements without a window
     - Channels full, mean of 10
     - Lanes granted a cycle
     - Step requests refused
   * - 190-byte segments
     - 27
     - 25
     - 4
     - 0
     - 5 of 199
     - 3.2
     - 5.27
     - 2,577 of 3,897
   * - 191-byte segments
     - 15
     - 13
     - 3
     - 0
     - 6 of 199
     - 2.6
     - 5.46
     - 2,318 of 3,640
   * - 255-byte segments
     - 15
     - 3
     - 6
     - 6
     - 7 of 199
     - 1.9
     - 5.44
     - 2,258 of 3,584
   * - 383-byte segments
     - 39
     - 33
     - 5
     - 4
     - 59 of 398
     - 3.3
     - 5.71
     - 4,926 of 7,650
   * - 1,460-byte segments
     - 123
     - 0
     - 43
     - 87
     - 526 of 1,199
     - 6.4
     - 6.26
     - 14,761 of 23,795
   * - 1,460-byte segments, 71 restarts
     - 10
     - 0
     - 6
     - 5
     - 49 of 1,199
     - 0.6
     - 4.47
     - 4,917 of 13,124
   * - 1,024 to 9,000-byte segments
     - 0
     - 0
     - 0
     - 0
     - 0 of 1,199
     - 0.0
     - 6.00
     - 8,308 of 16,603
   * - Requests each followed by its response
     - 521
     - 0
     - 0
     - 577
     - 0 of 397
     - 0.0
     - 2.91
     - 82 of 2,537

The stalls of the unpaired runs come from the copy path. A 128-byte element with a window needs 12 lane
reads in its two cycles, which is 6 of the 8 lanes a cycle. Every stalling run has most step requests
refused, because steps of different channels meet on one macro at different beats, and the channels get
5.3 to 6.3 lanes a cycle. In the short segments many elements are cut, so that they need two jobs and a
resumed copy, and the loads wait with both pending registers taken. In the 1,460-byte run the
channels fall so far behind that 44% of the elements find their engine's held window registers still
taken and copy all 128 bytes through lanes, 16 reads instead of 12. That adds to the lag, and the walker
then waits for a channel with room or for a slot. The run with restarts has fewer elements a cycle,
because the marker segments take port cycles, and it stalls 10 cycles where the channels fill for a while.
The run of 1,024 to 9,000-byte segments needs exactly 6 lanes a cycle and never falls behind. In the
exchanges every slot is taken while every channel is empty, as before, and that cause was not traced.

A stall of 4 cycles has been seen with the responses to 1,200 requests in segments of 1,024 to 9,000
bytes, and it was not reproduced here. Segments of 1,024 bytes alone, the listed sizes four times each, three draws of
60 random sizes, 9,000 then 1,024 bytes, 1,100 bytes alone, and requests and responses both in random or
listed sizes at the segment bound with no pause between them all ran without a stall on 9ae71d6.

Change
~~~~~~

At 8 to 10 engines each copy channel now holds three queued jobs besides the active one
(``QUEUE_JOBS``). A cut element brings a second job to its channel, the resumed copy, within a few cycles
of the first, so in short segments the channel was full while its lanes were still being read, and the
resumed copy took a pending register. The third place takes such a copy, and a channel counts as having
room for a job in the register beside a new one while two places are free. A cut still stops the newest job
of its slot, now among three. The oldest hold is still that of the active job or the first queued job, so
the held-beat count is unchanged. This adds 72 flops a channel (the job, its shape, its first lane and its
valid flag), 720 at ten engines and 576 at eight. At 3 to 7 engines the channel keeps two queued jobs and
its two-job logic as it was.

Two other changes were built at ten engines and run on the case, and neither is kept:

* Lane sharing and channel preference. Two steps that read one lane at the same beat share the read, as
  the extra requests already do, and the slot table prefers an engine whose channel has no job queued
  among those with free window registers. No flop is added.
* Spare window registers. Each engine gets a second set of held window registers (295 flops, 2,950 at ten
  engines). A deferred window that finds the held set taken waits in the spare set and moves into the held
  set when its channel has written the last window word, so the channel still writes windows in job order.

Results
~~~~~~~

Cycles with ``s_axis_tready`` low at ten engines:

.. list-table::
   :header-rows: 1

   * - Run
     - 9ae71d6
     - Lane sharing and channel preference
     - Spare window registers
     - Three queued jobs
   * - 190-byte segments
     - 27
     - 32
     - 29
     - 18
   * - 191-byte segments
     - 15
     - 24
     - 23
     - 4
   * - 255-byte segments
     - 15
     - 14
     - 7
     - 2
   * - 383-byte segments
     - 39
     - 42
     - 34
     - 13
   * - 1,460-byte segments
     - 123
     - 120
     - 114
     - 115
   * - 1,460-byte segments, 71 restarts
     - 10
     - 9
     - 11
     - 0
   * - 1,024 to 9,000-byte segments
     - 0
     - 0
     - 0
     - 0
   * - Requests each followed by its response
     - 521
     - 521
     - 521
     - 521

With three queued jobs the loads held with both pending registers taken fell from 25 to 13 cycles in the
190-byte run and from 33 to 1 in the 383-byte run, and 1.5 instead of 3.2 channels were full on average in
the 190-byte run. The lanes granted a cycle did not change (5.30 in the 190-byte run). In the 1,460-byte run
the events now wait for an offered slot (118 cycles) instead of a channel with room (1 cycle). With the spare set the elements without a window in the 1,460-byte run fell from 526 to 259, but
the stalls fell by 9 cycles only, and the 190 and 191-byte runs stalled more.

What is left
~~~~~~~~~~~~

``+case=read_spacing`` fails at ten engines with 6 errors and stays in the bench as a listed miss. The short
segments still stall 18, 4, 2 and 13 cycles and the 1,460-byte run 115 cycles. The copy path reads every
copied byte a second time through the 8 lanes that the port writes, and with the window of 32 bytes a
128-byte element needs three quarters of them, more than the arbiter can grant once steps meet on a macro.
The channels then lag, their slots stay taken, and in 1,460-byte segments the walker waits for a slot. A
mend needs fewer lane reads for each element, for example a window that covers the first 64 element bytes
from the walker's beat ring, or a second source of lane data. Neither was built. The exchanges wait for
slots while every channel is empty, which was not traced. The timing of the third queued job was not
checked, because only the three-engine block is laid out.

Eight engines and three engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At eight engines, where the header spacing is also two cycles, the case fails with 7 errors before and
after the change:

.. list-table::
   :header-rows: 1

   * - Run
     - 9ae71d6
     - Three queued jobs
   * - 190, 191, 255 and 383-byte segments
     - 62, 39, 15 and 38
     - 43, 33, 13 and 32
   * - 1,460-byte segments
     - 148
     - 149
   * - 1,460-byte segments, 71 restarts
     - 20
     - 18
   * - 1,024 to 9,000-byte segments
     - 0
     - 0
   * - Requests each followed by its response
     - 566
     - 566

Nine engines were not run. At ten engines ``+test=bursts +case=header_spacing`` still passes. At three
engines, where the channel is unchanged, the bench passed the whole corners run with the simulator seed
1, ``+test=workload +seed=1`` and ``+test=bursts`` on the new RTL. Lint of the design at 3, 8 and 10
engines gives the warnings of 9ae71d6 and no new one. The three-engine block was not synthesized from this
tree.
