--- a/design.json
+++ b/design.json
@@ -64,18 +64,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload,split_full_band,pair_alias,pair_alias_high,late_first_pair,reset_high_pair,first_symbol,steps_pending +busy_check=1 +cases=build/repairs/source/tests/cases",
-      "+test=stalls,split_commit +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300 +busy_check=1 +cases=build/repairs/source/tests/cases",
-      "+test=narrow_high,status_busy +seed=3 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/repairs/source/tests/cases",
-      "+test=core_reset,split_core_reset,status_reset +seed=4 +stall_pilot=20 +stall_est=20 +busy_check=1 +cases=build/repairs/source/tests/cases",
-      "+test=cfg_reset,split_cfg_reset +seed=5 +stall_pilot=20 +stall_est=20 +busy_check=1 +cases=build/repairs/source/tests/cases",
-      "+test=enable_hold,split_disabled,split_gain +seed=6 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/repairs/source/tests/cases",
-      "+test=commit_change +seed=7 +stall_pilot=15 +stall_est=15 +busy_check=1 +cases=build/repairs/source/tests/cases",
-      "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30 +busy_check=1 +cases=build/repairs/source/tests/cases",
-      "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25 +busy_check=1 +cases=build/repairs/source/tests/cases",
-      "+test=back_to_back +seed=10 +stall_est=5 +busy_check=1 +cases=build/repairs/source/tests/cases",
-      "+test=registers,split_registers,status_clear,commit_seed,commit_seed_map,boundary_doppler,boundary_dmrs,idle_commit,reset_ports +seed=11 +busy_check=1 +cases=build/repairs/source/tests/cases",
-      "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/repairs/source/tests/cases"
+      "+test=workload,split_full_band,pair_alias,pair_alias_high,late_first_pair,reset_high_pair,first_symbol,steps_pending +busy_check=1 +cases=build/mends/source/tests/cases",
+      "+test=stalls,split_commit +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300 +busy_check=1 +cases=build/mends/source/tests/cases",
+      "+test=narrow_high,status_busy +seed=3 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/mends/source/tests/cases",
+      "+test=core_reset,split_core_reset,status_reset +seed=4 +stall_pilot=20 +stall_est=20 +busy_check=1 +cases=build/mends/source/tests/cases",
+      "+test=cfg_reset,split_cfg_reset +seed=5 +stall_pilot=20 +stall_est=20 +busy_check=1 +cases=build/mends/source/tests/cases",
+      "+test=enable_hold,split_disabled,split_gain +seed=6 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/mends/source/tests/cases",
+      "+test=commit_change +seed=7 +stall_pilot=15 +stall_est=15 +busy_check=1 +cases=build/mends/source/tests/cases",
+      "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30 +busy_check=1 +cases=build/mends/source/tests/cases",
+      "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25 +busy_check=1 +cases=build/mends/source/tests/cases",
+      "+test=back_to_back,idle_open_trs_disable +seed=10 +stall_est=5 +busy_check=1 +cases=build/mends/source/tests/cases",
+      "+test=registers,split_registers,status_clear,commit_seed,commit_seed_map,boundary_doppler,boundary_dmrs,idle_commit,reset_ports,idle_open_trs +seed=11 +busy_check=1 +cases=build/mends/source/tests/cases",
+      "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/mends/source/tests/cases"
     ],
     "timescale": "1ns/1ps"
   },
--- a/rtl/channel_tracker.sv
+++ b/rtl/channel_tracker.sv
@@ -175,6 +175,8 @@
     logic [143:0] trs_data;
     logic         trs_end;
     logic         trs_release;
+    logic         idle_end;
+    logic         trs_held;
 
     pilot_ingress u_ingress (
         .clk              (clk_core),
@@ -218,7 +220,9 @@
         .trs_bundle       (trs_bundle),
         .trs_data         (trs_data),
         .trs_end          (trs_end),
-        .trs_release      (trs_release)
+        .trs_release      (trs_release),
+        .idle_end         (idle_end),
+        .trs_held         (trs_held)
     );
 
     // Doppler estimator
@@ -327,6 +331,8 @@
         .steps_pending        (steps_pending),
         .doppler_summing      (doppler_summing),
         .doppler_busy         (doppler_busy),
+        .trs_held             (trs_held),
+        .idle_end             (idle_end),
         .commit_pending       (commit_pending),
         .pending_enable       (pending_enable),
         .pending_first_prb    (pending_first_prb),
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -424,9 +424,11 @@
         .q   (status_request_sync)
     );
 
+    // No reset, so the core keeps following the acknowledge through its own
+    // reset.
     sync_2ff u_reset_notice_ack_sync (
         .clk (clk_core),
-        .rst (rst_core),
+        .rst (1'b0),
         .d   (reset_notice_ack),
         .q   (reset_notice_ack_sync)
     );
@@ -507,8 +509,9 @@
     // acknowledge from before a short reset can still be passing the clk_cfg
     // synchronizer.
     logic status_capture;
+    logic notice_open;
 
-    assign status_capture = status_request_sync & ~status_ack & ~reset_notice;
+    assign status_capture = status_request_sync & ~status_ack & ~notice_open;
 
     always_ff @(posedge clk_core) begin
         if (rst_core) begin
@@ -533,11 +536,29 @@
 
     // The notice is set by the core reset itself and stays until the cfg
     // side has seen it, so a reset shorter than a cfg cycle is not missed.
+    // An acknowledge that was already high when the reset came, because clk_cfg
+    // had not yet seen the previous notice fall, lowers the notice but leaves
+    // it open: once the acknowledge has fallen the notice is raised again, and
+    // only an acknowledge seen after a low closes it.
+    logic notice_ack_low;
+
+    always_ff @(posedge clk_core) begin
+        if (~reset_notice_ack_sync)
+            notice_ack_low <= 1'b1;
+        else if (~rst_core & reset_notice)
+            notice_ack_low <= 1'b0;
+    end
+
     always_ff @(posedge clk_core) begin
         if (rst_core) begin
             reset_notice <= 1'b1;
-        end else if (reset_notice_ack_sync) begin
+            notice_open <= 1'b1;
+        end else if (reset_notice & reset_notice_ack_sync) begin
             reset_notice <= 1'b0;
+            if (notice_ack_low)
+                notice_open <= 1'b0;
+        end else if (notice_open & ~reset_notice & ~reset_notice_ack_sync) begin
+            reset_notice <= 1'b1;
         end
     end
 
--- a/rtl/context_scheduler.sv
+++ b/rtl/context_scheduler.sv
@@ -23,6 +23,8 @@
     input  logic          steps_pending,
     input  logic          doppler_summing,
     input  logic          doppler_busy,
+    input  logic          trs_held,
+    output logic          idle_end,
 
     // commit
     input  logic          commit_pending,
@@ -184,24 +186,27 @@
     assign doppler_open = doppler_busy | doppler_summing | steps_pending;
 
     // A commit is taken at once while disabled. While enabled, it is taken at
-    // a slot boundary once every update, write-back and Doppler access of the
-    // old slot has finished, or after 2^19 idle cycles. The idle count does
-    // not wait for the end of a TRS symbol that the stream left open.
+    // a slot boundary, or once the idle count is complete, when every update,
+    // write-back and Doppler access of the old slot has finished. With the
+    // count complete and a commit pending, the ingress ends a TRS symbol that
+    // the stream left open, and the commit waits for its sums or steps.
+    assign idle_end = commit_pending & idle_complete;
+
     always_comb begin
         commit_take = 1'b0;
         if (commit_pending & (run_state == RUN_NORMAL)) begin
             if (~cfg_enable)
                 commit_take = 1'b1;
-            else if (slot_boundary & ~symbol_open & ~doppler_open)
-                commit_take = 1'b1;
-            else if (idle_complete & ~symbol_open & ~doppler_busy)
+            else if ((slot_boundary | idle_complete) & ~symbol_open & ~doppler_open & ~trs_held)
                 commit_take = 1'b1;
         end
     end
 
     // idle count
     // The terms are registered, so the count lags the ports by two cycles,
-    // which is nothing against a slot of 491,520 cycles.
+    // which is nothing against a slot of 491,520 cycles. The estimator's work
+    // does not stop the count, so the end of a TRS symbol that the count
+    // makes due does not start it again.
     always_ff @(posedge clk) begin
         if (rst) begin
             pilot_offered <= 1'b0;
@@ -209,8 +214,7 @@
             idle_count <= '0;
         end else begin
             pilot_offered <= pilot_valid;
-            idle_cycle <= cfg_enable & ~pilot_offered & ~ingress_busy & ~symbol_open & ~est_valid
-                          & ~doppler_busy;
+            idle_cycle <= cfg_enable & ~pilot_offered & ~ingress_busy & ~symbol_open & ~est_valid;
             if (~idle_cycle | ~cfg_enable)
                 idle_count <= '0;
             else if (~idle_count[19])
--- a/rtl/pilot_ingress.sv
+++ b/rtl/pilot_ingress.sv
@@ -51,7 +51,10 @@
     output logic [6:0]   trs_bundle,
     output logic [143:0] trs_data,
     output logic         trs_end,
-    input  logic         trs_release
+    input  logic         trs_release,
+
+    input  logic         idle_end,
+    output logic         trs_held
 );
 
     // skid buffer
@@ -333,7 +336,9 @@
     logic        credit_taken;
 
     assign bundle_change = (need_a || need_b) && !new_symbol && trs_any && offset[11:0] >= trs_bundle_end;
-    assign end_due = trs_open && (current_last || (head_valid && new_symbol));
+    // A TRS symbol ends at its pilot_last, at the next symbol's first beat,
+    // or, with a commit pending, once the idle count is complete.
+    assign end_due = trs_open && (current_last || (head_valid && new_symbol) || idle_end);
     assign end_issue = end_due && credit;
     assign credit_taken = end_issue || (beat_processed && bundle_change);
 
@@ -365,6 +370,11 @@
         if (beat_processed && (need_a || need_b))
             trs_bundle_end <= (12'(bundle) + 12'd1) * 12'd48;
 
+    // A TRS symbol not yet handed to the estimator in full: open, or its end
+    // on the way. From the end on, the estimator's summing, busy and
+    // steps_pending take over without a gap.
+    assign trs_held = trs_open || trs_end;
+
     // processing condition
     logic start_ready;
     logic generator_ready;
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -20,8 +20,8 @@
     "+test=commit_change +seed=7 +stall_pilot=15 +stall_est=15 +busy_check=1"
     "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30 +busy_check=1"
     "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25 +busy_check=1"
-    "+test=back_to_back +seed=10 +stall_est=5 +busy_check=1"
-    "+test=registers,split_registers,status_clear,commit_seed,commit_seed_map,boundary_doppler,boundary_dmrs,idle_commit,reset_ports +seed=11 +busy_check=1"
+    "+test=back_to_back,idle_open_trs_disable +seed=10 +stall_est=5 +busy_check=1"
+    "+test=registers,split_registers,status_clear,commit_seed,commit_seed_map,boundary_doppler,boundary_dmrs,idle_commit,reset_ports,idle_open_trs +seed=11 +busy_check=1"
     "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10 +busy_check=1"
 )
 
--- a/tb/unit/config_tb.sv
+++ b/tb/unit/config_tb.sv
@@ -3,7 +3,8 @@
 // The bench plays the register master on clk_cfg and the scheduler on
 // clk_core. It covers the register map, the commit and status handshakes,
 // each reset alone with accesses during it and in the first cycle after it,
-// and a core reset in the middle of a status read.
+// a core reset in the middle of a status read, and two close core resets
+// around a status read.
 `timescale 1ns/1fs
 module config_tb;
 
@@ -113,6 +114,13 @@
     realtime     held_closest = 1.0e9;
     int          phase_hits [PhaseBins];
 
+    // counts of the close-reset sweep
+    logic        close_sweep = 1'b0;
+    int          close_spacing = 0;
+    int          close_windows = 0;
+    int          close_failures = 0;
+    int          close_phase_hits [PhaseBins];
+
     always @(posedge clk_core) begin
         if (held_open) begin
             if (rst_core === 1'b1)
@@ -141,16 +149,25 @@
             if (dut.status_data !== held_word) begin
                 held_changed = 1'b1;
                 held_change_time = last_core_edge;
+                held_before = held_word;
+                held_word = dut.status_data;
             end
             if (held_reset) begin
                 held_reset_windows++;
                 bin = int'(($realtime - last_core_edge) / CorePeriod * PhaseBins);
-                if (bin >= 0 && bin < PhaseBins)
+                if (bin >= 0 && bin < PhaseBins) begin
                     phase_hits[bin]++;
+                    if (close_sweep)
+                        close_phase_hits[bin]++;
+                end
+                if (close_sweep)
+                    close_windows++;
             end
             if (held_changed && dut.status_ack_sync === 1'b1 && dut.core_reset_sync !== 1'b1 &&
                 $realtime - held_change_time < CorePeriod) begin
                 held_failures++;
+                if (close_sweep)
+                    close_failures++;
                 if (short_reset)
                     held_short_failures++;
                 if ($realtime - held_change_time < CorePeriod)
@@ -160,7 +177,8 @@
                 if (held_failures <= 10)
                     fail($sformatf("held status word 0x%08h became 0x%08h at %0.3f ns, %0.0f ps before the clk_cfg edge that took the answer%s",
                                    held_before, held_word, held_change_time, 1000.0 * ($realtime - held_change_time),
-                                   short_reset ? ", core reset of 1 to 8 cycles" : ""));
+                                   short_reset ? ", core reset of 1 to 8 cycles" :
+                                   close_sweep ? $sformatf(", second of two core resets %0d cycles apart", close_spacing) : ""));
                 else
                     errors++;
             end
@@ -568,6 +586,60 @@
         if (held_reset_windows < 256)
             fail($sformatf("only %0d status handshakes met a core reset", held_reset_windows));
 
+        // Two 2-cycle core resets 16 to 24 cycles apart, with a read raised
+        // around the first. The second reset meets that read's answer on its
+        // way while clk_cfg still holds the first notice's acknowledge. The
+        // word changes at each reset, unlike the core's own values, so that a
+        // reload shows.
+        short_reset = 1'b0;
+        close_sweep = 1'b1;
+        for (int spacing = 16; spacing <= 24; spacing++) begin
+            close_spacing = spacing;
+            for (int offset = 0; offset < 32; offset++) begin
+                logic [31:0] word_before;
+                logic [31:0] word_between;
+                logic [31:0] word_after;
+                word_before = {8'h5A, 8'(spacing), 16'(offset)};
+                word_between = {8'hB4, 8'(spacing), 16'(offset)};
+                word_after = {8'hC3, 8'(spacing), 16'(offset)};
+                doppler_step = word_before;
+                check_register(10'h010, word_before, "DOPPLER_STEP before two close core resets");
+                repeat (offset % 8) @(negedge clk_core);
+                fork
+                    begin
+                        @(negedge clk_core);
+                        rst_core = 1'b1;
+                        doppler_step = word_between;
+                        repeat (2) @(negedge clk_core);
+                        rst_core = 1'b0;
+                        repeat (spacing) @(negedge clk_core);
+                        rst_core = 1'b1;
+                        doppler_step = word_after;
+                        repeat (2) @(negedge clk_core);
+                        rst_core = 1'b0;
+                    end
+                    begin
+                        repeat (offset / 8) @(negedge clk_cfg);
+                        access(1'b0, 10'h010, '0, data);
+                    end
+                join
+                if (data !== word_between && data !== word_after && data !== 32'h0)
+                    fail($sformatf("DOPPLER_STEP read 0x%08h across core resets %0d cycles apart, expected 0x%08h, 0x%08h or zero",
+                                   data, spacing, word_between, word_after));
+                repeat (40 + (offset * 7) % 13) @(negedge clk_core);
+            end
+        end
+        close_sweep = 1'b0;
+        $display("close core resets: %0d handshakes met by the second reset, %0d changed within one clk_core period of the clk_cfg edge that took the answer",
+                 close_windows, close_failures);
+        for (int bin = 0; bin < PhaseBins; bin++) begin
+            if (close_phase_hits[bin] == 0)
+                fail($sformatf("close core resets: no handshake met by the second reset with the clk_cfg edge %0.0f to %0.0f ps after a clk_core edge",
+                               1000.0 * CorePeriod * bin / PhaseBins, 1000.0 * CorePeriod * (bin + 1) / PhaseBins));
+        end
+        if (close_windows < 64)
+            fail($sformatf("close core resets: only %0d status handshakes met the second reset", close_windows));
+
         if (errors == 0)
             $display("PASS config_tb");
         else
--- a/tb/unit/doppler_tb.sv
+++ b/tb/unit/doppler_tb.sv
@@ -91,7 +91,9 @@
         .trs_bundle       (trs_bundle),
         .trs_data         (trs_data),
         .trs_end          (trs_end),
-        .trs_release      (trs_release)
+        .trs_release      (trs_release),
+        .idle_end         (1'b0),
+        .trs_held         ()
     );
 
     doppler_estimator u_estimator (
--- a/tb/unit/ingress_tb.sv
+++ b/tb/unit/ingress_tb.sv
@@ -78,7 +78,9 @@
         .trs_bundle       (trs_bundle),
         .trs_data         (trs_data),
         .trs_end          (trs_end),
-        .trs_release      (trs_release)
+        .trs_release      (trs_release),
+        .idle_end         (1'b0),
+        .trs_held         ()
     );
 
     // vectors
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -231,6 +231,38 @@
 ``boundary_dmrs``, ``idle_commit`` and ``reset_ports`` in
 ``+test=registers,...`` (seed 11).
 
+Release 1.7 cases
+-----------------
+
+Release 1.7 counts a cycle as idle while a TRS or other symbol is open, and an
+idle commit first ends such a symbol as if its last beat had carried
+``pilot_last``. The model ends it at the commit, and the generator replays
+each case with the last bundle of TRS 12 dropped and stops unless
+``DOPPLER_STEP`` and the estimates of DMRS 11 change. Replayed on release
+1.6, the model stops, since its idle count may or may not run with the symbol
+open. ``python3 model/make_cases.py --release-1.7 DIR`` builds every case as
+release 1.7 sees it and lists the files that differ from ``tests/cases``.
+
+=========================  ==============  ======  =========  ==========================================================
+Case                       Allocation      Beats   Estimates  What it exercises
+=========================  ==============  ======  =========  ==========================================================
+``idle_open_trs``          229, 44 PRB,    1,129   16         TRS 8 and TRS 12 of slot 3 (full-scale random data), and
+                           then 189, 3                        TRS 12 ends without ``pilot_last``. After a drain, an
+                           PRB                                allocation change is taken by the idle count with the
+                                                              symbol open. The steps must include bundle 10, and DMRS
+                                                              11 of slot 4 is rotated by them.
+``idle_open_trs_disable``  229, 44 PRB     2,113   176        The same stream, with a disabling commit taken by the
+                                                              idle count and an enabling commit taken at once with a
+                                                              sweep, as software does after a long pause. The steps of
+                                                              the open TRS 12 must survive both commits.
+=========================  ==============  ======  =========  ==========================================================
+
+``idle_open_trs`` follows the cases of ``+test=registers,...`` (seed 11,
+no stalls) and ``idle_open_trs_disable`` follows ``back_to_back`` (seed 10,
+``est_ready`` stalls only), so that the beats of each TRS symbol arrive one
+a cycle. The workload run holds no long idle, since sign-off takes its power
+figure from that run.
+
 Rules the cases keep
 --------------------
 
