import random
from pathlib import Path

from strsort_model import (
    MAX_COUNT, PAGE_BYTES, PAGES, WINDOW_BASE, WINDOW_BYTES, Memory, estimate, sort_batch, write_case,
)

URL_CHARACTERS = b"abcdefghijklmnopqrstuvwxyz0123456789-_./"


class Layout:
    def __init__(self, rng):
        self.rng = rng
        self.memory = Memory()
        self.written = bytearray(WINDOW_BYTES)
        self.closed = [False] * PAGES
        self.guards = set()

    def put(self, offset, data):
        self.memory.data[offset:offset + len(data)] = data
        self.written[offset:offset + len(data)] = b"\x01" * len(data)
        for page in range(offset // PAGE_BYTES, (offset + len(data) - 1) // PAGE_BYTES + 1):
            self.memory.mapped[page] = True

    def free(self, offset, size):
        if offset < 1 or offset + size + 1 > WINDOW_BYTES:
            return False
        for page in range(offset // PAGE_BYTES, (offset + size - 1) // PAGE_BYTES + 1):
            if self.closed[page]:
                return False
        return not any(self.written[offset - 1:offset + size + 1])

    def guard(self, page):
        self.closed[page] = True
        self.guards.add(page)

    def output(self, offset, count):
        last = offset + max(8 * count, 8) - 1
        for page in range(offset // PAGE_BYTES, last // PAGE_BYTES + 1):
            self.closed[page] = True
            self.memory.mapped[page] = True

    def string(self, text, pages, offset=None):
        data = bytes(text) + b"\0"
        if offset is None:
            while True:
                page = self.rng.choice(pages)
                offset = page * PAGE_BYTES + self.rng.randrange(PAGE_BYTES)
                if self.free(offset, len(data)):
                    break
        if not self.free(offset, len(data)):
            raise ValueError(f"string at offset {offset:#x} overlaps")
        self.put(offset, data)
        return WINDOW_BASE + offset

    def before_guard(self, text, page, gap):
        # terminator placed gap bytes before the first byte of the unmapped page
        return self.string(text, None, page * PAGE_BYTES - gap - len(text))

    def pointers(self, offset, pointers, upper=None):
        data = bytearray()
        for index, pointer in enumerate(pointers):
            high = upper[index] if upper else 0
            data += (high << 40 | pointer).to_bytes(8, "little")
        if data:
            self.put(offset, bytes(data))


def random_bytes(rng, length, low=1, high=255):
    return bytes(rng.randint(low, high) for _ in range(length))


def url_tail(rng, low, high):
    return bytes(rng.choice(URL_CHARACTERS) for _ in range(rng.randint(low, high)))


def bound_table(count):
    # descriptors left on the stack while a subarray of each size is worked on, and the split that gets there
    bound = [0] * (count + 1)
    split = [None] * (count + 1)
    for size in range(4, count + 1):
        bound[size] = bound[size - 1]
        split[size] = split[size - 1]
        if 1 + bound[size // 2] > bound[size]:
            bound[size] = 1 + bound[size // 2]
            split[size] = 2
        if size >= 6 and 2 + bound[size // 3] > bound[size]:
            bound[size] = 2 + bound[size // 3]
            split[size] = 3
    return bound, split


def deep_stack_set(count):
    # the less class continues at every level, with the sizes of the bound's worst case
    split = bound_table(count)[1]
    size = count
    pivot = 250
    tails = []
    while split[size] is not None:
        if split[size] == 3:
            less = size // 3
            equal = (size - less) // 2
        else:
            less = size // 2
            equal = size - less
        greater = size - less - equal
        tails.append([bytes([pivot, 0x78])] * equal + [bytes([pivot + 1, 0x79])] * greater)
        size = less
        pivot -= 2
    texts = [bytes([pivot - 1 - index]) for index in range(size)]
    for tail in reversed(tails):
        texts = texts + tail
    return texts


def simple(rng, texts, source=0x1008, destination=0x3018, pages=range(8, 40), upper=None):
    layout = Layout(rng)
    layout.output(destination, len(texts))
    pointers = [layout.string(text, list(pages)) for text in texts]
    layout.pointers(source, pointers, upper)
    return layout, len(texts), source, destination, 0


def workload_random(rng):
    layout = Layout(rng)
    source = 0x1000
    destination = 0x4000
    layout.output(destination, MAX_COUNT)
    guards = sorted(rng.sample(range(12, PAGES, 2), 24))
    for page in guards:
        layout.guard(page)
    pages = [page for page in range(8, PAGES) if page not in guards]

    # strings ending within 8 bytes of an unmapped page, half of them shorter than 8 bytes
    texts = set()
    pointers = []
    for number, page in enumerate(guards):
        length = rng.randint(1, 7) if number % 2 == 0 else rng.randint(8, 40)
        text = random_bytes(rng, length)
        while text in texts or any(other[:8] == text[:8] for other in texts):
            text = random_bytes(rng, length)
        texts.add(text)
        pointers.append(layout.before_guard(text, page, rng.randint(1, 8 - length if length < 8 else 8)))

    prefixes = {text[:8] for text in texts}
    while len(pointers) < MAX_COUNT:
        prefix = random_bytes(rng, 8)
        if prefix in prefixes:
            continue
        prefixes.add(prefix)
        pointers.append(layout.string(prefix + random_bytes(rng, rng.randint(0, 32)), pages))
    rng.shuffle(pointers)
    layout.pointers(source, pointers)
    return layout, MAX_COUNT, source, destination, 0


def workload_refetch(rng):
    schemes = [b"https://", b"http://"]
    hosts = [
        b"www.batangas-data.example", b"docs.batangas-data.example", b"api.batangas-data.example",
        b"static.cdn.batangas-data.example", b"mirror.archive.example.net", b"www.example.org",
    ]
    sections = [
        b"/", b"/products/catalog/", b"/api/v2/users/", b"/static/images/2023/", b"/archive/reports/quarterly/",
        b"/docs/reference/strsort/", b"/search?q=",
    ]
    prefixes = []
    for scheme in schemes:
        for host in hosts:
            for section in sections:
                prefix = scheme + host + section
                if 24 <= len(prefix) <= 64:
                    prefixes.append(prefix)
    prefixes = sorted(rng.sample(prefixes, 24))
    texts = []
    for prefix in prefixes:
        for _ in range(rng.randint(8, 16)):
            texts.append(prefix + url_tail(rng, 2, 20))
        texts.append(prefix)
    texts += rng.sample(texts, 12)
    rng.shuffle(texts)
    return simple(rng, texts, source=0x1000, destination=0x3000, pages=range(8, 200))


def count0(rng):
    layout = Layout(rng)
    layout.output(0x3000, 1)
    return layout, 0, 0x1000, 0x3000, 0


def count1(rng):
    return simple(rng, [b"single"])


def count2(rng):
    return simple(rng, [b"pear", b"apple"])


def count2_equal(rng):
    return simple(rng, [b"kiwi", b"kiwi"], source=0x1010, destination=0x3008)


def count3(rng):
    return simple(rng, [b"lime", b"fig", b"apple"])


def count7_offset(rng):
    # pointers start in the third slot of a beat, so the last one arrives alone in its row
    return simple(rng, [b"plum", b"date", b"cherry", b"banana", b"apple", b"grape", b"elder"], source=0x1010)


def count4(rng):
    return simple(rng, [b"fig", b"pear", b"fig", b""], destination=0x3000)


def count1024_equal(rng):
    return simple(rng, [b"equal"] * MAX_COUNT, source=0x1000, destination=0x4000, pages=range(8, 24))


def empty_strings(rng):
    layout = Layout(rng)
    source = 0x1018
    destination = 0x3000
    layout.output(destination, 24)
    layout.guard(20)
    layout.guard(22)
    pages = list(range(8, 16))
    texts = [b""] * 8 + [random_bytes(rng, rng.randint(1, 3), 0x61, 0x63) for _ in range(14)]
    pointers = [layout.string(text, pages) for text in texts]
    pointers.append(layout.before_guard(b"", 20, 1))
    pointers.append(layout.before_guard(b"", 22, 5))
    rng.shuffle(pointers)
    layout.pointers(source, pointers)
    return layout, len(pointers), source, destination, 0


def short_strings(rng):
    texts = [random_bytes(rng, rng.randint(1, 7), 0x61, 0x63) for _ in range(36)]
    texts += [b"a", b"ab", b"abc", b"abcd", b"abcde", b"abcdef", b"abcdefg"]
    rng.shuffle(texts)
    return simple(rng, texts, pages=range(8, 10))


def unmapped_neighbor(rng):
    layout = Layout(rng)
    source = 0x1000
    destination = 0x3008
    guards = list(range(11, 60, 2))
    for page in guards:
        layout.guard(page)
    common = b"boundary/shared/prefix/for/the/refetch/windows/"
    pointers = []
    for number, page in enumerate(guards):
        gap = number % 8 + 1
        if number < 9:
            text = b"edge"[:number % 5] + bytes([0x61 + number])
        else:
            text = common[:8 + number] + url_tail(rng, 0, 3)
        pointers.append(layout.before_guard(text, page, gap))
    layout.output(destination, len(pointers))
    rng.shuffle(pointers)
    layout.pointers(source, pointers)
    return layout, len(pointers), source, destination, 0


def collisions(count):
    # keep the candidate with the most stall cycles, then the most records meeting in one bank
    def build(rng):
        best = None
        for _ in range(200):
            texts = [random_bytes(rng, rng.randint(0, 3), 0x61, 0x64) for _ in range(count)]
            layout, _, source, destination, _ = simple(random.Random(count), texts)
            batch = sort_batch(layout.memory, count, WINDOW_BASE + source, WINDOW_BASE + destination)
            phases, _ = estimate(batch)
            meetings = 0
            for event in batch.events:
                if event[0] == "pass":
                    for group in event[1]:
                        meetings += len(group) - len({slot % 4 for slot, _ in group})
            score = (phases["bank_queues"], meetings)
            if best is None or score > best[0]:
                best = (score, texts)
        return simple(rng, best[1])
    build.__name__ = f"count{count}_collisions"
    return build


def config_count1025(rng):
    layout = Layout(rng)
    layout.output(0x3000, 8)
    return layout, 1025, 0x1000, 0x3000, 1


def config_count2048(rng):
    layout = Layout(rng)
    layout.output(0x3000, 8)
    return layout, 2048, 0x1000, 0x3000, 1


def misaligned_source(rng):
    layout = Layout(rng)
    layout.output(0x3000, 4)
    return layout, 4, 0x1004, 0x3000, 1


def misaligned_destination(rng):
    layout = Layout(rng)
    layout.output(0x3000, 4)
    return layout, 4, 0x1000, 0x3002, 1


def pointer_upper_bits(rng):
    texts = [random_bytes(rng, rng.randint(0, 12), 0x41, 0x5a) for _ in range(31)] + [b"upper"]
    upper = [rng.randrange(1, 1 << 24) for _ in texts]
    upper[0] = (1 << 24) - 1
    return simple(rng, texts, source=0x1f90, upper=upper)


def shared_prefix(rng):
    stem = b"shared-prefix-longer-than-one-window-"
    texts = []
    for _ in range(20):
        texts.append(stem[:rng.randint(9, len(stem))] + url_tail(rng, 0, 4))
    texts += [stem[:8], stem[:16], stem[:24], stem[:32], stem[:16], stem]
    rng.shuffle(texts)
    return simple(rng, texts, pages=range(8, 12))


def high_bytes(rng):
    values = [0x01, 0x02, 0x7E, 0x7F, 0x80, 0x81, 0xFE, 0xFF]
    texts = [bytes(rng.choice(values) for _ in range(rng.randint(0, 10))) for _ in range(30)]
    texts += [b"\xff" * 9, b"\x80" * 9]
    return simple(rng, texts)


def duplicate_pointers(rng):
    layout = Layout(rng)
    source = 0x1000
    destination = 0x3000
    distinct = [layout.string(text, [8, 9]) for text in (b"delta", b"alpha", b"charlie", b"", b"alpha-long-string")]
    pointers = [rng.choice(distinct) for _ in range(16)]
    layout.output(destination, len(pointers))
    layout.pointers(source, pointers)
    return layout, len(pointers), source, destination, 0


def stack_deep(rng):
    return simple(rng, deep_stack_set(162), pages=range(8, 12))


def page_crossing(rng):
    layout = Layout(rng)
    source = 0x1000
    destination = 0x3000
    pointers = []
    stem = b"crossing-into-the-next-page-"
    for number in range(20):
        page = 10 + number
        text = stem[:rng.randint(0, len(stem))] + url_tail(rng, 0, 6)
        start = page * PAGE_BYTES - rng.randint(1, max(1, len(text)))
        pointers.append(layout.string(text, None, start))
    layout.output(destination, len(pointers))
    rng.shuffle(pointers)
    layout.pointers(source, pointers)
    return layout, len(pointers), source, destination, 0


CASES = [
    (workload_random, 1001),
    (workload_refetch, 1002),
    (count0, 10),
    (count1, 11),
    (count2, 12),
    (count2_equal, 13),
    (count3, 14),
    (count4, 15),
    (count7_offset, 20),
    (count1024_equal, 16),
    (empty_strings, 17),
    (short_strings, 18),
    (unmapped_neighbor, 19),
    (collisions(5), 21),
    (collisions(9), 22),
    (collisions(13), 23),
    (collisions(17), 24),
    (config_count1025, 30),
    (config_count2048, 31),
    (misaligned_source, 32),
    (misaligned_destination, 33),
    (pointer_upper_bits, 34),
    (shared_prefix, 35),
    (high_bytes, 36),
    (duplicate_pointers, 37),
    (page_crossing, 38),
    (stack_deep, 39),
]


def build(function, seed):
    layout, count, source, destination, flags = function(random.Random(seed))
    for page in layout.guards:
        if layout.memory.mapped[page]:
            raise ValueError(f"{function.__name__}: guard page {page} is mapped")
    batch = sort_batch(layout.memory, count, WINDOW_BASE + source, WINDOW_BASE + destination)
    if batch.config_error != bool(flags & 1):
        raise ValueError(f"{function.__name__}: configuration error flag disagrees with the model")
    _, total = estimate(batch)
    distinct = len({layout.memory.string(pointer) for pointer in batch.order})
    config = [count, WINDOW_BASE + source, WINDOW_BASE + destination, flags, distinct, total]
    return layout, config, batch


def write_beats(batch, destination):
    # records finishing in one group leave as one beat per 32-byte block of the output
    blocks = 0
    for event in batch.events:
        if event[0] == "pass":
            for group in event[1]:
                blocks += len({(destination + 8 * slot) // 32 for slot, done in group if done})
        elif event[0] == "finish":
            blocks += len({(destination + 8 * index) // 32 for index in event[1]})
    return blocks


def generate(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for function, seed in CASES:
        layout, config, batch = build(function, seed)
        header = f"// generated by model/cases.py from seed {seed}; do not edit"
        write_case(directory, function.__name__, header, layout.memory, layout.written, config, batch.order)
        writes = write_beats(batch, config[2])
        print(f"{function.__name__:<24} count {config[0]:>5}  cycles {config[5]:>6}  writes {writes:>4}")
