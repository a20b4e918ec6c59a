// Simulation model of the fakeram_256x64 macro (read before write, optional stuck-at-1 fault)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        stuck_bit;

  assign stuck_bit = sram_fault_pkg::stuck_enable && (addr_in == 8'd5);

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | {63'b0, stuck_bit};
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
