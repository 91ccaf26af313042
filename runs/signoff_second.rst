Sign-off of the second layout
=============================

The layout of `second_pass <second_pass.rst>`_ (commit ecb74d1) was given to the sign-off command with
``--only structure,crossings,equiv,placement,macros,grid,routing,electrical,parasitics,slack,corners,power,ir,lvs,drc``
and 6 cores, from a clean clone of commit a7428f2 (the same RTL, constraints and flow, with the sign-off
configuration's new crossing entries). The function group's bench, coverage and mutant checks and the timing
audit were left out to fit the session: the bench ran on its own (``--only lock,design,bench``), and the audit
passed on the previous layout (`signoff_full <signoff_full.rst>`_) with the same constraints.

::

    PASS  placement    4 of 4 items passed
    FAIL  structure    6 of 7 items passed
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input"
    PASS  grid         7 of 7 items passed
    PASS  macros       19 of 19 items passed
    FAIL  crossings    9 of 10 items passed
            fail reset/core_rst_n: core_rst_n to u_core_reset.stage1_q: stage 1 of 2 (u_core_reset.stage1_q)
                 must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.stage2_q[0],
                 u_core_reset.stage2_q[1], u_core_reset.stage2_q[2]
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        52 of 54 items passed
            fail setup/func/SS: -0.04594 ns, rec_ready to u_egress.g_bank[3].u_buffer.u_macro/ren_in;
                 524 of 61327 endpoints miss, by 6.14 ns in all
            fail setup/bist/SS: -0.04594 ns; 372 of 60945 endpoints miss, by 3.294 ns in all
    PASS  corners      14 of 14 items passed
    PASS  power        4 of 4 items passed (304.9 mW on the workload run)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.364 % (at most 3), 37.5 mV at u_egress.g_bank[2].u_buffer.u_macro (357.98, 29.952)
            fail drop/VSS: 6.7171 % (at most 3), 47 mV at u_egress.g_bank[2].u_buffer.u_macro (357.98, 29.952)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed (160 of the die's 800 windows)

.. list-table:: Sign-off timing at SS, before and after
   :header-rows: 1

   * - Figure
     - Previous layout (bfc8fba)
     - This layout (ecb74d1)
   * - Setup WNS, func and bist
     - -210.4 ps
     - -45.9 ps
   * - Failing setup endpoints, func
     - 2,506 of 56,816
     - 524 of 61,327
   * - Total negative slack, func
     - -219.1 ns
     - -6.14 ns
   * - ``core_rst_n`` to ``rec_valid``
     - -56.1 ps
     - met (the port gate is a register)
   * - Hold, worst of every mode and corner
     - +3.2 ps
     - +4.3 ps (FF)

The failing endpoints are in the dispatcher (330, the worst -33.2 ps from the beat-ring position registers to
the header registers), the egress (159, the worst -45.9 ps into the record buffer macros), pairing (27), the
framer (7) and the ingress (1). The record buffer's inputs miss because its macros were clocked 77 to 81 ps ahead
of the registers, like every SRAM, while their read data goes to the wrapper's register with 449 ps to spare. The
flow now clocks them 31 to 40 ps ahead (commit after a7428f2), which is judged in the last section.

The structure check asks for the inputs that the interface ignores (``ahb_hburst``, ``ahb_hprot``, the reserved
bits of ``s_axis_tuser`` and ``ahb_htrans[0]``) to be listed, which they now are, with their reasons. The
crossings check passes the handshake's held data under their new entries and fails the core reset synchronizer,
whose first stage drives the three copies of its second stage. A metastable first stage could then release the
core and the port gates in different cycles, so this is a fault of the design, which stays open.

The deck's DRC passes on the new supply grid, where the previous layout broke three rules in the grid's via
stacks. It ran on 160 of the die's 800 windows, as the command samples them, so the other windows are unchecked.
The power and IR checks ran for the first time, because the workload run now passes on the final netlist. The
static drop misses the 3% limit at the record buffer in the south-east corner, where the supply reaches the
two-port macros and the dense logic around them through 0.12 um M5 straps at a 5.4 um pitch and one pair of M7
straps over each macro. Both figures are estimates, because the macros' power is the specification's estimate
and their timing views are typical only.

Record buffer clocked 30 ps ahead
---------------------------------

The layout of commit cfc96d7 (the same RTL and placement, with the record buffer's smaller clock lead of
`second_pass <second_pass.rst>`_) was given to the command with
``--only structure,crossings,slack,electrical,parasitics,corners,routing,power,ir`` from a clean clone of
cfc96d7, which also carries the new ``[[allow]]`` entries. The worst paths, per corner from the command's
timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ecb74d1
     - cfc96d7
   * - Setup WNS, func and bist, SS
     - -45.9 ps
     - -9.8 ps
   * - Failing setup endpoints, func / bist
     - 524 / 372
     - 40 / 39
   * - Total negative slack, func
     - -6.14 ns
     - -0.12 ns
   * - Setup, FF and TT
     - met
     - met (+132 ps and +50 ps or more)
   * - Hold, worst of every mode and corner
     - +4.3 ps
     - +18.2 ps (FF)

::

    PASS  structure    7 of 7 items passed
            note: unread inputs that are listed: 12
    FAIL  crossings    9 of 10 items passed
            fail reset/core_rst_n: core_rst_n to u_core_reset.stage1_q: stage 1 of 2 (u_core_reset.stage1_q)
                 must feed one flip-flop of its own clock and nothing else
    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.364 % (at most 3), 37.5 mV at u_egress.g_bank[2].u_buffer.u_macro (357.98, 29.952)
            fail drop/VSS: 6.7171 % (at most 3), 47 mV at u_egress.g_bank[2].u_buffer.u_macro (357.98, 29.952)
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        52 of 54 items passed
            fail setup/func/SS: -0.009796 ns (at least 0), u_dispatcher.walker_beat[2] to
                 u_dispatcher.channel_job[2]; 40 of 61327 endpoints miss, by 0.1218 ns in all
            fail setup/bist/SS: -0.009796 ns; 39 of 60945 endpoints miss, by 0.1216 ns in all
    PASS  corners      14 of 14 items passed

The static drop is the same as on the layout of ecb74d1 to the tenth of a millivolt, so it does not follow the
record buffer's clock change. The routing check had not ended when this record was written.

The remaining misses are in the dispatcher (32 endpoints; the worst, -9.8 ps, runs from the walker pointer
``walker_beat`` to the registered copy-channel job), the framer (5) and pairing (3), all within 1.4% of the
period. The record buffer's inputs no longer appear among them.
