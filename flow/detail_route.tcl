# Detailed route
source flow/common.tcl
source flow/reroute.tcl
open_stage 5_1_global_route
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)
set block [ord::get_db_block]

# Route, then repair antennas and route the repairs
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $::env(SIGNAL_LAYER_MIN) \
    -top_routing_layer $::env(SIGNAL_LAYER_MAX) -verbose 1
if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $::env(SIGNAL_LAYER_MIN) \
        -top_routing_layer $::env(SIGNAL_LAYER_MAX) -verbose 1
}

# Route the knots that are left once more, with the wires near them taken out
for {set round 0} {$round < 2 && [reroute_violations $out/reports/route_drc.rpt 4.0]} {incr round} {
}

# Time the routed wires
set ::clock_tree_built 1
read_constraints
keep_named_cells
set_propagated_clock [all_clocks]
extract_routed 5_2_route

# Mean clock arrival at the SRAMs that keep the full lead; the record buffer has a smaller lead of its own
proc sram_latency {} {
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [string match u_egress.* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend times [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] core_clk]
            }
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Take a delay buffer out of its chain
proc drop_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# Lengthen or shorten the delay chain of a clock by a number of buffers
proc adjust_chain {clock prefix count} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    lassign [[$block findBTerm $clock] getFirstPinLocation] found x y
    set um [$block getDbUnitsPerMicron]
    for {set step 0} {$step < $count} {incr step} {
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] || [string match sram_clock_root [[$iterm getInst] getName]] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
        }]

        # Free the kept buffers of the chain while the new one goes in ahead of them
        set kept [lmap iterm [$net getITerms] {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]}}]
        foreach load $kept {
            $load setDoNotTouch 0
        }
        set inst [insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $loads -buffer_name $prefix -net_name $prefix \
            -location [list [expr {double($x) / $um + 4.0}] [expr {double($y) / $um + 4.0}]]]
        foreach load [concat $kept [list $inst]] {
            $load setDoNotTouch 1
        }
    }
    for {set step 0} {$step > $count} {incr step -1} {
        set chain [lmap inst [$block getInsts] {expr {[string match ${prefix}* [$inst getName]] ? $inst : [continue]}}]
        if {[llength $chain] == 0} {
            break
        }
        drop_buffer [lindex $chain 0]
    }
}

# Balance the clocks on the extracted wires: the placement estimate of the tree differs from the routed one, so
# the delay chains set at the clock tree stage are corrected here, one buffer at a time of about 15 ps
set buffer_delay 15.0
set register_latency [mean_clock_arrival core_clk slow]
set lead [expr {$register_latency - [sram_latency]}]
set core_steps [expr {int(round(($::env(MACRO_CLOCK_LEAD_PS) - $lead) / $buffer_delay))}]
set fabric_steps [expr {int(round(($register_latency + $core_steps * $buffer_delay - [mean_clock_arrival fabric_clk slow]) / $buffer_delay))}]
note_wiring
global_route -start_incremental
adjust_chain core_clk core_clock_delay $core_steps
adjust_chain fabric_clk fabric_clock_delay $fabric_steps
puts [format "post-route: SRAM lead %.1f ps, %+d core and %+d fabric delay buffers" $lead $core_steps $fabric_steps]

# Repair timing on the extracted wires and route the changes
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
reroute_changes $out/reports/route_drc.rpt
check_antennas

# Report the balance that the routed tree reached
extract_routed 5_2_route
set register_latency [mean_clock_arrival core_clk slow]
puts [format "post-route: core registers at %.1f ps, SRAM clock pins at %.1f ps, fabric registers at %.1f ps" \
    $register_latency [sram_latency] [mean_clock_arrival fabric_clk slow]]
report_worst_slack -max
report_worst_slack -min
save_stage 5_2_route
