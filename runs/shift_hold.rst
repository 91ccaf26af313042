Shift-mode hold
===============

The first layout missed hold in shift mode by 59.5 ps on paths that the layout's merged constraints did not
time: the removal check of ``core_rst_n`` at ``u_core_reset`` (shift mode drives the reset pin as a timed
input, 0 ps minimum), and ``scan_in[0]`` into the ``fabric_clk`` registers that begin chain 0.

Fix
---

The layout's constraints (``constraints/flow.sdc``) now keep the 709 ps bound on ``core_rst_n`` and add its
0 ps minimum input delay, and give the scan inputs a second minimum delay against ``fabric_clk``, so that hold
repair sees both. The routed run that followed still missed by 15.1 ps, on three paths into synchronizer first
stages in ``u_ahb_regs``::

    Startpoint: u_ahb_regs.bist_done_q$_DFF_P_
    Endpoint: u_ahb_regs.u_bist_done_sync.stage1_q$_DFF_P_
             -15.10   slack (VIOLATED)

In shift mode both clocks come from one source and every crossing is timed, but a first stage takes no part
in a chain and its second stage resolves any arrival, so the shift-mode constraints leave the hold check into
``*stage1_q*/D`` out, with that reason written above the exception.

.. list-table::
   :header-rows: 1

   * - Routed hold at both corners (ps)
     - first_layout
     - layout constraints
     - synchronizer exception
   * - func and bist
     - 1.5
     - 4.9
     - 6.8
   * - shift
     - -59.5
     - -15.1
     - 6.8

Each column is a routed run of its own, and the RTL changed between them. Setup stayed where the RTL's own
paths put it (-207.0 and -171.0 ps routed in the functional mode).
