# Detailed routing

source flow/common.tcl
source flow/corners.tcl
open_corners 5_1_grt
# Detailed routing is the longest stage and runs alone, so it takes 12 threads, pinned so that the route repeats
set_thread_count 12
set report [open $reports/5_2_route.rpt w]

# Route in detail
# The rounds are capped, at iteration 22 by default as in the Makefile, so that a route that stalls on leftover
# congestion still saves its database.
set rounds [expr {[info exists ::env(DETAIL_ROUTE_ROUNDS)] ? $::env(DETAIL_ROUTE_ROUNDS) : 22}]
report_line $report "detailed routing rounds at most: $rounds"
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $rounds \
    -drc_report_iter_step 5 -verbose 1
set violations [check_antennas -report_file $reports/5_2_antennas.rpt]
report_line $report "antenna violations after detailed route: $violations"
write_db $results/5_2_route.odb

# Count the router's markers
set handle [open $reports/5_2_route_drc.rpt]
report_line $report "detailed route markers: [regexp -all -line {^violation type} [read $handle]]"
close $handle
close $report
