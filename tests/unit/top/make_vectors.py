#!/usr/bin/env python3
"""Vectors of the top-level smoke test: a small frame against a shifted copy of its keypoints"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import feature  # noqa: E402
import ingress  # noqa: E402
import lewis_pcr  # noqa: E402
from common import Config, Point  # noqa: E402

ADDRESSES = {
    "ID": 0x000, "CAPABILITY": 0x004, "CONTROL": 0x008, "STATUS": 0x00C,
    "INTERRUPT_STATUS": 0x010, "INTERRUPT_ENABLE": 0x014, "INTERRUPT_CLEAR": 0x018,
    "RADIUS": 0x020, "CELL_SHIFT": 0x024, "RATIO": 0x028, "INLIER_THRESHOLD": 0x02C,
    "HYPOTHESIS_COUNT": 0x030, "SEED": 0x034, "EDGE_TOLERANCE": 0x038, "MIN_EDGE": 0x03C,
    "R00": 0x040, "R01": 0x044, "R02": 0x048, "R10": 0x04C, "R11": 0x050, "R12": 0x054,
    "R20": 0x058, "R21": 0x05C, "R22": 0x060, "TX": 0x064, "TY": 0x068, "TZ": 0x06C,
    "INLIERS": 0x070, "BEST_HYPOTHESIS": 0x074, "REJECTED": 0x078,
    "POINT_COUNT": 0x080, "KEYPOINT_COUNT": 0x084, "KEYPOINT_FLAGS": 0x088,
    "TARGET_KEYPOINT_COUNT": 0x08C, "TARGET_DESCRIPTOR_COUNT": 0x090,
    "CORRESPONDENCE_COUNT": 0x094, "DROPPED_BEATS": 0x098,
    "REGISTRATION_CYCLES": 0x0A0, "SCORING_CYCLES": 0x0A4,
}
CONFIGURATION = ("RADIUS", "CELL_SHIFT", "RATIO", "INLIER_THRESHOLD", "HYPOTHESIS_COUNT",
                 "SEED", "EDGE_TOLERANCE", "MIN_EDGE")
SHIFT = (30, -20, 10)


def unit_normal(generator):
    while True:
        vector = [generator.uniform(-1, 1) for _ in range(3)]
        length = sum(component * component for component in vector) ** 0.5
        if 0.2 < length <= 1:
            return [int(round(2047 * component / length)) for component in vector]


def frame(generator, count, keypoints):
    points = []
    for index in range(count):
        x, y, z = (generator.randrange(-120, 120) for _ in range(3))
        nx, ny, nz = unit_normal(generator)
        points.append(Point(x, y, z, nx, ny, nz, int(index % (count // keypoints) == 0)))
    return points


def beats_of(config, points):
    """Point section first, then the candidate built from the frame's own descriptors"""
    point_beats = ingress.section(ingress.POINT_KIND,
                                  [ingress.record_beats(ingress.POINT_KIND, p) for p in points])
    memories, _ = ingress.load(point_beats + ingress.section(1, [(0, 0)])
                               + ingress.section(2, [(0, 0)]), config)
    descriptors = feature.features(memories, config)
    targets = []
    for index in reversed(memories.keypoint_index):
        point = memories.points[index]
        targets.append((point.x + SHIFT[0], point.y + SHIFT[1], point.z + SHIFT[2]))
    target_descriptors = list(reversed(descriptors))
    keypoint_records = [ingress.record_beats(1, t) for t in targets]
    descriptor_records = [ingress.record_beats(2, d) for d in target_descriptors]
    return (point_beats + ingress.section(1, keypoint_records)
            + ingress.section(2, descriptor_records))


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "top")
    out.mkdir(parents=True, exist_ok=True)
    generator = random.Random(7)
    config = Config(hypothesis_count=24, seed=0x2468ACE1, inlier_threshold=100)

    # build the input stream and run the model
    points = frame(generator, 48, 12)
    beats = beats_of(config, points)
    result = lewis_pcr.run(config, beats)
    registers = result["registers"]
    print(f"make_vectors: {len(beats)} input beats, {len(result['output'])} output beats, "
          f"C = {registers['CORRESPONDENCE_COUNT']}, inliers = {registers['INLIERS']}")

    # write vectors
    stream = lambda items: [tlast << 131 | tuser << 128 | tdata for tdata, tuser, tlast in items]
    write_words(out / "input.hex", stream(beats), 33)
    write_words(out / "output.hex", stream(result["output"]), 33)
    write_words(out / "configuration.hex",
                [ADDRESSES[name] << 32 | registers[name] for name in CONFIGURATION], 11)
    checked = [name for name in registers if name != "INTERRUPT_STATUS"]
    write_words(out / "registers.hex",
                [ADDRESSES[name] << 32 | registers[name] for name in checked], 11)
    write_words(out / "counts.hex", [len(beats), len(result["output"]), len(checked)], 8)


if __name__ == "__main__":
    main()
