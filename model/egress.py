"""Egress output stream"""

from typing import List, NamedTuple

from common import unsigned
from ingress import (POSE_KIND, TARGET_DESCRIPTOR_KIND, TARGET_KEYPOINT_KIND,
                     pack_coordinates, record_beats, section)


class Pose(NamedTuple):
    rotation: List[int]
    translation: List[int]
    inliers: int
    hypothesis: int
    valid: int


def pose_beats(pose):
    beat0 = 0
    for position, entry in enumerate(pose.rotation[:8]):
        beat0 |= unsigned(entry, 16) << (16 * position)
    beat1 = unsigned(pose.rotation[8], 16)
    for position, value in enumerate(pose.translation):
        beat1 |= unsigned(value, 16) << (16 + 16 * position)
    beat1 |= unsigned(pose.inliers, 9) << 64
    beat1 |= unsigned(pose.hypothesis, 12) << 73
    beat1 |= (pose.valid & 1) << 85
    return beat0, beat1


def output(memories, descriptors, pose):
    """Beats of the output stream as (tdata, tuser, tlast).

    descriptors holds the bins of source descriptor rows 0 to K-1, and pose is
    any object with the fields of Pose.
    """
    keypoints = memories.keypoint_index
    assert len(descriptors) == len(keypoints)
    beats = []

    # keypoint and descriptor sections
    if keypoints:
        coordinates = []
        for index in keypoints:
            point = memories.points[index]
            coordinates.append((pack_coordinates((point.x, point.y, point.z)), 0))
        beats += section(TARGET_KEYPOINT_KIND, coordinates)
        records = [record_beats(TARGET_DESCRIPTOR_KIND, bins) for bins in descriptors]
        beats += section(TARGET_DESCRIPTOR_KIND, records)

    # pose record
    beats += section(POSE_KIND, [pose_beats(pose)])
    return beats
