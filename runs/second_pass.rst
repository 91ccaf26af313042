Second pass: pipelined front end and pairing, synchronized core reset, new supply grid
=====================================================================================

This run is ``make all`` at commit ecb74d1 (``BUILD`` outside the checkout, 6 threads), from synthesis to GDS at
400 x 200 um and ``ENGINES = 3``. It is the first layout of the RTL after these changes:

* The front end registers the copy-channel jobs, cuts and copy frontier before the channels, settles event
  boundaries in parallel, keeps copies of the walker pointer and extract position for each part of the beat
  ring, and waits for a message slot instead of skipping an element while a slot is still being copied or
  decoded.
* Pairing spends two cycles in each of four stages, so the 8-way compare has a cycle of its own after the
  pending-table read register. The path-flag lookups start from index registers, and the free-slot scanner keeps
  a second offer ready. The pairing latency goes from 16 to 18 cycles (limit 19).
* ``core_rst_n`` is synchronized on both edges, and ``s_axis_tready`` and ``rec_valid`` are driven from
  registers beside the ports. The BIST compare of each macro is registered in its wrapper, the counters count
  in registered 16-bit halves, and the egress space flag no longer depends on ``rec_ready``.
* The supply grid has M7 straps (0.544 um, 10.8 um pitch) between the M6 and M8 straps, which both run east to
  west and so met only where they overlapped. The SRAM grid joins M5 to M8 layer by layer.
* A soft placement blockage keeps global placement off the first 2.2 um along the south pin row, and global
  routing derates M6 by 0.10 instead of 0.25.

Results
-------

The "before" column is the last layout of the previous RTL and grid (commit 73ab6e9, the run table's "latest"
row). Timing is the flow's own at the slow corner with the merged constraints, and per mode on extracted wires
after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (73ab6e9)
     - After (ecb74d1)
   * - Synthesized cells
     - 118,219
     - 121,759
   * - Placed WNS / TNS, func
     - -161.3 ps / -109.4 ns
     - -124.9 ps / -34.5 ns
   * - WNS after the tree and its repair
     -
     - -69.4 ps
   * - Routed WNS, func / bist
     - -216.5 / -216.5 ps
     - -55.3 / -55.5 ps
   * - Routed TNS, func
     - -237.5 ns
     - -10.4 ns
   * - Hold, every mode
     - +3.5 ps
     - +1.8 ps
   * - Global-route overflow handed to detailed routing
     - 4,246 tracks
     - 57 tracks
   * - Router violations
     - 0
     - 0
   * - Scan chains
     - 16 of 1,617 to 1,618
     - 16 of 1,758 to 1,759
   * - SRAM clock lead over the registers
     - 84 to 92 ps
     - 67.2 to 85.5 ps
   * - SLVT share (``make slvt-share``)
     - 18.45%
     - 22.19% of 177,445 cells
   * - Utilization of the core
     - 71.9%
     - 73.9% of 78,625 um2

The overflow fix was judged on its own first. The same RTL as before, with only the grid, the blockage and the
M6 derating changed, went from 4,246 to 169 tracks of overflow after global routing; with the new RTL it is 57.
Every edge that still exceeds its derated capacity has free tracks, and detailed routing closed with no
violation, but the flow still hands detailed routing a database with overflow, which ``signoff/pending`` lists.

Paths that remain
-----------------

The worst routed paths (``reports/5_2_route_func_setup.txt``)::

    rec_ready -> u_egress.g_bank[3].u_buffer.u_macro/ren_in          -55.31 ps
    u_pairing.g_path[0].u_path.rd_data[181] -> egress record          -46.38 ps
    u_dispatcher.ring_position[0][3][0] -> dispatcher header          -42.77 ps

The first is the record buffer's read enable, which still follows ``rec_ready`` within the cycle (the
read-ahead counts this cycle's pop), and whose macro is clocked about 85 ps before the registers. Reading ahead
from registers alone needs a fourth entry in the output stage. The second is the path-table read into the
record, and the third the beat-ring select of the dispatcher. These need RTL changes and a further layout.

The ECO stage (``make eco``) on this routed database changed nothing measurable: -55.48 ps before and -55.47 ps
after its repair, because the worst paths are logic depth, not drive. The sign-off of this layout uses the
finished database, not the ECO's.

Record buffer clock
-------------------

The sign-off of this layout (`signoff_second <signoff_second.rst>`_) put the worst paths at the record buffer's
inputs. Every SRAM was clocked 77 to 85 ps ahead of the registers, which the macros' read paths need, but the
record buffer's read data goes to the wrapper's own register with 449 ps to spare, while its read enable follows
``rec_ready`` and its write data comes from the path table. The clock tree stage now delays the record buffer's
clock pins, one leaf net at a time, until they lead by ``EGRESS_CLOCK_LEAD_PS`` (40 ps, with 5 ps of tolerance),
and the routed clock balance leaves them out of the lead it aims at for the other SRAMs. The same RTL and
placement (commit cfc96d7, run in a folder of its own) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ecb74d1
     - cfc96d7
   * - Record buffer clock lead
     - 76.8 to 81.3 ps
     - 28.0 to 29.2 ps
   * - WNS after the tree and its repair
     - -69.4 ps
     - -36.5 ps
   * - Routed WNS / TNS, func
     - -55.3 ps / -10.4 ns
     - -8.5 ps / -0.60 ns
   * - Routed WNS, bist
     - -55.5 ps
     - -6.5 ps
   * - Hold, func and bist / shift
     - +1.8 ps
     - +20.1 ps / +9.7 ps
   * - Global-route overflow
     - 57 tracks
     - 62 tracks

The lead came out below the aimed 40 ps because each buffer adds about 16 ps, and the loop stops only inside
the tolerance. Hold stays positive in every mode, the record buffer's inputs included.

Supply grid and IR drop
-----------------------

``make ir-groups`` charges each BIST group's macros with the specification's estimates and reports the worst
static drop of each rail at the slow corner (0.63 V). The grid before this change dropped 118% on VDD and 150% on
VSS with the default activity, and 23.4% on VDD at a toggle rate of 0.0144, so it could not carry the block's
current at all. With the M7 straps:

.. list-table::
   :header-rows: 1

   * - Activity of the logic
     - Logic power
     - Worst drop, groups A, B, C (VDD / VSS)
   * - Default activity
     - 276 mW
     - 4.89% / 4.53% (fails the 3% limit)
   * - 0.0144 toggles a cycle (``IR_ACTIVITY=0.0144``), the mean of the testbench's BIST run on the netlist
     - 72 mW
     - 2.19% / 2.44% (passes)

The toggle rate of 0.0144 is an estimate: it is the mean over the nets of one BIST run on the previous routed netlist, whose activity file matched only 10,044 pins when read back, and that run itself ended with a record-count miss in its traffic part. The drop at each group's own macros is a few millivolts. The worst spots are logic hot spots, so the figure
follows the activity that is assumed for the logic, and the default activity is not what the logic does during
a BIST run. The sign-off command's own ``ir`` check, which takes its activity from the workload run on the final
netlist, is the judge of the functional case.

Not checked in this run
-----------------------

The deck's DRC of the new grid and the sign-off timing were run by the sign-off command separately (see
`signoff_second <signoff_second.rst>`_). Coverage, mutants and gate-level simulation were not run on this
layout.
