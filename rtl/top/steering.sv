// The steering stage hashes the line of the request in the input register, reads its row of the
// bucket table and applies the hold checks. The second flit of a writeback follows its first
// flit and is exempt from every check. Held requests are kept for eight cycles in the held-line
// filter, so a later request to the same line is held too. A flit with a bad opcode is not a
// request and is left out of the filter.
module steering
  import fagnano_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            in_valid,
  input  logic                            in_second,
  input  logic [FLIT_WIDTH-1:0]           in_flit,

  input  table_row_t [TABLE_ROWS-1:0]     table_rows,
  input  logic [3:0]                      link_live,
  input  logic [3:0]                      slice_busy,
  input  logic [3:0]                      path_claimed,
  input  logic [3:0]                      path_claimed_writeback,
  input  logic                            memory_test,

  output logic                            steer_valid,
  output logic                            steer_second,
  output logic [3:0]                      steer_slice,
  output logic [FLIT_WIDTH-1:0]           steer_flit,

  output logic                            answer_valid,
  output logic                            answer_top_held,
  output logic [3:0]                      answer_slice,
  output logic [4:0]                      answer_tag,

  output logic                            bad_opcode
);

  localparam int FILTER_DEPTH = 8;

  logic [HEADER_WIDTH-1:0] header;
  logic [LINE_WIDTH-1:0]   line;
  logic [2:0]              opcode;
  logic                    first;
  logic                    writeback_first;
  logic [7:0]              bucket;
  logic [TABLE_ROWS-1:0]   row_held;
  logic [1:0]              row_link;
  logic [3:0]              link_blocked;
  logic                    bucket_held;
  logic                    opcode_bad;
  logic                    filter_hit;
  logic                    first_held;
  logic [3:0]              first_slice;
  logic                    steer_held;

  assign header = in_flit[FLIT_WIDTH-1 -: HEADER_WIDTH];
  assign line = header[LINE_WIDTH-1:0];
  assign opcode = header[OPCODE_LSB +: 3];
  assign first = in_valid && !in_second;
  assign writeback_first = first && opcode == OPCODE_WRITEBACK;

  // The holds of each row are merged ahead of the table read, so it reads three bits.
  always_comb begin
    for (int row = 0; row < TABLE_ROWS; row++) begin
      row_held[row] = (|table_rows[row].fail_hold) || table_rows[row].move_hold;
    end
  end

  // hash and table read
  assign bucket = line_bucket(line);
  assign bucket_held = row_held[bucket_row(bucket)];
  assign row_link = table_rows[bucket_row(bucket)].link;

  // A flit steered now reaches its station in the next cycle. A claimed path is taken by a
  // reissued flit or a token in that cycle. A path claimed one cycle later only holds the
  // first flit of a writeback, whose second flit would need the station in that cycle.
  assign link_blocked = ~link_live | slice_busy | path_claimed
                        | (path_claimed_writeback & {4{writeback_first}});

  assign opcode_bad = opcode > OPCODE_WRITEBACK;

  // held-line filter
  logic [FILTER_DEPTH-1:0]                 filter_valid;
  logic [FILTER_DEPTH-1:0][LINE_WIDTH-1:0] filter_line;

  always_comb begin
    filter_hit = 1'b0;
    for (int entry = 0; entry < FILTER_DEPTH; entry++) begin
      if (filter_valid[entry] && filter_line[entry] == line) begin
        filter_hit = 1'b1;
      end
    end
  end

  assign first_held = bucket_held || link_blocked[row_link] || opcode_bad || filter_hit
                      || memory_test;
  assign first_slice = 4'b0001 << row_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= '0;
    end else begin
      filter_valid <= {filter_valid[FILTER_DEPTH-2:0], first && first_held && !opcode_bad};
    end
  end

  always_ff @(posedge clk) begin
    filter_line <= {filter_line[FILTER_DEPTH-2:0], line};
  end

  // steering register
  assign answer_top_held = steer_held;
  assign answer_slice = steer_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid <= 1'b0;
      steer_held <= 1'b0;
      steer_slice <= '0;
      answer_valid <= 1'b0;
      bad_opcode <= 1'b0;
    end else begin
      if (in_second) begin
        steer_valid <= in_valid && !steer_held;
      end else begin
        steer_valid <= in_valid && !first_held;
        steer_held <= first_held;
        steer_slice <= first_slice;
      end
      answer_valid <= first;
      bad_opcode <= first && opcode_bad;
    end
  end

  always_ff @(posedge clk) begin
    steer_second <= in_second;
    steer_flit <= in_flit;
    answer_tag <= header[TAG_LSB +: 5];
  end

endmodule
