#!/usr/bin/env python3
# ============================================================================
# gen_cases.py: testbench stimulus and expected records
# ============================================================================

import argparse
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tgs_model as tm  # noqa: E402

# ----------------------------------------------------------------------------
# Step and entry codes, shared with tb/tgs_tb.sv
# ----------------------------------------------------------------------------

OP_END = 0x00
OP_DET = 0x01
OP_TRK = 0x02
OP_WAIT_FRAMES = 0x10
OP_WAIT_DET_IDLE = 0x11
OP_WAIT_TRK_IDLE = 0x12
OP_WAIT_CYCLES = 0x13
OP_WAIT_PS = 0x14
OP_WAIT_REPLIES = 0x15
OP_WAIT_RESET_MIN = 0x16
OP_WAIT_RANDOM_PS = 0x17
OP_EXPECT_PENDING = 0x18
OP_RESET_ASSERT = 0x20
OP_RESET_RELEASE = 0x21
OP_OUT_READY = 0x30
OP_DET_GAPS = 0x31
OP_TRK_GAPS = 0x32
OP_MARK_START = 0x40
OP_MARK_STOP = 0x41
OP_LATENCY = 0x42

RESET_CORE = 1
RESET_TRK = 2

READY_ALWAYS = 0
READY_RANDOM = 1
READY_NEVER = 2

FIGURE_DETECTION_INTERVAL = 0
FIGURE_CLUSTER_INTERVAL = 1

ENTRY_RECORD = 1
ENTRY_REPLY = 2
ENTRY_KEPT = 3
ENTRY_FRAME = 4
ENTRY_RELEASES = 5
ENTRY_LANES = 6
ENTRY_END = 15

STIM_DEPTH = 16384
EXPECT_DEPTH = 32768
FRAME_DETECTIONS_MAX = 4096

IDENTITY = (64, 0, 0, 64, 0, 64)


def gate_code(value):
    return int(round(value * 256))


# ----------------------------------------------------------------------------
# Scenario: bench steps and model events in one order
# ----------------------------------------------------------------------------

LANES = tm.LANES_RESET
REVISION = tm.REVISION_BASE


class Scenario:
    def __init__(self, name, revision=None):
        self.name = name
        self.revision = REVISION if revision is None else revision
        self.model = tm.Model(LANES, self.revision)
        self.ready_mode = READY_ALWAYS
        self.steps = []
        self.frames_closed = 0
        self.frame_open = False
        self.frame_loaded = False
        self.reset(core=True, trk=True)

    def step(self, opcode, payload=0, aux=0):
        self.steps.append(opcode << 120 | (aux & 0xFF) << 112 | payload)

    # ------------------------------------------------------------------
    # Streams
    # ------------------------------------------------------------------

    def load(self, tracks):
        if not self.frame_open and not self.frame_loaded:
            self.step(OP_WAIT_DET_IDLE)
        for word in self.model.load_words(tracks):
            self.step(OP_TRK, word)
        self.model.push_load(tracks)
        if self.frame_open:
            self.next_loaded = True
        else:
            self.frame_loaded = True

    def partial_load(self, tracks):
        """First words of a load that a reset will cut off."""
        for track in tracks:
            self.step(OP_TRK, track.word(last=False))

    def detection(self, detection):
        self._open_frame()
        self.step(OP_DET, detection.packet())
        self.model.packet(detection.packet())

    def detections(self, detections):
        for detection in detections:
            self.detection(detection)

    def spaced_detection(self, detection):
        """A detection whose claims all issue before the next detection's."""
        self.detection(detection)
        wait = tm.CLAIM_STEP * self.model.last_cascade + 4
        self.wait_det_idle()
        self.wait_cycles(wait)
        # The next word is pushed at a falling edge and taken two edges later
        if self.ready_mode == READY_ALWAYS:
            self.model.detection_gap(wait + 2)

    def spaced_detections(self, detections):
        for detection in detections:
            self.spaced_detection(detection)

    def write(self, address, data):
        self.step(OP_DET, tm.write_packet(address, data))
        self.model.packet(tm.write_packet(address, data))

    def read(self, address):
        self.step(OP_DET, tm.read_packet(address))
        self.model.packet(tm.read_packet(address))

    def read_lanes(self):
        """A LANES read whose reply gives the bench's gate_lanes figure."""
        self.read(tm.REG_LANES)
        self.model.replies[-1].lanes = True

    def frame_end(self):
        self._open_frame()
        self.step(OP_DET, tm.frame_end_packet())
        self.model.packet(tm.frame_end_packet())
        self.frames_closed += 1
        self.frame_open = False
        self.frame_loaded = getattr(self, "next_loaded", False)
        self.next_loaded = False

    def _open_frame(self):
        if not self.frame_open:
            if not self.frame_loaded:
                raise ValueError("%s: frame without a load" % self.name)
            self.frame_open = True

    def frame(self, tracks, detections, wait=True):
        self.load(tracks)
        self.detections(detections)
        self.frame_end()
        if wait:
            self.wait_frames()

    # ------------------------------------------------------------------
    # Synchronization
    # ------------------------------------------------------------------

    def wait_frames(self):
        self.step(OP_WAIT_FRAMES, self.frames_closed)
        self.model.frame_done_seen(self.frames_closed)

    def wait_replies(self):
        self.step(OP_WAIT_REPLIES, self.model.reply_index)
        self.model.replies_seen(self.model.reply_index)

    def wait_det_idle(self):
        self.step(OP_WAIT_DET_IDLE)

    def wait_trk_idle(self):
        self.step(OP_WAIT_TRK_IDLE)

    def wait_cycles(self, cycles):
        self.step(OP_WAIT_CYCLES, cycles)

    def wait_ps(self, picoseconds):
        self.step(OP_WAIT_PS, picoseconds)

    def wait_random_ps(self, picoseconds):
        self.step(OP_WAIT_RANDOM_PS, picoseconds)

    def expect_pending(self, words):
        """Exactly `words` detection-stream words not yet taken by the block."""
        self.step(OP_EXPECT_PENDING, words)

    # ------------------------------------------------------------------
    # Resets and bench modes
    # ------------------------------------------------------------------

    def reset_assert(self, core, trk):
        self.step(OP_RESET_ASSERT, aux=(RESET_CORE if core else 0) | (RESET_TRK if trk else 0))
        if core:
            self.model.reset_core()
            self.frames_closed = 0
            self.frame_open = False
            self.frame_loaded = False
            self.next_loaded = False
        elif trk:
            self.model.reset_load()
            if self.frame_open:
                self.next_loaded = False
            else:
                self.frame_loaded = False

    def reset_release(self, core, trk):
        self.step(OP_RESET_RELEASE, aux=(RESET_CORE if core else 0) | (RESET_TRK if trk else 0))

    def reset(self, core, trk, extra_ps=0):
        self.reset_assert(core, trk)
        self.step(OP_WAIT_RESET_MIN, extra_ps)
        self.reset_release(core, trk)

    def out_ready(self, mode, probability=0.5):
        self.step(OP_OUT_READY, int(probability * 256) & 0x1FF, aux=mode)
        self.ready_mode = mode

    def det_gaps(self, probability):
        self.step(OP_DET_GAPS, int(probability * 256) & 0x1FF)

    def trk_gaps(self, probability):
        self.step(OP_TRK_GAPS, int(probability * 256) & 0x1FF)

    def mark_start(self):
        self.step(OP_MARK_START)

    def mark_stop(self, figure):
        self.step(OP_MARK_STOP, aux=figure)

    def latency(self, bound):
        """Frame-done of the last closed frame within `bound` clocks of its frame end."""
        self.step(OP_LATENCY, bound << 32 | (self.frames_closed - 1))

    # ------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------

    def render(self, script):
        frames, replies = self.model.finish()
        entries = []
        for frame in frames:
            if frame.detections > FRAME_DETECTIONS_MAX:
                raise ValueError("%s: frame too long for the bench" % self.name)
            if frame.aborted and not frame.exact:
                raise ValueError("%s: an aborted frame may have released entries" % self.name)
            flags = int(frame.exact) | int(frame.aborted) << 1
            entries.append(entry(ENTRY_FRAME, flags, frame.epoch, frame.frame, 0,
                                 frame.detections))
            for record in frame.records:
                entries.append(entry(ENTRY_RECORD, 0, frame.epoch, frame.frame,
                                     tm.RECORD_MASK, record))
            for detection, kept in enumerate(frame.kept_lists):
                for position, (track, d2) in enumerate(kept):
                    entries.append(entry(ENTRY_KEPT, position, frame.epoch, frame.frame,
                                         tm.RECORD_MASK,
                                         tm.association_record(detection, track, d2)))
        for reply in replies:
            entries.append(entry(ENTRY_REPLY, int(reply.optional), reply.epoch, reply.index,
                                 reply.mask, reply.record))
            if reply.releases_frame is not None:
                entries.append(entry(ENTRY_RELEASES, 0, reply.epoch, reply.index, 0,
                                     reply.releases_frame))
            if reply.lanes:
                entries.append(entry(ENTRY_LANES, 0, reply.epoch, reply.index, 0, 0))
        entries.append(entry(ENTRY_END, 0, 0, 0, 0, 0))
        steps = self.steps + [OP_END << 120]
        if len(steps) > STIM_DEPTH or len(entries) > EXPECT_DEPTH:
            raise ValueError("%s: case exceeds the bench's memories" % self.name)
        banner = ("// " + "=" * 76 + "\n// %s: generated by %s, do not edit\n// " + "=" * 76
                  + "\n")
        stim = banner % (self.name + ".stim.hex", script) \
            + "".join("%032x\n" % value for value in steps)
        expect = banner % (self.name + ".expect.hex", script) \
            + "".join("%032x\n" % value for value in entries)
        claiming = max((f.claiming for f in frames), default=0)
        return stim, expect, (len(steps), len(entries), len(frames), claiming)

    def write_files(self, directory, script):
        stim, expect, sizes = self.render(script)
        write_pair(directory, self.name, stim, expect)
        return sizes


def write_pair(directory, name, stim, expect):
    os.makedirs(directory, exist_ok=True)
    stem = os.path.join(directory, name)
    with open(stem + ".stim.hex", "w") as handle:
        handle.write(stim)
    with open(stem + ".expect.hex", "w") as handle:
        handle.write(expect)


def entry(kind, flags, epoch, index, mask, record):
    return (kind << 124 | (flags & 0xF) << 120 | (epoch & 0xFF) << 112
            | (index & 0xFFFF) << 96 | (mask & tm.RECORD_MASK) << 48
            | (record & tm.RECORD_MASK))


# ----------------------------------------------------------------------------
# Scene helpers
# ----------------------------------------------------------------------------

def track_at(number, range_value, doppler, azimuth, factor=IDENTITY):
    return tm.Track(track=number, range=range_value, doppler=doppler % 1024,
                    azimuth=azimuth, factor=factor)


def offset(track, e0, e1, e2):
    return tm.Detection(range=track.range + e0, doppler=(track.doppler + e1) % 1024,
                        azimuth=track.azimuth + e2)


def find_detection(tracks, wanted, gate, center, reach=8):
    """A detection whose kept list is exactly `wanted`, searched near `center`."""
    grid = tm.Grid()
    for track in tracks:
        grid.bin(track)
    best = None
    for e0 in range(-reach, reach + 1):
        for e1 in range(-reach, reach + 1):
            for e2 in range(-reach, reach + 1):
                candidate = tm.Detection(range=center.range + e0,
                                         doppler=(center.doppler + e1) % 1024,
                                         azimuth=center.azimuth + e2)
                if not 0 <= candidate.range <= 2047 or not -512 <= candidate.azimuth <= 511:
                    continue
                if grid.kept(candidate, gate) == wanted:
                    size = abs(e0) + abs(e1) + abs(e2)
                    if best is None or size < best[0]:
                        best = (size, candidate)
    if best is None:
        raise ValueError("no detection position gives %s" % (wanted,))
    return best[1]


def find_detection_where(tracks, gate, center, accept, score=None, reach=8):
    """The accepted detection position of least score, then nearest `center`."""
    grid = tm.Grid()
    for track in tracks:
        grid.bin(track)
    best = None
    for e0 in range(-reach, reach + 1):
        for e1 in range(-reach, reach + 1):
            for e2 in range(-reach, reach + 1):
                candidate = tm.Detection(range=center.range + e0,
                                         doppler=(center.doppler + e1) % 1024,
                                         azimuth=center.azimuth + e2)
                kept = grid.kept(candidate, gate)
                if not accept(kept):
                    continue
                rank = (score(kept) if score else 0, abs(e0) + abs(e1) + abs(e2))
                if best is None or rank < best[0]:
                    best = (rank, candidate)
    if best is None:
        raise ValueError("no detection position found")
    return best[1]


def chain_of_displacements(tracks, gate):
    """Holders H0..H3 on a chain of tracks, then X that starts the chain."""
    numbers = [t.track for t in tracks]
    holders = []
    previous = None
    for index, track in enumerate(tracks):
        wanted = numbers[index:index + 2]

        def accept(kept, wanted=wanted, previous=previous):
            if [t for t, d in kept] != wanted:
                return False
            return previous is None or kept[0][1] > previous
        holder = find_detection_where(tracks, gate, track, accept,
                                      score=lambda kept: kept[-1][1])
        kept = tm.Grid()
        for t in tracks:
            kept.bin(t)
        distances = dict(kept.kept(holder, gate))
        previous = distances.get(numbers[index + 1]) if index + 1 < len(numbers) else None
        holders.append(holder)
    grid = tm.Grid()
    for t in tracks:
        grid.bin(t)
    first = dict(grid.kept(holders[0], gate))[numbers[0]]
    starter = find_detection_where(
        tracks, gate, tracks[0],
        lambda kept: bool(kept) and kept[0][0] == numbers[0] and kept[0][1] < first)
    return holders + [starter]


def clutter(rng, tracks, gate, count, grid=None):
    """Detections that gate no track."""
    if grid is None:
        grid = tm.Grid()
        for track in tracks:
            grid.bin(track)
    found = []
    while len(found) < count:
        candidate = tm.Detection(range=rng.randrange(0, 2048), doppler=rng.randrange(0, 1024),
                                 azimuth=rng.randrange(-512, 512))
        if not grid.kept(candidate, gate):
            found.append(candidate)
    return found


def covariance(sigma_range, sigma_doppler, sigma_azimuth, correlation):
    off = correlation * sigma_range * sigma_doppler
    return [[sigma_range ** 2, off, 0.0],
            [off, sigma_doppler ** 2, 0.0],
            [0.0, 0.0, sigma_azimuth ** 2]]


def realistic_tracks(rng, count, first=0):
    tracks, covariances = [], []
    for number in range(first, first + count):
        matrix = covariance(rng.uniform(0.8, 2.5), rng.uniform(0.8, 2.0),
                            rng.uniform(1.5, 4.0), rng.uniform(-0.5, 0.5))
        factor = tm.quantize_factor(tm.upper_factor(matrix))
        tracks.append(tm.Track(track=number, range=rng.randrange(40, 2000),
                               doppler=rng.randrange(0, 1024),
                               azimuth=rng.randrange(-400, 400), factor=factor))
        covariances.append(matrix)
    return tracks, covariances


def measured(rng, track, matrix):
    sample = numpy.random.default_rng(rng.randrange(1 << 30)).multivariate_normal(
        [0.0, 0.0, 0.0], matrix)
    e0, e1, e2 = (int(round(v)) for v in sample)
    detection = offset(track, e0, e1, e2)
    detection.range = min(max(detection.range, 0), 2047)
    detection.azimuth = min(max(detection.azimuth, -512), 511)
    return detection


def scene(rng, track_count, clutter_ratio, split=0.1, crossing=16, first=0):
    """Tracks, detections in scan order; some split and crossing targets."""
    tracks, covariances = realistic_tracks(rng, track_count, first)
    for index in range(min(crossing, track_count // 2)):
        leader = tracks[2 * index]
        follower = tracks[2 * index + 1]
        follower.range = min(max(leader.range + rng.randrange(-2, 3), 0), 2047)
        follower.doppler = (leader.doppler + rng.randrange(-2, 3)) % 1024
        follower.azimuth = leader.azimuth + rng.randrange(-3, 4)
    detections = []
    for track, matrix in zip(tracks, covariances):
        if rng.random() < 0.9:
            detections.append(measured(rng, track, matrix))
        if rng.random() < split:
            detections.append(measured(rng, track, matrix))
    grid = tm.Grid()
    for track in tracks:
        grid.bin(track)
    detections += clutter(rng, tracks, tm.GATE_RESET, int(len(detections) * clutter_ratio),
                          grid)
    detections.sort(key=lambda d: (d.doppler, d.range))
    return tracks, detections


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    rng = random.Random(11)
    run = Scenario("workload")
    run.read_lanes()
    run.wait_replies()
    tracks, detections = scene(rng, 256, clutter_ratio=3.0, split=0.12, crossing=24)
    run.load(tracks)

    # The detection engine starts once the frame's load is binned (two
    # clocks a track), so the interval measures DETECT and not the load.
    run.wait_trk_idle()
    run.wait_cycles(2 * len(tracks) + 64)
    run.mark_start()
    run.detections(detections)
    run.wait_det_idle()
    run.mark_stop(FIGURE_DETECTION_INTERVAL)
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_RELEASES)
    run.read(tm.REG_STATUS)
    run.read(tm.REG_FRAME)
    run.wait_replies()
    return run


def case_backpressure():
    rng = random.Random(23)
    run = Scenario("backpressure")
    run.out_ready(READY_RANDOM, 0.4)
    tracks, detections = scene(rng, 96, clutter_ratio=2.0)
    run.load(tracks)
    for index, detection in enumerate(detections):
        run.detection(detection)
        if index % 37 == 5:
            run.read(tm.REG_STATUS)
            run.read(tm.REG_GATE)
    run.out_ready(READY_NEVER)
    run.read(tm.REG_LANES)
    for number in range(20):
        run.read(tm.REG_FRAME)
    more_tracks, more_detections = scene(rng, 128, clutter_ratio=1.0)
    run.load(more_tracks)
    run.wait_cycles(400)
    run.out_ready(READY_RANDOM, 0.25)
    run.frame_end()
    run.read(tm.REG_FRAME)
    run.detections(more_detections[:150])
    run.out_ready(READY_NEVER)
    run.wait_cycles(300)
    run.out_ready(READY_RANDOM, 0.7)
    run.detections(more_detections[150:])
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_RELEASES)
    run.out_ready(READY_RANDOM, 0.1)
    run.frame([], [], wait=True)
    run.read(tm.REG_FRAME)
    run.wait_replies()
    return run


def case_registers():
    rng = random.Random(31)
    run = Scenario("registers")

    # after reset, in CLEAR and then LOAD
    for address in (tm.REG_LANES, tm.REG_GATE, tm.REG_STATUS, tm.REG_FRAME,
                    tm.REG_OVERFLOW, tm.REG_RELEASES, 0x06, 0x80, 0xFF):
        run.read(address)
    for address in (tm.REG_LANES, tm.REG_STATUS, tm.REG_FRAME, tm.REG_RELEASES, 0x07, 0xFF):
        run.write(address, 0xFFFFFFFF)
    run.write(tm.REG_GATE, 0xABCD0900)
    for address in (tm.REG_LANES, tm.REG_GATE, tm.REG_STATUS, tm.REG_FRAME,
                    tm.REG_RELEASES, 0x07, 0xFF):
        run.read(address)
    run.wait_replies()

    # gate written in DETECT waits for the next frame
    base = track_at(7, 300, 500, 10)
    far = track_at(8, 900, 200, -30)
    full = [track_at(20 + i, 1200, 700, 100 * i) for i in range(4)]
    run.load([base, far] + full)
    run.detection(offset(base, 3, 0, 0))
    run.read(tm.REG_STATUS)
    run.read(tm.REG_OVERFLOW)
    run.read(tm.REG_FRAME)
    run.write(tm.REG_OVERFLOW, 0)
    run.read(tm.REG_OVERFLOW)
    run.write(tm.REG_GATE, 0x0400)
    run.read(tm.REG_GATE)
    run.detection(offset(far, 2, 2, 1))
    run.read(tm.REG_RELEASES)
    run.frame_end()

    # R7: last detection between the old and new gate
    run.write(tm.REG_GATE, gate_code(5.0))
    for number in range(24):
        run.read(tm.REG_STATUS)
    run.wait_frames()
    run.read(tm.REG_STATUS)
    run.read(tm.REG_FRAME)
    run.read(tm.REG_GATE)
    run.read(tm.REG_RELEASES)
    run.load([base, far])
    run.detection(offset(base, 2, 0, 0))
    run.detection(offset(far, 2, 1, 1))
    run.detection(offset(base, 0, 0, 1))
    run.frame_end()
    run.write(tm.REG_GATE, 0xFFFF)
    run.wait_frames()

    # gate 0xFFFF passes a saturated distance, gate 0 only an exact hit
    run.load([base, far])
    run.detection(offset(base, 40, 0, 0))
    run.detection(offset(far, 0, 0, 0))
    run.frame_end()
    run.write(tm.REG_GATE, 0)
    run.wait_frames()
    run.load([base, far])
    run.detection(offset(base, 1, 0, 0))
    run.detection(offset(far, 0, 0, 0))
    run.read(tm.REG_GATE)
    run.frame_end()
    run.wait_frames()
    run.write(tm.REG_GATE, tm.GATE_RESET)

    # reads in every phase around a frame with clutter
    tracks, detections = scene(rng, 40, clutter_ratio=1.0, crossing=4)
    run.load(tracks)
    for index, detection in enumerate(detections):
        run.detection(detection)
        if index % 9 == 0:
            run.read(tm.REG_STATUS)
    run.frame_end()
    for number in range(12):
        run.read(tm.REG_STATUS)
        run.read(tm.REG_FRAME)
    run.wait_frames()
    run.read(tm.REG_STATUS)
    run.read(tm.REG_OVERFLOW)
    run.read(tm.REG_RELEASES)
    run.wait_replies()

    # frame end at the head in LOAD holds back the packets behind it
    for packets in (("write", "read"), ("read", "write", "read"), ("write", "write")):
        mark = len(run.steps)
        run.load([base, far])
        load_steps = [s for s in run.steps[mark:] if s >> 120 == OP_TRK]
        del run.steps[mark:]
        for packet in packets:
            if packet == "write":
                run.write(0x07, 0x5A5A5A5A)
            else:
                run.read(tm.REG_GATE)
        run.frame_end()
        run.read(tm.REG_LANES)
        run.read(tm.REG_GATE)
        run.wait_cycles(60)
        run.expect_pending(2)
        run.steps += load_steps
        run.wait_frames()
    run.wait_replies()
    return run


def case_edges():
    run = Scenario("edges")
    gate = tm.GATE_RESET

    # R8: Doppler wrap both ways, range ends
    high = track_at(1, 500, 1022, 0)
    low = track_at(2, 700, 1, 20)
    bottom = track_at(3, 2, 300, -100)
    top = track_at(4, 2046, 600, 100)
    run.load([high, low, bottom, top])
    run.detection(tm.Detection(range=500, doppler=1, azimuth=0))
    run.detection(tm.Detection(range=700, doppler=1022, azimuth=21))
    run.detection(tm.Detection(range=1, doppler=300, azimuth=-101))
    run.detection(tm.Detection(range=2045, doppler=601, azimuth=100))
    run.detection(tm.Detection(range=2047, doppler=600, azimuth=100))
    run.detection(tm.Detection(range=0, doppler=300, azimuth=-100))
    run.frame_end()
    run.wait_frames()

    # no range wrap, even where every distance passes
    run.write(tm.REG_GATE, 0xFFFF)
    corner = [track_at(10, 2040, 0, 0), track_at(11, 10, 0, 0),
              track_at(12, 2040, 1000, 0), track_at(13, 30, 1020, 5)]
    run.load(corner)
    run.detection(tm.Detection(range=5, doppler=3, azimuth=0))
    run.detection(tm.Detection(range=2043, doppler=1021, azimuth=0))
    run.frame_end()
    run.wait_frames()

    # four neighbours of one detection: equal distances ordered by candidate index
    ring = []
    number = 30
    for rc in (9, 10, 11):
        for dc in (14, 15, 16):
            ring.append(track_at(number, rc * 64 + 32, dc * 32 + 16, 0))
            number += 1
    run.load(ring)
    for range_value, doppler in ((10 * 64 + 40, 15 * 32 + 20), (10 * 64 + 10, 15 * 32 + 4),
                                 (10 * 64 + 63, 15 * 32 + 31), (10 * 64, 15 * 32)):
        run.detection(tm.Detection(range=range_value, doppler=doppler, azimuth=0))
    run.frame_end()
    run.write(tm.REG_GATE, gate)
    run.wait_frames()

    # R6: a full cell, then slot order by arrival
    cell = [track_at(50 + i, 1100, 410, -300 + 150 * i) for i in range(4)]
    pair = [track_at(60, 1500, 800, 2), track_at(61, 1500, 800, -2)]
    run.load(cell + pair)
    run.read(tm.REG_OVERFLOW)
    for track in cell:
        run.detection(offset(track, 1, 0, 0))
    run.read(tm.REG_OVERFLOW)
    run.detection(tm.Detection(range=1500, doppler=800, azimuth=0))
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_OVERFLOW)

    # empty load, frame with no detection, track-free words
    run.frame([], [])
    run.frame([tm.Track(track=99, range=5, doppler=5, azimuth=5, state=0),
               track_at(255, 1000, 512, -512), track_at(0, 0, 0, 511)],
              [tm.Detection(range=1000, doppler=512, azimuth=-511),
               tm.Detection(range=0, doppler=1023, azimuth=511),
               tm.Detection(range=5, doppler=5, azimuth=5)])

    # binning hazards: overflows in a row, a full cell then another cell,
    # a cell revisited four words later
    six = [track_at(200 + i, 3, 3, -200 + 40 * i) for i in range(6)]
    other = track_at(206, 3, 35, 40)
    run.frame(six + [other], [offset(t, 0, 0, 0) for t in six[:3] + [other]])
    full = [track_at(54 + i, 612, 200, i) for i in range(3)] + [track_at(58, 676, 200, 1)]
    run.frame(full, [tm.Detection(range=612, doppler=200, azimuth=-1)])
    revisit = [track_at(246, 600, 819, -120), track_at(247, 1184, 104, -245),
               track_at(248, 413, 688, 95), track_at(249, 105, 849, -41),
               track_at(250, 1385, 516, -117), track_at(251, 1209, 96, -220),
               track_at(253, 470, 130, -27)]
    run.frame(revisit, [offset(t, 0, 0, 0) for t in revisit])

    # overflow saturation over two loads of one crowded region
    for round_number in range(2):
        crowd = [track_at(i, 64 * (i % 2) + 3, 32 * ((i >> 1) % 2) + 3, i % 256 - 128)
                 for i in range(256)]
        run.frame(crowd, [tm.Detection(range=3, doppler=3, azimuth=-128)])
        run.read(tm.REG_OVERFLOW)
    run.write(tm.REG_OVERFLOW, 1)
    run.read(tm.REG_OVERFLOW)
    run.wait_replies()

    # rank order over every pair of candidate positions
    rank_frames(run)
    run.wait_replies()
    return run


def case_claims():
    run = Scenario("claims")
    gate = tm.GATE_RESET

    # R1: one detection with two gated tracks, then its displacement
    first = track_at(1, 400, 400, 0)
    second = track_at(2, 400, 400, 3)
    run.load([first, second])
    run.detection(offset(first, 1, 1, 1))
    run.frame_end()
    run.latency(320)
    run.wait_frames()
    run.load([first, second])
    run.detection(offset(first, 2, 1, 1))
    run.detection(offset(first, 1, 0, 0))
    run.frame_end()
    run.wait_frames()

    # R2: d1 track 40 at 9, d4 track 40 at 4, three clocks later
    t40 = track_at(40, 1000, 100, 0)
    t43 = track_at(43, 1000, 100, 1)
    t41 = track_at(41, 1600, 900, 0)
    t42 = track_at(42, 200, 700, 0)
    # A leading clutter detection takes the stall at the start of a frame,
    # so that d1 to d4 can enter on consecutive clocks.
    lead = clutter(random.Random(7), [t40, t43, t41, t42], gate, 1)
    for middle in ("claims", "clutter"):
        run.load([t40, t43, t41, t42])
        run.detections(lead)
        run.detection(offset(t40, 3, 0, 0))
        if middle == "claims":
            run.detection(offset(t41, 1, 0, 0))
            run.detection(offset(t42, 0, 1, 0))
        else:
            run.detections(clutter(random.Random(3), [t40, t43, t41, t42], gate, 2))
        run.detection(offset(t40, 2, 0, 0))
        run.frame_end()
        run.wait_frames()

    # forwarding over gaps of 1 to 5 claims, both rankings
    tracks = [track_at(100 + i, 100 + 128 * i, 50 + 64 * i, 0) for i in range(8)]
    spare = [track_at(120 + i, 100 + 128 * i, 50 + 64 * i, 4) for i in range(8)]
    filler = clutter(random.Random(5), tracks + spare, gate, 10)
    run.load(tracks + spare)
    detections = list(filler[-1:])
    for gap in range(1, 5):
        for order, (a, b) in enumerate(((3, 2), (2, 3))):
            index = 2 * (gap - 1) + order
            detections.append(offset(tracks[index], a, 0, 0))
            detections += filler[:gap - 1]
            detections.append(offset(tracks[index], b, 0, 0))
    run.detections(detections)
    run.frame_end()
    run.wait_frames()

    # ties: the lower detection number wins an equal distance on retry
    t1 = track_at(1, 600, 600, 0)
    t2 = track_at(2, 600, 600, 3)
    run.load([t1, t2])
    d0 = find_detection([t1, t2], [(1, 512), (2, 1280)], gate, offset(t1, 1, 1, 0))
    d1 = find_detection([t1, t2], [(2, 1280)], gate, offset(t2, 2, 1, 0))
    d2 = find_detection([t1, t2], [(1, 256)], gate, offset(t1, 1, 0, 0))
    run.detections([d0, d1, d2])
    run.frame_end()
    run.wait_frames()

    # chain of displacements through four tracks
    run.write(tm.REG_GATE, gate_code(20.0))
    chain = [track_at(70, 193, 300, 0), track_at(71, 193, 300, 4), track_at(72, 193, 300, 8),
             track_at(73, 190, 300, 12)]
    chain_detections = chain_of_displacements(chain, gate_code(20.0))
    run.load(chain)
    run.detections(chain_detections)
    run.frame_end()
    run.write(tm.REG_GATE, gate_code(7.81))
    run.wait_frames()

    # R5: correlated covariance, upper factor against the other convention
    matrix = covariance(1.0, 1.0, 1.0, 0.9)
    good = tm.Track(track=80, range=800, doppler=200, azimuth=0,
                    factor=tm.quantize_factor(tm.upper_factor(matrix)))
    wrong = tm.Track(track=81, range=1300, doppler=600, azimuth=0,
                     factor=tm.quantize_factor(tm.lower_convention_factor(matrix)))
    run.load([good, wrong])
    run.detection(offset(good, 2, 2, 0))
    run.detection(offset(wrong, 2, 2, 0))
    run.frame_end()
    run.write(tm.REG_GATE, gate)
    run.wait_frames()
    run.read(tm.REG_RELEASES)
    run.wait_replies()
    return run


def case_queue():
    rng = random.Random(41)
    run = Scenario("queue")
    gate = tm.GATE_RESET

    # R3: a queue of waiting entries, then three losing detections
    tracks = []
    for group in range(20):
        base_range = 64 * (group % 10) + 100
        base_doppler = 160 * (group // 10) + 40
        for slot in range(3):
            tracks.append(track_at(3 * group + slot, base_range, base_doppler, slot))
    wave_weak = [offset(tracks[3 * g], 1, 1, -1) for g in range(20)]
    wave_strong = [offset(tracks[3 * g], 0, 0, -1) for g in range(20)]
    losers = [offset(tracks[3 * g], 1, 1, -1) for g in range(3)]
    run.load(tracks)
    run.detections(wave_weak[:17])
    run.detections(wave_strong[:17])
    run.detections(losers)
    run.detections(wave_weak[17:] + wave_strong[17:])
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_RELEASES)

    # queue full behind a long burst of displacements
    tracks = [track_at(i, 80 + 7 * i, 30 + 3 * i, 0) for i in range(120)]
    burst = []
    for i in range(120):
        burst.append(offset(tracks[i], 2, 1, 1))
    for i in range(120):
        burst.append(offset(tracks[i], 0, 1, 0))
    run.load(tracks)
    run.detections(burst)
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_RELEASES)

    # R11: dense cluster on tracks 40 and 41
    t40 = track_at(40, 1000, 500, 0)
    t41 = track_at(41, 1000, 500, 2)
    cluster = []
    for i in range(60):
        if i % 3 == 0:
            cluster.append(tm.Detection(range=1000 + (3 - i // 20), doppler=500, azimuth=1))
        else:
            cluster.append(tm.Detection(range=1000 + rng.choice((2, 3)), doppler=500,
                                        azimuth=rng.choice((0, 1, 2))))
    run.load([t40, t41])
    run.wait_trk_idle()
    run.wait_cycles(64)
    run.mark_start()
    run.detections(cluster)
    run.wait_det_idle()
    run.mark_stop(FIGURE_CLUSTER_INTERVAL)
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_RELEASES)
    run.wait_replies()
    return run


def rank_block(number, range_cell, doppler_cell, azimuth, offsets):
    """Tracks in the 2 x 2 block of cells around one detection, by candidate index."""
    detection = tm.Detection(range=64 * (range_cell + 1) - 1, doppler=32 * (doppler_cell + 1) - 1,
                             azimuth=azimuth)
    cells = {}
    for upper_range in (0, 1):
        for upper_doppler in (0, 1):
            rc = range_cell + upper_range
            dc = doppler_cell + upper_doppler
            cells[tm.bank_of(rc, dc)] = (rc, dc)
    tracks = []
    for candidate, e2 in enumerate(offsets):
        if e2 is None:
            continue
        rc, dc = cells[candidate // tm.SLOTS]
        range_value = 64 * range_cell + 63 + (rc - range_cell)
        doppler = 32 * doppler_cell + 31 + (dc - doppler_cell)
        tracks.append(track_at(number, range_value, doppler, azimuth + e2))
        number += 1
    return tracks, detection


def rank_offsets(rng, first, second):
    """Offsets that put `first` and `second` ahead, then a random third."""
    offsets = [rng.choice((3, -3, 20, -20, None)) for _ in range(3 * tm.BANKS)]
    offsets[first] = 0
    offsets[second] = 2
    others = [c for c in range(3 * tm.BANKS) if c not in (first, second)]
    offsets[rng.choice(others)] = rng.choice((3, -3))
    return offsets


def rank_frames(run):
    rng = random.Random(61)
    run.write(tm.REG_GATE, gate_code(14.0))

    # Three detections at one position reveal the order of its three kept
    # candidates, because equal distances go to the lower detection number.
    pairs = [(a, b) for a in range(3 * tm.BANKS) for b in range(3 * tm.BANKS) if a != b]
    pairs += [(None, None)] * (5 * 32 - len(pairs))
    rng.shuffle(pairs)
    for frame_number in range(len(pairs) // 5):
        tracks = []
        detections = []
        for block in range(5):
            first, second = pairs[5 * frame_number + block]
            if first is None:
                offsets = [rng.choice((0, 1, 2, 3, -3, 20, None)) for _ in range(3 * tm.BANKS)]
            else:
                offsets = rank_offsets(rng, first, second)
            block_tracks, detection = rank_block(len(tracks), 4 * block + rng.randrange(3),
                                                 6 * (frame_number % 5) + rng.randrange(3),
                                                 rng.randrange(-400, 400), offsets)
            tracks += block_tracks
            detections += [detection] * 3
        rng.shuffle(detections)
        run.frame(tracks, detections)

    # claim FIFO filled under output backpressure, kept counts alternating
    for frame_number in range(4):
        tracks = []
        hits = []
        for block in range(5):
            offsets = [rng.choice((0, 2, 3, None)) for _ in range(3 * tm.BANKS)]
            block_tracks, detection = rank_block(len(tracks), 4 * block + 1, 6 + 4 * frame_number,
                                                 rng.randrange(-400, 400), offsets)
            tracks += block_tracks
            hits += [detection] * 3
        rng.shuffle(hits)
        misses = clutter(rng, tracks, gate_code(14.0), 40)
        run.load(tracks)
        run.out_ready(READY_NEVER)
        for index, miss in enumerate(misses):
            run.detection(miss)
            if index % 3 == 0 and hits:
                run.detection(hits.pop())
        run.detections(hits)
        run.wait_cycles(200)
        run.out_ready(READY_RANDOM, 0.3)
        run.frame_end()
        run.wait_frames()
    run.out_ready(READY_ALWAYS)
    run.read(tm.REG_RELEASES)


def load_reset_tracks():
    tracks = []
    for cell in range(4):
        for slot in range(3):
            tracks.append(track_at(10 * cell + slot, 300 + 130 * cell, 100 + 200 * cell,
                                   -200 + 40 * slot))
    return tracks


def case_load_reset():
    run = Scenario("load_reset")
    tracks = load_reset_tracks()
    hits = [offset(t, 0, 0, 0) for t in tracks]

    # R4: load reset after five words, three of them binned
    for delay_ps in (0, 1300, 2900, 4400, 6100, 9700, 15000, 23000):
        run.partial_load(tracks[:3])
        run.wait_trk_idle()
        run.wait_cycles(40)
        run.partial_load(tracks[3:5])
        run.wait_trk_idle()
        run.wait_ps(delay_ps)
        run.reset(core=False, trk=True)
        run.frame(tracks, hits)
        run.read(tm.REG_OVERFLOW)

    # core reset alone in mid-load
    for delay_ps in (0, 3300, 8100):
        run.partial_load(tracks[:5])
        run.wait_trk_idle()
        run.wait_ps(delay_ps)
        run.reset(core=True, trk=False)
        run.frame(tracks, hits)
        run.read(tm.REG_OVERFLOW)

    # each cycle of one word's crossing, for each reset
    for which in ((False, True), (True, False), (True, True)):
        for cycles in range(8):
            run.partial_load(tracks[:1])
            run.wait_trk_idle()
            run.wait_cycles(cycles)
            run.reset(core=which[0], trk=which[1])
            run.frame(tracks, hits)
    run.read(tm.REG_OVERFLOW)
    run.read(tm.REG_FRAME)
    run.wait_replies()
    return run


def case_resets(seed):
    rng = random.Random(50 + seed)
    run = Scenario("resets%d" % seed)
    tracks, detections = scene(rng, 40, clutter_ratio=1.0, crossing=4)
    small = [d for d in detections][:30]

    # core reset alone in DETECT, an access right after it
    run.frame(tracks, detections[:20])
    run.load(tracks)
    run.out_ready(READY_RANDOM, 0.5)
    run.detections(small[:12] + clutter(rng, tracks, tm.GATE_RESET, 10))
    run.wait_cycles(25 + seed * 7)
    run.reset_assert(core=True, trk=False)
    run.read(tm.REG_FRAME)
    run.step(OP_WAIT_RESET_MIN)
    run.reset_release(core=True, trk=False)
    run.out_ready(READY_ALWAYS)
    run.wait_replies()

    # load reset alone in DETECT, with the next load in the FIFO
    run.load(tracks)
    run.detections(small[:14])
    run.wait_det_idle()
    run.partial_load(tracks[:6])
    run.wait_cycles(3)
    run.reset_assert(core=False, trk=True)
    run.load(tracks)
    run.step(OP_WAIT_RESET_MIN)
    run.reset_release(core=False, trk=True)
    run.detections(small[14:28])
    run.frame_end()
    run.wait_frames()
    run.detections(small[:10])
    run.frame_end()
    run.wait_frames()

    # both together in DETECT, then each at its minimum in idle phases
    run.load(tracks)
    run.detections(small[:10])
    run.wait_cycles(15)
    run.reset_assert(core=True, trk=True)
    run.load(tracks[:5])
    run.read(tm.REG_STATUS)
    run.step(OP_WAIT_RESET_MIN)
    run.reset_release(core=True, trk=True)
    run.detections(small[:8])
    run.frame_end()
    run.wait_frames()
    run.reset(core=False, trk=True)
    run.read(tm.REG_FRAME)
    run.wait_replies()
    run.reset(core=True, trk=False, extra_ps=1000 * seed)
    run.read(tm.REG_FRAME)
    run.frame(tracks, small[:16])
    run.wait_random_ps(20000)
    run.reset(core=True, trk=True)
    run.frame(tracks[:8], detections[-16:])
    run.read(tm.REG_FRAME)
    run.wait_replies()
    return run


def case_random(seed):
    rng = random.Random(70 + seed)
    run = Scenario("random%d" % seed)
    run.det_gaps(0.2)
    run.trk_gaps(0.3)
    run.out_ready(READY_RANDOM, 0.8)
    tracks, detections = scene(rng, 64 + 32 * seed, clutter_ratio=1.5)
    run.write(tm.REG_GATE, gate_code(rng.choice((6.0, 9.0, 12.0, 16.0))))
    run.load(tracks)
    for frame_number in range(4):
        for index, detection in enumerate(detections):
            run.detection(detection)
            if rng.random() < 0.02:
                run.read(rng.choice((tm.REG_STATUS, tm.REG_GATE, tm.REG_FRAME,
                                     tm.REG_RELEASES, tm.REG_OVERFLOW)))
        tracks, detections = scene(rng, rng.randrange(16, 200), clutter_ratio=1.5)
        run.load(tracks)
        run.frame_end()
        run.write(tm.REG_GATE, gate_code(rng.choice((6.0, 9.0, 12.0, 16.0))))
    run.detections(detections)
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_FRAME)
    run.wait_replies()
    return run


# ----------------------------------------------------------------------------
# Revision 1 cases
# ----------------------------------------------------------------------------

# A displaced holder's next distance is 9.0 (2304), so the limit lies
# between a gate of 4607 and one of 4608.
LIMIT_NEXT = 2304
LIMIT_GATES = (2 * LIMIT_NEXT + 2, 2 * LIMIT_NEXT, 2 * LIMIT_NEXT + 1, 2 * LIMIT_NEXT - 1,
               2 * LIMIT_NEXT - 2)
RETRY_GATE = 2 * LIMIT_NEXT
LEAVE_GATE = 2 * LIMIT_NEXT - 1


def cell_center(range_cell, doppler_cell):
    return 64 * range_cell + 32, 32 * doppler_cell + 16


def limit_pair(number, range_cell, doppler_cell, separation=5):
    """Two tracks of one cell, apart in azimuth only."""
    range_value, doppler = cell_center(range_cell, doppler_cell)
    return (track_at(number, range_value, doppler, 0),
            track_at(number + 1, range_value, doppler, separation))


def checked(run, tracks, detection, gate, wanted):
    """The detection, after its kept list is checked against the intent."""
    grid = tm.Grid()
    for track in tracks:
        grid.bin(track)
    kept = [track for track, d2 in grid.kept(detection, gate)]
    if kept != wanted:
        raise ValueError("%s: kept %s, meant %s" % (run.name, kept, wanted))
    return detection


def limit_frame(run, tracks, detections, reads=(tm.REG_DISPLACED, tm.REG_RELEASES)):
    run.load(tracks)
    run.spaced_detections(detections)
    run.frame_end()
    run.wait_frames()
    for address in reads:
        run.read(address)


def case_retry_limit():
    run = Scenario("retry_limit", revision=tm.REVISION_ECO)
    run.read(tm.REG_DISPLACED)
    first, second = limit_pair(1, 4, 4)

    # holder H (next 9.0) displaced by X, gate just above, at, and below twice 9.0
    for gate in LIMIT_GATES:
        run.write(tm.REG_GATE, gate)
        holder = checked(run, [first, second], offset(first, 0, 0, 2), gate, [1, 2])
        winner = checked(run, [first, second], offset(first, 0, 0, -1), gate, [1])
        limit_frame(run, [first, second], [holder, winner])

    # X first: H loses its own compare and retries whatever the distance
    limit_frame(run, [first, second], [winner, holder])

    # a gate written in DETECT, and one written after frame end, wait for the next frame
    run.write(tm.REG_GATE, RETRY_GATE)
    run.load([first, second])
    run.spaced_detection(holder)
    run.write(tm.REG_GATE, LEAVE_GATE)
    run.read(tm.REG_GATE)
    run.spaced_detection(winner)
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_DISPLACED)
    run.load([first, second])
    run.spaced_detections([holder, winner])
    run.frame_end()
    run.write(tm.REG_GATE, RETRY_GATE)
    run.wait_frames()
    run.read(tm.REG_DISPLACED)
    limit_frame(run, [first, second], [holder, winner])

    # holders without an entry, and the limit after a won retry
    single, spare = limit_pair(10, 10, 10)
    last, last_next = limit_pair(20, 16, 20)
    range_value, doppler = cell_center(22, 26)
    near = track_at(30, range_value, doppler, 0)
    middle = track_at(31, range_value, doppler, 5)
    far = track_at(32, range_value + 3, doppler + 3, 2)
    tracks = [single, spare, last, last_next, near, middle, far]
    gate = RETRY_GATE
    detections = [
        checked(run, tracks, offset(single, 0, 0, -2), gate, [10]),
        checked(run, tracks, offset(single, 0, 0, -1), gate, [10]),
        checked(run, tracks, offset(last, 0, 0, 2), gate, [20, 21]),
        checked(run, tracks, offset(last, 0, 0, -1), gate, [20]),
        checked(run, tracks, offset(last_next, 0, 0, 0), gate, [21]),
        checked(run, tracks, offset(near, 0, 0, 2), gate, [30, 31, 32]),
        checked(run, tracks, offset(near, -1, 0, -1), gate, [30]),
        checked(run, tracks, offset(middle, 0, 0, 0), gate, [31]),
    ]
    limit_frame(run, tracks, detections)

    # the seventeenth holder releases the oldest entry, whose holder then
    # leaves without a count, while the second holder leaves by the limit
    pairs = [limit_pair(2 * i, 2 + 3 * (i % 9), 2 + 3 * (i // 9), separation=6)
             for i in range(tm.RETRY_ENTRIES + 1)]
    tracks = [track for pair in pairs for track in pair]
    holders = [checked(run, tracks, offset(pair[0], 0, 0, 2), gate,
                       [pair[0].track, pair[1].track]) for pair in pairs]
    winners = [checked(run, tracks, offset(pair[0], 0, 0, -1), gate, [pair[0].track])
               for pair in pairs[:2]]
    limit_frame(run, tracks, holders + winners)

    # the same two holders and winners back to back: every cascade is one claim
    run.load(tracks)
    run.detections(holders[:2] + winners)
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_DISPLACED)

    # read-only, and cleared by a core reset
    run.write(tm.REG_DISPLACED, 0)
    run.read(tm.REG_DISPLACED)
    run.wait_replies()
    run.reset(core=True, trk=False)
    run.read(tm.REG_DISPLACED)
    run.wait_replies()
    return run


SATURATION_FACTOR = (64, 0, 0, 64, 0, 8)
SATURATION_GATE = 0xFFFE
SATURATION_STEPS = 31


def case_displaced_count():
    run = Scenario("displaced_count", revision=tm.REVISION_ECO)
    run.write(tm.REG_GATE, SATURATION_GATE)

    # Each detection on a track is nearer than the one before it, and its
    # next candidate lies beyond half the gate, so every holder but the last
    # leaves by the limit: 30 a track, 270 in the frame.
    tracks = []
    detections = []
    for pair in range(9):
        range_value, doppler = cell_center(3 * pair + 1, 3 * pair + 1)
        near = track_at(2 * pair, range_value, doppler, -60, SATURATION_FACTOR)
        far = track_at(2 * pair + 1, range_value, doppler, 61, SATURATION_FACTOR)
        tracks += [near, far]
        for step in range(SATURATION_STEPS - 1, -1, -1):
            detections.append(offset(near, 0, 0, step))
    for detection in detections[:SATURATION_STEPS]:
        checked(run, tracks, detection, SATURATION_GATE, [0, 1])
    limit_frame(run, tracks, detections)

    # the count restarts at the next entry to DETECT
    limit_frame(run, tracks[:2], [detections[0], detections[SATURATION_STEPS - 1]])
    run.write(tm.REG_GATE, tm.GATE_RESET)
    run.wait_replies()
    return run


SPACING_GATE = gate_code(14.0)
RACE_GATE = gate_code(13.0)


def spacing_frame(run, tracks, detections, gaps, inside=False, outside=False):
    """Three detections at set acceptance gaps, with register packets placed."""
    run.load(tracks)

    # the first detection is taken in DETECT, not held at the head in LOAD
    run.wait_trk_idle()
    run.wait_cycles(2 * len(tracks) + 64)
    if outside:
        run.write(tm.REG_GATE, SPACING_GATE)
        run.read(tm.REG_GATE)
    first, second, third = detections
    run.detection(first)
    run.model.detection_gap(gaps[0])
    if inside:
        run.write(tm.REG_GATE, SPACING_GATE)
        run.read(tm.REG_GATE)
    else:
        run.wait_det_idle()
        run.wait_cycles(gaps[0] - 2)
    run.detection(second)
    run.model.detection_gap(gaps[1])
    run.wait_det_idle()
    run.wait_cycles(gaps[1] - 2)
    run.detection(third)
    if outside:
        run.write(tm.REG_GATE, SPACING_GATE)
        run.read(tm.REG_GATE)
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_DISPLACED)
    run.read(tm.REG_RELEASES)


def case_spacing():
    run = Scenario("spacing", revision=tm.REVISION_ECO)
    run.write(tm.REG_GATE, SPACING_GATE)
    range_value, doppler = cell_center(6, 9)
    near = track_at(40, range_value, doppler, 0)
    middle = track_at(41, range_value, doppler, 2)
    far = track_at(42, range_value, doppler, 7)
    tracks = [near, middle, far]
    early = checked(run, tracks, offset(near, 0, 0, 0), SPACING_GATE, [40, 41])
    late = checked(run, tracks, offset(near, 0, 0, 4), SPACING_GATE, [41, 42])
    detections = [early, early, late]

    # A write and its read-back between the first two detections hold the
    # second one a clock in the input, so the third claims track 41 before
    # the second retries it. The model does not expect the spaced result.
    spacing_frame(run, tracks, detections, (3, 5), inside=True)

    # the rule's spacing, with register packets only outside the detections
    spacing_frame(run, tracks, detections, (3, 6))
    spacing_frame(run, tracks, detections, (3, 6), outside=True)

    # A GATE write and counter reads that may meet the entry to DETECT. Both
    # gates give the same candidates and the same limit, so one result holds.
    run.load(tracks)
    run.write(tm.REG_GATE, RACE_GATE)
    run.read(tm.REG_DISPLACED)
    run.read(tm.REG_RELEASES)
    run.spaced_detections(detections)
    run.frame_end()
    run.wait_frames()
    run.read(tm.REG_GATE)
    run.read(tm.REG_DISPLACED)
    run.write(tm.REG_GATE, tm.GATE_RESET)
    run.wait_replies()
    return run


ECO_CASES = {
    "retry_limit": case_retry_limit,
    "displaced_count": case_displaced_count,
    "spacing": case_spacing,
}


CASES = {
    "workload": case_workload,
    "backpressure": case_backpressure,
    "registers": case_registers,
    "edges": case_edges,
    "claims": case_claims,
    "queue": case_queue,
    "load_reset": case_load_reset,
    "resets1": lambda: case_resets(1),
    "resets2": lambda: case_resets(2),
    "random1": lambda: case_random(1),
}


SCRIPT = "model/gen_cases.py"
ECO_SCRIPT = "model/gen_cases.py --revision 1"
ECO_FOLDER = "eco"


def report(name, sizes, note=""):
    steps, entries, frames, claiming = sizes
    print("%-16s %6d steps %6d entries %3d frames, at most %d claiming%s"
          % (name, steps, entries, frames, claiming, note))


def base_case_under_revision(name):
    """A base case's stimulus with revision 1 expectations, or None if they agree."""
    global REVISION
    REVISION = tm.REVISION_BASE
    base = CASES[name]()
    base_stim, base_expect, _ = base.render(SCRIPT)
    REVISION = tm.REVISION_ECO
    try:
        revised = CASES[name]()
    finally:
        REVISION = tm.REVISION_BASE
    stim, expect, sizes = revised.render(ECO_SCRIPT)
    if base_stim.splitlines()[3:] != stim.splitlines()[3:]:
        raise ValueError("%s: stimulus differs between revisions" % name)
    if base_expect.splitlines()[3:] == expect.splitlines()[3:]:
        return None
    changed = []
    for old, new in zip(base.model.frames, revised.model.frames):
        if old.exact and not new.exact:
            changed.append("%d.%d inexact" % (new.epoch, new.frame))
        elif new.exact and sorted(old.records) != sorted(new.records):
            changed.append("%d.%d result" % (new.epoch, new.frame))
    return stim, expect, sizes, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..",
                                                      "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=tm.LANES_RESET)
    parser.add_argument("--revision", type=int, choices=(0, 1),
                        help="only this revision's cases; both without it")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    global LANES
    LANES = args.lanes
    os.makedirs(args.out, exist_ok=True)
    if args.revision != 1:
        for name in args.names or CASES:
            if name in CASES:
                report(name, CASES[name]().write_files(args.out, SCRIPT))
    if args.revision != 0:
        folder = os.path.join(args.out, ECO_FOLDER)
        for name in args.names or list(ECO_CASES) + list(CASES):
            if name in ECO_CASES:
                report(name, ECO_CASES[name]().write_files(folder, ECO_SCRIPT), " (revision 1)")
                continue
            revised = base_case_under_revision(name)
            if revised is None:
                print("%-16s same expectations in revision 1" % name)
                continue
            stim, expect, sizes, changed = revised
            write_pair(folder, name, stim, expect)
            report(name, sizes, " (revision 1: %s)" % (", ".join(changed) or "replies"))


if __name__ == "__main__":
    main()
