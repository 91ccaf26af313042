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
