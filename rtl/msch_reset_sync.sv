module msch_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  // Assertion is synchronized as well, because no scan flop of the kit has an asynchronous reset.
  msch_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

endmodule
