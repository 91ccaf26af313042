# Layout picture
set out $::env(OUT)
set stage $::env(STAGE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Read the stage back from DEF, since the layout tool draws no pictures and its database is not readable here
read_def $out/$stage.def

# Name each macro by its unit and index
proc macro_label {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {u_pairing\.g_way\[(\d+)\]} $name -> index]} {
        return "pending|$index"
    } elseif {[regexp {u_pairing\.g_path\[(\d+)\]} $name -> index]} {
        return "path|$index"
    } elseif {[regexp {u_framer\.g_bank\[(\d+)\]} $name -> index]} {
        return "context|$index"
    } elseif {[regexp {u_ingress\.g_lane\[(\d+)\]} $name -> index]} {
        return "ingress|$index"
    } elseif {[regexp {g_engine\[(\d+)\]\.u_engine\.u_buffer_(hi|lo)} $name -> index half]} {
        return "engine|$index $half"
    } elseif {[regexp {u_egress\.g_bank\[(\d+)\]} $name -> index]} {
        return "egress|$index"
    }
    return ""
}

# Label every macro at its centre
set block [ord::get_db_block]
set units [$block getDefUnits]
set labels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    lappend labels [list $x $y [macro_label [$inst getName]]]
}
puts "picture: [llength $labels] macros labelled"

# Draw cells, macros and pins, and leave out the wires, which cover the floorplan
set image $out/reports/$stage.png
set script {
    gui::set_display_controls Nets/Power visible false
    gui::set_display_controls Nets/Ground visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls Instances/* visible true
    gui::set_display_controls Misc/Instances/Names visible false
}
foreach label $labels {
    lassign $label x y text
    lassign [split $text |] unit index
    append script [list gui::add_label $x [expr {$y + 2.0}] $unit center black 7] "\n"
    append script [list gui::add_label $x [expr {$y - 2.0}] $index center black 7] "\n"
}
append script [list save_image -resolution 0.25 $image] "\n"
gui::show $script false
puts "picture: wrote $image"
