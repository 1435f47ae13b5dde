"""Registration from input beats to output beats and register values"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import egress  # noqa: E402
import feature  # noqa: E402
import ingress  # noqa: E402
import match  # noqa: E402
import ransac  # noqa: E402
from common import Config, unsigned  # noqa: E402

IDENTIFICATION = 0x4C504352
LANES = 2
KEYPOINT_FLAG_LIMIT = 256

ROTATION_NAMES = ("R00", "R01", "R02", "R10", "R11", "R12", "R20", "R21", "R22")
TRANSLATION_NAMES = ("TX", "TY", "TZ")


def configuration_registers(config: Config):
    return {
        "CONTROL": (config.early_abort & 1) << 1,
        "RADIUS": unsigned(config.radius, 8),
        "CELL_SHIFT": unsigned(config.cell_shift, 4),
        "RATIO": unsigned(config.ratio, 8),
        "INLIER_THRESHOLD": unsigned(config.inlier_threshold, 16),
        "HYPOTHESIS_COUNT": unsigned(config.hypothesis_count, 12),
        "SEED": unsigned(config.seed, 32),
        "EDGE_TOLERANCE": unsigned(config.edge_tolerance, 8),
        "MIN_EDGE": unsigned(config.min_edge, 16),
    }


def run(config: Config, beats):
    """One registration.

    beats are the input beats as (tdata, tuser, tlast) in the order offered.
    Returns the output beats and the registers after DONE, by their names in
    the interface specification. REGISTRATION_CYCLES depends on the timing of
    both streams and is left out.
    """
    memories, status = ingress.load(beats, config)
    if not status["complete"]:
        raise ValueError("the input never completes the load, so the run never ends")

    # descriptors, matches, correspondences, pose
    descriptors = feature.features(memories, config)
    source_rows = list(zip(descriptors, memories.keypoint_index))
    accepted = match.match(source_rows, memories.target_descriptors,
                           status["target_count"], config)
    correspondences = match.build(memories, accepted, source_rows)
    best = ransac.ransac(correspondences, config)
    pose = egress.Pose(best["rotation"], best["translation"], best["inliers"],
                       best["hypothesis"], best["valid"])
    output = egress.output(memories, descriptors, pose)

    # status word
    keypoint_overflow = int(status["keypoint_flags_seen"] > KEYPOINT_FLAG_LIMIT)
    status_word = (1 << 1) | (best["valid"] << 2) | (status["overflow"] << 3)
    status_word |= keypoint_overflow << 6

    registers = {
        "ID": IDENTIFICATION,
        "CAPABILITY": LANES,
        "STATUS": status_word,
        "INTERRUPT_STATUS": 1,
    }
    registers.update(configuration_registers(config))
    for name, value in zip(ROTATION_NAMES, best["rotation"]):
        registers[name] = unsigned(value, 32)
    for name, value in zip(TRANSLATION_NAMES, best["translation"]):
        registers[name] = unsigned(value, 32)
    registers.update({
        "INLIERS": best["inliers"],
        "BEST_HYPOTHESIS": best["hypothesis"],
        "REJECTED": best["rejected"],
        "POINT_COUNT": status["point_count"],
        "KEYPOINT_COUNT": status["keypoint_count"],
        "KEYPOINT_FLAGS": status["keypoint_flags_seen"],
        "TARGET_KEYPOINT_COUNT": status["target_keypoint_count"],
        "TARGET_DESCRIPTOR_COUNT": status["target_descriptor_count"],
        "CORRESPONDENCE_COUNT": len(correspondences),
        "DROPPED_BEATS": status["dropped_beats"],
        "SCORING_CYCLES": ransac.scoring_cycles(correspondences, config) + 1,
    })
    return dict(output=output, registers=registers)
