// Reset synchronizer
module cpr_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  // The logic behind it resets synchronously, so assertion is synchronized as well as release.
  cpr_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (raw_rst_n),
    .q   (rst_n)
  );

endmodule
