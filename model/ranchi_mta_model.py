from collections import deque
from dataclasses import dataclass

# LINE FORMAT
SYNC_DATA = 0b10
SYNC_CONTROL = 0b01
TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_POH = 0x4B
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
PREAMBLE = 0x55
ERROR_CODE = 0x1E
SMD_EXPRESS = 0xD5
SMD_PREEMPTABLE = (0xE6, 0x4C, 0x7F, 0xB3)

FRAME_POSITIONS = 1024
CALENDAR_SLOTS = 10
SEQUENCE_MASK = 0xFFFF
BAD_POH_LIMIT = 3
BIP_FAIL_FRAMES = 3


def control_block(block_type, body=b""):
    """Control block with bytes 1 to 7 taken from body, zero-filled."""
    assert len(body) <= 7
    return (int.from_bytes(body.ljust(7, b"\0"), "little") << 10) | (block_type << 2) | SYNC_CONTROL


def data_block(payload):
    assert len(payload) == 8
    return (int.from_bytes(payload, "little") << 2) | SYNC_DATA


def idle_block():
    return control_block(TYPE_IDLE)


ERROR_CODES = sum(ERROR_CODE << (7 * code) for code in range(8))


def error_block():
    return (ERROR_CODES << 10) | (TYPE_IDLE << 2) | SYNC_CONTROL


def start_block(smd):
    return control_block(TYPE_START, bytes([PREAMBLE] * 6 + [smd]))


def terminate_block(tail):
    return control_block(TERMINATE_TYPES[len(tail)], tail)


def poh_block(sequence, phase, bip, group_id):
    body = (sequence & SEQUENCE_MASK) | (phase & 0xF) << 16 | (bip & 0xFF) << 20 | (group_id & 0xFF) << 28
    return (body << 10) | (TYPE_POH << 2) | SYNC_CONTROL


# BLOCK FIELDS
def sync_header(block):
    return block & 0b11


def block_type(block):
    return (block >> 2) & 0xFF


def data_bytes(block):
    return (block >> 2).to_bytes(8, "little")


def control_bytes(block):
    """Bytes 1 to 7 of a control block."""
    return (block >> 10).to_bytes(7, "little")


@dataclass(frozen=True)
class Poh:
    sequence: int
    phase: int
    bip: int
    group_id: int


def parse_poh(block):
    body = block >> 10
    return Poh(body & SEQUENCE_MASK, (body >> 16) & 0xF, (body >> 20) & 0xFF, (body >> 28) & 0xFF)


def classify(block):
    """One of data, idle, error, start, terminate, poh, unknown (other control) or invalid."""
    header = sync_header(block)
    if header == SYNC_DATA:
        return "data"
    if header != SYNC_CONTROL:
        return "invalid"
    kind = block_type(block)
    if kind == TYPE_IDLE:
        return "idle" if block >> 10 == 0 else "error"
    if kind == TYPE_START:
        return "start"
    if kind == TYPE_POH:
        return "poh"
    if kind in TERMINATE_TYPES:
        return "terminate"
    return "unknown"


def terminate_length(block):
    return TERMINATE_TYPES.index(block_type(block))


def bip8(block):
    """Bit i is the parity of block bits 2 + i + 8m."""
    payload = block >> 2
    folded = 0
    for lane in range(8):
        folded ^= (payload >> (8 * lane)) & 0xFF
    return folded


# FRAMES AND BEATS
@dataclass(frozen=True)
class Frame:
    client: int
    payload: bytes
    express: bool


@dataclass(frozen=True)
class Beat:
    client: int
    data: bytes
    last: bool
    express: bool
    errored: bool = False

    @property
    def keep(self):
        return (1 << len(self.data)) - 1


def frame_beats(frame):
    assert len(frame.payload) > 0
    chunks = [frame.payload[start:start + 8] for start in range(0, len(frame.payload), 8)]
    return [Beat(frame.client, chunk, index == len(chunks) - 1, frame.express)
            for index, chunk in enumerate(chunks)]


def frames_from_beats(beats):
    """Per-client list of frames, each a tuple (payload, express, errored)."""
    frames = {}
    partial = {}
    for beat in beats:
        payload, express = partial.get(beat.client, (b"", beat.express))
        payload += beat.data
        if beat.last:
            frames.setdefault(beat.client, []).append((payload, express, beat.errored))
            partial.pop(beat.client, None)
        else:
            partial[beat.client] = (payload, express)
    return frames


# ENCODER
class Encoder:
    def __init__(self):
        self.preemptable_count = {}

    def smd(self, client, express):
        if express:
            return SMD_EXPRESS
        count = self.preemptable_count.get(client, 0)
        self.preemptable_count[client] = (count + 1) % 4
        return SMD_PREEMPTABLE[count]

    def clear(self, client):
        """Client disabled: its context starts again from zero."""
        self.preemptable_count.pop(client, None)

    def encode(self, frame):
        beats = frame_beats(frame)
        blocks = [start_block(self.smd(frame.client, frame.express))]
        for beat in beats[:-1]:
            blocks.append(data_block(beat.data))
        last = beats[-1].data
        if len(last) == 8:
            blocks.append(data_block(last))
            blocks.append(terminate_block(b""))
        else:
            blocks.append(terminate_block(last))
        return blocks


def encode_frames(frames):
    """Per-client block sequences of frames taken in the given order."""
    encoder = Encoder()
    blocks = {}
    for frame in frames:
        blocks.setdefault(frame.client, []).extend(encoder.encode(frame))
    return blocks


# CALENDAR MAPPER
class CalendarMapper:
    """Transmit line stream; calendar holds ten entries, each a client number or None for unused."""

    def __init__(self, calendar, group_id, enabled=None):
        assert len(calendar) == CALENDAR_SLOTS
        self.calendar = list(calendar)
        self.group_id = group_id
        self.enabled = set(client for client in calendar if client is not None) if enabled is None else set(enabled)
        self.sequence = 0
        self.position = 0
        self.slot = 0
        self.bip = 0
        self.previous_bip = 0
        self.open_on_line = set()
        self.error_pending = set()

    def disable(self, client, queues):
        self.enabled.discard(client)
        queues.get(client, deque()).clear()
        if client in self.open_on_line:
            self.error_pending.add(client)

    def enable(self, client):
        self.enabled.add(client)

    def next_block(self, queues):
        """Next line block and its client (None for POH and idle)."""
        if self.position == 0:
            block = poh_block(self.sequence, self.slot, self.previous_bip, self.group_id)
            client = None
        else:
            block, client = self.slot_block(self.calendar[self.slot], queues)
            self.bip ^= bip8(block)
            self.slot = (self.slot + 1) % CALENDAR_SLOTS

        self.position += 1
        if self.position == FRAME_POSITIONS:
            self.position = 0
            self.sequence = (self.sequence + 1) & SEQUENCE_MASK
            self.previous_bip = self.bip
            self.bip = 0
        return block, client

    def slot_block(self, client, queues):
        if client is None:
            return idle_block(), None
        if client in self.error_pending:
            self.error_pending.discard(client)
            self.open_on_line.discard(client)
            return error_block(), client
        queue = queues.get(client)
        if client not in self.enabled or not queue:
            return idle_block(), None

        block = queue.popleft()
        kind = classify(block)
        if kind == "start":
            self.open_on_line.add(client)
        elif kind == "terminate":
            self.open_on_line.discard(client)
        return block, client


def line_stream(client_blocks, calendar, group_id, lead_positions=FRAME_POSITIONS):
    """Line blocks as (block, client) for idle lead positions, every queued block, and the next POH."""
    mapper = CalendarMapper(calendar, group_id)
    queues = {}
    line = [mapper.next_block(queues) for _ in range(lead_positions)]

    queues = {client: deque(blocks) for client, blocks in client_blocks.items()}
    while any(queues.values()):
        line.append(mapper.next_block(queues))
    while True:
        line.append(mapper.next_block(queues))
        if mapper.position == 1:
            return line


# DEMAPPER
class Demapper:
    """Receive path lock and position count, one valid block at a time."""

    def __init__(self, group_id):
        self.group_id = group_id
        self.locked = False
        self.candidate_distance = None
        self.position = 0
        self.sequence = 0
        self.expected_sequence = 0
        self.bad_in_row = 0
        self.poh_fail = False
        self.check_bip = False
        self.bip = 0
        self.bip_history = deque(maxlen=BIP_FAIL_FRAMES)
        self.poh_errors = 0
        self.bip_errors = 0

    @property
    def signal_fail(self):
        bip_fail = len(self.bip_history) == BIP_FAIL_FRAMES and all(self.bip_history)
        return not self.locked or self.poh_fail or bip_fail

    def candidate(self, block):
        return classify(block) == "poh" and parse_poh(block).group_id == self.group_id

    def lose_lock(self):
        """Also the action for a line reset, FIFO overflow and both timeouts."""
        self.locked = False
        self.candidate_distance = None
        self.bad_in_row = 0
        self.poh_fail = False
        self.bip_history.clear()

    def push(self, block):
        """Take one block; while locked, return (sequence, position, block), else None."""
        if sync_header(block) not in (SYNC_DATA, SYNC_CONTROL):
            block = error_block()
        if not self.locked:
            return self.hunt(block)

        self.position = (self.position + 1) % FRAME_POSITIONS
        if self.position == 0:
            self.frame_start(block)
            if not self.locked:
                return self.hunt(block)
        else:
            self.bip ^= bip8(block)
        return self.sequence, self.position, block

    def hunt(self, block):
        if self.candidate_distance is not None:
            self.candidate_distance += 1
            if self.candidate_distance < FRAME_POSITIONS:
                return None
            self.candidate_distance = None
            if self.candidate(block) and parse_poh(block).sequence == self.expected_sequence:
                return self.lock(block)

        if self.candidate(block):
            self.candidate_distance = 0
            self.expected_sequence = (parse_poh(block).sequence + 1) & SEQUENCE_MASK
        return None

    def lock(self, block):
        self.locked = True
        self.position = 0
        self.sequence = self.expected_sequence
        self.expected_sequence = (self.sequence + 1) & SEQUENCE_MASK
        self.bad_in_row = 0
        self.poh_fail = False
        self.check_bip = False
        self.bip = 0
        return self.sequence, 0, block

    def frame_start(self, block):
        self.sequence = self.expected_sequence
        self.expected_sequence = (self.sequence + 1) & SEQUENCE_MASK
        good = self.candidate(block) and parse_poh(block).sequence == self.sequence

        if good:
            self.bad_in_row = 0
            self.poh_fail = False
            if self.check_bip:
                mismatch = parse_poh(block).bip != self.bip
                self.bip_history.append(mismatch)
                self.bip_errors += mismatch
            self.check_bip = True
        else:
            self.poh_errors += 1
            self.bad_in_row += 1
            self.poh_fail = True
            if self.bad_in_row == BAD_POH_LIMIT:
                self.lose_lock()
        self.bip = 0


# SEC-DED CODE
DATA_BITS = 132
CHECK_BITS = 8
WORD_BITS = 141
DATA_MASK = (1 << DATA_BITS) - 1
BLOCK_MASK = (1 << 66) - 1

CLEAN = "clean"
CORRECTED = "corrected"
DOUBLE = "double"


def is_power_of_two(value):
    return value > 0 and value & (value - 1) == 0


def hamming_positions():
    positions = []
    candidate = 3
    while len(positions) < DATA_BITS:
        if not is_power_of_two(candidate):
            positions.append(candidate)
        candidate += 1
    return tuple(positions)


HAMMING_POSITION = hamming_positions()
DATA_BIT_AT = {position: bit for bit, position in enumerate(HAMMING_POSITION)}
CHECK_MASKS = tuple(sum(1 << bit for bit, position in enumerate(HAMMING_POSITION) if position >> check & 1)
                    for check in range(CHECK_BITS))


def parity(value):
    return value.bit_count() & 1


def check_bits(data):
    return sum(parity(data & mask) << check for check, mask in enumerate(CHECK_MASKS))


def secded_encode(data):
    word = (data & DATA_MASK) | check_bits(data & DATA_MASK) << DATA_BITS
    return word | parity(word) << (WORD_BITS - 1)


def secded_decode(word):
    """Return (data, status) with status CLEAN, CORRECTED or DOUBLE."""
    data = word & DATA_MASK
    syndrome = check_bits(data) ^ ((word >> DATA_BITS) & 0xFF)
    if not parity(word):
        return data, CLEAN if syndrome == 0 else DOUBLE
    if syndrome in DATA_BIT_AT:
        return data ^ (1 << DATA_BIT_AT[syndrome]), CORRECTED
    if syndrome == 0 or is_power_of_two(syndrome):
        return data, CORRECTED

    # Bad parity with a syndrome that names no bit can only come from three or more flips.
    return data, DOUBLE


def buffer_pass(located_blocks, flips=None):
    """Pack pairs into SEC-DED words and read them back; flips maps a word number to bits to invert."""
    flips = flips or {}
    counts = {CLEAN: 0, CORRECTED: 0, DOUBLE: 0}
    out = []
    for index in range(len(located_blocks) // 2):
        (sequence, position, even), (_, odd_position, odd) = located_blocks[2 * index:2 * index + 2]
        assert position % 2 == 0 and odd_position == position + 1
        word = secded_encode(even | odd << 66)
        for bit in flips.get(index, ()):
            word ^= 1 << bit

        data, status = secded_decode(word)
        counts[status] += 1
        if status == DOUBLE:
            even = odd = error_block()
        else:
            even, odd = data & BLOCK_MASK, data >> 66
        out.append((sequence, position, even))
        out.append((sequence, position + 1, odd))
    return out, counts


# CALENDAR DEMAPPER
class CalendarDemapper:
    def __init__(self, calendar, enabled=None):
        self.calendar = list(calendar)
        self.enabled = set(client for client in calendar if client is not None) if enabled is None else set(enabled)
        self.slot = 0

    def push(self, position, block):
        """Return (client, block) for a client's non-idle block, else None."""
        if position == 0:
            if classify(block) == "poh" and parse_poh(block).phase < CALENDAR_SLOTS:
                self.slot = parse_poh(block).phase
            return None

        client = self.calendar[self.slot]
        self.slot = (self.slot + 1) % CALENDAR_SLOTS
        if client is None or client not in self.enabled or classify(block) == "idle":
            return None
        return client, block


# DECODER
@dataclass
class DecoderContext:
    open: bool = False
    express: bool = False
    held: bytes | None = None
    discarding: bool = False


class Decoder:
    def __init__(self):
        self.contexts = {}
        self.dropped = 0

    def context(self, client):
        return self.contexts.setdefault(client, DecoderContext())

    def push(self, client, block):
        """Take one client block and return the beats that it releases."""
        context = self.context(client)
        kind = classify(block)
        if kind == "start":
            beats = self.close(client, context) if context.open else []
            smd = control_bytes(block)[6]
            context.open, context.express, context.held = True, smd == SMD_EXPRESS, None
            context.discarding = False
            return beats

        # An error block outside a frame may stand for an idle block, so it drops no frame.
        if not context.open:
            if kind in ("data", "terminate"):
                self.dropped += not context.discarding
                context.discarding = kind == "data"
            return []

        if kind == "data":
            beats = self.release(client, context)
            context.held = data_bytes(block)
            return beats
        if kind == "terminate":
            length = terminate_length(block)
            if length == 0 and context.held is None:
                return self.close(client, context)
            if length == 0:
                beat = Beat(client, context.held, True, context.express)
                context.open, context.held = False, None
                return [beat]
            beats = self.release(client, context)
            beats.append(Beat(client, control_bytes(block)[:length], True, context.express))
            context.open = False
            return beats

        # Error, unknown control and anything else that cannot belong to a frame. The rest of
        # the frame then finds no open frame, so it is discarded and counted once as dropped.
        return self.close(client, context)

    def release(self, client, context):
        if context.held is None:
            return []
        beat = Beat(client, context.held, False, context.express)
        context.held = None
        return [beat]

    def close(self, client, context):
        """End an open frame as errored: the held beat becomes last, or an abort beat is sent."""
        data = context.held if context.held is not None else b""
        context.open, context.held = False, None
        return [Beat(client, data, True, context.express, True)]

    def cut(self):
        beats = []
        for client, context in sorted(self.contexts.items()):
            if context.open:
                beats.extend(self.close(client, context))
        return beats


# RECEIVE DIRECTION
@dataclass
class ReceiveResult:
    beats: list
    demapper: Demapper
    decoder: Decoder
    word_counts: dict


def receive(line_blocks, calendar, group_id, enabled=None, flips=None):
    """Demap one path, pass it through the buffer code and decode it to beats."""
    demapper = Demapper(group_id)
    located = []
    for block in line_blocks:
        result = demapper.push(block)
        if result is not None:
            located.append(result)

    blocks, counts = buffer_pass(located, flips)
    calendar_demapper = CalendarDemapper(calendar, enabled)
    decoder = Decoder()
    beats = []
    for _, position, block in blocks:
        owned = calendar_demapper.push(position, block)
        if owned is not None:
            beats.extend(decoder.push(*owned))
    return ReceiveResult(beats, demapper, decoder, counts)


def round_trip(frames, calendar, group_id, flips=None):
    line = line_stream(encode_frames(frames), calendar, group_id)
    return receive([block for block, _ in line], calendar, group_id, flips=flips)
