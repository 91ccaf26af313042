# Synthesis script
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the slow corner, standard cells first so that they set the units
foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
source $::env(RC_TCL)

# Keep every register of the RTL under its own name, with its stored value, for the equivalence checks
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the RTL
set options [list -top $::env(RTL_TOP)]
foreach dir $::env(RTL_INCDIRS) {
    lappend options -include $dir
}
foreach define $::env(RTL_DEFINES) {
    lappend options -define $define
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated BIST select buffers and clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name == BUFx4_ASAP7_75t_R"]

# Synthesize
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.txt
write_netlist -flat $out/1_synth.v
