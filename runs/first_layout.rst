First layout at full size
=========================

The RTL with ``ENGINES = 3`` went from synthesis through detailed routing in one pass of ``make route``
(34 macros, 25,667 scan flops in 16 chains of 1,604 to 1,605 with one lockup latch, five flops left plain).
The router closed with no violation. Timing did not close, and the run showed one miss that the layout's own
constraints hid.

Placed setup
------------

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and the specification's
uncertainties::

    3_3_place        func   setup wns   -172.5 ps  tns  -104319.1 ps
    3_3_place        bist   setup wns   -172.5 ps  tns  -103659.2 ps

Three groups of paths fail, none of them of the layout's making:

* Inside the dispatcher, ``walker_beat`` and ``at_start`` reach the copy channels' queues and the header
  registers through about 30 levels of logic (-172.5 ps).
* The pending-table read into ``u_pairing.b_entry_q`` takes the registered SRAM data through the 8-way compare
  in one cycle (-160.6 ps).
* ``core_rst_n`` reaches the gate behind ``s_axis_tready`` at the end of the core reset's fan-out tree,
  -83.6 ps against the 709 ps bound less the 280 ps output budget. The gate needs a copy of the synchronized
  reset of its own, near the port.

These stand in ``signoff/pending`` under ``smb_extractor:slack``.

Clock tree
----------

The SRAM branch and the register tree came out as planned. The post-route step found the SRAMs 84.6 ps ahead
of the registers' mean arrival on extracted wires and changed no delay buffer::

    post-route: SRAM lead 84.6 ps, +0 core and +0 fabric delay buffers
    post-route: core registers at 319.2 ps, SRAM clock pins at 234.6 ps, fabric registers at 324.7 ps

Shift-mode hold
---------------

Routed hold met in the functional and BIST modes (1.5 ps) and missed by 59.5 ps in shift mode. The layout
times one merged set of constraints, in which ``core_rst_n`` has no hold check and the scan inputs are timed
against ``core_clk`` alone, so the removal check at the reset synchronizer and the hold of chain 0's first
flops, which are on ``fabric_clk``, were never repaired. `shift_hold <shift_hold.rst>`_ has the fix.

Not checked in this run: the sign-off command's timing, layout and deck groups, and the equivalence of the
routed netlist with the RTL.
