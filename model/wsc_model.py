import collections
import dataclasses
import math
import random

# REGISTERS
REG_ID = 0x00
REG_STATUS = 0x01
REG_LATENCY = 0x02
REG_TAPS = 0x03
REG_OFFSET = 0x04
REG_SHIFT = 0x05
REG_SETTING = 0x06
REG_UPDATE_CFG = 0x07
REG_POWER_CFG = 0x08
REG_POWER_LEVEL = 0x09
REG_WORDS = 0x10
REG_DISCARDED_WORDS = 0x11
REG_SHORT_RUN_EDGES = 0x12
REG_QUEUE_SKIPS = 0x13
REG_SPAN_CYCLES = 0x14
REG_LANE_EDGES = 0x18
REG_LANE_SATURATED = 0x1C
REG_LANE_NEGATIVE = 0x20

RESET_VALUES = {
    REG_LATENCY: 0,
    REG_TAPS: 0x003C3C1E,
    REG_OFFSET: 0x388,
    REG_SHIFT: 0,
    REG_SETTING: 0,
    REG_UPDATE_CFG: 0x00010084,
    REG_POWER_CFG: 0x00000104,
    REG_POWER_LEVEL: 0,
}

WRITE_MASKS = {
    REG_LATENCY: 0x7F,
    REG_TAPS: 0xFFFFFF,
    REG_OFFSET: 0x3FF,
    REG_SHIFT: 0x7,
    REG_SETTING: 0x7,
    REG_UPDATE_CFG: 0x3FFFFF,
    REG_POWER_CFG: 0x1FFF,
    REG_POWER_LEVEL: 0xFFFF,
}

COUNTERS = (REG_WORDS, REG_DISCARDED_WORDS, REG_SHORT_RUN_EDGES, REG_QUEUE_SKIPS, REG_SPAN_CYCLES)
LANE_COUNTERS = (REG_LANE_EDGES, REG_LANE_SATURATED, REG_LANE_NEGATIVE)

# OPCODES
OP_REG_WRITE = 0x01
OP_REG_READ = 0x02
OP_START = 0x10
OP_STOP = 0x11
OP_CLEAR = 0x12
OP_UPDATE = 0x13
OP_SWAP = 0x14
OP_STATS_READ = 0x20
OP_TABLE_READ = 0x21
OP_TABLE_WRITE = 0x22

# STATUS CODES
OK = 0
BUSY = 1
BAD_OPCODE = 2
BAD_LENGTH = 3
BAD_ARG = 4
INCOMPLETE = 5

# STATUS REGISTER BITS
MEASURING = 0x01
DRAINING = 0x02
CLEARING = 0x04
UPDATING = 0x08
SWAP_PENDING = 0x10
ACTIVE_TABLE = 0x20
TABLE_LOADED = 0x40
POWER_LIMITED = 0x80
SHADOW_INCOMPLETE = 0x100

QUEUE_DEPTH = 8
FIFO_DEPTH = 8
COUNT_FULL = 1023
METRIC_LIMIT = 2047

# Values that depend on cycle timing (SPAN_CYCLES) are returned as ANY.
ANY = "*"


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def limit(value, low, high):
    return max(low, min(high, value))


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def saturate_counter(value):
    return min(value, 0xFFFFFFFF)


# LANE ARITHMETIC

@dataclasses.dataclass
class EdgeMetric:
    p0: int
    pe: int
    pl: int
    de: int
    dl: int
    x: int
    square: int
    negative: bool
    saturated: bool


def hypothesis_targets(bits, c0, c1, c2, offset):
    # decisions p-5 to p+4 in, targets of samples p-1 to p+4 out
    return [c0 * (bits[i] + bits[i - 4]) + c1 * (bits[i - 1] + bits[i - 3]) + c2 * bits[i - 2] + offset
            for i in range(4, 10)]


def path_metric(samples, targets):
    return sum((y - t) ** 2 for y, t in zip(samples, targets))


def measure_edge(bits, samples, taps, offset, shift):
    c0 = to_signed(taps, 8)
    c1 = to_signed(taps >> 8, 8)
    c2 = to_signed(taps >> 16, 8)
    offset = to_signed(offset, 10)

    earlier = list(bits)
    earlier[4] ^= 1
    later = list(bits)
    later[5] ^= 1

    p0 = path_metric(samples, hypothesis_targets(bits, c0, c1, c2, offset))
    pe = path_metric(samples, hypothesis_targets(earlier, c0, c1, c2, offset))
    pl = path_metric(samples, hypothesis_targets(later, c0, c1, c2, offset))
    de = pe - p0
    dl = pl - p0

    shifted = (de - dl) >> shift
    x = limit(shifted, -METRIC_LIMIT, METRIC_LIMIT)
    return EdgeMetric(p0, pe, pl, de, dl, x, x * x, de < 0 or dl < 0, x != shifted)


# STATISTICS ENTRIES

def accumulate(entry, x, square):
    if entry is None:
        return None
    count, total, squares = entry
    if count == COUNT_FULL:
        count >>= 1
        total >>= 1
        squares >>= 1
    return (count + 1, total + x, squares + square)


def entry_words(entry):
    if entry is None:
        return [None, None]
    count, total, squares = entry
    return [(count << 22) | (total & 0x3FFFFF), squares & 0xFFFFFFFF]


# UPDATE PASS

@dataclasses.dataclass
class UpdateResult:
    shadow: list
    power_error: int
    power_step: int
    limited: bool


def class_of(address):
    return address & 0x1F


def update_pass(lane_entries, active, update_cfg, power_cfg):
    gain_shift = update_cfg & 0xF
    step_limit = (update_cfg >> 4) & 0xFF
    minimum_count = (update_cfg >> 12) & 0x3FF
    power_shift = power_cfg & 0xF
    power_limit = (power_cfg >> 4) & 0x1FF

    shadow = []
    power_error = 0
    for address in range(256):
        entries = [lane[address] for lane in lane_entries]
        known = active[address] is not None and all(entry is not None for entry in entries)
        if not known:
            shadow.append(None)
            continue
        count = sum(entry[0] for entry in entries)
        total = sum(entry[1] for entry in entries)
        old = active[address]
        if count >= 1 and count >= minimum_count:
            mean = divide_toward_zero(total, count)
            delta = limit(mean >> gain_shift, -step_limit, step_limit)
            timing = limit(to_signed(old, 16) - delta, -32768, 32767)
            shadow.append((old & 0xFFFF0000) | (timing & 0xFFFF))
            if (class_of(address) >> 2) & 3 == 0:
                trailing = class_of(address) >> 4
                power_error += mean if trailing else -mean
        else:
            shadow.append(old)

    if any(entry is None for entry in shadow):
        return UpdateResult(shadow, None, None, None)
    shifted = power_error >> power_shift
    step = limit(shifted, -power_limit, power_limit)
    return UpdateResult(shadow, power_error, step, step != shifted)


# ALIGNMENT AND EDGES

@dataclasses.dataclass
class Edge:
    position: int
    leading: bool
    run_before: object
    run_after: int = 0
    bits: list = None
    samples: list = None
    setting: int = 0
    address: int = 0
    lane: int = -1
    metric: EdgeMetric = None
    cycle: int = 0
    queued: int = None      # cycle in which the edge entered the queue, below four lanes
    before: object = None
    lost: bool = False

    @property
    def bit(self):
        return self.position & 7

    @property
    def edge_class(self):
        mark, space = (self.run_after, self.run_before) if self.leading else (self.run_before, self.run_after)
        side = 0 if self.leading else 1
        return 16 * side + 4 * (min(mark, 5) - 2) + (min(space, 5) - 2)


class FrontEnd:
    def __init__(self, latency):
        self.word_delay = latency >> 3
        self.sample_delay = latency & 7
        self.taken = 0
        self.history = collections.deque(maxlen=17)
        self.bits = []
        self.samples = []
        self.last_edge = None
        self.newest_edges = []

    def push(self, decisions, samples):
        """Take one FIFO word and return whether it was dropped, with the edges that it releases."""
        self.history.append(list(samples))
        index = self.taken
        self.taken += 1
        if index <= self.word_delay:
            return True, []

        current = self.history[-1 - self.word_delay]
        previous = self.history[-2 - self.word_delay] if self.sample_delay else None
        shift = self.sample_delay
        aligned = [current[k - shift] if k >= shift else previous[8 + k - shift] for k in range(8)]

        word = len(self.bits) // 8
        self.bits.extend((decisions >> k) & 1 for k in range(8))
        self.samples.extend(aligned)

        # edges of the previous aligned word leave now that their window is complete
        released = []
        if word >= 2:
            released = self.newest_edges
            for edge in released:
                self._complete(edge)

        self.newest_edges = []
        for k in range(8):
            position = 8 * word + k
            if position == 0 or self.bits[position] == self.bits[position - 1]:
                continue
            run_before = None if self.last_edge is None else position - self.last_edge
            self.last_edge = position
            self.newest_edges.append(Edge(position, self.bits[position] == 1, run_before))
        return False, released

    def _complete(self, edge):
        p = edge.position
        edge.run_after = 5
        for distance in range(1, 5):
            if self.bits[p + distance] != self.bits[p + distance - 1]:
                edge.run_after = distance
                break
        edge.bits = self.bits[p - 5:p + 5]
        edge.samples = self.samples[p - 1:p + 5]


# WHOLE BLOCK

class WscModel:
    def __init__(self, lanes=4, cycles_per_word=1.0, arrival_seed=None):
        if not 2 <= lanes <= 4:
            raise ValueError("LANES must be 2 to 4")
        self.lanes = lanes
        self.cycles_per_word = cycles_per_word
        # With a seed, words reach the core at a random phase and one cycle late at random, as the FIFO's
        # pointer synchronizer lets them. Only the edge queue of a build with fewer than four lanes sees this.
        self.arrival = None if arrival_seed is None else random.Random(arrival_seed)
        self.stats = [[None] * 256 for _ in range(lanes)]
        self.tables = [[None] * 256, [None] * 256]
        self.log = []
        self.burst = None
        self.bursts = 0
        self.power_step = 0
        self.power_limited = False
        self.power_strobes = 0
        self.measuring = False
        self.draining = False
        self.clearing = False
        self.updating = False
        self.queue = collections.deque()
        self.dispatched_edges = 0
        self.cycle = 0
        self.core_clock = True
        self.read_clock = True
        self.read_side_released = True
        self.held_words = []
        self.dropped_words = 0
        self.fifo_writes = 0
        self.reset_core_write()

    # RESETS AND RESTARTS

    def _restart(self):
        self.front = FrontEnd(self.registers[REG_LATENCY])
        self.queue = collections.deque()

    def reset_read(self, words_lost_unknown=False):
        """Read-channel reset. With words_lost_unknown, words arrived during the reset and WORDS is not known.
        The core side takes the reset on core_clk edges, so a reset that begins and ends while core_clk is
        stopped leaves it out of reset: the FIFO keeps its words and the front end joins the words before and
        after the reset. The caller leaves out the words that the read-channel side drops."""
        if not self.read_clock:
            raise AssertionError("a read-channel reset needs rd_clk, which is stopped")
        self.words_uncertain |= words_lost_unknown
        if not self.core_clock:
            return
        self._drain_queue()
        self.held_words = []
        self._restart()

    def reset_core(self, words_lost_unknown=False, in_flight_from=None, pass_written=(0, 256), flag_cleared=None):
        """Core reset alone. With words_lost_unknown, words arrived during the reset and WORDS is not known.
        With in_flight_from, the edges that the lanes took in that cycle of the model's count or later are
        still in flight at the reset. A pass that the reset cuts short had written the shadow entries below
        pass_written[0] and none from pass_written[1] on. flag_cleared tells whether the edge after the write
        of entry 255, which clears the shadow-incomplete flag, came before the reset; by default it did when
        entry 255 was written."""
        if in_flight_from is not None:
            self._lose_edges(in_flight_from)

        # work cut short by the reset leaves its memory undefined
        if self.clearing or self.draining:
            self.stats = [[None] * 256 for _ in range(self.lanes)]
        if self.updating:
            self._cut_pass(*pass_written)
            self._cut_flag(*pass_written, flag_cleared)
        self.registers = dict(RESET_VALUES)
        self.counters = {register: 0 for register in COUNTERS}
        self.span_takes = []
        self.lane_counters = {register: [0] * self.lanes for register in LANE_COUNTERS}
        self.words_uncertain = words_lost_unknown
        self.measuring = False
        self.draining = False
        self.clearing = False
        self.updating = False
        self.pending_update = None
        self.power_step = 0
        self.power_limited = False
        self.held_words = []
        self.fifo_writes = 0
        # The FIFO is emptied from both sides whether rd_clk runs or not. Its write side then stays in reset
        # until the second rd_clk edge after the release, which with rd_clk stopped comes after the restart.
        if not self.read_clock:
            self.read_side_released = False
        self._restart()

    def _lose_edges(self, in_flight_from):
        # Only the last edge of a run of consecutive cycles on one entry writes it, so a reset that catches
        # the run in flight also loses its earlier edges, and the entry keeps its value from before the run.
        for lane in range(self.lanes):
            edges = [edge for edge in self.log if edge.lane == lane and not edge.lost]
            lost = [edge for edge in edges if edge.cycle >= in_flight_from]
            if not lost:
                continue
            kept = edges[:len(edges) - len(lost)]
            while kept and kept[-1].address == lost[0].address and kept[-1].cycle == lost[0].cycle - 1:
                lost.insert(0, kept.pop())
            for edge in reversed(lost):
                self.stats[lane][edge.address] = edge.before
                edge.lost = True

    def _cut_pass(self, written, unwritten):
        # The pass writes the shadow in entry order, so the entries that it reached hold their results and
        # the others keep what the shadow held before. Between the two bounds an entry is known only where
        # both agree.
        shadow = self.tables[1 - self.active]
        results = self.pending_update.shadow
        for address in range(256):
            if address < written:
                shadow[address] = results[address]
            elif address < unwritten and shadow[address] != results[address]:
                shadow[address] = None

    def _cut_flag(self, written, unwritten, cleared):
        # The shadow-incomplete flag, set when the pass started, falls one edge after the write of entry 255,
        # and the core reset keeps it. Where that edge may or may not have come before the reset it is
        # unknown.
        if cleared is None and written >= 256:
            cleared = True
        if cleared is None and unwritten < 256:
            cleared = False
        if cleared and written < 256:
            raise ValueError("the flag cannot be cleared before entry 255 is written")
        self.shadow_incomplete = None if cleared is None else not cleared

    def reset_write(self):
        # The table select, a pending swap, the service state and the shadow-incomplete flag are kept. The
        # gap count restarts, so a pending swap waits for four low samples taken after the release.
        pass

    def reset_core_write(self, pass_written=(0, 256)):
        """Core and write-clock reset together. A pass that it cuts short leaves the shadow as a core reset alone
        does (see reset_core), and the flag is clear whatever the shadow then holds."""
        # The pass is cut in the shadow of its own start before the table select returns to 0.
        self.reset_core(pass_written=pass_written)
        self.active = 0
        self.swap_pending = False
        self.table_loaded = False
        self.port_serving = False
        self.shadow_incomplete = False
        self.write_clock = True

    # READ CHANNEL

    def read_clock_running(self, running):
        """Stop or restart rd_clk. No word arrives while it is stopped. After a core reset while it was stopped,
        the read-channel side takes no word until read_side_settled, from the third rd_clk edge after the restart."""
        self.read_clock = running

    def read_side_settled(self):
        if not self.read_clock:
            raise AssertionError("the read-channel side leaves the reset only on rd_clk edges")
        self.read_side_released = True

    def core_clock_running(self, running):
        """Stop or restart core_clk. A restart reads the words that the FIFO kept, one per core cycle."""
        if running and not self.core_clock:
            self.core_clock = True
            held, self.held_words = self.held_words, []
            # The kept words are all visible to the read side already, so they are read on consecutive
            # cycles whatever the arrival timing.
            pace, arrival = self.cycles_per_word, self.arrival
            self.cycles_per_word, self.arrival = 1.0, None
            self.bursts += 1
            self.burst = self.bursts
            self.take_words(held, kept=True)
            self.burst = None
            self.cycles_per_word, self.arrival = pace, arrival
        self.core_clock = running

    def take_words(self, words, kept=False):
        """Words in arrival order, each as (decisions, samples) or a 72-bit integer. While core_clk runs the core
        takes each from the FIFO as it comes. Kept words were written into the FIFO while core_clk was stopped."""
        if words and not kept and not self.read_clock:
            raise AssertionError("no word can arrive while rd_clk is stopped")
        if words and not kept and not self.read_side_released:
            raise AssertionError("the read-channel side is still in the core reset taken while rd_clk was stopped")
        # with core_clk stopped the FIFO keeps the oldest words and drops the rest uncounted
        if not self.core_clock:
            for word in words:
                if len(self.held_words) < FIFO_DEPTH:
                    self.held_words.append(word)
                    self.fifo_writes += 1
                else:
                    self.dropped_words += 1
            return
        # Each call starts two cycles after the last, so that runs of consecutive cycles never join across
        # calls.
        position = self.arrival.random() if self.arrival else 0.0
        cycle = 0
        start = self.cycle + 2
        for word in words:
            self.cycle = start + cycle
            if not kept:
                self.fifo_writes += 1
            if isinstance(word, int):
                word = unpack_word(word)
            decisions, samples = word
            self._count(REG_WORDS)
            discarded, released = self.front.push(decisions, samples)
            if discarded:
                self._count(REG_DISCARDED_WORDS)
            dispatched = self._release(released) if self.measuring else []
            self._dispatch(dispatched)

            position += self.cycles_per_word
            arrival = math.floor(position) + (self.arrival.randrange(2) if self.arrival else 0)
            while cycle + 1 < arrival and self.lanes < 4:
                self.cycle = start + cycle + 1
                self._queue_cycle([])
                cycle += 1
            cycle = max(cycle + 1, arrival)
        self.cycle = start + cycle
        self._drain_queue()

    def _release(self, released):
        dispatched = []
        for edge in released:
            if edge.run_before is None:
                continue
            if edge.run_before == 1 or edge.run_after == 1:
                self._count(REG_SHORT_RUN_EDGES)
                continue
            edge.setting = self.registers[REG_SETTING]
            edge.address = 32 * edge.setting + edge.edge_class
            dispatched.append(edge)
        return dispatched

    def _dispatch(self, edges):
        self.dispatched_edges += len(edges)
        if self.lanes == 4:
            if len(edges) > 4:
                raise AssertionError("more than four dispatched edges in one word")
            for lane, edge in enumerate(edges):
                self._lane_take(lane, edge)
        else:
            self._queue_cycle(edges)

    def _queue_cycle(self, edges):
        for lane in range(self.lanes):
            if not self.queue:
                break
            self._lane_take(lane, self.queue.popleft())
        for edge in edges:
            if len(self.queue) < QUEUE_DEPTH:
                edge.queued = self.cycle
                self.queue.append(edge)
            else:
                self._count(REG_QUEUE_SKIPS)

    def _drain_queue(self):
        while self.queue:
            self._queue_cycle([])
            self.cycle += 1

    def _lane_take(self, lane, edge):
        metric = measure_edge(edge.bits, edge.samples, self.registers[REG_TAPS],
                              self.registers[REG_OFFSET], self.registers[REG_SHIFT])
        edge.lane = lane
        edge.metric = metric
        edge.cycle = self.cycle
        edge.before = self.stats[lane][edge.address]
        self.span_takes.append((self.cycle, self.burst))
        self._count_lane(REG_LANE_EDGES, lane)
        if metric.saturated:
            self._count_lane(REG_LANE_SATURATED, lane)
        if metric.negative:
            self._count_lane(REG_LANE_NEGATIVE, lane)
        self.stats[lane][edge.address] = accumulate(self.stats[lane][edge.address], metric.x, metric.square)
        self.log.append(edge)

    def _count(self, register):
        self.counters[register] = saturate_counter(self.counters[register] + 1)

    def _count_lane(self, register, lane):
        self.lane_counters[register][lane] = saturate_counter(self.lane_counters[register][lane] + 1)

    # TABLE PORT

    def write_clock_running(self, running):
        self.write_clock = running

    def table_port(self, address, after_reset=False):
        """Answer to one address as (valid, entry)."""
        if after_reset or not self.port_serving:
            return 0, 0
        return 1, self.tables[self.active][address & 0xFF]

    def take_swap(self):
        if not self.swap_pending:
            return
        if not self.write_clock:
            raise AssertionError("a swap cannot be taken while wr_clk is stopped")
        self.active ^= 1
        self.swap_pending = False
        self.port_serving = True

    # WORK THAT ENDS LATER

    def finish_drain(self):
        self._drain_queue()
        self.draining = False

    def finish_clear(self):
        self.clearing = False

    def finish_update(self):
        if not self.updating:
            return
        result = self.pending_update
        self.tables[1 - self.active] = result.shadow
        self.shadow_incomplete = False
        self.power_strobes += 1
        self.power_limited = result.limited
        if result.power_step is None:
            self.power_step = None
            self.registers[REG_POWER_LEVEL] = None
        else:
            self.power_step = result.power_step
            level = to_signed(self.registers[REG_POWER_LEVEL], 16) + result.power_step
            self.registers[REG_POWER_LEVEL] = limit(level, -32768, 32767) & 0xFFFF
        self.updating = False
        self.pending_update = None

    def settle(self, mask):
        """End the work behind each STATUS bit of mask, as a POLL for that bit to fall does."""
        if mask & DRAINING:
            self.finish_drain()
        if mask & CLEARING:
            self.finish_clear()
        if mask & UPDATING:
            self.finish_update()
        if mask & SWAP_PENDING:
            self.take_swap()

    def status(self, mask=0x1FF):
        """STATUS bits of mask, or None when a bit of mask is unknown."""
        if mask & POWER_LIMITED and self.power_limited is None:
            return None
        if mask & SHADOW_INCOMPLETE and self.shadow_incomplete is None and not self.updating:
            return None
        value = 0
        value |= MEASURING if self.measuring else 0
        value |= DRAINING if self.draining else 0
        value |= CLEARING if self.clearing else 0
        value |= UPDATING if self.updating else 0
        value |= SWAP_PENDING if self.swap_pending else 0
        value |= ACTIVE_TABLE if self.active else 0
        value |= TABLE_LOADED if self.table_loaded else 0
        value |= POWER_LIMITED if self.power_limited else 0
        # the flag shows only while no pass runs
        value |= SHADOW_INCOMPLETE if self.shadow_incomplete and not self.updating else 0
        return value & mask

    # REGISTERS

    def register_known(self, register):
        return register <= REG_POWER_LEVEL or REG_WORDS <= register <= REG_SPAN_CYCLES or \
            REG_LANE_EDGES <= register < REG_LANE_NEGATIVE + 4

    def read_register(self, register):
        if register == REG_ID:
            return 0x57534310 + self.lanes
        if register == REG_STATUS:
            return self.status()
        if register in self.registers:
            return self.registers[register]
        if register == REG_SPAN_CYCLES:
            return self.span_cycles()
        if register == REG_WORDS and self.words_uncertain:
            return ANY
        if register in self.counters:
            return self.counters[register]
        for base in LANE_COUNTERS:
            if base <= register < base + 4:
                lane = register - base
                return self.lane_counters[base][lane] if lane < self.lanes else 0
        raise KeyError(register)

    def span_cycles(self):
        """SPAN_CYCLES where the cycles of the edges taken are known: when every edge since the counters were
        cleared came from one read of the words that the FIFO kept, whose cycles follow each other."""
        bursts = {burst for cycle, burst in self.span_takes}
        if len(bursts) != 1 or None in bursts:
            return ANY
        cycles = [cycle for cycle, burst in self.span_takes]
        return max(cycles) - min(cycles) + 1

    def _write_busy(self, register):
        if register in (REG_LATENCY, REG_TAPS, REG_OFFSET, REG_SHIFT):
            return self.measuring or self.draining
        if register in (REG_UPDATE_CFG, REG_POWER_CFG, REG_POWER_LEVEL):
            return self.updating
        return False

    # PACKETS

    def command(self, words):
        """One command packet in, one response packet out (a list of words, ANY where timing decides)."""
        header = words[0]
        payload = list(words[1:])
        opcode = header >> 24
        tag = (header >> 16) & 0xFF
        argument = header & 0xFFFF

        handler = {
            OP_REG_WRITE: self._reg_write,
            OP_REG_READ: self._reg_read,
            OP_START: self._start,
            OP_STOP: self._stop,
            OP_CLEAR: self._clear,
            OP_UPDATE: self._update,
            OP_SWAP: self._swap,
            OP_STATS_READ: self._stats_read,
            OP_TABLE_READ: self._table_read,
            OP_TABLE_WRITE: self._table_write,
        }.get(opcode)
        if handler is None:
            status, data = BAD_OPCODE, []
        else:
            status, data = handler(argument, payload)
        if status != OK:
            data = []
        return [response_header(opcode, tag, status, len(data))] + data

    def _reg_write(self, argument, payload):
        if len(payload) != 1:
            return BAD_LENGTH, []
        register = argument & 0xFF
        if register not in WRITE_MASKS:
            return BAD_ARG, []
        if self._write_busy(register):
            return BUSY, []
        self.registers[register] = payload[0] & WRITE_MASKS[register]
        if register == REG_LATENCY:
            self._restart()
        return OK, []

    def _reg_read(self, argument, payload):
        if payload:
            return BAD_LENGTH, []
        register = argument & 0xFF
        if not self.register_known(register):
            return BAD_ARG, []
        return OK, [self.read_register(register)]

    def _start(self, argument, payload):
        if payload:
            return BAD_LENGTH, []
        if self.draining or self.clearing or self.updating:
            return BUSY, []
        self.measuring = True
        return OK, []

    def _stop(self, argument, payload):
        if payload:
            return BAD_LENGTH, []
        # The edges of the last word stay in the front end. The next word releases them, and they are measured
        # if START has come again by then.
        if self.measuring:
            self.measuring = False
            self.draining = True
        return OK, []

    def _stopped_and_idle(self):
        return not (self.measuring or self.draining or self.clearing or self.updating)

    def _clear(self, argument, payload):
        if payload:
            return BAD_LENGTH, []
        if not self._stopped_and_idle():
            return BUSY, []
        self.stats = [[(0, 0, 0)] * 256 for _ in range(self.lanes)]
        self.counters = {register: 0 for register in COUNTERS}
        self.span_takes = []
        self.lane_counters = {register: [0] * self.lanes for register in LANE_COUNTERS}
        self.words_uncertain = False
        self.clearing = True
        return OK, []

    def _update(self, argument, payload):
        if payload:
            return BAD_LENGTH, []
        if not self._stopped_and_idle() or self.swap_pending:
            return BUSY, []
        self.pending_update = update_pass(self.stats, self.tables[self.active],
                                          self.registers[REG_UPDATE_CFG], self.registers[REG_POWER_CFG])
        self.updating = True
        self.shadow_incomplete = True
        return OK, []

    def _swap(self, argument, payload):
        if payload:
            return BAD_LENGTH, []
        if self.updating or self.swap_pending:
            return BUSY, []
        if self.shadow_incomplete is None:
            raise ValueError("SWAP after a pass whose last entry may or may not have been written")
        if self.shadow_incomplete:
            return INCOMPLETE, []
        self.swap_pending = True
        self.table_loaded = True
        return OK, []

    def _entry_count(self, payload):
        count = payload[0] & 0x1FF
        return count if 1 <= count <= 256 else None

    def _stats_read(self, argument, payload):
        if len(payload) != 1:
            return BAD_LENGTH, []
        lane = (argument >> 8) & 3
        count = self._entry_count(payload)
        if count is None or lane >= self.lanes:
            return BAD_ARG, []
        if not self._stopped_and_idle():
            return BUSY, []
        first = argument & 0xFF
        data = []
        for index in range(count):
            data.extend(entry_words(self.stats[lane][(first + index) & 0xFF]))
        return OK, data

    def _table_read(self, argument, payload):
        if len(payload) != 1:
            return BAD_LENGTH, []
        count = self._entry_count(payload)
        if count is None:
            return BAD_ARG, []
        if self.updating or self.swap_pending:
            return BUSY, []
        first = argument & 0xFF
        shadow = self.tables[1 - self.active]
        return OK, [shadow[(first + index) & 0xFF] for index in range(count)]

    def _table_write(self, argument, payload):
        status = OK if 1 <= len(payload) <= 256 else BAD_LENGTH
        if status == OK and (self.updating or self.swap_pending):
            return BUSY, []
        # an overlong packet still writes its first 256 entries
        if payload and not (self.updating or self.swap_pending):
            first = argument & 0xFF
            shadow = self.tables[1 - self.active]
            for index, value in enumerate(payload[:256]):
                shadow[(first + index) & 0xFF] = value & 0xFFFFFFFF
            # The flag is set at the first entry and falls after the last word if it was clear before, or if
            # all 256 entries were written with status OK.
            if status == OK and len(payload) == 256:
                self.shadow_incomplete = False
        return status, []

    def cut_table_write(self, argument, payload, unsettled=0):
        """A TABLE_WRITE of which the words of payload were taken before a core reset cut it short. They are
        written, and the flag that the first of them set stays set. The caller resets the core next. The
        last `unsettled` words may still be on their way to the table at the reset, which the ports do not
        fix, so each of their entries is known only where the word equals what the shadow held."""
        if self.updating or self.swap_pending:
            raise ValueError("a TABLE_WRITE refused with BUSY writes nothing")
        first = argument & 0xFF
        shadow = self.tables[1 - self.active]
        words = payload[:256]
        for index, value in enumerate(words):
            address = (first + index) & 0xFF
            if index < len(words) - unsettled or shadow[address] == value & 0xFFFFFFFF:
                shadow[address] = value & 0xFFFFFFFF
            else:
                shadow[address] = None
        if payload:
            self.shadow_incomplete = True


# PACKET AND WORD ENCODING

def command_header(opcode, tag, argument):
    return ((opcode & 0xFF) << 24) | ((tag & 0xFF) << 16) | (argument & 0xFFFF)


def response_header(opcode, tag, status, count):
    return ((opcode & 0xFF) << 24) | ((tag & 0xFF) << 16) | ((status & 0xF) << 12) | (count & 0xFFF)


def pack_word(decisions, samples):
    value = (decisions & 0xFF) << 64
    for k, sample in enumerate(samples):
        value |= (sample & 0xFF) << (8 * k)
    return value


def unpack_word(value):
    return (value >> 64) & 0xFF, [to_signed(value >> (8 * k), 8) for k in range(8)]
