diff --git a/model/README.rst b/model/README.rst
index 1a7c4fa..bb4ecc9 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -68,6 +68,9 @@ any other access, presentation to response          18
 preload write, preload read                         12, 24 each
 AXI reset that abandons an access                   within 8 of its presentation
 counter change after its cause                      1 to 10 (CROSSINGS 1 to 5)
+TRACKS change                                       12 before to 4 after the track
+VERTICES change                                     2 before to 10 after the
+                                                    vertex
 SEED_DROP change                                    from the window's first cycle
                                                     to 18 after its last
 =================================================== ==============================
@@ -79,6 +82,12 @@ write abandoned by an AXI reset leaves its word undefined until it is written
 again. The CROSSINGS read of each case is therefore presented six cycles
 after a strobe.
 
+A core reset clears the counters from the second cycle in which the core
+reset register holds 0, which is cycle *R* for a reset of the minimum
+length. A counter read that may sample both before and after that cycle is
+an error. A read presented at *R* or later reads 0 until the next change, so
+a counter read can be the first access after a core reset.
+
 4. Ambiguities resolved
 =======================
 
diff --git a/model/check_model.py b/model/check_model.py
index e52d70f..6d6a920 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -8,9 +8,10 @@ import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from mtf_refit_model import (LaneState, Track, curvature_bin, entry_opportunities, gain_address, predicted_chambers,
-                             propagate, rank_order, refit_step, seed_state, select_stub, seven_best, stored_stub,
-                             stub_word, table_word, track_word, vertex_fit, vertex_word)
+from mtf_refit_model import (LaneState, ModelError, StatusCounters, Track, curvature_bin, entry_opportunities,
+                             gain_address, predicted_chambers, propagate, rank_order, refit_step, seed_state,
+                             select_stub, seven_best, stored_stub, stub_word, table_word, track_word, vertex_fit,
+                             vertex_word)
 
 failures = 0
 
@@ -123,6 +124,29 @@ expect("track word", track_word(LaneState(-2, -1, 0x0123, 0b101), 21, 9, 15), 0x
 expect("track word, rank 0", track_word(LaneState(0, 0, 0, 0b010), 0, 0, 1), 0x1002_0000_0000_0000)
 expect("vertex word", vertex_word(-358, 106, 2, 5, 3, 0, 17), 0x88EA_006A_FE9A)
 
+# Status counters
+# 3121 crossings of 21 vertices give 65541 = 0x10005, so VERTICES wraps to 5;
+# a saturating counter stops at 0xFFFF
+counters = StatusCounters()
+for number in range(3121 * 21):
+    counters.event("VERTICES", 100 + number, 110 + number)
+    counters.event("NBR_DROP", 100 + number, 110 + number)
+last = 110 + 3121 * 21
+expect("VERTICES wraps", counters.value("VERTICES", last, last + 18), 5)
+expect("NBR_DROP saturates", counters.value("NBR_DROP", last, last + 18), 0xFFFF)
+
+# rst_n low in cycles 99998 and 99999, so the core reset register holds 0 in
+# 99999 and 100000 and R = 100000; a read from R on sees 0, one from 99998 may not
+counters.reset(99999)
+expect("VERTICES in the first cycle after a core reset", counters.value("VERTICES", 100000, 100018), 0)
+counters.event("VERTICES", 100200, 100210)
+expect("VERTICES counts again", counters.value("VERTICES", 100211, 100229), 1)
+try:
+    counters.value("VERTICES", 99990, 100008)
+    expect("read across a core reset", "a value", "an error")
+except ModelError:
+    expect("read across a core reset", "an error", "an error")
+
 if failures:
     print(f"{failures} check(s) failed")
     sys.exit(1)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 581fbf7..59f508d 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -203,14 +203,18 @@ class Traffic:
         self.add(2, earliest, table_address(bank, word, 0), note=note)
         self.add(2, earliest, table_address(bank, word, 1), note=note)
 
-    def close(self, train_first, after):
-        """Status reads, one per crossing, then the end of the case."""
+    def status_reads(self, train_first, after):
+        """Status reads, one per crossing; gives the strobe after the last."""
         after = max(after, self.cursor - 6)
         strobe = train_first + 25 * max(0, -(-(after - train_first) // 25))
         for address in STATUS_REGISTERS:
             self.add(2, strobe + 6, address, note="status", exact=True)
             strobe += 25
-        self.cycles = strobe + 60
+        return strobe
+
+    def close(self, train_first, after):
+        """Status reads, then the end of the case."""
+        self.cycles = self.status_reads(train_first, after) + 60
 
     # Files
     def stimulus(self):
@@ -751,12 +755,69 @@ def build_dense(rng, tables, start, words):
         else:
             seeds = choose_seeds(rng, rng.randint(6, 12), 95)
             traffic.crossing(strobe, seeds, neighbor, own_noise=(2, 5), neighbor_noise=(6, 10))
-    traffic.close(start, strobes[-1] + 180)
-    for strobe in range(strobes[-1] + 25, traffic.cycles, 25):
+    after = traffic.status_reads(start, strobes[-1] + 180)
+    for strobe in range(strobes[-1] + 25, after, 25):
         traffic.neighbor_strobes.add(strobe + 6)
+    vertex_run(traffic, after)
     return traffic
 
 
+# Seven tracks or more give all 21 pairs, so 3120 full crossings and one of
+# six tracks (15 pairs) bring VERTICES from 0 to 0xFFFF.
+VERTEX_WRAP_CROSSINGS = 3120
+FULL_SEEDS = 8
+LAST_SEEDS = 6
+
+
+def vertex_run(traffic, first_strobe):
+    """VERTICES across a core reset, a long run to its wrap and AXI resets."""
+    rng = traffic.rng
+    add = traffic.add
+
+    # Core reset in mid-traffic. The third crossing has five seeds, so that
+    # the reset starts in the gap after its ten vertices, with no strobe
+    # next to it.
+    reset_first = even_ceiling(first_strobe + 2 * 25 + 171)
+    strobe = first_strobe
+    while strobe <= reset_first - 2:
+        count = 5 if strobe == first_strobe + 50 else FULL_SEEDS
+        traffic.crossing(strobe, choose_seeds(rng, count, 95), None, own_last=reset_first - 2)
+        strobe += 25
+    first, _ = traffic.trains[-1]
+    traffic.trains[-1] = (first, reset_first - 1)
+    traffic.core_reset(reset_first, 2)
+    reset_end = reset_first + 2
+    add(2, reset_end, 0x001C, note="VERTICES, first access after the core reset", exact=True)
+
+    # Full crossings up to 0xFFFF, then a pause for the read
+    train_first = reset_end + 4
+    traffic.train(train_first)
+    strobe = train_first
+    for number in range(VERTEX_WRAP_CROSSINGS + 1):
+        count = FULL_SEEDS if number < VERTEX_WRAP_CROSSINGS else LAST_SEEDS
+        traffic.crossing(strobe, choose_seeds(rng, count, 95), None, own_noise=(0, 1))
+        strobe += 25
+    last = strobe - 25
+    for strobe in (last + 25, last + 50):
+        traffic.crossing(strobe, [], None, own_noise=(3, 6))
+    add(2, last + 186, 0x001C, note="VERTICES before the wrap", exact=True)
+
+    # Wrapping crossing, an AXI reset in its vertex stream and one just after
+    wrap = last + 75
+    traffic.crossing(wrap, choose_seeds(rng, FULL_SEEDS, 95), None)
+    for strobe in (wrap + 25, wrap + 50):
+        traffic.crossing(strobe, [], None, own_noise=(3, 6))
+    traffic.axi_reset(even_ceiling(wrap + 164))
+    axi_first = even_ceiling(wrap + 182)
+    traffic.axi_reset(axi_first)
+    add(2, axi_first + 4, 0x001C, note="VERTICES, first access after the AXI reset", exact=True)
+
+    # Counting on after the wrap
+    for strobe in (wrap + 75, wrap + 100):
+        traffic.crossing(strobe, choose_seeds(rng, FULL_SEEDS, 95), None)
+    traffic.close(train_first, wrap + 100 + 180)
+
+
 # --------------------------------------------------------------------------
 # Case 9: seed overflow, empty crossings and border tracks
 # --------------------------------------------------------------------------
diff --git a/model/mtf_refit_model.py b/model/mtf_refit_model.py
index c2117c8..19bd74f 100644
--- a/model/mtf_refit_model.py
+++ b/model/mtf_refit_model.py
@@ -28,7 +28,7 @@ REGISTERS = {
     0x10: "NBR_DROP",
     0x14: "CROSSINGS",
     0x18: "TRACKS",
-    0x1C: "NONE",
+    0x1C: "VERTICES",
 }
 
 # Access time bounds in clk cycles, from presentation to response. A table
@@ -448,9 +448,11 @@ class StatusCounters:
     def event(self, name, first, last, amount=1):
         self.epochs[-1][1].append((name, first, last, amount))
 
-    def reset(self, start, end):
-        self.resets.append((start - 1, end + 1))
-        self.epochs.append((end + 2, []))
+    # Every counter reads 0 from the second cycle in which the core reset
+    # register holds 0, so the next epoch starts there.
+    def reset(self, start):
+        self.resets.append((start - 1, start))
+        self.epochs.append((start + 1, []))
 
     def value(self, name, first, last):
         for start, end in self.resets:
@@ -638,7 +640,7 @@ class RefitModel:
                     name = REGISTERS[address]
                     if name == "ID":
                         data = IDENTITY
-                    elif name != "NONE":
+                    else:
                         self.register_reads.append((op, name, present, complete))
             elif table:
                 bank = (address >> 11) & 7
@@ -709,8 +711,7 @@ class RefitModel:
         for order, action, payload in self.events.get(cycle, []):
             if action in ("track", "vertex"):
                 raise ModelError(f"{action} due in cycle {cycle}, the first cycle of a core reset")
-        rising = next(rising for falling, rising in self.core_resets if falling == cycle - 1)
-        self.counters.reset(cycle, rising)
+        self.counters.reset(cycle)
         self.statistics["core resets"] += 1
         self.clear_core(cycle)
 
@@ -892,6 +893,7 @@ class RefitModel:
                     self.emit_track(cycle, payload)
                 elif action == "vertex":
                     self.vertices.append((cycle, payload))
+                    self.counters.event("VERTICES", cycle - 2, cycle + 10)
                 elif action == "pairs":
                     self.fit_pairs(cycle, payload)
         for cycle, events in self.events.items():
@@ -900,7 +902,7 @@ class RefitModel:
                     raise ModelError(f"{action} due in cycle {cycle}, after the end of the case")
         self.finish_register_reads()
         counters = {name: self.counters.final(name) for name in
-                    ("SEED_DROP", "OWN_DROP", "NBR_DROP", "CROSSINGS", "TRACKS")}
+                    ("SEED_DROP", "OWN_DROP", "NBR_DROP", "CROSSINGS", "TRACKS", "VERTICES")}
         self.statistics["tracks"] = len(self.tracks)
         self.statistics["vertices"] = len(self.vertices)
         return Result(self.tracks, self.vertices, self.exchange, self.operations, self.tables.lane_words,
diff --git a/tb/README.rst b/tb/README.rst
index 8999840..bb46141 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -90,7 +90,8 @@ Plusargs                       Checks
 ``+case=reset_both``           both resets together, at their minimum length
 ``+case=neighbor``             neighbor idle, stopped and restarted, and its strobe at both
                                ends of the window and outside it
-``+case=dense``                two stubs in every chamber, late stubs and the slot ring
+``+case=dense``                two stubs in every chamber, late stubs and the slot ring, then
+                               VERTICES across a core reset, its wrap and two AXI resets
 ``+case=overflow``             seed overflow, empty crossings and tracks at chamber borders
 ``+case=workload +seed=3``     the workload with random AXI4-Lite delays and back-pressure
 ``+case=reset_axi +seed=5``    AXI reset against random handshake timing
@@ -118,6 +119,40 @@ that the last write of every trial carries the whole new word. A mixed write
 followed by a whole one within the same access would not be seen at the
 ports.
 
+Every case reads each register, VERTICES among them. A case with traffic
+reads them at its end, one read per crossing once its streams are quiet. The
+run ``+case=dense`` continues after those reads with the checks of VERTICES listed below, in
+81,809 cycles in all. They extend this case instead of forming a run of
+their own, because the sign-off takes at most twelve runs of the testbench.
+
+=============== ============ ===========================================================
+Read presented  VERTICES     Traffic before it
+=============== ============ ===========================================================
+2902            0x01BF       the 22 dense crossings (447 vertex words)
+3170            0x0000       a core reset in cycles 3168 and 3169, in mid-traffic after a
+                             vertex in cycle 3165, with crossings still in the lanes and
+                             the pair unit; the read is the first access after it
+81360           0xFFFF       3120 crossings of eight seeds (21 vertex words each) and one
+                             of six seeds (15), counted from the core reset
+81436           0x0014       one more crossing of eight seeds, whose words in cycles
+                             81403 to 81423 wrap the counter, an AXI reset in cycles
+                             81414 to 81417 and another in 81432 to 81435; the read is
+                             the first access after the second one
+81705           0x003E       two more crossings of eight seeds, in the closing reads
+=============== ============ ===========================================================
+
+The wrap is reached by traffic and not by loading the counter, because the
+testbench may not reach inside the design. A crossing gives at most 21
+vertex words in its 25 cycles, so the wrap takes about 78,000 cycles, a
+third of the ``+case=tables`` run. Each read is placed where the reference
+model can predict it: no vertex word is due within its bounds, so the
+crossings next to each read carry no seeds. The core reset starts in the gap
+after a crossing of five seeds (ten vertex words), because no track or
+vertex may be due in its first cycle. The reads show that a core reset
+clears the counter and an AXI reset does not, that the counter wraps
+through 0xFFFF with bits [31:16] at 0, and that it counts again after the
+core reset and after the wrap.
+
 The case ``bad_expect`` is the ``table_live`` case with one expected track
 word altered by hand. It is not a sign-off run: the testbench must end it
 with ``BENCH FAIL`` and one track mismatch, which shows that a wrong track
@@ -182,6 +217,11 @@ reads a zero low half back from every trial in which the macro takes the high
 half after the core reset, first or again, and from the trial with the core
 reset between the halves. ``reset_core`` fails as well.
 
+``tests/faults/vertices_counter_stopped.patch`` removes the increment of the
+vertex counter, so VERTICES holds 0. Every case with vertex words fails on
+its closing VERTICES read, and ``+case=dense`` on every read but the one
+after the core reset.
+
 5. Mutants that no test can catch
 =================================
 
diff --git a/tb/mtf_refit_tb.sv b/tb/mtf_refit_tb.sv
index 6b7af4c..c2129c1 100644
--- a/tb/mtf_refit_tb.sv
+++ b/tb/mtf_refit_tb.sv
@@ -161,12 +161,15 @@ module mtf_refit_tb;
   task automatic load_case();
     string path;
     string names [6];
+    string cases;
 
     if (!$value$plusargs("case=%s", case_name))
       fail_now("no +case=NAME given");
     void'($value$plusargs("period_ns=%f", period_ns));
     seeded = $value$plusargs("seed=%d", seed);
-    case_dir = {"tests/cases/", case_name};
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
+    case_dir = {cases, "/", case_name};
 
     names = '{"stim.hex", "axi.hex", "trk.hex", "vtx.hex", "xchg.hex", "meta.hex"};
     foreach (names[i]) begin
diff --git a/tests/cases/bad_expect/axi.hex b/tests/cases/bad_expect/axi.hex
index 206f01f..f6b0b0c 100644
--- a/tests/cases/bad_expect/axi.hex
+++ b/tests/cases/bad_expect/axi.hex
@@ -168,6 +168,6 @@
 02000951001000000013f00000000000
 0200096a001400000018f00000000000
 02000983001800000060f00000000000
-0200099c001c00000000f00000000000
+0200099c001c000000f1f00000000000
 020009b500004d544631f00000000000
 00000000000000000000000000000000
