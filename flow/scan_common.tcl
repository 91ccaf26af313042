# Scan procedures

# Return the driving terminal of a net, an instance pin or a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# Tell a port from an instance pin by its object type
proc is_port {term} {
    string match *dbBTerm* $term
}

# Follow a pin back through buffers and inverters to the cell or port that drives it
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || [is_port $driver]} {
            return $driver
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
            return $driver
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return ""
}

# Name the clock port behind a clock pin, through clock buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[is_port $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set clock_in [$inst findITerm CLK]
        if {$clock_in eq "NULL"} {
            set clock_in [$inst getFirstInput]
        }
        set net [$clock_in getNet]
    }
    return ""
}

proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# A synchronizer's first stage takes its data straight from a register of another clock
proc is_first_stage {inst} {
    set source [source_of [$inst findITerm D]]
    if {$source eq "" || [is_port $source]} {
        return 0
    }
    set from [$source getInst]
    if {![is_register $from]} {
        return 0
    }
    expr {[clock_port [$from findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}
}

# The reset synchronizer keeps plain flops as well
proc in_reset_synchronizer {inst} {
    string match u_core_reset?* [string map {\\ ""} [$inst getName]]
}
