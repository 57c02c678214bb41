// Top level testbench
`timescale 1ns/1ps

module cpr_top_tb;
  import cpr_pkg::*;

  localparam int MAX_OPS = 4096;
  localparam int MAX_HALVES = 1024;
  localparam int MAX_DATA = 65536;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_REPORTS = 12;
  localparam int MAX_TRIBUTARY_HALVES = 256;
  localparam int TOP_LATENCY = 269;
  localparam real FAB_PERIOD_NS = 2.0;
  localparam int MIN_RESET_DSP = 12;
  localparam int MIN_RESET_FAB = 5;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEATS = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_RESET_DSP = 8'h03;
  localparam logic [7:0] OP_SYNC = 8'h04;
  localparam logic [7:0] OP_RESET_FAB_DSP = 8'h05;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h12;
  localparam logic [7:0] OP_WAIT_FAB = 8'h13;
  localparam logic [7:0] OP_RESET_FAB = 8'h14;
  localparam logic [7:0] OP_PULSE_DSP = 8'h15;
  localparam logic [7:0] OP_WAIT_DSP = 8'h16;

  localparam int RESP_EITHER = 2;
  localparam int SUM_PARTIAL = 1;
  localparam int SUM_FINAL = 2;
  localparam int WAIT_NONE = 0;
  localparam int WAIT_HELD = 1;
  localparam int BEFORE_WAIT = 0;
  localparam int BEFORE_IDLE = 1;
  localparam int BEFORE_BUSY = 2;
  localparam int PLACE_NONE = 0;
  localparam int PLACE_BEFORE_DSP = 1;
  localparam int PLACE_AFTER_DSP = 2;
  localparam int PLACE_BEFORE_FAB = 3;
  localparam int PLACE_AFTER_FAB = 4;

  localparam logic [11:0] STATUS_ADDRESS = 12'h004;

  // design under test
  logic          dsp_clk = 1'b0;
  logic          dsp_rst_n = 1'b0;
  logic          fab_clk = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic [7:0]    eq_valid = '0;
  logic [1023:0] eq_data = '0;
  logic [7:0]    fec_valid;
  logic [511:0]  fec_data;
  logic          ahb_sel = 1'b0;
  logic [11:0]   ahb_addr = '0;
  logic [1:0]    ahb_trans = '0;
  logic          ahb_write = 1'b0;
  logic [31:0]   ahb_wdata = '0;
  logic          other_wait = 1'b0;
  logic          ahb_ready;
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
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (3'b010),
    .ahb_burst    (3'b000),
    .ahb_prot     (4'b0011),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (9'h000),
    .scan_out     (scan_out)
  );

  // HREADY is the slave's own unless another slave's wait state is played
  assign ahb_ready = ahb_readyout & ~other_wait;

  // case files
  logic [31:0]  header [16];
  logic [135:0] dsp_ops [MAX_OPS];
  logic [135:0] fab_ops [MAX_OPS];
  logic [127:0] halves [MAX_HALVES];
  logic [63:0]  beats [MAX_DATA];

  string test;
  string folder;
  real   period_ns = 0.888;
  real   fab_phase_ns = 0.0;
  int    fab_phase_ps = 0;
  bit    four_state = 1'b0;
  int    half_count = 0;
  int    beat_count = 0;

  // run state
  int          dsp_edge = 0;
  bit          checking = 1'b0;
  int          errors = 0;
  int          dsp_arrived = 0;
  int          fab_arrived = 0;
  bit          dsp_done = 1'b0;
  bit          fab_done = 1'b0;
  int          dsp_hold = 0;
  bit          dsp_own = 1'b0;
  int          fab_hold = 0;
  bit          fab_own = 1'b0;
  int          forks_pending = 0;
  realtime     dsp_fall_time = -1000.0;
  int          progress = 0;
  logic [31:0] states [8];
  int          driven [8];
  int          driven_edge [8][MAX_BEATS];
  int          tributary_halves [8];
  int          tributary_half [8][MAX_TRIBUTARY_HALVES];
  int          position [8];
  int          half_start [8];
  longint      partial [8];
  int          figure_start = -1;
  int          figure_end = -1;
  int          figure_beats = 0;
  int          beats_out = 0;
  bit          fab_aligned = 1'b0;
  int          reads_okay = 0;
  int          reads_error = 0;
  int          writes_held = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    forever #(period_ns / 2.0) dsp_clk = ~dsp_clk;
  end

  // start fab_clk once the case has given its phase
  initial begin
    #0.001;
    #(fab_phase_ns);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge dsp_clk) dsp_edge <= dsp_edge + 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("MISMATCH %s", text);
  endfunction

  // samples, drawn as the case generator draws them
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [7:0] clamp8(input int value);
    if (value > 127) return 8'sd127;
    if (value < -128) return 8'h80;
    return value[7:0];
  endfunction

  task automatic draw_beat(input int t, input int amplitude, input int noise_bits,
                           output logic [127:0] beat);
    int noise_mask;
    int noise_i;
    int noise_q;
    int sample_i;
    int sample_q;
    logic [31:0] r;
    noise_mask = (1 << noise_bits) - 1;
    for (int i = 0; i < 8; i++) begin
      states[t] = xorshift(states[t]);
      r = states[t];
      noise_i = 0;
      noise_q = 0;
      if (noise_bits != 0) begin
        noise_i = int'((r >> 8) & noise_mask) - (noise_mask + 1) / 2;
        noise_q = int'((r >> 16) & noise_mask) - (noise_mask + 1) / 2;
      end
      sample_i = (r[1] ? -amplitude : amplitude) + noise_i;
      sample_q = (r[0] ? -amplitude : amplitude) + noise_q;
      beat[16 * i + 8 +: 8] = clamp8(sample_i);
      beat[16 * i +: 8] = clamp8(sample_q);
    end
  endtask

  // one eq_ edge of the DSP program
  task automatic dsp_step(input logic [7:0] mask, input int amplitude, input int noise_bits);
    logic [127:0] beat;
    if (dsp_hold > 0) begin
      dsp_rst_n = 1'b0;
      if (!dsp_own) dsp_fall_time = $realtime;
      dsp_own = 1'b1;
      dsp_hold--;
    end else if (dsp_own) begin
      dsp_rst_n = 1'b1;
      dsp_own = 1'b0;
    end
    if (fab_hold > 0) begin
      fab_rst_n = 1'b0;
      fab_own = 1'b1;
      fab_hold--;
    end else if (fab_own) begin
      fab_rst_n = 1'b1;
      fab_own = 1'b0;
    end
    for (int t = 0; t < 8; t++) begin
      if (mask[t]) begin
        if (driven[t] >= MAX_BEATS) begin
          $display("BENCH FAIL more than %0d beats on tributary %0d", MAX_BEATS, t);
          $finish;
        end
        draw_beat(t, amplitude, noise_bits, beat);
        eq_data[128 * t +: 128] = beat;
        driven_edge[t][driven[t]] = dsp_edge + 1;
        driven[t]++;
      end else begin
        eq_data[128 * t +: 128] = '0;
      end
    end
    eq_valid = mask;
    @(negedge dsp_clk);
  endtask

  task automatic run_dsp_program();
    logic [135:0] op;
    @(negedge dsp_clk);
    for (int index = 0; index < MAX_OPS; index++) begin
      op = dsp_ops[index];
      progress++;
      case (op[135:128])
        OP_BEATS: begin
          for (int i = 0; i < int'(op[95:64]); i++) begin
            dsp_step(op[103:96], int'(op[39:32]), int'(op[47:40]));
          end
        end
        OP_IDLE: begin
          for (int i = 0; i < int'(op[127:96]); i++) dsp_step(8'h00, 0, 0);
        end
        OP_RESET_DSP: begin
          dsp_hold = int'(op[127:96]);
        end
        OP_RESET_FAB_DSP: begin
          fab_hold = int'(op[127:96]);
        end
        OP_SYNC: begin
          eq_valid = '0;
          eq_data = '0;
          dsp_arrived = int'(op[127:96]);
          while (fab_arrived < dsp_arrived) @(negedge dsp_clk);
        end
        OP_END: begin
          eq_valid = '0;
          dsp_done = 1'b1;
          return;
        end
        default: begin
          $display("BENCH FAIL unknown DSP operation %h", op[135:128]);
          $finish;
        end
      endcase
    end
  endtask

  // AHB-Lite master: transfers of one group go back to back
  logic [135:0] group_ops [8];
  logic [31:0]  group_data [8];
  int           group_waits [8];
  bit           group_resp [8];

  function automatic logic [31:0] op_flags(input logic [135:0] op);
    return op[135:128] == OP_WRITE ? op[63:32] : op[31:0];
  endfunction

  task automatic ahb_run(input int count);
    int address_index;
    int data_index;
    int waits;
    int ignored_left;
    bit error_cycle;
    bit entered;
    bit presenting;
    bit ignored;
    bit check_idle;
    logic [31:0] flags;
    realtime start;
    int idle_cycles;
    address_index = 0;
    data_index = -1;
    waits = 0;
    ignored_left = -1;
    error_cycle = 1'b0;
    entered = 1'b0;
    check_idle = 1'b0;
    idle_cycles = 0;
    start = $realtime;
    if (!fab_aligned) @(negedge fab_clk);
    fab_aligned = 1'b0;
    while (address_index < count || data_index >= 0) begin
      // an address phase that the slave had to ignore leaves it idle
      if (check_idle && (!ahb_readyout || ahb_resp)) begin
        fail($sformatf("edge %0d: slave answered an ignored address phase of %h, readyout %b resp %b",
                       dsp_edge, ahb_addr, ahb_readyout, ahb_resp));
      end

      // drive for the coming edge
      if (entered) ahb_wdata = group_ops[data_index][95:64];
      presenting = address_index < count && !error_cycle;
      ignored = 1'b0;
      other_wait = 1'b0;
      if (presenting) begin
        flags = op_flags(group_ops[address_index]);
        if (ignored_left < 0) ignored_left = int'(flags[15:12]);
        ignored = ignored_left > 0;
        ahb_sel = 1'b1;
        ahb_addr = group_ops[address_index][107:96];
        ahb_write = group_ops[address_index][135:128] == OP_WRITE;
        ahb_trans = flags[18] ? 2'b11 : 2'b10;
        if (ignored) begin
          // Another slave's wait state is played only while this slave has no data phase.
          case (int'(flags[17:16]))
            BEFORE_IDLE: ahb_trans = 2'b00;
            BEFORE_BUSY: ahb_trans = 2'b01;
            default: other_wait = data_index < 0;
          endcase
        end
      end else begin
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
      end
      check_idle = ignored && data_index < 0;

      // outcome of the coming edge
      entered = 1'b0;
      if (data_index >= 0) begin
        if (ahb_readyout) begin
          if (four_state && group_ops[data_index][135:128] == OP_READ && ((^ahb_rdata) === 1'bx)) begin
            fail($sformatf("edge %0d: read of %h returned unknown data %h", dsp_edge,
                           group_ops[data_index][107:96], ahb_rdata));
          end
          group_data[data_index] = ahb_rdata;
          group_resp[data_index] = ahb_resp;
          group_waits[data_index] = waits;
          if (ahb_resp && !error_cycle) begin
            fail($sformatf("edge %0d: ERROR response of address %h took one cycle",
                           dsp_edge, group_ops[data_index][107:96]));
          end
          if (!ahb_resp && error_cycle) begin
            fail($sformatf("edge %0d: ERROR response of address %h ended OKAY",
                           dsp_edge, group_ops[data_index][107:96]));
          end
          data_index = -1;
          waits = 0;
          error_cycle = 1'b0;
          start = $realtime;
        end else begin
          waits++;
          error_cycle = ahb_resp;
          if (dsp_fall_time > start - 12.0 * FAB_PERIOD_NS && !ahb_resp
              && $realtime > (dsp_fall_time > start ? dsp_fall_time : start) + 8.0 * FAB_PERIOD_NS) begin
            fail($sformatf("edge %0d: read of %h still waits 8 fab_clk cycles into a DSP reset",
                           dsp_edge, group_ops[data_index][107:96]));
          end
          if (waits > 300) begin
            $display("BENCH FAIL AHB transfer to %h hangs", group_ops[data_index][107:96]);
            $finish;
          end
        end
      end
      if (ignored) begin
        ignored_left--;
      end else if (presenting && ahb_readyout) begin
        data_index = address_index;
        address_index++;
        entered = 1'b1;
        ignored_left = -1;
      end
      @(negedge fab_clk);
    end
    other_wait = 1'b0;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
  endtask

  task automatic check_transfer(input int index);
    logic [135:0] op;
    logic [31:0] address;
    logic [31:0] expect_value;
    logic [31:0] mask;
    logic [31:0] flags;
    int resp_mode;
    int sum_mode;
    int wait_mode;
    int t;
    string response;
    op = group_ops[index];
    address = op[127:96];
    expect_value = op[95:64];
    mask = op[63:32];
    flags = op[135:128] == OP_WRITE ? op[63:32] : op[31:0];
    resp_mode = int'(flags[1:0]);
    sum_mode = int'(flags[3:2]);
    wait_mode = int'(flags[6:5]);
    t = (int'(address) - 16) / 4;
    if (wait_mode == WAIT_NONE && group_waits[index] != 0) begin
      fail($sformatf("edge %0d: access to %h took %0d wait states, expected none",
                     dsp_edge, address, group_waits[index]));
    end
    if (wait_mode == WAIT_HELD && group_waits[index] == 0) begin
      fail($sformatf("edge %0d: write to %h was not held", dsp_edge, address));
    end
    if (op[135:128] == OP_WRITE) begin
      if (group_waits[index] != 0) writes_held++;
      if (group_resp[index]) fail($sformatf("edge %0d: write to %h ended ERROR", dsp_edge, address));
      return;
    end
    if (resp_mode != RESP_EITHER && group_resp[index] != resp_mode[0]) begin
      response = group_resp[index] ? "ERROR" : "OKAY";
      fail($sformatf("edge %0d: read of %h ended %s", dsp_edge, address, response));
      return;
    end
    if (group_resp[index]) begin
      reads_error++;
      return;
    end
    reads_okay++;
    if (sum_mode == SUM_PARTIAL) begin
      partial[t] = group_data[index];
      $display("partial count of tributary %0d: %0d", t, group_data[index]);
      return;
    end
    if (sum_mode == SUM_FINAL) begin
      if (partial[t] + group_data[index] != expect_value) begin
        fail($sformatf("edge %0d: counts of tributary %0d add up to %0d + %0d, expected %0d",
                       dsp_edge, t, partial[t], group_data[index], expect_value));
      end
      if (flags[8] && (partial[t] == 0 || group_data[index] == 0)) begin
        fail($sformatf("edge %0d: first read of tributary %0d did not split the count",
                       dsp_edge, t));
      end
      return;
    end
    if (flags[9] && group_data[index] == 0) return;
    if ((group_data[index] & mask) != (expect_value & mask)) begin
      fail($sformatf("edge %0d: read of %h returned %h, expected %h (mask %h)",
                     dsp_edge, address, group_data[index], expect_value, mask));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input bit at_once);
    if (!at_once) begin
      while (forks_pending > 0) @(negedge fab_clk);
      repeat (4) @(negedge fab_clk);
      fab_aligned = 1'b1;
    end
    for (int poll = 0; poll < 400; poll++) begin
      group_ops[0] = {OP_READ, 20'h0, STATUS_ADDRESS, 96'h0};
      ahb_run(1);
      if (!group_resp[0] && (group_data[0] & mask) == value) return;
    end
    $display("BENCH FAIL STATUS never reads %h under mask %h, last %h", value, mask, group_data[0]);
    $finish;
  endtask

  // resets started by the fabric program run beside it
  int pulse_delay = 0;
  int pulse_length = 0;
  int pulse_place = 0;
  bit pulse_go = 1'b0;
  int fab_reset_delay = 0;
  int fab_reset_cycles = 0;
  int fab_reset_place = 0;
  bit fab_reset_go = 1'b0;

  // Move a reset change from a falling edge of dsp_clk to 1 ps before or after
  // a rising edge of either clock. Zero-delay simulation has no setup window,
  // so the two sides of an edge stand for the two ways a synchronizer resolves.
  task automatic place_change(input int place);
    case (place)
      PLACE_BEFORE_DSP: #(period_ns / 2.0 - 0.001);
      PLACE_AFTER_DSP: begin
        @(posedge dsp_clk);
        #0.001;
      end
      PLACE_BEFORE_FAB: begin
        @(posedge fab_clk);
        #(FAB_PERIOD_NS - 0.001);
      end
      PLACE_AFTER_FAB: begin
        @(posedge fab_clk);
        #0.001;
      end
      default: ;
    endcase
  endtask

  // hold a placed reset for whole periods of the clock it is placed on
  task automatic hold_placed(input int place, input int dsp_periods, input int fab_periods);
    if (place == PLACE_BEFORE_FAB || place == PLACE_AFTER_FAB) begin
      #(fab_periods * FAB_PERIOD_NS);
    end else begin
      #(dsp_periods * period_ns);
    end
  endtask

  initial begin
    forever begin
      @(negedge dsp_clk);
      if (pulse_go) begin
        pulse_go = 1'b0;
        repeat (pulse_delay) @(negedge dsp_clk);
        place_change(pulse_place);
        dsp_rst_n = 1'b0;
        dsp_fall_time = $realtime;
        if (pulse_place == PLACE_NONE) begin
          repeat (pulse_length) @(negedge dsp_clk);
        end else begin
          hold_placed(pulse_place, pulse_length, MIN_RESET_FAB);
        end
        dsp_rst_n = 1'b1;
        forks_pending--;
      end
    end
  end

  // A forked fabric reset is timed in ns, because it starts between fab_clk edges.
  initial begin
    forever begin
      @(negedge dsp_clk);
      if (fab_reset_go) begin
        fab_reset_go = 1'b0;
        repeat (fab_reset_delay) @(negedge dsp_clk);
        place_change(fab_reset_place);
        fab_rst_n = 1'b0;
        if (fab_reset_place == PLACE_NONE) begin
          #(fab_reset_cycles * FAB_PERIOD_NS);
        end else begin
          hold_placed(fab_reset_place, MIN_RESET_DSP, fab_reset_cycles);
        end
        fab_rst_n = 1'b1;
        forks_pending--;
      end
    end
  end

  task automatic run_fab_program();
    logic [135:0] op;
    int count;
    int index;
    @(negedge fab_clk);
    fab_aligned = 1'b1;
    index = 0;
    while (index < MAX_OPS) begin
      op = fab_ops[index];
      progress++;
      case (op[135:128])
        OP_WRITE, OP_READ: begin
          count = 0;
          while (1) begin
            group_ops[count] = fab_ops[index + count];
            count++;
            if (!((fab_ops[index + count - 1][135:128] == OP_WRITE && fab_ops[index + count - 1][36])
                  || (fab_ops[index + count - 1][135:128] == OP_READ && fab_ops[index + count - 1][4]))) break;
          end
          ahb_run(count);
          for (int i = 0; i < count; i++) check_transfer(i);
          index += count;
        end
        OP_WAIT_STATUS: begin
          wait_status(op[127:96], op[95:64], op[32]);
          index++;
        end
        OP_WAIT_FAB: begin
          repeat (int'(op[127:96])) @(negedge fab_clk);
          fab_aligned = 1'b1;
          index++;
        end
        OP_WAIT_DSP: begin
          repeat (int'(op[127:96])) @(negedge dsp_clk);
          fab_aligned = 1'b0;
          index++;
        end
        OP_RESET_FAB: begin
          if (op[64]) begin
            forks_pending++;
            fab_reset_delay = int'(op[63:32]);
            fab_reset_cycles = int'(op[127:96]);
            fab_reset_place = int'(op[31:0]);
            fab_reset_go = 1'b1;
          end else begin
            if (!fab_aligned) @(negedge fab_clk);
            fab_rst_n = 1'b0;
            repeat (int'(op[127:96])) @(negedge fab_clk);
            fab_rst_n = 1'b1;
            fab_aligned = 1'b1;
          end
          index++;
        end
        OP_PULSE_DSP: begin
          forks_pending++;
          pulse_delay = int'(op[127:96]);
          pulse_length = int'(op[95:64]);
          pulse_place = int'(op[63:32]);
          pulse_go = 1'b1;
          index++;
        end
        OP_SYNC: begin
          fab_arrived = int'(op[127:96]);
          while (dsp_arrived < fab_arrived) @(negedge fab_clk);
          fab_aligned = 1'b1;
          if (fab_arrived % 16 == 0) begin
            $display("sync %0d at edge %0d: %0d beats out, %0d mismatches",
                     fab_arrived, dsp_edge, beats_out, errors);
          end
          index++;
        end
        OP_END: begin
          fab_done = 1'b1;
          return;
        end
        default: begin
          $display("BENCH FAIL unknown fabric operation %h", op[135:128]);
          $finish;
        end
      endcase
    end
  endtask

  initial begin
    wait (checking);
    run_dsp_program();
  end

  initial begin
    wait (checking);
    run_fab_program();
  end

  // fec_ checker, edge by edge
  always @(negedge dsp_clk) begin
    if (checking) check_outputs();
  end

  always @(negedge fab_clk) begin
    if (checking && four_state && ((^{ahb_readyout, ahb_resp}) === 1'bx)) begin
      fail($sformatf("edge %0d: AHB outputs unknown, readyout %b resp %b", dsp_edge,
                     ahb_readyout, ahb_resp));
    end
  end

  task automatic check_outputs();
    int record;
    int start = -1;
    int length;
    int offset;
    bit want_valid;
    logic [63:0] want_data;
    logic [63:0] seen;
    string note;
    if (four_state && ((^{fec_valid, fec_data}) === 1'bx)) begin
      fail($sformatf("edge %0d: fec_ unknown, valid %b", dsp_edge, fec_valid));
      return;
    end
    if (header[10] != 0 && fec_valid != 8'h00 && fec_valid != 8'hff) begin
      fail($sformatf("edge %0d: tributaries out of step, fec_valid %b", dsp_edge, fec_valid));
    end
    for (int t = 0; t < 8; t++) begin
      want_valid = 1'b0;
      want_data = '0;
      while (position[t] < tributary_halves[t]) begin
        record = tributary_half[t][position[t]];
        if (driven[t] <= int'(halves[record][95:64])) break;
        start = driven_edge[t][halves[record][95:64]] + TOP_LATENCY;
        offset = int'(halves[record][63:32]);
        length = int'(halves[record][31:0]);
        if (dsp_edge >= start + length) begin
          position[t]++;
          continue;
        end
        if (dsp_edge >= start) begin
          want_valid = 1'b1;
          want_data = beats[offset + dsp_edge - start];
          if (t == 0 && position[t] == int'(header[8])) figure_start = start;
          if (t == 0 && position[t] == int'(header[9])) figure_end = start;
        end
        break;
      end
      seen = fec_data[64 * t +: 64];
      if (fec_valid[t]) beats_out++;
      if (t == 0 && fec_valid[0] && figure_start >= 0 && figure_end < 0) figure_beats++;
      if (!fec_valid[t] && seen != '0) begin
        fail($sformatf("edge %0d: tributary %0d fec_data %h while fec_valid is low",
                       dsp_edge, t, seen));
      end
      if (fec_valid[t] !== want_valid || (want_valid && seen !== want_data)) begin
        note = "";
        if (want_valid && dsp_edge == start) note = " (first beat of a half, latency 269)";
        fail($sformatf("edge %0d: tributary %0d expected valid %b data %h, seen valid %b data %h%s",
                       dsp_edge, t, want_valid, want_data, fec_valid[t], seen, note));
      end
    end
  endtask

  // run
  initial begin
    for (int i = 0; i < 16; i++) header[i] = 32'hffff_ffff;
    for (int i = 0; i < MAX_OPS; i++) begin
      dsp_ops[i] = {8'hff, 128'h0};
      fab_ops[i] = {8'hff, 128'h0};
    end
    for (int t = 0; t < 8; t++) begin
      driven[t] = 0;
      tributary_halves[t] = 0;
      position[t] = 0;
      partial[t] = 0;
    end
    four_state = $test$plusargs("four_state");
    if (!$value$plusargs("test=%s", test)) test = "workload";
    folder = {"tests/cases/top/", test};
    $readmemh({folder, "/run.hex"}, header);
    if (header[13] == 32'hffff_ffff) begin
      $display("BENCH FAIL cannot read %s/run.hex", folder);
      $finish;
    end
    $readmemh({folder, "/dsp.hex"}, dsp_ops);
    $readmemh({folder, "/fab.hex"}, fab_ops);
    half_count = header[11];
    beat_count = header[12];
    if (half_count > MAX_HALVES || beat_count > MAX_DATA) begin
      $display("BENCH FAIL %s is larger than the bench", folder);
      $finish;
    end
    if (half_count > 0) $readmemh({folder, "/halves.hex"}, halves, 0, half_count - 1);
    if (beat_count > 0) $readmemh({folder, "/data.hex"}, beats, 0, beat_count - 1);
    for (int i = 0; i < half_count; i++) begin
      if (tributary_halves[halves[i][103:96]] >= MAX_TRIBUTARY_HALVES) begin
        $display("BENCH FAIL %s has more halves on one tributary than the bench", folder);
        $finish;
      end
      tributary_half[halves[i][103:96]][tributary_halves[halves[i][103:96]]] = i;
      tributary_halves[halves[i][103:96]]++;
    end
    for (int t = 0; t < 8; t++) states[t] = header[t];
    if (!$value$plusargs("fab_phase_ps=%d", fab_phase_ps)) fab_phase_ps = header[13];
    fab_phase_ns = fab_phase_ps / 1000.0;
    $display("run %s: %0d halves expected, dsp_clk %0.3f ns, fab_clk %0.1f ns",
             test, half_count, period_ns, FAB_PERIOD_NS);
    $display("FIGURE lanes %0d", LANES);

    // both resets at once for longer than the minimum
    repeat (24) @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;
    wait (dsp_done && fab_done);

    repeat (8) @(negedge dsp_clk);
    for (int t = 0; t < 8; t++) begin
      if (position[t] < tributary_halves[t]) begin
        fail($sformatf("tributary %0d: %0d of %0d halves left unseen", t,
                       tributary_halves[t] - position[t], tributary_halves[t]));
      end
    end
    $display("%0d DSP edges, %0d fec_ beats, reads %0d OKAY and %0d ERROR, %0d writes held",
             dsp_edge, beats_out, reads_okay, reads_error, writes_held);
    if (figure_start >= 0 && figure_end > figure_start) begin
      $display("FIGURE symbols_per_cycle %0.3f",
               real'(8 * figure_beats) / real'(figure_end - figure_start));
    end
    if (errors != 0) $display("BENCH FAIL %0d mismatches", errors);
    else $display("BENCH PASS");
    $finish;
  end

  // watchdog: some operation must start every 20,000 edges
  initial begin
    int last;
    last = -1;
    forever begin
      repeat (20000) @(posedge dsp_clk);
      if (progress == last) begin
        $display("BENCH FAIL watchdog at edge %0d", dsp_edge);
        $finish;
      end
      last = progress;
    end
  end

endmodule
