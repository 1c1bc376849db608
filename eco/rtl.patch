diff --git a/rtl/ofdr_core.sv b/rtl/ofdr_core.sv
index 08976de..9f5a156 100644
--- a/rtl/ofdr_core.sv
+++ b/rtl/ofdr_core.sv
@@ -640,6 +640,8 @@ module ofdr_core #(
     .y_ok        (y_ok_a),
     .y_first     (y_first_a),
     .y_tag       (y_tag_a),
+    .m_first     (step_m_first),
+    .m_tag       (step_m_tag),
     .chan_b_0    (chan_b_0),
     .chan_b_1    (chan_b_1),
     .obuf_a_men  (obuf_a_men),
diff --git a/rtl/out_framer.sv b/rtl/out_framer.sv
index 5f3d860..681b40d 100644
--- a/rtl/out_framer.sv
+++ b/rtl/out_framer.sv
@@ -9,6 +9,8 @@ module out_framer (
   input  logic        y_ok,
   input  logic        y_first,
   input  logic        y_tag,
+  input  logic        m_first,
+  input  logic        m_tag,
   input  logic        chan_b_0,
   input  logic        chan_b_1,
   output logic        obuf_a_men,
@@ -30,6 +32,8 @@ module out_framer (
   localparam int FRAMES = 9;
 
   logic        chan_b_on;
+  logic        chan_b_sweep_0;
+  logic        chan_b_sweep_1;
   logic        chan_b_next;
   logic        sweep_starts;
   logic        chan_b_pair;
@@ -58,9 +62,29 @@ module out_framer (
   logic        frame_push;
   logic        frame_hit;
 
+  // Channel B setting of each tag at the sweep's sample 0
+  // The entry is copied when sample 0 reaches the generator, as the generator
+  // takes its grid. The entry itself can be rewritten for the sweep after next
+  // before a late first instant reaches the framer.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      chan_b_sweep_0 <= 1'b0;
+    end else if (m_first & ~m_tag) begin
+      chan_b_sweep_0 <= chan_b_0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      chan_b_sweep_1 <= 1'b0;
+    end else if (m_first & m_tag) begin
+      chan_b_sweep_1 <= chan_b_1;
+    end
+  end
+
   // Channel B setting of the arriving sweep
   assign sweep_starts = y_ok & y_first;
-  assign chan_b_next = y_tag ? chan_b_1 : chan_b_0;
+  assign chan_b_next = y_tag ? chan_b_sweep_1 : chan_b_sweep_0;
   assign chan_b_pair = sweep_starts ? chan_b_next : chan_b_on;
 
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index c07ef8d..048042e 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -50,7 +50,7 @@ module reg_file (
   localparam logic [6:0] ADDR_BANK_INFO = 7'h0A;
   localparam logic [6:0] ADDR_BIST_RESULT = 7'h0B;
   localparam logic [6:0] ADDR_SWEEP_COUNT = 7'h0C;
-  localparam logic [31:0] CHIP_ID = 32'h0FD2_0001;
+  localparam logic [31:0] CHIP_ID = 32'h0FD2_0002;
 
   // Edges after the last of these see spi_rd_ack too late for the SPI frame.
   localparam logic [3:0] BANK_WAIT_LAST = 4'd11;
@@ -69,10 +69,12 @@ module reg_file (
   logic        ctrl_write;
   logic        status_write;
   logic        bist_request;
-  logic [5:0]  status;
-  logic [5:0]  status_set;
-  logic [5:0]  status_clear;
-  logic [5:0]  irq_mask;
+  logic [6:0]  status;
+  logic [6:0]  status_set;
+  logic [6:0]  status_clear;
+  logic [6:0]  irq_mask;
+  logic        active_last;
+  logic        drain_end;
   logic        irq_phase;
   logic [9:0]  bank_addr;
   logic [6:0]  bist_result_held;
@@ -145,8 +147,8 @@ module reg_file (
     case (req_addr)
       ADDR_ID:          read_value = CHIP_ID;
       ADDR_CTRL:        read_value = {28'd0, reg_chan_b_en, bank_hold, 1'b0, soft_reset};
-      ADDR_STATUS:      read_value = {22'd0, bist_busy, active, 2'd0, status};
-      ADDR_IRQ_MASK:    read_value = {26'd0, irq_mask};
+      ADDR_STATUS:      read_value = {22'd0, bist_busy, active, 1'd0, status};
+      ADDR_IRQ_MASK:    read_value = {25'd0, irq_mask};
       ADDR_WINDOW:      read_value = {24'd0, reg_window};
       ADDR_GAIN:        read_value = {23'd0, reg_gain};
       ADDR_GRID:        read_value = {8'd0, reg_grid};
@@ -198,7 +200,7 @@ module reg_file (
           bank_hold <= req_wdata[2];
           reg_chan_b_en <= req_wdata[3];
         end
-        ADDR_IRQ_MASK:  irq_mask <= req_wdata[5:0];
+        ADDR_IRQ_MASK:  irq_mask <= req_wdata[6:0];
         ADDR_WINDOW:    reg_window <= window_field;
         ADDR_GAIN:      reg_gain <= gain_field;
         ADDR_GRID:      reg_grid <= req_wdata[23:0];
@@ -219,9 +221,23 @@ module reg_file (
     end
   end
 
+  // datapath drained
+  // A fall of active during a soft reset or BIST sets nothing, because the
+  // soft reset stops a sweep and BIST drops a sweep_sync edge, each of which
+  // lowers active with no sweep run to its end.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active_last <= 1'b0;
+    end else begin
+      active_last <= active;
+    end
+  end
+
+  assign drain_end = active_last & ~active & ~soft_reset & ~bist_busy;
+
   // status, set wins over clear
-  assign status_set = {no_step, bist_request & active, bist_done & bist_fail, bist_done, sync_ignored, overflow};
-  assign status_clear = (status_write ? req_wdata[5:0] : 6'd0) | ((ctrl_write && req_wdata[0]) ? 6'h3F : 6'd0);
+  assign status_set = {drain_end, no_step, bist_request & active, bist_done & bist_fail, bist_done, sync_ignored, overflow};
+  assign status_clear = (status_write ? req_wdata[6:0] : 7'd0) | ((ctrl_write && req_wdata[0]) ? 7'h7F : 7'd0);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
