"""Kythnos-CPR bit-exact model"""

from collections import deque

BLOCK_SYMBOLS = 64
BEAT_SYMBOLS = 8
HALF_LATENCY = 265
TOP_LATENCY = 269
TOP_STAGES_IN = 2
TOP_STAGES_OUT = 2
FEC_DISABLE_DELAY = 3
FABRIC_CLEAR_EDGE = 2
REFERENCE_MIN = -4096
REFERENCE_MAX = 4095
COUNTER_MAX = (1 << 32) - 1


def clamp(value, low, high):
    return max(low, min(high, value))


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# gain table

_gain_cache = {}


def gain_table(forget):
    if forget not in _gain_cache:
        table = []
        m = 65536
        for n in range(BLOCK_SYMBOLS):
            if n > 0:
                m = 65536 + ((forget * m) >> 5)
            table.append(((1 << 24) + (m >> 1)) // m)
        _gain_cache[forget] = table
    return _gain_cache[forget]


def gain(n, forget):
    return gain_table(forget)[n]


# reference loop

def products(x, reference):
    xi, xq = x
    ri, rq = reference
    a = xi + xq
    b = xq - xi
    u = ri * a + rq * b
    v = ri * b - rq * a
    return u, v


def rotate(u, v, ai, aq):
    if u >= 0 and v < 0:
        return ai, aq
    if u >= 0:
        return -aq, ai
    if v >= 0:
        return -ai, -aq
    return aq, -ai


def next_reference_raw(x, reference, forget, u, v):
    """Reference update before the 13-bit clamp."""
    ai = forget * reference[0]
    aq = forget * reference[1]
    ti, tq = rotate(u, v, ai, aq)
    return (32 * x[0] + ti + 16) >> 5, (32 * x[1] + tq + 16) >> 5


def soft_bit(product, n, forget, shift):
    scaled = clamp(product >> (10 - shift), -16384, 16383)
    return clamp((scaled * gain(n, forget)) >> 11, -7, 7)


def detect_block(samples, seed, forget, shift):
    """Return (soft0, soft1, u, v, R) for each symbol, R being the reference used."""
    results = []
    reference = (seed[0], seed[1])
    for n, x in enumerate(samples):
        u, v = products(x, reference)
        soft0 = soft_bit(u, n, forget, shift)
        soft1 = soft_bit(v, n, forget, shift)
        results.append((soft0, soft1, u, v, reference))
        raw = next_reference_raw(x, reference, forget, u, v)
        reference = (clamp(raw[0], REFERENCE_MIN, REFERENCE_MAX),
                     clamp(raw[1], REFERENCE_MIN, REFERENCE_MAX))
    return results


def pack_symbol(soft0, soft1):
    return ((soft1 & 0xF) << 4) | (soft0 & 0xF)


def unpack_symbol(byte):
    soft0 = byte & 0xF
    soft1 = (byte >> 4) & 0xF
    return (soft0 - 16 if soft0 & 8 else soft0), (soft1 - 16 if soft1 & 8 else soft1)


def pack_beat(samples):
    word = 0
    for i, (xi, xq) in enumerate(samples):
        word |= (((xi & 0xFF) << 8) | (xq & 0xFF)) << (16 * i)
    return word


def unpack_beat(word):
    samples = []
    for i in range(BEAT_SYMBOLS):
        sample = (word >> (16 * i)) & 0xFFFF
        samples.append((signed8(sample >> 8), signed8(sample)))
    return samples


def detect_half(beats, carry_seed, forget, shift, lanes):
    """Soft output beats of one half, and the seed it leaves for the next."""
    samples = [s for beat in beats for s in unpack_beat(beat)]
    assert len(samples) == 4 * lanes * BLOCK_SYMBOLS
    symbols = []
    seed = carry_seed
    for block in range(4 * lanes):
        chunk = samples[block * BLOCK_SYMBOLS:(block + 1) * BLOCK_SYMBOLS]
        for soft0, soft1, _, _, _ in detect_block(chunk, seed, forget, shift):
            symbols.append(pack_symbol(soft0, soft1))
        seed = chunk[-1]
    out_beats = []
    for index in range(0, len(symbols), BEAT_SYMBOLS):
        word = 0
        for i, byte in enumerate(symbols[index:index + BEAT_SYMBOLS]):
            word |= byte << (8 * i)
        out_beats.append(word)
    return out_beats, seed


# partition at its pins

class Tributary:
    """Cycle model of cpr_tributary: step() takes the pins sampled at an edge
    and returns the registered outputs after that edge."""

    def __init__(self, lanes=8):
        self.lanes = lanes
        self.half_beats = 32 * lanes
        self.edge = -1
        self.reset_sampled = False
        self.overflow = 0
        self.overflow_next = 0
        self.halves_done = 0
        self.drops = 0
        self.half_edges = []
        self._clear()
        # tags of the beat driven after the latest edge
        self.last_tag = None

    def _clear(self):
        self.window = deque()
        self.beats = []
        self.carry_seed = (0, 0)
        self.first_half = True
        self.schedule = {}

    def step(self, rst_n, in_valid, in_data, cfg_forget, cfg_soft_shift,
             cfg_overflow_clear):
        self.edge += 1
        edge = self.edge

        # output registers loaded at this edge
        if self.reset_sampled:
            self._clear()
            self.overflow = 0
        else:
            self.overflow = self.overflow_next
        entry = self.schedule.pop(edge, None)
        self.last_tag = entry[1] if entry else None
        out_valid = 1 if entry else 0
        out_data = entry[0] if entry else 0

        # beat sampled at this edge
        while self.window and self.window[0] <= edge - 256:
            self.window.popleft()
        dropped = False
        if rst_n and in_valid:
            if len(self.window) >= self.half_beats:
                dropped = True
            else:
                self.window.append(edge)
                self.beats.append(in_data)
                if len(self.beats) == self.half_beats:
                    self._finish_half(edge, cfg_forget, cfg_soft_shift)

        # overflow seen from the next edge
        if not rst_n:
            self.overflow_next = 0
        else:
            self.overflow_next = 1 if dropped else (
                0 if cfg_overflow_clear else self.overflow)
        self.reset_sampled = not rst_n
        self.drops += dropped
        return out_valid, out_data, self.overflow

    def _finish_half(self, edge, forget, shift):
        out_beats, seed = detect_half(self.beats, self.carry_seed, forget,
                                      shift, self.lanes)
        start = edge + HALF_LATENCY
        for index, word in enumerate(out_beats):
            tag = {"half": self.halves_done, "beat": index,
                   "block": index // 8, "first_half": self.first_half,
                   "forget": forget, "shift": shift}
            self.schedule[start + index] = (word, tag)
        self.halves_done += 1
        self.half_edges.append(edge)
        self.carry_seed = seed
        self.first_half = False
        self.beats = []


# top level, DSP domain

class FecDisable:
    """DSP-side copies of CONTROL.fec_disable. step() runs once per edge and
    returns the mask that gates the fec_ beat driven from that edge: the
    configuration register as it stood FEC_DISABLE_DELAY edges earlier."""

    def __init__(self, value=0):
        self.register = value
        self.history = deque([value] * FEC_DISABLE_DELAY)
        self.loading = None
        self.clear_in = None

    def load(self, value):
        """The configuration register loads value at the next edge."""
        self.loading = value

    def fabric_reset(self):
        """The synchronizer of dsp_clk samples fab_rst_n low at the next
        edge f, and the register is cleared at edge f + 2."""
        self.clear_in = FABRIC_CLEAR_EDGE

    def step(self):
        if self.loading is not None:
            self.register = self.loading
            self.loading = None
        if self.clear_in is not None:
            if self.clear_in == 0:
                self.register = 0
                self.clear_in = None
            else:
                self.clear_in -= 1
        self.history.append(self.register)
        return self.history.popleft()


class Top:
    """DSP-domain datapath of cpr_top with the domain out of reset:
    eq_ to fec_ through the four top registers, the output stations' gate
    of CONTROL.fec_disable, and the low-confidence counters at the east
    alignment register. Of a fabric reset only the clear of fec_disable is
    modelled, and a DSP reset leaves fec_disable as it is."""

    def __init__(self, lanes=8, fec_disable=0):
        self.tributaries = [Tributary(lanes) for _ in range(8)]
        self.inputs = deque()
        self.outputs = deque()
        self.counters = [0] * 8
        self.fec_disable = FecDisable(fec_disable)
        self.edge = -1

    def step(self, eq_valid, eq_data, forget, shift, threshold, fec_disable=None):
        """eq_valid is a mask, eq_data a list of eight 128-bit words, and a
        fec_disable other than None is loaded into the DSP configuration
        register at this edge; returns (fec_valid mask, list of eight 64-bit
        words) after the edge."""
        self.edge += 1
        if fec_disable is not None:
            self.fec_disable.load(fec_disable)
        self.inputs.append((eq_valid, list(eq_data), forget, shift))
        if len(self.inputs) > TOP_STAGES_IN:
            valid, data, f, s = self.inputs.popleft()
        else:
            valid, data, f, s = 0, [0] * 8, forget, shift
        fec_valid = 0
        fec_data = []
        for t, tributary in enumerate(self.tributaries):
            ov, od, _ = tributary.step(1, (valid >> t) & 1, data[t], f, s, 0)
            fec_valid |= ov << t
            fec_data.append(od)
        self.outputs.append((fec_valid, fec_data))
        if len(self.outputs) > TOP_STAGES_OUT:
            fec_valid, fec_data = self.outputs.popleft()
        else:
            fec_valid, fec_data = 0, [0] * 8

        # gate disabled tributaries
        disabled = self.fec_disable.step()
        fec_valid &= ~disabled & 0xFF
        fec_data = [word if (fec_valid >> t) & 1 else 0 for t, word in enumerate(fec_data)]

        for t in range(8):
            if (fec_valid >> t) & 1:
                self.counters[t] = min(
                    COUNTER_MAX,
                    self.counters[t] + low_confidence(fec_data[t], threshold))
        return fec_valid, fec_data

    def fabric_reset(self):
        """fab_rst_n is sampled low by the synchronizer of dsp_clk at the
        next edge."""
        self.fec_disable.fabric_reset()

    def read_counter(self, t):
        value = self.counters[t]
        self.counters[t] = 0
        return value


def low_confidence(word, threshold):
    count = 0
    for i in range(BEAT_SYMBOLS):
        for soft in unpack_symbol((word >> (8 * i)) & 0xFF):
            if abs(soft) <= threshold:
                count += 1
    return count
