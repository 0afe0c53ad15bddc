# Floorplan target check

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set placed [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/results/3_place.odb"}]
set floorplan $build/results/2_1_floorplan.odb
foreach path [list $placed $floorplan flow/south_pins.txt flow/common.tcl] {
    if {![file exists $path]} {
        puts "check_floorplan: FAIL: missing $path"
        exit 1
    }
}
set failures 0

proc judge {ok text} {
    if {$ok} {
        puts "check_floorplan: ok    $text"
    } else {
        puts "check_floorplan: MISS  $text"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / 1000.0}]
}

# Read the placed database
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts "check_floorplan: $placed, die $die_width x $die_height um"

# Outline
judge [expr {abs($die_width / $die_height - 1.6) <= 0.016}] \
    [format "outline aspect %.3f, target 1.6 within 1%%" [expr {$die_width / $die_height}]]
judge [expr {$die_width > $die_height}] "long edge south"

# Starting utilization, from the synthesized cells with scan flops, as the floorplan was sized
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        continue
    } else {
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} [$master getName] -> drive vt]} {
            set twin [$synthesized findMaster SDFHx${drive}_ASAP7_75t_$vt]
            set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge [expr {abs($utilization - 54.0) <= 1.0}] \
    [format "starting utilization %.1f%% (%.0f um2 cells, %.0f um2 macros), target 54%% within 1 point" \
         $utilization $cell_area $macro_area]

# Register files, found by master and path
set slots {}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    incr macros
    if {[regexp {u_(ing|egr)_tbl[./]u_([ed][01])[./]u_mem$} [$inst getName] -> space copy]} {
        dict set slots $space $copy $inst
    } else {
        judge 0 "register file [$inst getName] in a known slot"
    }
}
judge [expr {$macros == 8}] "8 register files ($macros found)"
set core_top [$core yMax]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach space {ing egr} {
    if {![dict exists $slots $space] || [dict size [dict get $slots $space]] != 4} {
        judge 0 "$space space has E0, E1, D0 and D1"
        continue
    }
    foreach copy {e0 e1 d0 d1} {
        set inst [dict get $slots $space $copy]
        set orientation [$inst getOrient]
        set wanted [expr {[string index $copy 0] eq "e" ? "MY" : "R0"}]
        judge [expr {$orientation eq $wanted}] "$space $copy orientation $orientation, pins facing the channel ($wanted)"
        judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$space $copy fixed"
        judge [expr {[[$inst getBBox] yMax] == $core_top}] "$space $copy flush with the north core edge"
    }

    # Check each facing pair and its channel
    foreach {enqueue dequeue} {e0 d0 e1 d1} {
        set left [[dict get $slots $space $enqueue] getBBox]
        set right [[dict get $slots $space $dequeue] getBBox]
        set channel [microns [expr {[$right xMin] - [$left xMax]}]]
        judge [expr {abs($channel - 24.0) <= 0.5}] \
            [format "$space $enqueue and $dequeue face a channel of %.2f um, target 24" $channel]
        set middle [expr {([$left xMin] + [$right xMax]) / 2}]
        if {$space eq "ing"} {
            judge [expr {$middle < $die_middle}] "ingress pair $enqueue and $dequeue west of centre"
        } else {
            judge [expr {$middle > $die_middle}] "egress pair $enqueue and $dequeue east of centre"
        }

        # Look for a soft blockage at the channel mouth
        set mouth 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$blockage isSoft] && [$area xMin] >= [$left xMax] && [$area xMax] <= [$right xMin]
                && [$area yMin] < [$left yMin] && [$area yMax] > [$left yMin] - 2000} {
                set mouth 1
            }
        }
        judge $mouth "$space $enqueue and $dequeue channel mouth has a soft blockage"
    }
}

# Keep-outs: no row and no cell within 2 um of a register file
set halo 2000
set intrusions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo + 1}]
    set y1 [expr {[$box yMin] - $halo + 1}]
    set x2 [expr {[$box xMax] + $halo - 1}]
    set y2 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
            incr intrusions
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            continue
        }
        set area [$other getBBox]
        if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
            incr intrusions
        }
    }
}
judge [expr {$intrusions == 0}] "2 um keep-out around every register file ($intrusions rows or cells inside)"

# Pin sides and layers
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set sides {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMin] == [$die yMin]} {
                lappend sides south/$layer
            } elseif {[$box yMax] == [$die yMax]} {
                lappend sides north/$layer
            } elseif {[$box xMin] == [$die xMin]} {
                lappend sides west/$layer
            } elseif {[$box xMax] == [$die xMax]} {
                lappend sides east/$layer
            } else {
                lappend sides inside/$layer
            }
        }
    }
    return $sides
}
set south {}
set handle [open flow/south_pins.txt]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend south $line
    }
}
close $handle
set misplaced {}
set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set sides [lsort -unique [pin_side $bterm]]
    if {$name in $south} {
        set allowed {south/M5 south/M7}
    } elseif {[regexp {^(csr_|scan_|clk_csr$|rst_csr_n$)} $name]} {
        set allowed {west/M4 west/M6}
    } elseif {$name in {clk_core rst_core_n}} {
        set allowed {north/M5 north/M7}
    } else {
        set allowed {}
    }
    if {[llength $sides] != 1 || [lindex $sides 0] ni $allowed} {
        lappend misplaced "$name on [join $sides ,]"
    }
}
judge [expr {[llength $misplaced] == 0}] "$signals signal pins on their sides and layers"
foreach entry [lrange $misplaced 0 9] {
    puts "check_floorplan:       $entry"
}
set clock_core [$block findBTerm clk_core]
if {$clock_core ne "NULL"} {
    set pin_box [lindex [[lindex [$clock_core getBPins] 0] getBoxes] 0]
    set offset [microns [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $die_middle)}]]
    judge [expr {$offset <= 5.0}] [format "clk_core %.1f um from the north edge centre" $offset]
} else {
    judge 0 "clk_core port present"
}

# Supply pins on M9
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
        set layers [lsort -unique [lmap side [pin_side $bterm] {lindex [split $side /] 1}]]
    }
    judge [expr {$layers eq "M9"}] "$net block pins on M9 (found [join $layers ,])"
}

# Routing layers: signals on M1 to M7, nothing above
set top [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge [expr {$top eq "M7"}] "database routing layers end at $top"
set settings [open flow/common.tcl]
set text [read $settings]
close $settings
judge [regexp {set_routing_layers -signal M[12]-M7 -clock M[1-7]-M7} $text] "flow routing layers M1 to M7"

if {$failures} {
    puts "check_floorplan: FAIL: $failures targets missed"
    exit 1
}
puts "check_floorplan: PASS"
