diff -ru a/model/popayan_pd_model.py b/model/popayan_pd_model.py
--- a/model/popayan_pd_model.py
+++ b/model/popayan_pd_model.py
@@ -27,10 +27,11 @@
 ERROR = 0x0A
 STATUS = 0x0B
 ID = 0x0F
-ID_VALUE = 0x50440101
+ID_VALUE = 0x50440102
 ERROR_RELEASE = 0x1
 ERROR_REUSE = 0x2
 ERROR_CLOSE_HELD = 0x4
+ERROR_EXTRA_CREDIT = 0x8
 
 
 class ModelError(Exception):
@@ -558,11 +559,13 @@
         return triangle
 
     def credit(self, engine):
+        # A credit taken in with all 8 held is dropped. The caller reports it as extra.
         if self.rclk_in_reset:
-            return
+            return False
         if self.credits[engine] == CREDITS:
-            raise StimulusError(f"engine {engine} returned more credits than it was given")
+            return True
         self.credits[engine] += 1
+        return False
 
     def release(self, engine, batch):
         if self.rclk_in_reset:
@@ -950,6 +953,68 @@
         return must or not may, must
 
 
+# EXTRA CREDITS
+# The block takes in a credit logged at edge n on edge n + 1, against the count that the records
+# logged up to edge n + 1 have left, so the credit is settled once those records are in. An extra
+# credit sets ERROR[3] from edge n + 1 until rst_n. A read returns the bit as its copy found it,
+# and the copy lands after the request and before the acknowledge, or within COPY_QUIET edges of the
+# request when the port had no acknowledge and no reset in the QUIET_EDGES before it.
+COPY_QUIET = 8
+QUIET_EDGES = 100
+
+
+class ExtraCredit:
+
+    def __init__(self):
+        self.reads = 0
+        self.undecided = 0
+        self.extras = 0
+        self.port_event = 0
+        self.request = None
+        self.quiet = False
+        self.reset(0)
+
+    def reset(self, edge):
+        self.pending = []
+        self.set_edge = None
+        self.port_event = edge
+
+    def credit(self, edge, engine):
+        self.pending.append((edge, engine))
+
+    def settle(self, model, edge, records_in):
+        due = [p for p in self.pending if p[0] + 1 < edge or (p[0] + 1 == edge and records_in)]
+        self.pending = [p for p in self.pending if p not in due]
+        for sent, engine in due:
+            if model.credit(engine):
+                self.extras += 1
+                if self.set_edge is None:
+                    self.set_edge = sent + 1
+
+    def port_reset(self, edge):
+        self.port_event = edge
+
+    def access_begin(self, edge):
+        self.request = edge
+        self.quiet = edge - self.port_event >= QUIET_EDGES
+
+    def access_end(self, edge):
+        self.port_event = edge
+
+    def read(self, acknowledge):
+        # Whether the read is decided, and ERROR[3] if it is
+        request = self.request
+        self.reads += 1
+        if self.set_edge is None:
+            return True, False
+        if self.set_edge <= request:
+            return True, True
+        if self.set_edge >= acknowledge or (self.quiet and self.set_edge > request + COPY_QUIET):
+            return True, False
+        self.undecided += 1
+        return False, False
+
+
 # SELF-TEST
 
 def _triangle(model, lane, seq, batch, last, box):
@@ -1131,6 +1196,39 @@
     held.reset(600)
     check("rst_n clears the hold", held.read(700, 710) == (True, False))
 
+    # EXTRA CREDITS
+    model = PopayanModel()
+    guard = ExtraCredit()
+    guard.credit(100, 0)
+    guard.settle(model, 101, True)
+    check("a credit with all 8 held is extra", guard.extras == 1 and model.credits[0] == CREDITS)
+    guard.access_begin(200)
+    check("a read after an extra credit returns ERROR[3]", guard.read(220) == (True, True))
+    sent = _triangle(model, 0, 0, 1, False, (0, 0, 0, 0))
+    guard.credit(300, 0)
+    guard.settle(model, 301, True)
+    model.record(0, sent.handle)
+    check("a credit in the cycle of a send leaves 7", guard.extras == 2 and model.credits[0] == CREDITS - 1)
+    model = PopayanModel()
+    late = _triangle(model, 0, 0, 1, True, (0, 0, 0, 0))
+    guard.credit(310, 0)
+    model.record(0, late.handle)
+    guard.settle(model, 311, True)
+    check("a credit in the cycle after a send at 8 is taken", guard.extras == 2 and model.credits[0] == CREDITS)
+    guard.reset(400)
+    guard.access_begin(505)
+    guard.credit(514, 1)
+    guard.settle(model, 515, True)
+    check("a read whose quiet copy came first returns 0", guard.read(525) == (True, False))
+    guard.access_begin(507)
+    check("a read whose copy may meet the bit is undecided", guard.read(525) == (False, False))
+    guard.reset(600)
+    check("rst_n clears ERROR[3]", guard.read(700) == (True, False))
+    model = PopayanModel()
+    first = _triangle(model, 0, 0, 1, True, (0, 0, 0, 0))
+    model.record(0, first.handle)
+    check("a surplus credit with a record outstanding is taken", not model.credit(0) and model.credit(0))
+
     failed = [name for name, passed in results if not passed]
     for name, passed in results:
         print(f"{'PASS' if passed else 'FAIL'} {name}")
@@ -1183,13 +1281,15 @@
     events = read_log(path)
     model = PopayanModel(skid_depth)
     held = CloseHeld()
+    guard = ExtraCredit()
     counts = {"lane": 0, "record": 0, "release": 0, "return": 0, "reg_end": 0, "ignored": 0}
     clearing = False
     access = None
     current = None
     expected = None
-    for edge, _, number, kind, fields in events:
+    for edge, order, number, kind, fields in events:
         where = f"edge {edge} (line {number})"
+        guard.settle(model, edge, order > EVENT_ORDER.index("record"))
         if current is None:
             current = edge
         while current < edge:
@@ -1205,6 +1305,8 @@
                 else:
                     model.assert_rclk_reset()
                     held.reset(edge)
+                    guard.reset(edge)
+                guard.port_reset(edge)
                 clearing = True
             elif kind == "cfg_rst_n":
                 if fields[0]:
@@ -1213,6 +1315,7 @@
                     access = None
                     model.assert_cfg_reset()
                     held.cfg_reset()
+                guard.port_reset(edge)
             elif kind == "ready":
                 # Credits and releases during the macro clear are ignored, and no legal one comes
                 # before the lanes open.
@@ -1241,11 +1344,12 @@
                 model.release(fields[0], fields[1])
                 held.release(fields[0], fields[1])
             elif kind == "credit":
-                model.credit(fields[0])
+                guard.credit(edge, fields[0])
             elif kind == "reg_begin":
                 access = (bool(fields[0]), fields[1] & 0x3F, model.settled)
                 model.access_begin(bool(fields[0]), fields[1], fields[2])
                 held.access_begin(edge)
+                guard.access_begin(edge)
                 if fields[0]:
                     held.write_begun(edge)
             elif kind == "reg_end":
@@ -1255,6 +1359,7 @@
                 write, address, settled = access
                 access = None
                 request = held.access_end(edge)
+                guard.access_end(edge)
                 if address == STATUS and not settled:
                     care &= ~0x1
                 if address == ERROR and not write:
@@ -1268,6 +1373,16 @@
                                           f"and this one")
                     else:
                         value |= ERROR_CLOSE_HELD if bit else 0
+                    decided, bit = guard.read(edge)
+                    seen = bool(fields[0] & ERROR_EXTRA_CREDIT)
+                    if not decided:
+                        care &= ~ERROR_EXTRA_CREDIT
+                    elif seen != bit:
+                        raise ReplayError(f"{where}: ERROR[3] read {int(seen)}, but the model says "
+                                          f"{'an extra credit was taken before' if bit else 'no extra credit was taken before'} "
+                                          f"this read's copy")
+                    else:
+                        value |= ERROR_EXTRA_CREDIT if bit else 0
                 if not write and (fields[0] ^ value) & care:
                     raise ReplayError(f"{where}: register 0x{address:02x} read 0x{fields[0]:08x}, "
                                       f"model 0x{value:08x} under mask 0x{care:08x}")
@@ -1282,6 +1397,8 @@
         raise ReplayError("at the end: " + "; ".join(problems))
     counts["error_reads"] = held.reads
     counts["undecided"] = held.undecided
+    counts["extras"] = guard.extras
+    counts["extra_undecided"] = guard.undecided
     return counts
 
 
@@ -1302,7 +1419,9 @@
         print(f"replay PASS {arguments.replay}: {counts['lane']} transfers, {counts['record']} records, "
               f"{counts['release']} releases, {counts['return']} returns, {counts['reg_end']} register accesses "
               f"agree with the model ({counts['ignored']} credits and releases inside a reset or clear ignored; "
-              f"ERROR[2] undecided at {counts['undecided']} of {counts['error_reads']} reads)")
+              f"ERROR[2] undecided at {counts['undecided']} of {counts['error_reads']} reads; "
+              f"{counts['extras']} extra credits, ERROR[3] undecided at {counts['extra_undecided']} of "
+              f"{counts['error_reads']} reads)")
         return 0
     parser.print_help()
     return 2
