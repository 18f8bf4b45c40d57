#!/usr/bin/env python3
"""Writes the testbench runs of the 4,096-pixel derivative under tests/cases
from fixed seeds, and their run list."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import generate as cases  # noqa: E402

km = cases.km

LINE_PIXELS = 4096
RUN_LIST = os.path.join(HERE, 'runs_4096.txt')

# trace cycles of every run but the workload; the mask stream of the last
# row still runs for the latency after the trace
TRACE_LIMIT = 50000

# the single candidate row of an 11-row frame
ROW = 5


class WideRun(cases.Run):
    """A run whose expectations come from the model at 4,096-pixel lines."""

    def __init__(self, name, seed=1):
        super().__init__(name, seed)
        self.failures = []

    def expect(self, condition, text):
        self.checks.append(bool(condition))
        if not condition:
            self.failures.append(text)

    def build(self, tail=None):
        if tail is not None:
            self.idle_until(self.cycle + tail)
        model = km.Model(self.trace(), cases.NUM_SCALES,
                         line_pixels=LINE_PIXELS).run(self.unchecked)
        hazards = model.registers.hazards
        assert not hazards, (self.name, hazards[:5])
        self.model = model
        return model

    def first_row(self, start, width):
        """A frame's first row of any length, with pix_eol on its last pixel."""
        self.idle_until(start)
        words = (1 << 19) | np.full(width, 30000, dtype=np.int64)
        words[0] |= 1 << 18
        words[-1] |= 1 << 17
        self.words(words)


# images

def row_crack(image, first, last, depth=3000.0, width=1.4, y=ROW, taper=20.0):
    cases.draw_crack(image, (first, y), (last, y), depth, width, taper=taper)


def steep_crack(image, x, depth=3000.0, width=1.4, lean=0.5):
    height = image.shape[0]
    cases.draw_crack(image, (x - lean, -4.0), (x + lean, height + 4.0), depth,
                     width, taper=0)


def dark_dot(image, x, y=ROW, depth=7000.0):
    image[y, x] -= depth


def single_row_frame(rng, width, cracks, steep, dots, height=11):
    """Cell whose candidates all lie in row 5: horizontal cracks, steep ones
    crossing it and dark pixels, spread over the row."""
    image = cases.cell_background(rng, height, width)
    inner = (10, width - 10)
    for _ in range(cracks):
        x = rng.uniform(inner[0], inner[1] - 40)
        length = rng.uniform(20, 160)
        row_crack(image, x, min(x + length, inner[1]),
                  rng.uniform(*cases.CRACK_DEPTH),
                  rng.uniform(*cases.CRACK_WIDTH), y=ROW + rng.uniform(-0.2, 0.2))
    for _ in range(steep):
        steep_crack(image, rng.uniform(*inner), rng.uniform(*cases.CRACK_DEPTH),
                    rng.uniform(*cases.CRACK_WIDTH), lean=rng.uniform(-1.5, 1.5))
    for _ in range(dots):
        dark_dot(image, int(rng.integers(6, width - 6)),
                 depth=rng.uniform(6000, 9000))
    return image


def margin_frame(rng, height, width):
    """A frame of fewer than 11 rows, all of them margin, with a busbar."""
    image = cases.cell_background(rng, height, width)
    cases.draw_busbar(image, rng.uniform(10, width - 10), 6, -2500,
                      vertical=True)
    return cases.finish_image(image)


# checks on the model's view

def live_boxes(result):
    return {label: result.segments[label] for label in result.allocated
            if not result.segments[label].merged}


def tile_columns(tiles):
    return [((beat >> 15) & 1) << 5 | (beat >> 42) & 0x1F for beat in tiles]


def tile_fields(beat):
    return (beat >> 29) & 0x1FFF, (beat >> 16) & 0x1FFF


def second_beats(segment_beats):
    """Second beats of the segment records, keyed by label."""
    beats = {}
    index = 0
    while index < len(segment_beats):
        beat = segment_beats[index]
        if beat >> 60 == km.RECORD_SEGMENT:
            beats[(beat >> 43) & 0x1FF] = segment_beats[index + 1]
            index += 2
        else:
            index += 1
    return beats


def trace_length(run):
    return len(run.model.trace.valid)


def last_mask_due(model):
    due = [(word >> 40) + ((word >> 24) & 0xFFFF) for word in model.mask
           if word != km.RESET_MARK]
    return max(due) if due else 0


# cases

def case_workload():
    run = WideRun('wide_workload', seed=4101)
    run.workload = 1
    height, width = 16, 4096
    run.thresholds(0)
    images = []
    # the block's workload doubled along the line: twice its cracks and dark
    # pixels per row
    for index in range(2):
        image = cases.cell_background(run.rng, height, width,
                                      level=28000 + 4000 * index)
        cases.draw_busbar(image, 1400 + 600 * index, 12, -3000, vertical=True)
        for _ in range(28):
            x = run.rng.uniform(40, width - 80)
            slope = run.rng.choice([-1, 1]) * run.rng.uniform(0.02, 0.2)
            length = run.rng.uniform(40, 160)
            y = run.rng.uniform(6.5, 9.5)
            cases.draw_crack(image, (x, y - slope * length / 2),
                             (x + length, y + slope * length / 2),
                             run.rng.uniform(*cases.CRACK_DEPTH),
                             run.rng.uniform(*cases.CRACK_WIDTH))
        for _ in range(20):
            x = run.rng.uniform(40, width - 40)
            slope = run.rng.uniform(1, 8) * run.rng.choice([-1, 1])
            cases.draw_crack(image, (x - 12 / slope, -4), (x + 12 / slope, 20),
                             run.rng.uniform(*cases.CRACK_DEPTH),
                             run.rng.uniform(*cases.CRACK_WIDTH), taper=0)
        cases.draw_dark_pixels(image, run.rng, 48, (5, height - 5, 5, width - 5))
        images.append(cases.finish_image(image))
    cycle = cases.FIRST_FRAME
    starts = []
    for image in images:
        starts.append(cycle)
        cycle = run.frame(image, cycle)
    model = run.build(tail=cases.tail(width))
    first = model.frames[0]
    stream = (model.mask[-1] >> 40) + ((model.mask[-1] >> 24) & 0xFFFF) \
        - first.start + 1
    run.summary = ['stream_cycles %d' % stream,
                   'mask_latency_cycles %d' % km.mask_latency(width)]
    run.expect(stream == 153884, 'stream_cycles %d, not 153,884' % stream)
    run.expect(km.mask_latency(width) == 20828, 'mask latency')
    run.expect(starts[1] == starts[0] + height * (width + km.BLANKING),
               'frames not back to back')
    beyond = 0
    for frame in model.frames:
        result = frame.output['result']
        boxes = live_boxes(result)
        beyond += sum(1 for box in boxes.values() if box.xmin >= 2048)
        run.summary.append('frame %d: %d labels, %d live (%d beyond x = 2,048), '
                           '%d candidates, %d dark, losses %d/%d' % (
                               frame.number, len(result.allocated), len(boxes),
                               sum(1 for box in boxes.values()
                                   if box.xmin >= 2048),
                               int(frame.output['feat'].candidate.sum()),
                               int(frame.output['feat'].dark.sum()),
                               result.label_losses, result.merge_losses))
        run.expect(result.label_losses == 0 and result.merge_losses == 0,
                   'losses in frame %d' % frame.number)
        run.expect(tile_columns(frame.output['tiles']) == list(range(64)),
                   'tile columns of frame %d' % frame.number)
    run.expect(beyond >= 20, 'only %d segments beyond x = 2,048' % beyond)
    return run


def case_ends():
    run = WideRun('wide_ends', seed=4102)
    width = 4096
    period = width + km.BLANKING
    run.thresholds(0)

    # a first row that runs past 4,096 pixels, then a full-width frame as
    # soon as the block is idle again
    long_start = 180
    run.first_row(long_start, width + 4)
    # a STATUS clear issued 20 cycles ahead of the 4,097th pixel is served
    # before the error, and its request is still high when the error comes;
    # the error must stay flagged
    error = long_start + width
    run.write(error - 20, km.ADDR_STATUS, 1)
    image = single_row_frame(run.rng, width, cracks=20, steep=24, dots=30)
    # both line ends: a crack into the right margin, steep cracks and dark
    # pixels in the last columns that hold candidates, and the same on the left
    row_crack(image, 3960, width + 30, 3200, 1.4)
    for x in (4071, 4080, 4090):
        steep_crack(image, x, 3000, 1.3, lean=0)
    for x in (4085, 4088):
        dark_dot(image, x, y=ROW, depth=7500)
    row_crack(image, -30, 60, 3200, 1.4)
    steep_crack(image, 5, 3000, 1.3, lean=0)
    dark_dot(image, 9)
    # a crack across x = 2,048
    row_crack(image, 1990, 2110, 2800, 1.3)
    start = 4300
    run.frame(cases.finish_image(image), start)
    run.read(start + 3 * period + 2600, km.ADDR_STATUS)
    run.read(start + 3 * period + 2600 + cases.ACCESS_GAP,
             km.ADDR_PROTOCOL_ERRORS)
    run.read(start + 3 * period + 2600 + 2 * cases.ACCESS_GAP,
             km.ADDR_LINE_LIMIT)
    model = run.build()
    run.resolve_reads()

    frames = model.frames
    run.expect(frames[1].complete and frames[1].width == width
               and frames[1].number == 1, 'the full-width frame')
    if 'feat' not in frames[1].output:
        run.summary = ['errors at %s' % model.errors]
        return run
    feat = frames[1].output['feat']
    result = frames[1].output['result']
    boxes = live_boxes(result)
    candidates = [int(x) for x in np.flatnonzero(feat.candidate[ROW])]
    eols = [word for word in model.mask if (word >> 14) & 1]
    reads = [value for _, value in model.reads]
    run.summary = [
        'error at %s, frames %s' % (model.errors, ', '.join(
            '%d:%dx%d%s' % (f.start, f.width, len(f.rows),
                            ' aborted' if f.aborted else '') for f in frames)),
        'candidates %d, first columns %s, last columns %s, dark %s' % (
            len(candidates), candidates[:4], candidates[-6:],
            [int(x) for x in np.flatnonzero(feat.dark[ROW])][-3:]),
        'labels %d, live %d, rightmost xmax %d' % (
            len(result.allocated), len(boxes),
            max(box.xmax for box in boxes.values())),
        'reads: %s' % ', '.join('%02x=%04x' % (a.event.address, v)
                                for a, v in model.reads)]
    run.expect(model.errors == [error], 'the 4,097th pixel is not the error')
    clear = [a for a in model.registers.accesses
             if a.event.address == km.ADDR_STATUS
             and a.event.kind == km.EVENT_WRITE][0]
    run.expect(clear.applied[1] < error < clear.end[0],
               'the STATUS clear is not served just before the error')
    run.expect(frames[0].aborted and not frames[0].rows,
               'the long first row is not refused')
    run.expect(candidates[0] == 5 and candidates[-1] == width - 6,
               'no candidate in the first or last column of the row')
    run.expect(feat.dark[ROW, 9] and feat.dark[ROW, 4085] and
               feat.dark[ROW, 4088], 'dark pixels at the line ends')
    run.expect(any(box.xmin < 2048 <= box.xmax for box in boxes.values()),
               'no segment across x = 2,048')
    run.expect(len(eols) == 11 and all((word >> 40) - start
                                       in [y * period + width - 1
                                           for y in range(11)]
                                       for word in eols), 'row ends')
    run.expect(reads == [3, 1, 0x1000], 'reads %s' % reads)
    run.expect(trace_length(run) < TRACE_LIMIT, 'trace too long')
    return run


def case_widths():
    run = WideRun('wide_widths', seed=4103)
    run.thresholds(0)

    # full width, two rows: only line ends and marks
    cycle = run.frame(margin_frame(run.rng, 2, 4096), cases.FIRST_FRAME)
    last_pixel = cycle - km.BLANKING - 1

    # 16 columns after idle: one column of candidates at most
    narrow = cases.cell_background(run.rng, 40, 16)
    cases.draw_crack(narrow, (8.3, -5), (7.6, 45), 3000, 1.5, taper=0)
    cases.draw_dark_pixels(narrow, run.rng, 3, (5, 35, 5, 11))
    start = last_pixel + km.mask_latency(4096) + 60
    cycle = run.frame(cases.finish_image(narrow), start)
    last_pixel = cycle - km.BLANKING - 1

    # a first row of 4,094 pixels after idle, which is no multiple of 4
    odd_start = last_pixel + km.mask_latency(16) + 40
    run.first_row(odd_start, 4094)

    # another width after idle, 4,092
    start = odd_start + 4094 + 60
    cycle = run.frame(margin_frame(run.rng, 3, 4092), start)
    model = run.build()
    run.resolve_reads()
    frames = model.frames
    eols = [word for word in model.mask if (word >> 14) & 1]
    run.summary = ['frames %s, errors at %s' % (', '.join(
        '%d:%dx%d%s' % (f.start, f.width, len(f.rows),
                        ' aborted' if f.aborted else '') for f in frames),
        model.errors),
        'candidates %s, dark %s' % (
            [int(f.output['feat'].candidate.sum()) for f in frames
             if 'feat' in f.output],
            [int(f.output['feat'].dark.sum()) for f in frames
             if 'feat' in f.output])]
    run.expect([f.width for f in frames] == [4096, 16, 0, 4092],
               'widths %s' % [f.width for f in frames])
    run.expect(model.errors == [odd_start + 4093],
               'the 4,094-pixel first row is not the error')
    run.expect(frames[1].output['feat'].candidate.any()
               and frames[1].output['feat'].dark.any(),
               'no candidate or dark pixel at width 16')
    run.expect(len(eols) == 2 + 40 + 3, 'row ends')
    run.expect(all(f.complete for f in frames if f.width),
               'a frame was refused')
    run.expect(trace_length(run) < TRACE_LIMIT, 'trace too long')
    return run


def case_tiles():
    run = WideRun('wide_tiles', seed=4104)
    height, width = 11, 4092
    image = cases.cell_background(run.rng, height, width)
    # every tile column gets a crack piece, a steep crack or both, and a dark
    # pixel clear of them; the last tile is 60 columns wide
    for column in range(64):
        left = column * 64
        right = min(width - 6, left + 63)
        first = max(left, 6) + run.rng.uniform(0, 6)
        length = run.rng.uniform(12, 30)
        row_crack(image, first, first + length,
                  run.rng.uniform(*cases.CRACK_DEPTH),
                  run.rng.uniform(*cases.CRACK_WIDTH), taper=6)
        if column % 3 == 0:
            steep_crack(image, min(right - 4, first + length + 10), 3000, 1.3,
                        lean=run.rng.uniform(-1, 1))
        dark_dot(image, int(min(right, first + length + 20)),
                 depth=run.rng.uniform(6500, 9000))
    # tile boundaries crossed by a crack
    for boundary in (2048, 3072, 4032):
        row_crack(image, boundary - 8, boundary + 8, 2600, 1.3, taper=4)
    run.thresholds(0)
    run.frame(cases.finish_image(image), cases.FIRST_FRAME)
    model = run.build()
    tiles = model.frames[0].output['tiles']
    counts = [tile_fields(beat) for beat in tiles]
    run.summary = ['%d tiles, candidates per tile %d to %d, dark per tile %d '
                   'to %d' % (len(tiles), min(c for c, _ in counts),
                              max(c for c, _ in counts),
                              min(d for _, d in counts),
                              max(d for _, d in counts)),
                   'last tile: %d candidates, %d dark' % counts[-1]]
    run.expect(tile_columns(tiles) == list(range(64)), 'tile columns')
    run.expect(all(c > 0 and d > 0 for c, d in counts),
               'a tile column without candidates or dark pixels: %s' % [
                   k for k, (c, d) in enumerate(counts) if not (c and d)])
    run.expect(all((beat >> 15) & 1 == (k >= 32) for k, beat in
                   enumerate(tiles)), 'tile column bit 5')
    feat = model.frames[0].output['feat']
    run.expect(counts[-1] == (int(feat.candidate[:, 4032:].sum()),
                              int(feat.dark[:, 4032:].sum())),
               'the narrow last tile')
    run.expect(trace_length(run) < TRACE_LIMIT, 'trace too long')
    return run


def case_segments():
    run = WideRun('wide_segments', seed=4105)
    height, width = 18, 2560
    image = cases.cell_background(run.rng, height, width)
    # the two cracks of interest, four rows apart
    beyond = ((2100, 5.6), (2300, 7.4))
    across = ((1900, 12.4), (2200, 10.6))
    cases.draw_crack(image, *beyond, 3000, 1.4)
    cases.draw_crack(image, *across, 3000, 1.4)
    # more segments wholly beyond x = 2,048, one into the right margin
    for x, slope in ((2360, 2), (2420, 8), (2480, -4), (2540, 1)):
        cases.draw_crack(image, (x - 8 / slope, 4), (x + 8 / slope, 14),
                         3200, 1.4, taper=0)
    cases.draw_arch(image, (2440, 10), 24, 5, np.pi, 2 * np.pi, 3000, 1.4)
    cases.draw_crack(image, (2490, 11), (2580, 12.5), 3000, 1.4)
    cases.random_cracks(run.rng, image, 16, (6, height - 6, 60, 1700),
                        longest=60)
    # dark pixels clear of the two cracks
    cases.draw_dark_pixels(image, run.rng, 12, (5, height - 5, 5, 1700))
    cases.draw_dark_pixels(image, run.rng, 6, (5, height - 5, 2330, width - 5))
    image = cases.finish_image(image)
    run.thresholds(0)
    run.frame(image, cases.FIRST_FRAME)
    model = run.build()
    output = model.frames[0].output
    result = output['result']
    boxes = live_boxes(result)
    records = second_beats(output['segments'])
    run.summary = []
    found = {}
    for name, (start, end) in (('beyond', beyond), ('across', across)):
        near = cases.segments_near(result, cases.line_mask(image.shape, start,
                                                           end))
        found[name] = near
        for label in sorted(near):
            box = boxes[label]
            beat = records[label]
            run.summary.append(
                '%s: label %d, x %d to %d, y %d to %d, length %d, second beat '
                '%016x' % (name, label, box.xmin, box.xmax, box.ymin,
                           box.ymax, box.length, beat))
    wholly = [label for label, box in boxes.items() if box.xmin >= 2048]
    run.summary.append('labels %d, live %d, wholly beyond x = 2,048: %d' % (
        len(result.allocated), len(boxes), len(wholly)))
    for name, low, high in (('beyond', 2085, 2315), ('across', 1885, 2215)):
        run.expect(len(found[name]) == 1, '%s is not one segment' % name)
        if len(found[name]) != 1:
            continue
        label = next(iter(found[name]))
        box = boxes[label]
        beat = records[label]
        run.expect(low <= box.xmin <= low + 30 and high - 30 <= box.xmax
                   <= high and box.ymax > box.ymin,
                   '%s box %d..%d' % (name, box.xmin, box.xmax))
        run.expect((beat >> 53) == box.xmin & 0x7FF
                   and (beat >> 42) & 0x7FF == box.xmax & 0x7FF
                   and (beat >> 19) & 1 == box.xmin >> 11
                   and (beat >> 18) & 1 == 1, '%s record' % name)
    run.expect(found['beyond'] != found['across'], 'the two cracks joined')
    run.expect(len(wholly) >= 6, 'segments beyond x = 2,048')
    run.expect(max(box.xmax for box in boxes.values()) == width - 6,
               'no segment reaches the right margin')
    run.expect(result.label_losses == 0, 'label losses')
    run.expect(trace_length(run) < TRACE_LIMIT, 'trace too long')
    return run


def grow_wide_labels(rng, image, settings, target, region, avoid, keep):
    """Adds short dashes until the frame allocates exactly target labels,
    as the block's comb frames do."""
    def labels(picture):
        return km.run_frame(cases.finish_image(picture), settings,
                            cases.NUM_SCALES, line_pixels=LINE_PIXELS).result

    top, bottom, left, right = region
    count = len(labels(image).allocated)
    batch = max(1, (target - count) // 3)
    tries = 0
    while count < target:
        tries += 1
        assert tries < 1000, 'could not reach %d labels' % target
        trial = image.copy()
        placed = 0
        while placed < batch:
            y = int(rng.integers(top, bottom))
            x = int(rng.integers(left, right))
            if avoid[y, x]:
                continue
            angle = rng.uniform(0, np.pi)
            reach = rng.uniform(2.0, 3.0)
            cases.draw_crack(trial, (x - reach * np.cos(angle),
                                     y - reach * np.sin(angle)),
                             (x + reach * np.cos(angle),
                              y + reach * np.sin(angle)),
                             rng.uniform(1300, 1900), 1.3, taper=0)
            placed += 1
        result = labels(trial)
        trial_count = len(result.allocated)
        if count < trial_count <= target and keep(result):
            image[:] = trial
            count = trial_count
            batch = max(1, (target - count) // 3)
        elif trial_count > target:
            batch = max(1, batch // 2)
    return image


def case_labels():
    run = WideRun('wide_labels', seed=4106)
    # 21 rows of 2,304 pixels fill the trace; the comb straddles x = 2,048
    height, width = 21, 2304
    bottom = height - 6
    settings = km.Settings(cases.LOW, cases.HIGH, cases.DARK)
    image = np.full((height, width), 30000.0)
    spacing, radius, left = 14, 10, 1820
    # 34 teeth bend into a crack along the last candidate row, which takes
    # the first tooth's label and meets the 32 others from below
    for tooth in range(34):
        x = left + tooth * spacing
        angles = np.linspace(np.pi, np.pi / 2, 12)
        bend = [(x + radius + radius * np.cos(a),
                 bottom - radius + radius * np.sin(a)) for a in angles]
        cases.draw_path(image, [(x, bottom - radius - 3)] + bend, 3000, 1.4,
                        taper=6)
    cases.draw_crack(image, (left + radius - 1, bottom),
                     (left + 33 * spacing + radius + 8, bottom), 3000, 1.4,
                     taper=6)
    near = image < 29990
    avoid = np.zeros_like(near)
    for dy in range(-5, 6):
        for dx in range(-5, 6):
            avoid |= np.roll(np.roll(near, dy, axis=0), dx, axis=1)
    avoid[bottom - 2:, :] = True
    image = grow_wide_labels(run.rng, image, settings, 511,
                             (5, height - 5, 5, width - 5), avoid,
                             keep=lambda result: result.merge_losses == 0
                             and result.merges_per_row.get(bottom) == 32)
    run.thresholds(0)
    run.frame(cases.finish_image(image), cases.FIRST_FRAME)
    model = run.build()
    result = model.frames[0].output['result']
    roots = cases.label_roots(result)
    row_merges = [(x, loser, winner) for y, x, loser, winner
                  in result.merge_log if y == bottom]
    wide_merges = [x for x, _, _ in row_merges if x >= 2048]
    boxes = live_boxes(result)
    run.summary = ['labels %d, merges in row %d: %d (%d beyond x = 2,048, '
                   'last at x = %d), losses %d/%d' % (
                       len(result.allocated), bottom, len(row_merges),
                       len(wide_merges), row_merges[-1][0],
                       result.label_losses, result.merge_losses),
                   'merges per row %s' % dict(sorted(
                       result.merges_per_row.items())),
                   'labels opened beyond x = 2,048: %d' % sum(
                       1 for box in result.segments.values()
                       if not box.merged and box.xmin >= 2048)]
    run.expect(len(result.allocated) == 511, 'not 511 labels')
    run.expect(len(row_merges) == 32 and result.merge_losses == 0,
               'not 32 merges in one row')
    run.expect(len({roots[winner] for _, _, winner in row_merges}) == 1,
               'the row merges into more than one root')
    run.expect(len(wide_merges) >= 8, 'merges beyond x = 2,048')
    run.expect(any(box.xmin >= 2048 for box in boxes.values()),
               'no label beyond x = 2,048')
    run.expect(trace_length(run) < TRACE_LIMIT, 'trace too long')
    return run


def case_backtoback():
    run = WideRun('wide_backtoback', seed=4107)
    width = 4096
    period = width + km.BLANKING
    # the two frames fill the trace, so the first starts as early as the
    # threshold writes allow; HIGH_THRESHOLD reaches the pixel side first
    image = single_row_frame(run.rng, width, cracks=20, steep=30, dots=20)
    # steep cracks five apart beyond x = 2,048, a label each
    for x in range(2000, 4080, 5):
        steep_crack(image, x, 3000, 1.3, lean=0)
    first = cases.finish_image(image)
    second = cases.finish_image(cases.cell_background(run.rng, 1, width))
    run.write(0, km.ADDR_LOW, cases.LOW)
    run.write(60, km.ADDR_HIGH, cases.HIGH)
    start = 140
    cycle = run.frame(first, start)
    second_start = cycle
    run.frame(second, cycle)
    # rec_ready low for 48 cycles in every 112 to 135 from the first frame's
    # last row to the end of the readout
    stall = start + 10 * period + km.mask_latency(width) - 200
    end = second_start + period + km.mask_latency(width) + 3000
    while stall < end:
        run.event(stall, km.EVENT_READY_LOW, data=48)
        stall += 48 + 64 + int(run.rng.integers(0, 24))
    model = run.build()
    frames = model.frames
    result = frames[0].output['result']
    run.summary = ['frames %s' % ', '.join(
        '%d:%dx%d' % (f.start, f.width, len(f.rows)) for f in frames),
        'first frame: %d labels, %d live, %d segment beats; second: %d tile '
        'records' % (len(result.allocated), len(live_boxes(result)),
                     len(frames[0].output['segments']),
                     len(frames[1].output['tiles']))]
    run.expect(second_start == start + 11 * period, 'not back to back')
    run.expect(len(result.allocated) >= 400, 'too few labels')
    run.expect(result.label_losses == 0 and result.merge_losses == 0,
               'losses')
    run.expect(len(frames[1].output['tiles']) == 64
               and not frames[1].output['feat'].candidate.any(),
               'second frame')
    run.expect(all(f.settings == km.Settings() for f in frames), 'settings')
    run.expect(trace_length(run) < TRACE_LIMIT, 'trace too long')
    return run


def case_resets():
    run = WideRun('wide_resets', seed=4108)
    width = 4096
    period = width + km.BLANKING
    reg = km.PIX_PER_REG
    run.thresholds(0)

    # rst_pix_n alone in mid-row beyond x = 2,048, at the minimum length
    start = cases.FIRST_FRAME
    run.frame(margin_frame(run.rng, 4, width), start, stop_row=2)
    reset = start + period + 2600
    run.event(reset, km.EVENT_PIX_RESET, data=24)
    run.read(reset + 24, km.ADDR_HIGH)
    cycle = run.thresholds(reset + 24 + cases.ACCESS_GAP)
    starts = [max(cycle, run.cycle) + 100]
    cycle = run.frame(margin_frame(run.rng, 3, width), starts[0])

    # rst_reg_n alone during a row, then an access as it ends
    reset = starts[0] + period + 2500
    run.event(reset, km.EVENT_REG_RESET, data=8)
    run.read(reset + 8 * reg, km.ADDR_ID)

    # a waiting write dropped by rst_reg_n before the next frame starts
    run.write(starts[0] + 2 * period + 10, km.ADDR_HIGH, 0x0380)
    run.event(starts[0] + 2 * period + 3000, km.EVENT_REG_RESET, data=8)
    run.read(starts[0] + 2 * period + 3000 + 8 * reg + 40, km.ADDR_HIGH)
    starts.append(cycle)
    cycle = run.frame(margin_frame(run.rng, 2, width), cycle)

    # both resets together in the next frame
    starts.append(cycle)
    run.frame(margin_frame(run.rng, 3, width), cycle, stop_row=2)
    reset = starts[2] + period + 3100
    run.event(reset, km.EVENT_BOTH_RESET, data=8)
    run.read(reset + 8 * reg, km.ADDR_LOW)
    cycle = max(run.thresholds(reset + 8 * reg + cases.ACCESS_GAP), run.cycle)

    # a frame with candidates restarts at frame 0 and label 0; rst_reg_n
    # falls at every third cycle of a LOW_THRESHOLD write and of a
    # DARK_THRESHOLD read while it runs
    narrow = 512
    starts.append(cycle + 100)
    run.frame(cases.plain_frame(run.rng, 16, narrow), starts[3])
    cycle = starts[3] + 200
    for offset in range(0, 36, 3):
        old = 0x0100 + offset
        new = 0x1E00 - offset
        run.write(cycle, km.ADDR_LOW, old)
        run.write(cycle + 150, km.ADDR_LOW, new)
        run.event(cycle + 150 + offset, km.EVENT_REG_RESET, data=8)
        run.event(cycle + 300, km.EVENT_READ_EITHER, km.ADDR_LOW, 0, old,
                  alternative=new)
        cycle += 400
    run.write(cycle, km.ADDR_LOW, cases.LOW)
    run.read(cycle + cases.ACCESS_GAP, km.ADDR_LOW)
    cycle += 2 * cases.ACCESS_GAP
    for offset in range(0, 36, 3):
        run.read(cycle, km.ADDR_DARK)
        run.event(cycle + offset, km.EVENT_REG_RESET, data=8)
        run.read(cycle + 150, km.ADDR_DARK)
        cycle += 300
    model = run.build()
    run.resolve_reads()
    frames = model.frames
    run.summary = ['frames %s' % ', '.join(
        '%d:%dx%d #%d%s' % (f.start, f.width, len(f.rows), f.number,
                            ' cut' if f.reset_cycle is not None else '')
        for f in frames),
        'settings per frame: %s' % ', '.join(
            '%x/%x' % (f.settings.low, f.settings.high) for f in frames),
        'reads: %s' % ', '.join('%02x=%s' % (
            a.event.address, '%04x' % v if v is not None else '-')
            for a, v in model.reads[:4])]
    last = frames[-1].output['result']
    run.expect([f.number for f in frames] == [0, 0, 1, 2, 0],
               'frame numbers %s' % [f.number for f in frames])
    run.expect(frames[0].reset_cycle is not None
               and frames[3].reset_cycle is not None, 'frames cut')
    run.expect(frames[4].first_label == 0 and len(last.allocated) > 0,
               'labels after the pixel reset')
    run.expect(all(f.settings.high == cases.HIGH for f in frames),
               'the dropped write applied')
    run.expect([v for _, v in model.reads[:4]] == [
        cases.HIGH, km.ID_VALUE, cases.HIGH, cases.LOW],
        'reads after the resets')
    run.expect(sum(1 for a in run.model.registers.accesses if a.dropped) >= 13,
               'too few accesses cut')
    run.expect(trace_length(run) < TRACE_LIMIT, 'trace too long')
    return run


def register_row_frame(rng, height, width):
    """Frame whose candidates and dark pixels in row 5 move with the
    thresholds: faint cracks and shallow dark pixels."""
    image = single_row_frame(rng, width, cracks=12, steep=16, dots=0,
                             height=height)
    for _ in range(20):
        x = rng.uniform(20, width - 80)
        row_crack(image, x, x + 50, rng.uniform(500, 1200), 1.2)
    for _ in range(40):
        dark_dot(image, int(rng.integers(6, width - 6)),
                 depth=rng.uniform(2500, 7500))
    return cases.finish_image(image)


def case_regs():
    run = WideRun('wide_regs', seed=4109)
    width = 3072
    period = width + km.BLANKING
    cycle = run.thresholds(0)
    for address in (km.ADDR_ID, km.ADDR_LINE_LIMIT, 0x0F, km.ADDR_CONTROL,
                    km.ADDR_LOW, km.ADDR_HIGH, km.ADDR_DARK, km.ADDR_STATUS,
                    km.ADDR_FRAMES):
        run.read(cycle, address)
        cycle += cases.ACCESS_GAP
    # writes that change nothing: a free address, LINE_LIMIT, CONTROL, FRAMES
    for address, data in ((0x3F, 0xFFFF), (km.ADDR_LINE_LIMIT, 0x0000),
                          (km.ADDR_CONTROL, 0x0001), (km.ADDR_FRAMES, 0x1234)):
        run.write(cycle, address, data)
        run.read(cycle + cases.ACCESS_GAP, address)
        cycle += 2 * cases.ACCESS_GAP
    # a setting written while idle applies at once
    run.write(cycle, km.ADDR_DARK, 0x0800)
    run.read(cycle + cases.ACCESS_GAP, km.ADDR_DARK)
    cycle += 2 * cases.ACCESS_GAP + 100

    # the pair written in mid-row beyond x = 2,048 applies from the next
    # frame; each read queues behind its write
    starts = [cycle]
    cycle = run.frame(cases.finish_image(cases.cell_background(run.rng, 3,
                                                               width)), cycle)
    starts.append(cycle)
    second = register_row_frame(run.rng, 11, width)
    run.frame(second, cycle)
    run.write(starts[0] + period + 2300, km.ADDR_LOW, 0x0200)
    run.read(starts[0] + period + 2300 + cases.ACCESS_GAP, km.ADDR_LOW)
    run.write(starts[0] + period + 2300 + 2 * cases.ACCESS_GAP, km.ADDR_HIGH,
              0x0500)
    run.read(starts[0] + period + 2301 + 2 * cases.ACCESS_GAP, km.ADDR_HIGH)
    # reads while the second frame runs, and a CONTROL write that waits for
    # the block to go idle
    probe = starts[1] + 4 * period + 2500
    for address in (km.ADDR_STATUS, km.ADDR_FRAMES, km.ADDR_LINE_LIMIT,
                    km.ADDR_DARK, km.ADDR_LOW, km.ADDR_HIGH):
        run.read(probe, address)
        probe += cases.ACCESS_GAP
    run.write(starts[1] + 8 * period + 2100, km.ADDR_CONTROL, 0x0001)
    run.read(starts[1] + 8 * period + 2101, km.ADDR_CONTROL)
    model = run.build()
    run.resolve_reads()
    frames = model.frames
    reads = [(a.event.address, v) for a, v in model.reads]
    feat = frames[1].output['feat']
    first_settings = km.features(second, frames[0].settings, cases.NUM_SCALES)
    reset_dark = km.features(second, km.Settings(low=0x200, high=0x500),
                             cases.NUM_SCALES)
    run.summary = ['settings per frame: %s' % ', '.join(
        '%x/%x/%x' % (f.settings.low, f.settings.high, f.settings.dark)
        for f in frames),
        'reads: %s' % ', '.join('%02x=%04x' % read for read in reads),
        'second frame: %d candidates, %d dark; %d candidates at the first '
        'frame\'s thresholds, %d dark at the reset DARK_THRESHOLD' % (
            int(feat.candidate.sum()), int(feat.dark.sum()),
            int(first_settings.candidate.sum()), int(reset_dark.dark.sum()))]
    run.expect(reads[:4] == [(0x00, km.ID_VALUE), (0x0E, 0x1000), (0x0F, 0),
                             (0x01, 0)], 'first reads')
    run.expect(reads[9:13] == [(0x3F, 0), (0x0E, 0x1000), (0x01, 0),
                               (0x0D, 0)], 'ignored writes')
    run.expect([(f.settings.low, f.settings.high, f.settings.dark)
                for f in frames] == [(0x300, 0x400, 0x0800),
                                     (0x200, 0x500, 0x0800)], 'settings')
    run.expect(reads[13:] == [(0x04, 0x800), (0x02, 0x200), (0x03, 0x500),
                              (0x08, 2), (0x0D, 2), (0x0E, 0x1000),
                              (0x04, 0x800), (0x02, 0x200), (0x03, 0x500),
                              (0x01, 0)], 'reads after the first frame starts')
    run.expect(int(feat.candidate.sum()) != int(first_settings.candidate.sum())
               and int(feat.dark.sum()) != int(reset_dark.dark.sum()),
               'the new settings change nothing in the second frame')
    run.expect(trace_length(run) < TRACE_LIMIT, 'trace too long')
    return run


def random_frame(rng, height, width):
    image = cases.cell_background(rng, height, width,
                                  level=rng.uniform(20000, 40000))
    if height >= 13:
        cases.random_cracks(rng, image, int(rng.integers(2, 4 + width // 128)),
                            (6, height - 6, 6, width - 6))
    elif height >= 11:
        for _ in range(int(rng.integers(2, 4 + width // 128))):
            x = rng.uniform(8, width - 30)
            row_crack(image, x, min(width - 8, x + rng.uniform(10, 120)),
                      rng.uniform(*cases.CRACK_DEPTH),
                      rng.uniform(*cases.CRACK_WIDTH),
                      y=ROW + rng.uniform(-0.3, 0.3))
        for _ in range(int(rng.integers(0, 2 + width // 256))):
            steep_crack(image, rng.uniform(8, width - 8), 3000, 1.4,
                        lean=rng.uniform(-2, 2))
    if height >= 11:
        cases.draw_dark_pixels(image, rng, int(rng.integers(0, 2 + width // 256)),
                               (5, height - 5, 5, width - 5))
    if rng.uniform() < 0.3:
        cases.draw_busbar(image, rng.uniform(10, width - 10), 6, -2500,
                          vertical=True)
    return cases.finish_image(image)


def case_random():
    run = WideRun('wide_random', seed=4110)
    run.thresholds(0)
    # the last frame is wider than 2,048 and holds candidates, and frames of
    # random widths up to 2,048 come before it, on one grid or after idle
    last_width = 4 * int(run.rng.integers(513, 1025))
    last_period = last_width + km.BLANKING
    last_height = int(run.rng.integers(11, 14))
    while last_height > 11 and \
            last_height * last_period > TRACE_LIMIT - 15000:
        last_height -= 1
    budget = TRACE_LIMIT - 300 - last_height * last_period
    cycle = cases.FIRST_FRAME
    width = None
    last_pixel = None
    attempts = 0
    while attempts < 40:
        attempts += 1
        new_width = 4 * int(run.rng.integers(4, 513))
        if width is not None and run.rng.uniform() < 0.3:
            new_width = width
        height = int(run.rng.integers(1, 32))
        period = new_width + km.BLANKING
        start = cycle
        if width is not None and new_width != width:
            start = last_pixel + km.mask_latency(width) + int(
                run.rng.integers(1, 300))
        elif width is not None:
            start += int(run.rng.integers(0, 3)) * period
        if start + height * period + km.mask_latency(new_width) + 300 \
                > budget:
            continue
        width = new_width
        cycle = run.frame(random_frame(run.rng, height, width), start)
        last_pixel = cycle - km.BLANKING - 1
    start = last_pixel + km.mask_latency(width) + int(run.rng.integers(1, 300))
    cycle = run.frame(random_frame(run.rng, last_height, last_width), start)
    last_pixel = cycle - km.BLANKING - 1
    # stalls of at most 48 cycles, at least 64 apart
    stall = cases.FIRST_FRAME
    end = last_pixel + km.mask_latency(last_width) + 2000
    while stall < end:
        stall += 64 + int(run.rng.integers(0, 400))
        run.event(stall, km.EVENT_READY_LOW, data=int(run.rng.integers(1, 49)))
        stall += 48
    model = run.build()
    frames = model.frames
    run.summary = ['frames %d (%s), labels %s' % (
        len(frames), ', '.join('%dx%d' % (f.width, len(f.rows))
                               for f in frames),
        [len(f.output['result'].allocated) for f in frames])]
    wide = [f for f in frames if f.width > 2048
            and f.output['feat'].candidate.any()]
    run.expect(len(frames) >= 4, 'too few frames')
    run.expect(len({f.width for f in frames}) >= 3, 'too few widths')
    run.expect(len(wide) == 1, 'no wide frame with candidates')
    run.expect(all(f.complete for f in frames), 'a frame was refused')
    run.expect(trace_length(run) < TRACE_LIMIT, 'trace too long')
    return run


# readout timing of the RTL, which the model leaves out, as measured in
# simulation: the first label record is taken 3 cycles after the mask beat
# of the frame's last pixel is due, the next every 4 cycles, and a stall on
# rec_ready delays the readout by its length less the 29 cycles that the
# record FIFO absorbs
READOUT_START = 3
READOUT_STEP = 4
STALL_ABSORBED = 29


def case_losses():
    run = WideRun('wide_losses', seed=4111)
    width = 2560
    period = width + km.BLANKING
    run.thresholds(0)

    # bursts of frames aborted in their first row, back to back from idle.
    # The first frame starts in the cycle after the last error, so that its
    # grid points carry the last burst's frame ends.
    bursts = cases.FIRST_FRAME
    start = cases.abort_chain(run, bursts, cases.ABORT_BURSTS)

    # steep cracks four apart, a label each: the 513th and later are refused
    # beyond x = 2,048
    image = cases.cell_background(run.rng, 11, width)
    for x in range(8, width - 8, 4):
        steep_crack(image, x, 3000, 1.3, lean=0)
    cycle = run.frame(cases.finish_image(image), start)
    last_pixel = cycle - km.BLANKING - 1

    # a blank frame on the next grid point, whose tile records pass every
    # 64 cycles over the first frame's readout
    second_start = cycle
    cycle = run.frame(cases.finish_image(cases.cell_background(run.rng, 1,
                                                               width)), cycle)

    # one stall as the readout starts moves the last label record onto the
    # cycle in which a tile record of the second frame arrives, so that the
    # frame record comes next; 87 and 88 cycles both hit it
    stall = last_pixel + km.mask_latency(width) + READOUT_START
    stall_length = 88
    run.event(stall, km.EVENT_READY_LOW, data=stall_length)

    # loss counters once both frames are out
    probe = cycle - km.BLANKING - 1 + km.mask_latency(width) + 100
    for address in (km.ADDR_LABEL_LOSSES, km.ADDR_MERGE_LOSSES,
                    km.ADDR_RECORD_LOSSES, km.ADDR_FRAMES, km.ADDR_STATUS):
        run.read(probe, address)
        probe += cases.ACCESS_GAP

    # a frame aborted in its first row after idle, and a 16 x 1 frame from
    # idle 15 cycles after it
    between = probe
    cases.first_row_abort(run, between, 1, 'missing')
    narrow = 16
    cycle = run.frame(cases.blank_row(narrow), between + 15)

    # alone at the end, from idle, a first row that stops with pix_eof
    # beyond x = 2,048. Its frame end waits for five grid points of the idle
    # grid, so its record comes long after the trace.
    lone = cycle - km.BLANKING + km.mask_latency(narrow)
    end = cases.first_row_abort(run, lone, 3000, 'eof')
    for address in (km.ADDR_STATUS, km.ADDR_PROTOCOL_ERRORS, km.ADDR_FRAMES):
        run.read(end, address)
        end += cases.ACCESS_GAP
    run.idle_until(end)
    model = run.build()
    run.resolve_reads()

    frames = model.frames
    wide = [f for f in frames if f.width == width]
    result = wide[0].output['result']
    feat = wide[0].output['feat']
    refused = [int(x) for x in np.flatnonzero(feat.candidate[ROW]
                                              & (result.labels[ROW] < 0))]
    frame_beat = wide[0].output['frame'][0]
    reads = [(a.event.address, v) for a, v in model.reads]
    last_label = max(result.allocated)
    last_push = (stall + READOUT_STEP * (len(result.allocated) - 1)
                 + stall_length - STALL_ABSORBED)
    # tile records reach the record FIFO a cycle after the model's pass
    tile_arrivals = [second_start + column * 64 + 63 + 5 * period
                     + km.LINK_STAGE + 1 for column in range(width // 64)]
    first_frame_tiles = start + 10 * period + width - 1 + 5 * period \
        + km.LINK_STAGE + 1
    aborts = cases.first_row_aborts(model)
    numbers = [(beat >> 52) & 0xFF for beat in model.frame_beats]
    index = next(k for k, f in enumerate(frames) if f is wide[1])
    run.summary = [
        'labels %d, refused %d (x %s), merge losses %d, frame record '
        '%016x' % (len(result.allocated), result.label_losses,
                   '%d to %d' % (refused[0], refused[-1]) if refused else '-',
                   result.merge_losses, frame_beat),
        'stall %d+%d, last label record about %d, second frame tile records '
        '%d to %d' % (stall, stall_length, last_push, tile_arrivals[0],
                      tile_arrivals[-1]),
        'aborted in row 0: %d frames, errors %d, frame records %d; '
        'frames %s' % (len(aborts), len(model.errors), len(model.frame_beats),
                       ', '.join('%d:%dx%d%s' % (
                           f.start, f.width, len(f.rows),
                           ' aborted' if f.aborted else '')
                           for f in frames[index - 1:])),
        'reads: %s' % ', '.join('%02x=%04x' % read for read in reads)]
    run.expect(len(result.allocated) == km.LABELS and result.label_losses > 0
               and result.merge_losses == 0, 'no label refused')
    run.expect(len(refused) == result.label_losses
               and all(x > 2048 for x in refused),
               'refusals before x = 2,048')
    run.expect((frame_beat >> 41) & 0x3FF == result.label_losses,
               'label losses in the frame record')
    run.expect(reads == [(km.ADDR_LABEL_LOSSES, result.label_losses),
                         (km.ADDR_MERGE_LOSSES, 0),
                         (km.ADDR_RECORD_LOSSES, 0),
                         (km.ADDR_FRAMES, index + 1),
                         (km.ADDR_STATUS, 1),
                         (km.ADDR_STATUS, 1),
                         (km.ADDR_PROTOCOL_ERRORS, len(aborts)),
                         (km.ADDR_FRAMES, len(frames))],
               'reads %s' % reads)
    run.expect(not result.segments[last_label].merged,
               'the last label record has one beat')
    run.expect(len(wide) == 2 and second_start == start + 11 * period
               and not wide[1].output['feat'].candidate.any(),
               'second frame')
    run.expect(first_frame_tiles < stall
               and stall + stall_length < tile_arrivals[0],
               'a tile record arrives during the stall')
    run.expect(last_push in tile_arrivals
               or last_push + 1 in tile_arrivals,
               'no tile record meets the last label record')

    # frames aborted in their first row
    run.expect(len(aborts) == 10 * len(cases.ABORT_BURSTS) + 2
               and all(f.complete or f.abort_row == 0 for f in frames),
               'frames aborted in row 0')
    run.expect(len(model.errors) == len(aborts), 'errors %d' %
               len(model.errors))
    run.expect(numbers == list(range(len(frames))), 'frame numbers')
    run.expect(all(f.output['frame'] == [km.frame_record(f.number, True,
                                                         0, 0, 0)]
                   for f in aborts), 'frame records of the aborted frames')
    chain = bursts
    for number, (spacing, column, _) in enumerate(cases.ABORT_BURSTS):
        burst = aborts[10 * number:10 * number + 10]
        run.expect([f.start for f in burst]
                   == [chain + k * spacing for k in range(10)]
                   and all(f.abort_cycle == f.start + column for f in burst),
                   'burst %d apart' % spacing)
        chain = burst[-1].abort_cycle + 1 if burst else chain
    run.expect(wide[0].start == chain and len(wide[0].rows) > 5,
               'the last burst\'s frame ends wait for the first frame')
    later = frames[index + 1:]
    run.expect(len(later) == 3, '%d frames after the second' % len(later))
    if len(later) == 3:
        middle, after, last = later
        run.expect(middle.abort_row == 0 and middle.start >= wide[1].idle_from
                   and after.complete and after.start == middle.start + 15
                   and after.start >= middle.idle_from,
                   'the frame aborted between two frames')
        run.expect(last.abort_row == 0 and last.start == lone
                   and lone >= after.idle_from
                   and last.abort_cycle == lone + 3000, 'the last frame')
    run.expect(lone + 5 * (LINE_PIXELS + km.BLANKING) > trace_length(run),
               'the last frame record is due within the trace')
    run.expect(trace_length(run) < TRACE_LIMIT, 'trace too long')
    return run


CASES = [case_workload, case_ends, case_widths, case_tiles, case_segments,
         case_labels, case_backtoback, case_resets, case_regs, case_random,
         case_losses]

# the register run twice, as in the block's list
RUNS = ['+test=wide_workload', '+test=wide_ends', '+test=wide_widths',
        '+test=wide_tiles', '+test=wide_segments', '+test=wide_labels',
        '+test=wide_backtoback', '+test=wide_resets', '+test=wide_regs',
        '+test=wide_regs +reg_phase_ps=1000', '+test=wide_random',
        '+test=wide_losses']


def main():
    cases.HEADER = ('// generated by tests/cases/generate_4096.py from the '
                    'reference model, do not edit\n')
    names = sys.argv[1:]
    failed = False
    for case in CASES:
        name = 'wide_' + case.__name__[len('case_'):]
        if names and name not in names:
            continue
        run = case()
        run.write_files(HERE)
        status = 'ok' if all(run.checks) else 'CHECK FAILED: ' + '; '.join(
            run.failures)
        failed |= not all(run.checks)
        print('%s: %d cycles, last mask beat due %d, %d mask, %d seg, %d tile, '
              '%d frame beats, %s' % (
                  run.name, trace_length(run), last_mask_due(run.model),
                  len(run.model.mask), len(run.model.segments),
                  len(run.model.tiles), len(run.model.frame_beats), status))
        for line in getattr(run, 'summary', []):
            print('  ' + line)
    with open(RUN_LIST, 'w') as handle:
        handle.write(''.join(line + '\n' for line in RUNS))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
