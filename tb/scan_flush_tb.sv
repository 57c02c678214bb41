// Scan shift testbench
`timescale 1ns/10ps
module scan_flush_tb;

  parameter int CHAINS = 8;
  parameter int CLOCKS = 1;
  localparam real HALF_PERIOD = 5.0;

  logic [CLOCKS-1:0] clocks = '0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_flush_dut u_dut (
    .clocks    (clocks),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  string stimulus_path;
  string response_path;
  int    stimulus_file;
  int    response_file;
  int    clock;
  int    edges;
  logic [CHAINS-1:0] bits;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $display("SCAN_FLUSH FAIL +stimulus= and +response= are required");
      $finish;
    end
    stimulus_file = $fopen(stimulus_path, "r");
    response_file = $fopen(response_path, "w");
    if (stimulus_file == 0 || response_file == 0) begin
      $display("SCAN_FLUSH FAIL cannot open %s or %s", stimulus_path, response_path);
      $finish;
    end

    // hold the clocks low first so that the clock gates' latches take scan_en
    #(4 * HALF_PERIOD);

    // one edge of the named clock per line, scan_out recorded before the fall
    edges = 0;
    while ($fscanf(stimulus_file, "%d %b\n", clock, bits) == 2) begin
      scan_in = bits;
      #(HALF_PERIOD);
      clocks[clock] = 1'b1;
      #(HALF_PERIOD - 1.0);
      $fdisplay(response_file, "%b", scan_out);
      #1.0;
      clocks[clock] = 1'b0;
      edges++;
    end

    $fclose(response_file);
    $display("SCAN_FLUSH DONE %0d edges", edges);
    $finish;
  end

endmodule
