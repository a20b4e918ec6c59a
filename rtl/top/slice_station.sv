// Station of one slice, placed in the band under the slice's crossbar pins. Every signal between the
// centre and the slice passes one register here, in both directions, so that the wire across the band
// is a register-to-register path with the whole cycle. The request path's output register is loaded
// from the steering register, the data trunk or a token; the query and reply registers hold their
// transfer until the slice takes it.
module slice_station
  import fagnano_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset_n,
  output logic                    slice_rst_n,

  // request path
  input  logic                    new_valid,
  input  logic                    new_second,
  input  logic [FLIT_WIDTH-1:0]   new_flit,
  input  logic                    reissue_first,
  input  logic                    reissue_second,
  input  logic                    drain_token,
  input  logic                    epoch_token,
  input  logic [FLIT_WIDTH-1:0]   trunk_flit,
  output logic                    xbar_req_valid,
  output logic [2:0]              xbar_req_type,
  output logic [FLIT_WIDTH-1:0]   xbar_req_flit,

  // completions
  input  logic                    xbar_cpl_valid,
  input  logic [HEADER_WIDTH-1:0] xbar_cpl_hdr,
  output logic                    xbar_cpl_ready,
  input  logic                    cpl_grant,
  output logic                    cpl_offer,
  output logic                    cpl_taken,
  output logic [HEADER_WIDTH-1:0] cpl_hdr,

  // drain entries
  input  logic [1:0]              xbar_drain_valid,
  input  logic [2*ENTRY_WIDTH-1:0] xbar_drain_entry,
  output logic                    xbar_drain_ready,
  input  logic                    drain_ready,
  output logic [1:0]              drain_valid,
  output logic [2*ENTRY_WIDTH-1:0] drain_entry,

  // writeback fetch
  input  logic                    fetch_valid,
  input  logic [5:0]              fetch_index,
  output logic                    xbar_fetch_valid,
  output logic [5:0]              xbar_fetch_index,
  input  logic                    xbar_fetch_data_valid,
  input  logic [DATA_WIDTH-1:0]   xbar_fetch_data,
  output logic                    fetch_data_valid,
  output logic [DATA_WIDTH-1:0]   fetch_data,

  // writeback free
  input  logic                    free_valid,
  input  logic [5:0]              free_index,
  output logic                    xbar_free_valid,
  output logic [5:0]              xbar_free_index,

  // snoops
  input  logic                    xbar_snoop_valid,
  input  logic [HEADER_WIDTH-1:0] xbar_snoop_hdr,
  output logic                    xbar_snoop_ready,
  input  logic                    snoop_grant,
  output logic                    snoop_offer,
  output logic                    snoop_taken,
  output logic [HEADER_WIDTH-1:0] snoop_hdr,

  // queries and answers
  input  logic                    query_load,
  input  logic [HEADER_WIDTH-1:0] query_hdr,
  output logic                    query_pending,
  output logic                    xbar_query_valid,
  output logic [HEADER_WIDTH-1:0] xbar_query_hdr,
  input  logic                    xbar_query_ready,
  input  logic                    xbar_answer_valid,
  input  logic [1:0]              xbar_answer_code,
  output logic                    answer_valid,
  output logic [1:0]              answer_code,

  // replies
  input  logic                    reply_load,
  input  logic [HEADER_WIDTH-1:0] reply_hdr,
  output logic                    reply_pending,
  output logic                    xbar_reply_valid,
  output logic [HEADER_WIDTH-1:0] xbar_reply_hdr,
  input  logic                    xbar_reply_ready,

  // control
  input  logic                    link_enable,
  output logic                    ctl_link_enable,
  input  logic                    ctl_link_up,
  input  logic                    ctl_link_degraded,
  input  logic                    ctl_busy,
  input  logic                    ctl_drain_done,
  input  logic                    ctl_epoch_ack,
  input  logic                    ctl_idle,
  output logic                    link_up,
  output logic                    link_degraded,
  output logic                    busy,
  output logic                    drain_done,
  output logic                    epoch_ack,
  output logic                    idle,

  // memory test
  input  logic                    mbist_start_request,
  output logic                    mbist_start,
  input  logic                    mbist_done,
  input  logic [2:0]              mbist_fail,
  output logic                    mbist_finished,
  output logic [2:0]              mbist_failed
);


  // Reset copy of the slice. The four copies are kept apart, or synthesis would merge them into one.
  (* keep *) always_ff @(posedge clk) begin
    slice_rst_n <= core_reset_n;
  end

  // request path
  logic [2:0] request_type;

  always_comb begin
    if (new_valid) begin
      request_type = new_second ? REQUEST_SECOND : REQUEST_NEW;
    end else if (reissue_first) begin
      request_type = REQUEST_REISSUE;
    end else if (reissue_second) begin
      request_type = REQUEST_SECOND;
    end else if (drain_token) begin
      request_type = REQUEST_DRAIN;
    end else begin
      request_type = REQUEST_EPOCH;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      xbar_req_valid <= 1'b0;
    end else begin
      xbar_req_valid <= new_valid || reissue_first || reissue_second || drain_token || epoch_token;
    end
  end

  always_ff @(posedge clk) begin
    xbar_req_type <= request_type;
    xbar_req_flit <= new_valid ? new_flit : trunk_flit;
  end

  // The station's copy of the link enable, which is the slice's ctl_link_enable. While it is low the slice
  // clears its link state, and the link layer follows one cycle later with link_active, so the station drops the
  // snoops it takes in those cycles.
  logic enable_copy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      enable_copy <= 1'b0;
    end else begin
      enable_copy <= link_enable;
    end
  end

  // completions
  logic                    cpl_ready_copy;
  logic                    cpl_offer_copy;
  logic                    cpl_taken_copy;
  logic [4:0]              cpl_tag_copy;
  logic [LINE_WIDTH-1:0]   cpl_line_copy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cpl_ready_copy <= 1'b0;
      cpl_offer_copy <= 1'b0;
      cpl_taken_copy <= 1'b0;
    end else begin
      cpl_ready_copy <= cpl_grant;
      cpl_offer_copy <= xbar_cpl_valid;
      cpl_taken_copy <= xbar_cpl_valid && cpl_ready_copy;
    end
  end

  always_ff @(posedge clk) begin
    cpl_tag_copy <= xbar_cpl_hdr[HEADER_WIDTH-1:TAG_LSB];
    cpl_line_copy <= xbar_cpl_hdr[LINE_WIDTH-1:0];
  end

  assign xbar_cpl_ready = cpl_ready_copy;
  assign cpl_offer = cpl_offer_copy;
  assign cpl_taken = cpl_taken_copy;
  // The partition ties a completion's opcode, so only the tag and the line are registered.
  assign cpl_hdr = {cpl_tag_copy, OPCODE_COMPLETION, cpl_line_copy};

  // drain entries
  localparam int DRAIN_BITS = 54;

  logic                     drain_ready_copy;
  logic [1:0]               drain_valid_copy;
  logic [1:0][DRAIN_BITS-1:0] drain_entry_copy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      drain_ready_copy <= 1'b0;
      drain_valid_copy <= '0;
    end else begin
      drain_ready_copy <= drain_ready;
      drain_valid_copy <= drain_ready_copy ? xbar_drain_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      drain_entry_copy[slot] <= xbar_drain_entry[slot*ENTRY_WIDTH +: DRAIN_BITS];
    end
  end

  assign xbar_drain_ready = drain_ready_copy;
  assign drain_valid = drain_valid_copy;
  // A drain entry's bits 63:54 are zero at the partition, so only its header and index are registered.
  always_comb begin
    drain_entry = '0;
    for (int slot = 0; slot < 2; slot++) begin
      drain_entry[slot*ENTRY_WIDTH +: DRAIN_BITS] = drain_entry_copy[slot];
    end
  end

  // writeback fetch
  logic                  fetch_valid_copy;
  logic [5:0]            fetch_index_copy;
  logic                  fetch_data_valid_copy;
  logic [DATA_WIDTH-1:0] fetch_data_copy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fetch_valid_copy <= 1'b0;
      fetch_data_valid_copy <= 1'b0;
    end else begin
      fetch_valid_copy <= fetch_valid;
      fetch_data_valid_copy <= xbar_fetch_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index_copy <= fetch_index;
    fetch_data_copy <= xbar_fetch_data;
  end

  assign xbar_fetch_valid = fetch_valid_copy;
  assign xbar_fetch_index = fetch_index_copy;
  assign fetch_data_valid = fetch_data_valid_copy;
  assign fetch_data = fetch_data_copy;

  // writeback free
  logic       free_valid_copy;
  logic [5:0] free_index_copy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      free_valid_copy <= 1'b0;
    end else begin
      free_valid_copy <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_index_copy <= free_index;
  end

  assign xbar_free_valid = free_valid_copy;
  assign xbar_free_index = free_index_copy;

  // snoops
  logic                    snoop_ready_copy;
  logic                    snoop_offer_copy;
  logic                    snoop_taken_copy;
  logic [HEADER_WIDTH-1:0] snoop_hdr_copy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      snoop_ready_copy <= 1'b0;
      snoop_offer_copy <= 1'b0;
      snoop_taken_copy <= 1'b0;
    end else begin
      snoop_ready_copy <= snoop_grant;
      snoop_offer_copy <= xbar_snoop_valid;
      snoop_taken_copy <= xbar_snoop_valid && snoop_ready_copy && enable_copy;
    end
  end

  always_ff @(posedge clk) begin
    snoop_hdr_copy <= xbar_snoop_hdr;
  end

  assign xbar_snoop_ready = snoop_ready_copy;
  assign snoop_offer = snoop_offer_copy;
  assign snoop_taken = snoop_taken_copy;
  assign snoop_hdr = snoop_hdr_copy;

  // queries, held until the slice takes them
  logic                    query_valid_copy;
  logic [HEADER_WIDTH-1:0] query_hdr_copy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      query_valid_copy <= 1'b0;
    end else if (query_load) begin
      query_valid_copy <= 1'b1;
    end else if (xbar_query_ready) begin
      query_valid_copy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (query_load) begin
      query_hdr_copy <= query_hdr;
    end
  end

  assign xbar_query_valid = query_valid_copy;
  assign xbar_query_hdr = query_hdr_copy;
  assign query_pending = query_valid_copy;

  // answers
  logic       answer_valid_copy;
  logic [1:0] answer_code_copy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      answer_valid_copy <= 1'b0;
    end else begin
      answer_valid_copy <= xbar_answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_code_copy <= xbar_answer_code;
  end

  assign answer_valid = answer_valid_copy;
  assign answer_code = answer_code_copy;

  // Replies, held until the slice takes them. A held reply is dropped in every cycle in which the slice sees its
  // enable low. After a low of one cycle the slice would otherwise take it as a new reply in the next cycle.
  logic                    reply_valid_copy;
  logic [HEADER_WIDTH-1:0] reply_hdr_copy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reply_valid_copy <= 1'b0;
    end else if (!ctl_link_enable) begin
      reply_valid_copy <= 1'b0;
    end else if (reply_load) begin
      reply_valid_copy <= 1'b1;
    end else if (xbar_reply_ready) begin
      reply_valid_copy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_load) begin
      reply_hdr_copy <= reply_hdr;
    end
  end

  assign xbar_reply_valid = reply_valid_copy;
  assign xbar_reply_hdr = reply_hdr_copy;
  assign reply_pending = reply_valid_copy;

  // control
  logic link_up_copy;
  logic link_degraded_copy;
  logic busy_copy;
  logic drain_done_copy;
  logic epoch_ack_copy;
  logic idle_copy;

  // ctl_link_up is taken in reset too, so that the centre has the link states at reset
  always_ff @(posedge clk) begin
    link_up_copy <= ctl_link_up;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      link_degraded_copy <= 1'b0;
      busy_copy <= 1'b0;
      drain_done_copy <= 1'b0;
      epoch_ack_copy <= 1'b0;
      idle_copy <= 1'b0;
    end else begin
      link_degraded_copy <= ctl_link_degraded;
      busy_copy <= ctl_busy;
      drain_done_copy <= ctl_drain_done;
      epoch_ack_copy <= ctl_epoch_ack;
      idle_copy <= ctl_idle;
    end
  end

  assign ctl_link_enable = enable_copy;
  assign link_up = link_up_copy;
  assign link_degraded = link_degraded_copy;
  assign busy = busy_copy;
  assign drain_done = drain_done_copy;
  assign epoch_ack = epoch_ack_copy;
  assign idle = idle_copy;

  // memory test
  logic       mbist_start_copy;
  logic       mbist_done_copy;
  logic [2:0] mbist_fail_copy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mbist_start_copy <= 1'b0;
      mbist_done_copy <= 1'b0;
    end else begin
      mbist_start_copy <= mbist_start_request;
      mbist_done_copy <= mbist_done;
    end
  end

  always_ff @(posedge clk) begin
    mbist_fail_copy <= mbist_fail;
  end

  assign mbist_start = mbist_start_copy;
  assign mbist_finished = mbist_done_copy;
  assign mbist_failed = mbist_fail_copy;

endmodule
