#!/usr/bin/env python3
"""Merge the tile's timing models written at several input slews into one view.

write_timing_model gives scalar setup and hold arcs at the one input transition
of its session. The arcs of each model go into a table over the constrained
pin's transition, and each arc grows by the share of the tile's own derates
that views.tcl measured for its pin, since the top's derates do not reach
constraint arcs.
"""

import argparse
import re
import sys

CHECKS = ("setup_rising", "hold_rising")
TEMPLATE = "mxu_tile_input_slew"


def blocks(text, head):
    """Yield (start, end) of every group whose header matches head, braces balanced."""
    for match in re.finditer(head, text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match, match.start(), index + 1
                    break
        else:
            raise SystemExit(f"view_tables: unbalanced braces after {match.group(0)!r}")


def constraint_arcs(text):
    """Every input pin's setup and hold values: {(pin, check, edge): (value, span)}."""
    arcs = {}
    for pin_match, start, end in blocks(text, r'pin\("([^"]+)"\)\s*\{'):
        body = text[start:end]
        if "direction : input;" not in body:
            continue
        for _, timing_start, timing_end in blocks(body, r"timing\(\)\s*\{"):
            group = body[timing_start:timing_end]
            check = re.search(r"timing_type : (\w+);", group)
            if not check or check.group(1) not in CHECKS:
                continue
            for edge in ("rise", "fall"):
                value = re.search(edge + r'_constraint\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\);\s*\}', group)
                if not value:
                    raise SystemExit(f"view_tables: {pin_match.group(1)} {check.group(1)} has no scalar {edge} constraint")
                span = (start + timing_start + value.start(), start + timing_start + value.end())
                arcs[(pin_match.group(1), check.group(1), edge)] = (float(value.group(1)), span)
    return arcs


def read_deltas(path):
    deltas = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                raise SystemExit(f"view_tables: {path}:{number}: expected slew pin check edge delta")
            slew, pin, check, edge, delta = fields
            deltas[(float(slew), pin, check, edge)] = float(delta)
    return deltas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", required=True, metavar="SLEW=FILE",
                        help="a model and the input transition it was written at (ps)")
    parser.add_argument("--deltas", required=True, help="derate share per slew, pin, check and edge (ps)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = []
    for entry in args.model:
        slew, path = entry.split("=", 1)
        with open(path) as handle:
            models.append((float(slew), handle.read()))
    models.sort()
    if len(models) < 2:
        raise SystemExit("view_tables: at least two slews are needed for a table")
    slews = [slew for slew, _ in models]
    deltas = read_deltas(args.deltas)

    base = models[-1][1]
    arcs = [constraint_arcs(text) for _, text in models]
    keys = set(arcs[-1])
    if not keys:
        raise SystemExit("view_tables: no setup or hold arcs in the models")
    for slew, found in zip(slews, arcs):
        if set(found) != keys:
            raise SystemExit(f"view_tables: the model at {slew} ps has other arcs than the one at {slews[-1]} ps")

    # Spans are replaced from the end, so that earlier offsets stay valid.
    index = ", ".join(f"{slew:.5f}" for slew in slews)
    replaced = base
    largest = (0.0, None)
    for key in sorted(keys, key=lambda key: arcs[-1][key][1][0], reverse=True):
        pin, check, edge = key
        values = []
        for slew, found in zip(slews, arcs):
            share = deltas.get((slew, pin, check, edge))
            if share is None:
                raise SystemExit(f"view_tables: no derate share for {pin} {check} {edge} at {slew} ps")
            share = max(0.0, share)
            if share > largest[0]:
                largest = (share, key)
            values.append(found[key][0] + share)
        table = (f'{edge}_constraint({TEMPLATE}) {{\n          index_1("{index}");\n'
                 f'          values("{", ".join(f"{value:.5f}" for value in values)}");\n        }}')
        start, end = arcs[-1][key][1]
        replaced = replaced[:start] + table + replaced[end:]

    template = (f"  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
                f'    index_1("{index}");\n  }}\n')
    replaced, count = re.subn(r"(\n\s*lu_table_template\()", "\n" + template.rstrip("\n") + r"\1", replaced, count=1)
    if count != 1:
        raise SystemExit("view_tables: no table template in the base model")

    with open(args.out, "w") as handle:
        handle.write(replaced)
    print(f"view_tables: {len(keys)} arcs as tables over {index} ps; largest derate share "
          f"{largest[0]:.1f} ps ({' '.join(largest[1]) if largest[1] else 'none'})")


if __name__ == "__main__":
    sys.exit(main())
