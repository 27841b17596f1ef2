"""Writes the stimulus and expected-token files under tests/cases from fixed seeds."""

import argparse
import random
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ref_model as model  # noqa: E402

GENERATOR = "model/gen_cases.py"
GUARD_BEFORE = 36
GUARD_AFTER = 4
CLEAN_GAP = 29
ATTEMPTS = 8
LETTERS = b"abcdefghijklmnopqrstuvwxyz"
FILLER = (0x00, 0x40, 0x80, 0xC0)
FILLER_BUCKETS = {model.hash3(first, second, third) for first in FILLER for second in FILLER for third in FILLER}


# Content sources
def text_source(vocabulary=120, noise=0.02):
    def make(rng, length):
        words = [bytes(rng.choice(LETTERS) for _ in range(rng.randint(2, 10))) for _ in range(vocabulary)]
        weights = []
        total = 0.0
        for rank in range(vocabulary):
            total += 1.0 / (rank + 1)
            weights.append(total)
        out = bytearray()
        while len(out) < length:
            if rng.random() < noise:
                out.append(rng.randrange(256))
            else:
                out += rng.choices(words, cum_weights=weights)[0]
                out.append(rng.choice(b"   ,.\n"))
        return bytes(out[:length])
    return make


def mixed_source(text=4, copy=3, run=1, period=1, noise=1):
    def make(rng, length):
        words = [bytes(rng.choice(LETTERS) for _ in range(rng.randint(2, 9))) for _ in range(80)]
        kinds = ["text"] * text + ["copy"] * copy + ["run"] * run + ["period"] * period + ["noise"] * noise
        out = bytearray()
        while len(out) < length:
            kind = rng.choice(kinds)
            if kind == "text":
                for _ in range(rng.randint(1, 6)):
                    out += rng.choice(words)
                    out.append(32)
            elif kind == "copy" and out:
                reach = min(len(out), model.WINDOW_BYTES)
                choice = rng.random()
                if choice < 0.2:
                    distance = rng.randint(1, min(reach, 8))
                elif choice < 0.35:
                    distance = rng.randint(max(1, reach - 100), reach)
                else:
                    distance = rng.randint(1, reach)
                for _ in range(rng.randint(3, 64)):
                    out.append(out[-distance])
            elif kind == "run":
                out += bytes([rng.randrange(256)]) * rng.randint(2, 90)
            elif kind == "period":
                pattern = bytes(rng.randrange(256) for _ in range(rng.randint(2, 7)))
                out += (pattern * 40)[:rng.randint(6, 150)]
            else:
                out += bytes(rng.randrange(256) for _ in range(rng.randint(1, 40)))
        return bytes(out[:length])
    return make


def storm_source(storm_from):
    """Bytes that all hash into bank 0, which overfills that bank's rehash queue."""
    def make(rng, length):
        head = mixed_source()(rng, min(storm_from, length))
        return head + bytes(rng.randrange(64) * 4 for _ in range(length - len(head)))
    return make


def run_tail_source(run_from):
    def make(rng, length):
        head = mixed_source()(rng, min(run_from, length))
        return head + b"\x5a" * (length - len(head))
    return make


def special_block(rng, count):
    """Bytes whose triples, with zero filler on either side, hash to distinct buckets that filler never uses."""
    while True:
        block = bytes(rng.randrange(1, 256) for _ in range(count))
        padded = bytes([FILLER[0]] * 2) + block + bytes([FILLER[0]] * 2)
        buckets = [model.hash3(*padded[index:index + 3]) for index in range(len(padded) - 2)]
        if len(set(buckets)) == len(buckets) and not set(buckets) & FILLER_BUCKETS:
            return block


def filler(rng, count):
    return bytes(rng.choice(FILLER) for _ in range(count))


def queue_history(rng, banks, lead=2):
    """Bytes whose positions hash in runs of 16 into one bank each, every position into a bucket of its own."""
    while True:
        data = bytearray(rng.randrange(256) for _ in range(lead + 16 * len(banks) + 3))
        for index, bank in enumerate(banks):
            for position in range(16 * index, 16 * index + 16):
                data[position + 2] = (data[position + 2] & ~3) | bank
        buckets = [model.hash3(*data[index:index + 3]) for index in range(len(data) - 2)]
        if len(set(buckets)) == len(buckets):
            return bytes(data)


def probes(rng, history, positions):
    """Three bytes of each position, then a byte that ends the repeat."""
    out = bytearray()
    for position in positions:
        out += history[position:position + 3]
        out.append(rng.choice([value for value in range(256) if value != history[position + 3]]))
    return bytes(out)


# Case builder
class Case:
    def __init__(self, name, seed, paced=False):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.paced = paced
        self.beats = []
        self.placement = model.Engine(tokens=False)
        self.sources = {}
        self.explicit = defaultdict(bytearray)
        self.written = Counter()
        self.guards = defaultdict(list)
        self.checks = []
        self.previous_count = 0

    def source(self, tag, make):
        self.sources[tag] = make

    def is_open(self, tag):
        stream = self.placement.streams.get(tag)
        return stream is not None and stream.segment is not None

    def send(self, tag, count=8, last=False, gap=0, payload=None):
        if payload is not None:
            count = len(payload)
            self.explicit[tag] += payload
        elif tag not in self.sources:
            raise ValueError(f"{self.name}: stream {tag} has no source")
        starting = not self.is_open(tag) and (count > 0 or last)
        others = [(other, self.written[other]) for other in self.placement.open_tags() if other != tag]
        self.placement.data(tag, bytes(count), last, gap)

        # A start without checkpoint or restore holds the port only briefly and for an
        # unknown time, so the open streams get random bytes around that point.
        if starting:
            info = self.placement.last_start
            if not (info["checkpoint"] or info["restore"] or info["fill"] or info["spill"]):
                still_open = self.placement.open_tags()
                for other, offset in others:
                    if other in still_open:
                        if other in self.explicit:
                            raise ValueError(f"{self.name}: stream {other} needs a guard but has fixed data")
                        self.guards[other].append(offset)

        self.beats.append(("data", tag, count, last, gap, payload is not None))
        self.written[tag] += count
        self.previous_count = count

    def send_paced(self, tag, count, pause=0, last=False):
        """A beat offered once the lane has taken the previous beat's bytes, plus a pause."""
        self.send(tag, count, last=last, gap=max(self.previous_count - 1, 0) + pause)

    def config(self, address, value, tag=0, gap=0):
        for other in self.placement.open_tags():
            if other in self.sources:
                self.guards[other].append(self.written[other])
        self.placement.config(tag, address, value, gap)
        self.beats.append(("config", tag, address, value, gap))

    def segment(self, tag, length, beat=8, gap=0):
        remaining = length
        while remaining > 0:
            count = min(beat, remaining)
            remaining -= count
            self.send(tag, count, last=remaining == 0, gap=gap)

    def send_data(self, tag, data, last=True):
        for index in range(0, len(data), 8):
            self.send(tag, last=last and index + 8 >= len(data), payload=bytes(data[index:index + 8]))

    def close_open(self):
        for tag in self.placement.open_tags():
            self.send(tag, self.rng.randint(1, 8), last=True)

    # Tokens that the data was built to give
    def expect_after_end(self, tag, ends_before, offset, token):
        self.checks.append((tag, ends_before, offset, token))

    def contents(self, attempt):
        streams = {}
        for tag, make in self.sources.items():
            seed = self.seed * 1000 + tag * 16 + attempt
            content = bytearray(make(random.Random(seed), self.written[tag]))
            guard = random.Random(seed + 7)
            for offset in self.guards[tag]:
                for index in range(max(0, offset - GUARD_BEFORE), min(len(content), offset + GUARD_AFTER)):
                    content[index] = guard.randrange(256)
            streams[tag] = content
        for tag, content in self.explicit.items():
            streams[tag] = content
        return streams

    def words(self, attempt):
        streams = self.contents(attempt)
        cursor = Counter()
        words = []
        for beat in self.beats:
            if beat[0] == "config":
                _, tag, address, value, gap = beat
                words.append(model.stim_word(model.OP_CONFIG, gap, tag, 0, False, (value << 32) | address))
            else:
                _, tag, count, last, gap, _ = beat
                payload = bytes(streams[tag][cursor[tag]:cursor[tag] + count])
                cursor[tag] += count
                words.append(model.stim_word(model.OP_DATA, gap, tag, count, last, int.from_bytes(payload, "little")))
        words.append(model.stim_word(model.OP_END))
        return words

    def settle(self):
        """Guard every byte gap that some timing variant leaves between 1 and a clean break."""
        variants = []
        for timing in model.VARIANTS:
            engine = model.Engine(timing, tokens=False, record=True)
            for beat in self.beats:
                if beat[0] == "config":
                    engine.config(beat[1], beat[2], beat[3], beat[4])
                else:
                    engine.data(beat[1], bytes(beat[2]), beat[3], beat[4])
            gaps = {}
            for tag, origin, dues in engine.closed:
                for offset in range(1, len(dues)):
                    if dues[offset] - dues[offset - 1] > 1:
                        gaps[(tag, origin + offset)] = dues[offset] - dues[offset - 1]
            variants.append(gaps)

        for point in sorted(set().union(*variants)):
            values = [gaps.get(point, 1) for gaps in variants]
            if self.paced:
                if len(set(values)) > 1:
                    raise ValueError(f"{self.name}: paced source with a gap that depends on timing at {point}")
            elif min(values) < CLEAN_GAP:
                tag, offset = point
                if tag not in self.sources:
                    raise ValueError(f"{self.name}: stream {tag} needs a guard at {offset} but has fixed data")
                self.guards[tag].append(offset)

    def build(self):
        for tag in self.placement.open_tags():
            raise ValueError(f"{self.name}: stream {tag} is left open")
        self.settle()
        for attempt in range(ATTEMPTS):
            words = self.words(attempt)
            engines = [model.run_words(words, timing) for timing in model.VARIANTS]
            results = [engine.finish() for engine in engines]
            if all(result == results[0] for result in results[1:]):
                break
        else:
            raise ValueError(f"{self.name}: tokens depend on timing in every attempt")

        nominal = engines[0]
        if self.paced and nominal.waits:
            raise ValueError(f"{self.name}: {nominal.waits} beats of a paced source were not taken at once")
        for tag, ends_before, offset, token in self.checks:
            tokens = results[0][tag]
            ends = [index for index, word in enumerate(tokens) if word >> 30 == model.KIND_END]
            got = tokens[ends[ends_before - 1] + 1 + offset]
            if got != token:
                raise ValueError(f"{self.name}: stream {tag} token {offset} after end {ends_before} is "
                                 f"{model.token_text(got)}, "
                                 f"expected {model.token_text(token)}")
        for tag, content in self.contents(attempt).items():
            if model.decode(results[0][tag]).get(tag, b"") != content:
                raise ValueError(f"{self.name}: stream {tag} does not decode to its input")
        return words, model.expect_words(results[0]), nominal, attempt


# Schedules
def round_robin(case, segments, active_limit=4):
    """Full beats in turn over up to active_limit open segments. A finished segment is replaced at once."""
    pending = list(segments)
    active = []
    while pending or active:
        blocked = {tag for tag, _ in active}
        waiting = []
        for tag, length in pending:
            if len(active) < active_limit and tag not in blocked:
                active.append([tag, length])
            else:
                waiting.append((tag, length))
            blocked.add(tag)
        pending = waiting

        for item in list(active):
            count = min(8, item[1])
            item[1] -= count
            case.send(item[0], count, last=item[1] == 0)
            if item[1] == 0:
                active.remove(item)


def rotate(case, tags, switches, rounds=(4, 20), end_chance=0.25):
    """Open segments in turn with no in_last, and a closed stream cutting in at a random point."""
    rng = case.rng
    order = list(tags[:4])
    for _ in range(rng.randint(*rounds)):
        for tag in order:
            case.send(tag)

    for _ in range(switches):
        if rng.random() < end_chance:
            ending = rng.choice(order)
            case.send(ending, rng.randint(1, 8), last=True)
            order.remove(ending)
        waiting = [tag for tag in tags if tag not in order]
        newcomer = rng.choice(waiting)
        point = rng.randrange(len(order) + 1)
        for tag in order[:point]:
            case.send(tag)
        case.send(newcomer)
        open_tags = case.placement.open_tags()
        order = [tag for tag in order if tag in open_tags]
        order.insert(min(point, len(order)), newcomer)
        for tag in order[point + 1:]:
            case.send(tag)
        for _ in range(rng.randint(*rounds)):
            for tag in order:
                case.send(tag)
    case.close_open()


# Cases
def workload():
    case = Case("workload", 101)
    tags = list(range(8))
    for tag in tags:
        case.source(tag, mixed_source())
    round_robin(case, [(tags[index % 8], case.rng.randint(1500, 3200)) for index in range(22)])
    return case


def paced_beat16():
    case = Case("paced_beat16", 102, paced=True)
    case.source(1, text_source(vocabulary=60))
    case.source(2, text_source(vocabulary=60))
    for tag, length in ((1, 2003), (1, 1800), (2, 400), (1, 1500)):
        case.segment(tag, length, gap=15)
    return case


def paced_bubbles():
    case = Case("paced_bubbles", 103, paced=True)
    rng = case.rng
    case.source(3, mixed_source(text=3, copy=5, run=1, period=1, noise=0))
    for beat, chance in ((1, 0.02), (1, 0.08), (1, 0.2), (1, 0.4), (8, 0.1), (4, 0.3), (2, 0.5)):
        remaining = 1200
        while remaining:
            count = min(beat, remaining)
            remaining -= count
            case.send_paced(3, count, pause=int(rng.random() < chance), last=remaining == 0)
    return case


def paced_pauses():
    case = Case("paced_pauses", 104, paced=True)
    rng = case.rng
    case.source(4, mixed_source(text=2, copy=6, run=1, period=1, noise=0))
    pauses = [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25,
              28, 30, 33, 34, 35, 36, 50, 100, 400, 1000, 10000]
    rng.shuffle(pauses)
    for number, pause in enumerate(pauses):
        beat = 1 if number % 2 else 8
        for _ in range(rng.randint(8, 24) * 8 // beat):
            case.send_paced(4, beat)
        case.send_paced(4, beat, pause=pause)
        if number % 7 == 6:
            case.send_paced(4, 8, last=True)
    case.send_paced(4, 5, last=True)
    return case


def interleave5():
    case = Case("interleave5", 105)
    tags = list(range(40, 45))
    for tag in tags:
        case.source(tag, mixed_source())
    rotate(case, tags, switches=20)
    return case


def interleave8():
    case = Case("interleave8", 106)
    tags = list(range(48, 56))
    for tag in tags:
        case.source(tag, mixed_source())
    rotate(case, tags, switches=22, rounds=(3, 12))
    return case


def tail_distance4096():
    case = Case("tail_distance4096", 107)
    rng = case.rng

    # Stream 30 ends at 5,003 and at 7,003 (both 8n+3). The bytes 4,096 back share the partial
    # word's ring entry, and the partial word itself is repeated right after each restore.
    ends = (5003, 7003)
    blocks = [special_block(rng, 32) for _ in ends]
    partials = [special_block(rng, end % 32) for end in ends]
    history = bytearray(filler(rng, ends[1]))
    for end, block, partial in zip(ends, blocks, partials):
        history[end - 4096:end - 4096 + 32] = block
        history[end - len(partial):end] = partial

    case.send_data(30, history[:ends[0]])
    case.send_data(31, filler(rng, 600))
    case.send_data(30, blocks[0] + partials[0] + history[ends[0] + 32 + len(partials[0]):ends[1]])
    case.send_data(31, filler(rng, 300))
    case.send_data(30, blocks[1] + partials[1] + filler(rng, 500))

    for ends_before, partial in enumerate(partials, start=1):
        case.expect_after_end(30, ends_before, 0, model.match_token(30, 32, 4096))
        case.expect_after_end(30, ends_before, 1, model.match_token(30, len(partial), 32 + len(partial)))
    return case


def store_full_restore_lru():
    case = Case("store_full_restore_lru", 108)
    rng = case.rng
    tags = list(range(8, 20))
    for tag in tags:
        case.source(tag, mixed_source())
    round_robin(case, [(tag, rng.randint(600, 1100)) for tag in tags])

    # Eight idle streams fill the store; restore them from the least recently written on
    assert len(case.placement.store) == model.STORE_SLOTS
    round_robin(case, [(tag, rng.randint(500, 800)) for tag in case.placement.store[:4]])
    return case


def spill_fill():
    case = Case("spill_fill", 109)
    rng = case.rng
    tags = list(range(16, 32))
    for tag in tags:
        case.source(tag, mixed_source())
    case.source(16, storm_source(200))
    case.source(17, run_tail_source(60))
    segments = [(tag, rng.randint(4150, 4400)) for tag in tags[:4]]
    segments += [(tag, rng.randint(500, 900)) for tag in tags[4:]]
    round_robin(case, segments)

    # Stream 18 is in chip memory now, so its next segment starts fresh without a fill
    case.config(model.STREAM_RESET_ADDRESS, 0, tag=18)
    round_robin(case, [(tag, rng.randint(300, 600)) for tag in tags[:8]])
    return case


def config_midsegment():
    case = Case("config_midsegment", 110)
    for tag in (5, 6, 7, 9):
        case.source(tag, mixed_source(text=3, copy=5, run=1, period=1, noise=1))

    # Writes in the middle of open segments apply from each stream's next segment
    for _ in range(40):
        for tag in (5, 6, 7):
            case.send(tag)
    case.config(model.MAX_LENGTH_ADDRESS, 8, tag=6)
    for _ in range(20):
        for tag in (5, 6, 7):
            case.send(tag)
    case.config(model.MAX_DISTANCE_ADDRESS, 200)
    for tag in (6, 7):
        case.send(tag)
    case.send(5, 3, last=True)
    for _ in range(60):
        for tag in (6, 7, 5):
            case.send(tag)

    # Reset of an open stream, then clamped values
    case.config(model.STREAM_RESET_ADDRESS, 0, tag=6)
    for _ in range(20):
        for tag in (7, 5, 6):
            case.send(tag)
    case.send(6, 8, last=True)
    case.config(model.MAX_LENGTH_ADDRESS, 1)
    case.config(model.MAX_DISTANCE_ADDRESS, 0)
    for _ in range(50):
        for tag in (7, 5, 6):
            case.send(tag)
    case.send(7, 6, last=True)
    case.config(model.MAX_LENGTH_ADDRESS, 0x80000000)
    case.config(model.MAX_DISTANCE_ADDRESS, 0xFFFFFFFF)
    case.config(0x04, 5)
    case.config(0xFF, 5)
    for _ in range(50):
        for tag in (5, 6, 9):
            case.send(tag)
    case.send(5, 8, last=True)
    case.send(9, 2, last=True)
    case.config(model.MAX_LENGTH_ADDRESS, 17)
    case.config(model.MAX_DISTANCE_ADDRESS, 1000)

    # Reset of stored, held and unknown streams
    case.config(model.STREAM_RESET_ADDRESS, 0, tag=7)
    case.config(model.STREAM_RESET_ADDRESS, 0, tag=9)
    case.config(model.STREAM_RESET_ADDRESS, 0, tag=60)
    for _ in range(80):
        for tag in (6, 7):
            case.send(tag)
    case.send(6, 8, last=True)
    case.send(7, 8, last=True)
    case.config(model.MAX_LENGTH_ADDRESS, 32)
    case.config(model.MAX_DISTANCE_ADDRESS, 4096)

    # Stream 5 takes the lane that holds the marked stream 9, which is dropped without a checkpoint
    for _ in range(60):
        for tag in (6, 7, 5, 9):
            case.send(tag)
    case.close_open()
    return case


def distance_1_4096():
    case = Case("distance_1_4096", 111)
    rng = case.rng

    # Runs at distance 1, of every length up to 40 and some longer
    runs = bytearray()
    for length in list(range(1, 41)) + [63, 64, 65, 100, 200]:
        runs += bytes([rng.randrange(256)]) * length
        runs += bytes(rng.randrange(256) for _ in range(rng.randint(1, 5)))
    case.send_data(10, runs)

    # Blocks repeated exactly 4,096 bytes later, at every position modulo 8
    data = bytearray(filler(rng, 16000))
    data[4096:4128] = data[0:32] = special_block(rng, 32)
    for start in [100 + 501 * index for index in range(8)] + [8100 + 501 * index for index in range(4)]:
        data[start + 4096:start + 4096 + 24] = data[start:start + 24] = special_block(rng, 24)
    case.send_data(11, data[:3000])
    case.send_data(11, data[3000:8000], last=False)
    case.send(11, 0, last=True, payload=b"")

    # The last two copies at 4,096 fall where MAX_DISTANCE is 4,095
    case.config(model.MAX_DISTANCE_ADDRESS, 4095)
    case.send_data(11, data[8000:13000])
    case.config(model.MAX_DISTANCE_ADDRESS, 4096)
    case.send_data(11, data[13000:16000])
    return case


def overlap_runs():
    case = Case("overlap_runs", 112)
    rng = case.rng

    def patterns(length):
        out = bytearray()
        while len(out) < length:
            period = rng.choice([1, 1, 2, 3, 4, 5, 6, 7, 8, 9, 16, 31, 32, 33])
            pattern = bytes(rng.randrange(256) for _ in range(period))
            out += (pattern * (200 // period + 2))[:rng.randint(3, 200)]
        return bytes(out[:length])

    case.send_data(12, patterns(3000))
    case.send_data(12, bytes([0x41]) * 37 + patterns(2000) + bytes([0x42]) * 4200)
    case.send_data(13, patterns(1500))
    case.send_data(12, bytes([0x42]) * 45 + patterns(1500))
    case.send_data(14, bytes([0x42]) * 300 + bytes([0x43]) * 33 + patterns(1000))
    case.send_data(13, patterns(800))
    return case


def open_segment():
    case = Case("open_segment", 113)
    for tag in range(32, 39):
        case.source(tag, mixed_source())

    def rounds(tags, count):
        for _ in range(count):
            for tag in tags:
                case.send(tag)

    # Stream 36 goes to the store, and 32 to 35 hold every lane
    case.segment(36, 1200)
    rounds((32, 33, 34, 35), 40)

    # 36 opens ahead of its data and takes lane 0, fed longest ago, with a restore. The
    # writes after its OPEN_SEGMENT apply from its next segment, and OPEN_SEGMENT for a
    # stream with an open segment has no effect.
    case.config(model.MAX_LENGTH_ADDRESS, 16)
    case.config(model.OPEN_SEGMENT_ADDRESS, 0, tag=36)
    case.config(model.MAX_LENGTH_ADDRESS, 5)
    case.config(model.STREAM_RESET_ADDRESS, 0, tag=36)
    case.config(model.OPEN_SEGMENT_ADDRESS, 0, tag=36)
    case.config(model.OPEN_SEGMENT_ADDRESS, 0, tag=33)
    rounds((33, 34, 35), 220)
    case.segment(36, 900)
    case.segment(36, 400)

    # Two placements in a row into the free lanes 0 and 1, the second waiting for the
    # first
    case.send(33, 4, last=True)
    case.config(model.MAX_LENGTH_ADDRESS, 32)
    case.config(model.OPEN_SEGMENT_ADDRESS, 0, tag=37)
    case.config(model.OPEN_SEGMENT_ADDRESS, 0, tag=32)
    rounds((35, 34), 200)
    rounds((34, 37, 32, 35), 60)

    # 38 flushes 34 out of lane 2, and 34 opens again at once, which waits for its move
    # and then flushes 37 out of lane 0. 38 ends a segment without bytes and opens its
    # next one in the lane that still holds it.
    case.config(model.OPEN_SEGMENT_ADDRESS, 0, tag=38)
    case.config(model.OPEN_SEGMENT_ADDRESS, 0, tag=34)
    rounds((32, 35), 200)
    rounds((34, 32, 35), 60)
    case.send(38, 0, last=True)
    case.config(model.OPEN_SEGMENT_ADDRESS, 0, tag=38)
    rounds((38, 34, 32, 35), 40)

    # The beat right after an OPEN_SEGMENT that flushed its stream opens a new segment
    case.config(model.OPEN_SEGMENT_ADDRESS, 0, tag=37)
    case.send(38)
    rounds((37, 38, 32, 35), 40)
    case.close_open()
    return case


def rehash_queues():
    case = Case("rehash_queues", 114)
    rng = case.rng
    for tag in range(24, 28):
        case.source(tag, mixed_source())

    # Histories of 69 bytes whose rehash sends four groups in a row to each bank, so
    # that every queue is written in all 16 slots while it still holds older entries
    histories = {tag: queue_history(rng, (0, 1, 2, 3)) for tag in range(20, 24)}

    # 20 to 22 go through lane 0, and 23 through lane 1 while 24 holds lane 0
    for tag in (20, 21, 22):
        case.send_data(tag, histories[tag])
    case.send(24)
    case.send_data(23, histories[23])

    # Each history is restored into a lane that never held it, 20 to 22 into lanes 1
    # to 3 and 23 into lane 0, and a filler stream then keeps that lane. Each probe
    # repeats one rehashed position at an odd position, so a lost or misplaced insert
    # turns its match into literals.
    for tag, filler in ((20, 25), (21, 26), (22, 27)):
        case.send_data(tag, probes(rng, histories[tag], range(64)))
        case.send(filler)
    case.send(24, 8, last=True)
    case.send_data(23, probes(rng, histories[23], range(64)))
    case.close_open()

    for tag, history in histories.items():
        for position in range(64):
            case.expect_after_end(tag, 1, 2 * position, model.match_token(tag, 3, len(history) + 3 * position))
    return case


def reset_in_switch():
    case = Case("reset_in_switch", 115)
    for tag in range(40, 45):
        case.source(tag, mixed_source())

    def rounds(tags, count):
        for _ in range(count):
            for tag in tags:
                case.send(tag)

    # A STREAM_RESET taken while an OPEN_SEGMENT switch is agreed with the store waits
    # in the parser, and the beat right behind it must wait at the port too. The source
    # pauses first, so that the beat's lane has room. The first switch takes a free
    # lane, and the second flushes the lane fed longest ago.
    rounds((40,), 6)
    case.config(model.OPEN_SEGMENT_ADDRESS, 0, tag=41, gap=60)
    case.config(model.STREAM_RESET_ADDRESS, 0, tag=60)
    rounds((40,), 200)
    rounds((41, 40), 60)
    rounds((42, 43, 41, 40), 40)
    case.config(model.OPEN_SEGMENT_ADDRESS, 0, tag=44, gap=60)
    case.config(model.STREAM_RESET_ADDRESS, 0, tag=61)
    rounds((43, 41, 40), 200)
    rounds((44, 43, 41, 40), 40)
    case.close_open()
    return case


CASES = (workload, paced_beat16, paced_bubbles, paced_pauses, interleave5, interleave8,
         tail_distance4096, store_full_restore_lru, spill_fill, config_midsegment, distance_1_4096, overlap_runs,
         open_segment, rehash_queues, reset_in_switch)


def write(path, name, words, width):
    with open(path, "w") as handle:
        handle.write(f"// generated by {GENERATOR}: {name}; do not edit\n")
        handle.write("".join(f"{word:0{width}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder for the vector files")
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"{'case':24} {'cycles':>7} {'bytes':>7} {'beats':>6} {'tokens':>7} "
          f"{'segs':>5} {'flush':>5} {'ckpt':>5} {'rest':>5} {'keep':>5} {'spill':>5} {'fill':>5} {'drops':>6}")
    for build in CASES:
        if arguments.only and build.__name__ not in arguments.only:
            continue
        case = build()
        stimulus, expected, engine, attempt = case.build()
        write(out / f"{case.name}.stim.hex", case.name, stimulus, 32)
        write(out / f"{case.name}.expect.hex", case.name, expected, 8)
        counts = engine.counts
        print(f"{case.name:24} {engine.cycles:7d} {counts['bytes']:7d} {len(stimulus) - 1:6d} "
              f"{len(expected) - 1:7d} {counts['segments']:5d} {counts['flushes']:5d} "
              f"{counts['checkpoints']:5d} {counts['restores']:5d} {counts['keeps']:5d} "
              f"{counts['spills']:5d} {counts['fills']:5d} {counts['drops']:6d}"
              + (f"  attempt {attempt}" if attempt else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
