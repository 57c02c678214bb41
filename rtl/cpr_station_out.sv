// Output station
module cpr_station_out (
  input  logic        dsp_clk,

  input  logic        out_valid,
  input  logic [63:0] out_data,
  input  logic        out_overflow,

  output logic        valid_q,
  output logic [63:0] data_q,
  output logic        overflow_q
);

  // register the partition outputs beside its pins
  always_ff @(posedge dsp_clk) begin
    valid_q <= out_valid;
    data_q <= out_data;
    overflow_q <= out_overflow;
  end

endmodule
