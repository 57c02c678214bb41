// Low-confidence counter
module cpr_lowconf (
  input  logic        dsp_clk,
  input  logic        rst_n,

  input  logic [2:0]  threshold,
  input  logic        fec_valid,
  input  logic [63:0] fec_data,

  input  logic        clear,
  output logic [31:0] count_q
);

  logic [2:0]  threshold_local;
  logic        rst_local_n;
  logic        low_valid_q;
  logic [15:0] low_q;
  logic [4:0]  low_bits;
  logic [4:0]  increment_q;
  logic [32:0] sum;

  // The magnitude of -8 wraps to 4'b1000, which reads as 8 and is never low.
  function automatic logic is_low(input logic signed [3:0] soft_bit, input logic [2:0] limit);
    logic [3:0] magnitude;
    magnitude = (soft_bit < 0) ? -soft_bit : soft_bit;
    return magnitude <= {1'b0, limit};
  endfunction

  // Take a local copy of the threshold and the reset, because one register at the east end cannot reach all eight counters in a cycle.
  always_ff @(posedge dsp_clk) begin
    threshold_local <= threshold;
    rst_local_n <= rst_n;
  end

  // Register each soft bit's low flag beside the east alignment registers,
  // because the sum of sixteen flags does not reach a counter that far away
  // in one cycle. The count then lags the beat by one more cycle.
  always_ff @(posedge dsp_clk) begin
    low_valid_q <= fec_valid;
    for (int i = 0; i < 16; i++) begin
      low_q[i] <= is_low(fec_data[4*i +: 4], threshold_local);
    end
  end

  // count the soft bits at or below the threshold
  always_comb begin
    low_bits = '0;
    for (int i = 0; i < 16; i++) begin
      low_bits = low_bits + {4'd0, low_q[i]};
    end
  end

  // register the increment of each valid beat
  always_ff @(posedge dsp_clk) begin
    if (!rst_local_n) begin
      increment_q <= '0;
    end else if (low_valid_q) begin
      increment_q <= low_bits;
    end else begin
      increment_q <= '0;
    end
  end

  // add and saturate at all ones
  assign sum = {1'b0, count_q} + {28'd0, increment_q};

  // A read clears the count in the cycle of its snapshot, and this cycle's increment starts the new count.
  always_ff @(posedge dsp_clk) begin
    if (!rst_local_n) begin
      count_q <= '0;
    end else if (clear) begin
      count_q <= {27'd0, increment_q};
    end else if (sum[32]) begin
      count_q <= '1;
    end else begin
      count_q <= sum[31:0];
    end
  end

endmodule
