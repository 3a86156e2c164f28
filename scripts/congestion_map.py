#!/usr/bin/env python3
import argparse
import math
import os
import re
import struct
import sys
import zlib

import numpy as np


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def strip_lef(text):
    text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
    return re.sub(r"#[^\n]*", "", text)


# TECHNOLOGY LEF
def read_tech_lef(path):
    text = strip_lef(read_text(path))
    layers = {}
    order = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        if not kind:
            continue
        order.append(name)
        layer = {"type": kind.group(1)}
        if layer["type"] == "ROUTING":
            direction = re.search(r"\bDIRECTION\s+(\S+)\s*;", body)
            pitch = re.search(r"\bPITCH\s+([\d.]+)", body)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            spacing = (re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M) or
                       re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(?:\s+[\d.]+)+\s+WIDTH\s+[\d.]+\s+([\d.]+)", body))
            if not (direction and pitch and width and spacing):
                raise InputError(f"{path}: routing layer {name} lacks a direction, pitch, width or spacing")
            layer.update(direction=direction.group(1), pitch=float(pitch.group(1)),
                         width=float(width.group(1)), spacing=float(spacing.group(1)))
        layers[name] = layer
    if not layers:
        raise InputError(f"{path}: no layers found")
    return layers, order


# MACRO LEFS
def read_macro_lef(path):
    text = strip_lef(read_text(path))
    macros = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
        kind = re.search(r"\bCLASS\s+(\S+)", body)
        if not size:
            raise InputError(f"{path}: macro {name} has no SIZE")
        pins = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
            use = re.search(r"\bUSE\s+(\S+)\s*;", pin.group(2))
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            pins.append((pin.group(1), shapes(pin.group(2))))
        obstructions = []
        block = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
        if block:
            obstructions = shapes(block.group(1))
        macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                        "class": kind.group(1) if kind else "", "pins": pins, "obstructions": obstructions}
    if not macros:
        raise InputError(f"{path}: no MACRO found")
    return macros


def shapes(body):
    found = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if word not in ("MASK",)][-4:]
            if layer is None or len(numbers) != 4:
                raise InputError(f"LEF rectangle without a layer or four corners: {statement.strip()}")
            found.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                          max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
    return found


# DEF
def read_def(path, macros, routing):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    tracks = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        values = int(start) + int(step) * np.arange(int(count), dtype=np.int64)
        tracks.setdefault((layer, axis), []).append(values)
    tracks = {key: np.unique(np.concatenate(value)) for key, value in tracks.items()}

    components = section(text, "COMPONENTS", path)
    rams = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.S | re.M):
        name, master, rest = match.groups()
        if master not in macros or macros[master]["class"] != "BLOCK":
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise InputError(f"{path}: RAM {name} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in ("N", "S", "FN", "FS"):
            raise InputError(f"{path}: RAM {name} has orientation {orientation}, which is not handled")
        width, height = (round(value * dbu) for value in macros[master]["size"])
        rams.append({"name": name.replace("\\", ""), "master": master, "orientation": orientation,
                     "box": (x, y, x + width, y + height)})
    if not rams:
        raise InputError(f"{path}: no RAMs (CLASS BLOCK macros of the macro LEFs) among the components")

    special = []
    body = section(text, "SPECIALNETS", path, required=False)
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?(?:\s+\+\s+MASK\s+\d+)?"
                      r"\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                      r"(?:\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\))?")
    for match in wire.finditer(body):
        layer, width, x1, y1, x2, y2 = match.groups()
        width = int(width)
        if layer not in routing or width == 0 or x2 is None:
            continue
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = width // 2
        special.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    body = section(text, "BLOCKAGES", path, required=False)
    for match in re.finditer(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        if match.group(1) in routing:
            special.append((match.group(1), *(int(value) for value in match.groups()[1:])))
    return dbu, tuple(int(value) for value in die.groups()), tracks, rams, special


def section(text, name, path, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        if required:
            raise InputError(f"{path}: no {name} section")
        return ""
    return match.group(1)


def place_shape(ram, width, height, rect, dbu):
    x1, y1, x2, y2 = (round(value * dbu) for value in rect)
    if ram["orientation"] in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if ram["orientation"] in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (ram["box"][0] + x1, ram["box"][1] + y1, ram["box"][0] + x2, ram["box"][1] + y2)


# GCELL GRID
def read_grid(path, die, dbu):
    grid = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in ("dbu", "x", "y") or len(words) < 2:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
        try:
            grid[words[0]] = [int(word) for word in words[1:]]
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    if set(grid) != {"dbu", "x", "y"} or grid["dbu"][0] != dbu:
        raise InputError(f"{path}: needs dbu {dbu}, x and y lines")
    edges = []
    for axis, low, high in (("x", die[0], die[2]), ("y", die[1], die[3])):
        lines = [value for value in grid[axis] if low < value < high]
        if len(lines) < 1:
            raise InputError(f"{path}: the {axis} grid has no lines inside the die")
        edges.append(np.array([low] + lines + [high], dtype=np.int64))
    return edges


# GUIDES
def read_guides(path, layer_index, x_edges, y_edges):
    demand = np.zeros((len(layer_index), len(y_edges) - 1, len(x_edges) - 1), dtype=np.int32)
    nets = 0
    net = None
    boxes = []
    state = "name"
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if state == "name":
                if len(words) != 1 or words[0] in ("(", ")"):
                    raise InputError(f"{path}:{number}: expected a net name, found: {line.strip()[:80]}")
                net = words[0]
                state = "open"
            elif state == "open":
                if words != ["("]:
                    raise InputError(f"{path}:{number}: expected '(' after net {net}, found: {line.strip()[:80]}")
                state = "boxes"
                boxes = []
            elif words == [")"]:
                add_net(demand, boxes, x_edges, y_edges)
                nets += 1
                state = "name"
            else:
                if len(words) != 5 or not all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                    raise InputError(f"{path}:{number}: unparsed guide line in net {net}: {line.strip()[:80]}")
                if words[4] not in layer_index:
                    raise InputError(f"{path}:{number}: guide layer {words[4]} matches no layer of the technology LEF")
                boxes.append((layer_index[words[4]], *(int(word) for word in words[:4])))
    if state != "name":
        raise InputError(f"{path}: file ends inside net {net}")
    if nets == 0:
        raise InputError(f"{path}: no guides")
    return demand, nets


def add_net(demand, boxes, x_edges, y_edges):
    if not boxes:
        return
    array = np.array(boxes, dtype=np.int64)
    columns_low = np.searchsorted(x_edges, array[:, 1], side="right") - 1
    columns_high = np.searchsorted(x_edges, array[:, 3], side="left") - 1
    rows_low = np.searchsorted(y_edges, array[:, 2], side="right") - 1
    rows_high = np.searchsorted(y_edges, array[:, 4], side="left") - 1
    last_column, last_row = len(x_edges) - 2, len(y_edges) - 2
    columns_low = np.clip(columns_low, 0, last_column)
    columns_high = np.clip(np.maximum(columns_high, columns_low), 0, last_column)
    rows_low = np.clip(rows_low, 0, last_row)
    rows_high = np.clip(np.maximum(rows_high, rows_low), 0, last_row)

    # A net counts once per gcell and layer, however many of its boxes overlap there.
    x0, y0 = columns_low.min(), rows_low.min()
    local = np.zeros((demand.shape[0], rows_high.max() - y0 + 1, columns_high.max() - x0 + 1), dtype=bool)
    for layer, c0, c1, r0, r1 in zip(array[:, 0], columns_low, columns_high, rows_low, rows_high):
        local[layer, r0 - y0:r1 - y0 + 1, c0 - x0:c1 - x0 + 1] = True
    demand[:, y0:y0 + local.shape[1], x0:x0 + local.shape[2]] += local


# CAPACITY
def blocked_intervals(tracks, rects, margin, horizontal):
    """Merged blocked spans along each track, as {track index: [(low, high)]}."""
    spans = {}
    for rect in rects:
        x1, y1, x2, y2 = rect
        across_low, across_high, along_low, along_high = (y1, y2, x1, x2) if horizontal else (x1, x2, y1, y2)
        first = np.searchsorted(tracks, across_low - margin, side="right")
        last = np.searchsorted(tracks, across_high + margin, side="left")
        for index in range(first, last):
            spans.setdefault(index, []).append((along_low, along_high))
    merged = {}
    for index, found in spans.items():
        found.sort()
        result = [list(found[0])]
        for low, high in found[1:]:
            if low <= result[-1][1]:
                result[-1][1] = max(result[-1][1], high)
            else:
                result.append([low, high])
        merged[index] = result
    return merged


def capacity_of_layer(tracks, merged, x_edges, y_edges, horizontal):
    along_edges, across_edges = (x_edges, y_edges) if horizontal else (y_edges, x_edges)
    bins = np.searchsorted(across_edges, tracks, side="right") - 1
    inside = (bins >= 0) & (bins < len(across_edges) - 1)
    per_bin = np.bincount(bins[inside], minlength=len(across_edges) - 1).astype(float)
    capacity = np.repeat(per_bin[:, None], len(along_edges) - 1, axis=1)
    lengths = np.diff(along_edges).astype(float)
    for index, spans in merged.items():
        row = bins[index]
        if not inside[index]:
            continue
        for low, high in spans:
            first = max(np.searchsorted(along_edges, low, side="right") - 1, 0)
            last = min(np.searchsorted(along_edges, high, side="left") - 1, len(lengths) - 1)
            if last < first:
                continue
            cells = np.arange(first, last + 1)
            overlap = np.minimum(along_edges[cells + 1], high) - np.maximum(along_edges[cells], low)
            capacity[row, cells] -= np.clip(overlap, 0, None) / lengths[cells]
    capacity = np.clip(capacity, 0.0, None)
    return capacity if horizontal else capacity.T


def free_tracks(tracks, merged, low, high, along_low, along_high):
    """Tracks strictly inside (low, high), each counted by its unblocked share of the span."""
    first = np.searchsorted(tracks, low, side="right")
    last = np.searchsorted(tracks, high, side="left")
    total = 0.0
    length = along_high - along_low
    for index in range(first, last):
        blocked = sum(max(0, min(span[1], along_high) - max(span[0], along_low)) for span in merged.get(index, []))
        total += max(0.0, 1.0 - blocked / length)
    return last - first, total


# CHANNELS
def find_channels(rams, limit):
    channels = []
    for west in rams:
        for east in rams:
            if west is east:
                continue
            a, b = west["box"], east["box"]
            for axis in (0, 1):
                gap = b[axis] - a[axis + 2]
                other = 1 - axis
                overlap_low = max(a[other], b[other])
                overlap_high = min(a[other + 2], b[other + 2])
                if 0 < gap < limit and overlap_high > overlap_low:
                    box = ((a[2], overlap_low, b[0], overlap_high) if axis == 0
                           else (overlap_low, a[3], overlap_high, b[1]))
                    channels.append({"axis": "x" if axis == 0 else "y", "box": box, "gap": gap,
                                     "low": west, "high": east})
    return sorted(channels, key=lambda channel: (channel["axis"], channel["box"][1], channel["box"][0]))


def facing_pins(channel, macros):
    count = 0
    axis = 0 if channel["axis"] == "x" else 1
    faces = (("east", "west") if axis == 0 else ("north", "south"))
    for ram, face in zip((channel["low"], channel["high"]), faces):
        macro = macros[ram["master"]]
        width, height = macro["size"]
        scale = (ram["box"][2] - ram["box"][0]) / width
        span_low, span_high = channel["box"][1 - axis], channel["box"][3 - axis]
        for _, rects in macro["pins"]:
            for _, x1, y1, x2, y2 in rects:
                centre = ((x1 + x2) / 2, (y1 + y2) / 2)
                # the edge that the pin sits on, in the macro's own frame
                distances = {"west": centre[0], "east": width - centre[0], "south": centre[1], "north": height - centre[1]}
                edge = min(distances, key=distances.get)
                if ram["orientation"] in ("FN", "S"):
                    edge = {"west": "east", "east": "west"}.get(edge, edge)
                    centre = (width - centre[0], centre[1])
                if ram["orientation"] in ("FS", "S"):
                    edge = {"south": "north", "north": "south"}.get(edge, edge)
                    centre = (centre[0], height - centre[1])
                along = ram["box"][1 - axis] + centre[1 - axis] * scale
                if edge == face and span_low <= along <= span_high:
                    count += 1
                    break
    return count


def short_name(name):
    return re.sub(r"\.u_(sram\.u_)?ram$", "", name)


# PNG
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def colour(usage):
    stops = np.array([[0.0, 20, 20, 60], [0.25, 30, 70, 200], [0.5, 20, 170, 170], [0.75, 230, 220, 40],
                      [0.9, 250, 130, 20], [1.0, 220, 20, 20]])
    clipped = np.clip(usage, 0.0, 1.0)
    image = np.stack([np.interp(clipped, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)
    image[usage > 1.0] = (255, 0, 255)
    return image


def draw_box(image, box, x_edges, y_edges, scale, rgb):
    height = image.shape[0]
    def column(value):
        return int(np.clip(np.interp(value, x_edges, np.arange(len(x_edges))) * scale, 0, image.shape[1] - 1))
    def row(value):
        return int(np.clip(height - 1 - np.interp(value, y_edges, np.arange(len(y_edges))) * scale, 0, height - 1))
    left, right, top, bottom = column(box[0]), column(box[2]), row(box[3]), row(box[1])
    image[top:bottom + 1, left] = rgb
    image[top:bottom + 1, right] = rgb
    image[top, left:right + 1] = rgb
    image[bottom, left:right + 1] = rgb


def layer_range(text, order, layers):
    match = re.fullmatch(r"(\S+)-(\S+)", text)
    if not match or match.group(1) not in order or match.group(2) not in order:
        raise InputError(f"layer range {text} does not match the technology LEF")
    low, high = order.index(match.group(1)), order.index(match.group(2))
    return [name for name in order[low:high + 1] if layers[name]["type"] == "ROUTING"]


def main():
    parser = argparse.ArgumentParser(description="Gcell usage from global routing guides, with the channels between RAMs")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--layers", required=True, help="routing layers, such as M2-M7")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True, help="gaps under this width (um) are channels")
    parser.add_argument("--png", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    layers, order = read_tech_lef(args.tech_lef)
    routing = layer_range(args.layers, order, layers)
    macros = {}
    for path in args.macro_lef:
        macros.update(read_macro_lef(path))
    dbu, die, tracks, rams, special = read_def(args.def_file, macros, set(routing))
    x_edges, y_edges = read_grid(args.grid, die, dbu)
    routing_names = [name for name in order if layers[name]["type"] == "ROUTING"]
    layer_index = {name: index for index, name in enumerate(routing_names)}
    demand_all, nets = read_guides(args.guides, layer_index, x_edges, y_edges)

    # CAPACITY PER LAYER
    obstructions = {name: [] for name in routing}
    for ram in rams:
        macro = macros[ram["master"]]
        width, height = (round(value * dbu) for value in macro["size"])
        for layer, *rect in macro["obstructions"]:
            if layer in obstructions:
                obstructions[layer].append(place_shape(ram, width, height, rect, dbu))
    special_count = {name: 0 for name in routing}
    for layer, *rect in special:
        obstructions[layer].append(tuple(rect))
        special_count[layer] += 1

    capacity = {}
    merged = {}
    layer_tracks = {}
    for name in routing:
        layer = layers[name]
        horizontal = layer["direction"] == "HORIZONTAL"
        key = (name, "Y" if horizontal else "X")
        if key not in tracks:
            raise InputError(f"{args.def_file}: no {key[1]} tracks for {name}, its preferred direction")
        layer_tracks[name] = tracks[key]
        margin = round((layer["width"] / 2 + layer["spacing"]) * dbu)
        merged[name] = blocked_intervals(tracks[key], obstructions[name], margin, horizontal)
        capacity[name] = capacity_of_layer(tracks[key], merged[name], x_edges, y_edges, horizontal)

    demand = {name: demand_all[layer_index[name]] for name in routing}
    # Gcells under one free track are mostly RAM edges, where a pin's own guide
    # over a sliver of track would read as a large ratio. They are counted
    # apart and drawn as overflow, and left out of the rankings.
    usage = {}
    for name in routing:
        open_gcell = capacity[name] >= 1.0
        ratio = np.zeros_like(capacity[name])
        ratio[open_gcell] = demand[name][open_gcell] / capacity[name][open_gcell]
        ratio[~open_gcell & (demand[name] > 0)] = np.inf
        usage[name] = ratio
    stack = np.stack([usage[name] for name in routing])
    worst = stack.max(axis=0)
    worst_layer = stack.argmax(axis=0)

    out = sys.stdout
    rows, columns = worst.shape
    print(f"guides {args.guides}: {nets} nets", file=out)
    print(f"DEF {args.def_file}: die {die[2] / dbu:.3f} x {die[3] / dbu:.3f} um, {len(rams)} RAMs", file=out)
    print(f"gcells: {columns} x {rows}, {np.diff(x_edges).min() / dbu:.3f} to {np.diff(x_edges).max() / dbu:.3f} um wide, "
          f"{np.diff(y_edges).min() / dbu:.3f} to {np.diff(y_edges).max() / dbu:.3f} um tall", file=out)
    print("demand: nets whose guide covers the gcell on the layer; capacity: preferred-direction tracks of the gcell "
          "less their length under RAM obstructions and special-net wires (vias not counted)", file=out)

    # LAYERS
    print("\nPER-LAYER USAGE", file=out)
    print(f"{'layer':<6}{'dir':<5}{'lef_pitch':>10}{'tracks':>8}{'obstr.':>8}{'demand':>11}{'capacity':>12}{'usage':>8}"
          f"{'>90%':>8}{'>100%':>8}{'<1trk':>8}{'peak':>8}", file=out)
    for name in routing_names:
        if name not in routing:
            count = int(demand_all[layer_index[name]].sum())
            print(f"{name:<6}{layers[name]['direction'][0]:<5}{'':>10}{'':>8}{'':>8}{count:>11}"
                  f"{'outside the routing layers (pin access)':>48}", file=out)
            continue
        finite = usage[name][np.isfinite(usage[name])]
        total_demand = int(demand[name].sum())
        total_capacity = float(capacity[name].sum())
        print(f"{name:<6}{layers[name]['direction'][0]:<5}{layers[name]['pitch']:>10.3f}{len(layer_tracks[name]):>8}"
              f"{len(obstructions[name]):>8}{total_demand:>11}{total_capacity:>12.0f}"
              f"{100 * total_demand / max(total_capacity, 1e-9):>7.1f}%"
              f"{int((finite > 0.9).sum()):>8}{int((finite > 1.0).sum()):>8}{int(np.isinf(usage[name]).sum()):>8}"
              f"{finite.max() if finite.size else 0:>8.2f}", file=out)
    print("(>90%, >100%: gcells above that usage; <1trk: gcells with demand but under one free track, "
          "left out of usage, peak and the rankings)", file=out)

    # HOTTEST GCELLS
    print(f"\nTOP {args.top} GCELLS BY WORST-LAYER USAGE", file=out)
    print(f"{'col':>5}{'row':>5}{'x_um':>9}{'y_um':>9}{'layer':>7}{'demand':>8}{'capacity':>10}{'usage':>8}", file=out)
    ranked = np.where(np.isfinite(stack), stack, 0.0).max(axis=0)
    ranked_layer = np.where(np.isfinite(stack), stack, 0.0).argmax(axis=0)
    flat = np.argsort(-ranked, axis=None, kind="stable")[:args.top]
    for position in flat:
        row, column = divmod(int(position), columns)
        name = routing[ranked_layer[row, column]]
        print(f"{column:>5}{row:>5}{(x_edges[column] + x_edges[column + 1]) / 2 / dbu:>9.2f}"
              f"{(y_edges[row] + y_edges[row + 1]) / 2 / dbu:>9.2f}{name:>7}{demand[name][row, column]:>8}"
              f"{capacity[name][row, column]:>10.2f}{ranked[row, column]:>8.2f}", file=out)

    # CHANNELS
    channels = find_channels(rams, round(args.channel * dbu))
    centres_x = (x_edges[:-1] + x_edges[1:]) / 2
    centres_y = (y_edges[:-1] + y_edges[1:]) / 2
    print(f"\nCHANNELS BETWEEN RAMS (gap under {args.channel:g} um, halo {args.halo:g} um on each side)", file=out)
    print("x channels run north-south between RAMs side by side and are crossed by the vertical layers' tracks; "
          "y channels run east-west between RAMs one above the other.", file=out)
    print("tracks: preferred-direction tracks inside the gap running along it, counted by their unobstructed share "
          "of its length (raw count in parentheses)", file=out)
    along_layers = {"x": [name for name in routing if layers[name]["direction"] == "VERTICAL"],
                    "y": [name for name in routing if layers[name]["direction"] == "HORIZONTAL"]}
    header = (f"{'#':>3} {'axis':<5}{'x0_um':>9}{'y0_um':>9}{'x1_um':>9}{'y1_um':>9}{'gap':>7}{'cells':>7}{'length':>8}"
              f"{'pins':>6}  {'tracks':<40}{'gcells':>7}{'>100%':>6}{'peak':>7}{'mean':>7}{'peak_layer':>11}{'<1trk':>6}  RAMs")
    print(header, file=out)
    channel_rows = []
    for number, channel in enumerate(channels, 1):
        box = channel["box"]
        pins = facing_pins(channel, macros)
        along = along_layers[channel["axis"]]
        counts = []
        for name in along:
            if channel["axis"] == "x":
                raw, free = free_tracks(layer_tracks[name], merged[name], box[0], box[2], box[1], box[3])
            else:
                raw, free = free_tracks(layer_tracks[name], merged[name], box[1], box[3], box[0], box[2])
            counts.append(f"{name} {free:.0f} ({raw})")
        inside_columns = np.nonzero((centres_x > box[0]) & (centres_x < box[2]))[0]
        inside_rows = np.nonzero((centres_y > box[1]) & (centres_y < box[3]))[0]
        if inside_columns.size == 0 or inside_rows.size == 0:
            raise InputError(f"channel {number} at {box} holds no gcell centre")
        window = ranked[np.ix_(inside_rows, inside_columns)]
        starved = int(np.isinf(worst[np.ix_(inside_rows, inside_columns)]).sum())
        peak_position = np.unravel_index(np.argmax(window), window.shape)
        peak_layer = routing[ranked_layer[inside_rows[peak_position[0]], inside_columns[peak_position[1]]]]
        gap = channel["gap"] / dbu
        rams_text = f"{short_name(channel['low']['name'])} | {short_name(channel['high']['name'])}"
        per_layer = {name: usage[name][np.ix_(inside_rows, inside_columns)] for name in routing}
        channel_rows.append((number, per_layer))
        print(f"{number:>3} {channel['axis']:<5}{box[0] / dbu:>9.3f}{box[1] / dbu:>9.3f}{box[2] / dbu:>9.3f}"
              f"{box[3] / dbu:>9.3f}{gap:>7.2f}{gap - 2 * args.halo:>7.2f}"
              f"{(box[3] - box[1] if channel['axis'] == 'x' else box[2] - box[0]) / dbu:>8.2f}{pins:>6}  "
              f"{', '.join(counts):<40}{window.size:>7}{int((window > 1.0).sum()):>6}{np.max(window):>7.2f}"
              f"{window.mean():>7.2f}{peak_layer:>11}{starved:>6}  {rams_text}", file=out)
    if not channels:
        print("no channels found", file=out)
    print("(gap: RAM edge to RAM edge, um; cells: gap less both halos; pins: RAM signal pins on the two edges facing "
          "the channel; >100%, peak and mean: worst-layer usage over the gcells whose centres lie in the gap; <1trk: those "
          "gcells with demand on a layer left under one free track)", file=out)

    print("\nCHANNEL USAGE PER LAYER (mean / peak over the channel's gcells)", file=out)
    print(f"{'#':>3} " + "".join(f"{name:>14}" for name in routing), file=out)
    for number, per_layer in channel_rows:
        cells = []
        for name in routing:
            values = per_layer[name]
            finite = values[np.isfinite(values)]
            mean = finite.mean() if finite.size else float("nan")
            peak = finite.max() if finite.size else float("nan")
            cells.append(f"{mean:>7.2f}/{peak:<6.2f}")
        print(f"{number:>3} " + "".join(f"{cell:>14}" for cell in cells), file=out)

    # TABLE AND PICTURE
    tsv_tmp = args.tsv + ".tmp"
    with open(tsv_tmp, "w") as handle:
        handle.write("col\trow\tx0_um\ty0_um\tx1_um\ty1_um\t" +
                     "\t".join(f"{name}_demand\t{name}_capacity\t{name}_usage" for name in routing) +
                     "\tworst_usage\tworst_layer\n")
        for row in range(rows):
            for column in range(columns):
                fields = [str(column), str(row), f"{x_edges[column] / dbu:.3f}", f"{y_edges[row] / dbu:.3f}",
                          f"{x_edges[column + 1] / dbu:.3f}", f"{y_edges[row + 1] / dbu:.3f}"]
                for name in routing:
                    fields += [str(demand[name][row, column]), f"{capacity[name][row, column]:.2f}",
                               f"{usage[name][row, column]:.3f}"]
                fields += [f"{worst[row, column]:.3f}", routing[worst_layer[row, column]]]
                handle.write("\t".join(fields) + "\n")
    os.replace(tsv_tmp, args.tsv)

    scale = args.scale
    image = colour(worst[::-1])
    image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)
    for ram in rams:
        draw_box(image, ram["box"], x_edges, y_edges, scale, (255, 255, 255))
    for channel in channels:
        draw_box(image, channel["box"], x_edges, y_edges, scale, (0, 255, 0))
    png_tmp = args.png + ".tmp"
    write_png(png_tmp, image)
    os.replace(png_tmp, args.png)
    print(f"\nmap {args.png}: worst-layer usage per gcell, {scale} px per gcell, north up; dark blue 0, teal 0.5, "
          "yellow 0.75, orange 0.9, red 1.0, magenta above 1.0 or demand without tracks; RAMs outlined white, "
          "channels green", file=out)
    print(f"table {args.tsv}: {rows * columns} gcells", file=out)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"congestion_map: error: {error}", file=sys.stderr)
        sys.exit(1)
