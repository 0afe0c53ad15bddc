# Clock tree

source flow/common.tcl
source flow/corners.tcl
read_db $results/3_place.odb
read_corner_views
apply_settings
read_sdc constraints/afc_engine_flow.sdc
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed
# The platform's clock figure is 51 ohm/um, while M5 has 28 by the fit to extraction (set_extracted_rc).
set_wire_rc -clock -layer M5

# Take the register files off the tree
# The builder would give them a macro tree of their own, clocked well ahead of the flops that feed them.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        dict lappend macro_clocks [$inst getName] [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# Build the trees with LVT buffers
# Dummy loads are left out, because the builder looks their masters up in the fast library too and
# stops with CTS-0118.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets \
    -dont_use_dummy_load

# Return the clock buffers on the ungated part of a tree that drive register clock pins, with their parent nets
proc ungated_leaves {port} {
    set leaves {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match SDFH* $master]} {
                incr sinks
            }
        }
        set driver [$net getFirstOutput]
        if {$sinks && $driver ne "NULL"} {
            set buffer [$driver getInst]
            lappend leaves [list $buffer [[$buffer findITerm A] getNet]]
        }
    }
    return $leaves
}

# Give each register file a leaf buffer of its own, fed from the parent of the nearest ungated leaf
# Both clock pins of a register file load about as much as a hundred flops, so they get a strong buffer beside them.
set leaves [ungated_leaves clk_core]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {name pins} $macro_clocks {
    set inst [$block findInst $name]
    set box [[lindex $pins 0 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set best 1e12
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$index]
    set net [odb::dbNet_create $block clock_macro_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $nearest 1]
    [$buffer findITerm Y] connect $net
    foreach entry $pins {
        [lindex $entry 0] connect $net
    }
    set macro_box [$inst getBBox]
    set offset [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -3000 - [$macro_buffer getWidth] : 3000}]
    $buffer setLocation [expr {$pin_x + $offset}] [expr {$pin_y - $pin_y % 270}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from the parent of %s, %.1f um away" $name [$buffer getName] \
        [[lindex $nearest 0] getName] [expr {$best / 1e3}]]
    incr index
}
global_connect

# Split the leaf nets of widely spread flops
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set split [split_clock_nets 50]
puts "cts: [llength $split] clock leaf nets split for slew"
detailed_placement

# Order the scan chains by clock leaf
source flow/scan_restitch.tcl
write_db $results/4_1_tree.odb
