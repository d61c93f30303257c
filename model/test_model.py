import os
import random
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gila_tpg_model as model
import make_cases

CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
DEFAULT_PCFG = ([0x3114_1300] * 4 + [0x10] + [0] * 11) * 4
IDENTITY = list(range(32))


def serial_crc(word0, word1):
    bits = [word0 >> i & 1 for i in range(63, -1, -1)] + [word1 >> i & 1 for i in range(55, -1, -1)]
    crc = 0
    for bit in bits:
        feedback = crc >> 7 ^ bit
        crc = (crc << 1 & 0xFF) ^ (0x07 if feedback else 0)
    return crc


def linear_tables():
    # code c reads charge 4c, with factor 0 for even codes and 32 for odd codes
    tables = [0] * 4096
    for channel in range(32):
        bank, lane = divmod(channel, 4)
        for half in range(128):
            even = 8 * half
            odd = 32 << 10 | 8 * half + 4
            tables[bank * 512 + lane * 128 + half] = odd << 16 | even
    return tables


def build(pulses, length=40, tdcs=None, faults=None):
    tdcs = tdcs or {}
    faults = faults or {}
    crossings = []
    for n in range(length):
        links = []
        for link in range(4):
            codes = [pulses.get((n, 8 * link + c), 0) for c in range(8)]
            times = [tdcs.get((n, 8 * link + c), 0) for c in range(8)]
            links.append(model.link_words(codes, times, 0x40 + n & 0xFF))
        crossings.append(tuple(links))

    for n, kind in faults.items():
        words = crossings[n][1]
        if kind == "crc":
            words = words._replace(word0=words.word0 ^ 1)
        elif kind == "missing0":
            words = words._replace(valid0=0)
        elif kind == "missing1":
            words = words._replace(valid1=0)
        elif kind == "mismatch":
            words = model.link_words([words.word0 >> 8 * c & 0xFF for c in range(8)],
                                     [words.word1 >> 6 * c & 0x3F for c in range(8)],
                                     0x41 + n & 0xFF)
        crossings[n] = crossings[n][:1] + (words,) + crossings[n][2:]
    return crossings


def run(pulses, length=40, tdcs=None, faults=None, pcfg=DEFAULT_PCFG, slot_map=IDENTITY, tables=None,
        ef_thresholds=4):
    crossings = build(pulses, length, tdcs, faults)
    return model.expected_primitives(tables or linear_tables(), slot_map, pcfg, crossings, ef_thresholds)


def nonzero(primitives):
    return {(n, tower): value for n, row in enumerate(primitives) for tower, value in enumerate(row) if value}


class Crc(unittest.TestCase):
    def test_check_value(self):
        # "123456789" after six zero bytes, so the published CRC-8 check value 0xF4 applies
        self.assertEqual(model.crc8(0x3132, 0xF4_3334_3536_3738_39), 0xF4)
        self.assertEqual(serial_crc(0x3132, 0x3334_3536_3738_39), 0xF4)

    def test_against_serial_crc(self):
        rng = random.Random(5)
        words = [(0, 0), ((1 << 64) - 1, (1 << 64) - 1), (1 << 63, 0), (0, 1), (0, 1 << 55), (0, 0xFF << 56)]
        words += [(rng.getrandbits(64), rng.getrandbits(64)) for _ in range(20)]
        for word0, word1 in words:
            self.assertEqual(model.crc8(word0, word1), serial_crc(word0, word1), hex(word0))

    def test_crc_field_excluded(self):
        self.assertEqual(model.crc8(0x1234, 0x5A_0000_0000_0000_00), model.crc8(0x1234, 0))

    def test_judge(self):
        good = build({}, length=1)[0]
        self.assertEqual(model.judge(good), 0)
        for kind, status in (("crc", 0x002), ("missing0", 0x020), ("missing1", 0x020), ("mismatch", 0x100)):
            crossing = build({}, length=1, faults={0: kind})[0]
            self.assertEqual(model.judge(crossing), status, kind)

    def test_mismatch_not_judged_with_missing_link(self):
        crossing = list(build({}, length=1, faults={0: "mismatch"})[0])
        crossing[3] = crossing[3]._replace(valid1=0)
        self.assertEqual(model.judge(tuple(crossing)), 0x080)


class Compression(unittest.TestCase):
    def test_breakpoints(self):
        cases = {0: 0, 127: 127, 128: 128, 143: 128, 144: 129, 1151: 191, 1152: 192, 1279: 192, 1280: 193,
                 9215: 254, 9216: 255, 9343: 255, 9344: 255, 16383: 255}
        for energy, et in cases.items():
            self.assertEqual(model.compress(energy), et, energy)


class Lookup(unittest.TestCase):
    def test_bank_lane_and_half(self):
        tables = [0] * 4096
        tables[5 * 512 + (2 << 7 | 0x35 >> 1)] = (5 << 10 | 777) << 16 | 3
        self.assertEqual(model.lookup(tables, 22, 0x35), (777, 5))
        self.assertEqual(model.lookup(tables, 22, 0x34), (3, 0))
        self.assertEqual(model.lookup(tables, 21, 0x35), (0, 0))

    def test_crossbar(self):
        tables = linear_tables()
        tables[5 * 512 + (2 << 7 | 0x35 >> 1)] = (5 << 10 | 777) << 16 | 3
        slot_map = list(range(32))
        slot_map[13], slot_map[22] = 22, 13

        # channel 22 is channel 6 of link 2, seen by slot 13 (tower 3, depth 1)
        pulses = {(10, 22): 0x35, (20, 22): 0x34}
        tdcs = {(10, 22): 5, (20, 22): 5}
        primitives = run(pulses, tdcs=tdcs, slot_map=slot_map, tables=tables)

        # E = 777 * 69 / 64 = 837, ET = 128 + 709 / 16 = 172
        self.assertEqual(nonzero(primitives), {(10, 3): 0xAC40, (20, 3): 0x0300})

    def test_one_source_many_slots(self):
        # four depths of 306 give E = 1224, ET = 192
        slot_map = [0] * 4 + list(range(4, 32))
        self.assertEqual(nonzero(run({(10, 0): 51}, slot_map=slot_map)), {(10, 0): 0xC040})

    def test_saturation(self):
        # S = 2040 and C = 3060 in every depth, E = 12240
        primitives = run({(10, 0): 255, (11, 0): 255}, slot_map=[0] * 32)
        self.assertEqual(nonzero(primitives), {(10, tower): 0xFF40 for tower in range(8)})


class PeakFinder(unittest.TestCase):
    def test_isolated_pulse(self):
        # q = 204, f = 32, E = 306, ET = 128 + 178 / 16 = 139
        self.assertEqual(nonzero(run({(10, 0): 51})), {(10, 0): 0x8B40})

    def test_equal_neighbours(self):
        # charges 40, 32, 40 give U = 40, 72, 72, 40 and one peak at the second 72
        pulses = {(10, 4): 10, (11, 4): 8, (12, 4): 10}
        self.assertEqual(nonzero(run(pulses)), {(11, 1): 0x4840})

    def test_plateau(self):
        # four charges of 120 give U = 120, 240, 240, 240, 120
        pulses = {(n, 8): 30 for n in range(10, 14)}
        self.assertEqual(nonzero(run(pulses)), {(12, 2): 0x8740})

    def test_pulse_over_two_depths_and_crossings(self):
        # U = 284, 380, 96 and E = (204 + 96) * 96 / 64 + 80 = 530 with the factor of crossing 10
        pulses = {(10, 12): 51, (11, 12): 24, (10, 13): 20}
        self.assertEqual(nonzero(run(pulses)), {(10, 3): 0x9940})

    def test_first_crossing(self):
        self.assertEqual(nonzero(run({(0, 0): 51})), {})
        self.assertEqual(nonzero(run({(1, 0): 51})), {(1, 0): 0x8B40})


class ErrorWindow(unittest.TestCase):
    def test_each_position(self):
        for kind in ("crc", "missing0", "missing1", "mismatch"):
            for offset in range(-2, 4):
                expected = {(20, 0): 0x8B40} if offset in (-2, 3) else {}
                primitives = run({(20, 0): 51}, faults={20 + offset: kind})
                self.assertEqual(nonzero(primitives), expected, (kind, offset))

    def test_masked_crossings(self):
        self.assertEqual(nonzero(model.expected_primitives(linear_tables(), IDENTITY, DEFAULT_PCFG,
                                                           build({(20, 0): 51}), masked={22})), {})


class Bits(unittest.TestCase):
    def test_prompt_and_delayed(self):
        # default windows: prompt 0 to 19, delayed 20 to 49, QMIN 16
        cases = {(4, 19): 0x1040, (4, 20): 0x1080, (4, 49): 0x1080, (4, 50): 0x1000, (3, 0): 0x1200}
        for (code, tdc), expected in cases.items():
            primitives = run({(10, 0): code}, tdcs={(10, 0): tdc})
            self.assertEqual(nonzero(primitives), {(10, 0): expected}, (code, tdc))

    def test_fraction_equality(self):
        # depths 0 and 1 of tower 4 hold 200 each, so 256 * 200 = 128 * 400 exactly
        pcfg = list(DEFAULT_PCFG)
        pcfg[32 + 8:32 + 12] = [128 << 8 | 0x1, 129 << 8 | 0x1, 0 << 8 | 0x4, 255 << 8 | 0x3]
        pulses = {(10, 16): 50, (10, 17): 50}
        self.assertEqual(nonzero(run(pulses, pcfg=pcfg)), {(10, 4): 0x9149})
        self.assertEqual(nonzero(run(pulses, pcfg=pcfg, ef_thresholds=2)), {(10, 4): 0x9141})
        self.assertEqual(nonzero(run(pulses, pcfg=pcfg, ef_thresholds=6)), {(10, 4): 0x9149})

    def test_fraction_needs_energy_in_mask(self):
        # depth 2 adds C = 6, so E = 406 and only the threshold on depth 2 is met
        pcfg = list(DEFAULT_PCFG)
        pcfg[32 + 8:32 + 12] = [128 << 8 | 0x1, 129 << 8 | 0x1, 0 << 8 | 0x4, 255 << 8 | 0x3]
        pulses = {(10, 16): 50, (10, 17): 50, (10, 18): 1}
        self.assertEqual(nonzero(run(pulses, pcfg=pcfg)), {(10, 4): 0x9144})

    def test_partition_registers(self):
        config = model.partition_config(DEFAULT_PCFG, 3, 4)
        self.assertEqual(config.windows, [(0, 19, 20, 49)] * 4)
        self.assertEqual(config.qmin, 16)
        with self.assertRaises(ValueError):
            model.partition_config(DEFAULT_PCFG, 0, 7)


class CommittedCases(unittest.TestCase):
    LINES = {"tables": (4096, 8), "map": (32, 2), "pcfg": (64, 8), "links": (4 * 514, 34), "expect": (512, 32)}

    def committed(self, file_name):
        with open(os.path.join(CASES, file_name), "rb") as file:
            return file.read()

    def ef_thresholds(self):
        # the random case sets every implemented threshold register to a nonzero mask
        pcfg = model.read_hex(os.path.join(CASES, "random_pcfg.hex"))
        count = sum(1 for register in pcfg[8:14] if register)
        self.assertIn(count, range(2, 7))
        return count

    def test_regenerated_cases_match(self):
        ef_thresholds = self.ef_thresholds()
        for name in make_cases.SEEDS:
            for file_name, text in make_cases.case_files(name, ef_thresholds).items():
                self.assertEqual(self.committed(file_name), text.encode(), f"{file_name} is stale")

    def test_formats(self):
        for name in make_cases.SEEDS:
            for part, (count, digits) in self.LINES.items():
                lines = self.committed(f"{name}_{part}.hex").decode().splitlines()
                values = [line for line in lines if not line.startswith("//")]
                self.assertEqual(len(values), count, (name, part))
                self.assertTrue(all(len(value) == digits for value in values), (name, part))

    def test_random_output_bits_toggle(self):
        ef_thresholds = self.ef_thresholds()
        expect = model.read_hex(os.path.join(CASES, "random_expect.hex"))
        for tower in range(8):
            peaks = [value >> 16 * tower & 0xFFFF for value in expect if value >> 16 * tower & 0xFFFF]
            for bit in list(range(ef_thresholds)) + list(range(6, 16)):
                share = sum(peak >> bit & 1 for peak in peaks) / len(peaks)
                self.assertTrue(0.05 < share < 0.95, (tower, bit, share))

    def test_errors_case_faults(self):
        _, _, _, crossings = model.load_case(CASES, "errors")
        statuses = [model.judge(crossing) for crossing in crossings]
        flagged = [status for status in statuses if status]
        self.assertTrue(0.04 < len(flagged) / len(crossings) < 0.06)
        for field in (0x00F, 0x0F0, 0x100):
            self.assertTrue(any(status & field for status in flagged), hex(field))


if __name__ == "__main__":
    unittest.main()
