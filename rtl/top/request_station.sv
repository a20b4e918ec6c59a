// Request station of one slice. Its output register drives the request path and is loaded with a
// new flit from the steering register, a reissued flit from the data trunk, or a token.
module request_station
  import fagnano_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  new_valid,
  input  logic                  new_second,
  input  logic [FLIT_WIDTH-1:0] new_flit,

  input  logic                  reissue_first,
  input  logic                  reissue_second,
  input  logic                  drain_token,
  input  logic                  epoch_token,
  input  logic [FLIT_WIDTH-1:0] trunk_flit,

  output logic                  xbar_req_valid,
  output logic [2:0]            xbar_req_type,
  output logic [FLIT_WIDTH-1:0] xbar_req_flit
);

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
    if (!rst_n) begin
      xbar_req_valid <= 1'b0;
    end else begin
      xbar_req_valid <= new_valid || reissue_first || reissue_second || drain_token
                        || epoch_token;
    end
  end

  always_ff @(posedge clk) begin
    xbar_req_type <= request_type;
    xbar_req_flit <= new_valid ? new_flit : trunk_flit;
  end

endmodule
