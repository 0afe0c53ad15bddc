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

# Hold back no sites
# The two partial blockages that earlier placements needed over the ingress drop counters and at the foot of the
# ingress wall push the repaired RTL's ingress counters east and the egress ones up, into two bands across the core
# whose broadcasts overflow its middle (route-18, route-19). The same global placement without them keeps each
# space's counters on its own side.

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $density \
    -pad_left $padding -pad_right $padding

# Stitch the scan chains by location, then buffer the ports
source flow/scan_stitch.tcl
buffer_ports -inputs -outputs
