import numpy as np

from . import code
from .fixed import rnd, sat

FRACTION = 21
ONE = 1 << FRACTION
POSITION_LOW = -16 * ONE
POSITION_HIGH = 16 * ONE - 1
PHASE_MASK = (1 << 20) - 1
DECISION = 11

NCO = [int(np.floor(683 * np.sin(2 * np.pi * (j + 0.5) / 512) + 0.5)) for j in range(128)]
TRAINING = [int(np.floor(11 * np.sqrt(2) * np.sin(2 * np.pi * j / 512) + 0.5)) for j in range(129)]


def nco(theta):
    k = (theta >> 11) & 0x1FF
    q = k >> 7
    j = k & 127
    if q == 0:
        return NCO[127 - j], NCO[j]
    if q == 1:
        return -NCO[j], NCO[127 - j]
    if q == 2:
        return -NCO[127 - j], -NCO[j]
    return NCO[j], -NCO[127 - j]


def training_decision(n):
    c = (n * n) % 512
    q = c >> 7
    j = c & 127
    if q == 0:
        return TRAINING[128 - j], TRAINING[j]
    if q == 1:
        return -TRAINING[j], TRAINING[128 - j]
    if q == 2:
        return -TRAINING[128 - j], -TRAINING[j]
    return TRAINING[j], -TRAINING[128 - j]


def llr_decisions(decoder_llr):
    channel = code.interleave_bits(np.asarray(decoder_llr, dtype=np.int64))
    d = np.where(channel >= 0, DECISION, -DECISION)
    return list(zip(d[0::2].tolist(), d[1::2].tolist()))


def farrow(taps, m):
    # 1.5 times the sample at mu = m / 128, coefficients rounded to quarters of six times their value
    xm1, x0, x1, x2 = taps
    b3 = rnd(-xm1 + 3 * x0 - 3 * x1 + x2, 2)
    b2 = rnd(3 * xm1 - 6 * x0 + 3 * x1, 2)
    b1 = rnd(-2 * xm1 - 3 * x0 + 6 * x1 - x2, 2)
    b0 = rnd(6 * x0, 2)
    g2 = b2 + rnd(m * b3, 7)
    g1 = b1 + rnd(m * g2, 7)
    return b0 + rnd(m * g1, 7)


def gain_functions(pll_gains):
    kp_shift = pll_gains & 0xF
    ki_shift = (pll_gains >> 4) & 0xF

    def kp(e):
        if kp_shift == 15:
            return 0
        return rnd(8 * e, kp_shift)

    def ki(e):
        if ki_shift == 15:
            return 0
        return rnd(e, ki_shift)

    return kp, ki


class StartState:
    def __init__(self):
        self.position = 0
        self.theta = 0
        self.omega = 0
        self.rho = 0
        self.theta_mid = 0

    def copy(self):
        other = StartState()
        other.__dict__.update(self.__dict__)
        return other


def signed_offset(start_position, block_start):
    # A - blk_start with the integer parts modulo 1024 as -512..511, fraction kept
    integer = ((start_position >> FRACTION) - block_start) % 1024
    if integer >= 512:
        integer -= 1024
    return (integer << FRACTION) | (start_position & (ONE - 1))


def run(tap, block, states, pll_gains, doppler_gain, train, first_iter, last_iter, decoder_llr=None, pull_in=False):
    # tap(h, offset) returns the 12-bit (re, im) sample of hydrophone h at an offset from the block start,
    # already zero above blk_last and below -blk_history
    assert pull_in == (train and not last_iter)
    kp, ki = gain_functions(pll_gains)
    gain = doppler_gain - (1 << 16) if doppler_gain & 0x8000 else doppler_gain
    if not train and not first_iter:
        llr_points = llr_decisions(decoder_llr)
    outputs = np.zeros((len(states), 256, 2), dtype=np.int64)
    clamped = False
    end_states = []
    reach = None
    for h, state in enumerate(states):
        if block["linked"]:
            offset = signed_offset(state.position, block["start"])
            position = min(max(offset, POSITION_LOW), POSITION_HIGH)
            clamped |= position != offset
        else:
            position = 0
        theta = state.theta
        omega = state.omega
        if train and not pull_in:
            # the second training run starts from the pulled-in phase set back by twice its advance over outputs
            # 128 to 255, the advance of the locked loop over the block
            theta = (2 * state.theta_mid - theta) & PHASE_MASK
        step = 2 * ONE + 2 * state.rho
        error = 0
        theta_mid = 0
        for n in range(256):
            if n == 128:
                theta_mid = theta
            i = position >> FRACTION
            m = (position >> 14) & 0x7F
            samples = [tap(h, i + d) for d in (-1, 0, 1, 2)]
            v_re = farrow([s[0] for s in samples], m)
            v_im = farrow([s[1] for s in samples], m)
            c, s = nco(theta)
            y_re = rnd(v_re * c + v_im * s, 11)
            y_im = rnd(v_im * c - v_re * s, 11)
            assert -2048 <= y_re < 2048 and -2048 <= y_im < 2048
            outputs[h, n] = (y_re, y_im)
            if train:
                d_re, d_im = training_decision(n)
            elif first_iter:
                d_re = DECISION if y_re >= 0 else -DECISION
                d_im = DECISION if y_im >= 0 else -DECISION
            else:
                d_re, d_im = llr_points[n]
            new_omega = sat(omega + ki(error), 16)
            theta = (theta + omega + kp(error)) & PHASE_MASK
            omega = new_omega
            error = y_im * d_re - y_re * d_im
            position += step
        if train and last_iter:
            # a training block hands on the phase and frequency of its pull-in run
            theta = state.theta
            omega = state.omega
        if last_iter:
            end = StartState()
            end.position = ((((position >> FRACTION) + block["start"]) % 1024) << FRACTION) | (position & (ONE - 1))
            end.theta = theta
            end.omega = omega
            end.rho = sat((omega * gain) >> 13, 15)
            end_states.append(end)
            last = ((position + 510 * ONE + 510 * end.rho) >> FRACTION) + 2
            reach = last if reach is None else max(reach, last)
        elif pull_in:
            end = state.copy()
            end.theta = theta
            end.omega = omega
            end.theta_mid = theta_mid
            end_states.append(end)
    result = dict(outputs=outputs, window_error=clamped and (first_iter or train) and not pull_in)
    if last_iter or pull_in:
        result["states"] = end_states
    if last_iter:
        result["reach"] = (block["start"] + reach) % 1024
    return result
