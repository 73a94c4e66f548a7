import pathlib
import unittest

import gen_cases
import vtx_model as model
from vtx_model import Config, Peak, Track

# Expected values below are worked out by hand from the specification and its tap table.


def density_of(heights):
    bins = [0] * model.BINS
    for position, value in heights.items():
        bins[position] = value
    return bins


def result_of(bins, config):
    entries, _ = model.peak_list(model.find_peaks(bins, config))
    return model.vertex_result(model.merge(entries, config), config)


class KernelTest(unittest.TestCase):

    def test_increment_rounds_half_up(self):
        # Class 0 offset 1 taps 0 17 141 250 96 8 0 times 8 over 16: 0 8.5 70.5 125 48 4 0
        track = Track(z0=1, weight=8, resolution=0)
        self.assertEqual(model.bin_and_offset(1), (512, 1))
        self.assertEqual(model.increments(track),
                         [(509, 0), (510, 9), (511, 71), (512, 125), (513, 48), (514, 4), (515, 0)])

    def test_class_3_taps(self):
        # Class 3 offset 0 taps 34 76 117 122 88 43 15 times 8 over 16: 17 38 58.5 61 44 21.5 7.5
        track = Track(z0=0, weight=8, resolution=3)
        self.assertEqual(model.bin_and_offset(0), (512, 0))
        self.assertEqual(model.increments(track),
                         [(509, 17), (510, 38), (511, 59), (512, 61), (513, 44), (514, 22), (515, 8)])

    def test_largest_increment(self):
        # 250 * 63 / 16 = 984.375
        self.assertEqual(dict(model.increments(Track(z0=1, weight=63, resolution=0)))[512], 984)

    def test_lowest_z0_drops_taps_below_bin_0(self):
        # Class 0 offset 0 taps 1 33 188 228 59 3 0 on bins -3 to 3
        track = Track(z0=-2048, weight=16, resolution=0)
        self.assertEqual(model.increments(track), [(0, 228), (1, 59), (2, 3), (3, 0)])
        bins, saturated = model.density([track])
        self.assertEqual(bins[:4], [228, 59, 3, 0])
        self.assertEqual(sum(bins), 290)
        self.assertFalse(saturated)

    def test_highest_z0_drops_taps_above_bin_1023(self):
        # Class 0 offset 3 taps 0 3 59 228 188 33 1 on bins 1020 to 1026
        track = Track(z0=2047, weight=16, resolution=0)
        self.assertEqual(model.increments(track), [(1020, 0), (1021, 3), (1022, 59), (1023, 228)])
        bins, _ = model.density([track])
        self.assertEqual(bins[1020:], [0, 3, 59, 228])
        self.assertEqual(sum(bins), 290)


class DensityTest(unittest.TestCase):

    def test_bin_clamps_at_65535(self):
        # 66 * 984 = 64944 fits, 67 * 984 = 65928 does not
        bins, saturated = model.density([Track(z0=1, weight=63, resolution=0)] * 66)
        self.assertEqual(bins[512], 64944)
        self.assertFalse(saturated)
        bins, saturated = model.density([Track(z0=1, weight=63, resolution=0)] * 67)
        self.assertEqual(bins[512], 65535)
        self.assertTrue(saturated)


class PeakTest(unittest.TestCase):

    def test_flat_top_of_two_equal_bins(self):
        bins = density_of({99: 200, 100: 500, 101: 500, 102: 200})
        self.assertEqual(model.find_peaks(bins, Config()),
                         [Peak(position=100, height=500, weight=1200, valley=0, width=2)])

    def test_flat_top_from_mirrored_tracks(self):
        # Bin 100 offset 1 and bin 101 offset 2 give 17 149 346 346 149 17 on bins 98 to 103
        tracks = [Track(z0=-1647, weight=16, resolution=0), Track(z0=-1642, weight=16, resolution=0)]
        bins, _ = model.density(tracks)
        self.assertEqual(bins[98:104], [17, 149, 346, 346, 149, 17])
        self.assertEqual(model.find_peaks(bins, Config()),
                         [Peak(position=100, height=346, weight=841, valley=0, width=2)])

    def test_run_clamped_at_65535(self):
        heights = {298: 200, 299: 1000, 304: 1000, 305: 200}
        heights.update({position: 65535 for position in range(300, 304)})
        self.assertEqual(model.find_peaks(density_of(heights), Config()),
                         [Peak(position=300, height=65535, weight=132070, valley=0, width=6)])

    def test_rejected_maximum_keeps_the_valley(self):
        # The maximum of 90 is not kept, so the valley of the peak at 14 is 70 and 2 * 70 does not exceed 160.
        config = Config(peak_threshold=100, merge_distance=8, split_width=12, vertex_threshold=0)
        bins = density_of({9: 50, 10: 200, 11: 70, 12: 90, 13: 85, 14: 160, 15: 60})
        self.assertEqual(model.find_peaks(bins, config),
                         [Peak(position=10, height=200, weight=320, valley=0, width=1),
                          Peak(position=14, height=160, weight=305, valley=70, width=1)])
        self.assertEqual(result_of(bins, config), (2, -2006, 320))

    def test_width_counts_the_hill_above_threshold(self):
        # The rise at bin 26 after the fall makes bin 25 a valley point, so the hills are 0-25 and 26-1023.
        config = Config(peak_threshold=100)
        bins = density_of({20: 120, 21: 250, 22: 400, 23: 180, 24: 150, 25: 90, 26: 140, 27: 60})
        self.assertEqual(model.find_peaks(bins, config),
                         [Peak(position=22, height=400, weight=830, valley=0, width=5),
                          Peak(position=26, height=140, weight=290, valley=90, width=1)])

    def test_width_saturates_at_255(self):
        bins = density_of({position: 500 for position in range(100, 400)})
        self.assertEqual(model.find_peaks(bins, Config()),
                         [Peak(position=100, height=500, weight=1000, valley=0, width=255)])

    def test_overflow_keeps_the_lowest_entries(self):
        bins = density_of({10 * index: 500 for index in range(1, 51)})
        peaks = model.find_peaks(bins, Config())
        self.assertEqual(len(peaks), 50)
        entries, overflow = model.peak_list(peaks, 40)
        self.assertTrue(overflow)
        self.assertEqual([entry.position for entry in entries], [10 * index for index in range(1, 41)])
        self.assertEqual(model.peak_list(peaks, 50), (peaks, False))


class MergeTest(unittest.TestCase):

    def test_join_takes_the_higher_peak_and_clamps_the_weight(self):
        # Distance 3 < 4 and 2 * 35000 > 40000; 150000 + 170000 passes 262143.
        pending = Peak(position=100, height=40000, weight=150000, valley=0, width=3)
        entry = Peak(position=103, height=60000, weight=170000, valley=35000, width=3)
        joined = model.merge_pass([pending, entry], Config())
        self.assertEqual(len(joined), 1)
        self.assertEqual((joined[0].position, joined[0].height, joined[0].weight, joined[0].valley),
                         (103, 60000, 262143, 0))
        self.assertTrue(joined[0].joined)

    def test_join_on_equal_heights_keeps_the_lower_position(self):
        pending = Peak(position=100, height=500, weight=900, valley=0, width=2)
        entry = Peak(position=102, height=500, weight=800, valley=300, width=2)
        joined = model.merge_pass([pending, entry], Config())
        self.assertEqual((joined[0].position, joined[0].weight), (100, 1700))

    def test_no_join_at_the_merge_distance(self):
        pending = Peak(position=100, height=500, weight=900, valley=0, width=2)
        entry = Peak(position=104, height=500, weight=800, valley=300, width=2)
        self.assertEqual(model.merge([pending, entry], Config()), [pending, entry])

    def test_wide_unjoined_peak_splits_in_two(self):
        # Width 14 > 12, weight 900 + 1000 + 999 = 2899, two vertices of 1449 at bin 206
        values = [400, 500, 600, 700, 800, 900, 1000, 999, 900, 800, 700, 600, 500, 400]
        bins = density_of({200 + index: value for index, value in enumerate(values)})
        self.assertEqual(result_of(bins, Config()), (2, -1222, 1449))

    def test_joined_peak_is_never_split(self):
        # P at 100: width 5, weight 2000. Q at 103: width 2, weight 700, valley 235. The joined span is 7 bins.
        config = Config(peak_threshold=200, merge_distance=4, split_width=6, vertex_threshold=1500)
        bins = density_of({97: 150, 98: 400, 99: 600, 100: 800, 101: 600, 102: 235, 103: 260, 104: 205, 105: 50})
        self.assertEqual(model.find_peaks(bins, config),
                         [Peak(position=100, height=800, weight=2000, valley=0, width=5),
                          Peak(position=103, height=260, weight=700, valley=235, width=2)])
        self.assertEqual(result_of(bins, config), (1, -1646, 2700))

    def test_pass_emits_a_joined_pair_and_starts_again(self):
        first = Peak(position=10, height=500, weight=1000, valley=0, width=1)
        second = Peak(position=12, height=500, weight=1000, valley=400, width=1)
        third = Peak(position=14, height=500, weight=1000, valley=400, width=1)
        config = Config(merge_distance=16)
        one_pass = model.merge([first, second, third], config, passes=1)
        self.assertEqual([(entry.position, entry.weight, entry.joined) for entry in one_pass],
                         [(10, 2000, True), (14, 1000, False)])
        two_passes = model.merge([first, second, third], config, passes=2)
        self.assertEqual([(entry.position, entry.weight) for entry in two_passes], [(10, 3000)])


class OutputTest(unittest.TestCase):

    def test_bin_centre_z0(self):
        self.assertEqual(model.bin_centre_z0(0), -2046)
        self.assertEqual(model.bin_centre_z0(512), 2)
        self.assertEqual(model.bin_centre_z0(1023), 2046)

    def test_no_vertex_gives_all_zeros(self):
        entries = [Peak(position=300, height=400, weight=1000, valley=0, width=3)]
        self.assertEqual(model.vertex_result(entries, Config()), (0, 0, 0))

    def test_count_saturates_at_63(self):
        entries = [Peak(position=10 * index, height=400, weight=2000 + index, valley=0, width=3) for index in range(70)]
        self.assertEqual(model.vertex_result(entries, Config()), (63, 4 * 690 + 2 - 2048, 2069))

    def test_equal_vertices_lead_at_the_lower_position(self):
        entries = [Peak(position=300, height=400, weight=1500, valley=0, width=3),
                   Peak(position=200, height=400, weight=1400, valley=0, width=3),
                   Peak(position=100, height=400, weight=1500, valley=0, width=3)]
        self.assertEqual(model.vertex_result(entries, Config()), (3, 4 * 100 + 2 - 2048, 1500))


class EmptyTest(unittest.TestCase):

    def test_no_peak_is_empty(self):
        # Class 0 offset 1 at weight 8 peaks at 125, under PEAK_THRESHOLD 300
        result = model.run_event([Track(z0=1, weight=8, resolution=0)], Config())
        self.assertEqual((result.count, result.z0, result.weight), (0, 0, 0))
        self.assertTrue(result.empty)

    def test_vertex_under_threshold_is_empty(self):
        # Weight 63 gives 555 984 378 on bins 511 to 513, a peak of weight 1917
        tracks = [Track(z0=1, weight=63, resolution=0)]
        result = model.run_event(tracks, Config(vertex_threshold=2000))
        self.assertEqual(result.count, 0)
        self.assertTrue(result.empty)
        result = model.run_event(tracks, Config(vertex_threshold=1916))
        self.assertEqual((result.count, result.z0, result.weight), (1, 2, 1917))
        self.assertFalse(result.empty)

    def test_empty_leaves_the_other_flags(self):
        # 67 tracks clamp bin 512, and no vertex passes the largest threshold
        tracks = [Track(z0=1, weight=63, resolution=0)] * 67
        result = model.run_event(tracks, Config(vertex_threshold=model.WEIGHT_LIMIT))
        self.assertTrue(result.saturated)
        self.assertTrue(result.empty)
        self.assertFalse(model.run_event(tracks, Config()).empty)


class CaseFileTest(unittest.TestCase):

    def test_event_word_fields(self):
        config = Config(peak_threshold=0x1234, merge_distance=0x56, split_width=0x78, vertex_threshold=0x2ABCD)
        event = gen_cases.Event([Track(z0=-2048, weight=63, resolution=0)], config, spacing=0x9ABC)
        result = model.Result(count=0x2A, z0=-2046, weight=0x3FEDC, overflow=True, saturated=False)
        self.assertEqual(f"{gen_cases.event_word(event, result):032x}", "001aa00bfedc9abc0002abcd78561234")

    def test_track_word_fields(self):
        self.assertEqual(gen_cases.track_word(Track(z0=-2048, weight=63, resolution=2), True), 0x1BF800)
        self.assertEqual(gen_cases.track_word(Track(z0=2047, weight=1, resolution=1), False), 0x417FF)

    def test_case_files_are_current(self):
        folder = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
        for name in gen_cases.CASES:
            for file_name, text in gen_cases.case_files(name, gen_cases.build_case(name)).items():
                with self.subTest(file=file_name):
                    self.assertEqual((folder / file_name).read_text(), text)


if __name__ == "__main__":
    unittest.main()
