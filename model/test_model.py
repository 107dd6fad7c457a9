"""Checks of the reference model against Python sets and the framing rules."""

import filecmp
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
import schedule_search
import soe_model as m

CASES = make_cases.REPOSITORY / "tests" / "cases"
TYPES = (m.ARRAY, m.BITMAP, m.RUN)
OPS = (m.AND, m.OR, m.ANDNOT)


# Set-side helpers, written apart from the model

def slots(beats, width):
    mask = (1 << width) - 1
    return [beat >> width * index & mask for beat in beats for index in range(256 // width)]


def run_set(runs):
    values = set()
    for start, length in runs:
        values.update(range(start, min(start + length, 65535) + 1))
    return values


def decoded(ctype, cardinality, beats):
    """Value set of a result, and whether its padding slots are zero."""
    if ctype == m.ARRAY:
        words = slots(beats, 16)
        return set(words[:cardinality]), not any(words[cardinality:]), len(beats) == max(1, -(-cardinality // 16))
    if ctype == m.RUN:
        words = slots(beats, 32)
        count = 1
        while count < len(words) and words[count]:
            count += 1
        runs = [(word & 0xFFFF, word >> 16) for word in words[:count]]
        return run_set(runs), not any(words[count:]), len(beats) == -(-count // 8)
    values = {256 * number + bit for number, beat in enumerate(beats) for bit in range(256) if beat >> bit & 1}
    return values, True, len(beats) == 256


def maximal_runs(values):
    return sum(1 for value in values if value - 1 not in values)


def expected_type(values, op, a_type, b_type):
    count = len(values)
    if count == 0:
        return None
    if op == m.AND and a_type == b_type == m.RUN:
        if 4 * maximal_runs(values) < (2 * count if count <= 4096 else 8192):
            return m.RUN
    return m.ARRAY if count <= 4096 else m.BITMAP


def set_op(op, a_values, b_values):
    if op == m.AND:
        return a_values & b_values
    if op == m.OR:
        return a_values | b_values
    return a_values - b_values


def random_operand(rng, ctype, key, low, high):
    """A container item and its value set."""
    width = high - low + 1
    if ctype == m.ARRAY:
        values = set(rng.sample(range(low, high + 1), rng.randint(0, min(4096, width))))
        return m.array_container(key, values), values
    if ctype == m.BITMAP:
        values = set(rng.sample(range(low, high + 1), rng.randint(0, width)))
        return make_cases.bitmap_from_values(key, values), values
    runs = make_cases.random_runs(rng, rng.randint(0, min(2048, width // 2 - 1)), low, high)
    return m.run_container(key, runs), run_set(runs)


def fields(desc):
    return {
        "key": desc & 0xFFFF,
        "type": desc >> 16 & 3,
        "cardinality": desc >> 20 & 0x1FFFF,
        "beats": desc >> 40 & 0x1FF,
        "tag": desc >> 56,
        "zero": desc >> 18 & 3 | desc >> 37 & 7 | desc >> 49 & 0x7F,
    }


def record_fields(record):
    return {
        "tag": record & 0xFF,
        "flags": record >> 8 & 0xF,
        "zero": record >> 12 & 3,
        "containers": record >> 14 & 0x1FFFF,
        "cardinality": record >> 31,
    }


def one_query(op, tag, a_items, b_items):
    return m.run(*make_cases.query(op, tag, a_items, b_items))


def check_result(result, values, ctype, key, tag):
    info = fields(result.desc)
    assert info == {"key": key, "type": ctype, "cardinality": len(values), "beats": len(result.beats), "tag": tag, "zero": 0}
    got, padding_zero, beats_right = decoded(ctype, len(values), result.beats)
    assert got == values
    assert padding_zero and beats_right


# Encodings

def test_operand_encodings():
    rng = random.Random(1)
    for count in (0, 1, 15, 16, 17, 4095, 4096):
        values = set(rng.sample(range(65536), count))
        desc, beats = m.array_container(3, values)
        assert len(beats) == max(1, -(-count // 16)) == m.expected_beats(m.ARRAY, m.desc_count(desc))
        assert sorted(values) == slots(beats, 16)[:count]
        assert m.container_bits(m.ARRAY, count, beats) == sum(1 << value for value in values)
    for count in (0, 1, 7, 8, 9, 2048):
        runs = make_cases.random_runs(rng, count)
        desc, beats = m.run_container(4, runs)
        assert len(beats) == max(1, -(-count // 8))
        assert set(m.values_from_bits(m.container_bits(m.RUN, count, beats))) == run_set(runs)
    values = set(rng.sample(range(65536), 30000))
    desc, beats = make_cases.bitmap_from_values(5, values)
    assert len(beats) == 256 and m.desc_count(desc) == 0
    assert decoded(m.BITMAP, 0, beats)[0] == values


def test_padding_ignored():
    rng = random.Random(2)
    for ctype, item in ((m.ARRAY, m.array_container(1, [3, 70, 900])), (m.RUN, m.run_container(1, [(10, 2), (40, 0)])),
                        (m.ARRAY, m.array_container(1, [])), (m.RUN, m.run_container(1, []))):
        dirty = make_cases.pad_garbage(rng, item)
        assert dirty[1] != item[1]
        count = m.desc_count(item[0])
        assert m.container_bits(ctype, count, dirty[1]) == m.container_bits(ctype, count, item[1])
        outcome = one_query(m.OR, 1, [dirty], [])
        if count:
            assert outcome.results[0].beats == item[1]
        else:
            assert outcome.results == []


def test_run_cut_and_maximal_runs():
    assert m.bits_from_runs([(65500, 100)]) == sum(1 << value for value in range(65500, 65536))
    assert m.runs_from_bits(m.bits_from_values([0, 1, 2, 5, 7, 8, 65535])) == [(0, 2), (5, 0), (7, 1), (65535, 0)]
    passed = one_query(m.OR, 2, [m.run_container(1, [(65500, 100)])], []).results[0]
    assert passed.ctype == m.RUN and passed.cardinality == 36 and passed.beats == m.run_beats([(65500, 35)])


# Set operations

def test_set_operations_all_type_pairs():
    rng = random.Random(3)
    checked = 0
    for a_type in TYPES:
        for b_type in TYPES:
            for op in OPS:
                for trial in range(6):
                    low = rng.randint(0, 60000)
                    high = rng.choice((min(65535, low + 300), min(65535, low + 9000), 65535))
                    a_item, a_values = random_operand(rng, a_type, 7, low, high)
                    b_item, b_values = random_operand(rng, b_type, 7, low, high)
                    values = set_op(op, a_values, b_values)
                    outcome = one_query(op, 0x33, [a_item], [b_item])
                    ctype = expected_type(values, op, a_type, b_type)
                    if ctype is None:
                        assert outcome.results == []
                    else:
                        assert len(outcome.results) == 1
                        check_result(outcome.results[0], values, ctype, 7, 0x33)
                    assert record_fields(outcome.completions[0]) == {
                        "tag": 0x33, "flags": 0, "zero": 0, "containers": len(outcome.results), "cardinality": len(values)}
                    checked += 1
    assert checked == 162


def test_thresholds():
    full = [(0, 65535)]
    base = set(range(0, 20000, 3))
    cases = [
        # bitmap AND bitmap around 4,096
        (m.AND, make_cases.bitmap_from_values(1, base), make_cases.bitmap_from_values(1, sorted(base)[:4096]), m.ARRAY),
        (m.AND, make_cases.bitmap_from_values(1, base), make_cases.bitmap_from_values(1, sorted(base)[:4097]), m.BITMAP),
        # run AND run, runs against array
        (m.AND, m.run_container(1, [(0, 2), (10, 2), (20, 1), (30, 1)]), m.run_container(1, full), m.RUN),
        (m.AND, m.run_container(1, [(10 * k, 1) for k in range(5)]), m.run_container(1, full), m.ARRAY),
        (m.AND, m.run_container(1, [(4 * k, 1) for k in range(2046)] + [(8184, 3)]), m.run_container(1, full), m.RUN),
        (m.AND, m.run_container(1, [(4 * k, 1) for k in range(2048)]), m.run_container(1, full), m.ARRAY),
        # run AND run, runs against bitmap
        (m.AND, m.run_container(1, [(4 * k, 2) for k in range(2047)]), m.run_container(1, full), m.RUN),
        (m.AND, m.run_container(1, [(4 * k, 2) for k in range(2048)]), m.run_container(1, full), m.BITMAP),
        (m.AND, m.run_container(1, full), m.run_container(1, full), m.RUN),
        # run OR run never gives runs
        (m.OR, m.run_container(1, [(0, 2047)]), m.run_container(1, [(5000, 2047)]), m.ARRAY),
        (m.OR, m.run_container(1, [(0, 2047)]), m.run_container(1, [(5000, 2048)]), m.BITMAP),
    ]
    for op, a_item, b_item, ctype in cases:
        result = one_query(op, 9, [a_item], [b_item]).results[0]
        assert result.ctype == ctype, (op, ctype, result.ctype, result.cardinality)
    assert fields(one_query(m.AND, 9, [m.run_container(1, full)], [m.run_container(1, full)]).results[0].desc)["cardinality"] == 65536


# Unpaired containers

def test_drop_and_pass():
    a_runs = [(4, 9), (300, 0), (1000, 4000)]
    a_item, a_values = m.run_container(10, a_runs), run_set(a_runs)
    b_values = set(range(7, 5000, 7))
    b_item = m.array_container(20, b_values)
    bitmap_values = set(range(0, 65536, 5))
    bitmap_item = make_cases.bitmap_from_values(30, bitmap_values)
    table = {m.AND: (False, False), m.OR: (True, True), m.ANDNOT: (True, False)}
    for op, (a_kept, b_kept) in table.items():
        outcome = one_query(op, 5, [a_item, bitmap_item], [b_item])
        expected = []
        if a_kept:
            expected += [(10, m.RUN, a_values)]
        if b_kept:
            expected += [(20, m.ARRAY, b_values)]
        if a_kept:
            expected += [(30, m.BITMAP, bitmap_values)]
        assert [result.key for result in outcome.results] == [key for key, _, _ in expected]
        for result, (key, ctype, values) in zip(outcome.results, expected):
            check_result(result, values, ctype, key, 5)
        assert outcome.drops == (not a_kept) * 2 + (not b_kept)


def test_empty_containers():
    empty = [m.array_container(1, []), m.run_container(2, []), make_cases.bitmap_from_values(3, [])]
    outcome = one_query(m.OR, 6, empty, [m.array_container(2, [9])])
    assert [(result.key, result.ctype, result.cardinality) for result in outcome.results] == [(2, m.ARRAY, 1)]
    assert record_fields(outcome.completions[0])["containers"] == 1
    outcome = one_query(m.AND, 6, [m.array_container(1, [1, 2])], [m.array_container(1, [3])])
    assert outcome.results == [] and record_fields(outcome.completions[0])["containers"] == 0


# Ingress and framing

def test_count_check():
    assert [m.expected_beats(m.ARRAY, count) for count in (0, 1, 16, 17, 4096, 4097)] == [1, 1, 1, 2, 256, 257]
    assert [m.expected_beats(m.RUN, count) for count in (0, 8, 9, 2048)] == [1, 1, 2, 256]
    assert m.expected_beats(m.BITMAP, 0) == m.expected_beats(m.RESERVED_TYPE, 0) == 256
    desc, beats = m.array_container(2, range(40))
    good = m.array_container(3, [5])
    for sent in (beats[:2], beats + [7, 8]):
        outcome = one_query(m.OR, 7, [(desc, sent), good], [m.array_container(2, [1])])
        assert [result.key for result in outcome.results] == [3]
        assert outcome.results[0].beats == good[1]
        assert record_fields(outcome.completions[0])["flags"] == m.ERR_COUNT


def test_descriptor_faults():
    rng = random.Random(5)
    faults = [
        (m.container_desc(m.RESERVED_TYPE, 0, 2), [1] * 256),
        (m.container_desc(m.ARRAY, 4097, 2), m.array_beats(range(4097))),
        (m.container_desc(m.RUN, 2049, 2), m.run_beats(make_cases.random_runs(rng, 2049))),
        (m.container_desc(m.BITMAP, 1, 2), [3] * 256),
    ]
    for fault in faults:
        for op in OPS:
            outcome = one_query(op, 8, [fault, m.array_container(4, [1])], [m.array_container(2, [1]), m.array_container(4, [1, 2])])
            assert all(result.key == 4 for result in outcome.results)
            assert record_fields(outcome.completions[0])["flags"] == m.ERR_DESCRIPTOR
    outcome = one_query(m.OR, 8, [(m.container_desc(m.ARRAY, 5000, 1), [0])], [])
    assert outcome.results == [] and record_fields(outcome.completions[0])["flags"] == m.ERR_DESCRIPTOR | m.ERR_COUNT


def test_markers():
    a_items, b_items = make_cases.query(m.OR, 0x41, [m.array_container(1, [1])], [m.array_container(2, [2])])
    b_items[0] = m.open_marker(m.AND, 0x42)
    outcome = m.run(a_items, b_items)
    assert [fields(result.desc)["tag"] for result in outcome.results] == [0x41, 0x41]
    assert record_fields(outcome.completions[0]) == {"tag": 0x41, "flags": m.ERR_TAG, "zero": 0, "containers": 2, "cardinality": 2}

    outcome = one_query(m.RESERVED_OP, 0x43, [m.array_container(1, [1]), m.array_container(2, [1, 2])], [m.array_container(2, [2, 3])])
    assert [(result.key, result.cardinality) for result in outcome.results] == [(2, 1)]
    assert record_fields(outcome.completions[0])["flags"] == m.ERR_DESCRIPTOR

    a_items, b_items = make_cases.query(m.AND, 0x44, [], [])
    a_items[-1] = m.close_marker(m.ANDNOT, 0x99)
    assert record_fields(m.run(a_items, b_items).completions[0])["flags"] == 0


def test_open_marker_inside_query():
    one = m.array_container(1, [1])
    two = m.array_container(2, [2])
    a_items = [m.open_marker(m.AND, 1), one] + [m.open_marker(m.OR, 2), two, m.close_marker()]
    b_items = [m.open_marker(m.AND, 1), one, two, m.close_marker()] + [m.open_marker(m.OR, 2), m.close_marker()]
    outcome = m.run(a_items, b_items)
    assert [record_fields(record)["flags"] for record in outcome.completions] == [m.ERR_DESCRIPTOR, 0]
    assert [(fields(result.desc)["tag"], result.key) for result in outcome.results] == [(1, 1), (2, 2)]
    assert outcome.drops == 1


def test_between_queries_and_key_order():
    a_items, b_items = make_cases.query(m.OR, 1, [], [])
    a_items += [m.array_container(5, [5]), m.close_marker()]
    b_items += [make_cases.bitmap_from_values(6, [6])]
    a_next, b_next = make_cases.query(m.OR, 2, [m.array_container(3, [3]), m.array_container(1, [1])], [m.array_container(2, [2])])
    outcome = m.run(a_items + a_next, b_items + b_next)
    assert outcome.discards == 3
    assert [record_fields(record)["flags"] for record in outcome.completions] == [0, m.ERR_DESCRIPTOR | m.ERR_KEY_ORDER]
    assert [result.key for result in outcome.results] == [2, 3, 1]


def test_stream_must_open():
    for items in ([m.array_container(1, [1])], [m.close_marker()]):
        try:
            m.run(items, [m.open_marker(m.AND, 0), m.close_marker()])
        except ValueError:
            continue
        raise AssertionError("stream without an open marker accepted")


# Lanes

def test_lane_prediction():
    assert m.predict_lanes(8) == [0, 1, 2, 3, 4, 5, 0, 1]
    assert m.predict_lanes(5, enable=0b100101) == [0, 2, 5, 0, 2]
    items = [m.array_container(key, [key]) for key in range(1, 10)]
    outcome = one_query(m.OR, 3, items[:5], items[3:])
    assert [job.lane for job in outcome.jobs] == m.predict_lanes(9)
    outcome = m.run(*make_cases.query(m.AND, 3, items, items[::2]), enable=0b010010)
    assert [job.lane for job in outcome.jobs] == [1, 4, 1, 4, 1]


# Case files

def test_committed_cases():
    folders = [CASES / name for name, _, _ in make_cases.CASES]
    for folder in folders:
        a_items, b_items, results, completions = make_cases.read_case(folder)
        outcome = m.run(a_items, b_items)
        assert [(result.desc, result.beats) for result in outcome.results] == results, folder.name
        assert outcome.completions == completions, folder.name
        assert (folder / "info.txt").read_text().startswith(make_cases.NOTE)
        for file_name, widths in (("a.txt", (8, 6, 3)), ("b.txt", (8, 6, 3)), ("res.txt", (16, 6, 3)), ("cmp.txt", (16,))):
            for line in (folder / file_name).read_text().splitlines():
                assert tuple(len(field) for field in line.split(" ")) == widths, (folder.name, file_name, line)
        assert sum(path.stat().st_size for path in folder.iterdir()) < 3_200_000


def test_regeneration():
    if not CASES.is_dir():
        return
    with tempfile.TemporaryDirectory() as scratch:
        for name, maker, seed in make_cases.CASES:
            streams, description = maker(random.Random(seed))
            make_cases.write_case(Path(scratch), name, streams, description, show_lanes=name == "lanes")
            comparison = filecmp.dircmp(Path(scratch) / name, CASES / name)
            assert not comparison.left_only and not comparison.right_only, name
            for file_name in comparison.common_files:
                assert filecmp.cmp(Path(scratch) / name / file_name, CASES / name / file_name, shallow=False), (name, file_name)


def test_schedule_estimates():
    # Rows of the turnaround table in the specification
    clustered = m.bits_from_values(range(4096))
    elsewhere = m.bits_from_values(range(4096, 8192))
    near_16 = m.bits_from_values([word * 256 + 15 * index for word in range(240) for index in range(17)]
                                         + [word * 256 for word in range(240, 256)])
    rows = [
        (m.OR, m.ARRAY, clustered, m.ARRAY, clustered, 800),
        (m.OR, m.ARRAY, clustered, m.ARRAY, elsewhere, 1045),
        (m.OR, m.ARRAY, near_16, m.ARRAY, near_16, 1050),
        (m.AND, m.BITMAP, clustered | elsewhere, m.BITMAP, clustered, 540),
    ]
    for op, a_type, a_bits, b_type, b_bits, bound in rows:
        total = m.turnaround_estimate(op, a_type, a_bits, b_type, b_bits)["total"]
        assert abs(total - bound) <= 10, (op, a_type, b_type, total, bound)


def test_schedule_search_rows():
    # Dense words beside words of one value, A low and B high
    dense_sparse = (m.ARRAY, ((0, 1, 15, 256, 1, 1, 0), (15, 1, 1, 128, 1, 1, 0),
                              (16, 1, 112, 1, 1, 1, 0), (16, 1, 16, 1, 1, 1, 100)))
    # Run AND run with the sides in words of their own
    skip_a = (m.RUN, ((0, 1, 120, 17, 4, 3, 0), (128, 1, 1, 1, 1, 128 * 256, 0)))
    skip_b = (m.RUN, ((128, 1, 120, 17, 4, 3, 0),))
    # Array AND run, 33 values a word against one long run
    mixed_a = (m.ARRAY, ((0, 1, 120, 33, 1, 1, 0), (128, 1, 120, 1, 1, 1, 0)))
    mixed_b = (m.RUN, ((0, 1, 1, 1, 1, 120 * 256, 0), (128, 1, 120, 17, 4, 3, 0)))
    rows = [
        (m.OR, dense_sparse, schedule_search.shifted(dense_sparse, 128), {"release": 1252, "carry": 1251, "bound": 1020}),
        (m.AND, skip_a, skip_b, {"release": 1259, "carry": 1048, "bound": 786}),
        (m.AND, mixed_a, mixed_b, {"release": 1495, "carry": 1043, "bound": 899}),
    ]
    for op, a, b, totals in rows:
        _, phases = schedule_search.estimate(op, a, b, m.SCHEDULES)
        assert {schedule: phases[schedule]["total"] for schedule in m.SCHEDULES} == totals, (op, a[0], b[0], phases)
        assert phases["bound"]["total"] <= phases["carry"]["total"] <= phases["release"]["total"]


def test_lane_worst_files():
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch) / "lane_worst"
        make_cases.write_lane_worst(make_cases.worst_pairs(), folder, Path(scratch) / "lane_unit_worst.txt")
        written = sorted(path.name for path in folder.glob("*.txt"))
        assert written == sorted(path.name for path in (CASES / "lane_worst").glob("*.txt"))
        for name in written:
            assert filecmp.cmp(folder / name, CASES / "lane_worst" / name, shallow=False), name
        assert filecmp.cmp(Path(scratch) / "lane_unit_worst.txt", CASES / "lane_unit_worst.txt", shallow=False)


def test_search_rows_estimates():
    rows = make_cases.search_rows()
    assert [row["name"] for row in rows] == [row[0] for row in schedule_search.TABLE_ROWS]
    operations = {name: op for op, name in m.OP_NAMES.items()}
    for row in rows:
        op = operations[row["op"]]
        a_type, a_bits = make_cases.search_side(row["a"])
        b_type, b_bits = make_cases.search_side(row["b"])
        phases = m.turnaround_estimate(op, a_type, a_bits, b_type, b_bits, "release")
        assert phases == row["phases"], (row["name"], phases, row["phases"])
        assert m.lane_method(op, a_type, b_type) == row["method"], row["name"]
        result = m.pair_result(op, a_type, a_bits, b_type, b_bits, 0, 0)
        assert m.TYPE_NAMES[result.ctype] == row["result"], row["name"]
        assert phases["total"] <= row["bound"], (row["name"], phases["total"], row["bound"])


def test_readahead_depths():
    # A's dense words among B's single values, as in the carry row above
    dense_sparse = (m.ARRAY, ((0, 1, 15, 256, 1, 1, 0), (15, 1, 1, 128, 1, 1, 0),
                              (16, 1, 112, 1, 1, 1, 0), (16, 1, 16, 1, 1, 1, 100)))
    totals = {"readahead2": 1222, "readahead8": 1126, "readahead16": 1021}
    _, phases = schedule_search.estimate(m.OR, dense_sparse, schedule_search.shifted(dense_sparse, 128), tuple(totals))
    assert {schedule: phases[schedule]["total"] for schedule in totals} == totals, phases
    assert phases["readahead16"]["total"] == m.turnaround_estimate(
        m.OR, m.ARRAY, schedule_search.side_bits(*dense_sparse), m.ARRAY,
        schedule_search.side_bits(*schedule_search.shifted(dense_sparse, 128)), "bound")["total"] + 1

    # A long run ahead of B's own dense words holds B's builder at one word a cycle
    dense = (m.ARRAY, ((0, 1, 120, 256, 1, 1, 0),))
    long_run = (m.RUN, ((16, 3, 17, 1, 1, 30719, 0), (128, 1, 120, 33, 4, 3, 0)))
    totals = {"readahead64": 1150, "readahead128": 1086, "bound": 1019}
    _, phases = schedule_search.estimate(m.OR, dense, long_run, tuple(totals))
    assert {schedule: phases[schedule]["total"] for schedule in totals} == totals, phases


def test_beat_queue_depths():
    # The long run takes one entry, so B's builder reaches its dense words
    # while A builds its own
    dense = (m.ARRAY, ((0, 1, 120, 256, 1, 1, 0),))
    long_run = (m.RUN, ((16, 3, 17, 1, 1, 30719, 0), (128, 1, 120, 33, 4, 3, 0)))
    totals = {"readahead64": 1150, "beatqueue16": 1156, "beatqueue32": 1090, "beatqueue64": 1020, "bound": 1019}
    _, phases = schedule_search.estimate(m.OR, dense, long_run, tuple(totals))
    assert {schedule: phases[schedule]["total"] for schedule in totals} == totals, phases

    # With a beat in each word, a deep beat queue is one cycle behind the
    # read-ahead bound, for the first read
    spread = (m.ARRAY, ((0, 1, 256, 16, 16, 1, 0),))
    _, phases = schedule_search.estimate(m.OR, spread, schedule_search.shifted(spread, 0, 8), ("beatqueue128", "bound"))
    assert phases["beatqueue128"]["total"] == phases["bound"]["total"] + 1, phases


def test_schedule_names():
    assert schedule_search.schedule_list("all") == m.SCHEDULES
    assert schedule_search.schedule_list("carry,beatqueue32") == ("carry", "beatqueue32")
    for name in ("beatqueue1", "readahead", "beatqueue3x", "queue8"):
        try:
            m.readahead_depth(name)
        except ValueError:
            continue
        raise AssertionError(f"{name} was taken as a schedule")


if __name__ == "__main__":
    failures = 0
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
