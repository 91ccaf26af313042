# Nets across a cut of a channel
set corners slow
source flow/common.tcl
open_stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $::env(BAND) band_low band_high
set y0 [expr {int($band_low * $dbu)}]
set y1 [expr {int($band_high * $dbu)}]

# Count the nets whose route guides on a horizontal layer cross each cut inside the band
foreach cut $::env(CUTS) {
    set x [expr {int($cut * $dbu)}]
    array unset layers
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            if {$layer in {M2 M4 M6} && [$box xMin] < $x && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr count
                incr layers($layer)
                break
            }
        }
    }
    puts "channel cut: x = $cut um, y = $band_low to $band_high um: $count nets, [array get layers]"
}
