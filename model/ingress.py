"""Ingress load"""

import common
from common import Memories, Point, signed, unsigned

POINT_KIND = 0
TARGET_KEYPOINT_KIND = 1
TARGET_DESCRIPTOR_KIND = 2
POSE_KIND = 3

FIRST_BIT = 4
DROPPED_LIMIT = 0xFFFF


def pack_point(point):
    word = unsigned(point.x, 13)
    word |= unsigned(point.y, 13) << 13
    word |= unsigned(point.z, 13) << 26
    word |= unsigned(point.nx, 12) << 39
    word |= unsigned(point.ny, 12) << 51
    word |= unsigned(point.nz, 12) << 63
    word |= (point.keypoint & 1) << 75
    return word


def unpack_point(word):
    return Point(
        signed(word, 13),
        signed(word >> 13, 13),
        signed(word >> 26, 13),
        signed(word >> 39, 12),
        signed(word >> 51, 12),
        signed(word >> 63, 12),
        (word >> 75) & 1,
    )


def pack_coordinates(xyz):
    x, y, z = xyz
    return unsigned(x, 13) | unsigned(y, 13) << 13 | unsigned(z, 13) << 26


def unpack_coordinates(word):
    return (signed(word, 13), signed(word >> 13, 13), signed(word >> 26, 13))


def point_word(point, next_point):
    """Point bank word with its chain link"""
    word = pack_point(point)
    if next_point is not None:
        word |= next_point << 76 | 1 << 86
    return word


def directory_word(head):
    return 0 if head is None else head | 1 << 10


def keypoint_row_word(index):
    """Source descriptor row as ingress leaves it"""
    return index << 231


def descriptor_beats(bins):
    word = common.pack_bins(bins)
    return word & ((1 << 126) - 1), word >> 126


def descriptor_from_beats(beat0, beat1):
    word = (beat0 & ((1 << 126) - 1)) | (beat1 & ((1 << 105) - 1)) << 126
    return common.unpack_bins(word)


def record_beats(kind, record):
    """The two beats of one point, target keypoint or target descriptor record"""
    if kind == POINT_KIND:
        return pack_point(record), 0
    if kind == TARGET_KEYPOINT_KIND:
        return pack_coordinates(record), 0
    if kind == TARGET_DESCRIPTOR_KIND:
        return descriptor_beats(record)
    raise ValueError(f"kind {kind} has no record of its own")


def section(kind, records):
    """Beats of one section as (tdata, tuser, tlast), first beat marked"""
    beats = []
    for beat0, beat1 in records:
        beats.append([beat0, kind, 0])
        beats.append([beat1, kind, 0])
    if beats:
        beats[0][1] |= FIRST_BIT
        beats[-1][2] = 1
    return [tuple(beat) for beat in beats]


def load(beats, config):
    """Load one frame and candidate from the accepted beats.

    Returns the memories and a status dict. Beats after the one that ends the
    load are not accepted by the hardware and are left out here too. The status
    also holds beats_taken (beats accepted) and complete (whether the load
    ended).
    """
    memories = Memories()
    counts = [0, 0, 0]
    capacity = [common.POINTS, common.TARGETS, common.TARGETS]
    overflow = 0
    keypoint_flags_seen = 0
    ended = 0
    stored_records = 0

    section_open = False
    section_kind = 0
    pending = None
    taken = 0

    for tdata, tuser, tlast in beats:
        taken += 1
        section_start = bool(tuser & FIRST_BIT)

        # open or restart a section
        if section_start:
            section_open = True
            section_kind = tuser & 3
            pending = None
        if not section_open:
            continue

        # pair beats into records
        record = None
        if section_kind != POSE_KIND:
            if pending is None:
                if not tlast:
                    pending = tdata
            else:
                record = (pending, tdata)
                pending = None

        # store the record if its memory has room
        if record is not None:
            kind = section_kind
            if counts[kind] >= capacity[kind]:
                overflow |= 1 << kind
            else:
                _store(memories, kind, record, counts[kind], config)
                counts[kind] += 1
                stored_records += 1
                if kind == POINT_KIND and record[0] >> 75 & 1:
                    keypoint_flags_seen += 1

        # close the section at tlast
        if tlast:
            section_open = False
            if section_kind != POSE_KIND:
                ended |= 1 << section_kind
            if ended == 7:
                break

    status = {
        "point_count": counts[POINT_KIND],
        "keypoint_count": len(memories.keypoint_index),
        "keypoint_flags_seen": keypoint_flags_seen,
        "target_keypoint_count": counts[TARGET_KEYPOINT_KIND],
        "target_descriptor_count": counts[TARGET_DESCRIPTOR_KIND],
        "target_count": min(counts[TARGET_KEYPOINT_KIND], counts[TARGET_DESCRIPTOR_KIND]),
        "overflow": overflow,
        "dropped_beats": min(taken - 2 * stored_records, DROPPED_LIMIT),
        "beats_taken": taken,
        "complete": ended == 7,
    }
    return memories, status


def _store(memories, kind, record, index, config):
    beat0, beat1 = record
    if kind == POINT_KIND:
        point = unpack_point(beat0)
        head = common.bucket(point.x, point.y, point.z, config.cell_shift)
        memories.points[index] = point
        memories.next_point[index] = memories.heads[head]
        memories.heads[head] = index
        if point.keypoint and len(memories.keypoint_index) < common.KEYPOINTS:
            memories.keypoint_index.append(index)
    elif kind == TARGET_KEYPOINT_KIND:
        memories.target_keypoints.append(unpack_coordinates(beat0))
    else:
        memories.target_descriptors.append(descriptor_from_beats(beat0, beat1))
