import random
import unittest

import mxu_model as mxu


class ArithmeticTest(unittest.TestCase):
    def test_column_sum_fits_24_bits(self):
        activation = mxu.pack_lanes([-128] * 8)
        weights = [mxu.pack_lanes([-128] * 8)] * 4
        self.assertEqual(mxu.column_sum(activation, weights, 0), 1 << 17)
        self.assertLess(abs(mxu.column_sum(activation, weights, 3)), 1 << 23)

    def test_predicted_residue_matches_sum(self):
        rng = random.Random(1)
        for _ in range(500):
            activation = rng.getrandbits(64)
            weights = [rng.getrandbits(64) for _ in range(4)]
            for c in range(4):
                self.assertEqual(mxu.predicted_residue(activation, weights, c),
                                 mxu.residue(mxu.column_sum(activation, weights, c)))

    def test_wrap_is_no_error(self):
        # 0x7FFF_FFF0 + 32 wraps to 0x8000_0010; the carry term keeps the check quiet.
        new, carry = mxu.accumulate(0x7FFFFFF0, 32)
        self.assertEqual(new, 0x80000010)
        self.assertTrue(mxu.adder_check(0x7FFFFFF0, 32, new, carry))
        self.assertFalse(mxu.naive_adder_check(0x7FFFFFF0, 32, new))
        for old in (0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0, 0x7FFE0000, 0x80010000):
            for value in (1 << 17, -(1 << 17), 1, -1, 130048, -130048):
                new, carry = mxu.accumulate(old, value)
                self.assertTrue(mxu.adder_check(old, value, new, carry))

    def test_single_flips_detected(self):
        rng = random.Random(2)
        for _ in range(200):
            value = rng.getrandbits(32)
            for bit in range(32):
                self.assertTrue(mxu.flip_detected(mxu.TARGET_ADDER, value, bit))
            for bit in range(24):
                self.assertTrue(mxu.flip_detected(mxu.TARGET_SUM, value, bit))
            for bit in range(8):
                self.assertTrue(mxu.flip_detected(mxu.TARGET_WEIGHT, value, bit))
        for value in range(3):
            for bit in range(2):
                self.assertTrue(mxu.flip_detected(mxu.TARGET_RESIDUE, value, bit))

    def test_activation_flip_missed_on_multiple_of_three(self):
        self.assertFalse(mxu.activation_flip_detected(5, 3, 6))
        self.assertTrue(mxu.activation_flip_detected(5, 3, 5))


class TileTest(unittest.TestCase):
    def setUp(self):
        self.cluster = mxu.Cluster()
        self.weights = [mxu.pack_lanes([r + c for r in range(8)]) for c in range(4)]
        self.cluster.fill(1, mxu.KIND_WEIGHT, 0, self.weights[1] << 64 | self.weights[0])
        self.cluster.fill(1, mxu.KIND_WEIGHT, 2, self.weights[3] << 64 | self.weights[2])

    def test_first_add_last_and_drain(self):
        activation = mxu.pack_lanes([1, -1, 2, -2, 3, -3, 4, -4])
        self.cluster.fill(1, mxu.KIND_ACT, 0x0FF, activation << 64 | activation)
        first = mxu.descriptor(0, 255, 2, 0, 127, first=True)
        last = mxu.descriptor(0, 255, 2, 0, 127, last=True)
        self.cluster.fill(1, mxu.KIND_DESC, 0, last << 64 | first, last=True)
        expected = [2 * mxu.column_sum(activation, self.weights, c) & mxu.MASK32 for c in range(4)]
        self.assertEqual(self.cluster.expected_drains(), [(0, 127, expected, False), (0, 0, expected, True)])
        self.assertEqual(self.cluster.tiles[0].committed, 4)
        self.assertEqual(self.cluster.fill_count, 1)

    def test_pass_waits_for_data_and_release_frees(self):
        tile = self.cluster.tiles[0]
        first = mxu.descriptor(1, 10, 2, 0, 0, first=True, last=True, release=True)
        self.cluster.fill(1, mxu.KIND_DESC, 0, first)
        self.assertEqual(tile.committed, 0)
        self.cluster.fill(1, mxu.KIND_ACT, 0x10A, 3 << 64 | 2)
        self.assertEqual(tile.committed, 2)
        self.cluster.fill(1, mxu.KIND_ACT, 0x10A, 5 << 64 | 4)
        self.cluster.fill(1, mxu.KIND_DESC, 0, first)
        self.assertEqual(tile.drains[-1][1][0], 5 * mxu.lane(self.weights[0], 0))

    def test_uncorrectable_drops_work(self):
        self.cluster.inject(mxu.inject_word(mxu.MODE_PERSISTENT, 0, mxu.TARGET_SUM))
        self.cluster.fill(1, mxu.KIND_ACT, 0, 0)
        self.cluster.fill(1, mxu.KIND_DESC, 0, mxu.descriptor(0, 0, 2, 0, 0, first=True, last=True))
        tile = self.cluster.tiles[0]
        self.assertEqual((tile.replays, tile.uncorrectable, tile.committed), (3, 1, 0))
        self.assertEqual(mxu.fault_outcome(mxu.MODE_ONCE, mxu.TARGET_ADDER, 0), (0, 1))
        self.assertEqual(mxu.fault_outcome(mxu.MODE_ONCE, mxu.TARGET_ADDER, 3), (1, 0))

    def test_restart_after_clear(self):
        rules = mxu.StreamRules()
        cluster = mxu.Cluster(rules)
        tile = cluster.tiles[2]
        for word in range(0, 4, 2):
            cluster.fill(0xFF, mxu.KIND_WEIGHT, word, 0)
        cluster.inject(mxu.inject_word(mxu.MODE_ONCE, 2, mxu.TARGET_ADDER), replay_limit=0)
        cluster.fill(0x04, mxu.KIND_ACT, 0x000, 1 << 64 | 1)
        cluster.fill(0x04, mxu.KIND_DESC, 0, mxu.descriptor(0, 0, 2, 0, 0, first=True, last=True))
        self.assertTrue(tile.faulted)
        self.assertEqual(cluster.fault_levels(), 0x04)

        # a restart beat ahead of the clear is lost, and beats after the clear are dropped
        cluster.fill(0xFF, mxu.KIND_RESTART, 0x155, 0)
        cluster.clear(0x04)
        self.assertEqual(cluster.fault_levels(), 0)
        cluster.fill(0xFF, mxu.KIND_ACT, 0x010, 7 << 64 | 7)
        cluster.fill(0x04, mxu.KIND_DESC, 0, mxu.descriptor(0, 16, 2, 0, 0, first=True, last=True))
        self.assertEqual((tile.committed, len(tile.drains), len(tile.pending)), (0, 0, 0))
        self.assertEqual(cluster.tiles[1].activations[0][16][0], 7)

        # from the restart beat on, every word is free and beats are taken
        cluster.fill(0xFF, mxu.KIND_RESTART, 0, 0, last=True)
        self.assertFalse(tile.dropping())
        self.assertFalse(cluster.tiles[1].dropping())
        with self.assertRaisesRegex(ValueError, "rule 3"):
            cluster.fill(0x04, mxu.KIND_DESC, 0, mxu.descriptor(0, 0, 2, 0, 0, first=True))
        for word in range(0, 4, 2):
            cluster.fill(0x04, mxu.KIND_WEIGHT, word, 0)
        cluster.fill(0x04, mxu.KIND_ACT, 0x000, 3 << 64 | 2)
        cluster.fill(0x04, mxu.KIND_DESC, 0, mxu.descriptor(0, 0, 2, 0, 0, first=True, last=True))
        self.assertEqual(tile.committed, 2)
        self.assertEqual(cluster.fill_count, 1)

        # restart beats to a tile that waits for none change nothing
        cluster.fill(0x02, mxu.KIND_RESTART, 0, 0)
        self.assertEqual(len(cluster.tiles[1].activations[0][16]), 1)

    def test_fault_ports(self):
        ports = mxu.fault_ports(replay_mask=0x04, uncorrectable_mask=0x20)
        self.assertEqual(ports, {"fault_correctable": 1, "fault_uncorrectable": 1,
                                 "fault_tile": 0x20, "fault_replay": 0x04})
        self.assertEqual(mxu.fault_ports(0, 0), {"fault_correctable": 0, "fault_uncorrectable": 0,
                                                 "fault_tile": 0, "fault_replay": 0})
        self.assertEqual(mxu.fault_ports(0x81, 0)["fault_tile"], 0)

    def test_stream_rules(self):
        rules = mxu.StreamRules()
        cluster = mxu.Cluster(rules)
        for word in range(0, 4, 2):
            cluster.fill(1, mxu.KIND_WEIGHT, word, 0)
        cluster.fill(1, mxu.KIND_ACT, 0x010, 0)
        cluster.fill(1, mxu.KIND_DESC, 0, mxu.descriptor(0, 16, 2, 0, 0, first=True, release=True))
        cluster.fill(1, mxu.KIND_ACT, 0x010, 0)
        with self.assertRaisesRegex(ValueError, "rule 2"):
            cluster.fill(1, mxu.KIND_ACT, 0x011, 0)
        with self.assertRaisesRegex(ValueError, "rule 1"):
            cluster.fill(1, mxu.KIND_DESC, 0, mxu.descriptor(1, 16, 1, 0, 0, first=True))
        with self.assertRaisesRegex(ValueError, "rule 3"):
            cluster.fill(1, mxu.KIND_DESC, 0, mxu.descriptor(0, 16, 1, 1, 0, first=True))

    def test_descriptor_fields(self):
        word = mxu.descriptor(1, 200, 128, 31, 100, first=True, release=True)
        fields = mxu.decode_descriptor(word)
        self.assertEqual((fields["bank"], fields["start"], fields["length"], fields["set"], fields["base"]),
                         (1, 200, 128, 31, 100))
        self.assertEqual((fields["first"], fields["last"], fields["release"]), (1, 0, 1))
        self.assertEqual(mxu.LATENCY, 18)


if __name__ == "__main__":
    unittest.main()
