# Bus layer hook
# Give the nets of every cross-die bus the layer range of its row in flow/bus_layers.tcl. The router and the
# repairs keep to it, and the nets behind buffers that a repair puts in later take it over.
foreach {bus found} [bus_find_all] {
    set nets [lmap net [bus_routed_nets $found] {sta::db_net_to_sta $net}]
    set_net_routing -layers [dict get $bus_table $bus layers] $nets
    puts "bus layers: $bus, [llength $nets] nets on [dict get $bus_table $bus layers]"
}
