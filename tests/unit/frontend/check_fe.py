"""Checks a front end bench log against the reference model."""

import math
import os
import sys

import numpy as np

import frontend_model as fm


def read_hex(path):
    with open(path) as f:
        return [int(line.split()[0], 16) for line in f if line.strip()]


def main(folder, log_path):
    frames = read_hex(os.path.join(folder, 'frames.mem'))
    runs = [int(x, 16) for x in open(os.path.join(folder, 'runs.mem')).read().split()]
    llr = read_hex(os.path.join(folder, 'llr.mem'))
    params = read_hex(os.path.join(folder, 'params.mem'))
    pll_gains, doppler_gain, tolerance = params[0], params[1], params[2]
    symbols = None
    if os.path.exists(os.path.join(folder, 'symbols.txt')):
        symbols = []
        for line in open(os.path.join(folder, 'symbols.txt')):
            symbols.append([complex(*[int(v) / 1000 for v in item.split(',')]) for item in line.split()])

    events = {}
    takes, blocks, dones, writes, reach_log = [], [], [], {}, []
    run_starts, run_reach = {}, {}
    frame_cycles = {}
    end_cycle = None
    failures = []
    for line in open(log_path):
        part = line.split()
        if not part:
            continue
        kind = part[0]
        if kind == 'F':
            frame_cycles[int(part[1])] = int(part[2])
        elif kind == 'E':
            events[int(part[1])] = tuple(int(v) for v in part[2:6])
        elif kind == 'T':
            takes.append((int(part[1]), int(part[2])))
        elif kind == 'B':
            blocks.append(dict(start=int(part[1]), linked=int(part[2]), last=int(part[3]), history=int(part[4])))
        elif kind == 'D':
            dones.append((int(part[1]), int(part[2])))
        elif kind == 'W':
            run, bank, addr, lane, data = int(part[1]), int(part[2]), int(part[3]), int(part[4]), int(part[5], 16)
            writes.setdefault(run, []).append((bank, addr, lane, data))
        elif kind == 'R':
            reach_log.append((int(part[1]), int(part[2])))
        elif kind == 'S':
            run_starts[int(part[1])] = int(part[2])
        elif kind == 'Q':
            run_reach[int(part[1])] = int(part[2])
        elif kind == 'END':
            end_cycle = int(part[1])
        elif kind in ('X', 'TIMEOUT'):
            failures.append(line.strip())
    if end_cycle is None:
        failures.append('bench did not finish')
        end_cycle = max(list(frame_cycles) + [0])

    # sample ring control, cycle by cycle
    model = fm.SampModel()
    reach_at = dict(reach_log)
    take_cycles = {c for c, _ in takes}
    reach = 0
    model_blocks = []
    for c in range(end_cycle):
        reach = reach_at.get(c, reach)
        fv = c in frame_cycles
        out = model.step(fv, frame_cycles.get(c, 0), 1, tolerance, c in take_cycles, reach)
        expect = (out['block_end'], out['sync_error'], out['adc_timeout'])
        seen = events.get(c + 1, (0, 0, 0, 0))[:3]
        if expect != seen:
            failures.append('cycle %d: ring events %s, model %s' % (c + 1, seen, expect))
        if c in take_cycles:
            model_blocks.append(dict(start=out['blk_start'], linked=out['blk_linked'], last=out['blk_last'],
                                     history=out['blk_history']))
    if model_blocks != blocks:
        failures.append('taken blocks %s, model %s' % (blocks, model_blocks))

    # front end runs
    state = fm.new_state()
    frame_list = []
    for word in frames:
        data = word & ((1 << 96) - 1)
        row = []
        for h in range(4):
            re = fm.signed(data >> (24 * h), 12)
            im = fm.signed(data >> (24 * h + 12), 12)
            row.append((re, im))
        frame_list.append(row)
    run_index = 0
    llr_chunk = 0
    window_errors = sum(e[3] for e in events.values())
    error_cycles = sorted(c for c, e in events.items() if e[3])
    start_cycles = sorted(run_starts.values())
    model_window_errors = 0
    details = 0
    lock_report = []
    pulled_in = False
    for b, ((take_cycle, sent), blk) in enumerate(zip(takes, blocks)):
        ring = [[(0, 0)] * 1024 for _ in range(4)]
        for k in range(sent):
            for h in range(4):
                ring[h][k % 1024] = frame_list[k][h]
        while run_index < len(runs):
            code = runs[run_index]
            pull_in, train, first, last = (code >> 12) & 1, (code >> 8) & 1, (code >> 4) & 1, code & 1
            words = None
            if not train and not first:
                words = llr[llr_chunk * 512:(llr_chunk + 1) * 512]
                llr_chunk += 1
            outputs, werr = fm.fe_run(ring, blk, state, train, first, last, words, pll_gains, doppler_gain,
                                      pull_in)
            model_window_errors += int(werr)

            # window_error two cycles after start, fe_reach after each run
            if run_index in run_starts:
                begin = run_starts[run_index]
                later = [c for c in start_cycles if c > begin]
                finish = later[0] if later else end_cycle + 1
                seen = [c - begin for c in error_cycles if begin <= c < finish]
                if seen != ([2] if werr else []):
                    failures.append('run %d: window_error at start + %s, model %s' % (
                        run_index, seen, [2] if werr else []))
            else:
                failures.append('run %d: no start' % run_index)
            if run_reach.get(run_index) != state['reach']:
                failures.append('run %d: reach %s after the run, model %d' % (
                    run_index, run_reach.get(run_index), state['reach']))
            got = {}
            for bank, addr, lane, data in writes.get(run_index, []):
                q, half = addr >> 7, addr & 127
                n = 2 * half + (1 if bank != (bin(2 * half).count('1') & 1) else 0)
                h = 2 * q + lane
                got[(h, n)] = (fm.signed(data, 12), fm.signed(data >> 12, 12))
            mismatches = 0
            for h in range(4):
                for n in range(256):
                    if got.get((h, n)) != outputs[h][n]:
                        mismatches += 1
                        details += 1
                        if details <= 5:
                            failures.append('run %d h %d n %d: rtl %s model %s' % (run_index, h, n,
                                            got.get((h, n)), outputs[h][n]))
            if len(writes.get(run_index, [])) != 1024:
                failures.append('run %d: %d writes' % (run_index, len(writes.get(run_index, []))))
            if mismatches:
                failures.append('run %d: %d outputs differ' % (run_index, mismatches))
            if symbols is not None and last:
                lock_report.append(lock_figures(b, outputs, symbols[b]))
            if train and pulled_in and not werr:
                lock_report.append(pulled_in_figures(b, outputs))
            pulled_in = bool(pull_in)
            run_index += 1
            if last:
                break
    final_reach = reach_log[-1][1] if reach_log else 0
    if final_reach != state['reach']:
        failures.append('reach %d, model %d' % (final_reach, state['reach']))
    if window_errors != model_window_errors:
        failures.append('window errors %d, model %d' % (window_errors, model_window_errors))
    for run, cycles in dones:
        if cycles > 1100:
            failures.append('run %d took %d cycles' % (run, cycles))
    for line in lock_report:
        print(line)
        if 'FAIL' in line:
            failures.append(line)
    name = os.path.basename(os.path.normpath(folder))
    cycles = [c for _, c in dones]
    print('%s: %d runs, %d outputs each, run cycles %d to %d, window errors %d, rates %s' % (
        name, len(dones), 1024, min(cycles), max(cycles), window_errors,
        [h['rho'] for h in state['hyd']]))
    if failures:
        for f in failures[:40]:
            print('FAIL', f)
        sys.exit(1)
    print('PASS', name)


def pulled_in_figures(block, outputs):
    """The run after a pull-in starts in lock, so its first 64 outputs are within the loop's jitter."""
    errors = []
    for h in range(4):
        for n in range(64):
            y = complex(*outputs[h][n])
            errors.append(np.angle(y * np.exp(-1j * math.pi * n * n / 256)))
    rms = float(np.sqrt(np.mean(np.square(errors))))
    verdict = 'ok' if rms < 0.25 else 'FAIL'
    return 'block %d: phase error rms %.3f rad over the first quarter after the pull-in: %s' % (block, rms, verdict)


def lock_figures(block, outputs, symbols):
    errors = []
    wrong = 0
    for h in range(4):
        for n in range(256):
            y = complex(*outputs[h][n])
            s = symbols[n]
            if n >= (128 if block else 192):
                errors.append(np.angle(y * np.conj(s)))
            decided = complex(1 if y.real >= 0 else -1, 1 if y.imag >= 0 else -1) / math.sqrt(2)
            if block and abs(decided - s) > 0.1:
                wrong += 1
    rms = float(np.sqrt(np.mean(np.square(errors))))
    verdict = 'ok' if rms < 0.25 and wrong <= 10 else 'FAIL'
    return 'block %d: phase error rms %.3f rad over the %s, %d wrong decisions: %s' % (
        block, rms, 'second half' if block else 'last quarter', wrong, verdict)


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2])
