tests/unit/egress/egress_tb.sv
rtl/egress.sv
rtl/reset_sync.sv
rtl/ram_2p_64x64.sv
models/fakeregfile_64x64.v
