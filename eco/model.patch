# ============================================================================
# model.patch : ECO 2 model, UPDATE_EN copy, STATUS bit 3, ID
# ============================================================================

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-27 12:42:50.636348858 +0000
+++ b/model/gen_cases.py	2026-12-27 13:07:57.244897087 +0000
@@ -248,11 +248,12 @@
             self.last_sample = None
         return reset
 
-    def power_on(self, n=None, ctrl=1):
+    def power_on(self, n=None, ctrl=1, identify=True):
         self.fabric_reset()
         self.core_reset()
         self.mark(40)
-        self.read(REG_ID, expect=model.ID_VALUE, blocking=True)
+        if identify:
+            self.read(REG_ID, expect=model.ID_VALUE, blocking=True)
         self.read(REG_LAMBDA, expect=model.LAMBDA_RESET, blocking=True)
         self.configure(n, ctrl)
 
@@ -608,7 +609,7 @@
     items = negative_half(values) + [(-1, values[-5])]
     case.stream(items, spacing)
     expect["seq"] += 1
-    case.blocking_read(REG_STATUS, 2, wait=16)
+    case.blocking_read(REG_STATUS, 0xA, wait=16)
     order = [k for k in pairs if k != 7]
     order.insert(order.index(13) + 1, 13)
     order.insert(order.index(13) + 2, 11)
@@ -631,7 +632,7 @@
         case.fail("no drop in symbol 2")
     expect["drop"] += 1
     expect["seq"] += 3
-    case.blocking_read(REG_STATUS, 0, wait=16)
+    case.blocking_read(REG_STATUS, 0x8, wait=16)
     tally(case.stream(positive_bins(values, pairs[:8]), spacing))
     case.counters(**expect)
 
@@ -643,7 +644,7 @@
     records = case.stream(items, spacing)
     tally(records)
     expect["seq"] += 12
-    case.blocking_read(REG_STATUS, 2, wait=16)
+    case.blocking_read(REG_STATUS, 0xA, wait=16)
     case.counters(**expect)
 
     # symbol 4: clean, with probes on both sides of the write-back edge,
@@ -652,7 +653,7 @@
     case.mark()
     values = make()
     case.stream(negative_half(values), spacing)
-    case.blocking_read(REG_STATUS, 5, wait=16)
+    case.blocking_read(REG_STATUS, 0xD, wait=16)
     records = case.stream(positive_bins(values, pairs[:3]), spacing)
     edge = model.WRITEBACK_EDGE_OFFSET
     records.append(probe(records, 2, edge, values))
@@ -755,8 +756,8 @@
     case.configure(n, 1, wait=40)
     case.stream(positive_bins(values, pairs[:16]))
     counts = case.counters()
-    if counts["update"] != 0 or counts["skip"] == 0:
-        case.fail("negative half broken by the reset still dispatches")
+    if counts["update"] != 0 or counts["skip"] != 0:
+        case.fail("pairs after the reset count before a copy of UPDATE_EN")
 
     # symbol 3: reset whose first edge is the write-back edge of a pair, so
     # its update is lost, and the output edge of a later pair
@@ -1967,6 +1968,252 @@
 
 
 # ----------------------------------------------------------------------------
+# UPDATE_EN copy: pairs and their symbols
+# ----------------------------------------------------------------------------
+
+# Bins 0 to 8 in every symbol, so that with one engine the odd pairs meet
+# toggle 0 in parity-1 symbols and the even ones in parity-0 symbols. Bin 0
+# and bin -2048 stay excluded.
+COPY_PAIRS = list(range(1, 9))
+COPY_ODD = COPY_PAIRS[0::2]
+COPY_EVEN = COPY_PAIRS[1::2]
+COPY_BINS = [0] + COPY_PAIRS
+COPY_P = [16000, 16000, 0, 0]
+
+# Edges after the issue of a CTRL write on an idle bus: the first on which
+# it may land, and the last.
+CTRL_LAND_FIRST = model.ADDRESS_MIN + model.LAND_MIN
+CTRL_LAND_LAST = model.ADDRESS_MAX + model.REGISTER_LAND_MAX
+
+
+class CopyCase(Case):
+    """A case on the pairs of COPY_PAIRS with W = I and one P each."""
+
+    def __init__(self, name, seed, n):
+        Case.__init__(self, name, seed)
+        self.power_on(n=n, ctrl=1, identify=False)
+        for k in COPY_PAIRS:
+            self.set_code(k, 6)
+            self.set_code(-k, 6)
+        self.write_profile(Case.profile_words(COPY_BINS))
+        self.write_pairs({k: IDENTITY for k in COPY_BINS},
+                         {k: COPY_P for k in COPY_PAIRS})
+        self.idle()
+        self.mismatches = {k: Mismatch(1.0 + self.random.uniform(-0.05, 0.05),
+                                       self.random.uniform(-0.06, 0.06))
+                           for k in COPY_BINS}
+        self.expect = {"drop": 0, "seq": 0, "skip": 0, "update": 0}
+
+    def values(self):
+        return symbol(self.random, COPY_BINS, lambda k: self.mismatches[k],
+                      lambda index: 6, filler_code=6)
+
+    def positives(self, values, operation=None, after=None):
+        """Bins 0 to 8, with a bus operation after the given bin."""
+        records = []
+        for k in COPY_BINS:
+            records.append(self.sample(k, values[k]))
+            if k == after:
+                operation()
+        return records
+
+    def judge(self, records, dispatched=(), skipped=()):
+        got = ([r["pair"] for r in records if r.get("dispatched")],
+               [r["pair"] for r in records if r.get("skipped")])
+        if got != (list(dispatched), list(skipped)):
+            self.fail("dispatched %s and skipped %s, not %s and %s"
+                      % (got + (list(dispatched), list(skipped))))
+        self.expect["update"] += len(dispatched)
+        self.expect["skip"] += len(skipped)
+        self.expect["seq"] += sum(1 for r in records
+                                  if r["accepted"] and "pair" in r
+                                  and not r["order"])
+
+    def clean_symbol(self, operation=None, negative_at=None, after=None,
+                     start=None):
+        """Every negative bin in order, then bins 0 to 8."""
+        values = self.values()
+        items = negative_half(values)
+        if start is not None:
+            start(values[-2048])
+            items = items[1:]
+        if negative_at is not None:
+            self.stream(items[:negative_at])
+            operation()
+            items = items[negative_at:]
+            operation = None
+        self.stream(items)
+        return self.positives(values, operation, after)
+
+    def broken_symbol(self, operation=None, after=None, start=None):
+        """Bin -2048 and the two image groups, so the flag stays clear and
+        bins -8 to -1 count in SEQ_COUNT."""
+        values = self.values()
+        items = short_symbol(values, [0, 255], [])
+        if start is not None:
+            start(values[-2048])
+            items = items[1:]
+        self.stream(items)
+        self.expect["seq"] += 8
+        return self.positives(values, operation, after)
+
+    def ctrl_at(self, value, delay):
+        """A CTRL write, then bin -2048 accepted the given edges after its
+        issue."""
+        def start(x):
+            self.idle()
+            issue = self.model.cycle
+            self.write(REG_CTRL, value)
+            record = self.sample(-2048, x, wait=issue + delay - 2
+                                 - self.model.cycle)
+            if record["capture"] + 1 != issue + delay:
+                self.fail("bin -2048 misplaced against the CTRL write")
+        return start
+
+    def check(self, status=None):
+        self.counters(**self.expect)
+        if status is not None:
+            self.blocking_read(REG_STATUS, status)
+
+    def check_pairs(self):
+        for k in COPY_PAIRS:
+            self.check_word(MEM_COEF, k)
+            self.check_word(MEM_CORR, k)
+
+
+# ----------------------------------------------------------------------------
+# update_pairs: UPDATE_EN set and cleared in mid-symbol and at bin -2048
+# ----------------------------------------------------------------------------
+
+def case_update_pairs():
+    case = CopyCase("update_pairs", 1313, 5)
+
+    def ctrl(value):
+        return lambda: case.write(REG_CTRL, value)
+
+    # symbols 1 and 2: cleared in the parity-1 negative half, set again in
+    # the parity-0 positive half
+    case.mark()
+    case.judge(case.clean_symbol(ctrl(0), negative_at=1000), COPY_ODD)
+    case.check(status=0xF)
+    case.blocking_read(REG_CTRL, 0)
+    case.mark()
+    case.judge(case.clean_symbol(ctrl(1), after=4), COPY_EVEN)
+    case.check(status=0xD)
+    case.check_pairs()
+
+    # symbols 3 and 4, broken: cleared in the parity-1 positive half, and
+    # set by a write that meets the parity-0 bin -2048
+    case.mark()
+    case.judge(case.broken_symbol(ctrl(0), after=3), skipped=COPY_ODD)
+    case.mark()
+    middle = (CTRL_LAND_FIRST + CTRL_LAND_LAST) // 2
+    case.judge(case.broken_symbol(start=case.ctrl_at(1, middle)),
+               skipped=COPY_EVEN)
+    case.check(status=0x8)
+
+    # symbols 5 and 6: cleared by a write that lands right after the
+    # parity-1 bin -2048, set in the positive half, cleared again in the
+    # parity-0 negative half
+    case.mark()
+    case.judge(case.clean_symbol(ctrl(1), after=2,
+                                 start=case.ctrl_at(0, CTRL_LAND_FIRST - 1)),
+               COPY_ODD)
+    case.mark()
+    case.judge(case.clean_symbol(ctrl(0), negative_at=1500), COPY_EVEN)
+    case.check(status=0xD)
+
+    # symbols 7 and 8, broken: set by a write that lands right after the
+    # parity-1 bin -2048, so the copy stays 0
+    case.mark()
+    case.judge(case.broken_symbol(start=case.ctrl_at(1, CTRL_LAND_FIRST - 1)))
+    case.check(status=0x2)
+    case.mark()
+    case.judge(case.broken_symbol(ctrl(0), after=6))
+
+    # symbols 9 and 10: set by a write that has certainly landed at the
+    # parity-1 bin -2048
+    case.mark()
+    case.judge(case.clean_symbol(start=case.ctrl_at(1, CTRL_LAND_LAST + 1)),
+               COPY_ODD)
+    case.mark()
+    case.judge(case.clean_symbol(ctrl(0), negative_at=600), COPY_EVEN)
+    case.check(status=0xD)
+    case.blocking_read(REG_CTRL, 0)
+    case.check_pairs()
+    case.blocking_read(REG_ID, model.ID_VALUE)
+    case.finish()
+    return case
+
+
+# ----------------------------------------------------------------------------
+# update_stop: the stream stops after bin -1 with the copy at 1
+# ----------------------------------------------------------------------------
+
+UPDATE_STOP_IDLE = 400
+UPDATE_STOP_SAFE = 100
+
+
+def case_update_stop():
+    case = CopyCase("update_stop", 1414, 6)
+
+    # symbol 1 stops after bin -1, and UPDATE_EN is cleared in the pause
+    case.mark()
+    values = case.values()
+    case.stream(negative_half(values))
+    case.write(REG_CTRL, 0, blocking=True)
+    case.blocking_read(REG_CTRL, 0)
+    case.blocking_read(REG_STATUS, 0xF)
+    case.idle(UPDATE_STOP_IDLE)
+    case.blocking_read(REG_STATUS, 0xF)
+
+    # the same symbol resumes, and its pairs still update
+    case.mark()
+    case.judge(case.positives(values), COPY_ODD)
+    case.check(status=0xF)
+    for k in COPY_ODD:
+        case.check_word(MEM_COEF, k)
+        case.check_word(MEM_CORR, k)
+
+    # a core reset clears the copy
+    case.mark()
+    case.core_reset(follow_up=2)
+    case.blocking_read(REG_STATUS, 0)
+    case.blocking_read(REG_CTRL, 0)
+    case.counters(drop=0, seq=0, skip=0, update=0, sat=0)
+    case.expect = {"drop": 0, "seq": 0, "skip": 0, "update": 0}
+
+    # the first bin -2048 after the reset has parity 1 and loads the copy
+    case.configure(6, 1)
+    case.mark()
+    case.judge(case.clean_symbol(), COPY_ODD)
+    case.check(status=0xF)
+
+    # cleared, then safe for a coefficient write once STATUS bit 3 reads 0
+    # and 100 cycles have passed
+    case.write(REG_CTRL, 0, blocking=True)
+    case.mark()
+    case.judge(case.clean_symbol(), COPY_EVEN)
+    case.check(status=0xD)
+    case.mark()
+    case.judge(case.broken_symbol())
+    case.check(status=0x2)
+    written = [-2000, 900, 300, -300, 500, 200, -2000, -900]
+    case.idle(UPDATE_STOP_SAFE)
+    case.write_pairs({COPY_PAIRS[0]: written}, {})
+    case.idle()
+    case.mark()
+    case.judge(case.clean_symbol())
+    case.check_word(MEM_COEF, COPY_PAIRS[0], expect=arith.pack_coef(written))
+    case.check_pairs()
+    case.blocking_read(REG_ID, model.ID_VALUE)
+    case.write(REG_ID, 0, blocking=True)
+    case.blocking_read(REG_ID, model.ID_VALUE)
+    case.finish()
+    return case
+
+
+# ----------------------------------------------------------------------------
 # Main
 # ----------------------------------------------------------------------------
 
@@ -1984,6 +2231,8 @@
     ("dropout", case_dropout, check_dropout, 0),
     ("cdc_sweep", case_cdc_sweep, None, 0),
     ("sat_stop", case_sat_stop, None, 0),
+    ("update_pairs", case_update_pairs, None, 0),
+    ("update_stop", case_update_stop, None, 0),
 ]
 
 
diff -ruN a/model/iqeq_model.py b/model/iqeq_model.py
--- a/model/iqeq_model.py	2026-12-27 12:42:50.636348858 +0000
+++ b/model/iqeq_model.py	2026-12-27 13:03:04.988324481 +0000
@@ -65,7 +65,7 @@
 REG_SAT_COUNT = 0x28
 REG_MEM_DATA = (0x30, 0x34, 0x38, 0x3C)
 
-ID_VALUE = 0x49510002
+ID_VALUE = 0x49510003
 LAMBDA_RESET = 6
 COUNT_MAX = 0xFFFF
 
@@ -308,11 +308,14 @@
         self.expected = None
         self.parity = 0
         self.toggle = 0
+        self.update_copy = 0
         self.max_positive = None
         self.last_positive = None
         self.n_shadow = LAMBDA_RESET
         self.last_accept = None
         self.ctrl = 0
+        self.ctrl_landed = 0
+        self.ctrl_writes = []
         self.n = LAMBDA_RESET
         self.counts = {name: 0 for name in COUNTERS.values()}
         self.saturated = [0, 0]
@@ -469,6 +472,17 @@
                 self.pending[key] = keep
             else:
                 del self.pending[key]
+        keep = []
+        for write in self.ctrl_writes:
+            if write.closes_epoch:
+                past = time[0] > write.epoch
+            else:
+                past = self.difference((write.epoch, write.high), time)[0] >= 2
+            if past and not keep:
+                self.ctrl_landed = write.value
+            else:
+                keep.append(write)
+        self.ctrl_writes = keep
         while self.pending_outputs:
             record = self.pending_outputs[0]
             low, _ = self.difference(record.time, time)
@@ -580,6 +594,10 @@
         if index == -2048:
             self.parity ^= 1
             self.toggle = self.parity
+            if self.parity:
+                self.update_copy = self.update_en_at(self.now(accept))
+                self.touch(("reg", REG_CTRL), accept, accept,
+                           "UPDATE_EN copy")
             self.flag = 0
             self.clean = 1
             self.expected = -2047
@@ -597,6 +615,18 @@
             self.count("seq", 1, accept, capture + EVENT_EDGE_LAST)
         self.touch(("reg", REG_STATUS), accept, accept, "negative bin")
 
+    def update_en_at(self, time):
+        """UPDATE_EN as the stream sees it, with CTRL writes still landing.
+
+        A write issued before a sample may land after its accept edge, so
+        the register value of the bus side is not the one that counts.
+        """
+        value = self.ctrl_landed
+        for write in self.ctrl_writes:
+            if self.write_visible(write, time, "UPDATE_EN copy"):
+                value = write.value
+        return value
+
     def read_code(self, profile_index, edge):
         word = self.read_memory(MEM_PROFILE, profile_index >> 4,
                                 self.now(edge), "profile read")
@@ -654,14 +684,13 @@
                 errors = (slice_pos[2:], slice_neg[2:])
                 record["decisions"] = (slice_pos[:2], slice_neg[:2])
 
-        # dispatch terms, UPDATE_EN sampled at the accept edge
+        # dispatch terms, the UPDATE_EN copy taken at the accept edge
         if code_pos is None or code_neg is None:
             known = [c for c in (code_pos, code_neg) if c is not None]
             qam = False if any(not arith.is_qam(c) for c in known) else None
         else:
             qam = arith.is_qam(code_pos) and arith.is_qam(code_neg)
-        update_en = self.ctrl & 1
-        self.touch(("reg", REG_CTRL), accept, accept, "dispatch decision")
+        update_en = self.update_copy
         qualified = bool(order_ok and update_en and engine_ok)
         if qam is None:
             dispatch = None if qualified and flag else False
@@ -688,6 +717,7 @@
         record["dispatched"] = dispatch
         record["skipped"] = skip
         record["toggle"] = toggle
+        record["copy"] = update_en
         record["flag"] = flag
         record["order"] = order_ok
 
@@ -1247,6 +1277,10 @@
         if addr == REG_CTRL:
             self.register_window(("reg", REG_CTRL), transfer, blocking, what)
             self.ctrl = data & 1
+            low, high = transfer.land
+            self.ctrl_writes.append(PendingWrite(
+                self.epoch, low, low if blocking else high, self.ctrl, what,
+                closes_epoch=blocking))
         elif addr == REG_LAMBDA:
             if not arith.N_MIN <= data & 0xF <= arith.N_MAX:
                 return True
@@ -1318,7 +1352,8 @@
         if addr == REG_STATUS:
             self.register_window(("reg", REG_STATUS), transfer, blocking,
                                  what)
-            return self.flag | (self.parity << 1) | (self.clean << 2)
+            return (self.flag | (self.parity << 1) | (self.clean << 2)
+                    | (self.update_copy << 3))
         if addr in COUNTERS:
             self.register_window(("reg", addr), transfer, blocking, what)
             return self.counts[COUNTERS[addr]]
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-27 12:42:50.636348858 +0000
+++ b/model/test_model.py	2026-12-27 13:03:42.916111835 +0000
@@ -520,12 +520,123 @@
     m = loaded_model([1])
     negative_half(m)
     m.sample(3, 0, 100, 0)
+    # positive bins take the copy, so a CTRL write beside them is safe
     m.ahb_write(0, model.REG_CTRL, 0, nonblocking=True)
+    assert m.sample(14, 1, 100, 0)["dispatched"]
+    m.sample(3, -2048, 100, 0)
+    m.idle_wait(0)
+    m.ahb_write(0, model.REG_CTRL, 1, nonblocking=True)
     try:
-        m.sample(14, 1, 100, 0)
+        m.sample(14, -2048, 100, 0)
     except model.AmbiguityError:
         return
-    raise AssertionError("CTRL write racing a dispatch decision accepted")
+    raise AssertionError("CTRL write racing the UPDATE_EN copy accepted")
+
+
+# ----------------------------------------------------------------------------
+# UPDATE_EN copy
+# ----------------------------------------------------------------------------
+
+def status(m):
+    return m.ahb_read(0, model.REG_STATUS)[1]
+
+
+def positive_half(m, pairs=range(0, 9)):
+    records = [m.sample(3, k, 9000, -3000) for k in pairs]
+    return [r["pair"] for r in records if r["dispatched"]], \
+        [r["pair"] for r in records if r["skipped"]]
+
+
+def test_update_copy_per_symbol_pair():
+    m = loaded_model(range(9))
+    negative_half(m)
+    m.ahb_write(0, model.REG_CTRL, 0)
+    assert m.ahb_read(0, model.REG_CTRL)[1] == 0
+    assert status(m) == 0xF
+    assert positive_half(m)[0] == [1, 3, 5, 7]
+
+    # the copy holds through the parity-0 symbol
+    negative_half(m)
+    m.ahb_write(0, model.REG_CTRL, 1)
+    assert status(m) == 0xD
+    assert positive_half(m)[0] == [0, 2, 4, 6, 8]
+
+    # and is loaded again at the parity-1 bin -2048 only
+    m.ahb_write(0, model.REG_CTRL, 0)
+    m.idle_wait(0)
+    negative_half(m)
+    m.ahb_write(0, model.REG_CTRL, 1)
+    assert status(m) == 0x7
+    assert positive_half(m)[0] == []
+    negative_half(m)
+    assert positive_half(m)[0] == []
+    negative_half(m)
+    assert status(m) == 0xF
+    assert m.counts == {"drop": 0, "seq": 0, "skip": 0, "update": 9}
+
+
+def test_skip_follows_copy():
+    m = loaded_model(range(9))
+    negative_half(m, skip=(-5,))
+    m.ahb_write(0, model.REG_CTRL, 0)
+    assert positive_half(m)[1] == [1, 3, 5, 7]
+    m.ahb_write(0, model.REG_CTRL, 1)
+    m.sample(3, -2048, 0, 0)
+    m.ahb_write(0, model.REG_CTRL, 0)
+    assert positive_half(m)[1] == [0, 2, 4, 6, 8]
+    m.sample(3, -2048, 0, 0)
+    m.ahb_write(0, model.REG_CTRL, 1)
+    assert positive_half(m) == ([], [])
+    assert m.counts["skip"] == 9 and m.counts["update"] == 0
+
+
+def test_update_copy_after_core_reset():
+    m = loaded_model(range(9))
+    negative_half(m)
+    assert status(m) == 0xF
+    m.core_reset(0, model.CORE_RESET_MIN_CYCLES)
+    m.idle_wait(20)
+    assert status(m) == 0
+    m.ahb_write(0, model.REG_CTRL, 1)
+    m.idle_wait(0)
+    assert positive_half(m) == ([], [])
+    # the first bin -2048 after the reset has parity 1 and loads the copy
+    negative_half(m)
+    assert status(m) == 0xF
+    assert positive_half(m)[0] == [1, 3, 5, 7]
+
+
+def test_update_copy_write_timing():
+    # a CTRL write issued at s lands within edges s + 10 to s + 29
+    earliest = model.ADDRESS_MIN + model.LAND_MIN
+    latest = model.ADDRESS_MAX + model.REGISTER_LAND_MAX
+    for delay, copy in ((earliest - 1, 0), (latest + 1, 1)):
+        m = loaded_model(range(9))
+        m.ahb_write(0, model.REG_CTRL, 0)
+        m.idle_wait(40)
+        issue = m.cycle
+        m.ahb_write(0, model.REG_CTRL, 1, nonblocking=True)
+        record = m.sample(issue + delay - 2 - m.cycle, -2048, 0, 0)
+        assert record["capture"] + 1 == issue + delay
+        assert m.update_copy == copy and m.ctrl == 1
+    for delay in (earliest, latest):
+        m = loaded_model(range(9))
+        m.idle_wait(40)
+        issue = m.cycle
+        m.ahb_write(0, model.REG_CTRL, 0, nonblocking=True)
+        try:
+            m.sample(issue + delay - 2 - m.cycle, -2048, 0, 0)
+        except model.AmbiguityError:
+            continue
+        raise AssertionError("bin -2048 at s + %d accepted" % delay)
+
+    # a parity-0 bin -2048 takes no copy, so the write may meet it
+    m = loaded_model(range(9))
+    negative_half(m)
+    issue = m.cycle
+    m.ahb_write(0, model.REG_CTRL, 0, nonblocking=True)
+    m.sample(issue + earliest - 2 - m.cycle, -2048, 0, 0)
+    assert (m.parity, m.update_copy) == (0, 1)
 
 
 def test_transfer_across_core_reset():
@@ -670,7 +781,7 @@
 
 def test_sat_register_map():
     m = started_model()
-    assert m.ahb_read(0, model.REG_ID)[1] == 0x49510002
+    assert m.ahb_read(0, model.REG_ID)[1] == 0x49510003
     assert m.ahb_read(0, model.REG_SAT_COUNT) == (False, 0)
     assert m.ahb_read(0, 0x2C)[0] is True
     assert m.ahb_write(0, 0x2C, 1) is True
