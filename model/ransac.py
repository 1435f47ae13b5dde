"""Hypothesis unit and scoring pipeline"""

from common import saturate, shift_round, divide_round

LFSR_TAPS = 0x80200003
LFSR_SEED_FOR_ZERO = 0x00000001
LFSR_STEPS_PER_DRAW = 16
ONE = 1 << 14
IDENTITY = [ONE, 0, 0, 0, ONE, 0, 0, 0, ONE]
RESIDUAL_CLAMP = 256

# Cycles of the RTL schedule. A draw that repeats an index, fails the edge
# tests or is degenerate occupies the solver for the first three counts.
REPEATED_CYCLES = 9
EDGES_CYCLES = 48
DEGENERATE_CYCLES = 191
SOLVE_CYCLES = 190
POSE_CYCLES = 44
TAKE_CYCLES = 8
DECISION_DEPTH = 9

# Draw

def lfsr_step(state):
    state_out = state >> 1
    if state & 1:
        state_out ^= LFSR_TAPS
    return state_out


def lfsr_seed(seed):
    seed &= 0xFFFFFFFF
    return seed if seed else LFSR_SEED_FOR_ZERO


def draw_index(state, count):
    for _ in range(LFSR_STEPS_PER_DRAW):
        state = lfsr_step(state)
    return state, ((state >> 17) * count) >> 15


# Vector helpers

def subtract(p, q):
    return [p[i] - q[i] for i in range(3)]


def dot(p, q):
    return sum(p[i] * q[i] for i in range(3))


def cross(p, q):
    return [p[1] * q[2] - p[2] * q[1],
            p[2] * q[0] - p[0] * q[2],
            p[0] * q[1] - p[1] * q[0]]


def signed_width(value):
    return (value if value >= 0 else -value - 1).bit_length() + 1


def isqrt(value):
    root = 0
    for bit in range(15, -1, -1):
        trial = root | (1 << bit)
        if trial * trial <= value:
            root = trial
    return root


def normalize(vector):
    """Shift a vector so that its widest component just fits 16 bits signed"""
    width = max(signed_width(value) for value in vector)
    shift = width - 16
    if shift >= 0:
        scaled = [value >> shift for value in vector]
    else:
        scaled = [value << -shift for value in vector]
    root = isqrt(dot(scaled, scaled))
    return scaled, shift, root


def unit(scaled, root):
    result = []
    for value in scaled:
        magnitude = divide_round(abs(value) << 14, root)
        result.append(-magnitude if value < 0 else magnitude)
    return result


# Solve

def squared_edges(a, b, c):
    return [dot(subtract(b, a), subtract(b, a)),
            dot(subtract(c, b), subtract(c, b)),
            dot(subtract(a, c), subtract(a, c))]


def edges_agree(source, target, config):
    if min(source + target) < config.min_edge:
        return False
    for s_edge, t_edge in zip(source, target):
        if abs(s_edge - t_edge) << 8 > config.edge_tolerance * max(s_edge, t_edge):
            return False
    return True


def triad(a, b, c):
    """Orthonormal triad of one frame in Q1.14, or None for a degenerate triple"""
    u = subtract(b, a)
    v = subtract(c, a)
    n = cross(u, v)
    if n == [0, 0, 0]:
        return None
    u_scaled, u_shift, u_root = normalize(u)
    _, v_shift, v_root = normalize(v)
    n_scaled, n_shift, n_root = normalize(n)

    # Reject a vertex sine below 1/8
    order = n_shift - u_shift - v_shift + 1
    product = (u_root >> 1) * (v_root >> 1)
    if order < 0 or (n_root << min(order, 16)) < product:
        return None

    e1 = unit(u_scaled, u_root)
    e3 = unit(n_scaled, n_root)
    e2 = [shift_round(value, 14) for value in cross(e3, e1)]
    return [e1, e2, e3]


def pose(source_triad, target_triad, source_a, target_a):
    rotation = []
    for i in range(3):
        for j in range(3):
            total = sum(target_triad[k][i] * source_triad[k][j] for k in range(3))
            rotation.append(saturate(shift_round(total, 14), 16))
    translation = []
    for i in range(3):
        total = sum(rotation[3 * i + j] * source_a[j] for j in range(3))
        translation.append(saturate(target_a[i] - shift_round(total, 14), 16))
    return rotation, translation


def hypotheses(correspondences, config):
    """Yield (index, outcome, pose) for every draw, outcome one of
    'accepted', 'repeated', 'edges', 'degenerate'"""
    count = len(correspondences)
    if count < 3:
        return
    state = lfsr_seed(config.seed)
    for hypothesis in range(config.hypothesis_count & 0xFFF):
        indices = []
        for _ in range(3):
            state, index = draw_index(state, count)
            indices.append(index)
        if len(set(indices)) < 3:
            yield hypothesis, 'repeated', None
            continue
        a, b, c = (correspondences[index] for index in indices)
        source = squared_edges(a[0], b[0], c[0])
        target = squared_edges(a[1], b[1], c[1])
        if not edges_agree(source, target, config):
            yield hypothesis, 'edges', None
            continue
        source_triad = triad(a[0], b[0], c[0])
        target_triad = triad(a[1], b[1], c[1])
        if source_triad is None or target_triad is None:
            yield hypothesis, 'degenerate', None
            continue
        yield hypothesis, 'accepted', pose(source_triad, target_triad, a[0], a[1])


# Score

def inlier(rotation, translation, correspondence, threshold):
    source, target = correspondence
    total = 0
    for i in range(3):
        moved = shift_round(sum(rotation[3 * i + j] * source[j] for j in range(3)), 14)
        residual = moved + translation[i] - target[i]
        magnitude = min(abs(residual), RESIDUAL_CLAMP)
        total += magnitude * magnitude
    return total <= threshold


def ransac(correspondences, config):
    best = dict(rotation=list(IDENTITY), translation=[0, 0, 0], inliers=0,
                hypothesis=0, valid=0, rejected=0)
    for hypothesis, outcome, result in hypotheses(correspondences, config):
        if outcome != 'accepted':
            best['rejected'] += 1
            continue
        rotation, translation = result
        inliers = sum(inlier(rotation, translation, item, config.inlier_threshold)
                      for item in correspondences)
        if not best['valid'] or inliers > best['inliers']:
            best.update(rotation=rotation, translation=translation, inliers=inliers,
                        hypothesis=hypothesis, valid=1)
    return best


# Cycle count

def scoring_cycles(correspondences, config):
    """Cycles from the start pulse (cycle 0) to the done pulse"""
    count = len(correspondences)
    draw = 1
    loaded = None
    issue_end = None
    best = None
    last_issue = -DECISION_DEPTH
    for _, outcome, result in hypotheses(correspondences, config):
        if outcome == 'repeated':
            draw += REPEATED_CYCLES
            continue
        if outcome == 'edges':
            draw += EDGES_CYCLES
            continue
        if outcome == 'degenerate':
            draw += DEGENERATE_CYCLES
            continue

        # Write the pose once the previous one has been taken
        written = draw + SOLVE_CYCLES
        if loaded is not None:
            written = max(written, loaded + 1)
        valid = written + POSE_CYCLES
        draw = valid + 1

        # Issue the first read in the cycle after the pose is seen
        first = valid + 1 if issue_end is None else max(valid, issue_end) + 1
        loaded = first + TAKE_CYCLES
        rotation, translation = result
        potential = count
        issue_end = first + count - 1
        for item in range(count):
            potential -= not inlier(rotation, translation, correspondences[item],
                                    config.inlier_threshold)
            if item == count - 1:
                if best is None or potential > best:
                    best = potential
            elif config.early_abort and best is not None and potential <= best:
                issue_end = min(issue_end, first + item + DECISION_DEPTH)
                break
        last_issue = issue_end

    ready = draw
    if loaded is not None:
        ready = max(ready, loaded + 1, last_issue + DECISION_DEPTH + 1)
    return ready + 1
