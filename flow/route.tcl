# Routing

source flow/common.tcl
source flow/corners.tcl
open_corners 4_cts
set block [ord::get_db_block]
set report [open $reports/5_route.rpt w]

# Route globally on M2 to M7
# M8 and M9 carry only the supply straps. Over the register files M1 to M4 are blocked, so every net that crosses
# a column runs on M6 there. M6 and M7 therefore keep nearly all their tracks, while the crowded lower layers
# keep the platform's reserve of a quarter.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
global_route -verbose -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt

# Repair with global-route parasitics
estimate_parasitics -global_routing
report_line $report "global route, before repair:"
report_corners $report
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15

# Legalize the repairs and reroute the nets they touched
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_line $report "global route, after repair:"
report_corners $report

# Repair antennas by the technology rules
set violations [check_antennas]
report_line $report "antenna violations after global route: $violations"
if {$violations} {
    repair_antennas -iterations 5
    check_placement -verbose
}
write_db $results/5_1_grt.odb
write_guides $results/5_1_grt.guide

# Stop short of detailed routing while setup is far off
# Detailed routing takes about an hour here, and it rarely recovers more than a few tens of picoseconds.
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$worst < -30.0} {
    close $report
    error [format "route: setup WNS %.1f ps at global route, too far off to route in detail" $worst]
}

# Route in detail
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $results/5_2_maze.log \
    -drc_report_iter_step 10 -verbose 1
set violations [check_antennas -report_file $reports/5_2_antennas.rpt]
report_line $report "antenna violations after detailed route: $violations"
write_db $results/5_2_route.odb

# Count the router's markers
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
    set handle [open $reports/5_2_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
report_line $report "detailed route markers: $markers"
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $reports/5_route.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/5_route.rpt
