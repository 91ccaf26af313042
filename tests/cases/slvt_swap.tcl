# All cells in SLVT
# Swap every LVT cell for its SLVT twin in memory. The share check must fail.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} {
        continue
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "case: $swapped cells swapped to SLVT"
