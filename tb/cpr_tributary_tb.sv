// Tributary partition testbench
`timescale 1ns/1ps

module cpr_tributary_tb;
  import cpr_pkg::*;

  localparam int MAX_EDGES = 32768;
  localparam int MAX_REPORTS = 12;

  localparam int TAG_CHECK = 1;
  localparam int TAG_HALF_START = 2;
  localparam int TAG_SEED_BLOCK = 4;
  localparam int TAG_FIRST_HALF = 8;

  logic         dsp_clk;
  logic         dsp_rst_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic [4:0]   cfg_forget;
  logic [2:0]   cfg_soft_shift;
  logic         cfg_overflow_clear;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_overflow;
  logic [7:0]   scan_out;

  cpr_tributary dut (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (dsp_rst_n),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .cfg_forget         (cfg_forget),
    .cfg_soft_shift     (cfg_soft_shift),
    .cfg_overflow_clear (cfg_overflow_clear),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_overflow       (out_overflow),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // case files
  logic [31:0]  header [4];
  logic [139:0] stimulus [MAX_EDGES];
  logic [71:0]  expected [MAX_EDGES];

  string  test;
  string  folder;
  string  cases;
  real    period_ns;
  int     edges = 0;
  int     case_lanes;
  int     window_start;
  int     window_end;
  int     errors = 0;
  int     checked = 0;
  int     beats_seen = 0;
  int     window_beats = 0;
  bit     four_state;

  initial begin
    dsp_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888;
    end
    forever begin
      #(period_ns / 2.0) dsp_clk = ~dsp_clk;
    end
  end

  // apply one stimulus line
  task automatic drive(input int edge_index);
    logic [139:0] line;
    line = stimulus[edge_index];
    dsp_rst_n = line[138];
    in_valid = line[137];
    cfg_overflow_clear = line[136];
    cfg_soft_shift = line[135:133];
    cfg_forget = line[132:128];
    in_data = line[127:0];
  endtask

  function automatic string describe(input logic [3:0] tag);
    string text;
    text = "";
    if ((tag & TAG_HALF_START) != 0) text = {text, " first beat of a half (latency)"};
    if ((tag & TAG_SEED_BLOCK) != 0) text = {text, " lane 0 block (seed)"};
    if ((tag & TAG_FIRST_HALF) != 0) text = {text, " first half after reset"};
    return text;
  endfunction

  // compare the outputs after one edge
  task automatic compare(input int edge_index);
    logic [71:0] line;
    logic [3:0]  tag;
    logic        want_valid;
    logic        want_overflow;
    logic [63:0] want_data;
    line = expected[edge_index];
    tag = line[71:68];
    want_valid = line[65];
    want_overflow = line[64];
    want_data = line[63:0];
    if ((tag & TAG_CHECK) == 0) return;
    checked++;
    if (four_state && ((^{out_valid, out_overflow, out_data}) === 1'bx)) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("MISMATCH edge %0d: unknown output valid %b overflow %b data %h",
                 edge_index, out_valid, out_overflow, out_data);
      end
      return;
    end
    if (!out_valid && out_data != '0) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("MISMATCH edge %0d: out_data %h is not zero while out_valid is low",
                 edge_index, out_data);
      end
    end
    if (out_valid !== want_valid || out_overflow !== want_overflow || out_data !== want_data) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("MISMATCH edge %0d: expected valid %b overflow %b data %h, seen valid %b overflow %b data %h%s",
                 edge_index, want_valid, want_overflow, want_data,
                 out_valid, out_overflow, out_data, describe(tag));
      end
    end
  endtask

  initial begin
    dsp_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    cfg_forget = 5'd24;
    cfg_soft_shift = 3'd0;
    cfg_overflow_clear = 1'b0;
    four_state = $test$plusargs("four_state");

    // read the run's case
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/tributary";
    end
    folder = {cases, "/", test};
    for (int i = 0; i < 4; i++) header[i] = 32'hffff_ffff;
    $readmemh({folder, "/case.hex"}, header);
    if (header[0] == 32'hffff_ffff || header[0] == 0 || header[0] > MAX_EDGES) begin
      $display("BENCH FAIL cannot read %s/case.hex", folder);
      $finish;
    end
    edges = header[0];
    case_lanes = header[1];
    window_start = header[2];
    window_end = header[3];
    if (!$value$plusargs("edges=%d", edges)) begin
      edges = header[0];
    end
    for (int i = 0; i < MAX_EDGES; i++) begin
      stimulus[i] = {140{1'b1}};
      expected[i] = {72{1'b1}};
    end
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expected);
    if (stimulus[edges - 1] === {140{1'b1}} || expected[edges - 1] === {72{1'b1}}) begin
      $display("BENCH FAIL %s holds fewer than %0d edges", folder, edges);
      $finish;
    end
    if (case_lanes != LANES) begin
      $display("BENCH FAIL case %s is for %0d lanes, the design has %0d", folder, case_lanes, LANES);
      $finish;
    end
    $display("run %s: %0d edges at %0d lanes, period %0.3f ns", test, edges, LANES, period_ns);
    $display("FIGURE lanes %0d", LANES);

    // play the case
    drive(0);
    for (int k = 0; k < edges; k++) begin
      @(negedge dsp_clk);
      compare(k);
      if (out_valid === 1'b1) begin
        beats_seen++;
        if (k >= window_start && k < window_end) window_beats++;
      end
      if (k + 1 < edges) drive(k + 1);
      if (k % 1000 == 999) begin
        $display("edge %0d: %0d beats out, %0d mismatches", k + 1, beats_seen, errors);
      end
      if (errors > MAX_REPORTS) begin
        $display("BENCH FAIL %0d mismatches by edge %0d", errors, k);
        $finish;
      end
    end

    $display("%0d edges checked, %0d beats out", checked, beats_seen);
    if (window_end > window_start) begin
      $display("FIGURE symbols_per_cycle %0.3f",
               real'(8 * window_beats) / real'(window_end - window_start));
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1;
    wait (edges > 0);
    #((edges + 64) * period_ns);
    $display("BENCH FAIL watchdog after %0d edges", edges);
    $finish;
  end

endmodule
