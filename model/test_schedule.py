# =============================================================================
# test_schedule.py    Checks of the bank schedule model
# =============================================================================

import dataclasses
import os
import unittest
from unittest import mock

import schedule
import schedule_trace

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIGURES_PATH = os.environ.get("SCHEDULE_FIGURES",
                              os.path.join(REPOSITORY, "build", "rs_encoder", "sim", "schedule", "figures.txt"))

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
    """Release 2.0 against the figures of an RTL run (make schedule-figures).

    Each figure is measured on the model with the traffic and first context
    of the RTL's phase, by the same function."""
    pipeline = schedule.RELEASE_2_0
    figures = None

    def rtl_figure(self, name, code, columns):
        if Release20Test.figures is None:
            try:
                Release20Test.figures = schedule_trace.read_figures(FIGURES_PATH)
            except schedule_trace.TraceError as error:
                self.fail(str(error))
        for figure in Release20Test.figures:
            if (figure.name, figure.code, figure.columns) == (name, code, columns):
                return figure
        self.fail("%s has no figure %s of %s over %d columns" % (FIGURES_PATH, name, code, columns))

    def assert_model_gives(self, figure):
        self.assertEqual(figure.of_model(self.pipeline), figure.value,
                         "%s of %s over %d columns from context %d: the model differs from the RTL"
                         % (figure.name, figure.code, figure.columns, figure.first_context))

    # timing effects of the pipeline, each seen in the RTL and the model
    def test_first_pair_waits_for_the_ingress_lag(self):
        figure = self.rtl_figure("first_pair", "32+8", 1)
        self.assert_model_gives(figure)
        self.assertEqual(figure.value, 1 + self.pipeline.ingress_lag)

    def test_pairs_are_taken_two_cycles_apart(self):
        figure = self.rtl_figure("pair_spacing", "32+8", 64)
        self.assert_model_gives(figure)
        self.assertEqual(figure.value, schedule.PAIR_SPACING)

    def test_freed_context_is_reused_after_the_free_delay(self):
        figure = self.rtl_figure("context_reuse", "1+16", 12)
        self.assert_model_gives(figure)
        self.assertEqual(figure.value, 1 + self.pipeline.free_delay)

    def test_egress_credit_is_held_until_the_sink_takes_the_word(self):
        figure = self.rtl_figure("egress_spacing", "1+16", 1)
        self.assert_model_gives(figure)
        self.assertEqual(figure.value, 4 + self.pipeline.egress_lead)

    def test_cycle_counts_match_the_rtl(self):
        for name, code, columns in schedule_trace.SCHEDULE_FIGURES:
            if name == "span":
                with self.subTest(code=code, columns=columns):
                    self.assert_model_gives(self.rtl_figure(name, code, columns))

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
