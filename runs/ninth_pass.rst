Ninth pass: release 1.1, and the causes behind the open layout items
=====================================================================

This pass released 1.1 (runs/release_1_1.rst) and, on the development line after it, took the path-slot
release of finding 19 into the tree and looked for the causes of the three open layout items: the overflow that
comes and goes with the placement draw, the IR drop of the BIST groups, and the BIST bus stage without margin.
The layouts below were made outside the checkout at 4 threads, from the RTL with the path-slot release (9002789,
0065380), which is the RTL whose overflow was worst at the draws of the eighth pass. Only the first routed one was
taken past the global route.

Path-slot release in the tree
-----------------------------

The test of finding 19 was taken in first (9002789) and failed on the RTL of the tree, as it did in the eighth
pass::

    [32399] slots: round 3: 104 CREATE responses dropped after byte 96
    ERROR: record differs
    FAIL  bench        15 of 16 items passed, 150 s
            fail run/test=slots: BENCH FAIL 88 errors, first: record mismatch

The fix (0065380) and its freeze record (2df5f6a) followed. They are the commits 1791786 and a175ded of the
history, applied again.

Overflow at the pairing cluster
-------------------------------

The committed flow on this RTL gives 1 track of overflow at (275.9, 108.3) um at global placement seed 1, as in
the eighth pass. The cells of the 60 x 25 um around it (x 255 to 315 um, y 97 to 122 um) were sorted by unit,
with each unnamed gate given the unit of the named cells within three nets of it (``make channel-study
WINDOW="255 97 315 122" BAND="95 125" CUTS="286"``, flow/channel_units.tcl and flow/channel_cut.tcl):

.. list-table::
   :header-rows: 1

   * - Unit in the window
     - RTL of release 1.1, seed 1 (0 tracks)
     - RTL with the path-slot release, seed 1 (1 track)
   * - Cell area, share of the window
     - 843 um2, 56%
     - 947 um2, 63%
   * - Copy channels of the dispatcher (engines 0, 1, 2)
     - 136, 206, 97 um2
     - none
   * - Engine 0
     - 12 um2
     - 304 um2
   * - Pairing: close registers, stages A and B, path-table ports
     - 107, 39, 60, 27 um2
     - 222, 104, 71, 18 um2

The window is the channel between the top of the engine row (y = 94 um) and the foot of the north macro row
(y = 122 um), under path-table macro 2. Its occupants change completely with a 25-line RTL change: in one
placement the copy channels fill it, in the other engine 0's logic and the pairing unit's close registers. In
the second the nets that hold them there are those of the close registers to their own cells east of the window
and to the path table (94 and 28 nets), of stage B to the path table (64), and of engine 0 to its own cells south
and east of the window (182 and 94) and to the pairing unit (62). The north row blocks M1 to M4 over 40% of the die's height, so M6 is the
only east-west layer above it, and every east-west wire of the middle of the die that is not on M6 runs on M2 or
M4 in this 28 um channel or further south. A cut across the channel at x = 286 um carries 950 nets (340 on M2,
321 on M4, 289 on M6). The overflowing edges of every draw lie in it, at y = 97 to 113 um.

The engine row was then placed 10 um lower (y = 56 instead of 66 um), which widens the channel to 38 um and
leaves no rows between the ingress buffer and the engines. The full routes of the repaired placements gave:

.. list-table::
   :header-rows: 1

   * - Global placement seed
     - Engine row at 66 um (committed flow)
     - Engine row at 56 um
     - Setup slack at the global route, row at 56 um
   * - 1
     - 1 track
     - 0
     - -19.3 ps, TNS -101.8 ps (-10.4 ps, TNS -10.6 ps with the row at 66 um)
   * - 2
     - 1 track (eighth pass)
     - 3 tracks, at (168.7 to 171.0, 96.9 to 101.5) um and (345.4, 119.7) um
     - -17.9 ps, TNS -140.5 ps
   * - 3
     - 11 tracks (eighth pass)
     - 0
     - -10.6 ps, TNS -118.7 ps

The lower row takes most of the overflow away, but not all, and seed 2 moves it west, into the dispatcher's
beat ring under pending way 6, where no engine bounds the channel. Seed 1 was routed in detail: it left 29
violations after five rounds, 26 of them on M4 at the east pin edges of ingress lanes 1, 4 and 7, where the
engines' halo now meets the ingress buffer's and the pin wires of both rows compete for M4. The lower row was
therefore not taken. The overflow's cause is the channel under the north row, which carries the middle's
east-west wiring below M6, and a fix must give that wiring another way or less to carry. The next candidates are
a distributed compare of the pending ways along the north row, so that the read data of eight ways does not have
to meet in one place, and a channel of rows through the north row between the pending ways and the path table.

A second fault showed at seed 2: the global reroute stopped on its bus table check (``bus record: 256 bits
found, 255 expected``), because a repair had split the loads of one end net of the record bus over two buffers.
The check now counts an end net ahead of its repeaters (c95a578), which gives 255 on that layout and on seed 1.

IR drop of the BIST groups
--------------------------

The voltage files of ``make ir-groups`` on the release layout put the worst drops in two places, the same in every
group:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place
     - The grid there
   * - VSS
     - 15.0 mV (2.38%)
     - the top row of the 13 um strip under the flow context and the ingress buffer, (104 to 108, 13.0) um, and
       13.7 to 15.0 mV along that strip from x = 40 to 160 um
     - M5 straps of 12 um, three M6 straps across the strip and M7 every 10.8 um, fed from one M8 strap of
       each rail in the strip
   * - VDD
     - 12.9 mV (2.05%)
     - the 14 um channel between ingress lanes 2 and 3, at (158.8, 47.2) um, under the SRAM clock's leaf buffers
     - M5 straps down the 8 um between the halos, M6 only in 2.8 um pieces at y = 45 and 51 um, and one M7 strap
       of VDD and none of VSS

Both spots are the standard cells that the macro rows hem in: the strip under the south row and the channels
between the facing ingress lanes, where the core grid stops at each macro's halo and leaves its M6 and M7
straps short or out. The drop there moves with the current that the placement puts there, which is why it
read 3.47% on the layout of release 1.0. The fix is a grid for those cells: M6 straps across the channels between
facing macros and a second M8 pair in the south strip. No grid change was laid out in this pass.

BIST bus stage
--------------

The longest stage of the BIST bus on the release layout runs from ``u_mbist.sel_a_q`` through 7 repeaters to a
read multiplexer of the path-table group, 203.8 um in 169.4 ps, and its repeaters are at their strongest drive.
The select fans out to the multiplexers of every path-table bit, so the stage is long and heavily loaded. A
register for the select beside the path-table group would halve the stage, at one more cycle of BIST read
latency that the controller must count. This was not made in this pass.

Layout of the merged RTL
------------------------

The work after release 1.1 was merged (11bcb1c) and laid out by the committed flow at global placement seed 1
(``make routed-check``, 4 threads). Synthesis gives 131,554 cells (129,871 at release 1.1). The bench on the
merge passes 15 of 16 runs in 20.1 s of simulation, with the workload at 64 bytes a cycle over 5,927 cycles,
and only the bursts run's offset sweep failing (``s_axis_tready fell in 6 cycles of READ responses beside a held
header store``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Merged RTL
   * - Placed setup slack, TNS
     - +5.2 ps, 0
     - +1.7 ps, 0
   * - Global-route overflow handed to detailed routing
     - 0
     - 1 track, at (314.1, 108.9) um
   * - Router violations after routing and the ECO
     - 0
     - 0
   * - Setup and hold after the ECO, func and bist
     - +12.1 ps, +10.3 ps
     - +10.4 ps, +10.2 ps

CI on a clean clone of 3fb6fe3 (the merge with its pending rows) with an empty HOME passed with exit code 0 in
21 minutes. It built the same layout (setup +10.4 ps, hold +10.2 ps, 0 router violations, 1
track of overflow, open under its pending row), proved the ECO's netlist EQUIVALENT to the RTL, flushed 16 chains
of 1,856 to 1,857 flops, found no control output unknown after reset and 19.54% SLVT cells, and gave the bench,
coverage and mutants as open under their pending rows.

The overflow lies in the channel under the north macro row again, between engine 1 and engine 2. A layout of the
branch before the walker change gave 3 tracks there.

What was not run
----------------

None of the layouts above went through sign-off, gate-level simulation or equivalence, and the merged RTL was laid
out at one placement draw only. Coverage and mutants were not measured on the merged RTL, because the bursts run
fails. No fresh review of the changed plan was made, and the burst that the ingress ring absorbs above the
segment rate is not derived.
