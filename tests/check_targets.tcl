# Floorplan and scan targets
set corners slow
source flow/common.tcl
source flow/scan_common.tcl
open_stage 3_3_place

# A test case may damage the design in memory before the checks
if {[info exists ::env(TARGET_CASE)] && $::env(TARGET_CASE) ne ""} {
    puts "case: $::env(TARGET_CASE)"
    source $::env(TARGET_CASE)
}

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# Misses that signoff/pending lists stay open without failing the run
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        lappend pending [lindex $line 0]
    }
    close $file
}
set failed 0
set passed 0
set open 0
proc judge {key ok figure} {
    if {$ok} {
        puts "PASS  $key  $figure"
        incr ::passed
    } elseif {"targets.$key" in $::pending} {
        puts "OPEN  $key  $figure"
        incr ::open
    } else {
        puts "FAIL  $key  $figure"
        incr ::failed
    }
}
proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::um}}
}

# Utilization of cells, taps and macros over the core, 63% within two points
set core [box_um [$block getCoreArea]]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $um / $um}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        lappend cells $inst
    }
    set used [expr {$used + $area}]
}
set utilization [expr {100.0 * $used / $core_area}]
judge utilization [expr {abs($utilization - 63.0) <= 2.0}] [format "%.1f%% of %.0f um2" $utilization $core_area]

# Macro count, 28 + 2 x ENGINES, and orientation: every macro upright or mirrored, and each mirrored one faces an upright one of
# the same master across its channel (14 um, 20 um between path-table macros)
set engine_macros [llength [lmap inst $macros {expr {[string match *g_engine* [$inst getName]] ? 1 : [continue]}}]]
set engines [expr {$engine_macros / 2}]
judge macro_count [expr {[llength $macros] == 28 + 2 * $engines && $engines >= 3 && $engines <= 10}] \
    "[llength $macros] macros, 28 + 2 x $engines engines"
set facing 0
set lonely {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend lonely "[$inst getName] $orient"
        continue
    }
    if {$orient ne "MY"} {
        continue
    }
    set master [$inst getMaster]
    set channel [expr {[$master getName] eq "fakeram7_256x256" ? 20.0 : 14.0}]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set partner ""
    foreach other $macros {
        lassign [box_um [$other getBBox]] ox0 oy0
        if {[$other getMaster] eq $master && [$other getOrient] eq "R0" && abs($oy0 - $y0) < 0.01
                && abs($ox0 - $x1 - $channel) < 0.1} {
            set partner $other
        }
    }
    if {$partner eq ""} {
        lappend lonely [$inst getName]
    } else {
        incr facing
    }
}
judge macro_orientation [expr {[llength $lonely] == 0 && 2 * $facing == [llength $macros]}] \
    "$facing facing pairs[expr {[llength $lonely] ? ", alone or turned: [lrange $lonely 0 3]" : ""}]"

# Pairing row along the north edge, 88 um below it
set north_y [expr {0.048 * round(($::env(DIE_HEIGHT) - 87.968) / 0.048)}]
set north [lmap inst $macros {expr {[string match *u_pairing* [$inst getName]] ? $inst : [continue]}}]
set off_row [lmap inst $north {expr {abs([lindex [box_um [$inst getBBox]] 1] - $north_y) < 0.1 ? [continue] : [$inst getName]}}]
judge north_row [expr {[llength $north] == 12 && [llength $off_row] == 0}] "[llength $north] pairing macros, [llength $off_row] off the row"

# Keep-outs: no standard cell within the halo of a macro, and no macro in the west strip
set halo [expr {$::env(MACRO_HALO) - 0.01}]
set intruders 0
foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} {
            incr intruders
            break
        }
    }
}
judge macro_halo [expr {$intruders == 0}] "$intruders cells inside a $::env(MACRO_HALO) um halo"
set in_strip [lmap inst $macros {expr {[lindex [box_um [$inst getBBox]] 0] < $::env(WEST_STRIP) - 0.01 ? [$inst getName] : [continue]}}]
judge west_strip [expr {[llength $in_strip] == 0}] "[llength $in_strip] macros in the west $::env(WEST_STRIP) um"

# Pin sides and layers, and the south order of the pin file
set pin_lists_only 1
source flow/pins.tcl
set wrong {}
set south_x {}
foreach name [expand_pins $south_pins] {
    set bterm [$block findBTerm $name]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lassign [box_um $box] x0 y0 x1 y1
    if {$y0 > 0.5 || [[$box getTechLayer] getName] ne "M5"} {
        lappend wrong $name
    }
    lappend south_x $x0
}
foreach name [expand_pins $west_pins] {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    lassign [box_um $box] x0 y0 x1 y1
    if {$x0 > 0.5 || [[$box getTechLayer] getName] ni {M4 M6}} {
        lappend wrong $name
    }
}
set ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
set listed [expr {[llength [expand_pins $south_pins]] + [llength [expand_pins $west_pins]]}]
judge pin_sides [expr {[llength $wrong] == 0 && $ports == $listed}] "$listed of $ports ports listed, [llength $wrong] off their edge or layer"
judge pin_order [expr {$south_x eq [lsort -real $south_x]}] "south edge west to east in the pin file's order"

# Routing layers of the flow: signals on M2 to M7, supplies up to M9
judge routing_layers [expr {$::env(SIGNAL_LAYER_MIN) eq "M2" && $::env(SIGNAL_LAYER_MAX) eq "M7" && $::env(SUPPLY_LAYER_TOP) eq "M9"}] \
    "signals $::env(SIGNAL_LAYER_MIN) to $::env(SIGNAL_LAYER_MAX), supplies to $::env(SUPPLY_LAYER_TOP)"

# Threshold voltage mix: at most 35% of the cells SLVT
set slvt [llength [lmap inst $cells {expr {[string match *_SL [[$inst getMaster] getName]] ? 1 : [continue]}}]]
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
judge slvt_share [expr {$share <= 35.0}] [format "%.1f%% of %d cells" $share [llength $cells]]

# Scan chains: trace each from scan_in to scan_out. From a net the search goes through buffers and inverters,
# which repair shares with functional loads, to the next scan input, lockup latch or the chain's scan_out.
proc next_stage {net port} {
    set frontier [list $net]
    for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
        set further {}
        foreach net $frontier {
            if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
                return $port
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                    return $inst
                }
                if {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $further
    }
    return ""
}
set lengths {}
set broken {}
set ends_on_first_stage {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set reached 0
    for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
        set stage [next_stage $net $port]
        if {$stage eq $port} {
            set reached 1
            break
        }
        if {$stage eq ""} {
            break
        }
        if {[string match SDFH* [[$stage getMaster] getName]]} {
            incr length
            set last $stage
            set net [[$stage findITerm QN] getNet]
        } else {
            set net [[$stage findITerm Q] getNet]
        }
    }
    if {!$reached} {
        lappend broken $chain
    }
    if {$last ne "" && [is_first_stage $last]} {
        lappend ends_on_first_stage $chain
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
judge scan_chains [expr {[llength $broken] == 0}] "16 chains, [llength $broken] not traced to scan_out"
judge scan_balance [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "lengths $shortest to $longest"
judge scan_chain_ends [expr {[llength $ends_on_first_stage] == 0}] "[llength $ends_on_first_stage] chains end on a synchronizer's first stage"

puts "$open open in signoff/pending"
puts "$passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
    exit 1
}
