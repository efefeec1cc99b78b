--- a/rtl/tre_config.sv
+++ b/rtl/tre_config.sv
@@ -5,6 +5,9 @@
 
 module tre_config
   import tre_pkg::*;
+#(
+  parameter int LANES = 8
+)
 (
   input  logic                        clk,
   input  logic                        rst_n,
@@ -55,6 +58,12 @@
   logic [15:0]            step_initial  [PORTS];
   logic [15:0]            step_minimum  [PORTS];
 
+  // Below eight lanes three iterations miss the line rate, so a count of 3
+  // is stored as 2.
+  function automatic logic [1:0] stored_iterations(logic [1:0] count);
+    return {count[1], count[0] & ~count[1]};
+  endfunction
+
   // --------------------------------------------------------------------------
   // Tone staging
   // --------------------------------------------------------------------------
@@ -126,7 +135,12 @@
           port_tones      <= applied_tones;
         end
 
-        if (write_iterations)
+        // The clamp acts on the register's next value, hold included, so
+        // that it is the same function as the metal revision's gates on the
+        // flops' D inputs.
+        if (LANES < 8)
+          port_iterations <= stored_iterations(write_iterations ? write_data[1:0] : port_iterations);
+        else if (write_iterations)
           port_iterations <= write_data[1:0];
 
         if (write_steps) begin
--- a/rtl/listowel_tre.sv
+++ b/rtl/listowel_tre.sv
@@ -219,7 +219,9 @@
     status_set[FLAG_NO_TABLES] = bypass_no_tables;
   end
 
-  tre_config u_config (
+  tre_config #(
+    .LANES (LANES)
+  ) u_config (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
     .scan_en           (scan_en),
--- a/rtl/listowel_tre_6lane.sv
+++ b/rtl/listowel_tre_6lane.sv
@@ -221,7 +221,9 @@
     status_set[FLAG_NO_TABLES] = bypass_no_tables;
   end
 
-  tre_config u_config (
+  tre_config #(
+    .LANES (LANES)
+  ) u_config (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
     .scan_en           (scan_en),
