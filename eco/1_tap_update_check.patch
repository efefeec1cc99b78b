--- a/tb/listowel_tre_tap_driver.sv
+++ b/tb/listowel_tre_tap_driver.sv
@@ -20,11 +20,32 @@
   localparam real PERIOD_NS = 40.0;
   localparam real OFFSET_NS = 13.7;
 
+  // Clock stop, armed for the next edge to a level
+  logic    stop_armed  = 1'b0;
+  logic    stop_level  = 1'b0;
+  realtime stop_length = 0;
+  event    clock_stopped;
+
   initial begin
     #(OFFSET_NS * 1ns);
-    forever #(PERIOD_NS * 1ns / 2.0) tck = ~tck;
+    forever begin
+      #(PERIOD_NS * 1ns / 2.0) tck = ~tck;
+      if (stop_armed && tck == stop_level) begin
+        stop_armed = 1'b0;
+        -> clock_stopped;
+        #(stop_length);
+      end
+    end
   end
 
+  // The next edge of tck to this level is followed by a stop of the given
+  // length, and the clock then goes on at its period.
+  task automatic stop_clock(input logic level, input realtime length);
+    stop_level  = level;
+    stop_length = length;
+    stop_armed  = 1'b1;
+  endtask
+
   // In test mode the TAP runs on clk_core, and the steps follow it
   logic on_core = 1'b0;
   logic step_clock;
@@ -92,6 +113,18 @@
     step(1'b0, 1'b0, unused);
   endtask
 
+  // From Run-Test/Idle, with tck stopped low from the first falling edge in
+  // Test-Logic-Reset
+  task automatic reset_by_tms_stopped(input realtime hold);
+    logic unused;
+    repeat (3)
+      step(1'b1, 1'b0, unused);
+    stop_clock(1'b0, hold);
+    repeat (2)
+      step(1'b1, 1'b0, unused);
+    step(1'b0, 1'b0, unused);
+  endtask
+
   task automatic hold_trst();
     trst_n = 1'b0;
   endtask
@@ -176,6 +209,32 @@
     scan(1'b0, data, length, pause_after, pause_length, captured);
   endtask
 
+  // Update-DR is stretched by the given length, with tck stopped high from
+  // the edge that enters the state or low from the falling edge in it.
+  task automatic shift_dr_stopped(input logic [63:0] data, input int length, input logic level,
+                                  input realtime hold);
+    logic sampled;
+
+    step(1'b1, 1'b0, sampled);
+    step(1'b0, 1'b0, sampled);
+    step(1'b0, 1'b0, sampled);
+    for (int i = 0; i < length; i++) begin
+      shifting = 1'b1;
+      step(i == length - 1, data[i], sampled);
+      shifting = 1'b0;
+    end
+
+    if (level)
+      stop_clock(1'b1, hold);
+    step(1'b1, 1'b0, sampled);
+    if (!level)
+      stop_clock(1'b0, hold);
+    @(negedge step_clock);
+    tms = 1'b0;
+    -> data_updated;
+    @(posedge step_clock);
+  endtask
+
   task automatic read_register(input logic [3:0] instruction, input int length, output logic [63:0] value);
     logic [3:0] captured;
     shift_ir(instruction, captured);
--- a/tb/listowel_tre_tb.sv
+++ b/tb/listowel_tre_tb.sv
@@ -30,6 +30,10 @@
   localparam int     INGRESS_BUFFER  = 2;
   localparam int     OVERLAP_DELAY   = 1744;
   localparam int     OVERLAP_BEATS   = 12;
+  localparam int     CROSSING_CYCLES = 16;
+  localparam int     PACKET_CYCLES   = 64;
+  localparam int     STOP_MARGIN     = 128;
+  localparam int     RESET_STOP      = 256;
 
   // From a symbol's last beat to a reset in its projection and correction
   localparam int ITERATION_OFFSETS [2] = '{20, 1000};
@@ -1065,6 +1069,202 @@
     check_idcode(1'b1);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Update edges
+  // ---------------------------------------------------------------------------
+
+  // Long enough for a held packet to show
+  function automatic beat_queue_t tones_packet();
+    beat_queue_t beats;
+    beats.push_back({1'b0, 1'b1, 2'd0, 4'd2, 23'd0, 5'd16});
+    for (int tone = 1; tone <= 16; tone++)
+      beats.push_back({tone == 16, 1'b1, 2'd0, 23'd0, 9'(tone)});
+    return beats;
+  endfunction
+
+  task automatic send_beats(input beat_queue_t beats, input int first, input int last);
+    for (int i = first; i <= last; i++)
+      send_beat(beats[i]);
+  endtask
+
+  // From the falling edge in Update-DR to the end of the ingress hold, for a
+  // packet offered once the request has crossed. The planted fault leaves a
+  // result for the next request to clear.
+  task automatic measure_bist(output int length);
+    beat_queue_t packet;
+    logic [12:0] status;
+    logic [12:0] expected;
+    fault_t      fault;
+    longint      start;
+    int          taken;
+
+    packet   = tones_packet();
+    fault    = planned_fault(0);
+    expected = 13'b1;
+    expected[fault.macro + 1] = 1'b1;
+
+    planted = fault;
+    fork
+      bist_request(1'b1);
+      begin
+        @(tap.data_updated);
+        start = cycle;
+        wait_cycles(CROSSING_CYCLES);
+        taken = input_count;
+        send_beats(packet, 0, packet.size() - 1);
+        wait_inputs(taken + INGRESS_BUFFER + 1);
+        length = int'(cycle - start);
+      end
+    join
+    bist_wait(1'b1, status);
+    planted = NO_FAULT;
+    decoder.invalidate_tables();
+    if (status !== expected)
+      fail($sformatf("BIST_STATUS %b with %s, expected %b", status, fault_text(fault), expected));
+
+    wait_sent();
+    bist_request(1'b0);
+    bist_wait(1'b0, status);
+    $display("tap: the ingress hold of a BIST ends %0d cycles after the falling edge in Update-DR", length);
+  endtask
+
+  // Tck stopped high from the edge that enters Update-DR
+  task automatic check_update_held_high(input realtime hold);
+    beat_queue_t packet;
+    logic [63:0] value;
+    logic [3:0]  captured;
+    int          taken;
+
+    packet = tones_packet();
+    tap.shift_ir(IR_BIST_CONTROL, captured);
+    fork
+      tap.shift_dr_stopped(64'd1, 1, 1'b1, hold);
+      begin
+        @(tap.clock_stopped);
+        wait_cycles(CROSSING_CYCLES);
+        taken = input_count;
+        send_beats(packet, 0, packet.size() - 1);
+        wait_cycles(PACKET_CYCLES);
+        if (input_count - taken != packet.size())
+          fail($sformatf("rising edge into Update-DR changed the request, a packet waited after %0d beats",
+                         input_count - taken));
+      end
+    join
+
+    // Request in force, last result cleared
+    tap.read_register(IR_BIST_STATUS, 13, value);
+    if (value[0] !== 1'b0)
+      fail("rising edge into Update-DR changed the request, BIST_STATUS reads done after the stop");
+    if (value[12:1] !== '0)
+      fail($sformatf("BIST_STATUS fail flags %b not cleared by a new request", value[12:1]));
+    bist_finish(1'b1);
+  endtask
+
+  // Tck stopped low from the falling edge in Update-DR. The packet waits
+  // after two beats, and the whole March C- ends before the rising edge that
+  // leaves Update-DR.
+  task automatic check_update_held_low(input int march, input realtime hold);
+    beat_queue_t packet;
+    logic [63:0] value;
+    logic [3:0]  captured;
+    int          taken;
+
+    packet = tones_packet();
+    tap.shift_ir(IR_BIST_CONTROL, captured);
+    fork
+      tap.shift_dr_stopped(64'd1, 1, 1'b0, hold);
+      begin
+        @(tap.clock_stopped);
+        wait_cycles(CROSSING_CYCLES);
+        taken = input_count;
+        send_beats(packet, 0, packet.size() - 1);
+        wait_cycles(PACKET_CYCLES);
+        if (input_count - taken != INGRESS_BUFFER)
+          fail($sformatf("falling edge in Update-DR left the request unchanged, a packet went on for %0d beats",
+                         input_count - taken));
+        wait_cycles(march + STOP_MARGIN / 2 - CROSSING_CYCLES - PACKET_CYCLES);
+        if (input_count - taken != packet.size())
+          fail($sformatf("BIST not over by the end of the stop in Update-DR, a packet waits after %0d beats",
+                         input_count - taken));
+      end
+    join
+
+    tap.read_register(IR_BIST_STATUS, 13, value);
+    if (value[0] !== 1'b1)
+      fail("falling edge in Update-DR left the request unchanged, BIST_STATUS reads done 0 after the stop");
+    bist_finish(1'b1);
+  endtask
+
+  // The open packet keeps the BIST pending, and it ends while tck is stopped
+  // low in Test-Logic-Reset.
+  task automatic check_reset_held_low();
+    beat_queue_t packet;
+    int          taken;
+
+    packet = tones_packet();
+    send_beats(packet, 0, 7);
+    wait_sent();
+    bist_request(1'b1);
+    wait_cycles(CROSSING_CYCLES);
+    fork
+      tap.reset_by_tms_stopped(RESET_STOP * period_ns * 1ns);
+      begin
+        @(tap.clock_stopped);
+        wait_cycles(CROSSING_CYCLES);
+        taken = input_count;
+        send_beats(packet, 8, packet.size() - 1);
+        send_beats(packet, 0, packet.size() - 1);
+        wait_cycles(PACKET_CYCLES);
+        if (input_count - taken != 2 * packet.size() - 8)
+          fail("falling edge in Test-Logic-Reset left the request standing, a BIST started");
+      end
+    join
+    wait_sent();
+
+    check_idcode(1'b1);
+    check_request(1'b0, "after Test-Logic-Reset with tck stopped");
+    check_bist_idle("after a pending request was withdrawn in Test-Logic-Reset");
+  endtask
+
+  task automatic check_trst_withdrawal();
+    beat_queue_t packet;
+    int          taken;
+
+    packet = tones_packet();
+    send_beats(packet, 0, 7);
+    wait_sent();
+    bist_request(1'b1);
+    wait_cycles(CROSSING_CYCLES);
+    tap.pulse_trst(2);
+    wait_cycles(CROSSING_CYCLES);
+    taken = input_count;
+    send_beats(packet, 8, packet.size() - 1);
+    send_beats(packet, 0, packet.size() - 1);
+    wait_cycles(PACKET_CYCLES);
+    if (input_count - taken != 2 * packet.size() - 8)
+      fail("a BIST started after jtag_trst_n withdrew its pending request");
+    wait_sent();
+
+    tap.idle(1);
+    check_idcode(1'b1);
+    check_request(1'b0, "after jtag_trst_n");
+    check_bist_idle("after a pending request was withdrawn by jtag_trst_n");
+  endtask
+
+  // Each stop in Update-DR lasts the measured hold and a margin
+  task automatic check_update_edges();
+    int      march;
+    realtime hold;
+
+    measure_bist(march);
+    hold = (march + STOP_MARGIN) * period_ns * 1ns;
+    check_update_held_high(hold);
+    check_update_held_low(march, hold);
+    check_reset_held_low();
+    check_trst_withdrawal();
+    check_status();
+  endtask
+
   task automatic run_tap();
     check_idcode(1'b1);
     check_bist_idle("after reset");
@@ -1087,6 +1287,9 @@
     close_traffic();
     check_bist_idle("after the scans");
 
+    // Update edges with tck stopped
+    check_update_edges();
+
     // TAP on clk_core in test mode
     check_test_mode_tap();
   endtask
