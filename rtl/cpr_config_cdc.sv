// Configuration crossing
module cpr_config_cdc (
  input  logic       scan_en,

  input  logic       fab_clk,
  input  logic       fab_link_rst_n,
  input  logic       write,
  input  logic [7:0] write_clear,
  input  logic [4:0] control_forget,
  input  logic [2:0] control_soft_shift,
  input  logic [2:0] control_threshold,
  output logic       busy,

  input  logic       dsp_clk,
  input  logic       dsp_link_rst_n,
  output logic [4:0] forget_q,
  output logic [2:0] soft_shift_q,
  output logic [2:0] threshold_q,
  output logic [7:0] overflow_clear_q
);

  logic       pending_q;
  logic [7:0] clear_pending_q;
  logic       request_q;
  logic       acknowledge_sync;
  logic       start;
  logic       transfer_clk;
  logic [4:0] transfer_forget_q;
  logic [2:0] transfer_soft_shift_q;
  logic [2:0] transfer_threshold_q;
  logic [7:0] transfer_clear_q;

  logic       request_sync;
  logic       acknowledge_q;
  logic       capture;
  logic       config_load;
  logic       config_clk;

  // start a transfer once the last has returned
  assign start = fab_link_rst_n & pending_q & ~request_q & ~acknowledge_sync;
  assign busy = fab_link_rst_n & (pending_q | request_q | acknowledge_sync);

  // Pending comes out of reset set, so the whole configuration is sent again after either reset.
  always_ff @(posedge fab_clk) begin
    if (!fab_link_rst_n) begin
      pending_q <= 1'b1;
      clear_pending_q <= '0;
      request_q <= 1'b0;
    end else if (write) begin
      pending_q <= 1'b1;
      clear_pending_q <= write_clear;
    end else if (start) begin
      pending_q <= 1'b0;
      clear_pending_q <= '0;
      request_q <= 1'b1;
    end else if (request_q && acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  // load the transfer copy only as the request rises
  cpr_clock_gate u_transfer_gate (
    .clk         (fab_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_forget_q <= control_forget;
    transfer_soft_shift_q <= control_soft_shift;
    transfer_threshold_q <= control_threshold;
    transfer_clear_q <= clear_pending_q;
  end

  cpr_sync u_acknowledge_sync (
    .clk (fab_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  // follow the synchronized request
  cpr_sync u_request_sync (
    .clk (dsp_clk),
    .d   (request_q),
    .q   (request_sync)
  );

  always_ff @(posedge dsp_clk) begin
    if (!dsp_link_rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign capture = dsp_link_rst_n & request_sync & ~acknowledge_q;

  // take the transfer copy, or the reset values
  assign config_load = capture | ~dsp_link_rst_n;

  cpr_clock_gate u_config_gate (
    .clk         (dsp_clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!dsp_link_rst_n) begin
      forget_q <= 5'd24;
      soft_shift_q <= 3'd0;
      threshold_q <= 3'd2;
    end else begin
      forget_q <= transfer_forget_q;
      soft_shift_q <= transfer_soft_shift_q;
      threshold_q <= transfer_threshold_q;
    end
  end

  // pulse the overflow clears for one cycle
  always_ff @(posedge dsp_clk) begin
    if (!dsp_link_rst_n) begin
      overflow_clear_q <= '0;
    end else if (capture) begin
      overflow_clear_q <= transfer_clear_q;
    end else begin
      overflow_clear_q <= '0;
    end
  end

endmodule
