# Hand-off timing views, one mode at one corner a session
# With several corners loaded, the fast view gets the slow delays, which hides hold misses at the top, so each corner
# is written in a session of its own.

source flow/common.tcl
source flow/corners.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set final $build/final
set handoff build/handoff
file mkdir $handoff

# Load one corner only
read_db $final/afc_engine.odb
source $platform/liberty_suppressions.tcl
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}

# Time the mode with the final parasitics, without port drivers
# The constraints are read between two reads of the parasitics, as sign-off reads them, so that the port budgets take
# their reference register from the extracted tree and the port loads are timed.
# write_timing_model counts a driving cell into every arc, so the views are written from the constraints without one
# (on the clock ports above all); the top's own drivers then enter once.
set clock_tree_built 1
set SIGNOFF_MODE $mode
set afc_timing_views 1
read_spef $final/afc_engine.spef
read_sdc constraints/afc_engine.sdc
read_spef $final/afc_engine.spef

write_timing_model -library_name afc_engine_${mode}_$corner -cell_name afc_engine \
    $handoff/afc_engine_${mode}_$corner.lib
puts "views: wrote $handoff/afc_engine_${mode}_$corner.lib"

# Write the abstract once
if {$mode eq "func" && $corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $handoff/afc_engine.lef
    puts "views: wrote $handoff/afc_engine.lef"
}
