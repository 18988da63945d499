--- a/model/README.rst
+++ b/model/README.rst
@@ -152,3 +152,70 @@ testbench checks the data directly from the stimulus). It rejects an
 irregular own strobe, a reset shorter than its minimum, and ``axi_rst_n``
 changing between ``axi_clk`` edges. Cases are generated for two lanes; the
 model accepts ``--lanes 3``.
+
+6. Table accesses against full lanes
+====================================
+
+The ``table_live`` case ends with table reads and writes in every bank while
+the lanes run at full rate, with no reset after cycle 0. A lane reads a bank
+only in its own slot. An access issued in that slot would give the lane the
+accessed word, or a stale one for a write, and change its track.
+
+The sweep follows the twelve crossings of the case's first part. Three probe
+crossings come first, then fill crossings for as long as the accesses last,
+then three more probe crossings. Each crossing carries 20 to 22 station 4
+seeds, more than the entry opportunities of a seed window at either lane
+count (13 at two lanes, 19 at three), so every opportunity is taken. Fill
+seeds have bends of -95 to -8, which keep their curvature bins below 128.
+Eight seeds of each probe crossing have bends of 32 to 47 and quality 15, so
+they are issued first and read the swept words below. No lane reads a swept
+word while the accesses run, so the model knows the outcome of every write.
+Lanes read the old word before the sweep and the last written word after it.
+
+The swept words are listed below.
+
+======== ======= =================================================
+Banks    Word    Read by a probe seed in
+======== ======= =================================================
+0 to 3   130     every step (curvature bin 130)
+4        16      step 1, before any hit
+5        144     step 2, after a station 3 hit
+6        208     step 3, after station 3 and 2 hits
+7        240     step 4, after hits in all three stations
+======== ======= =================================================
+
+For each phase and bank, the slave writes the bank's swept word, low half
+first, then the high half presented in that phase, and then reads one half
+of it back, presented in the same phase. The reads take the low half in
+phase 1 and the high half in phase 3. Each bank and phase therefore gets one
+table write and one table read that need the core, 16 of each in all.
+
+The testbench presents every access in an even cycle, and the slot phase is
+*p*\(*n*) = (*n* - 1) mod 4 after the reset that ends before cycle 0, so the
+presentation phase is 1 or 3. A bank's other two phases can only be reached
+across a core reset, which the ``tables`` case does. The idle slave accepts
+an access presented in cycle *P* at edge *P* + 4, so the core can issue it
+from cycle *P* + 7 on. The waits for a free slot are listed below.
+
+=========== ======= =============== =============================
+Banks       Phase   Wait (cycles)   Lane slot passed
+=========== ======= =============== =============================
+0, 2, 4, 6  1 or 3  0               none
+1, 5        1       1               lane 1
+1, 5        3       1               lane 0
+3, 7        1       1               lane 0
+3, 7        3       1               lane 1
+=========== ======= =============== =============================
+
+The generator checks the sweep against the model and raises an error unless
+every lane slot of the bank in the four cycles from *P* + 7 holds a lookup
+of another word than the swept one, and unless lanes read every swept word
+before its first write and after its last. The check assumes the slave's
+acceptance at *P* + 4. A slave that accepted later would move the accesses
+to other phases without making the case fail.
+
+The sweep extends ``table_live``, whose subject is table writes to words
+that the lanes read, because the sign-off takes at most twelve runs of the
+testbench. The ``workload`` case also keeps the lanes full, but it measures
+the throughput and gives the activity for power, and its second run delays
+the handshakes at random, which would move the accesses off their phases.
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -12,6 +12,7 @@ from mtf_refit_model import (LaneState, ModelError, StatusCounters, Track, curva
                              gain_address, predicted_chambers, propagate, rank_order, refit_step, seed_state,
                              select_stub, seven_best, stored_stub, stub_word, table_word, track_word, vertex_fit,
                              vertex_word)
+from gen_cases import probe_words
 
 failures = 0
 
@@ -55,6 +56,13 @@ expect("window of 13 opportunities", (len(window), window[:3], window[-1]),
 window = entry_opportunities(2, 0, (0, 2))
 expect("window of 12 opportunities", (len(window), window[0], window[-1]), (12, (55, 1), (77, 0)))
 
+# Swept words of table_live: bend 39 gives k = 624 = 0x0270, so the bin is
+# {1, 0x02} = 130 and the gain addresses {hits, 130 >> 3} are 16, 0x90 after
+# h3, 0xD0 after h3 and h2, 0xF0 after all three. A fill seed of bend -8 or
+# -95 has k = -128 or -1520, so bin 0x7F or 0x7A
+expect("swept words", probe_words(), {0: 130, 1: 130, 2: 130, 3: 130, 4: 16, 5: 0x90, 6: 0xD0, 7: 0xF0})
+expect("fill seed bins", (curvature_bin(-8 * 16), curvature_bin(-95 * 16)), (0x7F, 0x7A))
+
 # Propagation
 # cxa*a = -740 >>> 8 = -3, cxk*k = 1776 >>> 8 = 6, so x1 = 1000 - 37 - 3 + 6
 # cak*k = -7104 >>> 8 = -28, ckk*k = 2960 >>> 8 = 11
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,6 +6,7 @@
 import argparse
 import os
 import random
+import shutil
 import sys
 from collections import defaultdict
 
@@ -29,6 +30,14 @@ UNUSED_WORDS = [(3, word) for word in range(0, 64)] + [(0, word) for word in ran
 # Table content
 # --------------------------------------------------------------------------
 
+def draw_table_word(draw, bank):
+    if bank < 3:
+        return table_word(draw.randint(-24, 24), draw.randint(-2, 2), draw.randint(-10, 10), draw.randint(-3, 3))
+    if bank == 3:
+        return table_word(draw.randint(-300, 60), draw.randint(-4, 4), draw.randint(-40, 40), draw.randint(-3, 3))
+    return table_word(draw.randint(40, 220), draw.randint(20, 160), draw.randint(-12, 12), draw.randint(12, 80))
+
+
 class Tables:
     """Table words as a function of bank and word, with a few overrides."""
 
@@ -39,12 +48,7 @@ class Tables:
     def __call__(self, bank, word):
         if (bank, word) in self.overrides:
             return self.overrides[(bank, word)]
-        draw = random.Random(f"{self.seed}/{bank}/{word}")
-        if bank < 3:
-            return table_word(draw.randint(-24, 24), draw.randint(-2, 2), draw.randint(-10, 10), draw.randint(-3, 3))
-        if bank == 3:
-            return table_word(draw.randint(-300, 60), draw.randint(-4, 4), draw.randint(-40, 40), draw.randint(-3, 3))
-        return table_word(draw.randint(40, 220), draw.randint(20, 160), draw.randint(-12, 12), draw.randint(12, 80))
+        return draw_table_word(random.Random(f"{self.seed}/{bank}/{word}"), bank)
 
 
 # Saturating words for seeds with the largest bends
@@ -119,6 +123,7 @@ class Traffic:
         self.cycles = None
         self.window = (0, 0)
         self.checks = ()
+        self.sweep = []
 
     # Stub streams
     def put(self, table, station, low, high, word):
@@ -381,10 +386,129 @@ def build_table_live(rng, tables, start, words):
     traffic.add(1, base + 124, table_address(*LIVE_GAIN, 1), gain >> 32)
     traffic.read_word(base + 200, *LIVE_COEFFICIENT)
     traffic.read_word(base + 200, *LIVE_GAIN)
-    traffic.close(start, strobes[-1] + 180)
+    last = slot_sweep(traffic, strobes[-1] + 25)
+    traffic.close(start, last + 180)
     return traffic
 
 
+# --------------------------------------------------------------------------
+# Table accesses in every phase with the lanes at full rate
+# --------------------------------------------------------------------------
+
+# Probe seeds read the swept words before and after the sweep. Fill seeds
+# keep every lane slot busy during it, with curvature bins below 128, so
+# that they read other coefficient and gain words than the probes.
+PROBE_BENDS = (32, 47)
+FILL_BENDS = (8, 95)
+PROBE_SEEDS = 8
+PROBE_CROSSINGS = 3
+
+# Macro cycles of a crossing's lookups, from its strobe
+FIRST_LOOKUP = model.SEED_WINDOW[0] + 3
+LAST_LOOKUP = model.SEED_WINDOW[1] + 3 + 13 * 3
+
+# The idle slave accepts an access presented in cycle P at edge P + 4, so
+# the core can issue it from cycle P + 7 on (mtf_refit specification,
+# section 17.3).
+CORE_FIRST_CYCLE = 7
+
+# Seeds for every entry opportunity at any lane count
+FULL_RATE = max(len(model.entry_opportunities(strobe, 0, offsets))
+                for offsets in model.LANE_OFFSETS.values() for strobe in range(4))
+
+
+def probe_words():
+    """Word of each bank that a probe seed reads when it takes every hit."""
+    bend = sum(PROBE_BENDS) // 2
+    k = model.seed_state(model.stored_stub(stub_word(0, bend, 0))).k
+    words = {}
+    for step in range(1, 5):
+        hits = (0b111 << (4 - step)) & 0b111
+        words[step - 1] = model.curvature_bin(k)
+        words[step + 3] = model.gain_address(model.LaneState(0, 0, k, hits))
+    return words
+
+
+def full_crossing(traffic, strobe, probes):
+    """A seed for every entry opportunity, the probes first by quality."""
+    rng = traffic.rng
+    own_count = rng.randint(12, 14)
+    seeds = choose_seeds(rng, own_count, FILL_BENDS[1], quality=(0, 14), bend_floor=FILL_BENDS[0])
+    seeds = [(phi, -abs(bend), quality) for phi, bend, quality in seeds]
+    for index in range(probes):
+        seeds[index] = (seeds[index][0], rng.randint(*PROBE_BENDS), 15)
+    neighbor_seeds = choose_seeds(rng, FULL_RATE + rng.randint(1, 3) - own_count, FILL_BENDS[1], quality=(0, 14),
+                                  bend_floor=FILL_BENDS[0])
+    neighbor_seeds = [(phi, -abs(bend), quality) for phi, bend, quality in neighbor_seeds]
+    traffic.neighbor_strobes.add(strobe + 2)
+    traffic.crossing(strobe, seeds, strobe + 2, efficiency=0.95, neighbor_seeds=neighbor_seeds, seed_noise=(0, 0))
+
+
+def slot_sweep(traffic, first_strobe):
+    """Probe crossings, the sweep under fill crossings, probe crossings; gives the last strobe."""
+    rng = traffic.rng
+    words = probe_words()
+    strobe = first_strobe
+    for _ in range(PROBE_CROSSINGS):
+        full_crossing(traffic, strobe, PROBE_SEEDS)
+        strobe += 25
+
+    # A write and a read of every bank in each phase, the first high half
+    # after the last probe lookup. Accesses are presented in even cycles and
+    # the case has no core reset after cycle 0, so only two phases can be
+    # reached. The reads take the low half in one phase and the high half in
+    # the other.
+    traffic.cursor = max(traffic.cursor, strobe - 25 + LAST_LOOKUP + 1 - FAST_ACCESS)
+    cursor = even_ceiling(traffic.cursor)
+    phases = sorted({(cycle - 1) % 4 for cycle in (cursor, cursor + 2)})
+    for half, phase in enumerate(phases):
+        for bank in range(8):
+            word = words[bank]
+            value = draw_table_word(rng, bank)
+            traffic.add(1, traffic.cursor, table_address(bank, word, 0), value & MASK32, note="sweep")
+            present = next_presentation(traffic.cursor, 0, phase)
+            write = traffic.add(1, present, table_address(bank, word, 1), value >> 32, note=f"sweep, phase {phase}",
+                                exact=True)
+            written = traffic.cursor
+            present = next_presentation(traffic.cursor, 0, phase)
+            read = traffic.add(2, present, table_address(bank, word, half), note=f"sweep, phase {phase}", exact=True)
+            traffic.sweep += [(write, bank, word), (read, bank, word)]
+
+    # Fill crossings until the probes can read the last written words
+    while strobe + FIRST_LOOKUP <= written:
+        full_crossing(traffic, strobe, 0)
+        strobe += 25
+    for _ in range(PROBE_CROSSINGS):
+        full_crossing(traffic, strobe, PROBE_SEEDS)
+        strobe += 25
+    return strobe - 25
+
+
+def check_sweep(refit, reads, sweep):
+    """Every lane slot next to a swept access holds a lookup of another word, and lanes read each swept
+    word before and after its writes; gives a summary."""
+    looked_up = defaultdict(set)
+    for cycle, bank, word in reads:
+        looked_up[(cycle, bank)].add(word)
+    for op, bank, word in sweep:
+        first = op.present + CORE_FIRST_CYCLE
+        for cycle in range(first, first + 4):
+            owned = any((bank % 4 + 1 - offset) % 4 == refit.phase(cycle) for offset in refit.offsets)
+            found = looked_up.get((cycle + 2, bank), set())
+            if owned and (not found or word in found):
+                raise model.ModelError(f"sweep access at {op.present}: lane slot of bank {bank} in cycle {cycle} "
+                                       f"holds {sorted(found)}")
+    for bank, word in sorted({(bank, word) for _, bank, word in sweep}):
+        writes = [op for op, other_bank, other in sweep if (other_bank, other) == (bank, word) and op.kind == 1]
+        cycles = [cycle for cycle, other_bank, other in reads if (other_bank, other) == (bank, word)]
+        if not any(cycle < writes[0].present for cycle in cycles) or \
+                not any(cycle > writes[-1].complete for cycle in cycles):
+            raise model.ModelError(f"bank {bank} word {word} is not read by a lane before and after the sweep")
+    phases = sorted({refit.phase(op.present) for op, _, _ in sweep})
+    writes = sum(1 for op, _, _ in sweep if op.kind == 1)
+    return f"slot sweep: {writes} high halves and {len(sweep) - writes} reads, banks 0 to 7, phases {phases}"
+
+
 # --------------------------------------------------------------------------
 # Reset segments
 # --------------------------------------------------------------------------
@@ -1199,6 +1323,18 @@ CASE_LIST = [
 ]
 
 
+class LoggedTables(model.TableBanks):
+    """Table banks that keep every lane read as (macro cycle, bank, word)."""
+
+    def __init__(self):
+        super().__init__()
+        self.reads = []
+
+    def lane_read(self, bank, word, cycle):
+        self.reads.append((cycle, bank, word))
+        return super().lane_read(bank, word, cycle)
+
+
 def preload_operations(words):
     operations = []
     for bank, word, value in words:
@@ -1235,7 +1371,11 @@ def generate(root, name, number, builder, tables, residue, lanes):
     operations = preload + traffic.operations
     stimulus = traffic.stimulus()
     deadline = model.preload_deadline(operations)
-    result = model.RefitModel(stimulus, operations, lanes, deadline).run()
+    refit = model.RefitModel(stimulus, operations, lanes, deadline)
+    refit.tables = LoggedTables()
+    result = refit.run()
+    if traffic.sweep:
+        result.statistics["sweep"] = check_sweep(refit, refit.tables.reads, traffic.sweep)
 
     # Throughput window: whole 100-cycle blocks of steady track output
     window = (0, 0)
@@ -1250,7 +1390,7 @@ def generate(root, name, number, builder, tables, residue, lanes):
             raise model.ModelError(f"workload gives {rate} tracks per 1000 cycles")
         result.statistics["tracks per 1000 cycles"] = rate
 
-    write_case(root, name, number, stimulus, operations, result, window, deadline, traffic.checks)
+    write_case(root, name, number, stimulus, operations, result, window, deadline, traffic.checks, lanes)
     return result, len(preload), stimulus.cycles, deadline
 
 
@@ -1261,7 +1401,7 @@ def write_file(folder, name, lines, comment):
             handle.write(f"{line}\n")
 
 
-def write_case(root, name, number, stimulus, operations, result, window, deadline, checks=()):
+def write_case(root, name, number, stimulus, operations, result, window, deadline, checks=(), lanes=2):
     folder = os.path.join(root, name)
     os.makedirs(folder, exist_ok=True)
     write_file(folder, "stim.hex", (stimulus.line(cycle) for cycle in range(stimulus.cycles)),
@@ -1275,11 +1415,10 @@ def write_case(root, name, number, stimulus, operations, result, window, deadlin
     write_file(folder, "xchg.hex",
                [f"{cycle:08x}{(xing << 4) | valid:016x}" for cycle, xing, valid in result.exchange] + [END],
                "{cycle, 27'b0, xchg_out_xing, xchg_out_valid}")
-    meta = [stimulus.cycles, window[0], window[1], deadline, number]
-    comment = "cycles, throughput window first and last + 1, preload deadline, case number"
-    if checks:
-        meta += list(checks)
-        comment += ", table write windows swept, core resets between the halves"
+    checks = list(checks) + [0] * (3 - len(checks))
+    meta = [stimulus.cycles, window[0], window[1], deadline, number] + checks + [lanes]
+    comment = ("cycles, throughput window first and last + 1, preload deadline, case number, "
+               "table write windows swept, core resets between the halves, clear classes, lanes")
     write_file(folder, "meta.hex", [f"{value:08x}" for value in meta], comment)
 
 
@@ -1298,7 +1437,35 @@ def main():
         total += cycles
         print(f"{name:12} {cycles:7} {preload:8} {deadline:8} {len(result.tracks):7} {len(result.vertices):8} "
               f"{len(result.operations):6}  {result.counters}")
+        if "sweep" in result.statistics:
+            print(f"{'':12} {result.statistics['sweep']}")
     print(f"{'total':12} {total:7}")
+    if any(case[0] == "table_live" for case in selected):
+        write_bad_expect(arguments.folder)
+
+
+# --------------------------------------------------------------------------
+# The table_live case with one expected track word wrong
+# --------------------------------------------------------------------------
+# The testbench must end this case with one track mismatch. It is not a
+# sign-off run.
+BAD_TRACK = 9
+
+
+def write_bad_expect(root):
+    source = os.path.join(root, "table_live")
+    folder = os.path.join(root, "bad_expect")
+    os.makedirs(folder, exist_ok=True)
+    for name in ("stim.hex", "axi.hex", "vtx.hex", "xchg.hex", "meta.hex"):
+        shutil.copyfile(os.path.join(source, name), os.path.join(folder, name))
+    with open(os.path.join(source, "trk.hex")) as handle:
+        lines = handle.read().splitlines()
+    words = [index for index, line in enumerate(lines) if not line.startswith("//")]
+    line = lines[words[BAD_TRACK]]
+    lines[words[BAD_TRACK]] = line[:-1] + f"{int(line[-1], 16) ^ 1:x}"
+    lines[1:1] = [f"// the table_live case with bit 0 of d0 inverted in track word {BAD_TRACK + 1}"]
+    with open(os.path.join(folder, "trk.hex"), "w") as handle:
+        handle.write("\n".join(lines) + "\n")
 
 
 if __name__ == "__main__":
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -88,6 +88,47 @@ line with bit 32 set passes with any value from its data field to bits
 *A* to bit 4 none) that the run must see. The run prints the count of each
 class.
 
+Every AXI4-Lite transfer that the slave accepts is timed in ``clk`` cycles,
+from the ``axi_clk`` edge *A* that completes its address and data handshakes
+(the address handshake of a read) to the first cycle of its ``s_axi_bvalid``
+or ``s_axi_rvalid``. A transfer is set apart when ``rst_n`` is low at the
+port in any cycle from the one that edge *A* samples to its response, or
+when an AXI reset abandons it. Every other transfer is checked as follows.
+
+* A table high-half write with all strobes and a table read must fall in
+  the range of *mtf_refit specification*, section 17.1, for the lane count
+  of ``meta.hex``. At two lanes only the two values stated are accepted.
+* A table high-half write or a table read must also give the exact
+  response of *mtf_refit specification*, section 17.3. The slot phase and
+  the lane offsets give the wait *w* of the access for a free cycle of its
+  bank from edge *A* + 3. The response then comes at the first ``axi_clk``
+  edge after *A* + 5 + *w* for a write and after *A* + 7 + *w* for a read.
+* Every transfer must be answered within 24 cycles (*mtf_refit interface*,
+  section 4.1).
+
+The run prints, for each group of transfers, the count and the shortest and
+longest response. The groups are table high-half writes, table reads, table
+low-half writes, table writes with partial strobes, register reads,
+register writes, and reads and writes outside the map. It also prints the
+high-half writes and reads for each wait, and the counts of the transfers
+set apart.
+
+The testbench counts the entry opportunities of every crossing from the
+ports alone (*mtf_refit specification*, sections 5.2 and 7.1). An own
+strobe from cycle *R* + 1 on opens a crossing. Its seeds are the station 4
+stubs that the banks store under sections 4.2 and 4.3 of the
+specification, at most two per chamber in the own bank and two in the
+neighbor bank. Lane *L* has an opportunity in each cycle *E* of the window
+*S* + 52 to *S* + 76 with (*p*\(*E*) + *o*\(*L*)) mod 4 = 0, and the
+opportunity is taken when ``trk_valid`` is 1 in cycle *E* + 53. A crossing
+is counted when cycle *S* + 129 lies inside the stream and no core reset
+falls between its strobe and that cycle. The run fails on an opportunity
+left empty while a seed of its crossing waited, and on a taken opportunity
+beyond the seeds of its crossing. A ``workload`` run that counts no
+crossing fails as well. The run prints the crossings counted, the
+opportunities, those taken, the empty ones, the empty ones while a seed
+waited, and the stored seeds.
+
 2. Runs
 =======
 
@@ -119,6 +160,29 @@ Plusargs                       Checks
 ``+case=reset_both +seed=7``   both resets against random handshake timing
 ============================== ==============================================================
 
+The runs ``+case=workload`` and ``+case=tables`` print the figures below at
+two lanes (sign-off of release 1.3 in run r35).
+
+=================================== ============================ ============================
+Figure                              ``+case=workload``           ``+case=tables``
+=================================== ============================ ============================
+table high-half writes              87, answered in 6 to 8       2147, answered in 6 to 8
+                                    cycles                       cycles
+table reads                         none                         4370, answered in 8 to 10
+                                                                 cycles
+transfers with a core reset         0                            36
+crossings counted                   73                           0
+entry opportunities                 913                          0
+opportunities taken                 750                          0
+empty opportunities                 163                          0
+empty while a seed waited           0                            0
+stored seeds                        1063, in 60 crossings of 13  0
+                                    to 22
+=================================== ============================ ============================
+
+A high-half write that waits 0 or 1 cycle for its bank is answered after 6
+or 8 cycles, and a read after 8 or 10, in both runs.
+
 The run ``+case=tables`` ends with table writes in two halves across core
 resets of the minimum length. They start at cycle 214251, once the reference
 model's bound on the last access before them has passed, so that no access
@@ -240,10 +304,10 @@ changes once a crossing, the sweep places one of the clear's two edges on
 every cycle of the crossing. The range read shows that the clear took
 effect; it cannot show which of the increments next to the clear were lost.
 
-The case ``bad_expect`` is the ``table_live`` case with one expected track
-word altered by hand. It is not a sign-off run: the testbench must end it
-with ``BENCH FAIL`` and one track mismatch, which shows that a wrong track
-is caught.
+The case ``bad_expect`` is the ``table_live`` case with bit 0 of d0 inverted
+in its tenth expected track word, written by the case generator. It is not a
+sign-off run: the testbench must end it with ``BENCH FAIL`` and one track
+mismatch, which shows that a wrong track is caught.
 
 3. Lane check
 =============
@@ -304,6 +368,19 @@ reads a zero low half back from every trial in which the macro takes the high
 half after the core reset, first or again, and from the trial with the core
 reset between the halves. ``reset_core`` fails as well.
 
+``tests/faults/response_one_cycle_late.patch`` holds the response of the
+slave to a table access for one more ``axi_clk`` cycle, and changes nothing
+else. Every run then fails on the response times, at both lane counts,
+with no mismatch. At two lanes a high-half write that waits one cycle is
+answered after 10 cycles, outside 6 or 8, and every high-half write and
+read misses its exact response.
+
+``tests/faults/entry_opportunity_skipped.patch`` makes lane 1 of the seed
+scheduler skip every other entry opportunity of its own. Every run with
+seeds then fails with opportunities left empty while a seed waited, beside
+the track and vertex mismatches, at both lane counts. ``+case=tables`` has
+no crossing and passes.
+
 ``tests/faults/vertices_counter_stopped.patch`` removes the increment of the
 vertex counter, so VERTICES holds 0. Every case with vertex words fails on
 its closing VERTICES read, and ``+case=dense`` on every read but the one
--- a/tb/mtf_refit_tb.sv
+++ b/tb/mtf_refit_tb.sv
@@ -107,7 +107,7 @@ module mtf_refit_tb;
   logic [95:0]  trk_expect [MAX_EVENTS];
   logic [95:0]  vtx_expect [MAX_EVENTS];
   logic [95:0]  xchg_expect [MAX_EVENTS];
-  logic [31:0]  meta [8];
+  logic [31:0]  meta [9];
 
   string case_name;
   string case_dir;
@@ -123,6 +123,7 @@ module mtf_refit_tb;
   int    vtx_total = 0;
   int    xchg_total = 0;
   int    operation_total = 0;
+  int    lanes = 0;
   bit    loaded = 1'b0;
 
   int errors = 0;
@@ -205,6 +206,9 @@ module mtf_refit_tb;
       fail_now($sformatf("meta.hex gives %0d cycles", cycle_count));
     if (window_end < window_first || window_end > cycle_count)
       fail_now("meta.hex gives a throughput window outside the run");
+    if (meta[8] !== 32'd2 && meta[8] !== 32'd3)
+      fail_now("meta.hex gives no lane count of 2 or 3 as its ninth value");
+    lanes = int'(meta[8]);
 
     for (int c = 0; c < cycle_count; c++)
       if (stimulus[c] === '1)
@@ -232,8 +236,8 @@ module mtf_refit_tb;
     if (operation_total < 0)
       fail_now("axi.hex has no end line");
 
-    $display("case %s (number %0d): %0d cycles, %0d tracks, %0d vertices, %0d exchange events, %0d AXI operations",
-             case_name, case_number, cycle_count, trk_total, vtx_total, xchg_total, operation_total);
+    $display("case %s (number %0d, %0d lanes): %0d cycles, %0d tracks, %0d vertices, %0d exchange events, %0d AXI operations",
+             case_name, case_number, lanes, cycle_count, trk_total, vtx_total, xchg_total, operation_total);
     if (seeded)
       $display("AXI delays and back-pressure from seed %0d", seed);
     loaded = 1'b1;
@@ -844,6 +848,444 @@ module mtf_refit_tb;
     end
   endtask
 
+  // ==========================================================================
+  // AXI4-Lite response times
+  // ==========================================================================
+
+  // Every accepted transfer is timed in clk cycles from the axi_clk edge A
+  // that completes its address and data handshakes (the address handshake
+  // of a read) to the first cycle of its response. The slot phase p and the
+  // lane offsets give the wait w of a table access for a free slot of its
+  // bank, and from it the exact response of a table high-half write (the
+  // axi_clk edge after A + 5 + w) and of a table read (after A + 7 + w).
+  localparam int GROUP_TABLE_HIGH     = 0;
+  localparam int GROUP_TABLE_READ     = 1;
+  localparam int GROUP_TABLE_LOW      = 2;
+  localparam int GROUP_TABLE_PARTIAL  = 3;
+  localparam int GROUP_REGISTER_READ  = 4;
+  localparam int GROUP_REGISTER_WRITE = 5;
+  localparam int GROUP_UNMAPPED_READ  = 6;
+  localparam int GROUP_UNMAPPED_WRITE = 7;
+  localparam int GROUPS               = 8;
+  localparam int RESPONSE_BOUND       = 24;
+  localparam int WAIT_CLASSES         = 4;
+
+  string group_name [GROUPS] = '{
+    "table high-half write", "table read", "table low-half write",
+    "table write with partial strobes", "register read", "register write",
+    "read outside the map", "write outside the map"
+  };
+
+  int          group_count [GROUPS];
+  int          group_shortest [GROUPS];
+  int          group_longest [GROUPS];
+  int          wait_count [2][WAIT_CLASSES];
+  int          wait_shortest [2][WAIT_CLASSES];
+  int          wait_longest [2][WAIT_CLASSES];
+  int          transfers_reset = 0;
+  int          transfers_abandoned = 0;
+  int          range_errors = 0;
+  int          exact_errors = 0;
+
+  bit          transfer_pending = 1'b0;
+  bit          transfer_write = 1'b0;
+  bit          transfer_disturbed = 1'b0;
+  bit          transfer_late = 1'b0;
+  int          transfer_group = 0;
+  int          transfer_accepted = 0;
+  int          transfer_wait = -1;
+  int          transfer_expected = 0;
+  logic [15:0] transfer_address = '0;
+  bit          aw_taken = 1'b0;
+  bit          w_taken = 1'b0;
+  logic [15:0] aw_address = '0;
+  logic [3:0]  w_strobes = '0;
+
+  // Cycle R of the last core reset, which sets the slot phase
+  logic        rst_n_last = 1'b0;
+  int          phase_origin = 0;
+
+  initial begin
+    foreach (group_count[i]) begin
+      group_count[i] = 0;
+      group_shortest[i] = MAX_CYCLES;
+      group_longest[i] = -1;
+    end
+    foreach (wait_count[i, k]) begin
+      wait_count[i][k] = 0;
+      wait_shortest[i][k] = MAX_CYCLES;
+      wait_longest[i][k] = -1;
+    end
+  end
+
+  function automatic int lane_offset(int lane);
+    return (lanes == 2) ? 2 * lane : lane;
+  endfunction
+
+  function automatic int slot_phase(int c);
+    return (c - phase_origin + 3) % 4;
+  endfunction
+
+  // Lane L holds the lookup of step s in the cycles with p = (s - o(L)) mod 4
+  function automatic bit bank_owned(int bank, int c);
+    int step;
+    step = bank % 4 + 1;
+    for (int lane = 0; lane < lanes; lane++)
+      if ((step - lane_offset(lane) + 4) % 4 == slot_phase(c))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int table_wait(int bank, int accepted);
+    for (int w = 0; w < 4; w++)
+      if (!bank_owned(bank, accepted + 3 + w))
+        return w;
+    return -1;
+  endfunction
+
+  function automatic int classify(bit write, logic [15:0] address, logic [3:0] strobes);
+    if (address[15:14] == 2'b10) begin
+      if (!write)
+        return GROUP_TABLE_READ;
+      if (strobes != 4'hF)
+        return GROUP_TABLE_PARTIAL;
+      return address[2] ? GROUP_TABLE_HIGH : GROUP_TABLE_LOW;
+    end
+    if (address[15:5] == 11'd0)
+      return write ? GROUP_REGISTER_WRITE : GROUP_REGISTER_READ;
+    return write ? GROUP_UNMAPPED_WRITE : GROUP_UNMAPPED_READ;
+  endfunction
+
+  task automatic open_transfer(bit write, int accepted, logic [15:0] address, logic [3:0] strobes);
+    int ack_edge;
+    if (transfer_pending) begin
+      errors++;
+      $display("ERROR: axi transfer accepted at edge %0d while the one accepted at edge %0d awaits its response",
+               accepted, transfer_accepted);
+    end
+    transfer_pending = 1'b1;
+    transfer_write = write;
+    transfer_accepted = accepted;
+    transfer_address = address;
+    transfer_group = classify(write, address, strobes);
+    transfer_disturbed = rst_n !== 1'b1;
+    transfer_late = 1'b0;
+    transfer_wait = -1;
+    transfer_expected = 0;
+    if (transfer_group == GROUP_TABLE_HIGH || transfer_group == GROUP_TABLE_READ) begin
+      transfer_wait = table_wait(int'(address[13:11]), accepted);
+      ack_edge = accepted + (write ? 5 : 7) + transfer_wait;
+      transfer_expected = ack_edge + 2 - (ack_edge - accepted) % 2;
+    end
+  endtask
+
+  // Range and bound errors are listed apart from exact-time errors, so that
+  // neither kind hides the other behind the report limit.
+  task automatic response_error(bit exact, string message);
+    int count;
+    errors++;
+    if (exact)
+      count = ++exact_errors;
+    else
+      count = ++range_errors;
+    if (count <= REPORT_LIMIT)
+      $display("ERROR: axi %s at %h accepted at edge %0d: %s",
+               group_name[transfer_group], transfer_address, transfer_accepted, message);
+  endtask
+
+  function automatic bit response_in_range(int group, int cycles);
+    if (group == GROUP_TABLE_HIGH)
+      return (lanes == 2) ? (cycles == 6 || cycles == 8) : (cycles >= 6 && cycles <= 10);
+    if (group == GROUP_TABLE_READ)
+      return (lanes == 2) ? (cycles == 8 || cycles == 10) : (cycles >= 8 && cycles <= 12);
+    return 1'b1;
+  endfunction
+
+  task automatic close_transfer(int c);
+    int cycles;
+    int side;
+    transfer_pending = 1'b0;
+    cycles = c - transfer_accepted;
+    if (transfer_disturbed) begin
+      transfers_reset++;
+      return;
+    end
+
+    group_count[transfer_group]++;
+    if (cycles < group_shortest[transfer_group])
+      group_shortest[transfer_group] = cycles;
+    if (cycles > group_longest[transfer_group])
+      group_longest[transfer_group] = cycles;
+
+    if (!response_in_range(transfer_group, cycles))
+      response_error(1'b0, $sformatf("response after %0d cycles, outside the range at %0d lanes", cycles, lanes));
+    if (cycles > RESPONSE_BOUND && !transfer_late)
+      response_error(1'b0, $sformatf("response after %0d cycles, beyond %0d", cycles, RESPONSE_BOUND));
+
+    if (transfer_wait < 0)
+      return;
+    side = (transfer_group == GROUP_TABLE_HIGH) ? 0 : 1;
+    wait_count[side][transfer_wait]++;
+    if (cycles < wait_shortest[side][transfer_wait])
+      wait_shortest[side][transfer_wait] = cycles;
+    if (cycles > wait_longest[side][transfer_wait])
+      wait_longest[side][transfer_wait] = cycles;
+    if (c != transfer_expected)
+      response_error(1'b1, $sformatf("response after %0d cycles in phase %0d, %0d expected for a wait of %0d",
+                                     cycles, slot_phase(transfer_accepted), transfer_expected - transfer_accepted, transfer_wait));
+  endtask
+
+  // Called once a cycle, after the inputs of cycle c are applied. In an odd
+  // cycle the ports show what the axi_clk edge c + 1 takes.
+  task automatic time_transfers(int c);
+    if (rst_n === 1'b1 && rst_n_last !== 1'b1)
+      phase_origin = c;
+    rst_n_last = rst_n;
+
+    // response, then a core reset in this cycle
+    if (transfer_pending && (transfer_write ? s_axi_bvalid : s_axi_rvalid) === 1'b1 && c > transfer_accepted)
+      close_transfer(c);
+    if (transfer_pending && rst_n !== 1'b1)
+      transfer_disturbed = 1'b1;
+    if (transfer_pending && !transfer_disturbed && !transfer_late && c - transfer_accepted > RESPONSE_BOUND) begin
+      transfer_late = 1'b1;
+      response_error(1'b0, $sformatf("no response within %0d cycles", RESPONSE_BOUND));
+    end
+
+    if (c[0] == 1'b0)
+      return;
+
+    // the AXI reset abandons the transfer and any half handshake
+    if (axi_rst_n !== 1'b1) begin
+      if (transfer_pending)
+        transfers_abandoned++;
+      transfer_pending = 1'b0;
+      aw_taken = 1'b0;
+      w_taken = 1'b0;
+      return;
+    end
+
+    // acceptance at edge c + 1
+    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
+      aw_taken = 1'b1;
+      aw_address = s_axi_awaddr;
+    end
+    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
+      w_taken = 1'b1;
+      w_strobes = s_axi_wstrb;
+    end
+    if (aw_taken && w_taken) begin
+      open_transfer(1'b1, c + 1, aw_address, w_strobes);
+      aw_taken = 1'b0;
+      w_taken = 1'b0;
+    end
+    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
+      open_transfer(1'b0, c + 1, s_axi_araddr, 4'h0);
+  endtask
+
+  task automatic check_response_times();
+    if (transfer_pending && !transfer_disturbed && !transfer_late)
+      response_error(1'b0, "no response by the end of the run");
+    for (int i = 0; i < GROUPS; i++)
+      if (group_count[i] == 0)
+        $display("response times, %s: none", group_name[i]);
+      else
+        $display("response times, %s: %0d transfers, %0d to %0d cycles",
+                 group_name[i], group_count[i], group_shortest[i], group_longest[i]);
+    for (int side = 0; side < 2; side++)
+      for (int w = 0; w < WAIT_CLASSES; w++)
+        if (wait_count[side][w] > 0)
+          $display("response times, %s waiting %0d cycles for its bank: %0d transfers, %0d to %0d cycles",
+                   group_name[side == 0 ? GROUP_TABLE_HIGH : GROUP_TABLE_READ], w, wait_count[side][w],
+                   wait_shortest[side][w], wait_longest[side][w]);
+    $display("response times, core reset in between: %0d transfers; abandoned by the AXI reset: %0d transfers",
+             transfers_reset, transfers_abandoned);
+    if (range_errors > 0)
+      $display("ERROR: %0d responses outside their range or bound", range_errors);
+    if (exact_errors > 0)
+      $display("ERROR: %0d table responses not at the time that the wait for the bank gives", exact_errors);
+  endtask
+
+  // ==========================================================================
+  // Entry opportunities
+  // ==========================================================================
+
+  // Seeds of a crossing are counted from the stimulus as the stubs that the
+  // station 4 banks store: own stubs from the strobe S on, neighbor stubs of
+  // an accepted neighbor crossing, two at most per chamber and bank. A
+  // crossing is judged in cycle S + 129, when its last possible track has
+  // left, unless a core reset fell in between.
+  localparam int MAX_CROSSINGS  = MAX_CYCLES / 25 + 1;
+  localparam int WINDOW_START   = 52;
+  localparam int WINDOW_CYCLES  = 25;
+  localparam int TRACK_LATENCY  = 53;
+  localparam int CROSSING_SPAN  = WINDOW_START + WINDOW_CYCLES - 1 + TRACK_LATENCY;
+
+  bit tracks_seen [MAX_CYCLES];
+  int crossing_strobe [MAX_CROSSINGS];
+  int crossing_origin [MAX_CROSSINGS];
+  int crossing_seeds [MAX_CROSSINGS];
+  bit crossing_disturbed [MAX_CROSSINGS];
+
+  int crossings_opened = 0;
+  int crossings_judged = 0;
+  int crossings_counted = 0;
+  bit core_running = 1'b0;
+  int own_crossing = -1;
+  int own_fill [8];
+  int neighbor_crossing = -1;
+  int neighbor_last = 0;
+  int neighbor_fill [8];
+  bit neighbor_taken = 1'b0;
+
+  int opportunities = 0;
+  int opportunities_taken = 0;
+  int opportunities_empty = 0;
+  int opportunities_skipped = 0;
+  int tracks_beyond = 0;
+  int seeds_stored = 0;
+  int seeded_crossings = 0;
+  int seeds_fewest = 33;
+  int seeds_most = -1;
+
+  function automatic logic [2:0] station4_chamber(logic [127:0] data);
+    return data[107:105];
+  endfunction
+
+  task automatic judge_crossing(int x);
+    int strobe;
+    int seeds;
+    int taken;
+    int phase;
+    strobe = crossing_strobe[x];
+    seeds = crossing_seeds[x];
+    taken = 0;
+    crossings_counted++;
+    seeds_stored += seeds;
+    if (seeds > 0) begin
+      seeded_crossings++;
+      if (seeds < seeds_fewest)
+        seeds_fewest = seeds;
+      if (seeds > seeds_most)
+        seeds_most = seeds;
+    end
+
+    for (int e = strobe + WINDOW_START; e < strobe + WINDOW_START + WINDOW_CYCLES; e++) begin
+      phase = (e - crossing_origin[x] - 1) % 4;
+      for (int lane = 0; lane < lanes; lane++) begin
+        if ((phase + lane_offset(lane)) % 4 != 0)
+          continue;
+        opportunities++;
+        if (tracks_seen[e + TRACK_LATENCY]) begin
+          taken++;
+          opportunities_taken++;
+          if (taken > seeds) begin
+            tracks_beyond++;
+            errors++;
+            if (tracks_beyond <= REPORT_LIMIT)
+              $display("ERROR: crossing of strobe cycle %0d: track in cycle %0d beyond its %0d stored seeds",
+                     strobe, e + TRACK_LATENCY, seeds);
+          end
+        end
+        else begin
+          opportunities_empty++;
+          if (taken < seeds) begin
+            opportunities_skipped++;
+            errors++;
+            if (opportunities_skipped <= REPORT_LIMIT)
+              $display("ERROR: crossing of strobe cycle %0d: entry opportunity of lane %0d in cycle %0d empty while %0d of its %0d seeds waited",
+                       strobe, lane, e, seeds - taken, seeds);
+          end
+        end
+      end
+    end
+  endtask
+
+  // Called once a cycle of the stream, after the inputs of cycle c are
+  // applied and the outputs of cycle c are compared.
+  task automatic count_opportunities(int c);
+    int chamber;
+
+    tracks_seen[c] = trk_valid === 1'b1;
+
+    // a core reset spoils every crossing not yet judged
+    if (rst_n !== 1'b1) begin
+      for (int x = crossings_judged; x < crossings_opened; x++)
+        crossing_disturbed[x] = 1'b1;
+      core_running = 1'b0;
+      own_crossing = -1;
+      neighbor_crossing = -1;
+    end
+    else if (!core_running) begin
+      // cycle R: words and strobes are still dropped
+      core_running = 1'b1;
+    end
+    else begin
+      // own strobe and station 4 stubs
+      if (stub_xing === 1'b1) begin
+        if (crossings_opened == MAX_CROSSINGS)
+          fail_now("more crossings than the testbench can hold");
+        own_crossing = crossings_opened;
+        crossings_opened++;
+        crossing_strobe[own_crossing] = c;
+        crossing_origin[own_crossing] = phase_origin;
+        crossing_seeds[own_crossing] = 0;
+        crossing_disturbed[own_crossing] = 1'b0;
+        foreach (own_fill[i]) own_fill[i] = 0;
+        neighbor_taken = 1'b0;
+      end
+      if (own_crossing >= 0 && stub_valid[3] === 1'b1) begin
+        chamber = int'(station4_chamber(stub_data));
+        if (own_fill[chamber] < 2) begin
+          own_fill[chamber]++;
+          crossing_seeds[own_crossing]++;
+        end
+      end
+
+      // neighbor strobe and station 4 stubs
+      if (xchg_in_xing === 1'b1 && own_crossing >= 0 && !neighbor_taken
+          && c - crossing_strobe[own_crossing] <= 8) begin
+        neighbor_taken = 1'b1;
+        neighbor_crossing = own_crossing;
+        neighbor_last = c + 24;
+        foreach (neighbor_fill[i]) neighbor_fill[i] = 0;
+      end
+      if (neighbor_crossing >= 0 && c > neighbor_last)
+        neighbor_crossing = -1;
+      if (neighbor_crossing >= 0 && xchg_in_valid[3] === 1'b1) begin
+        chamber = int'(station4_chamber(xchg_in_data));
+        if (neighbor_fill[chamber] < 2) begin
+          neighbor_fill[chamber]++;
+          crossing_seeds[neighbor_crossing]++;
+        end
+      end
+    end
+
+    // crossings whose last track is due now
+    while (crossings_judged < crossings_opened
+           && crossing_strobe[crossings_judged] + CROSSING_SPAN <= c) begin
+      if (!crossing_disturbed[crossings_judged])
+        judge_crossing(crossings_judged);
+      crossings_judged++;
+    end
+  endtask
+
+  task automatic check_entry_opportunities();
+    $display("entry opportunities: %0d crossings counted, %0d opportunities, %0d taken, %0d empty, %0d empty while a seed waited",
+             crossings_counted, opportunities, opportunities_taken, opportunities_empty, opportunities_skipped);
+    if (seeded_crossings > 0)
+      $display("entry opportunities: %0d stored seeds, %0d counted crossings with seeds, %0d to %0d seeds each",
+               seeds_stored, seeded_crossings, seeds_fewest, seeds_most);
+    if (opportunities_skipped > 0)
+      $display("ERROR: %0d entry opportunities empty while a seed of their crossing waited", opportunities_skipped);
+    if (tracks_beyond > 0)
+      $display("ERROR: %0d tracks beyond the stored seeds of their crossing", tracks_beyond);
+    if (case_name == "workload" && crossings_counted == 0) begin
+      errors++;
+      $display("ERROR: the workload counted no crossing");
+    end
+  endtask
+
   // ==========================================================================
   // Stream drive
   // ==========================================================================
@@ -899,6 +1341,9 @@ module mtf_refit_tb;
         watch_clears(cycle);
       end
       watch_table_writes(cycle);
+      time_transfers(cycle);
+      if (cycle < cycle_count)
+        count_opportunities(cycle);
       if (cycle >= cycle_count)
         extra_cycles++;
     end
@@ -927,6 +1372,8 @@ module mtf_refit_tb;
 
     check_table_windows();
     check_clear_classes();
+    check_response_times();
+    check_entry_opportunities();
 
     // every expected event inside the run
     if (trk_next != trk_total) begin
