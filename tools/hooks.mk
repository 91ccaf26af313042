# Layout hooks
# A hook holds the layout tool's own commands for a step that OpenROAD has no command for. Only the stages that
# source a hook hash it and this file, so a new hook leaves the stages before them alone, which tools.mk would not.
export NET_LAYERS_HOOK := tools/net_layers.tcl
export BUS_BUDGET_HOOK := tools/bus_budget.tcl
