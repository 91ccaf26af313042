tests/unit/extract_engine/extract_engine_tb.sv
rtl/extract_engine.sv
rtl/ram_2p_64x64.sv
rtl/clock_gate.sv
models/fakeregfile_64x64.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
