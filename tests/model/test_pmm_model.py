"""Reference model checks"""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import pmm_model as pm  # noqa: E402


def linked(pmm, page, macrotile=5, increment=1, seal=True, engine=0):
    op = pm.OP_LINK_SEAL if seal else pm.OP_LINK
    pmm.link(engine, pm.link_word(op, page, macrotile, 1, increment))


class PageFields(unittest.TestCase):

    def test_pages_of_one_word(self):
        # Pages 0x040 and 0x048 share bank 0 and word 2
        self.assertEqual([pm.bank_of(0x040), pm.word_of(0x040), pm.record_of(0x040)], [0, 2, 0])
        self.assertEqual([pm.bank_of(0x048), pm.word_of(0x048), pm.record_of(0x048)], [0, 2, 1])
        self.assertEqual(pm.word_of(0x060), 3)
        self.assertEqual(pm.slot_of(4096), 1)

    def test_link_word_round_trip(self):
        word = pm.link_word(pm.OP_LINK_SEAL, 0x1ABC, 63, 1, 3)
        self.assertEqual(word >> 24, 0)
        self.assertEqual(pm.decode_link(word),
                         {"op": 1, "page": 0x1ABC, "macrotile": 63, "first": 1, "increment": 3})


class Pops(unittest.TestCase):

    def test_ascending_after_reset(self):
        pmm = pm.Pmm()
        self.assertEqual([pmm.pop(0), pmm.pop(1), pmm.pop(0)], [0, 1, 2])
        self.assertEqual(pmm.free_count(0), 4093)

    def test_empty_slot_sends_one_overflow_event(self):
        pmm = pm.Pmm()
        pmm.free[0] = [7]
        self.assertEqual(pmm.pop(0), 7)
        self.assertIsNone(pmm.pop(0))
        self.assertIsNone(pmm.pop(1))
        self.assertEqual(pmm.errors["empty"], 2)
        self.assertEqual(pmm.events, [("overflow", 0)])


class Links(unittest.TestCase):

    def setUp(self):
        self.pmm = pm.Pmm()
        self.page = self.pmm.pop(0)

    def test_link_counts_live_and_pending(self):
        linked(self.pmm, self.page, 5, 2, seal=False)
        linked(self.pmm, self.page, 5, 1)
        record = self.pmm.records[self.page]
        self.assertEqual((record.count, record.owner, record.sealed), (3, 5, True))
        self.assertEqual(self.pmm.trackers[0].live[5], 1)
        self.assertEqual(self.pmm.trackers[0].pending[5], 2)

    def test_checks_in_order(self):
        linked(self.pmm, self.page, 5, 1)
        linked(self.pmm, self.page, 6, 1)
        self.assertEqual(self.pmm.errors["sealed"], 1)
        self.assertEqual(self.pmm.errors["owner"], 0)
        self.assertEqual(self.pmm.records[self.page].count, 1)

    def test_owner_and_overflow(self):
        linked(self.pmm, self.page, 5, 3, seal=False)
        linked(self.pmm, self.page, 6, 1, seal=False)
        linked(self.pmm, 4096, 5, 1)
        self.assertEqual(self.pmm.errors["owner"], 2)
        self.pmm.records[self.page].count = 510
        linked(self.pmm, self.page, 5, 2, seal=False)
        self.assertEqual(self.pmm.errors["overflow"], 1)
        self.assertEqual(self.pmm.records[self.page].count, 510)

    def test_seal_at_zero_frees_at_once(self):
        linked(self.pmm, self.page, 5, 0)
        self.assertFalse(self.pmm.records[self.page].owned)
        self.assertEqual(self.pmm.free_count(0), 4096)
        self.assertEqual(self.pmm.trackers[0].live[5], 0)


class Retires(unittest.TestCase):

    def setUp(self):
        self.pmm = pm.Pmm()
        self.page = self.pmm.pop(0)
        linked(self.pmm, self.page, 9, 2)

    def test_last_retire_frees(self):
        self.pmm.retire(pm.retire_word(self.page, 1, 1, 9))
        self.assertEqual(self.pmm.free_count(0), 4095)
        self.pmm.retire(pm.retire_word(self.page, 1, 2, 9))
        self.assertEqual(self.pmm.free_count(0), 4096)
        self.assertEqual(self.pmm.trackers[0].live[9], 0)
        self.assertEqual(self.pmm.trackers[0].pending[9], 0)
        self.assertEqual(self.pmm.errors["tiles"], 1)

    def test_errors_leave_the_record(self):
        self.pmm.retire(pm.retire_word(self.page, 1, 0, 9, reserved=2))
        self.pmm.retire(pm.retire_word(self.page, 1, 0, 8))
        self.pmm.retire(pm.retire_word(self.page, 3, 0, 9))
        self.pmm.retire(pm.retire_word(self.page + 1, 1, 0, 9))
        self.assertEqual(self.pmm.errors["format"], 1)
        self.assertEqual(self.pmm.errors["owner"], 1)
        self.assertEqual(self.pmm.errors["underflow"], 2)
        self.assertEqual(self.pmm.records[self.page].count, 2)


class Ranking(unittest.TestCase):

    def test_top_four_lower_number_first(self):
        pmm = pm.Pmm(low_water=4096)
        tracker = pmm.trackers[0]
        tracker.live[:8] = [3, 7, 7, 0, 5, 7, 2, 9]
        for m in range(8):
            tracker.marked[m] = [True, True]
        tracker.marked[7] = [True, False]
        self.assertEqual(pmm.partial_render(), [1, 2, 5, 4])
        self.assertEqual(pmm.events[-1], ("partial", 0, (1, 2, 5, 4)))
        self.assertIsNone(pmm.partial_render())

    def test_dispatch_order(self):
        pmm = pm.Pmm(low_water=4096)
        pmm.trackers[0].live[3] = 1
        pmm.trackers[0].marked[3] = [True, True]
        pmm.partial_render()
        words = pmm.dispatch_macrotile()
        cores = [core for core, _ in words]
        fields = [pm.decode_dispatch(word) for _, word in words]
        self.assertEqual(cores[:9], [0, 1, 2, 3, 4, 5, 6, 7, 0])
        self.assertEqual([f["first"] for f in fields[:2]], [1, 0])
        self.assertEqual(fields[-1]["last"], 1)
        self.assertEqual(fields[8]["sequence"], 1)
        self.assertEqual(fields[0]["partial"], 1)
        self.assertFalse(pmm.partial_active[0])


class Scenes(unittest.TestCase):

    def test_scene_switch(self):
        pmm = pm.Pmm()
        pmm.link(0, pm.link_word(pm.OP_SCENE_DONE))
        self.assertEqual(pmm.pop(0), None)
        self.assertEqual(pmm.pop(1), 0)
        pmm.link(1, pm.link_word(pm.OP_LINK_SEAL, 0, 1, 1, 0))
        pmm.link(1, pm.link_word(pm.OP_SCENE_DONE))
        self.assertEqual(pmm.state, [pm.SAVING, pm.IDLE])
        pmm.step_scenes()
        self.assertEqual(pmm.state, [pm.RENDERING, pm.BINNING])
        self.assertEqual(pmm.scene, [0, 1])
        self.assertEqual(pmm.pop(0), 4096)

    def test_scene_done_marks_every_macrotile(self):
        pmm = pm.Pmm()
        pmm.link(1, pm.link_word(pm.OP_MACROTILE_DONE, macrotile=4))
        pmm.link(0, pm.link_word(pm.OP_SCENE_DONE))
        self.assertTrue(pmm.trackers[0].fully_binned(4))
        self.assertFalse(pmm.trackers[0].fully_binned(5))

    def test_random_scenes_keep_every_page(self):
        pmm = pm.run_scenes(scenes=2, seed=3, low_water=4000, pages_per_scene=600,
                            log=lambda line: None)
        pmm.check()
        self.assertEqual(pmm.free_count(pmm.bin_slot), 4096)
        self.assertEqual(sum(pmm.errors.values()), 0)
        self.assertGreater(pmm.partial_events, 2)


class CarriedPages(unittest.TestCase):

    def returned(self, pmm, engine, page, macrotile=1, first=0, op=pm.OP_LINK_SEAL, increment=0):
        return pmm.link(engine, pm.link_word(op, page, macrotile, first, increment))

    def test_page_taken_after_op_3_returns_to_its_slot(self):
        pmm = pm.Pmm()
        pmm.link(0, pm.link_word(pm.OP_SCENE_DONE))
        page = pmm.pop(0, carried=True)
        self.assertEqual(page, 0)
        pmm.link(1, pm.link_word(pm.OP_SCENE_DONE))
        pmm.step_scenes()
        self.assertEqual(pmm.state, [pm.RENDERING, pm.BINNING])
        pmm.check()

        # Return it in scene 1 with first set, which the block ignores
        self.assertTrue(self.returned(pmm, 0, page, first=1))
        self.assertEqual(sum(pmm.errors.values()), 0)
        self.assertEqual(pmm.trackers[1].pending[1], 0)
        self.assertEqual(pmm.carried, [[], []])

        # Render slot 0, then end scene 1
        while pmm.dispatch_macrotile():
            pass
        pmm.step_scenes()
        self.assertEqual(pmm.state[0], pm.IDLE)
        self.assertEqual(pmm.free_count(0), 4096)
        for engine in range(pm.ENGINES):
            pmm.link(engine, pm.link_word(pm.OP_SCENE_DONE))
        pmm.step_scenes()
        self.assertEqual(pmm.binning(), 0)
        self.assertEqual(pmm.scene, [2, 1])
        pmm.check()

    def test_four_pages_for_each_engine(self):
        pmm = pm.Pmm()
        for engine in range(pm.ENGINES):
            pmm.link(engine, pm.link_word(pm.OP_SCENE_DONE))
            pages = [pmm.pop(engine, carried=True) for _ in range(5)]
            self.assertIsNone(pages[-1])
        self.assertEqual(pmm.carried, [[0, 1, 2, 3], [4, 5, 6, 7]])
        self.assertEqual(pmm.free_count(0), 4088)
        pmm.check()

        # Return them in scene 1 to the first and last macrotiles
        pmm.step_scenes()
        for engine, pages in enumerate([list(p) for p in pmm.carried]):
            for page in pages:
                self.assertTrue(self.returned(pmm, engine, page, 63 * (page % 2)))
        self.assertEqual(sum(pmm.errors.values()), 0)
        self.assertEqual(pmm.carried, [[], []])
        self.assertEqual(pmm.free_count(0), 4096)
        self.assertEqual(pmm.free_count(1), 4096)
        pmm.check()

    def test_only_a_carried_page_skips_the_slot_check(self):
        pmm = pm.Pmm(macrotiles=48)
        pmm.link(0, pm.link_word(pm.OP_SCENE_DONE))
        page = pmm.pop(0, carried=True)
        lost = pmm.pop(0, carried=True)
        pmm.link(1, pm.link_word(pm.OP_SCENE_DONE))
        pmm.step_scenes()

        # Count owner on every other link of a slot 0 page
        self.returned(pmm, 1, page)
        self.returned(pmm, 0, 5)
        self.returned(pmm, 0, page, increment=1)
        self.returned(pmm, 0, page, op=pm.OP_LINK)
        self.assertEqual(pmm.errors["owner"], 4)
        self.assertEqual(pmm.carried[0], [page, lost])

        # Accept the return once
        self.returned(pmm, 0, page)
        self.assertEqual(pmm.errors["owner"], 4)
        self.assertEqual(pmm.free_count(0), 4095)
        self.returned(pmm, 0, page)
        self.assertEqual(pmm.errors["owner"], 5)
        self.assertEqual(pmm.errors["full"], 0)
        self.assertEqual(pmm.free_count(0), 4095)
        pmm.check()

        # Keep a page returned beyond MACROTILES on the list until a good return
        self.returned(pmm, 0, lost, macrotile=48)
        self.assertEqual(pmm.errors["owner"], 6)
        self.assertEqual(pmm.carried[0], [lost])
        self.assertEqual(pmm.free_count(0), 4095)
        self.returned(pmm, 0, lost, macrotile=47)
        self.assertEqual(pmm.errors["owner"], 6)
        self.assertEqual(pmm.carried[0], [])
        self.assertEqual(pmm.free_count(0), 4096)


class Registers(unittest.TestCase):

    def test_read_and_clear(self):
        pmm = pm.Pmm(macrotiles=48)
        self.assertEqual(pmm.read(0x000), (False, 0x504D0130))
        self.assertEqual(pmm.read(0x002), (True, 0))
        self.assertEqual(pmm.read(0x100 + 4 * 48), (True, 0))
        pmm.count_error("owner")
        self.assertEqual(pmm.read(0x014), (False, 1 << 8))
        self.assertTrue(pmm.write(0x00C, 1))
        self.assertFalse(pmm.write(0x014, 0))
        self.assertEqual(pmm.read(0x014), (False, 0))


class RecordPath(unittest.TestCase):

    def test_three_updates_within_the_push_budget(self):
        sim = pm.RecordPathSim(offered=3.0, references=3, seed=2)
        result = sim.run(cycles=4000, warmup=500)
        print("\n  accepted %.2f updates per cycle, worst retire-to-push %d"
              % (result["accepted"], result["worst latency"]))
        self.assertGreaterEqual(result["accepted"], 2.9)
        self.assertLessEqual(result["worst latency"], 5)
        self.assertLessEqual(result["depth"]["write-back buffer"], 4)


if __name__ == "__main__":
    unittest.main(verbosity=2)
