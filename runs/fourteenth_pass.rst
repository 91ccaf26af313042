Fourteenth pass: close CREATE requests at 8 to 10 engines, the bench's pacing, and the layout built again
===========================================================================================================

This pass merged the change that lets a CREATE request close behind another at the port go on without a
path slot at 8 to 10 engines, stated in *smb_extractor interface*, Slots and copies, when an element whose
header store is released by age is decoded whole, corrected the bench's pacing of the segment-rate runs
(runs/ten_engine_bursts.rst), and ran the sign-off command whole on the result (288a1a5). The RTL change
sits in generate branches that only a header spacing under three cycles selects, and the three-engine block
synthesizes to the same netlist, byte for byte (SHA-256 aa87b341...). A first whole run, of 6164ee7, laid
the block out again from the floorplan and reproduced the twelfth pass's routed database byte for byte.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Test, before and after
   * - At 8 to 10 engines a CREATE request less than 8 cycles behind the previous one at the port, counted
       between the port stamps of the beats in which their SMB2 headers start, waits for a parked path slot
       only while the walker lags the port by fewer than 3 beats, and from the eighth such request in a row
       takes none. Pairing drops the path beats of a CREATE request without a slot and takes no CREATE lock
       for it (5b21e4f). The bench's model lets the records of a close CREATE request lack the path
     - ``+test=corners +case=create_run_stall`` (200 CREATE requests of 128 bytes in 1,460-byte segments) at
       ten engines: ``s_axis_tready`` low for 753 cycles on f96a87b, 0 now. It passes at eight engines, and
       at three engines before and after
   * - *smb_extractor interface*, Slots and copies, gives the exception of a header store released by age
       between the load of its flow's next segment and that segment's event, where the element may be
       decoded whole and is not counted in ``SLOT_SKIPS`` (afde9da)
     - documents only
   * - The held-slot, path-hold, compound-slot and order cases share ``collected``, ``order_exchange`` and
       ``count_case`` instead of repeating them (fffb4ce)
     - the cases send and check the same: the test command passes 16 of 16 at three engines, and the whole
       corners run passes at eight, nine and ten engines
   * - Stamps name built inputs relative to the build folder (0bd5294)
     - two clones at different paths that share one build folder: the second reran no stage
   * - The segment-rate runs count a keepalive's NetBIOS header against the header spacing, as *smb_extractor
       interface*, Ingress flow control, counts it, and each flow after the first opens with a keepalive at
       least a message long (003178a, runs/ten_engine_bursts.rst)
     - ``+test=bursts`` at ten engines: 10 errors, then 2 (one context bank, 2 stall cycles, and the sweep of
       330 to 400 bytes, 3). At eight engines 12 errors, then 4. The test command at three engines passes
   * - The slots run's watchdog is 90,000 ns instead of 60,000 (288a1a5)
     - ``+test=slots`` at ten engines: ended on its watchdog at cycle 84,626, then passes after 92,501 cycles.
       At three engines it takes 57,552 cycles, about 40,800 ns

Runs of the function
--------------------

The test command at three engines (``signoff run signoff/smb_extractor.toml --only lock,design,bench``) on
fffb4ce passed 16 of 16 runs in 552 s.

One-off builds of the whole block at -O0 with ``ENGINES`` set in a copy of the testbench, on 5b21e4f (the
testbench before the factoring of fffb4ce, which sends the same):

.. list-table::
   :header-rows: 1

   * - Run
     - 10 engines
     - 9 engines
     - 8 engines
   * - ``+test=corners`` (whole)
     - pass
     - pass
     - pass
   * - ``+test=corners +case=create_run_stall``
     - pass (753 stall cycles on f96a87b)
     - pass
     - pass
   * - ``+test=workload +seed=1``
     - pass, 18 of 378 records without their path
     - pass, 18 of 378 without their path
     - pass, 18 of 378 without their path
   * - ``+test=bursts +case=header_spacing``
     - pass
     - fails: 2 stall cycles in segments of 259 to 329 bytes, 13 in 330 to 400
     - fails: 12 stall cycles in segments of 259 to 329 bytes, 15 in 330 to 400
   * - ``+test=bursts`` (whole)
     - fails, 10 errors: 1 to 5 stall cycles in each segment-rate run in four context banks, 2 in one
       context bank, 3 in the sweep of 330 to 400 bytes. The streams of CREATE requests at the header
       spacing, which stalled 20 to 28 cycles each on f96a87b, no longer stall
     - not run
     - not run
   * - ``+test=paths``, with and without ``+case=held_requests``, and ``+test=compound``
     - pass
     - not run
     - not run
   * - ``+test=slots``
     - ends on its watchdog of 60,000 ns at cycle 84,626, and passes with ``+watchdog_ns=2000000``, after
       92,501 cycles. The watchdog is sized for three engines
     - not run
     - not run

On 288a1a5, built again at ten engines, ``+test=bursts`` fails with the 2 errors above and ``+test=slots``
passes. The stalls at eight and nine engines and the two left in the ten-engine bursts run come from the copy
path and from cut headers that the walker cannot complete, not from CREATE requests, and are not mended.

Layout built again from the floorplan
-------------------------------------

The first whole run, ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of 6164ee7 at a new
path that linked the twelfth pass's build folder, ran every stage of the flow again from the floorplan,
although only the RTL of 8 to 10 engines had changed and synthesis gave the same netlist. The stamps held the
absolute path of each built input, and the path had changed. 0bd5294 names them relative to the build folder.
The stages took 22 minutes, and the routed database (``5_2_route.odb``) came out with the SHA-256 of the
twelfth pass's (cdbb9a6c...), so the flow rebuilds the signed-off layout from committed files.

The run passed 22 checks up to the mutants (setup and hold in 54 of 54 items, IR drop, DRC, LVS, coverage,
bench 16 of 16, gatesim 24 of 24, mutants with survivors 7, 9, 24 and 101 as before). A second whole run, of
288a1a5, was started beside it with a copy of the build folder, and the two together exceeded the machine's
47 GB: the kernel's out-of-memory killer ended the first run's sign-off process before its verdict. That run
therefore gave no verdict, and its audits were stopped.

Whole run of 288a1a5
--------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of 288a1a5, with a copy of the build folder
whose stamps were rewritten to the relative names of 0bd5294. No stage of the flow ran again. For its first
15 minutes it ran beside the first run, and the run took 3 hours 11 minutes:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1612 s
   PASS  equiv        6 of 6 items passed, 2324 s
   PASS  lvs          7 of 7 items passed, 3162 s
   PASS  bench        16 of 16 items passed, 3194 s
   PASS  gatesim      24 of 24 items passed, 4486 s
   PASS  slack        54 of 54 items passed, 5196 s
   PASS  drc          3 of 3 items passed, 5488 s
   PASS  mutants      2 of 2 items passed, 6020 s
           note: survivor 7 (all): rtl/front_copy_channel.sv:363
           note: survivor 9 (all): rtl/front_lane_arbiter.sv:154
           note: survivor 24 (all): rtl/front_beat_ring.sv:32
           note: survivor 101 (control): rtl/front_copy_channel.sv:170
   PASS  ir           2 of 2 items passed, 10787 s
   PASS  routing      6 of 6 items passed, 11435 s
   SIGNOFF PASS smb_extractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +17.9 ps, hold slack +6.6 ps (fast corner), 329.24 mW, IR drop 2.20% (15.4 mV), coverage 98.75%
of lines and 98.00% of branches, mutants 27 of 30 (90.0%) and 19 of 20 in control logic (95.0%), DRC and LVS
pass, 202,876 cells and 74.2% of the core, as in the thirteenth pass. runs/signoff.csv holds the figures, and
the record did not change them. The project's checks ran in the same make and passed
(scan, reset on the RTL and the netlist, SLVT 21.61%, equivalence, IR drop per BIST group, timing model,
BIST map, bus report), and each failed on its bad input.

CI on a clean clone of 6164ee7 with an empty HOME, confined to three cores beside the first run, passed (exit
status 0) in about 62 minutes.

Not run
-------

The ten-engine block was not laid out or timed, and the figures at 8 to 10 engines come from one random seed
each. ``+test=bursts`` was not run at nine engines. CI did not run on 288a1a5, whose changes after 6164ee7
are the bench's pacing and the slots watchdog, run by the whole run above.
