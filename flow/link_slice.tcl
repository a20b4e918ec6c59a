# Link slice partition: flow settings

set design link_slice
set clock_port core_clk
set clock_period 1000

# synthesis
set synth_corner SS
set synth_vts {L}
set keep_hierarchy_cost 1000
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9

# floorplan
# The core is sized from the synthesized area, with the growth that the scan swap brings, at this utilization.
set core_utilization 0.54
set core_aspect 0.5
set core_margin 1.08
# The outline frozen at RTL freeze, 180.25 x 91.26 um with the margin (specification, section Outline at RTL
# freeze). The fetch register added after the freeze took the derived core 0.06 um wider.
set core_outline {178.09 89.10}
set macro_master fakeram7_64x256
set macro_halo 2.0
# rows stop this far from an SRAM's sides, in um
set sram_row_halo_x 10.0
set tracker_pattern *u_tracker*
set east_channel 25.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5
set pin_spacing_tracks 2
set north_pins {link_*}
set south_pins {xbar_* ctl_* mbist_* core_rst_n test_mode scan_*}

# routing
set min_signal_layer M2
set max_signal_layer M6
set min_clock_layer M4
set layer_adjustment 0.25
# Resistance-aware global routing keeps the clock branches between the channels on M6 over the tracker SRAM.
set grt_resistance_aware 1
set antenna_iterations 5
# Repair margins at global route (percent): the routed partition of run 09 had 58 pins over the 320 ps slew limit
# after extraction (worst 356 ps, one net of 125 loads) that global route parasitics had within it.
set grt_slew_margin 25
set grt_cap_margin 10

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_offset 0.300
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513

# scan
set scan_chains 4
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_cells SDFH*
# The first stage of a synchroniser (sync_cell) stays out of the chains.
set scan_exclude {*first_stage_reg}

# placement
set place_corner SS
set place_vts {L R SL}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_* DFFLQ*}
set place_density 0.62
set slvt_share_limit 0.35
set setup_slack_target -50
# Fanout limit of the repairs. With none, the placement's repair left one buffer driving the 116 write-data
# selects of a writeback SRAM bank (run 18; run 09 had a net of 125 such loads behind a BUFx5): estimated within
# the slew limit at global route, it was routed through the crowded cells beside the SRAM's pins and its far
# loads came to 356 ps at SS in sign-off's extraction, over the 320 ps limit on 29 pins.
set max_fanout 40

# clock tree
set corners {SS FF}
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set sram_clock_buffer BUFx24_ASAP7_75t_L
set clock_latency_limit 350
set clock_skew_limit 80
# skew balancing at the slow corner, in ps
set clock_balance_window 45
set clock_balance_step 25
set clock_balance_rounds 3
# An SRAM clocked more than this ahead of the latest flop at the tree stage gets one more buffer (ps): routing
# moved the partition's tracker SRAM 6.7 ps further ahead in run 17.
set clock_sram_window 62

# timing repair after the tree
# Hold is kept this far positive inside the partition, for the top's flat timing.
set hold_margin 8
set setup_margin 0
set hold_buffer_percent 40

# final
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Timing ECO on the routed database (flow/eco.tcl): the setup slack that the threshold swaps seek and that a
# cell slowed for hold must keep, and the hold slack sought (ps)
set eco_setup_margin 2
set eco_hold_margin 3
# A cell slowed for hold in shift mode must have had this much setup slack in function mode (ps)
set eco_shift_setup_guard 40
# and the clock tree's: sinks later than the latency limit less the margin get faster buffers, which serve no
# sink earlier than that less the floor (ps)
set eco_tree_margin 3
set eco_tree_floor 40
