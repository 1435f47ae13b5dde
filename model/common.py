"""Shared types and fixed-point helpers of the reference model"""

from dataclasses import dataclass, field
from typing import List, NamedTuple, Optional

POINTS = 1024
KEYPOINTS = 256
TARGETS = 256
BINS = 33
BIN_BITS = 7
HASH_BUCKETS = 256


class Point(NamedTuple):
    x: int
    y: int
    z: int
    nx: int
    ny: int
    nz: int
    keypoint: int = 0


@dataclass
class Config:
    radius: int = 120
    cell_shift: int = 7
    ratio: int = 230
    inlier_threshold: int = 400
    hypothesis_count: int = 2048
    seed: int = 0x1ACE5EED
    edge_tolerance: int = 26
    min_edge: int = 400
    early_abort: int = 0


@dataclass
class Memories:
    """The macros' contents that the phases share"""
    points: List[Optional[Point]] = field(default_factory=lambda: [None] * POINTS)
    next_point: List[Optional[int]] = field(default_factory=lambda: [None] * POINTS)
    heads: List[Optional[int]] = field(default_factory=lambda: [None] * HASH_BUCKETS)
    keypoint_index: List[int] = field(default_factory=list)
    target_keypoints: List[tuple] = field(default_factory=list)
    target_descriptors: List[List[int]] = field(default_factory=list)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def shift_round(value, shift):
    """Arithmetic right shift, rounded half-up"""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def divide_round(numerator, denominator):
    """Division of a non-negative numerator, rounded half-up"""
    assert denominator > 0 and numerator >= 0
    return (2 * numerator + denominator) // (2 * denominator)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def bucket(x, y, z, cell_shift):
    cx = x >> cell_shift
    cy = y >> cell_shift
    cz = z >> cell_shift
    return ((cz & 3) << 6) | ((cy & 7) << 3) | (cx & 7)


def pack_bins(bins):
    word = 0
    for position, value in enumerate(bins):
        word |= (value & 0x7F) << (BIN_BITS * position)
    return word


def unpack_bins(word):
    return [(word >> (BIN_BITS * position)) & 0x7F for position in range(BINS)]
