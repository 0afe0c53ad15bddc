# Detailed route of the ECO's edits, one attempt a session

source flow/common.tcl
source flow/corners.tcl
set final $build/final
# The stage runs alone and is mostly detailed routing, so it takes 12 threads, pinned like the main route
set_thread_count 12
read_db $results/7_eco_edit.odb
read_corner_views {slow typical fast}
apply_settings
set clock_tree_built 1
set block [ord::get_db_block]
set attempt $::env(ECO_ATTEMPT)
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set report [open $reports/7_eco.rpt a]

# Drop the wires of the edited nets, and of the nets whose pins had no access point in an earlier attempt
# A new cell can take the only access point of a pin beside it, and the router then stops with DRT-1231 on a net that
# nothing touched. On route-14 it stopped so on the scan enable pin of u_stats.g_space[0].g_entry[105].value[20], far
# from any edit, in each of three trials; with that net routed again from its guides the route went on.
set handle [open $results/7_eco_nets.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
if {[file exists $reports/7_eco_access.txt]} {
    set handle [open $reports/7_eco_access.txt]
    foreach pin [split [string trim [read $handle]] "\n"] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_route: cell of pin $pin not found"
        }
        lappend names [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
    }
    close $handle
}
set dropped 0
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name not found"
    }
    if {[llength [$net getGuides]] == 0} {
        error "eco_route: net $name has no global route guides"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr dropped
}
report_line $report "pass $pass, detailed route attempt $attempt: wires of $dropped nets dropped"

# Cap the rounds as the main route does
set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 22}]
utl::teeFileBegin $reports/7_eco_route_${pass}_$attempt.log
set failed [catch {detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter $rounds -verbose 1} message]
utl::teeFileEnd
if {$failed} {
    set handle [open $reports/7_eco_route_${pass}_$attempt.log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {[llength $pins] == 0} {
        error "eco_route: detailed route failed in attempt $attempt: $message"
    }
    # Note the pins for the next attempt, which the Makefile starts in a new session
    set handle [open $reports/7_eco_access.txt a]
    foreach {match pin} $pins {
        puts $handle $pin
    }
    close $handle
    report_line $report "detailed route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access"
    close $report
    exit 3
}
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the final views again
write_final $final

# Count the router's markers
set handle [open $reports/7_eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
report_line $report "detailed route markers after the ECO: $markers"

# Report timing with fresh extraction
# The constraints are read between two reads of the parasitics, as sign-off reads them, so that the port budgets take
# their reference register from the extracted tree.
extract_corners $final/afc_engine.spef
read_sdc constraints/afc_engine_flow.sdc
foreach corner $corners {
    read_spef -corner $corner $final/afc_engine.spef
}
report_line $report "after the ECO:"
report_corners $report
report_clocks $report
report_design $report
close $report
if {$markers > 0} {
    error "eco_route: $markers markers left after the ECO's detailed route"
}
