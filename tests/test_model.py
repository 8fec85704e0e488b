"""Reference model unit tests"""

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_tile_vectors  # noqa: E402
import pfl_model as pm  # noqa: E402

N = 12
CFG = pm.RESET_CONFIG


def track(pt, eta, phi, quality=0):
    return pm.element_word(pt, eta, phi, pm.TYPE_TRACK, quality)


def em(pt, eta, phi):
    return pm.element_word(pt, eta, phi, pm.TYPE_EM)


def hadron(pt, eta, phi):
    return pm.element_word(pt, eta, phi, pm.TYPE_HADRON)


def muon(pt, eta, phi):
    return pm.element_word(pt, eta, phi, pm.TYPE_MUON)


def decoded(tracks, calo, cfg=CFG, num_tracks=N, **header):
    record = pm.process_region(tracks, calo, cfg, num_tracks, tag=header.pop("tag", 0x5A),
                               **header)
    assert all(pm.parity_ok(word) for word in record)
    return record, pm.decode_record(record, num_tracks)


# Word formats

def test_parity_helpers():
    assert pm.with_parity(0) == 0
    assert pm.with_parity(1) == (1 << 63) | 1
    assert pm.with_parity(3) == 3
    assert pm.with_parity((1 << 63) | 1) == (1 << 63) | 1
    assert pm.parity_ok(0)
    assert not pm.parity_ok(1)
    assert pm.parity_ok((1 << 63) | 1)


def test_element_word_fields():
    # pt 5, eta -1 (0x3FF), phi 2, type 1, quality 3: sixteen bits set, parity 0
    assert pm.element_word(5, -1, 2, pm.TYPE_TRACK, quality=3) == 0x0000_0064_02FF_C005
    word = pm.element_word(16383, -512, 511, 7, quality=15, reserved=(1 << 22) - 1)
    element = pm.decode_element(word)
    assert (element.pt, element.eta, element.phi, element.etype) == (16383, -512, 511, 7)
    assert (element.quality, element.reserved) == (15, (1 << 22) - 1)
    assert pm.parity_ok(word)


def test_element_word_ranges():
    with pytest.raises(ValueError):
        pm.element_word(1 << 14, 0, 0, 1)
    with pytest.raises(ValueError):
        pm.element_word(0, 512, 0, 1)
    with pytest.raises(ValueError):
        pm.Config(1 << 21, 0, 0, 0)


def test_record_lengths():
    assert [pm.record_words(n) for n in (6, 12, 13, 14)] == [18, 25, 27, 28]
    with pytest.raises(ValueError):
        pm.record_words(15)


# Hand-worked region

def test_worked_region():
    # T0 links C0 (225) and M0 (400, at its threshold), T1 links C0 (325) and C1 (900, at
    # its threshold). T0 takes 100 of C0, T1 takes the last 20 of C0 and 40 of C1.
    tracks = [track(100, 0, 0), track(60, 10, 0)]
    calo = [em(120, 0, 15), hadron(80, 40, 0)] + [0] * 6 + [muon(7, 0, -20)]
    record, result = decoded(tracks, calo)

    header = result["header"]
    assert (header["tag"], header["tracks"], header["clusters"], header["muons"]) == (0x5A, 2, 2, 1)
    assert header["neutrals"] == 1

    assert result["links"] == [(0, 0), (0, 8), (1, 0), (1, 1)]
    assert record[1 + N + 8] == 0xD01

    first, second = result["charged"][:2]
    assert (first["pt"], first["type"], first["source"]) == (100, pm.CAND_MUON, 0)
    assert (second["pt"], second["type"], second["source"]) == (60, pm.CAND_CHARGED, 1)
    assert record[2] == 0x0000_0404_0002_803C
    assert record[3:1 + N] == [0] * (N - 2)

    neutral = result["neutral"]
    assert record[1 + N] == 0
    assert (neutral[1]["pt"], neutral[1]["type"], neutral[1]["source"]) == (40, pm.CAND_NEUTRAL, N + 1)
    assert record[1 + N + 2:1 + N + 8] == [0] * 6

    # C1 reaches label 0 in the third round, through T1 and C0
    labels = result["labels"]
    assert [labels[i] for i in (0, 1, N, N + 1, N + 8)] == [0, 0, 0, 0, 0]
    assert labels[2:N] == list(range(2, N))
    assert labels[N + 9] == N + 9


def test_label_packing():
    record, _ = decoded([], [])
    first_label = 1 + N + 8 + pm.link_words(N)
    expected = sum(index << (5 * index) for index in range(12))
    assert record[first_label] == pm.with_parity(expected)
    expected = sum((12 + index) << (5 * index) for index in range(10))
    assert record[first_label + 1] == pm.with_parity(expected)


def test_threshold_is_inclusive():
    far = 2 * 1023 * 1023
    tracks = [track(10, 511, 511)]
    calo = [em(10, -512, -512)]
    _, linked = decoded(tracks, calo, pm.Config(far, 0, 0, 0))
    _, apart = decoded(tracks, calo, pm.Config(far - 1, 0, 0, 0))
    assert linked["links"] == [(0, 0)]
    assert apart["links"] == []


def test_threshold_by_calo_type():
    # Distance 500 from every calo element
    tracks = [track(10, 0, 0)]
    calo = [em(10, 10, 20), hadron(10, 10, 20)] + [0] * 6 + [muon(10, 10, 20)]
    _, result = decoded(tracks, calo, pm.Config(500, 499, 499, 0))
    assert result["links"] == [(0, 0)]
    _, result = decoded(tracks, calo, pm.Config(499, 500, 499, 0))
    assert result["links"] == [(0, 1)]
    _, result = decoded(tracks, calo, pm.Config(499, 499, 500, 0))
    assert result["links"] == [(0, 8)]


# Types and nulls

def test_wrong_types_are_null():
    tracks = [pm.element_word(50, 0, 0, etype) for etype in (0, 2, 3, 4, 5, 6, 7)]
    calo = [pm.element_word(50, 0, 0, etype) for etype in (1, 4, 5, 6, 7, 0, 2, 3)]
    calo += [pm.element_word(50, 0, 0, pm.TYPE_EM), pm.element_word(50, 0, 0, pm.TYPE_MUON)]
    record, result = decoded(tracks, calo, pm.Config(100, 100, 100, 0))
    header = result["header"]
    assert (header["tracks"], header["clusters"], header["muons"]) == (0, 2, 1)
    assert result["links"] == []
    assert record[1:1 + N] == [0] * N
    assert [n["source"] for n in result["neutral"] if n["type"]] == [N + 6, N + 7]
    assert result["labels"] == list(range(N + 10))


def test_null_elements_keep_own_label():
    tracks = [track(10, 0, 0), 0]
    calo = [0, em(10, 0, 0)]
    _, result = decoded(tracks, calo)
    assert result["labels"][:2] == [0, 1]
    assert result["labels"][N:N + 2] == [N, 0]


def test_parity_error_nulls_word_and_flags_buffer():
    good = track(90, 0, 0)
    tracks = [good ^ (1 << 63), track(80, 0, 0)]
    calo = [em(300, 0, 0)]
    record, result = decoded(tracks, calo)
    header = result["header"]
    assert (header["track_parity_error"], header["calo_parity_error"]) == (1, 0)
    assert header["tracks"] == 1
    assert result["charged"][0]["source"] == 1
    assert result["neutral"][0]["pt"] == 220

    _, result = decoded([good], [em(300, 0, 0) ^ 1])
    header = result["header"]
    assert (header["track_parity_error"], header["calo_parity_error"]) == (0, 1)
    assert header["clusters"] == 0

    # A null word with bad parity still counts as an error
    _, result = decoded([1 << 63], [])
    assert result["header"]["track_parity_error"] == 1


def test_short_regions_are_padded_with_null():
    short = pm.process_region([track(5, 0, 0)], [em(50, 0, 0)], CFG, N, tag=1)
    padded = pm.process_region([track(5, 0, 0)] + [0] * (N - 1),
                               [em(50, 0, 0)] + [0] * 9, CFG, N, tag=1)
    assert short == padded
    with pytest.raises(ValueError):
        pm.process_region([0] * (N + 1), [], CFG, N, tag=0)
    with pytest.raises(ValueError):
        pm.process_region([], [0] * 11, CFG, N, tag=0)


# Sort, subtraction and emission

def test_sort_descending_with_index_ties():
    tracks = [track(5, 0, 0), track(9, 0, 0), track(5, 300, 0), track(9, 300, 0), 0, track(7, 0, 0)]
    _, result = decoded(tracks, [])
    assert [c["source"] for c in result["charged"][:5]] == [1, 3, 5, 0, 2]
    assert all(c["type"] == 0 for c in result["charged"][5:])


def test_subtraction_order_and_muons():
    # The higher track empties cluster 0 first, then both take from cluster 1 in turn
    tracks = [track(30, 0, 0), track(100, 0, 0)]
    calo = [em(80, 0, 0), hadron(70, 0, 0)] + [0] * 6 + [muon(500, 0, 0)]
    _, result = decoded(tracks, calo, pm.Config(10, 10, 10, 0))
    assert [c["source"] for c in result["charged"][:2]] == [1, 0]
    assert [c["type"] for c in result["charged"][:2]] == [pm.CAND_MUON, pm.CAND_MUON]
    assert result["neutral"][0]["type"] == 0
    assert (result["neutral"][1]["pt"], result["neutral"][1]["type"]) == (20, pm.CAND_NEUTRAL)


def test_neutral_threshold_is_strict():
    calo = [em(8, 0, 0), em(9, 0, 0), hadron(0, 0, 0)]
    _, result = decoded([], calo)
    assert [n["type"] for n in result["neutral"][:3]] == [0, pm.CAND_PHOTON, 0]
    assert result["header"]["neutrals"] == 1
    _, result = decoded([], calo, pm.Config(400, 900, 400, 0))
    assert result["header"]["neutrals"] == 2


def test_candidate_carries_source_fields():
    tracks = [pm.element_word(77, -300, 200, pm.TYPE_TRACK, quality=11, reserved=12345)]
    calo = [pm.element_word(500, 100, -100, pm.TYPE_HADRON, quality=6, reserved=1)]
    record, result = decoded(tracks, calo)
    charged = result["charged"][0]
    assert (charged["eta"], charged["phi"], charged["quality"], charged["spare"]) == (-300, 200, 11, 0)
    neutral = result["neutral"][0]
    assert (neutral["pt"], neutral["eta"], neutral["phi"], neutral["quality"]) == (500, 100, -100, 6)
    assert (neutral["label"], neutral["source"]) == (N, N)


# Labelling

def test_seven_hop_chain():
    # T0-C0-T1-C1-T2-C2-T3-C3 with neighbours 15 apart
    tracks = [track(10, 30 * t, 0) for t in range(4)]
    calo = [em(10, 30 * c + 15, 0) for c in range(4)]
    _, result = decoded(tracks, calo)
    assert result["links"] == [(0, 0), (1, 0), (1, 1), (2, 1), (2, 2), (3, 2), (3, 3)]
    assert result["labels"][N + 3] == 0
    assert all(result["labels"][i] == 0 for i in list(range(4)) + list(range(N, N + 4)))


def test_exactly_eight_rounds():
    # Chain of 16 elements: the ninth hop from T0 is one round short
    tracks = [track(10, 30 * t, 0) for t in range(8)]
    calo = [em(10, 30 * c + 15, 0) for c in range(8)]
    _, result = decoded(tracks, calo)
    labels = result["labels"]
    assert labels[4] == 0
    assert labels[N + 4] == 1
    assert labels[N + 7] == 4


# Header

def test_header_flags():
    _, result = decoded([], [], tag=0xC3, truncated=True, generation=1, reset_values=True)
    header = result["header"]
    assert header["tag"] == 0xC3
    assert (header["truncated"], header["generation"], header["reset_values"]) == (1, 1, 1)
    assert header["spare"] == 0


def test_sizes():
    for n in (6, 13, 14):
        tracks = [track(10 + t, t, t) for t in range(n)]
        record = pm.process_region(tracks, [em(100, 0, 0)] * 8 + [muon(1, 0, 0)] * 2, CFG, n, 0)
        assert len(record) == pm.record_words(n)
        result = pm.decode_record(record, n)
        assert result["header"]["tracks"] == n
        assert result["labels"][n + 9] == 0


# Generated vectors

def test_vectors_are_current():
    files = gen_tile_vectors.build_all()
    stale = [str(path.relative_to(ROOT)) for path, text in files.items()
             if not path.exists() or path.read_text() != text]
    assert not stale, "regenerate with python3 model/gen_tile_vectors.py: " + ", ".join(stale)
