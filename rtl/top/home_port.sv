// Home port with the input register, the answer merge and the completion merge.
// The answer for a first flit is delayed so that the top's own holds and the slices'
// decisions leave on the same edge, seven cycles after the transfer. Completions from the
// four slices are taken round robin into a two-entry buffer whose head drives home_cpl.
module home_port
  import fagnano_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         home_req_valid,
  output logic                         home_req_ready,
  input  logic [FLIT_WIDTH-1:0]        home_req_flit,
  output logic                         home_rsp_valid,
  output logic [4:0]                   home_rsp_tag,
  output logic                         home_rsp_hold,
  output logic                         home_cpl_valid,
  input  logic                         home_cpl_ready,
  output logic [HEADER_WIDTH-1:0]      home_cpl_hdr,

  output logic                         in_valid,
  output logic                         in_second,
  output logic [FLIT_WIDTH-1:0]        in_flit,

  input  logic                         answer_valid,
  input  logic                         answer_top_held,
  input  logic [3:0]                   answer_slice,
  input  logic [4:0]                   answer_tag,

  input  logic [3:0]                   xbar_rsp_valid,
  input  logic [3:0]                   xbar_rsp_hold,
  input  logic [3:0]                   xbar_cpl_valid,
  input  logic [3:0][HEADER_WIDTH-1:0] xbar_cpl_hdr,
  output logic [3:0]                   xbar_cpl_ready,

  output logic [31:0]                  steered_count,
  output logic [31:0]                  accepted_count,
  output logic [31:0]                  held_count
);

  localparam int ANSWER_DELAY = 4;

  logic answer_out_valid;
  logic completion_valid;

  // both valids fall as soon as the core reset is asserted, so nothing is transferred in that cycle
  assign home_rsp_valid = answer_out_valid && rst_n;
  assign home_cpl_valid = completion_valid && rst_n;

  // input register
  assign home_req_ready = rst_n;

  always_ff @(posedge clk) begin
    in_flit <= home_req_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_second <= 1'b0;
    end else begin
      in_valid <= home_req_valid;
      in_second <= home_req_valid && in_valid && !in_second
                   && in_flit[DATA_WIDTH+OPCODE_LSB +: 3] == OPCODE_WRITEBACK;
    end
  end

  // answer delay line, edges 2 to 5
  logic [ANSWER_DELAY-1:0]       delay_valid;
  logic [ANSWER_DELAY-1:0]       delay_top_held;
  logic [ANSWER_DELAY-1:0][3:0]  delay_slice;
  logic [ANSWER_DELAY-1:0][4:0]  delay_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[ANSWER_DELAY-2:0], answer_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_top_held <= {delay_top_held[ANSWER_DELAY-2:0], answer_top_held};
    delay_slice <= {delay_slice[ANSWER_DELAY-2:0], answer_slice};
    delay_tag <= {delay_tag[ANSWER_DELAY-2:0], answer_tag};
  end

  // answer register, edge 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_out_valid <= 1'b0;
    end else begin
      answer_out_valid <= delay_valid[ANSWER_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    home_rsp_tag <= delay_tag[ANSWER_DELAY-1];
    home_rsp_hold <= delay_top_held[ANSWER_DELAY-1]
                     || !(|(delay_slice[ANSWER_DELAY-1] & xbar_rsp_valid & ~xbar_rsp_hold));
  end

  // request counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steered_count <= '0;
      accepted_count <= '0;
      held_count <= '0;
    end else begin
      if (in_valid && !in_second) begin
        steered_count <= steered_count + 32'd1;
      end
      if (answer_out_valid && !home_rsp_hold) begin
        accepted_count <= accepted_count + 32'd1;
      end
      if (answer_out_valid && home_rsp_hold) begin
        held_count <= held_count + 32'd1;
      end
    end
  end

  // completion buffer
  // The ready to the slices is a register granted to one slice at a time, so it is given
  // only while the buffer is sure to have room in the next cycle whatever home_cpl_ready does.
  logic                    buffer_valid;
  logic [HEADER_WIDTH-1:0] buffer_hdr;
  logic                    push;
  logic [HEADER_WIDTH-1:0] push_hdr;
  logic                    pop;
  logic [1:0]              fill;
  logic [1:0]              fill_next;
  logic [3:0]              grant_next;
  logic [1:0]              last_grant;

  assign push = |(xbar_cpl_valid & xbar_cpl_ready);
  assign pop = home_cpl_valid && home_cpl_ready;

  always_comb begin
    push_hdr = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (xbar_cpl_ready[slice]) begin
        push_hdr = push_hdr | xbar_cpl_hdr[slice];
      end
    end
  end

  assign fill = {1'b0, completion_valid} + {1'b0, buffer_valid};
  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      completion_valid <= fill_next != 2'd0;
      buffer_valid <= fill_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!completion_valid || pop) begin
      home_cpl_hdr <= buffer_valid ? buffer_hdr : push_hdr;
    end
    if (push) begin
      buffer_hdr <= push_hdr;
    end
  end

  // round robin grant, starting after the last slice granted
  always_comb begin
    grant_next = '0;
    for (int step = 4; step >= 1; step--) begin
      if (xbar_cpl_valid[2'(last_grant + 2'(step))]) begin
        grant_next = 4'b0001 << 2'(last_grant + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_cpl_ready <= '0;
      last_grant <= '0;
    end else begin
      xbar_cpl_ready <= fill_next == 2'd2 ? 4'b0000 : grant_next;
      if (push) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (xbar_cpl_ready[slice]) begin
            last_grant <= 2'(slice);
          end
        end
      end
    end
  end

endmodule
