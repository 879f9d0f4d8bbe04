# ============================================================================
# iqeq_model.py : cycle-exact reference model of the iqeq block
# ============================================================================

import sys

import iqeq_arith as arith

# ----------------------------------------------------------------------------
# Stream timing, clk edges after the capture edge t
# ----------------------------------------------------------------------------

WRITEBACK_EDGE_OFFSET = 60
OUTPUT_EDGE_OFFSET = 11
LATENCY_CYCLES = OUTPUT_EDGE_OFFSET + 1
NUM_ENGINES = 2
MIN_SPACING = 4
DISPATCH_EDGE_LAST = 8
WRITEBACK_KILL_MARGIN = 1

# ----------------------------------------------------------------------------
# Bus timing bounds in clk cycles, counted from the cycle a transfer starts
# ----------------------------------------------------------------------------

# These bound what the AHB slave, the handshake and the bench may take. The
# model only accepts stimulus whose outcome holds anywhere inside them.
BUS_LAND_MIN = 6
BUS_LAND_MAX = 40
BUS_DONE_MIN = 8
BUS_DONE_MAX = 64
BUS_TRANSFER_ESTIMATE = 24
CORE_FLAG_SETTLE = 16
CORE_FLAG_CLEAR = 16
FABRIC_TAIL = 12
HCLK_CYCLES = 4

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
REG_MEM_DATA = (0x30, 0x34, 0x38, 0x3C)

ID_VALUE = 0x49510001
LAMBDA_RESET = 6
COUNT_MAX = 0xFFFF

COUNTERS = {
    REG_DROP_COUNT: "drop",
    REG_SEQ_COUNT: "seq",
    REG_SKIP_COUNT: "skip",
    REG_UPDATE_COUNT: "update",
}

REGISTERS = {REG_ID, REG_CTRL, REG_LAMBDA, REG_STATUS, REG_MEM_ADDR,
             REG_MEM_CMD} | set(COUNTERS) | set(REG_MEM_DATA)

MEM_COEF = 0
MEM_CORR = 1
MEM_PROFILE = 2
MEM_DEPTH = {MEM_COEF: 2048, MEM_CORR: 2048, MEM_PROFILE: 256}
MEM_WIDTH = {MEM_COEF: arith.COEF_BITS, MEM_CORR: arith.CORR_BITS,
             MEM_PROFILE: arith.PROFILE_BITS}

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

WAIT_MAX = (1 << 24) - 1
INFINITE = float("inf")


class ModelError(Exception):
    pass


class AmbiguityError(ModelError):
    """Outcome depends on timing or on an open reading of the interface rules."""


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


def ahb_payload(addr, data, error, compare, nonblocking, hsize):
    payload = addr & 0x1FFFF
    payload |= (data & 0xFFFFFFFF) << 32
    payload |= int(error) << 64
    payload |= int(compare) << 65
    payload |= int(nonblocking) << 66
    payload |= (hsize & 7) << 67
    return payload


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
    def __init__(self, epoch, low, high, value, source, closes_epoch=False):
        self.epoch = epoch
        self.low = low
        self.high = high
        self.value = value
        self.source = source
        self.closes_epoch = closes_epoch

    def span(self):
        return (self.epoch, self.low, self.high, self.closes_epoch)


class Window:
    def __init__(self, epoch, low, high, closes_epoch, what):
        self.epoch = epoch
        self.low = low
        self.high = high
        self.closes_epoch = closes_epoch
        self.what = what


class Transfer:
    def __init__(self, epoch, start_low, start_high, done_high, error):
        self.epoch = epoch
        self.start_low = start_low
        self.start_high = start_high
        self.done_high = done_high
        self.error = error


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class IqeqModel:
    def __init__(self, writeback_offset=WRITEBACK_EDGE_OFFSET,
                 num_engines=NUM_ENGINES, update=arith.update):
        if num_engines not in (1, 2):
            raise ModelError("NUM_ENGINES must be 1 or 2")
        self.writeback_offset = writeback_offset
        self.num_engines = num_engines
        self.update_function = update

        # stimulus
        self.ops = []
        self.outputs = []
        self.samples = []
        self.cycle = 0
        self.estimate = 0
        self.estimate_bus = 0
        self.ended = False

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
        self.bus_done_low = -1
        self.bus_done_high = -1
        self.core_resets = []
        self.fabric_resets = []
        self.core_started = False
        self.fabric_started = False

        self.clear_core_state()

    # ------------------------------------------------------------------------
    # Core reset state
    # ------------------------------------------------------------------------

    def clear_core_state(self):
        self.flag = [0, 0]
        self.clean = [0, 0]
        self.expected = [None, None]
        self.parity = 0
        self.toggle = 0
        self.max_positive = None
        self.n_shadow = None
        self.last_accept = None
        self.ctrl = 0
        self.n = LAMBDA_RESET
        self.counts = {name: [0, 0] for name in COUNTERS.values()}
        self.mem_addr = 0
        self.mem_data = 0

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
        """Range of true (late - early) for two (epoch, time) points."""
        base = late[1] - early[1]
        if early[0] == late[0]:
            return base, base
        if early[0] < late[0]:
            return base, base + self.slack(early[0], late[0])
        return base - self.slack(late[0], early[0]), base

    def at_least(self, early, late, amount, what):
        low, high = self.difference(early, late)
        if low >= amount:
            return True
        if high < amount:
            return False
        raise AmbiguityError("%s: timing not fixed (%s .. %s against %d)"
                             % (what, low, high, amount))

    def overlaps(self, first, second, what):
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

    # ------------------------------------------------------------------------
    # Resource bookkeeping
    # ------------------------------------------------------------------------

    def touch(self, resource, low, high, what):
        item = (self.epoch, low, high, False)
        for window in self.windows.get(resource, []):
            span = (window.epoch, window.low, window.high,
                    window.closes_epoch)
            if self.overlaps(span, item, what):
                raise AmbiguityError("%s meets %s on %s"
                                     % (what, window.what, resource))
        touches = self.touches.setdefault(resource, [])
        touches.append(item)
        if len(touches) > 64:
            del touches[:32]

    def add_window(self, resource, low, high, closes_epoch, what):
        item = (self.epoch, low, high, closes_epoch)
        for other in self.touches.get(resource, []):
            if self.overlaps(other, item, what):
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

    def read_memory(self, memory, address, time, what):
        value = self.memory[memory][address]
        for write in self.pending.get((memory, address), []):
            if self.write_visible(write, time, what):
                value = write.value
        return value

    def add_pending(self, memory, address, low, high, value, source,
                    closes_epoch=False):
        key = (memory, address)
        write = PendingWrite(self.epoch, low, high, value, source,
                             closes_epoch)
        span = write.span()
        for other in self.pending.get(key, []):
            if self.overlaps(other.span(), span, source):
                raise AmbiguityError("%s and %s on word %d of memory %d meet"
                                     % (source, other.source, address, memory))
        for window in self.windows.get(("mem", key), []):
            if self.overlaps((window.epoch, window.low, window.high,
                              window.closes_epoch), span, source):
                raise AmbiguityError("%s meets %s on word %d of memory %d"
                                     % (source, window.what, address, memory))
        writes = self.pending.setdefault(key, [])
        writes.append(write)
        writes.sort(key=lambda item: (item.epoch, item.low))
        return write

    def retire(self):
        """Commit writes and outputs that are certainly in the past."""
        now = (self.epoch, self.cycle)
        for key in list(self.pending):
            keep = []
            for write in self.pending[key]:
                if write.closes_epoch:
                    past = now[0] > write.epoch
                else:
                    past = self.difference((write.epoch, write.high),
                                           now)[0] >= 2
                if past and not keep:
                    self.memory[key[0]][key[1]] = write.value
                else:
                    keep.append(write)
            if keep:
                self.pending[key] = keep
            else:
                del self.pending[key]
        while self.pending_outputs:
            record = self.pending_outputs[0]
            low, _ = self.difference(record.time, now)
            if low < 1:
                break
            self.finalize(self.pending_outputs.pop(0))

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
        self.retire()
        now = (self.epoch, capture)
        record = {"line": line, "index": index, "x": (i, q),
                  "capture": capture, "epoch": self.epoch,
                  "accepted": False, "dropped": False}
        self.samples.append(record)

        if self.in_core_reset(now):
            return record

        accept = capture + 1
        if self.last_accept is not None and not self.at_least(
                self.last_accept, now, MIN_SPACING, "sample spacing"):
            record["dropped"] = True
            self.count("drop", 1, 1, accept, accept + 1)
            if index < 0 and self.clean[0]:
                self.clean[0] = 0
                self.flag[0] = 0
            if self.clean[1]:
                self.clean[1] = 0
                self.flag[1] = 0
            self.touch(("reg", REG_STATUS), accept, accept + 1, "spacing drop")
            return record

        record["accepted"] = True
        self.last_accept = now
        if index < 0:
            self.accept_negative(index, i, q, accept)
        else:
            self.accept_positive(record, index, i, q, capture, accept, line)
        return record

    def in_core_reset(self, now):
        for epoch, first_low, first_high in self.core_resets[-4:]:
            after = self.at_least((epoch, first_low + 1), now, 0,
                                  "sample against core reset")
            if not after:
                continue
            before = self.at_least(now, (epoch, first_high + 1), 0,
                                   "sample against core reset")
            if before:
                return True
        return False

    def accept_negative(self, index, i, q, accept):
        position = index + 2048
        self.assembly[position & 7] = (i, q)
        if position & 7 == 7:
            self.buffer[position >> 3] = list(self.assembly)

        if index == -2048:
            self.parity ^= 1
            self.toggle = self.parity
            self.flag = [0, 0]
            self.clean = [1, 1]
            self.expected = [-2047, -2047]
            self.n_shadow = self.n
            self.max_positive = None
            self.touch(("reg", REG_LAMBDA), accept, accept + 1, "bin -2048")
        else:
            for world in (0, 1):
                if self.clean[world] and index == self.expected[world]:
                    self.expected[world] += 1
                    if index == -1:
                        self.flag[world] = 1
                elif world == 0 or self.clean[world]:
                    self.clean[world] = 0
                    self.flag[world] = 0
                    self.count_world("seq", world, 1, accept, accept + 1)
        self.touch(("reg", REG_STATUS), accept, accept + 1, "negative bin")

    def read_code(self, profile_index, edge):
        word = self.read_memory(MEM_PROFILE, profile_index >> 4,
                                (self.epoch, edge), "profile read")
        self.touch(("mem", (MEM_PROFILE, profile_index >> 4)), edge, edge,
                   "profile read")
        if word is None:
            return None
        return arith.profile_code(word, profile_index)

    def accept_positive(self, record, k, i, q, capture, accept, line):
        now = (self.epoch, accept)
        self.delay_writebacks(accept)

        order_ok = self.max_positive is None or k > self.max_positive
        if order_ok:
            self.max_positive = k
        toggle = self.toggle
        self.toggle ^= 1
        engine_ok = self.num_engines == 2 or toggle == 0
        if self.flag[0] != self.flag[1]:
            raise AmbiguityError("negative-half flag depends on the drop rule"
                                 " at bin %d" % k)
        flag = self.flag[0]

        # stream reads at the accept edge
        coef_word = self.read_memory(MEM_COEF, k, now, "coefficient read")
        self.touch(("mem", (MEM_COEF, k)), accept, accept, "coefficient read")
        image = (2048 - k) % 2048
        x_neg = self.buffer[image >> 3][image & 7]
        code_pos = self.read_code(k + 2048, accept)
        code_neg = self.read_code(image, accept + 1)

        values = None
        errors = None
        if coef_word is not None and x_neg is not None:
            w = arith.unpack_coef(coef_word)
            values = arith.filter_pair(w, (i, q), x_neg)
            if code_pos is not None and code_neg is not None:
                slice_pos = arith.slice_bin(code_pos, values[0], values[1])
                slice_neg = arith.slice_bin(code_neg, values[2], values[3])
                errors = (slice_pos[2:], slice_neg[2:])
                record["decisions"] = (slice_pos[:2], slice_neg[:2])

        # dispatch
        if code_pos is None or code_neg is None:
            known_other = [c for c in (code_pos, code_neg) if c is not None]
            qam = None
            if any(not arith.is_qam(c) for c in known_other):
                qam = False
        else:
            qam = arith.is_qam(code_pos) and arith.is_qam(code_neg)
        update_en = self.ctrl & 1
        self.touch(("reg", REG_CTRL), accept, capture + DISPATCH_EDGE_LAST,
                   "dispatch decision")
        others = flag and order_ok and update_en and engine_ok
        if qam is None:
            dispatch = None if others else False
        else:
            dispatch = bool(qam and others)

        # counters, literal reading first, then the narrower reading
        last = capture + DISPATCH_EDGE_LAST
        if not order_ok:
            self.count_world("seq", 0, 1, accept, last)
        if qam is None:
            if not flag:
                self.count_world("skip", 0, None, accept, last)
        elif qam and not flag:
            self.count_world("skip", 0, 1, accept, last)
        rest = update_en and engine_ok
        if not order_ok and flag and rest and qam is not False:
            self.count_world("seq", 1, 1 if qam else None, accept, last)
        if order_ok and not flag and rest and qam is not False:
            self.count_world("skip", 1, 1 if qam else None, accept, last)
        if dispatch is None:
            self.count("update", None, None, accept, last)
        elif dispatch:
            self.count("update", 1, 1, accept, last)

        record["pair"] = k
        record["codes"] = (code_pos, code_neg)
        record["outputs"] = values
        record["errors"] = errors
        record["dispatched"] = dispatch
        record["flag"] = flag

        if dispatch is not False:
            self.dispatch(record, k, i, q, x_neg, coef_word, errors,
                          capture, accept, dispatch)

        output = Output(line, k, (self.epoch, capture + OUTPUT_EDGE_OFFSET),
                        values, record)
        self.pending_outputs.append(output)

    def dispatch(self, record, k, i, q, x_neg, coef_word, errors, capture,
                 accept, dispatch):
        corr_word = self.read_memory(MEM_CORR, k, (self.epoch, accept),
                                     "correlation read")
        self.touch(("mem", (MEM_CORR, k)), accept, accept, "correlation read")
        new_coef = None
        new_corr = None
        if (dispatch and coef_word is not None and corr_word is not None
                and x_neg is not None and errors is not None):
            if self.n_shadow is None:
                raise ModelError("dispatch without a copied n")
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
                                      source)
        corr_write = self.add_pending(MEM_CORR, k, edge, edge, new_corr,
                                      source)
        record["writeback"] = (coef_write, corr_write)

    def delay_writebacks(self, edge):
        """A stream read on the write-back edge pushes the write one cycle."""
        now = (self.epoch, edge)
        for writes in self.pending.values():
            for write in writes:
                if not write.source.startswith("write-back"):
                    continue
                if write.epoch == self.epoch:
                    if write.low == write.high == edge:
                        write.low += 1
                        write.high += 1
                    continue
                low, high = self.difference((write.epoch, write.low), now)
                if low <= write.high - write.low and high >= 0:
                    write.high += 1

    # ------------------------------------------------------------------------
    # Counters
    # ------------------------------------------------------------------------

    def count_world(self, name, world, amount, low, high):
        value = self.counts[name][world]
        if value is not None:
            value = None if amount is None else min(COUNT_MAX, value + amount)
        self.counts[name][world] = value
        register = [r for r, n in COUNTERS.items() if n == name][0]
        self.touch(("reg", register), low, high, "%s count" % name)

    def count(self, name, amount_literal, amount_narrow, low, high):
        self.count_world(name, 0, amount_literal, low, high)
        self.count_world(name, 1, amount_narrow, low, high)

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset(self, wait, cycles):
        if not 1 <= cycles <= 0xFFFF:
            raise ModelError("core reset length %d out of range" % cycles)
        s = self.start(wait)
        self.add_op(OP_CORE_RESET, wait, cycles)
        self.cycle = s + 1
        first_low = s + 1
        first_high = s + cycles + 1
        first_edge = first_low + 2
        if not self.core_started:
            self.core_started = True
        else:
            self.retire()
        for epoch, low, high in self.core_resets[-4:]:
            self.at_least((epoch, high + 2), (self.epoch, first_low), 0,
                          "overlapping core resets")

        # transfers that may still be in flight
        for transfer in self.transfers:
            if transfer.error:
                continue
            if not self.at_least((transfer.epoch, transfer.done_high),
                                 (self.epoch, first_low), 1,
                                 "transfer across a core reset"):
                raise AmbiguityError("AHB transfer may be in flight at a core"
                                     " reset")

        # pairs and updates from before the reset
        reset_edge = (self.epoch, first_edge)
        keep = []
        for record in self.pending_outputs:
            if self.at_least(reset_edge, record.time, 0, "output kill"):
                record.sample["killed"] = True
            else:
                keep.append(record)
        self.pending_outputs = keep
        for key in list(self.pending):
            writes = []
            for write in self.pending[key]:
                if not write.source.startswith("write-back"):
                    writes.append(write)
                    continue
                margin = WRITEBACK_KILL_MARGIN
                low = self.at_least(reset_edge, (write.epoch, write.low),
                                    margin, "write-back kill")
                high = self.at_least((write.epoch, write.high), reset_edge,
                                     1 + margin, "write-back kill")
                if low:
                    write.source += " (cancelled)"
                    continue
                if not high:
                    raise AmbiguityError("write-back of word %d lands within"
                                         " %d of the reset edge"
                                         % (key[1], margin))
                writes.append(write)
            if writes:
                self.pending[key] = writes
            else:
                del self.pending[key]

        self.core_resets.append((self.epoch, first_low, first_high))
        self.clear_core_state()

    def fabric_reset(self, wait, hclk_cycles):
        if not 1 <= hclk_cycles <= 0xFFFF:
            raise ModelError("fabric reset length %d out of range"
                             % hclk_cycles)
        s = self.start(wait)
        self.add_op(OP_FABRIC_RESET, wait, hclk_cycles)
        self.fabric_started = True
        for transfer in self.transfers:
            if not self.at_least((transfer.epoch, transfer.done_high),
                                 (self.epoch, s), 1,
                                 "transfer across a fabric reset"):
                raise AmbiguityError("AHB transfer may be in flight at a"
                                     " fabric reset")
        # hresetn falls after the next hclk edge, up to one hclk later
        self.new_epoch(HCLK_CYCLES)
        first_low = s
        length = hclk_cycles * HCLK_CYCLES
        self.fabric_resets.append((self.epoch, first_low, first_low + length,
                                   first_low + length + FABRIC_TAIL))
        self.cycle = first_low + 1
        self.bus_done_low = -1
        self.bus_done_high = -1
        self.transfers = []
        self.estimate += 2

    # ------------------------------------------------------------------------
    # Bus
    # ------------------------------------------------------------------------

    def schedule_transfer(self, s, blocking):
        self.transfers = self.transfers[-32:]
        start_low = max(s, self.bus_done_low)
        start_high = max(s, self.bus_done_high)

        # a transfer that starts in the fabric reset tail waits for it
        for epoch, low, high, tail in self.fabric_resets[-4:]:
            if self.at_least((epoch, tail), (self.epoch, start_low), 0,
                             "transfer against fabric reset"):
                continue
            if not self.at_least((epoch, high), (self.epoch, start_low), 0,
                                 "transfer against fabric reset"):
                raise AmbiguityError("AHB transfer starts while hresetn is"
                                     " low")
            start_high = max(start_high, tail)

        land_low = start_low + BUS_LAND_MIN
        done_low = start_low + BUS_DONE_MIN
        if blocking:
            land_high = INFINITE
            done_high = INFINITE
        else:
            land_high = start_high + BUS_LAND_MAX
            done_high = start_high + BUS_DONE_MAX
        return start_low, start_high, land_low, land_high, done_low, done_high

    def core_in_reset(self, start_low, start_high, done_high):
        """True when the transfer certainly gets ERROR for a core reset."""
        result = False
        for epoch, first_low, first_high in self.core_resets[-4:]:
            settled = (epoch, first_low + 2 + CORE_FLAG_SETTLE)
            released = (epoch, first_high + 1)
            clear = (epoch, first_high + 1 + CORE_FLAG_CLEAR)
            begin = (self.epoch, start_low)
            end = (self.epoch, start_high)
            if self.at_least(clear, begin, 0, "transfer after core reset"):
                continue
            if done_high != INFINITE and self.at_least(
                    (self.epoch, done_high), (epoch, first_low), 1,
                    "transfer before core reset"):
                continue
            if (self.at_least(settled, begin, 0, "transfer in core reset")
                    and self.at_least(end, released, 0,
                                      "transfer in core reset")):
                result = True
                continue
            raise AmbiguityError("AHB transfer meets a core reset edge")
        return result

    def bus_op(self, wait, nonblocking):
        s = self.start(wait)
        self.require_started("AHB transfer")
        self.retire()
        timing = self.schedule_transfer(s, not nonblocking)
        start_low, start_high, _, _, _, done_high = timing
        in_reset = self.core_in_reset(start_low, start_high, done_high)
        return s, timing, in_reset

    def bus_finish(self, s, timing, nonblocking, error):
        start_low, start_high, _, _, done_low, done_high = timing
        self.transfers.append(Transfer(self.epoch, start_low, start_high,
                                       done_high, error))
        if nonblocking:
            self.bus_done_low = done_low
            self.bus_done_high = done_high
            self.cycle = s + 1
            self.estimate_bus = (max(self.estimate_bus, self.estimate)
                                 + BUS_TRANSFER_ESTIMATE)
        else:
            self.estimate = (max(self.estimate, self.estimate_bus)
                             + BUS_TRANSFER_ESTIMATE)
            self.bus_drained()
            self.new_epoch(INFINITE)
            self.cycle = done_low
            self.bus_done_low = -1
            self.bus_done_high = -1
            self.transfers = []

    def register_window(self, resource, s, timing, blocking, what):
        land_high = timing[3]
        if blocking:
            self.add_window(resource, s, s, True, what)
        else:
            self.add_window(resource, s, land_high, False, what)

    @staticmethod
    def valid_access(addr, hsize):
        return hsize == 2 and addr & 3 == 0 and addr in REGISTERS

    def ahb_write(self, wait, addr, data, hsize=2, nonblocking=False):
        s, timing, in_reset = self.bus_op(wait, nonblocking)
        error = in_reset or not self.valid_access(addr, hsize)
        if not error:
            error = self.apply_write(s, timing, not nonblocking, addr, data)
        self.add_op(OP_AHB_WRITE, wait,
                    ahb_payload(addr, data, error, False, nonblocking, hsize))
        self.bus_finish(s, timing, nonblocking, error)
        return error

    def ahb_read(self, wait, addr, hsize=2, nonblocking=False, compare=True):
        s, timing, in_reset = self.bus_op(wait, nonblocking)
        error = in_reset or not self.valid_access(addr, hsize)
        data = 0
        if not error:
            data = self.apply_read(s, timing, not nonblocking, addr)
            if data is None:
                if compare:
                    raise ModelError("read of 0x%02X returns an unknown value"
                                     % addr)
                data = 0
        self.add_op(OP_AHB_READ, wait,
                    ahb_payload(addr, data, error, compare and not error,
                                nonblocking, hsize))
        self.bus_finish(s, timing, nonblocking, error)
        return error, data

    def apply_write(self, s, timing, blocking, addr, data):
        what = "AHB write of 0x%02X" % addr
        if addr in (REG_ID, REG_STATUS):
            raise AmbiguityError("write to read-only register 0x%02X" % addr)
        if addr == REG_CTRL:
            if data & ~1:
                raise AmbiguityError("CTRL write sets undefined bits")
            self.register_window(("reg", REG_CTRL), s, timing, blocking, what)
            self.ctrl = data & 1
        elif addr == REG_LAMBDA:
            if not arith.N_MIN <= data <= arith.N_MAX:
                return True
            self.register_window(("reg", REG_LAMBDA), s, timing, blocking,
                                 what)
            self.n = data
        elif addr in COUNTERS:
            self.register_window(("reg", addr), s, timing, blocking, what)
            self.counts[COUNTERS[addr]] = [0, 0]
        elif addr == REG_MEM_ADDR:
            if data & ~0x307FF:
                raise AmbiguityError("MEM_ADDR write sets undefined bits")
            self.mem_addr = data
        elif addr == REG_MEM_CMD:
            if data & ~1:
                raise AmbiguityError("MEM_CMD write sets undefined bits")
            return self.memory_access(s, timing, blocking, data & 1)
        else:
            lane = REG_MEM_DATA.index(addr)
            self.mem_data &= ~(0xFFFFFFFF << (32 * lane))
            self.mem_data |= (data & 0xFFFFFFFF) << (32 * lane)
        return False

    def memory_access(self, s, timing, blocking, write):
        memory = (self.mem_addr >> 16) & 3
        address = self.mem_addr & 0x7FF
        if memory == 3 or address >= MEM_DEPTH[memory]:
            return True
        land_low, land_high = timing[2], timing[3]
        key = (memory, address)
        what = "AHB %s of word %d of memory %d" % (
            "write" if write else "read", address, memory)
        width = MEM_WIDTH[memory]
        if write:
            value = self.mem_data & ((1 << width) - 1)
            high = land_low if blocking else land_high
            self.add_pending(memory, address, land_low, high, value, what,
                             closes_epoch=blocking)
        else:
            value = self.read_memory(memory, address, (self.epoch, land_low),
                                     what)
            span = (self.epoch, land_low, land_low if blocking else land_high,
                    blocking)
            for pending in self.pending.get(key, []):
                if self.overlaps(pending.span(), span, what):
                    raise AmbiguityError("%s meets %s" % (what,
                                                          pending.source))
            self.add_window(("mem", key), span[1], span[2], blocking, what)
            self.mem_data = value
        return False

    def apply_read(self, s, timing, blocking, addr):
        what = "AHB read of 0x%02X" % addr
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CTRL:
            self.register_window(("reg", REG_CTRL), s, timing, blocking, what)
            return self.ctrl
        if addr == REG_LAMBDA:
            self.register_window(("reg", REG_LAMBDA), s, timing, blocking,
                                 what)
            return self.n
        if addr == REG_STATUS:
            self.register_window(("reg", REG_STATUS), s, timing, blocking,
                                 what)
            if self.flag[0] != self.flag[1] or self.clean[0] != self.clean[1]:
                raise AmbiguityError("STATUS depends on the drop rule")
            return self.flag[0] | (self.parity << 1) | (self.clean[0] << 2)
        if addr in COUNTERS:
            self.register_window(("reg", addr), s, timing, blocking, what)
            literal, narrow = self.counts[COUNTERS[addr]]
            if literal != narrow:
                raise AmbiguityError("%s differs between the readings of the"
                                     " counting rule (%s, %s)"
                                     % (COUNTERS[addr], literal, narrow))
            return literal
        if addr == REG_MEM_ADDR:
            return self.mem_addr
        if addr == REG_MEM_CMD:
            return 0
        lane = REG_MEM_DATA.index(addr)
        if self.mem_data is None:
            return None
        return (self.mem_data >> (32 * lane)) & 0xFFFFFFFF

    def bus_drained(self):
        """Every queued transfer has landed before the next operation."""
        for writes in self.pending.values():
            for write in writes:
                if not write.source.startswith("write-back"):
                    write.closes_epoch = True
        for windows in self.windows.values():
            for window in windows:
                window.closes_epoch = True

    def idle_wait(self, wait):
        s = self.start(wait)
        self.add_op(OP_AHB_IDLE_WAIT, wait, 0)
        self.estimate = max(self.estimate, self.estimate_bus)
        self.bus_drained()
        self.new_epoch(INFINITE)
        self.cycle = s + 1
        self.bus_done_low = -1
        self.bus_done_high = -1
        self.transfers = []

    def mark(self, wait, number):
        s = self.start(wait)
        self.add_op(OP_MARK, wait, number & 0xFFFF)
        self.new_epoch(1)
        self.cycle = s

    def end(self, wait=0):
        s = self.start(wait)
        self.add_op(OP_END, wait, 0)
        self.cycle = s + 200
        self.estimate += 200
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
            value = write.value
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
            error = (payload >> 64) & 1
            compare = (payload >> 65) & 1
            nonblocking = bool((payload >> 66) & 1)
            hsize = (payload >> 67) & 7
            if opcode == OP_AHB_WRITE:
                model.ahb_write(wait, addr, data, hsize, nonblocking)
            else:
                model.ahb_read(wait, addr, hsize, nonblocking, bool(compare))
            if model.ops[-1] != word:
                raise ModelError("line %d: recorded response differs from"
                                 " the model" % position)
        elif opcode == OP_CORE_RESET:
            model.core_reset(wait, payload & 0xFFFF)
        elif opcode == OP_FABRIC_RESET:
            model.fabric_reset(wait, payload & 0xFFFF)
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
