# Pin file

# South edge, west to east: the reassembly block's output order, then the core clock and reset, then the record
# writer's input order. A range a:b stands for the bits a, a+1 .. b.
set south_pins {
    s_axis_tvalid
    s_axis_tready
    s_axis_tlast
    s_axis_tuser[0:15]
    s_axis_tkeep[0:63]
    s_axis_tdata[0:511]
    core_clk
    core_rst_n
    rec_valid
    rec_ready
    rec_data[0:255]
}

# West edge, south to north
set west_pins {
    scan_en
    test_mode
    scan_in[0:15]
    scan_out[0:15]
    fabric_clk
    fabric_rst_n
    ahb_hsel
    ahb_hready
    ahb_htrans[0:1]
    ahb_hwrite
    ahb_hsize[0:2]
    ahb_hburst[0:2]
    ahb_hprot[0:3]
    ahb_haddr[0:15]
    ahb_hwdata[0:31]
    ahb_hreadyout
    ahb_hresp
    ahb_hrdata[0:31]
}

# Expand the ranges into port names
proc expand_pins {entries} {
    set names {}
    foreach entry $entries {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            lappend names $entry
        }
    }
    return $names
}

# Spread names evenly between two coordinates
proc spread_pins {names from to} {
    set step [expr {double($to - $from) / max(1, [llength $names] - 1)}]
    set places {}
    set index 0
    foreach name $names {
        lappend places $name [expr {$from + $index * $step}]
        incr index
    }
    return $places
}

# Snap a coordinate to a routing track
proc on_track {value offset pitch} {
    expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

# Stop here where only the lists are wanted
if {[info exists pin_lists_only]} {
    return
}

# Place the south edge on M5. The ingress pins span the ingress buffer, so that each lane's 64 data bits run north
# to its own channel. Spread from 14 to 206 um, the data pins sat 40 to 80 um west of their lanes, and their
# wires along the pin row left the gcells under the buffer over their capacity.
set south [expand_pins $south_pins]
set clock [lsearch -exact $south core_clk]
set ingress [lrange $south 0 [expr {$clock - 1}]]
set core [lrange $south $clock [expr {$clock + 1}]]
set records [lrange $south [expr {$clock + 2}] end]
set ingress_from [expr {[[[lindex $lanes 0] getBBox] xMin] / 1000.0}]
set ingress_to [expr {[[[lindex $lanes end] getBBox] xMax] / 1000.0}]
set places [concat \
    [spread_pins $ingress $ingress_from $ingress_to] \
    [spread_pins $core [expr {$ingress_to + 3}] [expr {$ingress_to + 5}]] \
    [spread_pins $records [expr {$ingress_to + 8}] [expr {$::env(DIE_WIDTH) - 12}]]]
foreach {name x} $places {
    set x [on_track $x 0.012 0.048]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.384} -force_to_die_boundary
}

# Place the west edge on M4 and M6 in turn
set west [expand_pins $west_pins]
set index 0
foreach {name y} [spread_pins $west 14 [expr {$::env(DIE_HEIGHT) - 14}]] {
    if {$index % 2 == 0} {
        set y [on_track $y 0.012 0.048]
        place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.384 0.024} -force_to_die_boundary
    } else {
        set y [on_track $y 0.016 0.064]
        place_pin -pin_name $name -layer M6 -location [list 0 $y] -pin_size {0.384 0.032} -force_to_die_boundary
    }
    incr index
}
