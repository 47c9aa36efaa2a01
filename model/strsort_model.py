#!/usr/bin/env python3
import heapq
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

WINDOW_BASE = 0x5A_0000_0000
WINDOW_BYTES = 1 << 20
PAGE_BYTES = 4096
PAGES = WINDOW_BYTES // PAGE_BYTES
BEAT_BYTES = 32
FILL_BYTE = 0xA5

BANKS = 4
LANES = 4
MAX_COUNT = 1024
STACK_ENTRIES = 32
ADDRESS_MASK = (1 << 40) - 1
DEPTH_LIMIT = (1 << 24) - 1
LENGTH_UNKNOWN = (1 << 24) - 1

LATENCY = 200
FETCH_ENTRIES = 48
POINTER_BUFFER = 64
BURST_BEATS = 8
TURNAROUND = 6
BANK_QUEUE = 3
WRITEBACK_QUEUE = 32
WRITEBACK_READY_FREE = 12
WRITES_OUTSTANDING = 64
CYCLE_LIMIT = 24000


class UnmappedRead(Exception):
    pass


class Memory:
    def __init__(self):
        self.data = bytearray([FILL_BYTE]) * WINDOW_BYTES
        self.mapped = [False] * PAGES

    def check(self, address, size):
        offset = address - WINDOW_BASE
        if offset < 0 or offset + size > WINDOW_BYTES:
            raise UnmappedRead(f"{size} bytes at {address:#x} lie outside the window")
        for page in range(offset // PAGE_BYTES, (offset + size - 1) // PAGE_BYTES + 1):
            if not self.mapped[page]:
                raise UnmappedRead(f"{size} bytes at {address:#x} touch unmapped page {page}")
        return offset

    def read(self, address, size):
        offset = self.check(address, size)
        return bytes(self.data[offset:offset + size])

    def string(self, address):
        text = bytearray()
        while True:
            byte = self.read(address + len(text), 1)[0]
            if byte == 0:
                return bytes(text)
            text.append(byte)


@dataclass
class Record:
    prefix: bytes
    pointer: int
    length: int

    def character(self, depth):
        if depth >= self.length:
            return 0
        return self.prefix[depth & 7]


@dataclass
class Descriptor:
    base: int
    count: int
    depth: int
    buffer: int
    stale: bool = False


@dataclass
class Batch:
    count: int
    source: int
    destination: int
    config_error: bool = False
    order: list = field(default_factory=list)
    events: list = field(default_factory=list)
    passes: int = 0
    refetches: int = 0
    max_stack: int = 0


def fetch_window(memory, pointer, depth):
    # a read that would cross 4 KB stops at the boundary and goes on only if no terminator came first
    offset = depth & ~7
    address = pointer + offset
    boundary = (address // PAGE_BYTES + 1) * PAGE_BYTES
    if address + 8 <= boundary:
        reads = [(address, 8)]
        window = memory.read(address, 8)
    else:
        head = memory.read(address, boundary - address)
        reads = [(address, len(head))]
        if 0 in head:
            window = head + bytes(8 - len(head))
        else:
            reads.append((boundary, 8 - len(head)))
            window = head + memory.read(boundary, 8 - len(head))
    position = window.find(0)
    length = LENGTH_UNKNOWN if position < 0 else offset + position
    return Record(window, pointer, length), reads


def pivot_indices(base, count):
    if count == 2:
        return (base,)
    first = base
    last = base + count - 1
    if count % 4 == 1:
        last -= 1
    middle = base + count // 2
    if middle % BANKS in (first % BANKS, last % BANKS):
        middle += 1
    return first, middle, last


def median(values):
    if len(values) == 1:
        return values[0]
    return sorted(values)[1]


def sort_batch(memory, count, source, destination, depth_limit=DEPTH_LIMIT):
    batch = Batch(count, source, destination)
    if count > MAX_COUNT or source & 7 or destination & 7:
        batch.config_error = True
        return batch
    if count == 0:
        return batch

    # load
    buffers = [[None] * MAX_COUNT, [None] * MAX_COUNT]
    order = [None] * count
    jobs = []
    for index in range(count):
        entry = int.from_bytes(memory.read(source + 8 * index, 8), "little")
        record, reads = fetch_window(memory, entry & ADDRESS_MASK, 0)
        buffers[0][index] = record
        jobs.append(reads)
    batch.events.append(("load", jobs))
    if count == 1:
        order[0] = buffers[0][0].pointer
        batch.events.append(("finish", [0]))
        batch.order = order
        return batch

    stack = []
    current = Descriptor(0, count, 0, 0)
    while current is not None:
        if current.stale:
            refetch(memory, buffers, current, batch)
        children = partition(buffers, current, order, depth_limit, batch)

        # continue with the smallest child, push the larger ones first
        if children:
            children.sort(key=lambda child: (child.count, child.base))
            current = children[0]
            for child in sorted(children[1:], key=lambda child: (-child.count, -child.base)):
                stack.append(child)
        elif stack:
            current = stack.pop()
        else:
            current = None
        batch.max_stack = max(batch.max_stack, len(stack))
        if len(stack) > STACK_ENTRIES:
            raise RuntimeError(f"descriptor stack overflow at {len(stack)} entries")

    if None in order:
        raise RuntimeError("batch ended with unfinished records")
    batch.order = order
    return batch


def refetch(memory, buffers, descriptor, batch):
    source = buffers[descriptor.buffer]
    target = buffers[1 - descriptor.buffer]
    jobs = []
    for index in range(descriptor.base, descriptor.base + descriptor.count):
        record, reads = fetch_window(memory, source[index].pointer, descriptor.depth)
        target[index] = record
        jobs.append(reads)
    descriptor.buffer ^= 1
    descriptor.stale = False
    batch.refetches += 1
    batch.events.append(("refetch", jobs))


def partition(buffers, descriptor, order, depth_limit, batch):
    base = descriptor.base
    count = descriptor.count
    depth = descriptor.depth
    source = buffers[descriptor.buffer]
    target = buffers[1 - descriptor.buffer]
    pivot = median([source[index].character(depth) for index in pivot_indices(base, count)])

    # count sweep
    classes = []
    for index in range(base, base + count):
        character = source[index].character(depth)
        classes.append(0 if character < pivot else 1 if character == pivot else 2)
    sizes = [classes.count(0), classes.count(1), classes.count(2)]
    starts = [base, base + sizes[0], base + sizes[0] + sizes[1]]
    equal_done = pivot == 0 or depth + 1 >= depth_limit
    finished = [sizes[0] == 1, sizes[1] == 1 or equal_done, sizes[2] == 1]

    # distribute sweep
    pointers = list(starts)
    writes = []
    for offset, kind in enumerate(classes):
        slot = pointers[kind]
        pointers[kind] += 1
        target[slot] = source[base + offset]
        if finished[kind]:
            order[slot] = target[slot].pointer
        writes.append((slot, finished[kind]))
    groups = [writes[start:start + LANES] for start in range(0, count, LANES)]
    batch.passes += 1
    batch.events.append(("pass", groups))

    children = []
    buffer = 1 - descriptor.buffer
    for kind in range(3):
        if sizes[kind] < 2 or finished[kind]:
            continue
        if kind == 1:
            children.append(Descriptor(starts[1], sizes[1], depth + 1, buffer, (depth + 1) % 8 == 0))
        else:
            children.append(Descriptor(starts[kind], sizes[kind], depth, buffer))
    return children


def read_cycles(jobs, bursts=None):
    # one AR and one R beat a cycle against 48 table entries and a 64-entry pointer buffer
    total = len(jobs)
    if total == 0:
        return 0
    heap = []
    sequence = 0
    received = 0 if bursts else total
    arriving = 0
    in_flight = 0
    next_burst = 0
    next_job = 0
    step = [0] * total
    free = FETCH_ENTRIES
    releasing = 0
    retries = deque()
    written = 0
    cycle = 0
    while written < total:
        free += releasing
        releasing = 0
        received += arriving
        arriving = 0

        # read data
        if heap and heap[0][0] <= cycle:
            _, _, kind, owner, last = heapq.heappop(heap)
            if kind == "pointer":
                arriving += owner
                in_flight -= owner
            elif last:
                step[owner] += 1
                if step[owner] < len(jobs[owner]):
                    retries.append(owner)
                else:
                    written += 1
                    releasing += 1

        # read address
        issue = None
        burst_issued = False
        if retries:
            owner = retries.popleft()
            issue = (owner, jobs[owner][step[owner]])
        elif bursts and next_burst < len(bursts):
            pointers = sum(bursts[next_burst])
            if received - next_job + in_flight + pointers <= POINTER_BUFFER:
                for beat, carried in enumerate(bursts[next_burst]):
                    heapq.heappush(heap, (cycle + LATENCY + beat, sequence, "pointer", carried, False))
                    sequence += 1
                in_flight += pointers
                next_burst += 1
                burst_issued = True
        if issue is None and not burst_issued and next_job < min(total, received) and free > 0:
            free -= 1
            issue = (next_job, jobs[next_job][0])
            next_job += 1
        if issue is not None:
            owner, (address, size) = issue
            beats = (address + size - 1) // BEAT_BYTES - address // BEAT_BYTES + 1
            for beat in range(beats):
                heapq.heappush(heap, (cycle + LATENCY + beat, sequence, "string", owner, beat == beats - 1))
                sequence += 1
        cycle += 1
    return cycle + 1


def pointer_bursts(source, count):
    # 8-beat INCR bursts that never cross 4 KB, clipped to the array
    bursts = []
    first_beat = source // BEAT_BYTES
    last_beat = (source + 8 * count - 1) // BEAT_BYTES
    beat = first_beat
    while beat <= last_beat:
        page_end = (beat * BEAT_BYTES // PAGE_BYTES + 1) * PAGE_BYTES // BEAT_BYTES
        length = min(BURST_BEATS, page_end - beat, last_beat - beat + 1)
        carried = []
        for b in range(beat, beat + length):
            low = max(b * BEAT_BYTES, source)
            high = min((b + 1) * BEAT_BYTES, source + 8 * count)
            carried.append((high - low) // 8)
        bursts.append(carried)
        beat += length
    return bursts


class Writeback:
    def __init__(self, destination):
        self.destination = destination
        self.queue = deque()
        self.responses = deque()
        self.cycle = 0
        self.last_response = 0
        self.writes = 0

    def push(self, cycle, index):
        self.queue.append((cycle, index))
        if len(self.queue) > WRITEBACK_QUEUE:
            raise RuntimeError("writeback queue overflow")

    def ready(self):
        return WRITEBACK_QUEUE - len(self.queue) >= WRITEBACK_READY_FREE

    def step(self):
        # entries of one 32-byte block that arrived together share a beat
        cycle = self.cycle
        while self.responses and self.responses[0] <= cycle:
            self.responses.popleft()
        if self.queue and self.queue[0][0] < cycle and len(self.responses) < WRITES_OUTSTANDING:
            arrival, index = self.queue[0]
            block = (self.destination + 8 * index) // BEAT_BYTES
            kept = deque()
            while self.queue and self.queue[0][0] == arrival:
                entry = self.queue.popleft()
                if (self.destination + 8 * entry[1]) // BEAT_BYTES != block:
                    kept.append(entry)
            self.queue.extendleft(reversed(kept))
            self.responses.append(cycle + LATENCY)
            self.last_response = cycle + LATENCY
            self.writes += 1
        self.cycle += 1

    def advance(self, until):
        while self.cycle < until:
            self.step()

    def busy(self):
        return bool(self.queue)


def distribute_cycles(groups, writeback, start):
    queues = [deque() for _ in range(BANKS)]
    bank_stalls = 0
    writeback_stalls = 0
    ready = writeback.ready()
    cycle = start
    group = 0
    while group < len(groups) or any(queues):
        if group < len(groups):
            incoming = [0] * BANKS
            for slot, _ in groups[group]:
                incoming[slot % BANKS] += 1
            room = all(len(queues[bank]) + incoming[bank] <= BANK_QUEUE for bank in range(BANKS))
            if room and ready:
                for slot, done in groups[group]:
                    queues[slot % BANKS].append((slot, done))
                group += 1
            elif room:
                writeback_stalls += 1
            else:
                bank_stalls += 1
        else:
            bank_stalls += 1
        writeback.advance(cycle + 1)
        for queue in queues:
            if queue:
                slot, done = queue.popleft()
                if done:
                    writeback.push(cycle, slot)
        ready = writeback.ready()
        cycle += 1
    return cycle - start, bank_stalls, writeback_stalls


def estimate(batch):
    phases = dict(load=0, sweeps=0, turnaround=0, bank_queues=0, writeback_stalls=0, refetch=0, drain=0)
    if batch.config_error or batch.count == 0:
        return phases, 0
    writeback = Writeback(batch.destination)
    cycle = 0
    for event in batch.events:
        kind = event[0]
        if kind == "load":
            duration = read_cycles(event[1], pointer_bursts(batch.source, batch.count))
            phases["load"] += duration
            cycle += duration
        elif kind == "refetch":
            duration = read_cycles(event[1])
            phases["refetch"] += duration
            cycle += duration
        elif kind == "finish":
            writeback.advance(cycle)
            for index in event[1]:
                writeback.push(cycle, index)
        else:
            groups = event[1]
            phases["turnaround"] += TURNAROUND
            phases["sweeps"] += len(groups)
            cycle += TURNAROUND + len(groups)
            writeback.advance(cycle)
            duration, bank_stalls, writeback_stalls = distribute_cycles(groups, writeback, cycle)
            phases["sweeps"] += len(groups)
            phases["bank_queues"] += bank_stalls
            phases["writeback_stalls"] += writeback_stalls
            cycle += duration
        writeback.advance(cycle)
    while writeback.busy():
        writeback.step()
    done = max(cycle, writeback.last_response + 1)
    phases["drain"] = done - cycle
    return phases, done


def run_case(path):
    memory, config = read_case(path)
    count, source, destination = config[0], config[1], config[2]
    batch = sort_batch(memory, count, source, destination)
    phases, total = estimate(batch)
    return memory, config, batch, phases, total


def summary(name, memory, batch, phases, total):
    lines = [f"{'case':<20}{name}"]
    if batch.config_error:
        lines.append(f"{'result':<20}configuration error, nothing read or written")
        return "\n".join(lines)
    distinct = len({memory.string(pointer) for pointer in batch.order})
    lines += [
        f"{'strings':<20}{batch.count} ({distinct} distinct)",
        f"{'passes':<20}{batch.passes}",
        f"{'refetch passes':<20}{batch.refetches}",
        f"{'maximum stack':<20}{batch.max_stack} of {STACK_ENTRIES}",
        f"{'phase':<20}cycles",
    ]
    for phase, cycles in phases.items():
        lines.append(f"  {phase.replace('_', ' '):<18}{cycles}")
    lines.append(f"{'total':<20}{total}")
    return "\n".join(lines)


def data_lines(path):
    lines = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            lines.append(line)
    return lines


def read_case(path):
    path = Path(path)
    memory = Memory()
    offset = 0
    for line in data_lines(path.with_suffix(".mem")):
        if line.startswith("@"):
            offset = int(line[1:], 16)
        else:
            memory.data[offset] = int(line, 16)
            offset += 1
    mask = int(data_lines(path.with_suffix(".pages"))[0], 16)
    memory.mapped = [bool(mask >> page & 1) for page in range(PAGES)]
    config = [int(line, 16) for line in data_lines(path.with_suffix(".cfg"))]
    return memory, config


def write_case(directory, name, header, memory, written, config, order):
    path = Path(directory) / name
    runs = []
    offset = 0
    while offset < WINDOW_BYTES:
        if not written[offset]:
            offset += 1
            continue
        end = offset
        while end < WINDOW_BYTES and written[end]:
            end += 1
        runs.append(f"@{offset:x}")
        runs.extend(f"{byte:02x}" for byte in memory.data[offset:end])
        offset = end
    mask = sum(1 << page for page in range(PAGES) if memory.mapped[page])
    files = {
        ".mem": runs,
        ".pages": [f"{mask:064x}"],
        ".cfg": [f"{word:016x}" for word in config],
        ".sorted": [f"{pointer:016x}" for pointer in order],
    }
    for suffix, lines in files.items():
        path.with_suffix(suffix).write_text("\n".join([header] + lines) + "\n")


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "generate":
        import cases
        cases.generate(arguments[1])
        return 0
    if len(arguments) == 2 and arguments[0] == "estimate":
        path = Path(arguments[1])
        memory, _, batch, phases, total = run_case(path)
        print(summary(path.name, memory, batch, phases, total))
        return 0
    if len(arguments) >= 1 and arguments[0] == "check":
        import self_check
        return self_check.run(arguments[1:])
    print("usage: strsort_model.py generate DIR | estimate DIR/NAME | check [DIR]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
