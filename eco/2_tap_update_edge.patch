--- a/rtl/tre_tap.sv
+++ b/rtl/tre_tap.sv
@@ -59,6 +59,7 @@
   logic [31:0]                  data_next;
 
   logic                         ack;
+  logic                         request_seen;
   logic [MACROS-1:0]            fail_capture;
   logic [STATUS_FLAGS-1:0]      status_synchronized;
 
@@ -99,23 +100,25 @@
   // Instruction register
   // --------------------------------------------------------------------------
 
-  // Updates take effect on the rising edge that leaves Update-IR or Update-DR,
-  // half a cycle after the standard's falling edge. No state or pin can tell
-  // the two apart, and it keeps the test port free of falling-edge flops
-  // except the output.
+  // Shift stage on the rising edge
   always_ff @(posedge clk or negedge jtag_trst_n) begin
-    if (!jtag_trst_n) begin
+    if (!jtag_trst_n)
+      instruction_shift <= 4'b0001;
+    else if (state == CAPTURE_IR)
       instruction_shift <= 4'b0001;
-      instruction       <= INSTRUCTION_IDCODE;
-    end else begin
-      case (state)
-        TEST_LOGIC_RESET: instruction       <= INSTRUCTION_IDCODE;
-        CAPTURE_IR:       instruction_shift <= 4'b0001;
-        SHIFT_IR:         instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
-        UPDATE_IR:        instruction       <= instruction_shift;
-        default:          ;
-      endcase
-    end
+    else if (state == SHIFT_IR)
+      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
+  end
+
+  // Update stage on the falling edge in Update-IR, as IEEE 1149.1 has it.
+  // Test-Logic-Reset loads IDCODE on the same edge.
+  always_ff @(negedge clk or negedge jtag_trst_n) begin
+    if (!jtag_trst_n)
+      instruction <= INSTRUCTION_IDCODE;
+    else if (state == TEST_LOGIC_RESET)
+      instruction <= INSTRUCTION_IDCODE;
+    else if (state == UPDATE_IR)
+      instruction <= instruction_shift;
   end
 
   // --------------------------------------------------------------------------
@@ -175,7 +178,8 @@
   // BIST control and status
   // --------------------------------------------------------------------------
 
-  always_ff @(posedge clk or negedge jtag_trst_n) begin
+  // Update stage of BIST_CONTROL on the falling edge in Update-DR
+  always_ff @(negedge clk or negedge jtag_trst_n) begin
     if (!jtag_trst_n)
       bist_request <= 1'b0;
     else if (state == TEST_LOGIC_RESET)
@@ -191,18 +195,64 @@
     .q     (ack)
   );
 
+  // The request as the last rising edge saw it. A request that rose since
+  // then is new.
+  always_ff @(posedge clk or negedge jtag_trst_n) begin
+    if (!jtag_trst_n)
+      request_seen <= 1'b0;
+    else
+      request_seen <= bist_request;
+  end
+
   // The fail vector is held by the core while its acknowledge is high, so it
-  // is sampled only then. A new request clears the previous result.
+  // is sampled only then. A new request clears the previous result on the
+  // rising edge that leaves Update-DR.
   always_ff @(posedge clk or negedge jtag_trst_n) begin
     if (!jtag_trst_n)
       fail_capture <= '0;
     else if (ack)
       fail_capture <= bist_fail;
-    else if (state == UPDATE_DR && instruction == INSTRUCTION_BIST_CONTROL && data_shift[0] && !bist_request)
+    else if (bist_request && !request_seen)
       fail_capture <= '0;
   end
 
   // --------------------------------------------------------------------------
+  // Update edge
+  // --------------------------------------------------------------------------
+
+  // Each update stage holds its new value from the falling edge in its update
+  // state, so the rising edge that leaves that state sees it already.
+  instruction_updated : assert property (
+    @(posedge clk) disable iff (!jtag_trst_n)
+    state == UPDATE_IR |-> instruction == instruction_shift
+  );
+
+  instruction_reset : assert property (
+    @(posedge clk) disable iff (!jtag_trst_n)
+    state == TEST_LOGIC_RESET |-> instruction == INSTRUCTION_IDCODE
+  );
+
+  instruction_held : assert property (
+    @(posedge clk) disable iff (!jtag_trst_n)
+    state != UPDATE_IR && state != TEST_LOGIC_RESET |-> $stable(instruction)
+  );
+
+  request_updated : assert property (
+    @(posedge clk) disable iff (!jtag_trst_n)
+    state == UPDATE_DR && instruction == INSTRUCTION_BIST_CONTROL |-> bist_request == data_shift[0]
+  );
+
+  request_reset : assert property (
+    @(posedge clk) disable iff (!jtag_trst_n)
+    state == TEST_LOGIC_RESET |-> !bist_request
+  );
+
+  request_held : assert property (
+    @(posedge clk) disable iff (!jtag_trst_n)
+    state != UPDATE_DR && state != TEST_LOGIC_RESET |-> $stable(bist_request)
+  );
+
+  // --------------------------------------------------------------------------
   // Engine status
   // --------------------------------------------------------------------------
 
--- a/constraints/test_access.sdc
+++ b/constraints/test_access.sdc
@@ -49,10 +49,22 @@
 # the falling edge a period later, so the flop can see such a change one
 # edge late, and the patterns must not rely on its value in that cycle. The
 # assertion tdo_one_cycle of tb/scan_shift_tb.sv holds the netlist to that.
+#
+# The update flops of the instruction register and BIST_CONTROL take the
+# falling edge too. Their scan enable passes a latch that holds it from each
+# rising edge, so only the release of jtag_trst_n reaches them one falling
+# edge late, like the TDO flop. A full load of chain 7 follows a release.
 if {$tap_clock eq "clk_core"} {
-    set tdo_flop [get_cells {u_tap.jtag_tdo*}]
-    set_multicycle_path -setup 2 -from [get_ports {scan_en jtag_trst_n}] -to $tdo_flop
-    set_multicycle_path -hold  1 -from [get_ports {scan_en jtag_trst_n}] -to $tdo_flop
+    set tdo_flop      [get_cells {u_tap.jtag_tdo*}]
+    set falling_flops [all_registers -edge_triggered -fall_clock [get_clocks clk_core]]
+
+    # scan_en into the TDO flop, one falling edge late
+    set_multicycle_path -setup 2 -from [get_ports scan_en] -to $tdo_flop
+    set_multicycle_path -hold  1 -from [get_ports scan_en] -to $tdo_flop
+
+    # Release of jtag_trst_n into the falling-edge flops, one falling edge late
+    set_multicycle_path -setup 2 -from [get_ports jtag_trst_n] -to $falling_flops
+    set_multicycle_path -hold  1 -from [get_ports jtag_trst_n] -to $falling_flops
 }
 
 # -----------------------------------------------------------------------------
@@ -73,11 +85,12 @@
 # Scan chain on the TAP clock
 # -----------------------------------------------------------------------------
 # Chain 7 holds the TAP's flops and shifts on clk_core in scan test, like
-# the other chains. It ends on the TDO flop, so scan_out[7] leaves on the
-# falling edge and is timed like jtag_tdo.
+# the other chains. It starts on the falling-edge update flops and ends on
+# the TDO flop, so on clk_core scan_in[7] is taken and scan_out[7] leaves on
+# the falling edge, and both budgets count from that edge like jtag_tdo's.
 set tap_scan_input  [get_ports {scan_in[7]}]
 set tap_scan_output [get_ports {scan_out[7]}]
-set_input_delay  {*}$tap_edge -max $chain_budget $tap_scan_input
-set_input_delay  {*}$tap_edge -min 0.0           $tap_scan_input
+set_input_delay  {*}$tdo_edge -max $chain_budget $tap_scan_input
+set_input_delay  {*}$tdo_edge -min 0.0           $tap_scan_input
 set_output_delay {*}$tdo_edge -max $chain_budget $tap_scan_output
 set_output_delay {*}$tdo_edge -min 0.0           $tap_scan_output
