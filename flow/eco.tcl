# Timing ECO on the routed database
source flow/common.tcl
open_stage 6_final
set ::clock_tree_built 1
read_constraints
keep_named_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set block [ord::get_db_block]

# Time the routed wires
extract_routed 6_final
report_worst_slack -max
report_worst_slack -min

# Note the wiring, to find what the repair disturbs
source flow/reroute.tcl
note_wiring

# Apply the edits in eco/ in name order, then repair on the extracted wires and legalize without the fillers
remove_fillers
global_route -start_incremental
foreach edit [lsort [glob -nocomplain eco/*.tcl]] {
    puts "eco: $edit"
    source $edit
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement

# Route the disturbed nets again
reroute_changes $out/reports/eco_drc.rpt

# Fill again and close
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_routed 7_eco
report_worst_slack -max
report_worst_slack -min
save_stage 7_eco
