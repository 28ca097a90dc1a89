import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cases  # noqa: E402
import psa_model as m  # noqa: E402


# quadrant and rotation

@pytest.mark.parametrize("i, q, expected", [
    (5, 5, 0), (-5, 5, 1), (-5, -5, 2), (5, -5, 3),
    (0, 0, 0), (-128, 0, 1), (0, -1, 3), (-1, -128, 2),
])
def test_quadrant_table(i, q, expected):
    assert m.quadrant(i, q) == expected


@pytest.mark.parametrize("turns, expected", [
    (0, (10, 20)), (1, (-20, 10)), (2, (-10, -20)), (3, (20, -10)),
])
def test_rotation(turns, expected):
    i, q = m.rotate(10, 20, turns)
    assert (int(i), int(q)) == expected


@pytest.mark.parametrize("i, q, turns, expected", [
    (-128, 5, 2, (127, -5)),
    (3, -128, 1, (127, 3)),
    (-128, 7, 3, (7, 127)),
    (-128, -128, 2, (127, 127)),
    (-128, -128, 1, (127, -128)),
])
def test_rotation_saturates(i, q, turns, expected):
    a, b = m.rotate(i, q, turns)
    assert (int(a), int(b)) == expected


def test_rotation_adds_to_quadrant():
    for i, q in [(90, 80), (-90, 80), (-90, -80), (90, -80), (-128, 60), (60, -128)]:
        for turns in range(4):
            a, b = m.rotate(i, q, turns)
            assert m.quadrant(a, b) == (m.quadrant(i, q) + turns) % 4


def test_rotate_beat_per_polarization():
    data = np.arange(-64, 64, 4, dtype=np.int16)
    rotated = m.rotate_beat(data, 1, 2).reshape(8, 4)
    symbols = data.reshape(8, 4)
    assert list(rotated[0]) == [-symbols[0, 1], symbols[0, 0], -symbols[0, 2], -symbols[0, 3]]
    assert np.array_equal(m.rotate_beat(m.rotate_beat(data, 1, 2), -1, -2), data)


# slicer and score

@pytest.mark.parametrize("value, level", [
    (0, 0), (15, 0), (-15, 0), (16, 1), (-16, 1), (39, 1), (40, 2), (-71, 2),
    (72, 3), (127, 3), (-127, 3), (-128, 3),
])
def test_slicer_default_thresholds(value, level):
    assert int(m.slicer_levels(np.array([value]), (16, 40, 72))[0]) == level


def test_slicer_magnitude_of_minus_128_is_127():
    assert int(m.slicer_levels(np.array([-128]), (16, 40, 127))[0]) == 3
    assert int(m.slicer_levels(np.array([-128]), (16, 40, 0x7F))[0]) == 3
    assert int(m.slicer_levels(np.array([127]), (16, 40, 127))[0]) == 3


def test_slicer_unordered_thresholds_count_comparisons():
    assert int(m.slicer_levels(np.array([30]), (50, 20, 100))[0]) == 1


def test_score_formula():
    bins = [70, 60, 62, 60]
    assert m.block_score(bins, [1, 2, 3, 4], [63, 63, 63, 63]) == 7 + 6 + 3 + 12
    assert m.block_score([63] * 4, [15] * 4, [63] * 4) == 0


def test_score_saturates():
    assert m.block_score([252, 0, 0, 0], [15] * 4, [63] * 4) == 255
    assert m.block_score([63 + 255, 63, 63, 63], [1, 0, 0, 0], [63] * 4) == 255
    assert m.block_score([63 + 254, 63, 63, 63], [1, 0, 0, 0], [63] * 4) == 254


# tie rule and margin

def candidate(offset):
    assert m.OFFSETS[0] <= offset <= m.OFFSETS[-1]
    return offset + m.CANDIDATES // 2


ZERO = candidate(0)


def sums_with(values, base=1000):
    sums = [base] * m.CANDIDATES
    for k, value in values.items():
        sums[k] = value
    return np.array(sums)


def test_pilot_class_tie_goes_to_offset_zero():
    class_sums = {candidate(o): 0 for o in range(-4, 1)}
    sums = sums_with(class_sums | {candidate(1): 30, candidate(3): 40})
    best, best_sum, margin = m.best_and_margin(sums)
    assert m.OFFSETS[best] == 0
    assert (best_sum, margin) == (0, 30)


def test_tie_nearest_zero_then_lower_index():
    assert m.best_and_margin(sums_with({candidate(1): 5, candidate(-2): 5}))[0] == candidate(1)
    assert m.best_and_margin(sums_with({candidate(-3): 5, candidate(3): 5}))[0] == candidate(-3)


def test_margin_outside_pilot_class_counts_class_members():
    sums = sums_with({candidate(o): 7 for o in range(-4, 1)} | {candidate(3): 5, candidate(2): 10})
    best, best_sum, margin = m.best_and_margin(sums)
    assert (best, best_sum, margin) == (candidate(3), 5, 2)


def test_margin_ignores_class_when_best_is_in_it():
    sums = sums_with({ZERO: 100, candidate(-4): 100, candidate(-1): 100, candidate(1): 110,
                      candidate(3): 105})
    best, _, margin = m.best_and_margin(sums)
    assert best == ZERO and margin == 5


def test_boundaries_wrap_at_p63():
    assert list(m.OFFSETS) == list(range(-4, 4))
    beta, lam = m.boundaries(63)
    assert (beta[ZERO], lam[ZERO]) == (0, 0)
    assert (beta[candidate(-1)], lam[candidate(-1)]) == (7, 31)
    assert (beta[0], lam[0]) == (7, 28)
    assert (beta[-1], lam[-1]) == (0, 3)
    beta, lam = m.boundaries(7)
    assert (beta[ZERO], lam[ZERO]) == (1, 0)
    assert (beta[candidate(-4)], lam[candidate(-4)]) == (0, 28)


# frame sync

def pilot_regs(sequence):
    words = [sum(sequence[8 * j + i] << (4 * i) for i in range(8)) for j in range(8)]
    return SimpleNamespace(pilot_words=lambda: words)


def frame_stream(rng, sequence, position, phase, periods):
    for period in range(periods):
        for f in range(m.PERIOD_BEATS):
            quadrants = [int(q) for q in rng.integers(0, 16, size=8)]
            if f == position // 8:
                quadrants[position % 8] = sequence[(phase + period) % 64]
            yield f, quadrants


def run_frame_sync(sync, regs, beats):
    core = SimpleNamespace(regs=regs, ingress=SimpleNamespace(taps=m.NO_TAPS))
    history = []
    for f, quadrants in beats:
        sync.taps = m.Taps(True, f, quadrants)
        sync.commit(sync.next_state(core, 0))
        history.append((f, sync.state, sync.pos, sync.seq, sync.dwell, sync.vote, sync.loss))
    return history


def test_hunt_confirm_lock_in_phase():
    rng = np.random.default_rng(1)
    sequence = [int(s) for s in rng.integers(0, 16, size=64)]
    sync = m.FrameSync()
    history = run_frame_sync(sync, pilot_regs(sequence), frame_stream(rng, sequence, 21, 0, 20))
    confirm = next(i for i, h in enumerate(history) if h[1] == m.CONFIRM)
    lock = next(i for i, h in enumerate(history) if h[1] == m.LOCK)
    assert history[confirm][2] == 21
    assert confirm // 8 in (5, 6) and confirm % 8 == 21 // 8
    assert lock == confirm + 8 * m.CONFIRM_MATCHES
    assert history[lock][5] == m.Vote(0, 0)


def test_hunt_slip_after_eight_periods():
    rng = np.random.default_rng(2)
    sequence = [int(s) for s in rng.integers(0, 16, size=64)]
    sync = m.FrameSync()
    history = run_frame_sync(sync, pilot_regs(sequence), frame_stream(rng, sequence, 40, 63, 30))
    ends = [h for h in history if h[0] == 7]
    assert [h[3] for h in ends[:8]] == [1, 2, 3, 4, 5, 6, 7, 7]
    assert [h[4] for h in ends[:8]] == [1, 2, 3, 4, 5, 6, 7, 0]
    confirm = next(i for i, h in enumerate(history) if h[1] == m.CONFIRM)
    assert confirm // 8 == 13 and history[confirm][2] == 40


def with_decoy(beats, decoy, last_copy):
    # the decoy follows the pilot's quadrants up to period last_copy, then X turns
    periods = {}
    for index, (f, quadrants) in enumerate(beats):
        periods.setdefault(index // 8, {})[f] = quadrants
    out = []
    for period, by_phase in sorted(periods.items()):
        pilot = by_phase[21 // 8][21 % 8]
        if period <= last_copy + 1:
            turn = 1 if period == last_copy + 1 else 0
            by_phase[decoy // 8][decoy % 8] = (pilot & 0xC) | ((pilot + turn) & 3)
        out += [(f, by_phase[f]) for f in range(m.PERIOD_BEATS)]
    return out


def test_confirm_failure_restarts_hunt_counters():
    rng = np.random.default_rng(1)
    sequence = [int(s) for s in rng.integers(0, 16, size=64)]
    beats = list(frame_stream(rng, sequence, 21, 0, 30))
    history = run_frame_sync(m.FrameSync(), pilot_regs(sequence), beats)
    hit = next(i for i, h in enumerate(history) if h[1] == m.CONFIRM) // 8

    history = run_frame_sync(m.FrameSync(), pilot_regs(sequence),
                             with_decoy(beats, 5, hit))
    states = [(i, h[1], h[2]) for i, h in enumerate(history)]
    first = next(i for i, state, _ in states if state == m.CONFIRM)
    assert history[first][2] == 5 and first // 8 == hit
    failure = next(i for i, state, _ in states[first:] if state == m.HUNT)
    assert failure == first + 8
    second = next(i for i, state, _ in states[failure:] if state == m.CONFIRM)
    assert history[second][2] == 21
    assert second // 8 == failure // 8 + m.HUNT_MATCHES - 1


def test_vote_measures_rotation_and_loss_after_four_misses():
    rng = np.random.default_rng(3)
    sequence = [int(s) for s in rng.integers(0, 16, size=64)]
    beats = list(frame_stream(rng, sequence, 9, 0, 30))
    turned = []
    for f, quadrants in beats:
        quadrants = list(quadrants)
        if f == 1:
            q = quadrants[1]
            quadrants[1] = ((q + 1) & 3) | ((((q >> 2) + 2) & 3) << 2)
        turned.append((f, quadrants))
    history = run_frame_sync(m.FrameSync(), pilot_regs(sequence), turned)
    votes = [h[5] for h in history if h[5] is not None]
    assert votes and all(v == m.Vote(1, 2) for v in votes)

    sync = m.FrameSync()
    run_frame_sync(sync, pilot_regs(sequence), frame_stream(rng, sequence, 9, 0, 20))
    assert sync.state == m.LOCK
    noise = [(i % 8, [int(x) for x in rng.integers(0, 16, size=8)]) for i in range(48)]
    history = run_frame_sync(sync, pilot_regs(sequence), noise)
    losses = [i for i, h in enumerate(history) if h[6]]
    assert len(losses) == 1 and history[losses[0]][1] == m.HUNT
    assert sum(1 for h in history[:losses[0] + 1] if h[0] == 1) >= m.LOSS_MISSES


# quadrant resolver

def run_resolver(votes, lock=True, resolver=None):
    resolver = resolver or m.Resolver()
    switches = []
    for rho_x, rho_y in votes:
        frame = SimpleNamespace(state=m.LOCK if lock else m.HUNT, vote=m.Vote(rho_x, rho_y))
        resolver.commit(resolver.next_state(SimpleNamespace(frame_sync=frame), 0))
        switches.append(resolver.switch)
    return resolver, switches


def resolver_flags(resolver):
    return (resolver.rho_x, resolver.resolved_x, resolver.rho_y, resolver.resolved_y)


def test_resolver_needs_768_votes():
    resolver, switches = run_resolver([(1, 2)] * 767 + [(0, 0)] * 257)
    assert not resolver.resolved_x and not resolver.resolved_y and not any(switches)
    resolver, switches = run_resolver([(1, 2)] * 768 + [(0, 3)] * 256)
    assert resolver_flags(resolver) == (1, True, 2, True)
    assert switches.index(True) == m.WINDOW_VOTES - 1 and sum(switches) == 1


def test_resolver_keeps_decision_on_weak_window():
    resolver, switches = run_resolver([(3, 1)] * 1024 + [(2, 1), (2, 1), (3, 1)] * 341 + [(3, 1)])
    assert resolver_flags(resolver) == (3, True, 1, True) and sum(switches) == 1
    assert resolver.total == 0 and resolver.misses_x == 0


def test_resolver_counts_misses_only_while_resolved():
    resolver, switches = run_resolver([(1, 3)] * 5 + [(2, 0)] * 1018)
    assert not resolver.resolved_x and resolver.misses_x == 0 and resolver.misses_y == 0
    resolver, switches = run_resolver([(2, 0)], resolver=resolver)
    assert resolver_flags(resolver) == (2, True, 0, True) and switches == [True]
    resolver, switches = run_resolver([(1, 0), (3, 0)], resolver=resolver)
    assert (resolver.misses_x, resolver.misses_y) == (2, 0) and not any(switches)


def test_resolver_three_misses_then_match_change_nothing():
    resolver, _ = run_resolver([(2, 1)] * 1024)
    resolver, switches = run_resolver([(3, 1), (0, 1), (3, 1)], resolver=resolver)
    assert resolver.misses_x == 3 and resolver_flags(resolver) == (2, True, 1, True)
    resolver, more = run_resolver([(2, 1), (3, 1), (3, 1), (3, 1)], resolver=resolver)
    assert resolver.misses_x == 3 and resolver_flags(resolver) == (2, True, 1, True)
    assert not any(switches + more)


def test_resolver_four_misses_unresolve_and_switch():
    resolver, _ = run_resolver([(2, 1)] * 1024)
    resolver, switches = run_resolver([(3, 1), (0, 1), (3, 1), (1, 1)], resolver=resolver)
    assert switches == [False, False, False, True]
    assert resolver_flags(resolver) == (2, False, 1, True) and resolver.misses_x == 0
    resolver, switches = run_resolver([(3, 2)] * 3 + [(3, 1)] * 10, resolver=resolver)
    assert resolver_flags(resolver) == (2, False, 1, True) and not any(switches)
    assert resolver.misses_x == 0 and resolver.misses_y == 0
    resolver, switches = run_resolver([(3, 2)] * 4, resolver=resolver)
    assert resolver_flags(resolver) == (2, False, 1, False) and switches == [False] * 3 + [True]


def test_resolver_window_end_on_fourth_miss():
    start = [(2, 1)] * 1024 + [(3, 1), (3, 1), (3, 1), (2, 1)] * 255

    # 769 votes for 3 take the window
    resolver, switches = run_resolver(start + [(3, 1)] * 4)
    assert resolver_flags(resolver) == (3, True, 1, True) and resolver.misses_x == 0
    assert [i for i, s in enumerate(switches) if s] == [1023, 2047]

    # 765 votes are too few, so the miss rule stands
    resolver, switches = run_resolver(start + [(0, 1)] * 4)
    assert resolver_flags(resolver) == (2, False, 1, True) and resolver.misses_x == 0
    assert [i for i, s in enumerate(switches) if s] == [1023, 2047] and resolver.total == 0


def test_resolver_held_clear_without_frame_lock():
    resolver, switches = run_resolver([(1, 1)] * 1024, lock=False)
    assert resolver.total == 0 and not resolver.resolved_x and not any(switches)
    resolver, _ = run_resolver([(1, 1)] * 1024 + [(2, 1)] * 3)
    resolver, switches = run_resolver([(2, 1)], lock=False, resolver=resolver)
    assert resolver_flags(resolver) == (0, False, 0, False) and resolver.misses_x == 0
    assert not any(switches)


# score window

def window_core(scores, marker=False, entry=True, limits=(0xFFFF, 0)):
    candidates = SimpleNamespace(counts=SimpleNamespace(marker=marker),
                                 slots=(m.NO_SLOT,) * 3 + (m.Slot(entry, 1, 0),),
                                 score=np.array(scores), score_flag=np.ones(m.CANDIDATES, bool))
    regs = SimpleNamespace(sum_limit=lambda: limits[0], margin_limit=lambda: limits[1])
    return SimpleNamespace(candidates=candidates, regs=regs)


def feed_window(window, entries, gap=8, limits=(0xFFFF, 0)):
    for scores in entries:
        window.commit(window.next_state(window_core(scores, limits=limits), 0))
        for _ in range(gap - 1):
            window.commit(window.next_state(window_core(scores, entry=False, limits=limits), 0))


def test_window_sums_last_256_independent_of_memory():
    rng = np.random.default_rng(5)
    entries = [rng.integers(0, 256, size=m.CANDIDATES) for _ in range(300)]
    results = []
    for seed in (1, 2):
        window = m.ScoreWindow(np.random.default_rng(seed))
        feed_window(window, entries)
        results.append(window.sums.copy())
        assert window.fill == 256
    assert np.array_equal(results[0], results[1])
    assert np.array_equal(results[0], np.sum(entries[-256:], axis=0))


def test_window_lock_needs_full_window():
    entry = np.full(m.CANDIDATES, 9)
    entry[:candidate(1) + 1] = 1
    entry[ZERO] = 0
    entries = [entry] * 256
    window = m.ScoreWindow()
    feed_window(window, entries[:255], limits=(0, 200))
    assert not window.lock and window.fill == 255
    feed_window(window, entries[:1], limits=(0, 200))
    assert window.lock and window.kstar == ZERO and window.margin == 256


def test_window_restart_clears_everything():
    window = m.ScoreWindow()
    feed_window(window, [np.arange(m.CANDIDATES)] * 10)
    window.commit(window.next_state(window_core([0] * m.CANDIDATES, marker=True), 0))
    assert window.fill == 0 and window.sums.sum() == 0 and not window.lock
    assert (window.best, window.best_sum, window.margin, window.address) == (0, 0, 0, 0)


# candidate blocks and restarts

def candidate_closes(marker_beat, beats=40, pos=20, k=ZERO):
    array = m.CandidateArray()
    regs = SimpleNamespace(targets=lambda: np.array([63] * 4), weights=lambda: np.ones(4, int))
    closes = []
    for i in range(beats + 8):
        valid = i < beats
        levels = m.Levels(valid, i % 8, np.zeros(m.LANES, int) if valid else None, True,
                          i == marker_beat)
        core = SimpleNamespace(ingress=SimpleNamespace(levels=levels),
                               frame_sync=SimpleNamespace(pos=pos), regs=regs)
        array.commit(array.next_state(core, 0))
        if array.closed_new[k]:
            closes.append((array.slots[0].phase, bool(array.closed_flag[k])))
    return closes


def test_block_open_across_restart_does_not_count():
    beta, _ = m.boundaries(20)
    assert beta[ZERO] == 2
    closes = candidate_closes(marker_beat=12)
    assert [flag for _, flag in closes] == [False, True, False, True, True]
    assert all(phase == 2 for phase, _ in closes)


def test_block_opened_by_marked_beat_does_not_count():
    closes = candidate_closes(marker_beat=18)
    assert [flag for _, flag in closes] == [False, True, False, False, True]


# whole block: resets, latency, restart and release

RANDOM = np.random.default_rng(7)


def beat(tag):
    data = RANDOM.integers(-128, 128, size=m.LANES).astype(np.int16)
    data[0] = tag
    return data


def powered_core():
    core = m.Core()
    for _ in range(16):
        core.step(0, 0)
    return core


def test_reset_takes_effect_at_edge_four():
    core = m.Core()
    for _ in range(3):
        core.step(0, 0)
        assert core.outputs() is None
    core.step(0, 0)
    assert core.outputs() == (False, 0, None)


def test_first_beat_accepted_at_edge_four_after_release():
    core = powered_core()
    for edge in range(1, 6):
        core.step(1, 1, beat(edge))
        if edge < 4:
            assert not core.ingress.in_valid
    assert core.ingress.count == 2 and core.ingress.in_data[0] == 5


def test_beats_in_flight_when_reset_acts_are_lost():
    core = powered_core()
    core.window.lock = True
    core.step(1, 1)
    core.step(1, 1)
    core.step(1, 1)
    for _ in range(3):
        core.step(1, 0, beat(1))
    assert core.ingress.in_valid
    core.step(1, 0, beat(1))
    assert not core.ingress.in_valid and not core.ingress.rot.valid
    assert not core.window.lock


def locked_core(pos=20, best=ZERO):
    core = powered_core()
    for _ in range(3):
        core.step(0, 1)
    core.frame_sync.pos = pos
    core.window.lock = True
    core.window.kstar = best
    return core


def test_release_latency_and_start_beat():
    core = locked_core(pos=20, best=ZERO)
    start = m.release_start(20, ZERO)
    assert start == 84
    inputs = {}
    outputs = []
    for i in range(200):
        edge = core.edge + 1
        core.step(1, 1, beat(i % 100))
        inputs[edge] = i
        valid, flags, out = core.outputs()
        if valid:
            outputs.append((edge, flags, int(out[0])))
    first_edge, first_flags, first_value = outputs[0]
    assert first_flags == 1 << (start % 32)
    assert inputs[first_edge - 130] % 8 == start // 32
    assert all(inputs[e - 130] % 100 == v for e, _, v in outputs)
    assert all(e == first_edge + j for j, (e, _, _) in enumerate(outputs))


def test_release_stops_two_edges_after_lock_falls():
    core = locked_core()
    for _ in range(160):
        core.step(1, 1, beat(3))
    assert core.outputs()[0]
    core.window.lock = False
    fall = core.edge
    core.step(1, 1, beat(3))
    assert core.outputs()[0]
    core.step(1, 1, beat(3))
    assert not core.outputs()[0] and core.edge == fall + 2
    assert core.outputs()[1] == 0


def test_release_waits_for_start_beat_after_lock_rises():
    core = locked_core()
    core.window.lock = False
    for _ in range(140):
        core.step(1, 1, beat(3))
    core.window.lock = True
    phases = []
    for _ in range(12):
        core.step(1, 1, beat(3))
        if core.outputs()[0]:
            phases.append(core.formatter.count - 1)
    start = m.release_start(20, ZERO) // 32
    assert phases[0] % 8 == start and len(phases) >= 4


def test_write_restart_takes_effect_five_edges_later():
    core = locked_core()
    core.window.fill = 256
    core.window.sums = np.arange(m.CANDIDATES)
    core.candidates.running_flag[:] = True
    core.step(0, 1, write=(m.ADDR_WEIGHT, 0x2222))
    c = core.edge
    assert core.regs.restart and core.regs.weights().tolist() == [2, 2, 2, 2]
    core.step(0, 1)
    assert core.ingress.rot.marker
    for _ in range(3):
        core.step(0, 1)
        assert core.window.lock and core.window.fill == 256
        assert core.candidates.running_flag.all()
    assert core.candidates.counts.marker and core.edge == c + 4
    core.step(0, 1)
    assert not core.window.lock and core.window.fill == 0 and core.window.sums.sum() == 0
    assert not core.candidates.running_flag.any()


def test_unchanged_slicer_write_restarts():
    core = locked_core()
    core.step(0, 1, write=(m.ADDR_SLICER, m.RW_RESET[m.ADDR_SLICER]))
    for _ in range(5):
        core.step(0, 1)
    assert not core.window.lock


def test_lock_limit_write_does_not_restart():
    core = locked_core()
    core.step(0, 1, write=(m.ADDR_LOCK_LIMIT, 0))
    for _ in range(8):
        core.step(0, 1)
    assert core.window.lock


def test_register_view():
    core = powered_core()
    assert core.read(m.ADDR_ID) == 0x50534133
    assert core.read(m.ADDR_SLICER) == 0x00482810
    core.step(0, 1)
    core.step(0, 1)
    core.step(0, 1)
    core.step(0, 1, write=(m.ADDR_SLICER, 0xFFFFFFFF))
    core.step(0, 1, write=(m.ADDR_ID, 0))
    core.step(0, 1, write=(0x05, 0xFFFFFFFF))
    assert core.read(m.ADDR_SLICER) == 0x007F7F7F
    assert core.read(m.ADDR_ID) == 0x50534133
    assert core.read(0x05) == 0 and core.read(0x30) == 0 and core.read(0x47) == 0
    assert core.read(m.ADDR_STATUS) == 0


def test_score_and_bins_read_zero_above_the_candidates():
    core = powered_core()
    core.candidates.scored_ever[:] = True
    core.candidates.closed_ever[:] = True
    core.candidates.score[:] = np.arange(m.CANDIDATES) + 0x10
    last = (m.CANDIDATES - 1) // 4
    expected = sum((0x10 + k) << (8 * (k - 4 * last)) for k in range(4 * last, m.CANDIDATES))
    assert core.read(m.ADDR_SCORE + last) == expected
    assert core.read(m.ADDR_SCORE + last + 1) == 0
    assert core.read(m.ADDR_SUM + m.CANDIDATES) == 0
    assert core.read(m.ADDR_BINS + m.CANDIDATES) == 0


# pilot position across a hit

def hit_stream(seed, position, periods):
    # pilot of quadrant 0 in every period, which the all-zero reset sequence expects
    beats = np.random.default_rng(seed).integers(-128, 128, size=(8 * periods, m.LANES))
    beats[position // 8::8, 4 * (position % 8):4 * (position % 8) + 4] = 100
    return beats.astype(np.int16)


def blocks_by_rule(beats, positions, thresholds, k):
    closed = {}
    running = np.zeros(4, dtype=int)
    for j, (data, pos) in enumerate(zip(beats, positions)):
        levels = m.slicer_levels(data, thresholds)
        phase = j % m.PERIOD_BEATS
        beta, lam = m.boundaries(pos)
        for lane in range(m.LANES):
            if phase == beta[k] and lane == lam[k]:
                closed[j] = running
                running = np.zeros(4, dtype=int)
            if not (phase == pos // 8 and lane // 4 == pos % 8):
                running[levels[lane]] += 1
    return closed


def test_hit_position_counts_from_the_next_beat():
    position = 57
    core = powered_core()
    for _ in range(3):
        core.step(0, 1)
    beats = hit_stream(seed=3, position=position, periods=9)
    reads = []
    for data in beats:
        core.step(1, 1, data)
        reads.append((core.frame_sync.state, core.frame_sync.pos,
                      [core.read(m.ADDR_BINS + k) for k in range(m.CANDIDATES)],
                      [core.read(m.ADDR_SCORE + j) for j in range(m.CANDIDATES // 4)]))

    # the frame sync takes a beat three edges after it is offered
    hit = next(j for j, (state, *_) in enumerate(reads) if state != m.HUNT) - 3
    assert hit == 5 * m.PERIOD_BEATS + position // 8 and reads[hit + 3][1] == position
    positions = [0] * (hit + 1) + [position] * (len(beats) - hit - 1)
    blocks = [blocks_by_rule(beats, positions, core.regs.thresholds(), k)
              for k in range(m.CANDIDATES)]

    # the block before the hit, then the first block at the new position
    for read, close in ((hit + 9, hit - 7), (hit + 17, hit + 8)):
        _, _, bins, scores = reads[read]

        # BINS follows the closing beat by 5 edges and SCORE by 8
        closing = [max(j for j in blocks[k] if j <= read - 8) for k in range(m.CANDIDATES)]
        assert closing == [close] * m.CANDIDATES
        assert all(max(j for j in blocks[k] if j <= read - 5) == close
                   for k in range(m.CANDIDATES))
        expected = [blocks[k][closing[k]] for k in range(m.CANDIDATES)]
        assert bins == [sum(int(h) << (8 * i) for i, h in enumerate(b)) for b in expected]
        score = m.block_score(expected, core.regs.weights(), core.regs.targets())
        assert scores == [sum(int(score[4 * j + i]) << (8 * i) for i in range(4))
                          for j in range(m.CANDIDATES // 4)]

    # BINS[0] as the RTL reads it for this stream
    assert reads[hit + 9][2][0] == 0x772F3224


def test_block_across_a_hit_wraps_its_counts():
    # one level throughout, so the block that spans the hit holds more than
    # 255 amplitudes of it and its count wraps as the 8-bit bins do
    position = 57
    core = powered_core()
    for _ in range(3):
        core.step(0, 1)
    beats = hit_stream(seed=3, position=position, periods=9)
    pilot = beats == 100
    beats = np.where(beats < 0, -5, 5).astype(np.int16)
    beats[pilot] = 100
    reads = []
    for data in beats:
        core.step(1, 1, data)
        reads.append((core.frame_sync.state,
                      [core.read(m.ADDR_BINS + k) for k in range(m.CANDIDATES)]))

    hit = next(j for j, (state, _) in enumerate(reads) if state != m.HUNT) - 3
    positions = [0] * (hit + 1) + [position] * (len(beats) - hit - 1)
    blocks = [blocks_by_rule(beats, positions, core.regs.thresholds(), k)
              for k in range(m.CANDIDATES)]
    expected = [blocks[k][hit + 8] for k in range(m.CANDIDATES)]
    assert max(int(h) for b in expected for h in b) > 255
    assert reads[hit + 17][1] == [sum((int(h) % 256) << (8 * i) for i, h in enumerate(b))
                                  for b in expected]


# capture range

def default_stream(core, position, offset, seed):
    rng = np.random.default_rng(seed)
    config = cases.Config(rng, position=position, offset=offset, phase=0)
    config.thresholds = core.regs.thresholds()
    config.weights = core.regs.weights().tolist()
    config.targets = core.regs.targets().tolist()
    tx = cases.Transmitter(rng, config, 12500)
    return config, cases.Channel(np.random.default_rng(seed + 1), tx, 1, 2)


@pytest.mark.parametrize("position, offset, nearest", [(14, 4, 3), (63, -5, 0)])
def test_boundary_outside_capture_range_locks_one_amplitude_off(position, offset, nearest):
    core = powered_core()
    for _ in range(3):
        core.step(0, 1)
    config, channel = default_stream(core, position, offset, seed=position)
    for j, word in enumerate(config.pilot_words()):
        core.step(0, 1, write=(m.ADDR_PILOT + j, word))

    # 128 entries of a full window, with release under way
    results = []
    flags = set()
    while len(results) < 128 or len(flags) < 2:
        core.step(1, 1, channel.next_beat())
        w = core.window
        if w.result_ready and w.fill == m.WINDOW_ENTRIES:
            results.append((w.best, w.best_sum, w.margin))
        flags.add(core.outputs()[1])

    # a neighbour one data amplitude away differs by one amplitude at each
    # end, so unit weights bound its block score by 2
    assert core.frame_sync.pos == position and core.window.lock
    assert {best for best, _, _ in results} == {candidate(nearest)}
    assert max(s for _, s, _ in results) <= 2 * m.WINDOW_ENTRIES < core.regs.sum_limit()
    assert min(g for _, _, g in results) >= core.regs.margin_limit()

    # the released start flag misses the true boundary by one data amplitude
    start = m.release_start(position, candidate(nearest))
    assert flags == {0, 1 << (start % 32)}
    true_start = (4 * (position + 1) + offset) % 256
    early, late = sorted((start, true_start), key=lambda a: (a - true_start + 128) % 256)
    pilot = {(4 * position + i) % 256 for i in range(4)}
    between = {(early + i) % 256 for i in range((late - early) % 256)}
    assert len(between - pilot) == 1


# event counters

FIELDS = ("frame", "block", "resolved_x", "resolved_y")


def set_flags(core, frame=True, block=True, resolved_x=True, resolved_y=True):
    core.frame_sync.state = m.LOCK if frame else m.HUNT
    core.window.lock = block
    core.resolver.resolved_x = resolved_x
    core.resolver.resolved_y = resolved_y


def flagged_core():
    core = locked_core()
    set_flags(core)
    core.step(0, 1)
    assert core.read(m.ADDR_EVENTS) == 0
    return core


@pytest.mark.parametrize("field", range(4))
def test_each_flag_fall_counts_in_its_own_field(field):
    core = flagged_core()
    flags = dict(zip(FIELDS, [True] * 4))
    flags[FIELDS[field]] = False
    set_flags(core, *flags.values())
    core.step(0, 1)
    assert core.read(m.ADDR_EVENTS) == 1 << (8 * field)


def test_rise_counts_nothing():
    core = locked_core()
    set_flags(core, False, False, False, False)
    core.step(0, 1)
    set_flags(core)
    for _ in range(3):
        core.step(0, 1)
    assert core.read(m.ADDR_EVENTS) == 0


def test_frame_loss_counts_in_every_field():
    # the resolver clears one edge after frame lock falls, and the loss
    # restarts the window five edges after it
    core = flagged_core()
    core.frame_sync.state = m.HUNT
    core.frame_sync.loss = True
    words = []
    for _ in range(8):
        core.step(0, 1)
        words.append(core.read(m.ADDR_EVENTS))
    assert words == [0x01] + [0x01010001] * 4 + [0x01010101] * 3


def test_write_restart_counts_block_lock_six_edges_later():
    core = flagged_core()
    core.step(0, 1, write=(m.ADDR_TARGET, 0x10101010))
    c = core.edge
    while core.read(m.ADDR_EVENTS) == 0:
        core.step(0, 1)
    assert core.edge == c + 6 and core.read(m.ADDR_EVENTS) == 0x100


@pytest.mark.parametrize("write_after, expected", [(-1, 1), (0, 1), (1, 0)])
def test_clear_meeting_a_fall_keeps_it(write_after, expected):
    core = flagged_core()
    steps = {}
    set_flags(core, block=False)
    steps[write_after] = (m.ADDR_EVENTS, 0xFFFFFFFF)
    if -1 in steps:
        # the write one edge before the fall sample
        set_flags(core)
        core.step(0, 1, write=steps[-1])
        set_flags(core, block=False)
    core.step(0, 1, write=steps.get(0))
    core.step(0, 1, write=steps.get(1))
    assert core.read(m.ADDR_EVENTS) == expected << 8


def test_write_is_not_stored():
    core = flagged_core()
    set_flags(core, False, False, False, False)
    core.step(0, 1)
    assert core.read(m.ADDR_EVENTS) == 0x01010101
    assert core.read(m.ADDR_EVENTS) == 0x01010101
    core.step(0, 1, write=(m.ADDR_EVENTS, 0))
    assert core.read(m.ADDR_EVENTS) == 0
    set_flags(core, block=False)
    core.step(0, 1)
    set_flags(core, False, False, False, False)
    core.step(0, 1)
    assert core.read(m.ADDR_EVENTS) == 0x01010001
    core.step(0, 1, write=(m.ADDR_EVENTS, 0x12345678))
    assert core.read(m.ADDR_EVENTS) == 0x00010001
    core.step(0, 1)
    assert core.read(m.ADDR_EVENTS) == 0x00010001


def counted_core(counts=(3, 5, 7, 9)):
    core = flagged_core()
    core.events.counts = counts
    return core


@pytest.mark.parametrize("data", [0x00000000, 0xFFFFFFF0, 0x0000000F, 0xFFFFFFFF])
def test_write_without_select_or_with_every_bit_clears_all(data):
    core = counted_core()
    core.step(0, 1, write=(m.ADDR_EVENTS, data))
    assert core.read(m.ADDR_EVENTS) == 0


@pytest.mark.parametrize("data, expected", [
    (0x1, 0x09070500), (0x2, 0x09070003), (0x4, 0x09000503), (0x8, 0x00070503),
    (0x5, 0x09000500), (0xA, 0x00070003), (0xE, 0x00000003),
    (0x12345678, 0x00070503), (0xA5C30F96, 0x09000003),
])
def test_write_clears_the_selected_counters(data, expected):
    core = counted_core()
    core.step(0, 1, write=(m.ADDR_EVENTS, data))
    assert core.read(m.ADDR_EVENTS) == expected


@pytest.mark.parametrize("data, expected", [
    (0x4, 0x0A010503),  # x selected: its fall leaves 1, y counts on
    (0x8, 0x01080503),  # y selected
    (0x3, 0x0A080000),  # neither: both count
    (0x0, 0x01010000),
])
def test_clear_meeting_falls_of_x_and_y(data, expected):
    core = counted_core()
    set_flags(core, resolved_x=False, resolved_y=False)
    core.step(0, 1, write=(m.ADDR_EVENTS, data))
    assert core.read(m.ADDR_EVENTS) == expected


def test_saturated_counter_kept_by_a_clear_of_the_others():
    core = counted_core((3, 5, 7, 255))
    set_flags(core, resolved_y=False)
    core.step(0, 1, write=(m.ADDR_EVENTS, 0x6))
    assert core.read(m.ADDR_EVENTS) == 0xFF000003
    core.step(0, 1, write=(m.ADDR_EVENTS, 0x1))
    assert core.read(m.ADDR_EVENTS) == 0xFF000000
    set_flags(core)
    core.step(0, 1, write=(m.ADDR_EVENTS, 0x8))
    assert core.read(m.ADDR_EVENTS) == 0


def test_counters_saturate_at_255():
    core = flagged_core()
    for fall in range(300):
        set_flags(core, resolved_y=False)
        core.step(0, 1)
        expected = min(fall + 1, 255)
        assert core.read(m.ADDR_EVENTS) == expected << 24
        set_flags(core)
        core.step(0, 1)
    core.events.counts = (254, 0, 0, 255)
    set_flags(core, frame=False)
    core.step(0, 1)
    assert core.read(m.ADDR_EVENTS) == 0xFF0000FF
    set_flags(core)
    core.step(0, 1, write=(m.ADDR_EVENTS, 0))
    assert core.read(m.ADDR_EVENTS) == 0


def test_core_reset_clears_counts_and_counts_nothing():
    core = flagged_core()
    set_flags(core, frame=False)
    core.step(0, 1)
    set_flags(core)
    core.step(0, 1)
    assert core.read(m.ADDR_EVENTS) == 0x01

    # edges 1 to 3 after the pin falls still count
    core.step(0, 0)
    set_flags(core, block=False)
    core.step(0, 0)
    core.step(0, 0)
    assert core.read(m.ADDR_EVENTS) == 0x0101
    core.step(0, 0)
    assert core.read(m.ADDR_EVENTS) == 0
    for _ in range(6):
        core.step(0, 0)
    for _ in range(8):
        core.step(0, 1)
        assert core.read(m.ADDR_EVENTS) == 0
    assert core.read(m.ADDR_STATUS) == 0


def test_events_word_resets_to_zero_at_power_up():
    core = powered_core()
    assert core.read(m.ADDR_EVENTS) == 0
