// The reissue queue holds 512 entries in two SRAM banks, even entries in bank 0 and odd ones
// in bank 1, so a pair of drain entries is written in one cycle. The head is read ahead into a
// two-entry buffer. A scheduled line moves to the return buffer, which keeps it while it is on
// its way to a survivor and writes it back to the queue tail if the survivor holds it. The
// places of those lines stay reserved, so the walker is only given free places.
module reissue_queue
  import fagnano_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // drain entries
  input  logic [1:0]                       collect_valid,
  input  logic [1:0]                       collect_origin,
  input  logic [1:0]                       write_valid,
  input  logic [1:0][ENTRY_WIDTH-1:0]      write_entry,
  input  logic [3:0]                       drain_in_flight,
  output logic [3:0]                       drain_room_next,

  // head and return buffer
  output logic                             head_valid,
  output logic [ENTRY_WIDTH-1:0]           head_entry,
  input  logic                             issue,
  output logic                             return_room,
  output logic [2:0]                       allocate_slot,
  input  logic [2:0]                       return_read_slot,
  output logic [ENTRY_WIDTH-1:0]           return_read_entry,
  input  logic                             decide_valid,
  input  logic                             decide_hold,

  // writeback entry free at the origin slice
  output logic [3:0]                       free_valid,
  output logic [3:0][5:0]                  free_index,

  // status
  output logic                             reissued,
  output logic [3:0]                       link_lines_zero,
  output logic                             queue_empty,
  output logic [9:0]                       queue_count,
  output logic [3:0]                       return_count,

  // memory test port of the banks
  input  logic                             memory_test,
  input  logic                             test_select,
  input  logic [1:0]                       test_ce,
  input  logic [1:0]                       test_we,
  input  logic [1:0][7:0]                  test_addr,
  input  logic [1:0][ENTRY_WIDTH-1:0]      test_wdata,
  output logic [1:0][ENTRY_WIDTH-1:0]      test_rdata
);

  localparam int RETURN_DEPTH = 8;
  localparam int PLACES = 512;

  // return buffer state
  logic [RETURN_DEPTH-1:0][ENTRY_WIDTH-1:0] return_entry;
  logic [RETURN_DEPTH-1:0]                  return_held;
  logic [2:0]                               decide_slot;
  logic [2:0]                               release_slot;
  logic [3:0]                               return_fill;
  logic [3:0]                               flight_count;
  logic                                     nothing_decided;
  logic                                     return_write;
  logic                                     return_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_WIDTH-1:0]                   decided_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                     accept;

  // queue pointers
  logic [8:0]  tail;
  logic [8:0]  head;
  logic [9:0]  bank_count;
  logic [1:0]  write_count;
  logic        read;
  logic        read_bank;
  logic        read_pending;
  logic [1:0]  slot_used;
  logic [1:0][ENTRY_WIDTH-1:0] slot_data;

  // SRAM ports
  logic [1:0]                  bank_ce;
  logic [1:0]                  bank_we;
  logic [1:0][7:0]             bank_addr;
  logic [1:0][ENTRY_WIDTH-1:0] bank_wdata;
  logic [1:0][ENTRY_WIDTH-1:0] bank_rdata;
  logic [8:0]                  slot1_address;

  // Up to two writes a cycle go to the tail and the entry after it, which are in different
  // banks. A drain pair takes both, a single drain entry leaves the second for the return
  // buffer.
  assign return_write = !nothing_decided && return_held[release_slot]
                        && !write_valid[1];

  always_comb begin
    slot_used = '0;
    slot_data = '0;
    if (write_valid[0]) begin
      slot_used[0] = 1'b1;
      slot_data[0] = write_entry[0];
      if (write_valid[1]) begin
        slot_used[1] = 1'b1;
        slot_data[1] = write_entry[1];
      end else if (return_write) begin
        slot_used[1] = 1'b1;
        slot_data[1] = return_entry[release_slot];
      end
    end else if (return_write) begin
      slot_used[0] = 1'b1;
      slot_data[0] = return_entry[release_slot];
    end
  end

  assign write_count = {1'b0, slot_used[0]} + {1'b0, slot_used[1]};
  assign slot1_address = tail + 9'd1;

  // head read ahead into two buffer entries
  logic [1:0]                  buffer_valid;
  logic [1:0][ENTRY_WIDTH-1:0] buffer_entry;
  logic [1:0]                  buffer_fill;

  assign buffer_fill = {1'b0, buffer_valid[0]} + {1'b0, buffer_valid[1]} + {1'b0, read_pending};
  assign read = bank_count != 10'd0 && buffer_fill < 2'd2 && !memory_test
                && !(slot_used[0] && tail[0] == head[0])
                && !(slot_used[1] && slot1_address[0] == head[0]);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_ce[bank] = 1'b0;
      bank_we[bank] = 1'b0;
      bank_addr[bank] = head[8:1];
      bank_wdata[bank] = slot_data[0];
      if (slot_used[0] && tail[0] == 1'(bank)) begin
        bank_ce[bank] = 1'b1;
        bank_we[bank] = 1'b1;
        bank_addr[bank] = tail[8:1];
      end else if (slot_used[1] && slot1_address[0] == 1'(bank)) begin
        bank_ce[bank] = 1'b1;
        bank_we[bank] = 1'b1;
        bank_addr[bank] = slot1_address[8:1];
        bank_wdata[bank] = slot_data[1];
      end else if (read && head[0] == 1'(bank)) begin
        bank_ce[bank] = 1'b1;
      end
      if (test_select) begin
        bank_ce[bank] = test_ce[bank];
        bank_we[bank] = test_we[bank];
        bank_addr[bank] = test_addr[bank];
        bank_wdata[bank] = test_wdata[bank];
      end
    end
  end

  sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  assign test_rdata = bank_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      bank_count <= '0;
      read_pending <= 1'b0;
    end else begin
      tail <= tail + 9'(write_count);
      head <= head + 9'(read);
      bank_count <= bank_count + 10'(write_count) - 10'(read);
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= head[0];
    end
  end

  // head buffer, entry 0 first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      case ({read_pending, issue})
        2'b10: buffer_valid <= buffer_valid[0] ? 2'b11 : 2'b01;
        2'b01: buffer_valid <= {1'b0, buffer_valid[1]};
        default: buffer_valid <= buffer_valid;
      endcase
    end
  end

  // Entry 0 loads on an issue or when empty, from entry 1 when that is valid (entry 1 is valid only behind a valid
  // entry 0) and else from the bank.
  logic [ENTRY_WIDTH-1:0] buffer_next;
  logic                   buffer_load;

  assign buffer_next = buffer_valid[1] ? buffer_entry[1] : bank_rdata[read_bank];
  assign buffer_load = issue || !buffer_valid[0];

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_entry[0] <= buffer_next;
    end
    if (read_pending && buffer_valid[0] && !issue) begin
      buffer_entry[1] <= bank_rdata[read_bank];
    end
  end

  assign head_valid = buffer_valid[0];
  assign head_entry = buffer_entry[0];

  // return buffer
  // Entries are allocated in schedule order and decided in the same order, so three pointers
  // suffice: allocate, decide and release.
  logic [RETURN_DEPTH-1:0] entry_enable;
  logic [RETURN_DEPTH-1:0] entry_clock;

  assign return_room = return_fill != 4'(RETURN_DEPTH);
  assign nothing_decided = return_fill == flight_count;
  assign return_pop = !nothing_decided && (!return_held[release_slot] || return_write);

  for (genvar entry = 0; entry < RETURN_DEPTH; entry++) begin : g_return
    assign entry_enable[entry] = issue && allocate_slot == 3'(entry);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= buffer_entry[0];
    end

    assign return_entry[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_slot <= '0;
      decide_slot <= '0;
      release_slot <= '0;
      return_fill <= '0;
      flight_count <= '0;
      return_held <= '0;
    end else begin
      allocate_slot <= allocate_slot + 3'(issue);
      decide_slot <= decide_slot + 3'(decide_valid);
      release_slot <= release_slot + 3'(return_pop);
      return_fill <= return_fill + 4'(issue) - 4'(return_pop);
      flight_count <= flight_count + 4'(issue) - 4'(decide_valid);
      if (return_pop) begin
        return_held[release_slot] <= 1'b0;
      end
      if (decide_valid) begin
        return_held[decide_slot] <= decide_hold;
      end
    end
  end

  // Status counts. A line read ahead of the head is still queued, and a line on its way to a
  // survivor is in the return buffer as well as a held one.
  assign queue_count = bank_count + 10'(read_pending) + 10'(buffer_valid[0]) + 10'(buffer_valid[1]);
  assign return_count = return_fill;

  assign return_read_entry = return_entry[return_read_slot];

  // accepted lines free their place and their writeback entry
  assign decided_entry = return_entry[decide_slot];
  assign accept = decide_valid && !decide_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
      reissued <= 1'b0;
    end else begin
      free_valid <= accept && decided_entry[OPCODE_LSB +: 3] == OPCODE_WRITEBACK
                    ? 4'b0001 << decided_entry[55:54] : 4'b0000;
      reissued <= accept;
    end
  end

  // one copy of the index for each station
  (* keep *) always_ff @(posedge clk) begin
    free_index <= {4{decided_entry[53:48]}};
  end

  // places and lines of each link
  // The counts take the entries from the crossbar's collect stage on, so they lag the take at the pin by
  // two cycles. The room is given for none to three readies in flight (bit k for k of them), each a take of
  // two entries, and the crossbar selects by its ready registers alone. An entry taken at the pin but not
  // yet collected has its ready still in flight, which keeps queue_empty and its link's
  // link_lines_zero low.
  logic [9:0]      places_counted;
  logic [9:0]      places_used;
  logic [9:0]      places_kept;
  logic [1:0]      collect_count;
  logic [3:0][8:0] lines_counted;
  logic [3:0][8:0] link_lines;

  assign collect_count = {1'b0, collect_valid[0]} + {1'b0, collect_valid[1]};
  assign places_used = places_counted + 10'(collect_count);
  assign places_kept = places_used - 10'(accept);

  for (genvar readies = 0; readies < 4; readies++) begin : g_room
    assign drain_room_next[readies] = places_kept <= 10'(PLACES - 2 - 2 * readies);
  end

  assign queue_empty = places_used == 10'd0 && drain_in_flight == 4'b0000;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_lines[link] = lines_counted[link] + (collect_origin == 2'(link) ? 9'(collect_count) : 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places_counted <= '0;
      lines_counted <= '0;
    end else begin
      places_counted <= places_kept;
      for (int link = 0; link < 4; link++) begin
        lines_counted[link] <= link_lines[link]
                               - (accept && decided_entry[55:54] == 2'(link) ? 9'd1 : 9'd0);
      end
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_lines
    assign link_lines_zero[link] = link_lines[link] == 9'd0 && !drain_in_flight[link];
  end

endmodule
