diff -ru a/model/popayan_pd_model.py b/model/popayan_pd_model.py
--- a/model/popayan_pd_model.py
+++ b/model/popayan_pd_model.py
@@ -27,9 +27,10 @@
 ERROR = 0x0A
 STATUS = 0x0B
 ID = 0x0F
-ID_VALUE = 0x50440100
+ID_VALUE = 0x50440101
 ERROR_RELEASE = 0x1
 ERROR_REUSE = 0x2
+ERROR_CLOSE_HELD = 0x4
 
 
 class ModelError(Exception):
@@ -733,6 +734,222 @@
         return problems
 
 
+# CLOSE HELD
+# ERROR[2] is predicted by the bench's rules as must be 1, must be 0 or undecided. A transfer logged
+# at edge n counts from edge n + 1, where the bench sees it.
+FLUSH_ENTRIES = 4
+ZERO_CREDITS = 32
+CALM_CYCLES = 12
+COPY_SLACK = 3
+LATENCY_MAX = 10
+RESIDENCE = 64
+NEVER = 1 << 40
+
+
+class Close:
+    __slots__ = ("seq", "batch", "first_sent", "accepted", "returned", "possible", "done", "touched", "calm", "need")
+
+    def __init__(self, seq, batch, first_sent, touched):
+        self.seq = seq
+        self.batch = batch
+        self.first_sent = first_sent
+        self.accepted = None
+        self.returned = None
+        self.possible = None
+        self.done = False
+        self.touched = touched
+        self.calm = None
+        self.need = None
+
+
+class CloseHeld:
+
+    def __init__(self):
+        self.reads = 0
+        self.undecided = 0
+        self.access_request = None
+        self.done_request = None
+        self.done_ack = None
+        self.last_write = -NEVER
+        self.reset(0)
+
+    def reset(self, edge):
+        self.closes = []
+        self.batch_touch = {}
+        self.batch_first_sent = {}
+        self.batch_closed = set()
+        self.accepted_upto = -1
+        self.top_seq = -1
+        self.last_release = [None] * ENGINES
+        self.forced_until = [-NEVER] * ENGINES
+        self.calm_count = [0] * ENGINES
+        self.calm_past = [deque([0] * 8, maxlen=8) for _ in range(ENGINES)]
+        self.pending = []
+        self.releases = []
+        self.watch = []
+        self.hold_possible_last = -NEVER
+        self.hold_from = edge
+        self.error_ack = edge
+        self.held = []
+
+    def unwrap(self, seq):
+        if self.top_seq < 0:
+            return seq
+        return self.top_seq + ((seq - self.top_seq + SEQ_MODULUS // 2) % SEQ_MODULUS) - SEQ_MODULUS // 2
+
+    # EVENTS
+
+    def write_begun(self, edge):
+        self.last_write = edge - 1
+
+    def transfer(self, edge, triangle, watched):
+        seq = self.unwrap(triangle.seq)
+        self.top_seq = max(self.top_seq, seq)
+        touched = 0
+        for config in triangle.configs:
+            touched |= mask(triangle.box, config.tile_size, config.tile_map, config.enables)
+        certain = triangle.certain() if triangle.options else None
+        self.pending.append((edge + 1, seq, triangle.batch, triangle.last, touched, watched, certain))
+
+    def record(self, edge, engine, handle):
+        seq = self.unwrap(handle & 0x7FFF)
+        self.accepted_upto = max(self.accepted_upto, seq)
+        for entry in self.watch:
+            if entry["seq"] == seq:
+                entry["got"] |= 1 << engine
+
+    def ret(self, edge, batch):
+        for close in self.closes:
+            if close.batch == batch and close.returned is None:
+                close.returned = edge
+                self.accepted_upto = max(self.accepted_upto, close.seq)
+                return
+
+    def release(self, engine, batch):
+        self.releases.append((engine, batch))
+
+    def access_begin(self, edge):
+        self.access_request = edge
+
+    def access_end(self, edge):
+        request = self.access_request
+        self.done_request = request
+        self.done_ack = edge
+        self.access_request = None
+        return request
+
+    def cfg_reset(self):
+        # Holds that an access has handed over are lost.
+        if self.done_request is not None:
+            self.hold_from = max(self.hold_from, self.done_request - COPY_SLACK)
+        self.held = [(low, high) for low, high in self.held
+                     if self.access_request is None and (self.done_ack is None or self.done_ack < low - COPY_SLACK)]
+        self.access_request = None
+
+    # CYCLES
+
+    def touch_now(self, touched, first_sent):
+        if first_sent is None or self.last_write >= first_sent - RESIDENCE - 2:
+            return ALL_ENGINES
+        return touched
+
+    def step(self, edge):
+        for sent, seq, batch, last, touched, watched, certain in [p for p in self.pending if p[0] <= edge]:
+            if batch in self.batch_closed:
+                self.batch_closed.discard(batch)
+                self.batch_touch[batch] = 0
+                self.batch_first_sent[batch] = None
+            self.batch_touch[batch] = self.batch_touch.get(batch, 0) | touched
+            if self.batch_first_sent.get(batch) is None:
+                self.batch_first_sent[batch] = sent
+            if watched:
+                self.watch.append({"seq": seq, "sent": sent, "mask": certain, "got": 0})
+            if last:
+                self.batch_closed.add(batch)
+                place = len(self.closes)
+                while place > 0 and self.closes[place - 1].seq > seq:
+                    place -= 1
+                self.closes.insert(place, Close(seq, batch, self.batch_first_sent[batch], self.batch_touch[batch]))
+        self.pending = [p for p in self.pending if p[0] > edge]
+
+        for engine, batch in self.releases:
+            if batch != self.last_release[engine]:
+                self.forced_until[engine] = edge + 2
+            self.last_release[engine] = batch
+        self.releases = []
+        for engine in range(ENGINES):
+            if edge > self.forced_until[engine]:
+                self.calm_count[engine] += 1
+            self.calm_past[engine].append(self.calm_count[engine])
+        quiet = edge - max(self.forced_until) >= CALM_CYCLES
+
+        # acceptance and flushes
+        owed = [0] * ENGINES
+        waiting_from = len(self.closes)
+        for number, close in enumerate(self.closes):
+            touched = self.touch_now(close.touched, close.first_sent)
+            if close.accepted is None and close.seq <= self.accepted_upto:
+                close.accepted = edge
+                close.calm = list(self.calm_count)
+                close.need = [owed[engine] + 1 for engine in range(ENGINES)]
+            if not close.done:
+                if close.returned is not None and edge - close.returned >= 8:
+                    close.done = True
+                elif close.accepted is not None:
+                    close.done = all(self.calm_past[engine][3] - close.calm[engine] >= close.need[engine]
+                                     for engine in engines_of(touched))
+            if not close.done:
+                if waiting_from == len(self.closes):
+                    waiting_from = number
+                for engine in engines_of(touched):
+                    owed[engine] = min(owed[engine] + 1, FLUSH_ENTRIES)
+        gone = [close for close in self.closes[:waiting_from] if close.returned is not None]
+        if gone:
+            self.closes = [close for close in self.closes if close not in gone]
+            waiting_from -= len(gone)
+
+        # closes that may wait at admission
+        flush_ahead = 0
+        credits_held = [0] * ENGINES
+        for number, close in enumerate(self.closes):
+            if close.accepted is None:
+                possible = not quiet and flush_ahead >= FLUSH_ENTRIES
+                touched = self.touch_now(self.batch_touch.get(close.batch, ALL_ENGINES),
+                                         self.batch_first_sent.get(close.batch))
+                if any(credits_held[engine] >= ZERO_CREDITS for engine in engines_of(touched)):
+                    possible = True
+                if possible:
+                    self.hold_possible_last = edge
+                    close.possible = edge
+            if number >= waiting_from:
+                flush_ahead += 1
+            if close.returned is None:
+                for engine in engines_of(self.touch_now(close.touched, close.first_sent)):
+                    credits_held[engine] += 1
+
+        # watched triangles past the latency bound behind a close that may have been held
+        for entry in list(self.watch):
+            if entry["mask"] is not None and entry["got"] & entry["mask"] == entry["mask"]:
+                self.watch.remove(entry)
+            elif edge > entry["sent"] + LATENCY_MAX:
+                self.watch.remove(entry)
+                if any(c.seq <= entry["seq"] and c.possible is not None and c.possible >= entry["sent"]
+                       for c in self.closes):
+                    self.held.append((entry["sent"], entry["sent"] + LATENCY_MAX))
+
+    def read(self, request, acknowledge):
+        # Whether the read is decided, and ERROR[2] if it is
+        must = any(low >= self.error_ack + COPY_SLACK and high <= request - COPY_SLACK for low, high in self.held)
+        may = self.hold_possible_last >= self.hold_from
+        self.reads += 1
+        if may and not must:
+            self.undecided += 1
+        self.hold_from = request - COPY_SLACK
+        self.error_ack = acknowledge
+        self.held = [(low, high) for low, high in self.held if low >= acknowledge + COPY_SLACK]
+        return must or not may, must
+
+
 # SELF-TEST
 
 def _triangle(model, lane, seq, batch, last, box):
@@ -891,6 +1108,29 @@
     check("empty close onto a due batch may return on its own",
           model.expected_error() == (0, 0x3) and _expect_failure(ModelError, lambda: model.ret(6)))
 
+    # CLOSE HELD
+    model = PopayanModel()
+    held = CloseHeld()
+    for seq in range(ZERO_CREDITS):
+        triangle = _triangle(model, seq % LANES, seq, 200 + seq, True, (0, 0, 0, 0))
+        held.transfer(100, triangle, False)
+        held.record(110, 0, triangle.handle)
+    for edge in range(100, 200):
+        held.step(edge)
+    check("no close held while zero-event credits remain", held.read(200, 210) == (True, False))
+    closing = _triangle(model, 0, ZERO_CREDITS, 300, True, (0, 0, 0, 0))
+    held.transfer(300, closing, True)
+    for edge in range(300, 400):
+        if edge == 350:
+            held.record(edge, 0, closing.handle)
+        held.step(edge)
+    check("a close past the bound with no zero-event credit was held", held.read(400, 410) == (True, True))
+    for edge in range(400, 500):
+        held.step(edge)
+    check("the read after the hold is clear", held.read(500, 510) == (True, False))
+    held.reset(600)
+    check("rst_n clears the hold", held.read(700, 710) == (True, False))
+
     failed = [name for name, passed in results if not passed]
     for name, passed in results:
         print(f"{'PASS' if passed else 'FAIL'} {name}")
@@ -942,17 +1182,29 @@
 def replay(path, skid_depth):
     events = read_log(path)
     model = PopayanModel(skid_depth)
+    held = CloseHeld()
     counts = {"lane": 0, "record": 0, "release": 0, "return": 0, "reg_end": 0, "ignored": 0}
     clearing = False
     access = None
+    current = None
+    expected = None
     for edge, _, number, kind, fields in events:
         where = f"edge {edge} (line {number})"
+        if current is None:
+            current = edge
+        while current < edge:
+            held.step(current)
+            current += 1
+            expected = None
+        if expected is None:
+            expected = model.expected
         try:
             if kind == "rst_n":
                 if fields[0]:
                     model.release_rclk_reset()
                 else:
                     model.assert_rclk_reset()
+                    held.reset(edge)
                 clearing = True
             elif kind == "cfg_rst_n":
                 if fields[0]:
@@ -960,35 +1212,62 @@
                 else:
                     access = None
                     model.assert_cfg_reset()
+                    held.cfg_reset()
             elif kind == "ready":
                 # Credits and releases during the macro clear are ignored, and no legal one comes
                 # before the lanes open.
                 clearing = False
                 model.mark_settled()
             elif kind == "lane":
-                model.lane(fields[0], fields[1])
+                # The latency bound applies when every lower number came earlier and has reached its
+                # engines, each engine of the mask has a credit and no write is near.
+                quiet = all(not stream for stream in model.streams) and model.access is None \
+                    and edge + 1 - held.last_write >= 2 * RESIDENCE
+                triangle = model.lane(fields[0], fields[1])
+                certain = triangle.certain() if len(triangle.options) == 1 else 0
+                watched = quiet and triangle.seq == expected and certain != 0 \
+                    and all(model.credits[engine] > 0 for engine in engines_of(certain))
+                held.transfer(edge, triangle, watched)
             elif kind == "record":
                 model.record(fields[0], fields[1])
+                held.record(edge, fields[0], fields[1])
             elif kind == "return":
                 model.ret(fields[0])
+                held.ret(edge, fields[0])
             elif kind in ("release", "credit") and (clearing or model.rclk_in_reset):
                 counts["ignored"] += 1
                 continue
             elif kind == "release":
                 model.release(fields[0], fields[1])
+                held.release(fields[0], fields[1])
             elif kind == "credit":
                 model.credit(fields[0])
             elif kind == "reg_begin":
                 access = (bool(fields[0]), fields[1] & 0x3F, model.settled)
                 model.access_begin(bool(fields[0]), fields[1], fields[2])
+                held.access_begin(edge)
+                if fields[0]:
+                    held.write_begun(edge)
             elif kind == "reg_end":
                 if access is None:
                     raise ReplayError(f"{where}: acknowledge without a request")
                 value, care = model.access_end()
                 write, address, settled = access
                 access = None
+                request = held.access_end(edge)
                 if address == STATUS and not settled:
                     care &= ~0x1
+                if address == ERROR and not write:
+                    decided, bit = held.read(request, edge)
+                    seen = bool(fields[0] & ERROR_CLOSE_HELD)
+                    if not decided:
+                        care &= ~ERROR_CLOSE_HELD
+                    elif seen != bit:
+                        raise ReplayError(f"{where}: ERROR[2] read {int(seen)}, but the model says a close was "
+                                          f"{'held' if bit else 'never held'} between the previous read of ERROR "
+                                          f"and this one")
+                    else:
+                        value |= ERROR_CLOSE_HELD if bit else 0
                 if not write and (fields[0] ^ value) & care:
                     raise ReplayError(f"{where}: register 0x{address:02x} read 0x{fields[0]:08x}, "
                                       f"model 0x{value:08x} under mask 0x{care:08x}")
@@ -1001,6 +1280,8 @@
     problems = model.finish()
     if problems:
         raise ReplayError("at the end: " + "; ".join(problems))
+    counts["error_reads"] = held.reads
+    counts["undecided"] = held.undecided
     return counts
 
 
@@ -1020,7 +1301,8 @@
             return 1
         print(f"replay PASS {arguments.replay}: {counts['lane']} transfers, {counts['record']} records, "
               f"{counts['release']} releases, {counts['return']} returns, {counts['reg_end']} register accesses "
-              f"agree with the model ({counts['ignored']} credits and releases inside a reset or clear ignored)")
+              f"agree with the model ({counts['ignored']} credits and releases inside a reset or clear ignored; "
+              f"ERROR[2] undecided at {counts['undecided']} of {counts['error_reads']} reads)")
         return 0
     parser.print_help()
     return 2
