import argparse
import copy
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import psa_model as m  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

RESET_EDGES = 20
FIRST_OP_EDGE = 200
OP_SPACING = 60
QUIET_BEFORE = 140
QUIET_AFTER = 60
APPLY_DELAY = 30
PLACE_LEAD = 80
MINOR_COUNT = 17

ZERO_BEAT = np.zeros(m.LANES, dtype=np.int16)
UNKNOWN_LINE = "x " + "x" * 8 + " " + "x" * 64


def beat_hex(data):
    return data[::-1].astype(np.uint8).tobytes().hex()


# transmitter and channel

class Config:
    def __init__(self, rng, position=None, offset=None, phase=None, dominant=None,
                 thresholds=None):
        t1 = int(rng.integers(10, 23))
        t2 = int(rng.integers(34, 51))
        t3 = int(rng.integers(62, 85))
        self.thresholds = (t1, t2, t3) if thresholds is None else thresholds
        self.weights = [int(w) for w in rng.integers(1, 4, size=4)]
        share = rng.dirichlet([6, 5, 4, 3])
        targets = np.maximum(20, np.round(share * 252)).astype(int)
        targets[0] += 252 - targets.sum()
        if dominant is not None:
            targets = np.full(4, MINOR_COUNT)
            targets[dominant] = 252 - 3 * MINOR_COUNT
        self.targets = [int(t) for t in targets]
        self.sequence = [int(s) for s in rng.integers(0, 16, size=m.SEQUENCE_LENGTH)]
        self.position = int(rng.integers(0, 64)) if position is None else position
        if offset is None:
            offset = int(rng.integers(m.OFFSETS[0], m.OFFSETS[-1] + 1))
        self.offset = offset
        self.phase = int(rng.integers(0, 64)) if phase is None else phase
        self.sum_limit = 64
        self.margin_limit = 48

    def slicer_word(self):
        t1, t2, t3 = self.thresholds
        return t1 | (t2 << 8) | (t3 << 16)

    def weight_word(self):
        return sum(w << (4 * j) for j, w in enumerate(self.weights))

    def target_word(self):
        return sum(t << (8 * j) for j, t in enumerate(self.targets))

    def pilot_words(self):
        return [sum(self.sequence[8 * j + i] << (4 * i) for i in range(8)) for j in range(8)]

    def writes(self):
        ops = [("W", m.ADDR_SLICER, self.slicer_word()),
               ("W", m.ADDR_WEIGHT, self.weight_word()),
               ("W", m.ADDR_TARGET, self.target_word()),
               ("W", m.ADDR_LOCK_LIMIT, self.sum_limit | (self.margin_limit << 16))]
        ops += [("W", m.ADDR_PILOT + j, word) for j, word in enumerate(self.pilot_words())]
        return ops

    def expected_best(self):
        offset = 0 if -4 <= self.offset <= 0 else self.offset
        return offset + m.CANDIDATES // 2


class Transmitter:
    def __init__(self, rng, config, beats, noise=0.0, zeros=0.1, extremes=0.1):
        self.config = config
        symbols = beats * m.SYMBOLS
        amplitudes = 4 * symbols
        position = config.position
        t1, t2, t3 = config.thresholds
        low = np.array([0, t1, t2, t3])
        high = np.array([t1 - 1, t2 - 1, t3 - 1, 127])

        # data levels, exact target composition in every true block
        index = np.arange(-256, amplitudes + 256)
        pilot = (index // 4) % 64 == position
        levels = np.full(index.size, -1)
        start = (4 * (position + 1) + config.offset) % 256 - 256
        multiset = np.repeat(np.arange(4), config.targets)
        for block in range(start, amplitudes, 256):
            span = slice(block + 256, block + 512)
            slots = np.flatnonzero(~pilot[span]) + block + 256
            levels[slots] = rng.permutation(multiset)
        levels = levels[256:256 + amplitudes]
        pilot = pilot[256:256 + amplitudes]

        # slicer noise
        if noise:
            moved = (rng.random(amplitudes) < noise) & ~pilot
            step = np.where(rng.random(amplitudes) < 0.5, -1, 1)
            step = np.where(levels == 0, 1, np.where(levels == 3, -1, step))
            levels = np.where(moved, levels + step, levels)

        # amplitudes inside the slicer intervals
        lv = np.clip(levels, 0, 3)
        values = low[lv] + np.floor(rng.random(amplitudes) * (high[lv] - low[lv] + 1)).astype(int)
        negative = rng.random(amplitudes) < 0.5
        values = np.where(negative, -values, values)
        values = np.where((levels == 0) & (rng.random(amplitudes) < zeros), 0, values)
        values = np.where((levels == 3) & negative & (rng.random(amplitudes) < extremes),
                          -128, values)

        # pilots from the sequence
        pilot_symbols = np.arange(position, symbols, 64)
        periods = (pilot_symbols - position) // 64
        entries = np.array(config.sequence)[(config.phase + periods) % 64]
        for component, (shift, bit) in enumerate([(0, 0), (0, 1), (2, 0), (2, 1)]):
            q = (entries >> shift) & 3
            sign_negative = ((q == 1) | (q == 2)) if bit == 0 else (q >= 2)
            size = rng.integers(80, 101, size=q.size)
            value = np.where(sign_negative, -size, size)
            value = np.where(sign_negative & (rng.random(q.size) < extremes), -128, value)
            values[4 * pilot_symbols + component] = value

        self.data = values.astype(np.int16).reshape(symbols, 4)
        self.pilot = pilot.reshape(symbols, 4)[:, 0]


class Channel:
    def __init__(self, rng, transmitter, rho_x, rho_y, extremes=0.0):
        self.rng = rng
        self.tx = transmitter
        self.rho_x = rho_x
        self.rho_y = rho_y
        self.extremes = extremes
        self.cursor = 0

    def drop(self, symbols):
        self.cursor += symbols

    def next_beat(self):
        span = slice(self.cursor, self.cursor + m.SYMBOLS)
        self.cursor += m.SYMBOLS
        symbols = self.tx.data[span]
        if symbols.shape[0] < m.SYMBOLS:
            raise RuntimeError("transmitter stream exhausted")
        xi, xq = m.rotate(symbols[:, 0], symbols[:, 1], self.rho_x)
        yi, yq = m.rotate(symbols[:, 2], symbols[:, 3], self.rho_y)
        data = np.stack([xi, xq, yi, yq], axis=1).astype(np.int16)

        # extreme values at the pins, level and pilot quadrant kept
        if self.extremes:
            t1, _, t3 = self.tx.config.thresholds
            size = np.minimum(np.abs(data.astype(np.int32)), 127)
            pilot = self.tx.pilot[span][:, None]
            draw = self.rng.random(data.shape) < self.extremes
            full = draw & np.where(pilot, data < 0, size >= t3)
            zero = draw & ~pilot & (size < t1)
            data = np.where(full, -128, np.where(zero, 0, data)).astype(np.int16)
        return data.reshape(m.LANES)


class Gaps:
    def __init__(self, rng, start=0.06, single=0.6, longest=12):
        self.rng = rng
        self.start = start
        self.single = single
        self.longest = longest
        self.remaining = 0

    def valid(self):
        if self.remaining:
            self.remaining -= 1
            return False
        if self.rng.random() < self.start:
            length = 1 if self.rng.random() < self.single else int(self.rng.integers(2, self.longest + 1))
            self.remaining = length - 1
            return False
        return True


# bench of one case

class Bench:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.core = m.Core(memory_seed=seed)
        self.stim = []
        self.expect = []
        self.ops = []
        self.pending = {}
        self.last_valid = -10 ** 9
        self.last_reset = -10 ** 9
        self.events = []
        self.windows = 0
        self.switches = 0
        self.released_since_lock = 0
        self.release_inputs = []
        self.junk = None
        self.state = (False, False, False)
        self.previous_total = 0
        self.first_release_pending = False
        self.rotations = []
        self.extremes = {}
        self.full_windows = []
        self.frame_state = m.HUNT
        self.full_west = []
        self.entry_flags = []

    @property
    def edge(self):
        return len(self.stim)

    def cycle(self, valid, rst_n=1, data=None):
        n = self.edge
        op = self.pending.pop(n, None)
        write = (op[1], op[2]) if op and op[0] == "W" else None
        if data is None:
            data = self.junk() if self.junk else ZERO_BEAT
        self.core.step(valid, rst_n, data, write)
        if op and op[0] == "R":
            value = self.core.read(op[1])
            if value is None:
                raise RuntimeError(f"{self.name}: read of 0x{op[1]:02x} at {n} is undefined")
            self.ops[op[2]] = (self.ops[op[2]][0], "R", op[1], value)

        self.stim.append(f"{int(valid) | (int(rst_n) << 1):x} {beat_hex(data)}")
        if valid:
            self.last_valid = n
        if not rst_n:
            self.last_reset = n
        out = self.core.outputs()
        if out is None:
            self.expect.append(UNKNOWN_LINE)
        else:
            out_valid, start, out_data = out
            data_text = "x" * 64 if out_data is None else beat_hex(out_data)
            self.expect.append(f"{int(out_valid)} {start:08x} {data_text}")
            if out_valid:
                self.released_since_lock += 1
                self.release_inputs.append(n - m.OUT_DELAY)
                self.count_extremes(n - m.OUT_DELAY)
        self.rotations.append((self.core.resolver.rho_x, self.core.resolver.rho_y))
        self.track(n)

    def watch_counts(self, n):
        # boundary beats whose western half holds 16 lanes of one level
        core = self.core
        copy = core.candidates.copy
        pos = core.frame_sync.pos
        if copy.valid and not (copy.phase == pos // 8 and pos % 8 < 4):
            beta, lam = m.boundaries(pos)
            west = copy.levels[:16]
            if (west == west[0]).all() and ((beta == copy.phase) & (lam >= 16)).any():
                self.full_west.append((n, int(west[0])))

        # score flags that the window sees at the next edge on an entry beat
        slot = core.candidates.slots[3]
        if slot.valid and slot.phase == (pos // 8 + 1) % m.PERIOD_BEATS:
            self.entry_flags.append((n + 1, core.candidates.score_flag.copy()))

    def count_extremes(self, source):
        # released beats with -128 at the pins, by the rotation that ROT applied
        data = bytes.fromhex(self.stim[source][2:])[::-1]
        rho = self.rotations[source]
        for lane, value in enumerate(data[:4 * m.SYMBOLS]):
            if value == 0x80:
                key = ("XI", "XQ", "YI", "YQ")[lane % 4], rho[(lane % 4) // 2]
                self.extremes[key] = self.extremes.get(key, 0) + 1

    def track(self, n):
        core = self.core
        frame = core.frame_sync.state == m.LOCK
        resolved = core.resolver.resolved_x and core.resolver.resolved_y
        lock = core.window.lock
        before = self.state
        if frame and not before[0]:
            self.events.append((n, "frame lock"))
            self.windows = 0
        if before[0] and not frame:
            self.events.append((n, "frame loss"))
        if resolved and not before[1]:
            self.events.append((n, "rotation resolved"))
        if before[1] and not resolved:
            self.events.append((n, "rotation unresolved"))
        if lock and not before[2]:
            self.events.append((n, "block lock"))
            self.released_since_lock = 0
            self.first_release_pending = True
        if before[2] and not lock:
            self.events.append((n, "block lock low"))
        if core.resolver.switch:
            self.switches += 1
            self.events.append((n, "rotation switch x=%d y=%d" % (core.resolver.rho_x,
                                                                   core.resolver.rho_y)))
        if frame and before[0] and core.resolver.total == 0 \
                and self.previous_total == m.WINDOW_VOTES - 1:
            self.windows += 1
        self.previous_total = core.resolver.total
        fs = core.frame_sync
        if fs.state == m.CONFIRM and self.frame_state == m.HUNT:
            self.events.append((n, f"hit at {fs.pos}"))
        if fs.state == m.HUNT and self.frame_state == m.CONFIRM:
            self.events.append((n, "confirm failure"))
        self.frame_state = fs.state
        self.watch_counts(n)
        w = core.window
        if w.result_ready and w.fill == m.WINDOW_ENTRIES:
            self.full_windows.append((w.best, w.best_sum, w.margin))
        out = core.outputs()
        if out and out[0] and self.first_release_pending:
            self.events.append((n, "first release"))
            self.first_release_pending = False
        self.state = (frame, resolved, lock)

    # stimulus building blocks

    def reset(self, edges):
        for _ in range(edges):
            self.cycle(0, 0)

    def idle(self, edges):
        for _ in range(edges):
            self.cycle(0)

    def quiet_ops(self, ops):
        first = max(self.edge, FIRST_OP_EDGE, self.last_valid + QUIET_BEFORE + 1,
                    self.last_reset + QUIET_BEFORE + 1)
        self.idle(first - self.edge)
        for kind, address, *value in ops:
            e = self.edge
            index = len(self.ops)
            if kind == "W":
                self.ops.append((e, "W", address, value[0]))
                self.pending[e + APPLY_DELAY] = ("W", address, value[0])
            else:
                self.ops.append((e, "R", address, None))
                self.pending[e + APPLY_DELAY] = ("R", address, index)
            self.idle(OP_SPACING)
        self.idle(QUIET_AFTER - OP_SPACING + 1)

    def place_write(self, serve, address, data):
        # served exactly at edge serve, in traffic
        last = max((e for e, *_ in self.ops), default=-PLACE_LEAD)
        self.check(serve - self.edge >= 20 and serve - last >= PLACE_LEAD,
                   f"write at {serve} placed too close to edge {self.edge} or the op at {last}")
        self.ops.append((serve, "P", address, data))
        self.pending[serve] = ("W", address, data)

    def traffic(self, channel, stop, limit, gaps=None):
        for _ in range(limit + 1):
            if stop(self):
                return
            if gaps is None or gaps.valid():
                self.cycle(1, 1, channel.next_beat())
            else:
                self.cycle(0)
        raise RuntimeError(f"{self.name}: no stop condition after {limit} edges at edge {self.edge}")

    def offer(self, channel, edges, rst_n=1):
        for _ in range(edges):
            self.cycle(1, rst_n, channel.next_beat())

    def run_edges(self, channel, edges, gaps=None):
        target = self.edge + edges
        self.traffic(channel, lambda b: b.edge >= target, edges, gaps)

    # checks and output

    def event_edges(self, name):
        return [n for n, text in self.events if text == name]

    def check(self, condition, text):
        if not condition:
            raise RuntimeError(f"{self.name}: {text}")

    def validate(self):
        self.check(all(len(line) == 66 for line in self.stim), "stim line length")
        self.check(all(len(line) == 75 for line in self.expect), "expect line length")
        self.check(all(line[0] in "01" for line in self.stim[:16]), "reset at the start")
        edges = [e for e, *_ in self.ops]
        self.check(all(b - a >= OP_SPACING for a, b in zip(edges, edges[1:])), "op spacing")
        self.check(all(b - a >= PLACE_LEAD for (a, *_), (b, kind, *_) in zip(self.ops, self.ops[1:])
                       if kind == "P"), "placed write too close to the op before it")
        for e, kind, *_ in self.ops:
            if kind == "P":
                continue
            window = self.stim[e - QUIET_BEFORE:e + QUIET_AFTER + 1]
            self.check(e >= QUIET_BEFORE and len(window) == QUIET_BEFORE + QUIET_AFTER + 1,
                       f"op at {e} outside the case")
            self.check(all(line[0] == "2" for line in window), f"op at {e} not quiet")

    def write(self, extra=(), root=None):
        self.validate()
        folder = (root or CASES_DIR) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stim.hex").write_text("\n".join(self.stim) + "\n")
        (folder / "expect.hex").write_text("\n".join(self.expect) + "\n")
        lines = []
        for e, kind, address, value in self.ops:
            lines.append(f"{e} {kind} {address:02x} {value:08x}")
        (folder / "ops.txt").write_text("".join(line + "\n" for line in lines))
        info = [f"generated by model/cases.py {self.name}; do not edit", f"cycles {self.edge}"]
        info += [" ".join(str(v) for v in item) for item in extra]
        (folder / "case.txt").write_text("\n".join(info) + "\n")


def full_reads():
    ops = [("R", m.ADDR_STATUS), ("R", m.ADDR_WINDOW), ("R", m.ADDR_MARGIN)]
    ops += [("R", m.ADDR_SUM + k) for k in range(m.CANDIDATES)]
    ops += [("R", m.ADDR_SCORE + j) for j in range((m.CANDIDATES + 3) // 4)]
    ops += [("R", m.ADDR_BINS + k) for k in range(m.CANDIDATES)]
    return ops


def short_reads(bench):
    best = bench.core.window.kstar
    picks = (best - 1, best, best + 1, m.CANDIDATES // 2 - 2, m.CANDIDATES - 1)
    near = sorted({k for k in picks if 0 <= k < m.CANDIDATES})
    ops = [("R", m.ADDR_STATUS), ("R", m.ADDR_WINDOW), ("R", m.ADDR_MARGIN)]
    return ops + [("R", m.ADDR_SUM + k) for k in near]


def locked(bench):
    return bench.core.window.lock


def released_for(edges):
    return lambda bench: bench.core.window.lock and bench.released_since_lock >= edges


def frame_locked(bench):
    return bench.core.frame_sync.state == m.LOCK


def lock_after(edge):
    def stop(bench):
        return bench.core.window.lock and any(n > edge for n in bench.event_edges("block lock"))
    return stop


def acquire(bench, config, channel, gaps=None, release=600, limit=30000):
    bench.traffic(channel, locked, limit, gaps)
    bench.check(bench.core.window.kstar == config.expected_best(),
                f"locked at candidate {bench.core.window.kstar}, expected {config.expected_best()}")
    bench.traffic(channel, released_for(release), 4000, gaps)


def start(bench, config):
    bench.reset(RESET_EDGES)
    bench.quiet_ops(config.writes())


def new_bench(name, seed, beats, position=None, offset=None, phase="quick", noise=0.0,
              rho=None, extremes=0.1, channel_extremes=0.05, dominant=None, thresholds=None):
    bench = Bench(name, seed)
    if phase == "quick":
        phase = int(bench.rng.choice([0, 62, 63]))
    config = Config(bench.rng, position, offset, phase, dominant, thresholds)
    tx = Transmitter(bench.rng, config, beats, noise, extremes, extremes)
    if rho is None:
        rho_x = int(bench.rng.integers(1, 4))
        rho_y = int(bench.rng.choice([r for r in (1, 2, 3) if r != rho_x]))
        rho = (rho_x, rho_y)
    channel = Channel(np.random.default_rng(seed + 1), tx, rho[0], rho[1], channel_extremes)
    return bench, config, channel


def relock(bench, config, channel, drop, turn_x=0, rho=None, release=600, limit=16000):
    p = bench.core.frame_sync.pos
    channel.drop(drop)
    if rho is None:
        channel.rho_x = (channel.rho_x + turn_x) % 4
    else:
        channel.rho_x, channel.rho_y = rho
    slip = bench.edge
    bench.traffic(channel, lock_after(slip), limit)
    bench.check(bench.core.frame_sync.pos == (p - drop) % 64,
                f"relocked at position {bench.core.frame_sync.pos}")
    bench.check(bench.core.window.kstar == config.expected_best(), "relocked at wrong candidate")
    lock = max(bench.event_edges("block lock"))
    early = [e for e in bench.release_inputs if e >= slip and e + m.OUT_DELAY < lock]
    bench.check(not early, f"beats after the slip released before relock: {early[:3]}")
    last = max(e + m.OUT_DELAY for e in bench.release_inputs if e + m.OUT_DELAY < lock)
    bench.traffic(channel, released_for(release), 4000)
    return ("slip", slip, "last_old_release", last, "drop", drop)


def hold_windows(bench, channel, windows):
    bench.traffic(channel, lambda b: b.windows >= windows, 40000)
    bench.check(bench.switches == 1, "rotation switched after the first resolution")
    bench.traffic(channel, released_for(bench.released_since_lock + 200), 1000)
    bench.check(len(bench.event_edges("block lock")) == 1, "block lock dropped")


# cases

def full_west_in_window(bench, level):
    # the window about to be read holds boundary beats with a full western half
    first = bench.edge - m.WINDOW_ENTRIES * m.PERIOD_BEATS
    full = [n for n, seen in bench.full_west if n >= first and seen == level]
    bench.check(len(full) >= 2, f"{len(full)} beats with 16 western lanes of level {level}")
    return ("full_west", len(full), "level", level)


def plant_decoy(tx, decoy, hit_period):
    # The decoy copies the pilot until the period in which the pilot would hit,
    # so it hits first, and then breaks the sequence by a quarter turn of X.
    pilot = tx.config.position
    periods = np.arange(hit_period - m.HUNT_MATCHES, hit_period + 2)
    tx.data[64 * periods + decoy] = tx.data[64 * periods + pilot]
    broken = 64 * periods[-1] + decoy
    xi, xq = m.rotate(tx.data[broken, 0], tx.data[broken, 1], 1)
    tx.data[broken, :2] = (xi, xq)

    # the channel keeps the decoy's signs as it keeps a pilot's
    tx.pilot[64 * periods + decoy] = True


def case_acquire(name, seed, decoy=3):
    rng = np.random.default_rng(seed + 4)
    offset = int(rng.choice([int(o) for o in m.OFFSETS if not -4 <= o <= 0]))

    # period of the pilot's hit without the decoy
    bench, config, channel = new_bench(name, seed, 26000, phase=None, offset=offset, dominant=2)
    start(bench, config)
    bench.traffic(channel, lambda b: b.core.frame_sync.state != m.HUNT, 20000)
    hit_period = (channel.cursor - 1 - config.position) // 64
    first_hit = bench.edge - 1

    bench, config, channel = new_bench(name, seed, 26000, phase=None, offset=offset, dominant=2)
    plant_decoy(channel.tx, decoy, hit_period)
    start(bench, config)
    acquire(bench, config, channel)
    steps = [(n, text) for n, text in bench.events
             if text.startswith("hit at") or text == "confirm failure"]
    bench.check([text for _, text in steps[:3]] == [f"hit at {decoy}", "confirm failure",
                                                     f"hit at {config.position}"],
                f"frame sync steps {steps[:3]}")
    beats_ahead = config.position // 8 - decoy // 8
    bench.check(first_hit - steps[0][0] == beats_ahead, "decoy hit not in the pilot's hit period")
    bench.check(steps[1][0] - steps[0][0] == m.PERIOD_BEATS, "confirm did not fail at once")
    bench.check((steps[2][0] - steps[1][0]) // m.PERIOD_BEATS == m.HUNT_MATCHES - 1,
                "pilot counter not restarted by the confirm failure")
    full = full_west_in_window(bench, 2)
    bench.quiet_ops(full_reads())
    return bench, config, [("decoy", decoy, "hit", steps[0][0], "failure", steps[1][0],
                            "pilot_hit", steps[2][0]), full]


def case_noise(name, seed, noise=0.02):
    def build(sum_limit, margin_limit):
        bench, config, channel = new_bench(name, seed, 40000, noise=noise)
        config.sum_limit, config.margin_limit = sum_limit, margin_limit
        start(bench, config)
        return bench, config, channel

    # window statistics with lock disabled
    bench, config, channel = build(0, 0xFFFF)
    bench.traffic(channel, lambda b: b.windows >= 4, 40000)
    seen = bench.full_windows
    best = config.expected_best()
    bench.check(all(k == best for k, _, _ in seen), "noise moves the best candidate")
    sum_limit = min(0xFFFF, max(s for _, s, _ in seen) * 5 // 4 + 16)
    margin_limit = min(g for _, _, g in seen) // 2

    bench, config, channel = build(sum_limit, margin_limit)
    acquire(bench, config, channel, release=100)
    hold_windows(bench, channel, 4)
    bench.quiet_ops(short_reads(bench))
    return bench, config, [("limits", sum_limit, margin_limit)]


def case_relock(name, seed):
    bench, config, channel = new_bench(name, seed, 36000, position=int(
        np.random.default_rng(seed + 4).integers(20, 64)), rho=(1, 2), dominant=1,
        thresholds=(28, 70, 100))
    start(bench, config)
    acquire(bench, config, channel)
    drop = int(bench.rng.integers(5, bench.core.frame_sync.pos + 1))
    note = relock(bench, config, channel, drop, turn_x=1)
    full = full_west_in_window(bench, 1)
    bench.quiet_ops(full_reads())
    return bench, config, [note, full]


def window_reads():
    ops = [("R", m.ADDR_STATUS), ("R", m.ADDR_WINDOW), ("R", m.ADDR_MARGIN)]
    return ops + [("R", m.ADDR_SUM + k) for k in range(m.CANDIDATES)]


def outside_capture(bench, config, channel, offset, nearest):
    # same pilots, data blocks at an offset that no candidate tests
    defaults = m.RegisterFile()
    outside = copy.copy(config)
    outside.offset = offset
    outside.thresholds = defaults.thresholds()
    outside.weights = defaults.weights().tolist()
    outside.targets = defaults.targets().tolist()
    channel.tx = Transmitter(bench.rng, outside, channel.tx.data.shape[0] // m.SYMBOLS)

    # registers back to their reset values, which restarts the window
    addresses = (m.ADDR_LOCK_LIMIT, m.ADDR_SLICER, m.ADDR_WEIGHT, m.ADDR_TARGET)
    bench.quiet_ops([("W", a, m.RW_RESET[a]) for a in addresses])
    restart = bench.edge
    seen = len(bench.full_windows)
    bench.traffic(channel, lock_after(restart), 4000)
    bench.traffic(channel, released_for(300), 4000)

    # a block one data amplitude off differs by one amplitude at each end, so
    # unit weights give it a score of 0 or 2
    core = bench.core
    windows = bench.full_windows[seen:]
    best = nearest + m.CANDIDATES // 2
    bench.check({k for k, _, _ in windows} == {best}, f"outside {offset} picked {windows[:3]}")
    bench.check(max(s for _, s, _ in windows) <= 2 * m.WINDOW_ENTRIES, "best sum above 512")
    bench.check(min(g for _, _, g in windows) >= core.regs.margin_limit(), "margin test refused")
    lock = min(n for n in bench.event_edges("block lock") if n > restart)

    # released start flags one data amplitude from the true boundary
    pos = core.frame_sync.pos
    flag = m.release_start(pos, best)
    true_start = (4 * (pos + 1) + offset) % 256
    early, late = sorted((flag, true_start), key=lambda a: (a - true_start + 128) % 256)
    pilot = {(4 * pos + i) % 256 for i in range(4)}
    between = {(early + i) % 256 for i in range((late - early) % 256)}
    bench.check(len(between - pilot) == 1, f"start flag {flag}, true boundary {true_start}")
    starts = {int(line[2:10], 16) for line in bench.expect[lock:] if line[0] == "1"} - {0}
    bench.check(starts == {1 << (flag % 32)}, f"released start flags {starts}")

    bench.quiet_ops(window_reads())
    return ("outside", offset, "restart", restart, "block", lock, "start", flag,
            "true", true_start, "best_sum", windows[-1][1], "margin", windows[-1][2])


def case_tie(name, seed, position, outside, nearest):
    bench, config, channel = new_bench(name, seed, 20000, position=position, offset=0)
    start(bench, config)
    acquire(bench, config, channel)
    bench.check(bench.core.window.kstar == m.CANDIDATES // 2, "tie not resolved to offset 0")
    sums = bench.core.window.sums
    bench.check(len(set(int(s) for s in sums[m.PILOT_CLASS])) == 1, "pilot class sums differ")
    bench.quiet_ops(window_reads())
    note = outside_capture(bench, config, channel, outside, nearest)
    return bench, config, [note]


def case_neg128(name, seed):
    position = int(np.random.default_rng(seed + 4).integers(40, 64))
    bench, config, channel = new_bench(name, seed, 30000, position=position, rho=(1, 3),
                                       extremes=0.5, channel_extremes=0.3)
    start(bench, config)
    acquire(bench, config, channel, release=400)
    note = relock(bench, config, channel, int(bench.rng.integers(5, 30)), rho=(2, 0),
                  release=400)
    bench.quiet_ops(short_reads(bench))
    return bench, config, [note]


def case_slip(name, seed):
    position = int(np.random.default_rng(seed + 4).integers(1, 64))
    bench, config, channel = new_bench(name, seed, 36000, position=position)
    start(bench, config)
    acquire(bench, config, channel)
    before = m.release_start(bench.core.frame_sync.pos, bench.core.window.kstar)
    note = relock(bench, config, channel, 1)
    after = m.release_start(bench.core.frame_sync.pos, bench.core.window.kstar)
    bench.check(after == (before - 4) % 256, "start flag did not follow the slip")
    bench.quiet_ops(short_reads(bench))
    return bench, config, [note, ("start", before, after)]


def case_rotswitch(name, seed):
    bench, config, channel = new_bench(name, seed, 36000, rho=(3, 1))
    start(bench, config)
    acquire(bench, config, channel, release=300)

    # phase step on X, invisible to frame sync
    channel.rho_x = (channel.rho_x + 1) % 4
    step = bench.edge
    bench.traffic(channel, lock_after(step), 20000)
    unresolved = min(n for n in bench.event_edges("rotation unresolved") if n >= step)
    bench.check(unresolved - step <= m.ROTATION_MISSES * m.PERIOD_BEATS + 4,
                f"rotation unresolved only at {unresolved}")
    bench.check(not bench.event_edges("frame loss"), "frame lock dropped")
    bench.check(bench.switches == 3, "expected one switch at the misses and one at the new rotation")
    bench.check(bench.core.resolver.rho_x == channel.rho_x, "switched to the wrong rotation")
    lock = max(bench.event_edges("block lock"))
    early = [e for e in bench.release_inputs if e >= step and e + m.OUT_DELAY < lock]
    bench.check(not early, f"beats after the step released before relock: {early[:3]}")
    last = max(e + m.OUT_DELAY for e in bench.release_inputs if e + m.OUT_DELAY < lock)

    bench.traffic(channel, released_for(400), 4000)
    wrong = [e for e in bench.release_inputs if e >= step and bench.rotations[e][0] != channel.rho_x]
    bench.check(not wrong, f"released beats with the old rotation: {wrong[:3]}")

    # phase step on Y, which the misses of Y alone must catch
    channel.rho_y = (channel.rho_y + 1) % 4
    step_y = bench.edge
    bench.traffic(channel, lambda b: not b.core.window.lock, 200)
    unresolved_y = min(n for n in bench.event_edges("rotation unresolved") if n >= step_y)
    bench.check(unresolved_y - step_y <= m.ROTATION_MISSES * m.PERIOD_BEATS + 4,
                f"Y unresolved only at {unresolved_y}")
    bench.check(bench.core.resolver.resolved_x and not bench.core.resolver.resolved_y,
                "Y step did not leave X alone resolved")
    bench.run_edges(channel, 300)
    late = [e for e in bench.release_inputs if e >= step_y]
    bench.check(not late, f"beats after the Y step released: {late[:3]}")
    bench.check(not bench.event_edges("frame loss"), "frame lock dropped")
    bench.quiet_ops(short_reads(bench))
    return bench, config, [("step", step, "unresolved", unresolved, "last_old_release", last),
                           ("step_y", step_y, "unresolved", unresolved_y)]


def case_regs(name, seed):
    bench, config, channel = new_bench(name, seed, 20000, position=23, offset=3)
    bench.reset(RESET_EDGES)

    # reset values, including unused addresses
    rw = sorted(m.RW_MASK)
    ops = [("R", a) for a in [m.ADDR_ID] + rw + [m.ADDR_STATUS, m.ADDR_WINDOW, m.ADDR_MARGIN]]
    last = m.ADDR_SUM + m.CANDIDATES - 1
    above = (m.ADDR_SUM + m.CANDIDATES, m.ADDR_SCORE + (m.CANDIDATES + 3) // 4,
             m.ADDR_BINS + m.CANDIDATES)
    ops += [("R", a) for a in (m.ADDR_SUM, last, above[0], 0x3F, above[1], 0x47, above[2], 0x7F)]
    ops += [("R", a) for a in (0x05, 0x07, 0x13, 0x1F, 0x48, 0x5F, 0x80, 0xA7, 0xFF)]

    # read-write registers, unused bits read 0
    for address in rw:
        ops += [("W", address, 0xFFFFFFFF), ("R", address)]

    # read-only and unlisted writes are ignored
    for address in (m.ADDR_ID, m.ADDR_STATUS, m.ADDR_WINDOW, m.ADDR_MARGIN, 0x23, 0x05, 0x90):
        ops += [("W", address, 0xFFFFFFFF), ("R", address)]
    ops += [("W", 0x41, 0xFFFFFFFF), ("W", 0x62, 0xFFFFFFFF)]

    # working values
    ops += config.writes() + [("R", a) for a in rw]
    bench.quiet_ops(ops)
    acquire(bench, config, channel, release=300)

    # slicer write right after the winning candidate opened a block
    pilot_beat = bench.core.frame_sync.pos // 8
    best = bench.core.window.kstar
    beta, _ = m.boundaries(bench.core.frame_sync.pos)
    phase = int(beta[best])
    bench.traffic(channel, lambda b: b.core.ingress.in_valid and b.core.ingress.in_phase == phase,
                  16)
    write = bench.edge
    bench.quiet_ops([("W", m.ADDR_SLICER, config.slicer_word()), ("R", m.ADDR_STATUS),
                     ("R", m.ADDR_WINDOW), ("R", m.ADDR_MARGIN)])
    bench.traffic(channel, lock_after(write), 6000)

    # the first boundary of a candidate after the write closes its cut block,
    # so its score counts from its second boundary on
    def beats_after_write(f):
        return (f - phase - 1) % m.PERIOD_BEATS + 1

    first_entry = beats_after_write((pilot_beat + 1) % m.PERIOD_BEATS)
    entries = [first_entry + m.PERIOD_BEATS * i for i in range(3)]
    expected = [np.array([e - beats_after_write(b) >= m.PERIOD_BEATS for b in beta])
                for e in entries]
    applied = bench.ops[-4][0] + APPLY_DELAY
    flags = [f for n, f in bench.entry_flags if n > applied][:3]
    bench.check(len(flags) == 3 and all(np.array_equal(f, x) for f, x in zip(flags, expected)),
                f"entry flags after the write {flags}, expected {expected}")
    cut = next(i for i, e in enumerate(entries) if e >= beats_after_write(beta[best]))
    bench.check(not flags[cut][best] and flags[cut + 1].all(),
                f"entry {cut} after the write, which holds the winner's cut block, counted")

    bench.traffic(channel, released_for(300), 4000)
    bench.quiet_ops(full_reads())

    # scores keep the settings of their blocks' close
    targets = [min(255, t + 9) for t in config.targets]
    weights = [w % 15 + 1 for w in config.weights]
    score_reads = [("R", m.ADDR_SCORE + j) for j in range((m.CANDIDATES + 3) // 4)]
    bench.quiet_ops([("W", m.ADDR_TARGET, sum(t << (8 * j) for j, t in enumerate(targets)))]
                    + score_reads
                    + [("W", m.ADDR_WEIGHT, sum(w << (4 * j) for j, w in enumerate(weights)))]
                    + score_reads)
    return bench, config, [("slicer_write", write)]


def case_gaps(name, seed):
    bench, config, channel = new_bench(name, seed, 26000, phase=None)
    junk = np.random.default_rng(seed + 2)
    bench.junk = lambda: junk.integers(-128, 128, size=m.LANES).astype(np.int16)
    gaps = Gaps(np.random.default_rng(seed + 3))
    start(bench, config)
    first = bench.edge
    acquire(bench, config, channel, gaps=gaps)
    last = bench.edge
    bench.quiet_ops(full_reads())
    valid = sum(1 for line in bench.stim[first:last] if int(line[0], 16) & 1)
    return bench, config, [("valid_share", round(valid / (last - first), 3))]


def hunt_slips(config, cursor):
    pilot = cursor + (config.position - cursor) % 64
    period = (pilot - config.position) // 64
    return -(config.phase + period) % 64


def case_resets(name, seed):
    bench, config, channel = new_bench(name, seed, 20000)
    start(bench, config)
    acquire(bench, config, channel, release=300)

    # The reset is placed where the hunt after it needs exactly one slip. The eight
    # periods before reprogramming spend that slip, so frame lock follows quickly.
    wait = 0
    while hunt_slips(config, channel.cursor // 8 * 8 + 8 * (wait + 8 + 3)) != 1:
        wait += 1
    bench.offer(channel, wait)
    fall = bench.edge
    bench.offer(channel, 8, rst_n=0)
    rise = bench.edge
    bench.offer(channel, 3 + 64)
    valid = [line[0] for line in bench.expect[fall:fall + 4]]
    bench.check(valid == ["1", "1", "1", "0"], f"sym_out_valid around the reset: {valid}")
    bench.check(bench.core.ingress.count == 0 and bench.core.frame_sync.state == m.HUNT,
                "beats at edges 1 to 3 after release were not dropped")

    # partial reacquisition
    bench.quiet_ops(config.writes())
    bench.traffic(channel, frame_locked, 2000)
    bench.run_edges(channel, 300)
    bench.idle(100)
    return bench, config, [("reset", fall, rise, rise + 3)]


def case_workload(name, seed):
    bench, config, channel = new_bench(name, seed, 40000, rho=(0, 0))
    start(bench, config)
    acquire(bench, config, channel, release=100)
    hold_windows(bench, channel, 4)
    last = bench.edge - 1
    first = last
    while bench.expect[first - 1][0] == "1":
        first -= 1
    bench.check(last - first + 1 >= 1000, "figure window too short")
    bench.quiet_ops(short_reads(bench))
    return bench, config, [("figure_window", first, last), ("latency_check", 1)]


# event counters

def events(bench):
    return bench.core.read(m.ADDR_EVENTS)


def forecast(bench, channel, stop, limit):
    # edge at which stop first holds, from a copy of the bench and channel
    trial, trial_channel = copy.deepcopy((bench, channel))
    trial.traffic(trial_channel, stop, limit)
    return trial.edge - 1


def corrupt_pilots(channel, periods_ahead=1):
    # X of each pilot turns one quarter further than the one before, so the
    # differential misses four periods running and the fifth pilot matches again
    tx = channel.tx
    position = tx.config.position
    first = channel.cursor + (position - channel.cursor) % 64 + 64 * periods_ahead
    for j in range(m.LOSS_MISSES):
        symbol = first + 64 * j
        xi, xq = m.rotate(tx.data[symbol, 0], tx.data[symbol, 1], j + 1)
        tx.data[symbol, :2] = (xi, xq)
    return first


def frame_loss(bench, channel, relock=True):
    corrupt_pilots(channel)
    bench.traffic(channel, lambda b: not frame_locked(b), 1000)
    loss = bench.edge - 1
    bench.check(loss in bench.event_edges("frame loss"), "corrupted pilots did not drop frame lock")
    if relock:
        bench.traffic(channel, frame_locked, 400)
    return loss


def placed_restart(bench, channel, address, value, lead=200):
    # a restart write in traffic, then block lock again
    before = events(bench)
    serve = bench.edge + lead
    bench.place_write(serve, address, value)
    bench.traffic(channel, lambda b: not b.core.window.lock, lead + 20)
    fall = bench.edge - 1
    bench.check(fall == serve + 5, f"block lock fell at {fall} after the write at {serve}")
    bench.traffic(channel, lock_after(serve), 6000)
    bench.traffic(channel, released_for(200), 4000)
    bench.check(events(bench) == before + 0x100, f"restart at {serve} gave events {events(bench):08x}")
    return serve


def events_reads():
    return [("R", m.ADDR_EVENTS), ("R", m.ADDR_STATUS), ("R", m.ADDR_EVENTS)]


def case_evflags(name, seed):
    bench, config, channel = new_bench(name, seed, 60000, rho=(1, 3))
    start(bench, config)
    acquire(bench, config, channel, release=200)
    bench.check(events(bench) == 0, "events counted during acquisition")
    bench.quiet_ops(events_reads())

    # block lock lost to restarts by SLICER, WEIGHT and TARGET
    writes = [(m.ADDR_SLICER, config.slicer_word()), (m.ADDR_WEIGHT, config.weight_word()),
              (m.ADDR_TARGET, config.target_word())]
    served = [placed_restart(bench, channel, address, value) for address, value in writes]
    bench.quiet_ops(events_reads())

    # resolved_x, then resolved_y, lost to rotation misses
    steps = []
    for axis in ("x", "y"):
        if axis == "x":
            channel.rho_x = (channel.rho_x + 1) % 4
        else:
            channel.rho_y = (channel.rho_y + 1) % 4
        steps.append(bench.edge)
        bench.traffic(channel, lock_after(steps[-1]), 20000)
        bench.traffic(channel, released_for(200), 4000)
        bench.quiet_ops(events_reads())
    bench.check(not bench.event_edges("frame loss"), "frame lock dropped at a rotation step")
    bench.check(events(bench) == 0x01010500, f"after the rotation steps {events(bench):08x}")

    # frame loss by corrupted pilots, counted in all four fields
    loss = frame_loss(bench, channel)
    bench.run_edges(channel, 200)
    bench.check(events(bench) == 0x02020601, f"after the frame loss {events(bench):08x}")
    bench.quiet_ops(events_reads())
    return bench, config, [("restarts", *served), ("steps", *steps), ("loss", loss)]


def case_evclear(name, seed):
    bench, config, channel = new_bench(name, seed, 30000, rho=(2, 1))
    start(bench, config)
    acquire(bench, config, channel, release=200)
    serve = placed_restart(bench, channel, m.ADDR_TARGET, config.target_word())

    # clear served on the edge that sees resolved_x fall, one edge after
    # frame lock fell, so frame_lock reads 0 and the others 1
    before = events(bench)
    corrupt_pilots(channel)
    fall = forecast(bench, channel, lambda b: events(b) & 0x00FF0000 != before & 0x00FF0000, 1000)
    bench.place_write(fall, m.ADDR_EVENTS, 0xFFFFFFFF)
    bench.traffic(channel, lambda b: b.edge > fall + 8, 1000)
    bench.check(events(bench) == 0x01010100, f"clear meeting the fall gave {events(bench):08x}")
    bench.quiet_ops(events_reads())

    # a write of 0, then one whose bits 3:0 select block and x, at counts of 0
    bench.quiet_ops([("W", m.ADDR_EVENTS, 0x00000000), ("R", m.ADDR_EVENTS),
                     ("W", m.ADDR_EVENTS, 0xA5C3_0F96), ("R", m.ADDR_EVENTS)])

    # frame lock alone, clear served on its fall
    bench.traffic(channel, frame_locked, 1000)
    bench.run_edges(channel, 64)
    corrupt_pilots(channel)
    frame_fall = forecast(bench, channel, lambda b: events(b) & 0xFF, 1000)
    bench.place_write(frame_fall, m.ADDR_EVENTS, 0x1)
    bench.traffic(channel, lambda b: b.edge > frame_fall + 8, 1000)
    bench.check(events(bench) == 0x00000001, f"clear meeting the frame fall gave {events(bench):08x}")
    bench.quiet_ops(events_reads())

    # a clear one edge after the fall
    bench.traffic(channel, frame_locked, 1000)
    bench.run_edges(channel, 64)
    corrupt_pilots(channel)
    late = forecast(bench, channel, lambda b: events(b) & 0xFF == 2, 1000) + 1
    bench.place_write(late, m.ADDR_EVENTS, 0xFFFFFFFF)
    bench.traffic(channel, lambda b: b.edge > late + 8, 1000)
    bench.check(events(bench) == 0, f"clear after the frame fall gave {events(bench):08x}")
    bench.quiet_ops(events_reads())
    return bench, config, [("restart", serve), ("clear_on_resolved_fall", fall),
                           ("clear_on_frame_fall", frame_fall), ("clear_after_frame_fall", late)]


def case_evsaturate(name, seed, losses=258):
    bench, config, channel = new_bench(name, seed, 48000, rho=(0, 0))
    start(bench, config)
    bench.traffic(channel, frame_locked, 6000)
    for loss in range(1, losses + 1):
        frame_loss(bench, channel)
        bench.check(events(bench) == min(loss, m.EVENT_LIMIT), f"loss {loss} reads {events(bench):08x}")
        if loss in (1, 254, 255, losses):
            bench.quiet_ops([("R", m.ADDR_EVENTS)])
            bench.traffic(channel, frame_locked, 100)

    # clear from saturation, then count again
    bench.quiet_ops([("W", m.ADDR_EVENTS, 0xFFFFFFFF), ("R", m.ADDR_EVENTS)])
    frame_loss(bench, channel)
    bench.quiet_ops([("R", m.ADDR_EVENTS), ("R", m.ADDR_STATUS)])
    bench.check(events(bench) == 1, "no count after the clear")
    return bench, config, [("losses", losses)]


def case_evresets(name, seed):
    bench, config, channel = new_bench(name, seed, 50000, rho=(3, 2))
    start(bench, config)
    acquire(bench, config, channel, release=200)
    placed_restart(bench, channel, m.ADDR_WEIGHT, config.weight_word())
    bench.quiet_ops(events_reads())

    # core reset alone with every flag high and the beats still coming
    bench.run_edges(channel, 300)
    bench.check(bench.core.read(m.ADDR_STATUS) & 0x300007 == 0x300007, "flags not all high")
    fall = bench.edge
    bench.offer(channel, 10, rst_n=0)
    rise = bench.edge
    bench.run_edges(channel, 600)
    bench.check(events(bench) == 0, f"core reset left events {events(bench):08x}")
    bench.quiet_ops(events_reads())

    # reacquisition, and a restart so that the counts after the vectors are not 0
    bench.quiet_ops(config.writes())
    acquire(bench, config, channel, release=200)
    placed_restart(bench, channel, m.ADDR_SLICER, config.slicer_word())
    bench.quiet_ops(events_reads())
    final = events(bench)
    bench.check(final == 0x100 and bench.core.window.lock, "state at the end of the vectors")
    return bench, config, [("reset", fall, rise), ("events_suite", final)]


def fall_edge(bench, channel, field):
    # edge that counts the next fall of a field's flag
    bench.check(bench.core.events.seen[field], f"flag of field {field} is low")
    return forecast(bench, channel, lambda b: not b.core.events.seen[field], 1000)


def case_evclearall(name, seed):
    bench, config, channel = new_bench(name, seed, 24000, rho=(1, 2))
    start(bench, config)
    acquire(bench, config, channel, release=200)
    placed_restart(bench, channel, m.ADDR_SLICER, config.slicer_word())
    frame_loss(bench, channel)
    bench.run_edges(channel, 200)
    bench.check(events(bench) == 0x01010201, f"before the clear {events(bench):08x}")
    bench.quiet_ops(events_reads())

    # a write of 0 clears all four
    bench.quiet_ops([("W", m.ADDR_EVENTS, 0x00000000), ("R", m.ADDR_EVENTS)])
    bench.check(events(bench) == 0, f"write of 0 left {events(bench):08x}")

    # bits above 3 select nothing
    frame_loss(bench, channel)
    bench.run_edges(channel, 200)
    counted = events(bench)
    bench.quiet_ops([("R", m.ADDR_EVENTS), ("W", m.ADDR_EVENTS, 0xFFFFFFF0), ("R", m.ADDR_EVENTS)])
    bench.check(counted == 0x01 and events(bench) == 0, f"write of fffffff0 after {counted:08x}")
    return bench, config, []


def case_evclearone(name, seed):
    bench, config, channel = new_bench(name, seed, 24000, rho=(2, 3))
    start(bench, config)
    acquire(bench, config, channel, release=200)
    placed_restart(bench, channel, m.ADDR_WEIGHT, config.weight_word())
    bench.quiet_ops(events_reads())

    # frame cleared on the edge that counts the falls of x and y, and block
    # counts four edges later
    corrupt_pilots(channel)
    serve = fall_edge(bench, channel, 2)
    bench.place_write(serve, m.ADDR_EVENTS, 0x1)
    bench.traffic(channel, lambda b: b.edge > serve + 8, 1000)
    bench.check(events(bench) == 0x01010200, f"frame clear among the falls gave {events(bench):08x}")
    bench.quiet_ops(events_reads())

    # the other counters one at a time
    ops = []
    for select in (0x8, 0x2, 0x4):
        ops += [("W", m.ADDR_EVENTS, 0x5A5A5A50 | select), ("R", m.ADDR_EVENTS)]
    bench.quiet_ops(ops)
    bench.check(events(bench) == 0, f"single clears left {events(bench):08x}")
    return bench, config, [("clear_on_resolved_fall", serve)]


def case_evclearedge(name, seed):
    bench, config, channel = new_bench(name, seed, 36000, rho=(3, 1))
    start(bench, config)
    acquire(bench, config, channel, release=200)
    placed_restart(bench, channel, m.ADDR_TARGET, config.target_word())
    loss = frame_loss(bench, channel, relock=False)
    bench.traffic(channel, lock_after(loss), 30000)
    bench.traffic(channel, released_for(200), 4000)
    bench.check(events(bench) == 0x01010201, f"after the first loss {events(bench):08x}")
    bench.quiet_ops(events_reads())

    # x cleared on the edge that counts its fall, with y counted there too
    corrupt_pilots(channel)
    serve = fall_edge(bench, channel, 2)
    bench.place_write(serve, m.ADDR_EVENTS, 0xC3C3C304)
    bench.traffic(channel, lambda b: b.edge > serve + 8, 1000)
    bench.check(events(bench) == 0x02010302, f"x clear on its fall gave {events(bench):08x}")
    bench.quiet_ops(events_reads())
    return bench, config, [("loss", loss), ("clear_on_resolved_fall", serve)]


def case_evclearsat(name, seed, losses=256):
    bench, config, channel = new_bench(name, seed, 60000, rho=(1, 1))
    start(bench, config)
    acquire(bench, config, channel, release=200)
    for loss in range(1, losses):
        frame_loss(bench, channel)
    bench.run_edges(channel, 64)
    bench.check(events(bench) == 0x010101FF, f"after {losses - 1} losses {events(bench):08x}")
    bench.quiet_ops(events_reads())

    # block and x cleared on the edge that counts a frame fall at 255
    corrupt_pilots(channel)
    serve = fall_edge(bench, channel, 0)
    bench.place_write(serve, m.ADDR_EVENTS, 0x6)
    bench.traffic(channel, lambda b: b.edge > serve + 8, 1000)
    bench.check(events(bench) == 0x010000FF, f"clear beside the saturated frame gave {events(bench):08x}")
    bench.quiet_ops(events_reads())

    # y, then frame, then one more loss
    bench.quiet_ops([("W", m.ADDR_EVENTS, 0x8), ("R", m.ADDR_EVENTS),
                     ("W", m.ADDR_EVENTS, 0x1), ("R", m.ADDR_EVENTS)])
    bench.traffic(channel, frame_locked, 1000)
    bench.run_edges(channel, 64)
    frame_loss(bench, channel)
    bench.quiet_ops([("R", m.ADDR_EVENTS), ("R", m.ADDR_STATUS)])
    bench.check(events(bench) == 1, f"no count after the clears: {events(bench):08x}")
    return bench, config, [("losses", losses), ("clear_on_frame_fall", serve)]



def case_marginlock(name, seed):
    bench, config, channel = new_bench(name, seed, 24000)
    start(bench, config)
    acquire(bench, config, channel, release=200)
    bench.quiet_ops(short_reads(bench))
    held = config.sum_limit | (config.margin_limit << 16)

    # a margin limit that no entry meets clears block lock at the next entry
    serve = bench.edge + 200
    bench.place_write(serve, m.ADDR_LOCK_LIMIT, 0xFFFF0000 | config.sum_limit)
    bench.traffic(channel, lambda b: not b.core.window.lock, 300)
    fall = bench.edge - 1
    bench.check(fall <= serve + 24, f"block lock fell at {fall} after the write at {serve}")
    bench.run_edges(channel, 600)
    bench.check(not bench.core.window.lock, "the margin limit let block lock rise")
    bench.quiet_ops(short_reads(bench))

    # the old value locks again at the next entry
    serve = bench.edge + 200
    bench.place_write(serve, m.ADDR_LOCK_LIMIT, held)
    bench.traffic(channel, lambda b: b.core.window.lock, 300)
    bench.traffic(channel, released_for(200), 4000)
    bench.quiet_ops(short_reads(bench))
    return bench, config, [("margin_fall", fall)]


CASES = {
    "acquire": (case_acquire, 101),
    "noise": (case_noise, 202),
    "relock": (case_relock, 303),
    "tie7": (lambda name, seed: case_tie(name, seed, 7, 4, 3), 404),
    "tie63": (lambda name, seed: case_tie(name, seed, 63, -5, 0), 505),
    "neg128": (case_neg128, 606),
    "slip": (case_slip, 707),
    "rotswitch": (case_rotswitch, 808),
    "regs15": (case_regs, 909),
    "gaps": (case_gaps, 1010),
    "resets": (case_resets, 1111),
    "workload": (case_workload, 1212),
    "evflags": (case_evflags, 1313),
    "evclear": (case_evclear, 1414),
    "evsaturate": (case_evsaturate, 1515),
    "evresets": (case_evresets, 1616),
    "evclearall": (case_evclearall, 1717),
    "evclearone": (case_evclearone, 1818),
    "evclearedge": (case_evclearedge, 1919),
    "evclearsat": (case_evclearsat, 2020),
    "marginlock": (case_marginlock, 2121),
}

CASE_FILE_KEYS = ("figure_window", "latency_check", "events_suite")


def generate(name, root=None):
    function, seed = CASES[name]
    bench, config, notes = function(name, seed)
    bench.write([item for item in notes if item[0] in CASE_FILE_KEYS], root)
    return bench, config, notes


def summary(name, bench, config, notes):
    lines = [f"{name}: {bench.edge} edges, p={config.position} offset={config.offset} "
             f"phase={config.phase} expected k={config.expected_best()}"]
    lines += [f"  {n:6d} {text}" for n, text in bench.events]
    lines += [f"  note {' '.join(str(v) for v in item)}" for item in notes]
    if bench.full_windows:
        sums = [s for _, s, _ in bench.full_windows]
        margins = [g for _, _, g in bench.full_windows]
        lines.append(f"  full windows: best sum {min(sums)}..{max(sums)}, "
                     f"margin {min(margins)}..{max(margins)}, "
                     f"limits {config.sum_limit}/{config.margin_limit}")
    extremes = sorted(bench.extremes.items())
    lines += ["  released -128 " + " ".join(f"{c}@{r}:{v}" for (c, r), v in extremes)]
    return "\n".join(lines)


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="case folder")
    parser.add_argument("names", nargs="*", help="cases, default all")
    options = parser.parse_args(arguments)
    for name in options.names or list(CASES):
        begin = time.time()
        bench, config, notes = generate(name, options.out)
        print(summary(name, bench, config, notes), flush=True)
        print(f"  generated in {time.time() - begin:.1f} s", flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
