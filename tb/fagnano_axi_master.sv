`timescale 1ns/1ps
// AXI4-Lite master for the register port of Fagnano-LFS
module fagnano_axi_master (
  input  logic        clk,
  input  logic        axi_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        irq
);
  import fagnano_ref_pkg::*;

  localparam int TIMEOUT = 200;

  localparam logic [11:0] FAIL_SET = 12'h004;
  localparam logic [11:0] FAIL_CLEAR = 12'h008;

  // one access at a time
  bit busy;
  bit is_write;
  logic [11:0] addr;
  logic [31:0] data;
  logic [3:0] strb;
  logic [31:0] result;
  bit done;
  bit aw_done;
  bit w_done;
  bit addr_done;
  int wait_cycles;
  int since_release;
  int ready_rise;
  int accesses;
  bit stall_response;

  logic nx_awvalid, nx_wvalid, nx_bready, nx_arvalid, nx_rready;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    busy = 0;
    done = 0;
    is_write = 0;
    addr = '0;
    data = '0;
    strb = '0;
    result = '0;
    since_release = 0;
    ready_rise = -1;
    accesses = 0;
    stall_response = 0;
    nx_awvalid = 0;
    nx_wvalid = 0;
    nx_bready = 0;
    nx_arvalid = 0;
    nx_rready = 0;
  end

  task automatic access(input bit write, input logic [11:0] a, input logic [31:0] d, input logic [3:0] s,
                        output logic [31:0] r);
    is_write = write;
    addr = a;
    data = d;
    strb = s;
    aw_done = 0;
    w_done = 0;
    addr_done = 0;
    wait_cycles = 0;
    done = 0;
    busy = 1;
    while (!done) @(posedge clk);
    r = result;
  endtask

  task automatic write(input logic [11:0] a, input logic [31:0] d);
    logic [31:0] unused;
    access(1'b1, a, d, 4'hf, unused);
  endtask

  task automatic write_strb(input logic [11:0] a, input logic [31:0] d, input logic [3:0] s);
    logic [31:0] unused;
    access(1'b1, a, d, s, unused);
  endtask

  task automatic read(input logic [11:0] a, output logic [31:0] d);
    access(1'b0, a, 32'h0, 4'h0, d);
  endtask

  // called before each axi_clk rising edge
  function automatic void sample(longint now, bit judge);
    if (!axi_rst_n) begin
      since_release = 0;
      ready_rise = -1;
      if (judge && (awready || wready || arready)) m.fail("AXI4-Lite ready high while the register port is in reset");
      if (busy && !done) begin
        // an access cut by the reset is dropped
        done = 1;
        busy = 0;
        result = 32'hdead_beef;
      end
      return;
    end
    since_release++;
    // the register port leaves reset two axi_clk cycles after the pin rises
    if (judge && since_release <= 2 && (awready || wready || arready))
      m.fail($sformatf("AXI4-Lite ready high %0d axi_clk cycles after axi_rst_n rose, while the register port is in reset",
                       since_release));
    if (ready_rise < 0 && (awready || wready || arready)) ready_rise = since_release;
    if (!busy || done) return;
    wait_cycles++;
    if (wait_cycles > TIMEOUT) begin
      m.fail($sformatf("AXI4-Lite access to 0x%03h got no response", addr));
      done = 1;
      busy = 0;
      return;
    end
    if (is_write) begin
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      if (aw_done && w_done && !addr_done) begin
        addr_done = 1;
        if (addr == FAIL_SET) m.forced_write(data[3:0], 4'h0);
        if (addr == FAIL_CLEAR) m.forced_write(4'h0, data[3:0]);
      end
      if (bvalid && bready) begin
        if (bresp != 2'b00) m.fail($sformatf("write to 0x%03h answered %0d", addr, bresp));
        done = 1;
        busy = 0;
        accesses++;
      end
    end else begin
      if (arvalid && arready) addr_done = 1;
      if (rvalid && rready) begin
        if (rresp != 2'b00) m.fail($sformatf("read of 0x%03h answered %0d", addr, rresp));
        result = rdata;
        done = 1;
        busy = 0;
        accesses++;
      end
    end
  endfunction

  function automatic void plan();
    nx_awvalid = 0;
    nx_wvalid = 0;
    nx_bready = 0;
    nx_arvalid = 0;
    nx_rready = 0;
    if (!busy || done || !axi_rst_n) return;
    if (is_write) begin
      nx_awvalid = !aw_done;
      nx_wvalid = !w_done;
      nx_bready = aw_done && w_done && !stall_response;
    end else begin
      nx_arvalid = !addr_done;
      nx_rready = addr_done && !stall_response;
    end
  endfunction

  // called after each axi_clk rising edge
  function automatic void drive();
    awvalid = nx_awvalid;
    wvalid = nx_wvalid;
    bready = nx_bready;
    arvalid = nx_arvalid;
    rready = nx_rready;
    awaddr = addr;
    araddr = addr;
    wdata = data;
    wstrb = strb;
  endfunction

endmodule
