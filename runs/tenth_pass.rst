Tenth pass: faults at the ports mended in one revision, and its layout
======================================================================

This pass mended five groups of RTL faults found at the block's ports: the order of table operations while
``rec_ready`` holds records back, wrapping generation and order fields, the refill of parked path slots, BIST
beside the record port and the open segment with ``RECORD_COUNT`` and ``STATUS``, and the header rate of the
segment walker at ten engines. Each group got its test first, committed alone and seen to fail on the RTL of
b827585, and then its mend. The five lines of work were merged into one revision. The walker's mend was taken
out of it again after the first layout (75598b2, see Layout), and the revision without it was laid out by the
committed flow and signed off in one whole run. The same pass corrected eighteen statements of
*smb_extractor interface* against the RTL (29f7880, 305b483).

Tests and mends
---------------

Every case below runs in the sign-off bench at three engines unless the table says otherwise. The ten-engine
runs are the ``run_chip`` arguments of tests/unit/run.sh, which build a copy of the bench whose block has ten
engines. Figures come from the simulator runs named in the commits.

.. list-table::
   :header-rows: 1

   * - Fault, test (run and case)
     - On the RTL of b827585
     - After the mend
   * - Order under back-pressure, Input A (``paths``, ``held_requests``)
     - 2 of 20 responses unpaired (5 at ten engines)
     - 0 at three and ten engines (52db4c8)
   * - Order, compound CREATE with related WRITE and CLOSE (``paths``, ``held_compound``)
     - 12 responses unpaired; no failure at ten engines
     - passes
   * - Order, interim and final responses (``paths``, ``held_interim``)
     - 4 unpaired (9 at ten engines)
     - passes
   * - Order, READ after a successful CREATE response (``paths``, ``held_create``)
     - all 6 READ records without a path
     - passes
   * - Flow generation after 16 reused connections (``corners``, ``flow_generation``)
     - the 17th connection's response pairs with the first one's request
     - still fails (open)
   * - Path slot generation after 16 re-takes (``corners``, ``path_generation``)
     - Path valid 1 and Path lost 0
     - passes: a scrub of the pending table marks lost paths (928ce8c)
   * - Entry order after 128 requests elsewhere (``corners``, ``entry_order``)
     - a newer entry of the full set replaced
     - passes: a rank of the eight ways in each set (33110a3)
   * - Parked slot for a CREATE 8 cycles after the previous one (``compound``, ten engines)
     - 6 of 72 CREATE records without a path
     - 0 of 72 (21ef341); no failure could be made at three engines
   * - BIST beside an offered record (``bist``, ``offered_record``)
     - the record lost its second beat
     - passes (c05fe22)
   * - BIST inside an open segment (``bist``, ``open_segment``)
     - march state while the segment was open
     - done 6,723 cycles after the last beat at every pause (3f52757)
   * - ``RECORD_COUNT`` across BIST (``bist``, ``held_records``)
     - rose by 10 with 1 first beat taken
     - rose by 1 (8410511)
   * - ``STATUS`` read as a run ends (ahb_regs unit bench, 400 runs)
     - 504 of 7,416 reads incoherent
     - 0 of 7,345 (e608abe)
   * - Header every two cycles, 129-byte segments (``bursts``, ``header_spacing``, ten engines)
     - 54 stall cycles in 200 elements
     - 0 with the walker mend (4272f78), which was taken out again (see Layout); open
   * - Same, segments of 117 to 400 bytes (ten engines)
     - 244 stall cycles
     - 8 with the walker mend; open

The order mend gives each command the count of element events at its arrival and lets the pairing arbiter
serve the oldest count, while each engine keeps lookups and decodes in arrival order behind a turn queue. The
pending ways of a set are ordered by a permutation rank kept in 256 x 24 flops, which cannot wrap. The slot
generation is kept from coming round to a pending entry by a scrub of the pending table, one entry every 8
cycles, which gives way to every other operation until it has waited 256 cycles. The path-flag scanner keeps a
blocked probe and can hold pipeline issue, so a take waits at most 10 cycles, and the walker waits for the
refill of a parked slot instead of 7 cycles. BIST completes the record on the port, waits for the last beat
of the segment open at the port, and ``STATUS`` carries busy, done and fail as a code that changes one bit at
a time. The walker mend completed a cut header from the first beat of the flow's next segment through a fifth
read of the beat ring; it is not in the laid-out revision.

Layout
------

The committed flow at 4 threads on the merge with the walker mend (a11ab21) gave 166,661 synthesized cells,
72.1% utilization after placement and setup -17.4 ps there, on the walker's header registers. After the clock
tree's repair setup was +6.8 ps, but the global route then overflowed by 122 tracks and setup fell to
-177 ps (TNS -17,404 ps). The overflow lay at the south edge, x 200 to 260 um and y 0 to 20 um, where the
dispatcher's beat ring had 436 of the 741 um2 of cells in the 70 x 22 um window, and 780 nets crossed
x = 217 um below y = 22 um (``make channel-study WINDOW="195 0 265 22" BAND="0 22" CUTS="217 240"``). The
fifth read port of the ring that the walker mend added is the cause, so the run was stopped before detailed
routing and the mend was taken out. A layout of the order and wrapping mends alone had given 5 tracks of
overflow and setup -51.8 ps at the global route, on the copy channels' writes into the engine buffers and on
the engines' command registers.

Without the walker mend (75598b2) the flow gave the figures below, all at 4 threads and the first placement
draw. The global route still overflowed, by 38 tracks, and 28 of its 35 gcells over capacity lay in the same south strip at x 220 to 240 um,
and detailed routing then left 35 violations on M4 (shorts, spacing and end-of-line rules) at the pin edges of
ingress lanes 1 and 7, so extraction refused the layout. The detailed route stage now takes out the wires of
every net with a pin within 4 um of a violation that is left, 1,636 nets here, and routes them again (2ed8980,
ad8801a). One such round ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other figures
   * - Synthesis
     - -108 (estimate)
     -
     - 164,177 cells, 37,940 registers
   * - Placement
     - +7.9
     -
     - 71.0% utilization
   * - Clock tree and repair
     - +9.9
     - +7.9
     -
   * - Global route (estimate)
     - -27.3
     - -29.7
     - 38 tracks of overflow
   * - Detailed route and repair
     - +8.2
     - +9.6
     - 35 violations, 0 after one reroute round
   * - Timing ECO
     - +10.3
     - +9.6
     - 0 violations, 73.7% utilization

Bench of the merged revision
----------------------------

``signoff run --only design,bench`` on a4bf35a::

    PASS  design       14 of 14 items passed, 11 s
    FAIL  bench        14 of 16 items passed, 578 s
            fail run/test=corners: BENCH FAIL 8 errors, first: the 17th connection's response paired with the first one's request
            fail run/test=bursts: BENCH FAIL 1 errors, first: s_axis_tready fell in 6 cycles of READ responses beside a held header store
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_ingress_bytes_per_cycle=64 bench_cycles=5927 bench_dispatch_latency_cycles=6 bench_pairing_latency_cycles=18 bench_bist_cycles=6696

The bursts failure is the stall of findings 21 and 22 and is unchanged by this pass. The 49 s were measured on
a machine loaded by other builds.

Whole run
---------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran on a clean clone of 75598b2 with an empty build folder.
Its detailed route stage stopped on the 35 knots, and the clone was brought to ad8801a, so that the run went on
from the global route. It was brought to 8c50cd1 again before the project checks, whose scan flush needed the
longer search. The sign-off command took 141 minutes at 8 jobs on a machine shared with CI::

    OPEN  bench        14 of 16 items passed, 506 s
    OPEN  coverage     1 of 2 items passed, 502 s
    OPEN  mutants      0 of 1 items passed, 1879 s
    OPEN  gatesim      20 of 24 items passed, 2153 s
    PASS  slack        54 of 54 items passed, 3047 s
    PASS  drc          3 of 3 items passed, 3063 s
    PASS  ir           2 of 2 items passed, 7631 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row smb_extractor:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL smb_extractor (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The record row is now removed and runs/signoff.csv holds the run's figures (4e26d1e), so the same layout reads
SIGNOFF OPEN. The gatesim items that are open are the bursts and corners runs on the synthesized and final
netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Tenth pass
   * - Setup slack, func and bist, slow corner
     - +14.0 ps
     - +15.4 ps
   * - Hold slack, fast corner
     - +9.9 ps
     - +8.8 ps
   * - Power, sustained workload (macros)
     - 305.01 mW (235.09)
     - 329.33 mW (235.22)
   * - Static IR drop
     - 2.20%
     - 2.20% (15.4 mV)
   * - Cells synthesized and placed
     - 129,871 and 164,785
     - 164,143 and 202,449
   * - Utilization, finished
     - 66.5%
     - 73.3%
   * - Wire length, clock skew
     - 1.748 m, 35.1 ps
     - 1.925 m, 41.1 ps
   * - Timed endpoints, exceptions
     - 192,051, 13
     - 243,276, 13
   * - Scan chains
     - 16 of 1,837 flops
     - 16 of 2,370 to 2,371 flops
   * - SLVT share of cells
     - 14.84%
     - 18.17%

The project's checks ran on the same build. Every check was also run on its bad input, and caught it. All
passed but one:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``
     - 16 chains of 2,370 to 2,371 flops flushed
   * - ``reset-sim-rtl``, ``reset-sim``
     - no control output unknown in 400 core cycles, on the RTL and the netlist
   * - ``slvt-share``
     - 18.17% of 202,449 cells
   * - ``equivalence``
     - EQUIVALENT
   * - ``ir-groups``
     - fails: every BIST group drops 2.63% on VDD and 3.02% on VSS, over the 3% limit, the worst at (58.1, 13.0) um
       in the south strip under the flow context
   * - ``timing-model``
     - every port within 1.0 ps optimistic and 8.0 ps pessimistic at three corners
   * - ``bist-map``
     - 34 macros with the document's number, group and pass bit
   * - ``bus-report``
     - 4 buses within 177 ps a stage, the longest the BIST path bus at 157.6 ps over 326.0 um

The BIST-group drop was 2.38% at most on the layout of release 1.1. The same strip, where the core grid stops
at the macro halos, holds the worst point now that the placement is 7 points denser, and it is not mended.

CI
--

CI on a clean clone of 80c7e29 with an empty HOME passed (rc 0) in 29 minutes on a machine shared with the
whole run. It built the same layout through the ECO, proved the routed netlist EQUIVALENT, flushed 16 chains
of 2,370 to 2,371 flops, found no control output unknown after reset, and held the floorplan and scan targets,
with the utilization open. Bench, coverage and mutants were OPEN under their pending rows.

CI on a clean clone of 963d46c, with the whole run's record committed, passed the same way (rc 0, 30 minutes).

What failed or was not checked
------------------------------

* The flow-generation case fails. A hold of ``flow_start`` until two scrub passes had ended mended it but held
  the slots run, which restarts 12 flows 30 times in about 20,000 cycles, past its watchdog, so it was taken
  out again (0a53cbf). A mend needs either a wide count of restarts for each connection in pairing or a much
  faster scrub.
* At ten engines the header-spacing case still stalls for 8 cycles, and the workload, slots and bursts runs
  fail there both before and after this pass. The sign-off bench runs three engines only.
* The compound case of the order fault shows lost records, not the wrong path of the fault report, and the
  interim case fails because the request is overtaken, not the interim response. Neither case fails at ten
  engines in the exact form reported.
* The command count that orders the pairing arbiter is 9 bits, so the order can be lost if about 100 cut
  elements are dropped while one command waits. A request whose copy pauses 31 cycles in one segment gives up
  its place.
* CREATE requests close together now hold the walker, and ``s_axis_tready``, until a parked slot is refilled,
  up to 56 cycles, where before they went on without a path after 7. Two restarted probes in one refill can
  exceed that bound.
* A related request takes its compound's CREATE slot generation from the framing state, which the scrub does
  not see. Its record can show another file's path if the CREATE response frees the slot early and the slot
  comes round to the same generation over at least two scrub passes.
* BIST now waits without limit for a segment that the sender never finishes.
* A cut header whose store is released by age, when the flow's next segment still ends before byte 24, takes a
  header store again filled with rebuilt bytes and is copied with wrong header bytes. This was found by reading
  the RTL against the interface and confirmed in the front-end unit bench, and is not mended.
* The placement fills 70.6% of the core against the 63% within two points of RTL freeze, where the outline was
  sized. The floorplan targets check reports it as open under signoff/pending.
* The mended RTL has 37,940 registers, so a scan chain holds about 2,370 flops, past the 2,048 cycles that the
  scan flush bench searched for each chain's pattern. CI on ad8801a failed there for every chain, and the search
  is now 4,096 cycles (8c50cd1).
* ``make ir-groups`` fails at 3.02% on VSS under BIST.
* Coverage and mutants cannot run while two bench runs fail, and the plan has had no fresh review of these
  changes.
