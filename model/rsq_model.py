"""Cycle-level reference model of rsq_top, seen at its ports.

The model steps the block one clock cycle at a time: the reset synchronizer,
input stages with framing and header checks and the skew addition, two-cell
input queues and in_ready, the per-output round-robin allocator with
multicast and credits, the configuration decoder, the time base, and for
each partition the alignment to the bank phases, the heap, the eligibility
register, the release stage with its output queue, and the in_credit return.

What the model fixes exactly, and what it only bounds:

* Framing, header checks, configuration writes, the skew that each key
  takes and every in_error pulse are exact.
* Which cells reach which outputs, their order on each output and their
  content are exact for traffic inside the interface limits.  Equal keys may
  leave in either order, so the testbench accepts any order within a run of
  equal keys.
* The architecture bounds both latencies from above and leaves some register
  stages to the implementation: when a complete cell is first requested, the
  crossbar depth, the insertion cycle, the output path depth, the credit
  return, the phase after reset and the lag of in_ready after time_sync.
  These are the fields of Timing.  predict() runs the model with the fastest
  and the slowest legal choice of each, for both phases, and gives every
  release cycle as the range over those runs.  A cell that some runs release
  before a reset and others lose is optional.  A cell whose lead is below the
  L2 bound of the interface is late, and its place among the other cells of
  its output is left open.

Inside the limits every key held for one output lies less than 2^15 from
every other, so serial comparison is a total order there and the model keeps
the heap as a plain set rather than copying the pipelined heap.
"""

import heapq
from dataclasses import dataclass, field, replace

PLANES = 8
OUTPUTS = 8
HEAP_ENTRIES = 127
QUEUE_CELLS = 2
TIME_LAG = 3
MASK16 = 0xFFFF
HALF = 0x8000

TYPE_DATA = 0
TYPE_CONFIG = 1
CONFIG_EQ_DELAY = 8


def before(a, b):
    return ((a - b) & MASK16) >= HALF


def eligible(now, key, eq_delay):
    return ((now - key - eq_delay) & MASK16) < HALF


def header_fields(word):
    return word & MASK16, (word >> 16) & 0xF, (word >> 20) & 0xFF


def make_header(timestamp, cell_type, mask):
    return (timestamp & MASK16) | (cell_type & 0xF) << 16 | (mask & 0xFF) << 20


def config_writes(beat):
    writes = []
    for entry_index in range(8):
        entry = (beat >> (32 * entry_index)) & 0xFFFFFFFF
        if entry >> 31:
            writes.append(((entry >> 16) & 0xF, entry & MASK16))
    return writes


def config_entry(address, data):
    return 1 << 31 | (address & 0xF) << 16 | (data & MASK16)


# payload shared with the testbench

def mix32(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x7FEB352D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x846CA68B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def payload_word(cell_id, index):
    return mix32(((cell_id << 4) + index + 0x9E3779B9) & 0xFFFFFFFF)


def generated_beat(cell_id, header, second):
    """Beat data of a generated cell.

    A second beat carries type 1 and a full mask in bits 31:16, so a block
    that takes it for a first beat sees a configuration cell on plane 0 and a
    header error on the other planes.
    """
    data = 0
    if not second:
        data = header & 0xFFFFFFFF
        data |= (cell_id & 0xFFFFFFFF) << 32
        for index in range(2, 8):
            data |= payload_word(cell_id, index) << (32 * index)
        return data
    for index in range(8):
        data |= payload_word(cell_id, 8 + index) << (32 * index)
    data &= ~(0xFFFF << 16)
    data |= 0x0FF1 << 16
    return data


class Random32:
    """xorshift32, the sequence that the testbench uses for random out_ready."""

    def __init__(self, seed):
        self.state = (seed & 0xFFFFFFFF) or 1

    def next(self):
        value = self.state
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.state = value
        return value


# out_ready modes, numbered as in the testbench
READY_LOW = 0
READY_HIGH = 1
READY_1010 = 2
READY_1100 = 3
READY_RANDOM = 4
READY_ONE_IN = 5


class ReadyPattern:
    def __init__(self, output):
        self.output = output
        self.set(0, READY_HIGH, 0)

    def set(self, cycle, mode, param):
        self.mode = mode
        self.param = param
        self.start = cycle
        self.random = Random32((param << 8) + self.output + 1)

    def value(self, cycle):
        step = cycle - self.start
        if self.mode == READY_LOW:
            return False
        if self.mode == READY_HIGH:
            return True
        if self.mode == READY_1010:
            return step % 2 == 0
        if self.mode == READY_1100:
            return step % 4 < 2
        if self.mode == READY_RANDOM:
            return (self.random.next() & 0xFF) < self.param
        if self.mode == READY_ONE_IN:
            return step % self.param == 0
        raise ValueError(self.mode)


# stimulus

@dataclass
class Beat:
    plane: int
    first: bool
    data: int
    gap: int = 0
    not_before: int = 0
    cell_id: int = 0
    header: int = 0
    explicit: bool = False
    second: bool = False


@dataclass
class Event:
    cycle: int
    kind: str
    output: int = 0
    mode: int = 0
    param: int = 0


@dataclass
class Stimulus:
    name: str
    cycles: int
    initial_time: int
    beats: list = field(default_factory=lambda: [[] for _ in range(PLANES)])
    events: list = field(default_factory=list)


@dataclass(frozen=True)
class Timing:
    """Register stages that the specification leaves to the implementation.

    The top's pipeline up to the partition's pin register, the insertion in
    the cycle of the bank 0 write and the delay of a configuration write are
    fixed, and are constants below.
    """
    output_lag: int = 2         # extraction cycle to the first beat at the port, 2 to 5
    credit_lag: int = 3         # extraction cycle to a usable returned credit
    output_room: int = 6        # beats the output path holds, output register included
    count_pop: bool = False     # the room check counts a beat leaving in that cycle
    sync_lag: int = 1           # time_sync cycle to the first cycle of in_ready
    ready_lag: int = 4          # cycle r to the first cycle of in_ready
    phase_offset: int = 0       # phase in the partition's first running cycle


REQUEST_LAG = 1     # second beat accepted to the first request
CROSSBAR_LAG = 3    # grant cycle to the first beat in the partition's pin register
EQ_LAG = 1          # configuration register to the partition's pin register
PARTITION_LAG = 4   # cycle r to the partition's first running cycle

# every variant sustains one cell every two cycles, as the specification
# requires, so a five-cycle output path must count the beat leaving in the
# cycle of the room check
FAST = Timing(output_lag=2, credit_lag=3, output_room=7, count_pop=True, sync_lag=1, ready_lag=4)
SLOW = Timing(output_lag=5, credit_lag=9, output_room=6, count_pop=True, sync_lag=8, ready_lag=8)
MIDDLE = Timing(output_lag=4, credit_lag=8, output_room=6, count_pop=False, sync_lag=2, ready_lag=5)


def variants():
    return [replace(base, phase_offset=phase) for base in (FAST, SLOW, MIDDLE) for phase in (0, 1)]


# model state

class Cell:
    __slots__ = ("cell_id", "plane", "key", "mask", "beats", "first_accept",
                 "second_accept", "requestable", "pending", "waited", "eq_delay", "epoch")

    def __init__(self, plane, cell_id, key, mask, beats, first_accept, second_accept, requestable):
        self.cell_id = cell_id
        self.plane = plane
        self.key = key
        self.mask = mask
        self.beats = beats
        self.first_accept = first_accept
        self.second_accept = second_accept
        self.requestable = requestable
        self.pending = mask
        self.waited = set()
        self.eq_delay = 0
        self.epoch = 0


@dataclass
class Release:
    output: int
    cell_id: int
    key: int
    plane: int
    first_shown: int
    beat_cycles: list
    uncontended: bool
    inserted: int
    truncated: bool = False


class InputStage:
    def __init__(self, plane):
        self.plane = plane
        self.clear()

    def clear(self):
        self.port = None            # (beat, accept cycle, beat number)
        self.partial = None         # first beat waiting for its second
        self.queue = []             # complete cells, head first
        self.error_pulse = False
        self.partway = -10          # cycle in which the plane sends a beat 0
        self.leaving = []           # cycles at whose end a queue slot frees


class Partition:
    def __init__(self, output):
        self.output = output
        self.clear(10 ** 9)

    def clear(self, run_cycle):
        self.run_cycle = run_cycle
        self.arrivals = []          # [insert cycle, cell]
        self.heap = []              # (unwrapped key, insert cycle, id, cell)
        self.eligible_reg = False
        self.out_queue = []         # [available cycle, cell, beat index]
        self.popped = False
        self.last_extract = -100


class Block:
    def __init__(self, stimulus, timing):
        self.stimulus = stimulus
        self.timing = timing
        self.inputs = [InputStage(p) for p in range(PLANES)]
        self.partitions = [Partition(k) for k in range(OUTPUTS)]
        self.ready = [ReadyPattern(k) for k in range(OUTPUTS)]
        self.beat_count = [0] * PLANES
        self.last_accept = [-(10 ** 6)] * PLANES
        self.accepts = {}           # (plane, beat number) -> cycle
        self.drop_end = {}          # (plane, beat number) -> ends a dropped cell
        self.error_cycles = [[] for _ in range(PLANES)]
        self.releases = [[] for _ in range(OUTPUTS)]
        self.lost = set()
        self.accepted = []
        self.epoch = 0
        self.flush_cycles = []
        self.ready_history = [[] for _ in range(OUTPUTS)]
        self.rst_n = 0
        self.rst_n_history = [0, 0, 0]
        self.reset_release = 0
        self.clear_top()

    def clear_top(self):
        for stage in self.inputs:
            stage.clear()
        self.skew = [0] * PLANES
        self.eq_delay = 0
        self.eq_history = []
        self.credit = [HEAP_ENTRIES] * OUTPUTS
        self.credit_returns = []
        self.round_robin = [0] * OUTPUTS
        self.output_busy = [-10] * OUTPUTS
        self.sync_seen = None
        self.ready_reg = [False] * PLANES
        self.in_transit = []        # [arrival cycle, output, cell]

    def fabric_time(self, cycle):
        return (self.stimulus.initial_time + cycle) & MASK16

    def eq_at(self, cycle):
        value = 0
        for change_cycle, delay in self.eq_history:
            if change_cycle <= cycle:
                value = delay
        return value

    def flush(self):
        for stage in self.inputs:
            for cell in stage.queue:
                self.lost.add(cell.cell_id)
        for _, _, cell in self.in_transit:
            self.lost.add(cell.cell_id)
        for part in self.partitions:
            for entry in part.arrivals + part.heap:
                self.lost.add(entry[-1].cell_id)
            for _, cell, beat_index in part.out_queue:
                release = self.find_release(part.output, cell.cell_id)
                if release is None:
                    self.lost.add(cell.cell_id)
                else:
                    release.truncated = True

    def find_release(self, output, cell_id):
        for release in reversed(self.releases[output]):
            if release.cell_id == cell_id:
                return release
        return None

    def run(self):
        events = sorted(self.stimulus.events, key=lambda event: event.cycle)
        event_index = 0
        running = False
        pulse = False
        last_low = 0
        for cycle in range(self.stimulus.cycles):
            while event_index < len(events) and events[event_index].cycle <= cycle:
                event = events[event_index]
                if event.kind == "rst_n":
                    self.rst_n = event.param
                elif event.kind == "rst_n_pulse":
                    pulse = True
                elif event.kind == "ready":
                    targets = range(OUTPUTS) if event.output >= OUTPUTS else [event.output]
                    for output in targets:
                        self.ready[output].set(cycle, event.mode, event.param)
                event_index += 1

            # synchronizer: low at once, high two edges after rst_n rises
            self.rst_n_history = self.rst_n_history[1:] + [self.rst_n]
            if not self.rst_n:
                last_low = cycle

            # a pulse between two edges clears the synchronizer and the next edge samples rst_n high,
            # so the block stops in this cycle and leaves reset a cycle sooner than after a reset over an edge
            if pulse:
                self.rst_n_history = [0, 0, 1]
                last_low = cycle - 1
                pulse = False
            if not all(self.rst_n_history):
                if running:
                    self.flush()
                    self.epoch += 1
                    self.flush_cycles.append(cycle)
                running = False
                self.clear_top()
                for part in self.partitions:
                    part.clear(10 ** 9)
                for output in range(OUTPUTS):
                    self.ready_history[output].append(self.ready[output].value(cycle))
                continue
            if not running:
                for part in self.partitions:
                    part.clear(last_low + 1 + PARTITION_LAG)
                self.reset_release = last_low + 1
            running = True
            self.step(cycle)
        return self

    def offered(self, cycle, plane):
        number = self.beat_count[plane]
        beats = self.stimulus.beats[plane]
        if number >= len(beats):
            return None
        beat = beats[number]
        if cycle < beat.not_before or cycle < self.last_accept[plane] + 1 + beat.gap:
            return None
        return beat

    def step(self, cycle):
        timing = self.timing
        now = self.fabric_time(cycle)

        # ports in this cycle
        for stage in self.inputs:
            if stage.error_pulse:
                self.error_cycles[stage.plane].append(cycle)
        for part in self.partitions:
            value = self.ready[part.output].value(cycle)
            self.ready_history[part.output].append(value)
            self.output_cycle(cycle, part, value)
        accepted = [None] * PLANES
        for plane in range(PLANES):
            beat = self.offered(cycle, plane)
            if beat is not None and self.ready_reg[plane]:
                accepted[plane] = (beat, cycle, self.beat_count[plane])
                self.accepts[(plane, self.beat_count[plane])] = cycle
                self.drop_end[(plane, self.beat_count[plane])] = False
                self.last_accept[plane] = cycle
                self.beat_count[plane] += 1

        if now == 0 and self.sync_seen is None:
            self.sync_seen = cycle

        # header check stage; keys take the skews before this cycle's writes
        writes = []
        for stage in self.inputs:
            writes.extend(self.header_stage(stage, cycle))

        self.allocate(cycle)

        remaining = []
        for usable, output in self.credit_returns:
            if usable <= cycle + 1:
                self.credit[output] += 1
            else:
                remaining.append((usable, output))
        self.credit_returns = remaining

        for address, data in writes:
            if address < PLANES:
                self.skew[address] = data
            elif address == CONFIG_EQ_DELAY:
                self.eq_delay = data
                self.eq_history.append((cycle + 1 + EQ_LAG, data))

        for plane in range(PLANES):
            self.inputs[plane].port = accepted[plane]

        for part in self.partitions:
            self.partition_cycle(cycle, part, now)

        for stage in self.inputs:
            stage.leaving = [leave for leave in stage.leaving if leave > cycle]
            self.ready_reg[stage.plane] = self.next_ready(cycle, stage)

    def header_stage(self, stage, cycle):
        stage.error_pulse = False
        if stage.port is None:
            return []
        beat, accept_cycle, number = stage.port
        stage.port = None
        if beat.first:
            if stage.partial is not None:
                # the first beat ends the partial cell, then starts its own
                stage.error_pulse = True
                self.drop_end[(stage.plane, number)] = True
            timestamp, _, _ = header_fields(beat.data)
            stage.partial = (beat, accept_cycle, (timestamp + self.skew[stage.plane]) & MASK16)
            return []
        if stage.partial is None:
            stage.error_pulse = True
            self.drop_end[(stage.plane, number)] = True
            return []
        first_beat, first_accept, key = stage.partial
        stage.partial = None
        _, cell_type, mask = header_fields(first_beat.data)
        if cell_type == TYPE_CONFIG and stage.plane == 0:
            return config_writes(beat.data)
        if cell_type != TYPE_DATA or mask == 0:
            stage.error_pulse = True
            self.drop_end[(stage.plane, number)] = True
            return []
        cell = Cell(stage.plane, first_beat.cell_id, key, mask, (first_beat.data, beat.data),
                    first_accept, accept_cycle, accept_cycle + REQUEST_LAG)
        cell.eq_delay = self.eq_delay
        cell.epoch = self.epoch
        self.accepted.append(cell)
        stage.queue.append(cell)
        return []

    def next_ready(self, cycle, stage):
        if self.sync_seen is None or cycle + 1 < self.sync_seen + self.timing.sync_lag:
            return False
        if cycle + 1 < self.reset_release + self.timing.ready_lag:
            return False
        # beats held after this edge; a beat taken in this cycle is written a cycle later, so
        # the last free place is offered only when in_ready was low
        held = 2 * len(stage.queue)
        if stage.partial is not None:
            _, cell_type, mask = header_fields(stage.partial[0].data)
            held += cell_type == TYPE_DATA and mask != 0
        held += 2 * sum(1 for leave in stage.leaving if leave > cycle + 1)
        beats = 2 * QUEUE_CELLS
        return held < beats - 1 or (held == beats - 1 and not self.ready_reg[stage.plane])

    def allocate(self, cycle):
        requests = [[] for _ in range(OUTPUTS)]
        heads = [None] * PLANES
        for stage in self.inputs:
            if stage.partway == cycle or not stage.queue:
                continue
            head = stage.queue[0]
            if head.requestable > cycle:
                continue
            heads[stage.plane] = head
            for output in range(OUTPUTS):
                if head.pending >> output & 1:
                    if self.credit[output] > 0:
                        requests[output].append(stage.plane)
                    else:
                        head.waited.add(output)
        for output in range(OUTPUTS):
            if not requests[output]:
                continue
            if self.output_busy[output] >= cycle:
                for plane in requests[output]:
                    heads[plane].waited.add(output)
                continue
            chosen = min(requests[output], key=lambda p: (p - self.round_robin[output]) % PLANES)
            for plane in requests[output]:
                if plane != chosen:
                    heads[plane].waited.add(output)
            cell = heads[chosen]
            if cycle > cell.requestable:
                cell.waited.add(output)
            cell.pending &= ~(1 << output)
            self.credit[output] -= 1
            self.round_robin[output] = (chosen + 1) % PLANES
            self.output_busy[output] = cycle + 1
            self.in_transit.append([cycle + CROSSBAR_LAG, output, cell])
            stage = self.inputs[chosen]
            stage.partway = cycle + 1
            if cell.pending == 0:
                stage.queue.remove(cell)
                stage.leaving.append(cycle + 2)

    def partition_cycle(self, cycle, part, now):
        timing = self.timing
        remaining = []
        for transfer in self.in_transit:
            arrival, output, cell = transfer
            if output != part.output or arrival > cycle:
                remaining.append(transfer)
                continue
            phase = (cycle - part.run_cycle + timing.phase_offset) % 2
            write = cycle if phase == 0 else cycle + 1
            part.arrivals.append([write, cell])
        self.in_transit = remaining
        if cycle < part.run_cycle:
            return
        phase = (cycle - part.run_cycle + timing.phase_offset) % 2

        # the root reflects every insertion and extraction before this cycle
        for entry in part.arrivals:
            if entry[0] < cycle:
                cell = entry[1]
                heapq.heappush(part.heap, (self.unwrap(cell.key, cycle), entry[0], cell.cell_id, cell))
        part.arrivals = [entry for entry in part.arrivals if entry[0] >= cycle]
        root = part.heap[0] if part.heap else None

        if phase == 1 and part.eligible_reg and root is not None:
            occupied = len(part.out_queue)
            if not timing.count_pop and part.popped:
                occupied += 1
            if occupied + 2 <= timing.output_room:
                heapq.heappop(part.heap)
                cell = root[3]
                first = cycle + timing.output_lag
                uncontended = (cycle - part.last_extract >= 8 and not part.out_queue
                               and part.output not in cell.waited)
                release = Release(part.output, cell.cell_id, cell.key, cell.plane, None, [],
                                  uncontended, root[1])
                self.releases[part.output].append(release)
                part.out_queue.append([first, cell, 0])
                part.out_queue.append([first + 1, cell, 1])
                part.last_extract = cycle
                self.credit_returns.append((cycle + timing.credit_lag, part.output))

        now_q = (now - TIME_LAG) & MASK16
        part.eligible_reg = root is not None and eligible(now_q, root[3].key, self.eq_at(cycle))

    def unwrap(self, key, cycle):
        """Key on the unwrapped fabric time scale, taken as the nearest to the key due now.

        Inside the limits every held key lies within 2^14 of the fabric time
        less the equalization delay, so this orders keys exactly as the serial
        comparison, whatever the size of the delay.
        """
        due = self.stimulus.initial_time + cycle - self.eq_at(cycle)
        offset = (key - due) & MASK16
        if offset >= HALF:
            offset -= 1 << 16
        return due + offset

    def output_cycle(self, cycle, part, ready):
        part.popped = False
        if not part.out_queue:
            return
        available, cell, beat_index = part.out_queue[0]
        if available > cycle:
            return
        release = self.find_release(part.output, cell.cell_id)
        if beat_index == 0 and release.first_shown is None:
            release.first_shown = cycle
        if not ready:
            release.uncontended = False
            return
        release.beat_cycles.append(cycle)
        part.out_queue.pop(0)
        part.popped = True


# prediction over the timing variants

@dataclass
class Expected:
    output: int
    cell_id: int
    key: int
    first_shown: tuple
    optional: bool
    uncontended: bool
    late: bool = False


class PredictionError(Exception):
    pass


def group_order(releases):
    """Release order with runs of equal keys sorted by id, so that runs compare."""
    result = []
    index = 0
    while index < len(releases):
        end = index
        while end < len(releases) and releases[end].key == releases[index].key:
            end += 1
        result.extend(sorted(releases[index:end], key=lambda r: r.cell_id))
        index = end
    return result


def late_cells(block):
    """Cells whose lead is below the L2 bound, which may leave before or after their neighbours."""
    late = set()
    previous = {}
    for cell in block.accepted:
        lead = (cell.key + cell.eq_delay - block.fabric_time(cell.second_accept)) & MASK16
        if lead >= HALF:
            lead -= 1 << 16
        bits = bin(previous.get((cell.plane, cell.epoch), 0)).count("1") + bin(cell.mask).count("1")
        previous[(cell.plane, cell.epoch)] = cell.mask
        if lead < 14 * bits + 16:
            late.add(cell.cell_id)
    return late


def predict(stimulus, timings=None):
    blocks = [Block(stimulus, timing).run() for timing in (timings or variants())]
    reference = blocks[0]
    late = late_cells(reference)

    for block in blocks[1:]:
        for beat_ref, flag in reference.drop_end.items():
            if block.drop_end.get(beat_ref, flag) != flag:
                raise PredictionError(f"{stimulus.name}: in_error for beat {beat_ref} depends on timing")

    expected = []
    for output in range(OUTPUTS):
        shown = [[r for r in block.releases[output] if r.first_shown is not None] for block in blocks]
        everywhere = set.intersection(*({r.cell_id for r in done} for done in shown))
        kept = everywhere - late
        orders = [[r.cell_id for r in group_order([r for r in done if r.cell_id in kept])]
                  for done in shown]
        for block, order in zip(blocks[1:], orders[1:]):
            if order != orders[0]:
                position = next(i for i, (a, b) in enumerate(zip(order, orders[0])) if a != b)
                raise PredictionError(
                    f"{stimulus.name}: output {output} order depends on timing at position "
                    f"{position}: cell {orders[0][position]} or {order[position]} ({block.timing})")

        merged = {}
        for done in shown:
            for release in done:
                entry = merged.setdefault(release.cell_id, Expected(
                    output, release.cell_id, release.key, (release.first_shown, release.first_shown),
                    release.cell_id not in everywhere, release.uncontended))
                low, high = entry.first_shown
                entry.first_shown = (min(low, release.first_shown), max(high, release.first_shown))
                entry.uncontended = entry.uncontended and release.uncontended
        for cell_id, entry in merged.items():
            entry.late = cell_id in late
            if entry.optional:
                entry.uncontended = False

        # optional and late cells go before the first fixed cell shown after them
        fixed = [merged[cell_id] for cell_id in orders[0]]
        optional = sorted((e for e in merged.values() if e.optional or e.late),
                          key=lambda e: e.first_shown[0])
        sequence = []
        for entry in fixed:
            while optional and optional[0].first_shown[0] < entry.first_shown[0]:
                sequence.append(optional.pop(0))
            sequence.append(entry)
        sequence.extend(optional)

        # equal keys may leave in either order, so a run of them shares one range, and a
        # cell of the run may wait for the others
        index = 0
        while index < len(sequence):
            end = index
            while end < len(sequence) and sequence[end].key == sequence[index].key:
                end += 1
            low = min(e.first_shown[0] for e in sequence[index:end])
            high = max(e.first_shown[1] for e in sequence[index:end])
            for entry in sequence[index:end]:
                entry.first_shown = (low, high)
                entry.uncontended = entry.uncontended and end - index == 1
            index = end
        expected.extend(sequence)
    return reference, blocks, expected
