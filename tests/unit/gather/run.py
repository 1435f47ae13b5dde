#!/usr/bin/env python3
"""Grid gather unit test: RTL against the reference model"""

import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import common  # noqa: E402
import gather  # noqa: E402

BUILD = os.path.join(ROOT, "build", "gather", "unit")
SOURCES = ["rtl/grid_gather.sv", "rtl/gather_walk.sv", "rtl/gather_distance.sv",
           "rtl/gather_sort.sv", "rtl/gather_keep.sv", "rtl/gather_square.sv", "tests/unit/gather/gather_tb.sv"]


def load(points, config):
    memories = common.Memories()
    for index, point in enumerate(points):
        memories.points[index] = point
        bucket = common.bucket(point.x, point.y, point.z, config.cell_shift)
        memories.next_point[index] = memories.heads[bucket]
        memories.heads[bucket] = index
    return memories


def random_normal(rng):
    return [rng.randrange(-2048, 2048) for _ in range(3)]


def make_point(rng, x, y, z):
    return common.Point(x, y, z, *random_normal(rng), rng.randrange(2))


def frame_random(rng):
    config = common.Config()
    points = [make_point(rng, rng.randrange(-512, 512), rng.randrange(-512, 512), rng.randrange(-256, 256))
              for _ in range(1024)]
    return config, points, [rng.randrange(1024) for _ in range(300)]


def frame_clustered(rng):
    config = common.Config()
    points = [make_point(rng, rng.randrange(0, 128), rng.randrange(0, 128), rng.randrange(0, 128))
              for _ in range(1024)]
    return config, points, [rng.randrange(1024) for _ in range(100)]


def frame_one_bank(rng):
    # Points of bank 0 fill cells -2 to 1 in x, and the rest sit in cells 3 and 4, which no
    # bucket around those cells aliases to.
    config = common.Config()
    points = []
    for index in range(1024):
        if index % 4 == 0:
            points.append(make_point(rng, rng.randrange(-256, 256), rng.randrange(-256, 256), rng.randrange(-128, 128)))
        else:
            points.append(make_point(rng, rng.randrange(384, 640), rng.randrange(-512, 512), rng.randrange(-256, 256)))
    queries = [4 * rng.randrange(256) for _ in range(100)]
    return config, points, queries


def frame_far_chains(rng):
    # The lowest indices lie near the origin and everything later lies in cells that alias to the
    # same buckets eight cells away, so the near points sit at the far end of long chains.
    config = common.Config(radius=60)
    points = []
    for index in range(1024):
        if index < 32:
            points.append(make_point(rng, rng.randrange(-100, 100), rng.randrange(-100, 100), rng.randrange(-100, 100)))
        else:
            x = rng.randrange(-128, 128) + 1024 * rng.choice((-2, -1, 1, 2))
            y = rng.randrange(-128, 128) + 1024 * rng.choice((-1, 0, 1))
            points.append(make_point(rng, x, y, rng.randrange(-128, 128)))
    queries = [rng.randrange(32) for _ in range(60)] + [rng.randrange(32, 1024) for _ in range(40)]
    return config, points, queries


def frame_dense(rng):
    # Eight cells share the points and every pair is in radius, so up to four neighbors return in
    # one cycle and the list merges them together.
    config = common.Config(radius=255)
    points = [make_point(rng, rng.randrange(-70, 70), rng.randrange(-70, 70), rng.randrange(-70, 70))
              for _ in range(1024)]
    return config, points, [rng.randrange(1024) for _ in range(100)]


def frame_boundary(rng):
    # Each group has a center and 15 points exactly on the radius of 255 or one step beyond it,
    # including axis offsets of 255 and 256 that the early rejection decides.
    config = common.Config(radius=255, cell_shift=9)
    offsets = [(255, 0, 0), (256, 0, 0), (0, 180, 180), (0, 181, 180), (147, 147, 147), (148, 147, 147),
               (0, 0, 255), (0, 256, 0)]
    points = []
    centers = []
    for group in range(64):
        x = 1000 * (group % 8) - 3500
        y = 1000 * (group // 8) - 3500
        centers.append(len(points))
        points.append(make_point(rng, x, y, 0))
        for offset in offsets:
            for sign in (1, -1):
                dx, dy, dz = (sign * value for value in offset)
                if len(points) % 16 != 0:
                    points.append(make_point(rng, x + dx, y + dy, dz))
    return config, points, [rng.choice(centers) for _ in range(100)]


FRAMES = [("random", frame_random), ("clustered", frame_clustered), ("one_bank", frame_one_bank),
          ("far_chains", frame_far_chains), ("dense", frame_dense), ("boundary", frame_boundary)]


def bucket_points(memories, query, config):
    total = 0
    for bucket in gather.neighbor_buckets(memories.points[query], config.cell_shift):
        index = memories.heads[bucket]
        while index is not None:
            total += 1
            index = memories.next_point[index]
    return total


def exhaustive(memories, query, config):
    found = [index for index, point in enumerate(memories.points)
             if point is not None and index != query and gather.in_radius(point, memories.points[query], config.radius)]
    return sorted(found, reverse=True)[:gather.KEEP]


def point_word(memories, index):
    point = memories.points[index]
    word = 0
    for position, (value, bits) in enumerate(zip(point[:6], (13, 13, 13, 12, 12, 12))):
        offset = sum((13, 13, 13, 12, 12, 12)[:position])
        word |= common.unsigned(value, bits) << offset
    word |= (point.keypoint & 1) << 75
    following = memories.next_point[index]
    if following is not None:
        word |= following << 76 | 1 << 86
    return word


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_frame(name, config, memories, queries, rng):
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "banks.hex"),
              [point_word(memories, 4 * row + bank) for bank in range(4) for row in range(256)], 32)
    directory = [0 if head is None else head | 1 << 10 for head in memories.heads]
    write_hex(os.path.join(folder, "directory.hex"), directory, 8)

    # one record per query: index, neighbor count, cycles, gap before the next offer, 16 neighbors
    records = []
    worst = 0
    reads = 0
    stored = 0
    exact = 0
    for number, query in enumerate(queries):
        neighbors = gather.gather(memories, query, config)
        cycles = gather.gather_cycles(memories, query, config)
        worst = max(worst, cycles)
        reads += len(gather.walk(memories, query, config)[0])
        stored += bucket_points(memories, query, config)
        exact += neighbors == exhaustive(memories, query, config)
        # Offer some queries late, so that they are taken during the previous emission.
        gap = 0
        if number % 7 == 3:
            gap = cycles + rng.randrange(4, 22)
        elif number % 7 == 5:
            gap = rng.randrange(1, 30)
        records += [query, len(neighbors), cycles, gap] + neighbors + [0] * (16 - len(neighbors))
    write_hex(os.path.join(folder, "expected.hex"), records, 8)
    reset_at = 5000 if name == "random" else 0
    write_hex(os.path.join(folder, "setup.hex"), [config.radius, config.cell_shift, len(queries), reset_at], 8)
    return worst, reads / len(queries), stored / len(queries), exact


def main():
    os.makedirs(BUILD, exist_ok=True)
    rng = random.Random(20)
    print("gather unit test: building frames with the model", flush=True)
    summary = {}
    for name, build in FRAMES:
        config, points, queries = build(rng)
        memories = load(points, config)
        summary[name] = write_frame(name, config, memories, queries, rng)
        worst, reads, stored, exact = summary[name]
        print(f"  {name}: {len(queries)} queries, worst {worst} cycles, {reads:.1f} of {stored:.1f} bucket points "
              f"read a query, {exact} results equal to an exhaustive search", flush=True)

    print("gather unit test: building the bench with Verilator", flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "gather_tb", "-Mdir", os.path.join(BUILD, "obj")]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)

    failed = []
    for name, _ in FRAMES:
        print(f"gather unit test: running {name}", flush=True)
        result = subprocess.run([os.path.join(BUILD, "obj", "Vgather_tb"), f"+data={os.path.join(BUILD, name)}"],
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
        for line in lines:
            print("  " + line, flush=True)
        if result.returncode != 0 or "GATHER PASS" not in lines:
            failed.append(name)
    if failed:
        print("gather unit test: FAIL in " + ", ".join(failed))
        return 1
    print("gather unit test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
