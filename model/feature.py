"""Feature unit: SPFH and FPFH"""

from common import BINS, KEYPOINTS, Config, Memories, shift_round
from gather import gather

FEATURE_BINS = 11
MIDDLE_BIN = 5
ODD_EDGES = (1, 3, 5, 7, 9)
THETA_COSINES = (236, 181, 110, 44, 5)
OWN_WEIGHT = 4096


def clamp(value, limit):
    return max(-limit, min(limit, value))


def rounded_normal(point):
    return [shift_round(component, 5) for component in (point.nx, point.ny, point.nz)]


def dot(first, second):
    return sum(a * b for a, b in zip(first, second))


def cross(first, second):
    return [first[1] * second[2] - first[2] * second[1],
            first[2] * second[0] - first[0] * second[2],
            first[0] * second[1] - first[1] * second[0]]


def ratio_bin(value, value_square, edge_base):
    """Bin of value/sqrt(edge_base) against the edges k/11 for odd k"""
    steps = sum(1 for k in ODD_EDGES if 121 * value_square >= k * k * edge_base)
    return MIDDLE_BIN + steps if value >= 0 else MIDDLE_BIN - steps


def pair_bins(source, target):
    """Alpha, phi and theta bins of one pair, source being the query point"""
    offset = [target.x - source.x, target.y - source.y, target.z - source.z]
    assert all(abs(component) <= 255 for component in offset)
    if offset == [0, 0, 0]:
        return MIDDLE_BIN, MIDDLE_BIN, MIDDLE_BIN

    # scale the offset until its largest component fills 8 bits
    magnitude = abs(offset[0]) | abs(offset[1]) | abs(offset[2])
    scale = 8 - magnitude.bit_length()
    offset = [component << scale for component in offset]

    # form the products of the rounded normals and the scaled offset
    source_normal = rounded_normal(source)
    target_normal = rounded_normal(target)
    length_square = dot(offset, offset)
    source_along = dot(source_normal, offset)
    target_along = dot(target_normal, offset)
    normal_dot = dot(source_normal, target_normal)
    normal_cross = [shift_round(component, 5) for component in cross(source_normal, target_normal)]
    triple = dot(offset, normal_cross)

    # take as u the normal nearer to the offset direction
    if abs(target_along) > abs(source_along):
        along, other = -target_along, -source_along
    else:
        along, other = source_along, target_along

    # narrow every term before it is squared
    a = clamp(shift_round(along, 6), 511)
    b = clamp(shift_round(other, 6), 511)
    x = clamp(shift_round(normal_dot, 4), 511)
    t = clamp(shift_round(triple, 7), 511)
    length = shift_round(length_square, 8)
    v_square = max(0, 256 * length - a * a)
    v_narrow = shift_round(v_square, 6)

    phi = ratio_bin(a, shift_round(a * a, 6), 4 * length)
    if v_narrow == 0:
        return MIDDLE_BIN, phi, MIDDLE_BIN
    alpha = ratio_bin(t, shift_round(t * t, 6), v_narrow)

    # test theta against the edges at j*pi/11 of the folded angle
    y = clamp(shift_round(256 * b - a * x, 6), 2047)
    y_square = shift_round(y * y, 8)
    w_square = shift_round(shift_round(x * x, 6) * v_narrow, 8)
    reached = [cosine * (y_square + w_square) >= 256 * w_square for cosine in THETA_COSINES]
    if x >= 0:
        steps = reached[0] + reached[2] + reached[4]
    else:
        steps = 3 + (not reached[3]) + (not reached[1])
    theta = MIDDLE_BIN + steps if y >= 0 else MIDDLE_BIN - steps
    return alpha, phi, theta


def reciprocal(count):
    return 0 if count == 0 else (8192 + count) // (2 * count)


def spfh(memories: Memories, query_index, config: Config):
    """Pair counts per bin of one query, and its neighbor indices"""
    neighbors = gather(memories, query_index, config)
    counts = [0] * BINS
    query = memories.points[query_index]
    for index in neighbors:
        bins = pair_bins(query, memories.points[index])
        for feature, value in enumerate(bins):
            counts[feature * FEATURE_BINS + value] += 1
    return counts, neighbors


def descriptor(memories: Memories, point_index, config: Config):
    """33 bins of the FPFH of one keypoint"""
    own, neighbors = spfh(memories, point_index, config)
    sums = [OWN_WEIGHT * count for count in own]
    total = OWN_WEIGHT * len(neighbors)
    for index in neighbors:
        counts, second = spfh(memories, index, config)
        weight = reciprocal(len(second))
        sums = [value + weight * count for value, count in zip(sums, counts)]
        total += weight * len(second)
    if total == 0:
        return [0] * BINS
    return [(200 * value + total) // (2 * total) for value in sums]


def features(memories: Memories, config: Config):
    """Descriptors of the keypoints in source descriptor row order"""
    return [descriptor(memories, index, config) for index in memories.keypoint_index[:KEYPOINTS]]
