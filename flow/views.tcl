# Hand-off views

source flow/common.tcl
source flow/corners.tcl
set corner $::env(CORNER)
set final $build/final
set handoff build/handoff
file mkdir $handoff

# Load one corner only
# With several corners loaded, the fast view gets the slow clock-to-output, which hides hold misses at the top.
read_db $final/afc_engine.odb
source $platform/liberty_suppressions.tcl
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}

# Time the functional mode with the final parasitics
set clock_tree_built 1
set SIGNOFF_MODE func
set afc_timing_views 1
read_sdc constraints/afc_engine.sdc
read_spef $final/afc_engine.spef

# Write the timing view and the parasitics of this corner
# The kit has one set of extraction rules, so every corner gets the same parasitics.
write_timing_model -library_name afc_engine_$corner -cell_name afc_engine $handoff/afc_engine_$corner.lib
file copy -force $final/afc_engine.spef $handoff/afc_engine_$corner.spef
puts "views: wrote $handoff/afc_engine_$corner.lib"

# Write the abstract once
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $handoff/afc_engine.lef
    puts "views: wrote $handoff/afc_engine.lef"
}
