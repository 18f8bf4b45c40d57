import os
import sys
import unittest

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'model'))

import kuduro_mcd as km  # noqa: E402

# one horizontal crack through the centre of a 160 x 110 frame of 30,000 counts, columns 40 to 119 of row 55,
# one pixel wide, at the reset thresholds
ROW = 55
FIRST = 40
LAST = 119


def crack_frame(depth, fade=0):
    """Depth falls linearly to the ends over fade pixels (0: an abrupt end)."""
    image = np.full((110, 160), 30000, dtype=np.int64)
    for x in range(FIRST, LAST + 1):
        scale = 1.0
        if fade:
            scale = min(1.0, (x - FIRST + 1) / fade, (LAST - x + 1) / fade)
        image[ROW, x] -= int(round(depth * scale))
    return image


def live_segments(image):
    feat = km.features(image, km.Settings(), 2)
    result = km.link(feat, 0)
    segments = [result.segments[label] for label in result.allocated if not result.segments[label].merged]
    return feat, sorted((segment.length, segment.strong) for segment in segments)


class CrackEnds(unittest.TestCase):
    def test_responses_beside_an_abrupt_end(self):
        feat, _ = live_segments(crack_frame(4500))
        crack = int(feat.response[ROW, 80])
        self.assertEqual(crack, 5484)
        self.assertEqual(int(feat.bins[ROW, 80]), 4)
        beside = {(x, y): int(feat.response[y, x]) for x, y in ((39, 53), (40, 53), (39, 57), (40, 57),
                                                                  (119, 53), (120, 53), (119, 57), (120, 57))}
        self.assertEqual(min(beside.values()), 1164)
        self.assertEqual(max(beside.values()), 1515)
        self.assertGreater(min(beside.values()) / crack, 0.21)
        self.assertLess(max(beside.values()) / crack, 0.28)
        self.assertEqual({int(feat.bins[y, x]) for x, y in beside}, {2, 6})

    def test_abrupt_crack_sheds_short_segments(self):
        _, segments = live_segments(crack_frame(4500))
        self.assertEqual(segments, [(2, True), (2, True), (90, True)])
        _, segments = live_segments(crack_frame(2000))
        self.assertEqual(len(segments), 1)

    def test_faded_crack_is_one_segment(self):
        for depth in (2000, 3000, 4500):
            for fade in (10, 20):
                _, segments = live_segments(crack_frame(depth, fade))
                self.assertEqual(len(segments), 1, (depth, fade))

    def test_short_fade_sheds_one_pixel_segments(self):
        _, segments = live_segments(crack_frame(4500, 5))
        self.assertEqual(len(segments), 5)
        self.assertEqual(sum(1 for length, strong in segments if length == 1 and not strong), 4)


if __name__ == '__main__':
    unittest.main()
