# Layout session set-up
set out $::env(OUT)
file mkdir $out/reports

# Read technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Read the timing corners, both unless the stage names one
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

# Open the previous stage, or link the synthesized netlist
proc open_stage {name} {
    if {[string match *.v $name]} {
        read_verilog $::out/$name
        link_design $::env(RTL_TOP)
    } else {
        read_db $::out/$name.odb
    }
}

# Write a checkpoint as database and DEF
proc save_stage {name} {
    write_db $::out/$name.odb.tmp
    write_def $::out/$name.def
    file rename -force $::out/$name.odb.tmp $::out/$name.odb
}

# Constraints, wire parasitics and cell choices
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(FLOW_SDC)
    }
    read_sdc $sdc
    source $::env(RC_TCL)

    # The kit's wire values leave out M8 and M9, which carry the grid, so they get the extraction rules' values
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_dont_use $::env(DONT_USE)
}

# Keep the BIST select buffers, which the constraints name
proc keep_named_cells {} {
    foreach inst [get_cells -hierarchical *u_mbist?u_sel_buffer_*] {
        set_dont_touch $inst
    }
}

# Extract the routed wires and time with them at every corner
proc extract_routed {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::out/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::out/$name.spef
    }
}

# Clock arrival at a pin at the slow corner, midway between early and late
proc arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
