# =============================================================================
# test_schedule.py    Checks of the bank schedule model
# =============================================================================

import dataclasses
import unittest
from unittest import mock

import schedule

cycles_per_beat = schedule.cycles_per_beat


def source_gaps(cycle):
    return cycle % 3 == 0


def sink_gaps(cycle):
    return cycle % 5 < 3


class ScheduleTest(unittest.TestCase):
    pipeline = schedule.RELEASE_1_1

    def test_every_code_keeps_the_hazard_rules(self):
        for k, m in schedule.valid_codes():
            with self.subTest(k=k, m=m):
                schedule.simulate(k, m, 6, pipeline=self.pipeline)

    def test_stalls_on_both_sides(self):
        for k, m in schedule.valid_codes():
            with self.subTest(k=k, m=m):
                schedule.simulate(k, m, 4, pipeline=self.pipeline,
                                  source_gaps=source_gaps, sink_gaps=sink_gaps)

    # interface specification, section 2.3: 256 columns of 32+8, from the
    # first accepted beat to the last
    def test_sustained_32_8_meets_the_target(self):
        result = schedule.simulate(32, 8, 256, pipeline=self.pipeline)
        beats = [event[0] for event in result["events"] if event[1] == "beat"]
        self.assertLessEqual((beats[-1] - beats[0] + 1) / len(beats), 1.35)

    # timing effects of the pipeline, each seen in the schedule
    def test_first_pair_waits_for_the_ingress_lag(self):
        result = schedule.simulate(32, 8, 1, pipeline=self.pipeline)
        first_pair = result["pair_takes"][0][0]
        self.assertEqual(first_pair - result["first_beat"], 1 + self.pipeline.ingress_lag)

    def test_freed_context_is_reused_after_the_free_delay(self):
        with mock.patch.object(schedule, "CONTEXTS", 1):
            result = schedule.simulate(8, 8, 2, pipeline=self.pipeline)
        second_start = [cycle for cycle, start in result["pair_takes"] if start][1]
        self.assertEqual(second_start - result["column_done"][0], 1 + self.pipeline.free_delay)

    def test_egress_credit_is_held_until_the_sink_takes_the_word(self):
        result = schedule.simulate(1, 16, 1, pipeline=self.pipeline)
        reads = result["egress_decisions"]
        spacing = min(later - earlier for earlier, later in zip(reads, reads[2:]))
        self.assertEqual(spacing, 4 + self.pipeline.egress_lead)

    # the checks themselves must catch a broken schedule
    def test_bank_map_without_parity_bit_is_caught(self):
        def single_bank_pair(context, m, word):
            return 0, context * 8 + (word & 7)
        with mock.patch.object(schedule, "word_place", single_bank_pair):
            with self.assertRaises(schedule.HazardError):
                schedule.simulate(32, 8, 2, pipeline=self.pipeline)

    def test_early_release_is_caught(self):
        early = dataclasses.replace(self.pipeline, release_stage=1)
        with self.assertRaisesRegex(schedule.HazardError, "before its write"):
            schedule.simulate(5, 4, 4, pipeline=early)

    def test_stale_pair_mask_is_caught(self):
        stale = dataclasses.replace(self.pipeline, stale_pair_mask=True)
        with self.assertRaisesRegex(schedule.HazardError, "used twice"):
            schedule.simulate(32, 8, 2, pipeline=stale)


class Release20Test(ScheduleTest):
    pipeline = schedule.RELEASE_2_0

    # each register of the look-ahead must be caught when it is wrong
    def test_pair_register_left_standing_is_caught(self):
        stale = dataclasses.replace(self.pipeline, pair_clear=False)
        with self.assertRaisesRegex(schedule.HazardError, "taken twice"):
            schedule.simulate(32, 8, 1, pipeline=stale)

    def test_egress_landing_checked_at_the_choice_edge_is_caught(self):
        early = dataclasses.replace(self.pipeline, egress_landing_at_read=False)
        with self.assertRaisesRegex(schedule.HazardError, "egress"):
            schedule.simulate(32, 8, 8, pipeline=early)

    def test_egress_bank_not_reserved_is_caught(self):
        loose = dataclasses.replace(self.pipeline, egress_bank_reserved=False)
        with self.assertRaisesRegex(schedule.HazardError, "egress"):
            schedule.simulate(32, 8, 8, pipeline=loose)

    def test_egress_credit_without_the_choice_register_is_caught(self):
        short = dataclasses.replace(self.pipeline, egress_credit_lead=False)
        with self.assertRaisesRegex(schedule.HazardError, "egress buffer overflow"):
            schedule.simulate(1, 16, 2, pipeline=short, sink_gaps=lambda cycle: cycle % 20 < 15)


if __name__ == "__main__":
    unittest.main()
