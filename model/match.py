"""Matching, correspondence build and correspondence copy"""

from common import BINS, KEYPOINTS, unsigned

DISTANCE_MAX = 1023
COORDINATE_BITS = 13


def distance(source_bins, target_bins):
    """L1 distance of two descriptors, saturated to 10 bits"""
    total = 0
    for source_bin, target_bin in zip(source_bins[:BINS], target_bins[:BINS]):
        total += abs((source_bin & 0x7F) - (target_bin & 0x7F))
    return min(total, DISTANCE_MAX)


def ratio_accepts(best, second, ratio):
    return best * 256 <= (ratio & 0xFF) * second


def nearest_two(source_bins, target_rows, target_count):
    """Best and second-best distance, and the target of the best"""
    best = DISTANCE_MAX
    second = DISTANCE_MAX
    best_index = 0
    for index in range(target_count):
        value = distance(source_bins, target_rows[index])
        if value < best:
            second = best
            best = value
            best_index = index
        elif value < second:
            second = value
    return best, second, best_index


def match(source_rows, target_rows, target_count, config):
    """Accepted matches as (source_row, target_index, best, second) in correspondence order

    source_rows holds the K loaded rows of the source descriptor memory as
    (bins, point index). Correspondence order is source row order, which is
    batch order then lane order for every lane count.
    """
    accepted = []
    for row, (source_bins, _) in enumerate(source_rows[:KEYPOINTS]):
        best, second, best_index = nearest_two(source_bins, target_rows, target_count)
        if ratio_accepts(best, second, config.ratio):
            accepted.append((row, best_index, best, second))
    return accepted


def build(memories, accepted, source_rows):
    """Correspondences ((sx, sy, sz), (tx, ty, tz)) of the accepted matches"""
    correspondences = []
    for row, target_index, _, _ in accepted:
        point = memories.points[source_rows[row][1]]
        target = memories.target_keypoints[target_index]
        correspondences.append(((point.x, point.y, point.z), tuple(target[:3])))
    return correspondences


def correspondence_word(correspondence):
    """Correspondence memory word; also the copy's target descriptor word"""
    (sx, sy, sz), (tx, ty, tz) = correspondence
    word = 0
    for position, value in enumerate((sx, sy, sz, tx, ty, tz)):
        word |= unsigned(value, COORDINATE_BITS) << (COORDINATE_BITS * position)
    return word


def copy(correspondences):
    """Target descriptor rows 0..C-1 after the copy"""
    return [correspondence_word(pair) for pair in correspondences]
