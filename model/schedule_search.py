"""Search for the data that give each lane job its largest estimated turnaround."""

import argparse
import json
import multiprocessing
import random
import sys
import time
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import soe_model as m

TYPES = (m.ARRAY, m.BITMAP, m.RUN)
OPS = (m.AND, m.OR, m.ANDNOT)
NAMES = {m.ARRAY: "array", m.BITMAP: "bitmap", m.RUN: "run", None: "none"}
CODES = {name: code for code, name in NAMES.items() if code is not None}
LOCAL_ROUNDS = 100
STARTS = 3
REPOSITORY = Path(__file__).resolve().parent.parent



# Operand layouts
# A side is its type and a tuple of segments (first word, word stride, words,
# fields a word, pitch, run length, offset). Word w of a segment holds fields
# at 256 w + offset + i pitch, single values for an array or a bitmap and runs
# of the given length for a run list. Fields past the container's limit
# (4,096 values or 2,048 runs, in value order) are left out.

@lru_cache(maxsize=4096)
def side_bits(ctype, segments):
    bits = 0
    for first, stride, words, count, pitch, length, offset in segments:
        for word in range(first, min(256, first + stride * words), stride):
            base = 256 * word + offset
            for index in range(count):
                start = base + index * pitch
                if start > 65535:
                    break
                width = length if ctype != m.ARRAY else 1
                width = min(width, 65536 - start)
                bits |= (1 << width) - 1 << start
    if ctype == m.ARRAY and bits.bit_count() > m.ARRAY_MAX:
        values = m.values_from_bits(bits)
        bits = m.bits_from_values(values[:m.ARRAY_MAX])
    if ctype == m.RUN:
        runs = m.runs_from_bits(bits)
        if len(runs) > m.RUNS_MAX:
            bits = m.bits_from_runs(runs[:m.RUNS_MAX])
    return bits


def near_full(side):
    """An array or run side fills at least 240 of its 256 beats, and a bitmap
    holds a value."""
    ctype, segments = side
    bits = side_bits(ctype, segments)
    if ctype == m.ARRAY:
        return bits.bit_count() > 15 * 256
    if ctype == m.RUN:
        return len(m.runs_from_bits(bits)) > 15 * 128
    return bits > 0


def describe_segment(ctype, segment, top):
    first, stride, words, count, pitch, length, offset = segment
    last = min(top, first + stride * (words - 1))
    field = f"runs of {length}" if ctype == m.RUN else "values" if length == 1 else f"ranges of {length}"
    spacing = f" pitch {pitch}" if count > 1 else ""
    place = f"words {first}-{last}" + (f" step {stride}" if stride > 1 else "") if last > first else f"word {first}"
    return f"{count} {field}{spacing} at +{offset} in {place}"


def describe(a, b):
    parts = []
    for label, (ctype, segments) in (("A", a), ("B", b)):
        bits = side_bits(ctype, segments)
        size = f"{bits.bit_count()} values" if ctype != m.RUN else f"{len(m.runs_from_bits(bits))} runs"
        top = (bits.bit_length() - 1) >> 8
        text = "; ".join(describe_segment(ctype, segment, top) for segment in segments
                         if segment[0] <= top and segment[2] > 0 and segment[3] > 0)
        parts.append(f"{label} {NAMES[ctype]} {size}: {text}")
    return " | ".join(parts)


# Word placements: (first, stride, words)
PLACEMENTS = {
    "all": (0, 1, 256),
    "lower": (0, 1, 128),
    "upper": (128, 1, 128),
    "even": (0, 2, 128),
    "odd": (1, 2, 128),
    "low120": (0, 1, 120),
    "high120": (128, 1, 120),
}


def placed(name, count, pitch, length, offset):
    first, stride, words = PLACEMENTS[name]
    return (first, stride, words, count, pitch, length, offset)


def array_templates():
    templates = []
    for count in (1, 16, 17, 32, 33, 48, 49, 128, 225, 241, 256):
        templates.append(((count, 1, 1, 0),))
        if count < 128:
            templates.append(((count, 256 // count, 1, 0),))
            templates.append(((count, 1, 1, 256 - count // 2),))
    return templates


def run_templates():
    templates = []
    for count in (1, 8, 9, 16, 17, 32, 33):
        for length in (1, 2, 3):
            if count * (length + 1) <= 256:
                templates.append(((count, length + 1, length, 0),))
        templates.append(((count, 256 // count, 256 // count - 1, 0),))
    # runs that cross each word end
    templates.append(((1, 1, 12, 250),))
    templates.append(((9, 28, 20, 20),))
    templates.append(((17, 15, 10, 10),))
    return templates


def bitmap_templates():
    templates = [((256, 1, 1, 0),), ((225, 1, 1, 0),), ((1, 1, 1, 0),)]
    for count in (17, 33, 128):
        templates.append(((count, 256 // count, 1, 0),))
    templates.append(((9, 28, 20, 20),))
    templates.append(((17, 15, 10, 10),))
    return templates


TEMPLATES = {m.ARRAY: array_templates(), m.RUN: run_templates(), m.BITMAP: bitmap_templates()}


def family_sides(ctype):
    """Single-segment layouts, and dense words next to words of a single field."""
    sides = []
    for template in TEMPLATES[ctype]:
        for name in PLACEMENTS:
            sides.append((ctype, tuple(placed(name, *fields) for fields in template)))
    # dense words first, then words of one field, filled to the limit
    limit = m.ARRAY_MAX if ctype != m.RUN else m.RUNS_MAX
    for low, high in ((0, 128), (0, 256)):
        for dense_words in (1, 8, 16):
            sparse_words = high - low - dense_words
            extra = max(0, min(limit // 16, 256) - sparse_words) if ctype != m.BITMAP else 0
            count = min(256 if ctype != m.RUN else 128, (limit - sparse_words - extra) // dense_words)
            pitch = 1 if ctype != m.RUN else 2
            sides.append((ctype, ((low, 1, dense_words, count, pitch, 1, 0),
                                  (low + dense_words, 1, sparse_words, 1, 1, 1, 200),
                                  (low + dense_words, 1, extra, 1, 1, 1, 100))))
    if ctype == m.RUN:
        sides.append((ctype, ((0, 1, 1, 1, 1, 120 * 256, 0), (128, 1, 120, 17, 4, 3, 0))))
        sides.append((ctype, ((0, 1, 120, 17, 4, 3, 0), (128, 1, 1, 1, 1, 128 * 256, 0))))
        sides.append((ctype, ((0, 1, 120, 1, 1, 1, 7), (128, 1, 120, 17, 4, 3, 0))))
    if ctype == m.ARRAY:
        sides.append((ctype, ((0, 1, 120, 33, 1, 1, 0), (128, 1, 120, 1, 1, 1, 0))))
        sides.append((ctype, ((0, 1, 240, 17, 15, 1, 0), (240, 1, 16, 1, 1, 1, 0))))
        sides.append((ctype, ((0, 2, 128, 1, 1, 1, 0), (1, 2, 20, 225, 1, 1, 0))))
        sides.append((ctype, ((0, 1, 124, 33, 1, 1, 0), (124, 1, 4, 1, 1, 1, 0))))
    if ctype == m.BITMAP:
        sides.append((ctype, ((0, 1, 18, 225, 1, 1, 0), (18, 1, 1, 33, 1, 1, 0))))
        sides.append((ctype, ((0, 1, 256, 31, 1, 1, 225),)))
    return sides


def shifted(side, words=0, values=0):
    ctype, segments = side
    return ctype, tuple((first + words, stride, count_words, count, pitch, length, offset + values)
                        for first, stride, count_words, count, pitch, length, offset in segments)


def thinned(side, ctype):
    """Every other field of a side as single values, as a side of the given type."""
    _, segments = side
    return ctype, tuple((first, stride, words, max(1, count // 2), 2 * pitch, 1, offset)
                        for first, stride, words, count, pitch, length, offset in segments)


def random_side(rng, ctype):
    segments = []
    for _ in range(rng.randint(1, 3)):
        count = rng.choice((1, 2, 8, 9, 16, 17, 31, 33, 64, 128, 225, 256))
        pitch = rng.choice((1, 2, 3, 4, max(1, 256 // count)))
        length = rng.choice((1, 2, 3, 8)) if ctype != m.ARRAY else 1
        if ctype == m.RUN:
            pitch = max(pitch, length + 1)
        segments.append((rng.randrange(256), rng.choice((1, 1, 2, 3)), rng.randint(1, 256),
                         count, pitch, length, rng.randrange(256)))
    return ctype, tuple(sorted(segments))


def mutate(rng, side):
    ctype, segments = side
    segments = list(segments)
    index = rng.randrange(len(segments))
    fields = list(segments[index])
    position = rng.randrange(7)
    steps = {0: (-8, -1, 1, 8), 1: (-1, 1), 2: (-16, -1, 1, 16), 3: (-1, 1, 16, -16),
             4: (-1, 1), 5: (-1, 1), 6: (-16, -1, 1, 16)}
    limits = {0: (0, 255), 1: (1, 4), 2: (1, 256), 3: (1, 256), 4: (1, 256), 5: (1, 65536), 6: (0, 255)}
    low, high = limits[position]
    fields[position] = min(high, max(low, fields[position] + rng.choice(steps[position])))
    if ctype == m.ARRAY:
        fields[5] = 1
    segments[index] = tuple(fields)
    return ctype, tuple(segments)


# Estimates

def estimate(op, a, b, schedules):
    a_bits = side_bits(*a)
    b_bits = side_bits(*b)
    result = m.pair_result(op, a[0], a_bits, b[0], b_bits, 0, 0)
    rtype = result.ctype if result else None
    return rtype, {schedule: m.turnaround_estimate(op, a[0], a_bits, b[0], b_bits, schedule) for schedule in schedules}


def pair_candidates(rng, a_type, b_type):
    a_sides = family_sides(a_type)
    b_sides = family_sides(b_type)
    pairs = []
    # bitmaps over all words join the mixed layouts as partners of every side
    b_mixed = [side for side in b_sides if len(side[1]) > 1 or b_type == m.BITMAP and side[1][0][:3] == PLACEMENTS["all"]]
    a_mixed = [side for side in a_sides if len(side[1]) > 1 or a_type == m.BITMAP and side[1][0][:3] == PLACEMENTS["all"]]
    for a in a_sides:
        # B as A in shared words, in words of its own and split across beats,
        # B as a subset of A, every mixed layout, and a spread of the others
        if a_type == b_type:
            pairs.extend((a, shifted(a, words, values)) for words, values in ((0, 0), (128, 0), (1, 0), (0, 8), (0, 1)))
        pairs.append((a, thinned(a, b_type)))
        pairs.extend((a, b) for b in b_mixed)
        pairs.extend((a, b) for b in rng.sample(b_sides, min(len(b_sides), 8)))
        pairs.extend((a, shifted(b, 128)) for b in rng.sample(b_sides, min(len(b_sides), 3)))
    for b in b_sides:
        pairs.append((thinned(b, a_type), b))
        pairs.extend((a, b) for a in a_mixed if b not in b_mixed)
    for _ in range(200):
        pairs.append((random_side(rng, a_type), random_side(rng, b_type)))
    return pairs


def search_pair(task):
    seed, op, a_type, b_type, schedules = task
    rng = random.Random(f"{seed}/{op}/{a_type}/{b_type}")
    best = {}
    evaluations = 0

    def consider(a, b):
        nonlocal evaluations
        if not near_full(a) or not near_full(b):
            return
        rtype, phases = estimate(op, a, b, schedules)
        evaluations += 1
        for schedule in schedules:
            kept = starts.setdefault((schedule, rtype), [])
            if all((a, b) != (other_a, other_b) for _, other_a, other_b in kept):
                kept.append((phases[schedule], a, b))
                kept.sort(key=lambda entry: -entry[0]["total"])
                del kept[STARTS:]

    starts = {}
    for a, b in pair_candidates(rng, a_type, b_type):
        consider(a, b)

    # hill climb from each row's worst few
    best = {}
    for key in sorted(starts, key=lambda item: (item[0], NAMES[item[1]])):
        schedule, rtype = key
        for climb in starts[key]:
            for _ in range(LOCAL_ROUNDS):
                _, a, b = climb
                if rng.random() < 0.5:
                    a = mutate(rng, a)
                else:
                    b = mutate(rng, b)
                if not near_full(a) or not near_full(b):
                    continue
                new_type, phases = estimate(op, a, b, (schedule,))
                evaluations += 1
                if new_type == rtype and phases[schedule]["total"] > climb[0]["total"]:
                    climb = (phases[schedule], a, b)
            if key not in best or climb[0]["total"] > best[key][0]["total"]:
                best[key] = climb

    # every schedule also tries the worst data that the others found
    for schedule, rtype in sorted(best, key=lambda item: (item[0], NAMES[item[1]])):
        for other in schedules:
            if other == schedule or (other, rtype) not in best:
                continue
            _, a, b = best[(other, rtype)]
            _, phases = estimate(op, a, b, (schedule,))
            evaluations += 1
            if phases[schedule]["total"] > best[(schedule, rtype)][0]["total"]:
                best[(schedule, rtype)] = (phases[schedule], a, b)

    rows = []
    for (schedule, rtype), (phases, a, b) in best.items():
        rows.append({"schedule": schedule, "method": m.lane_method(op, a_type, b_type), "op": m.OP_NAMES[op],
                     "a_type": NAMES[a_type], "b_type": NAMES[b_type], "result": NAMES[rtype],
                     "phases": phases, "a": a, "b": b, "data": describe(a, b)})
    return rows, evaluations


def side_json(side):
    ctype, segments = side
    bits = side_bits(ctype, segments)
    if ctype == m.ARRAY:
        content = m.values_from_bits(bits)
    elif ctype == m.RUN:
        content = [list(run) for run in m.runs_from_bits(bits)]
    else:
        content = format(bits, "016384x")
    return {"type": NAMES[ctype], "segments": [list(segment) for segment in segments], "content": content}


def search(schedules, seed=1, jobs=4):
    # The model's decoders are memoized in the search's own processes,
    # because every side is estimated against many others. Their lists are
    # only read there.
    for name in ("values_from_bits", "runs_from_bits", "word_values", "word_touches", "field_beats", "beat_words"):
        if not hasattr(getattr(m, name), "cache_info"):
            setattr(m, name, lru_cache(maxsize=512)(getattr(m, name)))

    tasks = [(seed, op, a_type, b_type, schedules) for op in OPS for a_type in TYPES for b_type in TYPES]
    with multiprocessing.Pool(jobs) as pool:
        outcomes = pool.map(search_pair, tasks, chunksize=1)
    rows = [row for found, _ in outcomes for row in found]
    order = {"fold": 0, "merge": 1, "probe": 2, "stream": 3}
    rows.sort(key=lambda row: (row["schedule"], order[row["method"]], row["op"], row["a_type"], row["b_type"], row["result"]))
    return rows, sum(count for _, count in outcomes)


# Rows of the turnaround table: name, bound, method, operations, result
# types, and the type pair where the row names one
TABLE_ROWS = (
    ("r1_fold_bitmap", 535, "fold", ("AND", "OR", "ANDNOT"), ("bitmap",), None),
    ("r2_fold_array", 799, "fold", ("AND", "OR", "ANDNOT"), ("array",), None),
    ("r3_merge_array", 1047, "merge", ("AND", "ANDNOT"), ("array",), None),
    ("r4_probe_array", 1046, "probe", ("AND", "ANDNOT"), ("array",), None),
    ("r5_stream_or_bitmap", 1303, "stream", ("OR",), ("bitmap",), None),
    ("r6_stream_or_array", 1567, "stream", ("OR",), ("array",), None),
    ("r7_stream_and_andnot_bitmap", 1303, "stream", ("AND", "ANDNOT"), ("bitmap",), None),
    ("r8_stream_and_andnot_array", 1567, "stream", ("AND", "ANDNOT"), ("array",), None),
    ("r9_stream_run_and_run", 1584, "stream", ("AND",), ("run",), ("run", "run")),
)


def table_rows(rows, schedule):
    """The search's worst row of the schedule in each row of the table. Ties
    go to the first in the search's order."""
    chosen = []
    for name, bound, method, ops, results, pair in TABLE_ROWS:
        members = [row for row in rows if row["schedule"] == schedule and row["method"] == method
                   and row["op"] in ops and row["result"] in results
                   and (pair is None or (row["a_type"], row["b_type"]) == pair)]
        worst = max(members, key=lambda row: row["phases"]["total"])
        chosen.append({"name": name, "bound": bound, **worst})
    return chosen


def compact_side(side):
    ctype, segments = side
    bits = side_bits(ctype, segments)
    if ctype == m.ARRAY:
        return {"type": NAMES[ctype], "values": m.values_from_bits(bits)}
    if ctype == m.RUN:
        return {"type": NAMES[ctype], "runs": [list(run) for run in m.runs_from_bits(bits)]}
    return {"type": NAMES[ctype], "hex": format(bits, "016384x")}


def write_rows(path, rows, schedule, generator):
    # One row a line, so that a change of data shows as a change of its row
    lines = []
    for row in table_rows(rows, schedule):
        record = {key: row[key] for key in ("name", "bound", "method", "op", "a_type", "b_type", "result", "phases", "data")}
        record["a"] = compact_side(row["a"])
        record["b"] = compact_side(row["b"])
        lines.append(json.dumps(record, separators=(",", ":")))
    head = json.dumps({"generator": generator, "schedule": schedule})[:-1]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(head + ',"rows":[\n' + ",\n".join(lines) + "\n]}\n")


def print_table(rows, schedule):
    print(f"\nSchedule {schedule}")
    header = ("method", "op", "A", "B", "result", "total", "load", "compute", "convert", "drain")
    print("  ".join(f"{name:>7}" for name in header) + "  data")
    for row in rows:
        if row["schedule"] != schedule:
            continue
        phases = row["phases"]
        cells = (row["method"], row["op"], row["a_type"], row["b_type"], row["result"], phases["total"],
                 phases["load"], phases["compute"], phases["convert"], phases["drain"])
        print("  ".join(f"{cell:>7}" for cell in cells) + "  " + row["data"])


def load_rows(paths):
    rows = []
    for path in paths:
        for record in json.loads(path.read_text()):
            record["a"] = (CODES[record["a"]["type"]], tuple(tuple(segment) for segment in record["a"]["segments"]))
            record["b"] = (CODES[record["b"]["type"]], tuple(tuple(segment) for segment in record["b"]["segments"]))
            rows.append(record)
    return rows


def judge_task(task):
    op, a, b, schedules = task
    return estimate(op, a, b, schedules)


def judge(schedules, paths, jobs=4):
    """Each schedule's worst estimate in every row of the turnaround table,
    over all the pairs in the searches' JSON files."""
    operations = {name: op for op, name in m.OP_NAMES.items()}
    pairs = {}
    for row in load_rows(paths):
        pairs.setdefault((row["op"], row["a"], row["b"]), row)
    tasks = [(operations[op], a, b, schedules) for op, a, b in pairs]
    with multiprocessing.Pool(jobs) as pool:
        outcomes = pool.map(judge_task, tasks, chunksize=8)
    worst = {}
    for row, (rtype, phases) in zip(pairs.values(), outcomes):
        row = dict(row, result=NAMES[rtype] if rtype is not None else "none")
        for name, _, method, ops, results, pair in TABLE_ROWS:
            if row["method"] == method and row["op"] in ops and row["result"] in results \
                    and (pair is None or (row["a_type"], row["b_type"]) == pair):
                for schedule in schedules:
                    if phases[schedule]["total"] > worst.get((name, schedule), (0, ""))[0]:
                        worst[(name, schedule)] = (phases[schedule]["total"], f'{row["op"]} {row["data"]}')
    print(f"{len(pairs)} pairs from {len(paths)} files")
    print(f"{'row':30}" + "".join(f"{schedule:>14}" for schedule in schedules))
    for name, *_ in TABLE_ROWS:
        print(f"{name:30}" + "".join(f"{worst.get((name, schedule), ('-',))[0]:>14}" for schedule in schedules))
    for schedule in schedules:
        total, data = max(value for (_, other), value in worst.items() if other == schedule)
        print(f"worst {schedule}: {total}  {data}")
    return worst


def schedule_list(text):
    known = m.SCHEDULES + m.READAHEAD_SCHEDULES + m.BEAT_QUEUE_SCHEDULES
    names = m.SCHEDULES if text == "all" else tuple(text.split(","))
    for name in names:
        if name not in known:
            raise argparse.ArgumentTypeError(f"unknown schedule {name}; known: all, {', '.join(known)}")
    return names


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--schedule", default="all", help="all, or names joined by commas")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--json", type=Path, help="write the worst data of every row here")
    parser.add_argument("--rows-out", type=Path, help="write the worst data of each row of the turnaround table here")
    parser.add_argument("--rows-of", choices=m.SCHEDULES, default="release", help="schedule of the rows written by --rows-out")
    parser.add_argument("--judge", type=Path, nargs="+", help="estimate the schedules on the pairs of these --json files, and search nothing")
    options = parser.parse_args(arguments)
    try:
        schedules = schedule_list(options.schedule)
    except argparse.ArgumentTypeError as error:
        parser.error(str(error))
    if options.judge:
        judge(schedules, options.judge, options.jobs)
        return
    if options.rows_out and options.rows_of not in schedules:
        parser.error(f"--rows-of {options.rows_of} is not searched")

    started = time.time()
    rows, evaluations = search(schedules, options.seed, options.jobs)
    for schedule in schedules:
        print_table(rows, schedule)
    print(f"\n{evaluations} pairs estimated in {time.time() - started:.0f} s")

    if options.json:
        records = []
        for row in rows:
            record = {key: value for key, value in row.items() if key not in ("a", "b")}
            record["a"] = side_json(row["a"])
            record["b"] = side_json(row["b"])
            records.append(record)
        options.json.write_text(json.dumps(records, indent=1) + "\n")

    if options.rows_out:
        target = options.rows_out.resolve()
        shown = target.relative_to(REPOSITORY) if target.is_relative_to(REPOSITORY) else target
        generator = (f"python3 model/schedule_search.py --schedule {options.schedule} --seed {options.seed} "
                     f"--jobs {options.jobs} --rows-out {shown} --rows-of {options.rows_of}")
        write_rows(options.rows_out, rows, options.rows_of, generator)


if __name__ == "__main__":
    main()
