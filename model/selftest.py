#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors  # noqa: E402
import ulf_link  # noqa: E402
import ulf_readout  # noqa: E402

failures = []


def check(condition, message):
    if condition:
        print("  ok    %s" % message)
    else:
        print("  FAIL  %s" % message)
        failures.append(message)


def hit_value(channel, sequence):
    return (sequence * 0x9E3779 + channel * 0x3C6EF3) & ulf_link.MASK24


def test_scrambler(rng):
    print("scrambler")
    scrambler = ulf_link.Scrambler()
    descrambler = ulf_link.Descrambler()
    payloads = [rng.getrandbits(64) for _ in range(50)]
    check(all(descrambler.descramble(scrambler.scramble(p)) == p for p in payloads), "round trip from reset")

    late = ulf_link.Descrambler()
    late.state = rng.getrandbits(58)
    stream = [scrambler.scramble(p) for p in payloads]
    decoded = [late.descramble(s) for s in stream]
    check(decoded[1:] == payloads[1:], "descrambler needs no transmitter state after 58 bits")

    bits = []
    state_bits = []
    for n in range(128):
        p = 1 if n == 0 else 0
        s = p ^ (state_bits[n - 39] if n >= 39 else 0) ^ (state_bits[n - 58] if n >= 58 else 0)
        state_bits.append(s)
        bits.append(s)
    serial = ulf_link.Scrambler()
    words = [serial.scramble(1), serial.scramble(0)]
    check(words[0] | words[1] << 64 == sum(b << i for i, b in enumerate(bits)),
          "taps at 39 and 58 against the bit equation")


def test_slots(rng):
    print("slots")
    check(ulf_link.decode_slot(ulf_link.encode_slot([])) == ("empty", []), "empty code")
    check(ulf_link.encode_slot([]) == 1 << 24, "empty sends channel A 1 and channel B 0")
    check(ulf_link.decode_slot(ulf_link.encode_slot([(7, 0x123456)])) == ("half", [(7, 0x123456)]), "half word")
    pair = [(9, 0xFFFFFF), (2, 0x000001)]
    check(ulf_link.decode_slot(ulf_link.encode_slot(pair)) == ("data", sorted(pair)), "data word sorted by channel")
    for bad in (1 << 24 | 1, 7 << 24 | 7 << 52 | 1 << 28):
        try:
            ulf_link.decode_slot(bad)
            check(False, "malformed slot %014x rejected" % bad)
        except ValueError:
            check(True, "malformed slot %014x rejected" % bad)
    try:
        ulf_link.encode_slot([(3, 1), (3, 2)])
        check(False, "two records of one channel refused")
    except ValueError:
        check(True, "two records of one channel refused")


def test_permutation():
    print("permutation")
    rows = [ulf_link.row_of_position(j) for j in range(128)]
    check(sorted(rows) == list(range(128)), "every row read once")
    check(rows[0] == 0, "position 0 reads the header")
    gaps = {(ulf_link.position_of_row(r + 1) - ulf_link.position_of_row(r)) % 128 for r in range(127)}
    check(gaps == {53}, "neighbouring rows 53 positions apart")


def test_trigger():
    print("trigger field")
    check(ulf_link.trigger_field(0b11, 0xFFFF) == 1, "channels 0 and 1 share bit 0")
    check(ulf_link.trigger_field(0x8000, 0xFFFF) == 0x80, "channel 15 drives bit 7")
    check(ulf_link.trigger_field(0x8000, 0x7FFF) == 0, "disabled channel masked")
    check(ulf_link.trigger_field(0xFFFF, 0x5555) == 0xFF, "either channel of a pair")


def run_group0(cycles, config, channel_hits, accept_every=0):
    readout = ulf_readout.Readout(config)
    sequence = [0] * 16
    presented = [[] for _ in range(16)]
    for cycle in range(cycles):
        hits = [{} for _ in range(4)]
        for channel, every in channel_hits.items():
            if cycle % every == 0:
                value = hit_value(channel, sequence[channel])
                sequence[channel] += 1
                hits[0][channel] = value
                presented[channel].append(value)
        readout.step(hits, accept=bool(accept_every and cycle % accept_every == 0))
    return readout, presented


def in_order_subsequence(delivered, presented):
    position = 0
    for value in delivered:
        while position < len(presented) and presented[position] != value:
            position += 1
        if position == len(presented):
            return False
        position += 1
    return True


def test_readout_cases():
    print("readout rules")
    config = ulf_readout.Config()
    config.low_priority[0] = 0x0003
    config.threshold_low[0] = 128
    config.threshold_high[0] = 128
    readout, presented = run_group0(20000, config, {0: 1, 1: 1, 15: 10})
    group = readout.groups[0]
    check(group.losses[15] == 0, "high-priority channel 15 loses nothing beside two low-priority channels")
    check(group.losses[0] > 0 and group.losses[1] > 0, "low-priority channels 0 and 1 are discarded")
    check(readout.peak_level[0] <= 132, "level held near the threshold (peak %d)" % readout.peak_level[0])

    config = ulf_readout.Config()
    config.half_wait = 100
    readout, presented = run_group0(4000, config, {5: 1})
    group = readout.groups[0]
    check(sum(group.losses) == 0, "one channel at one hit a cycle loses nothing")
    check(in_order_subsequence(group.delivered[5], presented[5]), "one channel keeps its order")

    config = ulf_readout.Config()
    config.low_priority[0] = 0xFFF0
    config.threshold_high[0] = 0xFF
    config.threshold_low[0] = 0xFF
    config.trigger_window = 255
    readout, presented = run_group0(34000, config, {c: 1 for c in range(16)}, accept_every=100)
    group = readout.groups[0]
    check(readout.peak_level[0] <= ulf_readout.STOP_LEVEL, "derandomizer never passes the stop level (peak %d)"
          % readout.peak_level[0])
    check(sum(group.losses[4:]) > 0, "high threshold at its maximum still discards low-priority heads")

    config = ulf_readout.Config()
    config.half_wait = 20
    readout, presented = run_group0(3100, config, {3: 997})
    group = readout.groups[0]
    check(group.delivered[3] == presented[3], "lone hits leave as half words after the wait")

    # Present one hit in a cycle of bunch 0, with a bunch reset every 80 cycles
    config = ulf_readout.Config()
    config.half_wait = 100
    readout = ulf_readout.Readout(config)
    picked_at = None
    for cycle in range(400):
        hits = [{} for _ in range(4)]
        if cycle == 82:
            hits[0][7] = hit_value(7, 0)
        readout.step(hits, bunch_reset=(cycle % 80 == 0))
        if picked_at is None and readout.groups[0].words:
            picked_at = cycle
    check(picked_at == 82 + 100, "a lone hit waits 100 cycles across bunch resets (picked at %s)" % picked_at)


def test_end_to_end(rng):
    print("frames and receiver")
    blocks, records, triggers, headers = gen_vectors.lane_stream(rng, lane=2, cycles=2300)
    receiver = ulf_link.Receiver(2)
    for word in blocks:
        receiver.push(word)
    check(not receiver.errors, "receiver reports no error")
    check(len(receiver.frames) == len(headers), "every frame decoded")
    counts = [frame["header"]["frame_count"] for frame in receiver.frames]
    check(counts == list(range(len(counts))), "frame counts from 0")
    check(receiver.triggers[:64] == triggers, "trigger field of every block")
    streams = receiver.records_by_channel()
    check(all(in_order_subsequence(stream, [h for c, h in records if c == k]) for k, stream in enumerate(streams)),
          "per-channel record streams keep their order")

    late = ulf_link.Receiver(2, skip_markers=1)
    for word in blocks:
        late.push(word)
    check(not late.errors and late.frames, "receiver locked on the second marker decodes frames")
    check(late.frames[-1] == receiver.frames[-1], "late receiver agrees with the one locked at reset")

    bad = list(blocks)
    bad[700] ^= 1 << 40
    broken = ulf_link.Receiver(2)
    for word in bad:
        broken.push(word)
    check(broken.errors or broken.frames != receiver.frames, "a flipped lane bit is seen")


def test_vector_files(cases):
    print("vector files in %s" % cases)
    rng = random.Random(20251225)
    expected = {
        "scrambler.hex": gen_vectors.scrambler_vectors(rng),
        "permutation.hex": [ulf_link.row_of_position(j) for j in range(128)],
        "slots.hex": gen_vectors.slot_vectors(rng),
        "control.hex": gen_vectors.control_vectors(rng),
        "trigger.hex": gen_vectors.trigger_vectors(rng),
    }
    blocks, records, triggers, headers = gen_vectors.lane_stream(rng)
    expected["lane_blocks.hex"] = blocks
    expected["lane_records.hex"] = [c << 24 | h for c, h in records]
    expected["lane_triggers.hex"] = triggers
    expected["lane_headers.hex"] = headers
    for name, values in expected.items():
        path = os.path.join(cases, name)
        if not os.path.exists(path):
            check(False, "%s exists" % name)
            continue
        lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
        numbers = [int(line, 16) for line in lines]
        check(numbers == [len(values)] + values, "%s matches the model" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=gen_vectors.CASES, help="folder of generated vectors to check")
    arguments = parser.parse_args()
    rng = random.Random(7)
    test_scrambler(rng)
    test_slots(rng)
    test_permutation()
    test_trigger()
    test_readout_cases()
    test_end_to_end(rng)
    test_vector_files(arguments.cases)
    if failures:
        print("SELFTEST FAIL (%d)" % len(failures))
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
