#!/usr/bin/env python3
# =============================================================================
# listowel_tre_model.py    Bit-exact stream model of Listowel-TRE
# =============================================================================

import argparse
import math
import sys
from dataclasses import dataclass, field

SAMPLES = 1024
SYMBOL_BEATS = 512
TWIDDLE_WORDS = 256
MAX_TONES = 16
MAX_CLIPS = 64
PORTS = 4
STEP_ONE = 16384
ENERGY_MASK = (1 << 40) - 1

PACKET_THRESHOLD = 1
PACKET_TONES = 2
PACKET_ITERATIONS = 3
PACKET_STEPS = 4
PACKET_TWIDDLE = 5

FLAG_SHORT_SYMBOL = 0
FLAG_LONG_SYMBOL = 1
FLAG_PORT_CHANGE = 2
FLAG_UNKNOWN_PACKET = 3
FLAG_SHORT_PACKET = 4
FLAG_LONG_PACKET = 5
FLAG_NO_TABLES = 6
FLAG_BAD_VALUE = 7


# -----------------------------------------------------------------------------
# Fixed-point helpers
# -----------------------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def negate16(value):
    return to_signed16(-value)


def check_range(value, bits, what):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"{what} = {value} does not fit {bits} bits")
    return value


def reciprocal(tone_count):
    return (65536 + tone_count // 2) // tone_count


# -----------------------------------------------------------------------------
# Twiddle table
# -----------------------------------------------------------------------------

def twiddle_table(amplitude=32767):
    words = []
    for i in range(TWIDDLE_WORDS):
        angle = 2.0 * math.pi * i / SAMPLES
        cosine = int(math.floor(amplitude * math.cos(angle) + 0.5))
        sine = int(math.floor(amplitude * math.sin(angle) + 0.5))
        words.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return words


def lookup(table, phase):
    # Table fields are used as 16-bit two's complement and negated modulo 2**16,
    # so a table holding -32768 maps onto itself rather than overflowing.
    quadrant = (phase >> 8) & 3
    word = table[phase & 0xFF]
    c = to_signed16(word)
    s = to_signed16(word >> 16)
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return negate16(s), c
    if quadrant == 2:
        return negate16(c), negate16(s)
    return s, negate16(c)


# -----------------------------------------------------------------------------
# Clip test and clip list
# -----------------------------------------------------------------------------

def clip_error(sample, threshold):
    if sample > threshold:
        return sample - threshold
    if sample < -threshold:
        return sample + threshold
    return None


def clip_scan(samples, threshold):
    clips = []
    energy = 0
    for index, sample in enumerate(samples):
        error = clip_error(sample, threshold)
        if error is None:
            continue
        energy = (energy + error * error) & ENERGY_MASK
        if len(clips) < MAX_CLIPS:
            clips.append((index, error))
    return clips, energy


# -----------------------------------------------------------------------------
# Projection and correction
# -----------------------------------------------------------------------------

def project(table, tones, clips):
    scale = reciprocal(len(tones))
    a_coefficients = []
    b_coefficients = []
    for tone in tones:
        sum_a = 0
        sum_b = 0
        for index, error in clips:
            cos_value, sin_value = lookup(table, (tone * index) & 0x3FF)
            sum_a = check_range(sum_a + ((error * cos_value) >> 15), 24, "A")
            sum_b = check_range(sum_b + ((error * sin_value) >> 15), 24, "B")
        a_coefficients.append(sat16((sum_a * scale) >> 16))
        b_coefficients.append(sat16((sum_b * scale) >> 16))
    return a_coefficients, b_coefficients


def correct(table, tones, a_coefficients, b_coefficients, samples, step):
    corrected = []
    for index, sample in enumerate(samples):
        total = 0
        for tone, a, b in zip(tones, a_coefficients, b_coefficients):
            cos_value, sin_value = lookup(table, (tone * index) & 0x3FF)
            total = check_range(total + ((a * cos_value) >> 15) + ((b * sin_value) >> 15), 24, "acc")
        corrected.append(sat16(sample - ((total * step) >> 14)))
    return corrected


# -----------------------------------------------------------------------------
# Port configuration and engine state
# -----------------------------------------------------------------------------

@dataclass
class PortConfig:
    threshold: int = 32767
    tones: list = field(default_factory=list)
    iterations: int = 0
    step_initial: int = STEP_ONE
    step_minimum: int = 1024

    def copy(self):
        return PortConfig(self.threshold, list(self.tones), self.iterations,
                          self.step_initial, self.step_minimum)


@dataclass
class EngineState:
    ports: list = field(default_factory=lambda: [PortConfig() for _ in range(PORTS)])
    table: list = field(default_factory=lambda: [0] * TWIDDLE_WORDS)
    tables_loaded: bool = False
    flags: int = 0

    def end_bist(self):
        self.tables_loaded = False


@dataclass
class SymbolResult:
    port: int
    samples_in: list
    samples_out: list
    bypass: str = ""
    iterations_run: int = 0
    clip_counts: list = field(default_factory=list)
    energies: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    coefficients: list = field(default_factory=list)

    @property
    def peak_in(self):
        return max(abs(x) for x in self.samples_in)

    @property
    def peak_out(self):
        return max(abs(y) for y in self.samples_out)


# -----------------------------------------------------------------------------
# Iteration schedule of one symbol
# -----------------------------------------------------------------------------

def run_symbol(samples, config, table, tables_loaded, port=0):
    result = SymbolResult(port, list(samples), list(samples))
    tone_count = len(config.tones)

    if tone_count == 0:
        result.bypass = "no tones"
        return result
    if config.iterations == 0:
        result.bypass = "no iterations"
        return result
    if not tables_loaded:
        result.bypass = "no tables"
        return result

    step = config.step_initial
    clips, energy = clip_scan(samples, config.threshold)
    previous_energy = energy
    current = list(samples)
    result.clip_counts.append(len(clips))
    result.energies.append(energy)

    for _ in range(config.iterations):
        if not clips:
            break
        a_coefficients, b_coefficients = project(table, config.tones, clips)
        current = correct(table, config.tones, a_coefficients, b_coefficients, current, step)
        result.coefficients.append((a_coefficients, b_coefficients))
        result.steps.append(step)
        result.iterations_run += 1

        clips, energy = clip_scan(current, config.threshold)
        result.clip_counts.append(len(clips))
        result.energies.append(energy)
        if energy >= previous_energy:
            step = max(step >> 1, config.step_minimum)
        previous_energy = energy

    result.samples_out = current
    return result


# -----------------------------------------------------------------------------
# Beat packing
# -----------------------------------------------------------------------------

def pack_samples(first, second):
    return ((second & 0xFFFF) << 16) | (first & 0xFFFF)


def symbol_beats(samples, port, last=True):
    beats = []
    for beat in range(SYMBOL_BEATS):
        data = pack_samples(samples[2 * beat], samples[2 * beat + 1])
        beats.append((last and beat == SYMBOL_BEATS - 1, False, port, data))
    return beats


def output_beats(result):
    return [(last, False, result.port, data)
            for last, _, _, data in symbol_beats(result.samples_out, result.port)]


def beat_word(beat):
    last, cfg, port, data = beat
    return (int(last) << 35) | (int(cfg) << 34) | ((port & 3) << 32) | (data & 0xFFFFFFFF)


# -----------------------------------------------------------------------------
# Stream model
# -----------------------------------------------------------------------------

def packet_length(kind, header):
    if kind in (PACKET_THRESHOLD, PACKET_ITERATIONS):
        return 1
    if kind == PACKET_TONES:
        return 1 + (header & 0x1F)
    if kind == PACKET_STEPS:
        return 2
    if kind == PACKET_TWIDDLE:
        return 1 + TWIDDLE_WORDS
    return None


class StreamModel:
    def __init__(self, state=None):
        self.state = state if state is not None else EngineState()
        self.mode = "frame"
        self.port = 0
        self.beats = []
        self.kind = 0
        self.length = 0
        self.twiddle_words = {}
        self.results = []

    def set_flag(self, bit):
        self.state.flags |= 1 << bit

    def feed(self, beat):
        last, cfg, port, data = beat
        data &= 0xFFFFFFFF

        if self.mode == "discard":
            if last:
                self.mode = "frame"
            return

        if self.mode == "frame":
            self.beats = [data]
            self.port = port
            if not cfg:
                self.mode = "symbol"
                if last:
                    self.set_flag(FLAG_SHORT_SYMBOL)
                    self.mode = "frame"
                return
            self.start_packet(last, data)
            return

        if self.mode == "symbol":
            self.symbol_beat(last, port, data)
            return

        self.packet_beat(last, data)

    def symbol_beat(self, last, port, data):
        if port != self.port:
            self.set_flag(FLAG_PORT_CHANGE)
        self.beats.append(data)

        if len(self.beats) < SYMBOL_BEATS:
            if last:
                self.set_flag(FLAG_SHORT_SYMBOL)
                self.mode = "frame"
            return

        self.mode = "frame"
        if not last:
            self.set_flag(FLAG_LONG_SYMBOL)
            self.mode = "discard"
        self.finish_symbol()

    def finish_symbol(self):
        samples = []
        for word in self.beats:
            samples.append(to_signed16(word))
            samples.append(to_signed16(word >> 16))
        config = self.state.ports[self.port]
        result = run_symbol(samples, config, self.state.table, self.state.tables_loaded, self.port)
        if result.bypass == "no tables":
            self.set_flag(FLAG_NO_TABLES)
        self.results.append(result)

    def start_packet(self, last, header):
        self.kind = (header >> 28) & 0xF
        self.length = packet_length(self.kind, header)
        self.twiddle_words = {}

        if self.length is None:
            self.set_flag(FLAG_UNKNOWN_PACKET)
            self.mode = "frame" if last else "discard"
            return

        if self.kind == PACKET_TONES and (header & 0x1F) > MAX_TONES:
            self.set_flag(FLAG_BAD_VALUE)
            self.mode = "frame" if last else "discard"
            return

        self.mode = "packet"
        self.check_packet_end(last)

    def packet_beat(self, last, data):
        if self.kind == PACKET_TWIDDLE:
            self.twiddle_words[len(self.beats) - 1] = data
        self.beats.append(data)
        self.check_packet_end(last)

    def check_packet_end(self, last):
        if len(self.beats) < self.length:
            if last:
                self.set_flag(FLAG_SHORT_PACKET)
                self.mode = "frame"
                if self.kind == PACKET_TWIDDLE:
                    self.write_twiddle()
                    self.state.tables_loaded = False
            return

        self.mode = "frame"
        if not last:
            self.set_flag(FLAG_LONG_PACKET)
            self.mode = "discard"
        self.apply_packet()

    def write_twiddle(self):
        for address, word in self.twiddle_words.items():
            self.state.table[address] = word

    def apply_packet(self):
        header = self.beats[0]
        config = self.state.ports[self.port]

        if self.kind == PACKET_THRESHOLD:
            config.threshold = header & 0x7FFF
        elif self.kind == PACKET_TONES:
            tones = [word & 0x1FF for word in self.beats[1:]]
            if 0 in tones:
                self.set_flag(FLAG_BAD_VALUE)
                return
            config.tones = tones
        elif self.kind == PACKET_ITERATIONS:
            config.iterations = header & 0x3
        elif self.kind == PACKET_STEPS:
            config.step_initial = self.beats[1] & 0xFFFF
            config.step_minimum = (self.beats[1] >> 16) & 0xFFFF
        elif self.kind == PACKET_TWIDDLE:
            self.write_twiddle()
            self.state.tables_loaded = True


def run_stream(beats, state=None):
    model = StreamModel(state)
    for beat in beats:
        model.feed(beat)
    outputs = []
    for result in model.results:
        outputs.extend(output_beats(result))
    return outputs, model.results, model.state


# -----------------------------------------------------------------------------
# Packet builders
# -----------------------------------------------------------------------------

def packet(port, words):
    return [(index == len(words) - 1, index == 0, port, word)
            for index, word in enumerate(words)]


def threshold_packet(port, threshold):
    return packet(port, [(PACKET_THRESHOLD << 28) | (threshold & 0x7FFF)])


def tones_packet(port, tones):
    return packet(port, [(PACKET_TONES << 28) | len(tones)] + [tone & 0x1FF for tone in tones])


def iterations_packet(port, count):
    return packet(port, [(PACKET_ITERATIONS << 28) | (count & 3)])


def steps_packet(port, initial, minimum):
    return packet(port, [PACKET_STEPS << 28, ((minimum & 0xFFFF) << 16) | (initial & 0xFFFF)])


def twiddle_packet(table, port=0):
    return packet(port, [PACKET_TWIDDLE << 28] + list(table))


def configure_port(port, threshold, tones, iterations, initial, minimum):
    return (threshold_packet(port, threshold) + tones_packet(port, tones)
            + iterations_packet(port, iterations) + steps_packet(port, initial, minimum))


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test():
    tones = [7, 38, 71, 101, 134, 166, 199, 229, 262, 290, 323, 357, 386, 419, 450, 483]
    threshold = 4000
    excess = 1000
    samples = [0] * SAMPLES
    samples[300] = threshold + excess
    config = PortConfig(threshold, tones, 1, STEP_ONE, STEP_ONE)

    result = run_symbol(samples, config, twiddle_table(), True)
    residual = result.samples_out[300] - threshold
    print(f"isolated peak: excess {excess}, residual {residual}, "
          f"output peak {result.peak_out}")

    failures = 0
    if result.iterations_run != 1:
        print("FAIL iteration count")
        failures += 1
    # Every correction product is floored, which leaves about T LSB of the
    # excess, so the bound is T plus a few LSB of coefficient rounding.
    if abs(residual) > len(tones) + 4:
        print("FAIL peak not cancelled")
        failures += 1

    stream = twiddle_packet(twiddle_table()) + configure_port(1, threshold, tones, 1, STEP_ONE, STEP_ONE)
    stream += symbol_beats(samples, 1)
    outputs, results, state = run_stream(stream)
    if len(outputs) != SYMBOL_BEATS or results[0].samples_out != result.samples_out or state.flags:
        print("FAIL stream model disagrees with run_symbol")
        failures += 1

    print("SELF-TEST PASS" if failures == 0 else "SELF-TEST FAIL")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Listowel-TRE reference model")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    if options.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
