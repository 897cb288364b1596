import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sora_model as model
from sora_model import anode, cathode, cluster, gem_bus, stub_word


class CheckTest(unittest.TestCase):
    def test_crc_reference_string(self):
        # CRC-8 with x^8 + x^2 + x + 1, zero start and no reflection gives 0xF4 over "123456789"
        self.assertEqual(model.crc8(int.from_bytes(b'123456789', 'big'), 72), 0xF4)

    def test_crc_single_bit(self):
        self.assertEqual(model.crc8(1, 52), 0x07)

    def test_packet_round_trip(self):
        word = model.packet(model.OP_WRITE, 0, model.REG_MATCH_WINDOW, 5)
        self.assertTrue(model.is_packet(word))
        self.assertEqual(model.decode_packet(word), (True, model.OP_WRITE, 0, model.REG_MATCH_WINDOW, 5))

    def test_packet_rejected(self):
        word = model.packet(model.OP_WRITE, 0, model.REG_MATCH_WINDOW, 5)
        for bit in (0, 7, 20, 62):
            self.assertFalse(model.decode_packet(word ^ (1 << bit))[0])
        self.assertFalse(model.decode_packet(model.packet(model.OP_READ, 0, 64, 0))[0])
        self.assertFalse(model.decode_packet(model.packet(model.OP_RAW, model.TABLE_LCT1, 256, 0))[0])
        self.assertFalse(model.decode_packet(model.packet(model.OP_WRITE, 0, 1, 0, key=0b10111))[0])


class SecdedTest(unittest.TestCase):
    def test_known_words(self):
        self.assertEqual(model.secded_encode(0), 0)
        self.assertEqual(model.secded_encode(1), 0x0000000F)
        self.assertEqual(model.secded_encode(1 << 25), 0x80010116)

    def test_single_errors_corrected(self):
        for data in (0, 1, 0x3FFFFFF, 0x2A5A5A5):
            word = model.secded_encode(data)
            for bit in range(32):
                self.assertEqual(model.secded_decode(word ^ (1 << bit)), (data, True, False))

    def test_double_errors_detected(self):
        word = model.secded_encode(0x1234567)
        for first in range(32):
            for second in range(first + 1, 32):
                self.assertTrue(model.secded_decode(word ^ (1 << first) ^ (1 << second))[2])

    def test_clean_word(self):
        self.assertEqual(model.secded_decode(model.secded_encode(0x155AA55)), (0x155AA55, False, False))


class CopadTest(unittest.TestCase):
    def test_gap(self):
        self.assertEqual(model.pad_gap(10, 2, 14, 0), 2)
        self.assertEqual(model.pad_gap(14, 0, 10, 2), 2)
        self.assertEqual(model.pad_gap(10, 4, 12, 0), 0)
        self.assertEqual(model.pad_gap(20, 0, 10, 7), 3)

    def test_gap_limit(self):
        bus = gem_bus([cluster(1, 10, 2), cluster(1, 50)], [cluster(1, 14), cluster(1, 53)])
        self.assertEqual(model.build_copads(bus, 0x12)[0][:2], [1 * 192 + 11, None])
        self.assertEqual(model.build_copads(bus, 0x03)[0][:2], [1 * 192 + 11, 1 * 192 + 50])
        self.assertEqual(model.build_copads(bus, 0x11)[0][:2], [None, None])

    def test_adjacent_partition(self):
        bus = gem_bus([cluster(3, 100)], [cluster(4, 101)])
        self.assertEqual(model.build_copads(bus, 0x12)[0][0], 3 * 192 + 100)
        self.assertIsNone(model.build_copads(bus, 0x02)[0][0])

    def test_illegal_and_clamp(self):
        bus = gem_bus([cluster(0, 200), cluster(2, 189, 7)], [cluster(0, 191, 7), cluster(2, 193)])
        indices, illegal, _ = model.build_copads(bus, 0x12)
        self.assertEqual(illegal, 2)
        self.assertIsNone(indices[0])
        self.assertIsNone(indices[1])
        bus = gem_bus([cluster(2, 189, 7)], [cluster(2, 186, 2)])
        self.assertEqual(model.build_copads(bus, 0x12)[0][0], 2 * 192 + 191)


class RankingTest(unittest.TestCase):
    def lcts(self, word, candidates):
        return model.rank_lcts(model.best_matches(word, candidates))

    def test_complementary_slot(self):
        word = stub_word(cathode(100, 0, 7), cathode(104, 0, 1), anode(10, 7), anode(11, 1))
        self.assertEqual(self.lcts(word, [(100, 20, 0, 20)]), (0, 3))

    def test_shared_stub_when_no_complement(self):
        word = stub_word(cathode(100, 0, 7), cathode(104, 0, 5), anode(10, 7), anode(30, 1))
        self.assertEqual(self.lcts(word, [(100, 20, 0, 20)]), (0, 2))
        word = stub_word(cathode(100, 0, 1), cathode(104, 0, 7), anode(10, 1), anode(30, 1))
        self.assertEqual(self.lcts(word, [(100, 20, 0, 20)]), (2, 0))

    def test_single_lct(self):
        word = stub_word(cathode(100, 0, 3), 0, anode(10, 3), 0)
        self.assertEqual(self.lcts(word, [(100, 20, 0, 20)]), (0, None))

    def test_ties(self):
        word = stub_word(cathode(103, 0, 4), cathode(101, 0, 4), anode(10, 4), anode(11, 4))
        self.assertEqual(self.lcts(word, [(100, 20, 0, 20)]), (2, 1))
        word = stub_word(cathode(102, 0, 4), cathode(98, 0, 4), anode(10, 4), anode(11, 4))
        self.assertEqual(self.lcts(word, [(100, 20, 0, 20)]), (0, 3))

    def test_best_candidate(self):
        word = stub_word(cathode(100, 0, 4), 0, anode(10, 4), 0)
        candidates = [None, (104, 10, 0, 20), (96, 10, 0, 20), (101, 0, 0, 20), (100, 5, 11, 3)]
        self.assertEqual(model.best_matches(word, candidates)[0], (4, 4, 1, -4))
        candidates[3] = (101, 1, 0, 20)
        self.assertEqual(model.best_matches(word, candidates)[0], (4, 1, 3, -1))


class CounterTest(unittest.TestCase):
    def counters(self, **values):
        counters = dict.fromkeys(model.COUNTER_NAMES, 0)
        counters.update(values)
        return counters

    def test_count_and_saturate(self):
        after = model.count_edge(self.counters(illegal_pad=250, bad_packet=3), {'illegal_pad': 16}, False)
        self.assertEqual(after, self.counters(illegal_pad=255, bad_packet=3))

    def test_clear_keeps_own_edge(self):
        before = self.counters(illegal_pad=255, lct_corrected=4, gem_bc0_mismatch=2)
        after = model.count_edge(before, {'gem_bc0_mismatch': 1, 'fifo_overflow': 1}, True)
        self.assertEqual(after, self.counters(gem_bc0_mismatch=1, fifo_overflow=1))
        self.assertEqual(before['illegal_pad'], 255)

    def test_unknown_event(self):
        with self.assertRaises(KeyError):
            model.count_edge(self.counters(), {'lct_lost': 1}, True)


class AlignLostTest(unittest.TestCase):
    def test_fall_sets_and_holds(self):
        self.assertTrue(model.align_lost_edge(False, True, False))
        self.assertTrue(model.align_lost_edge(True, False, False))
        self.assertFalse(model.align_lost_edge(False, False, False))

    def test_clear(self):
        self.assertFalse(model.align_lost_edge(True, False, True))
        self.assertTrue(model.align_lost_edge(True, True, True))

    def phase_b_edge(self, gem_reset=False, clear=False):
        """A model at a locked phase-B edge with STATUS[3] set. Its pop leaves it unaligned, or with a GEM
        reset, the pop is aligned and the read side's clear takes effect right after the edge."""
        core_rows = [(1, 0, 0, 0)] * 4
        gem_rows = [(0 if gem_reset else 1, 0, 0)] * 4
        sim = model.SoraModel(core_rows, gem_rows, 16000)
        sim.core_sync = [1, 1, 1]
        sim.read_stages = [0, 0, 1] if gem_reset else [1, 1, 1]
        sim.locked = True
        sim.next_phase = 'B'
        sim.aligned = True
        sim.read_side = lambda *args, **settings: setattr(sim, 'aligned', gem_reset)
        if clear:
            sim.schedule(2, 'reg_write', (model.REG_COUNTER_CLEAR, 1))
        sim.core_edge(2)
        return sim

    def test_phase_b_fall(self):
        sim = self.phase_b_edge()
        self.assertTrue(sim.align_lost)
        self.assertEqual(sim.fall_edges, [2])

    def test_gem_reset_is_no_fall(self):
        sim = self.phase_b_edge(gem_reset=True)
        self.assertFalse(sim.aligned)
        self.assertFalse(sim.align_lost)
        self.assertEqual(sim.fall_edges, [])

    def test_clear_at_fall_refused(self):
        with self.assertRaises(model.ModelError):
            self.phase_b_edge(clear=True)


class LabelTest(unittest.TestCase):
    def run_labels(self, markers, length=8, crossings=32):
        state = (False, 0, None)
        labels = []
        mismatches = 0
        for n in range(crossings):
            valid, label, memory, mismatch = model.next_label(*state, n in markers, length)
            state = (valid, label, memory)
            labels.append(label if valid else None)
            mismatches += mismatch
        return labels, mismatches

    def test_first_marker(self):
        labels, mismatches = self.run_labels({2, 10, 18}, crossings=12)
        self.assertEqual(labels, [None, None, 0, 1, 2, 3, 4, 5, 6, 7, 0, 1])
        self.assertEqual(mismatches, 0)

    def test_single_late_marker(self):
        labels, mismatches = self.run_labels({0, 9, 16, 24})
        self.assertEqual(labels[8:10], [0, 1])
        self.assertEqual(labels[16], 0)
        self.assertEqual(mismatches, 2)

    def test_repeated_offset_relabels(self):
        labels, mismatches = self.run_labels({0, 9, 17, 25})
        self.assertEqual(labels[9], 1)
        self.assertEqual(labels[17], 0)
        self.assertEqual(labels[25], 0)
        self.assertEqual(mismatches, 4)

    def test_missing_marker(self):
        labels, mismatches = self.run_labels({0, 16, 24})
        self.assertEqual(labels[8], 0)
        self.assertEqual(mismatches, 1)

    def test_marker_moves(self):
        self.assertTrue(model.marker_moves(False, 0, None, True, 16))
        self.assertTrue(model.marker_moves(True, 4, 5, True, 16))
        self.assertFalse(model.marker_moves(True, 4, 6, True, 16))
        self.assertFalse(model.marker_moves(True, 15, None, True, 16))
        self.assertFalse(model.marker_moves(False, 0, None, False, 16))

    def test_offset(self):
        self.assertEqual(model.label_offset(1, 3562, 3564), 3)
        self.assertEqual(model.label_offset(3562, 1, 3564), -3)
        self.assertEqual(model.label_offset(0, 8, 16), -8)
        self.assertEqual(model.label_offset(8, 0, 16), -8)
        self.assertEqual(model.label_offset(7, 0, 16), 7)


if __name__ == '__main__':
    unittest.main()
