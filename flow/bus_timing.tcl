# Stages of timing paths through the cross-die buses

# Repeaters by timing pin
proc bus_pin_is_repeater {pin} {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    expr {[llength $cell] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Split a timing path into stages at every cell that is no repeater, and give the stage of the greatest wire
# delay as a list of delay, first pin and last pin
proc bus_longest_stage {path} {
    set best {-1.0 {} {}}
    set first {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            if {$first eq "" || ![bus_pin_is_repeater $pin]} {
                set first $pin
                set start $arrival
            }
            continue
        }
        if {$first ne "" && ![bus_pin_is_repeater $pin]} {
            set delay [expr {$arrival - $start}]
            if {$delay > [lindex $best 0]} {
                set best [list $delay $first $pin]
            }
            set first {}
        }
    }
    return $best
}
