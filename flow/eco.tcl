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
set block [ord::get_db_block]
# The Makefile runs the stage in passes, each reading the last one's routed and extracted result
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set report [open $reports/7_eco.rpt [expr {$pass == 1 ? "w" : "a"}]]
report_line $report "ECO pass $pass"
# The route of eco_route.tcl runs only when this stage leaves its list of nets
file delete -force $results/7_eco_nets.txt $results/7_eco_edit.odb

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
set parasitics {}
if {$current} {
    foreach spef $spef_files {
        set name [string tolower [file rootname [file tail $spef]]]
        set corner [dict get {ss slow wc slow slow slow tt typical tc typical typical typical ff fast bc fast fast fast} $name]
        if {$corner in $corners} {
            dict set parasitics $corner $spef
        }
    }
    report_line $report "parasitics: sign-off's, from $signoff_dir/parasitics"
} else {
    foreach corner $corners {
        dict set parasitics $corner $final/afc_engine.spef
    }
    report_line $report "parasitics: the last extraction's, sign-off has not seen this database"
}

# Read the constraints between two reads of the parasitics, as sign-off does
# The port budgets take the register nearest the mean clock arrival as their reference, which only the extracted tree
# gives, and a port load that the constraints set is timed only once the parasitics are read again. Read ahead of the
# parasitics (eco-24), the constraints took a register 14 to 20 ps later than the mean, and the two scan input hold
# misses of signoff-25 (-3.4 ps at SS, -4.7 ps at FF) read +14.5 and +7.2 ps here.
dict for {corner spef} $parasitics {
    read_spef -corner $corner $spef
}
read_sdc constraints/afc_engine_flow.sdc
dict for {corner spef} $parasitics {
    read_spef -corner $corner $spef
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
# Clock pins above this slew at the typical corner get a buffer of their own leaf (sign-off's limit is 60 ps)
set slew_select [expr {[info exists ::env(ECO_SLEW_SELECT)] ? $::env(ECO_SLEW_SELECT) : 57.0}]
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $clock_slew <= $slew_select && [dict size $marked] == 0} {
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

# Split the clock leaves whose register clock pins see a slow edge
# On route-14 the slowest pins hung at the far ends of drop-counter leaf nets: the worst flop lay 38 um from its leaf
# buffer on a 93 um wire, 24 um of it on M3, and a stronger driver barely helped. Each such leaf keeps the pins
# within reach of its buffer, and every other pin moves to a new buffer beside its cluster, which hangs on the leaf
# net itself, so that only that leaf is routed again: copies of the leaf buffer hung on the parent net (a trial on
# route-14) rerouted the parent and clocked the entry's other leaves up to 20 ps later. Moving only the slow pins
# was not enough: the leaf net routed again among finished wires came out longer for the pins that stayed (the
# first try of eco-20: the worst pin rose to 92.6 ps on a leaf that had read 57.5). A buffer takes pins of one leaf
# that lie within 20 um of each other (Manhattan), all pairs, so that its own net stays short.
proc list_sum {values} {
    return [expr [join [concat 0 $values] +]]
}
proc slew_typical {pin} {
    return [[lindex [$pin vertices] 0] slew_scenes_string rise [list [sta::find_scene typical]] max 0 2]
}
set leaf_reach [expr {1000 * ([info exists ::env(ECO_LEAF_REACH)] ? $::env(ECO_LEAF_REACH) : 20.0)}]
set slow_leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[slew_typical $pin] > $slew_select} {
        set net [get_nets -of_objects $pin]
        dict set slow_leaves [get_full_name $net] $net
    }
}
set clusters {}
set touched_leaves {}
dict for {net_name net} $slow_leaves {
    set loads {}
    set driver ""
    foreach pin [get_pins -of_objects $net] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {[get_property $pin direction] eq "output"} {
            set driver [get_cells -of_objects $pin]
            set driver_x $x
            set driver_y $y
        } else {
            lappend loads [list $pin $x $y]
        }
    }
    if {$driver eq "" || ![string match BUF* [get_property $driver ref_name]]} {
        error "eco: clock net $net_name has no buffer driving it"
    }
    set far {}
    foreach load $loads {
        lassign $load pin x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach || [slew_typical $pin] > $slew_select} {
            lappend far $load
        }
    }
    dict set touched_leaves $net_name 1
    set groups {}
    foreach member $far {
        lassign $member pin x y
        # Join the first group whose every pin lies within reach of this one, or start a group
        set placed 0
        for {set index 0} {$index < [llength $groups] && !$placed} {incr index} {
            set near 1
            foreach other [lindex $groups $index] {
                if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) > 20000} {
                    set near 0
                }
            }
            if {$near} {
                lset groups $index [concat [lindex $groups $index] [list $member]]
                set placed 1
            }
        }
        if {!$placed} {
            lappend groups [list $member]
        }
    }
    foreach group $groups {
        lappend clusters [list $net_name $group]
    }
}
report_line $report [format "leaf nets with a register clock pin above %.1f ps at the typical corner: %d, split into %d clusters" \
    $slew_select [dict size $slow_leaves] [llength $clusters]]
if {[llength $clusters] > 40} {
    error "eco: [llength $clusters] clusters of far clock pins; this stage splits a few leaves only"
}

# Find the hold misses
# Only endpoints below the selection slack get cells, each a chain of delay buffers in front of its pin that lifts it to
# the target. On route-14 the one miss was a scan input, scan_in[1] to u_ing_pool.port_limit[279]/SI, whose path has
# only the port buffer (already RVT) and 93 um of wire; every other endpoint read +4.9 ps or more at FF. A general
# hold repair here added 35 buffers and split clock leaves (eco-15), and a leaf split that hangs a copy on the parent
# net reroutes that net and clocked the entry's other leaves up to 20 ps later, which broke hold on their scan hops
# (eco-16, and a trial on route-14 with four copies: -17.4 ps at FF).
# A pass that splits clock leaves moves the clocks of those leaves' pins, which its parasitics cannot time until the
# new nets are routed and extracted, so a hold miss that starts or ends on a register of such a leaf waits for the
# next pass.
# Every endpoint below 5 ps is selected: the flow's extraction and sign-off's differ by up to 2.6 ps on scan hops
# (route-11), and signoff-20's worst hold at FF, +2.0 ps, sat on the earlier 2 ps threshold.
set hold_select [expr {[info exists ::env(ECO_HOLD_SELECT)] ? $::env(ECO_HOLD_SELECT) : 5.0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 10.0}]
# A BUFx2 RVT adds about 8 ps at FF with one scan input as its load.
set hold_step 8.0
set hold_cell BUFx2_ASAP7_75t_R
proc register_leaf {object} {
    set cells [get_cells -quiet -of_objects $object]
    if {$cells eq ""} {
        return ""
    }
    set clock [get_pins -quiet -of_objects $cells -filter "lib_pin_name == CLK"]
    if {$clock eq ""} {
        return ""
    }
    return [get_full_name [get_nets -of_objects [lindex $clock 0]]]
}
set misses {}
set waiting 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_select -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    if {[dict exists $touched_leaves [register_leaf $endpoint]] || [dict exists $touched_leaves [register_leaf $startpoint]]} {
        incr waiting
        continue
    }
    lappend misses [list $endpoint [get_property $path slack]]
}
report_line $report "hold endpoints below [format %.1f $hold_select] ps: [expr {[llength $misses] + $waiting}], $waiting of them\
    on split leaves, which wait for the next pass"

# Find the nets over their slew limit
# In signoff-25 every pin over 320 ps at SS lay on one net, the output of u_csr.reg_wdata[16] (SDFHx1), whose seven
# loads, a scan hop among them, spread across the core. A buffer beside the driver takes every load of such a net,
# so the flop sees a short wire and the long one gets a stronger driver.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_nets {}
foreach {match name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "eco: slew violation on $name, which is not a cell pin"
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        error "eco: slew violation on clock net [get_full_name $net]"
    }
    dict set slew_nets [get_full_name $net] $net
}
report_line $report "nets with a pin over its slew limit: [dict size $slew_nets]"
if {[dict size $slew_nets] > 20} {
    error "eco: [dict size $slew_nets] nets over their slew limit; this stage buffers a few only"
}

if {[llength $clusters] == 0 && [llength $misses] == 0 && [dict size $slew_nets] == 0} {
    report_line $report "no clock pin, hold endpoint or slow net to mend; nothing is added, and what is above stays open"
    close $report
    exit
}
# With the port budgets against the extracted tree's reference register, signoff-25's database had 59 endpoints below
# 5 ps: 54 descriptor inputs at their port registers (+0.2 to +4.9 ps), five scan inputs (the two misses of
# signoff-25 among them) and the scan enable.
if {[llength $misses] > 100} {
    error "eco: [llength $misses] hold endpoints below the selection slack; this stage adds delay cells to a few only"
}

remove_fillers
global_route -start_incremental

# Add a clock buffer at the middle of each cluster
set slew_cell BUFx4f_ASAP7_75t_L
set index 0
foreach cluster $clusters {
    lassign $cluster net_name group
    set pins [lmap member $group {lindex $member 0}]
    set x [expr {[list_sum [lmap member $group {lindex $member 1}]] / [llength $group]}]
    set y [expr {[list_sum [lmap member $group {lindex $member 2}]] / [llength $group]}]
    set name eco_clk_${pass}_$index
    set taken [join [lmap pin $pins {format "%s (%.1f ps)" [get_full_name $pin] [slew_typical $pin]}] ", "]
    insert_buffer -buffer_cell $slew_cell -load_pins $pins -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name eco_clk_net_${pass}_$index
    # The new net is the one that the first pin now sits on; the tool may add a number to the names given
    lassign [lindex $group 0] pin
    set new_net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]] getNet]
    $new_net setSigType CLOCK
    set name [[[$new_net getFirstOutput] getInst] getName]
    report_line $report [format "clock leaf %s: %s at (%.2f, %.2f) takes %s" $net_name $name [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] $taken]
    incr index
}

# Add the delay buffers
set index 0
foreach miss $misses {
    lassign $miss pin slack
    set count [expr {int(ceil(($hold_target - $slack) / $hold_step))}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    # Each buffer goes between the last one and the pin, beside the pin
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
            -location [list [expr {($x - 1500) / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_hold_${pass}_${index}_$step -net_name eco_hold_net_${pass}_${index}_$step
    }
    report_line $report [format "hold endpoint %s at %+.1f ps: %d delay buffers" [get_full_name $pin] $slack $count]
    incr index
}

# Buffer the slow nets beside their drivers
set slew_buffer BUFx4_ASAP7_75t_L
set index 0
dict for {net_name net} $slew_nets {
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    if {$driver eq ""} {
        error "eco: slow net $net_name has no cell driving it"
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    insert_buffer -buffer_cell $slew_buffer -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_slew_${pass}_$index -net_name eco_slew_net_${pass}_$index
    report_line $report [format "slow net %s: a buffer beside %s takes its %d loads" $net_name [get_full_name $driver] \
        [llength $loads]]
    incr index
}

# Legalize only the new cells
# Every other cell is locked, so that its wiring stays valid, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Note the nets of every new, resized or moved cell for the route
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    if {![dict exists $before $name]} {
        lassign [$inst getLocation] x y
        report_line $report [format "new cell %s placed at (%.2f, %.2f)" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
report_line $report "cells new, resized or moved: $changed, their nets: [dict size $touched]"

# Route the new nets globally; the guides are stored in the database
global_route -end_incremental -allow_congestion -congestion_iterations 1 \
    -congestion_report_file $reports/7_eco_congestion.rpt
write_db $results/7_eco_edit.odb
set handle [open $results/7_eco_nets.txt w]
puts $handle [join [dict keys $touched] "\n"]
close $handle
# The detailed route runs in eco_route.tcl, in a session of its own for each attempt: after a stop on DRT-1231 the
# router keeps the markers of its stopped round, and a second attempt in the same session never cleared them (74 and
# 90 markers to the last round, in two trials on route-14).
file delete -force $reports/7_eco_access.txt
close $report
