# Pin placement

source flow/common.tcl
open_stage 2_1_floorplan
suppress_message PPL 70
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]
set die_top [expr {[$die yMax] / 1e3}]

# Spread pins evenly along an edge, alternating between two layers
proc place_edge {names layers start end fixed edge} {
    set pitch [expr {($end - $start) / [llength $names]}]
    set index 0
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "pins: no port $name"
        }
        set along [expr {$start + ($index + 0.5) * $pitch}]
        set layer [lindex $layers [expr {$index % 2}]]
        set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
        if {$edge in {south north}} {
            place_pin -pin_name $name -layer $layer -location [list $along $fixed] \
                -pin_size [list $width 0.6] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $fixed $along] \
                -pin_size [list 0.6 $width] -force_to_die_boundary
        }
        incr index
    }
}

# Place the south pins in the buffer manager's order
set south {}
set handle [open flow/south_pins.txt]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend south $line
    }
}
close $handle
place_edge $south {M5 M7} $core_left $core_right 0 south

# List the west pins, register port in the middle and scan at both ends
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
set west [concat [bits scan_in 17] scan_en scan_mode csr_req csr_we [bits csr_addr 12] [bits csr_wdata 32] \
                 clk_csr rst_csr_n csr_ack [bits csr_rdata 32] [bits scan_out 17]]
place_edge $west {M4 M6} $core_bottom $core_top 0 west

# Place the core clock and reset at the centre of the north edge
set middle [expr {($core_left + $core_right) / 2}]
place_pin -pin_name clk_core -layer M7 -location [list [expr {$middle - 1.0}] $die_top] \
    -pin_size {0.032 0.6} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$middle + 1.0}] $die_top] \
    -pin_size {0.024 0.6} -force_to_die_boundary

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports unplaced: [lrange $unplaced 0 9]"
}

write_db $results/2_2_pins.odb
set report [open $reports/2_2_pins.rpt w]
report_line $report "south pins: [llength $south], west pins: [llength $west], north pins: 2"
close $report
