"""Endpoint setup slack of two parasitic views of one routed block, compared.

Usage: correlate.py ESTIMATED EXTRACTED
Each file has one 'endpoint slack_ps' line per endpoint under 200 ps of slack.
"""
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"correlate: {path}:{number} is not 'endpoint slack': {line!r}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"correlate: no endpoints in {path}")
    return slacks


estimated = read(sys.argv[1])
extracted = read(sys.argv[2])
common = sorted(set(estimated) & set(extracted))
if len(common) < 100:
    sys.exit(f"correlate: only {len(common)} endpoints in both views")
worst = sorted(common, key=lambda name: extracted[name])[:200]
for label, names in (("all common endpoints", common), ("200 worst extracted", worst)):
    shifts = sorted(extracted[name] - estimated[name] for name in names)
    print(f"correlate: {label} ({len(names)}): extracted minus estimated slack "
          f"mean {statistics.mean(shifts):+.1f} ps, median {statistics.median(shifts):+.1f} ps, "
          f"10th percentile {shifts[len(shifts) // 10]:+.1f} ps, worst {shifts[0]:+.1f} ps")
print(f"correlate: worst slack estimated {min(estimated.values()):+.1f} ps, "
      f"extracted {min(extracted.values()):+.1f} ps")
