Eighth pass: the record compared, two review findings closed, overflow over placement draws
===========================================================================================

This pass made the second whole run of R16, which compares the figures with the record, closed findings 23 and
24 of the design review in the testbench and the documents, and measured how the global route's overflow moves
when only the placement's random draw changes. The RTL and the layout scripts did not change, so the layout of
the final whole run is R16 again. Every layout was made outside the checkout with 4 threads.

Whole run of 0a732ed
--------------------

``make signoff THREADS=4`` without ``--record`` on a clean clone of 0a732ed ended with SIGNOFF PASS, 29 checks
passed and the record check at 20 of 20, and built R16 to the byte. Its figures and the project checks are in
`seventh_pass <seventh_pass.rst>`_, section Whole run of 0a732ed.

Engine choice and the latency count
-----------------------------------

Finding 23 asked for the engine choice to be stated and for a compound on a busy engine to be run. The slot table
takes an engine that has a free slot and room in its copy channel, prefers engines whose window registers are
free, and breaks ties with a rotating pointer, so consecutive elements go to consecutive engines. *smb_extractor
microarchitecture*, section Engine choice, now states this. The compound run has two new cases, and its log
gives their latencies from the beat that holds each element's first byte::

    [1402] compound: compound on idle engines: first beat to record 16, 16 and 16 cycles for elements 1 to 3
    [1664] compound: compound on a busy engine: first beat to record 16, 22 and 24 cycles for elements 1 to 3

The first case fails if any element takes more than 19 cycles. In the second, only the first element is held to
the limit, because the specification sets the latency limits without contention. The elements whose windows wait
behind a copy are checked against the reference model and their latencies are reported.

Finding 24 found two cycle counts in the latency tables. Both tables of *smb_extractor specification*, section
Latency, now give the number of the cycle in which the result is first seen, with the accepting cycle as cycle 0.
This is the count that the latency run prints. By it the dispatch path takes 6 cycles, exactly its limit, and the
pairing path 18, one under its limit of 19.

The bench figures did not change (``--only design,bench`` on 536af6e: 16 of 16 items, dispatch 6, pairing 18,
64 bytes a cycle). Coverage stayed at 99.2% of lines and 97.95% of branches.

Overflow over placement draws
-----------------------------

The seventh pass brought the overflow that detailed routing receives to 0 on R16. To see how firm that is, the
committed flow was run from the floorplan to the global route with only the global placement's seed changed
(``-random_seed 2`` and ``-random_seed 3`` added to the ``global_placement`` line of flow/global_place.tcl in a
scratch clone of 7c75bba, whose RTL and layout scripts are those of R16):

.. list-table::
   :header-rows: 1

   * - Global placement seed
     - First route (tracks)
     - Full route of the repaired placement (tracks)
     - Demand of the full route
   * - 1, the flow's (R16)
     - 1
     - 0
     - 3,029,249 (30.74%)
   * - 2
     - 1
     - 0
     - 3,008,961 (30.54%)
   * - 3
     - 3
     - 3
     - 3,049,727 (30.95%)

The three edges of seed 3 lie in one column at x = 295.3 um, from y = 108.3 to 113.4 um, each one track over an
adjusted capacity of 20 to 23 on a horizontal layer, and the router reports free tracks on all of them. The cells
in the 20 x 14 um around them are those of the pairing unit, its four close-register groups
(``u_pairing.g_close[*]``) and engine 0, and they fill 73% of that area, against 67% in a stretch of the
dispatcher's ring of the same size. The flow's 0 therefore holds for two of three draws, and the draw that misses
puts its overflow where the pairing unit's close registers meet engine 0. A density cap over that cluster is
tried in the next section.

The path-slot release, kept out of the tree
-------------------------------------------

Finding 19 has a fix: an engine sends a release for every dropped CREATE response, and pairing frees the path
slot that the response's lookup noted for its tag (1791786). Its test is a sequence of 520 successful CREATE
responses cut after 96 bytes in the slots run, which fails on the RTL of this tree with 88 record mismatches
(cd6e8ed), and runs/rtl_freeze.rst on that line of history has the failure and the figures (a175ded). Every
bench run, the unit benches, coverage (99.2% and 97.95%) and mutants (26 of 30 and 19 of 20, the same
survivors) pass with it. The three commits are merged into the history of main by e29488c with the tree left as
it was, so ``git cherry-pick cd6e8ed 1791786 a175ded`` takes them in.

The fix changes two units (25 lines in, 14 out). The committed flow on the RTL of a175ded (a clone of 0a732ed
with the two units of 1791786) gave:

.. list-table::
   :header-rows: 1

   * - Layout of a175ded
     - Full route of the repaired placement (tracks)
     - After detailed routing and the ECO
   * - Global placement seed 1, the flow's
     - 1, at (275.9, 108.3) um, capacity 22, usage 23
     - 0 router violations, setup +14.4 ps, hold +10.2 ps in func and bist (``make routed-check``: 7 of 8,
       overflow failed)
   * - Seed 2
     - 1
     - not routed
   * - Seed 3
     - 11
     - not routed
   * - Seed 1, the global placement given the route's layer setup (flow/route_setup.tcl sourced before
       ``global_placement``)
     - 0
     - 0 router violations, setup -4.8 ps on the AHB crossings' max-delay paths through hold buffers
   * - Seeds 2 and 3, the same
     - 2 and 15
     - not routed

The edge of seed 1 lies in the same cluster as the overflow of the committed RTL's seed 3. The 22 x 14 um around
it hold 248.6 um2 of cells of the pairing unit, its close registers and engine 0 (81%). Eight rounds that spread
the cells around each overflowing edge by a site on each side and routed again in a fresh session moved the edges
about the cluster, with 1 to 4 tracks, and settled at 1. A density cap of 65% over x 265 to 305 um and y 100 to
120 um in global placement alone (a partial placement blockage, removed before legalization, because fixed taps
lie under it) gave 0 tracks on the fixed RTL at seed 1 but 3 on the committed RTL at seed 3: one edge just east
of the cap at x = 306.1 um and two at the south pin row at x = 152.2 um. The overflow moves rather than goes, so
the cap was not taken. Giving the placement the route's layer setup is sound in itself, but it did not
lower the overflow over three draws and it cost setup slack, so it was not taken. With no layout of the fix that
routes without overflow, this tree keeps the signed-off RTL.

Whole run of 536af6e
--------------------

``make signoff THREADS=4`` on a clean clone of 536af6e with an empty build folder (from 17:27 to 19:27, beside
CI and layouts of the draws above) built R16 again to the byte (the DEF of the ECO starts ``7a0850dc``, the final
DEF ``33afe509``) and ended::

    PASS  bench        16 of 16 items passed, 422 s
    PASS  gatesim      24 of 24 items passed, 1958 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS smb_extractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run of 536af6e
   * - Setup and hold slack, worst mode and corner
     - +14.0 ps (slow corner), +9.9 ps (fast corner)
   * - Power, static IR drop
     - 305.01 mW, 2.20%
   * - Cells, utilization, wire
     - 164,785, 66.5%, 1.748 m
   * - Router and deck DRC violations
     - 0 and 0
   * - Coverage, mutants
     - lines 99.2%, branches 97.95%; 86.7% of all modules and 95.0% of control logic
   * - Clock skew, timed endpoints, exceptions
     - 35.1 ps, 192,051, 13 (1,571 endpoints)

The figures equal those of the runs of ca548d6 and 0a732ed. The project checks in the same ``make signoff``
all passed, each after catching its bad input: 16 scan chains of 1,837 flops flushed, no control output unknown
after reset on the RTL and the routed netlist, SLVT 14.84%, EQUIVALENT, every BIST group within 3.0%, the timing
model at three corners, 34 macros in the BIST map and the four buses within 177 ps a stage. CI on a clean checkout of 536af6e with an empty HOME, beside this run, passed in 22.1 minutes
(1,324 s).

What was not run
----------------

The layouts of the draws were taken to the global route only, but for seed 1 of the fixed RTL; they were not
routed in detail or timed after routing. The fix of finding 19 was laid out once (seed 1) but not run through
sign-off, gate-level simulation or equivalence. Finding 19 in this tree, finding 20 (segments under 384 bytes) and
findings 21 and 22 (the copy channel's budget) stay open.
