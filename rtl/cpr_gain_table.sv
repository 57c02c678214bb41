// Soft-bit gain table
module cpr_gain_table
  import cpr_pkg::*;
(
  input  logic              clk,
  input  logic [4:0]        forget,
  input  logic [5:0]        symbol,
  output logic [GAIN_W-1:0] gain
);

  // G(n, F) = 2^24 / m(n), rounded, with m(n) = 65536 + F * m(n-1) / 32
  function automatic int gain_entry(input int symbol_index, input int forget_value);
    int magnitude;
    magnitude = 65536;
    for (int n = 1; n <= symbol_index; n++) begin
      magnitude = 65536 + ((forget_value * magnitude) >>> 5);
    end
    return (16777216 + (magnitude >>> 1)) / magnitude;
  endfunction

  logic [GAIN_W-1:0] table_values [2048];

  for (genvar f = 0; f < 32; f++) begin : g_forget
    for (genvar n = 0; n < 64; n++) begin : g_symbol
      assign table_values[64*f+n] = GAIN_W'(gain_entry(n, f));
    end
  end

  always_ff @(posedge clk) begin
    gain <= table_values[{forget, symbol}];
  end

endmodule
