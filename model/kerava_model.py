#!/usr/bin/env python3
# ------------------------------------------------------------------
# kerava_model.py  Bit-exact reference model of Kerava-STBC
# ------------------------------------------------------------------
"""Bit-exact reference model of Kerava-STBC and a packet transmitter.

Complex values are (I, Q) tuples of integers. Run with --self-check.
"""

import argparse
import cmath
import math
import random
import sys
from dataclasses import dataclass, field

# ------------------------------------------------------------------
# Sizes and codes
# ------------------------------------------------------------------

CHAINS = 8
SAMPLE_W = 12
EST_W = 10
PHASE_W = 14
PHASE_MOD = 1 << PHASE_W
LOOP_W = 22
LOOP_MOD = 1 << LOOP_W
OUT_W = 12

BW_20 = 0
BW_40 = 1
BW_80 = 2
BW_RESERVED = 3

ERR_TONES = 1 << 1
ERR_ODD = 1 << 2
ERR_DROP = 1 << 3

CONTROL_RESET = 0x2FF
LOOP_GAIN_RESET = (16 << 8) | 96

CORDIC_ANGLES = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1, 1)
CORDIC_START = 9949

# ------------------------------------------------------------------
# Fixed-point primitives
# ------------------------------------------------------------------


def rnd(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, x))


def signed(x, width):
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


def crnd_sat(value, k, width):
    return (sat(rnd(value[0], k), width), sat(rnd(value[1], k), width))


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


ZERO = (0, 0)

# ------------------------------------------------------------------
# Tone tables
# ------------------------------------------------------------------

LTF_LEFT = (+1, +1, -1, -1, +1, +1, -1, +1, -1, +1, +1, +1, +1,
            +1, +1, -1, -1, +1, +1, -1, +1, -1, +1, +1, +1, +1)
LTF_RIGHT = (+1, -1, -1, +1, +1, -1, +1, -1, +1, -1, -1, -1, -1,
             -1, +1, +1, -1, -1, +1, -1, +1, -1, +1, +1, +1, +1)
LTF_MIDDLE_80 = (-1, -1, -1, +1, +1, -1, +1, -1, +1, +1, -1)

PSI = {
    BW_20: (+1, +1, +1, -1),
    BW_40: (+1, +1, +1, -1, -1, +1),
    BW_80: (+1, +1, +1, -1, -1, +1, +1, +1),
}

PILOT_SUBCARRIERS = {
    BW_20: (-21, -7, 7, 21),
    BW_40: (-53, -25, -11, 11, 25, 53),
    BW_80: (-103, -75, -39, -11, 11, 39, 75, 103),
}


def ltf_sequence(bandwidth):
    """VHT-LTF values from the lowest subcarrier, 0 at null tones."""
    half = list(LTF_LEFT) + [+1] + list(LTF_RIGHT)
    if bandwidth == BW_20:
        values = [+1, +1] + list(LTF_LEFT) + [0] + list(LTF_RIGHT) + [-1, -1]
    elif bandwidth == BW_40:
        values = half + [-1, -1, -1, +1, 0, 0, 0, -1, +1, +1, -1] + half
    else:
        middle = list(LTF_MIDDLE_80)
        values = (half + middle + half + [+1, -1, +1, -1, 0, 0, 0, +1, -1, -1, +1]
                  + half + middle + half)
    edge = (len(values) - 1) // 2
    return dict(zip(range(-edge, edge + 1), values))


def pilot_polarity():
    """P(0) to P(126) from the x^7 + x^4 + 1 scrambler started from all ones."""
    state = [1] * 7
    values = []
    for _ in range(127):
        bit = state[6] ^ state[3]
        state = [bit] + state[:6]
        values.append(1 - 2 * bit)
    return tuple(values)


POLARITY = pilot_polarity()


@dataclass(frozen=True)
class ToneTable:
    bandwidth: int
    subcarriers: tuple
    ltf: tuple
    pilots: tuple
    psi: tuple

    @property
    def used(self):
        return len(self.subcarriers)

    @property
    def data_tones(self):
        return tuple(t for t in range(self.used) if t not in self.pilots)

    def pilot_number(self, t):
        return self.pilots.index(t) if t in self.pilots else None

    def pilot_value(self, symbol, number):
        return POLARITY[(symbol + 4) % 127] * self.psi[(number + symbol) % len(self.psi)]


def _tone_table(bandwidth):
    edge, gap = {BW_20: (28, 1), BW_40: (58, 2), BW_80: (122, 2)}[bandwidth]
    subcarriers = tuple(list(range(-edge, -gap + 1)) + list(range(gap, edge + 1)))
    ltf = ltf_sequence(bandwidth)
    pilots = tuple(subcarriers.index(k) for k in PILOT_SUBCARRIERS[bandwidth])
    return ToneTable(bandwidth, subcarriers, tuple(ltf[k] for k in subcarriers),
                     pilots, PSI[bandwidth])


TONE_TABLES = {bandwidth: _tone_table(bandwidth) for bandwidth in (BW_20, BW_40, BW_80)}

# ------------------------------------------------------------------
# Channel estimate and reciprocal
# ------------------------------------------------------------------


def estimate(y1, y2, L):
    """h1, h2 of one chain from its VHT-LTF1 and VHT-LTF2 samples."""
    difference = csub(y1, y2)
    total = cadd(y1, y2)
    h1 = (sat(rnd(L * difference[0], 3), EST_W), sat(rnd(L * difference[1], 3), EST_W))
    h2 = (sat(rnd(L * total[0], 3), EST_W), sat(rnd(L * total[1], 3), EST_W))
    return h1, h2


def total_gain(h1s, h2s):
    return sum(h[0] * h[0] + h[1] * h[1] for h in list(h1s) + list(h2s))


def gain8(G):
    return min(255, rnd(G, 10))


def reciprocal(G):
    """16-bit {z, u} of a 24-bit gain."""
    if G == 0:
        return 0
    z = 24 - G.bit_length()
    normal = G << z
    u = min(2047, ((1 << 35) + normal) // (2 * normal))
    return (z << 11) | u


def reciprocal_fields(recip):
    return recip >> 11, recip & 0x7FF


@dataclass(frozen=True)
class ChannelWord:
    h1: tuple
    h2: tuple
    gain: int
    gain8: int
    recip: int


def channel_word(ltf1, ltf2, L):
    """Channel word of one tone from the samples of every chain."""
    pairs = [estimate(y1, y2, L) for y1, y2 in zip(ltf1, ltf2)]
    h1s = tuple(pair[0] for pair in pairs)
    h2s = tuple(pair[1] for pair in pairs)
    G = total_gain(h1s, h2s)
    return ChannelWord(h1s, h2s, G, gain8(G), reciprocal(G))

# ------------------------------------------------------------------
# Lane products
# ------------------------------------------------------------------


def lane_products(h1, h2, y1, y2):
    """pA', pB', pC', pD' of one chain."""
    products = (cmul(conj(h1), y1), cmul(h2, conj(y2)),
                cmul(conj(h1), y2), cmul(h2, conj(y1)))
    return tuple(crnd_sat(product, 5, 16) for product in products)


def partial_sums(h1s, h2s, y1s, y2s, chain_enable):
    """A, B, C, D of one tone over the enabled chains."""
    sums = [ZERO] * 4
    for j in range(CHAINS):
        if chain_enable >> j & 1:
            products = lane_products(h1s[j], h2s[j], y1s[j], y2s[j])
            sums = [cadd(total, product) for total, product in zip(sums, products)]
    return tuple(sums)

# ------------------------------------------------------------------
# Pilot tracker
# ------------------------------------------------------------------


def pilot_product(w, y):
    return crnd_sat(cmul(conj(w), y), 6, 18)


def vector_angle(X, Y):
    """Vectoring CORDIC, 14-bit angle of X + jY."""
    theta = 0
    if X < 0:
        X, Y = -X, -Y
        theta = 8192
    for i, angle in enumerate(CORDIC_ANGLES):
        if Y >= 0:
            X, Y = X + (Y >> i), Y - (X >> i)
            theta += angle
        else:
            X, Y = X - (Y >> i), Y + (X >> i)
            theta -= angle
        assert -(1 << 26) <= X < (1 << 26) and -(1 << 26) <= Y < (1 << 26)
    return theta % PHASE_MOD


def pilot_phase(samples, weights, values):
    """phim from samples[m][j], weights w = h1 + h2 [m][j] and pilot values p[m]."""
    X = Y = 0
    for chain_samples, chain_weights, value in zip(samples, weights, values):
        S = ZERO
        for y, w in zip(chain_samples, chain_weights):
            S = cadd(S, pilot_product(w, y))
        X += value * S[0]
        Y += value * S[1]
    return vector_angle(X, Y)


@dataclass(frozen=True)
class LoopState:
    phase: int = 0
    frequency: int = 0


def loop_update(state, phim, kp, ki):
    """One data symbol of the phase loop, returns (state, phase word)."""
    predicted = (state.phase + state.frequency) % LOOP_MOD
    error = signed(phim - rnd(predicted, 8), PHASE_W)
    phase = (predicted + 2 * kp * error) % LOOP_MOD
    frequency = (state.frequency + 2 * ki * error) % LOOP_MOD
    return LoopState(phase, frequency), rnd(phase, 8) % PHASE_MOD

# ------------------------------------------------------------------
# Output stage
# ------------------------------------------------------------------


def trig(phase):
    """(c, s) of a 14-bit phase word, scaled by 2^10."""
    z = signed(phase, PHASE_W)
    if z >= 4096:
        x, y = 0, CORDIC_START
        z -= 4096
    elif z < -4096:
        x, y = 0, -CORDIC_START
        z += 4096
    else:
        x, y = CORDIC_START, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y = x - (y >> i), y + (x >> i)
            z -= angle
        else:
            x, y = x + (y >> i), y - (x >> i)
            z += angle
        assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)
    return sat(rnd(x, 4), OUT_W), sat(rnd(y, 4), OUT_W)


def rotate(value, c, s):
    """value (c + j s), each component sat20(rnd(x, 10))."""
    return crnd_sat(cmul(value, (c, s)), 10, 20)


def scale(S, recip):
    z, u = reciprocal_fields(recip)
    return sat(rnd(2 * S * u, 23 - z), OUT_W)


def output(sums, trig1, trig2, recip):
    """s1, s2 of a tone from A, B, C, D, (c1, s1), (c2, s2) and {z, u}."""
    A, B, C, D = sums
    c1, s1 = trig1
    c2, s2 = trig2
    rA = rotate(A, c1, -s1)
    rB = rotate(B, c2, s2)
    rC = rotate(C, c2, -s2)
    rD = rotate(D, c1, s1)
    S1 = cadd(rA, rB)
    S2 = csub(rC, rD)
    return ((scale(S1[0], recip), scale(S1[1], recip)),
            (scale(S2[0], recip), scale(S2[1], recip)))

# ------------------------------------------------------------------
# Port words
# ------------------------------------------------------------------


def pack_tone(samples):
    data = 0
    for j, (i_part, q_part) in enumerate(samples):
        data |= (i_part & 0xFFF) << (24 * j) | (q_part & 0xFFF) << (24 * j + 12)
    return data


def unpack_tone(data):
    return [(signed(data >> (24 * j), 12), signed(data >> (24 * j + 12), 12))
            for j in range(CHAINS)]


def pack_output(s1, s2, llr_gain):
    return ((s1[0] & 0xFFF) | (s1[1] & 0xFFF) << 12 | (s2[0] & 0xFFF) << 24
            | (s2[1] & 0xFFF) << 36 | llr_gain << 48)


def unpack_output(data):
    return ((signed(data, 12), signed(data >> 12, 12)),
            (signed(data >> 24, 12), signed(data >> 36, 12)), data >> 48 & 0xFF)

# ------------------------------------------------------------------
# Packet level
# ------------------------------------------------------------------


@dataclass(frozen=True)
class Tone:
    data: int
    first: bool = False
    last: bool = False
    symbol_start: bool = False


@dataclass(frozen=True)
class OutputWord:
    packet: int
    first: bool
    last: bool
    data: int


@dataclass
class PacketResult:
    number: int
    control: int
    loop_gain: int
    flags: int = 0
    phase: int = 0
    phase_defined: bool = False
    phase_words: list = field(default_factory=list)
    phase_register: int = 0
    words: int = 0


@dataclass
class StreamResult:
    words: list
    packets: list
    packet_count: int
    status: int
    phase: int


class _Packet:
    KIND_LTF1, KIND_LTF2, KIND_SIGB, KIND_DATA = range(4)

    def __init__(self, result):
        self.result = result
        self.chain_enable = result.control & 0xFF
        bandwidth = result.control >> 8 & 3
        self.kp = result.loop_gain & 0xFF
        self.ki = result.loop_gain >> 8 & 0xFF
        self.dropped = self.chain_enable == 0 or bandwidth == BW_RESERVED
        if self.dropped:
            result.flags |= ERR_DROP
            return
        self.table = TONE_TABLES[bandwidth]
        self.symbol = 0
        self.tone = 0
        self.ltf1 = {}
        self.channel = {}
        self.slots = {}
        self.pilots = []
        self.loop = LoopState()
        self.pair_phase = {}

    def feed(self, data, last, words):
        if self.dropped:
            return
        samples = [sample if self.chain_enable >> j & 1 else ZERO
                   for j, sample in enumerate(unpack_tone(data))]
        t = self.tone
        kind = min(self.symbol, self.KIND_DATA)

        if kind == self.KIND_LTF1:
            self.ltf1[t] = samples
        elif kind == self.KIND_LTF2:
            self.channel[t] = channel_word(self.ltf1[t], samples, self.table.ltf[t])
        elif kind == self.KIND_DATA:
            self._data_tone(t, samples)

        symbol_end = t == self.table.used - 1
        normal = False
        if symbol_end and kind == self.KIND_DATA:
            number = self.symbol - 3
            if number % 2:
                normal = last
                self._combine(number - 1, last, words)

        if last and not normal:
            if not symbol_end or kind != self.KIND_DATA:
                self.result.flags |= ERR_TONES
            else:
                self.result.flags |= ERR_ODD

        self.tone += 1
        if self.tone == self.table.used:
            self.tone = 0
            self.symbol += 1

    def close_by_first(self):
        if not self.dropped:
            self.result.flags |= ERR_TONES

    def _data_tone(self, t, samples):
        number = self.symbol - 3
        if t == 0:
            self.slots[number] = {}
            self.pilots = []
        self.slots[number][t] = samples

        pilot = self.table.pilot_number(t)
        if pilot is None:
            return
        self.pilots.append((samples, [cadd(h1, h2) for h1, h2 in
                                      zip(self.channel[t].h1, self.channel[t].h2)]))
        if pilot == len(self.table.pilots) - 1:
            values = [self.table.pilot_value(number, m) for m in range(len(self.pilots))]
            phim = pilot_phase([entry[0] for entry in self.pilots],
                               [entry[1] for entry in self.pilots], values)
            self.loop, word = loop_update(self.loop, phim, self.kp, self.ki)
            self.pair_phase[number] = word
            self.result.phase_words.append(word)
            self.result.phase = word
            self.result.phase_defined = True

    def _combine(self, first_symbol, last, words):
        slot1 = self.slots.pop(first_symbol)
        slot2 = self.slots.pop(first_symbol + 1)
        trig1 = trig(self.pair_phase[first_symbol])
        trig2 = trig(self.pair_phase[first_symbol + 1])
        tones = self.table.data_tones
        for position, t in enumerate(tones):
            channel = self.channel[t]
            sums = partial_sums(channel.h1, channel.h2, slot1[t], slot2[t], self.chain_enable)
            s1, s2 = output(sums, trig1, trig2, channel.recip)
            words.append(OutputWord(self.result.number,
                                    first_symbol == 0 and position == 0,
                                    last and position == len(tones) - 1,
                                    pack_output(s1, s2, channel.gain8)))
            self.result.words += 1


def run_stream(tones, registers):
    """Demapper words, packet results and status for a sequence of FFT tones.

    registers[i] is the (CONTROL, LOOP_GAIN) pair in force at the i-th tone
    that carries fft_first.
    """
    words = []
    packets = []
    current = None
    status = 0
    phase = 0

    for tone in tones:
        if tone.first:
            if current is not None:
                current.close_by_first()
            control, loop_gain = registers[len(packets)]
            result = PacketResult(len(packets), control, loop_gain)
            packets.append(result)
            current = _Packet(result)
        elif current is None:
            continue

        current.feed(tone.data, tone.last, words)
        if tone.last:
            current = None

    for result in packets:
        status |= result.flags
        if result.phase_defined:
            phase = result.phase
        result.phase_register = phase
    return StreamResult(words, packets, len(packets) % (1 << 16), status, phase)

# ------------------------------------------------------------------
# Transmitter
# ------------------------------------------------------------------


def qam_symbol(rng, order):
    side = int(math.isqrt(order))
    levels = [2 * i - side + 1 for i in range(side)]
    norm = math.sqrt(2 * (side * side - 1) / 3)
    return complex(rng.choice(levels), rng.choice(levels)) / norm


def random_channel(rng, table, taps=4, peak=2.4):
    """Frequency-selective channel H[stream][t] of one chain."""
    responses = []
    for _ in range(2):
        weights = [math.exp(-l / 1.5) for l in range(taps)]
        norm = math.sqrt(sum(weights))
        coefficients = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * math.sqrt(w / 2) / norm
                        for w in weights]
        responses.append([sum(c * cmath.exp(-2j * math.pi * k * l / (64 * (1 << table.bandwidth)))
                              for l, c in enumerate(coefficients))
                          for k in table.subcarriers])
    largest = max(abs(h1) + abs(h2) for h1, h2 in zip(*responses))
    if largest > peak:
        responses = [[h * peak / largest for h in response] for response in responses]
    return responses


def flat_channel(table, h1, h2):
    return [[complex(h1)] * table.used, [complex(h2)] * table.used]


def quantize(value):
    return (sat(math.floor(value.real + 0.5), SAMPLE_W), sat(math.floor(value.imag + 0.5), SAMPLE_W))


@dataclass
class TxPacket:
    control: int
    loop_gain: int
    tones: list
    symbols: list
    channels: list


def transmit(rng, bandwidth, chain_enable, data_symbols, amplitude=320, qam=16,
             channels=None, phase_offset=0.0, phase_step=0.0, noise=0.0,
             data=None, loop_gain=LOOP_GAIN_RESET, control=None, psi=None):
    """One packet at the FFT port with the standard STBC mapping.

    channels[j] = [H1 list, H2 list] over the used tones; data, if given, is a
    list of (s1 list, s2 list) per pair over the data tones. psi, if given,
    replaces the model's own pilot pattern of the bandwidth.
    """
    table = TONE_TABLES[bandwidth]
    if psi is None:
        psi = table.psi
    if channels is None:
        channels = [random_channel(rng, table) for _ in range(CHAINS)]
    if data is None:
        data = [([qam_symbol(rng, qam) for _ in table.data_tones],
                 [qam_symbol(rng, qam) for _ in table.data_tones])
                for _ in range((data_symbols + 1) // 2)]

    def garbage():
        return (rng.randint(-2048, 2047), rng.randint(-2048, 2047))

    def noisy(value):
        if noise:
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        return quantize(value)

    def symbol(values):
        tones = []
        for t in range(table.used):
            samples = [noisy(values(j, t)) if chain_enable >> j & 1 else garbage()
                       for j in range(CHAINS)]
            tones.append(Tone(pack_tone(samples), symbol_start=t == 0))
        return tones

    def ltf(sign_h1, t, j):
        H1, H2 = channels[j][0][t], channels[j][1][t]
        L = table.ltf[t]
        if t in table.pilots:
            return sign_h1 * amplitude * (H1 + H2) * L
        return amplitude * (sign_h1 * H1 + H2) * L

    tones = symbol(lambda j, t: ltf(+1, t, j))
    tones += symbol(lambda j, t: ltf(-1, t, j))
    tones += symbol(lambda j, t: complex(rng.gauss(0, amplitude / 2), rng.gauss(0, amplitude / 2)))

    data_index = {t: i for i, t in enumerate(table.data_tones)}
    for n in range(data_symbols):
        rotation = cmath.exp(1j * (phase_offset + phase_step * (n + 1)))
        s1s, s2s = data[n // 2]

        def value(j, t, n=n, rotation=rotation, s1s=s1s, s2s=s2s):
            H1, H2 = channels[j][0][t], channels[j][1][t]
            m = table.pilot_number(t)
            if m is not None:
                value = POLARITY[(n + 4) % 127] * psi[(m + n) % len(psi)]
                return amplitude * (H1 + H2) * value * rotation
            s1, s2 = s1s[data_index[t]], s2s[data_index[t]]
            if n % 2 == 0:
                return amplitude * (H1 * s1 - H2 * s2.conjugate()) * rotation
            return amplitude * (H1 * s2 + H2 * s1.conjugate()) * rotation

        tones += symbol(value)

    tones[0] = Tone(tones[0].data, first=True, symbol_start=True)
    tones[-1] = Tone(tones[-1].data, last=True, symbol_start=tones[-1].symbol_start)
    if control is None:
        control = bandwidth << 8 | chain_enable
    return TxPacket(control, loop_gain, tones, data, channels)


def cut_last(packet, symbol, tone):
    """Close the packet with fft_last on a tone of a given symbol (0 = VHT-LTF1)."""
    used = TONE_TABLES[packet.control >> 8 & 3].used
    index = symbol * used + tone
    tones = packet.tones[:index + 1]
    tones[-1] = Tone(tones[-1].data, last=True, symbol_start=tones[-1].symbol_start)
    packet.tones = tones
    return packet


def cut_before(packet, symbol, tone):
    """Stop the packet before a tone, without fft_last."""
    used = TONE_TABLES[packet.control >> 8 & 3].used
    packet.tones = packet.tones[:symbol * used + tone]
    return packet

# ------------------------------------------------------------------
# Self-check
# ------------------------------------------------------------------


def _flat_random_channel(rng, table):
    return [[cmath.rect(rng.uniform(0.5, 1.0), rng.uniform(-math.pi, math.pi))] * table.used
            for _ in range(2)]


def _float_combiner(packet, result):
    """s1, s2 per word in floating point from the model's own estimates and phases."""
    table = TONE_TABLES[packet.control >> 8 & 3]
    chain_enable = packet.control & 0xFF
    used = table.used

    def samples(index):
        return [complex(*sample) if chain_enable >> j & 1 else 0j
                for j, sample in enumerate(unpack_tone(packet.tones[index].data))]

    channel = {}
    for t in range(used):
        word = channel_word([(int(y.real), int(y.imag)) for y in samples(t)],
                            [(int(y.real), int(y.imag)) for y in samples(used + t)], table.ltf[t])
        channel[t] = ([complex(*h) for h in word.h1], [complex(*h) for h in word.h2], word.gain)
    phases = [cmath.exp(1j * 2 * math.pi * word / PHASE_MOD)
              for word in result.packets[0].phase_words]
    for pair in range(len(phases) // 2):
        rotation1, rotation2 = phases[2 * pair], phases[2 * pair + 1]
        for t in table.data_tones:
            h1s, h2s, G = channel[t]
            y1s = samples((3 + 2 * pair) * used + t)
            y2s = samples((4 + 2 * pair) * used + t)
            A = sum(h1.conjugate() * y1 for h1, y1 in zip(h1s, y1s))
            B = sum(h2 * y2.conjugate() for h2, y2 in zip(h2s, y2s))
            C = sum(h1.conjugate() * y2 for h1, y2 in zip(h1s, y2s))
            D = sum(h2 * y1.conjugate() for h2, y1 in zip(h2s, y1s))
            s1 = (A / rotation1 + B * rotation2) * 128 / G
            s2 = (C / rotation2 - D * rotation1) * 128 / G
            yield s1, s2


def _largest_error(words, references, least_gain=0):
    worst = 0
    for word, (x1, x2) in zip(words, references):
        s1, s2, llr_gain = unpack_output(word.data)
        if llr_gain < least_gain:
            continue
        for got, want in ((s1[0], x1.real), (s1[1], x1.imag), (s2[0], x2.real), (s2[1], x2.imag)):
            worst = max(worst, abs(got - want))
    return worst


def _self_check():
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    # tone tables
    expected_pilots = {BW_20: (7, 21, 34, 48), BW_40: (5, 33, 47, 66, 80, 108),
                       BW_80: (19, 47, 83, 111, 130, 158, 194, 222)}
    for bandwidth, table in TONE_TABLES.items():
        check(table.used == {BW_20: 56, BW_40: 114, BW_80: 242}[bandwidth], "used tones")
        check(table.pilots == expected_pilots[bandwidth], "pilot indices")
        check(0 not in table.ltf, "training value at a used tone")
    check(POLARITY[:16] == (1, 1, 1, 1, -1, -1, -1, 1, -1, -1, -1, -1, 1, 1, -1, 1),
          "pilot polarity")

    # pilot patterns against the standard
    # Typed from IEEE Std 802.11-2020, 19.3.11.10 (pilot subcarriers, single
    # stream row of the HT 40 MHz table) and 21.3.10.10 (pilot subcarriers),
    # and kept apart from PSI, so that a wrong row in PSI is found here.
    standard_psi = {
        BW_20: (+1, +1, +1, -1),
        BW_40: (+1, +1, +1, -1, -1, +1),
        BW_80: (+1, +1, +1, -1, -1, +1, +1, +1),
    }
    for bandwidth, pattern in standard_psi.items():
        check(PSI[bandwidth] == pattern and TONE_TABLES[bandwidth].psi == pattern,
              f"pilot pattern at bandwidth {bandwidth}: {PSI[bandwidth]}, standard {pattern}")

    # design review case DR-1: h1 = 1, h2 = 0, s1 = s2 = 1
    rng = random.Random(1)
    for bandwidth in (BW_20, BW_40, BW_80):
        table = TONE_TABLES[bandwidth]
        for chain_enable in (0xFF, 0x01, 0x5A):
            ones = [([1 + 0j] * len(table.data_tones), [1 + 0j] * len(table.data_tones))]
            packet = transmit(rng, bandwidth, chain_enable, 2, amplitude=256,
                              channels=[flat_channel(table, 1, 0)] * CHAINS, data=ones)
            result = run_stream(packet.tones, [(packet.control, packet.loop_gain)])
            outputs = {unpack_output(word.data)[:2] for word in result.words}
            check(outputs == {((512, 0), (512, 0))},
                  f"DR-1 at bandwidth {bandwidth} chains {chain_enable:#04x}: {sorted(outputs)[:3]}")
            check(len(result.words) == len(table.data_tones) and result.words[-1].last
                  and result.words[0].first and result.packets[0].flags == 0,
                  "DR-1 framing")

    # 512 x the symbol, flat channels, no noise or phase
    symbol_error = 0
    for trial in range(12):
        bandwidth = trial % 3
        table = TONE_TABLES[bandwidth]
        channels = [_flat_random_channel(rng, table) for _ in range(CHAINS)]
        packet = transmit(rng, bandwidth, (0xFF, 0x0F, 0xA5, 0xF0)[trial % 4], 4,
                          qam=(16, 64)[trial % 2], channels=channels)
        result = run_stream(packet.tones, [(packet.control, packet.loop_gain)])
        check(len(result.words) == 2 * len(table.data_tones), "word count")
        references = [(s1 * 512, s2 * 512) for s1s, s2s in packet.symbols
                      for s1, s2 in zip(s1s, s2s)]
        symbol_error = max(symbol_error, _largest_error(result.words, references))
    check(symbol_error <= 8, f"largest error {symbol_error:.2f} LSB against 512 x the symbol")

    # arithmetic against a floating-point combiner
    # Tones below a gain8 of 16 are left out because the product rounding
    # then dominates.
    combiner_error = 0
    for trial in range(12):
        bandwidth = trial % 3
        packet = transmit(rng, bandwidth, (0xFF, 0x81, 0x0F, 0xA5, 0x01, 0x10)[trial % 6], 4,
                          qam=64, noise=2.0, phase_offset=rng.uniform(-3, 3),
                          phase_step=rng.uniform(-0.05, 0.05))
        result = run_stream(packet.tones, [(packet.control, packet.loop_gain)])
        references = list(_float_combiner(packet, result))
        check(len(references) == len(result.words), "float combiner word count")
        combiner_error = max(combiner_error, _largest_error(result.words, references, 16))
    check(combiner_error <= 2, f"largest error {combiner_error:.2f} LSB against the float combiner")

    # packet closing
    table = TONE_TABLES[BW_20]
    packets = [
        cut_last(transmit(rng, BW_20, 0xFF, 4), 6, 20),
        cut_last(transmit(rng, BW_20, 0xFF, 4), 5, 55),
        cut_before(transmit(rng, BW_20, 0xFF, 4), 5, 30),
        transmit(rng, BW_20, 0x00, 2),
        transmit(rng, BW_20, 0xFF, 2, control=0x3FF),
        transmit(rng, BW_20, 0xFF, 2),
    ]
    stray = [Tone(pack_tone([(5, 5)] * CHAINS))] * 3
    tones = stray + [tone for packet in packets for tone in packet.tones] + stray
    result = run_stream(tones, [(p.control, p.loop_gain) for p in packets])
    flags = [p.flags for p in result.packets]
    counts = [p.words for p in result.packets]
    check(flags == [ERR_TONES, ERR_ODD, ERR_TONES, ERR_DROP, ERR_DROP, 0], f"closing flags {flags}")
    check(counts == [52, 52, 52, 0, 0, 52], f"closing word counts {counts}")
    check([w.last for w in result.words].count(True) == 1 and result.words[-1].last, "dm_last")
    check([w.first for w in result.words].count(True) == 4, "dm_first")
    check(result.packet_count == 6 and result.status == ERR_TONES | ERR_ODD | ERR_DROP, "status")

    if failures:
        for text in failures:
            print("  " + text)
        print("SELF-CHECK FAIL")
        return 1
    print(f"  largest error against 512 x the symbol:      {symbol_error:.2f} LSB")
    print(f"  largest error against the float combiner:    {combiner_error:.2f} LSB")
    print("SELF-CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Kerava-STBC reference model")
    parser.add_argument("--self-check", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_check:
        return _self_check()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
