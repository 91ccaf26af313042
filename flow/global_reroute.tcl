# Global route of every net from the repaired placement
source flow/common.tcl
open_stage 5_1_repair
set ::clock_tree_built 1
read_constraints
keep_named_cells
set_propagated_clock [all_clocks]

# The layers, derating and buses' layers of the first route
source flow/route_setup.tcl

# Route every net again. The incremental update after the repair routes only the nets that the repair touched,
# around the others, and its new cells at the path-table channel mouths left 18 gcell edges over. The route runs
# in a session of its own, so that no state of the first route and its incremental update carries over, and it
# weighs no net by its slack: timed, it kept critical nets on their shortest ways through crowded gcell edges,
# one track over each. The repair had its timing from the first, timed route, and the routed repairs and the
# ECO time the wires that detailed routing makes from this one.
global_route -congestion_report_file $out/reports/congestion_repair.rpt -allow_congestion -verbose \
    -critical_nets_percentage 0

# Report the stage
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 5_1_global_route
