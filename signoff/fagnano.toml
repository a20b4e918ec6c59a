# Fagnano-LFS top level: implementation side of the sign-off configuration
include = "signoff/fagnano.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fagnano/1_synth.v"
odb = "build/fagnano/6_final.odb"
gds = "build/fagnano/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/sram_fault_pkg.sv", "sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/sram_fault_pkg.sv", "sim/fakeram7_64x256.sv"]

[[macro]]
name = "link_slice"
lef = "build/link_slice/views/link_slice.lef"
gds = "build/link_slice/6_final.gds"
lib = { slow = "build/link_slice/views/link_slice_slow.lib", fast = "build/link_slice/views/link_slice_fast.lib", typical = "build/link_slice/views/link_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fagnano.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fagnano.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties scan_out low"

# Port budgets of function mode are the specification's, in the limits. These entries add the test ports'
# budgets, the shift mode's, and the driver and load of every port.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In function the test ports carry nothing: the scan inputs and enable never switch, and nothing samples the
# scan outputs.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "home_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
workload = "test=workload"
from_ns = "failover_start_ns"
to_ns = "failover_end_ns"

# Coverage exclusions, each for code that no input reaches
[[coverage.exclude]]
module = "mbist_sequencer"
text = ["default: state <= STATE_IDLE"]
reason = "no input leads to an unused state code"

[[coverage.exclude]]
module = "snoop_router"
text = ["default: state <= STATE_IDLE"]
reason = "no input leads to an unused state code"

[[coverage.exclude]]
module = "snoop_router"
text = ["if (|(xbar_query_valid & xbar_query_ready)) begin"]
reason = "the router is the only source of queries and sends one only after the owner has answered the last, and the slice raises xbar_query_ready in the cycle after its answer"

[[coverage.exclude]]
module = "failover_controller"
text = ["return sum[16] ? 16'hffff : sum[15:0];"]
reason = "at two ways the queue holds every line of four full trackers, so no drain stalls and the 16-bit drain count can't saturate"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb"]
reason = "every register write is a full-word write, as the interface specification states, so the byte strobes are not used"
