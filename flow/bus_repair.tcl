# Repair of the cross-die bus stages over their budget on the routed database

# The repairs before routing fix a stage's cells while its wires are estimated, and a hold repair there can put
# buffers on a stage that the routed clock tree no longer needs. The BIST bus's longest stage (u_mbist.a_expect
# to the compare register of the fourth path group, 197 um) kept three hold buffers (70 ps at the slow corner)
# with 108 ps of hold slack left at the fast one, and an INVx1 that drove 9.7 fF took 79 ps; the stage limit of
# the global-route repair took out neither. This step reads each over-budget stage on the extracted wires, takes
# out its hold buffers where the stage's hold slack keeps the hold margin without them, and then sizes up the
# slowest repeater of the stage, one drive step at a time, until the stage meets its budget less a guard for the
# reroute. When no repeater is left to size it sizes up the scan flop that drives the stage, and a stage with
# neither left is reported and passed over, so the other stages of the bus are still repaired.

# Drive steps of the repeaters that the sizing may take, weakest first
set bus_repair_steps {
    INV {1 2 3 4 5 6 8}
    BUF {2 3 4 5 6f 8 10}
}

# Guard for the wires that the reroute changes, in ps
set bus_repair_guard_ps 15.0

# Pins of a path's points from first to last, both included
proc bus_repair_points {path first last} {
    set inside 0
    set points {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin eq $first} {
            set inside 1
        }
        if {$inside} {
            lappend points [list $pin [get_property $point arrival]]
        }
        if {$pin eq $last} {
            break
        }
    }
    return $points
}

# The next stronger master of a repeater in the same threshold voltage, or an empty string
proc bus_repair_stronger {master} {
    if {![regexp {^(INV|BUF)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive flavor]} {
        return ""
    }
    set steps [dict get $::bus_repair_steps $kind]
    set index [lsearch -exact $steps $drive]
    if {$index < 0} {
        set index [lsearch -exact $steps [string trimright $drive f]]
    }
    if {$index < 0 || $index + 1 >= [llength $steps]} {
        return ""
    }
    set stronger ${kind}x[lindex $steps [expr {$index + 1}]]_ASAP7_75t_$flavor
    if {[llength [get_lib_cells -quiet */$stronger]] == 0} {
        return ""
    }
    return $stronger
}

# Worst hold slack of the paths through a pin
proc bus_repair_hold_slack {pin} {
    set paths [find_timing_paths -path_delay min -through $pin]
    if {[llength $paths] == 0} {
        return 1e9
    }
    get_property [lindex $paths 0] slack
}

# The next stronger scan flop of the same threshold voltage, or an empty string
proc bus_repair_stronger_register {master} {
    if {![regexp {^SDFHx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive flavor]} {
        return ""
    }
    set stronger SDFHx[expr {$drive + 1}]_ASAP7_75t_$flavor
    if {[llength [get_lib_cells -quiet */$stronger]] == 0} {
        return ""
    }
    return $stronger
}

# Repair every over-budget stage of every bus; returns the number of cells removed and resized
proc bus_repair_stages {budget_ps hold_margin_ps} {
    set target [expr {$budget_ps - $::bus_repair_guard_ps}]
    set all [bus_find_all]
    set removed 0
    set resized 0
    foreach bus [dict keys $::bus_table] {
        set given_up {}
        set found [dict get $all $bus]
        set starts [lmap iterm [dict get $found starts] {sta::db_to_sta_pin $iterm}]
        set ends [lmap iterm [dict get $found ends] {sta::db_to_sta_pin $iterm}]
        for {set round 0} {$round < 80} {incr round} {
            set paths [find_timing_paths -path_delay max -through $starts -to $ends \
                -group_path_count [llength $ends] -endpoint_path_count 1]
            set worst {-1.0 {} {} {}}
            foreach path $paths {
                set stage [bus_longest_stage $path]
                if {[lindex $stage 2] ne "" && [dict exists $given_up [get_full_name [lindex $stage 2]]]} {
                    continue
                }
                if {[lindex $stage 0] > [lindex $worst 0]} {
                    set worst [concat $stage [list $path]]
                }
            }
            lassign $worst delay first last path
            if {$first eq "" || $delay <= $target} {
                puts [format "bus repair: %s longest stage %.1f ps, target %.1f ps" $bus $delay $target]
                break
            }
            set points [bus_repair_points $path $first $last]
            puts [format "bus repair: %s stage %s to %s, %.1f ps over %d pins" $bus [get_full_name $first] \
                [get_full_name $last] $delay [llength $points]]

            # Hold buffers on the stage, and their delay at the slow corner
            set holds {}
            set hold_delays {}
            set hold_delay 0.0
            set previous {}
            foreach point $points {
                lassign $point pin arrival
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[get_property $pin direction] eq "output" && [string match hold* $name] && $previous ne ""} {
                    lappend holds $name
                    lappend hold_delays [expr {$arrival - $previous}]
                    set hold_delay [expr {$hold_delay + $arrival - $previous}]
                }
                set previous $arrival
            }

            # Take out as many hold buffers as the hold slack through them allows, keeping the hold margin and
            # the guard. Their delay counts at the slow corner, which is more than they give at the fast one.
            if {[llength $holds] > 0} {
                set slack [bus_repair_hold_slack [get_pins [lindex $holds end]/Y]]
                set out {}
                set out_delay 0.0
                foreach name $holds buffer_delay $hold_delays {
                    if {$slack - $out_delay - $buffer_delay < $hold_margin_ps + $::bus_repair_guard_ps} {
                        break
                    }
                    lappend out $name
                    set out_delay [expr {$out_delay + $buffer_delay}]
                }
                if {[llength $out] > 0} {
                    puts [format "bus repair: %s removes %s (%.1f ps slow), hold slack %.1f ps" $bus \
                        [join $out " "] $out_delay $slack]
                    remove_buffers {*}$out
                    incr removed [llength $out]
                    continue
                }
                puts [format "bus repair: %s keeps %s, hold slack %.1f ps against %.1f ps" $bus \
                    [join $holds " "] $slack $hold_delay]
            }

            # Size up the repeater of the greatest delay that can take a stronger drive
            set arcs {}
            set input_arrival {}
            foreach point $points {
                lassign $point pin arrival
                if {[get_property $pin direction] eq "input"} {
                    set input_arrival $arrival
                } elseif {$input_arrival ne "" && [bus_pin_is_repeater $pin]} {
                    lappend arcs [list [expr {$arrival - $input_arrival}] [get_cells -of_objects $pin]]
                }
            }
            set done 0
            foreach arc [lsort -real -decreasing -index 0 $arcs] {
                lassign $arc arc_delay cell
                set master [get_property [get_lib_cells -of_objects $cell] name]
                set stronger [bus_repair_stronger $master]
                if {$stronger ne "" && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
                    puts [format "bus repair: %s sizes %s from %s to %s (%.1f ps)" $bus [get_full_name $cell] \
                        $master $stronger $arc_delay]
                    replace_cell $cell $stronger
                    # A new master has new pin shapes, so the incremental reroute must take the cell's nets as
                    # moved, although the cell keeps its place
                    if {[info exists ::wired_places]} {
                        dict set ::wired_places [get_full_name $cell] resized
                    }
                    incr resized
                    set done 1
                    break
                }
            }
            if {$done} {
                continue
            }

            # Size up the scan flop that drives the stage, since its weak output slows every repeater behind it.
            # A flop of a larger drive keeps its pins and its place in the scan chain.
            set register [get_cells -of_objects $first]
            set master [get_property [get_lib_cells -of_objects $register] name]
            set stronger [bus_repair_stronger_register $master]
            if {$stronger ne "" && ![[sta::sta_to_db_inst $register] isDoNotTouch]} {
                puts [format "bus repair: %s sizes register %s from %s to %s" $bus [get_full_name $register] \
                    $master $stronger]
                replace_cell $register $stronger
                if {[info exists ::wired_places]} {
                    dict set ::wired_places [get_full_name $register] resized
                }
                incr resized
                continue
            }

            # Leave the stage and go on with the next one over the target
            puts [format "bus repair: %s stage at %.1f ps has no repeater or register left to size" $bus $delay]
            dict set given_up [get_full_name $last] 1
        }
    }
    puts "bus repair: $removed hold buffers removed, $resized repeaters sized up"
    return [expr {$removed + $resized}]
}
