# =============================================================================
# test_schedule.py    Checks of the bank schedule model
# =============================================================================

import dataclasses
import unittest
from unittest import mock

import schedule

cycles_per_beat = schedule.cycles_per_beat


class ScheduleTest(unittest.TestCase):

    def test_every_code_keeps_the_hazard_rules(self):
        for k, m in schedule.valid_codes():
            with self.subTest(k=k, m=m):
                schedule.simulate(k, m, 6)

    def test_sustained_32_8_throughput(self):
        result = schedule.simulate(32, 8, 64)
        self.assertLessEqual(cycles_per_beat(result), 1.25)

    def test_stalls_on_both_sides(self):
        for k, m in ((32, 8), (1, 16), (48, 16), (5, 4)):
            with self.subTest(k=k, m=m):
                schedule.simulate(k, m, 8,
                                  source_gaps=lambda cycle: cycle % 3 == 0,
                                  sink_gaps=lambda cycle: cycle % 5 < 3)

    # the checks themselves must catch a broken schedule
    def test_bank_map_without_parity_bit_is_caught(self):
        def single_bank_pair(context, m, word):
            return 0, context * 8 + (word & 7)
        with mock.patch.object(schedule, "word_place", single_bank_pair):
            with self.assertRaises(schedule.HazardError):
                schedule.simulate(32, 8, 2)

    def test_early_release_is_caught(self):
        early = dataclasses.replace(schedule.RELEASE_1_1, release_stage=1)
        with self.assertRaises(schedule.HazardError):
            schedule.simulate(32, 8, 2, pipeline=early)


class LookAheadTest(unittest.TestCase):
    pipeline = schedule.RELEASE_2_0

    def test_every_code_keeps_the_hazard_rules(self):
        for k, m in schedule.valid_codes():
            with self.subTest(k=k, m=m):
                result = schedule.simulate(k, m, 6, pipeline=self.pipeline)
                self.assertEqual(result["read_to_write"], [schedule.WRITE_LATENCY])

    def test_stalls_on_both_sides(self):
        for k, m in schedule.valid_codes():
            with self.subTest(k=k, m=m):
                schedule.simulate(k, m, 4, pipeline=self.pipeline,
                                  source_gaps=lambda cycle: cycle % 3 == 0,
                                  sink_gaps=lambda cycle: cycle % 5 < 3)

    def test_sustained_32_8_throughput(self):
        result = schedule.simulate(32, 8, 64, pipeline=self.pipeline)
        self.assertLessEqual(cycles_per_beat(result), 1.25)

    def test_read_to_write_within_limit(self):
        result = schedule.simulate(32, 8, 4, pipeline=self.pipeline)
        self.assertLessEqual(max(result["read_to_write"]), 7)
        self.assertEqual(result["decision_to_write"], 6)

    # each stale register of the look-ahead must be caught
    def test_landing_from_the_old_stage_is_caught(self):
        stale = dataclasses.replace(self.pipeline, landing_stage=4)
        with self.assertRaises(schedule.HazardError):
            schedule.simulate(32, 8, 2, pipeline=stale)

    def test_context_offering_its_taken_operation_is_caught(self):
        stale = dataclasses.replace(self.pipeline, skip_taken=False)
        with self.assertRaises(schedule.HazardError):
            schedule.simulate(32, 8, 2, pipeline=stale)

    def test_stale_pair_mask_is_caught(self):
        stale = dataclasses.replace(self.pipeline, stale_pair_mask=True)
        with self.assertRaises(schedule.HazardError):
            schedule.simulate(32, 8, 2, pipeline=stale)

    def test_early_release_is_caught(self):
        early = dataclasses.replace(self.pipeline, release_stage=1)
        with self.assertRaises(schedule.HazardError):
            schedule.simulate(5, 4, 4, pipeline=early)


if __name__ == "__main__":
    unittest.main()
