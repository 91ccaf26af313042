First sign-off checks on a routed layout
========================================

The layout of commit 2f5045a (``make all``: synthesis to GDS, ``ENGINES = 3``, 400 x 200 um) was given to the sign-off command with ``--only timing,placement,macros,grid,routing,antenna`` and 8 cores. It is the first run of the command's layout and timing groups on this design, so it shows where the routed block stands against the specification's limits, with parasitics extracted by the command itself.

::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 110 s
    PASS  grid         7 of 7 items passed, 187 s
    PASS  macros       19 of 19 items passed, 249 s
    PASS  electrical   19 of 19 items passed, 1965 s
    PASS  parasitics   3 of 3 items passed, 1976 s
    OPEN  slack        59 of 66 items passed, 1987 s
            fail setup/func/SS: -0.20476 ns, u_dispatcher.continuation to
                 u_dispatcher.g_channel[2].u_channel.queue[0][12]; 2465 of 56816 endpoints miss
            fail output_setup/func/SS: -0.051279 ns, core_rst_n to rec_valid
            fail hold/shift/FF: -0.00298 ns, u_ahb_regs.bist_fail_q to u_ahb_regs.u_bist_fail_sync.stage1_q
    PASS  corners      14 of 14 items passed, 1988 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's own report (runs/first_layout.rst)
     - Sign-off
   * - Setup WNS, func, SS
     - -179.5 ps routed
     - -204.8 ps
   * - Failing setup endpoints, func
     -
     - 2,465 of 56,816
   * - core_rst_n to rec_valid
     - -83.6 ps placed
     - -51.3 ps
   * - Hold, shift mode
     - +4.9 ps
     - -3.0 ps (FF)

The setup misses are the ones the flow already showed: the front end's context-load loop and the pending-table compare. They need RTL changes, not layout settings. The core reset's path to ``rec_valid`` needs a copy of the synchronized reset of its own next to the egress port. The shift-mode hold miss is one fabric-domain synchronizer whose data comes from a register one cell away; the ECO stage's hold repair did not see it because the flow times one merged set of constraints. All stand under ``smb_extractor:slack`` in signoff/pending.

The macros' timing views are typical only, so every path that touches an SRAM is an estimate (the command's note). Not run in this pass: the function and logic groups on the netlist, power, IR drop, DRC and LVS. The clocks, sdc, constrained, exceptions and routing checks had not finished when this record was written.
