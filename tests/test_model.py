import os
import sys
import unittest

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'model'))
sys.path.insert(0, os.path.join(HERE, 'cases'))

import kuduro_mcd as km  # noqa: E402


def linker_features(rows):
    """Features from a picture: '.' none, a digit is a candidate's bin."""
    height, width = len(rows), len(rows[0])
    candidate = np.zeros((height, width), dtype=bool)
    bins = np.zeros((height, width), dtype=np.int64)
    for y, row in enumerate(rows):
        for x, char in enumerate(row):
            if char != '.':
                candidate[y, x] = True
                bins[y, x] = int(char)
    return km.Features(candidate, candidate.copy(), bins,
                       np.zeros_like(candidate), np.zeros_like(bins))


def flat_trace(frames, gap_cycles=0, lead=64, tail=None, value=30000):
    """Frames of (height, width) on one grid, gap_cycles after each."""
    words = [0] * lead
    for height, width in frames:
        for y in range(height):
            for x in range(width):
                word = (1 << 19) | value
                if x == 0 and y == 0:
                    word |= 1 << 18
                if x == width - 1:
                    word |= 1 << 17
                    if y == height - 1:
                        word |= 1 << 16
                words.append(word)
            if y < height - 1:
                words.extend([0] * km.BLANKING)
        words.extend([0] * (km.BLANKING + gap_cycles))
    width = frames[-1][1]
    words.extend([0] * (tail if tail is not None else km.mask_latency(width)))
    return km.Trace.from_words(words)


class Filters(unittest.TestCase):
    def test_intermediates_fit_21_bits(self):
        rng = np.random.default_rng(3)
        patterns = [np.indices((40, 40)).sum(axis=0) % 2 * 65535,
                    (np.indices((40, 40))[0] % 2) * 65535,
                    (np.indices((40, 40))[1] % 3 == 0) * 65535,
                    rng.integers(0, 65536, (40, 40))]
        for image in patterns:
            for scale in range(3):
                g, sg, d, sd, e, se = km.FILTERS[scale]
                for coefficients, shift in ((g, sg), (d, sd), (e, se)):
                    vertical = km._correlate(np.asarray(image, np.int64),
                                             coefficients, shift, 0)
                    self.assertLess(np.abs(vertical).max(), 1 << 20)
                for value in km.hessian(image, scale):
                    self.assertLess(np.abs(value).max(), 1 << 20)

    def test_flat_image_is_quiet(self):
        image = np.full((32, 32), 30000)
        feat = km.features(image, km.Settings())
        self.assertFalse(feat.candidate.any())
        self.assertFalse(feat.dark.any())

    def test_vertical_line_has_bin_0_and_horizontal_bin_4(self):
        image = np.full((40, 40), 30000)
        image[:, 20] -= 3000
        response, bins = km.response_map(image)
        self.assertEqual(bins[20, 20], 0)
        self.assertGreater(response[20, 20], response[20, 19])
        response, bins = km.response_map(image.T)
        self.assertEqual(bins[20, 20], 4)

    def test_dark_pixel_needs_every_neighbour(self):
        image = np.full((20, 20), 30000)
        image[10, 10] = 30000 - 4097
        feat = km.features(image, km.Settings())
        self.assertTrue(feat.dark[10, 10])
        image[10, 10] = 30000 - 4096
        self.assertFalse(km.features(image, km.Settings()).dark[10, 10])

    def test_margin_has_no_candidates(self):
        image = np.full((30, 30), 30000)
        image[:, 3] -= 4000
        image[:, 15] -= 4000
        feat = km.features(image, km.Settings())
        self.assertFalse(feat.candidate[:, :5].any())
        self.assertTrue(feat.candidate[5:25, 15].all())
        self.assertFalse(feat.candidate[25:, :].any())


class Linker(unittest.TestCase):
    def test_label_zero_is_ordinary(self):
        result = km.link(linker_features(['.0..', '.0..']), 0)
        self.assertEqual(result.allocated, [0])
        self.assertEqual(result.labels[1, 1], 0)

    def test_upper_neighbour_order(self):
        # straight above wins over upper left and upper right
        feat = linker_features(['0.0.0', '.....', '0.0.0', '...0.'])
        result = km.link(feat, 0)
        self.assertEqual(result.labels[3, 3], result.labels[2, 2])
        feat = linker_features(['0...0', '.....', '0.0.0', '.0...'])
        result = km.link(feat, 0)
        self.assertEqual(result.labels[3, 1], result.labels[2, 0])

    def test_bins_must_be_close(self):
        result = km.link(linker_features(['02', '30', '7.']), 0)
        self.assertEqual(len(result.allocated), 2)
        self.assertEqual(result.labels[1, 1], result.labels[2, 0])

    def test_two_bin_step_needs_the_bit_and_two_strong_pixels(self):
        feat = linker_features(['.2.', '.0.', '.6.'])
        self.assertEqual(len(km.link(feat, 0).allocated), 3)
        self.assertEqual(len(km.link(feat, 0, two_bin=True).allocated), 1)
        feat.strong[1, 1] = False
        self.assertEqual(len(km.link(feat, 0, two_bin=True).allocated), 3)

    def test_taken_label_wins_and_pending_entries_redirect(self):
        # three legs joined left to right in the last row
        feat = linker_features(['0.0.0', '0.0.0', '00000'])
        result = km.link(feat, 0)
        self.assertEqual(result.allocated, [0, 1, 2])
        segments = result.segments
        self.assertEqual((segments[1].merged, segments[1].winner), (True, 0))
        self.assertEqual((segments[2].merged, segments[2].winner), (True, 0))
        self.assertEqual(segments[0].length, 11)
        self.assertEqual(result.merges_per_row, {2: 2})

    def test_redirect_on_record(self):
        # B merges into A's row run, then that run merges into C
        feat = linker_features(['..0.0', '..0.0', '0.000', '00000'])
        result = km.link(feat, 0)
        roots = set()
        for label in result.allocated:
            while result.segments[label].merged:
                label = result.segments[label].winner
            roots.add(label)
        self.assertEqual(len(roots), 1)

    def test_last_row_table(self):
        # A loses to C late in row 2, after row 2's first pixel took A
        feat = linker_features(['0000000', '0..2..0', '0..1111', '0......'])
        result = km.link(feat, 7)
        self.assertEqual(result.allocated, [7, 8])
        self.assertEqual(result.labels[2, 0], 7)
        self.assertEqual((result.segments[7].merged, result.segments[7].winner),
                         (True, 8))
        self.assertEqual(result.labels[3, 0], 8)
        self.assertEqual(result.segments[8].length, 16)

    def test_refusal_after_512_labels(self):
        width = 2 * 600
        row = ''.join('0.' for _ in range(600))
        result = km.link(linker_features([row, row]), 100)
        self.assertEqual(len(result.allocated), 512)
        self.assertEqual(result.label_losses, 176)
        self.assertEqual(result.allocated[0], 100)
        self.assertEqual(result.next_label, 100)
        # a refused candidate is no neighbour, so row 1 finds row 0's labels
        self.assertEqual(result.labels[0, width - 2], -1)
        self.assertEqual(result.labels[1, width - 2], -1)
        self.assertEqual(result.labels[1, 0], 100)

    def test_pending_table_full(self):
        top = ''.join('0.' for _ in range(40))
        bottom = '0' * 80
        result = km.link(linker_features([top, bottom]), 0)
        self.assertEqual(result.merges_per_row, {1: 32})
        self.assertEqual(result.merge_losses, 14)


class Stream(unittest.TestCase):
    def test_workload_figures(self):
        trace = flat_trace([(16, 2048), (16, 2048)])
        model = km.Model(trace).run()
        first = model.mask[0] >> 40
        last = model.mask[-1] >> 40
        latency = (model.mask[-1] >> 24) & 0xFFFF
        self.assertEqual(latency, 10588)
        self.assertEqual(last - first + 1, 67520)
        self.assertEqual(last + latency - first + 1, 78108)
        self.assertEqual(len(model.mask), 2 * 16 * 2048)
        self.assertEqual(len(model.frame_beats), 2)

    def test_gap_on_grid_and_off_grid(self):
        for gap, errors in ((0, 0), (2 * (64 + 64), 0), (1, 1), (300, 1)):
            trace = flat_trace([(12, 64), (12, 64)], gap_cycles=0)
            words = trace.words().tolist()
            if gap:
                first_end = 64 + 12 * 128
                second = words[first_end:first_end + 12 * 128]
                words = words[:first_end] + [0] * gap + second + \
                    [0] * 2000
            model = km.Model(km.Trace.from_words(words)).run()
            self.assertEqual(len(model.errors), errors, gap)
            self.assertEqual(len(model.frames), 2 - errors, gap)

    def test_frame_that_stops_is_aborted(self):
        trace = flat_trace([(20, 64)])
        words = trace.words().tolist()
        cut = 64 + 12 * 128
        words = words[:cut] + [0] * 3000
        model = km.Model(km.Trace.from_words(words)).run()
        self.assertEqual(len(model.errors), 1)
        frame = model.frames[0]
        self.assertTrue(frame.aborted)
        self.assertEqual(frame.abort_row, 12)
        self.assertEqual(len(model.mask), 12 * 64)
        self.assertTrue((model.mask[-1] >> 13) & 1)
        self.assertTrue((model.mask[-1] >> 23) & 1)
        self.assertFalse((model.mask[-5 * 64 - 1] >> 23) & 1)
        self.assertEqual(model.unchecked, 1)
        self.assertEqual(model.frame_beats[0] >> 51 & 1, 1)


class Registers(unittest.TestCase):
    def test_write_in_frame_applies_from_next_frame(self):
        trace = flat_trace([(16, 64), (16, 64), (16, 64)])
        start = 64
        period = 128
        trace.events = [km.Event(start + 3 * period + 10, km.EVENT_WRITE,
                                 km.ADDR_LOW, 0, 0x123),
                        km.Event(start + 3 * period + 150, km.EVENT_WRITE,
                                 km.ADDR_HIGH, 0, 0x456)]
        model = km.Model(trace).run()
        settings = [(f.settings.low, f.settings.high) for f in model.frames]
        self.assertEqual(settings, [(0x300, 0x400), (0x123, 0x456),
                                    (0x123, 0x456)])
        self.assertEqual(model.registers.hazards, [])

    def test_control_applies_from_next_frame_in_the_eco_revision(self):
        trace = flat_trace([(16, 64), (16, 64)])
        start = 64
        period = 128
        trace.events = [km.Event(start + 3 * period + 10, km.EVENT_WRITE,
                                 km.ADDR_CONTROL, 0, 0xFFFF),
                        km.Event(start + 3 * period + 11, km.EVENT_READ,
                                 km.ADDR_CONTROL, 1, 0)]
        for eco, controls, read in ((False, [0, 0], 0), (True, [0, 1], 1)):
            model = km.Model(trace, eco=eco).run()
            self.assertEqual([f.settings.control for f in model.frames],
                             controls)
            self.assertEqual(model.reads[0][1], read)
            self.assertEqual(model.registers.hazards, [])

    def test_pixel_reset_restarts_numbering(self):
        trace = flat_trace([(16, 64), (16, 64)], gap_cycles=3000)
        trace.events = [km.Event(64 + 8 * 128, km.EVENT_PIX_RESET, data=24)]
        model = km.Model(trace).run()
        self.assertEqual([f.number for f in model.frames], [0, 0])
        for stream in (model.mask, model.segments, model.tiles,
                       model.frame_beats):
            self.assertEqual(stream.count(km.RESET_MARK), 1)
        self.assertEqual(len(model.frame_beats), 2)
        self.assertLess(model.mask.index(km.RESET_MARK), 16 * 64)

    def test_reg_reset_drops_waiting_write(self):
        trace = flat_trace([(16, 64), (16, 64)])
        trace.events = [km.Event(64 + 3 * 128, km.EVENT_WRITE, km.ADDR_HIGH,
                                 0, 0x300),
                        km.Event(64 + 9 * 128, km.EVENT_REG_RESET, data=8),
                        km.Event(64 + 12 * 128, km.EVENT_READ, km.ADDR_HIGH,
                                 1, 0)]
        model = km.Model(trace).run()
        self.assertEqual([f.settings.high for f in model.frames],
                         [0x400, 0x400])
        self.assertEqual(model.reads[0][1], 0x400)


def span_features(height, width, spans):
    """Features from (row, first column, last column, bin) spans of
    candidates."""
    candidate = np.zeros((height, width), dtype=bool)
    bins = np.zeros((height, width), dtype=np.int64)
    for y, first, last, value in spans:
        candidate[y, first:last + 1] = True
        bins[y, first:last + 1] = value
    return km.Features(candidate, candidate.copy(), bins,
                       np.zeros_like(candidate), np.zeros_like(bins))


def long_row_trace(width, line_pixels, lead=64):
    """One frame of two rows whose first row is width pixels long."""
    words = [0] * lead
    for y in range(2):
        row = [(1 << 19) | 30000] * width
        if y == 0:
            row[0] |= 1 << 18
        row[-1] |= 1 << 17
        if y == 1:
            row[-1] |= 1 << 16
        words += row + [0] * km.BLANKING
    words += [0] * km.mask_latency(min(width, line_pixels))
    return km.Trace.from_words(words)


class WideLines(unittest.TestCase):
    def test_levels(self):
        self.assertEqual(km.level(2048)['length_max'], (1 << 18) - 1)
        self.assertEqual(km.level(4096)['length_max'], 65535)
        with self.assertRaises(ValueError):
            km.level(3072)
        with self.assertRaises(ValueError):
            km.run_frame(np.full((12, 2052), 30000))

    def test_segment_record_beyond_2048(self):
        feat = span_features(3, 4096, [(1, 2040, 2060, 4), (1, 3000, 4095, 4),
                                       (2, 100, 110, 4)])
        result = km.link(feat, 0, line_pixels=4096)
        beats = km.segment_records(7, result)
        self.assertEqual(len(beats), 6)
        across, beyond, below = beats[1], beats[3], beats[5]
        self.assertEqual((beats[0] >> 24) & 0x3FFFF, 21)
        self.assertEqual((across >> 53) & 0x7FF, 2040)
        self.assertEqual((across >> 42) & 0x7FF, 2060 - 2048)
        self.assertEqual(((across >> 19) & 1, (across >> 18) & 1), (0, 1))
        self.assertEqual((beyond >> 53) & 0x7FF, 3000 - 2048)
        self.assertEqual((beyond >> 42) & 0x7FF, 4095 - 2048)
        self.assertEqual(((beyond >> 19) & 1, (beyond >> 18) & 1), (1, 1))
        self.assertEqual((beyond >> 31) & 0x7FF, 1)
        self.assertEqual((beyond >> 20) & 0x7FF, 1)
        self.assertEqual((beats[2] >> 24) & 0x3FFFF, 1096)
        # below x = 2,048 the block's layout, with bits 19..0 at 0
        self.assertEqual(below, (100 << 53) | (110 << 42) | (2 << 31)
                         | (2 << 20))

    def test_tile_columns_32_to_63(self):
        beat = km.tile_record(3, 1, 45, 9, 2)
        self.assertEqual((beat >> 42) & 0x1F, 45 - 32)
        self.assertEqual((beat >> 15) & 1, 1)
        self.assertEqual((beat >> 47) & 0x1F, 1)
        self.assertEqual(km.tile_record(3, 1, 31, 9, 2) >> 15 & 1, 0)
        self.assertEqual(km.tile_record(3, 1, 63, 0, 0) & 0xFFFF, 1 << 15)
        image = np.full((12, 4092), 30000)
        image[5, 4080] -= 8000
        image[5, 4090] -= 8000
        output = km.run_frame(image, line_pixels=4096)
        columns = [((t >> 15) & 1) << 5 | (t >> 42) & 0x1F
                   for t in output.tile_beats]
        self.assertEqual(columns, list(range(64)))
        # the dot at x = 4,090 lies in the margin of the 60-column last tile
        last = output.tile_beats[-1]
        self.assertEqual((last >> 16) & 0x1FFF, 1)
        self.assertEqual((last >> 29) & 0x1FFF,
                         int(output.feat.candidate[:, 4032:].sum()))
        self.assertGreater((last >> 29) & 0x1FFF, 0)
        self.assertEqual(sum((t >> 29) & 0x1FFF for t in output.tile_beats[:63]),
                         0)

    def test_length_saturates_in_the_join(self):
        # two halves of 17 rows, each under the limit alone, joined by row 17
        rows = 17
        spans = [(y, 0, 2047, 4) for y in range(rows)]
        spans += [(y, 2049, 4095, 4) for y in range(rows)]
        spans += [(rows, 0, 4095, 4)]
        feat = span_features(rows + 1, 4096, spans)
        wide = km.link(feat, 0, line_pixels=4096)
        self.assertEqual(wide.allocated, [0, 1])
        self.assertEqual(wide.merges_per_row, {rows: 1})
        self.assertEqual(wide.merge_log, [(rows, 2049, 1, 0)])
        self.assertLess(rows * 2048, 65535)
        self.assertEqual(wide.segments[0].length, 65535)
        self.assertEqual((wide.segments[0].xmin, wide.segments[0].xmax),
                         (0, 4095))
        beats = km.segment_records(0, wide)
        self.assertEqual((beats[0] >> 24) & 0x3FFFF, 65535)
        self.assertEqual((beats[0] >> 40) & 3, 0)
        self.assertEqual(beats[2] >> 60, km.RECORD_MERGE)
        block = km.link(feat, 0)
        self.assertEqual(block.segments[0].length, rows * 4095 + 4096)
        segment = km.Segment(length=65000)
        segment.absorb(km.Segment(length=600), 65535)
        self.assertEqual(segment.length, 65535)

    def test_first_row_limit(self):
        for width, line_pixels, errors in ((4096, 4096, 0), (4100, 4096, 1),
                                           (4092, 4096, 0), (2052, 2048, 1),
                                           (4096, 2048, 1), (2048, 2048, 0)):
            trace = long_row_trace(width, line_pixels)
            model = km.Model(trace, line_pixels=line_pixels).run()
            self.assertEqual(len(model.errors), errors, (width, line_pixels))
            frame = model.frames[0]
            self.assertEqual(frame.aborted, bool(errors))
            if errors:
                # the pixel after the limit is the error, in row 0
                self.assertEqual(model.errors[0], 64 + line_pixels)
                self.assertEqual(frame.abort_row, 0)
                self.assertEqual(model.mask, [])
            else:
                self.assertEqual(frame.width, width)
                self.assertEqual(len(model.mask), 2 * width)

    def test_line_limit_register(self):
        for line_pixels, value in ((2048, 0x0000), (4096, 0x1000)):
            trace = flat_trace([(12, 64)])
            trace.events = [km.Event(10, km.EVENT_READ, km.ADDR_LINE_LIMIT, 1),
                            km.Event(200, km.EVENT_WRITE, km.ADDR_LINE_LIMIT,
                                     0, 0x0800),
                            km.Event(400, km.EVENT_READ, km.ADDR_LINE_LIMIT, 1),
                            km.Event(600, km.EVENT_READ, km.ADDR_ID, 1)]
            model = km.Model(trace, line_pixels=line_pixels).run()
            self.assertEqual([v for _, v in model.reads],
                             [value, value, km.ID_VALUE])

    def test_workload_figures_at_4096(self):
        trace = flat_trace([(16, 4096), (16, 4096)])
        model = km.Model(trace, line_pixels=4096).run()
        first = model.mask[0] >> 40
        last = model.mask[-1] >> 40
        latency = (model.mask[-1] >> 24) & 0xFFFF
        self.assertEqual(latency, 20828)
        self.assertEqual(km.mask_latency(4096), 5 * 4160 + 28)
        self.assertEqual(last - first + 1, 133056)
        self.assertEqual(last + latency - first + 1, 153884)
        self.assertEqual(len(model.mask), 2 * 16 * 4096)
        self.assertEqual(len(model.tiles), 2 * 64)
        self.assertEqual(model.errors, [])


class Cases(unittest.TestCase):
    def test_generation_is_deterministic(self):
        import generate
        first = generate.case_slopes()
        second = generate.case_slopes()
        self.assertTrue(all(first.checks))
        self.assertEqual(first.model.mask, second.model.mask)
        self.assertEqual(first.model.segments, second.model.segments)
        self.assertTrue(np.array_equal(first.model.trace.words(),
                                       second.model.trace.words()))


if __name__ == '__main__':
    unittest.main()
