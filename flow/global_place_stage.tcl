# Global placement stage, which CI builds
# The placement stage (flow/place.tcl) sources the same global placement script in its own session, with the timing-
# and routability-driven modes. This stage leaves both modes out: at 75,655 cells they took 20.6 of CI's 25.5 minutes
# (timing-driven alone 14.4), and plain global placement takes under a minute. What CI checks on this database
# (floorplan, pins, cell list, SLVT share, scan chains, early sign-off of constraints and taps) does not rest on them;
# the placement's quality is judged on the placement stage's database only.

source flow/common.tcl
open_stage 2_4_scan

# Drop the two modes from the global placement call of the shared script
rename global_placement global_placement_with_modes
proc global_placement {args} {
    set kept [lsearch -all -inline -not -regexp $args {^-(timing|routability)_driven$}]
    puts "place: global placement without the timing- and routability-driven modes (CI stage)"
    global_placement_with_modes {*}$kept
}
source flow/global_place.tcl

# Legalize without repair
# The global placer lets cells into the register files' keep-outs, which only legal positions keep clear.
detailed_placement
check_placement -verbose
write_db $results/3_1_global_place.odb
