Release 1.3: each SRAM wrapper clocks its macro through a clock gate enabled
by the macro's chip enable. Applied after eco/noise.patch to a copy of the
RTL (make sram-gating-source).

diff --git a/rtl/sram_256x128.sv b/rtl/sram_256x128.sv
index 2820643..613bf63 100644
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -10,13 +10,27 @@ module sram_256x128 (
 );
 
     logic         macro_enable;
+    logic         macro_clock;
     logic [127:0] macro_read_data;
     logic         read_pending;
 
     assign macro_enable = enable & ~scan_en;
 
+    // The macro is clocked only in the cycles in which it is enabled, since
+    // its clock pin draws power at every edge. A transfer needs the enable
+    // in its own cycle, as before. The gate's test enable opens it in scan
+    // shift, where macro_enable holds the macro disabled, so that the
+    // macro's pins are timed in both modes. In the core reset the gate
+    // follows macro_enable like any other cycle.
+    clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (macro_enable),
+        .test_enable (scan_en),
+        .gated_clk   (macro_clock)
+    );
+
     fakeram_256x128 u_sram (
-        .clk     (clk),
+        .clk     (macro_clock),
         .ce_in   (macro_enable),
         .we_in   (write),
         .addr_in (address),
diff --git a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
index 59c3409..4736c2d 100644
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -10,13 +10,27 @@ module sram_256x64 (
 );
 
     logic        macro_enable;
+    logic        macro_clock;
     logic [63:0] macro_read_data;
     logic        read_pending;
 
     assign macro_enable = enable & ~scan_en;
 
+    // The macro is clocked only in the cycles in which it is enabled, since
+    // its clock pin draws power at every edge. A transfer needs the enable
+    // in its own cycle, as before. The gate's test enable opens it in scan
+    // shift, where macro_enable holds the macro disabled, so that the
+    // macro's pins are timed in both modes. In the core reset the gate
+    // follows macro_enable like any other cycle.
+    clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (macro_enable),
+        .test_enable (scan_en),
+        .gated_clk   (macro_clock)
+    );
+
     fakeram_256x64 u_sram (
-        .clk     (clk),
+        .clk     (macro_clock),
         .ce_in   (macro_enable),
         .we_in   (write),
         .addr_in (address),
