import sys
from dataclasses import dataclass, field

ONE = 4096
HALF = 2048
BINS = 256
PEAKS_KEPT = 8
WINDOW = 5
CENTROID_BITS = 15
LOW_SHIFT = 2
LEVEL_SHIFT = 4
RUN_BIN_MIN = 8
GAP_BINS = 3
RUN_BINS = 64
RUN_CENTROID_BITS = 18
RATIO_BITS = 22
PERIOD_BITS = 27
SQUARES_BITS = 27
WEIGHT_SHIFT = 2
CENTROID_MIN = 2 * ONE
PERIOD_MIN = 4 * ONE
PERIOD_LOW = 16057
PERIOD_MAX = (1 << PERIOD_BITS) - 1
THRESHOLD_RESET = 16
MIN_COUNT_RESET = 64
TOLERANCE_RESET = 0x200
WIDE_TOLERANCE_MAX = ONE >> 2


@dataclass
class Peak:
    bin: int
    total: int
    moment: int
    quotient: int = 0
    centroid: int = 0
    ratio: int = 0
    spacing: int = 0
    multiple: int = 0
    fitted: bool = False


@dataclass
class Estimate:
    seeded: bool = False
    period: int = 0
    reason: str = ""
    peaks: list = field(default_factory=list)
    shortest: int = -1
    divisor: int = 0
    sum_products: int = 0
    sum_squares: int = 0
    interval: int = 0
    runs: bool = False


def divide(dividend, divisor, quotient_bits):
    # restoring division as the hardware runs it; the quotient must fit
    assert divisor > 0
    quotient = dividend // divisor
    assert quotient < (1 << quotient_bits)
    return quotient


def multiple_distance(ratio, divisor):
    fraction = (divisor * ratio) & (ONE - 1)
    return min(fraction, ONE - fraction)


def spacing_tolerance(spacing, divisor, tolerance):
    # a spacing of n unit intervals carries n times the error of the reference, so from n = 2 on (d * spacing
    # at 1.5 or more) the tolerance is doubled, up to a quarter of a unit interval. A larger setting is kept
    # as it is, so that a tolerance set to tell the candidates apart still does.
    if divisor * spacing < 3 * HALF:
        return tolerance
    return max(tolerance, min(tolerance << 1, WIDE_TOLERANCE_MAX))


def fitted_peaks(peaks):
    # of consecutive peaks with the same multiple, only the one with the largest total enters the fit, the
    # first on a tie. The others are the sparse flanks of its peak.
    kept = []
    for peak in peaks:
        if kept and kept[-1].multiple == peak.multiple:
            if peak.total > kept[-1].total:
                kept[-1] = peak
        else:
            kept.append(peak)
    for peak in kept:
        peak.fitted = True
    return kept


def find_window_peaks(bins, threshold):
    counts = [bins[b] & 0xFFFF for b in range(BINS - 1)] + [0]

    def count(b):
        return counts[b] if 0 <= b < BINS else 0

    peaks = []
    for b in range(BINS - 1):
        if len(peaks) == PEAKS_KEPT:
            break
        centre = count(b)
        if centre > threshold and centre > count(b - 1) and centre >= count(b + 1):
            window = [count(b - 2 + j) for j in range(WINDOW)]
            total = sum(window)
            moment = sum(j * window[j] for j in range(WINDOW))
            peaks.append(Peak(bin=b, total=total, moment=moment))
    return peaks


def find_run_peaks(bins, threshold):
    # a peak is a run of bins with at least one bin above the threshold. A run starts at a bin above the low
    # level, a quarter of the threshold, and ends at the fourth bin in a row at or below its level, without
    # that bin, or when its window reaches 64 bins. Its level is the low level or a sixteenth of its largest
    # bin so far, whichever is larger, so that the sparse flanks of a wide peak stay in it on both sides while
    # the tails of a tall peak do not join it to the next multiple. Three more bins at each end make the window.
    # Bins are pushed in order, bin 255 and the three after it as empty. The moment sums each count times its
    # distance from the window's last bin, its bin.
    # A run that ends on the empty bins after bin 254 may hold only the lower part of a multiple whose gaps
    # reach bin 255, so it is sent only where no run was sent before it.
    counts = [bins[b] & 0xFFFF for b in range(BINS - 1)] + [0] * (GAP_BINS + 1)
    low_level = threshold >> LOW_SHIFT
    peaks = []
    active = False
    before = [0] * GAP_BINS
    sent = 0

    def send(peak, qualified, cut):
        nonlocal sent
        if qualified and not (cut and sent):
            peaks.append(peak)
        sent += 1 if qualified else 0

    for b, count in enumerate(counts):
        above = count > low_level
        if active:
            above = count > max(low_level, largest >> LEVEL_SHIFT)
        if not active:
            if above:
                active = True
                offset = GAP_BINS
                low = 0
                largest = count
                qualified = count > threshold
                window = before + [count]
                total = sum(window)
                reverse = sum((GAP_BINS - i) * value for i, value in enumerate(window))
        elif not above and low == GAP_BINS:
            send(Peak(bin=b - 1, total=total, moment=reverse), qualified, b - 1 >= BINS - 1)
            active = False
        elif offset == RUN_BINS - 2:
            send(Peak(bin=b, total=total + count, moment=reverse + total), qualified or count > threshold,
                 b >= BINS - 1)
            active = False
        else:
            offset += 1
            low = 0 if above else low + 1
            largest = max(largest, count)
            qualified = qualified or count > threshold
            reverse += total
            total += count
        before = before[1:] + [count]
    return peaks[:PEAKS_KEPT]


def find_peaks(bins, threshold, window=False):
    # runs of neighbouring multiples merge below about 6 bins, and a five-bin window cannot hold a wide peak,
    # so a lane whose first window peak lies at bin 8 or above takes runs, and one below takes windows.
    # Returns the peaks and whether they are runs. window=True keeps the windows of release 1.3 at every bin
    window_peaks = find_window_peaks(bins, threshold)
    if window or not window_peaks or window_peaks[0].bin < RUN_BIN_MIN:
        return window_peaks, False
    return find_run_peaks(bins, threshold), True


def centroid_samples(peak, shift, runs):
    if not runs:
        peak.quotient = divide(peak.moment << 12, peak.total, CENTROID_BITS)
        bins_fixed = (peak.bin << 12) + peak.quotient - 2 * ONE
    else:
        peak.quotient = divide(peak.moment << 12, peak.total, RUN_CENTROID_BITS)
        bins_fixed = (peak.bin << 12) - peak.quotient
    assert bins_fixed >= 0
    peak.centroid = ((bins_fixed + HALF) << shift) - HALF
    assert peak.centroid < (1 << PERIOD_BITS)
    return peak.centroid


def search_lane(bins, shift, threshold=THRESHOLD_RESET, min_count=MIN_COUNT_RESET,
                tolerance=TOLERANCE_RESET, window=False):
    result = Estimate()
    peaks, runs = find_peaks(bins, threshold, window)
    result.peaks = peaks
    result.runs = runs
    for peak in peaks:
        centroid_samples(peak, shift, runs)

    if not peaks:
        result.reason = "no peak"
        return result
    if not any(peak.total >= min_count for peak in peaks):
        result.reason = "min count"
        return result

    # the first of equal shortest centroids is the reference
    shortest = 0
    for index, peak in enumerate(peaks):
        if peak.centroid < peaks[shortest].centroid:
            shortest = index
    result.shortest = shortest
    reference = peaks[shortest].centroid
    if reference < CENTROID_MIN:
        result.reason = "short centroid"
        return result

    # each peak is tested by its spacing from the one before, so an error in the reference does not grow
    # with the multiple. Centroids never decrease in peak order, so no spacing is negative.
    previous = 0
    for index, peak in enumerate(peaks):
        if index == shortest:
            peak.ratio = ONE
        else:
            peak.ratio = divide(peak.centroid << 12, reference, RATIO_BITS)
        peak.spacing = peak.ratio - previous
        previous = peak.ratio

    chosen = 0
    for divisor in range(1, 5):
        if all(multiple_distance(peak.spacing, divisor) <= spacing_tolerance(peak.spacing, divisor, tolerance)
               for peak in peaks):
            chosen = divisor
            break
    result.divisor = chosen
    if chosen == 0:
        result.reason = "no multiple"
        return result

    multiple = 0
    for peak in peaks:
        assert peak.spacing >= 0
        multiple += (chosen * peak.spacing + HALF) >> 12
        peak.multiple = multiple
    # each peak in the fit weighs four times the one below it. A centroid can be off by up to half a bin,
    # common to every peak where the gaps of each multiple sit at the same end of their bins, and divided by
    # its multiple that error is smallest for the highest multiples.
    for index, peak in enumerate(fitted_peaks(peaks)):
        result.sum_products += (peak.multiple * peak.centroid) << (WEIGHT_SHIFT * index)
        result.sum_squares += (peak.multiple * peak.multiple) << (WEIGHT_SHIFT * index)

    # both sums are halved together until the squares fit the divider
    while result.sum_squares >> SQUARES_BITS:
        result.sum_products >>= 1
        result.sum_squares >>= 1
    result.interval = divide(result.sum_products, result.sum_squares, PERIOD_BITS)

    if result.interval < PERIOD_LOW:
        result.reason = "below range"
        return result
    result.seeded = True
    result.period = max(result.interval, PERIOD_MIN)
    return result


def main(arguments):
    if len(arguments) < 2:
        print("usage: search.py BINS_FILE SHIFT [THRESHOLD MIN_COUNT TOLERANCE]")
        return 2
    with open(arguments[0]) as handle:
        bins = [int(word, 0) for word in handle.read().split()]
    if len(bins) != BINS:
        print(f"expected {BINS} bin counts, read {len(bins)}")
        return 2
    settings = [int(word, 0) for word in arguments[1:]]
    result = search_lane(bins, *settings)
    for peak in result.peaks:
        print(f"peak bin {peak.bin} total {peak.total} moment {peak.moment} "
              f"centroid {peak.centroid / ONE:.6f} ratio {peak.ratio / ONE:.6f} spacing {peak.spacing / ONE:.6f} "
              f"multiple {peak.multiple}{'' if peak.fitted else ' not fitted'}")
    if result.seeded:
        print(f"seeded period {result.period} ({result.period / ONE:.6f} samples)")
    else:
        print(f"no estimate ({result.reason})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
