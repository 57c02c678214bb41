// Counter snapshot crossing
module cpr_snapshot_cdc (
  input  logic            scan_en,

  input  logic            fab_clk,
  input  logic            fab_link_rst_n,
  input  logic            read,
  input  logic [2:0]      select,
  output logic            done,
  output logic [31:0]     read_count_q,

  input  logic            dsp_clk,
  input  logic            dsp_link_rst_n,
  input  logic [7:0][31:0] count,
  output logic [7:0]      clear
);

  logic        request_q;
  logic        acknowledge_sync;
  logic        raise;
  logic        read_clk;

  logic        request_sync;
  logic        acknowledge_q;
  logic        capture;
  logic        snapshot_clk;
  logic [31:0] snapshot_q;

  // raise one request per read, once the last acknowledge has fallen
  assign raise = fab_link_rst_n & read & ~request_q & ~acknowledge_sync;
  assign done = fab_link_rst_n & request_q & acknowledge_sync;

  always_ff @(posedge fab_clk) begin
    if (!fab_link_rst_n) begin
      request_q <= 1'b0;
    end else if (raise) begin
      request_q <= 1'b1;
    end else if (done) begin
      request_q <= 1'b0;
    end
  end

  // take the snapshot as the acknowledge arrives
  cpr_clock_gate u_read_gate (
    .clk         (fab_clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_count_q <= snapshot_q;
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

  // snapshot and clear the selected counter in the same cycle
  cpr_clock_gate u_snapshot_gate (
    .clk         (dsp_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= count[select];
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      clear[t] = capture & (select == 3'(t));
    end
  end

endmodule
