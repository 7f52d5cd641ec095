#!/usr/bin/env python3
"""Slots, macros and keep-out of the sru top in its pinned outline."""

import argparse
import math
import re
import sys
from pathlib import Path

SITE = 0.054
ROW = 0.27
M5_PITCH = 0.048

WEST_STRIP = 26.0
EAST_STRIP = 33.0
CHANNEL = 12.0
SOUTH_MARGIN = 8.0
NORTH_MARGIN = 20.0

KEEPOUT_SHARE = 0.05
KEEPOUT_CENTRE = (0.4, 0.6)
PIN_CLEARANCE = 0.5

# 256x64 SRAM and the table SRAM, from the kit's LEF
RAM_SIZE = (16.72, 42.0)
TABLE_SIZE = (33.25, 46.8)
RAM_SPACING = 1.08
PIN_GAP = 24.0

# Tile index by slot. The south row runs west to east and the north row
# comes back east to west, so the tiles of each output word {y[2k+1], y[2k]}
# are neighbours, and the one split pair (4, 5) sits beside the east strip.
SLOTS = {
    'T0S': (0, 'south', 0, 'R0'),
    'T1S': (1, 'south', 1, 'R0'),
    'T2S': (2, 'south', 2, 'MY'),
    'T3S': (3, 'south', 3, 'R0'),
    'T4S': (4, 'south', 4, 'R0'),
    'T4N': (5, 'north', 4, 'MX'),
    'T3N': (6, 'north', 3, 'MX'),
    'T0N': (7, 'north', 0, 'MX'),
}


def snap(value, grid, mode='nearest'):
    steps = value / grid
    if mode == 'down':
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 3)


def pinned_size(config):
    match = re.search(r'^export\s+DIE_AREA\s*=\s*0\s+0\s+([\d.]+)\s+([\d.]+)\s*$',
                      Path(config).read_text(), re.M)
    if not match:
        sys.exit(f'outline: no DIE_AREA from 0 0 in {config}')
    return float(match.group(1)), float(match.group(2))


def read_tile(lef_path, pinned):
    text = Path(lef_path).read_text()
    match = re.search(r'MACRO\s+sru_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S)
    if not match:
        sys.exit(f'outline: no SIZE of sru_tile in {lef_path}')
    size = (float(match.group(1)), float(match.group(2)))
    if any(abs(a - b) > 0.001 for a, b in zip(size, pinned)):
        sys.exit(f'outline: the tile in {lef_path} is {size[0]} x {size[1]} um, '
                 f'not its pinned {pinned[0]} x {pinned[1]} um')
    xs = []
    for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b', text, re.S | re.M):
        body = pin.group(2)
        if re.search(r'DIRECTION\s+INPUT', body) and not re.search(r'USE\s+(POWER|GROUND)', body):
            for rect in re.finditer(r'RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)', body):
                xs += [float(rect.group(1)), float(rect.group(2))]
    if not xs:
        sys.exit(f'outline: no input pins of sru_tile in {lef_path}')
    return float(match.group(1)), float(match.group(2)), (min(xs), max(xs))


def derive(tile_w, tile_h, pins, die):
    west = snap(WEST_STRIP, SITE)
    # Placing a tile moves it east by up to one M5 pitch, onto the tracks
    # of its pins, so the channels start that much under the limit.
    channel_x = snap(CHANNEL - M5_PITCH, SITE, 'down')
    channel_y = snap(CHANNEL, ROW, 'down')
    south = snap(SOUTH_MARGIN, ROW)

    width = snap(west + 5 * tile_w + 4 * channel_x + EAST_STRIP, SITE)
    height = snap(south + 2 * tile_h + channel_y + NORTH_MARGIN, ROW)
    if abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001:
        sys.exit(f'outline: the slots give a top of {width} x {height} um, '
                 f'not its pinned {die[0]} x {die[1]} um')
    north = round(height - (south + 2 * tile_h + channel_y), 3)

    side = math.sqrt(KEEPOUT_SHARE * width * height)
    centre_x = KEEPOUT_CENTRE[0] * width
    centre_y = KEEPOUT_CENTRE[1] * height
    keepout = [round(centre_x - side / 2, 3), round(centre_y - side / 2, 3),
               round(centre_x + side / 2, 3), round(centre_y + side / 2, 3)]

    # The inner pins of T1S end west of the keep-out and those of T2S, which
    # is mirrored, begin east of it. Where the tile's own pins leave less
    # than the clearance, the rows move west or east as one, which trades
    # west strip for east strip and keeps the outline.
    def margins(west_strip):
        slot1 = west_strip + tile_w + channel_x
        slot2 = west_strip + 2 * (tile_w + channel_x)
        return keepout[0] - (slot1 + pins[1]), (slot2 + tile_w - pins[1]) - keepout[2]

    t1_margin, t2_margin = margins(west)
    if min(t1_margin, t2_margin) < PIN_CLEARANCE:
        west = snap(west - (t2_margin - t1_margin) / 2, SITE)
        t1_margin, t2_margin = margins(west)
    if min(t1_margin, t2_margin) < PIN_CLEARANCE:
        sys.exit(f'outline: the pins of T1S and T2S clear the keep-out by only '
                 f'{t1_margin:.2f} and {t2_margin:.2f} um')
    east = round(width - (west + 5 * tile_w + 4 * channel_x), 3)

    south_y = south
    north_y = snap(south + tile_h + channel_y, ROW)
    slot_x = [snap(west + k * (tile_w + channel_x), SITE) for k in range(5)]

    tiles = {}
    for name, (index, row, column, orient) in SLOTS.items():
        y = south_y if row == 'south' else north_y
        tiles[name] = dict(index=index, x=slot_x[column], y=y, orient=orient)

    t1_pins_end = slot_x[1] + pins[1]
    t2_pins_begin = slot_x[2] + tile_w - pins[1]

    # input SRAMs stand round a gap level with the centre channel, read
    # ports toward the gap; output SRAMs the same in the east strip
    channel_mid = south_y + tile_h + channel_y / 2
    ram_w, ram_h = RAM_SIZE
    gap = min(PIN_GAP, height - 4 * ram_h - 2 * RAM_SPACING)
    if gap < 10.0:
        sys.exit(f'outline: {gap:.1f} um left between the input SRAMs')
    column_h = 4 * ram_h + 2 * RAM_SPACING + gap
    column_y = min(max(channel_mid - column_h / 2, 0.0), height - column_h)
    gap_y = snap(column_y + 2 * ram_h + RAM_SPACING, ROW)
    rams_in = [
        dict(r=0, x=0.0, y=snap(gap_y - 2 * ram_h - RAM_SPACING, ROW), orient='R180'),
        dict(r=1, x=0.0, y=snap(gap_y - ram_h, ROW), orient='R180'),
        dict(r=2, x=0.0, y=snap(gap_y + gap, ROW), orient='MY'),
        dict(r=3, x=0.0, y=snap(gap_y + gap + ram_h + RAM_SPACING, ROW), orient='MY'),
    ]
    out_gap = PIN_GAP
    out_y = snap(channel_mid - out_gap / 2 - ram_h, ROW)
    ram_x_east = snap(width - ram_w, SITE, 'down')
    rams_out = [
        dict(name='odd', x=ram_x_east, y=out_y, orient='MX'),
        dict(name='even', x=ram_x_east, y=snap(out_y + ram_h + out_gap, ROW), orient='R0'),
    ]

    # table SRAM against the north edge, above the keep-out, pins west
    # toward the root and the fraction lanes, its east edge on that of slot 2
    table_w, table_h = TABLE_SIZE
    table_x = snap(slot_x[2] + tile_w - table_w, SITE, 'down')
    table_y = round(height - table_h, 3)
    if table_y < keepout[3]:
        sys.exit(f'outline: the table SRAM does not fit north of the keep-out '
                 f'({table_y:.1f} against {keepout[3]:.1f})')

    return dict(
        tile=(tile_w, tile_h), die=(width, height),
        west=west, east=east, channel_x=channel_x, channel_y=channel_y,
        south=south, north=north, south_y=south_y, north_y=north_y,
        slot_x=slot_x, tiles=tiles, keepout=keepout, keepout_side=side,
        t1_pins_end=t1_pins_end, t2_pins_begin=t2_pins_begin,
        in_gap=(gap_y, gap_y + gap), out_gap=(out_y + ram_h, out_y + ram_h + out_gap),
        rams_in=rams_in, rams_out=rams_out, table=(table_x, table_y),
    )


def write_tcl(geometry, path):
    g = geometry
    lines = [f'set sru_tile_size {{{g["tile"][0]:.3f} {g["tile"][1]:.3f}}}',
             f'set sru_die {{{g["die"][0]:.3f} {g["die"][1]:.3f}}}']
    for name, tile in g['tiles'].items():
        lines.append(f'set sru_tile_slot({tile["index"]}) '
                     f'{{{name} {tile["x"]:.3f} {tile["y"]:.3f} {tile["orient"]}}}')
    for ram in g['rams_in']:
        lines.append(f'set sru_ram_in({ram["r"]}) {{{ram["x"]:.3f} {ram["y"]:.3f} {ram["orient"]}}}')
    for ram in g['rams_out']:
        lines.append(f'set sru_ram_out({ram["name"]}) {{{ram["x"]:.3f} {ram["y"]:.3f} {ram["orient"]}}}')
    lines.append(f'set sru_table {{{g["table"][0]:.3f} {g["table"][1]:.3f} R0}}')
    lines.append('set sru_keepout {' + ' '.join(f'{v:.3f}' for v in g['keepout']) + '}')
    lines.append(f'set sru_in_gap {{{g["in_gap"][0]:.3f} {g["in_gap"][1]:.3f}}}')
    lines.append(f'set sru_out_gap {{{g["out_gap"][0]:.3f} {g["out_gap"][1]:.3f}}}')
    path.write_text('\n'.join(lines) + '\n')


def report(geometry):
    g = geometry
    width, height = g['die']
    k = g['keepout']
    rows = [
        ('tile a x b', f'{g["tile"][0]:.3f} x {g["tile"][1]:.3f} um'),
        ('top W x H', f'{width:.3f} x {height:.3f} um, W/H = {width / height:.4f}'),
        ('west, east strip', f'{g["west"]:.3f}, {g["east"]:.3f} um'),
        ('channels x, y', f'{g["channel_x"]:.3f}, {g["channel_y"]:.3f} um'),
        ('south, north margin', f'{g["south"]:.3f}, {g["north"]:.3f} um'),
        ('keep-out', f'x {k[0]:.3f} to {k[2]:.3f}, y {k[1]:.3f} to {k[3]:.3f} '
                     f'(side {g["keepout_side"]:.3f} um)'),
        ('keep-out above south row', f'{k[1] - g["south_y"] - g["tile"][1]:.3f} um'),
        ('T1S pins end, T2S pins begin', f'{g["t1_pins_end"]:.3f}, {g["t2_pins_begin"]:.3f} um'),
    ]
    for name, tile in sorted(g['tiles'].items(), key=lambda item: item[1]['index']):
        rows.append((f'{name} (tile {tile["index"]})',
                     f'{tile["x"]:.3f} {tile["y"]:.3f} {tile["orient"]}'))
    return '\n'.join(f'{name:30s} {value}' for name, value in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--config', required=True, help="the top's config.mk, with its DIE_AREA")
    parser.add_argument('--tile-config', required=True, help="the tile's config.mk, with its DIE_AREA")
    parser.add_argument('tile_lef')
    parser.add_argument('out_dir')
    args = parser.parse_args()

    tile = pinned_size(args.tile_config)
    geometry = derive(*read_tile(args.tile_lef, tile), pinned_size(args.config))
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    write_tcl(geometry, out_dir / 'outline.tcl')
    text = report(geometry)
    (out_dir / 'outline.txt').write_text(text + '\n')
    print(text)


if __name__ == '__main__':
    main()
