# Timing repair after the clock tree
source flow/common.tcl
open_stage 4_1_cts

# Read the constraints again with the tree in place, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
keep_named_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at both corners
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
save_stage 4_2_repair
