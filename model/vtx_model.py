from dataclasses import dataclass, replace

from gen_taps import taps

BINS = 1024
BIN_LIMIT = 65535
WEIGHT_LIMIT = 262143
WIDTH_LIMIT = 255
COUNT_LIMIT = 63
MERGE_PASSES = 4
PEAK_DEPTH = 32

TAPS = taps()


@dataclass(frozen=True)
class Config:
    peak_threshold: int = 300
    merge_distance: int = 4
    split_width: int = 12
    vertex_threshold: int = 1000


@dataclass(frozen=True)
class Track:
    z0: int  # two's complement value, -2048 to 2047
    weight: int
    resolution: int


@dataclass(frozen=True)
class Peak:
    position: int
    height: int
    weight: int
    valley: int
    width: int
    joined: bool = False
    split: bool = False


@dataclass(frozen=True)
class Result:
    count: int
    z0: int  # two's complement value
    weight: int
    overflow: bool
    saturated: bool

    # STATUS EMPTY, raised when the result loads
    @property
    def empty(self):
        return self.count == 0


# KERNEL

def bin_and_offset(z0):
    unsigned = (z0 & 0xFFF) ^ 0x800
    return unsigned >> 2, unsigned & 3


def increments(track):
    """(bin, increment) for each tap that lands inside the density."""
    centre, offset = bin_and_offset(track.z0)
    row = TAPS[track.resolution][offset]
    landed = []
    for index in range(7):
        position = centre + index - 3
        if 0 <= position < BINS:
            landed.append((position, (row[index] * track.weight + 8) >> 4))
    return landed


# DENSITY

def density(tracks):
    """Event density and whether any add saturated."""
    bins = [0] * BINS
    saturated = False
    for track in tracks:
        for position, increment in increments(track):
            total = bins[position] + increment
            if total > BIN_LIMIT:
                saturated = True
                total = BIN_LIMIT
            bins[position] = total
    return bins, saturated


# PEAK FINDING

def height(bins, index):
    if 0 <= index < BINS:
        return bins[index]
    return 0


def maxima(bins):
    """First bin of every rise, flat run, fall."""
    found = []
    for index in range(BINS):
        if bins[index] <= height(bins, index - 1):
            continue
        end = index + 1
        while end < BINS and bins[end] == bins[index]:
            end += 1
        if height(bins, end) < bins[index]:
            found.append(index)
    return found


def valley_points(bins):
    """Last bin before each rise that follows a fall, flat steps between allowed."""
    points = []
    falling = False
    for index in range(BINS):
        step = bins[index] - height(bins, index - 1)
        if step < 0:
            falling = True
        elif step > 0:
            if falling:
                points.append(index - 1)
            falling = False
    return points


def hills(bins):
    """(first, last) bin of every hill, in z order."""
    spans = []
    first = 0
    for point in valley_points(bins):
        spans.append((first, point))
        first = point + 1
    spans.append((first, BINS - 1))
    return spans


def find_peaks(bins, config):
    """Every kept peak of the event, before the peak-list depth applies."""
    spans = hills(bins)
    peaks = []
    previous = None
    for position in maxima(bins):
        if bins[position] <= config.peak_threshold:
            continue

        first, last = next(span for span in spans if span[0] <= position <= span[1])
        above = sum(1 for index in range(first, last + 1) if bins[index] > config.peak_threshold)

        # The first kept peak takes its valley from bin -1, so it is zero.
        start = -1 if previous is None else previous + 1
        valley = min(height(bins, index) for index in range(start, position))

        peaks.append(Peak(
            position=position,
            height=bins[position],
            weight=height(bins, position - 1) + bins[position] + height(bins, position + 1),
            valley=valley,
            width=min(above, WIDTH_LIMIT),
        ))
        previous = position
    return peaks


def peak_list(peaks, depth=PEAK_DEPTH):
    """Entries that fit in the list, and whether any were dropped."""
    return peaks[:depth], len(peaks) > depth


# MERGE AND SPLIT

def can_join(pending, entry, config):
    return (not pending.split
            and not entry.split
            and entry.position - pending.position < config.merge_distance
            and 2 * entry.valley > min(pending.height, entry.height))


def join(pending, entry):
    # The width of a joined entry is never used, since a joined entry is never split.
    higher = entry if entry.height > pending.height else pending
    return replace(higher,
                   weight=min(pending.weight + entry.weight, WEIGHT_LIMIT),
                   valley=pending.valley,
                   joined=True)


def emit(entry, config):
    if not entry.joined and not entry.split and entry.width > config.split_width:
        return replace(entry, split=True)
    return entry


def merge_pass(entries, config):
    """One pass: a joined pair leaves at once, so the pass then starts a new pending entry."""
    emitted = []
    pending = None
    for entry in entries:
        if pending is None:
            pending = entry
        elif can_join(pending, entry, config):
            emitted.append(emit(join(pending, entry), config))
            pending = None
        else:
            emitted.append(emit(pending, config))
            pending = entry
    if pending is not None:
        emitted.append(emit(pending, config))
    return emitted


def merge(entries, config, passes=MERGE_PASSES):
    for _ in range(passes):
        entries = merge_pass(entries, config)
    return entries


# OUTPUT

def vertices(entries):
    """(position, weight) of every vertex, in z order."""
    found = []
    for entry in entries:
        if entry.split:
            found.append((entry.position, entry.weight >> 1))
            found.append((entry.position, entry.weight >> 1))
        else:
            found.append((entry.position, entry.weight))
    return found


def bin_centre_z0(position):
    unsigned = ((position ^ 0x200) << 2) | 2
    return unsigned - 4096 if unsigned & 0x800 else unsigned


def vertex_result(entries, config):
    """(count, z0, weight) of the result port."""
    counted = [vertex for vertex in vertices(entries) if vertex[1] > config.vertex_threshold]
    if not counted:
        return 0, 0, 0
    position, weight = min(counted, key=lambda vertex: (-vertex[1], vertex[0]))
    return min(len(counted), COUNT_LIMIT), bin_centre_z0(position), weight


# EVENT

def run_event(tracks, config, depth=PEAK_DEPTH, passes=MERGE_PASSES):
    bins, saturated = density(tracks)
    entries, overflow = peak_list(find_peaks(bins, config), depth)
    count, z0, weight = vertex_result(merge(entries, config, passes), config)
    return Result(count=count, z0=z0, weight=weight, overflow=overflow, saturated=saturated)
