# Hand-off constraints: one resolved SDC per mode
# write_sdc writes the constraints as timed, with the port budgets resolved against their reference registers, so the
# file sources no helper and reads no environment variable. The port drivers and loads stay in, as the block was signed
# off with them.

source flow/common.tcl
source flow/corners.tcl
set mode $::env(MODE)
set final $build/final
set handoff build/handoff
file mkdir $handoff

read_db $final/afc_engine.odb
source $platform/liberty_suppressions.tcl
foreach lib [dict get $corner_libs typical] {
    read_liberty $lib
}
set clock_tree_built 1
set SIGNOFF_MODE $mode

# Read the parasitics first, so that the reference registers come from the extracted tree as in sign-off
read_spef $final/afc_engine.spef
read_sdc constraints/afc_engine.sdc
read_spef $final/afc_engine.spef

write_sdc -no_timestamp $handoff/afc_engine_$mode.sdc
puts "views: wrote $handoff/afc_engine_$mode.sdc"
