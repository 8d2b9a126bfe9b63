"""Unit tests of the reference model on small hand-worked cases."""

import sys
import unittest

sys.dont_write_bytecode = True

import gen_reference as generator  # noqa: E402
import tag_model as tm  # noqa: E402


def address(partition, set_index, tag):
    return tm.fabric_address(partition, set_index, tag)


def local(partition_set_tag):
    _, set_index, tag = partition_set_tag
    return tm.local_line(tag, set_index)


class ModelCase(unittest.TestCase):
    def setUp(self):
        self.model = tm.TagModel()

    def partition(self, index=0):
        return self.model.partitions[index]

    def read(self, partition, set_index, tag):
        return self.model.request(address(partition, set_index, tag), False)

    def write(self, partition, set_index, tag, poison=False, mask=0):
        return self.model.request(address(partition, set_index, tag), True, poison, mask)

    def assertResponse(self, outcome, hit, poison=False, mask=0):
        self.assertEqual(outcome.response, tm.Response(hit, poison, mask))

    def assertCommand(self, outcome, op, way=None, evict=False):
        self.assertEqual(len(outcome.commands), 1)
        command = outcome.commands[0]
        self.assertEqual(tm.OP_NAMES[command.op], tm.OP_NAMES[op])
        self.assertEqual(command.evict, evict)
        if way is not None:
            self.assertEqual(command.way, way)

    def fill_set(self, partition, set_index, tags):
        for tag in tags:
            self.read(partition, set_index, tag)


class AddressTest(unittest.TestCase):
    def test_fabric_address_fields(self):
        fabric = (0x2A5A5A << 11) | (0x1C3 << 2) | 2
        self.assertEqual(tm.split_fabric_address(fabric), (2, 0x1C3, 0x2A5A5A))
        self.assertEqual(tm.local_line(0x2A5A5A, 0x1C3), (0x2A5A5A << 9) | 0x1C3)

    def test_pseudo_channel_is_set_parity(self):
        self.assertEqual(tm.pseudo_channel(0b000000011), 0)
        self.assertEqual(tm.pseudo_channel(0b100000011), 1)

    def test_bucket_is_low_seven_set_bits(self):
        self.assertEqual({tm.bucket_of(s) for s in (5, 133, 261, 389)}, {5})


class LookupTest(ModelCase):
    def test_read_miss_then_hit(self):
        first = self.read(0, 5, 0x100)
        self.assertCommand(first, tm.OP_MISS, way=0)
        self.assertResponse(first, hit=False)
        second = self.read(0, 5, 0x100)
        self.assertCommand(second, tm.OP_RD, way=0)
        self.assertResponse(second, hit=True)

    def test_write_hit_sets_dirty(self):
        self.read(0, 6, 0x200)
        outcome = self.write(0, 6, 0x200)
        self.assertCommand(outcome, tm.OP_WR, way=0)
        self.assertResponse(outcome, hit=True)
        self.assertTrue(self.partition().dirty_bits(6)[0])

    def test_clean_write_mask_taken_as_zero(self):
        outcome = self.write(0, 7, 0x300, False, 0xFF)
        self.assertEqual(outcome.commands[0].mask, 0)
        self.assertEqual(self.model.hbm.read(0, 7, 0, tm.local_line(0x300, 7)), (False, 0))

    def test_victim_order_follows_pointer(self):
        self.fill_set(1, 100, range(4))
        ways = [self.read(1, 100, tag).commands[0].way for tag in range(4, 9)]
        self.assertEqual(ways, [0, 1, 2, 3, 0])
        self.assertEqual(self.partition(1).pointer, 1)

    def test_invalid_way_first_and_pointer_kept(self):
        self.fill_set(1, 101, range(4))
        self.model.firmware(tm.FW_INVAL_WAY, 1, 101, 2)
        self.assertCommand(self.read(1, 101, 9), tm.OP_MISS, way=2)
        self.assertEqual(self.partition(1).pointer, 0)

    def test_uncorrectable_way_is_not_a_victim(self):
        partition = self.partition(1)
        self.fill_set(1, 102, range(4))
        self.model.firmware(tm.FW_INJECT, 1, 102, 0, 0b101)
        self.assertEqual(partition.choose_victim(102), 1)
        self.assertEqual(partition.pointer, 2)


class PoisonTest(ModelCase):
    # DR-09
    def test_write_miss_allocates_dirty(self):
        line = (0, 10, 0x400)
        self.model.preload_ddr(address(*line), True, 0x0F)
        outcome = self.write(*line)
        self.assertCommand(outcome, tm.OP_WR, way=0)
        self.assertResponse(outcome, hit=False)
        self.assertEqual(outcome.writebacks, [])

        self.fill_set(0, 10, (0x401, 0x402, 0x403))
        eviction = self.read(0, 10, 0x404)
        self.assertCommand(eviction, tm.OP_MISS, way=0, evict=True)
        self.assertEqual(eviction.writebacks, [tm.Writeback(local(line), False, 0)])
        self.assertResponse(self.read(*line), hit=False)

    # DR-06
    def test_dirty_poisoned_victim_keeps_mask(self):
        line = (0, 9, 0x300)
        self.write(*line, True, 0x04)
        self.assertEqual(self.partition().records[9], tm.Record(local(line), 0x04))

        self.fill_set(0, 9, (0x301, 0x302, 0x303))
        eviction = self.read(0, 9, 0x304)
        self.assertEqual(eviction.writebacks, [tm.Writeback(local(line), True, 0x04)])
        self.assertEqual(self.model.ddr.stored[(0, local(line))], (True, 0x04))
        self.assertNotIn(9, self.partition().records)

    # DR-07
    def test_clean_rewrite_clears_poison(self):
        line = (0, 20, 0x600)
        self.write(*line, True, 0x01)
        self.write(*line)
        self.assertNotIn(20, self.partition().records)
        self.assertResponse(self.read(*line), hit=True)

    def test_poisoned_rewrite_takes_new_mask(self):
        line = (0, 21, 0x700)
        self.write(*line, True, 0x04)
        self.write(*line, True, 0x30)
        self.assertEqual(self.partition().records[21].mask, 0x30)
        self.assertResponse(self.read(*line), hit=True, poison=True, mask=0x30)

    def test_record_of_another_line_reads_all_ones(self):
        self.write(0, 30, 0x800, True, 0x02)
        self.write(0, 158, 0x801, True, 0x10)
        self.assertResponse(self.read(0, 158, 0x801), hit=True, poison=True, mask=0xFF)
        self.assertResponse(self.read(0, 30, 0x800), hit=True, poison=True, mask=0x02)

    # DR-10
    def test_miss_takes_pending_record_poison(self):
        line = (0, 40, 0x900)
        self.partition().records[40] = tm.Record(local(line), 0x22)
        outcome = self.read(*line)
        self.assertCommand(outcome, tm.OP_MISS)
        self.assertResponse(outcome, hit=False, poison=True, mask=0x22)
        self.assertTrue(self.partition().row(40)[0].poison)

    def test_poisoned_fill(self):
        line = (2, 40, 0x900)
        self.model.preload_ddr(address(*line), True, 0x18)
        outcome = self.read(*line)
        self.assertResponse(outcome, hit=False, poison=True, mask=0x18)
        self.assertEqual(outcome.events, [tm.Event(tm.EVT_DATA_POISON, local(line), 0)])
        partition = self.partition(2)
        self.assertTrue(partition.row(40)[0].poison)
        self.assertEqual(partition.records[40], tm.Record(local(line), 0x18))
        self.assertTrue(partition.is_quarantined(40))

        self.assertCommand(self.read(2, 40, 0x901), tm.OP_UNC_RD)
        self.model.firmware(tm.FW_QCLEAR, 2, 40)
        self.assertCommand(self.read(2, 40, 0x901), tm.OP_MISS, way=1)

    def test_hbm_error_on_hit(self):
        line = (2, 50, 0xA00)
        self.read(*line)
        self.model.arm_hbm_error(address(*line), 0x42)
        self.assertResponse(self.read(*line), hit=True, poison=True, mask=0x42)
        self.assertResponse(self.read(*line), hit=True, poison=True, mask=0x42)
        self.assertTrue(self.partition(2).is_quarantined(50))
        self.assertCommand(self.write(2, 50, 0xA01), tm.OP_UNC_WR)

    def test_written_poison_reads_back_without_quarantine(self):
        self.write(0, 60, 0xB00, True, 0x01)
        outcome = self.read(0, 60, 0xB00)
        self.assertResponse(outcome, hit=True, poison=True, mask=0x01)
        self.assertEqual(outcome.events, [])
        self.assertFalse(self.partition().is_quarantined(60))

    def test_filled_poison_reads_back_without_quarantine(self):
        line = (2, 41, 0x910)
        self.model.preload_ddr(address(*line), True, 0x18)
        self.read(*line)
        self.model.firmware(tm.FW_QCLEAR, 2, 41)
        outcome = self.read(*line)
        self.assertResponse(outcome, hit=True, poison=True, mask=0x18)
        self.assertEqual(outcome.events, [])
        self.assertFalse(self.partition(2).is_quarantined(41))

    def test_error_inside_known_mask_is_not_new(self):
        line = (0, 61, 0xB10)
        self.write(*line, True, 0x06)
        self.model.arm_hbm_error(address(*line), 0x02)
        outcome = self.read(*line)
        self.assertResponse(outcome, hit=True, poison=True, mask=0x06)
        self.assertEqual(outcome.events, [])
        self.assertFalse(self.partition().is_quarantined(61))

    def test_error_outside_known_mask_widens_record(self):
        line = (0, 62, 0xB20)
        self.write(*line, True, 0x06)
        self.model.arm_hbm_error(address(*line), 0x30)
        outcome = self.read(*line)
        self.assertResponse(outcome, hit=True, poison=True, mask=0x36)
        self.assertEqual(outcome.events, [tm.Event(tm.EVT_DATA_POISON, local(line), 0)])
        self.assertEqual(self.partition().records[62], tm.Record(local(line), 0x36))
        self.assertTrue(self.partition().is_quarantined(62))

    def test_line_without_own_record_knows_every_chunk(self):
        self.write(0, 63, 0xB30, True, 0x01)
        self.write(0, 191, 0xB31, True, 0x02)
        self.model.arm_hbm_error(address(0, 191, 0xB31), 0x40)
        outcome = self.read(0, 191, 0xB31)
        self.assertResponse(outcome, hit=True, poison=True, mask=0xFF)
        self.assertEqual(outcome.events, [])
        self.assertFalse(self.partition().is_quarantined(191))

    # DR-02
    def test_poison_update_skips_replaced_line(self):
        partition = self.partition()
        self.read(0, 70, 0xC00)
        completion = tm.Completion(tm.OP_MISS, 70, 0, 0xC00, False, 0)
        partition.row(70)[0] = tm.Way(tag=0xC01, valid=True)
        partition.poison_update(completion, 0x01, tm.Outcome(), set())
        self.assertFalse(partition.row(70)[0].poison)
        self.assertNotIn(70, partition.records)
        self.assertTrue(partition.is_quarantined(70))

    # The write hit lands between the completion and its update
    def test_poison_update_skips_overwritten_entry(self):
        partition = self.partition()
        line = (0, 71, 0xC10)
        self.read(*line)
        outcome = tm.Outcome()
        completion = partition.verdict(71, 0xC10, False, False, 0, outcome)
        partition.pending.append(completion)
        partition.verdict(71, 0xC10, True, False, 0, outcome)
        self.assertTrue(completion.overwritten)
        partition.poison_update(completion, 0x01, outcome, set())
        self.assertFalse(partition.row(71)[0].poison)
        self.assertNotIn(71, partition.records)
        self.assertTrue(partition.is_quarantined(71))

    def test_uncached_write_clears_record(self):
        partition = self.partition(1)
        line = (1, 120, 0x1200)
        self.write(*line, True, 0x0C)
        self.model.firmware(tm.FW_FLUSH_WAY, 1, 120, 0)
        self.model.firmware(tm.FW_INJECT, 1, 120, 0, 0b11)
        outcome = self.write(*line)
        self.assertCommand(outcome, tm.OP_UNC_WR)
        self.assertNotIn(120, partition.records)
        self.model.firmware(tm.FW_INVAL_WAY, 1, 120, 0)
        outcome = self.read(*line)
        self.assertCommand(outcome, tm.OP_UNC_RD)
        self.assertResponse(outcome, hit=False)
        self.model.firmware(tm.FW_QCLEAR, 1, 120)
        outcome = self.read(*line)
        self.assertCommand(outcome, tm.OP_MISS, way=0)
        self.assertResponse(outcome, hit=False)

    def test_uncached_write_keeps_record_of_other_line(self):
        partition = self.partition(1)
        self.write(1, 121, 0x1210, True, 0x0C)
        partition.quarantine_set(121)
        outcome = self.write(1, 121, 0x1211, True, 0x30)
        self.assertCommand(outcome, tm.OP_UNC_WR)
        self.assertEqual(partition.records[121], tm.Record(tm.local_line(0x1210, 121), 0x0C))

    # The partition does not see an error in the stored data of a dirty line
    def test_ddr_takes_poison_of_data_read_out(self):
        line = (0, 12, 0x450)
        self.write(*line)
        self.model.hbm.write(0, 12, 0, True, 0x10)
        self.fill_set(0, 12, (0x451, 0x452, 0x453))
        eviction = self.read(0, 12, 0x454)
        self.assertEqual(eviction.writebacks, [tm.Writeback(local(line), False, 0)])
        self.assertEqual(self.model.ddr.read(0, local(line)), (True, 0x10))
        self.assertResponse(self.read(*line), hit=False, poison=True, mask=0x10)

    def test_poisoned_fill_racing_writeback_is_unsettled(self):
        self.write(0, 80, 0xD00, True, 0x01)
        self.fill_set(0, 80, (0xD01, 0xD02, 0xD03))
        self.model.preload_ddr(address(0, 80, 0xD04), True, 0x02)
        outcome = self.read(0, 80, 0xD04)
        self.assertEqual(len(outcome.writebacks), 1)
        self.assertEqual(len(outcome.unsettled), 1)


class QuarantineTest(ModelCase):
    def test_overflow_and_release(self):
        partition = self.partition(2)
        for set_index in (90, 218, 346):
            partition.quarantine_set(set_index)
        self.assertTrue(partition.quarantine[90].overflow)
        self.assertCommand(self.read(2, 474, 0x10), tm.OP_UNC_RD)
        self.model.firmware(tm.FW_QCLEAR, 2, 218)
        self.assertFalse(any(partition.is_quarantined(s) for s in (90, 218, 346, 474)))

    def test_two_slots_without_overflow(self):
        partition = self.partition(2)
        partition.quarantine_set(91)
        partition.quarantine_set(219)
        partition.quarantine_set(91)
        self.assertFalse(partition.quarantine[91].overflow)
        self.assertFalse(partition.is_quarantined(347))


class TagErrorTest(ModelCase):
    def test_single_bit_error_corrected_and_scrubbed(self):
        self.read(3, 60, 0xC00)
        self.model.firmware(tm.FW_INJECT, 3, 60, 0, 1 << 5)
        outcome = self.read(3, 60, 0xC00)
        self.assertResponse(outcome, hit=True)
        self.assertEqual(outcome.events, [tm.Event(tm.EVT_TAG_CE, tm.local_line(0xC00, 60), 0)])
        self.assertEqual(self.partition(3).row(60)[0].flips, 0)
        self.assertFalse(self.partition(3).is_quarantined(60))

    # DR-03
    def test_double_bit_way_keeps_raw_bits(self):
        partition = self.partition(3)
        self.read(3, 61, 0xD00)
        self.read(3, 61, 0xD01)
        self.write(3, 61, 0xD02)
        self.model.firmware(tm.FW_INJECT, 3, 61, 2, 0b11)
        broken = tm.Way(tag=0xD02, valid=True, flips=0b11)

        outcome = self.read(3, 61, 0xD02)
        self.assertCommand(outcome, tm.OP_UNC_RD)
        self.assertResponse(outcome, hit=False, poison=True, mask=0xFF)
        self.assertIn(tm.Event(tm.EVT_TAG_UE, tm.local_line(0, 61), 2), outcome.events)
        self.assertTrue(partition.is_quarantined(61))

        self.assertResponse(self.write(3, 61, 0xD01, True, 0x08), hit=True)
        self.assertEqual(partition.row(61)[2], broken)
        self.assertResponse(self.read(3, 61, 0xD01), hit=True, poison=True, mask=0x08)
        self.assertResponse(self.read(3, 61, 0xD02), hit=False, poison=True, mask=0xFF)

        outcome = self.model.firmware(tm.FW_INVAL_WAY, 3, 61, 2)
        self.assertEqual(outcome.writebacks, [])
        self.assertEqual(partition.row(61)[2], broken)
        self.assertTrue(partition.dirty_bits(61)[2])

        self.model.firmware(tm.FW_QCLEAR, 3, 61)
        outcome = self.read(3, 61, 0xD02)
        self.assertCommand(outcome, tm.OP_UNC_RD)
        self.assertResponse(outcome, hit=False, poison=True, mask=0xFF)
        self.assertTrue(partition.is_quarantined(61))

    def test_inval_way_of_clean_uncorrectable_way(self):
        partition = self.partition(3)
        self.read(3, 63, 0xD10)
        self.model.firmware(tm.FW_INJECT, 3, 63, 0, 0b11)
        outcome = self.model.firmware(tm.FW_INVAL_WAY, 3, 63, 0)
        self.assertEqual(outcome.writebacks, [])
        self.assertEqual(partition.row(63)[0], tm.Way())
        self.model.firmware(tm.FW_QCLEAR, 3, 63)
        outcome = self.read(3, 63, 0xD10)
        self.assertCommand(outcome, tm.OP_MISS)
        self.assertResponse(outcome, hit=False, poison=False, mask=0)

    def test_write_miss_beside_uncorrectable_way_keeps_own_poison(self):
        self.read(3, 62, 0xE00)
        self.model.firmware(tm.FW_INJECT, 3, 62, 0, 0b11)
        outcome = self.write(3, 62, 0xE01, True, 0x24)
        self.assertCommand(outcome, tm.OP_UNC_WR)
        self.assertEqual((outcome.commands[0].poison, outcome.commands[0].mask), (True, 0x24))
        self.assertResponse(outcome, hit=False)
        self.assertEqual(outcome.unsettled, [])
        self.assertNotIn(62, self.partition(3).records)
        self.assertEqual(self.model.ddr.read(3, tm.local_line(0xE01, 62)), (True, 0x24))

    def test_uncached_read_beside_uncorrectable_way_is_not_new(self):
        self.read(3, 64, 0xE10)
        self.model.firmware(tm.FW_INJECT, 3, 64, 0, 0b11)
        self.model.preload_ddr(address(3, 64, 0xE11), True, 0x01)
        outcome = self.read(3, 64, 0xE11)
        self.assertCommand(outcome, tm.OP_UNC_RD)
        self.assertResponse(outcome, hit=False, poison=True, mask=0xFF)
        self.assertEqual([event.code for event in outcome.events], [tm.EVT_TAG_UE])

    def test_inject_accumulates_in_named_way(self):
        self.read(3, 65, 0xE20)
        self.model.firmware(tm.FW_INJECT, 3, 65, 0, 1 << 4)
        self.model.firmware(tm.FW_INJECT, 3, 65, 0, 1 << 9)
        self.assertEqual(self.partition(3).row(65)[0].decode(), tm.UNCORRECTABLE)

    def test_inject_rewrites_row_and_scrubs_other_ways(self):
        self.read(3, 66, 0xE30)
        self.read(3, 66, 0xE31)
        self.model.firmware(tm.FW_INJECT, 3, 66, 0, 1 << 4)
        outcome = self.model.firmware(tm.FW_INJECT, 3, 66, 1, 1 << 9)
        self.assertEqual([way.flips for way in self.partition(3).row(66)[:2]], [0, 1 << 9])
        self.assertEqual(len(outcome.unsettled), 1)

    def test_three_inverted_bits_refused(self):
        with self.assertRaises(tm.UnpredictableError):
            self.model.firmware(tm.FW_INJECT, 3, 63, 0, 0b111)


class FirmwareTest(ModelCase):
    def test_flush_way_keeps_line_and_record(self):
        line = (1, 80, 0xF00)
        self.write(*line, True, 0x11)
        outcome = self.model.firmware(tm.FW_FLUSH_WAY, 1, 80, 0)
        self.assertEqual(outcome.commands, [tm.Command(tm.OP_EVICT, local(line), 0, evict=True)])
        self.assertEqual(outcome.writebacks, [tm.Writeback(local(line), True, 0x11)])
        self.assertFalse(self.partition(1).dirty_bits(80)[0])
        self.assertEqual(self.partition(1).records[80].mask, 0x11)
        self.assertEqual(self.model.firmware(tm.FW_FLUSH_WAY, 1, 80, 0).commands, [])

    def test_inval_way_of_clean_poisoned_line(self):
        line = (1, 81, 0xF01)
        self.write(*line, True, 0x11)
        self.model.firmware(tm.FW_FLUSH_WAY, 1, 81, 0)
        outcome = self.model.firmware(tm.FW_INVAL_WAY, 1, 81, 0)
        self.assertEqual(outcome.writebacks, [])
        self.assertNotIn(81, self.partition(1).records)
        self.assertFalse(self.partition(1).row(81)[0].valid)

    def test_firmware_never_quarantines(self):
        self.read(1, 82, 0xF10)
        self.model.firmware(tm.FW_INJECT, 1, 82, 0, 0b11)
        self.model.firmware(tm.FW_FLUSH_WAY, 1, 82, 0)
        self.model.firmware(tm.FW_INVAL_WAY, 1, 82, 0)
        self.model.firmware(tm.FW_FLUSH_ALL, 1)
        self.assertFalse(self.partition(1).is_quarantined(82))
        self.assertCommand(self.read(1, 82, 0xF11), tm.OP_MISS, way=0)

    def test_flush_all(self):
        self.write(0, 1, 0x10)
        self.write(0, 300, 0x11, True, 0x80)
        self.read(0, 2, 0x12)
        outcome = self.model.firmware(tm.FW_FLUSH_ALL, 0)
        lines = [(w.line, w.poison, w.mask) for w in outcome.writebacks]
        self.assertEqual(
            lines, [(tm.local_line(0x10, 1), False, 0), (tm.local_line(0x11, 300), True, 0x80)]
        )
        self.assertFalse(any(any(bits) for bits in self.partition().dirty.values()))


class VectorTest(unittest.TestCase):
    def test_encode_decode(self):
        values = {name: (1 << width) - 1 for name, _, width in generator.FIELDS}
        decoded = generator.decode(generator.encode(values))
        self.assertEqual({name: decoded[name] for name in values}, values)

    def test_field_too_wide_refused(self):
        with self.assertRaises(ValueError):
            generator.encode({"kind": 16})

    def racing_fill(self, sequence):
        sequence.write(address(0, 80, 0xD00), True, 0x01)
        for tag in (0xD01, 0xD02, 0xD03):
            sequence.read(address(0, 80, tag))
        sequence.ddr_poison(address(0, 80, 0xD04), 0x02)
        return sequence.step_count

    def test_unsettled_step_refused_or_reverted(self):
        sequence = generator.Sequence()
        self.racing_fill(sequence)
        with self.assertRaises(AssertionError):
            sequence.read(address(0, 80, 0xD04))

        sequence = generator.Sequence()
        steps = self.racing_fill(sequence)
        sequence.tentative = True
        with self.assertRaises(generator.Unsettled):
            sequence.read(address(0, 80, 0xD04))
        self.assertEqual(sequence.step_count, steps)
        self.assertTrue(sequence.holds(address(0, 80, 0xD00)))
        self.assertFalse(sequence.model.partitions[0].is_quarantined(80))

    def test_reference_file_is_current(self):
        expected = generator.render(generator.build())
        self.assertTrue(generator.OUTPUT.exists(), f"{generator.OUTPUT} is missing")
        self.assertEqual(
            generator.OUTPUT.read_text(), expected,
            "tests/cases/reference.memh is stale: run python3 model/gen_reference.py",
        )


if __name__ == "__main__":
    unittest.main()
