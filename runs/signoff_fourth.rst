Whole sign-off runs of the fourth pass
======================================

Two whole runs of ``signoff run signoff/smb_extractor.toml --record -j 8`` were made from clean checkouts
beside the shared lock, each on a layout built outside the checkout with 4 threads.

Run A: layout of 0944253, checkout f6aefa6
------------------------------------------

The RTL of the freeze and the layout of the third pass, before the placement repair and the ECO. The run took
10,680 s::

    PASS  lock         2 of 2 items passed
    PASS  size, design, placement, structure, bench (15 of 15), grid, crossings (10 of 10)
    PASS  coverage     3 of 3 items passed         (lines 99.108 %, branches 98.169 %)
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=workload,seed=1: fails from seed2, seed3, ones: BENCH FAIL 1 errors,
                 first: 1 second beats had no first beat
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fabric_rst_n
    OPEN  slack        52 of 54 items passed
            fail setup/func/SS: -0.007985 ns (at least 0), u_dispatcher.continuation$_SDFFE_PP0P_/QN to
                 u_dispatcher.job_q_header_valid$_DFF_P_/D; 18 of 61878 endpoints miss, by 0.06872 ns in all
    PASS  parasitics, corners, rtl, power (305.24 mW), macros, ir
    PASS  drc          3 of 3 items passed
            note: the deck ran on 177 of the die's 882 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed      (all modules 17 of 30, bar 26)
    PASS  routing, exceptions, clocks (24 of 24), constrained (26 of 26), sdc (33 of 33), goals (4 of 4)
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row smb_extractor:record: remove the row
    SIGNOFF FAIL smb_extractor (not signed off): 24 passed; failed: gatesim, electrical, record;
                 open: mutants, slack

The deck DRC passes on the new grid, where the first whole run had failed M6.W.2, M7.W.2 and V6.S.1-2-3.
Each miss led to a change of the fourth pass (`fourth_pass <fourth_pass.rst>`_): the gate-level runs to the
record writer's power-up rule (f12ccf0), the port buffer to the ECO stage (a231780), the slack to the placement
repair and the ECO (7bfec8f, a0294e9), and the mutants to the corners run. Its figures stood in
runs/signoff.csv until run B's replaced them.

Run B: final layout, checkout 6e9a984
-------------------------------------

The layout with the placement repair, the ECO and the port buffer (flow of a231780, RTL of the freeze), and
the testbench with the corners run and the power-up rule. The run took 11,352 s::

    PASS  lock, size, design, placement, structure, grid, bench (16 of 16), coverage, crossings (10 of 10)
    PASS  equiv, rtl, lvs
    PASS  gatesim      24 of 24 items passed
    PASS  macros, power (302.19 mW), electrical (19 of 19), parasitics
    PASS  slack        54 of 54 items passed
    PASS  corners, ir, drc (3 of 3)
    PASS  mutants      2 of 2 items passed
    PASS  exceptions, clocks (24 of 24), constrained (26 of 26), sdc (33 of 33), routing (6 of 6), goals (4 of 4)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.196e+05 die_area_um2=88200 core_area_um2=86747 cell_area_um2=24995
             power_mw=302.19 period_ns=0.709 setup_slack_ns=0.01041 hold_slack_ns=9.4e-05 ...
    SIGNOFF PASS smb_extractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv now holds the figures of this run, as the sign-off command wrote them.

Worst slack per mode and corner (ns), from the run's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +0.0104
     - +0.0348
     - +0.0276
     - +0.0162
   * - shift
     - +2.0835
     - +0.0110
     - +0.0036
     - +0.0001

Setup is met by 10.4 ps. Hold is met everywhere, but by only 0.09 ps at the fast corner in shift mode, on
``scan_in[0]`` into ``u_ahb_regs.phase_q[0]``, the first flop of chain 0 and a ``fabric_clk`` register. On the
layout before the port buffer the same path had 1.7 ps; the ECO's second detailed route moved its wires. The
flow's constraints time that input against ``fabric_clk`` for hold, while shift mode launches it from the mean
``core_clk`` arrival about 31 ps earlier, so the flow's hold repair does not aim at this path. The margin is
listed as open in the README.

The testbench changed after this checkout (0b8a0a2: four more checks in the corners run). Those commits
were judged by ``signoff run --only design,bench,mutants`` (bench 16 of 16, mutants 27 of 30 and 19 of 20,
unchanged bench figures, runs/mutants.rst), not by a whole run.
