# Placement

source flow/common.tcl
open_stage 2_4_scan

# Place globally and stitch the scan chains
source flow/global_place.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup at the slow corner
# A second round after legalization recovers what the first one's moves cost.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 20 -repair_tns 100
    detailed_placement
}
check_placement -verbose

write_db $results/3_place.odb

# Report timing at the slow corner
estimate_parasitics -placement
set rpt $reports/3_place.rpt
set report [open $rpt w]
report_line $report [format "worst setup slack: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
report_line $report [format "total negative slack: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_line $report [format "worst hold slack: %.1f ps (ideal clocks, before hold repair)" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set instances 0
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr instances
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
report_line $report [format "instances: %d, standard cells without taps: %d, cell area: %.1f um2" $instances $cells $cell_area]
report_line $report [format "target density: %.2f" $density]

# List the worst paths
report_line $report "worst 20 setup paths:"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    report_line $report [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $rpt
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} >> $rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt

# Save a picture without the power grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/place.png

# Estimate congestion by a global route, which is not saved
# The clock nets have no tree yet, so they are left out.
set_global_routing_layer_adjustment M2-M7 0.25
utl::teeFileAppendBegin $rpt
global_route -allow_congestion -verbose -skip_large_fanout_nets 200 -congestion_iterations 10 \
    -congestion_report_file $reports/3_place_congestion.rpt
utl::teeFileEnd
