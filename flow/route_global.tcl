# Global routing

source flow/common.tcl
source flow/corners.tcl
open_corners 4_2_split
set block [ord::get_db_block]
set report [open $reports/5_route.rpt w]

# Count the markers of a router's report
# The incremental route writes no report even when it warns of congestion (GRT-0115), so a missing file is no zero.
proc count_markers {path} {
    if {![file exists $path]} {
        return "not reported, no file written"
    }
    set handle [open $path]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $markers
}

# Take the non-default rule off the gated branches
# The tree builder gives each clock gate's output and its first tree net double spacing. With about 700 gates packed
# around the register files, those short nets crowded M4 and M6, and the global router itself dropped the rule from
# some of them after 50 rounds of congestion repair. Only the ungated trunks keep it.
set released 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [regexp {gated_cl(oc)?k$} [$net getName]]} {
        $net setNonDefaultRule NULL
        incr released
    }
}
report_line $report "clock nets released from the non-default rule: $released"

# Route globally on M2 to M7
# M8 and M9 carry only the supply straps. Over the register files M1 to M4 are blocked, so every net that crosses
# a column runs on M6 there. The overflow is on the horizontal layers M4 and M6, so only the pin-access layers M2
# and M3 keep the platform's reserve of a quarter.
# Each round of congestion repair detours nets further. After 5 rounds the slow corner's setup slack had fallen from
# -79 to -391 ps, and after 30 rounds to -816 ps with 309 overflows left, so one round is run and the detailed router
# resolves the rest.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.05
global_route -verbose -allow_congestion -congestion_iterations 1 -congestion_report_file $reports/5_1_congestion.rpt
report_line $report "global route overflow markers: [count_markers $reports/5_1_congestion.rpt]"

# Repair with global-route parasitics, legalize the repairs and reroute the nets they touched, twice
# The repairs time the nets they change on placement estimates until those are rerouted. In route-9 one round ended
# at -7.0 ps of setup at SS and +3.0 ps of hold, which read -20.8 ps and -13.2 ps at FF once rerouted, so a second
# round starts from the rerouted design. The incremental route takes 50 rounds of congestion repair unless told
# otherwise, and stops with an error on what is left, so it gets the first pass's settings.
estimate_parasitics -global_routing
report_line $report "global route, before repair:"
report_corners $report
foreach round {1 2} {
    repair_design
    repair_timing -setup -setup_margin 10 -repair_tns 100
    repair_timing -hold -hold_margin 5
    global_route -start_incremental
    detailed_placement
    write_db $results/5_1_repair.odb
    global_route -end_incremental -allow_congestion -congestion_iterations 1 \
        -congestion_report_file $reports/5_1_congestion_repair_$round.rpt
    report_line $report "global route overflow markers after repair round $round:\
        [count_markers $reports/5_1_congestion_repair_$round.rpt]"
    estimate_parasitics -global_routing
    report_line $report "global route, after repair round $round:"
    report_corners $report
}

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
# Detailed routing takes about an hour here. From the end of this stage to the finish, setup at SS rose by 26.4 ps in
# route-20 and by 41.7 ps in route-21, and the ECO's flavour swaps add a few more, so a stage that ends within 40 ps
# goes on.
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$worst < -40.0} {
    close $report
    error [format "route: setup WNS %.1f ps at global route, too far off to route in detail" $worst]
}
close $report
