// Memory test sequencer. On a start from the register port it holds every request and lets the
// pipeline empty. If every slice is then idle and the queue is empty, it runs March C- on the
// four slices and on the two reissue queue banks, otherwise the test is refused.
module mbist_sequencer
  import fagnano_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         start_pulse,
  input  logic [3:0]                   ctl_idle,
  input  logic                         queue_empty,

  output logic [3:0]                   mbist_start,
  input  logic [3:0]                   mbist_done,
  input  logic [3:0][2:0]              mbist_fail,

  output logic                         memory_test,
  output logic                         test_select,
  output logic [1:0]                   test_ce,
  output logic [1:0]                   test_we,
  output logic [1:0][7:0]              test_addr,
  output logic [1:0][ENTRY_WIDTH-1:0]  test_wdata,
  input  logic [1:0][ENTRY_WIDTH-1:0]  test_rdata,

  output logic                         running,
  output logic                         done,
  output logic                         refused,
  output logic [13:0]                  fail,
  output logic                         done_event
);

  // cycles from the first held request until the last steered one has reached its slice
  localparam logic [3:0] FLUSH_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_FLUSH,
    STATE_RUN
  } state_t;

  state_t     state;
  logic       start_seen;
  logic [3:0] flush_count;
  logic [5:0] done_seen;
  logic [1:0] engine_start;
  logic [1:0] engine_done;
  logic [1:0] engine_fail;

  assign memory_test = state != STATE_IDLE;
  assign test_select = state == STATE_RUN;
  assign running = memory_test;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      start_seen <= 1'b0;
      flush_count <= '0;
      done_seen <= '0;
      done <= 1'b0;
      refused <= 1'b0;
      done_event <= 1'b0;
      engine_start <= '0;
    end else begin
      start_seen <= start_pulse;
      done_event <= 1'b0;
      engine_start <= '0;
      case (state)
        STATE_IDLE: begin
          if (start_pulse && !start_seen) begin
            state <= STATE_FLUSH;
            flush_count <= FLUSH_CYCLES;
            done <= 1'b0;
            refused <= 1'b0;
          end
        end
        STATE_FLUSH: begin
          flush_count <= flush_count - 4'd1;
          if (flush_count == 4'd0) begin
            if ((&ctl_idle) && queue_empty) begin
              state <= STATE_RUN;
              done_seen <= '0;
              engine_start <= 2'b11;
            end else begin
              state <= STATE_IDLE;
              refused <= 1'b1;
            end
          end
        end
        STATE_RUN: begin
          done_seen <= done_seen | {engine_done, mbist_done};
          if (&(done_seen | {engine_done, mbist_done})) begin
            state <= STATE_IDLE;
            done <= 1'b1;
            done_event <= 1'b1;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // One start register for each slice, placed near its pins. Each copy is a register of its own and kept, or
  // synthesis would merge them into one.
  logic run_start;

  assign run_start = state == STATE_FLUSH && flush_count == 4'd0 && (&ctl_idle) && queue_empty;

  for (genvar slice = 0; slice < 4; slice++) begin : g_start
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        mbist_start[slice] <= 1'b0;
      end else begin
        mbist_start[slice] <= run_start;
      end
    end
  end

  // fail bits of slice N at 3N to 3N+2, queue banks at 12 and 13
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == STATE_RUN) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (mbist_done[slice]) begin
          fail[3*slice +: 3] <= mbist_fail[slice];
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (engine_done[bank]) begin
          fail[12 + bank] <= engine_fail[bank];
        end
      end
    end else if (state == STATE_FLUSH) begin
      fail <= '0;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_engine
    march_engine #(
      .DEPTH (256),
      .WIDTH (ENTRY_WIDTH)
    ) u_engine (
      .clk   (clk),
      .rst_n (rst_n),
      .start (engine_start[bank]),
      .done  (engine_done[bank]),
      .fail  (engine_fail[bank]),
      .ce    (test_ce[bank]),
      .we    (test_we[bank]),
      .addr  (test_addr[bank]),
      .wdata (test_wdata[bank]),
      .rdata (test_rdata[bank])
    );
  end

endmodule
