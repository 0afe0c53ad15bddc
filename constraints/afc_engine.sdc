# afc_engine constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "afc_engine.sdc: unknown mode $mode"
}
set flow_constraints [expr {[info exists ::afc_flow_constraints] && $::afc_flow_constraints}]

# Core clock
if {$mode eq "func"} {
    set core_period 1142.8
} else {
    set core_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register port clock
if {$mode eq "func"} {
    set csr_period 5000.0
} else {
    set csr_period 10000.0
}
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]
set_clock_uncertainty -setup 150 [get_clocks clk_csr]
set_clock_uncertainty -hold 8 [get_clocks clk_csr]

# Hold the scan controls in each sign-off mode
# The flow leaves both free, so that shift paths through the gated branches get hold repair.
if {!$flow_constraints} {
    if {$mode eq "func"} {
        # Functional mode runs with scan disabled.
        set_case_analysis 0 [get_ports scan_en]
        # Functional mode runs with the macro enables released.
        set_case_analysis 0 [get_ports scan_mode]
    } else {
        # Shift mode holds the chains in shift.
        set_case_analysis 1 [get_ports scan_en]
        # Shift mode holds the macro enables off.
        set_case_analysis 1 [get_ports scan_mode]
    }
}

# Port drivers and loads
# Hand-off timing views are written without the drivers, because write_timing_model counts them into every arc.
if {![info exists ::afc_timing_views] || !$::afc_timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derates on the register files, which have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set csr_outside [at_mean_arrival clk_csr]

# Descriptors
set descriptors [get_ports {desc_ienq_vld desc_ienq[*] desc_eenq_vld desc_eenq[*] desc_deq_vld desc_deq[*]}]
set_input_delay {*}$core_outside -max 460 $descriptors
set_input_delay {*}$core_outside -min 0 $descriptors

# Decisions
set decisions [get_ports {dec_*}]
set_output_delay {*}$core_outside -max 510 $decisions
set_output_delay {*}$core_outside -min 0 $decisions

# Congestion notification records
set notifications [get_ports {cnm_vld cnm_rec[*]}]
set_output_delay {*}$core_outside -max 570 $notifications
set_output_delay {*}$core_outside -min 0 $notifications

# Pause vector
set pause [get_ports {pfc_pause[*]}]
set_output_delay {*}$core_outside -max 620 $pause
set_output_delay {*}$core_outside -min 0 $pause

# Register port
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$csr_outside -max 2500 $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max 2500 $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# Scan ports, 40% of the period each way
# Chains 0 to 15 shift on clk_core and chain 16 on clk_csr. The controls fan out to both domains and are timed from clk_core only.
set scan_core_inputs [get_ports {scan_en scan_mode}]
set scan_core_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_budget [expr {0.4 * $core_period}]
set csr_scan_budget [expr {0.4 * $csr_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs
set_input_delay {*}$csr_outside -max $csr_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$csr_outside -max $csr_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[16]}]

# Resets
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$csr_outside 0 [get_ports rst_csr_n]
# The core reset is asserted asynchronously into a two-flop synchronizer, so it is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 1142.8 -from [get_ports rst_core_n]
# The core reset synchronizer absorbs any arrival, so there is no hold requirement at its input.
set_false_path -hold -from [get_ports rst_core_n]
# The register port reset is asserted asynchronously into a two-flop synchronizer, so it is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 1142.8 -from [get_ports rst_csr_n]
# The register port reset synchronizer absorbs any arrival, so there is no hold requirement at its input.
set_false_path -hold -from [get_ports rst_csr_n]

# Crossings between the clocks
# The request enters clk_core through a two-flop synchronizer, and the address and data are held until the acknowledge, so one core period bounds the skew between them.
set_max_delay -ignore_clock_latency 1142.8 -from [get_clocks clk_csr] -to [get_clocks clk_core]
# Paths from clk_csr into clk_core end at a synchronizer or at held data, so they have no hold check.
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
# The acknowledge returns through a two-flop synchronizer, and the read data is held until the request falls, so one core period bounds them.
set_max_delay -ignore_clock_latency 1142.8 -from [get_clocks clk_core] -to [get_clocks clk_csr]
# Paths from clk_core into clk_csr end at a synchronizer or at held data, so they have no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
