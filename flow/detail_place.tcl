# Detailed placement and timing repair
set corners slow
source flow/common.tcl
open_stage 3_2_scan_stitch
read_constraints
keep_named_cells
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)

# Buffer the ports, then repair slew, capacitance and fanout, which also builds the scan_en tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize and repair setup on the placed netlist. Without close_reachable the repair judged the dispatcher's
# deepest paths out of reach after its first steps and stopped at -156 ps; the setting stays in the database for
# the later repairs.
detailed_placement
estimate_parasitics -placement
set_opt_config -close_reachable 1 -effort high
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage 3_3_place
