// Tributary partition
module cpr_tributary
  import cpr_pkg::*;
(
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,

  input  logic [4:0]   cfg_forget,
  input  logic [2:0]   cfg_soft_shift,
  input  logic         cfg_overflow_clear,

  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_overflow,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // placeholder until the datapath lands
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign out_overflow = 1'b0;
  assign scan_out = '0;

endmodule
