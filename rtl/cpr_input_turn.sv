// Input corner turn
module cpr_input_turn
  import cpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  even_cycle,

  // accepted beats
  input  logic                  beat_valid,
  input  logic [7:0]            beat_index,
  input  logic [127:0]          beat_data,
  input  logic                  write_half,

  // read side, started at the half swap
  input  logic                  read_start,
  input  logic                  read_half,

  output logic [31:0]           lane_word [LANES],
  output logic                  buffer_load,
  output logic [1:0]            buffer_slot,
  output logic [4*SAMPLE_W-1:0] lane_seeds [LANES]
);

  // pair staging and write words
  logic [127:0] first_beat;
  logic [255:0] pair_data;
  logic [2:0]   write_lane;
  logic [31:0]  write_words [8];
  logic [7:0]   write_address;
  logic         write_pending;
  logic         second_beat;

  assign second_beat = beat_valid && beat_index[0];
  assign pair_data = {beat_data, first_beat};
  assign write_lane = beat_index[7:5];

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_index[0]) begin
      first_beat <= beat_data;
    end
  end

  // rotate the pair's eight words so that word m lands in bank (L + m) mod 8
  always_ff @(posedge clk) begin
    if (second_beat) begin
      for (int b = 0; b < 8; b++) begin
        write_words[b] <= pair_data[32*((b - int'(write_lane)) & 7) +: 32];
      end
      write_address <= {write_half, write_lane, beat_index[4:3], beat_index[2:1]};
    end
  end

  // a pair completed in an even cycle waits for the next write slot
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= second_beat && even_cycle;
    end
  end

  // seed registers and the block-0 carry
  logic [SAMPLE_W-1:0] seed_words [BLOCKS];
  logic [SAMPLE_W-1:0] carry_seed;
  logic                block_end;
  logic [4:0]          block_index;

  assign block_end = second_beat && (beat_index[2:0] == 3'd7);
  assign block_index = beat_index[7:3];

  always_ff @(posedge clk) begin
    if (block_end) begin
      if (int'(block_index) == BLOCKS - 1) begin
        seed_words[0] <= carry_seed;
      end else begin
        seed_words[block_index + 5'd1] <= beat_data[127:112];
      end
    end
  end

  // the carry is cleared by reset so that the first half starts from a zero seed
  always_ff @(posedge clk) begin
    if (reset) begin
      carry_seed <= '0;
    end else if (block_end && int'(block_index) == BLOCKS - 1) begin
      carry_seed <= beat_data[127:112];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_seeds
    assign lane_seeds[lane] = {seed_words[4*lane+3], seed_words[4*lane+2], seed_words[4*lane+1], seed_words[4*lane]};
  end

  // read slot counter
  logic       read_active;
  logic [7:0] read_count;
  logic       read_half_held;
  logic       read_prepare;
  logic [6:0] read_slot;
  logic       read_half_now;

  assign read_prepare = read_start || (read_active && !read_count[0]);
  assign read_slot = read_start ? 7'd0 : read_count[7:1];
  assign read_half_now = read_start ? read_half : read_half_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_count <= '0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_count <= 8'd1;
    end else if (read_active) begin
      read_active <= read_count != 8'd255;
      read_count <= read_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_half_held <= read_half;
    end
  end

  // bank pins, registered: writes in even cycles, reads in odd cycles
  logic       bank_enable [8];
  logic       bank_write;
  logic       write_next;
  logic [7:0] write_address_next;
  logic [31:0] bank_words [8];

  assign write_next = second_beat || write_pending;
  assign write_address_next = second_beat ? {write_half, write_lane, beat_index[4:3], beat_index[2:1]} : write_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= 1'b0;
    end else begin
      bank_write <= !even_cycle && write_next;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0] read_lane;
    logic [7:0] address;
    logic [31:0] read_word;

    assign read_lane = 3'(b) - read_slot[4:2];

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[b] <= 1'b0;
      end else if (!even_cycle) begin
        bank_enable[b] <= write_next;
      end else begin
        bank_enable[b] <= read_prepare && (int'(read_lane) < LANES);
      end
    end

    // Each bank has its own address register beside its pin channel; synthesis
    // keeps the copies (flow/common/synth.tcl, KEEP_REGISTERS).
    always_ff @(posedge clk) begin
      if (!even_cycle) begin
        address <= write_address_next;
      end else begin
        address <= {read_half_now, read_lane, read_slot[1:0], read_slot[6:5]};
      end
    end

    cpr_sram u_bank (
      .clk         (clk),
      .chip_enable (bank_enable[b]),
      .write_enable(bank_write),
      .address     (address),
      .write_data  (write_words[b]),
      .read_data   (read_word)
    );

    assign bank_words[b] = read_word;
  end

  // rotator: lane L takes bank (L + r) mod 8 of slot s, r = (s / 4) mod 8
  logic        read_issued;
  logic        read_returned;
  logic [6:0]  slot_issued;
  logic [6:0]  slot_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= read_prepare;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    slot_issued <= read_slot;
    slot_returned <= slot_issued;
  end

  assign buffer_load = read_returned;
  assign buffer_slot = slot_returned[1:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rotate
    assign lane_word[lane] = bank_words[3'(lane) + slot_returned[4:2]];
  end

endmodule
