#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_cases.py  Testbench case folders from the reference model
# ------------------------------------------------------------------
"""Writes tests/cases/RUN/ for every testbench run."""

import argparse
import cmath
import math
import random
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import kerava_model as model  # noqa: E402
from kerava_model import BW_20, BW_40, BW_80, CHAINS, TONE_TABLES, Tone  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Pilot pattern of 40 MHz data symbols, typed from IEEE Std 802.11-2020,
# 19.3.11.10 (single stream row of the HT 40 MHz table) and 21.3.10.10,
# apart from the model's own table, so that the pilot_check transmitter does
# not share a fault of the model
STANDARD_PSI_40 = (+1, +1, +1, -1, -1, +1)

# ------------------------------------------------------------------
# Packet builders
# ------------------------------------------------------------------


def loop_gain(kp, ki):
    return ki << 8 | kp


def general(rng, bandwidth, chain_enable, data_symbols, qam=16, gains=model.LOOP_GAIN_RESET,
            phase_step=None, control=None, wide=False):
    """Packet on random channels with noise, a phase offset and a residual frequency.

    A wide packet starts its data at any phase, so that every quadrant of both
    CORDICs is used, at the cost of large errors until the loop settles.
    """
    if phase_step is None:
        phase_step = rng.uniform(-0.03, 0.03)
    offset = rng.uniform(-3.1, 3.1) if wide else rng.uniform(-0.15, 0.15)
    return model.transmit(rng, bandwidth, chain_enable, data_symbols, qam=qam,
                          phase_offset=offset, phase_step=phase_step,
                          noise=1.5, loop_gain=gains, control=control)


def sign_check(rng, bandwidth):
    """h1 = 1 and h2 = 0 on every chain, s1 = s2 = 1 then 16-QAM, no noise or phase."""
    table = TONE_TABLES[bandwidth]
    count = len(table.data_tones)
    ones = ([1 + 0j] * count, [1 + 0j] * count)
    qam = ([model.qam_symbol(rng, 16) for _ in range(count)],
           [model.qam_symbol(rng, 16) for _ in range(count)])
    channels = [model.flat_channel(table, 1, 0)] * CHAINS
    return model.transmit(rng, bandwidth, 0xFF, 4, amplitude=256, channels=channels,
                          data=[ones, qam])


def stress(rng, bandwidth, data_symbols):
    """Noiseless packet whose tones reach the limits of every format.

    A few tones have no channel (G = 0) or almost none, a few overdrive the
    FFT port and the estimate, and a run of data tones is sent four times too
    large so that the output saturates.
    """
    table = TONE_TABLES[bandwidth]
    channels = [model.random_channel(rng, table) for _ in range(CHAINS)]
    overrides = {3: (0, 0), 4: (0, 0), 10: (0.003, 0.002j), 11: (0.01, -0.01),
                 20: (6.5 + 1j, 0.3), 21: (-6.2j, 0.4), 22: (5 - 4j, -0.2j)}
    for chain in channels:
        for t, (h1, h2) in overrides.items():
            chain[0][t] = h1 * (1 + 0.05 * rng.random())
            chain[1][t] = h2
    data = []
    for _ in range(data_symbols // 2):
        streams = []
        for _ in range(2):
            streams.append([model.qam_symbol(rng, 64) * (4 if 30 <= t < 40 else 1)
                            for t in table.data_tones])
        data.append(tuple(streams))
    return model.transmit(rng, bandwidth, 0xFF, data_symbols, channels=channels, data=data,
                          phase_offset=rng.uniform(-0.15, 0.15), phase_step=0.02)


def pilot_check(rng):
    """Chain 0 only, QPSK, pilots from the standard's pattern.

    Both streams pass the same two-path channel 1 - 0.9 e^(-j 2 pi k 12.2 / 128),
    whose fades weigh the six pilots unevenly, so that a wrong sign on two
    pilots can turn a symbol's measured phase around.
    """
    table = TONE_TABLES[BW_40]
    response = [1 + 0.9 * cmath.exp(1j * math.pi) * cmath.exp(-2j * math.pi * k * 12.2 / 128)
                for k in table.subcarriers]
    channels = [[response, response]] * CHAINS
    return model.transmit(rng, BW_40, 0x01, 6, amplitude=512, qam=4, channels=channels,
                          noise=0.3, loop_gain=loop_gain(128, 0), psi=STANDARD_PSI_40)


def stray_tones(rng, count):
    tones = []
    for index in range(count):
        samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(CHAINS)]
        tones.append(Tone(model.pack_tone(samples), symbol_start=index == 0))
    return tones

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------


def workload(rng):
    return [general(rng, BW_80, 0xFF, 4, qam=64) for _ in range(3)]


def partial(rng):
    return [general(rng, BW_40, 0xA5, 4, qam=64) for _ in range(3)]


def bw20(rng):
    return [sign_check(rng, BW_20), general(rng, BW_20, 0xFF, 4)]


def stalls(rng):
    return [general(rng, BW_40, 0xFF, 4, wide=True),
            general(rng, BW_40, 0xFF, 2, wide=True),
            stress(rng, BW_40, 6)]


def reset_core(rng):
    return [general(rng, BW_20, 0xFF, 4) for _ in range(4)]


def reset_fabric(rng):
    return [general(rng, BW_20, 0xFF, 4) for _ in range(3)]


def reset_both(rng):
    return [general(rng, BW_20, 0xFF, 4) for _ in range(3)]


def registers(rng):
    return [
        general(rng, BW_40, 0x0F, 4, gains=loop_gain(128, 0), wide=True),
        general(rng, BW_80, 0xFF, 4, qam=64, gains=loop_gain(255, 255), phase_step=0.08),
        general(rng, BW_40, 0x3C, 4, gains=loop_gain(40, 4), phase_step=-0.05),
    ]


def malformed(rng):
    # Stray tones before the first packet and after a closed one are taken
    # and dropped by the block.
    return [
        stray_tones(rng, 4),
        model.cut_last(general(rng, BW_20, 0xFF, 4), 6, 50),
        stray_tones(rng, 6),
        model.cut_last(general(rng, BW_20, 0xFF, 4), 5, 55),
        model.cut_before(general(rng, BW_20, 0xFF, 4), 5, 30),
        general(rng, BW_20, 0x00, 2),
        general(rng, BW_20, 0xFF, 2, control=0x3FF),
        general(rng, BW_20, 0xFF, 4),
    ]


def back_to_back(rng):
    packets = [general(rng, BW_80, 0x81, 6, qam=64, wide=True) for _ in range(3)]
    return packets + [pilot_check(rng)]


def handover(rng):
    return [general(rng, BW_80, 0xFF, 4, qam=64),
            general(rng, BW_80, 0x24, 4, qam=64),
            general(rng, BW_80, 0xFF, 4, qam=64)]


# name, builder, seed, packets whose sent symbols are checked
RUNS = [
    ("workload",     workload,     101, ()),
    ("partial",      partial,      102, ()),
    ("bw20",         bw20,         103, ()),
    ("stalls",       stalls,       104, ()),
    ("reset_core",   reset_core,   105, ()),
    ("reset_fabric", reset_fabric, 106, ()),
    ("reset_both",   reset_both,   107, ()),
    ("registers",    registers,    108, ()),
    ("malformed",    malformed,    109, ()),
    ("back_to_back", back_to_back, 110, (3,)),
    ("handover",     handover,     111, ()),
]

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def sent_words(spans, result, checked):
    """512 x the sent s1, s2 of every expected word, flagged in the checked packets."""
    values = []
    for index, (packet, _, _) in enumerate(spans):
        for s1s, s2s in packet.symbols:
            for s1, s2 in zip(s1s, s2s):
                values.append((index in checked, tuple(math.floor(512 * part + 0.5)
                                    for part in (s1.real, s1.imag, s2.real, s2.imag))))
    assert len(values) == len(result.words)

    lines = []
    largest = 0
    for word, (flag, sent) in zip(result.words, values):
        if not flag:
            lines.append(0)
            continue
        s1, s2, _ = model.unpack_output(word.data)
        largest = max([largest] + [abs(got - want) for got, want in zip(s1 + s2, sent)])
        lines.append(1 << 48 | sum((part & 0xFFF) << (12 * i) for i, part in enumerate(sent)))
    return lines, largest


def write_run(name, items, cases=CASES, checked=()):
    tones = []
    spans = []
    for item in items:
        if isinstance(item, list):
            tones += item
            continue
        spans.append((item, len(tones), len(item.tones)))
        tones += item.tones

    result = model.run_stream(tones, [(packet.control, packet.loop_gain) for packet, _, _ in spans])
    assert len(result.packets) == len(spans)

    folder = cases / name
    folder.mkdir(parents=True, exist_ok=True)

    lines = [int(tone.symbol_start) << 194 | int(tone.last) << 193 | int(tone.first) << 192
             | tone.data for tone in tones]
    write_lines(folder / "tones.hex", lines, 49)

    words = [(word.packet & 0x3FF) << 58 | int(word.last) << 57 | int(word.first) << 56
             | word.data for word in result.words]
    write_lines(folder / "expected.hex", words, 17)

    records = []
    word_index = 0
    for (packet, first_line, line_count), outcome in zip(spans, result.packets):
        status = int(outcome.phase_defined) << 31 | outcome.phase_register << 16 | outcome.flags
        fields = (packet.control, packet.loop_gain, first_line, line_count,
                  word_index, outcome.words, status)
        word_index += outcome.words
        record = 0
        for value in fields:
            record = record << 32 | value
        records.append(record)
    write_lines(folder / "packets.hex", records, 56)

    write_lines(folder / "counts.hex", (len(spans), len(tones), len(words)), 8)

    note = ""
    if checked:
        lines, largest = sent_words(spans, result, checked)
        write_lines(folder / "sent.hex", lines, 13)
        note = f"  model error {largest} LSB against the sent symbols"

    size = sum(path.stat().st_size for path in folder.iterdir())
    flags = " ".join(f"{outcome.flags:x}" for outcome in result.packets)
    print(f"{name:<14} {len(spans):>3} packets {len(tones):>6} tones {len(words):>5} words"
          f" {size / 1024:>7.1f} KiB  flags {flags}{note}")
    return size


README = """\
.. ------------------------------------------------------------------
.. README.rst  Testbench cases of the reference model
.. ------------------------------------------------------------------

===============
Testbench cases
===============

1. Origin
=========

Each folder here holds the tones and the expected results of one testbench
run (``+test=RUN``) and is named after it. The folders are written by
``model/make_cases.py`` from the reference model ``model/kerava_model.py``
with fixed seeds, so they are never edited by hand. After a change of the
model they are rebuilt with ``python3 model/make_cases.py``.

The packets of each folder are listed below. Channels are random and
frequency selective, with noise of 1.5 LSB and a residual frequency, unless
stated otherwise. The idle run has no folder.

.. list-table:: Packets by run
   :header-rows: 1

   * - Run
     - Packets
     - Contents
   * - workload
     - 3
     - 80 MHz, 8 chains, 4 data symbols, 64-QAM
   * - partial
     - 3
     - 40 MHz, chains 0xA5, 4 data symbols, 64-QAM
   * - bw20
     - 2
     - 20 MHz, 8 chains, 4 data symbols. Packet 0 has h1 = 1 and h2 = 0
       without noise or phase, s1 = s2 = 1 in its first pair (every word
       +512) and 16-QAM in its second.
   * - stalls
     - 3
     - 40 MHz, 8 chains, 4, 2 and 6 data symbols. Packet 2 has tones without
       channel, overdriven tones and data at four times the scale, which
       reach every saturation of the datapath.
   * - reset_core
     - 4
     - 20 MHz, 8 chains, 4 data symbols
   * - reset_fabric, reset_both
     - 3
     - 20 MHz, 8 chains, 4 data symbols
   * - registers
     - 3
     - 40 MHz chains 0x0F, 80 MHz chains 0xFF and 40 MHz chains 0x3C, with
       loop gains (KP, KI) of (128, 0), (255, 255) and (40, 4)
   * - malformed
     - 6
     - 20 MHz: closed by ``fft_last`` in data symbol 3, closed after three
       data symbols, cut by ``fft_first`` in data symbol 2, chain enables 0,
       bandwidth code 3, then a good packet. Tones outside any packet are
       offered before packet 0 and after it.
   * - back_to_back
     - 4
     - Packets 0 to 2: 80 MHz, chains 0x81, 6 data symbols, 64-QAM. Packet
       3: 40 MHz, chain 0 only (CONTROL 0x101), loop gains (128, 0), 6 data
       symbols of QPSK. Both streams of packet 3 pass the two-path channel
       1 + 0.9 e^(j pi) e^(-j 2 pi k 12.2 / 128) at subcarrier k, with noise
       of 0.3 LSB and no phase, and its pilots are built from the pattern of
       the standard typed into the generator, not from the model's.
   * - handover
     - 3
     - 80 MHz, chains 0xFF, 0x24 and 0xFF, 4 data symbols, 64-QAM

Packets 0 and 1 of stalls, packet 0 of registers and packets 0 to 2 of
back_to_back start their data at any phase, so that both CORDICs are used in
every quadrant. The others start within 0.15 rad of the training symbols.

The back_to_back folder also holds the symbols that were sent in packet 3,
so that the testbench can find a fault that the model and the RTL share. Its
40 MHz pilot pattern is the single-stream row of the HT 40 MHz pilot table,
+1 +1 +1 -1 -1 +1, of IEEE Std 802.11-2020, 19.3.11.10 (pilot subcarriers),
which 21.3.10.10 (pilot subcarriers) applies to every space-time stream of a
VHT packet.

2. Files
========

Every file is read with ``$readmemh``. It holds one value per line, most
significant digit first, without comments or address markers. The files of a
folder are listed below.

.. list-table:: Files of a case folder
   :header-rows: 1

   * - File
     - Line
     - Contents
   * - ``counts.hex``
     - 8 digits, 3 lines
     - Number of packets, of tone lines and of expected words
   * - ``tones.hex``
     - 49 digits (196 bits)
     - One tone offered at the FFT port, in order
   * - ``expected.hex``
     - 17 digits (68 bits)
     - One demapper word, in order
   * - ``packets.hex``
     - 56 digits (seven 32-bit words, word 0 most significant)
     - One packet, in order
   * - ``sent.hex``
     - 13 digits (49 bits), back_to_back only
     - The sent s1 and s2 of one demapper word, in the order of
       ``expected.hex``

The fields of a tone line are given below. The symbol start bit paces the
testbench and is not a port.

.. list-table:: Tone line
   :header-rows: 1

   * - Bits
     - Field
   * - 195
     - 0
   * - 194
     - First tone of a symbol
   * - 193
     - ``fft_last``
   * - 192
     - ``fft_first``
   * - 191:0
     - ``fft_data``

Tone lines that lie outside every packet's range are tones offered outside a
packet, which the block takes and drops.

The fields of an expected line are given below.

.. list-table:: Expected line
   :header-rows: 1

   * - Bits
     - Field
   * - 67:58
     - Packet number, counted from 0
   * - 57
     - ``dm_last``
   * - 56
     - ``dm_first``
   * - 55:0
     - ``dm_data``

The words of a packet line are given below.

.. list-table:: Packet line
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - CONTROL value written before the packet's first tone
   * - 1
     - LOOP_GAIN value written before the packet's first tone
   * - 2
     - Index of the packet's first line in ``tones.hex``
   * - 3
     - Number of its lines in ``tones.hex``
   * - 4
     - Index of its first word in ``expected.hex``
   * - 5
     - Number of its words in ``expected.hex``
   * - 6
     - Bits 29:16 hold the PHASE value expected after the packet. Bit 31 is
       set when the packet tracked a data symbol itself (a data symbol's last
       pilot was sent), and otherwise the field repeats the value after the
       packet before. Bits 3:1 hold the STATUS error flags that the packet
       sets (ERR_TONES, ERR_ODD, ERR_DROP).

The fields of a sent line are given below. Each holds 512 times the sent
symbol, rounded half up, the value that the block gives for an exact
channel, as a 12-bit two's complement number. Bit 48 is set on the words
that are compared, and the line is zero elsewhere.

.. list-table:: Sent line
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - s1 I
   * - 23:12
     - s1 Q
   * - 35:24
     - s2 I
   * - 47:36
     - s2 Q
   * - 48
     - Compared
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES, help="folder to write, tests/cases by default")
    cases = parser.parse_args().out

    if cases.exists():
        for folder in cases.iterdir():
            if folder.is_dir():
                shutil.rmtree(folder)
    cases.mkdir(parents=True, exist_ok=True)

    total = 0
    for name, build, seed, checked in RUNS:
        total += write_run(name, build(random.Random(seed)), cases, checked)
    (cases / "README.rst").write_text(README)
    print(f"total {total / 1024:.1f} KiB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
