import argparse
import sys
from dataclasses import dataclass, replace

import numpy as np

LANES = 4
WORD_UI = 32
CODES_PER_UI = 128
FREQ_UNIT = 0.5e-6
PHASE_BITS = 17
PHASE_MASK = (1 << PHASE_BITS) - 1
LOCK_WORDS = 241
LOCK_ERROR = 0.3
VOTE_RATE = 0.9
BOTH_RATE = 0.02
NOISE = 0.04
SPREAD = 0.005
SPREAD_RATE = 31.5e3
RATES = {"full": 78.75e6, "low": 50.625e6}
LOCK_TIMER = 41e-6


@dataclass(frozen=True)
class Loop:
    gains: int = 0xBACC
    steer_min: int = -65536
    steer_max: int = 786431
    data_min: int = -65536
    data_max: int = 786431
    search: bool = False
    search_eighths: int = 2
    search_any: bool = False
    search_sticky: bool = False
    search_rearm: bool = False
    search_grace: int = 0
    search_up: bool = False
    search_table: tuple = ()
    search_turning: int = 0


CURRENT = Loop()
MENDED = Loop(gains=0xBACB, data_min=-65536, data_max=65535, search=True, search_rearm=True,
              search_grace=1536, search_table=(3, 5, 1), search_turning=11)
LOOPS = {"current": CURRENT, "mended": MENDED}


def field(gains, low):
    return (gains >> low) & 0xF


def triangle(x):
    frac = x - np.floor(x)
    return np.where(frac < 0.5, 2.0 * frac, 2.0 - 2.0 * frac)


def wrap(x):
    return x - np.floor(x + 0.5)


def run(loop, rate, delay, words, offset=None, spread_start=None, seed=1, data_phase=None,
        windup=None, start_locked=False, start_integral=None, search_start=True, trace=False):
    """one batch of links, every array has one row per link

    offset: steady transmitter offset per link (fraction, positive is slow)
    spread_start: spread triangle phase per link at release, replaces offset
    windup: (lane, first word, words) of forced early votes
    search_start: lane 0 searches from the start (rst_link_n); False for a retrain or switch, which
    keeps the frequency, with search_rearm
    returns a dict of per-link results"""
    rng = np.random.default_rng(seed)
    rate = np.asarray(rate, dtype=float)
    batch = rate.shape[0]
    delay = np.broadcast_to(np.asarray(delay, dtype=np.int64), (batch,))
    depth = int(delay.max()) + 2
    lanes = np.arange(LANES)

    kp_acq = field(loop.gains, 0)
    ki_acq = field(loop.gains, 4)
    kp_trk = field(loop.gains, 8)
    ki_trk = field(loop.gains, 12)
    low = np.where(lanes == 0, loop.steer_min, loop.data_min)[None, :]
    high = np.where(lanes == 0, loop.steer_max, loop.data_max)[None, :]

    # loop state
    phase = np.zeros((batch, LANES), dtype=np.int64)
    integral = np.zeros((batch, LANES), dtype=np.int64)
    if start_integral is not None:
        integral[:] = np.asarray(start_integral, dtype=np.int64).reshape(batch, -1)
    vote_q = np.zeros((batch, LANES), dtype=np.int64)
    found = np.zeros(batch, dtype=bool)
    armed = np.full(batch, search_start)
    seen = np.zeros(batch, dtype=bool)
    unlocked = np.zeros(batch, dtype=np.int64)
    opposed_q = np.zeros(batch, dtype=bool)
    sweep_down = np.full(batch, not loop.search_up)

    # phy state
    code_line = np.zeros((depth, batch, LANES), dtype=np.int64)
    freq_line = np.zeros((depth, batch), dtype=np.int64)
    code_line[:] = phase >> 10
    freq_line[:] = integral[:, 0] >> 6
    clock = np.zeros(batch)
    if data_phase is None:
        data = np.tile(0.5 + 0.13 * lanes, (batch, 1))
    else:
        data = np.asarray(data_phase, dtype=float).copy()
    if spread_start is not None:
        spread_phase = np.asarray(spread_start, dtype=float).copy()
    else:
        steady = np.broadcast_to(np.asarray(offset, dtype=float), (batch,))

    # aligner stand-in
    good = np.zeros((batch, LANES), dtype=np.int64)
    locked = np.full((batch, LANES), start_locked)
    slot = np.zeros((batch, LANES), dtype=np.int64)
    misses = np.zeros((batch, LANES), dtype=np.int64)
    lock_word = np.full((batch, LANES), -1, dtype=np.int64)
    losses = np.zeros((batch, LANES), dtype=np.int64)
    last_bad = np.full((batch, LANES), -1, dtype=np.int64)
    worst_after = np.zeros((batch, LANES))
    peak = np.zeros((batch, LANES), dtype=np.int64)
    traces = {"error": [], "freq": [], "tx": [], "locked": [], "integral": [], "searching": [], "vote": [],
              "code": [], "word": [], "loop_locked": []}
    rows = np.arange(batch)

    for word in range(words):
        # phy samples with the code that left the block delay + 1 words ago
        # The vote of this word reaches the block's port register at the next word, so a vote
        # meets its own effect delay + 3 words later, as in the unit bench.
        code = code_line[(word - delay - 1) % depth, rows]
        freq = freq_line[(word - delay) % depth, rows]
        error = wrap(clock[:, None] + code / CODES_PER_UI - data)
        if spread_start is not None:
            tx = SPREAD * triangle(spread_phase)
            spread_phase += SPREAD_RATE / rate
        else:
            tx = steady

        # votes
        noisy = error + NOISE * rng.standard_normal((batch, LANES))
        voting = rng.random((batch, LANES)) < VOTE_RATE
        both = rng.random((batch, LANES)) < BOTH_RATE
        vote = np.where(noisy < 0.0, 1, -1)
        vote = np.where(voting & ~both, vote, 0)
        if windup is not None:
            lane, first, length = windup
            if first <= word < first + length:
                vote[:, lane] = 1

        # aligner: lock after a run of good words, loss after four bad marker slots
        inside = np.abs(error) < LOCK_ERROR
        last_bad = np.where(inside, last_bad, word)
        good = np.where(inside, good + 1, 0)
        gaining = ~locked & (good >= LOCK_WORDS)
        slot = np.where(locked, slot + 1, 0)
        marker = locked & (slot % LOCK_WORDS == 0)
        misses = np.where(marker, np.where(inside, 0, misses + 1), misses)
        losing = locked & (misses >= 4)
        settled = locked & (lock_word >= 0) & (word >= lock_word + 2 * LOCK_WORDS)
        worst_after = np.where(settled, np.maximum(worst_after, np.abs(error)), worst_after)

        # loop registers
        loop_locked = locked.copy()
        ki = np.where(locked, ki_trk, ki_acq)
        kp = np.where(locked, kp_trk, kp_acq)
        step = vote_q << kp
        base = np.where(lanes[None, :] == 0, phase, phase + (integral >> 6))
        phase = (base + step) & PHASE_MASK
        delta = vote_q << ki
        found = found | locked[:, 0]
        if loop.search_rearm:
            # from the start until lane 0 locks, and from a loss of its lock until it locks again
            # or from search_grace running words without lock
            late = (unlocked >= loop.search_grace) if loop.search_grace else np.zeros(batch, dtype=bool)
            armed = (armed | seen | late) & ~locked[:, 0]
            seen = locked[:, 0].copy()
            unlocked = np.where(locked[:, 0], 0, np.minimum(unlocked + 1, max(loop.search_grace, 1)))
            searching = armed & loop.search
        elif loop.search_sticky:
            searching = ~found & loop.search
        else:
            searching = ~(locked.any(axis=1) if loop.search_any else locked[:, 0]) & loop.search
        if loop.search and loop.search_table:
            # eighths of a vote's step: back for a vote against the sweep, on for one along it (more
            # after a vote against it) or for no vote
            against, along, idle = loop.search_table
            toward = np.where(sweep_down, -vote_q[:, 0], vote_q[:, 0])
            turning = loop.search_turning or along
            eighths = np.where(toward > 0, np.where(opposed_q, turning, along), np.where(toward < 0, -against, idle))
            eighths = np.where(sweep_down, -eighths, eighths)
            delta[:, 0] = np.where(searching, (eighths << ki[:, 0]) >> 3, delta[:, 0])
            opposed_q = toward < 0
        elif loop.search:
            sweep = ((np.int64(1) << ki[:, 0]) * loop.search_eighths) >> 3
            delta[:, 0] += np.where(searching, np.where(sweep_down, -sweep, sweep), 0)
        wide = integral + delta
        above = wide > high
        below = wide < low
        integral = np.where(above, high, np.where(below, low, wide))
        if loop.search:
            sweep_down = np.where(above[:, 0], True, np.where(below[:, 0], False, sweep_down))
        vote_q = vote
        peak = np.maximum(peak, np.abs(integral))

        # aligner outputs for the next word
        lock_word = np.where(gaining & (lock_word < 0), word + 1, lock_word)
        losses += losing
        locked = (locked | gaining) & ~losing
        good = np.where(losing, 0, good)
        misses = np.where(losing | gaining, 0, misses)

        # phy clocks
        clock += WORD_UI * FREQ_UNIT * freq
        data += WORD_UI * tx[:, None]
        code_line[(word + 1) % depth] = phase >> 10
        freq_line[(word + 1) % depth] = integral[:, 0] >> 6
        if trace:
            traces["error"].append(error)
            traces["freq"].append(freq)
            traces["tx"].append(np.broadcast_to(tx, (batch,)).copy())
            traces["locked"].append(locked.copy())
            traces["integral"].append(integral.copy())
            traces["searching"].append(searching.copy())
            traces["vote"].append(vote.copy())
            traces["code"].append(phase >> 10)
            traces["word"].append(integral >> 6)
            traces["loop_locked"].append(loop_locked)

    all_locked = np.where((lock_word >= 0).all(axis=1), lock_word.max(axis=1), -1)
    return {"lock_word": lock_word, "all_locked": all_locked, "losses": losses, "last_bad": last_bad,
            "worst_after": worst_after, "locked": locked, "integral": integral, "freq": integral[:, 0] >> 6, "peak": peak,
            "trace": {key: np.array(value) for key, value in traces.items()} if trace else None}


def lock_time(result, rate, words):
    """word and microseconds from release until every lane is good for good"""
    last = result["last_bad"].max(axis=1)
    done = (result["lock_word"] >= 0).all(axis=1) & (result["losses"].sum(axis=1) == 0)
    settle = np.where(done, np.maximum(result["all_locked"], last + 1), -1)
    ok = done & (last < words - 2 * LOCK_WORDS)
    settle = np.where(ok, settle, -1)
    return settle, np.where(ok, settle / np.asarray(rate) * 1e6, np.nan)


def steady_table(loop, offsets, delays, rates, words, seeds):
    print("steady offsets: lock of all four lanes in words (us), worst of %d seeds, '-' is no lock within %d words"
          % (seeds, words))
    print("%-5s %-3s" % ("rate", "N") + "".join("%16s" % ("%g ppm" % (o * 1e6)) for o in offsets))
    misses = 0
    for name in rates:
        for n in delays:
            cells = []
            grid = np.repeat(np.array(offsets), seeds)
            result = run(loop, np.full(grid.size, RATES[name]), n + 0, words, offset=grid, seed=100 + n)
            settle, micro = lock_time(result, RATES[name], words)
            for k in range(len(offsets)):
                part = settle[k * seeds:(k + 1) * seeds]
                if (part < 0).any():
                    cells.append("%16s" % "-")
                    misses += 1
                else:
                    worst = part.max()
                    cells.append("%16s" % ("%d (%.1f)" % (worst, worst / RATES[name] * 1e6)))
                    if worst / RATES[name] > LOCK_TIMER:
                        misses += 1
            print("%-5s %-3d" % (name, n) + "".join(cells))
    return misses


def spread_table(loop, count, words, seed):
    rng = np.random.default_rng(seed)
    start = rng.random(count)
    delay = rng.integers(0, 5, count)
    which = rng.integers(0, 2, count)
    rate = np.where(which == 0, RATES["full"], RATES["low"])
    result = run(loop, rate, delay, words, spread_start=start, seed=seed)
    settle, micro = lock_time(result, rate, words)
    print("spread 0 to 5000 ppm at 31.5 kHz, %d releases at random points, N random 0 to 4" % count)
    print("%-5s %-3s %8s %8s %8s %14s %14s %8s" % ("rate", "N", "runs", "missed", "> 30 us", "worst words",
                                                    "worst us", "median us"))
    misses = 0
    for k, name in enumerate(("full", "low")):
        for n in range(5):
            pick = (which == k) & (delay == n)
            if not pick.any():
                continue
            failed = int((settle[pick] < 0).sum() + (micro[pick] > LOCK_TIMER * 1e6).sum())
            late = int((settle[pick] < 0).sum() + (micro[pick] > 30.0).sum())
            misses += failed
            good = settle[pick][settle[pick] >= 0]
            worst = good.max() if good.size else -1
            print("%-5s %-3d %8d %8d %8d %14d %14.1f %8.1f" % (name, n, pick.sum(), failed, late, worst,
                                                            worst / RATES[name] * 1e6,
                                                            np.nanmedian(micro[pick])))
    return misses


def windup_table(loop, words, seeds):
    print("data lane wound up by 300 early votes, transmitter 1000 ppm slow, link locked at the start")
    print("%-5s %-3s %-5s %14s %14s %10s" % ("rate", "N", "lane", "peak integral", "good again", "losses"))
    misses = 0
    for name in RATES:
        for n in (0, 4):
            for lane in (1, 2, 3):
                batch = seeds
                start = np.zeros((batch, LANES), dtype=np.int64)
                start[:, 0] = 1000e-6 / FREQ_UNIT * 64
                data = np.zeros((batch, LANES))
                first = 600
                result = run(loop, np.full(batch, RATES[name]), n, first + 300 + words,
                             offset=np.full(batch, 1000e-6), seed=7 + lane, data_phase=data, start_locked=True,
                             start_integral=start, windup=(lane, first, 300))
                peak = int(result["peak"][:, lane].max())
                last = result["last_bad"][:, lane]
                back = last + 1 - (first + 300)
                failed = last >= first + 300 + words - 2 * LOCK_WORDS
                misses += int(failed.sum())
                text = "-" if failed.any() else "%d (%.1f us)" % (back.max(), back.max() / RATES[name] * 1e6)
                print("%-5s %-3d %-5d %14d %14s %10d" % (name, n, lane, peak, text,
                                                         result["losses"][:, lane].sum()))
    return misses


def figures(loop, delays, seeds):
    print("unit bench figures, worst of %d seeds" % seeds)
    for n in delays:
        full = RATES["full"]
        low = RATES["low"]
        cases = [("lock from 0.5 UI of phase error", full, dict(offset=np.zeros(seeds)), 3000),
                 ("lock from a steady offset of 0.2%", full, dict(offset=np.full(seeds, 0.002)), 3000),
                 ("lock from power-up at the 0.5% end", full, dict(spread_start=np.full(seeds, 0.5)), 4000)]
        for what, rate, kind, words in cases:
            result = run(loop, np.full(seeds, rate), n, words, seed=11 + n, **kind)
            settle, micro = lock_time(result, rate, words)
            text = "no lock" if (settle < 0).any() else "%d words (%.1f us)" % (settle.max(), micro.max())
            print("N=%d D=%d  %-40s %s" % (n, n + 2, what, text))
        start = np.zeros((seeds, LANES), dtype=np.int64)
        start[:, 0] = 2000e-6 / FREQ_UNIT * 64
        for name in ("full", "low"):
            rate = RATES[name]
            result = run(loop, np.full(seeds, rate), n, 3000, offset=np.full(seeds, 2000e-6), seed=31 + n,
                         start_integral=start, search_start=False)
            settle, micro = lock_time(result, rate, 3000)
            phase_in = result["all_locked"].max() - LOCK_WORDS
            text = "no lock" if (settle < 0).any() else "%d words (%.1f us), phase in %d words (%.2f us)" % (
                settle.max(), micro.max(), phase_in, phase_in / rate * 1e6)
            print("N=%d D=%d  %-40s %s" % (n, n + 2, "retrain at %s rate: frequency kept, 0.5 UI" % name, text))
        for name in ("full", "low"):
            rate = RATES[name]
            period = int(round(rate / SPREAD_RATE))
            result = run(loop, np.full(seeds, rate), n, 4000 + 3 * period, seed=21 + n,
                         spread_start=np.zeros(seeds))
            tracked = result["lock_word"].max(axis=1)
            worst = result["worst_after"].max()
            text = "%.3f UI" % worst if (tracked >= 0).all() and tracked.max() < 4000 else "no lock"
            print("N=%d D=%d  %-40s %s" % (n, n + 2, "tracking error over the spread, %s rate, from two frames after lock" % name, text))


def characteristic(loop, delays, offsets, words, seeds):
    """mean vote-driven integral step a word at a fixed frequency error, integral frozen"""
    print("vote-driven change of lane 0's integral per word at a fixed error (acquisition gains), "
          "positive is the right way")
    print("%-3s" % "N" + "".join("%8d" % (o * 1e6) for o in offsets))
    for n in delays:
        cells = []
        for o in offsets:
            cells.append("%8.0f" % run_votes(loop, n, words, o, seeds))
        print("%-3d" % n + "".join(cells))


def run_votes(loop, delay, words, offset, seeds):
    rng = np.random.default_rng(5)
    kp = field(loop.gains, 0)
    ki = field(loop.gains, 4)
    depth = delay + 2
    phase = np.zeros(seeds, dtype=np.int64)
    vote_q = np.zeros(seeds, dtype=np.int64)
    line = np.zeros((depth, seeds), dtype=np.int64)
    data = rng.random(seeds)
    total = 0
    for word in range(words):
        code = line[(word - delay - 1) % depth]
        error = wrap(code / CODES_PER_UI - data)
        noisy = error + NOISE * rng.standard_normal(seeds)
        vote = np.where(noisy < 0.0, 1, -1)
        vote = np.where((rng.random(seeds) < VOTE_RATE) & (rng.random(seeds) >= BOTH_RATE), vote, 0)
        phase = (phase + (vote_q << kp)) & PHASE_MASK
        total += int(vote_q.sum())
        vote_q = vote
        line[(word + 1) % depth] = phase >> 10
        data += WORD_UI * offset
    return total / (words * seeds) * (1 << ki)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["steady", "spread", "windup", "figures", "characteristic", "all"])
    parser.add_argument("--loop", choices=sorted(LOOPS), default="mended")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--releases", type=int, default=600)
    parser.add_argument("--words", type=int, default=0)
    parser.add_argument("--gains", type=lambda text: int(text, 0))
    parser.add_argument("--data-range", type=int)
    parser.add_argument("--search-eighths", type=int)
    parser.add_argument("--search-any", action="store_true")
    parser.add_argument("--search-sticky", action="store_true")
    parser.add_argument("--search-always", action="store_true")
    parser.add_argument("--search-grace", type=int)
    args = parser.parse_args()
    loop = LOOPS[args.loop]
    if args.gains is not None:
        loop = replace(loop, gains=args.gains)
    if args.data_range is not None:
        loop = replace(loop, data_min=-args.data_range, data_max=args.data_range - 1)
    if args.search_any or args.search_always:
        loop = replace(loop, search_any=args.search_any, search_rearm=False)
    if args.search_sticky:
        loop = replace(loop, search_sticky=True, search_rearm=False)
    if args.search_grace is not None:
        loop = replace(loop, search_grace=args.search_grace)
    if args.search_eighths is not None:
        loop = replace(loop, search_eighths=args.search_eighths)
    print("loop %s: %s" % (args.loop, loop))
    misses = 0
    if args.what in ("steady", "all"):
        offsets = [-500e-6, 0.0, 500e-6, 1000e-6, 2000e-6, 2500e-6, 3000e-6, 4000e-6, 5000e-6]
        misses += steady_table(loop, offsets, range(5), RATES, args.words or 6000, args.seeds)
    if args.what in ("spread", "all"):
        misses += spread_table(loop, args.releases, args.words or 6000, 3)
    if args.what in ("windup", "all"):
        misses += windup_table(loop, args.words or 8000, args.seeds)
    if args.what in ("figures", "all"):
        figures(loop, (0, 4), args.seeds)
    if args.what == "characteristic":
        offsets = [o * 1e-6 for o in (250, 500, 750, 1000, 1500, 2000, 2500, 3000, 4000, 5000)]
        characteristic(loop, range(5), offsets, args.words or 4000, args.seeds)
    print("misses %d" % misses)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
