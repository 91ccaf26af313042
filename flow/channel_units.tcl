# Cells and nets of a window, by unit
set corners slow
source flow/common.tcl
open_stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $::env(WINDOW) wx0 wy0 wx1 wy1
foreach v {wx0 wy0 wx1 wy1} { set $v [expr {int([set $v] * $dbu)}] }

# Unit of a named cell, from its hierarchical name
proc name_unit {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^g_engine\[(\d+)\]} $name -> e]} { return "engine$e" }
    if {[regexp {^u_pairing\.g_close} $name]} { return "pairing.close" }
    if {[regexp {^u_pairing\.g_path} $name]} { return "pairing.path" }
    if {[regexp {^u_pairing\.g_way} $name]} { return "pairing.pending" }
    if {[regexp {^u_pairing\.([a-z]+)_} $name -> s]} { return "pairing.$s" }
    if {[regexp {^u_pairing} $name]} { return "pairing" }
    if {[regexp {^u_dispatcher\.([a-z_]+)(\[\d+\])?} $name -> s index]} { return "dispatcher.$s$index" }
    if {[regexp {^(u_[a-z_]+)} $name -> u]} { return [string range $u 2 end] }
    return ""
}

# Unit of any cell: its name, else a vote of the named cells up to three nets away
proc cell_unit {inst} {
    global unit_cache
    set key [$inst getId]
    if {[info exists unit_cache($key)]} { return $unit_cache($key) }
    set unit [name_unit [$inst getName]]
    if {$unit eq ""} {
        array set votes {}
        set frontier [list $inst]
        set seen [dict create $key 1]
        for {set depth 0} {$depth < 3 && [array size votes] == 0} {incr depth} {
            set next {}
            foreach cell $frontier {
                foreach iterm [$cell getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
                    if {[llength [$net getITerms]] > 40} { continue }
                    foreach other [$net getITerms] {
                        set o [$other getInst]
                        set id [$o getId]
                        if {[dict exists $seen $id]} { continue }
                        dict set seen $id 1
                        set u [name_unit [$o getName]]
                        if {$u ne ""} { incr votes($u) } else { lappend next $o }
                    }
                }
            }
            set frontier $next
        }
        set best ""
        set most 0
        foreach {u n} [array get votes] { if {$n > $most} { set best $u; set most $n } }
        set unit [expr {$best eq "" ? "unknown" : "~$best"}]
    }
    set unit_cache($key) $unit
    return $unit
}

# Cell area of the window by unit
array set area {}
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx < $wx0 || $cx > $wx1 || $cy < $wy0 || $cy > $wy1} { continue }
    set a [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set u [string trimleft [cell_unit $inst] ~]
    set area($u) [expr {[info exists area($u)] ? $area($u) + $a : $a}]
    set total [expr {$total + $a}]
}
set window_area [expr {double($wx1 - $wx0) * ($wy1 - $wy0) / $dbu / $dbu}]
puts [format "WINDOW %s: cells %.1f um2 of %.1f (%.0f%%)" $::env(WINDOW) $total $window_area [expr {100 * $total / $window_area}]]
set rows {}
foreach u [array names area] { lappend rows [list $area($u) $u] }
foreach r [lsort -real -decreasing -index 0 $rows] {
    puts [format "  AREA %-22s %7.1f um2" [lindex $r 1] [lindex $r 0]]
}

# Nets with a pin in the window: the units at their far ends
array set ends {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx < $wx0 || $cx > $wx1 || $cy < $wy0 || $cy > $wy1} { continue }
    if {[[$inst getMaster] getType] ne "CORE"} { continue }
    set here [string trimleft [cell_unit $inst] ~]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        set far {}
        foreach other [$net getITerms] {
            set o [$other getInst]
            set b [$o getBBox]
            set ox [expr {([$b xMin] + [$b xMax]) / 2}]
            set oy [expr {([$b yMin] + [$b yMax]) / 2}]
            if {$ox >= $wx0 && $ox <= $wx1 && $oy >= $wy0 && $oy <= $wy1} { continue }
            set side [expr {$ox < $wx0 ? "W" : ($ox > $wx1 ? "E" : ($oy < $wy0 ? "S" : "N"))}]
            lappend far "[string trimleft [cell_unit $o] ~]/$side"
        }
        foreach f [lsort -unique $far] {
            set k "$here -> $f"
            incr ends($k)
        }
    }
}
set rows {}
foreach k [array names ends] { lappend rows [list $ends($k) $k] }
foreach r [lrange [lsort -integer -decreasing -index 0 $rows] 0 39] {
    puts [format "  NET %5d  %s" [lindex $r 0] [lindex $r 1]]
}
