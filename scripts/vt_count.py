#!/usr/bin/env python3
"""Count the standard cells of a Verilog netlist by threshold-voltage flavour.

Every instance of an ASAP7 standard cell is counted once, through the
hierarchy if the netlist keeps one. The flavour is the cell name's suffix
(_R, _L, _SL, _SRAM). Macros and modules are not cells and are listed apart.
The netlist fails on any SLVT cell, on RVT below the floor, and on a file
that holds no cell at all.
"""

import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")


def read_modules(paths):
    modules = collections.OrderedDict()
    for path in paths:
        read_file(path, modules)
    return modules


def read_file(path, modules):
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                if current in modules:
                    raise ValueError(f"module {current} is defined twice")
                modules[current] = collections.Counter()
                continue
            if current is None:
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current][match.group(1).lstrip("\\")] += 1


def flatten(modules, top, memo):
    if top in memo:
        return memo[top]
    total = collections.Counter()
    for kind, count in modules[top].items():
        if kind in modules:
            for leaf, leaf_count in flatten(modules, kind, memo).items():
                total[leaf] += count * leaf_count
        else:
            total[kind] += count
    memo[top] = total
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="+", help="the level's netlist, then those of its hardened blocks")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--rvt-floor", type=float, default=25.0, help="least RVT share in percent")
    parser.add_argument("--macros", default="fakeram_256x64,fakeram7_128x64,fakeregfile_128x64,mxu_tile",
                        help="masters that are neither cells nor modules of the netlists")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
    except (OSError, ValueError) as error:
        print(f"vt_count: {error}")
        return 1
    if not modules:
        print(f"vt_count: no module in {' '.join(args.netlist)}")
        return 1
    used = {kind for body in modules.values() for kind in body if kind in modules}
    tops = [name for name in modules if name not in used]
    top = args.top or (tops[0] if len(tops) == 1 else None)
    if top not in modules:
        print(f"vt_count: name the top module, one of {', '.join(tops)}")
        return 1

    cells = flatten(modules, top, {})
    by_flavour = collections.Counter()
    others = collections.Counter()
    for kind, count in cells.items():
        match = CELL.search(kind)
        if match:
            by_flavour[FLAVOURS[match.group(1)]] += count
        else:
            others[kind] += count

    total = sum(by_flavour.values())
    if total == 0:
        print(f"vt_count: no standard cell in {' '.join(args.netlist)}")
        return 1

    print(f"{' '.join(args.netlist)} ({top})")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        count = by_flavour[flavour]
        print(f"{flavour:8} {count:8d} {100.0 * count / total:6.1f}%")
    print(f"{'total':8} {total:8d}")
    for kind, count in sorted(others.items()):
        print(f"not counted: {count} x {kind}")

    failed = False
    unknown = sorted(kind for kind in others if kind not in args.macros.split(","))
    if unknown:
        print(f"FAIL: {len(unknown)} masters are no cell, module or macro, first {unknown[0]}")
        failed = True
    if by_flavour["SLVT"]:
        print(f"FAIL: {by_flavour['SLVT']} SLVT cells")
        failed = True
    rvt_share = 100.0 * by_flavour["RVT"] / total
    if rvt_share < args.rvt_floor:
        print(f"FAIL: RVT is {rvt_share:.1f}% of cells, below {args.rvt_floor:.0f}%")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
