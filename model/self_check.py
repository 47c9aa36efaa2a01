import random
from collections import Counter
from pathlib import Path

import cases
import strsort_model as model


def stack_bound(count):
    return cases.bound_table(count)[0][count]


def place(texts, rng, guards=0, shuffle=True):
    layout = cases.Layout(rng)
    destination = 0x2000 + 8 * rng.randrange(4)
    layout.output(destination, len(texts))
    guard_pages = rng.sample(range(40, 200, 2), guards)
    for page in guard_pages:
        layout.guard(page)
    pages = [page for page in range(8, 250) if page not in guard_pages]
    pointers = []
    for number, text in enumerate(texts):
        if number < guards:
            pointers.append(layout.before_guard(text, guard_pages[number], rng.randint(1, 8)))
        else:
            pointers.append(layout.string(text, pages))
    order = list(range(len(texts)))
    if shuffle:
        rng.shuffle(order)
    source = 0x1000 + 8 * rng.randrange(4)
    layout.pointers(source, [pointers[index] for index in order])
    return layout.memory, model.WINDOW_BASE + source, model.WINDOW_BASE + destination


def run_model(texts, rng, guards=0, depth_limit=model.DEPTH_LIMIT, shuffle=True):
    memory, source, destination = place(texts, rng, guards, shuffle)
    batch = model.sort_batch(memory, len(texts), source, destination, depth_limit)
    return batch, [memory.string(pointer) for pointer in batch.order]


def random_set(rng, kind):
    count = rng.choice([0, 1, 2, 3, 4, 5, 8, 9, 13, 17, 31, 64, 100])
    if kind == "bytes":
        return [bytes(rng.randint(1, 255) for _ in range(rng.randint(0, 12))) for _ in range(count)]
    if kind == "duplicates":
        return [bytes(rng.choice(b"ab") for _ in range(rng.randint(0, 6))) for _ in range(count)]
    if kind == "empty":
        return [b"" if rng.random() < 0.3 else bytes(rng.choice(b"xyz") for _ in range(rng.randint(1, 3)))
                for _ in range(count)]
    stem = bytes(rng.randint(1, 255) for _ in range(rng.randint(9, 40)))
    return [stem[:rng.randint(0, len(stem))] + bytes(rng.choice(b"\x01\x7f\x80\xff") for _ in range(rng.randint(0, 3)))
            for _ in range(count)]


def check_sorting(report):
    rng = random.Random(7)
    for trial in range(400):
        kind = ["bytes", "duplicates", "empty", "prefix"][trial % 4]
        texts = random_set(rng, kind)
        _, result = run_model(texts, rng, guards=min(len(texts), trial % 5))
        if result != sorted(texts):
            return report("sort against sorted()", f"trial {trial} ({kind}, {len(texts)} strings) differs")
    return report("sort against sorted()", None)


def check_depth_limit(report):
    rng = random.Random(8)
    for trial in range(100):
        limit = rng.choice([1, 3, 8, 9, 17])
        texts = random_set(rng, "prefix")
        _, result = run_model(texts, rng, depth_limit=limit)
        keys = [text[:limit] for text in result]
        if keys != sorted(keys) or Counter(result) != Counter(texts):
            return report("depth limit", f"trial {trial} with limit {limit} is out of order")
    return report("depth limit", None)


def check_pivots(report):
    for count in range(3, model.MAX_COUNT + 1):
        indices = model.pivot_indices(0, count)
        if len({index % model.BANKS for index in indices}) != 3 or max(indices) >= count:
            return report("pivot banks", f"count {count} gives indices {indices}")
    return report("pivot banks", None)


def check_stack(report):
    bound = stack_bound(model.MAX_COUNT)
    if bound > model.STACK_ENTRIES:
        return report("stack bound", f"bound {bound} exceeds {model.STACK_ENTRIES} entries")
    rng = random.Random(9)
    deepest = 0
    for trial in range(12):
        alphabet = [bytes([value]) for value in rng.sample(range(1, 256), rng.choice([2, 3, 5, 255]))]
        texts = [b"".join(rng.choice(alphabet) for _ in range(rng.randint(0, 12))) for _ in range(model.MAX_COUNT)]
        batch, result = run_model(texts, rng)
        deepest = max(deepest, batch.max_stack)
        if result != sorted(texts) or batch.max_stack > bound:
            return report("stack bound", f"trial {trial} reaches {batch.max_stack} of bound {bound}")
    texts = cases.deep_stack_set(model.MAX_COUNT)
    batch, result = run_model(texts, rng, shuffle=False)
    if result != sorted(texts) or batch.max_stack > bound:
        return report("stack bound", f"worst-case set reaches {batch.max_stack} of bound {bound}")
    return report("stack bound", None, f"bound {bound}, worst-case set {batch.max_stack}, random sets {deepest}")


def check_workload(report):
    seed = dict(cases.CASES)[cases.workload_random]
    layout, config, batch = cases.build(cases.workload_random, seed)
    if config[5] > model.CYCLE_LIMIT:
        return report("workload cycles", f"{config[5]} cycles exceed {model.CYCLE_LIMIT}")
    if batch.max_stack > stack_bound(model.MAX_COUNT):
        return report("workload cycles", f"stack depth {batch.max_stack} beyond the bound")
    return report("workload cycles", None, f"{config[5]} of {model.CYCLE_LIMIT}")


def check_case_files(report, directory):
    paths = sorted(Path(directory).glob("*.cfg"))
    if not paths:
        return report("case files", f"no cases in {directory}")
    for path in paths:
        path = path.with_suffix("")
        problem = None
        try:
            for suffix in (".mem", ".pages", ".cfg", ".sorted"):
                first = path.with_suffix(suffix).read_text().splitlines()[0]
                if not first.startswith("// generated by model/") or "from seed" not in first:
                    problem = f"{suffix} has no generator line"
            memory, config, batch, _, total = model.run_case(path)
            expected = [int(line, 16) for line in model.data_lines(path.with_suffix(".sorted"))]
            if len(config) != 6 or total != config[5] or bool(config[3] & 1) != batch.config_error:
                problem = "configuration words disagree with the model"
            elif [memory.string(p) for p in expected] != [memory.string(p) for p in batch.order]:
                problem = "sorted order disagrees with the model"
            elif len(expected) != (0 if batch.config_error else config[0]):
                problem = "sorted file has the wrong length"
        except (model.UnmappedRead, ValueError, IndexError) as error:
            problem = str(error)
        report(f"case {path.name}", problem)
    return None


def run(arguments):
    results = []

    def report(name, problem, note=""):
        results.append(problem is None)
        if problem is None:
            print(f"ok    {name}" + (f" ({note})" if note else ""))
        else:
            print(f"FAIL  {name}: {problem}")

    directory = arguments[0] if arguments else Path(__file__).resolve().parent.parent / "tests" / "cases"
    checks = [check_pivots, check_sorting, check_depth_limit, check_stack, check_workload,
              lambda report: check_case_files(report, directory)]
    for check in checks:
        try:
            check(report)
        except (model.UnmappedRead, RuntimeError, ValueError) as error:
            report(check.__name__, f"stopped on {error}")
    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0
