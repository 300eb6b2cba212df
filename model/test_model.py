import cmath
import math
import os
import random
import re
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jacksnipe_model as model
import tables

INCLUDE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tables.vh")

# largest round-trip error of one frame, in windowed units (three fractional bits)
ROUND_TRIP_BOUND = 64

# largest passthrough error with every stage disabled, in input LSB
PASSTHROUGH_BOUND = 8


def random_frame(generator, amplitude):
    return [(generator.randint(-amplitude, amplitude - 1), generator.randint(-amplitude, amplitude - 1)) for _ in range(256)]


def clean_chirp(count, amplitude, frequency, rate, phase):
    samples = []
    for n in range(count):
        value = amplitude * cmath.exp(2j * math.pi * (phase + frequency * n + rate * n * n / 2))
        samples.append((int(math.floor(value.real + 0.5)), int(math.floor(value.imag + 0.5))))
    return samples


class TableTest(unittest.TestCase):
    def test_replica_quarter_wave(self):
        self.assertEqual(len(tables.REPLICA), 256)
        self.assertEqual(tables.REPLICA[0], 6)
        self.assertEqual(tables.REPLICA[255], 2047)
        for k in range(255):
            self.assertLess(tables.REPLICA[k], tables.REPLICA[k + 1] + 1)

    def test_twiddle_symmetry(self):
        for k in range(256):
            self.assertEqual(tables.COS[k], tables.COS[(256 - k) % 256])
            self.assertEqual(tables.SIN[k], -tables.SIN[(256 - k) % 256])
            self.assertEqual(tables.SIN[(k + 64) % 256], tables.COS[k])

    def test_window_overlap_sum(self):
        for n in range(128):
            self.assertEqual(tables.WINDOW[n] + tables.WINDOW[n + 128], 16384)
        for n in range(1, 256):
            self.assertEqual(tables.WINDOW[n], tables.WINDOW[256 - n])

    def test_include_matches_tables(self):
        with open(INCLUDE) as handle:
            text = handle.read()
        for name, values, width in (("REPLICA_TABLE", tables.REPLICA, 11), ("TWIDDLE_COS", tables.COS, 16),
                                    ("TWIDDLE_SIN", tables.SIN, 16), ("WINDOW", tables.WINDOW[:128], 15)):
            body = re.search(r"localparam \[(\d+):0\] %s = \{([^}]*)\}" % name, text)
            self.assertIsNotNone(body, name)
            self.assertEqual(int(body.group(1)), width * len(values) - 1)
            fields = [int(field.split("'h")[1], 16) for field in body.group(2).replace("\n", " ").split(",")]
            self.assertEqual(list(reversed(fields)), [value & ((1 << width) - 1) for value in values], name)


class TransformTest(unittest.TestCase):
    def test_round_trip(self):
        generator = random.Random(11)
        for amplitude in (4, 300, 2047):
            for _ in range(20):
                frame = random_frame(generator, amplitude)
                real = [model.round_shift(i * weight, 11) for (i, _), weight in zip(frame, model.WINDOW)]
                imag = [model.round_shift(q * weight, 11) for (_, q), weight in zip(frame, model.WINDOW)]
                output_real, output_imag = model.inverse_transform(*model.forward_transform(real, imag)[-1])[-1]
                error = max(max(abs(a - b) for a, b in zip(output_real, real)),
                            max(abs(a - b) for a, b in zip(output_imag, imag)))
                self.assertLessEqual(error, ROUND_TRIP_BOUND)

    def test_bin_position(self):
        # a tone in bin 5 lands at the digit-reversed position of 5
        real = [round(1000 * math.cos(2 * math.pi * 5 * n / 256)) for n in range(256)]
        imag = [round(1000 * math.sin(2 * math.pi * 5 * n / 256)) for n in range(256)]
        spectrum_real, spectrum_imag = model.forward_transform(real, imag)[-1]
        power = [a * a + b * b for a, b in zip(spectrum_real, spectrum_imag)]
        self.assertEqual(power.index(max(power)), model.reverse_digits(5, 4))
        self.assertLessEqual(abs(spectrum_real[model.reverse_digits(5, 4)] - 1000), 2)

    def test_passthrough(self):
        generator = random.Random(5)
        samples = [(int(generator.gauss(0, 500)), int(generator.gauss(0, 500))) for _ in range(24 * 128)]
        samples = [(max(-2048, min(2047, i)), max(-2048, min(2047, q))) for i, q in samples]
        outputs = model.Jacksnipe(3).process(samples)
        self.assertEqual(len(outputs), len(samples) - 128)
        error = max(max(abs(a - c), abs(b - d)) for (a, b), (c, d) in zip(outputs, samples))
        self.assertLessEqual(error, PASSTHROUGH_BOUND)


class ExcisionTest(unittest.TestCase):
    def test_bin_centre_tones(self):
        unit = model.Jacksnipe(2, keep_frames=True)
        unit.write(0x06, 0x40)
        unit.write(0x07, 0x00)
        unit.write(0x02, 0x04)
        generator = random.Random(2)
        for n in range(6 * 128):
            value = 300 * cmath.exp(2j * math.pi * 40 * n / 256) + complex(generator.gauss(0, 10), generator.gauss(0, 10))
            unit.step(int(round(value.real)), int(round(value.imag)))
        for frame in unit.excision.frames[1:]:
            self.assertEqual(frame.zeroed_bins, [39, 40, 41])

    def test_threshold_commits_at_frame(self):
        unit = model.Jacksnipe(2, keep_frames=True)
        unit.write(0x02, 0x04)
        unit.write(0x06, 0xFF)
        for n in range(200):
            unit.step(500 if n % 7 == 0 else 0, 0)
        # only the low byte is written, so frame 1 still uses TAU = 0
        unit.write(0x06, 0x00)
        unit.write(0x07, 0x10)
        for n in range(56):
            unit.step(0, 0)
        self.assertEqual([frame.threshold for frame in unit.excision.frames], [0, 0x1000])


class TrackerTest(unittest.TestCase):
    def program(self, unit, frequency, rate):
        unit.write(0x40, 0)
        for index, value in enumerate(int(round(frequency * 2 ** 32)).to_bytes(4, "little", signed=True)):
            unit.write(0x40 + index, value)
        for index, value in enumerate(int(round(rate * 2 ** 32)).to_bytes(4, "little", signed=True)):
            unit.write(0x44 + index, value)
        # loop gains for a 500 LSB jammer (alpha 0.5, beta 0.15, gamma 0.01)
        for offset, gain, shift in ((0x08, 21963, 8), (0x0B, 25794, 7), (0x0E, 27343, 16), (0x11, 16384, 21)):
            unit.write(0x40 + offset, gain & 0xFF)
            unit.write(0x41 + offset, gain >> 8)
            unit.write(0x42 + offset, shift)
        unit.write(0x03, 0x01)

    def test_locks_on_chirp(self):
        samples = clean_chirp(3072, 500, 0.07, 6e-5, 0.3)
        unit = model.Jacksnipe(2)
        self.program(unit, 0.0712, 6.05e-5)
        residual = []
        for sample in samples:
            unit.step(*sample)
            residual.append(unit.unit_outputs[0])
        late = residual[2048:]
        power = sum(i * i + q * q for i, q in late) / len(late)
        self.assertLess(10 * math.log10(power / 500 ** 2), -20)
        self.assertLessEqual(abs(unit.trackers[0].amplitude - 500), 10)

    def test_correction_timing(self):
        tracker = model.ChirpTracker()
        tracker.pending["phase"] = (1000, 0)
        tracker.enable = True
        applied = []
        for n in range(40):
            tracker.step(700, 0)
            if tracker.dump:
                applied.append(("dump", n))
            if tracker.correction_applied:
                applied.append(("correction", n))
        self.assertEqual(applied, [("dump", 31), ("correction", 34)])

    def test_gain_written_whole(self):
        unit = model.Jacksnipe(2)
        unit.write(0x48, 0x34)
        self.assertEqual(unit.trackers[0].pending["phase"], (0, 0))
        unit.write(0x49, 0x92)
        self.assertEqual(unit.trackers[0].pending["phase"], (0x9234 - 0x10000, 0))


class NotchTest(unittest.TestCase):
    def test_converges(self):
        unit = model.Jacksnipe(2)
        start = 0.141
        unit.write(0x10, 4 | 8 << 3)
        for offset, value in ((1, round(16384 * math.cos(2 * math.pi * start))), (3, round(16384 * math.sin(2 * math.pi * start)))):
            unit.write(0x10 + offset, value & 0xFF)
            unit.write(0x11 + offset, (value >> 8) & 0xFF)
        unit.write(0x02, 0x01)
        for n in range(1500):
            value = 300 * cmath.exp(2j * math.pi * 0.137 * n)
            unit.step(int(round(value.real)), int(round(value.imag)))
        notch = unit.notches[0]
        self.assertLess(abs(math.atan2(notch.w_q, notch.w_i) / (2 * math.pi) - 0.137), 0.0005)
        self.assertLess(max(abs(value) for value in unit.unit_outputs[2]), 10)


class InputClippedTest(unittest.TestCase):
    def clipped(self, unit):
        return bool(unit.read(model.STATUS) & model.INPUT_CLIPPED)

    def test_full_scale_sets(self):
        for sample in ((-2048, 5), (2047, -5), (17, -2048), (-17, 2047)):
            unit = model.Jacksnipe(3)
            unit.step(100, -100)
            self.assertFalse(self.clipped(unit), sample)
            unit.step(*sample)
            self.assertTrue(self.clipped(unit), sample)
            for _ in range(4):
                unit.step(0, 0)
            self.assertEqual(unit.read(model.STATUS), model.INPUT_CLIPPED, sample)

    def test_one_step_inside_full_scale(self):
        unit = model.Jacksnipe(3)
        for sample in ((-2047, 0), (2046, 0), (0, -2047), (0, 2046), (-2047, 2046), (2046, -2047)):
            unit.step(*sample)
            self.assertFalse(self.clipped(unit), sample)

    def test_write_one_clears(self):
        unit = model.Jacksnipe(3)
        unit.step(2047, 0)
        unit.write(model.STATUS, 0x00)
        self.assertTrue(self.clipped(unit))
        unit.write(model.STATUS, 0x01)
        self.assertTrue(self.clipped(unit))
        unit.write(model.STATUS, 0xF7)
        self.assertTrue(self.clipped(unit))
        unit.write(model.STATUS, 0x08)
        self.assertFalse(self.clipped(unit))
        unit.step(0, 0)
        self.assertFalse(self.clipped(unit))
        unit.step(0, -2048)
        self.assertTrue(self.clipped(unit))

    def test_core_reset_clears(self):
        unit = model.Jacksnipe(3)
        unit.step(-2048, -2048)
        self.assertTrue(self.clipped(unit))
        self.assertFalse(self.clipped(model.Jacksnipe(3)))

    def test_other_registers_unchanged(self):
        unit = model.Jacksnipe(3)
        unit.write(0x02, 0x03)
        unit.step(2047, 2047)
        unit.write(model.STATUS, 0xFF)
        self.assertEqual(unit.read(0x02), 0x03)
        self.assertFalse(self.clipped(unit))


if __name__ == "__main__":
    unittest.main()
