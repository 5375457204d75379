import unittest
from pathlib import Path
from unittest import mock

import numpy as np

import dsd_model


def rotating(peak):
    metrics = np.zeros((256, 4), dtype=np.int64)
    metrics[np.arange(256), np.arange(256) % 4] = peak
    return metrics


def rotating_extrinsic():
    # rotating(10) with flat backward metrics: L = (2*10 - 10, 10 - 2*10) after symbol 0
    expected = np.tile([10, -10], (256, 1))
    expected[0] = (0, 0)
    return expected


def wrap_frame(flat):
    metrics = np.full((256, 4), flat, dtype=np.int64)
    metrics[13] = (0, 10, 0, 0)
    metrics[14] = (0, 0, 0, 20)
    priors = np.zeros((256, 2), dtype=np.int64)
    priors[13] = (8, -8)
    return metrics, priors


class HandWorked(unittest.TestCase):

    def assert_equal_array(self, actual, expected):
        np.testing.assert_array_equal(np.asarray(actual), np.asarray(expected))

    def test_sat6(self):
        self.assert_equal_array(dsd_model.sat6(np.array([-40, -33, -32, -31, 0, 30, 31, 32, 40])),
                                [-32, -32, -32, -31, 0, 30, 31, 31, 31])

    def test_prior_subtraction(self):
        self.assert_equal_array(dsd_model.prior([31, -32, 5, 0], [-32, 31, 2, -7]), [63, -63, 3, 7])

    def test_forward_tie(self):
        gamma = dsd_model.branch_metrics([0, 0, 0, 0], 0, 0)
        value, choice, tie = dsd_model.forward_step([0, 8, 2, 8], gamma)
        self.assert_equal_array(value, [8, 8, 8, 8])
        self.assert_equal_array(choice, [1, 1, 1, 1])
        self.assert_equal_array(tie, [True] * 4)

        gamma = dsd_model.branch_metrics([7, 3, 3, 9], 0, 0)
        value, choice, tie = dsd_model.forward_step([0, 0, 0, 0], gamma)
        self.assert_equal_array(value, [7, 3, 3, 9])
        self.assert_equal_array(choice, [0, 0, 0, 0])

    def test_backward_tie(self):
        # P = (0, 3, 0, -3); s = 0 and s = 2 see 10 twice, s = 1 and s = 3 see 13 once
        gamma = dsd_model.branch_metrics([10, 4, 10, 4], 3, -3)
        value, choice, tie = dsd_model.backward_step([0, 0, 0, 0], gamma)
        self.assert_equal_array(value, [10, 13, 10, 13])
        self.assert_equal_array(choice, [0, 2, 0, 0])
        self.assert_equal_array(tie, [True, False, True, False])

    def test_forward_step_across_wrap(self):
        # 500 + 20 = 520 wraps to -504 and still beats 20
        gamma = dsd_model.branch_metrics([20, 0, 0, 0], 0, 0)
        value, choice, tie = dsd_model.forward_step([500, 0, 0, 0], gamma)
        self.assert_equal_array(value, [-504, 500, 500, 500])
        self.assert_equal_array(choice, [0, 0, 0, 0])

    def test_alpha_wraps_with_llr_unchanged(self):
        # flat 118 brings alpha_13 to 13 * 118 = 1534, which is 510 in 10 bits.
        # symbol 13: P = (0, 8, 0, -8), so alpha_14 = alpha_13 + M_13 + 8 = 1542 + (0, 10, 0, 0).
        # symbol 14: t(s, s') = (0, 10, 0, 0)[s] + (0, 0, 0, 20)[s'], max by step d is
        # 20, 20, 30, 20, so L = (30 - 20, 30 - 20). every other symbol sees flat metrics
        # on one side, and symbol 13 gives L = La.
        expected = np.zeros((256, 2), dtype=np.int64)
        expected[14] = (10, 10)

        metrics, priors = wrap_frame(118)
        result = dsd_model.run_pass(metrics, priors, store=False)
        self.assert_equal_array(result.alpha[13], [510, 510, 510, 510])
        self.assert_equal_array(result.alpha[14], [-506, -496, -506, -506])
        self.assert_equal_array(result.extrinsic, expected)

        metrics, priors = wrap_frame(0)
        result = dsd_model.run_pass(metrics, priors, store=False)
        self.assert_equal_array(result.alpha[14], [8, 18, 8, 8])
        self.assert_equal_array(result.extrinsic, expected)

    def test_extrinsic_saturates_at_both_ends(self):
        # best path steps one quadrant per symbol (d = 1): L = (400 - 200, 200 - 400)
        result = dsd_model.run_pass(rotating(200))
        expected_llr = np.tile([200, -200], (256, 1))
        expected_llr[0] = (0, 0)
        expected = np.tile([31, -32], (256, 1))
        expected[0] = (0, 0)
        self.assert_equal_array(result.llr, expected_llr)
        self.assert_equal_array(result.extrinsic, expected)

    def test_window_15_from_zero_and_window_14_from_boundary(self):
        # symbol 239: alpha_n = (0, 0, 10, 0), M + start = (0, 20, -5, 23).
        # max by step d is 23, 33, 23, 30, so L = (33 - 30, 30 - 33).
        # the entry of window 15 must not reach symbol 255.
        boundary = np.zeros((16, 3), dtype=np.int64)
        boundary[14] = (20, -5, 13)
        boundary[15] = (30, -10, 5)
        result = dsd_model.run_pass(rotating(10), None, boundary, store=False)
        expected = rotating_extrinsic()
        expected[239] = (3, -3)
        self.assert_equal_array(result.extrinsic, expected)

    def test_first_pass(self):
        posterior = np.full((256, 2), 31, dtype=np.int64)
        result = dsd_model.run_group(rotating(10), (posterior, posterior))
        self.assert_equal_array(result.priors[0], np.zeros((256, 2)))
        self.assert_equal_array(result.passes[0].extrinsic, rotating_extrinsic())
        self.assert_equal_array(result.passes[0].boundary, np.zeros((16, 3)))

    def closed_loop(self):
        # after pass 0 the decoder moves position 128 from (10, -10) to (6, 6), so La = (-4, 16)
        # there. after pass 1 it returns the extrinsics unchanged, so pass 2 has zero priors.
        def decoder(index, extrinsic):
            posterior = extrinsic.copy()
            if index == 0:
                posterior[128] = (6, 6)
            return posterior

        return dsd_model.run_group(rotating(10), decoder)

    def test_second_pass(self):
        # symbol 128: P = (0, -4, 12, 16), M = (10, 0, 0, 0), alpha_n = (0, 0, 0, 10).
        # max by step d is 10, 16, 22, 26, so L = (22 - 26, 26 - 16) and Le = (-4 + 4, 10 - 16).
        # alpha_129 = (26, 22, 26, 16), with M = (0, 10, 0, 0) max by d is 6, 10, 0, 10, so L = 0.
        # beta_128 = (16, 26, 22, 16) + const is stored for window 7 as (10, 6, 0).
        result = self.closed_loop()
        expected_priors = np.zeros((256, 2), dtype=np.int64)
        expected_priors[128] = (-4, 16)
        expected = rotating_extrinsic()
        expected[128] = (0, -6)
        expected[129] = (0, 0)
        expected_boundary = np.zeros((16, 3), dtype=np.int64)
        expected_boundary[7] = (10, 6, 0)
        self.assert_equal_array(result.priors[1], expected_priors)
        self.assert_equal_array(result.passes[1].extrinsic, expected)
        self.assert_equal_array(result.passes[1].boundary, expected_boundary)

    def test_third_pass(self):
        # symbol 127: alpha_n = (0, 0, 10, 0), M + start = (0, 10, 6, 10).
        # max by step d is 16, 20, 10, 20, so L = (20 - 20, 20 - 20).
        result = self.closed_loop()
        expected = rotating_extrinsic()
        expected[127] = (0, 0)
        self.assert_equal_array(result.priors[2], np.zeros((256, 2)))
        self.assert_equal_array(result.passes[2].extrinsic, expected)
        self.assertIsNone(result.passes[2].boundary)

    def test_group_of_frames(self):
        metrics = np.stack([rotating(10), rotating(200), wrap_frame(118)[0]])
        priors = np.stack([np.zeros((256, 2)), np.zeros((256, 2)), wrap_frame(118)[1]]).astype(np.int64)
        result = dsd_model.run_pass(metrics, priors)
        self.assertEqual(result.extrinsic.shape, (3, 256, 2))
        self.assert_equal_array(result.extrinsic[0], rotating_extrinsic())
        self.assert_equal_array(result.extrinsic[1, 1:], np.tile([31, -32], (255, 1)))
        self.assert_equal_array(result.extrinsic[2, 14], [10, 10])


class BoundChecks(unittest.TestCase):

    def test_inputs_out_of_range(self):
        with self.assertRaises(dsd_model.BoundError):
            dsd_model.prior([32], [0])
        with self.assertRaises(dsd_model.BoundError):
            dsd_model.run_pass(np.full((256, 4), 256))
        with self.assertRaises(dsd_model.BoundError):
            dsd_model.run_pass(rotating(10), np.full((256, 2), 64))

    def test_boundary_beyond_8_bits(self):
        with self.assertRaises(dsd_model.BoundError):
            dsd_model.boundary_of(np.array([0, 200, 0, 0]))

    def test_forward_span(self):
        # a prior of 200 breaks the 7-bit premise, so the forward candidates span beyond 507
        metrics = rotating(255)[None]
        priors = np.tile([200, 0], (1, 256, 1))
        with self.assertRaisesRegex(dsd_model.BoundError, "forward"):
            dsd_model.forward(metrics, priors)


class VectorFiles(unittest.TestCase):
    """Replays some groups of the committed vectors, read as the testbench reads them."""

    CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

    def read(self, name):
        lines = (self.CASES / name).read_text().splitlines()
        self.assertTrue(lines[0].startswith("// generated by python3 model/gen_vectors.py"))
        return [int(line, 16) for line in lines[1:]]

    def beats(self, words, engines):
        fields = np.array([[(word >> (6 * field)) & 0x3F for field in range(2 * engines)] for word in words])
        fields = np.where(fields >= 32, fields - 64, fields)
        return fields.reshape(len(words), engines, 2).transpose(1, 0, 2)

    def test_replay(self):
        header = (self.CASES / "vectors.svh").read_text()
        groups = int(header.split("VEC_GROUPS = ")[1].split(";")[0])
        engines = int(header.split("VEC_ENGINES = ")[1].split(";")[0])
        metric_words = self.read("metrics.hex")
        posterior_words = self.read("posteriors.hex")
        extrinsic_words = self.read("extrinsics.hex")
        self.assertEqual(len(metric_words), groups * engines * 64)
        self.assertEqual(len(posterior_words), groups * 2 * 256)
        self.assertEqual(len(extrinsic_words), groups * 3 * 256)

        for group in (0, groups // 2, groups - 1):
            metrics = np.zeros((engines, 256, 4), dtype=np.int64)
            for engine in range(engines):
                for word in range(64):
                    value = metric_words[(group * engines + engine) * 64 + word]
                    for j in range(4):
                        for q in range(4):
                            metrics[engine, 4 * word + j, q] = (value >> (32 * j + 8 * q)) & 0xFF
            posteriors = [self.beats(posterior_words[(group * 2 + f) * 256:(group * 2 + f + 1) * 256], engines) for f in range(2)]
            result = dsd_model.run_group(metrics, posteriors)
            for index in range(3):
                expected = self.beats(extrinsic_words[(group * 3 + index) * 256:(group * 3 + index + 1) * 256], engines)
                np.testing.assert_array_equal(result.passes[index].extrinsic, expected)


class DeliberateBugs(unittest.TestCase):

    def assert_caught(self, name, replacement):
        # bound checks are off, so only the hand-worked numbers can catch the bug
        with mock.patch.object(dsd_model, "CHECK_BOUNDS", False), mock.patch.object(dsd_model, name, replacement):
            result = unittest.TestResult()
            unittest.defaultTestLoader.loadTestsFromTestCase(HandWorked).run(result)
        self.assertEqual(result.errors, [])
        self.assertNotEqual(result.failures, [], f"a bug in {name} passed every hand-worked check")

    def test_sat6_off_by_one(self):
        self.assert_caught("sat6", lambda value: np.clip(value, -32, 32))

    def test_comparison_without_wrap(self):
        self.assert_caught("ge10", lambda a, b: dsd_model.wrap10(a) >= dsd_model.wrap10(b))

    def test_window_15_from_boundary(self):
        original = dsd_model.start_vector

        def everywhere(boundary, window):
            if boundary is None:
                return original(boundary, window)
            stored = boundary[..., window, :]
            return np.concatenate([np.zeros_like(stored[..., :1]), stored], axis=-1)

        self.assert_caught("start_vector", everywhere)

    def test_priors_not_subtracted(self):
        self.assert_caught("prior", lambda posterior, previous: np.asarray(posterior, dtype=np.int64))

    def test_tie_to_higher_state(self):
        original = dsd_model.select

        def higher(candidates):
            value, index, tie = original(candidates[..., ::-1])
            return value, 3 - index, tie

        self.assert_caught("select", higher)

    def test_boundary_not_normalized(self):
        self.assert_caught("boundary_of", lambda beta: dsd_model.wrap(np.asarray(beta)[..., 1:], 8))

    def test_no_state_0_subtraction(self):
        self.assert_caught("normalize", lambda metric: dsd_model.wrap10(metric))


if __name__ == "__main__":
    unittest.main()
