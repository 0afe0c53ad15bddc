# Nets that span a gap between neighbouring register file pairs inside the register files' band
#
# Usage: DATABASE=<odb> openroad -no_init -exit scripts/gap_nets.tcl
# A net counts at a gap when its pins lie on both sides of the gap and all of them lie in the band of the register
# files (at or above their lower edge less the 2 um halo). Such a net is routed over a register file or around the
# band. For each gap the script prints the number of such nets, and the endpoints that they join, by the first two
# levels of the instance name (named registers and register files) or by master (unnamed logic).
# It reads pin positions from the cell origins, so a figure is good to a cell's width.

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    error "gap_nets: set DATABASE to a readable database"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the register files and the gaps between them, from west to east
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [$inst getName]]
    }
}
if {[llength $macros] != 8} {
    error "gap_nets: expected 8 register files, found [llength $macros]"
}
set macros [lsort -real -index 0 $macros]
set band_y [expr {[tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 2}]] - 2.0}]
set gaps {}
for {set index 1} {$index < 7} {incr index 2} {
    lappend gaps [list [lindex $macros $index 1] [lindex $macros [expr {$index + 1}] 0] \
        [lindex $macros $index 3] [lindex $macros [expr {$index + 1}] 3]]
}

foreach gap $gaps {
    lassign $gap gap_x0 gap_x1 west east
    set nets 0
    set ends {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set xs {}
        set inside 1
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            lappend xs [expr {$x / double($dbu)}]
            if {$y / double($dbu) < $band_y} {
                set inside 0
                break
            }
            if {[regexp {^(u_[a-z_]+)\.([a-z_]+)} [$inst getName] -> unit part]} {
                lappend names $unit.$part
            } else {
                lappend names [[$inst getMaster] getName]
            }
        }
        if {!$inside || [llength $xs] < 2 || [llength [$net getBTerms]] > 0} {
            continue
        }
        if {[tcl::mathfunc::min {*}$xs] < $gap_x0 && [tcl::mathfunc::max {*}$xs] > $gap_x1} {
            incr nets
            foreach name [lsort -unique $names] {
                dict incr ends $name
            }
        }
    }
    puts [format "gap_nets: gap x %.1f to %.1f um between %s and %s: %d nets in the band (y >= %.1f um)" \
        $gap_x0 $gap_x1 $west $east $nets $band_y]
    set rows {}
    dict for {name count} $ends {
        lappend rows [list $count $name]
    }
    foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 14] {
        puts [format "gap_nets:     %5d nets join %s" {*}$row]
    }
}
