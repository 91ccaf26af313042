# Netlist of a saved stage
set out $::env(OUT)
set stage $::env(STAGE)
read_db $out/$stage.odb
write_verilog $out/$stage.v
puts "netlist: wrote $out/$stage.v"
