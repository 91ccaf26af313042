# Hand-off views of one corner
set corner $::env(CORNER)
set corners [list $corner]
source flow/common.tcl
open_stage 6_final
file mkdir $out/views

# Constraints of the functional mode without port drivers, with the built tree
set ::clock_tree_built 1
set ::sdc_without_drivers 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
extract_routed views_$corner
file copy -force $out/views_$corner.spef $out/views/smb_extractor_$corner.spef

# Timing model of the corner
write_timing_model -library_name smb_extractor_$corner $out/views/smb_extractor_$corner.lib

# Corner-independent views, written once with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/smb_extractor.lef
    write_verilog $out/views/smb_extractor.v
    write_sdc -no_timestamp $out/views/smb_extractor.sdc
}
puts "views of the $corner corner written"
