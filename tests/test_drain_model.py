"""Drain order model unit tests"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import drain_bound  # noqa: E402
import pfl_model as pm  # noqa: E402
import pfl_stream_model as sm  # noqa: E402

RECORD_WORDS = pm.record_words(14)


def order(completions):
    return [(cycle, key, beat) for cycle, key, beat, _, _ in sm.drain_schedule(completions, RECORD_WORDS)]


def test_lone_record_latency_by_column():
    for tile in range(sm.NUM_TILES):
        beats = order([(100, tile, "a")])
        column = tile // 2
        assert [cycle for cycle, _, _ in beats] == [100 + 14 - column + 4 * b for b in range(7)]


def test_flags_and_short_last_beat():
    schedule = sm.drain_schedule([(0, 6, "a")], pm.record_words(12))
    assert len(schedule) == 7
    assert [first for _, _, _, first, _ in schedule] == [True] + [False] * 6
    assert [last for _, _, _, _, last in schedule] == [False] * 6 + [True]


def test_column_tie_goes_to_upper_tile():
    beats = order([(0, 0, "upper"), (0, 1, "lower")])
    assert [key for _, key, _ in beats][:2] == ["upper", "lower"]
    assert beats[0][0] == 14 and beats[1][0] == 15


def test_older_lower_tile_goes_first():
    beats = order([(1, 0, "upper"), (0, 1, "lower")])
    assert beats[0][1:] == ("lower", 0)


def test_queue_head_against_local_beats():
    # Tile 0's beat enters column 1's queue at cycle 11 and is compared from cycle 12. An older
    # head wins there, while a beat of tile 2 ready at cycle 11 goes first.
    beats = order([(0, 0, "west"), (2, 2, "local")])
    assert beats[0][1] == "west"
    beats = order([(0, 0, "west"), (1, 2, "local")])
    assert beats[0][1] == "local"


def test_arriving_beat_gives_way_for_one_cycle():
    # The west beat enters column 3's queue in the cycle its tile 6 rival becomes ready,
    # so the younger local beat goes first
    beats = order([(0, 0, "west"), (3, 6, "local")])
    assert beats[0][1] == "local"


def test_every_beat_leaves_once_in_order():
    completions = [(8 * index + (5 * index) % 13, index % 8, index) for index in range(64)]
    schedule = sm.drain_schedule(completions, RECORD_WORDS)
    cycles = [cycle for cycle, _, _, _, _ in schedule]
    assert len(set(cycles)) == len(cycles) == 64 * 7
    for key in range(64):
        assert [beat for _, k, beat, _, _ in schedule if k == key] == list(range(7))


def test_waits_within_bounds_under_the_contract():
    for num_tracks in (6, 12, 14):
        for seed in range(3):
            first, following = drain_bound.waits(
                [(seed * 7 + index * 5) % (drain_bound.spread(num_tracks) + 1) for index in range(96)],
                num_tracks)
            assert first <= 44
            assert following <= 28
