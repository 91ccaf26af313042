Fourth pass: placement repair to the end, timing ECO, port buffers
==================================================================

The RTL is that of 0944253 throughout. Two layouts were made outside the checkout with 4 threads, as CI
runs, each from the scan-stitched placement of 0944253 on, and the first whole sign-off run was made on the
layout of 0944253 itself. Timing is the flow's own at the slow corner, per mode on extracted wires
(``make routed-check``), unless a row says sign-off.

Causes and fixes
----------------

**Placement.** The setup repair after placement met the dispatcher's deepest paths (``ring_position`` and
``at_start`` into ``header`` and ``state``) at -156 ps, judged the target out of reach after its first steps
and stopped there (RSZ-9960 in the log of 0944253). The tree repair then closed most of it, and the routed
repair left 18 endpoints failing at sign-off. With ``set_opt_config -close_reachable 1 -effort high`` before
that repair (7bfec8f), placement meets the clock at +6.4 ps with a TNS of 0, for 0.6% more cell area.

**Capture flops.** On the routed layout of 0944253, 35 of the 40 failing endpoints ended on LVT scan flops
(``SDFHx1_ASAP7_75t_L``). The scan flops are under ``dont_use`` so that synthesis leaves them to the scan
swap, and the repair therefore never changes their threshold voltage. Swapping the flops at both ends of the
failing paths to SLVT alone took the worst slack from -8.8 to -5.8 ps and the TNS from -144 to -36 ps.

**ECO stage (a0294e9).** ``flow/eco.tcl`` now runs between detailed routing and fill. It swaps the scan flops
at both ends of every path within the 10 ps setup margin to SLVT, repairs setup and hold on the extracted
wires and routes the changed nets again. Fill, GDS, the routed checks, the netlist and equivalence read its
database.

**Port buffers (a231780).** The first whole sign-off run failed ``electrical`` on ``port_buffers``: after the
hold repair of detailed routing, ``fabric_rst_n`` drove three AND gates and two hold buffers directly. The
ECO puts a kept buffer ahead of any input that is left so.

**Power-up beats (f12ccf0).** The whole run failed ``gatesim`` in every run that starts its registers at
random values: the record port offered a beat in the two cycles before the first core reset reached the
output stage, and the record writer took it as an orphan second beat or a record without a request. These
outputs have no defined value before the first reset, so the interface document now says so and the record
writer ignores them until then. The design is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 0944253 (third pass)
     - 0944253 + ECO
     - placement repair + ECO (7bfec8f), port buffer (a231780)
   * - Placed WNS / TNS (ps)
     - -156.3 / -41,624
     - (same placement)
     - +6.4 / 0
   * - After the tree and its repair (ps)
     - +1.6
     -
     - +7.4
   * - Global-route overflow (tracks)
     - 45
     - 45
     - 57
   * - Routed setup before / after the ECO (ps)
     - -8.8 / none
     - -8.8 / +7.5
     - +0.9 / +8.7
   * - Routed hold, func / shift (ps)
     - +20.5 / +16.5
     - +15.2 (flow constraints)
     - +20.1 / +2.4
   * - Router violations
     - 0
     - 0
     - 0
   * - Sign-off setup / hold (ps)
     - -8.0 / +14.7
     - not run
     - +11.0 / +1.7 (before the port buffer)
   * - Utilization placed / routed
     - 63% / 67.1%
     -
     - 63.0% (54,628 um2) / 66.9%
   * - SLVT share of routed cells
     - 23.19%
     -
     - 18.37% of 174,937

The sign-off row of the last layout comes from ``signoff run --only slack`` on the layout before the port
buffer went in; the port buffer sits on ``fabric_rst_n`` alone. Sign-off's worst hold is 1.7 ps at the fast
corner in shift mode, from ``scan_in[0]`` into the first flop of chain 0 (``u_ahb_regs.phase_q[0]``, a
``fabric_clk`` register). The flow's constraints time that input against ``fabric_clk`` for hold, while shift
mode launches it from the mean ``core_clk`` arrival, about 31 ps earlier, so the flow's hold repair sees more
margin there than sign-off does. The margin is positive but thin.

The project's own checks on the last layout (``make equivalence-case scan-sim reset-sim slvt-share
ir-groups``) pass: the routed netlist is EQUIVALENT to the RTL, all 16 chains flush, no control output is
unknown after reset, 18.37% of the cells are SLVT, and each BIST group's drop is 2.07% on VDD and 2.11% on
VSS. Each check again caught its bad case.
