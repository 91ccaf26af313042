# Static IR drop of each BIST group
set corners slow
source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
open_stage $stage
read_constraints constraints/bist.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $out/5_3_eco.spef
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $out/ir
puts "ir groups: read $stage with the routed parasitics"

# Supply of the slow corner, where the limits hold
set supply 0.63
set limit_pct 3.0
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow

# Power of each accessed macro in mW, the specification's estimates
array set macro_mw {
    fakeram7_256x256   2.0
    fakeram_256x128    1.2
    fakeregfile_128x64 0.6
    fakeregfile_64x64  0.6
}

# A test case may change the estimates in memory before the analysis
if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) ne ""} {
    puts "case: $::env(IR_CASE)"
    source $::env(IR_CASE)
}

# Sort the macros into the BIST groups
set groups {A B C}
array set members {A {} B {} C {}}
set strays {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[string match *g_path* $name] || [regexp {g_way\[[0-3]\]\.u_pending} $name]} {
        lappend members(A) $inst
    } elseif {[regexp {g_way\[[4-7]\]\.u_pending} $name] || [string match *u_framer*u_context* $name]} {
        lappend members(B) $inst
    } elseif {[string match fakeregfile_* $master]} {
        lappend members(C) $inst
    } else {
        lappend strays $name
    }
    if {![info exists macro_mw($master)]} {
        lappend strays "$name ($master has no power estimate)"
    }
}
if {[llength $strays] > 0} {
    puts "FAIL  ir_groups  macros in no BIST group: [lrange $strays 0 3]"
    exit 1
}
foreach group $groups {
    set total 0.0
    foreach inst $members($group) {
        set total [expr {$total + $macro_mw([[$inst getMaster] getName])}]
    }
    set group_mw($group) $total
    puts [format "ir groups: group %s holds %d macros, %.1f mW" $group [llength $members($group)] $total]
}

# Logic power at the slow corner with the default activity, or with IR_ACTIVITY toggles a cycle on every net.
# Every group is charged the whole logic's power, although BIST closes the ports and most of the logic idles. The macros' own Liberty power is left out, because
# the estimates take its place.
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
    set_power_activity -global -activity $::env(IR_ACTIVITY)
    puts "ir groups: activity $::env(IR_ACTIVITY) on every net but the clocks"
}
with_output_to_variable power_report {report_power -corner slow}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_w]
        || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_w]} {
    puts "FAIL  ir_groups  no total in the power report"
    exit 1
}
set logic_mw [expr {($total_w - $macro_w) * 1e3}]
puts [format "FIGURE ir_logic_power_mw %.1f" $logic_mw]

# Feed each rail over its block pins on the top layer, a source every 5 um along each pin
proc write_sources {net path} {
    set block [ord::get_db_block]
    set um [expr {double([$block getDbUnitsPerMicron])}]
    set boxes {}
    set top 0
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $top} {
                set top $level
                set boxes {}
            }
            if {$level == $top} {
                lappend boxes $box
            }
        }
    }
    set file [open $path w]
    set count 0
    foreach box $boxes {
        set x0 [expr {[$box xMin] / $um}]
        set y0 [expr {[$box yMin] / $um}]
        set x1 [expr {[$box xMax] / $um}]
        set y1 [expr {[$box yMax] / $um}]
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        for {set along [expr {$width / 2.0}]} {$along <= $length} {set along [expr {$along + 5.0}]} {
            if {$x1 - $x0 > $y1 - $y0} {
                puts $file [format "%.3f, %.3f, %.3f, %s" [expr {$x0 + $along}] [expr {($y0 + $y1) / 2.0}] $width $::supply_of($net)]
            } else {
                puts $file [format "%.3f, %.3f, %.3f, %s" [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $along}] $width $::supply_of($net)]
            }
            incr count
        }
    }
    close $file
    if {$count == 0} {
        puts "FAIL  ir_groups  $net has no block pins to feed"
        exit 1
    }
    puts "ir groups: $net fed at $count points on [llength $boxes] pins"
}
set supply_of(VDD) $supply
set supply_of(VSS) 0.0
write_sources VDD $out/ir/VDD.src
write_sources VSS $out/ir/VSS.src

# Return the worst drop in mV, its place, and the worst drop at the pins of the listed macros
proc worst_drop {path rail macros} {
    set file [open $path]
    gets $file header
    if {[lindex [split $header ,] end] ne "Voltage"} {
        puts "FAIL  ir_groups  unknown header in $path: $header"
        exit 1
    }
    set worst ""
    set at_macros 0.0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        if {![string is double -strict $volts]} {
            puts "FAIL  ir_groups  unread line in $path: $line"
            exit 1
        }
        set drop [expr {$rail eq "VDD" ? $::supply - $volts : $volts}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
            set place "$x $y"
        }
        if {$inst in $macros && $drop > $at_macros} {
            set at_macros $drop
        }
    }
    close $file
    if {$worst eq ""} {
        puts "FAIL  ir_groups  no voltages in $path"
        exit 1
    }
    list [expr {$worst * 1e3}] $place [expr {$at_macros * 1e3}]
}

# Analyse both rails with each group's macros accessed and the others idle
set failed 0
set table {}
foreach group $groups {
    foreach inst [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] {
        set power [expr {$inst in $members($group) ? $macro_mw([[$inst getMaster] getName]) * 1e-3 : 0.0}]
        set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
    }
    set row [list $group $group_mw($group)]
    foreach rail {VDD VSS} {
        puts "ir groups: group $group, $rail"
        analyze_power_grid -net $rail -corner slow -vsrc $out/ir/$rail.src -voltage_file $out/ir/${group}_$rail.csv
        set names [lmap inst $members($group) {$inst getName}]
        lassign [worst_drop $out/ir/${group}_$rail.csv $rail $names] drop place at_macros
        set pct [expr {100.0 * $drop / 1e3 / $supply}]
        lappend row $drop $pct $at_macros
        puts [format "ir groups: group %s %s worst drop %.1f mV at (%s) um, %.1f mV at the group's macros" \
            $group $rail $drop [join $place ", "] $at_macros]
        puts [format "FIGURE ir_drop_%s_%s_pct %.3f" [string tolower $group] [string tolower $rail] $pct]
        if {$pct > $limit_pct} {
            incr failed
        }
    }
    lappend table $row
}

# Report the table
puts [format "%-6s %9s %9s %7s %11s %9s %7s %11s" group "macro mW" "VDD mV" "VDD %" "at macros" "VSS mV" "VSS %" "at macros"]
foreach row $table {
    lassign $row group macros vdd_mv vdd_pct vdd_macros vss_mv vss_pct vss_macros
    puts [format "%-6s %9.1f %9.2f %7.3f %11.2f %9.2f %7.3f %11.2f" $group $macros $vdd_mv $vdd_pct $vdd_macros \
        $vss_mv $vss_pct $vss_macros]
}
if {$failed > 0} {
    puts "FAIL  ir_groups  $failed rails above $limit_pct% of $supply V"
    exit 1
}
puts "PASS  ir_groups  every group within $limit_pct% of $supply V on both rails"
