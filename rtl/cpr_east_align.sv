// East alignment register
module cpr_east_align (
  input  logic        dsp_clk,

  input  logic        station_valid,
  input  logic [63:0] station_data,

  output logic        fec_valid,
  output logic [63:0] fec_data
);

  // drive the FEC port from a register
  always_ff @(posedge dsp_clk) begin
    fec_valid <= station_valid;
    fec_data <= station_data;
  end

endmodule
