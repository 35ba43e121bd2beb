import numpy as np

from . import bcjr, code, combiner, fft, frontend

BLOCK = 512
RING = 1024
ITERATION_BOUND = 10000
BLOCK_CYCLES = 61440
OUTPUT_MARGIN = 300
CYCLES_PER_SAMPLE = 120
HISTORY_MAX = 31
UNLINKED_NEED = 515
LINKED_NEED_MAX = 531

NOISE_VAR_RESET = 0x0100
PLL_GAINS_RESET = 0x0052
DOPPLER_GAIN_RESET = 0x0000


COUNT_MAX = 255

REGISTER_NAMES = {0x02: "iterations", 0x03: "train_period", 0x04: "noise_var", 0x05: "pll_gains", 0x06: "doppler_gain",
                  0x07: "sync_tolerance"}
REGISTER_MASKS = {0x02: 0xF, 0x03: 0xFF, 0x04: 0xFFFF, 0x05: 0xFFFF, 0x06: 0xFFFF, 0x07: 0xF}
BETWEEN_BLOCKS = (0x02, 0x03, 0x04, 0x05, 0x06)


class Registers:
    def __init__(self, writes=()):
        self.iterations = 5
        self.train_period = 0
        self.noise_var = NOISE_VAR_RESET
        self.pll_gains = PLL_GAINS_RESET
        self.doppler_gain = DOPPLER_GAIN_RESET
        self.sync_tolerance = 4
        for address, value in writes:
            self.write(address, value)

    def write(self, address, value):
        if address in REGISTER_NAMES:
            setattr(self, REGISTER_NAMES[address], value & REGISTER_MASKS[address])


def allowed_iterations(delay):
    # deadline rule of the sequencer for a block taken delay cycles after its last sample
    allowed = 0
    for n in range(1, 16):
        if delay + n * ITERATION_BOUND + OUTPUT_MARGIN <= BLOCK_CYCLES:
            allowed = n
    return max(allowed, 1)


def _spectra(outputs):
    # four hydrophone transforms of the front end outputs
    spectra = []
    exponents = []
    for h in range(outputs.shape[0]):
        re, im, e = fft.transform(outputs[h, :, 0], outputs[h, :, 1])
        spectra.append((re, im))
        exponents.append(e)
    return spectra, exponents


def ring_blocks(sync, tolerance):
    # block boundaries of the sample ring control for a stream written with RUN high from sample 0;
    # returns the blocks in the order in which they become waiting, and the sync errors
    blocks = []
    errors = 0
    open_block = None
    for k, flag in enumerate(sync):
        offset = None if open_block is None else k - open_block["start"]
        if flag:
            if open_block is not None and BLOCK - tolerance <= offset <= BLOCK + tolerance:
                if offset <= BLOCK - 1:
                    blocks.append(open_block)
                open_block = dict(start=k, follows=True, pred=open_block["start"], history=min(k, HISTORY_MAX))
            else:
                if open_block is not None:
                    errors += 1
                open_block = dict(start=k, follows=False, pred=None, history=min(k, HISTORY_MAX))
        elif open_block is not None:
            if offset == BLOCK - 1:
                blocks.append(open_block)
            elif offset == BLOCK + tolerance:
                errors += 1
                open_block = None
    return blocks, errors


class Receiver:
    def __init__(self, re, im, registers, syncs=None, take_delay=None, writes=()):
        # re, im: ADC words per hydrophone from the first sample after RUN rises; syncs: samples that carry adc_sync;
        # writes: (output block, address, value), written after that many data blocks have given their output
        self.re = np.asarray(re, dtype=np.int64)
        self.im = np.asarray(im, dtype=np.int64)
        self.registers = registers
        self.take_delay = take_delay
        self.writes = {}
        for output, address, value in writes:
            assert output >= 1 and address in BETWEEN_BLOCKS, "no such write between blocks"
            self.writes.setdefault(output, []).append((address, value))
        samples = self.re.shape[1]
        self.sync = np.zeros(samples, dtype=bool)
        self.sync[np.arange(0, samples, BLOCK) if syncs is None else np.asarray(syncs, dtype=np.int64)] = True
        self.states = [frontend.StartState() for _ in range(self.re.shape[0])]
        self.reach = 0
        self.estimates = None
        self.power = None
        self.chest_exponent = 0
        self.variance = 4096
        self.decoder_llr = np.zeros(code.CODE_BITS, dtype=np.int64)
        self.log = []

    def _block(self, index, record, linked):
        start = record["start"]
        available = self.re.shape[1] - start - 1
        assert available >= BLOCK - 1, "the stream ends before the block end"
        if linked:
            d = (self.reach - start) % RING
            if d >= 768:
                d -= RING
            need = min(d, LINKED_NEED_MAX)
        else:
            need = UNLINKED_NEED
        last = max(BLOCK - 1, need)
        timeout = available < last
        if timeout:
            last = available
        return dict(index=index, start=start % RING, base=start, linked=linked, last=last, history=record["history"],
                    need=need, timeout=timeout)

    def _tap(self, block):
        def tap(h, offset):
            assert -17 <= offset <= 531
            if offset > block["last"] or offset < -block["history"]:
                return (0, 0)
            g = block["base"] + offset
            return (int(self.re[h, g]), int(self.im[h, g]))
        return tap

    def _front_end(self, block, train, first_iter, last_iter, pull_in=False):
        result = frontend.run(self._tap(block), block, self.states, self.registers.pll_gains, self.registers.doppler_gain,
                              train, first_iter, last_iter, self.decoder_llr, pull_in)
        if last_iter or pull_in:
            self.states = result["states"]
        if last_iter:
            self.reach = result["reach"]
        return result

    def training(self, block):
        pull_in = self._front_end(block, True, True, False, pull_in=True)
        pulled_in = [(state.theta, state.omega) for state in self.states]
        # the second run starts a block back from the pulled-in phase, and the next block from the pulled-in state
        result = self._front_end(block, True, True, True)
        next_state = [(state.position, state.theta, state.omega, state.rho) for state in self.states]
        spectra, exponents = _spectra(result["outputs"])
        self.estimates, self.power, self.chest_exponent = combiner.training_pass(spectra, exponents)
        return dict(window_error=result["window_error"], exponents=exponents,
                    pull_in=pull_in["outputs"], pulled_in=np.array(pulled_in), front_end=result["outputs"],
                    next_state=np.array(next_state), reach=self.reach,
                    spectra=np.array(spectra), chest=np.array(self.estimates), power=self.power,
                    chest_exponent=self.chest_exponent)

    def iteration(self, block, first_iter, last_iter):
        if not first_iter:
            s_re, s_im, self.variance = combiner.mapper(self.decoder_llr)
            soft_re, soft_im, soft_exponent = fft.transform(s_re, s_im)
        else:
            soft_re = soft_im = None
            soft_exponent = 0
        result = self._front_end(block, False, first_iter, last_iter)
        spectra, exponents = _spectra(result["outputs"])
        z, statistics = combiner.data_pass(spectra, exponents, self.estimates, self.power, self.chest_exponent,
                                           self.registers.noise_var, self.variance, (soft_re, soft_im), soft_exponent,
                                           first_iter)
        z_re, z_im, ifft_exponent = fft.transform(z[0], z[1], inverse=True)
        equalizer_llr = combiner.demapper((z_re, z_im), ifft_exponent, statistics, self.decoder_llr)
        decisions, extrinsic, distance = bcjr.decode(equalizer_llr, last_iter)
        values = dict(decisions=decisions, window_error=result["window_error"], front_end=result["outputs"],
                      spectra=np.array(spectra), exponents=exponents, variance=4096 if first_iter else self.variance,
                      equalized=np.array(z), statistics=statistics, block=np.array([z_re, z_im]), ifft_exponent=ifft_exponent,
                      equalizer_llr=equalizer_llr, distance=distance)
        if not first_iter:
            values.update(soft=np.array([s_re, s_im]), soft_spectrum=np.array([soft_re, soft_im]), soft_exponent=soft_exponent)
        if extrinsic is not None:
            self.decoder_llr = extrinsic
            values["decoder_llr"] = extrinsic
        return values

    def run(self):
        # every block of the stream in turn; returns decoded bits per data block and the counters
        records, sync_errors = ring_blocks(self.sync, self.registers.sync_tolerance)
        decoded = []
        counters = dict(overruns=0, window_errors=0, adc_timeouts=0, sync_errors=sync_errors, last_iter=0, blocks=0)
        data_since_training = 0
        taken = None
        for index, record in enumerate(records):
            linked = record["follows"] and taken is not None and record["pred"] % RING == taken % RING
            block = self._block(index, record, linked)
            taken = record["start"]
            if block["timeout"]:
                counters["adc_timeouts"] += 1
            period = self.registers.train_period
            train = index == 0 or (period > 0 and data_since_training >= period)
            entry = dict(index=index, train=train, start=record["start"], need=block["need"], linked=block["linked"],
                         train_period=period)
            if train:
                data_since_training = 0
                result = self.training(block)
                counters["window_errors"] += int(result["window_error"])
                entry.update(exponents=result["exponents"], training=result)
                self.log.append(entry)
                continue
            data_since_training = min(data_since_training + 1, COUNT_MAX)
            delay = self.take_delay if self.take_delay is not None else (max(block["need"], BLOCK - 1) - (BLOCK - 1)) * CYCLES_PER_SAMPLE + 20
            requested = max(1, self.registers.iterations)
            allowed = allowed_iterations(delay)
            count = min(requested, allowed)
            if allowed < requested:
                counters["overruns"] += 1
            iterations = []
            for i in range(count):
                result = self.iteration(block, i == 0, i == count - 1)
                counters["window_errors"] += int(result["window_error"])
                iterations.append(result)
            decoded.append(iterations[-1]["decisions"])
            counters["last_iter"] = count
            counters["blocks"] += 1
            entry.update(iterations=count, delay=delay, results=iterations)
            self.log.append(entry)

            # host writes after this output, in place before the next take
            for address, value in self.writes.get(counters["blocks"], ()):
                self.registers.write(address, value)
        return np.array(decoded), counters
