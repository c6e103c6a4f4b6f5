import numpy as np

# CONSTANTS
CHANNELS = 64
SLOTS_PER_FRAME = 64
FRAMES_PER_BLOCK = 16
SLOTS_PER_BLOCK = SLOTS_PER_FRAME * FRAMES_PER_BLOCK
TEMPLATES = 32
TEMPLATE_CHANNELS = 8
TEMPLATE_SAMPLES = 32
WINDOW = 48
OFFSETS = 16


def rounds_for_lanes(lanes):
    return 10 // -(-16 // lanes)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return np.clip(value, low, high)


# TEMPLATES
class Template:
    """8 channels by 32 samples of 8-bit weights and the host's scale words."""

    def __init__(self, weights, first, energy=None, shift=None, scale=None):
        self.weights = np.asarray(weights, dtype=np.int64).reshape(TEMPLATE_CHANNELS, TEMPLATE_SAMPLES)
        assert self.weights.min() >= -128 and self.weights.max() <= 127
        assert 0 <= first <= CHANNELS - TEMPLATE_CHANNELS
        self.first = first
        if energy is None:
            energy, shift, scale = host_scale(self.weights)
        self.energy = energy
        self.shift = shift
        self.scale = scale

    def energy_word(self):
        return (self.energy & 0xFFFFFF) | ((self.shift & 0x3F) << 24)

    def scale_word(self):
        return (self.scale & 0xFFFF) | ((self.first & 0x3F) << 16)

    def units(self):
        """The 64 TMPL_DATA units in TMPL_ADDR order from the template's base."""
        words = []
        for slot in range(TEMPLATE_CHANNELS):
            for quarter in range(4):
                for half in range(2):
                    word = 0
                    for byte in range(4):
                        weight = int(self.weights[slot, 8 * quarter + 4 * half + byte])
                        word |= (weight & 0xFF) << (8 * byte)
                    words.append(word)
        return words


def blank_template(first=0):
    """A template slot that is never loaded: R = 0, so it never wins."""
    return Template(np.zeros((TEMPLATE_CHANNELS, TEMPLATE_SAMPLES)), first, 0, 0, 0)


def host_scale(weights):
    """E, shift and R as a host would set them: R / 2^shift close to 256 / E, R in 15 to 16 bits."""
    energy = int((np.asarray(weights, dtype=np.int64) ** 2).sum())
    if energy == 0:
        return 0, 0, 0
    shift = 0
    while (256 << shift) // energy < 32768 and shift < 63:
        shift += 1
    scale = min(((256 << shift) + energy // 2) // energy, 0xFFFF)
    return energy, shift, scale


# ARITHMETIC
def amplitude(correlation, template):
    product = np.asarray(correlation, dtype=np.int64) * template.scale
    return saturate(product >> template.shift, 16)


def score(amp, template):
    amp = np.asarray(amp, dtype=np.int64)
    return (amp * amp * template.energy) >> 16


def short_score(value):
    """A score truncated toward zero to 11 leading bits, as (e, m) for m x 2^e; the pairs compare as {e, m}."""
    value = int(value)
    exponent = max(value.bit_length() - 11, 0)
    return exponent, value >> exponent


def subtracted(amp, weights):
    return (amp * np.asarray(weights, dtype=np.int64) + 128) >> 8


def event_amplitude(amp):
    return (int(amp) >> 6) & 0x1FF


def event_word(timestamp, shank, template, amp9):
    return ((timestamp & 0xFFFF) << 16) | ((shank & 3) << 14) | ((template & 31) << 9) | (amp9 & 0x1FF)


# RING WRITER
def ring_from_lane(sample, valid, frame_mark, start_frame=0):
    """Residuals by channel and frame of one lane, with missing samples and slips by block.

    The arrays are indexed by slot. Only frames from start_frame on are stored,
    as the core starts at a block boundary after a reset.
    """
    sample = np.asarray(sample, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    frame_mark = np.asarray(frame_mark, dtype=bool)
    frames = len(sample) // SLOTS_PER_FRAME
    assert sample.min() >= -512 and sample.max() <= 511
    stored = np.where(valid, 16 * sample, 0)[:frames * SLOTS_PER_FRAME]
    residual = np.zeros((CHANNELS, frames + WINDOW), dtype=np.int64)
    residual[:, :frames] = stored.reshape(frames, CHANNELS).T
    residual[:, :start_frame] = 0
    channel = np.arange(frames * SLOTS_PER_FRAME) % SLOTS_PER_FRAME
    block = np.arange(frames * SLOTS_PER_FRAME) // SLOTS_PER_BLOCK
    valid = valid[:frames * SLOTS_PER_FRAME]
    frame_mark = frame_mark[:frames * SLOTS_PER_FRAME]
    slip = (frame_mark & (channel != 0)) | (valid & (channel == 0) & ~frame_mark)
    counted = np.arange(frames * SLOTS_PER_FRAME) >= start_frame * SLOTS_PER_FRAME
    missing = np.bincount(block[counted & ~valid], minlength=frames // FRAMES_PER_BLOCK + 1)
    slips = np.bincount(block[counted & slip], minlength=frames // FRAMES_PER_BLOCK + 1)
    return residual, missing, slips


# SCHEDULER
CROSSING_ENTRIES = 4
HELD_ENTRIES = 4


def largest(candidates):
    """The candidate (offset, a) with the largest a, the lowest offset on a tie."""
    best = None
    for offset, value in sorted(candidates):
        if best is None or value > best[1]:
            best = (offset, value)
    return best


class BlockResult:
    def __init__(self, block):
        self.block = block
        self.events = []          # (offset, template, amplitude a, round) in round order, offset -1 early
        self.limit_exit = False
        self.wide_rescans = 0
        self.held = []            # offset 15 held back by the last map read, taken at offset -1 next block
        self.crossings = []       # crossing list after the last pass, [template, (e, m)] or None by position


class Shank:
    """One partition: its templates, threshold and residual ring, from one start of the ring writer."""

    crossing_entries = CROSSING_ENTRIES
    held_entries = HELD_ENTRIES

    def __init__(self, templates, threshold, lanes=16):
        assert len(templates) == TEMPLATES
        self.templates = templates
        self.threshold = threshold
        self.rounds = rounds_for_lanes(lanes)
        self.previous = None

    def correlate(self, residual, start, t):
        """a[t][0] to a[t][16]."""
        template = self.templates[t]
        window = residual[template.first:template.first + TEMPLATE_CHANNELS, start:start + WINDOW]
        taps = np.lib.stride_tricks.sliding_window_view(window, TEMPLATE_SAMPLES, axis=1)[:, :OFFSETS + 1]
        correlations = np.einsum("cok,ck->o", taps, template.weights)
        assert np.abs(correlations).max() < (1 << 31)
        return amplitude(correlations, template)

    def correlate_early(self, residual, start, t):
        """a[t][-1] without weight column 0, whose sample is in the slot that the writer fills."""
        template = self.templates[t]
        window = residual[template.first:template.first + TEMPLATE_CHANNELS, start:start + TEMPLATE_SAMPLES - 1]
        correlation = int((window * template.weights[:, 1:]).sum())
        assert abs(correlation) < (1 << 31)
        return int(amplitude(correlation, template))

    def shares(self, t, u):
        return abs(self.templates[t].first - self.templates[u].first) <= 7

    def crossing(self, amps, t):
        """X[t] in short form: t's guard score when its own guard holds it back and it is above THRESHOLD, else 0."""
        guard = int(amps[t][OFFSETS])
        guard_score = int(score(guard, self.templates[t]))
        if guard > abs(int(amps[t][OFFSETS - 1])) and guard_score > self.threshold:
            return short_score(guard_score)
        return 0, 0

    def enter_crossing(self, entries, t, form):
        """Update the crossing list, [template, X'] or None by position, after t's pass over offset 16."""
        for entry in entries:
            if entry is not None and entry[0] == t:
                entries[entries.index(entry)] = [t, form] if form[1] else None
                return
        if not form[1]:
            return
        if None in entries:
            entries[entries.index(None)] = [t, form]
            return
        smallest = min(range(len(entries)), key=lambda i: (entries[i][1], i))
        if form > entries[smallest][1]:
            entries[smallest] = [t, form]

    def map_read(self, amps, crossings, early=None):
        """The round's winner (template, offset, a, score) or None, and the held list in template order."""
        early = early or {}
        best = None
        held = []
        for t in range(TEMPLATES):
            a = [int(value) for value in amps[t]]
            near = [entry[1] for entry in crossings if entry is not None and self.shares(t, entry[0])]
            crossing_max = max(near, default=(0, 0))
            candidates = []
            if t in early and early[t] > 0 and early[t] >= abs(a[0]):
                candidates.append((-1, early[t]))
            for offset in range(OFFSETS):
                value = a[offset]
                if value <= 0:
                    continue
                if offset < OFFSETS - 1 and value < abs(a[offset + 1]):
                    continue
                if offset > 0 and value < abs(a[offset - 1]):
                    continue
                if offset == 0 and t in early and value < abs(early[t]):
                    continue
                candidates.append((offset, value))
            guarded = [c for c in candidates if c[0] != OFFSETS - 1 or c[1] >= abs(a[OFFSETS])]
            others = [c for c in candidates if c[0] != OFFSETS - 1]
            candidate = largest(candidates if crossing_max[1] else guarded)
            if candidate is not None and candidate[0] == OFFSETS - 1 \
                    and crossing_max > short_score(score(candidate[1], self.templates[t])):
                if len(held) < self.held_entries:
                    held.append(t)
                    candidate = largest(others)
                else:
                    candidate = largest(guarded)
            if candidate is None:
                continue
            value_score = int(score(candidate[1], self.templates[t]))
            if value_score <= self.threshold:
                continue
            if best is None or value_score > best[3]:
                best = (t, candidate[0], candidate[1], value_score)
        return best, held

    def subtract(self, residual, start, t, offset, amp):
        template = self.templates[t]
        rows = slice(template.first, template.first + TEMPLATE_CHANNELS)
        skipped = 1 if offset < 0 else 0
        columns = slice(start + offset + skipped, start + offset + TEMPLATE_SAMPLES)
        weights = template.weights[:, skipped:]
        before = residual[rows, columns].copy()
        residual[rows, columns] = saturate(before - subtracted(amp, weights), 16)
        return bool((residual[rows, columns] != before).any())

    def rescan_set(self, winner):
        return [t for t in range(TEMPLATES) if self.shares(winner, t)]

    def sort_block(self, residual, block, max_subtracts=None):
        """Full scan, rounds and the final map read of one block, in place on the residual.

        A winner whose subtract changes no residual sample is not an event and ends the rounds without a
        final map read, so it counts no LIMIT_EXITS.

        The model has no clock. max_subtracts stands for a deadline that comes after that many
        subtracts, so a caller can list every outcome a deadline can give. A cap of zero completes
        no map read, as for a block closed without a scan. Offset -1 is taken only for the templates
        that the block before, sorted by this Shank, held back.
        """
        start = block * FRAMES_PER_BLOCK
        result = BlockResult(block)
        previous = self.previous
        self.previous = result
        taken = previous.held if previous is not None and previous.block == block - 1 else []
        amps = [self.correlate(residual, start, t) for t in range(TEMPLATES)]
        early = {t: self.correlate_early(residual, start, t) for t in taken}
        crossings = [None] * self.crossing_entries
        for t in range(TEMPLATES):
            self.enter_crossing(crossings, t, self.crossing(amps, t))
        result.crossings = crossings
        for round_index in range(self.rounds):
            if max_subtracts is not None and round_index >= max_subtracts:
                return result
            winner, result.held = self.map_read(amps, crossings, early)
            if winner is None:
                return result
            t, offset, amp, _ = winner
            # A winner that leaves the residual as it was would win every later round, so it ends the block
            # unqueued, as a map read without a winner does.
            if not self.subtract(residual, start, t, offset, amp):
                return result
            result.events.append((offset, t, amp, round_index))
            rescan = self.rescan_set(t)
            if len(rescan) > 16:
                result.wide_rescans += 1
            for u in rescan:
                amps[u] = self.correlate(residual, start, u)
                if u in early:
                    early[u] = self.correlate_early(residual, start, u)
                self.enter_crossing(crossings, u, self.crossing(amps, u))
        if max_subtracts is None or max_subtracts > self.rounds:
            winner, result.held = self.map_read(amps, crossings, early)
            result.limit_exit = winner is not None
        return result


# MERGE
def merged_events(results_by_shank, cut=None):
    """Merge order of all events: block, offset (-1 first), shank, then the partition's order (template, detection).

    results_by_shank maps a shank to its BlockResults. Returns tuples
    (timestamp, shank, template, round, amplitude a, word, block), where block is the block that found
    the event, one above the timestamp's for an early event. cut is the block in progress at a sample
    reset, which restarts the numbering: no event of it or of a later block is merged.
    """
    events = []
    for shank, results in results_by_shank.items():
        for result in results:
            if cut is not None and result.block >= cut:
                continue
            for offset, t, amp, round_index in result.events:
                timestamp = (result.block * FRAMES_PER_BLOCK + offset) & 0xFFFF
                word = event_word(timestamp, shank, t, event_amplitude(amp))
                events.append(((result.block, offset, shank, t, round_index),
                               (timestamp, shank, t, round_index, amp, word, result.block)))
    events.sort(key=lambda e: e[0])
    return [event for _, event in events]
