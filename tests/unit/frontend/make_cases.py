"""Writes the front end unit cases into tests/cases/frontend_unit, or into the folder given."""

import math
import os
import sys

import numpy as np

import frontend_model as fm

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, '..', '..', 'cases', 'frontend_unit')


def raised_cosine(t, beta=0.35):
    t = np.asarray(t, dtype=float)
    out = np.sinc(t) * np.cos(math.pi * beta * t)
    den = 1 - (2 * beta * t) ** 2
    small = np.abs(den) < 1e-9
    out = np.where(small, math.pi / 4 * np.sinc(1 / (2 * beta)), out / np.where(small, 1, den))
    return out


def chu_symbols():
    n = np.arange(256)
    return np.exp(1j * math.pi * n * n / 256)


def qpsk_block(rng):
    bits = rng.integers(0, 2, 512)
    sym = np.zeros(256, complex)
    for n in range(256):
        b_re = bits[fm.deinterleave(2 * n)]
        b_im = bits[fm.deinterleave(2 * n + 1)]
        sym[n] = ((1 - 2 * b_re) + 1j * (1 - 2 * b_im)) / math.sqrt(2)
    return sym, bits


def llr_words(bits, rng, flip=0.03):
    words = [int(rng.integers(0, 65536)) for _ in range(256)]
    for t in range(256):
        value = 0
        for b in range(2):
            bit = bits[2 * t + b]
            magnitude = int(rng.integers(0, 128))
            llr = magnitude if bit == 0 else -magnitude
            if rng.random() < flip:
                llr = -llr
            if magnitude == 0:
                llr = 0 if bit == 0 else -1
            value |= (llr & 0xFF) << (8 * b)
        words.append(value)
    return words


def synthesize(symbol_blocks, alpha, f_offset, gains, phases, amplitude, snr_db, preroll, tail, rng,
               sync_shift=None):
    """Receiver samples of four hydrophones and the sync sample of each block."""
    symbols = np.concatenate(symbol_blocks)
    nblocks = len(symbol_blocks)
    start = -0.25
    syncs = []
    for b in range(nblocks):
        position = preroll + start + 512 * b / alpha
        s = int(math.floor(position + 0.5)) if b else preroll
        if sync_shift is not None:
            s += sync_shift[b]
        syncs.append(s)
    total = syncs[-1] + tail
    j = np.arange(total)
    tx_time = (j - preroll - start) * alpha
    signal = np.zeros(total, complex)
    for k, sym in enumerate(symbols):
        centre = 2 * k
        near = np.abs(tx_time - centre) < 20
        signal[near] += sym * raised_cosine((tx_time[near] - centre) / 2)
    noise_scale = amplitude / (10 ** (snr_db / 20))
    hyd = []
    for h in range(4):
        carrier = np.exp(1j * (2 * math.pi * f_offset * j + phases[h]))
        x = amplitude * gains[h] * signal * carrier
        x += noise_scale * (rng.normal(size=total) + 1j * rng.normal(size=total)) / math.sqrt(2)
        re = np.clip(np.round(x.real), -2048, 2047).astype(int)
        im = np.clip(np.round(x.imag), -2048, 2047).astype(int)
        hyd.append((re, im))
    return hyd, syncs


def write_case(name, hyd, syncs, gaps, runs, llr_chunks, params, info, symbols=None):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    if symbols is not None:
        with open(os.path.join(folder, 'symbols.txt'), 'w') as f:
            for block in symbols:
                f.write(' '.join('%d,%d' % (round(s.real * 1000), round(s.imag * 1000)) for s in block) + '\n')
    total = len(hyd[0][0])
    with open(os.path.join(folder, 'frames.mem'), 'w') as f:
        for j in range(total):
            data = 0
            for h in range(4):
                data |= (int(hyd[h][0][j]) & 0xFFF) << (24 * h)
                data |= (int(hyd[h][1][j]) & 0xFFF) << (24 * h + 12)
            sync = 1 if j in syncs else 0
            f.write('%03x%01x%024x\n' % (gaps[j], sync, data))
    with open(os.path.join(folder, 'runs.mem'), 'w') as f:
        for run in runs:
            pull_in, train, first, last = run if len(run) == 4 else (0,) + tuple(run)
            f.write('%03x\n' % ((pull_in << 12) | (train << 8) | (first << 4) | last))
    with open(os.path.join(folder, 'llr.mem'), 'w') as f:
        for chunk in llr_chunks:
            for word in chunk:
                f.write('%04x\n' % word)
        if not llr_chunks:
            f.write('0000\n')
    with open(os.path.join(folder, 'params.mem'), 'w') as f:
        for value in (params['pll_gains'], params['doppler_gain'] & 0xFFFF, params['sync_tolerance'],
                      total, len(runs)):
            f.write('%08x\n' % value)
    with open(os.path.join(folder, 'info.txt'), 'w') as f:
        for key, value in info.items():
            f.write('%s=%s\n' % (key, value))


def doppler_case():
    """Training block with a pull-in run, three data blocks, 1.5 m/s opening range, 1 MHz carrier, ADC stops at the end."""
    rng = np.random.default_rng(7)
    alpha = 0.999
    f_c = 1.0e6
    f_offset = f_c * (alpha - 1) / 960e3
    blocks = [chu_symbols()]
    bits = []
    for _ in range(3):
        sym, b = qpsk_block(rng)
        blocks.append(sym)
        bits.append(b)
    hyd, syncs = synthesize(blocks, alpha, f_offset, gains=[1.0, 0.8, 1.15, 0.9],
                            phases=[0.4, -1.1, 2.0, 2.9], amplitude=560, snr_db=28, preroll=40,
                            tail=514, rng=rng)
    total = len(hyd[0][0])
    gaps = [int(rng.integers(119, 122)) for _ in range(total)]
    gaps[0] = 20
    runs = [(1, 1, 1, 0), (0, 1, 1, 1)]
    llr = []
    for b in bits:
        runs += [(0, 1, 0), (0, 0, 1)]
        llr.append(llr_words(b, rng))
    gain = round(-(2 ** 14) * 480e3 / f_c)
    params = dict(pll_gains=0x0052, doppler_gain=gain, sync_tolerance=4)
    info = dict(blocks=4, data_blocks=3, alpha=alpha, f_offset=f_offset, seed=7, snr_db=28,
                doppler_gain=gain, syncs=' '.join(map(str, syncs)))
    write_case('doppler', hyd, syncs, gaps, runs, llr, params, info, symbols=blocks)


def drift_case():
    """Late syncs that push the window into the clamp, an early sync, a missing sync and a stopped ADC."""
    rng = np.random.default_rng(11)
    s0 = 20
    syncs = [s0]
    for step in (522, 522, 515, 100, 532):
        syncs.append(syncs[-1] + step)
    total = syncs[-1] + 514
    symbols = [chu_symbols()] + [qpsk_block(rng)[0] for _ in range(total // 512 + 1)]
    hyd, _ = synthesize(symbols, 1.0, 0.0, gains=[1.0, 1.0, 1.0, 1.0], phases=[0.0, 0.5, 1.0, 1.5],
                        amplitude=500, snr_db=30, preroll=s0, tail=0, rng=rng)
    assert len(hyd[0][0]) >= total
    hyd = [(re[:total], im[:total]) for re, im in hyd]
    gaps = [120] * total
    gaps[0] = 20
    runs = [(1, 1, 1)] + [(0, 1, 1)] * 4
    params = dict(pll_gains=0x0052, doppler_gain=0, sync_tolerance=15)
    info = dict(blocks=5, seed=11, syncs=' '.join(map(str, syncs)))
    write_case('drift', hyd, syncs, gaps, runs, [], params, info)


def pullin_case():
    """Training blocks with a pull-in run: unlinked, linked, and linked with a clamped window."""
    rng = np.random.default_rng(13)
    alpha = 0.999
    f_c = 1.0e6
    f_offset = f_c * (alpha - 1) / 960e3
    blocks = [chu_symbols(), qpsk_block(rng)[0], chu_symbols(), chu_symbols(), qpsk_block(rng)[0]]
    hyd, syncs = synthesize(blocks, alpha, f_offset, gains=[1.0, 0.9, 1.1, 0.85],
                            phases=[3.0, -2.9, 1.2, 0.1], amplitude=560, snr_db=28, preroll=40,
                            tail=514, rng=rng, sync_shift=[0, 0, 8, 22, 22])
    total = len(hyd[0][0])
    gaps = [int(rng.integers(119, 122)) for _ in range(total)]
    gaps[0] = 20
    pull_in, second, data = (1, 1, 1, 0), (0, 1, 1, 1), (0, 0, 1, 1)
    runs = [pull_in, second, data, pull_in, second, pull_in, second, data]
    gain = round(-(2 ** 14) * 480e3 / f_c)
    params = dict(pll_gains=0x0052, doppler_gain=gain, sync_tolerance=15)
    info = dict(blocks=5, alpha=alpha, f_offset=f_offset, seed=13, snr_db=28, doppler_gain=gain,
                syncs=' '.join(map(str, syncs)))
    write_case('pullin', hyd, syncs, gaps, runs, [], params, info)


def first_order_case():
    """Training blocks under a first-order loop and a 1 kHz carrier offset, which the proportional term carries."""
    rng = np.random.default_rng(17)
    f_offset = 1.0e3 / 960e3
    blocks = [chu_symbols(), qpsk_block(rng)[0], chu_symbols(), chu_symbols()]
    hyd, syncs = synthesize(blocks, 1.0, f_offset, gains=[1.0, 0.9, 1.1, 0.95],
                            phases=[3.1, -3.0, 1.6, -0.4], amplitude=560, snr_db=28, preroll=40,
                            tail=514, rng=rng)
    total = len(hyd[0][0])
    gaps = [int(rng.integers(119, 122)) for _ in range(total)]
    gaps[0] = 20
    pull_in, second, data = (1, 1, 1, 0), (0, 1, 1, 1), (0, 0, 1, 1)
    runs = [pull_in, second, data, pull_in, second, pull_in, second]
    # KP = 1 keeps the static lag of the first-order loop near 0.15 rad, well inside the lock figure
    params = dict(pll_gains=0x00F1, doppler_gain=0, sync_tolerance=4)
    info = dict(blocks=4, alpha=1.0, f_offset=f_offset, seed=17, snr_db=28, doppler_gain=0,
                syncs=' '.join(map(str, syncs)))
    write_case('first_order', hyd, syncs, gaps, runs, [], params, info)


class Steps:
    def __init__(self):
        self.words = []
        self.index = 0
        self.starts = []

    def frames(self, count, gap=6, sync=False):
        for k in range(count):
            op = 2 if (sync and k == 0) else 1
            if op == 2:
                self.starts.append(self.index)
            self.words.append((op << 28) | gap)
            self.index = (self.index + 1) % 1024

    def op(self, code, value):
        self.words.append((code << 28) | value)

    def wait(self, cycles):
        self.op(7, cycles)


def samp_case():
    """Sync rules, stopped ADC, replacement of a waiting block, run changes and ring reads."""
    s = Steps()
    s.op(4, 4)
    s.op(5, 0)
    s.frames(20)
    s.frames(5, sync=True)
    s.op(3, 1)
    s.frames(512, sync=True)                      # block A, exact boundary next
    s.frames(3, sync=True)                        # block B starts at offset 512
    s.op(6, (s.starts[-1] + 520) % 1024)          # B needs offset 520
    s.frames(512)                                 # late sync: offset 515
    s.frames(510, sync=True)                      # block C starts, early sync at 510
    s.op(6, (s.starts[-1] - 100) % 1024)          # stale reach: ready at 511
    s.frames(300, sync=True)                      # block D, early sync beyond tolerance
    s.op(5, 3000)                                 # slow taker
    s.frames(700, sync=True)                      # block E from the error sync, then missing sync
    s.op(5, 0)
    s.frames(40, sync=True)                       # block F, not linked
    s.frames(474)
    s.wait(700)                                   # ADC stops after offset 513: bounded wait
    s.frames(600, sync=True)                      # block G at offset 514, valid late boundary
    s.op(4, 0)
    s.frames(511, sync=True)                      # tolerance 0: next sync at 511 is an error
    s.frames(200, sync=True)
    s.wait(1000)                                  # stop inside a block
    s.op(4, 15)
    s.frames(530)                                 # resumes without sync, boundary missing
    s.op(5, 65535)                                # no take: the next block replaces the waiting one
    s.frames(512, sync=True)
    s.frames(527, sync=True)                      # late by 15
    s.frames(20, sync=True)
    s.op(5, 0)
    s.op(6, (s.starts[-1] + 900) % 1024)          # need above the cap of 531
    s.frames(300, gap=3)
    s.op(3, 0)                                    # run falls inside the block
    s.frames(50, gap=3)
    s.op(3, 1)
    s.frames(513, gap=3, sync=True)
    s.frames(530, gap=4, sync=True)
    s.op(0, 0)
    folder = os.path.join(CASES, 'samp')
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'steps.mem'), 'w') as f:
        for word in s.words:
            f.write('%08x\n' % word)


def adc_case():
    """ADC words with a sync every 64 frames, words before the first sync and a sync inside a frame."""
    rng = np.random.default_rng(5)
    words = [(0, int(rng.integers(0, 4096))) for _ in range(13)]
    for block in range(5):
        for k in range(64 * 8):
            sync = 1 if k == 0 else 0
            words.append((sync, int(rng.integers(0, 4096))))
        if block == 2:
            words += [(0, int(rng.integers(0, 4096))) for _ in range(3)]
    folder = os.path.join(CASES, 'adc')
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'adc.mem'), 'w') as f:
        for sync, data in words:
            f.write('%04x\n' % ((sync << 12) | data))


if __name__ == '__main__':
    doppler_case()
    drift_case()
    pullin_case()
    first_order_case()
    samp_case()
    adc_case()
    print('cases written to', os.path.normpath(CASES))
