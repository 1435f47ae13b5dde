#!/usr/bin/env python3
"""Match array unit vectors from the reference model"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from common import BINS, Config, Memories, Point, pack_bins, unsigned  # noqa: E402
import match  # noqa: E402

ROWS = 256
POINT_ROWS = 1024


def normalized_feature(generator):
    """Eleven bins that add up to 100"""
    cuts = sorted(generator.randint(0, 100) for _ in range(10))
    edges = [0] + cuts + [100]
    return [edges[index + 1] - edges[index] for index in range(11)]


def normalized_descriptor(generator):
    return normalized_feature(generator) + normalized_feature(generator) + normalized_feature(generator)


def perturbed(generator, bins, amount):
    """Move a few units between bins of each feature, keeping the sums"""
    result = list(bins)
    for _ in range(amount):
        feature = generator.randrange(3)
        donor = 11 * feature + generator.randrange(11)
        taker = 11 * feature + generator.randrange(11)
        if result[donor] > 0:
            result[donor] -= 1
            result[taker] += 1
    return result


def random_point(generator, keypoint=1):
    return Point(generator.randint(-4096, 4095), generator.randint(-4096, 4095),
                 generator.randint(-4096, 4095), 0, 0, 0, keypoint)


class Case:
    def __init__(self, name, generator, previous=None):
        self.name = name
        self.ratio = Config().ratio
        self.keypoint_count = 0
        self.target_count = 0
        self.memories = Memories()
        self.memories.points = [random_point(generator, 0) for _ in range(POINT_ROWS)]
        if previous is None:
            self.source_rows = [(normalized_descriptor(generator), generator.randrange(POINT_ROWS))
                                for _ in range(ROWS)]
            self.target_rows = [normalized_descriptor(generator) for _ in range(ROWS)]
            self.target_keypoints = [tuple(random_point(generator)[:3]) for _ in range(ROWS)]
        else:
            # rows past the counts keep the previous run's contents
            self.source_rows = list(previous.source_rows)
            self.target_rows = list(previous.target_rows)
            self.target_keypoints = list(previous.target_keypoints)

    def set_sources(self, rows):
        self.source_rows[:len(rows)] = rows
        self.keypoint_count = len(rows)

    def set_targets(self, rows, keypoints):
        self.target_rows[:len(rows)] = rows
        self.target_keypoints[:len(rows)] = keypoints
        self.target_count = len(rows)

    def plant_decoys(self):
        """Put exact partners just past both counts, where no read may reach"""
        for offset in range(4):
            target_row = self.target_count + offset
            source_row = self.keypoint_count + offset
            if target_row < ROWS and self.keypoint_count > 0:
                self.target_rows[target_row] = list(self.source_rows[offset % self.keypoint_count][0])
            if source_row < ROWS and self.target_count > 0:
                self.source_rows[source_row] = (list(self.target_rows[offset % self.target_count]),
                                                self.source_rows[source_row][1])

    def expected(self):
        config = Config(ratio=self.ratio)
        self.memories.target_keypoints = self.target_keypoints
        sources = self.source_rows[:self.keypoint_count]
        accepted = match.match(sources, self.target_rows, self.target_count, config)
        correspondences = match.build(self.memories, accepted, sources)
        return match.copy(correspondences)

    def write(self, folder, number):
        prefix = os.path.join(folder, "case%02d" % number)
        with open(prefix + "_source.hex", "w") as stream:
            for bins, point_index in self.source_rows:
                stream.write("%064x\n" % (pack_bins(bins) | (point_index << 231)))
        with open(prefix + "_target.hex", "w") as stream:
            for bins in self.target_rows:
                stream.write("%064x\n" % pack_bins(bins))
        with open(prefix + "_keypoint.hex", "w") as stream:
            for x, y, z in self.target_keypoints:
                stream.write("%016x\n" % (unsigned(x, 13) | unsigned(y, 13) << 13 | unsigned(z, 13) << 26))
        with open(prefix + "_point.hex", "w") as stream:
            for point in self.memories.points:
                word = unsigned(point.x, 13) | unsigned(point.y, 13) << 13 | unsigned(point.z, 13) << 26
                word |= point.keypoint << 75
                stream.write("%032x\n" % word)
        words = self.expected()
        with open(prefix + "_expect.hex", "w") as stream:
            for word in words + [0] * (ROWS - len(words)):
                stream.write("%032x\n" % word)
        return len(words)


def matching_pairs(generator, count, amount, close_fraction):
    """Sources with targets that are noisy copies of some of them"""
    sources = [(normalized_descriptor(generator), generator.randrange(POINT_ROWS)) for _ in range(count)]
    targets = []
    for bins, _ in sources:
        if generator.random() < close_fraction:
            targets.append(perturbed(generator, bins, amount))
        else:
            targets.append(normalized_descriptor(generator))
    generator.shuffle(targets)
    return sources, targets


def keypoints(generator, count):
    return [tuple(random_point(generator)[:3]) for _ in range(count)]


def build_cases(seed):
    generator = random.Random(seed)
    cases = []

    # full size, every source matched exactly once
    case = Case("full size, all accepted", generator)
    sources, targets = matching_pairs(generator, ROWS, 0, 1.0)
    case.set_sources(sources)
    case.set_targets(targets, keypoints(generator, ROWS))
    cases.append(case)

    # full size, noisy copies of some sources
    case = Case("full size, mixed", generator)
    sources, targets = matching_pairs(generator, ROWS, 12, 0.6)
    case.set_sources(sources)
    case.set_targets(targets, keypoints(generator, ROWS))
    cases.append(case)

    # fewer targets than the previous run, stale rows behind them
    case = Case("fewer targets than before", generator, previous=cases[-1])
    sources, targets = matching_pairs(generator, 37, 8, 0.3)
    case.set_sources(sources[:29])
    case.set_targets(targets, keypoints(generator, 37))
    cases.append(case)

    # every target count from 1 to 16, keypoint counts that leave lanes empty
    for target_count in range(1, 17):
        case = Case("%d targets" % target_count, generator, previous=cases[-1])
        keypoint_count = 3 + (5 * target_count) % 19
        sources, targets = matching_pairs(generator, max(keypoint_count, target_count), 4, 0.7)
        case.set_sources(sources[:keypoint_count])
        case.set_targets(targets[:target_count], keypoints(generator, target_count))
        if target_count == 1:
            case.ratio = 255
        cases.append(case)

    # descriptors that are not normalized, so distances saturate
    case = Case("saturated distances", generator)
    sources = [([generator.randrange(128) for _ in range(BINS)], generator.randrange(POINT_ROWS)) for _ in range(45)]
    targets = [[generator.randrange(128) for _ in range(BINS)] for _ in range(70)]
    for index in range(0, 45, 3):
        targets[(7 * index) % 70] = perturbed(generator, sources[index][0], 3)
    case.set_sources(sources)
    case.set_targets(targets, keypoints(generator, 70))
    cases.append(case)

    # duplicate targets, where ties keep the earlier one
    case = Case("ties", generator)
    sources, targets = matching_pairs(generator, 20, 0, 1.0)
    targets = targets + targets[:10]
    generator.shuffle(targets)
    case.set_sources(sources)
    case.set_targets(targets, keypoints(generator, 30))
    case.ratio = 0
    cases.append(case)

    # highest ratio, one more than a multiple of every lane count
    case = Case("ratio 255, 57 keypoints", generator)
    sources, targets = matching_pairs(generator, 57, 20, 0.5)
    case.set_sources(sources)
    case.set_targets(targets, keypoints(generator, len(targets)))
    case.ratio = 255
    cases.append(case)

    # nothing to match
    case = Case("no keypoints", generator, previous=cases[-1])
    case.set_sources([])
    case.set_targets(case.target_rows[:40], case.target_keypoints[:40])
    cases.append(case)

    case = Case("no targets", generator, previous=cases[-1])
    case.set_sources(case.source_rows[:21])
    case.set_targets([], [])
    cases.append(case)

    # a short run straight after the full one
    case = Case("full sources, few targets", generator, previous=cases[1])
    case.set_sources(cases[1].source_rows)
    case.set_targets(cases[1].target_rows[:5], cases[1].target_keypoints[:5])
    cases.append(case)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "match", "vectors"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    cases = build_cases(arguments.seed)
    with open(os.path.join(arguments.out, "cases.hex"), "w") as listing:
        for number, case in enumerate(cases):
            case.plant_decoys()
            count = case.write(arguments.out, number)
            listing.write("%03x%03x%02x%03x\n" % (case.keypoint_count, case.target_count, case.ratio, count))
            print("case %2d: K %3d, T %3d, ratio %3d, C %3d  %s"
                  % (number, case.keypoint_count, case.target_count, case.ratio, count, case.name))
    print("wrote %d cases to %s" % (len(cases), arguments.out))


if __name__ == "__main__":
    main()
