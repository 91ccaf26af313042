tests/unit/ram_wrappers_tb.sv
rtl/ram_2p_128x64.sv
rtl/ram_2p_64x64.sv
rtl/ram_1p_256x128.sv
rtl/ram_1p_256x256.sv
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
models/fakeram_256x128.v
models/fakeram7_256x256.v
