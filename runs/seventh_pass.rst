Seventh pass: no overflow, bus stages in budget, the timing model's reset arc
===========================================================================

The three items that the whole run of the sixth pass left open (`signoff_sixth <signoff_sixth.rst>`_) are closed
here, each at its cause, on the placement of R12. Nothing before the global-route repair changed, so R16 has the
synthesized netlist, floorplan, placement, tree and repairs of R12 to the byte. Every layout was made outside the
checkout with 4 threads, as CI makes it.

* R12 is the layout of a02789b (`sixth_pass <sixth_pass.rst>`_).
* R16 adds the bus stage repair in the ECO (ad90aaf) and the global route of every net in a stage of its own
  (c338baa). It is the layout of ca548d6 and of the whole run below.

Timing model: the reset's path ends
-----------------------------------

``make timing-model`` failed on R12 with ``core_rst_n setup against core_clk: only in the model``. The port
timing script took each input's worst path. On R12 that path for ``core_rst_n`` ran through an input buffer and
a ``load_slew`` buffer to ``_154837_/A2``, the test-mode reset bypass gate, where case analysis (``test_mode`` at
0 in func) cuts it. The path ends there on no clock and no check ("internal path endpoint"), so the flat table
named the port by no clock, and the model's arc to the synchronizer (``u_core_reset.stage1_q``, against
``core_clk``) had no flat row to be matched or left out with. On the release layout the worst path was the one into
the synchronizer, which is why the check passed there::

    END _154837_/A2 clk= arr=132.7 req=709.0 slack=576.3 path_delay=1
    END u_core_reset.stage1_q$_DFF_P_/D clk=core_clk arr=40.2 req=693.3 slack=653.1 path_delay=1

The script now skips path ends that case analysis cuts inside the block, logs how many, reads the port's next
path that ends on a register or a port, and fails if there is none (1688368). On the layout of a02789b and on
R16 the check passes at the slow, typical and fast corners, ``core_rst_n`` is listed as not compared (it lies
under ``set_max_delay -ignore_clock_latency``), and the fast model against the slow layout still fails (1,742
figures off on the layout of a02789b, 1,766 on R16).

Bus stages: the BIST stage
--------------------------

``make bus-report`` failed on R12 with the BIST bus's stage from ``u_mbist.a_expect`` to the compare register of
``g_path[3]`` at 254.8 ps against 177 ps. On the extracted wires of R12 the stage was::

    hold131354, hold131355, hold134102 (BUFx2)   25.4 + 21.2 + 22.8 ps
    rebuffer22284 (INVx2, 13.1 fF, fanout 4)      37.8 ps
    rebuffer3625 (INVx2, 12.6 fF)                 50.4 ps
    rebuffer3623 (INVx1, 9.7 fF)                  79.4 ps

The sixth pass read the hold slack of that path alone (201 ps in the record, 108 ps at the fast corner in the
flow). The hold buffers sit ahead of ``rebuffer22284``, which fans out to the compare registers of all four path
groups, and the worst hold path through them has 32.0 ps of slack at the fast corner, so they are needed and the
stage limit of the global-route repair rightly left them. The repeaters after them were sized for slack alone.

The ECO now reads each bus's longest stage on the extracted wires before its own repairs (flow/bus_repair.tcl).
Where a stage is over the budget less a 15 ps guard for the reroute, it takes out hold buffers only as far as the
hold slack through them keeps the hold margin and the guard, and otherwise sizes up the stage's slowest repeater
by one drive step, and reads the stage again. Resized cells' nets are routed again. No hold buffer qualified on
R12 or R16.

.. list-table::
   :header-rows: 1

   * - Layout
     - Repeaters sized up
     - Longest BIST stage (ps)
     - Other buses (ps)
     - Setup, hold after the ECO (ps)
   * - R12, before
     - 0
     - 254.8 (``a_expect`` to ``g_path[3].expect_q``)
     - 145.5, 127.1, 154.8
     - +10.24, +10.39
   * - R12 with the repair
     - 20
     - 162.9
     - 145.5, 127.1, 154.8
     - +10.24, +10.39
   * - R16
     - 25
     - 169.4 (``sel_a_q`` to a path-group read mux)
     - 143.1, 134.0, 160.6
     - +12.06, +10.30

On R16 the BIST bus's longest stage stops at 168.5 ps in the ECO, where its repeaters have no stronger drive
step, and reads 169.4 ps after the reroute: inside the budget, but not inside the guard.

Global route: overflow to 0
---------------------------

R12 handed 3 tracks of overflow to detailed routing. The global-route stage ran its first route, the repair and
its incremental update, and then a full route of every net in the same session, timed (``-critical_nets_percentage``
at its default), which ended at round 21 with 3 edges one track over. Routes of the same repaired placement:

.. list-table::
   :header-rows: 1

   * - Route of the repaired placement of R12
     - Overflow (tracks)
   * - Full route in the repair's session, timed (R12)
     - 3
   * - Full route in the repair's session, untimed
     - 4
   * - Full route in a fresh session, timed
     - 4
   * - Full route in a fresh session, timed, 150 rounds without the early end
     - 4 (ended at round 23)
   * - Full route in a fresh session, untimed (R16)
     - 0
   * - Nets of the overflowing edges marked for an incremental route by moving a cell and back
     - 4 (the router rerouted 0 nets)

Timed, the router keeps the critical nets on their shortest ways, and these crossed the crowded edges at a core
M5 strap pair, at engine 0's pin edge under an SRAM-grid M6 strap and below the path table. The full route after
the repair exists to route every net again from the repaired placement, and nothing of the first route's session
needs to carry into it. The stage now saves the repaired placement (5_1_repair) and a new stage routes every net
from it in a fresh session without timing weights (c338baa). The repair keeps its timing from the first, timed
route, and the routed repairs and the ECO time the wires that detailed routing makes.

R16: first route 1 track, the incremental update 15, the final route **0**, 3,029,249 units of demand (30.74%),
2,120,559 um of global-route wire (+0.7% over R12). Estimated slack at the end of the stage is -13.3 ps setup and
-14.2 ps hold, which detailed routing's repairs and the ECO take to +12.06 and +10.30 ps. The detailed router ends
with 0 violations, and so does the ECO's reroute. ``make routed-check`` passes all 8 items.

The overflow is not far from 0 everywhere: over this pass and the last the count moved from 0 to 19 with the
placement and the route's session, and the edges that are left at 1 track each always have free tracks. A later
change of placement can bring one or two back.

Whole run of ca548d6
--------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran on a clean clone of ca548d6 with an empty build folder
(94 minutes, with the project checks on R16's build beside it). It built R16 again to the byte (the DEF of the
ECO and the final DEF match those of the development build) and ended::

    SIGNOFF PASS smb_extractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +14.0 ps (func and bist, slow corner)
   * - Hold slack, worst mode and corner
     - +9.9 ps (fast corner)
   * - Clock skew, port skew, latency
     - 35.1 ps, 16.9 ps, 336 ps
   * - Power on the workload run
     - 305.01 mW
   * - Static IR drop
     - 2.20%
   * - Cells, utilization
     - 164,785, 66.5%
   * - Wire length
     - 1.748 m
   * - Router and deck DRC violations
     - 0 and 0
   * - Mutants caught
     - 26 of 30 (86.7%), 19 of 20 in control logic (95%)
   * - Coverage
     - lines 99.2%, branches 97.95%
   * - Timed endpoints, exceptions, excepted endpoints
     - 192,051, 13, 1,571

The run wrote the record's 18 figures to runs/signoff.csv (cac4825); the record check was therefore not
judged in it. ``signoff run --only size,placement,bench,slack,power,routing,record`` on the run's build folder,
after cac4825, compared the figures of those checks with the committed file; the constraint audit's three
figures were not compared in it::

    PASS  record       15 of 15 items passed, 0 s

CI on a clean checkout of ca548d6 with an empty HOME, beside that run, ended with rc=0 in 19.1 minutes. The
later commit 2cf4859 moves the route stages' shared layer setup into one script; a clean build of it gave the
DEF of the ECO and the final DEF of R16 to the byte, and no overflow. The project's checks ran in the same ``make signoff`` and on R16's development build, and all pass,
each after catching its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R16
   * - ``routed-check``
     - pass, 8 of 8: 0 router violations, 0 overflow, setup +12.1 ps and hold +10.3 ps in func, bist and shift
   * - ``scan-sim``
     - pass, 16 chains of 1,837 flops
   * - ``reset-sim``
     - pass, no control output unknown in 400 core cycles
   * - ``slvt-share``
     - pass, 14.84% of 164,785 cells
   * - ``equivalence``
     - pass, EQUIVALENT
   * - ``ir-groups``
     - pass, worst group 2.05% VDD and 2.38% VSS
   * - ``bist-map``
     - pass, 34 macros
   * - ``timing-model``
     - pass at slow, typical and fast
   * - ``bus-report``
     - pass, longest stages 143.1, 134.0, 160.6 and 169.4 ps

Whole run of 0a732ed, with the record compared
----------------------------------------------

``make signoff THREADS=4`` ran without ``--record`` on a clean clone of 0a732ed with an empty build folder
(from 15:05 to 17:01, with the project checks after it until 17:10). It built R16 again to the byte (the DEF of
the ECO starts ``7a0850dc``, the final DEF ``33afe509``, as in the development build and the run of ca548d6), and
its record check compared the run's figures with runs/signoff.csv::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS smb_extractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the run equals that of the run of ca548d6: setup +14.0 ps, hold +9.9 ps, 305.01 mW, IR drop
2.20%, 164,785 cells, 0 DRC and 0 router violations, bench 16 of 16, gate-level simulation 24 of 24, mutants
86.7% and 95.0%. The project checks in the same ``make signoff`` all passed, each after catching its bad input.
