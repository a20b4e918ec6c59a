# Fagnano-LFS top level: implementation side of the sign-off configuration
include = "signoff/fagnano.limits.toml"
design = "design.json"
patience = 4
# axi_clk is synchronous and edge-aligned with core_clk at the pins, at half its rate (specification, section
# Clocks, modes and resets), and the SDC times every path between them as a one-cycle path.
related_clocks = [["axi_clk", "core_clk"]]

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

# Snoop reply opcode bit kept as a constant
[[retimed]]
registers = ["reply_hdr[42]"]
reason = "the reply header's opcode bit 42 is 1 in every snoop reply, and synthesis replaces its register with the constant"

# Port budgets of function mode are the specification's, in the limits. These entries add the test ports'
# budgets, the shift mode's, and the driver and load of every port.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In function the test ports get the partitions' 450 ps less the wire across the band to the farthest one, our own
# choice for ports that carry no traffic; the partitions' chain outputs are held low while scan_en is low.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1]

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
# bump sites, written by flow/top_sources.tcl (make top-sources) from the power grid
sources.VDD = [
  ["M9", 26.655, 22.950],
  ["M9", 26.655, 25.950],
  ["M9", 26.655, 28.950],
  ["M9", 26.655, 31.950],
  ["M9", 26.655, 34.950],
  ["M9", 26.655, 122.950],
  ["M9", 26.655, 125.950],
  ["M9", 26.655, 128.950],
  ["M9", 26.655, 131.950],
  ["M9", 26.655, 134.950],
  ["M9", 76.655, 72.950],
  ["M9", 76.655, 75.950],
  ["M9", 76.655, 78.950],
  ["M9", 76.655, 81.950],
  ["M9", 76.655, 84.950],
  ["M9", 76.655, 172.950],
  ["M9", 76.655, 175.950],
  ["M9", 76.655, 178.950],
  ["M9", 76.655, 181.950],
  ["M9", 76.655, 184.950],
  ["M9", 126.655, 22.950],
  ["M9", 126.655, 25.950],
  ["M9", 126.655, 28.950],
  ["M9", 126.655, 31.950],
  ["M9", 126.655, 34.950],
  ["M9", 126.655, 122.950],
  ["M9", 126.655, 125.950],
  ["M9", 126.655, 128.950],
  ["M9", 126.655, 131.950],
  ["M9", 126.655, 134.950],
  ["M9", 176.655, 72.950],
  ["M9", 176.655, 75.950],
  ["M9", 176.655, 78.950],
  ["M9", 176.655, 81.950],
  ["M9", 176.655, 84.950],
  ["M9", 176.655, 172.950],
  ["M9", 176.655, 175.950],
  ["M9", 176.655, 178.950],
  ["M9", 176.655, 181.950],
  ["M9", 176.655, 184.950],
  ["M9", 226.655, 22.950],
  ["M9", 226.655, 25.950],
  ["M9", 226.655, 28.950],
  ["M9", 226.655, 31.950],
  ["M9", 226.655, 34.950],
  ["M9", 226.655, 122.950],
  ["M9", 226.655, 125.950],
  ["M9", 226.655, 128.950],
  ["M9", 226.655, 131.950],
  ["M9", 226.655, 134.950],
  ["M9", 276.655, 72.950],
  ["M9", 276.655, 75.950],
  ["M9", 276.655, 78.950],
  ["M9", 276.655, 81.950],
  ["M9", 276.655, 84.950],
  ["M9", 276.655, 172.950],
  ["M9", 276.655, 175.950],
  ["M9", 276.655, 178.950],
  ["M9", 276.655, 181.950],
  ["M9", 276.655, 184.950],
  ["M9", 326.655, 22.950],
  ["M9", 326.655, 25.950],
  ["M9", 326.655, 28.950],
  ["M9", 326.655, 31.950],
  ["M9", 326.655, 34.950],
  ["M9", 326.655, 122.950],
  ["M9", 326.655, 125.950],
  ["M9", 326.655, 128.950],
  ["M9", 326.655, 131.950],
  ["M9", 326.655, 134.950],
  ["M9", 376.655, 72.950],
  ["M9", 376.655, 75.950],
  ["M9", 376.655, 78.950],
  ["M9", 376.655, 81.950],
  ["M9", 376.655, 84.950],
  ["M9", 376.655, 172.950],
  ["M9", 376.655, 175.950],
  ["M9", 376.655, 178.950],
  ["M9", 376.655, 181.950],
  ["M9", 376.655, 184.950],
  ["M9", 426.655, 22.950],
  ["M9", 426.655, 25.950],
  ["M9", 426.655, 28.950],
  ["M9", 426.655, 31.950],
  ["M9", 426.655, 34.950],
  ["M9", 426.655, 122.950],
  ["M9", 426.655, 125.950],
  ["M9", 426.655, 128.950],
  ["M9", 426.655, 131.950],
  ["M9", 426.655, 134.950],
  ["M9", 476.655, 72.950],
  ["M9", 476.655, 75.950],
  ["M9", 476.655, 78.950],
  ["M9", 476.655, 81.950],
  ["M9", 476.655, 84.950],
  ["M9", 476.655, 172.950],
  ["M9", 476.655, 175.950],
  ["M9", 476.655, 178.950],
  ["M9", 476.655, 181.950],
  ["M9", 476.655, 184.950],
  ["M9", 526.655, 22.950],
  ["M9", 526.655, 25.950],
  ["M9", 526.655, 28.950],
  ["M9", 526.655, 31.950],
  ["M9", 526.655, 34.950],
  ["M9", 526.655, 122.950],
  ["M9", 526.655, 125.950],
  ["M9", 526.655, 128.950],
  ["M9", 526.655, 131.950],
  ["M9", 526.655, 134.950],
  ["M9", 576.655, 72.950],
  ["M9", 576.655, 75.950],
  ["M9", 576.655, 78.950],
  ["M9", 576.655, 81.950],
  ["M9", 576.655, 84.950],
  ["M9", 576.655, 172.950],
  ["M9", 576.655, 175.950],
  ["M9", 576.655, 178.950],
  ["M9", 576.655, 181.950],
  ["M9", 576.655, 184.950],
  ["M9", 626.655, 22.950],
  ["M9", 626.655, 25.950],
  ["M9", 626.655, 28.950],
  ["M9", 626.655, 31.950],
  ["M9", 626.655, 34.950],
  ["M9", 626.655, 122.950],
  ["M9", 626.655, 125.950],
  ["M9", 626.655, 128.950],
  ["M9", 626.655, 131.950],
  ["M9", 626.655, 134.950],
  ["M9", 676.655, 72.950],
  ["M9", 676.655, 75.950],
  ["M9", 676.655, 78.950],
  ["M9", 676.655, 81.950],
  ["M9", 676.655, 84.950],
  ["M9", 676.655, 172.950],
  ["M9", 676.655, 175.950],
  ["M9", 676.655, 178.950],
  ["M9", 676.655, 181.950],
  ["M9", 676.655, 184.950],
  ["M9", 726.655, 22.950],
  ["M9", 726.655, 25.950],
  ["M9", 726.655, 28.950],
  ["M9", 726.655, 31.950],
  ["M9", 726.655, 34.950],
  ["M9", 726.655, 122.950],
  ["M9", 726.655, 125.950],
  ["M9", 726.655, 128.950],
  ["M9", 726.655, 131.950],
  ["M9", 726.655, 134.950],
]
sources.VSS = [
  ["M9", 32.905, 72.950],
  ["M9", 32.905, 75.950],
  ["M9", 32.905, 78.950],
  ["M9", 32.905, 81.950],
  ["M9", 32.905, 84.950],
  ["M9", 32.905, 172.950],
  ["M9", 32.905, 175.950],
  ["M9", 32.905, 178.950],
  ["M9", 32.905, 181.950],
  ["M9", 32.905, 184.950],
  ["M9", 82.905, 22.950],
  ["M9", 82.905, 25.950],
  ["M9", 82.905, 28.950],
  ["M9", 82.905, 31.950],
  ["M9", 82.905, 34.950],
  ["M9", 82.905, 122.950],
  ["M9", 82.905, 125.950],
  ["M9", 82.905, 128.950],
  ["M9", 82.905, 131.950],
  ["M9", 82.905, 134.950],
  ["M9", 132.905, 72.950],
  ["M9", 132.905, 75.950],
  ["M9", 132.905, 78.950],
  ["M9", 132.905, 81.950],
  ["M9", 132.905, 84.950],
  ["M9", 132.905, 172.950],
  ["M9", 132.905, 175.950],
  ["M9", 132.905, 178.950],
  ["M9", 132.905, 181.950],
  ["M9", 132.905, 184.950],
  ["M9", 182.905, 22.950],
  ["M9", 182.905, 25.950],
  ["M9", 182.905, 28.950],
  ["M9", 182.905, 31.950],
  ["M9", 182.905, 34.950],
  ["M9", 182.905, 122.950],
  ["M9", 182.905, 125.950],
  ["M9", 182.905, 128.950],
  ["M9", 182.905, 131.950],
  ["M9", 182.905, 134.950],
  ["M9", 232.905, 72.950],
  ["M9", 232.905, 75.950],
  ["M9", 232.905, 78.950],
  ["M9", 232.905, 81.950],
  ["M9", 232.905, 84.950],
  ["M9", 232.905, 172.950],
  ["M9", 232.905, 175.950],
  ["M9", 232.905, 178.950],
  ["M9", 232.905, 181.950],
  ["M9", 232.905, 184.950],
  ["M9", 282.905, 22.950],
  ["M9", 282.905, 25.950],
  ["M9", 282.905, 28.950],
  ["M9", 282.905, 31.950],
  ["M9", 282.905, 34.950],
  ["M9", 282.905, 122.950],
  ["M9", 282.905, 125.950],
  ["M9", 282.905, 128.950],
  ["M9", 282.905, 131.950],
  ["M9", 282.905, 134.950],
  ["M9", 332.905, 72.950],
  ["M9", 332.905, 75.950],
  ["M9", 332.905, 78.950],
  ["M9", 332.905, 81.950],
  ["M9", 332.905, 84.950],
  ["M9", 332.905, 172.950],
  ["M9", 332.905, 175.950],
  ["M9", 332.905, 178.950],
  ["M9", 332.905, 181.950],
  ["M9", 332.905, 184.950],
  ["M9", 382.905, 22.950],
  ["M9", 382.905, 25.950],
  ["M9", 382.905, 28.950],
  ["M9", 382.905, 31.950],
  ["M9", 382.905, 34.950],
  ["M9", 382.905, 122.950],
  ["M9", 382.905, 125.950],
  ["M9", 382.905, 128.950],
  ["M9", 382.905, 131.950],
  ["M9", 382.905, 134.950],
  ["M9", 432.905, 72.950],
  ["M9", 432.905, 75.950],
  ["M9", 432.905, 78.950],
  ["M9", 432.905, 81.950],
  ["M9", 432.905, 84.950],
  ["M9", 432.905, 172.950],
  ["M9", 432.905, 175.950],
  ["M9", 432.905, 178.950],
  ["M9", 432.905, 181.950],
  ["M9", 432.905, 184.950],
  ["M9", 482.905, 22.950],
  ["M9", 482.905, 25.950],
  ["M9", 482.905, 28.950],
  ["M9", 482.905, 31.950],
  ["M9", 482.905, 34.950],
  ["M9", 482.905, 122.950],
  ["M9", 482.905, 125.950],
  ["M9", 482.905, 128.950],
  ["M9", 482.905, 131.950],
  ["M9", 482.905, 134.950],
  ["M9", 532.905, 72.950],
  ["M9", 532.905, 75.950],
  ["M9", 532.905, 78.950],
  ["M9", 532.905, 81.950],
  ["M9", 532.905, 84.950],
  ["M9", 532.905, 172.950],
  ["M9", 532.905, 175.950],
  ["M9", 532.905, 178.950],
  ["M9", 532.905, 181.950],
  ["M9", 532.905, 184.950],
  ["M9", 582.905, 22.950],
  ["M9", 582.905, 25.950],
  ["M9", 582.905, 28.950],
  ["M9", 582.905, 31.950],
  ["M9", 582.905, 34.950],
  ["M9", 582.905, 122.950],
  ["M9", 582.905, 125.950],
  ["M9", 582.905, 128.950],
  ["M9", 582.905, 131.950],
  ["M9", 582.905, 134.950],
  ["M9", 632.905, 72.950],
  ["M9", 632.905, 75.950],
  ["M9", 632.905, 78.950],
  ["M9", 632.905, 81.950],
  ["M9", 632.905, 84.950],
  ["M9", 632.905, 172.950],
  ["M9", 632.905, 175.950],
  ["M9", 632.905, 178.950],
  ["M9", 632.905, 181.950],
  ["M9", 632.905, 184.950],
  ["M9", 682.905, 22.950],
  ["M9", 682.905, 25.950],
  ["M9", 682.905, 28.950],
  ["M9", 682.905, 31.950],
  ["M9", 682.905, 34.950],
  ["M9", 682.905, 122.950],
  ["M9", 682.905, 125.950],
  ["M9", 682.905, 128.950],
  ["M9", 682.905, 131.950],
  ["M9", 682.905, 134.950],
  ["M9", 732.905, 72.950],
  ["M9", 732.905, 75.950],
  ["M9", 732.905, 78.950],
  ["M9", 732.905, 81.950],
  ["M9", 732.905, 84.950],
  ["M9", 732.905, 172.950],
  ["M9", 732.905, 175.950],
  ["M9", 732.905, 178.950],
  ["M9", 732.905, 181.950],
  ["M9", 732.905, 184.950],
]
# end of bump sites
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

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb"]
reason = "every register write is a full-word write, as the interface specification states, so the byte strobes are not used"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32 bits wide at word addresses (interface specification, section Registers), so the two byte-address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has a writable field above bit 9 (interface specification, section Registers: IRQ_STATUS and IRQ_ENABLE end at bit 9), so write data bits 31 to 10 are not stored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY (interface specification, section Registers), so both response fields are tied to zero"

# Each reset pin feeds the one synchroniser of its domain (specification, section Resets), which asserts at once
# and releases through two stages.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.first_stage_reg", "u_core_reset.u_sync.q_reg"]
reason = "core_rst_n is asynchronous at the pin; it clears only the core reset synchroniser's two stages"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.u_sync.first_stage_reg", "u_axi_reset.u_sync.q_reg"]
reason = "axi_rst_n is asynchronous at the pin; it clears only the register reset synchroniser's two stages"
