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


def test_gate_write_racing_detect_entry_is_refused():
    model = tm.Model()
    model.push_load([])
    with pytest.raises(ValueError):
        model.packet(tm.write_packet(tm.REG_GATE, 0x0100))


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
