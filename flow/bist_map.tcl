# BIST macro map
set corners slow
source flow/common.tcl
open_stage 6_final
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# Follow a net's loads through gates up to the next registers or macros
# Returns the instances whose data input (not scan input) or macro input the cone reaches.
proc cone_ends {net} {
    set ends {}
    set seen {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set further {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    lappend ends $inst
                } elseif {[$master isSequential]} {
                    if {$pin eq "D"} {
                        lappend ends $inst
                    }
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $further
    }
    return [lsort -unique $ends]
}

# Find each group's macros from its select buffer
array set group_of {}
foreach group {a b c} {
    set buffer [$block findInst u_mbist.u_sel_buffer_$group]
    if {$buffer eq "NULL"} {
        error "no select buffer u_mbist.u_sel_buffer_$group"
    }
    foreach inst [cone_ends [[$buffer findITerm Y] getNet]] {
        if {[[$inst getMaster] isBlock]} {
            lappend group_of([$inst getName]) [string toupper $group]
        }
    }
}

# Find each macro's result bit from its wrapper's compare register
# The wrapper's fail flag reaches exactly one bit of the controller's fail register, which is the macro's pass
# bit once BIST is done.
set macros {}
array set flags {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[regexp {^(.*)\.bist_fail\$} [$inst getName] -> wrapper]} {
        lappend flags($wrapper) $inst
    }
}
set rows {}
foreach inst $macros {
    set name [$inst getName]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    if {![info exists flags($wrapper)] || [llength $flags($wrapper)] != 1} {
        error "$name: no single compare register in $wrapper"
    }
    set output [lindex [lmap iterm [[lindex $flags($wrapper) 0] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set bits {}
    foreach end [cone_ends [$output getNet]] {
        if {[regexp {^u_mbist\.fail_q\[(\d+)\]} [string map {\\ ""} [$end getName]] -> bit]} {
            lappend bits $bit
        }
    }
    set groups [expr {[info exists group_of($name)] ? [lsort -unique $group_of($name)] : {}}]
    if {[llength $bits] != 1 || [llength $groups] != 1} {
        error "$name: result bits {$bits}, groups {$groups}"
    }
    set bit [lindex $bits 0]
    set register [format 0x%04X [expr {0x0108 + 4 * ($bit / 32)}]]
    lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] {
        expr {$value / $um}
    }] x0 y0 x1 y1
    lappend rows [list $bit [string map {\\ ""} $name] [[$inst getMaster] getName] $groups $register [expr {$bit % 32}] $x0 $y0 $x1 $y1 [$inst getOrient]]
}

# Write the map in result-bit order
file mkdir $out/views
set file [open $out/views/smb_extractor_bist_map.csv w]
puts $file "macro,instance,master,group,register,bit,x0_um,y0_um,x1_um,y1_um,orientation"
foreach row [lsort -integer -index 0 $rows] {
    lassign $row bit name master group register register_bit x0 y0 x1 y1 orient
    puts $file [format "%d,%s,%s,%s,%s,%d,%.3f,%.3f,%.3f,%.3f,%s" $bit $name $master $group $register $register_bit \
        $x0 $y0 $x1 $y1 $orient]
}
close $file
puts "bist map: [llength $rows] macros written to $out/views/smb_extractor_bist_map.csv"
