# Global placement
set corners slow
source flow/common.tcl
open_stage 2_3_scan_swap
read_constraints
keep_named_cells
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)

# Place for timing and routability, with the scan flops already in
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Report the stage
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_1_global_place
