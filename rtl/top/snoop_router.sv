// The snoop router takes one snoop at a time from the four slices, round robin. A snoop to a held
// bucket or to a line whose owner is not live is answered retry at once; otherwise the owner
// slice is queried and its answer is sent back as the reply on the link that received the
// snoop. While a memory test runs nothing is outstanding, so the reply is a miss. A reply whose
// link has been failed at any time since its snoop was taken is dropped, because the link layer
// discards everything while the link is inactive.
module snoop_router
  import fagnano_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // table row of the snoop's bucket, read on the shared port in the lookup state
  output logic                          lookup_valid,
  output logic [5:0]                    lookup_row_index,
  input  table_row_t                    lookup_row,

  input  logic [3:0]                    link_live,
  input  logic [3:0]                    link_failed,
  input  logic                          memory_test,

  input  logic [3:0]                    xbar_snoop_valid,
  input  logic [3:0][HEADER_WIDTH-1:0]  xbar_snoop_hdr,
  output logic [3:0]                    xbar_snoop_ready,

  output logic [3:0]                    xbar_query_valid,
  output logic [HEADER_WIDTH-1:0]       xbar_query_hdr,
  input  logic [3:0]                    xbar_query_ready,
  input  logic [3:0]                    xbar_answer_valid,
  input  logic [3:0][1:0]               xbar_answer_code,

  output logic [3:0]                    xbar_reply_valid,
  output logic [HEADER_WIDTH-1:0]       xbar_reply_hdr,
  input  logic [3:0]                    xbar_reply_ready
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOOKUP,
    STATE_QUERY,
    STATE_ANSWER,
    STATE_REPLY
  } state_t;

  state_t                  state;
  logic [HEADER_WIDTH-1:0] snoop_hdr;
  logic [3:0]              source;
  logic                    source_lost;
  logic                    lost;
  logic [3:0]              owner;
  logic [1:0]              last_source;
  logic [3:0]              pick;
  logic                    taken;
  logic [HEADER_WIDTH-1:0] taken_hdr;
  logic [3:0][5:0]         offered_row;
  logic [5:0]              taken_row;
  logic [5:0]              snoop_row;
  logic [1:0]              answer_code;

  // round robin pick, starting after the last source
  always_comb begin
    pick = '0;
    for (int step = 4; step >= 1; step--) begin
      if (xbar_snoop_valid[2'(last_source + 2'(step))]) begin
        pick = 4'b0001 << 2'(last_source + 2'(step));
      end
    end
  end

  assign taken = |(xbar_snoop_valid & xbar_snoop_ready);

  always_comb begin
    taken_hdr = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (xbar_snoop_ready[slice]) begin
        taken_hdr = taken_hdr | xbar_snoop_hdr[slice];
      end
    end
  end

  // The table row is found from each slice's offer before the take, so that the lookup reads the table
  // straight from a register.
  always_comb begin
    taken_row = '0;
    for (int slice = 0; slice < 4; slice++) begin
      offered_row[slice] = bucket_row(line_bucket(xbar_snoop_hdr[slice][LINE_WIDTH-1:0]));
      if (xbar_snoop_ready[slice]) begin
        taken_row = taken_row | offered_row[slice];
      end
    end
  end

  assign lookup_valid = state == STATE_LOOKUP;
  assign lookup_row_index = snoop_row;

  // the source link has failed since the snoop was taken
  assign lost = source_lost || (|(source & link_failed));

  always_comb begin
    answer_code = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (owner[slice]) begin
        answer_code = answer_code | xbar_answer_code[slice];
      end
    end
  end

  function automatic logic [2:0] reply_opcode(input logic [1:0] code);
    case (code)
      2'd0: return OPCODE_SNOOP_MISS;
      2'd1: return OPCODE_SNOOP_HIT;
      default: return OPCODE_SNOOP_RETRY;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      xbar_snoop_ready <= '0;
      xbar_query_valid <= '0;
      xbar_reply_valid <= '0;
      last_source <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (taken) begin
            state <= STATE_LOOKUP;
            xbar_snoop_ready <= '0;
            for (int slice = 0; slice < 4; slice++) begin
              if (xbar_snoop_ready[slice]) begin
                last_source <= 2'(slice);
              end
            end
          end else begin
            xbar_snoop_ready <= pick;
          end
        end
        STATE_LOOKUP: begin
          if ((|lookup_row.fail_hold) || lookup_row.move_hold || !link_live[lookup_row.link]
              || memory_test) begin
            state <= STATE_REPLY;
            xbar_reply_valid <= lost ? 4'b0000 : source;
          end else begin
            state <= STATE_QUERY;
            xbar_query_valid <= 4'b0001 << lookup_row.link;
          end
        end
        STATE_QUERY: begin
          if (|(xbar_query_valid & xbar_query_ready)) begin
            state <= STATE_ANSWER;
            xbar_query_valid <= '0;
          end
        end
        STATE_ANSWER: begin
          if (|(owner & xbar_answer_valid)) begin
            state <= STATE_REPLY;
            xbar_reply_valid <= lost ? 4'b0000 : source;
          end
        end
        STATE_REPLY: begin
          if (|(xbar_reply_valid & xbar_reply_ready) || lost) begin
            state <= STATE_IDLE;
            xbar_reply_valid <= '0;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      snoop_hdr <= taken_hdr;
      snoop_row <= taken_row;
      source <= xbar_snoop_ready;
      // A slice can still offer a snoop in the cycle its link is marked failed, and the link can
      // recover one cycle later, so the take cycle is checked too.
      source_lost <= |(xbar_snoop_ready & link_failed);
    end else begin
      source_lost <= lost;
    end
    if (state == STATE_LOOKUP) begin
      owner <= 4'b0001 << lookup_row.link;
    end
    if (state == STATE_LOOKUP) begin
      xbar_reply_hdr <= {snoop_hdr[47:43],
                         memory_test && (~|lookup_row.fail_hold) && !lookup_row.move_hold
                           && link_live[lookup_row.link] ? OPCODE_SNOOP_MISS : OPCODE_SNOOP_RETRY,
                         snoop_hdr[LINE_WIDTH-1:0]};
    end else if (state == STATE_ANSWER) begin
      xbar_reply_hdr <= {snoop_hdr[47:43], reply_opcode(answer_code), snoop_hdr[LINE_WIDTH-1:0]};
    end
  end

  assign xbar_query_hdr = snoop_hdr;

endmodule
