First whole sign-off run
========================

``signoff run -j 4 signoff/smb_extractor.toml`` ran every check on the finished layout of commit bfc8fba (the RTL
and flow of 73ab6e9, routed in CI's trial of that commit and finished with ``make gds``), from a clean clone of
that commit with ``-D build`` pointing at the layout. It took about four hours with 4 cores, most of it in the
timing audit of the constraints, and it is the run that ``signoff/pending`` was first written against. The
verdict was FAIL. The RTL and the layout have changed since (`second_pass <second_pass.rst>`_), so the figures
below describe the earlier design, and `signoff_second <signoff_second.rst>`_ repeats the layout and timing
groups on the new one.

::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    FAIL  structure    6 of 7 items passed
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0],
                 ahb_hburst[1], ahb_hburst[2], ahb_hprot[0], ahb_hprot[1] and 7 more
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    FAIL  crossings    5 of 8 items passed
            fail unlisted/func: 2285 crossings with no [[crossing]] entry: u_ahb_regs.index_q[4] (fabric_clk) to
                 u_ahb_regs.slot_age[7] (core_clk), u_ahb_regs.read_data_q[9] (core_clk) to u_ahb_regs.hrdata[9] ...
            fail reset/core_rst_n: core_rst_n reaches u_mbist.u_clock_gate.u_icg.ENA, which is no flip-flop ...
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    ERROR power        the workload test=workload,seed=1 fails on the final netlist
    ERROR ir           the workload test=workload,seed=1 fails on the final netlist
    OPEN  bench        11 of 14 items passed
    ERROR coverage     run test=workload,seed=1 of smb_extractor_tb does not pass
    ERROR mutants      with no mutant on, run test=workload,seed=1 does not pass on the RTL as Yosys reads it:
                       BENCH FAIL 214 errors, first: s_axis_tready fell in 5 cycles of the workload
    PASS  macros       19 of 19 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        62 of 66 items passed
            fail setup/func/SS: -0.21036 ns, u_dispatcher.continuation to
                 u_dispatcher.g_channel[2].u_channel.queue[1][7]; 2506 of 56816 endpoints miss
            fail output_setup/func/SS: -0.056079 ns, core_rst_n to rec_valid
    PASS  corners      14 of 14 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  gatesim      14 of 20 items passed (workload, bist and bursts, on the synthesized and the final netlist)
    FAIL  drc          3 of 6 items passed
            fail rule/M6.W.2: 37 of 'Max. vertical width of M6 : 640nm'
            fail rule/M7.W.2: 19 of 'Max. horizontal width of M7 : 640nm'
            fail rule/V6.S.1-2-3: 3636 of 'Min. spacing between V6 : 45nm' (in the grid's via arrays)

Findings and what followed
--------------------------

* **Structure.** ``ahb_hburst`` and ``ahb_hprot`` are ignored, as the interface document says, and the reserved
  bits of ``s_axis_tuser`` are never read. They need an ``[[allow]]`` entry with that reason, which has not been
  added yet because the run names only five of the twelve inputs.
* **Crossings.** The held data of the AHB core-register handshake had no entry. They are now listed as
  qualified crossings, and the second run passes them. The core reset failed because its asserting edge reached
  flop inputs and a clock-gate enable without a synchronizer. The synchronized core reset (rule B of the second
  review) cures that, and the second run shows the next fault in its place.
* **Power, IR, coverage, mutants.** All four need the workload run to pass, which it did not (one stall cycle).
  It passes on the new RTL. The mutant check also found that the RTL as Yosys reads it loses the paths of
  CREATE records in the workload run (``received CREATE ... fid 0, length 0`` where a path was expected), which
  is not explained yet.
* **Gate-level simulation.** The synthesized and the final netlist fail exactly the runs that fail on the RTL,
  at every seed and from all ones, so the netlists behave like the RTL.
* **DRC.** The violations are in the supply grid's via stacks from M5 and M6 to M8, which left M6 and M7 pads as
  tall as an M8 strap and V6 cuts 34 nm apart. The grid now has M7 straps, joins each layer only to the next,
  and spaces the V6 and V7 cuts (commits 2f609e3 and the SRAM-grid commit after it).
* **Slack.** As in the earlier subset run. The RTL changes of the second pass address the front-end and pairing
  paths, and the synchronized reset removes ``core_rst_n`` to ``rec_valid``.

Not judged in this record: the checks that the timing audit feeds (clocks, sdc, constrained, exceptions), whose
results are added below when the run ended, and levels, goals, faults and record, which this configuration
does not use.
