# Hand-off constraints of one mode
set mode $::env(MODE)
source flow/common.tcl
open_stage 6_final
set views $out/views

# Read the routed wires ahead of the constraints
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they
# are read, so the arrivals must already include the wires.
foreach corner $corners {
    read_spef -corner $corner $views/smb_extractor_$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints as plain commands on the flat design
write_sdc -no_timestamp -map_hpins $out/views_$mode.sdc

# Name the port driver by its cell alone
# The writer ties the driver to the slow library, which a timer of the fast corner does not load.
set file [open $out/views_$mode.sdc]
set text [read $file]
close $file
set file [open $views/smb_extractor_$mode.sdc w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $file
puts "views: wrote the $mode constraints"
