Fifth pass: scan inputs, power grid over the SRAMs, hold margin, routing
=========================================================================

Every layout here was made outside the checkout with 4 threads, as CI runs, and each was judged at global route
before it was routed. The runs are named R0 to R5 below. Flow figures come from the stage logs and
``make routed-check``, sign-off figures from ``signoff run --only slack`` (with ``ir`` or ``power`` where a row
says so) on the finished layout.

* R0 rebuilt commit 7148ab3, the flow of the fourth pass. Its routing stages read the constraints of 49c1611,
  which no longer give the scan inputs a ``fabric_clk`` hold reference, while its chains still began on
  ``fabric_clk`` flops.
* R1 is 49c1611 and d86929f: every chain begins on a ``core_clk`` flop, and the SRAM grid keeps the core's M6
  pitch. The hold margin is still 20 ps.
* R2 is R1's placement and tree with an 8 ps hold margin (d254cb4), from the repair after the tree on.
* R3 adds the west pin spacing of e377218, and R4 gave the placer the derating of global routing (not kept).
* R5 is commit 23d6e9b: R3 with the bus layers, the bounded slot table and the dropped-response rule.

Scan inputs
-----------

The stitch put the ``fabric_clk`` flops at the head of the order, so chain 0 began on ``u_ahb_regs.phase_q[0]``.
Shift mode times every scan input against the mean ``core_clk`` arrival, but the flow's constraints gave this one
a ``fabric_clk`` reference for hold, about 31 ps later, so the flow saw more than 60 ps where sign-off saw
+0.09 ps (run B of `signoff_fourth <signoff_fourth.rst>`_). R0, repaired without that reference but with the old
chains, shows the miss in full::

    fail hold/shift/SS: -0.020449 ns (at least 0), scan_in[0] to u_ahb_regs.phase_q[0]$_SDFFE_PP0P_/SI

The stitch now orders the ``core_clk`` flops first (49c1611). Every chain begins on a ``core_clk`` flop, the last
chain ends on ``fabric_clk`` flops after its lockup latch, and the flow and sign-off time each scan input against
the same clock. R1 passes hold in every mode at every corner, with +18.0 ps worst, at the fast corner in each
mode.

Global-route overflow
---------------------

R0 ended global routing with 35 tracks over the derated capacity (39 before its repair), 25 of them on M6. The
congestion report put 16 edges in one gcell row at y = 188 um across ``u_pairing.g_path[1]`` and
``g_path[2]``, where two write-data nets of the path table cross from one channel to the other and the SRAM
grid's M6 straps, at 2.7 um with their via arrays, leave one track. Five more sat at the pin edge of
``g_path[1]`` (x = 268 um), and the rest between the ingress buffer and the engine row and under the south macro
row.

Three causes were tried at global route on R0's placement:

* M6 derated to 0 cut the overflow to 10 tracks, but a routed trial with M5 to M7 at 0 stopped detailed routing
  at 331 violations, 210 of them on M6 over ``g_path[2]``. The router's own note named the cause: too many wires
  over the blocks, cured by fewer or thinner straps across them. The derating was not the fault.
* The engine row 4 um higher, to widen the gap above the ingress buffer, raised the overflow to 77 tracks, now
  in the gap above the row at x = 274 um. Both gaps are close to full, and the row stays at y = 66 um.
* The SRAM grid's M6 straps at the core's 5.4 um pitch (d86929f). M7 keeps twice the core's density, so the
  macro current still reaches M8. R1 ended with 7 tracks, detailed routing closed with no violation, and static
  IR drop at sign-off rose to 2.18%, within the 3% limit.

The overflow that remains is small and moves between layouts with unrelated changes: 6 tracks in R2, 15 in R3,
20 in R4 and 38 in R5. R5's sits mostly on M4 (28 of 38 edges) under the south macro row, where the ingress
wires leave the pin row, and the rest at the pin edges of the path table and the engine buffers. R4 gave the
placer the derating of global routing, so that its congestion estimate would see the same capacity, and was not
kept, because it placed worse (+6.0 ps) and overflowed more. The overflow stays listed in ``signoff/pending``.
Every layout of this pass routed with no violation except the M6 trial above.

Hold margin
-----------

The routed hold repairs aimed at 20 ps past zero. ``make hold-offset SIGNOFF_OUT=...`` times the routed layout
with the flow's constraints, endpoint by endpoint, and compares each with the worst hold slack that a sign-off run
read for it in any mode and corner. The endpoints that decide the margin are those the repair holds there, so the
figure that counts is the largest offset within 10 ps of the flow's worst:

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints compared
     - Median offset
     - Largest offset, all
     - Endpoints near the margin
     - Largest offset near the margin
   * - R0, margin 20 ps
     - 54,370
     - 0.55 ps
     - 12.61 ps
     - 16,365
     - 5.24 ps
   * - R1, margin 20 ps
     - 53,492
     - 0.51 ps
     - 9.62 ps
     - 11,563
     - 5.98 ps
   * - R2, margin 8 ps
     - 54,835
     - 0.46 ps
     - 10.60 ps
     - 10,828
     - 3.86 ps

The largest offsets overall fall on endpoints with 40 to 60 ps of flow slack (path-table write data and the
BIST controller in bist mode), far from any margin. The margin is now 8 ps: the largest offset near the margin,
6.0 ps, and a guard of 2 ps, which covers the 0.7 ps by which that figure moved between R0 and R1 almost three
times over. R2 confirms it: sign-off reads +9.9 ps of hold, 1.9 ps above the margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1, margin 20 ps
     - R2, margin 8 ps
   * - Hold buffers (tree repair, global route, detailed route, ECO)
     - 38,917 (23,329, 6,462, 4,669, 4,457)
     - 15,909 (6,847, 5,174, 3,206, 682)
   * - Finished cells (``make slvt-share``)
     - 179,118
     - 155,807
   * - Utilization of the core
     - 67.4%
     - 65.3%
   * - SLVT share
     - 20.08%
     - 22.42%
   * - Global-route overflow (tracks)
     - 7
     - 6
   * - Flow setup after the ECO
     - +5.1 ps
     - +10.4 ps
   * - Sign-off setup / hold
     - +9.0 / +18.0 ps
     - +13.8 / +9.9 ps
   * - Sign-off power (``--only power``)
     - 303.44 mW
     - 302.90 mW

Most of the buffers sat on scan links, which run from one flop's output straight into the next one's scan input
and need the whole hold requirement in buffer delay.

Not checked
-----------

R0 to R5 were not run through the whole sign-off. The overflow was not driven to zero, and the remaining edges
were not traced to single nets beyond R0's.
