// Input station
module cpr_station_in (
  input  logic         dsp_clk,

  input  logic         spine_rst_n,
  input  logic         spine_valid,
  input  logic [127:0] spine_data,
  input  logic [4:0]   spine_forget,
  input  logic [2:0]   spine_soft_shift,
  input  logic         spine_overflow_clear,

  output logic         tributary_rst_n,
  output logic         in_valid,
  output logic [127:0] in_data,
  output logic [4:0]   cfg_forget,
  output logic [2:0]   cfg_soft_shift,
  output logic         cfg_overflow_clear
);

  // register everything at the partition pins
  always_ff @(posedge dsp_clk) begin
    tributary_rst_n <= spine_rst_n;
    in_valid <= spine_valid;
    in_data <= spine_data;
    cfg_forget <= spine_forget;
    cfg_soft_shift <= spine_soft_shift;
    cfg_overflow_clear <= spine_overflow_clear;
  end

endmodule
