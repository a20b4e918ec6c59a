// Reset synchroniser: asynchronous assertion, release two cycles after the pin rises
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (rst_n_out)
  );

endmodule
