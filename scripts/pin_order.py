#!/usr/bin/env python3
"""Writes the block's pin order, edge by edge, from a placed or routed DEF."""
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not units or not die or '\nPINS ' not in text:
        sys.exit(f'pin_order: {path} has no units, die area or pins')
    units = int(units.group(1))
    die = [int(v) for v in die.groups()]
    start = text.index('\nPINS ')
    section = text[start:text.index('END PINS', start)]
    pins = []
    for match in re.finditer(r'- (\S+) \+ NET \S+(.*?);', section, re.S):
        name, body = match.groups()
        if 'USE POWER' in body or 'USE GROUND' in body:
            continue
        placed = re.search(r'(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', body)
        layer = re.search(r'LAYER (\S+)', body)
        if not placed or not layer:
            sys.exit(f'pin_order: pin {name} has no placement')
        x, y = int(placed.group(1)), int(placed.group(2))
        pins.append((name.replace('\\', ''), x, y, layer.group(1)))
    return units, die, pins


def edge(x, y, die):
    distances = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    arguments = parser.parse_args()
    units, die, pins = read_pins(arguments.def_file)
    if not pins:
        sys.exit('pin_order: no signal pins')
    rows = []
    for name, x, y, layer in pins:
        side = edge(x, y, die)
        along = y if side in ('west', 'east') else x
        rows.append((side, along, name, x, y, layer))
    order = {'north': 0, 'east': 1, 'south': 2, 'west': 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    print('edge,order,pin,x_um,y_um,layer')
    counts = {}
    for side, along, name, x, y, layer in rows:
        counts[side] = counts.get(side, 0) + 1
        print(f'{side},{counts[side]},{name},{x / units:.3f},{y / units:.3f},{layer}')


if __name__ == '__main__':
    main()
