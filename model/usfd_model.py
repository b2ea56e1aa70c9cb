# ---------------------------------------------------------------
# usfd_model.py : bit-exact reference model of the usfd detector
# ---------------------------------------------------------------

METRIC_MAX = (1 << 18) - 1
SOFT_MAX = 32767
WORDS_MAX = 256

QPSK = 0
QAM16 = 1
QAM32 = 2
POINTS = {QPSK: 4, QAM16: 16, QAM32: 32}

STATE_FREE = 0
STATE_FILL = 1
STATE_FULL = 2
STATE_BUSY = 3


# ---------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -(1 << 15), (1 << 15) - 1)


def sat24(value):
    return clamp(value, -(1 << 23), (1 << 23) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_pair(real, imag, bits=16):
    return (unsigned(imag, bits) << 16) | unsigned(real, bits)


def unpack_pair(word, bits=16):
    return signed(word, bits), signed(word >> 16, bits)


def bit(value, index):
    return (value >> index) & 1


# ---------------------------------------------------------------
# Constellations
# ---------------------------------------------------------------

LEVELS_16 = (-3, -1, 1, 3)
ROWS_32 = (
    (-5, (-3, -1, 1, 3)),
    (-3, (-5, -3, -1, 1, 3, 5)),
    (-1, (-5, -3, -1, 1, 3, 5)),
    (1, (-5, -3, -1, 1, 3, 5)),
    (3, (-5, -3, -1, 1, 3, 5)),
    (5, (-3, -1, 1, 3)),
)
TABLE_32 = [(x_i, x_q) for x_q, row in ROWS_32 for x_i in row]


def point(mod, index):
    """Coordinates (x_I, x_Q) of a 5-bit point index."""
    index &= 31
    if mod == QPSK:
        return (-1 if bit(index, 0) else 1, -1 if bit(index, 1) else 1)
    if mod == QAM16:
        return (LEVELS_16[index & 3], LEVELS_16[(index >> 2) & 3])
    if mod == QAM32:
        return TABLE_32[index]
    raise ValueError("CFG.MOD 3 is refused")


def point_index(mod, x_i, x_q):
    for index in range(POINTS[mod]):
        if point(mod, index) == (x_i, x_q):
            return index
    raise ValueError("no point (%d, %d)" % (x_i, x_q))


def cmul(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


# ---------------------------------------------------------------
# Registers
# ---------------------------------------------------------------

class Config:
    def __init__(self, stream=0, mod=QAM32, bm_shift=0, words=255,
                 tsc_len=31, tsc_word=0, enable=1):
        self.enable = enable
        self.stream = stream
        self.mod = mod
        self.bm_shift = bm_shift
        self.words = words
        self.tsc_len = tsc_len
        self.tsc_word = tsc_word

    def word(self):
        return (self.enable
                | self.stream << 1
                | self.mod << 3
                | self.bm_shift << 5
                | self.words << 9
                | self.tsc_len << 17
                | self.tsc_word << 22)


class BurstSetup:
    """Registers that the DSP writes between IRQ.EST and CMD.START."""

    def __init__(self, index=0, span_start=0, span_len=1, hist=(0, 0, 0, 0),
                 usf_cnt=0, usfmap=None, pf=None, chan=None):
        self.index = index
        self.span_start = span_start
        self.span_len = span_len
        self.hist = tuple(hist)
        self.usf_cnt = usf_cnt
        self.usfmap = list(usfmap) if usfmap else [0] * 32
        self.pf = list(pf) if pf else [(0, 0)] * 16
        self.chan = list(chan) if chan else [(0, 0)] * 5

    def span_word(self):
        return self.span_start | self.span_len << 8

    def hist_word(self):
        x1, x2, x3, x4 = self.hist
        return x1 | x2 << 5 | x3 << 10 | x4 << 15

    def pf_words(self):
        return [pack_pair(i, q, 12) for i, q in self.pf]

    def chan_words(self):
        return [pack_pair(i, q, 12) for i, q in self.chan]


def usfmap_word(offset, bit_index, codeword_bits):
    return offset | bit_index << 6 | codeword_bits << 16


def tsc_words(tsc):
    return tsc & 0xFFFFFFFF, (tsc >> 32) & 0xFFFFFFFF


# ---------------------------------------------------------------
# Sample capture
# ---------------------------------------------------------------

def bus_word(real, imag, stream, start, valid=1):
    return (valid << 35 | start << 34 | stream << 32
            | pack_pair(real, imag))


def pack_burst(samples):
    """Burst buffer contents: word k holds samples 2k and 2k+1."""
    if len(samples) % 2:
        raise ValueError("odd sample count")
    buffer = [None] * WORDS_MAX
    for word in range(len(samples) // 2):
        buffer[word] = (samples[2 * word], samples[2 * word + 1])
    return buffer


def buffer_word64(entry):
    even, odd = entry
    return pack_pair(*odd) << 32 | pack_pair(*even)


class SampleCapture:
    """Capture of one stream into two burst buffers."""

    def __init__(self, config):
        self.config = config
        self.state = [STATE_FREE, STATE_FREE]
        self.buffers = [[None] * WORDS_MAX, [None] * WORDS_MAX]
        self.seq = [0, 0]
        self.burst_seq = 0
        self.drop_count = 0
        self.drop_events = 0
        self.filling = None
        self.position = 0
        self.length = 0
        self.even = None
        self.full_order = []

    def _drop(self):
        self.drop_count = min(255, self.drop_count + 1)
        self.drop_events += 1

    def write_config(self, config):
        """A CFG write. One that clears ENABLE or changes STREAM while a
        buffer fills drops the partial burst and frees the buffer."""
        if self.filling is not None and not (config.enable and config.stream == self.config.stream):
            self._drop()
            self.state[self.filling] = STATE_FREE
            self.filling = None
        self.config = config

    def take(self, word):
        valid = bit(word, 35)
        start = bit(word, 34)
        stream = (word >> 32) & 3
        if not (valid and self.config.enable and stream == self.config.stream):
            return
        sample = unpack_pair(word)

        if start:
            self.burst_seq = (self.burst_seq + 1) & 0xFF
            if self.filling is not None:
                self._drop()
                target = self.filling
            elif STATE_FREE in self.state:
                target = self.state.index(STATE_FREE)
            else:
                self._drop()
                self.filling = None
                return
            self.filling = target
            self.state[target] = STATE_FILL
            self.seq[target] = self.burst_seq
            self.position = 0
            self.length = self.config.words + 1

        if self.filling is None:
            return

        if self.position % 2 == 0:
            self.even = sample
        else:
            self.buffers[self.filling][self.position // 2] = (self.even, sample)
        self.position += 1

        if self.position == 2 * self.length:
            self.state[self.filling] = STATE_FULL
            self.full_order.append(self.filling)
            self.filling = None

    def take_full(self):
        index = self.full_order.pop(0)
        self.state[index] = STATE_BUSY
        return index

    def release(self, index):
        self.state[index] = STATE_FREE


# ---------------------------------------------------------------
# Channel estimate and prefilter
# ---------------------------------------------------------------

def read_word(buffer, address):
    entry = buffer[address % WORDS_MAX]
    if entry is None:
        raise ValueError("buffer word %d was not written by this burst" % (address % WORDS_MAX))
    return entry


def training_symbol(tsc, n):
    t_i = -1 if bit(tsc, 2 * n) else 1
    t_q = -1 if bit(tsc, 2 * n + 1) else 1
    return t_i, t_q


def estimate(buffer, config, tsc):
    length = config.tsc_len + 1
    taps = []
    for delay in range(8):
        for phase in range(2):
            acc_re = 0
            acc_im = 0
            for n in range(length):
                r_i, r_q = read_word(buffer, config.tsc_word + n + delay)[phase]
                t_i, t_q = training_symbol(tsc, n)
                acc_re += r_i * t_i + r_q * t_q
                acc_im += r_q * t_i - r_i * t_q
            taps.append((sat16(rnd(acc_re, 6)), sat16(rnd(acc_im, 6))))
    return taps


def prefilter(buffer, setup):
    values = []
    for n in range(setup.span_len):
        symbol = setup.span_start + n
        acc_re = 0
        acc_im = 0
        for j in range(8):
            even, odd = read_word(buffer, symbol + j)
            for tap, sample in ((setup.pf[2 * j], even), (setup.pf[2 * j + 1], odd)):
                p_re, p_im = cmul(tap[0], tap[1], sample[0], sample[1])
                acc_re += p_re
                acc_im += p_im
        values.append((sat16(rnd(acc_re, 10)), sat16(rnd(acc_im, 10))))
    return values


# ---------------------------------------------------------------
# Tree search
# ---------------------------------------------------------------
# A valid entry is a tuple (metric, parent, symbol, x1, x2, x3), an invalid
# entry is None. The list of a stage always holds M entries.

def candidates(parents, y, chan, mod, bm_shift, offset):
    """All candidates of one stage in generation order."""
    y_re, y_im = y
    h0_re, h0_im = chan[0]
    result = []
    for rank, parent in enumerate(parents):
        if parent is None:
            result.extend([None] * POINTS[mod])
            continue
        metric, _, symbol, x1, x2, x3 = parent
        isi_re = 0
        isi_im = 0
        for tap, earlier in zip(chan[1:], (symbol, x1, x2, x3)):
            p_re, p_im = cmul(tap[0], tap[1], *point(mod, earlier))
            isi_re += p_re
            isi_im += p_im
        base = metric - offset
        for index in range(POINTS[mod]):
            p_re, p_im = cmul(h0_re, h0_im, *point(mod, index))
            e_re = sat16(y_re - p_re - isi_re)
            e_im = sat16(y_im - p_im - isi_im)
            bm = min(METRIC_MAX, rnd(e_re * e_re + e_im * e_im, bm_shift))
            result.append((min(METRIC_MAX, base + bm), rank, index, symbol, x1, x2))
    return result


def select(cands, m):
    valid = sorted((c for c in cands if c is not None), key=lambda c: c[0])
    chosen = valid[:m]
    return chosen + [None] * (m - len(chosen))


def merge_four(entries, group):
    """One cycle of the hardware merge: four candidates into the sorted list.

    Written slot by slot as the output multiplexer sees it, to check the
    stable sort against it.
    """
    m = len(entries)
    ordered = sorted((c for c in group if c is not None), key=lambda c: c[0])
    out = [None] * m
    for j, cand in enumerate(ordered):
        ahead = sum(1 for e in entries if e is not None and e[0] <= cand[0])
        slot = ahead + j
        if slot < m:
            out[slot] = cand
    for i, entry in enumerate(entries):
        if entry is None:
            continue
        ahead = sum(1 for c in ordered if c[0] < entry[0])
        slot = i + ahead
        if slot < m:
            out[slot] = entry
    return out


def search(y, chan, hist, mod, bm_shift, m):
    """Final list of every stage."""
    x1, x2, x3, x4 = hist
    parents = [(0, 0, x1, x2, x3, x4)] + [None] * (m - 1)
    stages = []
    for n, value in enumerate(y):
        offset = parents[0][0] if n > 0 else 0
        if n == 0:
            parents = parents[:1]
        final = select(candidates(parents, value, chan, mod, bm_shift, offset), m)
        stages.append(final)
        parents = final
    return stages


def search_cycles(mod, m, span_len):
    # Stage 0 runs under the second prefilter, so stage 1 starts 32 cycles
    # after the count starts. A one-stage span has no stated count.
    groups = POINTS[mod] // 4
    if span_len < 2:
        return 0
    return 32 + (span_len - 1) * (m * groups + 5)


# ---------------------------------------------------------------
# Traceback rows and register images
# ---------------------------------------------------------------

def tb_row(final):
    row = 0
    for i, entry in enumerate(final):
        if entry is not None:
            row |= (entry[1] << 5 | entry[2]) << (10 * i)
    return row


def tb_words(final):
    row = tb_row(final)
    return [(row >> (32 * j)) & 0xFFFFFFFF for j in range(10)]


def list_words(final):
    words = []
    for entry in final[:32]:
        if entry is None:
            words.append(0)
        else:
            metric, parent, symbol = entry[:3]
            words.append(1 << 31 | parent << 23 | symbol << 18 | metric)
    return words + [0] * (32 - len(words))


def trace_paths(stages, count):
    """Symbols of the `count` best final paths, span symbol 0 first."""
    paths = []
    for k in range(count):
        symbols = []
        rank = k
        for final in reversed(stages):
            entry = final[rank]
            symbols.append(entry[2])
            rank = entry[1]
        paths.append(symbols[::-1])
    return paths


def soft_source(offset, span_len):
    """Stage whose final list last holds the symbol at this span offset."""
    return min(offset + 3, span_len - 1)


def soft_values(stages, setup):
    span_len = len(stages)
    soft = [0] * 32
    for q in range(setup.usf_cnt):
        word = setup.usfmap[q]
        offset = word & 0x3F
        bit_index = (word >> 6) & 7
        if offset >= span_len or bit_index > 4:
            continue
        stage = soft_source(offset, span_len)
        depth = stage - offset
        entries = [e for e in stages[stage] if e is not None]
        bits = [bit(e[2 + depth], bit_index) for e in entries]
        first = bits[0]
        gap = entries[-1][0] - entries[0][0]
        for k in range(1, len(entries)):
            if bits[k] != first:
                gap = entries[k][0] - entries[0][0]
                break
        magnitude = min(gap, SOFT_MAX)
        soft[q] = -magnitude if first else magnitude
    return soft


def soft_words(soft):
    return [pack_pair(soft[2 * k], soft[2 * k + 1]) for k in range(16)]


# ---------------------------------------------------------------
# Correlation, decision and result
# ---------------------------------------------------------------

def burst_sums(soft, setup):
    sums = [0] * 8
    for q in range(setup.usf_cnt):
        codeword_bits = (setup.usfmap[q] >> 16) & 0xFF
        for c in range(8):
            sums[c] += -soft[q] if bit(codeword_bits, c) else soft[q]
    return sums


def correlate(corr, soft, setup):
    sums = burst_sums(soft, setup)
    if setup.index == 0:
        return sums
    return [sat24(a + b) for a, b in zip(corr, sums)]


def decide(corr):
    best = 0
    for c in range(1, 8):
        if corr[c] > corr[best]:
            best = c
    runner = max(corr[c] for c in range(8) if c != best)
    return best, corr[best] - runner


def result_word(block, usf, margin):
    return (block & 31) << 27 | usf << 24 | (margin & 0xFFFFFF)


# ---------------------------------------------------------------
# Detector
# ---------------------------------------------------------------

class BurstResult:
    pass


class Detector:
    """State kept between bursts: estimate, correlators, decision count."""

    def __init__(self, config, tsc, m=32):
        if not 1 <= m <= 32:
            raise ValueError("M must fit the 5-bit parent field")
        self.config = config
        self.tsc = tsc
        self.m = m
        self.corr = [0] * 8
        self.block = 0

    def estimate(self, buffer):
        return estimate(buffer, self.config, self.tsc)

    def run(self, buffer, setup):
        if not 1 <= setup.span_len <= 48:
            raise ValueError("SPAN.LEN out of range")
        if setup.usf_cnt > 32:
            raise ValueError("USF_CNT out of range")
        out = BurstResult()
        out.est = self.estimate(buffer)
        out.y = prefilter(buffer, setup)
        out.stages = search(out.y, setup.chan, setup.hist, self.config.mod,
                            self.config.bm_shift, self.m)
        out.soft = soft_values(out.stages, setup)
        self.corr = correlate(self.corr, out.soft, setup)
        out.corr = list(self.corr)
        out.result = None
        if setup.index == 3:
            usf, margin = decide(self.corr)
            out.usf = usf
            out.margin = margin
            out.result = result_word(self.block, usf, margin)
            self.block = (self.block + 1) & 31
        out.list_words = list_words(out.stages[-1])
        out.tb_words = [tb_words(final) for final in out.stages]
        out.search_cycles = search_cycles(self.config.mod, self.m, setup.span_len)
        return out
