# Global placement stage

source flow/common.tcl
open_stage 2_4_scan
source flow/global_place.tcl

# Legalize without repair
# The global placer lets cells into the register files' keep-outs, which only legal positions keep clear.
detailed_placement
check_placement -verbose
write_db $results/3_1_global_place.odb
