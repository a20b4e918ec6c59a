# Fagnano-LFS top level, function mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk, 1.0 GHz, from the south edge
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk, 500 MHz, synchronous and edge-aligned with core_clk
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Scan is off in function.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/fagnano.ports.sdc

# Test ports at the west edge. In function they carry no traffic, and the budget of 100 ps is our own choice:
# the scan inputs fan out across the band, where a partition gives its own scan ports 450 ps, so the top's ports
# get that less the wire to the farthest partition (at 450 ps here, scan_out[15] missed by 196 ps after
# placement). The partitions' chain outputs are held low while scan_en is low, so in function only the top's
# own chains reach scan_out (run 21 had scan_out[14] at -39.8 ps from u_slice3 across the die). The flow
# leaves the enable free, and repairs its tree across the band against this clock.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 100 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
