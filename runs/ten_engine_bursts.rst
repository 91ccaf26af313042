Bursts at ten engines: stalls of the segment-rate runs
======================================================

At ten engines ``+test=bursts`` failed with 10 errors on the RTL of 0bd5294. ``s_axis_tready`` fell in every
segment-rate run in four context banks from 65 bytes up and in segments of random size, in the run of random
size in one context bank, and in the ``header_spacing`` sweep of 330 to 400 bytes. The runs below are one-off
simulator builds of the whole block at -O0, with ``ENGINES`` set to 10 in a copy of the testbench. A monitor
added to a build copy of the testbench printed, in every cycle of each measured run, the walker's step, its
beat, the newest beat, the window, the pending register, the copy channels without space and the kind of each
event. It also counted those figures for each run.

Cause
-----

The segment-rate runs send two flows of requests and two of responses in 128-byte messages, and the
testbench paces the segments so that element starts keep the header spacing of two cycles. In four context
banks the second, third and fourth flows open with a keepalive of 32, 64 and 96 bytes, so that their
elements start a quarter message apart. The pacing saw only element starts, and a keepalive's header was
therefore counted nowhere. The 32-byte keepalive and the first element even start in the same beat. The
walker spends two cycles on every NetBIOS header, whatever its type, and *smb_extractor interface*, Ingress
flow control, counts each one against the header spacing. The runs therefore sent three headers more than the
rate allows.

In the runs of 128 to 383 bytes the monitor counted 23 or 24 element events and 3 keepalive events, and no
other kind. Segments of these sizes carry one header for every two beats, so the walker has no spare cycle,
and the six cycles of the three keepalives filled the window of 5 beats. Every stall cycle came within the
first round of the four flows or just after it. In the 255-byte run, where flow 514 holds the 32-byte keepalive
and two elements in one segment:

.. code-block:: text

   cycle  step            event       walker  newest  window  s_axis_tready
   24250  load, find                  124     127     3       1
   24251  event           keepalive   124     0       4       1
   24252  find                        124     1       5       1
   24253  event           element     124     2       6       1
   24254  find                        126     3       5       0
   24255  event, end      element     126     4       6       1
   24256  load, find                  0       4       4       0

The 65-byte run had 8 cut events and 11 resumed headers as well, and its one stall cycle came after the third
keepalive. The run of random size in four context banks had no cut header, and its four stall cycles came two
each after the keepalives of the second and fourth flows.

The two other failures have other causes:

* In the run of random size in one context bank, two headers were cut where the next beat at the port
  belonged to the other flow, so the walker could not complete them from the flow's next segment. Each took
  a cut event and a second event in that segment, four walker cycles in all, and the port stalled 2 cycles.
  *smb_extractor specification*, Throughput, states this loss and leaves it to the window.
* In the sweep of 330 to 400 bytes a load waited 4 cycles. The pending register held a resumed copy for
  engine 8, whose channel was full, and the load's own resumed copy was for engine 2, whose channel was full
  too. Channels 1, 2 and 8 had full queues, the window reached 7 beats and the port stalled 3 cycles. This
  is the copy path's limit of *smb_extractor specification*, Copy cycles per element. Each 128-byte
  element needs about 12 lane reads, one every 2.2 cycles in this sweep, which is 5.5 of the 8 lanes a
  cycle (*Header spacing at 4 to 10 engines: the copy channels traced*).

Fix
---

The RTL is unchanged. The testbench's pacing of the segment-rate runs now counts the header of a keepalive,
or of any message that is not a session message, like an element start. Each flow after the first now opens
with a keepalive of a message plus its quarter offset (160, 192 and 224 bytes in the runs of more than 64
bytes at ten engines). No beat then holds both a keepalive's header and an element start, and in those runs
the flow's first element starts at least a header spacing after its keepalive. The element starts are
still spread a quarter message apart.

Results
-------

Cycles with ``s_axis_tready`` low in ``+test=bursts``:

.. list-table::
   :header-rows: 1

   * - Run
     - 10 engines, 0bd5294
     - 10 engines, after
     - 8 engines, 0bd5294
     - 8 engines, after
   * - 65-byte segments in four context banks
     - 1
     - 0
     - 1
     - 0
   * - 128, 191, 255, 256, 320 and 383-byte segments in four context banks
     - 3, 4, 5, 5, 4 and 4
     - 0 each
     - 3, 4, 5, 5, 4 and 4
     - 0 each
   * - Segments of random size in four context banks
     - 4
     - 0
     - 4
     - 0
   * - Segments of random size in one context bank
     - 2
     - 2
     - 2
     - 2
   * - ``header_spacing``, 259 to 329 bytes
     - 0
     - 0
     - 14
     - 14
   * - ``header_spacing``, 330 to 400 bytes
     - 3
     - 3
     - 17
     - 17
   * - ``header_spacing``, 500-byte segments
     - 0
     - 0
     - 8
     - 8
   * - Errors of the run
     - 10
     - 2
     - 12
     - 4

The burst of one segment a cycle from eight flows, which runs above the segment rate and does not fail on a
stall, stalled 338 cycles in every build. No other run of ``+test=bursts`` stalled, and no run needed extra
idle cycles from the driver. After the change the ten-engine build also passed ``+test=bursts
+case=header_spacing``, ``+test=compound``, ``+test=paths``, ``+test=workload +seed=1`` and ``+test=corners``.
At eight engines ``+case=header_spacing`` alone still stalls 12 cycles in 259 to 329 bytes and 15 in 330 to
400 bytes, as on 0bd5294. The 500-byte stall appears only in the whole run and was not traced.

The three-engine synthesis gives the netlist of 0bd5294 byte for byte (SHA-256 aa87b341). The sign-off bench
passed at three engines, where the four-bank runs of more than 64 bytes now open three flows with keepalives
of 480, 576 and 672 bytes::

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 571 s

What is left
------------

At ten engines the bursts run still fails on the two stalls above. A cut header that the walker cannot
complete, because the flow's next segment does not follow at the port, costs two walker cycles, and two of
them close together at the start of a run fill the window. The copy channels' lane reads limit the sweep of
330 to 400 bytes, where the pending register, which holds one resumed copy, was taken while a second load
needed it. A second pending register at 8 to 10 engines would let that load go on while its channel is full,
but the channels would still be short of lane reads. It was not tried. The eight-engine stalls of
``header_spacing`` were traced to the same copy path (*Header spacing of two cycles: segments that end just
after a header start*), the nine-engine ones were not traced, and neither is changed.
