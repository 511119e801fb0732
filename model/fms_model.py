"""Transaction-level reference model of Cottonwood-FMS, from the interface specification."""

SLOTS = 16
ROWS = 8
PIXELS = 8
SAMPLES = 4
MAX_PENDING = 31
MASK32 = 0xFFFFFFFF


# Pixel merge

def fresh_pixel(clear):
    """Stored state of a pixel in a row that has not been written since allocation."""
    return [clear & MASK32, 0, 0, 0], [0, 0, 0, 0]


def merge_pixel(values, indices, color, coverage, survival):
    """Merge one shaded pixel into its stored state and return the new (values, indices)."""
    effective = coverage & survival & 0xF
    samples = []
    for sample in range(SAMPLES):
        if effective >> sample & 1:
            samples.append(color & MASK32)
        else:
            samples.append(values[indices[sample]])

    new_values = []
    new_indices = []
    for value in samples:
        if value in new_values:
            new_indices.append(new_values.index(value))
        else:
            new_indices.append(len(new_values))
            new_values.append(value)
    new_values += [0] * (SAMPLES - len(new_values))
    return new_values, new_indices


def is_canonical(values, indices):
    """True when (values, indices) is a state that the merge can produce."""
    return merge_pixel(values, indices, 0, 0, 0) == (list(values), list(indices))


def pack_indices(indices):
    return sum((index & 3) << (2 * sample) for sample, index in enumerate(indices))


def unpack_indices(packed):
    return [packed >> (2 * sample) & 3 for sample in range(SAMPLES)]


# Bank map

def bank_of(x, y):
    return 4 * (x // 4) + (x + y) % 4


def lane_of(bank, y):
    """The pixel (and lane, at 8 lanes) that reads bank in row y."""
    return 4 * (bank // 4) + (bank % 4 - y) % 4


def word_of(slot, y):
    return 8 * slot + y


# Tile slots

class Scoreboard:
    """The 16 tile slots, advanced one core cycle at a time.

    Within a cycle, the first group of a pass accepted in that cycle is matched
    before the dones sampled in the same cycle, and a slot whose count is zero
    after both is released at the end of the cycle.
    """

    def __init__(self):
        self.tag = [None] * SLOTS
        self.count = [0] * SLOTS
        self.fresh = [[False] * ROWS for _ in range(SLOTS)]
        self.clear = [0] * SLOTS
        self.done_error = False

    def slot_of(self, tile):
        for slot in range(SLOTS):
            if self.tag[slot] == tile:
                return slot
        return None

    def occupancy(self):
        return sum(tag is not None for tag in self.tag)

    def cycle(self, new_pass=None, dones=(), clear_value=0):
        """One cycle. new_pass is a tile address or None. Returns (slot, hit) for the pass,
        or None when it has to wait (no free slot, or a count at its ceiling)."""
        placed = None
        if new_pass is not None:
            slot = self.slot_of(new_pass)
            if slot is not None:
                if self.count[slot] < MAX_PENDING:
                    self.count[slot] += 1
                    placed = (slot, True)
            else:
                free = [slot for slot in range(SLOTS) if self.tag[slot] is None]
                if free:
                    slot = free[0]
                    self.tag[slot] = new_pass
                    self.count[slot] = 1
                    self.fresh[slot] = [True] * ROWS
                    self.clear[slot] = clear_value & MASK32
                    placed = (slot, False)

        for tile in dones:
            slot = self.slot_of(tile)
            if slot is None:
                self.done_error = True
            else:
                self.count[slot] -= 1

        for slot in range(SLOTS):
            if self.tag[slot] is not None and self.count[slot] == 0:
                self.tag[slot] = None
        return placed


# Tile store

class TileStore:
    """Stored color of every slot, in the bank layout of the specification."""

    def __init__(self):
        self.values = [[[0] * SAMPLES for _ in range(PIXELS)] for _ in range(SLOTS * ROWS)]
        self.indices = [[[0] * SAMPLES for _ in range(PIXELS)] for _ in range(SLOTS * ROWS)]

    def merge_group(self, scoreboard, slot, y, colors, coverage, survival):
        """Merge one joined group into row y of slot and return the merged group, pixel by pixel."""
        word = word_of(slot, y)
        fresh = scoreboard.fresh[slot][y]
        scoreboard.fresh[slot][y] = False
        merged = []
        for x in range(PIXELS):
            if fresh:
                values, indices = fresh_pixel(scoreboard.clear[slot])
            else:
                values, indices = self.values[word][x], self.indices[word][x]
            result = merge_pixel(values, indices, colors[x], coverage >> (4 * x) & 0xF, survival >> (4 * x) & 0xF)
            self.values[word][x], self.indices[word][x] = list(result[0]), list(result[1])
            merged.append(result)
        return merged


def pack_group(merged):
    """(blend_values, blend_fmask) of a merged group as integers."""
    values = 0
    fmask = 0
    for x, (pixel_values, pixel_indices) in enumerate(merged):
        for k, value in enumerate(pixel_values):
            values |= value << (128 * x + 32 * k)
        fmask |= pack_indices(pixel_indices) << (8 * x)
    return values, fmask
