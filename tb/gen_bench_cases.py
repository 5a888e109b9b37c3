#!/usr/bin/env python3
# ============================================================================
# gen_bench_cases.py: bench-only cases of both revisions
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
ECO_SCRIPT = "tb/gen_bench_cases.py --revision 1"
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


# ----------------------------------------------------------------------------
# Packets right behind a frame end
# ----------------------------------------------------------------------------

FRAME_END_GAPS = (0, 1, 2)


def frame_end_scene(first, range_value, doppler):
    """Six tracks in two cells, and a detection on each track."""
    tracks = [gc.track_at(first + 3 * cell + slot, range_value + 130 * cell,
                          doppler + 200 * cell, -200 + 40 * slot)
              for cell in range(2) for slot in range(3)]
    return tracks, [gc.offset(track, 0, 0, 0) for track in tracks]


def gap_after_frame_end(run, gap):
    """det_valid low for `gap` clocks after the frame end transfers.

    With no wait the next word is presented at the edge after the transfer.
    A word pushed at the falling edge at which the stream is first idle is
    presented one edge later, and each further falling edge adds one clock.
    """
    if gap == 0:
        return
    run.wait_det_idle()
    if gap > 1:
        run.wait_cycles(gap - 1)


def case_frame_end_gaps():
    """The next frame's first detection, and the frame end of a frame with no
    detections, 0, 1 and 2 clocks behind a frame end. Either packet waits
    for the next frame's DETECT (interface specification, sections 5 and
    7.1). The two frames hold different tracks, so a packet that acts in the
    frame that ends changes the records of both. The next frame's load is
    sent before the frame end, because a load sent after it first waits for
    the detection stream to go idle."""
    run = gc.Scenario("frame_end_gaps")
    first_tracks, first_hits = frame_end_scene(0, 300, 100)
    second_tracks, second_hits = frame_end_scene(20, 1100, 600)

    # next frame's detections behind the frame end
    for gap in FRAME_END_GAPS:
        run.load(first_tracks)
        run.detections(first_hits)
        run.load(second_tracks)
        run.frame_end()
        gap_after_frame_end(run, gap)
        run.detections(second_hits)
        run.frame_end()
        run.wait_frames()

    # frame end of an empty frame behind the frame end
    for gap in FRAME_END_GAPS:
        run.load(first_tracks)
        run.detections(first_hits)
        run.load(second_tracks)
        run.frame_end()
        gap_after_frame_end(run, gap)
        run.frame_end()
        run.wait_frames()
    run.read(tm.REG_FRAME)
    run.wait_replies()
    return run


# ----------------------------------------------------------------------------
# Revision 1: DISPLACED in every phase and across resets
# ----------------------------------------------------------------------------

class CountScenario(gc.Scenario):
    """A scenario with counter reads whose value the model leaves open.

    The model masks a DISPLACED read inside a frame, or between its frame end
    and the frame-done record, because the count can still rise there. A read
    that the case places after the last claim of a frame has been decided
    sees the frame's final count, which the model gives once the frame is
    closed. A timed read carries a value that the case derives from the
    claim unit's cycles instead.
    """

    def __init__(self, name):
        super().__init__(name, revision=tm.REVISION_ECO)
        self.final_reads = []
        self.timed_reads = []
        settle = self.model.finish

        def finish():
            frames, replies = settle()
            for reply, frame in self.final_reads:
                if not frame.exact or frame.displaced is None:
                    raise ValueError("%s: a final DISPLACED read in a frame that is not exact"
                                     % self.name)
                reply.record = tm.reply_record(tm.REG_DISPLACED, frame.displaced)
                reply.mask = tm.RECORD_MASK
            for reply, address, value in self.timed_reads:
                reply.record = tm.reply_record(address, value)
                reply.mask = tm.RECORD_MASK
            return frames, replies
        self.model.finish = finish

    def final_read(self):
        frame = self.model.frame if self.model.frame is not None else self.model._last_frame()
        self.read(tm.REG_DISPLACED)
        self.final_reads.append((self.model.replies[-1], frame))

    def timed_read(self, address, value):
        self.read(address)
        self.timed_reads.append((self.model.replies[-1], address, value))


def expect_kept(tracks, detection, gate, wanted):
    grid = tm.Grid()
    for track in tracks:
        grid.bin(track)
    kept = [track for track, d2 in grid.kept(detection, gate)]
    if kept != wanted:
        raise ValueError("detection %s keeps %s, meant %s" % (detection, kept, wanted))


def saturation_scene():
    """Nine track pairs, each with 31 detections that come nearer one by one.

    Every holder but the last of a pair leaves by the limit, 270 in the
    frame, as in the model generator's DISPLACED count case.
    """
    tracks, detections = [], []
    for pair in range(9):
        range_value, doppler = gc.cell_center(3 * pair + 1, 3 * pair + 1)
        near = gc.track_at(2 * pair, range_value, doppler, -60, gc.SATURATION_FACTOR)
        far = gc.track_at(2 * pair + 1, range_value, doppler, 61, gc.SATURATION_FACTOR)
        tracks += [near, far]
        for step in range(gc.SATURATION_STEPS - 1, -1, -1):
            detections.append(gc.offset(near, 0, 0, step))
    for index, detection in enumerate(detections):
        pair = index // gc.SATURATION_STEPS
        expect_kept(tracks, detection, gc.SATURATION_GATE, [2 * pair, 2 * pair + 1])
    return tracks, detections


def small_count_scene(count):
    """`count` holders that each leave by the limit under LEAVE_GATE."""
    tracks, detections = [], []
    for index in range(count):
        first, second = gc.limit_pair(100 + 2 * index, 20 + 3 * index, 5 + 4 * index)
        tracks += [first, second]
        detections += [gc.offset(first, 0, 0, 2), gc.offset(first, 0, 0, -1)]
    for index, detection in enumerate(detections):
        first = 100 + 2 * (index // 2)
        wanted = [first] if index % 2 else [first, first + 1]
        expect_kept(tracks, detection, gc.LEAVE_GATE, wanted)
    return tracks, detections


def count_frame(run, tracks, detections):
    run.load(tracks)
    run.spaced_detections(detections)
    run.frame_end()
    run.wait_frames()


def case_displaced_phases():
    rng = random.Random(131)
    run = CountScenario("displaced_phases")
    gate = gc.SATURATION_GATE
    tracks, detections = saturation_scene()
    miss = gc.clutter(rng, tracks, gate, 1)[0]
    small_tracks, small_detections = small_count_scene(3)

    # presented in CLEAR after the power-up reset
    run.read(tm.REG_STATUS)
    run.read(tm.REG_DISPLACED)
    run.write(tm.REG_GATE, gate)
    run.wait_replies()

    # DRAIN and READOUT of a saturated frame. A detection with no candidate
    # just before the frame end keeps the lanes busy into DRAIN.
    run.load(tracks)
    run.spaced_detections(detections)
    run.detection(miss)
    run.frame_end()
    for index in range(3):
        run.read(tm.REG_STATUS)
        run.final_read()
    run.wait_cycles(80)
    run.read(tm.REG_STATUS)
    run.final_read()
    run.read(tm.REG_STATUS)
    run.wait_frames()

    # LOAD
    run.read(tm.REG_STATUS)
    run.read(tm.REG_DISPLACED)
    run.read(tm.REG_STATUS)
    run.wait_replies()

    # CLEAR after a load reset in LOAD: the read waits out the clear, and
    # the count stands
    run.partial_load(tracks[:3])
    run.wait_trk_idle()
    run.wait_cycles(40)
    run.reset(core=False, trk=True)
    run.wait_cycles(30)
    run.read(tm.REG_DISPLACED)
    run.wait_cycles(20)
    run.expect_pending(1)
    run.read(tm.REG_STATUS)
    run.wait_replies()

    # DETECT after the last claim, then a load reset alone in DETECT
    run.load(tracks)
    run.spaced_detections(detections)
    run.wait_cycles(60)
    run.read(tm.REG_STATUS)
    run.final_read()
    run.wait_replies()
    run.reset(core=False, trk=True)
    run.read(tm.REG_STATUS)
    run.final_read()
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_DISPLACED)
    run.wait_replies()

    # core reset alone clears a saturated count
    run.reset(core=True, trk=False)
    run.read(tm.REG_DISPLACED)
    run.write(tm.REG_GATE, gc.LEAVE_GATE)
    run.wait_replies()

    # load reset alone in LOAD keeps a count of three
    count_frame(run, small_tracks, small_detections)
    run.read(tm.REG_DISPLACED)
    run.wait_replies()
    run.reset(core=False, trk=True)
    run.read(tm.REG_DISPLACED)
    run.wait_replies()

    # both resets together
    run.write(tm.REG_GATE, gc.LEAVE_GATE)
    count_frame(run, small_tracks, small_detections)
    run.read(tm.REG_DISPLACED)
    run.wait_replies()
    run.reset(core=True, trk=True)
    run.read(tm.REG_DISPLACED)
    run.read(tm.REG_GATE)
    run.wait_replies()

    # core reset alone in DETECT, after the leaves of the frame
    run.write(tm.REG_GATE, gc.LEAVE_GATE)
    run.load(small_tracks)
    run.spaced_detections(small_detections)
    run.wait_cycles(40)
    run.final_read()
    run.wait_replies()
    run.reset(core=True, trk=False)
    run.read(tm.REG_DISPLACED)
    run.wait_replies()
    return run


# ----------------------------------------------------------------------------
# Revision 1: dense traffic, checked by the invariants of revision 1
# ----------------------------------------------------------------------------

DENSE_GATE = gc.gate_code(14.0)
DENSE_ODD_GATE = gc.gate_code(14.0) + 1
INERT_GATE = gc.gate_code(64.0)


def triple_groups(first_track, count):
    """The example of the order of processing: three detections at one place
    keep A, B and C at 0, 4.0 and 9.0."""
    tracks, detections = [], []
    for group in range(count):
        range_value, doppler = gc.cell_center(2 + 5 * group, 3 + 6 * group)
        number = first_track + 3 * group
        near = gc.track_at(number, range_value, doppler, 0)
        tracks += [near, gc.track_at(number + 1, range_value, doppler, 2),
                   gc.track_at(number + 2, range_value, doppler, 3)]
        detections += [gc.offset(near, 0, 0, 0)] * 3
    return tracks, detections


def cluster(rng, first_track, range_cell, doppler_cell, count):
    """Three tracks of one cell and `count` detections scattered around them."""
    range_value, doppler = gc.cell_center(range_cell, doppler_cell)
    tracks = [gc.track_at(first_track + slot, range_value, doppler, azimuth)
              for slot, azimuth in enumerate((0, 2, 5))]
    detections = [gc.offset(tracks[0], rng.choice((-1, 0, 0, 1)), rng.choice((-1, 0, 0, 1)),
                            rng.randrange(-2, 8)) for _ in range(count)]
    return tracks, detections


def dense_frame(run, tracks, detections, inside=()):
    """Detections back to back, with register packets after those numbered
    in `inside`, then the counters after the frame-done record."""
    run.load(tracks)
    for index, detection in enumerate(detections):
        run.detection(detection)
        if index in inside:
            run.read(tm.REG_DISPLACED)
            run.read(tm.REG_STATUS)
    run.frame_end()
    run.read(tm.REG_DISPLACED)
    run.wait_frames()
    run.read(tm.REG_DISPLACED)
    run.read(tm.REG_RELEASES)


def limit_acts(tracks, detections, gate):
    grid = tm.Grid()
    for track in tracks:
        grid.bin(track)
    return tm.limit_can_act([grid.kept(d, gate) for d in detections], gate)


def case_limit_dense():
    rng = random.Random(137)
    run = gc.Scenario("limit_dense", revision=tm.REVISION_ECO)

    # the triples of the order example, shuffled, at full rate
    run.write(tm.REG_GATE, DENSE_GATE)
    tracks, detections = triple_groups(0, 5)
    rng.shuffle(detections)
    dense_frame(run, tracks, detections)

    # clusters under an odd gate, more claiming detections than queue entries
    run.write(tm.REG_GATE, DENSE_ODD_GATE)
    tracks, detections = [], []
    for index in range(4):
        more_tracks, more = cluster(rng, 20 + 3 * index, 4 + 7 * index, 2 + 7 * index, 12)
        tracks += more_tracks
        detections += more
    rng.shuffle(detections)
    dense_frame(run, tracks, detections)

    # output backpressure, detection gaps and register packets inside the frame
    run.write(tm.REG_GATE, DENSE_GATE)
    run.out_ready(gc.READY_RANDOM, 0.3)
    run.det_gaps(0.3)
    tracks, detections = triple_groups(40, 3)
    for index in range(3):
        more_tracks, more = cluster(rng, 60 + 3 * index, 20 + 3 * index, 10 + 6 * index, 10)
        tracks += more_tracks
        detections += more
    rng.shuffle(detections)
    dense_frame(run, tracks, detections, inside=set(rng.sample(range(len(detections)), 6)))
    run.det_gaps(0.0)

    # a gate written in the frame, for the next one, under output stops
    run.load(tracks)
    run.out_ready(gc.READY_NEVER)
    for index, detection in enumerate(detections):
        run.detection(detection)
        if index == 10:
            run.write(tm.REG_GATE, DENSE_ODD_GATE)
    run.wait_cycles(120)
    run.out_ready(gc.READY_RANDOM, 0.5)
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_DISPLACED)
    run.read(tm.REG_GATE)
    run.out_ready(gc.READY_ALWAYS)
    dense_frame(run, tracks, detections)

    # every next candidate within half the gate: revision 0's result and no count
    run.write(tm.REG_GATE, INERT_GATE)
    tracks, detections = triple_groups(100, 4)
    rng.shuffle(detections)
    if limit_acts(tracks, detections, INERT_GATE):
        raise ValueError("limit_dense: the limit can act in the inert frame")
    dense_frame(run, tracks, detections)
    run.write(tm.REG_GATE, tm.GATE_RESET)
    run.wait_replies()
    return run


# ----------------------------------------------------------------------------
# Revision 1: a release and a displacement of one holder on one edge
# ----------------------------------------------------------------------------

def release_frame(run, tracks, holders, winner, claimant, gap, counts=None):
    """Sixteen holders fill the queue. The winner displaces the oldest, and
    the claimant, `gap` clocks behind it, needs an entry. The claimant issues
    12 clocks after it is accepted and the winner's decision falls 15 clocks
    after its own acceptance, so a gap of 3 puts the release at the edge of
    the displacement and a gap of 2 before it. The release then takes the
    holder's entry, and the holder leaves without the limit and uncounted.
    `counts` gives DISPLACED and RELEASES for such a frame; without it the
    frame is spaced and the model gives them."""
    run.load(tracks)
    run.spaced_detections(holders)
    run.detection(winner)
    run.model.detection_gap(gap)
    run.wait_det_idle()
    run.wait_cycles(gap - 2)
    run.spaced_detection(claimant)
    run.frame_end()
    run.wait_frames()
    if counts is None:
        run.read(tm.REG_DISPLACED)
        run.read(tm.REG_RELEASES)
    else:
        run.timed_read(tm.REG_DISPLACED, counts[0])
        run.timed_read(tm.REG_RELEASES, counts[1])


def case_limit_release():
    run = CountScenario("limit_release")
    gate = gc.LEAVE_GATE
    pairs = [gc.limit_pair(2 * i, 2 + 3 * (i % 9), 2 + 3 * (i // 9), separation=6)
             for i in range(tm.RETRY_ENTRIES + 1)]
    tracks = [track for pair in pairs for track in pair]
    holders = [gc.offset(pair[0], 0, 0, 2) for pair in pairs]
    winner = gc.offset(pairs[0][0], 0, 0, -1)
    for pair, holder in zip(pairs, holders):
        expect_kept(tracks, holder, gate, [pair[0].track, pair[1].track])
    expect_kept(tracks, winner, gate, [pairs[0][0].track])
    run.write(tm.REG_GATE, gate)

    # spaced: the holder leaves at its retry and frees its entry for the claimant
    release_frame(run, tracks, holders[:-1], winner, holders[-1], 9)

    # The holder waits from the displacement and its leave issues four
    # clocks after the winner. A claimant at a gap of 5 issues after the
    # leave and finds the entry free. At a gap of 4 it issues first, so
    # the waiting entry makes it release the next holding one.
    release_frame(run, tracks, holders[:-1], winner, holders[-1], 5, counts=(1, 0))
    release_frame(run, tracks, holders[:-1], winner, holders[-1], 4, counts=(1, 1))

    # release at the edge of the displacement, and one clock before it
    release_frame(run, tracks, holders[:-1], winner, holders[-1], 3, counts=(0, 1))
    release_frame(run, tracks, holders[:-1], winner, holders[-1], 2, counts=(0, 1))
    run.write(tm.REG_GATE, tm.GATE_RESET)
    run.wait_replies()
    return run


# ----------------------------------------------------------------------------
# Revision 1: the limit flags of every retry queue entry
# ----------------------------------------------------------------------------

ENTRY_GATE = gc.gate_code(32.0)


def entry_cells():
    return [(2 + 3 * (index % 4), 2 + 3 * (index // 4)) for index in range(tm.RETRY_ENTRIES)]


def pair_groups(fails):
    """Sixteen holders with two candidates, whose second fails the limit
    under RETRY_GATE where `fails` says, and a winner on each first track."""
    tracks, holders, winners = [], [], []
    for index, (range_cell, doppler_cell) in enumerate(entry_cells()):
        first, second = gc.limit_pair(2 * index, range_cell, doppler_cell,
                                      separation=6 if fails[index] else 5)
        tracks += [first, second]
        holders.append(gc.offset(first, 0, 0, 2))
        winners.append(gc.offset(first, 0, 0, -1))
        expect_kept(tracks, holders[-1], gc.RETRY_GATE, [first.track, second.track])
        expect_kept(tracks, winners[-1], gc.RETRY_GATE, [first.track])
    return tracks, holders + winners


def triple_holders(fails):
    """Sixteen holders with three candidates. A first winner moves each to
    its second candidate, within the limit under ENTRY_GATE, and a second
    winner displaces it again, so that the third candidate meets the limit,
    failing it where `fails` says."""
    tracks, holders, firsts, seconds = [], [], [], []
    for index, (range_cell, doppler_cell) in enumerate(entry_cells()):
        range_value, doppler = gc.cell_center(range_cell, doppler_cell)
        number = 3 * index
        group = [gc.track_at(number, range_value, doppler, 0),
                 gc.track_at(number + 1, range_value + 5, doppler, 0),
                 gc.track_at(number + 2, range_value + (0 if fails[index] else 2), doppler,
                             -5 if fails[index] else -4)]
        tracks += group
        holders.append(tm.Detection(range=range_value + 2, doppler=doppler, azimuth=0))
        firsts.append(tm.Detection(range=range_value - 1, doppler=doppler, azimuth=1))
        seconds.append(tm.Detection(range=range_value + 6, doppler=doppler,
                                    azimuth=-2 if fails[index] else 1))
        expect_kept(tracks, holders[-1], ENTRY_GATE, [number, number + 1, number + 2])
        expect_kept(tracks, firsts[-1], ENTRY_GATE, [number])
        expect_kept(tracks, seconds[-1], ENTRY_GATE, [number + 1])
    return tracks, holders + firsts + seconds


def case_limit_entries():
    """Holders fill all sixteen entries, with the limit failing in every
    other one, and then in the others, so that a flag left over from an
    entry's last use shows."""
    run = gc.Scenario("limit_entries", revision=tm.REVISION_ECO)
    alternate = [index % 2 == 0 for index in range(tm.RETRY_ENTRIES)]
    reverse = [not fails for fails in alternate]

    run.write(tm.REG_GATE, gc.RETRY_GATE)
    for fails in (alternate, reverse, alternate):
        tracks, detections = pair_groups(fails)
        gc.limit_frame(run, tracks, detections)

    run.write(tm.REG_GATE, ENTRY_GATE)
    for fails in (alternate, reverse):
        tracks, detections = triple_holders(fails)
        gc.limit_frame(run, tracks, detections)
    run.write(tm.REG_GATE, tm.GATE_RESET)
    run.wait_replies()
    return run



CASES = {
    "claim_latency": case_claim_latency,
    "reset_race": case_reset_race,
    "frame_end_gaps": case_frame_end_gaps,
}

ECO_CASES = {
    "displaced_phases": case_displaced_phases,
    "limit_dense": case_limit_dense,
    "limit_release": case_limit_release,
    "limit_entries": case_limit_entries,
}


def report(name, sizes, note=""):
    steps, entries, frames, claiming = sizes
    print("%-16s %6d steps %6d entries %3d frames, at most %d claiming%s"
          % (name, steps, entries, frames, claiming, note))


def case_under_revision(name):
    """A base case's stimulus with revision 1 expectations, or None if they agree."""
    base_stim, base_expect, _ = CASES[name]().render(SCRIPT)
    gc.REVISION = tm.REVISION_ECO
    try:
        revised = CASES[name]()
    finally:
        gc.REVISION = tm.REVISION_BASE
    stim, expect, sizes = revised.render(ECO_SCRIPT)
    if base_stim.splitlines()[3:] != stim.splitlines()[3:]:
        raise ValueError("%s: stimulus differs between revisions" % name)
    if base_expect.splitlines()[3:] == expect.splitlines()[3:]:
        return None
    return stim, expect, sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..",
                                                      "tests", "cases"))
    parser.add_argument("--revision", type=int, choices=(0, 1),
                        help="only this revision's cases; both without it")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.revision != 1:
        for name in args.names or CASES:
            if name in CASES:
                report(name, CASES[name]().write_files(args.out, SCRIPT))
    if args.revision != 0:
        folder = os.path.join(args.out, gc.ECO_FOLDER)
        for name in args.names or list(ECO_CASES) + list(CASES):
            if name in ECO_CASES:
                report(name, ECO_CASES[name]().write_files(folder, ECO_SCRIPT), " (revision 1)")
                continue
            revised = case_under_revision(name)
            if revised is None:
                print("%-16s same expectations in revision 1" % name)
                continue
            stim, expect, sizes = revised
            gc.write_pair(folder, name, stim, expect)
            report(name, sizes, " (revision 1)")


if __name__ == "__main__":
    main()
