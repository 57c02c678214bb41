// Detection lane
module cpr_lane
  import cpr_pkg::*;
(
  input  logic                 clk,

  // read buffer load from the input rotator
  input  logic                 buffer_load,
  input  logic [1:0]           buffer_slot,
  input  logic [31:0]          buffer_word,

  // seeds of the lane's four blocks, loaded at the half swap
  input  logic                 seed_load,
  input  logic [4*SAMPLE_W-1:0] seeds,

  // stage 0 control
  input  logic [1:0]           select_slot,
  input  logic                 select_high,
  input  logic                 select_first,

  input  logic [4:0]           forget,
  input  logic [2:0]           soft_shift,
  input  logic [GAIN_W-1:0]    gain,

  output logic [7:0]           soft_symbol
);

  // read buffer and seeds
  logic [31:0] buffer_words [4];
  logic [SAMPLE_W-1:0] seed_words [4];

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_words[buffer_slot] <= buffer_word;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_load) begin
      for (int q = 0; q < 4; q++) begin
        seed_words[q] <= seeds[SAMPLE_W*q +: SAMPLE_W];
      end
    end
  end

  // stage 0: select the sample and the seed
  logic [31:0] selected_word;
  logic [SAMPLE_W-1:0] selected_sample;
  logic signed [7:0] x0_i;
  logic signed [7:0] x0_q;
  logic signed [8:0] x0_a;
  logic signed [8:0] x0_b;

  assign selected_word = buffer_words[select_slot];
  assign selected_sample = select_high ? selected_word[31:16] : selected_word[15:0];

  always_ff @(posedge clk) begin
    x0_i <= selected_sample[15:8];
    x0_q <= selected_sample[7:0];
    x0_a <= 9'(signed'(selected_sample[15:8])) + 9'(signed'(selected_sample[7:0]));
    x0_b <= 9'(signed'(selected_sample[7:0])) - 9'(signed'(selected_sample[15:8]));
  end

  // Reference loop state, written by stage 4. Stage 1 reads it in the next
  // cycle; where that cycle starts a block, stage 4 writes the block's seed
  // in place of the loop's value, so that stage 1 has no seed multiplexer.
  logic signed [REF_W-1:0] ref_i;
  logic signed [REF_W-1:0] ref_q;

  // stage 1: partial products on split reference halves
  logic signed [REF_W-1:0] r1_i;
  logic signed [REF_W-1:0] r1_q;
  logic signed [5:0] r1_i_high;
  logic signed [5:0] r1_q_high;
  logic signed [7:0] r1_i_low;
  logic signed [7:0] r1_q_low;
  logic signed [5:0] forget_signed;
  logic signed [15:0] u1_high;
  logic signed [15:0] v1_high;
  logic signed [17:0] u1_low;
  logic signed [17:0] v1_low;
  logic signed [17:0] scaled1_i;
  logic signed [17:0] scaled1_q;
  logic signed [7:0] x1_i;
  logic signed [7:0] x1_q;

  assign r1_i = ref_i;
  assign r1_q = ref_q;
  assign r1_i_high = r1_i[12:7];
  assign r1_q_high = r1_q[12:7];
  assign r1_i_low = {1'b0, r1_i[6:0]};
  assign r1_q_low = {1'b0, r1_q[6:0]};
  assign forget_signed = {1'b0, forget};

  always_ff @(posedge clk) begin
    u1_high <= 16'(r1_i_high * x0_a) + 16'(r1_q_high * x0_b);
    v1_high <= 16'(r1_i_high * x0_b) - 16'(r1_q_high * x0_a);
    u1_low <= 18'(r1_i_low * x0_a) + 18'(r1_q_low * x0_b);
    v1_low <= 18'(r1_i_low * x0_b) - 18'(r1_q_low * x0_a);
    scaled1_i <= 18'(forget_signed * r1_i);
    scaled1_q <= 18'(forget_signed * r1_q);
    x1_i <= x0_i;
    x1_q <= x0_q;
  end

  // stage 2: complete the turned product
  logic signed [PROD_W-1:0] u2;
  logic signed [PROD_W-1:0] v2;
  logic signed [17:0] scaled2_i;
  logic signed [17:0] scaled2_q;
  logic signed [7:0] x2_i;
  logic signed [7:0] x2_q;

  always_ff @(posedge clk) begin
    u2 <= (PROD_W'(u1_high) <<< 7) + PROD_W'(u1_low);
    v2 <= (PROD_W'(v1_high) <<< 7) + PROD_W'(v1_low);
    scaled2_i <= scaled1_i;
    scaled2_q <= scaled1_q;
    x2_i <= x1_i;
    x2_q <= x1_q;
  end

  // stage 3: decide, rotate and add the sample
  logic u_negative;
  logic v_negative;
  logic signed [18:0] rotated_i;
  logic signed [18:0] rotated_q;
  logic signed [18:0] sum3_i;
  logic signed [18:0] sum3_q;

  assign u_negative = u2[PROD_W-1];
  assign v_negative = v2[PROD_W-1];

  always_comb begin
    case ({u_negative, v_negative})
      2'b01: begin
        rotated_i = 19'(scaled2_i);
        rotated_q = 19'(scaled2_q);
      end
      2'b00: begin
        rotated_i = -19'(scaled2_q);
        rotated_q = 19'(scaled2_i);
      end
      2'b10: begin
        rotated_i = -19'(scaled2_i);
        rotated_q = -19'(scaled2_q);
      end
      default: begin
        rotated_i = 19'(scaled2_q);
        rotated_q = -19'(scaled2_i);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    sum3_i <= (19'(x2_i) <<< 5) + rotated_i + 19'sd16;
    sum3_q <= (19'(x2_q) <<< 5) + rotated_q + 19'sd16;
  end

  // stage 4: round and saturate the new reference
  logic signed [13:0] rounded_i;
  logic signed [13:0] rounded_q;

  assign rounded_i = sum3_i[18:5];
  assign rounded_q = sum3_q[18:5];

  always_ff @(posedge clk) begin
    if (select_first) begin
      ref_i <= REF_W'(signed'(seed_words[select_slot][15:8]));
      ref_q <= REF_W'(signed'(seed_words[select_slot][7:0]));
    end else begin
      ref_i <= saturate_reference(rounded_i);
      ref_q <= saturate_reference(rounded_q);
    end
  end

  function automatic logic signed [REF_W-1:0] saturate_reference(input logic signed [13:0] value);
    if (value > 14'sd4095) begin
      return 13'sd4095;
    end
    if (value < -14'sd4096) begin
      return -13'sd4096;
    end
    return value[REF_W-1:0];
  endfunction

  // soft bits, outside the loop
  logic [3:0] shift_amount;
  logic signed [14:0] u_scaled;
  logic signed [14:0] v_scaled;
  logic [GAIN_W-1:0] gain_local;

  assign shift_amount = 4'd10 - 4'(soft_shift);

  always_ff @(posedge clk) begin
    u_scaled <= clamp_scaled(u2 >>> shift_amount);
    v_scaled <= clamp_scaled(v2 >>> shift_amount);
    gain_local <= gain;
  end

  // The clamp leaves room for the reference's growth of up to 32 times along the block.
  function automatic logic signed [14:0] clamp_scaled(input logic signed [PROD_W-1:0] value);
    if (value > 23'sd16383) begin
      return 15'sd16383;
    end
    if (value < -23'sd16384) begin
      return -15'sd16384;
    end
    return value[14:0];
  endfunction

  logic signed [24:0] u_product;
  logic signed [24:0] v_product;

  assign u_product = 25'(u_scaled) * 25'(signed'({1'b0, gain_local}));
  assign v_product = 25'(v_scaled) * 25'(signed'({1'b0, gain_local}));

  always_ff @(posedge clk) begin
    soft_symbol <= {clamp_soft(v_product >>> 11), clamp_soft(u_product >>> 11)};
  end

  function automatic logic [3:0] clamp_soft(input logic signed [24:0] value);
    if (value > 25'sd7) begin
      return 4'd7;
    end
    if (value < -25'sd7) begin
      return 4'b1001;
    end
    return value[3:0];
  endfunction

endmodule
