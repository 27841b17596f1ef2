"""Checks of the token reference model."""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import gen_cases  # noqa: E402
import ref_model as model  # noqa: E402

# 40 distinct bytes whose 40 triples, wrapping once, all hash to different buckets
UNIQUE = bytes(random.Random(0).sample(range(256), 40))


def send(engine, tag, data, last=True, beat=8, gap=0):
    for index in range(0, len(data), beat):
        engine.data(tag, data[index:index + beat], last and index + beat >= len(data), gap)


def tokens_of(engine, tag):
    return engine.finish()[tag]


def test_unique_block_has_distinct_buckets():
    doubled = UNIQUE + UNIQUE
    assert len({model.hash3(*doubled[index:index + 3]) for index in range(40)}) == 40


# Token fields
def test_token_words():
    assert model.literal_token(5, 0x41) == 0x45000041
    assert model.match_token(5, 32, 4096) == 0x85020FFF
    assert model.match_token(63, 3, 1) == 0xBF003000
    assert model.end_token(5, True, 5000) == 0xC5800FFF
    assert model.end_token(5, False, 29) == 0xC500001D


# Hash and buckets
def test_hash_examples():
    assert model.hash3(0x61, 0x62, 0x63) == 0x133
    assert model.hash3(0xFF, 0xFF, 0xFF) == 0x0C7
    assert model.hash3(ord("x"), ord("y"), ord("z")) == 0x1B2
    assert model.hash3(ord("p"), ord("y"), ord("z")) == 0x1B2


def test_bucket_shift():
    lane = model.Lane(0)
    assert lane.buckets[0x133] == [0, 0, 0, 0]
    for stamp in (10, 20, 30, 40, 50):
        lane.insert(0x133, stamp)
    assert lane.buckets[0x133] == [50, 40, 30, 20]


def test_short_repeat():
    engine = model.Engine()
    send(engine, 1, b"abcabc")
    assert tokens_of(engine, 1) == [
        model.literal_token(1, ord("a")),
        model.literal_token(1, ord("b")),
        model.literal_token(1, ord("c")),
        model.match_token(1, 3, 3),
        model.end_token(1, False, 0),
    ]


# Lost candidates
def lost_way_data(shift):
    filler = bytes(range(0x80, 0x80 + 40 + shift))
    return filler + b"xyz" + bytes(range(0xA8, 0xAF)) + b"pyz" + bytes(range(0xAF, 0xB4)) + b"xyz" + bytes(range(0xB4, 0xB7))


def test_lost_way_at_even_position():
    # At 58 the bucket holds [50, 40, 0, 0]; 58 mod 8 is 2, so way 1 (stamp 40) is lost
    data = lost_way_data(0)
    assert [position for position in range(len(data) - 2) if model.hash3(*data[position:position + 3]) == 0x1B2] == [40, 50, 58]
    engine = model.Engine()
    send(engine, 2, data)
    tokens = tokens_of(engine, 2)
    assert tokens[58] == model.literal_token(2, ord("x"))
    assert all(token >> 30 == model.KIND_LITERAL for token in tokens[:-1])


def test_odd_position_loses_nothing():
    data = lost_way_data(1)
    engine = model.Engine()
    send(engine, 2, data)
    assert tokens_of(engine, 2)[59] == model.match_token(2, 3, 18)


# Continuation and caps
def test_continuation_and_lost_way_zero():
    # 40 takes way 1 (stamp 0) for a 32-byte match, 72 loses way 0 and 73 finds the last 7
    engine = model.Engine()
    send(engine, 3, UNIQUE + UNIQUE)
    tokens = tokens_of(engine, 3)
    assert tokens[:40] == [model.literal_token(3, byte) for byte in UNIQUE]
    assert tokens[40:] == [
        model.match_token(3, 32, 40),
        model.literal_token(3, UNIQUE[32]),
        model.match_token(3, 7, 40),
        model.end_token(3, False, 0),
    ]


def test_max_length_cap():
    engine = model.Engine()
    engine.config(0, model.MAX_LENGTH_ADDRESS, 5)
    send(engine, 3, UNIQUE + UNIQUE)
    assert tokens_of(engine, 3)[40:] == [model.match_token(3, 5, 40)] * 8 + [model.end_token(3, False, 0)]


@pytest.mark.parametrize("value, length", [(0, 3), (1, 3), (17, 17), (40, 32), (0x80000000, 32), (0xFFFFFFFF, 32)])
def test_max_length_clamp(value, length):
    engine = model.Engine()
    engine.config(0, model.MAX_LENGTH_ADDRESS, value)
    assert engine.max_length == length


@pytest.mark.parametrize("value, distance", [(0, 1), (1, 1), (4095, 4095), (5000, 4096), (0xFFFFFFFF, 4096)])
def test_max_distance_clamp(value, distance):
    engine = model.Engine()
    engine.config(0, model.MAX_DISTANCE_ADDRESS, value)
    assert engine.max_distance == distance


def test_other_addresses_have_no_effect():
    engine = model.Engine()
    engine.config(0, 0x04, 5)
    engine.config(0, 0xFF, 5)
    assert (engine.max_length, engine.max_distance) == (32, 4096)


# Distance limits
@pytest.mark.parametrize("limit, matches", [(39, 0), (40, 2)])
def test_max_distance_limit(limit, matches):
    engine = model.Engine()
    engine.config(0, model.MAX_DISTANCE_ADDRESS, limit)
    send(engine, 3, UNIQUE + UNIQUE)
    assert sum(token >> 30 == model.KIND_MATCH for token in tokens_of(engine, 3)) == matches


def test_stamp_beyond_history_is_unused():
    # Stream 5 left stamp 60 for "hel"; at position 0 of stream 6 the distance is 65,476
    engine = model.Engine()
    send(engine, 5, bytes(range(0x80, 0x80 + 60)) + b"hello world!")
    send(engine, 6, b"hello world!")
    assert engine.lanes[0].buckets[model.hash3(*b"hel")] == [0, 60, 0, 0]
    tokens = tokens_of(engine, 6)
    assert tokens == [model.literal_token(6, byte) for byte in b"hello world!"] + [model.end_token(6, False, 0)]


def test_distance_one_runs():
    engine = model.Engine()
    send(engine, 7, b"a" * 40)
    assert tokens_of(engine, 7) == [
        model.literal_token(7, ord("a")),
        model.match_token(7, 32, 1),
        model.match_token(7, 7, 1),
        model.end_token(7, False, 0),
    ]


# Byte presence
def test_pause_cuts_continuation():
    # Byte 50 is due 20 cycles late, so at 40 bytes 53 and up miss stage C2
    data = UNIQUE + UNIQUE
    engine = model.Engine()
    for index, byte in enumerate(data):
        engine.data(3, bytes([byte]), index == len(data) - 1, 20 if index == 50 else 0)
    assert tokens_of(engine, 3)[40] == model.match_token(3, 13, 40)


def test_pause_skips_inserts():
    # Byte 42 is due 23 cycles after byte 41, so 40 and 41 are neither inserted nor matched
    data = UNIQUE + UNIQUE
    engine = model.Engine()
    for index, byte in enumerate(data):
        engine.data(3, bytes([byte]), index == len(data) - 1, 22 if index == 42 else 0)
    assert tokens_of(engine, 3)[40:43] == [
        model.literal_token(3, UNIQUE[0]),
        model.literal_token(3, UNIQUE[1]),
        model.match_token(3, 32, 40),
    ]


# Rehash
STORM = bytes(4 * index for index in range(64))


def test_rehash_drops_by_hand():
    # Every insert goes to bank 0 as its own entry: 9 drops in the first word, 20 in the second
    assert all(len({model.hash3(*STORM[p:p + 3]) for p in range(4 * group, min(4 * group + 4, 62))})
               == len(range(4 * group, min(4 * group + 4, 62))) for group in range(16))
    assert model.Lane(0).rehash(bytearray(STORM)) == 29


def test_rehash_merges_one_bucket():
    lane = model.Lane(0)
    assert lane.rehash(bytearray(b"a" * 64)) == 0
    assert lane.buckets[model.hash3(*b"aaa")] == [61, 60, 59, 58]


def test_rehash_of_queue_history_keeps_every_insert():
    # Runs of 16 positions into one bank fill each queue to 13 entries and drop none
    history = gen_cases.queue_history(random.Random(1), (0, 1, 2, 3))
    assert [model.hash3(*history[p:p + 3]) & 3 for p in range(64)] == [p // 16 for p in range(64)]
    lane = model.Lane(0)
    assert lane.rehash(bytearray(history)) == 0
    for position in range(len(history) - 2):
        assert lane.buckets[model.hash3(*history[position:position + 3])] == [position, 0, 0, 0]


def test_restore_reports_drops():
    engine = model.Engine()
    send(engine, 8, STORM)
    send(engine, 9, b"other stream")
    send(engine, 8, b"more")
    tokens = tokens_of(engine, 8)
    assert engine.counts["restores"] == 1
    assert tokens[-1] == model.end_token(8, False, 29)


# Placement
def test_fifth_stream_flushes_least_recent_lane():
    engine = model.Engine()
    for tag in range(5):
        send(engine, tag, bytes([tag]) * 8, last=False)
    assert engine.open_tags() == [4, 1, 2, 3]
    send(engine, 0, bytes([9]) * 8, last=False)
    assert engine.open_tags() == [4, 0, 2, 3]
    for tag in engine.open_tags():
        send(engine, tag, b"z")
    tokens = engine.finish()
    assert tokens[0][2] == model.end_token(0, True, 0)
    assert tokens[1][-1] == model.end_token(1, True, 0)
    assert model.decode(tokens[0])[0] == bytes([0]) * 8 + bytes([9]) * 8 + b"z"


def test_keep_reaches_previous_segment():
    engine = model.Engine()
    send(engine, 1, b"hello world!")
    send(engine, 1, b"hello world!")
    tokens = tokens_of(engine, 1)
    assert engine.counts["keeps"] == 1
    assert tokens[13:] == [model.match_token(1, 12, 12), model.end_token(1, False, 0)]


def test_stream_reset_starts_fresh():
    engine = model.Engine()
    send(engine, 1, b"hello world!")
    engine.config(1, model.STREAM_RESET_ADDRESS, 0)
    send(engine, 1, b"hello world!")
    assert tokens_of(engine, 1)[13:] == [model.literal_token(1, byte) for byte in b"hello world!"] + \
        [model.end_token(1, False, 0)]


def test_settings_taken_at_segment_start():
    engine = model.Engine()
    send(engine, 3, UNIQUE, last=False)
    engine.config(3, model.MAX_LENGTH_ADDRESS, 5)
    send(engine, 3, UNIQUE)
    send(engine, 3, UNIQUE[:10])
    tokens = tokens_of(engine, 3)
    # At 80 way 0 (stamp 40) is lost, so the match takes stamp 0 from way 1
    assert tokens[40] == model.match_token(3, 32, 40)
    assert tokens[44:] == [model.match_token(3, 5, 80), model.match_token(3, 5, 40), model.end_token(3, False, 0)]


# Round trips
def random_streams(seed):
    rng = random.Random(seed)
    streams = {}
    for tag in range(6):
        if tag % 2:
            streams[tag] = bytes(rng.randrange(256) for _ in range(6000))
        else:
            pieces = [bytes([rng.randrange(4)]) * rng.randint(1, 50) for _ in range(300)]
            streams[tag] = b"".join(pieces)[:6000]
    return rng, streams


@pytest.mark.parametrize("seed", [1, 2])
def test_decode_round_trip(seed):
    rng, streams = random_streams(seed)
    engine = model.Engine()
    cursor = dict.fromkeys(streams, 0)
    while any(cursor[tag] < len(data) for tag, data in streams.items()):
        tag = rng.choice([tag for tag, data in streams.items() if cursor[tag] < len(data)])
        for _ in range(rng.randint(1, 60)):
            count = rng.randint(0, 8)
            payload = streams[tag][cursor[tag]:cursor[tag] + count]
            cursor[tag] += len(payload)
            last = cursor[tag] == len(streams[tag]) or rng.random() < 0.02
            engine.data(tag, payload, last, rng.choice([0, 0, 0, 3, 30]))
            if cursor[tag] == len(streams[tag]):
                break
    tokens = engine.finish()
    decoded = model.decode(token for tag in sorted(tokens) for token in tokens[tag])
    assert decoded == streams
    assert engine.counts["restores"] > 0 and engine.counts["flushes"] > 0
    for tag in tokens:
        for token in tokens[tag]:
            if token >> 30 == model.KIND_MATCH:
                assert 3 <= (token >> 12) & 0x3F <= 32


def test_vector_files_round_trip(tmp_path):
    engine = model.Engine()
    words = []
    for tag, data in ((1, UNIQUE + UNIQUE), (2, b"abcabcabc")):
        for index in range(0, len(data), 8):
            chunk = data[index:index + 8]
            words.append(model.stim_word(model.OP_DATA, 0, tag, len(chunk), index + 8 >= len(data),
                                         int.from_bytes(chunk, "little")))
            engine.data(tag, chunk, index + 8 >= len(data))
    words.append(model.stim_word(model.OP_END))
    path = tmp_path / "case.stim.hex"
    path.write_text("// header\n" + "".join(f"{word:032x}\n" for word in words))
    assert model.expect_words(model.run_words(model.read_hex(path)).finish()) == \
        model.expect_words(engine.finish())


# Committed vectors agree with the model
@pytest.mark.parametrize("stimulus", sorted((ROOT / "tests" / "cases").glob("*.stim.hex")), ids=lambda path: path.name)
def test_committed_cases(stimulus):
    expected = model.read_hex(str(stimulus).replace(".stim.hex", ".expect.hex"))
    assert model.expect_words(model.run_words(model.read_hex(stimulus)).finish()) == expected


# OPEN_SEGMENT
def test_open_segment_takes_settings_at_the_write():
    engine = model.Engine()
    send(engine, 3, UNIQUE, last=False)
    engine.config(3, model.MAX_LENGTH_ADDRESS, 5)
    send(engine, 3, UNIQUE[:1])
    engine.config(3, model.MAX_LENGTH_ADDRESS, 9)
    engine.config(3, model.OPEN_SEGMENT_ADDRESS, 0)
    engine.config(3, model.MAX_LENGTH_ADDRESS, 3)
    send(engine, 3, UNIQUE)
    assert tokens_of(engine, 3)[42:] == [model.match_token(3, 9, 41)] * 4 + [model.match_token(3, 4, 41),
                                                                           model.end_token(3, False, 0)]


def test_stream_reset_after_open_segment_applies_next_segment():
    engine = model.Engine()
    send(engine, 1, b"hello world!")
    engine.config(1, model.OPEN_SEGMENT_ADDRESS, 0)
    engine.config(1, model.STREAM_RESET_ADDRESS, 0)
    send(engine, 1, b"hello world!")
    send(engine, 1, b"hello world!")
    tokens = tokens_of(engine, 1)
    assert tokens[13:15] == [model.match_token(1, 12, 12), model.end_token(1, False, 0)]
    assert tokens[15:] == [model.literal_token(1, byte) for byte in b"hello world!"] + [model.end_token(1, False, 0)]


def test_open_segment_of_an_open_stream_has_no_effect():
    engine = model.Engine()
    send(engine, 1, b"abc", last=False)
    engine.config(0, model.MAX_LENGTH_ADDRESS, 3)
    engine.config(1, model.OPEN_SEGMENT_ADDRESS, 0)
    send(engine, 1, b"abcabcabc")
    assert engine.counts["segments"] == 1
    assert tokens_of(engine, 1)[3:] == [model.match_token(1, 9, 3), model.end_token(1, False, 0)]


def test_open_segment_keeps_the_port_for_other_streams():
    # Stream 9 is restored behind the port while stream 1 goes on, and waits only for its lane
    engine = model.Engine()
    for tag in range(5):
        send(engine, tag, bytes([tag]) * 8, last=False)
    engine.config(9, model.OPEN_SEGMENT_ADDRESS, 0)
    written = engine.clock
    assert engine.open_tags() == [4, 9, 2, 3]
    send(engine, 2, bytes(64), last=False)
    assert engine.clock < written + 100
    ready = engine.streams[9].segment.ready
    send(engine, 9, b"x")
    assert engine.clock == ready


def test_second_placement_waits_for_the_first():
    engine = model.Engine()
    for tag in range(4):
        send(engine, tag, bytes([tag]) * 8)
    send(engine, 5, b"five")
    engine.config(6, model.OPEN_SEGMENT_ADDRESS, 0)
    first = engine.streams[6].segment.ready
    engine.config(7, model.OPEN_SEGMENT_ADDRESS, 0)
    assert engine.clock >= first
