# Clock tree repair
# The repair runs in a session of its own on the tree stage's database. In the same session as the tree, whose
# scan reordering removes buffers through the database, repair_design stopped with signal 11 in
# dbNetwork::findFlatDbNet on the place-11 trial; on a fresh read of the same database it ran clean.

source flow/common.tcl
source flow/corners.tcl
read_db $results/4_1_tree.odb
read_corner_views
apply_settings
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Time the tree with port budgets against the mean arrival
set clock_tree_built 1
read_sdc constraints/afc_engine_flow.sdc
estimate_parasitics -placement
set report [open $reports/4_cts.rpt w]
report_line $report "before repair:"
report_corners $report
report_clocks $report

# Repair setup, then hold at the slow and fast corners together
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
# The constraints carry 8 ps of hold uncertainty already. A further 15 ps of margin here took about 14,000
# buffers, mostly on scan hops between gated leaves, which crowded the drop counters beyond what routing cleared.
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/4_cts.odb

# Report timing and the tree
estimate_parasitics -placement
report_line $report "after repair:"
report_corners $report
report_clocks $report
report_design $report
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $reports/4_cts.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/4_cts.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} >> $reports/4_cts.rpt
