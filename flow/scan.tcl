# Scan flop swap

source flow/common.tcl
open_stage 2_3_pdn
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for its scan twin of the same drive and flavour
# The twin has two more pins, so swapMaster refuses it. Each flop is rebuilt under its own name instead.
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R)$} [$master getName] -> drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            error "scan: [$inst getName] is a [$master getName], which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin scan_swap_$name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan rename $name
    dict incr counts [$twin getName]
}
global_connect

# Check that no plain flop is left
set plain [get_cells -quiet -filter "ref_name =~ DFFHQN*"]
if {[llength $plain]} {
    error "scan: [llength $plain] flops were not swapped"
}

write_db $results/2_4_scan.odb
set report [open $reports/2_4_scan.rpt w]
set total 0
dict for {name count} $counts {
    report_line $report [format "%-22s %6d" $name $count]
    incr total $count
}
report_line $report "flops swapped: $total, scan enables on [$scan_enable getName]: [llength [$scan_enable getITerms]] pins"
close $report
