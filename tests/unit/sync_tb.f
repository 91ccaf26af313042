tests/unit/sync_tb.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
