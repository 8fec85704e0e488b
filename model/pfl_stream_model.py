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
