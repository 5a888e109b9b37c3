# ============================================================================
# test_model.py: self-test of the reference model
# ============================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import tgs_model as tm  # noqa: E402

IDENTITY = (64, 0, 0, 64, 0, 64)
GATE_CHI2_95 = 1999            # 7.81 with 8 fraction bits


def track(number, range_value, doppler, azimuth, factor=IDENTITY):
    return tm.Track(track=number, range=range_value, doppler=doppler, azimuth=azimuth,
                    factor=factor)


def run_frame(tracks, detections, gate=tm.GATE_RESET):
    model = tm.Model()
    if gate != tm.GATE_RESET:
        model.packet(tm.write_packet(tm.REG_GATE, gate))
    model.push_load(tracks)
    for detection in detections:
        model.packet(detection.packet())
    model.packet(tm.frame_end_packet())
    frames, _ = model.finish()
    return frames[-1]


def associations(frame):
    return {(r >> 22) & 0xFF: ((r >> 30) & 0x7FFF, r & 0xFFFF)
            for r in frame.records if tm.record_kind(r) == tm.RECORD_ASSOCIATION}


def unassociated(frame):
    return {(r >> 30) & 0x7FFF for r in frame.records
            if tm.record_kind(r) == tm.RECORD_UNASSOCIATED}


# ----------------------------------------------------------------------------
# Distance and factor convention
# ----------------------------------------------------------------------------

CORRELATED = [[1.0, 0.9, 0.0], [0.9, 1.0, 0.0], [0.0, 0.0, 1.0]]


def test_correlated_covariance_matches_floating_point():
    exact = tm.float_distance(CORRELATED, (2, 2, 0))
    assert exact == pytest.approx(4.2105, abs=1e-3)

    factor = tm.quantize_factor(tm.upper_factor(CORRELATED))
    target = track(1, 800, 200, 0, factor)
    measured = tm.distance(tm.Detection(802, 202, 0), target) / 256.0
    assert measured == pytest.approx(exact, abs=0.05)
    assert measured * 256 <= GATE_CHI2_95


def test_other_factor_convention_differs():
    factor = tm.quantize_factor(tm.lower_convention_factor(CORRELATED))
    target = track(1, 800, 200, 0, factor)
    wrong = tm.distance(tm.Detection(802, 202, 0), target) / 256.0
    assert wrong == pytest.approx(25.6, abs=0.3)
    assert wrong * 256 > GATE_CHI2_95


def test_upper_factor_inverts_covariance():
    import numpy
    upper = tm.upper_factor(CORRELATED)
    assert numpy.allclose(numpy.triu(upper), upper)
    assert numpy.allclose(upper.T @ upper, numpy.linalg.inv(CORRELATED))


def test_identity_factor_gives_squared_offsets():
    target = track(1, 100, 100, 0)
    assert tm.distance(tm.Detection(103, 100, 0), target) == 9 * 256
    assert tm.distance(tm.Detection(101, 101, 1), target) == 3 * 256
    assert tm.distance(tm.Detection(140, 100, 0), target) == 0xFFFF


def test_doppler_residual_wraps():
    assert tm.residual(tm.Detection(0, 1, 0), track(1, 0, 1022, 0))[1] == 3
    assert tm.residual(tm.Detection(0, 1022, 0), track(1, 0, 1, 0))[1] == -3
    assert tm.residual(tm.Detection(0, 512, 0), track(1, 0, 0, 0))[1] == -512


# ----------------------------------------------------------------------------
# Grid and candidate fetch
# ----------------------------------------------------------------------------

def test_cells_and_banks():
    assert tm.cell_of(2047, 1023) == (31, 31)
    assert tm.bank_of(3, 2) == 2
    assert tm.bank_of(2, 3) == 1


def test_neighbour_cells_wrap_doppler_and_mask_range():
    assert sorted(tm.candidate_cells(tm.Detection(500, 1, 0))) == [(7, 0), (7, 31), (8, 0),
                                                                  (8, 31)]
    assert sorted(tm.candidate_cells(tm.Detection(2047, 1022, 0))) == [(31, 0), (31, 31)]
    assert sorted(tm.candidate_cells(tm.Detection(3, 100, 0))) == [(0, 2), (0, 3)]


def test_full_cell_overflows_fourth_track():
    tracks = [track(50 + i, 1100, 410, -300 + 150 * i) for i in range(4)]
    frame = run_frame(tracks, [])
    assert [r for r in frame.records if tm.record_kind(r) == tm.RECORD_OVERFLOW] == \
        [tm.overflow_record(53)]


def test_equal_distances_ordered_by_candidate_index():
    grid = tm.Grid()
    grid.bin(track(7, 1500, 800, 2))
    grid.bin(track(6, 1500, 800, -2))
    assert grid.kept(tm.Detection(1500, 800, 0), tm.GATE_RESET) == [(7, 1024), (6, 1024)]


# ----------------------------------------------------------------------------
# Association rule
# ----------------------------------------------------------------------------

def test_r2_later_closer_detection_displaces():
    t40, t43 = track(40, 1000, 100, 0), track(43, 1000, 100, 1)
    t41, t42 = track(41, 1600, 900, 0), track(42, 200, 700, 0)
    detections = [tm.Detection(1003, 100, 0), tm.Detection(1601, 900, 0),
                  tm.Detection(200, 701, 0), tm.Detection(1002, 100, 0)]
    result = associations(run_frame([t40, t43, t41, t42], detections))
    assert result == {40: (3, 4 * 256), 43: (0, 10 * 256), 41: (1, 256), 42: (2, 256)}


def test_equal_distance_goes_to_lower_detection_number():
    t1, t2 = track(1, 600, 600, 0), track(2, 600, 600, 3)
    detections = [tm.Detection(601, 600, 1), tm.Detection(601, 600, 5),
                  tm.Detection(600, 600, -1)]
    frame = run_frame([t1, t2], detections)
    assert associations(frame) == {1: (2, 256), 2: (0, 5 * 256)}
    assert unassociated(frame) == {1}


def test_matching_is_stable_and_independent_of_order():
    lists = [[(1, 5), (2, 9)], [(1, 3)], [(2, 4), (1, 8)], [(2, 9), (3, 1)]]
    holder, left = tm.stable_matching(lists)
    assert holder == {1: (3, 1), 2: (4, 2), 3: (1, 3)}
    assert left == {0}


def test_gate_write_applies_from_next_frame():
    model = tm.Model()
    model.push_load([track(1, 300, 500, 0)])
    model.packet(tm.Detection(303, 500, 0).packet())
    model.packet(tm.write_packet(tm.REG_GATE, 0x0400))
    model.packet(tm.Detection(302, 500, 0).packet())
    model.packet(tm.frame_end_packet())
    model.frame_done_seen(1)
    model.push_load([track(1, 300, 500, 0)])
    model.packet(tm.Detection(303, 500, 0).packet())
    model.packet(tm.frame_end_packet())
    frames, _ = model.finish()
    assert associations(frames[0]) == {1: (1, 4 * 256)}
    assert unassociated(frames[1]) == {0}


def test_register_replies():
    model = tm.Model()
    for address in (tm.REG_LANES, tm.REG_GATE, tm.REG_STATUS, 0x42):
        model.packet(tm.read_packet(address))
    _, replies = model.finish()
    assert [r.record & 0xFFFFFFFF for r in replies] == [12, 0x0C00, tm.PHASE_LOAD, 0]


def race_model(revision, gate, tracks, detections):
    """A GATE write that may act before or after the entry to DETECT."""
    model = tm.Model(revision=revision)
    model.push_load(tracks)
    model.packet(tm.write_packet(tm.REG_GATE, gate))
    model.packet(tm.read_packet(tm.REG_RELEASES))
    for detection in detections:
        model.packet(detection.packet())
        model.detection_gap(40)
    model.packet(tm.frame_end_packet())
    model.frame_done_seen(1)
    model.packet(tm.read_packet(tm.REG_GATE))
    return model.finish()


def test_gate_write_racing_detect_entry_is_accepted_when_both_gates_agree():
    frames, replies = race_model(tm.REVISION_BASE, 0x0B00, [track(1, 300, 500, 0)],
                                 [tm.Detection(303, 500, 0)])
    assert frames[0].exact and associations(frames[0]) == {1: (0, 9 * 256)}
    assert replies[0].mask & 0xFFFF == 0
    assert replies[1].record & 0xFFFFFFFF == 0x0B00


def test_gate_write_racing_detect_entry_is_refused_when_a_candidate_depends_on_it():
    with pytest.raises(ValueError):
        race_model(tm.REVISION_BASE, 0x0800, [track(1, 300, 500, 0)],
                   [tm.Detection(303, 500, 0)])


def test_gate_write_racing_detect_entry_is_refused_when_the_limit_depends_on_it():
    tracks = [track(1, 288, 144, 0), track(2, 288, 144, 5)]
    detections = [tm.Detection(288, 144, 2), tm.Detection(288, 144, -1)]
    frames, _ = race_model(tm.REVISION_ECO, 2 * 2304 - 1, tracks, detections)
    assert frames[0].exact and unassociated(frames[0]) == {0}
    with pytest.raises(ValueError):
        race_model(tm.REVISION_ECO, 2 * 2304, tracks, detections)


# ----------------------------------------------------------------------------
# Planted faults must be caught by the checks above
# ----------------------------------------------------------------------------

def test_planted_lower_factor_fault_is_caught(monkeypatch):
    monkeypatch.setattr(tm, "upper_factor", tm.lower_convention_factor)
    with pytest.raises(AssertionError):
        test_correlated_covariance_matches_floating_point()


def test_planted_tie_fault_is_caught(monkeypatch):
    original = tm.stable_matching

    def reversed_ties(kept_lists):
        flipped = [[(t, d) for t, d in kept] for kept in kept_lists]
        holder, left = original(flipped[::-1])
        count = len(kept_lists) - 1
        return ({t: (d, count - n) for t, (d, n) in holder.items()},
                {count - n for n in left})

    monkeypatch.setattr(tm, "stable_matching", reversed_ties)
    with pytest.raises(AssertionError):
        test_equal_distance_goes_to_lower_detection_number()


# ----------------------------------------------------------------------------
# Revision 1: retry limit of a displaced holder
# ----------------------------------------------------------------------------

NEXT_D2 = 2304
HOLDER_THEN_WINNER = [[(1, 1024), (2, NEXT_D2)], [(1, 256)]]


def claim_in_order(kept_lists, gate, revision=tm.REVISION_ECO):
    sequence = tm.ClaimSequence(gate, revision)
    for kept in kept_lists:
        sequence.add(kept)
    return sequence


@pytest.mark.parametrize("gate, retries", [
    (2 * NEXT_D2 + 2, True),
    (2 * NEXT_D2, True),
    (2 * NEXT_D2 + 1, True),
    (2 * NEXT_D2 - 1, False),
    (2 * NEXT_D2 - 2, False),
])
def test_displaced_holder_retries_within_half_gate(gate, retries):
    sequence = claim_in_order(HOLDER_THEN_WINNER, gate)
    holder, left = sequence.result()
    if retries:
        assert holder == {1: (256, 1), 2: (NEXT_D2, 0)}
        assert (left, sequence.displaced, sequence.cascades) == (set(), 0, [1, 2])
    else:
        assert holder == {1: (256, 1)}
        # the leave is the holder's retry, one more claim of the cascade
        assert (left, sequence.displaced, sequence.cascades) == ({0}, 1, [1, 2])
        assert sequence.leaves == [0, 1]


def test_revision_0_ignores_the_limit():
    sequence = claim_in_order(HOLDER_THEN_WINNER, 2 * NEXT_D2 - 2, tm.REVISION_BASE)
    assert sequence.result()[0] == {1: (256, 1), 2: (NEXT_D2, 0)}
    assert sequence.displaced == 0


def test_losing_detection_retries_beyond_half_gate():
    sequence = claim_in_order(HOLDER_THEN_WINNER[::-1], 2 * NEXT_D2 - 2)
    assert sequence.result() == ({1: (256, 0), 2: (NEXT_D2, 1)}, set())
    assert sequence.displaced == 0


def test_holder_without_entry_leaves_uncounted():
    sequence = claim_in_order([[(1, 1024)], [(1, 256)]], 1)
    assert sequence.result() == ({1: (256, 1)}, {0})
    assert sequence.displaced == 0


def test_holder_on_its_last_candidate_leaves_uncounted():
    kept = [[(1, 1024), (2, NEXT_D2)], [(1, 256)], [(2, 0)]]
    sequence = claim_in_order(kept, 2 * NEXT_D2)
    assert sequence.result() == ({1: (256, 1), 2: (0, 2)}, {0})
    assert sequence.displaced == 0


def test_limit_after_a_won_retry():
    kept = [[(1, 1024), (2, 2304), (3, 4608)], [(1, 512)], [(2, 0)]]
    sequence = claim_in_order(kept, 4608)
    assert sequence.result() == ({1: (512, 1), 2: (0, 2)}, {0})
    assert sequence.displaced == 1
    sequence = claim_in_order(kept, 9216)
    assert sequence.result() == ({1: (512, 1), 2: (0, 2), 3: (4608, 0)}, set())


def test_released_holder_leaves_uncounted():
    holders = [[(2 * i, 1024), (2 * i + 1, 4096)] for i in range(tm.RETRY_ENTRIES + 1)]
    sequence = claim_in_order(holders + [[(0, 256)], [(2, 256)]], 4608)
    holder, left = sequence.result()
    assert left == {0, 1}
    assert (sequence.releases, sequence.displaced) == (1, 1)


def test_sequence_of_revision_0_is_the_stable_matching():
    import random
    rng = random.Random(5)
    for trial in range(300):
        kept_lists = []
        for number in range(rng.randrange(1, tm.RETRY_ENTRIES + 1)):
            tracks = rng.sample(range(6), rng.randrange(0, 4))
            kept_lists.append(sorted(((t, rng.randrange(0, 8)) for t in tracks),
                                     key=lambda item: item[1]))
        expected = tm.stable_matching(kept_lists)
        assert claim_in_order(kept_lists, 0, tm.REVISION_BASE).result() == expected
        outcomes = tm.claim_outcomes(kept_lists, 0, tm.REVISION_BASE)
        assert len(outcomes) == 1
        holder, left, exits = outcomes.pop()
        assert (dict(holder), set(left), exits) == (expected[0], expected[1], 0)


def test_inert_limit_gives_the_base_result_in_every_order():
    import random
    rng = random.Random(9)
    checked = 0
    for trial in range(400):
        kept_lists = []
        for number in range(rng.randrange(1, 9)):
            tracks = rng.sample(range(5), rng.randrange(0, 4))
            kept_lists.append(sorted(((t, rng.randrange(0, 12)) for t in tracks),
                                     key=lambda item: item[1]))
        if tm.limit_can_act(kept_lists, 12):
            continue
        checked += 1
        outcomes = tm.claim_outcomes(kept_lists, 12, tm.REVISION_ECO)
        holder, left, exits = outcomes.pop()
        assert not outcomes and exits == 0
        assert (dict(holder), set(left)) == tm.stable_matching(kept_lists)
    assert checked > 50


def test_revision_1_result_depends_on_claim_order():
    # three detections at one spot: a retry that overtakes another is
    # displaced later and meets the limit
    kept_lists = [[(1, 0), (2, 1024), (3, 2304)]] * 3
    outcomes = tm.claim_outcomes(kept_lists, 3584, tm.REVISION_ECO)
    assert len(outcomes) > 1
    sequence = claim_in_order(kept_lists, 3584)
    holder, left = sequence.result()
    assert (tuple(sorted(holder.items())), frozenset(left), sequence.displaced) in outcomes
    assert tm.limit_can_act(kept_lists, 3584)
    assert not tm.limit_can_act(kept_lists, 4608)


def test_spacing_covers_every_cascade():
    # single claims have no retry to overtake unless an entry can be released
    assert tm.spaced_claims([1, 1, 1], [1, 1, 1], False)
    assert tm.spaced_claims([1, 1, 1], [1, 1, 1], False, lanes=6, registers_inside=True)
    assert not tm.spaced_claims([4, 1], [1, 1], True)
    assert tm.spaced_claims([5, 1], [1, 1], True)

    # 4 s - 2 clocks, or 4 s + 1 where an entry can be released
    assert not tm.spaced_claims([5, 1], [2, 1], False)
    assert tm.spaced_claims([6, 1], [2, 1], False)
    assert not tm.spaced_claims([8, 1], [2, 1], True)
    assert tm.spaced_claims([9, 1], [2, 1], True)
    assert tm.spaced_claims([1, 1, 1], [0, 0, 3], True)

    # a short gap after a cascade is not made good by a later long one
    assert not tm.spaced_claims([1, 40, 1], [3, 1, 1], False)

    # no register packet between detections, and none faster than 12 / L
    assert not tm.spaced_claims([6, 1], [2, 1], False, registers_inside=True)
    assert not tm.spaced_claims([1, 1, 6, 1], [0, 0, 2, 1], False, lanes=6)
    assert tm.spaced_claims([2, 2, 6, 1], [0, 0, 2, 1], False, lanes=6)
    assert tm.spaced_claims([1, 1, 6, 1], [0, 0, 2, 1], False, lanes=12)

    # a leave at the limit counts in s, and is the only retry that needs no
    # spacing, while no entry can be released
    assert tm.spaced_claims([1], [2, 1], False, leaves=[1, 0])
    assert not tm.spaced_claims([1], [2, 1], False, leaves=[0, 0])
    assert not tm.spaced_claims([1], [2, 1], True, leaves=[1, 0])
    assert not tm.spaced_claims([8], [2, 1], True, leaves=[1, 0])
    assert tm.spaced_claims([9], [2, 1], True, leaves=[1, 0])

    # with a table retry anywhere in the frame every leave counts
    assert not tm.spaced_claims([5, 10], [2, 3, 1], False, leaves=[1, 0, 0])
    assert tm.spaced_claims([6, 10], [2, 3, 1], False, leaves=[1, 0, 0])

def test_leave_at_the_limit_is_a_claim_of_the_cascade():
    # the holder wins a retry within the limit, is displaced again, and its
    # third candidate is beyond it: four claims, the last one the leave
    kept = [[(1, 1024), (2, 2304), (3, 4608)], [(1, 512)], [(2, 0)]]
    sequence = claim_in_order(kept, 4608)
    assert sequence.cascades == [1, 2, 2]
    assert sequence.leaves == [0, 0, 1]
    # a loser's own retry is never limited and never a leave
    sequence = claim_in_order(HOLDER_THEN_WINNER[::-1], 2 * NEXT_D2 - 2)
    assert (sequence.cascades, sequence.leaves) == ([1, 2], [0, 0])


SPACING_GATE = 14 * 256
SPACING_TRACKS = [track(40, 416, 304, 0), track(41, 416, 304, 2), track(42, 416, 304, 7)]
EARLY = tm.Detection(416, 304, 0)
LATE = tm.Detection(416, 304, 4)


def spacing_model(gaps, registers_inside=False):
    """Three detections of the spacing review case at the given gaps."""
    model = tm.Model(revision=tm.REVISION_ECO)
    model.packet(tm.write_packet(tm.REG_GATE, SPACING_GATE))
    model.push_load(SPACING_TRACKS)
    for index, detection in enumerate((EARLY, EARLY, LATE)):
        model.packet(detection.packet())
        model.detection_gap(gaps[index] if index < len(gaps) else 1)
        if index == 0 and registers_inside:
            model.packet(tm.write_packet(tm.REG_GATE, SPACING_GATE))
            model.packet(tm.read_packet(tm.REG_GATE))
    model.packet(tm.frame_end_packet())
    frames, _ = model.finish()
    return frames[0]


def test_spacing_review_case_is_not_expected_exactly():
    frame = spacing_model((3, 5), registers_inside=True)
    assert frame.claims.cascades == [1, 2, 2]
    assert not frame.spaced and not frame.exact
    assert not spacing_model((3, 5)).exact
    assert not spacing_model((3, 6), registers_inside=True).exact
    # the spaced result, and the one of the block when the third claim overtakes
    outcomes = tm.claim_outcomes(frame.kept_lists, SPACING_GATE, tm.REVISION_ECO)
    assert (((40, (0, 0)), (41, (1024, 1)), (42, (2304, 2))), frozenset(), 0) in outcomes
    assert (((40, (0, 0)), (41, (1024, 1))), frozenset({2}), 1) in outcomes


def test_spacing_review_case_with_the_rule_is_exact():
    frame = spacing_model((3, 6))
    assert frame.spaced and frame.exact and frame.displaced == 0
    assert associations(frame) == {40: (0, 0), 41: (1, 1024), 42: (2, 2304)}


def test_generated_spacing_case_checks_only_the_spaced_frames():
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
    import gen_cases
    frames, _ = gen_cases.case_spacing().model.finish()
    assert [frame.exact for frame in frames] == [False, True, True, True]
    assert frames[0].registers_inside and not frames[2].registers_inside


def limit_model(gate, detections_first, detections_second=None, write=None):
    model = tm.Model(revision=tm.REVISION_ECO)
    model.packet(tm.write_packet(tm.REG_GATE, gate))
    tracks = [track(1, 288, 144, 0), track(2, 288, 144, 5)]
    model.push_load(tracks)
    for index, detection in enumerate(detections_first):
        model.packet(detection.packet())
        model.detection_gap(40)
        if index == 0 and write is not None:
            model.packet(tm.write_packet(tm.REG_GATE, write))
    model.packet(tm.frame_end_packet())
    model.frame_done_seen(1)
    model.packet(tm.read_packet(tm.REG_DISPLACED))
    if detections_second is not None:
        model.push_load(tracks)
        for detection in detections_second:
            model.packet(detection.packet())
            model.detection_gap(40)
        model.packet(tm.frame_end_packet())
        model.frame_done_seen(2)
        model.packet(tm.read_packet(tm.REG_DISPLACED))
    return model.finish()


HOLDER = tm.Detection(288, 144, 2)
WINNER = tm.Detection(288, 144, -1)


def test_displaced_register_counts_the_frame():
    frames, replies = limit_model(2 * NEXT_D2 - 1, [HOLDER, WINNER], [HOLDER, WINNER])
    assert all(frame.exact for frame in frames)
    assert unassociated(frames[0]) == {0}
    assert [r.record & 0xFFFFFFFF for r in replies] == [1, 1]
    assert all(r.mask & 0xFF == 0xFF for r in replies)


def test_gate_written_in_detect_limits_the_next_frame():
    frames, replies = limit_model(2 * NEXT_D2, [HOLDER, WINNER], [HOLDER, WINNER],
                                  write=2 * NEXT_D2 - 1)
    assert unassociated(frames[0]) == set() and unassociated(frames[1]) == {0}
    assert [r.record & 0xFFFFFFFF for r in replies] == [0, 1]


def test_dense_frame_where_the_limit_can_act_is_checked_by_invariants():
    model = tm.Model(revision=tm.REVISION_ECO)
    model.push_load([track(1, 288, 144, 0), track(2, 288, 144, 5), track(3, 290, 146, 2)])
    for detection in (HOLDER, HOLDER, HOLDER):
        model.packet(detection.packet())
    model.packet(tm.frame_end_packet())
    model.frame_done_seen(1)
    model.packet(tm.read_packet(tm.REG_DISPLACED))
    model.packet(tm.read_packet(tm.REG_RELEASES))
    frames, replies = model.finish()
    assert not frames[0].exact
    assert replies[0].mask & 0xFF == 0
    assert replies[1].releases_frame is None


def test_unused_address_0x06_in_revision_0():
    model = tm.Model()
    model.packet(tm.read_packet(tm.REG_DISPLACED))
    _, replies = model.finish()
    assert replies[0].record & 0xFFFFFFFF == 0 and replies[0].mask & 0xFF == 0xFF


def test_displaced_count_saturates():
    steps = 31
    kept_lists = []
    for pair in range(9):
        for step in range(steps - 1, -1, -1):
            kept_lists.append([(2 * pair, 4 * step * step),
                               (2 * pair + 1, 4 * (121 - step) ** 2)])
    sequence = claim_in_order(kept_lists, 0xFFFE)
    assert sequence.displaced == 9 * (steps - 1)
    assert sequence.releases == 0


def test_planted_strict_limit_is_caught(monkeypatch):
    monkeypatch.setattr(tm, "retries_within_half_gate", lambda d2, gate: 2 * d2 < gate)
    with pytest.raises(AssertionError):
        test_displaced_holder_retries_within_half_gate(2 * NEXT_D2, True)


def test_planted_rounded_limit_is_caught(monkeypatch):
    monkeypatch.setattr(tm, "retries_within_half_gate", lambda d2, gate: d2 <= (gate + 1) // 2)
    with pytest.raises(AssertionError):
        test_displaced_holder_retries_within_half_gate(2 * NEXT_D2 - 1, False)


# ----------------------------------------------------------------------------
# Revision 2: register LIMIT turns the retry limit off for a frame
# ----------------------------------------------------------------------------

LIMIT_GATE = 2 * NEXT_D2 - 1
LIMIT_TRACKS = [track(1, 288, 144, 0), track(2, 288, 144, 5)]


def switch_model(offs, revision=tm.REVISION_LIMIT_REGISTER, write_inside=None):
    """One HOLDER and WINNER frame for each OFF value, written between frames.

    With `write_inside` the value is written again after the first
    detection of the first frame.
    """
    model = tm.Model(revision=revision)
    model.packet(tm.write_packet(tm.REG_GATE, LIMIT_GATE))
    for index, off in enumerate(offs):
        if off is not None:
            model.packet(tm.write_packet(tm.REG_LIMIT, off))
        model.push_load(LIMIT_TRACKS)
        model.packet(HOLDER.packet())
        model.detection_gap(40)
        if index == 0 and write_inside is not None:
            model.packet(tm.write_packet(tm.REG_LIMIT, write_inside))
            model.packet(tm.read_packet(tm.REG_LIMIT))
        model.packet(WINNER.packet())
        model.detection_gap(40)
        model.packet(tm.frame_end_packet())
        model.frame_done_seen(index + 1)
        model.packet(tm.read_packet(tm.REG_DISPLACED))
    return model.finish()


def reply_values(replies, address):
    return [r.record & 0xFFFFFFFF for r in replies if (r.record >> 32) & 0xFF == address]


def test_limit_register_reads_back_bit_0_and_resets():
    model = tm.Model(revision=tm.REVISION_LIMIT_REGISTER)
    model.packet(tm.read_packet(tm.REG_LIMIT))
    model.packet(tm.write_packet(tm.REG_LIMIT, 0xFFFFFFFF))
    model.packet(tm.read_packet(tm.REG_LIMIT))
    model.packet(tm.write_packet(tm.REG_LIMIT, 0x2))
    model.packet(tm.read_packet(tm.REG_LIMIT))
    model.packet(tm.write_packet(tm.REG_LIMIT, 0x1))
    model.replies_seen(3)
    model.reset_core()
    model.packet(tm.read_packet(tm.REG_LIMIT))
    _, replies = model.finish()
    assert [r.record & 0xFFFFFFFF for r in replies] == [0, 1, 0, 0]
    assert all(r.mask == tm.RECORD_MASK and not r.optional for r in replies)


@pytest.mark.parametrize("revision", [tm.REVISION_BASE, tm.REVISION_ECO])
def test_address_0x07_unused_before_revision_2(revision):
    frames, replies = switch_model([1], revision=revision)
    model = tm.Model(revision=revision)
    model.packet(tm.write_packet(tm.REG_LIMIT, 1))
    model.packet(tm.read_packet(tm.REG_LIMIT))
    _, limit_replies = model.finish()
    assert limit_replies[0].record & 0xFFFFFFFF == 0
    assert limit_replies[0].mask == tm.RECORD_MASK
    expected = set() if revision == tm.REVISION_BASE else {0}
    assert unassociated(frames[0]) == expected


def test_frame_with_limit_off_is_revision_0():
    frames, replies = switch_model([1])
    assert frames[0].exact
    assert associations(frames[0]) == {1: (1, 256), 2: (0, NEXT_D2)}
    assert unassociated(frames[0]) == set()
    assert reply_values(replies, tm.REG_DISPLACED) == [0]
    assert all(r.mask & 0xFF == 0xFF for r in replies)


def test_frame_with_limit_on_is_revision_1():
    frames, replies = switch_model([0])
    assert frames[0].exact and unassociated(frames[0]) == {0}
    assert reply_values(replies, tm.REG_DISPLACED) == [1]
    reference, _ = switch_model([None], revision=tm.REVISION_ECO)
    assert sorted(frames[0].records) == sorted(reference[0].records)


def test_limit_changed_between_frames():
    frames, replies = switch_model([1, 0, 1, None])
    assert [unassociated(frame) for frame in frames] == [set(), {0}, set(), set()]
    assert reply_values(replies, tm.REG_DISPLACED) == [0, 1, 0, 0]


def test_limit_written_in_detect_applies_from_the_next_frame():
    frames, replies = switch_model([0, None], write_inside=1)
    assert [unassociated(frame) for frame in frames] == [{0}, set()]
    assert reply_values(replies, tm.REG_LIMIT) == [1]
    assert reply_values(replies, tm.REG_DISPLACED) == [1, 0]


def test_limit_written_after_frame_end_applies_to_the_next_frame():
    model = tm.Model(revision=tm.REVISION_LIMIT_REGISTER)
    model.packet(tm.write_packet(tm.REG_GATE, LIMIT_GATE))
    for off in (1, 0):
        model.push_load(LIMIT_TRACKS)
        model.packet(HOLDER.packet())
        model.detection_gap(40)
        model.packet(WINNER.packet())
        model.packet(tm.frame_end_packet())
        # the block is still in DRAIN or READOUT, so the write cannot race
        model.packet(tm.write_packet(tm.REG_LIMIT, off))
        model.frame_done_seen(len(model.frames))
    frames, _ = model.finish()
    assert [unassociated(frame) for frame in frames] == [{0}, set()]


def race_limit_model(kept_far):
    """A LIMIT write that may act before or after the entry to DETECT."""
    model = tm.Model(revision=tm.REVISION_LIMIT_REGISTER)
    model.packet(tm.write_packet(tm.REG_GATE, LIMIT_GATE if kept_far else 2 * NEXT_D2))
    model.packet(tm.read_packet(tm.REG_GATE))
    model.replies_seen(1)
    model.push_load(LIMIT_TRACKS)
    model.packet(tm.write_packet(tm.REG_LIMIT, 1))
    model.packet(tm.read_packet(tm.REG_DISPLACED))
    for detection in (HOLDER, WINNER):
        model.packet(detection.packet())
        model.detection_gap(40)
    model.packet(tm.frame_end_packet())
    return model.finish()


def test_limit_write_racing_detect_entry():
    # both values of OFF give the frame one result when the limit cannot act
    frames, replies = race_limit_model(kept_far=False)
    assert frames[0].exact and unassociated(frames[0]) == set()
    assert replies[1].mask & 0xFF == 0
    with pytest.raises(ValueError):
        race_limit_model(kept_far=True)


def test_limit_write_after_a_seen_entry_waits_for_the_next_frame():
    model = tm.Model(revision=tm.REVISION_LIMIT_REGISTER)
    model.packet(tm.write_packet(tm.REG_GATE, LIMIT_GATE))
    model.push_load(LIMIT_TRACKS)
    model.entry_passed()
    model.packet(tm.write_packet(tm.REG_LIMIT, 1))
    model.packet(tm.read_packet(tm.REG_DISPLACED))
    model.packet(tm.read_packet(tm.REG_STATUS))
    for detection in (HOLDER, WINNER):
        model.packet(detection.packet())
        model.detection_gap(40)
    model.packet(tm.frame_end_packet())
    model.frame_done_seen(1)
    model.push_load(LIMIT_TRACKS)
    model.entry_passed()
    model.packet(tm.read_packet(tm.REG_DISPLACED))
    for detection in (HOLDER, WINNER):
        model.packet(detection.packet())
        model.detection_gap(40)
    model.packet(tm.frame_end_packet())
    with pytest.raises(ValueError):
        model.entry_passed()
    frames, replies = model.finish()
    assert [unassociated(frame) for frame in frames] == [{0}, set()]
    # a count read in the running frame is known only where it ends at 0
    assert replies[0].mask & 0xFF == 0
    assert replies[1].record & 0x7 == tm.PHASE_DETECT and replies[1].mask & 0x7 == 0x7
    assert replies[2].record & 0xFF == 0 and replies[2].mask & 0xFF == 0xFF


def release_frame(off, holders=tm.RETRY_ENTRIES + 1):
    """Review case S1: the last holder releases the entry of detection 0."""
    model = tm.Model(revision=tm.REVISION_LIMIT_REGISTER)
    model.packet(tm.write_packet(tm.REG_LIMIT, off))
    tracks = []
    detections = []
    for index in range(holders):
        range_value = 64 * (index // 8) + 32 + 16
        doppler = 32 * (index % 8) + 16 + 8
        tracks += [track(2 * index, range_value, doppler, 0),
                   track(2 * index + 1, range_value, doppler, 4)]
        detections.append(tm.Detection(range_value, doppler, 1))
    detections.append(tm.Detection(tracks[0].range, tracks[0].doppler, 0))
    model.push_load(tracks)
    for detection in detections:
        model.packet(detection.packet())
    model.packet(tm.frame_end_packet())
    model.frame_done_seen(1)
    model.packet(tm.read_packet(tm.REG_DISPLACED))
    model.packet(tm.read_packet(tm.REG_RELEASES))
    frames, replies = model.finish()
    return frames[0], replies


def test_limit_off_frame_with_a_release_is_not_the_reference_result():
    frame, replies = release_frame(1)
    last = tm.RETRY_ENTRIES + 1
    assert frame.kept_lists[0] == [(0, 256), (1, NEXT_D2)]
    assert frame.kept_lists[last] == [(0, 0)]
    assert not frame.exact
    # in arrival order detection 0 loses its entry and leaves, while the
    # stable matching gives it its second track
    holder, left = frame.claims.result()
    assert 0 in left and frame.claims.releases == 1
    assert associations(frame)[1] == (0, NEXT_D2)
    # DISPLACED is known to stay 0, and a RELEASES of 0 would make it exact
    assert replies[0].record & 0xFF == 0 and replies[0].mask & 0xFF == 0xFF
    assert replies[1].releases_frame == frame.frame


def test_limit_off_frame_without_a_release_is_exact():
    frame, _ = release_frame(1, holders=tm.RETRY_ENTRIES - 1)
    assert frame.exact
    assert associations(frame)[1] == (0, NEXT_D2)
    frame, replies = release_frame(0, holders=tm.RETRY_ENTRIES - 1)
    assert frame.exact and unassociated(frame) == {0}
    assert replies[0].record & 0xFF == 1


def test_planted_ignored_limit_switch_is_caught(monkeypatch):
    monkeypatch.setattr(tm.Model, "frame_revision", lambda self, limit_off: tm.REVISION_ECO)
    with pytest.raises(AssertionError):
        test_frame_with_limit_off_is_revision_0()


def test_planted_immediate_limit_write_is_caught(monkeypatch):
    original = tm.Model._setting_write

    def immediate(self, gate, limit_off):
        original(self, gate, limit_off)
        if self.in_detect and self.frame is not None:
            self.frame.claims.revision = self.frame_revision(limit_off)

    monkeypatch.setattr(tm.Model, "_setting_write", immediate)
    with pytest.raises(AssertionError):
        test_limit_written_in_detect_applies_from_the_next_frame()
