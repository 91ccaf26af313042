Whole sign-off run of the sixth pass
====================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran on a clean clone of commit a02789b with an empty build
folder, on this 15-core machine beside CI. It built the layout from synthesis (R12 of
`sixth_pass <sixth_pass.rst>`_, placed and routed the same to the byte), ran every sign-off check at ``-j 8``
and then the project's checks. It took 113.5 minutes. The run was made with ``--record``, so the record check
wrote its figures to runs/signoff.csv instead of comparing them, and that file is committed as 59cf308.

Verdict
-------

::

    SIGNOFF PASS smb_extractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not judged in this run, because ``--record`` writes the figures. Every figure it wrote equals
the one recorded from the ``--only`` checks on the routed database of R12 before the run, except the constraint
audit's timed endpoints (192,051), which those checks did not renew. A second whole run that compares the
record was not made. ``signoff run --only size,placement,bench,record`` on the run's build folder, after 59cf308,
compared the ten figures of those checks with the committed file::

    PASS  record       10 of 10 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +11.9 ps (func and bist, slow corner)
   * - Hold slack, worst mode and corner
     - +10.0 ps (fast corner)
   * - Clock skew, port skew, latency
     - 29.2 ps, 13.6 ps, 337 ps
   * - Power on the workload run
     - 304.99 mW
   * - Static IR drop
     - 2.20%
   * - Cells, utilization
     - 163,993, 66.4%
   * - Wire length
     - 1.746 m
   * - Router and deck DRC violations
     - 0 and 0
   * - Mutants caught
     - 26 of 30 (86.7%), 19 of 20 in control logic (95%)
   * - Timed endpoints, exceptions, excepted endpoints
     - 192,051, 13, 1,571

Project checks
--------------

``make -k checks`` ran after sign-off. Each check also ran on its bad input and caught it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``
     - pass, 16 chains of 1,837 flops
   * - ``reset-sim``
     - pass
   * - ``slvt-share``
     - pass, 14.90% of 163,993 cells
   * - ``equivalence``
     - pass
   * - ``ir-groups``
     - pass, worst group 2.05% VDD and 2.42% VSS
   * - ``bist-map``
     - pass, 34 macros
   * - ``timing-model``
     - **fail**: ``core_rst_n setup against core_clk: only in the model``
   * - ``bus-report``
     - **fail**: ``bist_path: longest stage 254.8 ps, over the budget of 177 ps``

The timing model holds a setup arc from ``core_clk`` on ``core_rst_n`` (about -229 ps at the slow corner). The
flat timing of the check gives that port only under the reset's ``set_max_delay -ignore_clock_latency``, which it
does not compare, so the arc has no flat figure to meet. The model of the release layout held the same kind of
arc (-92 ps), and the check passed there, so the flat side changed with the layout. The cause is not yet known.
Every other port agrees within 0.63 ps.

The BIST stage runs from ``u_mbist.a_expect`` to the compare register of ``g_path[3]``. Three hold buffers put in
before routing take 70 ps of it, although that path now has 201 ps of hold slack, and an ``INVx1`` driving 9.7 fF
takes 79 ps. Both items stay in signoff/pending.

CI on a clean checkout of the same commit, with an empty HOME and beside this run, ended with rc=0 in 19.7
minutes.
