import sys


def worst_slack(path):
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[0] == "wns_ns":
                return float(words[1])
    sys.exit(f"no wns_ns line in {path}")


# prints worse when the round ended with a worse setup slack than it began, kept when not; a report that
# cannot be read exits 1
before = worst_slack(sys.argv[1])
after = worst_slack(sys.argv[2])
print(f"{'worse' if after < before else 'kept'}: setup {before:.3f} ns before the round, {after:.3f} ns after")
