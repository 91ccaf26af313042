Third pass: 420 x 210 um outline, denser grid, three-stage reset synchronizer
=============================================================================

Four layouts were made with ``make all`` outside the checkout, each from synthesis to GDS at ``ENGINES = 3``.
The first three ran with 6 threads and the last with 4, as CI runs. Timing is the flow's own at the slow
corner, per mode on extracted wires (``make routed-check``), unless a row says sign-off.

* **151b41b**: the outline grows from 400 x 200 to 420 x 210 um, because the placement of cfc96d7 filled
  68.9% of the old core. The grid gets M5 straps at 2.7 um, M8 and M9 at 10 um, and M6 and M7 over the
  macros at twice the core's density. The core reset synchronizer gets a third stage of copies, and the
  routed repairs aim at 10 ps of setup slack. Detailed routing stopped once when the routed clock balance
  tried to lengthen the fabric chain past its kept buffers; the fix (347f65d) reran that stage only.
* **347f65d**: the layout's constraints hold every clock-domain crossing to a 70 ps data path, because the
  first layout missed shift-mode hold by 3.5 ps from the core's read-data registers to the AHB read data.
* **29edb97**: the copy channels' first step takes its next two lanes when they are free (the bursts fix)
  and the held-beat age adds both beats before the last compare.
* **0944253**: the ingress port registers load on ``tready_q`` alone, the record port's output stage has a
  fourth entry so that ``rec_ready`` no longer reaches the record buffer's read enable, and the copy
  channel's lane request is chosen field by field.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 151b41b
     - 347f65d
     - 29edb97
     - 0944253
   * - Synthesized cells
     - 120,795
     - 120,795
     - 123,178
     - 119,631
   * - Placed WNS / TNS (ps)
     - -18.9 / -493
     - -19.3 / -161
     - -16.0 / -181
     - -156.3 / -41,624
   * - After the tree and its repair (ps)
     - -5.5 / -85
     - -3.7 / -5
     - -58.4 / -48,001
     - +1.6 / 0
   * - Global-route overflow (tracks, routed check)
     - 80
     - 72
     - 41
     - 45
   * - Routed setup, func / bist (ps)
     - -22.4 / -22.4
     - -8.6 / -8.6
     - -29.3 / -29.3
     - -8.8 / -8.8
   * - Routed TNS, func (ps)
     - -150
     - -9
     - -4,653
     - -144
   * - Routed hold, func / shift (ps)
     - +20.2 / -3.5
     - +20.9 / +13.7
     - +19.4 / +15.6
     - +20.5 / +16.5
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Utilization at placement
     - 62.6% of 86,747 um2
     - 63%
     - 63%
     - 63% (54,310 um2)

The placed figure of 0944253 is worse than the others, but the repair after the clock tree closes it
(``reports`` of that run: "worst slack max 1.64"). In 29edb97 the same repair met a port path from
``rec_ready`` to the record buffer's read enable at -58 ps, judged the target out of reach and took fewer
steps, which left 3,643 endpoints failing. The fourth output-stage entry of 0944253 takes ``rec_ready`` off
that path.

Sign-off on the layout of 151b41b
---------------------------------

``signoff run --only structure,crossings,power,ir,slack,corners,parasitics,electrical,routing,grid,placement,macros``
on the first layout::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    FAIL  crossings    10 of 11 items passed
            fail pending/reset/core_rst_n: nothing fails under the pending row ...: remove the row
    PASS  macros       19 of 19 items passed
            fail setup/func/SS: -0.010795 ns (at least 0), s_axis_tvalid to u_ingress.port_data[326]$_DFFE_PP_/D;
                 15 of 61328 endpoints miss, by 0.05438 ns in all
    PASS  corners      14 of 14 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row smb_extractor:ir: remove the row
    PASS  routing      6 of 6 items passed
    figures: die_area_um2=88200 core_area_um2=86747 power_mw=303.83 setup_slack_ns=-0.010795 hold_slack_ns=0.005667

The reset crossing and the IR drop now pass (1.70% on VDD, 1.40% on VSS, from 5.36% and 6.72%), so both
items left ``signoff/pending``. The setup miss at ``s_axis_tvalid`` led to the ingress change of 0944253.

The project's own BIST-group drop check (``make ir-groups``) reads 2.43% on VDD and 2.48% on VSS at the
default activity on the layout of 347f65d, where it read 6.93% and 7.35% before. Its hot-macro case had to
be raised from 100 mW to 1 W a macro to fail again.

The project's own checks on the routed layout of 0944253 (``make equivalence scan-sim reset-sim slvt-share``
with ``CHECK_STAGE=5_2_route``) pass: the routed netlist is EQUIVALENT to the RTL, all 16 chains flush (1,775
to 1,776 flops, broken chain caught), no control output is unknown after reset (missing reset term caught), and
23.19% of 176,847 cells are SLVT at 67.1% utilization (all-SLVT case caught).

What was not run
----------------

Sign-off's slack, crossings, IR, power, structure and routing checks on the layout of 0944253::

    PASS  structure    7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  power        4 of 4 items passed
    OPEN  slack        52 of 54 items passed
            fail setup/func/SS: -0.007985 ns (at least 0), u_dispatcher.continuation$_SDFFE_PP0P_/QN to
                 u_dispatcher.job_q_header_valid$_DFF_P_/D; 18 of 61878 endpoints miss, by 0.06872 ns in all
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    figures: power_mw=305.24 period_ns=0.709 setup_slack_ns=-0.007985 hold_slack_ns=0.014746
 No whole sign-off run was made in
this pass, so DRC, LVS, gate-level simulation, coverage and the timing audit were last judged on earlier
layouts, and ``runs/signoff.csv`` has no row.
