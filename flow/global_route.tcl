# Global route
source flow/common.tcl
open_stage 4_2_repair
set ::clock_tree_built 1
read_constraints
keep_named_cells
set_propagated_clock [all_clocks]

# Layers, derating and the buses' layers
source flow/route_setup.tcl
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
