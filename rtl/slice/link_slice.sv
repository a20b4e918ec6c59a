// Link slice partition: tracker, writeback buffer, link transmitter and receiver, drain walker and
// the memory test of its three SRAMs. The march engines take the SRAM ports through a multiplexer
// in front of each wrapper while the test runs.
module link_slice #(
  parameter int WAYS = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  output logic         link_tx_valid,
  output logic [303:0] link_tx_flit,
  input  logic         link_tx_credit,
  input  logic         link_rx_valid,
  input  logic [47:0]  link_rx_hdr,
  output logic         link_rx_credit,
  input  logic         link_up,
  input  logic         link_degraded,
  output logic         link_active,

  input  logic         xbar_req_valid,
  input  logic [2:0]   xbar_req_type,
  input  logic [303:0] xbar_req_flit,
  output logic         xbar_rsp_valid,
  output logic         xbar_rsp_hold,
  output logic         xbar_cpl_valid,
  output logic [47:0]  xbar_cpl_hdr,
  input  logic         xbar_cpl_ready,
  output logic [1:0]   xbar_drain_valid,
  output logic [127:0] xbar_drain_entry,
  input  logic         xbar_drain_ready,
  input  logic         xbar_fetch_valid,
  input  logic [5:0]   xbar_fetch_index,
  output logic         xbar_fetch_data_valid,
  output logic [255:0] xbar_fetch_data,
  input  logic         xbar_free_valid,
  input  logic [5:0]   xbar_free_index,
  output logic         xbar_snoop_valid,
  output logic [47:0]  xbar_snoop_hdr,
  input  logic         xbar_snoop_ready,
  input  logic         xbar_query_valid,
  input  logic [47:0]  xbar_query_hdr,
  output logic         xbar_query_ready,
  output logic         xbar_answer_valid,
  output logic [1:0]   xbar_answer_code,
  input  logic         xbar_reply_valid,
  input  logic [47:0]  xbar_reply_hdr,
  output logic         xbar_reply_ready,

  input  logic         ctl_link_enable,
  output logic         ctl_link_up,
  output logic         ctl_link_degraded,
  output logic         ctl_busy,
  output logic         ctl_drain_done,
  output logic         ctl_epoch_ack,
  output logic         ctl_idle,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [2:0]   mbist_fail
);

  // Scan chains are stitched in the layout.
  assign scan_out = 4'b0000;

  // test_mode, scan_in and the tag bits of a query are not used in the RTL
  logic unused;
  assign unused = ^{test_mode, scan_in, xbar_query_hdr[47:40]};

  // ingress
  logic         request_first;
  logic         request_new;
  logic [39:0]  request_line;
  logic [2:0]   request_opcode;
  logic [4:0]   request_home_tag;
  logic         request_after_drain;
  logic         epoch_token;
  logic         drain_token;
  logic         draining;
  logic [255:0] writeback_low;
  logic [255:0] writeback_high;
  logic         recovered;

  slice_ingress u_ingress (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .xbar_req_valid      (xbar_req_valid),
    .xbar_req_type       (xbar_req_type),
    .xbar_req_flit       (xbar_req_flit),
    .recovered           (recovered),
    .request_first       (request_first),
    .request_new         (request_new),
    .request_line        (request_line),
    .request_opcode      (request_opcode),
    .request_home_tag    (request_home_tag),
    .request_after_drain (request_after_drain),
    .epoch_token         (epoch_token),
    .drain_token         (drain_token),
    .draining            (draining),
    .writeback_low       (writeback_low),
    .writeback_high      (writeback_high)
  );

  // tracker
  logic               mbist_running;
  logic               query_busy;
  logic               query_answer;
  logic               query_stalled;
  logic               tracker_ce;
  logic               tracker_we;
  logic [5:0]         tracker_addr;
  logic [255:0]       tracker_wdata;
  logic [255:0]       tracker_rdata;
  logic               writeback_free_any;
  logic [5:0]         writeback_free_index;
  logic               writeback_allocate;
  logic               writeback_release;
  logic [5:0]         writeback_release_index;
  logic               decision_writeback;
  logic               transmit_full;
  logic               transmit_low;
  logic               transmit_empty;
  logic               transmit_decision;
  logic               transmit_push;
  logic [50:0]        transmit_entry;
  logic               completion_valid;
  logic [39:0]        completion_line;
  logic [1:0]         completion_way;
  logic               completion_take;
  logic               walker_start;
  logic               walker_walking;
  logic               walker_read;
  logic [5:0]         walker_read_set;
  logic [5:0]         walker_set;
  logic [WAYS*48-1:0] walker_row;
  logic [WAYS-1:0]    walker_valid;
  logic               walker_clear;
  logic [WAYS-1:0]    walker_clear_ways;
  logic               epoch_snapshot;
  logic [64*WAYS-1:0] line_valid;
  logic [64*WAYS-1:0] line_clear;
  logic               write_buffer_low;
  logic               write_buffer_empty;

  slice_tracker #(
    .WAYS (WAYS)
  ) u_tracker (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .request_first       (request_first),
    .request_new         (request_new),
    .request_line        (request_line),
    .request_opcode      (request_opcode),
    .request_home_tag    (request_home_tag),
    .request_after_drain (request_after_drain),
    .epoch_token         (epoch_token),
    .drain_token         (drain_token),
    .draining            (draining),
    .mbist_running       (mbist_running),
    .xbar_rsp_valid      (xbar_rsp_valid),
    .xbar_rsp_hold       (xbar_rsp_hold),
    .xbar_query_valid    (xbar_query_valid),
    .xbar_query_line     (xbar_query_hdr[39:0]),
    .xbar_query_ready    (xbar_query_ready),
    .xbar_answer_valid   (xbar_answer_valid),
    .xbar_answer_code    (xbar_answer_code),
    .query_busy          (query_busy),
    .query_answer        (query_answer),
    .query_stalled       (query_stalled),
    .sram_ce             (tracker_ce),
    .sram_we             (tracker_we),
    .sram_addr           (tracker_addr),
    .sram_wdata          (tracker_wdata),
    .sram_rdata          (tracker_rdata),
    .writeback_free_any        (writeback_free_any),
    .writeback_free_index      (writeback_free_index),
    .writeback_allocate        (writeback_allocate),
    .writeback_release         (writeback_release),
    .writeback_release_index   (writeback_release_index),
    .decision_writeback  (decision_writeback),
    .transmit_full       (transmit_full),
    .transmit_decision   (transmit_decision),
    .transmit_push       (transmit_push),
    .transmit_entry      (transmit_entry),
    .completion_valid    (completion_valid),
    .completion_line     (completion_line),
    .completion_way      (completion_way),
    .completion_take     (completion_take),
    .xbar_cpl_valid      (xbar_cpl_valid),
    .xbar_cpl_hdr        (xbar_cpl_hdr),
    .xbar_cpl_ready      (xbar_cpl_ready),
    .walker_start        (walker_start),
    .walker_walking      (walker_walking),
    .walker_read         (walker_read),
    .walker_read_set     (walker_read_set),
    .walker_set          (walker_set),
    .walker_row          (walker_row),
    .walker_valid        (walker_valid),
    .walker_clear        (walker_clear),
    .walker_clear_ways   (walker_clear_ways),
    .epoch_snapshot      (epoch_snapshot),
    .line_valid          (line_valid),
    .line_clear          (line_clear),
    .write_buffer_low    (write_buffer_low),
    .write_buffer_empty  (write_buffer_empty)
  );

  // drain walker
  slice_drain_walker #(
    .WAYS (WAYS)
  ) u_walker (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (walker_start),
    .ctl_link_enable  (ctl_link_enable),
    .walking          (walker_walking),
    .recovered        (recovered),
    .sram_read        (walker_read),
    .sram_read_set    (walker_read_set),
    .current_set      (walker_set),
    .row              (walker_row),
    .set_valid        (walker_valid),
    .clear            (walker_clear),
    .clear_ways       (walker_clear_ways),
    .xbar_drain_valid (xbar_drain_valid),
    .xbar_drain_entry (xbar_drain_entry),
    .xbar_drain_ready (xbar_drain_ready),
    .ctl_drain_done   (ctl_drain_done)
  );

  // writeback buffer
  logic         transmit_read;
  logic [5:0]   transmit_index;
  logic         bank_slot_free;
  logic         bank_ce;
  logic         bank_we;
  logic [5:0]   bank_addr;
  logic [255:0] bank0_wdata;
  logic [255:0] bank1_wdata;
  logic [255:0] bank0_rdata;
  logic [255:0] bank1_rdata;

  slice_writeback_buffer u_writeback_buffer (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .allocate              (writeback_allocate),
    .free_any              (writeback_free_any),
    .free_index            (writeback_free_index),
    .release_line          (writeback_release),
    .release_index         (writeback_release_index),
    .xbar_free_valid       (xbar_free_valid),
    .xbar_free_index       (xbar_free_index),
    .decision_writeback    (decision_writeback),
    .writeback_low         (writeback_low),
    .writeback_high        (writeback_high),
    .xbar_fetch_valid      (xbar_fetch_valid),
    .xbar_fetch_index      (xbar_fetch_index),
    .xbar_fetch_data_valid (xbar_fetch_data_valid),
    .xbar_fetch_data       (xbar_fetch_data),
    .transmit_read         (transmit_read),
    .transmit_index        (transmit_index),
    .bank_slot_free        (bank_slot_free),
    .bank_ce               (bank_ce),
    .bank_we               (bank_we),
    .bank_addr             (bank_addr),
    .bank0_wdata           (bank0_wdata),
    .bank1_wdata           (bank1_wdata),
    .bank0_rdata           (bank0_rdata),
    .bank1_rdata           (bank1_rdata)
  );

  // transmitter
  slice_transmitter u_transmitter (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .link_enable      (ctl_link_enable),
    .link_active      (link_active),
    .draining         (draining),
    .decision         (transmit_decision),
    .push             (transmit_push),
    .push_entry       (transmit_entry),
    .queue_full       (transmit_full),
    .queue_low        (transmit_low),
    .queue_empty      (transmit_empty),
    .xbar_reply_valid (xbar_reply_valid),
    .xbar_reply_hdr   (xbar_reply_hdr),
    .xbar_reply_ready (xbar_reply_ready),
    .bank_slot_free   (bank_slot_free),
    .bank_read        (transmit_read),
    .bank_index       (transmit_index),
    .bank0_rdata      (bank0_rdata),
    .bank1_rdata      (bank1_rdata),
    .link_tx_credit   (link_tx_credit),
    .link_tx_valid    (link_tx_valid),
    .link_tx_flit     (link_tx_flit)
  );

  // receiver
  slice_receiver u_receiver (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .link_enable      (ctl_link_enable),
    .link_active      (link_active),
    .link_rx_valid    (link_rx_valid),
    .link_rx_hdr      (link_rx_hdr),
    .link_rx_credit   (link_rx_credit),
    .completion_valid (completion_valid),
    .completion_line  (completion_line),
    .completion_way   (completion_way),
    .completion_take  (completion_take),
    .xbar_snoop_valid (xbar_snoop_valid),
    .xbar_snoop_hdr   (xbar_snoop_hdr),
    .xbar_snoop_ready (xbar_snoop_ready)
  );

  // control
  logic mbist_finished;

  slice_control #(
    .WAYS (WAYS)
  ) u_control (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .ctl_link_enable      (ctl_link_enable),
    .link_up              (link_up),
    .link_degraded        (link_degraded),
    .link_active          (link_active),
    .ctl_link_up          (ctl_link_up),
    .ctl_link_degraded    (ctl_link_degraded),
    .write_buffer_low     (write_buffer_low),
    .transmit_queue_low   (transmit_low),
    .query_stalled        (query_stalled),
    .ctl_busy             (ctl_busy),
    .write_buffer_empty   (write_buffer_empty),
    .transmit_queue_empty (transmit_empty),
    .line_valid           (line_valid),
    .ctl_idle             (ctl_idle),
    .epoch_snapshot       (epoch_snapshot),
    .line_clear           (line_clear),
    .query_busy           (query_busy),
    .query_answer         (query_answer),
    .ctl_epoch_ack        (ctl_epoch_ack),
    .mbist_start          (mbist_start),
    .mbist_finished       (mbist_finished),
    .mbist_running        (mbist_running),
    .mbist_done           (mbist_done)
  );

  // memory test engines
  logic [2:0]   test_done;
  logic         test_ce [3];
  logic         test_we [3];
  logic [5:0]   test_addr [3];
  logic [255:0] test_wdata [3];
  logic [255:0] sram_rdata [3];

  for (genvar memory = 0; memory < 3; memory++) begin : g_march
    march_engine #(
      .DEPTH (64),
      .WIDTH (256)
    ) u_engine (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .start (mbist_start),
      .done  (test_done[memory]),
      .fail  (mbist_fail[memory]),
      .ce    (test_ce[memory]),
      .we    (test_we[memory]),
      .addr  (test_addr[memory]),
      .wdata (test_wdata[memory]),
      .rdata (sram_rdata[memory])
    );
  end

  assign mbist_finished = &test_done;

  // SRAMs behind the test multiplexers
  assign tracker_rdata = sram_rdata[0];
  assign bank0_rdata = sram_rdata[1];
  assign bank1_rdata = sram_rdata[2];

  sram_64x256 u_tracker_sram (
    .clk   (core_clk),
    .ce    (mbist_running ? test_ce[0] : tracker_ce),
    .we    (mbist_running ? test_we[0] : tracker_we),
    .addr  (mbist_running ? test_addr[0] : tracker_addr),
    .wdata (mbist_running ? test_wdata[0] : tracker_wdata),
    .rdata (sram_rdata[0])
  );

  sram_64x256 u_bank0_sram (
    .clk   (core_clk),
    .ce    (mbist_running ? test_ce[1] : bank_ce),
    .we    (mbist_running ? test_we[1] : bank_we),
    .addr  (mbist_running ? test_addr[1] : bank_addr),
    .wdata (mbist_running ? test_wdata[1] : bank0_wdata),
    .rdata (sram_rdata[1])
  );

  sram_64x256 u_bank1_sram (
    .clk   (core_clk),
    .ce    (mbist_running ? test_ce[2] : bank_ce),
    .we    (mbist_running ? test_we[2] : bank_we),
    .addr  (mbist_running ? test_addr[2] : bank_addr),
    .wdata (mbist_running ? test_wdata[2] : bank1_wdata),
    .rdata (sram_rdata[2])
  );

endmodule
