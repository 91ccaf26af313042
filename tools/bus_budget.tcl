# Cross-die bus stage budget

# Limit every stage of the cross-die buses to a quarter of the core period, so that the repairs after this size
# and repeat those stages for the budget and not for slack alone. A repeated wire takes 2L sqrt(rc t_FO4), with
# the 5% derate 0.41 ps/um on M6 (rc 2.09 fs/um2) and 0.39 ps/um on M7 (1.84 fs/um2) at t_FO4 = 18.5 ps, so
# 177 ps carry about 430 um of M6 or 460 um of M7, more than the longest stage of 400 um.
set bus_stage_budget_ps 177.0
set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

# Limit each stage from its driver to its end pins. A stage whose pins span less than bus_min_span keeps its
# clocked timing alone, since its wire takes a few picoseconds. The start and end pins lie inside the logic,
# and -probe keeps the clocked paths running through them, which would otherwise stop there.
foreach {bus found} [bus_find_all] {
    set limited 0
    dict for {driver loads} [bus_stages $found] {
        set x_positions {}
        set y_positions {}
        foreach iterm [concat [list $driver] $loads] {
            lassign [[$iterm getInst] getLocation] x y
            lappend x_positions $x
            lappend y_positions $y
        }
        set span [expr {([tcl::mathfunc::max {*}$x_positions] - [tcl::mathfunc::min {*}$x_positions] \
            + [tcl::mathfunc::max {*}$y_positions] - [tcl::mathfunc::min {*}$y_positions]) / $um}]
        if {$span < $bus_min_span} {
            continue
        }
        set_max_delay $bus_stage_budget_ps -probe -from [sta::db_to_sta_pin $driver] \
            -to [lmap iterm $loads {sta::db_to_sta_pin $iterm}]
        incr limited
    }
    puts "bus budget: $bus, $limited stages of $bus_min_span um or more limited to $bus_stage_budget_ps ps"
}
