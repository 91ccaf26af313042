# Threshold voltage mix and utilization
set out $::env(OUT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
if {![file exists $out/$stage.odb]} {
    puts "FAIL  slvt_share  no database $out/$stage.odb"
    exit 1
}
read_db $out/$stage.odb
puts "slvt share: read $stage.odb"

# A test case may change the design in memory before the count
if {[info exists ::env(SLVT_CASE)] && $::env(SLVT_CASE) ne ""} {
    puts "case: $::env(SLVT_CASE)"
    source $::env(SLVT_CASE)
}

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# Count standard cells by threshold voltage, leaving out fill, decap and taps, which have no logic
array set count {L 0 SL 0 R 0}
set cells 0
set used 0.0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $um / $um}]
    set used [expr {$used + ([$master getType] eq "CORE_SPACER" ? 0.0 : $area)}]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        lappend unknown [$master getName]
        continue
    }
    incr count($flavor)
    incr cells
}
if {[llength $unknown] > 0 || $cells == 0} {
    puts "FAIL  slvt_share  $cells cells counted, [llength $unknown] of no known threshold voltage: [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}

# Utilization of cells, taps and macros over the core, without fill and decap
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $um / $um}]
set utilization [expr {100.0 * $used / $core_area}]

# Judge the share against the specification's 35%
set share [expr {100.0 * $count(SL) / $cells}]
foreach flavor {L SL R} name {LVT SLVT RVT} {
    puts [format "slvt share: %-4s %7d cells  %5.1f%%" $name $count($flavor) [expr {100.0 * $count($flavor) / $cells}]]
}
puts [format "FIGURE slvt_share_pct %.2f" $share]
puts [format "FIGURE utilization_pct %.2f" $utilization]
if {$share > 35.0} {
    puts [format "FAIL  slvt_share  %.2f%% of %d cells are SLVT, above 35%%" $share $cells]
    exit 1
}
puts [format "PASS  slvt_share  %.2f%% of %d cells are SLVT, utilization %.1f%% of %.0f um2" $share $cells $utilization $core_area]
