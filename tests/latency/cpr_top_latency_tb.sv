// Half latency of every tributary
`timescale 1ns/1ps

module cpr_top_latency_tb;
  import cpr_pkg::HALF_BEATS;

  localparam int TRIBUTARIES = 8;
  localparam int MAX_HALVES = 64;
  localparam int WINDOW = 256;
  localparam int CONTINUOUS_HALVES = 2;
  localparam int DRAIN_EDGES = 2000;
  localparam real DSP_PERIOD_NS = 0.888;
  localparam real FAB_PERIOD_NS = 2.0;

  // design under test
  logic          dsp_clk = 1'b0;
  logic          dsp_rst_n = 1'b0;
  logic          fab_clk = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic [7:0]    eq_valid = '0;
  logic [1023:0] eq_data = '0;
  logic [7:0]    fec_valid;
  logic [511:0]  fec_data;
  logic [31:0]   ahb_rdata;
  logic          ahb_readyout;
  logic          ahb_resp;
  logic [8:0]    scan_out;

  cpr_top dut (
    .dsp_clk      (dsp_clk),
    .dsp_rst_n    (dsp_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .eq_valid     (eq_valid),
    .eq_data      (eq_data),
    .fec_valid    (fec_valid),
    .fec_data     (fec_data),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'h000),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'b010),
    .ahb_burst    (3'b000),
    .ahb_prot     (4'b0011),
    .ahb_wdata    (32'h0),
    .ahb_ready    (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (9'h000),
    .scan_out     (scan_out)
  );

  // clocks
  always #(DSP_PERIOD_NS / 2.0) dsp_clk = ~dsp_clk;
  always #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;

  // run state
  int halves = 8;
  int seed = 1;
  bit driving = 1'b0;
  int edge_count = 0;
  int beats_in [TRIBUTARIES];
  int beats_out [TRIBUTARIES];
  int offered [TRIBUTARIES];
  int gap [TRIBUTARIES];
  int last_edge [TRIBUTARIES][MAX_HALVES];
  int first_edge [TRIBUTARIES][MAX_HALVES];
  int parity_count [TRIBUTARIES][2];
  bit accepted [TRIBUTARIES][WINDOW];
  int window_beats [TRIBUTARIES];
  int errors = 0;

  // count input beats and note the edge of each half's last one
  always @(posedge dsp_clk) begin
    edge_count <= edge_count + 1;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      window_beats[t] = window_beats[t] - int'(accepted[t][(edge_count + 1) % WINDOW]) + int'(eq_valid[t]);
      accepted[t][(edge_count + 1) % WINDOW] = eq_valid[t];
      if (eq_valid[t]) begin
        beats_in[t] = beats_in[t] + 1;
        if (beats_in[t] % HALF_BEATS == 0) begin
          last_edge[t][beats_in[t] / HALF_BEATS - 1] = edge_count + 1;
          parity_count[t][(edge_count + 1) % 2] += 1;
        end
      end
    end
  end

  // note the edge that drives each half's first output beat
  // Outputs count only from the first beat offered, since a netlist's flops start from any state until reset acts.
  always @(negedge dsp_clk) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (!driving) begin
        continue;
      end else if (fec_valid[t] === 1'b1) begin
        if (beats_out[t] % HALF_BEATS == 0) begin
          if (beats_out[t] / HALF_BEATS < MAX_HALVES) first_edge[t][beats_out[t] / HALF_BEATS] = edge_count;
        end
        beats_out[t] = beats_out[t] + 1;
      end else if (fec_valid[t] !== 1'b0) begin
        $display("LATENCY ERROR fec_valid[%0d] is %b at edge %0d", t, fec_valid[t], edge_count);
        errors++;
      end
    end
  end

  // offer the next beat of every tributary, within the input rule
  // The window counts edges e-255 to e-1 of the coming edge e, so the slot of e-256 is left out.
  always @(negedge dsp_clk) begin
    if (driving) begin
      for (int t = 0; t < TRIBUTARIES; t++) begin
        int half;
        int position;
        int in_window;
        bit offer;
        half = offered[t] / HALF_BEATS;
        position = offered[t] % HALF_BEATS;
        in_window = window_beats[t] - int'(accepted[t][(edge_count + 1) % WINDOW]);
        offer = offered[t] < halves * HALF_BEATS && in_window < HALF_BEATS;

        // hold gaps from the third half on
        if (offer && gap[t] > 0) begin
          gap[t] -= 1;
          offer = 1'b0;
        end

        // Put each half's last beat on a chosen parity, so that every tributary sees early and late halves.
        if (offer && position == HALF_BEATS - 1 && ((edge_count + 1) % 2) != ((half + t) % 2)) begin
          offer = 1'b0;
        end

        eq_valid[t] <= offer;
        eq_data[128*t +: 128] <= offer ? {$urandom, $urandom, $urandom, $urandom} : '0;
        if (offer) begin
          offered[t] += 1;
          if (half >= CONTINUOUS_HALVES && $urandom_range(15, 0) <= t) begin
            gap[t] = $urandom_range(2 * t + 3, 1);
          end
          if (offered[t] % HALF_BEATS == 0 && $urandom_range(3, 0) == 0) begin
            gap[t] = $urandom_range(40, 1);
          end
        end
      end
    end else begin
      eq_valid <= '0;
    end
  end

  // stimulus and verdict
  initial begin
    void'($value$plusargs("halves=%d", halves));
    void'($value$plusargs("seed=%d", seed));
    if (halves < 2 || halves > MAX_HALVES) begin
      $display("LATENCY FAIL +halves=%0d is outside 2 to %0d", halves, MAX_HALVES);
      $finish;
    end
    void'($urandom(seed));
    for (int t = 0; t < TRIBUTARIES; t++) begin
      beats_in[t] = 0;
      beats_out[t] = 0;
      offered[t] = 0;
      gap[t] = 0;
      window_beats[t] = 0;
      parity_count[t][0] = 0;
      parity_count[t][1] = 0;
      for (int w = 0; w < WINDOW; w++) accepted[t][w] = 1'b0;
      for (int h = 0; h < MAX_HALVES; h++) begin
        last_edge[t][h] = -1;
        first_edge[t][h] = -1;
      end
    end
    $display("LATENCY %0d halves of %0d beats on each of %0d tributaries, seed %0d", halves, HALF_BEATS, TRIBUTARIES, seed);

    // reset both domains, then wait for the west capture to open
    repeat (16) @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (64) @(negedge dsp_clk);
    driving = 1'b1;
    $display("LATENCY reset released, beats start after edge %0d", edge_count);

    // offer every half, then let the outputs drain
    wait (offered[0] == halves * HALF_BEATS && offered[1] == halves * HALF_BEATS
          && offered[2] == halves * HALF_BEATS && offered[3] == halves * HALF_BEATS
          && offered[4] == halves * HALF_BEATS && offered[5] == halves * HALF_BEATS
          && offered[6] == halves * HALF_BEATS && offered[7] == halves * HALF_BEATS);
    $display("LATENCY last beat offered before edge %0d", edge_count + 1);
    repeat (DRAIN_EDGES) @(negedge dsp_clk);
    report();
    $finish;
  end

  task automatic report();
    int reference;
    string figures;
    reference = -1;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      string line;
      int latency;
      int low;
      int high;
      low = 1 << 30;
      high = -(1 << 30);
      line = "";
      if (beats_in[t] != halves * HALF_BEATS) begin
        $display("LATENCY ERROR tributary %0d: %0d input beats sampled, %0d offered", t, beats_in[t], halves * HALF_BEATS);
        errors++;
      end
      if (beats_out[t] != halves * HALF_BEATS) begin
        $display("LATENCY ERROR tributary %0d: %0d output beats, %0d expected", t, beats_out[t], halves * HALF_BEATS);
        errors++;
      end
      for (int h = 0; h < halves; h++) begin
        if (last_edge[t][h] < 0 || first_edge[t][h] < 0) begin
          line = {line, " -"};
          errors++;
          continue;
        end
        latency = first_edge[t][h] - last_edge[t][h];
        line = {line, $sformatf(" %0d", latency)};
        if (latency < low) low = latency;
        if (latency > high) high = latency;
      end
      $display("LATENCY tributary %0d halves:%s (last beats on %0d even and %0d odd edges)",
               t, line, parity_count[t][0], parity_count[t][1]);
      if (low != high) begin
        $display("LATENCY ERROR tributary %0d: latency varies from %0d to %0d", t, low, high);
        errors++;
      end
      if (parity_count[t][0] == 0 || parity_count[t][1] == 0) begin
        $display("LATENCY ERROR tributary %0d: last beats on one parity only", t);
        errors++;
      end
      if (t == 0) reference = low == high ? low : -1;
      else if (reference >= 0 && (low != reference || high != reference)) begin
        $display("LATENCY ERROR tributary %0d differs from tributary 0 (%0d)", t, reference);
        errors++;
      end
      figures = {figures, $sformatf(" %0d", low == high ? low : -1)};
    end
    $display("FIGURE latency%s", figures);
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL %0d error(s)", errors);
  endtask

endmodule
