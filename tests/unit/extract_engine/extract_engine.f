tests/unit/extract_engine/extract_engine_tb.sv
rtl/extract_engine.sv
rtl/engine_slot_queue.sv
rtl/ram_2p_64x64.sv
rtl/clock_gate.sv
models/fakeregfile_64x64.v
