# Scan chain order by clock leaf

set block [ord::get_db_block]

# Return the SI pins that a net reaches, through buffers
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    return $found
}

# Trace each chain from its scan_in port
# A synchronizer's two stages stay one item, so that the first stage is always followed by the second.
set chains {}
for {set index 0} {$index < 17} {incr index} {
    set loads [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set items {}
    while {[llength $loads]} {
        if {[llength $loads] != 1} {
            error "scan: chain $index branches to [llength $loads] SI pins"
        }
        set inst [[lindex $loads 0] getInst]
        set loads [scan_loads [[$inst findITerm QN] getNet]]
        if {[llength $items] && [llength [lindex $items end]] == 1
            && [regexp {\.stage1\$} [[lindex $items end 0] getName]]} {
            lset items end [list [lindex $items end 0] $inst]
        } else {
            lappend items [list $inst]
        }
    }
    lappend chains $items
}

set traced 0
foreach items $chains {
    foreach item $items {
        incr traced [llength $item]
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$traced != $scan_flops} {
    error "scan: the chains reach $traced of $scan_flops scan flops"
}

# Return the clock net of an item and the hops between clock nets of an order
proc leaf_of {item} {
    return [[[lindex $item 0] findITerm CLK] getNet]
}

proc leaf_changes {items} {
    set changes 0
    for {set position 1} {$position < [llength $items]} {incr position} {
        if {[leaf_of [lindex $items $position]] ne [leaf_of [lindex $items [expr {$position - 1}]]]} {
            incr changes
        }
    }
    return $changes
}

proc chain_wire {items} {
    set wire 0
    set previous {}
    foreach item $items {
        foreach inst $item {
            set location [$inst getLocation]
            if {[llength $previous]} {
                incr wire [expr {abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
            }
            set previous $location
        }
    }
    return $wire
}

# Order each chain by clock leaf and wire
# Flops on one leaf net see nearly the same clock arrival, so a chain needs hold buffers mainly where it moves to
# another leaf. flow/scan_order.py orders each chain by nearest neighbour and then by 2-opt, counting a change of leaf
# as 10 um of wire; the flow's earlier rule (stay on the leaf within 20 um) doubled the chain wire. The first and
# last items stay in place, so the ports keep their wiring.
set table_path $results/4_0_scan_items.txt
set order_path $results/4_0_scan_order.txt
set table [open $table_path w]
set changes_before 0
set wire_before 0
set index 0
foreach items $chains {
    incr changes_before [leaf_changes $items]
    incr wire_before [chain_wire $items]
    set position 0
    foreach item $items {
        lassign [[lindex $item 0] getLocation] x y
        puts $table "$index $position [expr {$x / 1000.0}] [expr {$y / 1000.0}] [[leaf_of $item] getName]"
        incr position
    }
    incr index
}
close $table
puts [exec python3 flow/scan_order.py $table_path $order_path]

# Read the new order back
set changes_after 0
set wire_after 0
set reordered {}
set handle [open $order_path]
while {[gets $handle line] >= 0} {
    set positions [lassign $line index]
    set items [lindex $chains $index]
    if {[lsort -integer $positions] ne [lsort -integer [lsearch -all $items *]]} {
        error "scan: the order of chain $index does not hold its [llength $items] items once each"
    }
    set order [lmap position $positions {lindex $items $position}]
    incr changes_after [leaf_changes $order]
    incr wire_after [chain_wire $order]
    lappend reordered $order
}
close $handle
if {[llength $reordered] != [llength $chains]} {
    error "scan: the order holds [llength $reordered] of [llength $chains] chains"
}

# Return the net on a flop's QN, creating one for an unread output
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Connect each item's SI to the flop before it
set released {}
foreach order $reordered {
    for {set position 1} {$position < [llength $order]} {incr position} {
        set source [output_net [lindex $order [expr {$position - 1}] end]]
        set pin [[lindex $order $position 0] findITerm SI]
        if {[$pin getNet] ne $source} {
            lappend released [$pin getNet]
            $pin disconnect
            $pin connect $source
        }
    }
}

# Remove the buffers that drove only SI pins, and their nets
set removed 0
while {[llength $released]} {
    set net [lindex $released 0]
    set released [lrange $released 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend released $input
    }
}

# Record the new order
set chain_file [open $reports/scan_chains_cts.txt w]
puts $chain_file "# chain position flop inverting"
set flops 0
set index 0
foreach order $reordered {
    set position 0
    foreach item $order {
        foreach inst $item {
            puts $chain_file "$index $position [$inst getName] 1"
            incr position
            incr flops
        }
    }
    incr index
}
close $chain_file
set handle [open $reports/4_0_restitch.rpt w]
report_line $handle "scan flops reordered: $flops in [llength $reordered] chains, buffers removed: $removed"
report_line $handle "hops between clock nets: $changes_before before, $changes_after after"
report_line $handle [format "chain wire between flops: %.0f um before, %.0f um after" \
    [expr {$wire_before / 1e3}] [expr {$wire_after / 1e3}]]
close $handle
