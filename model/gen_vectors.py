#!/usr/bin/env python3
import argparse
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from teq import channel, code, receiver, transmitter  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")

ITERATIONS = 0x02
TRAIN_PERIOD = 0x03
NOISE_VAR = 0x04
PLL_GAINS = 0x05
DOPPLER_GAIN = 0x06
SYNC_TOLERANCE = 0x07
PLL_SETTING = 0x0072
FRONT_END_POWER_GAIN = 0.2502
FLOOR_DB = 25.0
TAIL_SAMPLES = 32

CASES = {
    "workload": dict(seed=20, data_blocks=4, velocity=(1.0, 1.0), snr_db=12.0, taps=3, spread=6.0, decay=0.15, rms=800.0, iterations=5),
    "saturated": dict(seed=2, data_blocks=2, velocity=(0.0, 0.0), snr_db=None, taps=1, spread=1.0, rms=1000.0, iterations=2, noise_var=16,
                      train_period=1),
    "backtoback": dict(seed=3, data_blocks=2, velocity=(0.5, 0.5), snr_db=14.0, taps=3, spread=6.0, decay=0.15, rms=800.0, iterations=3),
    "drift": dict(seed=4, data_blocks=5, velocity=(-1.5, -1.5), snr_db=5.0, taps=3, spread=3.0, decay=0.15, rms=800.0, iterations=2,
                  sync_moves={2: -3, 3: 4, 4: 3, 5: -4}, tail_samples=1),
    "noisy": dict(seed=6, data_blocks=2, velocity=(0.5, 0.5), snr_db=1.0, taps=3, spread=6.0, decay=0.15, rms=500.0, iterations=3),
    "overiterate": dict(seed=5, data_blocks=2, velocity=(0.5, 0.5), snr_db=14.0, taps=3, spread=6.0, decay=0.15, rms=800.0, iterations=15),
    "phase_near_pi": dict(seed=40, data_blocks=2, velocity=(0.0, 0.0), snr_db=28.0, taps=1, flat=True, phase=2.8, rms=560.0,
                          iterations=5, pll_gains=None, doppler_gain=None),
    "phase_past_pi": dict(seed=41, data_blocks=2, velocity=(0.0, 0.0), snr_db=28.0, taps=1, flat=True, phase=-3.0, rms=560.0,
                          iterations=5, pll_gains=None, doppler_gain=None),
    # a first-order loop (KI 15) with a 1 kHz carrier offset, which the proportional term carries alone
    "first_order_plus_1khz": dict(seed=42, data_blocks=2, velocity=(0.0, 0.0), snr_db=28.0, taps=1, flat=True, phase=0.7,
                                  phase_step=0.05, carrier_offset_hz=1000.0, rms=560.0, iterations=5, pll_gains=0x00F2,
                                  doppler_gain=None),
    "first_order_minus_1khz": dict(seed=43, data_blocks=2, velocity=(0.0, 0.0), snr_db=28.0, taps=1, flat=True, phase=0.7,
                                   phase_step=0.05, carrier_offset_hz=-1000.0, rms=560.0, iterations=5, pll_gains=0x00F2,
                                   doppler_gain=None),
    "train_period_set": dict(seed=7, data_blocks=3, velocity=(0.5, 0.5), snr_db=14.0, taps=3, spread=6.0, decay=0.15, rms=800.0,
                             iterations=3, spi_writes=[(2, TRAIN_PERIOD, 2)]),
    "train_period_lowered": dict(seed=8, data_blocks=4, velocity=(0.5, 0.5), snr_db=14.0, taps=3, spread=6.0, decay=0.15,
                                 rms=800.0, iterations=3, train_period=2, spi_writes=[(3, TRAIN_PERIOD, 1)]),
    "train_period_raised": dict(seed=9, data_blocks=4, velocity=(0.5, 0.5), snr_db=14.0, taps=3, spread=6.0, decay=0.15,
                                rms=800.0, iterations=3, train_period=2, spi_writes=[(2, TRAIN_PERIOD, 3)]),
    "train_period_overdue": dict(seed=10, data_blocks=4, velocity=(0.5, 0.5), snr_db=14.0, taps=3, spread=6.0, decay=0.15,
                                 rms=800.0, iterations=3, spi_writes=[(3, TRAIN_PERIOD, 2)]),
    # the last block's sync comes 15 samples early and the stream stops at its offset 511, so the bounded wait takes it
    # and its window reaches 16 samples above blk_last, which are read as zero
    "zero_taps": dict(seed=41, data_blocks=1, velocity=(0.5, 0.5), snr_db=1.0, taps=3, spread=6.0, decay=0.15, rms=500.0,
                      iterations=3, sync_tolerance=15, sync_moves={1: -15, 2: -15}, tail_samples=15),
}

# locked folders, which the generator only compares
LOCKED = ("workload", "saturated", "backtoback", "drift", "noisy", "overiterate")
STREAM_FILES = ("adc.mem", "regs.mem")

# the drift and noisy streams again, in folders that the extra bench reads
CASES["drift_2_2"] = dict(CASES["drift"])
CASES["noisy_2_2"] = dict(CASES["noisy"])


def schedule(data_blocks, train_period, writes=()):
    # training flag of each block under the sequencer's rule, with TRAIN_PERIOD written after the given output blocks
    periods = {output: value & 0xFF for output, address, value in writes if address == TRAIN_PERIOD}
    train = [True]
    since = 0
    outputs = 0
    while outputs < data_blocks:
        if train_period and since >= train_period:
            train.append(True)
            since = 0
        else:
            train.append(False)
            since = min(since + 1, receiver.COUNT_MAX)
            outputs += 1
            train_period = periods.get(outputs, train_period)
    return train


def sync_samples(blocks, moves):
    # sample of each adc_sync, the last one opening the tail; moves shift a boundary from 512 samples after the one before
    syncs = [0]
    for b in range(1, blocks + 1):
        syncs.append(syncs[-1] + receiver.BLOCK + moves.get(b, 0))
    return syncs


def build(settings):
    rng = np.random.default_rng(settings["seed"])
    data_blocks = settings["data_blocks"]
    info = rng.integers(0, 2, size=(data_blocks, code.INFO_BITS))
    writes = settings.get("spi_writes", [])
    train = schedule(data_blocks, settings.get("train_period", 0), writes)
    data = iter(info)
    blocks = [transmitter.chu() if flag else transmitter.data_block(next(data)) for flag in train]
    filler = transmitter.data_block(rng.integers(0, 2, size=code.INFO_BITS))
    symbols = np.concatenate(blocks + [filler])

    syncs = sync_samples(len(blocks), settings.get("sync_moves", {}))
    # a stream that stops right after its last block leaves that block to the bounded wait
    samples = syncs[-1] + settings.get("tail_samples", TAIL_SAMPLES)
    warp = channel.time_warp(samples, *settings["velocity"])
    if settings.get("flat"):
        paths = [(np.zeros(1), np.ones(1, dtype=np.complex128))] * channel.HYDROPHONES
    else:
        paths = channel.random_paths(rng, taps=settings["taps"], spread=settings["spread"], decay=settings.get("decay", 0.5))
    phase = settings["phase"] if "phase" in settings else rng.uniform(0, 2 * np.pi)
    clean = channel.propagate(symbols, warp, paths, phase=phase, phase_step=settings.get("phase_step", 0.0),
                              carrier_offset_hz=settings.get("carrier_offset_hz", 0.0))
    noisy = channel.add_noise(rng, clean, settings["snr_db"])
    gain = settings["rms"] / np.sqrt(np.mean(np.abs(clean) ** 2))
    re, im = channel.quantize(noisy, gain)
    signal_power = settings["rms"] ** 2
    noise_power = 0.0 if settings["snr_db"] is None else signal_power / 10 ** (settings["snr_db"] / 10)
    floor = signal_power / 10 ** (FLOOR_DB / 10)
    noise_var = settings.get("noise_var", int(round(FRONT_END_POWER_GAIN * (noise_power + floor))))
    registers = [(ITERATIONS, settings["iterations"])]
    if settings.get("train_period", 0):
        registers.append((TRAIN_PERIOD, settings["train_period"]))
    registers.append((NOISE_VAR, noise_var))

    # a loop register set to None keeps its reset value
    pll_gains = settings.get("pll_gains", PLL_SETTING)
    if pll_gains is not None:
        registers.append((PLL_GAINS, pll_gains))
    gain_setting = settings.get("doppler_gain", doppler_gain())
    if gain_setting is not None:
        registers.append((DOPPLER_GAIN, gain_setting & 0xFFFF))
    if "sync_tolerance" in settings:
        registers.append((SYNC_TOLERANCE, settings["sync_tolerance"]))
    return dict(info=info, re=re, im=im, gain=gain, samples=samples, blocks=len(blocks), training_blocks=sum(train),
                syncs=syncs, registers=registers, writes=writes, train=train)


def doppler_gain():
    # rate offset per unit of loop frequency for this carrier, no spectral inversion
    return int(round(-(1 << 14) * channel.SYMBOL_RATE / channel.CARRIER))


def adc_words(re, im, syncs=None):
    hydrophones, samples = re.shape
    words = np.zeros((samples, 2 * hydrophones), dtype=np.int64)
    words[:, 0::2] = re.T & 0xFFF
    words[:, 1::2] = im.T & 0xFFF
    if syncs is None:
        syncs = np.arange(0, samples, receiver.BLOCK)
    words[syncs, 0] |= 1 << 12
    return words.reshape(-1)


def nibbles(info):
    out = []
    for bits in info:
        for m in range(code.INFO_BITS // 4):
            out.append(int(bits[4 * m] | bits[4 * m + 1] << 1 | bits[4 * m + 2] << 2 | bits[4 * m + 3] << 3))
    return out


def decode(result):
    registers = receiver.Registers(result["registers"])
    model = receiver.Receiver(result["re"], result["im"], registers, syncs=result["syncs"], writes=result["writes"])
    decoded, counters = model.run()
    assert [entry["train"] for entry in model.log] == result["train"]
    return model, decoded, counters


def dump(path, model):
    arrays = {}
    for entry in model.log:
        prefix = f"block{entry['index']}"
        if entry["train"]:
            for key, value in entry["training"].items():
                arrays[f"{prefix}_{key}"] = np.asarray(value)
            continue
        for i, result in enumerate(entry["results"]):
            for key, value in result.items():
                if key == "statistics":
                    value = [value[name] for name in ("gain_mantissa", "gain_exponent", "soft_gain", "soft_used")]
                arrays[f"{prefix}_iteration{i + 1}_{key}"] = np.asarray(value)
    np.savez_compressed(path, **arrays)


def locked_folder(directory):
    path = os.path.realpath(directory)
    return any(path == os.path.realpath(os.path.join(CASES_DIR, name)) for name in LOCKED)


def write_case(name, settings, directory, dump_directory=None):
    if locked_folder(directory):
        raise ValueError(f"{directory} holds locked vectors")
    result = build(settings)
    # a register value wider than 16 bits would be written as five digits and misread by the bench
    for address, value in result["registers"] + [(address, value) for _, address, value in result["writes"]]:
        if not 0 <= value <= 0xFFFF:
            raise ValueError(f"{name}: value 0x{value:x} of register 0x{address:02x} does not fit 16 bits")
    model, decoded, counters = decode(result)
    errors = int(np.sum(decoded != result["info"]))
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "adc.mem"), "w") as handle:
        handle.write("".join(f"{w:04x}\n" for w in adc_words(result["re"], result["im"], result["syncs"])))
    with open(os.path.join(directory, "out.mem"), "w") as handle:
        handle.write("".join(f"{n:x}\n" for n in nibbles(decoded)))
    with open(os.path.join(directory, "regs.mem"), "w") as handle:
        handle.write("".join(f"{address:02x} {value:04x}\n" for address, value in result["registers"]))
    run = [entry["iterations"] for entry in model.log if not entry["train"]]
    velocity = settings["velocity"]
    info = [
        f"generated=python3 model/gen_vectors.py --case {name}",
        "expected=receiver model decisions",
        f"transmitted_bit_errors={errors}",
        "start=CONTROL.RUN set before the first ADC word, adc_sync on word 0 of sample 0",
        f"blocks={result['blocks']}",
        f"data_blocks={settings['data_blocks']}",
        f"training_blocks={result['training_blocks']}",
        f"train_period={settings.get('train_period', 0)}",
        f"sync_samples={','.join(str(k) for k in result['syncs'])}",
        f"iterations={settings['iterations']}",
        f"iterations_run={','.join(str(n) for n in run)}",
        f"seed={settings['seed']}",
        f"snr_db={'none' if settings['snr_db'] is None else settings['snr_db']}",
        f"doppler={velocity[0] / channel.SOUND_SPEED:.6e},{velocity[1] / channel.SOUND_SPEED:.6e}",
        f"velocity_mps={velocity[0]},{velocity[1]}",
        f"carrier_hz={channel.CARRIER:.0f}",
        f"paths={settings['taps']}",
    ]
    if settings.get("flat"):
        info.append("channel=flat, the same on every hydrophone")
    if "phase" in settings:
        info.append(f"carrier_phase_rad={settings['phase']}")
    if "phase_step" in settings:
        info.append(f"phase_step_rad={settings['phase_step']}")
    if "carrier_offset_hz" in settings:
        info.append(f"carrier_offset_hz={settings['carrier_offset_hz']:.0f}")
    info += [
        f"adc_gain={result['gain']:.3f}",
        f"samples={result['samples']}",
        f"adc_words={result['samples'] * 8}",
        f"nibbles={len(decoded) * code.INFO_BITS // 4}",
        f"expect_blocks={counters['blocks']}",
        f"expect_overruns={counters['overruns']}",
        f"expect_sync_errors={counters['sync_errors']}",
        f"expect_adc_timeouts={counters['adc_timeouts']}",
        f"expect_window_errors={counters['window_errors']}",
        f"expect_last_iter={counters['last_iter']}",
    ]
    if result["writes"]:
        info.append("spi_writes=" + ",".join(f"{output}:{address:02x}:{value:04x}" for output, address, value in result["writes"]))
    with open(os.path.join(directory, "info.txt"), "w") as handle:
        handle.write("\n".join(info) + "\n")
    if dump_directory:
        os.makedirs(dump_directory, exist_ok=True)
        dump(os.path.join(dump_directory, f"{name}.npz"), model)
    return errors


def sent_bit_errors(out_path, info):
    with open(out_path) as handle:
        received = [int(line, 16) for line in handle if line.strip()]
    return sum(bin(a ^ b).count("1") for a, b in zip(received, nibbles(info)))


def check_locked(name, dump_directory=None):
    # a locked folder must keep the generator's stream and registers, while its decisions may differ
    folder = os.path.join(CASES_DIR, name)
    with tempfile.TemporaryDirectory() as scratch:
        errors = write_case(name, CASES[name], scratch, dump_directory)
        differing = []
        for file in STREAM_FILES + ("out.mem",):
            with open(os.path.join(scratch, file)) as fresh, open(os.path.join(folder, file)) as locked:
                if fresh.read() != locked.read():
                    differing.append(file)
    streams = [file for file in differing if file in STREAM_FILES]
    if streams:
        print(f"{name}: locked stream differs from the generator's ({', '.join(streams)})", file=sys.stderr)
    elif "out.mem" in differing:
        locked_errors = sent_bit_errors(os.path.join(folder, "out.mem"), build(CASES[name])["info"])
        print(f"{name}: locked, {locked_errors} bits unlike the transmitted ones where the model has {errors}")
    else:
        print(f"{name}: locked, decisions equal to the model's")
    return not streams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--dump", help="folder for the model's intermediate values (npz)")
    arguments = parser.parse_args()
    good = True
    for name in arguments.case or sorted(CASES):
        directory = os.path.join(arguments.out, name)
        if locked_folder(directory):
            good &= check_locked(name, arguments.dump)
        else:
            errors = write_case(name, CASES[name], directory, arguments.dump)
            if errors:
                print(f"{name}: model decodes {errors} bits unlike the transmitted ones")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
