// Tributary partition
module cpr_tributary
  import cpr_pkg::*;
(
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,

  input  logic [4:0]   cfg_forget,
  input  logic [2:0]   cfg_soft_shift,
  input  logic         cfg_overflow_clear,

  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic         out_overflow,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // pin registers
  logic         pin_reset_n;
  logic         pin_valid;
  logic [127:0] pin_data;
  logic [4:0]   pin_forget;
  logic [2:0]   pin_soft_shift;
  logic         pin_overflow_clear;
  logic         reset;

  always_ff @(posedge dsp_clk) begin
    pin_reset_n <= dsp_rst_n;
    pin_valid <= in_valid;
    pin_data <= in_data;
    pin_forget <= cfg_forget;
    pin_soft_shift <= cfg_soft_shift;
    pin_overflow_clear <= cfg_overflow_clear;
  end

  assign reset = !pin_reset_n;

  // sequencer
  logic       config_clk;
  logic       config_enable;
  logic       even_cycle;
  logic       beat_valid;
  logic [7:0] beat_index;
  logic       write_half;
  logic       swap;
  logic       read_half;
  logic       lane_enable;
  logic [1:0] select_slot;
  logic       select_high;
  logic       select_first;
  logic [4:0] forget_loop;
  logic [4:0] forget_soft;
  logic [2:0] soft_shift;
  logic [5:0] gain_symbol;
  logic       pack_valid;
  logic [1:0] pack_slot;
  logic [1:0] pack_position;
  logic       write_prepare;
  logic [3:0] write_window;
  logic [2:0] write_step;
  logic       output_write_half;
  logic       read_prepare;
  logic [7:0] read_beat;
  logic       output_read_half;
  logic       capture_valid;
  logic [1:0] capture_rotation;
  logic       output_delay;

  cpr_clock_gate u_config_gate (
    .clk        (dsp_clk),
    .enable     (config_enable),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  cpr_sequencer u_sequencer (
    .clk               (dsp_clk),
    .config_clk        (config_clk),
    .reset             (reset),
    .pin_valid         (pin_valid),
    .pin_forget        (pin_forget),
    .pin_soft_shift    (pin_soft_shift),
    .pin_overflow_clear(pin_overflow_clear),
    .even_cycle        (even_cycle),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .write_half        (write_half),
    .overflow          (out_overflow),
    .swap              (swap),
    .read_half         (read_half),
    .lane_enable       (lane_enable),
    .config_enable     (config_enable),
    .select_slot       (select_slot),
    .select_high       (select_high),
    .select_first      (select_first),
    .forget_loop       (forget_loop),
    .forget_soft       (forget_soft),
    .soft_shift        (soft_shift),
    .gain_symbol       (gain_symbol),
    .pack_valid        (pack_valid),
    .pack_slot         (pack_slot),
    .pack_position     (pack_position),
    .write_prepare     (write_prepare),
    .write_window      (write_window),
    .write_step        (write_step),
    .output_write_half (output_write_half),
    .read_prepare      (read_prepare),
    .read_beat         (read_beat),
    .output_read_half  (output_read_half),
    .capture_valid     (capture_valid),
    .capture_rotation  (capture_rotation),
    .output_delay      (output_delay)
  );

  // input corner turn
  logic [31:0]           lane_word [LANES];
  logic                  buffer_load;
  logic [1:0]            buffer_slot;
  logic [4*SAMPLE_W-1:0] lane_seeds [LANES];

  cpr_input_turn u_input_turn (
    .clk        (dsp_clk),
    .reset      (reset),
    .even_cycle (even_cycle),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_data  (pin_data),
    .write_half (write_half),
    .read_start (swap),
    .read_half  (read_half),
    .lane_word  (lane_word),
    .buffer_load(buffer_load),
    .buffer_slot(buffer_slot),
    .lane_seeds (lane_seeds)
  );

  // shared gain lookup
  logic [GAIN_W-1:0] gain;

  cpr_gain_table u_gain_table (
    .clk   (dsp_clk),
    .forget(forget_soft),
    .symbol(gain_symbol),
    .gain  (gain)
  );

  // lanes
  logic [7:0] soft_symbols [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    cpr_clock_gate u_lane_gate (
      .clk        (dsp_clk),
      .enable     (lane_enable),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    cpr_lane u_lane (
      .clk         (lane_clk),
      .buffer_load (buffer_load),
      .buffer_slot (buffer_slot),
      .buffer_word (lane_word[lane]),
      .seed_load   (swap),
      .seeds       (lane_seeds[lane]),
      .select_slot (select_slot),
      .select_high (select_high),
      .select_first(select_first),
      .forget      (forget_loop),
      .soft_shift  (soft_shift),
      .gain        (gain),
      .soft_symbol (soft_symbols[lane])
    );
  end

  // output corner turn
  logic pack_clk;

  cpr_clock_gate u_pack_gate (
    .clk        (dsp_clk),
    .enable     (pack_valid),
    .test_enable(scan_en),
    .gated_clk  (pack_clk)
  );

  cpr_output_turn u_output_turn (
    .clk              (dsp_clk),
    .pack_clk         (pack_clk),
    .reset            (reset),
    .soft_symbols     (soft_symbols),
    .pack_valid       (pack_valid),
    .pack_slot        (pack_slot),
    .pack_position    (pack_position),
    .write_prepare    (write_prepare),
    .write_window     (write_window),
    .write_step       (write_step),
    .write_half       (output_write_half),
    .read_prepare     (read_prepare),
    .read_beat        (read_beat),
    .read_half        (output_read_half),
    .capture_valid    (capture_valid),
    .capture_rotation (capture_rotation),
    .output_delay     (output_delay),
    .out_valid        (out_valid),
    .out_data         (out_data)
  );

  // scan chains are stitched in the netlist
  assign scan_out = '0;

endmodule
