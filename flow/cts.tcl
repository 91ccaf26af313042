# Clock tree
set corners slow
source flow/common.tcl
open_stage 3_3_place
read_constraints
keep_named_cells
set_routing_layers -signal $::env(SIGNAL_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX) -clock $::env(CLOCK_LAYER_MIN)-$::env(SIGNAL_LAYER_MAX)

set db [ord::get_db]
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core_net [[$block findBTerm core_clk] getNet]

# Take the SRAM clock pins off core_clk so that the tree builder balances the registers alone
set sram_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}
puts "clock tree: [llength $sram_pins] SRAM clock pins set aside"

# Register trees of both clocks
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFER) -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure register arrivals as the port budgets count them
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

proc sram_arrivals {} {
    lmap iterm $::sram_pins {arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] core_clk}
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# SRAM branch: its own root buffer at the clock pin and its own tree to every macro (34 at three engines)
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set sram_root [odb::dbInst_create $block [$db findMaster $::env(CTS_BUFFER)] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $core_net
[$sram_root findITerm Y] connect $sram_net
foreach iterm $sram_pins {
    $iterm connect $sram_net
}
$sram_root setLocation $pin_x [expr {$pin_y + int(2.0 * $um)}]
$sram_root setPlacementStatus PLACED
detailed_placement
clock_tree_synthesis -clk_nets sram_clock -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the register tree behind the branch point until the SRAMs lead its mean arrival by the aimed margin.
# The delay sits on the path that both trees share up to the pin, so path pessimism removal takes it back out
# of the setup and hold checks between registers.
set lead $::env(MACRO_CLOCK_LEAD_PS)
for {set pad 0} {$pad < 24} {incr pad} {
    set register_latency [mean_clock_arrival core_clk]
    set sram_latency [mean [sram_arrivals]]
    puts [format "clock tree: registers at %.1f ps, SRAM clock pins at %.1f ps, %d delay buffers" $register_latency $sram_latency $pad]
    if {$register_latency - $sram_latency >= $lead - 5} {
        break
    }
    set loads [lmap iterm [$core_net getITerms] {
        expr {[$iterm getInst] eq $sram_root || [$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]
    insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $loads -buffer_name core_clock_delay -net_name core_clock_delay \
        -location [list [expr {$pin_x / $um}] [expr {$pin_y / $um + 4.0}]]
    detailed_placement
    estimate_parasitics -placement
}

# Delay the record buffer's clock pins until they lead the registers by a smaller margin. Their inputs (the read
# enable that follows rec_ready, and the record beat from the path table) are the worst setup paths, while their
# read data goes to the wrapper's own register with several hundred ps to spare.
set egress_pins [lsearch -all -inline -glob [lmap iterm $sram_pins {
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
}] u_egress.*]
set egress_lead $::env(EGRESS_CLOCK_LEAD_PS)
for {set pad 0} {$pad < 8} {incr pad} {
    set register_latency [mean_clock_arrival core_clk]
    set egress_latency [mean [lmap pin $egress_pins {arrival [get_pins $pin] core_clk}]]
    puts [format "clock tree: record buffer clock pins at %.1f ps, %d delay buffers" $egress_latency $pad]
    if {$register_latency - $egress_latency <= $egress_lead + 5} {
        break
    }
    # Buffer each leaf net's share of the pins, since a buffer takes loads of one net only
    set by_net [dict create]
    foreach pin $egress_pins {
        dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    dict for {net pins} $by_net {
        insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $pins -buffer_name egress_clock_delay \
            -net_name egress_clock_delay
    }
    detailed_placement
    estimate_parasitics -placement
}

# Delay the fabric tree to the core registers' mean arrival. In shift mode the tester drives both clock pins
# from one source in phase, and the paths between the domains would otherwise miss hold by the difference.
set fabric_net [[$block findBTerm fabric_clk] getNet]
lassign [[$block findBTerm fabric_clk] getFirstPinLocation] found fabric_x fabric_y
for {set pad 0} {$pad < 40} {incr pad} {
    set fabric_latency [mean_clock_arrival fabric_clk]
    puts [format "clock tree: fabric registers at %.1f ps, %d delay buffers" $fabric_latency $pad]
    if {$fabric_latency >= $register_latency - 10} {
        break
    }
    set loads [lmap iterm [$fabric_net getITerms] {
        expr {[$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]
    insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $loads -buffer_name fabric_clock_delay -net_name fabric_clock_delay \
        -location [list [expr {$fabric_x / $um + 4.0}] [expr {$fabric_y / $um}]]
    detailed_placement
    estimate_parasitics -placement
}

# Delay the BIST compare strobe until it trails the compare registers by strobe_lag. u_mbist.a_cmp and
# a_expect reach compare registers beside the path table and the pending ways, whose clock arrived up to 70 ps
# later at the fast corner once routed. Hold repair then put its buffers on the strobe's shared trunk, and the
# stage to the farthest path-table group carried them over its budget. The strobe has over 300 ps of setup slack.
set strobe_lag 60.0
set strobe_pins {}
set capture_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^u_mbist\.a_(cmp|expect)\$} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend strobe_pins [$inst getName]/CLK
        foreach path [find_timing_paths -from [get_cells [$inst getName]] -path_delay min -group_path_count 1000 \
                -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            if {[get_property $endpoint lib_pin_name] eq "D"} {
                lappend capture_pins [get_full_name [get_cells -of_objects $endpoint]]/CLK
            }
        }
    }
}
set capture_pins [lsort -unique $capture_pins]
if {[llength $strobe_pins] != 2 || [llength $capture_pins] == 0} {
    error "BIST strobe: [llength $strobe_pins] launch registers and [llength $capture_pins] compare registers found"
}
set capture_latency [tcl::mathfunc::max {*}[lmap pin $capture_pins {arrival [get_pins $pin] core_clk}]]
for {set pad 0} {$pad < 8} {incr pad} {
    set strobe_latency [tcl::mathfunc::min {*}[lmap pin $strobe_pins {arrival [get_pins $pin] core_clk}]]
    puts [format "clock tree: BIST strobe at %.1f ps, %d compare registers up to %.1f ps, %d delay buffers" \
        $strobe_latency [llength $capture_pins] $capture_latency $pad]
    if {$strobe_latency >= $capture_latency + $strobe_lag} {
        break
    }
    set by_net [dict create]
    foreach pin $strobe_pins {
        dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    dict for {net pins} $by_net {
        insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $pins -buffer_name bist_strobe_delay \
            -net_name bist_strobe_delay
    }
    detailed_placement
    estimate_parasitics -placement
}

# Keep the branch root and the delay buffers through the repairs, which would take them out as plain buffers
foreach inst [$block getInsts] {
    if {[regexp {^(sram_clock_root|core_clock_delay|egress_clock_delay|fabric_clock_delay|bist_strobe_delay)} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Record the lead of every SRAM clock pin over the mean register arrival
set leads [lmap time [sram_arrivals] {expr {$register_latency - $time}}]
set report [open $out/reports/sram_clock.txt w]
puts $report [format "register latency %.1f ps" $register_latency]
foreach iterm $sram_pins margin $leads {
    puts $report [format "%-56s %-5s lead %6.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $margin]
}
close $report
puts [format "clock tree: SRAM clock pins lead the registers by %.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

report_clock_skew
save_stage 4_1_cts
