#!/usr/bin/env python3
import pathlib
import random
import sys
from dataclasses import dataclass, replace

import vtx_model as model
from gen_taps import SIGMA_BINS
from vtx_model import Config, Track

# Every file under tests/cases is written by this script, so a case is changed here and the files regenerated.
OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

MAX_TRACKS = 252
DEPTHS = range(32, 49)
DEFAULT = Config()
ALL_ONES = Config(peak_threshold=0xFFFF, merge_distance=0xFF, split_width=0xFF, vertex_threshold=0x3FFFF)
ALL_ZEROS = Config(peak_threshold=0, merge_distance=0, split_width=0, vertex_threshold=0)

Z0_PER_MM = 4096 / 300.0
SPREAD_Z0 = tuple(4 * sigma for sigma in SIGMA_BINS)


@dataclass
class Event:
    tracks: list
    config: Config = DEFAULT
    spacing: int = 0


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def z0_at(position, offset):
    return 4 * position + offset - 2048


# MODEL VIEWS FOR THE CHECKS

def result_of(event):
    return model.run_event(event.tracks, event.config)


def kept_peaks(event):
    bins, _ = model.density(event.tracks)
    return model.find_peaks(bins, event.config)


def merged(event, passes=model.MERGE_PASSES):
    entries, _ = model.peak_list(kept_peaks(event))
    return model.merge(entries, event.config, passes)


def exact_totals(tracks):
    totals = [0] * model.BINS
    for track in tracks:
        for position, increment in model.increments(track):
            totals[position] += increment
    return totals


def touched_rows(tracks):
    return {position // 8 for track in tracks for position, _ in model.increments(track)}


# TRACK SOURCES

def pileup(rng, track_count, vertex_count, centre_low=None, centre_high=None, weight_mean=10.0):
    """Vertices along z with a falling number of tracks each, every track smeared by its class."""
    vertex_count = min(vertex_count, track_count)
    if centre_low is None:
        centres = [rng.gauss(0.0, 50.0) * Z0_PER_MM for _ in range(vertex_count)]
    else:
        centres = [rng.uniform(z0_at(centre_low, 0), z0_at(centre_high, 3)) for _ in range(vertex_count)]
    shares = [1.0 / (index + 1) for index in range(vertex_count)]
    owners = list(range(vertex_count))
    owners += rng.choices(range(vertex_count), weights=shares, k=track_count - vertex_count)
    rng.shuffle(owners)

    tracks = []
    for owner in owners:
        resolution = rng.choices(range(4), weights=(4, 3, 2, 1))[0]
        z0 = round(rng.gauss(centres[owner], SPREAD_Z0[resolution]))
        weight = min(63, 1 + int(rng.expovariate(1.0 / weight_mean)))
        tracks.append(Track(max(-2048, min(2047, z0)), weight, resolution))
    return tracks


def uniform_tracks(rng, track_count):
    return [Track(rng.randint(-2048, 2047), rng.randint(0, 63), rng.randint(0, 3)) for _ in range(track_count)]


def fits(tracks, config):
    """No overflow at the smallest accepted depth, so the result holds for every depth."""
    bins, _ = model.density(tracks)
    return len(model.find_peaks(bins, config)) <= DEPTHS[0]


def mixed_size(rng):
    band = rng.choice(("small", "medium", "large"))
    if band == "small":
        return rng.randint(1, 8)
    if band == "medium":
        return rng.randint(9, 100)
    return rng.randint(101, MAX_TRACKS)


def pileup_event(rng, track_count, config=DEFAULT, spacing=0, **options):
    while True:
        tracks = pileup(rng, track_count, rng.randint(20, 60), **options)
        if fits(tracks, config):
            return Event(tracks, config, spacing)


# WORKLOAD AND TRAFFIC CASES

def workload_case():
    rng = random.Random(1001)
    sizes = [rng.randint(40, MAX_TRACKS) for _ in range(54)]
    sizes[10:10] = [252, 1]
    sizes[25:25] = [200, 80]
    sizes[40:40] = [252, 64]
    return [pileup_event(rng, size, spacing=252) for size in sizes]


def stalls_case():
    rng = random.Random(1002)
    return [pileup_event(rng, mixed_size(rng), spacing=rng.choice((0, 0, 1, 2, 5, 12, 40))) for _ in range(25)]


def resets_case():
    rng = random.Random(1003)
    return [pileup_event(rng, mixed_size(rng)) for _ in range(30)]


def fast_case():
    rng = random.Random(1004)
    return [pileup_event(rng, mixed_size(rng)) for _ in range(30)]


# REGISTER CASE

def registers_case():
    rng = random.Random(1005)
    events = [pileup_event(rng, 120)]

    every_maximum = Event([Track(z0_at(60 * index + 10, index % 4), 5 + 3 * index, index % 4) for index in range(14)],
                          Config(peak_threshold=0))
    bins, _ = model.density(every_maximum.tracks)
    require(len(kept_peaks(every_maximum)) == len(model.maxima(bins)), "threshold 0 keeps every maximum")
    events.append(every_maximum)

    no_peak = pileup_event(rng, 160, Config(peak_threshold=0xFFFF))
    require(kept_peaks(no_peak) == [] and result_of(no_peak).count == 0, "threshold all-ones keeps no peak")
    events.append(no_peak)

    no_join = pileup_event(rng, 200, Config(merge_distance=0))
    require(not any(entry.joined for entry in merged(no_join)), "merge distance 0 joins nothing")
    events.append(no_join)

    far_join = pileup_event(rng, 200, Config(merge_distance=0xFF), centre_low=440, centre_high=580)
    require(result_of(far_join) != model.run_event(far_join.tracks, DEFAULT), "merge distance all-ones joins far")
    events.append(far_join)

    all_split = pileup_event(rng, 150, Config(split_width=0))
    entries = merged(all_split)
    require(any(entry.split for entry in entries), "split width 0 splits")
    require(all(entry.split for entry in entries if not entry.joined), "split width 0 splits every unjoined peak")
    events.append(all_split)

    no_split = pileup_event(rng, 150, Config(split_width=0xFF))
    require(not any(entry.split for entry in merged(no_split)), "split width all-ones never splits")
    events.append(no_split)

    every_vertex = pileup_event(rng, 100, Config(vertex_threshold=0))
    nonzero = [vertex for vertex in model.vertices(merged(every_vertex)) if vertex[1] > 0]
    require(result_of(every_vertex).count == min(len(nonzero), model.COUNT_LIMIT),
            "vertex threshold 0 counts every vertex")
    events.append(every_vertex)

    for config in (Config(vertex_threshold=0x3FFFF), ALL_ONES):
        no_vertex = pileup_event(rng, 180, config)
        require(result_of(no_vertex).count == 0, "all-ones threshold counts no vertex")
        events.append(no_vertex)

    zeros = Event([Track(z0_at(70 * index + 20, 3 - index % 4), 8 + 4 * index, 3 - index % 4) for index in range(12)],
                  ALL_ZEROS)
    require(any(entry.split for entry in merged(zeros)), "all-zero registers split")
    events.append(zeros)

    events.append(pileup_event(rng, 120, Config(peak_threshold=450, merge_distance=6, split_width=5,
                                                 vertex_threshold=2500)))
    events.append(pileup_event(rng, 90))
    return events


# DIRECTED EDGE CASES

def wide_peak(position):
    """Fifteen class 3 tracks over five bins, which give one hill 10 bins wide at the default threshold."""
    return [Track(z0_at(position + index, 1), 63, 3) for index in range(5) for _ in range(3)]


def split_width_slot_event():
    config = Config(split_width=8)
    event = Event(wide_peak(500), config)
    peaks = kept_peaks(event)
    require(config.split_width & 4 == 0, "bit 2 of the split width clear")
    require(len(peaks) == 1 and config.split_width < peaks[0].width <= config.split_width | 4,
            "one peak split only below the split width with bit 2 set")
    stuck = model.run_event(event.tracks, replace(config, split_width=config.split_width | 4))
    require(result_of(event).count == 2 and stuck.count == 1, "the split decides the count")
    return event


def wide_peak_slot_event():
    tracks = [Track(z0_at(100 + 8 * index, 1), 63, 0) for index in range(28)] + wide_peak(400)
    event = Event(tracks)
    peaks = kept_peaks(event)
    wide = peaks[-1]
    require(len(peaks) == 29 and wide.position > peaks[-2].position + event.config.merge_distance,
            "28 narrow peaks, then the wide one apart from them")
    require(wide.width <= event.config.split_width < wide.width | 4, "split only with bit 2 of its width set")
    entries, _ = model.peak_list(peaks[:-1] + [replace(wide, width=wide.width | 4)])
    stuck = model.vertex_result(model.merge(entries, event.config), event.config)
    require(stuck[0] != result_of(event).count, "the split decides the count")
    return event


def list_entry_index(events, number, peak=None):
    """Entry number since reset of an event's configuration entry, or of one of its peaks, at the smallest depth."""
    index = 0
    for event in events[:number]:
        index += len(kept_peaks(event)[:DEPTHS[0]]) + 2
    return index if peak is None else index + 1 + peak


def lowest_z0_event():
    track = Track(-2048, 63, 0)
    require(len(model.increments(track)) == 4, "three taps fall below bin 0")
    event = Event([track])
    require([peak.position for peak in kept_peaks(event)] == [0], "peak at bin 0")
    require(result_of(event).z0 == -2046, "result z0 of bin 0")
    return event


def highest_z0_event():
    track = Track(2047, 63, 0)
    require(len(model.increments(track)) == 4, "three taps fall above bin 1023")
    event = Event([track])
    require([peak.position for peak in kept_peaks(event)] == [1023], "peak at bin 1023")
    require(result_of(event).z0 == 2046, "result z0 of bin 1023")
    return event


def both_ends_event():
    event = Event([Track(z0_at(1023, 2), 63, 0), Track(z0_at(0, 1), 63, 0)])
    peaks = kept_peaks(event)
    require([peak.position for peak in peaks] == [0, 1023], "peaks at bin 0 and bin 1023")
    require(peaks[0].weight == peaks[1].weight, "equal weights at both ends")
    result = result_of(event)
    require(result.count == 2 and result.z0 == -2046, "tie goes to the lower z")
    return event


def saturated_bin_event():
    event = Event([Track(z0_at(512, 1), 63, 0)] * 70)
    bins, saturated = model.density(event.tracks)
    require(saturated and bins.count(model.BIN_LIMIT) == 1, "one bin clamped at 65535")
    return event


def saturated_run_event():
    tracks = [Track(z0_at(600 + index % 4, index // 4 % 4), 63, 0) for index in range(240)]
    event = Event(tracks)
    bins, saturated = model.density(tracks)
    run = [index for index in range(model.BINS) if bins[index] == model.BIN_LIMIT]
    require(saturated and len(run) >= 3 and run == list(range(run[0], run[0] + len(run))), "run of clamped bins")
    require([peak.position for peak in kept_peaks(event)] == [run[0]], "one peak at the first bin of the run")
    return event


def flat_top_event():
    tracks = [Track(z0_at(100, 1), 40, 1), Track(z0_at(101, 2), 40, 1),
              Track(z0_at(300, 0), 63, 0), Track(z0_at(301, 3), 63, 0)]
    event = Event(tracks)
    bins, _ = model.density(tracks)
    for position in (100, 300):
        require(bins[position] == bins[position + 1] == max(bins[position - 8:position + 9]), "equal pair on top")
    require([peak.position for peak in kept_peaks(event)] == [100, 300], "one peak at the lower bin of each pair")
    return event


def overflow_event():
    # The heavy peaks come first in z, so the lowest 32 entries decide the result at every accepted depth.
    tracks = []
    for index in range(56):
        position = 300 + 5 * index
        if index < 32:
            tracks += [Track(z0_at(position, 1), 63, 0)] * 2
        else:
            tracks.append(Track(z0_at(position, 1), 20, 0))
    event = Event(tracks)
    require(len(kept_peaks(event)) > DEPTHS[-1], "more kept peaks than the largest depth")
    for depth in DEPTHS:
        require(model.run_event(tracks, event.config, depth).overflow, f"overflow at depth {depth}")
    return event


def four_pass_event():
    config = Config(merge_distance=16)
    event = Event([Track(z0_at(400 + 2 * index, 1), 20, 0) for index in range(16)], config)
    require(len(merged(event, 3)) > len(merged(event, 4)), "pass 4 still joins")
    three = model.run_event(event.tracks, config, passes=3)
    four = model.run_event(event.tracks, config, passes=4)
    require((three.count, three.weight) != (four.count, four.weight), "the result needs all four passes")
    return event


def joined_shoulder_event():
    config = Config(merge_distance=4, split_width=6, vertex_threshold=1500)
    tracks = [Track(z0_at(100, 0), 39, 2), Track(z0_at(100, 0), 39, 2), Track(z0_at(103, 3), 31, 1)]
    event = Event(tracks, config)
    peaks = kept_peaks(event)
    require([peak.position for peak in peaks] == [100, 103], "peak and shoulder")
    require(peaks[0].width <= config.split_width < peaks[0].width + peaks[1].width, "joined span wider than the limit")
    entries = merged(event)
    require(len(entries) == 1 and entries[0].joined, "shoulder joined")
    require(entries[0].weight >> 1 <= config.vertex_threshold < entries[0].weight, "a split would lose the vertex")
    require(model.run_event(tracks, config).count == 1, "one vertex")
    return event


def broad_vertex_event():
    tracks = [Track(z0_at(300 + index, 1), 20, 1) for index in range(5)] + [Track(z0_at(700, 1), 16, 0)]
    event = Event(tracks)
    bins, _ = model.density(tracks)
    require(model.maxima(bins) == [302, 700], "broad vertex and lone track")
    require([peak.position for peak in kept_peaks(event)] == [302], "broad vertex kept, lone track dropped")

    def steepness(position):
        return min(bins[position] - bins[position - 1], bins[position] - bins[position + 1])

    require(steepness(302) < steepness(700), "a curvature threshold would keep the wrong one")
    require(model.run_event(tracks, event.config).count == 1, "one vertex")
    return event


def rejected_maximum_event():
    config = Config(peak_threshold=100, merge_distance=8, vertex_threshold=100)
    tracks = [Track(z0_at(300, 1), 12, 0), Track(z0_at(303, 3), 6, 0), Track(z0_at(306, 1), 10, 0)]
    event = Event(tracks, config)
    bins, _ = model.density(tracks)
    found = model.maxima(bins)
    peaks = kept_peaks(event)
    require(len(found) == 3 and [peak.position for peak in peaks] == [found[0], found[2]], "dropped maximum between")
    first, second = peaks
    require(second.position - first.position < config.merge_distance, "close enough to join")
    lower = min(first.height, second.height)
    restarted = min(bins[found[1] + 1:second.position])
    require(2 * second.valley <= lower < 2 * restarted, "only a restarted valley would join them")
    require(model.run_event(tracks, config).count == 2, "two vertices")
    return event


def weight_limit_event():
    config = Config(merge_distance=8)
    tracks = [Track(z0_at(200, index % 4), 63, 1) for index in range(120)]
    tracks += [Track(z0_at(204, index % 4), 63, 1) for index in range(120)]
    tracks += [Track(z0_at(202, index % 4), 63, 1) for index in range(4)]
    event = Event(tracks, config)
    peaks = kept_peaks(event)
    require(len(peaks) == 2 and peaks[0].weight + peaks[1].weight > model.WEIGHT_LIMIT, "sum passes 18 bits")
    entries = merged(event)
    require(len(entries) == 1 and entries[0].joined, "saturated hills joined")
    require(entries[0].weight == model.WEIGHT_LIMIT, "joined weight clamped")
    return event


def zero_weight_event():
    event = Event([Track(z0_at(400, 2), 0, 0), Track(z0_at(410, 1), 0, 3)])
    bins, _ = model.density(event.tracks)
    require(not any(bins), "empty density")
    require(result_of(event) == model.Result(0, 0, 0, False, False), "empty result is all zeros")
    return event


def light_vertex_event():
    event = Event([Track(z0_at(500, 1), 30, 0)])
    peaks = kept_peaks(event)
    require(len(peaks) == 1 and peaks[0].weight <= DEFAULT.vertex_threshold, "kept peak below the vertex threshold")
    require(result_of(event) == model.Result(0, 0, 0, False, False), "result is all zeros")
    return event


def count_limit_event():
    config = Config(split_width=0, vertex_threshold=500)
    event = Event([Track(z0_at(100 + 20 * index, 1), 63, 0) for index in range(32)], config)
    require(len(model.vertices(merged(event))) > model.COUNT_LIMIT, "more vertices than the count holds")
    require(model.run_event(event.tracks, config).count == model.COUNT_LIMIT, "count clamped")
    return event


def edges_case():
    events = [
        split_width_slot_event(),
        wide_peak_slot_event(),
        lowest_z0_event(),
        highest_z0_event(),
        both_ends_event(),
        saturated_bin_event(),
        saturated_run_event(),
        flat_top_event(),
        overflow_event(),
        four_pass_event(),
        joined_shoulder_event(),
        broad_vertex_event(),
        rejected_maximum_event(),
        weight_limit_event(),
        zero_weight_event(),
        light_vertex_event(),
        count_limit_event(),
    ]

    # The edges run plays this case first after power-up, so the list fills from slot 0. At a depth of 32 the first
    # event's configuration entry and the second event's wide peak both pass through slot 0, where a width or split
    # width read wrongly changes the count.
    require(list_entry_index(events, 0) % DEPTHS[0] == 0, "first configuration entry in slot 0")
    require(list_entry_index(events, 1, 28) % DEPTHS[0] == 0, "wide peak in slot 0")
    return events


# LATENCY CASE

def spaced_tracks(rng, track_count, first, step, weight_high):
    return [Track(z0_at(first + step * index, rng.randint(0, 3)), rng.randint(1, weight_high), rng.randint(0, 3))
            for index in range(track_count)]


def late_peaks_event(spacing):
    """252 tracks on 50 peaks in the last 25 rows, the lowest 32 of them heavy."""
    tracks = []
    for index in range(50):
        position = 820 + 4 * index
        if index < 32:
            tracks += [Track(z0_at(position, 1), 63, 0)] * (8 if index < 10 else 7)
        else:
            tracks.append(Track(z0_at(position, 1), 20, 0))
    event = Event(tracks, spacing=spacing)
    peaks = kept_peaks(event)
    require(len(tracks) == MAX_TRACKS, "252 tracks")
    require(len(peaks) > DEPTHS[-1] and peaks[0].position >= 800, "more than 48 kept peaks in the last rows")
    return event


def worst_case_pair(heavy_rows, short_weights):
    """A long event whose only kept peaks fill its last rows, then a short one over two rows of every three."""
    config = Config(vertex_threshold=0x3FFFF)
    weak = [Track(z0_at(16 * index + 7, 1), 1, 3) for index in range(64)]
    heavy = [Track(z0_at(8 * row + 2 * index, 1), 63, 0) for row in heavy_rows for index in range(4)]
    long = Event(weak + heavy, config, spacing=300)
    short = Event([Track(z0_at(24 * index + 7, 1), weight, 0) for index, weight in enumerate(short_weights)], config)

    long_peaks = kept_peaks(long)
    require(len(long_peaks) == len(heavy), "one kept peak for each heavy track")
    require(long_peaks[0].position >= 8 * heavy_rows[0], "kept peaks only in the heavy rows")
    require(len(touched_rows(long.tracks)) == 128, "long event over every row")
    require(len(short.tracks) == 43, "43 tracks in the short event")
    require(touched_rows(short.tracks) == {row for row in range(128) if row % 3 != 2},
            "short event over two rows of every three")
    return long, short


def latency_case():
    rng = random.Random(1006)
    events = []

    events += [pileup_event(rng, 252, spacing=300), Event([Track(rng.randint(-600, 600), 63, 0)])]
    events += [pileup_event(rng, 200, spacing=300), pileup_event(rng, 80)]

    # Weights up to 19 keep a lone track below the peak threshold, so only the last 16 tracks make peaks.
    late = pileup_event(rng, 252, spacing=300, centre_low=800, centre_high=1016, weight_mean=14.0)
    short = Event(spaced_tracks(rng, 48, 8, 16, 19)
                  + [Track(z0_at(800 + 14 * index, 1), 63, rng.randint(0, 1)) for index in range(16)])
    late_peaks = kept_peaks(late)
    short_peaks = kept_peaks(short)
    require(len(late_peaks) >= 16 and late_peaks[0].position >= 780, "late peaks in the long event")
    require(len(short_peaks) == 16 and short_peaks[0].position >= 800, "late peaks in the short event")
    require(len(touched_rows(short.tracks)) >= 100, "short event spread over the rows")
    events += [late, short]

    spread = Event(spaced_tracks(rng, 64, 8, 16, 63))
    while not fits(spread.tracks, spread.config):
        spread = Event(spaced_tracks(rng, 64, 8, 16, 63))
    require(len(touched_rows(spread.tracks)) == 128, "64 tracks over every row")
    events += [late_peaks_event(300), spread]

    # WORST CASE PAIRS
    # The all-ones vertex threshold keeps every count at 0, so a list that overflows still gives one result at every
    # depth, and the pair with 64 kept peaks holds at depths 32 to 48 alike.
    overflowing = worst_case_pair(range(112, 128), [15] * 43)
    require(len(kept_peaks(overflowing[0])) > DEPTHS[-1], "more kept peaks than the largest depth")
    for depth in DEPTHS:
        require(model.run_event(overflowing[0].tracks, overflowing[0].config, depth).overflow,
                f"overflow at depth {depth}")
    require(kept_peaks(overflowing[1]) == [], "no kept peak in the short event")
    events += overflowing

    filled = worst_case_pair(range(120, 128), [15] * 11 + [20] * 32)
    require(len(kept_peaks(filled[0])) == DEPTHS[0], "long event fills the smallest list")
    require(len(kept_peaks(filled[1])) == DEPTHS[0], "short event fills the smallest list")
    for event in filled:
        for depth in DEPTHS:
            require(not model.run_event(event.tracks, event.config, depth).overflow, f"no overflow at depth {depth}")
    events += filled

    events += full_list_start_events()
    return events


def full_list_start_events():
    """Three events at the default values, the third of which starts while the list is full of the second's peaks.

    The first keeps its 32 peaks in its last eight rows, so the second's rows wait for list room. The second keeps
    exactly 32 peaks, four a row in rows 0 to 7, and a weak track in row 9 carries its scan past its last peaks, so its
    hill room is down to one when the third's configuration token issues. The third has four peaks a row in rows 0 to
    3. Its rows behind its configuration token belong to it and hold their full capacity in the pool; counted against
    the second event's hill room instead, they would issue at once and overfill the list while the second's entries
    are still in it, and the second's result would change.
    """
    weak = [Track(z0_at(16 * index + 7, 1), 1, 3) for index in range(64)]
    narrow = [Track(z0_at(8 * row + 2 * index, 1), 63, 0) for row in range(120, 128) for index in range(4)]
    full = Event(weak + narrow, spacing=300)
    filling = Event([Track(z0_at(8 * row + 2 * index, 1), 63, 0) for row in range(8) for index in range(4)]
                    + [Track(z0_at(8 * 9 + 4, 1), 1, 3)])
    starting = Event([Track(z0_at(8 * row + 2 * index, 1), 63, 0) for row in range(4) for index in range(4)])

    full_peaks = kept_peaks(full)
    require(len(full_peaks) == DEPTHS[0] and full_peaks[0].position >= 8 * 120, "32 kept peaks in the last rows")
    filling_peaks = kept_peaks(filling)
    require(len(filling_peaks) == DEPTHS[0] and filling_peaks[-1].position < 8 * 8, "32 kept peaks in rows 0 to 7")
    require(max(touched_rows(filling.tracks)) == 9, "scan carried to row 9")
    starting_peaks = kept_peaks(starting)
    require(len(starting_peaks) == 16 and starting_peaks[-1].position < 8 * 4, "four kept peaks a row in rows 0 to 3")
    for event in (full, filling, starting):
        require(model.run_event(event.tracks, event.config).count > 0, "a nonzero count, which a changed list shows")
    return [full, filling, starting]


# CORE RESET CASE
# For the own bench tests/core_reset/vtx_core_reset_tb.sv, not for the locked bench: one set of tracks with register
# values away from every reset value, then the same tracks at the reset values, which give another nonzero result.

def core_reset_case():
    tracks = [Track(z0_at(300, 1), 63, 0)] * 4 + [Track(z0_at(700, 2), 40, 1)] * 2 + [Track(z0_at(705, 1), 30, 0)]
    away = Config(peak_threshold=1000, merge_distance=2, split_width=20, vertex_threshold=3000)
    require(all(getattr(away, field) != getattr(DEFAULT, field) for field in
                ("peak_threshold", "merge_distance", "split_width", "vertex_threshold")), "every value away from reset")
    events = [Event(tracks, away), Event(tracks)]
    results = [result_of(event) for event in events]
    require(results[0] != results[1] and min(result.count for result in results) > 0,
            "two different nonzero results")
    return events


# RANDOM CASE

def random_config(rng):
    def pick(extremes, typical):
        return rng.choice(extremes) if rng.random() < 0.15 else typical

    return Config(
        peak_threshold=pick((0, 0xFFFF), rng.randint(50, 1500)),
        merge_distance=pick((0, 0xFF), rng.randint(1, 16)),
        split_width=pick((0, 0xFF), rng.randint(1, 24)),
        vertex_threshold=pick((0, 0x3FFFF), rng.randint(0, 2500)),
    )


def random_case():
    rng = random.Random(1007)
    events = []
    while len(events) < 40:
        config = random_config(rng)
        size = rng.randint(1, MAX_TRACKS)
        if rng.random() < 0.5:
            tracks = uniform_tracks(rng, size)
        else:
            tracks = pileup(rng, size, rng.randint(1, 60), weight_mean=rng.uniform(4.0, 30.0))
        if fits(tracks, config):
            events.append(Event(tracks, config, rng.choice((0, 0, 1, 30, 252))))
    counted = sum(1 for event in events if result_of(event).count > 0)
    require(counted >= len(events) // 2, "at least half the random events find a vertex")
    return events


# CHECKS FOR EVERY EVENT

def check_event(event):
    require(1 <= len(event.tracks) <= MAX_TRACKS, "1 to 252 tracks")
    for track in event.tracks:
        require(-2048 <= track.z0 <= 2047 and 0 <= track.weight <= 63 and 0 <= track.resolution <= 3, "track fields")
    config = event.config
    require(0 <= config.peak_threshold <= 0xFFFF and 0 <= config.merge_distance <= 0xFF
            and 0 <= config.split_width <= 0xFF and 0 <= config.vertex_threshold <= 0x3FFFF, "register fields")
    require(0 <= event.spacing <= 0xFFFF, "spacing field")

    # A bin that ends exactly at 65535 would make SATURATED depend on whether reaching the limit counts.
    totals = exact_totals(event.tracks)
    require((max(totals) > model.BIN_LIMIT) == (max(totals) >= model.BIN_LIMIT), "no bin ends exactly at the limit")

    results = {model.run_event(event.tracks, config, depth) for depth in DEPTHS}
    require(len(results) == 1, "result depends on PEAK_DEPTH")


# FILES

def track_word(track, last):
    return (track.z0 & 0xFFF) | track.weight << 12 | track.resolution << 18 | int(last) << 20


def event_word(event, result):
    config = event.config
    word = config.peak_threshold
    word |= config.merge_distance << 16
    word |= config.split_width << 24
    word |= config.vertex_threshold << 32
    word |= event.spacing << 64
    word |= result.weight << 80
    word |= (result.z0 & 0xFFF) << 98
    word |= result.count << 110
    word |= int(result.overflow) << 116
    word |= int(result.saturated) << 117
    return word


def case_files(name, events):
    """Text of the three files of a case, by file name."""
    track_lines = []
    event_lines = []
    for event in events:
        for index, track in enumerate(event.tracks):
            track_lines.append(f"{track_word(track, index == len(event.tracks) - 1):08x}")
        event_lines.append(f"{event_word(event, result_of(event)):032x}")
    return {
        f"{name}.size.hex": f"{len(events):08x}\n{len(track_lines):08x}\n",
        f"{name}.tracks.hex": "\n".join(track_lines) + "\n",
        f"{name}.events.hex": "\n".join(event_lines) + "\n",
    }


def build_case(name):
    events = CASES[name]()
    for number, event in enumerate(events):
        try:
            check_event(event)
        except CaseError as error:
            raise CaseError(f"event {number}: {error}") from None
    return events


CASES = {
    "workload": workload_case,
    "stalls": stalls_case,
    "resets": resets_case,
    "registers": registers_case,
    "edges": edges_case,
    "latency": latency_case,
    "fast": fast_case,
    "random": random_case,
    "core_reset": core_reset_case,
}


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    for name in CASES:
        try:
            events = build_case(name)
        except CaseError as error:
            sys.exit(f"gen_cases: {name}: {error}")
        for file_name, text in case_files(name, events).items():
            (OUTPUT / file_name).write_text(text)
        print(f"{name}: {len(events)} events, {sum(len(event.tracks) for event in events)} tracks")


if __name__ == "__main__":
    main()
