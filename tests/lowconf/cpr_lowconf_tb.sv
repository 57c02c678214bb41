// Low-confidence counter bench
`timescale 1ns/1ps

module cpr_lowconf_tb;

  localparam int MAX_EDGES = 4096;
  localparam int MAX_REPORTS = 12;
  localparam longint FULL_BEATS = 64'd1 << 28;

  logic        dsp_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  threshold = 3'd2;
  logic        fec_valid = 1'b0;
  logic [63:0] fec_data = '0;
  logic        clear = 1'b0;
  logic [31:0] count_q;

  cpr_lowconf dut (
    .dsp_clk   (dsp_clk),
    .rst_n     (rst_n),
    .threshold (threshold),
    .fec_valid (fec_valid),
    .fec_data  (fec_data),
    .clear     (clear),
    .count_q   (count_q)
  );

  // case: {check, preload, rst_n, clear, valid, threshold}, fec_data, value
  logic [103:0] lines [MAX_EDGES];
  logic [31:0]  header [1];

  real   period_ns = 0.888;
  int    edges;
  int    errors = 0;
  int    checked = 0;
  string folder;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    forever #(period_ns / 2.0) dsp_clk = ~dsp_clk;
  end

  task automatic expect_count(input string where, input logic [31:0] value);
    checked++;
    if (count_q !== value) begin
      errors++;
      if (errors <= MAX_REPORTS) $display("MISMATCH %s: count %h, expected %h", where, count_q, value);
    end
  endtask

  // Preloading the count reaches inside the counter, because counting up to
  // all ones from the ports takes 2^28 beats. The value is held over one
  // rising edge and then kept by the counter itself, with no beat in flight.
  task automatic play_case();
    logic [103:0] line;
    header[0] = '1;
    $readmemh({folder, "/case.hex"}, header);
    if (header[0] == '1 || header[0] == 0 || header[0] > MAX_EDGES) begin
      $display("BENCH FAIL cannot read %s/case.hex", folder);
      $finish;
    end
    edges = header[0];
    for (int i = 0; i < MAX_EDGES; i++) lines[i] = '1;
    $readmemh({folder, "/edges.hex"}, lines);
    if (lines[edges - 1] === '1) begin
      $display("BENCH FAIL %s holds fewer than %0d edges", folder, edges);
      $finish;
    end
    $display("run case: %0d edges", edges);
    for (int k = 0; k < edges; k++) begin
      line = lines[k];
      if (line[103]) expect_count($sformatf("edge %0d", k), line[31:0]);
      rst_n = line[101];
      clear = line[100];
      fec_valid = line[99];
      threshold = line[98:96];
      fec_data = line[95:32];
      if (line[102]) force dut.count_q = line[31:0];
      @(negedge dsp_clk);
      if (line[102]) release dut.count_q;
    end
  endtask

  // count from zero through the ports: every beat of zeros adds 16
  task automatic play_full();
    $display("run full: %0d beats of sixteen low soft bits", FULL_BEATS);
    rst_n = 1'b1;
    threshold = 3'd0;
    fec_data = '0;
    repeat (4) @(negedge dsp_clk);
    fec_valid = 1'b1;
    for (longint beat = 1; beat < FULL_BEATS; beat++) begin
      @(negedge dsp_clk);
      if (beat % (64'd1 << 24) == 0) $display("beat %0d: count %h", beat, count_q);
    end
    fec_valid = 1'b0;
    repeat (6) @(negedge dsp_clk);
    expect_count("after 2^28 - 1 beats", 32'hFFFF_FFF0);
    fec_valid = 1'b1;
    @(negedge dsp_clk);
    fec_valid = 1'b0;
    repeat (6) @(negedge dsp_clk);
    expect_count("after 2^28 beats", 32'hFFFF_FFFF);
    fec_valid = 1'b1;
    repeat (5) @(negedge dsp_clk);
    fec_valid = 1'b0;
    repeat (6) @(negedge dsp_clk);
    expect_count("after 5 more beats", 32'hFFFF_FFFF);
    clear = 1'b1;
    @(negedge dsp_clk);
    clear = 1'b0;
    repeat (2) @(negedge dsp_clk);
    expect_count("after a clear", 32'h0);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/lowconf/saturation";
    repeat (4) @(negedge dsp_clk);
    if ($test$plusargs("full")) play_full();
    else play_case();
    $display("%0d counts checked", checked);
    if (errors != 0 || checked == 0) $display("BENCH FAIL %0d mismatches", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
