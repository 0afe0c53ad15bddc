# Flavour swaps on the routed database

source flow/common.tcl
source flow/corners.tcl
set final $build/final
file mkdir $final
read_db $results/6_finish.odb
read_corner_views {slow fast}
apply_settings
set clock_tree_built 1

# Read the constraints between two reads of the parasitics, as sign-off does
# The port budgets take the register nearest the mean clock arrival as their reference, which only the extracted tree
# gives, and a port load that the constraints set is timed only once the parasitics are read again. Read ahead of the
# parasitics, the constraints took a register 14 to 20 ps later than the mean (signoff-25's database), which read
# scan input hold up to 18 ps better than sign-off.
foreach corner $corners {
    read_spef -corner $corner $results/6_finish.spef
}
read_sdc constraints/afc_engine_flow.sdc
foreach corner $corners {
    read_spef -corner $corner $results/6_finish.spef
}
set block [ord::get_db_block]
set report [open $reports/7_1_eco_vt.rpt w]
report_line $report "before the swaps, with the finish stage's parasitics:"
report_corners $report

# Note each cell's master
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Swap to faster flavours on the failing paths
# The kit's three flavours of a cell share outline, pins and blockages, and differ only in their implant layers (all
# 212 cells of the three LEFs compared), so a swap leaves every wire valid and needs no routing. What setup is left
# goes to the cell edits of eco.tcl, which route again.
# The resizer's edits call back into the global router, which crashes on them unless its incremental mode is open.
# The mode is never closed, so no net is routed again.
global_route -start_incremental
# The last-gasp phase sizes cells up and swaps pins even with this sequence, so it is skipped with the other moves.
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down

# Slow the launching cells of hold misses down by one flavour where setup allows
# A hold miss here is a scan hop or a short path between drop counters, and its launching flop is its only cell. Each
# cell on the path goes one flavour slower (SL, then L, then R) and keeps the change only if its own setup slack at
# the slow corner stays above 5 ps and the endpoint's hold slack rises. Hold is taken to 5 ps: a first trial to 0 ps on
# route-10 ended at 0.0 ps, and with a target of 2 ps route-11 ended at +2.2 ps at FF on this extraction while
# sign-off's own read -0.4 ps on the same endpoint (a scan hop), a gap of 2.6 ps.
set slower {SL L L R}
set handle [open build/celllist/dont_use.txt]
set banned [lmap name [split [string trim [read $handle]] "\n"] {list $name 1}]
close $handle
set banned [concat {*}$banned]
set hold_margin 5.0
set hold_swaps 0
for {set pass 1} {$pass <= 5} {incr pass} {
    # Read every path before the first swap, which frees the path objects but not the pins and cells
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $hold_margin] {
        set endpoint [get_property $path endpoint]
        set end_inst [get_property [get_cells -of_objects $endpoint] full_name]
        set cells {}
        foreach point [get_property $path points] {
            set inst [get_cells -quiet -of_objects [get_property $point pin]]
            if {$inst ne "" && [get_property $inst full_name] ne $end_inst && $inst ni $cells} {
                lappend cells $inst
            }
        }
        lappend misses [list $endpoint $cells]
    }
    if {[llength $misses] == 0} {
        break
    }
    set progress 0
    foreach miss $misses {
        lassign $miss endpoint cells
        foreach inst $cells {
            set cell [get_property $inst ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $cell -> base flavour] || $flavour eq "R"} {
                continue
            }
            set target $base[dict get $slower $flavour]
            if {[dict exists $banned $target]} {
                continue
            }
            set hold_before [get_property $endpoint slack_min]
            replace_cell $inst $target
            set setup_after [tcl::mathfunc::min {*}[lmap output [get_pins -of_objects $inst -filter "direction == output"] {
                get_property $output slack_max}]]
            if {$setup_after < 5.0 || [get_property $endpoint slack_min] <= $hold_before} {
                replace_cell $inst $cell
            } else {
                incr hold_swaps
                incr progress
                break
            }
        }
    }
    if {$progress == 0} {
        break
    }
}
report_line $report "flavour swaps for hold: $hold_swaps"

# Check that only flavours changed
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco_vt: a cell was added: $name"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} {
        continue
    }
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
        error "eco_vt: $name changed from $old to $new, which is not a flavour swap"
    }
    incr swaps
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco_vt: the cell count changed"
}
report_line $report "flavour swaps in all: $swaps"

# Write the final views and time them with fresh extraction
write_final $final
extract_corners $final/afc_engine.spef
report_line $report "after the swaps:"
report_corners $report
close $report
