# Scan flop swap
set corners slow
source flow/common.tcl
source flow/scan_common.tcl
open_stage 2_2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Choose the flops: every DFFHQN but synchronizer first stages and the reset synchronizer
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    if {[is_first_stage $inst] || [in_reset_synchronizer $inst]} {
        lappend kept [$inst getName]
        continue
    }

    # Replace the flop by its scan twin under the same name, on the same nets
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}_scan"]
    foreach pin {CLK D QN VDD VSS} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    $twin setLocation {*}[$inst getLocation]
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

# Report the swap
set report [open $out/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "plain [llength $kept]"
foreach name [lsort $kept] {
    puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] kept plain"
save_stage 2_3_scan_swap
