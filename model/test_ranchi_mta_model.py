import importlib.util
import random
from collections import deque
from pathlib import Path

import pytest

import ranchi_mta_model as model

CALENDAR = [slot % 4 for slot in range(model.CALENDAR_SLOTS)]
GROUP_ID = 0x5A
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def expected_frames(frames):
    result = {}
    for frame in frames:
        result.setdefault(frame.client, []).append((frame.payload, frame.express, False))
    return result


def kinds(blocks):
    return [model.classify(block) for block in blocks]


# BLOCK ENCODINGS
def test_block_encodings():
    assert model.idle_block() == 0x79
    assert model.error_block() == int("0011110" * 8, 2) << 10 | 0x1E << 2 | 0b01
    assert model.start_block(0xD5) == 0xD5_55_55_55_55_55_55 << 10 | 0x78 << 2 | 0b01
    assert model.data_block(bytes(range(1, 9))) == 0x08_07_06_05_04_03_02_01 << 2 | 0b10
    assert model.terminate_block(b"") == 0x87 << 2 | 0b01
    assert model.terminate_block(b"\xAB\xCD") == 0xCDAB << 10 | 0xAA << 2 | 0b01
    assert model.terminate_block(bytes(7)) == 0xFF << 2 | 0b01

    poh = model.poh_block(sequence=0x1234, phase=7, bip=0xC3, group_id=0x5A)
    assert poh & 0b11 == 0b01
    assert (poh >> 2) & 0xFF == 0x4B
    assert (poh >> 10) & 0xFFFF == 0x1234
    assert (poh >> 26) & 0xF == 7
    assert (poh >> 30) & 0xFF == 0xC3
    assert (poh >> 38) & 0xFF == 0x5A
    assert poh >> 46 == 0
    assert model.parse_poh(poh) == model.Poh(0x1234, 7, 0xC3, 0x5A)

    assert kinds([model.idle_block(), model.error_block(), poh, 0b00 | 1 << 20, 0b11]) == \
        ["idle", "error", "poh", "invalid", "invalid"]


# TERMINATE RULE
@pytest.mark.parametrize("length", range(1, 81))
def test_block_count(length):
    blocks = model.Encoder().encode(model.Frame(0, bytes(length), True))
    if length % 8:
        assert len(blocks) == -(-length // 8) + 1
    else:
        assert len(blocks) == length // 8 + 2


def test_terminate_rule():
    payload = bytes(range(1, 66))
    blocks = model.Encoder().encode(model.Frame(0, payload, True))
    assert kinds(blocks) == ["start"] + ["data"] * 8 + ["terminate"]
    assert model.block_type(blocks[-1]) == 0x99
    assert model.control_bytes(blocks[-1]) == bytes([65, 0, 0, 0, 0, 0, 0])

    blocks = model.Encoder().encode(model.Frame(0, payload[:64], True))
    assert kinds(blocks) == ["start"] + ["data"] * 8 + ["terminate"]
    assert blocks[-1] == model.terminate_block(b"")
    assert model.data_bytes(blocks[-2]) == payload[56:64]

    blocks = model.Encoder().encode(model.Frame(0, payload[:8], True))
    assert kinds(blocks) == ["start", "data", "terminate"]
    assert model.terminate_length(blocks[-1]) == 0

    blocks = model.Encoder().encode(model.Frame(0, payload[:7], True))
    assert kinds(blocks) == ["start", "terminate"]
    assert model.control_bytes(blocks[-1]) == payload[:7]


# SMD ROTATION
def test_smd_rotation():
    encoder = model.Encoder()
    classes = [False, True, False, False, True, False, False, False, False]
    smds = [model.control_bytes(encoder.encode(model.Frame(1, b"x", express))[0])[6] for express in classes]
    assert smds == [0xE6, 0xD5, 0x4C, 0x7F, 0xD5, 0xB3, 0xE6, 0x4C, 0x7F]

    other = model.control_bytes(encoder.encode(model.Frame(2, b"x", False))[0])[6]
    assert other == 0xE6

    encoder.clear(1)
    assert model.control_bytes(encoder.encode(model.Frame(1, b"x", False))[0])[6] == 0xE6

    start = encoder.encode(model.Frame(3, b"x", False))[0]
    assert model.control_bytes(start)[:6] == bytes([0x55] * 6)


# ROUND TRIP
@pytest.mark.parametrize("express", [True, False])
def test_round_trip_every_length(express):
    rng = random.Random(11)
    frames = [model.Frame(length % 4, rng.randbytes(length), express) for length in range(1, 81)]
    result = model.round_trip(frames, CALENDAR, GROUP_ID)
    assert model.frames_from_beats(result.beats) == expected_frames(frames)
    assert result.demapper.bip_errors == 0
    assert result.demapper.poh_errors == 0
    assert result.decoder.dropped == 0
    assert result.word_counts[model.CORRECTED] == result.word_counts[model.DOUBLE] == 0


def test_round_trip_beats():
    rng = random.Random(12)
    frames = [model.Frame(client, rng.randbytes(length), client % 2 == 0)
              for length in (1, 8, 9, 64, 65) for client in range(4)]
    beats = model.round_trip(frames, CALENDAR, GROUP_ID).beats
    for client in range(4):
        sent = [beat for frame in frames if frame.client == client for beat in model.frame_beats(frame)]
        assert [beat for beat in beats if beat.client == client] == sent


def test_round_trip_through_corrected_words():
    rng = random.Random(13)
    frames = [model.Frame(length % 4, rng.randbytes(length), length % 3 == 0) for length in range(1, 81)]
    words = sum(model.round_trip(frames, CALENDAR, GROUP_ID).word_counts.values())
    flips = {word: [rng.randrange(model.WORD_BITS)] for word in range(0, words, 7)}
    result = model.round_trip(frames, CALENDAR, GROUP_ID, flips=flips)
    assert model.frames_from_beats(result.beats) == expected_frames(frames)
    assert result.word_counts[model.CORRECTED] == len(flips)


def test_double_error_marks_frame():
    frames = [model.Frame(0, bytes(range(40)), True)]
    line = model.line_stream(model.encode_frames(frames), CALENDAR, GROUP_ID)
    blocks = [block for block, _ in line]

    # The locked frame has phase 3, so client 0's start block is at position 2 (word 1) and
    # its first data block at position 6 (word 3).
    result = model.receive(blocks, CALENDAR, GROUP_ID, flips={1: [70, 90]})
    assert result.word_counts[model.DOUBLE] == 1
    assert result.decoder.dropped == 1
    assert result.beats == []

    result = model.receive(blocks, CALENDAR, GROUP_ID, flips={3: [70, 90]})
    assert result.word_counts[model.DOUBLE] == 1
    assert result.decoder.dropped == 1
    assert result.beats == [model.Beat(0, b"", True, True, True)]

    # Word 4 holds the second data block, at position 8.
    result = model.receive(blocks, CALENDAR, GROUP_ID, flips={4: [70, 90]})
    assert result.word_counts[model.DOUBLE] == 1
    assert result.decoder.dropped == 1
    assert result.beats == [model.Beat(0, bytes(range(8)), True, True, True)]


# BIP-8
def test_bip8_of_known_stream():
    assert model.bip8(model.data_block(bytes([1, 2, 4, 8, 16, 32, 64, 128]))) == 0xFF
    assert model.bip8(model.idle_block()) == 0x1E

    # Positions 1, 5 and 9 belong to client 0 and carry 0xFF, 0x0F and 0x78 ^ 0xD5 = 0xAD.
    # The other 1020 positions carry idle blocks, whose 0x1E cancels in pairs. Frame 1 is
    # 1023 idle blocks, so its BIP-8 is 0x1E.
    queues = {0: deque([model.data_block(bytes([1, 2, 4, 8, 16, 32, 64, 128])),
                        model.data_block(bytes([0x0F, 0, 0, 0, 0, 0, 0, 0])),
                        model.start_block(0xD5)])}
    mapper = model.CalendarMapper(CALENDAR, GROUP_ID)
    line = [mapper.next_block(queues)[0] for _ in range(2 * model.FRAME_POSITIONS + 1)]

    assert model.parse_poh(line[0]) == model.Poh(0, 0, 0, GROUP_ID)
    assert model.parse_poh(line[1024]) == model.Poh(1, 3, 0x5D, GROUP_ID)
    assert model.parse_poh(line[2048]) == model.Poh(2, 6, 0x1E, GROUP_ID)
    assert line[1] != model.idle_block() and line[5] != model.idle_block() and line[9] != model.idle_block()


def test_bip8_errors_counted():
    frames = [model.Frame(client, bytes(1000), False) for client in range(4)]
    line = [block for block, _ in model.line_stream(model.encode_frames(frames), CALENDAR, GROUP_ID,
                                                    lead_positions=4 * model.FRAME_POSITIONS)]
    assert model.receive(line, CALENDAR, GROUP_ID).demapper.bip_errors == 0

    # Lock completes at frame 1 and frame 1 itself is not checked, so frames 2 and 3 are.
    for frame, expected in ((1, 0), (2, 1), (3, 1)):
        corrupted = list(line)
        corrupted[frame * model.FRAME_POSITIONS + 17] ^= 1 << 30
        result = model.receive(corrupted, CALENDAR, GROUP_ID)
        assert result.demapper.bip_errors == expected


# SEC-DED
def test_secded_positions():
    assert model.HAMMING_POSITION[:6] == (3, 5, 6, 7, 9, 10)
    assert model.HAMMING_POSITION[-1] == 140
    assert len(set(model.HAMMING_POSITION)) == 132
    for bit, position in ((0, 3), (1, 5), (4, 9), (131, 140)):
        word = model.secded_encode(1 << bit)
        assert (word >> 132) & 0xFF == position
        assert word >> 140 == (position.bit_count() + 1) & 1
    assert model.secded_encode(0) == 0


def test_secded_corrects_every_single_flip():
    rng = random.Random(21)
    for _ in range(20):
        data = rng.getrandbits(132)
        word = model.secded_encode(data)
        assert model.secded_decode(word) == (data, model.CLEAN)
        for bit in range(model.WORD_BITS):
            assert model.secded_decode(word ^ (1 << bit)) == (data, model.CORRECTED), bit


def test_secded_flags_double_flips():
    rng = random.Random(22)
    data = rng.getrandbits(132)
    word = model.secded_encode(data)
    for first in range(model.WORD_BITS):
        for second in range(first + 1, model.WORD_BITS):
            assert model.secded_decode(word ^ (1 << first) ^ (1 << second))[1] == model.DOUBLE

    for _ in range(2000):
        data = rng.getrandbits(132)
        first, second = rng.sample(range(model.WORD_BITS), 2)
        flipped = model.secded_encode(data) ^ (1 << first) ^ (1 << second)
        assert model.secded_decode(flipped)[1] == model.DOUBLE


# DEMAPPER
def framed_line(frames=4):
    queues = {}
    mapper = model.CalendarMapper(CALENDAR, GROUP_ID)
    return [mapper.next_block(queues)[0] for _ in range(frames * model.FRAME_POSITIONS)]


def test_demapper_locks_on_second_poh():
    demapper = model.Demapper(GROUP_ID)
    line = framed_line(3)
    outputs = [demapper.push(block) for block in line]
    assert all(output is None for output in outputs[:1024])
    assert outputs[1024] == (1, 0, line[1024])
    assert outputs[1025] == (1, 1, line[1025])
    assert outputs[2048] == (2, 0, line[2048])

    demapper = model.Demapper(0x11)
    assert all(demapper.push(block) is None for block in line)


def test_demapper_replaces_invalid_header():
    demapper = model.Demapper(GROUP_ID)
    line = framed_line(2)
    line[1030] = line[1030] & ~0b11
    line[1031] = line[1031] | 0b11
    outputs = [demapper.push(block) for block in line]
    assert outputs[1030][2] == model.error_block()
    assert outputs[1031][2] == model.error_block()
    assert outputs[1032][2] == line[1032]


def test_demapper_loses_lock_after_three_bad_poh():
    line = framed_line(7)
    for frame in (2, 3, 4):
        line[frame * 1024] = model.idle_block()
    demapper = model.Demapper(GROUP_ID)
    states = []
    for block in line:
        demapper.push(block)
        states.append((demapper.locked, demapper.signal_fail))
    assert states[2047] == (True, False)
    assert states[2048] == (True, True)
    assert states[3072] == (True, True)
    assert states[4096] == (False, True)
    assert demapper.poh_errors == 3
    assert states[6 * 1024] == (True, False)

    line = framed_line(6)
    line[2048] = model.poh_block(9, 0, 0, GROUP_ID)
    demapper = model.Demapper(GROUP_ID)
    for index, block in enumerate(line):
        demapper.push(block)
        if index == 2048:
            assert demapper.signal_fail and demapper.locked
    assert demapper.poh_errors == 1
    assert demapper.locked and not demapper.signal_fail


# CALENDAR
def test_empty_and_unused_slots_are_idle():
    calendar = [0, None, 1, 1, None, None, None, None, None, None]
    queues = {0: deque([model.data_block(bytes(8))] * 2), 1: deque([model.start_block(0xD5)])}
    mapper = model.CalendarMapper(calendar, GROUP_ID)
    line = [mapper.next_block(queues) for _ in range(14)]
    clients = [client for _, client in line]
    assert clients == [None, 0, None, 1, None, None, None, None, None, None, None, 0, None, None]
    assert line[13][0] == model.idle_block()
    assert model.parse_poh(line[0][0]).phase == 0


def test_disable_mid_frame_sends_error_block():
    queues = {0: deque(model.Encoder().encode(model.Frame(0, bytes(40), True)))}
    mapper = model.CalendarMapper(CALENDAR, GROUP_ID)
    line = [mapper.next_block(queues) for _ in range(6)]
    assert [client for _, client in line] == [None, 0, None, None, None, 0]
    mapper.disable(0, queues)
    line = [mapper.next_block(queues) for _ in range(10)]
    assert [block for block, client in line if client == 0] == [model.error_block()]
    assert not queues[0]


# DECODER
def test_error_block_closes_frame():
    decoder = model.Decoder()
    start_express = model.start_block(0xD5)
    first, second = bytes(range(8)), bytes(range(8, 16))

    assert decoder.push(0, start_express) == []
    assert decoder.push(0, model.data_block(first)) == []
    assert decoder.push(0, model.data_block(second)) == [model.Beat(0, first, False, True)]
    assert decoder.push(0, model.error_block()) == [model.Beat(0, second, True, True, True)]

    # Rest of the closed frame
    for block in (model.data_block(first), model.data_block(second), model.terminate_block(b"\x01\x02")):
        assert decoder.push(0, block) == []
    assert decoder.dropped == 1

    assert decoder.push(0, model.start_block(0xE6)) == []
    assert decoder.push(0, model.data_block(first)) == []
    assert decoder.push(0, model.terminate_block(b"\x03")) == [model.Beat(0, first, False, False),
                                                               model.Beat(0, b"\x03", True, False)]

    # Error with no held beat, then a start with nothing left to drop
    assert decoder.push(1, start_express) == []
    assert decoder.push(1, model.error_block()) == [model.Beat(1, b"", True, True, True)]
    assert decoder.push(1, start_express) == []
    assert decoder.push(1, model.terminate_block(b"\x04")) == [model.Beat(1, b"\x04", True, True)]
    assert decoder.dropped == 1


def test_invalid_header_closes_frame():
    rng = random.Random(14)
    frames = [model.Frame(0, rng.randbytes(40), True), model.Frame(1, rng.randbytes(30), False),
              model.Frame(0, rng.randbytes(20), False), model.Frame(2, rng.randbytes(9), True)]
    stream = model.line_stream(model.encode_frames(frames), CALENDAR, GROUP_ID)
    line = [block for block, _ in stream]
    assert model.frames_from_beats(model.receive(line, CALENDAR, GROUP_ID).beats) == expected_frames(frames)

    # Client 0's third block is the second data block of its first frame.
    index = [position for position, (_, client) in enumerate(stream) if client == 0][2]
    assert model.classify(line[index]) == "data"
    line[index] &= ~0b11

    result = model.receive(line, CALENDAR, GROUP_ID)
    beats = [beat for beat in result.beats if beat.client == 0]
    assert beats == [model.Beat(0, frames[0].payload[:8], True, True, True)] + model.frame_beats(frames[2])
    assert result.decoder.dropped == 1
    for client in (1, 2):
        assert [beat for beat in result.beats if beat.client == client] == \
            [beat for frame in frames if frame.client == client for beat in model.frame_beats(frame)]


def test_decoder_abort_and_drop():
    decoder = model.Decoder()
    start_express = model.start_block(0xD5)
    start_preemptable = model.start_block(0x4C)
    data = model.data_block(bytes(range(8)))

    decoder.push(1, start_preemptable)
    decoder.push(1, data)
    assert decoder.push(1, start_express) == [model.Beat(1, bytes(range(8)), True, False, True)]
    assert decoder.cut() == [model.Beat(1, b"", True, True, True)]
    assert decoder.cut() == []

    decoder.push(2, start_express)
    decoder.push(2, data)
    assert decoder.push(2, model.terminate_block(b"")) == [model.Beat(2, bytes(range(8)), True, True)]

    assert decoder.push(3, model.error_block()) == []
    assert decoder.dropped == 0
    assert decoder.push(3, data) == []
    assert decoder.push(3, model.error_block()) == []
    assert decoder.push(3, data) == []
    assert decoder.push(3, model.terminate_block(b"\x05")) == []
    assert decoder.dropped == 1
    assert decoder.push(3, model.terminate_block(b"\x05")) == []
    assert decoder.dropped == 2


# GENERATED CASES
def load_generator():
    spec = importlib.util.spec_from_file_location("generate", CASES_DIR / "generate.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    return generator


def case_clients():
    return range(load_generator().NUM_CLIENTS)


def read_hex(path, digits):
    lines = path.read_text().split()
    assert lines[-1] == "F" * digits
    assert all(len(line) == digits for line in lines)
    return [int(line, 16) for line in lines[:-1]]


def read_case(name):
    inputs = []
    for value in read_hex(CASES_DIR / f"{name}_in.hex", 20):
        keep = (value >> 64) & 0xFF
        assert value >> 77 == 0 and keep & (keep + 1) == 0 and keep != 0
        length = keep.bit_length()
        data = (value & (1 << 64) - 1).to_bytes(8, "little")[:length]
        inputs.append(model.Beat(value >> 74, data, bool(value >> 72 & 1), bool(value >> 73 & 1)))

    tx = {}
    for value in read_hex(CASES_DIR / f"{name}_tx.hex", 18):
        assert value >> 69 == 0
        tx.setdefault(value >> 66, []).append(value & model.BLOCK_MASK)

    outputs = []
    for value in read_hex(CASES_DIR / f"{name}_out.hex", 20):
        keep = (value >> 64) & 0xFF
        assert value >> 78 == 0 and keep & (keep + 1) == 0
        data = (value & (1 << 64) - 1).to_bytes(8, "little")
        assert data[keep.bit_length():] == bytes(8 - keep.bit_length())
        outputs.append(model.Beat(value >> 75, data[:keep.bit_length()], bool(value >> 72 & 1),
                                  bool(value >> 73 & 1), bool(value >> 74 & 1)))
    return inputs, tx, outputs


def input_frames(beats):
    frames, partial = [], {}
    for beat in beats:
        payload, express = partial.pop(beat.client, (b"", beat.express))
        if beat.last:
            frames.append(model.Frame(beat.client, payload + beat.data, express))
        else:
            partial[beat.client] = (payload + beat.data, express)
    assert not partial
    return frames


@pytest.mark.parametrize("name", ["lengths", "classes", "single_beat"])
def test_generated_case_round_trip(name):
    inputs, tx, outputs = read_case(name)
    frames = input_frames(inputs)
    assert len(inputs) < 2000

    assert model.encode_frames(frames) == tx

    decoder = model.Decoder()
    decoded = [beat for client, blocks in sorted(tx.items()) for block in blocks
               for beat in decoder.push(client, block)]
    clients = case_clients()
    assert {beat.client for beat in inputs} == set(clients)
    assert set(tx) == set(clients)
    assert {beat.client for beat in outputs} == set(clients)
    for client in clients:
        sent = [beat for beat in inputs if beat.client == client]
        assert [beat for beat in outputs if beat.client == client] == sent
        assert [beat for beat in decoded if beat.client == client] == sent
    assert decoder.dropped == 0


@pytest.mark.parametrize("name", ["lengths", "classes", "single_beat"])
def test_generated_case_is_current(name, tmp_path):
    load_generator().write_case(name, tmp_path)
    for suffix in ("in", "tx", "out"):
        committed = (CASES_DIR / f"{name}_{suffix}.hex").read_text()
        assert (tmp_path / f"{name}_{suffix}.hex").read_text() == committed


def test_generated_case_contents():
    frames = {name: input_frames(read_case(name)[0]) for name in ("lengths", "classes", "single_beat")}

    for client in case_clients():
        lengths = sorted(len(frame.payload) for frame in frames["lengths"] if frame.client == client)
        assert lengths == list(range(1, 10)) + list(range(60, 76))
        assert {frame.express for frame in frames["lengths"] if frame.client == client} == {True, False}

        classes = [frame.express for frame in frames["classes"] if frame.client == client]
        assert all(classes[index] != classes[index + 1] for index in range(len(classes) - 1))
        assert classes.count(False) >= 8

        lengths = {len(frame.payload) for frame in frames["single_beat"] if frame.client == client}
        assert lengths == set(range(1, 9))

    smds = [model.control_bytes(block)[6] for block in read_case("classes")[1][0]
            if model.classify(block) == "start"]
    preemptable = [smd for smd in smds if smd != model.SMD_EXPRESS]
    assert preemptable[:8] == list(model.SMD_PREEMPTABLE) * 2
