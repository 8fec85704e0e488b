#!/usr/bin/env python3
"""Top testbench vector generator"""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pfl_model as pm  # noqa: E402
import pfl_stream_model as sm  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "tests" / "cases" / "top"
SIZES = (14, 6, 13)
SMALL_SIZE_TESTS = {6: ("workload", "short_regions"), 13: ("workload", "framing")}
TESTS = ("workload", "short_regions", "core_reset", "short_core_reset", "apb_reset",
         "apply", "framing", "parity", "registers", "link", "drain")

# Stream timing, in lines (clk cycles of the stream)
REGION_PERIOD = 8
FIRST_TRAFFIC_LINE = 24
CORE_RESET_LINES = 60
MAX_MARKERS = 32
MIN_IDLE_RUN = 4

# Idle time that lets every record out before a quiet marker
CUT_MARGIN = 400
QUIET_LINES = 350

# A region that ends this close before a core reset may lose its record to the reset
RESET_CUT_LINES = 250

# An apply started at a marker without a hold completes within this many lines at any clk
# period down to 0.35 ns, so regions this close to it may carry either configuration
CONFIG_WINDOW = 1000

# Regions that start this close before a held apply can still be queued when it lands
HOLD_LEAD = 100

# Readings of the delay from a beat to its words in the tile's store
STORE_LAGS = (1, 2, 3)

# Control field of a stream entry
CTRL_CORE_RESET = 1 << 0
CTRL_HOLD = 1 << 1
CTRL_IDLE_RUN = 1 << 2
# A hold that the bench releases only once every region before it that must come out has come
# out and the candidate stream has then been idle for a few cycles: the drain is empty after it
CTRL_DRAINED = 1 << 3

# Region classes
MUST = 1
MAY = 2

# Region flags in the regions file: an output-buffer parity error expected in the record,
# and the two regions of a pair whose records complete in one cycle
FLAG_OUTPUT_FLIP = 1 << 0
FLAG_TIE_FIRST = 1 << 1
FLAG_TIE_SECOND = 1 << 2

# Lines between isolated regions, enough for a record to be written and sent
ISOLATION_LINES = 200

# Regions that start this far apart never meet in the drain, so each group of closer regions
# starts into an empty drain
DRAIN_GROUP_LINES = 300

# A region handed this long after the previous one in its tile starts at once. This is the tile's
# region interval with regions always waiting, 56 cycles in its bench at 14 tracks. The planned
# schedule gives smaller sizes shorter intervals.
TILE_INTERVAL_LINES = 56

# Words of one expected drain beat in the drain file
DRAIN_BEAT_WORDS = 4
GROUP_START = 1 << 10
GROUP_IN_CONTRACT = 1 << 11

# Counter checks in the info file
UNCHECKED = 0xFFFFFFFF
BURST_DROPS = 0xFFFFFFFE
COUNTER_NAMES = ("regions_in", "records_out", "framing_errors", "slot_drops", "truncations",
                 "parity_element", "parity_output", "quiet")

# Configurations the bench applies
CONFIG_A = pm.Config(1600, 300, 2500, 40)
CONFIG_B = pm.Config(100, 3000, 60, 200)
CONFIG_HALF = pm.Config(2_000_000, CONFIG_A.thr_had, CONFIG_A.thr_mu, CONFIG_A.thr_neutral)

# Link thresholds far apart, so that distances near them set every bit of the squares
CONFIG_LINK = pm.Config(1_900_000, 250_000, 7_000, 30)


def subfolder(num_tracks):
    return OUTPUT if num_tracks == 14 else OUTPUT / f"n{num_tracks}"


# Stream timeline

class Timeline:
    def __init__(self):
        self.ctrl = []
        self.marker = []
        self.beats = {sm.TRACK_CLASS: [], sm.CALO_CLASS: []}
        self.core_resets = []
        self.model_resets = []
        self.injections = []
        self.output_flips = []
        self.ties = []
        self.overdrive = []
        self.markers = {}

    def __len__(self):
        return len(self.ctrl)

    def extend(self, length):
        while len(self.ctrl) < length:
            self.ctrl.append(0)
            self.marker.append(0)
            self.beats[sm.TRACK_CLASS].append(sm.IDLE)
            self.beats[sm.CALO_CLASS].append(sm.IDLE)

    def put(self, line, stream, beat):
        self.extend(line + 1)
        if self.beats[stream][line].valid:
            raise ValueError(f"line {line} already has a {stream} beat")
        self.beats[stream][line] = beat

    def mark(self, line, marker, hold=False, drained=False):
        if not 0 < marker < MAX_MARKERS or marker in self.markers:
            raise ValueError(f"bad marker {marker}")
        if drained and not hold:
            raise ValueError(f"marker {marker}: only a hold can wait for the drain")
        self.extend(line + 1)
        self.marker[line] = marker
        self.markers[marker] = line
        if hold:
            self.ctrl[line] |= CTRL_HOLD
        if drained:
            self.ctrl[line] |= CTRL_DRAINED

    def core_reset(self, fall, rise):
        self.extend(rise + 1)
        for line in range(fall, rise):
            self.ctrl[line] |= CTRL_CORE_RESET
        self.core_resets.append((fall, rise))

    def busy(self, line):
        return line < len(self) and any(self.beats[s][line].valid for s in self.beats)


def place_stream(timeline, line, stream, tag, words, first=True, last=True):
    """Send words two a beat from line on; return the line after the last beat."""
    if len(words) % 2:
        words = list(words) + [0]
    beats = len(words) // 2
    for index in range(beats):
        timeline.put(line + index, stream, sm.Beat(valid=True, first=first and index == 0,
                                                   last=last and index == beats - 1, tag=tag,
                                                   words=(words[2 * index], words[2 * index + 1])))
    return line + beats


def place_region(timeline, line, tag, track_words, calo_words):
    end_track = place_stream(timeline, line, sm.TRACK_CLASS, tag, track_words)
    end_calo = place_stream(timeline, line, sm.CALO_CLASS, tag, calo_words)
    return max(end_track, end_calo)


# Element words

def clamp(value):
    return max(-512, min(511, value))


class Elements:
    def __init__(self, rng):
        self.rng = rng

    def word(self, pt, eta, phi, etype, quality=None, junk=True):
        rng = self.rng
        quality = rng.randint(0, 15) if quality is None else quality
        reserved = rng.getrandbits(22) if junk else 0
        word = pm.element_word(pt, clamp(eta), clamp(phi), etype, quality, reserved)
        # Bit 63 is ignored at the input, so send it random
        return word ^ (rng.getrandbits(1) << 63) if junk else word

    def null(self):
        rng = self.rng
        if rng.random() < 0.5:
            return 0
        return self.word(rng.randint(0, 16383), rng.randint(-512, 511), rng.randint(-512, 511), 0)

    def pt(self, low=1, high=16383):
        rng = self.rng
        scale = rng.choice((200, 2000, high))
        return rng.randint(low, max(low, min(high, scale)))

    def region(self, num_tracks, tracks=None, calo_words=10, wrong_types=0.03):
        """Return (track_words, calo_words) of a random region, padded to whole beats."""
        rng = self.rng
        centers = [(rng.randint(-480, 480), rng.randint(-480, 480)) for _ in range(rng.randint(1, 4))]

        def position():
            if rng.random() < 0.1:
                return rng.choice((-512, 511, 0)), rng.choice((-512, 511, 0))
            if rng.random() < 0.15:
                return rng.randint(-512, 511), rng.randint(-512, 511)
            eta, phi = rng.choice(centers)
            spread = rng.choice((6, 15, 30, 45))
            return eta + rng.randint(-spread, spread), phi + rng.randint(-spread, spread)

        if tracks is None:
            tracks = rng.randint(0, num_tracks)
        track_list = []
        shared_pt = self.pt()
        for _ in range(tracks):
            etype = pm.TYPE_TRACK
            if rng.random() < wrong_types:
                etype = rng.choice((0, 2, 3, 4, 5, 6, 7))
            pt = shared_pt if rng.random() < 0.1 else self.pt()
            track_list.append(self.word(pt, *position(), etype))
        if len(track_list) % 2 or not track_list:
            track_list.append(self.null())
        if len(track_list) % 2:
            track_list.append(self.null())

        calo_list = []
        for index in range(calo_words):
            if index < pm.NUM_CLUSTERS:
                if rng.random() < 0.25:
                    calo_list.append(self.null())
                    continue
                etype = rng.choice((pm.TYPE_EM, pm.TYPE_HADRON))
                if rng.random() < wrong_types:
                    etype = rng.choice((1, 4, 5, 7))
            else:
                if rng.random() < 0.5:
                    calo_list.append(self.null())
                    continue
                etype = pm.TYPE_MUON
                if rng.random() < wrong_types:
                    etype = rng.choice((1, 2, 3, 6))
            pt = rng.choice((0, self.pt(high=6000), self.pt(high=300)))
            calo_list.append(self.word(pt, *position(), etype))
        if len(calo_list) % 2:
            calo_list.append(self.null())
        return track_list, calo_list


# Test streams

class Test:
    def __init__(self, name, num_tracks, seed):
        self.name = name
        self.num_tracks = num_tracks
        self.rng = random.Random(f"{name}-{num_tracks}-{seed}")
        self.elements = Elements(self.rng)
        self.timeline = Timeline()
        self.configs = [pm.RESET_CONFIG]
        self.expect_configs = None
        self.applies = []
        self.regions_per_event = 0
        self.uniform = False
        self.next_tag = 0
        self.timeline.core_reset(0, 16)
        self.timeline.mark(16, 1, hold=True)
        self.line = FIRST_TRAFFIC_LINE

    def tag(self):
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) % 256
        return tag

    def region(self, tag=None, tracks=None, calo_words=10, period=REGION_PERIOD, words=None):
        tag = self.tag() if tag is None else tag
        track_words, calo_list = words or self.elements.region(self.num_tracks, tracks, calo_words)
        place_region(self.timeline, self.line, tag, track_words, calo_list)
        self.line += period
        return tag

    def traffic(self, count, **options):
        for _ in range(count):
            self.region(**options)

    def idle(self, lines):
        self.line += lines

    def hold(self, marker, quiet=False, drained=False):
        self.idle(CUT_MARGIN if quiet else 4)
        self.timeline.mark(self.line, marker, hold=True, drained=drained)
        self.idle(4)

    def apply(self, config, hold):
        self.applies.append((self.line, config, hold))

    def finish(self, marker):
        self.idle(CUT_MARGIN + 400)
        self.timeline.mark(self.line, marker, hold=True)
        self.idle(8)
        self.timeline.extend(self.line)


def build_workload(test):
    events = 5
    test.regions_per_event = 72
    for _ in range(events):
        for tag in range(72):
            test.region(tag=tag)
    test.finish(2)


def build_short_regions(test):
    rng = test.rng
    for index in range(144):
        test.region(tracks=rng.choice((0, 1, 2, 3, 4)) if index % 3 == 0 else rng.choice((0, 1, 2)))
    test.finish(2)


def build_core_reset(test):
    test.configs += [CONFIG_A, CONFIG_HALF]
    test.expect_configs = 2
    test.line = 16
    test.apply(1, hold=True)
    test.line = FIRST_TRAFFIC_LINE
    test.traffic(20)
    test.hold(2, drained=True)
    marker = 3
    for offset in range(8):
        test.hold(marker, drained=True)
        marker += 1
        test.traffic(12)

        # Release so that the next region starts `offset` lines after the reset ends
        grid = test.line + REGION_PERIOD * 8
        rise = grid - 1 - offset
        fall = rise - CORE_RESET_LINES
        test.timeline.core_reset(fall, rise)
        test.timeline.mark(rise, marker)
        marker += 1
        test.traffic(8 + 40)
    test.finish(marker)


def build_short_core_reset(test):
    test.configs += [CONFIG_A]
    test.line = 16
    test.apply(1, hold=True)
    test.line = FIRST_TRAFFIC_LINE
    test.traffic(40)
    test.idle(CUT_MARGIN)

    # Short regions right after the pulse load before the re-apply can finish
    test.timeline.mark(test.line, 2, hold=True)
    test.timeline.model_resets.append(test.line)
    test.idle(1)
    test.traffic(6, tracks=1, calo_words=2)
    test.traffic(60)
    test.finish(3)


def build_apb_reset(test):
    test.configs += [CONFIG_A, CONFIG_B]
    test.line = 16
    test.apply(1, hold=True)
    test.line = FIRST_TRAFFIC_LINE
    test.traffic(10)
    test.hold(2, drained=True)
    test.traffic(30)
    test.timeline.mark(test.line, 3)
    test.traffic(120)
    test.hold(4, drained=True)
    test.apply(2, hold=True)
    test.traffic(80)
    test.finish(5)


def build_apply(test):
    test.configs += [CONFIG_A, CONFIG_B]
    rng = test.rng

    def mixed(count):
        for _ in range(count):
            test.region(tracks=rng.randint(0, test.num_tracks), calo_words=2 * rng.randint(1, 5))

    mixed(60)
    test.timeline.mark(test.line, 2)
    test.apply(1, hold=False)
    mixed(110)
    test.timeline.mark(test.line, 3)
    test.apply(2, hold=False)
    mixed(110)
    test.finish(4)


def build_framing(test):
    n = test.num_tracks
    el = test.elements
    tl = test.timeline

    def words(tracks=None, calo_words=10):
        return el.region(n, tracks, calo_words, wrong_types=0.0)

    def normal():
        test.region(words=words())

    def at():
        line = test.line
        test.line += 12
        return line

    normal()

    # Lone first on either stream
    track_words, calo_words = words(tracks=5)
    place_stream(tl, at(), sm.TRACK_CLASS, test.tag(), track_words)
    normal()
    place_stream(tl, at(), sm.CALO_CLASS, test.tag(), calo_words)
    normal()

    # Calo first one cycle late
    tag = test.tag()
    line = at()
    place_stream(tl, line, sm.TRACK_CLASS, tag, track_words)
    place_stream(tl, line + 1, sm.CALO_CLASS, tag, calo_words)
    normal()

    # Unequal tags on an aligned start
    line = at()
    place_stream(tl, line, sm.TRACK_CLASS, test.tag(), track_words)
    place_stream(tl, line, sm.CALO_CLASS, test.tag(), calo_words)
    normal()

    # Lost last on either stream: the next aligned start drops only that region
    for lost, kept in ((sm.TRACK_CLASS, sm.CALO_CLASS), (sm.CALO_CLASS, sm.TRACK_CLASS)):
        tag = test.tag()
        line = at()
        place_stream(tl, line, lost, tag, track_words if lost == sm.TRACK_CLASS else calo_words, last=False)
        place_stream(tl, line, kept, tag, track_words if kept == sm.TRACK_CLASS else calo_words)
        test.line = line + 6
        normal()
        normal()

    # Lost last followed by a lone first
    tag = test.tag()
    line = at()
    place_stream(tl, line, sm.TRACK_CLASS, tag, track_words, last=False)
    place_stream(tl, line, sm.CALO_CLASS, tag, calo_words)
    place_stream(tl, line + 6, sm.TRACK_CLASS, test.tag(), track_words)
    test.line = line + 12
    normal()

    # Stray beats on each stream, one and two cycles long
    for stream, count in ((sm.TRACK_CLASS, 1), (sm.CALO_CLASS, 1), (sm.TRACK_CLASS, 2)):
        place_stream(tl, at(), stream, test.tag(), calo_words[:2 * count], first=False, last=False)
        normal()

    test.hold(2, quiet=True)

    # Non-null track beyond the limit is truncated
    spare = [el.word(el.pt(), 0, 0, pm.TYPE_TRACK), el.null()]
    full, calo_words = words(tracks=n)
    full = full[:n]
    test.region(words=(full + spare, calo_words))
    test.region(words=(full + spare[::-1], calo_words))

    # Null or wrong-type words beyond the limit are not
    test.region(words=(full + [el.null(), el.null()], calo_words))
    test.region(words=(full + [el.word(el.pt(), 0, 0, pm.TYPE_HADRON), 0], calo_words))

    # Odd-size region with its pad word
    odd, calo_words = words(tracks=n - 1)
    test.region(words=(odd, calo_words))

    # Calo words beyond position 9
    test.region(words=(full, calo_words + [el.word(el.pt(high=600), 0, 0, pm.TYPE_EM), 0]))
    test.region(words=(full, calo_words + [el.null(), el.null()]))

    # Both streams truncated count once
    test.region(words=(full + spare, calo_words + [0, el.word(50, 0, 0, pm.TYPE_HADRON)]))
    test.traffic(4)
    test.hold(3, quiet=True)

    # A full track region, seven one-beat regions, then the full region's tile again while its
    # track store still holds words: that start is a slot drop. Each round moves on one tile.
    full_beats = (n + 1) // 2
    for _ in range(sm.NUM_TILES):
        test.region(words=words(tracks=n), period=full_beats)
        for _ in range(sm.NUM_TILES):
            test.region(words=words(tracks=1, calo_words=2), period=1)
        test.idle(CUT_MARGIN)
    test.hold(4, quiet=True)

    # Burst of one region a cycle, tile 0 first, overruns the slots of tile 0
    test.traffic((-regions_started(test)) % sm.NUM_TILES)
    test.idle(CUT_MARGIN)
    start = test.line
    for _ in range(41):
        test.region(words=words(tracks=1, calo_words=2), period=1)
    tl.overdrive.append((start, test.line))
    test.idle(CUT_MARGIN)
    test.traffic(24)
    test.finish(5)


def regions_started(test):
    model = sm.StreamModel(test.num_tracks)
    run_model(model, test.timeline, 0, 1)
    return model.seq


def build_parity(test):
    test.traffic(12)
    for marker, word_classes in ((2, (sm.TRACK_CLASS,)), (3, (sm.CALO_CLASS,)), (4, ()),
                                 (5, (sm.TRACK_CLASS, sm.CALO_CLASS))):
        test.idle(CUT_MARGIN)
        test.timeline.mark(test.line, marker, hold=True)
        test.timeline.injections += [(test.line, c) for c in word_classes]
        test.idle(40)
        test.region(tracks=test.num_tracks)
    test.hold(6, quiet=True)
    test.traffic(30)
    test.timeline.mark(test.line, 7)
    test.traffic(40)
    test.hold(8, quiet=True)

    # Output buffers with one region in flight, so that the flip must land in that region;
    # sixteen regions take the injection twice round the ring of tiles
    for index in range(2 * sm.NUM_TILES):
        test.timeline.mark(test.line, 9 + index, hold=True)
        test.timeline.output_flips.append(test.line)
        test.idle(40)
        test.region(tracks=test.rng.randint(1, test.num_tracks))
        test.idle(ISOLATION_LINES)
    test.finish(9 + 2 * sm.NUM_TILES)


def build_registers(test):
    test.configs += [CONFIG_A]
    test.line = 16
    test.apply(1, hold=True)
    test.line = FIRST_TRAFFIC_LINE
    test.idle(40)
    test.timeline.mark(test.line, 2, hold=True)
    test.timeline.injections.append((test.line, sm.TRACK_CLASS))
    test.idle(40)
    test.region(tracks=test.num_tracks)
    test.hold(3, quiet=True)
    test.traffic(40)
    test.timeline.mark(test.line, 4)
    test.traffic(40)
    test.idle(200)
    test.hold(5, quiet=True)

    # Long core reset with accesses inside it
    fall = test.line
    test.timeline.core_reset(fall, fall + 400)
    test.timeline.mark(fall + 60, 6)
    test.line = fall + 400
    test.timeline.mark(test.line + 2, 7)
    test.idle(16)
    test.traffic(10)
    test.finish(8)


# Link lanes: distances just inside and outside the thresholds, every lane of every tile

LANE_REGISTERS = ("eta_abs", "phi_abs", "eta_high", "eta_cross", "eta_low",
                  "phi_high", "phi_cross", "phi_low")
LANE_FAULTS = [(register, bit, value) for register in LANE_REGISTERS for bit in range(10)
               for value in (0, 1)]
LANE_WEIGHTS = {"high": 1024, "cross": 64, "low": 1}


def lane_faults_seen(eta_abs, phi_abs, threshold):
    """Mask of lane register bits stuck at 0 or 1 that would change the link decision.

    A lane squares each absolute difference in halves, (32h + l)^2 = 1024 h^2 + 64 hl + l^2,
    and registers the three partial products.
    """
    values = {"eta_abs": eta_abs, "phi_abs": phi_abs}
    for axis, diff in (("eta", eta_abs), ("phi", phi_abs)):
        high, low = diff >> 5, diff & 31
        values.update({f"{axis}_high": high * high, f"{axis}_cross": high * low,
                       f"{axis}_low": low * low})
    distance = eta_abs ** 2 + phi_abs ** 2
    linked = distance <= threshold
    mask = 0
    for index, (register, bit, value) in enumerate(LANE_FAULTS):
        old = values[register]
        new = old | 1 << bit if value else old & ~(1 << bit)
        if new == old:
            continue
        if register == "eta_abs":
            faulty = new ** 2 + phi_abs ** 2
        elif register == "phi_abs":
            faulty = eta_abs ** 2 + new ** 2
        else:
            faulty = distance + (new - old) * LANE_WEIGHTS[register.split("_")[1]]
        if (faulty <= threshold) != linked:
            mask |= 1 << index
    return mask


def lane_cover(thresholds):
    """Few difference pairs that together show every lane fault that any pair can show."""
    pairs = set()
    for threshold in thresholds:
        for eta_abs in range(1024):
            rest = threshold - eta_abs ** 2
            middle = math.isqrt(rest) if rest >= 0 else 0
            pairs |= {(eta_abs, phi_abs) for phi_abs in range(middle - 2, middle + 3)
                      if 0 <= phi_abs <= 1023}
    masks = {}
    for pair in sorted(pairs):
        mask = 0
        for threshold in thresholds:
            mask |= lane_faults_seen(*pair, threshold)
        if mask:
            masks[pair] = mask
    left = 0
    for mask in masks.values():
        left |= mask
    chosen = []
    while left:
        best = max(masks, key=lambda pair: bin(masks[pair] & left).count("1"))
        chosen.append(best)
        left &= ~masks[best]
    return chosen


def build_link(test):
    test.configs += [CONFIG_LINK]
    test.line = 16
    test.apply(1, hold=True)
    test.line = FIRST_TRAFFIC_LINE
    rng = test.rng
    n = test.num_tracks
    el = test.elements
    cfg = CONFIG_LINK
    cover = lane_cover((cfg.thr_em, cfg.thr_had, cfg.thr_mu))
    test.uniform = True

    # All calo elements of a region sit at one corner, so each lane's track sets its
    # differences to all ten; lane t of tile k takes pair t + k + round of the cover
    for sweep in range(2):
        for step in range(len(cover)):
            for tile in range(sm.NUM_TILES):
                eta_sign = rng.choice((1, -1))
                phi_sign = rng.choice((1, -1))
                corner_eta = -512 if eta_sign > 0 else 511
                corner_phi = -512 if phi_sign > 0 else 511
                tracks = []
                for lane in range(n):
                    eta_abs, phi_abs = cover[(lane + tile + step) % len(cover)]
                    if sweep:
                        eta_abs, phi_abs = phi_abs, eta_abs
                    tracks.append(el.word(el.pt(), corner_eta + eta_sign * eta_abs,
                                          corner_phi + phi_sign * phi_abs, pm.TYPE_TRACK))
                calo = [el.word(el.pt(high=6000), corner_eta, corner_phi,
                                pm.TYPE_EM if c % 2 == 0 else pm.TYPE_HADRON)
                        for c in range(pm.NUM_CLUSTERS)]
                calo += [el.word(el.pt(high=300), corner_eta, corner_phi, pm.TYPE_MUON)
                         for _ in range(pm.NUM_MUONS)]
                if len(tracks) % 2:
                    tracks.append(el.null())
                test.region(words=(tracks, calo))
    test.finish(2)


# Drain order: two tiles of one column complete their records in the same cycle

def build_drain(test):
    n = test.num_tracks
    el = test.elements
    tl = test.timeline
    full_beats = (n + 1) // 2

    # The upper tile's region has a full track half, the lower tile's starts right after it
    # with one beat and sends its last track beat so that both track stores write their last
    # word in the same cycle; the calo halves finish earlier
    for _ in range(3):
        for column in range(sm.NUM_TILES // 2):
            test.traffic((2 * column - regions_started(test)) % sm.NUM_TILES)
            test.idle(ISOLATION_LINES)
            upper_tracks, upper_calo = el.region(n, n, 10, wrong_types=0.0)
            lower_tracks, lower_calo = el.region(n, 3, 2, wrong_types=0.0)
            start = test.line
            upper = test.tag()
            lower = test.tag()
            place_region(tl, start, upper, upper_tracks, upper_calo)
            second = start + full_beats
            place_stream(tl, second, sm.CALO_CLASS, lower, lower_calo)
            place_stream(tl, second, sm.TRACK_CLASS, lower, lower_tracks[:2], last=False)
            last_write = len(upper_tracks[:n]) - 2
            place_stream(tl, start + last_write, sm.TRACK_CLASS, lower, lower_tracks[2:4],
                         first=False)
            tl.ties.append((start, second))
            test.line = start + last_write + 1
            test.idle(ISOLATION_LINES)

    # Rounds of one short region a tile on consecutive lines, one round every tile interval,
    # keep the drain full, so that readers stall at record boundaries. A round that starts at
    # tile 3 leaves column 0 the youngest records, and one that starts at tile 4 column 2.
    for first_tile in (3, 4):
        test.traffic((first_tile - regions_started(test)) % sm.NUM_TILES)
        test.idle(ISOLATION_LINES)
        for _ in range(4):
            test.traffic(sm.NUM_TILES, tracks=1, calo_words=2, period=1)
            test.idle(TILE_INTERVAL_LINES - sm.NUM_TILES)
        test.idle(ISOLATION_LINES)
    test.traffic(16)
    test.finish(2)


BUILDERS = {name: globals()[f"build_{name}"] for name in TESTS}


# Model runs

def run_model(model, timeline, fall_delay, rise_delay):
    """Step the model over the timeline with one reading of the reset latencies."""
    in_reset = [False] * len(timeline)
    for fall, rise in timeline.core_resets:
        for line in range(fall + fall_delay, min(rise + rise_delay, len(timeline))):
            in_reset[line] = True
    for line in timeline.model_resets:
        in_reset[line] = True
    injections = {}
    for line, word_class in timeline.injections:
        injections.setdefault(line, []).append(word_class)

    counters = {}
    for line in range(len(timeline)):
        if timeline.marker[line]:
            counters[timeline.marker[line]] = dict(model.counters)
        for word_class in injections.get(line, ()):
            model.inject(word_class)
        model.step(line, timeline.beats[sm.TRACK_CLASS][line], timeline.beats[sm.CALO_CLASS][line],
                   in_reset[line])
    return counters


def possible_configs(test, line):
    """Configurations a region that starts at line can be processed with."""
    timeline = test.timeline
    possible = set()
    current = 0
    for apply_line, config, hold in sorted(test.applies):
        lead, lag = (HOLD_LEAD, 0) if hold else (CONFIG_WINDOW, CONFIG_WINDOW)
        if line >= apply_line - lead:
            if line < apply_line + lag:
                possible.add(current)
            current = config
    possible.add(current)
    rises = [rise for _, rise in timeline.core_resets] + timeline.model_resets
    if any(rise <= line < rise + CONFIG_WINDOW for rise in rises):
        possible.add(0)
    return sorted(possible)


def classify(test):
    """Run every reading of the reset latencies and merge the accepted regions."""
    timeline = test.timeline
    runs = []
    for fall_delay in (0, 3):
        for rise_delay in (0, 1):
            for store_lag in STORE_LAGS:
                model = sm.StreamModel(test.num_tracks, store_lag=store_lag)
                counters = run_model(model, timeline, fall_delay, rise_delay)
                runs.append((model, counters))

    seen = {}
    for model, _ in runs:
        for region in model.regions:
            seen.setdefault(region.start_line, []).append(region)

    resets = [fall for fall, _ in timeline.core_resets[1:]] + timeline.model_resets
    drained = [line for line in range(len(timeline)) if timeline.ctrl[line] & CTRL_DRAINED]
    regions = []
    for start in sorted(seen):
        region = seen[start][0]
        cls = MUST if len(seen[start]) == len(runs) else MAY
        # A reset can cut a record that is still on its way, unless a drained hold lies between
        if any(region.end_line > fall - RESET_CUT_LINES and region.start_line < fall
               and not any(region.end_line <= hold < fall for hold in drained) for fall in resets):
            cls = MAY
        if any(low <= start < high for low, high in timeline.overdrive):
            cls = MAY
        regions.append((region, cls))

    # Counters at each marker, where every reading agrees
    markers = {}
    for marker, line in timeline.markers.items():
        values = [counters.get(marker) for _, counters in runs]
        merged = {}
        for name in ("regions_in", "framing_errors", "slot_drops", "truncations"):
            options = {v[name] for v in values}
            merged[name] = options.pop() if len(options) == 1 else UNCHECKED
        last_reset = max([f for f in resets if f < line] + [0])
        overdriven = any(low < line for low, _ in timeline.overdrive)
        if any(cls == MAY and last_reset <= r.start_line < line and not overdriven for r, cls in regions):
            merged["regions_in"] = UNCHECKED
        if overdriven:
            # Compare the hardware's accepted regions and drops with the aligned starts
            starts = {v["regions_in"] + v["slot_drops"] for v in values}
            merged["regions_in"] = starts.pop() if len(starts) == 1 else UNCHECKED
            merged["slot_drops"] = BURST_DROPS
        merged["records_out"] = UNCHECKED
        merged["parity_element"] = sum(1 for r, _ in regions
                                       if r.flipped and last_reset <= r.start_line and r.end_line < line)
        merged["parity_output"] = UNCHECKED
        merged["quiet"] = int(not any(timeline.busy(x) for x in range(max(0, line - QUIET_LINES), line)))
        markers[marker] = merged
    return runs[0][0], regions, markers


# Drain order

def drain_groups(test, model_regions, regions):
    """Split the accepted regions into groups that meet in the drain, and time the groups that can be timed.

    A group can be timed when every region in it must come out, no hold, reset or burst falls
    between its first and last start, and each region is handed to its tile at least a region
    interval after the previous one. Its records then complete a fixed number of cycles after
    their last element word is written, so the order in which the drain sends their beats
    follows from the stream alone.

    A new group starts where the regions start DRAIN_GROUP_LINES apart, after a core reset,
    which empties the drain, and after a drained hold (CTRL_DRAINED) where every region of the
    group before it must come out, since the bench keeps such a hold until they have.
    """
    timeline = test.timeline
    n = test.num_tracks
    holds = [line for line in range(len(timeline)) if timeline.ctrl[line] & CTRL_HOLD]
    drained = [line for line in holds if timeline.ctrl[line] & CTRL_DRAINED]
    resets = [line for reset in timeline.core_resets for line in reset] + timeline.model_resets
    events = holds + resets + [line for burst in timeline.overdrive for line in burst]
    accepted = {region.start_line: region for region in model_regions}

    groups = []
    for region, cls in sorted(regions, key=lambda item: item[0].start_line):
        split = not groups
        if groups:
            previous = groups[-1][-1][0].start_line
            between = [line for line in events if previous < line <= region.start_line]
            split = region.start_line - previous >= DRAIN_GROUP_LINES
            split = split or any(line in resets for line in between)
            split = split or (any(line in drained for line in between)
                              and all(c == MUST for _, c in groups[-1]))
        if split:
            groups.append([])
        groups[-1].append((region, cls))

    # Each group starts with every tile idle: its previous records have all come out
    timed = []
    for group in groups:
        first = group[0][0].start_line
        last = group[-1][0].start_line
        ok = all(cls == MUST and region.start_line in accepted for region, cls in group)
        ok = ok and not any(first < line <= last for line in events)
        handed = {}
        for region, _ in group:
            region = accepted.get(region.start_line, region)
            written = region.last_write(n)
            if written is None:
                ok = False
                continue
            if written - handed.get(region.tile, written - TILE_INTERVAL_LINES) < TILE_INTERVAL_LINES:
                ok = False
            handed[region.tile] = written
        if ok:
            timed.append([accepted[region.start_line] for region, _ in group])
    return len(groups), timed


def in_contract(test, group):
    """True when a group's regions keep the input contract's rate and sizes."""
    starts = [region.start_line for region in group]
    track_beats = -(-test.num_tracks // 2)
    return (all(later - earlier >= REGION_PERIOD for earlier, later in zip(starts, starts[1:]))
            and all(len(set(region.track_lines)) <= track_beats and len(set(region.calo_lines)) <= 5
                    for region in group))


def drain_expectation(test, model_regions, regions, region_index):
    """Expected beats of the timed groups, as lines of the drain file."""
    n = test.num_tracks
    record_words = pm.record_words(n)
    count, timed = drain_groups(test, model_regions, regions)
    lines = []
    for group in timed:
        # The middle feed stage delays the stores of the two east columns by one cycle
        completions = [(region.last_write(n) + (region.tile >= sm.NUM_TILES // 2), region.tile,
                        region.start_line) for region in group]
        done = {key: cycle for cycle, _, key in completions}
        schedule = sm.drain_schedule(completions, record_words)
        anchor = schedule[0][0]
        bounded = GROUP_IN_CONTRACT if in_contract(test, group) else 0
        for index, (cycle, key, beat, first, last) in enumerate(schedule):
            tag = next(region.tag for region in group if region.start_line == key)
            flags = tag | first << 8 | last << 9 | (GROUP_START if index == 0 else 0) | bounded
            lines += [cycle - anchor, flags, (done[key] - anchor) & 0xFFFFFFFF, region_index[key]]
    beats = len(lines) // DRAIN_BEAT_WORDS
    bounded = sum(1 for group in timed if in_contract(test, group))
    print(f"    {test.name}: {len(timed)} of {count} drain groups timed, {bounded} of them in the input contract, "
          f"{beats} beats expected")
    return lines, beats


# Files

def header(num_tracks, what):
    return (f"// {what}, generated by model/gen_top_vectors.py for NUM_TRACKS={num_tracks}; "
            f"regenerate with: python3 model/gen_top_vectors.py\n")


def stream_entry(timeline, line):
    value = (timeline.marker[line] << 8 | timeline.ctrl[line]) << 280
    shift = 140
    for stream in (sm.TRACK_CLASS, sm.CALO_CLASS):
        beat = timeline.beats[stream][line]
        if beat.valid:
            flags = 1 << 3 | beat.first << 2 | beat.last << 1
            data = (beat.words[1] & sm.WORD_MASK) << 64 | (beat.words[0] & sm.WORD_MASK)
            value |= (flags << 136 | beat.tag << 128 | data) << shift
        shift -= 140
    return value


def stream_entries(timeline):
    """One entry a line, with runs of plain idle lines folded into one entry."""
    entries = []
    line = 0
    while line < len(timeline):
        run = 0
        while (line + run < len(timeline) and not timeline.busy(line + run)
               and not timeline.ctrl[line + run] and not timeline.marker[line + run]):
            run += 1
        if run >= MIN_IDLE_RUN:
            entries.append(CTRL_IDLE_RUN << 280 | min(run, 0xFFFF))
            line += min(run, 0xFFFF)
            continue
        entries.append(stream_entry(timeline, line))
        line += 1
    return [f"{value:074x}" for value in entries]


def write_test(test, folder):
    model, regions, markers = classify(test)
    timeline = test.timeline
    n = test.num_tracks
    record_words = pm.record_words(n)
    expect_configs = test.expect_configs or len(test.configs)

    for marker, line in timeline.markers.items():
        if timeline.ctrl[line] & CTRL_HOLD and timeline.busy(line):
            raise ValueError(f"{test.name}: hold marker {marker} on a busy line")

    # The first region after an isolated output injection must carry the flip
    flags = {}
    starts = sorted(region.start_line for region, cls in regions if cls == MUST)
    for line in timeline.output_flips:
        following = [start for start in starts if start > line]
        if not following:
            raise ValueError(f"{test.name}: no region after the injection at line {line}")
        flags[following[0]] = flags.get(following[0], 0) | FLAG_OUTPUT_FLIP
    for first, second in timeline.ties:
        if first not in starts or second not in starts:
            raise ValueError(f"{test.name}: tie at lines {first} and {second} lost a region")
        flags[first] = flags.get(first, 0) | FLAG_TIE_FIRST
        flags[second] = flags.get(second, 0) | FLAG_TIE_SECOND

    region_lines = []
    expect_lines = []
    for region, cls in regions:
        configs = [c for c in possible_configs(test, region.start_line) if c < expect_configs]
        mask = sum(1 << c for c in configs)
        region_lines += [f"{region.start_line:08x}", f"{cls << 24 | mask << 16 | region.tag:08x}",
                         f"{len(expect_lines):08x}", f"{flags.get(region.start_line, 0):08x}"]
        for config in configs:
            record = model.expected_record(region, test.configs[config])
            expect_lines += [f"{word:016x}" for word in record]

    region_index = {region.start_line: index for index, (region, _) in enumerate(regions)}
    drain_lines, drain_beats = drain_expectation(test, model.regions, regions, region_index)

    entries = stream_entries(timeline)
    info = [0] * (64 + MAX_MARKERS * 8)
    info[0:8] = [n, record_words, len(regions), len(test.configs), len(entries), test.regions_per_event,
                 int(test.uniform), drain_beats]
    for index, cfg in enumerate(test.configs):
        info[8 + 4 * index:12 + 4 * index] = [cfg.thr_em, cfg.thr_had, cfg.thr_mu, cfg.thr_neutral]
    for marker, values in markers.items():
        info[64 + 8 * marker:72 + 8 * marker] = [values[name] for name in COUNTER_NAMES]

    files = {
        "info": (f"{test.name} sizes, configurations and counters", [f"{v:08x}" for v in info]),
        "stream": (f"{test.name} input stream, one entry a cycle or a run of idle cycles", entries),
        "regions": (f"{test.name} accepted regions", region_lines),
        "expect": (f"{test.name} expected records", expect_lines),
        "drain": (f"{test.name} expected drain beats of the timed groups", [f"{v:08x}" for v in drain_lines]),
    }
    for kind, (what, lines) in files.items():
        path = folder / f"{test.name}_{kind}.hex"
        path.write_text(header(n, what) + "\n".join(lines) + "\n")

    must = sum(1 for _, cls in regions if cls == MUST)
    truncated = sum(1 for r, _ in regions if r.truncated)
    print(f"  {test.name}: {len(timeline)} lines in {len(entries)} entries, {len(regions)} regions "
          f"({must} must, {truncated} truncated), {len(expect_lines)} expected words")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--num-tracks", type=int, action="append",
                        help=f"sizes to generate (default: {', '.join(map(str, SIZES))})")
    parser.add_argument("--test", action="append", choices=TESTS)
    args = parser.parse_args()

    for num_tracks in args.num_tracks or SIZES:
        folder = subfolder(num_tracks)
        folder.mkdir(parents=True, exist_ok=True)
        print(f"Writing {folder.relative_to(ROOT)} for NUM_TRACKS={num_tracks}")
        for name in args.test or (TESTS if num_tracks == 14 else SMALL_SIZE_TESTS[num_tracks]):
            test = Test(name, num_tracks, seed=1)
            BUILDERS[name](test)
            write_test(test, folder)


if __name__ == "__main__":
    main()
