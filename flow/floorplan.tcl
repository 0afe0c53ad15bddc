# Floorplan

source flow/common.tcl

# Load the synthesized netlist
read_views
read_verilog $results/1_synth.v
link_design $design
read_sdc constraints/afc_engine_flow.sdc
set block [ord::get_db_block]

# Sum the cell area, counting each flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Size the smallest die at 1.6:1 whose core holds the cells at 54% utilization
# The core top sits on a 2.16 um grid, a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so that
# macros flush with it keep their pins on track. The core bottom moves by whole rows to set the utilization. The
# search starts from a die without margins and grows it, because the core is wider than 1.6 times its height.
set utilization 0.54
set aspect 1.6
set margin 2.16
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {0.24 * floor(sqrt($core_target / $aspect) / 0.24)}]
while 1 {
    set die_width [expr {$aspect * $die_height}]
    set core_width [expr {0.054 * floor(($die_width - 2 * $margin) / 0.054 + 1e-6)}]
    set core_top [expr {2.16 * floor(($die_height - $margin) / 2.16 + 1e-6)}]
    set rows [expr {round($core_target / $core_width / 0.27)}]
    set core_height [expr {0.27 * $rows}]
    if {$core_top - $core_height >= $margin - 1e-6} {
        break
    }
    set die_height [expr {$die_height + 0.24}]
}
set core_bottom [expr {$core_top - $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $core_bottom [expr {$margin + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl
apply_settings

# Find the register files by master and path
set slots {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {u_(ing|egr)_tbl[./]u_([ed][01])[./]u_mem$} $name -> space copy]} {
        error "floorplan: register file $name is not in a known slot"
    }
    dict set slots $space $copy $inst
}
foreach space {ing egr} {
    foreach copy {e0 e1 d0 d1} {
        if {![dict exists $slots $space $copy]} {
            error "floorplan: no register file for $space $copy"
        }
    }
}
if {[llength $macros] != 8} {
    error "floorplan: expected 8 register files, found [llength $macros]"
}

# Place the register files as four facing pairs in one row flush with the north edge
# Each pair is an enqueue and a dequeue copy with their pins facing a channel. One row keeps the band that the
# register files block for M1 to M4 one macro tall, so horizontal wires cross it only over its upper half.
set macro_width 8.36
set macro_height 33.6
set channel 24.0
set upper_y [expr {$core_top - $macro_height}]
set pairs [list {ing e0 d0} {ing e1 d1} {egr e0 d0} {egr e1 d1}]
set index 0
set previous_right ""
set gaps {}
foreach pair $pairs {
    lassign $pair space enqueue dequeue
    set centre [expr {$margin + (2 * $index + 1) * $core_width / 8.0}]
    set middle [expr {0.432 * round($centre / 0.432)}]
    set left_x [expr {$middle - $channel / 2 - $macro_width}]
    set right_x [expr {$middle + $channel / 2}]
    foreach {copy x orientation} [list $enqueue $left_x MY $dequeue $right_x R0] {
        set inst [dict get $slots $space $copy]
        place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation $orientation
        $inst setPlacementStatus FIRM
    }

    # Keep the global placer out of the channel mouth
    # The blockage is soft, so repair buffers may still land there.
    set mouth_y [expr {$upper_y - 2.0}]
    create_blockage -region [list [expr {$left_x + $macro_width + 2.0}] [expr {$mouth_y - 4.0}] \
                                  [expr {$right_x - 2.0}] [expr {$mouth_y + 2.0}]] -soft

    # Note the gap between this pair and the one before it, whose rows are removed after the taps
    if {$previous_right ne ""} {
        lappend gaps [list $previous_right $left_x]
    }
    set previous_right [expr {$right_x + $macro_width}]
    incr index
}

# Insert taps and cut the rows 2 um clear of the macros
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

# Remove the rows in the gaps between neighbouring pairs, with their taps and end caps
# Over a register file only M6 runs east and west, so a cell in the 12 um gap that serves logic in a channel
# sends its wires over a register file on M6. route-10 put egress drop counters in the gap between the two egress
# pairs, with their flops in the channel: 394 M6 wires crossed the first egress dequeue copy, against 340 over
# the ingress one, whose gap the placer had left empty, and 749 of the global router's 779 overflow markers lay
# at the egress pairs. Without rows no cell, clock buffer or repair buffer can stand there. A hard blockage would
# do the same for the placer, but the gap's own taps and end caps would then stand in it and fail legality.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed_rows {}
foreach gap $gaps {
    lassign [lmap value $gap {expr {round($value * $dbu)}}] gap_x0 gap_x1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $gap_x0 && [$box xMax] <= $gap_x1 && [$box yMax] > round(($upper_y - 2.0) * $dbu)} {
            lappend removed_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbRow_destroy $row
        }
    }
}
set removed_cells 0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        continue
    }
    set cell [$inst getBBox]
    foreach row $removed_rows {
        lassign $row x0 y0 x1 y1
        if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
            odb::dbInst_destroy $inst
            incr removed_cells
            break
        }
    }
}
if {[llength $gaps] != 3 || [llength $removed_rows] == 0} {
    error "floorplan: expected rows to remove in 3 gaps, found [llength $gaps] gaps and [llength $removed_rows] rows"
}

# Record the floorplan
write_db $results/2_1_floorplan.odb
set report [open $reports/2_1_floorplan.rpt w]
report_line $report [format "synthesized cell area with scan flops: %.1f um2" $cell_area]
report_line $report [format "register file area: %.1f um2" $macro_area]
report_line $report "rows removed in the gaps between register file pairs: [llength $removed_rows], with $removed_cells taps and end caps"
report_line $report [format "die: %.3f x %.3f um, core: %.3f x %.3f um" $die_width $die_height $core_width $core_height]
report_line $report [format "starting utilization: %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst $macros {
    set box [$inst getBBox]
    report_line $report [format "%-28s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]]
}
close $report
