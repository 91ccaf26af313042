Twelfth pass: faults in and beside the mends at the ports, the BIST strobe, and a new layout
============================================================================================

This pass mended faults that lay in the tenth and eleventh passes' mends at the ports or beside them: a cut
request that lost its turn for good, cut requests ordered after the lookups of responses that came later, the
order count that wrapped while a command waited, FileIds lost to held path slots, a cut header decoded from
rebuilt bytes after its header store aged out, and the port stall of connections restarted on one flow ID.
It also took the hold buffers off the BIST compare strobe, which had put one BIST bus stage over its budget.
Every RTL change went in with a test that failed first. The merged revision (c9da2ee) was laid out by the
committed flow on a clean clone and signed off in one whole run.

Tests and mends
---------------

The sign-off bench runs three engines. The ten-engine figures come from a one-off build of the bench with
``ENGINES`` set to 10 at -O0, running the cases that tests/unit/run.sh lists for ``run_chip``.

.. list-table::
   :header-rows: 1

   * - Fault, test (``corners`` case)
     - 43364c9, 3 and 10 engines
     - c9da2ee, 3 and 10 engines
   * - A cut request whose last bytes come in the cycle that its turn is given up (``cut_turn_stale``,
       rests of 1 to 8 bytes after 0 to 50 idle cycles)
     - 1 of 408 records lost, and its message slot held until reset
     - 0 (38d487b)
   * - A response right after the rest of its cut request (``cut_rest_response``, READ and CREATE requests,
       108 cases)
     - 78 records lost
     - 0
   * - The same, a request whose own segment pauses (``paused_request``, 54 cases)
     - 33 records lost
     - 0
   * - A lookup waiting for record space while 150 or 250 dropped requests step the order count
       (``order_wrap``)
     - both responses unpaired
     - both pair
   * - 40 READ exchanges of new FileIds in one path-table set, then a CLOSE of each, a CREATE and a READ
       (``held_slot_fileids``)
     - 10 of 40 records with FileId 0, the READ after the CREATE with Path valid 0
     - passes (27daf74)
   * - A response cut in its SMB2 header whose store ages out, continued before byte 24
       (``aged_header_store``, 12 cases)
     - 6 of 6 pairs give records with wrong Status, ``SLOT_SKIPS`` unchanged
     - 0 (c84a4d5)
   * - The same after both stores were taken at the first cut (``refused_header_store``, 6 cases)
     - 6 of 6 fail
     - 0
   * - READ responses at the header spacing while another connection restarts after each of 70 segments
       (``restart_stall``)
     - ``s_axis_tready`` low for 33,768 cycles (3 engines) and 35,771 (10)
     - 0 (9ba0bdd)
   * - 200 CREATE requests of 128 bytes at the segment bound (``create_run_stall``)
     - 0 at 3 engines, 753 cycles at 10
     - unchanged, not mended
   * - Mutants of the merged RTL, the sign-off command's draw over all modules
     - 25 of 30 caught (83.3%, the limit is 85%) on c9da2ee with the tests above
     - 27 of 30 (90.0%) at 24e0944, with ``compound_shared_slot`` and ``eight_listed``

A request now gives up its turn only when a segment end parks its slot, and takes a new one, with the order
count of that moment, when a later segment resumes it. The dispatcher tells each engine of the park and the
resume in port order, as it does of an element's start, so the lookup of a response that arrives after the
rest of its request counts as later. A turn is kept in any cycle with a copy write or a resume of its slot.
The order stamps are 10 bits, and pairing raises a hold once a waiting command lies 192 counts behind the
count. The dispatcher then stops the walker, and the port closes once the ingress buffer fills, which the
back-pressure of ``rec_ready`` allows (*smb_extractor microarchitecture*, Command order).

A ``flow_start`` no longer waits. Pairing lists the connections whose generation stepped into a half within
the last two scrub passes, and a connection that steps again, or a ninth one, is blocked with its group of
connections until two passes have ended, so its old entries are closed before its generation can come round.
A generation wide enough to outlast two passes at the marker rate would take 15 to 20 bits, which the flow
context does not have (*smb_extractor microarchitecture*, Generation steps).

Each path slot now counts the pending entries that name it, at none, one or more. A slot that no entry names
is taken again without a generation step, so only a way replaced 8 times within two passes while still named
is held. The count takes 1,024 flops. A cut header that has lost its header store, by age or because both
stores were taken, no longer takes a store again at its next cut, so it is skipped and counted.

Two survivors of the sign-off command's mutant draw lay in the new logic, so the bench got two more cases.
``compound_shared_slot`` (b1b8876) sends a compound of four READs of one new FileId, answers the first, lets
three exchanges of other FileIds take the set's ways again, and requires the other three records to report
the path as lost. It catches mutant 25, which inverts a bit of the count that pairing forwards to a slot read
in the next cycles. ``eight_listed`` (e7b88bc) resets the core, steps eight connections into a half within one
pass and requires each to pair, because only a ninth may be blocked. It catches mutant 2, which in the
synthesized netlist of the draw fills one entry of the list from reset on. That catch depends on the random
start value of the mutated entry, and holds for the seeds that the sign-off command uses.

The CREATE run at ten engines is not mended. Pairing spends two operations on each CREATE request, its entry
and its last path beat, so it takes one CREATE about every 5 cycles against a header every 2. A CREATE that
skips the wait for a parked slot, tried and withdrawn (b172165), cut the stall only to 563 cycles and broke
the rule that a CREATE request 8 or more cycles after the previous one finds a parked slot.

The BIST bus stage
------------------

On the eleventh pass's layout the BIST bus's stage from ``u_mbist.a_cmp`` to the compare register of
path-table group 3 took 209.8 ps against its budget of 177 ps, because it carried four hold buffers. Those
buffers served the compare registers of groups 0 and 2, which the routed tree clocked 69 ps after the strobe
at the fast corner, and they sat on the strobe's shared trunk. The clock tree stage now delays the two strobe
registers' clock by five buffers until they trail every compare register by 60 ps at the slow corner
(5d83322). On the RTL of 0401edd the flow then put no hold buffer on the strobe, the longest stage came to
163.1 ps and ``make bus-report`` passed, with setup +10.25 ps and hold +8.05 ps after the ECO.

On the layout of this pass the stage from ``a_expect`` to group 3 runs 329.7 um through six repeaters. The
ECO's bus repair sizes one repeater a round, and after its 30 rounds the stage still took 180.7 ps, 179.6 ps
after the reroute, so ``make bus-report`` failed by 2.6 ps. The repair now takes up to 80 rounds (4121b8b).
On the same routed database it sized until no repeater of the stage was left to size, at 172.1 ps, and the
reroute left 173.7 ps. Hold on the stage is +132.8 ps at the fast corner, so the strobe's lag could be
smaller, but that does not shorten the stage.

Layout
------

The committed flow at 4 threads laid out c9da2ee on a clean clone, from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other figures
   * - Synthesis
     - -106 (estimate)
     -
     - 160,355 cells, 39,368 registers
   * - Placement
     - +2.0
     -
     - 71.4% utilization
   * - Clock tree and repair
     - +15.0
     - +8.0
     - five strobe delay buffers
   * - Global route (estimate)
     - -8.9
     - -17.1
     - 5 tracks of overflow after the repair, 3 after the reroute of every net
   * - Detailed route and repair
     - +9.3
     - +8.8
     - 0 violations
   * - Timing ECO
     - +10.3
     - +8.8
     - 0 violations

runs/layout.png is the finished layout of this pass.

Whole run
---------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran on the clean clone that laid out c9da2ee, brought to
4121b8b before the ECO stage ran, so that the ECO's bus repair took its 80 rounds. The command ran at 8 jobs
beside the project checks and, for its first hour, beside CI. These checks passed, with the time at which each
ended::

    PASS  lock, size, placement, structure, grid, design
    PASS  equiv        6 of 6 items passed, 475 s
    PASS  bench        16 of 16 items passed, 689 s
    PASS  crossings    11 of 11 items passed, 695 s
    PASS  coverage     3 of 3 items passed, 841 s
    PASS  lvs          7 of 7 items passed, 1713 s
    PASS  rtl          6 of 6 items passed, 2322 s
    PASS  gatesim      24 of 24 items passed, 3154 s
    PASS  power        4 of 4 items passed, 3288 s
    PASS  electrical   19 of 19 items passed, 3402 s
    PASS  parasitics   3 of 3 items passed, 3408 s
    PASS  slack        54 of 54 items passed, 3429 s
    PASS  corners      14 of 14 items passed, 3429 s
    PASS  drc          3 of 3 items passed, 3662 s
    PASS  macros       19 of 19 items passed, 7973 s
    PASS  ir           2 of 2 items passed, 8112 s
    PASS  exceptions, constrained, clocks, sdc, 8345 s
    PASS  routing      6 of 6 items passed, 8724 s
    PASS  goals        5 of 5 items passed

Mutants failed, and the run ended with::

    FAIL  mutants      1 of 2 items passed, 4324 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL smb_extractor (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The survivors were mutants 2 and 25 in the new logic, besides 7, 9 and 24 of the eleventh pass. The two cases
above catch the new ones. ``signoff run --only design,bench,coverage,mutants,gatesim`` then ran on the same
build at 24e0944, the revision with those cases, and ended with::

    PASS  design       14 of 14 items passed, 78 s
    PASS  bench        16 of 16 items passed, 758 s
    PASS  coverage     3 of 3 items passed, 832 s
    PASS  gatesim      24 of 24 items passed, 2352 s
    PASS  mutants      2 of 2 items passed, 2816 s

The run's figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh pass
     - Twelfth pass
   * - Setup slack, func and bist, slow corner
     - +1.6 ps
     - +17.9 ps
   * - Hold slack, fast corner
     - +8.9 ps
     - +6.6 ps
   * - Power, sustained workload
     - 329.23 mW
     - 329.24 mW
   * - Static IR drop
     - 2.20% (15.4 mV)
     - 2.20% (15.4 mV)
   * - Line and branch coverage
     - 98.52% and 97.43%
     - 98.75% and 98.00%
   * - Mutants caught, all modules and control logic
     - 27 of 30 (90.0%) and 17 of 20 (85.0%)
     - 27 of 30 (90.0%) and 17 of 20 (85.0%)
   * - Cells synthesized and finished
     - 156,469 and 204,931
     - 160,355 and 202,876
   * - Scan chains
     - 16 of 2,386 to 2,387 flops
     - 16 of 2,459 to 2,460 flops
   * - SLVT share of cells
     - 20.20%
     - 21.61%

The flow's own timing after the ECO read +10.3 ps of setup and +8.8 ps of hold. The command's hold figure,
+6.6 ps at the fast corner, is 2.2 ps below the flow's.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``
     - 16 chains of 2,459 to 2,460 flops flushed
   * - ``reset-sim-rtl``, ``reset-sim``
     - no control output unknown in 400 core cycles, on the RTL and the netlist, with and without traffic in
       flight
   * - ``slvt-share``
     - 21.61% of 202,876 cells, utilization 74.2%
   * - ``equivalence``
     - EQUIVALENT
   * - ``ir-groups``
     - every BIST group within 2.13% on VDD and 2.23% on VSS
   * - ``timing-model``
     - every port within 1.0 ps optimistic and 8.0 ps pessimistic at three corners
   * - ``bist-map``
     - 34 macros with the document's number, group and pass bit
   * - ``bus-report``
     - 4 buses within 177 ps a stage, the longest the BIST strobe's stage to path-table group 3 at 173.7 ps

The project's checks ran with ``make -k checks`` on the same build beside the sign-off command. Each also ran
on its bad input and caught it (a broken chain, a reset term removed, an inverted port, a cell swap to SLVT, a
hot macro, a fast model against the slow layout, two swapped macros, and a budget of 1 ps).

CI
--

CI on a clean clone of f5b48d4 (the RTL and flow of c9da2ee, the bus repair's 30 rounds) with an empty HOME
passed every step but mutants, which caught 25 of 30 there as in the whole run, so it ended with status 1.
Its flow gave setup +10.3 ps and hold +8.8 ps after the ECO, with 3 tracks of overflow and 0 router
violations. CI on a clean clone of 24e0944, the revision with the two new cases, was still running when this
record was written, so the CI of the landing is its record.

What failed or was not checked
------------------------------

* The CREATE run at ten engines stalls the port for 753 cycles (above). ``create_run_stall`` stays in the
  corners run and fails in the ten-engine block.
* In the ten-engine block the corners run's ``path_slot_hold`` case fails with 128 errors (READs of its
  second round find no slot after the two-pass wait), on 43364c9 as on c9da2ee. With the case's wait raised
  from 34,816 cycles to 98,304 in a one-off copy of the testbench it passes there, so two scrub passes take
  longer at ten engines than the case allows. The case is not changed. ``+test=bursts +case=header_spacing`` still drops
  ``s_axis_tready`` for 4 cycles in segments of 188 to 258 bytes, the whole bursts run drops it 28 cycles in
  CREATE requests, and the slots run ends on its watchdog. The order, header-store, restart and held-slot
  cases, ``paths`` with and without ``held_requests``, ``compound`` and ``workload`` pass there, and the whole
  corners run fails only on ``create_run_stall``.
* The bound that keeps the 10-bit order count within range of a waiting command is argued, not checked by an
  assertion. The port now stalls sooner while ``rec_ready`` is low.
* A block of a connection's group makes the responses of up to eight connections unpaired for up to two scrub
  passes. The bench's model does not predict blocks, so only ``flow_generation_round`` and ``restart_stall``
  cause one. The old case ``flow_generation_round`` no longer checks a 4,096-cycle wait, which was the stall.
* More than about 16 unanswered requests for new FileIds in one path-table set within two scrub passes still
  leave the last ones without a slot, and their records carry a FileId of zero (``path_slot_hold``, round 1).
* A header store released by age between its flow's segment load and that segment's event may be decoded
  from its intact bytes instead of skipped. It was found by reading the RTL and is not tested.
* Six mutants survive: 7, 9 and 24 of the all-modules draw and 101, 102 and 106 of the control draw. Mutants 9
  and 24 cannot change anything at the ports at three engines, as traced through the RTL.
* The whole bench's runs take 55 s against the 40 s after which the sign-off command warns that gate-level
  simulation and mutants run slowly.
* The plan's changes since release 1.1 have had no fresh design review.
