#!/usr/bin/env python3
# ---------------------------------------------------------------
# test_model.py : self-checks of the usfd reference model
# ---------------------------------------------------------------

import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import usfd_model as um
import gen_cases as gc

import numpy as np


# ---------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------

def test_round_half_up():
    assert um.rnd(5, 0) == 5
    assert um.rnd(1, 1) == 1
    assert um.rnd(-1, 1) == 0
    assert um.rnd(-3, 1) == -1
    assert um.rnd(-6, 2) == -1
    assert um.rnd(-7, 2) == -2
    assert um.rnd(511, 10) == 0
    assert um.rnd(512, 10) == 1
    assert um.rnd(-512, 10) == 0
    assert um.rnd(-513, 10) == -1


def test_saturation():
    assert um.sat16(32767) == 32767
    assert um.sat16(32768) == 32767
    assert um.sat16(-32769) == -32768
    assert um.sat24(1 << 23) == (1 << 23) - 1
    assert um.sat24(-(1 << 23) - 1) == -(1 << 23)
    assert um.unsigned(-1, 24) == 0xFFFFFF
    assert um.unpack_pair(um.pack_pair(-5, 7)) == (-5, 7)
    assert um.pack_pair(-1, 0, 12) == 0xFFF


def test_branch_metric_saturates():
    chan = [(2047, 2047)] + [(2047, -2048)] * 4
    cands = um.candidates([(0, 0, 3, 3, 3, 3)], (32767, -32768), chan, um.QPSK, 0, 0)
    assert all(c[0] == um.METRIC_MAX for c in cands)
    cands = um.candidates([(um.METRIC_MAX, 0, 0, 0, 0, 0)], (0, 0), [(0, 0)] * 5, um.QPSK, 0, 0)
    assert [c[0] for c in cands] == [um.METRIC_MAX] * 4
    cands = um.candidates([(100, 0, 0, 0, 0, 0)], (3, 1), [(0, 0)] * 5, um.QPSK, 1, 40)
    assert [c[0] for c in cands] == [60 + 5] * 4


# ---------------------------------------------------------------
# Constellations
# ---------------------------------------------------------------

def test_constellations():
    for mod, size in um.POINTS.items():
        points = [um.point(mod, i) for i in range(size)]
        assert len(set(points)) == size
        assert sum(x for x, _ in points) == 0 and sum(y for _, y in points) == 0
    assert um.point(um.QAM32, 0) == (-3, -5)
    assert um.point(um.QAM32, 4) == (-5, -3)
    assert um.point(um.QAM32, 31) == (3, 5)
    assert (5, 5) not in [um.point(um.QAM32, i) for i in range(32)]
    assert um.point(um.QAM16, 0b1001) == (-1, 1)
    assert um.point(um.QPSK, 0b10110) == um.point(um.QPSK, 0b10)


# ---------------------------------------------------------------
# List semantics
# ---------------------------------------------------------------

def merge_stage(cands, m):
    entries = [None] * m
    for start in range(0, len(cands), 4):
        entries = um.merge_four(entries, cands[start:start + 4])
    return entries


def test_merge_equals_stable_sort_random():
    rng = random.Random(7)
    for trial in range(300):
        m = rng.choice([4, 8, 24, 32])
        points = rng.choice([4, 16, 32])
        parents = rng.randint(1, m)
        cands = []
        for p in range(m):
            for x in range(points):
                if p >= parents:
                    cands.append(None)
                    continue
                metric = rng.choice([0, 1, 2, 3, um.METRIC_MAX, rng.randint(0, um.METRIC_MAX)])
                cands.append((metric, p, x, 0, 0, 0))
        assert merge_stage(cands, m) == um.select(cands, m), trial


def test_merge_equals_stable_sort_search():
    rng = np.random.RandomState(11)
    for mod in (um.QPSK, um.QAM16, um.QAM32):
        for m in (8, 32):
            chan = [(int(rng.randint(-2048, 2048)), int(rng.randint(-2048, 2048))) for _ in range(5)]
            y = [(int(rng.randint(-32768, 32768)), int(rng.randint(-32768, 32768))) for _ in range(6)]
            stages = um.search(y, chan, (1, 2, 3, 4), mod, 0, m)
            parents = [(0, 0, 1, 2, 3, 4)]
            for n, value in enumerate(y):
                offset = parents[0][0] if n else 0
                cands = um.candidates(parents, value, chan, mod, 0, offset)
                final = merge_stage(cands, m)
                assert final == stages[n], (mod, m, n)
                parents = final


def test_ties_keep_older_entry():
    cands = [(5, 0, 0, 0, 0, 0), (5, 0, 1, 0, 0, 0), (4, 0, 2, 0, 0, 0), (5, 0, 3, 0, 0, 0)]
    final = um.select(cands, 3)
    assert [c[2] for c in final] == [2, 0, 1]
    sat = [(um.METRIC_MAX, 0, x, 0, 0, 0) for x in range(4)]
    assert um.select(sat, 8)[:4] == sat and um.select(sat, 8)[4:] == [None] * 4


# ---------------------------------------------------------------
# Capture and estimate
# ---------------------------------------------------------------

def test_capture_interleaved():
    config = um.Config(stream=2, words=3)
    capture = um.SampleCapture(config)
    samples = [(k, -k) for k in range(8)]
    for k, (i, q) in enumerate(samples):
        capture.take(um.bus_word(i, q, 2, int(k == 0)))
        capture.take(um.bus_word(1000 + k, 0, 1, int(k == 0)))
    assert capture.state == [um.STATE_FULL, um.STATE_FREE]
    assert capture.buffers[0][:4] == um.pack_burst(samples)[:4]
    assert capture.seq[0] == 1 and capture.drop_count == 0


def test_capture_drops():
    config = um.Config(stream=0, words=0)
    capture = um.SampleCapture(config)
    capture.take(um.bus_word(1, 1, 0, 1))
    capture.take(um.bus_word(2, 2, 0, 1))
    assert capture.drop_count == 1 and capture.state == [um.STATE_FILL, um.STATE_FREE]
    capture.take(um.bus_word(3, 3, 0, 0))
    assert capture.state == [um.STATE_FULL, um.STATE_FREE]
    assert capture.buffers[0][0] == ((2, 2), (3, 3))
    for k in range(2):
        capture.take(um.bus_word(4, 4, 0, 1 - k))
    capture.take(um.bus_word(5, 5, 0, 1))
    capture.take(um.bus_word(6, 6, 0, 0))
    assert capture.drop_count == 2 and capture.state == [um.STATE_FULL, um.STATE_FULL]
    assert capture.take_full() == 0


def test_capture_config_write_drops_partial_burst():
    capture = um.SampleCapture(um.Config(stream=1, words=40))
    for k in range(40):
        capture.take(um.bus_word(k, k, 1, int(k == 0)))
    assert capture.state == [um.STATE_FILL, um.STATE_FREE]
    # WORDS alone leaves the burst open.
    capture.write_config(um.Config(stream=1, words=3))
    assert capture.state == [um.STATE_FILL, um.STATE_FREE] and capture.drop_count == 0
    capture.write_config(um.Config(stream=1, words=40, enable=0))
    assert capture.state == [um.STATE_FREE, um.STATE_FREE]
    assert capture.drop_count == 1 and capture.drop_events == 1
    capture.write_config(um.Config(stream=1, words=40))
    for k in range(40, 82):
        capture.take(um.bus_word(k, k, 1, 0))
    assert capture.state == [um.STATE_FREE, um.STATE_FREE] and capture.drop_count == 1
    capture.take(um.bus_word(0, 0, 1, 1))
    capture.write_config(um.Config(stream=2, words=40))
    assert capture.state == [um.STATE_FREE, um.STATE_FREE] and capture.drop_count == 2
    capture.take(um.bus_word(1, 1, 2, 0))
    assert capture.state == [um.STATE_FREE, um.STATE_FREE]


def test_estimate_single_tap():
    rng = np.random.RandomState(3)
    tsc = int(rng.randint(0, 1 << 32)) | int(rng.randint(0, 1 << 32)) << 32
    config = um.Config(mod=um.QAM32, words=255, tsc_len=31, tsc_word=40)
    plan = gc.Plan(0, 72, 8, [], [(700, -300)] + [(0, 0)] * 4,
                   [(0, 0), (350, 90)] + [(0, 0)] * 3, 0)
    samples, setup, _ = gc.synthesize(rng, config, tsc, plan, [])
    est = um.estimate(um.pack_burst(samples), config, tsc)
    assert abs(est[0][0] - 700) < 120 and abs(est[0][1] + 300) < 120
    assert abs(est[3][0] - 350) < 120 and abs(est[3][1] - 90) < 120


# ---------------------------------------------------------------
# Detection end to end
# ---------------------------------------------------------------

def noiseless_case(mod, seed):
    rng = np.random.RandomState(seed)
    tsc = int(rng.randint(0, 1 << 32)) | int(rng.randint(0, 1 << 32)) << 32
    config = um.Config(mod=mod, bm_shift=6, words=127, tsc_len=15, tsc_word=10)
    plan = gc.Plan(0, 26, 30, [], gc.random_taps(rng, 5, 900, 200),
                   gc.random_taps(rng, 5, 700, 200), 0)
    samples, setup, span = gc.synthesize(rng, config, tsc, plan, [])
    detector = um.Detector(config, tsc, 32)
    return detector.run(um.pack_burst(samples), setup), span


def test_noiseless_burst_decodes():
    for mod in (um.QPSK, um.QAM16, um.QAM32):
        out, span = noiseless_case(mod, 20 + mod)
        assert um.trace_paths(out.stages, 1)[0] == span, mod
        assert out.stages[-1][0][0] == 0


def test_noiseless_block_picks_codeword():
    lines = []
    case = gc.case_saturate(32, lines)
    assert case.results[3].usf == 4 and case.results[7].usf == 1
    assert case.results[3].result >> 27 == 0 and case.results[7].result >> 27 == 1
    assert case.results[3].corr[4] == 128 * um.SOFT_MAX


def test_soft_rules():
    final = [(10, 0, 0b00001, 0, 0, 0), (40, 0, 0b00011, 0, 0, 0), (90, 0, 0b00000, 0, 0, 0)]
    stages = [final + [None] * 5]
    setup = um.BurstSetup(usf_cnt=6, usfmap=[
        um.usfmap_word(0, 0, 0), um.usfmap_word(0, 1, 0), um.usfmap_word(0, 4, 0),
        um.usfmap_word(1, 0, 0), um.usfmap_word(0, 5, 0), um.usfmap_word(0, 2, 0x02)])
    soft = um.soft_values(stages, setup)
    assert soft[:6] == [-80, 30, 80, 0, 0, 80]
    sums = um.burst_sums(soft, setup)
    assert sums[0] == -80 + 30 + 80 + 80 and sums[1] == -80 + 30 + 80 - 80
    single = [[(7, 0, 1, 0, 0, 0)] + [None] * 7]
    assert um.soft_values(single, setup)[0] == 0
    far = [[(0, 0, 1, 0, 0, 0), (um.METRIC_MAX, 0, 0, 0, 0, 0)]]
    assert um.soft_values(far, setup)[0] == -um.SOFT_MAX


def final_list_soft(stages, offset, bit_index):
    """Soft value of one position taken from the eight best final paths alone."""
    final = stages[-1]
    count = min(8, sum(1 for e in final if e is not None))
    paths = um.trace_paths(stages, count)
    first = um.bit(paths[0][offset], bit_index)
    gap = final[count - 1][0] - final[0][0]
    for k in range(1, count):
        if um.bit(paths[k][offset], bit_index) != first:
            gap = final[k][0] - final[0][0]
            break
    magnitude = min(gap, um.SOFT_MAX)
    return -magnitude if first else magnitude


def test_early_usf_gap():
    case = gc.case_early_usf(32, [])
    for out in case.results:
        stages = out.stages
        depth = 3

        # the neighbour of symbol 4 trails by 48 at stage 7 and has no
        # descendant left in the final list
        kept = [e for e in stages[7] if e is not None]
        d0 = um.bit(kept[0][2 + depth], 0)
        rival = next(e for e in kept if um.bit(e[2 + depth], 0) != d0)
        assert rival[0] - kept[0][0] == 48
        paths = um.trace_paths(stages, 32)
        assert {um.bit(p[4], 0) for p in paths} == {d0}

        assert abs(out.soft[0]) == 48
        assert abs(final_list_soft(stages, 4, 0)) >= 1000
        assert (out.soft[0] < 0) == (final_list_soft(stages, 4, 0) < 0)


def test_soft_source_stages():
    # symbol o is read from stage o + 3, the last four from the final list
    assert [um.soft_source(o, 48) for o in (0, 4, 44, 45, 47)] == [3, 7, 47, 47, 47]
    assert um.soft_source(0, 1) == 0
    entry = lambda metric, symbols: (metric, 0) + symbols
    stages = [[None] * 4 for _ in range(3)]
    stages[2] = [entry(5, (0, 1, 0, 0)), entry(9, (0, 1, 0, 0)),
                 entry(30, (0, 0, 0, 0)), entry(70, (1, 1, 0, 0))]
    setup = um.BurstSetup(usf_cnt=3, usfmap=[
        um.usfmap_word(1, 0, 0), um.usfmap_word(2, 0, 0), um.usfmap_word(0, 1, 0)])
    assert um.soft_values(stages, setup)[:3] == [-25, 65, 65]


def test_decision_ties():
    assert um.decide([3, 9, 9, 1, 0, 0, 0, 0]) == (1, 0)
    assert um.decide([-5] * 8) == (0, 0)
    assert um.decide([(1 << 23) - 1, -(1 << 23)] + [-(1 << 23)] * 6) == (0, (1 << 24) - 1)
    assert um.result_word(33, 5, 0x123456) == (1 << 27) | (5 << 24) | 0x123456


def test_register_images():
    final = [(7 + i, i % 32, 31 - (i % 32), 0, 0, 0) for i in range(32)]
    words = um.tb_words(final)
    row = sum(w << (32 * j) for j, w in enumerate(words))
    for i in range(32):
        assert (row >> (10 * i)) & 0x3FF == (final[i][1] << 5 | final[i][2])
    assert um.list_words(final)[3] == (1 << 31) | (3 << 23) | (28 << 18) | 10
    assert um.list_words(final[:24])[24:] == [0] * 8
    assert um.list_words([None])[0] == 0


def test_vector_file_layout():
    with tempfile.TemporaryDirectory() as folder:
        case = gc.case_interleave(32, [])
        case.write(folder)
        with open(os.path.join(folder, "interleave.hex")) as handle:
            lines = handle.read().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py, do not edit"
    words = [int(v, 16) for v in lines[1:]]
    assert len(words) == 16 + 2048
    assert words[0] == 0x55534644 and words[1] == 1 and words[6] == 1
    assert words[16 + 1] == 2 * (case.config.words + 1)
    assert words[16 + 26] == 32 + 15 * (32 * 4 + 5)


# ---------------------------------------------------------------
# Runner
# ---------------------------------------------------------------

def main():
    tests = [(name, func) for name, func in sorted(globals().items())
             if name.startswith("test_") and callable(func)]
    passed = 0
    failed = 0
    for name, func in tests:
        try:
            func()
            passed += 1
            print("PASS " + name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
