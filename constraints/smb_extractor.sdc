# smb_extractor constraints
# Times in ps and loads in fF. The file that sources this one sets sdc_mode to func, bist, shift or flow.

# core_clk
if {$sdc_mode eq "shift"} {
    set core_period 5000
} else {
    set core_period 709
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric_clk
# In shift mode the tester drives both clock ports from one source in phase, so both clocks get the same
# waveform and every path between them is timed.
if {$sdc_mode eq "shift"} {
    set fabric_period 5000
} else {
    set fabric_period 1250
}
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Test mode pins
# Functional and BIST modes hold scan and test control inactive, shift mode holds both active. The layout
# leaves scan_en free, so that hold is repaired on the shift paths, but holds test_mode inactive: it only
# passes the core reset pin around its synchronizer, which shift mode times on its own.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# BIST selects
# Each memory group's BIST select leaves a named buffer. Functional mode holds all three at 0 so that only the
# functional inputs of the SRAM muxes are timed, and BIST mode holds them at 1 to time the march paths instead.
foreach group {a b c} {
    set select [get_pins u_mbist?u_sel_buffer_$group/Y]
    if {$sdc_mode eq "bist"} {
        set_case_analysis 1 $select
    } elseif {$sdc_mode eq "func"} {
        set_case_analysis 0 $select
    }
}

# Drivers and loads
# The hand-off timing views leave the drivers out, because the chip level times its own driver into each port.
if {![info exists ::sdc_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival core_clk]
set fabric_ports [at_mean_arrival fabric_clk]

# Ingress stream
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$core_ports -max 280 $ingress_in
set_input_delay {*}$core_ports -min 0 $ingress_in
set_output_delay {*}$core_ports -max 280 [get_ports s_axis_tready]
set_output_delay {*}$core_ports -min 0 [get_ports s_axis_tready]

# Records
set_input_delay {*}$core_ports -max 320 [get_ports rec_ready]
set_input_delay {*}$core_ports -min 0 [get_ports rec_ready]
set records_out [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$core_ports -max 320 $records_out
set_output_delay {*}$core_ports -min 0 $records_out

# AHB-Lite
# fabric_rst_n is released synchronously to fabric_clk, so it gets the budget of an AHB input.
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set_input_delay {*}$fabric_ports -max 600 $ahb_in
set_input_delay {*}$fabric_ports -min 0 $ahb_in
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_ports -max 600 $ahb_out
set_output_delay {*}$fabric_ports -min 0 $ahb_out

# Scan ports
# The tester shifts at 200 MHz with 1.5 ns on each side. Every chain begins on a core_clk flop, so the layout and
# shift mode time each scan input against the same clock. Outside shift mode the chains do not move, and the same
# 30% share of the core period keeps the ports timed there.
set scan_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core_ports -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_ports -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_ports -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_ports -min 0 [get_ports {scan_out[*]}]

# Core reset
# core_rst_n is asynchronous and reaches only the first stage of its two-flop synchronizer, so like the other
# crossings it is bounded within one core period and has no hold check. In shift mode test_mode passes the pin
# straight to the core's reset, and the tester drives it like the scan inputs.
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_ports -max $scan_budget [get_ports core_rst_n]
    set_input_delay {*}$core_ports -min 0 [get_ports core_rst_n]
} else {
    set_max_delay 709 -ignore_clock_latency -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]
}

# Clock domain crossings
# core_clk and fabric_clk are asynchronous outside shift mode. Every crossing goes through a two-flop synchronizer
# or a handshake whose data are held, so each direction is bounded within one core period and has no hold check.
if {$sdc_mode eq "shift"} {
    # In shift mode the clocks are timed together, and the first stages of the two-flop synchronizers still
    # sample the other domain. No chain runs through them, and their second stage resolves any arrival, so
    # their hold check is left out.
    set_false_path -hold -to [get_pins -hierarchical *stage1_q*/D]
} elseif {$sdc_mode eq "flow"} {
    # The layout times both clocks at their functional periods but must meet hold in shift mode, where the
    # crossings are timed with the clocks together. There the clock trees leave up to 45 ps of skew between a
    # core register and a fabric register beside it, so the repair keeps every crossing's data path at 70 ps.
    set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    set_min_delay 70 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    set_max_delay 709 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
    set_min_delay 70 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
} else {
    set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    set_max_delay 709 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have only a typical view, so their own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram7_256x256 */fakeregfile_64x64}]
