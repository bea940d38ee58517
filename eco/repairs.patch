--- a/design.json
+++ b/design.json
@@ -64,18 +64,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload,split_full_band +busy_check=1 +cases=build/status/source/tests/cases",
-      "+test=stalls,split_commit +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300 +busy_check=1 +cases=build/status/source/tests/cases",
-      "+test=narrow_high,status_busy +seed=3 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/status/source/tests/cases",
-      "+test=core_reset,split_core_reset,status_reset +seed=4 +stall_pilot=20 +stall_est=20 +busy_check=1 +cases=build/status/source/tests/cases",
-      "+test=cfg_reset,split_cfg_reset +seed=5 +stall_pilot=20 +stall_est=20 +busy_check=1 +cases=build/status/source/tests/cases",
-      "+test=enable_hold,split_disabled,split_gain +seed=6 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/status/source/tests/cases",
-      "+test=commit_change +seed=7 +stall_pilot=15 +stall_est=15 +busy_check=1 +cases=build/status/source/tests/cases",
-      "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30 +busy_check=1 +cases=build/status/source/tests/cases",
-      "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25 +busy_check=1 +cases=build/status/source/tests/cases",
-      "+test=back_to_back +seed=10 +stall_est=5 +busy_check=1 +cases=build/status/source/tests/cases",
-      "+test=registers,split_registers,status_clear +seed=11 +busy_check=1 +cases=build/status/source/tests/cases",
-      "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/status/source/tests/cases"
+      "+test=workload,split_full_band,pair_alias,pair_alias_high,late_first_pair,reset_high_pair,first_symbol,steps_pending +busy_check=1 +cases=build/repairs/source/tests/cases",
+      "+test=stalls,split_commit +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300 +busy_check=1 +cases=build/repairs/source/tests/cases",
+      "+test=narrow_high,status_busy +seed=3 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/repairs/source/tests/cases",
+      "+test=core_reset,split_core_reset,status_reset +seed=4 +stall_pilot=20 +stall_est=20 +busy_check=1 +cases=build/repairs/source/tests/cases",
+      "+test=cfg_reset,split_cfg_reset +seed=5 +stall_pilot=20 +stall_est=20 +busy_check=1 +cases=build/repairs/source/tests/cases",
+      "+test=enable_hold,split_disabled,split_gain +seed=6 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/repairs/source/tests/cases",
+      "+test=commit_change +seed=7 +stall_pilot=15 +stall_est=15 +busy_check=1 +cases=build/repairs/source/tests/cases",
+      "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30 +busy_check=1 +cases=build/repairs/source/tests/cases",
+      "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25 +busy_check=1 +cases=build/repairs/source/tests/cases",
+      "+test=back_to_back +seed=10 +stall_est=5 +busy_check=1 +cases=build/repairs/source/tests/cases",
+      "+test=registers,split_registers,status_clear,commit_seed,commit_seed_map,boundary_doppler,boundary_dmrs,idle_commit,reset_ports +seed=11 +busy_check=1 +cases=build/repairs/source/tests/cases",
+      "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/repairs/source/tests/cases"
     ],
     "timescale": "1ns/1ps"
   },
--- a/rtl/channel_tracker.sv
+++ b/rtl/channel_tracker.sv
@@ -109,6 +109,9 @@
     logic        symbol_done;
     logic        estimate_sent;
     logic [31:0] doppler_step;
+    logic        steps_pending;
+    logic        doppler_summing;
+    logic        doppler_busy;
 
     config_registers u_config (
         .clk_cfg           (clk_cfg),
@@ -256,6 +259,9 @@
         .factor_b         (factor_b),
         .factor_ab        (factor_ab),
         .doppler_step     (doppler_step),
+        .steps_pending    (steps_pending),
+        .summing          (doppler_summing),
+        .busy             (doppler_busy),
         .dop_req          (dop_req),
         .dop_write        (dop_write),
         .dop_addr         (dop_addr),
@@ -318,6 +324,9 @@
         .cfg_p_init           (cfg_p_init),
         .cfg_dmrs_symbols     (cfg_dmrs_symbols),
         .doppler_step         (doppler_step),
+        .steps_pending        (steps_pending),
+        .doppler_summing      (doppler_summing),
+        .doppler_busy         (doppler_busy),
         .commit_pending       (commit_pending),
         .pending_enable       (pending_enable),
         .pending_first_prb    (pending_first_prb),
@@ -327,6 +336,8 @@
         .status_sweeping      (status_sweeping),
         .symbol_busy          (scheduler_symbol_busy),
         .symbol_done          (symbol_done),
+        .pilot_valid          (pilot_valid),
+        .ingress_busy         (ingress_busy),
         .head_valid           (head_valid),
         .head_slot            (head_slot),
         .head_symbol          (head_symbol),
@@ -386,7 +397,8 @@
         .estimate_bundle      (estimate_bundle),
         .estimate_slot        (estimate_slot),
         .estimate_symbol      (estimate_symbol),
-        .estimate_sent        (estimate_sent)
+        .estimate_sent        (estimate_sent),
+        .est_valid            (est_valid)
     );
 
     // reorder buffers, one per antenna
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -225,6 +225,7 @@
     } port_state_t;
 
     port_state_t port_state;
+    logic        ack_pin;
     logic        status_request;
     logic [1:0]  status_select;
     logic [31:0] status_data;
@@ -251,21 +252,21 @@
     always_ff @(posedge clk_cfg) begin
         if (rst_cfg) begin
             port_state <= PORT_IDLE;
-            port_ack <= 1'b0;
+            ack_pin <= 1'b0;
             port_read_data <= '0;
             status_request <= 1'b0;
             status_select <= SELECT_STATUS;
         end else begin
-            port_ack <= 1'b0;
+            ack_pin <= 1'b0;
             case (port_state)
                 PORT_IDLE: begin
                     if (request_pin) begin
                         if (write_pin) begin
-                            port_ack <= 1'b1;
+                            ack_pin <= 1'b1;
                             port_read_data <= '0;
                             port_state <= PORT_RELEASE;
                         end else if (local_read) begin
-                            port_ack <= 1'b1;
+                            ack_pin <= 1'b1;
                             port_read_data <= local_read_data;
                             port_state <= PORT_RELEASE;
                         end else begin
@@ -277,7 +278,7 @@
                 end
                 PORT_CORE: begin
                     if (status_ack_sync | core_reset_sync) begin
-                        port_ack <= 1'b1;
+                        ack_pin <= 1'b1;
                         port_read_data <= core_read_data;
                         status_request <= 1'b0;
                         port_state <= PORT_RELEASE;
@@ -294,6 +295,10 @@
         end
     end
 
+    // The reset clears the acknowledge register one edge after it rises, so
+    // it also closes the port directly.
+    assign port_ack = ack_pin & ~rst_cfg;
+
     // shadow configuration
     always_ff @(posedge clk_cfg) begin
         if (rst_cfg) begin
@@ -496,20 +501,33 @@
     end
 
     // status handshake, core side
+    // status_data has no reset, like the transfer copy, so a core reset never
+    // changes it while clk_cfg may be sampling it. After a reset it is not
+    // loaded again until clk_cfg has taken the reset notice, because an
+    // acknowledge from before a short reset can still be passing the clk_cfg
+    // synchronizer.
+    logic status_capture;
+
+    assign status_capture = status_request_sync & ~status_ack & ~reset_notice;
+
     always_ff @(posedge clk_core) begin
         if (rst_core) begin
             status_ack <= 1'b0;
-            status_data <= '0;
-        end else if (status_request_sync & ~status_ack) begin
+        end else if (status_capture) begin
             status_ack <= 1'b1;
+        end else if (~status_request_sync) begin
+            status_ack <= 1'b0;
+        end
+    end
+
+    always_ff @(posedge clk_core) begin
+        if (status_capture) begin
             case (status_select)
                 SELECT_STATUS: status_data <= {27'd0, status_busy, status_sweeping, status_enabled, 2'd0};
                 SELECT_DOPPLER_STEP: status_data <= doppler_step;
                 SELECT_SYMBOL_COUNT: status_data <= {16'd0, symbol_count};
                 default: status_data <= estimate_count;
             endcase
-        end else if (~status_request_sync) begin
-            status_ack <= 1'b0;
         end
     end
 
--- a/rtl/context_scheduler.sv
+++ b/rtl/context_scheduler.sv
@@ -20,6 +20,9 @@
     input  logic [15:0]   cfg_p_init,
     input  logic [13:0]   cfg_dmrs_symbols,
     input  logic [31:0]   doppler_step,
+    input  logic          steps_pending,
+    input  logic          doppler_summing,
+    input  logic          doppler_busy,
 
     // commit
     input  logic          commit_pending,
@@ -35,6 +38,8 @@
     output logic          symbol_done,
 
     // pilot ingress
+    input  logic          pilot_valid,
+    input  logic          ingress_busy,
     input  logic          head_valid,
     input  logic [4:0]    head_slot,
     input  logic [3:0]    head_symbol,
@@ -108,7 +113,8 @@
     output logic [6:0]    estimate_bundle,
     output logic [4:0]    estimate_slot,
     output logic [3:0]    estimate_symbol,
-    input  logic          estimate_sent
+    input  logic          estimate_sent,
+    input  logic          est_valid
 );
 
     localparam int EGRESS_PLACES = 24;
@@ -156,22 +162,64 @@
     logic       slot_boundary;
     logic       boundary_hold;
     logic       dmrs_hold;
-
+    logic       symbol_open;
+    logic       doppler_open;
+    logic       factors_locked;
+    logic       pilot_offered;
+    logic       idle_cycle;
+    logic [19:0] idle_count;
+    logic       idle_complete;
+
+    // A pending commit that the idle count makes due holds the head as a
+    // slot boundary does, so that a beat arriving as the count ends waits
+    // for the new configuration.
     assign slot_boundary = head_valid & (~slot_known | (head_slot != current_slot));
-    assign boundary_hold = commit_pending & slot_boundary;
+    assign boundary_hold = commit_pending & (slot_boundary | idle_complete);
 
-    // A commit is taken at once while disabled, and at a slot boundary once
-    // everything of the old slot has been written back.
+    // A DMRS head that has been let through counts as open until its start
+    // reaches the scheduler two cycles after it is processed.
+    assign symbol_open = symbol_busy | factors_locked;
+
+    // TRS work of the old slot, up to its steps
+    assign doppler_open = doppler_busy | doppler_summing | steps_pending;
+
+    // A commit is taken at once while disabled. While enabled, it is taken at
+    // a slot boundary once every update, write-back and Doppler access of the
+    // old slot has finished, or after 2^19 idle cycles. The idle count does
+    // not wait for the end of a TRS symbol that the stream left open.
     always_comb begin
         commit_take = 1'b0;
         if (commit_pending & (run_state == RUN_NORMAL)) begin
             if (~cfg_enable)
                 commit_take = 1'b1;
-            else if (slot_boundary & ~symbol_busy)
+            else if (slot_boundary & ~symbol_open & ~doppler_open)
+                commit_take = 1'b1;
+            else if (idle_complete & ~symbol_open & ~doppler_busy)
                 commit_take = 1'b1;
         end
     end
 
+    // idle count
+    // The terms are registered, so the count lags the ports by two cycles,
+    // which is nothing against a slot of 491,520 cycles.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            pilot_offered <= 1'b0;
+            idle_cycle <= 1'b0;
+            idle_count <= '0;
+        end else begin
+            pilot_offered <= pilot_valid;
+            idle_cycle <= cfg_enable & ~pilot_offered & ~ingress_busy & ~symbol_open & ~est_valid
+                          & ~doppler_busy;
+            if (~idle_cycle | ~cfg_enable)
+                idle_count <= '0;
+            else if (~idle_count[19])
+                idle_count <= idle_count + 20'd1;
+        end
+    end
+
+    assign idle_complete = idle_count[19];
+
     assign sweep_start = commit_take & pending_enable & (~cfg_enable | (pending_first_prb != cfg_first_prb) | (pending_size != cfg_size));
     assign sweep_end = (run_state == RUN_SWEEP) & (sweep_address == 8'(SWEEP_LAST));
 
@@ -183,8 +231,10 @@
         end else begin
             case (run_state)
                 RUN_NORMAL: begin
-                    if (sweep_start)
+                    if (sweep_start) begin
                         run_state <= RUN_SWEEP_WAIT;
+                        first_after_sweep <= 1'b1;
+                    end
                 end
                 RUN_SWEEP_WAIT: begin
                     sweep_address <= '0;
@@ -193,10 +243,8 @@
                 end
                 default: begin
                     sweep_address <= sweep_address + 8'd1;
-                    if (sweep_end) begin
+                    if (sweep_end)
                         run_state <= RUN_NORMAL;
-                        first_after_sweep <= 1'b1;
-                    end
                 end
             endcase
             if (dmrs_first)
@@ -230,8 +278,10 @@
 
     // The factors are made ahead for the DMRS symbol that the map predicts,
     // and again whenever the steps change, so that a full-band symbol does
-    // not wait for them at its first beat. A head whose D or steps differ
-    // from those of the held factors waits for a new set.
+    // not wait for them at its first beat. The sweep forgets the previous
+    // symbol from its start, so the D = 0 set is made while it runs. A head
+    // whose D or steps differ from those of the held factors, or that comes
+    // while new steps are being made, waits for a new set.
     typedef enum logic [1:0] {
         FACTOR_IDLE,
         FACTOR_REQUEST,
@@ -242,7 +292,6 @@
     factor_state_t factor_state;
     logic          factor_valid;
     logic [31:0]   factor_step;
-    logic          factors_locked;
     logic          dmrs_head;
     logic          factors_match;
     logic          factor_start;
@@ -334,7 +383,7 @@
     assign delta_fresh = delta_settled & (~head_valid | ((delta_slot == head_slot) & (delta_symbol == head_symbol)));
     assign target_delta = dmrs_head ? head_delta_late : predicted_delta_late;
     assign factors_match = delta_fresh & factor_valid & (factor_state == FACTOR_IDLE) & (factor_delta == head_delta_late)
-                           & (factor_step == doppler_step);
+                           & (factor_step == doppler_step) & ~steps_pending;
     assign dmrs_hold = dmrs_head & ~(factors_match & ~symbol_busy);
 
     // New factors are never asked for while a symbol uses the held ones.
@@ -601,7 +650,7 @@
     // reorder buffers
 
     logic [255:0] pair_valid;
-    logic [255:0] pair_tag;
+    logic [255:0][1:0] pair_tag;
     logic [3:0]   reorder_read;
 
     // A pair counts as arrived in the cycle of its write, and rob_settled is
@@ -619,7 +668,7 @@
                 pair_valid <= '0;
             if (rob_write) begin
                 pair_valid[rob_pair[7:0]] <= 1'b1;
-                pair_tag[rob_pair[7:0]] <= rob_pair[8];
+                pair_tag[rob_pair[7:0]] <= rob_pair[9:8];
             end
         end
     end
@@ -677,7 +726,7 @@
     // to keep the 256-way select off the advance path. A pair written in this
     // cycle is added here.
     function automatic logic pair_known(input logic [9:0] pair);
-        return (pair_valid[pair[7:0]] & (pair_tag[pair[7:0]] == pair[8])) | (rob_write & (rob_pair == pair));
+        return (pair_valid[pair[7:0]] & (pair_tag[pair[7:0]] == pair[9:8])) | (rob_write & (rob_pair == pair));
     endfunction
 
     always_ff @(posedge clk) begin
--- a/rtl/doppler_estimator.sv
+++ b/rtl/doppler_estimator.sv
@@ -33,6 +33,9 @@
     output logic [31:0]  factor_b,
     output logic [31:0]  factor_ab,
     output logic [31:0]  doppler_step,
+    output logic         steps_pending,
+    output logic         summing,
+    output logic         busy,
 
     output logic         dop_req,
     output logic         dop_write,
@@ -51,7 +54,6 @@
     logic [68:0] written;
     logic        symbol_second;
     logic        symbol_summing;
-    logic        steps_pending;
     logic        steps_done;
 
     // The first symbol's sums count only within its own slot.
@@ -272,6 +274,12 @@
             previous_sums <= dop_rdata;
     end
 
+    // Work that goes on without further beats: the bundle buffer, bank
+    // accesses, products and the steps of an ended symbol. The sums of an
+    // open symbol wait for its end and show on summing.
+    assign busy = buffer_valid || access_state != ACCESS_IDLE || !multiplier_idle;
+    assign summing = accumulating;
+
     assign buffer_free = (data_finished && !buffer_end)
                          || (access_state == ACCESS_END && (!symbol_second || steps_done));
     assign vector_start = access_state == ACCESS_END && symbol_second && vector_idle && multiplier_idle;
--- a/rtl/estimate_egress.sv
+++ b/rtl/estimate_egress.sv
@@ -47,6 +47,7 @@
     estimate_t   stored [DEPTH];
     estimate_t   candidate;
     estimate_t   outgoing;
+    logic        output_valid;
     logic [4:0]  write_pointer;
     logic [4:0]  read_pointer;
     logic [4:0]  count;
@@ -68,7 +69,7 @@
     // est_ready arrives late, so it only opens the output register's gate and
     // moves the pointers. The word that the register takes is chosen without
     // it.
-    assign output_load = ~est_valid | est_ready;
+    assign output_load = ~output_valid | est_ready;
     assign candidate = (count != 5'd0) ? stored[read_pointer] : incoming;
     assign bypass = in_valid & (count == 5'd0) & output_load;
     assign store = in_valid & ~bypass;
@@ -83,7 +84,7 @@
             count <= '0;
             sent <= 1'b0;
         end else begin
-            sent <= est_valid & est_ready;
+            sent <= output_valid & est_ready;
             if (store)
                 write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
             if (pop)
@@ -125,14 +126,18 @@
 
     always_ff @(posedge output_clk) begin
         if (rst) begin
-            est_valid <= 1'b0;
+            output_valid <= 1'b0;
             outgoing <= '0;
         end else begin
-            est_valid <= (count != 5'd0) | in_valid;
+            output_valid <= (count != 5'd0) | in_valid;
             outgoing <= candidate;
         end
     end
 
+    // The reset clears the valid register one edge after it rises, so it
+    // also closes the port directly.
+    assign est_valid = output_valid & ~rst;
+
     assign est_data = outgoing.data;
     assign est_antenna = outgoing.antenna;
     assign est_layer = outgoing.layer;
--- a/rtl/pilot_ingress.sv
+++ b/rtl/pilot_ingress.sv
@@ -60,6 +60,7 @@
     // once the spare is taken, so two beats can follow a held head. The head
     // also takes the allocation offset of its beat, formed every cycle from
     // all three registers, so the offset follows a commit while a beat waits.
+    logic               pin_ready;
     logic               pin_valid;
     logic [127:0]       pin_data;
     logic [4:0]         pin_slot;
@@ -84,7 +85,7 @@
     logic               spare_valid_next;
     logic               pin_valid_next;
 
-    assign take = pilot_valid && pilot_ready;
+    assign take = pilot_valid && pin_ready;
     assign head_free = !head_valid || beat_processed;
     assign pin_moves = !spare_valid || head_free;
     assign head_valid_next = head_free ? (spare_valid || pin_valid) : 1'b1;
@@ -98,15 +99,21 @@
             pin_valid <= 1'b0;
             spare_valid <= 1'b0;
             head_valid <= 1'b0;
-            pilot_ready <= 1'b0;
+            pin_ready <= 1'b0;
         end else begin
             pin_valid <= pin_valid_next;
             spare_valid <= spare_valid_next;
             head_valid <= head_valid_next;
-            pilot_ready <= accept_enable && !spare_valid_next;
+            pin_ready <= accept_enable && !spare_valid_next;
         end
     end
 
+    // The reset clears the ready register one edge after it rises, so it also
+    // closes the port directly. The pin registers load on the register alone,
+    // which keeps the reset off their enable, and pin_valid drops what they
+    // take in reset.
+    assign pilot_ready = pin_ready && !rst;
+
     always_ff @(posedge clk) begin
         if (take) begin
             pin_data <= pilot_data;
@@ -365,12 +372,15 @@
     logic trs_ready;
 
     // A new TRS symbol also waits for the credit, so the estimator has
-    // finished the previous one, its steps included.
+    // finished the previous one, its steps included. A new symbol whose
+    // seeds are cancelled in this cycle waits for the seeds made again.
     assign start_ready = !new_symbol
-                         || (!trs_open && (seed_started || !(symbol_dmrs || symbol_trs))
+                         || (!trs_open && ((seed_started && !configuration_changed) || !(symbol_dmrs || symbol_trs))
                              && (credit || !symbol_trs));
     assign generator_ready = (!need_dmrs || reached_dmrs) && (!need_a || reached_a) && (!need_b || reached_b);
-    assign limit_ready = !need_dmrs || pair < rob_limit;
+    // rob_limit follows a new symbol only once its first beat has been
+    // processed, so that beat is not held by the limit.
+    assign limit_ready = !need_dmrs || new_symbol || pair < rob_limit;
     assign trs_ready = !bundle_change || credit;
     assign beat_processed = head_valid && accept_enable && start_ready && generator_ready && limit_ready && trs_ready;
 
--- a/tb/channel_tracker_tb.sv
+++ b/tb/channel_tracker_tb.sv
@@ -24,6 +24,10 @@
   localparam int BusyMargin = 2;
   localparam int BusyResetDelay = 8;
   localparam int ProbeGap = 16;
+  localparam int ResetPortFirstEdge = 3;
+  localparam int ResetPortHold = 2;
+  localparam int FullBandEstimates = 552;
+  localparam int SymbolCycleLimit = 6700;
 
   localparam logic [9:0] AddrId = 10'h000;
   localparam logic [9:0] AddrControl = 10'h001;
@@ -48,9 +52,11 @@
   localparam logic [2:0] RequestReset = 3'd2;
   localparam logic [2:0] RequestCaseReset = 3'd3;
   localparam logic [2:0] RequestProbe = 3'd4;
+  localparam logic [2:0] RequestResetDuring = 3'd5;
 
   localparam int CoreResetFollow = 32;
   localparam int CoreResetDuring = 33;
+  localparam int CfgResetDuring = 33;
 
   localparam int CfgIdle = 0;
   localparam int CfgWait = 1;
@@ -277,6 +283,15 @@
   logic cfg_probe = 1'b0;
   logic shadow_enable = 1'b0;
 
+  // access raised as a configuration reset starts, answered after it
+  logic cfg_reset_holds_access = 1'b0;
+  cfg_request_t cfg_reset_access = '0;
+
+  // configuration reset pin, by clk_cfg edge
+  logic cfg_pin_low = 1'b1;
+  int cfg_fall_cycle = 0;
+  int cfg_rise_cycle = 0;
+
   task automatic push_cfg(input logic [2:0] kind, input logic [9:0] address, input logic [31:0] data,
                           output int ticket);
     cfg_request_t request;
@@ -419,6 +434,26 @@
     end
   endtask
 
+  // rst_core_n changes just after the edge numbered reset_edge_cycle or
+  // reset_release_cycle. The synchronized reset is high from the second edge
+  // after the fall until the second edge after the rise, so the ports must be
+  // low from the third edge after the fall to the second edge after the rise.
+  task automatic check_core_reset_ports();
+    int after_fall;
+    int after_rise;
+    after_fall = core_cycle - reset_edge_cycle;
+    after_rise = core_cycle - reset_release_cycle;
+    if (after_fall < ResetPortFirstEdge) return;
+    if (!core_reset_active && after_rise > ResetPortHold) return;
+
+    if (pilot_ready !== 1'b0)
+      report_error($sformatf("pilot_ready is %b at clk_core edge %0d after rst_core_n fell%s", pilot_ready, after_fall,
+                             core_reset_active ? "" : $sformatf(", %0d after it rose", after_rise)));
+    if (est_valid !== 1'b0)
+      report_error($sformatf("est_valid is %b at clk_core edge %0d after rst_core_n fell%s", est_valid, after_fall,
+                             core_reset_active ? "" : $sformatf(", %0d after it rose", after_rise)));
+  endtask
+
   function automatic tags_t expected_tags(input int line);
     tags_t tags;
     tags.slot = expected[line][78:74];
@@ -559,13 +594,17 @@
 
   task automatic receive_estimate(input logic [82:0] fields);
     int context_index;
+    int symbol_cycles;
     estimates_received++;
     last_progress_cycle = core_cycle;
 
     if (measure_started) begin
       measure_count++;
       if (measure_count == measure_target) begin
-        $display("FIGURE symbol_cycles %0d", core_cycle - measure_start_cycle + 1);
+        symbol_cycles = core_cycle - measure_start_cycle + 1;
+        $display("FIGURE symbol_cycles %0d", symbol_cycles);
+        if (measure_target == FullBandEstimates && symbol_cycles > SymbolCycleLimit)
+          report_error($sformatf("a full-band symbol took %0d cycles, the limit is %0d", symbol_cycles, SymbolCycleLimit));
         measure_started = 1'b0;
         measure_armed = 1'b0;
       end
@@ -707,6 +746,7 @@
 
     check_pass_through();
     check_core_outputs();
+    check_core_reset_ports();
     take_pilot_beat();
     take_estimate();
 
@@ -786,15 +826,31 @@
       core_reset_request = reset_trigger_length;
       reset_trigger_ticket = 0;
     end
-    if (cfg_current.kind == RequestReset || cfg_current.kind == RequestCaseReset) begin
+    if (cfg_current.kind == RequestReset || cfg_current.kind == RequestResetDuring ||
+        cfg_current.kind == RequestCaseReset) begin
       rst_cfg_n <= 1'b0;
+      cfg_pin_low = 1'b1;
+      cfg_fall_cycle = cfg_cycle;
       shadow_enable = 1'b0;
       cfg_reset_count = 0;
       cfg_reset_length = cfg_current.data;
       cfg_probe = cfg_current.kind == RequestReset && cfg_reset_length >= ProbeLength;
-      if (cfg_current.kind == RequestReset)
+      if (cfg_current.kind != RequestCaseReset)
         cfg_resets++;
       cfg_state = CfgReset;
+
+      // The read that follows is raised at this edge and held until the block answers it after the reset.
+      if (cfg_current.kind == RequestResetDuring) begin
+        if (cfg_queue.size() == 0 || cfg_queue[0].kind != RequestRead)
+          finish_run("a configuration reset with a read during it has none");
+        cfg_reset_access = cfg_queue.pop_front();
+        cfg_reset_holds_access = 1'b1;
+        cfg_req <= 1'b1;
+        cfg_write <= 1'b0;
+        cfg_addr <= cfg_reset_access.address;
+        cfg_wdata <= draw(cfg_random);
+        return;
+      end
       drive_cfg_junk();
       return;
     end
@@ -836,6 +892,13 @@
         report_error("cfg_ack with no request outstanding");
     end
 
+    // cfg_ack must be low from the third clk_cfg edge after rst_cfg_n falls to the second after it rises.
+    if (cfg_cycle - cfg_fall_cycle >= ResetPortFirstEdge &&
+        (cfg_pin_low || cfg_cycle - cfg_rise_cycle <= ResetPortHold) && cfg_ack !== 1'b0)
+      report_error($sformatf("cfg_ack is %b at clk_cfg edge %0d after rst_cfg_n fell%s", cfg_ack,
+                             cfg_cycle - cfg_fall_cycle,
+                             cfg_pin_low ? "" : $sformatf(", %0d after it rose", cfg_cycle - cfg_rise_cycle)));
+
     case (cfg_state)
       CfgWait: begin
         cfg_wait++;
@@ -854,9 +917,11 @@
           end
           cfg_req <= 1'b0;
           drive_cfg_junk();
-          if (cfg_current.kind != RequestProbe)
+          // A busy-check probe is no progress, so the watchdog still sees a stopped stream.
+          if (cfg_current.kind != RequestProbe) begin
             cfg_ticket_done = cfg_current.ticket;
-          last_progress_cycle = core_cycle;
+            last_progress_cycle = core_cycle;
+          end
           cfg_state = CfgGap;
         end else if (cfg_wait == CfgTimeout + 1) begin
           report_error($sformatf("register request at 0x%03h not answered within %0d clk_cfg cycles",
@@ -888,8 +953,16 @@
           cfg_req <= 1'b0;
         if (cfg_reset_count >= cfg_reset_length) begin
           rst_cfg_n <= 1'b1;
+          cfg_pin_low = 1'b0;
+          cfg_rise_cycle = cfg_cycle;
           cfg_ticket_done = cfg_current.ticket;
           cfg_state = CfgIdle;
+          if (cfg_reset_holds_access) begin
+            cfg_current = cfg_reset_access;
+            cfg_reset_holds_access = 1'b0;
+            cfg_wait = 0;
+            cfg_state = CfgWait;
+          end
         end
       end
 
@@ -1164,9 +1237,10 @@
         end
 
         // The register accesses that follow go out from the first cycle after the reset, while the stream goes on.
+        // With bit 33 set, the first of them is a read raised at the edge where rst_cfg_n falls.
         OpCfgReset: begin
           preissued_line = line;
-          push_cfg(RequestReset, 10'h0, op[31:0] > 0 ? op[31:0] : 1, ticket);
+          push_cfg(op[CfgResetDuring] ? RequestResetDuring : RequestReset, 10'h0, op[31:0] > 0 ? op[31:0] : 1, ticket);
           while (preissued_line + 1 < stimulus_lines &&
                  (stimulus[preissued_line + 1][159:156] == OpRead ||
                   stimulus[preissued_line + 1][159:156] == OpWrite)) begin
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -11,7 +11,7 @@
 
 # One run per line. Keep in step with the bench entry of design.json.
 runs=(
-    "+test=workload,split_full_band +busy_check=1"
+    "+test=workload,split_full_band,pair_alias,pair_alias_high,late_first_pair,reset_high_pair,first_symbol,steps_pending +busy_check=1"
     "+test=stalls,split_commit +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300 +busy_check=1"
     "+test=narrow_high,status_busy +seed=3 +stall_pilot=10 +stall_est=10 +busy_check=1"
     "+test=core_reset,split_core_reset,status_reset +seed=4 +stall_pilot=20 +stall_est=20 +busy_check=1"
@@ -21,7 +21,7 @@
     "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30 +busy_check=1"
     "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25 +busy_check=1"
     "+test=back_to_back +seed=10 +stall_est=5 +busy_check=1"
-    "+test=registers,split_registers,status_clear +seed=11 +busy_check=1"
+    "+test=registers,split_registers,status_clear,commit_seed,commit_seed_map,boundary_doppler,boundary_dmrs,idle_commit,reset_ports +seed=11 +busy_check=1"
     "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10 +busy_check=1"
 )
 
--- a/tb/unit/config_tb.sv
+++ b/tb/unit/config_tb.sv
@@ -4,7 +4,7 @@
 // clk_core. It covers the register map, the commit and status handshakes,
 // each reset alone with accesses during it and in the first cycle after it,
 // and a core reset in the middle of a status read.
-`timescale 1ns/1ps
+`timescale 1ns/1fs
 module config_tb;
 
     logic clk_cfg = 1'b0;
@@ -13,7 +13,7 @@
     logic rst_core = 1'b1;
 
     always #2.5 clk_cfg = ~clk_cfg;
-    always #0.5086 clk_core = ~clk_core;
+    always #0.508625 clk_core = ~clk_core;
 
     logic        port_request = 1'b0;
     logic        port_write = 1'b0;
@@ -90,6 +90,85 @@
         $error("%s", message);
     endtask
 
+    // Held status word. The cfg side takes status_data on the synchronized
+    // acknowledge, and the constraints bound the crossing by one core period,
+    // so the word must not change within one core period before the clk_cfg
+    // edge that takes it, whatever the core reset does.
+    localparam int PhaseBins = 8;
+    localparam realtime CorePeriod = 1.01725;
+
+    logic        held_open = 1'b0;
+    logic [31:0] held_word = '0;
+    logic [31:0] held_before = '0;
+    logic        held_changed = 1'b0;
+    logic        held_reset = 1'b0;
+    realtime     held_change_time = 0.0;
+    realtime     last_core_edge = 0.0;
+    int          held_windows = 0;
+    int          held_reset_windows = 0;
+    int          held_failures = 0;
+    int          held_late_failures = 0;
+    int          held_short_failures = 0;
+    logic        short_reset = 1'b0;
+    realtime     held_closest = 1.0e9;
+    int          phase_hits [PhaseBins];
+
+    always @(posedge clk_core) begin
+        if (held_open) begin
+            if (rst_core === 1'b1)
+                held_reset = 1'b1;
+            if (dut.status_data !== held_word) begin
+                held_changed = 1'b1;
+                held_change_time = last_core_edge;
+                held_before = held_word;
+                held_word = dut.status_data;
+            end
+        end else if (dut.status_ack === 1'b1 && dut.status_request === 1'b1) begin
+            held_open = 1'b1;
+            held_word = dut.status_data;
+            held_changed = 1'b0;
+            held_reset = rst_core === 1'b1;
+        end
+        last_core_edge = $realtime;
+    end
+
+    always @(posedge clk_cfg) begin
+        if (held_open && rst_cfg === 1'b0 && dut.status_request === 1'b1 &&
+            (dut.status_ack_sync === 1'b1 || dut.core_reset_sync === 1'b1)) begin
+            int bin;
+            held_open = 1'b0;
+            held_windows++;
+            if (dut.status_data !== held_word) begin
+                held_changed = 1'b1;
+                held_change_time = last_core_edge;
+            end
+            if (held_reset) begin
+                held_reset_windows++;
+                bin = int'(($realtime - last_core_edge) / CorePeriod * PhaseBins);
+                if (bin >= 0 && bin < PhaseBins)
+                    phase_hits[bin]++;
+            end
+            if (held_changed && dut.status_ack_sync === 1'b1 && dut.core_reset_sync !== 1'b1 &&
+                $realtime - held_change_time < CorePeriod) begin
+                held_failures++;
+                if (short_reset)
+                    held_short_failures++;
+                if ($realtime - held_change_time < CorePeriod)
+                    held_late_failures++;
+                if ($realtime - held_change_time < held_closest)
+                    held_closest = $realtime - held_change_time;
+                if (held_failures <= 10)
+                    fail($sformatf("held status word 0x%08h became 0x%08h at %0.3f ns, %0.0f ps before the clk_cfg edge that took the answer%s",
+                                   held_before, held_word, held_change_time, 1000.0 * ($realtime - held_change_time),
+                                   short_reset ? ", core reset of 1 to 8 cycles" : ""));
+                else
+                    errors++;
+            end
+        end else if (held_open && (rst_cfg === 1'b1 || dut.status_request !== 1'b1)) begin
+            held_open = 1'b0;
+        end
+    end
+
     task automatic expect_value(input logic [31:0] value, input logic [31:0] expected, input string what);
         if (value !== expected)
             fail($sformatf("%s: 0x%08h, expected 0x%08h", what, value, expected));
@@ -446,6 +525,49 @@
         write_register(10'h003, 32'h0000_0002);
         check_register(10'h003, 32'h0000_0004, "STATUS after a clearing write once the core reset has ended");
 
+        // Core reset rising in a status read's handshake. The delay after the
+        // acknowledge walks across the handshake, and the gap between trials
+        // moves the phase of the two clocks as drift would. Half the resets
+        // last 1 to 8 core cycles, shorter than the cfg side may see, and the
+        // steps go to zero with the reset as they do in the core.
+        for (int trial = 0; trial < 512; trial++) begin
+            logic [31:0] word;
+            int length;
+            word = {16'(trial) ^ 16'hA5C3, ~16'(trial)};
+            length = trial < 256 ? 20 : 1 + (trial / 16) % 8;
+            doppler_step = word;
+            fork
+                access(1'b0, 10'h010, '0, data);
+                begin
+                    @(posedge dut.status_ack);
+                    repeat (trial % 16) @(posedge clk_core);
+                    @(negedge clk_core);
+                    short_reset = length < 20;
+                    rst_core = 1'b1;
+                    doppler_step = 32'h0;
+                    repeat (length) @(negedge clk_core);
+                    rst_core = 1'b0;
+                end
+            join
+            if (data !== word && data !== 32'h0)
+                fail($sformatf("DOPPLER_STEP read 0x%08h across a core reset of %0d cycles, expected 0x%08h or zero",
+                               data, length, word));
+            repeat (10 + trial % 13) @(negedge clk_core);
+        end
+        $display("held status word: %0d handshakes, %0d met by a core reset, %0d changed before the answer was taken (%0d with a reset of 1 to 8 cycles)",
+                 held_windows, held_reset_windows, held_failures, held_short_failures);
+        if (held_failures > 0)
+            $display("  %0d of them within one clk_core period of the clk_cfg edge, the closest %0.0f ps before it",
+                     held_late_failures, 1000.0 * held_closest);
+        for (int bin = 0; bin < PhaseBins; bin++) begin
+            $display("  clk_cfg edge %0.0f to %0.0f ps after a clk_core edge: %0d handshakes met by a core reset",
+                     1000.0 * CorePeriod * bin / PhaseBins, 1000.0 * CorePeriod * (bin + 1) / PhaseBins, phase_hits[bin]);
+            if (phase_hits[bin] == 0)
+                fail("a phase of the two clocks was never met by a core reset in a status handshake");
+        end
+        if (held_reset_windows < 256)
+            fail($sformatf("only %0d status handshakes met a core reset", held_reset_windows));
+
         if (errors == 0)
             $display("PASS config_tb");
         else
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -162,6 +162,75 @@
 ``python3 model/make_cases.py --release-1.5-locked tests/cases`` writes.
 Only nine reads of ``ID`` and ``STATUS`` differ from the committed cases.
 
+Release 1.6 cases
+-----------------
+
+Release 1.6 also takes a pending commit of an enabled tracker once the
+tracker has been idle for 524,288 (2^19) ``clk_core`` cycles in a row. The
+model keeps a lower and an upper bound on that count from the operations
+(an idle is exact, a register access takes up to 400 cycles, a drain 1,500
+cycles), and it counts only from a drain with no beat since. The generator
+stops where the bounds lie within 1,024 cycles of the threshold, and where a
+beat of the same slot follows a commit taken in this way. A release 1.6 case
+may offer a DMRS symbol right behind the second TRS symbol, since the block
+waits for the new steps. ``python3 model/make_cases.py --release-1.6 DIR``
+builds every case as release 1.6 sees it and lists the files that differ
+from ``tests/cases``. The generator also replays each release 1.6 case on the
+release 1.5 model. Only ``idle_commit`` differs there.
+
+=====================  ==============  ======  =========  ==============================================================
+Case                   Allocation      Beats   Estimates  What it exercises
+=====================  ==============  ======  =========  ==============================================================
+``pair_alias``         0, 273 PRB      41      552        Reset configuration and one DMRS symbol of subcarriers 0 to 40
+                                                          only. Every bundle from 1 on keeps the swept state (0), and
+                                                          pairs 512 to 522 must not find pairs 0 to 10 in their
+                                                          reorder-buffer entries.
+``pair_alias_high``    0, 273 PRB      4,452   1,104      A full-band DMRS symbol, then DMRS 11 from subcarrier 2100
+                                                          (pair 525). Bundles 0 to 42 hold only missing pairs and give
+                                                          the predictions of symbol 2's estimates.
+``late_first_pair``    7, 266 PRB      1,392   536        The first DMRS symbol after the sweep starts at subcarrier
+                                                          1884 (pair 450), far above the ingress limit of the previous
+                                                          symbol.
+``reset_high_pair``    3, 170 PRB      4,080   1,000      Core reset at subcarrier 1950 of DMRS 2. The beat held
+                                                          through the reset is pair 478 and opens the restarted symbol
+                                                          once software has enabled the tracker again.
+``commit_seed``        28, 10 PRB      381     48         A commit of ``TRS_ID_A`` and ``TRS_ID_B`` is taken at the
+                                                          first beat of slot 1, a sparse TRS 4 (337, 349, 351, 360, ...
+                                                          453) whose Gold seeds are being made as it lands.
+``commit_seed_map``    28, 10 PRB      381     48         The same with a commit of ``DMRS_SYMBOLS`` alone.
+``steps_pending``      4, 40 PRB       2,400   160        DMRS 2, TRS 4, data 6, TRS 8 and DMRS 12 of one slot with no
+                                                          gap, every subcarrier one a cycle. DMRS 12 must wait for the
+                                                          new steps, and the generator checks that the old steps give
+                                                          other estimates.
+``boundary_doppler``   229, 44 PRB,    1,094   8          An allocation change is pending through TRS 8 and TRS 12
+                       then 189, 3                        (full-scale random data) and taken at the next slot's first
+                       PRB                                beat, right behind TRS 12. The steps must include bundle 10,
+                                                          and the generator checks that they differ without it.
+``boundary_dmrs``      0, 14 PRB       171     96         A commit of ``NOISE_Q`` and ``NOISE_R`` is pending when DMRS 11
+                                                          of slot 15 (one beat, outside the allocation) is followed in
+                                                          the next cycle by slot 16. Symbol 11 must be predicted with
+                                                          the old ``q``, which shows in slot 16's estimates.
+``first_symbol``       0, 273 PRB      3,276   552        Reset configuration. The full band waits for the enabling
+                                                          commit, and the measure operation times the first symbol
+                                                          after the sweep (``FIGURE symbol_cycles``).
+``idle_commit``        0, 24 PRB       864     144        A disabling commit made after a drain is taken during an idle
+                                                          of 2^19 + 4,096 cycles, and a later commit made after such an
+                                                          idle is taken at once. ``COMMIT`` and ``STATUS`` are read after
+                                                          each.
+``reset_ports``        0, 273 PRB,     3,973   664        A core reset in a full-band stream, a configuration reset with
+                       then 0, 4 PRB                      a read of ``ID`` raised as it starts (operation 6 with bit 33),
+                                                          and a core reset with an estimate waiting. The testbench
+                                                          judges the ports at every edge of each reset.
+=====================  ==============  ======  =========  ==============================================================
+
+The release 1.6 cases follow the cases of the two runs without stalls, so
+that the timing of each stays as the case needs it: ``pair_alias``,
+``pair_alias_high``, ``late_first_pair``, ``reset_high_pair``,
+``first_symbol`` and ``steps_pending`` in ``+test=workload,...``, and
+``commit_seed``, ``commit_seed_map``, ``boundary_doppler``,
+``boundary_dmrs``, ``idle_commit`` and ``reset_ports`` in
+``+test=registers,...`` (seed 11).
+
 Rules the cases keep
 --------------------
 
