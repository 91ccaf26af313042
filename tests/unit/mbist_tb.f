tests/unit/mbist_tb.sv
rtl/mbist.sv
rtl/clock_gate.sv
rtl/ram_2p_128x64.sv
rtl/ram_2p_64x64.sv
rtl/ram_1p_256x128.sv
rtl/ram_1p_256x256.sv
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
models/fakeram_256x128.v
models/fakeram7_256x256.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
