diff --git a/design.json b/design.json
index 822b8c1..06500c2 100644
--- a/design.json
+++ b/design.json
@@ -64,17 +64,17 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=stalls +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300",
+      "+test=workload,split_full_band",
+      "+test=stalls,split_commit +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300",
       "+test=narrow_high +seed=3 +stall_pilot=10 +stall_est=10",
-      "+test=core_reset +seed=4 +stall_pilot=20 +stall_est=20",
-      "+test=cfg_reset +seed=5 +stall_pilot=20 +stall_est=20",
-      "+test=enable_hold +seed=6 +stall_pilot=10 +stall_est=10",
+      "+test=core_reset,split_core_reset +seed=4 +stall_pilot=20 +stall_est=20",
+      "+test=cfg_reset,split_cfg_reset +seed=5 +stall_pilot=20 +stall_est=20",
+      "+test=enable_hold,split_disabled,split_gain +seed=6 +stall_pilot=10 +stall_est=10",
       "+test=commit_change +seed=7 +stall_pilot=15 +stall_est=15",
       "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30",
       "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25",
       "+test=back_to_back +seed=10 +stall_est=5",
-      "+test=registers +seed=11",
+      "+test=registers,split_registers +seed=11",
       "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10"
     ],
     "timescale": "1ns/1ps"
diff --git a/rtl/channel_tracker.sv b/rtl/channel_tracker.sv
index e2449bc..eb026f9 100644
--- a/rtl/channel_tracker.sv
+++ b/rtl/channel_tracker.sv
@@ -93,6 +93,7 @@ module channel_tracker #(
     logic [8:0]  cfg_size;
     logic [15:0] cfg_noise_r;
     logic [15:0] cfg_noise_q;
+    logic [15:0] cfg_noise_q_b;
     logic [15:0] cfg_p_init;
     logic [13:0] cfg_dmrs_symbols;
     logic [3:0]  cfg_trs_first;
@@ -127,6 +128,7 @@ module channel_tracker #(
         .cfg_size          (cfg_size),
         .cfg_noise_r       (cfg_noise_r),
         .cfg_noise_q       (cfg_noise_q),
+        .cfg_noise_q_b     (cfg_noise_q_b),
         .cfg_p_init        (cfg_p_init),
         .cfg_dmrs_symbols  (cfg_dmrs_symbols),
         .cfg_trs_first     (cfg_trs_first),
@@ -433,6 +435,7 @@ module channel_tracker #(
         .factor_b    (factor_b),
         .factor_ab   (factor_ab),
         .noise_q     (cfg_noise_q),
+        .noise_q_b   (cfg_noise_q_b),
         .out_valid   (),
         .out_state   (predicted_state),
         .out_context ()
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index 2d22d7c..0f3d380 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -33,6 +33,7 @@ module config_registers (
     output logic [8:0]  cfg_size,
     output logic [15:0] cfg_noise_r,
     output logic [15:0] cfg_noise_q,
+    output logic [15:0] cfg_noise_q_b,
     output logic [15:0] cfg_p_init,
     output logic [13:0] cfg_dmrs_symbols,
     output logic [3:0]  cfg_trs_first,
@@ -64,6 +65,7 @@ module config_registers (
     localparam logic [9:0] ADDRESS_DMRS_ID = 10'h00A;
     localparam logic [9:0] ADDRESS_TRS_ID_A = 10'h00B;
     localparam logic [9:0] ADDRESS_TRS_ID_B = 10'h00C;
+    localparam logic [9:0] ADDRESS_NOISE_Q_B = 10'h00E;
     localparam logic [9:0] ADDRESS_DOPPLER_STEP = 10'h010;
     localparam logic [9:0] ADDRESS_SYMBOL_COUNT = 10'h011;
     localparam logic [9:0] ADDRESS_ESTIMATE_COUNT = 10'h012;
@@ -184,8 +186,13 @@ module config_registers (
     end
 
     // shadow registers and local read data
+    // Point B's noise, bit 16 separate and bits 15:0 q, is kept apart from
+    // the configuration word so that the word's register names stay as they
+    // were before it was added.
     configuration_t shadow;
     configuration_t transfer;
+    logic [16:0]    shadow_noise_q_b;
+    logic [16:0]    transfer_noise_q_b;
     logic           commit_busy;
     logic [31:0]    local_read_data;
 
@@ -204,6 +211,7 @@ module config_registers (
             ADDRESS_DMRS_ID: local_read_data[15:0] = shadow.dmrs_id;
             ADDRESS_TRS_ID_A: local_read_data[9:0] = shadow.trs_id_a;
             ADDRESS_TRS_ID_B: local_read_data[9:0] = shadow.trs_id_b;
+            ADDRESS_NOISE_Q_B: local_read_data[16:0] = shadow_noise_q_b;
             default: local_read_data = '0;
         endcase
     end
@@ -310,6 +318,13 @@ module config_registers (
         end
     end
 
+    always_ff @(posedge clk_cfg) begin
+        if (rst_cfg)
+            shadow_noise_q_b <= '0;
+        else if (register_write & (address_pin == ADDRESS_NOISE_Q_B))
+            shadow_noise_q_b <= write_data_pin[16:0];
+    end
+
     // commit handshake, cfg side
     typedef enum logic [1:0] {
         COMMIT_IDLE,
@@ -356,8 +371,10 @@ module config_registers (
     // The transfer copy has no reset. A cfg reset drops the request but must
     // not change data that the core may be sampling in the same cycle.
     always_ff @(posedge clk_cfg) begin
-        if (commit_start)
+        if (commit_start) begin
             transfer <= shadow;
+            transfer_noise_q_b <= shadow_noise_q_b;
+        end
     end
 
     // core reset notice, cleared by its own acknowledge
@@ -407,6 +424,7 @@ module config_registers (
 
     // commit handshake, core side
     configuration_t committed;
+    logic [16:0]    committed_noise_q_b;
     logic           commit_apply;
 
     assign commit_pending = commit_request_sync & ~commit_ack;
@@ -436,11 +454,19 @@ module config_registers (
         end
     end
 
+    always_ff @(posedge clk_core) begin
+        if (rst_core)
+            committed_noise_q_b <= '0;
+        else if (commit_apply)
+            committed_noise_q_b <= transfer_noise_q_b;
+    end
+
     assign cfg_enable = committed.enable;
     assign cfg_first_prb = committed.first_prb;
     assign cfg_size = committed.size;
     assign cfg_noise_r = committed.noise_r;
     assign cfg_noise_q = committed.noise_q;
+    assign cfg_noise_q_b = committed_noise_q_b[16] ? committed_noise_q_b[15:0] : committed.noise_q;
     assign cfg_p_init = committed.p_init;
     assign cfg_dmrs_symbols = committed.dmrs_symbols;
     assign cfg_trs_first = committed.trs_first;
diff --git a/rtl/predictor.sv b/rtl/predictor.sv
index 624858a..1559b46 100644
--- a/rtl/predictor.sv
+++ b/rtl/predictor.sv
@@ -1,6 +1,6 @@
 // The predictor rotates a context read from its state bank. The first stage
-// forms the twelve real products of g1 R_A, g2 R_B and P12 R_AB and adds q to
-// P11 and P22. The second stage sums the product pairs, rounds them by 14 bits
+// forms the twelve real products of g1 R_A, g2 R_B and P12 R_AB and adds each
+// point's q to P11 and P22. The second stage sums the product pairs, rounds them by 14 bits
 // and saturates. Both stages move only on advance, in step with the update lane.
 module predictor (
     input  logic         clk,
@@ -14,6 +14,7 @@ module predictor (
     input  logic [31:0]  factor_b,
     input  logic [31:0]  factor_ab,
     input  logic [15:0]  noise_q,
+    input  logic [15:0]  noise_q_b,
     output logic         out_valid,
     output logic [127:0] out_state,
     output logic [9:0]   out_context
@@ -58,6 +59,7 @@ module predictor (
     logic signed [15:0] ab_cos;
     logic signed [15:0] ab_sin;
     logic signed [15:0] q;
+    logic signed [15:0] q_b;
 
     assign a_cos = factor_a[15:0];
     assign a_sin = factor_a[31:16];
@@ -66,6 +68,7 @@ module predictor (
     assign ab_cos = factor_ab[15:0];
     assign ab_sin = factor_ab[31:16];
     assign q = noise_q;
+    assign q_b = noise_q_b;
 
     // products and covariance sums
     logic               stage1_valid;
@@ -107,7 +110,7 @@ module predictor (
         p12_re_sin <= p12_re * ab_sin;
         p12_im_cos <= p12_im * ab_cos;
         stage1_p11 <= saturate_17(17'(p11) + 17'(q));
-        stage1_p22 <= saturate_17(17'(p22) + 17'(q));
+        stage1_p22 <= saturate_17(17'(p22) + 17'(q_b));
     end
 
     // sums, rounding and saturation
diff --git a/tb/channel_tracker_tb.sv b/tb/channel_tracker_tb.sv
index 88bb1d3..4a2cb99 100644
--- a/tb/channel_tracker_tb.sv
+++ b/tb/channel_tracker_tb.sv
@@ -40,6 +40,9 @@ module channel_tracker_tb;
   localparam logic [1:0] RequestWrite = 2'd0;
   localparam logic [1:0] RequestRead = 2'd1;
   localparam logic [1:0] RequestReset = 2'd2;
+  localparam logic [1:0] RequestCaseReset = 2'd3;
+
+  localparam int CoreResetFollow = 32;
 
   localparam int CfgIdle = 0;
   localparam int CfgWait = 1;
@@ -116,7 +119,10 @@ module channel_tracker_tb;
   );
 
   // run settings
+  string test_list = "";
   string test_name = "";
+  string case_names [$];
+  int case_index = 0;
   int seed = 1;
   int stall_pilot = 0;
   int stall_est = 0;
@@ -183,10 +189,18 @@ module channel_tracker_tb;
   int cfg_resets = 0;
   int holds_started = 0;
 
+  // totals at the start of the current case
+  int case_start_beats = 0;
+  int case_start_checked = 0;
+  int case_start_dropped = 0;
+  int case_start_reads = 0;
+  int case_start_errors = 0;
+  int case_start_cycle = 0;
+
   task automatic report_error(input string message);
     error_count++;
     if (error_count <= ReportLimit)
-      $display("ERROR cycle %0d, operation %0d: %s", core_cycle, current_line, message);
+      $display("ERROR cycle %0d, %s operation %0d: %s", core_cycle, test_name, current_line, message);
     else if (error_count == ReportLimit + 1)
       $display("ERROR further errors are counted but not shown");
   endtask
@@ -196,7 +210,7 @@ module channel_tracker_tb;
     finishing = 1'b1;
     if (reason != "") report_error(reason);
     $display("test %s: %0d beats, %0d estimates checked, %0d dropped at resets, %0d register reads, %0d pass-through beats, %0d core resets, %0d configuration resets, %0d est_ready holds, longest register answer %0d clk_cfg cycles, %0d core cycles",
-             test_name, beats_accepted, estimates_checked, estimates_dropped, register_reads_checked,
+             test_list, beats_accepted, estimates_checked, estimates_dropped, register_reads_checked,
              pass_beats_checked, core_resets, cfg_resets, holds_started, longest_answer, core_cycle);
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -218,6 +232,10 @@ module channel_tracker_tb;
   logic enable_commit_issued = 1'b0;
   logic commit_may_wait = 1'b0;
   int sweep_guard_end = 0;
+  logic core_reset_quiet = 1'b0;
+  logic core_reset_follow = 1'b0;
+  logic core_release_wanted = 1'b0;
+  logic core_release_now = 1'b0;
 
   // register requests
   typedef struct packed {
@@ -228,6 +246,7 @@ module channel_tracker_tb;
   } cfg_request_t;
 
   cfg_request_t cfg_queue [$];
+  cfg_request_t follow_queue [$];
   int cfg_tickets = 0;
   int cfg_ticket_done = 0;
   int cfg_state = CfgReset;
@@ -250,6 +269,16 @@ module channel_tracker_tb;
     ticket = cfg_tickets;
   endtask
 
+  // accesses held back until the first clk_cfg cycle after a core reset
+  task automatic push_follow(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data);
+    cfg_request_t request;
+    request.kind = kind;
+    request.address = address;
+    request.data = data;
+    request.ticket = 0;
+    follow_queue.push_back(request);
+  endtask
+
   // pilot stream
   logic [159:0] beat_queue [$];
   logic beat_offered = 1'b0;
@@ -490,13 +519,20 @@ module channel_tracker_tb;
       core_reset_left = core_reset_request;
       core_reset_request = 0;
       reset_edge_cycle = core_cycle;
-
-      // A commit still waiting for a slot boundary is taken by the core once it is out of reset.
-      enable_commit_issued = commit_may_wait;
-      reset_read_pending = 1'b1;
       hold_left = 0;
-      core_resets++;
-      drop_expected();
+
+      // The reset between cases is a power-up: nothing is expected across it.
+      if (core_reset_quiet) begin
+        enable_commit_issued = 1'b0;
+        commit_may_wait = 1'b0;
+        est_pending = 1'b0;
+      end else begin
+        // A commit still waiting for a slot boundary is taken by the core once it is out of reset.
+        enable_commit_issued = commit_may_wait;
+        reset_read_pending = 1'b1;
+        core_resets++;
+        drop_expected();
+      end
     end else if (core_reset_active) begin
       last_progress_cycle = core_cycle;
       core_reset_left--;
@@ -507,10 +543,18 @@ module channel_tracker_tb;
         reset_read_pending = 1'b0;
       end
 
-      if (core_reset_left <= 0) begin
+      // With accesses to follow, the clk_cfg side picks the release so that the first of them
+      // is raised in the same clk_cfg cycle.
+      if (core_reset_left <= 0 && core_reset_follow && !core_release_now)
+        core_release_wanted = 1'b1;
+      else if (core_reset_left <= 0) begin
         rst_core_n <= 1'b1;
         core_reset_active = 1'b0;
         reset_release_cycle = core_cycle;
+        core_reset_quiet = 1'b0;
+        core_reset_follow = 1'b0;
+        core_release_wanted = 1'b0;
+        core_release_now = 1'b0;
       end
     end
   endtask
@@ -563,13 +607,14 @@ module channel_tracker_tb;
     end
 
     cfg_current = cfg_queue.pop_front();
-    if (cfg_current.kind == RequestReset) begin
+    if (cfg_current.kind == RequestReset || cfg_current.kind == RequestCaseReset) begin
       rst_cfg_n <= 1'b0;
       shadow_enable = 1'b0;
       cfg_reset_count = 0;
       cfg_reset_length = cfg_current.data;
-      cfg_probe = cfg_reset_length >= ProbeLength;
-      cfg_resets++;
+      cfg_probe = cfg_current.kind == RequestReset && cfg_reset_length >= ProbeLength;
+      if (cfg_current.kind == RequestReset)
+        cfg_resets++;
       cfg_state = CfgReset;
       drive_cfg_junk();
       return;
@@ -664,6 +709,18 @@ module channel_tracker_tb;
       default: ;
     endcase
 
+    // The core reset ends now, and the accesses that follow it start in this cycle.
+    if (cfg_state == CfgIdle && core_release_wanted && !core_release_now && cfg_queue.size() == 0) begin
+      while (follow_queue.size() > 0) begin
+        cfg_request_t request;
+        request = follow_queue.pop_front();
+        cfg_tickets++;
+        request.ticket = cfg_tickets;
+        cfg_queue.push_back(request);
+      end
+      core_release_now = 1'b1;
+    end
+
     if (cfg_state == CfgIdle)
       start_next_cfg();
   end
@@ -707,11 +764,10 @@ module channel_tracker_tb;
     return -1;
   endfunction
 
-  task automatic load_case();
-    string directory;
-    int file;
+  task automatic read_settings();
+    string name;
 
-    if (!$value$plusargs("test=%s", test_name))
+    if (!$value$plusargs("test=%s", test_list))
       finish_run("no +test=NAME given");
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("stall_pilot=%d", stall_pilot));
@@ -720,10 +776,29 @@ module channel_tracker_tb;
     if (stall_pilot < 0 || stall_pilot > 100 || stall_est < 0 || stall_est > 100 || est_hold < 0)
       finish_run("stall percentages must lie in 0 to 100 and est_hold must not be negative");
 
-    pilot_random = {32'h9E37_79B9, 32'(seed)} ^ 64'h1;
-    est_random = {32'h85EB_CA6B, 32'(seed)} ^ 64'h2;
-    pass_random = {32'hC2B2_AE35, 32'(seed)} ^ 64'h3;
-    cfg_random = {32'h27D4_EB2F, 32'(seed)} ^ 64'h4;
+    // +test=NAME,NAME,... runs the cases one after another
+    name = "";
+    for (int index = 0; index <= test_list.len(); index++) begin
+      if (index == test_list.len() || test_list[index] == ",") begin
+        if (name == "")
+          finish_run({"empty case name in +test=", test_list});
+        case_names.push_back(name);
+        name = "";
+      end else begin
+        name = {name, string'(test_list[index])};
+      end
+    end
+  endtask
+
+  task automatic load_case();
+    string directory;
+    int file;
+
+    // The first case draws exactly as a run of that case alone.
+    pilot_random = {32'h9E37_79B9, 32'(seed) ^ (32'(case_index) << 16)} ^ 64'h1;
+    est_random = {32'h85EB_CA6B, 32'(seed) ^ (32'(case_index) << 16)} ^ 64'h2;
+    pass_random = {32'hC2B2_AE35, 32'(seed) ^ (32'(case_index) << 16)} ^ 64'h3;
+    cfg_random = {32'h27D4_EB2F, 32'(seed) ^ (32'(case_index) << 16)} ^ 64'h4;
 
     directory = {"tests/cases/", test_name, "/"};
     file = $fopen({directory, "stimulus.hex"}, "r");
@@ -743,6 +818,8 @@ module channel_tracker_tb;
     $readmemh({directory, "stimulus.hex"}, stimulus);
     $readmemh({directory, "expected.hex"}, expected);
 
+    stimulus_lines = 0;
+    expected_lines = 0;
     while (stimulus_lines < StimulusDepth && stimulus[stimulus_lines] !== '1)
       stimulus_lines++;
     while (expected_lines < ExpectedDepth && expected[expected_lines] !== '1)
@@ -752,24 +829,43 @@ module channel_tracker_tb;
     if (stimulus_lines == StimulusDepth || expected_lines == ExpectedDepth)
       finish_run("case files longer than the testbench memories");
 
+    expected_head = 0;
+    held_line = -1;
+    held_pending = 1'b0;
+    measure_armed = 1'b0;
+    measure_started = 1'b0;
+    case_start_beats = beats_accepted;
+    case_start_checked = estimates_checked;
+    case_start_dropped = estimates_dropped;
+    case_start_reads = register_reads_checked;
+    case_start_errors = error_count;
+    case_start_cycle = core_cycle;
+
     $display("test %s: %0d operations, %0d expected estimates, seed %0d, stall_pilot %0d%%, stall_est %0d%%, est_hold %0d, clk_core %0.5f ns",
              test_name, stimulus_lines, expected_lines, seed, stall_pilot, stall_est, est_hold, core_period_ns);
   endtask
 
-  initial begin : operations
+  // both resets at once, as at power-up
+  task automatic reset_between_cases();
+    int ticket;
+    while (cfg_queue.size() > 0 || cfg_state != CfgIdle)
+      @(negedge clk_core);
+    core_reset_quiet = 1'b1;
+    core_reset_request = InitialResetCycles;
+    push_cfg(RequestCaseReset, 10'h0, InitialCfgResetCycles, ticket);
+    @(negedge clk_core);
+    while (core_reset_request > 0 || core_reset_active || cfg_queue.size() > 0 || cfg_state != CfgIdle)
+      @(negedge clk_core);
+    repeat (8) @(negedge clk_core);
+  endtask
+
+  task automatic run_case();
     logic [159:0] op;
     int ticket;
     int preissued_line;
     int line;
 
-    load_case();
     preissued_line = -1;
-
-    // initial resets
-    while (core_reset_active || cfg_state != CfgIdle)
-      @(negedge clk_core);
-    repeat (8) @(negedge clk_core);
-
     for (line = 0; line < stimulus_lines; line++) begin
       op = stimulus[line];
       current_line = line + 1;
@@ -810,7 +906,8 @@ module channel_tracker_tb;
           drain();
         end
 
-        // The next beat is offered through the reset and must wait for the enable.
+        // The next beat is offered through the reset and must wait for the enable. With bit 32
+        // set, the register accesses that follow start in the first clk_cfg cycle after the reset.
         OpCoreReset: begin
           settle_stream();
           held_line = next_line_with(line + 1, OpBeat);
@@ -818,6 +915,19 @@ module channel_tracker_tb;
             held_beat = stimulus[held_line];
             held_pending = 1'b1;
           end
+          if (op[CoreResetFollow]) begin
+            preissued_line = line;
+            while (preissued_line + 1 < stimulus_lines &&
+                   (stimulus[preissued_line + 1][159:156] == OpRead ||
+                    stimulus[preissued_line + 1][159:156] == OpWrite)) begin
+              preissued_line++;
+              push_follow(stimulus[preissued_line][159:156] == OpWrite ? RequestWrite : RequestRead,
+                          stimulus[preissued_line][41:32], stimulus[preissued_line][31:0]);
+            end
+            if (follow_queue.size() == 0)
+              finish_run($sformatf("operation %0d: a core reset with accesses to follow has none", line + 1));
+            core_reset_follow = 1'b1;
+          end
           core_reset_request = op[31:0] > 0 ? op[31:0] : 1;
           @(negedge clk_core);
           while (core_reset_request > 0 || core_reset_active)
@@ -863,7 +973,7 @@ module channel_tracker_tb;
 
     // end of the case
     settle_stream();
-    while (commit_due.size() > 0 || cfg_queue.size() > 0 || cfg_state != CfgIdle)
+    while (commit_due.size() > 0 || follow_queue.size() > 0 || cfg_queue.size() > 0 || cfg_state != CfgIdle)
       @(negedge clk_core);
     drain();
 
@@ -876,6 +986,32 @@ module channel_tracker_tb;
     if (expected_head < expected_lines)
       report_error($sformatf("%0d estimates missing, first %s", expected_lines - expected_head,
                              describe_estimate(expected[expected_head][82:0])));
+
+    $display("case %s: %0d beats, %0d estimates checked, %0d dropped at resets, %0d register reads, %0d core cycles, %0d errors",
+             test_name, beats_accepted - case_start_beats, estimates_checked - case_start_checked,
+             estimates_dropped - case_start_dropped, register_reads_checked - case_start_reads,
+             core_cycle - case_start_cycle, error_count - case_start_errors);
+  endtask
+
+  initial begin : operations
+    read_settings();
+    test_name = case_names[0];
+    load_case();
+
+    // initial resets
+    while (core_reset_active || cfg_state != CfgIdle)
+      @(negedge clk_core);
+    repeat (8) @(negedge clk_core);
+
+    for (case_index = 0; case_index < case_names.size(); case_index++) begin
+      if (case_index > 0) begin
+        reset_between_cases();
+        test_name = case_names[case_index];
+        load_case();
+      end
+      run_case();
+    end
+
     if (est_hold > 0 && holds_started < MinimumHolds)
       report_error($sformatf("only %0d est_ready holds happened", holds_started));
 
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 420ed0d..e8107c5 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -11,17 +11,17 @@ cell_library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/
 
 # One run per line. Keep in step with the bench entry of design.json.
 runs=(
-    "+test=workload"
-    "+test=stalls +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300"
+    "+test=workload,split_full_band"
+    "+test=stalls,split_commit +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300"
     "+test=narrow_high +seed=3 +stall_pilot=10 +stall_est=10"
-    "+test=core_reset +seed=4 +stall_pilot=20 +stall_est=20"
-    "+test=cfg_reset +seed=5 +stall_pilot=20 +stall_est=20"
-    "+test=enable_hold +seed=6 +stall_pilot=10 +stall_est=10"
+    "+test=core_reset,split_core_reset +seed=4 +stall_pilot=20 +stall_est=20"
+    "+test=cfg_reset,split_cfg_reset +seed=5 +stall_pilot=20 +stall_est=20"
+    "+test=enable_hold,split_disabled,split_gain +seed=6 +stall_pilot=10 +stall_est=10"
     "+test=commit_change +seed=7 +stall_pilot=15 +stall_est=15"
     "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30"
     "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25"
     "+test=back_to_back +seed=10 +stall_est=5"
-    "+test=registers +seed=11"
+    "+test=registers,split_registers +seed=11"
     "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10"
 )
 
diff --git a/tb/unit/config_tb.sv b/tb/unit/config_tb.sv
index a23eba1..9933886 100644
--- a/tb/unit/config_tb.sv
+++ b/tb/unit/config_tb.sv
@@ -31,6 +31,7 @@ module config_tb;
     logic [8:0]  cfg_size;
     logic [15:0] cfg_noise_r;
     logic [15:0] cfg_noise_q;
+    logic [15:0] cfg_noise_q_b;
     logic [15:0] cfg_p_init;
     logic [13:0] cfg_dmrs_symbols;
     logic [3:0]  cfg_trs_first;
@@ -65,6 +66,7 @@ module config_tb;
         .cfg_size          (cfg_size),
         .cfg_noise_r       (cfg_noise_r),
         .cfg_noise_q       (cfg_noise_q),
+        .cfg_noise_q_b     (cfg_noise_q_b),
         .cfg_p_init        (cfg_p_init),
         .cfg_dmrs_symbols  (cfg_dmrs_symbols),
         .cfg_trs_first     (cfg_trs_first),
@@ -128,6 +130,25 @@ module config_tb;
         expect_value(data, expected, what);
     endtask
 
+    task automatic write_immediate(input logic [9:0] address, input logic [31:0] data);
+        logic [31:0] unused;
+        access(1'b1, address, data, unused, 1'b1);
+    endtask
+
+    task automatic commit_and_wait();
+        logic [31:0] data;
+        int polls;
+        write_register(10'h002, 32'h0000_0001);
+        polls = 0;
+        do begin
+            access(1'b0, 10'h002, '0, data);
+            polls++;
+        end while (data[0] === 1'b1 && polls < 100);
+        if (data[0] !== 1'b0)
+            fail("commit never taken");
+        repeat (4) @(posedge clk_core);
+    endtask
+
     // scheduler side, taking a pending commit after a delay
     int take_delay = 0;
     int commits_taken = 0;
@@ -177,12 +198,15 @@ module config_tb;
         check_register(10'h00A, 32'h0000_0000, "DMRS_ID");
         check_register(10'h00B, 32'h0000_0000, "TRS_ID_A");
         check_register(10'h00C, 32'h0000_0001, "TRS_ID_B");
+        check_register(10'h00D, 32'h0000_0000, "unused 0x00D");
+        check_register(10'h00E, 32'h0000_0000, "NOISE_Q_B");
         check_register(10'h010, 32'h1234_5678, "DOPPLER_STEP");
         check_register(10'h011, 32'h0000_0000, "SYMBOL_COUNT");
         check_register(10'h012, 32'h0000_0000, "ESTIMATE_COUNT");
         check_register(10'h0FF, 32'h0000_0000, "unused address");
         expect_value({cfg_size, 7'd0, cfg_first_prb}, {9'd273, 7'd0, 9'd0}, "committed allocation at reset");
         expect_value(cfg_noise_r, 16'h0100, "committed r at reset");
+        expect_value(cfg_noise_q_b, 16'h0010, "point B's q at reset");
 
         // field masks, read-only and unused addresses
         write_register(10'h001, 32'hFFFF_FFFF);
@@ -191,6 +215,8 @@ module config_tb;
         write_register(10'h008, 32'hFFFF_FFFF);
         write_register(10'h009, 32'hFFFF_FFFF);
         write_register(10'h00B, 32'hFFFF_FFFF);
+        write_register(10'h00D, 32'hFFFF_FFFF);
+        write_register(10'h00E, 32'hFFFF_FFFF);
         write_register(10'h000, 32'h0);
         write_register(10'h010, 32'h0);
         write_register(10'h3FF, 32'hFFFF_FFFF);
@@ -200,6 +226,9 @@ module config_tb;
         check_register(10'h008, 32'h0000_3FFF, "DMRS_SYMBOLS mask");
         check_register(10'h009, 32'h0000_00FF, "TRS_SYMBOLS mask");
         check_register(10'h00B, 32'h0000_03FF, "TRS_ID_A mask");
+        check_register(10'h00D, 32'h0000_0000, "unused 0x00D after a write");
+        check_register(10'h00E, 32'h0001_FFFF, "NOISE_Q_B mask");
+        check_register(10'h006, 32'h0000_0010, "NOISE_Q beside NOISE_Q_B");
         check_register(10'h000, 32'h4354_0001, "ID after a write");
         check_register(10'h3FF, 32'h0000_0000, "unused address after a write");
 
@@ -221,6 +250,8 @@ module config_tb;
         expect_value(cfg_noise_r, 16'h0001, "r clamped to 1");
         expect_value(cfg_dmrs_id, 16'hBEEF, "committed DMRS_ID");
         expect_value(cfg_enable, 1'b1, "committed enable");
+        expect_value(cfg_noise_q, 16'h0010, "committed q of point A");
+        expect_value(cfg_noise_q_b, 16'hFFFF, "committed q of point B with separate high");
         if (commits_taken != 1)
             fail("the second commit written while one was pending was taken");
         check_register(10'h004, 32'h0010_0005, "shadow written after the commit");
@@ -259,6 +290,8 @@ module config_tb;
         check_register(10'h003, 32'h0000_0003, "STATUS during the core reset");
         check_register(10'h004, 32'h0010_0005, "shadow during the core reset");
         expect_value({cfg_size, 7'd0, cfg_first_prb}, {9'd273, 7'd0, 9'd0}, "committed allocation in core reset");
+        expect_value(cfg_noise_q_b, 16'h0010, "point B's q in core reset");
+        check_register(10'h00E, 32'h0001_FFFF, "NOISE_Q_B shadow during the core reset");
         @(negedge clk_cfg);
         rst_core = 1'b0;
         check_register(10'h011, 32'h0000_0000, "SYMBOL_COUNT right after the core reset", 1'b1);
@@ -328,6 +361,44 @@ module config_tb;
         expect_value(cfg_noise_r, 16'h0100, "committed r kept over a configuration reset");
         check_register(10'h002, 32'h0000_0000, "COMMIT after the configuration reset");
         check_register(10'h003, 32'h0000_0004, "STATUS after the configuration reset");
+        check_register(10'h00E, 32'h0000_0000, "NOISE_Q_B after the configuration reset");
+
+        // point B's q through commits, with separate low and high
+        write_register(10'h00E, 32'h0001_8001);
+        commit_and_wait();
+        expect_value(cfg_noise_q_b, 16'h8001, "committed q of point B");
+        expect_value(cfg_noise_q, 16'h0010, "q of point A beside point B's");
+        write_register(10'h00E, 32'h0000_7777);
+        commit_and_wait();
+        expect_value(cfg_noise_q_b, 16'h0010, "point B's q with separate low");
+        write_register(10'h006, 32'h0000_0123);
+        write_register(10'h00E, 32'h0001_4444);
+        commit_and_wait();
+        expect_value(cfg_noise_q_b, 16'h4444, "committed q of point B again");
+
+        // each reset alone, with a write of NOISE_Q_B in the first cycle after it
+        @(negedge clk_cfg);
+        rst_cfg = 1'b1;
+        repeat (10) @(negedge clk_cfg);
+        rst_cfg = 1'b0;
+        write_immediate(10'h00E, 32'h0001_2222);
+        expect_value(cfg_noise_q_b, 16'h4444, "point B's q kept over a configuration reset");
+        check_register(10'h00E, 32'h0001_2222, "NOISE_Q_B written right after the configuration reset");
+        check_register(10'h006, 32'h0000_0010, "NOISE_Q after the configuration reset");
+        commit_and_wait();
+        expect_value(cfg_noise_q_b, 16'h2222, "point B's q written right after the configuration reset");
+
+        @(negedge clk_core);
+        rst_core = 1'b1;
+        repeat (4) @(posedge clk_cfg);
+        expect_value(cfg_noise_q_b, 16'h0010, "point B's q in the second core reset");
+        @(negedge clk_cfg);
+        rst_core = 1'b0;
+        write_immediate(10'h00E, 32'h0001_3333);
+        check_register(10'h00E, 32'h0001_3333, "NOISE_Q_B written right after the core reset");
+        expect_value(cfg_noise_q_b, 16'h0010, "point B's q before the commit");
+        commit_and_wait();
+        expect_value(cfg_noise_q_b, 16'h3333, "point B's q written right after the core reset");
 
         if (errors == 0)
             $display("PASS config_tb");
diff --git a/tb/unit/make_front_vectors.py b/tb/unit/make_front_vectors.py
index 12a3a24..8e77c51 100644
--- a/tb/unit/make_front_vectors.py
+++ b/tb/unit/make_front_vectors.py
@@ -445,7 +445,7 @@ def doppler_vectors(directory, rng):
 
 # Predictor
 
-def predictor_vectors(directory, rng):
+def predictor_vectors(directory, rng, rng_b):
     words = []
     corners = [(-32768,) * 8, (32767,) * 8, (0,) * 8]
     for index in range(4000):
@@ -460,10 +460,15 @@ def predictor_vectors(directory, rng):
             else:
                 factors.append((random_sample(rng, 0.3), random_sample(rng, 0.3)))
         q = random_sample(rng, 0.2)
-        expected = predict(state, factors[0], factors[1], factors[2], q)
-        words.append(pack_state(expected) << 240 | u16(q) << 224 | pack16(*factors[2]) << 192
-                     | pack16(*factors[1]) << 160 | pack16(*factors[0]) << 128 | pack_state(state))
-    write_hex(os.path.join(directory, 'predictor.hex'), 368, words)
+        # Point B's q has a generator of its own, so the other vectors stay as
+        # they were before it was added. It equals point A's q in a third of
+        # the contexts, as with separate low.
+        q_b = q if rng_b.random() < 0.3 else random_sample(rng_b, 0.2)
+        expected = predict(state, factors[0], factors[1], factors[2], q, q_b)
+        words.append(pack_state(expected) << 256 | u16(q_b) << 240 | u16(q) << 224
+                     | pack16(*factors[2]) << 192 | pack16(*factors[1]) << 160
+                     | pack16(*factors[0]) << 128 | pack_state(state))
+    write_hex(os.path.join(directory, 'predictor.hex'), 384, words)
 
 
 def main():
@@ -475,7 +480,7 @@ def main():
     rng = random.Random(arguments.seed)
     cordic_vectors(arguments.directory, rng)
     gold_vectors(arguments.directory, rng)
-    predictor_vectors(arguments.directory, rng)
+    predictor_vectors(arguments.directory, rng, random.Random(arguments.seed + 1000))
     names = ingress_vectors(arguments.directory, rng) + doppler_vectors(arguments.directory, rng)
     with open(os.path.join(arguments.directory, 'streams.txt'), 'w') as out:
         out.write('\n'.join(names) + '\n')
diff --git a/tb/unit/predictor_tb.sv b/tb/unit/predictor_tb.sv
index b366ce9..eaff6e3 100644
--- a/tb/unit/predictor_tb.sv
+++ b/tb/unit/predictor_tb.sv
@@ -1,4 +1,4 @@
-// Predictor testbench with random states, factors and advance
+// Predictor testbench with random states, factors, q of each point and advance
 `timescale 1ns / 1ps
 
 module predictor_tb;
@@ -13,6 +13,7 @@ module predictor_tb;
     logic [31:0]  factor_b = '0;
     logic [31:0]  factor_ab = '0;
     logic [15:0]  noise_q = '0;
+    logic [15:0]  noise_q_b = '0;
     logic         out_valid;
     logic [127:0] out_state;
     logic [9:0]   out_context;
@@ -31,12 +32,13 @@ module predictor_tb;
         .factor_b    (factor_b),
         .factor_ab   (factor_ab),
         .noise_q     (noise_q),
+        .noise_q_b   (noise_q_b),
         .out_valid   (out_valid),
         .out_state   (out_state),
         .out_context (out_context)
     );
 
-    logic [367:0] words [0:4095];
+    logic [383:0] words [0:4095];
     string        directory;
     int           errors = 0;
     int           checked = 0;
@@ -59,6 +61,7 @@ module predictor_tb;
                     factor_b = words[sent][191:160];
                     factor_ab = words[sent][223:192];
                     noise_q = words[sent][239:224];
+                    noise_q_b = words[sent][255:240];
                     in_context = 10'(sent);
                 end else begin
                     in_valid = 1'b0;
@@ -86,9 +89,9 @@ module predictor_tb;
             entered_context[0] <= in_context;
             if (out_valid) begin
                 checked++;
-                if (out_state !== words[checked][367:240]) begin
+                if (out_state !== words[checked][383:256]) begin
                     errors++;
-                    $error("context %0d: got %h, expected %h", checked, out_state, words[checked][367:240]);
+                    $error("context %0d: got %h, expected %h", checked, out_state, words[checked][383:256]);
                 end
             end
         end
@@ -98,7 +101,7 @@ module predictor_tb;
         if (!$value$plusargs("vectors=%s", directory))
             directory = "build/front/vectors";
         $readmemh({directory, "/predictor.hex"}, words);
-        if (words[0] === 368'hx)
+        if (words[0] === 384'hx)
             $fatal(1, "vectors missing in %s", directory);
         total = int'(words[0]);
         void'($urandom(seed));
