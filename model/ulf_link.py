# Cesena-ULF lane format model

LANES = 4
CHANNELS_PER_GROUP = 16
FRAME_ROWS = 128
MARKER_PERIOD = 1024
ROW_STEP = 29

SYNC_DATA = 0b10
SYNC_CONTROL = 0b01

TYPE_HEADER = 0x2D
TYPE_MARKER = 0x4B
TYPE_IDLE = 0x1E

MASK24 = (1 << 24) - 1
MASK56 = (1 << 56) - 1
MASK58 = (1 << 58) - 1
MASK64 = (1 << 64) - 1

SLOT_EMPTY = 1 << 24


def row_of_position(position):
    return (ROW_STEP * position) % FRAME_ROWS


def position_of_row(row):
    for position in range(FRAME_ROWS):
        if row_of_position(position) == row:
            return position
    raise ValueError(row)


# Scrambler x^58 + x^39 + 1

class Scrambler:
    def __init__(self):
        self.state = 0

    def scramble(self, payload):
        out = 0
        state = self.state
        for i in range(64):
            bit = ((payload >> i) & 1) ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
            out |= bit << i
            state = ((state << 1) | bit) & MASK58
        self.state = state
        return out


class Descrambler:
    def __init__(self):
        self.state = 0

    def descramble(self, scrambled):
        out = 0
        state = self.state
        for i in range(64):
            bit = (scrambled >> i) & 1
            out |= (bit ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)) << i
            state = ((state << 1) | bit) & MASK58
        self.state = state
        return out


# Slots

def encode_slot(records):
    if len(records) == 0:
        return SLOT_EMPTY
    if len(records) == 1:
        channel, hit = records[0]
        return (hit & MASK24) | (channel << 24) | (channel << 52)
    (channel_a, hit_a), (channel_b, hit_b) = sorted(records)
    if channel_a >= channel_b:
        raise ValueError("a data word needs two different channels")
    return (hit_a & MASK24) | (channel_a << 24) | ((hit_b & MASK24) << 28) | (channel_b << 52)


def decode_slot(slot):
    hit_a = slot & MASK24
    channel_a = (slot >> 24) & 0xF
    hit_b = (slot >> 28) & MASK24
    channel_b = (slot >> 52) & 0xF
    if channel_a < channel_b:
        return "data", [(channel_a, hit_a), (channel_b, hit_b)]
    if channel_a == channel_b:
        if hit_b != 0:
            raise ValueError("half word with record B hit bits set")
        return "half", [(channel_a, hit_a)]
    if slot != SLOT_EMPTY:
        raise ValueError("empty slot not in its sent form")
    return "empty", []


# Control blocks

def header_slot(frame_count, first_tag, first_tag_valid, loss_flags, lane, closing_bunch):
    return (TYPE_HEADER | (frame_count & 0xFFFF) << 8 | (first_tag & 0xFF) << 24
            | (1 if first_tag_valid else 0) << 32 | (loss_flags & 0xF) << 33
            | (lane & 3) << 37 | (closing_bunch & 0xFF) << 39)


def marker_slot(lane, next_position):
    return TYPE_MARKER | (lane & 3) << 8 | (next_position & 0x7F) << 10


def idle_slot():
    return TYPE_IDLE


def decode_control(slot):
    kind = slot & 0xFF
    if kind == TYPE_HEADER:
        if slot >> 47:
            raise ValueError("header bits 55:47 not zero")
        return "header", {
            "frame_count": (slot >> 8) & 0xFFFF,
            "first_tag": (slot >> 24) & 0xFF,
            "first_tag_valid": (slot >> 32) & 1,
            "loss_flags": (slot >> 33) & 0xF,
            "lane": (slot >> 37) & 3,
            "closing_bunch": (slot >> 39) & 0xFF,
        }
    if kind == TYPE_MARKER:
        if slot >> 17:
            raise ValueError("marker bits 55:17 not zero")
        return "marker", {"lane": (slot >> 8) & 3, "position": (slot >> 10) & 0x7F}
    if kind == TYPE_IDLE:
        if slot >> 8:
            raise ValueError("idle bits 55:8 not zero")
        return "idle", {}
    raise ValueError("unknown control type %02x" % kind)


# Trigger field

def trigger_field(valid, enable):
    active = valid & enable
    field = 0
    for k in range(8):
        if (active >> (2 * k)) & 3:
            field |= 1 << k
    return field


# Blocks

def payload(slot, trigger):
    return (slot & MASK56) | (trigger & 0xFF) << 56


def block(sync, scrambled):
    return sync | (scrambled << 2)


def split_block(word):
    return word & 3, (word >> 2) & MASK64


class Transmitter:
    """One lane: rows of frames in, 66-bit blocks out."""

    def __init__(self, lane):
        self.lane = lane
        self.scrambler = Scrambler()

    def send(self, sync, slot, trigger):
        return block(sync, self.scrambler.scramble(payload(slot, trigger)))


def build_lane_stream(lane, frames, triggers, idle_periods=1):
    """Blocks of one lane after reset: a marker, idle periods, then the frames.

    frames is a list of frames, each a dict with 'header' (slot) and 'rows' (127 slots for rows 1..127).
    triggers gives the trigger field of each block in turn.
    """
    transmitter = Transmitter(lane)
    blocks = []
    index = 0
    position = 0
    sequence = [("idle", None)] * (FRAME_ROWS * idle_periods)
    for frame in frames:
        for position_in_frame in range(FRAME_ROWS):
            row = row_of_position(position_in_frame)
            if row == 0:
                sequence.append(("header", frame["header"]))
            else:
                sequence.append(("data", frame["rows"][row - 1]))
    items = iter(sequence)
    pending = next(items, None)
    while pending is not None:
        trigger = triggers[index % len(triggers)]
        if index % MARKER_PERIOD == 0:
            blocks.append(transmitter.send(SYNC_CONTROL, marker_slot(lane, position), trigger))
        else:
            kind, slot = pending
            if kind == "idle":
                blocks.append(transmitter.send(SYNC_CONTROL, idle_slot(), trigger))
            elif kind == "header":
                blocks.append(transmitter.send(SYNC_CONTROL, slot, trigger))
            else:
                blocks.append(transmitter.send(SYNC_DATA, slot, trigger))
            position = (position + 1) % FRAME_ROWS
            pending = next(items, None)
        index += 1
    return blocks


class Receiver:
    """Locks on a marker, counts positions, de-interleaves and decodes one lane."""

    def __init__(self, lane, skip_markers=0):
        self.lane = lane
        self.skip_markers = skip_markers
        self.descrambler = Descrambler()
        self.locked = False
        self.position = 0
        self.blocks_since_marker = None
        self.period = {}
        self.frames = []
        self.triggers = []
        self.errors = []

    def push(self, word):
        sync, scrambled = split_block(word)
        data = self.descrambler.descramble(scrambled)
        slot = data & MASK56
        self.triggers.append(data >> 56)
        if sync not in (SYNC_DATA, SYNC_CONTROL):
            self.errors.append("bad sync header %d" % sync)
            return
        if self.blocks_since_marker is not None:
            self.blocks_since_marker += 1
        if sync == SYNC_CONTROL and (slot & 0xFF) == TYPE_MARKER:
            try:
                _, fields = decode_control(slot)
            except ValueError as error:
                self.errors.append(str(error))
                return
            if fields["lane"] != self.lane:
                self.errors.append("marker lane %d" % fields["lane"])
            if self.blocks_since_marker is not None and self.blocks_since_marker != MARKER_PERIOD:
                self.errors.append("markers %d blocks apart" % self.blocks_since_marker)
            self.blocks_since_marker = 0
            if self.locked:
                if fields["position"] != self.position:
                    self.errors.append("marker position %d, expected %d" % (fields["position"], self.position))
            elif self.skip_markers > 0:
                self.skip_markers -= 1
            else:
                self.locked = True
                self.position = fields["position"]
                self.period = {}
            return
        if not self.locked:
            return
        self.period[self.position] = (sync, slot)
        if self.position == FRAME_ROWS - 1:
            self.close_period()
        self.position = (self.position + 1) % FRAME_ROWS

    def close_period(self):
        period, self.period = self.period, {}
        if len(period) != FRAME_ROWS:
            return
        first = period[0]
        if first[0] == SYNC_CONTROL and (first[1] & 0xFF) == TYPE_IDLE:
            return
        try:
            kind, header = decode_control(first[1])
        except ValueError as error:
            self.errors.append("position 0: %s" % error)
            return
        if kind != "header":
            self.errors.append("position 0 holds %s" % kind)
            return
        rows = [None] * FRAME_ROWS
        for position, (sync, slot) in period.items():
            rows[row_of_position(position)] = (sync, slot)
        records = []
        for row in range(1, FRAME_ROWS):
            sync, slot = rows[row]
            if sync != SYNC_DATA:
                self.errors.append("row %d is a control block" % row)
                continue
            try:
                records.append(decode_slot(slot))
            except ValueError as error:
                self.errors.append("row %d: %s" % (row, error))
        self.frames.append({"header": header, "slots": records})

    def records_by_channel(self):
        streams = [[] for _ in range(CHANNELS_PER_GROUP)]
        for frame in self.frames:
            for _, records in frame["slots"]:
                for channel, hit in records:
                    streams[channel].append(hit)
        return streams
