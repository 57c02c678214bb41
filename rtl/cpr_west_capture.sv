// West capture register
module cpr_west_capture (
  input  logic         dsp_clk,
  input  logic         dsp_active,

  input  logic         eq_valid,
  input  logic [127:0] eq_data,

  output logic         valid_q,
  output logic [127:0] data_q
);

  // drop beats until the partitions leave reset
  always_ff @(posedge dsp_clk) begin
    valid_q <= eq_valid & dsp_active;
    data_q <= eq_data;
  end

endmodule
