# ============================================================================
# model.patch : ECO 1 in the model and case generator
# ============================================================================

--- a/model/iqeq_model.py
+++ b/model/iqeq_model.py
@@ -62,9 +62,10 @@
 REG_UPDATE_COUNT = 0x1C
 REG_MEM_ADDR = 0x20
 REG_MEM_CMD = 0x24
+REG_SAT_COUNT = 0x28
 REG_MEM_DATA = (0x30, 0x34, 0x38, 0x3C)
 
-ID_VALUE = 0x49510001
+ID_VALUE = 0x49510002
 LAMBDA_RESET = 6
 COUNT_MAX = 0xFFFF
 
@@ -77,7 +78,7 @@
 COUNTER_REGISTER = {name: register for register, name in COUNTERS.items()}
 
 REGISTERS = {REG_ID, REG_CTRL, REG_LAMBDA, REG_STATUS, REG_MEM_ADDR,
-             REG_MEM_CMD} | set(COUNTERS) | set(REG_MEM_DATA)
+             REG_MEM_CMD, REG_SAT_COUNT} | set(COUNTERS) | set(REG_MEM_DATA)
 
 MEM_COEF = 0
 MEM_CORR = 1
@@ -102,8 +103,16 @@
 
 END_CYCLES = 200
 WAIT_MAX = (1 << 24) - 1
+SPAN_MAX = 0xFFFF
 INFINITE = float("inf")
 
+# Follow-up read after a reset
+FOLLOW_ID = 0
+FOLLOW_SAT_COUNT = 1
+
+# Saturation events kept for a later clear of SAT_COUNT
+SAT_EVENTS_KEPT = 16
+
 
 class ModelError(Exception):
     pass
@@ -128,7 +137,9 @@
 
 
 def ahb_payload(addr, data, error, compare, nonblocking, hsize, either=False,
-                cut=False):
+                cut=False, span=0):
+    if not 0 <= span <= SPAN_MAX:
+        raise ModelError("read span %d out of range" % span)
     payload = addr & 0x1FFFF
     payload |= (data & 0xFFFFFFFF) << 32
     payload |= int(error) << 64
@@ -137,11 +148,22 @@
     payload |= (hsize & 7) << 67
     payload |= int(either) << 70
     payload |= int(cut) << 71
+    payload |= span << 72
     return payload
 
 
-def reset_payload(cycles, follow_up):
-    return (cycles & 0xFFFF) | ((follow_up & 0xF) << 16)
+def reset_payload(cycles, follow_up, target=FOLLOW_ID, data=0):
+    payload = (cycles & 0xFFFF) | ((follow_up & 0xF) << 16)
+    payload |= (target & 1) << 20
+    payload |= (data & 0xFFFF) << 32
+    return payload
+
+
+def output_saturates(w, x_pos, x_neg):
+    """Whether the output rounding saturates any of the four components."""
+    re_y1, im_y1, re_y2, im_y2 = arith.filter_sums(w, x_pos, x_neg)
+    return any(arith.overflows(value, arith.W_FRAC, arith.X_WIDTH)
+               for value in (re_y1, im_y1, re_y2, -im_y2))
 
 
 # ----------------------------------------------------------------------------
@@ -237,6 +259,7 @@
 
         # stimulus
         self.ops = []
+        self.read_span = 0
         self.outputs = []
         self.samples = []
         self.cycle = 0
@@ -292,6 +315,9 @@
         self.ctrl = 0
         self.n = LAMBDA_RESET
         self.counts = {name: 0 for name in COUNTERS.values()}
+        self.saturated = [0, 0]
+        self.sat_events = []
+        self.sat_clear = None
         self.mem_addr = 0
         self.mem_data = 0
         self.mem_unknown = set()
@@ -617,9 +643,11 @@
 
         values = None
         errors = None
+        saturated = None
         if coef_word is not None and x_neg is not None:
             w = arith.unpack_coef(coef_word)
             values = arith.filter_pair(w, (i, q), x_neg)
+            saturated = output_saturates(w, (i, q), x_neg)
             if code_pos is not None and code_neg is not None:
                 slice_pos = arith.slice_bin(code_pos, values[0], values[1])
                 slice_neg = arith.slice_bin(code_neg, values[2], values[3])
@@ -655,6 +683,7 @@
         record["image"] = x_neg
         record["codes"] = (code_pos, code_neg)
         record["outputs"] = values
+        record["saturated"] = saturated
         record["errors"] = errors
         record["dispatched"] = dispatch
         record["skipped"] = skip
@@ -666,6 +695,10 @@
             self.dispatch(record, k, i, q, x_neg, coef_word, errors,
                           capture, accept, dispatch)
 
+        if saturated is not False:
+            self.count_saturation(None if saturated is None else 1,
+                                  capture + LATENCY_CYCLES)
+
         output = Output(line, k, self.now(capture + OUTPUT_EDGE_OFFSET),
                         values, record)
         self.pending_outputs.append(output)
@@ -746,16 +779,76 @@
                    "%s count" % name)
 
     # ------------------------------------------------------------------------
+    # Saturation counter
+    # ------------------------------------------------------------------------
+
+    # SAT_COUNT is kept as a range of values. The edge of each event is
+    # exact, but a clearing write lands anywhere in its window, so events
+    # inside that window may fall on either side of the clear.
+
+    def clear_side(self, edge):
+        """'before', 'after' or 'either' against the last clear.
+
+        An event in the cycle in which the clear takes effect counts after it.
+        """
+        if self.sat_clear is None:
+            return "after"
+        epoch, low, high, closes = self.sat_clear
+        if closes:
+            if edge[0] > epoch:
+                return "after"
+        elif self.certain((epoch, high), edge, 0):
+            return "after"
+        if self.certain(edge, (epoch, low), 1):
+            return "before"
+        return "either"
+
+    def add_saturation(self, count, amount, side):
+        if count is None or amount is None:
+            return None
+        low, high = count
+        if side == "after":
+            low += amount
+        if side != "before":
+            high += amount
+        return [min(COUNT_MAX, low), min(COUNT_MAX, high)]
+
+    def count_saturation(self, amount, edge):
+        self.touch(("reg", REG_SAT_COUNT), edge, edge, "saturation count")
+        event = (self.epoch, edge)
+        self.sat_events.append((event, amount))
+        del self.sat_events[:-SAT_EVENTS_KEPT]
+        self.saturated = self.add_saturation(self.saturated, amount,
+                                             self.clear_side(event))
+
+    def clear_saturation(self, transfer, blocking):
+        low, high = transfer.land
+        if blocking:
+            high = low
+        self.sat_clear = (self.epoch, low, high, blocking)
+        count = [0, 0]
+        for event, amount in self.sat_events:
+            count = self.add_saturation(count, amount,
+                                        self.clear_side(event))
+        self.saturated = count
+
+    def saturation_value(self, what):
+        if self.saturated is None or \
+                self.saturated[0] != self.saturated[1]:
+            raise ModelError("%s: SAT_COUNT not known exactly" % what)
+        return self.saturated[0]
+
+    # ------------------------------------------------------------------------
     # Resets
     # ------------------------------------------------------------------------
 
-    def core_reset(self, wait, cycles, follow_up=0):
+    def core_reset(self, wait, cycles, follow_up=0, target=FOLLOW_ID):
         if not CORE_RESET_MIN_CYCLES <= cycles <= 0xFFFF:
             raise ModelError("core reset length %d out of range" % cycles)
-        if not 0 <= follow_up <= 3:
-            raise ModelError("follow-up read K = %d out of range" % follow_up)
+        self.check_follow_up(follow_up, target)
         s = self.start(wait)
-        self.add_op(OP_CORE_RESET, wait, reset_payload(cycles, follow_up))
+        self.add_op(OP_CORE_RESET, wait,
+                    reset_payload(cycles, follow_up, target))
         self.cycle = s + 1
         reset = CoreReset(self.epoch, s + 1, s + cycles + 1)
         first_edge = self.now(reset.first_edge)
@@ -816,18 +909,21 @@
         self.estimate += 2
         if follow_up:
             self.follow_up_read(OP_CORE_RESET, follow_up,
-                                reset.first_high - 1)
+                                reset.first_high - 1, target=target)
         return reset
 
-    def fabric_reset(self, wait, hclk_cycles, follow_up=0):
+    def fabric_reset(self, wait, hclk_cycles, follow_up=0,
+                     target=FOLLOW_ID):
         if not FABRIC_RESET_MIN_HCLK <= hclk_cycles <= 0xFFFF:
             raise ModelError("fabric reset length %d out of range"
                              % hclk_cycles)
-        if not 0 <= follow_up <= 3:
-            raise ModelError("follow-up read K = %d out of range" % follow_up)
+        self.check_follow_up(follow_up, target)
+        data = 0
+        if target == FOLLOW_SAT_COUNT:
+            data = self.saturation_value("follow-up read of SAT_COUNT")
         s = self.start(wait)
         self.add_op(OP_FABRIC_RESET, wait,
-                    reset_payload(hclk_cycles, follow_up))
+                    reset_payload(hclk_cycles, follow_up, target, data))
         self.cycle = s + 1
         # hresetn falls right after the first hclk edge after the op cycle
         fall = (s + 1, s + HCLK_CYCLES)
@@ -863,9 +959,18 @@
         self.estimate += 2
         if follow_up:
             self.follow_up_read(OP_FABRIC_RESET, follow_up, release[0],
-                                release[1])
+                                release[1], target)
         return reset
 
+    @staticmethod
+    def check_follow_up(follow_up, target):
+        if not 0 <= follow_up <= 3:
+            raise ModelError("follow-up read K = %d out of range" % follow_up)
+        if target not in (FOLLOW_ID, FOLLOW_SAT_COUNT):
+            raise ModelError("follow-up target %r unknown" % target)
+        if target != FOLLOW_ID and not follow_up:
+            raise ModelError("follow-up target given without a follow-up")
+
     def unknown_effect(self, transfer):
         """MEM_DATA lanes that a cut or either-way write may have set."""
         if not transfer.write:
@@ -929,8 +1034,9 @@
         return True
 
     def follow_up_read(self, kind, follow_up, release_low,
-                       release_high=None):
-        """Read of ID at the K-th hclk edge after the reset input rises.
+                       release_high=None, target=FOLLOW_ID):
+        """Read of ID or SAT_COUNT at the K-th hclk edge after the reset
+        input rises.
 
         The testbench holds the read for that edge and fails when the bus is
         still busy there, so every earlier transfer must have ended.
@@ -938,6 +1044,10 @@
         if release_high is None:
             release_high = release_low
         address = self.follow_up_address(follow_up, release_low, release_high)
+        if target == FOLLOW_SAT_COUNT:
+            self.add_window(("reg", REG_SAT_COUNT), address[0] + LAND_MIN,
+                            address[0] + LAND_MIN, True,
+                            "follow-up read of SAT_COUNT")
         if kind == OP_CORE_RESET:
             if not self.bus_free_by(address[0]):
                 raise AmbiguityError("bus may be busy at the follow-up read"
@@ -1109,9 +1219,12 @@
         s, transfer, outcome = self.bus_op(wait, addr, False, nonblocking,
                                            either, cut)
         data = 0
+        span = 0
         error = outcome == "error" or not self.valid_access(addr, hsize)
         if not error:
             data = self.apply_read(transfer, not nonblocking, addr)
+            if isinstance(data, tuple):
+                data, span = data[0], data[1] - data[0]
             if outcome == "either" and addr != REG_ID:
                 data = None
             if data is None:
@@ -1119,9 +1232,11 @@
                     raise ModelError("read of 0x%02X returns an unknown value"
                                      % addr)
                 data = 0
+        compare = compare and not error
+        self.read_span = span if compare else 0
         self.add_op(OP_AHB_READ, wait,
-                    ahb_payload(addr, data, error, compare and not error,
-                                nonblocking, hsize, either, cut))
+                    ahb_payload(addr, data, error, compare, nonblocking,
+                                hsize, either, cut, self.read_span))
         self.bus_finish(s, transfer, nonblocking, False)
         return ("either" if either and outcome != "clear" else error), data
 
@@ -1141,6 +1256,8 @@
         elif addr in COUNTERS:
             self.register_window(("reg", addr), transfer, blocking, what)
             self.counts[COUNTERS[addr]] = 0
+        elif addr == REG_SAT_COUNT:
+            self.clear_saturation(transfer, blocking)
         elif addr == REG_MEM_ADDR:
             self.mem_addr = data & MEM_ADDR_MASK
         elif addr == REG_MEM_CMD:
@@ -1205,6 +1322,9 @@
         if addr in COUNTERS:
             self.register_window(("reg", addr), transfer, blocking, what)
             return self.counts[COUNTERS[addr]]
+        if addr == REG_SAT_COUNT:
+            self.register_window(("reg", addr), transfer, blocking, what)
+            return None if self.saturated is None else tuple(self.saturated)
         if addr == REG_MEM_ADDR:
             return self.mem_addr
         if addr == REG_MEM_CMD:
@@ -1223,6 +1343,8 @@
         for windows in self.windows.values():
             for window in windows:
                 window.closes_epoch = True
+        if self.sat_clear is not None:
+            self.sat_clear = self.sat_clear[:3] + (True,)
         self.transfers = []
 
     def idle_wait(self, wait):
@@ -1318,10 +1440,14 @@
             if model.ops[-1] != word:
                 raise ModelError("line %d: recorded response differs from"
                                  " the model" % position)
-        elif opcode == OP_CORE_RESET:
-            model.core_reset(wait, payload & 0xFFFF, (payload >> 16) & 0xF)
-        elif opcode == OP_FABRIC_RESET:
-            model.fabric_reset(wait, payload & 0xFFFF, (payload >> 16) & 0xF)
+        elif opcode in (OP_CORE_RESET, OP_FABRIC_RESET):
+            reset = model.core_reset if opcode == OP_CORE_RESET \
+                else model.fabric_reset
+            reset(wait, payload & 0xFFFF, (payload >> 16) & 0xF,
+                  (payload >> 20) & 1)
+            if model.ops[-1] != word:
+                raise ModelError("line %d: recorded follow-up read differs"
+                                 " from the model" % position)
         elif opcode == OP_AHB_IDLE_WAIT:
             model.idle_wait(wait)
         elif opcode == OP_MARK:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,9 +15,10 @@
 import iqeq_arith as arith
 import iqeq_model as model
 from iqeq_model import (CORE_RESET_MIN_CYCLES, FABRIC_RESET_MIN_HCLK,
-                        MEM_COEF, MEM_CORR, MEM_PROFILE, MEM_WIDTH, REG_CTRL,
-                        REG_DROP_COUNT, REG_ID, REG_LAMBDA, REG_MEM_ADDR,
-                        REG_MEM_CMD, REG_MEM_DATA, REG_SEQ_COUNT,
+                        FOLLOW_ID, FOLLOW_SAT_COUNT, MEM_COEF, MEM_CORR,
+                        MEM_PROFILE, MEM_WIDTH, REG_CTRL, REG_DROP_COUNT,
+                        REG_ID, REG_LAMBDA, REG_MEM_ADDR, REG_MEM_CMD,
+                        REG_MEM_DATA, REG_SAT_COUNT, REG_SEQ_COUNT,
                         REG_SKIP_COUNT, REG_STATUS, REG_UPDATE_COUNT)
 
 CASES_DIR = os.path.normpath(os.path.join(HERE, os.pardir, "tests", "cases"))
@@ -151,14 +152,21 @@
 
     def read(self, addr, wait=0, blocking=False, expect=None, error=False,
              compare=True, either=False, hsize=2):
+        """A read, whose expected value may be a (low, high) range."""
         got, data = self.model.ahb_read(wait, addr, hsize, not blocking,
                                         compare, either)
         if got != "either" and got != error:
             self.fail("read of 0x%02X gave %s"
                       % (addr, "ERROR" if got else "OKAY"))
-        if expect is not None and data != expect:
-            self.fail("read of 0x%02X gives 0x%X, not 0x%X"
-                      % (addr, data, expect))
+        span = self.model.read_span
+        if expect is not None:
+            low, high = expect if isinstance(expect, tuple) else (expect,
+                                                                  expect)
+            if (data, data + span) != (low, high):
+                self.fail("read of 0x%02X gives 0x%X to 0x%X, not 0x%X to"
+                          " 0x%X" % (addr, data, data + span, low, high))
+        elif span:
+            return data, data + span
         return data
 
     def select(self, memory, address, blocking, wait=0):
@@ -226,15 +234,16 @@
     # Resets and markers
     # ------------------------------------------------------------------------
 
-    def core_reset(self, wait=0, cycles=CORE_RESET_MIN_CYCLES, follow_up=0):
-        reset = self.model.core_reset(wait, cycles, follow_up)
+    def core_reset(self, wait=0, cycles=CORE_RESET_MIN_CYCLES, follow_up=0,
+                   target=FOLLOW_ID):
+        reset = self.model.core_reset(wait, cycles, follow_up, target)
         if follow_up:
             self.last_sample = None
         return reset
 
     def fabric_reset(self, wait=0, hclk_cycles=FABRIC_RESET_MIN_HCLK,
-                     follow_up=0):
-        reset = self.model.fabric_reset(wait, hclk_cycles, follow_up)
+                     follow_up=0, target=FOLLOW_ID):
+        reset = self.model.fabric_reset(wait, hclk_cycles, follow_up, target)
         if follow_up:
             self.last_sample = None
         return reset
@@ -269,9 +278,10 @@
         return data
 
     def counters(self, wait=120, **expect):
-        """Read the four counters and compare with any given values."""
+        """Read the five counters and compare with any given values."""
         names = (("drop", REG_DROP_COUNT), ("seq", REG_SEQ_COUNT),
-                 ("skip", REG_SKIP_COUNT), ("update", REG_UPDATE_COUNT))
+                 ("skip", REG_SKIP_COUNT), ("update", REG_UPDATE_COUNT),
+                 ("sat", REG_SAT_COUNT))
         values = {}
         for name, register in names:
             values[name] = self.blocking_read(register, expect.get(name),
@@ -712,7 +722,8 @@
         wait = first_edge - 3 - case.model.cycle
         if wait < 0:
             case.fail("reset edge %d already passed" % first_edge)
-        return case.core_reset(wait, follow_up=follow_up)
+        return case.core_reset(wait, follow_up=follow_up,
+                               target=FOLLOW_SAT_COUNT)
 
     def outcome(record):
         write = record["writeback"][0]
@@ -844,7 +855,7 @@
         case.read(register, expect=value)
         items = stream_for(items, 4)
     items = stream_for(items, 4 * 40)
-    case.fabric_reset(follow_up=1)
+    case.fabric_reset(follow_up=1, target=FOLLOW_SAT_COUNT)
     case.read(REG_LAMBDA, expect=n)
     items = stream_for(items, 60)
     case.write(REG_MEM_DATA[0], 0x5A5A0001, either=True, cut=True)
@@ -871,7 +882,7 @@
     case.write(REG_MEM_DATA[1], 0x00C0FFEE, either=True, cut=True)
     case.sample(*positives[10])
     case.core_reset(1)
-    case.fabric_reset(2, follow_up=2)
+    case.fabric_reset(2, follow_up=2, target=FOLLOW_SAT_COUNT)
     case.read(REG_LAMBDA, expect=model.LAMBDA_RESET, blocking=True)
     case.read(REG_CTRL, expect=0, blocking=True)
     case.read(REG_UPDATE_COUNT, expect=0, blocking=True)
@@ -961,8 +972,12 @@
         lambda: case.read(REG_MEM_DATA[0]),
         lambda: case.read(REG_MEM_DATA[1]),
         lambda: case.read(REG_MEM_DATA[2], expect=0),
-        lambda: case.read(0x28, error=True),
+        lambda: case.read(REG_SAT_COUNT, expect=0),
+        lambda: case.write(REG_SAT_COUNT, 0xFFFFFFFF),
+        lambda: case.read(REG_SAT_COUNT, expect=0),
         lambda: case.read(0x2C, error=True),
+        lambda: case.write(0x2C, 5, error=True),
+        lambda: case.read(REG_SAT_COUNT + 2, error=True),
         lambda: case.read(REG_ID + 2, error=True),
         lambda: case.write(0x40, 5, error=True),
         lambda: case.write(0x1FFFC, 5, error=True),
@@ -1184,9 +1199,9 @@
     # counters cleared by writes, then a short symbol whose outputs carry
     # every updated W
     for register in (REG_DROP_COUNT, REG_SEQ_COUNT, REG_SKIP_COUNT,
-                     REG_UPDATE_COUNT):
+                     REG_UPDATE_COUNT, REG_SAT_COUNT):
         case.write(register, 0xFFFFFFFF, blocking=True)
-    case.counters(wait=0, drop=0, seq=0, skip=0, update=0)
+    case.counters(wait=0, drop=0, seq=0, skip=0, update=0, sat=0)
     case.mark()
     groups = sorted({((2048 - k) % 2048) >> 3 for k in bins})
     case.stream(short_symbol(values, [0] + groups, bins))
@@ -1319,6 +1334,178 @@
     return total % (1 << drop) - (1 << (drop - 1))
 
 
+# ----------------------------------------------------------------------------
+# Saturation edges, SAT_COUNT clears and the clear sweep
+# ----------------------------------------------------------------------------
+
+# Filter sums carry 27 fraction bits, so one output LSB is 4096 of them.
+SUM_LSB = 1 << arith.W_FRAC
+SUM_HALF = SUM_LSB // 2
+
+# With x(k) = (a, b) and x(-k) = (c, d), row 1 gives Re y1 = 4096 a + c and
+# Im y1 = 4096 b - d, and row 2 gives the same sums for y2.
+SAT_ROW1 = [4096, 0, 1, 0, 0, 0, 0, 0]
+SAT_ROW2 = [0, 0, 0, 0, 4096, 0, 1, 0]
+
+# (sign of 4096 u, sign of v, I or Q) of each output component, in the
+# order eq_pos_i, eq_pos_q, eq_neg_i, eq_neg_q
+SAT_FORMS = ((1, 1, 0), (1, -1, 1), (1, 1, 0), (-1, 1, 1))
+
+#   sum of one component                  saturates
+SAT_EDGES = [
+    (32767 * SUM_LSB + SUM_HALF - 1,       False),
+    (32767 * SUM_LSB + SUM_HALF,           True),    # tie, rounds to 32768
+    (32766 * SUM_LSB + SUM_HALF,           False),   # tie, rounds to 32766
+    (32768 * SUM_LSB,                      True),
+    (-32768 * SUM_LSB,                     False),
+    (-32768 * SUM_LSB - SUM_HALF,          False),   # tie, rounds to -32768
+    (-32768 * SUM_LSB - SUM_HALF - 1,      True),
+    (-32769 * SUM_LSB - SUM_HALF,          True),    # tie, rounds to -32770
+]
+SAT_FIRST_BIN = 100
+SAT_SPACING = (4, 5, 4, 7, 4, 4, 6, 9)
+SAT_CLEAR_DATA = (0x00000000, 0xFFFFFFFF, 0x0000FFFF, 0x00010000,
+                  0xA5A5C3C3, 0x00000001)
+
+# Each sweep step streams a saturating pair every 4 cycles across a clearing
+# write. The steps move stream and write together by one cycle against hclk,
+# so in one step of every four a pair falls in the cycle in which the write
+# lands.
+SWEEP_STEPS = 8
+SWEEP_LEAD = 48
+SWEEP_TAIL = 48
+
+
+def edge_inputs(component, total):
+    """x(k) and x(-k) that give one output component the sum total."""
+    sign_u, sign_v, part = SAT_FORMS[component]
+    middle = clip16(int(round(total / float(sign_u * SUM_LSB))))
+    for u in sorted(range(middle - 4, middle + 5),
+                    key=lambda value: abs(value - middle)):
+        v = (total - sign_u * SUM_LSB * u) * sign_v
+        if -32768 <= u <= 32767 and -32768 <= v <= 32767:
+            if part == 0:
+                return (u, 0), (v, 0)
+            return (0, u), (0, v)
+    raise AssertionError("no inputs for sum %d of component %d"
+                         % (total, component))
+
+
+def edge_pairs():
+    """(k, W, x(k), x(-k), saturates) for every component and edge."""
+    pairs = []
+    for component in range(4):
+        w = SAT_ROW1 if component < 2 else SAT_ROW2
+        for position, (total, saturates) in enumerate(SAT_EDGES):
+            k = SAT_FIRST_BIN + 8 * component + position
+            x_pos, x_neg = edge_inputs(component, total)
+            sums = list(arith.filter_sums(w, x_pos, x_neg))
+            sums[3] = -sums[3]
+            wanted = [0, 0, 0, 0]
+            wanted[component] = total
+            if sums != wanted or model.output_saturates(
+                    w, x_pos, x_neg) != saturates:
+                raise AssertionError("edge pair %d gives sums %s" % (k, sums))
+            pairs.append((k, w, x_pos, x_neg, saturates))
+    return pairs
+
+
+def edge_images(case, edges):
+    """Bin -2048 and the whole buffer groups that hold the images."""
+    values = {}
+    for k, _, _, x_neg, _ in edges:
+        values[-k] = x_neg
+    groups = sorted({((2048 - k) % 2048) >> 3 for k, _, _, _, _ in edges})
+    items = [(-2048, (0, 0))]
+    for group in groups:
+        for position in range(8 * group, 8 * group + 8):
+            index = position - 2048
+            if index != -2048:
+                items.append((index, values.get(index, (0, 0))))
+    case.stream(items)
+
+
+def resend(case, edges, spacing=4):
+    """Bin -2048, then the given edge pairs in ascending order."""
+    case.sample(-2048, (0, 0))
+    return case.stream([(k, x_pos) for k, _, x_pos, _, _ in edges], spacing)
+
+
+def saturation_edges(case, edges):
+    case.write_pairs({k: w for k, w, _, _, _ in edges}, {})
+    case.configure(ctrl=0)
+    case.mark()
+    edge_images(case, edges)
+
+    # one pair at a time
+    count = case.model.saturation_value("saturation edges")
+    for k, _, x_pos, _, saturates in edges:
+        if case.sample(k, x_pos)["saturated"] != saturates:
+            case.fail("edge pair %d saturates the other way" % k)
+        count += saturates
+        case.blocking_read(REG_SAT_COUNT, expect=count, wait=20)
+
+    # all of them again at uneven spacing
+    records = resend(case, edges,
+                     lambda position: SAT_SPACING[position % len(SAT_SPACING)])
+    count += sum(1 for record in records if record["saturated"])
+    case.blocking_read(REG_SAT_COUNT, expect=count, wait=20)
+
+
+def saturation_clears(case, edges):
+    saturating = [e for e in edges if e[4]]
+    count = case.model.saturation_value("SAT_COUNT clears")
+
+    # refused writes leave the count
+    case.mark()
+    case.write(REG_SAT_COUNT, 0, hsize=1, blocking=True, error=True)
+    case.write(REG_SAT_COUNT + 2, 0, blocking=True, error=True)
+    case.write(0x2C, 0, blocking=True, error=True)
+    case.read(0x2C, blocking=True, error=True)
+    case.blocking_read(REG_SAT_COUNT, expect=count)
+
+    # any write data clears, and counting goes on from 0
+    for position, data in enumerate(SAT_CLEAR_DATA):
+        chosen = saturating[position:2 * position + 1]
+        resend(case, chosen)
+        case.blocking_read(REG_SAT_COUNT, expect=count + len(chosen),
+                           wait=20)
+        case.write(REG_SAT_COUNT, data, blocking=True)
+        case.blocking_read(REG_SAT_COUNT, expect=0)
+        count = 0
+
+
+def clear_sweep(case, edges):
+    saturating = [e for e in edges if e[4]]
+    case.mark()
+    case.idle()
+    start = case.model.cycle + 8
+    for step in range(SWEEP_STEPS):
+        k, _, x_pos, _, _ = saturating[step % len(saturating)]
+        first = start + step % 4
+        case.sample(-2048, (0, 0), wait=first - case.model.cycle)
+        issue = first + SWEEP_LEAD + 2
+        cycles = range(first + 4, issue + SWEEP_TAIL, 4)
+        earlier = None
+        for cycle in cycles:
+            if earlier is None and cycle > issue:
+                earlier = case.model.saturated[0]
+                case.write(REG_SAT_COUNT, SAT_CLEAR_DATA[step % 6],
+                           wait=issue - case.model.cycle)
+            case.sample(k, x_pos, wait=cycle - case.model.cycle)
+        read = cycles[-1] + 8
+        low, high = case.read(REG_SAT_COUNT, wait=read - case.model.cycle)
+        # A pair that ignored the clear it meets would leave at least
+        # earlier + 1 + low, so that value must lie above the range.
+        if not low < high < earlier + 1 + low:
+            case.fail("sweep step %d: range %d to %d after %d"
+                      % (step, low, high, earlier))
+        start = read + 24
+    case.idle()
+    case.write(REG_SAT_COUNT, 0, blocking=True)
+    case.blocking_read(REG_SAT_COUNT, expect=0)
+
+
 def case_extremes():
     case = Case("extremes", 808)
     rng = case.random
@@ -1392,6 +1579,7 @@
         case.mark()
         values = make(round_index)
         case.stream(negative_half(values) + positive_bins(values, pairs))
+        case.counters()
 
     traces = [r["update"]["trace"] for r in case.model.samples
               if r.get("update")]
@@ -1419,6 +1607,12 @@
     for pair in pairs:
         case.check_word(MEM_COEF, pair, wait=100 if pair == pairs[0] else 0)
         case.check_word(MEM_CORR, pair)
+
+    edges = edge_pairs()
+    saturation_edges(case, edges)
+    saturation_clears(case, edges)
+    clear_sweep(case, edges)
+    case.counters()
     case.finish()
     return case
 
@@ -1592,13 +1786,20 @@
 CDC_HELD_OFFSETS = range(6, 46, 4)
 CDC_HELD_CYCLES = 160
 
+# W11 and W12 of 2 on one pair saturate its eq_pos often, so that the
+# follow-up reads of SAT_COUNT after a fabric reset find a count.
+CDC_GAIN_PAIR = 5
+CDC_GAIN = [8191, 0, 8191, 0, 0, 0, 4096, 0]
+
 
 def case_cdc_sweep():
     case = Case("cdc_sweep", 1111)
     rng = case.random
     pairs = list(range(0, 8))
     case.power_on(n=6, ctrl=0)
-    case.write_pairs({k: IDENTITY for k in pairs}, {})
+    coefficients = {k: IDENTITY for k in pairs}
+    coefficients[CDC_GAIN_PAIR] = CDC_GAIN
+    case.write_pairs(coefficients, {})
     case.idle()
 
     def make():
@@ -1645,10 +1846,11 @@
                   blocking=True)
         case.last_sample = None
 
-    # core resets, with a follow-up read where the transfer in flight has
-    # certainly ended by its edge
+    # core resets, with a follow-up read of ID or SAT_COUNT where the
+    # transfer in flight has certainly ended by its edge
     case.mark()
-    follow_ups = {1: 0, 2: 0, 3: 0}
+    targets = (FOLLOW_ID, FOLLOW_SAT_COUNT)
+    follow_ups = {(k, target): 0 for k in (1, 2, 3) for target in targets}
     for offset in CDC_CORE_OFFSETS:
         fill(case.model.cycle + 8)
         issue = case.model.cycle
@@ -1658,24 +1860,32 @@
         choices = [1 + (offset + step) % 3 for step in range(3)]
         follow_up = next((k for k in choices if case.model.follow_up_clear(
             wait, CORE_RESET_MIN_CYCLES, k)), 0)
+        target = targets[(offset // 3) % 2] if follow_up else FOLLOW_ID
         if follow_up:
-            follow_ups[follow_up] += 1
-        case.core_reset(wait, follow_up=follow_up)
+            follow_ups[follow_up, target] += 1
+        case.core_reset(wait, follow_up=follow_up, target=target)
         settle(0 if follow_up else CORE_RESET_MIN_CYCLES + 4)
     if not all(follow_ups.values()):
-        case.fail("core reset follow-up reads by K: %s" % follow_ups)
+        case.fail("core reset follow-up reads by K and target: %s"
+                  % follow_ups)
     case.notes = {"core_follow_ups": follow_ups}
 
-    # fabric resets
+    # fabric resets, which keep SAT_COUNT
     case.mark()
+    counts = set()
     for offset in CDC_FABRIC_OFFSETS:
         fill(case.model.cycle + 8)
         issue = case.model.cycle
         in_flight(True)
         fill(issue + offset)
         wait = issue + offset - case.model.cycle
-        case.fabric_reset(wait, follow_up=1 + offset % 3)
+        target = targets[(offset // 3) % 2]
+        if target == FOLLOW_SAT_COUNT:
+            counts.add(case.model.saturation_value("fabric reset"))
+        case.fabric_reset(wait, follow_up=1 + offset % 3, target=target)
         settle()
+    if len(counts - {0}) < 4:
+        case.fail("SAT_COUNT at the fabric resets: %s" % sorted(counts))
 
     # both, the core reset first
     case.mark()
@@ -1686,7 +1896,8 @@
         fill(issue + offset)
         wait = issue + offset - case.model.cycle
         case.core_reset(wait)
-        case.fabric_reset(distance - 1, follow_up=1 + number % 3)
+        case.fabric_reset(distance - 1, follow_up=1 + number % 3,
+                          target=targets[number % 2])
         settle()
         case.read(REG_CTRL, expect=0, blocking=True)
 
@@ -1712,6 +1923,50 @@
 
 
 # ----------------------------------------------------------------------------
+# sat_stop: SAT_COUNT runs into 0xFFFF and stays there
+# ----------------------------------------------------------------------------
+
+# Each round is bin -2048 and eight saturating pairs, two on each output
+# component, so every round adds 8.
+SAT_STOP_ROUNDS = 8191
+SAT_STOP_AFTER = 32
+
+
+def case_sat_stop():
+    case = Case("sat_stop", 1212)
+    edges = [e for e in edge_pairs() if e[4]][::2]
+    case.power_on(ctrl=0)
+    case.write_pairs({k: w for k, w, _, _, _ in edges}, {})
+    case.idle()
+    case.mark()
+    edge_images(case, edges)
+
+    def rounds(count):
+        for _ in range(count):
+            resend(case, edges)
+
+    # 0xFFF8, then one short of the stop, at the stop, and past it
+    rounds(SAT_STOP_ROUNDS)
+    case.counters(wait=20, sat=8 * SAT_STOP_ROUNDS)
+    resend(case, edges[:7])
+    case.blocking_read(REG_SAT_COUNT, expect=model.COUNT_MAX, wait=20)
+    rounds(1)
+    case.blocking_read(REG_SAT_COUNT, expect=model.COUNT_MAX, wait=20)
+    case.mark()
+    rounds(SAT_STOP_AFTER)
+    case.counters(wait=20, drop=0, skip=0, update=0,
+                  sat=model.COUNT_MAX)
+
+    # a write of 0xFFFF still clears
+    case.write(REG_SAT_COUNT, 0x0000FFFF, blocking=True)
+    case.blocking_read(REG_SAT_COUNT, expect=0)
+    rounds(1)
+    case.blocking_read(REG_SAT_COUNT, expect=len(edges), wait=20)
+    case.finish()
+    return case
+
+
+# ----------------------------------------------------------------------------
 # Main
 # ----------------------------------------------------------------------------
 
@@ -1728,6 +1983,7 @@
     ("convergence", case_convergence, check_convergence, 0),
     ("dropout", case_dropout, check_dropout, 0),
     ("cdc_sweep", case_cdc_sweep, None, 0),
+    ("sat_stop", case_sat_stop, None, 0),
 ]
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -54,6 +54,17 @@
     return tuple(quantize(v, 15, 16) for v in (y1[0], y1[1], neg[0], neg[1]))
 
 
+def reference_saturates(w, x_pos, x_neg):
+    """Whether any output, rounded to 15 fraction bits, leaves Q1.15."""
+    w = scaled(w, 12)
+    u1 = tuple(scaled(x_pos, 15))
+    u2 = conj(tuple(scaled(x_neg, 15)))
+    y1 = cadd(cmul((w[0], w[1]), u1), cmul((w[2], w[3]), u2))
+    y2 = cadd(cmul((w[4], w[5]), u1), cmul((w[6], w[7]), u2))
+    return any(not -32768 <= quantize(v, 15, 40) <= 32767
+               for v in (y1[0], y1[1], y2[0], -y2[1]))
+
+
 def reference_update(w, p, x_pos, x_neg, e_pos, e_neg, n):
     p11, p22, p12r, p12i = scaled(p, 15)
     p12 = (p12r, p12i)
@@ -561,6 +572,127 @@
         raise AssertionError("reset shorter than its minimum accepted")
 
 
+# ----------------------------------------------------------------------------
+# Saturation counter
+# ----------------------------------------------------------------------------
+
+SAT_W = [8191, 0, 8191, 0, 0, 0, 4096, 0]
+
+
+def saturating_model():
+    """Pairs 1 to 15 with W11 = W12 = 2, CTRL = 0 and one stored half."""
+    m = loaded_model([])
+    gain = arith.pack_coef(SAT_W)
+    for k in range(1, 16):
+        write_word(m, model.MEM_COEF, k, gain)
+    m.ahb_write(0, model.REG_CTRL, 0)
+    m.idle_wait(0)
+    negative_half(m)
+    return m
+
+
+def test_saturation_flag():
+    import gen_cases
+    for k, w, x_pos, x_neg, saturates in gen_cases.edge_pairs():
+        assert model.output_saturates(w, x_pos, x_neg) == saturates, k
+        assert reference_saturates(w, x_pos, x_neg) == saturates, k
+    generator = random.Random(77)
+    extremes = (-32768, -32767, -16384, 0, 16383, 32767)
+    seen = set()
+    for _ in range(2000):
+        w = [generator.choice((-8192, -4096, 0, 4096, 8191,
+                               generator.randint(-8192, 8191)))
+             for _ in range(8)]
+        x_pos = (generator.choice(extremes), generator.choice(extremes))
+        x_neg = (generator.choice(extremes), generator.choice(extremes))
+        got = model.output_saturates(w, x_pos, x_neg)
+        assert got == reference_saturates(w, x_pos, x_neg), (w, x_pos, x_neg)
+        seen.add(got)
+    assert seen == {False, True}
+
+
+def test_exact_limit_not_counted():
+    # W = I passes -1 - j through exactly, and Im y2 = -1 saturates eq_neg_q
+    identity = [4096, 0, 0, 0, 0, 0, 4096, 0]
+    assert not model.output_saturates(identity, (-32768, -32768), (0, 0))
+    assert not model.output_saturates(identity, (32767, 32767), (0, 0))
+    assert model.output_saturates([0, 0, 0, 0, 4096, 0, 0, 0],
+                                  (0, -32768), (0, 0))
+    assert not model.output_saturates([0, 0, 0, 0, 4096, 0, 0, 0],
+                                      (0, 32767), (0, 0))
+
+
+def test_sat_count_edge_and_stop():
+    m = saturating_model()
+    m.sample(3, 1, 20000, 0)
+    record = m.sample(3, 2, 100, 0)
+    assert m.samples[-2]["saturated"] and not record["saturated"]
+    assert m.saturated == [1, 1]
+    # a read whose window holds edge t + 12 of a counted pair is refused
+    m.sample(3, 3, -20000, 0)
+    try:
+        m.ahb_read(0, model.REG_SAT_COUNT)
+    except model.AmbiguityError:
+        pass
+    else:
+        raise AssertionError("read racing a saturation event accepted")
+    m = saturating_model()
+    m.saturated = [model.COUNT_MAX - 1] * 2
+    for k in (1, 2, 3):
+        m.sample(3, k, 20000, 0)
+    assert m.saturated == [model.COUNT_MAX] * 2
+    m.idle_wait(20)
+    assert m.ahb_read(0, model.REG_SAT_COUNT)[1] == model.COUNT_MAX
+
+
+def test_sat_clear_range():
+    m = saturating_model()
+    m.sample(3, 1, 20000, 0)
+    m.idle_wait(20)
+    # any data clears, a refused write does not
+    assert m.ahb_write(0, model.REG_SAT_COUNT, 0x1234, hsize=1) is True
+    assert m.saturated == [1, 1]
+    assert m.ahb_write(0, model.REG_SAT_COUNT, 0xFFFFFFFF) is False
+    assert m.saturated == [0, 0]
+    # pairs streamed across a non-blocking clear give a range of values
+    m.sample(20, 2, 20000, 0)
+    for k in range(3, 12):
+        m.sample(3, k, 20000, 0)
+        if k == 5:
+            m.ahb_write(0, model.REG_SAT_COUNT, 0, nonblocking=True)
+    low, high = m.saturated
+    assert 0 < low < high < 9, m.saturated
+    m.idle_wait(20)
+    error, data = m.ahb_read(0, model.REG_SAT_COUNT, nonblocking=True)
+    assert (error, data, m.read_span) == (False, low, high - low)
+    assert (m.ops[-1] >> 72) & 0xFFFF == high - low
+
+
+def test_sat_register_map():
+    m = started_model()
+    assert m.ahb_read(0, model.REG_ID)[1] == 0x49510002
+    assert m.ahb_read(0, model.REG_SAT_COUNT) == (False, 0)
+    assert m.ahb_read(0, 0x2C)[0] is True
+    assert m.ahb_write(0, 0x2C, 1) is True
+    assert m.ahb_read(0, model.REG_SAT_COUNT + 2)[0] is True
+
+
+def test_sat_follow_up():
+    m = saturating_model()
+    for k in (1, 2, 3):
+        m.sample(3, k, 20000, 0)
+    m.fabric_reset(20, model.FABRIC_RESET_MIN_HCLK, 2, model.FOLLOW_SAT_COUNT)
+    payload = m.ops[-1] & ((1 << 96) - 1)
+    assert (payload >> 20) & 1 and (payload >> 32) & 0xFFFF == 3
+    m.core_reset(0, model.CORE_RESET_MIN_CYCLES, 1, model.FOLLOW_SAT_COUNT)
+    payload = m.ops[-1] & ((1 << 96) - 1)
+    assert (payload >> 20) & 1 and (payload >> 32) & 0xFFFF == 0
+    assert m.saturated == [0, 0]
+    replayed = model.replay([op for op in m.ops]
+                            + [model.encode_op(model.OP_END, 0, 0)])
+    assert replayed.ops[:len(m.ops)] == m.ops
+
+
 if __name__ == "__main__":
     checks = [(name, item) for name, item in sorted(globals().items())
               if name.startswith("test_") and callable(item)]
