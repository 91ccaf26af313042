# Layout picture
set out $::env(OUT)
set stage $::env(STAGE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# Read the stage back from DEF, since the layout tool draws no pictures and its database is not readable here
read_def $out/$stage.def

# Draw cells, macros, pins and the signal wires, without the supply grid
set image $out/reports/$stage.png
gui::show "
    gui::set_display_controls Nets/Power visible false
    gui::set_display_controls Nets/Ground visible false
    gui::set_display_controls Instances/* visible true
    save_image -resolution 0.5 $image
" false
puts "wrote $image"
