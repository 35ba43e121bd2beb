"""Start error of a training block's second run, as the front end model gives it.

    python3 model/start_error.py [--gains 0x0052] [--frequency-word] [--rows]

A noise-free Chu block with outputs of about 280 in magnitude (560 LSB rms per complex sample) on one hydrophone, at
start phases from -3.1 to 3.1 rad in steps of 0.1 rad and carrier offsets of -1, 0 and +1 kHz. For each it runs the
pull-in run and the second run, and gives the second run's phase error at output 0, the last output more than 0.1 rad
off and the largest error from output 32 on. --frequency-word sets the second run back by 256 omega_h alone, the rule
before the proportional term was taken in, by handing the second run theta_h(128) = theta_h(256) - 128 omega_h.
The figures of the front end specification (Training runs) and of design review U2 come from this script.
"""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from teq import frontend, transmitter  # noqa: E402

SAMPLE_RATE = 960e3
RMS = 560.0
OFFSETS_HZ = (-1000.0, 0.0, 1000.0)
PHASES = [tenths / 10.0 for tenths in range(-31, 32)]


def chu_tap(symbols, angle, offset_hz):
    def tap(h, offset):
        if offset < 0 or offset % 2 or offset >= 512:
            return (0, 0)
        value = symbols[offset // 2] * RMS * np.exp(1j * (angle + 2 * np.pi * offset_hz * offset / SAMPLE_RATE))
        return (int(round(value.real)), int(round(value.imag)))
    return tap


def second_run(gains, angle, offset_hz, frequency_word):
    symbols = transmitter.chu()
    tap = chu_tap(symbols, angle, offset_hz)
    block = dict(start=0, linked=False)
    pulled = frontend.run(tap, block, [frontend.StartState()], gains, 0, True, True, False, pull_in=True)
    states = pulled["states"]
    if frequency_word:
        state = states[0]
        state.theta_mid = (state.theta - 128 * state.omega) & frontend.PHASE_MASK
    second = frontend.run(tap, block, states, gains, 0, True, True, True)
    y = second["outputs"][0, :, 0] + 1j * second["outputs"][0, :, 1]
    error = np.abs(np.angle(y / symbols))
    off = np.nonzero(error > 0.1)[0]
    return error[0], int(off[-1]) if off.size else -1, error[32:].max()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gains", default="0x0052", help="PLL_GAINS")
    parser.add_argument("--frequency-word", action="store_true", help="set back by 256 omega_h alone")
    parser.add_argument("--rows", action="store_true", help="print every start phase")
    arguments = parser.parse_args()
    gains = int(arguments.gains, 0)
    rule = "256 omega_h" if arguments.frequency_word else "2 theta_h(128) - theta_h(256)"
    print(f"PLL_GAINS 0x{gains:04x}, set-back {rule}")
    rows = []
    for offset_hz in OFFSETS_HZ:
        for angle in PHASES:
            start, last_off, ring = second_run(gains, angle, offset_hz, arguments.frequency_word)
            rows.append((offset_hz, angle, start, last_off, ring))
            if arguments.rows:
                print(f"{offset_hz:+7.0f} Hz {angle:+5.1f} rad: start {start:.2f} rad, last output off {last_off:4d}, "
                      f"largest from output 32 {ring:.2f} rad")
    for offset_hz in OFFSETS_HZ:
        own = [row for row in rows if row[0] == offset_hz]
        negative = [angle for _, angle, start, _, _ in own if angle < 0 and start > 0.1]
        positive = [angle for _, angle, start, _, _ in own if angle > 0 and start > 0.1]
        near = [row for row in own if abs(row[1]) >= 2.8]
        print(f"{offset_hz:+7.0f} Hz: start more than 0.1 rad off at phases up to {max(negative, default=None)} and "
              f"from {min(positive, default=None)} rad; largest start error {max(row[2] for row in own):.2f} rad; "
              f"from 2.8 rad to pi {min(row[2] for row in near):.2f} to {max(row[2] for row in near):.2f} rad")
    within = [row for row in rows if abs(row[1]) <= 2.4]
    beyond = [row for row in rows if abs(row[1]) >= 2.5]
    print(f"start phases within 2.4 rad: last output off {max(row[3] for row in within)}, "
          f"largest from output 32 {max(row[4] for row in within):.2f} rad")
    late = sorted(row[3] for row in beyond)
    print(f"start phases of 2.5 rad to pi: last output off {late[0]} to {late[-1]} "
          f"({', '.join(str(value) for value in late)}); largest from output 32 {max(row[4] for row in beyond):.2f} rad")
    print(f"largest start error {max(row[2] for row in rows):.2f} rad")


if __name__ == "__main__":
    main()
