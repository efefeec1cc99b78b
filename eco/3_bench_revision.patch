--- a/tb/listowel_tre_tb.sv
+++ b/tb/listowel_tre_tb.sv
@@ -7,6 +7,15 @@
 `define DUT_MODULE listowel_tre
 `endif
 
+// The design description gives the IDCODE version that the bench accepts,
+// and where a later revision keeps the cases that it changes
+`ifndef IDCODE_VERSION
+`define IDCODE_VERSION 0
+`endif
+`ifndef REVISION_CASES
+`define REVISION_CASES "eco/cases"
+`endif
+
 module listowel_tre_tb;
 
   import listowel_tre_fault_pkg::*;
@@ -22,6 +31,8 @@
   localparam logic [3:0]  IR_ITERATION_CYCLES = 4'b1011;
   localparam logic [3:0]  IR_BYPASS           = 4'b1111;
 
+  localparam logic [3:0]  IDCODE_VERSION      = 4'(`IDCODE_VERSION);
+
   localparam int     SYMBOL_BEATS    = 512;
   localparam int     IMAGE_DEPTH     = 32768;
   localparam int     ERROR_LIMIT     = 10;
@@ -37,6 +48,7 @@
   localparam int     PACKET_CYCLES   = 64;
   localparam int     STOP_MARGIN     = 128;
   localparam int     RESET_STOP      = 256;
+  localparam longint LATENCY_LIMIT   = 7200;
 
   // From a symbol's last beat to a reset in its projection and correction
   localparam int ITERATION_OFFSETS [2] = '{20, 1000};
@@ -265,7 +277,8 @@
     int last_beat;
   } symbol_info_t;
 
-  string        case_folder = "tests/cases";
+  string        case_folder     = "tests/cases";
+  string        revision_folder = `REVISION_CASES;
   logic [35:0]  image [IMAGE_DEPTH];
   logic [35:0]  case_input  [$];
   logic [35:0]  case_output [$];
@@ -274,12 +287,28 @@
   longint       accept_cycle [];
   realtime      accept_time  [];
 
+  // From version 1 on, a case that the revision changes has files of its
+  // own, which are read in place of the base's.
+  function automatic string case_path(input string name, input string kind);
+    string path;
+    int    file;
+    if (IDCODE_VERSION != 0) begin
+      path = $sformatf("%s/%s.%s.hex", revision_folder, name, kind);
+      file = $fopen(path, "r");
+      if (file != 0) begin
+        $fclose(file);
+        return path;
+      end
+    end
+    return $sformatf("%s/%s.%s.hex", case_folder, name, kind);
+  endfunction
+
   task automatic read_image(input string name, input string kind, output logic [35:0] lines [$]);
     string path;
     int    file;
     int    count;
 
-    path = $sformatf("%s/%s.%s.hex", case_folder, name, kind);
+    path = case_path(name, kind);
     file = $fopen(path, "r");
     if (file == 0)
       abort($sformatf("cannot read %s", path));
@@ -303,6 +332,8 @@
   // Check the case files against the stream rules before any beat is sent,
   // because those rules decide which symbols come out.
   task automatic load_case(input string name, input int checks);
+    if (case_path(name, "out") != $sformatf("%s/%s.out.hex", case_folder, name))
+      $display("case %s: outputs of IDCODE version %0d from %s", name, IDCODE_VERSION, revision_folder);
     read_image(name, "in", case_input);
     read_image(name, "out", case_output);
     if ((checks & CHECK_PEAK) != 0)
@@ -630,8 +661,11 @@
     tap.shift_dr('0, 32, value);
     idcode = value[31:0];
     lanes  = $isunknown(idcode) ? 0 : part_lanes(idcode[27:12]);
-    if (lanes == 0 || idcode[31:28] !== 4'h0 || idcode[11:0] !== 12'h001)
+    if (lanes == 0 || idcode[11:0] !== 12'h001)
       abort($sformatf("IDCODE %h names no known part", idcode));
+    if (idcode[31:28] !== IDCODE_VERSION)
+      abort($sformatf("IDCODE %h has version %0d, the design description gives %0d", idcode, idcode[31:28],
+                      IDCODE_VERSION));
     macros       = SYMBOL_BUFFERS + lanes + 1;
     status_width = macros + 1;
 
@@ -639,8 +673,8 @@
     foreach (lane_table_present[lane])
       if (lane_table_present[lane] && lane == found)
         found++;
-    $display("design: IDCODE %h, %0d lanes, %0d lane tables, %0d macros, BIST_STATUS %0d bits", idcode, lanes,
-             found, macros, status_width);
+    $display("design: IDCODE %h, version %0d, %0d lanes, %0d lane tables, %0d macros, BIST_STATUS %0d bits", idcode,
+             idcode[31:28], lanes, found, macros, status_width);
     if (found != lanes || lane_table_present.sum() with (int'(item)) != lanes)
       abort($sformatf("IDCODE %h gives %0d lanes, but the lane tables are not g_lane[0] to g_lane[%0d]", idcode,
                       lanes, lanes - 1));
@@ -898,15 +932,17 @@
   endtask
 
   // The IDCODE is read beside the traffic, so that the power window keeps
-  // its place. Every virus symbol runs three iterations, which below eight
-  // lanes miss the latency and symbol period goals, so their cycles are
-  // printed as plain lines for the interface.
+  // its place. Every virus port is configured for three iterations. Below
+  // eight lanes the base runs them and misses the latency and symbol period
+  // goals, so the cycles are printed as plain lines for the interface. The
+  // metal revision runs two.
   task automatic run_virus();
     realtime start_time;
     realtime end_time;
     int      count;
     real     spacing;
     longint  latency;
+    string   iterations;
 
     fork
       play_case("virus", CHECK_PEAK | CHECK_OVER | CHECK_CHANGE);
@@ -923,7 +959,10 @@
     count   = out_last_cycle.size();
     spacing = real'(out_last_cycle[count - 1] - out_last_cycle[1]) / real'(count - 2);
     latency = out_first_cycle[0] - accept_cycle[case_symbols[0].last_beat];
-    $display("virus: three iterations at %0d lanes, %0d cycles a symbol, latency %0d cycles", lanes,
+    iterations = "three";
+    if (clamping())
+      iterations = "two";
+    $display("virus: %s iterations at %0d lanes, %0d cycles a symbol, latency %0d cycles", iterations, lanes,
              $rtoi(spacing + 0.5), latency);
   endtask
 
@@ -1122,11 +1161,45 @@
                      OVERLAP_BEATS, tail));
   endtask
 
+  // Below eight lanes the metal revision stores an iteration count of 3 as
+  // 2. The case configures 3 and expects the model's two iterations, and the
+  // first symbol, alone in the engine, must leave within the latency limit.
+  function automatic bit clamping();
+    return lanes < 8 && IDCODE_VERSION != 0;
+  endfunction
+
+  task automatic run_clamp();
+    string  folder;
+    int     solo_end;
+    longint latency;
+
+    if (lanes >= 8)
+      abort($sformatf("the clamp case is for fewer than eight lanes, the design has %0d", lanes));
+    folder      = case_folder;
+    case_folder = revision_folder;
+    load_case("clamp_6lane", CHECK_PEAK);
+    case_folder = folder;
+
+    solo_end = case_symbols[0].last_beat;
+    send_range(0, solo_end);
+    wait_outputs(1);
+    latency = out_first_cycle[0] - accept_cycle[solo_end];
+    $display("clamp: iteration count 3 at %0d lanes, latency %0d cycles", lanes, latency);
+    if (latency > LATENCY_LIMIT)
+      fail($sformatf("latency %0d cycles at an iteration count of 3, limit %0d", latency, LATENCY_LIMIT));
+
+    send_range(solo_end + 1, case_input.size() - 1);
+    wait_drained();
+    close_traffic();
+  endtask
+
   task automatic run_config();
     play_case("config", 0);
     close_traffic();
     run_overlap();
     close_traffic();
+    if (clamping())
+      run_clamp();
   endtask
 
   task automatic run_malformed();
@@ -2275,6 +2348,7 @@
       "bist_rerequest":   run_bist_rerequest();
       "bist_reset":       run_bist_reset();
       "bist_status_race": run_bist_status_race();
+      "clamp":            run_clamp();
       default:            abort($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -4,10 +4,14 @@
 
 `timescale 1ns/1ps
 
-// The six-lane derivative's runs define the module name
+// The six-lane derivative's runs define the module name, and the design
+// description the IDCODE version
 `ifndef DUT_MODULE
 `define DUT_MODULE listowel_tre
 `endif
+`ifndef IDCODE_VERSION
+`define IDCODE_VERSION 0
+`endif
 
 module four_state_tb;
 
@@ -18,8 +22,9 @@
   localparam int          WATCHDOG_CYCLES = 20000;
 
   // Part 0xA175 is the eight-lane block, 0xA176 the six-lane derivative
-  localparam logic [31:0] IDCODE_EIGHT    = 32'h0A17_5001;
-  localparam logic [31:0] IDCODE_SIX      = 32'h0A17_6001;
+  localparam logic [3:0]  IDCODE_VERSION  = 4'(`IDCODE_VERSION);
+  localparam logic [31:0] IDCODE_EIGHT    = {IDCODE_VERSION, 28'hA17_5001};
+  localparam logic [31:0] IDCODE_SIX      = {IDCODE_VERSION, 28'hA17_6001};
 
   // ---------------------------------------------------------------------------
   // Clocks and pins
@@ -240,7 +245,7 @@
       read_idcode(code);
     join
     if (code !== IDCODE_EIGHT && code !== IDCODE_SIX)
-      fail($sformatf("IDCODE read as %h", code));
+      fail($sformatf("IDCODE read as %h, the design description gives version %0d", code, IDCODE_VERSION));
 
     repeat (20) @(posedge clk_core);
     finish_run();
--- a/scripts/four_state.sh
+++ b/scripts/four_state.sh
@@ -30,6 +30,12 @@
 # design.json), and the netlist if one is named
 design_file=${DESIGN:-design.json}
 mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
+
+# The IDCODE version that the bench accepts, from the bench's defines. The
+# bench stands beside this script.
+version=$(python3 -c 'import json, sys; print((json.load(open(sys.argv[1]))["bench"].get("defines") or {}).get("IDCODE_VERSION", 0))' "$design_file")
+bench=$(dirname "$0")/../tb/four_state_tb.sv
+
 designs=(rtl)
 if [ $# -eq 2 ]; then
     if [ ! -s "$2" ]; then
@@ -53,7 +59,7 @@
 
     log=$out/$design.log
     status=0
-    timeout $limit $SIMULATE "${models[@]}" "${sources[@]}" tb/four_state_tb.sv > "$log" 2>&1 || status=$?
+    timeout $limit $SIMULATE +define+IDCODE_VERSION=$version "${models[@]}" "${sources[@]}" "$bench" > "$log" 2>&1 || status=$?
     grep -E '^FOUR STATE FAIL .* unknown at' "$log" || true
 
     verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$log" | tail -n 1 || true)
