# smb_extractor sign-off
include = "signoff/smb_extractor.limits.toml"
design = "design.json"

# The timing audit of every endpoint across two asynchronous clocks takes over an hour at this size
patience = 3

# The build folder; a run outside the checkout gives its own with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/smb_extractor/1_synth.v"
def = "$build/smb_extractor/6_final.def"
gds = "$build/smb_extractor/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the specification's limits leave open, as the constraints set them: the AHB budget for
# fabric_rst_n, which is released synchronously to fabric_clk, the scan ports outside shift mode, and the
# functional ports and core_rst_n in shift mode
[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# SRAMs with the project's own models, since the kit's have missing or wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches 16 chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from fabric_clk to core_clk"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "s_axis_tuser[12]", "s_axis_tuser[13]", "s_axis_tuser[14]", "s_axis_tuser[15]"]
reason = "the AHB burst and protection signals and the reserved bits of s_axis_tuser are ignored, as the interface document states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on htrans[1] (NONSEQ or SEQ), and bit 0 tells only SEQ from NONSEQ, so BUSY is answered as IDLE"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous core reset, taken on both edges by the two-flop synchronizer u_core_reset, whose third stage has one copy for the core and one beside each of s_axis_tready and rec_valid"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode takes the core reset straight from its pin, and the tester drives it as a timed input in shift mode"

[[crossing]]
scheme = "other"
from = ["u_ahb_regs.*"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "every chain starts on core_clk, so the last one ends on a fabric_clk flop that drives scan_out[15]; the tester reads scan_out only in shift mode, where both clocks come from one source and the path is timed, and in func and bist the port carries no data. The entry stands ahead of the AHB entries so that it takes every path into scan_out"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.acknowledge_q*", "u_ahb_regs.core_ready_q*", "u_ahb_regs.bist_code_q*"]
reason = "core status levels into the fabric domain through two-flop synchronizers; the three bits of bist_code_q form a code in which every change of BIST state moves one bit, so STATUS shows the state before or after a change whatever the skew between them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_q*"]
reason = "the AHB request level into the core domain, acknowledged back through u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.index_q", "u_ahb_regs.write_q", "u_ahb_regs.write_bit_q", "u_ahb_regs.write_age_q"]
reason = "fields of a core register access, held from before the request rises until its acknowledge; the core reads them only while the synchronized request from u_request_sync is high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.read_data_q"]
reason = "core read data, held from the core's serve until hrdata takes it on the synchronized acknowledge from u_acknowledge_sync"

# Power of each accessed macro, the specification's estimates
[power]
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeregfile_128x64 = 0.6
macro_mw.fakeregfile_64x64 = 0.6
