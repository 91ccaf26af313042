# Hand-off views of one corner
set corner $::env(CORNER)
set corners [list $corner]
source flow/common.tcl
open_stage 6_final
set views $out/views
file mkdir $views

# Read the functional constraints without port drivers, with the built tree
# The chip level times its own drivers into the ports, and the model would count a driver of the SDC into
# every arc.
set ::clock_tree_built 1
set ::sdc_without_drivers 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
extract_routed views_$corner
file copy -force $out/views_$corner.spef $views/smb_extractor_$corner.spef

# Write the timing model of the corner
write_timing_model -library_name smb_extractor_$corner $views/smb_extractor_$corner.lib
puts "views: wrote the $corner timing model"

# Corner-independent views come from the slow session
if {$corner eq "slow"} {
    # Write the netlists, without physical-only cells for timing and simulation, and with every cell and its
    # supplies for LVS
    set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
    write_verilog -remove_cells $physical $views/smb_extractor.v
    write_verilog -include_pwr_gnd $views/smb_extractor_lvs.v

    # Write the abstract
    write_abstract_lef -bloat_occupied_layers $out/views_abstract.lef

    # Keep the obstructions on the signal layers alone
    # The abstract blocks every layer that the block uses, M8 and M9 too, where the block's own straps are its
    # supply pins. The chip's grid lands on those pins, so only M1 to M7 stay obstructed.
    set obstructed {M1 M2 M3 M4 M5 M6 M7}
    set source [open $out/views_abstract.lef]
    set target [open $views/smb_extractor.lef w]
    set in_obs 0
    set keep 1
    while {[gets $source line] >= 0} {
        regexp {^\s*(\S*)\s*(\S*)} $line -> word layer
        if {$word eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $word eq "END"} {
            set in_obs 0
            set keep 1
        } elseif {$in_obs && $word eq "LAYER"} {
            set keep [expr {$layer in $obstructed}]
        }
        if {!$in_obs || $keep || $word eq "OBS"} {
            puts $target $line
        }
    }
    close $source
    close $target
    puts "views: wrote the abstract with obstructions on $obstructed"
}
