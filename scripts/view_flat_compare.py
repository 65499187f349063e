#!/usr/bin/env python3
import argparse
import re
import sys

# CLASSES
# The tile's clock pin is no data endpoint, and the view's supply pins have no net; both are left out.
CLASSES = [
    ("fill", "input", r"fill_(valid|kind|addr|data)"),
    ("cfg", "input", r"cfg_\w+"),
    ("drain_credit", "input", r"drain_credit"),
    ("rst_n", "input", r"rst_n"),
    ("test and scan", "input", r"test_mode|scan_en|scan_in"),
    ("drain", "output", r"drain_(valid|data|row|last)"),
    ("fill_credit", "output", r"fill_credit"),
    ("stat", "output", r"stat_\w+"),
    ("err", "output", r"err_\w+"),
    ("scan_out", "output", r"scan_out"),
]
LEFT_OUT = {"clk", "VDD", "VSS"}

# Each check: its name, the corner's tables, and the column of the slack.
CHECKS = [("setup SS", "slow", 4), ("hold SS", "slow", 6), ("hold FF", "fast", 6)]


def classify(port, direction):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, side, pattern in CLASSES:
        if side == direction and re.fullmatch(pattern, base):
            return name
    return None


def read_table(path, errors):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        errors.append(f"cannot read {path}: {error.strerror}")
        return rows
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 8:
            errors.append(f"{path}:{number}: unparsed line")
            continue
        if fields[1] not in LEFT_OUT:
            rows[(fields[0], fields[1])] = fields
    if not rows:
        errors.append(f"{path}: no tile pin")
    return rows


def slack(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views sessions' tables")
    parser.add_argument("--flat", required=True, help="folder of the flat sessions' tables")
    parser.add_argument("--limit", type=float, default=5.0, help="largest optimism of a view, ps")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    errors = []
    tables = {}
    for side, folder in (("views", options.views), ("flat", options.flat)):
        for corner in ("slow", "fast"):
            tables[side, corner] = read_table(f"{folder}/func.{corner}.tile_pins", errors)
    pins = set(tables["views", "slow"])
    for key, table in tables.items():
        if set(table) != pins:
            missing = sorted(pins - set(table)) + sorted(set(table) - pins)
            errors.append(f"{key[0]} {key[1]}: tile pins differ from views slow, first {'/'.join(missing[0])}")
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        print("view_flat: FAIL")
        return 1

    # COMPARISON
    # A difference is the view's slack less the flat one, so a positive figure is the view's optimism.
    out = []
    failures = []
    unclassified = []
    summary = []
    for check, corner, column in CHECKS:
        worst_by_class = {}
        flat_only = []
        view_only = []
        over = []
        for key in sorted(pins):
            view_row = tables["views", corner][key]
            flat_row = tables["flat", corner][key]
            tile, port, direction = view_row[0], view_row[1], view_row[2]
            group = classify(port, direction)
            if group is None:
                if check == CHECKS[0][0]:
                    unclassified.append(f"{tile}/{port}")
                continue
            entry = worst_by_class.setdefault(group, {"pins": 0, "compared": 0, "worst": None})
            entry["pins"] += 1
            view, flat = slack(view_row[column]), slack(flat_row[column])
            if view is None and flat is None:
                continue
            if view is None:
                flat_only.append((f"{tile}/{port}", flat))
                continue
            if flat is None:
                view_only.append((f"{tile}/{port}", view))
                continue
            entry["compared"] += 1
            difference = view - flat
            if entry["worst"] is None or difference > entry["worst"][0]:
                entry["worst"] = (difference, f"{tile}/{port}", view, flat, flat_row[column + 1])
            if difference > options.limit:
                over.append((difference, f"{tile}/{port}"))

        out.append(f"{check}: view slack less flat slack at each tile pin, ps")
        out.append(f"{'class':<14} {'pins':>5} {'timed':>5} {'worst':>7} {'view':>8} {'flat':>8}  pin (flat leaf)")
        worst_all = None
        for group, _, _ in CLASSES:
            entry = worst_by_class.get(group)
            if entry is None:
                out.append(f"{group:<14} {0:>5}")
                continue
            if entry["worst"] is None:
                out.append(f"{group:<14} {entry['pins']:>5} {entry['compared']:>5} {'-':>7}")
                continue
            difference, pin, view, flat, leaf = entry["worst"]
            out.append(f"{group:<14} {entry['pins']:>5} {entry['compared']:>5} {difference:>7.1f} {view:>8.1f} {flat:>8.1f}"
                       f"  {pin} ({leaf})")
            if worst_all is None or difference > worst_all[0]:
                worst_all = (difference, pin)
        out.append(f"{len(over)} pins over {options.limit:g} ps; {len(flat_only)} timed flat only; "
                   f"{len(view_only)} timed in the view only")
        for pin, flat in flat_only[:10]:
            out.append(f"  timed flat only: {pin} {flat:.1f}")
        for pin, view in view_only[:10]:
            out.append(f"  timed in the view only: {pin} {view:.1f}")
        out.append("")

        label = check.replace(" ", "_").lower()
        if worst_all is None:
            failures.append(f"{check}: no tile pin timed on both sides")
            summary.append(f"{label}_worst_ps - {label}_pin -")
        else:
            summary.append(f"{label}_worst_ps {worst_all[0]:.1f} {label}_pin {worst_all[1]}")
        summary.append(f"{label}_over {len(over)} {label}_flat_only {len(flat_only)} {label}_view_only {len(view_only)}")
        if over:
            worst = max(over)
            failures.append(f"{check}: {len(over)} tile pins where the view reads over {options.limit:g} ps more slack"
                            f" than flat, worst {worst[1]} {worst[0]:.1f} ps")
        if flat_only:
            failures.append(f"{check}: {len(flat_only)} tile pins timed flat and not by the view, first {flat_only[0][0]}")
        if view_only:
            failures.append(f"{check}: {len(view_only)} tile pins timed by the view and not flat, first {view_only[0][0]}")

    if unclassified:
        failures.append(f"{len(unclassified)} tile pins in no class, first {unclassified[0]}")

    with open(options.report, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))
    print("view_flat " + " ".join(summary))
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"view_flat: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
