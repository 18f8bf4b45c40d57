#!/usr/bin/env python3
"""Writes the ECO revision's testbench runs under tests/cases from fixed seeds."""

import os
import sys
from contextlib import contextmanager
import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'tests', 'cases'))

import generate as cases  # noqa: E402

km = cases.km
OUTPUT = os.path.join(HERE, '..', 'tests', 'cases')

# at this HIGH_THRESHOLD some pairs at a two-bin step are strong, and some
# have one or two weak pixels
MIXED_HIGH = 0x0600
ARM_DEPTH = (3500.0, 4500.0)

# accesses before a first frame at cycle 256
EARLY_GAP = 80


class EcoRun(cases.Run):
    """A run whose expectations come from the ECO revision of the model."""

    start_control = None

    def thresholds(self, cycle, low=cases.LOW, high=cases.HIGH):
        if self.start_control is None:
            return super().thresholds(cycle, low, high)
        self.write(cycle, km.ADDR_CONTROL, self.start_control)
        self.write(cycle + EARLY_GAP, km.ADDR_LOW, low)
        self.write(cycle + 2 * EARLY_GAP, km.ADDR_HIGH, high)
        return cycle + 3 * EARLY_GAP

    def build(self, tail=None):
        if tail is not None:
            self.idle_until(self.cycle + tail)
        model = km.Model(self.trace(), cases.NUM_SCALES, eco=True).run(
            self.unchecked)
        hazards = model.registers.hazards
        assert not hazards, (self.name, hazards[:5])
        self.model = model
        return model


@contextmanager
def base_case_as_eco(name, start_control=None):
    """Lets a base case build an EcoRun under another name."""
    base = cases.Run

    class Renamed(EcoRun):
        def __init__(self, _, seed=1):
            super().__init__(name, seed)
            self.start_control = start_control

    cases.Run = Renamed
    try:
        yield
    finally:
        cases.Run = base


# images

def vee_frame(rng, height, width, count):
    """Cracks in pairs of arms from one point, 35 to 50 degrees apart, whose
    bins step by two near the point."""
    image = cases.cell_background(rng, height, width)
    for _ in range(count):
        x = rng.uniform(20, width - 20)
        y = rng.uniform(14, height - 14)
        angle = rng.uniform(0, 2 * np.pi)
        spread = np.radians(rng.uniform(35, 50))
        length = rng.uniform(12, 20)
        for direction in (angle, angle + spread):
            end = (x + length * np.cos(direction), y + length * np.sin(direction))
            cases.draw_crack(image, (x, y), end, rng.uniform(*ARM_DEPTH), 1.3)
    return cases.finish_image(image)


LOOSE_RULES = (
    lambda own, other: own,
    lambda own, other: other,
    lambda own, other: True,
)


def relaxed_link(feat, first_label, rule):
    """Links with a two-bin step that asks rule(own, other) for strength."""
    strict = km._two_bin_step

    def step(own_strong, other_strong, own_bin, other_bin):
        return strict(True, True, own_bin, other_bin) and rule(own_strong,
                                                              other_strong)

    km._two_bin_step = step
    try:
        return km.link(feat, first_label, two_bin=True)
    finally:
        km._two_bin_step = strict


def live_count(frame):
    return len(cases.live_segments(frame.output['result']))


# cases

def case_two_bin():
    run = EcoRun('two_bin', seed=1208)
    height, width = 48, 256
    period = width + km.BLANKING
    cycle = run.thresholds(0)
    run.read(cycle, km.ADDR_CONTROL)
    cycle = cases.FIRST_FRAME + 2 * cases.ACCESS_GAP

    first = vee_frame(run.rng, height, width, 30)
    second = vee_frame(run.rng, height, width, 30)
    starts = []
    for image in (first, first, second, second):
        starts.append(cycle)
        cycle = run.frame(image, cycle)

    # mid-row writes apply from the next frame; each read queues behind its
    # write, so it reads the applied value
    run.write(starts[0] + 8 * period + 100, km.ADDR_CONTROL, 0x0001)
    run.read(starts[0] + 8 * period + 101, km.ADDR_CONTROL)
    run.write(starts[1] + 8 * period + 100, km.ADDR_HIGH, MIXED_HIGH)
    run.read(starts[1] + 8 * period + 101, km.ADDR_HIGH)
    run.write(starts[2] + 8 * period + 100, km.ADDR_CONTROL, 0xFFFE)
    run.read(starts[2] + 8 * period + 101, km.ADDR_CONTROL)
    run.write(starts[3] + 8 * period + 100, km.ADDR_HIGH, cases.HIGH)
    run.read(starts[3] + 8 * period + 101, km.ADDR_HIGH)

    # a write while idle applies at once
    idle = cycle - km.BLANKING - 1 + km.mask_latency(width) + 100
    run.write(idle, km.ADDR_CONTROL, 0x0001)
    run.read(idle + cases.ACCESS_GAP, km.ADDR_CONTROL)
    run.frame(first, idle + 2 * cases.ACCESS_GAP + 200)

    model = run.build(tail=cases.tail(width))
    run.resolve_reads()
    frames = model.frames
    live = [live_count(frame) for frame in frames]

    # in the third frame a rule that asked for the pixel alone, the
    # neighbour alone or neither to be strong would link more
    mixed = frames[2].output
    loose = [relaxed_link(mixed['feat'], frames[2].first_label, rule)
             for rule in LOOSE_RULES]
    run.checks += [
        [f.settings.control for f in frames] == [0, 1, 1, 0, 1],
        live[1] < live[0],
        live[2] < live[3],
        live[4] == live[1],
        all(not np.array_equal(mixed['result'].labels, result.labels)
            for result in loose),
        [value for access, value in model.reads
         if access.event.address == km.ADDR_CONTROL] == [0, 1, 0, 1],
    ]
    run.summary = [
        'settings per frame: %s' % ', '.join(
            '%x/%x control %d' % (f.settings.low, f.settings.high,
                                  f.settings.control) for f in frames),
        'live segments per frame: %s' % live,
        'third frame under looser rules: %s live segments' % [
            len(cases.live_segments(result)) for result in loose],
        'reads: %s' % ', '.join('%02x=%04x' % (a.event.address, v)
                                for a, v in model.reads)]
    return run


def case_two_bin_workload():
    with base_case_as_eco('two_bin_workload', start_control=0x0001):
        run = cases.case_workload()
    base = cases.case_workload()
    run.checks += [
        all(f.settings.control == 1 for f in run.model.frames),
        run.model.mask != base.model.mask,
    ]
    run.summary = run.summary[:2] + [
        'frame %d: %d live segments, %d with the bit at 0' % (
            frame.number, live_count(frame), live_count(other))
        for frame, other in zip(run.model.frames, base.model.frames)]
    return run


def case_two_bin_regs():
    with base_case_as_eco('two_bin_regs'):
        run = cases.case_regs()
    reads = [value for access, value in run.model.reads
             if access.event.address == km.ADDR_CONTROL]
    run.checks += [reads == [0, 1, 1]]
    return run


CASES = [case_two_bin, case_two_bin_workload, case_two_bin_regs]


def main():
    cases.HEADER = ('// generated by eco/generate_cases.py from the reference '
                    'model, do not edit\n')
    names = sys.argv[1:]
    failed = False
    for case in CASES:
        name = case.__name__[len('case_'):]
        if names and name not in names:
            continue
        run = case()
        run.write_files(OUTPUT)
        status = 'ok' if all(run.checks) else 'CHECK FAILED'
        failed |= not all(run.checks)
        print('%s: %d cycles, %d mask, %d seg, %d tile, %d frame beats, %s' % (
            run.name, len(run.model.trace.valid), len(run.model.mask),
            len(run.model.segments), len(run.model.tiles),
            len(run.model.frame_beats), status))
        for line in getattr(run, 'summary', []):
            print('  ' + line)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
