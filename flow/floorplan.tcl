# Floorplan
set corners slow
source flow/common.tcl
open_stage 1_synth.v
read_constraints

# Outline and rows
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site $::env(SITE)
source $::env(TRACKS_TCL)

# Find macros by master and instance name. The pattern captures the index of the bank, way or engine, and
# tolerates the escaped brackets that the netlist gives generate blocks.
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp $pattern $name -> index]} {
            dict set found $index $inst
        }
    }
    if {[dict size $found] == 0} {
        error "no $master matches $pattern"
    }
    return [lmap index [lsort -integer [dict keys $found]] {dict get $found $index}]
}

# Place a row of facing pairs from x0 at height y. In each pair the west macro is mirrored so that both pin
# edges face the channel between them, and neighbouring pairs stand back to back. Every y is a multiple of the
# M4 pitch (0.048 um), which puts the SRAM pins on M4 tracks.
set pair_gap 3.0

# The SRAM pins are 24 nm squares on the macro edge. Each column of pins is moved east to the middle between
# two M5 tracks (offset 0.012 um, pitch 0.048 um), so that no track runs through a pin. Where one did, the
# router broke the spacing to the macro's own supply bars.
proc between_tracks {centre} {
    expr {0.048 * ceil(($centre - 0.036) / 0.048 - 1e-6) + 0.036}
}
proc place_pairs {insts x0 y channel} {
    set x $x0
    foreach {west east} $insts {
        set macro_width [expr {[[$west getMaster] getWidth] / 1000.0}]
        set west_x [expr {[between_tracks [expr {$x + $macro_width - 0.012}]] + 0.012 - $macro_width}]
        set east_x [expr {[between_tracks [expr {$west_x + $macro_width + $channel + 0.012}]] - 0.012}]
        place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
        place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
        set x [expr {$east_x + $macro_width + $::pair_gap}]
    }
    return $x
}

# Pairing unit along the north edge: pending ways west, path table east, nearer the egress pins
set pending [find_macros fakeram_256x128 {u_pairing\.g_way\[(\d+)\]\.u_pending\.u_macro$}]
set path [find_macros fakeram7_256x256 {u_pairing\.g_path\[(\d+)\]\.u_path\.u_macro$}]

# Face the path macros that hold the same half of an entry: 0 and 2 share the low write data and one read mux,
# 1 and 3 the high. Facing 0 with 1 sent 512 shared write-data wires and the read data across a macro on M6,
# the only layer that crosses it from east to west.
set path [lmap index {0 2 1 3} {lindex $path $index}]
set north_y [expr {0.048 * round(($height - 87.968) / 0.048)}]
set x [place_pairs $pending 12.0 $north_y 14.0]
place_pairs $path $x $north_y 20.0

# Flow context in the south-west, above the ingress pins and clear of the west strip
set context [find_macros fakeram_256x128 {u_framer\.g_bank\[(\d+)\]\.u_context\.u_macro$}]
set south_y 16.032
set context_end [place_pairs $context $::env(WEST_STRIP) $south_y 14.0]

# Ingress buffer just north of the ingress port registers, east of the flow context
set lanes [find_macros fakeregfile_128x64 {u_ingress\.g_lane\[(\d+)\]\.u_buffer\.u_macro$}]
place_pairs $lanes [expr {$context_end + 2.0}] $south_y 14.0

# Egress buffer in the south-east, behind the record pins
set egress [find_macros fakeregfile_64x64 {u_egress\.g_bank\[(\d+)\]\.u_buffer\.u_macro$}]
place_pairs $egress [expr {$width - 80.0}] $south_y 14.0

# Engine buffers in a row across the east of the middle, each pair facing its own engine's logic. The engines
# send their records east to the pairing unit and the egress buffer, so their logic lies east of the beat ring,
# and the row starts over the ingress buffer's last pair. A row that began at the flow context left engine 0's
# logic 150 um east of its buffers, with 128 read-data wires across the beat ring, and one that began over the
# middle of the ingress buffer still left it 80 um east, with its wires across the macros on M6.
set engines {}
foreach lo [find_macros fakeregfile_64x64 {g_engine\[(\d+)\]\.u_engine\.u_buffer_lo\.u_macro$}] \
        hi [find_macros fakeregfile_64x64 {g_engine\[(\d+)\]\.u_engine\.u_buffer_hi\.u_macro$}] {
    lappend engines $lo $hi
}
set engine_count [expr {[llength $engines] / 2}]
set engine_x0 [expr {[[[lindex $lanes end-1] getBBox] xMin] / 1000.0}]
set engine_pitch [expr {($width - 8.0 - $engine_x0) / $engine_count}]
set x $engine_x0
foreach {lo hi} $engines {
    place_pairs [list $lo $hi] $x 66.0 14.0
    set x [expr {$x + $engine_pitch}]
}

# Fix every macro and check that none was missed
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            error "macro [$inst getName] was not placed"
        }
        $inst setPlacementStatus FIRM
    }
}

# Pins
source flow/pins.tcl

# Taps and end caps. Rows are cut back by the halo around every macro, which keeps cells off the macro edges.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 1.0

# Keep global placement off the rows along the south pin row, which the port buffers may still take. The wires
# from the 855 pins turn east and west on M4 and M6 there, and a full row of cells beside them left those gcells
# over their capacity. The blockage is soft because the taps and end caps in those rows are fixed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [odb::dbBlockage_create $block 0 0 [expr {round($::env(DIE_WIDTH) * $dbu)}] [expr {round($::env(PIN_STRIP) * $dbu)}]]
$strip setSoft

report_design_area
save_stage 2_1_floorplan
