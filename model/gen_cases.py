#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_cases.py : writes the testbench vector files
# ---------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import usfd_model as um

HEADER_WORDS = 16
BLOCK_WORDS = 2048
BITS_PER_SYMBOL = {um.QPSK: 2, um.QAM16: 4, um.QAM32: 5}


# ---------------------------------------------------------------
# Signal synthesis
# ---------------------------------------------------------------

def random_taps(rng, count, strong, weak):
    taps = []
    for k in range(count):
        scale = strong if k == 0 else weak
        taps.append((int(rng.randint(-scale, scale + 1)), int(rng.randint(-scale, scale + 1))))
    if strong:
        taps[0] = (strong, taps[0][1] // 2)
    return taps


def clamp12(pair):
    return tuple(um.clamp(v, -2048, 2047) for v in pair)


class Plan:
    """One burst to synthesize."""

    def __init__(self, index, span_start, span_len, positions, h_even,
                 h_odd, noise, pf=None, hist_extra=0, map_fill=None):
        self.index = index
        self.span_start = span_start
        self.span_len = span_len
        self.positions = positions
        self.h_even = h_even
        self.h_odd = h_odd
        self.noise = noise
        self.pf = pf
        self.hist_extra = hist_extra
        self.map_fill = map_fill


def synthesize(rng, config, tsc, plan, usf_bits):
    """Samples and register setup of one burst.

    positions: (offset, bit index, codeword byte) per USF position.
    usf_bits: transmitted bit at each position.
    """
    mod = config.mod
    symbols = config.words + 1
    length = config.tsc_len + 1

    # reads must stay inside the burst, since the rest of the buffer is stale
    if symbols < um.WORDS_MAX:
        assert config.tsc_word + length - 1 + 7 < symbols
        assert plan.span_start + plan.span_len - 1 + 7 < symbols
        assert plan.span_start >= 4

    data = [int(v) for v in rng.randint(0, um.POINTS[mod], symbols)]
    for n in range(length):
        data[(config.tsc_word + n) % symbols] = um.point_index(mod, *um.training_symbol(tsc, n))
    for (offset, bit_index, _), value in zip(plan.positions, usf_bits):
        s = (plan.span_start + offset) % symbols
        if offset < plan.span_len and bit_index < BITS_PER_SYMBOL[mod]:
            data[s] = data[s] & ~(1 << bit_index) | value << bit_index

    # cyclic channel, so that a burst of 256 words may wrap
    coords = np.array([complex(*um.point(mod, v)) for v in data])
    received = []
    for taps in (plan.h_even, plan.h_odd):
        h = np.array([complex(*t) for t in taps])
        r = np.zeros(symbols, dtype=complex)
        for k, tap in enumerate(h):
            r += tap * np.roll(coords, k)
        if plan.noise:
            r += plan.noise * (rng.standard_normal(symbols) + 1j * rng.standard_normal(symbols))
        received.append(r)
    samples = []
    for s in range(symbols):
        for r in received:
            samples.append((um.sat16(int(np.round(r[s].real))), um.sat16(int(np.round(r[s].imag)))))

    hist = [data[(plan.span_start - k) % symbols] for k in range(1, 5)]
    hist[3] |= plan.hist_extra
    usfmap = [um.usfmap_word(o, b, cw) for o, b, cw in plan.positions]
    if plan.map_fill:
        usfmap += plan.map_fill[len(usfmap):]
    usfmap += [0] * (32 - len(usfmap))
    pf = plan.pf or [(1024, 0)] + [(0, 0)] * 15
    setup = um.BurstSetup(index=plan.index, span_start=plan.span_start,
                          span_len=plan.span_len, hist=hist,
                          usf_cnt=len(plan.positions), usfmap=usfmap, pf=pf,
                          chan=[clamp12(t) for t in plan.h_even])
    span = [data[(plan.span_start + n) % symbols] for n in range(plan.span_len)]
    return samples, setup, span


def make_codewords(rng, length):
    while True:
        words = [sum(int(v) << i for i, v in enumerate(rng.randint(0, 2, length))) for _ in range(8)]
        distances = [bin(a ^ b).count("1") for i, a in enumerate(words) for b in words[i + 1:]]
        if min(distances) >= length // 4:
            return words


def spread_positions(rng, count, span_len, mod):
    """Distinct (offset, bit) pairs spread over the span."""
    bits = BITS_PER_SYMBOL[mod]
    slots = [(o, b) for o in range(span_len) for b in range(bits)]
    step = len(slots) / count
    chosen = [slots[int(i * step + rng.randint(0, max(1, int(step))))] for i in range(count)]
    assert len(set(chosen)) == count
    return chosen


def attach_codewords(places, codewords, first):
    positions = []
    for q, (offset, bit_index) in enumerate(places):
        cw = 0
        for c in range(8):
            cw |= um.bit(codewords[c], first + q) << c
        positions.append((offset, bit_index, cw))
    return positions


# ---------------------------------------------------------------
# Case file
# ---------------------------------------------------------------

class Case:
    def __init__(self, name, config, tsc, m, interleave=0):
        self.name = name
        self.config = config
        self.tsc = tsc
        self.m = m
        self.interleave = interleave
        self.detector = um.Detector(config, tsc, m)
        self.blocks = []
        self.results = []

    def add(self, samples, setup):
        buffer = um.pack_burst(samples)
        out = self.detector.run(buffer, setup)
        self.blocks.append(self.block_words(samples, setup, out))
        self.results.append(out)
        return out

    def block_words(self, samples, setup, out):
        words = [0] * BLOCK_WORDS
        words[0] = setup.index
        words[1] = len(samples)
        words[2] = setup.span_word()
        words[3] = setup.hist_word()
        words[4] = setup.usf_cnt
        words[5:21] = setup.pf_words()
        words[21:26] = setup.chan_words()
        words[26] = out.search_cycles
        if out.result is not None:
            words[27] = 1
            words[28] = out.result
        words[32:64] = setup.usfmap
        words[64:80] = [um.pack_pair(*t) for t in out.est]
        words[80:96] = um.soft_words(out.soft)
        words[96:104] = [um.unsigned(c, 32) for c in out.corr]
        words[128:160] = out.list_words
        for n, row in enumerate(out.tb_words):
            words[160 + 10 * n:170 + 10 * n] = row
        words[1024:1024 + len(samples)] = [um.pack_pair(*s) for s in samples]
        return words

    def write(self, folder):
        low, high = um.tsc_words(self.tsc)
        header = [0x55534644, len(self.blocks), self.config.word(), low, high,
                  self.config.stream, self.interleave] + [0] * 9
        words = header + [w for block in self.blocks for w in block]
        assert len(words) == HEADER_WORDS + BLOCK_WORDS * len(self.blocks)
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py, do not edit\n")
            for w in words:
                handle.write("%08x\n" % (w & 0xFFFFFFFF))

    def summary(self):
        mod = {um.QPSK: "QPSK", um.QAM16: "16-QAM", um.QAM32: "32-QAM"}[self.config.mod]
        cycles = sum(r.search_cycles for r in self.results)
        spans = "/".join(str(len(r.stages)) for r in self.results)
        return ("%-12s %d bursts, %s, M=%d, span %s, formula cycles %d"
                % (self.name, len(self.blocks), mod, self.m, spans, cycles))


def symbol_errors(out, span):
    return sum(1 for a, b in zip(um.trace_paths(out.stages, 1)[0], span) if a != b)


def transmitted(codeword, first, count):
    return [um.bit(codeword, first + q) for q in range(count)]


# ---------------------------------------------------------------
# Cases
# ---------------------------------------------------------------

def radio_block(rng, case, plans_args, usf, codewords, per_burst, report):
    first = 0
    for args in plans_args:
        places, kwargs = args
        positions = attach_codewords(places, codewords, first)
        plan = Plan(positions=positions, **kwargs)
        samples, setup, span = synthesize(rng, case.config, case.tsc, plan,
                                          transmitted(codewords[usf], first, len(places)))
        out = case.add(samples, setup)
        report.append("  burst %d: %d symbol errors on the best path"
                      % (plan.index, symbol_errors(out, span)))
        first += per_burst
    return out


def case_workload(m, report):
    rng = np.random.RandomState(101)
    config = um.Config(stream=1, mod=um.QAM32, bm_shift=8, words=255,
                       tsc_len=31, tsc_word=61)
    tsc = int(rng.randint(0, 1 << 32)) | int(rng.randint(0, 1 << 32)) << 32
    case = Case("workload", config, tsc, m)
    codewords = make_codewords(rng, 48)
    usf = 5
    plans = []
    for index in range(4):
        places = spread_positions(rng, 12, 48, um.QAM32)
        pf = [(1024, 0)] + [(int(rng.randint(-3, 4)), int(rng.randint(-3, 4))) for _ in range(15)]
        plans.append((places, dict(index=index, span_start=93, span_len=48,
                                   h_even=random_taps(rng, 5, 800, 160),
                                   h_odd=random_taps(rng, 5, 600, 200),
                                   noise=260, pf=pf)))
    out = radio_block(rng, case, plans, usf, codewords, 12, report)
    assert out.usf == usf, "workload decided %d, sent %d" % (out.usf, usf)
    report.append("  decision %d (sent %d), margin %d" % (out.usf, usf, out.margin))
    return case


def case_qpsk(m, report):
    rng = np.random.RandomState(202)
    config = um.Config(stream=0, mod=um.QPSK, bm_shift=0, words=63,
                       tsc_len=15, tsc_word=8)
    tsc = int(rng.randint(0, 1 << 32)) | int(rng.randint(0, 1 << 32)) << 32
    case = Case("qpsk", config, tsc, m)
    codewords = make_codewords(rng, 16)

    # strong taps so that wrong branches saturate e and the metric
    strong = [(2047, 2047), (1900, -1800), (-1700, 1500), (1200, 1300), (-900, -1000)]
    plans = [
        ([(0, 0), (1, 1), (2, 0), (3, 1), (5, 0), (6, 1), (8, 0), (9, 3)],
         dict(index=0, span_start=24, span_len=10, h_even=strong,
              h_odd=random_taps(rng, 5, 1500, 900), noise=40, hist_extra=0x10)),
        ([(0, 1), (1, 0), (2, 1), (4, 0), (5, 1), (7, 0), (8, 1), (9, 0)],
         dict(index=1, span_start=24, span_len=10, h_even=random_taps(rng, 5, 1800, 1200),
              h_odd=random_taps(rng, 5, 1500, 900), noise=300)),
    ]
    radio_block(rng, case, plans, 2, codewords, 8, report)

    first = case.results[0].stages
    saturated = [sum(1 for e in stage if e is not None and e[0] == um.METRIC_MAX) for stage in first[:3]]
    valid = [sum(1 for e in stage if e is not None) for stage in first[:3]]
    report.append("  burst 0 stages 0-2: valid %s, saturated %s" % (valid, saturated))
    assert saturated[0] > 0 and saturated[1] > 0
    assert m <= 16 or valid[1] < m
    return case


def case_qam16(m, report):
    rng = np.random.RandomState(303)
    config = um.Config(stream=3, mod=um.QAM16, bm_shift=9, words=255,
                       tsc_len=31, tsc_word=224)
    tsc = int(rng.randint(0, 1 << 32)) | int(rng.randint(0, 1 << 32)) << 32
    case = Case("qam16", config, tsc, m)
    codewords = make_codewords(rng, 20)

    # the estimate and the span wrap past word 255
    places = spread_positions(rng, 16, 40, um.QAM16)
    places += [(45, 1), (3, 5), (7, 7), (12, 4)]
    fill = [int(rng.randint(0, 1 << 24)) for _ in range(32)]
    pf = [(1024, 0)] + [(int(rng.randint(-4, 5)), int(rng.randint(-4, 5))) for _ in range(15)]
    plans = [(places, dict(index=0, span_start=0, span_len=40,
                           h_even=random_taps(rng, 5, 1200, 250),
                           h_odd=random_taps(rng, 5, 900, 300), noise=150,
                           pf=pf, map_fill=fill))]
    radio_block(rng, case, plans, 6, codewords, 20, report)
    zeros = case.results[0].soft[16:]
    assert zeros[:3] == [0, 0, 0] and zeros[3] > 0
    return case


def late_group_slots(y, chan, hist, mod, bm_shift, m):
    """Stage 0 slots where the worst candidate of a group lands and stays."""
    parents = [(0, 0) + tuple(hist)]
    cands = um.candidates(parents, y[0], chan, mod, bm_shift, 0)
    entries = [None] * m
    placed = []
    for g in range(0, len(cands), 4):
        group = cands[g:g + 4]
        worst = sorted(group, key=lambda c: c[0])[3]
        ahead = sum(1 for e in entries if e is not None and e[0] <= worst[0])
        if ahead + 3 < m:
            placed.append((ahead + 3, worst))
        entries = um.merge_four(entries, group)
    assert entries == um.select(cands, m)
    return {slot for slot, cand in placed if cand in entries}


def later_parent_stages(out):
    """Stages n > 0 in which the best final path goes through a parent of rank > 0."""
    count = 0
    rank = 0
    for final in reversed(out.stages[1:]):
        rank = final[rank][1]
        count += rank > 0
    return count


def case_laterparent(m, report):
    config = um.Config(stream=2, mod=um.QAM32, bm_shift=7, words=127,
                       tsc_len=19, tsc_word=20)
    for seed in range(404, 504):
        rng = np.random.RandomState(seed)
        tsc = int(rng.randint(0, 1 << 32)) | int(rng.randint(0, 1 << 32)) << 32
        case = Case("laterparent", config, tsc, m)
        codewords = make_codewords(rng, 16)
        plans = []
        for index in range(2):
            plans.append((spread_positions(rng, 8, 24, um.QAM32),
                          dict(index=index, span_start=40, span_len=24,
                               h_even=random_taps(rng, 5, 500, 220),
                               h_odd=random_taps(rng, 5, 400, 220), noise=320)))
        lines = []
        radio_block(rng, case, plans, 3, codewords, 8, lines)
        counts = [later_parent_stages(out) for out in case.results]
        if min(counts) >= 6:
            break
    else:
        raise AssertionError("no seed gives later parents")
    report.extend(lines)
    for out, count in zip(case.results, counts):
        report.append("  best path from a parent of rank > 0 in %d of %d stages"
                      % (count, len(out.stages) - 1))

    # one-symbol burst with no ISI: y and h0 were found by search, and every
    # bit of the symbol is read by several USF positions
    chan = [(-589, 568)] + [(0, 0)] * 4
    y = (446, -3539)
    places = [(0, q % 5) for q in range(32)]
    positions = attach_codewords(places, codewords, 0)
    usfmap = [um.usfmap_word(o, b, cw) for o, b, cw in positions]
    samples = [(int(rng.randint(-3000, 3001)), int(rng.randint(-3000, 3001)))
               for _ in range(2 * (config.words + 1))]
    samples[2 * 60] = y
    hist = [int(v) for v in rng.randint(0, 32, 4)]
    setup = um.BurstSetup(index=2, span_start=60, span_len=1, hist=hist,
                          usf_cnt=len(places), usfmap=usfmap,
                          pf=[(1024, 0)] + [(0, 0)] * 15, chan=chan)
    out = case.add(samples, setup)
    slots = late_group_slots(out.y, chan, hist, config.mod, config.bm_shift, m)
    report.append("  burst 2: last candidate of a group kept at slots %s" % sorted(slots))
    assert m != 24 or 20 in slots
    return case


def case_saturate(m, report):
    rng = np.random.RandomState(505)
    config = um.Config(stream=1, mod=um.QAM16, bm_shift=0, words=63,
                       tsc_len=15, tsc_word=4)
    tsc = int(rng.randint(0, 1 << 32)) | int(rng.randint(0, 1 << 32)) << 32
    case = Case("saturate", config, tsc, m)
    for usf in (4, 1):
        codewords = make_codewords(rng, 128)
        plans = []
        for index in range(4):
            plans.append((spread_positions(rng, 32, 16, um.QAM16),
                          dict(index=index, span_start=20, span_len=16,
                               h_even=random_taps(rng, 5, 1500, 150),
                               h_odd=random_taps(rng, 5, 1000, 150), noise=0)))
        out = radio_block(rng, case, plans, usf, codewords, 32, report)
        assert out.usf == usf
        report.append("  decision %d (sent %d), margin %d, CORR %s"
                      % (out.usf, usf, out.margin, out.corr))
    for out in case.results:
        assert all(abs(s) == um.SOFT_MAX for s in out.soft)
    return case


def case_interleave(m, report):
    config = um.Config(stream=2, mod=um.QAM16, bm_shift=15, words=95,
                       tsc_len=23, tsc_word=30)

    # full-scale prefilter taps saturate y in both parts and both signs
    for seed in range(606, 706):
        rng = np.random.RandomState(seed)
        tsc = int(rng.randint(0, 1 << 32)) | int(rng.randint(0, 1 << 32)) << 32
        case = Case("interleave", config, tsc, m, interleave=1)
        codewords = make_codewords(rng, 8)
        places = spread_positions(rng, 4, 14, um.QAM16) + [(15, 0), (15, 3), (14, 1), (14, 2)]
        pf = [(int(rng.randint(-2048, 2048)), int(rng.randint(-2048, 2048))) for _ in range(16)]
        plans = [(places, dict(index=0, span_start=54, span_len=16,
                               h_even=random_taps(rng, 5, 2000, 400),
                               h_odd=random_taps(rng, 5, 1600, 400), noise=120, pf=pf))]
        lines = []
        out = radio_block(rng, case, plans, 0, codewords, 8, lines)
        parts = [[y[part] for y in out.y] for part in range(2)]
        if all(32767 in values and -32768 in values for values in parts):
            break
    else:
        raise AssertionError("no seed saturates the prefilter")
    report.extend(lines)
    saturated = sum(1 for y in out.y if 32767 in y or -32768 in y)
    report.append("  seed %d, y saturates in %d of %d symbols" % (seed, saturated, len(out.y)))
    return case


def nudge_toward_neighbour(samples, config, symbol, data_index, push):
    """Moves the even sample of one symbol toward the point with bit 0 flipped."""
    x_i = um.point(config.mod, data_index)[0]
    other_i = um.point(config.mod, data_index ^ 1)[0]
    step = push if other_i > x_i else -push
    real, imag = samples[2 * symbol]
    samples[2 * symbol] = (um.sat16(real + step), imag)


def case_early_usf(m, report):
    rng = np.random.RandomState(707)
    config = um.Config(stream=0, mod=um.QAM32, bm_shift=4, words=127,
                       tsc_len=15, tsc_word=10)
    tsc = int(rng.randint(0, 1 << 32)) | int(rng.randint(0, 1 << 32)) << 32
    case = Case("early_usf", config, tsc, m)
    codewords = make_codewords(rng, 48)
    usf = 6

    # Only h0 and h4, so a wrong symbol 4 costs nothing until stage 8. From
    # there its ISI drives every descendant out of the list (by stage 8 to 20
    # in the four bursts). The nudge leaves the bit-0 neighbour of symbol 4
    # 48 behind at stage 7.
    chan = [(64, 0), (0, 0), (0, 0), (0, 0), (96, 32)]
    first = 0
    for index in range(4):
        places = [(4, 0)] + spread_positions(rng, 11, 40, um.QAM32)
        places = [places[0]] + [(o + 8, b) for o, b in places[1:]]
        positions = attach_codewords(places, codewords, first)
        plan = Plan(index=index, span_start=40, span_len=48, positions=positions,
                    h_even=chan, h_odd=random_taps(rng, 5, 600, 200), noise=0)
        bits = transmitted(codewords[usf], first, len(places))
        samples, setup, span = synthesize(rng, case.config, case.tsc, plan, bits)
        nudge_toward_neighbour(samples, config, 44, span[4], 61)
        out = case.add(samples, setup)
        report.append("  burst %d: soft at symbol 4 %d, final paths with bit %s there"
                      % (index, out.soft[0], sorted(
                          {um.bit(p[4], 0) for p in um.trace_paths(out.stages, m)})))
        first += len(places)
    report.append("  decision %d (sent %d), margin %d" % (out.usf, usf, out.margin))
    assert out.usf == usf
    return case


CASES = [case_workload, case_qpsk, case_qam16, case_laterparent, case_saturate,
         case_interleave, case_early_usf]


def main():
    parser = argparse.ArgumentParser(description="write usfd test vectors")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--m", type=int, default=24)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for build in CASES:
        report = []
        case = build(args.m, report)
        case.write(args.out)
        print(case.summary())
        for line in report:
            print(line)


if __name__ == "__main__":
    main()
