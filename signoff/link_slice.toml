# Link slice partition: implementation side of the sign-off configuration
include = "signoff/link_slice.limits.toml"
design = "designs/link_slice.json"

[files]
synth = "build/link_slice/1_synth.v"
odb = "build/link_slice/6_final.odb"
gds = "build/link_slice/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/sram_fault_pkg.sv", "sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/link_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties scan_out low"

# Port budgets of the partition, derived from the top's in the specification, section Port budgets.
# The first entry that matches a port binds each key.
[[timing.port]]
name = "link_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "xbar_req_*"
input_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
