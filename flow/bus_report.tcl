# Cross-die bus layers and delays
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_3_eco"}]
set corners slow
source flow/common.tcl
source flow/bus_layers.tcl
source flow/bus_timing.tcl
if {![file exists $out/$stage.odb]} {
    puts "FAIL  bus_layers  no database $out/$stage.odb"
    exit 1
}
open_stage $stage
set ::clock_tree_built 1
read_constraints
keep_named_cells
set_propagated_clock [all_clocks]
extract_routed ${stage}_bus
puts "bus report: read $stage.odb, extracted at the slow corner"

# Each stage of a bus gives its wire a quarter of the core period
set bus_budget_ps 177.0

# A test case may change the table or the budget before the checks
if {[info exists ::env(BUS_CASE)] && $::env(BUS_CASE) ne ""} {
    puts "case: $::env(BUS_CASE)"
    source $::env(BUS_CASE)
}

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set layers {M1 M2 M3 M4 M5 M6 M7}

# Routed length of one net by layer, in um
proc net_length {net} {
    set length [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $length
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr length [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    dict map {layer value} $length {expr {$value / $::um}}
}

# Sum of lengths by layer
proc add_lengths {total length} {
    dict for {layer value} $length {
        dict set total $layer [expr {[dict exists $total $layer] ? [dict get $total $layer] + $value : $value}]
    }
    return $total
}

# Share of a length on a layer range such as M6-M7
proc range_share {length range} {
    lassign [split $range -] low high
    set low [lsearch $::layers $low]
    set high [lsearch $::layers $high]
    set inside 0.0
    set all 0.0
    dict for {layer value} $length {
        set index [lsearch $::layers $layer]
        if {$index >= $low && $index <= $high} {
            set inside [expr {$inside + $value}]
        }
        set all [expr {$all + $value}]
    }
    expr {$all > 0.0 ? 100.0 * $inside / $all : 0.0}
}

# Layers that hold a tenth of a length or more, longest first
proc main_layers {length} {
    set all [tcl::mathop::+ 0.0 {*}[dict values $length]]
    set main [lsort -real -decreasing -stride 2 -index 1 $length]
    set names [lmap {layer value} $main {expr {$value >= 0.1 * $all ? $layer : [continue]}}]
    join $names ,
}

# Nets from one pin through repeaters to another
proc stage_nets {first last} {
    set nets {}
    set pin $first
    while {1} {
        set net [get_nets -of_objects $pin]
        lappend nets $net
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[lsearch -exact $loads $last] >= 0} {
            return $nets
        }
        set next {}
        foreach load $loads {
            if {[bus_pin_is_repeater $load]} {
                set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
                lappend next $output
            }
        }
        if {[llength $next] == 0} {
            return $nets
        }
        # Follow the repeater whose fan-out reaches the last pin
        set pin [lindex $next 0]
        foreach output $next {
            if {[reaches $output $last]} {
                set pin $output
                break
            }
        }
    }
}

proc reaches {pin last} {
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[lsearch -exact $loads $last] >= 0} {
        return 1
    }
    foreach load $loads {
        if {[bus_pin_is_repeater $load]} {
            set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
            if {[reaches $output $last]} {
                return 1
            }
        }
    }
    return 0
}

# Measure every bus
set rows {}
set failed 0
if {[catch {bus_find_all} all]} {
    puts "FAIL  bus_layers  $all"
    exit 1
}
foreach bus [dict keys $bus_table] {
    set found [dict get $all $bus]
    set range [dict get $bus_table $bus layers]

    # Length by layer of the nets that carry the bus layers
    set length [dict create]
    set routed [bus_routed_nets $found]
    foreach net $routed {
        set length [add_lengths $length [net_length $net]]
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $length]]
    set share [range_share $length $range]

    # Worst path into every end pin, and its stage of the greatest wire delay
    set starts [lmap iterm [dict get $found starts] {sta::db_to_sta_pin $iterm}]
    set ends [lmap iterm [dict get $found ends] {sta::db_to_sta_pin $iterm}]
    set paths [find_timing_paths -path_delay max -through $starts -to $ends -group_path_count [llength $ends] \
        -endpoint_path_count 1]
    set longest {-1.0 {} {}}
    foreach path $paths {
        set candidate [bus_longest_stage $path]
        if {[lindex $candidate 0] > [lindex $longest 0]} {
            set longest $candidate
        }
    }
    lassign $longest delay first last
    if {$first eq ""} {
        puts "FAIL  bus_layers  $bus: no timed path from its start pins to its end pins"
        incr failed
        continue
    }
    set stage_length [dict create]
    set stage_nets [stage_nets $first $last]
    foreach net $stage_nets {
        set stage_length [add_lengths $stage_length [net_length [sta::sta_to_db_net $net]]]
    }
    set stage_total [tcl::mathop::+ 0.0 {*}[dict values $stage_length]]
    puts [format "bus %s: %d paths, longest stage %s to %s through %d repeaters, %.1f ps over %.1f um" $bus \
        [llength $paths] [get_full_name $first] [get_full_name $last] [expr {[llength $stage_nets] - 1}] $delay \
        $stage_total]

    # Judge the stage against the budget and the length against the layer range
    set verdict PASS
    if {$delay > $bus_budget_ps} {
        puts [format "FAIL  bus_layers  %s: longest stage %.1f ps, over the budget of %.0f ps" $bus $delay $bus_budget_ps]
        set verdict FAIL
    }
    if {$share <= 50.0} {
        puts [format "FAIL  bus_layers  %s: %.1f%% of %.0f um on %s" $bus $share $total $range]
        set verdict FAIL
    }
    if {$verdict eq "FAIL"} {
        incr failed
    }
    set by_layer [join [lmap layer $layers {
        expr {[dict exists $length $layer] ? [format "%s %.0f" $layer [dict get $length $layer]] : [continue]}
    }] ", "]
    lappend rows [list $bus [dict get $bus_table $bus name] $range [llength $routed] $total $share $by_layer \
        $stage_total [main_layers $stage_length] [expr {[llength $stage_nets] - 1}] $delay $verdict]
}

# Write the table
set report [open $out/reports/bus_layers.txt w]
puts $report "Cross-die buses of $stage at the slow corner with the 5% late derate, stage budget [format %.0f $bus_budget_ps] ps"
puts $report "Length is that of the nets that take the bus layers; a stage runs from a driver through repeaters to a load."
puts $report ""
puts $report [format "%-14s %-6s %5s %9s %6s   %-12s %8s %9s %8s  %s" Bus Range Nets "Length um" "In range" \
    "Stage layers" "Stage um" Repeaters "Delay ps" Result]
foreach row $rows {
    lassign $row bus name range nets total share by_layer stage_total stage_layers repeaters delay verdict
    puts $report [format "%-14s %-6s %5d %9.0f %7.1f%%   %-12s %8.1f %9d %8.1f  %s" $bus $range $nets $total $share \
        $stage_layers $stage_total $repeaters $delay $verdict]
}
puts $report ""
foreach row $rows {
    lassign $row bus name range nets total share by_layer
    puts $report "$bus: $name"
    puts $report "    $by_layer"
}
close $report
puts "bus report: wrote $out/reports/bus_layers.txt"

if {$failed > 0} {
    puts "FAIL  bus_layers  $failed of [dict size $bus_table] buses"
    exit 1
}
puts "PASS  bus_layers  [dict size $bus_table] buses within [format %.0f $bus_budget_ps] ps a stage and on their layers"
