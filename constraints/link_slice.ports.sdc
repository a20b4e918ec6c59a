# Link slice: derates, drivers, loads and port budgets of both modes (ps, fF)

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads: a buffer input and 20 um of wire (4 fF) at the top, or its own link pin (10 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {link_tx_valid link_tx_flit[*] link_rx_credit link_active}]

set outside [at_mean_arrival core_clk]

# Link ports: 450 ps, as the top's link ports, which they reach straight across the north edge.
set link_inputs [get_ports {link_tx_credit link_rx_valid link_rx_hdr[*] link_up link_degraded}]
set link_outputs [get_ports {link_tx_valid link_tx_flit[*] link_rx_credit link_active}]
set_input_delay {*}$outside -max 450 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 450 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Request path: 150 ps from the station register under the partition (clock to output 60, buffer and
# 20 um of wire 50, margin 40).
set station_inputs [get_ports {xbar_req_valid xbar_req_type[*] xbar_req_flit[*]}]
set_input_delay {*}$outside -max 150 $station_inputs
set_input_delay {*}$outside -min 0 $station_inputs

# Other crossbar, control and memory test inputs: 300 ps from registers in the centre (clock to output 60,
# 280 um of buffered wire 200, margin 40).
set centre_inputs [get_ports {
  core_rst_n
  xbar_cpl_ready xbar_drain_ready xbar_snoop_ready
  xbar_fetch_valid xbar_fetch_index[*] xbar_free_valid xbar_free_index[*]
  xbar_query_valid xbar_query_hdr[*] xbar_reply_valid xbar_reply_hdr[*]
  ctl_link_enable mbist_start
}]
set_input_delay {*}$outside -max 300 $centre_inputs
set_input_delay {*}$outside -min 0 $centre_inputs

# Crossbar, control and memory test outputs: 400 ps to the centre (280 um of buffered wire 200, merge
# logic 75, setup 25, margin 100), like the decision to the home answer register.
set centre_outputs [get_ports {
  xbar_rsp_valid xbar_rsp_hold xbar_cpl_valid xbar_cpl_hdr[*]
  xbar_drain_valid[*] xbar_drain_entry[*] xbar_fetch_data_valid xbar_fetch_data[*]
  xbar_snoop_valid xbar_snoop_hdr[*] xbar_query_ready xbar_answer_valid xbar_answer_code[*]
  xbar_reply_ready
  ctl_link_up ctl_link_degraded ctl_busy ctl_drain_done ctl_epoch_ack ctl_idle
  mbist_done mbist_fail[*]
}]
set_output_delay {*}$outside -max 400 $centre_outputs
set_output_delay {*}$outside -min 0 $centre_outputs
