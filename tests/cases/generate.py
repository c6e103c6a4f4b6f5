#!/usr/bin/env python3
import argparse
import itertools
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import sorter_model as model  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# TIMING
SMP_NS = 130.208
SLOT_NS = 4 * SMP_NS
RELEASE_EDGES = 4            # cycle 0 of the slot count is the fourth clk_smp edge after the release
FRAME_SLOTS = model.SLOTS_PER_FRAME
BLOCK_FRAMES = model.FRAMES_PER_BLOCK
BLOCK_SLOTS = model.SLOTS_PER_BLOCK
BLOCK_NS = BLOCK_SLOTS * SLOT_NS
BLOCK_CYCLES = 62933
CORE_NS = 8.474
REG_NS = 80.0
TRANSFER_NS = 480.0          # four-phase transfer, six clk_reg cycles through both synchronizers
CORE_RESET_NS = 521
SMP_RESET_NS = 521
REG_RESET_NS = 320
TIMEOUT_RESET = 58000

# REGISTERS
ID = 0x000
SHANK_ENABLE = 0x001
LANE_LOST = 0x002
MISSING = 0x003
TIMEOUT = 0x004
MERGE_BLOCK = 0x005
DROPPED = 0x008

CTRL = 0x00
THRESHOLD = 0x01
TMPL_ADDR = 0x02
TMPL_DATA = 0x03
STATUS = 0x04
BLOCKS = 0x08
EVENTS = 0x09
DEADLINE_EXITS = 0x0A
LIMIT_EXITS = 0x0B
WIDE_RESCANS = 0x0C
QUEUE_WAITS = 0x0D
SLIPS = 0x0E
MISSING_SAMPLES = 0x0F
MAX_BLOCK_CYCLES = 0x10
TMPL_ENERGY = 0x40
TMPL_SCALE = 0x60

SHANK_COUNTERS = (BLOCKS, EVENTS, DEADLINE_EXITS, LIMIT_EXITS, WIDE_RESCANS, QUEUE_WAITS, SLIPS,
                  MISSING_SAMPLES, MAX_BLOCK_CYCLES)


def shank_reg(shank, offset):
    return 0x080 + 0x80 * shank + offset


# COMMANDS
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_READ_RANGE = 0x03
OP_WAIT_NS = 0x04
OP_WAIT_SLOT = 0x05
OP_RESET = 0x07
OP_READY = 0x08
OP_SMPSEG = 0x09
OP_EVTSEG = 0x0A
OP_WAIT_EVENTS = 0x0B
OP_READ_STORE = 0x0C
OP_READ_VAR = 0x0D
OP_FIGURES = 0x0E
OP_WATCHDOG = 0x10
OP_RELEASE = 0x11
OP_READ_ONEOF = 0x13
OP_SET_VAR = 0x14
OP_READ_COUNT = 0x15
OP_CHECK_VAR = 0x16
OP_SCAN_MODE = 0x17

RESET_CORE = 1
RESET_SMP = 2
RESET_REG = 4
MINIMUM_NS = {RESET_CORE: CORE_RESET_NS, RESET_SMP: SMP_RESET_NS, RESET_REG: REG_RESET_NS}
POWER_ON_NS = {RESET_CORE: 100.0, RESET_REG: 200.0, RESET_SMP: 450.0}    # the testbench's last power-on assertions

RESET_BLOCKING = 1
RESET_ON_REQUEST = 2
RESET_CORE_CYCLES = 4
RESET_ALIGN_REG = 8
RESET_AT_SLOT = 16
RESET_AFTER_ACK = 32

READY_HIGH = 0
READY_RANDOM = 1
READY_STALL_AFTER_EVENT = 2

STORE_SET = 0
STORE_MAX = 1
STORE_ADD = 2

CMP_EQ = 0
CMP_GE = 1
CMP_LE = 2

# bench variables
VAR_RECEIVED = 0        # + shank: events received since the last core reset
VAR_INCOMPLETE = 4      # + shank: prefix groups that lost events
VAR_BLOCK_CYCLES = 16
VAR_LANES = 17
VAR_DEADLINE_EXITS = 28
VAR_LIMIT_EXITS = 29
VAR_EXECUTED = 20
VAR_AT_ZERO = 21
VAR_ADDRESS = 22

# entry modes
EXACT = 0
PREFIX = 1
ANY = 2


# TEMPLATES
def spike_template(rng, first, smooth, peak=70):
    """A biphasic spike over 8 channels, mixed with random texture so that templates stay apart."""
    k = np.arange(model.TEMPLATE_SAMPLES)
    weights = np.zeros((model.TEMPLATE_CHANNELS, model.TEMPLATE_SAMPLES))
    centre = rng.uniform(8, 14)
    width = rng.uniform(1.5, 2.5)
    for j in range(model.TEMPLATE_CHANNELS):
        lag = centre + rng.uniform(-2, 2)
        trough = -np.exp(-0.5 * ((k - lag) / width) ** 2)
        rebound = 0.4 * np.exp(-0.5 * ((k - lag - 3 * width) / (2 * width)) ** 2)
        weights[j] = rng.uniform(0.3, 1.0) * (trough + rebound)
    texture = rng.uniform(-1, 1, weights.shape)
    weights = smooth * weights / np.abs(weights).max() + (1 - smooth) * texture
    return model.Template(np.round(weights * peak / np.abs(weights).max()), first)


class Setup:
    """One shank's templates and threshold as the host programs them."""

    def __init__(self, firsts, loaded, rng, smooth):
        self.templates = []
        for t in range(model.TEMPLATES):
            if t in loaded:
                self.templates.append(spike_template(rng, firsts[t], smooth))
            else:
                self.templates.append(model.blank_template(firsts[t]))
        self.threshold = 0

    @classmethod
    def from_templates(cls, templates, threshold):
        setup = cls.__new__(cls)
        setup.templates = templates
        setup.threshold = threshold
        return setup

    def loaded(self):
        return [t for t in range(model.TEMPLATES) if self.templates[t].scale != 0]

    def set_threshold(self, gain, fraction=0.25):
        scores = []
        for t in self.loaded():
            template = self.templates[t]
            amp = int(model.amplitude(16 * gain * template.energy, template))
            scores.append(int(model.score(amp, template)))
        self.threshold = int(min(scores) * fraction)


def cluster_layout(rng, loaded_per_cluster=3):
    """Two clusters of 16 templates, first channels 0 to 7 and 49 to 56, so that every rescan set holds 16."""
    order = rng.permutation(model.TEMPLATES)
    cluster_a = sorted(int(t) for t in order[:16])
    cluster_b = sorted(int(t) for t in order[16:])
    firsts = [0] * model.TEMPLATES
    for i, t in enumerate(cluster_a):
        firsts[t] = i % 8
    for i, t in enumerate(cluster_b):
        firsts[t] = 49 + i % 8
    picks_a = [t for t in cluster_a if firsts[t] in (0, 3, 7)][:loaded_per_cluster]
    picks_b = [t for t in cluster_b if firsts[t] in (49, 52, 56)][:loaded_per_cluster]
    return firsts, set(picks_a) | set(picks_b)


def spread_layout(rng, loaded_firsts):
    """Four templates on each first channel 0, 8, ..., 56, so that a rescan set holds 4."""
    firsts = [8 * (t % 8) for t in range(model.TEMPLATES)]
    loaded = set()
    for first in loaded_firsts:
        choices = [t for t in range(model.TEMPLATES) if firsts[t] == first and t not in loaded]
        loaded.add(int(rng.choice(choices)))
    return firsts, loaded


def wide_layout(rng, loaded_firsts):
    """All 32 first channels within 0 to 7, so that every rescan set holds all 32 templates."""
    firsts = [t % 8 for t in range(model.TEMPLATES)]
    loaded = set()
    for first in loaded_firsts:
        loaded.add(int(rng.choice([t for t in range(model.TEMPLATES) if firsts[t] == first])))
    return firsts, loaded


# SELECTION TEMPLATES
# Small weight sets, one per shank, so that every template of a shank has the same energy and
# the amplitude shows the correlation to a few units of its lowest bits.
WEIGHT_SETS = ((3, 3, 2, 2, 2, 1, 1, 1), (5, 2, 2, 1, 1, 1, 1, 1), (6, 2, 1, 1, 1, 1, 1, 1), (7, 1, 1, 1, 1, 1, 1, 1))


def tap_template(rng, first, magnitudes):
    """One weight in each channel, so that a spike correlates only at its own offset."""
    weights = np.zeros((model.TEMPLATE_CHANNELS, model.TEMPLATE_SAMPLES))
    for slot, magnitude in enumerate(rng.permutation(magnitudes)):
        weights[slot, rng.integers(0, model.TEMPLATE_SAMPLES)] = rng.choice([-1, 1]) * magnitude
    return model.Template(weights, first)


def selection_setup(rng, magnitudes):
    """Templates 31 and 0 for the strong spikes, a pair and a tie pair of equal weights, each in its own region."""
    middle = [int(t) for t in rng.permutation(np.arange(1, 31))[:4]]
    roles = dict(strong=(31, 0), pair=tuple(sorted(middle[:2])), tie=tuple(sorted(middle[2:])))
    designed = [31, 0, *roles["pair"], *roles["tie"]]
    regions = [int(r) for r in rng.permutation(8)]
    firsts = [0] * model.TEMPLATES
    for t, region in zip(designed, regions):
        firsts[t] = 8 * region
    others = [t for t in range(model.TEMPLATES) if t not in designed]
    for i, t in enumerate(others):
        firsts[t] = 8 * (i % 8)
    templates = [model.blank_template(firsts[t]) for t in range(model.TEMPLATES)]
    for t in designed[:5]:
        templates[t] = tap_template(rng, firsts[t], magnitudes)
    tie = roles["tie"]
    templates[tie[1]] = model.Template(templates[tie[0]].weights, firsts[tie[1]])
    return Setup.from_templates(templates, 0), roles


def add_guard_template(setup, roles, magnitudes, rng):
    """A tap template with every weight negative, in a region of its own, scaled for shift 0.

    With shift 0 the amplitude is c x R itself, so bits 6 to 14 of the serial product reach the
    event word, where the normal shift of 12 or more drops them. R is the nearest to 256 / E.
    Every weight has bit 3 set, so the second Booth digit of each product has its negate bit set.
    """
    used = {setup.templates[t].first for t in setup.loaded()}
    free = sorted(set(range(0, model.CHANNELS, 8)) - used)
    first = int(rng.choice(free))
    spare = [t for t in range(model.TEMPLATES) if setup.templates[t].first == first]
    t = int(rng.choice(spare))
    weights = np.zeros((model.TEMPLATE_CHANNELS, model.TEMPLATE_SAMPLES))
    for slot, magnitude in enumerate(rng.permutation(magnitudes)):
        weights[slot, rng.integers(0, model.TEMPLATE_SAMPLES)] = -magnitude
    energy = int((weights ** 2).sum())
    setup.templates[t] = model.Template(weights, first, energy, 0, (256 + energy // 2) // energy)
    roles["guard"] = t


# STIMULUS
class SampleEpoch:
    """Four lanes from one release of rst_smp_n, by slot."""

    def __init__(self, blocks, rng, noise=3):
        self.slots = blocks * BLOCK_SLOTS
        self.frames = self.slots // FRAME_SLOTS
        self.analog = np.zeros((4, model.CHANNELS, self.frames + 64))
        self.noise = rng.integers(-noise, noise + 1, (4, model.CHANNELS, self.frames))
        slot = np.arange(self.slots)
        self.valid = np.ones((4, self.slots), dtype=bool)
        self.mark = np.tile(slot % FRAME_SLOTS == 0, (4, 1))
        self.position = np.array([(slot + lane + 3) % 4 for lane in range(4)])
        self.earlier = np.zeros((4, self.slots), dtype=bool)
        self.truth = [dict() for _ in range(4)]

    def inject(self, lane, index, template, frame, gain):
        first = template.first
        self.analog[lane, first:first + 8, frame:frame + 32] += gain * template.weights
        if gain > 0:
            self.truth[lane][(frame, index)] = gain

    def clear_lane(self, lane):
        self.analog[lane] = 0
        self.truth[lane] = dict()

    def values(self, lane):
        return np.round(self.analog[lane, :, :self.frames]) + self.noise[lane]

    def samples(self, lane):
        return np.clip(self.values(lane), -512, 511).astype(np.int64).T.reshape(-1)

    def clipped(self):
        return sum(int((np.abs(self.values(lane) + 0.5) > 512).sum()) for lane in range(4))

    def words(self):
        words = np.zeros(self.slots, dtype=np.uint64)
        for lane in range(4):
            field = (self.samples(lane) & 0x3FF).astype(np.uint64)
            field |= self.valid[lane].astype(np.uint64) << np.uint64(10)
            field |= self.mark[lane].astype(np.uint64) << np.uint64(11)
            field |= self.position[lane].astype(np.uint64) << np.uint64(12)
            field |= self.earlier[lane].astype(np.uint64) << np.uint64(14)
            words |= field << np.uint64(16 * lane)
        return words

    def ring(self, lane, start_block):
        return model.ring_from_lane(self.samples(lane), self.valid[lane], self.mark[lane],
                                    start_block * BLOCK_FRAMES)


def sort_lane(epoch, setup, lane, start_block, last_block, lanes, skip=(), caps=None, thresholds=None):
    residual, missing, slips = epoch.ring(lane, start_block)
    sorter = model.Shank(setup.templates, setup.threshold, lanes)
    results = []
    for block in range(start_block, last_block + 1):
        if block in skip:
            continue
        if thresholds is not None and block in thresholds:
            sorter.threshold = thresholds[block]
        cap = None if caps is None else caps.get(block)
        results.append(sorter.sort_block(residual, block, cap))
    return results, missing, slips


def as_injected(epoch, results, lane, blocks):
    found = set()
    for result in results:
        if result.block in blocks:
            found |= {(result.block * BLOCK_FRAMES + offset, t) for offset, t, _, _ in result.events}
    injected = {key for key in epoch.truth[lane] if key[0] // BLOCK_FRAMES in blocks}
    return found == injected


# EXPECTED EVENTS
class EventEpoch:
    def __init__(self, smp_epoch):
        self.smp_epoch = smp_epoch
        self.entries = []


class Run:
    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.rounds = model.rounds_for_lanes(lanes)
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.commands = []
        self.smp_epochs = []
        self.evt_epochs = []
        self.groups = 0
        self.clock_ns = 0.0
        self.epoch_start_ns = 0.0
        self.asserted = dict(POWER_ON_NS)

    # command words
    def command(self, op, sub=0, aux=0, a=0, b=0, c=0, text=""):
        self.commands.append([(op & 0xFF) << 120 | (sub & 0xFF) << 112 | (aux & 0xFFFF) << 96
                              | (a & 0xFFFFFFFF) << 64 | (b & 0xFFFFFFFF) << 32 | (c & 0xFFFFFFFF), text])

    def write(self, addr, data, text=None):
        self.command(OP_WRITE, a=addr, b=data, text="write %03x" % addr if text is None else text)
        self.clock_ns += TRANSFER_NS

    def read(self, addr, expect, mask=0xFFFFFFFF, cycles=0, text=None):
        """cycles, if not 0, is the number of clk_reg cycles from raising reg_req to seeing reg_ack."""
        self.command(OP_READ, sub=cycles, a=addr, b=expect & mask, c=mask, text=text or "read %03x" % addr)
        self.clock_ns += TRANSFER_NS

    def read_range(self, addr, low, high, text=None):
        self.command(OP_READ_RANGE, a=addr, b=low, c=high, text=text or "read %03x in range" % addr)
        self.clock_ns += TRANSFER_NS

    def read_oneof(self, addr, first, second, text=None):
        self.command(OP_READ_ONEOF, a=addr, b=first, c=second, text=text or "read %03x one of two" % addr)
        self.clock_ns += TRANSFER_NS

    def read_store(self, addr, var, how=STORE_SET, shift=0, mask=0xFFFFFFFF, text=None):
        self.command(OP_READ_STORE, sub=var, aux=how, a=addr, b=shift, c=mask, text=text or "store %03x" % addr)
        self.clock_ns += TRANSFER_NS

    def read_var(self, addr, var, compare=CMP_EQ, offset=0, text=None):
        self.command(OP_READ_VAR, sub=var, aux=compare, a=addr, b=offset,
                     text=text or "read %03x against bench variable %d" % (addr, var))
        self.clock_ns += TRANSFER_NS

    def read_count(self, addr, counted, other, var, also=None, text=None):
        """Count a read that gives counted; other=None takes any other value."""
        aux = (0 if also is None else also + 1) | (0x100 if other is None else 0)
        self.command(OP_READ_COUNT, sub=var, aux=aux, a=addr, b=counted, c=other or 0,
                     text=text or "read %03x, count %08x" % (addr, counted))
        self.clock_ns += TRANSFER_NS

    def set_var(self, var, value):
        self.command(OP_SET_VAR, sub=var, a=value, text="bench variable %d = %d" % (var, value))

    def check_var(self, var, value, compare=CMP_EQ, against_var=False, text=None):
        self.command(OP_CHECK_VAR, sub=var, aux=compare | (8 if against_var else 0), a=value,
                     text=text or "check bench variable %d" % var)

    def wait_ns(self, ns):
        self.command(OP_WAIT_NS, a=int(ns), text="wait %d ns" % ns)
        self.clock_ns += ns

    def wait_slot(self, slot, extra_ns=0.0, strict=True, text=None):
        epoch = len(self.smp_epochs) - 1
        self.command(OP_WAIT_SLOT, sub=epoch, aux=int(strict), a=slot, b=int(extra_ns * 1000),
                     text=text or "wait for slot %d" % slot)
        target = self.epoch_start_ns + slot * SLOT_NS + extra_ns
        if strict and self.clock_ns > target:
            raise SystemExit("%s: schedule late for slot %d by %.0f ns" % (self.name, slot, self.clock_ns - target))
        self.clock_ns = max(self.clock_ns, target)

    def reset(self, mask, length_ns, delay=0, flags=RESET_BLOCKING, new_epoch=None, slot=None, offset_ns=0,
              text=None):
        """Assert the resets in mask for length_ns, after a delay, or offset_ns after the first edge of a slot."""
        for bit, minimum in MINIMUM_NS.items():
            if mask & bit and length_ns < minimum:
                raise SystemExit("%s: reset %d held %.0f ns, under its minimum of %d ns"
                                 % (self.name, bit, length_ns, minimum))
        if slot is not None:
            flags |= RESET_AT_SLOT
            delay = slot | int(offset_ns) << 16
        self.command(OP_RESET, sub=mask, aux=flags, a=delay, b=int(length_ns * 1000),
                     c=0xFFFFFFFF if new_epoch is None else new_epoch, text=text or "reset %d" % mask)
        start = self.clock_ns
        if slot is not None:
            start = self.epoch_start_ns + slot * SLOT_NS + offset_ns
            if self.clock_ns > start:
                raise SystemExit("%s: schedule late for a reset at slot %d by %.0f ns"
                                 % (self.name, slot, self.clock_ns - start))
        if flags & RESET_BLOCKING:
            self.clock_ns = start + length_ns
        if mask & RESET_SMP:
            self.epoch_start_ns = start + length_ns + RELEASE_EDGES * SMP_NS

    def release(self, mask):
        for bit, minimum in MINIMUM_NS.items():
            if mask & bit and self.asserted.get(bit) is not None:
                if self.clock_ns - self.asserted[bit] < minimum:
                    raise SystemExit("%s: reset %d released %.0f ns after its last assertion, under %d ns"
                                     % (self.name, bit, self.clock_ns - self.asserted[bit], minimum))
                self.asserted[bit] = None
        self.command(OP_RELEASE, sub=mask, text="release %d" % mask)
        if mask & RESET_SMP:
            self.clock_ns += SMP_NS
            self.epoch_start_ns = self.clock_ns + (RELEASE_EDGES - 1) * SMP_NS

    def scan_mode(self, high, text):
        """scan_mode holds every reset released, so its rise ends each asserted reset as a release would."""
        for bit, minimum in MINIMUM_NS.items():
            if self.asserted.get(bit) is None:
                continue
            if high and self.clock_ns - self.asserted[bit] < minimum:
                raise SystemExit("%s: reset %d released by scan_mode %.0f ns after its last assertion, under %d ns"
                                 % (self.name, bit, self.clock_ns - self.asserted[bit], minimum))
            if not high:
                self.asserted[bit] = self.clock_ns
        self.command(OP_SCAN_MODE, sub=int(high), text=text)

    def ready(self, mode, parameter=0, block=0, after=1, text=None):
        self.command(OP_READY, sub=mode, a=parameter, b=block, c=after,
                     text=text or "evt_ready mode %d %d" % (mode, parameter))

    def wait_events(self, epoch, index, timeout_ns):
        self.command(OP_WAIT_EVENTS, sub=epoch, a=index, b=int(timeout_ns / 1000),
                     text="wait for entry %d of event epoch %d" % (index, epoch))

    # configuration
    def startup(self, release_smp=True, scan_check=False):
        self.command(OP_WATCHDOG, text="watchdog")
        self.wait_ns(POWER_ON_NS[RESET_CORE] + CORE_RESET_NS + 19)
        if scan_check:
            # scan_mode rises once rst_smp_n, asserted last at power-on, has had its minimum
            self.wait_ns(POWER_ON_NS[RESET_SMP] + SMP_RESET_NS + 19 - self.clock_ns)
            self.scan_mode(True, text="scan_mode high during the resets")
            self.release(RESET_REG)
            self.read(ID, 0xC1EA5047, text="top logic released by scan_mode")
            self.read(shank_reg(0, THRESHOLD), 0xFFFFFFFF, text="partition released by scan_mode")
            # the resets take hold again when scan_mode falls, so their minimums count from there
            self.scan_mode(False, text="scan_mode low, resets in force again")
            self.wait_ns(CORE_RESET_NS + 19)
        self.release(RESET_CORE | RESET_REG)
        if release_smp:
            self.wait_ns(max(200, self.asserted[RESET_SMP] + SMP_RESET_NS - self.clock_ns))
            self.release(RESET_SMP)
        for shank in range(4):
            self.read(shank_reg(shank, STATUS), self.lanes << 8, 0x1F00,
                      text="LANES of shank %d as the cases assume" % shank)

    def configure(self, setups, weights=True, timeout=58000, shanks=range(4), scales=True, descending=False):
        for shank in shanks:
            templates = setups[shank].templates
            if weights:
                previous = None
                for t in setups[shank].loaded():
                    if previous != t - 1:
                        self.write(shank_reg(shank, TMPL_ADDR), 64 * t, text="shank %d template %d" % (shank, t))
                    for unit in templates[t].units():
                        self.write(shank_reg(shank, TMPL_DATA), unit, text="")
                    previous = t
            if not scales:
                continue
            for t in (reversed(range(model.TEMPLATES)) if descending else range(model.TEMPLATES)):
                if templates[t].energy_word():
                    self.write(shank_reg(shank, TMPL_ENERGY + t), templates[t].energy_word(),
                               text="energy %d.%d" % (shank, t))
                if templates[t].scale_word():
                    self.write(shank_reg(shank, TMPL_SCALE + t), templates[t].scale_word(),
                               text="scale %d.%d" % (shank, t))
            self.write(shank_reg(shank, THRESHOLD), setups[shank].threshold, text="threshold %d" % shank)
        if timeout is not None:
            self.write(TIMEOUT, timeout, text="timeout")

    # model and expected events
    def new_smp_epoch(self, blocks, noise=3):
        epoch = SampleEpoch(blocks, self.rng, noise)
        self.smp_epochs.append(epoch)
        return epoch

    def make_setups(self, layout_function, smooth=0.3, gain_floor=0.8):
        setups = []
        for _ in range(4):
            firsts, loaded = layout_function(self.rng)
            setup = Setup(firsts, loaded, self.rng, smooth)
            setup.set_threshold(gain_floor)
            setups.append(setup)
        return setups

    def fill(self, epoch, setups, lane, blocks, per_block, gains=(0.8, 1.5), offsets=range(16), start_block=0,
             check_blocks=None, skip=(), attempts=80):
        """Inject per_block spikes (a number, or one for each block) and redraw until the model sorts them as injected."""
        check_blocks = blocks if check_blocks is None else check_blocks
        counts = per_block if isinstance(per_block, dict) else {block: per_block for block in blocks}
        loaded = setups[lane].loaded()
        for _ in range(attempts):
            epoch.clear_lane(lane)
            for block in blocks:
                count = counts[block]
                offsets_drawn = self.rng.choice(list(offsets), count, replace=count > len(offsets))
                templates_drawn = self.rng.permutation(np.resize(loaded, count))
                for offset, t in zip(offsets_drawn, templates_drawn):
                    frame = block * BLOCK_FRAMES + int(offset)
                    epoch.inject(lane, int(t), setups[lane].templates[int(t)], frame, self.rng.uniform(*gains))
            if len(epoch.truth[lane]) != sum(counts.values()):
                continue
            results, _, _ = sort_lane(epoch, setups[lane], lane, start_block, max(blocks) + 2, self.lanes, skip)
            clean = not any(r.limit_exit for r in results if r.block in check_blocks)
            if clean and as_injected(epoch, results, lane, check_blocks):
                return
        raise SystemExit("%s: no stimulus sorts as injected on lane %d" % (self.name, lane))

    def sort(self, epoch, setups, start_block, last_block, skip=None, caps=None, thresholds=None):
        results = {}
        counts = {}
        for lane in range(4):
            lane_skip = () if skip is None else skip.get(lane, ())
            lane_caps = None if caps is None else caps.get(lane)
            lane_thresholds = None if thresholds is None else thresholds[lane]
            results[lane], missing, slips = sort_lane(epoch, setups[lane], lane, start_block, last_block,
                                                      self.lanes, lane_skip, lane_caps, lane_thresholds)
            counts[lane] = (missing, slips)
        return results, counts

    def expect(self, smp_index, results, mode=None, figure=None, latency=None, cut=None):
        mode = mode or (lambda shank, block: EXACT)
        figure = figure or (lambda shank, block: False)
        latency = latency or (lambda shank, block: True)
        epoch = EventEpoch(smp_index)
        truth = self.smp_epochs[smp_index].truth
        groups = {}
        for timestamp, shank, t, round_index, amp, word, block in model.merged_events(results, cut):
            if (shank, block) not in groups:
                groups[(shank, block)] = self.groups
                self.groups += 1
            epoch.entries.append(dict(word=word, group=groups[(shank, block)], round=round_index,
                                      mode=mode(shank, block), true=(timestamp, t) in truth[shank],
                                      figure=figure(shank, block), latency=latency(shank, block)))
        assert self.groups < 4096
        self.evt_epochs.append(epoch)
        return len(self.evt_epochs) - 1

    def await_epoch(self, epoch_index, timeout_ns):
        """Wait for the last exact event, giving up before the sample stream runs out."""
        entries = self.evt_epochs[epoch_index].entries
        exact = [i for i, entry in enumerate(entries) if entry["mode"] == EXACT]
        stream_end = self.epoch_start_ns + self.smp_epochs[-1].slots * SLOT_NS
        timeout_ns = min(timeout_ns, stream_end - self.clock_ns - 0.1 * BLOCK_NS)
        if exact:
            self.wait_events(epoch_index, exact[-1], timeout_ns)

    def check_counters(self, shank, values):
        for offset, value in values.items():
            if isinstance(value, tuple):
                self.read_range(shank_reg(shank, offset), value[0], value[1],
                                text="counter %02x of shank %d in range" % (offset, shank))
            else:
                self.read(shank_reg(shank, offset), value, text="counter %02x of shank %d" % (offset, shank))

    def finish(self, figures=False):
        if figures:
            self.command(OP_FIGURES, text="figures")
        self.command(OP_END, text="end")

    # files
    def save(self, directory):
        header = "// %s: generated by tests/cases/generate.py\n" % self.name
        smp_words = []
        evt_words = []
        tables = []
        bases = {}
        for index, epoch in enumerate(self.smp_epochs):
            words = epoch.words()
            if words.tobytes() not in bases:
                bases[words.tobytes()] = len(smp_words)
                smp_words.extend(int(word) for word in words)
            tables.append([OP_SMPSEG << 120 | index << 112 | bases[words.tobytes()] << 64 | epoch.slots << 32,
                           "sample epoch %d" % index])
        for index, epoch in enumerate(self.evt_epochs):
            tables.append([OP_EVTSEG << 120 | index << 112 | len(evt_words) << 64
                           | len(epoch.entries) << 32 | epoch.smp_epoch, "event epoch %d" % index])
            for entry in epoch.entries:
                evt_words.append(entry["word"] | entry["group"] << 32 | entry["round"] << 44 | entry["mode"] << 48
                                 | int(entry["true"]) << 51 | int(entry["figure"]) << 52
                                 | int(entry["latency"]) << 53)
        watchdog_us = int(self.clock_ns * 1.25 / 1000) + 300
        for command in self.commands:
            if command[0] >> 120 == OP_WATCHDOG:
                command[0] |= watchdog_us << 64
                command[1] = "watchdog at %d us" % watchdog_us
        commands = tables + self.commands
        assert len(commands) <= 8192 and len(smp_words) <= 32768 and len(evt_words) <= 4096
        with open(os.path.join(directory, self.name + ".cmd"), "w") as out:
            out.write(header)
            for index, (word, text) in enumerate(commands):
                out.write("%032x  // %d %s\n" % (word, index, text) if text else "%032x\n" % word)
        with open(os.path.join(directory, self.name + ".smp"), "w") as out:
            out.write(header)
            out.writelines("%016x\n" % word for word in smp_words)
        # A run without events gets one unused word, since the testbench fails on an empty file
        with open(os.path.join(directory, self.name + ".evt"), "w") as out:
            out.write(header)
            out.writelines("%016x\n" % word for word in evt_words or [0])


def planned_cycles(run, spikes, rescan_templates):
    """Core cycles from scan start to done marker, from the budget: passes of 256 cycles, map reads, subtracts."""
    passes = -(-model.OFFSETS // run.lanes)
    rounds = min(spikes, run.rounds)
    return 256 * passes * (model.TEMPLATES + rounds * rescan_templates) + (rounds + 1) * 256 + rounds * 300


def stall_on_release(run, block, cycles, after=1):
    """evt_ready drops for a number of cycles once a number of events of a block or later have left."""
    run.wait_slot(int((block + 3.05) * BLOCK_SLOTS), text="arm a stall for block %d" % block)
    run.ready(READY_STALL_AFTER_EVENT, cycles, block, after,
              text="evt_ready low for %d cycles after event %d of block %d" % (cycles, after, block))


def lone_spikes(epoch, setup, lane, placements, rng):
    """One spike per region, so that no two spikes share a channel."""
    by_region = {setup.templates[t].first: t for t in setup.loaded()}
    for frame, first in placements:
        t = by_region[first]
        epoch.inject(lane, t, setup.templates[t], frame, rng.uniform(0.8, 1.4))


def crowd(epoch, setup, lane, block, count):
    """count spikes on the loaded templates, the last two the weakest, repeats of a template 7 or more apart."""
    templates = setup.loaded()
    for i in range(count):
        t = templates[i % len(templates)]
        offset = 2 * i if i < len(templates) else (2 * (i - len(templates)) + 9) % 16
        gain = 1.4 - 0.05 * i if i < count - 2 else 0.75
        epoch.inject(lane, t, setup.templates[t], block * BLOCK_FRAMES + offset, gain)


def spike_amplitude(epoch, lane, template, frame):
    """a of a template at a first sample, from the stored samples alone."""
    channels = slice(template.first, template.first + model.TEMPLATE_CHANNELS)
    frames = slice(frame, frame + model.TEMPLATE_SAMPLES)
    values = np.round(epoch.analog[lane, channels, frames]) + epoch.noise[lane, channels, frames]
    valid = epoch.valid[lane].reshape(-1, FRAME_SLOTS).T[channels, frames]
    window = np.clip(values, -512, 511) * valid
    return int(model.amplitude(int((16 * window * template.weights).sum()), template))


def tuned_spike(epoch, lane, t, template, frame, amplitudes, accept, rng, fail=True, steps=3, spread=1.5):
    """Inject a spike whose amplitude a passes accept, drawn from the gains and steps on its smallest weight."""
    low, high = amplitudes
    slots, taps = np.nonzero(template.weights)
    smallest = int(np.argmin(np.abs(template.weights[slots, taps])))
    position = (lane, template.first + slots[smallest], frame + taps[smallest])
    choices = []
    for gain in np.linspace(low / 4096 - spread, high / 4096 + spread, 100):
        epoch.inject(lane, t, template, frame, gain)
        for step in range(-steps, steps + 1):
            epoch.analog[position] += step
            amp = spike_amplitude(epoch, lane, template, frame)
            if low <= amp <= high and accept(amp):
                choices.append((gain, step, amp))
            epoch.analog[position] -= step
        remove_spike(epoch, lane, t, template, frame, gain)
    if not choices:
        if fail:
            raise SystemExit("no gain fits template %d at frame %d of lane %d" % (t, frame, lane))
        return None
    gain, step, amp = choices[int(rng.integers(len(choices)))]
    epoch.inject(lane, t, template, frame, gain)
    epoch.analog[position] += step
    return amp


def remove_spike(epoch, lane, t, template, frame, gain):
    epoch.inject(lane, t, template, frame, -gain)
    epoch.truth[lane].pop((frame, t), None)


def tied_spike(epoch, lane, setup, t, frame, crossing_index, rng, steps=3):
    """Inject a spike of t at offset 15 whose score lies one mantissa step below X' of a crossing template.

    The crossing's mantissa must be odd, so that the step is its bit 0. Gains and steps on t's
    smallest weight are tried against the model's scores of the block, with every spike in place.
    """
    template = setup.templates[t]
    sorter = model.Shank(setup.templates, setup.threshold)
    start = frame - model.OFFSETS + 1
    slots, taps = np.nonzero(template.weights)
    smallest = int(np.argmin(np.abs(template.weights[slots, taps])))
    position = (lane, template.first + slots[smallest], frame + taps[smallest])

    def scores():
        residual, _, _ = epoch.ring(lane, 0)
        amps = {u: sorter.correlate(residual, start, u) for u in (t, crossing_index)}
        exponent, mantissa = sorter.crossing(amps, crossing_index)
        own = amps[t][model.OFFSETS - 1]
        tied = (mantissa & 1 and own >= abs(amps[t][model.OFFSETS - 2])
                and model.short_score(model.score(own, template)) == (exponent, mantissa - 1))
        return tied, exponent, mantissa

    _, exponent, mantissa = scores()
    aim = np.sqrt((mantissa << exponent) * 65536 / template.energy) / 4096
    choices = []
    for gain in np.linspace(0.96 * aim, 1.04 * aim, 200):
        epoch.inject(lane, t, template, frame, gain)
        for step in range(-steps, steps + 1):
            epoch.analog[position] += step
            if scores()[0]:
                choices.append((gain, step))
            epoch.analog[position] -= step
        remove_spike(epoch, lane, t, template, frame, gain)
    if not choices:
        return False
    gain, step = choices[int(rng.integers(len(choices)))]
    epoch.inject(lane, t, template, frame, gain)
    epoch.analog[position] += step
    return True


def tuned_pair(epoch, lane, t, template, frames, gain, knobs, accept, rng, steps=4):
    """A spike of t at frames[0] and an inverted one at frames[1], whose gain and steps on the samples of
    knobs are drawn until accept(residual) holds. A knob (frame, k) is the sample at frame + k on the
    channel with the largest weight in column k."""
    epoch.inject(lane, t, template, frames[0], gain)
    positions = [(lane, template.first + int(np.argmax(np.abs(template.weights[:, k]))), frame + k)
                 for frame, k in knobs]
    trials = list(itertools.product(np.linspace(0.9 * gain, 1.1 * gain, 240),
                                    *[range(-steps, steps + 1)] * len(positions)))
    for index in rng.permutation(len(trials)):
        inverse, *shift = trials[index]
        epoch.inject(lane, t, template, frames[1], -inverse)
        for position, step in zip(positions, shift):
            epoch.analog[position] += step
        if accept(epoch.ring(lane, 0)[0]):
            return
        for position, step in zip(positions, shift):
            epoch.analog[position] -= step
        epoch.inject(lane, t, template, frames[1], inverse)
    raise SystemExit("no inverted spike of template %d fits at frame %d of lane %d" % (t, frames[1], lane))


def selection_blocks(run, epoch, lane, setup, roles):
    """Blocks 0 to 2 of one shank, each decided by one comparison, with the thresholds they need.

    Block 0 holds four strong spikes and a pair whose scores differ by at most 4096, so the
    fifth round must take the higher one. Block 1 ends on a spike that scores one above THRESHOLD.
    Block 2 holds four strong spikes, two templates of equal score, of which the lower number must
    win the fifth round, and a spike that scores exactly THRESHOLD. The 14 events cover all lanes.
    """
    rng = run.rng
    templates = setup.templates
    energy = templates[31].energy
    pair = roles["pair"]
    tie = roles["tie"]

    def score(amp):
        return int(model.score(amp, templates[31]))

    def spike(block, t, offset, amplitudes, accept=lambda amp: True, fail=True):
        frame = block * BLOCK_FRAMES + offset
        return tuned_spike(epoch, lane, t, templates[t], frame, amplitudes, accept, rng, fail)

    while True:
        order = [int(o) for o in rng.permutation(model.OFFSETS)]
        if order[5] % 8 != order[15] % 8:
            break
    strong_high = (28000, 30000)
    strong_low = (24000, 27000)
    middle = (19000, 21000)
    edge = (13000, 15500)

    # block 0: near tie of the pair
    spike(0, 31, order[0], strong_high)
    spike(0, 31, order[1], strong_high)
    spike(0, 0, order[2], strong_low)
    spike(0, 0, order[3], strong_low)
    for _ in range(100):
        lower = score(spike(0, pair[0], order[5], middle))
        if spike(0, pair[1], order[4], middle, lambda amp: 0 < score(amp) - lower <= 4096 and score(amp) & 4096,
                 fail=False):
            break
        channels = slice(templates[pair[0]].first, templates[pair[0]].first + model.TEMPLATE_CHANNELS)
        epoch.analog[lane, channels, order[5]:order[5] + model.TEMPLATE_SAMPLES] = 0
        epoch.truth[lane].pop((order[5], pair[0]), None)
    else:
        raise SystemExit("no near tie on lane %d" % lane)

    # block 1: one above THRESHOLD; a is drawn so that E x a has bit 4 set, which a lost low bit
    # of the score's products would show
    spike(1, 31, order[6], strong_high)
    spike(1, 0, order[7], strong_low)
    spike(1, 0, order[8], strong_low)
    above = spike(1, pair[0], order[9], edge, lambda amp: (energy * amp) & 16)

    # block 2: exact tie and a score equal to THRESHOLD
    spike(2, 31, order[10], strong_high)
    spike(2, 31, order[11], strong_high)
    spike(2, 0, order[12], strong_low)
    spike(2, 0, order[13], strong_low)
    equal = spike(2, pair[1], order[0], edge)
    first = spike(2, tie[0], order[14], middle)
    source = templates[tie[0]]
    target = templates[tie[1]]
    for slot, k in zip(*np.nonzero(source.weights)):
        epoch.noise[lane, target.first + slot, 2 * BLOCK_FRAMES + order[15] + k] = \
            epoch.noise[lane, source.first + slot, 2 * BLOCK_FRAMES + order[14] + k]
    assert spike(2, tie[1], order[15], middle, lambda amp: amp == first) == first

    thresholds = {0: score(above) - 1, 2: score(equal)}
    setup.threshold = thresholds[0]
    outcome = [
        ({(order[0], 31), (order[1], 31), (order[2], 0), (order[3], 0), (order[4], pair[1])}, True),
        ({(order[6], 31), (order[7], 0), (order[8], 0), (order[9], pair[0])}, False),
        ({(order[10], 31), (order[11], 31), (order[12], 0), (order[13], 0), (order[14], tie[0])}, True),
    ]
    return thresholds, outcome


def guard_blocks(epoch, lane, setup, roles, rng):
    """Spikes of the shift-0 template around the guard, and one with bit 7 of a clear.

    The spike at offset 15 of block 2 would be the fifth winner there, but a spike at offset 16
    scores one to three correlation steps (16 R each) above it, so it must not be a candidate.
    Both later spikes are events of block 3.
    """
    t = roles["guard"]
    template = setup.templates[t]
    step = 16 * template.scale
    early = tuned_spike(epoch, lane, t, template, 2 * BLOCK_FRAMES + 15, (22000, 23500), lambda amp: True, rng)
    tuned_spike(epoch, lane, t, template, 3 * BLOCK_FRAMES, (early + step, early + 3 * step), lambda amp: True, rng,
                steps=8)
    offset = int(rng.integers(1, 16))
    tuned_spike(epoch, lane, t, template, 3 * BLOCK_FRAMES + offset, (19000, 21000), lambda amp: not amp & 128, rng)


def register_reset_trials(run, shank, spare, delays_ns):
    """rst_reg_n in each step of a window write: the write lands once or not at all."""
    for trial, delay_ns in enumerate(delays_ns):
        address = 64 * spare + trial % 64
        old = 0x5A000000 | trial
        new = 0xA5000000 | trial
        run.write(shank_reg(shank, TMPL_ADDR), address)
        run.write(shank_reg(shank, TMPL_DATA), old)
        run.write(shank_reg(shank, TMPL_ADDR), address)
        run.reset(RESET_REG, REG_RESET_NS, delay=delay_ns * 1000, flags=RESET_ON_REQUEST,
                  text="rst_reg_n %d ns after the request" % delay_ns)
        run.write(shank_reg(shank, TMPL_DATA), new, text="window write cut by rst_reg_n")
        run.wait_ns(REG_RESET_NS + 400)
        run.read_oneof(shank_reg(shank, TMPL_ADDR), address, address + 1, text="window written once or not at all")
        run.write(shank_reg(shank, TMPL_ADDR), address)
        run.read_oneof(shank_reg(shank, TMPL_DATA), old, new)
        run.read(shank_reg(shank, TMPL_ADDR), address + 1)


def shifted(weights, lag):
    """Weights moved lag samples later within the template, zero filled."""
    moved = np.zeros_like(weights)
    if lag >= 0:
        moved[:, lag:] = weights[:, :weights.shape[1] - lag]
    else:
        moved[:, :lag] = weights[:, -lag:]
    return moved


def cosine(x, y):
    return float((x * y).sum() / np.sqrt((x * x).sum() * (y * y).sum()))


def guard_pair(rng, first, early=0.9, aligned=0.8, peak=70):
    """Templates A and B on the same channels. B matches A's waveform by early when started one sample
    before it and by aligned when started with it.

    B is built from A one sample late, A itself and a texture with no part along A within four
    samples of either, so that B correlates with a spike of A only near these two offsets.
    """
    for _ in range(100):
        a = spike_template(rng, first, smooth=1.0, peak=peak)
        weights = a.weights.astype(float)
        late = shifted(weights, 1)
        r = cosine(late, weights)
        p = (early - aligned * r) / (1 - r * r)
        q = (aligned - early * r) / (1 - r * r)
        rest = 1 - (p * p + q * q + 2 * p * q * r)
        if rest <= 0:
            continue
        near = np.array([shifted(weights, lag).ravel() for lag in range(-4, 5)]).T
        basis, _ = np.linalg.qr(near)
        texture = rng.uniform(-1, 1, weights.size)
        texture = (texture - basis @ (basis.T @ texture)).reshape(weights.shape)
        direction = (p * late / np.sqrt((late * late).sum()) + q * weights / np.sqrt((weights * weights).sum())
                     + np.sqrt(rest) * texture / np.sqrt((texture * texture).sum()))
        b = model.Template(np.round(direction * peak / np.abs(direction).max()), first)
        if (abs(cosine(b.weights, late) - early) < 0.005 and abs(cosine(b.weights, weights) - aligned) < 0.005
                and cosine(b.weights, shifted(weights, 2)) < early - 0.02):
            return a, b
    raise SystemExit("no template pair with the asked correlations")


# RUNS
def build_workload(run):
    setups = run.make_setups(cluster_layout)
    epoch = run.new_smp_epoch(7)
    for lane in range(4):
        run.fill(epoch, setups, lane, [0, 1, 2, 3], run.rounds)
    results, _ = run.sort(epoch, setups, 0, 3)
    for lane in range(4):
        assert all(r.wide_rescans == 0 and not r.limit_exit for r in results[lane])

    run.startup()
    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, results, mode=lambda shank, block: EXACT if block < 2 else ANY,
                       figure=lambda shank, block: block < 2)
    run.await_epoch(index, 3 * BLOCK_NS)
    run.clock_ns = run.epoch_start_ns + 5.0 * BLOCK_NS
    for lane in range(4):
        run.read_store(shank_reg(lane, MAX_BLOCK_CYCLES), VAR_BLOCK_CYCLES, STORE_MAX)
    run.read_store(shank_reg(0, STATUS), VAR_LANES, STORE_SET, 8, 0x1F)
    for lane in range(4):
        run.check_counters(lane, {DEADLINE_EXITS: 0, LIMIT_EXITS: 0, WIDE_RESCANS: 0, QUEUE_WAITS: 0, SLIPS: 0,
                                  MISSING_SAMPLES: 0, BLOCKS: (2, 3), MAX_BLOCK_CYCLES: (8192, BLOCK_CYCLES - 737)})
    run.read(LANE_LOST, 0)
    run.read(MISSING, 0)
    for lane in range(4):
        run.read(DROPPED + lane, 0)
    run.finish(figures=True)


def build_boundary(run):
    rng = run.rng
    regions = [8 * i for i in range(8)]
    setups = []
    for lane in range(3):
        firsts, loaded = spread_layout(rng, regions)
        setups.append(Setup(firsts, loaded, rng, smooth=0.7 if lane < 2 else 0.3))
    # shank 3: every first channel within 0 to 7; block 0 on channels 0 to 6, block 1 on 8 to 14
    firsts, loaded = wide_layout(rng, [0, 0, 7, 7])
    setups.append(Setup(firsts, loaded, rng, smooth=0.3))
    for t in setups[3].loaded():
        weights = setups[3].templates[t].weights.copy()
        weights[7 if firsts[t] == 0 else 0] = 0
        setups[3].templates[t] = model.Template(weights, firsts[t])
    for lane, gain in enumerate((0.6, 0.8, 0.6, 0.8)):
        setups[lane].set_threshold(gain)
    early = [t for t in setups[3].loaded() if firsts[t] == 0]
    late = [t for t in setups[3].loaded() if firsts[t] == 7]

    before = run.new_smp_epoch(1)
    run.startup(scan_check=True)
    # rst_smp_n alone at its minimum length while the templates load, 30 ns after a sample edge
    reset_slot = 60
    run.reset(RESET_SMP, SMP_RESET_NS, flags=0, slot=reset_slot, offset_ns=3 * SMP_NS + 30.0, new_epoch=1,
              text="rst_smp_n alone")
    epoch = run.new_smp_epoch(6)
    epoch.position[:, 0] = 0

    # R1: lone spikes at offsets 12 to 15 and 0 to 3 of the next block, and 0 to 3 of block 0
    lone_spikes(epoch, setups[0], 0, [(12 + i, regions[i]) for i in range(4)]
                + [(BLOCK_FRAMES + i, regions[4 + i]) for i in range(4)], rng)
    lone_spikes(epoch, setups[1], 1, [(i, regions[i]) for i in range(4)], rng)
    # R2: two spikes on separate channels and one inverted spike
    by_region = {setups[1].templates[t].first: t for t in setups[1].loaded()}
    pair = (by_region[32], by_region[48])
    inverted = by_region[40]
    epoch.inject(1, pair[0], setups[1].templates[pair[0]], BLOCK_FRAMES + 4, 1.1)
    epoch.inject(1, pair[1], setups[1].templates[pair[1]], BLOCK_FRAMES + 9, 0.9)
    epoch.inject(1, inverted, setups[1].templates[inverted], BLOCK_FRAMES + 6, -0.9)
    # R10: twelve spikes in block 0 and eleven in block 1
    crowd(epoch, setups[2], 2, 0, 12)
    crowd(epoch, setups[2], 2, 1, 11)
    # R3: a full block of spikes on 32 templates that share channels, so that block 0 ends at its deadline;
    # block 1 carries as many as fit in its period
    late_count = max(n for n in range(1, 4) if planned_cycles(run, n, 32) < BLOCK_CYCLES - 1024 - 737 - 4000)
    for _ in range(40):
        epoch.clear_lane(3)
        for i in range(run.rounds):
            t = early[i % 2]
            epoch.inject(3, t, setups[3].templates[t], int(rng.integers(0, 16)), rng.uniform(0.8, 1.5))
        for i, offset in enumerate(rng.choice(range(4, 16), late_count, replace=False)):
            t = late[i % 2]
            epoch.inject(3, t, setups[3].templates[t], BLOCK_FRAMES + int(offset), rng.uniform(0.8, 1.5))
        outcomes = set()
        for cap in range(run.rounds + 1):
            capped, _, _ = sort_lane(epoch, setups[3], 3, 0, 3, run.lanes, caps={0: cap})
            outcomes.add(tuple((r.block, tuple(r.events)) for r in capped[1:]))
        full, _, _ = sort_lane(epoch, setups[3], 3, 0, 3, run.lanes)
        if len(outcomes) == 1 and len(full[0].events) == run.rounds and as_injected(epoch, full, 3, [1]):
            break
    else:
        raise SystemExit("boundary: later blocks depend on where the deadline falls")

    # slips, a second valid in one slot, and every valid position
    base = BLOCK_SLOTS
    epoch.mark[1, base + 5 * FRAME_SLOTS + 17] = True
    epoch.mark[1, base + 9 * FRAME_SLOTS] = False
    epoch.mark[1, base + 12 * FRAME_SLOTS + 63] = True
    epoch.position[0, 1:] = 0
    epoch.position[2, 1:] = 3
    for slot in range(base, base + 3000, 7):
        epoch.position[1, slot] = 3
        epoch.earlier[1, slot] = True

    results, counts = run.sort(epoch, setups, 0, 3)
    assert as_injected(epoch, results[0], 0, [0, 1, 2])
    assert as_injected(epoch, [r for r in results[1] if r.block == 0], 1, [0])
    block_1 = [r for r in results[1] if r.block == 1][0]
    assert {(o, t) for o, t, _, _ in block_1.events} == {(4, pair[0]), (9, pair[1])}, block_1.events
    limit = {lane: sum(r.limit_exit for r in results[lane] if r.block < 2) for lane in range(4)}
    assert limit == {0: 0, 1: 0, 2: 2, 3: 0}, limit
    assert all(r.wide_rescans == 0 for lane in range(3) for r in results[lane])
    wide_block_1 = [r for r in results[3] if r.block == 1][0].wide_rescans
    assert wide_block_1 == late_count

    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    run.expect(0, {lane: [] for lane in range(4)})
    index = run.expect(1, results, mode=lambda shank, block: (PREFIX if shank == 3 else EXACT) if block == 0
                       else EXACT if block == 1 else ANY)
    run.ready(READY_RANDOM, 160, text="evt_ready high three cycles in five")
    stall_on_release(run, 0, 62000)
    # rst_reg_n in each step of a window write to a blank template of shank 0, while the blocks are sorted
    spare = [t for t in range(model.TEMPLATES) if t not in setups[0].loaded()][0]
    run.wait_slot(3 * BLOCK_SLOTS + 100)
    register_reset_trials(run, 0, spare, range(0, 720, 20))
    run.reset(RESET_REG, REG_RESET_NS, flags=RESET_BLOCKING | RESET_ALIGN_REG, text="rst_reg_n alone")
    run.read(shank_reg(1, THRESHOLD), setups[1].threshold, text="access in the first cycle after the release")
    run.await_epoch(index, 3 * BLOCK_NS)
    run.clock_ns = max(run.clock_ns, run.epoch_start_ns + 4.7 * BLOCK_NS)
    for lane in range(4):
        missing, slips = counts[lane]
        run.check_counters(lane, {LIMIT_EXITS: limit[lane], SLIPS: int(slips[:4].sum()), MISSING_SAMPLES: 0,
                                  QUEUE_WAITS: 0, DEADLINE_EXITS: int(lane == 3), BLOCKS: (2, 3)})
        run.read_var(shank_reg(lane, EVENTS), VAR_RECEIVED + lane)
    run.write(shank_reg(1, SLIPS), 0)
    run.read(shank_reg(1, SLIPS), 0, text="counter cleared by a write")
    run.read_var(shank_reg(3, DEADLINE_EXITS), VAR_INCOMPLETE + 3, text="block 0 of shank 3 lost its late rounds")
    run.read_var(shank_reg(3, WIDE_RESCANS), VAR_RECEIVED + 3, CMP_LE, text="one wide rescan for each event at most")
    run.read_var(shank_reg(3, WIDE_RESCANS), VAR_RECEIVED + 3, CMP_GE, -1)
    run.read(MISSING, 0)
    run.read(LANE_LOST, 0)
    run.read(SHANK_ENABLE, 0xF)

    # rst_core_n alone after the events, with a request raised during the reset
    run.ready(READY_HIGH)
    run.expect(1, {lane: [] for lane in range(4)})
    run.reset(RESET_CORE, CORE_RESET_NS, flags=0, new_epoch=2, text="rst_core_n alone")
    run.wait_ns(CORE_RESET_NS - 60)
    run.read(shank_reg(2, THRESHOLD), 0xFFFFFFFF, text="request raised in the core reset")
    run.read(shank_reg(2, STATUS), 0, 0x2, text="no scan since the reset")
    run.read(shank_reg(3, EVENTS), 0)
    run.wait_ns(20000)

    # rst_smp_n alone with shank 3 silent, so that the merge skips it for block 0 of the new epoch.
    # Its top queue restarts empty at slot 0, which still holds its first entry of the last epoch,
    # also of block 0, and the skip must not take that stale entry for a late event.
    assert sum(len(r.events) + 1 for r in results[3]) <= 16, "queue 3 wraps before the sample reset"
    for lane in (1, 2, 3):
        run.write(shank_reg(lane, CTRL), 0, text="sorting of shank %d off" % lane)
    run.write(SHANK_ENABLE, 0b1001, text="the merge waits for shanks 0 and 3")
    run.write(TIMEOUT, 1000, text="short timeout")
    run.new_smp_epoch(4)
    index = run.expect(2, {lane: [] for lane in range(4)})
    reset_slot = int((run.clock_ns - run.epoch_start_ns) / SLOT_NS) + 2
    run.reset(RESET_SMP, SMP_RESET_NS, slot=reset_slot, offset_ns=3 * SMP_NS + 30.0, new_epoch=index,
              text="rst_smp_n alone after the core reset")
    run.wait_slot(int(3.4 * BLOCK_SLOTS), text="block 0 closed by shank 0 alone")
    run.read(LANE_LOST, 0b1000, text="shank 3 skipped for block 0")
    run.read(DROPPED + 3, 0, text="nothing dropped from the empty queue of shank 3")
    run.read(MERGE_BLOCK, 0x1001, text="block 1 open")
    run.finish()


def build_backpressure(run):
    rng = run.rng
    setups = []
    roles = []
    for lane in range(4):
        setup, role = selection_setup(rng, WEIGHT_SETS[lane])
        setups.append(setup)
        roles.append(role)
    # The guard template draws from its own generator, so the other spikes stay as they were.
    guard_rng = np.random.default_rng(run.seed + 100)
    for lane in range(4):
        add_guard_template(setups[lane], roles[lane], WEIGHT_SETS[lane], guard_rng)
    before = run.new_smp_epoch(1)
    # every reset together at the minimum length, as a word crosses; shank 0 keeps its templates
    epoch = run.new_smp_epoch(11)
    epoch.position[:, 0] = 0
    thresholds = {}
    for lane in range(4):
        thresholds[lane], outcome = selection_blocks(run, epoch, lane, setups[lane], roles[lane])
        guard_blocks(epoch, lane, setups[lane], roles[lane], guard_rng)
        sorted_lane, _, _ = sort_lane(epoch, setups[lane], lane, 0, 2, run.lanes, thresholds=thresholds[lane])
        for result, (events, limit_exit) in zip(sorted_lane, outcome):
            assert {(o, t) for o, t, _, _ in result.events} == events, (lane, result.block, result.events)
            assert result.limit_exit == limit_exit, (lane, result.block)
        # Block 3 fills the queues behind the long stall, block 5 waits for a buffer past its deadline
        # and is closed unscanned, so its spikes never come, and block 6 is sorted again.
        pair = roles[lane]["pair"]
        for block, picks in ((3, (31, 0, pair[0])), (5, (31, 0)), (6, (31, 0, pair[0]))):
            offsets = [int(o) for o in guard_rng.permutation(np.arange(1, model.OFFSETS))]
            for t, offset in zip(picks, offsets):
                gain = guard_rng.uniform(4.5, 6)
                epoch.inject(lane, t, setups[lane].templates[t], block * BLOCK_FRAMES + offset, gain)
    skipped = {lane: {5: 0} for lane in range(4)}
    results, _ = run.sort(epoch, setups, 0, 6, caps=skipped, thresholds=thresholds)
    for lane in range(4):
        assert [len(r.events) for r in results[lane]] == [5, 4, 5, 5, 0, 0, 3], (lane, results[lane])

    run.startup()
    run.configure(setups, timeout=None, shanks=[0], scales=False)
    run.expect(0, {lane: [] for lane in range(4)})
    index = run.expect(1, results, latency=lambda shank, block: block > 5)
    run.reset(RESET_CORE | RESET_SMP | RESET_REG, CORE_RESET_NS, slot=440, offset_ns=2 * SMP_NS + 12.0,
              new_epoch=index, text="every reset together")
    run.read(TIMEOUT, TIMEOUT_RESET, text="access in the first cycle after the release")
    register_map_checks(run, {0: setups[0].loaded()})
    # Parameters go from template 31 down, so that every shank writes template 0's after template 31's.
    # Entry 31 of the template bank must then stay closed behind its gate.
    run.configure(setups, shanks=[1, 2, 3], descending=True)
    run.configure(setups, weights=False, shanks=[0], descending=True)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    # Block 0's events leave about 3.5 block periods into the epoch. The stall starts once every shank
    # has sent one of them, so that blocks 0 to 2 fit each top queue and block 3 its release buffer
    # whatever the output registers hold. Block 4 then stays in the collect buffer and block 5 waits
    # past its deadline. evt_ready rises about 0.2 block periods later, in time for block 6.
    merged = model.merged_events(results)
    seen = set()
    for taken, event in enumerate(merged, 1):
        seen.add(event[1])
        if len(seen) == 4:
            break
    stall_on_release(run, 0, int(5.7 * BLOCK_CYCLES), after=taken)

    # MAX_BLOCK_CYCLES cleared while block 1 is scanned reads zero until the block closes
    run.wait_slot(4 * BLOCK_SLOTS + 40, text="block 1 scanning")
    for lane in range(4):
        run.read_range(shank_reg(lane, MAX_BLOCK_CYCLES), 8192, BLOCK_CYCLES - 737, text="block 0 closed")
        run.write(shank_reg(lane, MAX_BLOCK_CYCLES), 0)
        run.read(shank_reg(lane, MAX_BLOCK_CYCLES), 0, text="cleared during a scan")

    # block 2 is decided on a score equal to THRESHOLD, which block 2 latches at its scan start
    run.wait_slot(5 * BLOCK_SLOTS - 64, text="block 1 closed, block 2 not yet scanned")
    for lane in range(4):
        run.write(shank_reg(lane, THRESHOLD), thresholds[lane][2], text="threshold of block 2 on shank %d" % lane)

    run.await_epoch(index, 5 * BLOCK_NS)
    run.clock_ns = run.epoch_start_ns + 9.6 * BLOCK_NS
    for lane in range(4):
        run.read_var(shank_reg(lane, EVENTS), VAR_RECEIVED + lane)
        limit = sum(r.limit_exit for r in results[lane])
        # block 5 waits past its deadline, and block 6 may wait again while the queues drain
        run.check_counters(lane, {DEADLINE_EXITS: 1, QUEUE_WAITS: (1, 2), LIMIT_EXITS: limit, MISSING_SAMPLES: 0,
                                  WIDE_RESCANS: 0, SLIPS: 0, BLOCKS: 7, MAX_BLOCK_CYCLES: (8192, BLOCK_CYCLES - 737)})
    for lane in range(4):
        run.read(DROPPED + lane, 0)
    run.read(LANE_LOST, 0)
    run.read(MISSING, 0)
    run.finish()


def build_lanes(run):
    setups = run.make_setups(lambda rng: spread_layout(rng, [0, 8, 16, 32, 40, 56]))
    timeout = 20000
    epoch = run.new_smp_epoch(7)
    restart = 1
    # shank 2 sorts from block 2 on; its lane stops for three block periods from 0.6 of block 1
    stop = (BLOCK_SLOTS + 614, 4 * BLOCK_SLOTS + 614)
    epoch.valid[2, stop[0]:stop[1]] = False
    # a whole frame of shank 0 drops out; the slots are still counted, so later timestamps hold
    dropout = (BLOCK_SLOTS + 14 * FRAME_SLOTS, BLOCK_SLOTS + 15 * FRAME_SLOTS)
    epoch.valid[0, dropout[0]:dropout[1]] = False
    # block 2 carries a full block on shank 0, which closes it long after the others, and one spike on shank 3
    for lane in (0, 1):
        run.fill(epoch, setups, lane, [1, 2], run.rounds, offsets=range(12), start_block=restart)
    run.fill(epoch, setups, 3, [1, 2], {1: run.rounds, 2: 1}, offsets=range(12), start_block=restart)
    results, counts = run.sort(epoch, setups, restart, 3, skip={2: (1,)})
    assert all(not r.events for r in results[2])
    # shank 1 is disabled when the merge moves to block 2, so its later events are flushed;
    # shank 0 is skipped for block 2 after a short timeout, so its events of block 2 are dropped
    sent = dict(results)
    sent[1] = [r for r in results[1] if r.block < 2]
    sent[0] = [r for r in results[0] if r.block != 2]
    dropped = sum(len(r.events) for r in results[0] if r.block == 2)
    assert dropped == run.rounds

    run.startup()
    core_reset_trials(run, 1, 52)
    run.configure(setups, timeout=None, shanks=[0], scales=False)
    # rst_core_n alone at its minimum length two core cycles after a sample edge, with a request raised in it
    reset_slot = BLOCK_SLOTS - 24
    run.wait_slot(reset_slot - 8, text="core reset trials done within block 0")
    run.reset(RESET_CORE, CORE_RESET_NS, flags=0, slot=reset_slot, offset_ns=SMP_NS + 17.0, new_epoch=1,
              text="rst_core_n alone")
    run.expect(0, {lane: [] for lane in range(4)})
    index = run.expect(0, sent, mode=lambda shank, block: EXACT if block < 3 else ANY)
    run.wait_slot(reset_slot, CORE_RESET_NS - 40.0)
    run.write(shank_reg(2, CTRL), 0, text="request raised in the core reset: sorting of shank 2 off")
    run.read(shank_reg(2, CTRL), 0)
    run.read(shank_reg(0, THRESHOLD), 0xFFFFFFFF, text="configuration reset")
    run.configure(setups, shanks=[1, 2, 3], timeout=None)
    run.configure(setups, weights=False, timeout=timeout, shanks=[0])
    run.wait_slot((restart + 3) * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    run.read(shank_reg(0, STATUS), 1, 0x3, text="ring writer running, no scan yet")
    stall_on_release(run, 1, 40000)
    waiting = planned_cycles(run, run.rounds, 4) / BLOCK_CYCLES
    run.wait_slot(int((restart + 3 + waiting + 0.4 * timeout / BLOCK_CYCLES) * BLOCK_SLOTS))
    run.read(LANE_LOST, 0, text="the merge waits for shank 2 until the timeout")
    closed = waiting + timeout / BLOCK_CYCLES + 0.03
    run.wait_slot(int((restart + 3 + closed) * BLOCK_SLOTS), text="block 1 closed without shank 2")
    run.read(LANE_LOST, 0b0100, text="shank 2 skipped for block 1")
    run.write(shank_reg(2, CTRL), 1, text="sorting of shank 2 on before the scan of block 2")
    run.write(LANE_LOST, 0b0100, text="clear lane lost")
    run.read(LANE_LOST, 0)
    run.write(SHANK_ENABLE, 0b1101, text="shank 1 off from the next block the merge opens")
    # The merge reaches block 2 after the block 1 timeout and stall, 60,000 cycles after block 1's first done
    # marker, so shank 0 closes block 2 about 2,900 cycles after that, well past this timeout.
    run.write(TIMEOUT, 500, text="short timeout for block 2")
    stall_on_release(run, 2, 15000)
    run.await_epoch(index, 3 * BLOCK_NS)
    run.clock_ns = run.epoch_start_ns + 5.5 * BLOCK_NS
    run.wait_slot(int(5.65 * BLOCK_SLOTS), text="shank 0 has closed block 2")
    run.read(LANE_LOST, 0b0001, text="shank 0 skipped for block 2, shank 2 sorts again")
    run.read(DROPPED, dropped, text="late events of shank 0 dropped and counted")
    run.read_var(shank_reg(0, EVENTS), VAR_RECEIVED, offset=dropped, text="events of shank 0 sent or dropped")
    run.write(DROPPED, 0)
    run.read(DROPPED, 0, text="counter cleared by a write")
    run.read(MISSING, 0b0101, text="shanks 0 and 2 closed blocks with missing samples")
    run.write(MISSING, 0b0101)
    run.read(MISSING, 0)
    run.check_counters(0, {MISSING_SAMPLES: dropout[1] - dropout[0]})
    run.check_counters(2, {MISSING_SAMPLES: stop[1] - stop[0]})
    run.write(shank_reg(0, MISSING_SAMPLES), 0)
    run.read(shank_reg(0, MISSING_SAMPLES), 0, text="counter cleared by a write")
    for lane in (1, 3):
        run.check_counters(lane, {MISSING_SAMPLES: 0})
    for lane in range(1, 4):
        run.read(DROPPED + lane, 0, text="flushed events of shank 1 not counted")
    run.read(SHANK_ENABLE, 0b1101)

    # rst_smp_n alone closes the open block
    run.read(shank_reg(0, STATUS), run.lanes << 8 | 0x3, text="ring writer running, scanning started")
    run.read(MERGE_BLOCK, 0x1003, text="block 3 open")
    run.new_smp_epoch(1)
    run.expect(1, {lane: [] for lane in range(4)})
    run.reset(RESET_SMP, SMP_RESET_NS, new_epoch=2, text="rst_smp_n alone while the merge is open")
    run.wait_ns(2000)
    run.read(MERGE_BLOCK, 0, 0x1000, text="no block open after the sample reset")
    run.read(SHANK_ENABLE, 0b1101)
    run.wait_ns(5000)
    run.finish()


def register_map_checks(run, kept):
    """Reset values, read and write, read-only and undefined addresses and the template window.

    Samples flow meanwhile, so STATUS bit 0 is not checked. Templates in kept[shank] must stay intact,
    and every register is left at its reset value.
    """
    rng = run.rng

    # reset values
    top = {ID: 0xC1EA5047, SHANK_ENABLE: 0xF, LANE_LOST: 0, MISSING: 0, TIMEOUT: TIMEOUT_RESET, MERGE_BLOCK: 0}
    for addr, value in top.items():
        run.read(addr, value, text="reset value of %03x" % addr)
    for lane in range(4):
        run.read(DROPPED + lane, 0)
    shank_resets = {CTRL: 1, THRESHOLD: 0xFFFFFFFF, TMPL_ADDR: 0}
    for offset in SHANK_COUNTERS:
        shank_resets[offset] = 0
    for t in range(model.TEMPLATES):
        shank_resets[TMPL_ENERGY + t] = 0
        shank_resets[TMPL_SCALE + t] = 0
    for lane in range(4):
        run.read(shank_reg(lane, STATUS), run.lanes << 8, 0xFFFFFFFE, text="reset value of shank %d STATUS" % lane)
        for offset, value in shank_resets.items():
            run.read(shank_reg(lane, offset), value, text="reset value of shank %d %02x" % (lane, offset))

    # read and write, unused bits read zero
    for addr, mask in {SHANK_ENABLE: 0xF, TIMEOUT: 0xFFFFF}.items():
        for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0):
            run.write(addr, pattern)
            run.read(addr, pattern & mask)
    run.write(SHANK_ENABLE, 0xF)
    run.write(TIMEOUT, TIMEOUT_RESET)
    writable = {CTRL: 0x1, THRESHOLD: 0xFFFFFFFF, TMPL_ADDR: 0x7FF}
    for t in (0, 13, 31):
        writable[TMPL_ENERGY + t] = 0x3FFFFFFF
        writable[TMPL_SCALE + t] = 0x3FFFFF
    for lane in range(4):
        for offset, mask in writable.items():
            for pattern in (0xFFFFFFFF, 0x3C5AA5C3 ^ (lane * 0x01010101), 0):
                run.write(shank_reg(lane, offset), pattern)
                run.read(shank_reg(lane, offset), pattern & mask)
        run.write(shank_reg(lane, CTRL), 1)
        run.write(shank_reg(lane, THRESHOLD), 0xFFFFFFFF)

    # read-only registers ignore writes
    run.write(ID, 0)
    run.read(ID, 0xC1EA5047)
    run.write(MERGE_BLOCK, 0xFFF)
    run.read(MERGE_BLOCK, 0)
    for lane in range(4):
        run.write(shank_reg(lane, STATUS), 0xFFFFFFFF)
        run.read(shank_reg(lane, STATUS), run.lanes << 8, 0xFFFFFFFE)

    # reserved and undefined addresses
    undefined = [0x006, 0x007, 0x00C, 0x00F, 0x040, 0x07F, 0x280, 0x2FF, 0x300, 0x3A7, 0x3FF]
    for lane in range(4):
        undefined += [shank_reg(lane, offset) for offset in (0x05, 0x07, 0x11, 0x3F)]
    for addr in undefined:
        run.write(addr, 0xFFFFFFFF)
        run.read(addr, 0, text="undefined %03x reads zero" % addr)
    run.read(SHANK_ENABLE, 0xF, text="undefined writes change nothing")
    run.read(TIMEOUT, TIMEOUT_RESET)
    for lane in range(4):
        run.read(shank_reg(lane, THRESHOLD), 0xFFFFFFFF)
        run.read(shank_reg(lane, CTRL), 1)

    # template window: increments on writes and reads, read-back, wrap, one store per shank
    spare = {lane: [t for t in range(model.TEMPLATES) if t not in kept.get(lane, ())] for lane in range(4)}
    wrap_lane = [lane for lane in range(4) if 0 in spare[lane] and 31 in spare[lane]][0]
    for lane in range(4):
        base = 2040 if lane == wrap_lane else 64 * spare[lane][1] + int(rng.integers(0, 48))
        words = [int(w) for w in rng.integers(0, 1 << 32, 16, dtype=np.uint64)]
        run.write(shank_reg(lane, TMPL_ADDR), base)
        for word in words:
            run.write(shank_reg(lane, TMPL_DATA), word)
        run.read(shank_reg(lane, TMPL_ADDR), (base + len(words)) % 2048, text="window increments on writes")
        run.write(shank_reg(lane, TMPL_ADDR), base)
        for word in words:
            run.read(shank_reg(lane, TMPL_DATA), word, text="window read-back")
        run.read(shank_reg(lane, TMPL_ADDR), (base + len(words)) % 2048, text="window increments on reads")
    common = [t for t in spare[0] if all(t in spare[lane] for lane in range(4))][0]
    for lane in range(4):
        run.write(shank_reg(lane, TMPL_ADDR), 64 * common + 20 + lane)
        run.write(shank_reg(lane, TMPL_DATA), 0x11111111 * (lane + 1))
    for lane in range(4):
        run.write(shank_reg(lane, TMPL_ADDR), 64 * common + 20 + lane)
        run.read(shank_reg(lane, TMPL_DATA), 0x11111111 * (lane + 1), text="template stores are separate")
    for lane in range(4):
        run.write(shank_reg(lane, TMPL_ADDR), 0)


def core_reset_trials(run, shank, cycles):
    """rst_core_n in every core cycle of a window write, and of a read.

    Trial k cuts a write to address 0x600 + k, which trial k - 1 has filled. The write lands once or
    not at all, a write forwarded after the reset lands at address 0, and the next write follows it,
    which trial k + 1 reads back.
    """
    first = 0x600
    run.write(shank_reg(shank, TMPL_ADDR), first)
    run.write(shank_reg(shank, TMPL_DATA), 0x77FFFFFF)
    for cycle in range(cycles):
        address = first + cycle
        old = 0x77FFFFFF if cycle == 0 else 0x77000000 | (cycle - 1)
        new = 0xCC000000 | cycle
        run.write(shank_reg(shank, TMPL_ADDR), address)
        run.reset(RESET_CORE, CORE_RESET_NS, delay=cycle, flags=RESET_ON_REQUEST | RESET_CORE_CYCLES,
                  text="rst_core_n %d core cycles after the request" % cycle)
        run.write(shank_reg(shank, TMPL_DATA), new, text="window write cut by rst_core_n")
        run.clock_ns += CORE_RESET_NS
        # a write forwarded after the reset lands at address 0 and leaves TMPL_ADDR at 1
        run.read_store(shank_reg(shank, TMPL_ADDR), VAR_ADDRESS)
        run.check_var(VAR_ADDRESS, 1, CMP_LE, text="TMPL_ADDR reset, or one write after the reset")
        run.set_var(VAR_EXECUTED, 0)
        run.set_var(VAR_AT_ZERO, 0)
        run.write(shank_reg(shank, TMPL_ADDR), 0)
        run.read_count(shank_reg(shank, TMPL_DATA), new, None, VAR_AT_ZERO, also=VAR_EXECUTED)
        run.check_var(VAR_AT_ZERO, VAR_ADDRESS, against_var=True, text="address 0 written only by a late write")
        run.write(shank_reg(shank, TMPL_ADDR), address)
        run.read_count(shank_reg(shank, TMPL_DATA), new, old, VAR_EXECUTED)
        run.check_var(VAR_EXECUTED, 1, CMP_LE, text="the write executed once or not at all")
        run.write(shank_reg(shank, TMPL_DATA), 0x77000000 | cycle, text="the next write lands at the next address")
    run.write(shank_reg(shank, TMPL_ADDR), first + cycles)
    run.read(shank_reg(shank, TMPL_DATA), 0x77000000 | (cycles - 1))

    # reads cut by a core reset return the value or zero
    for cycle in range(0, cycles, 4):
        run.reset(RESET_CORE, CORE_RESET_NS, delay=cycle, flags=RESET_ON_REQUEST | RESET_CORE_CYCLES)
        run.read_oneof(ID, 0xC1EA5047, 0, text="read cut by rst_core_n")
        run.clock_ns += CORE_RESET_NS
    run.read(TIMEOUT, TIMEOUT_RESET)


# RESETS
def split_reset(run, mask, **where):
    """Assert the resets of mask at one time, each held for exactly its own minimum.

    rst_reg_n, being shorter, is forked first, so that the blocking flag of the caller applies to the longer reset.
    """
    flags = where.pop("flags", 0)
    new_epoch = where.pop("new_epoch", None)
    text = where.pop("text", None)
    if mask & RESET_REG and mask & (RESET_CORE | RESET_SMP):
        run.reset(RESET_REG, REG_RESET_NS, flags=flags & ~RESET_BLOCKING, text=text, **where)
        mask &= ~RESET_REG
    run.reset(mask, max(MINIMUM_NS[bit] for bit in MINIMUM_NS if mask & bit), flags=flags, new_epoch=new_epoch,
              text=text, **where)


def transfer_trials(run, shank, mask, cycles, first, trial_epoch=None):
    """The resets of mask, each at its minimum, in core cycles counted from the request of a window write.

    A core reset clears TMPL_ADDR, so a write forwarded after it lands at address 0, as in the core
    reset trials. A register reset may cut the write, which then lands once or not at all, and a
    sample reset alone leaves it whole. After a sample reset the ring writer must run from slot 0.
    """
    for trial, cycle in enumerate(cycles):
        address = first + trial
        old = 0x3C000000 | mask << 16 | trial
        new = 0xC3000000 | mask << 16 | trial
        run.write(shank_reg(shank, TMPL_ADDR), address)
        run.write(shank_reg(shank, TMPL_DATA), old)
        run.write(shank_reg(shank, TMPL_ADDR), address)
        split_reset(run, mask, delay=cycle, flags=RESET_ON_REQUEST | RESET_CORE_CYCLES,
                    text="reset %d at core cycle %d of the request" % (mask, cycle))
        if mask & RESET_SMP:
            run.smp_epochs.append(trial_epoch)
        run.write(shank_reg(shank, TMPL_DATA), new, text="window write cut by reset %d" % mask)
        # Wait out the reset before the next access, 1 us from the cut request. A port faster than six
        # clk_reg cycles a transfer would otherwise meet the late placements in its next access, and the
        # interface states no rate.
        run.clock_ns -= TRANSFER_NS
        run.wait_ns(1000)
        if mask & RESET_CORE:
            run.read_store(shank_reg(shank, TMPL_ADDR), VAR_ADDRESS)
            run.check_var(VAR_ADDRESS, 1, CMP_LE, text="TMPL_ADDR reset, or one write after the reset")
            run.set_var(VAR_EXECUTED, 0)
            run.set_var(VAR_AT_ZERO, 0)
            run.write(shank_reg(shank, TMPL_ADDR), 0)
            run.read_count(shank_reg(shank, TMPL_DATA), new, None, VAR_AT_ZERO, also=VAR_EXECUTED)
            run.check_var(VAR_AT_ZERO, VAR_ADDRESS, against_var=True, text="address 0 written only by a late write")
            run.write(shank_reg(shank, TMPL_ADDR), address)
            run.read_count(shank_reg(shank, TMPL_DATA), new, old, VAR_EXECUTED)
            run.check_var(VAR_EXECUTED, 1, CMP_LE, text="the write executed once or not at all")
        elif mask & RESET_REG:
            run.set_var(VAR_EXECUTED, 0)
            run.set_var(VAR_AT_ZERO, 0)
            run.read_count(shank_reg(shank, TMPL_ADDR), address + 1, address, VAR_EXECUTED)
            run.write(shank_reg(shank, TMPL_ADDR), address)
            run.read_count(shank_reg(shank, TMPL_DATA), new, old, VAR_AT_ZERO)
            run.check_var(VAR_AT_ZERO, VAR_EXECUTED, against_var=True, text="written once with its address step, or not")
        else:
            run.read(shank_reg(shank, TMPL_ADDR), address + 1, text="write whole through the sample reset")
            run.write(shank_reg(shank, TMPL_ADDR), address)
            run.read(shank_reg(shank, TMPL_DATA), new)
        if mask & RESET_SMP:
            run.wait_slot(3, strict=False)
            run.read(shank_reg(shank, STATUS), 1, 0x1, text="ring writer running from slot 0")


def pointer_slot(run, after_slots, residue=2):
    """The first slot at least after_slots ahead with the given residue modulo 8.

    A reset in the middle of a slot with residue 2 finds the sample FIFO's write pointer at 1 or 2,
    whose Gray codes (001 and 011) both have bit 0 set, so its synchronizer holds a one.
    """
    slot = int((run.clock_ns - run.epoch_start_ns) / SLOT_NS) + after_slots
    return slot + (residue - slot) % 8


def build_resets(run):
    rng = run.rng
    setups = []
    for lane in range(4):
        if lane in (0, 3):
            firsts, loaded = cluster_layout(rng)
        else:
            firsts, loaded = spread_layout(rng, [8, 24, 48])
        setup = Setup(firsts, loaded, rng, smooth=0.3)
        setup.set_threshold(0.8)
        setups.append(setup)

    # Shanks 0 and 3 sort a full block 0 with rescans of 16, so they are still scanning when the core
    # reset comes; the merge has skipped them after a short timeout and sends the events of shanks
    # 1 and 2. Block 4 is the first block after the restart. Shank 2's spikes come last in each block.
    before = run.new_smp_epoch(1)
    trial = SampleEpoch(1, rng)
    trial.position[:, 0] = 0
    traffic = SampleEpoch(8, rng)
    traffic.position[:, 0] = 0
    final = SampleEpoch(1, rng)
    final.position[:, 0] = 0
    for lane in (0, 3):
        run.fill(traffic, setups, lane, [0, 4], {0: run.rounds, 4: 1}, offsets=range(12))
    run.fill(traffic, setups, 1, [0, 4], {0: 2, 4: 1}, offsets=range(12))
    run.fill(traffic, setups, 2, [0, 4], 1, offsets=range(13, 15))
    cut, _ = run.sort(traffic, setups, 0, 0)
    restarted, _ = run.sort(traffic, setups, 4, 4)
    sent = sum(len(r.events) for lane in range(4) for r in restarted[lane])

    run.startup()
    run.expect(0, {lane: [] for lane in range(4)})

    # every combination with rst_smp_n in core cycles of a transfer, before the sorting epoch
    transfer_trials(run, 1, RESET_SMP, range(0, 56, 8), 0x600, trial)
    transfer_trials(run, 1, RESET_SMP | RESET_REG, range(4, 56, 8), 0x620, trial)
    transfer_trials(run, 1, RESET_CORE | RESET_SMP, range(0, 56, 4), 0x640, trial)
    transfer_trials(run, 1, RESET_CORE | RESET_SMP | RESET_REG, range(0, 56, 4), 0x660, trial)

    # every reset together at its minimum, the sample in the first cycle after it
    slot = pointer_slot(run, 2)
    run.smp_epochs.append(traffic)
    index = run.expect(len(run.smp_epochs) - 1, cut, mode=lambda shank, block: ANY)
    split_reset(run, RESET_CORE | RESET_SMP | RESET_REG, slot=slot, offset_ns=2 * SMP_NS + 40.0,
                flags=RESET_BLOCKING, new_epoch=index, text="every reset together")
    run.read(TIMEOUT, TIMEOUT_RESET, text="request raised in the core reset, taken as it ends")
    run.configure(setups, timeout=8000)
    transfer_trials(run, 1, RESET_REG, range(0, 56, 4), 0x680)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")

    # rst_core_n alone while shanks 1 and 2 send block 0 and shanks 0 and 3 scan it
    stall_on_release(run, 0, 40000)
    run.wait_events(index, 0, 0.6 * BLOCK_NS)
    run.clock_ns = max(run.clock_ns, run.epoch_start_ns + 3.55 * BLOCK_NS)
    run.read(LANE_LOST, 0b1001, text="shanks 0 and 3 skipped for block 0, still scanning")
    index = run.expect(len(run.smp_epochs) - 1, restarted, mode=lambda shank, block: ANY if shank == 2 else EXACT)
    # released 10 ns before the second clock of the next slot, which carries that slot's sample
    reset_slot = int((run.clock_ns - run.epoch_start_ns) / SLOT_NS) + 2
    traffic.position[:, reset_slot + 1] = 1
    run.reset(RESET_CORE, CORE_RESET_NS, slot=reset_slot, offset_ns=5 * SMP_NS - 10 - CORE_RESET_NS,
              new_epoch=index, text="rst_core_n alone in mid-traffic")
    run.read(TIMEOUT, TIMEOUT_RESET, text="access in the first cycle after the core reset")
    run.read(LANE_LOST, 0)
    run.read(MERGE_BLOCK, 0)
    for lane in range(4):
        run.read(shank_reg(lane, THRESHOLD), 0xFFFFFFFF, text="configuration reset")
        run.read(shank_reg(lane, STATUS), 0, 0x3, text="ring writer waits for the next block, no scan")
    run.read(shank_reg(0, TMPL_ENERGY + setups[0].loaded()[0]), 0)
    run.read(shank_reg(1, BLOCKS), 0)
    run.read(shank_reg(2, EVENTS), 0)
    transfer_trials(run, 1, RESET_CORE | RESET_REG, range(0, 56, 4), 0x6A0)
    run.configure(setups, weights=False, timeout=None)
    run.wait_slot(4 * BLOCK_SLOTS - 32, text="core resets done before block 4")
    run.wait_slot(4 * BLOCK_SLOTS + 8)
    for lane in range(4):
        run.read(shank_reg(lane, STATUS), 1, 0x3, text="ring writer running from block 4, no scan yet")

    # rst_reg_n alone while block 4's events wait on a stall, each reset at its minimum
    stall_on_release(run, 4, 6000)
    run.wait_events(index, 0, BLOCK_NS)
    run.clock_ns = max(run.clock_ns, run.epoch_start_ns + 7.4 * BLOCK_NS)
    run.ready(READY_STALL_AFTER_EVENT, 40000, 4, sent - 2, text="evt_ready low before shank 2's event")
    run.reset(RESET_REG, REG_RESET_NS, delay=160000, flags=RESET_ON_REQUEST, text="rst_reg_n alone in mid-traffic")
    run.write(shank_reg(1, THRESHOLD), setups[1].threshold, text="write of the same threshold cut by rst_reg_n")
    run.clock_ns += REG_RESET_NS
    run.read(shank_reg(1, THRESHOLD), setups[1].threshold, text="access in the first cycle after the register reset")
    run.wait_events(index, sent - 2, 0.2 * BLOCK_NS)
    run.read(shank_reg(2, EVENTS), len(restarted[2][0].events), text="shank 2 sorted block 4 as the model")

    # rst_smp_n alone with shank 2's event held, its first sample in the first cycle after it
    slot = pointer_slot(run, 2)
    run.smp_epochs.append(final)
    index = run.expect(len(run.smp_epochs) - 1, {lane: [] for lane in range(4)})
    run.reset(RESET_SMP, SMP_RESET_NS, slot=slot, offset_ns=2 * SMP_NS + 40.0, new_epoch=index,
              text="rst_smp_n alone in mid-traffic")
    run.wait_slot(3, strict=False)
    for lane in range(4):
        run.read(shank_reg(lane, STATUS), 1, 0x3, text="ring writer running from slot 0, scheduler restarted")
    run.read(MERGE_BLOCK, 0, 0x1000, text="no block open after the sample reset")
    run.read(shank_reg(0, MISSING_SAMPLES), 0, text="the first sample after the reset taken")
    run.read(shank_reg(0, THRESHOLD), setups[0].threshold, text="configuration kept")
    run.read(shank_reg(0, EVENTS), len(restarted[0][0].events), text="counters kept")
    run.read(shank_reg(3, BLOCKS), 1)
    run.finish()


def build_reset_after_ack(run):
    """rst_core_n a few ns after the clk_reg edge that raises reg_ack of a THRESHOLD read, on every shank.

    The register side has raised reg_ack before it sees the reset, so the read completes with the value
    read before the reset, reg_ack stays high until reg_req falls and is raised once. The next read,
    raised during the reset, returns THRESHOLD's reset value. Each shank takes another delay within the
    clk_reg cycle that follows the edge.
    """
    epoch = run.new_smp_epoch(1)
    run.expect(0, {lane: [] for lane in range(4)})
    run.startup()
    value = 0x38EA9E12
    for shank, delay_ns in zip(range(4), (3.0, 21.0, 47.0, 76.0)):
        run.write(shank_reg(shank, THRESHOLD), value, text="THRESHOLD of shank %d" % shank)
        run.reset(RESET_CORE, CORE_RESET_NS, delay=int(delay_ns * 1000), flags=RESET_ON_REQUEST | RESET_AFTER_ACK,
                  text="rst_core_n %.0f ns after the edge that raises reg_ack" % delay_ns)
        run.read(shank_reg(shank, THRESHOLD), value, text="read acknowledged before the core reset")
        run.read(shank_reg(shank, THRESHOLD), 0xFFFFFFFF, text="THRESHOLD of shank %d reset" % shank)
        run.clock_ns += CORE_RESET_NS
    run.read(ID, 0xC1EA5047)
    run.finish()


def build_reset_in_ack_crossing(run):
    """rst_core_n while the acknowledge of a THRESHOLD read crosses into clk_reg.

    The host raises reg_req at a falling edge of clk_reg, half a cycle after the rising edge E0. With
    the port idle, the register side takes the request at E1, the core answers before E2, the
    acknowledge passes the register side's two stages at E2 and E3, and reg_ack rises at E4, so the
    host sees it four cycles after raising reg_req. A core reset that falls after E2 reaches the
    register side at E4 at the earliest, so the read completes as without it: reg_ack at E4 with the
    value read. The delays run from 2 ns after E2 to 3.95 cycles after reg_req rose, past E4.

    Each trial first reads the register without a reset, which shows the usual edge, then writes a
    second value, so that no earlier transfer returned the word that the cut read expects. The next
    read, raised during the reset, returns THRESHOLD's reset value. Shank 3 takes most delays.
    """
    run.new_smp_epoch(1)
    run.expect(0, {lane: [] for lane in range(4)})
    run.startup()
    idle_ns = 3 * REG_NS
    usual_cycles = 4
    trials = ((3, 2.025), (0, 2.4), (3, 2.725), (1, 2.975), (3, 3.025), (2, 3.4), (3, 3.725), (3, 3.975),
              (0, 4.025), (3, 4.45))
    for shank, cycles in trials:
        address = shank_reg(shank, THRESHOLD)
        first, second = (int(word) for word in run.rng.integers(1, 0xFFFFFFFF, 2, dtype=np.uint64))
        run.write(address, first, text="THRESHOLD of shank %d" % shank)
        run.wait_ns(idle_ns)
        run.read(address, first, cycles=usual_cycles, text="reg_ack of an idle read without a reset")
        run.write(address, second, text="THRESHOLD of shank %d again" % shank)
        run.wait_ns(idle_ns)
        delay_ns = (cycles - 0.5) * REG_NS
        run.reset(RESET_CORE, CORE_RESET_NS, delay=int(delay_ns * 1000), flags=RESET_ON_REQUEST,
                  text="rst_core_n %.3f clk_reg cycles after the edge before the request" % cycles)
        run.read(address, second, cycles=usual_cycles, text="read acknowledged before the core reset is seen")
        run.read(address, 0xFFFFFFFF, text="THRESHOLD of shank %d reset" % shank)
        run.clock_ns += CORE_RESET_NS
    run.read(ID, 0xC1EA5047)
    run.finish()


# BOUNDARY CROSSING
def build_guard_cross(run):
    """Spikes at the boundary of blocks 1 and 2 that the crossing rule decides (review row S2).

    Templates 12 (A) and 13 (B) share channels, and B matches A one sample early. A lone spike of A
    at offset 16 of block 1 makes B score 0.8 of it at offset 15, so A's crossing score holds B back,
    and block 2 gives one event of A at offset 0, as if block 1 were not sorted. Templates 20 (C) and
    21 (D) share channels too. A spike of D at offset 15 of block 1 under a stronger spike of C at
    offset 16 is held back by C's crossing and found in block 2 at offset -1, an early event with
    timestamp 31. Under a weaker spike of C it outscores the crossing and is taken in block 1.
    Shanks 0 and 2 carry the early event and shank 1 the lone A and the weaker C, each with template
    2 at offset 15 of block 1 on channels of its own.

    The lists of the rule fill up on shanks 1 and 2. Shank 1 has five crossings in block 1. Templates
    22 and 23 are a pair like A and B, the crossing of 22 is the weakest, at position 2 of the list, and
    is replaced by the fifth (template 25, a noisy copy of 24), so 23 is taken at offset 15 and 22 is
    missed, the outcome of row S2 that the limit brings back. Shank 2 has three more such pairs, so that
    its map reads would hold seven templates. The held list takes D, 22, 23 and 26. Template 27, the
    fifth, is left to its own guard, which drops its offset 15, and 29, the seventh, is taken at offset 15.

    Shank 2 also carries two near ties at the boundary of blocks 2 and 3, each a spike and an inverted
    spike of one template a sample apart. Templates 4 (U) and 5 (V) share first channel 32 but no channel.
    U starts at offset 16 over an inverted U at offset 15, so its guard amplitude lies just above |a[15]|,
    and its crossing holds back V at offset 15. V starts at offset 15 over an inverted V at offset 16, so
    in block 3 its a[-1] lies just above |a[0]|. Block 3 takes U at offset 0 and V at offset -1.

    Shank 0 also carries two cases of the map read's scores. D starts again at offset 3 to 10 of block 1
    with the lowest a that scores above THRESHOLD. While D's offset 15 is held back, that spike is D's
    candidate, scored by the map read's second pair of multipliers, and it is taken in block 1. In block 2
    template 2 and A start at offset 16, so A's crossing is entry 1 of the list, and template 14 (Q), on
    A's last channel and seven more, starts at offset 15 with a score one mantissa step below A's X'. Q is
    held back by that single step, the fourth template of the held list, and found at offset -1 of block 3.
    Block 0 of shank 0 has a pair like C and D on templates 31 and 30, with a second spike of 30 at offset 3
    to 10. The crossing of 31 is the only one of the block and is listed by the last template of the full
    scan, so the map read after it must already be paired to score 30's spike below offset 15, the only
    winner of block 0.

    Shank 3 carries a full block 2 with rescans of 16 templates, which closes block 2 late, and its
    THRESHOLD is raised during the scan of block 2, which must sort with the value latched at its scan
    start. evt_ready stays low for 58,000 cycles from the early event of shank 0, so the early event of
    shank 2 leaves close to its latency limit.
    """
    rng = run.rng
    block = 1
    a_index, b_index, c_index, d_index, lone_index = 12, 13, 20, 21, 2
    frame = (block + 1) * BLOCK_FRAMES
    templates = [model.blank_template(8 * (t % 8)) for t in range(model.TEMPLATES)]
    templates[a_index], templates[b_index] = guard_pair(rng, 24)
    templates[c_index] = spike_template(rng, 40, smooth=0.3)
    templates[d_index] = spike_template(rng, 41, smooth=0.3)
    templates[lone_index] = spike_template(rng, 56, smooth=0.3)
    setup = Setup.from_templates(templates, 0)

    # shank 3: 16 templates on first channels 0 to 7, three of them loaded
    cluster = [t for t in range(model.TEMPLATES) if t not in (a_index, b_index, c_index, d_index, lone_index)][:16]
    heavy_firsts = [24 + 8 * (t % 4) for t in range(model.TEMPLATES)]
    for i, t in enumerate(cluster):
        heavy_firsts[t] = i % 8
    heavy_loaded = [t for t in cluster if heavy_firsts[t] in (0, 3, 7)][:3]
    heavy = Setup(heavy_firsts, heavy_loaded, rng, smooth=0.3)
    heavy.set_threshold(0.8)
    setups = [setup, setup, setup, heavy]

    epoch = run.new_smp_epoch(8)
    for lane in (0, 1, 2):
        epoch.inject(lane, lone_index, templates[lone_index], frame - 1, rng.uniform(1.0, 1.4))
    epoch.inject(1, a_index, templates[a_index], frame, rng.uniform(1.0, 1.4))
    epoch.inject(1, c_index, templates[c_index], frame, rng.uniform(0.8, 1.0))
    epoch.inject(1, d_index, templates[d_index], frame - 1, rng.uniform(1.3, 1.5))
    for lane in (0, 2):
        epoch.inject(lane, c_index, templates[c_index], frame, rng.uniform(1.4, 1.6))
        epoch.inject(lane, d_index, templates[d_index], frame - 1, rng.uniform(0.8, 1.0))
    run.fill(epoch, setups, 3, [block + 1], run.rounds)

    # shank 1: five crossings in block 1, so that the fifth replaces the weakest entry of the list
    e_index, f_index, s_index, copy_index = 22, 23, 24, 25
    crowded = list(templates)
    crowded[e_index], crowded[f_index] = guard_pair(rng, 8)
    crowded[s_index] = spike_template(rng, 32, smooth=0.3)
    texture = rng.integers(-6, 7, crowded[s_index].weights.shape)
    crowded[copy_index] = model.Template(np.clip(crowded[s_index].weights + texture, -127, 127), 32)
    crowd = Setup.from_templates(crowded, 0)
    setups[1] = crowd
    # The crossing of 16 comes to about 0.55 of A's, the weakest of the five, which still leaves 17 above
    # THRESHOLD at offset 15.
    a_gain = epoch.truth[1][(frame, a_index)]
    e_gain = a_gain * np.sqrt(0.55 * templates[a_index].energy / crowded[e_index].energy)
    epoch.inject(1, e_index, crowded[e_index], frame, e_gain)
    epoch.inject(1, s_index, crowded[s_index], frame, rng.uniform(1.2, 1.4))

    # shank 2: three more pairs like A and B, so that a map read has seven templates to hold
    stacked = list(templates)
    pairs = ((22, 23, 0), (27, 26, 8), (28, 29, 16))
    for x_index, y_index, first in pairs:
        stacked[x_index], stacked[y_index] = guard_pair(rng, first)
    stack = Setup.from_templates(stacked, 0)
    setups[2] = stack
    for x_index, _, _ in pairs:
        x_gain = a_gain * np.sqrt(templates[a_index].energy / stacked[x_index].energy)
        epoch.inject(2, x_index, stacked[x_index], frame, x_gain)

    # scores of block 1 before any subtract; the threshold is 0.3 of A's score at offset 16
    residual, _, _ = epoch.ring(1, 0)
    sorter = model.Shank(templates, 0, run.lanes)
    start = block * BLOCK_FRAMES
    amps = {t: sorter.correlate(residual, start, t) for t in (a_index, b_index)}
    scores = {t: model.score(amps[t], templates[t]) for t in (a_index, b_index)}
    unit = int(scores[a_index][16]) / 100
    setup.threshold = int(30 * unit)
    crowd.threshold = setup.threshold
    stack.threshold = setup.threshold
    print("guard_cross: block %d, THRESHOLD %d (30 in units of A's score at offset 16 / 100)"
          % (block, setup.threshold))
    for name, t in (("A", a_index), ("B", b_index)):
        for offset in (14, 15, 16):
            print("  %s (template %2d) offset %2d: a %6d, score %10d = %5.1f"
                  % (name, t, offset, amps[t][offset], scores[t][offset], scores[t][offset] / unit))

    # B passes its own guard at offset 15, so only A's crossing score holds it back
    assert amps[b_index][15] >= abs(amps[b_index][16]) and amps[a_index][16] > abs(amps[a_index][15])
    assert scores[b_index][15] > setup.threshold and scores[a_index][16] > scores[b_index][15]

    # shank 0: D again at a low offset of block 1, with the lowest a that scores above THRESHOLD. It is
    # D's candidate while D's offset 15 is held back.
    d_template = templates[d_index]
    fallback_offset = int(rng.integers(3, 11))
    lowest = int(np.sqrt(setup.threshold * 65536 / d_template.energy))
    while model.score(lowest, d_template) <= setup.threshold:
        lowest += 1
    tuned_spike(epoch, 0, d_index, d_template, block * BLOCK_FRAMES + fallback_offset, (lowest, lowest),
                lambda amp: True, rng, spread=0.01)

    # shank 0, block 2: template 2 and A cross, in that order, so A's X' is entry 1 of the list.
    # Template 14 (Q), on A's last channel and seven more, starts at offset 15 one mantissa step below it.
    q_index = 14
    edge = list(templates)
    edge[q_index] = spike_template(rng, 31, smooth=0.3)
    setups[0] = Setup.from_templates(edge, setup.threshold)
    tie_frame = (block + 2) * BLOCK_FRAMES
    epoch.inject(0, lone_index, templates[lone_index], tie_frame, rng.uniform(1.0, 1.4))
    for _ in range(20):
        gain = rng.uniform(1.0, 1.4)
        epoch.inject(0, a_index, templates[a_index], tie_frame, gain)
        if tied_spike(epoch, 0, setups[0], q_index, tie_frame - 1, a_index, rng):
            break
        remove_spike(epoch, 0, a_index, templates[a_index], tie_frame, gain)
    else:
        raise SystemExit("no spike of template %d ties the crossing of A on lane 0" % q_index)

    # shank 2, blocks 2 and 3: U (template 4) on channels 32 to 35 and V (template 5) on 36 to 39, both with
    # first channel 32. U's guard amplitude lies one to eight above |a[15]|, whose bit 3 is clear, and V's
    # a[-1] in block 3 at most seven above |a[0]|, with bit 3 set, so that bit 3 decides either comparison.
    u_index, v_index = 4, 5
    next_frame = frame + BLOCK_FRAMES
    u_weights = spike_template(rng, 32, smooth=0.3).weights.copy()
    u_weights[4:] = 0
    stacked[u_index] = model.Template(u_weights, 32)
    # V's column 0 carries 3% of its energy or more, which sets its offset 15 in block 2 and its offset -1
    # in block 3 apart in the event word
    while True:
        v_weights = spike_template(rng, 32, smooth=0.3).weights.copy()
        v_weights[:4] = 0
        if (v_weights[:, 0] ** 2).sum() >= 0.03 * (v_weights ** 2).sum():
            break
    stacked[v_index] = model.Template(v_weights, 32)
    stack_sorter = model.Shank(stacked, stack.threshold, run.lanes)

    def u_tied(residual):
        amps = stack_sorter.correlate(residual, next_frame - model.OFFSETS, u_index)
        guard, aligned = int(amps[16]), -int(amps[15])
        return (aligned > 0 and not aligned & 8 and aligned < guard <= aligned + 8
                and model.score(guard, stacked[u_index]) > stack.threshold)

    # V's event from offset 15 of block 2 must differ from its early event, which has the same timestamp
    def v_tied(residual):
        early = stack_sorter.correlate_early(residual, next_frame, v_index)
        first = -int(stack_sorter.correlate(residual, next_frame, v_index)[0])
        aligned = int(stack_sorter.correlate(residual, next_frame - model.OFFSETS, v_index)[15])
        return (early & 8 and early - 8 < first <= early
                and model.event_amplitude(early) != model.event_amplitude(aligned))

    u_gain = rng.uniform(1.3, 1.5)
    # U's knobs move a[15] without g and g without a[15]. V's first knob moves a[-1] more than a[0], and its
    # second moves a[0] alone.
    last = model.TEMPLATE_SAMPLES - 1
    tuned_pair(epoch, 2, u_index, stacked[u_index], (next_frame, next_frame - 1), u_gain,
               ((next_frame - 1, 0), (next_frame, last)), u_tied, rng)
    column = 1 + int(np.argmax(np.abs(stacked[v_index].weights[:, 1:last]).max(axis=0)))
    tuned_pair(epoch, 2, v_index, stacked[v_index], (next_frame - 1, next_frame), 0.7 * u_gain,
               ((next_frame - 1, column), (next_frame, last)), v_tied, rng)

    # shank 0, block 0: template 31 (C') over template 30 (D') as C over D, so that the only crossing of the
    # block comes from the last template of the full scan. D' also starts at a low offset, a spike that wins
    # only as D''s candidate while its offset 15 is held back.
    late_cross, late_held = 31, 30
    edge[late_cross] = spike_template(rng, 12, smooth=0.3)
    edge[late_held] = spike_template(rng, 13, smooth=0.3)
    epoch.inject(0, late_cross, edge[late_cross], BLOCK_FRAMES, rng.uniform(0.85, 0.95))
    epoch.inject(0, late_held, edge[late_held], BLOCK_FRAMES - 1, rng.uniform(0.55, 0.65))
    late_offset = int(rng.integers(3, 11))
    for _ in range(40):
        gain = rng.uniform(0.35, 0.55)
        epoch.inject(0, late_held, edge[late_held], late_offset, gain)
        first = sort_lane(epoch, setups[0], 0, 0, 1, run.lanes)[0][0]
        if ([(o, t) for o, t, _, _ in first.events] == [(late_offset, late_held)] and late_held in first.held
                and [entry[0] for entry in first.crossings if entry] == [late_cross]):
            break
        remove_spike(epoch, 0, late_held, edge[late_held], late_offset, gain)
    else:
        raise SystemExit("no spike of template %d wins block 0 on lane 0 beside its held offset 15" % late_held)

    raised = {lane: {} for lane in range(3)}
    raised[3] = {block + 2: 0xFFFFFFFF}
    results, _ = run.sort(epoch, setups, 0, 4, thresholds=raised)
    events = {lane: sorted((r.block, o, t) for r in results[lane] for o, t, _, _ in r.events) for lane in range(3)}
    assert events[0] == [(0, late_offset, late_held), (block, -1, late_held), (block, 0, late_cross),
                         (block, fallback_offset, d_index), (block, 15, lone_index), (block + 1, -1, d_index),
                         (block + 1, 0, c_index), (block + 2, -1, q_index), (block + 2, 0, lone_index),
                         (block + 2, 0, a_index)], events[0]
    assert results[0][0].held == [late_held] and [entry[0] for entry in results[0][0].crossings if entry] == [late_cross]
    assert d_index in results[0][block].held
    assert [entry[0] for entry in results[0][block + 1].crossings[:2]] == [lone_index, a_index]
    assert q_index in results[0][block + 1].held
    assert events[1] == [(block, 15, lone_index), (block, 15, d_index), (block, 15, f_index), (block + 1, 0, a_index),
                         (block + 1, 0, c_index), (block + 1, 0, s_index)], events[1]
    assert [entry[0] for entry in results[1][block].crossings] == [a_index, c_index, copy_index, s_index]
    assert {b_index, a_index} <= set(results[1][block].held) and d_index not in results[1][block].held
    assert events[2] == [(block, 15, lone_index), (block, 15, 29), (block + 1, -1, d_index), (block + 1, 0, c_index),
                         (block + 1, 0, 22), (block + 1, 0, 27), (block + 2, -1, v_index),
                         (block + 2, 0, u_index)], events[2]
    assert results[2][block + 1].held == [v_index]
    assert results[2][block].held == [d_index, 22, 23, 26]
    assert as_injected(epoch, results[0], 0, [0, block, block + 1, block + 2])
    assert as_injected(epoch, results[3], 3, [block, block + 1])
    for lane in range(4):
        assert not any(r.limit_exit or r.wide_rescans for r in results[lane])

    # with room for every template the lists would give the true events
    roomy_cases = ((1, "crossing_entries", (block + 1, 0, e_index)), (2, "held_entries", (block + 1, 0, 28)))
    for lane, entries, truth in roomy_cases:
        residual, _, _ = epoch.ring(lane, 0)
        roomy = model.Shank(setups[lane].templates, setups[lane].threshold, run.lanes)
        setattr(roomy, entries, model.TEMPLATES)
        found = [(r.block, o, t) for r in (roomy.sort_block(residual, b) for b in range(4)) for o, t, _, _ in r.events]
        assert truth in found and truth not in events[lane], (lane, found)
    for lane in (0, 1, 2):
        for r in results[lane][block:block + 3]:
            for offset, t, amp, _ in r.events:
                print("  shank %d block %d offset %2d: template %2d, event amplitude %d"
                      % (lane, r.block, offset, t, model.event_amplitude(amp)))

    # the stall starts once the early event of shank 0 has been taken
    merged = model.merged_events(results)
    later = [event for event in merged if event[0] >= BLOCK_FRAMES]
    taken = [i for i, event in enumerate(later, 1) if event[1] == 0 and event[6] == block + 1 and event[0] < frame][0]
    assert later[taken][1:3] == (2, d_index) and later[taken][0] == frame - 1

    run.startup()
    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, results)
    stall_on_release(run, block, 58000, after=taken)
    run.wait_slot(5 * BLOCK_SLOTS + 32, text="block 2 scanning")
    run.write(shank_reg(3, THRESHOLD), 0xFFFFFFFF, text="threshold of shank 3 raised from block 3 on")
    run.await_epoch(index, 4 * BLOCK_NS)
    run.clock_ns = run.epoch_start_ns + 7.3 * BLOCK_NS
    for lane in range(4):
        run.read_var(shank_reg(lane, EVENTS), VAR_RECEIVED + lane)
        run.check_counters(lane, {DEADLINE_EXITS: 0, LIMIT_EXITS: 0, QUEUE_WAITS: 0, WIDE_RESCANS: 0,
                                  MISSING_SAMPLES: 0, SLIPS: 0})
    run.read(LANE_LOST, 0)
    for lane in range(4):
        run.read(DROPPED + lane, 0)
    run.finish()


# LONG REGRESSION
# Runs of many block periods, run by make check-regression rather than by sign-off's bench.
class PairingShank(model.Shank):
    """A shank that notes, for each map read of a block, whether the crossing list held an entry."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.paired = {}
        self.block = None

    def sort_block(self, residual, block, max_subtracts=None):
        self.block = block
        self.paired[block] = []
        return super().sort_block(residual, block, max_subtracts)

    def map_read(self, amps, crossings, early=None):
        self.paired[self.block].append(any(entry is not None for entry in crossings))
        return super().map_read(amps, crossings, early)


def pairing(epoch, setup, lane, last_block, lanes):
    residual, _, _ = epoch.ring(lane, 0)
    sorter = PairingShank(setup.templates, setup.threshold, lanes)
    for block in range(last_block + 1):
        sorter.sort_block(residual, block)
    return sorter.paired


def budget_figures(run, limits):
    """Read the budget counters into the bench's figures, then check what the model gives."""
    for lane in range(4):
        run.read_store(shank_reg(lane, MAX_BLOCK_CYCLES), VAR_BLOCK_CYCLES, STORE_MAX)
        run.read_store(shank_reg(lane, DEADLINE_EXITS), VAR_DEADLINE_EXITS, STORE_ADD)
        run.read_store(shank_reg(lane, LIMIT_EXITS), VAR_LIMIT_EXITS, STORE_ADD)
    run.command(OP_FIGURES, sub=1, text="figures with the events against the model's")
    for lane in range(4):
        run.read_var(shank_reg(lane, EVENTS), VAR_RECEIVED + lane)
        run.check_counters(lane, {LIMIT_EXITS: limits[lane], WIDE_RESCANS: 0, QUEUE_WAITS: 0, SLIPS: 0,
                                  MISSING_SAMPLES: 0})
    run.read(LANE_LOST, 0)
    for lane in range(4):
        run.read(DROPPED + lane, 0)


BUDGET_MARGIN = 1024        # cycles under the plan, far less than one rescan


def worst_block(run, paired, seed):
    """The plan's worst block at 8 lanes, in every block of a run on every shank.

    Each block carries five spikes on templates whose rescan sets hold 16, one of them at offset 0,
    which forms a crossing in the block before. The crossing stays listed through that block, so its
    six map reads are all paired. The events are checked against the model, which has no clock, as
    prefixes, so that a block cut at its deadline shows in the figures before the budget checks fail.
    Without paired, the spikes start at offsets 1 to 14 and no map read is paired, for comparison.
    """
    run.rng = np.random.default_rng(seed)
    setups = run.make_setups(cluster_layout)
    worst = 8
    epoch = run.new_smp_epoch(worst + 5)
    blocks = list(range(worst + 1))
    for lane in range(4):
        loaded = setups[lane].loaded()
        for _ in range(200):
            epoch.clear_lane(lane)
            for block in blocks:
                if paired:
                    offsets = [0] + sorted(int(o) for o in run.rng.choice(range(1, 15), run.rounds - 1, replace=False))
                else:
                    offsets = sorted(int(o) for o in run.rng.choice(range(1, 15), run.rounds, replace=False))
                for offset, t in zip(offsets, run.rng.permutation(np.resize(loaded, run.rounds))):
                    epoch.inject(lane, int(t), setups[lane].templates[int(t)], block * BLOCK_FRAMES + offset,
                                 run.rng.uniform(0.9, 1.5))
            if len(epoch.truth[lane]) != run.rounds * len(blocks):
                continue
            results, _, _ = sort_lane(epoch, setups[lane], lane, 0, worst + 1, run.lanes)
            if any(r.limit_exit or r.wide_rescans for r in results[:worst + 1]):
                continue
            if not as_injected(epoch, results, lane, blocks):
                continue
            pairs = pairing(epoch, setups[lane], lane, worst, run.lanes)
            if all(pairs[block] == [paired] * (run.rounds + 1) for block in range(worst)):
                break
        else:
            raise SystemExit("%s: no stimulus gives the map reads asked for on lane %d" % (run.name, lane))
    results, _ = run.sort(epoch, setups, 0, worst + 2)

    run.startup()
    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, results, mode=lambda shank, block: PREFIX if block <= worst else ANY,
                       figure=lambda shank, block: block < worst)
    run.await_epoch(index, (worst + 1) * BLOCK_NS)
    run.wait_slot(int((worst + 4.3) * BLOCK_SLOTS), text="block %d closed" % worst)
    budget_figures(run, {lane: 0 for lane in range(4)})

    # Prefix entries fail only on a gap, so events lost at the end of a block are counted here.
    if any(r.events for lane in range(4) for r in results[lane] if r.block > worst):
        raise SystemExit("%s: the model finds events after block %d" % (run.name, worst))
    counts = {lane: sum(len(r.events) for r in results[lane]) for lane in range(4)}
    for lane in range(4):
        run.check_var(VAR_RECEIVED + lane, counts[lane], text="shank %d sent the model's %d events"
                      % (lane, counts[lane]))

    # the cycle budget, which the specification expects this block to miss
    for lane in range(4):
        run.check_var(VAR_INCOMPLETE + lane, 0, text="no block of shank %d lost a round" % lane)
    # A block that loses a round or a rescan reads thousands of cycles under the plan, which the full blocks
    # meet to within a few cycles.
    floor = planned_cycles(run, run.rounds, 16) - BUDGET_MARGIN
    for lane in range(4):
        run.check_counters(lane, {DEADLINE_EXITS: 0, MAX_BLOCK_CYCLES: (floor, BLOCK_CYCLES - 737)})
    run.finish()


def build_long_worst_block(run):
    worst_block(run, True, 1005)


def build_long_unpaired_block(run):
    worst_block(run, False, 1013)


def crossing_setup(rng):
    """Templates C and D on shared channels 40 to 48, and five spike templates on channels of their own."""
    roles = dict(c=20, d=21, others=(3, 9, 14, 27, 30))
    templates = [model.blank_template(8 * (t % 8)) for t in range(model.TEMPLATES)]
    templates[roles["c"]] = spike_template(rng, 40, smooth=0.3)
    templates[roles["d"]] = spike_template(rng, 41, smooth=0.3)
    for t, first in zip(roles["others"], (0, 8, 16, 24, 56)):
        templates[t] = spike_template(rng, first, smooth=0.3)
    setup = Setup.from_templates(templates, 0)
    setup.set_threshold(0.8)
    return setup, roles


def hold_at(epoch, lane, setup, roles, block, rng):
    """D at offset 15 of block, held back by a stronger C at offset 16, so block + 1 takes D at offset -1."""
    frame = (block + 1) * BLOCK_FRAMES
    epoch.inject(lane, roles["c"], setup.templates[roles["c"]], frame, rng.uniform(1.4, 1.6))
    epoch.inject(lane, roles["d"], setup.templates[roles["d"]], frame - 1, rng.uniform(0.8, 1.0))


def scatter(epoch, lane, setup, templates, block, count, offsets, rng, gains=(0.9, 1.5)):
    """count spikes of distinct templates at distinct offsets of block."""
    picks = rng.choice(list(templates), count, replace=False)
    for t, offset in zip(picks, rng.choice(list(offsets), count, replace=False)):
        epoch.inject(lane, int(t), setup.templates[int(t)], block * BLOCK_FRAMES + int(offset), rng.uniform(*gains))


def draw_lane(run, epoch, lane, place, accept, attempts=200):
    for _ in range(attempts):
        epoch.clear_lane(lane)
        place()
        if accept():
            return
    raise SystemExit("%s: no stimulus on lane %d gives the outcome" % (run.name, lane))


def events_of(result):
    return {(offset, t) for offset, t, _, _ in result.events}


def build_long_round_limit(run):
    """Two full blocks in a row with a held spike, three times on every shank (review row S2e).

    Block n carries five spikes and D at offset 15, which C at offset 16 holds back. Block n + 1 carries
    C and four more spikes, so D at offset -1 is its sixth candidate and the round limit leaves one of
    the six, counted in LIMIT_EXITS. The events are the model's, and the last check is that of the
    lane count's promise of five spikes a block, which the rule cannot keep here.
    """
    run.rng = np.random.default_rng(1006)
    rng = run.rng
    pairs = (0, 3, 6)
    setups = []
    roles = []
    for _ in range(4):
        setup, role = crossing_setup(rng)
        setups.append(setup)
        roles.append(role)
    epoch = run.new_smp_epoch(pairs[-1] + 6)
    for lane in range(4):
        setup, role = setups[lane], roles[lane]

        def place():
            for block in pairs:
                hold_at(epoch, lane, setup, role, block, rng)
                scatter(epoch, lane, setup, role["others"], block, run.rounds, range(14), rng)
                scatter(epoch, lane, setup, role["others"], block + 1, run.rounds - 1, range(2, 15), rng)

        def accept():
            results, _, _ = sort_lane(epoch, setup, lane, 0, pairs[-1] + 2, run.lanes)
            by_block = {r.block: r for r in results}
            truth = epoch.truth[lane]
            for block in pairs:
                own = {(frame - block * BLOCK_FRAMES, t) for frame, t in truth if frame // BLOCK_FRAMES == block}
                own.discard((15, role["d"]))
                if events_of(by_block[block]) != own or role["d"] not in by_block[block].held:
                    return False
                following = by_block[block + 1]
                if not following.limit_exit or len(following.events) != run.rounds:
                    return False
                if by_block[block].limit_exit or by_block[block + 2].events:
                    return False
            return True

        draw_lane(run, epoch, lane, place, accept)
    results, _ = run.sort(epoch, setups, 0, pairs[-1] + 2)
    limits = {lane: sum(r.limit_exit for r in results[lane]) for lane in range(4)}
    for lane in range(4):
        for block in pairs:
            taken = events_of(results[lane][block + 1])
            truth = {(frame - (block + 1) * BLOCK_FRAMES, t) for frame, t in epoch.truth[lane]
                     if (frame + 1) // BLOCK_FRAMES == block + 1}
            print("  shank %d block %d: lost %s" % (lane, block + 1, sorted(truth - taken)))

    run.startup()
    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, results, figure=lambda shank, block: block - 1 in pairs)
    run.await_epoch(index, (pairs[-1] + 3) * BLOCK_NS)
    run.wait_slot(int((pairs[-1] + 5.5) * BLOCK_SLOTS), text="every block closed")
    budget_figures(run, limits)
    for lane in range(4):
        run.check_counters(lane, {DEADLINE_EXITS: 0, BLOCKS: (pairs[-1] + 2, pairs[-1] + 3)})

    # five spikes a block at 8 lanes, which a held spike breaks
    for lane in range(4):
        run.check_counters(lane, {LIMIT_EXITS: 0})
    run.finish()


def kept_hold_events(epoch, setup, lane, held_block, next_block, lanes, start_block=0):
    """Events of next_block for a shank that wrongly kept held_block's held list across the gap."""
    residual, _, _ = epoch.ring(lane, start_block)
    sorter = model.Shank(setup.templates, setup.threshold, lanes)
    for block in range(start_block, held_block + 1):
        sorter.sort_block(residual, block)
    sorter.previous.block = next_block - 1
    return events_of(sorter.sort_block(residual, next_block))


def light_traffic(run, epoch, setups, roles, lanes, blocks, skip=None, count=2):
    """count spikes a block on the five lone templates of each lane, redrawn until sorted as injected."""
    for lane in lanes:
        setup, role = setups[lane], roles[lane]

        def place():
            for block in blocks:
                scatter(epoch, lane, setup, role["others"], block, count, range(12), run.rng)

        def accept():
            lane_skip = () if skip is None else skip.get(lane, ())
            results, _, _ = sort_lane(epoch, setup, lane, 0, max(blocks) + 1, run.lanes, lane_skip)
            return as_injected(epoch, results, lane, [b for b in blocks if b not in lane_skip])

        draw_lane(run, epoch, lane, place, accept)


def build_long_unscanned(run):
    """Shank 2 skips the scan of block 2 between a hold and a later head.

    Block 1 of shank 2 holds D back at offset 15, and D starts again at offset 15 of block 2, which
    shank 2 does not scan (CTRL bit 0 clear from after block 1's scan to after block 2's scan start).
    Block 3 must take no offset -1, since an unscanned block hands an empty held list on; a shank that
    kept block 1's list would find D there. The merge waits at block 2 for shank 2 until its head shows
    block 3 and then closes block 2 without the timeout, which is set above a block period.
    """
    run.rng = np.random.default_rng(1007)
    rng = run.rng
    setups = []
    roles = []
    for _ in range(4):
        setup, role = crossing_setup(rng)
        setups.append(setup)
        roles.append(role)
    skipped = 2
    skip = {2: (skipped,)}
    epoch = run.new_smp_epoch(9)
    light_traffic(run, epoch, setups, roles, (0, 1, 3), range(6))
    setup, role = setups[2], roles[2]

    def place():
        hold_at(epoch, 2, setup, role, skipped - 1, rng)
        epoch.inject(2, role["d"], setup.templates[role["d"]], (skipped + 1) * BLOCK_FRAMES - 1, rng.uniform(1.0, 1.3))
        for block in range(6):
            scatter(epoch, 2, setup, role["others"], block, 2, range(12), rng)

    def accept():
        results, _, _ = sort_lane(epoch, setup, 2, 0, 6, run.lanes, skip[2])
        by_block = {r.block: r for r in results}
        if role["d"] not in by_block[skipped - 1].held or any(o < 0 for o, _ in events_of(by_block[skipped + 1])):
            return False
        kept = kept_hold_events(epoch, setup, 2, skipped - 1, skipped + 1, run.lanes)
        if (-1, role["d"]) not in kept:
            return False
        for block in (0, skipped - 1, skipped + 1, skipped + 2, skipped + 3):
            truth = {(frame - block * BLOCK_FRAMES, t) for frame, t in epoch.truth[2]
                     if frame // BLOCK_FRAMES == block and frame % BLOCK_FRAMES < 12}
            if not truth <= events_of(by_block[block]):
                return False
        return True

    draw_lane(run, epoch, 2, place, accept)
    results, _ = run.sort(epoch, setups, 0, 6, skip=skip)

    run.startup()
    run.configure(setups, timeout=100000)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, results, mode=lambda shank, block: EXACT if block < 6 else ANY)
    run.wait_slot(int((skipped + 2.6) * BLOCK_SLOTS), text="block %d scanned" % (skipped - 1))
    run.write(shank_reg(2, CTRL), 0, text="sorting of shank 2 off for block %d" % skipped)
    run.wait_slot(int((skipped + 3.6) * BLOCK_SLOTS), text="block %d not scanned on shank 2" % skipped)
    run.write(shank_reg(2, CTRL), 1, text="sorting of shank 2 on for block %d" % (skipped + 1))
    run.read(MERGE_BLOCK, 0x1000 | skipped, text="the merge waits for shank 2 at block %d" % skipped)
    run.read(LANE_LOST, 0)
    run.await_epoch(index, 5 * BLOCK_NS)
    run.wait_slot(int(8.5 * BLOCK_SLOTS), text="block 5 closed")
    run.read(LANE_LOST, 0, text="block %d closed by shank 2's later head, not by the timeout" % skipped)
    for lane in range(4):
        run.read(DROPPED + lane, 0)
        run.read_var(shank_reg(lane, EVENTS), VAR_RECEIVED + lane)
        run.check_counters(lane, {BLOCKS: 6 - (lane == 2), DEADLINE_EXITS: 0, LIMIT_EXITS: 0, QUEUE_WAITS: 0})
    run.finish()


def build_long_smp_restart(run):
    """rst_smp_n alone while the merge sends block 2, with a hold in block 2 on shank 1.

    The events of blocks 0 and 1 come before the reset. Block 2's events are held in the merge by an
    evt_ready stall and may be cut. After the restart the events of the new blocks 0 to 2 must come in
    order, and none may count in DROPPED. Shank 1's held list of block 2 must not reach the new block 0,
    whose first samples carry D one sample early, so that a kept list would give an offset -1 event.
    """
    run.rng = np.random.default_rng(1008)
    rng = run.rng
    setups = []
    roles = []
    for _ in range(4):
        setup, role = crossing_setup(rng)
        setups.append(setup)
        roles.append(role)
    held = 2
    before = run.new_smp_epoch(6)
    light_traffic(run, before, setups, roles, (0, 2, 3), range(held + 1))
    setup, role = setups[1], roles[1]

    def place_before():
        hold_at(before, 1, setup, role, held, rng)
        for block in range(held + 1):
            scatter(before, 1, setup, role["others"], block, 2 if block < held else 1, range(12), rng)

    def accept_before():
        results, _, _ = sort_lane(before, setup, 1, 0, held + 1, run.lanes)
        return role["d"] in results[held].held and as_injected(before, results, 1, range(held))

    draw_lane(run, before, 1, place_before, accept_before)
    results_before, _ = run.sort(before, setups, 0, held)

    run.startup()
    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, results_before, mode=lambda shank, block: EXACT if block < held else ANY)
    stall_on_release(run, held, 30000)
    run.wait_slot(int((held + 3.45) * BLOCK_SLOTS), text="block %d released, evt_ready low" % held)
    run.read(MERGE_BLOCK, 0x1000 | held, text="the merge has block %d open" % held)

    after = run.new_smp_epoch(7)
    light_traffic(run, after, setups, roles, (0, 2, 3), range(3))
    d_template = setup.templates[role["d"]]
    first = d_template.first

    def place_after():
        gain = rng.uniform(1.0, 1.3)
        after.analog[1, first:first + model.TEMPLATE_CHANNELS, 0:model.TEMPLATE_SAMPLES - 1] += \
            gain * d_template.weights[:, 1:]
        for block in range(3):
            scatter(after, 1, setup, role["others"], block, 2, range(3, 12) if block == 0 else range(12), rng)

    def accept_after():
        results, _, _ = sort_lane(after, setup, 1, 0, 3, run.lanes)
        if not as_injected(after, results, 1, range(3)):
            return False
        # a shank that kept the held list would take D at offset -1 of the new block 0
        residual, _, _ = after.ring(1, 0)
        sorter = model.Shank(setup.templates, setup.threshold, run.lanes)
        sorter.previous = model.BlockResult(-1)
        sorter.previous.held = [role["d"]]
        return (-1, role["d"]) in events_of(sorter.sort_block(residual, 0))

    draw_lane(run, after, 1, place_after, accept_after)
    results_after, _ = run.sort(after, setups, 0, 3)
    restart = run.expect(1, results_after)
    slot = int((run.clock_ns - run.epoch_start_ns) / SLOT_NS) + 2
    run.reset(RESET_SMP, SMP_RESET_NS, slot=slot, offset_ns=2 * SMP_NS + 30.0, new_epoch=restart,
              text="rst_smp_n alone while the merge sends block %d" % held)
    run.await_epoch(restart, 7 * BLOCK_NS)
    run.wait_slot(int(6.5 * BLOCK_SLOTS), text="new block 3 closed")
    run.read(LANE_LOST, 0)
    run.read(MISSING, 0)
    for lane in range(4):
        run.read(DROPPED + lane, 0, text="nothing dropped after the sample reset on shank %d" % lane)
        run.read_var(shank_reg(lane, EVENTS), VAR_RECEIVED + lane, CMP_GE)
        run.check_counters(lane, {DEADLINE_EXITS: 0, LIMIT_EXITS: 0, QUEUE_WAITS: 0})
    run.finish()


def build_long_smp_reset_rounds(run):
    """rst_smp_n alone at its minimum while every shank is in the rounds of block 3.

    Every shank sorts five spikes a block, in rescan sets of 16. The reset falls about 28,000 cycles
    after block 3's scan start, when each shank has queued the first of its events. None of block 3's
    events may leave, the block counts no BLOCKS and no DEADLINE_EXITS, and the merge opens at block 0
    of the new numbering and sends every event of the new blocks 0 to 4.
    """
    setups = run.make_setups(cluster_layout)
    interrupted = 3
    before = run.new_smp_epoch(interrupted + 4)
    for lane in range(4):
        run.fill(before, setups, lane, range(interrupted + 1), run.rounds)
    results_before, _ = run.sort(before, setups, 0, interrupted)
    for lane in range(4):
        assert not any(r.limit_exit or r.wide_rescans for r in results_before[lane])

    run.startup()
    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, results_before, cut=interrupted)
    run.await_epoch(index, (interrupted + 1) * BLOCK_NS)
    run.clock_ns = max(run.clock_ns, run.epoch_start_ns + (interrupted + 3) * BLOCK_NS)
    for lane in range(4):
        run.read(shank_reg(lane, BLOCKS), interrupted, text="blocks 0 to %d closed on shank %d" % (interrupted - 1, lane))

    after = run.new_smp_epoch(9)
    for lane in range(4):
        run.fill(after, setups, lane, range(5), run.rounds)
    results_after, _ = run.sort(after, setups, 0, 4)
    restart = run.expect(1, results_after)
    scan_start = (interrupted + 3) * BLOCK_SLOTS
    cycles = 28000
    slot = scan_start + int(cycles * CORE_NS / SLOT_NS)
    run.reset(RESET_SMP, SMP_RESET_NS, slot=slot, offset_ns=2 * SMP_NS + 30.0, new_epoch=restart,
              text="rst_smp_n alone %d cycles into block %d" % (cycles, interrupted))
    run.wait_ns(2000)
    run.read(MERGE_BLOCK, 0, 0x1000, text="no block open after the sample reset")
    for lane in range(4):
        run.read(shank_reg(lane, BLOCKS), interrupted, text="block %d not counted on shank %d" % (interrupted, lane))
    run.await_epoch(restart, 9 * BLOCK_NS)
    run.clock_ns = max(run.clock_ns, run.epoch_start_ns + 8.0 * BLOCK_NS)
    for lane in range(4):
        run.read(shank_reg(lane, BLOCKS), interrupted + 5, text="new blocks 0 to 4 closed on shank %d" % lane)
    run.read(LANE_LOST, 0)
    for lane in range(4):
        run.read(DROPPED + lane, 0, text="nothing dropped around the sample reset on shank %d" % lane)
        run.read_var(shank_reg(lane, EVENTS), VAR_RECEIVED + lane, CMP_GE)
        run.check_counters(lane, {DEADLINE_EXITS: 0, LIMIT_EXITS: 0, QUEUE_WAITS: 0})
    run.finish(figures=True)


def build_long_smp_reset_queued(run):
    """rst_smp_n alone while blocks 1 to 4 wait in the queues behind a low evt_ready.

    Every shank sorts five spikes a block in blocks 0 to 4. evt_ready goes low once block 0 has left,
    so the merge offers the first event of block 1 and holds it, blocks 1 to 3 fill the top's queues
    and block 4 waits in the partitions' buffers. The reset falls after block 4 has closed, while block
    5 waits for a buffer (or, on a shank whose queues kept room, is being scanned), and evt_ready rises
    after it. The word on offer must still leave, and nothing else of the old numbering, block 5 counts
    no BLOCKS, and every event of the new blocks 0 to 3 must follow.
    """
    setups = run.make_setups(cluster_layout)
    last = 4
    before = run.new_smp_epoch(10)
    for lane in range(4):
        run.fill(before, setups, lane, range(last + 1), run.rounds)
    results_before, _ = run.sort(before, setups, 0, last)
    first_held = [event for event in model.merged_events(results_before) if event[6] == 1][0]
    sent = {}
    for lane in range(4):
        assert not any(r.limit_exit or r.wide_rescans for r in results_before[lane])
        sent[lane] = [r for r in results_before[lane] if r.block == 0]
        if lane == first_held[1]:
            offer = model.BlockResult(1)
            offer.events = [e for e in results_before[lane][1].events if (e[1], e[3]) == first_held[2:4]]
            sent[lane].append(offer)

    run.startup()
    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, sent, latency=lambda shank, block: block == 0)
    block_0 = len(run.evt_epochs[index].entries) - 2
    run.wait_events(index, block_0, 2 * BLOCK_NS)
    run.clock_ns = max(run.clock_ns, run.epoch_start_ns + 4.0 * BLOCK_NS)
    run.ready(READY_RANDOM, 0, text="evt_ready low from block 1 on")

    run.wait_slot(int((last + 4.02) * BLOCK_SLOTS), text="block %d closed" % last)
    for lane in range(4):
        run.read(shank_reg(lane, BLOCKS), last + 1, text="blocks 0 to %d closed on shank %d" % (last, lane))

    after = run.new_smp_epoch(8)
    for lane in range(4):
        run.fill(after, setups, lane, range(4), run.rounds)
    results_after, _ = run.sort(after, setups, 0, 3)
    restart = run.expect(1, results_after)
    run.reset(RESET_SMP, SMP_RESET_NS, slot=int((last + 4.08) * BLOCK_SLOTS), offset_ns=2 * SMP_NS + 30.0,
              new_epoch=restart, text="rst_smp_n alone while block %d waits for a queue buffer" % (last + 1))
    run.ready(READY_HIGH, text="evt_ready high after the sample reset")
    run.wait_ns(2000)
    for lane in range(4):
        run.read(shank_reg(lane, BLOCKS), last + 1, text="block %d not counted on shank %d" % (last + 1, lane))
    run.await_epoch(restart, 8 * BLOCK_NS)
    run.clock_ns = max(run.clock_ns, run.epoch_start_ns + 7.0 * BLOCK_NS)
    for lane in range(4):
        run.read(shank_reg(lane, BLOCKS), last + 5, text="new blocks 0 to 3 closed on shank %d" % lane)
    run.read(LANE_LOST, 0)
    for lane in range(4):
        run.read(DROPPED + lane, 0, text="nothing dropped around the sample reset on shank %d" % lane)
        run.check_counters(lane, {DEADLINE_EXITS: 0, LIMIT_EXITS: 0})
    run.finish(figures=True)


def build_long_shank_reenable(run):
    """SHANK_ENABLE bit 1 cleared while the merge sends block 1 and set again while it sends block 4.

    Each change takes effect when the merge closes its next block, so shank 1's events of blocks 0 and
    1 come, block 2's are flushed uncounted, block 4's arrive after the merge closed block 4 without
    shank 1 and are discarded, also uncounted, since shank 1 was not taken for block 4, and blocks 5
    and 6 come again. Shank 1 carries no spike in block 3, whose done marker may meet either change.
    """
    run.rng = np.random.default_rng(1009)
    rng = run.rng
    setups = []
    roles = []
    for _ in range(4):
        setup, role = crossing_setup(rng)
        setups.append(setup)
        roles.append(role)
    epoch = run.new_smp_epoch(10)
    light_traffic(run, epoch, setups, roles, (0, 2, 3), range(7))
    light_traffic(run, epoch, setups, roles, (1,), (0, 1, 2, 4, 5, 6))
    results, _ = run.sort(epoch, setups, 0, 7)
    off, on = 1, 4
    sent = dict(results)
    sent[1] = [r for r in results[1] if r.block <= off or r.block > on]
    discarded = sum(len(r.events) for r in results[1] if r.block == on)
    assert discarded and not [r for r in results[1] if r.block == on - 1][0].events

    run.startup()
    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, sent, mode=lambda shank, block: EXACT if block < 7 else ANY)
    run.wait_slot(int((off + 2.6) * BLOCK_SLOTS), text="block %d open in the merge" % off)
    run.read(MERGE_BLOCK, 0x1000 | off)
    run.write(SHANK_ENABLE, 0b1101, text="shank 1 off from block %d" % (off + 1))
    run.wait_slot(int((on + 2.6) * BLOCK_SLOTS), text="block %d open in the merge" % on)
    run.read(MERGE_BLOCK, 0x1000 | on)
    run.read(DROPPED + 1, 0, text="flushed events of shank 1 not counted")
    run.write(SHANK_ENABLE, 0b1111, text="shank 1 on again from block %d" % (on + 1))
    run.await_epoch(index, 5 * BLOCK_NS)
    run.wait_slot(int(9.5 * BLOCK_SLOTS), text="block 6 closed")
    run.read(DROPPED + 1, 0, text="events of shank 1 for block %d discarded uncounted" % on)
    for lane in (0, 2, 3):
        run.read(DROPPED + lane, 0)
    run.read(LANE_LOST, 0)
    run.read(SHANK_ENABLE, 0xF)
    for lane in range(4):
        run.check_counters(lane, {EVENTS: sum(len(r.events) for r in results[lane]), DEADLINE_EXITS: 0,
                                  LIMIT_EXITS: 0, QUEUE_WAITS: 0})
    run.finish()


def build_long_shank_disable_rounds(run):
    """SHANK_ENABLE bit 1 cleared during the rounds of block 1 and set again during those of block 3.

    Every shank sorts four spikes a block in rescan sets of 16, so a block takes about 51,600 cycles and
    the merge holds block 1 and block 3 open while the writes land about 30,000 cycles after their scan
    starts, which MERGE_BLOCK confirms. Shank 1 is then left out of blocks 2 and 3: none of their events
    leave, also those of block 3 that reach the merge after the shank is enabled again, and none counts in
    DROPPED1. Shank 1's events of blocks 1, 4 and 5 leave.
    """
    setups = run.make_setups(cluster_layout)
    epoch = run.new_smp_epoch(10)
    for lane in range(4):
        run.fill(epoch, setups, lane, range(6), 4)
    results, _ = run.sort(epoch, setups, 0, 5)
    off, on = 1, 3
    sent = dict(results)
    sent[1] = [r for r in results[1] if r.block <= off or r.block > on]
    for lane in range(4):
        assert not any(r.limit_exit or r.wide_rescans for r in results[lane])
        assert all(len(r.events) == 4 for r in results[lane])

    run.startup()
    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, sent)
    cycles = 30000
    offset_slots = int(cycles * CORE_NS / SLOT_NS)
    run.wait_slot((off + 3) * BLOCK_SLOTS + offset_slots, text="%d cycles into block %d" % (cycles, off))
    run.write(SHANK_ENABLE, 0b1101, text="shank 1 off during block %d" % off)
    run.read(MERGE_BLOCK, 0x1000 | off, text="the merge still has block %d open" % off)
    run.wait_slot((on + 3) * BLOCK_SLOTS + offset_slots, text="%d cycles into block %d" % (cycles, on))
    run.write(SHANK_ENABLE, 0b1111, text="shank 1 on again during block %d" % on)
    run.read(MERGE_BLOCK, 0x1000 | on, text="the merge still has block %d open" % on)
    run.await_epoch(index, 5 * BLOCK_NS)
    run.wait_slot(int(8.9 * BLOCK_SLOTS), text="block 5 closed")
    for lane in range(4):
        run.read(DROPPED + lane, 0, text="nothing of shank %d counted in DROPPED" % lane)
    run.read(LANE_LOST, 0)
    run.read(SHANK_ENABLE, 0xF)
    for lane in range(4):
        run.check_counters(lane, {EVENTS: sum(len(r.events) for r in results[lane]), DEADLINE_EXITS: 0,
                                  LIMIT_EXITS: 0, QUEUE_WAITS: 0})
    run.finish()


def guard_every_template(run, full, half, seed):
    """Every template's guard, at both sides of a block boundary, on the shanks in full with all 32 loaded.

    Each loaded template carries one spike at offset 15 of a block, which its own guard must let
    through, and one at offset 0 of a block, which its guard must keep out of offset 15 of the block
    before. The spikes of one boundary sit in distinct regions of eight channels, four and six at
    alternate boundaries, so that a block holds five. The other two shanks load 16 templates, two a
    region (half), and the configuration of 6,144 words is written before rst_smp_n is released.
    """
    run.rng = np.random.default_rng(seed)
    rng = run.rng
    setups = []
    for lane in range(4):
        firsts = [8 * (t % 8) for t in range(model.TEMPLATES)]
        loaded = range(model.TEMPLATES) if lane in full else half
        setup = Setup(firsts, set(loaded), rng, smooth=0.3)
        setup.set_threshold(0.8)
        setups.append(setup)
    boundaries = 14
    epoch = run.new_smp_epoch(boundaries + 5)
    for lane in range(4):
        setup = setups[lane]
        by_region = {region: [t for t in setup.loaded() if setup.templates[t].first == 8 * region]
                     for region in range(8)}

        def place():
            late = {region: list(rng.permutation(by_region[region])) for region in range(8)}
            early = {region: list(rng.permutation(by_region[region])) for region in range(8)}
            for boundary in range(boundaries):
                counts = (2, 2) if boundary % 2 == 0 else (3, 3)
                regions = sorted((int(r) for r in rng.permutation(8)),
                                 key=lambda r: -len(late[r]) - len(early[r]))
                picks = []
                for pool, count in ((late, counts[0]), (early, counts[1])):
                    chosen = [r for r in regions if pool[r] and r not in [p[1] for p in picks]][:count]
                    picks += [(pool, r) for r in chosen]
                for pool, region in picks:
                    t = int(pool[region].pop())
                    frame = (boundary + 1) * BLOCK_FRAMES - (1 if pool is late else 0)
                    epoch.inject(lane, t, setup.templates[t], frame, rng.uniform(0.9, 1.5))
            if any(late.values()) or any(early.values()):
                return False
            return True

        def accept():
            results, _, _ = sort_lane(epoch, setup, lane, 0, boundaries + 1, run.lanes)
            return not any(r.limit_exit for r in results) and as_injected(epoch, results, lane,
                                                                            range(boundaries + 1))

        draw_lane(run, epoch, lane, lambda: place() or epoch.clear_lane(lane), accept, attempts=400)
    results, _ = run.sort(epoch, setups, 0, boundaries + 1)
    for lane in range(4):
        offsets = sorted(o for r in results[lane] for o, _, _, _ in r.events)
        assert set(offsets) == {0, 15} and len(offsets) == 2 * len(setups[lane].loaded()), offsets

    run.startup(release_smp=False)
    run.configure(setups)
    run.release(RESET_SMP)
    index = run.expect(0, results, mode=lambda shank, block: EXACT if block <= boundaries else ANY)
    run.await_epoch(index, (boundaries + 4) * BLOCK_NS)
    run.wait_slot(int((boundaries + 4.5) * BLOCK_SLOTS), text="block %d closed" % boundaries)
    for lane in range(4):
        run.read_var(shank_reg(lane, EVENTS), VAR_RECEIVED + lane)
        run.check_counters(lane, {DEADLINE_EXITS: 0, LIMIT_EXITS: 0, WIDE_RESCANS: 0, QUEUE_WAITS: 0,
                                  SLIPS: 0, MISSING_SAMPLES: 0})
    run.read(LANE_LOST, 0)
    for lane in range(4):
        run.read(DROPPED + lane, 0)
    run.finish()


def build_long_guard_every_template(run):
    guard_every_template(run, (0, 1), range(16), 1010)


def build_long_guard_every_template_2(run):
    guard_every_template(run, (2, 3), range(16, 32), 1011)


class WideShank(model.Shank):
    """A shank whose subtract does not saturate the residual, to show that a case depends on it."""

    def subtract(self, residual, start, t, offset, amp):
        template = self.templates[t]
        rows = slice(template.first, template.first + model.TEMPLATE_CHANNELS)
        columns = slice(start + offset, start + offset + model.TEMPLATE_SAMPLES)
        before = residual[rows, columns].copy()
        residual[rows, columns] = before - model.subtracted(amp, template.weights)
        return bool((residual[rows, columns] != before).any())



def saturation_templates(first, samples):
    """Winners that drive one residual sample past +32767 and another past -32768, and an observer whose
    event amplitude shows both saturated values.

    The first winner of the upward pair has weight 127 on channel first, whose residual is 16 x 511,
    and -127 on channel first + 1, whose residual is 16 x 250, so that its correlation is positive
    and, with R = 1 and shift 0, a saturates. Its subtract raises channel first + 1 by 16,256. The
    second carries -127 there and 127 on channels first + 2 to first + 4, whose residuals of 16 x 511
    keep its correlation positive, and its subtract takes the sample past +32767. The downward pair
    does the same at the second sample on channels first + 3 to first + 7, with residual -16 x 250
    under channel first + 4 and its weights there at +127. E is set apart from the weights, so that
    the winners take rounds 1 to 4 in the order up, down, up, down. The observer has weight 64 on the
    upward sample and -64 on the downward one, and R / 2^16 = 250 / 65536 puts its a near 16,000,
    whose score of about 16 million lies above THRESHOLD, unlike that of the residuals that its own
    subtract leaves.
    """
    up, down = samples
    shape = (model.TEMPLATE_CHANNELS, model.TEMPLATE_SAMPLES)
    up_first, up_second, down_first, down_second, observer = (np.zeros(shape) for _ in range(5))
    up_first[0, up] = 127
    up_first[1, up] = -127
    up_second[1, up] = -127
    up_second[2:5, up] = 127
    down_first[3, down] = 127
    down_first[4, down] = 127
    down_second[4, down] = 127
    down_second[5:8, down] = 127
    observer[1, up] = 64
    observer[4, down] = -64
    energies = (60000, 30000, 50000, 20000)
    winners = [model.Template(weights, first, energy, 0, 1)
               for weights, energy in zip((up_first, up_second, down_first, down_second), energies)]
    return winners + [model.Template(observer, first, 4096, 16, 250)]


def build_subtract_saturation(run):
    """A residual sample subtracted past +32767 and another past -32768 in block 0 on every shank.

    Each shank places its samples at other positions within the template, so that across the four
    shanks they fall on each of the four samples of a residual word. The observer's event amplitude
    differs from that of a subtract that wraps or does not saturate.
    """
    run.rng = np.random.default_rng(1012)
    setups = []
    epoch = run.new_smp_epoch(4)
    offset = 4
    observer = 5
    for lane in range(4):
        samples = (5 + lane, 13 + lane)
        templates = [model.blank_template(8 * (t % 8)) for t in range(model.TEMPLATES)]
        templates[1:6] = saturation_templates(0, samples)
        setup = Setup.from_templates(templates, 14000000)
        setups.append(setup)
        # with R = 1 the winners would take the noise as spikes
        epoch.noise[lane, :8] = 0
        up, down = (offset + sample for sample in samples)
        epoch.analog[lane, [0, 2, 3, 4], up] = 520
        epoch.analog[lane, 1, up] = 250
        epoch.analog[lane, [3, 5, 6, 7], down] = 520
        epoch.analog[lane, 4, down] = -250
    results, _ = run.sort(epoch, setups, 0, 2)
    for lane in range(4):
        residual, _, _ = epoch.ring(lane, 0)
        wide = WideShank(setups[lane].templates, setups[lane].threshold, run.lanes)
        unsaturated = wide.sort_block(residual, 0)
        events = results[lane][0].events
        assert [(o, t) for o, t, _, _ in events] == [(offset, t) for t in (1, 3, 2, 4, observer)], (lane, events)
        amplitudes = [model.event_amplitude(amp) for _, _, amp, _ in events]
        wide_amplitude = model.event_amplitude(unsaturated.events[4][2])
        assert amplitudes[:4] == [511] * 4 and amplitudes[4] != wide_amplitude, (amplitudes, wide_amplitude)
        print("  shank %d: observer event amplitude %d, %d without saturation" % (lane, amplitudes[4], wide_amplitude))
        assert not any(r.events for r in results[lane][1:])

    run.startup()
    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, results)
    run.await_epoch(index, 2 * BLOCK_NS)
    run.wait_slot(int(3.8 * BLOCK_SLOTS), text="block 0 closed")
    for lane in range(4):
        run.read_var(shank_reg(lane, EVENTS), VAR_RECEIVED + lane)
        run.check_counters(lane, {DEADLINE_EXITS: 0, LIMIT_EXITS: 0, WIDE_RESCANS: 0})
    run.finish()


class UnendingShank(model.Shank):
    """A shank that queues a winner whose subtract changes nothing, to show that a case depends on the rule."""

    def subtract(self, residual, start, t, offset, amp):
        super().subtract(residual, start, t, offset, amp)
        return True


def saturated_templates(first, column):
    """The downward pair of saturation_templates at one column, and a winner W that finds only the
    saturated sample left to change.

    A (E = 50,000) has weight 127 on channels first + 3 and first + 4, and B (E = 20,000) on channels
    first + 4 to first + 7, both with R = 1 and shift 0. W has weight 2 on the sample that B saturates
    at -32,768 and weight 1 on seven samples of each of channels first to first + 2, placed on a Golomb
    ruler (shifted by two columns a channel), so that W peaks at the offset of the pair only.
    A winner with a > 0 cannot find every sample it changes at its limit, since each such sample adds
    a negative product to its correlation. W's weight-1 samples carry its correlation, and with a
    between 64 and 127 their products round to zero while the weight-2 product is 1.
    """
    shape = (model.TEMPLATE_CHANNELS, model.TEMPLATE_SAMPLES)
    down_first, down_second, winner = (np.zeros(shape) for _ in range(3))
    down_first[3:5, column] = 127
    down_second[4:8, column] = 127
    winner[4, column] = 2
    ruler = (0, 1, 4, 10, 18, 23, 25)
    for channel in range(3):
        for mark in ruler:
            winner[channel, mark + 2 * channel] = 1
    return [model.Template(down_first, first, 50000, 0, 1), model.Template(down_second, first, 20000, 0, 1),
            model.Template(winner, first, 1000000, 16, 59)], ruler


def build_long_unchanged_subtract(run):
    """A winner whose subtract changes no sample, on shank 0 by rounding and on shank 1 by saturation.

    Shank 0: template 0 has every weight 16 on first channel 10 (E = 65,536, R = 32,768, shift 23), so a
    is the sum of the sample codes under it and each sample loses a / 16 rounded. Channels 10 to 17 carry
    codes 8 to 24 in frames 36 to 67 (block 2 from offset 4) with every frame summing to 88, and four codes
    one higher, two in frame 36 and two in frame 67. The first subtract (a = 2,820) leaves a = 4 at offset
    4, whose subtract changes nothing, so block 2 gives one event and ends without LIMIT_EXITS. Blocks 3
    and 4 find only such winners too.

    Shank 1 (THRESHOLD 100,000): templates 1 and 2 (A and B of saturated_templates, first channel 16,
    column 13) take rounds 1 and 2 of block 2 at offset 4, and B's subtract leaves channel 20 of frame 49
    at -32,768. In round 3 W (template 3) wins there with a = 95. Its products are 1 on that sample and 0
    elsewhere, so the stored values stay and block 2 ends with the pair's two events. The residual codes
    are 511 on channels 19 and 21 to 23 and -250 on channel 20 in frame 49, and 511 under W's weight-1
    samples. Every other template of every shank has R = 0 and every other sample is 0.
    """
    firsts = [8 * (t % 8) for t in range(model.TEMPLATES)]
    blank = [model.blank_template(firsts[t]) for t in range(model.TEMPLATES)]
    flat = model.Template(np.full((model.TEMPLATE_CHANNELS, model.TEMPLATE_SAMPLES), 16), 10)
    assert (flat.energy, flat.scale, flat.shift) == (65536, 32768, 23)
    saturated, ruler = saturated_templates(16, 13)
    setups = [Setup.from_templates([flat] + blank[1:], 0),
              Setup.from_templates([blank[0]] + saturated + blank[4:], 100000)]
    setups += [Setup.from_templates(blank, 0) for _ in range(2)]

    epoch = run.new_smp_epoch(9, noise=0)
    start = 2 * BLOCK_FRAMES + 4
    for frame in range(start, start + model.TEMPLATE_SAMPLES):
        codes = run.rng.permutation([8, 8, 8, 8, 8, 8, 16, 24])
        epoch.analog[0, 10:18, frame] = codes
    for channel, frame in ((11, start), (15, start), (12, start + 31), (16, start + 31)):
        epoch.analog[0, channel, frame] += 1

    # saturated sample on shank 1
    epoch.analog[1, [19, 21, 22, 23], start + 13] = 511
    epoch.analog[1, 20, start + 13] = -250
    for channel in range(3):
        for mark in ruler:
            epoch.analog[1, 16 + channel, start + mark + 2 * channel] = 511

    results, _ = run.sort(epoch, setups, 0, 4)
    events = [(r.block, o, t, int(a)) for r in results[0] for o, t, a, _ in r.events]
    assert events == [(2, 4, 0, 2820)], events
    events = [(r.block, o, t, int(a)) for r in results[1] for o, t, a, _ in r.events]
    assert events == [(2, 4, 1, 32767), (2, 4, 2, 32767)], events
    assert not any(r.limit_exit for lane in range(4) for r in results[lane])
    for lane, last in ((0, 4), (1, 95)):
        residual, _, _ = epoch.ring(lane, 0)
        unending = UnendingShank(setups[lane].templates, setups[lane].threshold, run.lanes)
        repeated = [unending.sort_block(residual, block) for block in range(5)]
        amplitudes = [int(a) for _, _, a, _ in repeated[2].events]
        assert amplitudes[-1] == last and len(amplitudes) == run.rounds and repeated[2].limit_exit, (lane, amplitudes)
        print("  shank %d without the rule: %s" % (lane, [[(o, t, int(a)) for o, t, a, _ in r.events]
                                                         for r in repeated if r.events]))

    run.startup()
    run.configure(setups)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, results)
    run.await_epoch(index, 4 * BLOCK_NS)
    run.wait_slot(int(7.6 * BLOCK_SLOTS), text="block 4 closed")
    run.read(shank_reg(0, EVENTS), 1, text="one event for the patch")
    run.read(shank_reg(1, EVENTS), 2, text="two events for the saturating pair")
    for lane in range(4):
        run.check_counters(lane, {BLOCKS: 5, LIMIT_EXITS: 0, DEADLINE_EXITS: 0, WIDE_RESCANS: 0})
        run.read(DROPPED + lane, 0)
    run.finish()


# CROSSING ENTRY 3
def build_crossing_rescan(run):
    """Four crossings at the boundary of blocks 0 and 1 fill the crossing list, and a rescan forms the
    crossing of the template in entry 3 again, which must update that entry in place.

    Templates P0 to P3 (8, 12, 17 and 26) start at offset 16 on first channels 7, 16, 32 and 48, so
    their crossings take entries 0 to 3 in that order, P0's with the smallest X'. P3 also starts at a
    low offset and wins round 1, and its rescan forms its crossing again. Template 3 (H), on first
    channel 0 beside P0, starts at offset 15 with a score below X'[P0], so P0's crossing holds it back
    in every map read of block 0 and block 1 finds it at offset -1. Were P3's second crossing to take
    another entry, it would replace P0's, and round 2 would take H at offset 15 of block 0. H's weight
    column 0 is chosen so that the two events differ in their amplitude. Every shank carries the case.
    """
    rng = run.rng
    h_index, p_indices = 3, (8, 12, 17, 26)
    firsts = [8 * (t % 8) for t in range(model.TEMPLATES)]
    frame = BLOCK_FRAMES
    for _ in range(200):
        templates = [model.blank_template(firsts[t]) for t in range(model.TEMPLATES)]
        while True:
            weights = spike_template(rng, 0, smooth=0.3).weights
            if 0.03 <= (weights[:, 0] ** 2).sum() / (weights ** 2).sum() <= 0.09:
                break
        templates[h_index] = model.Template(weights, 0)
        for t, first in zip(p_indices, (7, 16, 32, 48)):
            templates[t] = spike_template(rng, first, smooth=0.3)
        setup = Setup.from_templates(templates, 0)
        epoch = SampleEpoch(6, rng, noise=3)
        gains = [1.0] + [float(gain) for gain in rng.uniform(1.2, 1.4, 3)]
        low_offset = int(rng.integers(1, 6))
        for lane in range(4):
            for t, gain in zip(p_indices, gains):
                epoch.inject(lane, t, templates[t], frame, gain)
            epoch.inject(lane, p_indices[3], templates[p_indices[3]], low_offset, 1.5)
            epoch.inject(lane, h_index, templates[h_index], frame - 1, rng.uniform(0.6, 1.0))
        residual, _, _ = epoch.ring(0, 0)
        sorter = model.Shank(templates, 0, run.lanes)
        aligned = sorter.correlate(residual, 0, h_index)[model.OFFSETS - 1]
        setup.threshold = int(0.3 * model.score(aligned, templates[h_index]))

        results = {lane: sort_lane(epoch, setup, lane, 0, 2, run.lanes)[0] for lane in range(4)}
        first = results[0]
        crossings = first[0].crossings
        if [entry[0] if entry else None for entry in crossings] != list(p_indices):
            continue
        if min(range(4), key=lambda i: (crossings[i][1], i)) != 0:
            continue
        events = [(r.block, o, t) for r in first for o, t, _, _ in r.events]
        if events[0] != (0, low_offset, p_indices[3]) or len(first[0].events) != 1 or (1, -1, h_index) not in events:
            continue
        if any(r.limit_exit or r.wide_rescans for lane in range(4) for r in results[lane]):
            continue
        if any([e[:2] for e in results[lane][1].events] != [e[:2] for e in first[1].events] for lane in range(4)):
            continue
        early = [a for o, t, a, _ in first[1].events if o == -1][0]
        if abs(model.event_amplitude(early) - model.event_amplitude(aligned)) >= 3:
            break
    else:
        raise SystemExit("crossing_rescan: no stimulus fills the crossing list as planned")
    run.smp_epochs.append(epoch)
    print("crossing_rescan: H at offset 15 has event amplitude %d, at offset -1 %d; crossings %s"
          % (model.event_amplitude(aligned), model.event_amplitude(early), crossings))

    run.startup()
    run.configure([setup] * 4)
    run.wait_slot(3 * BLOCK_SLOTS - 64, text="configuration done before the first scan")
    index = run.expect(0, results)
    run.await_epoch(index, 3 * BLOCK_NS)
    run.clock_ns = max(run.clock_ns, run.epoch_start_ns + 5.0 * BLOCK_NS)
    for lane in range(4):
        run.read_var(shank_reg(lane, EVENTS), VAR_RECEIVED + lane)
        run.check_counters(lane, {DEADLINE_EXITS: 0, LIMIT_EXITS: 0, WIDE_RESCANS: 0, QUEUE_WAITS: 0,
                                  MISSING_SAMPLES: 0, SLIPS: 0})
    run.finish()


# LONGER REGRESSION
def build_long_slips(run):
    """Every slot a slip on all four lanes until each SLIPS counter has saturated.

    Channel 0 comes without its frame mark and every other channel with one. A sample epoch
    holds at most 32,768 slots, so three identical epochs follow each other, with rst_smp_n
    between them, and share their words in the case file. The counters survive rst_smp_n.
    """
    blocks = 23
    slots = blocks * BLOCK_SLOTS
    # The ring writer starts at the first block boundary after a release and may miss one.
    assert 3 * (slots - BLOCK_SLOTS) > 65535 + BLOCK_SLOTS

    def slipping_epoch():
        epoch = run.new_smp_epoch(blocks, noise=0)
        epoch.mark[:] = ~epoch.mark
        return run.expect(len(run.smp_epochs) - 1, {lane: [] for lane in range(4)})

    slipping_epoch()
    run.startup()
    for lane in range(4):
        run.write(shank_reg(lane, CTRL), 0, text="sorting of shank %d off" % lane)
    for index in (1, 2):
        run.wait_slot(slots - 16, text="end of sample epoch %d" % (index - 1))
        if index == 2:
            for lane in range(4):
                run.read_range(shank_reg(lane, SLIPS), 2 * (slots - 16) - 2 * BLOCK_SLOTS, 2 * slots,
                               text="SLIPS of shank %d counting" % lane)
        slipping_epoch()
        run.reset(RESET_SMP, SMP_RESET_NS, slot=slots - 8, offset_ns=3 * SMP_NS + 30.0, new_epoch=index,
                  text="rst_smp_n alone, sample epoch %d next" % index)
    run.wait_slot(slots - 16, text="end of the last sample epoch")
    for lane in range(4):
        run.read(shank_reg(lane, SLIPS), 0xFFFF, text="SLIPS of shank %d saturated" % lane)
        run.check_counters(lane, {MISSING_SAMPLES: 0, BLOCKS: 0, EVENTS: 0})
    run.finish()


BUILDERS = {
    "workload": build_workload,
    "boundary": build_boundary,
    "backpressure": build_backpressure,
    "lanes": build_lanes,
    "guard_cross": build_guard_cross,
    "long_worst_block": build_long_worst_block,
    "long_unpaired_block": build_long_unpaired_block,
    "long_round_limit": build_long_round_limit,
    "long_unscanned": build_long_unscanned,
    "long_smp_restart": build_long_smp_restart,
    "long_shank_reenable": build_long_shank_reenable,
    "long_guard_every_template": build_long_guard_every_template,
    "long_guard_every_template_2": build_long_guard_every_template_2,
    "subtract_saturation": build_subtract_saturation,
    "crossing_rescan": build_crossing_rescan,
    "long_slips": build_long_slips,
    "resets": build_resets,
    "reset_after_ack": build_reset_after_ack,
    "reset_in_ack_crossing": build_reset_in_ack_crossing,
    "long_smp_reset_rounds": build_long_smp_reset_rounds,
    "long_smp_reset_queued": build_long_smp_reset_queued,
    "long_shank_disable_rounds": build_long_shank_disable_rounds,
    "long_unchanged_subtract": build_long_unchanged_subtract,
}


# Each run keeps the seed that it was written with, so that a new run moves no other case.
SEEDS = {
    "workload": 1000,
    "boundary": 1001,
    "backpressure": 1002,
    "lanes": 1003,
    "guard_cross": 1004,
    "crossing_rescan": 1005,
    "long_worst_block": 1005,
    "long_unpaired_block": 1006,
    "long_round_limit": 1007,
    "long_unscanned": 1008,
    "long_smp_restart": 1009,
    "long_shank_reenable": 1010,
    "long_guard_every_template": 1011,
    "long_guard_every_template_2": 1012,
    "subtract_saturation": 1013,
    "long_slips": 1006,
    "resets": 1005,
    "reset_after_ack": 1014,
    "long_smp_reset_rounds": 1015,
    "long_smp_reset_queued": 1018,
    "long_shank_disable_rounds": 1016,
    "long_unchanged_subtract": 1017,
    "reset_in_ack_crossing": 1019,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=8, choices=(8, 16))
    parser.add_argument("--out", default=HERE)
    parser.add_argument("runs", nargs="*", default=list(BUILDERS))
    options = parser.parse_args()
    unknown = [name for name in options.runs if name not in BUILDERS]
    if unknown:
        parser.error("unknown run %s; runs: %s" % (", ".join(unknown), ", ".join(BUILDERS)))
    for name in BUILDERS:
        if name not in options.runs:
            continue
        run = Run(name, options.lanes, SEEDS[name])
        BUILDERS[name](run)
        run.save(options.out)
        clipped = sum(epoch.clipped() for epoch in run.smp_epochs)
        entries = sum(len(epoch.entries) for epoch in run.evt_epochs)
        print("%-13s %5.2f ms, %4d commands, %4d expected events, %d clipped samples"
              % (name, run.clock_ns / 1e6, len(run.commands), entries, clipped))


if __name__ == "__main__":
    main()
