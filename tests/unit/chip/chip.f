tb/smb_message.sv
tb/smb_model.sv
tb/smb_traffic.sv
tb/ahb_master.sv
tb/axis_driver.sv
tb/record_writer.sv
tb/smb_extractor_tb.sv
rtl/ahb_regs.sv
rtl/clock_gate.sv
rtl/dispatcher.sv
rtl/egress.sv
rtl/engine_slot_queue.sv
rtl/extract_engine.sv
rtl/framer.sv
rtl/front_beat_ring.sv
rtl/front_copy_channel.sv
rtl/front_header_extract.sv
rtl/front_lane_arbiter.sv
rtl/front_slot_table.sv
rtl/ingress.sv
rtl/mbist.sv
rtl/pairing.sv
rtl/pairing_arbiter.sv
rtl/pairing_order.sv
rtl/pairing_path_flags.sv
rtl/ram_1p_256x128.sv
rtl/ram_1p_256x256.sv
rtl/ram_2p_128x64.sv
rtl/ram_2p_64x64.sv
rtl/reset_sync.sv
rtl/smb_extractor.sv
rtl/sync_2ff.sv
models/fakeram7_256x256.v
models/fakeram_256x128.v
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
