"""Grid gather"""

from common import Config, Memories

KEEP = 16
SLOTS = 12
BUCKETS = 27
FRONT_CYCLES = 4
BANK_START = 20
CUTOFF = 60

FREE = 0
WAITING = 1
READY = 2


def neighbor_buckets(point, cell_shift):
    cx = point.x >> cell_shift
    cy = point.y >> cell_shift
    cz = point.z >> cell_shift
    buckets = []
    for dz in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                buckets.append((((cz + dz) & 3) << 6) | (((cy + dy) & 7) << 3) | ((cx + dx) & 7))
    return buckets


def in_radius(point, query, radius):
    dx = point.x - query.x
    dy = point.y - query.y
    dz = point.z - query.z
    return dx * dx + dy * dy + dz * dz <= radius * radius


def walk(memories: Memories, query_index, config: Config):
    """Point reads of one query in grant order, and the walk cycle at which the walk ended"""
    buckets = neighbor_buckets(memories.points[query_index], config.cell_shift)
    state = [FREE] * SLOTS
    pointer = [0] * SLOTS
    arrival = [None] * SLOTS
    next_bucket = 0
    reads = []
    cycle = 0
    while True:
        # end on the registered state, before this cycle's arrivals
        all_free = all(slot_state == FREE for slot_state in state)
        if cycle == CUTOFF or (next_bucket == BUCKETS and all_free):
            return reads, cycle

        # take returning directory words and point words
        for slot in range(SLOTS):
            if arrival[slot] is None or arrival[slot][0] != cycle:
                continue
            kind, value = arrival[slot][1:]
            arrival[slot] = None
            if kind == "directory":
                following = memories.heads[value]
            else:
                following = memories.next_point[value]
            if following is None:
                state[slot] = FREE
            else:
                state[slot] = READY
                pointer[slot] = following

        # issue one directory read to the lowest free slot
        if next_bucket < BUCKETS:
            for slot in range(SLOTS):
                if state[slot] == FREE:
                    state[slot] = WAITING
                    arrival[slot] = (cycle + 2, "directory", buckets[next_bucket])
                    next_bucket += 1
                    break

        # grant one point read per bank to the lowest ready slot, issued a cycle later
        if cycle >= BANK_START:
            for bank in range(4):
                for slot in range(SLOTS):
                    if state[slot] == READY and pointer[slot] & 3 == bank:
                        state[slot] = WAITING
                        arrival[slot] = (cycle + 3, "point", pointer[slot])
                        reads.append(pointer[slot])
                        break

        cycle += 1


def gather(memories: Memories, query_index, config: Config):
    """Neighbor indices of a query, descending"""
    query = memories.points[query_index]
    reads, _ = walk(memories, query_index, config)
    found = [index for index in reads
             if index != query_index and in_radius(memories.points[index], query, config.radius)]
    return sorted(found, reverse=True)[:KEEP]


def gather_cycles(memories: Memories, query_index, config: Config):
    """Cycles from accepting a query to the first cycle that can accept the next"""
    _, end = walk(memories, query_index, config)
    return FRONT_CYCLES + end


def item_cycles(memories: Memories, query_index, config: Config):
    """Cycles from acceptance to the first and the last item, when the emission is not delayed"""
    _, end = walk(memories, query_index, config)
    count = len(gather(memories, query_index, config))
    first = FRONT_CYCLES + end + 10
    return first, first + count
