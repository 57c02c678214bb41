ECO 1 RTL change: CONTROL[31:24] fec_disable, its transfer and DSP copies, and the
output stations gated to zero while their tributary is disabled.

--- a/rtl/cpr_ahb_regs.sv
+++ b/rtl/cpr_ahb_regs.sv
@@ -25,6 +25,7 @@
   output logic [4:0]  control_forget_q,
   output logic [2:0]  control_soft_shift_q,
   output logic [2:0]  control_threshold_q,
+  output logic [7:0]  control_fec_disable_q,
   input  logic        config_busy,
 
   output logic        count_read,
@@ -160,10 +161,12 @@
       control_forget_q <= 5'd24;
       control_soft_shift_q <= 3'd0;
       control_threshold_q <= 3'd2;
+      control_fec_disable_q <= '0;
     end else begin
       control_forget_q <= ahb_wdata[4:0];
       control_soft_shift_q <= ahb_wdata[10:8];
       control_threshold_q <= ahb_wdata[18:16];
+      control_fec_disable_q <= ahb_wdata[31:24];
     end
   end
 
@@ -176,7 +179,7 @@
     .q   (overflow_sync)
   );
 
-  assign control_word = {13'd0, control_threshold_q, 5'd0, control_soft_shift_q, 3'd0, control_forget_q};
+  assign control_word = {control_fec_disable_q, 5'd0, control_threshold_q, 5'd0, control_soft_shift_q, 3'd0, control_forget_q};
   assign status_word = {22'd0, config_busy, dsp_active, overflow_sync};
 
   // read data
--- a/rtl/cpr_config_cdc.sv
+++ b/rtl/cpr_config_cdc.sv
@@ -9,14 +9,17 @@
   input  logic [4:0] control_forget,
   input  logic [2:0] control_soft_shift,
   input  logic [2:0] control_threshold,
+  input  logic [7:0] control_fec_disable,
   output logic       busy,
 
   input  logic       dsp_clk,
   input  logic       dsp_link_rst_n,
+  input  logic       dsp_fab_rst_n,
   output logic [4:0] forget_q,
   output logic [2:0] soft_shift_q,
   output logic [2:0] threshold_q,
-  output logic [7:0] overflow_clear_q
+  output logic [7:0] overflow_clear_q,
+  output logic [7:0] fec_disable_q
 );
 
   logic       pending_q;
@@ -29,6 +32,7 @@
   logic [2:0] transfer_soft_shift_q;
   logic [2:0] transfer_threshold_q;
   logic [7:0] transfer_clear_q;
+  logic [7:0] transfer_fec_disable_q;
 
   logic       request_sync;
   logic       acknowledge_q;
@@ -71,6 +75,7 @@
     transfer_soft_shift_q <= control_soft_shift;
     transfer_threshold_q <= control_threshold;
     transfer_clear_q <= clear_pending_q;
+    transfer_fec_disable_q <= control_fec_disable;
   end
 
   cpr_sync u_acknowledge_sync (
@@ -118,6 +123,16 @@
     end
   end
 
+  // Clear the output disables on the fabric reset alone, so that a disabled
+  // tributary stays off while the DSP domain is in reset.
+  always_ff @(posedge dsp_clk) begin
+    if (!dsp_fab_rst_n) begin
+      fec_disable_q <= '0;
+    end else if (capture) begin
+      fec_disable_q <= transfer_fec_disable_q;
+    end
+  end
+
   // pulse the overflow clears for one cycle
   always_ff @(posedge dsp_clk) begin
     if (!dsp_link_rst_n) begin
--- a/rtl/cpr_station_out.sv
+++ b/rtl/cpr_station_out.sv
@@ -5,16 +5,24 @@
   input  logic        out_valid,
   input  logic [63:0] out_data,
   input  logic        out_overflow,
+  input  logic        fec_disable,
 
   output logic        valid_q,
   output logic [63:0] data_q,
   output logic        overflow_q
 );
 
-  // register the partition outputs beside its pins
+  logic fec_disable_q;
+
+  // copy the tributary's disable bit beside the station
+  always_ff @(posedge dsp_clk) begin
+    fec_disable_q <= fec_disable;
+  end
+
+  // register the partition outputs beside its pins, or zero while disabled
   always_ff @(posedge dsp_clk) begin
-    valid_q <= out_valid;
-    data_q <= out_data;
+    valid_q <= out_valid & ~fec_disable_q;
+    data_q <= out_data & {64{~fec_disable_q}};
     overflow_q <= out_overflow;
   end
 
--- a/rtl/cpr_top.sv
+++ b/rtl/cpr_top.sv
@@ -48,6 +48,7 @@
   logic [2:0]                        config_soft_shift;
   logic [2:0]                        config_threshold;
   logic [7:0]                        config_overflow_clear;
+  logic [7:0]                        config_fec_disable;
   logic                              spine_rst_n_q;
   logic [4:0]                        spine_forget_q;
   logic [2:0]                        spine_soft_shift_q;
@@ -76,6 +77,7 @@
   logic [4:0]                        control_forget;
   logic [2:0]                        control_soft_shift;
   logic [2:0]                        control_threshold;
+  logic [7:0]                        control_fec_disable;
   logic                              config_busy;
   logic                              count_read;
   logic [2:0]                        count_select;
@@ -155,6 +157,7 @@
       .out_valid    (out_valid[t]),
       .out_data     (out_data[t]),
       .out_overflow (out_overflow[t]),
+      .fec_disable  (config_fec_disable[t]),
       .valid_q      (station_valid[t]),
       .data_q       (station_data[t]),
       .overflow_q   (station_overflow[t])
@@ -345,6 +348,7 @@
     .control_forget_q     (control_forget),
     .control_soft_shift_q (control_soft_shift),
     .control_threshold_q  (control_threshold),
+    .control_fec_disable_q (control_fec_disable),
     .config_busy          (config_busy),
     .count_read           (count_read),
     .count_select_q       (count_select),
@@ -362,13 +366,16 @@
     .control_forget     (control_forget),
     .control_soft_shift (control_soft_shift),
     .control_threshold  (control_threshold),
+    .control_fec_disable (control_fec_disable),
     .busy               (config_busy),
     .dsp_clk            (dsp_clk),
     .dsp_link_rst_n     (dsp_link_rst_n),
+    .dsp_fab_rst_n      (fab_reset_dsp_n),
     .forget_q           (config_forget),
     .soft_shift_q       (config_soft_shift),
     .threshold_q        (config_threshold),
-    .overflow_clear_q   (config_overflow_clear)
+    .overflow_clear_q   (config_overflow_clear),
+    .fec_disable_q      (config_fec_disable)
   );
 
   cpr_snapshot_cdc u_snapshot_cdc (
