import numpy as np

from . import transmitter

HYDROPHONES = 4
SOUND_SPEED = 1500.0
SAMPLE_RATE = 960e3
SYMBOL_RATE = 480e3
CARRIER = 1e6


def random_paths(rng, taps=3, spread=6.0, decay=0.5, lead=0.0):
    # per hydrophone: delays in samples and complex gains, first path strongest
    paths = []
    for _ in range(HYDROPHONES):
        delays = np.concatenate([[lead], np.sort(rng.uniform(1.0, spread, taps - 1))])
        power = decay ** np.arange(taps)
        gains = np.sqrt(power / 2) * (rng.standard_normal(taps) + 1j * rng.standard_normal(taps))
        gains[0] = np.sqrt(power[0]) * np.exp(2j * np.pi * rng.uniform())
        gains /= np.sqrt(np.sum(np.abs(gains) ** 2))
        paths.append((delays, gains))
    return paths


def time_warp(samples, velocity_start, velocity_end=None):
    # transmit time (in samples) seen at each receive sample, a = v / c
    if velocity_end is None:
        velocity_end = velocity_start
    k = np.arange(samples, dtype=np.float64)
    velocity = velocity_start + (velocity_end - velocity_start) * k / max(samples - 1, 1)
    scale = velocity / SOUND_SPEED
    warp = k + np.concatenate([[0.0], np.cumsum(scale[:-1])])
    return warp


def propagate(symbols, warp, paths, offset=0.0, phase=0.0, phase_step=0.0, carrier_offset_hz=0.0):
    # noise-free baseband at each hydrophone, with the carrier offset of the time scaling and an oscillator offset;
    # hydrophone h has the start phase phase + h phase_step
    k = np.arange(warp.size)
    carrier_phase = 2 * np.pi * (CARRIER * (warp - k) + carrier_offset_hz * k) / SAMPLE_RATE
    received = np.zeros((HYDROPHONES, warp.size), dtype=np.complex128)
    for h, (delays, gains) in enumerate(paths):
        for delay, gain in zip(delays, gains):
            received[h] += gain * transmitter.waveform(symbols, warp - offset - delay)
        received[h] *= np.exp(1j * (carrier_phase + phase + h * phase_step))
    return received


def add_noise(rng, received, snr_db):
    if snr_db is None:
        return received.copy()
    power = np.mean(np.abs(received) ** 2)
    sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
    noise = sigma * (rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape))
    return received + noise


def quantize(received, gain):
    # 12-bit two's complement words, round half up, saturate
    re = np.clip(np.floor(received.real * gain + 0.5), -2048, 2047).astype(np.int64)
    im = np.clip(np.floor(received.imag * gain + 0.5), -2048, 2047).astype(np.int64)
    return re, im
