import dataclasses
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tss_model import (QUEUE_DEPTH, QUEUE_ENABLE_ADDRESS, BankAccessCounter, BankQueueSearch, BankState, ERROR_FLAG,
                       ModelError, ROW_BYTES, SlotState, TssModel, bank_demand, data_header, payload_beats)


def pattern(seed, length):
    return bytes((seed * 37 + index * 11) & 0xFF for index in range(length))


def enabled_model(**options):
    model = TssModel(**options)
    model.register_write(QUEUE_ENABLE_ADDRESS, 0xF)
    return model


def stage(model, slice_index, slot, row, data, cuts=()):
    edges = [0, *cuts, len(data)]
    for start, end in zip(edges, edges[1:]):
        model.fragment(slice_index, slot, row * ROW_BYTES + start, data[start:end])


class StagingTest(unittest.TestCase):

    def test_post_then_fragments(self):
        model = enabled_model()
        data = pattern(1, 100)
        model.post(5, queue=1, home=0, base_row=10, length=100, word=0x1234)
        stage(model, 0, 5, 10, data, cuts=(40,))
        self.assertEqual(model.slots[5].state, SlotState.READY)

        doorbell = model.release()
        self.assertEqual((doorbell.queue, doorbell.slot, doorbell.data), (1, 5, 0x1234))
        beats = model.read_out(0)
        self.assertEqual([beat.valid_bytes for beat in beats], [32, 32, 32, 4])
        self.assertEqual([beat.last for beat in beats], [False, False, False, True])
        self.assertEqual(bytes(model.tiles[0][0].data), data)
        self.assertEqual(model.slots[5].state, SlotState.FREE)

    def test_fragments_before_and_around_post(self):
        data = pattern(2, 200)
        for post_after in range(5):
            model = enabled_model()
            cuts = (7, 90, 150)
            edges = [0, *cuts, len(data)]
            for index, (start, end) in enumerate(zip(edges, edges[1:])):
                if index == post_after:
                    model.post(9, queue=0, home=1, base_row=3, length=200, word=77)
                model.fragment(1, 9, 3 * ROW_BYTES + start, data[start:end])
            if post_after == 4:
                self.assertEqual(model.slots[9].count, 200)
                model.post(9, queue=0, home=1, base_row=3, length=200, word=77)
            self.assertEqual(model.slots[9].state, SlotState.READY)
            model.release()
            model.read_out(1)
            self.assertEqual(bytes(model.tiles[1][0].data), data, post_after)

    def test_partial_rows_in_any_order(self):
        model = enabled_model()
        data = pattern(3, 64)
        model.fragment(2, 1, 20 * ROW_BYTES + 40, data[40:])
        model.fragment(2, 1, 20 * ROW_BYTES + 3, data[3:40])
        model.fragment(2, 1, 20 * ROW_BYTES, data[:3])
        model.post(1, queue=2, home=2, base_row=20, length=64, word=1)
        model.release()
        model.read_out(2)
        self.assertEqual(bytes(model.tiles[2][0].data), data)

    def test_short_and_long_packets(self):
        model = TssModel()
        model.post(2, queue=0, home=0, base_row=0, length=64, word=3)
        model.beat(0, data_header(2, 0, 64), False)
        model.beat(0, bytes([0xAB] * 32), True)
        self.assertEqual(model.slots[2].state, SlotState.READY)
        self.assertEqual(model.staging[0][31], 0xAB)
        self.assertIsNone(model.staging[0][32])

        model.post(4, queue=0, home=0, base_row=8, length=16, word=5)
        model.beat(0, data_header(4, 8 * ROW_BYTES, 16), False)
        model.beat(0, bytes([0x11] * 32), False)
        model.beat(0, bytes([0x22] * 32), True)
        self.assertEqual(model.slots[4].state, SlotState.READY)
        self.assertEqual(model.staging[0][8 * ROW_BYTES + 15], 0x11)
        self.assertIsNone(model.staging[0][8 * ROW_BYTES + 16])
        self.assertEqual(model.ports[0].mode, "idle")

    def test_configuration_only_on_port_zero(self):
        model = TssModel()
        header = bytearray(32)
        header[0] = 0x02
        header[1] = 7
        header[4] = 16
        model.beat(1, bytes(header), True)
        self.assertEqual(model.slots[7].state, SlotState.FREE)
        model.beat(0, bytes(header), True)
        self.assertEqual(model.slots[7].state, SlotState.POSTED)

        header[0] = 0x7F
        model.beat(0, bytes(header), False)
        model.beat(0, data_header(7, 0, 16), False)
        model.beat(0, bytes(32), True)
        self.assertEqual(model.slots[7].count, 0)


class ReleaseTest(unittest.TestCase):

    def ready_tile(self, model, slot, queue, home=0, word=None, length=32):
        model.post(slot, queue=queue, home=home, base_row=slot, length=length,
                   word=slot if word is None else word)
        model.fragment(home, slot, slot * ROW_BYTES, pattern(slot, length))

    def test_round_robin_and_queue_order(self):
        model = enabled_model()
        for slot, queue in ((0, 0), (1, 0), (2, 1), (3, 2), (4, 2)):
            self.ready_tile(model, slot, queue, home=slot % 2)
        order = [(d.queue, d.slot) for d in model.release_all()]
        self.assertEqual(order, [(0, 0), (1, 2), (2, 3), (0, 1), (2, 4)])

    def test_head_blocks_its_queue(self):
        model = enabled_model()
        model.post(0, queue=3, home=0, base_row=0, length=64, word=0)
        self.ready_tile(model, 1, 3)
        self.assertIsNone(model.release())
        model.fragment(0, 0, 0, pattern(0, 64))
        self.assertEqual([d.slot for d in model.release_all()], [0, 1])

    def test_queue_enable(self):
        model = enabled_model()
        self.ready_tile(model, 0, 0)
        self.ready_tile(model, 1, 1)
        model.register_write(0x00, 0b1110)
        model.register_write(0x04, 0)
        self.assertEqual([d.slot for d in model.release_all()], [1])
        model.register_write(0x00, 0xF)
        self.assertEqual([d.slot for d in model.release_all()], [0])

    def test_no_release_before_enable(self):
        model = TssModel()
        for slot in range(8):
            self.ready_tile(model, slot, slot % 4, home=slot % 4)
        self.assertEqual(model.release_all(), [])
        model.register_write(QUEUE_ENABLE_ADDRESS, 0x5)
        self.assertEqual([(d.queue, d.slot) for d in model.release_all()], [(0, 0), (2, 2), (0, 4), (2, 6)])
        model.register_write(QUEUE_ENABLE_ADDRESS, 0xF)
        model.release_all()
        self.assertEqual([d.slot for d in model.doorbells[1]], [1, 5])
        self.assertEqual([d.slot for d in model.doorbells[3]], [3, 7])

    def test_credits_and_doorbell_back_pressure(self):
        model = enabled_model()
        for slot in range(6):
            self.ready_tile(model, slot, slot % 4)
        self.assertIsNone(model.release(doorbell_ready=False))
        self.assertEqual(len(model.release_all()), 4)
        model.read_out(0, beats=1)
        self.assertEqual([d.slot for d in model.release_all()], [4])

    def test_error_doorbells(self):
        model = enabled_model()
        model.post(0, queue=0, home=0, base_row=0, length=32, word=0x55)
        model.fragment(1, 0, 0, pattern(0, 32))
        model.post(1, queue=0, home=0, base_row=1, length=32, word=0x66)
        model.fragment(0, 1, 32, pattern(1, 64))
        model.fragment(0, 2, 64, pattern(2, 32))
        model.fragment(1, 2, 96, pattern(2, 32))
        model.post(2, queue=0, home=0, base_row=2, length=64, word=0x77)
        doorbells = model.release_all()
        self.assertEqual([d.data for d in doorbells],
                         [0x55 | ERROR_FLAG, 0x66 | ERROR_FLAG, 0x77 | ERROR_FLAG])
        self.assertEqual(model.read_out(0), [])
        self.assertTrue(all(slot.state == SlotState.FREE for slot in model.slots[:3]))

    def test_dropped_posts_and_updates(self):
        model = TssModel(slots=64)
        model.post(70, queue=0, home=0, base_row=0, length=32, word=0)
        model.post(3, queue=0, home=0, base_row=0, length=0, word=0)
        model.post(4, queue=0, home=0, base_row=0, length=32, word=0)
        model.post(4, queue=1, home=0, base_row=0, length=32, word=0)
        model.fragment(0, 65, 0, pattern(0, 32))
        self.assertEqual([entry[2] for entry in model.dropped],
                         ["slot at or above SLOTS", "illegal length", "slot not free",
                          "slot at or above SLOTS"])

    def test_doorbell_bit_63(self):
        model = enabled_model()
        self.ready_tile(model, 0, 0, word=ERROR_FLAG | 0xABC)
        self.assertEqual(model.release().data, 0xABC)

    def test_event_list(self):
        data = pattern(4, 40)
        results = TssModel().run([
            {"op": "register_write", "address": QUEUE_ENABLE_ADDRESS, "data": 0x4},
            {"op": "fragment", "slice_index": 3, "slot": 8, "address": 64, "data": data},
            {"op": "post", "slot": 8, "queue": 2, "home": 3, "base_row": 2, "length": 40, "word": 99},
            {"op": "release_all"},
            {"op": "read_out", "slice_index": 3},
        ])
        self.assertEqual(results["doorbells"][2], [(8, 99)])
        self.assertEqual(results["tiles"][3], [(8, list(data), False)])

    def test_reuse_after_last_beat(self):
        model = enabled_model()
        self.ready_tile(model, 0, 0, word=1)
        model.release()
        model.read_out(0)
        self.ready_tile(model, 0, 1, word=2)
        self.assertEqual(model.release().data, 2)


class RetiredSlotTest(unittest.TestCase):

    def test_count_far_past_the_length(self):
        for full_fragments in (3, 4):
            model = enabled_model()
            for index in range(full_fragments):
                model.fragment(0, 6, index * 8192, pattern(index, 8192))
            model.fragment(0, 6, 0, pattern(9, 64))
            self.assertEqual(model.slots[6].count, full_fragments * 8192 + 64)
            model.post(6, queue=0, home=0, base_row=0, length=64, word=0x40)
            self.assertEqual(model.release().data, 0x40 | ERROR_FLAG, full_fragments)
            self.assertEqual(model.read_out(0), [])

    def test_count_far_past_the_length_after_post(self):
        model = enabled_model()
        model.post(6, queue=0, home=0, base_row=0, length=64, word=0x41)
        for index in range(4):
            model.fragment(0, 6, index * 8192, pattern(index, 8192))
        model.fragment(0, 6, 0, pattern(9, 64))
        self.assertEqual(model.release().data, 0x41 | ERROR_FLAG)
        self.assertEqual(model.slots[6].state, SlotState.FREE)

    def test_late_fragment_after_error_doorbell(self):
        late = pattern(5, 64)
        for length in (32, 64):
            model = enabled_model()
            model.post(3, queue=0, home=1, base_row=4, length=64, word=0x31)
            model.fragment(0, 3, 4 * ROW_BYTES, late[:32])
            self.assertEqual(model.release().data, 0x31 | ERROR_FLAG)

            model.fragment(1, 3, 5 * ROW_BYTES, late[32:])
            self.assertEqual(model.dropped, [("update", 3, "slot freed by an error doorbell")])

            data = pattern(6, length)
            model.post(3, queue=0, home=1, base_row=4, length=length, word=0x32)
            self.assertIsNone(model.release(), length)
            model.fragment(1, 3, 4 * ROW_BYTES, data)
            self.assertEqual(model.release().data, 0x32, length)
            model.read_out(1)
            self.assertEqual(bytes(model.tiles[1][-1].data), data, length)
            self.assertEqual(len(model.dropped), 1)

    def test_late_update_in_flight_when_next_post_is_taken(self):
        model = enabled_model()
        model.post(3, queue=0, home=1, base_row=4, length=64, word=0x31)
        model.fragment(0, 3, 4 * ROW_BYTES, pattern(5, 32))
        model.release()
        model.fragment(1, 3, 5 * ROW_BYTES, pattern(5, 32), settle=False)
        model.post(3, queue=0, home=1, base_row=4, length=32, word=0x32, settle=False)
        model.settle()
        self.assertEqual(model.slots[3].state, SlotState.POSTED)
        self.assertEqual(model.slots[3].count, 0)

    def test_late_header_at_isolation(self):
        model = enabled_model()
        model.post(3, queue=1, home=2, base_row=4, length=64, word=0x31)
        model.fragment(0, 3, 4 * ROW_BYTES, pattern(5, 32))
        model.fragment(2, 3, 5 * ROW_BYTES, pattern(5, 32), settle=False)
        self.assertEqual(model.release().data, 0x31 | ERROR_FLAG)
        model.isolate()
        self.assertFalse(model.slots[3].failed)

        data = pattern(7, 32)
        model.post(3, queue=0, home=0, base_row=8, length=32, word=0x33)
        model.fragment(0, 3, 8 * ROW_BYTES, data)
        self.assertEqual(model.release().data, 0x33)
        model.read_out(0)
        self.assertEqual(bytes(model.tiles[0][-1].data), data)

    def test_late_update_of_an_isolated_tile(self):
        model = enabled_model()
        model.post(3, queue=0, home=2, base_row=4, length=64, word=0x31)
        model.fragment(0, 3, 4 * ROW_BYTES, pattern(5, 32), settle=False)
        model.isolate()
        self.assertEqual(model.release().data, 0x31 | ERROR_FLAG)
        model.settle()
        self.assertEqual(model.dropped, [("update", 3, "slot freed by an error doorbell")])
        model.restore()

        data = pattern(7, 32)
        model.post(3, queue=0, home=2, base_row=4, length=32, word=0x33)
        model.fragment(2, 3, 4 * ROW_BYTES, data)
        self.assertEqual(model.release().data, 0x33)
        model.read_out(2)
        self.assertEqual(bytes(model.tiles[2][-1].data), data)


class IsolationTest(unittest.TestCase):

    def test_switched_slots_retire_and_others_continue(self):
        model = enabled_model()
        data = pattern(8, 96)
        model.post(0, queue=0, home=2, base_row=0, length=96, word=10)
        model.fragment(2, 0, 0, data[:32])
        model.post(1, queue=0, home=0, base_row=0, length=96, word=11)
        stage(model, 0, 1, 0, data)
        model.fragment(3, 2, 0, pattern(9, 32))

        model.isolate()
        self.assertEqual([d.data for d in model.release_all()], [10 | ERROR_FLAG, 11])
        model.read_out(0)
        self.assertEqual(bytes(model.tiles[0][0].data), data)
        self.assertTrue(model.slots[2].failed)
        with self.assertRaises(ModelError):
            model.fragment(2, 3, 0, pattern(1, 32))

        model.restore()
        model.post(2, queue=1, home=3, base_row=0, length=32, word=12)
        self.assertEqual(model.release().data, 12 | ERROR_FLAG)
        self.assertEqual(model.slots[2].count, 0)

    def test_read_out_cut_off(self):
        model = enabled_model()
        for slot in (0, 1):
            model.post(slot, queue=slot, home=2, base_row=4 * slot, length=128, word=slot)
            model.fragment(2, slot, 128 * slot, pattern(slot, 128))
        model.release_all()
        first = model.read_out(2, beats=2)
        self.assertEqual(len(first), 2)
        model.isolate()
        self.assertEqual([(t.slot, len(t.data), t.aborted) for t in model.tiles[2]],
                         [(0, 64, True), (1, 0, True)])
        self.assertTrue(all(model.slots[slot].state == SlotState.FREE for slot in (0, 1)))

    def test_open_packet_discarded_after_restore(self):
        model = TssModel()
        model.beat(3, data_header(5, 0, 96), False)
        model.beat(3, bytes([1] * 32), False)
        model.isolate()
        model.restore()
        model.beat(3, bytes([2] * 32), False)
        model.beat(3, bytes([3] * 32), True)
        self.assertEqual(model.slots[5].count, 0)
        self.assertTrue(model.slots[5].failed)
        model.fragment(3, 6, 0, pattern(6, 32))
        self.assertEqual(model.slots[6].count, 32)

    def test_posts_while_isolated_retire(self):
        model = enabled_model()
        model.isolate()
        model.post(0, queue=0, home=3, base_row=0, length=32, word=4)
        model.restore()
        self.assertEqual(model.release().data, 4 | ERROR_FLAG)

    def test_block_reset(self):
        model = enabled_model()
        model.post(0, queue=0, home=0, base_row=0, length=32, word=4)
        model.reset()
        self.assertEqual(model.queue_enable, 0x0)
        self.assertEqual(model.slots[0].state, SlotState.FREE)


class ModelCheckCounterexampleTest(unittest.TestCase):

    def test_update_in_flight_at_isolation(self):
        model = enabled_model()
        model.fragment(2, 1, 0, pattern(1, 32))
        model.fragment(2, 0, 64, pattern(0, 32), settle=False)
        model.isolate()
        self.assertTrue(model.slots[0].failed)
        model.restore()
        model.post(1, queue=0, home=2, base_row=0, length=64, word=1)
        model.post(0, queue=0, home=2, base_row=2, length=64, word=2)
        self.assertEqual([d.data for d in model.release_all()], [1 | ERROR_FLAG, 2 | ERROR_FLAG])

    def test_post_in_flight_at_isolation(self):
        model = enabled_model()
        model.post(1, queue=0, home=2, base_row=0, length=64, word=1, settle=False)
        model.fragment(2, 0, 64, pattern(0, 32), settle=False)
        model.isolate()
        model.restore()
        model.settle()
        model.post(0, queue=0, home=2, base_row=2, length=64, word=2)
        self.assertEqual([d.data for d in model.release_all()], [1 | ERROR_FLAG, 2 | ERROR_FLAG])

    def test_head_and_next_ready_together(self):
        model = enabled_model()
        model.post(0, queue=0, home=0, base_row=0, length=32, word=1)
        model.post(1, queue=0, home=1, base_row=0, length=32, word=2)
        model.fragment(0, 0, 0, pattern(0, 32), settle=False)
        model.fragment(1, 1, 0, pattern(1, 32), settle=False)
        model.settle()
        self.assertEqual([d.slot for d in model.release_all()], [0, 1])


class BankAccessTest(unittest.TestCase):

    @staticmethod
    def stream_a(count=64):
        return [(0, 144)] + [(144 + 128 * index, 128) for index in range(count - 1)]

    @staticmethod
    def stream_b(tiles=48):
        fragments = []
        for pair in range(0, tiles, 2):
            fragments += [(8 * tile * ROW_BYTES, 16) for tile in (pair, pair + 1)]
            fragments += [(8 * tile * ROW_BYTES + 16, 128) for tile in (pair, pair + 1)]
        return fragments

    @staticmethod
    def readout_a():
        return range(600, 1000)

    @staticmethod
    def readout_b():
        return [392 + 8 * tile + row for tile in range(79) for row in range(5)]

    def loads(self):
        cases = (("a", self.stream_a(), self.readout_a()),
                 ("b", self.stream_b(), self.readout_b()))
        rules = ((False, False), (True, False), (False, True), (True, True))
        for name, fragments, readout in cases:
            for register_copy, written_bit in rules:
                counter = BankAccessCounter(register_copy, written_bit)
                yield name, register_copy, written_bit, counter.run(fragments, readout)

    def test_access_budget_per_bank(self):
        lines = ["case  copy  written  cycles  bank0 reads/writes/readouts  bank0 rate  backlog"]
        for name, register_copy, written_bit, load in self.loads():
            lines.append(f"{name:4}  {register_copy:d}     {written_bit:d}        {load.cycles:6}  "
                         f"{load.merge_reads[0]:5} {load.writes[0]:5} {load.readouts[0]:5}"
                         f"           {load.rate(0):.3f}       {load.max_backlog[0]}")
            if register_copy and written_bit:
                for bank in range(4):
                    self.assertLessEqual(load.rate(bank), 1.0)
                    self.assertLessEqual(load.max_backlog[bank], 4)
        if os.environ.get("TSS_MODEL_VERBOSE"):
            print("\n" + "\n".join(lines))

    def test_without_the_rules_bank_zero_overflows(self):
        load = BankAccessCounter(False, False).run(self.stream_a(), self.readout_a())
        self.assertGreater(load.rate(0), 1.0)
        load = BankAccessCounter(True, False).run(self.stream_b(), self.readout_b())
        self.assertGreater(load.rate(0), 1.0)


class BankQueueTest(unittest.TestCase):

    def test_rows_into_one_bank(self):
        for slots in range(1, 13):
            self.assertEqual(bank_demand(slots), slots // 2 + 1)

    def test_admission_never_overflows_a_queue(self):
        for merge_credit in (False, True):
            states, overflow = BankQueueSearch(merge_credit=merge_credit).run()
            self.assertIsNone(overflow)

    def test_looser_admission_overflows(self):
        self.assertIsNotNone(BankQueueSearch(limit=QUEUE_DEPTH).run()[1])
        self.assertIsNotNone(BankQueueSearch(any_entering=True).run()[1])

    def test_plain_rows_need_two_entries(self):
        for depth in (2, QUEUE_DEPTH):
            search = BankQueueSearch(depth=depth, limit=2, merges=False, offered_always=True)
            states, overflow = search.run()
            self.assertIsNone(overflow)
            self.assertTrue(all(search.admit(state) for state in states))
        search = BankQueueSearch(depth=1, limit=1, merges=False, offered_always=True)
        states, overflow = search.run()
        self.assertFalse(overflow is None and all(search.admit(state) for state in states))

    def test_spaced_merges_keep_ready_high(self):
        search = BankQueueSearch(merge_spacing=3, rows_per_four=2, repeats=False)
        states, overflow = search.run()
        self.assertIsNone(overflow)
        self.assertTrue(all(search.admit(state) for state in states))

    def test_each_spacing_rule_is_needed(self):
        for looser in (dict(merge_spacing=2, rows_per_four=2, repeats=False),
                       dict(merge_spacing=3, rows_per_four=3, repeats=False),
                       dict(merge_spacing=3, rows_per_four=2, repeats=True)):
            search = BankQueueSearch(**looser)
            states, overflow = search.run()
            self.assertIsNone(overflow)
            self.assertFalse(all(search.admit(state) for state in states), looser)

    def test_merge_read_alone_with_rows_behind(self):
        # the seed cases: a merge read alone, a plain row entering and another row at the pins
        state = BankState(queue=((True, False),), entering=(0, False, False), rotating=(1, False),
                          pin=(0, True), stream=(1, False))
        self.assertEqual(BankQueueSearch.schedule(state), ("read_head", 0))
        self.assertFalse(BankQueueSearch(merge_credit=False).admit(state))
        self.assertTrue(BankQueueSearch().admit(state))
        merging = dataclasses.replace(state, entering=(0, True, False))
        self.assertFalse(BankQueueSearch().admit(merging))


if __name__ == "__main__":
    unittest.main()
