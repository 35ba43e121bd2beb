import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from teq import code, combiner, frontend, transmitter  # noqa: E402


def lagrange(taps, mu):
    weights = (-mu * (mu - 1) * (mu - 2) / 6, (mu + 1) * (mu - 1) * (mu - 2) / 2, -(mu + 1) * mu * (mu - 2) / 2,
               (mu + 1) * mu * (mu - 1) / 6)
    return sum(w * x for w, x in zip(weights, taps))


def test_farrow_follows_lagrange():
    rng = np.random.default_rng(6)
    errors = []
    for _ in range(100):
        taps = [int(x) for x in rng.integers(-2048, 2048, 4)]
        assert frontend.farrow(taps, 0) == (6 * taps[1] + 2) >> 2
        for m in range(128):
            errors.append(frontend.farrow(taps, m) / 1.5 - lagrange(taps, m / 128))
    errors = np.array(errors)
    assert np.sqrt(np.mean(errors ** 2)) < 0.5 and np.abs(errors).max() < 2.1


def test_farrow_full_scale_fits():
    worst = 0
    for m in range(128):
        for taps in ([-2048, 2047, 2047, -2048], [2047, -2048, -2048, 2047], [-2048, 2047, -2048, 2047]):
            worst = max(worst, abs(frontend.farrow(taps, m)))
    assert worst == 3840


def test_loop_gains():
    kp, ki = frontend.gain_functions(0x0000)
    assert kp(-5) == -40 and ki(-5) == -5
    kp, ki = frontend.gain_functions(0x00F4)
    assert kp(3) == 2 and kp(-3) == -1 and ki(1000) == 0
    kp, ki = frontend.gain_functions(0x00EF)
    assert kp(1000) == 0 and ki(16384) == 1 and ki(8191) == 0


def test_nco_and_training_tables():
    assert min(frontend.NCO) > 0 and max(frontend.NCO) <= 683
    for n in range(256):
        d_re, d_im = frontend.training_decision(n)
        expected = 11 * np.sqrt(2) * np.exp(1j * np.pi * n * n / 256)
        assert abs(d_re - expected.real) <= 0.5 and abs(d_im - expected.imag) <= 0.5
    for theta in range(0, 1 << 20, 1 << 11):
        c, s = frontend.nco(theta)
        angle = 2 * np.pi * ((theta >> 11) + 0.5) / 512
        assert abs(c - 683 * np.cos(angle)) <= 0.5 and abs(s - 683 * np.sin(angle)) <= 0.5


def test_loop_locks_to_a_static_phase():
    symbols = transmitter.chu()
    rotation = np.exp(0.7j)

    def tap(h, offset):
        if offset < 0 or offset % 2 or offset >= 512:
            value = 0
        else:
            value = 800 * symbols[offset // 2] * rotation
        return (int(round(np.real(value))), int(round(np.imag(value))))

    block = dict(start=0, linked=False)
    states = [frontend.StartState()]
    result = frontend.run(tap, block, states, 0x0072, 0, True, True, True)
    y = result["outputs"][0, :, 0] + 1j * result["outputs"][0, :, 1]
    assert abs(np.angle(y[-32:] / symbols[-32:]).mean()) < 0.05
    assert result["states"][0].position == 512 << frontend.FRACTION


def chu_tap(amplitude, angle):
    symbols = transmitter.chu() * amplitude * np.exp(1j * angle)

    def tap(h, offset):
        if offset < 0 or offset % 2 or offset >= 512:
            return (0, 0)
        value = symbols[offset // 2]
        return (int(round(value.real)), int(round(value.imag)))

    return tap


def test_training_runs_hand_on_the_pull_in_state():
    # linked block with a fraction in the start position and a rate, so that every part of the state moves
    tap = chu_tap(560, 1.0)
    block = dict(start=1000, linked=True)
    state = frontend.StartState()
    state.position = (1003 << frontend.FRACTION) | 0x12345
    state.theta = 0x40000
    state.omega = -20
    state.rho = 3
    pull_in = frontend.run(tap, block, [state], 0x0052, 0xE148, True, True, False, pull_in=True)
    assert "reach" not in pull_in
    pulled = pull_in["states"][0]
    assert pulled.position == state.position and pulled.rho == state.rho
    assert (pulled.theta, pulled.omega) != (state.theta, state.omega)

    # the second run's outputs are those of a run from twice the pull-in run's phase at output 128 less its end phase
    second = frontend.run(tap, block, [pulled], 0x0052, 0xE148, True, True, True)
    rewound = pulled.copy()
    rewound.theta = (2 * pulled.theta_mid - pulled.theta) % (1 << 20)
    replay = frontend.run(tap, block, [rewound], 0x0052, 0xE148, True, True, False, pull_in=True)
    assert np.array_equal(second["outputs"], replay["outputs"])
    assert not np.array_equal(second["outputs"], pull_in["outputs"])

    # the next block starts where a single run from the same start ends, which is where the pull-in run ends
    end = second["states"][0]
    one = 1 << frontend.FRACTION
    position = (3 << frontend.FRACTION) + 0x12345 + 256 * (2 * one + 2 * state.rho)
    assert end.position == ((((position >> frontend.FRACTION) + 1000) % 1024) << frontend.FRACTION) | (position & (one - 1))
    assert (end.theta, end.omega) == (pulled.theta, pulled.omega)
    assert end.rho == max(-(1 << 14), min((1 << 14) - 1, (pulled.omega * (0xE148 - (1 << 16))) >> 13))
    assert end.rho != state.rho
    assert second["reach"] == (1000 + ((position + 510 * one + 510 * end.rho) >> frontend.FRACTION) + 2) % 1024


def test_pull_in_gives_no_window_error():
    block = dict(start=0, linked=True)
    state = frontend.StartState()
    state.position = 100 << frontend.FRACTION
    tap = chu_tap(560, 0.0)
    assert not frontend.run(tap, block, [state], 0x0052, 0, True, True, False, pull_in=True)["window_error"]
    assert frontend.run(tap, block, [state], 0x0052, 0, True, True, True)["window_error"]


@pytest.mark.xfail(strict=True, reason="at the reset gains the pull-in still rings at output 128, so the second run "
                   "starts 0.61 rad (from 2.8 rad) and 0.81 rad (from -3.0 rad) from the carrier (front end specification, "
                   "Training runs)")
def test_pull_in_locks_near_pi():
    # reset gains at outputs of about 280: the second run is locked from its first output
    symbols = transmitter.chu()
    for angle in (2.8, -3.0):
        tap = chu_tap(560, angle)
        block = dict(start=0, linked=False)
        pull_in = frontend.run(tap, block, [frontend.StartState()], 0x0052, 0, True, True, False, pull_in=True)
        second = frontend.run(tap, block, pull_in["states"], 0x0052, 0, True, True, True)
        errors = []
        for result in (pull_in, second):
            y = result["outputs"][0, :, 0] + 1j * result["outputs"][0, :, 1]
            errors.append(np.abs(np.angle(y / symbols)))
        assert errors[0][0] > 2.5 and errors[0][:32].min() > 1.0
        assert errors[1].max() < 0.2
        assert second["states"][0].theta == pull_in["states"][0].theta


def test_mapper_and_demapper_bit_order():
    rng = np.random.default_rng(7)
    llr = rng.integers(-127, 128, code.CODE_BITS)
    re, im, variance = combiner.mapper(llr)
    channel = code.interleave_bits(llr)
    assert np.array_equal(np.sign(re), np.sign(channel[0::2]))
    assert np.array_equal(np.sign(im), np.sign(channel[1::2]))
    assert 1 <= variance <= 4096
    assert combiner.mapper(np.zeros(code.CODE_BITS, dtype=np.int64))[2] == 4096


def test_recip_matches_definition():
    x1, e = combiner.recip(1)
    assert e == 0 and x1 == 65532
    x1, e = combiner.recip(3 << 20)
    assert e == 21 and abs(x1 * 2.0 ** (-16 - e) * (3 << 20) - 1) < 1.1e-4
