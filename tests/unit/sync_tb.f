tests/unit/sync_tb.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/ingress.sv
rtl/egress.sv
rtl/ram_2p_128x64.sv
rtl/ram_2p_64x64.sv
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
