tests/unit/sync_resolution.sv
tests/unit/ahb_regs_tb.sv
rtl/ahb_regs.sv
rtl/sync_2ff.sv
