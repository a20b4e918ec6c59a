// Fagnano-LFS top level types and helpers
package fagnano_pkg;

  localparam int FLIT_WIDTH = 304;
  localparam int HEADER_WIDTH = 48;
  localparam int DATA_WIDTH = 256;
  localparam int LINE_WIDTH = 40;
  localparam int ENTRY_WIDTH = 64;

  // header fields
  localparam int OPCODE_LSB = 40;
  localparam int TAG_LSB = 43;

  // opcodes
  localparam logic [2:0] OPCODE_WRITEBACK = 3'd2;
  localparam logic [2:0] OPCODE_COMPLETION = 3'd4;
  localparam logic [2:0] OPCODE_SNOOP_HIT = 3'd5;
  localparam logic [2:0] OPCODE_SNOOP_MISS = 3'd6;
  localparam logic [2:0] OPCODE_SNOOP_RETRY = 3'd7;

  // request types on the slice request path
  localparam logic [2:0] REQUEST_NEW = 3'd0;
  localparam logic [2:0] REQUEST_SECOND = 3'd1;
  localparam logic [2:0] REQUEST_REISSUE = 3'd2;
  localparam logic [2:0] REQUEST_DRAIN = 3'd3;
  localparam logic [2:0] REQUEST_EPOCH = 3'd4;

  // Bucket table, one row for each class of buckets that the table rule treats alike: the home
  // link b[1:0], the degrade half b[2] and the spread index (b >> 3) mod 6.
  localparam int TABLE_ROWS = 48;

  typedef struct packed {
    logic move_hold;
    logic [3:0] fail_hold;
    logic [1:0] link;
  } table_row_t;

  // bucket of a line, the XOR fold of its five bytes
  function automatic logic [7:0] line_bucket(input logic [LINE_WIDTH-1:0] line);
    return line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32];
  endfunction

  // table row of a bucket
  function automatic logic [5:0] bucket_row(input logic [7:0] bucket);
    return {3'(bucket[7:3] % 5'd6), bucket[2:0]};
  endfunction

endpackage
