import random
import unittest
import zlib

import numpy as np

import kfec_model as model


def carryless_product(a, b):
    product = 0
    for bit in range(8):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(15, 7, -1):
        if product >> bit & 1:
            product ^= model.POLYNOMIAL << (bit - 8)
    return product


def slot(group, index, data=None, erased=False, length=64, codeword=None, source=None):
    return model.Slot(group, index, index % 8 if codeword is None else codeword, erased, length, data, source)


def run_group(block, number, dataset, erased=(), lengths=None, corrupted=None):
    lengths = lengths or {}
    corrupted = corrupted or {}
    for index in range(8 * dataset.n):
        data = dataset.frame(index)
        if index in corrupted:
            data = model.corrupt(data, corrupted[index])
        block.frame(slot(number, index, data, index in erased, lengths.get(index, 64)))


class Field(unittest.TestCase):

    def test_alpha_is_primitive(self):
        self.assertEqual(len(set(model.EXP[:255])), 255)
        self.assertEqual(model.alpha_power(255), 1)
        self.assertEqual(model.EXP[8], 0x1D)

    def test_multiply_and_inverse(self):
        rng = random.Random(3)
        for _ in range(2000):
            a = rng.randrange(256)
            b = rng.randrange(256)
            self.assertEqual(model.gf_mul(a, b), carryless_product(a, b))
            if a:
                self.assertEqual(model.gf_mul(a, model.gf_inv(a)), 1)

    def test_table_matches_function(self):
        self.assertEqual(int(model.MUL[0x53, 0xCA]), model.gf_mul(0x53, 0xCA))


class Checksum(unittest.TestCase):

    def test_known_value(self):
        self.assertEqual(model.crc32(b"123456789"), 0xCBF43926)

    def test_table_crc_matches_zlib(self):
        data = bytes(random.Random(5).randrange(256) for _ in range(1020))
        self.assertEqual(model.crc32(data), zlib.crc32(data))

    def test_generated_frames_carry_their_crc(self):
        for number in (0, 1, 77, 511):
            frame = model.data_frame(0x123456, number)
            self.assertTrue(model.frame_crc_ok(frame))
            self.assertEqual(frame[1020], model.crc32(frame[:1020]) & 0xFF)

    def test_generator_stream(self):
        state = model.prng_seed(0, 0)
        state ^= (state << 13) & model.MASK32
        state ^= state >> 17
        state ^= (state << 5) & model.MASK32
        frame = model.data_frame(0, 0)
        self.assertEqual(int.from_bytes(bytes(frame[:4]), "little"), state)


class Code(unittest.TestCase):

    def test_inverse_of_vandermonde(self):
        rng = random.Random(7)
        for _ in range(200):
            count = rng.randint(1, 8)
            positions = sorted(rng.sample(range(64), count))
            matrix = model.vandermonde(positions, count)
            inverse = model.invert(matrix)
            for row in range(count):
                for column in range(count):
                    value = 0
                    for k in range(count):
                        value ^= model.gf_mul(matrix[row][k], inverse[k][column])
                    self.assertEqual(value, int(row == column))

    def test_encoded_codewords_have_zero_syndromes(self):
        for n, p in ((64, 8), (10, 8), (12, 4), (2, 1), (9, 8)):
            dataset = model.DataSet(0x42, n, p)
            frames = [dataset.frame(8 * position + 3) for position in range(n)]
            self.assertTrue(model.check_codeword(frames, p), (n, p))
            if p < 8:
                self.assertFalse(model.check_codeword(frames, p + 1), (n, p))

    def test_recovery_returns_original_frames(self):
        rng = random.Random(11)
        dataset = model.DataSet(0x77, 64, 8)
        frames = {position: dataset.frame(8 * position + 5) for position in range(64)}
        patterns = [[0, 1], [0, 1, 2, 3, 4, 5, 6, 7], list(range(56, 64)), [63]]
        patterns += [sorted(rng.sample(range(64), rng.randint(1, 8))) for _ in range(6)]
        for erased in patterns:
            recovered = model.recover(frames, erased)
            for position in erased:
                self.assertTrue(np.array_equal(recovered[position], frames[position]), (erased, position))

    def test_encode_matrix_matches_recovery(self):
        dataset = model.DataSet(0x99, 12, 4)
        data = [dataset.frame(8 * position) for position in range(8)]
        parity = model.encode(data, 12, 4)
        frames = dict(enumerate(data))
        recovered = model.recover({**frames, **{8 + r: np.zeros(1024, np.uint8) for r in range(4)}}, [8, 9, 10, 11])
        for r in range(4):
            self.assertTrue(np.array_equal(parity[r], recovered[8 + r]))


class Stream(unittest.TestCase):

    def start(self, n=64, p=8):
        block = model.Block()
        self.assertTrue(block.write_config(model.config_word(n, p)))
        self.assertEqual(block.frame(slot(3, 0x1FF, erased=True)), "filler")
        return block

    def test_erased_frames_come_back_in_order(self):
        block = self.start()
        dataset = model.DataSet(5, 64, 8)
        erased = set(range(0, 64))
        run_group(block, 0, dataset, erased)
        self.assertEqual(len(block.egress), 64)
        order = [frame.index for frame in block.egress]
        self.assertEqual(order, sorted(order, key=lambda index: (index % 8, index // 8)))
        for frame in block.egress:
            self.assertTrue(np.array_equal(frame.data, dataset.frame(frame.index)))
            self.assertFalse(frame.crc_error)
        counters = block.counters
        self.assertEqual(counters["FRAMES_RECEIVED"], 448)
        self.assertEqual(counters["FRAMES_ERASED"], 64)
        self.assertEqual(counters["FRAMES_RECOVERED"], 64)
        self.assertEqual(counters["GROUPS_COMPLETED"], 1)

    def test_p_plus_one_erasures_are_uncorrectable(self):
        block = self.start(12, 4)
        dataset = model.DataSet(6, 12, 4)
        erased = {8 * position + 2 for position in (0, 3, 5, 9, 11)} | {8 * 4 + 6}
        run_group(block, 1, dataset, erased)
        self.assertEqual(block.counters["CODEWORDS_UNCORRECTABLE"], 1)
        self.assertEqual([frame.index for frame in block.egress], [8 * 4 + 6])

    def test_framing_error_frame_is_not_sent(self):
        block = self.start(12, 4)
        dataset = model.DataSet(7, 12, 4)
        erased = {8 * 5 + 1, 8 * 10 + 1}
        run_group(block, 0, dataset, erased, lengths={1: 20, 8 * 3 + 1: 70, 8 * 7 + 2: 1})
        sent = {frame.index: frame for frame in block.egress}
        self.assertEqual(sorted(sent), sorted(erased))
        for index, frame in sent.items():
            self.assertTrue(np.array_equal(frame.data, dataset.frame(index)))
        self.assertEqual(block.counters["FRAMING_ERRORS"], 3)
        self.assertEqual(block.counters["FRAMES_UNRECOVERED"], 3)

    def test_crc_error_only_at_data_positions(self):
        block = self.start(12, 4)
        dataset = model.DataSet(8, 12, 4)
        erased = {8 * 0 + 3, 8 * 6 + 3, 8 * 10 + 3}
        run_group(block, 0, dataset, erased, corrupted={8 * 2 + 3: 1})
        flags = {frame.index // 8: frame.crc_error for frame in block.egress}
        self.assertEqual(flags, {0: True, 6: True, 10: False})
        self.assertEqual(block.counters["CRC_ERRORS"], 2)

    def test_discard_rules(self):
        block = self.start(4, 2)
        dataset = model.DataSet(9, 4, 2)
        self.assertEqual(block.frame(slot(0, 5, dataset.frame(5))), "discarded")
        self.assertEqual(block.frame(slot(0, 0, dataset.frame(0))), "accepted")
        self.assertEqual(block.frame(slot(0, 1, dataset.frame(1), codeword=4)), "discarded")
        self.assertEqual(block.frame(slot(0, 3, dataset.frame(3))), "accepted")
        self.assertEqual(block.frame(slot(0, 2, dataset.frame(2))), "discarded")
        self.assertEqual(block.frame(slot(0, 32, dataset.frame(0))), "discarded")
        self.assertEqual(block.frame(slot(1, 4, dataset.frame(4))), "discarded")
        self.assertEqual(block.counters["GROUPS_COMPLETED"], 1)
        self.assertEqual(block.counters["FRAMES_DISCARDED"], 5)

    def test_configuration_applies_to_next_group(self):
        block = self.start(12, 8)
        first = model.DataSet(10, 12, 8)
        second = model.DataSet(11, 10, 4)
        erased = {8 * position + 1 for position in range(6)}
        for index in range(48):
            block.frame(slot(0, index, first.frame(index), index in erased))
        self.assertTrue(block.write_config(model.config_word(10, 4)))
        for index in range(48, 96):
            block.frame(slot(0, index, first.frame(index), index in erased))
        self.assertEqual(len(block.egress), 6)
        run_group(block, 1, second, {8 * position + 2 for position in range(5)})
        self.assertEqual(block.counters["CODEWORDS_UNCORRECTABLE"], 1)

    def test_configuration_after_index_zero_applies_to_next_group(self):
        dataset = model.DataSet(12, 9, 8)
        late = ((lambda block: block.write_config(model.config_word(5, 2)), (5, 2)),
                (lambda block: block.reset(model.RESET_APB), (64, 8)))
        for change, following in late:
            with self.subTest(following=following):
                block = self.start(9, 8)
                self.assertEqual(block.frame(slot(2, 0, dataset.frame(0))), "accepted")
                change(block)
                for index in range(1, 72):
                    self.assertEqual(block.frame(slot(2, index, dataset.frame(index))), "accepted")
                self.assertIsNone(block.group)
                self.assertEqual(block.counters["GROUPS_COMPLETED"], 1)
                self.assertEqual(block.counters["FRAMES_DISCARDED"], 0)
                block.frame(slot(3, 0, dataset.frame(0)))
                self.assertEqual((block.group.n, block.group.p), following)

    def test_strobes_and_invalid_writes(self):
        block = model.Block()
        self.assertFalse(block.write_config(0x0000_0009))
        self.assertTrue(block.write_config(0xFFFF_F38A))
        self.assertEqual(block.config_register(), 0x30A)
        self.assertTrue(block.write_config(0x0000_0014, strobe=0x1))
        self.assertEqual(block.config_register(), 0x314)
        self.assertFalse(block.write_config(0x0000_0900, strobe=0x2))
        self.assertEqual(block.config_register(), 0x314)

    def test_reset_of_clock_domain_keeps_configuration(self):
        block = self.start()
        block.write_config(model.config_word(12, 4))
        block.reset(model.RESET_CLOCK)
        self.assertEqual(block.clock_config, (12, 4))
        block.reset(model.RESET_APB)
        self.assertEqual(block.clock_config, (64, 8))


if __name__ == "__main__":
    unittest.main()
