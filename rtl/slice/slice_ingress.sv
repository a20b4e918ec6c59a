// Input register of the request path, drain state and writeback data staging.
// A writeback's two data halves are staged from the input register so that they stay valid until
// the bank write one cycle after the decision, while the next writeback is already coming in.
module slice_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         xbar_req_valid,
  input  logic [2:0]   xbar_req_type,
  input  logic [303:0] xbar_req_flit,

  input  logic         recovered,

  output logic         request_first,
  output logic         request_new,
  output logic [39:0]  request_line,
  output logic [2:0]   request_opcode,
  output logic [4:0]   request_home_tag,
  output logic         request_after_drain,
  output logic         epoch_token,
  output logic         drain_token,
  output logic         draining,

  output logic [255:0] writeback_low,
  output logic [255:0] writeback_high
);

  localparam logic [2:0] TYPE_NEW = 3'd0;
  localparam logic [2:0] TYPE_SECOND = 3'd1;
  localparam logic [2:0] TYPE_REISSUE = 3'd2;
  localparam logic [2:0] TYPE_DRAIN = 3'd3;
  localparam logic [2:0] TYPE_EPOCH = 3'd4;
  localparam logic [2:0] OPCODE_WRITEBACK = 3'd2;

  logic         arriving_first;
  logic         arriving_data;
  logic         second_flit;
  logic [255:0] flit_data;

  assign arriving_first = xbar_req_valid & ((xbar_req_type == TYPE_NEW) | (xbar_req_type == TYPE_REISSUE));
  assign arriving_data = (arriving_first & (xbar_req_flit[298:296] == OPCODE_WRITEBACK))
                       | (xbar_req_valid & (xbar_req_type == TYPE_SECOND));

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_first <= 1'b0;
      request_new <= 1'b0;
      second_flit <= 1'b0;
      epoch_token <= 1'b0;
      drain_token <= 1'b0;
      request_after_drain <= 1'b0;
    end else begin
      request_first <= arriving_first;
      request_new <= xbar_req_valid & (xbar_req_type == TYPE_NEW);
      second_flit <= xbar_req_valid & (xbar_req_type == TYPE_SECOND);
      epoch_token <= xbar_req_valid & (xbar_req_type == TYPE_EPOCH);
      drain_token <= xbar_req_valid & (xbar_req_type == TYPE_DRAIN);
      request_after_drain <= draining;
    end
  end

  always_ff @(posedge clk) begin
    request_line <= xbar_req_flit[295:256];
    request_opcode <= xbar_req_flit[298:296];
    request_home_tag <= xbar_req_flit[303:299];
  end

  // drain state, from the token until the link recovers
  always_ff @(posedge clk) begin
    if (!rst_n)
      draining <= 1'b0;
    else if (xbar_req_valid && (xbar_req_type == TYPE_DRAIN))
      draining <= 1'b1;
    else if (recovered)
      draining <= 1'b0;
  end

  // writeback data staging
  logic data_clock;
  logic low_clock;
  logic high_clock;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (arriving_data),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (request_first & (request_opcode == OPCODE_WRITEBACK)),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (second_flit),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge data_clock)
    flit_data <= xbar_req_flit[255:0];

  always_ff @(posedge low_clock)
    writeback_low <= flit_data;

  always_ff @(posedge high_clock)
    writeback_high <= flit_data;

endmodule
