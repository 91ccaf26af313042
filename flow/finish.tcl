# Fill and final database
source flow/common.tcl
open_stage 5_3_eco

# Fill every row so that the wells and supplies run through
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Final checks
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 6_final
write_verilog $out/6_final.v
