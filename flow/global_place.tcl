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

# Hold back a share of the sites over the ingress drop counters while placing globally
# route-9 left 1,458 of its 1,523 detailed-route markers in x 15 to 45 um, y 45 to 75 um, where routed wire filled 68
# to 79% of M3 to M5 against a core as dense in cells elsewhere: the counters' broadcast buffer trees run through it.
# The placer blocks (100 - max density) percent of the sites under a partial blockage, so that fewer cells and pins
# share the window's tracks. The blockage is taken out before legalization, which would read it as a hard one.
set spot_box {10.0 40.0 50.0 80.0}
set spot_max_density 70.0
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $spot_box {expr {round($value * $dbu)}}] spot_x0 spot_y0 spot_x1 spot_y1
set spot [odb::dbBlockage_create $block $spot_x0 $spot_y0 $spot_x1 $spot_y1]
$spot setMaxDensity $spot_max_density
puts [format "place: partial blockage at (%s) with a max density of %.0f%%" [join $spot_box " "] $spot_max_density]

# Hold back a share of the sites at the foot of the ingress wall as well
# The nets that join the two ingress register file pairs pass under the gap between them and the register file
# ing e1, where the cells pushed out of the drop-counter window piled up to 90% of the rows (x 50 to 60 um, y 60 to
# 80 um in place-10). The clock tree then added 303 clock and 181 hold buffers there, and the first pass of global
# routing overflowed by 776, 234 of its 415 markers in x 45 to 75, y 55 to 115 um (scripts/route_trial.tcl). With
# 35% of these sites held back, the same pass on the tree's database fell from 768 to 359 overflow and from 227 to 51
# markers in that window (place-11 trial).
set foot_box {48.0 55.0 80.0 95.0}
set foot_max_density 65.0
lassign [lmap value $foot_box {expr {round($value * $dbu)}}] foot_x0 foot_y0 foot_x1 foot_y1
set foot [odb::dbBlockage_create $block $foot_x0 $foot_y0 $foot_x1 $foot_y1]
$foot setMaxDensity $foot_max_density
puts [format "place: partial blockage at (%s) with a max density of %.0f%%" [join $foot_box " "] $foot_max_density]

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $density \
    -pad_left $padding -pad_right $padding
odb::dbBlockage_destroy $spot
odb::dbBlockage_destroy $foot

# Stitch the scan chains by location, then buffer the ports
source flow/scan_stitch.tcl
buffer_ports -inputs -outputs
