// AHB-Lite register slave
module cpr_ahb_regs (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        dsp_active,
  input  logic        scan_en,

  input  logic        ahb_sel,
  // Byte lanes, SEQ against NONSEQ and the reserved data bits make no difference here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic [31:0] ahb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_write,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  input  logic [7:0]  overflow,

  output logic        config_write,
  output logic [7:0]  config_clear,
  output logic [4:0]  control_forget_q,
  output logic [2:0]  control_soft_shift_q,
  output logic [2:0]  control_threshold_q,
  input  logic        config_busy,

  output logic        count_read,
  output logic [2:0]  count_select_q,
  input  logic        count_done,
  input  logic [31:0] count_data
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_COUNT,
    PHASE_COUNT_DONE,
    PHASE_ERROR,
    PHASE_ERROR_LAST
  } phase_t;

  typedef enum logic [1:0] {
    READ_CONTROL,
    READ_STATUS,
    READ_COUNT,
    READ_ZERO
  } read_t;

  phase_t      phase_q;
  phase_t      phase_next;
  read_t       read_q;
  read_t       read_next;
  logic        write_status_q;
  logic        address_valid;
  logic        is_control;
  logic        is_status;
  logic        is_count;
  logic        write_done;
  logic        control_load;
  logic        control_clk;
  logic [7:0]  overflow_sync;
  logic [31:0] control_word;
  logic [31:0] status_word;

  // decode the address phase
  assign address_valid = ahb_sel & ahb_trans[1] & ahb_ready;
  assign is_control = ahb_addr[11:2] == 10'd0;
  assign is_status = ahb_addr[11:2] == 10'd1;
  assign is_count = (ahb_addr[11:6] == 6'd0) & (ahb_addr[5:4] == 2'b01 | ahb_addr[5:4] == 2'b10);

  // hold a configuration write while a transfer is in flight
  always_comb begin
    case (phase_q)
      PHASE_WRITE: ahb_readyout = ~config_busy;
      PHASE_COUNT: ahb_readyout = 1'b0;
      PHASE_ERROR: ahb_readyout = 1'b0;
      default: ahb_readyout = 1'b1;
    endcase
  end

  assign ahb_resp = (phase_q == PHASE_ERROR) | (phase_q == PHASE_ERROR_LAST);

  // choose the next data phase
  always_comb begin
    phase_next = PHASE_IDLE;
    read_next = READ_ZERO;
    if (phase_q == PHASE_COUNT) begin
      if (!dsp_active) begin
        phase_next = PHASE_ERROR;
      end else if (count_done) begin
        phase_next = PHASE_COUNT_DONE;
      end else begin
        phase_next = PHASE_COUNT;
      end
    end else if (phase_q == PHASE_ERROR) begin
      phase_next = PHASE_ERROR_LAST;
    end else if (!ahb_readyout) begin
      phase_next = phase_q;
    end else if (address_valid && ahb_write) begin
      if (is_control || is_status) begin
        phase_next = PHASE_WRITE;
      end
    end else if (address_valid) begin
      if (is_control) begin
        read_next = READ_CONTROL;
      end else if (is_status) begin
        read_next = READ_STATUS;
      end else if (is_count) begin
        read_next = READ_COUNT;
        if (dsp_active) begin
          phase_next = PHASE_COUNT;
        end else begin
          phase_next = PHASE_ERROR;
        end
      end
    end
  end

  // take the address phase as the data phase ends
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      phase_q <= PHASE_IDLE;
      read_q <= READ_ZERO;
      write_status_q <= 1'b0;
      count_select_q <= '0;
    end else begin
      phase_q <= phase_next;
      if (ahb_readyout) begin
        read_q <= read_next;
        write_status_q <= is_status;
        if (address_valid && is_count) begin
          count_select_q <= {ahb_addr[5], ahb_addr[3:2]};
        end
      end
    end
  end

  assign count_read = phase_q == PHASE_COUNT;

  // complete a configuration write
  assign write_done = (phase_q == PHASE_WRITE) & ~config_busy;
  assign config_write = write_done;
  assign config_clear = write_status_q ? ahb_wdata[7:0] : 8'd0;

  // CONTROL register
  assign control_load = (write_done & ~write_status_q) | ~fab_rst_n;

  cpr_clock_gate u_control_gate (
    .clk         (fab_clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!fab_rst_n) begin
      control_forget_q <= 5'd24;
      control_soft_shift_q <= 3'd0;
      control_threshold_q <= 3'd2;
    end else begin
      control_forget_q <= ahb_wdata[4:0];
      control_soft_shift_q <= ahb_wdata[10:8];
      control_threshold_q <= ahb_wdata[18:16];
    end
  end

  // STATUS register
  cpr_sync #(
    .WIDTH (8)
  ) u_overflow_sync (
    .clk (fab_clk),
    .d   (overflow),
    .q   (overflow_sync)
  );

  assign control_word = {13'd0, control_threshold_q, 5'd0, control_soft_shift_q, 3'd0, control_forget_q};
  assign status_word = {22'd0, config_busy, dsp_active, overflow_sync};

  // read data
  always_comb begin
    case (read_q)
      READ_CONTROL: ahb_rdata = control_word;
      READ_STATUS: ahb_rdata = status_word;
      READ_COUNT: ahb_rdata = count_data;
      default: ahb_rdata = '0;
    endcase
  end

endmodule
