"""Token reference model of the match engine.

Beats are taken in port order with out_ready high throughout, so held entry and the
backlog that egress back-pressure leaves are not modelled.
"""

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

LANES = 4
WAYS = 4
BUCKETS = 512
WINDOW_BYTES = 4096
STORE_SLOTS = 8
POSITION_MASK = 0xFFFF
MIN_MATCH = 3
MAX_MATCH = 32
FIRST_COMPARE = 8
ENTRY_DELAY = 23
TOKEN_LATENCY = 48
COMPARE_DELAY = [5] * 8 + [9] * 8 + [10] * 8 + [11] * 8
QUEUE_DEPTH = 16
GROUP_POSITIONS = 4
GROUPS_PER_WORD = 8
CYCLES_PER_WORD = 10
REHASH_SPAN = 4064
DROP_LIMIT = 4095

MAX_LENGTH_ADDRESS = 0x00
MAX_DISTANCE_ADDRESS = 0x01
STREAM_RESET_ADDRESS = 0x02
OPEN_SEGMENT_ADDRESS = 0x03

KIND_LITERAL = 1
KIND_MATCH = 2
KIND_END = 3
FLUSH_BIT = 1 << 23

OP_DATA = 1
OP_CONFIG = 2
OP_END = 15
EXPECT_END = 0xFFFFFFFF

NEVER = -(1 << 40)


def hash3(first, second, third):
    return ((first << 6) ^ (second << 3) ^ third) & 0x1FF


def literal_token(tag, byte):
    return (KIND_LITERAL << 30) | (tag << 24) | byte


def match_token(tag, length, distance):
    return (KIND_MATCH << 30) | (tag << 24) | (length << 12) | (distance - 1)


def end_token(tag, flush, drops):
    return (KIND_END << 30) | (tag << 24) | (FLUSH_BIT if flush else 0) | min(drops, DROP_LIMIT)


def token_text(token):
    kind = token >> 30
    tag = (token >> 24) & 0x3F
    if kind == KIND_LITERAL:
        return f"{tag:2d} literal 0x{token & 0xFF:02x}"
    if kind == KIND_MATCH:
        return f"{tag:2d} match {(token >> 12) & 0x3F} at {(token & 0xFFF) + 1}"
    if kind == KIND_END:
        flush = " flush" if token & FLUSH_BIT else ""
        return f"{tag:2d} end{flush} drops {token & 0xFFF}"
    return f"{tag:2d} none"


def decode(tokens):
    """Rebuild each stream's bytes from its tokens."""
    streams = {}
    for token in tokens:
        kind = token >> 30
        output = streams.setdefault((token >> 24) & 0x3F, bytearray())
        if kind == KIND_LITERAL:
            output.append(token & 0xFF)
        elif kind == KIND_MATCH:
            length = (token >> 12) & 0x3F
            distance = (token & 0xFFF) + 1
            if distance > len(output):
                raise ValueError(f"match reaches before the stream: {token_text(token)}")
            for _ in range(length):
                output.append(output[-distance])
    return streams


@dataclass(frozen=True)
class Timing:
    """Latencies the specification leaves open, used only to place due cycles."""
    staged_beats: int = 2
    start: int = 4
    drain: int = 45
    checkpoint: int = 270
    restore: int = 1330
    fill: int = 700
    config: int = 0
    bank_clear: int = 128


NOMINAL = Timing()

# A multi-stream file counts as exact only if these all give the same tokens
VARIANTS = (
    NOMINAL,
    Timing(staged_beats=2, start=0, drain=38, checkpoint=258, restore=1290, fill=360, config=0),
    Timing(staged_beats=3, start=30, drain=90, checkpoint=600, restore=1500, fill=3000, config=2),
    Timing(staged_beats=2, start=12, drain=60, checkpoint=400, restore=1400, fill=1200, config=1),
)


@dataclass
class Segment:
    stream: "Stream"
    lane: "Lane"
    start: int
    max_length: int
    max_distance: int
    mode: str
    origin: int = 0
    drops: int = 0
    ready: int = NEVER
    dues: list = field(default_factory=list)


@dataclass
class Stream:
    tag: int
    data: bytearray = field(default_factory=bytearray)
    place: str = "none"
    lane: "Lane | None" = None
    segment: Segment | None = None
    marked: bool = False
    move_end: int = NEVER


class Lane:
    def __init__(self, index):
        self.index = index
        self.buckets = [[0] * WAYS for _ in range(BUCKETS)]
        self.stream = None
        self.segment = None
        self.last_beat = -1
        self.ready_at = 0
        self.staged = deque()

    def insert(self, bucket_index, stamp):
        bucket = self.buckets[bucket_index]
        bucket.insert(0, stamp & POSITION_MASK)
        del bucket[WAYS]

    def compress(self, segment):
        data = segment.stream.data
        dues = segment.dues
        count = len(dues)
        start = segment.start
        buckets = self.buckets
        tag_bits = segment.stream.tag << 24
        max_length = segment.max_length
        max_distance = segment.max_distance
        tokens = []
        covered = start

        for offset in range(count):
            position = start + offset
            stamp = position & POSITION_MASK
            due = dues[offset]

            # Insert when bytes p+1 and p+2 are present at stage H
            if offset + 2 >= count or dues[offset + 2] > due + ENTRY_DELAY:
                candidates = None
            else:
                bucket = buckets[hash3(data[position], data[position + 1], data[position + 2])]
                candidates = bucket[:]
                bucket.insert(0, stamp)
                del bucket[WAYS]

            if position < covered:
                continue

            length = 0
            if candidates is not None:
                reach = min(max_distance, position, WINDOW_BYTES)
                lost = (stamp >> 1) & 3 if not stamp & 1 else -1
                present = 0
                limit = due + ENTRY_DELAY + COMPARE_DELAY[0]
                while present < FIRST_COMPARE and offset + present < count and dues[offset + present] <= limit:
                    present += 1

                best = -1
                distance = 0
                for way in range(WAYS):
                    if way == lost:
                        continue
                    candidate_distance = (stamp - candidates[way]) & POSITION_MASK
                    if candidate_distance == 0 or candidate_distance > reach:
                        continue
                    source = position - candidate_distance
                    equal = 0
                    while equal < present and data[position + equal] == data[source + equal]:
                        equal += 1
                    if equal > best or (equal == best and candidate_distance < distance):
                        best = equal
                        distance = candidate_distance

                # Continuation with the best way alone
                length = best
                if best == FIRST_COMPARE:
                    source = position - distance
                    while (length < MAX_MATCH and offset + length < count
                           and dues[offset + length] <= due + ENTRY_DELAY + COMPARE_DELAY[length]
                           and data[position + length] == data[source + length]):
                        length += 1
                length = min(length, max_length)

            if length >= MIN_MATCH:
                tokens.append((KIND_MATCH << 30) | tag_bits | (length << 12) | (distance - 1))
                covered = position + length
            else:
                tokens.append((KIND_LITERAL << 30) | tag_bits | data[position])
        return tokens

    def rehash(self, data):
        """Insert a restored tail again and return the inserts dropped."""
        position = len(data)
        history = min(WINDOW_BYTES, position)
        first = position - (position & 31) - REHASH_SPAN
        low = max(position - history, first)
        high = position - 3
        if high < low:
            return 0

        # Groups below the history insert nothing into empty queues, so they are skipped
        group = (low - first) // GROUP_POSITIONS
        last_group = (high - first) // GROUP_POSITIONS
        phase = group % GROUPS_PER_WORD
        queues = [deque() for _ in range(WAYS)]
        buckets = self.buckets
        drops = 0

        while group <= last_group or any(queues):
            for queue in queues:
                if queue:
                    bucket_index, stamps = queue.popleft()
                    bucket = buckets[bucket_index]
                    for stamp in stamps:
                        bucket.insert(0, stamp)
                        del bucket[WAYS]

            if group <= last_group and phase < GROUPS_PER_WORD:
                entries = {}
                base = first + group * GROUP_POSITIONS
                for inserted in range(max(base, low), min(base + GROUP_POSITIONS, high + 1)):
                    bucket_index = hash3(data[inserted], data[inserted + 1], data[inserted + 2])
                    entries.setdefault(bucket_index, []).append(inserted & POSITION_MASK)
                for bucket_index, stamps in entries.items():
                    queues[bucket_index & 3].append((bucket_index, stamps))
                group += 1

            for queue in queues:
                while len(queue) > QUEUE_DEPTH:
                    drops += len(queue.popleft()[1])
            phase = (phase + 1) % CYCLES_PER_WORD
        return drops


class Engine:
    """Streams, lanes and the store, fed one ingress beat at a time in port order."""

    def __init__(self, timing=NOMINAL, tokens=True, record=False):
        self.timing = timing
        self.make_tokens = tokens
        self.record = record
        self.closed = []
        self.totals = {}
        self.lanes = [Lane(index) for index in range(LANES)]
        self.streams = {}
        self.max_length = MAX_MATCH
        self.max_distance = WINDOW_BYTES
        self.tokens = {}
        self.clock = None
        self.beats = 0
        self.store = []
        self.memory = set()
        self.last_start = None
        self.placed_at = NEVER
        self.cycles = 0
        self.waits = 0
        self.counts = dict.fromkeys(
            ("bytes", "segments", "flushes", "checkpoints", "restores", "keeps", "spills", "fills", "drops"), 0)
        for lane in self.lanes:
            lane.ready_at = timing.bank_clear

    def stream(self, tag):
        if tag not in self.streams:
            self.streams[tag] = Stream(tag)
            self.tokens[tag] = []
        return self.streams[tag]

    def open_tags(self):
        return [lane.segment.stream.tag for lane in self.lanes if lane.segment is not None]

    def offer(self, gap):
        return 0 if self.clock is None else self.clock + 1 + gap

    # Configuration beats
    def config(self, tag, address, value, gap=0):
        offered = self.offer(gap)
        if address == OPEN_SEGMENT_ADDRESS:
            self.open_segment(self.stream(tag), offered)
            return
        self.clock = offered + self.timing.config
        if address == MAX_LENGTH_ADDRESS:
            self.max_length = min(max(value, MIN_MATCH), MAX_MATCH)
        elif address == MAX_DISTANCE_ADDRESS:
            self.max_distance = min(max(value, 1), WINDOW_BYTES)
        elif address == STREAM_RESET_ADDRESS:
            stream = self.stream(tag)
            stream.marked = True
            if stream.place == "store":
                self.store.remove(tag)
                stream.place = "none"
            elif stream.place == "memory":
                self.memory.discard(tag)
                stream.place = "none"

    def open_segment(self, stream, offered):
        """The placement runs behind the port, which holds the write only for rule 1 or an earlier placement."""
        if stream.segment is not None:
            self.clock = offered + self.timing.config
            return
        segment, ready = self.start(stream, offered)
        segment.ready = ready
        self.clock = self.last_start["decided"] + self.timing.config
        self.beats += 1
        segment.lane.last_beat = self.beats

    # Data beats
    def data(self, tag, payload, last=False, gap=0):
        offered = self.offer(gap)
        stream = self.stream(tag)
        if not payload and not last:
            self.clock = offered
            return

        segment = stream.segment
        if segment is None:
            segment, accepted = self.start(stream, offered)
        else:
            accepted = max(offered, segment.ready)
            staged = segment.lane.staged
            while staged and staged[0] < accepted:
                staged.popleft()
            if len(staged) >= self.timing.staged_beats:
                accepted = staged[-self.timing.staged_beats] + 1
                self.waits += 1
        self.clock = accepted
        self.beats += 1
        lane = segment.lane
        lane.last_beat = self.beats

        # Due cycles
        dues = segment.dues
        previous = dues[-1] if dues else NEVER
        for index in range(len(payload)):
            previous = max(accepted + index, previous + 1)
            dues.append(previous)
        if payload:
            lane.staged.append(previous)
        stream.data.extend(payload)
        self.totals[tag] = self.totals.get(tag, 0) + len(payload)
        self.counts["bytes"] += len(payload)

        if last:
            self.end(segment, flush=False, now=accepted)

    def start(self, stream, offered):
        timing = self.timing
        time = max(offered, stream.move_end, self.placed_at)
        checkpoint = False
        fill = False
        spill = False

        # Placement
        if stream.lane is not None:
            lane = stream.lane
            mode = "fresh" if stream.marked else "keep"
        else:
            free = [lane for lane in self.lanes if lane.segment is None]
            if free:
                lane = free[0]
            else:
                lane = min(self.lanes, key=lambda candidate: candidate.last_beat)
                self.end(lane.segment, flush=True, now=time)
            old = lane.stream
            mode = "restore" if stream.place in ("store", "memory") and not stream.marked else "fresh"

            # Store slots
            if stream.place == "memory" and mode == "restore":
                self.memory.discard(stream.tag)
                if len(self.store) == STORE_SLOTS:
                    spill = self.spill()
                self.store.append(stream.tag)
                fill = True
                self.counts["fills"] += 1
            if mode == "restore":
                self.store.remove(stream.tag)
            if old is not None:
                old.lane = None
                if old.marked:
                    old.place = "none"
                else:
                    if len(self.store) == STORE_SLOTS:
                        spill = self.spill()
                    self.store.append(old.tag)
                    old.place = "store"
                    checkpoint = True
                    self.counts["checkpoints"] += 1
                    old.move_end = max(time, lane.ready_at) + timing.checkpoint
                lane.stream = None

        # Hold at the port while the lane drains and switches
        restore = mode == "restore"
        switch = 0
        if checkpoint:
            switch = timing.checkpoint
        if restore:
            switch = max(switch, timing.restore)
        if fill or spill:
            switch += timing.fill
        accepted = max(time, lane.ready_at) + switch + timing.start
        self.placed_at = accepted

        if mode == "fresh":
            stream.data = bytearray()
        stream.marked = False
        stream.place = "lane"
        stream.lane = lane
        lane.stream = stream
        lane.staged.clear()
        drops = 0
        if restore:
            self.counts["restores"] += 1
            if self.make_tokens:
                drops = lane.rehash(stream.data)
                self.counts["drops"] += drops
        elif mode == "keep":
            self.counts["keeps"] += 1

        segment = Segment(stream, lane, len(stream.data), self.max_length, self.max_distance, mode,
                          self.totals.get(stream.tag, 0), drops)
        stream.segment = segment
        lane.segment = segment
        self.counts["segments"] += 1
        self.last_start = {"lane": lane.index, "mode": mode, "checkpoint": checkpoint, "restore": restore,
                           "fill": fill, "spill": spill, "hold": accepted - offered, "decided": time}
        return segment, accepted

    def spill(self):
        victim = self.store.pop(0)
        self.memory.add(victim)
        self.streams[victim].place = "memory"
        self.counts["spills"] += 1
        return True

    def end(self, segment, flush, now):
        lane = segment.lane
        stream = segment.stream
        if self.make_tokens:
            tokens = self.tokens[stream.tag]
            tokens.extend(lane.compress(segment))
            tokens.append(end_token(stream.tag, flush, segment.drops))
        if self.record:
            self.closed.append((stream.tag, segment.origin, segment.dues))
        last_due = segment.dues[-1] if segment.dues else now
        self.cycles = max(self.cycles, max(last_due + 1, now) + TOKEN_LATENCY)
        lane.ready_at = max(last_due + 1, now) + self.timing.drain
        lane.segment = None
        stream.segment = None
        if flush:
            self.counts["flushes"] += 1

    def finish(self):
        """Tokens of every stream; a segment still open gives its tokens but no end token."""
        for lane in self.lanes:
            segment = lane.segment
            if segment is not None and self.make_tokens:
                self.tokens[segment.stream.tag].extend(lane.compress(segment))
        return self.tokens



# Vector files
def stim_word(op, gap=0, tag=0, count=0, last=False, data=0):
    return (op << 124) | (gap << 96) | (tag << 90) | (count << 86) | (int(last) << 85) | data


def parse_stim_word(word):
    return {
        "op": word >> 124,
        "gap": (word >> 96) & 0xFFFF,
        "tag": (word >> 90) & 0x3F,
        "count": (word >> 86) & 0xF,
        "last": bool((word >> 85) & 1),
        "data": word & ((1 << 64) - 1),
    }


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def run_words(words, timing=NOMINAL):
    engine = Engine(timing)
    for word in words:
        beat = parse_stim_word(word)
        if beat["op"] == OP_END:
            break
        if beat["op"] == OP_CONFIG:
            engine.config(beat["tag"], beat["data"] & 0xFF, beat["data"] >> 32, beat["gap"])
        elif beat["op"] == OP_DATA:
            if beat["count"] > 8:
                raise ValueError(f"data beat with {beat['count']} bytes")
            payload = beat["data"].to_bytes(8, "little")[:beat["count"]]
            engine.data(beat["tag"], payload, beat["last"], beat["gap"])
        else:
            raise ValueError(f"unknown op {beat['op']}")
    return engine


def expect_words(tokens):
    words = []
    for tag in sorted(tokens):
        words.extend(tokens[tag])
    words.append(EXPECT_END)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stimulus", help="stimulus file (.stim.hex)")
    parser.add_argument("--expect", help="write the expected tokens to this file")
    parser.add_argument("--check", help="compare against this expected-token file")
    parser.add_argument("--list", action="store_true", help="print every token")
    arguments = parser.parse_args()

    engine = run_words(read_hex(arguments.stimulus))
    tokens = engine.finish()
    words = expect_words(tokens)

    if arguments.list:
        for word in words[:-1]:
            print(token_text(word))
    if arguments.expect:
        with open(arguments.expect, "w") as handle:
            handle.write("".join(f"{word:08x}\n" for word in words))
    counts = " ".join(f"{name}={value}" for name, value in engine.counts.items())
    print(f"{len(words) - 1} tokens, {counts}")
    if arguments.check:
        expected = read_hex(arguments.check)
        if expected != words:
            mismatch = next(index for index, pair in enumerate(zip(expected, words)) if pair[0] != pair[1])
            print(f"MISMATCH at token {mismatch} of {len(expected)}", file=sys.stderr)
            return 1
        print("expected tokens agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
