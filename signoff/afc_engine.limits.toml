# Admission and flow-control engine: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 48,000 instances
cells = 96000

# Core clock, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.035]

# Register port clock, functional mode
[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_csr"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Descriptor inputs
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.460]

# Decisions and ready
[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.510]

# Congestion notification records
[[timing.port]]
name = "cnm_*"
modes = ["func"]
output_ns = [0.0, 0.570]

# Pause vector to the MACs
[[timing.port]]
name = "pfc_*"
modes = ["func"]
output_ns = [0.0, 0.620]

# Register port, on clk_csr
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[limits]
ir_drop_pct = 2.5

# Each macro counted at 1.4 mW, all eight active
[power]
macro_mw.fakeregfile_128x64 = 1.4

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput of every stream, from the workload run
[[goal]]
figure = "bench_mpps_per_stream"
min = 875

# Outline at the 54% starting utilization of the frozen RTL (214.7 x 134.2 um die)
[[goal]]
figure = "die_area_um2"
max = 28800
