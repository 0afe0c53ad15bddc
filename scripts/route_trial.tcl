# Trial global route of a placed or clock-tree database, for judging placement changes
#
# Runs the first pass of the route-global stage (same layers and adjustments, one round of congestion repair, no
# timing repair) on DATABASE and counts the overflow markers in 20 um bins and in the window WINDOW
# ("x0 y0 x1 y1" in um, by default the spot under the register file ing e1). Clock nets are routed as they stand,
# the gated branches without their non-default rule.
# Usage: DATABASE=... BUILD_DIR=... [WINDOW="..."] openroad -no_init -exit -threads N scripts/route_trial.tcl

source flow/common.tcl
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    error "route_trial: DATABASE is not set or names no file"
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_db $::env(DATABASE)
read_timing_views
apply_settings
set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : "45 55 75 115"}]
if {[llength $window] != 4} {
    error "route_trial: WINDOW must be four numbers"
}
lassign $window wx0 wy0 wx1 wy1

# Take the non-default rule off the gated clock branches, as the route-global stage does
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [regexp {gated_cl(oc)?k$} [$net getName]]} {
        $net setNonDefaultRule NULL
    }
}

set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.05
set congestion $reports/route_trial_congestion.rpt
file delete -force $congestion
global_route -verbose -allow_congestion -congestion_iterations 1 -congestion_report_file $congestion
if {![file exists $congestion]} {
    error "route_trial: the global router wrote no congestion report"
}

# Count the markers by bin and inside the window
set handle [open $congestion]
set text [read $handle]
close $handle
set total 0
set inside 0
set bins {}
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    incr total
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x >= $wx0 && $x < $wx1 && $y >= $wy0 && $y < $wy1} {
        incr inside
    }
    dict incr bins [expr {20 * int($x / 20)}],[expr {20 * int($y / 20)}]
}
if {$total != [regexp -all -line {^violation type} $text]} {
    error "route_trial: a marker without a box in $congestion"
}
puts "route_trial: markers $total, in the window ($window) $inside"
set ranked [lsort -integer -decreasing -index 1 [lmap {key count} $bins {list $key $count}]]
foreach entry [lrange $ranked 0 7] {
    puts "route_trial: bin at ([lindex $entry 0]) um: [lindex $entry 1] markers"
}
