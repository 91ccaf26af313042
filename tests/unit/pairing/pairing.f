tests/unit/pairing/pairing_tb.sv
rtl/pairing.sv
rtl/pairing_arbiter.sv
rtl/pairing_order.sv
rtl/pairing_path_flags.sv
rtl/ram_1p_256x128.sv
rtl/ram_1p_256x256.sv
rtl/clock_gate.sv
models/fakeram_256x128.v
models/fakeram7_256x256.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
