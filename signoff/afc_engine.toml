# Admission and flow-control engine: sign-off configuration
include = "signoff/afc_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final/afc_engine.odb"
gds = "build/flow/final/afc_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/afc_engine.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/afc_engine.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The kit ships this macro with a model whose ports differ from its LEF
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

# Scan is added in the layout: flops swapped for their scan twins and stitched into chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after synthesis, stitches 17 chains after placement and orders them by clock leaf after the clock tree, so scan_in and scan_out are rewired in the layout only"

# Port drivers and loads, as the SDC sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.460]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "cnm_*"
modes = ["shift"]
output_ns = [0.0, 0.570]

[[timing.port]]
name = "pfc_*"
modes = ["shift"]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports take 40% of their clock's period each way
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Clock-domain crossings of the register port
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n"]
reason = "each reset pin is sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_phase"]
reason = "the request phase enters clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.flush"]
reason = "the register port's flush after its reset enters clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.done_phase"]
reason = "the core's completed phase returns to clk_csr through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.flush_seen"]
reason = "the core's echo of the flush returns to clk_csr through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.held_write", "u_csr.held_address", "u_csr.held_data"]
reason = "held from the request until its phase returns, and copied into the core only when the synchronized phase differs from the completed phase"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data"]
reason = "loaded in the core only when an access is performed, and loaded into csr_rdata only when that access's phase has returned through the synchronizer"

# Registers that synthesis merged or renamed
[[retimed]]
registers = ["u_prof.lookup_select", "u_ing_front.deq_cells1", "u_ing_front.deq_cells2", "ing_deq_cells3", "u_egr_front.e_writeback_index", "u_stats.g_space[0].drop_entry", "u_stats.g_space[1].drop_entry"]
reason = "synthesis merges registers that take the same data at the same edge (both front ends register the dequeue cell count, and the statistics unit registers the enqueue write index that the egress front end also holds), and it renumbers the profile-select array after merging one of its rows"
