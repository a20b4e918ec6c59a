// AXI4-Lite register port. It runs on axi_clk, which is edge-aligned with core_clk at half its
// rate, so core values are read directly. Core events are stretched to two core cycles, which
// always span exactly one axi_clk edge. Commands to the core last one axi_clk cycle and are
// edge-detected there. A TABLE_ENTRY read waits for a free cycle of the shared table read port.
module axi_registers
  import fagnano_pkg::*;
(
  input  logic                          axi_clk,
  input  logic                          axi_rst_n,
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                   s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   s_axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                   s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,
  output logic                          irq,

  // commands to the core
  output logic                          fail_set_pulse,
  output logic                          fail_clear_pulse,
  output logic [3:0]                    fail_bits,
  output logic                          mbist_start_pulse,

  // core status
  input  logic [3:0]                    forced,
  input  logic [3:0]                    link_up,
  input  logic [3:0]                    link_degraded,
  input  logic [3:0]                    link_failing,
  input  logic [3:0]                    link_failed,
  input  logic [3:0]                    link_active,
  input  logic [9:0]                    queue_count,
  input  logic [3:0]                    return_count,
  input  logic [15:0]                   drain_cycles,
  input  logic [31:0]                   steered_count,
  input  logic [31:0]                   accepted_count,
  input  logic [31:0]                   held_count,
  input  logic [31:0]                   reissued_count,
  output logic                          entry_request,
  output logic [7:0]                    entry_index,
  input  logic                          entry_grant,
  input  table_row_t                    entry_row,
  input  logic                          mbist_running,
  input  logic                          mbist_done,
  input  logic                          mbist_refused,
  input  logic [13:0]                   mbist_fail,

  // core events: [3:0] link failed, [7:4] drain done, [8] memory test done, [9] bad opcode
  input  logic [9:0]                    core_event
);

  localparam logic [31:0] ID_VALUE = 32'h4c465331;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_FAIL_SET = 10'h001;
  localparam logic [9:0] ADDRESS_FAIL_CLEAR = 10'h002;
  localparam logic [9:0] ADDRESS_LINK_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDRESS_QUEUE_STATUS = 10'h006;
  localparam logic [9:0] ADDRESS_DRAIN_CYCLES = 10'h007;
  localparam logic [9:0] ADDRESS_STEERED = 10'h008;
  localparam logic [9:0] ADDRESS_ACCEPTED = 10'h009;
  localparam logic [9:0] ADDRESS_HELD = 10'h00a;
  localparam logic [9:0] ADDRESS_REISSUED = 10'h00b;
  localparam logic [9:0] ADDRESS_TABLE_INDEX = 10'h00c;
  localparam logic [9:0] ADDRESS_TABLE_ENTRY = 10'h00d;
  localparam logic [9:0] ADDRESS_MBIST_CONTROL = 10'h010;
  localparam logic [9:0] ADDRESS_MBIST_STATUS = 10'h011;

  // core event stretch
  logic [9:0] event_first;
  logic [9:0] event_second;
  logic [9:0] event_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_first <= '0;
      event_second <= '0;
    end else begin
      event_first <= core_event;
      event_second <= event_first;
    end
  end

  assign event_seen = event_first | event_second;

  // write channel. The readies, the valids and irq are gated with the synchronised reset, which asserts as soon
  // as axi_rst_n falls, so each is low from that moment (interface specification, section Resets), not from the
  // next axi_clk edge.
  logic        address_held;
  logic [9:0]  write_address;
  logic        data_held;
  logic [9:0]  write_data;
  logic        write;
  logic        bvalid;

  assign s_axi_awready = axi_rst_n && !address_held;
  assign s_axi_wready = axi_rst_n && !data_held;
  assign s_axi_bvalid = axi_rst_n && bvalid;
  assign s_axi_bresp = 2'b00;
  assign write = address_held && data_held && !bvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        address_held <= 1'b1;
      end else if (write) begin
        address_held <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_held <= 1'b1;
      end else if (write) begin
        data_held <= 1'b0;
      end
      if (write) begin
        bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata[9:0];
    end
  end

  // registers of the axi domain
  logic [9:0] irq_status;
  logic [9:0] irq_enable;
  logic [7:0] table_index;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      table_index <= '0;
      fail_set_pulse <= 1'b0;
      fail_clear_pulse <= 1'b0;
      fail_bits <= '0;
      mbist_start_pulse <= 1'b0;
    end else begin
      fail_set_pulse <= write && write_address == ADDRESS_FAIL_SET;
      fail_clear_pulse <= write && write_address == ADDRESS_FAIL_CLEAR;
      mbist_start_pulse <= write && write_address == ADDRESS_MBIST_CONTROL && write_data[0];
      if (write && (write_address == ADDRESS_FAIL_SET || write_address == ADDRESS_FAIL_CLEAR)) begin
        fail_bits <= write_data[3:0];
      end
      if (write && write_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= write_data[9:0];
      end
      if (write && write_address == ADDRESS_TABLE_INDEX) begin
        table_index <= write_data[7:0];
      end
      if (write && write_address == ADDRESS_IRQ_STATUS) begin
        irq_status <= (irq_status & ~write_data[9:0]) | event_seen;
      end else begin
        irq_status <= irq_status | event_seen;
      end
    end
  end

  assign irq = axi_rst_n && |(irq_status & irq_enable);

  // read channel
  logic [31:0] link_status;
  logic [31:0] core_value;
  logic [31:0] read_value;

  always_comb begin
    link_status = '0;
    for (int link = 0; link < 4; link++) begin
      link_status[8*link +: 6] = {link_active[link], link_failed[link], link_failing[link],
                                  forced[link], link_degraded[link], link_up[link]};
    end
  end

  // values sampled from the core read zero while the core is in reset
  always_comb begin
    core_value = '0;
    case (s_axi_araddr[11:2])
      ADDRESS_FAIL_SET, ADDRESS_FAIL_CLEAR: core_value = {28'd0, forced};
      ADDRESS_LINK_STATUS: core_value = link_status;
      ADDRESS_QUEUE_STATUS: core_value = {12'd0, return_count, 6'd0, queue_count};
      ADDRESS_DRAIN_CYCLES: core_value = {16'd0, drain_cycles};
      ADDRESS_STEERED: core_value = steered_count;
      ADDRESS_ACCEPTED: core_value = accepted_count;
      ADDRESS_HELD: core_value = held_count;
      ADDRESS_REISSUED: core_value = reissued_count;
      ADDRESS_MBIST_STATUS: core_value = {2'd0, mbist_fail, 13'd0, mbist_refused, mbist_done,
                                          mbist_running};
      default: core_value = '0;
    endcase
  end

  always_comb begin
    case (s_axi_araddr[11:2])
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_IRQ_STATUS: read_value = {22'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {22'd0, irq_enable};
      ADDRESS_TABLE_INDEX: read_value = {24'd0, table_index};
      default: read_value = core_rst_n ? core_value : 32'd0;
    endcase
  end

  // table entry read
  logic       entry_wait;
  logic       entry_taken;
  table_row_t entry_value;

  assign entry_request = entry_wait && !entry_taken;
  assign entry_index = table_index;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_taken <= 1'b0;
    end else begin
      entry_taken <= entry_wait && (entry_taken || entry_grant);
    end
  end

  always_ff @(posedge core_clk) begin
    if (entry_grant) begin
      entry_value <= entry_row;
    end
  end

  logic       rvalid;

  assign s_axi_arready = axi_rst_n && !rvalid && !entry_wait;
  assign s_axi_rvalid = axi_rst_n && rvalid;
  assign s_axi_rresp = 2'b00;

  // A TABLE_ENTRY read answers once its row has been taken, or at once while the core is in reset.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid <= 1'b0;
      entry_wait <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        if (s_axi_araddr[11:2] == ADDRESS_TABLE_ENTRY) begin
          entry_wait <= 1'b1;
        end else begin
          rvalid <= 1'b1;
        end
      end else if (entry_wait && (entry_taken || !core_rst_n)) begin
        entry_wait <= 1'b0;
        rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      s_axi_rdata <= read_value;
    end else if (entry_wait) begin
      s_axi_rdata <= core_rst_n ? {25'd0, entry_value} : 32'd0;
    end
  end

endmodule
