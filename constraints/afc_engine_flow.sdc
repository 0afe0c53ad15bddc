# afc_engine flow constraints

# Leave scan_en and scan_mode free, so that shift paths through the gated branches get hold repair
set afc_flow_constraints 1
source [file join [file dirname [info script]] afc_engine.sdc]
