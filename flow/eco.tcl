# Timing ECO on the routed database

source flow/common.tcl
source flow/corners.tcl
# Start from the flavour swaps of eco_vt.tcl in the final views
set final $build/final
# The stage runs alone and is mostly detailed routing, so it takes 12 threads, pinned like the main route
set_thread_count 12
read_db $final/afc_engine.odb
read_corner_views {slow typical fast}
apply_settings
set clock_tree_built 1
read_sdc constraints/afc_engine_flow.sdc
set block [ord::get_db_block]
set report [open $reports/7_eco.rpt w]

# Read sign-off's parasitics, or those of the finish stage when sign-off has not seen this database
# Sign-off extracts the database named in its configuration, so its files are current only when they are newer.
# Nothing is extracted here ahead of the edits, because extraction drops the router's patches.
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff_full"}]
set spef_files [glob -nocomplain $signoff_dir/parasitics/*.spef]
set current [expr {[llength $spef_files] > 0}]
foreach spef $spef_files {
    if {[file mtime $spef] < [file mtime $final/afc_engine.odb]} {
        set current 0
    }
}
if {$current} {
    foreach spef $spef_files {
        set name [string tolower [file rootname [file tail $spef]]]
        set corner [dict get {ss slow wc slow slow slow tt typical tc typical typical typical ff fast bc fast fast fast} $name]
        if {$corner in $corners} {
            read_spef -corner $corner $spef
        }
    }
    report_line $report "parasitics: sign-off's, from $signoff_dir/parasitics"
} else {
    foreach corner $corners {
        read_spef -corner $corner $final/afc_engine.spef
    }
    report_line $report "parasitics: the finish stage's, sign-off has not seen this database"
}
report_line $report "before the ECO:"
report_corners $report

# Collect the signal nets that the main route left in its markers
set handle [open $reports/5_2_route_drc.rpt]
set marked {}
set unknown 0
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        incr unknown
    } elseif {[$net getSigType] ni {POWER GROUND}} {
        dict set marked [$net getName] $net
    }
}
close $handle
report_line $report "nets in the main route's markers: [dict size $marked], names not found: $unknown"

# Stop here when nothing is violated
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set clock_slew 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clock_slew [expr {max($clock_slew, [[lindex [$pin vertices] 0] slew_scenes_string rise [list [sta::find_scene typical]] max 0 2])}]
}
report_line $report [format "worst register clock slew at the typical corner: %.1f ps" $clock_slew]
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $clock_slew <= 55.0 && [dict size $marked] == 0} {
    report_line $report "nothing to repair, the database is left as it is"
    close $report
    exit
}
report_line $report "electrical violations: $electrical"
if {[info exists ::env(ECO_CELLS)] && !$::env(ECO_CELLS)} {
    report_line $report "ECO_CELLS is 0: no cell is added or moved, and what is above stays open"
    close $report
    exit
}

# Note each cell's master and place before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Split the clock leaf nets whose flops still see slow edges
# route-10's finish had 16 register clock pins over 60 ps at TT, on six drop-counter leaf nets that spread over 41 to
# 65 um, where a stronger driver barely helps. The limit here is taken over every loaded corner, so at 60 ps it
# reaches those nets at SS.
set split [split_clock_nets 60]
report_line $report "clock leaf nets split for slew: [llength $split]"

# Note the nets of both halves, whose old wires still reach the flops that moved
set split_nets {}
foreach copy $split {
    set buffer [$block findInst [regsub {_split[0-9]*$} [$copy getName] {}]]
    foreach inst [list $copy $buffer] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set split_nets [$net getName] $net
            }
        }
    }
}

# Strengthen the clock buffers behind slow register clock edges
# The limit is 60 ps at the typical corner. A buffer whose flops see more than 55 ps moves one size up, so that the
# latency of its branch changes little ahead of the timing repair.
set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set typical [list [sta::find_scene typical]]
set slow_buffers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [[lindex [$pin vertices] 0] slew_scenes_string rise $typical max 0 2]
    if {$slew <= 55.0} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $stronger [[[$driver getInst] getMaster] getName]]} {
        dict set slow_buffers [[$driver getInst] getName] [$driver getInst]
    }
}
dict for {name buffer} $slow_buffers {
    $buffer swapMaster [[ord::get_db] findMaster [dict get $stronger [[$buffer getMaster] getName]]]
}
report_line $report "clock buffers upsized for slew: [dict size $slow_buffers]"

# Repair on the routed database
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3

# Legalize only the new and resized cells
# Every other cell is locked, so that its wiring stays valid, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Drop the wires of every net on a new, resized or moved cell
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# Route the marked nets again from fresh guides as well, when asked to
# The global router saw no overflow where route-7 and route-8 left most of their markers, so fresh guides follow the
# same paths there, and ripping those nets up would start that spot's repair over. By default the detailed router
# goes on repairing them where they lie.
set reroute_marked [expr {[info exists ::env(ECO_REROUTE_MARKED)] ? $::env(ECO_REROUTE_MARKED) : 0}]
if {$reroute_marked} {
    set touched [dict merge $touched $marked]
}

# Return the signal nets of every cell in the same rows as the given cells and within a distance of them
# A new or moved cell can take the only access point of a pin beside it, and the router then stops with DRT-1231 on
# a net that nothing touched, so the neighbours' nets are routed again too.
proc neighbour_nets {cells distance} {
    set block [ord::get_db_block]
    set bucket 2000
    set grid {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
            dict lappend grid $x,[expr {([$box yMin] + [$box yMax]) / 2 / $bucket}] $inst
        }
    }
    set nets {}
    foreach cell $cells {
        set box [$cell getBBox]
        set x0 [expr {[$box xMin] - $distance}]
        set x1 [expr {[$box xMax] + $distance}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
            for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
                if {![dict exists $grid $x,$y]} {
                    continue
                }
                foreach inst [dict get $grid $x,$y] {
                    set other [$inst getBBox]
                    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] <= $y0 || [$other yMin] >= $y1} {
                        continue
                    }
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                            dict set nets [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    return $nets
}

# Add the nets of the changed cells' neighbours
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed_cells $inst
    }
}
set touched [dict merge $touched [neighbour_nets $changed_cells 500] $split_nets]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
report_line $report "cells new, resized or moved: $changed, nets rerouted with their neighbours': [dict size $touched], marked nets ripped up: [expr {$reroute_marked ? [dict size $marked] : 0}]"

# Route the touched nets and fill again
global_route -end_incremental -allow_congestion -congestion_iterations 1 \
    -congestion_report_file $reports/7_eco_congestion.rpt
# Cap the rounds as the main route does
# On route-9 the router's first round counted as many markers as a route from scratch. On route-14's clean route
# (eco-15) it counted 5,389, and from the eighth round on the rounds took seconds and left 1,704 as they were.
set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 22}]
report_line $report "ECO detailed routing rounds at most: $rounds"
# On DRT-1231 the nets around the named pins are ripped up as well, and the route starts again, three times at most.
for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $reports/7_eco_route_$attempt.log
    set failed [catch {detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter $rounds -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
        break
    }
    set handle [open $reports/7_eco_route_$attempt.log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {$attempt >= 3 || [llength $pins] == 0} {
        error "eco: detailed route failed in attempt $attempt: $message"
    }
    set cells {}
    foreach {match pin} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: cell of pin $pin not found"
        }
        lappend cells $inst
    }
    set nets [neighbour_nets $cells 1000]
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    report_line $report "detailed route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, [dict size $nets] nets around them ripped up"
}
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the final views again
write_final $final

# Count the router's markers
set handle [open $reports/7_eco_drc.rpt]
report_line $report "detailed route markers after the ECO: [regexp -all -line {^violation type} [read $handle]]"
close $handle

# Report timing with fresh extraction
extract_corners $final/afc_engine.spef
report_line $report "after the ECO:"
report_corners $report
report_clocks $report
report_design $report
close $report
