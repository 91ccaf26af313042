# Timing report of one mode
set stage $::env(STAGE)
set mode $::env(MODE)
# Time placed stages at the slow corner with ideal clocks on estimated wires, and routed stages at both
# corners with the built tree on extracted wires
set placed [string match 3_* $stage]
set corners [expr {$placed ? "slow" : "slow fast"}]
source flow/common.tcl
open_stage $stage
if {$placed} {
    read_constraints constraints/$mode.sdc
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    extract_routed ${stage}_$mode
}

# Summarize setup and hold, then list the worst paths and the electrical misses
proc reported {command} {
    with_output_to_variable text {eval $command}
    lindex $text end
}
set wns [reported {report_worst_slack -max}]
set tns [reported {report_tns}]
set hold [expr {$placed ? 0.0 : [reported {report_worst_slack -min}]}]
set summary [open $out/reports/${stage}_$mode.summary w]
puts $summary [format "%-16s %-6s setup wns %8.1f ps  tns %10.1f ps  hold wns %7.1f ps" $stage $mode $wns $tns $hold]
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out/reports/${stage}_${mode}_setup.txt
if {!$placed} {
    report_checks -path_delay min -group_path_count 10 > $out/reports/${stage}_${mode}_hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_${mode}_electrical.txt
puts [format "%s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $stage $mode $wns $tns $hold]
