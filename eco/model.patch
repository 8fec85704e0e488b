--- a/model/pfl_stream_model.py
+++ b/model/pfl_stream_model.py
@@ -10,6 +10,10 @@
 WORD_MASK = (1 << 64) - 1
 PARITY_BIT = 1 << 63
 
+# The error counters stop at all ones, the traffic counters wrap
+COUNTER_MAX = 0xFFFF
+TRAFFIC_COUNTERS = ("regions_in", "records_out")
+
 TRACK_CLASS = "track"
 CALO_CLASS = "calo"
 
@@ -140,6 +144,10 @@
             arriving = self.arriving[word_class].setdefault(line + self.store_lag, {})
             arriving[tile] = arriving.get(tile, 0) + kept
 
+    def count(self, name, amount=1):
+        value = self.counters[name] + amount
+        self.counters[name] = value & COUNTER_MAX if name in TRAFFIC_COUNTERS else min(value, COUNTER_MAX)
+
     def store_busy(self, tile):
         return any(self.store[word_class][tile] for word_class in self.store)
 
@@ -187,7 +195,7 @@
         if calo.valid and not calo.first:
             framing += self._continue(line, calo, CALO_CLASS)
 
-        self.counters["framing_errors"] += framing
+        self.count("framing_errors", framing)
         if self.open is not None and not self.track_open and not self.calo_open:
             self._complete(line)
 
@@ -195,11 +203,11 @@
         region = Region(seq=self.seq, tag=track.tag, start_line=line)
         self.seq = (self.seq + 1) % SEQ_MODULO
         if self.store_busy(region.tile) or not self.slot_free(region.tile, region.slot, line):
-            self.counters["slot_drops"] += 1
+            self.count("slot_drops")
             self.track_discard = not track.last
             self.calo_discard = not calo.last
             return
-        self.counters["regions_in"] += 1
+        self.count("regions_in")
         region.flipped = set(self.pending_flip)
         self.pending_flip = set()
         self._store_words(line, TRACK_CLASS, region.tile, 0, len(track.words))
@@ -244,7 +252,7 @@
         region.track_truncated = any(track_non_null(w) for w in region.track_words[self.num_tracks:])
         region.calo_truncated = any(calo_non_null(w) for w in region.calo_words[pfl_model.NUM_CALO:])
         if region.truncated:
-            self.counters["truncations"] += 1
+            self.count("truncations")
         self.regions.append(region)
         self.open = None
 
--- a/model/gen_top_vectors.py
+++ b/model/gen_top_vectors.py
@@ -17,7 +17,7 @@
 SIZES = (14, 6, 13)
 SMALL_SIZE_TESTS = {6: ("workload", "short_regions"), 13: ("workload", "framing")}
 TESTS = ("workload", "short_regions", "core_reset", "short_core_reset", "apb_reset",
-         "apply", "framing", "parity", "registers", "link", "drain")
+         "apply", "framing", "parity", "registers", "link", "drain", "saturation")
 
 # Stream timing, in lines (clk cycles of the stream)
 REGION_PERIOD = 8
@@ -715,6 +715,90 @@
     test.finish(2)
 
 
+# Counter saturation: FRAMING_ERRORS past 0xFFFF, then a core reset
+
+def framing_errors(test):
+    model = sm.StreamModel(test.num_tracks)
+    run_model(model, test.timeline, 0, 1)
+    return model.counters["framing_errors"]
+
+
+def build_saturation(test):
+    n = test.num_tracks
+    rng = test.rng
+    el = test.elements
+    tl = test.timeline
+    both = (sm.TRACK_CLASS, sm.CALO_CLASS)
+
+    def stray(lines, streams=both):
+        """Beats without first on idle streams, one framing error a beat."""
+        for line in range(test.line, test.line + lines):
+            for stream in streams:
+                tl.put(line, stream, sm.Beat(valid=True, tag=rng.getrandbits(8),
+                                             words=(rng.getrandbits(64), rng.getrandbits(64))))
+        test.line += lines
+
+    def triples(count):
+        """Pairs of lines: an aligned start whose calo half ends on its first beat, then a lone track
+        first that drops the open region, with a stray calo beat: three framing errors in one cycle."""
+        for _ in range(count):
+            track_words, calo_words = el.region(n, tracks=2, calo_words=2, wrong_types=0.0)
+            tag = test.tag()
+            place_stream(tl, test.line, sm.TRACK_CLASS, tag, track_words, last=False)
+            place_stream(tl, test.line, sm.CALO_CLASS, tag, calo_words)
+            place_stream(tl, test.line + 1, sm.TRACK_CLASS, test.tag(), track_words)
+            place_stream(tl, test.line + 1, sm.CALO_CLASS, tag, calo_words, first=False, last=False)
+            test.line += 2
+
+    def other_counters():
+        """Regions, a truncated region, and a full region whose tile the eighth one-beat region after it
+        finds with its track store still busy: a slot drop, as in the framing test."""
+        test.traffic(8)
+        full, calo_words = el.region(n, tracks=n, wrong_types=0.0)
+        test.region(words=(full[:n] + [el.word(el.pt(), 0, 0, pm.TYPE_TRACK), el.null()], calo_words))
+        test.region(words=el.region(n, tracks=n), period=(n + 1) // 2)
+        test.traffic(sm.NUM_TILES, tracks=1, calo_words=2, period=1)
+
+    other_counters()
+    test.hold(2, quiet=True)
+
+    # Stray beats up to a few cycles of three errors below the top, with a snapshot in flight half-way
+    approach = 64
+    below = sm.COUNTER_MAX - 1 - 3 * approach - framing_errors(test)
+    stray(below // 4)
+    tl.mark(test.line, 3)
+    stray(below // 2 - below // 4)
+    stray(below % 2, streams=(sm.TRACK_CLASS,))
+    triples(approach)
+    test.hold(4)
+
+    # 0xFFFE plus three stops at 0xFFFF, and further increments of three, two and one leave it there
+    triples(1)
+    tl.mark(test.line, 5)
+    stray(1500)
+    triples(16)
+    stray(16, streams=(sm.TRACK_CLASS,))
+    stray(16, streams=(sm.CALO_CLASS,))
+    test.hold(6)
+
+    # The other counters go on counting, and a lone calo first is one more framing error
+    other_counters()
+    place_stream(tl, test.line, sm.CALO_CLASS, test.tag(), el.region(n, tracks=0, calo_words=2)[1])
+    test.idle(REGION_PERIOD)
+    test.hold(7, quiet=True, drained=True)
+
+    # A core reset clears the counter, and counting starts again: 2 + 3 + 1 framing errors
+    tl.core_reset(test.line, test.line + CORE_RESET_LINES)
+    test.line += CORE_RESET_LINES + 16
+    test.hold(8)
+    stray(2, streams=(sm.TRACK_CLASS,))
+    triples(1)
+    place_stream(tl, test.line, sm.CALO_CLASS, test.tag(), el.region(n, tracks=0, calo_words=2)[1])
+    test.idle(REGION_PERIOD)
+    test.traffic(8)
+    test.finish(9)
+
+
 BUILDERS = {name: globals()[f"build_{name}"] for name in TESTS}
 
 
@@ -809,8 +893,8 @@
             merged["regions_in"] = starts.pop() if len(starts) == 1 else UNCHECKED
             merged["slot_drops"] = BURST_DROPS
         merged["records_out"] = UNCHECKED
-        merged["parity_element"] = sum(1 for r, _ in regions
-                                       if r.flipped and last_reset <= r.start_line and r.end_line < line)
+        flipped = sum(1 for r, _ in regions if r.flipped and last_reset <= r.start_line and r.end_line < line)
+        merged["parity_element"] = min(flipped, sm.COUNTER_MAX)
         merged["parity_output"] = UNCHECKED
         merged["quiet"] = int(not any(timeline.busy(x) for x in range(max(0, line - QUIET_LINES), line)))
         markers[marker] = merged
