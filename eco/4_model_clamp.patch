--- a/model/listowel_tre_model.py
+++ b/model/listowel_tre_model.py
@@ -14,6 +14,7 @@
 MAX_TONES = 16
 MAX_CLIPS = 64
 PORTS = 4
+LANES = 8
 STEP_ONE = 16384
 ENERGY_MASK = (1 << 40) - 1
 
@@ -166,6 +167,7 @@
 
 @dataclass
 class EngineState:
+    lanes: int = LANES
     ports: list = field(default_factory=lambda: [PortConfig() for _ in range(PORTS)])
     table: list = field(default_factory=lambda: [0] * TWIDDLE_WORDS)
     tables_loaded: bool = False
@@ -271,6 +273,13 @@
 # Stream model
 # -----------------------------------------------------------------------------
 
+# Below eight lanes three iterations miss the line rate, so a count of 3 is
+# stored as 2. The six-lane derivative of release 1.4 stores the count as it
+# comes, which the model gives at eight lanes.
+def stored_iterations(count, lanes):
+    return 2 if lanes < 8 and count == 3 else count
+
+
 def packet_length(kind, header):
     if kind in (PACKET_THRESHOLD, PACKET_ITERATIONS):
         return 1
@@ -409,7 +418,7 @@
                 return
             config.tones = tones
         elif self.kind == PACKET_ITERATIONS:
-            config.iterations = header & 0x3
+            config.iterations = stored_iterations(header & 0x3, self.state.lanes)
         elif self.kind == PACKET_STEPS:
             config.step_initial = self.beats[1] & 0xFFFF
             config.step_minimum = (self.beats[1] >> 16) & 0xFFFF
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,12 +16,22 @@
 
 CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
+# Lane count of the engine that the cases are written for. Below eight lanes
+# the engine stores an iteration count of 3 as 2.
+LANES = tre.LANES
+
+
+def stored(count):
+    return tre.stored_iterations(count, LANES)
+
 
 # -----------------------------------------------------------------------------
 # Case files
 # -----------------------------------------------------------------------------
 
 def write_case(directory, name, beats, state=None):
+    if state is None:
+        state = tre.EngineState(lanes=LANES)
     outputs, results, state = tre.run_stream(beats, state)
 
     lines = [f"{len(beats):09x}"] + [f"{tre.beat_word(beat):09x}" for beat in beats]
@@ -151,7 +161,7 @@
     results, _ = write_case(directory, "virus", beats)
     largest = 0
     for result in results:
-        require(result.iterations_run == 3, "virus symbol stopped early")
+        require(result.iterations_run == stored(3), "virus symbol stopped early")
         require(all(count == tre.MAX_CLIPS for count in result.clip_counts), "virus clip list not full")
         require(all(abs(y) > threshold for y in result.samples_out), "virus sample fell to the threshold")
         require(result.samples_out != result.samples_in, "virus correction is zero")
@@ -242,7 +252,7 @@
     samples = symbol()
     beats += tre.symbol_beats(samples, 0)
     updated = config.copy()
-    updated.iterations = 3
+    updated.iterations = stored(3)
     sensitive.append(differs(samples, 0, config, table, updated))
     config = updated
 
@@ -252,6 +262,7 @@
     updated = config.copy()
     updated.step_initial = 16384
     updated.step_minimum = 12288
+    minimum_changes = [len(sensitive)]
     sensitive.append(differs(samples, 0, config, table, updated))
     config = updated
 
@@ -264,20 +275,26 @@
 
     # Port 2 halves its step down to the minimum
     tones_third = spread_tones(rng)
-    config = tre.PortConfig(6000, tones_third, 3, 16384, 2048)
-    beats += tre.configure_port(2, config.threshold, tones_third, config.iterations, config.step_initial,
-                                config.step_minimum)
+    config = tre.PortConfig(6000, tones_third, stored(3), 16384, 2048)
+    beats += tre.configure_port(2, config.threshold, tones_third, 3, config.step_initial, config.step_minimum)
     beats += tre.symbol_beats(peaky_multitone(rng, tones_third, 3000, 3.4), 2)
     beats += tre.steps_packet(2, 16384, 12288)
     samples = peaky_multitone(rng, tones_third, 3000, 3.4)
     beats += tre.symbol_beats(samples, 2)
     updated = config.copy()
     updated.step_minimum = 12288
+    minimum_changes.append(len(sensitive))
     sensitive.append(differs(samples, 2, config, table_scaled, updated))
     steps = tre.run_symbol(samples, updated, table_scaled, True, 2).steps
-    require(steps[-1] == 12288, f"port 2 step {steps} never reaches its minimum")
 
+    # Below eight lanes the two iterations end before these symbols use a
+    # raised minimum step, so those packets may leave them unchanged. The
+    # clamp_6lane case runs its second iteration at the minimum instead.
     write_case(directory, "config", beats)
+    if stored(3) < 3:
+        sensitive = [changed for index, changed in enumerate(sensitive) if index not in minimum_changes]
+    else:
+        require(steps[-1] == 12288, f"port 2 step {steps} never reaches its minimum")
     require(all(sensitive), f"a configuration change leaves its symbol unchanged {sensitive}")
 
 
@@ -316,12 +333,53 @@
     beats += tre.symbol_beats(peaky_multitone(rng, tones_busy, 3000, 3.4), 0)
 
     results, _ = write_case(directory, "overlap", beats)
+    require(results[0].iterations_run == stored(3), f"overlap port 0 ran {results[0].iterations_run} iterations")
     require(results[0].clip_counts[:3] == [tre.MAX_CLIPS] * 3, f"overlap port 0 clip counts {results[0].clip_counts}")
     require(results[1].clip_counts[0] == len(spikes), f"overlap port 1 clips {results[1].clip_counts}")
     require(all(sensitive), f"a packet behind the port 1 symbol leaves it unchanged {sensitive}")
 
 
 # -----------------------------------------------------------------------------
+# Iteration count of 3 below eight lanes
+# -----------------------------------------------------------------------------
+
+# Ports 2 and 0 at a count of 3, a symbol of each with clip lists that stay
+# full, then a count of 1 for a third symbol of port 2. The engine stores
+# the 3 as 2, and a third iteration would change both symbols. The clipped
+# energy does not fall in the first iteration, so the second runs at the
+# minimum step of 0.75, which the config case shows only at three.
+def case_clamp_6lane(directory):
+    require(LANES < 8, "clamp_6lane is written below eight lanes, with --lanes")
+    rng = np.random.default_rng(20109)
+    tones = spread_tones(rng)
+    table = tre.twiddle_table()
+
+    beats = tre.twiddle_packet(table)
+    for port in (2, 0):
+        beats += tre.configure_port(port, 5000, tones, 3, 16384, 12288)
+    clamped = tre.PortConfig(5000, tones, stored(3), 16384, 12288)
+    unclamped = tre.PortConfig(5000, tones, 3, 16384, 12288)
+    lower_minimum = tre.PortConfig(5000, tones, stored(3), 16384, 2048)
+    sensitive = []
+    for port in (2, 0):
+        samples = peaky_multitone(rng, tones, 3000, 3.4)
+        beats += tre.symbol_beats(samples, port)
+        sensitive.append(differs(samples, port, clamped, table, unclamped))
+        sensitive.append(differs(samples, port, clamped, table, lower_minimum))
+
+    beats += tre.iterations_packet(2, 1)
+    beats += tre.symbol_beats(peaky_multitone(rng, tones, 3000, 3.4), 2)
+
+    results, _ = write_case(directory, "clamp_6lane", beats)
+    runs = [result.iterations_run for result in results]
+    require(runs == [2, 2, 1], f"clamp_6lane iterations {runs}")
+    for result in results[:2]:
+        require(result.clip_counts == [tre.MAX_CLIPS] * 3, f"clamp_6lane clip counts {result.clip_counts}")
+        require(result.steps == [16384, 12288], f"clamp_6lane steps {result.steps}")
+    require(all(sensitive), f"a third iteration or a lower minimum step leaves a clamp_6lane symbol unchanged {sensitive}")
+
+
+# -----------------------------------------------------------------------------
 # Malformed input and recovery
 # -----------------------------------------------------------------------------
 
@@ -480,20 +538,30 @@
     "bypass": case_bypass,
     "reload": case_reload,
     "reset": case_reset,
+    "clamp_6lane": case_clamp_6lane,
 }
 
+# Below eight lanes only the cases that configure a count of 3 change, and
+# the default is those with the case that shows the clamp.
+CLAMPED_CASES = ["virus", "config", "overlap", "bypass", "clamp_6lane"]
+
 
 def main():
+    global LANES
     parser = argparse.ArgumentParser(description="Write the testbench case files")
-    parser.add_argument("names", nargs="*", help=f"cases to write, from {', '.join(CASES)} (default all)")
+    parser.add_argument("names", nargs="*", help=f"cases to write, from {', '.join(CASES)} (default all at eight "
+                        f"lanes, {', '.join(CLAMPED_CASES)} below)")
     parser.add_argument("--out", type=Path, default=CASES_DIR)
+    parser.add_argument("--lanes", type=int, default=tre.LANES, help="lane count of the engine (default 8)")
     options = parser.parse_args()
     unknown = [name for name in options.names if name not in CASES]
     if unknown:
         parser.error(f"unknown case {', '.join(unknown)}")
+    LANES = options.lanes
 
     options.out.mkdir(parents=True, exist_ok=True)
-    for name in options.names or CASES:
+    default = [name for name in CASES if name != "clamp_6lane"] if LANES >= 8 else CLAMPED_CASES
+    for name in options.names or default:
         CASES[name](options.out)
 
 
