# Incremental reroute procedures

# Note every net's pins and every cell's place
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
proc note_wiring {} {
    set ::wired_pins {}
    foreach net [[ord::get_db_block] getNets] {
        dict set ::wired_pins [$net getName] [net_pins $net]
    }
    set ::wired_places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::wired_places [$inst getName] [$inst getLocation]
    }
}

# Unroute every net whose pins changed or moved since note_wiring, and route them again
proc reroute_changes {drc_report} {
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::wired_places $name] || [dict get $::wired_places $name] ne [$inst getLocation]} {
            dict set moved $name 1
        }
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $::wired_pins $name] || [dict get $::wired_pins $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "reroute: [dict size $moved] cells placed anew, $unrouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer $::env(SIGNAL_LAYER_MIN) \
        -top_routing_layer $::env(SIGNAL_LAYER_MAX)
}

# Route the nets at the router's violations again, with every net that has a pin within a margin of them
# The router's own rounds keep the wires around a knot and can end on it. Taking out the wires of all nets
# that reach the knot's box gives the global and detailed routers a free start there.
proc reroute_violations {drc_report margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set source [open $drc_report]
    set text [read $source]
    close $source
    set boxes [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text]
    if {[llength $boxes] == 0} {
        return 0
    }

    # Collect the nets named by the violations and the nets with a pin near them
    set nets {}
    foreach name [regexp -all -inline {net:(\S+)} $text] {
        if {[string match net:* $name]} {
            continue
        }
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    set areas {}
    foreach {all x0 y0 x1 y1} $boxes {
        lappend areas [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
            [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    }
    set near [lindex $areas 0]
    foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        set near [list [expr {min([lindex $near 0], $ax0)}] [expr {min([lindex $near 1], $ay0)}] \
            [expr {max([lindex $near 2], $ax1)}] [expr {max([lindex $near 3], $ay1)}]]
    }
    lassign $near nx0 ny0 nx1 ny1
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $nx0 || [$box xMin] > $nx1 || [$box yMax] < $ny0 || [$box yMin] > $ny1} {
            continue
        }
        foreach area $areas {
            lassign $area ax0 ay0 ax1 ay1
            if {[$box xMax] < $ax0 || [$box xMin] > $ax1 || [$box yMax] < $ay0 || [$box yMin] > $ay1} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                if {[[$inst getMaster] isBlock]} {
                    # Take only the macro pins that lie in the area
                    set pin_box [$iterm getBBox]
                    if {[$pin_box xMax] < $ax0 || [$pin_box xMin] > $ax1 || [$pin_box yMax] < $ay0 || [$pin_box yMin] > $ay1} {
                        continue
                    }
                }
                dict set nets [$net getName] $net
            }
        }
    }

    # Take out their wires and route them again
    global_route -start_incremental
    set unrouted 0
    dict for {name net} $nets {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    puts "reroute: [expr {[llength $boxes] / 5}] violations, $unrouted nets to route again within $margin um of them"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer $::env(SIGNAL_LAYER_MIN) \
        -top_routing_layer $::env(SIGNAL_LAYER_MAX) -verbose 1
    return 1
}
