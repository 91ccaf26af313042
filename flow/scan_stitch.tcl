# Scan stitch by location
set corners slow
source flow/common.tcl
source flow/scan_common.tcl
open_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 16
set band 10.0

# Collect the scan flops with their clock and placement
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [clock_port [$inst findITerm CLK]] [expr {$x / $um}] [expr {$y / $um}]]
}
set total [llength $flops]
if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
}

# Order each clock domain along a serpentine of 10 um bands, core domain first, so that a chain changes
# domain at most once and every chain begins on a core_clk flop, the clock that times the scan inputs
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst clock x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}
set order {}
foreach clock {core_clk fabric_clk} {
    set domain [lsearch -all -inline -index 1 $flops $clock]
    set order [concat $order [serpentine $domain $band]]
}
if {[llength $order] != $total} {
    error "[expr {$total - [llength $order]}] scan flops are on neither core_clk nor fabric_clk"
}

# Return the net of a port, making one where the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Return the net on a flop output, making one where nothing reads the flop yet
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Remove a tie cell that drives nothing any more
proc drop_dead_tie {net} {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        return
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# Stitch the chains
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set report [open $out/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $order $first $last]

    # Feed the first flop from scan_in
    set feed [port_net "scan_in\[$chain\]"]
    set previous ""
    foreach flop $members {
        lassign $flop inst clock
        if {$previous ne ""} {
            lassign $previous previous_inst previous_clock
            set feed [output_net $previous_inst]

            # Hold the data for half a cycle where the chain passes into the other clock domain
            if {$clock ne $previous_clock} {
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
                $latch setLocation {*}[$previous_inst getLocation]
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm D] connect $feed
                set feed [odb::dbNet_create $block "scan_lockup_${chain}_q"]
                [$latch findITerm Q] connect $feed
                incr lockups
            }
        }
        [$inst findITerm SI] connect $feed
        set previous $flop
    }

    # Drive scan_out from the last flop instead of its tie cell
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    $bterm connect [output_net [lindex $previous 0]]
    if {$tie_net ne "NULL"} {
        drop_dead_tie $tie_net
    }

    set domains [lsort -unique [lmap flop $members {lindex $flop 1}]]
    puts $report "chain $chain length [llength $members] clocks [join $domains ,]"
    foreach flop $members {
        puts $report "  [[lindex $flop 0] getName]"
    }
}
close $report

# Connect the supplies of the lockup latches
global_connect
puts "scan stitch: $total flops in $chain_count chains of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}], $lockups lockup latches"
save_stage 3_2_scan_stitch
