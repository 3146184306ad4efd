#!/usr/bin/env python3
import argparse
import random
import sys

from search import BINS, ONE, search_lane

SHIFT = 7
JITTER = 0.023
INTERVALS = 47
THRESHOLD = 0
MIN_COUNT = 16
ACCURACY = 0.01

# slow channels of the rated range at k = 7, 125 kbaud first
PERIODS = [17000.0, 18476.512, 21336.343, 24638.824, 28452.471]
# and one at the top of the histogram, whose run's window ends beyond bin 255 with every gap below bin 255,
# so that the ninth bit of the stored bin counts
TOP_PERIOD = 31000.0
TOP_LANE = len(PERIODS)
TOP_SEEDS = range(5000, 5200)


def draw(period, count, seed):
    # each boundary moves uniformly within the jitter, and the list closes on itself, so that it can repeat
    generator = random.Random(seed)
    bound = JITTER * period
    moves = [generator.uniform(-bound, bound) for _ in range(count)]
    return [round(period + moves[(i + 1) % count] - moves[i]) for i in range(count)]


def histogram(intervals):
    bins = [0] * BINS
    for interval in intervals:
        bins[min(interval >> SHIFT, BINS - 1)] += 1
    return bins


def error_of(result, period):
    return result.period / ONE / period - 1.0 if result.seeded else None


def main():
    parser = argparse.ArgumentParser(description="interval lists for the testbench's slow-rate search cases")
    parser.add_argument("--seeds", type=int, default=200, help="draws tried at each rate")
    args = parser.parse_args()

    # at each rate, the draw in which the five-bin window of release 1.3 misses by the most, among those in
    # which the runs of bins seed within half of the accuracy
    print(f"jitter uniform within {100 * JITTER:.1f}% of the period at each boundary, {INTERVALS} intervals, "
          f"k = {SHIFT}, threshold {THRESHOLD}, minimum count {MIN_COUNT}")
    status = 0
    for lane, period in enumerate(PERIODS):
        chosen = None
        for seed in range(1000 * lane, 1000 * lane + args.seeds):
            intervals = draw(period, INTERVALS, seed)
            bins = histogram(intervals)
            before = search_lane(bins, SHIFT, THRESHOLD, MIN_COUNT, window=True)
            after = search_lane(bins, SHIFT, THRESHOLD, MIN_COUNT)
            miss = error_of(before, period)
            seed_error = error_of(after, period)
            if seed_error is None or abs(seed_error) > ACCURACY / 2 or miss is None:
                continue
            if chosen is None or abs(miss) > abs(chosen[4]):
                chosen = (seed, intervals, before, after, miss, seed_error)
        if chosen is None or abs(chosen[4]) <= ACCURACY:
            print(f"ERROR no draw at {period} samples a bit")
            status = 1
            continue
        seed, intervals, before, after, miss, seed_error = chosen
        missed = f"{100 * miss:+.2f}%"
        print(f"// {period} samples a bit, draw {seed}: release 1.3 {missed}, runs {100 * seed_error:+.3f}%, "
              f"PERIOD 0x{after.period:08x}")
        print(f"slow_period[{lane}] = {period};")
        print(f"slow_expected[{lane}] = 32'h{after.period >> 16:04x}_{after.period & 0xFFFF:04x};")
        print(f"slow_intervals[{lane}] = '{{" + ", ".join(f"{x}.0" for x in intervals) + "};")

    chosen = None
    for seed in TOP_SEEDS:
        intervals = draw(TOP_PERIOD, INTERVALS, seed)
        if max(intervals) >> SHIFT >= BINS - 1:
            continue
        after = search_lane(histogram(intervals), SHIFT, THRESHOLD, MIN_COUNT)
        seed_error = error_of(after, TOP_PERIOD)
        if seed_error is not None and abs(seed_error) <= ACCURACY / 2 and after.peaks[0].bin >= BINS:
            chosen = (seed, intervals, after, seed_error)
            break
    if chosen is None:
        print(f"ERROR no draw at {TOP_PERIOD} samples a bit")
        return 1
    seed, intervals, after, seed_error = chosen
    print(f"// {TOP_PERIOD} samples a bit, draw {seed}: the run's window ends at bin {after.peaks[0].bin}, runs "
          f"{100 * seed_error:+.3f}%, PERIOD 0x{after.period:08x}")
    print(f"slow_period[{TOP_LANE}] = {TOP_PERIOD};")
    print(f"slow_expected[{TOP_LANE}] = 32'h{after.period >> 16:04x}_{after.period & 0xFFFF:04x};")
    print(f"slow_intervals[{TOP_LANE}] = '{{" + ", ".join(f"{x}.0" for x in intervals) + "};")
    return status


if __name__ == "__main__":
    sys.exit(main())
