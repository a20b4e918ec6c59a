# Fagnano-LFS top level: flow settings

set design fagnano
set clock_port core_clk
set clock_period 1000

# partition and queue SRAM views
# The top is synthesised and placed at SS, so it reads the partition's slow view.
set slice_master link_slice
set slice_views build/link_slice/views
set macro_master fakeram_256x64
lappend kit_lefs $kit_dir/lef/$macro_master.lef $slice_views/$slice_master.lef
set kit_macro_libs [list $kit_dir/lib/NLDM/$macro_master.lib $slice_views/${slice_master}_slow.lib]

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
set core_margin 1.08
set slice_channel 12.0
# Partitions go on a 0.432 um grid in x, where the M5 tracks (0.048) meet the sites (0.054), and macros on a
# 2.16 um grid in y, where the M4 tracks (0.048) meet the rows (0.27).
set macro_grid_x 0.432
set macro_grid_y 2.16
set link_strip_rows 12
# The outline at RTL freeze is 759.56 um wide. The partitions' pitch leaves 4 nm more, which the east margin gives up.
set outline_width 759.56

# The band is sized for the wires that run along it beside the centre block. The plan counted 1,000 (the
# new-request and reissue trunks and about 400 narrower buses); the placed top had up to 1,864 nets across one
# vertical cut of the band. The stations and the centre block take a quarter of M4 for their own wiring, and the
# M6 supply straps take their share of M6.
set band_wires 1900
set band_track_use 0.6
set band_m4_local_share 0.25

# halo of both kinds of macro, and the space between an SRAM and the home pins
set macro_halo 0.54
set sram_gap 2.0
# The queue SRAMs block M1 to M4, which the centre block's own wiring needs, so both stand at the band's east end
# (east) rather than either side of the home pins (centre).
set sram_place east
set sram_east_gap 12.0
set home_pin_pitch_tracks 2

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer M5
set pin_spacing_tracks 2
set north_pins {link*}
set home_pins {home_* core_rst_n}
set west_pins {s_axi_* irq axi_clk axi_rst_n test_mode scan_*}
# place.tcl sorts the ports into north and south, and the pin plan then sets each group's edge and span.
set south_pins [concat $home_pins $west_pins]
set pin_plan flow/top_pins.tcl

# routing
set min_signal_layer M2
set max_signal_layer M7
# The clock nets have M6 and M7 to themselves among few signal wires. On M4 to M7 global routing took the top's
# clock nets in the band's upper strip, where the wires from the partitions' pins crowd, up to five times their
# length round in removing overflow (the clock's wire 18,080 um against 9,919 um of half-perimeter), and its
# flops' clock came up to 145 ps later than the tree's estimate at the slow corner; on M6 and M7 with those two
# layers' full tracks, 47 ps.
set min_clock_layer M6
# As in the partition, global routing leaves a quarter of the tracks on M2 to M5 to the cells' pins. Without that
# the top's global route showed no overflow, and detailed routing then stalled at 94,000 violations on M2 to M4.
# M6 and M7 reach no cell pin and keep all their tracks.
set layer_adjustment 0.25
set upper_layer_adjustment {M6-M7 0.0}
# Resistance-aware global routing stops the top with GRT-0183 (heap underflow in 3D maze routing, a known fault
# of this OpenROAD version's maze router). Without it the top routes with no overflow, but the clock branches to
# the partitions detour and reach their pins about 140 ps later at SS, so the clock nets need their own layers.
set grt_resistance_aware 0
set antenna_iterations 5

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_offset 0.300
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513
# M7 to M9 (widths, and each net's strap pitch, um). The sign-off IR check of run 14's databases, with its bump
# sites corrected, gave 3.13% drop on VDD at a partition and 4.51% on VSS at a queue SRAM at the workload's power
# (M7 at 10.8 um, M8 1.6 um wide at 25 um, M9 1.6 um at 50 um under the bump columns alone), against 1.6%. The
# grids tried on those databases with the project's IR check are in runs/16. M8 and M9 carry no signal, so they
# are dense and near the kit's 2 um width limit; M7 goes to 5.4 um, since a partition's current enters the grid
# at its M6 pins and the run along M6 to the nearest M7 strap was the largest term left. M7 was 5.6% used by the
# top's signals after global route in run 15.
set m7_strap_width 0.544
set m7_strap_pitch 5.4
set m8_strap_width 1.9
set m8_strap_pitch 6.0
set m9_strap_width 1.9
set m9_strap_pitch 12.5
set bump_pitch 50.0
# The VDD and VSS straps of a bump column lie a quarter M9 pitch either side of its centre, both under the 16 um
# pad.
set bump_pad 16.0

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
set scan_exclude {*first_stage_reg}
# The top's own chains follow the partitions' 16 on the top ports, by clock.
set scan_plan flow/top_scan.tcl
set scan_clock_chains {core_clk {16 17 18} axi_clk {19}}

# placement
set place_corner SS
set place_vts {L R SL}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_* DFFLQ*}
# The band is mostly empty, so the centre block would pack at the partition's density and crowd the trunks
# that run through it.
set place_density 0.40
# Each station is held by a group in a strip of the band under its partition's crossbar pins, so that the wire
# between a station register and its partition pin is short and the wire across the band to the centre gets the
# whole cycle (specification, section Boundary stations). A region alone holds nothing: on run 21's placed top
# 158 of u_station0's 308 cells lay outside its strip. Groups made run 21's placement worse (-142.5 against
# -60.9 ps), because the stations then held centre logic as well; now they hold only their registers.
set station_groups {u_slice0 u_station0 u_slice1 u_station1 u_slice2 u_station2 u_slice3 u_station3}
# A buffer that the repairs put over a partition's lower edge must reach a legal row below the strip within the
# legaliser's 100 rows (27 um): with 20 um strips under a 4.3 um halo one did not (DPL-0036).
set station_strip_height 10.0
set slvt_share_limit 0.35
set setup_slack_target -50

# clock tree
set corners {SS FF}
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set sram_clock_buffer BUFx24_ASAP7_75t_L
set tree_clocks {core_clk axi_clk}
set clock_latency_limit 595
set clock_skew_limit 100
set clock_balance_window 45
set clock_balance_step 25
set clock_balance_rounds 3

# The partitions' clock pins are taken off the tree and driven by a branch of their own, with a buffer at
# least every segment length (um). The register tree is then delayed until the top's flops meet the partitions'.
set clock_pre_plan flow/top_clock_pins.tcl
set clock_post_plan flow/top_clock_branch.tcl
set slice_clock_buffer BUFx16f_ASAP7_75t_L
set slice_clock_segment 100.0
# Height of the branch's arms above the band's lower edge (um): below the stations' strips and the crowded
# upper band, above the queue SRAMs' tops (44 um), which the arm to the east pair doesn't reach anyway
set slice_clock_branch_height 38.0
# A sink farther than this from its leaf buffer (um) moves to a nearer leaf of its tree with at most
# leaf_fanout loads (flow/top_clock_branch.tcl).
set leaf_reach 30.0
# The register tree's inner buffers stand at least this far below the partitions' lower edge (um).
set clock_strip_gap 14.0
set leaf_fanout 30
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_limit 24
# Lead of the top's flops over the partitions' at the slow corner, at the tree stage (ps). On the routed top of
# run 15, balanced with no lead, the worst setup paths ran from the top's flops into the partitions (-157.0 ps
# at SS with the partitions' timing views, -259.0 ps in the flat check, every path of the ten worst), while the
# paths out of the partitions had +201 ps and the outputs +107 ps. The routed wires also put the top's flops
# about 25 ps later and the partitions' pins about 20 ps earlier than the tree and global route stages estimated,
# in runs 14 and 15 alike. A lead costs the links' inputs hold into the partitions (their port budgets count from
# the top's flops; -9.6 ps at FF in the flat check of run 15) and skew across the hierarchy. The runs up to 17
# balanced against the latency of views written without wires (runs/18), which put the top's flops about 70 ps
# further ahead than the lead; from run 18 the lead is the whole offset.
set slice_balance_lead 40.0

# Clock latency inside the partition, earliest and latest flop (ps), from its own tree at global route, and its
# clock pin's load once the tree's root buffer is in (fF). They stand in while the views come from the placed
# partition.
set slice_tree_latency {SS {263 325} FF {155 199}}
set slice_clock_pin_cap 10.0

# Clock balance again after the first global route (flow/top_clock_rebalance.tcl): the delay of one delay
# buffer in a chain at the slow corner (ps), the most rounds, and the spread of the partition's flops from its
# clock pin, earliest and latest (ps), from the partition's clock tree check on its routed database (run 18:
# 287.3 to 345.5 ps at SS, 173.9 to 215.1 ps at FF).
set grt_clock_plan flow/top_clock_rebalance.tcl
set clock_delay_step 25.0
set clock_rebalance_rounds 4
set slice_flop_latency {SS {287.3 345.5} FF {173.9 215.1}}
# A tree buffer with a slower edge than this at SS on global route wires gets the strong buffer (ps). On run 19's
# global route the leaf buffers took 42 ps behind a 23 ps edge and 106 ps behind an 80 ps one.
set clock_grt_slew 50.0
set clock_strong_buffer BUFx24_ASAP7_75t_L
# An SRAM may be clocked this far ahead of the ungated flops' mean on global route wires (ps). The routed wires
# put the SRAMs 43 ps (run 19) and 38 ps (run 20) earlier than these did, so that with a window of 40 ps they
# stayed the earliest sinks of the top (443.5 ps at SS in run 20, against flops from 469 ps); their read paths
# had 459 ps to spare on run 19's routed top. With no window they go to the mean on these wires.
set clock_grt_sram_window 0.0
# axi_clk's tree is balanced again on these wires to the core flops that it exchanges data with, by the delay
# buffers behind its port (run 20: 540 ps against 532.5 at the tree stage, 583.7 to 639.4 ps once routed).
set clock_grt_axi_balance 1

# The branch to the partitions' clock pins, spaced by a free track on each side in routing. On run 14 the
# routed branch reached u_slice0 and u_slice1 at 207 ps and u_slice2 at 241 ps at SS, though the arms are of one
# length and global routing had them 11 ps apart: on the same layers the east arm's wires carried more
# capacitance than the west arm's, from their neighbours (37.2 against 29.2 fF on the 192 um M6 segments, 15.2
# against 10.1 fF on the 70 um M7 risers to u_slice2 and u_slice0).
set branch_ndr {slice_clock_buffer_net_* {M6:0.096 M7:0.096}}

# Repair margins at global route (percent): the routed top of run 14 had 549 pins over the 320 ps slew limit
# at SS after extraction, most at 390 to 410 ps, where global route parasitics had them within it.
set grt_slew_margin 25
set grt_cap_margin 10
# Before global route, on placement parasitics, the margins are larger: in run 15 that repair found 490 slew
# misses and the one after global route 1,745 (2,787 buffers, each followed by a global route update, most of a
# stage of 2 h 15 min).
set pre_grt_slew_margin 40
set pre_grt_cap_margin 20

# The links' outputs are launched inside a partition and checked against a top flop near the mean arrival. On
# run 14 their hold went from +2.8 ps at FF after this stage's repair to -29.1 ps on the routed wires, so the
# repair here held them to 25 ps more in run 15; there they still came to -29.6 ps after routing (the routed
# wires put the top's flops about 19 ps later at FF and the partitions' pins 18 ps earlier than global route
# did), so the margin is 50 ps. The SDC's minimum output delay on them is 0.
set output_hold_margin {{link*_tx_valid link*_tx_flit[*] link*_rx_credit link*_active} core_clk 50 0}

# The stations' registers stand right under the partitions' pins. On run 23 the registers that capture the
# partitions' outputs lost about 30 ps of hold from this stage's repair (-6.6 ps at FF) to the routed wires
# (-23.7 ps after the ECO, -37.0 ps at sign-off, 861 endpoints), so the repair holds them 35 ps further from
# failing. The SDC's hold uncertainty on core_clk is 8 ps.
set partition_hold_margin {core_clk 8 35}
# The hold repair after global route may use the kit's hold buffers, which the weak-drive pattern of place_dont_use
# bars (HB1xp67 to HB4xp67). At the fast corner the HB4 takes 34 to 48 ps where the BUFx2 chosen otherwise takes
# 13 to 19 ps, so a capture register under the margin above needs one cell instead of three: in run 25 the
# repair's BUFx2s had passed 8,000 before it ended, and their legalisation lengthened the wires by 6%.
set hold_buffer_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# From the tree on, each corner reads its own view of the partition, with the latency above when that has no tree.
set top_views build/fagnano/views
set corner_macro_libs [dict create \
  SS [list $kit_dir/lib/NLDM/$macro_master.lib $top_views/${slice_master}_slow.lib] \
  FF [list $kit_dir/lib/NLDM/$macro_master.lib $top_views/${slice_master}_fast.lib]]

# timing repair after the tree
set hold_margin 10
set setup_margin 0
set hold_buffer_percent 40

# Timing ECO on the routed database (flow/eco.tcl): the setup slack that the threshold swaps seek and that a
# cell slowed for hold must keep, and the hold slack sought (ps)
set eco_setup_margin 2
set eco_hold_margin 3
# A cell slowed for hold in shift mode must have had this much setup slack in function mode (ps)
set eco_shift_setup_guard 40

# final
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
