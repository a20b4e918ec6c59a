// Fagnano-LFS top level with the home port, steering, failover and reissue around four link slices
module fagnano
  import fagnano_pkg::*;
(
  // home port
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    home_req_valid,
  output logic                    home_req_ready,
  input  logic [FLIT_WIDTH-1:0]   home_req_flit,
  output logic                    home_rsp_valid,
  output logic [4:0]              home_rsp_tag,
  output logic                    home_rsp_hold,
  output logic                    home_cpl_valid,
  input  logic                    home_cpl_ready,
  output logic [HEADER_WIDTH-1:0] home_cpl_hdr,

  // link 0
  output logic                    link0_tx_valid,
  output logic [FLIT_WIDTH-1:0]   link0_tx_flit,
  input  logic                    link0_tx_credit,
  input  logic                    link0_rx_valid,
  input  logic [HEADER_WIDTH-1:0] link0_rx_hdr,
  output logic                    link0_rx_credit,
  input  logic                    link0_up,
  input  logic                    link0_degraded,
  output logic                    link0_active,
  // link 1
  output logic                    link1_tx_valid,
  output logic [FLIT_WIDTH-1:0]   link1_tx_flit,
  input  logic                    link1_tx_credit,
  input  logic                    link1_rx_valid,
  input  logic [HEADER_WIDTH-1:0] link1_rx_hdr,
  output logic                    link1_rx_credit,
  input  logic                    link1_up,
  input  logic                    link1_degraded,
  output logic                    link1_active,
  // link 2
  output logic                    link2_tx_valid,
  output logic [FLIT_WIDTH-1:0]   link2_tx_flit,
  input  logic                    link2_tx_credit,
  input  logic                    link2_rx_valid,
  input  logic [HEADER_WIDTH-1:0] link2_rx_hdr,
  output logic                    link2_rx_credit,
  input  logic                    link2_up,
  input  logic                    link2_degraded,
  output logic                    link2_active,
  // link 3
  output logic                    link3_tx_valid,
  output logic [FLIT_WIDTH-1:0]   link3_tx_flit,
  input  logic                    link3_tx_credit,
  input  logic                    link3_rx_valid,
  input  logic [HEADER_WIDTH-1:0] link3_rx_hdr,
  output logic                    link3_rx_credit,
  input  logic                    link3_up,
  input  logic                    link3_degraded,
  output logic                    link3_active,

  // register port
  input  logic                    axi_clk,
  input  logic                    axi_rst_n,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  input  logic [11:0]             s_axi_araddr,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    irq,

  // test
  input  logic                    test_mode,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]             scan_out
);

  // resets
  logic       core_reset_n;
  logic       axi_reset_n;
  logic [3:0] slice_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (axi_reset_n)
  );

  // slice ports
  logic [15:0]                  slice_scan_out;
  logic [3:0]                   xbar_req_valid;
  logic [3:0][2:0]              xbar_req_type;
  logic [3:0][FLIT_WIDTH-1:0]   xbar_req_flit;
  logic [3:0]                   xbar_rsp_valid;
  logic [3:0]                   xbar_rsp_hold;
  logic [3:0]                   xbar_cpl_valid;
  logic [3:0][HEADER_WIDTH-1:0] xbar_cpl_hdr;
  logic [3:0]                   xbar_cpl_ready;
  logic [3:0][1:0]              xbar_drain_valid;
  logic [3:0][2*ENTRY_WIDTH-1:0] xbar_drain_entry;
  logic [3:0]                   xbar_drain_ready;
  logic [3:0]                   xbar_fetch_valid;
  logic [3:0][5:0]              xbar_fetch_index;
  logic [3:0]                   xbar_fetch_data_valid;
  logic [3:0][DATA_WIDTH-1:0]   xbar_fetch_data;
  logic [3:0]                   xbar_free_valid;
  logic [3:0][5:0]              xbar_free_index;
  logic [3:0]                   xbar_snoop_valid;
  logic [3:0][HEADER_WIDTH-1:0] xbar_snoop_hdr;
  logic [3:0]                   xbar_snoop_ready;
  logic [3:0]                   xbar_query_valid;
  logic [3:0][HEADER_WIDTH-1:0] xbar_query_hdr;
  logic [3:0]                   xbar_query_ready;
  logic [3:0]                   xbar_answer_valid;
  logic [3:0][1:0]              xbar_answer_code;
  logic [3:0]                   xbar_reply_valid;
  logic [3:0][HEADER_WIDTH-1:0] xbar_reply_hdr;
  logic [3:0]                   xbar_reply_ready;
  logic [3:0]                   ctl_link_enable;
  logic [3:0]                   ctl_link_up;
  logic [3:0]                   ctl_link_degraded;
  logic [3:0]                   ctl_busy;
  logic [3:0]                   ctl_drain_done;
  logic [3:0]                   ctl_epoch_ack;
  logic [3:0]                   ctl_idle;
  logic [3:0]                   mbist_start;
  logic [3:0]                   mbist_done;
  logic [3:0][2:0]              mbist_fail;

  // centre side of the stations
  logic [3:0]                   cpl_grant;
  logic [3:0]                   cpl_offer;
  logic [3:0]                   cpl_taken;
  logic [3:0][HEADER_WIDTH-1:0] cpl_hdr;
  logic [3:0]                   drain_ready;
  logic [3:0][1:0]              drain_valid;
  logic [3:0][2*ENTRY_WIDTH-1:0] drain_entry;
  logic [3:0]                   fetch_valid;
  logic [3:0][5:0]              fetch_index;
  logic [3:0]                   fetch_data_valid;
  logic [3:0][DATA_WIDTH-1:0]   fetch_data;
  logic [3:0]                   free_valid;
  logic [3:0][5:0]              free_index;
  logic [3:0]                   snoop_grant;
  logic [3:0]                   snoop_offer;
  logic [3:0]                   snoop_taken;
  logic [3:0][HEADER_WIDTH-1:0] snoop_hdr;
  logic [3:0]                   query_load;
  logic [HEADER_WIDTH-1:0]      query_hdr;
  logic [3:0]                   query_pending;
  logic [3:0]                   answer_valid_slice;
  logic [3:0][1:0]              answer_code;
  logic [3:0]                   reply_load;
  logic [HEADER_WIDTH-1:0]      reply_hdr;
  logic [3:0]                   reply_pending;
  logic [3:0]                   link_enable;
  logic [3:0]                   station_link_up;
  logic [3:0]                   station_link_degraded;
  logic [3:0]                   station_busy;
  logic [3:0]                   station_drain_done;
  logic [3:0]                   station_epoch_ack;
  logic [3:0]                   station_idle;
  logic [3:0]                   mbist_start_request;
  logic [3:0]                   mbist_finished_slice;
  logic [3:0][2:0]              mbist_failed_slice;

  // home port
  logic                  in_valid;
  logic                  in_second;
  logic [FLIT_WIDTH-1:0] in_flit;
  logic                  answer_valid;
  logic                  answer_top_held;
  logic [3:0]            answer_slice;
  logic [4:0]            answer_tag;
  logic [31:0]           steered_count;
  logic [31:0]           accepted_count;
  logic [31:0]           held_count;

  home_port u_home_port (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .home_req_valid  (home_req_valid),
    .home_req_ready  (home_req_ready),
    .home_req_flit   (home_req_flit),
    .home_rsp_valid  (home_rsp_valid),
    .home_rsp_tag    (home_rsp_tag),
    .home_rsp_hold   (home_rsp_hold),
    .home_cpl_valid  (home_cpl_valid),
    .home_cpl_ready  (home_cpl_ready),
    .home_cpl_hdr    (home_cpl_hdr),
    .in_valid        (in_valid),
    .in_second       (in_second),
    .in_flit         (in_flit),
    .answer_valid    (answer_valid),
    .answer_top_held (answer_top_held),
    .answer_slice    (answer_slice),
    .answer_tag      (answer_tag),
    .xbar_rsp_valid  (xbar_rsp_valid),
    .xbar_rsp_hold   (xbar_rsp_hold),
    .cpl_offer       (cpl_offer),
    .cpl_taken       (cpl_taken),
    .cpl_hdr         (cpl_hdr),
    .cpl_grant       (cpl_grant),
    .steered_count   (steered_count),
    .accepted_count  (accepted_count),
    .held_count      (held_count)
  );

  // Busy is registered again at the centre, since it feeds the steering's hold and the reissue head's readiness.
  logic [3:0] slice_busy;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slice_busy <= '0;
    end else begin
      slice_busy <= station_busy;
    end
  end

  // steering
  table_row_t [TABLE_ROWS-1:0] table_rows;
  logic [3:0]                  link_live;
  logic [3:0]                  link_failing;
  logic [3:0]                  link_failed;
  logic [3:0]                  link_degraded;
  logic [3:0]                  path_claimed;
  logic [3:0]                  path_claimed_writeback;
  logic                        memory_test;
  logic                        steer_valid;
  logic                        steer_second;
  logic [3:0]                  steer_slice;
  logic [FLIT_WIDTH-1:0]       steer_flit;
  logic                        bad_opcode;

  steering u_steering (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .in_valid               (in_valid),
    .in_second              (in_second),
    .in_flit                (in_flit),
    .table_rows             (table_rows),
    .link_live              (link_live),
    .slice_busy             (slice_busy),
    .path_claimed           (path_claimed),
    .path_claimed_writeback (path_claimed_writeback),
    .memory_test            (memory_test),
    .steer_valid            (steer_valid),
    .steer_second           (steer_second),
    .steer_slice            (steer_slice),
    .steer_flit             (steer_flit),
    .answer_valid           (answer_valid),
    .answer_top_held        (answer_top_held),
    .answer_slice           (answer_slice),
    .answer_tag             (answer_tag),
    .bad_opcode             (bad_opcode)
  );

  // stations

  logic [3:0]            reissue_first;
  logic [3:0]            reissue_second;
  logic [3:0]            drain_token;
  logic [3:0]            epoch_token;
  logic [FLIT_WIDTH-1:0] trunk_flit;

  slice_station u_station0 (
    .clk                   (core_clk),
    .core_reset_n          (core_reset_n),
    .slice_rst_n           (slice_rst_n[0]),
    .new_valid             (steer_valid && steer_slice[0]),
    .new_second            (steer_second),
    .new_flit              (steer_flit),
    .reissue_first         (reissue_first[0]),
    .reissue_second        (reissue_second[0]),
    .drain_token           (drain_token[0]),
    .epoch_token           (epoch_token[0]),
    .trunk_flit            (trunk_flit),
    .xbar_req_valid        (xbar_req_valid[0]),
    .xbar_req_type         (xbar_req_type[0]),
    .xbar_req_flit         (xbar_req_flit[0]),
    .xbar_cpl_valid        (xbar_cpl_valid[0]),
    .xbar_cpl_hdr          (xbar_cpl_hdr[0]),
    .xbar_cpl_ready        (xbar_cpl_ready[0]),
    .cpl_grant             (cpl_grant[0]),
    .cpl_offer             (cpl_offer[0]),
    .cpl_taken             (cpl_taken[0]),
    .cpl_hdr               (cpl_hdr[0]),
    .xbar_drain_valid      (xbar_drain_valid[0]),
    .xbar_drain_entry      (xbar_drain_entry[0]),
    .xbar_drain_ready      (xbar_drain_ready[0]),
    .drain_ready           (drain_ready[0]),
    .drain_valid           (drain_valid[0]),
    .drain_entry           (drain_entry[0]),
    .fetch_valid           (fetch_valid[0]),
    .fetch_index           (fetch_index[0]),
    .xbar_fetch_valid      (xbar_fetch_valid[0]),
    .xbar_fetch_index      (xbar_fetch_index[0]),
    .xbar_fetch_data_valid (xbar_fetch_data_valid[0]),
    .xbar_fetch_data       (xbar_fetch_data[0]),
    .fetch_data_valid      (fetch_data_valid[0]),
    .fetch_data            (fetch_data[0]),
    .free_valid            (free_valid[0]),
    .free_index            (free_index[0]),
    .xbar_free_valid       (xbar_free_valid[0]),
    .xbar_free_index       (xbar_free_index[0]),
    .xbar_snoop_valid      (xbar_snoop_valid[0]),
    .xbar_snoop_hdr        (xbar_snoop_hdr[0]),
    .xbar_snoop_ready      (xbar_snoop_ready[0]),
    .snoop_grant           (snoop_grant[0]),
    .snoop_offer           (snoop_offer[0]),
    .snoop_taken           (snoop_taken[0]),
    .snoop_hdr             (snoop_hdr[0]),
    .query_load            (query_load[0]),
    .query_hdr             (query_hdr),
    .query_pending         (query_pending[0]),
    .xbar_query_valid      (xbar_query_valid[0]),
    .xbar_query_hdr        (xbar_query_hdr[0]),
    .xbar_query_ready      (xbar_query_ready[0]),
    .xbar_answer_valid     (xbar_answer_valid[0]),
    .xbar_answer_code      (xbar_answer_code[0]),
    .answer_valid          (answer_valid_slice[0]),
    .answer_code           (answer_code[0]),
    .reply_load            (reply_load[0]),
    .reply_hdr             (reply_hdr),
    .reply_pending         (reply_pending[0]),
    .xbar_reply_valid      (xbar_reply_valid[0]),
    .xbar_reply_hdr        (xbar_reply_hdr[0]),
    .xbar_reply_ready      (xbar_reply_ready[0]),
    .link_enable           (link_enable[0]),
    .ctl_link_enable       (ctl_link_enable[0]),
    .ctl_link_up           (ctl_link_up[0]),
    .ctl_link_degraded     (ctl_link_degraded[0]),
    .ctl_busy              (ctl_busy[0]),
    .ctl_drain_done        (ctl_drain_done[0]),
    .ctl_epoch_ack         (ctl_epoch_ack[0]),
    .ctl_idle              (ctl_idle[0]),
    .link_up               (station_link_up[0]),
    .link_degraded         (station_link_degraded[0]),
    .busy                  (station_busy[0]),
    .drain_done            (station_drain_done[0]),
    .epoch_ack             (station_epoch_ack[0]),
    .idle                  (station_idle[0]),
    .mbist_start_request   (mbist_start_request[0]),
    .mbist_start           (mbist_start[0]),
    .mbist_done            (mbist_done[0]),
    .mbist_fail            (mbist_fail[0]),
    .mbist_finished        (mbist_finished_slice[0]),
    .mbist_failed          (mbist_failed_slice[0])
  );

  slice_station u_station1 (
    .clk                   (core_clk),
    .core_reset_n          (core_reset_n),
    .slice_rst_n           (slice_rst_n[1]),
    .new_valid             (steer_valid && steer_slice[1]),
    .new_second            (steer_second),
    .new_flit              (steer_flit),
    .reissue_first         (reissue_first[1]),
    .reissue_second        (reissue_second[1]),
    .drain_token           (drain_token[1]),
    .epoch_token           (epoch_token[1]),
    .trunk_flit            (trunk_flit),
    .xbar_req_valid        (xbar_req_valid[1]),
    .xbar_req_type         (xbar_req_type[1]),
    .xbar_req_flit         (xbar_req_flit[1]),
    .xbar_cpl_valid        (xbar_cpl_valid[1]),
    .xbar_cpl_hdr          (xbar_cpl_hdr[1]),
    .xbar_cpl_ready        (xbar_cpl_ready[1]),
    .cpl_grant             (cpl_grant[1]),
    .cpl_offer             (cpl_offer[1]),
    .cpl_taken             (cpl_taken[1]),
    .cpl_hdr               (cpl_hdr[1]),
    .xbar_drain_valid      (xbar_drain_valid[1]),
    .xbar_drain_entry      (xbar_drain_entry[1]),
    .xbar_drain_ready      (xbar_drain_ready[1]),
    .drain_ready           (drain_ready[1]),
    .drain_valid           (drain_valid[1]),
    .drain_entry           (drain_entry[1]),
    .fetch_valid           (fetch_valid[1]),
    .fetch_index           (fetch_index[1]),
    .xbar_fetch_valid      (xbar_fetch_valid[1]),
    .xbar_fetch_index      (xbar_fetch_index[1]),
    .xbar_fetch_data_valid (xbar_fetch_data_valid[1]),
    .xbar_fetch_data       (xbar_fetch_data[1]),
    .fetch_data_valid      (fetch_data_valid[1]),
    .fetch_data            (fetch_data[1]),
    .free_valid            (free_valid[1]),
    .free_index            (free_index[1]),
    .xbar_free_valid       (xbar_free_valid[1]),
    .xbar_free_index       (xbar_free_index[1]),
    .xbar_snoop_valid      (xbar_snoop_valid[1]),
    .xbar_snoop_hdr        (xbar_snoop_hdr[1]),
    .xbar_snoop_ready      (xbar_snoop_ready[1]),
    .snoop_grant           (snoop_grant[1]),
    .snoop_offer           (snoop_offer[1]),
    .snoop_taken           (snoop_taken[1]),
    .snoop_hdr             (snoop_hdr[1]),
    .query_load            (query_load[1]),
    .query_hdr             (query_hdr),
    .query_pending         (query_pending[1]),
    .xbar_query_valid      (xbar_query_valid[1]),
    .xbar_query_hdr        (xbar_query_hdr[1]),
    .xbar_query_ready      (xbar_query_ready[1]),
    .xbar_answer_valid     (xbar_answer_valid[1]),
    .xbar_answer_code      (xbar_answer_code[1]),
    .answer_valid          (answer_valid_slice[1]),
    .answer_code           (answer_code[1]),
    .reply_load            (reply_load[1]),
    .reply_hdr             (reply_hdr),
    .reply_pending         (reply_pending[1]),
    .xbar_reply_valid      (xbar_reply_valid[1]),
    .xbar_reply_hdr        (xbar_reply_hdr[1]),
    .xbar_reply_ready      (xbar_reply_ready[1]),
    .link_enable           (link_enable[1]),
    .ctl_link_enable       (ctl_link_enable[1]),
    .ctl_link_up           (ctl_link_up[1]),
    .ctl_link_degraded     (ctl_link_degraded[1]),
    .ctl_busy              (ctl_busy[1]),
    .ctl_drain_done        (ctl_drain_done[1]),
    .ctl_epoch_ack         (ctl_epoch_ack[1]),
    .ctl_idle              (ctl_idle[1]),
    .link_up               (station_link_up[1]),
    .link_degraded         (station_link_degraded[1]),
    .busy                  (station_busy[1]),
    .drain_done            (station_drain_done[1]),
    .epoch_ack             (station_epoch_ack[1]),
    .idle                  (station_idle[1]),
    .mbist_start_request   (mbist_start_request[1]),
    .mbist_start           (mbist_start[1]),
    .mbist_done            (mbist_done[1]),
    .mbist_fail            (mbist_fail[1]),
    .mbist_finished        (mbist_finished_slice[1]),
    .mbist_failed          (mbist_failed_slice[1])
  );

  slice_station u_station2 (
    .clk                   (core_clk),
    .core_reset_n          (core_reset_n),
    .slice_rst_n           (slice_rst_n[2]),
    .new_valid             (steer_valid && steer_slice[2]),
    .new_second            (steer_second),
    .new_flit              (steer_flit),
    .reissue_first         (reissue_first[2]),
    .reissue_second        (reissue_second[2]),
    .drain_token           (drain_token[2]),
    .epoch_token           (epoch_token[2]),
    .trunk_flit            (trunk_flit),
    .xbar_req_valid        (xbar_req_valid[2]),
    .xbar_req_type         (xbar_req_type[2]),
    .xbar_req_flit         (xbar_req_flit[2]),
    .xbar_cpl_valid        (xbar_cpl_valid[2]),
    .xbar_cpl_hdr          (xbar_cpl_hdr[2]),
    .xbar_cpl_ready        (xbar_cpl_ready[2]),
    .cpl_grant             (cpl_grant[2]),
    .cpl_offer             (cpl_offer[2]),
    .cpl_taken             (cpl_taken[2]),
    .cpl_hdr               (cpl_hdr[2]),
    .xbar_drain_valid      (xbar_drain_valid[2]),
    .xbar_drain_entry      (xbar_drain_entry[2]),
    .xbar_drain_ready      (xbar_drain_ready[2]),
    .drain_ready           (drain_ready[2]),
    .drain_valid           (drain_valid[2]),
    .drain_entry           (drain_entry[2]),
    .fetch_valid           (fetch_valid[2]),
    .fetch_index           (fetch_index[2]),
    .xbar_fetch_valid      (xbar_fetch_valid[2]),
    .xbar_fetch_index      (xbar_fetch_index[2]),
    .xbar_fetch_data_valid (xbar_fetch_data_valid[2]),
    .xbar_fetch_data       (xbar_fetch_data[2]),
    .fetch_data_valid      (fetch_data_valid[2]),
    .fetch_data            (fetch_data[2]),
    .free_valid            (free_valid[2]),
    .free_index            (free_index[2]),
    .xbar_free_valid       (xbar_free_valid[2]),
    .xbar_free_index       (xbar_free_index[2]),
    .xbar_snoop_valid      (xbar_snoop_valid[2]),
    .xbar_snoop_hdr        (xbar_snoop_hdr[2]),
    .xbar_snoop_ready      (xbar_snoop_ready[2]),
    .snoop_grant           (snoop_grant[2]),
    .snoop_offer           (snoop_offer[2]),
    .snoop_taken           (snoop_taken[2]),
    .snoop_hdr             (snoop_hdr[2]),
    .query_load            (query_load[2]),
    .query_hdr             (query_hdr),
    .query_pending         (query_pending[2]),
    .xbar_query_valid      (xbar_query_valid[2]),
    .xbar_query_hdr        (xbar_query_hdr[2]),
    .xbar_query_ready      (xbar_query_ready[2]),
    .xbar_answer_valid     (xbar_answer_valid[2]),
    .xbar_answer_code      (xbar_answer_code[2]),
    .answer_valid          (answer_valid_slice[2]),
    .answer_code           (answer_code[2]),
    .reply_load            (reply_load[2]),
    .reply_hdr             (reply_hdr),
    .reply_pending         (reply_pending[2]),
    .xbar_reply_valid      (xbar_reply_valid[2]),
    .xbar_reply_hdr        (xbar_reply_hdr[2]),
    .xbar_reply_ready      (xbar_reply_ready[2]),
    .link_enable           (link_enable[2]),
    .ctl_link_enable       (ctl_link_enable[2]),
    .ctl_link_up           (ctl_link_up[2]),
    .ctl_link_degraded     (ctl_link_degraded[2]),
    .ctl_busy              (ctl_busy[2]),
    .ctl_drain_done        (ctl_drain_done[2]),
    .ctl_epoch_ack         (ctl_epoch_ack[2]),
    .ctl_idle              (ctl_idle[2]),
    .link_up               (station_link_up[2]),
    .link_degraded         (station_link_degraded[2]),
    .busy                  (station_busy[2]),
    .drain_done            (station_drain_done[2]),
    .epoch_ack             (station_epoch_ack[2]),
    .idle                  (station_idle[2]),
    .mbist_start_request   (mbist_start_request[2]),
    .mbist_start           (mbist_start[2]),
    .mbist_done            (mbist_done[2]),
    .mbist_fail            (mbist_fail[2]),
    .mbist_finished        (mbist_finished_slice[2]),
    .mbist_failed          (mbist_failed_slice[2])
  );

  slice_station u_station3 (
    .clk                   (core_clk),
    .core_reset_n          (core_reset_n),
    .slice_rst_n           (slice_rst_n[3]),
    .new_valid             (steer_valid && steer_slice[3]),
    .new_second            (steer_second),
    .new_flit              (steer_flit),
    .reissue_first         (reissue_first[3]),
    .reissue_second        (reissue_second[3]),
    .drain_token           (drain_token[3]),
    .epoch_token           (epoch_token[3]),
    .trunk_flit            (trunk_flit),
    .xbar_req_valid        (xbar_req_valid[3]),
    .xbar_req_type         (xbar_req_type[3]),
    .xbar_req_flit         (xbar_req_flit[3]),
    .xbar_cpl_valid        (xbar_cpl_valid[3]),
    .xbar_cpl_hdr          (xbar_cpl_hdr[3]),
    .xbar_cpl_ready        (xbar_cpl_ready[3]),
    .cpl_grant             (cpl_grant[3]),
    .cpl_offer             (cpl_offer[3]),
    .cpl_taken             (cpl_taken[3]),
    .cpl_hdr               (cpl_hdr[3]),
    .xbar_drain_valid      (xbar_drain_valid[3]),
    .xbar_drain_entry      (xbar_drain_entry[3]),
    .xbar_drain_ready      (xbar_drain_ready[3]),
    .drain_ready           (drain_ready[3]),
    .drain_valid           (drain_valid[3]),
    .drain_entry           (drain_entry[3]),
    .fetch_valid           (fetch_valid[3]),
    .fetch_index           (fetch_index[3]),
    .xbar_fetch_valid      (xbar_fetch_valid[3]),
    .xbar_fetch_index      (xbar_fetch_index[3]),
    .xbar_fetch_data_valid (xbar_fetch_data_valid[3]),
    .xbar_fetch_data       (xbar_fetch_data[3]),
    .fetch_data_valid      (fetch_data_valid[3]),
    .fetch_data            (fetch_data[3]),
    .free_valid            (free_valid[3]),
    .free_index            (free_index[3]),
    .xbar_free_valid       (xbar_free_valid[3]),
    .xbar_free_index       (xbar_free_index[3]),
    .xbar_snoop_valid      (xbar_snoop_valid[3]),
    .xbar_snoop_hdr        (xbar_snoop_hdr[3]),
    .xbar_snoop_ready      (xbar_snoop_ready[3]),
    .snoop_grant           (snoop_grant[3]),
    .snoop_offer           (snoop_offer[3]),
    .snoop_taken           (snoop_taken[3]),
    .snoop_hdr             (snoop_hdr[3]),
    .query_load            (query_load[3]),
    .query_hdr             (query_hdr),
    .query_pending         (query_pending[3]),
    .xbar_query_valid      (xbar_query_valid[3]),
    .xbar_query_hdr        (xbar_query_hdr[3]),
    .xbar_query_ready      (xbar_query_ready[3]),
    .xbar_answer_valid     (xbar_answer_valid[3]),
    .xbar_answer_code      (xbar_answer_code[3]),
    .answer_valid          (answer_valid_slice[3]),
    .answer_code           (answer_code[3]),
    .reply_load            (reply_load[3]),
    .reply_hdr             (reply_hdr),
    .reply_pending         (reply_pending[3]),
    .xbar_reply_valid      (xbar_reply_valid[3]),
    .xbar_reply_hdr        (xbar_reply_hdr[3]),
    .xbar_reply_ready      (xbar_reply_ready[3]),
    .link_enable           (link_enable[3]),
    .ctl_link_enable       (ctl_link_enable[3]),
    .ctl_link_up           (ctl_link_up[3]),
    .ctl_link_degraded     (ctl_link_degraded[3]),
    .ctl_busy              (ctl_busy[3]),
    .ctl_drain_done        (ctl_drain_done[3]),
    .ctl_epoch_ack         (ctl_epoch_ack[3]),
    .ctl_idle              (ctl_idle[3]),
    .link_up               (station_link_up[3]),
    .link_degraded         (station_link_degraded[3]),
    .busy                  (station_busy[3]),
    .drain_done            (station_drain_done[3]),
    .epoch_ack             (station_epoch_ack[3]),
    .idle                  (station_idle[3]),
    .mbist_start_request   (mbist_start_request[3]),
    .mbist_start           (mbist_start[3]),
    .mbist_done            (mbist_done[3]),
    .mbist_fail            (mbist_fail[3]),
    .mbist_finished        (mbist_finished_slice[3]),
    .mbist_failed          (mbist_failed_slice[3])
  );

  // Shared table read port: the snoop lookup first, then a TABLE_ENTRY read, then the reissue
  // head. A lookup comes at most every fourth cycle, so a register read waits at most one cycle.
  logic       snoop_lookup;
  logic [5:0] snoop_row_index;
  logic       entry_request;
  logic [7:0] entry_index;
  logic       entry_grant;
  logic [5:0] head_row_index;
  logic       head_row_valid;
  logic [5:0] shared_row_index;
  table_row_t shared_row;

  // The snoop and the head come with their table row already found; only the register read maps its bucket here.
  always_comb begin
    if (snoop_lookup) begin
      shared_row_index = snoop_row_index;
    end else if (entry_request) begin
      shared_row_index = bucket_row(entry_index);
    end else begin
      shared_row_index = head_row_index;
    end
  end

  assign shared_row = table_rows[shared_row_index];

  // For each link, the rows that name it and hold no move, straight from the table's registers. The head's
  // readiness then takes one bit of four 48-way selects by its own row index, not the whole row behind the shared
  // port's select; on run 19's routed top that path took 520 ps of the head buffer's loop (runs/20).
  logic [3:0][TABLE_ROWS-1:0] row_free_link;
  logic [3:0]                 head_free_link;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      for (int row = 0; row < TABLE_ROWS; row++) begin
        row_free_link[link][row] = table_rows[row].link == 2'(link) && !table_rows[row].move_hold;
      end
      head_free_link[link] = row_free_link[link][head_row_index];
    end
  end
  assign entry_grant = entry_request && !snoop_lookup;
  assign head_row_valid = !snoop_lookup && !entry_request;

  // reissue
  logic [3:0]                  drain_grant;
  logic [3:0]                  drain_room_next;
  logic [3:0]                  drain_in_flight;
  logic [1:0]                  collect_valid;
  logic [1:0]                  collect_origin;
  logic [1:0]                  write_valid;
  logic [1:0][ENTRY_WIDTH-1:0] write_entry;
  logic                        head_valid;
  logic [ENTRY_WIDTH-1:0]      head_entry;
  logic                        return_room;
  logic [2:0]                  allocate_slot;
  logic                        issue;
  logic [2:0]                  return_read_slot;
  logic [ENTRY_WIDTH-1:0]      return_read_entry;
  logic                        decide_valid;
  logic                        decide_hold;
  logic [3:0]                  steer_writeback;
  logic [3:0]                  drain_token_request;
  logic                        epoch_token_request;
  logic [3:0]                  epoch_mask;
  logic [3:0]                  drain_token_sent;
  logic                        epoch_token_sent;

  // stations that take the first flit of a writeback in this cycle
  assign steer_writeback = steer_valid && !steer_second
                           && steer_flit[FLIT_WIDTH-HEADER_WIDTH+OPCODE_LSB +: 3] == OPCODE_WRITEBACK
                           ? steer_slice : 4'b0000;

  reissue_crossbar u_reissue_crossbar (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .drain_valid            (drain_valid),
    .drain_entry            (drain_entry),
    .drain_ready            (drain_ready),
    .drain_grant            (drain_grant),
    .drain_room_next        (drain_room_next),
    .drain_in_flight        (drain_in_flight),
    .collect_valid          (collect_valid),
    .collect_origin         (collect_origin),
    .write_valid            (write_valid),
    .write_entry            (write_entry),
    .head_valid             (head_valid),
    .head_entry             (head_entry),
    .return_room            (return_room),
    .allocate_slot          (allocate_slot),
    .issue                  (issue),
    .return_read_slot       (return_read_slot),
    .return_read_entry      (return_read_entry),
    .decide_valid           (decide_valid),
    .decide_hold            (decide_hold),
    .head_row_index         (head_row_index),
    .head_row               (shared_row),
    .head_row_valid         (head_row_valid),
    .head_free_link         (head_free_link),
    .link_live              (link_live),
    .link_failed            (link_failed),
    .slice_busy             (slice_busy),
    .memory_test            (memory_test),
    .steer_writeback        (steer_writeback),
    .drain_token_request    (drain_token_request),
    .epoch_token_request    (epoch_token_request),
    .epoch_mask             (epoch_mask),
    .drain_token_sent       (drain_token_sent),
    .epoch_token_sent       (epoch_token_sent),
    .path_claimed           (path_claimed),
    .path_claimed_writeback (path_claimed_writeback),
    .reissue_first          (reissue_first),
    .reissue_second         (reissue_second),
    .drain_token            (drain_token),
    .epoch_token            (epoch_token),
    .trunk_flit             (trunk_flit),
    .fetch_valid            (fetch_valid),
    .fetch_index            (fetch_index),
    .fetch_data_valid       (fetch_data_valid),
    .fetch_data             (fetch_data),
    .xbar_rsp_valid         (xbar_rsp_valid),
    .xbar_rsp_hold          (xbar_rsp_hold)
  );

  // one use of each request path a cycle
  for (genvar slice = 0; slice < 4; slice++) begin : g_path_check
    a_path: assert property (@(posedge core_clk) disable iff (!core_reset_n)
                             $onehot0({steer_valid && steer_slice[slice], reissue_first[slice],
                                       reissue_second[slice], drain_token[slice], epoch_token[slice]}));
  end

  logic                        reissued;
  logic [3:0]                  link_lines_zero;
  logic                        queue_empty;
  logic [9:0]                  queue_count;
  logic [3:0]                  return_count;
  logic                        test_select;
  logic [1:0]                  test_ce;
  logic [1:0]                  test_we;
  logic [1:0][7:0]             test_addr;
  logic [1:0][ENTRY_WIDTH-1:0] test_wdata;
  logic [1:0][ENTRY_WIDTH-1:0] test_rdata;

  reissue_queue u_reissue_queue (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .collect_valid     (collect_valid),
    .collect_origin    (collect_origin),
    .write_valid       (write_valid),
    .write_entry       (write_entry),
    .drain_in_flight   (drain_in_flight),
    .drain_room_next   (drain_room_next),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .issue             (issue),
    .return_room       (return_room),
    .allocate_slot     (allocate_slot),
    .return_read_slot  (return_read_slot),
    .return_read_entry (return_read_entry),
    .decide_valid      (decide_valid),
    .decide_hold       (decide_hold),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .reissued          (reissued),
    .link_lines_zero   (link_lines_zero),
    .queue_empty       (queue_empty),
    .queue_count       (queue_count),
    .return_count      (return_count),
    .memory_test       (memory_test),
    .test_select       (test_select),
    .test_ce           (test_ce),
    .test_we           (test_we),
    .test_addr         (test_addr),
    .test_wdata        (test_wdata),
    .test_rdata        (test_rdata)
  );

  logic [31:0] reissued_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reissued_count <= '0;
    end else if (reissued) begin
      reissued_count <= reissued_count + 32'd1;
    end
  end

  // failover
  logic       fail_set_pulse;
  logic       fail_clear_pulse;
  logic [3:0] fail_bits;
  logic [3:0] forced;
  logic [3:0] link_failed_event;
  logic [3:0] drain_done_event;
  logic [15:0] drain_cycles;

  failover_controller u_failover_controller (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .forced_rst_n        (core_reset_n || axi_reset_n),
    .ctl_link_up         (station_link_up),
    .ctl_link_degraded   (station_link_degraded),
    .ctl_drain_done      (station_drain_done),
    .ctl_epoch_ack       (station_epoch_ack),
    .ctl_link_enable     (link_enable),
    .fail_set_pulse      (fail_set_pulse),
    .fail_clear_pulse    (fail_clear_pulse),
    .fail_bits           (fail_bits),
    .forced              (forced),
    .link_lines_zero     (link_lines_zero),
    .drain_token_sent    (drain_token_sent),
    .epoch_token_sent    (epoch_token_sent),
    .drain_token_request (drain_token_request),
    .epoch_token_request (epoch_token_request),
    .epoch_mask          (epoch_mask),
    .drain_grant         (drain_grant),
    .link_live           (link_live),
    .link_failing        (link_failing),
    .link_failed         (link_failed),
    .link_degraded       (link_degraded),
    .table_rows          (table_rows),
    .link_failed_event   (link_failed_event),
    .drain_done_event    (drain_done_event),
    .drain_cycles        (drain_cycles)
  );

  // snoops
  snoop_router u_snoop_router (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .lookup_valid     (snoop_lookup),
    .lookup_row_index (snoop_row_index),
    .lookup_row       (shared_row),
    .link_live        (link_live),
    .link_enable      (link_enable),
    .memory_test      (memory_test),
    .snoop_offer      (snoop_offer),
    .snoop_taken      (snoop_taken),
    .snoop_hdr        (snoop_hdr),
    .snoop_grant      (snoop_grant),
    .query_load       (query_load),
    .query_hdr        (query_hdr),
    .answer_valid     (answer_valid_slice),
    .answer_code      (answer_code),
    .reply_load       (reply_load),
    .reply_hdr        (reply_hdr),
    .reply_pending    (reply_pending)
  );

  // memory test
  logic        mbist_start_pulse;
  logic        mbist_running;
  logic        mbist_finished;
  logic        mbist_refused;
  logic [13:0] mbist_failed;
  logic        mbist_done_event;

  mbist_sequencer u_mbist_sequencer (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .start_pulse (mbist_start_pulse),
    .ctl_idle    (station_idle),
    .queue_empty (queue_empty),
    .mbist_start (mbist_start_request),
    .mbist_done  (mbist_finished_slice),
    .mbist_fail  (mbist_failed_slice),
    .memory_test (memory_test),
    .test_select (test_select),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .test_rdata  (test_rdata),
    .running     (mbist_running),
    .done        (mbist_finished),
    .refused     (mbist_refused),
    .fail        (mbist_failed),
    .done_event  (mbist_done_event)
  );

  // registers
  axi_registers u_axi_registers (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_reset_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .fail_set_pulse    (fail_set_pulse),
    .fail_clear_pulse  (fail_clear_pulse),
    .fail_bits         (fail_bits),
    .mbist_start_pulse (mbist_start_pulse),
    .forced            (forced),
    .link_up           (station_link_up),
    .link_degraded     (link_degraded),
    .link_failing      (link_failing),
    .link_failed       (link_failed),
    .link_active       ({link3_active, link2_active, link1_active, link0_active}),
    .queue_count       (queue_count),
    .return_count      (return_count),
    .drain_cycles      (drain_cycles),
    .steered_count     (steered_count),
    .accepted_count    (accepted_count),
    .held_count        (held_count),
    .reissued_count    (reissued_count),
    .entry_request     (entry_request),
    .entry_index       (entry_index),
    .entry_grant       (entry_grant),
    .entry_row         (shared_row),
    .mbist_running     (mbist_running),
    .mbist_done        (mbist_finished),
    .mbist_refused     (mbist_refused),
    .mbist_fail        (mbist_failed),
    .core_event        ({bad_opcode, mbist_done_event, drain_done_event, link_failed_event})
  );

  // link slices

  link_slice u_slice0 (
    .core_clk              (core_clk),
    .core_rst_n            (slice_rst_n[0]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[3:0]),
    .scan_out              (slice_scan_out[3:0]),
    .link_tx_valid         (link0_tx_valid),
    .link_tx_flit          (link0_tx_flit),
    .link_tx_credit        (link0_tx_credit),
    .link_rx_valid         (link0_rx_valid),
    .link_rx_hdr           (link0_rx_hdr),
    .link_rx_credit        (link0_rx_credit),
    .link_up               (link0_up),
    .link_degraded         (link0_degraded),
    .link_active           (link0_active),
    .xbar_req_valid        (xbar_req_valid[0]),
    .xbar_req_type         (xbar_req_type[0]),
    .xbar_req_flit         (xbar_req_flit[0]),
    .xbar_rsp_valid        (xbar_rsp_valid[0]),
    .xbar_rsp_hold         (xbar_rsp_hold[0]),
    .xbar_cpl_valid        (xbar_cpl_valid[0]),
    .xbar_cpl_hdr          (xbar_cpl_hdr[0]),
    .xbar_cpl_ready        (xbar_cpl_ready[0]),
    .xbar_drain_valid      (xbar_drain_valid[0]),
    .xbar_drain_entry      (xbar_drain_entry[0]),
    .xbar_drain_ready      (xbar_drain_ready[0]),
    .xbar_fetch_valid      (xbar_fetch_valid[0]),
    .xbar_fetch_index      (xbar_fetch_index[0]),
    .xbar_fetch_data_valid (xbar_fetch_data_valid[0]),
    .xbar_fetch_data       (xbar_fetch_data[0]),
    .xbar_free_valid       (xbar_free_valid[0]),
    .xbar_free_index       (xbar_free_index[0]),
    .xbar_snoop_valid      (xbar_snoop_valid[0]),
    .xbar_snoop_hdr        (xbar_snoop_hdr[0]),
    .xbar_snoop_ready      (xbar_snoop_ready[0]),
    .xbar_query_valid      (xbar_query_valid[0]),
    .xbar_query_hdr        (xbar_query_hdr[0]),
    .xbar_query_ready      (xbar_query_ready[0]),
    .xbar_answer_valid     (xbar_answer_valid[0]),
    .xbar_answer_code      (xbar_answer_code[0]),
    .xbar_reply_valid      (xbar_reply_valid[0]),
    .xbar_reply_hdr        (xbar_reply_hdr[0]),
    .xbar_reply_ready      (xbar_reply_ready[0]),
    .ctl_link_enable       (ctl_link_enable[0]),
    .ctl_link_up           (ctl_link_up[0]),
    .ctl_link_degraded     (ctl_link_degraded[0]),
    .ctl_busy              (ctl_busy[0]),
    .ctl_drain_done        (ctl_drain_done[0]),
    .ctl_epoch_ack         (ctl_epoch_ack[0]),
    .ctl_idle              (ctl_idle[0]),
    .mbist_start           (mbist_start[0]),
    .mbist_done            (mbist_done[0]),
    .mbist_fail            (mbist_fail[0])
  );
  link_slice u_slice1 (
    .core_clk              (core_clk),
    .core_rst_n            (slice_rst_n[1]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:4]),
    .scan_out              (slice_scan_out[7:4]),
    .link_tx_valid         (link1_tx_valid),
    .link_tx_flit          (link1_tx_flit),
    .link_tx_credit        (link1_tx_credit),
    .link_rx_valid         (link1_rx_valid),
    .link_rx_hdr           (link1_rx_hdr),
    .link_rx_credit        (link1_rx_credit),
    .link_up               (link1_up),
    .link_degraded         (link1_degraded),
    .link_active           (link1_active),
    .xbar_req_valid        (xbar_req_valid[1]),
    .xbar_req_type         (xbar_req_type[1]),
    .xbar_req_flit         (xbar_req_flit[1]),
    .xbar_rsp_valid        (xbar_rsp_valid[1]),
    .xbar_rsp_hold         (xbar_rsp_hold[1]),
    .xbar_cpl_valid        (xbar_cpl_valid[1]),
    .xbar_cpl_hdr          (xbar_cpl_hdr[1]),
    .xbar_cpl_ready        (xbar_cpl_ready[1]),
    .xbar_drain_valid      (xbar_drain_valid[1]),
    .xbar_drain_entry      (xbar_drain_entry[1]),
    .xbar_drain_ready      (xbar_drain_ready[1]),
    .xbar_fetch_valid      (xbar_fetch_valid[1]),
    .xbar_fetch_index      (xbar_fetch_index[1]),
    .xbar_fetch_data_valid (xbar_fetch_data_valid[1]),
    .xbar_fetch_data       (xbar_fetch_data[1]),
    .xbar_free_valid       (xbar_free_valid[1]),
    .xbar_free_index       (xbar_free_index[1]),
    .xbar_snoop_valid      (xbar_snoop_valid[1]),
    .xbar_snoop_hdr        (xbar_snoop_hdr[1]),
    .xbar_snoop_ready      (xbar_snoop_ready[1]),
    .xbar_query_valid      (xbar_query_valid[1]),
    .xbar_query_hdr        (xbar_query_hdr[1]),
    .xbar_query_ready      (xbar_query_ready[1]),
    .xbar_answer_valid     (xbar_answer_valid[1]),
    .xbar_answer_code      (xbar_answer_code[1]),
    .xbar_reply_valid      (xbar_reply_valid[1]),
    .xbar_reply_hdr        (xbar_reply_hdr[1]),
    .xbar_reply_ready      (xbar_reply_ready[1]),
    .ctl_link_enable       (ctl_link_enable[1]),
    .ctl_link_up           (ctl_link_up[1]),
    .ctl_link_degraded     (ctl_link_degraded[1]),
    .ctl_busy              (ctl_busy[1]),
    .ctl_drain_done        (ctl_drain_done[1]),
    .ctl_epoch_ack         (ctl_epoch_ack[1]),
    .ctl_idle              (ctl_idle[1]),
    .mbist_start           (mbist_start[1]),
    .mbist_done            (mbist_done[1]),
    .mbist_fail            (mbist_fail[1])
  );
  link_slice u_slice2 (
    .core_clk              (core_clk),
    .core_rst_n            (slice_rst_n[2]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:8]),
    .scan_out              (slice_scan_out[11:8]),
    .link_tx_valid         (link2_tx_valid),
    .link_tx_flit          (link2_tx_flit),
    .link_tx_credit        (link2_tx_credit),
    .link_rx_valid         (link2_rx_valid),
    .link_rx_hdr           (link2_rx_hdr),
    .link_rx_credit        (link2_rx_credit),
    .link_up               (link2_up),
    .link_degraded         (link2_degraded),
    .link_active           (link2_active),
    .xbar_req_valid        (xbar_req_valid[2]),
    .xbar_req_type         (xbar_req_type[2]),
    .xbar_req_flit         (xbar_req_flit[2]),
    .xbar_rsp_valid        (xbar_rsp_valid[2]),
    .xbar_rsp_hold         (xbar_rsp_hold[2]),
    .xbar_cpl_valid        (xbar_cpl_valid[2]),
    .xbar_cpl_hdr          (xbar_cpl_hdr[2]),
    .xbar_cpl_ready        (xbar_cpl_ready[2]),
    .xbar_drain_valid      (xbar_drain_valid[2]),
    .xbar_drain_entry      (xbar_drain_entry[2]),
    .xbar_drain_ready      (xbar_drain_ready[2]),
    .xbar_fetch_valid      (xbar_fetch_valid[2]),
    .xbar_fetch_index      (xbar_fetch_index[2]),
    .xbar_fetch_data_valid (xbar_fetch_data_valid[2]),
    .xbar_fetch_data       (xbar_fetch_data[2]),
    .xbar_free_valid       (xbar_free_valid[2]),
    .xbar_free_index       (xbar_free_index[2]),
    .xbar_snoop_valid      (xbar_snoop_valid[2]),
    .xbar_snoop_hdr        (xbar_snoop_hdr[2]),
    .xbar_snoop_ready      (xbar_snoop_ready[2]),
    .xbar_query_valid      (xbar_query_valid[2]),
    .xbar_query_hdr        (xbar_query_hdr[2]),
    .xbar_query_ready      (xbar_query_ready[2]),
    .xbar_answer_valid     (xbar_answer_valid[2]),
    .xbar_answer_code      (xbar_answer_code[2]),
    .xbar_reply_valid      (xbar_reply_valid[2]),
    .xbar_reply_hdr        (xbar_reply_hdr[2]),
    .xbar_reply_ready      (xbar_reply_ready[2]),
    .ctl_link_enable       (ctl_link_enable[2]),
    .ctl_link_up           (ctl_link_up[2]),
    .ctl_link_degraded     (ctl_link_degraded[2]),
    .ctl_busy              (ctl_busy[2]),
    .ctl_drain_done        (ctl_drain_done[2]),
    .ctl_epoch_ack         (ctl_epoch_ack[2]),
    .ctl_idle              (ctl_idle[2]),
    .mbist_start           (mbist_start[2]),
    .mbist_done            (mbist_done[2]),
    .mbist_fail            (mbist_fail[2])
  );
  link_slice u_slice3 (
    .core_clk              (core_clk),
    .core_rst_n            (slice_rst_n[3]),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:12]),
    .scan_out              (slice_scan_out[15:12]),
    .link_tx_valid         (link3_tx_valid),
    .link_tx_flit          (link3_tx_flit),
    .link_tx_credit        (link3_tx_credit),
    .link_rx_valid         (link3_rx_valid),
    .link_rx_hdr           (link3_rx_hdr),
    .link_rx_credit        (link3_rx_credit),
    .link_up               (link3_up),
    .link_degraded         (link3_degraded),
    .link_active           (link3_active),
    .xbar_req_valid        (xbar_req_valid[3]),
    .xbar_req_type         (xbar_req_type[3]),
    .xbar_req_flit         (xbar_req_flit[3]),
    .xbar_rsp_valid        (xbar_rsp_valid[3]),
    .xbar_rsp_hold         (xbar_rsp_hold[3]),
    .xbar_cpl_valid        (xbar_cpl_valid[3]),
    .xbar_cpl_hdr          (xbar_cpl_hdr[3]),
    .xbar_cpl_ready        (xbar_cpl_ready[3]),
    .xbar_drain_valid      (xbar_drain_valid[3]),
    .xbar_drain_entry      (xbar_drain_entry[3]),
    .xbar_drain_ready      (xbar_drain_ready[3]),
    .xbar_fetch_valid      (xbar_fetch_valid[3]),
    .xbar_fetch_index      (xbar_fetch_index[3]),
    .xbar_fetch_data_valid (xbar_fetch_data_valid[3]),
    .xbar_fetch_data       (xbar_fetch_data[3]),
    .xbar_free_valid       (xbar_free_valid[3]),
    .xbar_free_index       (xbar_free_index[3]),
    .xbar_snoop_valid      (xbar_snoop_valid[3]),
    .xbar_snoop_hdr        (xbar_snoop_hdr[3]),
    .xbar_snoop_ready      (xbar_snoop_ready[3]),
    .xbar_query_valid      (xbar_query_valid[3]),
    .xbar_query_hdr        (xbar_query_hdr[3]),
    .xbar_query_ready      (xbar_query_ready[3]),
    .xbar_answer_valid     (xbar_answer_valid[3]),
    .xbar_answer_code      (xbar_answer_code[3]),
    .xbar_reply_valid      (xbar_reply_valid[3]),
    .xbar_reply_hdr        (xbar_reply_hdr[3]),
    .xbar_reply_ready      (xbar_reply_ready[3]),
    .ctl_link_enable       (ctl_link_enable[3]),
    .ctl_link_up           (ctl_link_up[3]),
    .ctl_link_degraded     (ctl_link_degraded[3]),
    .ctl_busy              (ctl_busy[3]),
    .ctl_drain_done        (ctl_drain_done[3]),
    .ctl_epoch_ack         (ctl_epoch_ack[3]),
    .ctl_idle              (ctl_idle[3]),
    .mbist_start           (mbist_start[3]),
    .mbist_done            (mbist_done[3]),
    .mbist_fail            (mbist_fail[3])
  );

  // The partitions' chain outputs are held low outside shift, so that in function no path runs from a
  // partition across the die to the test ports on the west edge.
  assign scan_out[15:0] = slice_scan_out & {16{scan_en}};

  // the top's own scan chains are stitched in the layout
  assign scan_out[19:16] = 4'b0000;

endmodule
