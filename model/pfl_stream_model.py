"""PFL input stream framing model"""

from dataclasses import dataclass, field

import pfl_model

NUM_TILES = 8
NUM_SLOTS = 4
SEQ_MODULO = 256
WORD_MASK = (1 << 64) - 1
PARITY_BIT = 1 << 63

TRACK_CLASS = "track"
CALO_CLASS = "calo"


@dataclass
class Beat:
    valid: bool = False
    first: bool = False
    last: bool = False
    tag: int = 0
    words: tuple = (0, 0)


IDLE = Beat()


@dataclass
class Region:
    seq: int
    tag: int
    start_line: int
    track_words: list = field(default_factory=list)
    calo_words: list = field(default_factory=list)
    end_line: int = -1
    track_truncated: bool = False
    calo_truncated: bool = False
    flipped: set = field(default_factory=set)
    track_lines: list = field(default_factory=list)
    calo_lines: list = field(default_factory=list)

    @property
    def tile(self):
        return self.seq % NUM_TILES

    @property
    def slot(self):
        return (self.seq // NUM_TILES) % NUM_SLOTS

    @property
    def truncated(self):
        return self.track_truncated or self.calo_truncated

    def loaded_words(self, num_tracks):
        """Words as the feeder writes them, parity recomputed, up to the word counts."""
        tracks = [self._stored(w, TRACK_CLASS, i) for i, w in enumerate(self.track_words[:num_tracks])]
        calo = [self._stored(w, CALO_CLASS, i) for i, w in enumerate(self.calo_words[:pfl_model.NUM_CALO])]
        return tracks, calo

    def last_write(self, num_tracks, store_lag=0):
        """Line in which the last kept word of the region is written into its element buffer.

        Each store writes one word a line, no earlier than store_lag lines after the word's beat.
        Returns None for a region without kept words on either stream.
        """
        last = None
        for lines in (self.track_lines[:num_tracks], self.calo_lines[:pfl_model.NUM_CALO]):
            write = None
            for line in lines:
                write = line + store_lag if write is None else max(line + store_lag, write + 1)
            if write is not None and (last is None or write > last):
                last = write
        return last

    def _stored(self, word, word_class, position):
        word = pfl_model.with_parity(word & WORD_MASK)
        if position == 0 and word_class in self.flipped:
            word ^= PARITY_BIT
        return word


def element_type(word):
    return (word >> 34) & 0x7


def track_non_null(word):
    return element_type(word) == pfl_model.TYPE_TRACK


def calo_non_null(word):
    return element_type(word) in (pfl_model.TYPE_TRACK, pfl_model.TYPE_EM,
                                  pfl_model.TYPE_HADRON, pfl_model.TYPE_MUON)


class StreamModel:
    """Joint framing state machine of the two feeders, one call of step() a cycle.

    Slot occupancy depends on tile timing and is not modelled: slot_free(tile, slot, line)
    decides it, and by default every slot is free. A region counts in regions_in at its
    aligned start when its slot is free, so a region that a later first drops is counted
    there and in framing_errors. A first on a stream that is still discarding ends the
    discard without a further count.

    The rate-matching store of each tile and stream is modelled: the words of a beat taken
    at line L join it at line L + store_lag, and it writes one word a line while it holds
    any. A start whose tile still holds words in either store is a slot drop.
    """

    def __init__(self, num_tracks, slot_free=None, store_lag=2):
        self.num_tracks = num_tracks
        self.slot_free = slot_free or (lambda tile, slot, line: True)
        self.store_lag = store_lag
        self.regions = []
        self.dropped = []
        self.reset_state()

    def reset_state(self):
        self.seq = 0
        self.open = None
        self.track_open = False
        self.calo_open = False
        self.track_discard = False
        self.calo_discard = False
        self.pending_flip = set()
        self.counters = {"regions_in": 0, "framing_errors": 0, "slot_drops": 0, "truncations": 0}
        self.store = {TRACK_CLASS: [0] * NUM_TILES, CALO_CLASS: [0] * NUM_TILES}
        self.arriving = {TRACK_CLASS: {}, CALO_CLASS: {}}

    def _advance_stores(self, line):
        for word_class, counts in self.store.items():
            arriving = self.arriving[word_class].pop(line, {})
            for tile in range(NUM_TILES):
                counts[tile] = counts[tile] - (counts[tile] > 0) + arriving.get(tile, 0)

    def _store_words(self, line, word_class, tile, first_position, count):
        limit = self.num_tracks if word_class == TRACK_CLASS else pfl_model.NUM_CALO
        kept = max(0, min(count, limit - first_position))
        if kept:
            arriving = self.arriving[word_class].setdefault(line + self.store_lag, {})
            arriving[tile] = arriving.get(tile, 0) + kept

    def store_busy(self, tile):
        return any(self.store[word_class][tile] for word_class in self.store)

    def inject(self, word_class):
        self.pending_flip.add(word_class)

    def step(self, line, track=IDLE, calo=IDLE, in_reset=False):
        if in_reset:
            if self.open is not None:
                self.dropped.append(self.open)
            self.reset_state()
            return
        self._advance_stores(line)

        track_first = track.valid and track.first
        calo_first = calo.valid and calo.first
        framing = 0

        # Drop an open region when any new first arrives
        if (track_first or calo_first) and (self.track_open or self.calo_open):
            self.dropped.append(self.open)
            self.open = None
            self.track_open = False
            self.calo_open = False
            framing += 1

        if track_first:
            self.track_discard = False
        if calo_first:
            self.calo_discard = False

        # Open a region on an aligned start, else count the lone first
        if track_first and calo_first and track.tag == calo.tag:
            self._start(line, track, calo)
        elif track_first or calo_first:
            framing += 1
            if track_first:
                self.track_discard = not track.last
            if calo_first:
                self.calo_discard = not calo.last

        # Continue or discard beats without first; each stray beat counts
        if track.valid and not track.first:
            framing += self._continue(line, track, TRACK_CLASS)
        if calo.valid and not calo.first:
            framing += self._continue(line, calo, CALO_CLASS)

        self.counters["framing_errors"] += framing
        if self.open is not None and not self.track_open and not self.calo_open:
            self._complete(line)

    def _start(self, line, track, calo):
        region = Region(seq=self.seq, tag=track.tag, start_line=line)
        self.seq = (self.seq + 1) % SEQ_MODULO
        if self.store_busy(region.tile) or not self.slot_free(region.tile, region.slot, line):
            self.counters["slot_drops"] += 1
            self.track_discard = not track.last
            self.calo_discard = not calo.last
            return
        self.counters["regions_in"] += 1
        region.flipped = set(self.pending_flip)
        self.pending_flip = set()
        self._store_words(line, TRACK_CLASS, region.tile, 0, len(track.words))
        self._store_words(line, CALO_CLASS, region.tile, 0, len(calo.words))
        region.track_words += track.words
        region.calo_words += calo.words
        region.track_lines += [line] * len(track.words)
        region.calo_lines += [line] * len(calo.words)
        self.open = region
        self.track_open = not track.last
        self.calo_open = not calo.last

    def _continue(self, line, beat, word_class):
        """Return True for a stray beat."""
        if word_class == TRACK_CLASS:
            if self.track_discard:
                self.track_discard = not beat.last
                return False
            if self.track_open:
                self._store_words(line, TRACK_CLASS, self.open.tile, len(self.open.track_words),
                                  len(beat.words))
                self.open.track_words += beat.words
                self.open.track_lines += [line] * len(beat.words)
                self.track_open = not beat.last
                return False
            return True
        if self.calo_discard:
            self.calo_discard = not beat.last
            return False
        if self.calo_open:
            self._store_words(line, CALO_CLASS, self.open.tile, len(self.open.calo_words),
                              len(beat.words))
            self.open.calo_words += beat.words
            self.open.calo_lines += [line] * len(beat.words)
            self.calo_open = not beat.last
            return False
        return True

    def _complete(self, line):
        region = self.open
        region.end_line = line
        region.track_truncated = any(track_non_null(w) for w in region.track_words[self.num_tracks:])
        region.calo_truncated = any(calo_non_null(w) for w in region.calo_words[pfl_model.NUM_CALO:])
        if region.truncated:
            self.counters["truncations"] += 1
        self.regions.append(region)
        self.open = None

    def expected_record(self, region, cfg):
        tracks, calo = region.loaded_words(self.num_tracks)
        return pfl_model.process_region(tracks, calo, cfg, self.num_tracks, region.tag,
                                        truncated=region.truncated)


# Drain

NUM_COLUMNS = NUM_TILES // 2
READ_TO_BEAT = 4
QUEUE_DEPTH = 2


@dataclass
class DrainBeat:
    tile: int
    record: int
    beat: int
    stamp: int
    first: bool
    last: bool
    arrival: int = 0


class _Reader:
    """One output buffer reader with its two beat buffers."""

    def __init__(self, tile, record_words):
        self.tile = tile
        self.record_words = record_words
        self.completed = []
        self.record_next = 0
        self.active = False
        self.record = None
        self.word = 0
        self.issue_buffer = 0
        self.send_buffer = 0
        self.state = ["free", "free"]
        self.content = [None, None]
        self.landing = {}

    @property
    def beat(self):
        """The beat offered to the merge in this cycle, or None."""
        if self.state[self.send_buffer] == "ready":
            return self.content[self.send_buffer]
        return None

    def step(self, cycle, take):
        record_count = len(self.completed)
        start = not self.active and self.record_next < record_count and \
            self.completed[self.record_next][1] <= cycle
        beat_start = self.word % 4 == 0
        issue = self.active and (not beat_start or self.state[self.issue_buffer] == "free")
        last = issue and self.word == self.record_words - 1
        beat_end = issue and (self.word % 4 == 3 or last)
        done = self.landing.pop(cycle, None)

        # Buffer states at the end of the cycle
        for buffer in range(2):
            if issue and beat_start and self.issue_buffer == buffer:
                stamp, _ = self.completed[self.record]
                beats = -(-self.record_words // 4)
                self.state[buffer] = "filling"
                self.content[buffer] = DrainBeat(self.tile, self.record, self.word // 4, stamp,
                                                 self.word == 0, self.word // 4 == beats - 1)
            elif done == buffer:
                self.state[buffer] = "ready"
            elif take and self.send_buffer == buffer:
                self.state[buffer] = "free"
        if take:
            self.send_buffer ^= 1
        if beat_end:
            self.landing[cycle + 3] = self.issue_buffer
            self.issue_buffer ^= 1

        # Read issue
        if start:
            self.active = True
            self.record = self.record_next
            self.record_next += 1
            self.word = 0
        elif issue:
            self.word += 1
            if last:
                self.active = False


def _older(stamp, other):
    return stamp < other


class DrainModel:
    """Cycle model of the drain, driven by record completions at the tiles.

    complete(tile, cycle) gives the cycle of a tile's record_valid pulse. step(cycle) then
    returns the beat that the drain sends on the candidate stream one cycle later, or None.
    Cycles must be stepped in order, and a completion must be given before the cycle it
    happens in is stepped.
    """

    def __init__(self, record_words):
        self.record_words = record_words
        self.readers = [_Reader(tile, record_words) for tile in range(NUM_TILES)]
        self.queues = [[] for _ in range(NUM_COLUMNS)]

    def complete(self, tile, cycle):
        reader = self.readers[tile]
        reader.completed.append((cycle, cycle + 2))
        return len(reader.completed) - 1

    def _pick(self, column, cycle):
        upper = self.readers[2 * column].beat
        lower = self.readers[2 * column + 1].beat
        if column == 0:
            if lower is not None and (upper is None or _older(lower.stamp, upper.stamp)):
                return "lower", lower
            return ("upper", upper) if upper is not None else (None, None)
        queue = self.queues[column]
        head = queue[0] if queue else None
        if head is not None:
            ordered = head.arrival < cycle
            if ordered:
                if not any(b is not None and _older(b.stamp, head.stamp) for b in (upper, lower)):
                    return "head", head
            elif upper is None and lower is None:
                return "head", head
        if upper is not None and not (lower is not None and _older(lower.stamp, upper.stamp)):
            return "upper", upper
        if lower is not None:
            return "lower", lower
        return None, None

    def step(self, cycle):
        ready = [len(self.queues[column + 1]) < QUEUE_DEPTH for column in range(NUM_COLUMNS - 1)]
        ready.append(True)
        picks = [self._pick(column, cycle) if ready[column] else (None, None)
                 for column in range(NUM_COLUMNS)]
        for column, (source, beat) in enumerate(picks):
            self.readers[2 * column].step(cycle, source == "upper")
            self.readers[2 * column + 1].step(cycle, source == "lower")
            if source == "head":
                self.queues[column].pop(0)
        for column, (source, beat) in enumerate(picks[:-1]):
            if beat is not None:
                self.queues[column + 1].append(DrainBeat(**{**beat.__dict__, "arrival": cycle + 1}))
        return picks[-1][1]


def drain_schedule(completions, record_words):
    """Beats of records that complete into an empty drain, in the order they leave.

    completions holds (cycle, tile, key) for each record_valid pulse. Returns a list of
    (cycle, key, beat, first, last), where cycle is the one in which cand_valid carries the
    beat, on the same count as the completions.
    """
    model = DrainModel(record_words)
    keys = {}
    pending = sorted(completions)
    beats = -(-record_words // 4)
    left = len(pending) * beats
    schedule = []
    cycle = pending[0][0] if pending else 0
    index = 0
    while left:
        while index < len(pending) and pending[index][0] <= cycle:
            done, tile, key = pending[index]
            keys[(tile, model.complete(tile, done))] = key
            index += 1
        beat = model.step(cycle)
        if beat is not None:
            schedule.append((cycle + 1, keys[(beat.tile, beat.record)], beat.beat, beat.first, beat.last))
            left -= 1
        cycle += 1
    return schedule
