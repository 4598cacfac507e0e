# Cesena-ULF readout rules model

from collections import deque

import ulf_link

FIFO_DEPTH = 4
STOP_LEVEL = 248
THRESHOLD_CLAMP = 247

# Cycle assumptions of this model, not of the interface: a hit reaches its FIFO in the cycle after it is on the
# pins, the arbiter compares the level at the start of the cycle, and a picked word can leave for the frame after
# WORD_LATENCY cycles.
WORD_LATENCY = 6


class Config:
    def __init__(self):
        self.half_wait = 0x20
        self.trigger_window = 0x10
        self.enable = [0xFFFF] * 4
        self.low_priority = [0] * 4
        self.threshold_low = [0x80] * 4
        self.threshold_high = [0xC0] * 4


class Group:
    def __init__(self, group):
        self.group = group
        self.fifos = [deque() for _ in range(16)]
        self.words = deque()
        self.level = 0
        self.losses = [0] * 16
        self.loss_flag = False
        self.delivered = [[] for _ in range(16)]
        self.slots = []

    def step(self, cycle, hits, bunch, thr_select, config):
        enable = config.enable[self.group]
        low_priority = config.low_priority[self.group]
        threshold = config.threshold_high[self.group] if thr_select else config.threshold_low[self.group]
        threshold = min(threshold, THRESHOLD_CLAMP)
        lost = [0] * 16
        full_at_start = [len(fifo) >= FIFO_DEPTH for fifo in self.fifos]

        # Flush disabled channels
        for channel in range(16):
            if not (enable >> channel) & 1:
                self.fifos[channel].clear()

        # Discard low-priority heads
        discarding = self.level >= threshold
        if discarding:
            for channel in range(16):
                if (low_priority >> channel) & 1 and self.fifos[channel]:
                    self.fifos[channel].popleft()
                    lost[channel] += 1

        # Pick up to two heads
        if self.level < STOP_LEVEL:
            order = [c for c in range(16) if not (low_priority >> c) & 1]
            order += [c for c in range(16) if (low_priority >> c) & 1]
            heads = [c for c in order if self.fifos[c]][:2]
            picked = []
            if len(heads) == 2:
                picked = heads
            elif len(heads) == 1:
                channel = heads[0]
                age = (cycle - self.fifos[channel][0][2]) % 256
                if len(self.fifos[channel]) > 1 or age >= config.half_wait:
                    picked = heads
            if picked:
                records = []
                for channel in sorted(picked):
                    hit, arrival, _ = self.fifos[channel].popleft()
                    records.append((channel, hit, arrival))
                self.words.append((cycle + WORD_LATENCY, records))
                self.level += 1

        # Take the hits of the cycle
        for channel, hit in hits.items():
            if not (enable >> channel) & 1:
                continue
            if full_at_start[channel]:
                lost[channel] += 1
                continue
            self.fifos[channel].append((hit, bunch, cycle))

        for channel in range(16):
            self.losses[channel] = min(0xFFFF, self.losses[channel] + lost[channel])
        self.loss_flag = any(lost)

    def take(self, cycle):
        if self.words and self.words[0][0] <= cycle:
            _, records = self.words.popleft()
            self.level -= 1
            for channel, hit, _ in records:
                self.delivered[channel].append(hit)
            return records
        return None


class Readout:
    """Four groups and the frame sequencer, stepped once a cycle."""

    def __init__(self, config=None):
        self.config = config or Config()
        self.groups = [Group(g) for g in range(4)]
        self.cycle = 0
        self.bunch = 0
        self.bunch_reset_in = 0
        self.window = 0
        self.position = 0
        self.frames = [[] for _ in range(4)]
        self.rows = [[] for _ in range(4)]
        self.first_tag = [None] * 4
        self.loss_flags = 0
        self.frame_count = 0
        self.peak_level = [0] * 4

    def step(self, hits, accept=False, bunch_reset=False):
        """hits is a list of four dicts channel -> hit for the cycle."""
        if bunch_reset:
            self.bunch_reset_in = 2
        thr_select = self.window != 0
        marker = self.cycle % ulf_link.MARKER_PERIOD == 0
        for g, group in enumerate(self.groups):
            group.step(self.cycle, hits[g], self.bunch, thr_select, self.config)
            if group.loss_flag:
                self.loss_flags |= 1 << g
            self.peak_level[g] = max(self.peak_level[g], group.level)
        if not marker:
            self.write_row()
        if accept:
            self.window = self.config.trigger_window
        elif self.window:
            self.window -= 1
        self.cycle += 1
        self.bunch = (self.bunch + 1) % 256

        # Apply a bunch reset two cycles after its pulse, which is registered before the counter
        if self.bunch_reset_in:
            self.bunch_reset_in -= 1
            if self.bunch_reset_in == 0:
                self.bunch = 0

    def write_row(self):
        if self.position == ulf_link.FRAME_ROWS - 1:
            for g in range(4):
                tag = self.first_tag[g]
                header = ulf_link.header_slot(self.frame_count, tag or 0, tag is not None, self.loss_flags, g,
                                              self.bunch)
                self.frames[g].append({"header": header, "rows": self.rows[g]})
                self.rows[g] = []
                self.first_tag[g] = None
            self.loss_flags = 0
            self.frame_count = (self.frame_count + 1) & 0xFFFF
        else:
            for g, group in enumerate(self.groups):
                records = group.take(self.cycle)
                if records and self.first_tag[g] is None:
                    self.first_tag[g] = records[0][2]
                self.rows[g].append(ulf_link.encode_slot([(c, h) for c, h, _ in records or []]))
        self.position = (self.position + 1) % ulf_link.FRAME_ROWS

    def losses(self):
        return [count for group in self.groups for count in group.losses]

    def delivered(self):
        return [hits for group in self.groups for hits in group.delivered]
