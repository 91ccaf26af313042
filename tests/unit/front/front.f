tests/unit/front/front_tb.sv
rtl/ingress.sv
rtl/framer.sv
rtl/dispatcher.sv
rtl/front_beat_ring.sv
rtl/front_header_extract.sv
rtl/front_slot_table.sv
rtl/front_copy_channel.sv
rtl/front_lane_arbiter.sv
rtl/ram_2p_128x64.sv
rtl/ram_1p_256x128.sv
models/fakeregfile_128x64.v
models/fakeram_256x128.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
