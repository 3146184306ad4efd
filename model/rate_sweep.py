#!/usr/bin/env python3
import argparse
import json
import math
import os
import multiprocessing
import sys

from channel import Channel
from gen_cases import LANES, THIRD
from lane import BIN_SHIFT, CTRL, ONE, Lane
from search import BINS, search_lane

SAMPLE_RATE_MHZ = 133.0 * 16
CLEAR_WORDS = 300
DRAIN_WORDS = 3
SEEDS = 4
ACCURACY = 0.01
INTERVALS = 1000
MIN_WORDS = 10000
WINDOW_BINS = 3
WORD_SAMPLES = 16
GAP_LIMIT = 65535
COUNT_LIMIT = 65535
LAST_BIN = BINS - 2
SHIFT_MAX = 7

# uniform jitter within +-J samples in the testbench's workload run, and in its idle run at 4,300 samples a bit
BENCH_PERIODS = [4.0, 4.7, 5.3, 6.7, 8.3, 10.3, 13.1, 16.7, 21.3, 27.3, 33.3, 45.3, 60.7, 80.3, 100.0, 4300.0]
BENCH_JITTER = [0.2, 0.25, 0.25, 0.3, 0.4, 0.6, 0.8, 1.0, 1.2, 1.5, 2.0, 4.0, 4.0, 8.0, 8.0, 100.0]

REASONS = {"no peak": "np", "min count": "mc", "short centroid": "sc", "no multiple": "nm", "below range": "br"}


def model_table():
    # the lane vectors' gaussian jitter, averaged where one period has several
    points = {}
    for spec in LANES + [spec["second"] for spec in LANES if "second" in spec] + [spec for spec in THIRD if spec]:
        points.setdefault(spec["period"], []).append(spec.get("jitter", 0.0))
    periods = sorted(points)
    return periods, [sum(points[period]) / len(points[period]) for period in periods]


# beyond the slowest channel of a table the jitter keeps its share of the period
def interpolate(periods, values, period):
    if period >= periods[-1]:
        return values[-1] * period / periods[-1]
    if period <= periods[0]:
        return values[0]
    for index in range(1, len(periods)):
        if period <= periods[index]:
            low, high = periods[index - 1], periods[index]
            share = (period - low) / (high - low)
            return values[index - 1] + share * (values[index] - values[index - 1])
    raise ValueError(period)


# the jitter of a channel as (distribution, width in samples for the table, argument for Channel, bound)
def jitter_of(profile, period):
    if profile == "bench":
        width = interpolate(BENCH_PERIODS, BENCH_JITTER, period)
        return "uniform", width, width / math.sqrt(3.0), width
    if profile == "model":
        periods, values = model_table()
        sigma = interpolate(periods, values, period)
        return "gaussian", sigma, sigma, min(4.0 * sigma, 0.45 * period)
    width = float(profile) * period
    return "uniform", width, width / math.sqrt(3.0), width


def allowed_shifts(period, bound):
    # the longest one-interval gap must stay below bin 255, and the next multiple outside the five-bin window
    longest = math.ceil(period + 2.0 * bound)
    return [k for k in range(SHIFT_MAX + 1) if longest >> k <= LAST_BIN and period / (1 << k) >= WINDOW_BINS]


def words_for(period, intervals=INTERVALS):
    # random bits change at half the boundaries, so a word ends about 8 / period intervals
    return max(MIN_WORDS, math.ceil(intervals * period / 8.0))


def histogram_of(period, shift, seed, profile, intervals):
    distribution, width, argument, bound = jitter_of(profile, period)
    channel = Channel(period, seed=seed, jitter=argument, distribution=distribution)
    lane = Lane(edge_slots=2)
    lane.write(BIN_SHIFT, shift)
    lane.write(CTRL, 1)
    for _ in range(CLEAR_WORDS):
        lane.step(0)
    if lane.clearing:
        raise RuntimeError("histogram still clearing")
    words = words_for(period, intervals)
    for _ in range(words):
        lane.step(channel.word())

    # frozen before the last updates land, so that no idle word adds an interval
    lane.freeze(True)
    for _ in range(DRAIN_WORDS):
        lane.step(channel.word())
    if lane.hist_sat:
        raise RuntimeError("a bin saturated")
    return [lane.read_clear(b) for b in range(BINS)]


def histogram_direct(period, shift, seed, profile, intervals):
    # the same histogram as histogram_of, computed from the channel's bit boundaries instead of word by word:
    # a sample takes the bit of the last boundary at or before it, an edge is a sample whose bit differs
    # from the sample before (the lane's idle level 0 before the first word), and the lane counts, for each
    # word with edges, the interval from the last edge of the word with edges before it to the word's first
    # edge, up to 65,535 samples, into bin min(interval >> k, 255). The first word with edges after the
    # clear has no interval. The search is frozen three words before the last, so the last three words add
    # nothing. --check-direct holds it to histogram_of.
    distribution, width, argument, bound = jitter_of(profile, period)
    channel = Channel(period, seed=seed, jitter=argument, distribution=distribution)
    words = words_for(period, intervals)
    counted_end = (words - DRAIN_WORDS) * WORD_SAMPLES
    bins = [0] * BINS
    level = 0
    last_edge = None
    word_first = None
    word_last = None
    word = None

    def close_word():
        nonlocal last_edge
        if word is None:
            return
        if last_edge is not None and word * WORD_SAMPLES < counted_end:
            interval = min(word_first - last_edge, GAP_LIMIT)
            bins[min(interval >> shift, BINS - 1)] += 1
            if bins[min(interval >> shift, BINS - 1)] == COUNT_LIMIT:
                raise RuntimeError("a bin saturated")
        last_edge = word_last

    def first_sample(index):
        boundary = channel._boundary(index)
        return 0 if boundary == -math.inf else max(0, math.ceil(boundary))

    # boundary 0 starts bit 0 before the first sample
    index = 0
    while True:
        sample = first_sample(index)
        # the sample sees the last of the boundaries that fall at or before it
        while first_sample(index + 1) <= sample:
            index += 1
        if sample >= words * WORD_SAMPLES:
            break
        bit = channel.bits[index]
        if bit != level:
            level = bit
            if word != sample // WORD_SAMPLES:
                close_word()
                word = sample // WORD_SAMPLES
                word_first = sample
            word_last = sample
        index += 1
    close_word()
    return bins


def run_point(task, bins=None):
    period, shift, seed, profile, intervals, window, source = task
    try:
        if bins is None and source == "direct":
            bins = histogram_direct(period, shift, seed, profile, intervals)
        elif bins is None:
            bins = histogram_of(period, shift, seed, profile, intervals)
            if source == "check" and histogram_direct(period, shift, seed, profile, intervals) != bins:
                raise AssertionError("the direct histogram differs from the lane's")
        words = words_for(period, intervals)
        result = search_lane(bins, shift, window=window)
        first = result.peaks[0].centroid / ONE / period - 1.0 if result.peaks else None
        error = result.period / ONE / period - 1.0 if result.seeded else None
        return dict(task=task, words=words, seeded=result.seeded, error=error, reason=result.reason, first=first,
                    fault=None, bins=bins)
    except Exception as fault:
        return dict(task=task, fault=f"{type(fault).__name__}: {fault}")


def in_rule(period, shift, args):
    low = args.k0_low if shift == 0 else args.window[0]
    return low <= period / (1 << shift) <= args.window[1]


def rate_grid(low, fine_high, fine_step, per_decade, high):
    rates = []
    steps = round((fine_high - low) / fine_step)
    rates += [round(low + i * fine_step, 6) for i in range(steps + 1)]
    decades = math.log10(high / fine_high)
    for i in range(1, math.floor(decades * per_decade + 1e-9) + 1):
        rates.append(round(fine_high * 10 ** (i / per_decade), 3))
    if rates[-1] < high:
        rates.append(high)
    return rates


def span_rates(low, high, step):
    low, high = float(low), float(high)
    if step.endswith("%"):
        ratio = 1.0 + float(step[:-1]) / 100.0
        count = math.floor(math.log(high / low) / math.log(ratio) + 1e-9)
        rates = [round(low * ratio ** i, 2) for i in range(count + 1)]
    else:
        count = round((high - low) / float(step))
        rates = [round(low + i * float(step), 4) for i in range(count + 1)]
    return rates if rates[-1] >= high else rates + [high]


def slowest_rate(profile):
    # the longest unit interval whose one-interval gaps all stay below bin 255 at k = 7
    limit = ((LAST_BIN + 1) << SHIFT_MAX) - 1
    period = float(limit)
    while math.ceil(period + 2.0 * jitter_of(profile, period)[3]) > limit:
        period = math.floor(period * 0.999)
    while math.ceil(period + 1 + 2.0 * jitter_of(profile, period + 1)[3]) <= limit:
        period += 1
    return period, limit


def entry(result):
    if result["fault"]:
        return "ERROR"
    if not result["seeded"]:
        return REASONS.get(result["reason"], result["reason"])
    text = f"{100.0 * result['error']:+.2f}"
    return text if abs(result["error"]) <= ACCURACY else text + "*"


def main():
    parser = argparse.ArgumentParser(description="search seeding over the rated baud range, reference model")
    parser.add_argument("--jitter", default="bench", help="bench, model, or a uniform bound as a fraction of the period")
    parser.add_argument("--seeds", type=int, default=SEEDS)
    parser.add_argument("--intervals", type=int, default=INTERVALS, help="intervals counted at slow rates")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--fine-step", type=float, default=0.1)
    parser.add_argument("--fine-high", type=float, default=16.0)
    parser.add_argument("--per-decade", type=int, default=16)
    parser.add_argument("--rates", type=float, nargs="*", help="these periods in samples instead of the grid")
    parser.add_argument("--span", nargs=3, metavar=("LOW", "HIGH", "STEP"),
                        help="periods from LOW to HIGH samples instead of the grid, STEP samples apart, or STEP%% "
                        "apart as in 1%%, with HIGH added where the steps miss it")
    parser.add_argument("--shifts", type=int, nargs="*", help="these k instead of every k that a rate allows")
    parser.add_argument("--search", choices=["run", "window"], default="run",
                        help="the search's peaks: runs of bins (release 1.4) or the five-bin window (release 1.3)")
    parser.add_argument("--window", type=float, nargs=2, default=[9.0, 25.0],
                        help="unit interval in bins for which k is summarized")
    parser.add_argument("--k0-low", type=float, default=8.0,
                        help="lower end of the window at k = 0, where a bin is one sample")
    parser.add_argument("--inside", action="store_true", help="run only the k that place the unit interval in the window")
    parser.add_argument("--direct", action="store_true", help="histograms from the channel's boundaries, which "
                        "--check-direct holds equal to the lane's, instead of the lane model word by word")
    parser.add_argument("--check-direct", action="store_true", help="run the lane model and the direct histogram "
                        "on every channel, and count a channel where they differ as a run that could not run")
    parser.add_argument("--bins", help="folder that keeps each run's histogram, so that a later sweep of the same "
                        "channels runs only the search")
    args = parser.parse_args()
    if args.jitter not in ("bench", "model"):
        try:
            float(args.jitter)
        except ValueError:
            parser.error(f"jitter {args.jitter} is neither bench, model nor a number")

    slowest, limit = slowest_rate(args.jitter)
    rates = args.rates or (span_rates(*args.span) if args.span else
                           rate_grid(8.0, args.fine_high, args.fine_step, args.per_decade, slowest))
    print(f"search {args.search}, jitter {args.jitter}, {args.seeds} seeds, words max({MIN_WORDS}, {args.intervals} x period / 8), "
          f"seeded within {100 * ACCURACY:.0f}% at the reset search settings")
    print(f"slowest rate: gaps below bin 255 at k = 7 up to {limit} samples, {slowest:.0f} samples a bit "
          f"({SAMPLE_RATE_MHZ / slowest * 1000:.1f} kbaud) with this jitter")
    print("cells: error of the seed in %, * beyond the accuracy, or no estimate: np no peak, mc min count, "
          "sc short centroid, nm no multiple, br below range")

    window = args.search == "window"
    source = "check" if args.check_direct else "direct" if args.direct else "lane"
    print(f"histograms: {dict(lane='the lane model', direct='direct from the boundaries', check='the lane model, each held equal to the direct one')[source]}")
    tasks = []
    rows = []
    unrun = []
    for period in rates:
        bound = jitter_of(args.jitter, period)[3]
        shifts = allowed_shifts(period, bound)
        if args.shifts is not None:
            shifts = [k for k in args.shifts if k in shifts]
        if args.inside:
            shifts = [k for k in shifts if in_rule(period, k, args)]
        if not shifts:
            unrun.append(period)
        for shift in shifts:
            rows.append((period, shift))
            tasks += [(period, shift, seed, args.jitter, args.intervals, window, source) for seed in range(args.seeds)]

    # histograms are kept by channel, and the search runs afresh on each
    stored = {}
    store = None
    if args.bins:
        os.makedirs(args.bins, exist_ok=True)
        store = os.path.join(args.bins, f"{args.jitter}_{args.intervals}.json")
        if os.path.exists(store):
            with open(store) as handle:
                stored = json.load(handle)

    def key(task):
        return f"{float(task[0])!r} {task[1]} {task[2]}"

    results = {task: run_point(task, stored[key(task)]) for task in tasks if key(task) in stored}

    # longest runs first, so that the pool ends together
    ordered = sorted((task for task in tasks if key(task) not in stored), key=lambda task: -words_for(task[0], args.intervals))
    with multiprocessing.Pool(max(1, min(args.jobs, 4))) as pool:
        for result in pool.imap_unordered(run_point, ordered):
            results[result["task"]] = result
            if "bins" in result:
                stored[key(result["task"])] = result["bins"]
    if store:
        with open(store + ".new", "w") as handle:
            json.dump(stored, handle)
        os.replace(store + ".new", store)

    header = f"{'samples':>9} {'Mbaud':>8} {'jitter':>7} {'k':>2} {'words':>8} {'centroid':>8}  " + \
             " ".join(f"{'seed ' + str(seed):>7}" for seed in range(args.seeds)) + "  result"
    print(header)
    failed_rows = []
    faults = []
    for period, shift in rows:
        outcome = [results[(period, shift, seed, args.jitter, args.intervals, window, source)] for seed in range(args.seeds)]
        faults += [result for result in outcome if result["fault"]]
        good = sum(1 for result in outcome if not result["fault"] and result["seeded"]
                   and abs(result["error"]) <= ACCURACY)
        firsts = [result["first"] for result in outcome if not result["fault"] and result["first"] is not None]
        centroid = f"{100.0 * sum(firsts) / len(firsts):+.2f}" if firsts else "-"
        verdict = "pass" if good == args.seeds else f"FAIL {args.seeds - good}/{args.seeds}"
        if good < args.seeds:
            failed_rows.append((period, shift, args.seeds - good))
        width = jitter_of(args.jitter, period)[1]
        words = outcome[0].get("words", words_for(period, args.intervals))
        print(f"{period:9.3f} {SAMPLE_RATE_MHZ / period:8.3f} {width:7.3f} {shift:2d} {words:8d} {centroid:>8}  " +
              " ".join(f"{entry(result):>7}" for result in outcome) + f"  {verdict}")

    for result in faults:
        print(f"ERROR {result['task'][:3]}: {result['fault']}")
    for period in unrun:
        print(f"ERROR {period}: no k places its one-interval gaps below bin 255 with the next multiple outside the window")

    # consecutive rates with the same outcome share a line
    failed = {(period, shift) for period, shift, count in failed_rows}
    print("passing k of the allowed k, by rate")
    groups = []
    for period in rates:
        allowed = tuple(shift for p, shift in rows if p == period)
        passing = tuple(shift for shift in allowed if (period, shift) not in failed)
        if groups and groups[-1][2:] == [passing, allowed]:
            groups[-1][1] = period
        else:
            groups.append([period, period, passing, allowed])
    for first, last, passing, allowed in groups:
        span = f"{first:g}" if first == last else f"{first:g} to {last:g}"
        print(f"{span:>20}: k {' '.join(map(str, passing)) or 'none'} of {' '.join(map(str, allowed))}")

    print("failing rates by k, with the unit interval in bins")
    for shift in sorted({shift for period, shift in rows}):
        measured = [period for period, k in rows if k == shift]
        failing = [period for period in measured if (period, shift) in failed]
        errors = [(abs(result["error"]), result["error"], result["task"]) for result in results.values()
                  if result["task"][1] == shift and not result["fault"] and result["seeded"]]
        worst = max(errors) if errors else None
        print(f"k {shift}: {len(measured)} rates from {measured[0]:g} to {measured[-1]:g}, {len(failing)} failing"
              + "".join(f", {period:g} ({period / (1 << shift):.1f})" for period in failing)
              + (f", worst seed {100 * worst[1]:+.2f}% at {worst[2][0]:g} seed {worst[2][2]}" if worst else ""))
    dead = [f"{first:g}" if first == last else f"{first:g} to {last:g}"
            for first, last, passing, allowed in groups if not passing]
    print(f"rates with no passing k: {', '.join(dead) or 'none'}")

    # the choice of k that the specification gives, held to these runs
    low_bins, high_bins = args.window
    inside = [(period, shift) for period, shift in rows if in_rule(period, shift, args)]
    missed = [pair for pair in inside if pair in failed]
    uncovered = [period for period in rates if all(pair[0] != period for pair in inside)]
    print(f"k with the unit interval at {low_bins:g} to {high_bins:g} bins ({args.k0_low:g} to {high_bins:g} at k = 0): "
          f"{len(inside) - len(missed)} of "
          f"{len(inside)} rate and k pairs pass" + "".join(f", {period:g} at k {shift} fails" for period, shift in missed)
          + (f", no such k at {len(uncovered)} rates from {uncovered[0]:g} to {uncovered[-1]:g}" if uncovered else ""))
    points = len(tasks)
    bad = sum(count for period, shift, count in failed_rows) - len(faults)
    status = "FAIL" if faults or unrun else "DONE"
    print(f"{status} rate sweep: {len(rates)} rates from {rates[0]:g} to {rates[-1]:g} samples a bit, "
          f"{len(rows)} rate and k pairs, {points} runs, {points - bad - len(faults)} seeded within "
          f"{100 * ACCURACY:.0f}%, {bad} not, {len(faults) + len(unrun)} could not run")
    return 1 if faults or unrun else 0


if __name__ == "__main__":
    sys.exit(main())
