#!/usr/bin/env python3
"""Routed detours in a DEF: for each routed net, its wire length against the half perimeter of its
cells, taken at the cells' origins (so a net to a macro pin far from the macro's origin reads long).

    python3 scripts/route_detours.py FINAL.def [--top N] [--excess UM]

Prints the N nets with the most excess wire, with their pin count and wire by layer, and how many
nets exceed UM of excess (50 by default). A diagnosis of a routed database, not a check."""
import argparse
import re
import sys

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
COMPONENT = re.compile(r'^- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)')
SEGMENT = re.compile(r'(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+)?(.*)')


def read_def(path):
    units, places, nets, section, net = None, {}, [], None, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                units = int(text.split()[3])
            elif text.startswith('COMPONENTS '):
                section = 'components'
            elif text.startswith('NETS '):
                section = 'nets'
            elif text.startswith('END COMPONENTS') or text.startswith('END NETS'):
                if net:
                    nets.append(net)
                    net = None
                section = None
            elif section == 'components':
                match = COMPONENT.match(text)
                if match:
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
            elif section == 'nets':
                if text.startswith('- '):
                    if net:
                        nets.append(net)
                    net = {'name': text.split()[1], 'cells': [], 'layers': {}}
                if net is None:
                    continue
                segment = SEGMENT.search(text)
                if segment:
                    points = POINT.findall(segment.group(2))
                    x0, y0 = (int(points[0][0]), int(points[0][1])) if points else (0, 0)
                    for x, y in points[1:]:
                        x1 = x0 if x == '*' else int(x)
                        y1 = y0 if y == '*' else int(y)
                        layer = segment.group(1)
                        net['layers'][layer] = net['layers'].get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
                        x0, y0 = x1, y1
                else:
                    net['cells'] += [cell for cell, _ in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text)]
    if units is None:
        sys.exit('route_detours: no UNITS DISTANCE MICRONS in ' + path)
    return units, places, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--top', type=int, default=20)
    parser.add_argument('--excess', type=float, default=50.0)
    args = parser.parse_args()
    units, places, nets = read_def(args.def_file)
    rows = []
    for net in nets:
        cells = [places[cell] for cell in net['cells'] if cell in places]
        wire = sum(net['layers'].values()) / units
        if len(cells) < 2 or wire == 0:
            continue
        xs, ys = [x for x, _ in cells], [y for _, y in cells]
        half = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        layers = ' '.join(f'{layer} {length / units:.0f}' for layer, length in sorted(net['layers'].items()) if length)
        rows.append((wire - half, wire, half, len(cells), net['name'], layers))
    if not rows:
        sys.exit('route_detours: no routed net with two placed cells in ' + args.def_file)
    rows.sort(reverse=True)
    for row in rows[:args.top]:
        print('excess %7.1f um  wire %7.1f  half perimeter %7.1f  pins %4d  %s  (%s)' % row)
    over = [row for row in rows if row[0] > args.excess]
    print(f'routed nets: {len(rows)}; over {args.excess:g} um of excess: {len(over)}, '
          f'of them two-pin: {sum(1 for row in over if row[3] == 2)}')


if __name__ == '__main__':
    main()
