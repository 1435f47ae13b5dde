#!/usr/bin/env python3
"""Stream unit test: ingress and egress against the reference model"""

import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import common  # noqa: E402
import egress  # noqa: E402
import ingress  # noqa: E402
from common import Config, Point  # noqa: E402

BUILD = os.path.join(ROOT, "build", "stream")
SOURCES = ["rtl/ingress.sv", "rtl/egress.sv", "tests/unit/stream/stream_tb.sv"]
POINT_KIND = ingress.POINT_KIND
TARGET_KEYPOINT_KIND = ingress.TARGET_KEYPOINT_KIND
TARGET_DESCRIPTOR_KIND = ingress.TARGET_DESCRIPTOR_KIND
POSE_KIND = ingress.POSE_KIND


def random_point(rng, x, y, z, flag_chance):
    normal = [rng.randint(-2048, 2047) for _ in range(3)]
    return Point(x, y, z, *normal, int(rng.random() < flag_chance))


def random_points(rng, count, flag_chance):
    return [random_point(rng, *(rng.randint(-4096, 4095) for _ in range(3)), flag_chance)
            for _ in range(count)]


def random_target(rng):
    return tuple(rng.randint(-4096, 4095) for _ in range(3))


def random_bins(rng):
    return [rng.randint(0, 100) for _ in range(common.BINS)]


def dirty(rng, beat0, beat1, kind):
    """Set the bits that ingress must ignore"""
    used0 = {POINT_KIND: 76, TARGET_KEYPOINT_KIND: 39, TARGET_DESCRIPTOR_KIND: 126}[kind]
    used1 = 105 if kind == TARGET_DESCRIPTOR_KIND else 0
    beat0 |= rng.getrandbits(128 - used0) << used0
    beat1 |= rng.getrandbits(128 - used1) << used1
    return beat0, beat1


def records(rng, kind, items):
    return [dirty(rng, *ingress.record_beats(kind, item), kind) for item in items]


def section(rng, kind, items):
    """A section whose later beats carry random kind bits"""
    beats = ingress.section(kind, records(rng, kind, items))
    return [(data, user if user & 4 else rng.randint(0, 3), last) for data, user, last in beats]


def junk(rng, count):
    return [(rng.getrandbits(128), rng.randint(0, 3), rng.randint(0, 1)) for _ in range(count)]


def random_pose(rng):
    return egress.Pose(
        [rng.randint(-32768, 32767) for _ in range(9)],
        [rng.randint(-32768, 32767) for _ in range(3)],
        rng.randint(0, 511), rng.randint(0, 4095), rng.randint(0, 1))


# cases
def case_overflow(rng):
    points = random_points(rng, 1025, 0.3)
    assert sum(point.keypoint for point in points[:1024]) > 256
    stream = junk(rng, 5)
    stream += section(rng, POINT_KIND, points)
    stream += section(rng, TARGET_KEYPOINT_KIND, [random_target(rng) for _ in range(257)])
    stream += section(rng, TARGET_DESCRIPTOR_KIND, [random_bins(rng) for _ in range(257)])
    stream += section(rng, POINT_KIND, random_points(rng, 4, 0.5))
    return stream, dict(gap=40, stall=40, pose_delay=100, cell_shift=7)


def case_same_cell(rng):
    corner = [rng.randint(128, 251) for _ in range(3)]
    clustered = [random_point(rng, *(value + rng.randint(0, 4) for value in corner), 0.2) for _ in range(40)]
    inside = [random_point(rng, *(128 + rng.randint(0, 127) for _ in range(3)), 0.2) for _ in range(300)]
    points = clustered + inside + random_points(rng, 200, 0.2)
    stream = section(rng, TARGET_DESCRIPTOR_KIND, [random_bins(rng) for _ in range(30)])
    stream += section(rng, POINT_KIND, points)
    stream += section(rng, TARGET_KEYPOINT_KIND, [random_target(rng) for _ in range(20)])
    return stream, dict(gap=0, stall=0, pose_delay=6000, cell_shift=7)


def case_one_bucket(rng):
    points = []
    for _ in range(1024):
        cells = (8 * rng.randint(-4, 3), 8 * rng.randint(-4, 3), 4 * rng.randint(-8, 7))
        xyz = [128 * cell + rng.randint(0, 127) for cell in cells]
        points.append(random_point(rng, *xyz, 0.1))
    stream = section(rng, POINT_KIND, points)
    stream += section(rng, TARGET_KEYPOINT_KIND, [random_target(rng) for _ in range(256)])
    stream += section(rng, TARGET_DESCRIPTOR_KIND, [random_bins(rng) for _ in range(256)])
    return stream, dict(gap=0, stall=20, pose_delay=0, cell_shift=7)


def case_framing(rng):
    stream = junk(rng, 3)
    stream += section(rng, TARGET_KEYPOINT_KIND, [random_target(rng) for _ in range(3)])
    # restart inside a point section, leaving half a record
    abandoned = section(rng, POINT_KIND, random_points(rng, 6, 0.5))
    stream += abandoned[:5]
    stream += section(rng, POINT_KIND, random_points(rng, 7, 0.5))
    # a kind 3 section is dropped whole
    stream += [(rng.getrandbits(128), 4 | POSE_KIND, 0), (rng.getrandbits(128), 1, 0),
               (rng.getrandbits(128), 2, 0), (rng.getrandbits(128), 0, 1)]
    stream += junk(rng, 2)
    # a point section ending on beat 0
    odd = section(rng, POINT_KIND, random_points(rng, 5, 0.5))
    stream += odd[:-2] + [(odd[-2][0], odd[-2][1], 1)]
    # a repeated kind continues its numbering
    stream += section(rng, TARGET_KEYPOINT_KIND, [random_target(rng) for _ in range(4)])
    # an empty section of kind 2 ends the load
    stream += [(rng.getrandbits(128), 4 | TARGET_DESCRIPTOR_KIND, 1)]
    stream += section(rng, TARGET_DESCRIPTOR_KIND, [random_bins(rng) for _ in range(5)])
    return stream, dict(gap=30, stall=60, pose_delay=20, cell_shift=4)


def case_no_keypoints(rng):
    stream = section(rng, POINT_KIND, random_points(rng, 50, 0.0))
    stream += section(rng, TARGET_DESCRIPTOR_KIND, [random_bins(rng) for _ in range(3)])
    stream += section(rng, TARGET_KEYPOINT_KIND, [random_target(rng) for _ in range(7)])
    return stream, dict(gap=10, stall=50, pose_delay=300, cell_shift=5)


def case_reset(rng):
    stream = section(rng, POINT_KIND, random_points(rng, 100, 0.3))
    stream += section(rng, POINT_KIND, random_points(rng, 200, 0.3))
    stream += section(rng, TARGET_KEYPOINT_KIND, [random_target(rng) for _ in range(40)])
    stream += section(rng, TARGET_DESCRIPTOR_KIND, [random_bins(rng) for _ in range(40)])
    return stream, dict(gap=20, stall=30, pose_delay=10, cell_shift=6, reset_after=77)


def case_random(rng):
    stream = junk(rng, rng.randint(0, 4))
    kinds = [POINT_KIND, TARGET_KEYPOINT_KIND, TARGET_DESCRIPTOR_KIND]
    rng.shuffle(kinds)
    for kind in kinds:
        count = rng.randint(0, 1100 if kind == POINT_KIND else 270)
        if kind == POINT_KIND:
            items = random_points(rng, count, rng.random())
        elif kind == TARGET_KEYPOINT_KIND:
            items = [random_target(rng) for _ in range(count)]
        else:
            items = [random_bins(rng) for _ in range(count)]
        stream += section(rng, kind, items) or [(rng.getrandbits(128), 4 | kind, 1)]
    settings = dict(gap=rng.randint(0, 80), stall=rng.randint(0, 80), pose_delay=rng.randint(0, 5000),
                    cell_shift=rng.randint(0, 12))
    return stream, settings


CASES = [
    ("overflow", case_overflow, 1),
    ("same_cell", case_same_cell, 2),
    ("one_bucket", case_one_bucket, 3),
    ("framing", case_framing, 4),
    ("no_keypoints", case_no_keypoints, 5),
    ("reset", case_reset, 6),
    ("random_7", case_random, 7),
    ("random_8", case_random, 8),
]


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as file:
        for word in words:
            file.write(f"{word:0{digits}x}\n")


def beat_word(beat):
    data, user, last = beat
    return last << 131 | user << 128 | data


def generate(name, builder, seed):
    rng = random.Random(seed)
    stream, settings = builder(rng)
    reset_after = settings.get("reset_after", 0)
    config = Config(cell_shift=settings["cell_shift"])
    memories, status = ingress.load(stream[reset_after:], config)
    assert status["complete"], f"{name}: the stream never ends the load"

    keypoints = memories.keypoint_index
    descriptors = [random_bins(rng) for _ in keypoints]
    pose = random_pose(rng)
    out = egress.output(memories, descriptors, pose)

    directory = os.path.join(BUILD, name)
    os.makedirs(directory, exist_ok=True)
    fill128 = (1 << 128) - 1
    fill256 = (1 << 256) - 1
    write_hex(f"{directory}/beats.hex", [beat_word(beat) for beat in stream], 132)
    write_hex(f"{directory}/out.hex", [beat_word(beat) for beat in out], 132)
    write_hex(f"{directory}/points.hex",
              [ingress.point_word(point, link) if point else fill128
               for point, link in zip(memories.points, memories.next_point)], 128)
    write_hex(f"{directory}/directory.hex", [ingress.directory_word(head) for head in memories.heads], 32)
    rows = [ingress.keypoint_row_word(index) for index in keypoints]
    write_hex(f"{directory}/source.hex", rows + [fill256] * (256 - len(rows)), 256)
    rows = [ingress.pack_coordinates(xyz) for xyz in memories.target_keypoints]
    write_hex(f"{directory}/target_keypoints.hex", rows + [(1 << 64) - 1] * (256 - len(rows)), 64)
    rows = [common.pack_bins(bins) for bins in memories.target_descriptors]
    write_hex(f"{directory}/target_descriptors.hex", rows + [fill256] * (256 - len(rows)), 256)
    rows = [common.pack_bins(bins) | ingress.keypoint_row_word(index) for bins, index in zip(descriptors, keypoints)]
    write_hex(f"{directory}/descriptors.hex", rows + [0] * (256 - len(rows)), 256)
    order = ["point_count", "keypoint_count", "keypoint_flags_seen", "target_keypoint_count",
             "target_descriptor_count", "target_count", "overflow", "dropped_beats"]
    write_hex(f"{directory}/status.hex", [status[key] for key in order], 32)
    pose_words = list(pose.rotation) + list(pose.translation) + [pose.inliers, pose.hypothesis, pose.valid]
    write_hex(f"{directory}/pose.hex", [common.unsigned(word, 16) for word in pose_words], 16)

    plusargs = [f"+dir={directory}", f"+seed={seed}", f"+beats={len(stream)}", f"+taken={status['beats_taken']}",
                f"+out={len(out)}", f"+reset_after={reset_after}"]
    plusargs += [f"+{key}={settings[key]}" for key in ("gap", "stall", "pose_delay", "cell_shift")]
    summary = (f"N={status['point_count']} K={status['keypoint_count']} flags={status['keypoint_flags_seen']} "
               f"T={status['target_count']} overflow={status['overflow']:03b} dropped={status['dropped_beats']}")
    return plusargs, summary


def build():
    object_dir = os.path.join(BUILD, "obj")
    os.makedirs(object_dir, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-j", "2",
               "--top-module", "stream_tb", "-Mdir", object_dir, "-o", "stream_tb"] + SOURCES
    print("build: " + " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("build: failed")
    return os.path.join(object_dir, "stream_tb")


def main():
    selected = sys.argv[1:]
    binary = build()
    failed = []
    for name, builder, seed in CASES:
        if selected and name not in selected:
            continue
        plusargs, summary = generate(name, builder, seed)
        print(f"case {name}: {summary}", flush=True)
        result = subprocess.run([binary] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=600)
        lines = result.stdout.splitlines()
        for line in lines:
            if line.startswith(("load:", "output:", "ERROR")):
                print("  " + line, flush=True)
        passed = "STREAM PASS" in lines and not any("ERROR" in line for line in lines)
        if result.returncode != 0 or not passed:
            failed.append(name)
            print(f"case {name}: FAIL", flush=True)
        else:
            print(f"case {name}: pass", flush=True)
    if failed:
        print("STREAM FAIL: " + ", ".join(failed))
        sys.exit(1)
    print("STREAM PASS")


if __name__ == "__main__":
    main()
