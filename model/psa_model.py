from collections import namedtuple

import numpy as np

CANDIDATES = 8
LANES = 32
SYMBOLS = 8
PERIOD_BEATS = 8
POSITIONS = 64
SEQUENCE_LENGTH = 64

HUNT, CONFIRM, LOCK = 0, 1, 2
HUNT_MATCHES = 6
CONFIRM_MATCHES = 8
LOSS_MISSES = 4
DWELL_PERIODS = 8

WINDOW_VOTES = 1024
SWITCH_VOTES = 768
ROTATION_MISSES = 4

WINDOW_ENTRIES = 256

RING_DEPTH = 127
OUT_DELAY = 130

OFFSETS = np.arange(CANDIDATES) - CANDIDATES // 2
PILOT_CLASS = (OFFSETS >= -4) & (OFFSETS <= 0)

# register map
ADDR_ID = 0x00
ADDR_SLICER = 0x01
ADDR_WEIGHT = 0x02
ADDR_TARGET = 0x03
ADDR_LOCK_LIMIT = 0x04
ADDR_PILOT = 0x08
ADDR_STATUS = 0x10
ADDR_WINDOW = 0x11
ADDR_MARGIN = 0x12
ADDR_EVENTS = 0x13
ADDR_SUM = 0x20
ADDR_SCORE = 0x40
ADDR_BINS = 0x60

ID_VALUE = 0x50534133

RW_RESET = {
    ADDR_SLICER: 0x00482810,
    ADDR_WEIGHT: 0x00001111,
    ADDR_TARGET: 0x3F3F3F3F,
    ADDR_LOCK_LIMIT: 0x00400400,
    **{ADDR_PILOT + j: 0 for j in range(8)},
}

RW_MASK = {
    ADDR_SLICER: 0x007F7F7F,
    ADDR_WEIGHT: 0x0000FFFF,
    ADDR_TARGET: 0xFFFFFFFF,
    ADDR_LOCK_LIMIT: 0xFFFFFFFF,
    **{ADDR_PILOT + j: 0xFFFFFFFF for j in range(8)},
}

RESTART_ADDRESSES = (ADDR_SLICER, ADDR_WEIGHT, ADDR_TARGET)

EVENT_LIMIT = 255

QUADRANT_BY_SIGNS = np.array([0, 1, 3, 2])


# symbol arithmetic

def quadrant(i, q):
    i = np.asarray(i)
    q = np.asarray(q)
    return QUADRANT_BY_SIGNS[(i < 0).astype(int) + 2 * (q < 0).astype(int)]


def negate(x):
    x = np.asarray(x)
    return np.where(x == -128, 127, -x)


def rotate(i, q, turns):
    turns %= 4
    if turns == 0:
        return np.asarray(i), np.asarray(q)
    if turns == 1:
        return negate(q), np.asarray(i)
    if turns == 2:
        return negate(i), negate(q)
    return np.asarray(q), negate(i)


def rotate_beat(data, turns_x, turns_y):
    symbols = data.reshape(SYMBOLS, 4)
    xi, xq = rotate(symbols[:, 0], symbols[:, 1], turns_x)
    yi, yq = rotate(symbols[:, 2], symbols[:, 3], turns_y)
    return np.stack([xi, xq, yi, yq], axis=1).reshape(LANES).astype(np.int16)


def quadrant_pairs(data):
    symbols = data.reshape(SYMBOLS, 4)
    x = quadrant(symbols[:, 0], symbols[:, 1])
    y = quadrant(symbols[:, 2], symbols[:, 3])
    return (x | (y << 2)).tolist()


def magnitude(x):
    return np.minimum(np.abs(np.asarray(x, dtype=np.int32)), 127)


def slicer_levels(data, thresholds):
    m = magnitude(data)
    t1, t2, t3 = thresholds
    return (m >= t1).astype(np.int32) + (m >= t2) + (m >= t3)


def block_score(bins, weights, targets):
    bins = np.asarray(bins, dtype=np.int64)
    total = (np.asarray(weights) * np.abs(bins - np.asarray(targets))).sum(axis=-1)
    return np.minimum(255, total)


def boundaries(pos):
    b = (4 * (pos + 1) + OFFSETS) % 256
    return b // 32, b % 32


def same_class(a, b):
    return a == b or (PILOT_CLASS[a] and PILOT_CLASS[b])


def best_and_margin(sums):
    best = min(range(CANDIDATES), key=lambda k: (sums[k], abs(OFFSETS[k]), k))
    outside = [sums[k] for k in range(CANDIDATES) if not same_class(k, best)]
    return best, int(sums[best]), int(min(outside) - sums[best])


def sequence_entry(pilot_words, m):
    return (pilot_words[m // 8] >> (4 * (m % 8))) & 0xF


def differential(pilot_words, m):
    now = sequence_entry(pilot_words, m % SEQUENCE_LENGTH)
    before = sequence_entry(pilot_words, (m - 1) % SEQUENCE_LENGTH)
    return quadrant_difference(now, before)


def quadrant_difference(a, b):
    x = ((a & 3) - (b & 3)) & 3
    y = ((a >> 2) - (b >> 2)) & 3
    return x | (y << 2)


def release_start(pos, best):
    return (4 * (pos + 1) + int(OFFSETS[best])) % 256


# pipeline records

Beat = namedtuple("Beat", "valid phase data align marker")
Taps = namedtuple("Taps", "valid phase quadrants")
Levels = namedtuple("Levels", "valid phase levels align marker")
Counts = namedtuple("Counts", "valid phase position boundary low total align marker")
Slot = namedtuple("Slot", "valid phase position")
Vote = namedtuple("Vote", "rho_x rho_y")

NO_BEAT = Beat(False, 0, None, False, False)
NO_TAPS = Taps(False, 0, None)
NO_LEVELS = Levels(False, 0, None, False, False)
NO_COUNTS = Counts(False, 0, 0, None, None, None, False, False)
NO_SLOT = Slot(False, 0, 0)


class Unit:
    def reset_state(self, core):
        return {}

    def next_state(self, core, n):
        return {}

    def commit(self, values):
        self.__dict__.update(values)


class ResetSync(Unit):
    def __init__(self):
        self.meta = None
        self.sync = None
        self.unit = None

    def in_reset(self):
        return self.unit == 0

    def next_state_pin(self, pin):
        return {"meta": pin, "sync": self.meta, "unit": self.sync}


class RegisterFile(Unit):
    def __init__(self):
        self.words = dict(RW_RESET)
        self.restart = False
        self.write = None

    def reset_state(self, core):
        return {"words": dict(RW_RESET), "restart": False}

    def next_state(self, core, n):
        words = self.words
        restart = False
        if self.write is not None:
            address, data = self.write
            if address in RW_MASK:
                words = dict(words)
                words[address] = data & RW_MASK[address]
                restart = address in RESTART_ADDRESSES
        return {"words": words, "restart": restart}

    def thresholds(self):
        word = self.words[ADDR_SLICER]
        return (word & 0x7F, (word >> 8) & 0x7F, (word >> 16) & 0x7F)

    def weights(self):
        word = self.words[ADDR_WEIGHT]
        return np.array([(word >> (4 * j)) & 0xF for j in range(4)])

    def targets(self):
        word = self.words[ADDR_TARGET]
        return np.array([(word >> (8 * j)) & 0xFF for j in range(4)])

    def sum_limit(self):
        return self.words[ADDR_LOCK_LIMIT] & 0xFFFF

    def margin_limit(self):
        return self.words[ADDR_LOCK_LIMIT] >> 16

    def pilot_words(self):
        return [self.words[ADDR_PILOT + j] for j in range(8)]


class Ingress(Unit):
    def __init__(self):
        self.in_valid = False
        self.in_data = np.zeros(LANES, dtype=np.int16)
        self.in_phase = 0
        self.count = 0
        self.rot = NO_BEAT
        self.taps = NO_TAPS
        self.thresholds = (0, 0, 0)
        self.levels = NO_LEVELS

    def reset_state(self, core):
        return {"in_valid": False, "in_phase": 0, "count": 0, "rot": NO_BEAT,
                "taps": NO_TAPS, "levels": NO_LEVELS,
                "thresholds": core.regs.thresholds()}

    def next_state(self, core, n):
        new = {}

        # IN register
        new["in_valid"] = core.pin_valid
        if core.pin_valid:
            new["in_data"] = core.pin_data
            new["in_phase"] = self.count
            new["count"] = (self.count + 1) % PERIOD_BEATS

        # ROT register, rotation undoes the measured rho
        resolver = core.resolver
        align = core.frame_sync.state == LOCK and resolver.resolved_x and resolver.resolved_y
        marker = core.frame_sync.loss or resolver.switch or core.regs.restart
        data = None
        if self.in_valid:
            data = rotate_beat(self.in_data, -resolver.rho_x, -resolver.rho_y)
        new["rot"] = Beat(self.in_valid, self.in_phase, data, align, marker)

        # pilot taps from IN, before rotation
        quadrants = quadrant_pairs(self.in_data) if self.in_valid else None
        new["taps"] = Taps(self.in_valid, self.in_phase, quadrants)

        # slicer on ROT with its local copy of the thresholds
        new["thresholds"] = core.regs.thresholds()
        rot = self.rot
        levels = slicer_levels(rot.data, self.thresholds) if rot.valid else None
        new["levels"] = Levels(rot.valid, rot.phase, levels, rot.align, rot.marker)
        return new


class FrameSync(Unit):
    def __init__(self):
        self.commit(self.reset_state(None))

    def reset_state(self, core):
        return {"taps": NO_TAPS, "prev": [0] * POSITIONS, "cnt": [0] * POSITIONS,
                "state": HUNT, "pos": 0, "seq": 0, "dwell": 0, "confirm": 0,
                "miss": 0, "loss": False, "vote": None}

    def next_state(self, core, n):
        new = {"taps": core.ingress.taps, "loss": False, "vote": None}
        taps = self.taps
        if not taps.valid:
            return new

        pilot_words = core.regs.pilot_words()
        expected = differential(pilot_words, self.seq)
        f = taps.phase
        prev = list(self.prev)
        cnt = list(self.cnt)
        state, pos, seq = self.state, self.pos, self.seq
        dwell, confirm, miss = self.dwell, self.confirm, self.miss

        # differential quadrants of the eight positions
        match = []
        for i, q in enumerate(taps.quadrants):
            h = 8 * f + i
            match.append(quadrant_difference(q, prev[h]) == expected)
            prev[h] = q

        # state machine
        hit = False
        if state == HUNT:
            hits = []
            for i in range(SYMBOLS):
                h = 8 * f + i
                cnt[h] = cnt[h] + 1 if match[i] else 0
                if cnt[h] == HUNT_MATCHES:
                    hits.append(h)
            if hits:
                hit = True
                pos = hits[0]
                state = CONFIRM
                confirm = 0
        elif f == pos // 8:
            if state == CONFIRM:
                if match[pos % 8]:
                    confirm += 1
                    if confirm == CONFIRM_MATCHES:
                        state = LOCK
                        miss = 0
                else:
                    state = HUNT
            else:
                if match[pos % 8]:
                    miss = 0
                else:
                    miss += 1
                    if miss == LOSS_MISSES:
                        state = HUNT
                        new["loss"] = True

        if state == HUNT and self.state != HUNT:
            cnt = [0] * POSITIONS
            dwell = 0

        # vote of the pilot beat, taken against s(seq) before the period advance
        if state == LOCK and f == pos // 8:
            q = taps.quadrants[pos % 8]
            rho = quadrant_difference(q, sequence_entry(pilot_words, seq))
            new["vote"] = Vote(rho & 3, rho >> 2)

        # sequence index and hunt slip
        if f == PERIOD_BEATS - 1:
            if self.state == HUNT and not hit:
                if dwell == DWELL_PERIODS - 1:
                    dwell = 0
                    cnt = [0] * POSITIONS
                else:
                    dwell += 1
                    seq = (seq + 1) % SEQUENCE_LENGTH
            else:
                seq = (seq + 1) % SEQUENCE_LENGTH

        new.update(prev=prev, cnt=cnt, state=state, pos=pos, seq=seq,
                   dwell=dwell, confirm=confirm, miss=miss)
        return new


class Resolver(Unit):
    def __init__(self):
        self.commit(self.reset_state(None))

    def reset_state(self, core):
        return {"votes_x": (0, 0, 0, 0), "votes_y": (0, 0, 0, 0), "total": 0,
                "rho_x": 0, "rho_y": 0, "resolved_x": False, "resolved_y": False,
                "misses_x": 0, "misses_y": 0, "switch": False}

    @staticmethod
    def compare(rho, resolved, misses, measured):
        if not resolved:
            return resolved, 0
        if measured == rho:
            return True, 0
        if misses + 1 == ROTATION_MISSES:
            return False, 0
        return True, misses + 1

    @staticmethod
    def decide(votes, rho, resolved, misses):
        w = max(range(4), key=lambda r: (votes[r], -r))
        if votes[w] >= SWITCH_VOTES:
            return w, True, 0
        return rho, resolved, misses

    def next_state(self, core, n):
        if core.frame_sync.state != LOCK:
            return self.reset_state(core)

        new = {"switch": False}
        vote = core.frame_sync.vote
        if vote is None:
            return new

        votes_x = list(self.votes_x)
        votes_y = list(self.votes_y)
        votes_x[vote.rho_x] += 1
        votes_y[vote.rho_y] += 1
        total = self.total + 1

        # pilot against the resolved rotation
        resolved_x, misses_x = self.compare(self.rho_x, self.resolved_x, self.misses_x, vote.rho_x)
        resolved_y, misses_y = self.compare(self.rho_y, self.resolved_y, self.misses_y, vote.rho_y)
        rho_x, rho_y = self.rho_x, self.rho_y

        # window end, its result overrides the comparison
        if total == WINDOW_VOTES:
            rho_x, resolved_x, misses_x = self.decide(votes_x, rho_x, resolved_x, misses_x)
            rho_y, resolved_y, misses_y = self.decide(votes_y, rho_y, resolved_y, misses_y)
            votes_x = votes_y = [0, 0, 0, 0]
            total = 0

        before = (self.rho_x, self.resolved_x, self.rho_y, self.resolved_y)
        after = (rho_x, resolved_x, rho_y, resolved_y)
        new.update(votes_x=tuple(votes_x), votes_y=tuple(votes_y), total=total,
                   rho_x=rho_x, rho_y=rho_y, resolved_x=resolved_x, resolved_y=resolved_y,
                   misses_x=misses_x, misses_y=misses_y, switch=before != after)
        return new


class CandidateArray(Unit):
    def __init__(self):
        self.copy = NO_LEVELS
        self.copy_position = 0
        self.counts = NO_COUNTS
        self.running = np.zeros((CANDIDATES, 4), dtype=np.int64)
        self.running_flag = np.zeros(CANDIDATES, dtype=bool)
        self.closed = np.zeros((CANDIDATES, 4), dtype=np.int64)
        self.closed_new = np.zeros(CANDIDATES, dtype=bool)
        self.closed_flag = np.zeros(CANDIDATES, dtype=bool)
        self.difference = np.zeros((CANDIDATES, 4), dtype=np.int64)
        self.difference_new = np.zeros(CANDIDATES, dtype=bool)
        self.difference_flag = np.zeros(CANDIDATES, dtype=bool)
        self.product = np.zeros((CANDIDATES, 4), dtype=np.int64)
        self.product_new = np.zeros(CANDIDATES, dtype=bool)
        self.product_flag = np.zeros(CANDIDATES, dtype=bool)
        self.score = np.zeros(CANDIDATES, dtype=np.int64)
        self.score_flag = np.zeros(CANDIDATES, dtype=bool)
        self.slots = (NO_SLOT,) * 4
        self.closed_ever = np.zeros(CANDIDATES, dtype=bool)
        self.scored_ever = np.zeros(CANDIDATES, dtype=bool)

    def reset_state(self, core):
        clear = np.zeros(CANDIDATES, dtype=bool)
        return {"copy": NO_LEVELS, "counts": NO_COUNTS, "running_flag": clear,
                "closed_new": clear, "closed_flag": clear, "difference_new": clear,
                "difference_flag": clear, "product_new": clear, "product_flag": clear,
                "score_flag": clear, "slots": (NO_SLOT,) * 4}

    @staticmethod
    def count_levels(copy, pos):
        beta, lam = boundaries(pos)
        counted = np.ones(LANES, dtype=bool)
        if copy.phase == pos // 8:
            first = 4 * (pos % 8)
            counted[first:first + 4] = False
        onehot = (copy.levels[:, None] == np.arange(4)[None, :]) & counted[:, None]
        cumulative = np.vstack([np.zeros((1, 4), dtype=np.int64),
                                np.cumsum(onehot, axis=0)])
        return Counts(True, copy.phase, pos, beta == copy.phase, cumulative[lam],
                      cumulative[LANES], copy.align, copy.marker)

    def next_state(self, core, n):
        new = {}
        restart = self.counts.marker
        keep = not restart

        # level bus copy and counts
        # The copy keeps the pilot position from before the frame sync's edge
        # of the same beat, so a position taken from a beat applies from the next.
        new["copy"] = core.ingress.levels
        new["copy_position"] = core.frame_sync.pos
        copy = self.copy
        if copy.valid:
            new["counts"] = self.count_levels(copy, self.copy_position)
        else:
            new["counts"] = NO_COUNTS._replace(marker=copy.marker)

        # bins
        counts = self.counts
        if counts.valid:
            closing = counts.boundary
            new["closed_new"] = closing
            # the bins are 8 bits wide, so a block longer than 255 amplitudes
            # (one that spans a hit) wraps its counts
            new["closed"] = np.where(closing[:, None], (self.running + counts.low) % 256,
                                     self.closed)
            new["closed_flag"] = closing & self.running_flag & keep
            new["running"] = np.where(closing[:, None], counts.total - counts.low,
                                      self.running + counts.total)
            opened = closing & counts.align & keep
            new["running_flag"] = np.where(closing, opened, self.running_flag & keep)
            new["closed_ever"] = self.closed_ever | closing
        else:
            new["closed_new"] = np.zeros(CANDIDATES, dtype=bool)
            new["closed_flag"] = np.zeros(CANDIDATES, dtype=bool)
            new["running_flag"] = self.running_flag & keep

        # score stage 1, abs(h - t)
        fresh = self.closed_new
        targets = core.regs.targets()
        new["difference"] = np.where(fresh[:, None], np.abs(self.closed - targets),
                                     self.difference)
        new["difference_new"] = fresh
        new["difference_flag"] = fresh & self.closed_flag & keep

        # score stage 2, weights
        fresh = self.difference_new
        weights = core.regs.weights()
        new["product"] = np.where(fresh[:, None], self.difference * weights, self.product)
        new["product_new"] = fresh
        new["product_flag"] = fresh & self.difference_flag & keep

        # saturated score
        fresh = self.product_new
        new["score"] = np.where(fresh, np.minimum(255, self.product.sum(axis=1)), self.score)
        new["score_flag"] = np.where(fresh, self.product_flag, self.score_flag) & keep
        new["scored_ever"] = self.scored_ever | fresh

        # beat slots of the bins and score stages
        bins_slot = Slot(counts.valid, counts.phase, counts.position)
        new["slots"] = (bins_slot,) + self.slots[:3]
        return new


class ScoreWindow(Unit):
    def __init__(self, rng=None):
        rng = rng or np.random.default_rng(0)
        # the memory holds arbitrary data after power-up and is never reset
        self.memory = rng.integers(0, 256, size=(WINDOW_ENTRIES, CANDIDATES))
        self.commit(self.reset_state(None))

    def reset_state(self, core):
        zero = np.zeros(CANDIDATES, dtype=np.int64)
        return {"entry": None, "read": None, "update": None, "sums_ready": False,
                "argmin": None, "result_ready": False, "sums": zero, "fill": 0,
                "address": 0, "best": 0, "best_sum": 0, "margin": 0,
                "lock": False, "kstar": 0}

    def next_state(self, core, n):
        candidates = core.candidates
        if candidates.counts.marker:
            return self.reset_state(core)

        new = {}

        # entry on the beat after the pilot beat
        slot = candidates.slots[3]
        entry_phase = (slot.position // 8 + 1) % PERIOD_BEATS
        new["entry"] = None
        if slot.valid and slot.phase == entry_phase and candidates.score_flag.all():
            new["entry"] = candidates.score.copy()

        # memory read
        new["read"] = None
        if self.entry is not None:
            new["read"] = (self.entry, self.memory[self.address].copy())

        # old scores and memory write
        new["update"] = None
        if self.read is not None:
            scores, stored = self.read
            old = stored if self.fill == WINDOW_ENTRIES else np.zeros(CANDIDATES, dtype=np.int64)
            self.memory[self.address] = scores
            new["update"] = (scores, old)

        # sums
        new["sums_ready"] = self.update is not None
        if self.update is not None:
            scores, old = self.update
            new["sums"] = self.sums + scores - old
            new["fill"] = min(WINDOW_ENTRIES, self.fill + 1)
            new["address"] = (self.address + 1) % WINDOW_ENTRIES

        # argmin in two stages
        new["argmin"] = best_and_margin(self.sums) if self.sums_ready else None
        new["result_ready"] = self.argmin is not None
        if self.argmin is not None:
            new["best"], new["best_sum"], new["margin"] = self.argmin

        # block lock
        if self.result_ready:
            regs = core.regs
            new["lock"] = (self.fill == WINDOW_ENTRIES
                           and self.best_sum <= regs.sum_limit()
                           and self.margin >= regs.margin_limit())
            new["kstar"] = self.best
        return new


class Ring(Unit):
    def __init__(self):
        self.slots = [NO_BEAT] * RING_DEPTH
        self.read = NO_BEAT

    def reset_state(self, core):
        self.slots = [NO_BEAT] * RING_DEPTH
        return {"read": NO_BEAT}

    def next_state(self, core, n):
        index = n % RING_DEPTH
        read = self.slots[index]
        self.slots[index] = core.ingress.rot
        return {"read": read}


class Formatter(Unit):
    def __init__(self):
        self.out_data = None
        self.commit(self.reset_state(None))

    def reset_state(self, core):
        return {"count": 0, "started": False, "lock_copy": False, "best_copy": 0,
                "pos_copy": 0, "out_valid": False, "out_start": 0}

    def next_state(self, core, n):
        new = {"lock_copy": core.window.lock, "best_copy": core.window.kstar,
               "pos_copy": core.frame_sync.pos, "out_valid": False, "out_start": 0}
        beat = core.ring.read
        if not beat.valid:
            return new

        f = self.count
        new["count"] = (f + 1) % PERIOD_BEATS
        b = release_start(self.pos_copy, self.best_copy)
        release = False
        if f == b // 32:
            release = self.lock_copy
            new["started"] = release
            if release:
                new["out_start"] = 1 << (b % 32)
        elif self.lock_copy and self.started:
            release = True
        if release:
            new["out_valid"] = True
            new["out_data"] = beat.data
        return new


def events_select(data):
    # counters that an EVENTS write clears, all four when bits 3:0 are 0
    return data & 0xF or 0xF


class Events(Unit):
    def __init__(self):
        self.commit(self.reset_state(None))

    def reset_state(self, core):
        return {"seen": (False,) * 4, "counts": (0,) * 4}

    # field order of EVENTS
    @staticmethod
    def flags(core):
        resolver = core.resolver
        return (core.frame_sync.state == LOCK, core.window.lock,
                resolver.resolved_x, resolver.resolved_y)

    def next_state(self, core, n):
        # A fall is seen at the edge that first samples the flag low, and a
        # clear at that same edge keeps it.
        flags = self.flags(core)
        counts = self.counts
        if core.regs.write is not None and core.regs.write[0] == ADDR_EVENTS:
            select = events_select(core.regs.write[1])
            counts = tuple(0 if select >> j & 1 else c for j, c in enumerate(counts))
        counts = tuple(min(EVENT_LIMIT, c + int(before and not now))
                       for c, before, now in zip(counts, self.seen, flags))
        return {"seen": flags, "counts": counts}

    def word(self):
        return sum(c << (8 * j) for j, c in enumerate(self.counts))


class Core:
    def __init__(self, memory_seed=0):
        self.sync = ResetSync()
        self.regs = RegisterFile()
        self.ingress = Ingress()
        self.frame_sync = FrameSync()
        self.resolver = Resolver()
        self.candidates = CandidateArray()
        self.window = ScoreWindow(np.random.default_rng(memory_seed))
        self.ring = Ring()
        self.formatter = Formatter()
        self.events = Events()
        self.units = [self.regs, self.ingress, self.frame_sync, self.resolver,
                      self.candidates, self.window, self.ring, self.formatter, self.events]
        self.known = False
        self.edge = -1
        self.pin_valid = False
        self.pin_data = None

    def step(self, valid, rst_n, data=None, write=None):
        self.edge += 1
        n = self.edge
        self.pin_valid = bool(valid)
        self.pin_data = data
        self.regs.write = write

        in_reset = self.sync.in_reset()
        if in_reset:
            self.known = True
            updates = [unit.reset_state(self) for unit in self.units]
        else:
            updates = [unit.next_state(self, n) for unit in self.units]
        updates.append(self.sync.next_state_pin(1 if rst_n else 0))

        for unit, values in zip(self.units + [self.sync], updates):
            unit.commit(values)
        self.regs.write = None

    # outputs after the edge

    def outputs(self):
        if not self.known:
            return None
        f = self.formatter
        return f.out_valid, f.out_start, f.out_data

    # register view

    def status(self):
        fs = self.frame_sync
        rs = self.resolver
        w = self.window
        value = int(fs.state == LOCK)
        value |= int(rs.resolved_x and rs.resolved_y) << 1
        value |= int(w.lock) << 2
        value |= int(self.releasing()) << 3
        value |= fs.state << 4
        value |= fs.pos << 8
        value |= rs.rho_x << 16
        value |= rs.rho_y << 18
        value |= int(rs.resolved_x) << 20
        value |= int(rs.resolved_y) << 21
        value |= w.kstar << 24
        return value

    def releasing(self):
        return self.formatter.started and self.window.lock

    def read(self, address):
        c = self.candidates
        w = self.window
        if address == ADDR_ID:
            return ID_VALUE
        if address in RW_MASK:
            return self.regs.words[address]
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_WINDOW:
            return w.fill | (w.best_sum << 16)
        if address == ADDR_MARGIN:
            return (w.margin & 0xFFFF) | (self.frame_sync.seq << 16)
        if address == ADDR_EVENTS:
            return self.events.word()
        if ADDR_SUM <= address < ADDR_SUM + 32:
            k = address - ADDR_SUM
            return int(w.sums[k]) if k < CANDIDATES else 0
        if ADDR_SCORE <= address < ADDR_SCORE + 8:
            j = address - ADDR_SCORE
            group = range(4 * j, min(4 * j + 4, CANDIDATES))
            if not all(c.scored_ever[k] for k in group):
                return None
            return sum(int(c.score[k]) << (8 * (k - 4 * j)) for k in group)
        if ADDR_BINS <= address < ADDR_BINS + 32:
            k = address - ADDR_BINS
            if k >= CANDIDATES:
                return 0
            if not c.closed_ever[k]:
                return None
            return sum(int(c.closed[k][j]) << (8 * j) for j in range(4))
        return 0
