"""Reference model of Kuduro-MCD, written from the specification.

The model is bit-exact and cycle-free: it computes what every presented pixel,
record and register read must hold, and the cycle in which each mask beat is
due, without modelling the pipeline.
"""

from dataclasses import dataclass, field, replace

import numpy as np

FILTERS = (
    ((0, 0, 4, 20, 32, 20, 4, 0, 0), 5,
     (0, 1, 8, 20, 0, -20, -8, -1, 0), 5,
     (0, 4, 12, 0, -32, 0, 12, 4, 0), 5),
    ((4, 10, 20, 28, 32, 28, 20, 10, 4), 5,
     (8, 16, 20, 14, 0, -14, -20, -16, -8), 6,
     (16, 16, 0, -16, -32, -16, 0, 16, 16), 7),
    ((1, 4, 12, 24, 32, 24, 12, 4, 1), 5,
     (4, 12, 24, 24, 0, -24, -24, -12, -4), 6,
     (4, 12, 8, -12, -24, -12, 8, 12, 4), 6),
)

NMS_STEP = ((1, 0), (1, 1), (0, 1), (-1, 1))

MARGIN = 5
LABELS = 512
PENDING_ENTRIES = 32
LENGTH_MAX = (1 << 18) - 1
TILE = 64
LINK_STAGE = 21
MASK_STAGE = 28
BLANKING = 64

ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_LOW = 0x02
ADDR_HIGH = 0x03
ADDR_DARK = 0x04
ADDR_STATUS = 0x08
ADDR_PROTOCOL_ERRORS = 0x09
ADDR_LABEL_LOSSES = 0x0A
ADDR_MERGE_LOSSES = 0x0B
ADDR_RECORD_LOSSES = 0x0C
ADDR_FRAMES = 0x0D
ADDR_LINE_LIMIT = 0x0E
ID_VALUE = 0x4D43
CONTROL_LINK_TWO_BIN = 0x0001

RECORD_SEGMENT = 1
RECORD_MERGE = 2
RECORD_TILE = 3
RECORD_FRAME = 4


# largest line width of each level: the block (2,048) and the derivative
# (4,096), whose two wider x fields take the top bits of the entry's length
LINE_PIXELS = 2048
LEVELS = {
    2048: {'length_max': LENGTH_MAX, 'line_limit': 0x0000},
    4096: {'length_max': (1 << 16) - 1, 'line_limit': 0x1000},
}


def level(line_pixels):
    if line_pixels not in LEVELS:
        raise ValueError('no level with %d-pixel lines' % line_pixels)
    return LEVELS[line_pixels]


@dataclass(frozen=True)
class Settings:
    low: int = 0x300
    high: int = 0x400
    dark: int = 0x1000
    control: int = 0


def mask_latency(width):
    return 5 * (width + BLANKING) + MASK_STAGE


# filters

def _correlate(values, coefficients, shift, axis):
    # valid-mode correlation along one axis, then an arithmetic right shift
    count = values.shape[axis] - 8
    total = 0
    for index, coefficient in enumerate(coefficients):
        if coefficient:
            part = np.take(values, range(index, index + count), axis=axis)
            total = total + coefficient * part
    return np.asarray(total, dtype=np.int64) >> shift


def hessian(image, scale):
    """Dxx, Dyy and Dxy of one scale for every centre whose window fits."""
    g, shift_g, d, shift_d, e, shift_e = FILTERS[scale]
    pixels = np.asarray(image, dtype=np.int64)
    vertical_g = _correlate(pixels, g, shift_g, 0)
    vertical_d = _correlate(pixels, d, shift_d, 0)
    vertical_e = _correlate(pixels, e, shift_e, 0)
    dxx = _correlate(vertical_g, e, shift_e, 1)
    dyy = _correlate(vertical_e, g, shift_g, 1)
    dxy = _correlate(vertical_d, d, shift_d, 1)
    return dxx, dyy, dxy


def _fraction(v):
    return (v >> 2) + (v >> 3) + (v >> 5)


def ridge(dxx, dyy, dxy, scale):
    """Response r (0 to 8191) and orientation bin o of one scale."""
    a = (dxx - dyy) >> 1
    b = dxy
    t = (dxx + dyy) >> 1
    abs_a = np.abs(a)
    abs_b = np.abs(b)
    hi = np.maximum(abs_a, abs_b)
    lo = np.minimum(abs_a, abs_b)
    lam = t + hi + (lo >> 2) + (lo >> 3)
    if scale == 1:
        lam = 4 * lam
    elif scale == 2:
        lam = 2 * lam + (lam >> 2)
    response = np.clip(lam >> 2, 0, 8191)

    diagonal = np.where(a >= 0, np.where(b >= 0, 1, 7), np.where(b >= 0, 3, 5))
    orientation = np.where(abs_b <= _fraction(abs_a), np.where(a >= 0, 0, 4),
                           np.where(abs_a <= _fraction(abs_b),
                                    np.where(b >= 0, 2, 6), diagonal))
    return response, orientation


def response_map(image, num_scales=2):
    """R and bin per pixel, defined for 4 <= x < W - 4 and 4 <= y < H - 4."""
    height, width = image.shape
    best_r = np.zeros((height, width), dtype=np.int64)
    best_o = np.zeros((height, width), dtype=np.int64)
    inner_r = None
    for scale in range(num_scales):
        response, orientation = ridge(*hessian(image, scale), scale)
        if inner_r is None:
            inner_r, inner_o = response, orientation
        else:
            # the lower scale wins a tie
            better = response > inner_r
            inner_r = np.where(better, response, inner_r)
            inner_o = np.where(better, orientation, inner_o)
    best_r[4:height - 4, 4:width - 4] = inner_r
    best_o[4:height - 4, 4:width - 4] = inner_o
    return best_r, best_o


@dataclass
class Features:
    candidate: np.ndarray
    strong: np.ndarray
    bins: np.ndarray
    dark: np.ndarray
    response: np.ndarray


def features(image, settings, num_scales=2):
    """Candidates, strong flags, bins and dark pixels of one frame."""
    image = np.asarray(image, dtype=np.int64)
    height, width = image.shape
    response, bins = response_map(image, num_scales)
    inside = np.zeros((height, width), dtype=bool)
    if height > 2 * MARGIN and width > 2 * MARGIN:
        inside[MARGIN:height - MARGIN, MARGIN:width - MARGIN] = True

    survivor = np.zeros((height, width), dtype=bool)
    ys, xs = np.nonzero(inside)
    if len(ys):
        centre = response[ys, xs]
        direction = ((bins[ys, xs] + 1) >> 1) & 3
        step = np.array(NMS_STEP)[direction]
        before = response[ys - step[:, 1], xs - step[:, 0]]
        after = response[ys + step[:, 1], xs + step[:, 0]]
        survivor[ys, xs] = (centre > before) & (centre >= after)
    candidate = survivor & (response >= settings.low)
    strong = candidate & (response >= settings.high)

    dark = np.zeros((height, width), dtype=bool)
    if len(ys):
        level = image[ys, xs] + settings.dark
        below = np.ones(len(ys), dtype=bool)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if dx or dy:
                    below &= level < image[ys + dy, xs + dx]
        dark[ys, xs] = below
    return Features(candidate, strong, bins, dark, response)


# linker

def _bins_close(first, second):
    return (first - second) % 8 in (0, 1, 7)


def _two_bin_step(own_strong, other_strong, own_bin, other_bin):
    return bool(own_strong and other_strong
                and (other_bin - own_bin) % 8 in (2, 6))


@dataclass
class Segment:
    merged: bool = False
    winner: int = 0
    strong: bool = False
    length: int = 0
    xmin: int = 0
    xmax: int = 0
    ymin: int = 0
    ymax: int = 0

    def add_pixel(self, x, y, strong, limit=LENGTH_MAX):
        if self.length == 0:
            self.xmin = self.xmax = x
            self.ymin = self.ymax = y
        else:
            self.xmin = min(self.xmin, x)
            self.xmax = max(self.xmax, x)
            self.ymin = min(self.ymin, y)
            self.ymax = max(self.ymax, y)
        self.length = min(limit, self.length + 1)
        self.strong = self.strong or bool(strong)

    def absorb(self, other, limit=LENGTH_MAX):
        self.xmin = min(self.xmin, other.xmin)
        self.xmax = max(self.xmax, other.xmax)
        self.ymin = min(self.ymin, other.ymin)
        self.ymax = max(self.ymax, other.ymax)
        self.length = min(limit, self.length + other.length)
        self.strong = self.strong or other.strong


@dataclass
class LinkResult:
    labels: np.ndarray
    allocated: list
    segments: dict
    label_losses: int
    merge_losses: int
    merges_per_row: dict
    next_label: int
    last_row_translations: int = 0
    merge_log: list = field(default_factory=list)


def link(feat, first_label, rows=None, two_bin=False, line_pixels=LINE_PIXELS):
    """Labels a frame in raster order; returns labels (-1 for none).

    two_bin is LINK_TWO_BIN of the ECO revision: two strong pixels whose bins
    are two apart also link. line_pixels selects the level, which sets where
    a segment's length saturates.
    """
    length_max = level(line_pixels)['length_max']
    candidate, strong, bins = feat.candidate, feat.strong, feat.bins
    height, width = candidate.shape
    rows = height if rows is None else rows
    labels = np.full((height, width), -1, dtype=np.int64)
    segments = {}
    allocated = []
    next_label = first_label
    label_losses = 0
    merge_losses = 0
    merges_per_row = {}
    last_row = {}
    translations = 0
    merge_log = []

    for y in range(rows):
        pending = []
        for x in np.nonzero(candidate[y])[0]:
            x = int(x)
            own_bin = bins[y, x]

            def qualifies(yy, xx):
                if not (0 <= xx < width and labels[yy, xx] >= 0):
                    return False
                if _bins_close(bins[yy, xx], own_bin):
                    return True
                return two_bin and _two_bin_step(strong[y, x], strong[yy, xx],
                                                 own_bin, bins[yy, xx])

            left = int(labels[y, x - 1]) if qualifies(y, x - 1) else None
            upper = None
            if y > 0:
                for dx in (0, -1, 1):
                    if qualifies(y - 1, x + dx):
                        upper = int(labels[y - 1, x + dx])
                        break
            if upper is not None:
                if upper in last_row:
                    translations += 1
                    upper = last_row[upper]
                for entry in pending:
                    if entry[0] == upper:
                        upper = entry[1]
                        break

            if left is not None:
                label = left
                if upper is not None and upper != left:
                    if len(pending) < PENDING_ENTRIES:
                        for entry in pending:
                            if entry[1] == upper:
                                entry[1] = left
                        pending.append([upper, left])
                        merge_log.append((y, x, upper, left))
                    else:
                        merge_losses += 1
            elif upper is not None:
                label = upper
            elif len(allocated) == LABELS:
                label_losses += 1
                continue
            else:
                label = next_label
                next_label = (next_label + 1) % LABELS
                allocated.append(label)
                segments[label] = Segment()

            labels[y, x] = label
            segments[label].add_pixel(x, y, strong[y, x], length_max)

        for loser, winner in pending:
            segments[winner].absorb(segments[loser], length_max)
            segments[loser] = Segment(merged=True, winner=winner)
        if pending:
            merges_per_row[y] = len(pending)
        last_row = {loser: winner for loser, winner in pending}

    return LinkResult(labels, allocated, segments, label_losses, merge_losses,
                      merges_per_row, next_label, translations, merge_log)


# records

def segment_records(frame_number, result):
    beats = []
    for label in result.allocated:
        entry = result.segments[label]
        if entry.merged:
            beats.append((RECORD_MERGE << 60) | (frame_number << 52)
                         | (label << 43) | (entry.winner << 34))
        else:
            beats.append((RECORD_SEGMENT << 60) | (frame_number << 52)
                         | (label << 43) | (int(entry.strong) << 42)
                         | (entry.length << 24))
            # bit 11 of x goes where the block's format has 0
            beats.append(((entry.xmin & 0x7FF) << 53)
                         | ((entry.xmax & 0x7FF) << 42)
                         | (entry.ymin << 31) | (entry.ymax << 20)
                         | ((entry.xmin >> 11) << 19)
                         | ((entry.xmax >> 11) << 18))
    return beats


def tile_record(frame_number, tile_row, tile_column, candidates, dark):
    return ((RECORD_TILE << 60) | (frame_number << 52) | (tile_row << 47)
            | ((tile_column & 0x1F) << 42) | (candidates << 29) | (dark << 16)
            | ((tile_column >> 5) << 15))


def tile_counts(feat, height, width):
    counts = []
    for tile_row in range((height + TILE - 1) // TILE):
        for tile_column in range((width + TILE - 1) // TILE):
            rows = slice(tile_row * TILE, min(height, (tile_row + 1) * TILE))
            cols = slice(tile_column * TILE,
                         min(width, (tile_column + 1) * TILE))
            counts.append((tile_row, tile_column,
                           int(feat.candidate[rows, cols].sum()),
                           int(feat.dark[rows, cols].sum())))
    return counts


def frame_record(frame_number, aborted, label_losses, merge_losses,
                 record_losses):
    return ((RECORD_FRAME << 60) | (frame_number << 52) | (int(aborted) << 51)
            | (min(label_losses, 1023) << 41) | (min(merge_losses, 1023) << 31)
            | (min(record_losses, 255) << 23))


def mask_word(cycle, latency, unspecified, sof, eol, eof, bit, label):
    return ((cycle << 40) | (latency << 24) | (int(unspecified) << 23)
            | (int(sof) << 15) | (int(eol) << 14) | (int(eof) << 13)
            | (int(bit) << 12) | label)


RESET_MARK = (1 << 64) - 1


# single frame, for tests and calibration

@dataclass
class FrameOutput:
    feat: Features
    result: LinkResult
    segment_beats: list
    tile_beats: list
    frame_beat: int


def run_frame(image, settings=Settings(), num_scales=2, frame_number=0,
              first_label=0, line_pixels=LINE_PIXELS):
    image = np.asarray(image, dtype=np.int64)
    height, width = image.shape
    if width > line_pixels:
        raise ValueError('a %d-pixel row is longer than the level allows'
                         % width)
    feat = features(image, settings, num_scales)
    result = link(feat, first_label,
                  two_bin=bool(settings.control & CONTROL_LINK_TWO_BIN),
                  line_pixels=line_pixels)
    tiles = [tile_record(frame_number, *count)
             for count in tile_counts(feat, height, width)]
    return FrameOutput(feat, result, segment_records(frame_number, result),
                       tiles,
                       frame_record(frame_number, False, result.label_losses,
                                    result.merge_losses, 0))


# trace

@dataclass
class Trace:
    """Per-cycle input words and the timed events of one run."""
    valid: np.ndarray
    sof: np.ndarray
    eol: np.ndarray
    eof: np.ndarray
    data: np.ndarray
    events: list = field(default_factory=list)

    @classmethod
    def from_words(cls, words, events=()):
        words = np.asarray(words, dtype=np.int64)
        return cls((words >> 19) & 1 == 1, (words >> 18) & 1 == 1,
                   (words >> 17) & 1 == 1, (words >> 16) & 1 == 1,
                   words & 0xFFFF, list(events))

    def words(self):
        return ((self.valid.astype(np.int64) << 19)
                | (self.sof.astype(np.int64) << 18)
                | (self.eol.astype(np.int64) << 17)
                | (self.eof.astype(np.int64) << 16) | self.data)


@dataclass
class Event:
    cycle: int
    kind: int
    address: int = 0
    flags: int = 0
    data: int = 0
    alternative: int = None

    def words(self):
        first = ((self.cycle << 32) | (self.kind << 28) | (self.address << 22)
                 | (self.flags << 16) | self.data)
        if self.alternative is None:
            return [first]
        return [first, (self.cycle << 32) | self.alternative]


EVENT_WRITE = 1
EVENT_READ = 2
EVENT_READ_EITHER = 3
EVENT_PIX_RESET = 4
EVENT_REG_RESET = 5
EVENT_BOTH_RESET = 6
EVENT_READY_LOW = 7
EVENT_READY_RANDOM = 8

# host and crossing delays in clk_pix cycles, as bounds: the request reaches
# the pixel domain within REQUEST_DELAY of the access start, and the access
# ends within ACCESS_TAIL of its application
PIX_PER_REG = 3
REQUEST_DELAY = (2, 18)
ACCESS_TAIL = (20, 70)
SOF_LEAD = 8


@dataclass
class FrameInfo:
    number: int
    start: int
    width: int = 0
    rows: list = field(default_factory=list)
    row_starts: list = field(default_factory=list)
    complete: bool = False
    aborted: bool = False
    abort_row: int = None
    abort_cycle: int = None
    reset_cycle: int = None
    idle_from: int = None
    settings: Settings = None
    first_label: int = 0
    output: dict = None


@dataclass
class Access:
    event: Event
    start: tuple = None
    arrival: tuple = None
    applied: tuple = None
    end: tuple = None
    value: object = None
    dropped: bool = False


class ProtocolTracker:
    """Follows frames, the grid, idleness and protocol errors per cycle."""

    def __init__(self, trace, reset_windows, line_pixels=LINE_PIXELS):
        self.trace = trace
        self.reset_windows = sorted(reset_windows)
        self.line_pixels = line_pixels

    def run(self):
        trace = self.trace
        items = []
        errors = []
        self.frame = None
        self.busy_until = 0
        self.ignoring = False
        frame_count = 0
        grid_origin = None
        period = None
        last_frame_end = None
        blocked_until = -1
        resets = list(self.reset_windows)

        def abort(cycle, presented):
            errors.append(cycle)
            self.ignoring = True
            self._finish(cycle, presented, True)

        for cycle in range(len(trace.valid)):
            while resets and resets[0][0] <= cycle:
                start, end = resets.pop(0)
                if self.frame is not None:
                    self.frame.reset_cycle = start
                    self.frame = None
                self.busy_until = 0
                self.ignoring = False
                blocked_until = end + SOF_LEAD
                frame_count = 0
                grid_origin = None
                last_frame_end = None
                items.append(('reset', start, end))
            if cycle < blocked_until:
                continue

            valid = bool(trace.valid[cycle])
            sof = valid and bool(trace.sof[cycle])
            eol = valid and bool(trace.eol[cycle])
            eof = valid and bool(trace.eof[cycle])
            frame = self.frame

            if frame is None:
                if not sof:
                    continue
                idle = cycle >= self.busy_until
                if self.ignoring and not idle:
                    continue
                if idle:
                    grid_origin = cycle
                    width_hint = 0
                elif (last_frame_end is not None and cycle >= last_frame_end
                      and (cycle - grid_origin) % period == 0):
                    width_hint = period - BLANKING
                else:
                    errors.append(cycle)
                    self.ignoring = True
                    continue
                self.ignoring = False
                frame = FrameInfo(frame_count % 256, cycle, width=width_hint)
                frame.row_starts = [cycle]
                frame_count += 1
                items.append(frame)
                self.frame = frame
                self.row = 0
                self.column = 0
                self.pixels = []
            else:
                if self.column == 0 and self.row > 0:
                    row_start = frame.start + self.row * period
                    if cycle < row_start:
                        if valid:
                            abort(cycle, self.row)
                        continue
                    if not valid or sof:
                        abort(cycle, self.row)
                        continue
                    frame.row_starts.append(cycle)
                elif not valid or sof:
                    abort(cycle, self.row)
                    continue
                elif self.row == 0 and self.column >= self.line_pixels:
                    abort(cycle, 0)
                    continue

            self.pixels.append(int(trace.data[cycle]))
            self.column += 1
            if self.row == 0 and eol:
                width = self.column
                if (width % 4 or width < 16 or width > self.line_pixels
                        or (frame.width and width != frame.width)):
                    abort(cycle, 0)
                    continue
                frame.width = width
                period = width + BLANKING
            elif self.row > 0 and (eol != (self.column == frame.width)):
                abort(cycle, self.row)
                continue
            if eof and not eol:
                abort(cycle, self.row)
                continue
            if eol:
                frame.rows.append(np.array(self.pixels, dtype=np.int64))
                self.pixels = []
                self.column = 0
                self.row += 1
                if eof:
                    last_frame_end = frame.start + self.row * period
                    self._finish(cycle, self.row, False)

        if self.frame is not None:
            self.frame.reset_cycle = len(trace.valid)
        return items, errors

    def _finish(self, cycle, presented, aborted):
        frame = self.frame
        frame.aborted = aborted
        frame.complete = not aborted
        if aborted:
            frame.abort_row = presented
            frame.abort_cycle = cycle
            frame.rows = frame.rows[:presented]
        if presented > 0:
            last_pixel = frame.row_starts[presented - 1] + frame.width - 1
            self.busy_until = max(self.busy_until,
                                  last_pixel + mask_latency(frame.width) + 1)
        else:
            self.busy_until = max(self.busy_until, cycle + 1)
        frame.idle_from = self.busy_until
        self.frame = None


class Model:
    """Runs a whole trace with its events and gives the expected outputs.

    eco selects the ECO revision, in which CONTROL holds LINK_TWO_BIN. In the
    base revision CONTROL reads 0 and its writes change nothing. line_pixels
    is the level's largest line width: 2,048 for the block, 4,096 for the
    derivative.
    """

    def __init__(self, trace, num_scales=2, eco=False, line_pixels=LINE_PIXELS):
        level(line_pixels)
        self.trace = trace
        self.num_scales = num_scales
        self.eco = eco
        self.line_pixels = line_pixels

    def _reset_windows(self):
        windows = []
        for event in self.trace.events:
            if event.kind == EVENT_PIX_RESET:
                windows.append((event.cycle, event.cycle + event.data))
            elif event.kind == EVENT_BOTH_RESET:
                windows.append((event.cycle,
                                event.cycle + event.data * PIX_PER_REG))
        return windows

    def run(self, unchecked=0):
        """unchecked: bit k drops the segment and tile records of frame k."""
        trace = self.trace
        tracker = ProtocolTracker(trace, self._reset_windows(),
                                  self.line_pixels)
        items, errors = tracker.run()
        self.errors = errors
        self.items = items

        # settings per frame come from the register accesses
        self.registers = RegisterModel(self, items, errors)
        self.registers.schedule()

        mask, segments, tiles, frame_beats = [], [], [], []
        next_label = 0
        self.frames = []
        marked = unchecked
        for item in items:
            if isinstance(item, tuple):
                for stream in (mask, segments, tiles, frame_beats):
                    stream.append(RESET_MARK)
                next_label = 0
                continue
            frame = item
            frame.settings = self.registers.settings_at_sof(frame.start)
            frame.first_label = next_label
            out = self._frame_outputs(frame)
            frame.output = out
            self.frames.append(frame)
            next_label = out['next_label']
            mask.extend(out['mask'])
            skipped = frame.number < 32 and (unchecked >> frame.number) & 1
            if not skipped:
                segments.extend(out['segments'])
                tiles.extend(out['tiles'])
            frame_beats.extend(out['frame'])
            if frame.aborted and frame.number < 32:
                marked |= 1 << frame.number
        self.mask = mask
        self.segments = segments
        self.tiles = tiles
        self.frame_beats = frame_beats
        self.unchecked = marked
        self.reads = self.registers.reads()
        return self

    def _frame_outputs(self, frame):
        width = frame.width
        latency = mask_latency(width) if width else 0
        rows = len(frame.rows)
        out = {'mask': [], 'segments': [], 'tiles': [], 'frame': [],
               'next_label': frame.first_label}
        if rows == 0 or width == 0:
            if frame.reset_cycle is None:
                out['frame'].append(frame_record(frame.number, True, 0, 0, 0))
            return out
        image = np.stack(frame.rows)
        if frame.reset_cycle is not None and not frame.complete \
                and not frame.aborted:
            # keep the partial row too: every output the reset lets out
            # depends only on pixels accepted before it
            done = frame.reset_cycle
            partial = [int(self.trace.data[c])
                       for c in range(frame.row_starts[0] + rows * (width + 64),
                                      min(done, frame.row_starts[0]
                                          + rows * (width + 64) + width))]
            extra = np.zeros((1, width), dtype=np.int64)
            extra[0, :len(partial)] = partial
            image = np.vstack([image, extra, np.zeros((6, width), np.int64)])
        complete = frame.complete
        feat = features(image, frame.settings, self.num_scales)
        # a frame cut by a reset has no known end, so its tiles are full
        height = image.shape[0] if complete or frame.aborted else 2048
        result = link(feat, frame.first_label, two_bin=bool(
            frame.settings.control & CONTROL_LINK_TWO_BIN),
            line_pixels=self.line_pixels)
        out['next_label'] = result.next_label
        out['result'] = result
        out['feat'] = feat
        out['image'] = image[:rows]
        period = width + BLANKING
        origin = frame.row_starts[0]
        limit = frame.reset_cycle if frame.reset_cycle is not None else None
        presented = rows
        for y in range(presented):
            for x in range(width):
                cycle = origin + y * period + x
                if limit is not None and cycle + latency >= limit:
                    break
                label = int(result.labels[y, x])
                unspecified = frame.aborted and y >= presented - MARGIN
                out['mask'].append(mask_word(
                    cycle, latency, unspecified, x == 0 and y == 0,
                    x == width - 1, (frame.aborted or complete)
                    and x == width - 1 and y == presented - 1,
                    label >= 0 and not unspecified,
                    label if label >= 0 and not unspecified else 0))
        if frame.aborted:
            out['frame'].append(frame_record(frame.number, True,
                                             result.label_losses,
                                             result.merge_losses, 0))
            return out
        for tile_row, tile_column, count, dark in tile_counts(feat, height,
                                                               width):
            last_y = min(height, (tile_row + 1) * TILE) - 1
            last_x = min(width, (tile_column + 1) * TILE) - 1
            passes = origin + last_y * period + last_x + 5 * period + LINK_STAGE
            if complete or (limit is not None and passes < limit):
                out['tiles'].append(tile_record(frame.number, tile_row,
                                                tile_column, count, dark))
        if complete:
            out['segments'] = segment_records(frame.number, result)
            out['frame'].append(frame_record(frame.number, False,
                                             result.label_losses,
                                             result.merge_losses, 0))
        return out


class RegisterModel:
    """Register file, settings timeline and the host's accesses.

    Host and crossing timing is only bounded, so every time is a (lo, hi)
    interval, and an outcome that depends on where inside it an event falls
    is reported as a hazard for the case generator to avoid.
    """

    SETTINGS = (ADDR_CONTROL, ADDR_HIGH, ADDR_DARK)

    def __init__(self, model, items, errors):
        self.model = model
        self.items = items
        self.errors = errors
        self.hazards = []
        events = model.trace.events
        self.accesses = [Access(e) for e in events
                         if e.kind in (EVENT_WRITE, EVENT_READ,
                                       EVENT_READ_EITHER)]
        self.reg_resets = [(e.cycle, e.cycle + e.data * PIX_PER_REG)
                           for e in events
                           if e.kind in (EVENT_REG_RESET, EVENT_BOTH_RESET)]
        self.pix_resets = [(e.cycle, e.cycle + e.data)
                           for e in events if e.kind == EVENT_PIX_RESET]
        self.pix_resets += [(e.cycle, e.cycle + e.data * PIX_PER_REG)
                            for e in events if e.kind == EVENT_BOTH_RESET]
        self.frames = [i for i in items if not isinstance(i, tuple)]
        self.sofs = sorted(f.start for f in self.frames)
        self.applied = []

    # idle intervals

    def _busy_intervals(self):
        intervals = []
        for frame in self.frames:
            if frame.idle_from is None:
                end = frame.reset_cycle
            else:
                end = frame.idle_from
                for start, _ in self.pix_resets:
                    if frame.start < start < end:
                        end = start
            intervals.append((frame.start, end))
        return intervals

    def idle_at(self, cycle):
        for start, end in self._busy:
            if start <= cycle < end:
                return False
        for start, end in self.pix_resets:
            if start <= cycle < end + SOF_LEAD:
                return False
        return True

    def _next_apply(self, arrival):
        """First cycle at or after arrival where a waiting setting applies."""
        candidates = []
        for start, end in self._busy:
            if start <= arrival < end:
                candidates.append(end)
        if not candidates:
            for start, end in self.pix_resets:
                if start <= arrival < end + SOF_LEAD:
                    return end + SOF_LEAD
            return arrival
        point = max(candidates)
        for sof in self.sofs:
            if arrival <= sof <= point:
                return sof
        return point

    def _in_reset(self, windows, cycle):
        return any(start <= cycle < end for start, end in windows)

    def schedule(self):
        self._busy = self._busy_intervals()
        previous_end = (0, 0)
        self.applied = []
        for access in self.accesses:
            event = access.event
            start = (max(event.cycle, previous_end[0]),
                     max(event.cycle, previous_end[1]))
            # the host starts an access only outside a reset of its port
            for lo_reset, hi_reset in self.reg_resets:
                if lo_reset <= start[0] < hi_reset:
                    start = (hi_reset, max(start[1], hi_reset))
            access.start = start
            arrival = (start[0] + REQUEST_DELAY[0], start[1] + REQUEST_DELAY[1])
            for lo_reset, hi_reset in self.pix_resets:
                if lo_reset <= arrival[1] and arrival[0] < hi_reset + SOF_LEAD:
                    arrival = (max(arrival[0], hi_reset + SOF_LEAD),
                               max(arrival[1], hi_reset + SOF_LEAD))
            access.arrival = arrival
            cut = [r for r in self.reg_resets
                   if r[0] <= arrival[1] + 40 and r[1] > start[0]
                   and r[0] >= start[0]]
            if event.kind == EVENT_WRITE and event.address in self.SETTINGS:
                applied = (self._next_apply(arrival[0]),
                           self._next_apply(arrival[1]))
                if applied[0] != applied[1] and not (
                        applied[0] == arrival[0] and applied[1] == arrival[1]):
                    self.hazards.append(('write applies at different frames',
                                         event.cycle))
                for reset in self.reg_resets:
                    if start[0] <= reset[0] < applied[1]:
                        access.dropped = True
                        cut = cut + [reset]
            else:
                applied = arrival
            if cut and event.kind != EVENT_WRITE:
                access.dropped = True
            if cut and event.kind == EVENT_WRITE and \
                    event.address not in self.SETTINGS:
                access.dropped = True
            access.applied = applied
            access.end = (applied[0] + ACCESS_TAIL[0],
                          applied[1] + ACCESS_TAIL[1])
            if access.dropped:
                # the host drops the access when its port is reset
                first_reset = min(r[0] for r in cut)
                reset_end = max(r[1] for r in cut)
                access.applied = (min(applied[0], first_reset),
                                  min(applied[1], reset_end))
                access.end = (first_reset, reset_end + ACCESS_TAIL[1])
            previous_end = access.end

    # register values

    def _writes_to(self, address):
        writes = []
        for access in self.accesses:
            event = access.event
            if event.kind == EVENT_WRITE and event.address == address \
                    and not access.dropped:
                writes.append((access.applied, event.data))
        return writes

    def _last_pix_reset_before(self, cycle):
        last = None
        for start, end in self.pix_resets:
            if start <= cycle:
                last = end
        return last

    def settings_at_sof(self, cycle):
        reset_end = self._last_pix_reset_before(cycle)
        origin = reset_end if reset_end is not None else -1
        value = {'low': Settings.low, 'high': Settings.high,
                 'dark': Settings.dark, 'control': Settings.control}
        low_hold = Settings.low
        addresses = (ADDR_LOW, ADDR_HIGH, ADDR_DARK)
        if self.model.eco:
            addresses += (ADDR_CONTROL,)
        writes = []
        for access in self.accesses:
            event = access.event
            if event.kind != EVENT_WRITE or access.dropped:
                continue
            if event.address in addresses:
                writes.append((access.applied, access.arrival, event))
        writes.sort(key=lambda w: w[0][0])
        for applied, arrival, event in writes:
            if applied[1] < origin:
                continue
            if event.address == ADDR_LOW:
                if arrival[1] < cycle:
                    low_hold = event.data & 0x1FFF
                elif arrival[0] <= cycle:
                    self.hazards.append(('low write near sof', cycle))
                continue
            if applied[1] <= cycle:
                if event.address == ADDR_HIGH:
                    value['high'] = event.data & 0x1FFF
                    value['low'] = low_hold
                elif event.address == ADDR_CONTROL:
                    value['control'] = event.data & CONTROL_LINK_TWO_BIN
                else:
                    value['dark'] = event.data
            elif applied[0] <= cycle:
                self.hazards.append(('setting applies near sof', cycle))
        return Settings(value['low'], value['high'], value['dark'],
                        value['control'])

    def value_at(self, address, cycle):
        """Register contents in the pixel domain at a cycle."""
        reset_end = self._last_pix_reset_before(cycle)
        origin = reset_end if reset_end is not None else -1
        if reset_end is not None and cycle < reset_end:
            return None
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL and not self.model.eco:
            return 0
        if address in (ADDR_CONTROL, ADDR_LOW, ADDR_HIGH, ADDR_DARK):
            value = {ADDR_CONTROL: Settings.control, ADDR_LOW: Settings.low,
                     ADDR_HIGH: Settings.high,
                     ADDR_DARK: Settings.dark}[address]
            mask = {ADDR_CONTROL: CONTROL_LINK_TWO_BIN,
                    ADDR_DARK: 0xFFFF}.get(address, 0x1FFF)
            for access in self.accesses:
                event = access.event
                if event.kind == EVENT_WRITE and event.address == address \
                        and not access.dropped:
                    point = access.arrival[1] if address == ADDR_LOW else \
                        access.applied[1]
                    if origin <= access.start[0] and point <= cycle:
                        value = event.data & mask
            return value
        if address == ADDR_STATUS:
            busy = 0 if self.idle_at(cycle) else 2
            sticky = 0
            clears = [a.applied[1] for a in self.accesses
                      if a.event.kind == EVENT_WRITE
                      and a.event.address == ADDR_STATUS
                      and a.event.data & 1 and not a.dropped]
            for error in self.errors:
                if origin <= error <= cycle and not any(
                        error < clear <= cycle for clear in clears):
                    sticky = 1
            return busy | sticky
        if address == ADDR_PROTOCOL_ERRORS:
            return min(0xFFFF, sum(1 for e in self.errors if origin <= e
                                   <= cycle))
        if address == ADDR_FRAMES:
            return sum(1 for s in self.sofs if origin <= s <= cycle) & 0xFFFF
        if address in (ADDR_LABEL_LOSSES, ADDR_MERGE_LOSSES,
                       ADDR_RECORD_LOSSES):
            total = 0
            for frame in self.frames:
                if frame.start < origin or frame.output is None:
                    continue
                result = frame.output.get('result')
                if result is None:
                    continue
                width = frame.width
                done = (frame.row_starts[0] + len(frame.rows) * (
                    width + BLANKING) + mask_latency(width))
                if done > cycle:
                    if frame.start < cycle:
                        return None
                    continue
                if address == ADDR_LABEL_LOSSES:
                    total += result.label_losses
                elif address == ADDR_MERGE_LOSSES:
                    total += result.merge_losses
            return min(0xFFFF, total)
        if address == ADDR_LINE_LIMIT:
            return level(self.model.line_pixels)['line_limit']
        return 0

    def stable_value(self, address, window):
        values = {self.value_at(address, c) for c in range(window[0],
                                                            window[1] + 1)}
        return values.pop() if len(values) == 1 else None

    def reads(self):
        """Expected value of each read: an int, or None if not predictable."""
        results = []
        for access in self.accesses:
            event = access.event
            if event.kind == EVENT_WRITE:
                continue
            value = self.stable_value(event.address, access.arrival)
            results.append((access, value))
        return results
