# Port timing of the flat layout
set corner $::env(CORNER)
set corners [list $corner]
source flow/common.tcl
open_stage 6_final

# Read the constraints of the timing model, with the port budgets counted from the clock pins
# The tree is not declared built, so every port delay is taken against its clock pin alone, which is where
# the model's arcs start and end.
set ::sdc_without_drivers 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $out/views/smb_extractor_$corner.spef

# Take out the uncertainty and the budgets, which the model leaves to the chip level
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}
set groups {
    ingress_in  core_clk   {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}
    ingress_out core_clk   {s_axis_tready}
    records_in  core_clk   {rec_ready}
    records_out core_clk   {rec_data[*] rec_valid}
    ahb_in      fabric_clk {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fabric_rst_n}
    ahb_out     fabric_clk {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
    scan_in     core_clk   {scan_in[*]}
    scan_out    core_clk   {scan_out[*]}
}
foreach {group clock names} $groups {
    foreach port [get_ports $names] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
}

# Write each port's worst setup and hold requirement, or its latest and earliest output, against the clock pin
# Times count from the clock edge at the pin, so an input's requirement is its arrival less the required time
# after that edge. A path under a set_max_delay is marked, because the model leaves out exceptions to a clock.
proc internal_ends {ends} {
    set count 0
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_property $end endpoint_clock] eq "" && [get_ports -quiet [get_full_name $pin]] eq ""} {
            incr count
        }
    }
    return $count
}
set file [open $out/reports/port_timing_$corner.csv w]
puts $file "group,port,clock,check,value_ps,path_delay"
set rows 0
foreach {group clock names} [concat $groups {reset core_clk core_rst_n}] {
    foreach port [get_ports $names] {
        set name [get_full_name $port]
        set input [expr {[get_property $port direction] eq "input"}]
        foreach delay {max min} {
            if {$input} {
                set ends [find_timing_paths -from $port -path_delay $delay]
                set check [expr {$delay eq "max" ? "setup" : "hold"}]
                # A path that case analysis cuts inside the block, such as core_rst_n into the test-mode reset
                # bypass with test_mode held at 0, ends on an internal pin with no clock and no check. It is no
                # arc of the model, so the port's next paths are read until one ends on a register or a port.
                if {[internal_ends $ends] > 0} {
                    set all [find_timing_paths -from $port -path_delay $delay -group_path_count 50 \
                        -endpoint_path_count 1]
                    set ends {}
                    foreach end $all {
                        if {[internal_ends [list $end]] == 0} {
                            set ends [list $end]
                            break
                        }
                    }
                    puts "port timing: $name $check skips [internal_ends $all] path ends cut by case analysis"
                    if {$ends eq ""} {
                        error "port timing: every $check path of $name ends inside the block"
                    }
                }
            } else {
                set ends [find_timing_paths -to $port -path_delay $delay]
                set check [expr {$delay eq "max" ? "output_max" : "output_min"}]
            }
            foreach end $ends {
                set arrival [get_property $end arrival]
                set after_edge [expr {[get_property $end required] - [$end target_clk_time] * 1e12}]
                if {$check eq "setup"} {
                    set value [expr {$arrival - $after_edge}]
                } elseif {$check eq "hold"} {
                    set value [expr {$after_edge - $arrival}]
                } else {
                    set value $arrival
                }
                # A path under a set_max_delay that ignores clock latency, such as the last chain's fabric_clk
                # flop into scan_out[15], ends on no clock, so it is named by the clock that launches it
                set end_clock [get_property $end endpoint_clock]
                if {$end_clock eq ""} {
                    set end_clock [get_property $end startpoint_clock]
                }
                set clock_name [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
                puts $file [format "%s,%s,%s,%s,%.3f,%d" $group $name $clock_name $check $value [$end is_path_delay]]
                incr rows
            }
        }
    }
}

# Write the largest load that each clock pin puts on its driver, over rise and fall
foreach clock {core_clk fabric_clk} {
    with_output_to_variable text {report_net -corner $corner $clock}
    if {![regexp -line {Total capacitance:\s+([0-9.]+)-?([0-9.]*)} $text -> low high]} {
        error "no capacitance of $clock in: $text"
    }
    puts $file [format "clock,%s,%s,capacitance,%.4f,0" $clock $clock [expr {$high eq "" ? $low : $high}]]
}
close $file
puts "port timing: $rows path ends written to $out/reports/port_timing_$corner.csv"
