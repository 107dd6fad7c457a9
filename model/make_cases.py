#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases from the reference model."""

import argparse
import json
import random
import sys
from collections import Counter, namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import soe_model as m

REPOSITORY = Path(__file__).resolve().parent.parent
NOTE = "Written by model/make_cases.py from the reference model (model/soe_model.py). Regenerate, do not edit."
FLAG_NAMES = ((m.ERR_KEY_ORDER, "key order"), (m.ERR_COUNT, "count"), (m.ERR_TAG, "tag"), (m.ERR_DESCRIPTOR, "descriptor"))
FULL_ARRAY = 4096
FULL_RUNS = 2048


# Value generators

def random_values(rng, count, low=0, high=m.VALUES - 1):
    return sorted(rng.sample(range(low, high + 1), count))


def random_runs(rng, count, low=0, high=m.VALUES - 1):
    # Run i spans points 2i to 2i+1 less one, so runs are disjoint and never adjacent.
    points = sorted(rng.sample(range(low, high + 2), 2 * count))
    return [(points[2 * i], points[2 * i + 1] - points[2 * i] - 1) for i in range(count)]


def word_values(words):
    return [256 * word + bit for word in words for bit in range(256)]


def bitmap_from_values(key, values):
    return m.bitmap_container(key, m.bits_from_values(values))


def make_container(rng, ctype, key, size, low, high):
    width = high - low + 1
    if ctype == m.ARRAY:
        count = rng.randint(1, 40) if size == "small" else rng.randint(300, 3000)
        return m.array_container(key, random_values(rng, min(count, width), low, high))
    if ctype == m.BITMAP:
        count = rng.randint(10, 120) if size == "small" else rng.randint(5000, 30000)
        return bitmap_from_values(key, random_values(rng, min(count, width * 4 // 5), low, high))
    count = rng.randint(1, 8) if size == "small" else rng.randint(200, 1500)
    return m.run_container(key, random_runs(rng, min(count, width // 2 - 1), low, high))


def random_window(rng, size):
    width = rng.randint(128, 256) if size == "small" else rng.randint(8192, m.VALUES)
    low = rng.randint(0, m.VALUES - width)
    return low, low + width - 1


def sub_window(rng, window, size):
    if size == "medium":
        return window
    low, high = window
    width = min(256, high - low + 1)
    start = rng.randint(low, high - width + 1)
    return start, start + width - 1


def pad_garbage(rng, item):
    """Fills the padding slots of a container's last beat with random bits."""
    desc, beats = item
    ctype = m.desc_type(desc)
    count = m.desc_count(desc)
    width = 16 if ctype == m.ARRAY else 32
    used = count - (len(beats) - 1) * (m.BEAT_BITS // width)
    if ctype not in (m.ARRAY, m.RUN) or used * width >= m.BEAT_BITS:
        raise ValueError("container has no padding")
    mask = (1 << used * width) - 1
    last = beats[-1] & mask | rng.getrandbits(m.BEAT_BITS) & ~mask
    return desc, beats[:-1] + [last]


def query(op, tag, a_items, b_items):
    return [m.open_marker(op, tag)] + a_items + [m.close_marker()], [m.open_marker(op, tag)] + b_items + [m.close_marker()]


class Streams:
    def __init__(self):
        self.a = []
        self.b = []
        self.marks = []

    def mark(self):
        self.marks.append((len(self.a), len(self.b)))

    def add(self, a_items, b_items):
        self.a += a_items
        self.b += b_items

    def query(self, op, tag, a_items, b_items):
        self.add(*query(op, tag, a_items, b_items))


# Case files

class BeatStore:
    def __init__(self):
        self.beats = []
        self.index = {}

    def add(self, beats):
        if not beats:
            return 0
        signature = tuple(beats)
        if signature not in self.index:
            self.index[signature] = len(self.beats)
            self.beats += beats
        return self.index[signature]

    def text(self):
        return "".join(f"{beat:064x}\n" for beat in self.beats)


def flag_text(flags):
    return ", ".join(name for bit, name in FLAG_NAMES if flags & bit) or "none"


def type_pair_name(job):
    if job.kind == m.JOB_PAIR:
        return f"{m.TYPE_NAMES[job.a.ctype]}-{m.TYPE_NAMES[job.b.ctype]}"
    entry = job.a if job.kind == m.JOB_PASS_A else job.b
    return f"pass {'A' if job.kind == m.JOB_PASS_A else 'B'} {m.TYPE_NAMES[entry.ctype]}"


def info_lines(outcome, description, show_lanes):
    lines = [NOTE] + description
    for number, record in enumerate(outcome.queries):
        jobs = [job for job in outcome.jobs if job.query == number]
        lines.append(f"query {number} tag 0x{record.tag:02x} {m.OP_NAMES[record.op]}: {len(jobs)} jobs, "
                     f"{len(record.results)} results, cardinality {record.cardinality}, flags {flag_text(record.flags)}")
    jobs = Counter(type_pair_name(job) for job in outcome.jobs)
    lines.append("jobs by kind: " + ", ".join(f"{name} {jobs[name]}" for name in sorted(jobs)))
    results = Counter(m.TYPE_NAMES[result.ctype] for result in outcome.results)
    lines.append("results by type: " + ", ".join(f"{name} {results[name]}" for name in sorted(results)))
    lines.append("bad jobs (no result): " + str(sum(job.bad for job in outcome.jobs)))
    lines.append("discarded between queries: " + str(outcome.discards))
    lines.append("counters " + " ".join(f"{name}={value}" for name, value in outcome.counters.items()))
    if show_lanes:
        lines.append("lanes in job order, every lane free at its turn: " + " ".join(str(job.lane) for job in outcome.jobs))
    return lines


def write_case(root, name, streams, description, show_lanes=False):
    outcome = m.run(streams.a, streams.b)
    if outcome.leftover or outcome.pending_flags:
        raise ValueError(f"{name}: descriptors left after the last query")

    # Queries appended after each mark keep their beats behind every earlier
    # beat of both sides, so that the earlier lines of a case do not change
    operands = BeatStore()
    lines = {"a": [], "b": []}
    edges = [(0, 0)] + streams.marks + [(len(streams.a), len(streams.b))]
    groups = []
    for (a_start, b_start), (a_end, b_end) in zip(edges, edges[1:]):
        groups += [("a", streams.a[a_start:a_end]), ("b", streams.b[b_start:b_end])]
    for side, items in groups:
        for desc, beats in items:
            lines[side].append(f"{desc:08x} {operands.add(beats):06x} {len(beats):03x}\n")
    stream_text = {side: "".join(side_lines) for side, side_lines in lines.items()}

    expected = BeatStore()
    result_lines = []
    for result in outcome.results:
        result_lines.append(f"{result.desc:016x} {expected.add(result.beats):06x} {len(result.beats):03x}\n")

    folder = root / name
    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "a.txt": stream_text["a"],
        "b.txt": stream_text["b"],
        "beats.hex": operands.text(),
        "res.txt": "".join(result_lines),
        "expect.hex": expected.text(),
        "cmp.txt": "".join(f"{record:016x}\n" for record in outcome.completions),
        "info.txt": "".join(line + "\n" for line in info_lines(outcome, description, show_lanes)),
    }
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    return outcome, sum(len(text) for text in files.values())


def read_lines(path):
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def read_case(folder):
    """Stream items, result descriptors with beats, and completion records of a case folder."""
    beats = [int(line, 16) for line in (folder / "beats.hex").read_text().split()]
    expect = [int(line, 16) for line in (folder / "expect.hex").read_text().split()]

    def items(file_name, store):
        entries = []
        for desc, first, count in read_lines(folder / file_name):
            first = int(first, 16)
            entries.append((int(desc, 16), store[first:first + int(count, 16)]))
        return entries

    completions = [int(record, 16) for record in (folder / "cmp.txt").read_text().split()]
    return items("a.txt", beats), items("b.txt", beats), items("res.txt", expect), completions


# Cases

def case_basic(rng):
    types = (m.ARRAY, m.BITMAP, m.RUN)
    sizes = (("small", "small"), ("medium", "medium"), ("small", "medium"))
    entries = []
    for a_type in types:
        for b_type in types:
            for a_size, b_size in sizes:
                if rng.random() < 0.5:
                    a_size, b_size = b_size, a_size
                entries.append(("pair", a_type, b_type, a_size, b_size))
    for side in "ab":
        for ctype in types:
            for size in ("small", "medium"):
                entries.append((side, ctype, None, size, None))
    rng.shuffle(entries)
    tail = [("a", m.RUN, None, "small", None), ("a", m.ARRAY, None, "medium", None), ("a", m.BITMAP, None, "small", None)]
    head = [("b", m.BITMAP, None, "small", None), ("a", m.ARRAY, None, "small", None)]

    a_items = []
    b_items = []
    key = rng.randint(0, 40)
    for kind, a_type, b_type, a_size, b_size in head + entries + tail:
        size = "medium" if "medium" in (a_size, b_size) else "small"
        window = random_window(rng, size)
        if kind == "pair":
            a_items.append(make_container(rng, a_type, key, a_size, *sub_window(rng, window, a_size)))
            b_items.append(make_container(rng, b_type, key, b_size, *sub_window(rng, window, b_size)))
        else:
            item = make_container(rng, a_type, key, a_size, *window)
            (a_items if kind == "a" else b_items).append(item)
        key += rng.randint(1, 900)

    # short queries in which stream A ends first
    b_tail = []
    a_short = []
    for number, ctype in enumerate(types):
        window = random_window(rng, "small")
        a_short.append(make_container(rng, ctype, 100 + 10 * number, "small", *window))
        b_tail.append(make_container(rng, ctype, 100 + 10 * number, "small", *window))
    for number, ctype in enumerate(types):
        b_tail.append(make_container(rng, ctype, 200 + number, "small", *random_window(rng, "small")))

    streams = Streams()
    for number, op in enumerate((m.AND, m.OR, m.ANDNOT)):
        streams.query(op, 0x01 + number, a_items, b_items)
    for number, op in enumerate((m.AND, m.OR, m.ANDNOT)):
        streams.query(op, 0x08 + number, a_short, b_tail)
    return streams, [
        "Every operation on every type pair: 27 pairs in each of three queries (AND, OR, ANDNOT) on the same containers,",
        "small and medium, with unpaired keys of every type on both streams and a tail on A that faces the end of B.",
        "Three short queries follow in which B has unpaired keys after A has ended.",
    ]


def case_edge(rng):
    streams = Streams()
    full = [(0, 65535)]

    # empty operands, single values, full range, 4,096 and 4,097 under OR
    empty_array = pad_garbage(rng, (m.container_desc(m.ARRAY, 0, 1), [0]))
    empty_run = (m.container_desc(m.RUN, 0, 3), [0])
    disjoint = random_values(rng, 4097 + 2048, 20000, 40000)
    rng.shuffle(disjoint)
    a = [
        empty_array,
        m.array_container(2, [100]),
        empty_run,
        bitmap_from_values(4, []),
        m.array_container(5, []),
        m.array_container(8, [65535]),
        m.run_container(9, [(65535, 0)]),
        m.run_container(10, full),
        m.run_container(11, full),
        m.array_container(12, disjoint[:2048]),
        m.array_container(13, disjoint[:2048]),
        m.run_container(14, [(0, 2047)]),
        m.run_container(15, [(0, 2047)]),
        pad_garbage(rng, m.array_container(16, random_values(rng, 17))),
    ]
    b = [
        m.array_container(1, [5, 6, 7]),
        m.array_container(2, []),
        m.run_container(3, [(10, 4)]),
        bitmap_from_values(4, []),
        pad_garbage(rng, m.run_container(6, [])),
        bitmap_from_values(7, []),
        m.array_container(8, [0]),
        bitmap_from_values(10, random_values(rng, 3000)),
        m.array_container(12, disjoint[2048:4096]),
        m.array_container(13, disjoint[2048:4097]),
        m.run_container(14, [(10000, 2047)]),
        m.run_container(15, [(10000, 2048)]),
        pad_garbage(rng, m.run_container(16, random_runs(rng, 3))),
        pad_garbage(rng, m.run_container(17, [(7, 0), (65530, 5)])),
    ]
    streams.query(m.OR, 0x10, a, b)

    # AND: the 4,096 threshold, run results winning and losing, runs at the top of the range
    shared_4096 = random_values(rng, 4097)
    rest = sorted(set(range(m.VALUES)) - set(shared_4096))
    rng.shuffle(rest)
    half = len(rest) // 2
    extra_a = rest[:half]
    extra_b = rest[half:]
    period = [(32 * k, 15) for k in range(2048)]
    shifted = [(32 * k + 8, 15) for k in range(2048)]
    pairs_of_two = [(4 * k, 1) for k in range(2048)]
    win_4096 = [(4 * k, 1) for k in range(2046)] + [(8184, 3)]
    triples = [(4 * k, 2) for k in range(2047)]
    triples_2048 = [(4 * k, 2) for k in range(2048)]
    a = [
        m.array_container(1, []),
        bitmap_from_values(2, shared_4096[:4096] + extra_a[:20000]),
        bitmap_from_values(3, shared_4096 + extra_a[:20000]),
        m.run_container(4, full),
        m.run_container(5, [(0, 2), (10, 2), (20, 1), (30, 1)]),
        m.run_container(6, [(0, 1), (10, 1), (20, 1), (30, 1), (40, 1)]),
        m.run_container(7, win_4096),
        m.run_container(8, pairs_of_two),
        m.run_container(9, triples),
        m.run_container(10, triples_2048),
        m.run_container(11, period),
        m.run_container(12, period),
        m.run_container(13, [(65000, 535)]),
        m.run_container(14, [(65500, 100)]),
        m.run_container(15, [(5, 0), (7, 0), (9, 0)]),
        m.run_container(16, [(5, 0), (100, 0)]),
        pad_garbage(rng, m.array_container(17, random_values(rng, 35, 0, 300))),
        pad_garbage(rng, m.run_container(18, random_runs(rng, 5, 0, 300))),
    ]
    b = [
        m.array_container(1, random_values(rng, 50)),
        bitmap_from_values(2, shared_4096[:4096] + extra_b[:25000]),
        bitmap_from_values(3, shared_4096 + extra_b[:25000]),
        m.run_container(4, full),
        m.run_container(5, full),
        m.run_container(6, full),
        m.run_container(7, full),
        m.run_container(8, full),
        m.run_container(9, full),
        m.run_container(10, full),
        m.run_container(11, shifted[:2047]),
        m.run_container(12, shifted),
        m.run_container(13, [(65500, 35)]),
        bitmap_from_values(14, range(65400, 65536)),
        m.array_container(15, [5, 6, 7, 8]),
        m.run_container(16, [(0, 200)]),
        pad_garbage(rng, m.array_container(17, random_values(rng, 45, 0, 300))),
        pad_garbage(rng, m.run_container(18, random_runs(rng, 7, 0, 300))),
    ]
    streams.query(m.AND, 0x11, a, b)

    # ANDNOT: the threshold again, passes with padding garbage, a close marker with stray fields
    base = list(range(4200))
    removed = random_values(rng, 104, 0, 4199)
    a = [
        bitmap_from_values(1, base),
        bitmap_from_values(2, base),
        pad_garbage(rng, m.array_container(3, random_values(rng, 9))),
        pad_garbage(rng, m.run_container(4, random_runs(rng, 9))),
        bitmap_from_values(5, random_values(rng, 700)),
        m.run_container(6, [(100, 50), (300, 0)]),
        m.array_container(7, [42]),
        m.run_container(8, [(65535, 0)]),
    ]
    b = [
        m.array_container(1, removed),
        m.array_container(2, removed[:103]),
        m.run_container(6, [(120, 10)]),
        m.array_container(7, [41, 43]),
        m.run_container(8, [(65534, 0)]),
        m.array_container(9, [1, 2, 3]),
    ]
    a_items, b_items = query(m.ANDNOT, 0x12, a, b)
    a_items[-1] = m.close_marker(m.OR, 0x5A)
    streams.add(a_items, b_items)

    # whole queries without a result
    even = list(range(0, 8192, 2))
    odd = list(range(1, 8192, 2))
    a = [m.array_container(1, even), m.array_container(2, even), bitmap_from_values(3, even), m.array_container(5, [1])]
    b = [m.array_container(1, odd), m.array_container(2, odd), m.array_container(3, odd), m.run_container(4, full)]
    streams.query(m.AND, 0x13, a, b)
    streams.query(m.OR, 0x14, [], [])
    a = [m.array_container(1, odd[:100]), m.run_container(2, [(50, 9)]), m.array_container(6, [])]
    b = [m.array_container(0, [7]), m.run_container(1, full), m.run_container(2, [(40, 30)]), bitmap_from_values(3, odd)]
    streams.query(m.ANDNOT, 0x15, a, b)

    # Run beats that straddle word edges. One beat spread over eight words
    # fills the word source, and each later beat ends in the word where the
    # next one starts. A run also crosses the middle of a word. The same pair
    # goes six times in a row, so that every lane takes a copy.
    spread = [(512 * word + 10, 3) for word in range(8)]
    straddling = [(256 * 14 + 132 + 32 * number, 3) for number in range(32)]
    runs = spread + straddling + [(256 * 40 + 120, 15)]
    keys = range(1, 7)
    streams.query(m.AND, 0x16, [m.run_container(key, runs) for key in keys], [m.run_container(key, full) for key in keys])

    # Runs 0 and 1 of a beat that touch at 104, whose low byte has bit 6 set,
    # and runs 8 and 9 whose end and start bytes (0x10 and 0x50) differ in
    # bit 6 alone. The expansion must drop the shared boundary of the first
    # pair and keep both boundaries of the second.
    boundaries = [(90, 13), (104, 10)] + [(300 + 20 * k, 4) for k in range(6)] + [(778, 5), (848, 3), (1100, 2)]
    streams.query(m.AND, 0x17, [m.run_container(1, boundaries), m.run_container(2, boundaries)],
                  [m.run_container(1, full), bitmap_from_values(2, range(2048))])
    return streams, [
        "Empty containers on both streams (an array and a run list of one padded beat, an empty bitmap), one-element",
        "containers, results of exactly 4,096 and 4,097 values, the full-range run (0, 65535), single-value runs, runs",
        "ending at or cut at 65,535, run AND run results at both thresholds (4r < 2c, and r of 2,047 and 2,048 above",
        "4,096 values), garbage in padding slots, a close marker with op and tag set, and queries with no result:",
        "full even against full odd arrays, an empty query, and ANDNOT with every value removed. Last, six copies of",
        "a run list whose beats straddle word edges, with a run across the middle of a word, AND the full range.",
        "Then a run list with two touching runs at the start of a beat and two runs 64 apart in the next beat, AND",
        "the full range and AND a bitmap.",
    ]


def case_bad(rng):
    streams = Streams()

    def small(ctype, key):
        return make_container(rng, ctype, key, "small", 0, 255)

    def paired(keys, types=(m.ARRAY, m.BITMAP, m.RUN)):
        a_items = []
        b_items = []
        for number, key in enumerate(keys):
            a_items.append(small(types[number % len(types)], key))
            b_items.append(small(types[(number + 1) % len(types)], key))
        return a_items, b_items

    # key order on A, then a repeated key on B
    a, b = paired([10, 20, 30, 40])
    streams.query(m.AND, 0x20, [a[0], a[2], a[1], a[3]], b)
    a, b = paired([5, 8, 12])
    streams.query(m.OR, 0x21, a, [b[0], b[1], small(m.RUN, 8), b[2]])

    # early last and late last
    a, b = paired([1, 3, 12])
    short_array = m.array_container(3, random_values(rng, 40))
    a[1] = (short_array[0], short_array[1][:2])
    short_bitmap = bitmap_from_values(6, random_values(rng, 900))
    short_runs = m.run_container(9, random_runs(rng, 20))
    a.insert(2, (short_bitmap[0], short_bitmap[1][:200]))
    b.insert(2, (short_runs[0], short_runs[1][:1]))
    streams.query(m.OR, 0x22, a, b)
    a, b = paired([2, 4, 10])
    long_array = m.array_container(4, random_values(rng, 5))
    b[1] = (long_array[0], long_array[1] + [rng.getrandbits(256) for _ in range(2)])
    long_bitmap = bitmap_from_values(7, random_values(rng, 300))
    a.insert(2, (long_bitmap[0], long_bitmap[1] + long_bitmap[1][:4]))
    streams.query(m.AND, 0x23, a, b)

    # tag and operation mismatches, reserved operation
    a, b = paired([1, 2, 3])
    a_items, b_items = query(m.OR, 0x24, a + [small(m.ARRAY, 9)], b)
    b_items[0] = m.open_marker(m.OR, 0x25)
    streams.add(a_items, b_items)
    a, b = paired([4, 5])
    a_items, b_items = query(m.OR, 0x26, a, [small(m.BITMAP, 1)] + b)
    b_items[0] = m.open_marker(m.AND, 0x26)
    streams.add(a_items, b_items)
    a, b = paired([6, 7])
    streams.query(m.RESERVED_OP, 0x27, a + [small(m.RUN, 8)], [small(m.ARRAY, 2)] + b)

    # reserved type and counts out of range
    reserved = [rng.getrandbits(256) for _ in range(m.BEATS_MAX)]
    a, b = paired([2, 5, 13])
    a.insert(1, (m.container_desc(m.RESERVED_TYPE, 0, 5), reserved))
    a.pop(2)
    a.insert(2, (m.container_desc(m.RESERVED_TYPE, 7, 11), reserved))
    b.insert(2, (m.container_desc(m.RESERVED_TYPE, 0, 9), reserved))
    streams.query(m.ANDNOT, 0x28, a, b)
    a, b = paired([1, 2, 6])
    oversize = random_values(rng, 4097)
    a[1] = (m.container_desc(m.ARRAY, 4097, 2), m.array_beats(oversize))
    streams.query(m.AND, 0x29, a, b)
    a, b = paired([1, 4, 6])
    b.insert(1, (m.container_desc(m.RUN, 2049, 3), m.run_beats(random_runs(rng, 2049))))
    bitmap = bitmap_from_values(4, random_values(rng, 800))
    a[1] = (m.container_desc(m.BITMAP, 1, 4), bitmap[1])
    streams.query(m.OR, 0x2A, a, b)
    a, b = paired([1, 2])
    a[0] = (m.container_desc(m.ARRAY, 5000, 1), m.array_beats(random_values(rng, 16)))
    streams.query(m.OR, 0x2B, a, b)

    # open marker inside a query, on A and then on B
    a, b = paired([1, 2, 3, 4])
    next_a, next_b = paired([1, 3])
    streams.add([m.open_marker(m.AND, 0x2C)] + a[:2], [m.open_marker(m.AND, 0x2C)] + b + [m.close_marker()])
    streams.query(m.OR, 0x2D, next_a, next_b)
    a, b = paired([1, 2, 5])
    next_a, next_b = paired([2, 4])
    streams.add([m.open_marker(m.ANDNOT, 0x2E)] + a + [m.close_marker()], [m.open_marker(m.ANDNOT, 0x2E)] + b[:1])
    streams.query(m.OR, 0x2F, next_a, next_b)

    # containers and a close marker between queries
    streams.add([small(m.ARRAY, 100), m.close_marker()], [small(m.BITMAP, 100), small(m.RUN, 101)])
    a, b = paired([3, 6, 9])
    streams.query(m.AND, 0x30, a, b)

    # clean query
    a, b = paired(list(range(1, 40, 3)))
    streams.query(m.OR, 0x31, a + [small(m.BITMAP, 50)], [small(m.ARRAY, 0)] + b)
    return streams, [
        "One fault a query, each among good pairs: keys out of order on A and repeated on B, early last (array, bitmap,",
        "runs), late last (array, bitmap), tag and operation mismatches, a reserved operation, reserved types, counts out",
        "of range (array 4,097 sent as 257 beats, runs 2,049 as 257 beats, bitmap count 1, array 5,000 as one beat),",
        "an open marker inside a query on A and then on B, and containers and a close marker between queries.",
        "A clean query at the end shows that the streams stay aligned.",
    ]


WORKLOAD_PAIRS = 60
CLUSTERED_PAIRS = 6


def full_runs_pool(rng):
    pool = []
    for _ in range(2):
        pool.append([(32 * k + rng.randint(0, 3), rng.randint(16, 24)) for k in range(FULL_RUNS)])
    return pool


def case_workload(rng):
    shuffled = list(range(m.VALUES))
    rng.shuffle(shuffled)
    shared = shuffled[:2048]
    a_arrays = [sorted(shared + shuffled[2048 * (1 + i):2048 * (2 + i)]) for i in range(2)]
    b_arrays = [sorted(shared + shuffled[2048 * (3 + i):2048 * (4 + i)]) for i in range(2)]
    random_arrays = [random_values(rng, FULL_ARRAY) for _ in range(4)]
    bitmaps = [m.bits_from_values(random_values(rng, 32768)) for _ in range(4)]
    runs = [random_runs(rng, FULL_RUNS) for _ in range(4)]
    banded_a = full_runs_pool(rng)
    banded_b = [[(32 * k + 6 + rng.randint(0, 3), rng.randint(16, 20)) for k in range(FULL_RUNS - 7)] for _ in range(2)]

    def arrays(pool):
        return [lambda key, values=values: m.array_container(key, values) for values in pool]

    def bitmap_pool(pool):
        return [lambda key, bits=bits: m.bitmap_container(key, bits) for bits in pool]

    def run_pool(pool):
        return [lambda key, runs=runs: m.run_container(key, runs) for runs in pool]

    # Four stretches keep the workload run within the testbench's time budget;
    # the other type pairs run in the basic case.
    stretches = [
        ("array AND array, half the values shared", m.AND, arrays(a_arrays), arrays(b_arrays)),
        ("bitmap OR bitmap", m.OR, bitmap_pool(bitmaps[:2]), bitmap_pool(bitmaps[2:])),
        ("run AND run, results in run form", m.AND, run_pool(banded_a), run_pool(banded_b)),
        ("array OR array, random values", m.OR, arrays(random_arrays[:2]), arrays(random_arrays[2:])),
    ]
    return stretch_streams(stretches, WORKLOAD_PAIRS, combinations=True), [
        "Sustained workload: one query a type-pair stretch, %d pairs of full containers (256 beats each) a stretch," % WORKLOAD_PAIRS,
        "every pair with a result. Containers come from pools of two a stream and pair k takes A[k mod 2] and",
        "B[(k div 2) mod 2]. Stretches in order: " + "; ".join(stretch[0] for stretch in stretches) + ".",
    ]


def stretch_streams(stretches, pairs, combinations):
    streams = Streams()
    cache = {}

    def item(maker, key):
        # Share one beat list between containers of a pool, so that the files hold each once.
        if id(maker) not in cache:
            cache[id(maker)] = (maker, maker(0))
        desc, beats = cache[id(maker)][1]
        return (desc & ~0xFFFF | key, beats)

    for number, (_, op, a_pool, b_pool) in enumerate(stretches):
        a_items = []
        b_items = []
        for k in range(pairs):
            key = 3 * k + 1
            b_index = (k // 2) % len(b_pool) if combinations else k % len(b_pool)
            a_items.append(item(a_pool[k % len(a_pool)], key))
            b_items.append(item(b_pool[b_index], key))
        streams.query(op, 0x60 + number, a_items, b_items)
    return streams


def case_interval_worst(rng):
    # The turnaround review's array ANDNOT run pair (review_andnot_array_gaps)
    # in every pair of one stretch, for the pair interval on the worst data
    # known. The testbench's workload keeps its own stretches.
    odd = list(range(1, 256, 2))
    values = [256 * word + index for word in odd[:124] for index in range(33)] + [256 * word for word in odd[124:]]
    b_runs = single_runs(range(0, 32, 2), 121) + single_runs([32], 112)
    stretches = [
        ("array ANDNOT run, the worst data of the turnaround review", m.ANDNOT,
         [lambda key: m.array_container(key, values)], [lambda key: m.run_container(key, b_runs)]),
    ]
    return stretch_streams(stretches, WORKLOAD_PAIRS, combinations=True), [
        "Pair interval on the worst data known: one ANDNOT query of %d pairs, every pair A an array of 4,096" % WORKLOAD_PAIRS,
        "values (33 from bit 0 of each odd word 1 to 247, one at bit 0 of words 249, 251, 253 and 255) and B a",
        "run list of 2,048 single-value runs at a pitch of 2 (121 in each even word 0 to 30, 112 in word 32).",
    ]


def clustered_bitmaps(rng, words):
    target = []
    for word in range(256):
        bits = rng.sample(range(256), 241 if word in words else 1)
        target += [256 * word + bit for bit in bits]
    rest = sorted(set(range(m.VALUES)) - set(target))
    side = [rng.random() < 0.5 for _ in rest]
    a_half = [value for value, to_a in zip(rest, side) if to_a]
    b_half = [value for value, to_a in zip(rest, side) if not to_a]
    a_bits = m.bits_from_values(target + rng.sample(a_half, len(a_half) // 2))
    b_bits = m.bits_from_values(target + rng.sample(b_half, len(b_half) // 2))
    return a_bits, b_bits


def case_clustered(rng):
    arrays_a = [word_values(range(0, 16)), word_values(range(40, 56))]
    arrays_b = [word_values(range(8, 24)), word_values(range(40, 56))]
    first = clustered_bitmaps(rng, set(range(16)))
    second = clustered_bitmaps(rng, set(rng.sample(range(256), 16)))
    stretches = [
        ("array OR array, each array filling 16 words", m.OR,
         [lambda key, values=values: m.array_container(key, values) for values in arrays_a],
         [lambda key, values=values: m.array_container(key, values) for values in arrays_b]),
        ("bitmap AND bitmap, 4,096 result values, 241 in each of 16 words and 1 in each of the others", m.AND,
         [lambda key, bits=pair[0]: m.bitmap_container(key, bits) for pair in (first, second)],
         [lambda key, bits=pair[1]: m.bitmap_container(key, bits) for pair in (first, second)]),
    ]
    return stretch_streams(stretches, CLUSTERED_PAIRS, combinations=False), [
        "Clustered workload: two stretches of %d full pairs." % CLUSTERED_PAIRS + " Array OR array with both arrays of 4,096 values",
        "filling 16 bitmap words (words 0 to 15 or 40 to 55 against 8 to 23 or 40 to 55); bitmap AND bitmap whose",
        "result holds 4,096 values, 241 in each of 16 words (words 0 to 15, then 16 random words) and 1 in each",
        "of the other 240. Pair k takes A[k mod 2] and B[k mod 2].",
    ]


def case_dropped_first(rng):
    array_pool = [random_values(rng, FULL_ARRAY) for _ in range(3)]
    bits_pool = [m.bits_from_values(random_values(rng, 30000)) for _ in range(3)]
    run_pool = [random_runs(rng, FULL_RUNS) for _ in range(2)]

    def array(key, number):
        return m.array_container(key, array_pool[number])

    def bitmap(key, number):
        return m.bitmap_container(key, bits_pool[number])

    def runs(key, number):
        return m.run_container(key, run_pool[number])

    streams = Streams()
    a = [array(7, 0), bitmap(20, 0), runs(30, 0), array(40, 1), bitmap(50, 1)]
    b = [array(5, 2), array(7, 1), bitmap(10, 2), bitmap(11, 1), runs(12, 1), bitmap(20, 1),
         runs(25, 1), runs(30, 1), array(31, 0), bitmap(32, 0), array(40, 2), runs(45, 0), bitmap(50, 2)]
    streams.query(m.ANDNOT, 0x40, a, b)
    a = [bitmap(3, 2), array(4, 2), array(9, 0), array(15, 1), runs(16, 0), bitmap(18, 0),
         array(30, 0), bitmap(35, 1), bitmap(36, 2), runs(37, 1)]
    b = [array(9, 1), bitmap(17, 1), bitmap(18, 2), bitmap(20, 0), runs(21, 0), array(22, 2),
         array(30, 2), runs(37, 0)]
    streams.query(m.AND, 0x41, a, b)
    return streams, [
        "Dropped full containers ahead of full pairs: ANDNOT with one to three dropped containers on B ahead of each",
        "pair, then AND with drops on A, on B, and on both streams ahead of pairs of every type.",
    ]


def case_lanes(rng):
    streams = Streams()
    a = []
    b = []
    for key in range(1, 13):
        values = random_values(rng, 12, 0, 63)
        a.append(m.array_container(key, values))
        b.append(m.array_container(key, sorted(set(values[:6] + random_values(rng, 6, 64, 127)))))
    streams.query(m.AND, 0x50, a, b)

    long_values = random_values(rng, 1000)
    a = [
        m.bitmap_container(1, m.bits_from_values(random_values(rng, 30000))),
        m.array_container(2, [3, 9]),
        m.array_container(3, long_values),
        m.array_container(4, [70]),
        m.run_container(5, random_runs(rng, FULL_RUNS)),
        m.array_container(6, [1, 2, 3]),
    ]
    b = [
        m.bitmap_container(1, m.bits_from_values(random_values(rng, 30000))),
        m.array_container(2, [4]),
        m.array_container(3, random_values(rng, 1000)),
        m.run_container(5, random_runs(rng, FULL_RUNS)),
        m.array_container(6, [2]),
    ]
    streams.query(m.OR, 0x51, a, b)
    a = [m.array_container(key, [key, 100 + key]) for key in range(1, 6)] + [m.bitmap_container(6, m.bits_from_values(random_values(rng, 20000)))]
    b = [m.array_container(key, [key]) for key in range(1, 6)] + [m.bitmap_container(6, m.bits_from_values(random_values(rng, 20000)))]
    streams.query(m.AND, 0x52, a, b)
    return streams, [
        "Lane choice: twelve short AND pairs (one-beat arrays) that take lanes 0 to 5 twice, meant to be sent with",
        "idle time between pairs for the descriptor latency of each lane. Then six OR jobs of mixed length (a full",
        "bitmap pair first, full runs fifth, a pass in fourth place), so that later lanes finish first, and six AND",
        "pairs with the long one last.",
    ]


def case_queued(rng):
    streams = Streams()
    a = [m.array_container(key, random_values(rng, 5, 0, 255)) for key in range(1, 4)]
    streams.query(m.ANDNOT, 0x58, a, [])
    return streams, [
        "Queued passes: three one-beat arrays passed by ANDNOT, meant to be sent back to back to a single enabled",
        "lane, so that the second waits at the descriptor head and the third in the descriptor FIFO behind it.",
    ]


# Worst-case pairs: one full-size pair of every type pair and operation class
# at the data that costs the lane the most, for the lane turnaround.

def probe_values():
    """4,096 array values in which 255 of the 256 beats span two bitmap words.

    Each beat takes eight values from the upper half of word w and eight from
    the lower half of word w + 1; the last beat has 16 values in the upper half
    of word 255, and word 0 holds eight values.
    """
    groups = [[256 * 0 + 128 + 16 * i for i in range(8)]]
    for word in range(1, 256):
        groups.append([256 * word + 8 + 16 * i for i in range(8)])
        groups.append([256 * word + 128 + 16 * i for i in range(8)])
    groups.append([256 * 255 + 136 + 16 * i for i in range(7)] + [256 * 255 + 255])
    values = sorted(value for group in groups for value in group)
    if len(values) != FULL_ARRAY or len(set(values)) != FULL_ARRAY:
        raise ValueError("probe values are not 4,096 distinct values")
    spanning = sum(len({value // 256 for value in values[16 * beat:16 * beat + 16]}) == 2 for beat in range(256))
    if spanning != 255:
        raise ValueError(f"{spanning} probe beats span two words, not 255")
    return values


def spread_word_values(words, per_word):
    """per_word values in each word, spread over the word (and so over two beats of an array)."""
    step = 256 // per_word
    return [256 * word + step * i for word in words for i in range(per_word)]


def dense_pair_around(rng, target):
    """Two dense bitmaps whose AND is exactly target: the rest of the range is split between them."""
    rest = sorted(set(range(m.VALUES)) - set(target))
    rng.shuffle(rest)
    half = len(rest) // 2
    return m.bits_from_values(list(target) + rest[:half]), m.bits_from_values(list(target) + rest[half:])


def case_worst(rng):
    streams = Streams()
    probe = probe_values()
    probe_bits = m.bits_from_values(probe)
    others = sorted(set(range(m.VALUES)) - set(probe))
    rng.shuffle(others)
    probe_dense = m.bits_from_values(probe + others[:len(others) // 2])
    probe_complement = m.bits_from_values(others)
    even = list(range(0, 2 * FULL_ARRAY, 2))
    odd = list(range(1, 2 * FULL_ARRAY, 2))
    low_words = list(range(FULL_ARRAY))
    next_words = list(range(FULL_ARRAY, 2 * FULL_ARRAY))
    seventeen = spread_word_values(range(240), 17) + spread_word_values([240], 16)
    all_ones = (1 << m.VALUES) - 1
    shared = random_values(rng, FULL_ARRAY)
    clustered_a, clustered_b = dense_pair_around(rng, word_values(range(100, 116)))
    sparse_words = [word for word in range(256) if word % 16 != 7]
    sparse_target = spread_word_values(sparse_words, 17) + [256 * word + 77 for word in range(256) if word % 16 == 7]
    sparse_a, sparse_b = dense_pair_around(rng, sparse_target)
    even_starts = [k * m.VALUES // 2000 for k in range(2000)]
    ninth = [(256 * word + 28 * i) for word in range(223) for i in range(9)][:2000]
    disjoint_a = [(16 * k, 7) for k in range(FULL_RUNS)]
    disjoint_b = [(32768 + 16 * k + 8, 7) for k in range(FULL_RUNS)]

    # OR: word stream with clustered and 17-a-word arrays, disjoint run lists,
    # full bitmaps, and full-size passes of each type on each side
    a = [
        m.array_container(1, low_words),
        m.array_container(2, low_words),
        m.array_container(3, seventeen),
        m.run_container(4, disjoint_a),
        m.bitmap_container(5, all_ones),
        m.array_container(6, random_values(rng, FULL_ARRAY)),
        m.run_container(8, random_runs(rng, FULL_RUNS)),
        m.bitmap_container(10, m.bits_from_values(random_values(rng, 32768))),
    ]
    b = [
        m.array_container(1, low_words),
        m.array_container(2, next_words),
        m.array_container(3, seventeen),
        m.run_container(4, disjoint_b),
        m.bitmap_container(5, all_ones),
        m.bitmap_container(7, m.bits_from_values(random_values(rng, 32768))),
        m.array_container(9, random_values(rng, FULL_ARRAY)),
        m.run_container(11, random_runs(rng, FULL_RUNS)),
    ]
    streams.query(m.OR, 0x70, a, b)

    # AND: merge with every value matching and with none, bitmap results to
    # convert (16 full words; 17 values in 240 words), run results of 2,000
    # runs (spread evenly; nine a word), and the probe both ways round
    a = [
        m.array_container(1, shared),
        m.array_container(2, even),
        m.bitmap_container(3, clustered_a),
        m.bitmap_container(4, sparse_a),
        m.run_container(5, [(start, 7) for start in even_starts]),
        m.run_container(6, [(start, 5) for start in ninth]),
        m.array_container(7, probe),
        m.bitmap_container(8, probe_dense),
    ]
    b = [
        m.array_container(1, shared),
        m.array_container(2, odd),
        m.bitmap_container(3, clustered_b),
        m.bitmap_container(4, sparse_b),
        m.run_container(5, [(start + 3, 7) for start in even_starts]),
        m.run_container(6, [(start + 2, 5) for start in ninth]),
        m.bitmap_container(7, probe_dense),
        m.array_container(8, probe),
    ]
    streams.query(m.AND, 0x71, a, b)

    # ANDNOT: nothing removed from 4,096 even values, and the probe against a
    # dense bitmap that holds every value and one that holds none
    a = [m.array_container(1, even), m.array_container(2, probe), m.array_container(3, probe)]
    b = [m.array_container(1, odd), m.bitmap_container(2, probe_dense), m.bitmap_container(3, probe_complement)]
    streams.query(m.ANDNOT, 0x72, a, b)

    # Word-stream limits: run lists of 17 a word and arrays of 33 a word,
    # each side in words of its own
    single_runs = [(256 * word + 15 * i, 0) for word in range(128) for i in range(17 if word < 120 else 1)]
    triple_runs = [(256 * word + 15 * i, 2) for word in range(120) for i in range(17)]
    thirty_three = spread_word_values(range(124), 33) + [256 * word for word in range(124, 128)]
    a = [
        m.run_container(1, single_runs),
        m.array_container(2, thirty_three),
    ]
    b = [
        m.run_container(1, [(start + 32768, length) for start, length in single_runs]),
        m.array_container(2, [value + 32768 for value in thirty_three]),
    ]
    streams.query(m.OR, 0x73, a, b)
    a = [m.run_container(1, triple_runs + [(32768, 32767)])]
    b = [m.run_container(1, [(start + 32768, length) for start, length in triple_runs])]
    streams.query(m.AND, 0x74, a, b)

    # AND with no word to skip: the array meets every word that the runs
    # meet, with 33 values a word under one long run, then one value a word
    # against 17 runs a word
    dense_low = spread_word_values(range(120), 33) + [256 * word + 1 for word in range(128, 248)]
    cover_high = [(0, 120 * 256 - 1)] + [(256 * word + 15 * i, 2) for word in range(128, 248) for i in range(17)]
    streams.query(m.AND, 0x75, [m.array_container(1, dense_low)], [m.run_container(1, cover_high)])

    # Each pair must give the result it was built for
    outcome = m.run(streams.a, streams.b)
    got = {(result.tag, result.key): (m.TYPE_NAMES[result.ctype], result.cardinality) for result in outcome.results}
    intended = {
        (0x70, 1): ("array", 4096), (0x70, 2): ("bitmap", 8192), (0x70, 3): ("array", 4096), (0x70, 4): ("bitmap", 32768),
        (0x70, 5): ("bitmap", 65536), (0x70, 6): ("array", 4096), (0x70, 9): ("array", 4096),
        (0x71, 1): ("array", 4096), (0x71, 3): ("array", 4096), (0x71, 4): ("array", 4096), (0x71, 5): ("run", 10000),
        (0x71, 6): ("run", 8000), (0x71, 7): ("array", 4096), (0x71, 8): ("array", 4096),
        (0x72, 1): ("array", 4096), (0x72, 3): ("array", 4096),
        (0x73, 1): ("array", 4096), (0x73, 2): ("bitmap", 8192), (0x74, 1): ("run", 6120),
        (0x75, 1): ("array", 4080),
    }
    for key, want in intended.items():
        if got.get(key) != want:
            raise ValueError(f"worst case {key}: result {got.get(key)}, built for {want}")
    for key in ((0x71, 2), (0x72, 2)):
        if key in got:
            raise ValueError(f"worst case {key}: result {got[key]}, built to be empty")
    for tag, key in ((0x70, 7), (0x70, 8), (0x70, 10), (0x70, 11)):
        if got.get((tag, key), ("", 0))[0] not in ("bitmap", "run"):
            raise ValueError(f"worst case {(tag, key)}: pass result {got.get((tag, key))}")
    return streams, [
        "Worst-case full-size pairs, one job each, for the lane turnaround. OR (tag 0x70): arrays of 4,096 values",
        "filling the same 16 words (values 0 to 4,095 both, array result) and 16 different words (words 0-15 and",
        "16-31, bitmap of 8,192); arrays of 17 values in each of words 0-239 and 16 in word 240, A equal to B",
        "(array of 4,096); 2,048 runs of 8 values each in words 0-127 (A) and 128-255 (B, last run ending at",
        "65,535); two full bitmaps (65,536 values); full-size passes: A array 4,096, B bitmap, A runs 2,048,",
        "B array 4,096, A bitmap, B runs 2,048. AND (tag 0x71): arrays of 4,096 values all matching, and none",
        "matching (even against odd, empty result); dense bitmaps whose AND is 16 full words (words 100-115),",
        "and 17 values in each of 240 words with one in each of the other 16 (4,096 values); run lists of 2,000",
        "runs giving 2,000 result runs spread evenly (10,000 values) and nine a word in words 0-222 (8,000 values),",
        "both returned as runs; array AND bitmap and bitmap AND array with 4,096 array values, 255 of the 256 beats",
        "spanning two bitmap words, all in a dense bitmap. ANDNOT (tag 0x72): 4,096 even values less 4,096 odd",
        "ones (all returned); the same 4,096 probe values less a dense bitmap holding all of them (empty) and less",
        "the bitmap of every other value (all returned). OR (tag 0x73): 2,048 single-value runs, 17 in each of",
        "words 0-119 and one in each of words 120-127 (A) and the same in the upper half (B), array of 4,096;",
        "arrays of 33 values in each of words 0-123 and one in each of words 124-127 (A) and the same in the",
        "upper half (B), bitmap of 8,192. AND (tag 0x74): runs of three values, 17 in each of words 0-119, and a",
        "run over the upper half (A), against the same 2,040 runs in words 128-247 (B), 2,040 result runs.",
        "AND (tag 0x75): an array of 33 values in each of words 0-119 and one in each of words 128-247, against",
        "one run over words 0-119 and runs of three values, 17 in each of words 128-247 (array of 4,080).",
    ] + add_worst_pairs(streams)


# Pairs at the model's worst data for the turnaround table. Each one is a job
# of the lane unit test, with its sides in data files and its bound, and can
# also be a job of its own at the end of the worst-case run.

WorstPair = namedtuple("WorstPair", "name op a_type a_bits b_type b_bits bound in_run")
FIRST_PAIR_TAG = 0x76
SEARCH_ROWS = REPOSITORY / "tests" / "cases" / "lane_worst" / "search_release.json"
RUN_BOUND = 1000


def search_side(side):
    if "values" in side:
        return m.ARRAY, m.bits_from_values(side["values"])
    if "runs" in side:
        return m.RUN, m.bits_from_runs([tuple(run) for run in side["runs"]])
    return m.BITMAP, int(side["hex"], 16)


def search_rows():
    return json.loads(SEARCH_ROWS.read_text())["rows"]


def built_pairs():
    pairs = []
    bounds = {row["name"]: row["bound"] for row in search_rows()}

    # 4,096 values, 3,968 of them dense from 0 and one in each of words
    # 16-127, with a second in words 16-31; B is the same in the upper half
    low = list(range(3968)) + [256 * word + 64 for word in range(16, 128)] + [256 * word + 192 for word in range(16, 32)]
    high = [value + 32768 for value in low]
    pairs.append(WorstPair("array_or_array_halves", m.OR, m.ARRAY, m.bits_from_values(low),
                           m.ARRAY, m.bits_from_values(high), bounds["r5_stream_or_bitmap"], True))

    # 2,048 single-value runs a side, 17 a word and one in each of eight
    # more words, A in the even words and B in the odd ones
    even = [(256 * 2 * word + 15 * i, 0) for word in range(120) for i in range(17)]
    even += [(256 * (240 + 2 * word), 0) for word in range(8)]
    odd = [(start + 256, length) for start, length in even]
    pairs.append(WorstPair("run_or_run_alternate17", m.OR, m.RUN, m.bits_from_runs(even),
                           m.RUN, m.bits_from_runs(odd), bounds["r6_stream_or_array"], True))
    pairs += review_pairs(bounds)

    # The merge's worst: no gallop helps where the sides' beats interleave,
    # and the windows never end equal
    pairs.append(WorstPair("merge_andnot_interleaved", m.ANDNOT, m.ARRAY, m.bits_from_values(range(0, 8192, 2)),
                           m.ARRAY, m.bits_from_values(range(1, 8192, 2)), bounds["r3_merge_array"], True))
    return pairs


def crossing_runs(words, last_run=None):
    """Runs touching each word 17 times: 15 single values, a run of two over
    the word end and the one carried in from the word below, with one more
    single value in the first word. A last run, where given, starts at bit
    255 of the last word."""
    runs = []
    for word in words:
        base = 256 * word
        if word == words[0]:
            runs.append((base, 0))
        runs += [(base + 2 + 2 * index, 0) for index in range(15)]
        if word != words[-1]:
            runs.append((base + 255, 1))
    if last_run is not None:
        runs.append((256 * words[-1] + 255, last_run - 256 * words[-1] - 255))
    return runs


def single_runs(words, count):
    return [(256 * word + 2 * index, 0) for word in words for index in range(count)]


def review_pairs(bounds):
    """Data of the turnaround review above the search's worst in four rows."""
    pairs = []
    odd = list(range(1, 256, 2))

    # Run OR run, words of their own, 17 runs touching each word
    pairs.append(WorstPair("review_or_bitmap_crossing", m.OR, m.RUN, m.bits_from_runs(crossing_runs(range(128))),
                           m.RUN, m.bits_from_runs(crossing_runs(range(128, 256))),
                           bounds["r5_stream_or_bitmap"], True))

    # Run OR run, 33 single-value runs in 62 odd words a side, every even
    # word a gap
    a_runs = single_runs(odd[:62], 33) + single_runs(odd[124:126], 1)
    b_runs = single_runs(odd[62:124], 33) + single_runs(odd[126:128], 1)
    pairs.append(WorstPair("review_or_array_gaps", m.OR, m.RUN, m.bits_from_runs(a_runs),
                           m.RUN, m.bits_from_runs(b_runs), bounds["r6_stream_or_array"], True))

    # Run ANDNOT array, the crossing runs and a last run to 65,535, against
    # words of 241 values
    values = [256 * word + index for word in range(128, 144) for index in range(241)]
    values += [256 * 144 + index for index in range(240)]
    pairs.append(WorstPair("review_andnot_bitmap_crossing", m.ANDNOT,
                           m.RUN, m.bits_from_runs(crossing_runs(range(127), 65535)),
                           m.ARRAY, m.bits_from_values(values), bounds["r7_stream_and_andnot_bitmap"], True))

    # Array ANDNOT run, 33 values in odd words, against 121 single-value runs
    # in each even word up to 30 and 112 in word 32
    values = [256 * word + index for word in odd[:124] for index in range(33)] + [256 * word for word in odd[124:]]
    b_runs = single_runs(range(0, 32, 2), 121) + single_runs([32], 112)
    pairs.append(WorstPair("review_andnot_array_gaps", m.ANDNOT, m.ARRAY, m.bits_from_values(values),
                           m.RUN, m.bits_from_runs(b_runs), bounds["r8_stream_and_andnot_array"], True))

    # The same A against one run fewer, 122 in word 14 and 119 in word 28
    counts = {word: 121 for word in range(0, 32, 2)}
    counts.update({14: 122, 28: 119, 32: 112})
    b_runs = [run for word, count in counts.items() for run in single_runs([word], count)]
    pairs.append(WorstPair("review_andnot_array_uneven", m.ANDNOT, m.ARRAY, m.bits_from_values(values),
                           m.RUN, m.bits_from_runs(b_runs), bounds["r8_stream_and_andnot_array"], True))
    return pairs


def found_pairs():
    """The search's worst pair in each row of the table. Rows bounded under
    1,000 cycles stay out of the worst-case run."""
    pairs = []
    operations = {name: op for op, name in m.OP_NAMES.items()}
    for row in search_rows():
        a_type, a_bits = search_side(row["a"])
        b_type, b_bits = search_side(row["b"])
        pairs.append(WorstPair(row["name"], operations[row["op"]], a_type, a_bits, b_type, b_bits,
                               row["bound"], row["bound"] >= RUN_BOUND))
    return pairs


def worst_pairs():
    return built_pairs() + found_pairs()


def side_text(ctype, bits):
    if ctype == m.RUN:
        return "".join(f"{start} {start + length}\n" for start, length in m.runs_from_bits(bits))
    return "".join(f"{value}\n" for value in m.values_from_bits(bits))


def write_lane_worst(pairs, folder, job_list):
    """Data files of both sides of each pair, and the lane unit jobs that read them."""
    # Files of pairs no longer in the list go first
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.txt"):
        stale.unlink()
    lines = ["# Lane unit test, timed jobs at the worst data of model/make_cases.py, in the format of",
             "# lane_unit_jobs.txt. Regenerate, do not edit."]
    for index, pair in enumerate(pairs):
        for side, ctype, bits in (("a", pair.a_type, pair.a_bits), ("b", pair.b_type, pair.b_bits)):
            if ctype in (m.ARRAY, m.RUN) and len(m.encode(ctype, bits)) > m.BEATS_MAX:
                raise ValueError(f"{pair.name}: side {side} does not fit one container")
            (folder / f"{pair.name}_{side}.txt").write_text(side_text(ctype, bits))
        lines.append(f"{pair.name} {m.OP_NAMES[pair.op]} pair {index % 3} "
                     f"{m.TYPE_NAMES[pair.a_type]} file:{pair.name}_a 0 {m.TYPE_NAMES[pair.b_type]} file:{pair.name}_b 0 "
                     f"{index + 1} time:{pair.bound}")
    job_list.write_text("".join(line + "\n" for line in lines))
    return len(pairs)


def pair_container(ctype, bits):
    if ctype == m.ARRAY:
        return m.array_container(1, m.values_from_bits(bits))
    if ctype == m.RUN:
        return m.run_container(1, m.runs_from_bits(bits))
    return m.bitmap_container(1, bits)


def add_worst_pairs(streams):
    """Queries of one job each for the pairs that go into the worst-case run,
    and their lines of the description."""
    lines = []
    tag = FIRST_PAIR_TAG
    for group in (built_pairs(), found_pairs()):
        streams.mark()
        for pair in group:
            if not pair.in_run:
                continue
            streams.query(pair.op, tag, [pair_container(pair.a_type, pair.a_bits)], [pair_container(pair.b_type, pair.b_bits)])
            lines.append(f"{m.OP_NAMES[pair.op]} (tag 0x{tag:02x}): the lane unit test's {pair.name}, "
                         f"{m.TYPE_NAMES[pair.a_type]} against {m.TYPE_NAMES[pair.b_type]}.")
            tag += 1
    return lines


def case_lane_copies(rng):
    streams = Streams()
    full = [(0, 65535)]

    # Beats that each end in the word where the next one starts. Beat k holds
    # six runs in word k, above the two runs that beat k - 1 put there, and
    # two runs at the foot of word k + 1. Every start and length field is
    # even, and so is each end's carry-in to its low byte.
    straddling = []
    for beat in range(12):
        straddling += [(256 * beat + 64 + 32 * slot, 2) for slot in range(6)]
        straddling += [(256 * (beat + 1) + 32 * slot, 2) for slot in range(2)]

    # Runs of 100 values from bit 200 of a word into the next one, so that
    # the converter carries a run into every second word it reads
    crossing = [(256 * word + 200, 99) for word in range(0, 22, 2)]

    # One run a word, of 17 to 31 values, so that every step of the
    # conversion to an array brings 17 or more values, and the packer's
    # fill decides which steps fill two beats
    dense = [(256 * word + 3, 16 + (7 * word) % 15) for word in range(40)]
    sparse = [(256 * word + 100, 0) for word in range(0, 40, 9)]

    # Every second word ends with a run from bit 250 into the next word, the
    # eighth run of its packer step. It is the eighth run of the word in
    # words 0 to 4 and the 24th in words 6 to 10, which puts it in slot 7 of
    # the word's second step. The converter must hold its start from slot 7
    # for the carried run that follows.
    trailing = []
    for word, count in ((0, 8), (2, 8), (4, 8), (6, 24), (8, 24), (10, 24)):
        trailing += [(256 * word + 10 * slot, 1) for slot in range(count - 1)]
        trailing.append((256 * word + 250, 9))

    a = [
        m.run_container(1, straddling),
        m.run_container(2, crossing),
        m.run_container(3, dense),
        m.run_container(4, dense[:23]),
    ]
    b = [
        m.run_container(1, full),
        m.run_container(2, full),
        m.run_container(3, sparse),
        m.run_container(4, sparse),
    ]
    streams.query(m.AND, 0x30, a[:2], b[:2])
    streams.query(m.OR, 0x31, a[2:], b[2:])
    streams.query(m.AND, 0x32, [m.run_container(5, trailing)], [m.run_container(5, full)])
    return streams, [
        "Five jobs for every lane in turn, each lane alone. AND (tag 0x30): 96 runs of three values in 12",
        "beats, each beat ending with two runs in the word where the next beat starts, AND the full range (run",
        "result); 11 runs of 100 values that cross from bit 200 of every second word into the next, AND the full",
        "range (run result). OR (tag 0x31): one run of 17 to 31 values in each of words 0-39 and in words 0-22,",
        "OR a single value in every ninth word (array results). AND (tag 0x32): runs of two values every 10 bits",
        "and a last run from bit 250 into the next word in words 0, 2 and 4 (8 runs each) and 6, 8 and 10 (24",
        "runs each), so that the last run is the eighth of its converter step, AND the full range (run result).",
    ]


CASES = (
    ("basic", case_basic, 101),
    ("edge", case_edge, 102),
    ("bad", case_bad, 103),
    ("workload", case_workload, 104),
    ("clustered", case_clustered, 105),
    ("dropped_first", case_dropped_first, 106),
    ("lanes", case_lanes, 107),
    ("queued", case_queued, 108),
    ("worst", case_worst, 109),
    ("lane_copies", case_lane_copies, 110),
    ("interval_worst", case_interval_worst, 111),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases", help="folder that receives the case folders")
    parser.add_argument("names", nargs="*", help="cases to write, and lane_worst for the lane unit test's worst data (default: all)")
    arguments = parser.parse_args()
    for name, maker, seed in CASES:
        if arguments.names and name not in arguments.names:
            continue
        streams, description = maker(random.Random(seed))
        outcome, size = write_case(arguments.out, name, streams, description, show_lanes=name == "lanes")
        print(f"{name}: {len(outcome.queries)} queries, {len(outcome.jobs)} jobs, {len(outcome.results)} results, {size / 1e6:.2f} MB")
    if not arguments.names or "lane_worst" in arguments.names:
        pairs = write_lane_worst(worst_pairs(), arguments.out / "lane_worst", arguments.out / "lane_unit_worst.txt")
        print(f"lane_worst: {pairs} pairs")


if __name__ == "__main__":
    main()
