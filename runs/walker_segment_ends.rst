Header spacing of two cycles: segments that end just after a header start
=========================================================================

At ten engines the bursts run's ``+case=header_spacing`` dropped ``s_axis_tready`` for 4 cycles in the
sweep of 188 to 258 bytes. The runs below are one-off simulator builds of the whole block at -O0, with the
``ENGINES`` value set in a copy of the testbench. A monitor bound into the dispatcher of a build outside
the checkout printed the walker's phase, its beat, the newest beat, the window and the reason for every
cycle in which the walker did not move on.

Cause
-----

Every stall cycle came after a run of 254 and 255-byte segments. In those segments the header after the
second one starts 2 or 3 bytes before the segment's end. The event of the second header did not end the
segment, because its next boundary lay inside it. The walker then spent a walk step on that header only to
save its first bytes and end the segment. A 254-byte segment takes 4 cycles at the port, and the walker took
5: two for each header and that step. The monitor showed it as below (window in beats, ``lc`` the step that
saves the bytes, ``seen`` the bytes saved for the next segment):

.. code-block:: text

   cycle 2043  event          walker 107  newest 113  window 6
   cycle 2044  walk, lc       walker 109  newest 114  window 5   s_axis_tready low
   cycle 2045  load           walker 111  newest 115  window 4   seen 3

At a header spacing of two cycles the walker gains only the unused bytes of each segment's last beat, so
these steps add up until the window of 5 beats is full. The case's new runs make the loss steady: 256-byte
segments that each end 1, 2 or 3 bytes into a header lost one cycle a segment and stalled 96 cycles in 200
responses.

Fix
---

At 8 to 10 engines the event now also ends the segment when its next NetBIOS header starts in the last three
bytes of the segment's last beat. It saves those bytes as the walk step did, from a register of the last
three bytes of each ring beat that is written with the beat, so that the event needs no shifter. The next
segment sees the same state as before. This adds 192 flops and about 1,350 cells to the ten-engine
dispatcher (113,786 to 115,131 cells in a synthesis of the dispatcher alone, no path timed). The dispatcher at
three engines synthesizes to the same netlist, byte for byte.

Results
-------

Stall cycles of ``+test=bursts +case=header_spacing``:

.. list-table::
   :header-rows: 1

   * - Run
     - 10 engines, before
     - 10 engines, after
     - 8 engines, before
     - 8 engines, after
   * - 129-byte segments
     - 0
     - 0
     - 0
     - 0
   * - 117 to 187 bytes
     - 0
     - 0
     - 0
     - 0
   * - 188 to 258 bytes
     - 4
     - 0
     - 4
     - 0
   * - 259 to 329 bytes
     - 0
     - 0
     - 12
     - 12
   * - 330 to 400 bytes
     - 0
     - 0
     - 17
     - 15
   * - 500-byte segments
     - 0
     - 0
     - 10
     - 0
   * - 256-byte segments, 1, 2 and 3 bytes into a header
     - 96 each
     - 0
     - 96 each
     - 0

The 385, 1,000 and 1,500-byte runs had no stall in any build. A nine-engine build, run after the change
only, stalled 2 cycles in 259 to 329 bytes and 13 in 330 to 400 bytes, which were not traced, and passed
every other run of the case. At three engines the new runs send 67
responses each in 384-byte segments, and the whole bench passes all 16 runs.

What is left
------------

At eight engines the remaining stall cycles of 259 to 400 bytes are loads that wait because the pending
register is busy and the resumed copy's channel has a full queue, and events that wait for a channel with a
full queue. The walker loses no cycle of its own there. The front-end unit bench's ``+only=spacing`` and
``+only=short`` runs give the same stall cycles as before at eight and ten engines, to within one cycle (2
at ten engines in 254-byte segments, and 3, 25, 44 and 26 at ten engines in the 188 to 191-byte segments of
``+only=short``). Their lost walker cycles are loads and events that wait for a copy channel in the same way.
These are the copy path's limits of *smb_extractor specification*, Copy cycles per element, which this
change does not touch.

In the monitor the window reached 8 beats at eight engines while a load waited 5 cycles for a channel. The
ring holds the 8 newest beats, so the beat before the walker's was then overwritten. A check bound into the
front-end unit bench found no step that read a header from such a beat in its default run and its
``+only=spacing`` run at eight engines and its ``+only=short`` run at ten, where the window also reached 8.
The whole block was not checked for it.

The timing of the new logic was not checked, because only the three-engine block is laid out.
