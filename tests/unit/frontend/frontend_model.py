"""Reference model of the ADC interface, the sample ring control and the front end."""

import math

SINE = [round(683 * math.sin(2 * math.pi * (j + 0.5) / 512)) for j in range(128)]
CHU = [round(11 * math.sqrt(2) * math.sin(2 * math.pi * j / 512)) for j in range(129)]
QPSK = 11
FRACTION = 21
IDLE_LIMIT = 480
NEED_LINKED_MAX = 531
NEED_UNLINKED = 515


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def deinterleave(p):
    return ((p & 31) << 4) | (p >> 5)


# ADC interface

def adc_frames(words):
    """words: list of (sync, data). Returns the frames in order as (sync, [8 words])."""
    frames = []
    aligned = False
    index = 0
    current = []
    first_sync = False
    for sync, data in words:
        if sync:
            index = 0
            aligned = True
            current = []
        elif not aligned:
            continue
        if index == 0:
            first_sync = bool(sync)
            current = []
        current.append(data)
        if index == 7:
            frames.append((first_sync, list(current)))
        index = (index + 1) % 8
    return frames


def frame_bits(words):
    value = 0
    for w, data in enumerate(words):
        value |= (data & 0xFFF) << (12 * w)
    return value


# sample ring control, cycle by cycle

class SampModel:
    def __init__(self):
        self.W = 0
        self.filled = 0
        self.idle = 0
        self.open = None
        self.wait = None
        self.taken = None
        self.blk = dict(start=0, linked=0, last=0, history=0)
        self.out = dict(block_ready=0, block_end=0, sync_error=0, adc_timeout=0)

    def linked(self):
        w = self.wait
        return int(w['follows'] and self.taken is not None and w['pred'] == self.taken)

    def need(self, reach):
        if not self.linked():
            return NEED_UNLINKED
        d = (reach - self.wait['start']) % 1024
        if d >= 768:
            d -= 1024
        return min(d, NEED_LINKED_MAX)

    def step(self, frame_valid, frame_sync, run, tolerance, take, reach):
        """One cycle. Returns the outputs visible in the next cycle."""
        out = dict(block_ready=self.out['block_ready'], block_end=0, sync_error=0, adc_timeout=0)
        take = take and self.out['block_ready']
        wait = self.wait

        # readiness from the present state
        ready_now = False
        ready_data = False
        last = 0
        if wait is not None and not wait['ready']:
            last = (self.W - 1 - wait['start']) % 1024
            ready_data = wait['end'] and last >= self.need(reach)
            ready_time = wait['end'] and self.idle == IDLE_LIMIT
            ready_now = ready_data or ready_time

        move = None
        new_open = self.open
        if frame_valid and run:
            o = (self.W - self.open['start']) % 1024 if self.open else 0
            low, high = 512 - tolerance, 512 + tolerance
            boundary = self.open is not None and low <= o <= high
            if frame_sync:
                if boundary:
                    if o <= 511:
                        move = dict(self.open)
                    new_open = dict(start=self.W, follows=1, pred=self.open['start'], history=self.filled)
                else:
                    if self.open is not None and o < low:
                        out['sync_error'] = 1
                    new_open = dict(start=self.W, follows=0, pred=self.open['start'] if self.open else 0,
                                    history=self.filled)
            elif self.open is not None:
                if o == 511:
                    move = dict(self.open)
                if o == high:
                    out['sync_error'] = 1
                    new_open = None
            end_base = move if move is not None else wait
            if end_base is not None and (self.W - end_base['start']) % 1024 == 511:
                out['block_end'] = 1

        # taken block
        if take:
            self.blk = dict(start=wait['start'], linked=self.linked(), last=wait['last'], history=wait['history'])
            self.taken = wait['start']

        # waiting block
        if not run:
            self.wait = None
            out['block_ready'] = 0
        elif move is not None:
            self.wait = dict(move, end=bool(out['block_end']), ready=False, last=0)
            out['block_ready'] = 0
        elif take:
            self.wait = None
            out['block_ready'] = 0
        else:
            if wait is not None:
                if out['block_end']:
                    wait['end'] = True
                if ready_now:
                    wait['ready'] = True
                    wait['last'] = last
                    out['block_ready'] = 1
                    out['adc_timeout'] = int(not ready_data)

        self.open = new_open if run else None
        if frame_valid:
            self.W = (self.W + 1) % 1024
            self.filled = min(self.filled + 1, 31)
            self.idle = 0
        elif self.idle != IDLE_LIMIT:
            self.idle += 1
        self.out = out
        return dict(out, **{'blk_' + k: v for k, v in self.blk.items()})


# front end

def sine_cosine(theta):
    k = theta >> 11
    q, j = k >> 7, k & 127
    a, b = SINE[j], SINE[127 - j]
    return [(b, a), (-a, b), (-b, -a), (a, -b)][q]


def chu_decision(n):
    c = (n * n) % 512
    q, j = c >> 7, c & 127
    a, b = CHU[j], CHU[128 - j]
    return [(b, a), (-a, b), (-b, -a), (a, -b)][q]


def llr_decision(n, llr_words):
    result = []
    for p in (2 * n, 2 * n + 1):
        j = deinterleave(p)
        word = llr_words[256 + j // 2]
        sign = (word >> (15 if j & 1 else 7)) & 1
        result.append(-QPSK if sign else QPSK)
    return tuple(result)


def farrow(m, xm1, x0, x1, x2):
    b3 = rnd(-xm1 + 3 * x0 - 3 * x1 + x2, 2)
    b2 = rnd(3 * xm1 - 6 * x0 + 3 * x1, 2)
    b1 = rnd(-2 * xm1 - 3 * x0 + 6 * x1 - x2, 2)
    b0 = rnd(6 * x0, 2)
    g2 = b2 + rnd(m * b3, 7)
    g1 = b1 + rnd(m * g2, 7)
    return b0 + rnd(m * g1, 7)


def new_state():
    return dict(hyd=[dict(A_int=0, A_frac=0, theta=0, omega=0, rho=0, theta_mid=0) for _ in range(4)], reach=0)


def fe_run(ring, blk, state, train, first_iter, last_iter, llr_words, pll_gains, doppler_gain, pull_in=False):
    """ring[h][r] = (re, im). Returns (outputs[h][n] = (re, im), window_error).

    The start state takes the end state on last_iter and the end phase and frequency on pull_in. Every run keeps
    the phase of its output 128 as theta_mid. A training run with pull_in low starts from 2 theta_mid - theta of
    the stored state, with the stored frequency, and keeps the stored phase and frequency.
    """
    kp_shift = pll_gains & 15
    ki_shift = (pll_gains >> 4) & 15
    gain = signed(doppler_gain, 16)
    start, last, history = blk['start'], blk['last'], blk['history']
    outputs = []
    clamped = False
    ends = []
    for h in range(4):
        s = state['hyd'][h]
        if blk['linked']:
            distance = signed(s['A_int'] - start, 10)
            value = (distance << FRACTION) + s['A_frac']
            limited = max(-16 << FRACTION, min((16 << FRACTION) - 1, value))
            clamped |= limited != value
            p = limited
        else:
            p = 0
        theta, omega, error = s['theta'], s['omega'], 0
        if train and not pull_in:
            theta = (2 * s['theta_mid'] - theta) % (1 << 20)
        rows = []
        for n in range(256):
            i = p >> FRACTION
            m = (p >> 14) & 127
            taps = []
            for o in range(i - 1, i + 3):
                if o > last or o < -history:
                    taps.append((0, 0))
                else:
                    taps.append(ring[h][(start + o) % 1024])
            u_re = farrow(m, *[t[0] for t in taps])
            u_im = farrow(m, *[t[1] for t in taps])
            if n == 128:
                theta_mid = theta
            c, sn = sine_cosine(theta)
            y_re = rnd(u_re * c + u_im * sn, 11)
            y_im = rnd(u_im * c - u_re * sn, 11)
            assert -2048 <= y_re < 2048 and -2048 <= y_im < 2048
            rows.append((y_re, y_im))
            if train:
                d = chu_decision(n)
            elif first_iter:
                d = (QPSK if y_re >= 0 else -QPSK, QPSK if y_im >= 0 else -QPSK)
            else:
                d = llr_decision(n, llr_words)
            kp = 0 if kp_shift == 15 else rnd(8 * error, kp_shift)
            ki = 0 if ki_shift == 15 else rnd(error, ki_shift)
            theta, omega = (theta + omega + kp) % (1 << 20), sat(omega + ki, 16)
            error = y_im * d[0] - y_re * d[1]
            p += (1 << 22) + 2 * s['rho']
        outputs.append(rows)
        s['theta_mid'] = theta_mid
        if train and not pull_in:
            theta, omega = s['theta'], s['omega']
        ends.append((p, theta, omega))
    window_error = bool(clamped and (train or first_iter) and not pull_in)
    if last_iter:
        best = None
        for h in range(4):
            p, theta, omega = ends[h]
            s = state['hyd'][h]
            s['A_int'] = (start + (p >> FRACTION)) % 1024
            s['A_frac'] = p & ((1 << FRACTION) - 1)
            s['theta'] = theta
            s['omega'] = omega
            s['rho'] = sat((omega * gain) >> 13, 15)
            offset = ((p + 510 * s['rho']) >> FRACTION) + 512
            best = offset if best is None else max(best, offset)
        state['reach'] = (start + best) % 1024
    elif pull_in:
        for h in range(4):
            _, theta, omega = ends[h]
            s = state['hyd'][h]
            s['theta'] = theta
            s['omega'] = omega
    return outputs, window_error
