# ============================================================================
# tgs_model.py: reference model of the detection selector
# ============================================================================

"""Expected output records of tgs, from the interface specification.

The model follows the streams in their own order. Results that depend on
cycle timing are marked as such: a register field whose value depends on how
far the block has run is masked, and a frame whose associations may depend on
retry-queue releases is checked by its invariants unless the bench reads
RELEASES as 0 for it.

Revision 1 limits the retry of a displaced holder to a next candidate within
half the gate. Its result depends on the order of the claims, so a frame is
exact only when its detections were spaced far enough apart to be claimed one
at a time, when the limit cannot act, or when every order of claims gives one
result.

Revision 2 adds the LIMIT register. A frame that enters DETECT with its OFF
bit at 1 is a frame of revision 0, and one with OFF at 0 a frame of
revision 1.
"""

from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

GRID_CELLS = 32
SLOTS = 3
BANKS = 4
KEPT = 3
DETECTION_MODULO = 32768
FRAME_MODULO = 65536
DOPPLER_SPAN = 1024

GATE_RESET = 0x0C00
LANES_RESET = 12

PACKET_DETECTION = 0
PACKET_WRITE = 1
PACKET_READ = 2
PACKET_FRAME_END = 3

RECORD_ASSOCIATION = 0
RECORD_UNASSOCIATED = 1
RECORD_REPLY = 2
RECORD_OVERFLOW = 3
RECORD_FRAME_DONE = 4

PHASE_CLEAR = 0
PHASE_LOAD = 1
PHASE_DETECT = 2
PHASE_DRAIN = 3
PHASE_READOUT = 4

REG_LANES = 0x00
REG_GATE = 0x01
REG_STATUS = 0x02
REG_FRAME = 0x03
REG_OVERFLOW = 0x04
REG_RELEASES = 0x05
REG_DISPLACED = 0x06
REG_LIMIT = 0x07

LIMIT_OFF = 0x1

RETRY_ENTRIES = 16
RECORD_MASK = (1 << 48) - 1
DISPLACED_MAX = 0xFF

REVISION_BASE = 0
REVISION_ECO = 1
REVISION_LIMIT_REGISTER = 2

# Clocks from a claim's issue to the issue of the retry that it causes
CLAIM_STEP = 4

# Clocks that the revision 1 spacing rule keeps beyond the pipeline's need
SPACING_MARGIN = 1

CANDIDATES = SLOTS * BANKS


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_fixed(value, bits):
    return value & ((1 << bits) - 1)


@dataclass
class Track:
    track: int
    range: int
    doppler: int
    azimuth: int
    factor: tuple = (64, 0, 0, 64, 0, 64)   # R00 R01 R02 R11 R12 R22, 6 fraction bits
    state: int = 1

    def word(self, last=False):
        r00, r01, r02, r11, r12, r22 = (to_fixed(f, 9) for f in self.factor)
        value = self.range & 0x7FF
        value |= (self.doppler & 0x3FF) << 11
        value |= to_fixed(self.azimuth, 10) << 21
        value |= r00 << 31
        value |= r01 << 40
        value |= r02 << 49
        value |= r11 << 58
        value |= r12 << 67
        value |= r22 << 76
        value |= (self.track & 0xFF) << 85
        value |= (self.state & 0x3) << 93
        value |= int(last) << 95
        return value


@dataclass
class Detection:
    range: int
    doppler: int
    azimuth: int

    def packet(self):
        return ((self.range & 0x7FF)
                | (self.doppler & 0x3FF) << 11
                | to_fixed(self.azimuth, 10) << 21)


def empty_load_word():
    return 1 << 95


def decode_track(word):
    factor = tuple(signed(word >> lsb, 9) for lsb in (31, 40, 49, 58, 67, 76))
    return Track(track=(word >> 85) & 0xFF,
                 range=word & 0x7FF,
                 doppler=(word >> 11) & 0x3FF,
                 azimuth=signed(word >> 21, 10),
                 factor=factor,
                 state=(word >> 93) & 0x3)


def decode_detection(packet):
    return Detection(range=packet & 0x7FF,
                     doppler=(packet >> 11) & 0x3FF,
                     azimuth=signed(packet >> 21, 10))


def write_packet(address, data):
    return PACKET_WRITE << 62 | (address & 0xFF) << 32 | (data & 0xFFFFFFFF)


def read_packet(address):
    return PACKET_READ << 62 | (address & 0xFF) << 32


def frame_end_packet():
    return PACKET_FRAME_END << 62


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def association_record(detection, track, distance):
    return (RECORD_ASSOCIATION << 45 | (detection % DETECTION_MODULO) << 30
            | (track & 0xFF) << 22 | (distance & 0xFFFF))


def unassociated_record(detection):
    return RECORD_UNASSOCIATED << 45 | (detection % DETECTION_MODULO) << 30


def reply_record(address, data):
    return RECORD_REPLY << 45 | (address & 0xFF) << 32 | (data & 0xFFFFFFFF)


def overflow_record(track):
    return RECORD_OVERFLOW << 45 | (track & 0xFF) << 22


def frame_done_record(detections, frame):
    return (RECORD_FRAME_DONE << 45 | (detections % DETECTION_MODULO) << 30
            | (frame % FRAME_MODULO))


def record_kind(record):
    return (record >> 45) & 0x7


# ----------------------------------------------------------------------------
# Distance and gate
# ----------------------------------------------------------------------------

def residual(detection, track):
    e0 = detection.range - track.range
    e1 = (detection.doppler - track.doppler) % DOPPLER_SPAN
    if e1 >= DOPPLER_SPAN // 2:
        e1 -= DOPPLER_SPAN
    e2 = detection.azimuth - track.azimuth
    return e0, e1, e2


def distance(detection, track):
    e0, e1, e2 = residual(detection, track)
    r00, r01, r02, r11, r12, r22 = track.factor
    y0 = r00 * e0 + r01 * e1 + r02 * e2
    y1 = r11 * e1 + r12 * e2
    y2 = r22 * e2
    return min((y0 * y0 + y1 * y1 + y2 * y2) // 16, 0xFFFF)


# ----------------------------------------------------------------------------
# Grid and candidate fetch
# ----------------------------------------------------------------------------

def cell_of(range_value, doppler_value):
    return (range_value >> 6) & 0x1F, (doppler_value >> 5) & 0x1F


def bank_of(range_cell, doppler_cell):
    return 2 * (range_cell & 1) + (doppler_cell & 1)


def candidate_cells(detection):
    range_cell, doppler_cell = cell_of(detection.range, detection.doppler)
    range_near = range_cell + 1 if (detection.range >> 5) & 1 else range_cell - 1
    doppler_near = (doppler_cell + 1 if (detection.doppler >> 4) & 1
                    else doppler_cell - 1) % GRID_CELLS
    cells = []
    for rc in (range_cell, range_near):
        if not 0 <= rc < GRID_CELLS:
            continue
        for dc in (doppler_cell, doppler_near):
            cells.append((rc, dc))
    return cells


class Grid:
    def __init__(self):
        self.cells = {}

    def bin(self, track):
        slots = self.cells.setdefault(cell_of(track.range, track.doppler), [])
        if len(slots) >= SLOTS:
            return False
        slots.append(track)
        return True

    def candidates(self, detection):
        found = []
        for rc, dc in candidate_cells(detection):
            bank = bank_of(rc, dc)
            for slot, track in enumerate(self.cells.get((rc, dc), [])):
                found.append((SLOTS * bank + slot, track))
        return found

    def kept(self, detection, gate):
        passed = []
        for index, track in self.candidates(detection):
            d2 = distance(detection, track)
            if d2 <= gate:
                passed.append((d2, index, track.track))
        passed.sort()
        return [(track, d2) for d2, index, track in passed[:KEPT]]


# ----------------------------------------------------------------------------
# Association rule
# ----------------------------------------------------------------------------

def stable_matching(kept_lists):
    """Detection-proposing matching; rank is (d2, detection number)."""
    holder = {}
    position = [0] * len(kept_lists)
    waiting = deque(range(len(kept_lists)))
    unassociated = set()
    while waiting:
        proposer = waiting.popleft()
        if position[proposer] >= len(kept_lists[proposer]):
            unassociated.add(proposer)
            continue
        track, d2 = kept_lists[proposer][position[proposer]]
        position[proposer] += 1
        current = holder.get(track)
        if current is None:
            holder[track] = (d2, proposer)
        elif (d2, proposer) < current:
            holder[track] = (d2, proposer)
            waiting.append(current[1])
        else:
            waiting.append(proposer)
    return holder, unassociated


def retries_within_half_gate(d2, gate):
    """Revision 1: a displaced holder retries a next distance within half the gate."""
    return 2 * d2 <= gate


class ClaimSequence:
    """Claims of one frame, each detection's cascade finished before the next.

    This is the order of the block when detections are spaced as the
    interface specification requires for revision 1. The retry queue is
    followed entry by entry, releases included.
    """

    def __init__(self, gate, revision, entries=RETRY_ENTRIES):
        self.gate = gate
        self.revision = revision
        self.entries = entries
        self.kept = []
        self.position = []
        self.holder = {}
        self.reserved = {}
        self.stamp = 0
        self.unassociated = set()
        self.cascades = []
        self.leaves = []
        self.leaving = None
        self.displaced = 0
        self.releases = 0

    def add(self, kept):
        number = len(self.kept)
        self.kept.append(list(kept))
        self.position.append(0)
        if not kept:
            self.unassociated.add(number)
            self.cascades.append(0)
            self.leaves.append(0)
            return 0
        if len(kept) > 1:
            if len(self.reserved) >= self.entries:
                oldest = min(self.reserved, key=self.reserved.get)
                del self.reserved[oldest]
                self.releases += 1
            self.reserved[number] = self.stamp
            self.stamp += 1
        claims = 0
        leaves = 0
        proposer = number
        while proposer is not None:
            claims += 1
            if proposer == self.leaving:
                # A leave that still keeps its last candidate waits again, and
                # that candidate, which is at least as far, leaves at the
                # next retry: one forced loss for each candidate kept.
                remaining = len(self.kept[proposer]) - self.position[proposer]
                claims += remaining - 1
                leaves += remaining
                proposer = self._leave(proposer)
            else:
                proposer = self._claim(proposer)
        self.cascades.append(claims)
        self.leaves.append(leaves)
        return claims

    def _leave(self, proposer):
        """The retry of a holder beyond the limit, a claim that is forced to lose."""
        self.leaving = None
        self.position[proposer] += 1
        del self.reserved[proposer]
        self.unassociated.add(proposer)
        self.displaced += 1
        return None

    def _claim(self, proposer):
        """One claim; returns the detection that must retry next, if any."""
        track, d2 = self.kept[proposer][self.position[proposer]]
        self.position[proposer] += 1
        if self.position[proposer] == len(self.kept[proposer]):
            self.reserved.pop(proposer, None)
        current = self.holder.get(track)
        if current is not None and not (d2, proposer) < current:
            if proposer in self.reserved:
                return proposer
            self.unassociated.add(proposer)
            return None
        self.holder[track] = (d2, proposer)
        if current is None:
            return None
        displaced = current[1]
        if displaced not in self.reserved:
            self.unassociated.add(displaced)
            return None
        next_d2 = self.kept[displaced][self.position[displaced]][1]
        if self.revision >= REVISION_ECO and not retries_within_half_gate(next_d2, self.gate):
            # it waits like any displaced holder, and its retry issues as the leave
            self.leaving = displaced
        return displaced

    def result(self):
        return dict(self.holder), set(self.unassociated)


def spaced_claims(gaps, cascades, releases_possible, lanes=LANES_RESET,
                  registers_inside=False, leaves=None):
    """Each detection claims only after every earlier cascade.

    A cascade of s claims issues its last claim 4 (s - 1) clocks after its
    first, so a later detection accepted 4 s - 3 clocks after it issues behind
    all of them. Where an entry may be released, the later detection must
    also see the last of them decided, at 4 s clocks, because a release
    chooses among the holding entries. The rule keeps SPACING_MARGIN clocks
    more. Those figures hold only while every detection goes from acceptance
    to the lanes in one clock, so no detection may follow the one before it
    sooner than 12 / L clocks, and no register packet may come between two
    detections.

    A leave at the limit is a claim of its cascade. When it is the only
    retry of every cascade and no entry can be released, the table still
    sees the first claims alone and in arrival order, because a leave
    neither reads nor writes it.
    """
    if leaves is None:
        leaves = [0] * len(cascades)
    longest = max((claims - left for claims, left in zip(cascades, leaves)), default=0)
    if longest <= 1 and not releases_possible:
        # first claims issue in arrival order, and no cascade has a table retry
        return True
    if registers_inside:
        return False
    interval = CANDIDATES // lanes
    if any(gap < interval for gap in gaps[:len(cascades) - 1]):
        return False
    offset = SPACING_MARGIN - (0 if releases_possible else 3)
    shortest = 1 if releases_possible else 2
    time = 0
    ready = 0
    for index, claims in enumerate(cascades):
        if time < ready:
            return False
        if claims >= shortest:
            ready = max(ready, time + CLAIM_STEP * claims + offset)
        if index + 1 < len(cascades):
            time += gaps[index]
    return True


def limit_can_act(kept_lists, gate):
    """Revision 1: some order of claims might reach the half-gate limit."""
    rank = {}
    for number, kept in enumerate(kept_lists):
        for track, d2 in kept:
            rank.setdefault(track, []).append((d2, number))
    for number, kept in enumerate(kept_lists):
        for position in range(len(kept) - 1):
            if retries_within_half_gate(kept[position + 1][1], gate):
                continue
            track, d2 = kept[position]
            if any(other < (d2, number) for other in rank[track]):
                return True
    return False


def claim_outcomes(kept_lists, gate, revision, limit=50000):
    """Every result over all claim orders, or None past `limit` states.

    New detections issue in arrival order and a waiting detection may retry
    at any point after the claim that made it wait. No entry is released,
    so the caller must hold the frame to at most 16 claiming detections.
    A holder beyond the limit leaves at its displacement here: its retry
    neither reads nor writes the table, so its place in the order is moot.
    """
    count = len(kept_lists)
    results = set()
    seen = set()
    start = (0, (), tuple([0] * count), frozenset(), frozenset(), 0)
    stack = [start]
    while stack:
        state = stack.pop()
        if state in seen:
            continue
        seen.add(state)
        if len(seen) > limit:
            return None
        arrival, holder, position, waiting, left, displaced = state
        choices = sorted(waiting)
        if arrival < count:
            choices.append(-1 - arrival)
        if not choices:
            results.add((holder, left, displaced))
            continue
        for choice in choices:
            table = dict(holder)
            places = list(position)
            pending = set(waiting)
            gone = set(left)
            exits = displaced
            following = arrival
            if choice < 0:
                proposer = -1 - choice
                following += 1
                if not kept_lists[proposer]:
                    gone.add(proposer)
                    stack.append((following, holder, position, waiting, frozenset(gone),
                                  exits))
                    continue
            else:
                proposer = choice
                pending.discard(proposer)
            kept = kept_lists[proposer]
            track, d2 = kept[places[proposer]]
            places[proposer] += 1
            current = table.get(track)
            if current is not None and not (d2, proposer) < current:
                if places[proposer] < len(kept):
                    pending.add(proposer)
                else:
                    gone.add(proposer)
            else:
                table[track] = (d2, proposer)
                if current is not None:
                    displaced_number = current[1]
                    remaining = kept_lists[displaced_number]
                    spot = places[displaced_number]
                    if spot >= len(remaining):
                        gone.add(displaced_number)
                    elif revision >= REVISION_ECO and \
                            not retries_within_half_gate(remaining[spot][1], gate):
                        gone.add(displaced_number)
                        exits += 1
                    else:
                        pending.add(displaced_number)
            stack.append((following, tuple(sorted(table.items())), tuple(places),
                          frozenset(pending), frozenset(gone), exits))
    return results


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------

@dataclass
class FrameExpect:
    epoch: int
    frame: int
    records: list = field(default_factory=list)
    kept: list = field(default_factory=list)
    detections: int = 0
    claiming: int = 0
    aborted: bool = False
    claims: object = None
    gaps: list = field(default_factory=list)
    settled: object = None
    releases: object = None
    displaced: object = None
    order_free: bool = True
    spaced: bool = False
    limit_inert: bool = True
    register_pending: bool = False
    registers_inside: bool = False
    other_claims: list = field(default_factory=list)

    @property
    def exact(self):
        if self.settled is not None:
            return self.settled
        # A retry entry is reserved by each claiming detection, so a frame
        # with no more of them than entries can never release one.
        return self.claiming <= RETRY_ENTRIES

    def releases_value(self):
        if self.releases is not None:
            return self.releases
        return 0 if self.exact else None


@dataclass
class ReplyExpect:
    epoch: int
    index: int
    record: int
    mask: int
    optional: bool = False
    releases_frame: int = None
    lanes: bool = False
    resolve: object = None
    running: bool = False


class Model:
    """Follows the detection and load streams in their own order."""

    def __init__(self, lanes=LANES_RESET, revision=REVISION_BASE):
        self.lanes = lanes
        self.revision = revision
        self.last_cascade = 0
        self.frames = []
        self.replies = []
        self.epoch = -1
        self.reset_core()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def reset_core(self):
        if self.epoch >= 0:
            self._abort_epoch()
        self.epoch += 1
        self.gate = GATE_RESET
        self.gate_active = GATE_RESET
        self.limit_off = 0
        self.limit_off_active = 0
        self.overflow = 0
        self.frame_count = 0
        self.frame_count_known = True
        self.loads = deque()
        self.frame = None
        self.in_detect = False
        self.after_frame_end = False
        self.gate_write_safe = False
        self.entry_choices = None
        self.entry_seen = False
        self.reply_index = 0
        self.reply_sync = 0

    def replies_seen(self, count):
        """The bench has waited for `count` status replies this epoch."""
        if count > self.reply_index:
            raise ValueError("reply wait beyond the reads sent")
        self.reply_sync = max(self.reply_sync, count)

    def reset_load(self):
        """rst_trk_n alone: loads not yet binned are dropped and repeated."""
        if self.loads and not (self.in_detect and self.frame.detections):
            raise ValueError("load reset while a complete load may be binning")
        self.loads.clear()

    def _abort_epoch(self):
        if self.frame is not None:
            self.frame.aborted = True
            self._close_frame(aborted=True)
        elif self.after_frame_end:
            self._last_frame().aborted = True
        for reply in self.replies:
            if reply.epoch == self.epoch and reply.index >= self.reply_sync:
                reply.optional = True

    # ------------------------------------------------------------------
    # Load stream
    # ------------------------------------------------------------------

    def push_load(self, tracks):
        self.loads.append(list(tracks))

    def load_words(self, tracks):
        if not tracks:
            return [empty_load_word()]
        return [t.word(last=(i == len(tracks) - 1)) for i, t in enumerate(tracks)]

    def load_pending(self):
        return bool(self.loads) and not self.in_detect

    # ------------------------------------------------------------------
    # Detection stream
    # ------------------------------------------------------------------

    def packet(self, word):
        kind = (word >> 62) & 0x3
        if kind == PACKET_DETECTION:
            self._enter_detect()
            frame = self.frame
            detection = decode_detection(word)
            kept = self.grid.kept(detection, self.gate_active)
            number = frame.detections
            for claims in frame.other_claims:
                if self.grid.kept(detection, claims.gate) != kept:
                    raise ValueError("detection %d: its candidates depend on a GATE write "
                                     "that races the entry to DETECT" % number)
                claims.add(kept)
            if frame.register_pending:
                frame.registers_inside = True
            frame.detections += 1
            frame.kept_lists.append(kept)
            frame.gaps.append(1)
            self.last_cascade = frame.claims.add(kept)
            if kept:
                frame.claiming += 1
            for track, d2 in kept:
                frame.kept.append(association_record(number, track, d2))
        elif kind == PACKET_FRAME_END:
            self._enter_detect()
            self._close_frame(aborted=False)
        elif kind == PACKET_WRITE:
            self._register_packet()
            self._write((word >> 32) & 0xFF, word & 0xFFFFFFFF)
        else:
            self._register_packet()
            self._read((word >> 32) & 0xFF)

    def _register_packet(self):
        if self.in_detect and self.frame is not None and self.frame.detections:
            self.frame.register_pending = True

    def _enter_detect(self):
        if self.in_detect:
            return
        if not self.loads:
            raise ValueError("detection packet without a load for its frame")
        self.grid = Grid()
        index = self.frame_count_base()
        self.frame = FrameExpect(epoch=self.epoch, frame=index)
        self.frame.kept_lists = []
        for track in self.loads.popleft():
            if track.state == 0:
                continue
            if not self.grid.bin(track):
                self.overflow = min(self.overflow + 1, 0xFF)
                self.frame.records.append(overflow_record(track.track))
        self.gate_active = self.gate
        self.limit_off_active = self.limit_off
        self.frame.claims = ClaimSequence(self.gate_active,
                                          self.frame_revision(self.limit_off_active))
        for gate, off in sorted(set(self.entry_choices or ())):
            if (gate, off) != (self.gate_active, self.limit_off_active):
                self.frame.other_claims.append(ClaimSequence(gate, self.frame_revision(off)))
        self.entry_choices = None
        self.entry_seen = False
        self.in_detect = True
        self.after_frame_end = False
        self.gate_write_safe = False
        self.frame_count_known = True

    def frame_revision(self, limit_off):
        """The revision whose rules a frame follows, from its active OFF."""
        if self.revision >= REVISION_LIMIT_REGISTER:
            return REVISION_BASE if limit_off & LIMIT_OFF else REVISION_ECO
        return self.revision

    def entry_passed(self):
        """The bench has seen the entry to DETECT of the next loaded frame.

        Every later packet acts in that frame: a write is stored after the
        frame took its settings, and a counter read sees the cleared count.
        """
        if self.in_detect:
            raise ValueError("entry to DETECT seen twice for one frame")
        self._enter_detect()
        self.entry_seen = True

    def detection_gap(self, clocks):
        """The next detection is accepted at least `clocks` after the last one."""
        if self.frame is None or not self.frame.detections:
            raise ValueError("detection gap without a detection")
        self.frame.gaps[-1] = clocks

    def frame_count_base(self):
        return sum(1 for f in self.frames if f.epoch == self.epoch)

    def _close_frame(self, aborted):
        frame = self.frame
        if any(claims.revision >= REVISION_ECO for claims in [frame.claims] + frame.other_claims):
            holder, unassociated = self._settle_limit(frame)
        else:
            holder, unassociated = stable_matching(frame.kept_lists)
            if self.revision >= REVISION_LIMIT_REGISTER:
                frame.displaced = 0
        for detection in sorted(unassociated):
            frame.records.append(unassociated_record(detection))
        for track in sorted(holder):
            d2, detection = holder[track]
            frame.records.append(association_record(detection, track, d2))
        if not aborted:
            frame.records.append(frame_done_record(frame.detections, frame.frame))
        self.frames.append(frame)
        self.frame = None
        self.in_detect = False
        self.entry_seen = False
        self.after_frame_end = not aborted
        self.gate_write_safe = not aborted
        if not aborted:
            self.frame_count_known = False

    def _settle_limit(self, frame):
        """Revision 1 result of a frame, and whether the bench can expect it.

        A GATE or LIMIT write that races the entry to DETECT leaves the
        frame's settings open, so every setting it may have had must give one
        expectation.
        """
        outcomes = [self._settle_with(frame, claims)
                    for claims in [frame.claims] + frame.other_claims]
        expectations = [self._expectation(frame, *outcome) for outcome in outcomes]
        if any(expectation != expectations[0] for expectation in expectations[1:]):
            raise ValueError("frame %d: the result depends on a GATE or LIMIT write that races "
                             "the entry to DETECT" % frame.frame)
        holder, unassociated, settings = outcomes[0]
        for name, value in settings:
            setattr(frame, name, value)
        return holder, unassociated

    @staticmethod
    def _expectation(frame, holder, unassociated, settings):
        """What the bench checks of a frame under one choice of its settings."""
        values = dict(settings)
        exact = values.get("settled")
        if exact is None:
            exact = frame.claiming <= RETRY_ENTRIES
        releases = values.get("releases")
        if releases is None and exact:
            releases = 0
        return (tuple(sorted(holder.items())), tuple(sorted(unassociated)), exact, releases,
                values.get("displaced"), values.get("order_free", True))

    def _settle_with(self, frame, claims):
        """Result and expectation fields of a frame under the gate of `claims`."""
        settings = {}
        if claims.revision < REVISION_ECO:
            # a frame with the limit off, as revision 0 expects it
            settings["displaced"] = 0
            holder, unassociated = stable_matching(frame.kept_lists)
            return holder, unassociated, tuple(sorted(settings.items()))
        settings["spaced"] = spaced_claims(frame.gaps, claims.cascades,
                                           frame.claiming > RETRY_ENTRIES, self.lanes,
                                           frame.registers_inside, claims.leaves)
        settings["limit_inert"] = not limit_can_act(frame.kept_lists, claims.gate)
        if settings["spaced"]:
            settings["settled"] = True
            settings["releases"] = claims.releases
            settings["displaced"] = min(claims.displaced, DISPLACED_MAX)
            holder, unassociated = claims.result()
        elif settings["limit_inert"]:
            settings["displaced"] = 0
            holder, unassociated = stable_matching(frame.kept_lists)
        else:
            settings["order_free"] = False
            settings["settled"] = False
            holder, unassociated = claims.result()
            if frame.claiming <= RETRY_ENTRIES:
                settings["releases"] = 0
                outcomes = claim_outcomes(frame.kept_lists, claims.gate, claims.revision)
                if outcomes is not None and len(outcomes) == 1:
                    table, left, exits = outcomes.pop()
                    settings["order_free"] = True
                    settings["settled"] = True
                    settings["displaced"] = min(exits, DISPLACED_MAX)
                    holder, unassociated = dict(table), set(left)
        return holder, unassociated, tuple(sorted(settings.items()))

    def frame_done_seen(self, count):
        """The bench has waited for `count` frame-done records this epoch."""
        if count != self.frame_count_base() or self.in_detect:
            raise ValueError("frame-done wait does not match the stream")
        self.frame_count_known = True
        self.after_frame_end = False
        self.gate_write_safe = False

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def _phase(self):
        if self._detect_running():
            return PHASE_DETECT
        if self.after_frame_end or self.in_detect:
            return None
        return None if self.loads else PHASE_LOAD

    def _overflow_known(self):
        return not (self.loads and not self.in_detect)

    def _write(self, address, data):
        if address == REG_GATE:
            self._setting_write(data & 0xFFFF, self.limit_off)
        elif address == REG_LIMIT and self.revision >= REVISION_LIMIT_REGISTER:
            self._setting_write(self.gate, data & LIMIT_OFF)
        elif address == REG_OVERFLOW:
            if not self._overflow_known():
                raise ValueError("overflow clear races binning")
            self.overflow = 0

    def _setting_write(self, gate, limit_off):
        """A write of a setting that the next entry to DETECT takes."""
        # Between a frame end and the first read or wait after it the block
        # is still in DRAIN or READOUT, so the write cannot race.
        if self.load_pending() and not self.gate_write_safe:
            if self.entry_choices is None:
                self.entry_choices = [(self.gate, self.limit_off)]
            self.entry_choices.append((gate, limit_off))
        self.gate = gate
        self.limit_off = limit_off

    def _detect_running(self):
        return self.in_detect and self.frame is not None and \
            (self.frame.detections > 0 or self.entry_seen)

    def _read(self, address):
        self.gate_write_safe = False
        data, mask = 0, 0xFFFFFFFF
        lanes = False
        releases_frame = None
        resolve = None
        running = False
        if address == REG_LANES:
            data = self.lanes
        elif address == REG_GATE:
            data = self.gate
        elif address == REG_LIMIT and self.revision >= REVISION_LIMIT_REGISTER:
            data = self.limit_off
        elif address == REG_STATUS:
            phase = self._phase()
            if phase is None:
                mask &= ~0x1F7
            else:
                data = phase
                if phase != PHASE_LOAD:
                    mask &= ~0x1F0
        elif address == REG_FRAME:
            if self.frame_count_known:
                data = self.frame_count_base() % FRAME_MODULO
            else:
                mask &= ~0xFFFF
        elif address == REG_OVERFLOW:
            if self._overflow_known():
                data = self.overflow
            else:
                mask &= ~0xFF
        elif address == REG_RELEASES:
            mask &= ~0xFFFF
            if self._detect_running():
                resolve = self.frame
                running = True
            elif not self.in_detect and not self.after_frame_end and not self.loads:
                if self.frame_count_base() == 0:
                    data, mask = 0, 0xFFFFFFFF
                else:
                    resolve = self._last_frame()
                    if resolve.order_free:
                        releases_frame = resolve.frame
        elif address == REG_DISPLACED and self.revision >= REVISION_ECO:
            mask &= ~0xFF
            if self._detect_running():
                resolve = self.frame
                running = True
            elif not self.in_detect and not self.after_frame_end and not self.loads:
                if self.frame_count_base() == 0:
                    data, mask = 0, 0xFFFFFFFF
                else:
                    resolve = self._last_frame()
        mask = RECORD_MASK & ~0xFFFFFFFF | mask
        self.replies.append(ReplyExpect(
            epoch=self.epoch, index=self.reply_index,
            record=reply_record(address, data), mask=mask,
            releases_frame=releases_frame, lanes=lanes, resolve=resolve,
            running=running))
        self.reply_index += 1

    def _last_frame(self):
        return [f for f in self.frames if f.epoch == self.epoch][-1]

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------

    def finish(self):
        if self.frame is not None:
            self.frame.aborted = True
            self._close_frame(aborted=True)
        for reply in self.replies:
            frame = reply.resolve
            if frame is None or frame.aborted:
                continue
            address = (reply.record >> 32) & 0xFF
            if address == REG_DISPLACED:
                value, field_mask = frame.displaced, DISPLACED_MAX
            else:
                value, field_mask = frame.releases_value(), 0xFFFF
            # A counter never falls within its frame, so only a final 0 is
            # known at every read inside the frame.
            if value is None or (reply.running and value != 0):
                continue
            reply.record = reply_record(address, value)
            reply.mask |= field_mask
        return self.frames, self.replies


# ----------------------------------------------------------------------------
# Factor of the inverse innovation covariance
# ----------------------------------------------------------------------------

def upper_factor(covariance):
    """Upper-triangular R with R^T R = S^-1, as floats."""
    import numpy
    inverse = numpy.linalg.inv(numpy.asarray(covariance, dtype=float))
    return numpy.linalg.cholesky(inverse).T


def lower_convention_factor(covariance):
    """Upper-triangular U with U U^T = S^-1, the convention the lane must not use."""
    import numpy
    inverse = numpy.linalg.inv(numpy.asarray(covariance, dtype=float))
    flip = numpy.eye(3)[::-1]
    lower = numpy.linalg.cholesky(flip @ inverse @ flip)
    return flip @ lower @ flip


def quantize_factor(matrix):
    entries = (matrix[0][0], matrix[0][1], matrix[0][2],
               matrix[1][1], matrix[1][2], matrix[2][2])
    quantized = []
    for value in entries:
        code = int(round(value * 64))
        if not -256 <= code <= 255:
            raise ValueError("factor entry out of range: %f" % value)
        quantized.append(code)
    return tuple(quantized)


def float_distance(covariance, residual_vector):
    import numpy
    e = numpy.asarray(residual_vector, dtype=float)
    return float(e @ numpy.linalg.inv(numpy.asarray(covariance, dtype=float)) @ e)
