#!/usr/bin/env python3
"""Feature unit test: RTL against the reference model"""

import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import common  # noqa: E402
import feature  # noqa: E402
import gather  # noqa: E402

BUILD = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else os.path.join(ROOT, "build", "feature", "unit")
SOURCES = ["rtl/feature_unit.sv", "rtl/feature_pair.sv", "rtl/feature_divider.sv",
           "tests/unit/feature/feature_tb.sv"]
RECORD = 19
SHORTEST_GATHER = 33
LONGEST_GATHER = 64


def load(points, config):
    memories = common.Memories()
    for index, point in enumerate(points):
        memories.points[index] = point
        bucket = common.bucket(point.x, point.y, point.z, config.cell_shift)
        memories.next_point[index] = memories.heads[bucket]
        memories.heads[bucket] = index
        if point.keypoint and len(memories.keypoint_index) < common.KEYPOINTS:
            memories.keypoint_index.append(index)
    return memories


def unit_normal(rng):
    while True:
        vector = [rng.gauss(0.0, 1.0) for _ in range(3)]
        length = math.sqrt(sum(component * component for component in vector))
        if length > 0.1:
            return [max(-2048, min(2047, round(2048 * component / length))) for component in vector]


def point(rng, x, y, z, keypoint=0, normal=None):
    return common.Point(x, y, z, *(normal or unit_normal(rng)), keypoint)


def frame_random(rng):
    # about 15 neighbors within the default radius, a keypoint in every 16 points
    config = common.Config()
    points = [point(rng, rng.randrange(-500, 500), rng.randrange(-500, 500), rng.randrange(-200, 200),
                    int(index % 16 == 3)) for index in range(1024)]

    # add a duplicate, an isolated keypoint, normals along the offset and extreme normals, at high
    # indices because a gather keeps the 16 highest
    points[1001] = points[1002]._replace(keypoint=1)
    points[1005] = point(rng, 3000, 3000, 1500, 1)
    axis = (points[1010].x + 40, points[1010].y, points[1010].z)
    points[1010] = points[1010]._replace(nx=2047, ny=0, nz=0, keypoint=1)
    points[1011] = point(rng, *axis, 0, [2047, 0, 0])
    points[1020] = points[1020]._replace(nx=-2048, ny=-2048, nz=-2048, keypoint=1)
    points[1021] = point(rng, points[1020].x + 30, points[1020].y - 20, points[1020].z + 5, 1, [2047, 2047, 2047])
    points[1022] = point(rng, points[1020].x - 9, points[1020].y + 60, points[1020].z + 2, 1, [2047, -2048, 2047])
    return config, points, 900


def frame_wide(rng):
    # the largest radius, so that offsets reach 255 cm, and fewer neighbors
    config = common.Config(radius=255, cell_shift=8)
    points = [point(rng, rng.randrange(-1500, 1500), rng.randrange(-1500, 1500), rng.randrange(-600, 600),
                    int(index % 20 == 7)) for index in range(1024)]
    return config, points, 0


def frame_dense(rng):
    # many more points in the radius than the 16 kept
    config = common.Config(radius=100)
    points = [point(rng, rng.randrange(-200, 200), rng.randrange(-200, 200), rng.randrange(-100, 100),
                    int(index % 32 == 0)) for index in range(1024)]
    return config, points, 2500


def frame_short(rng):
    # typical neighbor counts, served by the fastest gather the grid gather allows
    config = common.Config()
    points = [point(rng, rng.randrange(-500, 500), rng.randrange(-500, 500), rng.randrange(-200, 200),
                    int(index % 16 == 5)) for index in range(1024)]
    return config, points, 1500


def frame_slow(rng):
    # nearly every point has 16 neighbors, served by the slowest gather
    config = common.Config(radius=100)
    points = [point(rng, rng.randrange(-150, 150), rng.randrange(-150, 150), rng.randrange(-80, 80),
                    int(index % 32 == 9)) for index in range(1024)]
    return config, points, 0


FRAMES = [("random", frame_random, None), ("wide", frame_wide, None), ("dense", frame_dense, None),
          ("short", frame_short, SHORTEST_GATHER), ("slow", frame_slow, LONGEST_GATHER)]


def point_word(value):
    word = 0
    offset = 0
    for component, bits in zip(value[:6], (13, 13, 13, 12, 12, 12)):
        word |= common.unsigned(component, bits) << offset
        offset += bits
    return word


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_frame(name, config, points, memories, abort_after, gather_period):
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "points.hex"), [point_word(value) for value in points], 19)

    # one record per point: neighbor count, gather cycles, first item cycle, 16 neighbors
    records = []
    neighbor_total = 0
    for index in range(len(points)):
        neighbors = gather.gather(memories, index, config)
        if gather_period:
            cycles = gather_period
            first = gather_period + 10
        else:
            cycles = gather.gather_cycles(memories, index, config)
            first, _ = gather.item_cycles(memories, index, config)
        records += [len(neighbors), cycles, first]
        records += neighbors + [0] * (16 - len(neighbors))
        neighbor_total += len(neighbors)
    write_hex(os.path.join(folder, "records.hex"), records, 8)

    keypoints = memories.keypoint_index
    write_hex(os.path.join(folder, "rows.hex"),
              [index << 231 for index in keypoints] + [0] * (256 - len(keypoints)), 64)
    descriptors = feature.features(memories, config)
    write_hex(os.path.join(folder, "expected.hex"),
              [index << 231 | common.pack_bins(bins) for index, bins in zip(keypoints, descriptors)]
              + [0] * (256 - len(keypoints)), 64)
    write_hex(os.path.join(folder, "setup.hex"), [len(keypoints), abort_after, 0, 0], 8)
    return len(keypoints), neighbor_total / len(points)


def main():
    rng = random.Random(31)
    os.makedirs(BUILD, exist_ok=True)
    print("feature unit test: building frames with the model", flush=True)
    for name, build, gather_period in FRAMES:
        config, points, abort_after = build(rng)
        memories = load(points, config)
        keypoints, neighbors = write_frame(name, config, points, memories, abort_after, gather_period)
        print(f"  {name}: {keypoints} keypoints, {neighbors:.1f} neighbors a point", flush=True)

    print("feature unit test: building the bench with Verilator", flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "feature_tb", "-Mdir", os.path.join(BUILD, "obj")]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)

    failed = []
    for name, _, _ in FRAMES:
        print(f"feature unit test: running {name}", flush=True)
        result = subprocess.run([os.path.join(BUILD, "obj", "Vfeature_tb"), f"+data={os.path.join(BUILD, name)}"],
                                capture_output=True, text=True, cwd=ROOT)
        lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
        for line in lines:
            print("  " + line, flush=True)
        if result.returncode != 0 or "BENCH PASS" not in lines:
            failed.append(name)
    if failed:
        print("feature unit test: FAIL in " + ", ".join(failed))
        return 1
    print("feature unit test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
