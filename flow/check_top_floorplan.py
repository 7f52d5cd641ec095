#!/usr/bin/env python3
"""Floorplan check of the sru top on its placed DEF."""

import argparse
import math
import re
import sys
from pathlib import Path

from check_floorplan import Outline

KEEPOUT_SHARE = 0.05
KEEPOUT_CENTRE = (0.4, 0.6)
KEEPOUT_LAYERS = [f'M{n}' for n in range(1, 8)]
POWER_LAYERS = ['M8', 'M9']
TOP_LAYER = 'M7'
ASPECT = 1.5
MAX_CHANNEL = 12.0
MIN_PIN_FRONT = 8.0
PIN_SHARE = 0.4
MAX_UTILIZATION = 0.80
TOLERANCE = 0.005

SOUTH_PORTS = ('apb_', 'scan_', 'clk', 'rst_n')


def statements(text):
    return [part.strip() for part in text.split(';') if part.strip()]


def section(text, name):
    match = re.search(rf'^{name}\s+\d+\s*;(.*?)^END {name}', text, re.S | re.M)
    return match.group(1) if match else ''


def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            macro_class = re.search(r'CLASS\s+(\w+)', body)
            pins = {}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b', body, re.S | re.M):
                direction = re.search(r'DIRECTION\s+(\w+)', pin.group(2))
                use = re.search(r'USE\s+(\w+)', pin.group(2))
                rect = re.search(r'RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', pin.group(2))
                if rect:
                    pins[pin.group(1)] = dict(
                        direction=direction.group(1) if direction else '',
                        use=use.group(1) if use else 'SIGNAL',
                        rect=[float(v) for v in rect.groups()])
            macros[name] = dict(size=(float(size.group(1)), float(size.group(2))),
                                kind=macro_class.group(1) if macro_class else '', pins=pins)
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r'UNITS DISTANCE MICRONS\s+(\d+)', text).group(1))
    die = [float(v) / units for v in re.findall(r'-?\d+', re.search(r'DIEAREA([^;]*);', text).group(1))]

    components = []
    for item in statements(section(text, 'COMPONENTS')):
        match = re.match(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)',
                         item, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append(dict(name=name.replace('\\', ''), master=master,
                                   x=int(x) / units, y=int(y) / units, orient=orient))

    pins = []
    for item in statements(section(text, 'PINS')):
        name = re.match(r'-\s+(\S+)', item).group(1).replace('\\', '')
        layer = re.search(r'LAYER\s+(\S+)', item)
        placed = re.search(r'(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', item)
        special = '+ SPECIAL' in item or re.search(r'USE\s+(POWER|GROUND)', item)
        pins.append(dict(name=name, layer=layer.group(1) if layer else None,
                         x=int(placed.group(2)) / units if placed else None,
                         y=int(placed.group(3)) / units if placed else None,
                         supply=bool(special)))

    blockages = []
    for item in statements(section(text, 'BLOCKAGES')):
        layer = re.match(r'-\s+LAYER\s+(\S+)', item)
        kind = 'placement' if item.startswith('- PLACEMENT') else 'layer'
        for rect in re.finditer(r'RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', item):
            blockages.append(dict(kind=kind, layer=layer.group(1) if layer else None,
                                  rect=[int(v) / units for v in rect.groups()]))

    net_layers = set(re.findall(r'(?:ROUTED|NEW)\s+(M\d+)', section(text, 'NETS')))
    return dict(die=die, components=components, pins=pins, blockages=blockages, net_layers=net_layers)


def place_box(component, size):
    width, height = size
    return [component['x'], component['y'], component['x'] + width, component['y'] + height]


def place_point(component, size, x, y):
    width, height = size
    orient = component['orient']
    if orient == 'N':
        return component['x'] + x, component['y'] + y
    if orient == 'S':
        return component['x'] + width - x, component['y'] + height - y
    if orient == 'FN':
        return component['x'] + width - x, component['y'] + y
    if orient == 'FS':
        return component['x'] + x, component['y'] + height - y
    raise ValueError(f'{component["name"]}: turned macros are not expected ({orient})')


def place_rect(component, size, rect):
    x0, y0 = place_point(component, size, rect[0], rect[1])
    x1, y1 = place_point(component, size, rect[2], rect[3])
    return [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*export\s+(\w+)\s*[:?]?=\s*(.*)', line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, ok, text):
        self.lines.append(('ok   ' if ok else 'FAIL ') + text)
        if not ok:
            self.failures += 1

    def note(self, text):
        self.lines.append('     ' + text)


def check(def_path, lef_paths, config_path):
    report = Report()
    layout = read_def(def_path)
    macros = read_lef(lef_paths)
    settings = read_config(config_path)
    die_x0, die_y0, width, height = layout['die']

    # Outline
    aspect = width / height
    report.check(abs(aspect / ASPECT - 1) < 0.01, f'die {width:.3f} x {height:.3f} um, W/H {aspect:.4f} (3:2 within 1%)')
    outline = Outline(def_path, lef_paths)
    past = outline.faults()
    if not past:
        report.check(True, f'all {outline.shapes} shapes inside the die')
    for fault in past:
        report.check(False, fault)

    # Keep-out
    side = math.sqrt(KEEPOUT_SHARE * width * height)
    centre = (KEEPOUT_CENTRE[0] * width, KEEPOUT_CENTRE[1] * height)
    expected = [centre[0] - side / 2, centre[1] - side / 2, centre[0] + side / 2, centre[1] + side / 2]
    placement = [b['rect'] for b in layout['blockages'] if b['kind'] == 'placement']
    keepout = None
    for rect in placement:
        if all(abs(rect[i] - expected[i]) < 0.01 for i in range(4)):
            keepout = rect
    report.check(keepout is not None,
                 f'keep-out placement blockage of side {side:.3f} um centred at ({centre[0]:.3f}, {centre[1]:.3f})')
    if keepout is None:
        return report
    report.note(f'keep-out x {keepout[0]:.3f} to {keepout[2]:.3f}, y {keepout[1]:.3f} to {keepout[3]:.3f}')
    blocked = {b['layer'] for b in layout['blockages']
               if b['kind'] == 'layer' and all(abs(b['rect'][i] - keepout[i]) < 0.01 for i in range(4))}
    report.check(blocked == set(KEEPOUT_LAYERS),
                 f'keep-out routing blockages on {" ".join(sorted(blocked)) or "no layer"} (M1 to M7 wanted)')

    # Tiles
    tiles = [c for c in layout['components'] if c['master'] == 'sru_tile']
    report.check(len(tiles) == 8, f'{len(tiles)} tiles placed')
    if 'sru_tile' not in macros or len(tiles) != 8:
        report.check(False, 'no LEF of sru_tile, or tiles missing')
        return report
    tile = macros['sru_tile']
    south = sorted((t for t in tiles if t['y'] + tile['size'][1] / 2 < height / 2), key=lambda t: t['x'])
    north = sorted((t for t in tiles if t['y'] + tile['size'][1] / 2 >= height / 2), key=lambda t: t['x'])
    report.check(len(south) == 5 and len(north) == 3, f'{len(south)} tiles in the south row, {len(north)} in the north row')
    slots = {f'T{k}S': t for k, t in enumerate(south)}
    north_slots = ['T0N', 'T3N', 'T4N']
    slots.update({name: t for name, t in zip(north_slots, north)})
    for name, component in sorted(slots.items()):
        report.note(f'{name} {component["name"]} at ({component["x"]:.3f}, {component["y"]:.3f}) {component["orient"]}')

    for name, component in sorted(slots.items()):
        box = place_box(component, tile['size'])
        report.check(not overlap(box, keepout), f'{name} clear of the keep-out')

    wanted = {name: ('FS' if name.endswith('N') else 'N') for name in slots}
    wanted['T2S'] = 'FN'
    for name, component in sorted(slots.items()):
        report.check(component['orient'] == wanted[name], f'{name} orientation {component["orient"]} ({wanted[name]} wanted)')

    # Inputs on the inner edge, results on the outer edge
    inputs = {p: v for p, v in tile['pins'].items() if v['direction'] == 'INPUT' and v['use'] == 'SIGNAL'}
    outputs = {p: v for p, v in tile['pins'].items() if v['direction'] == 'OUTPUT' and v['use'] == 'SIGNAL'}
    channel = (south[0]['y'] + tile['size'][1] + north[0]['y']) / 2 if south and north else height / 2
    for name, component in sorted(slots.items()):
        centre_y = component['y'] + tile['size'][1] / 2
        inner = [place_rect(component, tile['size'], v['rect']) for v in inputs.values()]
        outer = [place_rect(component, tile['size'], v['rect']) for v in outputs.values()]
        inward = all(abs((r[1] + r[3]) / 2 - channel) < abs(centre_y - channel) for r in inner)
        outward = all(abs((r[1] + r[3]) / 2 - channel) > abs(centre_y - channel) for r in outer)
        report.check(inward and outward, f'{name} inputs face the centre channel and results face out')

    width_share = max(v['rect'][2] for v in list(inputs.values()) + list(outputs.values())) / tile['size'][0]
    report.check(width_share <= PIN_SHARE + TOLERANCE,
                 f'tile pin groups within the west {100 * width_share:.1f}% of their edges '
                 f'(at most {100 * PIN_SHARE:.0f}%)')

    # Pin groups beside the keep-out: nothing of a tile's inner edge may lie
    # under it, because the channel there is cut
    for name in ('T1S', 'T2S'):
        component = slots[name]
        rects = [place_rect(component, tile['size'], v['rect']) for v in inputs.values()]
        x0 = min(r[0] for r in rects)
        x1 = max(r[2] for r in rects)
        clear = x1 <= keepout[0] or x0 >= keepout[2]
        report.check(clear, f'{name} pin group x {x0:.3f} to {x1:.3f} clear of the keep-out')
    for name, component in sorted(slots.items()):
        rects = [place_rect(component, tile['size'], v['rect']) for v in inputs.values()]
        under = [r for r in rects if r[0] < keepout[2] and r[2] > keepout[0]]
        report.check(not under, f'{name} has no input pin under the keep-out')

    # Channels
    for row in (south, north):
        for west, east in zip(row, row[1:]):
            gap = east['x'] - west['x'] - tile['size'][0]
            if gap < 2 * tile['size'][0]:
                report.check(gap <= MAX_CHANNEL + TOLERANCE, f'channel of {gap:.3f} um east of {west["name"]}')
    gap = north[0]['y'] - south[0]['y'] - tile['size'][1]
    report.check(gap <= MAX_CHANNEL + TOLERANCE, f'centre channel of {gap:.3f} um')
    report.check(keepout[1] >= south[0]['y'] + tile['size'][1] - TOLERANCE,
                 f'keep-out {keepout[1] - south[0]["y"] - tile["size"][1]:.3f} um above the south row')

    # SRAMs: every pin on one edge, facing the wider side and the logic
    blocks = [c for c in layout['components'] if c['master'] in macros and macros[c['master']]['kind'] == 'BLOCK']
    for ram in (c for c in blocks if c['master'] != 'sru_tile'):
        lef = macros[ram['master']]
        box = place_box(ram, lef['size'])
        signal = [place_rect(ram, lef['size'], v['rect']) for v in lef['pins'].values() if v['use'] == 'SIGNAL']
        on_west = all(abs(r[0] - box[0]) < TOLERANCE for r in signal)
        on_east = all(abs(r[2] - box[2]) < TOLERANCE for r in signal)
        others = [place_box(c, macros[c['master']]['size']) for c in blocks if c is not ram] + [keepout]

        def room(x_from, x_to):
            span = [min(x_from, x_to), box[1], max(x_from, x_to), box[3]]
            edges = [r[2] if x_to < x_from else r[0] for r in others if overlap(r, span)]
            if not edges:
                return abs(x_to - x_from)
            return min(abs(edge - x_from) for edge in edges)

        west_room = room(box[0], 0.0)
        east_room = room(box[2], width)
        front, back = (west_room, east_room) if on_west else (east_room, west_room)
        report.check((on_west or on_east) and front >= MIN_PIN_FRONT and front > back,
                     f'{ram["name"]} {ram["orient"]}: pins {"west" if on_west else "east" if on_east else "on no single edge"}, '
                     f'{front:.1f} um of logic in front, {back:.1f} behind')
        report.check(not overlap(box, keepout), f'{ram["name"]} clear of the keep-out')

    # Nothing placed in the keep-out
    inside = [c['name'] for c in layout['components']
              if c['master'] in macros and overlap(place_box(c, macros[c['master']]['size']), keepout)]
    report.check(not inside, f'{len(inside)} instances inside the keep-out' + (f', such as {inside[0]}' if inside else ''))

    # Utilization of the rows left for the top's own cells
    cells = [c for c in layout['components'] if c['master'] in macros and macros[c['master']]['kind'] == 'CORE']
    missing = {c['master'] for c in layout['components'] if c['master'] not in macros}
    report.check(not missing, f'LEF of every master ({len(missing)} missing)' + (f', such as {sorted(missing)[0]}' if missing else ''))
    cell_area = sum(macros[c['master']]['size'][0] * macros[c['master']]['size'][1] for c in cells)
    block_area = sum(macros[c['master']]['size'][0] * macros[c['master']]['size'][1] for c in blocks)
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    free = width * height - block_area - keepout_area
    utilization = cell_area / free
    report.check(utilization <= MAX_UTILIZATION,
                 f'utilization {100 * utilization:.1f}% of the {free:.0f} um2 outside macros and keep-out '
                 f'({len(cells)} cells, {cell_area:.0f} um2; at most {100 * MAX_UTILIZATION:.0f}%)')
    report.note(f'cells, taps and macros over the die: {100 * (cell_area + block_area) / (width * height):.1f}%')

    # Ports
    def side(pin):
        if pin['x'] is None:
            return 'unplaced'
        if abs(pin['x'] - die_x0) < 1.0:
            return 'west'
        if abs(pin['x'] - width) < 1.0:
            return 'east'
        if abs(pin['y'] - die_y0) < 1.0:
            return 'south'
        if abs(pin['y'] - height) < 1.0:
            return 'north'
        return 'inside'

    signal_pins = [p for p in layout['pins'] if not p['supply']]
    for prefix, wanted_side in (('in_', 'west'), ('out_', 'east')):
        group = [p for p in signal_pins if p['name'].startswith(prefix)]
        wrong = [p['name'] for p in group if side(p) != wanted_side]
        report.check(group and not wrong, f'{len(group)} {prefix}* ports on the {wanted_side} edge' +
                     (f', but {wrong[0]} is not' if wrong else ''))
    group = [p for p in signal_pins if p['name'].startswith(SOUTH_PORTS)]
    wrong = [p['name'] for p in group if side(p) != 'south']
    report.check(group and not wrong, f'{len(group)} APB, clock, reset and scan ports on the south edge' +
                 (f', but {wrong[0]} is not' if wrong else ''))
    clock = [p for p in signal_pins if p['name'] == 'clk']
    report.check(bool(clock) and side(clock[0]) == 'south' and keepout[0] <= clock[0]['x'] <= keepout[2],
                 f'clk at x {clock[0]["x"] if clock else float("nan"):.3f}, below the keep-out')

    # Routing layers
    report.check(settings.get('MAX_ROUTING_LAYER') == TOP_LAYER,
                 f'top routing layer {settings.get("MAX_ROUTING_LAYER")} in the flow ({TOP_LAYER} wanted)')
    high = sorted({p['layer'] for p in signal_pins if p['layer'] in POWER_LAYERS} |
                  (layout['net_layers'] & set(POWER_LAYERS)))
    report.check(not high, 'no signal pin or wire on M8 or M9' + (f' (found on {" ".join(high)})' if high else ''))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--config', required=True)
    args = parser.parse_args()

    try:
        report = check(args.def_path, args.lef, args.config)
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print(f'FAIL the check could not run: {error}')
        return 1
    print('\n'.join(report.lines))
    print(f'{report.failures} failed' if report.failures else 'top floorplan check passed')
    return 1 if report.failures else 0


if __name__ == '__main__':
    sys.exit(main())
