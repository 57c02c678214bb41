// Output corner turn
module cpr_output_turn
  import cpr_pkg::*;
(
  input  logic        clk,
  input  logic        pack_clk,
  input  logic        reset,

  // soft symbols from the lanes
  input  logic [7:0]  soft_symbols [LANES],
  input  logic        pack_valid,
  input  logic [1:0]  pack_slot,
  input  logic [1:0]  pack_position,

  // write slots: four lanes of one interleave slot each time
  input  logic        write_prepare,
  input  logic [3:0]  write_window,
  input  logic [2:0]  write_step,
  input  logic        write_half,

  // read slots: two output beats each time
  input  logic        read_prepare,
  input  logic [7:0]  read_beat,
  input  logic        read_half,

  input  logic        capture_valid,
  input  logic [1:0]  capture_rotation,
  input  logic        output_delay,

  output logic        out_valid,
  output logic [63:0] out_data
);

  // pack four symbols of one block into a word, then hold it for its write slot
  logic [31:0] hold_words [LANES][4];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pack_lane
    for (genvar slot = 0; slot < 4; slot++) begin : g_pack_slot
      logic [7:0] packed_symbols [3];
      logic       slot_valid;

      assign slot_valid = pack_valid && (pack_slot == 2'(slot));

      for (genvar position = 0; position < 3; position++) begin : g_position
        always_ff @(posedge pack_clk) begin
          if (slot_valid && pack_position == 2'(position)) begin
            packed_symbols[position] <= soft_symbols[lane];
          end
        end
      end

      always_ff @(posedge pack_clk) begin
        if (slot_valid && pack_position == 2'd3) begin
          hold_words[lane][slot] <= {soft_symbols[lane], packed_symbols[2], packed_symbols[1], packed_symbols[0]};
        end
      end
    end
  end

  // bank pins, registered: writes in odd cycles, reads in even cycles
  logic        bank_enable [4];
  logic        bank_write [4];
  logic [7:0]  bank_address [4];
  logic [31:0] bank_data [4];
  logic [31:0] bank_words [4];
  logic [1:0]  write_slot;
  logic        write_group;

  assign write_slot = write_step[2:1];
  assign write_group = write_step[0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0]  write_member;
    logic [2:0]  write_lane;
    logic        write_present;
    logic [4:0]  write_block;
    logic [31:0] read_word;

    // bank b takes word v of lane L where (v + L) mod 4 = b
    assign write_member = 2'(b) - write_window[1:0];
    assign write_lane = {write_group, write_member};
    assign write_present = int'(write_lane) < LANES;
    assign write_block = {write_lane, write_slot};

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else if (write_prepare) begin
        bank_enable[b] <= write_present;
        bank_write[b] <= write_present;
      end else begin
        bank_enable[b] <= read_prepare;
        bank_write[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_prepare) begin
        bank_address[b] <= {write_half, write_block, write_window[3:2]};
        bank_data[b] <= hold_words[write_lane][write_slot];
      end else begin
        bank_address[b] <= {read_half, read_beat[7:3], read_beat[2:1]};
      end
    end

    cpr_sram u_bank (
      .clk         (clk),
      .chip_enable (bank_enable[b]),
      .write_enable(bank_write[b]),
      .address     (bank_address[b]),
      .write_data  (bank_data[b]),
      .read_data   (read_word)
    );

    assign bank_words[b] = read_word;
  end

  // beat capture and the one-cycle delay of early halves
  logic [63:0] captured_beat;
  logic [63:0] delayed_beat;
  logic        captured_valid;
  logic        delayed_valid;
  logic        beat_valid_next;
  logic [63:0] beat_data_next;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      captured_beat <= {bank_words[capture_rotation + 2'd1], bank_words[capture_rotation]};
    end
    delayed_beat <= captured_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      captured_valid <= 1'b0;
      delayed_valid <= 1'b0;
    end else begin
      captured_valid <= capture_valid;
      // A beat already driven directly is not driven again when the next half is delayed.
      delayed_valid <= captured_valid && output_delay;
    end
  end

  assign beat_valid_next = !reset && (output_delay ? delayed_valid : captured_valid);
  assign beat_data_next = output_delay ? delayed_beat : captured_beat;

  always_ff @(posedge clk) begin
    out_valid <= beat_valid_next;
    out_data <= beat_valid_next ? beat_data_next : 64'd0;
  end

endmodule
