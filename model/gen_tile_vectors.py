#!/usr/bin/env python3
"""Tile testbench vector generator"""

import argparse
import itertools
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pfl_model as pm  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "tests" / "cases" / "tile"
SIZES = (14, 6, 12, 13)
RANDOM_SEEDS = (1, 2)
MAGIC = 0x50464C54

# Descriptor flags read by the testbench
FLAG_FORCE_SLOT = 1 << 20
FLAG_CONFIG_CHANGE = 1 << 23
FLAG_RESET_BEFORE = 1 << 24

RUN_CONFIG = pm.Config(600, 1200, 500, 16)


class Case:
    def __init__(self, tracks=(), calo=(), cfg=RUN_CONFIG, tag=0, truncated=False,
                 generation=1, reset_values=False, slot=None, config_change=False,
                 reset_delay=None, note=""):
        self.tracks = list(tracks)
        self.calo = list(calo)
        self.cfg = cfg
        self.tag = tag
        self.truncated = truncated
        self.generation = generation
        self.reset_values = reset_values
        self.slot = slot
        self.config_change = config_change
        self.reset_delay = reset_delay
        self.note = note


def subfolder(num_tracks):
    return OUTPUT if num_tracks == 14 else OUTPUT / f"n{num_tracks}"


# Element helpers

def track(pt, eta, phi, quality=0):
    return pm.element_word(pt, eta, phi, pm.TYPE_TRACK, quality)


def em(pt, eta, phi, quality=0):
    return pm.element_word(pt, eta, phi, pm.TYPE_EM, quality)


def hadron(pt, eta, phi, quality=0):
    return pm.element_word(pt, eta, phi, pm.TYPE_HADRON, quality)


def muon(pt, eta, phi, quality=0):
    return pm.element_word(pt, eta, phi, pm.TYPE_MUON, quality)


NULL = 0


def flip(word, bit):
    return word ^ (1 << bit)


def clamp(value):
    return max(-512, min(511, value))


def random_region(rng, num_tracks, cfg=RUN_CONFIG, full=False, wrong_types=0.0,
                  parity_rate=0.0, pt_max=2000):
    track_count = num_tracks if full else rng.randint(0, num_tracks)
    calo_count = pm.NUM_CALO if full or rng.random() < 0.6 else rng.randint(0, pm.NUM_CALO)
    spread = max(8, int(max(cfg.thr_em, cfg.thr_had) ** 0.5))
    centres = [(rng.randint(-480, 480), rng.randint(-480, 480))
               for _ in range(rng.randint(1, 4))]

    def place():
        eta, phi = rng.choice(centres)
        return (clamp(eta + rng.randint(-spread, spread)),
                clamp(phi + rng.randint(-spread, spread)))

    def reserved():
        return rng.getrandbits(22) if rng.random() < 0.3 else 0

    tracks = []
    for _ in range(track_count):
        if rng.random() < 0.1:
            tracks.append(NULL)
            continue
        etype = pm.TYPE_TRACK
        if rng.random() < wrong_types:
            etype = rng.choice([0, 2, 3, 4, 5, 6, 7])
        tracks.append(pm.element_word(rng.randint(0, pt_max), *place(), etype,
                                      rng.randint(0, 15), reserved()))

    calo = []
    for position in range(calo_count):
        if rng.random() < 0.15:
            calo.append(NULL)
            continue
        if position < pm.NUM_CLUSTERS:
            etype = rng.choice([pm.TYPE_EM, pm.TYPE_HADRON])
        else:
            etype = pm.TYPE_MUON
        if rng.random() < wrong_types:
            etype = rng.randint(0, 7)
        calo.append(pm.element_word(rng.randint(0, pt_max), *place(), etype,
                                    rng.randint(0, 15), reserved()))

    # Corrupt some words with a single flipped bit
    for words in (tracks, calo):
        for index in range(len(words)):
            if rng.random() < parity_rate:
                words[index] = flip(words[index], rng.randint(0, 63))

    return tracks, calo


def random_config(rng):
    return pm.Config(rng.randint(0, 4000), rng.randint(0, 6000), rng.randint(0, 3000),
                     rng.choice([0, 8, rng.randint(0, 400), pm.PT_MASK]))


# Test sets

def workload(num_tracks, rng, count=64):
    cases = []
    for index in range(count):
        tracks, calo = random_region(rng, num_tracks, full=index % 2 == 0)
        cases.append(Case(tracks, calo, tag=index & 0xFF))
    return cases


def record_stall(num_tracks, rng):
    return workload(num_tracks, rng, count=24)


def slot_reuse(num_tracks, rng):
    n = num_tracks
    cases = []

    # A single track as the very first region
    cases.append(Case([track(300, 10, 10, 5)], [em(200, 12, 8)], tag=0x01, slot=0,
                      note="one track first after reset"))

    # Full region, then a small one in the same slot
    full_tracks = [track(100 + 37 * t, -400 + 60 * t, 200 - 30 * t, t & 15) for t in range(n)]
    full_calo = ([em(250 + 10 * c, -400 + 60 * (c + 3), 200 - 30 * (c + 3), c)
                  for c in range(pm.NUM_CLUSTERS)]
                 + [muon(40, -400, 200), muon(50, -340, 170)])
    cases.append(Case(full_tracks, full_calo, tag=0x02, slot=1, note="full region"))
    small_tracks = [track(90, 300, -300), track(80, 100, 100), NULL]
    cases.append(Case(small_tracks, [hadron(500, 302, -298), NULL], tag=0x03, slot=1,
                      note="small region after a full one in the same slot"))

    # Calo only, then tracks only, in one slot
    cases.append(Case([], full_calo, tag=0x04, slot=1, note="calo only"))
    cases.append(Case(full_tracks, [], tag=0x05, slot=1, note="tracks only"))
    cases.append(Case([], [], tag=0x06, slot=1, note="empty region"))

    # Every slot in turn, each shrinking
    for step in range(8):
        size = max(0, n - 2 * step)
        tracks = full_tracks[:size]
        calo = full_calo[:max(0, pm.NUM_CALO - step)]
        cases.append(Case(tracks, calo, tag=0x10 + step, slot=(step + 2) % 4,
                          note=f"{size} tracks in slot {(step + 2) % 4}"))

    # Same slot, alternating between full and one track
    for step in range(4):
        if step % 2 == 0:
            cases.append(Case(full_tracks, full_calo, tag=0x20 + step, slot=3))
        else:
            cases.append(Case(full_tracks[:1], full_calo[:1], tag=0x20 + step, slot=3))
    return cases


def chain_positions(order, step):
    return {name: index * step for index, name in enumerate(order)}


def chain(num_tracks, rng):
    n = num_tracks
    cfg = pm.Config(400, 400, 400, 8)
    cases = []

    # T0-C0-T1-C1-T2-C2-T3-C3, 15 counts apart, so only neighbours link
    order = ["T0", "C0", "T1", "C1", "T2", "C2", "T3", "C3"]
    position = chain_positions(order, 15)
    tracks = [track(50 + t, -300 + position[f"T{t}"], 0) for t in range(4)]
    calo = [em(60, -300 + position[f"C{c}"], 0) for c in range(4)]
    cases.append(Case(tracks, calo, cfg, tag=0x30, note="7-hop chain"))

    # The same chain with the track order reversed along it
    tracks = [track(50, -300 + position[f"T{3 - t}"], 0) for t in range(4)]
    cases.append(Case(tracks, calo, cfg, tag=0x31, note="reversed chain"))

    # Chain along phi through hadronic clusters
    tracks = [track(30, 0, -200 + position[f"T{t}"]) for t in range(4)]
    calo = [hadron(90, 0, -200 + position[f"C{c}"]) for c in range(4)]
    cases.append(Case(tracks, calo, cfg, tag=0x32, note="chain along phi"))

    # Longest chain the region allows, beyond the eight rounds
    hops = min(n, pm.NUM_CLUSTERS)
    order = []
    for index in range(hops):
        order += [f"T{index}", f"C{index}"]
    position = chain_positions(order, 15)
    tracks = [track(20 + t, -500 + position[f"T{t}"], 100) for t in range(hops)]
    calo = [em(25, -500 + position[f"C{c}"], 100) for c in range(hops)]
    cases.append(Case(tracks, calo, cfg, tag=0x33, note="chain longer than eight rounds"))

    # The long chain started from its far end, so label 0 travels the whole way
    tracks = [track(20, -500 + position[f"T{hops - 1 - t}"], 100) for t in range(hops)]
    cases.append(Case(tracks, calo, cfg, tag=0x34, note="long chain from the far end"))

    # Chain that reaches both muons
    tracks = [track(70, 200, 200), track(60, 215, 200), track(40, 245, 200)]
    calo = [em(30, 230, 200)] + [NULL] * 7 + [muon(10, 200, 215), muon(10, 245, 215)]
    cases.append(Case(tracks, calo, cfg, tag=0x35, note="chain through muons"))

    # Star around one cluster, highest track last
    tracks = [track(10 * (t + 1), 10 * (t % 3), -10 * (t % 2)) for t in range(n)]
    calo = [em(5000, 0, 0)] + [hadron(100, 400, 400)] * 7
    cases.append(Case(tracks, calo, cfg, tag=0x36, note="star"))

    # Two separate chains
    tracks = [track(100, -100, -100), track(90, -85, -100), track(80, 100, 100),
              track(70, 115, 100)]
    calo = [em(50, -92, -100), hadron(40, 107, 100), em(30, -70, -100), NULL,
            hadron(20, 130, 100)]
    cases.append(Case(tracks, calo, cfg, tag=0x37, note="two chains"))

    for index in range(16):
        tracks, calo = label_structures(rng, n)
        cases.append(Case(tracks, calo, cfg, tag=0x40 + index, note="labels meet at a hub"))
    for index, (tracks, calo) in enumerate(label_pairs(rng, n)):
        cases.append(Case(tracks, calo, cfg, tag=0x80 + index % 0x80, note="label pairs"))
    for index in range(64):
        tracks, calo = label_star(rng, n, cfg)
        cases.append(Case(tracks, calo, cfg, tag=0x50 + index % 0x30, note="label star"))
    return cases


def label_star(rng, num_tracks, cfg):
    """One hub track linked to calo elements on a ring, each with its own outer track.

    In the second round the hub sees, at each calo position, the smaller of its own label
    and the outer track's index, so its minimum network compares arbitrary labels.
    """
    hub = rng.randrange(num_tracks // 2, num_tracks)
    others = [t for t in range(num_tracks) if t != hub]
    positions = rng.sample(range(pm.NUM_CALO), rng.randint(2, min(pm.NUM_CALO, len(others))))
    sources = rng.sample(others, len(positions))
    centre_eta = rng.randint(-400, 400)
    centre_phi = rng.randint(-400, 400)

    tracks = [NULL] * num_tracks
    calo = [NULL] * pm.NUM_CALO
    wanted = set()
    tracks[hub] = track(rng.randint(0, 300), centre_eta, centre_phi)
    for step, (position, source) in enumerate(zip(positions, sources)):
        angle = 2 * math.pi * step / len(positions)
        eta = centre_eta + round(17 * math.cos(angle))
        phi = centre_phi + round(17 * math.sin(angle))
        if position >= pm.NUM_CLUSTERS:
            calo[position] = muon(rng.randint(0, 300), eta, phi)
        else:
            calo[position] = rng.choice([em, hadron])(rng.randint(0, 300), eta, phi)
        wanted.add((hub, position))
        if rng.random() < 0.85:
            tracks[source] = track(rng.randint(0, 300), centre_eta + round(36 * math.cos(angle)),
                                   centre_phi + round(36 * math.sin(angle)))
            wanted.add((source, position))

    # Neighbouring spokes must stay apart
    region = pm.solve_region(tracks, calo, cfg, num_tracks)
    assert set(region.links) == wanted, "label star links more than its spokes"
    return tracks, calo


def label_pairs(rng, num_tracks):
    """Every pair of tracks L < T joined through every calo position c.

    In the second round T compares its own label with label L, carried by c, so each
    position of the minimum networks sees each pair of track labels.
    """
    pending = [(low, high, position) for high in range(1, num_tracks) for low in range(high)
               for position in range(pm.NUM_CALO)]
    rng.shuffle(pending)
    regions = []
    while pending:
        tracks = [NULL] * num_tracks
        calo = [NULL] * pm.NUM_CALO
        used_tracks = set()
        used_calo = set()
        left = []
        centre = -450
        for low, high, position in pending:
            if low in used_tracks or high in used_tracks or position in used_calo or centre > 400:
                left.append((low, high, position))
                continue
            used_tracks |= {low, high}
            used_calo.add(position)
            phi = rng.randint(-400, 400)
            tracks[low] = track(rng.randint(0, 300), centre, phi)
            if position >= pm.NUM_CLUSTERS:
                calo[position] = muon(rng.randint(0, 300), centre + 15, phi)
            else:
                calo[position] = rng.choice([em, hadron])(rng.randint(0, 300), centre + 15, phi)
            tracks[high] = track(rng.randint(0, 300), centre + 30, phi)
            centre += 100
        pending = left
        regions.append((tracks, calo))
    return regions


def label_structures(rng, num_tracks):
    """Short chains that bring two chosen labels to one hub in the same round.

    A track hub is the chain p-a-T-b-q, so T sees the labels of tracks p and q in its
    second round. A calo hub is the chain u-C-v, so C sees tracks u and v in its first.
    """
    tracks = [NULL] * num_tracks
    calo = [NULL] * pm.NUM_CALO
    free_tracks = rng.sample(range(num_tracks), num_tracks)
    free_calo = rng.sample(range(pm.NUM_CALO), pm.NUM_CALO)
    centre = -450

    def calo_element(position, eta, phi):
        if position >= pm.NUM_CLUSTERS:
            return muon(rng.randint(0, 300), eta, phi)
        return rng.choice([em, hadron])(rng.randint(0, 300), eta, phi)

    while len(free_tracks) >= 2 and free_calo and centre < 450:
        if len(free_tracks) >= 3 and len(free_calo) >= 2 and rng.random() < 0.7:
            chosen = [free_tracks.pop() for _ in range(3)]
            hub = max(chosen)
            ends = [t for t in chosen if t != hub]
            rng.shuffle(ends)
            order = [("t", ends[0]), ("c", free_calo.pop()), ("t", hub),
                     ("c", free_calo.pop()), ("t", ends[1])]
        else:
            ends = [free_tracks.pop(), free_tracks.pop()]
            order = [("t", ends[0]), ("c", free_calo.pop()), ("t", ends[1])]
        phi = rng.randint(-400, 400)
        for step, (kind, index) in enumerate(order):
            eta = centre + 15 * step
            if kind == "t":
                tracks[index] = track(rng.randint(0, 300), eta, phi)
            else:
                calo[index] = calo_element(index, eta, phi)
        centre += 15 * len(order) + 60
    return tracks, calo


# Label network hubs: each places chosen labels side by side at chosen positions of one
# element's minimum tree in a known round

HUB_CONFIG = pm.Config(400, 400, 400, 8)

# A track's tree takes its own label and the ten calo positions in groups of four
TRACK_TREE_GROUPS = ((None, 0, 1, 2), (3, 4, 5, 6), (7, 8, 9))


def on_ring(centre, radius, step, count):
    angle = 2 * math.pi * step / count
    return (clamp(centre[0] + round(radius * math.cos(angle))),
            clamp(centre[1] + round(radius * math.sin(angle))))


def hub_calo(rng, position, eta, phi):
    if position >= pm.NUM_CLUSTERS:
        return muon(rng.randint(0, 300), eta, phi)
    return rng.choice([em, hadron])(rng.randint(0, 300), eta, phi)


def check_links(tracks, calo, wanted, num_tracks):
    region = pm.solve_region(tracks, calo, HUB_CONFIG, num_tracks)
    return set(region.links) == wanted


def track_hub(rng, num_tracks, hub, spokes):
    """Hub track with calo spokes on a ring round it.

    spokes maps a calo position to the label that the spoke carries in the second round:
    the hub's own, or that of an outer source track linked to the spoke alone.
    """
    while True:
        centre = (rng.randint(-440, 440), rng.randint(-440, 440))
        tracks = [NULL] * (max([hub, *spokes.values()]) + 1)
        calo = [NULL] * (max(spokes) + 1)
        tracks[hub] = track(rng.randint(0, 300), *centre)
        wanted = set()
        for step, (position, label) in enumerate(sorted(spokes.items())):
            calo[position] = hub_calo(rng, position, *on_ring(centre, 15, step, len(spokes)))
            wanted.add((hub, position))
            if label != hub:
                tracks[label] = track(rng.randint(0, 300), *on_ring(centre, 32, step, len(spokes)))
                wanted.add((label, position))
        if check_links(tracks, calo, wanted, num_tracks):
            return tracks, calo


def calo_hub(rng, num_tracks):
    """Calo hub with track spokes on a ring; some spokes link an outer calo element that also
    links a lower outer track, so from the third round that spoke carries the lower label."""
    while True:
        hub = rng.randrange(pm.NUM_CALO)
        outer_calo = [c for c in range(pm.NUM_CALO) if c != hub]
        rng.shuffle(outer_calo)

        # Spoke labels close together: steps of 1, 2, 4, 8 or 16 from a random first one
        count = rng.randint(2, min(num_tracks, 9))
        spokes = {rng.randrange(num_tracks)}
        while len(spokes) < count:
            spoke = rng.choice(sorted(spokes)) + rng.choice((1, 1, 2, 4, 8, 16)) * rng.choice((1, -1))
            if 0 <= spoke < num_tracks:
                spokes.add(spoke)
        free = [t for t in range(num_tracks) if t not in spokes]

        centre = (rng.randint(-430, 430), rng.randint(-430, 430))
        tracks = [NULL] * num_tracks
        calo = [NULL] * pm.NUM_CALO
        calo[hub] = hub_calo(rng, hub, *centre)
        wanted = set()
        for step, spoke in enumerate(sorted(spokes)):
            tracks[spoke] = track(rng.randint(0, 300), *on_ring(centre, 15, step, count))
            wanted.add((spoke, hub))
            lower = [t for t in free if t < spoke]
            if outer_calo and lower and rng.random() < 0.6:
                outer = outer_calo.pop()
                source = max(lower) if rng.random() < 0.5 else rng.choice(lower)
                free.remove(source)
                calo[outer] = hub_calo(rng, outer, *on_ring(centre, 32, step, count))
                tracks[source] = track(rng.randint(0, 300), *on_ring(centre, 49, step, count))
                wanted |= {(spoke, outer), (source, outer)}
        if check_links(tracks, calo, wanted, num_tracks):
            return tracks, calo


def labels(num_tracks):
    rng = random.Random(f"labels-{num_tracks}")
    cases = []

    def add(tracks, calo, note):
        cases.append(Case(tracks, calo, HUB_CONFIG, tag=len(cases) & 0xFF, note=note))

    # Labels one and two apart at every ordered pair of positions in one group of a track's tree
    for hub in range(1, num_tracks):
        for group in TRACK_TREE_GROUPS:
            for low_at, high_at in itertools.permutations(group, 2):
                if low_at is None:
                    continue
                for gap in (1, 2):
                    if gap > hub:
                        continue
                    spokes = {low_at: hub - gap}
                    if high_at is not None:
                        spokes[high_at] = hub
                    add(*track_hub(rng, num_tracks, hub, spokes),
                        f"track {hub} sees {hub - gap} at calo {low_at} beside {hub}")

    # The lower label in one group and the higher in another, for the last stage of the tree
    for hub in range(1, num_tracks):
        for low_group, high_group in itertools.permutations(range(len(TRACK_TREE_GROUPS)), 2):
            for gap in (1, 2, 4, 8):
                if gap > hub:
                    continue
                low_at = rng.choice([c for c in TRACK_TREE_GROUPS[low_group] if c is not None])
                high_at = rng.choice(TRACK_TREE_GROUPS[high_group])
                spokes = {low_at: hub - gap}
                if high_at is not None:
                    spokes[high_at] = hub
                add(*track_hub(rng, num_tracks, hub, spokes),
                    f"track {hub} sees {hub - gap} in group {low_group} and {hub} in group {high_group}")

    for _ in range(300):
        add(*calo_hub(rng, num_tracks), "calo hub")
    return cases


def parity(num_tracks, rng):
    n = num_tracks
    cases = []
    tracks = [track(100 + t, 50 + 5 * t, -50, t) for t in range(n)]
    calo = [em(200, 55, -50), hadron(300, 60, -45)] + [em(40, 200, 200)] * 6 \
        + [muon(20, 50, -48), muon(20, 300, 300)]

    # Track buffer, at the first and the last position
    bad = list(tracks)
    bad[0] = flip(bad[0], 63)
    cases.append(Case(bad, calo, tag=0x40, slot=0, note="track parity, first word"))
    bad = list(tracks)
    bad[n - 1] = flip(bad[n - 1], 5)
    cases.append(Case(bad, calo, tag=0x41, slot=1, note="track parity, last word"))

    # Calo buffer, a linked cluster and a muon
    bad = list(calo)
    bad[0] = flip(bad[0], 20)
    cases.append(Case(tracks, bad, tag=0x42, slot=2, note="calo parity, cluster 0"))
    bad = list(calo)
    bad[9] = flip(bad[9], 36)
    cases.append(Case(tracks, bad, tag=0x43, slot=3, note="calo parity, muon 1"))

    # Both buffers, several words
    bad_tracks = [flip(word, 62) if t % 3 == 0 else word for t, word in enumerate(tracks)]
    bad_calo = [flip(word, 0) if c % 4 == 1 else word for c, word in enumerate(calo)]
    cases.append(Case(bad_tracks, bad_calo, tag=0x44, slot=0, note="both buffers"))

    # A null word with bad parity still counts as an error
    cases.append(Case([tracks[0], flip(NULL, 63)], [flip(NULL, 1)], tag=0x45, slot=1,
                      note="null words with bad parity"))

    # Clean region after errors
    cases.append(Case(tracks, calo, tag=0x46, slot=2, note="clean"))

    # Bad words left beyond the count are never read
    bad = list(tracks)
    bad[n - 1] = flip(bad[n - 1], 7)
    bad_calo = list(calo)
    bad_calo[9] = flip(bad_calo[9], 9)
    cases.append(Case(bad, bad_calo, tag=0x47, slot=3, note="bad last words"))
    cases.append(Case(tracks[:n - 1], calo[:9], tag=0x48, slot=3,
                      note="same slot, bad words beyond the counts"))

    # Random corruption
    for index in range(8):
        bad_tracks, bad_calo = random_region(rng, n, parity_rate=0.15)
        cases.append(Case(bad_tracks, bad_calo, tag=0x50 + index))
    return cases


def edges(num_tracks, rng):
    n = num_tracks
    cases = []

    # Null regions
    cases.append(Case([NULL] * n, [NULL] * pm.NUM_CALO, tag=0x60, note="all words null"))
    cases.append(Case([], [], tag=0x61, note="no words"))

    # Full region where every pair links
    wide = pm.Config(pm.THR_MASK, pm.THR_MASK, pm.THR_MASK, 0)
    tracks = [track(pm.PT_MASK - t, 511 - t, -512 + t, 15) for t in range(n)]
    calo = ([em(pm.PT_MASK, -512, 511, 15), hadron(pm.PT_MASK, 511, 511, 15)] * 4
            + [muon(pm.PT_MASK, -512, -512, 15), muon(0, 0, 0, 15)])
    cases.append(Case(tracks, calo, wide, tag=0x62, note="everything links"))

    # Wrong types at every position
    tracks = [pm.element_word(100, 0, 0, etype) for etype in (0, 2, 3, 4, 5, 6, 7)]
    tracks += [track(50, 0, 0)]
    tracks = tracks[:n]
    calo = [pm.element_word(100, 0, 0, etype) for etype in (0, 1, 4, 5, 6, 7, 2, 3)]
    calo += [pm.element_word(100, 0, 0, pm.TYPE_EM), pm.element_word(100, 0, 0, pm.TYPE_TRACK)]
    cases.append(Case(tracks, calo, tag=0x63, note="wrong types"))
    calo = [em(100, 0, 0)] * 8 + [pm.element_word(100, 0, 0, pm.TYPE_HADRON), muon(5, 0, 0)]
    cases.append(Case([track(10, 0, 0)], calo, tag=0x64, note="muon position holds a cluster"))

    # Truncated flag, header bits
    cases.append(Case([track(10, 0, 0)] * n, [em(20, 0, 0)], tag=0x65, truncated=True,
                      note="truncated"))
    cases.append(Case([track(10, 0, 0)], [], tag=0xFF, generation=0, reset_values=True,
                      cfg=pm.RESET_CONFIG, note="reset configuration"))

    # Largest distance, exactly at the threshold and one below it
    far = 2 * 1023 * 1023
    corners = [(511, 511, -512, -512), (-512, -512, 511, 511), (511, -512, -512, 511)]
    for threshold in (far, far - 1):
        cfg = pm.Config(threshold, threshold, threshold, 0)
        for eta_t, phi_t, eta_c, phi_c in corners:
            tracks = [track(1000, eta_t, phi_t)]
            calo = [em(700, eta_c, phi_c), hadron(800, eta_c, phi_c)] + [NULL] * 6 \
                + [muon(3, eta_c, phi_c), NULL]
            cases.append(Case(tracks, calo, cfg, tag=0x70,
                              note=f"distance {far}, threshold {threshold}"))

    # Distances on both sides of each threshold
    cfg = pm.Config(400, 900, 625, 0)
    tracks = [track(200, 0, 0), track(200, 100, 100), track(200, -100, -100)]
    calo = [em(100, 20, 0), em(100, 112, 116), hadron(100, 30, 0), hadron(100, 70, 79),
            em(100, 12, 17), hadron(100, 18, 24), em(100, -113, -116), hadron(100, -130, -100),
            muon(10, 25, 0), muon(10, 124, 107)]
    cases.append(Case(tracks, calo, cfg, tag=0x71, note="distances around thresholds"))

    # Threshold zero links equal positions only
    cfg = pm.Config(0, 0, 0, 0)
    tracks = [track(40, -7, 9), track(40, -7, 10)]
    calo = [em(30, -7, 9), hadron(30, -7, 10), em(30, -8, 9)] + [NULL] * 5 + [muon(1, -7, 10)]
    cases.append(Case(tracks, calo, cfg, tag=0x72, note="threshold zero"))

    # Neutral threshold at both ends
    tracks = [track(5, 0, 0)]
    calo = [em(6, 0, 0), em(pm.PT_MASK, 1, 1), hadron(1, 300, 300)]
    cases.append(Case(tracks, calo, pm.Config(400, 400, 400, 0), tag=0x73, note="neutral 0"))
    cases.append(Case(tracks, calo, pm.Config(400, 400, 400, pm.PT_MASK), tag=0x74,
                      note="neutral at maximum"))
    cases.append(Case(tracks, calo, pm.Config(400, 400, 400, 1), tag=0x75,
                      note="neutral residual equal to the threshold"))

    # Equal pt, order by index
    tracks = [track(77, t, 0, t) for t in range(n)]
    calo = [em(300, 0, 0), hadron(300, 5, 0)]
    cases.append(Case(tracks, calo, RUN_CONFIG, tag=0x76, note="equal pt"))

    # Zero pt tracks and clusters
    tracks = [track(0, 0, 0), track(0, 3, 3)]
    calo = [em(0, 0, 0), hadron(0, 1, 1)]
    cases.append(Case(tracks, calo, RUN_CONFIG, tag=0x77, note="zero pt"))

    # Reserved bits set everywhere
    tracks = [pm.element_word(123, -5, 5, pm.TYPE_TRACK, 9, (1 << 22) - 1)]
    calo = [pm.element_word(456, -4, 6, pm.TYPE_EM, 3, (1 << 22) - 1)]
    cases.append(Case(tracks, calo, RUN_CONFIG, tag=0x78, note="reserved bits"))

    # Configuration changed right after the load starts
    tracks, calo = random_region(rng, n, full=True)
    cases.append(Case(tracks, calo, RUN_CONFIG, tag=0x79, config_change=True,
                      note="configuration changes during the load"))
    cases.append(Case(tracks, calo, pm.Config(0, 0, 0, 0), tag=0x7A, generation=0,
                      note="the changed configuration"))
    return cases


def reset_test(num_tracks, rng):
    cases = []
    for index in range(36):
        tracks, calo = random_region(rng, num_tracks, full=index % 3 == 0)
        case = Case(tracks, calo, tag=0x80 + index)
        if index in (8, 18, 27):
            case.cfg = pm.RESET_CONFIG
            case.generation = 0
            case.reset_values = True
            case.reset_delay = {8: 3, 18: 25, 27: 60}[index]
            case.note = f"reset {case.reset_delay} cycles after the previous region"
        elif index > 8:
            case.cfg = pm.RESET_CONFIG
            case.generation = 0
            case.reset_values = True
        if index in (0, 10):
            case.tracks = [track(500, 1, 1)]
            case.calo = []
        cases.append(case)
    return cases


def random_test(num_tracks, seed):
    rng = random.Random(seed * 7919 + num_tracks)
    cases = []
    cfg = RUN_CONFIG
    generation = 1
    reset_values = False
    slot = 0
    for index in range(120):
        # New configuration every few regions
        if rng.random() < 0.1:
            cfg = random_config(rng)
            generation ^= 1
            reset_values = rng.random() < 0.2
        if rng.random() < 0.15:
            tracks, calo = label_structures(rng, num_tracks)
        else:
            tracks, calo = random_region(rng, num_tracks, cfg, full=rng.random() < 0.3,
                                         wrong_types=0.05, parity_rate=0.01,
                                         pt_max=rng.choice([200, 2000, pm.PT_MASK]))
        # Skip a slot now and then, as a slot drop upstream would
        if rng.random() < 0.1:
            slot = (slot + 1) % 4
        case = Case(tracks, calo, cfg, tag=rng.getrandbits(8),
                    truncated=rng.random() < 0.05, generation=generation,
                    reset_values=reset_values, slot=slot)
        slot = (slot + 1) % 4
        cases.append(case)

    # Change the configuration in the middle of a few loads
    for index in range(len(cases) - 1):
        case, following = cases[index], cases[index + 1]
        if case.tracks or case.calo:
            if rng.random() < 0.08:
                case.config_change = True
                following.cfg = random_config(rng)
                following.generation ^= 1
    return cases


# Output

# A region block holds the descriptor, the link thresholds, the neutral threshold, the
# track words, the calo words and the expected record. The descriptor carries the tag in
# [7:0], the word counts in [11:8] and [15:12], the truncated, generation and
# reset-configuration bits in [18:16], the expected parity event in [19], a forced slot in
# [22:20], the configuration change during the load in [23], a reset before the region in
# [24], the region index in [47:32] and the reset delay in [55:48].
def descriptor(case, region_index):
    word = (case.tag | len(case.tracks) << 8 | len(case.calo) << 12
            | int(case.truncated) << 16 | case.generation << 17
            | int(case.reset_values) << 18 | region_index << 32)
    if case.slot is not None:
        word |= FLAG_FORCE_SLOT | case.slot << 21
    if case.config_change:
        word |= FLAG_CONFIG_CHANGE
    if case.reset_delay is not None:
        word |= FLAG_RESET_BEFORE | case.reset_delay << 48
    return word


def render(name, cases, num_tracks):
    record_length = pm.record_words(num_tracks)
    lines = [
        "// Generated by model/gen_tile_vectors.py, do not edit.",
        "// Regenerate with: python3 model/gen_tile_vectors.py",
        f"// Tile test {name}, {num_tracks} tracks, {len(cases)} regions",
        f"{MAGIC << 32 | num_tracks << 24 | record_length << 16 | len(cases):016x}",
    ]
    for index, case in enumerate(cases):
        record = pm.process_region(case.tracks, case.calo, case.cfg, num_tracks, case.tag,
                                   case.truncated, case.generation, case.reset_values)
        header = pm.decode_header(record[0])
        event = header["track_parity_error"] or header["calo_parity_error"]
        cfg = case.cfg
        words = [descriptor(case, index) | int(bool(event)) << 19,
                 cfg.thr_em | cfg.thr_had << 21 | cfg.thr_mu << 42,
                 cfg.thr_neutral]
        words += case.tracks + case.calo + record
        comment = f"// region {index}: {len(case.tracks)} tracks, {len(case.calo)} calo"
        if case.note:
            comment += f", {case.note}"
        lines.append(comment)
        lines += [f"{word:016x}" for word in words]
    return "\n".join(lines) + "\n"


def build_all():
    files = {}
    for num_tracks in SIZES:
        folder = subfolder(num_tracks)
        rng = random.Random(1000 + num_tracks)
        sets = {
            "workload": workload(num_tracks, rng),
            "slot_reuse": slot_reuse(num_tracks, rng),
            "chain": chain(num_tracks, rng),
            "parity": parity(num_tracks, rng),
            "edges": edges(num_tracks, rng),
            "record_stall": record_stall(num_tracks, rng),
            "reset": reset_test(num_tracks, rng),
        }
        for seed in RANDOM_SEEDS:
            sets[f"random_seed{seed}"] = random_test(num_tracks, seed)
        sets["labels"] = labels(num_tracks)
        for name, cases in sets.items():
            files[folder / f"{name}.hex"] = render(name, cases, num_tracks)
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the tile testbench vectors.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk and write nothing")
    args = parser.parse_args()

    files = build_all()
    stale = []
    for path, text in files.items():
        relative = path.relative_to(ROOT)
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(relative)
                print(f"stale {relative}")
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"wrote {relative}")
    if args.check:
        print(f"{len(files) - len(stale)} of {len(files)} vector files up to date")
        return 1 if stale else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
