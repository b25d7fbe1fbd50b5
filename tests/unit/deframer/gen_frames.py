import random
import sys
import zlib

FRAMES = 24
BEAT_WORDS = 223


def word_bytes(word):
    return bytes((word >> (8 * j)) & 0xFF for j in range(16))


def frame_words(rng, sequence):
    words = []
    for index in range(BEAT_WORDS):
        pixels = rng.getrandbits(96)
        valid = index == 0 or rng.random() < 0.85
        sof = valid and index == 0 and sequence % 2 == 0
        line = valid and rng.random() < 0.3
        tag = int(valid) | (int(sof) << 1) | (int(line) << 2) | ((sequence & 0xFF) << 8)
        words.append(pixels | (tag << 96))
    crc = zlib.crc32(b"".join(word_bytes(w) for w in words)) & 0xFFFFFFFF
    words.append(crc)
    return words


def main():
    out = sys.argv[1]
    rng = random.Random(7)
    with open(out + "/frames.hex", "w") as data, open(out + "/stats.hex", "w") as stats:
        for frame in range(FRAMES):
            sequence = (frame * 37 + 5) & 0xFF
            words = frame_words(rng, sequence)
            for word in words:
                data.write("%032x\n" % word)
            beats = sum((w >> 96) & 1 for w in words[:BEAT_WORDS])
            lines = min(63, sum(1 for w in words[:BEAT_WORDS] if (w >> 96) & 1 and (w >> 98) & 1))
            stats.write("%08x\n" % ((beats << 16) | (lines << 8) | sequence))


main()
