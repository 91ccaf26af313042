READ responses at the header spacing of ten engines
===================================================

At ten engines the bursts run's ``+case=read_spacing`` sends one flow of 128-byte READ responses, one
header every two cycles, in back-to-back segments at the port's segment bound: 200 each in segments of
190, 191 and 255 bytes, 400 in 383-byte segments and 1,200 in 1,460-byte segments, with their requests
sent earlier. It then sends 200 READ requests, each followed at once by its response on the other flow of
the connection, one 128-byte message a segment. Every run must keep ``s_axis_tready`` high. On the RTL
of d51939d all six runs stall.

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

What is left
------------

``+case=read_spacing`` still fails at ten engines with 6 errors and stays in the bench as a listed miss.
After the change the monitor counted, in the 190-byte run, 25 loads held with both pending registers taken
and 4 events held by a full channel, and 3.2 of the 10 channels were full on average. In the 383-byte run
the figures were 16 and 12. The pending registers move the wait from the load to the channels, and a third
register was not tried. The 255-byte run stalls 3 cycles more than before, where the events now wait for
full channels (4 cycles) instead of the loads. The 1,460-byte run is held by the lane reads of the copy path, as
above, which the change does not touch. The run of requests and responses waits for slots while every
channel has room, and that cause was not traced.

The layout was not run. The change adds gates to the path of the load decision, which advances the
framer's head, at ten engines only, and no timing run covers that build.
