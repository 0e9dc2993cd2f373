"""Transaction-level model of the timer slice, timed in core clock cycles."""

from __future__ import annotations

import copy
import heapq
from collections import Counter, deque
from dataclasses import dataclass, field, replace
from itertools import product

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1
SLOTS = 512
WAYS = 2
BINS = 64
PORT_DEPTH = 6
NEVER = 1 << 62

ARM = 1
CANCEL = 2
RETRANSMISSION = 0
KEEPALIVE = 1
ON_TIME = 0
LATE = 1
SLOT_FULL = 2
BIN_FULL = 3
OKAY = 0
SLVERR = 2

REGISTERS = {
    0x000: "CTRL",
    0x004: "STATUS",
    0x008: "TICK_DIV",
    0x00C: "BIN_SHIFT",
    0x010: "HOST_BASE_LO",
    0x014: "HOST_BASE_HI",
    0x018: "NOW_LO",
    0x01C: "NOW_HI",
    0x020: "ARMS",
    0x024: "CANCELS",
    0x028: "EXPIRED",
    0x02C: "LATE",
    0x030: "SLOT_FULL",
    0x034: "BIN_FULL",
    0x038: "REFILLS",
    0x03C: "DMA_ERRORS",
    0x040: "DROPPED",
    0x044: "BAD_CMDS",
}
ADDRESSES = {name: address for address, name in REGISTERS.items()}
COUNTERS = tuple(REGISTERS[address] for address in range(0x020, 0x048, 4))
OVERFLOW_COUNTER = {LATE: "LATE", SLOT_FULL: "SLOT_FULL", BIN_FULL: "BIN_FULL"}


class ModelError(Exception):
    """The case depends on something the specification leaves open, or the bench cannot run it."""


def window(time):
    return (time >> 8) & MASK32


def before(a, b):
    return (a - b) & MASK40 >= 1 << 39


def slot_waits(deadline, cursor):
    # The slot still holds time deadline - 512 while the scanner has not finished it, compared
    # modulo 2^40 so that it holds at the counter's wrap and after a reset
    return not before((deadline - SLOTS) & MASK40, cursor)


def table_word(handle):
    return handle & 0xFF3


def command(op, kind, handle, timeout=0):
    return (op << 62) | (kind << 60) | (handle << 48) | (timeout & MASK40)


def merge(current, data, strobe):
    for lane in range(4):
        if strobe >> lane & 1:
            current = (current & ~(0xFF << 8 * lane)) | (data & (0xFF << 8 * lane))
    return current & MASK32


def classify(deadline, now, oldest):
    if before(deadline, now):
        return "late", 0
    if (window(deadline) - window(now)) & MASK32 <= 1:
        return "near", deadline & (SLOTS - 1)
    if (window(deadline) - oldest) & MASK32 <= 63:
        return "far", window(deadline) & 63
    return "farx", (oldest + 63) & 63


@dataclass(frozen=True)
class Record:
    handle: int
    kind: int
    status: int
    deadline: int

    @property
    def word(self):
        return (self.handle << 52) | (self.kind << 50) | (self.status << 48) | self.deadline

    @classmethod
    def from_word(cls, word):
        return cls((word >> 52) & 0xFFF, (word >> 50) & 3, (word >> 48) & 3, word & MASK40)


EMPTY_RECORD = Record(0, 0, 0, 0)


@dataclass(frozen=True)
class Entry:
    state: str
    slot: int = 0
    way: int = 0
    bin: int = 0
    offset: int = 0
    kind: int = 0

    @property
    def word(self):
        if self.state == "near":
            return 0x4000 | self.slot << 2 | self.way
        if self.state == "far":
            return 0x8000 | self.kind << 14 | self.bin << 8 | self.offset
        return 0x2000 | self.bin


# Stimulus items

@dataclass
class Item:
    time: int


@dataclass
class Command(Item):
    word: int


@dataclass
class Write(Item):
    address: int
    data: int
    strobe: int = 0xF


@dataclass
class Read(Item):
    address: int
    mask: int = MASK32


@dataclass
class Hold(Item):
    cycles: int


@dataclass
class Host(Item):
    latency: int
    reorder: bool = False
    read_error: bool = False
    write_error: bool = False
    slow_writes: bool = False


@dataclass
class Reset(Item):
    lite: bool
    cycles: int


@dataclass
class End(Item):
    pass


@dataclass(frozen=True)
class Timing:
    """Delays that the specification bounds but does not fix, for one run of the model."""

    phase: int = 0
    bench_gap: int = 1
    register_cycles: int = 24
    read_sample: int = 12
    write_apply: int = 12
    accept_delay: int = 1
    host_latency: int = 100
    decode: int = 2
    commit: int = 6
    scan: int = 16
    catch_up: int = 12
    exp_resume: int = 3
    queue: int = 10
    staging_refill: int = 20
    host_overhead: int = 40
    write_latency: int | None = None
    name: str = "nominal"


PIPE = {
    "fast": dict(decode=1, commit=3, scan=6, catch_up=2, exp_resume=2, staging_refill=10,
                 host_overhead=20, write_latency=20),
    "slow": dict(decode=3, commit=12, scan=64, catch_up=24, exp_resume=8, staging_refill=40,
                 host_overhead=80, write_latency=None),
}
BENCH = {
    "early": dict(phase=-6, bench_gap=0, register_cycles=12, read_sample=6, write_apply=6,
                  accept_delay=1, host_latency=16),
    "late": dict(phase=6, bench_gap=1, register_cycles=40, read_sample=30, write_apply=30,
                 accept_delay=150, host_latency=400),
}
VARIANTS = [
    Timing(queue=queue, name=f"{pipe}-{bench}-q{queue}", **PIPE[pipe], **BENCH[bench])
    for pipe, bench, queue in product(PIPE, BENCH, (8, 12))
]


class Bin:
    def __init__(self):
        self.staging = []
        self.batches = 0
        self.write_done = 0

    @property
    def records(self):
        return 8 * self.batches + len(self.staging)


class Operation:
    def __init__(self, source, handle, accept):
        self.source = source
        self.handle = handle
        self.accept = accept
        self.issue = None
        self.ready = NEVER
        self.op = 0
        self.kind = 0
        self.timeout = 0
        self.deadline = None
        self.record = None
        self.window = 0
        self.bin = 0
        self.decision = None
        self.stalled = False


class Prefetch:
    def __init__(self, target, index):
        self.window = target
        self.bin = index
        self.remaining = 0


class Slice:
    def __init__(self, timing=None, ways=WAYS):
        if ways not in (2, 4):
            raise ValueError(f"{ways} ways a slot, where 8 or 16 wheel banks give 2 or 4")
        self.timing = timing or Timing()
        self.ways = ways
        self.cycle = 0
        self.generation = 0
        self.events = []
        self.order = 0
        self.wakes = set()
        self.records = []
        self.host = {}
        self.host_writes = []
        self.host_reads = []
        self.holds = []
        self.latency = self.timing.host_latency
        self.reorder = False
        self.read_error = False
        self.write_error = False
        self.waiting = deque()
        self.accepted = {}
        self.bench_free = 0
        self.bench_time = None
        self.reset_core(0)

    # Core reset

    def reset_core(self, release):
        self.generation += 1
        self.wakes = set()
        self.enable = False
        self.held_time = None
        self.tick_div = 900
        self.bin_shift = 14
        self.host_base = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.dma_error = False
        self.now_high = 0
        self.now = 0
        self.last_tick = release
        self.counted = 0
        self.next_tick = NEVER
        self.port_open = NEVER
        self.cursor = 0
        self.scan_free = release
        self.ticks = deque(maxlen=8)
        self.table = {}
        self.wheel = [[None] * self.ways for _ in range(SLOTS)]
        self.bins = [Bin() for _ in range(BINS)]
        self.pf_w = 1
        self.prefetch = None
        self.pipeline = deque()
        self.output = deque()
        self.word_issue = {}
        self.released = release
        self.clear_done = release + 256
        self.at(release, self.prefetch_try)

    # Events

    def at(self, cycle, action, *args, first=False, bench=False):
        generation = None if bench else self.generation
        heapq.heappush(self.events, (cycle, 0 if first else 1, self.order, generation, action, args))
        self.order += 1

    def run_until(self, cycle):
        while self.events:
            when, priority, _, generation, action, args = self.events[0]
            if when > cycle or (when == cycle and priority):
                break
            heapq.heappop(self.events)
            if generation is not None and generation != self.generation:
                continue
            self.cycle = max(self.cycle, when)
            action(*args)
        self.cycle = max(self.cycle, cycle)

    def now_at(self, cycle):
        if self.enable and cycle >= self.next_tick:
            return (self.now + 1) & MASK40
        return self.now

    # Time base

    def set_enable(self, on):
        if on and not self.enable:
            self.enable = True
            self.held_time = None
            self.last_tick = self.cycle - self.counted
            self.next_tick = self.cycle + max(self.tick_div - self.counted, 1)
            self.at(self.next_tick, self.tick, self.next_tick, first=True)
            self.port_open = max(self.cycle + self.timing.accept_delay, self.clear_done)
            self.at(self.port_open, self.accept_waiting)
        elif not on and self.enable:
            self.enable = False
            self.counted = self.tick_div - (self.next_tick - self.cycle)
            self.next_tick = NEVER
            self.port_open = NEVER

    def set_divider(self, value):
        self.tick_div = value
        if self.enable:
            self.next_tick = max(self.last_tick + value, self.cycle + 1)
            self.at(self.next_tick, self.tick, self.next_tick, first=True)

    def tick(self, when):
        if not self.enable or when != self.next_tick:
            return
        self.now = (self.now + 1) & MASK40
        self.last_tick = self.cycle
        self.ticks.append((self.now, self.cycle))
        self.counted = 0
        self.next_tick = self.cycle + self.tick_div
        self.at(self.next_tick, self.tick, self.next_tick, first=True)
        if self.now & 255 == 0:
            self.prefetch_try()
        self.at(self.cycle + max(self.timing.scan, 4), self.scan)

    # Expiry scanner and port

    def due(self, time):
        # A slot waits at least 4 cycles after the tick that made it due, so that every insert
        # that took a way in it before the tick has been written to its bank. The scan delay is
        # counted from that tick, so that it holds with a divider below it too.
        if not before(time, self.now):
            return False
        for value, cycle in self.ticks:
            if value == (time + 1) & MASK40:
                return self.cycle >= cycle + max(self.timing.scan, 4)
        return True

    def scan(self):
        while self.due(self.cursor):
            slot = self.cursor & (SLOTS - 1)
            ways = self.wheel[slot]
            occupied = any(record is not None for record in ways)
            # The rate at which a scanner that is behind works through slots that hold records
            # is not specified, so the variants take from 2 to 24 cycles for each.
            if occupied and self.cycle < self.scan_free:
                self.at(self.scan_free, self.scan)
                return
            for way, record in enumerate(ways):
                if record is None:
                    continue
                if len(self.output) >= self.timing.queue:
                    return
                ways[way] = None
                entry = self.table.pop(record.handle)
                assert entry == Entry("near", slot=slot, way=way)
                if self.command_in_flight(record.handle):
                    self.counters["DROPPED"] += 1
                else:
                    self.output.append(record)
                    self.flush()
            if occupied:
                self.scan_free = self.cycle + self.timing.catch_up
            self.cursor = (self.cursor + 1) & MASK40
            self.wake()

    def command_in_flight(self, handle, behind=None):
        operations = list(self.pipeline)
        if behind is not None:
            operations = operations[operations.index(behind) + 1:]
        return any(operation.source == "command" and operation.handle == handle for operation in operations)

    def ready(self):
        return not any(start <= self.cycle < end for start, end in self.holds)

    def flush(self):
        if not self.ready():
            return
        while self.output:
            record = self.output.popleft()
            # The bench guesses the held counter from its own phase, so a case leaves the
            # slice idle while it is disabled.
            if self.held_time is not None:
                raise ModelError(f"record {record} leaves while the counter is held at {self.now}")
            self.records.append((self.cycle, self.now, record))
            if record.status == ON_TIME:
                self.counters["EXPIRED"] += 1

    def release(self):
        self.flush()
        self.scan()
        self.wake()

    def kill(self, handle):
        kept = deque(record for record in self.output if record.handle != handle)
        self.counters["DROPPED"] += len(self.output) - len(kept)
        self.output = kept

    # Arm port and ingress pipeline

    def port_ready(self):
        if not self.enable or self.cycle < self.port_open:
            return False
        waiting = sum(1 for operation in self.pipeline if operation.issue is None or operation.issue > self.cycle)
        stalled = bool(self.pipeline) and self.pipeline[0].stalled
        return waiting < 3 and not (stalled and len(self.pipeline) >= PORT_DEPTH)

    def accept_waiting(self):
        while self.waiting and self.port_ready():
            self.accept(self.waiting.popleft())
        if self.waiting and self.enable and self.cycle >= self.port_open:
            later = [operation.issue for operation in self.pipeline
                     if operation.issue is not None and operation.issue > self.cycle]
            if later:
                self.at(min(later), self.accept_waiting)

    def accept(self, item):
        word = item.word
        op = word >> 62
        kind = (word >> 60) & 3
        handle = (word >> 48) & 0xFFF
        timeout = word & MASK40
        if timeout >> 39:
            timeout = (1 << 39) - 1
        self.accepted[id(item)] = self.cycle
        if op not in (ARM, CANCEL) or kind > KEEPALIVE:
            self.counters["BAD_CMDS"] += 1
            return
        self.kill(handle)
        operation = Operation("command", handle, self.cycle)
        operation.op = op
        operation.kind = kind
        operation.timeout = timeout
        self.enter(operation)

    def enter(self, operation):
        # Behind a held H3 only H0 to H2 fill up; later ops wait in the skid and take their
        # deadline when they move on.
        stalled = bool(self.pipeline) and self.pipeline[0].stalled
        self.pipeline.append(operation)
        if stalled and len(self.pipeline) > 4:
            return
        self.schedule_issue(operation, len(self.pipeline) - 1)

    def schedule_issue(self, operation, position):
        previous = self.pipeline[position - 1] if position else None
        decoded = self.cycle + self.timing.decode
        issue = decoded
        if previous is not None:
            issue = max(issue, previous.issue + 1)
            decoded = max(decoded, previous.issue)
        issue = max(issue, self.word_issue.get(table_word(operation.handle), -NEVER) + 4)
        self.word_issue[table_word(operation.handle)] = issue
        operation.issue = issue
        operation.ready = issue + self.timing.commit
        if operation.source == "command":
            operation.deadline = (self.now_at(decoded) + operation.timeout) & MASK40
        self.schedule_wake(operation.ready)

    def schedule_wake(self, cycle):
        if cycle not in self.wakes:
            self.wakes.add(cycle)
            self.at(cycle, self.woken, cycle)

    def woken(self, cycle):
        self.wakes.discard(cycle)
        self.wake()

    def wake(self):
        while self.pipeline:
            head = self.pipeline[0]
            if head.ready > self.cycle:
                self.schedule_wake(head.ready)
                break
            if not self.commit(head):
                head.stalled = True
                break
            self.pipeline.popleft()
            for position, operation in enumerate(self.pipeline):
                if operation.issue is None:
                    self.schedule_issue(operation, position)
            if self.pipeline:
                self.pipeline[0].ready = max(self.pipeline[0].ready, self.cycle + 1)
        self.accept_waiting()
        if self.prefetch is None:
            self.prefetch_try()

    def commit(self, operation):
        if operation.source == "refill":
            return self.commit_refill(operation)
        entry = self.table.get(operation.handle)
        if operation.op == CANCEL:
            self.counters["CANCELS"] += 1
            self.retire(operation.handle, entry)
            return True
        record = Record(operation.handle, operation.kind, ON_TIME, operation.deadline)
        return self.place(operation, entry, record, arm=True)

    def commit_refill(self, operation):
        record = operation.record
        entry = self.table.get(record.handle)
        if entry is None or entry.state not in ("far", "farx") or entry.bin != operation.bin:
            self.refill_passed()
            return True
        if entry.state == "far":
            deadline = ((operation.window << 8) | entry.offset) & MASK40
            record = Record(record.handle, entry.kind, ON_TIME, deadline)
        else:
            record = replace(record, status=ON_TIME)
        if not self.place(operation, entry, record, arm=False):
            return False
        self.counters["REFILLS"] += 1
        self.refill_passed()
        return True

    def place(self, operation, entry, record, arm):
        decision, where = classify(record.deadline, self.now, self.pf_w)
        operation.decision = decision
        if decision == "late":
            return self.overflow(operation, entry, record, LATE, arm)
        if decision == "near":
            if slot_waits(record.deadline, self.cursor):
                return False
            # A re-arm into the slot that holds its own record keeps that way
            if entry is not None and entry.state == "near" and entry.slot == where:
                way = entry.way
            else:
                way = self.free_way(where)
            if way is None:
                return self.overflow(operation, entry, record, SLOT_FULL, arm)
            self.retire(record.handle, entry)
            self.wheel[where][way] = record
            self.table[record.handle] = Entry("near", slot=where, way=way)
        elif decision == "far" and entry is not None and entry.state == "far" and entry.bin == where:
            self.table[record.handle] = Entry("far", bin=where, offset=record.deadline & 255, kind=record.kind)
        else:
            if self.bins[where].records >= (1 << self.bin_shift) // 8:
                return self.overflow(operation, entry, record, BIN_FULL, arm)
            self.retire(record.handle, entry)
            self.append(where, record)
            if decision == "far":
                self.table[record.handle] = Entry("far", bin=where, offset=record.deadline & 255, kind=record.kind)
            else:
                self.table[record.handle] = Entry("farx", bin=where)
        if arm:
            self.counters["ARMS"] += 1
        return True

    def overflow(self, operation, entry, record, status, arm):
        if len(self.output) >= self.timing.queue:
            return False
        self.retire(record.handle, entry)
        self.counters[OVERFLOW_COUNTER[status]] += 1
        if arm:
            self.counters["ARMS"] += 1
        if self.command_in_flight(record.handle, behind=operation):
            self.counters["DROPPED"] += 1
        else:
            self.output.append(replace(record, status=status))
            self.flush()
        return True

    def retire(self, handle, entry):
        if entry is not None and entry.state == "near":
            self.wheel[entry.slot][entry.way] = None
        self.table.pop(handle, None)

    def free_way(self, slot):
        for way, record in enumerate(self.wheel[slot]):
            if record is None:
                return way
        return None

    # Far tier

    def region(self, index):
        return (self.host_base + (index << self.bin_shift)) & MASK64

    def append(self, index, record):
        bin_ = self.bins[index]
        bin_.staging.append(record)
        if len(bin_.staging) < 8:
            return
        address = self.region(index) + 64 * bin_.batches
        batch = tuple(bin_.staging)
        bin_.staging = []
        bin_.batches += 1
        error = self.write_error
        self.write_error = False
        if not error:
            self.host[address] = batch
        self.host_writes.append((self.cycle, address, batch, error))
        latency = self.latency if self.timing.write_latency is None else self.timing.write_latency
        done = self.cycle + latency + self.timing.host_overhead
        bin_.write_done = max(bin_.write_done, done)
        if error:
            self.at(done, self.dma_failure)

    def dma_failure(self):
        self.counters["DMA_ERRORS"] += 1
        self.dma_error = True

    def prefetch_try(self):
        if self.prefetch is not None:
            return
        target = self.pf_w
        if (window(self.now) + 1 - target) & MASK32 >= 1 << 31:
            return
        index = target & 63
        bin_ = self.bins[index]
        if bin_.write_done > self.cycle:
            self.at(bin_.write_done, self.prefetch_try)
            return
        if self.pipeline and self.pipeline[0].stalled and self.pipeline[0].decision in ("far", "farx"):
            return
        self.prefetch = Prefetch(target, index)
        start = self.cycle + self.timing.staging_refill
        handoffs = [(start + position, record) for position, record in enumerate(reversed(bin_.staging))]
        # Host reads leave two cycles apart, and from the seventeenth batch on each waits for
        # a refill buffer slot to empty.
        free = start + len(handoffs)
        emptied = []
        for order, batch in enumerate(range(bin_.batches - 1, -1, -1)):
            address = self.region(index) + 64 * batch
            issue = start + 2 * order if order < 16 else emptied[order - 16] + 1
            arrival = issue + self.latency + self.timing.host_overhead
            if self.reorder:
                arrival += 8 * (order % 16)
            error = self.read_error
            self.read_error = False
            data = self.host.get(address, (EMPTY_RECORD,) * 8)
            self.host_reads.append((issue, address, data, error))
            if error:
                self.at(arrival, self.dma_failure)
                emptied.append(arrival)
                continue
            free = max(free, arrival)
            for record in reversed(data):
                handoffs.append((free, record))
                free += 1
            emptied.append(free)
        bin_.staging = []
        bin_.batches = 0
        self.prefetch.remaining = len(handoffs)
        for cycle, record in handoffs:
            self.at(cycle, self.hand_off, record, target, index, first=True)
        if not handoffs:
            self.at(start, self.prefetch_done)

    def hand_off(self, record, target, index):
        operation = Operation("refill", record.handle, self.cycle)
        operation.record = record
        operation.window = target
        operation.bin = index
        self.enter(operation)

    def refill_passed(self):
        self.prefetch.remaining -= 1
        if self.prefetch.remaining == 0:
            self.prefetch_done()

    def prefetch_done(self):
        self.prefetch = None
        self.pf_w = (self.pf_w + 1) & MASK32
        self.prefetch_try()

    # Registers

    def register_value(self, name):
        if name == "CTRL":
            return int(self.enable)
        if name == "STATUS":
            behind = (window(self.now) - self.pf_w) & MASK32 < 1 << 31
            return int(self.cycle >= self.released + 300) | self.dma_error << 1 | behind << 2
        if name == "TICK_DIV":
            return self.tick_div
        if name == "BIN_SHIFT":
            return self.bin_shift
        if name == "HOST_BASE_LO":
            return self.host_base & 0xFFFFFFC0
        if name == "HOST_BASE_HI":
            return self.host_base >> 32
        if name == "NOW_LO":
            return self.now & MASK32
        if name == "NOW_HI":
            return self.now_high
        return self.counters[name] & MASK32

    def read_register(self, address):
        name = REGISTERS.get(address & 0xFFC)
        if name is None:
            return 0, SLVERR, MASK32
        value = self.register_value(name)
        known = MASK32
        if name == "NOW_LO":
            self.now_high = self.now >> 32
        if name == "STATUS" and self.cycle < self.released + 300:
            known &= ~1
        return value, OKAY, known

    def write_register(self, address, data, strobe):
        name = REGISTERS.get(address & 0xFFC)
        if name is None:
            return SLVERR
        merged = merge(self.register_value(name), data, strobe)
        if name == "CTRL":
            self.set_enable(merged & 1)
        elif name == "STATUS":
            if strobe & 1 and data & 2:
                self.dma_error = False
        elif name == "TICK_DIV":
            if merged & 0xFFFF < 16:
                return SLVERR
            self.set_divider(merged & 0xFFFF)
        elif name == "BIN_SHIFT":
            if self.enable or not 6 <= merged & 0x1F <= 16:
                return SLVERR
            self.bin_shift = merged & 0x1F
        elif name in ("HOST_BASE_LO", "HOST_BASE_HI"):
            if self.enable:
                return SLVERR
            if name == "HOST_BASE_LO":
                self.host_base = (self.host_base & ~MASK32) | (merged & 0xFFFFFFC0)
            else:
                self.host_base = (self.host_base & MASK32) | merged << 32
        return OKAY

    # Bench items

    def start_of(self, time):
        if not self.enable:
            if time not in (self.now, self.held_time):
                raise ModelError(f"item at {time} while the counter is held at {self.now}")
            return max(self.cycle, self.bench_free)
        if time == self.now and self.bench_time == time:
            start = max(self.cycle, self.bench_free)
        else:
            if not before(self.now, time):
                raise ModelError(f"item at {time} comes after the counter reached {self.now}")
            while self.now != time:
                self.run_until(self.next_tick)
            # The bench finds the tick phase from two register reads, so its middle of a
            # microsecond is known to a few cycles whatever the divider.
            start = self.last_tick + self.tick_div // 2 + self.timing.phase
            if start < self.bench_free:
                raise ModelError(f"items before microsecond {time} run into its middle")
        if start >= self.next_tick:
            raise ModelError(f"items of microsecond {time} run past its end")
        return start

    def apply(self, item):
        if isinstance(item, End):
            self.finish(item.time)
            self.starts.append(self.cycle)
            return None
        start = self.start_of(item.time)
        self.starts.append(start)
        # Items of later microseconds keep the phase of the hold's own item, so a hold that ends
        # next to an item races it at the port.
        if any(abs(start - until) < 20 for _, until in self.holds):
            raise ModelError(f"item at {item.time} starts where exp_ready goes high again")
        self.run_until(start)
        tick = self.next_tick
        was_enabled = self.enable
        divider = self.tick_div
        result = None
        if isinstance(item, Command):
            self.waiting.append(item)
            self.accept_waiting()
            end = start + 1
            if self.enable:
                while id(item) not in self.accepted:
                    if not self.events or self.events[0][0] >= tick:
                        raise ModelError(f"command at {item.time} is not accepted within its microsecond")
                    self.run_until(self.events[0][0] + 1)
                end = self.accepted[id(item)] + 1
        elif isinstance(item, Write):
            self.run_until(start + self.timing.write_apply)
            result = self.write_register(item.address, item.data, item.strobe)
            end = start + self.timing.register_cycles
        elif isinstance(item, Read):
            self.run_until(start + self.timing.read_sample)
            result = self.read_register(item.address)
            end = start + self.timing.register_cycles
        elif isinstance(item, Hold):
            until = start + 1 + item.cycles + self.timing.exp_resume
            self.holds.append((start + 1, until))
            self.at(until, self.release, bench=True)
            end = start + 1
        elif isinstance(item, Host):
            self.latency = item.latency
            self.reorder = item.reorder
            self.read_error = item.read_error
            self.write_error = item.write_error
            end = start + 1
        elif isinstance(item, Reset):
            end = start + item.cycles + 1
            if not item.lite:
                self.check_quiet(self.now, "core reset")
                self.epoch = len(self.records)
                self.output.clear()
                self.reset_core(start + item.cycles)
                self.bench_time = None
        else:
            raise TypeError(item)
        # After an enable or a lower divider the bench reads NOW_LO until it steps, which takes
        # up to a microsecond and three reads more, so a write that ends the microsecond early
        # is harmless. A higher divider must take effect inside the write's own microsecond.
        resync = self.enable and (not was_enabled or self.tick_div < divider)
        if resync:
            end += self.tick_div + 3 * self.timing.register_cycles
        if was_enabled and not self.enable:
            self.held_time = item.time
        self.bench_free = end + self.timing.bench_gap
        if self.enable and was_enabled and not resync:
            if end >= tick:
                raise ModelError(f"items of microsecond {item.time} run past its end")
            self.bench_time = item.time
        else:
            self.bench_time = None
        return result

    def finish(self, time):
        if self.enable:
            if not before(self.now, time):
                raise ModelError(f"end at {time} comes after the counter reached {self.now}")
            while self.now != time:
                self.run_until(self.next_tick)
        self.check_quiet(time, "end")
        if self.waiting:
            raise ModelError(f"commands still waiting at the end at {time}")

    def check_quiet(self, time, what):
        for _, microsecond, record in self.records[self.epoch:]:
            if not before(microsecond, (time - 2) & MASK40):
                raise ModelError(f"record {record} leaves within 2 us of the {what} at {time}")
        if self.output or self.pipeline:
            raise ModelError(f"work still in the slice at the {what} at {time}")
        for ways in self.wheel:
            for record in ways:
                if record is not None and before(record.deadline, (time + 8) & MASK40):
                    raise ModelError(f"record {record} falls due just after the {what} at {time}")

    def run(self, items):
        self.records = []
        self.starts = []
        self.epoch = 0
        return [self.apply(copy.copy(item)) for item in items]


@dataclass
class Outcome:
    records: list = field(default_factory=list)
    results: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    loose: list = field(default_factory=list)


def expected(items, ways=WAYS, variants=VARIANTS):
    """Runs every variant and keeps what they agree on. A record that leaves in different
    microseconds gets no time (None); cycles are those of the first variant, for ordering."""
    runs = []
    for timing in variants:
        model = Slice(timing, ways)
        try:
            results = model.run(items)
        except ModelError as error:
            raise ModelError(f"{timing.name}: {error}") from None
        runs.append((timing, results, model))

    first_timing, _, first_model = runs[0]
    reference = Counter(record for _, _, record in first_model.records)
    for timing, _, model in runs[1:]:
        other = Counter(record for _, _, record in model.records)
        if other != reference:
            missing = sorted(reference - other, key=str)
            extra = sorted(other - reference, key=str)
            raise ModelError(f"{timing.name} differs from {first_timing.name}: missing {missing}, extra {extra}")

    outcome = Outcome(starts=first_model.starts)
    for record in reference:
        per_run = [[(cycle, microsecond) for cycle, microsecond, other in model.records if other == record]
                   for _, _, model in runs]
        for position, (cycle, _) in enumerate(per_run[0]):
            values = sorted({leaves[position][1] for leaves in per_run})
            if len(values) == 1:
                outcome.records.append((cycle, values[0], record))
            else:
                outcome.records.append((cycle, None, record))
                outcome.loose.append((record, values))
    outcome.records.sort(key=lambda entry: (entry[0], entry[2].handle))

    for position, item in enumerate(items):
        answers = [results[position] for _, results, _ in runs]
        if isinstance(item, Write):
            if len(set(answers)) != 1:
                raise ModelError(f"write at {item.time} to {item.address:#x}: responses {answers} differ")
            outcome.results.append(answers[0])
        elif isinstance(item, Read):
            responses = {response for _, response, _ in answers}
            if len(responses) != 1:
                raise ModelError(f"read at {item.time} of {item.address:#x}: responses differ")
            known = item.mask
            for _, _, mask in answers:
                known &= mask
            values = {value & known for value, _, _ in answers}
            if len(values) != 1:
                raise ModelError(f"read at {item.time} of {item.address:#x}: values "
                                 f"{sorted(hex(value) for value in values)} differ")
            outcome.results.append((values.pop(), responses.pop(), known))
        else:
            outcome.results.append(None)
    return outcome
