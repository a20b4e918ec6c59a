// Home port with the input register, the answer merge and the completion merge.
// The answer for a first flit is delayed so that the top's own holds and the slices'
// decisions leave on the same edge, seven cycles after the transfer. Completions come through
// the slice stations, granted to one slice at a time in round robin, into a four-entry buffer
// whose head register drives home_cpl.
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
  input  logic [3:0]                   cpl_offer,
  input  logic [3:0]                   cpl_taken,
  input  logic [3:0][HEADER_WIDTH-1:0] cpl_hdr,
  output logic [3:0]                   cpl_grant,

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
  // A grant is a register that the station copies to the pin, so a grant in cycle t is pushed in t + 2.
  // Each grant keeps a place from the cycle it is given until its push, and one that finds the slice empty
  // frees its place in the next cycle. Only the present pop is counted, so the room holds whatever
  // home_cpl_ready does later.
  localparam int QUEUE_DEPTH = 3;
  localparam int BUFFER_DEPTH = QUEUE_DEPTH + 1;

  logic [3:0]                               grant_at_pin;
  logic [3:0]                               grant_returning;
  logic                                     push;
  logic [HEADER_WIDTH-1:0]                  push_hdr;
  logic                                     pop;
  logic                                     head_free;
  logic                                     queue_push;
  logic                                     queue_pop;
  logic [1:0]                               queue_count;
  logic [1:0]                               queue_write;
  logic [1:0]                               queue_read;
  logic [QUEUE_DEPTH-1:0][HEADER_WIDTH-1:0] queue_hdr;
  logic [2:0]                               reserved;
  logic                                     room;
  logic [3:0]                               grant_next;
  logic [1:0]                               last_grant;

  assign push = |cpl_taken;
  assign pop = home_cpl_valid && home_cpl_ready;

  // the header select comes from the grant pipeline, so only the data arrives late
  always_comb begin
    push_hdr = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (grant_returning[slice]) begin
        push_hdr = push_hdr | cpl_hdr[slice];
      end
    end
  end

  // head register and the queue behind it
  assign head_free = !completion_valid || pop;
  assign queue_pop = head_free && queue_count != 2'd0;
  assign queue_push = push && !(head_free && queue_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (head_free) begin
        completion_valid <= queue_count != 2'd0 || push;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        queue_write <= queue_write == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      home_cpl_hdr <= queue_hdr[queue_read];
    end else if (head_free && push) begin
      home_cpl_hdr <= push_hdr;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_push && queue_write == 2'(entry)) begin
        queue_hdr[entry] <= push_hdr;
      end
    end
  end

  // places held by stored completions and by the grants of the last three cycles
  assign reserved = 3'(completion_valid) + 3'(queue_count) + 3'(|grant_returning) + 3'(|grant_at_pin)
                  + 3'(|cpl_grant);

  // home_cpl_ready arrives late, so the pop joins in the last gate
  assign room = reserved < 3'(BUFFER_DEPTH) || reserved == 3'(BUFFER_DEPTH) && pop;

  // round robin grant, starting after the last slice granted
  always_comb begin
    grant_next = '0;
    for (int step = 4; step >= 1; step--) begin
      if (cpl_offer[2'(last_grant + 2'(step))]) begin
        grant_next = 4'b0001 << 2'(last_grant + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_grant <= '0;
      grant_at_pin <= '0;
      grant_returning <= '0;
      last_grant <= '0;
    end else begin
      cpl_grant <= room ? grant_next : 4'b0000;
      grant_at_pin <= cpl_grant;
      grant_returning <= grant_at_pin;
      if (room) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (grant_next[slice]) begin
            last_grant <= 2'(slice);
          end
        end
      end
    end
  end

  // buffer checks
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
                                   !(queue_push && !queue_pop && queue_count == 2'(QUEUE_DEPTH)));
  taken_ungranted: assert property (@(posedge clk) disable iff (!rst_n) (cpl_taken & ~grant_returning) == 4'b0000);

endmodule
