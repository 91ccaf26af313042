Thirteenth pass: the twelfth pass's layout signed off, and the walker at a header spacing of two cycles
=======================================================================================================

This pass ran the sign-off command once, whole, on the twelfth pass's layout at 0e348ec, which ended with
SIGNOFF PASS. It then changed the segment walker for 8 to 10 engines, added two bench cases that catch two
surviving mutants, corrected the scrub pass length in the documents and in the ``path_slot_hold`` case, and
ran the whole sign-off again on the result (f96a87b). The RTL changes sit in generate branches that only a
header spacing of two cycles selects, and the three-engine block synthesizes to the same netlist, byte for
byte, so both whole runs judge the same layout.

Whole run of 0e348ec
--------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in the clone of the twelfth pass, brought to 0e348ec.
No stage of the flow ran again, because no input of one had changed. The run took about 2 hours 41 minutes, and
the project's checks ran after it.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 919 s
   PASS  coverage     3 of 3 items passed, 2612 s
   PASS  gatesim      24 of 24 items passed, 3698 s
   PASS  mutants      2 of 2 items passed, 5228 s
   PASS  slack        54 of 54 items passed, 4488 s
   PASS  routing      6 of 6 items passed, 9450 s
   SIGNOFF PASS smb_extractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack was +17.9 ps and hold slack +6.6 ps (fast corner), power 329.24 mW, IR drop 2.20%, coverage
98.75% of lines and 98.00% of branches, mutants 27 of 30 (90.0%) and 17 of 20 in control logic (85.0%),
202,876 cells and 74.2% of the core. Every project check passed, and each failed on its bad input.

Changes after it
----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Test, before and after
   * - The walker ends a segment in the event when the next NetBIOS header starts in the last three bytes
       of the segment's last beat, at 8 to 10 engines (443e6d4, runs/walker_segment_ends.rst)
     - ``+test=bursts +case=header_spacing`` at ten engines: 4 stall cycles in segments of 188 to 258 bytes
       and 96 in each new segment-end run, then 0. At eight engines 12 and 15 cycles remain in segments of 259
       to 400 bytes (copy channels with full queues)
   * - ``ninth_blocked``: a ninth connection that steps into a half while eight are listed is blocked (f342c8e)
     - catches mutant 102 of the control draw, adds about 2,400 cycles
   * - ``empty_segment_resume``: an empty segment inside a cut READ request leaves its copy whole (7efef77)
     - catches mutant 106 of the control draw, adds about 620 cycles
   * - A scrub pass takes 2,048 x 9 = 18,432 cycles with pairing idle, not 16,384, because a scrub falls due 8
       cycles after the last one and issues in the next cycle. The interface, the microarchitecture and the
       README now say so, and ``path_slot_hold`` waits two such passes and 2,048 cycles (4b597d8)
     - ``path_slot_hold`` at ten engines: 128 errors, then passes. With a wait of 2 x 16,384 cycles it fails at
       three engines (30 errors), which shows it catching too short a hold
   * - The sized runs place their segments with ``pace_segment`` instead of a copy of it (d72d3ac)
     - the bursts run and ``create_run_stall`` pass at three engines as before

A synthesis of f96a87b at three engines gave a netlist with the same SHA-256 as the twelfth pass's
(aa87b341...), so the floorplan and every later stage kept their databases.

Ten engines
-----------

One-off builds of the whole block at -O0 with ``ENGINES`` set to 10 in a copy of the testbench, at 17e09a3
(before the bench change of d72d3ac):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``+test=corners``
     - fails only ``create_run_stall`` (753 stall cycles)
   * - ``+test=bursts``
     - 18 errors: 20 to 28 stall cycles in each stream of CREATE requests, 1 to 5 in the segment-rate runs in
       context banks, 3 in the sweep of 330 to 400 bytes
   * - ``+test=workload``, ``+test=paths``, ``+test=compound``
     - pass
   * - ``+test=slots``
     - ends on its watchdog at cycle 84,626, as before the walker's change

CREATE requests at the header spacing of ten engines
----------------------------------------------------

The stall of ``create_run_stall`` was traced with counters in a ten-engine build. In 1,171 cycles the
dispatcher held the walker on ``path_hold`` for 770 and the command lock was held for 761. Each CREATE
request with a slot sends three command beats under the lock and costs pairing two operations, so pairing
takes about one in five cycles against a header every two. A change that measures the gap between CREATE
requests from the port stamps of their header beats, lets close requests go on without a slot, and drops the
path beats of a request without one removed the stall (753 cycles to 0 at ten and at eight engines, the
three-engine netlist unchanged). It left 18 of 378 records of the ten-engine workload run without their
path, and the whole ten-engine corners run then failed in the path-length walk: one CREATE request had no
path where the bench's model expected one. A trace showed the RTL right by its rule. The request's header
started 4 cycles after that of a cut CREATE request, which had taken the second parked slot, and the walker lay
4 beats behind the port, so the request went on without a slot. The model counted the gap from the last
CREATE request that it had decoded, and a cut request is decoded only when its rest arrives, so it counted
from a request 560 cycles older. With the model taking the gap at each header (d17c831), the whole ten-engine
corners run, the workload, compound and paths runs pass at ten engines, the corners and workload runs at eight,
and the whole bench at three. The change and that fix stand on branch ``c6b`` and are not in main, because they
came after the whole run of f96a87b had started, and they need a whole run of their own.

Mutants that survive
--------------------

Mutants 7, 9 and 24 of the draw over all modules and 101 of the control draw have no test. They were traced
through the RTL, not proven:

* 24 zeroes one bit of a ring read that reaches the header extract only as candidate 0 at offset 0, which is
  chosen only when a header began before the beat, and then the saved bytes replace it.
* 9 reads ingress lane 3 in every cycle. Lane data is sampled only in the third cycle after its own grant,
  and BIST has its own read enable.
* 7 asks for an extra carry-lane read behind a drop job. Its data is overwritten before a job uses it, so at
  most another channel's request waits a cycle, which no documented bound detects. A probe of 120 cut requests
  did not catch it.
* 101 changes the stop of a deferred window-only job, which no step reads.

With the two new cases the sign-off command's mutant check, run alone on the bench of 7efef77, caught 27 of
30 and 19 of 20.

Whole run of f96a87b
--------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in the same clone, brought to f96a87b. Synthesis ran again,
because the RTL had changed, and gave the same netlist, so no later stage ran. The run took about 2 hours 53
minutes beside a CI run of the same commit.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2106 s
   PASS  coverage     3 of 3 items passed, 2137 s
   PASS  gatesim      24 of 24 items passed, 3281 s
   PASS  mutants      2 of 2 items passed, 4647 s
           note: survivor 7 (all): rtl/front_copy_channel.sv:363
           note: survivor 9 (all): rtl/front_lane_arbiter.sv:154
           note: survivor 24 (all): rtl/front_beat_ring.sv:32
           note: survivor 101 (control): rtl/front_copy_channel.sv:170
   PASS  routing      6 of 6 items passed, 9964 s
   SIGNOFF PASS smb_extractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +17.9 ps, hold slack +6.6 ps (fast corner), 329.24 mW, IR drop 2.20% (15.4 mV), coverage
98.75% of lines and 98.00% of branches, mutants 27 of 30 (90.0%) and 19 of 20 in control logic (95.0%), DRC
and LVS pass, 202,876 cells and 74.2% of the core, as in the run of 0e348ec. runs/signoff.csv holds the
figures, and the record did not change. CI on a clean clone of f96a87b with an empty HOME, confined to three
cores beside this run, passed (exit status 0).

Not run
-------

The ten-engine block was not laid out or timed, and the ten-engine figures above come from one random seed
each. The change on branch ``c6b`` had no whole run.
