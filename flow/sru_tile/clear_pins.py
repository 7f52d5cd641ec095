#!/usr/bin/env python3
"""Tile LEF with its pins cut out of the obstructions that cover the tile.

The abstract writer covers each used layer with one obstruction, pins
included, so the top's router could not reach them. This LEF is the one
that the top is laid out and signed off with, and the one handed off.
"""

import argparse
import re
import sys
from pathlib import Path

# Clearance around each pin, in um: one track pitch to its sides, and two
# behind its inner end, for the end-of-line and corner rules of the wire that
# lands on it
SIDE = 0.096
BEHIND = 0.096


def fmt(value):
    return f'{value:.3f}'.rstrip('0').rstrip('.')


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


def clear_pins(text):
    macro = re.search(r'MACRO\s+sru_tile\b(.*?)END\s+sru_tile\b', text, re.S)
    if not macro:
        sys.exit('tile lef: no MACRO sru_tile')
    body = macro.group(1)
    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
    width, height = float(size.group(1)), float(size.group(2))

    # Pin shapes by layer, each with its clearance window toward the edge it
    # touches
    holes = {}
    for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b', body, re.S | re.M):
        if re.search(r'USE\s+(POWER|GROUND)', pin.group(2)):
            continue
        for port in re.finditer(r'LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)', pin.group(2), re.S):
            for rect in re.finditer(r'RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', port.group(2)):
                x0, y0, x1, y1 = (float(value) for value in rect.groups())
                if y1 >= height - 1e-6:
                    hole = (x0 - SIDE, y0 - BEHIND, x1 + SIDE, height + 1.0)
                elif y0 <= 1e-6:
                    hole = (x0 - SIDE, -1.0, x1 + SIDE, y1 + BEHIND)
                elif x1 >= width - 1e-6:
                    hole = (x0 - BEHIND, y0 - SIDE, width + 1.0, y1 + SIDE)
                elif x0 <= 1e-6:
                    hole = (-1.0, y0 - SIDE, x1 + BEHIND, y1 + SIDE)
                else:
                    sys.exit(f'tile lef: pin {pin.group(1)} does not touch an edge')
                holes.setdefault(port.group(1), []).append(hole)

    obstruction = re.search(r'^(\s*)OBS\b(.*?)^\s*END\b', body, re.S | re.M)
    if not obstruction:
        return text, 0
    lines = []
    cleared = 0
    for layer in re.finditer(r'LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)', obstruction.group(2), re.S):
        name = layer.group(1)
        rects = [tuple(float(value) for value in rect.groups()) for rect in
                 re.finditer(r'RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', layer.group(2))]
        if name in holes:
            rects = [piece for rect in rects for piece in subtract(rect, holes[name])]
            cleared += len(holes[name])
        lines.append(f'    LAYER {name} ;')
        lines += [f'     RECT  {" ".join(fmt(value) for value in rect)} ;' for rect in rects]
    indent = obstruction.group(1)
    new_body = body.replace(obstruction.group(0), f'{indent}OBS\n' + '\n'.join(lines) + f'\n{indent}END')
    return text.replace(body, new_body), cleared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('output')
    args = parser.parse_args()
    text, cleared = clear_pins(Path(args.lef).read_text())
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f'tile lef: {cleared} pin shapes cleared of obstructions in {args.output}')


if __name__ == '__main__':
    main()
