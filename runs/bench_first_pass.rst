Testbench on the integrated RTL
===============================

The sign-off command's bench check (``signoff run signoff/smb_extractor.toml --only lock,design,bench``) was run on the integrated RTL after each round of fixes. It builds the testbench in Verilator and runs its ten runs at 0.709 ns.

.. list-table::
   :header-rows: 1

   * - Commit
     - Bench items passed
     - ingress_bytes_per_cycle
     - dispatch_latency_cycles
     - pairing_latency_cycles
     - Failing runs
   * - 701b280
     - 8 of 14
     - 57.48
     - 20 (record latency, no monitor yet)
     - 20
     - workload, bist, resets, reset_lengths, paths, bursts
   * - 68264ef
     - 11 of 14
     - 63.99
     - 6
     - 16
     - workload, bist, bursts
   * - c706876
     - 11 of 14
     - 63.99
     - 6
     - 16
     - workload, bist, bursts

Causes and fixes, in order:

* The front end wrote a one-beat segment's context back to the previous flow, so later segments of both flows were misframed (380 framing errors and 125 lost elements in the workload run). Fixed in the dispatcher (3273f05).
* The dispatch point is inside the block, so the bench measured the record latency instead. The front end now keeps the worst first-beat-to-dispatch latency, which the bench reads from the DISPATCH_LATENCY register (6 cycles).
* The bench assumed 8 engines. It now reads HW_CONFIG and derives the slot count, the macro count and the header spacing (one header every 6 cycles at 3 engines).
* Records of one flow left out of response order, because engines decode in parallel. The interface document now leaves that order free, and the bench pairs records by flow and MessageId.
* BIST under traffic never finished: the port closed in the middle of a segment, and the copies of that segment waited for bytes that could not arrive. The port now closes between segments (c706876), and the march completes.

Still failing at c706876:

* workload: ``s_axis_tready`` falls for one cycle, so the figure is 63.99 against the specification's 64.
* bursts: eight flows of one context bank at line rate stall the port for 197 cycles on each side, so the framer's bank does not keep up with a read and a write-back every 2.37 cycles.
* bist: after BIST under traffic, MESSAGE_COUNT reads 430 against the model's 428 and FRAMING_ERRORS 35 against 0. Whether the bench's accounting of the segment that finishes during the hold or the block is wrong is not yet settled.

Not run here: coverage, mutants and gate-level simulation, which follow once every bench run passes.
