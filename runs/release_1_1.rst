Release 1.1
===========

Release 1.1 is commit 70bf8c4, tagged ``v1.1``. It holds the RTL, constraints and layout scripts of the
whole runs of 0a732ed and 536af6e (runs/seventh_pass.rst and runs/eighth_pass.rst), which changed nothing but
documents and records after them. Both runs below were made on one clean clone of 70bf8c4 with an empty
``build/`` (a link to a folder outside the checkout): first ``make signoff THREADS=4``, which builds the layout,
runs the sign-off command and then the project's own checks, and then ``signoff run --release`` on the same
build.

Whole run
---------

``make signoff THREADS=4`` ran from 23:56 to 02:05: the flow from synthesis to the GDS in 13 minutes, the sign-off
command in 109 minutes at 8 jobs, and the project's checks in 7. It built the layout of R16 again to the byte
(the DEF of the ECO starts ``7a0850dc``, the final DEF ``33afe509``). The verdict::

    PASS  bench        16 of 16 items passed, 306 s
    PASS  gatesim      24 of 24 items passed, 1828 s
    PASS  exceptions   3 of 3 items passed, 6445 s
    PASS  routing      6 of 6 items passed, 6537 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS smb_extractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv, which holds those of the recorded run of
ca548d6, and every one lay within 2%:

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/signoff.csv
     - Whole run of 70bf8c4
   * - Setup slack, worst mode and corner
     - +14.0 ps
     - +14.0 ps (slow corner, func and bist)
   * - Hold slack, worst mode and corner
     - +9.9 ps
     - +9.9 ps (fast corner)
   * - Power, sustained workload
     - 305.01 mW
     - 305.01 mW, of which 235.09 mW in the macros
   * - Cells synthesized, cell area
     - 129,871, 24,685.8 um2
     - 129,871, 24,685.8 um2 (164,785 placed cells, 66.5% of the core)
   * - Wire length
     - 1.748 m
     - 1.748 m
   * - Timed endpoints, exceptions
     - 192,051, 13 (1,571 endpoints)
     - 192,051, 13 (1,571 endpoints)
   * - Bench: workload cycles, bytes a cycle, dispatch and pairing latency, BIST cycles
     - 5,559, 64, 6, 18, 6,696
     - 5,559, 64, 6, 18, 6,696

The run also gave a static IR drop of 2.20% (15.4 mV), 0 router violations and 0 deck DRC markers, a clock skew of
35.1 ps, lines 99.2% and branches 97.95%, and 26 of 30 and 19 of 20 mutants.

The project's checks ran on the same build, each after it had caught its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input caught
   * - ``scan-sim``
     - 16 chains of 1,837 flops flushed
     - chain 7 broken
   * - ``reset-sim-rtl``, ``reset-sim``
     - no control output unknown in 400 core cycles after reset, RTL and netlist, with and without an access in
       flight
     - sweep flag left out of the reset
   * - ``slvt-share``
     - 14.84% of 164,785 cells, utilization 66.5%
     - every cell swapped to SLVT
   * - ``equivalence-case``
     - EQUIVALENT (exit 0)
     - ``ahb_hresp`` inverted
   * - ``ir-groups``
     - every group 2.05% on VDD and 2.38% on VSS
     - hot path-table macros
   * - ``timing-model``
     - every port within its limits at the slow, typical and fast corners
     - fast model against the slow layout (1,766 figures off)
   * - ``bist-map``
     - 34 macros with the interface document's number, group and pass bit
     - macros 12 and 16 swapped
   * - ``bus-report``
     - 4 buses within 177 ps a stage and on their layers, the longest stage 169.4 ps (BIST bus, 203.8 um)
     - a budget of 1 ps and the record bus off its layers

Release run
-----------

``signoff run -j 8 --release -D build=build signoff/smb_extractor.toml`` ran on the same build from 02:06 to
03:46 (100 minutes), with the release bars on (``"release": true`` in its report.json). It read the same
inputs (the final DEF ``33afe509``, the synthesized netlist ``d19aaa1f``) and ended::

    PASS  bench        16 of 16 items passed, 447 s
    PASS  mutants      2 of 2 items passed, 3093 s
    PASS  routing      6 of 6 items passed, 5912 s
    PASS  exceptions   3 of 3 items passed, 5945 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS smb_extractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed with the same item counts as in the whole run, and the figures equal those of the whole run
to the last digit printed (setup +14.011 ps, hold +9.897 ps, 305.01 mW). Nothing stood open: signoff/pending is
empty, and the bench has no extra benches, which a release would not count.

Checks with nothing to judge
----------------------------

Both runs give five checks as not applicable:

* frozen: every run lays the block out from its RTL, so no start database or netlist is held fixed.
* antenna: the kit's technology LEF has no antenna rules, so ``check_antennas`` has nothing to judge.
* rebuilt: the hand-off views are build products of ``make views`` and are not kept in the repository, so
  there is no committed view to compare with a rebuilt one.
* levels: the block is flat, and its 34 macros are SRAMs with their own models, not hardened blocks.
* faults: the configuration plants no fault of its own, because each of the project's checks runs on its own
  bad input inside ``make checks``, as the table above shows.

Hand-off front page
-------------------

After the tag, the README was cut down to the block, its picture, the targets with their results, building and
testing, and the open items, and the list of closed items moved to runs/README.rst. ``make picture`` now draws
the finished layout with the macros labelled by unit and leaves out the wires, which covered the floorplan.
runs/layout.png is that picture of this build.

What was not run
----------------

The deck DRC of both runs read 177 of the die's 882 windows, as the sign-off command draws them, and left out
140,131 markers in 16 rules that the kit's own blocks break too. The kit has no LVS deck, so the LVS check traced
the GDS's metal and vias to the cells' pins and extracted no devices. The SRAM macros are black boxes with their
LEF pins and typical timing views only, so paths through them, their power and the IR drop at them are
estimates.

CI was not run on 70bf8c4, whose flow, RTL and testbench are those of 536af6e, on which CI passed in 22.1
minutes. The views of ``make views`` were written and checked by the timing-model and BIST-map checks of the
whole run, and were not kept. The errata of release 1.1 are listed in the README and in doc/integration.rst.
