RTL freeze
==========

The RTL was frozen at commit 0944253. Until the fifth pass ``rtl/`` and ``models/`` did not change, and every
fix that the runs called for went into the layout scripts or the testbench:

* the placement repair that stopped early, and the setup miss at the dispatcher's job registers, into the
  flow (7bfec8f, a0294e9), see `fourth_pass <fourth_pass.rst>`_;
* the missing port buffer on ``fabric_rst_n`` into the ECO stage (a231780);
* the power-up record beats of the gate-level runs into the record writer (f12ccf0);
* the mutant survivors into new tests (``+test=corners`` and stricter BIST checks, runs/mutants.rst).

From here on an RTL change needs a reason from a report, a review or a failing test, and its commit message
gives that reason.

Basis
-----

The whole sign-off run on the layout of 0944253 (`signoff_fourth <signoff_fourth.rst>`_, run A) judged the
RTL's function checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the RTL of 0944253
   * - bench
     - 15 of 15 items, every run passes
   * - coverage
     - lines 99.1% (2,889 of 2,915), branches 98.2% (1,126 of 1,147), bar 90% each
   * - rtl, equiv
     - pass (the synthesized and final netlists against the RTL)
   * - mutants
     - 17 of 30 then; 27 of 30 with the tests added after the freeze (bar 26)

Outline at freeze
-----------------

The first placement of the frozen RTL with the final flow (layout of 7bfec8f) reports 54,628 um2 of cells,
macros and taps. At the specification's 63% utilization the core needs 54,628 / 0.63 = 86,711 um2, which as a
2:1 rectangle is 416.4 x 208.2 um. With the 1.08 um core margin on each side the die is 418.6 x 210.4 um, and
the floorplan keeps the 420 x 210 um outline (88,200 um2) set in the third pass. Its core of 86,747 um2 holds
the placement at 63.0% (``make targets``: "utilization 63.0% of 86747 um2"). Routing, the ECO and hold repair
take the final utilization to 66.9%.

Changes after the freeze
------------------------

Each change below had a reason from a failing test or a report, given in its commit message. After them, the
bench passes every run but ``+test=bursts`` (a listed miss, see the README), the ten unit benches pass but
the front-end bench at three engines (the same miss), and equivalence of the routed netlist with the RTL is
judged by the release run.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 7c16e58
     - The front slot table chooses its engine by comparing each engine's index with the round-robin pointer,
       instead of reading ``engine_queue`` and ``engine_window`` at an index built from it.
     - Synthesis warned that both reads could pass the end of the three engines, so a netlist could take any
       value there. The warnings are gone, with 118,587 cells instead of 119,631.
   * - 632e8ad
     - The dispatcher's job select takes its event branch only when the event issues a job.
     - The front-end unit bench at three engines lost a resumed copy that waited behind a full channel: one
       element never completed in each of its 233, 261, 331 and 566-byte segment runs, and none does after.

The dropped-response rule (d791f1f) changed the interface document, the reference model and the test, not the
RTL.
