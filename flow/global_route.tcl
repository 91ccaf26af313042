# Global route
source flow/common.tcl
open_stage 4_2_repair
set ::clock_tree_built 1
read_constraints
keep_named_cells
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and clocks from M4 up, leaving M8 and M9 to the grid
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) 0.25

# M6 takes less derating: with 0.25 every edge over its adjusted capacity still had free tracks, and
# detailed routing routed all of them with no violation
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)

# Keep the cross-die buses on the layers of their delay budget
source flow/bus_layers.tcl
source $::env(NET_LAYERS_HOOK)
global_route -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose

# Repair timing on the routed wire estimates and route the changes
estimate_parasitics -global_routing
global_route -start_incremental
source $::env(BUS_BUDGET_HOOK)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
global_route -end_incremental

# Save the repaired placement; the next stage routes every net again from it
save_stage 5_1_repair
