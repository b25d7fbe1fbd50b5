import zlib

LANES = 4
MARKER = 0x1ACFFC1D
FRAME_WORDS = 240
LANE_FRAME = FRAME_WORDS + 1
BLOCK_WORDS = 15
BLOCKS = 16
MESSAGE_WORDS = 224
BEAT_WORDS = 223
NSYM = 240
NPAR = 16
MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1


# galois field 0x11d

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _i in range(255):
    EXP[_i] = _value
    LOG[_value] = _i
    _value <<= 1
    if _value & 0x100:
        _value ^= 0x11D
for _i in range(255, 512):
    EXP[_i] = EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    return EXP[255 - LOG[a]]


def gf_pow(a, n):
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % 255]


def poly_eval(poly, x):
    # poly[0] is the highest-degree coefficient
    result = 0
    for coefficient in poly:
        result = gf_mul(result, x) ^ coefficient
    return result


def generator_poly():
    g = [1]
    for i in range(NPAR):
        root = EXP[i]
        product = g + [0]
        for k in range(len(g)):
            product[k + 1] ^= gf_mul(g[k], root)
        g = product
    return g


GENERATOR = generator_poly()


# reed-solomon encoder

def rs_encode(message):
    assert len(message) == NSYM - NPAR
    remainder = [0] * NPAR
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for k in range(NPAR):
                remainder[k] ^= gf_mul(feedback, GENERATOR[k + 1])
    return list(message) + remainder


def syndromes(block):
    return [poly_eval(block, EXP[j]) for j in range(NPAR)]


# reed-solomon decoder: berlekamp-massey, chien, forney

def berlekamp_massey(synd):
    # polynomials with index = power of x
    locator = [1] + [0] * NPAR
    previous = [1] + [0] * NPAR
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(NPAR):
        discrepancy = synd[n]
        for i in range(1, length + 1):
            discrepancy ^= gf_mul(locator[i], synd[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_mul(discrepancy, gf_inv(previous_discrepancy))
        update = locator[:]
        for i in range(NPAR + 1 - shift):
            locator[i + shift] ^= gf_mul(scale, previous[i])
        if 2 * length <= n:
            length = n + 1 - length
            previous = update
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
    return locator, length


def rs_decode(block):
    """return (corrected block, corrected symbol count, fail flag)"""
    synd = syndromes(block)
    if not any(synd):
        return list(block), 0, False
    locator, length = berlekamp_massey(synd)
    degree = max(i for i in range(NPAR + 1) if locator[i])
    if degree != length or degree > NPAR // 2:
        return list(block), 0, True

    # evaluator omega = s(x) * lambda(x) mod x^16
    omega = [0] * NPAR
    for i in range(NPAR):
        for k in range(i + 1):
            omega[i] ^= gf_mul(synd[k], locator[i - k])

    def eval_low(poly, x):
        result = 0
        for coefficient in reversed(poly):
            result = gf_mul(result, x) ^ coefficient
        return result

    corrected = list(block)
    count = 0
    for position in range(NSYM):
        x = EXP[(NSYM - 1 - position) % 255]
        x_inv = gf_inv(x)
        if eval_low(locator, x_inv):
            continue
        derivative = 0
        for i in range(1, NPAR + 1, 2):
            derivative ^= gf_mul(locator[i], gf_pow(x_inv, i - 1))
        if derivative == 0:
            return list(block), 0, True
        value = gf_mul(x, gf_mul(eval_low(omega, x_inv), gf_inv(derivative)))
        corrected[position] ^= value
        count += 1
    if count != degree:
        return list(block), 0, True
    return corrected, count, False


# words and bytes

def word_bytes(word):
    return [(word >> (8 * j)) & 0xFF for j in range(16)]


def bytes_word(values):
    word = 0
    for j, value in enumerate(values):
        word |= value << (8 * j)
    return word


def block_bytes(words):
    out = []
    for word in words:
        out += word_bytes(word)
    return out


def block_words(values):
    return [bytes_word(values[16 * w:16 * w + 16]) for w in range(len(values) // 16)]


def crc32_words(words):
    data = bytearray()
    for word in words:
        data += bytes(word_bytes(word))
    return zlib.crc32(bytes(data)) & MASK32


# scrambler

def keystream(lane, bits=32 * FRAME_WORDS):
    seed = 0x7FFFF0 + lane
    c = [(seed >> i) & 1 for i in range(23)]
    for i in range(23, bits):
        c.append(c[i - 23] ^ c[i - 18])
    return c


KEY_WORDS = []
for _lane in range(LANES):
    _bits = keystream(_lane)
    KEY_WORDS.append([sum(_bits[32 * k + j] << j for j in range(32)) for k in range(FRAME_WORDS)])


# transmitted frame content, shared with the testbench

def mix32(value):
    value &= MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK32
    value ^= value >> 15
    return value


def beat_valid(frame, word, sparse):
    if word == 0 or not sparse:
        return True
    return (word * 7 + frame) % 13 != 5


def pixel_word(frame, word, sparse):
    """128-bit message word of frame word 0..222"""
    seed = (frame * 2654435761 + word * 40503 + 12345) & MASK32
    low = mix32(seed)
    high = mix32(seed ^ 0xA5A5A5A5)
    pixels = (frame & MASK32) | ((word & 0xFF) << 32) | ((low | (high << 32)) & ((1 << 56) - 1)) << 40
    valid = beat_valid(frame, word, sparse)
    sof = valid and word == 0 and frame % 3 == 0
    if frame % 5 == 2:
        line = valid
    else:
        line = valid and word % 7 == 0
    tag = int(valid) | (int(sof) << 1) | (int(line) << 2) | ((frame & 0xFF) << 8)
    return pixels | (tag << 96)


def message_words(frame, sparse=False, crc_flip=0):
    words = [pixel_word(frame, w, sparse) for w in range(BEAT_WORDS)]
    words.append((crc32_words(words) ^ crc_flip) & MASK32)
    return words


def encode_frame(words):
    """224 message words -> 240 frame words"""
    out = []
    for b in range(BLOCKS):
        message = block_bytes(words[14 * b:14 * b + 14])
        out += block_words(rs_encode(message))
    return out


def apply_errors(frame_words, errors):
    """errors: list of (block, byte index 0..239, xor value)"""
    out = list(frame_words)
    for block, index, value in errors:
        w = block * BLOCK_WORDS + index // 16
        out[w] ^= value << (8 * (index % 16))
    return out


def lane_frame(frame_words, lane):
    words = [MARKER]
    for k, word in enumerate(frame_words):
        words.append(((word >> (32 * lane)) & MASK32) ^ KEY_WORDS[lane][k])
    return words


def expected_record(words_after_correction, corrected, uncorrectable):
    beats = words_after_correction[:BEAT_WORDS]
    crc_fail = crc32_words(beats) != (words_after_correction[BEAT_WORDS] & MASK32)
    valid = sum((w >> 96) & 1 for w in beats)
    lines = sum(1 for w in beats if (w >> 96) & 1 and (w >> 98) & 1)
    seq = (beats[0] >> 104) & 0xFF
    return (int(crc_fail) << 31) | (int(uncorrectable) << 30) | ((corrected & 0xFF) << 22) \
        | ((valid & 0xFF) << 14) | (min(lines, 63) << 8) | seq


# receiver

def align_lane(raw_words):
    """lane aligner over raw phy words: (aligned word, marker slot, locked, bit offset) of every cycle"""
    state = "search"
    offset = 0
    count = 0
    misses = 0
    previous = 0
    out = []
    for raw in raw_words:
        window = previous | (raw << 32)
        previous = raw
        aligned = lambda o: (window >> o) & MASK32
        marker = False
        if state == "search":
            for o in range(32):
                if aligned(o) == MARKER:
                    state, offset, count = "verify", o, 0
                    break
        elif state == "verify":
            count += 1
            if count == LANE_FRAME:
                if aligned(offset) == MARKER:
                    state, count, misses, marker = "locked", 0, 0, True
                else:
                    state = "search"
        else:
            count += 1
            if count == LANE_FRAME:
                count = 0
                marker = True
                if aligned(offset) == MARKER:
                    misses = 0
                else:
                    misses += 1
                    if misses == 4:
                        state = "search"
                        marker = False
        out.append((aligned(offset), marker, state == "locked", offset))
    return out


def lane_word(raw, lane, cycle, offset, k):
    """descrambled data word k after the marker seen at this cycle"""
    index = cycle + 1 + k
    window = raw[index - 1] | (raw[index] << 32)
    return ((window >> offset) & MASK32) ^ KEY_WORDS[lane][k]


def deskew(lane_streams, window=120):
    """common frames of the four aligned lanes, whose markers arrive within 'window' words of each other"""
    starts = []
    offsets = []
    for raw in lane_streams:
        aligned = align_lane(raw)
        starts.append([i for i, (word, marker, locked, offset) in enumerate(aligned) if marker])
        offsets.append({i: aligned[i][3] for i in starts[-1]})
    frames = []
    for first in starts[0]:
        group = [first]
        for lane in range(1, LANES):
            near = [c for c in starts[lane] if abs(c - first) <= window]
            if not near:
                break
            group.append(near[0])
        if len(group) != LANES:
            continue
        if any(group[lane] + FRAME_WORDS >= len(lane_streams[lane]) for lane in range(LANES)):
            break
        words = []
        for k in range(FRAME_WORDS):
            word = 0
            for lane in range(LANES):
                offset = offsets[lane][group[lane]]
                word |= lane_word(lane_streams[lane], lane, group[lane], offset, k) << (32 * lane)
            words.append(word)
        frames.append(words)
    return frames


def receive_link(lane_streams):
    """decoded frames of a link: list of (records, beats) after deskew, rs decoding and the crc check"""
    window = FailureWindow()
    out = []
    for words in deskew(lane_streams):
        decoded, corrected, failed, results = decode_frame(words)
        record = expected_record(decoded, corrected, failed)
        window.add(record >> 31)
        out.append((record, beats_of(decoded), window.count))
    return out


def decode_frame(frame_words):
    """240 frame words -> (224 corrected message words, corrected count, uncorrectable flag, block results)"""
    out = []
    total = 0
    failed = False
    results = []
    for b in range(BLOCKS):
        block = block_bytes(frame_words[BLOCK_WORDS * b:BLOCK_WORDS * (b + 1)])
        corrected, count, fail = rs_decode(block)
        results.append((count, fail))
        if not fail:
            total += count
        failed |= fail
        out += block_words(corrected)[:14]
    return out, total, failed, results


def beats_of(words):
    """(data96, sof) of every valid beat of a decoded frame"""
    beats = []
    for w in words[:BEAT_WORDS]:
        if (w >> 96) & 1:
            beats.append((w & ((1 << 96) - 1), (w >> 97) & 1))
    return beats


class FailureWindow:
    def __init__(self):
        self.fails = [None] * 512
        self.pointer = 0
        self.restart()

    def restart(self):
        self.count = 0
        self.fill = 0

    def add(self, crc_fail):
        old = self.fails[self.pointer]
        self.count += int(crc_fail)
        if self.fill == 512:
            self.count -= int(old)
        else:
            self.fill += 1
        self.fails[self.pointer] = crc_fail
        self.pointer = (self.pointer + 1) % 512
        return self.count


# pixel fifo allowance

def fifo_write_slots(valid=None):
    """beats written into the fifo in the 241 link cycles of a frame, marker slot first"""
    slots = [False]
    for k in range(FRAME_WORDS):
        block, word = divmod(k, BLOCK_WORDS)
        frame_word = 14 * block + word
        beat = word < BLOCK_WORDS - 1 and frame_word < BEAT_WORDS
        slots.append(beat and (valid is None or bool(valid(frame_word))))
    return slots


def fifo_baseline(depth, link_ns, pixel_ns, edges, slots, phase=0.37):
    """fifo state before every pclk edge with pix_ready high: pointers w, r, their two-stage
    copies (rs0, rs1 on clk_link, ws0, ws1 on pclk), output valid, link edges taken"""
    w = r = rs0 = rs1 = ws0 = ws1 = 0
    out_valid = False
    link = 0
    states = []
    for edge in range(edges):
        pixel_time = phase + edge * pixel_ns
        while link * link_ns < pixel_time:
            full = w - rs1 >= depth
            rs1, rs0 = rs0, r
            if slots[link % LANE_FRAME] and not full:
                w += 1
            link += 1
        states.append((w, r, rs0, rs1, ws0, ws1, out_valid, link))
        empty = r == ws1
        ws1, ws0 = ws0, w
        if not empty:
            out_valid = True
            r += 1
        else:
            out_valid = False
    return states


def fifo_stall_drops(stall, depth=8, link_ns=12.698, pixel_ns=13.333, step_ns=0.05, valid=None,
                     phase=0.37, warm=400):
    """beats dropped by one pix_ready stall of 'stall' pclk cycles, and the pclk cycles after it
    until the fifo is back in the state it would have had without it, for stalls starting at
    every pclk edge of a run that passes every frame position at phase steps of about step_ns"""
    import numpy as np

    written = fifo_write_slots(valid)
    slots = np.array(written)
    starts = int(LANE_FRAME * link_ns / step_ns) + 1
    tail = 4000
    states = fifo_baseline(depth, link_ns, pixel_ns, warm + starts + stall + tail, written, phase)
    table = np.array([s[:6] + (int(s[6]), s[7]) for s in states], dtype=np.int64)
    relative = np.stack([table[:, 0] - table[:, 1], table[:, 0] - table[:, 2], table[:, 0] - table[:, 3],
                         table[:, 4] - table[:, 1], table[:, 5] - table[:, 1], table[:, 6]], axis=1)

    first = np.arange(warm, warm + starts)
    lane = np.arange(starts)
    w, r, rs0, rs1, ws0, ws1, out_valid, link = [table[first, k].copy() for k in range(8)]
    out_valid = out_valid.astype(bool)
    edge = first.copy()
    drops = np.zeros(starts, dtype=np.int64)
    lane_drops = np.zeros(starts, dtype=np.int64)
    recovery = np.full(starts, -1, dtype=np.int64)
    while lane.size:
        for _ in range(32):
            is_link = link * link_ns < phase + edge * pixel_ns
            is_pixel = ~is_link

            # write side
            full = w - rs1 >= depth
            beat = is_link & slots[link % LANE_FRAME]
            drops += beat & full
            w = w + (beat & ~full)
            rs1 = np.where(is_link, rs0, rs1)
            rs0 = np.where(is_link, r, rs0)
            link = link + is_link

            # read side
            ready = (edge < first) | (edge >= first + stall)
            empty = r == ws1
            ws1 = np.where(is_pixel, ws0, ws1)
            ws0 = np.where(is_pixel, w, ws0)
            pop = is_pixel & ~empty & (~out_valid | ready)
            out_valid = np.where(pop, True, np.where(is_pixel & ready, False, out_valid))
            r = r + pop
            edge = edge + is_pixel

        # a lane whose state matches the run without a stall stays matched
        if edge.max() >= len(states) - 1:
            raise RuntimeError("fifo did not recover within %d pclk cycles" % tail)
        own = np.stack([w - r, w - rs0, w - rs1, ws0 - r, ws1 - r, out_valid.astype(np.int64)], axis=1)
        due = link * link_ns >= phase + edge * pixel_ns
        done = due & (edge >= first + stall) & (own == relative[edge]).all(axis=1) & (link == table[edge, 7])
        recovery[lane[done]] = edge[done] - first[done] - stall
        lane_drops[lane[done]] = drops[done]
        keep = ~done
        lane, first, edge, link, drops = lane[keep], first[keep], edge[keep], link[keep], drops[keep]
        w, r, rs0, rs1, ws0, ws1, out_valid = w[keep], r[keep], rs0[keep], rs1[keep], ws0[keep], ws1[keep], out_valid[keep]
    return lane_drops, recovery


def fifo_allowance(depth=8, link_ns=12.698, pixel_ns=13.333, step_ns=0.05, valid=None):
    """longest single stall that never drops, shortest that always drops, and the worst recovery
    in ns after a stall of the allowance, over every frame position and clock phase"""
    results = {}
    stall = 0
    always = None
    while always is None:
        stall += 1
        drops, recovery = fifo_stall_drops(stall, depth, link_ns, pixel_ns, step_ns, valid)
        results[stall] = (int(drops.min()), int(drops.max()), int(recovery.max()) * pixel_ns)
        if drops.min() > 0:
            always = stall
    allowance = min(s for s, (low, high, time) in results.items() if high > 0) - 1
    return allowance, always, results[allowance][2] if allowance else 0.0, results
