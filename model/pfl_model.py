"""PFL region reference model"""

from dataclasses import dataclass, field

NUM_CLUSTERS = 8
NUM_MUONS = 2
NUM_CALO = NUM_CLUSTERS + NUM_MUONS
MIN_TRACKS = 6
MAX_TRACKS = 14
LABELS_PER_WORD = 12
LABEL_BITS = 5
LINK_BITS_PER_WORD = 63
LABEL_ROUNDS = 8

TYPE_NULL = 0
TYPE_TRACK = 1
TYPE_EM = 2
TYPE_HADRON = 3
TYPE_MUON = 4

CAND_NULL = 0
CAND_CHARGED = 1
CAND_MUON = 2
CAND_PHOTON = 3
CAND_NEUTRAL = 4

WORD_MASK = (1 << 64) - 1
PAYLOAD_MASK = (1 << 63) - 1
PT_MASK = (1 << 14) - 1
THR_MASK = (1 << 21) - 1


# Parity

def parity_ok(word):
    return bin(word & WORD_MASK).count("1") % 2 == 0


def with_parity(word):
    payload = word & PAYLOAD_MASK
    return payload | ((bin(payload).count("1") & 1) << 63)


# Field helpers

def _signed10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


def _check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low}..{high}")


@dataclass(frozen=True)
class Element:
    pt: int
    eta: int
    phi: int
    etype: int
    quality: int
    reserved: int
    parity: int


def element_word(pt, eta, phi, etype, quality=0, reserved=0):
    _check_range("pt", pt, 0, PT_MASK)
    _check_range("eta", eta, -512, 511)
    _check_range("phi", phi, -512, 511)
    _check_range("type", etype, 0, 7)
    _check_range("quality", quality, 0, 15)
    _check_range("reserved", reserved, 0, (1 << 22) - 1)
    word = (pt | (eta & 0x3FF) << 14 | (phi & 0x3FF) << 24 | etype << 34
            | quality << 37 | reserved << 41)
    return with_parity(word)


def decode_element(word):
    return Element(pt=word & PT_MASK,
                   eta=_signed10(word >> 14),
                   phi=_signed10(word >> 24),
                   etype=(word >> 34) & 0x7,
                   quality=(word >> 37) & 0xF,
                   reserved=(word >> 41) & 0x3FFFFF,
                   parity=(word >> 63) & 1)


def candidate_word(pt, eta, phi, ctype, label, source, quality):
    word = (pt | (eta & 0x3FF) << 14 | (phi & 0x3FF) << 24 | ctype << 34
            | label << 37 | source << 42 | quality << 47)
    return with_parity(word)


def decode_candidate(word):
    return {"pt": word & PT_MASK,
            "eta": _signed10(word >> 14),
            "phi": _signed10(word >> 24),
            "type": (word >> 34) & 0x7,
            "label": (word >> 37) & 0x1F,
            "source": (word >> 42) & 0x1F,
            "quality": (word >> 47) & 0xF,
            "spare": (word >> 51) & 0xFFF,
            "parity_ok": parity_ok(word)}


# Configuration

@dataclass(frozen=True)
class Config:
    thr_em: int
    thr_had: int
    thr_mu: int
    thr_neutral: int

    def __post_init__(self):
        _check_range("thr_em", self.thr_em, 0, THR_MASK)
        _check_range("thr_had", self.thr_had, 0, THR_MASK)
        _check_range("thr_mu", self.thr_mu, 0, THR_MASK)
        _check_range("thr_neutral", self.thr_neutral, 0, PT_MASK)

    def threshold(self, etype):
        return {TYPE_EM: self.thr_em, TYPE_HADRON: self.thr_had,
                TYPE_MUON: self.thr_mu}[etype]


RESET_CONFIG = Config(400, 900, 400, 8)


# Record layout

def _check_tracks(num_tracks):
    _check_range("num_tracks", num_tracks, MIN_TRACKS, MAX_TRACKS)


def link_words(num_tracks):
    return -(-num_tracks * NUM_CALO // LINK_BITS_PER_WORD)


def label_words(num_tracks):
    return -(-(num_tracks + NUM_CALO) // LABELS_PER_WORD)


def record_words(num_tracks):
    _check_tracks(num_tracks)
    return 1 + num_tracks + NUM_CLUSTERS + link_words(num_tracks) + label_words(num_tracks)


# Region processing

@dataclass
class Region:
    num_tracks: int
    elements: list
    null: list
    track_parity_error: bool = False
    calo_parity_error: bool = False
    links: dict = field(default_factory=dict)
    labels: list = field(default_factory=list)
    order: list = field(default_factory=list)
    residuals: list = field(default_factory=list)
    charged: list = field(default_factory=list)
    neutral: list = field(default_factory=list)

    def linked(self, track, calo):
        return self.links.get((track, calo), False)


def _position_type_ok(calo_position, etype):
    if calo_position < NUM_CLUSTERS:
        return etype in (TYPE_EM, TYPE_HADRON)
    return etype == TYPE_MUON


def load_region(track_words, calo_words, num_tracks):
    _check_tracks(num_tracks)
    if len(track_words) > num_tracks:
        raise ValueError(f"{len(track_words)} track words for {num_tracks} tracks")
    if len(calo_words) > NUM_CALO:
        raise ValueError(f"{len(calo_words)} calo words, at most {NUM_CALO}")

    region = Region(num_tracks=num_tracks, elements=[], null=[])
    empty = decode_element(0)

    # Tracks: only type 1 counts
    for position in range(num_tracks):
        if position >= len(track_words):
            region.elements.append(empty)
            region.null.append(True)
            continue
        word = track_words[position]
        _check_range("word", word, 0, WORD_MASK)
        element = decode_element(word)
        good = parity_ok(word)
        region.track_parity_error |= not good
        region.elements.append(element)
        region.null.append(not good or element.etype != TYPE_TRACK)

    # Calo: clusters then muons, each with its own types
    for position in range(NUM_CALO):
        if position >= len(calo_words):
            region.elements.append(empty)
            region.null.append(True)
            continue
        word = calo_words[position]
        _check_range("word", word, 0, WORD_MASK)
        element = decode_element(word)
        good = parity_ok(word)
        region.calo_parity_error |= not good
        region.elements.append(element)
        region.null.append(not good or not _position_type_ok(position, element.etype))

    return region


def distance(track, calo):
    d_eta = track.eta - calo.eta
    d_phi = track.phi - calo.phi
    return d_eta * d_eta + d_phi * d_phi


def link_region(region, cfg):
    n = region.num_tracks
    region.links = {}
    for t in range(n):
        for c in range(NUM_CALO):
            calo_index = n + c
            if region.null[t] or region.null[calo_index]:
                continue
            calo = region.elements[calo_index]
            if distance(region.elements[t], calo) <= cfg.threshold(calo.etype):
                region.links[(t, c)] = True


def label_region(region):
    n = region.num_tracks
    labels = list(range(n + NUM_CALO))
    neighbours = [[] for _ in labels]
    for (t, c) in region.links:
        neighbours[t].append(n + c)
        neighbours[n + c].append(t)

    # Each round reads only the previous round's labels
    for _ in range(LABEL_ROUNDS):
        labels = [min([labels[i]] + [labels[j] for j in neighbours[i]])
                  for i in range(len(labels))]
    region.labels = labels


def sort_tracks(region):
    tracks = [t for t in range(region.num_tracks) if not region.null[t]]
    region.order = sorted(tracks, key=lambda t: (-region.elements[t].pt, t))


def subtract(region):
    n = region.num_tracks
    residuals = []
    for c in range(NUM_CLUSTERS):
        residuals.append(0 if region.null[n + c] else region.elements[n + c].pt)
    for t in region.order:
        remaining = region.elements[t].pt
        for c in range(NUM_CLUSTERS):
            if region.linked(t, c):
                take = min(remaining, residuals[c])
                residuals[c] -= take
                remaining -= take
    region.residuals = residuals


def emit(region, cfg):
    n = region.num_tracks
    region.charged = []
    for t in region.order:
        track = region.elements[t]
        to_muon = any(region.linked(t, NUM_CLUSTERS + m) for m in range(NUM_MUONS))
        ctype = CAND_MUON if to_muon else CAND_CHARGED
        region.charged.append(candidate_word(track.pt, track.eta, track.phi, ctype,
                                             region.labels[t], t, track.quality))
    region.charged += [0] * (n - len(region.charged))

    region.neutral = []
    for c in range(NUM_CLUSTERS):
        index = n + c
        residual = region.residuals[c]
        if region.null[index] or residual <= cfg.thr_neutral:
            region.neutral.append(0)
            continue
        cluster = region.elements[index]
        ctype = CAND_PHOTON if cluster.etype == TYPE_EM else CAND_NEUTRAL
        region.neutral.append(candidate_word(residual, cluster.eta, cluster.phi, ctype,
                                             region.labels[index], index, cluster.quality))


def solve_region(track_words, calo_words, cfg, num_tracks):
    region = load_region(track_words, calo_words, num_tracks)
    link_region(region, cfg)
    label_region(region)
    sort_tracks(region)
    subtract(region)
    emit(region, cfg)
    return region


def header_word(region, tag, truncated, generation, reset_values):
    n = region.num_tracks
    tracks = sum(not region.null[t] for t in range(n))
    clusters = sum(not region.null[n + c] for c in range(NUM_CLUSTERS))
    muons = sum(not region.null[n + NUM_CLUSTERS + m] for m in range(NUM_MUONS))
    neutrals = sum(word != 0 for word in region.neutral)
    word = (tag | tracks << 8 | clusters << 12 | muons << 16 | neutrals << 18
            | int(region.track_parity_error) << 22 | int(region.calo_parity_error) << 23
            | int(bool(truncated)) << 24 | (generation & 1) << 25 | int(bool(reset_values)) << 26)
    return with_parity(word)


def process_region(track_words, calo_words, cfg, num_tracks, tag, truncated=False,
                   generation=0, reset_values=False):
    _check_range("tag", tag, 0, 255)
    region = solve_region(track_words, calo_words, cfg, num_tracks)
    n = num_tracks

    record = [header_word(region, tag, truncated, generation, reset_values)]
    record += region.charged
    record += region.neutral

    # Link matrix, pair bit 10*t + c
    link_payload = [0] * link_words(n)
    for (t, c) in region.links:
        bit = NUM_CALO * t + c
        link_payload[bit // LINK_BITS_PER_WORD] |= 1 << (bit % LINK_BITS_PER_WORD)
    record += [with_parity(word) for word in link_payload]

    # Labels, twelve to a word
    label_payload = [0] * label_words(n)
    for index, label in enumerate(region.labels):
        shift = LABEL_BITS * (index % LABELS_PER_WORD)
        label_payload[index // LABELS_PER_WORD] |= label << shift
    record += [with_parity(word) for word in label_payload]

    assert len(record) == record_words(n)
    return record


# Debug decoding

def decode_header(word):
    return {"tag": word & 0xFF,
            "tracks": (word >> 8) & 0xF,
            "clusters": (word >> 12) & 0xF,
            "muons": (word >> 16) & 0x3,
            "neutrals": (word >> 18) & 0xF,
            "track_parity_error": (word >> 22) & 1,
            "calo_parity_error": (word >> 23) & 1,
            "truncated": (word >> 24) & 1,
            "generation": (word >> 25) & 1,
            "reset_values": (word >> 26) & 1,
            "spare": (word >> 27) & ((1 << 36) - 1),
            "parity_ok": parity_ok(word)}


def decode_record(words, num_tracks):
    n = num_tracks
    if len(words) != record_words(n):
        raise ValueError(f"record of {len(words)} words, expected {record_words(n)}")
    first_link = 1 + n + NUM_CLUSTERS
    first_label = first_link + link_words(n)

    links = []
    for t in range(n):
        for c in range(NUM_CALO):
            bit = NUM_CALO * t + c
            if (words[first_link + bit // LINK_BITS_PER_WORD] >> (bit % LINK_BITS_PER_WORD)) & 1:
                links.append((t, c))

    labels = []
    for index in range(n + NUM_CALO):
        word = words[first_label + index // LABELS_PER_WORD]
        labels.append((word >> (LABEL_BITS * (index % LABELS_PER_WORD))) & 0x1F)

    return {"header": decode_header(words[0]),
            "charged": [decode_candidate(w) for w in words[1:1 + n]],
            "neutral": [decode_candidate(w) for w in words[1 + n:first_link]],
            "links": links,
            "labels": labels,
            "parity_ok": [parity_ok(w) for w in words]}


def word_role(index, num_tracks):
    n = num_tracks
    first_link = 1 + n + NUM_CLUSTERS
    first_label = first_link + link_words(n)
    if index == 0:
        return "header"
    if index <= n:
        return f"charged {index - 1}"
    if index < first_link:
        return f"neutral {index - 1 - n}"
    if index < first_label:
        return f"links {index - first_link}"
    return f"labels {index - first_label}"


def format_record(words, num_tracks):
    lines = []
    for index, word in enumerate(words):
        role = word_role(index, num_tracks)
        if role == "header":
            detail = decode_header(word)
        elif role.startswith(("charged", "neutral")):
            detail = decode_candidate(word) if word else "null"
        else:
            detail = ""
        lines.append(f"{index:2d} {word:016x} {role:12s} {detail}")
    return "\n".join(lines)
