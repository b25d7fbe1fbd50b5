import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import milbank_rx as m


def check_field():
    assert m.EXP[8] == 0x1D
    for a in range(1, 256):
        assert m.gf_mul(a, m.gf_inv(a)) == 1
    assert len(m.GENERATOR) == 17 and m.GENERATOR[0] == 1


def check_codec(rng):
    for trial in range(60):
        message = [rng.randrange(256) for _ in range(224)]
        block = m.rs_encode(message)
        assert not any(m.syndromes(block))
        count = trial % 9
        positions = rng.sample(range(240), count)
        received = list(block)
        for p in positions:
            received[p] ^= rng.randrange(1, 256)
        corrected, found, fail = m.rs_decode(received)
        assert not fail and found == count and corrected == block, (trial, count)

    # eight errors in one 128-bit word, and in the parity word
    message = [rng.randrange(256) for _ in range(224)]
    block = m.rs_encode(message)
    for first in (0, 8, 224, 232):
        received = list(block)
        for p in range(first, first + 8):
            received[p] ^= 0x5A
        corrected, found, fail = m.rs_decode(received)
        assert not fail and found == 8 and corrected == block

    # nine or more errors are reported or at least never silently accepted as the original
    detected = 0
    for trial in range(40):
        received = list(block)
        for p in rng.sample(range(240), 9 + trial % 8):
            received[p] ^= rng.randrange(1, 256)
        corrected, found, fail = m.rs_decode(received)
        detected += fail
        assert corrected != block
    assert detected >= 38


def check_crc():
    words = m.message_words(7)
    assert len(words) == 224
    assert m.crc32_words(words[:223]) == words[223]
    assert m.crc32_words([0x31] + [0] * 0) == __import__("zlib").crc32(bytes([0x31] + [0] * 15))


def check_scrambler():
    bits = m.keystream(2, 64)
    assert bits[:23] == [((0x7FFFF2) >> i) & 1 for i in range(23)]
    assert bits[30] == bits[7] ^ bits[12]


def lane_streams(frames, skews, offsets, errors, missed=()):
    streams = []
    for lane in range(m.LANES):
        words = [0x0BADF00D ^ (lane * 0x1111)] * skews[lane]
        for f in frames:
            encoded = m.apply_errors(m.encode_frame(m.message_words(f, sparse=True)), errors.get(f, []))
            words += m.lane_frame(encoded, lane)
            if (lane, f) in missed:
                words[-m.LANE_FRAME] ^= 0x10000
        words += [m.MARKER, 0, 0]
        bits = []
        for w in words:
            bits += [(w >> j) & 1 for j in range(32)]
        bits = [0] * offsets[lane] + bits
        raw = [sum(bits[32 * k + j] << j for j in range(32)) for k in range(len(bits) // 32)]
        streams.append(raw)
    return streams


def check_round_trip():
    frames = list(range(40, 45))
    errors = {41: [(0, i, 0x80 + i) for i in range(8)] + [(15, 239 - i, 3) for i in range(8)],
              42: [(3, 230, 1)] + [(5, i * 20, 7) for i in range(10)],
              43: [(0, 0, 1)]}
    streams = lane_streams(frames, [3, 0, 77, 12], [0, 5, 31, 17], errors)
    received = m.receive_link(streams)
    assert len(received) >= 4
    for index, (record, beats, count) in enumerate(received):
        frame = frames[len(frames) - len(received) + index]
        assert record & 0xFF == frame & 0xFF
        if frame == 41:
            assert (record >> 22) & 0xFF == 16 and record >> 30 == 0
        elif frame == 42:
            assert record >> 30 == 3
        elif frame == 43:
            assert (record >> 22) & 0xFF == 1 and record >> 30 == 0
        else:
            assert record >> 22 == 0
        if frame != 42:
            expected = m.beats_of(m.message_words(frame, sparse=True))
            assert beats == expected
        assert len(beats) == (record >> 14) & 0xFF
    assert received[-1][2] == 1


def check_missed_markers():
    frames = list(range(60, 68))
    three = {(1, f) for f in (62, 63, 64)}
    received = m.receive_link(lane_streams(frames, [0, 9, 4, 30], [7, 0, 12, 3], {}, three))
    assert [r & 0xFF for r, beats, count in received] == frames[1:]
    four = {(2, f) for f in (62, 63, 64, 65)}
    received = m.receive_link(lane_streams(frames, [0, 9, 4, 30], [7, 0, 12, 3], {}, four))
    assert [r & 0xFF for r, beats, count in received] == [61, 62, 63, 64, 67]


def check_window():
    window = m.FailureWindow()
    for i in range(600):
        window.add(i in (3, 700))
    assert window.count == 0 and window.fill == 512
    window.restart()
    for i in range(700):
        window.add(False)
    assert window.count == 0


def check_fifo():
    allowance, always, recovery, results = m.fifo_allowance(depth=8)
    assert 0 < allowance < always and recovery > 0
    lows = [results[s][0] for s in sorted(results)]
    highs = [results[s][1] for s in sorted(results)]
    assert lows == sorted(lows) and highs == sorted(highs)


if __name__ == "__main__":
    rng = random.Random(1)
    check_field()
    check_codec(rng)
    check_crc()
    check_scrambler()
    check_round_trip()
    check_missed_markers()
    check_window()
    check_fifo()
    print("model self test passed")
