#!/usr/bin/env python3
"""Write the RANSAC unit cases and their expected results from the model"""

import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import common  # noqa: E402
import ransac  # noqa: E402


def clamp(value):
    return max(-4096, min(4095, value))


def rotation_matrix(axis, angle):
    length = math.sqrt(sum(value * value for value in axis))
    x, y, z = (value / length for value in axis)
    c, s = math.cos(angle), math.sin(angle)
    return [[c + x * x * (1 - c), x * y * (1 - c) - z * s, x * z * (1 - c) + y * s],
            [y * x * (1 - c) + z * s, c + y * y * (1 - c), y * z * (1 - c) - x * s],
            [z * x * (1 - c) - y * s, z * y * (1 - c) + x * s, c + z * z * (1 - c)]]


def frame_pairs(count, outliers, seed, spread=2000):
    """A frame against a moved copy of itself, with some targets replaced by random points"""
    generator = random.Random(seed)
    matrix = rotation_matrix((0.2, -0.3, 1.0), 0.35)
    shift = (180, -95, 40)
    pairs = []
    for item in range(count):
        source = (generator.randint(-spread, spread), generator.randint(-spread, spread),
                  generator.randint(-spread * 2 // 5, spread * 2 // 5))
        target = tuple(clamp(round(sum(matrix[i][j] * source[j] for j in range(3)) + shift[i]))
                       for i in range(3))
        if item % 8 < outliers:
            target = (generator.randint(-2000, 2000), generator.randint(-2000, 2000),
                      generator.randint(-800, 800))
        pairs.append((source, target))
    generator.shuffle(pairs)
    return pairs


def word(pair):
    value = 0
    for position, coordinate in enumerate(pair[0] + pair[1]):
        value |= (coordinate & 0x1FFF) << (13 * position)
    return value


def write_case(directory, name, pairs, config):
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    filler = random.Random(name)
    with open(os.path.join(path, 'correspondences.hex'), 'w') as handle:
        for row in range(256):
            value = word(pairs[row]) if row < len(pairs) else filler.getrandbits(78)
            handle.write('%032x\n' % value)

    # Rows past the count hold stale data that must never be drawn
    with open(os.path.join(path, 'target_descriptors.hex'), 'w') as handle:
        for row in range(256):
            value = word(pairs[row]) if row < len(pairs) else filler.getrandbits(256)
            handle.write('%064x\n' % value)

    result = ransac.ransac(pairs, config)
    cycles = ransac.scoring_cycles(pairs, config)
    settings = [len(pairs), config.inlier_threshold, config.hypothesis_count, config.seed,
                config.edge_tolerance, config.min_edge, config.early_abort]
    settings += [value & 0xFFFF for value in result['rotation']]
    settings += [value & 0xFFFF for value in result['translation']]
    settings += [result['inliers'], result['hypothesis'], result['valid'], result['rejected'], cycles]
    with open(os.path.join(path, 'settings.hex'), 'w') as handle:
        for value in settings:
            handle.write('%08x\n' % (value & 0xFFFFFFFF))
    print('case %-12s C=%3d hypotheses=%4d abort=%d  inliers=%3d best=%4d rejected=%4d cycles=%d'
          % (name, len(pairs), config.hypothesis_count, config.early_abort, result['inliers'],
             result['hypothesis'], result['rejected'], cycles), flush=True)


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, 'build', 'ransac', 'cases')
    clean = frame_pairs(256, 0, 11)
    mixed = frame_pairs(256, 3, 12)
    small = frame_pairs(7, 1, 13)
    tight = frame_pairs(32, 1, 14, spread=150)

    write_case(directory, 'clean', clean, common.Config())
    write_case(directory, 'clean_abort', clean, common.Config(early_abort=1))
    write_case(directory, 'mixed', mixed, common.Config(hypothesis_count=512))
    write_case(directory, 'mixed_abort', mixed, common.Config(hypothesis_count=512, early_abort=1))
    write_case(directory, 'small', small, common.Config(hypothesis_count=200, early_abort=1,
                                                        min_edge=0, seed=0x00C0FFEE))
    write_case(directory, 'short', tight, common.Config(hypothesis_count=256, min_edge=4000))
    for count in range(4):
        write_case(directory, 'count%d' % count, clean[:count],
                   common.Config(hypothesis_count=64, seed=0 if count == 3 else 0x1ACE5EED))


if __name__ == '__main__':
    main()
