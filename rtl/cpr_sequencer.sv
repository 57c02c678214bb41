// Half-frame sequencer
module cpr_sequencer
  import cpr_pkg::*;
(
  input  logic       clk,
  input  logic       config_clk,
  input  logic       reset,

  // input pins, registered
  input  logic       pin_valid,
  input  logic [4:0] pin_forget,
  input  logic [2:0] pin_soft_shift,
  input  logic       pin_overflow_clear,

  output logic       even_cycle,
  output logic       beat_valid,
  output logic [7:0] beat_index,
  output logic       write_half,
  output logic       overflow,

  // half swap and processing
  output logic       swap,
  output logic       read_half,
  output logic       lane_enable,
  output logic       config_enable,
  output logic [1:0] select_slot,
  output logic       select_high,
  output logic       select_first,
  output logic [4:0] forget_loop,
  output logic [4:0] forget_soft,
  output logic [2:0] soft_shift,
  output logic [5:0] gain_symbol,

  // output corner turn
  output logic       pack_valid,
  output logic [1:0] pack_slot,
  output logic [1:0] pack_position,
  output logic       write_prepare,
  output logic [3:0] write_window,
  output logic [2:0] write_step,
  output logic       output_write_half,
  output logic       read_prepare,
  output logic [7:0] read_beat,
  output logic       output_read_half,
  output logic       capture_valid,
  output logic [1:0] capture_rotation,
  output logic       output_delay
);

  // cycle parity: input banks write in even cycles
  logic odd_cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= !odd_cycle;
    end
  end

  assign even_cycle = !odd_cycle;

  // sliding-window input rule
  logic window_open;
  logic drop;

  if (LANES < 8) begin : g_window
    logic [254:0] accepted_history;
    logic [8:0]   accepted_count;

    assign window_open = int'(accepted_count) < HALF_BEATS;

    always_ff @(posedge clk) begin
      if (reset) begin
        accepted_history <= '0;
        accepted_count <= '0;
      end else begin
        accepted_history <= {accepted_history[253:0], beat_valid};
        accepted_count <= accepted_count + 9'(beat_valid) - 9'(accepted_history[254]);
      end
    end
  end else begin : g_no_window
    assign window_open = 1'b1;
  end

  assign beat_valid = pin_valid && !reset && window_open;
  assign drop = pin_valid && !reset && !window_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow <= 1'b0;
    end else if (drop) begin
      overflow <= 1'b1;
    end else if (pin_overflow_clear) begin
      overflow <= 1'b0;
    end
  end

  // beat counter and write half
  logic last_beat;

  assign last_beat = beat_valid && (int'(beat_index) == HALF_BEATS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
      write_half <= 1'b0;
    end else if (beat_valid) begin
      if (last_beat) begin
        beat_index <= '0;
        write_half <= !write_half;
      end else begin
        beat_index <= beat_index + 8'd1;
      end
    end
  end

  // configuration of the half, sampled with its last beat
  logic [4:0] forget_next;
  logic [2:0] soft_shift_next;

  always_ff @(posedge config_clk) begin
    if (last_beat) begin
      forget_next <= pin_forget;
      soft_shift_next <= pin_soft_shift;
    end
  end

  // half swap in the cycle of the last write: one cycle after an odd last beat, two after an even one
  logic last_delay_1;
  logic last_delay_2;
  logic early_delay_1;
  logic early_delay_2;
  logic half_delay_1;
  logic half_delay_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_delay_1 <= 1'b0;
      last_delay_2 <= 1'b0;
    end else begin
      last_delay_1 <= last_beat;
      last_delay_2 <= last_delay_1;
    end
  end

  always_ff @(posedge clk) begin
    early_delay_1 <= odd_cycle;
    early_delay_2 <= early_delay_1;
    half_delay_1 <= write_half;
    half_delay_2 <= half_delay_1;
  end

  assign swap = (last_delay_1 && early_delay_1) || (last_delay_2 && !early_delay_2);
  assign read_half = (last_delay_1 && early_delay_1) ? half_delay_1 : half_delay_2;

  // attributes of the half in flight, passed along with its schedule
  logic half_early;
  logic output_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_half <= 1'b0;
    end else if (swap) begin
      output_half <= !output_half;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      half_early <= early_delay_1 && last_delay_1;
    end
  end

  // swap delays for stage 0 and the configuration shadows
  logic [8:1] swap_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_delay <= '0;
    end else begin
      swap_delay <= {swap_delay[7:1], swap};
    end
  end

  assign config_enable = last_beat || swap_delay[6] || swap_delay[7] || swap_delay[8];

  always_ff @(posedge config_clk) begin
    if (swap_delay[6]) begin
      forget_loop <= forget_next;
    end
    if (swap_delay[7]) begin
      forget_soft <= forget_next;
    end
    if (swap_delay[8]) begin
      soft_shift <= soft_shift_next;
    end
  end

  // lanes run from the swap until the last soft symbol of the half
  logic [8:0] lane_countdown;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_countdown <= '0;
    end else if (swap) begin
      lane_countdown <= 9'd265;
    end else if (lane_countdown != 9'd0) begin
      lane_countdown <= lane_countdown - 9'd1;
    end
  end

  assign lane_enable = swap || (lane_countdown != 9'd0);

  // stage 0 count, from six cycles after the swap
  logic       process_active;
  logic [7:0] process_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      process_active <= 1'b0;
      process_count <= '0;
    end else if (swap_delay[6]) begin
      process_active <= 1'b1;
      process_count <= 8'd1;
    end else if (process_active) begin
      process_active <= process_count != 8'd255;
      process_count <= process_count + 8'd1;
    end
  end

  logic [7:0] stage0_count;

  assign stage0_count = swap_delay[6] ? 8'd0 : process_count;
  assign select_slot = stage0_count[1:0];
  assign select_high = stage0_count[2];
  assign select_first = stage0_count[7:2] == 6'd0;

  // gain lookup two cycles after stage 0
  logic [7:0] gain_delay_1;
  logic [7:0] gain_delay_2;

  always_ff @(posedge clk) begin
    gain_delay_1 <= stage0_count;
    gain_delay_2 <= gain_delay_1;
  end

  assign gain_symbol = gain_delay_2[7:2];

  // packing five cycles after stage 0
  logic       pack_active;
  logic [7:0] pack_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_active <= 1'b0;
      pack_count <= '0;
    end else if (process_active && process_count == 8'd4) begin
      pack_active <= 1'b1;
      pack_count <= '0;
    end else if (pack_active) begin
      pack_active <= pack_count != 8'd255;
      pack_count <= pack_count + 8'd1;
    end
  end

  assign pack_valid = pack_active;
  assign pack_slot = pack_count[1:0];
  assign pack_position = pack_count[3:2];

  // output writes: sixteen windows of eight slots, from 24 cycles after the swap
  logic       write_active;
  logic [7:0] write_count;
  logic       write_early;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
      write_count <= '0;
    end else if (pack_active && pack_count == 8'd12) begin
      write_active <= 1'b1;
      write_count <= '0;
    end else if (write_active) begin
      write_active <= write_count != 8'd255;
      write_count <= write_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_active && pack_count == 8'd12) begin
      output_write_half <= output_half;
      write_early <= half_early;
    end
  end

  assign write_prepare = write_active && !write_count[0];
  assign write_window = write_count[7:4];
  assign write_step = write_count[3:1];

  // output reads, from 259 cycles after the swap
  logic       read_active;
  logic [7:0] read_count;
  logic       read_early;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_count <= '0;
    end else if (write_active && write_count == 8'd234) begin
      read_active <= 1'b1;
      read_count <= '0;
    end else if (read_active) begin
      read_active <= int'(read_count) != HALF_BEATS - 1;
      read_count <= read_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_active && write_count == 8'd234) begin
      output_read_half <= output_write_half;
      read_early <= write_early;
    end
  end

  assign read_prepare = read_active && !read_count[0];
  assign read_beat = read_count;

  // beat capture two cycles after the read is prepared
  logic       capture_delay_1;
  logic [7:0] capture_beat_1;
  logic [7:0] capture_beat_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_delay_1 <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      capture_delay_1 <= read_active;
      capture_valid <= capture_delay_1;
    end
  end

  always_ff @(posedge clk) begin
    capture_beat_1 <= read_count;
    capture_beat_2 <= capture_beat_1;
  end

  // beat 2p of block j takes banks L and L+1 (mod 4), beat 2p+1 banks L+2 and L+3
  assign capture_rotation = capture_beat_2[6:5] + {capture_beat_2[0], 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      output_delay <= 1'b0;
    end else if (capture_valid && capture_beat_2 == 8'd0) begin
      output_delay <= read_early;
    end
  end

endmodule
