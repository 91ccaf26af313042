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
repair and the ECO (7bfec8f, a0294e9), and the mutants to the corners run. runs/signoff.csv holds the
figures that it wrote (the sign-off command writes the file; it is committed as written).
