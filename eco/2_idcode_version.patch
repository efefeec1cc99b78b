--- a/rtl/tre_pkg.sv
+++ b/rtl/tre_pkg.sv
@@ -73,17 +73,21 @@
   // Test access port
   // --------------------------------------------------------------------------
 
-  // IDCODE: version 0, a part number for each lane count, manufacturer
+  // IDCODE: a version, a part number for each lane count, manufacturer
   // field 0 and the mandatory 1. Test software tells the eight-lane block
-  // (part 0xA175) from the six-lane derivative (part 0xA176) by it.
+  // (part 0xA175) from the six-lane derivative (part 0xA176) by it. The
+  // derivative's metal revision, which clamps the iteration count, is
+  // version 1.
   function automatic logic [31:0] idcode(int lanes);
     logic [15:0] part;
+    logic [3:0]  version;
     case (lanes)
       8:       part = 16'hA175;
       6:       part = 16'hA176;
       default: part = 16'hA180 + 16'(lanes);
     endcase
-    return {4'h0, part, 11'h000, 1'b1};
+    version = (lanes == 6) ? 4'h1 : 4'h0;
+    return {version, part, 11'h000, 1'b1};
   endfunction
 
   localparam int          ITERATION_WIDTH  = 12;
