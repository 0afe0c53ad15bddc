# Scan chain stitching

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the synchronizer pairs
# A synchronizer enters a chain only as its first stage directly followed by its second, so each pair is one item.
set pair_of {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*)\.stage1\$} [$inst getName] -> prefix]} {
        continue
    }
    set partners {}
    foreach other [$block getInsts] {
        if {$other ne $inst && [string first "$prefix." [$other getName]] == 0
            && [string match SDFH* [[$other getMaster] getName]]} {
            lappend partners $other
        }
    }
    if {[llength $partners] != 1} {
        error "scan: synchronizer $prefix has [llength $partners] second stages"
    }
    dict set pair_of [$inst getName] [list $inst [lindex $partners 0]]
    dict set pair_of [[lindex $partners 0] getName] {}
}

# Order one clock's flops in serpentine bands of 8 rows, west to east and back, from the south edge up
# Bands of 2.16 um keep the chain wire near its shortest for this flop density.
proc order_flops {clock} {
    global block core pair_of
    set band 2160
    set items {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set flops [list $inst]
        if {[dict exists $pair_of [$inst getName]]} {
            set flops [dict get $pair_of [$inst getName]]
            if {![llength $flops]} {
                continue
            }
        }
        lassign [[lindex $flops 0] getLocation] x y
        set row [expr {($y - [$core yMin]) / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend items [list $row $key $flops]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Cut a clock's order into chains of equal length
proc cut_chains {items count} {
    set total 0
    foreach item $items {
        incr total [llength $item]
    }
    set chains {}
    set chain {}
    set done 0
    foreach item $items {
        lappend chain {*}$item
        incr done [llength $item]
        if {$done >= round(double([llength $chains] + 1) * $total / $count) && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

set core_flops [order_flops clk_core]
set csr_flops [order_flops clk_csr]
set chains [concat [cut_chains $core_flops 16] [cut_chains $csr_flops 1]]

# Check that every scan flop is in exactly one chain
set seen {}
foreach chain $chains {
    foreach inst $chain {
        if {[dict exists $seen [$inst getName]]} {
            error "scan: [$inst getName] is in two clock domains"
        }
        dict set seen [$inst getName] 1
    }
}
set scan_flops [llength [get_cells -filter "ref_name =~ SDFH*"]]
if {[dict size $seen] != $scan_flops} {
    error "scan: [dict size $seen] of $scan_flops scan flops reach a chain"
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

# Stitch each chain from its scan_in port to its scan_out port
# The RTL ties scan_out low through a buffer. That buffer is kept and driven by the last flop, and the tie cells
# left without loads are removed.
set chain_file [open $reports/scan_chains.txt w]
puts $chain_file "# chain position flop inverting"
set wire 0
set tied {}
set index 0
foreach chain $chains {
    set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {[llength [$input_net getITerms]]} {
        error "scan: scan_in\[$index\] already drives a load"
    }
    set previous $input_net
    set previous_location {}
    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        set location [$inst getLocation]
        if {[llength $previous_location]} {
            set wire [expr {$wire + abs([lindex $location 0] - [lindex $previous_location 0])
                            + abs([lindex $location 1] - [lindex $previous_location 1])}]
        }
        set previous_location $location
        puts $chain_file "$index $position [$inst getName] 1"
        incr position
    }

    set output [$block findBTerm "scan_out\[$index\]"]
    set output_net [$output getNet]
    set driver NULL
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        lappend tied [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        lappend tied $output_net
        $output disconnect
        $output connect $previous
    }
    incr index
}
close $chain_file

# Remove the tie cells and nets left without loads
set ties 0
foreach net [lsort -unique $tied] {
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst $drivers {
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
                incr ties
            }
        }
        odb::dbNet_destroy $net
    }
}

# Record the chains
set stitch_report [open $reports/3_1_stitch.rpt w]
set index 0
foreach chain $chains {
    report_line $stitch_report [format "chain %2d: %5d flops, %s" $index [llength $chain] \
        [expr {$index < 16 ? "clk_core" : "clk_csr"}]]
    incr index
}
report_line $stitch_report [format "scan flops: %d, chain wire between flops: %.0f um, tie cells removed: %d" \
    $scan_flops [expr {$wire / 1e3}] $ties]
close $stitch_report
