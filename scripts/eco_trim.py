#!/usr/bin/env python3
"""Keep a changed net's base wiring, and check that a net's wiring is joined.

trim: for each listed net, take its wiring from the base DEF and keep every
piece that still joins the pins that the net keeps in the patched DEF. A
branch that ran to a pin that the net lost is cut out. Where such a branch
climbs to V4 or above, only its part between the lowest V4 and the lost pin
goes; the M4 wire that the V4 lands on stays, and the upper part stays on the
net as a stub joined to its wiring. A piece that would then float is removed
and reported. The patched DEF is written again with the kept wiring, and the
nets that still gain pins are listed for the router.

connected: each listed net's wiring and pins form one connected piece of
metal: every wire and via is joined to every pin, through wires, vias and
the pins' own shapes.

Both read pin shapes from the cell and macro LEFs, placed by the DEF's
components. Only routing layers join; cut shapes join through the metal of
their vias.
"""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque

import def_hold as dh

UPPER_CUT = "V4"      # the lowest cut that a cut branch keeps
LANDING_LAYER = "M4"  # the layer that such a cut lands on


# PINS

def read_macros(paths):
    """Size and pin rectangles (microns, unplaced) of each LEF macro."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = pin = layer = None
        in_port = in_obs = False
        for number, line in enumerate(lines, 1):
            tokens = line.split("#", 1)[0].replace(";", " ; ").split()
            if not tokens:
                continue
            key = tokens[0]
            if macro is None:
                if key == "MACRO":
                    macro = tokens[1]
                    macros[macro] = {"size": None, "pins": defaultdict(list)}
                continue
            if key == "END":
                if len(tokens) == 1 or tokens[1] == ";":
                    if in_port:
                        in_port = False
                    elif in_obs:
                        in_obs = False
                    continue
                if pin is not None and tokens[1] == pin:
                    pin = None
                elif tokens[1] == macro:
                    macro = None
                continue
            if key == "SIZE":
                macros[macro]["size"] = (float(tokens[1]), float(tokens[3]))
            elif key == "PIN" and pin is None and not in_obs:
                pin = tokens[1]
            elif key == "OBS":
                in_obs = True
            elif key == "PORT" and pin is not None:
                in_port = True
                layer = None
            elif in_port and key == "LAYER":
                layer = tokens[1]
            elif in_port and key == "RECT":
                values = [value for value in tokens[1:] if value != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                macros[macro]["pins"][pin].append((layer, tuple(float(value) for value in values[:4])))
            elif in_port and key in ("POLYGON", "VIA"):
                raise dh.DefError(f"{path}:{number}: pin {pin} of {macro} has a {key}, which is not taken")
    return macros


def place_rect(rect, size, origin, orient, units):
    """A macro rectangle in DEF units at its component's place."""
    width, height = (round(value * units) for value in size)
    x1, y1, x2, y2 = (round(value * units) for value in rect)
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise dh.DefError(f"orientation {orient} is not taken")
    return (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])


class Pins:
    """Placed pin shapes of one DEF, by (instance, pin)."""

    def __init__(self, def_file, macros):
        self.units = def_file.units
        self.macros = macros
        self.components = {}
        for first, last, tokens in def_file.statements("COMPONENTS"):
            for keyword in ("PLACED", "FIXED"):
                if keyword in tokens:
                    at = tokens.index(keyword)
                    self.components[tokens[1]] = (tokens[2], (int(tokens[at + 2]), int(tokens[at + 3])), tokens[at + 5])
                    break
        self.io = {}
        for first, last, tokens in def_file.statements("PINS"):
            self.io[tokens[1]] = tokens

    def shapes(self, connection):
        instance, pin = connection[0], connection[1]
        if instance == "PIN":
            return self.io_shapes(pin)
        if instance not in self.components:
            raise dh.DefError(f"component {instance} is not placed in the DEF")
        master, origin, orient = self.components[instance]
        if master not in self.macros:
            raise dh.DefError(f"macro {master} is in no LEF given")
        macro = self.macros[master]
        if pin not in macro["pins"]:
            raise dh.DefError(f"macro {master} has no pin {pin}")
        return [(layer, place_rect(rect, macro["size"], origin, orient, self.units))
                for layer, rect in macro["pins"][pin]]

    def io_shapes(self, name):
        tokens = self.io.get(name)
        if tokens is None:
            raise dh.DefError(f"pin {name} is not in PINS")
        if "PORT" in tokens or tokens.count("LAYER") != 1:
            raise dh.DefError(f"pin {name}: only a pin of one shape is taken")
        at = tokens.index("LAYER")
        layer = tokens[at + 1]
        x1, y1, x2, y2 = (int(tokens[at + offset]) for offset in (3, 4, 7, 8))
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                place = tokens.index(keyword)
                if tokens[place + 5] != "N":
                    raise dh.DefError(f"pin {name}: orientation {tokens[place + 5]} is not taken")
                px, py = int(tokens[place + 2]), int(tokens[place + 3])
                return [(layer, (px + x1, py + y1, px + x2, py + y2))]
        raise dh.DefError(f"pin {name} is not placed")


# GRAPH

def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Graph:
    """Pieces of wiring and pins as vertices, joined where their metal on a
    routing layer touches."""

    BIN = 4000

    def __init__(self, context):
        self.context = context
        self.boxes = []                # per vertex: [(layer, box)] on routing layers
        self.kind = []                 # "piece" or "pin"
        self.label = []
        self.grid = defaultdict(list)

    def add(self, kind, label, boxes):
        vertex = len(self.boxes)
        routing = [(layer, box) for layer, box in boxes if self.context.tech.kind.get(layer) == "ROUTING"]
        self.boxes.append(routing)
        self.kind.append(kind)
        self.label.append(label)
        for layer, box in routing:
            for column in range(box[0] // self.BIN, box[2] // self.BIN + 1):
                for row in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                    self.grid[(layer, column, row)].append(vertex)
        return vertex

    def adjacency(self):
        neighbours = [set() for _ in self.boxes]
        for (layer, column, row), members in self.grid.items():
            for position, first in enumerate(members):
                for second in members[position + 1:]:
                    if first == second or second in neighbours[first]:
                        continue
                    if any(touching(box_a, box_b) for layer_a, box_a in self.boxes[first] if layer_a == layer
                           for layer_b, box_b in self.boxes[second] if layer_b == layer):
                        neighbours[first].add(second)
                        neighbours[second].add(first)
        return neighbours

    def touching_boxes(self, boxes):
        """Vertices whose metal touches any of the given (layer, box)."""
        found = set()
        for layer, box in boxes:
            if self.context.tech.kind.get(layer) != "ROUTING":
                continue
            for column in range(box[0] // self.BIN, box[2] // self.BIN + 1):
                for row in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                    for vertex in self.grid.get((layer, column, row), []):
                        if any(touching(box, other) for other_layer, other in self.boxes[vertex]
                               if other_layer == layer):
                            found.add(vertex)
        return found


def components(vertices, neighbours):
    seen = set()
    groups = []
    for start in vertices:
        if start in seen:
            continue
        seen.add(start)
        group = [start]
        queue = deque([start])
        while queue:
            vertex = queue.popleft()
            for other in neighbours[vertex]:
                if other in vertices and other not in seen:
                    seen.add(other)
                    group.append(other)
                    queue.append(other)
        groups.append(group)
    return groups


def biconnected_blocks(count, neighbours):
    """Blocks (vertex sets) of an undirected graph, by Tarjan's method without
    recursion. A vertex without neighbours is a block of its own."""
    index = [-1] * count
    low = [0] * count
    blocks = []
    counter = 0
    for root in range(count):
        if index[root] >= 0:
            continue
        if not neighbours[root]:
            index[root] = counter
            counter += 1
            blocks.append({root})
            continue
        index[root] = low[root] = counter
        counter += 1
        edges = []
        stack = [(root, -1, iter(neighbours[root]))]
        while stack:
            vertex, parent, others = stack[-1]
            advanced = False
            for other in others:
                if other == parent:
                    continue
                if index[other] < 0:
                    index[other] = low[other] = counter
                    counter += 1
                    edges.append((vertex, other))
                    stack.append((other, vertex, iter(neighbours[other])))
                    advanced = True
                    break
                if index[other] < index[vertex]:
                    edges.append((vertex, other))
                    low[vertex] = min(low[vertex], index[other])
            if advanced:
                continue
            stack.pop()
            if parent >= 0:
                low[parent] = min(low[parent], low[vertex])
                if low[vertex] >= index[parent]:
                    block = set()
                    while True:
                        edge = edges.pop()
                        block.update(edge)
                        if edge == (parent, vertex):
                            break
                    blocks.append(block)
    return blocks


def joined(neighbours, terminals, removed):
    """Whether the terminals stay in one piece without the removed vertices."""
    start = terminals[0]
    seen = {start}
    queue = deque([start])
    while queue:
        vertex = queue.popleft()
        for other in neighbours[vertex]:
            if other not in removed and other not in seen:
                seen.add(other)
                queue.append(other)
    return all(terminal in seen for terminal in terminals)


def steiner_core(count, neighbours, terminals):
    """Vertices that lie on a path between two terminals, with the terminals:
    the blocks and cut vertices left when the block-cut tree is pruned of
    every leaf that holds no terminal."""
    blocks = biconnected_blocks(count, neighbours)
    member = defaultdict(list)
    for number, block in enumerate(blocks):
        for vertex in block:
            member[vertex].append(number)
    tree = defaultdict(set)
    for vertex, numbers in member.items():
        if len(numbers) > 1:
            for number in numbers:
                tree[("A", vertex)].add(("B", number))
                tree[("B", number)].add(("A", vertex))
    nodes = {("B", number) for number in range(len(blocks))} | set(tree)
    marked = set()
    for vertex in terminals:
        numbers = member[vertex]
        marked.add(("A", vertex) if len(numbers) > 1 else ("B", numbers[0]))
    # Keep only the tree part that holds the terminals.
    reach = set()
    if marked:
        start = next(iter(marked))
        reach = {start}
        queue = deque([start])
        while queue:
            node = queue.popleft()
            for other in tree[node]:
                if other not in reach:
                    reach.add(other)
                    queue.append(other)
    if not marked <= reach:
        return None
    degree = {node: len(tree[node] & reach) for node in reach}
    alive = set(reach)
    queue = deque(node for node in reach if degree[node] <= 1 and node not in marked)
    while queue:
        node = queue.popleft()
        if node not in alive or node in marked:
            continue
        alive.discard(node)
        for other in tree[node]:
            if other in alive:
                degree[other] -= 1
                if degree[other] <= 1 and other not in marked:
                    queue.append(other)
    core = set()
    for kind, value in alive:
        if kind == "A":
            core.add(value)
        else:
            core.update(blocks[value])
    return core


# NET WIRING

def upper(piece, context):
    """A piece on V4 or above: a wire above M4, or a via that reaches it."""
    limit = context.tech.index(LANDING_LAYER)
    if piece[0] == "via":
        return max(context.tech.index(layer) for layer in context.via_layers(piece[2])) > limit
    return context.tech.index(piece[1]) > limit


def piece_length(piece):
    kind, layer, value, where, mask, taper = piece
    if kind != "wire":
        return 0
    return abs(where[2] - where[0]) + abs(where[3] - where[1])


SOURCE_POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+(-?\d+))?\s*\)")


def piece_points(piece, source, context):
    """The points at which a piece joins others: a wire's two ends on its
    layer, a via's centre on both of its layers, a patch's reference point."""
    kind, layer = piece[0], piece[1]
    found = [(int(x), int(y)) for x, y, extension in SOURCE_POINT.findall(source.split(" RECT ")[0])]
    if kind == "via":
        layers = [name for name in context.via_layers(piece[2]) if context.tech.kind[name] == "ROUTING"]
        return [(name, found[0][0], found[0][1]) for name in layers]
    if " RECT " in source:
        return [(layer, found[0][0], found[0][1])]
    return [(layer, x, y) for x, y in found]


def on_segment(point, ends):
    (x, y), ((x1, y1), (x2, y2)) = point, ends
    if x1 == x2 == x:
        return min(y1, y2) <= y <= max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) <= x <= max(x1, x2)
    return False


def union_area(boxes):
    """Area of the union of rectangles, by coordinate compression."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(box[0] <= cx <= box[2] and box[1] <= cy <= box[3] for box in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def covered(box, boxes):
    """Whether the union of the rectangles covers the box."""
    inside = [other for other in boxes if touching(other, box)]
    clipped = [(max(other[0], box[0]), max(other[1], box[1]), min(other[2], box[2]), min(other[3], box[3]))
               for other in inside]
    clipped = [other for other in clipped if other[0] < other[2] and other[1] < other[3]]
    return union_area(clipped) == (box[2] - box[0]) * (box[3] - box[1])


def clusters(boxes):
    """Groups of rectangles that touch, as lists of indices."""
    parent = list(range(len(boxes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i
    for i in range(len(boxes)):
        for j in range(i + 1, len(boxes)):
            if touching(boxes[i], boxes[j]):
                parent[find(i)] = find(j)
    groups = defaultdict(list)
    for i in range(len(boxes)):
        groups[find(i)].append(i)
    return list(groups.values())


def trim_net(name, base_net, patched_net, context, pins, min_area):
    """The kept pieces of a net, and what was cut, as a dict.

    The wiring is read as a graph of pieces and the points where they join:
    a wire's ends and any point on its centre line, a via's centre on each of
    its layers, and a pin through the points that lie on its shape. Patches
    conduct nothing; each stays with the points that it covers. The pieces
    on a path between two kept pins are the core. What hangs from the core
    and reaches a lost pin is that pin's branch."""
    sources = []
    pieces = dh.regular_pieces(base_net, context, Counter(), sources=sources)
    base_pins = set(base_net.connections)
    now_pins = set(patched_net.connections)
    kept_pins = base_pins & now_pins
    lost_pins = base_pins - now_pins
    new_pins = now_pins - base_pins
    result = {"net": name, "kept_pins": len(kept_pins), "lost_pins": len(lost_pins), "new_pins": len(new_pins),
              "kept_connections": sorted(kept_pins), "new_connections": sorted(new_pins), "pieces": pieces,
              "removed": [], "stubs": [], "floating": [], "errors": [], "landings": [], "sources": sources}
    piece_count = len(pieces)
    if not lost_pins:
        result["kept"] = list(range(piece_count))
        return result
    if not kept_pins:
        result["errors"].append("keeps no pin of its base")
        result["kept"] = []
        return result

    # vertices: pieces, then points, then kept pins
    patch = [" RECT " in source for source in sources]
    point_index = {}
    piece_points_of = []
    for piece, source in zip(pieces, sources):
        own = piece_points(piece, source, context)
        piece_points_of.append(own)
        for point in own:
            point_index.setdefault(point, None)
    points = sorted(point_index)
    for number, point in enumerate(points):
        point_index[point] = piece_count + number
    count = piece_count + len(points)
    neighbours = [set() for _ in range(count)]

    def link(a, b):
        neighbours[a].add(b)
        neighbours[b].add(a)

    by_layer = defaultdict(list)
    for point in points:
        by_layer[point[0]].append(point)
    for vertex, piece in enumerate(pieces):
        if patch[vertex]:
            continue
        own = piece_points_of[vertex]
        for point in own:
            link(vertex, point_index[point])
        if piece[0] == "wire" and len(own) == 2:
            ends = ((own[0][1], own[0][2]), (own[1][1], own[1][2]))
            for point in by_layer[piece[1]]:
                if on_segment((point[1], point[2]), ends):
                    link(vertex, point_index[point])
    terminals = []
    for connection in sorted(kept_pins):
        vertex = len(neighbours)
        neighbours.append(set())
        terminals.append(vertex)
        for layer, box in pins.shapes(connection):
            for point in by_layer[layer]:
                if box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]:
                    link(vertex, point_index[point])
    lost_points = set()
    for connection in sorted(lost_pins):
        for layer, box in pins.shapes(connection):
            for point in by_layer[layer]:
                if box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]:
                    lost_points.add(point_index[point])
    total = len(neighbours)

    core = steiner_core(total, neighbours, terminals)
    if core is None:
        result["errors"].append("the kept pins are not joined by the base wiring")
        core = set()
    touched = core & lost_points
    if touched:
        result["errors"].append(f"{len(touched)} points on a path between kept pins lie on a lost pin")

    removed = set()
    outside = set(range(total)) - core
    for group in components(outside, neighbours):
        group_set = set(group)
        start = group_set & lost_points
        if not start:
            continue
        # the lower part, from the lost pin up to the first piece on V4 or above
        lower = set(start)
        queue = deque(start)
        while queue:
            vertex = queue.popleft()
            for other in neighbours[vertex]:
                if other in group_set and other not in lower and \
                        not (other < piece_count and upper(pieces[other], context)):
                    lower.add(other)
                    queue.append(other)
        cuts = {vertex for vertex in group_set - lower if vertex < piece_count and upper(pieces[vertex], context)}
        landings = set()
        for vertex in lower:
            if vertex < piece_count and pieces[vertex][0] == "wire" and pieces[vertex][1] == LANDING_LAYER:
                if any(cut in neighbours[point] for point in neighbours[vertex] for cut in cuts):
                    landings.add(vertex)
        removed |= {vertex for vertex in lower - landings if vertex < piece_count}
        result["landings"].extend(sorted(landings))

    # Whatever no longer reaches a kept pin floats, and goes too.
    reach = set(terminals)
    queue = deque(terminals)
    while queue:
        vertex = queue.popleft()
        for other in neighbours[vertex]:
            if other not in reach and other not in removed:
                reach.add(other)
                queue.append(other)
    floating = {vertex for vertex in range(piece_count)
                if not patch[vertex] and vertex not in removed and vertex not in reach}
    removed |= floating
    result["floating"] = sorted(floating)
    # A patch stays while a kept piece holds one of the points that it covers.
    held_points = {point for vertex in range(piece_count) if vertex not in removed and not patch[vertex]
                   for point in piece_points_of[vertex]}
    for vertex in range(piece_count):
        if patch[vertex] and vertex not in removed:
            layer, box = dh.piece_boxes(pieces[vertex], context)[0]
            if piece_points_of[vertex][0] not in held_points and \
                    not any(point[0] == layer and box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]
                            for point in held_points):
                removed.add(vertex)
    kept = sorted(set(range(piece_count)) - removed)

    # stubs: kept pieces outside the core in a group with a piece on V4 or above
    kept_outside = {vertex for vertex in kept if vertex not in core and not patch[vertex]}
    outside_vertices = kept_outside | {point for point in range(piece_count, total) if point not in core}
    for group in components(outside_vertices, neighbours):
        group_pieces = [vertex for vertex in group if vertex < piece_count]
        if any(upper(pieces[vertex], context) for vertex in group_pieces):
            layers = sorted({layer for vertex in group_pieces for layer, box in dh.piece_boxes(pieces[vertex], context)},
                            key=context.tech.index)
            length = sum(piece_length(pieces[vertex]) for vertex in group_pieces)
            result["stubs"].append((layers, length, len(group_pieces)))
    for vertex in result["landings"]:
        layer, box = dh.piece_boxes(pieces[vertex], context)[0]
        area = (box[2] - box[0]) * (box[3] - box[1]) / context.units ** 2
        if area < min_area:
            result["errors"].append(f"M4 landing at {box} has {area:.5f} um2, under the minimum area {min_area}")

    # A removed via leaves its metal as a patch where a kept piece holds its
    # point on that layer and that metal is not already inside a kept shape:
    # kept wires then keep their outline, and no line end or corner of
    # theirs moves closer to a neighbour. Only the cut and the metal on the
    # far side go.
    kept_boxes = defaultdict(list)
    for vertex in kept:
        for layer, box in dh.piece_boxes(pieces[vertex], context):
            kept_boxes[layer].append(box)
    for vertex in sorted(removed):
        piece = pieces[vertex]
        if piece[0] != "via":
            continue
        for point in piece_points_of[vertex]:
            if point not in held_points:
                continue
            for layer, box in dh.piece_boxes(piece, context):
                if layer != point[0]:
                    continue
                if covered(box, kept_boxes[layer]):
                    continue
                x1, y1, x2, y2 = box
                x, y = point[1], point[2]
                pieces.append(dh.rectangle_piece(layer, box, None, False, f"net {name}"))
                sources.append(f"{layer} ( {x} {y} ) RECT ( {x1 - x} {y1 - y} {x2 - x} {y2 - y} )")
                kept.append(len(pieces) - 1)
                result["patches"] = result.get("patches", 0) + 1
    # Metal of the net on a layer up to M4 that the cut left under its layer's
    # minimum area grows back along a removed wire of that layer, as a patch
    # from one of its points: that track was the net's own metal before.
    limit = context.tech.index(LANDING_LAYER)
    by_layer_kept = defaultdict(list)
    for vertex in kept:
        for layer, box in dh.piece_boxes(pieces[vertex], context):
            if context.tech.kind.get(layer) == "ROUTING":
                by_layer_kept[layer].append((box, vertex))
    for layer, entries in by_layer_kept.items():
        # M1 metal of the net lies on cell pins, whose own metal gives it area
        if not context.tech.index("M2") <= context.tech.index(layer) <= limit or layer not in context.tech.area:
            continue
        minimum = context.tech.area[layer] * context.units ** 2
        boxes = [box for box, vertex in entries]
        base_boxes = [box for vertex in range(piece_count) for box_layer, box in dh.piece_boxes(pieces[vertex], context)
                      if box_layer == layer]
        base_groups = [[base_boxes[i] for i in group] for group in clusters(base_boxes)]
        for group in clusters(boxes):
            group_boxes = [boxes[i] for i in group]
            area = union_area(group_boxes)
            if area >= minimum:
                continue
            # as small in the base already: not the cut's doing
            base_group = next((candidate for candidate in base_groups
                               if any(touching(box, group_boxes[0]) for box in candidate)), [])
            if union_area(base_group) <= area:
                result["small_as_in_base"] = result.get("small_as_in_base", 0) + 1
                continue
            group_points = [point for i in group for point in piece_points_of[entries[i][1]]
                            if entries[i][1] < piece_count and point[0] == layer] if True else []
            grown = None
            for vertex in sorted(removed):
                piece = pieces[vertex]
                if piece[0] != "wire" or piece[1] != layer or patch[vertex]:
                    continue
                wire = dh.piece_boxes(piece, context)[0][1]
                if not any(touching(wire, box) for box in group_boxes):
                    continue
                x1 = min(box[0] for box in group_boxes)
                y1 = min(box[1] for box in group_boxes)
                x2 = max(box[2] for box in group_boxes)
                y2 = max(box[3] for box in group_boxes)
                need = int(-(-(minimum - area) // piece[2])) + 2
                horizontal = wire[3] - wire[1] == piece[2]
                if horizontal:
                    box = (max(wire[0], x1 - need), wire[1], x1, wire[3]) if wire[0] < x1 else \
                        (x2, wire[1], min(wire[2], x2 + need), wire[3])
                else:
                    box = (wire[0], max(wire[1], y1 - need), wire[2], y1) if wire[1] < y1 else \
                        (wire[0], y2, wire[2], min(wire[3], y2 + need))
                if box[0] >= box[2] or box[1] >= box[3] or union_area(group_boxes + [box]) < minimum:
                    continue
                grown = box
                break
            if grown is None or not group_points:
                result["errors"].append(f"metal on {layer} near {group_boxes[0]} is under the minimum area "
                                        f"and no removed wire of that layer can grow it")
                continue
            x, y = group_points[0][1], group_points[0][2]
            pieces.append(dh.rectangle_piece(layer, grown, None, False, f"net {name}"))
            sources.append(f"{layer} ( {x} {y} ) RECT ( {grown[0] - x} {grown[1] - y} {grown[2] - x} {grown[3] - y} )")
            kept.append(len(pieces) - 1)
            result["area_patches"] = result.get("area_patches", 0) + 1
    result["kept"] = kept
    result["removed"] = sorted(removed)
    return result


JOIN_LAYERS = ("M2", "M3", "M4")
JOIN_MARGIN = 0.10    # um of the chosen wire left to the net at each end
JOIN_GAP = 0.05       # um between the join pin and those ends


def choose_join(result, context, pins, new_connections):
    """A kept wire on M2 to M4 near the new pins, whose middle becomes the
    join pin: (piece index, pin box, end boxes), or None."""
    pieces = result["pieces"]
    margin = context.microns(JOIN_MARGIN)
    gap = context.microns(JOIN_GAP)
    points = []
    for connection in new_connections:
        for layer, box in pins.shapes(connection):
            points.append(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
    centre_x = sum(point[0] for point in points) // len(points)
    centre_y = sum(point[1] for point in points) // len(points)
    best = None
    for index in result["kept"]:
        piece = pieces[index]
        kind, layer, width, where, mask, taper = piece
        if kind != "wire" or layer not in JOIN_LAYERS or width != context.default_width(layer):
            continue
        x1, y1, x2, y2 = where
        horizontal = y1 == y2
        length = (x2 - x1) if horizontal else (y2 - y1)
        if length < 2 * margin + gap:
            continue
        half = width // 2
        if horizontal:
            middle = (x1 + margin, y1 - half, x2 - margin, y1 + half)
            ends = [(x1, y1, x1 + margin - gap, y1), (x2 - margin + gap, y1, x2, y1)]
        else:
            middle = (x1 - half, y1 + margin, x1 + half, y2 - margin)
            ends = [(x1, y1, x1, y1 + margin - gap), (x1, y2 - margin + gap, x1, y2)]
        # even sides, so that the pin has a centre on the grid
        middle = (middle[0], middle[1], middle[2] - (middle[2] - middle[0]) % 2, middle[3] - (middle[3] - middle[1]) % 2)
        # nothing else of the net may touch the middle
        if any(other != index and
               any(box_layer == layer and touching(box, middle)
                   for box_layer, box in dh.piece_boxes(pieces[other], context))
               for other in result["kept"]):
            continue
        distance = max(0, middle[0] - centre_x, centre_x - middle[2]) + \
            max(0, middle[1] - centre_y, centre_y - middle[3])
        if best is None or distance < best[0]:
            best = (distance, index, layer, middle, ends)
    return best


def wiring_text(sources, indices):
    lines = []
    for number, index in enumerate(indices):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + sources[index] + "\n")
    return "".join(lines)


def trim(args):
    tech = dh.read_lef(args.lef)
    macros = read_macros(args.cell_lef)
    base = dh.DefFile(args.base)
    patched = dh.DefFile(args.patched)
    if base.units != patched.units:
        raise dh.DefError("the base and patched DEFs have different units")
    base_context = dh.Context(base, tech)
    pins = Pins(patched, macros)
    route = dh.read_names(args.route)
    route_set = set(route)
    if LANDING_LAYER not in tech.area:
        raise dh.DefError(f"no AREA for {LANDING_LAYER} in the LEF")
    min_area = tech.area[LANDING_LAYER]

    released = set(dh.read_names(args.release)) if args.release and os.path.getsize(args.release) else set()
    base_nets = {}
    for first, last, tokens in base.statements("NETS"):
        if tokens[1] in route_set:
            base_nets[tokens[1]] = dh.Net(tokens)
    results = {}
    counts = Counter()
    removed_length = Counter()
    removed_vias = Counter()
    errors = []
    statements = patched.statements("NETS")
    replaced = {}
    for first, last, tokens in statements:
        net = dh.Net(tokens)
        if net.name not in route_set:
            continue
        if net.wiring:
            errors.append(f"net {net.name} still has wiring in the patched DEF")
            continue
        base_net = base_nets.get(net.name)
        if base_net is None or not base_net.wiring:
            counts["nets new or without base wiring"] += 1
            continue
        if net.name in released:
            counts["nets routed whole, their kept wiring given up"] += 1
            continue
        if net.options != base_net.options:
            errors.append(f"net {net.name}: options differ between the base and patched DEF")
        result = trim_net(net.name, base_net, net, base_context, pins, min_area)
        results[net.name] = result
        errors.extend(f"net {net.name}: {error}" for error in result["errors"])
        counts["nets with base wiring"] += 1
        counts["pieces kept"] += len(result["kept"])
        counts["via metal kept as patches"] += result.get("patches", 0)
        counts["patches grown to the minimum area"] += result.get("area_patches", 0)
        counts["metal under the minimum area as in the base"] += result.get("small_as_in_base", 0)
        counts["pieces removed"] += len(result["removed"])
        for index in result["removed"]:
            piece = result["pieces"][index]
            if piece[0] == "via":
                removed_vias[piece[2]] += 1
            else:
                removed_length[piece[1]] += piece_length(piece)
        if result["kept"]:
            replaced[first] = (last, dh.net_statement(net) + "\n" + wiring_text(result["sources"], result["kept"])
                               + "      ;\n")
    if errors:
        for error in errors[:40]:
            print("eco_trim: " + error, file=sys.stderr)
        raise dh.DefError(f"{len(errors)} errors, nothing written")

    out = []
    cursor = 0
    lines = patched.lines
    for first in sorted(replaced):
        last, text = replaced[first]
        out.extend(lines[cursor:first])
        out.append(text)
        cursor = last + 1
    out.extend(lines[cursor:])
    with open(args.output, "w", newline="") as handle:
        handle.writelines(out)

    # The router's design: a net that keeps wiring and gains pins is held
    # with its kept pins, and a join net of its own takes the new pins to a
    # pin drawn on the middle of one of its kept wires on M2 to M4. The wire's
    # ends stay with the held net, a gap away, so that no other net can pass
    # between. Nets without kept wiring are routed whole.
    scratch_replaced = dict(replaced)
    join_nets = []
    join_pins = []
    to_route = []
    joins = []
    for first, last, tokens in statements:
        name = tokens[1]
        if name not in route_set:
            continue
        result = results.get(name)
        if result is None:
            to_route.append(name)
            continue
        if result["new_pins"] == 0:
            counts["nets complete without routing"] += 1
            continue
        net = dh.Net(tokens)
        choice = choose_join(result, base_context, pins, result["new_connections"])
        if choice is None:
            raise dh.DefError(f"net {name}: no kept wire on {'/'.join(JOIN_LAYERS)} long enough for a join pin")
        distance, index, layer, middle, ends = choice
        join = f"eco_join_{len(joins)}"
        wire_box = dh.piece_boxes(result["pieces"][index], base_context)[0][1]
        joins.append((name, join, layer, middle, wire_box))
        kept_text = [result["sources"][other] for other in result["kept"] if other != index]
        kept_text += [f"{layer} ( {x1} {y1} 0 ) ( {x2} {y2} 0 )" for x1, y1, x2, y2 in ends]
        statement = ["    - " + name] + ["( " + " ".join(c) + " )" for c in result["kept_connections"]]
        statement += [" ".join(["+", keyword] + values) for keyword, values in net.options]
        scratch_replaced[first] = (last, " ".join(statement) + "\n" + wiring_text(kept_text, range(len(kept_text)))
                                   + "      ;\n")
        join_nets.append(f"    - {join} ( PIN {join} ) "
                         + " ".join("( " + " ".join(c) + " )" for c in result["new_connections"])
                         + " + USE SIGNAL ;\n")
        # written as the router writes it back: centred, one port
        x1, y1, x2, y2 = middle
        half_x, half_y = (x2 - x1) // 2, (y2 - y1) // 2
        join_pins.append(f"    - {join} + NET {join} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                         f"        + LAYER {layer} ( {-half_x} {-half_y} ) ( {half_x} {half_y} )\n"
                         f"        + FIXED ( {x1 + half_x} {y1 + half_y} ) N ;\n")
        to_route.append(join)
        counts["nets joined to their kept wiring"] += 1
        counts["join distance over 5 um"] += distance > base_context.microns(5.0)
    with open(args.route_out, "w") as handle:
        handle.writelines(name + "\n" for name in to_route)
    counts["nets to route"] = len(to_route)
    with open(args.joins, "w") as handle:
        handle.write("# net, join net, layer, join pin box, box of the kept wire that holds it "
                     "(written by scripts/eco_trim.py trim)\n")
        for name, join, layer, middle, wire_box in joins:
            handle.write(f"{name} {join} {layer} {' '.join(str(value) for value in middle)} "
                         f"{' '.join(str(value) for value in wire_box)}\n")

    pins_start, pins_end, pins_count = patched.sections["PINS"]
    nets_start, nets_end, nets_count = patched.sections["NETS"]
    out = []
    cursor = 0
    for first in sorted(scratch_replaced):
        last, text = scratch_replaced[first]
        if cursor <= pins_start < first:
            out.extend(lines[cursor:pins_start])
            out.append(f"PINS {pins_count + len(join_pins)} ;\n")
            out.extend(lines[pins_start + 1:pins_end])
            out.extend(join_pins)
            cursor = pins_end
        if cursor <= nets_start < first:
            out.extend(lines[cursor:nets_start])
            out.append(f"NETS {nets_count + len(join_nets)} ;\n")
            cursor = nets_start + 1
        out.extend(lines[cursor:first])
        out.append(text)
        cursor = last + 1
    if cursor <= nets_start:
        raise dh.DefError("no listed net keeps wiring; the scratch design needs none of this")
    out.extend(lines[cursor:nets_end])
    out.extend(join_nets)
    out.extend(lines[nets_end:])
    with open(args.scratch, "w", newline="") as handle:
        handle.writelines(out)

    with open(args.report, "w") as handle:
        handle.write("# Changed nets' base wiring kept and cut (scripts/eco_trim.py trim)\n")
        handle.write(f"{'net':<48} {'kept':>5} {'lost':>5} {'new':>5} {'pieces':>7} {'cut':>5} {'float':>5}\n")
        for name in route:
            result = results.get(name)
            if result is None:
                handle.write(f"{name:<48} {'-':>5} {'-':>5} {'-':>5} {'new net or no base wiring':>19}\n")
                continue
            handle.write(f"{name:<48} {result['kept_pins']:>5} {result['lost_pins']:>5} {result['new_pins']:>5} "
                         f"{len(result['kept']) + len(result['removed']):>7} {len(result['removed']):>5} "
                         f"{len(result['floating']):>5}\n")
        for name in route:
            if name in released:
                handle.write(f"released {name}: routed whole, since its kept wiring stood in a new connection's way\n")
        handle.write("\n# wire removed by layer (um) and vias removed\n")
        for layer in sorted(removed_length, key=tech.index):
            handle.write(f"wire removed {layer:<6} {removed_length[layer] / base.units:10.3f}\n")
        for name in sorted(removed_vias):
            handle.write(f"via removed {name:<24} {removed_vias[name]:6d}\n")
        handle.write("\n# stubs left on V4 and above: net, layers, wire length (um), pieces\n")
        for name in route:
            result = results.get(name)
            for layers, length, size in (result or {}).get("stubs", []):
                handle.write(f"stub {name} {'-'.join([layers[0], layers[-1]])} {length / base.units:.3f} {size}\n")
                counts["stubs on V4 and above"] += 1
        handle.write("\n# floating pieces removed: net, layer\n")
        for name in route:
            result = results.get(name)
            for index in (result or {}).get("floating", []):
                piece = result["pieces"][index]
                handle.write(f"floating {name} {piece[1] if piece[0] == 'wire' else piece[2]}\n")
                counts["floating pieces removed"] += 1
    dh.report(counts)


# MERGE

def upper_shapes(pieces, context):
    shapes = Counter()
    for piece in pieces:
        if upper(piece, context):
            for layer, box in dh.piece_boxes(piece, context):
                shapes[(layer, box)] += 1
    return shapes


def layer_shapes(pieces, context):
    """Shapes by layer, with the wire length of each wire shape."""
    shapes = Counter()
    lengths = {}
    for piece in pieces:
        for layer, box in dh.piece_boxes(piece, context):
            shapes[(layer, box)] += 1
            if piece[0] == "wire":
                lengths[(layer, box)] = piece_length(piece)
    return shapes, lengths


def wiring_tokens(net_tokens):
    """The tokens of a regular net's wiring, from its first ROUTED on, without
    the closing semicolon."""
    for position in range(len(net_tokens) - 1):
        if net_tokens[position] == "+" and net_tokens[position + 1] in dh.WIRING_STATUS:
            return net_tokens[position:-1]
    return []


def merge(args):
    tech = dh.read_lef(args.lef)
    spliced = dh.DefFile(args.spliced)
    trimmed = dh.DefFile(args.trimmed)
    base = dh.DefFile(args.base)
    context = dh.Context(spliced, tech)
    base_context = dh.Context(base, tech)
    route = dh.read_names(args.route)
    route_set = set(route)
    joins = {}
    join_wire = {}
    with open(args.joins) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                joins[words[1]] = words[0]
                join_wire[words[1]] = (words[2], tuple(int(value) for value in words[7:11]))
    joined = set(joins.values())
    trimmed_nets = {tokens[1]: (first, last) for first, last, tokens in trimmed.statements("NETS")
                    if tokens[1] in joined}
    failures = []
    counts = Counter()

    lines = spliced.lines
    replace = {}
    join_wiring = {}
    for first, last, tokens in spliced.statements("NETS"):
        if tokens[1] in joins:
            replace[first] = (last, "")
            # The router may lay wire or a patch along the join pin; the kept
            # wire under it is already there, so such pieces are left out.
            net = dh.Net(tokens)
            if not net.wiring:
                failures.append(f"join net {tokens[1]} has no wiring")
            join_sources = []
            join_pieces = dh.regular_pieces(net, context, Counter(), inner=True, sources=join_sources)
            layer, wire_box = join_wire[tokens[1]]
            kept_text = []
            for piece, source in zip(join_pieces, join_sources):
                boxes = dh.piece_boxes(piece, context)
                if piece[0] == "wire" and all(box_layer == layer and wire_box[0] <= box[0] and wire_box[1] <= box[1]
                                              and box[2] <= wire_box[2] and box[3] <= wire_box[3]
                                              for box_layer, box in boxes):
                    counts["join pieces inside the kept wire left out"] += 1
                    continue
                kept_text.append(source)
            join_wiring[joins[tokens[1]]] = " NEW ".join(kept_text).split()
    for first, last, tokens in spliced.statements("NETS"):
        if tokens[1] in joined:
            t_first, t_last = trimmed_nets[tokens[1]]
            text = "".join(trimmed.lines[t_first:t_last + 1]).rstrip()
            if not text.endswith(";"):
                failures.append(f"net {tokens[1]}: the trimmed statement does not end with a semicolon")
            text = text[:-1].rstrip() + "\n      NEW " + " ".join(join_wiring.get(tokens[1], [])) + " ;\n"
            replace[first] = (last, text)
            counts["nets joined"] += 1
    for first, last, tokens in spliced.statements("PINS"):
        if tokens[1] in joins:
            replace[first] = (last, "")
    out = []
    cursor = 0
    pins_start = spliced.sections["PINS"][0]
    nets_start = spliced.sections["NETS"][0]
    for first in sorted(replace):
        last, text = replace[first]
        out.extend(lines[cursor:first])
        out.append(text)
        cursor = last + 1
    out.extend(lines[cursor:])
    # section counts, with the join nets and pins gone
    text = "".join(out)
    pins_count = spliced.sections["PINS"][2]
    nets_count = spliced.sections["NETS"][2]
    text = text.replace(f"\nPINS {pins_count} ;\n", f"\nPINS {pins_count - len(joins)} ;\n", 1)
    text = text.replace(f"\nNETS {nets_count} ;\n", f"\nNETS {nets_count - len(joins)} ;\n", 1)
    with open(args.output, "w", newline="") as handle:
        handle.write(text)

    # The changed nets against the base: shapes on V4 and above equal piece
    # for piece; wire added and removed on each layer.
    merged = dh.DefFile(args.output)
    merged_context = dh.Context(merged, tech)
    after = {tokens[1]: dh.Net(tokens) for first, last, tokens in merged.statements("NETS") if tokens[1] in route_set}
    before = {tokens[1]: dh.Net(tokens) for first, last, tokens in base.statements("NETS") if tokens[1] in route_set}
    if set(after) != route_set:
        failures.append(f"{len(route_set - set(after))} changed nets are missing from the merged DEF")
    released = set(dh.read_names(args.release)) if args.release and os.path.getsize(args.release) else set()
    upper_changes = []
    added = Counter()
    removed = Counter()
    added_length = Counter()
    removed_length = Counter()
    changed_nets = 0
    for name in route:
        new_pieces = dh.regular_pieces(after[name], merged_context, Counter(), inner=True) if name in after else []
        old_pieces = dh.regular_pieces(before[name], base_context, Counter()) if name in before else []
        if upper_shapes(new_pieces, merged_context) != upper_shapes(old_pieces, base_context):
            if name in released:
                upper_changes.append(name)
            else:
                failures.append(f"net {name}: shapes on V4 and above differ from the base")
        new_shapes, new_lengths = layer_shapes(new_pieces, merged_context)
        old_shapes, old_lengths = layer_shapes(old_pieces, base_context)
        plus = new_shapes - old_shapes
        minus = old_shapes - new_shapes
        changed_nets += bool(plus or minus)
        for (layer, box), number in plus.items():
            added[layer] += number
            added_length[layer] += new_lengths.get((layer, box), 0) * number
        for (layer, box), number in minus.items():
            removed[layer] += number
            removed_length[layer] += old_lengths.get((layer, box), 0) * number
    counts["changed nets checked"] = len(route)
    counts["changed nets whose wiring changed"] = changed_nets
    with open(args.report, "w") as handle:
        handle.write("# Changed nets against the base, by layer (scripts/eco_trim.py merge)\n")
        handle.write(f"nets {len(route)}, of which wiring changed {changed_nets}\n")
        handle.write(f"{'layer':<6} {'shapes added':>12} {'removed':>8} {'wire added um':>14} {'removed um':>11}\n")
        for layer in sorted(set(added) | set(removed), key=tech.index):
            handle.write(f"{layer:<6} {added[layer]:>12} {removed[layer]:>8} "
                         f"{added_length[layer] / merged.units:>14.3f} {removed_length[layer] / merged.units:>11.3f}\n")
        layers = sorted(set(added) | set(removed), key=tech.index)
        handle.write("layers that change: " + " ".join(layers) + "\n")
        for name in sorted(released):
            handle.write(f"routed whole: {name}{', shapes on V4 and above change' if name in upper_changes else ''}\n")
    dh.report(counts)
    for failure in failures[:40]:
        print("eco_trim merge: " + failure, file=sys.stderr)
    if failures:
        raise dh.DefError(f"{len(failures)} failures")


def connected(args):
    tech = dh.read_lef(args.lef)
    macros = read_macros(args.cell_lef)
    layout = dh.DefFile(args.layout)
    context = dh.Context(layout, tech)
    pins = Pins(layout, macros)
    route = dh.read_names(args.nets)
    route_set = set(route)
    failures = []
    counts = Counter()
    found = set()
    for first, last, tokens in layout.statements("NETS"):
        if tokens[1] not in route_set:
            continue
        found.add(tokens[1])
        net = dh.Net(tokens)
        graph = Graph(context)
        pieces = dh.regular_pieces(net, context, Counter(), inner=True)
        for piece in pieces:
            graph.add("piece", piece, dh.piece_boxes(piece, context))
        for connection in net.connections:
            graph.add("pin", connection, pins.shapes(connection))
        if len(net.connections) < 2 and not pieces:
            counts["nets of one pin without wiring"] += 1
            continue
        neighbours = graph.adjacency()
        groups = components(set(range(len(graph.boxes))), neighbours)
        counts["nets checked"] += 1
        counts["pieces checked"] += len(pieces)
        if len(groups) != 1:
            groups.sort(key=len, reverse=True)
            loose = [vertex for group in groups[1:] for vertex in group]
            what = Counter(graph.kind[vertex] for vertex in loose)
            example = graph.label[loose[0]]
            if graph.kind[loose[0]] == "piece":
                example = f"{example[1]} {example[3]}" if example[0] == "wire" else f"via {example[2]} at {example[3]}"
            else:
                example = "pin " + " ".join(example)
            failures.append(f"net {net.name}: {len(groups)} separate pieces of metal; apart from the largest, "
                            f"{what['piece']} wiring pieces and {what['pin']} pins, such as {example}")
    for name in route:
        if name not in found:
            failures.append(f"net {name} is not in NETS")
    dh.report(counts)
    for failure in failures[:40]:
        print("connected: " + failure)
    if failures:
        print(f"FAIL {len(failures)} of {len(route)} nets are not one connected piece")
        sys.exit(1)
    print(f"PASS {counts['nets checked']} nets are each one connected piece that reaches all of its pins")


# RELEASE

RELEASE_DISTANCE = 0.5   # um from a marker


def release(args):
    """For each marker that the router left on a routed net, or that the
    check of the whole spliced layout found, the nearest changed net whose
    kept wiring lies within RELEASE_DISTANCE of it is routed whole in the
    next round. Markers with no such net beside them end the rounds."""
    tech = dh.read_lef(args.lef)
    trimmed = dh.DefFile(args.trimmed)
    context = dh.Context(trimmed, tech)
    route = set(dh.read_names(args.route))
    released = set(dh.read_names(args.release)) if os.path.getsize(args.release) else set()
    markers = []
    with open(args.markers) as handle:
        for line in handle:
            words = line.split()
            if words:
                x1, y1, x2, y2 = (context.microns(round(float(value), 3)) for value in words[:4])
                markers.append((x1, y1, x2, y2))
    if not markers:
        raise dh.DefError(f"{args.markers} holds no marker")
    reach = context.microns(RELEASE_DISTANCE)
    # for each marker, the nearest changed net with kept wiring within reach;
    # a net whose kept wiring climbs to V4 or above only where no other is
    # within reach, since routing it whole changes those layers
    nearest = {}
    for first, last, tokens in trimmed.statements("NETS"):
        if tokens[1] not in route or tokens[1] in released:
            continue
        net = dh.Net(tokens)
        if not net.wiring:
            continue
        pieces = dh.regular_pieces(net, context, Counter(), inner=True)
        climbs = any(upper(piece, context) for piece in pieces)
        for number, marker in enumerate(markers):
            gaps = [max(0, marker[0] - box[2], box[0] - marker[2], marker[1] - box[3], box[1] - marker[3])
                    for piece in pieces for layer, box in dh.piece_boxes(piece, context)]
            gap = min(gaps) if gaps else None
            if gap is None or gap > reach:
                continue
            key = (climbs, gap, tokens[1])
            if number not in nearest or key < nearest[number]:
                nearest[number] = key
    found = {key[2] for key in nearest.values()}
    if not found:
        raise dh.DefError(f"no changed net with kept wiring lies within {RELEASE_DISTANCE} um of the "
                          f"{len(markers)} markers; nothing more to give up")
    with open(args.release, "a") as handle:
        for name in sorted(found):
            handle.write(name + "\n")
            print(f"released {name}")


# FINAL CHECK

def final_check(args):
    """Every violation that the router's check of the whole spliced layout
    reports counts, but for a dead end on a net whose stub the trim left on
    V4 and above on purpose (its report's 'stub' lines)."""
    stub_nets = set()
    with open(args.stubs) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["stub"]:
                stub_nets.add(words[1])
    with open(args.report) as handle:
        text = handle.read()
    entries = text.split("violation type:")[1:]
    counted = []
    kinds = Counter()
    for entry in entries:
        kind = entry.split("\n", 1)[0].strip()
        match = re.search(r"srcs:([^\n]*)", entry)
        if not match:
            raise dh.DefError(f"{args.report}: a violation without sources")
        nets = set(re.findall(r"net:(\S+)", match.group(1)))
        others = re.findall(r"(?:inst|obstruction|pin):", match.group(1))
        if kind == "DeadEnd" and nets and nets <= stub_nets and not others:
            kinds["dead ends of stubs left on purpose"] += 1
            continue
        kinds[kind] += 1
        counted.append("violation type:" + entry)
    with open(args.output, "w") as handle:
        handle.write("".join(counted))
    if args.markers:
        with open(args.markers, "w") as handle:
            for entry in counted:
                match = re.search(r"bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) "
                                  r"on Layer (\S+)", entry)
                if not match:
                    raise dh.DefError(f"{args.report}: a violation without a box")
                handle.write(" ".join(match.groups()) + "\n")
    dh.report(kinds)
    if counted:
        print(f"FAIL {len(counted)} violations count in {args.report}")
        sys.exit(1)
    print(f"PASS no violation counts among {len(entries)} in {args.report}")


# LAYERS

def layers(args):
    """Shapes and wire added and removed on each layer by the listed nets and
    any other net whose statement differs, from a base DEF to a rounded one,
    and the layers that change."""
    tech = dh.read_lef(args.lef)
    base = dh.DefFile(args.base)
    rounded = dh.DefFile(args.rounded)
    base_context = dh.Context(base, tech)
    rounded_context = dh.Context(rounded, tech)
    route = dh.read_names(args.nets)
    # a net that the edit touched but left with one pin is not listed, and
    # lost its wiring: it counts too
    base_tokens = {tokens[1]: tokens for first, last, tokens in base.statements("NETS")}
    rounded_tokens = {tokens[1]: tokens for first, last, tokens in rounded.statements("NETS")}
    route += sorted(name for name in base_tokens if name not in set(route) and name in rounded_tokens
                    and base_tokens[name] != rounded_tokens[name])
    listed = set(route)
    before = {name: dh.Net(base_tokens[name]) for name in listed if name in base_tokens}
    after = {name: dh.Net(rounded_tokens[name]) for name in listed if name in rounded_tokens}
    added, removed, added_length, removed_length = Counter(), Counter(), Counter(), Counter()
    changed = 0
    upper_nets = []
    for name in route:
        new_pieces = dh.regular_pieces(after[name], rounded_context, Counter(), inner=True) if name in after else []
        old_pieces = dh.regular_pieces(before[name], base_context, Counter()) if name in before else []
        new_shapes, new_lengths = layer_shapes(new_pieces, rounded_context)
        old_shapes, old_lengths = layer_shapes(old_pieces, base_context)
        plus, minus = new_shapes - old_shapes, old_shapes - new_shapes
        changed += bool(plus or minus)
        if upper_shapes(new_pieces, rounded_context) != upper_shapes(old_pieces, base_context):
            upper_nets.append(name)
        for (layer, box), number in plus.items():
            added[layer] += number
            added_length[layer] += new_lengths.get((layer, box), 0) * number
        for (layer, box), number in minus.items():
            removed[layer] += number
            removed_length[layer] += old_lengths.get((layer, box), 0) * number
    print(f"# {args.base} against {args.rounded} (scripts/eco_trim.py layers)")
    print(f"nets {len(route)}, of which wiring changed {changed}, on V4 and above {len(upper_nets)}")
    print(f"{'layer':<6} {'shapes added':>12} {'removed':>8} {'wire added um':>14} {'removed um':>11}")
    for layer in sorted(set(added) | set(removed), key=tech.index):
        print(f"{layer:<6} {added[layer]:>12} {removed[layer]:>8} "
              f"{added_length[layer] / rounded.units:>14.3f} {removed_length[layer] / rounded.units:>11.3f}")
    print("layers that change: " + " ".join(sorted(set(added) | set(removed), key=tech.index)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    lef_default = os.environ.get("TECH_LEF", "").split()
    cell_default = (os.environ.get("CELL_LEFS", "") + " " + os.environ.get("MACRO_LEFS", "")).split()

    trim_parser = commands.add_parser("trim", help="keep the base wiring that joins each listed net's kept pins")
    trim_parser.add_argument("base", help="the base layout's DEF")
    trim_parser.add_argument("patched", help="the edited DEF, listed nets without wiring")
    trim_parser.add_argument("--route", required=True, help="changed nets, one DEF name a line")
    trim_parser.add_argument("--lef", nargs="+", default=lef_default, help="technology LEF (default $TECH_LEF)")
    trim_parser.add_argument("--cell-lef", nargs="+", default=cell_default,
                             help="cell and macro LEFs (default $CELL_LEFS $MACRO_LEFS)")
    trim_parser.add_argument("-o", "--output", required=True, help="the patched DEF with the kept wiring")
    trim_parser.add_argument("--scratch", required=True, help="the router's design, with join nets and pins")
    trim_parser.add_argument("--route-out", required=True, help="nets of the router's design to route")
    trim_parser.add_argument("--joins", required=True, help="each joined net with its join net and pin")
    trim_parser.add_argument("--report", required=True)
    trim_parser.add_argument("--release", help="changed nets that are routed whole, one a line (may be empty)")

    release_parser = commands.add_parser("release", help="add the kept-wiring nets beside the router's markers "
                                                         "to the nets that are routed whole")
    release_parser.add_argument("trimmed", help="the patched DEF with the kept wiring")
    release_parser.add_argument("markers", help="the router's markers on routed nets, 'x1 y1 x2 y2 layer' in um")
    release_parser.add_argument("--route", required=True, help="the changed nets")
    release_parser.add_argument("--release", required=True, help="the file of released nets, extended in place")
    release_parser.add_argument("--lef", nargs="+", default=lef_default)
    release_parser.add_argument("--cell-lef", nargs="+", default=cell_default)

    merge_parser = commands.add_parser("merge", help="give each joined net its join net's wiring, and check layers")
    merge_parser.add_argument("spliced", help="the router's design with the routed nets spliced in")
    merge_parser.add_argument("trimmed", help="the patched DEF with the kept wiring")
    merge_parser.add_argument("base", help="the base layout's DEF")
    merge_parser.add_argument("--joins", required=True)
    merge_parser.add_argument("--route", required=True, help="the changed nets")
    merge_parser.add_argument("--lef", nargs="+", default=lef_default)
    merge_parser.add_argument("--cell-lef", nargs="+", default=cell_default)
    merge_parser.add_argument("--report", required=True, help="layer report against the base")
    merge_parser.add_argument("--release", help="changed nets that were routed whole")
    merge_parser.add_argument("-o", "--output", required=True)

    check_parser = commands.add_parser("connected", help="each listed net's wiring is one piece joined to its pins")
    check_parser.add_argument("layout")
    check_parser.add_argument("--nets", required=True)
    check_parser.add_argument("--lef", nargs="+", default=lef_default)
    check_parser.add_argument("--cell-lef", nargs="+", default=cell_default)

    final_parser = commands.add_parser("final-check", help="the violations of the whole layout's check that count")
    final_parser.add_argument("report", help="the router's report of the whole spliced layout")
    final_parser.add_argument("--stubs", required=True, help="the trim report, whose 'stub' lines name stub nets")
    final_parser.add_argument("-o", "--output", required=True, help="the violations that count")
    final_parser.add_argument("--markers", help="their boxes, 'x1 y1 x2 y2 layer' in um, for the release step")
    final_parser.add_argument("--lef", nargs="+", default=lef_default)
    final_parser.add_argument("--cell-lef", nargs="+", default=cell_default)

    layers_parser = commands.add_parser("layers", help="shapes and wire added and removed by layer, base to rounded")
    layers_parser.add_argument("base")
    layers_parser.add_argument("rounded")
    layers_parser.add_argument("--nets", required=True)
    layers_parser.add_argument("--lef", nargs="+", default=lef_default)
    layers_parser.add_argument("--cell-lef", nargs="+", default=cell_default)

    args = parser.parse_args()
    if not args.lef or not args.cell_lef:
        parser.error("give --lef and --cell-lef, or set TECH_LEF, CELL_LEFS and MACRO_LEFS")
    try:
        {"trim": trim, "merge": merge, "connected": connected, "release": release,
         "final-check": final_check, "layers": layers}[args.command](args)
    except dh.DefError as error:
        print(f"eco_trim {args.command}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
