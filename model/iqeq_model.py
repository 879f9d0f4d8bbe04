# ============================================================================
# iqeq_model.py : cycle-exact reference model of the iqeq block
# ============================================================================

import sys

import iqeq_arith as arith

# ----------------------------------------------------------------------------
# Stream timing, clk edges after the capture edge t
# ----------------------------------------------------------------------------

OUTPUT_EDGE_OFFSET = 11
LATENCY_CYCLES = OUTPUT_EDGE_OFFSET + 1
WRITEBACK_EDGE_OFFSET = 30
WRITEBACK_HOLD_EDGES = 1
EVENT_EDGE_LAST = 6
NUM_ENGINES = 1
MIN_SPACING = 4

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

CORE_RESET_MIN_CYCLES = 8
FABRIC_RESET_MIN_HCLK = 5
HCLK_CYCLES = 4
RESET_MARGIN = 1

# ----------------------------------------------------------------------------
# Bus timing in clk cycles
# ----------------------------------------------------------------------------

# Bounds on what the AHB slave, the handshake and the testbench take. An
# address phase follows the issue cycle of a transfer on an idle bus, and a
# queued transfer takes its address phase at the end of the one before. The
# model accepts only stimulus whose outcome holds anywhere inside the bounds.
ADDRESS_MIN = 4
ADDRESS_MAX = 9
REGISTER_DONE_MIN = 32
REGISTER_DONE_MAX = 36
MEMORY_DONE_MAX = 60
LAND_MIN = 6
REGISTER_LAND_MAX = 20
MEMORY_LAND_MAX = 24
FABRIC_HOLD = 2 * HCLK_CYCLES
ABORT_EDGES = 6
ERROR_END = 3 * HCLK_CYCLES

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_ID = 0x00
REG_CTRL = 0x04
REG_LAMBDA = 0x08
REG_STATUS = 0x0C
REG_DROP_COUNT = 0x10
REG_SEQ_COUNT = 0x14
REG_SKIP_COUNT = 0x18
REG_UPDATE_COUNT = 0x1C
REG_MEM_ADDR = 0x20
REG_MEM_CMD = 0x24
REG_SAT_COUNT = 0x28
REG_MEM_DATA = (0x30, 0x34, 0x38, 0x3C)

ID_VALUE = 0x49510003
LAMBDA_RESET = 6
COUNT_MAX = 0xFFFF

COUNTERS = {
    REG_DROP_COUNT: "drop",
    REG_SEQ_COUNT: "seq",
    REG_SKIP_COUNT: "skip",
    REG_UPDATE_COUNT: "update",
}
COUNTER_REGISTER = {name: register for register, name in COUNTERS.items()}

REGISTERS = {REG_ID, REG_CTRL, REG_LAMBDA, REG_STATUS, REG_MEM_ADDR,
             REG_MEM_CMD, REG_SAT_COUNT} | set(COUNTERS) | set(REG_MEM_DATA)

MEM_COEF = 0
MEM_CORR = 1
MEM_PROFILE = 2
MEM_DEPTH = {MEM_COEF: 2048, MEM_CORR: 2048, MEM_PROFILE: 256}
MEM_WIDTH = {MEM_COEF: arith.COEF_BITS, MEM_CORR: arith.CORR_BITS,
             MEM_PROFILE: arith.PROFILE_BITS}
MEM_ADDR_MASK = 0x307FF

# ----------------------------------------------------------------------------
# Vector encoding
# ----------------------------------------------------------------------------

OP_SAMPLE = 0x01
OP_AHB_WRITE = 0x02
OP_AHB_READ = 0x03
OP_CORE_RESET = 0x04
OP_FABRIC_RESET = 0x05
OP_AHB_IDLE_WAIT = 0x06
OP_MARK = 0x07
OP_END = 0x0F

END_CYCLES = 200
WAIT_MAX = (1 << 24) - 1
SPAN_MAX = 0xFFFF
INFINITE = float("inf")

# Follow-up read after a reset
FOLLOW_ID = 0
FOLLOW_SAT_COUNT = 1

# Saturation events kept for a later clear of SAT_COUNT
SAT_EVENTS_KEPT = 16


class ModelError(Exception):
    pass


class AmbiguityError(ModelError):
    """Outcome depends on timing that the interface leaves open."""


class Alternatives(frozenset):
    """A memory word that holds one of several known values."""


def landed_value(old, write):
    """Word content after a pending write, which may not have landed."""
    if not write.maybe:
        return write.value
    if old is None or write.value is None:
        return None
    values = set(old) if isinstance(old, Alternatives) else {old}
    values.add(write.value)
    return values.pop() if len(values) == 1 else Alternatives(values)


def encode_op(opcode, wait, payload):
    if not 0 <= wait <= WAIT_MAX:
        raise ModelError("wait %d out of range" % wait)
    return (opcode << 120) | (wait << 96) | payload


def encode_output(record):
    word = record.line << 108
    word |= (record.index & 0xFFF) << 64
    for position, value in enumerate(record.values):
        word |= (value & 0xFFFF) << (48 - 16 * position)
    return word


def ahb_payload(addr, data, error, compare, nonblocking, hsize, either=False,
                cut=False, span=0):
    if not 0 <= span <= SPAN_MAX:
        raise ModelError("read span %d out of range" % span)
    payload = addr & 0x1FFFF
    payload |= (data & 0xFFFFFFFF) << 32
    payload |= int(error) << 64
    payload |= int(compare) << 65
    payload |= int(nonblocking) << 66
    payload |= (hsize & 7) << 67
    payload |= int(either) << 70
    payload |= int(cut) << 71
    payload |= span << 72
    return payload


def reset_payload(cycles, follow_up, target=FOLLOW_ID, data=0):
    payload = (cycles & 0xFFFF) | ((follow_up & 0xF) << 16)
    payload |= (target & 1) << 20
    payload |= (data & 0xFFFF) << 32
    return payload


def output_saturates(w, x_pos, x_neg):
    """Whether the output rounding saturates any of the four components."""
    re_y1, im_y1, re_y2, im_y2 = arith.filter_sums(w, x_pos, x_neg)
    return any(arith.overflows(value, arith.W_FRAC, arith.X_WIDTH)
               for value in (re_y1, im_y1, re_y2, -im_y2))


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

class Output:
    def __init__(self, line, index, time, values, sample):
        self.line = line
        self.index = index
        self.time = time
        self.values = values
        self.sample = sample


class PendingWrite:
    def __init__(self, epoch, low, high, value, source, closes_epoch=False,
                 writeback=False):
        self.epoch = epoch
        self.low = low
        self.high = high
        self.value = value
        self.source = source
        self.closes_epoch = closes_epoch
        self.writeback = writeback
        self.held = False
        self.cancelled = False
        self.maybe = False

    def span(self):
        return (self.epoch, self.low, self.high, self.closes_epoch)


class Window:
    def __init__(self, epoch, low, high, closes_epoch, what):
        self.epoch = epoch
        self.low = low
        self.high = high
        self.closes_epoch = closes_epoch
        self.what = what

    def span(self):
        return (self.epoch, self.low, self.high, self.closes_epoch)


class Transfer:
    def __init__(self, epoch, post, address, land, done, write, addr,
                 either, cut):
        self.epoch = epoch
        self.post = post
        self.address = address
        self.land = land
        self.done = done
        self.write = write
        self.addr = addr
        self.either = either
        self.cut = cut
        self.memory_write = None
        self.met_core_reset = False


class CoreReset:
    def __init__(self, epoch, first_low, first_high):
        self.epoch = epoch
        self.first_low = first_low
        self.first_high = first_high

    @property
    def first_edge(self):
        return self.first_low + 2

    @property
    def settled_edge(self):
        return self.first_high + 2


class FabricReset:
    def __init__(self, epoch, fall, release):
        self.epoch = epoch
        self.fall = fall
        self.release = release


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class IqeqModel:
    def __init__(self, num_engines=NUM_ENGINES, update=arith.update,
                 writeback_offset=WRITEBACK_EDGE_OFFSET):
        if num_engines not in (1, 2):
            raise ModelError("NUM_ENGINES must be 1 or 2")
        self.num_engines = num_engines
        self.update_function = update
        self.writeback_offset = writeback_offset

        # stimulus
        self.ops = []
        self.read_span = 0
        self.outputs = []
        self.samples = []
        self.cycle = 0
        self.ended = False

        # cycle estimate for the testbench run
        self.estimate = 0
        self.estimate_bus = 0

        # timeline epochs: lower-bound times plus the slack of each boundary
        self.epoch = 0
        self.slack_finite = [0]
        self.slack_infinite = [0]

        # memories, None where never written since power-on
        self.memory = {
            MEM_COEF: [None] * 2048,
            MEM_CORR: [None] * 2048,
            MEM_PROFILE: [None] * 256,
        }
        self.pending = {}
        self.buffer = [[None] * 8 for _ in range(256)]
        self.assembly = [None] * 8

        # pipeline and bus
        self.pending_outputs = []
        self.windows = {}
        self.touches = {}
        self.transfers = []
        self.core_resets = []
        self.fabric_resets = []
        self.core_started = False
        self.fabric_started = False

        self.clear_core_state()

    # ------------------------------------------------------------------------
    # Core reset state
    # ------------------------------------------------------------------------

    def clear_core_state(self):
        self.flag = 0
        self.clean = 0
        self.expected = None
        self.parity = 0
        self.toggle = 0
        self.update_copy = 0
        self.max_positive = None
        self.last_positive = None
        self.n_shadow = LAMBDA_RESET
        self.last_accept = None
        self.ctrl = 0
        self.ctrl_landed = 0
        self.ctrl_writes = []
        self.n = LAMBDA_RESET
        self.counts = {name: 0 for name in COUNTERS.values()}
        self.saturated = [0, 0]
        self.sat_events = []
        self.sat_clear = None
        self.mem_addr = 0
        self.mem_data = 0
        self.mem_unknown = set()
        self.mem_range = {}

    # ------------------------------------------------------------------------
    # Timeline
    # ------------------------------------------------------------------------

    def new_epoch(self, slack):
        self.epoch += 1
        if slack == INFINITE:
            self.slack_finite.append(self.slack_finite[-1])
            self.slack_infinite.append(self.slack_infinite[-1] + 1)
        else:
            self.slack_finite.append(self.slack_finite[-1] + slack)
            self.slack_infinite.append(self.slack_infinite[-1])

    def slack(self, first, second):
        if self.slack_infinite[second] != self.slack_infinite[first]:
            return INFINITE
        return self.slack_finite[second] - self.slack_finite[first]

    def difference(self, early, late):
        """Range of the true (late - early) for two (epoch, time) points."""
        base = late[1] - early[1]
        if early[0] == late[0]:
            return base, base
        if early[0] < late[0]:
            return base, base + self.slack(early[0], late[0])
        return base - self.slack(late[0], early[0]), base

    def certain(self, early, late, amount):
        """True or False when (late - early) >= amount is decided, else None."""
        low, high = self.difference(early, late)
        if low >= amount:
            return True
        if high < amount:
            return False
        return None

    def at_least(self, early, late, amount, what):
        result = self.certain(early, late, amount)
        if result is None:
            low, high = self.difference(early, late)
            raise AmbiguityError("%s: timing not fixed (%s .. %s against %d)"
                                 % (what, low, high, amount))
        return result

    def overlaps(self, first, second):
        """Whether two spans (epoch, low, high, closes) may overlap.

        A closing span runs to the end of its epoch.
        """
        for early, late in ((first, second), (second, first)):
            if early[3]:
                if late[0] > early[0]:
                    return False
                continue
            low, _ = self.difference((early[0], early[2]), (late[0], late[1]))
            if low > 0:
                return False
        return True

    def now(self, time):
        return (self.epoch, time)

    # ------------------------------------------------------------------------
    # Resource bookkeeping
    # ------------------------------------------------------------------------

    def touch(self, resource, low, high, what):
        item = (self.epoch, low, high, False)
        for window in self.windows.get(resource, []):
            if self.overlaps(window.span(), item):
                raise AmbiguityError("%s meets %s on %s"
                                     % (what, window.what, resource))
        touches = self.touches.setdefault(resource, [])
        touches.append(item)
        if len(touches) > 64:
            del touches[:32]

    def add_window(self, resource, low, high, closes_epoch, what):
        item = (self.epoch, low, high, closes_epoch)
        for other in self.touches.get(resource, []):
            if self.overlaps(other, item):
                raise AmbiguityError("%s meets a stream access on %s"
                                     % (what, resource))
        windows = self.windows.setdefault(resource, [])
        windows.append(Window(self.epoch, low, high, closes_epoch, what))
        if len(windows) > 64:
            del windows[:32]

    # ------------------------------------------------------------------------
    # Memory words with pending writes
    # ------------------------------------------------------------------------

    def write_visible(self, write, time, what):
        if write.closes_epoch and time[0] > write.epoch:
            return True
        if not write.closes_epoch and self.at_least(
                (write.epoch, write.high), time, 1, what):
            return True
        if not self.at_least((write.epoch, write.low), time, 1, what):
            return False
        raise AmbiguityError("%s: pending %s may land either side"
                             % (what, write.source))

    def read_memory(self, memory, address, time, what, exact=True):
        """Word as read at a time. The stream and the engines need one
        value, so a word with alternatives reads as unknown there."""
        value = self.memory[memory][address]
        for write in self.pending.get((memory, address), []):
            if self.write_visible(write, time, what):
                value = landed_value(value, write)
        if exact and isinstance(value, Alternatives):
            return None
        return value

    def add_pending(self, memory, address, low, high, value, source,
                    closes_epoch=False, writeback=False):
        key = (memory, address)
        write = PendingWrite(self.epoch, low, high, value, source,
                             closes_epoch, writeback)
        span = write.span()
        for other in self.pending.get(key, []):
            if self.overlaps(other.span(), span):
                raise AmbiguityError("%s and %s on word %d of memory %d meet"
                                     % (source, other.source, address, memory))
        for window in self.windows.get(("mem", key), []):
            if self.overlaps(window.span(), span):
                raise AmbiguityError("%s meets %s on word %d of memory %d"
                                     % (source, window.what, address, memory))
        writes = self.pending.setdefault(key, [])
        writes.append(write)
        writes.sort(key=lambda item: (item.epoch, item.low))
        return write

    def retire(self, time):
        """Commit writes, outputs and transfers that are certainly past."""
        for key in list(self.pending):
            keep = []
            for write in self.pending[key]:
                if write.closes_epoch:
                    past = time[0] > write.epoch
                else:
                    past = self.difference((write.epoch, write.high),
                                           time)[0] >= 2
                if past and not keep:
                    self.memory[key[0]][key[1]] = landed_value(
                        self.memory[key[0]][key[1]], write)
                else:
                    keep.append(write)
            if keep:
                self.pending[key] = keep
            else:
                del self.pending[key]
        keep = []
        for write in self.ctrl_writes:
            if write.closes_epoch:
                past = time[0] > write.epoch
            else:
                past = self.difference((write.epoch, write.high), time)[0] >= 2
            if past and not keep:
                self.ctrl_landed = write.value
            else:
                keep.append(write)
        self.ctrl_writes = keep
        while self.pending_outputs:
            record = self.pending_outputs[0]
            low, _ = self.difference(record.time, time)
            if low < 1:
                break
            self.finalize(self.pending_outputs.pop(0))
        self.transfers = [transfer for transfer in self.transfers
                          if self.difference((transfer.epoch,
                                              transfer.done[1]),
                                             time)[0] < 1]

    def finalize(self, record):
        if record.values is None:
            raise ModelError("output of bin %d (stimulus line %d) is unknown"
                             % (record.index, record.line))
        self.outputs.append(record)

    # ------------------------------------------------------------------------
    # Operations
    # ------------------------------------------------------------------------

    def add_op(self, opcode, wait, payload):
        if self.ended:
            raise ModelError("operation after END")
        self.ops.append(encode_op(opcode, wait, payload))
        return len(self.ops) - 1

    def start(self, wait):
        if wait < 0:
            raise ModelError("negative wait")
        self.estimate += wait + 1
        return self.cycle + wait

    def require_started(self, what):
        if not (self.core_started and self.fabric_started):
            raise ModelError("%s before the first core and fabric reset"
                             % what)

    # ------------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------------

    def sample(self, wait, index, i, q):
        if not -2048 <= index <= 2047:
            raise ModelError("bin %d out of range" % index)
        for value in (i, q):
            if not -32768 <= value <= 32767:
                raise ModelError("sample value %d out of range" % value)
        payload = (index & 0xFFF) | ((i & 0xFFFF) << 12) | ((q & 0xFFFF) << 28)
        s = self.start(wait)
        line = self.add_op(OP_SAMPLE, wait, payload)
        capture = s + 1
        self.cycle = s + 1
        self.require_started("sample")
        now = self.now(capture)
        self.retire(now)
        record = {"line": line, "index": index, "x": (i, q),
                  "capture": capture, "epoch": self.epoch,
                  "accepted": False, "dropped": False}
        self.samples.append(record)

        if self.in_core_reset(now):
            record["ignored"] = True
            return record

        accept = capture + 1
        if self.last_accept is not None and not self.at_least(
                self.last_accept, now, MIN_SPACING, "sample spacing"):
            record["dropped"] = True
            self.count("drop", 1, accept, capture + EVENT_EDGE_LAST)
            if index >= 0:
                self.check_dropped_read(accept)
            if self.clean:
                self.clean = 0
                self.flag = 0
            self.touch(("reg", REG_STATUS), accept, accept, "spacing drop")
            return record

        record["accepted"] = True
        self.last_accept = now
        if index < 0:
            self.accept_negative(index, i, q, capture, accept)
        else:
            self.accept_positive(record, index, i, q, capture, accept, line)
        return record

    def in_core_reset(self, now):
        """A sample whose capture or accept edge is a reset edge is ignored."""
        for reset in self.core_resets[-4:]:
            after = self.at_least((reset.epoch, reset.first_low + 1), now, 0,
                                  "sample against core reset")
            if not after:
                continue
            before = self.at_least(now, (reset.epoch, reset.first_high + 1),
                                   0, "sample against core reset")
            if before:
                return True
        return False

    def accept_negative(self, index, i, q, capture, accept):
        position = index + 2048
        self.assembly[position & 7] = (i, q)
        if position & 7 == 7:
            self.buffer[position >> 3] = list(self.assembly)

        if index == -2048:
            self.parity ^= 1
            self.toggle = self.parity
            if self.parity:
                self.update_copy = self.update_en_at(self.now(accept))
                self.touch(("reg", REG_CTRL), accept, accept,
                           "UPDATE_EN copy")
            self.flag = 0
            self.clean = 1
            self.expected = -2047
            self.n_shadow = self.n
            self.max_positive = None
            self.last_positive = None
            self.touch(("reg", REG_LAMBDA), accept, accept, "bin -2048")
        elif self.clean and index == self.expected:
            self.expected += 1
            if index == -1:
                self.flag = 1
        else:
            self.clean = 0
            self.flag = 0
            self.count("seq", 1, accept, capture + EVENT_EDGE_LAST)
        self.touch(("reg", REG_STATUS), accept, accept, "negative bin")

    def update_en_at(self, time):
        """UPDATE_EN as the stream sees it, with CTRL writes still landing.

        A write issued before a sample may land after its accept edge, so
        the register value of the bus side is not the one that counts.
        """
        value = self.ctrl_landed
        for write in self.ctrl_writes:
            if self.write_visible(write, time, "UPDATE_EN copy"):
                value = write.value
        return value

    def read_code(self, profile_index, edge):
        word = self.read_memory(MEM_PROFILE, profile_index >> 4,
                                self.now(edge), "profile read")
        self.touch(("mem", (MEM_PROFILE, profile_index >> 4)), edge, edge,
                   "profile read")
        if word is None:
            return None
        return arith.profile_code(word, profile_index)

    def order_holds(self, k):
        """Positive index order against the symbol's earlier positive bins.

        The rules compare with every positive index accepted before in the
        symbol. A stimulus in which the last accepted index would give
        another answer is refused, so the vectors hold under either wording.
        """
        above_all = self.max_positive is None or k > self.max_positive
        above_last = self.last_positive is None or k > self.last_positive
        if above_all != above_last:
            raise AmbiguityError("bin %d: order against the highest and the"
                                 " last positive bin differ" % k)
        return above_all

    def accept_positive(self, record, k, i, q, capture, accept, line):
        now = self.now(accept)
        self.hold_writebacks(accept)

        order_ok = self.order_holds(k)
        if order_ok:
            self.max_positive = k
        self.last_positive = k
        toggle = self.toggle
        self.toggle ^= 1
        engine_ok = self.num_engines == 2 or toggle == 0
        flag = self.flag

        # stream reads at the accept edge
        coef_word = self.read_memory(MEM_COEF, k, now, "coefficient read")
        self.touch(("mem", (MEM_COEF, k)), accept, accept, "coefficient read")
        image = (2048 - k) % 2048
        x_neg = self.buffer[image >> 3][image & 7]
        code_pos = self.read_code(k + 2048, accept)
        code_neg = self.read_code(image, accept + 1)

        values = None
        errors = None
        saturated = None
        if coef_word is not None and x_neg is not None:
            w = arith.unpack_coef(coef_word)
            values = arith.filter_pair(w, (i, q), x_neg)
            saturated = output_saturates(w, (i, q), x_neg)
            if code_pos is not None and code_neg is not None:
                slice_pos = arith.slice_bin(code_pos, values[0], values[1])
                slice_neg = arith.slice_bin(code_neg, values[2], values[3])
                errors = (slice_pos[2:], slice_neg[2:])
                record["decisions"] = (slice_pos[:2], slice_neg[:2])

        # dispatch terms, the UPDATE_EN copy taken at the accept edge
        if code_pos is None or code_neg is None:
            known = [c for c in (code_pos, code_neg) if c is not None]
            qam = False if any(not arith.is_qam(c) for c in known) else None
        else:
            qam = arith.is_qam(code_pos) and arith.is_qam(code_neg)
        update_en = self.update_copy
        qualified = bool(order_ok and update_en and engine_ok)
        if qam is None:
            dispatch = None if qualified and flag else False
            skip = None if qualified and not flag else False
        else:
            dispatch = bool(qam and qualified and flag)
            skip = bool(qam and qualified and not flag)

        last = capture + EVENT_EDGE_LAST
        if not order_ok:
            self.count("seq", 1, accept, last)
        if skip is not False:
            self.count("skip", None if skip is None else 1, accept, last)
        if dispatch is not False:
            self.count("update", None if dispatch is None else 1, accept,
                       last)

        record["pair"] = k
        record["image"] = x_neg
        record["codes"] = (code_pos, code_neg)
        record["outputs"] = values
        record["saturated"] = saturated
        record["errors"] = errors
        record["dispatched"] = dispatch
        record["skipped"] = skip
        record["toggle"] = toggle
        record["copy"] = update_en
        record["flag"] = flag
        record["order"] = order_ok

        if dispatch is not False:
            self.dispatch(record, k, i, q, x_neg, coef_word, errors,
                          capture, accept, dispatch)

        if saturated is not False:
            self.count_saturation(None if saturated is None else 1,
                                  capture + LATENCY_CYCLES)

        output = Output(line, k, self.now(capture + OUTPUT_EDGE_OFFSET),
                        values, record)
        self.pending_outputs.append(output)

    def dispatch(self, record, k, i, q, x_neg, coef_word, errors, capture,
                 accept, dispatch):
        corr_word = self.read_memory(MEM_CORR, k, self.now(accept),
                                     "correlation read")
        self.touch(("mem", (MEM_CORR, k)), accept, accept, "correlation read")
        new_coef = None
        new_corr = None
        if (dispatch and coef_word is not None and corr_word is not None
                and x_neg is not None and errors is not None):
            trace = {}
            w_new, p_new = self.update_function(
                arith.unpack_coef(coef_word), arith.unpack_corr(corr_word),
                (i, q), x_neg, errors[0], errors[1], self.n_shadow, trace)
            new_coef = arith.pack_coef(w_new)
            new_corr = arith.pack_corr(p_new)
            record["update"] = {
                "w": arith.unpack_coef(coef_word),
                "p": arith.unpack_corr(corr_word),
                "w_new": w_new,
                "p_new": p_new,
                "n": self.n_shadow,
                "trace": trace,
            }
        edge = capture + self.writeback_offset
        source = "write-back of pair %d" % k
        coef_write = self.add_pending(MEM_COEF, k, edge, edge, new_coef,
                                      source, writeback=True)
        corr_write = self.add_pending(MEM_CORR, k, edge, edge, new_corr,
                                      source, writeback=True)
        record["writeback"] = (coef_write, corr_write)

    def writebacks(self):
        for writes in self.pending.values():
            for write in writes:
                if write.writeback and not write.cancelled:
                    yield write

    def hold_writebacks(self, edge):
        """A stream read on the write-back edge holds the write one edge."""
        now = self.now(edge)
        for write in self.writebacks():
            if write.held:
                continue
            if write.epoch == self.epoch:
                if write.low == write.high == edge:
                    write.low += WRITEBACK_HOLD_EDGES
                    write.high += WRITEBACK_HOLD_EDGES
                    write.held = True
                continue
            low, high = self.difference((write.epoch, write.low), now)
            if low <= write.high - write.low and high >= 0:
                raise AmbiguityError("stream read may meet the %s"
                                     % write.source)

    def check_dropped_read(self, edge):
        """A dropped positive bin on a write-back edge is kept out."""
        now = self.now(edge)
        for write in self.writebacks():
            low, high = self.difference((write.epoch, write.low), now)
            if low <= write.high - write.low and high >= 0:
                raise AmbiguityError("positive bin dropped on the edge of"
                                     " the %s" % write.source)

    # ------------------------------------------------------------------------
    # Counters
    # ------------------------------------------------------------------------

    def count(self, name, amount, low, high):
        value = self.counts[name]
        if value is not None:
            value = None if amount is None else min(COUNT_MAX, value + amount)
        self.counts[name] = value
        self.touch(("reg", COUNTER_REGISTER[name]), low, high,
                   "%s count" % name)

    # ------------------------------------------------------------------------
    # Saturation counter
    # ------------------------------------------------------------------------

    # SAT_COUNT is kept as a range of values. The edge of each event is
    # exact, but a clearing write lands anywhere in its window, so events
    # inside that window may fall on either side of the clear.

    def clear_side(self, edge):
        """'before', 'after' or 'either' against the last clear.

        An event in the cycle in which the clear takes effect counts after it.
        """
        if self.sat_clear is None:
            return "after"
        epoch, low, high, closes = self.sat_clear
        if closes:
            if edge[0] > epoch:
                return "after"
        elif self.certain((epoch, high), edge, 0):
            return "after"
        if self.certain(edge, (epoch, low), 1):
            return "before"
        return "either"

    def add_saturation(self, count, amount, side):
        if count is None or amount is None:
            return None
        low, high = count
        if side == "after":
            low += amount
        if side != "before":
            high += amount
        return [min(COUNT_MAX, low), min(COUNT_MAX, high)]

    def count_saturation(self, amount, edge):
        self.touch(("reg", REG_SAT_COUNT), edge, edge, "saturation count")
        event = (self.epoch, edge)
        self.sat_events.append((event, amount))
        del self.sat_events[:-SAT_EVENTS_KEPT]
        self.saturated = self.add_saturation(self.saturated, amount,
                                             self.clear_side(event))

    def clear_saturation(self, transfer, blocking):
        low, high = transfer.land
        if blocking:
            high = low
        self.sat_clear = (self.epoch, low, high, blocking)
        count = [0, 0]
        for event, amount in self.sat_events:
            count = self.add_saturation(count, amount,
                                        self.clear_side(event))
        self.saturated = count

    def saturation_value(self, what):
        if self.saturated is None or \
                self.saturated[0] != self.saturated[1]:
            raise ModelError("%s: SAT_COUNT not known exactly" % what)
        return self.saturated[0]

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset(self, wait, cycles, follow_up=0, target=FOLLOW_ID):
        if not CORE_RESET_MIN_CYCLES <= cycles <= 0xFFFF:
            raise ModelError("core reset length %d out of range" % cycles)
        self.check_follow_up(follow_up, target)
        s = self.start(wait)
        self.add_op(OP_CORE_RESET, wait,
                    reset_payload(cycles, follow_up, target))
        self.cycle = s + 1
        reset = CoreReset(self.epoch, s + 1, s + cycles + 1)
        first_edge = self.now(reset.first_edge)
        if self.core_started:
            self.retire(self.now(s + 1))
        self.core_started = True
        for other in self.core_resets[-4:]:
            self.at_least((other.epoch, other.first_high + 2),
                          self.now(reset.first_low), 0,
                          "overlapping core resets")

        # transfers that may still be in flight
        unknown_lanes = set()
        settled = self.now(reset.settled_edge)
        for transfer in self.transfers:
            if self.certain((transfer.epoch, transfer.done[1]), first_edge,
                            0):
                continue
            if not transfer.either:
                raise AmbiguityError("AHB transfer of 0x%02X may be in flight"
                                     " at a core reset" % transfer.addr)
            transfer.done = (transfer.done[0],
                             self.end_at_core_reset(transfer, reset))
            if self.certain((transfer.epoch, transfer.address[1]), settled,
                            RESET_MARGIN):
                self.cut_by_core_reset(transfer, first_edge)
            else:
                unknown_lanes |= self.unknown_effect(transfer)

        # pairs and updates from before the reset
        keep = []
        for record in self.pending_outputs:
            if self.at_least(first_edge, record.time, 0, "output kill"):
                record.sample["killed"] = True
            else:
                keep.append(record)
        self.pending_outputs = keep
        for write in list(self.writebacks()):
            if self.at_least(first_edge, (write.epoch, write.high), 0,
                             "write-back against core reset"):
                if not self.at_least(first_edge, (write.epoch, write.low), 0,
                                     "write-back against core reset"):
                    raise AmbiguityError("%s may land on either side of the"
                                         " reset" % write.source)
                write.cancelled = True
                write.source += " (cancelled)"
        for key in list(self.pending):
            self.pending[key] = [write for write in self.pending[key]
                                 if not write.cancelled]
            if not self.pending[key]:
                del self.pending[key]

        self.core_resets.append(reset)
        self.clear_core_state()
        self.mem_unknown |= unknown_lanes
        self.estimate += 2
        if follow_up:
            self.follow_up_read(OP_CORE_RESET, follow_up,
                                reset.first_high - 1, target=target)
        return reset

    def fabric_reset(self, wait, hclk_cycles, follow_up=0,
                     target=FOLLOW_ID):
        if not FABRIC_RESET_MIN_HCLK <= hclk_cycles <= 0xFFFF:
            raise ModelError("fabric reset length %d out of range"
                             % hclk_cycles)
        self.check_follow_up(follow_up, target)
        data = 0
        if target == FOLLOW_SAT_COUNT:
            data = self.saturation_value("follow-up read of SAT_COUNT")
        s = self.start(wait)
        self.add_op(OP_FABRIC_RESET, wait,
                    reset_payload(hclk_cycles, follow_up, target, data))
        self.cycle = s + 1
        # hresetn falls right after the first hclk edge after the op cycle
        fall = (s + 1, s + HCLK_CYCLES)
        length = hclk_cycles * HCLK_CYCLES
        release = (fall[0] + length, fall[1] + length)
        reset = FabricReset(self.epoch, fall, release)
        if self.fabric_started:
            self.retire(self.now(s + 1))
        self.fabric_started = True

        # a transfer in progress is dropped, a queued one must have started
        open_transfers = [transfer for transfer in self.transfers
                          if not self.certain((transfer.epoch,
                                               transfer.done[1]),
                                              self.now(fall[0]), 0)]
        if len(open_transfers) > 1:
            raise AmbiguityError("more than one AHB transfer open at a fabric"
                                 " reset")
        for transfer in open_transfers:
            if not transfer.cut:
                raise AmbiguityError("AHB transfer of 0x%02X may be in"
                                     " progress at a fabric reset"
                                     % transfer.addr)
            if not self.at_least((transfer.epoch, transfer.post + HCLK_CYCLES),
                                 self.now(s), 0, "transfer before fabric"
                                 " reset"):
                raise AmbiguityError("AHB transfer of 0x%02X may still be"
                                     " queued at a fabric reset"
                                     % transfer.addr)
            if not transfer.met_core_reset:
                self.mem_unknown |= self.unknown_effect(transfer)
        self.transfers = []
        self.fabric_resets.append(reset)
        self.estimate += 2
        if follow_up:
            self.follow_up_read(OP_FABRIC_RESET, follow_up, release[0],
                                release[1], target)
        return reset

    def cut_by_core_reset(self, transfer, first_edge):
        """A transfer that a core reset meets before it is served.

        It ran in the core before the first reset edge or never runs, so
        its register effect is gone. Only a memory write may remain.
        """
        transfer.met_core_reset = True
        write = transfer.memory_write
        if write is None:
            return
        if self.certain((write.epoch, write.high), first_edge, 1):
            return
        if self.certain(first_edge, (write.epoch, write.low), 0):
            write.cancelled = True
            write.source += " (cancelled)"
            return
        write.maybe = True
        write.source += " (old or new)"
        if write.epoch == first_edge[0]:
            write.high = min(write.high, first_edge[1] - 1)

    @staticmethod
    def check_follow_up(follow_up, target):
        if not 0 <= follow_up <= 3:
            raise ModelError("follow-up read K = %d out of range" % follow_up)
        if target not in (FOLLOW_ID, FOLLOW_SAT_COUNT):
            raise ModelError("follow-up target %r unknown" % target)
        if target != FOLLOW_ID and not follow_up:
            raise ModelError("follow-up target given without a follow-up")

    def unknown_effect(self, transfer):
        """MEM_DATA lanes that a cut or either-way write may have set."""
        if not transfer.write:
            return set()
        if transfer.addr in REG_MEM_DATA:
            return {REG_MEM_DATA.index(transfer.addr)}
        if transfer.addr in (REG_ID, REG_STATUS):
            return set()
        raise AmbiguityError("write of 0x%02X may or may not take effect"
                             % transfer.addr)

    def end_at_core_reset(self, transfer, reset):
        """Latest end of a transfer that a core reset meets.

        One whose address phase precedes the first reset edge ends by the
        sixth hclk edge after it. One whose address phase falls inside the
        reset ends with its ERROR three hclk edges later.
        """
        if transfer.epoch != reset.epoch:
            return transfer.done[1]
        first = reset.first_edge
        abort = first + ABORT_EDGES * HCLK_CYCLES
        low, high = transfer.address
        if high < first:
            return min(transfer.done[1], abort)
        if low >= first + RESET_MARGIN and \
                high <= reset.settled_edge - RESET_MARGIN:
            return high + ERROR_END
        if low >= first + RESET_MARGIN:
            return transfer.done[1]
        return max(min(transfer.done[1], abort), high + ERROR_END)

    @staticmethod
    def follow_up_address(follow_up, release_low, release_high):
        return (release_low + HCLK_CYCLES * (follow_up - 1) + 1,
                release_high + HCLK_CYCLES * follow_up)

    def bus_free_by(self, edge, reset=None):
        """Every queued transfer has certainly ended by the given edge."""
        for transfer in self.transfers:
            done = transfer.done[1]
            if reset is not None and not self.certain(
                    (transfer.epoch, done), self.now(reset.first_edge), 0):
                done = self.end_at_core_reset(transfer, reset)
            if not self.certain((transfer.epoch, done), self.now(edge), 0):
                return False
        return True

    def follow_up_clear(self, wait, cycles, follow_up):
        """Whether a core reset issued now can carry the K-th edge read."""
        s = self.cycle + wait
        reset = CoreReset(self.epoch, s + 1, s + cycles + 1)
        address = self.follow_up_address(follow_up, reset.first_high - 1,
                                         reset.first_high - 1)
        if not self.bus_free_by(address[0], reset):
            return False
        for fabric in self.fabric_resets[-2:]:
            if not self.certain((fabric.epoch, fabric.release[1]
                                 + 3 * HCLK_CYCLES), self.now(address[0]), 0):
                return False
        return True

    def follow_up_read(self, kind, follow_up, release_low,
                       release_high=None, target=FOLLOW_ID):
        """Read of ID or SAT_COUNT at the K-th hclk edge after the reset
        input rises.

        The testbench holds the read for that edge and fails when the bus is
        still busy there, so every earlier transfer must have ended.
        """
        if release_high is None:
            release_high = release_low
        address = self.follow_up_address(follow_up, release_low, release_high)
        if target == FOLLOW_SAT_COUNT:
            self.add_window(("reg", REG_SAT_COUNT), address[0] + LAND_MIN,
                            address[0] + LAND_MIN, True,
                            "follow-up read of SAT_COUNT")
        if kind == OP_CORE_RESET:
            if not self.bus_free_by(address[0]):
                raise AmbiguityError("bus may be busy at the follow-up read"
                                     " K = %d" % follow_up)
            for fabric in self.fabric_resets[-2:]:
                if not self.certain((fabric.epoch, fabric.release[1]
                                     + 3 * HCLK_CYCLES),
                                    self.now(address[0]), 0):
                    raise AmbiguityError("follow-up read K = %d meets a"
                                         " fabric reset" % follow_up)
        outcome = self.reset_outcome(address, self.now(address[1]
                                                       + REGISTER_DONE_MAX))
        if kind == OP_FABRIC_RESET or follow_up >= 2:
            if outcome != "clear":
                raise AmbiguityError("follow-up read K = %d meets a core"
                                     " reset" % follow_up)
        elif outcome == "error":
            raise ModelError("follow-up read K = 1 inside the core reset")
        self.estimate = (max(self.estimate, self.estimate_bus)
                         + HCLK_CYCLES * follow_up + REGISTER_DONE_MAX + 8)
        self.bus_drained()
        self.cycle = address[0] + REGISTER_DONE_MIN
        self.new_epoch(INFINITE)

    # ------------------------------------------------------------------------
    # Bus
    # ------------------------------------------------------------------------

    def reset_outcome(self, address, done):
        """'clear', 'error' or 'either' against the recent core resets.

        A transfer whose address phase ends while the core is in reset gets
        ERROR and has no effect. One that ends before the reset, or whose
        address phase follows the end of the reset, is served normally.
        """
        result = "clear"
        for reset in self.core_resets[-4:]:
            first = (reset.epoch, reset.first_edge)
            settled = (reset.epoch, reset.settled_edge)
            if self.certain(settled, self.now(address[0]), RESET_MARGIN):
                continue
            if self.certain(done, first, 0):
                continue
            inside = (self.certain(first, self.now(address[0]), RESET_MARGIN)
                      and self.certain(self.now(address[1]), settled,
                                       RESET_MARGIN))
            if inside:
                if result == "clear":
                    result = "error"
                continue
            result = "either"
        return result

    def fabric_delay(self, low, high):
        """A transfer waits for the end of a fabric reset.

        The master issues nothing while hresetn is low, and the slave holds
        an address phase taken in its reset tail for two more hclk edges.
        """
        extra = 0
        for reset in self.fabric_resets[-2:]:
            served = (reset.epoch, reset.release[1] + 3 * HCLK_CYCLES)
            if self.certain(served, self.now(low), 0):
                continue
            if reset.epoch != self.epoch:
                raise AmbiguityError("AHB transfer may start in an earlier"
                                     " fabric reset")
            low = max(low, reset.release[0] + HCLK_CYCLES)
            high = max(high, reset.release[1] + 2 * HCLK_CYCLES)
            extra = FABRIC_HOLD
        return low, high, extra

    def schedule(self, s, memory, blocking):
        """Address phase, core access and end of a transfer."""
        address_low = s + ADDRESS_MIN
        address_high = s + ADDRESS_MAX
        for transfer in self.transfers:
            if transfer.epoch != self.epoch:
                continue
            address_low = max(address_low, transfer.done[0])
            address_high = max(address_high, transfer.done[1])
        address_low, address_high, extra = self.fabric_delay(address_low,
                                                             address_high)
        done_max = MEMORY_DONE_MAX if memory else REGISTER_DONE_MAX
        land_max = MEMORY_LAND_MAX if memory else REGISTER_LAND_MAX
        address = (address_low, address_high)
        land = (address_low + LAND_MIN, address_high + land_max + extra)
        done = (address_low + REGISTER_DONE_MIN,
                address_high + done_max + extra)
        if blocking:
            land = (land[0], INFINITE)
            done = (done[0], INFINITE)
        return address, land, done

    def bus_op(self, wait, addr, write, nonblocking, either, cut):
        s = self.start(wait)
        self.require_started("AHB transfer")
        self.retire(self.now(s))
        memory = write and addr == REG_MEM_CMD
        address, land, done = self.schedule(s, memory, not nonblocking)
        if nonblocking:
            outcome = self.reset_outcome(address, self.now(done[1]))
        else:
            outcome = self.reset_outcome(address, self.now(INFINITE))
        if outcome == "either" and not either:
            raise AmbiguityError("AHB transfer of 0x%02X meets a core reset"
                                 % addr)
        if cut and not nonblocking:
            raise ModelError("a transfer that a fabric reset may cut must be"
                             " non-blocking")
        if outcome == "error":
            # refused at once by the fabric side, so it can end well before
            # a transfer that reaches the core
            done = (address[0] + ERROR_END, done[1])
        transfer = Transfer(self.epoch, s, address, land, done, write, addr,
                            either, cut)
        return s, transfer, outcome

    def bus_finish(self, s, transfer, nonblocking, memory):
        bus_time = 4 * (10 if memory else 9)
        if nonblocking:
            self.transfers.append(transfer)
            self.cycle = s + 1
            self.estimate_bus = (max(self.estimate_bus, self.estimate + 6)
                                 + bus_time)
        else:
            self.estimate = (max(self.estimate + 6, self.estimate_bus)
                             + bus_time + 2)
            self.estimate_bus = self.estimate
            self.bus_drained()
            self.cycle = transfer.done[0]
            self.new_epoch(INFINITE)

    def register_window(self, resource, transfer, blocking, what):
        if blocking:
            self.add_window(resource, transfer.land[0], transfer.land[0],
                            True, what)
        else:
            self.add_window(resource, transfer.land[0], transfer.land[1],
                            False, what)

    @staticmethod
    def valid_access(addr, hsize):
        return hsize == 2 and addr & 3 == 0 and addr in REGISTERS

    def ahb_write(self, wait, addr, data, hsize=2, nonblocking=False,
                  either=False, cut=False):
        s, transfer, outcome = self.bus_op(wait, addr, True, nonblocking,
                                           either, cut)
        memory = addr == REG_MEM_CMD
        if outcome == "error" or not self.valid_access(addr, hsize):
            error = True
        elif outcome == "either":
            error = False
            self.mem_unknown |= self.unknown_effect(transfer)
        else:
            error = self.apply_write(transfer, not nonblocking, addr, data)
        self.add_op(OP_AHB_WRITE, wait,
                    ahb_payload(addr, data, error, False, nonblocking, hsize,
                                either, cut))
        self.bus_finish(s, transfer, nonblocking, memory)
        return "either" if either and outcome != "clear" else error

    def ahb_read(self, wait, addr, hsize=2, nonblocking=False, compare=True,
                 either=False, cut=False):
        s, transfer, outcome = self.bus_op(wait, addr, False, nonblocking,
                                           either, cut)
        data = 0
        span = 0
        error = outcome == "error" or not self.valid_access(addr, hsize)
        if not error:
            data = self.apply_read(transfer, not nonblocking, addr)
            if isinstance(data, tuple):
                data, span = data[0], data[1] - data[0]
            if outcome == "either" and addr != REG_ID:
                data = None
            if data is None:
                if compare:
                    raise ModelError("read of 0x%02X returns an unknown value"
                                     % addr)
                data = 0
        compare = compare and not error
        self.read_span = span if compare else 0
        self.add_op(OP_AHB_READ, wait,
                    ahb_payload(addr, data, error, compare, nonblocking,
                                hsize, either, cut, self.read_span))
        self.bus_finish(s, transfer, nonblocking, False)
        return ("either" if either and outcome != "clear" else error), data

    def apply_write(self, transfer, blocking, addr, data):
        what = "AHB write of 0x%02X" % addr
        if addr in (REG_ID, REG_STATUS):
            return False
        if addr == REG_CTRL:
            self.register_window(("reg", REG_CTRL), transfer, blocking, what)
            self.ctrl = data & 1
            low, high = transfer.land
            self.ctrl_writes.append(PendingWrite(
                self.epoch, low, low if blocking else high, self.ctrl, what,
                closes_epoch=blocking))
        elif addr == REG_LAMBDA:
            if not arith.N_MIN <= data & 0xF <= arith.N_MAX:
                return True
            self.register_window(("reg", REG_LAMBDA), transfer, blocking,
                                 what)
            self.n = data & 0xF
        elif addr in COUNTERS:
            self.register_window(("reg", addr), transfer, blocking, what)
            self.counts[COUNTERS[addr]] = 0
        elif addr == REG_SAT_COUNT:
            self.clear_saturation(transfer, blocking)
        elif addr == REG_MEM_ADDR:
            self.mem_addr = data & MEM_ADDR_MASK
        elif addr == REG_MEM_CMD:
            return self.memory_access(transfer, blocking, data & 1)
        else:
            lane = REG_MEM_DATA.index(addr)
            self.mem_data &= ~(0xFFFFFFFF << (32 * lane))
            self.mem_data |= (data & 0xFFFFFFFF) << (32 * lane)
            self.mem_unknown.discard(lane)
            self.mem_range.pop(lane, None)
        return False

    def memory_access(self, transfer, blocking, write):
        memory = (self.mem_addr >> 16) & 3
        address = self.mem_addr & 0x7FF
        if memory == 3 or address >= MEM_DEPTH[memory]:
            return True
        land_low, land_high = transfer.land
        key = (memory, address)
        what = "AHB %s of word %d of memory %d" % (
            "write" if write else "read", address, memory)
        width = MEM_WIDTH[memory]
        if write:
            lanes = {lane for lane in self.mem_unknown | set(self.mem_range)
                     if 32 * lane < width}
            if lanes:
                raise ModelError("%s with MEM_DATA lanes %s unknown"
                                 % (what, sorted(lanes)))
            value = self.mem_data & ((1 << width) - 1)
            high = land_low if blocking else land_high
            transfer.memory_write = self.add_pending(
                memory, address, land_low, high, value, what,
                closes_epoch=blocking)
        else:
            value = self.read_memory(memory, address, self.now(land_low),
                                     what, exact=False)
            span = (self.epoch, land_low, land_low if blocking else land_high,
                    blocking)
            for pending in self.pending.get(key, []):
                if self.overlaps(pending.span(), span):
                    raise AmbiguityError("%s meets %s" % (what,
                                                          pending.source))
            self.add_window(("mem", key), span[1], span[2], blocking, what)
            if value is None:
                raise ModelError("%s returns a word never written" % what)
            self.load_mem_data(value)
        return False

    def load_mem_data(self, value):
        """MEM_DATA after a read, each lane a range where the word has
        alternatives."""
        values = value if isinstance(value, Alternatives) else [value]
        self.mem_data = 0
        self.mem_unknown = set()
        self.mem_range = {}
        for lane in range(len(REG_MEM_DATA)):
            parts = [(word >> (32 * lane)) & 0xFFFFFFFF for word in values]
            self.mem_data |= min(parts) << (32 * lane)
            if max(parts) != min(parts):
                self.mem_range[lane] = max(parts) - min(parts)

    def apply_read(self, transfer, blocking, addr):
        what = "AHB read of 0x%02X" % addr
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CTRL:
            self.register_window(("reg", REG_CTRL), transfer, blocking, what)
            return self.ctrl
        if addr == REG_LAMBDA:
            self.register_window(("reg", REG_LAMBDA), transfer, blocking,
                                 what)
            return self.n
        if addr == REG_STATUS:
            self.register_window(("reg", REG_STATUS), transfer, blocking,
                                 what)
            return (self.flag | (self.parity << 1) | (self.clean << 2)
                    | (self.update_copy << 3))
        if addr in COUNTERS:
            self.register_window(("reg", addr), transfer, blocking, what)
            return self.counts[COUNTERS[addr]]
        if addr == REG_SAT_COUNT:
            self.register_window(("reg", addr), transfer, blocking, what)
            return None if self.saturated is None else tuple(self.saturated)
        if addr == REG_MEM_ADDR:
            return self.mem_addr
        if addr == REG_MEM_CMD:
            return 0
        lane = REG_MEM_DATA.index(addr)
        if lane in self.mem_unknown:
            return None
        low = (self.mem_data >> (32 * lane)) & 0xFFFFFFFF
        if lane in self.mem_range:
            return low, low + self.mem_range[lane]
        return low

    def bus_drained(self):
        """Every queued transfer has ended before the next operation."""
        for writes in self.pending.values():
            for write in writes:
                if not write.writeback:
                    write.closes_epoch = True
        for windows in self.windows.values():
            for window in windows:
                window.closes_epoch = True
        if self.sat_clear is not None:
            self.sat_clear = self.sat_clear[:3] + (True,)
        self.transfers = []

    def idle_wait(self, wait):
        s = self.start(wait)
        self.add_op(OP_AHB_IDLE_WAIT, wait, 0)
        self.estimate = max(self.estimate, self.estimate_bus)
        self.bus_drained()
        self.new_epoch(INFINITE)
        self.cycle = s + 1

    def mark(self, wait, number):
        s = self.start(wait)
        self.add_op(OP_MARK, wait, number & 0xFFFF)
        self.cycle = s + 1

    def end(self, wait=0):
        s = self.start(wait)
        self.add_op(OP_END, wait, 0)
        self.estimate = max(self.estimate, self.estimate_bus) + END_CYCLES
        self.retire(self.now(s))
        for transfer in self.transfers:
            if not self.certain((transfer.epoch, transfer.done[1]),
                                self.now(s + END_CYCLES), 1):
                raise ModelError("AHB transfer of 0x%02X may still be open"
                                 " at the end" % transfer.addr)
        self.cycle = s + END_CYCLES
        self.new_epoch(INFINITE)
        for record in self.pending_outputs:
            self.finalize(record)
        self.pending_outputs = []
        self.ended = True

    # ------------------------------------------------------------------------
    # Views for the generator
    # ------------------------------------------------------------------------

    def word(self, memory, address):
        """Word content once every pending write has landed."""
        value = self.memory[memory][address]
        for write in sorted(self.pending.get((memory, address), []),
                            key=lambda item: (item.epoch, item.low)):
            value = landed_value(value, write)
        return value

    def stim_lines(self):
        return ["%032x" % op for op in self.ops]

    def exp_lines(self):
        return ["%032x" % encode_output(record) for record in self.outputs]


# ----------------------------------------------------------------------------
# Replay of a stimulus file
# ----------------------------------------------------------------------------

def read_words(path):
    words = []
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            words.append(int(text, 16))
    return words


def replay(words, **options):
    """Run a stimulus through the model and check its recorded responses."""
    model = IqeqModel(**options)
    for position, word in enumerate(words):
        opcode = word >> 120
        wait = (word >> 96) & WAIT_MAX
        payload = word & ((1 << 96) - 1)
        if opcode == OP_SAMPLE:
            index = arith.to_signed(payload, 12)
            i = arith.to_signed(payload >> 12, 16)
            q = arith.to_signed(payload >> 28, 16)
            model.sample(wait, index, i, q)
        elif opcode in (OP_AHB_WRITE, OP_AHB_READ):
            addr = payload & 0x1FFFF
            data = (payload >> 32) & 0xFFFFFFFF
            compare = bool((payload >> 65) & 1)
            nonblocking = bool((payload >> 66) & 1)
            hsize = (payload >> 67) & 7
            either = bool((payload >> 70) & 1)
            cut = bool((payload >> 71) & 1)
            if opcode == OP_AHB_WRITE:
                model.ahb_write(wait, addr, data, hsize, nonblocking, either,
                                cut)
            else:
                model.ahb_read(wait, addr, hsize, nonblocking, compare,
                               either, cut)
            if model.ops[-1] != word:
                raise ModelError("line %d: recorded response differs from"
                                 " the model" % position)
        elif opcode in (OP_CORE_RESET, OP_FABRIC_RESET):
            reset = model.core_reset if opcode == OP_CORE_RESET \
                else model.fabric_reset
            reset(wait, payload & 0xFFFF, (payload >> 16) & 0xF,
                  (payload >> 20) & 1)
            if model.ops[-1] != word:
                raise ModelError("line %d: recorded follow-up read differs"
                                 " from the model" % position)
        elif opcode == OP_AHB_IDLE_WAIT:
            model.idle_wait(wait)
        elif opcode == OP_MARK:
            model.mark(wait, payload & 0xFFFF)
        elif opcode == OP_END:
            model.end(wait)
        else:
            raise ModelError("line %d: unknown opcode 0x%02X"
                             % (position, opcode))
    if not model.ended:
        raise ModelError("stimulus has no END")
    return model


def main(arguments):
    if len(arguments) not in (1, 2):
        sys.stderr.write("usage: iqeq_model.py CASE.stim [CASE.exp]\n")
        return 2
    model = replay(read_words(arguments[0]))
    lines = model.exp_lines()
    if len(arguments) == 2:
        expected = ["%032x" % word for word in read_words(arguments[1])]
        if expected != lines:
            sys.stderr.write("%s: %d expected pairs, model gives %d, first"
                             " difference at pair %d\n"
                             % (arguments[1], len(expected), len(lines),
                                next(i for i, (a, b) in enumerate(
                                    zip(expected + [None], lines + [None]))
                                    if a != b)))
            return 1
        print("%s: %d pairs match" % (arguments[1], len(lines)))
    else:
        for line in lines:
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
