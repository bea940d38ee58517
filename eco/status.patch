Release 1.5: STATUS.core_was_reset becomes write-1-to-clear, STATUS.busy
(bit 4) is new, and ID reads 0x4354_0002. Applied after eco/noise.patch and
eco/sram_gating.patch to a copy of the RTL, testbench and cases (make
status-source), and built as a metal-only change on release 1.4's layout.

diff -ruN a/rtl/channel_tracker.sv b/rtl/channel_tracker.sv
--- a/rtl/channel_tracker.sv
+++ b/rtl/channel_tracker.sv
@@ -103,6 +103,9 @@
     logic [9:0]  cfg_trs_id_b;
     logic        status_enabled;
     logic        status_sweeping;
+    logic        status_busy;
+    logic        ingress_busy;
+    logic        scheduler_symbol_busy;
     logic        symbol_done;
     logic        estimate_sent;
     logic [31:0] doppler_step;
@@ -138,6 +141,7 @@
         .cfg_trs_id_b      (cfg_trs_id_b),
         .status_enabled    (status_enabled),
         .status_sweeping   (status_sweeping),
+        .status_busy       (status_busy),
         .doppler_step      (doppler_step),
         .symbol_done       (symbol_done),
         .estimate_sent     (estimate_sent)
@@ -194,6 +198,7 @@
         .head_dmrs        (head_dmrs),
         .accept_enable    (accept_enable),
         .dmrs_first       (dmrs_first),
+        .busy             (ingress_busy),
         .rob_write        (rob_write),
         .rob_pair         (rob_pair),
         .rob_word         (rob_word),
@@ -320,6 +325,7 @@
         .commit_take          (commit_take),
         .status_enabled       (status_enabled),
         .status_sweeping      (status_sweeping),
+        .symbol_busy          (scheduler_symbol_busy),
         .symbol_done          (symbol_done),
         .head_valid           (head_valid),
         .head_slot            (head_slot),
@@ -463,6 +469,12 @@
         .out_state   (lane_out_state)
     );
 
+    // STATUS.busy: work that a core reset would lose. The ingress covers an
+    // accepted beat up to the start of its DMRS symbol, the scheduler the
+    // symbol up to its last write-back, and the egress the estimates until
+    // the last one is taken.
+    assign status_busy = ingress_busy | scheduler_symbol_busy | est_valid;
+
     // estimate egress
     estimate_egress u_egress (
         .clk         (clk_core),
diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -45,12 +45,13 @@
     // core status
     input  logic        status_enabled,
     input  logic        status_sweeping,
+    input  logic        status_busy,
     input  logic [31:0] doppler_step,
     input  logic        symbol_done,
     input  logic        estimate_sent
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h4354_0001;
+    localparam logic [31:0] BLOCK_ID = 32'h4354_0002;
 
     localparam logic [9:0] ADDRESS_ID = 10'h000;
     localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
@@ -229,11 +230,13 @@
     logic [31:0] status_data;
     logic        core_was_reset;
     logic        register_write;
-    logic        status_answered;
+    logic        status_clear;
     logic [31:0] core_read_data;
 
     assign register_write = (port_state == PORT_IDLE) & request_pin & write_pin;
-    assign status_answered = (port_state == PORT_CORE) & (status_ack_sync | core_reset_sync) & (status_select == SELECT_STATUS);
+    // STATUS.core_was_reset is write-1-to-clear: a write to STATUS with bit 1
+    // high clears it, and the write's other bits are ignored.
+    assign status_clear = register_write & (address_pin == ADDRESS_STATUS) & write_data_pin[1];
 
     // Core values read as zero while the core is in reset, and STATUS adds
     // the two cfg-side bits to the core's own.
@@ -386,10 +389,11 @@
             core_was_reset <= 1'b0;
         end else begin
             reset_notice_ack <= reset_notice_sync;
-            // a read clears the flag only once the core is out of reset
+            // A clearing write has no effect while the synchronized core
+            // reset is high or the reset notice is being taken: the set wins.
             if (core_reset_sync | (reset_notice_sync & ~reset_notice_ack))
                 core_was_reset <= 1'b1;
-            else if (status_answered)
+            else if (status_clear)
                 core_was_reset <= 1'b0;
         end
     end
@@ -499,7 +503,7 @@
         end else if (status_request_sync & ~status_ack) begin
             status_ack <= 1'b1;
             case (status_select)
-                SELECT_STATUS: status_data <= {28'd0, status_sweeping, status_enabled, 2'd0};
+                SELECT_STATUS: status_data <= {27'd0, status_busy, status_sweeping, status_enabled, 2'd0};
                 SELECT_DOPPLER_STEP: status_data <= doppler_step;
                 SELECT_SYMBOL_COUNT: status_data <= {16'd0, symbol_count};
                 default: status_data <= estimate_count;
diff -ruN a/rtl/context_scheduler.sv b/rtl/context_scheduler.sv
--- a/rtl/context_scheduler.sv
+++ b/rtl/context_scheduler.sv
@@ -31,6 +31,7 @@
     // status
     output logic          status_enabled,
     output logic          status_sweeping,
+    output logic          symbol_busy,
     output logic          symbol_done,
 
     // pilot ingress
@@ -149,7 +150,6 @@
     logic [7:0] sweep_address;
     logic       sweep_start;
     logic       sweep_end;
-    logic       symbol_busy;
     logic       slot_known;
     logic [4:0] current_slot;
     logic       first_after_sweep;
diff -ruN a/rtl/pilot_ingress.sv b/rtl/pilot_ingress.sv
--- a/rtl/pilot_ingress.sv
+++ b/rtl/pilot_ingress.sv
@@ -33,6 +33,7 @@
     input  logic         accept_enable,
 
     output logic         dmrs_first,
+    output logic         busy,
     output logic         rob_write,
     output logic [9:0]   rob_pair,
     output logic [255:0] rob_word,
@@ -545,6 +546,11 @@
         end
     end
 
+    // Work held for a core reset to lose: an accepted beat in the pin, spare
+    // or head register, a beat in the stage register the cycle after it was
+    // processed, and the start of a DMRS symbol on its way to the scheduler.
+    assign busy = pin_valid | spare_valid | head_valid | stage_valid | dmrs_first;
+
     always_ff @(posedge clk) begin
         if (rst) begin
             rob_write <= 1'b0;
