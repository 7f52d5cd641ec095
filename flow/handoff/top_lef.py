#!/usr/bin/env python3
"""Top LEF for the cluster: keep-out open, pins reachable, supply pins on the straps."""

import argparse
import re
import sys
from pathlib import Path

# Clearance around each signal pin, in um: one track pitch to its sides and
# behind its inner end, as in the tile's LEF
SIDE = 0.096
BEHIND = 0.096

RECT = re.compile(r'RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;')


def fmt(value):
    return f'{value:.3f}'.rstrip('0').rstrip('.')


def rect_line(indent, rect):
    return f'{indent}RECT  {" ".join(fmt(value) for value in rect)} ;'


def subtract(rect, holes):
    """Rectangles that cover rect less the holes, as vertical slabs."""
    x0, y0, x1, y1 = rect
    cuts = {x0, x1}
    for hx0, hy0, hx1, hy1 in holes:
        for x in (hx0, hx1):
            if x0 < x < x1:
                cuts.add(x)
    cuts = sorted(cuts)
    pieces = []
    for left, right in zip(cuts, cuts[1:]):
        spans = sorted((max(hy0, y0), min(hy1, y1)) for hx0, hy0, hx1, hy1 in holes
                       if hx0 < right and hx1 > left and hy0 < y1 and hy1 > y0)
        bottom = y0
        for low, high in spans:
            if low > bottom:
                pieces.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < y1:
            pieces.append((left, bottom, right, y1))

    # Neighbouring slabs with the same span become one
    merged = []
    for piece in sorted(pieces, key=lambda item: (item[1], item[3], item[0])):
        last = merged[-1] if merged else None
        if last and last[1] == piece[1] and last[3] == piece[3] and abs(last[2] - piece[0]) < 1e-9:
            merged[-1] = (last[0], last[1], piece[2], last[3])
        else:
            merged.append(piece)
    return sorted(merged)


def read_shapes(path):
    keepout = {}
    supply = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == 'keepout':
            keepout.setdefault(words[1], []).append(tuple(float(value) for value in words[2:6]))
        elif words[0] == 'supply':
            supply.setdefault(words[1], {}).setdefault(words[2], []).append(
                tuple(float(value) for value in words[3:7]))
        else:
            sys.exit(f'top lef: unknown line in {path}: {line}')
    if not keepout:
        sys.exit(f'top lef: no keep-out in {path}')
    if not supply:
        sys.exit(f'top lef: no supply straps in {path}')
    return keepout, supply


def pin_window(rect, width, height, name):
    """The opening that a signal pin needs in its layer's obstruction."""
    x0, y0, x1, y1 = rect
    if y1 >= height - 1e-6:
        return (x0 - SIDE, y0 - BEHIND, x1 + SIDE, height + 1.0)
    if y0 <= 1e-6:
        return (x0 - SIDE, -1.0, x1 + SIDE, y1 + BEHIND)
    if x1 >= width - 1e-6:
        return (x0 - BEHIND, y0 - SIDE, width + 1.0, y1 + SIDE)
    if x0 <= 1e-6:
        return (-1.0, y0 - SIDE, x1 + BEHIND, y1 + SIDE)
    sys.exit(f'top lef: pin {name} does not touch an edge')


def rewrite(text, macro, keepout, supply, supply_layers):
    found = re.search(rf'(MACRO\s+{re.escape(macro)}\b)(.*?)(END\s+{re.escape(macro)}\b)', text, re.S)
    if not found:
        sys.exit(f'top lef: no MACRO {macro}')
    body = found.group(2)
    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
    width, height = float(size.group(1)), float(size.group(2))

    # Supply pins get the straps, signal pins open a window in the obstruction
    windows = {}
    supplied = set()
    pins = list(re.finditer(r'^([ \t]*)PIN\s+(\S+)\n(.*?)^[ \t]*END\s+\2[ \t]*$', body, re.S | re.M))
    if not pins:
        sys.exit(f'top lef: MACRO {macro} has no pins')
    new_pins = []
    for pin in pins:
        indent, name, content = pin.groups()
        if re.search(r'USE\s+(POWER|GROUND)', content):
            if name not in supply:
                sys.exit(f'top lef: supply pin {name} has no strap on {" ".join(supply_layers)}')
            supplied.add(name)
            head = content[:content.index('PORT')]
            lines = [f'{indent}PIN {name}', head.rstrip(), f'{indent}  PORT']
            for layer in supply_layers:
                straps = supply[name].get(layer, [])
                if not straps:
                    sys.exit(f'top lef: supply pin {name} has no strap on {layer}')
                lines.append(f'{indent}    LAYER {layer} ;')
                lines += [rect_line(f'{indent}      ', strap) for strap in sorted(straps)]
            lines += [f'{indent}  END', f'{indent}END {name}']
            new_pins.append('\n'.join(lines))
            continue
        for port in re.finditer(r'LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)', content, re.S):
            for rect in RECT.finditer(port.group(2)):
                corners = tuple(float(value) for value in rect.groups())
                windows.setdefault(port.group(1), []).append(pin_window(corners, width, height, name))
        new_pins.append(pin.group(0).rstrip('\n'))
    missing = set(supply) - supplied
    if missing:
        sys.exit(f'top lef: no supply pin for {" ".join(sorted(missing))}')

    # Obstructions less the keep-out and the pin windows. They stay as wide
    # as the layout, whose rails and strap ends reach a few nm past the
    # outline. A layer that the keep-out does not name (the Vt layers) gets
    # the part of the keep-out that every named layer shares. The supply
    # layers carry only the straps, which are pins now.
    shared = set.intersection(*(set(boxes) for boxes in keepout.values()))
    obstruction = re.search(r'^([ \t]*)OBS\b(.*?)^[ \t]*END[ \t]*$', body, re.S | re.M)
    if not obstruction:
        sys.exit(f'top lef: MACRO {macro} has no obstruction')
    indent = obstruction.group(1)
    lines = [f'{indent}OBS']
    opened = []
    for layer in re.finditer(r'LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)', obstruction.group(2), re.S):
        name = layer.group(1)
        if name in supply_layers:
            continue
        holes = list(keepout.get(name, shared)) + windows.get(name, [])
        rects = []
        for rect in RECT.finditer(layer.group(2)):
            rects += subtract(tuple(float(value) for value in rect.groups()), holes)
        if name in keepout:
            opened.append(name)
        lines.append(f'{indent}  LAYER {name} ;')
        lines += [rect_line(f'{indent}   ', rect) for rect in rects]
    lines.append(f'{indent}END')
    unopened = set(keepout) - set(opened)
    if unopened:
        sys.exit(f'top lef: the abstract has no obstruction on {" ".join(sorted(unopened))}')

    header = body[:pins[0].start()]
    new_body = header + '\n'.join(new_pins) + '\n' + '\n'.join(lines) + '\n'
    summary = (f'keep-out opened on {" ".join(opened)}, {sum(len(boxes) for boxes in windows.values())} '
               f'pin windows, supply pins {" ".join(sorted(supplied))} on {" ".join(supply_layers)}')
    return text[:found.start(2)] + new_body + text[found.end(2):], summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef', help='the abstract as the layout tool wrote it')
    parser.add_argument('shapes', help='keep-out and supply straps of the database')
    parser.add_argument('output')
    parser.add_argument('--macro', default='sru')
    parser.add_argument('--supply-layers', nargs='+', required=True)
    args = parser.parse_args()

    keepout, supply = read_shapes(args.shapes)
    text, summary = rewrite(Path(args.lef).read_text(), args.macro, keepout, supply, args.supply_layers)
    Path(args.output).write_text(text)
    print(f'top lef: {summary}')


if __name__ == '__main__':
    main()
