# usage: generate.py OUT_DIR

import os
import random
import sys
import types

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))
import kuduro_mcd as model  # noqa: E402

BLANKING = 64


def in_core(x, y, width, height):
    return 5 <= x < width - 5 and 5 <= y < height - 5


def line(slope_rows, slope_columns, x0, y0, length, orientation):
    pixels = {}
    for step in range(length):
        if slope_rows <= slope_columns:
            x = x0 + step
            y = y0 + (step * slope_rows + slope_columns // 2) // slope_columns
        else:
            y = y0 + step
            x = x0 + (step * slope_columns + slope_rows // 2) // slope_rows
        pixels[(x, y)] = (1, orientation)
    return pixels


def scatter(rng, width, height, density, bins):
    pixels = {}
    for y in range(5, height - 5):
        for x in range(5, width - 5):
            if rng.random() < density:
                pixels[(x, y)] = (rng.randint(0, 1), rng.randrange(bins))
    return pixels


def cracks(rng, width, height, count):
    pixels = {}
    for _ in range(count):
        orientation = rng.randrange(8)
        x, y = rng.randrange(5, width - 5), rng.randrange(5, height - 5)
        for _ in range(rng.randint(3, 40)):
            if in_core(x, y, width, height):
                pixels[(x, y)] = (rng.randint(0, 1), (orientation + rng.choice((0, 0, 0, 1, 7))) & 7)
            x += rng.choice((-1, 0, 1, 1))
            y += rng.choice((0, 0, 1))
    return pixels


def stream_word(x, y, width, height, number, pixels, aborted):
    strong, orientation = pixels.get((x, y), (0, 0))
    candidate = int((x, y) in pixels)
    last = x == width - 1 and y == height - 1
    return (1 | int(x == 0 and y == 0) << 1 | int(x == width - 1) << 2 | int(last) << 3
            | int(aborted and last) << 4 | candidate << 5 | (strong & candidate) << 6
            | (orientation if candidate else 0) << 7 | x << 10 | y << 21 | number << 32)


def write_case(folder, name, frames, ready_low=False, before=()):
    """frames and before: lists of (width, height, pixels, gap in line periods, aborted).
    The frames in before are cut by a reset and not checked."""
    cycles = [0] * 20
    reset_cycle = 0
    if before:
        for number, (width, height, pixels, gap, aborted) in enumerate(before):
            for y in range(height):
                cycles += [stream_word(x, y, width, height, number, pixels, aborted) for x in range(width)]
                cycles += [0] * BLANKING
        reset_cycle = len(cycles) - 700
        cycles = cycles[:reset_cycle] + [0] * 40

    mask = []
    records = []
    label_losses = 0
    merge_losses = 0
    next_label = 0
    for number, (width, height, pixels, gap, aborted) in enumerate(frames):
        cycles += [0] * (gap * (width + BLANKING))
        candidate = np.zeros((height, width), bool)
        strong = np.zeros((height, width), bool)
        bins = np.zeros((height, width), np.int64)
        for (x, y), (pixel_strong, orientation) in pixels.items():
            assert in_core(x, y, width, height), (name, x, y)
            candidate[y, x] = True
            strong[y, x] = bool(pixel_strong)
            bins[y, x] = orientation
        result = model.link(types.SimpleNamespace(candidate=candidate, strong=strong, bins=bins), next_label)
        next_label = result.next_label
        label_losses += result.label_losses
        merge_losses += result.merge_losses
        for y in range(height):
            cycles += [stream_word(x, y, width, height, number, pixels, aborted) for x in range(width)]
            cycles += [0] * BLANKING
            for x in range(width):
                label = int(result.labels[y, x])
                marks = (int(x == 0 and y == 0) << 15 | int(x == width - 1) << 14
                         | int(x == width - 1 and y == height - 1) << 13)
                mask.append(marks | (label >= 0) << 9 | max(label, 0))
        beats = model.segment_records(number, result)
        while beats:
            if beats[0] >> 60 == model.RECORD_SEGMENT:
                records += [1, beats[0], beats[1]]
                beats = beats[2:]
            else:
                records += [0, beats[0], 0]
                beats = beats[1:]
        records += [0, model.frame_record(number, aborted, result.label_losses, result.merge_losses, 0), 0]
    cycles += [0] * 6000

    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, 'stream.hex'), 'w') as handle:
        handle.write(''.join('%016x\n' % word for word in cycles))
    with open(os.path.join(path, 'mask.hex'), 'w') as handle:
        handle.write(''.join('%04x\n' % word for word in mask))
    with open(os.path.join(path, 'records.hex'), 'w') as handle:
        handle.write(''.join('%016x\n' % word for word in records))
    with open(os.path.join(path, 'config.hex'), 'w') as handle:
        for word in (len(cycles), len(mask), len(records) // 3, int(ready_low), label_losses, merge_losses,
                     reset_cycle):
            handle.write('%08x\n' % word)
    return records


def main(folder):
    rng = random.Random(7)
    cases = []

    # straight cracks at slopes 1/8 to 8 give one segment each
    frames = []
    for rows, columns in ((1, 8), (1, 4), (1, 2), (1, 1), (2, 1), (4, 1), (8, 1)):
        frames.append((256, 80, line(rows, columns, 10, 8, 60, (rows * 3) & 7), 0, False))
    records = write_case(folder, 'lines', frames)
    assert sum(1 for index in range(1, len(records), 3) if records[index] >> 60 == model.RECORD_SEGMENT) == 7
    cases.append('lines')

    # one label on every second pixel of a row, between fresh labels, then runs of three labels
    pixels = {(x, 10): (0, 0) for x in range(10, 200)}
    for y in range(11, 20):
        for x in range(10, 200, 2):
            pixels[(x, y)] = (1, 0)
    for x in range(11, 200, 2):
        pixels[(x, 15)] = (0, 4)
    for y in range(24, 30):
        for x in range(10, 200, 3):
            pixels[(x, y)] = (0, 2)
            pixels[(x + 1, y)] = (0, 6)
            pixels[(x + 2, y)] = (0, 4)
    write_case(folder, 'alternate', [(256, 40, pixels, 0, False)])
    cases.append('alternate')

    # three labels around one pixel: left bin 3, upper left 5, upper right 4,
    # the pixel 4 and nothing straight above; one upper neighbour is used, so
    # at most one merge is recorded
    pixels = {}
    for y in range(6, 20):
        pixels[(20, y)] = (0, 3)
        pixels[(40, y)] = (0, 5)
        pixels[(60, y)] = (0, 4)
    for x in range(21, 30):
        pixels[(x, 20)] = (0, 3)
    pixels[(40, 20)] = (0, 5)
    pixels[(42, 20)] = (0, 4)
    for x in range(43, 60):
        pixels[(x, 19)] = (0, 4)
    pixels[(30, 21)] = (0, 3)
    pixels[(31, 21)] = (0, 4)
    for x in range(36, 42):
        pixels[(x, 21)] = (0, 4)
    pixels[(41, 22)] = (0, 4)
    pixels[(40, 21)] = (0, 3)
    write_case(folder, 'three_labels', [(96, 30, pixels, 0, False)])
    cases.append('three_labels')

    # chained merges in one row: A at 10 and B at 13, C at 30 and B at 33, B at
    # 40 and D at 42 in the row above, B joined in earlier rows; the row below
    # merges B into A, then A into C, then reads B again and meets D
    pixels = {}
    for x in range(13, 41):
        pixels[(x, 8)] = (0, 2)
    for y in range(9, 12):
        pixels[(13, y)] = (0, 2)
        pixels[(33, y)] = (0, 2)
        pixels[(40, y)] = (0, 2)
    for y in range(6, 12):
        pixels[(10, y)] = (0, 2)
        pixels[(30, y)] = (0, 2)
        pixels[(42, y)] = (0, 2)
    for x in (10, 11, 12, 13, 30, 31, 32, 33, 40, 41, 42):
        pixels[(x, 12)] = (1, 2)
    for x in range(8, 46):
        pixels[(x, 14)] = (0, 2)
    pixels[(12, 13)] = (0, 2)
    write_case(folder, 'chained_merges', [(64, 24, pixels, 0, False)])
    cases.append('chained_merges')

    # a run of 2,038 pixels in each of six rows
    pixels = {(x, y): (int(x % 7 == 0), 3) for y in range(5, 11) for x in range(5, 2043)}
    write_case(folder, 'long_run', [(2048, 16, pixels, 0, False)])
    cases.append('long_run')

    # 33 merges into one root in a row, of which the last is lost, and 32 merges into
    # 32 winners, with a candidate at the next row's first allowed pixel
    pixels = {(10 + 2 * column, y): (0, 1) for y in range(6, 12) for column in range(34)}
    pixels.update({(x, 12): (1, 1) for x in range(10, 80)})
    one_root = (128, 20, pixels, 0, False)
    pixels = {(5, 10): (0, 5)}
    for pair in range(32):
        x = 5 + 5 * pair
        pixels.update({(x, 8): (0, 5), (x + 2, 8): (1, 5)})
        pixels.update({(x + step, 9): (0, 5) for step in range(3)})
    many_roots = (256, 16, pixels, 0, False)
    write_case(folder, 'merges', [one_root, many_roots, one_root, many_roots])
    cases.append('merges')

    # 511 labels, then a back-to-back frame with a candidate at its first allowed pixel
    places = [(x, y) for y in range(6, 60, 2) for x in range(6, 250, 2)][:511]
    first = {place: (0, rng.randrange(8)) for place in places}
    second = {(5, 5): (1, 2), (6, 6): (0, 2), (7, 7): (0, 3), (20, 9): (0, 0)}
    second.update(cracks(rng, 256, 64, 20))
    write_case(folder, 'full', [(256, 64, first, 0, False), (256, 64, second, 0, False)])
    cases.append('full')

    # more than 512 labels in one frame
    pixels = {(x, y): (0, rng.randrange(8)) for y in range(6, 70, 2) for x in range(6, 250, 2)}
    write_case(folder, 'refuse', [(256, 80, pixels, 0, False), (256, 30, cracks(rng, 256, 30, 10), 3, False)])
    cases.append('refuse')

    # random frames, back to back and with gaps, one of them aborted
    frames = []
    for index in range(6):
        width = rng.choice((16, 32, 64, 100, 128))
        height = rng.choice((12, 20, 40))
        pixels = scatter(rng, width, height, rng.choice((0.2, 0.4, 0.7)), rng.choice((2, 3, 8)))
        frames.append((width, height, pixels, rng.choice((0, 0, 1)) if index else 0, index == 4))
    write_case(folder, 'random', frames)
    write_case(folder, 'random_ready', frames, ready_low=True)
    cases += ['random', 'random_ready']

    frames = [(64, 48, cracks(rng, 64, 48, 30), 0, False) for _ in range(4)]
    write_case(folder, 'cracks', frames, ready_low=True)
    cases.append('cracks')

    # dense frames with many merges in each row
    for seed in range(4):
        rng = random.Random(100 + seed)
        frames = []
        for index in range(5):
            width = rng.choice((64, 128, 256))
            height = rng.choice((16, 30))
            pixels = scatter(rng, width, height, rng.choice((0.3, 0.5, 0.8)), rng.choice((2, 3, 4)))
            frames.append((width, height, pixels, rng.choice((0, 0, 2)) if index else 0, False))
        write_case(folder, 'dense%d' % seed, frames, ready_low=bool(seed % 2))
        cases.append('dense%d' % seed)

    # a reset in the middle of a frame, then frames from reset values
    before = [(128, 40, scatter(rng, 128, 40, 0.4, 3), 0, False) for _ in range(2)]
    after = [(64, 20, scatter(rng, 64, 20, 0.4, 3), 0, False), (64, 20, cracks(rng, 64, 20, 10), 0, False)]
    write_case(folder, 'reset', after, ready_low=True, before=before)
    cases.append('reset')

    with open(os.path.join(folder, 'cases.txt'), 'w') as handle:
        handle.write('\n'.join(cases) + '\n')


if __name__ == '__main__':
    main(sys.argv[1])
