#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tables

HOP = 128
FRAME = 256
STATUS = 0x04
INPUT_CLIPPED = 0x08
FULL_SCALE = (-2048, 2047)
TWIDDLE_COS = tables.COS
TWIDDLE_SIN = tables.SIN
REPLICA = tables.REPLICA
WINDOW = tables.WINDOW


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def round_even_shift2(value):
    return (value + 1 + ((value >> 2) & 1)) >> 2


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def replica_point(phase):
    index = (phase >> 22) & 0x3FF
    quadrant = index >> 8
    k = index & 0xFF
    low = REPLICA[k]
    high = REPLICA[255 - k]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


class ChirpTracker:
    GAINS = ("phase", "frequency", "chirp", "amplitude")

    def __init__(self):
        self.enable = False
        self.start_frequency = 0
        self.start_chirp = 0
        self.pending = {name: (0, 0) for name in self.GAINS}
        self.committed = dict(self.pending)
        self.active = False
        self.restart()

    def restart(self):
        self.phase = 0
        self.frequency = self.start_frequency
        self.chirp = self.start_chirp
        self.amplitude = 0
        self.sum_i = 0
        self.sum_q = 0
        self.count = 0
        self.correction = None
        self.correction_delay = 0
        self.last_correction = None
        self.dump = False
        self.dump_i = 0
        self.dump_q = 0
        self.correction_applied = False

    def set_gain(self, name, gain=None, shift=None):
        old_gain, old_shift = self.pending[name]
        self.pending[name] = (old_gain if gain is None else gain, old_shift if shift is None else shift)

    def step(self, xi, xq):
        self.dump = False
        self.correction_applied = False

        if not self.enable:
            self.active = False
            self.committed = dict(self.pending)
            self.restart()
            return xi, xq
        if not self.active:
            self.active = True
            self.committed = dict(self.pending)
            self.restart()

        # replica and residual
        cosine, sine = replica_point(self.phase)
        amplitude = self.amplitude
        replica_i = round_shift(amplitude * cosine, 11)
        replica_q = round_shift(amplitude * sine, 11)
        error_i = saturate(xi - replica_i, 12)
        error_q = saturate(xq - replica_q, 12)

        # dechirp and integrate
        self.sum_i += round_shift(error_i * cosine + error_q * sine, 11)
        self.sum_q += round_shift(error_q * cosine - error_i * sine, 11)

        # propagate
        self.phase = (self.phase + self.frequency) & 0xFFFFFFFF
        self.frequency = wrap32(self.frequency + self.chirp)

        # pending correction, three samples after its dump
        if self.correction is not None:
            self.correction_delay -= 1
            if self.correction_delay == 0:
                self.apply_correction()

        # dump
        if self.count == 31:
            self.dump = True
            self.dump_i = self.sum_i
            self.dump_q = self.sum_q
            self.sum_i = 0
            self.sum_q = 0
            self.committed = dict(self.pending)
            self.correction = self.compute_correction(self.dump_i, self.dump_q)
            self.correction_delay = 3
        self.count = (self.count + 1) & 31

        return error_i, error_q

    def compute_correction(self, dump_i, dump_q):
        error_i = saturate(dump_i, 16)
        error_q = saturate(dump_q, 16)
        increments = {}
        for name in self.GAINS:
            gain, shift = self.committed[name]
            error = error_i if name == "amplitude" else error_q
            product = gain * error
            if name == "phase":
                product <<= 8
            increments[name] = product >> shift
        return increments

    def apply_correction(self):
        increments = self.correction
        self.phase = (self.phase + increments["phase"]) & 0xFFFFFFFF
        self.frequency = wrap32(self.frequency + increments["frequency"])
        self.chirp = wrap32(self.chirp + increments["chirp"])
        self.amplitude = min(max(self.amplitude + increments["amplitude"], 0), 2047)
        self.last_correction = increments
        self.correction = None
        self.correction_applied = True


class NotchSection:
    def __init__(self):
        self.enable = False
        self.pole_shift = 0
        self.step_shift = 0
        self.start_i = 0
        self.start_q = 0
        self.active = False
        self.restart()

    def restart(self):
        self.active_pole_shift = self.pole_shift
        self.active_step_shift = self.step_shift
        self.w_i = self.start_i
        self.w_q = self.start_q
        self.x_prev_i = 0
        self.x_prev_q = 0
        self.y_prev_i = 0
        self.y_prev_q = 0

    def step(self, xi, xq):
        if not self.enable:
            self.active = False
            self.restart()
            return xi, xq
        if not self.active:
            self.active = True
            self.restart()

        k = self.active_pole_shift
        m = self.active_step_shift
        w_i = self.w_i
        w_q = self.w_q

        # recursion
        v_i = self.y_prev_i - (self.y_prev_i >> k) - self.x_prev_i
        v_q = self.y_prev_q - (self.y_prev_q >> k) - self.x_prev_q
        u_i = round_shift(w_i * v_i - w_q * v_q, 14)
        u_q = round_shift(w_i * v_q + w_q * v_i, 14)
        y_i = saturate(xi + u_i, 12)
        y_q = saturate(xq + u_q, 12)

        # coefficient update
        g_i = y_i * v_i + y_q * v_q
        g_q = y_q * v_i - y_i * v_q
        self.w_i = saturate(w_i - (g_i >> m), 16)
        self.w_q = saturate(w_q - (g_q >> m), 16)

        self.x_prev_i = xi
        self.x_prev_q = xq
        self.y_prev_i = y_i
        self.y_prev_q = y_q
        return y_i, y_q


def reverse_digits(value, digits):
    result = 0
    for _ in range(digits):
        result = (result << 2) | (value & 3)
        value >>= 2
    return result


def stage_plan(stage, inverse):
    # one entry per butterfly: four array positions and the twiddle index of each lane
    digit = 4 - stage
    span = 4 ** digit
    size = 4 ** stage
    plan = []
    for i in range(FRAME):
        if (i >> (2 * digit)) & 3:
            continue
        q = reverse_digits(i >> (2 * (digit + 1)), stage - 1)
        positions = []
        twiddles = []
        for lane in range(4):
            logical = i + lane * span
            positions.append(reverse_digits(logical, 4) if inverse else logical)
            twiddles.append(lane * q * (FRAME // size))
        plan.append((positions, twiddles))
    return plan


FORWARD_PLAN = [stage_plan(stage, False) for stage in range(1, 5)]
INVERSE_PLAN = [stage_plan(stage, True) for stage in range(1, 5)]
BIN_POSITION = [reverse_digits(k, 4) for k in range(FRAME)]


def complex_multiply(x_r, x_i, w_r, w_i):
    return (saturate(round_shift(x_r * w_r - x_i * w_i, 14), 16),
            saturate(round_shift(x_r * w_i + x_i * w_r, 14), 16))


def transform_stage(real, imag, plan, inverse):
    real = list(real)
    imag = list(imag)
    for positions, twiddles in plan:
        lanes = []
        for position, twiddle in zip(positions, twiddles):
            if twiddle == 0:
                lanes.append((real[position], imag[position]))
            else:
                w_i = TWIDDLE_SIN[twiddle] if inverse else -TWIDDLE_SIN[twiddle]
                lanes.append(complex_multiply(real[position], imag[position], TWIDDLE_COS[twiddle], w_i))
        (r0, i0), (r1, i1), (r2, i2), (r3, i3) = lanes

        # butterfly
        s02_r = r0 + r2
        s02_i = i0 + i2
        d02_r = r0 - r2
        d02_i = i0 - i2
        s13_r = r1 + r3
        s13_i = i1 + i3
        d13_r = r1 - r3
        d13_i = i1 - i3
        outputs = [(s02_r + s13_r, s02_i + s13_i),
                   (d02_r + d13_i, d02_i - d13_r),
                   (s02_r - s13_r, s02_i - s13_i),
                   (d02_r - d13_i, d02_i + d13_r)]
        if inverse:
            outputs[1], outputs[3] = outputs[3], outputs[1]

        for position, (b_r, b_i) in zip(positions, outputs):
            if inverse:
                real[position] = saturate(b_r, 16)
                imag[position] = saturate(b_i, 16)
            else:
                real[position] = saturate(round_even_shift2(b_r), 16)
                imag[position] = saturate(round_even_shift2(b_i), 16)
    return real, imag


def forward_transform(real, imag):
    stages = []
    for plan in FORWARD_PLAN:
        real, imag = transform_stage(real, imag, plan, False)
        stages.append((real, imag))
    return stages


def inverse_transform(real, imag):
    stages = []
    for plan in INVERSE_PLAN:
        real, imag = transform_stage(real, imag, plan, True)
        stages.append((real, imag))
    return stages


class Frame:
    pass


class FrequencyExcision:
    def __init__(self, keep_frames=False):
        self.enable = False
        self.threshold = 0
        self.keep_frames = keep_frames
        self.frames = []
        self.restart()

    def restart(self):
        self.previous_i = [0] * HOP
        self.previous_q = [0] * HOP
        self.hop_i = []
        self.hop_q = []
        self.tail = None
        self.ready = collections.deque()
        self.pushed = 0
        self.frame_count = 0
        self.excised_bins = 0
        self.last_frame = None
        self.committed_enable = False
        self.committed_threshold = 0

    def push(self, xi, xq):
        self.hop_i.append(xi)
        self.hop_q.append(xq)
        self.pushed += 1

        if len(self.hop_i) == HOP:
            self.committed_enable = self.enable
            self.committed_threshold = self.threshold
            frame = self.process_frame(self.previous_i + self.hop_i, self.previous_q + self.hop_q)
            if self.tail is not None:
                for m in range(HOP):
                    total_i = self.tail[0][m] + frame.output_i[m]
                    total_q = self.tail[1][m] + frame.output_q[m]
                    self.ready.append((saturate(round_shift(total_i, 3), 12), saturate(round_shift(total_q, 3), 12)))
            self.tail = (frame.output_i[HOP:], frame.output_q[HOP:])
            self.previous_i = self.hop_i
            self.previous_q = self.hop_q
            self.hop_i = []
            self.hop_q = []

        # the output of sample m leaves with sample m + 255, the shortest constant delay
        if self.pushed > 2 * HOP - 1:
            return self.ready.popleft()
        return None

    def flush(self):
        # outputs already computed but not yet due at the end of a stream
        remaining = list(self.ready)
        self.ready.clear()
        return remaining

    def process_frame(self, samples_i, samples_q):
        frame = Frame()
        frame.index = self.frame_count
        frame.enable = self.committed_enable
        frame.threshold = self.committed_threshold
        self.frame_count += 1

        # window
        real = [round_shift(sample * weight, 11) for sample, weight in zip(samples_i, WINDOW)]
        imag = [round_shift(sample * weight, 11) for sample, weight in zip(samples_q, WINDOW)]
        frame.windowed = (real, imag)

        frame.forward = forward_transform(real, imag)
        real, imag = frame.forward[-1]

        # power and threshold
        power = [r * r + i * i for r, i in zip(real, imag)]
        frame.power = power
        frame.power_sum = sum(power)
        limit = frame.threshold * frame.power_sum
        zeroed = []
        if frame.enable:
            zeroed = [position for position in range(FRAME) if power[position] * 4096 > limit]
        real = list(real)
        imag = list(imag)
        for position in zeroed:
            real[position] = 0
            imag[position] = 0
        frame.zeroed_positions = zeroed
        frame.zeroed_bins = sorted(reverse_digits(position, 4) for position in zeroed)
        frame.excised = (real, imag)
        self.excised_bins = len(zeroed)

        frame.inverse = inverse_transform(real, imag)
        frame.output_i, frame.output_q = frame.inverse[-1]

        self.last_frame = frame
        if self.keep_frames:
            self.frames.append(frame)
        return frame


class Jacksnipe:
    IDENT = 0xA5

    def __init__(self, trackers=3, keep_frames=False):
        if not 2 <= trackers <= 4:
            raise ValueError("trackers must be 2 to 4")
        self.tracker_count = trackers
        self.trackers = [ChirpTracker() for _ in range(trackers)]
        self.notches = [NotchSection(), NotchSection()]
        self.excision = FrequencyExcision(keep_frames)
        self.registers = {}
        self.snapshot = {}
        self.control = 0
        self.tracker_enable = 0
        self.input_clipped = False

    def shadow(self, address):
        return self.registers.get(address, 0)

    def shadow_value(self, address, count):
        value = 0
        for index in reversed(range(count)):
            value = (value << 8) | self.shadow(address + index)
        return value

    def write(self, address, data):
        address &= 0xFF
        data &= 0xFF

        if address == STATUS:
            if data & INPUT_CLIPPED:
                self.input_clipped = False
        elif address == 0x02:
            self.control = data & 0x07
            self.registers[address] = self.control
            self.notches[0].enable = bool(data & 1)
            self.notches[1].enable = bool(data & 2)
            self.excision.enable = bool(data & 4)
        elif address == 0x03:
            self.tracker_enable = data & ((1 << self.tracker_count) - 1)
            self.registers[address] = self.tracker_enable
            for index, tracker in enumerate(self.trackers):
                tracker.enable = bool(self.tracker_enable >> index & 1)
        elif address in (0x06, 0x07):
            self.registers[address] = data
            if address == 0x07:
                self.excision.threshold = self.shadow_value(0x06, 2)
        elif 0x10 <= address < 0x20 and (address & 7) <= 4:
            self.write_notch(self.notches[(address - 0x10) >> 3], address, address & 7, data)
        elif 0x40 <= address < 0x40 + 0x20 * self.tracker_count and (address & 0x1F) < 0x14:
            self.write_tracker(self.trackers[(address - 0x40) >> 5], address, address & 0x1F, data)

    def write_notch(self, notch, address, offset, data):
        self.registers[address] = data
        if offset == 0:
            notch.pole_shift = data & 7
            notch.step_shift = data >> 3
        elif offset == 2:
            notch.start_i = to_signed(self.shadow_value(address - 1, 2), 16)
        elif offset == 4:
            notch.start_q = to_signed(self.shadow_value(address - 1, 2), 16)

    def write_tracker(self, tracker, address, offset, data):
        self.registers[address] = data
        if offset == 0x03:
            tracker.start_frequency = to_signed(self.shadow_value(address - 3, 4), 32)
        elif offset == 0x07:
            tracker.start_chirp = to_signed(self.shadow_value(address - 3, 4), 32)
        elif offset in (0x09, 0x0C, 0x0F, 0x12):
            name = {0x09: "phase", 0x0C: "frequency", 0x0F: "chirp", 0x12: "amplitude"}[offset]
            tracker.set_gain(name, gain=to_signed(self.shadow_value(address - 1, 2), 16))
        elif offset in (0x0A, 0x0D, 0x10, 0x13):
            name = {0x0A: "phase", 0x0D: "frequency", 0x10: "chirp", 0x13: "amplitude"}[offset]
            tracker.set_gain(name, shift=data & 0x1F)

    def read(self, address):
        address &= 0xFF
        if address == 0x00:
            return self.IDENT
        if address == 0x01:
            return self.tracker_count
        if address == STATUS:
            return INPUT_CLIPPED if self.input_clipped else 0
        if address == 0x08:
            self.snapshot["excised"] = self.excision.excised_bins
            return self.excision.excised_bins & 0xFF
        if address == 0x09:
            return (self.snapshot.get("excised", 0) >> 8) & 1
        if 0x10 <= address < 0x20 and (address & 7) in (5, 6):
            notch = self.notches[(address - 0x10) >> 3]
            value = notch.w_i if address & 7 == 5 else notch.w_q
            return (value >> 8) & 0xFF
        if 0x40 <= address < 0x40 + 0x20 * self.tracker_count:
            tracker = self.trackers[(address - 0x40) >> 5]
            offset = address & 0x1F
            if offset == 0x14:
                self.snapshot[("amplitude", address)] = tracker.amplitude
            if offset in (0x14, 0x15):
                return (self.snapshot.get(("amplitude", address - offset + 0x14), 0) >> (8 * (offset - 0x14))) & 0xFF
            if offset == 0x16:
                self.snapshot[("frequency", address)] = tracker.frequency & 0xFFFFFFFF
            if 0x16 <= offset <= 0x19:
                key = ("frequency", address - offset + 0x16)
                return (self.snapshot.get(key, 0) >> (8 * (offset - 0x16))) & 0xFF
            if offset < 0x14:
                return self.shadow(address)
            return 0
        if address in (0x02, 0x03, 0x06, 0x07) or (0x10 <= address < 0x20 and (address & 7) <= 4):
            return self.shadow(address)
        return 0

    def step(self, xi, xq):
        if xi in FULL_SCALE or xq in FULL_SCALE:
            self.input_clipped = True
        units = []
        for tracker in self.trackers:
            xi, xq = tracker.step(xi, xq)
            units.append((xi, xq))
        for notch in self.notches:
            xi, xq = notch.step(xi, xq)
            units.append((xi, xq))
        self.unit_outputs = units
        return self.excision.push(xi, xq)

    def process(self, samples):
        outputs = []
        for xi, xq in samples:
            output = self.step(xi, xq)
            if output is not None:
                outputs.append(output)
        return outputs + self.excision.flush()


def read_config(path):
    writes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                writes.append((int(fields[0], 16), int(fields[1], 16)))
    return writes


def read_samples(path):
    samples = []
    with open(path) as handle:
        for line in handle:
            word = line.strip()
            if word:
                samples.append((to_signed(int(word[:3], 16), 12), to_signed(int(word[3:6], 16), 12)))
    return samples


def format_sample(sample):
    return "%03x%03x" % (sample[0] & 0xFFF, sample[1] & 0xFFF)


def write_samples(path, samples):
    with open(path, "w") as handle:
        for sample in samples:
            handle.write(format_sample(sample) + "\n")


def main():
    parser = argparse.ArgumentParser(description="bit-exact reference of the Jacksnipe-AJ data path")
    parser.add_argument("--trackers", type=int, default=3)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stim", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    unit = Jacksnipe(arguments.trackers)
    for address, data in read_config(arguments.config):
        unit.write(address, data)
    write_samples(arguments.out, unit.process(read_samples(arguments.stim)))


if __name__ == "__main__":
    main()
