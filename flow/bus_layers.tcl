# Cross-die bus layers

# Buses of the cross-die table that go on the upper pair. A bus starts at the outputs of the cells that from
# names and ends at the inputs of the cells that to names, and its nets are all nets on the paths between,
# repeaters and logic included. bits is the table's width at ENGINES = 3, counted at the end that count names,
# less the bits that have no load in the netlist (unused).
set bus_table {
    command_links {
        name   "Engine command links to the lookup register"
        from   {g_engine*.u_engine.command_valid* g_engine*.u_engine.command_kind* g_engine*.u_engine.command_tag*
                g_engine*.u_engine.command_data* u_pairing.u_arbiter.held_q*}
        to     {u_pairing.u_arbiter.* g_engine*.u_engine.*}
        count  from
        bits   801
        unused 0
        layers M6-M7
    }
    path_write {
        name   "Pending compare to the path table (slot, FileId and path)"
        from   {u_pairing.c_slot_q* u_pairing.c_fileid_q* u_pairing.path_low_q* u_pairing.path_high_q*}
        to     {u_pairing.g_path*.u_path.u_macro}
        count  from
        bits   521
        unused 0
        layers M6-M7
    }
    record {
        name   "Record build to the egress buffer"
        from   {u_pairing.*}
        to     {u_egress.g_bank*.u_buffer.u_macro}
        count  to
        bits   258
        unused 3
        layers M6-M7
    }
    bist_path {
        name   "BIST controller to the farthest group (path table)"
        from   {u_mbist.a_* u_mbist.u_sel_buffer_a}
        to     {u_pairing.g_path*.u_path.*}
        count  from
        bits   14
        unused 0
        layers M6-M7
    }
}

# The record bus counts 255 bits at the buffer. record_data[255] has no load, because the buffer stores
# record_first in that bit, and record_data[249:248] are zero in both beats, so their buffer pins are tied.
# record_valid reaches all four banks as one write enable.

# Nets whose pins span less than this stay with the router, since on M4 their wire takes a few picoseconds.
# With 20 um, 1,845 nets held to the upper pair crowded the pairing logic between the engine row and the path
# table with via stacks, and the detailed route left 326 violations there.
set bus_min_span 50.0

# Scan inputs of the flops, which belong to the chains and to no bus
set bus_scan_pins {SI SE}

# Instances whose names match any of the patterns
proc bus_instances {patterns} {
    if {![info exists ::bus_names]} {
        set ::bus_insts [[ord::get_db_block] getInsts]
        set ::bus_names [lmap inst $::bus_insts {$inst getName}]
    }
    set indices {}
    foreach pattern $patterns {
        lappend indices {*}[lsearch -all -glob $::bus_names $pattern]
    }
    lmap index [lsort -integer -unique $indices] {lindex $::bus_insts $index}
}

# A path ends at a register, latch, clock gate or macro
proc bus_stops_at {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock]}
}

proc bus_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets of one bus, with the pins at both ends: a dict of nets (name to dbNet), starts and ends (lists of
# dbITerm). The nets are walked forward from the start pins to the first register or macro, and then back
# from the end pins that the to patterns name, so that only nets on a path between the two ends remain.
proc bus_find {bus} {
    set from [dict get $::bus_table $bus from]
    set to [dict get $::bus_table $bus to]

    # Walk forward from the start pins
    set starts {}
    set reached {}
    set queue {}
    foreach inst [bus_instances $from] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            lappend starts $iterm
            if {![dict exists $reached [$net getName]]} {
                dict set reached [$net getName] $net
                lappend queue $net
            }
        }
    }
    set candidates {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set inst [$iterm getInst]
            if {[bus_stops_at $inst]} {
                if {[[$iterm getMTerm] getName] ni $::bus_scan_pins} {
                    lappend candidates $iterm
                }
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $reached [$next getName]]} {
                    dict set reached [$next getName] $next
                    lappend queue $next
                }
            }
        }
    }

    # Keep the end pins on the named cells, then walk back from them over the nets reached
    set ends {}
    foreach iterm $candidates {
        set name [[$iterm getInst] getName]
        foreach pattern $to {
            if {[string match $pattern $name]} {
                lappend ends $iterm
                break
            }
        }
    }
    set nets {}
    set queue [lmap iterm $ends {$iterm getNet}]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        set name [$net getName]
        if {[dict exists $nets $name] || ![dict exists $reached $name]} {
            continue
        }
        dict set nets $name $net
        set driver [bus_driver $net]
        if {$driver eq "NULL" || [bus_stops_at [$driver getInst]]} {
            continue
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }

    # Drop the start and end pins off the kept nets
    set starts [lmap iterm $starts {expr {[dict exists $nets [[$iterm getNet] getName]] ? $iterm : [continue]}}]
    set ends [lmap iterm $ends {expr {[dict exists $nets [[$iterm getNet] getName]] ? $iterm : [continue]}}]
    dict create nets $nets starts $starts ends $ends
}

# Nets of a bus that take its layers: those that span at least bus_min_span between their pins and reach no
# SRAM pin. A net into an SRAM keeps the router's layers, because it has to drop onto an M4 pin at the
# densest edges of the die. Held to M6 and M7, the nets into the path table left 701 router violations over
# its macros, and a write-data net into it (45 fF, 256 ps of slew at the pin) missed setup by 36 ps.
proc bus_routed_nets {found} {
    set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set routed {}
    dict for {name net} [dict get $found nets] {
        set box [$net getTermBBox]
        if {([$box dx] + [$box dy]) / $um < $::bus_min_span} {
            continue
        }
        set macro 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro 1
                break
            }
        }
        if {!$macro} {
            lappend routed $net
        }
    }
    return $routed
}

# Buffers and inverters, through which a stage runs on
set bus_repeaters {}
proc bus_is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::bus_repeaters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set ::bus_repeaters $master \
            [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    dict get $::bus_repeaters $master
}

# Output net of a cell that belongs to the bus, or NULL
proc bus_output_net {inst nets} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $nets [$net getName]]} {
            return $net
        }
    }
    return NULL
}

# Stages of a bus, as the bus report counts them: a dict from every bus driver that is no repeater to the pins
# that it reaches through repeaters alone. An end pin is a pin of the table's end cells or an input of a cell
# that drives the bus further, so branches that leave the bus and the scan inputs stay out.
proc bus_stages {found} {
    set nets [dict get $found nets]

    # Begin at the driver ahead of a start cell that is a repeater (the BIST select buffers)
    foreach iterm [dict get $found starts] {
        set inst [$iterm getInst]
        while {[bus_is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL" || [bus_driver $net] eq "NULL"} {
                break
            }
            dict set nets [$net getName] $net
            set inst [[bus_driver $net] getInst]
        }
    }

    set ends {}
    foreach iterm [dict get $found ends] {
        dict set ends $iterm 1
    }
    set stages {}
    dict for {name net} $nets {
        set driver [bus_driver $net]
        if {$driver eq "NULL" || [bus_is_repeater [$driver getInst]]} {
            continue
        }
        set loads {}
        set queue [list $net]
        for {set index 0} {$index < [llength $queue]} {incr index} {
            foreach iterm [[lindex $queue $index] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set next [bus_output_net $inst $nets]
                if {[bus_is_repeater $inst]} {
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                } elseif {[dict exists $ends $iterm] || ($next ne "NULL" && ![bus_stops_at $inst])} {
                    lappend loads $iterm
                }
            }
        }
        if {[llength $loads] > 0} {
            dict set stages $driver $loads
        }
    }
    return $stages
}

# Bits of a bus: one a start pin, or one a net that reaches the end pins, counted ahead of its repeaters. A repair
# that splits the loads of one end net over two buffers then adds no bit.
proc bus_bits {bus found} {
    if {[dict get $::bus_table $bus count] eq "from"} {
        return [llength [dict get $found starts]]
    }
    set names {}
    foreach iterm [dict get $found ends] {
        set net [$iterm getNet]
        set driver [bus_driver $net]
        while {$driver ne "NULL" && [bus_is_repeater [$driver getInst]]} {
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set net [$input getNet]
            set driver [bus_driver $net]
        }
        dict set names [$net getName] 1
    }
    dict size $names
}

# Find every bus and hold its width to the table; a pattern that finds nothing or a width that differs stops
# the run, since the bus would otherwise lose its layers without a word
proc bus_find_all {} {
    set all {}
    set wrong 0
    foreach bus [dict keys $::bus_table] {
        foreach side {from to} {
            foreach pattern [dict get $::bus_table $bus $side] {
                if {[llength [bus_instances [list $pattern]]] == 0} {
                    puts "bus $bus: $side pattern $pattern finds no cell"
                    incr wrong
                }
            }
        }
        set found [bus_find $bus]
        set bits [bus_bits $bus $found]
        set expected [expr {[dict get $::bus_table $bus bits] - [dict get $::bus_table $bus unused]}]
        puts [format "bus %-14s %4d bits (table %d), %5d nets, %4d of them on %s" $bus $bits \
            $expected [dict size [dict get $found nets]] [llength [bus_routed_nets $found]] \
            [dict get $::bus_table $bus layers]]
        if {$bits != $expected} {
            puts "bus $bus: $bits bits found, $expected expected"
            incr wrong
        }
        dict set all $bus $found
    }
    if {$wrong > 0} {
        error "bus table: $wrong patterns or widths do not match the netlist"
    }
    return $all
}
