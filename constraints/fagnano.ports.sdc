# Fagnano-LFS top level: derates, drivers, loads and port budgets, shared by both modes (ps, fF)

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# The kit's slew limit on every pin, the partitions' inputs too: their timing views carry no limit, and a
# wire to u_slice0 of the first routed top reached 1.95 ns there with no check naming it.
set_max_transition 320 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# home side, ring stop at the south edge
set home_inputs [get_ports {home_req_valid home_req_flit[*] home_cpl_ready}]
set home_outputs [get_ports {home_req_ready home_rsp_valid home_rsp_tag[*] home_rsp_hold home_cpl_valid home_cpl_hdr[*]}]
set_input_delay {*}$core_outside -max 400 $home_inputs
set_input_delay {*}$core_outside -min 0 $home_inputs
set_output_delay {*}$core_outside -max 400 $home_outputs
set_output_delay {*}$core_outside -min 0 $home_outputs

# link layers across the channel at the north edge
set link_inputs [get_ports {link*_tx_credit link*_rx_valid link*_rx_hdr[*] link*_up link*_degraded}]
set link_outputs [get_ports {link*_tx_valid link*_tx_flit[*] link*_rx_credit link*_active}]
set_input_delay {*}$core_outside -max 450 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 450 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# AXI4-Lite registers and interrupt at the west edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# The resets are asserted asynchronously and reach only the two reset synchronisers, whose
# release is synchronous; one core period bounds the pin-to-synchroniser wire.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
# The zero input delay only gives each reset a launching clock, so that check_setup finds no input without
# one. The bound above is what times the resets.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]
