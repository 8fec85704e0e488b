#!/usr/bin/env python3
"""Drain wait search under the input contract"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pfl_model as pm  # noqa: E402
import pfl_stream_model as sm  # noqa: E402

REGION_PERIOD = 8
REGIONS = 96


def spread(num_tracks):
    """Cycles by which a record's completion can move within its 8-cycle slot.

    The last element word is written 0 to max(N, 10) - 1 cycles after the first, and the
    middle feed stage adds one cycle for the east columns.
    """
    return max(num_tracks, pm.NUM_CALO) - 1


def waits(offsets, num_tracks):
    """Worst cycles from record_valid to the first beat and between beats, one region every 8 cycles."""
    completions = [(REGION_PERIOD * index + offset + (index % sm.NUM_TILES >= sm.NUM_TILES // 2),
                    index % sm.NUM_TILES, index) for index, offset in enumerate(offsets)]
    done = {key: cycle for cycle, _, key in completions}
    first = 0
    following = 0
    previous = {}
    for cycle, key, beat, is_first, _ in sm.drain_schedule(completions, pm.record_words(num_tracks)):
        if is_first:
            first = max(first, cycle - done[key])
        else:
            following = max(following, cycle - previous[key])
        previous[key] = cycle
    return first, following


def climb(num_tracks, target, steps, seed):
    """Hill-climb the offsets towards the longest wait of one kind."""
    rng = random.Random(f"{num_tracks}-{target}-{seed}")
    limit = spread(num_tracks)
    offsets = [rng.randint(0, limit) for _ in range(REGIONS)]
    best = waits(offsets, num_tracks)[target]
    for _ in range(steps):
        trial = list(offsets)
        for _ in range(rng.randint(1, 4)):
            trial[rng.randrange(REGIONS)] = rng.choice((0, limit, rng.randint(0, limit)))
        score = waits(trial, num_tracks)[target]
        if score >= best:
            offsets, best = trial, score
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--num-tracks", type=int, action="append")
    parser.add_argument("--steps", type=int, default=4000)
    parser.add_argument("--seeds", type=int, default=2)
    args = parser.parse_args()

    for num_tracks in args.num_tracks or (14, 12, 6):
        worst = [0, 0]
        for target in (0, 1):
            for seed in range(args.seeds):
                found = climb(num_tracks, target, args.steps, seed)
                worst[target] = max(worst[target], found)
                print(f"  {num_tracks} tracks, {('first beat', 'next beat')[target]}, seed {seed}: {found} cycles",
                      flush=True)
        print(f"{num_tracks} tracks: worst wait {worst[0]} cycles to a first beat, {worst[1]} between beats")


if __name__ == "__main__":
    main()
