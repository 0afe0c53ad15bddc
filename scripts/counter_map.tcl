# Cell locations of a placed database, with the drop-counter flops of each space marked
# Usage: DATABASE=build/flow/results/4_cts.odb CELLS=cells.csv openroad -exit -no_init scripts/counter_map.tcl

foreach name {DATABASE CELLS} {
    if {![info exists ::env($name)]} {
        error "counter_map: set $name"
    }
}
if {![file exists $::env(DATABASE)]} {
    error "counter_map: $::env(DATABASE) not found"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write each standard cell's centre and kind
set out [open $::env(CELLS) w]
set die [$block getDieArea]
puts $out "die,[expr {[$die xMax] / double($dbu)}],[expr {[$die yMax] / double($dbu)}]"
set counts {0 0 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set kind 0
    # Names keep the escaped brackets of the flattened hierarchy
    if {[regexp {^u_stats\.g_space\\?\[(\d)\\?\]\.g_entry} [$inst getName] -> space]} {
        set kind [expr {$space + 1}]
    }
    lset counts $kind [expr {[lindex $counts $kind] + 1}]
    puts $out [format "%d,%.2f,%.2f" $kind $x $y]
}
close $out
puts "counter_map: [lindex $counts 0] other cells, [lindex $counts 1] ingress and [lindex $counts 2] egress counter cells"
if {[lindex $counts 1] == 0 || [lindex $counts 2] == 0} {
    error "counter_map: no counter cells found"
}
