// Kythnos-CPR top level
module cpr_top (
  input  logic          dsp_clk,
  input  logic          dsp_rst_n,
  input  logic          fab_clk,
  input  logic          fab_rst_n,

  input  logic [7:0]    eq_valid,
  input  logic [1023:0] eq_data,
  output logic [7:0]    fec_valid,
  output logic [511:0]  fec_data,

  input  logic          ahb_sel,
  input  logic [11:0]   ahb_addr,
  input  logic [1:0]    ahb_trans,
  input  logic          ahb_write,
  // Every access reaches the whole word, so size, burst and protection are not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]    ahb_size,
  input  logic [2:0]    ahb_burst,
  input  logic [3:0]    ahb_prot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]   ahb_wdata,
  input  logic          ahb_ready,
  output logic [31:0]   ahb_rdata,
  output logic          ahb_readyout,
  output logic          ahb_resp,

  input  logic          scan_en,
  input  logic          scan_mode,
  // Chain 8 holds only top registers on fab_clk and is stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]    scan_out
);

  localparam int TRIBUTARIES = 8;

  logic                              dsp_reset_n;
  logic                              fab_reset_dsp_n;
  logic                              dsp_link_rst_n;
  logic                              fab_reset_n;
  logic                              dsp_active_fab;
  logic                              fab_link_rst_n;

  logic [4:0]                        config_forget;
  logic [2:0]                        config_soft_shift;
  logic [2:0]                        config_threshold;
  logic [7:0]                        config_overflow_clear;
  logic                              spine_rst_n_q;
  logic [4:0]                        spine_forget_q;
  logic [2:0]                        spine_soft_shift_q;
  logic [7:0]                        spine_overflow_clear_q;
  logic [2:0]                        threshold_q;

  logic [TRIBUTARIES-1:0]            capture_valid;
  logic [TRIBUTARIES-1:0][127:0]     capture_data;
  logic [TRIBUTARIES-1:0]            tributary_rst_n;
  logic [TRIBUTARIES-1:0]            in_valid;
  logic [TRIBUTARIES-1:0][127:0]     in_data;
  logic [TRIBUTARIES-1:0][4:0]       cfg_forget;
  logic [TRIBUTARIES-1:0][2:0]       cfg_soft_shift;
  logic [TRIBUTARIES-1:0]            cfg_overflow_clear;
  logic [TRIBUTARIES-1:0]            out_valid;
  logic [TRIBUTARIES-1:0][63:0]      out_data;
  logic [TRIBUTARIES-1:0]            out_overflow;
  logic [TRIBUTARIES-1:0]            station_valid;
  logic [TRIBUTARIES-1:0][63:0]      station_data;
  logic [TRIBUTARIES-1:0]            station_overflow;
  logic [TRIBUTARIES-1:0][31:0]      count;
  logic [TRIBUTARIES-1:0]            count_clear;

  logic                              config_write;
  logic [7:0]                        config_clear;
  logic [4:0]                        control_forget;
  logic [2:0]                        control_soft_shift;
  logic [2:0]                        control_threshold;
  logic                              config_busy;
  logic                              count_read;
  logic [2:0]                        count_select;
  logic                              count_done;
  logic [31:0]                       count_data;

  logic [TRIBUTARIES:0][7:0]         scan_chain;

  // synchronize both resets into both clocks
  cpr_reset_sync u_dsp_reset_sync (
    .clk       (dsp_clk),
    .raw_rst_n (dsp_rst_n),
    .rst_n     (dsp_reset_n)
  );

  cpr_reset_sync u_fab_reset_dsp_sync (
    .clk       (dsp_clk),
    .raw_rst_n (fab_rst_n),
    .rst_n     (fab_reset_dsp_n)
  );

  cpr_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .raw_rst_n (fab_rst_n),
    .rst_n     (fab_reset_n)
  );

  cpr_reset_sync u_dsp_reset_fab_sync (
    .clk       (fab_clk),
    .raw_rst_n (dsp_rst_n),
    .rst_n     (dsp_active_fab)
  );

  assign dsp_link_rst_n = dsp_reset_n & fab_reset_dsp_n;
  assign fab_link_rst_n = fab_reset_n & dsp_active_fab;

  // spine registers for reset and configuration
  // They sit at the depth of the west capture register, so that reset and configuration reach every partition with its data.
  always_ff @(posedge dsp_clk) begin
    spine_rst_n_q <= dsp_reset_n;
    spine_forget_q <= config_forget;
    spine_soft_shift_q <= config_soft_shift;
    spine_overflow_clear_q <= config_overflow_clear;
    threshold_q <= config_threshold;
  end

  // tributary stations and counters
  for (genvar t = 0; t < TRIBUTARIES; t++) begin : tributary

    cpr_west_capture u_west_capture (
      .dsp_clk    (dsp_clk),
      .dsp_active (dsp_reset_n),
      .eq_valid   (eq_valid[t]),
      .eq_data    (eq_data[128*t +: 128]),
      .valid_q    (capture_valid[t]),
      .data_q     (capture_data[t])
    );

    cpr_station_in u_station_in (
      .dsp_clk              (dsp_clk),
      .spine_rst_n          (spine_rst_n_q),
      .spine_valid          (capture_valid[t]),
      .spine_data           (capture_data[t]),
      .spine_forget         (spine_forget_q),
      .spine_soft_shift     (spine_soft_shift_q),
      .spine_overflow_clear (spine_overflow_clear_q[t]),
      .tributary_rst_n      (tributary_rst_n[t]),
      .in_valid             (in_valid[t]),
      .in_data              (in_data[t]),
      .cfg_forget           (cfg_forget[t]),
      .cfg_soft_shift       (cfg_soft_shift[t]),
      .cfg_overflow_clear   (cfg_overflow_clear[t])
    );

    cpr_station_out u_station_out (
      .dsp_clk      (dsp_clk),
      .out_valid    (out_valid[t]),
      .out_data     (out_data[t]),
      .out_overflow (out_overflow[t]),
      .valid_q      (station_valid[t]),
      .data_q       (station_data[t]),
      .overflow_q   (station_overflow[t])
    );

    cpr_east_align u_east_align (
      .dsp_clk       (dsp_clk),
      .station_valid (station_valid[t]),
      .station_data  (station_data[t]),
      .fec_valid     (fec_valid[t]),
      .fec_data      (fec_data[64*t +: 64])
    );

    cpr_lowconf u_lowconf (
      .dsp_clk   (dsp_clk),
      .rst_n     (dsp_link_rst_n),
      .threshold (threshold_q),
      .fec_valid (fec_valid[t]),
      .fec_data  (fec_data[64*t +: 64]),
      .clear     (count_clear[t]),
      .count_q   (count[t])
    );

  end

  // Partitions. Each chain enters the south row at its third partition, runs east,
  // back west along the north row and east again to the south row's second, so
  // that it starts and ends near the scan pins under the middle of the south row.
  assign scan_chain[0] = scan_in[7:0];

  cpr_tributary u_tributary_s0 (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (tributary_rst_n[0]),
    .in_valid           (in_valid[0]),
    .in_data            (in_data[0]),
    .cfg_forget         (cfg_forget[0]),
    .cfg_soft_shift     (cfg_soft_shift[0]),
    .cfg_overflow_clear (cfg_overflow_clear[0]),
    .out_valid          (out_valid[0]),
    .out_data           (out_data[0]),
    .out_overflow       (out_overflow[0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[6]),
    .scan_out           (scan_chain[7])
  );

  cpr_tributary u_tributary_s1 (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (tributary_rst_n[1]),
    .in_valid           (in_valid[1]),
    .in_data            (in_data[1]),
    .cfg_forget         (cfg_forget[1]),
    .cfg_soft_shift     (cfg_soft_shift[1]),
    .cfg_overflow_clear (cfg_overflow_clear[1]),
    .out_valid          (out_valid[1]),
    .out_data           (out_data[1]),
    .out_overflow       (out_overflow[1]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[7]),
    .scan_out           (scan_chain[8])
  );

  cpr_tributary u_tributary_s2 (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (tributary_rst_n[2]),
    .in_valid           (in_valid[2]),
    .in_data            (in_data[2]),
    .cfg_forget         (cfg_forget[2]),
    .cfg_soft_shift     (cfg_soft_shift[2]),
    .cfg_overflow_clear (cfg_overflow_clear[2]),
    .out_valid          (out_valid[2]),
    .out_data           (out_data[2]),
    .out_overflow       (out_overflow[2]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1])
  );

  cpr_tributary u_tributary_s3 (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (tributary_rst_n[3]),
    .in_valid           (in_valid[3]),
    .in_data            (in_data[3]),
    .cfg_forget         (cfg_forget[3]),
    .cfg_soft_shift     (cfg_soft_shift[3]),
    .cfg_overflow_clear (cfg_overflow_clear[3]),
    .out_valid          (out_valid[3]),
    .out_data           (out_data[3]),
    .out_overflow       (out_overflow[3]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2])
  );

  cpr_tributary u_tributary_n0 (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (tributary_rst_n[4]),
    .in_valid           (in_valid[4]),
    .in_data            (in_data[4]),
    .cfg_forget         (cfg_forget[4]),
    .cfg_soft_shift     (cfg_soft_shift[4]),
    .cfg_overflow_clear (cfg_overflow_clear[4]),
    .out_valid          (out_valid[4]),
    .out_data           (out_data[4]),
    .out_overflow       (out_overflow[4]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[5]),
    .scan_out           (scan_chain[6])
  );

  cpr_tributary u_tributary_n1 (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (tributary_rst_n[5]),
    .in_valid           (in_valid[5]),
    .in_data            (in_data[5]),
    .cfg_forget         (cfg_forget[5]),
    .cfg_soft_shift     (cfg_soft_shift[5]),
    .cfg_overflow_clear (cfg_overflow_clear[5]),
    .out_valid          (out_valid[5]),
    .out_data           (out_data[5]),
    .out_overflow       (out_overflow[5]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[4]),
    .scan_out           (scan_chain[5])
  );

  cpr_tributary u_tributary_n2 (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (tributary_rst_n[6]),
    .in_valid           (in_valid[6]),
    .in_data            (in_data[6]),
    .cfg_forget         (cfg_forget[6]),
    .cfg_soft_shift     (cfg_soft_shift[6]),
    .cfg_overflow_clear (cfg_overflow_clear[6]),
    .out_valid          (out_valid[6]),
    .out_data           (out_data[6]),
    .out_overflow       (out_overflow[6]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[3]),
    .scan_out           (scan_chain[4])
  );

  cpr_tributary u_tributary_n3 (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (tributary_rst_n[7]),
    .in_valid           (in_valid[7]),
    .in_data            (in_data[7]),
    .cfg_forget         (cfg_forget[7]),
    .cfg_soft_shift     (cfg_soft_shift[7]),
    .cfg_overflow_clear (cfg_overflow_clear[7]),
    .out_valid          (out_valid[7]),
    .out_data           (out_data[7]),
    .out_overflow       (out_overflow[7]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3])
  );

  assign scan_out[7:0] = scan_chain[TRIBUTARIES];
  assign scan_out[8] = 1'b0;

  // register slave on fab_clk
  cpr_ahb_regs u_ahb_regs (
    .fab_clk              (fab_clk),
    .fab_rst_n            (fab_reset_n),
    .dsp_active           (dsp_active_fab),
    .scan_en              (scan_en),
    .ahb_sel              (ahb_sel),
    .ahb_addr             (ahb_addr),
    .ahb_trans            (ahb_trans),
    .ahb_write            (ahb_write),
    .ahb_wdata            (ahb_wdata),
    .ahb_ready            (ahb_ready),
    .ahb_rdata            (ahb_rdata),
    .ahb_readyout         (ahb_readyout),
    .ahb_resp             (ahb_resp),
    .overflow             (station_overflow),
    .config_write         (config_write),
    .config_clear         (config_clear),
    .control_forget_q     (control_forget),
    .control_soft_shift_q (control_soft_shift),
    .control_threshold_q  (control_threshold),
    .config_busy          (config_busy),
    .count_read           (count_read),
    .count_select_q       (count_select),
    .count_done           (count_done),
    .count_data           (count_data)
  );

  // crossings
  cpr_config_cdc u_config_cdc (
    .scan_en            (scan_en),
    .fab_clk            (fab_clk),
    .fab_link_rst_n     (fab_link_rst_n),
    .write              (config_write),
    .write_clear        (config_clear),
    .control_forget     (control_forget),
    .control_soft_shift (control_soft_shift),
    .control_threshold  (control_threshold),
    .busy               (config_busy),
    .dsp_clk            (dsp_clk),
    .dsp_link_rst_n     (dsp_link_rst_n),
    .forget_q           (config_forget),
    .soft_shift_q       (config_soft_shift),
    .threshold_q        (config_threshold),
    .overflow_clear_q   (config_overflow_clear)
  );

  cpr_snapshot_cdc u_snapshot_cdc (
    .scan_en        (scan_en),
    .fab_clk        (fab_clk),
    .fab_link_rst_n (fab_link_rst_n),
    .read           (count_read),
    .select         (count_select),
    .done           (count_done),
    .read_count_q   (count_data),
    .dsp_clk        (dsp_clk),
    .dsp_link_rst_n (dsp_link_rst_n),
    .count          (count),
    .clear          (count_clear)
  );

endmodule
