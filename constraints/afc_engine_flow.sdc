# afc_engine flow constraints

# Leave scan_en and scan_mode free, so that shift paths through the gated branches get hold repair
set afc_flow_constraints 1
source [file join [file dirname [info script]] afc_engine.sdc]

# Give the scan enable four core periods
# Sign-off holds scan_en constant in both modes, so the enable tree is never timed there. Left free at one core
# period, it would have to reach every scan flop within about 650 ps.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
