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

[power]
workload = "test=workload"
from_ns = "failover_start_ns"
to_ns = "failover_end_ns"
