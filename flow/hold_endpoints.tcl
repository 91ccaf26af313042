# Hold slack of every endpoint near the margin
set stage $::env(STAGE)
set mode $::env(MODE)
set corners {slow fast}
source flow/common.tcl
open_stage $stage
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
extract_routed ${stage}_hold_$mode

# Write one line per endpoint: its worst hold slack over both corners, in the library's unit (ps)
set table [open $out/reports/${stage}_${mode}_hold_endpoints.tsv w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(HOLD_LIST_PS)] {
    puts $table [format "%s\t%.2f" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
    incr count
}
close $table
puts "hold endpoints: $count of $mode within $::env(HOLD_LIST_PS) ps written"
