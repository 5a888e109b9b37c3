#!/usr/bin/env python3
# ============================================================================
# gen_bench_cases.py: claim latency, test mode and reset race cases
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases as gc  # noqa: E402
import tgs_model as tm  # noqa: E402

# ----------------------------------------------------------------------------
# Steps of tb/tgs_tb.sv beyond those of the model's generator
# ----------------------------------------------------------------------------

OP_TEST_MODE = 0x22
OP_CLAIM_WATCH = 0x43

WATCH_NEXT = 1
WATCH_REPORT = 2

SCRIPT = "tb/gen_bench_cases.py"
LATENCY_GATE = 14.0


# ----------------------------------------------------------------------------
# Isolated detections
# ----------------------------------------------------------------------------

def block(numbers, range_cell, doppler_cell, azimuth, offsets):
    """Tracks of the 2 x 2 cells above one detection, by candidate index.

    offsets maps a candidate index (3 * bank + slot) to the azimuth offset of
    its track. Lower slots of a used cell are filled with tracks far outside
    the gate, so that every candidate lands in the slot that its index names.
    """
    detection = tm.Detection(range=64 * (range_cell + 1) - 1,
                             doppler=32 * (doppler_cell + 1) - 1, azimuth=azimuth)
    tracks = []
    for upper_range in (0, 1):
        for upper_doppler in (0, 1):
            bank = tm.bank_of(range_cell + upper_range, doppler_cell + upper_doppler)
            used = [slot for slot in range(tm.SLOTS) if 3 * bank + slot in offsets]
            for slot in range(max(used) + 1 if used else 0):
                e2 = offsets.get(3 * bank + slot, 40)
                tracks.append(tm.Track(track=numbers.pop(),
                                       range=64 * range_cell + 63 + upper_range,
                                       doppler=(32 * doppler_cell + 31 + upper_doppler) % 1024,
                                       azimuth=azimuth + e2))
    return tracks, detection


def first_position(tracks, detection, gate):
    grid = tm.Grid()
    for track in tracks:
        grid.bin(track)
    kept = grid.kept(detection, gate)
    index = {track.track: candidate for candidate, track in grid.candidates(detection)}
    return [index[track] for track, d2 in kept], kept


def latency_frame(run, rng, gate, positions):
    """Pairs of isolated detections. The holder H gates one track only, and
    X, at that track's own position, displaces it. The track lies at the
    bank and slot that `positions` names, and X keeps one to three
    candidates."""
    numbers = rng.sample(range(256), 256)
    places = rng.sample([(rc, dc) for rc in range(0, 31, 2) for dc in range(0, 32, 2)],
                        len(positions))
    tracks, pairs = [], []
    for position, (range_cell, doppler_cell) in zip(positions, places):
        kept_count = rng.choice((1, 2, 3))
        others = [c for c in range(3 * tm.BANKS) if c != position]
        rng.shuffle(others)
        offsets = {position: 0}
        for candidate, e2 in zip(others[:kept_count - 1], (rng.choice((2, -2)),
                                                            rng.choice((3, -3)))):
            offsets[candidate] = e2
        for candidate in others[kept_count - 1:kept_count + 2]:
            offsets[candidate] = rng.choice((20, -20))
        block_tracks, corner = block(numbers, range_cell, doppler_cell,
                                     rng.randrange(-400, 400), offsets)
        grid = tm.Grid()
        for track in block_tracks:
            grid.bin(track)
        target = next(t for index, t in grid.candidates(corner) if index == position)
        claimant = tm.Detection(range=target.range, doppler=target.doppler,
                                azimuth=target.azimuth)
        kept = grid.kept(claimant, gate)
        if kept[0] != (target.track, 0) or len(kept) != kept_count:
            raise ValueError("claim_latency: claimant at position %d keeps %s" % (position, kept))
        holder = gc.find_detection_where(
            block_tracks, gate, claimant,
            lambda kept: len(kept) == 1 and kept[0][0] == target.track and kept[0][1] > 0,
            reach=4)
        tracks += block_tracks
        pairs.append((holder, claimant))

    run.load(tracks)
    run.wait_trk_idle()
    run.wait_cycles(2 * len(tracks) + 64)
    for index, (holder, claimant) in enumerate(pairs):
        run.detection(holder)
        run.wait_cycles(rng.randrange(20, 36))
        run.step(OP_CLAIM_WATCH, 2 * index, aux=WATCH_NEXT)
        run.detection(claimant)
        run.wait_cycles(rng.randrange(20, 36))
    run.frame_end()
    run.wait_frames()


def raw_load(run, tracks):
    """Load words that the model is not told of, for test mode."""
    for word in run.model.load_words(tracks):
        run.step(gc.OP_TRK, word)


def test_mode_phase(run, rng, gate):
    """Traffic in every phase while test_mode is 1, then a return through reset."""
    tracks = [gc.track_at(i, rng.randrange(64, 1984), rng.randrange(0, 1024),
                          rng.randrange(-400, 400)) for i in range(40)]
    hits = [gc.offset(t, 1, 0, 1) for t in tracks[:14]]
    misses = gc.clutter(rng, tracks, gate, 16)

    # loaded in functional mode, detected and read out in test mode
    raw_load(run, tracks)
    run.wait_trk_idle()
    run.wait_cycles(2 * len(tracks) + 64)
    run.step(OP_TEST_MODE, aux=1)
    for detection in hits + misses:
        run.step(gc.OP_DET, detection.packet())
    run.step(gc.OP_DET, tm.frame_end_packet())
    run.wait_cycles(900)

    # binning in test mode, then both resets and CLEAR in test mode
    raw_load(run, tracks[:12])
    run.wait_trk_idle()
    run.wait_cycles(60)
    run.reset(core=True, trk=True)
    run.wait_cycles(400)
    raw_load(run, tracks[12:20])
    run.wait_cycles(60)

    # back to functional mode through both resets
    run.reset_assert(core=True, trk=True)
    run.step(OP_TEST_MODE, aux=0)
    run.step(gc.OP_WAIT_RESET_MIN)
    run.reset_release(core=True, trk=True)
    run.read(tm.REG_FRAME)
    run.read(tm.REG_GATE)
    run.frame(tracks, hits + misses)


def case_claim_latency():
    rng = random.Random(97)
    run = gc.Scenario("claim_latency")
    gate = gc.gate_code(LATENCY_GATE)
    run.write(tm.REG_GATE, gate)
    # every bank and slot eight times, eight pairs a frame
    for frame in range(12):
        positions = [(8 * frame + pair) % (3 * tm.BANKS) for pair in range(8)]
        rng.shuffle(positions)
        latency_frame(run, rng, gate, positions)
    run.step(OP_CLAIM_WATCH, aux=WATCH_REPORT)
    run.read(tm.REG_RELEASES)
    run.wait_replies()
    test_mode_phase(run, rng, tm.GATE_RESET)
    run.wait_replies()
    return run


# ----------------------------------------------------------------------------
# Reset race of the load FIFO
# ----------------------------------------------------------------------------

def race_tracks():
    tracks = gc.load_reset_tracks()
    for slot in range(4):
        tracks.append(gc.track_at(60 + slot, 1500 - 300 * (slot // 2), 800, -100 + 50 * slot))
    return tracks


def case_reset_race():
    """Resets that fall while the load FIFO's write pointer crosses, with the
    write pointer at each of its 16 values."""
    rng = random.Random(89)
    run = gc.Scenario("reset_race")
    tracks = gc.load_reset_tracks()
    spare = race_tracks()
    hits = [gc.offset(t, 0, 0, 0) for t in tracks]
    frame_words = len(run.model.load_words(tracks))
    kinds = ((False, True), (False, True), (True, False), (True, True))

    # In LOAD: a partial load, binned as it arrives, cut by the reset. The
    # last sixteen use seven words, after which the next FIFO entry still
    # holds the last word of the frame's load (track 32). Their first three
    # words fill the cell of track 32, so a write pointer that reached the
    # core ahead of the flush would have that stale word binned, and its
    # overflow record would show it.
    last = tracks[-1]
    stale = [tracks[-3], tracks[-2], gc.track_at(33, last.range, last.doppler, 150)] + tracks[:4]
    pointer = 0
    targets = rng.sample(range(16), 16) + [(frame_words + 7) % 16] * 16
    for index, target in enumerate(targets):
        words = (target - pointer) % 16 or 16
        run.partial_load(spare[:words] if index < 16 else stale)
        run.wait_trk_idle()
        if index >= 16:
            run.wait_cycles(40)
        run.wait_random_ps(25000)
        core, trk = kinds[target % len(kinds)] if index < 16 else (False, True)
        run.reset(core=core, trk=trk, extra_ps=rng.randrange(0, 8000))
        run.frame(tracks, hits)
        pointer = frame_words % 16

    # in DETECT: the next load waits in the FIFO, unread, when rst_trk_n falls
    run.load(tracks)
    for words in rng.sample(range(1, 9), 8):
        run.detections(hits[:6])
        run.wait_det_idle()
        run.partial_load(spare[:words])
        run.wait_trk_idle()
        run.wait_random_ps(25000)
        run.reset_assert(core=False, trk=True)
        run.load(tracks)
        run.step(gc.OP_WAIT_RESET_MIN, rng.randrange(0, 8000))
        run.reset_release(core=False, trk=True)
        run.detections(hits[6:])
        run.frame_end()
        run.wait_frames()
    run.read(tm.REG_OVERFLOW)
    run.read(tm.REG_FRAME)
    run.wait_replies()
    return run


CASES = {
    "claim_latency": case_claim_latency,
    "reset_race": case_reset_race,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..",
                                                      "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        run = CASES[name]()
        steps, entries, frames, claiming = run.write_files(args.out, SCRIPT)
        print("%-14s %6d steps %6d entries %3d frames, at most %d claiming"
              % (name, steps, entries, frames, claiming))


if __name__ == "__main__":
    main()
