"""Transaction-level reference model of the Lantaura-SOE set-operation engine."""

from collections import deque
from dataclasses import dataclass, field

# Container types
ARRAY = 0
BITMAP = 1
RUN = 2
RESERVED_TYPE = 3

# Operations
AND = 0
OR = 1
ANDNOT = 2
RESERVED_OP = 3

# Jobs
JOB_PAIR = 0
JOB_PASS_A = 1
JOB_PASS_B = 2

# Completion record error flags, as bits of the 4-bit field
ERR_KEY_ORDER = 1
ERR_COUNT = 2
ERR_TAG = 4
ERR_DESCRIPTOR = 8

# Sizes
LANES = 6
LANE_ENABLE_ALL = 0x3F
BEAT_BITS = 256
BEAT_BYTES = 32
BEATS_MAX = 256
VALUES = 65536
ARRAY_MAX = 4096
RUNS_MAX = 2048

TYPE_NAMES = {ARRAY: "array", BITMAP: "bitmap", RUN: "run", RESERVED_TYPE: "reserved"}
OP_NAMES = {AND: "AND", OR: "OR", ANDNOT: "ANDNOT", RESERVED_OP: "reserved"}


# Descriptors

def container_desc(ctype, count, key):
    return (ctype & 3) << 29 | (count & 0x1FFF) << 16 | key & 0xFFFF


def open_desc(op, tag):
    return 1 << 31 | (op & 3) << 28 | tag & 0xFF


def close_desc(op=0, tag=0):
    return 1 << 31 | 1 << 30 | (op & 3) << 28 | tag & 0xFF


def is_marker(desc):
    return desc >> 31 & 1 == 1


def is_open(desc):
    return is_marker(desc) and desc >> 30 & 1 == 0


def desc_type(desc):
    return desc >> 29 & 3


def desc_count(desc):
    return desc >> 16 & 0x1FFF


def desc_key(desc):
    return desc & 0xFFFF


def marker_op(desc):
    return desc >> 28 & 3


def marker_tag(desc):
    return desc & 0xFF


def result_desc(key, ctype, cardinality, beats, tag):
    return (tag & 0xFF) << 56 | (beats & 0x1FF) << 40 | (cardinality & 0x1FFFF) << 20 | (ctype & 3) << 16 | key & 0xFFFF


def completion_record(tag, flags, containers, cardinality):
    return (cardinality & (1 << 33) - 1) << 31 | (containers & 0x1FFFF) << 14 | (flags & 0xF) << 8 | tag & 0xFF


def expected_beats(ctype, count):
    if ctype == ARRAY:
        return max(1, -(-count // 16))
    if ctype == RUN:
        return max(1, -(-count // 8))
    return BEATS_MAX


def descriptor_fault(ctype, count):
    if ctype == ARRAY:
        return count > ARRAY_MAX
    if ctype == RUN:
        return count > RUNS_MAX
    if ctype == BITMAP:
        return count != 0
    return True


# Beat packing

def pack_slots(slots, width):
    per_beat = BEAT_BITS // width
    beats = []
    for first in range(0, max(len(slots), 1), per_beat):
        beat = 0
        for index, slot in enumerate(slots[first:first + per_beat]):
            beat |= slot << width * index
        beats.append(beat)
    return beats


def unpack_slots(beats, count, width):
    per_beat = BEAT_BITS // width
    mask = (1 << width) - 1
    return [beats[index // per_beat] >> width * (index % per_beat) & mask for index in range(count)]


# Value sets as 65,536-bit integers

def bits_from_values(values):
    buffer = bytearray(VALUES // 8)
    for value in values:
        buffer[value >> 3] |= 1 << (value & 7)
    return int.from_bytes(buffer, "little")


def values_from_bits(bits):
    text = format(bits, "b")[::-1]
    values = []
    position = text.find("1")
    while position >= 0:
        values.append(position)
        position = text.find("1", position + 1)
    return values


def run_last(start, length):
    return min(start + length, VALUES - 1)


def bits_from_runs(runs):
    bits = 0
    for start, length in runs:
        bits |= (1 << run_last(start, length) - start + 1) - 1 << start
    return bits


def runs_from_bits(bits):
    starts = values_from_bits(bits & ~(bits << 1))
    lasts = values_from_bits(bits & ~(bits >> 1))
    return [(start, last - start) for start, last in zip(starts, lasts)]


def bits_from_bitmap(beats):
    return int.from_bytes(b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats), "little")


def bitmap_beats(bits):
    raw = bits.to_bytes(VALUES // 8, "little")
    return [int.from_bytes(raw[BEAT_BYTES * n:BEAT_BYTES * (n + 1)], "little") for n in range(BEATS_MAX)]


def array_beats(values):
    return pack_slots(list(values), 16)


def run_beats(runs):
    return pack_slots([start | length << 16 for start, length in runs], 32)


def unpack_runs(beats, count):
    return [(slot & 0xFFFF, slot >> 16) for slot in unpack_slots(beats, count, 32)]


def container_bits(ctype, count, beats):
    if ctype == ARRAY:
        return bits_from_values(unpack_slots(beats, count, 16))
    if ctype == RUN:
        return bits_from_runs(unpack_runs(beats, count))
    return bits_from_bitmap(beats)


# Stream items: (descriptor, beats sent)

def open_marker(op, tag):
    return (open_desc(op, tag), [])


def close_marker(op=0, tag=0):
    return (close_desc(op, tag), [])


def array_container(key, values):
    values = sorted(values)
    return (container_desc(ARRAY, len(values), key), array_beats(values))


def run_container(key, runs):
    return (container_desc(RUN, len(runs), key), run_beats(runs))


def bitmap_container(key, bits):
    return (container_desc(BITMAP, 0, key), bitmap_beats(bits))


# Result typing

def result_type(cardinality, runs, run_form):
    if cardinality == 0:
        return None
    if run_form:
        limit = 2 * cardinality if cardinality <= ARRAY_MAX else 2 * ARRAY_MAX
        if 4 * runs < limit:
            return RUN
    return ARRAY if cardinality <= ARRAY_MAX else BITMAP


def encode(ctype, bits):
    if ctype == ARRAY:
        return array_beats(values_from_bits(bits))
    if ctype == RUN:
        return run_beats(runs_from_bits(bits))
    return bitmap_beats(bits)


@dataclass
class Result:
    key: int
    ctype: int
    cardinality: int
    beats: list
    tag: int

    @property
    def desc(self):
        return result_desc(self.key, self.ctype, self.cardinality, len(self.beats), self.tag)


def pair_result(op, a_type, a_bits, b_type, b_bits, key, tag):
    if op == AND:
        bits = a_bits & b_bits
    elif op == OR:
        bits = a_bits | b_bits
    else:
        bits = a_bits & ~b_bits
    cardinality = bits.bit_count()
    run_form = op == AND and a_type == RUN and b_type == RUN
    runs = len(runs_from_bits(bits)) if run_form and cardinality else 0
    ctype = result_type(cardinality, runs, run_form)
    if ctype is None:
        return None
    return Result(key, ctype, cardinality, encode(ctype, bits), tag)


def pass_result(ctype, count, beats, key, tag):
    # A passed run that reaches past 65,535 is returned cut, so that every
    # returned run is a legal Roaring run.
    if ctype == ARRAY:
        cardinality = count
        result_beats = array_beats(unpack_slots(beats, count, 16))
    elif ctype == RUN:
        runs = [(start, run_last(start, length) - start) for start, length in unpack_runs(beats, count)]
        cardinality = sum(length + 1 for _, length in runs)
        result_beats = run_beats(runs)
    else:
        cardinality = bits_from_bitmap(beats).bit_count()
        result_beats = list(beats)
    if cardinality == 0:
        return None
    return Result(key, ctype, cardinality, result_beats, tag)


def passes(op, side):
    return op == OR or op == ANDNOT and side == "a"


# Lane schedule
# Cycle estimates of a full pair in a lane, by the counting rules of the
# specification's Throughput and latency section. They give the bound of a
# job, not the cycle the RTL will take.

PIPELINE_FILL = 20
CONVERTER_FILL = 8


def word_values(bits):
    mask = (1 << 256) - 1
    return [(bits >> (256 * word) & mask).bit_count() for word in range(256)]


def word_touches(bits):
    mask = (1 << 256) - 1
    counts = []
    for word in range(256):
        chunk = bits >> (256 * word) & mask
        counts.append((chunk & ~(chunk << 1)).bit_count())
    return counts


def side_steps(ctype, bits):
    if ctype == BITMAP:
        return [1] * 256
    if ctype == ARRAY:
        return [max(1, -(-count // 16)) if count else 0 for count in word_values(bits)]
    return [max(1, -(-count // 8)) if count else 0 for count in word_touches(bits)]


def side_fields(ctype, bits):
    """Fields of an array or run side that lie wholly in each word (values,
    or runs by the word they end in), as the beats that a step pops."""
    fields = [0] * 256
    if ctype == ARRAY:
        return word_values(bits)
    for start, length in runs_from_bits(bits):
        fields[(start + length) >> 8] += 1
    return fields


def stream_cycles(op, a_type, a_bits, b_type, b_bits):
    a_steps = side_steps(a_type, a_bits)
    b_steps = side_steps(b_type, b_bits) if b_type is not None else [0] * 256
    sides = [(a_type, a_bits, a_steps)]
    if b_type is not None:
        sides.append((b_type, b_bits, b_steps))
    # The sides whose empty words make the result's words zero
    needed = sides if op == AND else sides[:1] if op == ANDNOT else []
    fields = [side_fields(ctype, bits) if ctype != BITMAP else None for ctype, bits, _ in sides]
    pops = [0] * len(sides)
    cycles = 0
    word = 0
    while word < 256:
        # A needed side that meets neither this word nor the next sends the
        # stream to the next word it meets, and the other side pops there
        # its beats below that word, one a cycle
        target = None
        for ctype, _, steps in needed:
            if ctype == BITMAP or steps[word]:
                continue
            jump = next((later for later in range(word + 1, 256) if steps[later]), 256)
            if jump > word + 1:
                target = jump if target is None else max(target, jump)
        if target is not None:
            cycles += 1 + max(pops)
            for index, (ctype, _, steps) in enumerate(sides):
                if ctype == BITMAP:
                    pops[index] = 0
                    continue
                per_beat = 16 if ctype == ARRAY else 8
                passed = sum(fields[index][word:min(target, 256)])
                pops[index] = max(0, -(-passed // per_beat) - int(steps[word] > 0))
            word = min(target, 255) if word < 255 else 256
            continue
        steps = max(own[word] + pops[index] for index, (_, _, own) in enumerate(sides))
        pops = [0] * len(sides)
        if steps:
            cycles += steps
            word += 1
            continue
        # The first empty word is written, and the stream jumps to the next
        # word met, or to word 255
        cycles += 1
        following = [later for later in range(word + 1, 256) if a_steps[later] or b_steps[later]]
        word = following[0] if following else (256 if word == 255 else 255)
    return cycles


def convert_cycles(bits, to_runs):
    """Converter steps of 32 values or 16 runs, and a free cycle after each
    step that fills two output beats, from the first word with a value to
    the last."""
    values = word_values(bits)
    touches = word_touches(bits)
    first = min((word for word in range(256) if values[word]), default=0)
    last = max((word for word in range(256) if values[word]), default=-1)
    cycles = 0
    fill = 0
    for word in range(first, last + 1):
        if to_runs:
            carried_on = word < 255 and bits >> (256 * word + 255) & 1 and bits >> (256 * word + 256) & 1
            steps = max(1, -(-touches[word] // 16))
            left = touches[word] - int(bool(carried_on))
            per_step, scale = 16, 2
        else:
            steps = max(1, -(-values[word] // 32))
            left = values[word]
            per_step, scale = 32, 1
        for _ in range(steps):
            units = scale * min(per_step, left)
            left -= units // scale
            cycles += 1 + int(fill + units >= 32)
            fill = (fill + units) % 16
    return cycles


def lane_method(op, a_type, b_type):
    if a_type == BITMAP and b_type == BITMAP:
        return "fold"
    if a_type == ARRAY and b_type == ARRAY and op != OR:
        return "merge"
    if a_type == ARRAY and b_type == BITMAP and op != OR or a_type == BITMAP and b_type == ARRAY and op == AND:
        return "probe"
    return "stream"


def merge_steps(op, a_values, b_values):
    """Window steps of the merge, without gallops: the side whose beat ends
    lower moves on, both when they end equal, and an ANDNOT copies A's
    beats left after B's last."""
    a_ends = [beat[-1] for beat in (a_values[index:index + 16] for index in range(0, len(a_values), 16))]
    b_ends = [beat[-1] for beat in (b_values[index:index + 16] for index in range(0, len(b_values), 16))]
    a_index = b_index = steps = 0
    while a_index < len(a_ends) and b_index < len(b_ends):
        steps += 1
        a_end, b_end = a_ends[a_index], b_ends[b_index]
        a_index += int(a_end <= b_end)
        b_index += int(b_end <= a_end)
    if op == ANDNOT:
        steps += len(a_ends) - a_index
    return steps


def turnaround_estimate(op, a_type, a_bits, b_type, b_bits, schedule="release"):
    """Load, compute, convert and drain cycles and their total for a pair."""
    if schedule == "carry":
        return carry_estimate(op, a_type, a_bits, b_type, b_bits)
    if schedule == "bound":
        return in_order_bound(op, a_type, a_bits, b_type, b_bits)
    if schedule.startswith("readahead"):
        depth = readahead_depth(schedule)
        return carry_estimate(op, a_type, a_bits, b_type, b_bits,
                              lambda *pair: readahead_stream_cycles(*pair, depth))
    if schedule.startswith("beatqueue"):
        depth = readahead_depth(schedule)
        return carry_estimate(op, a_type, a_bits, b_type, b_bits,
                              lambda *pair: beat_queue_stream_cycles(*pair, depth))
    result = pair_result(op, a_type, a_bits, b_type, b_bits, 0, 0)
    beats = len(result.beats) if result else 0
    method = lane_method(op, a_type, b_type)
    phases = {"load": 256, "compute": 0, "convert": 0, "drain": beats}
    if method == "merge":
        phases["compute"] = merge_steps(op, values_from_bits(a_bits), values_from_bits(b_bits))
    elif method == "probe":
        array_bits = a_bits if a_type == ARRAY else b_bits
        array = values_from_bits(array_bits)
        phases["compute"] = sum(len({value >> 8 for value in beat}) for beat in
                                (array[index:index + 16] for index in range(0, len(array), 16)))
    elif method == "stream":
        phases["compute"] = stream_cycles(op, a_type, a_bits, b_type, b_bits)
    if result and result.ctype != BITMAP and method in ("fold", "stream"):
        # The drain follows the converter and never passes it
        converted = convert_cycles(a_bits & b_bits if op == AND else a_bits | b_bits if op == OR
                                   else a_bits & ~b_bits, result.ctype == RUN)
        phases["convert"] = max(converted, beats) + CONVERTER_FILL
        phases["drain"] = 0
    phases["total"] = sum(phases.values()) + PIPELINE_FILL
    return phases


# Candidate schedules
# "carry" takes on each side the head beat's fields in words w and w + 1, so
# a beat that straddles two words is read once. "bound" is the least that
# any schedule can take that writes the result words once and in order.
# "readaheadK" builds each side's words ahead into a queue of K words.
# "beatqueueK" queues K entries a side, each a beat as read or one word
# built from the fields of several beats.

SCHEDULES = ("release", "carry", "bound")
READAHEAD_DEPTHS = (2, 4, 8, 16, 32, 64, 128)
READAHEAD_SCHEDULES = tuple(f"readahead{depth}" for depth in READAHEAD_DEPTHS)
BEAT_QUEUE_SCHEDULES = tuple(f"beatqueue{depth}" for depth in READAHEAD_DEPTHS)


def readahead_depth(schedule):
    kind = next((kind for kind in ("readahead", "beatqueue") if schedule.startswith(kind)), "")
    depth = schedule[len(kind):]
    if not kind or not depth.isdigit() or int(depth) < (2 if kind == "beatqueue" else 1):
        raise ValueError(f"unknown schedule {schedule}")
    return int(depth)


def word_met(ctype, bits):
    if ctype == BITMAP:
        return [True] * 256
    return [count > 0 for count in word_values(bits)]


def field_beats(ctype, bits):
    """First and last word of the fields of each beat of an array or run side."""
    if ctype == ARRAY:
        values = values_from_bits(bits)
        return [(values[first] >> 8, values[min(first + 15, len(values) - 1)] >> 8)
                for first in range(0, len(values), 16)]
    runs = runs_from_bits(bits)
    return [(runs[first][0] >> 8, run_last(*runs[min(first + 7, len(runs) - 1)]) >> 8)
            for first in range(0, len(runs), 8)]


def needed_sides(op, count):
    if op == AND:
        return list(range(count))
    return [0] if op == ANDNOT else []


def carry_stream_cycles(op, a_type, a_bits, b_type, b_bits):
    types = (a_type, b_type)
    met = [word_met(a_type, a_bits), word_met(b_type, b_bits)]
    beats = [None if ctype == BITMAP else field_beats(ctype, bits) for ctype, bits in ((a_type, a_bits), (b_type, b_bits))]
    any_met = [met[0][word] or met[1][word] for word in range(256)]
    heads = [0, 0]
    pops = [0, 0]
    cycles = 0
    word = next((word for word in range(256) if any_met[word]), None)
    if word is None:
        return 1

    while word is not None:
        # jump over words that a needed side does not meet, as the release does
        target = None
        for side in needed_sides(op, 2):
            if types[side] == BITMAP or met[side][word]:
                continue
            jump = next((later for later in range(word + 1, 256) if met[side][later]), 256)
            if jump > word + 1:
                target = jump if target is None else max(target, jump)
        if target is not None:
            cycles += 1
            if target > 255:
                break
            for side in (0, 1):
                if beats[side] is None:
                    continue
                while heads[side] < len(beats[side]) and beats[side][heads[side]][1] < target:
                    heads[side] += 1
                    pops[side] += 1
            word = target
            continue

        # steps of word w, each side popping or taking its head beat
        stayed = [False, False]
        steps = 0
        while True:
            done = True
            for side in (0, 1):
                if pops[side]:
                    done = False
                elif beats[side] is None or stayed[side] or heads[side] >= len(beats[side]):
                    continue
                elif beats[side][heads[side]][0] <= word:
                    done = False
            if done and steps:
                break
            steps += 1
            for side in (0, 1):
                if pops[side]:
                    pops[side] -= 1
                    continue
                if beats[side] is None or heads[side] >= len(beats[side]):
                    continue
                first, last = beats[side][heads[side]]
                if first > word + 1:
                    continue
                if last <= word + 1:
                    heads[side] += 1
                elif first <= word:
                    stayed[side] = True
        cycles += steps
        word = next((later for later in range(word + 1, 256) if any_met[later]), None)
    return cycles


def word_span(bits):
    values = word_values(bits)
    words = [word for word in range(256) if values[word]]
    return words[-1] - words[0] + 1 if words else 0


def known_before_compute(op, a_type, a_bits, b_type, b_bits):
    """Whether a word stream's result type is fixed before its compute.

    An OR never takes the run form, so its result is an array whenever the
    two cardinalities add up to 4,096 or less. The lane must count them
    during the load for run and bitmap sides."""
    if op == AND:
        return a_type == ARRAY or b_type == ARRAY
    if op == ANDNOT:
        return a_type == ARRAY
    return a_bits.bit_count() + b_bits.bit_count() <= ARRAY_MAX


def carry_estimate(op, a_type, a_bits, b_type, b_bits, stream=carry_stream_cycles):
    phases = turnaround_estimate(op, a_type, a_bits, b_type, b_bits)
    method = lane_method(op, a_type, b_type)
    if method != "stream" and not phases["convert"]:
        return phases
    result = pair_result(op, a_type, a_bits, b_type, b_bits, 0, 0)
    if method == "stream":
        phases["compute"] = stream(op, a_type, a_bits, b_type, b_bits)
    if phases["convert"]:
        bits = result_bits(op, a_bits, b_bits)
        if method == "stream" and known_before_compute(op, a_type, a_bits, b_type, b_bits):
            phases["convert"] = CONVERTER_FILL
            phases["drain"] = len(result.beats)
        else:
            phases["convert"] = max(word_span(bits), len(result.beats)) + CONVERTER_FILL
    phases["total"] = phases["load"] + phases["compute"] + phases["convert"] + phases["drain"] + PIPELINE_FILL
    return phases


def readahead_stream_cycles(op, a_type, a_bits, b_type, b_bits, depth):
    """Word stream cycles when each side builds its words into a queue of
    depth words ahead of the writer.

    An array or run side takes one beat a cycle with the carry step's two
    expansions, and pushes word w once its head holds no field of w. The
    builder looks at the next beat's first word for that, as the release's
    jump does. A bitmap side reads one buffer word a cycle. The writer takes
    one queue head a cycle, both when their words are equal, and otherwise
    the lower one once the other side can no longer give that word."""
    never = 256
    types = (a_type, b_type)
    beats = [None if ctype == BITMAP else beat_words(ctype, bits) for ctype, bits in ((a_type, a_bits), (b_type, b_bits))]
    queues = (deque(), deque())
    heads = [0, 0]
    places = [0, 0]
    words = [0, 0]
    for side in (0, 1):
        if beats[side] is not None:
            words[side] = beats[side][0][0] if beats[side] else never

    # An AND drops the words of either side below the other side's lowest
    # word still to come, and an ANDNOT drops B's, so those sides skip there
    skips = (op == AND, op != OR)

    def lowest(side):
        return queues[side][0] if queues[side] else words[side]

    def build(side, target):
        queue = queues[side]
        word = words[side]
        if word >= never:
            return
        if types[side] == BITMAP:
            if skips[side] and target > word:
                word = min(target, never)
            if len(queue) < depth and word < never:
                queue.append(word)
                word += 1
            words[side] = word
            return

        side_beats = beats[side]
        head = heads[side]
        place = places[side]

        # skip to the other side's lowest word, one beat a cycle
        if skips[side] and word < target:
            if head == len(side_beats):
                words[side] = never
                return
            fields = side_beats[head]
            if fields[-1] < target:
                head += 1
                heads[side], places[side] = head, 0
                words[side] = side_beats[head][0] if head < len(side_beats) else never
                return
            place = next(index for index in range(place, len(fields)) if fields[index] >= target)
            word = fields[place]
        words[side] = word
        places[side] = place
        if len(queue) >= depth:
            return

        # take the head's fields in w and w + 1, and finish w when the head
        # has none left in it
        held = False
        if head < len(side_beats):
            fields = side_beats[head]
            while place < len(fields) and fields[place] <= word + 1:
                held = held or fields[place] > word
                place += 1
            if place == len(fields):
                head += 1
                place = 0
        following = side_beats[head][place] if head < len(side_beats) else never
        if following > word:
            queue.append(word)
            word = word + 1 if held else following
        words[side] = word
        heads[side] = head
        places[side] = place

    cycles = 0
    while True:
        lowest_a = lowest(0)
        lowest_b = lowest(1)
        if op == OR and min(lowest_a, lowest_b) >= never or op == AND and max(lowest_a, lowest_b) >= never:
            break
        if op == ANDNOT and lowest_a >= never:
            break
        cycles += 1

        # the writer writes or drops one word, and the builders fill the
        # room that it leaves
        head_a = queues[0][0] if queues[0] else None
        head_b = queues[1][0] if queues[1] else None
        if head_a is not None and head_a == head_b:
            queues[0].popleft()
            queues[1].popleft()
        elif head_a is not None and head_a < lowest_b:
            queues[0].popleft()
        elif head_b is not None and head_b < lowest_a:
            queues[1].popleft()
        build(0, lowest_b)
        build(1, lowest_a)
    return cycles


def beat_queue_stream_cycles(op, a_type, a_bits, b_type, b_bits, depth):
    """Word stream cycles when each side queues up to depth entries ahead of
    the writer, an entry being a beat as it was read or one built word.

    An array or run side reads one beat a cycle. A word that the beat
    shares with the next beat is built aside and queued as a word entry once
    its last beat is in; the beat's other words are queued as one beat
    entry, which the writer expands a word a cycle. A long run or a sparse
    beat then takes one entry however many words it covers. A bitmap side
    reads one buffer word a cycle into word entries. The writer acts as in
    the readahead schedules."""
    never = 256
    types = (a_type, b_type)
    beats = [None if ctype == BITMAP else beat_words(ctype, bits) for ctype, bits in ((a_type, a_bits), (b_type, b_bits))]
    queues = (deque(), deque())
    heads = [0, 0]
    carried = [None, None]
    words = [0, 0]
    skips = (op == AND, op != OR)

    def upcoming(side):
        # lowest word that the side's builder can still queue
        if types[side] == BITMAP:
            return words[side]
        if carried[side] is not None:
            return carried[side]
        side_beats = beats[side]
        return side_beats[heads[side]][0] if heads[side] < len(side_beats) else never

    def lowest(side):
        return queues[side][0][0] if queues[side] else upcoming(side)

    def build(side, target):
        queue = queues[side]
        if types[side] == BITMAP:
            word = words[side]
            if skips[side] and target > word:
                word = min(target, never)
            if len(queue) < depth and word < never:
                queue.append(deque([word]))
                word += 1
            words[side] = word
            return

        side_beats = beats[side]
        head = heads[side]
        if head >= len(side_beats) or len(queue) > depth - 2:
            return
        following = side_beats[head + 1][0] if head + 1 < len(side_beats) else never
        heads[side] = head + 1
        fields = [word for word in side_beats[head] if not skips[side] or word >= target]
        carry = carried[side]
        if carry is not None and skips[side] and carry < target:
            carry = None
        if carry is not None and (not fields or fields[0] != carry):
            # the carried word has no more fields and goes ahead of the beat
            queue.append(deque([carry]))
            carry = None
        if carry is not None:
            fields = fields[1:]
            if fields or following > carry:
                queue.append(deque([carry]))
                carry = None
        if fields and following == fields[-1]:
            carry = fields.pop()
        if fields:
            queue.append(deque(fields))
        carried[side] = carry

    cycles = 0
    while True:
        lowest_a = lowest(0)
        lowest_b = lowest(1)
        if op == OR and min(lowest_a, lowest_b) >= never or op == AND and max(lowest_a, lowest_b) >= never:
            break
        if op == ANDNOT and lowest_a >= never:
            break
        cycles += 1

        # the writer writes or drops one word
        head_a = queues[0][0][0] if queues[0] else None
        head_b = queues[1][0][0] if queues[1] else None
        taken = []
        if head_a is not None and head_a == head_b:
            taken = [0, 1]
        elif head_a is not None and head_a < lowest_b:
            taken = [0]
        elif head_b is not None and head_b < lowest_a:
            taken = [1]
        for side in taken:
            queues[side][0].popleft()
            if not queues[side][0]:
                queues[side].popleft()
        build(0, lowest_b)
        build(1, lowest_a)
    return cycles


def result_bits(op, a_bits, b_bits):
    if op == AND:
        return a_bits & b_bits
    return a_bits | b_bits if op == OR else a_bits & ~b_bits


def in_order_compute(op, a_type, a_bits, b_type, b_bits):
    """Cycle of the last result word write when words are written one a cycle
    in order, each after the last beat of either side that holds one of its
    fields, with every side reading its beats in order at one a cycle and
    skipping beats that hold no field of a written word."""
    types = (a_type, b_type)
    met = [word_met(a_type, a_bits), word_met(b_type, b_bits)]
    needed = needed_sides(op, 2) or [0, 1]
    if op == OR:
        written = [met[0][word] or met[1][word] for word in range(256)]
    else:
        written = [all(met[side][word] for side in needed) for word in range(256)]

    # rank of the last needed beat that holds a field of each written word
    last_read = [[0] * 256, [0] * 256]
    for side, bits in ((0, a_bits), (1, b_bits)):
        if types[side] == BITMAP:
            continue
        rank = 0
        for words in beat_words(types[side], bits):
            words = [word for word in words if written[word]]
            if words:
                rank += 1
                for word in words:
                    last_read[side][word] = rank

    cycle = 0
    for word in range(256):
        if written[word]:
            cycle = max(cycle + 1, last_read[0][word], last_read[1][word])
    return cycle


def beat_words(ctype, bits):
    """Words that the fields of each beat of an array or run side touch."""
    if ctype == ARRAY:
        values = values_from_bits(bits)
        return [sorted({value >> 8 for value in values[first:first + 16]}) for first in range(0, len(values), 16)]
    runs = runs_from_bits(bits)
    spans = []
    for first in range(0, len(runs), 8):
        words = set()
        for start, length in runs[first:first + 8]:
            words.update(range(start >> 8, (run_last(start, length) >> 8) + 1))
        spans.append(sorted(words))
    return spans


def in_order_bound(op, a_type, a_bits, b_type, b_bits):
    """Least turnaround of a pair: the in-order compute of the word stream
    (the merge and the probe write no result words and keep their release
    compute), then the result's beats drained with no converter cycles."""
    phases = turnaround_estimate(op, a_type, a_bits, b_type, b_bits)
    result = pair_result(op, a_type, a_bits, b_type, b_bits, 0, 0)
    beats = len(result.beats) if result else 0
    if lane_method(op, a_type, b_type) == "stream":
        phases["compute"] = in_order_compute(op, a_type, a_bits, b_type, b_bits)
    phases.update(convert=0, drain=beats)
    phases["total"] = phases["load"] + phases["compute"] + beats + PIPELINE_FILL
    return phases


# Lane choice

def next_lane(previous, enable=LANE_ENABLE_ALL):
    for step in range(1, LANES + 1):
        lane = (previous + step) % LANES
        if enable >> lane & 1:
            return lane
    raise ValueError("no lane enabled")


def predict_lanes(jobs, enable=LANE_ENABLE_ALL, previous=LANES - 1):
    """Lane of each of the next jobs when every enabled lane is free at its turn."""
    lanes = []
    for _ in range(jobs):
        previous = next_lane(previous, enable)
        lanes.append(previous)
    return lanes


# Engine

@dataclass
class Entry:
    desc: int
    beats: list
    count_fault: bool = False

    @property
    def ctype(self):
        return desc_type(self.desc)

    @property
    def count(self):
        return desc_count(self.desc)

    @property
    def key(self):
        return desc_key(self.desc)

    @property
    def bad(self):
        return self.count_fault or descriptor_fault(self.ctype, self.count)


@dataclass
class Job:
    kind: int
    key: int
    op: int
    tag: int
    query: int
    a: Entry
    b: Entry
    bad: bool
    lane: int
    result: Result = None


@dataclass
class QueryRecord:
    tag: int
    op: int
    flags: int
    results: list = field(default_factory=list)

    @property
    def cardinality(self):
        return sum(result.cardinality for result in self.results)

    @property
    def record(self):
        return completion_record(self.tag, self.flags, len(self.results), self.cardinality)


@dataclass
class Outcome:
    queries: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    drops: int = 0
    discards: int = 0
    pending_flags: int = 0
    leftover: int = 0

    @property
    def results(self):
        return [result for query in self.queries for result in query.results]

    @property
    def completions(self):
        return [query.record for query in self.queries]

    @property
    def counters(self):
        return {
            "QUERIES": len(self.queries),
            "PAIRS": sum(job.kind == JOB_PAIR for job in self.jobs),
            "PASSES": sum(job.kind != JOB_PAIR for job in self.jobs),
            "DROPS": self.drops,
            "RESULTS": len(self.results),
            "ERRORS": sum(query.flags != 0 for query in self.queries),
        }


def ingress(items):
    entries = deque()
    for desc, beats in items:
        if is_marker(desc):
            if beats:
                raise ValueError("marker with beats")
            entries.append(Entry(desc, []))
            continue
        if not beats:
            raise ValueError("a container carries at least one beat")
        expected = expected_beats(desc_type(desc), desc_count(desc))
        entries.append(Entry(desc, list(beats[:expected]), len(beats) != expected))
    if entries and not is_open(entries[0].desc):
        raise ValueError("a stream must begin with an open marker")
    return entries


def run(a_items, b_items, enable=LANE_ENABLE_ALL):
    streams = {"a": ingress(a_items), "b": ingress(b_items)}
    outcome = Outcome()
    lane = LANES - 1
    pending = 0

    while True:
        # discard until both heads are open markers
        for stream in streams.values():
            while stream and not is_open(stream[0].desc):
                entry = stream.popleft()
                pending |= ERR_DESCRIPTOR
                if not is_marker(entry.desc) and entry.count_fault:
                    pending |= ERR_COUNT
                outcome.discards += 1
        if not streams["a"] or not streams["b"]:
            break

        # open
        open_a = streams["a"].popleft().desc
        open_b = streams["b"].popleft().desc
        flags = pending
        pending = 0
        if marker_op(open_a) != marker_op(open_b) or marker_tag(open_a) != marker_tag(open_b):
            flags |= ERR_TAG
        if marker_op(open_a) == RESERVED_OP or marker_op(open_b) == RESERVED_OP:
            flags |= ERR_DESCRIPTOR
        op = AND if marker_op(open_a) == RESERVED_OP else marker_op(open_a)
        query = QueryRecord(marker_tag(open_a), op, 0)
        previous_key = {"a": None, "b": None}

        def take(side):
            nonlocal flags
            entry = streams[side].popleft()
            if previous_key[side] is not None and entry.key <= previous_key[side]:
                flags |= ERR_KEY_ORDER
            previous_key[side] = entry.key
            if entry.count_fault:
                flags |= ERR_COUNT
            if descriptor_fault(entry.ctype, entry.count):
                flags |= ERR_DESCRIPTOR
            return entry

        def start_job(kind, key, a_entry, b_entry):
            nonlocal lane
            lane = next_lane(lane, enable)
            bad = any(entry is not None and entry.bad for entry in (a_entry, b_entry))
            job = Job(kind, key, op, query.tag, len(outcome.queries), a_entry, b_entry, bad, lane)
            if not bad:
                if kind == JOB_PAIR:
                    job.result = pair_result(op, a_entry.ctype, container_bits(a_entry.ctype, a_entry.count, a_entry.beats),
                                             b_entry.ctype, container_bits(b_entry.ctype, b_entry.count, b_entry.beats),
                                             key, query.tag)
                else:
                    entry = a_entry if kind == JOB_PASS_A else b_entry
                    job.result = pass_result(entry.ctype, entry.count, entry.beats, key, query.tag)
            outcome.jobs.append(job)
            if job.result is not None:
                query.results.append(job.result)

        # pairing loop
        while True:
            if not streams["a"] or not streams["b"]:
                raise ValueError("query not closed on both streams")
            head_a = streams["a"][0].desc
            head_b = streams["b"][0].desc
            end_a = is_marker(head_a)
            end_b = is_marker(head_b)
            if end_a and end_b:
                break
            if not end_a and not end_b and desc_key(head_a) == desc_key(head_b):
                a_entry = take("a")
                b_entry = take("b")
                start_job(JOB_PAIR, a_entry.key, a_entry, b_entry)
                continue
            side = "a" if end_b or not end_a and desc_key(head_a) < desc_key(head_b) else "b"
            entry = take(side)
            if passes(op, side):
                if side == "a":
                    start_job(JOB_PASS_A, entry.key, entry, None)
                else:
                    start_job(JOB_PASS_B, entry.key, None, entry)
            else:
                outcome.drops += 1

        # close; an open marker stays for the next query
        for stream in streams.values():
            if is_open(stream[0].desc):
                flags |= ERR_DESCRIPTOR
            else:
                stream.popleft()
        query.flags = flags
        outcome.queries.append(query)

    outcome.pending_flags = pending
    outcome.leftover = len(streams["a"]) + len(streams["b"])
    return outcome
