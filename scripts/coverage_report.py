#!/usr/bin/env python3
"""Line and branch coverage for each level from a merged Verilator coverage file."""

import argparse
import collections
import json
import re
import sys

# Verilator's line points are statement blocks and case items; its branch points are the arms of
# each if and ?:. Case items count as branches too.
BRANCH_KINDS = re.compile(r"^case")
ENTRY = re.compile(r"^C '(.*)' (\d+)\s*$")


def read_points(path):
    """{(file, line, column, comment, kind): count} over every instance, and the lines each point spans."""
    counts = collections.Counter()
    spans = {}
    with open(path) as data:
        for number, text in enumerate(data, 1):
            if text.startswith("#") or not text.strip():
                continue
            match = ENTRY.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            page = fields.get("page", "")
            if not page.startswith(("v_line/", "v_branch/")):
                continue
            for key in ("f", "l", "o"):
                if key not in fields:
                    raise ValueError(f"{path}:{number}: point without '{key}'")
            kind = "branch" if page.startswith("v_branch/") or BRANCH_KINDS.match(fields["o"]) else "line"
            key = (fields["f"], int(fields["l"]), fields.get("n", "0"), fields["o"], kind)
            counts[key] += int(match.group(2))
            lines = set()
            for part in fields.get("S", fields["l"]).split(","):
                low, _, high = part.partition("-")
                lines.update(range(int(low), int(high or low) + 1))
            spans[key] = lines
    return counts, spans


def summarise(counts, spans, files):
    lines_seen, lines_hit = set(), set()
    branches = [0, 0]
    modules = collections.defaultdict(lambda: [0, 0, 0, 0])
    for key, count in counts.items():
        source = key[0]
        if source not in files:
            continue
        is_branch = key[4] == "branch"
        for line in spans[key]:
            lines_seen.add((source, line))
            if count:
                lines_hit.add((source, line))
        if is_branch:
            branches[0] += 1
            branches[1] += 1 if count else 0
            modules[source][2] += 1
            modules[source][3] += 1 if count else 0
    for source, line in lines_seen:
        modules[source][0] += 1
        modules[source][1] += 1 if (source, line) in lines_hit else 0
    return len(lines_seen), len(lines_hit), branches[0], branches[1], modules


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="merged coverage.dat")
    parser.add_argument("--level", action="append", required=True, help="NAME=designs/NAME.json")
    parser.add_argument("--limit", type=float, default=90.0)
    parser.add_argument("--uncovered", help="write every point that no run reached")
    args = parser.parse_args()

    try:
        counts, spans = read_points(args.data)
    except (OSError, ValueError) as error:
        print(f"coverage_report: {error}")
        return 1
    if not counts:
        print(f"coverage_report: no line coverage in {args.data}")
        return 1

    failed = False
    known = {key[0] for key in counts}
    for level in args.level:
        name, _, design = level.partition("=")
        try:
            files = set(json.load(open(design))["files"])
        except (OSError, ValueError, KeyError) as error:
            print(f"coverage_report: cannot read the files of {design}: {error}")
            return 1
        # Files without a procedure or branch have no point; sign-off holds them to toggle coverage.
        missing = sorted(source for source in files if source not in known)
        if missing:
            print(f"{name}: no line or branch point in {', '.join(missing)}")
        lines, lines_hit, branches, branches_hit, modules = summarise(counts, spans, files)
        line_share = percent(lines_hit, lines)
        branch_share = percent(branches_hit, branches)
        print(f"{name}: lines {lines_hit}/{lines} ({line_share:.1f}%), "
              f"branches {branches_hit}/{branches} ({branch_share:.1f}%)")
        ranked = sorted(modules.items(), key=lambda item: (percent(item[1][1], item[1][0]) +
                                                           percent(item[1][3], item[1][2]) if item[1][2] else 200))
        for source, (total, hit, branch_total, branch_hit) in ranked[:5]:
            print(f"  {source:32} lines {percent(hit, total):5.1f}%  branches "
                  f"{percent(branch_hit, branch_total):5.1f}% ({branch_total - branch_hit} arms missed)")
        if line_share < args.limit or branch_share < args.limit:
            print(f"FAIL: {name} is below {args.limit:.0f}%")
            failed = True

    if args.uncovered:
        with open(args.uncovered, "w") as report:
            for key in sorted(counts):
                if counts[key] == 0:
                    report.write(f"{key[0]}:{key[1]}:{key[2]} {key[3]}\n")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
