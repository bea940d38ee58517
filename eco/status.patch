Release 1.5: STATUS.core_was_reset becomes write-1-to-clear, STATUS.busy
(bit 4) is new, and ID reads 0x4354_0002. Applied after eco/noise.patch and
eco/sram_gating.patch to a copy of the RTL, testbench and cases (make
status-source), and built as a metal-only change on release 1.4's layout.
The testbench gains the est_ready hold (operation 9), accesses during a core
reset (bit 33) and the busy check (+busy_check=1), and reads its cases from
the copy (+cases). The case hunks are the nine reads of locked cases that
the changes alter, as python3 model/make_cases.py --release-1.5-locked DIR
writes and lists them; the release 1.5 cases themselves are in tests/cases.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -64,18 +64,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload,split_full_band",
-      "+test=stalls,split_commit +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300",
-      "+test=narrow_high +seed=3 +stall_pilot=10 +stall_est=10",
-      "+test=core_reset,split_core_reset +seed=4 +stall_pilot=20 +stall_est=20",
-      "+test=cfg_reset,split_cfg_reset +seed=5 +stall_pilot=20 +stall_est=20",
-      "+test=enable_hold,split_disabled,split_gain +seed=6 +stall_pilot=10 +stall_est=10",
-      "+test=commit_change +seed=7 +stall_pilot=15 +stall_est=15",
-      "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30",
-      "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25",
-      "+test=back_to_back +seed=10 +stall_est=5",
-      "+test=registers,split_registers +seed=11",
-      "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10"
+      "+test=workload,split_full_band +busy_check=1 +cases=build/status/source/tests/cases",
+      "+test=stalls,split_commit +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300 +busy_check=1 +cases=build/status/source/tests/cases",
+      "+test=narrow_high,status_busy +seed=3 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/status/source/tests/cases",
+      "+test=core_reset,split_core_reset,status_reset +seed=4 +stall_pilot=20 +stall_est=20 +busy_check=1 +cases=build/status/source/tests/cases",
+      "+test=cfg_reset,split_cfg_reset +seed=5 +stall_pilot=20 +stall_est=20 +busy_check=1 +cases=build/status/source/tests/cases",
+      "+test=enable_hold,split_disabled,split_gain +seed=6 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/status/source/tests/cases",
+      "+test=commit_change +seed=7 +stall_pilot=15 +stall_est=15 +busy_check=1 +cases=build/status/source/tests/cases",
+      "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30 +busy_check=1 +cases=build/status/source/tests/cases",
+      "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25 +busy_check=1 +cases=build/status/source/tests/cases",
+      "+test=back_to_back +seed=10 +stall_est=5 +busy_check=1 +cases=build/status/source/tests/cases",
+      "+test=registers,split_registers,status_clear +seed=11 +busy_check=1 +cases=build/status/source/tests/cases",
+      "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10 +busy_check=1 +cases=build/status/source/tests/cases"
     ],
     "timescale": "1ns/1ps"
   },
@@ -100,4 +100,4 @@
     "kind": "own",
     "documents": []
   }
-}
\ No newline at end of file
+}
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
diff -ruN a/tb/channel_tracker_tb.sv b/tb/channel_tracker_tb.sv
--- a/tb/channel_tracker_tb.sv
+++ b/tb/channel_tracker_tb.sv
@@ -20,10 +20,15 @@
   localparam int ReportLimit = 20;
   localparam int ErrorLimit = 200;
   localparam int MinimumHolds = 3;
+  localparam int BusyQuiet = 2000;
+  localparam int BusyMargin = 2;
+  localparam int BusyResetDelay = 8;
+  localparam int ProbeGap = 16;
 
   localparam logic [9:0] AddrId = 10'h000;
   localparam logic [9:0] AddrControl = 10'h001;
   localparam logic [9:0] AddrCommit = 10'h002;
+  localparam logic [9:0] AddrStatus = 10'h003;
   localparam logic [9:0] AddrEstimateCount = 10'h012;
 
   localparam logic [3:0] OpBeat = 4'd0;
@@ -35,14 +40,17 @@
   localparam logic [3:0] OpCfgReset = 4'd6;
   localparam logic [3:0] OpMeasure = 4'd7;
   localparam logic [3:0] OpDelayedCommit = 4'd8;
+  localparam logic [3:0] OpEstHold = 4'd9;
   localparam logic [3:0] OpEnd = 4'd15;
 
-  localparam logic [1:0] RequestWrite = 2'd0;
-  localparam logic [1:0] RequestRead = 2'd1;
-  localparam logic [1:0] RequestReset = 2'd2;
-  localparam logic [1:0] RequestCaseReset = 2'd3;
+  localparam logic [2:0] RequestWrite = 3'd0;
+  localparam logic [2:0] RequestRead = 3'd1;
+  localparam logic [2:0] RequestReset = 3'd2;
+  localparam logic [2:0] RequestCaseReset = 3'd3;
+  localparam logic [2:0] RequestProbe = 3'd4;
 
   localparam int CoreResetFollow = 32;
+  localparam int CoreResetDuring = 33;
 
   localparam int CfgIdle = 0;
   localparam int CfgWait = 1;
@@ -120,6 +128,7 @@
 
   // run settings
   string test_list = "";
+  string case_folder = "tests/cases";
   string test_name = "";
   string case_names [$];
   int case_index = 0;
@@ -127,6 +136,7 @@
   int stall_pilot = 0;
   int stall_est = 0;
   int est_hold = 0;
+  int busy_check = 0;
   real core_period_ns = 1.01725;
 
   // clocks
@@ -150,6 +160,7 @@
   logic [63:0] est_random = 64'h0;
   logic [63:0] pass_random = 64'h0;
   logic [63:0] cfg_random = 64'h0;
+  logic [63:0] probe_random = 64'h0;
 
   function automatic logic [31:0] draw(inout logic [63:0] state);
     logic [63:0] product;
@@ -196,6 +207,9 @@
   int case_start_reads = 0;
   int case_start_errors = 0;
   int case_start_cycle = 0;
+  int case_start_busy_one = 0;
+  int case_start_busy_zero = 0;
+  int case_start_probes = 0;
 
   task automatic report_error(input string message);
     error_count++;
@@ -237,9 +251,15 @@
   logic core_release_wanted = 1'b0;
   logic core_release_now = 1'b0;
 
+  // core reset whose accesses are made during it
+  logic core_reset_during = 1'b0;
+  int reset_trigger_ticket = 0;
+  int reset_trigger_length = 0;
+  int during_last_ticket = 0;
+
   // register requests
   typedef struct packed {
-    logic [1:0] kind;
+    logic [2:0] kind;
     logic [9:0] address;
     logic [31:0] data;
     logic [31:0] ticket;
@@ -257,7 +277,7 @@
   logic cfg_probe = 1'b0;
   logic shadow_enable = 1'b0;
 
-  task automatic push_cfg(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data,
+  task automatic push_cfg(input logic [2:0] kind, input logic [9:0] address, input logic [31:0] data,
                           output int ticket);
     cfg_request_t request;
     cfg_tickets++;
@@ -270,7 +290,7 @@
   endtask
 
   // accesses held back until the first clk_cfg cycle after a core reset
-  task automatic push_follow(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data);
+  task automatic push_follow(input logic [2:0] kind, input logic [9:0] address, input logic [31:0] data);
     cfg_request_t request;
     request.kind = kind;
     request.address = address;
@@ -292,6 +312,7 @@
   logic est_pending = 1'b0;
   logic [82:0] est_pending_fields = '0;
   int hold_left = 0;
+  logic case_est_hold = 1'b0;
 
   // throughput measurement
   logic measure_armed = 1'b0;
@@ -309,6 +330,37 @@
   logic pass_carried_seen = 1'b0;
   logic [287:0] pass_carried_data = '0;
 
+  // Bounds on STATUS.busy from the ports. Busy must read 1 from just after a
+  // beat is taken until the last estimate of its DMRS symbol is, and 0 during
+  // a core reset and once nothing has been taken for a while with every
+  // estimate of a begun symbol sent. The accepted symbols are matched to
+  // expected.hex by their tags, oldest first.
+  typedef struct packed {
+    logic [4:0] slot;
+    logic [3:0] symbol;
+  } tags_t;
+
+  tags_t instance_tags [$];
+  int instance_first_cycle [$];
+  tags_t last_beat_tags = '0;
+  logic instance_open = 1'b0;
+  logic accepted_since_reset = 1'b0;
+  int run_head = -1;
+  int run_instance = -1;
+  int run_search_from = 0;
+  logic must_one = 1'b0;
+  logic must_zero = 1'b0;
+  int must_one_since = 0;
+  int must_zero_since = 0;
+
+  // probe reads of STATUS
+  logic probe_pause = 1'b0;
+  int probe_wait = 0;
+  int probe_start_cycle = 0;
+  int probes_made = 0;
+  int busy_checked_one = 0;
+  int busy_checked_zero = 0;
+
   //--------------------------------------------------------------------------
   // clk_core side
 
@@ -367,11 +419,88 @@
     end
   endtask
 
+  function automatic tags_t expected_tags(input int line);
+    tags_t tags;
+    tags.slot = expected[line][78:74];
+    tags.symbol = expected[line][82:79];
+    return tags;
+  endfunction
+
+  function automatic logic starts_run(input int line);
+    if (line >= expected_lines || expected[line][95] || line == 0 || expected[line - 1][95])
+      return 1'b1;
+    return expected_tags(line - 1) != expected_tags(line);
+  endfunction
+
+  task automatic clear_busy_bounds();
+    instance_tags.delete();
+    instance_first_cycle.delete();
+    instance_open = 1'b0;
+    accepted_since_reset = 1'b0;
+    run_head = -1;
+    run_instance = -1;
+    run_search_from = 0;
+  endtask
+
+  task automatic note_accepted_beat();
+    tags_t tags;
+    tags.slot = pilot_slot;
+    tags.symbol = pilot_symbol;
+    if (!accepted_since_reset || !instance_open || tags != last_beat_tags) begin
+      instance_tags.push_back(tags);
+      instance_first_cycle.push_back(core_cycle);
+    end
+    instance_open = !pilot_last;
+    last_beat_tags = tags;
+    accepted_since_reset = 1'b1;
+  endtask
+
+  task automatic update_busy_bounds();
+    logic one;
+    logic zero;
+
+    // the accepted symbol of the next expected estimate
+    if (expected_head != run_head) begin
+      if (run_head < 0 || starts_run(expected_head)) begin
+        if (run_instance >= 0)
+          run_search_from = run_instance + 1;
+        run_instance = -1;
+      end
+      run_head = expected_head;
+    end
+    if (run_instance < 0 && expected_head < expected_lines && !expected[expected_head][95]) begin
+      for (int index = run_search_from; index < instance_tags.size(); index++) begin
+        if (instance_tags[index] == expected_tags(expected_head)) begin
+          run_instance = index;
+          break;
+        end
+      end
+    end
+
+    if (core_reset_active) begin
+      one = 1'b0;
+      zero = core_cycle - reset_edge_cycle >= BusyResetDelay;
+    end else begin
+      one = est_valid === 1'b1 ||
+            (run_instance >= 0 && core_cycle - instance_first_cycle[run_instance] >= BusyMargin);
+      zero = !one && est_valid === 1'b0 && run_instance < 0 &&
+             (!accepted_since_reset || core_cycle - last_accept_cycle >= BusyQuiet);
+    end
+
+    if (one && !must_one)
+      must_one_since = core_cycle;
+    if (zero && !must_zero)
+      must_zero_since = core_cycle;
+    must_one = one;
+    must_zero = zero;
+  endtask
+
   task automatic take_pilot_beat();
     if (!(pilot_valid && pilot_ready === 1'b1)) return;
 
     // A beat taken while rst_core_n is low is lost in the reset, so it stays offered.
     if (!rst_core_n) return;
+    note_accepted_beat();
 
     if (!enable_commit_issued)
       report_error("pilot beat accepted before the tracker was enabled");
@@ -492,6 +621,8 @@
   task automatic drive_est_ready();
     if (core_reset_active) begin
       est_ready <= 1'b0;
+    end else if (case_est_hold) begin
+      est_ready <= 1'b0;
     end else if (hold_left > 0) begin
       est_ready <= 1'b0;
       hold_left--;
@@ -520,6 +651,7 @@
       core_reset_request = 0;
       reset_edge_cycle = core_cycle;
       hold_left = 0;
+      clear_busy_bounds();
 
       // The reset between cases is a power-up: nothing is expected across it.
       if (core_reset_quiet) begin
@@ -545,7 +677,9 @@
 
       // With accesses to follow, the clk_cfg side picks the release so that the first of them
       // is raised in the same clk_cfg cycle.
-      if (core_reset_left <= 0 && core_reset_follow && !core_release_now)
+      if (core_reset_left <= 0 && core_reset_during && cfg_ticket_done < during_last_ticket) begin
+        // held until the accesses made during the reset are answered
+      end else if (core_reset_left <= 0 && core_reset_follow && !core_release_now)
         core_release_wanted = 1'b1;
       else if (core_reset_left <= 0) begin
         rst_core_n <= 1'b1;
@@ -553,6 +687,7 @@
         reset_release_cycle = core_cycle;
         core_reset_quiet = 1'b0;
         core_reset_follow = 1'b0;
+        core_reset_during = 1'b0;
         core_release_wanted = 1'b0;
         core_release_now = 1'b0;
       end
@@ -576,6 +711,7 @@
     take_estimate();
 
     run_core_reset();
+    update_busy_bounds();
     run_delayed_commits();
     drive_pilot();
     drive_est_ready();
@@ -600,13 +736,56 @@
     cfg_wdata <= draw(cfg_random);
   endtask
 
+  // A probe reads STATUS when the port has nothing else to do.
+  function automatic logic probe_allowed();
+    return busy_check != 0 && !probe_pause && probe_wait == 0 && !core_release_wanted &&
+           !core_release_now && follow_queue.size() == 0 && reset_trigger_ticket == 0;
+  endfunction
+
+  task automatic start_probe();
+    cfg_current.kind = RequestProbe;
+    cfg_current.address = AddrStatus;
+    cfg_current.data = '0;
+    cfg_current.ticket = 0;
+    cfg_req <= 1'b1;
+    cfg_write <= 1'b0;
+    cfg_addr <= AddrStatus;
+    cfg_wdata <= draw(cfg_random);
+    probe_start_cycle = core_cycle;
+    cfg_wait = 0;
+    cfg_state = CfgWait;
+  endtask
+
+  task automatic check_probe();
+    probes_made++;
+    if (must_one && must_one_since <= probe_start_cycle) begin
+      busy_checked_one++;
+      if (cfg_rdata[4] !== 1'b1)
+        report_error($sformatf("STATUS.busy read %b in core cycles %0d to %0d, where a taken beat's symbol still had estimates to send",
+                               cfg_rdata[4], probe_start_cycle, core_cycle));
+    end else if (must_zero && must_zero_since <= probe_start_cycle) begin
+      busy_checked_zero++;
+      if (cfg_rdata[4] !== 1'b0)
+        report_error($sformatf("STATUS.busy read %b in core cycles %0d to %0d, during a core reset or with no work held",
+                               cfg_rdata[4], probe_start_cycle, core_cycle));
+    end
+    probe_wait = draw(probe_random) % ProbeGap;
+  endtask
+
   task automatic start_next_cfg();
     if (cfg_queue.size() == 0) begin
-      drive_cfg_junk();
+      if (probe_allowed())
+        start_probe();
+      else
+        drive_cfg_junk();
       return;
     end
 
     cfg_current = cfg_queue.pop_front();
+    if (cfg_current.ticket == reset_trigger_ticket && reset_trigger_ticket != 0) begin
+      core_reset_request = reset_trigger_length;
+      reset_trigger_ticket = 0;
+    end
     if (cfg_current.kind == RequestReset || cfg_current.kind == RequestCaseReset) begin
       rst_cfg_n <= 1'b0;
       shadow_enable = 1'b0;
@@ -663,6 +842,8 @@
         if (cfg_ack === 1'b1) begin
           if (cfg_wait > longest_answer)
             longest_answer = cfg_wait;
+          if (cfg_current.kind == RequestProbe)
+            check_probe();
           if (cfg_current.kind == RequestRead) begin
             register_reads_checked++;
             if (cfg_rdata !== cfg_current.data)
@@ -673,7 +854,8 @@
           end
           cfg_req <= 1'b0;
           drive_cfg_junk();
-          cfg_ticket_done = cfg_current.ticket;
+          if (cfg_current.kind != RequestProbe)
+            cfg_ticket_done = cfg_current.ticket;
           last_progress_cycle = core_cycle;
           cfg_state = CfgGap;
         end else if (cfg_wait == CfgTimeout + 1) begin
@@ -688,6 +870,11 @@
         cfg_state = CfgIdle;
       end
 
+      CfgIdle: begin
+        if (probe_wait > 0)
+          probe_wait--;
+      end
+
       // A request raised and lowered inside the reset must go unanswered.
       CfgReset: begin
         cfg_reset_count++;
@@ -773,6 +960,8 @@
     void'($value$plusargs("stall_pilot=%d", stall_pilot));
     void'($value$plusargs("stall_est=%d", stall_est));
     void'($value$plusargs("est_hold=%d", est_hold));
+    void'($value$plusargs("busy_check=%d", busy_check));
+    void'($value$plusargs("cases=%s", case_folder));
     if (stall_pilot < 0 || stall_pilot > 100 || stall_est < 0 || stall_est > 100 || est_hold < 0)
       finish_run("stall percentages must lie in 0 to 100 and est_hold must not be negative");
 
@@ -799,8 +988,9 @@
     est_random = {32'h85EB_CA6B, 32'(seed) ^ (32'(case_index) << 16)} ^ 64'h2;
     pass_random = {32'hC2B2_AE35, 32'(seed) ^ (32'(case_index) << 16)} ^ 64'h3;
     cfg_random = {32'h27D4_EB2F, 32'(seed) ^ (32'(case_index) << 16)} ^ 64'h4;
+    probe_random = {32'h1656_67B1, 32'(seed) ^ (32'(case_index) << 16)} ^ 64'h5;
 
-    directory = {"tests/cases/", test_name, "/"};
+    directory = {case_folder, "/", test_name, "/"};
     file = $fopen({directory, "stimulus.hex"}, "r");
     if (file == 0)
       finish_run({"cannot open ", directory, "stimulus.hex"});
@@ -840,14 +1030,21 @@
     case_start_reads = register_reads_checked;
     case_start_errors = error_count;
     case_start_cycle = core_cycle;
+    case_start_busy_one = busy_checked_one;
+    case_start_busy_zero = busy_checked_zero;
+    case_start_probes = probes_made;
+    run_head = -1;
+    run_instance = -1;
+    run_search_from = 0;
 
-    $display("test %s: %0d operations, %0d expected estimates, seed %0d, stall_pilot %0d%%, stall_est %0d%%, est_hold %0d, clk_core %0.5f ns",
-             test_name, stimulus_lines, expected_lines, seed, stall_pilot, stall_est, est_hold, core_period_ns);
+    $display("test %s: %0d operations, %0d expected estimates, seed %0d, stall_pilot %0d%%, stall_est %0d%%, est_hold %0d, busy_check %0d, clk_core %0.5f ns",
+             test_name, stimulus_lines, expected_lines, seed, stall_pilot, stall_est, est_hold, busy_check, core_period_ns);
   endtask
 
   // both resets at once, as at power-up
   task automatic reset_between_cases();
     int ticket;
+    probe_pause = 1'b1;
     while (cfg_queue.size() > 0 || cfg_state != CfgIdle)
       @(negedge clk_core);
     core_reset_quiet = 1'b1;
@@ -857,6 +1054,7 @@
     while (core_reset_request > 0 || core_reset_active || cfg_queue.size() > 0 || cfg_state != CfgIdle)
       @(negedge clk_core);
     repeat (8) @(negedge clk_core);
+    probe_pause = 1'b0;
   endtask
 
   task automatic run_case();
@@ -893,8 +1091,10 @@
           end
         end
 
+        // Idle, drain and core reset start once every register access before them has been answered.
         OpIdle: begin
           settle_stream();
+          wait_ticket(cfg_tickets);
           repeat (op[31:0]) begin
             @(negedge clk_core);
             last_progress_cycle = core_cycle;
@@ -903,6 +1103,7 @@
 
         OpDrain: begin
           settle_stream();
+          wait_ticket(cfg_tickets);
           drain();
         end
 
@@ -910,6 +1111,7 @@
         // set, the register accesses that follow start in the first clk_cfg cycle after the reset.
         OpCoreReset: begin
           settle_stream();
+          wait_ticket(cfg_tickets);
           held_line = next_line_with(line + 1, OpBeat);
           if (held_line >= 0) begin
             held_beat = stimulus[held_line];
@@ -928,12 +1130,39 @@
               finish_run($sformatf("operation %0d: a core reset with accesses to follow has none", line + 1));
             core_reset_follow = 1'b1;
           end
-          core_reset_request = op[31:0] > 0 ? op[31:0] : 1;
+          // With bit 33 set, the accesses that follow are made during the reset, which starts in
+          // the clk_core cycle after the clk_cfg edge that raises the first of them.
+          if (op[CoreResetDuring]) begin
+            reset_trigger_length = op[31:0] > 0 ? op[31:0] : 1;
+            preissued_line = line;
+            while (preissued_line + 1 < stimulus_lines &&
+                   (stimulus[preissued_line + 1][159:156] == OpRead ||
+                    stimulus[preissued_line + 1][159:156] == OpWrite)) begin
+              preissued_line++;
+              push_cfg(stimulus[preissued_line][159:156] == OpWrite ? RequestWrite : RequestRead,
+                       stimulus[preissued_line][41:32], stimulus[preissued_line][31:0], ticket);
+              if (preissued_line == line + 1)
+                reset_trigger_ticket = ticket;
+            end
+            if (preissued_line == line)
+              finish_run($sformatf("operation %0d: a core reset with accesses during it has none", line + 1));
+            during_last_ticket = ticket;
+            core_reset_during = 1'b1;
+          end else begin
+            core_reset_request = op[31:0] > 0 ? op[31:0] : 1;
+          end
           @(negedge clk_core);
-          while (core_reset_request > 0 || core_reset_active)
+          while (reset_trigger_ticket != 0 || core_reset_request > 0 || core_reset_active)
             @(negedge clk_core);
         end
 
+        // est_ready stays low from here until the operation with bit 0 clear.
+        OpEstHold: begin
+          if (op[0])
+            settle_stream();
+          case_est_hold = op[0];
+        end
+
         // The register accesses that follow go out from the first cycle after the reset, while the stream goes on.
         OpCfgReset: begin
           preissued_line = line;
@@ -973,8 +1202,14 @@
 
     // end of the case
     settle_stream();
+    if (case_est_hold) begin
+      report_error("the case ends with est_ready held");
+      case_est_hold = 1'b0;
+    end
+    probe_pause = 1'b1;
     while (commit_due.size() > 0 || follow_queue.size() > 0 || cfg_queue.size() > 0 || cfg_state != CfgIdle)
       @(negedge clk_core);
+    probe_pause = 1'b0;
     drain();
 
     if (held_pending)
@@ -991,6 +1226,10 @@
              test_name, beats_accepted - case_start_beats, estimates_checked - case_start_checked,
              estimates_dropped - case_start_dropped, register_reads_checked - case_start_reads,
              core_cycle - case_start_cycle, error_count - case_start_errors);
+    if (busy_check != 0)
+      $display("case %s: busy check, %0d STATUS probes, %0d where busy must read 1, %0d where it must read 0",
+               test_name, probes_made - case_start_probes, busy_checked_one - case_start_busy_one,
+               busy_checked_zero - case_start_busy_zero);
   endtask
 
   initial begin : operations
@@ -1014,6 +1253,9 @@
 
     if (est_hold > 0 && holds_started < MinimumHolds)
       report_error($sformatf("only %0d est_ready holds happened", holds_started));
+    if (busy_check != 0 && (busy_checked_one == 0 || busy_checked_zero == 0))
+      report_error($sformatf("busy check: %0d probes judged for 1 and %0d for 0, both must be more than zero",
+                             busy_checked_one, busy_checked_zero));
 
     finish_run("");
   end
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -11,18 +11,18 @@
 
 # One run per line. Keep in step with the bench entry of design.json.
 runs=(
-    "+test=workload,split_full_band"
-    "+test=stalls,split_commit +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300"
-    "+test=narrow_high +seed=3 +stall_pilot=10 +stall_est=10"
-    "+test=core_reset,split_core_reset +seed=4 +stall_pilot=20 +stall_est=20"
-    "+test=cfg_reset,split_cfg_reset +seed=5 +stall_pilot=20 +stall_est=20"
-    "+test=enable_hold,split_disabled,split_gain +seed=6 +stall_pilot=10 +stall_est=10"
-    "+test=commit_change +seed=7 +stall_pilot=15 +stall_est=15"
-    "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30"
-    "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25"
-    "+test=back_to_back +seed=10 +stall_est=5"
-    "+test=registers,split_registers +seed=11"
-    "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10"
+    "+test=workload,split_full_band +busy_check=1"
+    "+test=stalls,split_commit +seed=2 +stall_pilot=50 +stall_est=50 +est_hold=300 +busy_check=1"
+    "+test=narrow_high,status_busy +seed=3 +stall_pilot=10 +stall_est=10 +busy_check=1"
+    "+test=core_reset,split_core_reset,status_reset +seed=4 +stall_pilot=20 +stall_est=20 +busy_check=1"
+    "+test=cfg_reset,split_cfg_reset +seed=5 +stall_pilot=20 +stall_est=20 +busy_check=1"
+    "+test=enable_hold,split_disabled,split_gain +seed=6 +stall_pilot=10 +stall_est=10 +busy_check=1"
+    "+test=commit_change +seed=7 +stall_pilot=15 +stall_est=15 +busy_check=1"
+    "+test=slot_gap +seed=8 +stall_pilot=10 +stall_est=30 +busy_check=1"
+    "+test=low_noise +seed=9 +stall_pilot=25 +stall_est=25 +busy_check=1"
+    "+test=back_to_back +seed=10 +stall_est=5 +busy_check=1"
+    "+test=registers,split_registers,status_clear +seed=11 +busy_check=1"
+    "+test=saturation +seed=12 +stall_pilot=10 +stall_est=10 +busy_check=1"
 )
 
 four_state=0
diff -ruN a/tb/unit/config_tb.sv b/tb/unit/config_tb.sv
--- a/tb/unit/config_tb.sv
+++ b/tb/unit/config_tb.sv
@@ -41,6 +41,7 @@
     logic [9:0]  cfg_trs_id_b;
     logic        status_enabled = 1'b0;
     logic        status_sweeping = 1'b0;
+    logic        status_busy = 1'b0;
     logic [31:0] doppler_step = 32'h1234_5678;
     logic        symbol_done = 1'b0;
     logic        estimate_sent = 1'b0;
@@ -76,6 +77,7 @@
         .cfg_trs_id_b      (cfg_trs_id_b),
         .status_enabled    (status_enabled),
         .status_sweeping   (status_sweeping),
+        .status_busy       (status_busy),
         .doppler_step      (doppler_step),
         .symbol_done       (symbol_done),
         .estimate_sent     (estimate_sent)
@@ -184,11 +186,20 @@
         repeat (2) @(posedge clk_cfg);
 
         // reset values
-        check_register(10'h000, 32'h4354_0001, "ID");
+        check_register(10'h000, 32'h4354_0002, "ID");
         check_register(10'h001, 32'h0000_0000, "CONTROL");
         check_register(10'h002, 32'h0000_0000, "COMMIT");
         check_register(10'h003, 32'h0000_0002, "STATUS after power-up");
-        check_register(10'h003, 32'h0000_0000, "STATUS read again");
+        check_register(10'h003, 32'h0000_0002, "STATUS read again");
+
+        // core_was_reset is cleared only by a write with bit 1 high
+        write_register(10'h003, 32'h0000_0000);
+        write_register(10'h003, 32'hFFFF_FFFD);
+        check_register(10'h003, 32'h0000_0002, "STATUS after writes with bit 1 low");
+        write_register(10'h003, 32'h0000_0002);
+        check_register(10'h003, 32'h0000_0000, "STATUS after the clearing write");
+        write_register(10'h003, 32'hFFFF_FFFF);
+        check_register(10'h003, 32'h0000_0000, "STATUS after a write of all ones");
         check_register(10'h004, 32'h0111_0000, "ALLOCATION");
         check_register(10'h005, 32'h0000_0100, "NOISE_R");
         check_register(10'h006, 32'h0000_0010, "NOISE_Q");
@@ -229,7 +240,7 @@
         check_register(10'h00D, 32'h0000_0000, "unused 0x00D after a write");
         check_register(10'h00E, 32'h0001_FFFF, "NOISE_Q_B mask");
         check_register(10'h006, 32'h0000_0010, "NOISE_Q beside NOISE_Q_B");
-        check_register(10'h000, 32'h4354_0001, "ID after a write");
+        check_register(10'h000, 32'h4354_0002, "ID after a write");
         check_register(10'h3FF, 32'h0000_0000, "unused address after a write");
 
         // commit held until taken, with a second commit ignored and later writes kept out
@@ -278,6 +289,8 @@
         check_register(10'h012, 32'd300, "ESTIMATE_COUNT");
         check_register(10'h003, 32'h0000_000C, "STATUS enabled and sweeping");
         status_sweeping = 1'b0;
+        status_busy = 1'b1;
+        check_register(10'h003, 32'h0000_0014, "STATUS enabled and busy");
         doppler_step = 32'hCAFE_0042;
         check_register(10'h010, 32'hCAFE_0042, "DOPPLER_STEP");
 
@@ -287,7 +300,9 @@
         rst_core = 1'b1;
         repeat (4) @(posedge clk_cfg);
         check_register(10'h010, 32'h0000_0000, "DOPPLER_STEP during the core reset");
-        check_register(10'h003, 32'h0000_0003, "STATUS during the core reset");
+        check_register(10'h003, 32'h0000_0003, "STATUS during the core reset, busy high in the core");
+        write_register(10'h003, 32'h0000_0002);
+        check_register(10'h003, 32'h0000_0003, "STATUS after a clearing write during the core reset");
         check_register(10'h004, 32'h0010_0005, "shadow during the core reset");
         expect_value({cfg_size, 7'd0, cfg_first_prb}, {9'd273, 7'd0, 9'd0}, "committed allocation in core reset");
         expect_value(cfg_noise_q_b, 16'h0010, "point B's q in core reset");
@@ -295,8 +310,11 @@
         @(negedge clk_cfg);
         rst_core = 1'b0;
         check_register(10'h011, 32'h0000_0000, "SYMBOL_COUNT right after the core reset", 1'b1);
+        status_busy = 1'b0;
         check_register(10'h003, 32'h0000_0006, "STATUS after the core reset");
-        check_register(10'h003, 32'h0000_0004, "STATUS read again after the core reset");
+        check_register(10'h003, 32'h0000_0006, "STATUS read again after the core reset");
+        write_register(10'h003, 32'h0000_0002);
+        check_register(10'h003, 32'h0000_0004, "STATUS cleared after the core reset");
 
         // a short core reset is still seen
         @(negedge clk_core);
@@ -305,6 +323,7 @@
         rst_core = 1'b0;
         repeat (10) @(posedge clk_cfg);
         check_register(10'h003, 32'h0000_0006, "STATUS after a three-cycle core reset");
+        write_register(10'h003, 32'h0000_0002);
 
         // core reset in the middle of a status read
         fork
@@ -319,6 +338,21 @@
         join
         check_register(10'h003, 32'h0000_0006, "STATUS after the core reset during a read");
 
+        // A core reset that starts with a clearing write: the write clears and the reset sets again.
+        write_register(10'h003, 32'h0000_0002);
+        fork
+            write_register(10'h003, 32'h0000_0002);
+            begin
+                @(posedge clk_cfg);
+                @(negedge clk_core);
+                rst_core = 1'b1;
+                repeat (100) @(negedge clk_core);
+                rst_core = 1'b0;
+            end
+        join
+        repeat (10) @(posedge clk_cfg);
+        check_register(10'h003, 32'h0000_0006, "STATUS after a core reset that met a clearing write");
+
         // configuration reset alone drops a waiting commit and keeps the core
         write_register(10'h005, 32'h0000_0333);
         take_delay = 100000;
@@ -400,6 +434,18 @@
         commit_and_wait();
         expect_value(cfg_noise_q_b, 16'h3333, "point B's q written right after the core reset");
 
+        // a clearing write in the first cycle after a core reset meets the synchronized reset
+        write_register(10'h003, 32'h0000_0002);
+        @(negedge clk_core);
+        rst_core = 1'b1;
+        repeat (4) @(posedge clk_cfg);
+        @(negedge clk_cfg);
+        rst_core = 1'b0;
+        write_immediate(10'h003, 32'h0000_0002);
+        check_register(10'h003, 32'h0000_0006, "STATUS after a clearing write in the first cycle after the core reset");
+        write_register(10'h003, 32'h0000_0002);
+        check_register(10'h003, 32'h0000_0004, "STATUS after a clearing write once the core reset has ended");
+
         if (errors == 0)
             $display("PASS config_tb");
         else
diff -ruN a/tb/unit/scheduler_tb.sv b/tb/unit/scheduler_tb.sv
--- a/tb/unit/scheduler_tb.sv
+++ b/tb/unit/scheduler_tb.sv
@@ -551,11 +551,13 @@
         rst_cfg_n = 1'b1;
         rst_core_n = 1'b1;
         repeat (2) @(posedge clk_cfg);
-        register_check(10'h000, 32'h4354_0001, "ID");
+        register_check(10'h000, 32'h4354_0002, "ID");
         register_check(10'h004, 32'h0111_0000, "ALLOCATION reset value");
         register_check(10'h008, 32'h0000_0804, "DMRS_SYMBOLS reset value");
         register_check(10'h003, 32'h0000_0002, "STATUS after power-up");
-        register_check(10'h003, 32'h0000_0000, "STATUS read again");
+        register_check(10'h003, 32'h0000_0002, "STATUS read again, not cleared by the read");
+        register_write(10'h003, 32'h0000_0002);
+        register_check(10'h003, 32'h0000_0000, "STATUS after the clearing write");
         register_write(10'h005, 32'h0000_0200);
         register_write(10'h006, 32'h0000_0020);
         register_write(10'h007, 32'h0000_3000);
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -151,6 +151,17 @@
 ``+test=registers,split_registers ...``                ``split_registers``
 =====================================================  ==================================
 
+Release 1.5 cases
+-----------------
+
+In release 1.5 ``STATUS.core_was_reset`` is write-1-to-clear, ``STATUS.busy``
+is new and ``ID`` reads 0x4354_0002. The cases ``status_clear``,
+``status_reset`` and ``status_busy`` hold for release 1.5 only, and the
+verification document describes them in section "Release 1.5 testbench". In
+this copy the cases above carry the expectations of release 1.5, which
+``python3 model/make_cases.py --release-1.5-locked tests/cases`` writes.
+Only nine reads of ``ID`` and ``STATUS`` differ from the committed cases.
+
 Rules the cases keep
 --------------------
 
@@ -163,7 +174,8 @@
 generator stops with an error if a case breaks this rule.
 
 The power-up reset counts as a core reset, so ``STATUS.core_was_reset``
-reads 1 until ``STATUS`` is first read. How soon after power-up the bit is
+reads 1 until ``STATUS`` is first read (in release 1.5, until a write
+clears it). How soon after power-up the bit is
 set depends on how the testbench releases the two resets, so no case reads
 ``STATUS`` before a reset operation of its own.
 
diff -ruN a/tests/cases/cfg_reset/stimulus.hex b/tests/cases/cfg_reset/stimulus.hex
--- a/tests/cases/cfg_reset/stimulus.hex
+++ b/tests/cases/cfg_reset/stimulus.hex
@@ -154,7 +154,7 @@
 0000208e05b1fbb0f56bec5ffee5fcdfff26eb6e
 0000208f0b50f4b0f4b00b500b50f4b0f4b00b50
 6000000000000000000000000000000000000014
-2000000000000000000000000000000043540001
+2000000000000000000000000000000043540002
 2000000000000000000000000000000100000000
 2000000000000000000000000000000401110000
 0000209009eaf029065dfeb7014502b0eccfffe5
diff -ruN a/tests/cases/core_reset/stimulus.hex b/tests/cases/core_reset/stimulus.hex
--- a/tests/cases/core_reset/stimulus.hex
+++ b/tests/cases/core_reset/stimulus.hex
@@ -2043,7 +2043,7 @@
 2000000000000000000000000000001000000000
 3000000000000000000000000000000000000064
 2000000000000000000000000000000300000002
-2000000000000000000000000000000300000000
+2000000000000000000000000000000300000002
 1000000000000000000000000000000400300000
 1000000000000000000000000000000500000100
 1000000000000000000000000000000600000010
@@ -2054,7 +2054,7 @@
 1000000000000000000000000000000100000001
 1000000000000000000000000000000200000001
 3000000000000000000000000000000000000190
-2000000000000000000000000000000300000004
+2000000000000000000000000000000300000016
 0000b12c00d3fb65fc2704ca01520991024f16f1
 0000b12d0b500b500b50f4b0f4b00b500b500b50
 0000b12e1d79107dfc48fd710bb80314fb5afd99
diff -ruN a/tests/cases/registers/stimulus.hex b/tests/cases/registers/stimulus.hex
--- a/tests/cases/registers/stimulus.hex
+++ b/tests/cases/registers/stimulus.hex
@@ -2,8 +2,8 @@
 5000000000000000000000000000000000000032
 3000000000000000000000000000000000000064
 2000000000000000000000000000000300000002
-2000000000000000000000000000000300000000
-2000000000000000000000000000000043540001
+2000000000000000000000000000000300000002
+2000000000000000000000000000000043540002
 2000000000000000000000000000000100000000
 2000000000000000000000000000000200000000
 2000000000000000000000000000000401110000
@@ -108,7 +108,7 @@
 10000000000000000000000000000012ffffffff
 1000000000000000000000000000000dffffffff
 100000000000000000000000000003ffffffffff
-2000000000000000000000000000000043540001
+2000000000000000000000000000000043540002
 2000000000000000000000000000000300000000
 2000000000000000000000000000001000000000
 2000000000000000000000000000000d00000000
@@ -130,7 +130,7 @@
 1000000000000000000000000000000200000001
 3000000000000000000000000000000000000190
 2000000000000000000000000000000200000000
-2000000000000000000000000000000300000004
+2000000000000000000000000000000300000014
 2000000000000000000000000000000500000000
 0003201816b00b4203d807e70590ffdaea770147
 00032019f4b0f4b00b50f4b0f4b0f4b00b50f4b0
diff -ruN a/tests/cases/split_registers/stimulus.hex b/tests/cases/split_registers/stimulus.hex
--- a/tests/cases/split_registers/stimulus.hex
+++ b/tests/cases/split_registers/stimulus.hex
@@ -2,7 +2,7 @@
 5000000000000000000000000000000000000032
 3000000000000000000000000000000000000064
 2000000000000000000000000000000300000002
-2000000000000000000000000000000300000000
+2000000000000000000000000000000300000002
 2000000000000000000000000000000e00000000
 2000000000000000000000000000000d00000000
 1000000000000000000000000000000effffffff
@@ -50,7 +50,7 @@
 1000000000000000000000000000000200000001
 3000000000000000000000000000000000000190
 2000000000000000000000000000000200000000
-2000000000000000000000000000000300000004
+2000000000000000000000000000000300000014
 0003201809b61099f8f516810e6ced4e012009e7
 00032019f4b00b500b50f4b00b50f4b00b500b50
 0003201af5d1f74100a5fa52f3290d37f9b415a2
