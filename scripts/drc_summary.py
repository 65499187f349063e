#!/usr/bin/env python3
"""Summarise a detailed router's violation report (5_route_drc.rpt and its
per-pass copies) by type and layer, and by place on the die in bins.

    drc_summary.py REPORT [--bin UM] [--top N]

Every violation block of the report must parse ('violation type:' then a
'bbox = (x, y) - (x, y) on Layer L' line); a block that does not stops the
script with an error, and so does an empty or missing report."""
import argparse
import collections
import re
import sys

BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def parse(path):
    violations = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if line.startswith("violation type:"):
                if kind is not None:
                    sys.exit(f"{path}:{number}: violation '{kind}' has no bbox line")
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("bbox"):
                match = BBOX.match(line)
                if not match or kind is None:
                    sys.exit(f"{path}:{number}: unparsed line: {line}")
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                violations.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
    if kind is not None:
        sys.exit(f"{path}: last violation '{kind}' has no bbox line")
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    violations = parse(args.report)
    print(f"{args.report}: {len(violations)} violations")
    by_kind = collections.Counter((v[0], v[1]) for v in violations)
    print("by type and layer:")
    for (kind, layer), count in by_kind.most_common(args.top):
        print(f"  {count:7d}  {layer:4s} {kind}")
    by_bin = collections.Counter((int(v[2] // args.bin), int(v[3] // args.bin)) for v in violations)
    print(f"by {args.bin:g} um bin (x, y of the lower left corner):")
    for (bx, by), count in by_bin.most_common(args.top):
        print(f"  {count:7d}  ({bx * args.bin:7.1f}, {by * args.bin:7.1f})")
    by_y = collections.Counter(int(v[3] // args.bin) for v in violations)
    print("by row of bins in y:")
    for by in sorted(by_y):
        print(f"  {by_y[by]:7d}  y {by * args.bin:7.1f} to {(by + 1) * args.bin:7.1f}")


if __name__ == "__main__":
    main()
