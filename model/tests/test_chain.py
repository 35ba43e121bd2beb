import os
import sys
import tempfile

import numpy as np
import pytest

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, MODEL)

import gen_vectors  # noqa: E402
from teq import receiver  # noqa: E402


def test_clean_block_decodes():
    settings = dict(gen_vectors.CASES["saturated"], data_blocks=1, iterations=2)
    result = gen_vectors.build(settings)
    model, decoded, counters = gen_vectors.decode(result)
    assert np.array_equal(decoded[0], result["info"][0])
    assert counters["overruns"] == 0 and counters["window_errors"] == 0
    llr = model.log[1]["results"][0]["equalizer_llr"]
    assert np.all(np.abs(llr) == 127)


def test_deadline_rule():
    assert receiver.allowed_iterations(0) == 6
    assert receiver.allowed_iterations(1140) == 6
    assert receiver.allowed_iterations(1141) == 5
    assert receiver.allowed_iterations(61440) == 1


def test_adc_word_format():
    re = np.array([[1, -1] * 256 + [5]] * 4)
    im = -re
    words = gen_vectors.adc_words(re, im)
    assert words.size == 8 * 513
    assert words[0] == 0x1001 and words[1] == 0xFFF and words[8] == 0xFFF
    assert words[8 * 512] == 0x1005
    assert np.all(words[1:8 * 512] < 0x1000)


def generated(name):
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.write_case(name, gen_vectors.CASES[name], folder)
        files = {}
        for file in ("adc.mem", "out.mem", "regs.mem", "info.txt"):
            with open(os.path.join(folder, file)) as handle:
                files[file] = handle.read()
    return files


def committed(name):
    files = {}
    for file in ("adc.mem", "out.mem", "regs.mem", "info.txt"):
        with open(os.path.join(gen_vectors.CASES_DIR, name, file)) as handle:
            files[file] = handle.read()
    return files


@pytest.mark.parametrize("name", ["phase_near_pi", "train_period_overdue", "drift_2_2", "noisy_2_2", "first_order_plus_1khz",
                                  "first_order_minus_1khz"])
def test_committed_case_matches_generator(name):
    assert generated(name) == committed(name)


@pytest.mark.parametrize("name", gen_vectors.LOCKED)
def test_locked_case_keeps_its_stream(name):
    fresh, locked = generated(name), committed(name)
    for file in gen_vectors.STREAM_FILES:
        assert fresh[file] == locked[file], file
    assert fresh == locked


def test_generator_leaves_locked_folders_alone():
    for name in gen_vectors.LOCKED:
        with pytest.raises(ValueError):
            gen_vectors.write_case(name, gen_vectors.CASES[name], os.path.join(gen_vectors.CASES_DIR, name))


def test_training_block_hands_on_the_pull_in_state():
    settings = dict(gen_vectors.CASES["backtoback"], data_blocks=1)
    result = gen_vectors.build(settings)
    model, decoded, counters = gen_vectors.decode(result)
    training = model.log[0]["training"]
    theta, omega = training["pulled_in"].T
    assert np.array_equal(training["next_state"][:, 1], theta) and np.array_equal(training["next_state"][:, 2], omega)
    gain = gen_vectors.doppler_gain()
    assert np.array_equal(training["next_state"][:, 3], np.clip((omega * gain) >> 13, -(1 << 14), (1 << 14) - 1))
    assert np.any(training["next_state"][:, 3] != 0)
    assert np.array_equal(decoded, result["info"])


def sync_stream(offsets, tail=40):
    # adc_sync flags for blocks that start the given numbers of samples after the block before
    starts = [0]
    for offset in offsets:
        starts.append(starts[-1] + offset)
    flags = np.zeros(starts[-1] + tail, dtype=bool)
    flags[starts] = True
    return flags, starts


def test_boundaries_within_tolerance():
    flags, starts = sync_stream([512, 508, 516, 509, 515])
    blocks, errors = receiver.ring_blocks(flags, 4)
    assert errors == 0
    assert [b["start"] for b in blocks] == starts[:-1]
    assert [b["follows"] for b in blocks] == [False] + [True] * 4
    assert [b["pred"] for b in blocks[1:]] == starts[:-2]
    assert [b["history"] for b in blocks] == [0, 31, 31, 31, 31]


def test_boundaries_beyond_tolerance():
    # an early sync discards the open block, a missing one closes it at 512 + T
    flags, starts = sync_stream([512, 507, 517])
    blocks, errors = receiver.ring_blocks(flags, 4)
    assert [b["start"] for b in blocks] == [0, 512 + 507]
    assert [b["follows"] for b in blocks] == [False, False]
    assert errors == 2


def kinds(flags):
    return "".join("T" if flag else "D" for flag in flags)


def test_training_schedule():
    assert kinds(gen_vectors.schedule(2, 0)) == "TDD"
    assert kinds(gen_vectors.schedule(2, 1)) == "TDTD"
    assert kinds(gen_vectors.schedule(3, 2)) == "TDDTD"
    period = gen_vectors.TRAIN_PERIOD
    assert kinds(gen_vectors.schedule(3, 0, [(2, period, 2)])) == "TDDTD"
    assert kinds(gen_vectors.schedule(4, 2, [(3, period, 1)])) == "TDDTDTD"
    assert kinds(gen_vectors.schedule(4, 2, [(2, period, 3)])) == "TDDDTD"
    assert kinds(gen_vectors.schedule(4, 0, [(3, period, 2)])) == "TDDDTD"


class SequenceOnly(receiver.Receiver):
    # block kinds and register writes alone, without the processing

    def training(self, block):
        return dict(window_error=False, exponents=None)

    def iteration(self, block, first_iter, last_iter):
        return dict(decisions=np.zeros(252, dtype=np.int64), window_error=False)


def sequence(blocks, registers, writes):
    samples = np.zeros((4, blocks * receiver.BLOCK + 32), dtype=np.int64)
    model = SequenceOnly(samples, samples, receiver.Registers(registers), writes=writes)
    model.run()
    return kinds(entry["train"] for entry in model.log)


def test_sequencer_takes_the_period_at_the_take():
    period = gen_vectors.TRAIN_PERIOD
    for data_blocks, start, writes in ((3, 0, [(2, period, 2)]), (4, 2, [(3, period, 1)]), (4, 2, [(2, period, 3)]),
                                       (4, 0, [(3, period, 2)]), (5, 3, [(1, period, 0), (2, period, 1)])):
        expected = kinds(gen_vectors.schedule(data_blocks, start, writes))
        assert sequence(len(expected), [(period, start)], writes) == expected


def test_sequencer_count_saturates():
    # 300 data blocks with TRAIN_PERIOD at 0, then 255: the count stands at 255, so the next block trains
    period = gen_vectors.TRAIN_PERIOD
    assert sequence(303, [], [(300, period, 255)]) == "T" + "D" * 300 + "TD"


def test_moved_syncs_leave_the_front_end_outputs_unchanged():
    # the shift of a block start is taken off the resampler positions, so only the sync flags differ
    settings = dict(gen_vectors.CASES["drift"], snr_db=16.0, tail_samples=gen_vectors.TAIL_SAMPLES)
    moved = gen_vectors.build(dict(settings, sync_moves={2: -4, 3: 4, 4: 3, 5: -3}))
    fixed = gen_vectors.build(dict(settings, sync_moves={}))
    assert moved["syncs"] == [0, 512, 1020, 1536, 2051, 2560, 3072]
    assert np.array_equal(moved["re"], fixed["re"]) and np.array_equal(moved["im"], fixed["im"])
    outputs = []
    for result in (moved, fixed):
        model, decoded, counters = gen_vectors.decode(result)
        assert np.array_equal(decoded, result["info"])
        assert counters["sync_errors"] == 0 and counters["window_errors"] == 0
        outputs.append([r["front_end"] for entry in model.log[1:] for r in entry["results"]])
    for a, b in zip(*outputs):
        assert np.array_equal(a, b)


@pytest.mark.parametrize("name", ["first_order_plus_1khz", "first_order_minus_1khz"])
def test_first_order_loop_decodes_a_carrier_offset(name):
    # KI 15 leaves omega at 0, so the second training run must start from the advance that kp gives
    result = gen_vectors.build(gen_vectors.CASES[name])
    model, decoded, counters = gen_vectors.decode(result)
    assert np.array_equal(decoded, result["info"])
    assert counters["blocks"] == 2 and counters["window_errors"] == 0
    pulled_in = model.log[0]["training"]["pulled_in"]
    assert np.all(pulled_in[:, 1] == 0)
