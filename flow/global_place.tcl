# Global placement and scan stitching

set block [ord::get_db_block]

# Set the target density 15 points above the padded cell area over the free area
# The placer adds pin area of its own, which takes about 10 of those points.
set padding 1
set site_width 54
set movable 0.0
set fixed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$inst isFixed]} {
        set fixed [expr {$fixed + $area}]
    } else {
        set movable [expr {$movable + ([$master getWidth] + 2 * $padding * $site_width) * double([$master getHeight])}]
    }
}
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] - $fixed}]
set density [expr {min(0.95, $movable / $free + 0.15)}]
puts [format "place: padded cells fill %.1f%% of the free area, target density %.2f" [expr {100 * $movable / $free}] $density]

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $density \
    -pad_left $padding -pad_right $padding

# Stitch the scan chains by location, then buffer the ports
source flow/scan_stitch.tcl
buffer_ports -inputs -outputs
